R15: tile views at sign-off's RC, a routed ECO of the top, and its whole run
==========================================================================

Cause
-----

After R14, the project's flat timing check was changed to read each corner
with the RC that sign-off gives it: the kit's extraction rules are nominal,
and sign-off's corner check reports max and min RC as their capacitance times
1.12 (slow) and 0.88 (fast). With that, ``make own-models`` failed at the slow
corner: 114 tile boundary paths differed by over 100 ps, at most +132 ps
(``u_tile_1/dump_out[15]`` setup), the tile's Liberty view being the more
optimistic. The views had been written from the nominal extraction, while
the top's sign-off times the tiles by their views and only the top's wires
at max RC.

Fix of the views
----------------

``flow/run_abstract.tcl`` now reads the tile's extraction again with the
corner's capacitance factor before ``write_timing_model`` (the factors are in
the Makefile). With the new views, ``make own-models`` passes: 13 ps at most
at any corner (slow +10 ps, typical -13 ps, fast +7 ps).

A sign-off run of the top's timing (``--only
slack,electrical,clocks,macros,corners``, its own folder) on the R14 layout
with these views failed one item:

.. code-block:: text

   FAIL  slack        47 of 48 items passed, 98 s
     fail setup/func/slow_1p08V_125C: -0.059313 ns (at least 0),
       u_reset.u_release.q$_DFF_PN0_/Q to u_tile_3/rst_n

Flat timing at max RC gave +0.015 ns on the same path, with the credit for
the common clock path that the views cannot carry; without that credit it
gave -0.076 ns and the views -0.075 ns.

Routed ECO
----------

The reset release crosses the die through a chain of buffers into the six
tiles' ``rst_n``. ``flow/sunfish_trk/route_eco.tcl`` now clocks both
stages of its synchronizer from ``clknet_17_2_0_clk``, three levels up the
tree (two levels up would have put nine loads on a net, over the fanout limit
of 8), so the release leaves earlier. Its hold repair inserted 95 buffers
against 78 before (30,996 cells against 30,979; where the 17 more went was
not read), and it routed without a router or antenna fault. The ECO stage now also takes the tile's views into its
inputs, and the floorplan and clock-tree stages' stamps list only the scripts
they source: before, an edit of the ECO script restarted the top from its
floorplan. One such restart ran the floorplan stage again and was stopped in
placement; its floorplan equalled the one the placement had been built from
in pins, fixed cells, power grid, blockages, rows and tracks, and the stamps
of the unchanged stages were set to their new input lists without a rebuild.

Sign-off of the top's timing on the ECO layout (``--only
slack,electrical,clocks,routing``): setup +0.034 ns (``u_engine.down_payload_q``
into a row arbiter's chain), hold +0.074 ns, recovery +0.705 ns at slow
(+0.197 ns before), removal unchanged, all 4 checks passed.

Own checks on the ECO layout, each corner at sign-off's RC
-----------------------------------------------------------

.. code-block:: text

   PASS scan_shift | sunfish_trk: 7930 bits compared, 0 wrong, 16 chains,
     31654 of 31654 registers
   PASS reset_x | 24000 clk and 8822 ring_clk cycles checked, 0 unknown
   PASS flat_timing | slow: setup 0.033, between tiles and top setup 0.521 |
     fast: hold 0.069, between tiles hold 0.324 (u_tile_4/down_out[44])
   PASS tile_models | widest difference -13 ps, 0 over 100 ps at any corner
   PASS targets | tile clock insertion 1.023 ns, skew 0.156 ns | block clk
     insertion 3.426 ns, register skew 0.604 ns, SRAM clocks 0.969 to
     1.109 ns before the registers' mean | hold buffers 0.60% and 0.58%

The self-tests of all five checks fail on their bad inputs as before.

Whole run of the top
--------------------

``signoff run signoff/sunfish_trk.toml -j 12 --record --out
build/signoff-layout/sunfish_trk``, with the tile's R14 report (PASS, same
tile GDS and RTL) beside it:

.. code-block:: text

   PASS  bench        12 of 12 items passed, 162 s
   PASS  electrical   19 of 19 items passed, 223 s
   PASS  slack        48 of 48 items passed, 224 s
   PASS  gatesim      16 of 16 items passed, 377 s
   PASS  routing      6 of 6 items passed, 380 s
   PASS  mutants      2 of 2 items passed, 726 s
   PASS  ir           2 of 2 items passed, 850 s
   PASS  lvs          12 of 12 items passed, 1170 s

The machine stopped while its DRC ran, so this run has no verdict. The ECO
layout above could not be rebuilt from the committed files either: the top's
placement, tree and routing had been built with the tile's views at nominal
RC, and their stamps did not list the views. Run R16 rebuilds both levels from
an empty build folder.
