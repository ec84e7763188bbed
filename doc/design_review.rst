Sunfish-TRK design review
=========================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second time later by reading the plan and
the requirements again. Each row below gives the failing case that was
found, its severity, the fix now in the design (or the reason for none), and
the test or run that covers it. Bench runs are named by their plusargs
(``+test=NAME``) in the top-level testbench, layout runs by their record in
``runs/``, and the project's own checks by their make target.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 22 7 30 36

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Tiles released together counted different strobes because the sample
       chain takes two cycles a tile, so identical channels tagged the same
       sample up to two apart.
     - high
     - The top numbers the samples and marks every multiple of 2^16. Tiles
       count from the marker, and a channel latches the index of the sample
       it took in stage 1.
     - ``reset_phase``: identical channels in tiles 0, 2, 3 and 5, every
       slot, with ``rst_n`` released in each of the four strobe phases, and
       their records equal and bit-exact with the model.
   * - R2
     - Top units left reset before the tiles, so the first dump read was
       lost; in shift the reset register was a scan flop and reset the
       tiles.
     - high
     - One register releases the top and drives the tiles' reset pins,
       through a placed buffer tree and a net of the tiles' own. In test
       mode a multiplexer after it passes ``rst_n`` straight through.
     - ``resets``: accesses right after each reset ends. The project's
       four-state check (``make own-reset``): a ring write and samples in the
       first cycles after release, no unknown output. The scan check
       (``make own-scan``): all 16 chains shifted with a random pattern.
       Sign-off's recovery and removal at every corner on the release of
       run R17, with no clock-tap ECO.
   * - R3
     - A reset of one side of the ring handshake applied a write twice or
       changed a register nobody wrote.
     - high
     - Handshake address and data are not reset, each side ignores the other
       until seen idle, done only after applied, and each reset lasts at
       least 82.06 ns.
     - ``ring``: each reset alone and both at minimum length, swept over 42
       offsets of a write and of a read request, with every RW register
       read back; ``resets``: each reset alone in mid-traffic.
   * - R4
     - A ring start at +3.2 kHz was overwritten by the engine's old
       integrator, and a ring write inside an update was lost.
     - high
     - The engine is the only writer of NCO words and loop state. Ring
       commands are queued and applied in the channel's visit, and the start
       loads the integrators from the start's frequencies.
     - ``start``: starts at +3.2 kHz and -45 kHz in both bands with the
       command placed at random phases of the round, every record bit-exact.
   * - R5
     - Early, late or missing strobes made channels reuse or skip samples.
     - high
     - A channel takes a sample only if its tag is new, and the top drops and
       counts strobes closer than four cycles.
     - ``strobes``: gaps of 1 to 8 cycles in every phase, every record
       bit-exact, ``STROBE_DROPS`` read back.
   * - R6
     - E5a secondary codes cancel multi-period integrations.
     - high
     - Every channel integrates exactly one code period, and the carrier
       discriminator ignores the sign of a dump.
     - ``limits``: E5a-I and E5a-Q with their secondary codes, bit-exact and
       in lock across secondary-chip changes.
   * - R7
     - Five loop-state words a channel overflow the SRAM at 72 channels.
     - high
     - Three words a channel, and an elaboration check of channels times
       words against 256.
     - ``scripts/check_elaboration.sh`` at ``DATAPATHS`` 1 to 3, and stopped
       at 4. The testbench in the configuration with three datapaths
       (``designs/sunfish_trk_dp3.json``), which closes channel 71.
   * - R8
     - The dump-read round trip depended on slot and tile, so fixed-cycle
       capture took the wrong beats.
     - medium
     - Tiles answer at a fixed latency and mark the first beat, and the top
       captures on the mark.
     - ``workload``: every slot of every tile started and closed. Assertions
       in the tile that no beat is inserted over a passing beat and that
       reads never overlap.
   * - R9
     - A backward code step after a word boundary made the word swap fire
       twice.
     - medium
     - Loop updates change frequency words only, phases are written only at
       a start, and the code frequency word is positive.
     - ``start``: a start on a running channel is refused. Every E1 run
       tracks across every word boundary, word 63 to word 0 included, at
       each epoch.
   * - R10
     - Hold between neighbouring tiles failed with nowhere to add delay.
     - high
     - A designed hold delay on the tile's west inputs, west and east pin
       registers within 0.1 ns, and a top clock branch a row that clocks
       neighbouring tiles within the tile budget's 0.10 ns.
     - ``make own-targets``: each tile's clock-pin arrival at every corner,
       chain neighbours at most 0.025 ns apart (run R17, against 0.343 ns
       in R16). ``make own-flat``: flat hold at the fast corner with OCV on
       all 560 tile-to-tile nets of the routed levels (+0.459 ns in R17),
       and ``make own-models``: the tile's models within 10 ps of flat, each
       corner at sign-off's RC (run R17).
   * - R11
     - A registered ``meas_ready`` lost or repeated words.
     - high
     - Output registers and the skid head advance on the raw ``meas_ready``,
       a registered copy paces the FIFO, and the skid holds three words.
     - ``workload`` and ``strobes``: ``meas_ready`` random every cycle and
       held low for three rounds, every word exactly once and one word a
       cycle while it is high.
   * - R12
     - SRAM input hold and read access were underestimated.
     - medium
     - The SRAM clock offset is sized from the worst input hold at the real
       slew, read paths use 5.6 ns, and the bit masks are tied.
     - Sign-off timing of the routed top (runs R10, R16 and R17): setup and
       hold on every SRAM pin at every corner, with the SRAM clocks 0.85 to
       1.16 ns ahead of the registers' mean in run R17.
   * - R13
     - Margins were too narrow for the chains beside the tiles.
     - medium
     - Margins of about 110 um, the west tiles' dump inputs tied at their
       pins, and the outline corrected at trial synthesis.
     - Top global route of runs R09 and R16: no overflow in the final
       congestion report after the layer adjustments, with track use in the
       margins recorded there (R16: at most 37.2% on average, 73.3% at the
       95th percentile, on Metal4 of the east margin).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 22 7 30 36

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - C1
     - A start was applied in the channel's visit, up to a round after the
       command, so the code phase that software computed for one sample was
       loaded up to 1,152 samples later (35 chips on E1, 347 on E5a).
     - high
     - A start carries a 16-bit sample index and the channel starts on
       exactly that sample. The current index is readable in ``INDEX_0`` to
       ``INDEX_2``. A start with fewer than 128 samples of lead is refused.
     - ``start`` and ``reset_phase``: every start's records bit-exact with a
       model that starts at the given index, with the command placed at
       random phases of the round; a start whose index has passed is
       refused.
   * - C2
     - After ``ring_rst_n`` alone, an access still waiting on the ``clk``
       side could acknowledge a new access, which was then reported done
       without being applied.
     - high
     - The ``clk`` side keeps a busy level until it has finished and seen
       the request fall. Its synchronizer on the ring side resets to busy,
       and the node answers retry until it reads idle.
     - ``resets``: ``ring_rst_n`` alone at minimum length, at eight offsets
       while a channel register write waits behind a queued start, then a
       new write at once: the new write is done only once applied, and the
       waiting register never takes its value. The check fails on a copy of
       the RTL whose ring node ignores the busy level.
   * - C3
     - A dump taken just before a restart was read as the new satellite's
       first dump.
     - high
     - Start and stop clear the channel's dump and pending words, and a
       visit that applies a command reads no dump.
     - ``restart``: 32 restarts on other satellites, half of the stops just
       after an epoch, every record bit-exact with a model in which the
       first dump comes after the start. The run fails on a copy of the RTL
       whose start and stop keep the dumped flag.

