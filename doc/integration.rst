Sunfish-TRK integration notes
=============================

These notes are for the chip team that places ``sunfish_trk`` in the
receiver. The ports, registers and records are specified in the Sunfish-TRK
interface document, and the design and its budgets in the Sunfish-TRK
specification.

Hand-off views
--------------

``make handoff`` builds the views of both levels from a clean checkout and
gathers them in ``build/handoff/``. A later run redoes only what is missing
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

The block is a rectangle of 2:1 aspect ratio. Samples enter on the west edge,
the measurement port is on the east edge, and the ring, clocks, resets and
scan ports are on the south edge. The block routes signals on Metal1 to
Metal5 and brings its supplies in on TopMetal1 and TopMetal2 straps over the
whole area, so the chip's grid connects to it from TopMetal2. The block takes
1.5% of static IR drop a rail, and the chip's grid must keep its own share
to 1.5%.

The GDS of both levels holds filler cells but no metal or active fill. The
block's DRC was run without the density rules, so the chip's fill must bring
every layer within them over the block's area, the tiles included.

Timing budgets
--------------

The block's port budgets count from the mean clock arrival at its port
registers, so the chip's clock tree must give the neighbours the same
insertion delay as this block (its figure is in the README).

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

Software start-up
-----------------

1. After reset, read ``ID`` and ``SIZE`` to learn the channel count.
2. Load the E1 memory codes into the code SRAMs with ``CODE_DATA_0`` to
   ``_3``, ``CODE_ADDR`` and ``CODE_CTRL``. The SRAMs keep their contents
   through a reset of either domain.
3. Set the loop gains of each band if the reset values do not suit.
4. For each channel, read the current sample index, compute the phases that
   the signal will have at a start index at least 128 and less than 32,768
   samples ahead (a few thousand samples ahead is usual), write the ``CH_``
   registers and then ``CH_COMMAND``, and poll ``CMD_STATUS`` until the
   command is no longer queued. The result says whether the start was applied
   or refused.
5. Drain the measurement port. A record is dropped only when 256 words are
   already waiting, and ``MEAS_DROPS`` counts such records.

Scan
----

The block has 16 scan chains, selected by ``scan_en`` with ``test_mode`` at
1. Chains 0 to 11 run through the tiles (two a tile), chains 12 to 14 through
the top's ``clk`` registers and chain 15 through its ``ring_clk`` registers.
In test mode the resets bypass their synchronizers, so shifting never resets
a register, and every clock gate is open while ``scan_en`` is high. The
chain lengths are given in the README once the layout is stitched.
