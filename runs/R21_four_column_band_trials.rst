R21: trial placements and global routes of the four-column band
==================================================================

Release 1.1 (R19, R20) was 4,231.68 by 2,115.96 um (8,954,070 um2): nine
SRAMs in two rows needed five columns, which set the width, and the 2:1
outline then set a height that nothing used. This run tried the band of four
SRAM columns of the release 1.2 floorplan (the plan's "Floorplan of release
1.2", review rows R14 and R15) at the top, on the RTL of ``bd4a659``, to
place and global route only, before the outline was fixed. Each trial is the
top's flow through its global route stage (``make grt-top track-use-top``)
on the tile routed at the new outline; the tile was built once per band
height. The figures are the router's final congestion report ("edges over"
counts the gcell edges over the adjusted capacity and the tracks they are
over it by; every one of them had free tracks left), the track use of
``flow/track_use.py``, and the flow's setup slack after the global route
stage's repair.

The outline
-----------

With the band of four columns (three code columns of 784.48 um and an east
column of 784.48 um, 40 um apart) the SRAMs span 3,257.92 um, and the tile
rows set the width. The scripts derive the rest: tiles of 1,141.92 by
540.54 um (617,253 um2 at 58%, under the locked 621,500), a die of 3,716.16
by 1,858.08 um (6,904,923 um2, 2.000:1), 266.72 um of band width free
between the code columns and the east column, an east strip of 187.01 um,
and TopMetal1 straps 24.41 um apart (48 to the column pitch of 1,171.68 um).

The east column stacks, from the south, the south measurement SRAM
(mirrored, pins north), the strip, the loop SRAM (pins south), a channel of
40.44 um and the north measurement SRAM (pins south, across the channel).
A hard placement blockage covers the channel.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 6 34 14 18 14 14

   * - Trial
     - Layout
     - Edges over (tracks)
     - Worst gcells (um)
     - Track use rule
     - Setup at global route
   * - A0
     - The plan as first scripted
     - 5 to 6 (6 to 7)
     - 2808-2815, 352-374: the loop SRAM's west end over the strip
     - pass
     - +0.482 ns
   * - A1
     - A0 with a density cap of 40% on the east strip
     - 34 to 38 (39 to 41)
     - east strip and channel
     - not recorded
     - not judged
   * - A2
     - A0 with a cap of 60%
     - 178 (232)
     - cells pushed into the channel
     - not recorded
     - not judged
   * - A3
     - A0 with the channel blocked for placement, no cap
     - 3 to 4 (5 to 7)
     - the loop SRAM's west end
     - not recorded
     - not judged
   * - A4
     - A3, SRAM pin edges kept off gcell edges, the east port's pins on the
       east strip, the lower tiles' clock leaves side by side
     - 8 (11)
     - 2808-2837, 331-360
     - pass
     - +0.590 ns
   * - A5
     - A4, engine and feeder queue registers held in the band's west part by
       a region
     - no route
     - placement setup -8.96 ns, the clock tree stage's route failed (GRT-0116)
     - not run
     - not run
   * - A6
     - A4 with a 40 by 30 um keep-out under the loop SRAM's west corner
     - 6 (9)
     - 2866-2894, 331-360
     - pass
     - +0.515 ns
   * - A7
     - A4 with a 50% density cap on the strip's west 60 um (the mouth)
     - 4 (5)
     - 2880-2909, 317-346
     - pass
     - +0.598 ns
   * - A8
     - A7 over the west 120 um
     - 7 (10)
     - 2952-2981, 317-346
     - pass
     - +0.495 ns
   * - A9
     - A7 at 30%
     - 5 (6)
     - 994-1022, 461-490, by the word select
     - pass
     - +0.504 ns
   * - A10
     - A4 with the loop SRAM's 138 SRAM-side registers held in the east
       strip by a region
     - no route
     - the clock tree stage stopped: the tiles' branches needed more than
       the 16 root-chain buffers allowed
     - not run
     - not run
   * - B
     - The plan's first fallback: the loop SRAM stacked in the east-most
       code column, the east column holding the measurement SRAMs alone
     - 30 (39)
     - 1699-1728, 547-576, at the code column's north SRAM
     - no verdict (the script's east strip assumes the loop SRAM in the east
       column)
     - +0.552 ns
   * - C0
     - The plan's second fallback: a band 10.08 um taller (659.82 um; tiles
       1,146.24 by 540.54 um, die 3,729.12 by 1,864.80 um, 6,953,863 um2)
     - no route
     - the clock tree stage stopped (DPL-0033): the north measurement SRAM
       stood 3.9 um above the code SRAMs, the grid removed the rows above
       it, and a tile's clock leaf landed in the channel
     - not run
     - not run
   * - C1
     - C0 with the north SRAMs started 4 um lower, so that none stood
       above the code columns' north SRAMs (the scripts then took that as
       their rule, used from C2r on)
     - 4 (4)
     - 2822-2851, 331-360
     - pass
     - +0.610 ns
   * - C2
     - C1 with the mouth cap of A7
     - 1 (1)
     - 2779-2808, 288-317
     - pass
     - +0.505 ns
   * - C3
     - A band of 669.90 um
     - no route
     - the floorplan stopped: 22 TopMetal2 straps over a tile against 21
       planned
     - not run
     - not run