Review of the release 1.2 floorplan
-----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 22 7 30 36

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R14
     - The east column's logic strip, between the south measurement SRAM
       and the loop SRAM, is about 197 um high (187.01 um between the
       keep-outs as built), near the 156 um strip that overflowed in R06,
       and would carry the pins of two SRAM edges, the north measurement
       SRAM's nets coming round the loop SRAM and the loop engine's logic.
     - medium
     - The engine's logic is placed west of the strip, in the code columns'
       strips and the free band width; the channel between the loop SRAM
       and the north measurement SRAM is blocked for placement; the SRAMs'
       pin edges are kept off the global router's gcell edges; the outline
       was fixed only after trial placements and global routes of the top,
       with both of the plan's fallbacks tried. The strip was not made the
       preserve of its SRAM-side cells: holding it to them overflowed the
       route widely (R21, trial E).
     - R21: every layout tried left 1 to 8 gcell edges over the router's
       adjusted capacity at the strip's west mouth, each with free tracks,
       so the rule of no overflow at the trial is not met; the plan as
       written had 3 edges (5 tracks) with track use under 70% in the
       strip, the word select and the west margin, and was kept. R22: the
       routed top has no detailed-route violation and passes sign-off's
       LVS; R24 (release 1.2): DRC passes with the release bars.
   * - R15
     - The plan gave the east column and the band the width of the
       measurement SRAMs (702.83 um) where the loop SRAM in that column is
       784.48 um wide.
     - low
     - The floorplan script sizes each column from its widest SRAM, found
       by query, and stops if the band width that the plan derives from the
       columns differs from the one the SRAMs' views give. The north
       measurement SRAM's nets leave the channel past the loop SRAM's ends.
     - The top's floorplan stage of every run since R21 (``macros: band
       from 115.28 to 3600.88 um, 266.72 um free between the code columns
       and the east column``); R22: no overflow at the channel's ends, and
       no detailed-route violation, but sign-off's ``electrical`` failed on
       105 tied inputs of the north measurement SRAM, which repair had left
       on merged and buffered tie nets beside the channel. R23: each
       macro's tied inputs on tie cells of their own, kept from repair, and
       the SRAM's read outputs with twice the layers' spacing; sign-off's
       ``electrical`` passes at every corner.

