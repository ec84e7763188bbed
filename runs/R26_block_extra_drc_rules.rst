R26: the kit's extra DRC rules on release 1.2's block
=====================================================

Release 1.2 (commit ``59aeda2``, run R24) left one DRC item open on the
block: sign-off's release bars leave the kit's extra rules out at this size,
and R22's whole run had been stopped 45 minutes into them, with 36 markers of
``M3.d`` (Metal3 area at least 0.144 um2) reported by then. This run
completed them on release 1.2's own GDS: the release clone of ``59aeda2``,
its build folder as R24 left it, with ``signoff run signoff/sunfish_trk.toml
--only drc --out ...`` (no ``--release``, so the extra rules run).

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2694 s
           pass gds/wires: 0 shapes of the database are missing from the GDS
           pass gds/cells: 0 cells differ between the GDS and the database
           pass deck: ran 862 KLayout rules, density; markers in .../drc
           note: black boxes, not checked inside: trk_tile (passed in build/signoff-layout/trk_tile/report.json)
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
   figures: drc_violations=0
   SIGNOFF PARTIAL sunfish_trk (not signed off): 1 passed; not run: (every other check)

The 862 rules are the main and the extra rule files with density, as in the
tile's own runs (R22, R23). Every rule file finished; the marker files hold
nothing but 32 ``M3.d`` markers in one extra rule file, all inside the tiles,
which sign-off counts as black boxes checked at their own level.

What the 32 markers are
-----------------------

Each marker is a Metal3 box of 0.52 by 0.20 um (0.104 um2), 3.3 um inside a
tile's east edge: 14 at x = 1,253.3 um (tiles 0 and 3), 14 at x = 2,425.0 um
(tiles 1 and 4) and 4 at x = 3,596.7 um (tiles 2 and 5). Two of them were
read with KLayout, at (3,596.9, 1,798.9) and (2,425.2, 929.9) um:

- In the block's GDS the box belongs to ``trk_tile`` and overlaps the Metal3
  of a ``VIA_Via2_YX`` and a ``VIA_Via3_XY`` cell placed inside the tile;
  merged, the shape is 0.71 by 0.21 um, 0.1449 um2, over the rule's
  0.144 um2. The tile's own runs check the same shape and pass.
- In sign-off's flattened copy of the block (``drc/checked.gds``) the box
  stands alone: the via cells' Metal3 inside the tile is not in the copy.

The other 30 have the same size and stand at the same offset from the
edge; they were not read one by one. So these markers come from how the
copy treats the tile, not from the layout, and sign-off does not count them. The kit's extra rules are complete on the
block with no counted marker, and the pending row for them was removed.
