Sunfish-TRK interface
=====================

This document gives what is seen at every port and register of the block, in
enough detail to write a testbench or driver from it. The block is
``sunfish_trk``. Its hardened tile ``trk_tile`` has ports of its own, listed
at the end, which only the top and the layout see.

All numbers are two's complement where signed. Rounding of a right shift by
``k`` bits is written ``R(x, k)``: the value ``x / 2^k`` rounded to nearest,
ties away from zero (``R(x, 0) = x``).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Correlator clock, 136 MHz (7.352 ns)
   * - ``rst_n``
     - in
     - 1
     - async
     - ``clk`` domain reset, active low
   * - ``sample_data``
     - in
     - 12
     - ``clk``
     - E1 I [2:0], E1 Q [5:3], E5a I [8:6], E5a Q [11:9], 3-bit two's complement
   * - ``sample_strobe``
     - in
     - 1
     - ``clk``
     - Marks a new sample, nominally every fourth cycle
   * - ``meas_valid``
     - out
     - 1
     - ``clk``
     - A measurement word is offered
   * - ``meas_last``
     - out
     - 1
     - ``clk``
     - The offered word is the last of its record
   * - ``meas_data``
     - out
     - 64
     - ``clk``
     - Measurement word
   * - ``meas_ready``
     - in
     - 1
     - ``clk``
     - The processor takes the offered word
   * - ``ring_clk``
     - in
     - 1
     -
     - Register ring clock, 50 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ``ring_clk`` domain reset, active low
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 16
     - ``ring_clk``
     - Ring words from the previous node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 16
     - ``ring_clk``
     - Ring words to the next node
   * - ``test_mode``
     - in
     - 1
     - static
     - 0 in functional operation; 1 during scan
   * - ``scan_en``
     - in
     - 1
     - static
     - 0 in functional operation; 1 shifts the scan chains
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - both
     - Scan chains 0 to 15

Samples
-------

The block samples ``sample_data`` and ``sample_strobe`` at every rising edge
of ``clk``. A strobe is accepted when it comes at least four cycles after the
last accepted strobe, and the first strobe after reset is always accepted. A
strobe that comes earlier (a gap of 1, 2 or 3 cycles) is dropped together with
its data, and the 16-bit wrapping counter ``STROBE_DROPS`` counts it. Longer
gaps are allowed, and every channel simply waits for the next sample.

Accepted samples are numbered from 0, the first accepted sample after the
release of ``rst_n``. The number is the sample index, 48 bits wide. Every
channel takes every accepted sample exactly once, whatever the strobe spacing,
so a channel's results depend only on the sequence of accepted samples and
never on the cycles at which they arrived.

Samples are ignored while ``rst_n`` is asserted. After its release, the first
strobe that counts is sampled at the third rising edge of ``clk``.

Channels
--------

The block has ``24 * DATAPATHS`` channels (24 at the chosen size of one
datapath a tile), numbered from 0. Channel ``n`` lies in tile ``n / (4*DATAPATHS)``,
datapath ``(n / 4) mod DATAPATHS`` of that tile and slot ``n mod 4``.

A channel is stopped, armed or running. After reset every channel is stopped.
A start command arms a channel with a start index ``N`` (16 bits). The armed
channel starts on exactly the accepted sample whose index is ``N`` modulo
2^16: that sample is the first it takes, with the phases that the start
command loaded. A stop command stops a channel at once.

Per sample, a running channel does the following, in this order, with the
phases it holds when it takes the sample:

1. Carrier wipeoff. The 32-bit carrier phase ``theta`` selects entry
   ``k = theta[31:28]`` of the table below. With the band's sample ``(I, Q)``
   (E1 or E5a fields), the wiped sample is ``WI = I*c + Q*s`` and
   ``WQ = Q*c - I*s``.
