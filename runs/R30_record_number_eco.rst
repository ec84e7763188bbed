R30: the record number's functional ECO on release 1.2.2's routed top
=====================================================================

Release 1.3 adds a record number to word 3 of every measurement record (the
interface document, Measurement port, Record number). This run made the
change as a functional ECO on the routed and filled top of release 1.2.2 and
judged the changed block with the sign-off configuration of its own
(``signoff/sunfish_trk_record_number.toml``), in parts while the bench copy
was being written. The tile, release 1.2.2's RTL (``bd4a659``), bench and
model are untouched. The final ECO database came from the stage as committed
in ``7b59ead``; the runs before it, listed below, failed or were mended. The working build started from release 1.2.2's build
of R29, whose top GDS passed the start check (SHA-256 ``4c3274fb...``, the
hand-off manifest of R29).

The plan
--------

The patched RTL (one 16-bit counter in the loop engine, word 3's mux) was
synthesized with the project's script: 20,486 cells against release 1.2.2's
20,568, since synthesis maps the whole netlist anew. ``scripts/eco_cones.py``
evaluated both netlists on the same 2,048 random values at registers, macro
outputs and ports:

.. code-block:: text

   eco_cones: 32 changed endpoints, 16 new registers, 115 copied cells, 131 patch cells

The changed endpoints are the 16 new flops and the 16 low bits of the
measurement buffer's write data register (``u_meas_buffer.sram_write_data``
[15:0]), and nothing else. A first version that also flagged every endpoint
whose set of leaves differed marked four more registers in the loop filter
and the code feeder, whose cones differ only by redundant leaves (517
copied cells); the plan now flags a differing value or a cone that reaches a
new register, and leaves the rest to equivalence.

The ECO stage
-------------

The stage (``flow/run_eco_function.tcl``, eight threads) took about 20 s
from the routed database to the routed and extracted ECO, and the GDS merge
and fill another 7.5 minutes; release 1.2.2's top took 21 minutes from
synthesis to GDS in the build of R29 (placement 12.5, fill 6.4). Its
figures, with sign-off's ``frozen`` figures beside them:

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO stage
     - Sign-off
   * - Cells of the patch (16 flops, 115 others)
     - 131
     -
   * - Cells added, fill left out (the patch, 2 clock leaf buffers, 2
       repair buffers)
     - 135
     - 135 (``cells_added``)
   * - Cells removed (left without a load)
     - 26
     - 26 (``cells_removed``)
   * - Cells resized, cells moved
     - 0, 0
     - 0, 0
   * - Fill cells taken out, fill cells added in the gaps
     - 238, 130
     - not counted
   * - Nets routed again
     - 204 (their wires destroyed)
     - 307 (``nets_rerouted``, every net whose wires changed)

The new cells stand within about 100 um of the measurement buffer's write
register, two flops 91 um from their first place, where the legalizer found
no wider gap nearer (``runs/sunfish_trk_record_number_eco.png``: new cells
red, new fill green, removed cells outlined yellow). The two new clock leaves
hang from branches that had 7 and 6 loads (``sg13g2_buf_4`` and
``sg13g2_buf_8``, as their sibling leaves), eight flops each. Chain 13 took
the 16 flops after ``u_engine.theta[11]`` and holds 1,426 flops.

What failed on the way
----------------------

- A copied cell took the synthesized name of a standing cell of the other
  synthesis (``_17562_``), so the stage found the wrong instance; copied
  cells now carry ``eco_`` and are looked up by handle.
- The legalizer found no room for 11 flops in fill windows of 10 um and one
  row; the window now doubles from 20 um and two rows until it does (one
  widening in this run).
