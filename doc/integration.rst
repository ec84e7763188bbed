Sunfish-TRK integration notes
=============================

These notes are for the chip team that places ``sunfish_trk`` in the
receiver. The ports, registers and records are specified in the Sunfish-TRK
interface document, and the design and its budgets in the Sunfish-TRK
specification.

Hand-off views
--------------

``make handoff`` builds the views of both levels from a clean checkout and
gathers them in ``build/handoff/``. The block's views are release 1.2.2's
routed block with three functional ECOs on it: the record number (release
1.3), two repairs, and code SRAM writes that a reset decides by one register
bit. The tile's are release 1.2.2's. A later run redoes only what is missing
or out of date. Once the layout is built, the folder can be deleted and
written again in seconds. Nothing in the folder is kept in the repository.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``trk_tile.gds``, ``sunfish_trk.gds``
     - Layout of each level, with the cells' and SRAMs' own layouts merged in
   * - ``trk_tile.lef``, ``sunfish_trk.lef``
     - Abstract of each level: outline, pins and blockages
   * - ``trk_tile_slow.lib``, ``trk_tile_typ.lib``, ``trk_tile_fast.lib``
     - Timing model of the tile at each corner
   * - ``sunfish_trk.v``
     - Routed netlist of the block, with the tiles and SRAMs as instances
   * - ``sunfish_trk.func.sdc``, ``sunfish_trk.shift.sdc``
     - Constraints of the functional mode and of scan shift
   * - ``sunfish_trk_slow.spef``, ``sunfish_trk_typ.spef``,
       ``sunfish_trk_fast.spef``
     - Parasitics of the block's own wires at each corner
   * - ``sunfish_trk.figures.txt``
     - Clock insertion delays, pin edges and layers, and scan chain lengths
   * - ``manifest.txt``
     - Size and SHA-256 sum of each file, and the commit that it was built
       from, with a warning where the working tree had uncommitted changes

The corners are those of the IHP SG13G2 libraries: slow (1.08 V, 125 C),
typical (1.2 V, 25 C) and fast (1.32 V, -40 C). The kit's extraction rules
are nominal. Like sign-off, each Liberty view of the tile and each SPEF file
of the block take the wires' capacitance times 1.12 at slow (max RC), 1 at
typical and 0.88 at fast (min RC).

The SDC files are written by the timer from the block's constraints on the
routed netlist. Their port delays count from a named register near the mean
clock arrival, and their port drivers name no library. Each file can
therefore be read at any corner, without the procs that the source
constraints call.

The state of each view (built, signed off or not) is given in the README.

Placement in the chip
---------------------

The block is a rectangle of 3,716.16 by 1,858.08 um (2:1, 6,904,923 um2). Samples enter on
the west edge, the measurement port is on the east edge, and the ring,
clocks, resets and scan ports are on the south edge. The block routes
signals on Metal1 to Metal5. Every pin is a Metal2 or Metal3 rectangle on
the die's edge, as the LEF gives it (figures from ``make handoff`` on the
changed block of R35, in um from the lower left corner; no ECO changed the
LEF, and they are those of R24, release 1.2):

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Pins
     - Span along the edge
   * - ``sample_*``
     - west
     - Metal3
     - 13
     - y 309.81 to 370.59
   * - ``meas_*``
     - east
     - Metal3
     - 67
     - y 179.19 to 345.81
   * - ``ring_*``
     - south
     - Metal2
     - 34
     - x 2,630.25 to 2,947.35
   * - ``clk``, ``ring_clk``
     - south
     - Metal2
     - 2
     - x 2,601.45 to 2,611.35
   * - ``rst_n``, ``ring_rst_n``
     - south
     - Metal2
     - 2
     - x 2,591.85 to 2,620.95
   * - ``test_mode``
     - south
     - Metal2
     - 1
     - x 2,582.25 to 2,582.55
   * - ``scan_*``
     - south
     - Metal2
     - 33
     - x 21.93 to 3,695.19

Power
-----

The block brings its supplies in on TopMetal1 straps (4 um wide, 24.41 um
apart) and TopMetal2 straps (5 um wide, 25 um apart), VDD and VSS
alternating, over the whole area. The TopMetal1 straps are upright, VSS at
x = 27.09 + 48.82k um and VDD at x = 51.50 + 48.82k um. The TopMetal2 straps
run east to west and end on the west and east edges, 36 of each supply, VSS
at y = 53.07 + 50k um and VDD at y = 78.07 + 50k um (from the top's
floorplan of runs R22 to R24, which did not change it). The chip's grid must join
every TopMetal2 strap at both ends, which is how sign-off feeds the block.
The block's own static IR drop is 0.66% (VDD) and 0.52% (VSS) in run R28,
and the same in the changed blocks of release 1.3 (R30), of the repairs
(R33) and of the code SRAM writes (R35), the six tiles' current included, against the 1.5% a rail that the block is allowed, and the
chip's grid must keep its own share to 1.5%.

