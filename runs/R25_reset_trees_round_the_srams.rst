R25: reset trees planned round the SRAMs, with no repair buffer on them
======================================================================

Release 1.2 (R23, R24) left repair's buffers on the reset trees open: 48 on
the routed block, against a target of none (review of release 1.1, "size
the tree's levels so that repair adds no buffer on a reset net"). This work
found why, rebuilt the trees, and rebuilt the top on the same RTL
(``bd4a659``), bench and tile (the tile's GDS is R23's). Each trial is the
top's flow through global routing (``make grt-top track-use-top``, eight
threads), judged by the reset report of each stage (``NAME.reset.rpt``),
the router's final congestion line and the track use rule; the kept layout
was routed and signed off.

Why repair buffered the old trees
---------------------------------

Reading R23's placed database (every repair buffer traced up to the tree
buffer that drives it):

- Register tree. A trunk buffer and its child often stood on opposite sides
  of an SRAM stack, less than the 400 um repeater reach apart on a straight
  line, so no repeater was planned; the wire went round the stack, up to
  1,100 um (``reset_tree11716`` at (3,217, 352) um in the east strip,
  driving ``reset_tree11714`` at (3,227, 680) um above the loop and north
  measurement SRAMs). Repair strung ``max_length`` and ``load_slew`` buffers
  along that way round, 20 of the 42 at placement.
- Tiles' tree. Its six pins face the strip below the lower tile row and the
  strip above the upper row, but the tree paired pins of both rows and put
  its buffers at their middles, inside the tile array; the legalizer moved
  them out, and the wire from the release gate (east strip) ran west along
  the band, back east along the north strip and down the east margin: the
  reset reached ``u_tile_5/rst_n`` at 4.62 ns at placement, 0.13 ns inside
  the tile's input budget. Setup repair rebuffered it and repair buffered
  its long nets (16 of the 42).
- Three stood at the bypass mux's output, a ``mux2`` that drove the first
  wires of both trees.
- Three of the 42 were not on a reset net at all: the release register's
  output also feeds the scan input of the next register of its chain,
  876 um away, and repair buffers that wire.

Counted as the new report counts (below), R23's layout had 39 buffers on
the trees at placement, 45 after the clock tree, and 46 from global routing
to the routed ECO, with 2 or 3 more on the scan branch.

What changed
------------

- ``scripts/reset_plan.py`` plans both trees on the registers' final places
  (commit ``231b26f``). Every branch is routed on a 10 um grid through the
  rows that are free of placement blockages, round the SRAMs, their halos
  and the tile array, and repeaters are spaced evenly along that way. A
  leaf may not hold loads on both sides of a wall. The tiles' tree follows
  the shortest ways from a head buffer beside the release gate to the six
  pins, which share their common part: a comb along the strip below the
  lower row, and up the east margin along the strip above the upper row.
- The report counts a buffer only where it stands on the way from the
  release register through the bypass mux to the reset pins and tiles;
  buffers on branches of the register's output that reach no reset pin are
  listed apart (commit ``6145798``). The target check (``make
  own-targets``) now judges the count, and fails on its failing case with
  three.
- The trunks, driven by the trees' trunk buffers and repeaters, are routed
  with twice the layers' spacing (commit ``111fce4``).
- The top's timing-driven placement is also routability-driven (commit
  ``6708dba``).

Trials
------

Repair's buffers on the reset trees by stage, the global route's edges over
the router's adjusted capacity (each with free tracks), and the word select's
95th percentile of Metal5 track use (the floorplan rule asks under 70%):

.. list-table::
   :header-rows: 1

   * - Trees
     - Place, clock tree, global route, routed ECO
     - Edges over (tracks)
     - Word select Metal5
   * - R23 (straight-line repeaters every 400 um)
     - 39, 45, 46, 46
     - 9 (13)
     - 64.2%
   * - Planned round the walls, repeaters every 400 um
     - 0, 0, 5, 5 (routed: setup +0.195 ns, hold +0.093 ns)
     - not kept
     - not judged
   * - The same, trunks with twice the spacing
     - 0, 0, 1
     - 17 (22)
     - not judged
   * - Every 300 um
     - 0, 0, 1
     - 8 (11)
     - 70.0%
   * - Every 300 um, trunks with twice the spacing
     - 0, 0, 0, 0 (routed: setup +0.173 ns, hold +0.100 ns)
     - 17 (24)
     - 70.0%
   * - Every 300 um, twice the spacing on Metal2 to Metal4 only
     - 0, 0, 0
     - 13 (17)
     - 70.0%
   * - Every 250 um
     - 0, 0, 1
     - 8 (12)
     - not judged
   * - Every 250 um, trunks with twice the spacing
     - 0, 0, 0
     - 13 (18)
     - 70.0%
   * - Every 300 um, twice the spacing, routability-driven placement (kept)
     - 0, 0, 0, 0
     - 9 (14)
     - 64.2%