- Reset and scan-enable leaves were first searched below the buffer-only
  root of one register's tree, which for scan enable is a subtree at the west
  edge: six scan-enable nets grew by about 2 mm each, 21,110 um of wire in
  all by the database's own wire lengths. The stage now takes every net that
  drives the pin on a standing flop and comes from the same root through
  buffers and inverters with the same polarity (536 reset nets and 783
  scan-enable nets). The final ECO adds 6,175 um by the same measure
  (sign-off's wire length: 6,130 um more).
- New names kept their bus brackets bare, where the database escapes them.
  Sign-off's ``parasitics`` failed 58 nets of the new flops (no or partial
  parasitics); with escaped names it passes.
- The chain walk stopped at the first inverter on a chain and read chain 14
  as 279 flops; it now follows inverters too.

Sign-off of the changed block
-----------------------------

Three ``--only`` runs of the changed block's configuration, on the final
ECO database (``-j 8`` and ``-j 12``):

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  frozen       9 of 9 items passed
           note: placement: frozen.except allows 26 changes
           note: clock_tree: frozen.except allows 18 changes
   PASS  parasitics   3 of 3 items passed
   PASS  slack        48 of 48 items passed
   PASS  electrical   19 of 19 items passed
   PASS  antenna      1 of 1 items passed
   PASS  routing      6 of 6 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          12 of 12 items passed, 998 s
   PASS  drc          3 of 3 items passed, 3023 s
   PASS  levels       1 of 1 items passed

with size, structure, crossings, placement, macros, grid, corners, clocks,
sdc, constrained and exceptions passing too. DRC ran without the release
bars, so with the kit's extra rules and density. The bench, coverage and
mutants of the bench copy ran apart on the sources (R31 has them with the
rest). Fill is not in sign-off's
frozen comparison: an exception ``ECO_FILL_*`` failed as matching no change,
and was taken out. The own checks of the changed block
(``make own-checks-record-number`` less the wrap) passed:

.. code-block:: text

   PASS scan_shift | sunfish_trk: 16 chains of 2274 (x12), 1410, 1426, 1409, 137 flops, 31670 of 31670 registers
   PASS reset_x | 24000 clk and 8822 ring_clk cycles checked, 0 unknown
   PASS flat_timing | slow: setup 0.352 ... fast: hold 0.071, between tiles hold 0.409
   PASS tile_models | widest difference +19 ps (slow), +16 (typical), +12 (fast)
   PASS targets | block_clock clk insertion 2.458 ns, register skew 0.442 ns over 31533 registers ...
   PASS eco_fill: start fill 106340, kept 106102, taken out 238, added 130; cells added 135, removed 26
   PASS eco_except: 26 cells removed, 26 named in frozen.except

Against release 1.2.2
---------------------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off's unless noted)
     - R29 (release 1.2.2)
     - R30
   * - Setup, slow (func)
     - +0.376 ns
     - +0.376 ns
   * - Setup, fast (func)
     - +1.640 ns
     - +1.640 ns
   * - Hold, slow (func)
     - +0.257 ns
     - +0.257 ns
   * - Hold, fast (worst: removal in shift)
     - +0.077 ns (func +0.083)
     - +0.077 ns (func +0.083)
   * - Wire length
     - 2,874,738 um
     - 2,880,868 um
   * - Placed cells, cell area
     - 28,105, 517,841 um2
     - 28,214, 519,739 um2
   * - Registers
     - 4,366
     - 4,382
   * - clk insertion, register skew (own targets)
     - 2.458 ns, 0.442 ns
     - 2.458 ns, 0.442 ns
   * - Hold buffers (own targets)
     - 0.54%
     - 0.54%
   * - Power on the workload (typical)
     - 267.0 mW
     - 267.1 mW
   * - Static IR drop, worst rail
     - 0.664%
     - 0.664%
   * - DRC, LVS
     - 0 (extra rules in R28b), clean
     - 0 (extra rules), clean

The stricter copy of the kit's antenna deck (the integration notes,
Antennas) found no marker in the changed block's GDS (29 minutes).

The first ECO run leaves every figure of release 1.2.2 in place to within a
fraction of a picosecond, since the new paths are short and none of them is
the worst. What was not measured here: the bench on the ECO's netlists
(sign-off's gate simulation), which R31 runs.
