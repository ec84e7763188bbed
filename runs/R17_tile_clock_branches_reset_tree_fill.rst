R17: tile clock branches, reset tree, ECO at sign-off's RC, fill and density
=============================================================================

A review of R16 found four things to mend at their cause: neighbouring tiles
clocked 0.343 ns apart (``u_tile_1`` and ``u_tile_2`` at slow, midway
between early and late) against the tile budget's 0.10 ns, a routed ECO that
clocked the reset release three tree levels up on every build, Liberty views
rebuilt by file date, and no fill or density check. Both levels were rebuilt
on the RTL of ``bd4a659`` with the flow of commit ``89190d2``.

Tile clock pins
---------------

Cause: the tree builder clustered the six tile clock pins with the top's
registers and balanced them loosely against their Liberty latency. Fix
(``flow/sunfish_trk/tile_clock.tcl``): the pins leave the net before the
tree is built and each row gets a branch that is symmetric by construction
(the specification's section on clocks gives the two forms). The registers'
tree starts behind a chain of buffers at the port, and each row is tapped
where its tiles' registers are clocked with the top's. The first version
measured the branches on the placement's estimate, which priced their long
upper-layer wires about 0.6 ns slow; measured on a global route instead, the
chain is five buffers and the estimate of the registers' mean matched the
routed one within 4 ps. The antenna diode that the flow put beside each tile
input landed 160 um under the SRAM column for ``u_tile_1/clk`` and lengthened
that tile's clock alone; the clock pins now take no diode (their leaf buffer
is the only other pin on the net).

.. list-table:: Tile clock-pin arrival, ns, midway between early and late (``make own-targets``)
   :header-rows: 1

   * - Corner
     - R16, widest pair
     - R17, six tiles
     - R17, widest pair
   * - slow
     - 0.343 (``u_tile_1``, ``u_tile_2``)
     - 1.226 to 1.252
     - 0.025 (``u_tile_0``, ``u_tile_1``)
   * - typical
     - 0.213
     - 0.823 to 0.845
     - 0.017
   * - fast
     - 0.142
     - 0.587 to 0.605
     - 0.012

The allowance of 0.10 ns therefore holds and the tile's hold budget stands
as derived. Block insertion fell from 3.123 to 2.443 ns and the flat register
skew from 0.550 to 0.394 ns (``make own-targets``).

Reset release
-------------

Rebuilt without the routed clock tap, the release first missed setup into
``u_tile_5/rst_n`` by 0.489 ns at the tree stage. Its path ran through 30 to
40 small repair buffers in a chain, 4.5 to 6.6 ns long, because repair had
buffered the 3,058-load release net as a chain. Fix (``flow/sunfish_trk/
place.tcl``): the tiles' reset pins get a net of their own, and the rest of
the net a tree of 585 buffers, eight loads each, split at the median of the
longer side. The release stays one register, so the top and the tiles leave
reset in the same cycle (review row R2). The clock tap is gone.

.. list-table:: Sign-off's reset timing, run R17 (ns)
   :header-rows: 1

   * - Check
     - Corner
     - Worst slack
   * - Setup, release to the tiles' ``rst_n``
     - slow, max RC
     - +1.574 (``u_tile_3``; R15 missed by 0.059 before its tap)
   * - Recovery, functional
     - slow
     - +0.732 (``u_sample_input.sample_chain[29]``)
   * - Removal, functional
     - fast
     - +0.419 (``ring_clk`` release)
   * - Removal, scan shift
     - fast
     - +0.100 (``ring_rst_n`` to its first synchronizer stage)

The bench runs ``resets`` and ``reset_phase`` passed in both levels' runs
(RTL unchanged), and ``make own-reset`` and ``make own-scan`` passed on the
rebuilt netlists.

Routed ECO at sign-off's RC
---------------------------

With the new placement, flat timing at sign-off's RC failed by 0.191 ns on
the row-1 down arbiter (``spacing[0]`` to ``down_chain[60]``, a control
signal repaired as a chain of ``sg13g2_buf_1``), although the ECO had
repaired to +0.184 ns at nominal RC with a 0.15 ns margin. The ECO now reads
the nominal extraction scaled to sign-off's max RC at slow and min RC at fast
(``read_signoff_parasitics`` in ``flow/lib/route.tcl``) and repairs with the
same margin: flat slow setup +0.163 ns, sign-off +0.113 ns.

