R32: release 1.3
================

The release run built commit ``7bfab7d`` in a clean clone with an empty
build folder, by ``make signoff SIGNOFF_FLAGS=--release`` (91 minutes): the
tile and release 1.2.2's top from their sources, the sign-off and own checks
of both, then the record number's ECO on the rebuilt routed top, the whole
sign-off of the changed block and its own checks.

.. code-block:: text

   SIGNOFF PASS trk_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS sunfish_trk: 31 passed; not applicable: frozen, rebuilt, faults
   check_sha256: build/flow/sunfish_trk/final.gds is sunfish_trk.gds, as eco/record_number/start.sha256 gives
   eco_cones: 32 changed endpoints, 16 new registers, 115 copied cells, 131 patch cells
   PASS  frozen       9 of 9 items passed
   PASS  goals        9 of 9 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS sunfish_trk_record_number: 32 passed; not applicable: rebuilt, faults

   PASS scan_shift | ... sunfish_trk: 16 chains of 2274 (x12), 1410, 1426, 1409, 137 flops, 31670 of 31670 registers
   PASS reset_x | reset x: 24000 clk and 8822 ring_clk cycles checked, 0 unknown
   PASS flat_timing | PASS tile_models | PASS targets
   PASS eco_fill: start fill 106340, kept 106102, taken out 238, added 130; cells added 135, removed 26
   PASS eco_except: 26 cells removed, 26 named in frozen.except
   PASS record_wrap synth.v | deposit 65530, model from 65530 | 2 deposits of 65530, 30 records, 2 across the wrap
   PASS record_wrap final.v | deposit 65530, model from 65530 | 2 deposits of 65530, 30 records, 2 across the wrap

Every own check of release 1.2.2's block passed as well. The release bars
leave out the kit's extra DRC rules for a design of this size; R31 ran them
on the same GDS and passed.

The rebuilt tile's GDS is release 1.2.2's (``e3d24e6c...``), and so the
start check found the rebuilt top's. The changed block's GDS
(``1ce092c0...``), DEF and netlist are byte for byte those of R30's working
build, on which R31 signed off with the extra rules. In the same clone
``make eco-checks-selftest`` and ``make record-wrap-selftest`` saw the start
check fail on the tile's GDS, the fill check on a layout with one far fill
cell taken out, the exception check on a table without one removed cell,
and the wrap on a model started one above the deposit.

Run time, from the files' times in this build: the top took 19 minutes from
synthesis to its filled GDS (5.6 of them the GDS merge and fill), and the ECO
5 minutes from the start check to its filled GDS, of which the patched
synthesis, the plan, the ECO stage and the hand-off files took 18 s.

``make handoff`` in the clone wrote the hand-off views of the changed block
with the tile's, and a manifest that names ``7bfab7d`` and a clean working
tree:

.. code-block:: text

   trk_tile.gds                   26695104  e3d24e6c55fc05fde1a3181640df9a7a49e28c810a35c1523bc2b03f4743c129
   sunfish_trk.gds                98899386  1ce092c04229a29671a5f748d1d3456c41096353ea4d82b31578eb6efaa4f09c
   sunfish_trk.lef                   87712  c6e9d2570ee4aeeed7193090c795c8fa1afd05c41db4360c35cb8c4fe6dc3e25
   sunfish_trk.v                   7407366  239f84560d65e05a039349266bcec2cf55170d130b491fa7028d94aad49d3a79

The block's LEF is release 1.2.2's byte for byte, since the ECO changes no
pin or blockage. Against release 1.2.2's hand-off figures, the clock
insertion moved by 1 ps at two places (``clk`` mean at slow 2.386 ns for
2.387, the SDC reference at fast 1.020 ns for 1.021) and chain 13 holds
1,426 flops, 31,670 in all.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off's)
     - Release 1.2.2 (R29)
     - Release 1.3 (R32)
   * - Setup, slow; hold, fast (worst, removal in shift)
     - +0.376, +0.077 ns
     - +0.376, +0.077 ns
   * - Power on the workload
     - 267.0 mW
     - 267.1 mW
   * - Static IR drop, worst rail
     - 0.664%
     - 0.664%
   * - Wire length
     - 2,874,738 um
     - 2,880,868 um
   * - Placed cells, cell area
     - 28,105, 517,841 um2
     - 28,214, 519,739 um2
   * - Cells added, removed, moved; nets rerouted
     -
     - 135, 26, 0; 307

The tag ``v1.3`` is set on ``7bfab7d``. A later commit (``386548e``) adds an
antenna check with repair rounds to the ECO stage; on this block it finds no
violation, and the ECO's DEF, netlist and cell lists come out byte for byte
the same.
