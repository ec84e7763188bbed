R23: the measurement SRAM's tied inputs, the upper tiles' clock leaves, the reset tree, runs of record
=======================================================================================================

Both levels were rebuilt on the outline of R21 with the flow of commits
``1c76c63`` to ``bfa8602`` (RTL of ``bd4a659``, bench of ``9bac1ec``), with
eight threads a step, and the records were written at ``59aeda2``. The work
closed the block's one sign-off miss of R22, the slews at the north
measurement SRAM's inputs, and found and mended three faults of the flow on
the way.

The SRAM's input slews
----------------------

Sign-off's ``electrical`` check failed in R22 on 105 inputs of the north
measurement SRAM (``u_meas_buffer.u_sram_low.u_ram``), up to 1.03 ns at the
slow corner against the SRAM's 0.595 ns. Reading the layout of R22 with
sign-off's own libraries, parasitics and constraints in a session of our own
showed what these pins are: tied inputs (``B_DIN[19]`` to ``B_DIN[23]``, the
BIST inputs, the unused bit masks). Synthesis leaves two tie cells at the
top, which drive some 2,000 tied inputs of the SRAMs and tiles. Repair gave
most of them a tie cell of their own but merged the north measurement
SRAM's back (its log: "Removed 198 tie cells whose loads a neighbour
serves") and then buffered that net for its fanout: ``B_DIN[19]`` hung on a
buffer_1 with 0.12 pF of wire and nine other SRAM pins (0.77 ns at its
output, 1.03 ns at the pin), and ``A_BIST_BM[22]`` on a buffer_8 with 98
loads. The flow's timer gives a constant net no slew, so neither its repair
nor its electrical report saw them; sign-off times them.

Three layouts were built, each to the routed database:

.. list-table::
   :header-rows: 1

   * - Tied macro inputs
     - Result
   * - A tie cell for each pin, before placement (2,038 tie cells)
     - Repair at the clock tree stage merged the SRAM's ties again (the
       cells were not kept from it); once kept (``set_dont_touch``), the
       254 tie nets of that SRAM, whose pins face the 40 um channel without
       rows, came from the channel's ends and pushed three of its read
       outputs (``B_DOUT[15]``, ``[18]``, ``[19]``) over their 0.06 pF load
       limit in the flow's report
   * - Neighbouring pins of one value share a tie cell, up to the library's
       fanout limit of 8 (267 tie cells), kept from repair
     - No SRAM input on a buffer; two read outputs still 0.01 pF over
   * - The same, and the channel SRAM's outputs with twice the layers'
       spacing (``create_ndr``)
     - The flow's electrical report empty. Sign-off ``--only
       electrical,slack``: 19 of 20 items passed, the 20th being the pending
       slew row, under which nothing failed any more ("remove the row"); the
       row was removed. Setup +0.329 ns, hold +0.054 ns (commit
       ``a995d7d``)

The SRAM's read outputs stay close to their limit, since no cell can stand
in the channel in front of its pins: in a later build (below) setup repair
on the routed block moved two of them beyond the SRAM (0.08 and 0.09 pF);
``repair_design`` after setup repair in the routed ECO (``2855e79``) brought
them back under 0.06 pF.

The upper tiles' clock leaves
-----------------------------

The first build with the tie cells kept stopped at the clock tree stage:
"16 buffers in the root chain and the registers still lead the tiles". The
branch of the upper tile row measured 1.38 ns of slew at the tiles' clock
pins. The lower row's branch in ``flow/sunfish_trk/tile_clock.tcl`` set
``leaf_y`` for its mouths' leaves, and the upper row, built after it, took
that value: the upper tiles' leaf buffers stood at y = 676.6 um, some
1,130 um below their clock pins (y = 1,808 um), and their wires ran back up
across the band. The flow of R22 has the same fault: a build with it in this work placed
``tile_clock_leaf_u_tile_3`` at (683.52, 676.62) um, and that layout met the
chain limit, but not the plan. R22's layouts were built by the same script. With a name of its
own for the mouths' row (``a42eed1``) the leaves stand in the north strip
beside the pins; the root chain needs 9 buffers, and the registers' mean
arrival at the tree stage is 2.474 ns against 2.412 ns for the latest row.

Reset tree
----------

The registers' tree of R22 put each buffer at the middle of its loads.
Where that fell in the SRAM band or the tile array, the legalizer moved it
to the nearest free row: most of the upper levels stood in the east strip at
y = 347 to 351 um, up to 1,000 um from where their branches were planned,
and repair strung 3 to 11 buffers behind each. The tiles' six reset pins hung
on one buffer_16 across the die, with 20 repair buffers behind it. Commit
``63506cd`` plans each tree buffer and repeater at the nearest place in a
row free of placement blockages, gives the tiles' resets a tree of their
own, and puts repeaters on the wires from the release gate to both roots.

.. list-table:: Repair's buffers on the reset nets (``NAME.reset.rpt``)
   :header-rows: 1

   * - Stage
     - R22
     - Ties kept, old tree
     - Tiles' tree and link repeaters
     - Free places (kept)
   * - place
     - 64
     - 81
     - 72
     - 42
   * - route_eco (routed database)
     - 66
     - 111
     - 90
     - 48

The target of none is still not met; the 48 left are load-slew and
wire-length buffers on trunk nets whose children lie on both sides of an
SRAM column.

Tie nets named apart
--------------------

The first run of record stopped in ``rtl`` and ``structure``: "Failed to
detect width for identifier \\tie_u_engine_u_loop_sram_u_ram_lo_9", since a
tie net had the name of its cell, which a Verilog netlist cannot hold.
Commit ``e183c25`` names the nets ``..._net``; the rebuilt block
has the same stage figures.

