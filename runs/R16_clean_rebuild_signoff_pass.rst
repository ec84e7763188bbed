R16: clean rebuild of both levels, SRAM taps isolated, SIGNOFF PASS at both levels
==================================================================================

Both levels were rebuilt from an empty build folder on the RTL of commit
``bd4a659`` and the bench of ``9bac1ec``: ``make -j3 gds-tile abstract-tile
synth-top``, then the top's hand-off files, with 8 threads a stage.

Tile
----

Every tile stage gave the figures of R07 and R08 (placed +0.659 ns, tree
+0.590 ns, global route +0.541 ns, routed +0.407 ns, 14,422 cells). The
tile's whole run (``signoff run signoff/trk_tile.toml -j 6 --record --out
build/signoff-layout/trk_tile``):

.. code-block:: text

   PASS  bench        11 of 11 items passed, 77 s
   PASS  slack        42 of 42 items passed, 174 s
   PASS  coverage     3 of 3 items passed, 340 s
   PASS  lvs          9 of 9 items passed, 346 s
   PASS  gatesim      16 of 16 items passed, 499 s
   PASS  drc          3 of 3 items passed, 506 s
   PASS  mutants      2 of 2 items passed, 629 s
   figures: synth_cells=10825 cell_area_um2=3.8398e+05 power_mw=36.1
     setup_slack_ns=0.35304 hold_slack_ns=0.04522
   SIGNOFF PASS trk_tile: 27 passed; not applicable: frozen, macros, rebuilt,
     levels, goals, faults, record

First top layout of the rebuild (R16x)
--------------------------------------

The top's placement, tree and routing had last been built with the tile's
views at nominal RC (R09); their stamps listed the top's scripts and netlist
but not the macros' views, so the views of R15 had left them standing. Built
afresh with the views at corner RC, the top routed with +0.255 ns at nominal
RC and passed sign-off's timing (``--only slack,electrical,clocks,routing``:
setup +0.176 ns, hold +0.063 ns), but two of the project's own checks failed:

.. code-block:: text

   FAIL flat_timing | slow: setup 0.180, hold -0.163, worst hold
     scan_in[13]>u_engine.pair_second_high[21]$_DFFE_PP0P_/SCD
   FAIL targets | MISS block_clock clk insertion 3.489 ns, register skew
     0.892 ns over 31517 registers

Tiles 2 and 5 and the top's registers were clocked up to 0.9 ns later than
the tree stage had estimated. Walking the clock path of ``u_tile_2/clk`` in
the routed database showed the cause: ``clknet_8_3_0_clk`` (3.2 mm of wire)
and ``clknet_9_4_0_clk`` (2.1 mm, slew 0.268 ns) carried the input wires of
SRAM clock buffers placed beside SRAMs up to 2.5 mm away, which the SRAM
clock step had hung on these common nets high in the tree; the placement
estimate priced those nets as if unchanged. The whole run begun on this
layout was stopped in its DRC.

Fixes
-----

- ``flow/sunfish_trk/sram_clock.tcl``: each SRAM clock buffer is now fed by
  a tap buffer placed beside the driver of the net it taps, so the long wire
  is driven by the SRAM's own branch and the common net takes one short load.
  Each round that moves a tap up the tree moves the tap buffer too.
- Makefile: every layout stage's stamp holds the macros' LEF and Liberty
  views, so new views rebuild the top from its floorplan. Rebuilding the
  stages with only their stamps changed gave bit-identical files.

The rebuilt top: tree +0.195 ns, global route +0.330 ns with no overflow in
the final congestion report (the last congestion round before it showed one
track on one edge), routed +0.387 ns with no router or antenna violation,
and the routed ECO of R15 (reset release clocked three levels up,
``clknet_16_2_0_clk`` on this tree) +0.387 ns, hold +0.071 ns, 30,706
cells. Track use in the margins: at most 37.2% on average (east, Metal4),
73.3% at the 95th percentile. SRAM clock pins at the tree stage 1.05 to
1.22 ns ahead of the registers' mean, for an asked offset of 1.071 ns.

