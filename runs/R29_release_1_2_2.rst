R29: release 1.2.2 from a clean clone
=====================================

Release 1.2.2 is commit ``a9c5b8f``: the layout of R28 (the reset
synchronizer's stages side by side, its delay cell kept from repair, the
SRAMs' antenna view, the fill's neck check) on release 1.2's tile. A clean
clone of that commit, with an empty build folder, ran ``make signoff
SIGNOFF_FLAGS=--release`` (eight threads a layout step, twelve sign-off
jobs), from 06:40 to 07:44 UTC on 2026-12-25.

.. code-block:: text

   trk_tile:
   PASS  drc          3 of 3 items passed, 460 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       15 of 15 items passed
   figures: ... cell_area_um2=3.9389e+05 wire_length_um=9.6306e+05 power_mw=38.395
            setup_slack_ns=0.7348 hold_slack_ns=0.039432
   SIGNOFF PASS trk_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

   sunfish_trk:
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  lvs          12 of 12 items passed, 1329 s
   PASS  drc          3 of 3 items passed, 2321 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  levels       1 of 1 items passed
   PASS  goals        3 of 3 items passed
   PASS  record       16 of 16 items passed
   figures: ... cell_area_um2=5.1784e+05 wire_length_um=2.8747e+06 power_mw=267
            setup_slack_ns=0.37574 hold_slack_ns=0.077178
   SIGNOFF PASS sunfish_trk: 31 passed; not applicable: frozen, rebuilt, faults

   PASS scan_shift | PASS reset_x | PASS flat_timing | PASS tile_models | PASS targets

The ``record`` check compared the block's figures with R28a's record in
``runs/signoff.csv`` and the tile's with R23's. The block's ``final.gds``,
``final.def`` and ``final.v`` have the same SHA-256 as the working build
of R28 after the refill (``4c3274fb...`` for the GDS), on which R28b ran
the kit's extra DRC rules and passed; the tile's files are release 1.2's
(``e3d24e6c...``). The own checks gave R28's figures. The tag ``v1.2.2`` is
set on ``a9c5b8f``.
