R35: code SRAM writes that a reset decides by one register bit
==============================================================

In the repaired block (R33) the registers that drive a code SRAM write
reloaded at a clock edge, but their data inputs still followed the
asynchronous assertion of ``rst_n``: directly, through the synchronous clear,
and through asynchronously cleared registers in their cones (``CODE_ADDR``,
the register file's state, the feeder's queue counts). A reset inside their
setup and hold window at the edge that loads a write could leave enable,
write, address and data each in its own state, and the SRAM could then write
another word. A simulation without delays cannot show it.

The new check ``scripts/check_code_writes.py`` fails the repaired block's
synthesized and routed netlists on every code SRAM::

   FAIL u_feeder.g_sram[0].u_sram.u_ram: while u_register_file.access_data[0]$_DFFE_PP_ = 1,
     u_feeder.sram_address[0]$_DFFE_PP0P_ reads register u_feeder.g_queue[0].u_queue.count[0]$_DFFE_PP0P_,
     beside more than 8 registers that change only at edges (and 72 more)
   FAIL code_writes: 6 of 6 code SRAMs can take a split write, in build/flow/sunfish_trk_repairs/final.v

The mend (``eco/code_write``): the feeder's ``write_select`` and
``write_address`` (no reset) and the register file's ``code_data`` follow the
ring's word and hold it while ``write_pending`` is set, from the first cycle
of a write's request to the cycle after its grant. ``write_pending`` has no
reset and reads the register file's state decode and its write flag only.
``sram_write``, loaded at the grant as before, is the one bit that a reset can
decide, and it can be set only while ``write_pending`` is. The start was the
repaired block rebuilt here, with the GDS of R34 (``11cfc9d7...``).

The attempts
------------

.. list-table::
   :header-rows: 1

   * - RTL and plan
     - Patch, added, removed
     - Outcome
   * - Data held in 64 new feeder registers; a new bit ``write_go`` set at
       the grant; a write granted only once ``write_pending`` is set
     - 473, 1,036, 458 (553 repair buffers)
     - The plan first stopped on the removed ``sram_write`` and on register
       names that the repairs' ECO had kept. The ECO stage joined the new
       registers' reset pins to the block reset (a flow fault: it took the
       tree of the register named for the clock), which the write check
       caught. Flat setup -1.038 ns at the slow corner, from a queue pointer
       to ``sram_enable[0]``.
   * - As above, reset pins on the tie tree (the flow fixed), and
       ``write_pending`` set from the register file's execute state so that
       the grant stays as it was
     - 316, 744, 331 (418)
     - Flat setup -1.230 ns, queue count to ``sram_enable[2]``: cells of the
       start on the read path took the new cones' loads, and the data nets to
       six SRAMs were rebuilt.
   * - ``sram_write`` as the deciding bit, one AND gate beside it; data still
       in new registers
     - 313, 740, 326 (417)
     - Not taken further: the data nets were still rebuilt.
   * - Data held in ``code_data`` by a mux beside each register; ``sram_write``
       gated by ``write_pending``
     - 214, 289, 47 (73)
     - Flat setup +0.366 ns, hold +0.071 ns; the run below.

The bench
---------