The buffers left at global routing are those that repair puts on reset nets
that switching neighbours could pull far enough to reset registers
(``RSZ-9970``), not on slew or length: with repeaters every 400 um, trunks
of 290 to 370 um in the east strip and the west margin; every 300 um, one
trunk in the east strip; every 250 um, one trunk of 200 um in the west
margin beside the chains' climb. Twice the spacing on the trunks cleared
them at 300 um and at 250 um.

Every layout with the new trees read 70.0% of Metal5 in the word select,
one track over R23's 64.2% at the 95th percentile, and only 13 of 1,680
gcell edges more at 12 of 17 tracks; the reset nets cross none of those
edges (the busiest carry the feeder's long horizontal nets at y = 446 to
504 um), so the shift came with the changed repair and placement round
them, not from the trees' own wires. Routability-driven placement took the
word select's mean Metal5 use from 49.9% to 44.6% and its 95th percentile
back to 64.2%, with setup at the placement stage 0.23 ns worse
(-0.658 ns) and better from the clock tree on.

The reset synchronizer: a change tried and taken back
-----------------------------------------------------

The kept layout's whole sign-off run (R25a below) passed with its worst
removal at 0.008 ns, in scan shift at the fast corner, from ``rst_n`` to the
first stage of the ``clk`` reset synchronizer. Reading that path showed two
faults of the flow, both in R23 and R24 too:

- The delay cell that the routed ECO puts before the synchronizer's reset
  pins (``reset_sync_delay``, a ``dlygate4sd3_1``) stands in the final
  netlist as a ``buf_1``: setup repair resizes it.
- The synchronizer's first stage stands some 830 um from its last: timing
  places the last beside the release gate, and only the port's reset and
  the scan chain reach the first. Repair puts two buffers on the scan wire
  between them.

Commit ``fd6c43e`` kept the delay cell from repair and placed the first
stage beside the last. Sign-off's ``--only slack,electrical`` then read the
worst removal at 0.077 ns (from ``ring_rst_n``) and setup at +0.376 ns, and
no buffer stood on the scan wire; but its run of record (R25b) failed
``antenna`` on one net that the change had rerouted:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed
         fail nets: 1 nets break an antenna rule: net3747 on Metal2 at
         u_feeder.g_sram[0].u_sram.u_ram/A_ADDR[3] (ratio 204.48, at most 200.00)

The flow's own check on the same database finds no violation: it reads that
pin's wire on Metal3 only, with the driver's diffusion counted, so its
repair does not see the net either; a diode repair added to the routed ECO
changed other nets (195 jumpers) and left this one as it was. There was no
time in this work for a third layout, so ``fd6c43e`` was taken back
(``ff97158``) and the layout of ``6708dba``, which had passed every check,
stands. Both faults stay open.

The kept layout
---------------

Commit ``6708dba`` (rebuilt at ``ff97158`` with the same stage figures):

.. list-table::
   :header-rows: 1

   * - Stage (flow's figures; route_eco at sign-off's RC)
     - Setup (ns)
     - Hold (ns)
     - Cells
     - Repair buffers on the reset trees
   * - place
     - -0.658
     - -0.494
     - 29,906
     - 0 (R23: 39)
   * - cts
     - +0.579
     - +0.032
     - 27,459
     - 0 (45)
   * - grt
     - +0.561
     - +0.063
     - 28,110
     - 0 (46)
   * - route
     - +0.496
     - +0.069
     - 28,124
     - 0 (46)
   * - route_eco
     - +0.419
     - +0.069
     - 28,152
     - 0 (46)

The trees hold 973 buffers (944 for 3,058 registers, 28 for the six tile
pins, and the root beside the release gate); nine branches go round a wall.
At placement the farthest tile's reset (``u_tile_3/rst_n``) arrives at
3.46 ns with 1.27 ns of slack, against 4.62 ns and 0.13 ns in R23. The
global route ends with 9 gcell edges over the adjusted capacity (14 tracks,
all with free tracks; R23: 9 and 13), and routing with no router or antenna
violation. The two buffers on the scan branch of the release register's
output remain (``rebuffer8889``, ``load_slew11994``, listed as "branch" in
``route_eco.reset.rpt``). Track use of the global route (95th percentile,
Metal2 to Metal5):