Antennas
--------

The LEF gives antenna figures for every signal pin: gate area on each of the
53 inputs (16 of them with a diffusion area too) and diffusion area on each
of the 99 outputs, with the partial metal and cut areas of the block's own
wires. The chip's router can therefore check the nets that it brings to the
block. The abstract does not carry the block's own wires: its obstructions
cover Metal1 to TopMetal2 over the whole outline, so the chip routes nothing
over the block.

Inside the block, sign-off's antenna check passed at both levels. The kit's
antenna deck was also run on the block's GDS in a stricter copy, in which a
diode that only a higher metal joins earns no credit, because the tiles'
abstract carries no antenna figures for the top's router. On the block of
run R22 it reported 16 gates over the limit: the hold-delay cells of four
west inputs in each of the four tiles that have a west neighbour (for
example ``dump_in[28]``), 90 to 105 um from their pins, at Metal3 ratios of
389 and 511 against 200, where the kit's own deck and sign-off passed. The
tile now has an antenna diode beside each input pin but the clock, and on
the blocks of runs R23, R25 and R28 and on the changed blocks of release 1.3
(R30), of the repairs (R33) and of the code SRAM writes (R35) the same deck
reports no marker. The
block's layout reads the SRAMs' LEF with the gate area of every input on its
pin's own layer, since the kit gives the gate area of address inputs 2 and
3 one layer above their Metal2 pins and sign-off's check counts it from the
pin's layer (R28).

Fill and density
----------------

The GDS of both levels is filled by the project's own script, each level in
its top cell, with the kit's fill widths and spacings, and sign-off ran the
kit's density rules at both levels. The tile is filled on every layer from
Activ to TopMetal2. Its TopMetal1 and TopMetal2 fill keeps 3 um clear of the
places where the top's straps cross it (see Power above), in two lines of
squares between each pair of straps. The block's own fill stays outside the
tiles and the SRAMs. Densities after fill, from sign-off's density deck
(tile: run R24, the release run of 1.2; block: run R29, the release run of
1.2.2, which the changed block of release 1.3 matches to 0.1% on every layer
in R31; the repaired block and the code SRAM writes' block passed the same
rules in R33 and R35):

.. list-table::
   :header-rows: 1

   * - Layer
     - ``trk_tile``
     - ``sunfish_trk``
     - Kit's range
   * - Activ
     - 37.1%
     - 38.7%
     - 35 to 55%
   * - GatPoly (not filled)
     - 22.0%
     - 22.0%
     - at least 15%
   * - Metal1 to Metal5
     - 37.0 to 49.8%
     - 41.7 to 48.1%
     - 35 to 60%
   * - TopMetal1
     - 34.6% (fill only)
     - 48.1%
     - 25 to 70%
   * - TopMetal2
     - 32.7% (fill only)
     - 48.0%
     - 25 to 70%

In run R23 the tile passed its DRC with the density rules, local windows
included, and the kit's extra rules. Sign-off's release bars leave the extra
rules out for designs of over 10,000 cells, so they were run on the block
apart: on release 1.2's GDS (run R26), in the whole run of R25, and on the
block of release 1.2.2 (run R28b) and on the changed blocks of release 1.3
(R31), of the repairs (R33) and of the code SRAM writes (R35), with no
counted marker. On release 1.2's GDS the
kit's files held 32 ``M3.d`` markers (Metal3 area at least 0.144 um2)
3.3 um inside the tiles' east edges, which sign-off does not count, since
the tiles are black boxes there: in the block's GDS these
shapes are 0.1449 um2, a tile's wire joined with the Metal3 of its via
cells, and only sign-off's flattened copy of the block lacks the via cells'
metal (R26). The chip's fill must keep out of the block's outline,
which the abstract's obstructions already cover.

Timing budgets
--------------

