Sunfish-TRK budgets
===================

The tile's ports are its own: nothing outside the block sees them, so the
specification leaves their budgets to us. This document derives them from the
way two tiles meet across a channel, and gives the sizes that the floorplan
scripts compute from the plan.

Tile port budgets
-----------------

Every tile registers its three chains at the west pins, behind the hold delay
(``trk_delay``), and again at the east pins. Between two tiles the chains are
plain Metal3 wires of at most 30 um, with no cell on them. A boundary path
therefore starts at a tile's east register, leaves by its east pin, crosses
the channel and ends at the neighbour's west register. Both ends share the
same tile clock tree, so, like the block's ports, the budgets count from the
mean clock arrival at the tile's registers (``at_mean_arrival clk``).

We split the 7.352 ns period as follows.

.. list-table::
   :header-rows: 1

   * - Part of a boundary path
     - Share
     - Time
   * - East register to east pin, in the sending tile
     - 25%
     - 1.838 ns
   * - Channel wire and the clock difference between neighbours at the top
     - 5%
     - 0.368 ns
   * - West pin through the hold delay to the west register, in the receiving tile
     - 70%
     - 5.146 ns

The SDC of the tile turns this into the port delays below. The output delay
is what the neighbour uses after our pin (75%), and the input delay is what
the neighbour and the channel use before it (30%). Setup uncertainty (0.221 ns)
and the 5% derates come on top inside each tile. At the slow corner the east
register's clock-to-output is about 0.25 ns and a ``sg13g2_dlygate4sd3_1``
takes about 0.56 ns, so both sides keep a wide margin, and the west side can
take a second delay stage if the fast corner asks for it.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay (min, max)
     - Output delay (min, max)
   * - ``sample_in``, ``down_in``, ``dump_in``
     - -0.04 ns, 2.206 ns (30%)
     -
   * - ``sample_out``, ``down_out``, ``dump_out``
     -
     - 0 ns, 5.514 ns (75%)
   * - ``rst_n``, ``scan_en``, ``scan_in``
     - 0 ns, 3.676 ns (50%)
     -
   * - ``scan_out``
     -
     - 0 ns, 3.676 ns (50%)
   * - every port in scan shift
     - 0 ns, 20 ns (50% of 40 ns)
     - 0 ns, 20 ns

``rst_n`` comes from the top's release register, so inside the tile it is
timed as data against ``clk``, with the same share as the block's scan ports.
In the upper row the scan outputs reach the band only through the channels,
where no repeater can stand, so the tile drives them for 0.4 pF instead of the
20 fF of an ordinary pin.

Hold at the west edge
---------------------

Hold is the harder side, because the channel can take no delay cell. The
earliest data at a west pin is the neighbour's fastest clock-to-output. At the
fast corner a ``sg13g2_dfrbpq_1`` gives 0.10 ns. Two things can make our
capturing clock later than the neighbour's launching clock:

* the top may clock two neighbouring tiles up to 0.10 ns apart (this is the
  allowance that the top's clock tree must meet between neighbours; its
  branches are symmetric by construction, and ``make own-targets`` checks
  the allowance at every corner), and
* 5% OCV on the part of the top's tree that the two tiles do not share,
  about 0.8 ns of branches at the fast corner, which is 0.04 ns.

The 5% OCV on each tile's own tree is applied by the timer, because the input
delay is counted from one of our own registers near the mean arrival, derated
early, while the west register is derated late. The minimum input delay is
therefore 0.10 - 0.10 - 0.04 = -0.04 ns.

With that, a west register must see at least the library hold time (-0.03 ns)
plus the hold uncertainty (0.05 ns) plus 0.04 ns, that is 0.06 ns of delay
after its pin, at the fast corner. One ``sg13g2_dlygate4sd3_1`` gives 0.24 ns
there, so one stage meets hold with about 0.18 ns to spare for the spread of
the tile's own tree between its west registers and its mean. The west and
east pin registers are clocked within 0.1 ns of each other, so this spread
stays well inside the margin.

Floorplan sizes
---------------

The tile's core is its synthesized cell area, counted with every flop
replaced by its scan twin, divided by the 58% utilization of the plan. Its
width follows from the 2:1 outline of the block. With margins ``m`` of 110 um,
channels ``c`` of 30 um, and the rest of the block's height ``r`` (south
margin, the 650 um band, the gap above it, the channel between the rows and
the 40 um north strip), a tile of width ``w`` and area ``a`` gives a block of
width ``2m + 3w + 2c`` and height ``r + 2a/w``. Setting the width to twice the
height gives

.. math::

   3w^2 + 2(m + c - r)w - 4a = 0

The band must also hold its five SRAM columns (four 784.48 um and one
702.83 um wide, with 40 um between them, 4,000.75 um in all), and it stops
110 um short of each side of the die, in line with the tile rows, so that the
chains can climb from its logic strip to the rows through the margins. The
row of tiles is therefore never narrower than the band. The tile's height is
then its area over its width, and the tile widens in steps of ten sites until
both rows fit the outline after rounding.

The band is 650 um tall, which leaves a logic strip of about 356 um between
the SRAM rows. At 450 um the strip was 156 um wide and a trial global route
overflowed there (run R06 of the implementation record).

The upper row of tiles is mirrored, so its clock, reset and scan pins face
the north strip, where repeaters and clock buffers can stand, and not the
plain channel between the rows. Mirroring keeps every west pin on the west
and every east pin on the east, at the same offset in all three tiles of the
row.

At one datapath a tile is 1,141.92 by 540.54 um and the block 3,716.16 by
1,858.08 um (run R22). The band of four SRAM columns (3,257.92 um) fits
within the tile rows' span, so the rows set the block's width, and the 2:1
outline leaves 7.2 um of spare height.
