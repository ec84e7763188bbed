Sunfish-TRK specification
=========================

Sunfish-TRK is the tracking block of a space-grade multi-frequency GNSS
receiver. It tracks 24 channels of Galileo E1 (BOC(1,1) memory codes) and E5a
(LFSR codes) from 3-bit complex samples at 34 Msps, closes each channel's
carrier, subcarrier and code loops with the double-estimator technique, and
streams one measurement record per integration to the processor over a 64-bit
valid/ready port. It is built in IHP SG13G2 at 136 MHz (7.352 ns) as six
identical hardened tiles (``trk_tile``) under a top level (``sunfish_trk``)
that holds the nine SRAMs and the shared units. What is seen at the ports and
registers is given in the Sunfish-TRK interface document, which is the
reference for verification. This document explains how the block is built and
derives its main sizes.

Block diagram
-------------

.. code-block:: text

     sample_data ──► sample input ──► sample chain (row 0) ──► tile 0 ► tile 1 ► tile 2
                     (drop, number)  └► sample chain (row 1) ──► tile 3 ► tile 4 ► tile 5
                                                                   ▲  downstream chain  │ dump chain
     code feeder (6 SRAMs) ──► arbiter per row ──────────────────────┘                  │
     loop engine (loop SRAM, multiplier) ◄── dump capture ◄─────────────────────────────┘
         │                                        └─► code requests ─► code feeder
         └─► measurement FIFO (2 SRAMs) ─► skid buffer ─► meas_valid/meas_data/meas_last
     ring_in ─► ring node (ring_clk) ◄─ handshake ─► register file (clk) ─► engine commands

Every unit except the ring node runs on ``clk``. Samples, commands and dump
records all travel east through the tiles of a row, so a command and the
record it asks for take the same number of cycles from every tile.

Tile
----

A tile holds ``DATAPATHS`` correlator datapaths of four channels each. A
datapath's update loop is exactly four register stages long, the four cycles
of one sample interval, and every stage holds one channel's whole state. Each
cycle the states move one stage on, so every channel passes every stage once
per sample. The per-sample recurrences (the three NCO phases and the ten
accumulators) are spread over the stages, so the loop bound is a quarter of
the loop's logic and no stage has more than one 32-bit add or one 24-bit
saturating add in series. This is the iteration bound and unfolding argument
of K. K. Parhi, *VLSI Digital Signal Processing Systems*, chapter 2 (iteration
bound) and chapter 5 (unfolding): four channels interleaved in one loop of
four delays give each channel's recurrence one delay a stage.

A channel takes a sample only when its tag differs from the tag of the last
sample it took. The tag is bit 0 of the sample index, and samples are at
least four cycles apart, so every channel sees every sample at least once in
its stage 1 and takes it exactly once. When a strobe is missing, every
channel simply holds its state.

The tile counts strobes from the marker that the top puts on every sample
whose index is a multiple of 2^16, so a sample has the same 16-bit index in
every tile whatever the tile's position and whenever the reset was released.
A channel latches the index of the sample it took in stage 1.

Each tile registers its three chains at the west pins, behind a hold delay,
and again at the east pins, so the feedthrough is two cycles in every tile.
The channels between tiles are plain wires, so the tile meets hold at its own
west edge against an identical neighbour (see Budgets).

Sizes of the channel
~~~~~~~~~~~~~~~~~~~~

**Carrier table.** The correlators integrate one code period, at most
136,004 samples (4 ms at 34 Msps with 28 ppm of Doppler). A 24-bit
accumulator holds 2^23 - 1 = 8,388,607, so the largest per-sample product
must be at most 61 (2^23 / 137,518). A 3-bit sample reaches -4 in both I and
Q, so the wiped sample reaches ``4 * (|c| + |s|)``. We use 16 entries at
``(k + 0.5) * 22.5`` degrees with an amplitude of 11. The largest
``|c| + |s|`` is 15 (at 33.75 and 56.25 degrees), so the largest product is
60, and a full-scale input reaches 60 x 136,004 = 8,160,240 in 4 ms, which
does not saturate. The half-step angles avoid a zero entry and keep I and Q
gains equal to within 4%.