2. Code and subcarrier values. The code phase is a chip count ``chip`` (0 to
   ``LEN-1``, with ``LEN`` 4092 on E1 and 10230 on E5a) and a 32-bit fraction
   ``frac``. The late chip index is ``L = chip`` if ``frac[31]`` is 1, else
   ``chip - 1`` (modulo ``LEN``). The late code value is chip ``L``, the
   early value is chip ``L + 1`` (modulo ``LEN``), and the prompt value is
   chip ``L`` if ``frac[31]`` is 1, else chip ``L + 1``. A chip bit of 0 is
   +1 and a bit of 1 is -1. On E1 the subcarrier values are the signs of the
   32-bit subcarrier phase ``psi`` (prompt), ``psi + 2^29`` (early) and
   ``psi - 2^29`` (late), modulo 2^32, where bit 31 at 0 is +1 and at 1 is
   -1. On E5a all three subcarrier values are +1.
3. Correlation. Each of the five correlators adds ``WI * code * sub`` to its
   I sum and ``WQ * code * sub`` to its Q sum, with code and subcarrier
   values: prompt (prompt, prompt), early (early, prompt), late (late,
   prompt), subcarrier early (prompt, early) and subcarrier late (prompt,
   late). Sums are 24-bit and saturate at -2^23 and 2^23-1.
4. Phase update. ``theta += fc`` and ``psi += fs`` modulo 2^32, and the code
   phase ``(chip, frac)`` advances by ``fk / 2^32`` chips, where ``fc`` is
   signed and ``fs`` and ``fk`` are unsigned. The chip count wraps from
   ``LEN-1`` to 0.

A code epoch is a sample taken with ``chip`` equal to 0 just after a sample
taken with ``chip`` equal to ``LEN-1``. At an epoch the channel moves the
sums of the samples before it into its dump register and starts the sums
again from the epoch sample alone. With the sums the dump register takes the
epoch sample's index (16 bits) and the phases used with it: ``theta[31:8]``,
``psi[31:8]``, and ``chip`` with ``frac[31:22]``. At the same epoch the
pending frequency words, if any, become the channel's frequency words, so the
epoch sample is the first to use them. Each integration therefore uses
constant frequency words.

The start sample begins the first integration, which ends at the first epoch
and is marked ``first``. The start sample is never an epoch itself, even when
it is taken at chip 0, because an epoch needs a sample at chip ``LEN-1``
taken after the start.

Carrier table (entry ``k`` holds ``11*cos`` and ``11*sin`` of
``(k + 0.5) * 22.5`` degrees, rounded):

.. list-table::
   :header-rows: 1

   * - k
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - c
     - 11
     - 9
     - 6
     - 2
     - -2
     - -6
     - -9
     - -11
     - -11
     - -9
     - -6
     - -2
     - 2
     - 6
     - 9
     - 11
   * - s
     - 2
     - 6
     - 9
     - 11
     - 11
     - 9
     - 6
     - 2
     - -2
     - -6
     - -9
     - -11
     - -11
     - -9
     - -6
     - -2

E1 codes
~~~~~~~~

The code feeder holds 24 memory codes of 4092 chips in 64-bit words. Code
``m`` word ``w`` (0 to 63) holds chips ``64*w`` to ``64*w + 63`` in bits 0 to
63, so word 63 holds 60 chips in bits 0 to 59. Software loads the codes over
the ring. An E1 channel holds the word that contains its late chip and the
word after it, and asks the feeder for words as it moves on. Words are
delivered in time for every code rate below one chip a sample, as long as the
start index lies at least 128 samples after the command is applied (see
``CH_COMMAND``).

E5a codes
~~~~~~~~~

An E5a channel generates its code with two 14-bit shift registers ``A`` and
``B``. Chip ``j`` is ``A[13] xor B[13]`` of the state for chip ``j``. One
step gives ``A' = {A[12:0], A[13] ^ A[7] ^ A[5] ^ A[0]}`` and
``B' = {B[12:0], B[13] ^ B[11] ^ B[7] ^ B[6] ^ B[4] ^ B[3]}``, which are
the polynomials 40503 and 50661 (octal) of the E5a primary codes. The
state for chip 0 is the pair of start values in ``CH_LFSR_START_A`` and
``CH_LFSR_START_B``. To start a channel at another chip, software computes
the state for chip ``L + 1`` and the value of chip ``L``, where ``L`` is the
late chip index of the start phase, and writes them to ``CH_LFSR_STATE_A``,
``CH_LFSR_STATE_B`` and ``CH_LFSR_LATE``.

