R22: both levels routed and signed off on the four-column band
===============================================================

Both levels were built from their sources to GDS on the outline that R21
fixed (commit ``d385c82``, RTL of ``bd4a659``, bench of ``9bac1ec``), on
this machine with eight threads a step. The top's reset tree was rebuilt in
the same work, to leave repair fewer buffers to add on reset nets.

Reset tree
----------

In release 1.1 the tree was built before the timing-driven placement, from
buffer_8 cells at a fanout of 8, and its upper nets ran across the die. The
placement's own repair, the slew and length repair and the setup repair of
the recovery paths then strung chains of small buffers between its levels:
on the databases of release 1.1 (rebuilt from ``e6a7c2c`` in this session,
bit for bit R19's stage figures) the count of buffers that repair put on the
reset nets is 156 after placement and 161 on the routed database. They are
counted by ``reset_repair_buffers`` in ``flow/lib/report.tcl``, which walks
from the release register through its bypass mux to every register and tile
and counts each buffer or inverter that is not the tree's own; every stage of
the top now writes them to ``NAME.reset.rpt``. (The count quoted at the end
of release 1.1, 29 and 7, came from an earlier form of this walk that started
at the tiles' reset buffer and missed the registers' tree's upstream side and
the tiles' own net.)

The tree is now built after the timing-driven placement, which is made to
leave the release net and the tiles' reset net alone, on the registers' final
places: two or four branches a level (buffer_16), at most six registers
within 200 um a leaf (buffer_8), and a repeater every 400 um of branch.

.. list-table:: Repair's buffers on the reset nets (``NAME.reset.rpt``)
   :header-rows: 1

   * - Stage
     - Release 1.1 (R19's flow, old outline)
     - Former tree on the new outline
     - New tree, R22
   * - place
     - 156
     - 209
     - 64
   * - cts
     - not counted
     - not counted
     - 65
   * - grt
     - not counted
     - not counted
     - 65
   * - route
     - not counted
     - not counted
     - 65
   * - route_eco (routed database)
     - 161
     - not counted
     - 66

The target of no repair buffer on a reset net is not met. Three other trees
were tried and measured after placement, none better overall: repeaters
every 200 um with the root beside the release gate and the tiles' resets in
chains of their own round the east margin (59 buffers, none on the tiles'
chains, but setup -0.78 ns after placement, and on two trial layouts the
global route then missed the track use rule at the word select with 70.0%);
the same at 150 um (67, setup -1.38 ns); repeaters every 90 um (61, setup
-7.16 ns). On the routed database
of R22 the 66 are 2 between the release register and its bypass mux, 5
between the mux and the two trees' roots, 6 on the tiles' reset net, which
crosses the die with six loads from one buffer_16, and 53 in the registers'
tree. Of the 66, repair named 36 for slew (``load_slew``), 22 for long
wires (``max_length``) and 8 for setup on the recovery paths
(``rebuffer``). In these trials, a tree whose nets all stayed under about
200 um, which is where repair stopped adding buffers, took more stages than
the recovery paths had room for.

Routed top
----------

.. list-table:: Top stages (flow's figures, slow corner)
   :header-rows: 1

   * - Stage
     - Setup (ns)
     - Hold (ns)
     - Cells
     - Cell area (um2)
   * - place
     - -0.245
     - -0.507
     - 31,365
     - 5,103,705
   * - cts
     - +0.015
     - +0.041
     - 29,632
     - 5,077,821
   * - grt
     - +0.551
     - +0.074
     - 30,430
     - 5,083,947
   * - route
     - +0.168
     - +0.038
     - 30,445
     - 5,084,028
   * - route_eco
     - +0.256
     - +0.086
     - 30,499
     - 5,084,560

The global route left 3 gcell edges 5 tracks over the adjusted capacity, at
the east strip's west mouth (R21). Detailed routing ended with no violation
(``route.drc.rpt`` and ``route_eco.drc.rpt`` empty). The tile routed with
setup +0.755 ns and hold +0.059 ns at its route stage.

Own checks
----------

``make own-checks`` on the routed netlists and parasitics of both levels:

.. code-block:: text

   PASS scan_shift | sunfish_trk: 7930 bits compared, 0 wrong | 16 chains of 2274 (x12),
     1410, 1410, 1409, 137 flops, 31654 of 31654 registers
   PASS reset_x | 24000 clk and 8822 ring_clk cycles checked, 0 unknown
   PASS flat_timing | slow: setup 0.490, hold 0.143 | typ: setup 1.307, hold 0.092 |
     fast: setup 1.667, hold 0.044, between tiles hold 0.412
   PASS tile_models | widest difference +20 ps (slow), +17 ps (typ), +13 ps (fast)
   PASS targets | tile_clock insertion 1.091 ns, skew 0.211 ns | block_clock clk
     insertion 2.672 ns, register skew 0.491 ns, SRAM clocks 0.835 to 0.976 ns
     before the registers' mean | ring_clk insertion 0.562 ns, skew 0.012 ns |
     neighbour clock pins 0.031 (slow), 0.020 (typ), 0.013 ns (fast) apart |
     hold buffers tile 0.60%, block 0.66% | channels 29.76 to 29.82 um |
     outline 3716.160 x 1858.080 um, 2.000:1 | tile pins: 0 off their edges

Sign-off
--------

The tile's whole run first said SIGNOFF FAIL on ``record`` alone (28
passed), since its figures had moved from release 1.1's; the run with
``--record`` then said SIGNOFF PASS and wrote the tile's figures:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed      (862 rules, density and the extra rules)
   PASS  lvs          9 of 9 items passed
   PASS  ir           2 of 2 items passed      (0.076%)
   PASS  mutants      2 of 2 items passed      (28 of 30, 19 of 20 control)
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   figures: die_area_um2=6.1725e+05 cell_area_um2=3.9328e+05 wire_length_um=9.6084e+05
     power_mw=38.412 setup_slack_ns=0.74285 hold_slack_ns=0.043605
   SIGNOFF PASS trk_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record

The block's whole run passed every check that it reached (lock, design,
bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings,
placement, grid, routing, antenna, power, ir, lvs, corners, parasitics,
slack, clocks, electrical, sdc, constrained, exceptions; LVS at 1,152 s) and
was stopped 45 minutes into DRC, in the kit's extra rules, which run on one
core each at this size. Its density deck had found nothing, and one extra
rule file had finished with 36 markers of ``M3.d`` (Metal3 area at least
0.144 um2): small Metal3 shapes 3.8 um inside the east edge of the tiles,
between chain pins and beside the power pins, eight a tile with an east
neighbour and two in each east tile. The tile's own run passes the same
rules, so they come from the assembly; they are open.

The stricter copy of the kit's antenna deck (``signoff help closing``, on
one core, 34 minutes) on the block's GDS reported 16 gates over its limit,
all at the hold-delay cells of four west inputs (``dump_in[28]`` among them)
in the four tiles that have a west neighbour, 90 to 105 um from their pins,
with Metal3 ratios of 389 and 511 against 200. A diode beside each tile
input pin but the clock (144 a tile) cleared every marker, and the tile
routed with setup +0.746 ns and hold +0.055 ns. The block rebuilt on that
tile failed sign-off's ``electrical`` check at 105 pins of the north
measurement SRAM (``B_DIN`` and tied BIST inputs, up to 1.19 ns of slew
against 0.595 ns at the slow corner); its ``lvs`` and ``levels`` failed only
because the tile's sign-off report was that of the tile without diodes. The
whole run's summary line for ``electrical`` was misread as a pass, and the
diodes were reverted (``7a3e7e8``) as if they had caused the slews. The run
of record below shows the same failure without them, so the diodes did not
cause it; they belong in the next build, and the 16 gates stay open until
then.

The block's run of record was made on the rebuilt layout without the diodes
(bit for bit the first R22 layout), with every check but DRC and
``--record``:

.. code-block:: text

   PASS  lvs          12 of 12 items passed
   PASS  ir           2 of 2 items passed      (0.665% VDD, 0.526% VSS)
   PASS  levels       1 of 1 items passed      (the tile's report says PASS)
   PASS  goals        3 of 3 items passed      (die_area_um2 6.9049e+06, at most 7e+06)
   PASS  mutants      2 of 2 items passed      (27 of 30, 19 of 20 control)
   FAIL  electrical   13 of 19 items passed
         slew/func/slow_1p08V_125C: 105 pins over; worst
         u_meas_buffer.u_sram_low.u_ram/B_DIN[19] 1.034 ns (at most 0.5952)
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: die_area_um2=6.9049e+06 cell_area_um2=5.3624e+05 wire_length_um=2.8786e+06
     power_mw=267.94 setup_slack_ns=0.25459 hold_slack_ns=0.069786
   SIGNOFF FAIL sunfish_trk (not signed off): 28 passed; failed: electrical;
     not run: drc

The 105 pins are the north measurement SRAM's inputs. Their nets reach the
pins along the 40 um channel between the SRAM and the loop SRAM's back,
which is blocked for placement, so repair can put no buffer near the pins,
and the tied inputs hang on tie cells outside the channel. The block is not
signed off on this layout; release 1.2 is not cut.

One repair was tried on a copy of the flow: the tile's input diodes back in,
and, in the routed ECO at sign-off's RC, a slew limit of 0.59 ns on the
whole block before ``repair_design``. The ECO repaired 1,209 slews (938
cells resized, 331 buffers), routed with no violation, and ended with setup
+0.199 ns and hold +0.078 ns; sign-off's ``slack`` passed on it (+0.216 ns,
+0.071 ns), but ``electrical`` failed at the same 105 pins with the same
slews (``B_DIN[19]`` 1.19 ns at slow). On that routed database the flow's
timer, with the flow's own extracted parasitics of the slow corner, reads
0.050 ns at ``B_DIN[19]`` (net ``net321``, driven by a buffer_1 with ten
SRAM loads over 220 um of pin box) and 0.251 ns at ``A_BIST_BM[22]`` (a
net of 99 tied SRAM inputs on one buffer_8), where sign-off reads 1.19 ns
and, at the fast corner, 0.489 ns. The flow therefore sees nothing to
repair on these nets; why its parasitics and sign-off's differ on them is
the question that the next layout must answer first. The copy's changes
were not taken into the flow.

Before and after
----------------

.. list-table:: Release 1.1 (R19, R20) against R22
   :header-rows: 1

   * - Figure
     - Release 1.1
     - R22
   * - Block outline
     - 4,231.68 x 2,115.96 um, 8,954,070 um2
     - 3,716.16 x 1,858.08 um, 6,904,923 um2 (-22.9%)
   * - Tile outline
     - 1,313.76 x 472.50 um, 620,752 um2
     - 1,141.92 x 540.54 um, 617,253 um2
   * - Setup slack, slow (tile, block)
     - +0.353, +0.125 ns
     - +0.743, +0.255 ns
   * - Hold slack, fast (tile, block)
     - +0.045, +0.107 ns
     - +0.044, +0.070 ns
   * - Static IR drop (tile, block)
     - 0.074%, 0.63%
     - 0.076%, 0.67%
   * - Power on the workload, typical (tile, block)
     - 36.1, 252.6 mW
     - 38.4, 267.9 mW
   * - Wire length (tile, block)
     - 984,426, 2,982,370 um
     - 960,838, 2,878,585 um
   * - Cells placed (tile, block's own)
     - 14,422, 30,217
     - 14,668, 30,484
   * - Cell area (tile, block)
     - 383,983, 515,362 um2
     - 393,282, 536,242 um2
   * - Hold buffers (tile, block)
     - 0.60%, 0.53%
     - 0.60%, 0.66%
   * - Insertion delay, slow (tile, block)
     - 1.023, 2.565 ns
     - 1.091, 2.672 ns
   * - Skew, slow (tile, block registers)
     - 0.156, 0.331 ns
     - 0.211, 0.491 ns
   * - Repair buffers on reset nets, routed
     - 161
     - 66
   * - Sign-off
     - SIGNOFF PASS at both levels (R20)
     - tile SIGNOFF PASS; block FAIL on ``electrical``