**NCOs.** Carrier and subcarrier phases and frequency words are 32 bits,
which gives a frequency step of 34 MHz / 2^32 = 7.9 mHz and a range of
±17 MHz. The code NCO has a chip count of 14 bits (up to 10,229) and a
32-bit fraction, and its frequency word is a 32-bit fraction of a chip per
sample (E1 nominal 129,227,987, E5a nominal 1,292,279,866).

**Dump record.** Ten sums of 24 bits, the 16-bit epoch index with two flags,
and the three phases cut to 24 bits make 14 beats of 24 bits.

**Channel state.** Per channel the circulating state holds three phases and
three frequency words (206 bits), three pending words with two flags, the ten
sums (240), the two E1 code words with their flags (131), the E5a shift
registers and start values (57), the mode, tag, run state and start index.
The dump register adds 328 bits behind a clock gate. The trial synthesis
found 8,739 flip-flops in a tile of two datapaths and 4,548 in a tile of
one.

Loop engine
-----------

The engine visits the channels in a fixed round robin, 96 cycles each, so a
round of 24 channels takes 2,304 cycles (17 us), and one of 72 channels at the
largest size 6,912 cycles (51 us), far less than the 1 ms of the shortest
integration. A channel dumps at most once in 4,092 samples (16,368
cycles), because its code frequency is below one chip a sample. So the engine
reads every dump within one round, and its new frequency words reach the
channel long before the next epoch, where they take effect. A visit that
applies a start or a stop reads no dump, and neither leaves one to read. A
refused command changes nothing, so its visit reads the dump as any other,
and no sequence of commands can hold a dump beyond one round. An update thus
always applies from the epoch after the dump it came from, which makes the
loops deterministic and lets the reference model ignore cycle timing.

The engine is the only writer of a channel's NCO words and loop state. Ring
commands for a channel are queued and applied in that channel's visit. A
visit that applies a start or a stop does no update, so a ring command can
never meet a loop update.

Loop state takes three 64-bit words a channel (carrier, subcarrier and code
integrators, the previous prompt and two flags), 144 words at 48 channels and
216 at 72, which fit the 256-word SRAM at every size. An elaboration check
holds ``CHANNELS * 3`` to 256.

The eight products of a closure (cross and dot for the frequency
discriminator, and the two products each of the subcarrier and code errors)
share one pipelined signed multiplier, scheduled at fixed cycles of the visit
so that no two use it in the same cycle, in the manner of the delay insertion
for a single reused resource in the paper on automatic synthesis of clocking
schemes for pipelined hardware (section 4, Insertion of Delay Steps). The schedule of a visit is
given in the engine's source. ``LOOP_CLOSE_MAX`` measures the longest
closure in hardware, and the testbench's workload prints it as
``FIGURE loop_close_cycles``.

Every record that the engine closes, written or dropped, takes the next
value of a 16-bit record number, which word 3 of the record carries in bits
[15:0] (release 1.3 on; release 1.2.2 reads 0 there). The number is reset by
``rst_n``, so between two delivered records with no reset between them the
gap in their numbers, less one, is the number of records dropped between
them, modulo 65,536, and equals the step of ``MEAS_DROPS``. For example,
records numbered 66 and 72 delivered one after the other mean that the
five records 67 to 71 were dropped while the buffer was full. The counter
advances at the record's last step, in which word 3 is formed, so word 3
carries the number from before the advance and the first record after reset
carries 0. The interface document gives the rule in full (Measurement port,
Record number). Release 1.3 adds it as a functional change on the routed
block of release 1.2.2 (Implementation notes, "Release 1.3").

The double estimator tracks the subcarrier phase and the code phase with
independent NCOs. The subcarrier estimate is precise but ambiguous by one
subcarrier cycle (one chip for BOC(1,1)), and the code estimate is coarse but
unambiguous. The engine picks the subcarrier cycle nearest the code estimate
and reports the sum as the resolved delay.

Top units
---------

**Sample input.** The samples are registered at the west pins. A strobe less
than four cycles after the last accepted one is dropped and counted, and
accepted samples are numbered with a 48-bit index and sent up both rows'
sample chains.

**Code feeder.** Six 256x64 single-port SRAMs hold the 24 E1 memory codes,
four codes an SRAM and 64 words a code. Each SRAM output is registered beside
the SRAM, then the word is selected and sent down the requesting row's
downstream chain. Requests come from the rows' dump chains. At the highest
code rate a channel needs its next word about 60 samples (240 cycles) after
asking, and every channel of a row may ask at once (12 at the chosen size, 36
at the largest). The arbiter sends at most one command a row every four
cycles, so 36 words take 144 cycles plus the engine's commands.