Flat and sign-off hold on ``meas_ready``
----------------------------------------

R16 gave +0.009 ns flat and +0.065 ns in sign-off on ``meas_ready`` to
``u_meas_buffer.ready_copy``; that layout was not timed again. On R17 the
path gives +0.261 ns flat and +0.244 ns in sign-off, and the two reports
differ in two ways. The port's input delay counts from a register near the
mean arrival: the flat netlist counts the tiles' registers, so it takes one
inside ``u_tile_1`` at 0.960 ns, where sign-off, with the tiles as models,
takes ``u_engine.modes[22][4]`` at 1.049 ns. And sign-off gives the capture
clock's upper tree nets 0.01 to 0.03 ns more delay each, 0.107 ns in all,
from its own delay calculation on the same SPEF. Both timers meet the path
with margin, so nothing was repaired.

Fill and density
----------------

Fill is drawn in each level's top cell after the merge (``flow/fill_gds.py``
and the kit's filler through ``flow/fill_frame.py``), and sign-off runs the
kit's density rules at both levels. Densities are given in the integration
notes. The tile passes every rule but ``TM1.c`` and ``TM2.c``, the global
TopMetal minimums, since it draws no TopMetal: the top's straps cross the
tile columns and rows at different offsets, which leaves no room for fill
that clears them. These two items, and the top's ``levels`` and
``lvs:inside/trk_tile`` that follow from them, stand in ``signoff/pending``.

Layout figures
--------------

.. list-table:: Top stages (flow's figures; the routed ECO at sign-off's RC)
   :header-rows: 1

   * - Stage
     - Setup (ns)
     - Hold (ns)
     - Cells
     - Note
   * - cts
     - +0.321
     - +0.061
     - 29,530
     - five chain buffers, tile rows at 1.427 and 1.435 ns for targets of
       1.418 and 1.442 ns
   * - grt
     - +0.335
     - +0.060
     - 30,281
     - the last incremental report left one track over on one Metal2 edge,
       with free tracks beside it
   * - route
     - +0.184
     - +0.038
     - 30,293
     - 0 router and antenna violations
   * - route_eco
     - +0.163
     - +0.075
     - 30,295
     - 0 router and antenna violations

Sign-off runs on this build: the tile's whole run (``--record``) and the
top's run of every check but ``drc`` (``--record``; ``drc`` of the filled top
runs in R18).

.. code-block:: text

   trk_tile:
   OPEN  drc          3 of 5 items passed, 505 s
   figures: power_mw=36.1 setup_slack_ns=0.35304 hold_slack_ns=0.04522
   SIGNOFF OPEN trk_tile (not signed off): 27 passed; open: drc

   sunfish_trk:
   PASS  slack        48 of 48 items passed, 70 s
   PASS  ir           2 of 2 items passed, 460 s   (0.598% VDD, 0.574% VSS)
   ERROR lvs          12 of 13 items passed, 612 s
           error inside/trk_tile: nothing shows that this macro is clean
   OPEN  levels       0 of 1 items passed, 0 s
   figures: power_mw=252.7 setup_slack_ns=0.11321 hold_slack_ns=0.071695
   SIGNOFF FAIL sunfish_trk (not signed off): 27 passed; failed: lvs;
     open: levels; not run: drc

The ``lvs`` error is the tile's open run seen from the top; it was added to
the pending list after this run.

Own checks on this build (``make own-checks``), each corner at sign-off's RC:
all pass. Flat slow setup +0.163 ns, fast hold +0.075 ns, between tiles fast
hold +0.459 ns; models within 10 ps of flat; SRAM clocks 0.848 to 1.164 ns
ahead of the registers' mean.

Not checked here: the filled top's full DRC (in R18) and the kit's antenna
deck made stricter for nets into the tiles, which the flow's diodes are
meant to satisfy.
