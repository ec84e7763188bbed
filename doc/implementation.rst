Sunfish-TRK implementation record
=================================

This record keeps the figures that fixed the size and outline of the block.
The run-by-run history is in ``runs/``.

Trial synthesis and the choice of DATAPATHS
-------------------------------------------

The plan estimates 14,000 cells a tile at two datapaths and 15,000 cells of
the top's own logic, and lets the size be set between one and three datapaths
after the trial synthesis. We synthesized each level at the slow corner with
the project's synthesis script and counted cells after synthesis, before scan
flops are swapped in.

.. list-table::
   :header-rows: 1

   * - Level
     - DATAPATHS
     - Cells
     - Flip-flops
     - Cell area (um2)
   * - ``trk_tile``, first synthesis
     - 2
     - 22,737
     -
     - 583,000
   * - ``trk_tile``, after shortening the loop stages
     - 1
     - 10,810
     - 4,548
     - 284,173
   * - ``trk_tile``, after shortening the loop stages
     - 2
     - 20,725
     - 8,739
     - 545,030
   * - ``trk_tile``, after shortening the loop stages
     - 3
     - 30,728
     - 12,930
     - 806,178
   * - ``sunfish_trk`` own logic, engine included, tiles as black boxes
     - 2
     - 23,025
     -
     -

One datapath a tile comes nearest to the estimate of 14,000 cells, so
``DATAPATHS`` is 1 and the block tracks 24 channels. The tile misses the
estimate by 3,190 cells (23% under) and the top's own logic exceeds its
15,000 by 8,025 (54% over), mostly in the loop engine. We left the function
as specified in both cases.

The tile's cells are mostly flip-flops (about 79% of its area). Each channel
carries about 700 bits of circulating state and a dump register of 328 bits,
which matches the plan's count of flip-flops, while the plan assumed fewer
and smaller logic cells than the synthesis gives.

Outline
-------

The block keeps its 2:1 outline, with two rows of three tiles above a band
of SRAMs facing logic strips. Up to release 1.1 the band held the nine
SRAMs in two rows, which needed five columns (four 784.48 um wide and one
702.83 um wide, 40 um apart): the band was about 4,000 um wide, it set the
block's width, and the 2:1 outline then gave a height that the tiles and the
band did not use (4,231.68 by 2,115.96 um, 8.95 mm2, runs R19 and R20).

From release 1.2 the band has four columns: the code feeder's six SRAMs in
the three west columns, south and north of their strips, and an east column
of 784.48 um that stacks the south measurement SRAM, its strip, the loop
SRAM, a 40 um channel and the north measurement SRAM. The SRAMs then span
3,257.92 um, and the tile rows set the width. The floorplan scripts derive
the outline from the tile's synthesized area at 58% utilization, the
margins (110 um west and east, 30 um channels and band gap, 40 um north,
10 um south) and the 649.74 um band, which give tiles of 1,141.92 by
540.54 um (617,253 um2) and a block of
3,716.16 by 1,858.08 um (6,904,923 um2, 2:1), with 7.2 um of spare
height. The
same scripts recompute the pins, the chain lengths, the mirrored upper row,
the TopMetal strap plan (TopMetal1 every 24.41 um, 48 to the column pitch of
1,171.68 um), the IR sources, the tile clock branches, the reset tree and the
SRAM clock offsets.

The outline was fixed after trial placements and global routes of the top
(run R21). Every layout tried, the plan's two fallbacks included, left a
few gcell edges over the global router's adjusted capacity at the east
strip's west mouth, each with free tracks; the plan as written had 3 edges
(5 tracks over), with the track use of the east strip, the word select and
the west margin under 70%, at the smallest area, and was kept. Its routed
layout (run R22) has no violation in detailed routing and passes sign-off's
LVS; its DRC verdict is that of the release run. The block's area goal of 7,000,000 um2 for this release is met
with 95,077 um2 to spare.

Tied SRAM inputs, clock leaves and the reset tree
-------------------------------------------------

