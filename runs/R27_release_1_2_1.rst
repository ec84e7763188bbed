R27: release 1.2.1 from a clean clone
=====================================

Release 1.2.1 is commit ``c44ec03``: the layout of R25 (reset trees
planned round the SRAMs) on release 1.2's tile. A clean clone of that
commit, with an empty build folder, ran ``make signoff
SIGNOFF_FLAGS=--release`` (eight threads a layout step, twelve sign-off
jobs), from 03:45 to 04:50 UTC on 2026-12-25.

.. code-block:: text

   trk_tile:
   PASS  drc          3 of 3 items passed, 388 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       15 of 15 items passed
   figures: ... cell_area_um2=3.9389e+05 wire_length_um=9.6306e+05 power_mw=38.395
            setup_slack_ns=0.7348 hold_slack_ns=0.039432
   SIGNOFF PASS trk_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

   sunfish_trk:
   PASS  slack        48 of 48 items passed
   PASS  electrical   19 of 19 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  lvs          12 of 12 items passed, 1251 s
   PASS  drc          3 of 3 items passed, 2308 s
   PASS  levels       1 of 1 items passed
   PASS  goals        3 of 3 items passed
   PASS  record       16 of 16 items passed
   figures: ... cell_area_um2=5.2065e+05 wire_length_um=2.875e+06 power_mw=268.79
            setup_slack_ns=0.3785 hold_slack_ns=0.007796
   SIGNOFF PASS sunfish_trk: 31 passed; not applicable: frozen, rebuilt, faults

   PASS scan_shift | PASS reset_x | PASS flat_timing | PASS tile_models | PASS targets

The block's ``final.gds`` has the same SHA-256 as R25's build
(``f47d7496...``), the tile's as release 1.2's (``e3d24e6c...``). ``make
handoff`` in the clone ended with status 0 and wrote a manifest that names
``c44ec0307a8d`` with a clean working tree; against R24's hand-off only the
clock insertion table moved (``clk`` at the slow corner 2.361 ns at the
port registers' mean, against 2.420), pins and chains are R24's. The tag
``v1.2.1`` is set on ``c44ec03``.