The block tracks one primary code period per integration (1 ms), so the E5a
secondary codes change sign only between dumps.

Loop engine
-----------

The loop engine visits channels 0 to ``24*DATAPATHS - 1`` in turn, spending
96 cycles on each, so a round of 24 channels takes 2,304 cycles (about
576 samples), and at most 6,912 cycles (1,728 samples) at the largest size of
72 channels. The visit of channel 0 begins in the first cycle out of reset,
and each visit 96 cycles after the last. In a channel's visit the engine does
one of three things.

- If a start or a stop for this channel is queued and is not refused, it
  applies it and does nothing else in this visit (see ``CH_COMMAND``).
- Otherwise, if the channel is active (started and not stopped), it reads
  the channel's dump register. If the channel has dumped since the last
  read, the engine closes the channel's loops as below, writes the new loop
  state, sends the new frequency words to the channel as pending words, and
  writes a measurement record.
- Otherwise it does nothing.

A refused command is recorded in ``CMD_STATUS`` in its visit and changes
nothing else, so that visit reads the dump like any other. Only a start or a
stop that is applied takes a visit, and neither leaves a dump to read, so
every dump of an active channel is read within one round of being taken
(1,728 samples at 72 channels), for any sequence of commands. Because a
channel dumps at most once in 4,092 samples, the pending words always reach
the channel before its next epoch. The words computed from the dump of epoch
``e`` are therefore used from epoch ``e + 1`` on, exactly.

Loop closure, per dump, with the dump's sums ``P``, ``E``, ``L``, ``SE`` and
``SL`` (24-bit I and Q each) and the gains of the channel's band (shift
counts, see the gain registers):

- Carrier phase error ``ep = P.Q`` if ``P.I >= 0``, else ``-P.Q``.
- Frequency error ``ef = 0`` if the previous prompt is not valid. Otherwise,
  with the previous prompt ``Pp``, ``cross = Pp.I*P.Q - Pp.Q*P.I`` and
  ``dot = Pp.I*P.I + Pp.Q*P.Q``, and ``ef = cross`` if ``dot >= 0``, else
  ``-cross``.
- Subcarrier error ``es = (SE.I - SL.I)*P.I + (SE.Q - SL.Q)*P.Q``.
- Code error ``ek = (E.I - L.I)*P.I + (E.Q - L.Q)*P.Q``.
- ``car_int = S(car_int + R(ep, CAR_KI) + R(ef, FLL_K))`` and
  ``fc = S(car_int + R(ep, CAR_KP))``, where ``S`` saturates to signed
  32 bits.
- ``sub_int = U(sub_int + R(es, SUB_KI))`` and
  ``fs = U(sub_int + R(es, SUB_KP))``, where ``U`` clamps to 1 to 2^32-1.
- ``code_int = U(code_int + R(ek, CODE_KI))`` and
  ``fk = U(code_int + R(ek, CODE_KP))``.
- The previous prompt becomes ``P`` and is marked valid.

Every step is exact integer arithmetic (no intermediate wraps), and each
saturation or clamp is applied where written. The new ``car_int``, used in
``fc``, is the value just computed.

The resolved delay combines the code and subcarrier phases of the dump. With
``C = chip * 2^24 + frac[31:22] * 2^14`` and ``S24 = psi[31:8]``, both in
units of 2^-24 chip, an E1 channel reports ``D = n * 2^24 + S24`` modulo
``4092 * 2^24``, where ``n = R(C - S24, 24)``. An E5a channel reports
``D = C``. One subcarrier cycle of BOC(1,1) equals one chip, so ``n`` picks
the subcarrier cycle nearest the code estimate.

Loop state lives in the loop SRAM, three words a channel at addresses
``3*n`` to ``3*n + 2``:

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - [31:0], [63:32]
     - ``car_int``, ``sub_int``
   * - 1
     - [31:0], [55:32], [56], [57]
     - ``code_int``, previous ``P.I``, previous prompt valid, active
   * - 2
     - [23:0]
     - previous ``P.Q``

