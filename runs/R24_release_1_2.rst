R24: release 1.2 from a clean clone
===================================

Commit ``59aeda2`` was cloned into a fresh folder beside the shared
documents, with ``build`` linked to an empty folder, and built with ``make
signoff SIGNOFF_FLAGS=--release`` (started 22:23 UTC, done 23:35 UTC on
2026-12-24, eight threads a layout step, ``-j 12`` for sign-off). The
tile's and the block's GDS and DEF came out byte for byte equal to R23's
(MD5 of ``final.gds`` and ``final.def`` at both levels compared).

.. code-block:: text

   PASS  drc          3 of 3 items passed      (trk_tile; 590 KLayout rules, density)
   PASS  record       15 of 15 items passed
   SIGNOFF PASS trk_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed      (sunfish_trk; 590 KLayout rules, density)
   PASS  levels       1 of 1 items passed
   PASS  goals        3 of 3 items passed      (die_area_um2 6.9049e+06, at most 7e+06)
   PASS  record       16 of 16 items passed
   SIGNOFF PASS sunfish_trk: 31 passed; not applicable: frozen, rebuilt, faults

The release bars leave the kit's extra DRC rules out for designs of over
10,000 cells, at both levels ("the kit's extra rules were not run: this is
a release of over 10,000 cells"). The tile passed them in R23; the block's
run of them was not completed (R22) and stays open.

Own checks (``make own-checks``, part of the target): scan shift (16
chains, 7,930 bits, 0 wrong; the tile's 2 chains, 400 bits), four-state
reset, flat timing (setup +0.161 ns slow, hold +0.077 ns fast), tile models
against flat (18, 16 and 12 ps) and targets (tile insertion 1.092 ns, skew
0.209 ns; block insertion 2.483 ns, register skew 0.424 ns; neighbouring
tiles' clock pins 0.026, 0.018 and 0.012 ns apart; hold buffers 0.60% and
0.55%) all pass, with R23's figures.

Sign-off's figures of the release, equal to R23's record: tile setup
+0.735 ns, hold +0.039 ns, IR 0.0755%, 38.39 mW; block setup +0.223 ns,
hold +0.055 ns, IR 0.665%, 268.0 mW, 28,603 placed cells, wire
2,883,488 um, die 6,904,923 um2 (3,716.16 by 1,858.08 um). Earlier
records gave this area as 6,904,859 um2, a slip in the multiplication; the
documents now give the product.

``make handoff`` in the same clone wrote every hand-off view with a manifest
that names commit ``59aeda26624b689635ad69f74406643d586879dd`` and a clean
working tree. Its figures (insertion delays at the port registers, pins,
scan chains) are in ``doc/integration.rst``.

Tag ``v1.2`` is set on ``59aeda2``.
