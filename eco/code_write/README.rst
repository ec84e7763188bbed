Code SRAM writes ECO
====================

The block handed off is the repaired block (``eco/repairs``) with one more
change of function: an assertion of ``rst_n`` decides at most one register
bit of a code SRAM write, so the write lands whole at its own address or not
at all, wherever in a ``clk`` cycle the reset falls. The interface document
gives the rule (Resets and the ring), the specification the scheme (Clocks,
resets and test). We make it as a functional ECO on the repaired block's
routed and filled layout, so its placement, clock tree, power grid and
routing stay as they are outside the change.

The feeder's ``write_select`` and ``write_address`` and the register file's
``code_data`` follow the ring's word and hold it while ``write_pending`` is
set, from the first cycle of a write's request to the cycle after its grant.
None of them takes a reset while it holds, and ``write_pending`` itself has no
reset and reads only registers that change at clock edges. ``sram_write``,
loaded at the grant, is the one bit that a reset can decide. The write is
granted in the same cycle as before, so the ring's access times are those of
the repaired block.

Release 1.2.2's RTL, bench and model stay as they are. ``make
code-write-source`` copies them to ``build/eco/code_write`` and applies the
record number's and the repairs' patches, then these:

.. list-table::
   :header-rows: 1

   * - Patch
     - Change
   * - ``rtl.patch``
     - The held write registers and ``write_pending`` in the feeder, the
       SRAM pins from them, the hold of ``code_data`` in the register file,
       and the two lines between them (``code_next``, ``code_hold``).
   * - ``tb.patch``
     - The ``code_reset`` run: ``rst_n`` asserted at every ``clk`` cycle and
       at quarter cycles round a code SRAM write while the feeder is busy,
       with the written word checked whole or unchanged and every other word
       of the six SRAMs read back over the ring; and the longest time to done
       of code SRAM writes against the interface document's bound.
   * - ``async_address.patch``
     - Not applied to the build. A bad copy of the RTL whose write address
       is cleared asynchronously, on which ``code-write-reset-selftest``
       must see ``code_reset`` fail.

How it is built
---------------

.. list-table::
   :header-rows: 1

   * - Step
     - Make target
     - What it does
   * - Synthesis
     - ``code-write-synth``
     - The patched RTL through the project's synthesis script and settings.
   * - Start check
     - part of ``code-write-eco``
     - The repaired block, rebuilt by ``repairs-final`` and ``repairs-gds``,
       must have the SHA-256 of the repaired block's GDS (``start.sha256``,
       from the hand-off manifest of R34). ``code-write-start-selftest`` shows
       it failing on release 1.3's GDS.
   * - Plan
     - part of ``code-write-eco``
     - ``scripts/eco_cones.py`` against the repaired block's synthesized
       netlist, with ``--start-names`` (registers keep the names that the
       routed start gives them), ``--support``, ``--reuse`` and ``--gates``
       (``code_data`` takes a mux beside each register that keeps its value
       while ``write_pending`` is set, and ``sram_write`` an AND gate on its
       old data net and ``write_pending``).
   * - ECO stage
     - ``code-write-eco``
     - ``flow/run_eco_function.tcl`` with the prefix ``cwrite`` for new cells
       and nets. The new registers' reset pins join the tie tree of the
       registers without a reset.
   * - Hand-off files
     - ``code-write-final``, ``code-write-gds``
     - DEF, netlist, SDC, SPEF and LEF, then the GDS merged and filled.
   * - Sign-off
     - ``signoff run signoff/sunfish_trk_code_write.toml``
     - The specification's limits, the frozen table against the repaired
       block's ``final.def`` and the ECO's own goals.
   * - Own checks
     - ``own-checks-code-write``
     - The top's own checks on the changed block, the ECO's fill and
       exceptions, the code SRAMs' input sources and their writes on both
       netlists (``scripts/check_sram_inputs.py``,
       ``scripts/check_code_writes.py``), the record number's wrap on both
       netlists, and the ``commands`` and ``code_reset`` runs at 72
       channels.
   * - Failing cases
     - ``code-write-checks-selftest``, ``code-write-reset-selftest``
     - Each own check on a bad input: the start check on another GDS, the
       fill and exception checks on a changed layout and table, the write
       check on the repaired block's netlist and on
       ``tests/cases/code_writes``, and ``code_reset`` on the bad RTL copy.

The write check
---------------

A simulation without delays cannot show a write split by a reset, so
``scripts/check_code_writes.py`` proves the scheme on the gate netlist. For
each code SRAM it looks for a register bit that turns the write enable off,
and shows that with the bit set every SRAM input comes from registers
without an asynchronous clear or set, that a pending register without one
holds the bit's data input at 0 while it is clear, that the bit's data input
is 0 once the reset is asserted, and that while the pending register is set
no reset, no asynchronously cleared register, no latch and nothing
unclassified reaches the data input of a register that feeds the SRAM.
Values go through each cell's Liberty function in three values, so a
constant at a controlling input hides what lies behind it, and registers
that change only at clock edges are tried at both values where they still
matter. ``test_mode`` and ``scan_en`` are held at 0, as in the functional
mode. Clock pins are not traced, a register in another clock domain counts
as one that changes at edges, and input ports other than the resets are not
judged.