Unused bits are written as 0.

Measurement port
----------------

A word moves at a rising edge of ``clk`` where ``meas_valid`` and
``meas_ready`` are both high. The block offers a word every cycle while words
are buffered and ``meas_ready`` is high, so a processor that keeps
``meas_ready`` high receives one word a cycle, and a record's four words leave
on four consecutive cycles. Once offered, a word stays offered, with
``meas_data`` and ``meas_last`` unchanged, until it is taken. With
``meas_ready`` high, a record's first word is offered at most one round plus
93 cycles after its epoch sample reached the pins (2,397 cycles at 24
channels, 7,005 at 72), since the engine reads each dump within a round.
``meas_ready`` may change in any cycle, and every word is delivered exactly
once and in order. While ``rst_n`` is asserted ``meas_valid`` is low; words
buffered at a reset are lost.

Each dump that the engine closes gives one record of four words, in the order
that the engine closes channels. ``meas_last`` is high on word 3.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - [63:57]
     - channel number
   * - 0
     - [56]
     - band (0 E1, 1 E5a)
   * - 0
     - [55:51]
     - E1 code number (0 on E5a)
   * - 0
     - [50]
     - ``first``: the integration began at the start sample
   * - 0
     - [47:0]
     - sample index of the epoch sample
   * - 1
     - [63:32]
     - new carrier frequency word ``fc``
   * - 1
     - [31:8]
     - ``theta[31:8]`` at the epoch sample
   * - 2
     - [63:26]
     - resolved delay ``D`` (14-bit chip count, 24-bit fraction)
   * - 3
     - [63:40], [39:16]
     - ``P.I``, ``P.Q`` of the dump
   * - 3
     - [15:0]
     - record number (release 1.3 on; release 1.2.2 reads 0 here)

Bits not listed are 0. The buffer holds 256 words in its SRAMs and up to four
more at the port. The engine writes a record only when four words of the
SRAMs are free. Otherwise it drops the whole record, counts it in
``MEAS_DROPS``, and tracking goes on unchanged.

Record number
~~~~~~~~~~~~~

Word 3 bits [15:0] carry the number of records that the engine closed before
this one since ``rst_n`` was last released, modulo 65,536, dropped records
included. The first record after reset carries 0.

- A record is closed where the engine decides to write or to drop it, once
  for each closure. A visit that closes nothing numbers nothing: a visit of a
  stopped channel, a visit without a dump, and a visit that applies a start or
  a stop.
- The number advances at the record's last step, whether the record was
  written or dropped, and word 3 carries the number from before the advance.
  The number is reset by ``rst_n`` with every other ``clk`` register.
- Between two delivered records numbered ``a`` and ``b``, with no release of
  ``rst_n`` between them, ``(b - a - 1) mod 65536`` records were dropped,
  and ``MEAS_DROPS`` advanced by the same amount modulo 65,536.
- A reset in mid-traffic loses the buffered words, and the next record is
  numbered 0. Software that sees a number at or below the last one it took
  cannot tell a reset from 65,535 drops or fewer by the numbers alone; it
  knows of its own resets, and ``MEAS_DROPS`` also returns to 0 at a reset.
- A run of 65,536 drops, or any multiple of it, leaves no gap in the numbers
  and no step in ``MEAS_DROPS``. That takes a stall of ``meas_ready`` of at
  least 0.33 s at the highest record rate of 24 channels (one record in 682
  cycles), and of about 2.7 s with 1 ms integrations.

For example, three records delivered after reset carry 0, 1 and 2. The
processor then holds ``meas_ready`` low while 69 more closures happen. The
buffer takes records 3 to 67 (65 records, 260 words), and the engine drops
the next four closures, which carry the numbers 68 to 71 and advance
``MEAS_DROPS`` by 4. Once ``meas_ready`` is high again and the buffer has
room, the next record that the engine writes carries 72. The processor
receives 3 to 67 in order, then 72: 72 - 67 - 1 = 4 records were dropped, the
step of ``MEAS_DROPS``.