Synthesis leaves two tie cells at the top, which drive some 2,000 tied
inputs of the SRAMs and tiles (BIST ports, bit masks, unused write data,
the end tiles' open chain inputs). The flow's repair merges tie cells whose
loads lie near each other and buffers a merged net for its fanout, and the
flow's timer gives a constant net no slew, while sign-off times it: in run
R22 the north measurement SRAM's tied inputs sat on a buffer_1 and a
buffer_8 at up to 1.03 ns against the SRAM's 0.595 ns. The placement now
gives each macro's tied inputs tie cells of their own before placement,
neighbouring pins of one value sharing one up to the library's fanout limit
of 8 (267 tie cells), kept from repair (``flow/sunfish_trk/place.tcl``). A
tie cell has no timing arc, so its net has no driver slew to pass on. The
north measurement SRAM's pins face the 40 um channel, where no cell stands,
so its read outputs reach the channel's ends (up to about 300 um) near the
SRAM's 0.06 pF load limit: they get twice the layers' spacing, and the
routed ECO repairs loads after its setup repair (run R23).

The upper tiles' clock leaves stand in the north strip beside their clock
pins, as the plan draws them; up to commit ``a42eed1`` they took the lower
row's leaf height and stood some 1,130 um from their pins (run R23).

The reset trees are planned after the timing-driven placement, on the
registers' places, by ``scripts/reset_plan.py``. Every branch is routed
through the rows free of placement blockages, round the SRAMs, their halos
and the tile array, with repeaters every 300 um at most along that way; a
leaf holds at most six registers within 200 um and none across a wall. The
tiles' six reset pins, which face the strips below and above the tile rows,
hang from a head buffer beside the release gate along the shortest ways to
them: a comb along the lower strip, and up the east margin along the upper
strip. The trunks are routed with twice the layers' spacing, since repair
buffers reset nets that switching neighbours could pull, and the top's
placement is routability-driven, which keeps the word select's Metal5 under
the floorplan rule. Repair adds no buffer on the reset trees at any stage
(run R25), against 46 in R23 counted the same way; R23's own count, with the
two buffers on the scan branch of the release register's output, was 48, and
release 1.1's, counted so, 161. The trees of R23 planned repeaters on
straight lines: where an SRAM stood between a buffer and its child, the wire
went round it and repair buffered it, and the tiles' tree crossed the die
twice.

Each tile input but the clock has an antenna diode beside its pin, since
the tile's own antenna check cannot see the top's wires: without them a
stricter reading of the kit's antenna deck found 16 gates over the limit in
the block (R22), with them none (R23).

The two stages of the ``clk`` reset synchronizer stand side by side. Timing
placed the last stage beside the release gate, whose trees it drives, and
left the first, which only the port's reset and the scan chain reach, some
830 um away, so the flow places the first beside the last after global
placement. The routed ECO puts a delay cell (``dlygate4sd3_1``) before the
stages' reset pins, because in scan shift ``rst_n`` is timed as data and
missed removal at the fast corner by 0.06 ns without it. The cell is kept
from repair, which had resized it to a buffer in every build up to R25.
The worst removal of scan shift is then 0.077 ns (R28), against 0.008 ns.

The layout reads a copy of each SRAM's LEF in which the gate area of every
input stands on its pin's own layer. The kit gives address inputs 2 and 3
their gate area on Metal3, above their Metal2 pins, and the router's antenna
check then leaves a long Metal2 wire to such a pin alone, while sign-off's
check counts it. One Metal2 wire between two code SRAMs passed the flow and
failed sign-off at a ratio of 204.48 against 200 (R25); with the copy, the
flow's repair sees it (R28).

Release 1.3
-----------

Release 1.3 numbers the measurement records, and we make the change the way a
block owner does after hand-off: as a functional ECO on the routed and filled
top of release 1.2.2. The RTL, bench, model and flow of release 1.2.2 stay as
they are, so ``make`` still rebuilds its databases bit for bit, and the ECO
starts only if the rebuilt top's GDS has release 1.2.2's SHA-256. The patches
of RTL, model and bench stand in ``eco/record_number``, whose notes give the
steps.

The patch is one 16-bit counter in the loop engine and the low half of word
3. After synthesis it touches 32 endpoints, the counter's 16 new flops and the
16 low bits of the measurement buffer's write data register, and their cones
hold 115 cells besides the flops (R30). We copy those cones into the routed
database whole, since synthesis names every gate anew, and sweep the 26 cells
that they leave without a load. Nothing else moves: every standing cell is
locked while the new ones are legalized, and repair may touch only the new
cells and the nets that the change touched. Fill is taken out only where a new
cell needs the sites, and the gaps round the new cells are filled again.

The new flops need a clock, a reset and a scan path from trees that stand.
Two new leaf buffers carry eight flops each, the library's fanout limit, hung
from branch nets of the ``clk`` tree that had room for one more load, so the
insertion delay (2.458 ns) and the register skew (0.442 ns) stay as they were.
Their resets and scan enables join the nearest leaf nets of the same trees,
with the same polarity, that have a load to spare. The scan chain of the
``clk`` domain that passes nearest, chain 13, takes them in the middle, so no
chain gets a new end, and it grows from 1,410 flops to 1,426.

The stage ran in about 20 s from the routed database to the extracted ECO,
and the GDS merge and fill took another 7.5 minutes, against 21 minutes for
release 1.2.2's top from synthesis to GDS (R30). Every figure of release
1.2.2 stayed within a picosecond: setup +0.376 ns, hold +0.077 ns.

Repairs of release 1.3's block
------------------------------

The repaired block is release 1.3's routed block with a second functional
ECO, made the same way on top of the first (``eco/repairs``). Its patch is
small in function but touches 79 registers: the four code SRAM input
registers of the feeder and the register file now take their reset at a clock
edge. Copying the new synthesis's cones whole would have added about 1,350
cells, since synthesis folds the reset into the data logic differently each
time, and left the new gates weak and far from their registers. So the plan
takes every net that the routed start already has by value, and where a
register's new data input equals its old data input gated by its old reset,
it adds one gate beside the register on those two nets and a tie cell at its
reset pin. A net of the start is taken only where its cone equals the new
one over every assignment of their leaves (at most 20), since random values
had matched nets that differ on 2 of 4,096 assignments. The patch is then 207
cells: 79 gates, 79 tie cells, and 49 for the engine's visit decision and
five endpoints whose cones the new synthesis built from other leaves. Ten
cells are swept, repair adds 7 buffers, and setup and hold read as before the
change (R33).

The reset that the new gates take is the register's own leaf of the reset
tree, so it arrives as a data input within the cycle, with over 2 ns to spare.

Code SRAM writes under a reset
------------------------------

The block handed off is the repaired block with a third functional ECO
(``eco/code_write``), which makes a reset decide one register bit of a code
SRAM write at most (specification, Clocks, resets and test). We hold the
write's data where it already stands, in the register file's ``code_data``,
so the nets from there to the six SRAMs stay as they are. Holding it in 64
new registers of the feeder would have meant new data nets to all six SRAMs
across the band, which repair rebuilt with over 400 buffers. The grant
condition also stays as it was: ``write_pending`` is set from the register
file's execute state, a cycle before the request, so it is already set when
the first grant can come, and the feeder's read path, the block's tightest,
keeps its logic and its loads.

The plan then adds one gate beside each changed register on nets of the
start: a mux beside each ``code_data`` register that keeps its value while
``write_pending`` is set, and an AND gate beside ``sram_write`` on its old
data net and ``write_pending``. With 15 new registers (``write_pending``,
``write_address``, ``write_select``) and the SRAM pins' logic the patch is 214
cells. 47 cells are swept, repair adds 73 buffers, and setup and hold read as
in the repaired block (R35). The new registers take no reset, so their reset
pins join the tie tree of the registers without one.
