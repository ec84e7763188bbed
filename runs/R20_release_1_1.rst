R20: release 1.1, a clean make signoff with the release bars
=============================================================

Commit ``e6a7c2c`` was cloned beside the project's working copy with an
empty build folder, and ``make signoff SIGNOFF_FLAGS=--release`` ran both
levels from their sources to GDS, the whole sign-off of each with the release
bars, and the project's own checks (04:37 to 05:14 UTC on this machine). The
pending list was empty, and the lock was compared and passed at both levels.

Every built file equals R19's: the filled GDS and the final DEF of the top,
and the tile's GDS, LEF and three Liberty views have the same SHA-256 sums.
The record check found every main figure within its bar of R19r's.

.. code-block:: text

   trk_tile:
   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        42 of 42 items passed, 54 s
   PASS  lvs          9 of 9 items passed, 167 s
   PASS  drc          3 of 3 items passed, 250 s
   PASS  ir           2 of 2 items passed, 321 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS trk_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

   sunfish_trk:
   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        48 of 48 items passed, 112 s
   PASS  ir           2 of 2 items passed, 588 s
   PASS  lvs          12 of 12 items passed, 854 s
   PASS  drc          3 of 3 items passed, 1398 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: power_mw=252.63 setup_slack_ns=0.12513 hold_slack_ns=0.10687
   SIGNOFF PASS sunfish_trk: 31 passed; not applicable: frozen, rebuilt, faults

   own checks:
   PASS scan_shift | sunfish_trk: 16 chains, 31654 of 31654 registers
   PASS reset_x | 24000 clk and 8822 ring_clk cycles checked, 0 unknown
   PASS flat_timing | slow: setup 0.150, hold 0.328 | fast: setup 1.502,
     hold 0.105, between tiles hold 0.458
   PASS tile_models | widest difference +9 ps (slow, typ), +7 ps (fast)
   PASS targets | neighbour clock pins 0.023, 0.017, 0.014 ns apart

The release leaves out the kit's extra rules for a design of over 10,000
cells. They ran at both levels on the same files in R19 (the tile's and the
block's whole runs) and found nothing that sign-off counts.

``make handoff`` in the same clone wrote every hand-off view of both levels.
Its manifest names commit ``e6a7c2c`` with a clean working tree, and its
figures file equals the one of R19's build.