**Measurement buffer.** Two 256x32 two-port SRAMs side by side form a
256-word FIFO of 64 bits, written by the engine in whole records. The read
side feeds the port through a three-word skid buffer. The output registers
and the skid head advance on the raw ``meas_ready``, which is the only logic
between that pin and registers placed at the east pins, while a registered
copy of ``meas_ready`` paces the FIFO reads.

**Register ring node.** The node runs on ``ring_clk`` and reaches the
``clk`` registers through a request and acknowledge handshake with two-stage
synchronizers. The handshake's address and data registers are not reset.
After its own reset each side ignores the other side's line until it has seen
it idle, and the ``clk`` side keeps a busy level from accepting a request
until it has finished and seen the request fall. The ring side synchronizes
that busy level with a synchronizer that resets to busy and answers retry
until it reads idle. An access still waiting on the ``clk`` side when
``ring_rst_n`` is asserted is therefore finished with its own address and data
before a new one can start, and done is never reported for an access that was
not applied.

Clocks, resets and test
-----------------------

``clk`` drives the tiles and all top units but the ring node, which alone
runs on ``ring_clk``. The two clocks are asynchronous. Every crossing goes
through a two-stage synchronizer on a handshake line or a reset, and data
crosses only while held stable by the handshake.

The top's registers are clocked by the tree builder's tree, which starts
behind a short chain of buffers at the ``clk`` port. The six tiles' clock pins
are not on that tree. Each row of tiles has a branch of its own, built by
script from the pins' positions so that every tile of the row sees the same
buffers and the same wire lengths. In the upper row, whose pins face the north
strip, a root in line with the middle tile drives an arm halfway to each tile
and each arm a leaf buffer beside its tile's pin (the middle tile's arm stands
beside the west arm and its wire runs back the same distance). The lower row's
pins face the SRAM band, where only the mouths of the two channels hold
rows. The mouths stand halfway between neighbouring pins, so each tile is
driven from the mouth nearest its pin over about half a tile pitch of wire,
by a leaf of its own that stands beside the other leaves of that mouth in the
row under it, and each mouth is fed down its channel from the north strip. Each branch is fed by a
tap on the chain or the tree, chosen on a global route so that the tiles'
pins arrive at the registers' mean arrival less the tile's own insertion
delay, and the tiles' registers are clocked with the top's. Neighbouring tiles
must be clocked within 0.10 ns of each other, which is the allowance in the
tile's hold budget.

The SRAM clock pins are driven from an earlier branch, because at the slow
corner the SRAMs need up to 1.2 ns of hold on their address and data inputs
(1.4 ns at slow input slews) and give read data up to 5.6 ns after the clock.
The offset is sized from the worst input hold at the real clock slew and is
reported apart from the register skew. Each SRAM clock pin has a buffer of its
own beside it, fed by a tap buffer placed beside the driver of the tree net
that it taps, so the long wire to the SRAM hangs on the SRAM's own branch and
the common nets of the tree take only one short extra load.

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own domain. The top releases its own units from the same
register that drives the tiles' reset pins, so the whole ``clk`` domain leaves
reset in one cycle. That register reaches over 3,000 loads across the die, so
its net is built as a tree at placement, on the registers' final places: the
loads are split at the median of the longer side into two or four groups,
level by level, until a group holds at most six loads within 200 um, with a
buffer at the middle of each group and a repeater every 400 um of branch,
and the tiles' reset pins have a net of their own.

Because the assertion of ``rst_n`` can fall anywhere in a ``clk`` cycle, it
may decide one register bit of a code SRAM write and no more. The word of a
ring write (its SRAM, address and data) is held from the first cycle of its
request to the cycle after its grant, in registers that no reset changes
while they hold it and that no reset or asynchronously cleared register
reaches then. A single register bit, set at the grant, enables the write at
the next edge, and it clears at the first edge in reset. A reset at any time
therefore lets the write through whole, at its own address, or stops it, and
no other word changes. The loop and measurement SRAMs' input registers are
cleared at once, because their contents are discarded at a reset. A reset must last three
``ring_clk`` periods plus three
``clk`` periods (82.06 ns), so that each side's synchronizers and the other
side's view of its ready level have changed before it ends.