Flow figures (slow corner, flow's own RC)
-----------------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ns)
     - Hold (ns)
     - Cells
   * - top place
     - -0.866
     - -0.501
     - 29,731
   * - top cts
     - +0.025
     - +0.042
     - 27,881
   * - top grt
     - +0.317
     - +0.079
     - 28,566
   * - top route
     - +0.146
     - +0.073
     - 28,574
   * - top route_eco
     - +0.161
     - +0.102
     - 28,618 (30,499 in R22; the tie cells fell from some 1,900 to 267)
   * - tile route
     - +0.746
     - +0.055
     - 14,780 (144 input diodes)

No router or antenna violation at either level.

Runs of record
--------------

The tile's whole sign-off (``signoff run signoff/trk_tile.toml --record``),
with a diode beside each tile input but the clock (``1c76c63``):

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          9 of 9 items passed
   PASS  ir           2 of 2 items passed     (0.0755% VDD, 0.0729% VSS)
   PASS  mutants      2 of 2 items passed     (28 of 30, 19 of 20 control)
   figures: ... cell_area_um2=3.9389e+05 wire_length_um=9.6306e+05
            power_mw=38.395 setup_slack_ns=0.7348 hold_slack_ns=0.039432
   SIGNOFF PASS trk_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record

The block's run of record, every check but DRC, with ``--record`` (the
tile's report above in ``build/signoff-layout/trk_tile``):

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        48 of 48 items passed
   PASS  lvs          12 of 12 items passed
   PASS  ir           2 of 2 items passed     (0.665% VDD, 0.526% VSS)
   PASS  levels       1 of 1 items passed     (the tile's report says PASS)
   PASS  goals        3 of 3 items passed     (die_area_um2 6.9049e+06, at most 7e+06)
   PASS  mutants      2 of 2 items passed     (27 of 30, 19 of 20 control)
   figures: ... cell_area_um2=5.1979e+05 wire_length_um=2.8835e+06
            power_mw=268.01 setup_slack_ns=0.22306 hold_slack_ns=0.05472
   SIGNOFF PARTIAL sunfish_trk (not signed off): 29 passed; not applicable: frozen, rebuilt, faults, record; not run: drc

``runs/signoff.csv`` holds both records (commit ``59aeda2``).

The stricter copy of the kit's antenna deck (``doc/integration.rst``,
Antennas), run on the block's final GDS, reports no marker; on R22's it
reported 16 gates. The same deck on the GDS of ``a995d7d`` was clean too.

Own checks (``make own-checks``): scan shift through all 16 chains and the
tile's two, four-state reset, flat timing, targets and tile models pass.
The models check failed once at the typical corner (199 ps at 14 ports):
the tile's typical view was left from before the tile's last build, since
the top's flow reads only the slow and fast views. Rebuilt, it reads 18, 16
and 12 ps at the slow, typical and fast corners; commit ``bfa8602`` makes
each corner's comparison depend on the tile's view at that corner.

Before and after
----------------

.. list-table:: Release 1.1 (R19, R20), R22 and R23
   :header-rows: 1

   * - Figure
     - Release 1.1
     - R22
     - R23
   * - Block outline
     - 4,231.68 x 2,115.96 um, 8,954,070 um2
     - 3,716.16 x 1,858.08 um, 6,904,923 um2
     - the same as R22
   * - Tile outline
     - 1,313.76 x 472.50 um, 620,752 um2
     - 1,141.92 x 540.54 um, 617,253 um2
     - the same as R22
   * - Setup slack, slow (tile, block)
     - +0.353, +0.125 ns
     - +0.743, +0.255 ns
     - +0.735, +0.223 ns
   * - Hold slack, fast (tile, block)
     - +0.045, +0.107 ns
     - +0.044, +0.070 ns
     - +0.039, +0.055 ns
   * - Static IR drop (tile, block)
     - 0.074%, 0.63%
     - 0.076%, 0.67%
     - 0.076%, 0.66%
   * - Power on the workload, typical (tile, block)
     - 36.1, 252.6 mW
     - 38.4, 267.9 mW
     - 38.4, 268.0 mW
   * - Wire length (tile, block)
     - 984,426, 2,982,370 um
     - 960,838, 2,878,585 um
     - 963,062, 2,883,500 um
   * - Cell area, sign-off (tile, block)
     - 383,983, 515,362 um2
     - 393,282, 536,242 um2
     - 393,892, 519,790 um2
   * - Hold buffers (tile, block)
     - 0.60%, 0.53%
     - 0.60%, 0.66%
     - 0.60%, 0.55%
   * - Insertion delay, slow (tile, block)
     - 1.023, 2.565 ns
     - 1.091, 2.672 ns
     - 1.092, 2.483 ns
   * - Skew, slow (tile, block registers)
     - 0.156, 0.331 ns
     - 0.211, 0.491 ns
     - 0.209, 0.424 ns
   * - Neighbouring tiles' clock pins (slow, typical, fast)
     - 
     - 0.031, 0.020, 0.013 ns
     - 0.026, 0.018, 0.012 ns
   * - Flat timing (setup slow, hold fast)
     - 
     - +0.490, +0.044 ns
     - +0.161, +0.077 ns
   * - Repair buffers on reset nets, routed
     - 161
     - 66
     - 48
   * - Sign-off
     - SIGNOFF PASS at both levels (R20)
     - tile SIGNOFF PASS; block FAIL on ``electrical``
     - tile SIGNOFF PASS; block passes every check but DRC, which the
       release run makes