.. code-block:: text

   west         53.3  17.5  60.0  17.5
   east_strip   26.7  52.5  26.7  58.3
   word_select  33.3  58.3  40.0  64.2
   track use: pass, 95th percentile under 70% on every layer of west, east_strip, word_select

Sign-off runs
-------------

R25a, the whole run of the kept layout (``signoff run
signoff/sunfish_trk.toml --record``, not ``--release``, so DRC ran the kit's
extra rules too), on ``6708dba`` with this record's documents uncommitted;
the tile's report of R23 stands for ``levels``, its GDS unchanged:

.. code-block:: text

   PASS  antenna      1 of 1 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        48 of 48 items passed
   PASS  mutants      2 of 2 items passed
   PASS  lvs          12 of 12 items passed, 1174 s
   PASS  drc          3 of 3 items passed, 3139 s
   PASS  levels       1 of 1 items passed
   PASS  goals        3 of 3 items passed
   figures: ... cell_area_um2=5.2065e+05 wire_length_um=2.875e+06 power_mw=268.79
            setup_slack_ns=0.3785 hold_slack_ns=0.007796
   SIGNOFF PASS sunfish_trk: 30 passed; not applicable: frozen, rebuilt, faults, record

Its worst hold-like slack is the removal of scan shift at the fast corner
from ``rst_n`` to the synchronizer's first stage (0.008 ns; R24's worst was
0.055 ns, from ``ring_rst_n``), which led to ``fd6c43e`` above.

R25b, the run of record on ``fd6c43e``, every check but DRC: SIGNOFF FAIL on
``antenna`` alone (above), 28 passed; setup +0.376 ns, hold +0.077 ns.

R25c, the run of record on ``ff97158`` (the layout of R25a rebuilt), every
check but DRC, with ``--record``:

.. code-block:: text

   PASS  antenna      1 of 1 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        48 of 48 items passed
   PASS  ir           2 of 2 items passed     (0.666% VDD, 0.526% VSS)
   PASS  mutants      2 of 2 items passed     (27 of 30, 19 of 20 control)
   PASS  lvs          12 of 12 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        3 of 3 items passed     (die_area_um2 6.9049e+06, at most 7e+06)
   figures: ... cell_area_um2=5.2065e+05 wire_length_um=2.875e+06 power_mw=268.79
            setup_slack_ns=0.3785 hold_slack_ns=0.007796
   SIGNOFF PARTIAL sunfish_trk (not signed off): 29 passed; not applicable: frozen, rebuilt, faults, record; not run: drc

Every figure equals R25a's. ``runs/signoff.csv`` holds its record (the
tile's record is R23's, its layout unchanged). Coverage 99.4% of lines and
98.8% of branches; the four surviving mutants are R23's.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Block
     - R23, R24 (release 1.2)
     - R25
   * - Repair buffers on the reset trees (routed)
     - 46 (48 as R23 counted them)
     - 0
   * - Setup, hold (sign-off, slow and fast)
     - +0.223, +0.055 ns
     - +0.379, +0.008 ns
   * - Static IR drop, VDD and VSS
     - 0.665%, 0.526%
     - 0.666%, 0.526%
   * - Power on the workload
     - 268.0 mW
     - 268.8 mW
   * - Wire length
     - 2,883,488 um
     - 2,874,970 um
   * - Cell area (sign-off); cells at the routed ECO stage
     - 519,789 um2; 28,618
     - 520,646 um2; 28,152
   * - Clock insertion, register skew (slow)
     - 2.483, 0.424 ns
     - 2.465, 0.381 ns
   * - Hold buffers (block)
     - 0.55%
     - 0.53%

The own checks (``make own-checks``) on the kept layout all passed: scan
shift through all 16 chains and the tile's two, four-state reset, flat
timing (setup +0.419 ns at the slow corner, hold +0.069 ns at the fast one,
hold between tiles +0.419 ns at the fast corner), the tile models against
flat timing (18, 16 and 12 ps at most) and the targets, ``reset_buffers``
among them (0). The stricter copy of the kit's antenna deck found no marker
on the kept layout's GDS.