Scan covers every register, in two chains a tile and 16 at the top (chains 0
to 11 through the tiles, 12 to 14 through the top's ``clk`` registers and 15
through its ``ring_clk`` registers). In test mode a multiplexer after the last
reset register passes ``rst_n`` straight to the tiles and the top, so that
shifting never resets anything, and ``scan_en`` opens every clock gate during
shift. No chain crosses a clock domain or ends on a synchronizer's first
stage.

Floorplan
---------

The block is a rectangle of 2:1 aspect ratio. The six tiles sit in two rows
of three above a south band, with plain routing channels of at most 30 um
between tiles and between the rows. The band holds the nine SRAMs in four
columns, each SRAM facing a logic strip, because every SRAM pin is
on one long edge. The code feeder's six SRAMs fill the three west columns,
south and north of their strip, next to the rows' west inputs. The east
column, beside the port, stacks the south measurement SRAM, its strip, the
loop SRAM, a 40 um channel and the north measurement SRAM, whose pins face
the loop SRAM's back across the channel and whose nets leave it past the
loop SRAM's ends. Each column is as wide as its widest SRAM (784.48 um).
The band width that the tile rows leave between the code columns and the
east column (about 267 um) takes the loop engine's logic, with the code
strips, and the east strip the SRAMs' own registers, the FIFO control and
the skid buffer. The strip is not fenced: the placer may put other logic
there, and a fence overflowed the route (run R21). Margins of about
110 um west and east of the tiles carry the chains between the band and the
upper row (about 190 wires on the west side) with room for repeaters.

Samples enter on the west edge, the measurement port is on the east edge and
the ring, clocks, resets and scan are on the south edge. In a tile the three
chains enter on the west edge and leave on the east edge at matching offsets
on Metal3, and the clock, reset and scan pins are on the south edge. Tiles
route on Metal1 to Metal5 and bring their supplies out as Metal5 straps. The
top routes signals on Metal1 to Metal5 and its power on TopMetal1 and
TopMetal2 straps over the whole block.

Every tile must see the top's straps at the same places in its own
coordinates, because the tile is filled on TopMetal1 and TopMetal2 at its own
level and its fill must keep clear of them. The TopMetal1 straps therefore
stand 24.41 um apart, 48 to the column pitch of 1,171.68 um, and the
TopMetal2 straps 25 um apart and symmetric about the middle of the channel
between the rows, which maps the lower row onto the mirrored upper one. In a
tile's own coordinates the straps' middles are at x = 9.53 + 24.41k um and
y = 5.45 + 25k um. The top's grid stops with an error if a strap over any
tile is off these places.

The tile's outline comes from its cell area at 58% utilization and the
width that the band leaves it, and the block's from the tiles, the channels,
the margins and the band: tiles of 1,141.92 by 540.54 um and a block of
3,716.16 by 1,858.08 um (6.90 mm2) in run R22. The figures
of the trial synthesis and the chosen outline are in the Sunfish-TRK
implementation record.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Cells
     - 14,000 a tile and 15,000 of the top's own, plus nine SRAMs (about
       99,000 placed)
   * - Static IR drop
     - 3% a rail in all, 1.5% in the tile and 1.5% in the top
   * - Routing layers
     - Metal1 to Metal5 for signals at both levels, TopMetal1 and TopMetal2
       for the top's power
   * - Hold buffers
     - under 8% of cell area
   * - Tile timing views
     - Liberty at slow, typical and fast, within 100 ps of flat slack on
       every tile boundary path
   * - Clock tree
     - tile insertion at most 1.6 ns and skew 0.5 ns; block insertion at
       most 4.6 ns and skew 0.8 ns
   * - Throughput
     - every channel takes every sample, and a channel closes in at most
       96 cycles

Port budgets count from the mean clock arrival at the registers, since the
neighbours share this block's insertion delay. The sample inputs have 45% of
the ``clk`` period, the measurement port 65% in and 65% out, the ring ports
50% of the ``ring_clk`` period, and in scan shift every port has 50% of the
40 ns shift period. The measurement port therefore has 7.352 x 0.35 = 2.57 ns
inside the block, less 0.22 ns of setup uncertainty (2.35 ns), which is why
its registers sit at the east pins. The tile's own port budgets, with the
hold budget at its west edge, are derived in the Sunfish-TRK budgets
document.