No port, register, timing or ring address changes with the record number.

Register ring
-------------

The ring carries frames of three 16-bit words on consecutive ``ring_clk``
cycles with ``ring_in_valid`` high: a header, an address and a data word.
The node counts valid words from the first valid word after a cycle with
``ring_in_valid`` low, so frames may follow each other with no gap. Every
word leaves the node exactly three ``ring_clk`` cycles after it entered,
with ``ring_out_valid`` equal to the ``ring_in_valid`` it came with.

Header:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [15:12]
     - hop count
   * - [11:10]
     - kind: 0 write, 1 read request, 2 result, 3 reserved
   * - [9:7]
     - status: 0 unanswered, 1 done, 2 accepted, 3 retry, 4 error,
       5 aborted
   * - [6:0]
     - tag, passed through

A frame that is already answered passes unchanged. An unanswered frame with
a hop count above zero passes with its hop count decreased by one. The node
answers an unanswered frame with hop count zero, writing the status (and,
for a result, the data word) and leaving the hop count at zero.

Every register sits in the ``clk`` domain, so an access takes two frames.
A write or read request is answered:

- retry, if the ``clk`` side is in reset, if an access is still in progress,
  or if the node is waiting after its own reset for the ``clk`` side's
  handshake to go idle;
- error, for kind 3 when no access is in progress;
- accepted otherwise, and the access starts.

A result frame is answered:

- error, if no access was accepted since the node's reset;
- retry, while the accepted access is in progress;
- done, with the data word, once it was applied (for a write the data word is
  the data word as it was sent, for a read the register's value; a read of
  a write-only register gives 0);
- error, with data 0, if the access was refused (unknown address, a write to a
  read-only or engine-owned register, or a bad command value);
- aborted, if ``rst_n`` was asserted while the access was in progress.

Every answer but done carries data 0. A result can be fetched any number of
times until the next access is accepted. An access is applied at most once,
and done is reported only after it was applied.

An accepted access is done, and a result frame that reaches the node from
then on is answered done, within these times, counted in ``ring_clk`` cycles
from the cycle in which the node accepted it:

.. list-table::
   :header-rows: 1

   * - Access
     - Longest time to done
   * - Any register read or write that does not wait
     - 6 cycles
   * - A ``CH_`` write or ``CH_COMMAND`` behind a queued command
     - 870 cycles at 24 channels, 2,560 at 72 (the queued command is applied
       within one engine round)
   * - A code SRAM read or write (``CODE_CTRL``)
     - 30 cycles at 24 channels, 65 at 72 (the feeder's reads go first, and
       it holds at most two requests of each E1 channel in that time)
   * - A loop SRAM read (``LOOP_CTRL``)
     - 8 cycles

Resets and the ring
~~~~~~~~~~~~~~~~~~~

While ``ring_rst_n`` is asserted the node drives ``ring_out_valid`` low and
drops the words it receives. An access in progress when ``ring_rst_n`` is
asserted is either applied once or not at all, and is never reported. After
the reset the node answers retry until the ``clk`` side has finished any such
access and gone idle.

While ``rst_n`` is asserted, and until the ``clk`` side has left reset, the
node answers write and read requests with retry. A result frame gets the
outcome of the access in progress (aborted, or done for an access applied
before) once the node has seen the reset, within three ``ring_clk`` cycles of
its assertion. Every ``clk`` register has then returned to its reset value.
A code SRAM write that was in progress is either written whole, at its own
address, or not at all, and every other word keeps its contents.

After the release of ``ring_rst_n`` the first word that counts is sampled at
the third rising edge of ``ring_clk`` and is taken as a header. A frame cut by
``ring_rst_n`` must not be continued after it.

Each reset must be held for at least 82.06 ns, three ``ring_clk`` periods plus
three ``clk`` periods, so that both sides see it.

Register map
~~~~~~~~~~~~