The block's port budgets count from the clock's arrival at its registers,
so the chip's clock tree must give the neighbours the same insertion delay
as this block. The table gives it from each clock port, as the mean arrival
at the registers that launch or capture that clock's ports, and as the
arrival at the register near the mean of all the top's registers from which
the SDC files count their port delays (``make handoff`` on the changed block
of R35 at commit ``2d5a750``, with each corner's SPEF and the tile's view at
that corner; the repaired block's differ by 5 ps at most):

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Mean at the port registers (ns)
     - Their spread (ns)
     - SDC reference register (ns)
   * - ``clk``
     - slow
     - 2.387
     - 2.341 to 2.421
     - 2.409
   * - ``clk``
     - typical
     - 1.500
     - 1.471 to 1.531
     - 1.514
   * - ``clk``
     - fast
     - 1.015
     - 0.992 to 1.045
     - 1.022
   * - ``ring_clk``
     - slow
     - 0.582
     - 0.578 to 0.593
     - 0.583
   * - ``ring_clk``
     - typical
     - 0.370
     - 0.366 to 0.372
     - 0.369
   * - ``ring_clk``
     - fast
     - 0.252
     - 0.247 to 0.254
     - 0.251

The port budgets outside the block are:

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the block
   * - ``sample_*``
     - ``clk``
     - 45% of the period (3.31 ns)
   * - ``meas_*``
     - ``clk``
     - 65% in and 65% out (4.78 ns)
   * - ``ring_*``
     - ``ring_clk``
     - 50% of the period (10 ns)
   * - every port in scan shift
     - shift clock, 25 MHz
     - 50% of the period (20 ns)

Every input is assumed to be driven by ``sg13g2_buf_4``, and every output to
drive 20 fF. ``test_mode`` and ``scan_en`` are static in functional mode.

Clocks and resets
-----------------

``clk`` runs at 136 MHz and ``ring_clk`` at 50 MHz, asynchronous to each
other. In scan shift both clocks run at 25 MHz. Each reset is asserted
asynchronously, must be held for at least 82.06 ns, and is released inside
the block through its own synchronizer. The two resets may be asserted
independently: a reset of the ring alone leaves tracking running, and a reset
of ``clk`` alone leaves the ring node answering retry until the block is back.

The reset sequence is:

1. Assert ``rst_n`` and ``ring_rst_n`` low, in any order, with ``test_mode``
   low. Every register of the domain is reset at once, without a clock.
2. Keep each low for at least 82.06 ns (three ``ring_clk`` periods plus three
   ``clk`` periods), with both clocks running, so that each side's
   synchronizers and the other side's view of its ready level have changed.
3. Release them. Each domain leaves reset on the second rising edge of its own
   clock after the release, the whole ``clk`` domain, tiles included, in the
   same cycle.
4. Until the ``clk`` side is out of reset, the ring node answers retry to
   every access.

In test mode (``test_mode`` high) the resets bypass their synchronizers and
reach every register directly.

Software start-up
-----------------

1. After reset, read ``ID`` and ``SIZE`` to learn the channel count.
2. Load the E1 memory codes into the code SRAMs with ``CODE_DATA_0`` to
   ``_3``, ``CODE_ADDR`` and ``CODE_CTRL``. The code SRAMs keep their
   contents through a reset of either domain.
3. Set the loop gains of each band if the reset values do not suit.
4. For each channel, read the current sample index, compute the phases that
   the signal will have at a start index at least 128 and less than 32,768
   samples ahead (a few thousand samples ahead is usual), write the ``CH_``
   registers and then ``CH_COMMAND``, and poll ``CMD_STATUS`` until the
   command is no longer queued. The result says whether the start was applied
   or refused.
5. Drain the measurement port. A record is dropped only when the SRAMs have
   fewer than four words free, which with the port stalled means more than
   256 words waiting, and ``MEAS_DROPS`` counts such records. From release 1.3
   on, word 3 bits [15:0] number the records, dropped ones included, from 0
   after each reset. Between two records numbered ``a`` and ``b`` with no
   reset between them, ``(b - a - 1) mod 65536`` records were dropped, and
   ``MEAS_DROPS`` advanced by as many modulo 65,536 (the interface document,
   Measurement port, Record number). Release 1.2.2 reads 0 there.

Scan
----

The block has 16 scan chains, selected by ``scan_en`` with ``test_mode`` at
1. Chains 0 to 11 run through the tiles (two a tile), chains 12 to 14 through
the top's ``clk`` registers and chain 15 through its ``ring_clk`` registers.
In test mode the resets bypass their synchronizers, so shifting never resets
a register, and every clock gate is open while ``scan_en`` is high. The
chains of the routed block (run R35, the hand-off's figures) are:

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops in each
     - Through
   * - 0 to 11
     - ``clk``
     - 2,274
     - the tiles, two chains a tile (chain ``2n`` and ``2n + 1`` in
       ``u_tile_n``)
   * - 12
     - ``clk``
     - 1,425
     - the top's registers, the code SRAM writes' 15 flops among them
   * - 13
     - ``clk``
     - 1,426
     - the top's registers, the record number's 16 flops among them
   * - 14
     - ``clk``
     - 1,409
     - the top's registers
   * - 15
     - ``ring_clk``
     - 137
     - the ring node

The 16 chains hold 31,685 flops, every register of the block. Release
1.2.2's chains 12 and 13 held 1,410 flops each and its chains 31,654; the
record number's ECO put its 16 new flops into chain 13, and the code SRAM
writes' ECO its 15 into chain 12. A pattern
shifted in on ``scan_in[i]`` appears on ``scan_out[i]`` after as many shift
clocks as the chain holds flops; ``make own-scan`` shifts a random pattern
through all 16 chains of the routed netlists.
