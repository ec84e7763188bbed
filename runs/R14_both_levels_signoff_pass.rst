R14: ``make signoff``, SIGNOFF PASS at both levels
==================================================

On the sources of commit ``41d2c7b``, with the Makefile's new settings
``SIGNOFF_CORES`` (12) and ``SIGNOFF_FLAGS``, ``make signoff
SIGNOFF_FLAGS=--record`` found every stage of
both levels up to date with its committed inputs (the layouts of R10 on the
RTL of ``bd4a659``, the bench of ``9bac1ec``), ran the whole sign-off of the
tile and then of the block into ``build/signoff-layout``, and then the
project's own checks. It took 2 h 37 min, 8,186 s of it in the block's DRC.

The tile:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 82 s
   PASS  bench        11 of 11 items passed, 154 s
   PASS  lvs          9 of 9 items passed, 188 s
   PASS  gatesim      16 of 16 items passed, 450 s
   PASS  ir           2 of 2 items passed, 452 s
   PASS  mutants      2 of 2 items passed, 586 s
   PASS  drc          3 of 3 items passed, 636 s
   figures: synth_cells=10825 cell_area_um2=3.8398e+05 power_mw=36.1
     setup_slack_ns=0.35304 hold_slack_ns=0.04522
   SIGNOFF PASS trk_tile: 27 passed; not applicable: frozen, macros, rebuilt,
     levels, goals, faults, record

The block:

.. code-block:: text

   PASS  slack        48 of 48 items passed, 180 s
   PASS  coverage     3 of 3 items passed, 199 s
   PASS  gatesim      16 of 16 items passed, 360 s
   PASS  power        4 of 4 items passed, 421 s
           note: each trk_tile counts with the 36.1 mW of its own run
   PASS  mutants      2 of 2 items passed, 675 s
   PASS  ir           2 of 2 items passed, 817 s
   PASS  lvs          12 of 12 items passed, 1158 s
   PASS  drc          3 of 3 items passed, 8186 s
           note: density was not checked
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   figures: bench_loop_close_cycles=34 synth_cells=20391 power_mw=252.22
     setup_slack_ns=0.016894 hold_slack_ns=0.073777
   SIGNOFF PASS sunfish_trk: 30 passed; not applicable: frozen, rebuilt,
     faults, record

Other items of the reports:

- Block setup: worst path ``u_reset.u_release.q`` to ``u_tile_3/rst_n``,
  +0.017 ns at the slow corner, the same path and slack as R10 and R13.
- Block IR drop: 0.597% on VDD and 0.573% on VSS, worst at ``u_tile_4``.
  R10 and R13 read 0.15%, with the tiles' current left out, since the tile
  report they read held no power figure. The block's power, 252.2 mW on the
  workload at typical, likewise counts the six tiles now (35.6 mW before).
- Coverage of the block: 99.4% of lines and 98.8% of branches; the tile's
  99.6% and 99.3%.
- Mutants: tile 28 of 30 (one more proved equivalent) and 19 of 20; block
  27 of 30 (two more proved equivalent) and 19 of 20. The survivors are the
  four of R11.
- DRC: no marker at either level; the density rules were not checked.

The project's own checks, on the same databases:

.. code-block:: text

   PASS scan_shift | trk_tile: 400 bits compared, 0 wrong | sunfish_trk:
     7930 bits compared, 0 wrong | 16 chains, 31654 of 31654 registers
   PASS reset_x | 24000 clk and 8822 ring_clk cycles checked, 0 unknown
   PASS flat_timing | fast: hold 0.069, between tiles hold 0.334
     (u_tile_4/down_out[44]), 560 nets, 0 untimed
   PASS tile_models | widest difference -13 ps (typ, u_tile_3/scan_in[0] hold),
     0 over 100 ps at any corner
   PASS targets | tile utilization 57.7% at synthesis with scan, 63.1% final
     | tile clock insertion 0.994 ns, skew 0.150 ns | block clk insertion
     3.315 ns, register skew 0.576 ns, SRAM clocks 0.956 to 1.085 ns before
     the registers' mean | hold buffers 0.60% and 0.57% | channels 29.76 to
     29.82 um | outline 2.000:1 | 0 tile pins at unequal offsets

Both levels are signed off on this run. ``runs/signoff.csv`` holds its
figures; the block's power figure is the one that changed.