Registers are 16 bits wide. Reserved bits read 0 and are ignored when
written. Addresses not listed answer error.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x5354
     - Block identifier
   * - 0x001
     - ``SIZE``
     - RO
     -
     - [15:8] channel count, [7:0] ``DATAPATHS``
   * - 0x002
     - ``INDEX_0``
     - RO
     - 0
     - Reading it latches the index of the last accepted sample and returns
       bits [15:0]; 0 before the first sample
   * - 0x003, 0x004
     - ``INDEX_1``, ``INDEX_2``
     - RO
     - 0
     - Bits [31:16] and [47:32] of the latched index
   * - 0x005
     - ``STROBE_DROPS``
     - RO
     - 0
     - Dropped strobes, wrapping
   * - 0x006
     - ``MEAS_DROPS``
     - RO
     - 0
     - Dropped measurement records, wrapping
   * - 0x007
     - ``LOOP_CLOSE_MAX``
     - RO
     - 0
     - Longest time, in cycles, that the engine took to close one channel,
       from its dump read to its last write
   * - 0x008
     - ``CMD_STATUS``
     - RO
     - 0
     - [0] a command is queued; [2:1] result of the last command: 0 none,
       1 applied, 2 refused; [14:8] its channel
   * - 0x010 to 0x016
     - E1 gains
     - RW
     - see below
     - ``CAR_KP``, ``CAR_KI``, ``FLL_K``, ``SUB_KP``, ``SUB_KI``,
       ``CODE_KP``, ``CODE_KI``, each [5:0]
   * - 0x018 to 0x01E
     - E5a gains
     - RW
     - see below
     - The same seven gains for E5a channels
   * - 0x020
     - ``CH_CHANNEL``
     - RW
     - 0
     - [6:0] channel of the next command
   * - 0x021
     - ``CH_MODE``
     - RW
     - 0
     - [0] band, [5:1] E1 code number (0 to 23)
   * - 0x022, 0x023
     - ``CH_CAR_PHASE``
     - RW
     - 0
     - Carrier phase [15:0], [31:16]
   * - 0x024, 0x025
     - ``CH_CAR_FREQ``
     - RW
     - 0
     - Carrier frequency word [15:0], [31:16]
   * - 0x026, 0x027
     - ``CH_SUB_PHASE``
     - RW
     - 0
     - Subcarrier phase
   * - 0x028, 0x029
     - ``CH_SUB_FREQ``
     - RW
     - 0
     - Subcarrier frequency word
   * - 0x02A, 0x02B
     - ``CH_CODE_FRAC``
     - RW
     - 0
     - Code phase fraction
   * - 0x02C
     - ``CH_CODE_CHIP``
     - RW
     - 0
     - [13:0] code chip count, below ``LEN`` (a start with a larger one is
       forbidden, and what the channel then does is free)
   * - 0x02D, 0x02E
     - ``CH_CODE_FREQ``
     - RW
     - 0
     - Code frequency word
   * - 0x02F, 0x030
     - ``CH_LFSR_START_A``, ``_B``
     - RW
     - 0
     - [13:0] E5a start values
   * - 0x031, 0x032
     - ``CH_LFSR_STATE_A``, ``_B``
     - RW
     - 0
     - [13:0] E5a state for chip ``L + 1``
   * - 0x033
     - ``CH_LFSR_LATE``
     - RW
     - 0
     - [0] E5a chip ``L``
   * - 0x034
     - ``CH_START_INDEX``
     - RW
     - 0
     - [15:0] start index
   * - 0x035
     - ``CH_COMMAND``
     - WO
     -
     - [1:0] 1 start, 2 stop; other values answer error
   * - 0x040 to 0x043
     - ``CODE_DATA_0`` to ``_3``
     - RW
     - 0
     - Code word bits [15:0] to [63:48]
   * - 0x044
     - ``CODE_ADDR``
     - RW
     - 0
     - [10:6] code number, [5:0] word
   * - 0x045
     - ``CODE_CTRL``
     - WO
     -
     - 1 writes ``CODE_DATA`` to the word, 2 reads the word into
       ``CODE_DATA``; other values, or a code number above 23, answer error
   * - 0x048
     - ``LOOP_ADDR``
     - RW
     - 0
     - [7:0] loop SRAM word
   * - 0x049
     - ``LOOP_CTRL``
     - WO
     -
     - 2 reads the word into ``LOOP_DATA``; any other value answers error,
       because the engine owns the loop state
   * - 0x04A to 0x04D
     - ``LOOP_DATA_0`` to ``_3``
     - RO
     - 0
     - Loop SRAM word bits [15:0] to [63:48]

