R18: release 1.0, a clean make signoff with the release bars
=============================================================

Commit ``d930c03`` was cloned into an empty folder with an empty build
folder, and ``make signoff SIGNOFF_FLAGS=--release`` ran both levels from
their sources to GDS, the whole sign-off of each with the release bars, and
the project's own checks (01:34 to 02:22 UTC on this machine). The release
bars take no pending row as open, so each pending item fails here. The clone
stood outside the project's usual place, so ``lock`` had nothing to compare
(N/A); the lock passed in R17 on the same files.

A first attempt on commit ``89190d2`` (R18x) ran ``make signoff
SIGNOFF_FLAGS="--release --record"``. Sign-off refused it at once (``SIGNOFF
ERROR: CI and releases compare figures with the record; write it in a run of
your own``) and it was stopped. The record was then written by the R17 runs,
and R18 ran with the release bars alone.

Every built file equals R17's: the filled GDS and the final DEF of the top,
and the tile's GDS, LEF and Liberty have the same SHA-256 sums, and the
record check found every main figure equal.

.. code-block:: text

   trk_tile:
   PASS  lvs          9 of 9 items passed, 146 s
   FAIL  drc          3 of 5 items passed, 254 s
     fail rule/TM1.c: 1 of '5.22. TM1.c: Min. global TopMetal1 density [%]: 25.00.'
     fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
     note: the kit's extra rules were not run: this is a release of over 10,000 cells
   SIGNOFF FAIL trk_tile (not signed off): 27 passed; failed: drc

   sunfish_trk:
   PASS  slack        48 of 48 items passed, 79 s
   PASS  ir           2 of 2 items passed, 438 s
   ERROR lvs          12 of 13 items passed, 639 s
     error inside/trk_tile: nothing shows that this macro is clean
   PASS  drc          3 of 3 items passed, 1192 s
     note: the kit's extra rules were not run: this is a release of over 10,000 cells
   FAIL  levels       0 of 1 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: power_mw=252.7 setup_slack_ns=0.11321 hold_slack_ns=0.071695
   SIGNOFF FAIL sunfish_trk (not signed off): 28 passed; failed: lvs, levels

   own checks:
   PASS scan_shift | sunfish_trk: 16 chains, 31654 of 31654 registers
   PASS reset_x | 24000 clk and 8822 ring_clk cycles checked, 0 unknown
   PASS flat_timing | slow: setup 0.163, hold 0.223 | fast: setup 1.564,
     hold 0.075, between tiles hold 0.459
   PASS tile_models | widest difference -10 ps (slow), +9 ps (typ), +7 ps (fast)
   PASS targets | neighbour clock pins 0.025, 0.017, 0.012 ns apart

The four failing items are the ones in ``signoff/pending``: the tile's
global TopMetal1 and TopMetal2 density, and at the top the tile's LVS and
levels, which follow from the tile's open run. Everything else passed,
among it the filled top's DRC with the kit's density rules (no marker; the
extra rules are left out of a release of this size) and its LVS of the top's
own wiring.

Density from sign-off's density deck, in percent:

.. list-table::
   :header-rows: 1

   * - Level
     - Activ
     - GatPoly
     - Metal1
     - Metal2
     - Metal3
     - Metal4
     - Metal5
     - TopMetal1
     - TopMetal2
   * - ``trk_tile``
     - 36.41
     - 22.21
     - 43.20
     - 40.87
     - 36.73
     - 51.50
     - 47.82
     - 0.00
     - 0.00
   * - ``sunfish_trk``
     - 36.37
     - 25.09
     - 47.14
     - 49.56
     - 46.88
     - 48.30
     - 47.55
     - 28.85
     - 46.78

``make handoff`` in the same clone (manifest: commit ``d930c03``, working
tree clean) built every view; the top's GDS is 129,591,198 bytes with
SHA-256 ``62d20922d73f...``, and the tile's GDS 25,935,894 bytes with
``14edc637e142...``.

Not run: the kit's extra DRC rules, which a release of over 10,000 cells
leaves out, and the lock comparison in the clone.