Review of the release 1.3 record number
---------------------------------------

Release 1.3 adds a record number to word 3 of each measurement record, as a
functional ECO on the routed block of release 1.2.2. The rows below were
found in the review of its plan. The last column names the bench check,
sign-off check or make target that covers each row; all of them passed in
the runs of release 1.3 (R30 to R32).

.. list-table::
   :header-rows: 1
   :widths: 5 22 7 30 36

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R16
     - Word 3 carried the next record's number. Had the counter advanced at
       the record's first step, word 3, formed three cycles later, would
       carry the record's own number plus one, and the first record after
       reset would carry 1. Gap and wrap tests would still pass on the
       constant offset.
     - high
     - The counter advances at the record's last step, whether the record
       is written or dropped. Word 3 is formed in that step and carries the
       value from before the advance.
     - The ECO's copy of the bench: the first record after reset numbered
       0, and every record's number against the model, at RTL and on the
       ECO's netlist (sign-off's ``bench`` and ``gatesim`` of the
       configuration ``sunfish_trk_record_number``).
   * - R17
     - The wrap and the counter's upper bits were out of a bench run's
       reach. At 24 channels the block closes at most one record in about
       680 cycles, so 65,536 records take about 45 million cycles (22
       million to toggle bit 15), too long for RTL, netlist and mutant
       runs. The wrap would go untested and mutants of the upper carry chain
       would survive.
     - medium
     - The wrap run deposits a value near the wrap on the counter's
       registers, whose names the netlists keep, and starts the model from
       it, at RTL and on the netlist alike. The reset runs start from reset.
     - The wrap run, ``make record-wrap`` at RTL and on the ECO's netlist in
       the own checks of the changed block. The own mutant run of the new
       logic, ``make record-mutants``.
   * - R18
     - Fill cells broke the frozen comparison and the target on added cells.
       The routed database is filled, so every new cell displaces fill. An
       80-cell patch would remove well over a hundred fill cells and add
       about as many back, so twice the patch's count would be reached
       before any clock or hold buffer, and each removal would fail the
       placement comparison.
     - medium
     - Fill is taken out only under the new cells, the gaps are filled
       again, and the target on added cells leaves fill out. Sign-off's
       frozen comparison leaves fill cells out of its placement comparison
       and its cell counts, and an exception that names fill fails as
       matching nothing, so fill is not listed among the exceptions. The
       project's own check (``scripts/eco_fill.py``) compares the ECO's fill
       with the start. Every fill cell of the start stands as it stood or
       lies under a new cell, and every new fill cell lies on sites that
       fill or a removed cell held at the start.
     - The changed block's sign-off: ``frozen`` passes with its listed
       exceptions, and ``goals`` holds the cells added, fill left out, to
       at most twice the patch's 131 cells. The fill check (``make
       eco-own-fill``).
   * - R19
     - The drop rule failed across a reset and after a long stall. With
       record 1,000 delivered, ``rst_n`` asserted (the buffered words lost,
       not counted) and the next record numbered 0, the rule would read
       64,535 drops where none occurred. 65,536 drops in a stall of 2.7 s
       show no gap.
     - low
     - The rule holds only between two records with no release of
       ``rst_n`` between them, and ``MEAS_DROPS`` is compared modulo
       65,536, as the interface document states (Measurement port, Record
       number).
     - The ECO's copy of the bench: a reset in mid-traffic, after which the
       next record is numbered 0 and no drop is inferred, and a stall run in
       which the gap equals the step of ``MEAS_DROPS``.