Gains reset to ``CAR_KP`` 9, ``CAR_KI`` 13, ``FLL_K`` 27, ``SUB_KP`` 31,
``SUB_KI`` 37, ``CODE_KP`` 31 and ``CODE_KI`` 37 in both bands. A closure
uses one value of each gain. A gain written while a closure is under way takes
effect in that closure or in the channel's next one.

Channel commands
~~~~~~~~~~~~~~~~

A write to ``CH_COMMAND`` queues a command for channel ``CH_CHANNEL`` with
the values of the ``CH_`` registers. The write is reported done once the
command is queued. While a command is queued, a further write to
``CH_COMMAND`` or to any ``CH_`` register waits until the queued command has
been applied, so its result stays retry for up to one engine round. The
engine applies the command in the channel's visit and records the outcome in
``CMD_STATUS``. From the queueing until then, ``CMD_STATUS`` shows the new
channel with result 0. A channel number not below the channel count is
refused at once, without queueing: the write is reported done, and
``CMD_STATUS`` shows that channel with result refused. Only bits [1:0] of
``CH_COMMAND`` are read,
while ``CODE_CTRL`` and ``LOOP_CTRL`` compare their whole value.

- Start is refused if the channel is active, if the channel number is not
  below the channel count, if an E1 code number is above 23 (the field is
  ignored on E5a), or if the start
  index lies fewer than 128 or 32,768 or more samples after the index of the
  last accepted sample at the time of the visit (the window's edges are free
  by one sample). Otherwise the engine loads
  the channel's band, code, phases, frequency words and E5a registers, clears
  any dump and pending frequency words left from earlier, arms the channel
  with the start index, and writes the channel's loop state with the three
  frequency words as integrators, the previous prompt 0 and invalid, and the
  channel active. A dump taken before a start is never used.
- Stop is refused if the channel number is not below the channel count.
  Otherwise the channel stops, its dump and pending words are cleared, and
  its loop state is marked inactive. The other fields of the loop state
  keep their values.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - A ring channel command and the engine's update of that channel
     - They never meet: a start or stop is applied in the channel's visit,
       and that visit does no update. A dump pending at a start or stop is
       discarded. A refused command changes nothing, and its visit reads and
       closes the dump as any other, so commands written back to back never
       delay a dump read beyond one round.
   * - A ring access to a code SRAM and the code feeder's reads
     - The feeder goes first. The ring access waits for a cycle in which the
       feeder has no read to issue, and its result stays retry until then
       (Register ring gives the longest time).
   * - A ring read of the loop SRAM and the engine
     - The engine goes first. The read uses a cycle in which the engine does
       not access the SRAM. Ring writes to the loop SRAM are refused.
   * - An E1 code request and a delivery to the same channel
     - A channel has at most one request outstanding, and it asks for the
       next word only after the last one arrived, so a delivery always
       answers the latest request.
   * - A dump read and a new dump of the same channel
     - The read returns the dump register as it was when the read reached the
       tile and clears the channel's dumped flag in the same cycle. A dump
       that lands in that cycle or later is kept for the next read. The
       engine reads each dump about a round after it was taken, so the two
       cannot meet in operation.
   * - A measurement record and a full FIFO
     - The record is dropped whole and counted, and its number is used:
       the next record carries the number after it. Records already
       buffered are delivered.
   * - A record's closure and the release of ``rst_n``
     - The record number is reset with the engine, so a closure can never
       straddle a reset: the first record closed after the release carries
       0, in the first round of the engine after reset.
   * - An access in flight and either reset
     - See Resets and the ring.

Resets
------

``rst_n`` and ``ring_rst_n`` are asserted asynchronously and released
through two-stage synchronizers in their own domains. Each must be held for
at least 82.06 ns. The whole ``clk`` domain, tiles included, leaves reset in the
same cycle.

