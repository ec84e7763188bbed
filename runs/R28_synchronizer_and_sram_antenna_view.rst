R28: the reset synchronizer kept together, and the SRAMs' antenna view
======================================================================

Release 1.2.1 (R25, R27) left the worst removal of scan shift at the fast
corner at 0.008 ns, from ``rst_n`` to the first stage of the ``clk`` reset
synchronizer. R25 found two faults behind it: setup repair resized the
delay cell before the synchronizer's reset pins to a ``buf_1``, and the
first stage stood some 830 um from the last. The fix (``fd6c43e``) read
0.077 ns, but its run of record R25b failed sign-off's antenna check on one
net that the flow's own check passed, so it was taken back. This run finds
why the two checks disagree, mends the flow's view, and routes the fix
again on the same RTL (``bd4a659``), bench and tile (the tile's GDS, LEF and
Liberty views are release 1.2's, byte for byte).

Why the antenna checks disagreed
--------------------------------

Sign-off failed ``net3747`` on Metal2 at ``A_ADDR[3]`` of two code SRAMs
(ratio 204.48 against 200): a Metal2 wire of about 300 um that joins the
address pins of a column's south and north SRAMs, reached by its driver
only on Metal3. The kit's SRAM LEF gives the gate area of the address
inputs 2 and 3 (and of the tied BIST address and enable pins) on Metal3,
one layer above their Metal2 pins:

.. code-block:: text

   PIN A_ADDR[3]
     ANTENNAPARTIALMETALAREA 10.6327 LAYER Metal2 ;
     ANTENNAPARTIALMETALAREA 3.8367 LAYER Metal3 ;
     ANTENNAGATEAREA 0.20085 LAYER Metal3 ;

The router's antenna check reads that as a gate that Metal2 does not
reach, so it judges no Metal2 ratio on those pins and its repair leaves
such a wire alone; sign-off's check counts the gate from Metal2 on. Five
pins of the one-port SRAM and ten of the two-port SRAM are given so.

What changed
------------

- The layout stages read a run-time copy of each SRAM's LEF
  (``scripts/sram_antenna_lef.py``, commit ``17baca1``) in which every such
  gate area stands on its pin's lowest layer. Nothing else in the copy
  changes. The GDS merge and sign-off read the kit's LEF as before.
- ``fd6c43e`` again (commit ``7af4558``): the synchronizer's first stage
  placed beside its last after global placement, and the delay cell kept
  from repair by ``set_dont_touch``.
- The fill drops pieces with a neck between two inner corners (commit
  ``fb4171c``, below).

The router's check with the copy was seen to fail on the bad layout. On
R25b's routed DEF (the layout that sign-off failed) it reports ``net3747``
at the same pins (Metal2 cumulative ratio 257.75, violated), where with the
kit's LEF it reported 0 violations. On release 1.2.1's layout it reports one
net that sign-off passed (``net12093``, a measurement SRAM's ``A_ADDR[2]``,
Metal3 cumulative 251.27), so on these two layouts it reads at least as
strictly as sign-off.

Flow
----

``make gds-top lef-top`` (eight threads) rebuilt the top from its floorplan
in 6 minutes. The antenna repair after the global route put 19 diodes, five
more than R25's 14; the block holds 335 antenna cells, against 330.

.. list-table::
   :header-rows: 1

   * - Stage (flow's figures; route_eco at sign-off's RC)
     - Setup (ns)
     - Hold (ns)
     - Cells
     - Repair buffers on the reset trees, on the scan branch
   * - place
     - -0.658
     - -0.494
     - 29,905
     - 0, 0
   * - cts
     - +0.541
     - +0.031
     - 27,413
     - 0, 0
   * - grt
     - +0.667
     - +0.081
     - 28,093
     - 0, 0
   * - route
     - +0.562
     - +0.071
     - 28,112
     - 0, 0
   * - route_eco
     - +0.352
     - +0.071
     - 28,120
     - 0, 0 (R25: 0, 2)

In the final netlist ``reset_sync_delay`` is a ``dlygate4sd3_1``, and the
two stages stand 17.28 um apart in one row. The router and the flow's
antenna check found no violation. The global route ended with 8 gcell edges
over the adjusted capacity (11 tracks, each with free tracks; R25: 9 and
14), at the east strip's west mouth as before; track use passes
(95th percentile, Metal2 to Metal5):

.. code-block:: text

   west         53.3  17.5  60.0  17.5
   east_strip   26.7  52.5  26.7  58.3
   word_select  33.3  64.2  40.0  64.2
   track use: pass, 95th percentile under 70% on every layer of west, east_strip, word_select

Sign-off runs
-------------

R28a, the whole run (``signoff run signoff/sunfish_trk.toml --record``,
not ``--release``, so DRC ran the kit's extra rules too), on ``7af4558``
with the tile's report of release 1.2 (its GDS unchanged):

.. code-block:: text

   PASS  antenna      1 of 1 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        48 of 48 items passed
   PASS  ir           2 of 2 items passed     (0.664% VDD, 0.525% VSS)
   PASS  mutants      2 of 2 items passed     (27 of 30, 19 of 20 control)
   PASS  lvs          12 of 12 items passed, 893 s
   FAIL  drc          3 of 4 items passed, 3047 s
         fail rule/M2Fil.a1: 1 of 'Min. Metal2:filler width = 1.00' at (1567.70, 464.10) in sunfish_trk
   PASS  levels       1 of 1 items passed
   PASS  goals        3 of 3 items passed     (die_area_um2 6.9049e+06, at most 7e+06)
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=5.1784e+05 wire_length_um=2.8747e+06 power_mw=267
            setup_slack_ns=0.37574 hold_slack_ns=0.077178
   SIGNOFF FAIL sunfish_trk (not signed off): 29 passed; failed: drc; not applicable: frozen, rebuilt, faults, record

The worst hold-like slack is now 0.077 ns (removal in scan shift at the
fast corner, from ``ring_rst_n`` to both stages of the ``ring_clk``
synchronizer), and ``rst_n`` reaches the first stage of the ``clk``
synchronizer with 0.381 ns to spare, against 0.008 ns in R25. The worst
functional hold at the fast corner is 0.083 ns. The DRC marker is a fill shape of the top's own: a
polygon of 14 points whose two inner corners stand 0.9999 um apart. The
fill script's width check had found that neck, but as an edge pair of two
points, whose polygon has no area and so touched no piece; its markers are
now grown by 1 dbu (``fb4171c``). Filled again, the top dropped that one
Metal2 piece (69,958 shapes against 69,959) and the tile's GDS came out
byte for byte as before. Every other figure of R28a stands, since fill
changes neither timing nor the netlist; its record is the one in
``runs/signoff.csv``.

R28b, DRC alone on the GDS filled again (``signoff run
signoff/sunfish_trk.toml --only drc``, not ``--release``, so the kit's extra
rules ran too), on ``fb4171c``:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3144 s
         (ran 862 KLayout rules, density; 0 shapes of the database are missing from the GDS)
   SIGNOFF PARTIAL sunfish_trk (not signed off): 1 passed; not run: ...

The stricter copy of the kit's antenna deck ran on R28a's GDS, whose wires and cells the refill did
not change, in 29 minutes: no marker.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Block
     - R25, R27 (release 1.2.1)
     - R28
   * - Worst removal in scan shift, fast corner
     - +0.008 ns (``rst_n``)
     - +0.077 ns (``ring_rst_n``)
   * - Repair buffers on the reset trees, on the scan branch (routed)
     - 0, 2
     - 0, 0
   * - Setup, hold (sign-off, slow and fast)
     - +0.379, +0.008 ns
     - +0.376, +0.077 ns
   * - Static IR drop, VDD and VSS
     - 0.666%, 0.526%
     - 0.664%, 0.525%
   * - Power on the workload
     - 268.8 mW
     - 267.0 mW
   * - Wire length
     - 2,874,970 um
     - 2,874,738 um
   * - Cell area (sign-off); cells at the routed ECO stage
     - 520,646 um2; 28,152
     - 517,841 um2; 28,120
   * - Clock insertion, register skew (slow, ``make own-targets``)
     - 2.465, 0.381 ns
     - 2.458, 0.442 ns
   * - Neighbouring tiles' clock pins (slow, typical, fast)
     - 0.028, 0.019, 0.013 ns
     - 0.044, 0.032, 0.022 ns
   * - Hold buffers (block)
     - 0.53%
     - 0.54%
   * - Flat timing: setup (slow), hold (fast), hold between tiles (fast)
     - +0.419, +0.069, +0.419 ns
     - +0.352, +0.071, +0.409 ns
   * - Tile models against flat (slow, typical, fast)
     - 18, 16, 12 ps
     - 19, 16, 12 ps

The own checks (``make own-checks``, three threads, beside R28a) all
passed on this layout: scan shift through all 16 chains (7,930 bits, 0
wrong) and the tile's two, four-state reset, flat timing, the tile models
against flat timing and the targets, ``reset_buffers`` among them (0). The
worst SRAM output load in sign-off's electrical check is the loop SRAM's
``A_DOUT[38]`` at 50.35 fF (at most 64 fF, slow corner).
