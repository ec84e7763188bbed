R19: the top's TopMetal straps on a plan, and TopMetal fill in the tile
=======================================================================

In R17 and R18 the tile failed its own DRC on the global TopMetal1 and
TopMetal2 minimums (``TM1.c``, ``TM2.c``: 0% against 25%), because it drew no
TopMetal. The top's straps, 25 um apart, crossed the three tile columns at
different offsets (column pitch 1,343.52 um), and the two rows at different
offsets too, so a tile that kept its fill clear of all six copies' straps had
at most 2.0 um (TopMetal1) and 3.9 um (TopMetal2) of room for fill that must
be 5 um wide. The top's ``levels`` and ``lvs:inside/trk_tile`` were open
behind it. Both levels were rebuilt on the RTL of ``bd4a659`` with the flow
of commits ``1d28823`` and ``85c0f86``.

Fix
---

The straps now follow a plan that every tile sees alike in its own
coordinates (``plan_top_straps`` in ``flow/plan.tcl``):

- TopMetal1 straps stand 24.88 um apart, 54 to the column pitch, so every
  column sees them at the same x.
- TopMetal2 straps stay 25 um apart, but are placed symmetric about the
  middle of the channel between the rows. The upper row is the lower one
  mirrored about that line, so both rows see them at the same y.
- In a tile's own coordinates the straps' middles are at
  x = 10.00 + 24.88k um and y = 12.41 + 25k um. Of the two phases that the
  symmetry allows in y, the one farther from the tile's edges is taken.

The top's grid takes its offsets from the plan, and ``flow/sunfish_trk/
pdn.tcl`` stops the floorplan if any strap over any tile is off it. On a
scratch copy of the check with the TopMetal2 phase moved by 0.5 um it
stopped as it should (``pdn: TopMetal2 strap of 5.0 um at 12.41 um in
u_tile_0, planned every 25.0 um from 12.91 um``). The tile's fill
(``flow/fill_gds.py`` with ``flow/top_straps.tcl``) keeps 3 um clear of those
places and splits the room between two straps into two lines of squares. The
top's own fill now takes TopMetal1 and TopMetal2 outside the tiles; the
kit's filler, which would have filled over them, is no longer used.

The tile's IR sources moved with the TopMetal1 straps. They are now written
by ``scripts/power_sources.py`` from the top's grid, for both levels, and
``make power-sources-check`` compares the committed tables with the grid
before the tile's sign-off and in CI. On the layout of R18 the script gave
the committed tables exactly. On the new grid it failed them, and the
tables were rewritten. Its self-test fails on a table with one point moved.

.. list-table:: Densities from sign-off's density deck
   :header-rows: 1

   * - Layer
     - Tile, R18
     - Tile, R19
     - Top, R18
     - Top, R19
   * - TopMetal1
     - 0%
     - 35.53%
     - 28.85%
     - 47.56%
   * - TopMetal2
     - 0%
     - 32.12%
     - 46.78%
     - 48.66%
   * - Metal1 to Metal5
     - 36.73 to 51.50%
     - unchanged
     - 46.88 to 49.56%
     - 47.06 to 49.62%
   * - Activ
     - 36.41%
     - unchanged
     - 36.37%
     - 36.38%

The tile's routed database, netlist and Liberty views are unchanged; only
its fill is new. The top was rebuilt from its floorplan, since the straps'
via stacks changed the room for routing.

.. list-table:: Top stages (flow's figures)
   :header-rows: 1

   * - Stage
     - Setup (ns)
     - Hold (ns)
     - Cells
     - Note
   * - cts
     - +0.277
     - +0.031
     - 29,369
     -
   * - grt
     - +0.327
     - +0.063
     - 30,209
     - the last incremental report left one Metal2 track over on one edge
       (capacity 15, usage 16) in the west margin, as in R17
   * - route
     - +0.230
     - +0.053
     - 30,215
     - 0 router and antenna violations
   * - route_eco
     - +0.150
     - +0.105
     - 30,217
     - 0 router and antenna violations

Sign-off
--------

The first whole run of the filled tile (R19x) still had the four TopMetal
rows in the pending list. It failed only on them: ``fail pending/rule/TM1.c:
nothing fails under the pending row trk_tile:drc:rule/TM1.c: remove the
row``, and the same for ``TM2.c``. The rows were removed, and both levels
ran whole again on this build, the tile first:

.. code-block:: text

   trk_tile:
   PASS  drc          3 of 3 items passed, 267 s
   PASS  lvs          9 of 9 items passed, 136 s
   PASS  ir           2 of 2 items passed, 300 s   (0.067% VDD, 0.074% VSS)
   SIGNOFF PASS trk_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

   sunfish_trk:
   PASS  slack        48 of 48 items passed, 103 s
   PASS  ir           2 of 2 items passed, 498 s   (0.63% VDD, 0.49% VSS)
   PASS  lvs          12 of 12 items passed, 732 s
           note: black boxes, not checked inside: trk_tile (passed in build/signoff-layout/trk_tile/report.json)
   PASS  drc          3 of 3 items passed, 4162 s
   PASS  levels       1 of 1 items passed, 0 s
   FAIL  record       15 of 16 items passed, 0 s
           fail wire_length_um: 2.9824e+06, recorded as 2.9077e+06 (within 5.82e+04)
   figures: power_mw=252.63 setup_slack_ns=0.12513 hold_slack_ns=0.10687
   SIGNOFF FAIL sunfish_trk (not signed off): 30 passed; failed: record

Every check of the block passed, DRC with the kit's extra rules and density
included (4,162 s, most of it the latch-up rules), and ``levels`` and
``lvs`` now take the tile from its passing run. The one failure is the
record: the new grid's via stacks moved the top's routing, and the wire
length grew 2.6% over the figure recorded in R17 (2% allowed). The run of
record that follows (R19r, every check but ``drc``, with ``--record``)
writes this build's figures into ``runs/signoff.csv``.

One of the kit's extra rule sets reported 16 ``M3.d`` (minimum area) markers
of 0.104 um2, in tiles 0, 1, 3 and 4, 3.8 um inside their east edges, the
same places as in R09 and R10. Sign-off did not count them, since the tile
is a black box at the top with a passing run of its own. We measured the
polygons at those places in the top's GDS: each is 0.1449 um2 (0.144 um2
needed), and the 0.104 um2 pieces are cut off at the inner edge of the band
of tile shapes that sign-off keeps in its copy of the top
(``drc/checked.gds``). This explains the markers of R09 and R10.

Sign-off's reset timing on this build: functional recovery +1.034 ns (slow,
``g_row[0].u_arbiter.down_chain[4]``; +0.732 ns in R17), functional removal
+0.504 ns (fast), and scan-shift removal +0.162 ns (fast, ``ring_rst_n`` to
its first synchronizer stage; +0.100 ns in R17).

Own checks on this build (``make own-checks``), each corner at sign-off's RC:
all pass. Flat slow setup +0.150 ns, fast hold +0.105 ns, between tiles fast
hold +0.458 ns; models within 9 ps of flat; tile clock pins 0.023, 0.017
and 0.014 ns apart at slow, typical and fast; block insertion 2.565 ns and
register skew 0.331 ns; SRAM clocks 0.859 to 1.029 ns ahead of the
registers' mean; hold buffers 0.60% (tile) and 0.53% (block).

The kit's antenna deck, made stricter so that a diode that only a higher
metal joins earns no credit, ran once on the top's GDS of this build (16
minutes, 3.2 GB) and reported no marker.
