Sunfish-TRK releases
====================

Sunfish-TRK is built as six identical hardened tiles (``trk_tile``) under a
top level (``sunfish_trk``), and each release delivers both levels. Every
release was built from the RTL frozen at commit ``bd4a659`` and the bench of
commit ``9bac1ec``; release 1.3 adds its change as a functional ECO, with
patches that make applies to a copy of them. Its release run built the release commit in a
clean clone with an empty build folder by ``make signoff
SIGNOFF_FLAGS=--release``, which takes both levels from their sources to
GDS, runs the whole sign-off of each with the release bars and then the
project's own checks. The release bars leave out the kit's extra DRC rules
for a design of over 10,000 cells, so each section says whether and where
they ran on the release's files. ``make handoff`` in the same clone wrote
the hand-off views, with a manifest that names the commit.

A clone of main carries no tags, so each release below is named by its
commit. To rebuild a release, check out that commit and run ``make
signoff``.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Release run
     - ``trk_tile``
     - ``sunfish_trk``
     - Own checks
   * - 1.3
     - ``7bfab7d``
     - R32
     - SIGNOFF PASS, 29 checks passed
     - SIGNOFF PASS, 32 checks passed (the changed block); release
       1.2.2's block, rebuilt, 31
     - all pass
   * - 1.2.2
     - ``a9c5b8f``
     - R29
     - SIGNOFF PASS, 29 checks passed
     - SIGNOFF PASS, 31 checks passed
     - all pass
   * - 1.2.1
     - ``c44ec03``
     - R27
     - SIGNOFF PASS, 29 checks passed
     - SIGNOFF PASS, 31 checks passed
     - all pass
   * - 1.2
     - ``59aeda2``
     - R24
     - SIGNOFF PASS, 29 checks passed
     - SIGNOFF PASS, 31 checks passed
     - all pass
   * - 1.1
     - ``e6a7c2c``
     - R20
     - SIGNOFF PASS, 29 checks passed
     - SIGNOFF PASS, 31 checks passed
     - all pass
   * - 1.0
     - ``d930c03``
     - R18
     - SIGNOFF FAIL on ``drc``, 27 checks passed
     - SIGNOFF FAIL on ``lvs`` and ``levels``, 28 checks passed
     - all pass

Release 1.3
-----------