Own checks on the rebuilt top (``make own-checks``), each corner at
sign-off's RC:

.. code-block:: text

   PASS scan_shift | sunfish_trk: 7930 bits compared, 0 wrong | 16 chains,
     31654 of 31654 registers
   PASS reset_x | 24000 clk and 8822 ring_clk cycles checked, 0 unknown
   PASS flat_timing | slow: setup 0.396, hold 0.130 | fast: setup 1.635,
     hold 0.009 (meas_ready>u_meas_buffer.ready_copy), between tiles hold
     0.333 (u_tile_1/down_out[44]), 560 nets, 0 untimed
   PASS tile_models | widest difference -11 ps (slow, u_tile_0/scan_in[1]
     hold), 0 over 100 ps at any corner
   PASS targets | tile clock insertion 1.023 ns, skew 0.156 ns | block clk
     insertion 3.123 ns, register skew 0.550 ns, SRAM clocks 0.858 to
     0.993 ns before the registers' mean | ring_clk insertion 0.611 ns, skew
     0.022 ns | hold buffers 0.60% and 0.59% | channels 29.76 to 29.82 um |
     outline 2.000:1 | 0 tile pins at unequal offsets

The self-tests of all five checks failed on their bad inputs
(``make own-checks-selftest``). At the slow corner neighbouring tiles' clock
pins lie up to 0.36 ns apart (``u_tile_1`` 1.866 ns, ``u_tile_2`` 2.226 ns).

Whole run of the top
--------------------

``signoff run signoff/sunfish_trk.toml -j 12 --record --out
build/signoff-layout/sunfish_trk`` at commit ``b825ae6``, beside the tile's
report of this run. It took 4,672 s, most of it in DRC:

.. code-block:: text

   PASS  bench        12 of 12 items passed, 40 s
   PASS  slack        48 of 48 items passed, 87 s
   PASS  coverage     3 of 3 items passed, 100 s
   PASS  clocks       16 of 16 items passed, 129 s
   PASS  macros       15 of 15 items passed, 144 s
   PASS  power        4 of 4 items passed, 190 s
           note: each trk_tile counts with the 36.1 mW of its own run
   PASS  gatesim      16 of 16 items passed, 217 s
   PASS  routing      6 of 6 items passed, 338 s
   PASS  ir           2 of 2 items passed, 386 s
   PASS  mutants      2 of 2 items passed, 435 s
   PASS  lvs          12 of 12 items passed, 626 s
   PASS  drc          3 of 3 items passed, 4672 s
           note: density was not checked
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   figures: bench_loop_close_cycles=34 synth_cells=20391 power_mw=254.33
     setup_slack_ns=0.29825 hold_slack_ns=0.065041
   SIGNOFF PASS sunfish_trk: 30 passed; not applicable: frozen, rebuilt,
     faults, record

Other items of the report:

- Setup: worst path ``meas_ready`` to ``u_meas_buffer.meas_data[14]``,
  +0.298 ns at slow; hold +0.065 ns at fast; recovery +0.970 ns and removal
  +0.868 ns at slow.
- IR drop: 0.600% on VDD and 0.575% on VSS, worst at ``u_tile_4``.
- Coverage 99.4% of lines and 98.8% of branches; mutants 27 of 30 (2 more
  proved equivalent) and 19 of 20 (1 more proved equivalent), the four
  survivors of R11.
- DRC: no marker; the density rules were not checked.

CI (``.ci/run`` on a clean clone with an empty ``HOME``) passed at
``b825ae6`` in 5 min 52 s, and at ``8ce4f45`` in 4 min 18 s. ``8ce4f45``
changes the flow's code but not its output: the tile's views and the top's
routed files it builds are bit-identical to those signed off here. Both levels are signed off on this run;
``runs/signoff.csv`` holds its figures.