The ``code_reset`` run (``tb.patch``, written from the documents by an
engineer who did not write the RTL) asserts ``rst_n`` at every ``clk`` cycle
and at quarter cycles round a code SRAM write while the feeder is busy, and
checks the word whole or unchanged, done only when written, and all 1,536
words over the ring at its end. At 24 channels: 172 trials, 97 written
whole, 75 not written, longest time to done 9 of 30 ``ring_clk`` cycles. At
72 channels: 160 trials, 85 and 75, 8 of 65. On a copy whose write address is
cleared asynchronously it fails (``BENCH FAIL code 4 word 0 holds
57d320cd26765f01, expected c3a55a3c0ff09604``, a trial's value at another
code's word). A copy that loaded separate write data in every cycle did not
fail, since ``code_data`` itself does not change during a write but at the
first edge in reset; that variant is gone from the design. The ten earlier
runs pass unchanged, and the bench takes 26 s under sign-off's build.

The ECO stage
-------------

``make code-write-final code-write-gds`` on commit ``e996ae8``'s sources.

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO stage
     - Sign-off
   * - Patch cells (64 muxes, 1 AND gate, 15 registers, 134 copied)
     - 214
     -
   * - Cells added, fill left out (the patch, 2 clock leaves, 73 repair
       buffers)
     - 289
     - 289 (``cells_added``, goal at most 428)
   * - Cells removed, resized, moved
     - 47, 0, 0
     - 47, 0, 0
   * - Fill taken out, fill added in the gaps
     - 436, 263
     - not counted
   * - Nets routed again
     - 532
     - 857 (every net whose wires changed)

The new registers joined scan chain 12 (1,425 flops) and two new clock
leaves; their reset pins joined the tie tree of the registers without reset.

Sign-off
--------

The first whole run of ``signoff/sunfish_trk_code_write.toml`` failed
``frozen`` (17 clock tree changes: the two new leaves and the 15 new
registers, which the table did not yet name) and ``record`` (no row). With
both named as release 1.3's configuration names its own, the whole run with
``--record`` at ``2d5a750`` (``-j 12``, 34 minutes, DRC with the kit's extra
rules and density):

.. code-block:: text

   PASS  bench        15 of 15 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  coverage     3 of 3 items passed    (lines 99.38%, branches 98.99%)
   PASS  mutants      2 of 2 items passed    (27 of 30, 19 of 20)
   PASS  equiv        6 of 6 items passed
   PASS  frozen       9 of 9 items passed
           note: placement: frozen.except allows 47 changes
           note: clock_tree: frozen.except allows 17 changes
   PASS  slack        48 of 48 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed, 1529 s
   PASS  goals        9 of 9 items passed
   SIGNOFF PASS sunfish_trk_code_write: 31 passed; not applicable: rebuilt, faults, record

The bench's eleven runs took 27.1 s in all. The mutants that survive are
release 1.2.2's four.

The own checks (``make own-checks-code-write``) passed: scan through all 16
chains (31,685 flops), four-state reset, flat timing (setup +0.366 ns, hold
+0.071 ns), models within 19 ps of flat, the targets (``clk`` insertion 2.476
ns, register skew 0.460 ns), the floorplan (175 of 175 items), fill,
exceptions (47 of 47), the code SRAMs' input sources on both netlists (93
registers, none with a live clear), the code SRAM writes on both netlists
(``sram_write`` decides each write, ``write_pending`` holds 73 registers), the
record number's wrap on both netlists, and the ``commands`` and
``code_reset`` runs at 72 channels. The failing cases
(``code-write-checks-selftest``, ``code-write-reset-selftest``) failed their
bad inputs. The stricter copy of the kit's antenna deck found no marker in
this run's GDS (15 minutes). CI passed on a clean clone of ``ab6b2aa``.

Against the repaired block
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off's unless noted)
     - R33 (repaired block)
     - R35
   * - Setup, slow (func)
     - +0.375 ns
     - +0.389 ns
   * - Hold, fast (worst: removal in shift)
     - +0.077 ns
     - +0.077 ns
   * - Hold, fast (func)
     - +0.083 ns
     - +0.083 ns
   * - Flat timing (own check): setup slow, hold fast
     - +0.351 ns, +0.071 ns
     - +0.366 ns, +0.071 ns
   * - Wire length
     - 2,888,412 um
     - 2,947,763 um
   * - Placed cells, cell area
     - 28,418, 521,498 um2
     - 28,660, 525,122 um2
   * - Power on the workload (typical)
     - 267.1 mW
     - 267.3 mW
   * - Static IR drop, VDD
     - 0.664%
     - 0.664%

The wire grows by 59 mm, 2%: ``write_pending`` reaches the 64 muxes beside
``code_data`` across the register file's strip, and the held address runs to
the six SRAMs beside the read address. ``make signoff`` from a clean clone
built the same files and passed again (R36).