Release 1.3 is commit ``7bfab7d``. It numbers the measurement records: word
3 bits [15:0] carry the number of records that the engine closed since
``rst_n`` was released, dropped ones included (the interface document,
Measurement port, Record number). Release 1.2.2 reads 0 there. The change is
made as a functional ECO on release 1.2.2's routed and filled top
(``eco/record_number``, the implementation notes' Release 1.3), so release
1.2.2's RTL, bench, model and flow stay as they are and ``make`` still
rebuilds release 1.2.2. The tile is release 1.2.2's, byte for byte.

The ECO copies the changed cones of the patched synthesis into the routed
database: 131 cells of the patch, 16 of them flops, with two new clock leaf
buffers and two repair buffers, 135 cells in all, and it removes the 26 cells
left without a load. No other cell moved, fill was taken out only under the
new cells, and 204 nets were routed again (R30). The new flops joined chain
13, which holds 1,426 flops.

.. list-table::
   :header-rows: 1

   * -
     - Release 1.2.2
     - Release 1.3
   * - Setup and hold slack, block (slow, fast)
     - +0.376, +0.077 ns
     - +0.376, +0.077 ns
   * - Clock insertion and register skew, block (slow)
     - 2.458, 0.442 ns
     - 2.458, 0.442 ns
   * - Static IR drop, block (worst rail)
     - 0.664%
     - 0.664%
   * - Power on the workload, block (typical corner)
     - 267.0 mW
     - 267.1 mW
   * - Wire length, block
     - 2,874,738 um
     - 2,880,868 um
   * - Placed cells, registers
     - 28,105, 4,366
     - 28,214, 4,382
   * - Scan flops, chain 13
     - 31,654, 1,410
     - 31,670, 1,426

Run R32 built the release from a clean clone with an empty build folder.
``trk_tile`` passed sign-off with 29 checks, release 1.2.2's rebuilt top
with 31, and the changed block ``sunfish_trk_record_number`` with 32, its
frozen table, its goals (no start cell moved, 135 cells added of at most
262, release 1.2.2's die) and the record among them, and every own check of
both blocks passed. The rebuilt top's GDS was release 1.2.2's, and the
changed block's files came out equal to R30's, on which R31 ran the kit's
extra DRC rules and passed. ``make handoff`` in that clone wrote the changed
block's views with the tile's, with a manifest that names ``7bfab7d`` and a
clean working tree. The ECO took 5 minutes from the start check to the
filled GDS, against 19 minutes for the top from synthesis.

A later commit, ``386548e``, adds an antenna check with repair rounds to the
ECO stage; on this block it finds no violation and the files come out the
same. To rebuild release 1.3, check out ``7bfab7d`` (or a later commit of
main) and run ``make signoff``.

Release 1.2.2
-------------

Release 1.2.2 is commit ``a9c5b8f``, signed off at both levels. It is the
last release built from the frozen database alone. Release 1.3 changes the
block by a functional ECO on release 1.2.2's routed database. ``make`` still
rebuilds release 1.2.2's databases, and the ECO starts from the routed block
only if its GDS is the one signed off in release 1.2.2, as it was in R32.

Release 1.2.2 keeps release 1.2.1's RTL, bench, outline, tile, floorplan and
reset trees, and rebuilds the top (run R28). Release 1.2.1 had left the
worst removal of scan shift at the fast corner at +0.008 ns, from ``rst_n``
to the first stage of the ``clk`` reset synchronizer. Setup repair had
resized the delay cell before the synchronizer's reset pins, and the first
stage stood some 830 um from the last. Against release 1.2.1 the top's flow
places the first stage beside the last and keeps the delay cell from repair
with ``set_dont_touch``. A first build of this fix failed sign-off's antenna
check on one net that the flow's own check had passed (R25b), because the
kit's SRAM LEF gives the gate area of some inputs one layer above their
pins. The layout stages therefore read a run-time copy of each SRAM's LEF
(``scripts/sram_antenna_lef.py``) with every input's gate area on its pin's
layer, so that the flow's antenna repair sees what sign-off's check sees.
The whole run R28a then failed DRC on one Metal2 fill piece with a neck
under the least width. The fill's width and space markers were grown by 1
dbu, and the fill now drops such pieces.

.. list-table::
   :header-rows: 1

   * -
     - Release 1.2.1
     - Release 1.2.2
   * - Setup and hold slack, block (slow, fast)
     - +0.379, +0.008 ns
     - +0.376, +0.077 ns
   * - Worst removal in scan shift, fast corner
     - +0.008 ns (``rst_n``)
     - +0.077 ns (``ring_rst_n``), with ``rst_n`` at +0.381 ns
   * - Clock insertion and register skew, block (slow)
     - 2.465, 0.381 ns
     - 2.458, 0.442 ns
   * - Neighbouring tiles' clock pins (slow, typical, fast)
     - 0.028, 0.019, 0.013 ns
     - 0.044, 0.032, 0.022 ns
   * - Static IR drop, block (VDD, VSS)
     - 0.67%, 0.53%
     - 0.66%, 0.52%
   * - Power on the workload, block (typical corner)
     - 268.8 mW
     - 267.0 mW
   * - Wire length, block
     - 2,874,970 um
     - 2,874,738 um
   * - Repair buffers on the reset trees, on the scan branch
     - 0, 2
     - 0, 0

The worst functional hold of the block is +0.083 ns at the fast corner. The
die is release 1.2's, 3,716.16 by 1,858.08 um (6,904,923 um2), and so is the
tile, with setup slack +0.735 ns, hold slack +0.039 ns, a static IR drop of
0.076% and 38.4 mW on the workload (R23). DRC and both antenna checks found
nothing at either level, and LVS is clean.

Run R29 built the release from a clean clone. ``trk_tile`` passed sign-off
with 29 checks and ``sunfish_trk`` with 31, DRC with density, ``levels``,
``goals`` and the record among them, and every own check passed. The block's
GDS, DEF and netlist came out byte for byte equal to R28's after the refill,
and the tile's files are release 1.2's. Run R28b ran the kit's extra DRC
rules on the same GDS and passed. ``make handoff`` in that clone wrote every
hand-off view with a manifest that names ``a9c5b8f`` and a clean working
tree, and the clock insertion delays of the integration notes come from it.
CI passed on clean clones of ``a9c5b8f`` and of ``1eb1b1f``, which reads the
SRAM antenna script's pin blocks in one pass and leaves the LEF copies byte
for byte the same.

Release 1.2.1
-------------

Release 1.2.1 is commit ``c44ec03``, signed off at both levels. It keeps
release 1.2's RTL, bench, outline, tile and floorplan, and rebuilds the
top's reset trees so that repair adds no buffer on them, a target set in the
review of release 1.1 (run R25). In release 1.2 repair had put 46 buffers on
the routed reset trees (48 as they were counted then). Trunk buffers and
their children often stood on opposite sides of an SRAM stack, with the wire
going round it, and the tiles' tree put its buffers inside the tile array.

Against release 1.2 the top's flow plans the reset trees with
``scripts/reset_plan.py`` round the SRAMs and the tile array, with the
tiles' resets on a comb from beside the release gate. The trees' trunks are
routed with twice the spacing, placement is routability-driven, and a target
check counts repair's buffers on the reset trees. The tile is release 1.2's.

.. list-table::
   :header-rows: 1

   * -
     - Release 1.2
     - Release 1.2.1
   * - Repair buffers on the reset trees (routed)
     - 46 (48 as counted then)
     - 0
   * - Setup and hold slack, block (slow, fast)
     - +0.223, +0.055 ns
     - +0.379, +0.008 ns
   * - Clock insertion and register skew, block (slow)
     - 2.483, 0.424 ns
     - 2.465, 0.381 ns
   * - Static IR drop, block (VDD, VSS)
     - 0.66%, 0.53%
     - 0.67%, 0.53%
   * - Power on the workload, block (typical corner)
     - 268.0 mW
     - 268.8 mW
   * - Wire length, block
     - 2,883,488 um
     - 2,874,970 um
   * - The kit's extra DRC rules on the block
     - not run at release (passed later, R26)
     - passed (R25a)

The block's worst hold-like slack fell from +0.055 to +0.008 ns, a removal
in scan shift that release 1.2.2 mended.

Run R27 built the release from a clean clone. ``trk_tile`` passed sign-off
with 29 checks and ``sunfish_trk`` with 31, DRC with density, ``levels``,
``goals`` and the record among them, and every own check passed, the target
on the reset trees' buffers among them. The block's GDS came out byte for
byte equal to R25's and the tile's to release 1.2's. The block's whole run
R25a ran the kit's extra DRC rules on the same GDS and passed. ``make
handoff`` in that clone wrote every hand-off view with a manifest that names
``c44ec03`` and a clean working tree. Against release 1.2's hand-off only
the clock insertion table moved (``clk`` at the slow corner 2.361 ns at the
port registers' mean, against 2.420 ns), and the pins and chains are release
1.2's. CI passed on a clean clone of ``c44ec03``.

Release 1.2
-----------

Release 1.2 is commit ``59aeda2``, signed off at both levels. In release 1.1
the nine SRAMs stood in a band of two rows that needed five columns, which
set the block's width, and the 2:1 outline then set a height that nothing
used (R21). Release 1.2 recovers that area. The SRAMs stand in four columns,
with the loop SRAM stacked between the measurement SRAMs in the east column
behind a 40 um channel, and the tiles take the shape that the 2:1 outline
and the tile rows' width give. The block is 22.9% smaller and meets the area
goal of 7,000,000 um2 set for this release.

.. list-table::
   :header-rows: 1

   * -
     - Release 1.1
     - Release 1.2
   * - Block
     - 4,231.68 by 2,115.96 um, 8,954,070 um2
     - 3,716.16 by 1,858.08 um, 6,904,923 um2
   * - Tile
     - 1,313.76 by 472.50 um, 620,752 um2
     - 1,141.92 by 540.54 um, 617,253 um2
   * - Setup and hold slack, tile (slow, fast)
     - +0.353, +0.045 ns
     - +0.735, +0.039 ns
   * - Setup and hold slack, block (slow, fast)
     - +0.125, +0.107 ns
     - +0.223, +0.055 ns
   * - Clock insertion and register skew, block (slow)
     - 2.565, 0.331 ns
     - 2.483, 0.424 ns
   * - Static IR drop, tile
     - 0.074%
     - 0.076%
   * - Static IR drop, block (VDD)
     - 0.63%
     - 0.66%
   * - Power on the workload, tile and block (typical corner)
     - 36.1, 252.6 mW
     - 38.4, 268.0 mW
   * - Repair buffers on reset nets (routed)
     - 161
     - 48

Against release 1.1 the block's flow gained tie cells of the macros' own,
kept from repair, and twice the spacing on the channel SRAM's read outputs,
for the north measurement SRAM's input slews. The upper tiles' clock leaves
stand beside their pins, the reset tree is planned at free places with a
tree of its own for the tiles' resets, the routed ECO repairs loads after
its setup repair, and an antenna diode stands beside each tile input (R23).

Run R24 built the release from a clean clone. ``trk_tile`` passed sign-off
with 29 checks and ``sunfish_trk`` with 31, DRC with density, ``levels``,
``goals`` (die area 6,904,923 um2 against at most 7,000,000) and the record
among them, and every own check passed. Both levels' GDS came out byte for
byte equal to R23's. The tile passed the kit's extra DRC rules in R23, and
the block's GDS of this release passed them later with no counted marker
(R26). ``make handoff`` in that clone wrote every hand-off view with a
manifest that names ``59aeda2`` and a clean working tree. Records before R24
gave the block's area as 6,904,859 um2, a slip in the multiplication.

Release 1.1
-----------

Release 1.1 is commit ``e6a7c2c``, signed off at both levels. It replaces
release 1.0, whose tile failed its own DRC on the kit's global TopMetal1 and
TopMetal2 density (0% against a minimum of 25%) because the tile drew no
TopMetal. The top's straps crossed the tile columns and rows at different
offsets, which left at most 2.0 um (TopMetal1) and 3.9 um (TopMetal2)
between the straps' keep-outs for fill that must be 5 um wide (R19). In
release 1.1 the top's TopMetal straps follow a plan that every tile sees at
the same places, the tile is filled on TopMetal1 and TopMetal2 around them,
and the IR sources of both levels are written from the top's grid. The
tile's routed database, netlist and Liberty views are unchanged, and the top
was rerouted around the new grid.

.. list-table::
   :header-rows: 1

   * -
     - Release 1.0
     - Release 1.1
   * - TopMetal1 and TopMetal2 density, tile
     - 0%, 0%
     - 35.53%, 32.12%
   * - TopMetal1 and TopMetal2 density, block
     - 28.85%, 46.78%
     - 47.56%, 48.66%
   * - Setup and hold slack, block (slow, fast)
     - +0.113, +0.072 ns
     - +0.125, +0.107 ns
   * - Clock insertion and register skew, block (slow)
     - 2.443, 0.394 ns
     - 2.565, 0.331 ns
   * - Static IR drop, tile and block
     - 0.073%, 0.60%
     - 0.074%, 0.63%
   * - Power on the workload, block (typical corner)
     - 252.7 mW
     - 252.6 mW

The tile keeps release 1.0's timing, with setup slack +0.353 ns and hold
slack +0.045 ns, and its 36.1 mW on the workload. Both releases have the
same die, the block 8,954,070 um2 and the tile 620,752 um2.

Run R20 built the release from a clean clone. ``trk_tile`` passed sign-off
with 29 checks and ``sunfish_trk`` with 31, DRC with density, ``levels`` and
the record among them, and every own check passed. Every file came out equal
to R19's. The kit's extra DRC rules passed on the same files in R19. ``make
handoff`` in that clone wrote every hand-off view with a manifest that names
``e6a7c2c`` and a clean working tree.

The commit still passes ``signoff run --only lock`` at both levels against
the lock of release 1.2 (3 of 3 items each, checked on 2026-12-24 in a
checkout of ``e6a7c2c``). Rebuilt in that checkout it gave R19's stage
figures, with the routed top at setup +0.150 ns, hold +0.105 ns and 30,217
cells. Three commits after the release changed the flow without changing its
output. ``daad305`` drops a global-route step that no longer changed
anything, ``dee303a`` reads the tile's insertion table through the template
that the table names, and ``96cf3f8`` simplifies the strap check and the IR
source script. The top rebuilt bit for bit after each, and both IR source
tables came out byte for byte the same.

Release 1.0
-----------

Release 1.0 is commit ``d930c03``. It was not signed off, because the tile
drew no TopMetal and failed the kit's global TopMetal density. Its layout is
that of run R17, which built both levels with the flow of commit
``89190d2``. That flow put the tiles' clock pins on branches of their own,
built the reset release as a buffer tree with no clock tap, ran the routed
ECO at sign-off's RC, and filled both levels with the kit's density rules.

.. list-table::
   :header-rows: 1

   * -
     - Tile
     - Block
   * - Setup slack at 136 MHz, slow corner
     - +0.353 ns
     - +0.113 ns
   * - Hold slack, fast corner
     - +0.045 ns
     - +0.072 ns
   * - Clock insertion and register skew (slow)
     - 1.023, 0.156 ns
     - 2.443, 0.394 ns
   * - Die area
     - 620,752 um2
     - 8,954,070 um2 (4,232 by 2,116 um)
   * - Static IR drop
     - 0.073%
     - 0.60%
   * - Power on the workload (typical corner)
     - 36.1 mW
     - 252.7 mW

Run R18 built the release from a clean clone, and every file and every
figure came out equal to R17's. ``trk_tile`` failed sign-off on ``drc``
alone, on the rules TM1.c and TM2.c (TopMetal1 and TopMetal2 at 0% against
a global minimum of 25%), with 27 checks passed. ``sunfish_trk`` failed on
``lvs`` (``inside/trk_tile``) and ``levels``, both of which follow from the
tile's open run, with 28 checks passed, DRC with density among them. Every
own check passed. The lock had nothing to compare in the clone and passed
in R17 on the same files. The kit's extra DRC rules were not run on this
release. The manifest of R18 names ``d930c03`` with a clean tree. Release
1.1 closed the open items (R19).
