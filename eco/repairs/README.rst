Repairs ECO
===========

The repaired block is release 1.3's routed block with two changes of function:
a refused channel command no longer takes the channel's visit, so the engine
reads every dump of an active channel within one round, and the registers
that drive a code SRAM's inputs change only at clock edges. The interface
document gives both rules (Loop engine; Resets and the ring). We make them as
one functional ECO on release 1.3's routed and filled block, so its placement,
clock tree, power grid and routing stay as they are outside the change.

The repaired block is the start of the code SRAM writes' ECO
(``eco/code_write``), whose changed block is the one handed off. ``make
signoff`` and CI build the repaired block but no longer sign it off or run
its own checks; they did up to commit ``a5ab527``.

Release 1.2.2's RTL, bench and model stay as they are. ``make repairs-source``
copies them to ``build/eco/repairs`` and applies the record number's patches
(``eco/record_number``), then these:

.. list-table::
   :header-rows: 1

   * - Patch
     - Change
   * - ``rtl.patch``
     - The engine's visit decision reads and closes the dump in a visit whose
       command is refused. The code feeder's ``sram_enable``,
       ``sram_write`` and ``sram_address`` and the register file's
       ``code_data`` take their reset at a clock edge instead of
       asynchronously.
   * - ``tb.patch``
     - The ``commands`` run: refused starts written back to back to a running
       channel after each of its epochs, with every record checked against
       the model and against the one-round bound.

How it is built
---------------

.. list-table::
   :header-rows: 1

   * - Step
     - Make target
     - What it does
   * - Synthesis
     - ``repairs-synth``
     - The patched RTL through the project's synthesis script and settings.
   * - Start check
     - part of ``repairs-eco``
     - Release 1.3's block, rebuilt by ``eco-final`` and ``eco-gds``, must
       have the SHA-256 of release 1.3's GDS (``start.sha256``, from the
       hand-off manifest of R32). ``repairs-start-selftest`` shows it failing
       on release 1.2.2's GDS.
   * - Plan
     - part of ``repairs-eco``
     - ``scripts/eco_cones.py`` against release 1.3's synthesized netlist,
       with ``--renamed`` (a register that moves its reset to the data input
       gets another suffix from synthesis), ``--support`` (the engine's change
       shows on few input values but widens the cone), ``--reuse`` (nets of
       the routed start are taken by value) and ``--gates`` (each register's
       new data input is one gate on the old data net and the old reset net
       beside it, and its reset pin gets a tie cell of its own).
   * - ECO stage
     - ``repairs-eco``
     - ``flow/run_eco_function.tcl`` with the prefix ``repair`` for new cells
       and nets.
   * - Hand-off files
     - ``repairs-final``, ``repairs-gds``
     - DEF, netlist, SDC, SPEF and LEF, then the GDS merged and filled.
   * - Sign-off
     - ``signoff run signoff/sunfish_trk_repairs.toml``
     - The specification's limits, the frozen table against release 1.3's
       ``final.def`` and the ECO's own goals.
   * - Own checks
     - ``own-checks-repairs``
     - The top's own checks on the changed block, the ECO's fill and
       exceptions, the code SRAMs' input sources on both netlists
       (``scripts/check_sram_inputs.py``), the record number's wrap on both
       netlists and the ``commands`` run at 72 channels.
   * - Failing cases
     - ``repairs-checks-selftest``, ``repairs-commands-selftest``
     - Each own check on a bad input, and the ``commands`` run on release
       1.3's RTL at 24 and 72 channels.