The reset tree was rebuilt in the same days (R22), and the trials were run
again on the final tree:

.. list-table::
   :header-rows: 1
   :widths: 6 34 14 18 14 14

   * - Trial
     - Layout
     - Edges over (tracks)
     - Worst gcells (um)
     - Track use rule
     - Setup at global route
   * - A4r
     - A4 (the plan as written, final scripts)
     - 3 (5)
     - 2808-2837, 288-317
     - pass
     - +0.551 ns
   * - A7r
     - A7
     - 7 (8)
     - 2880-2909, 317-346
     - pass
     - +0.530 ns
   * - C2r
     - C2
     - 7 (7)
     - 2779-2808, 317-346
     - pass
     - +0.521 ns
   * - E
     - A4 with the east strip as an exclusive region for the measurement
       buffer's 570 cells and the loop SRAM's SRAM-side registers, and up to
       24 root-chain buffers for the tiles' clock (17 were taken, the
       registers at 3.361 ns)
     - 1,487 (3,382)
     - 2938-2966, 662-691, above the east column; 0.2% of the die over 100%
     - miss: west Metal4 73.3%, word select Metal5 70.0%
     - -0.162 ns

What decided
------------

Holding the strip to its own cells (E) pushed the rest of the band's logic
out of it and the route overflowed widely. Every other layout left a few
gcell edges over the router's adjusted capacity,
always at the east strip's west mouth, where the loop SRAM's and the north
measurement SRAM's nets turn west to the engine (the congestion picture
``runs/sunfish_trk_congestion.png`` rings them), and every one of them had
free tracks. Between draws the count moved by up to five edges with changes
elsewhere in the layout, so that no cap, keep-out or band height tried here
gave a route with no edge over. The first fallback was clearly worse (30
edges, at the code column that took the loop SRAM). The taller band gave as
few as one edge, but the same count as the plan on the final tree, for
49,004 um2 more die.

The outline was therefore fixed at the plan as written (A4r): 3,716.16 by
1,858.08 um, the smallest area, with track use under 70% in every judged
region. The plan's rule of no overflow at the trial is not met; the figures
above are its best attempts. The detailed route of that layout (R22) ended
with no violation, and sign-off's LVS passed on it.

Track use of A4r (95th percentile, Metal2 to Metal5):

.. code-block:: text

   west         53.3  23.3  60.0  17.5
   east_strip   26.7  58.3  26.7  58.3
   word_select  33.3  64.2  40.0  64.2
   track use: pass, 95th percentile under 70% on every layer of west, east_strip, word_select

The track use script was seen to fail: on two of the trials with the
tree of repeaters that R22 tried first it reported ``track use: MISS, 95th
percentile at or over 70% in word_select Metal5 at 70.0%`` and exited 1.