After ``rst_n``: every channel is stopped, the engine starts a new round at
channel 0, the measurement buffer is empty, the record number and the sample
index restart at 0, and every register takes its reset value. The code SRAMs
keep their contents, and a write in progress is written whole or not at all
(Resets and the ring). The contents of the loop and measurement SRAMs are discarded:
the loop SRAM is ignored until each channel is started again, and the
measurement buffer starts empty. The ring
node keeps running and answers retry until the ``clk`` side is out of reset.

After ``ring_rst_n``: the ring node drops any frame it was passing, forgets
the access in progress, and answers retry until the ``clk`` side is idle. The
``clk`` side keeps tracking.

Tile ports
----------

These ports are internal to the block. Bit ``i`` of each ``_in`` bus enters
on the west edge at the same offset as bit ``i`` of the matching ``_out``
bus leaves on the east edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - 1
     - South edge
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2, 2
     - South edge, two chains
   * - ``sample_in``, ``sample_out``
     - in, out
     - 15
     - [11:0] data, [12] strobe, [13] tag (index bit 0), [14] marker (index
       bits [15:0] all zero)
   * - ``down_in``, ``down_out``
     - in, out
     - 81
     - [0] valid, [2:1] hop count, [4:3] datapath, [6:5] slot, [10:7]
       operation, [16:11] auxiliary, [80:17] payload
   * - ``dump_in``, ``dump_out``
     - in, out
     - 44
     - [0] beat valid, [1] first beat, [25:2] beat; [26] request valid,
       [28:27] request hop count, [32:29] datapath and slot, [37:33] code
       number, [43:38] word

Downstream operations (payload bits in brackets):

.. list-table::
   :header-rows: 1

   * - Op
     - Name
     - Payload
   * - 1
     - dump read
     -
   * - 2
     - code word
     - [63:0] word; auxiliary holds the word number
   * - 3
     - stop
     -
   * - 4
     - start
     - [15:0] start index
   * - 5
     - set mode
     - [0] band, [5:1] code number
   * - 6
     - set carrier
     - [31:0] phase, [63:32] frequency word
   * - 7
     - set subcarrier
     - [31:0] phase, [63:32] frequency word
   * - 8
     - set code phase
     - [31:0] fraction, [45:32] chip count
   * - 9
     - set code frequency
     - [31:0] frequency word
   * - 10
     - set E5a registers
     - [13:0] state A, [27:14] state B, [28] chip ``L``, [42:29] start A,
       [56:43] start B
   * - 11
     - pending carrier and subcarrier
     - [31:0] carrier word, [63:32] subcarrier word
   * - 12
     - pending code
     - [31:0] code word

A command whose hop count is zero is taken by the tile, which passes an
empty word east in its place; otherwise the tile passes it east with the hop
count decreased by one. A datapath applies a channel operation when the
channel passes its merge stage, within four cycles. Set code phase on an E1
channel drops both held words and asks for the word of the late chip and
then the word after it.

A dump read is answered a fixed number of cycles after the command reaches
the tile, with a record of 24-bit beats on the dump chain whose first beat is
marked. A full record has 14 beats.

.. list-table::
   :header-rows: 1

   * - Beat
     - Content
   * - 0
     - [23] dumped, [22] first, [15:0] epoch sample index
   * - 1 to 10
     - ``P.I``, ``P.Q``, ``E.I``, ``E.Q``, ``L.I``, ``L.Q``, ``SE.I``,
       ``SE.Q``, ``SL.I``, ``SL.Q``
   * - 11
     - ``theta[31:8]``
   * - 12
     - ``psi[31:8]``
   * - 13
     - ``chip`` in [23:10], ``frac[31:22]`` in [9:0]

A channel that has not dumped since its last read answers with beat 0 alone,
with bit 23 at 0. A code request is added to the dump chain's request field
only when the field is empty, and every tile that passes a request east
increases its hop count by one, so the top learns the requesting tile from
the count. The top delivers the word with a code word command to the
requesting channel.
