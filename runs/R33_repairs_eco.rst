R33: the repairs' functional ECO on release 1.3's routed block
==============================================================

Two faults of release 1.3 needed changes to the RTL, and the block is laid
out, so both were made as one functional ECO on release 1.3's routed and
filled block (``eco/repairs``), judged by ``signoff/sunfish_trk_repairs.toml``.
The tile and release 1.2.2's RTL, bench and model are untouched.

- Refused starts written back to back to a running channel held off its dump
  read, since every visit that took a command skipped the read and the
  register file queues the next command as soon as the last one is applied.
  On release 1.3's RTL the new ``commands`` run loses the dumps of two epochs
  of channel 48 at 72 channels (no record, no number, no drop counted, and
  the next record's words differ from the model), and at 24 channels with
  seven refused starts an epoch. It fails with ``no record of the epoch at
  sample 12684 within 7008 cycles`` (72 channels) and ``at sample 8591 within
  2400 cycles`` (24).
- The registers that drive a code SRAM's enable, write, address and data were
  cleared asynchronously by ``rst_n``, which can reach the SRAM inside its
  setup and hold window. No simulation shows it; ``scripts/check_sram_inputs.py``
  fails release 1.3's netlists with 79 sources whose clear is live
  (``sram_address``, ``sram_enable``, ``sram_write``, ``code_data``).

The build started from release 1.3's block rebuilt on this machine, whose GDS
had release 1.3's SHA-256 (``1ce092c0...``, the R32 hand-off), and release
1.2.2's top GDS equal to R29's (``4c3274fb...``).

The plan
--------

The register names of the patched synthesis carry another kind's suffix where
the reset moved to the data input (``$_DFFE_PP0P_`` becomes ``$_DFFE_PP_``),
so the first plan stopped on 79 registers it could not find; ``--renamed``
matches them. The engine's change differs from release 1.3 on a few values in
ten thousand of its leaves and the random values of the plan missed it;
``--support`` counts an endpoint whose cone reads other leaves as changed.

.. list-table::
   :header-rows: 1

   * - Plan
     - Patch cells
     - Outcome
   * - Cones copied whole
     - 1,352
     - 1,367 cells added, 324 removed, 2,592 nets routed again; setup -1.68
       ns at the edit, and repair stopped short (not taken further)
   * - Nets of the start taken by random value
     - 377
     - setup -3.05 ns at the edit: weak copied gates on long wires into the
       SRAM enables
   * - One gate a register on its old data and reset nets (``--gates``)
     - 168
     - setup +0.352 ns at the edit; sign-off's equivalence failed on
       ``u_engine.channel[5]``
   * - Reused nets proved over every assignment of at most 20 leaves
     - 225
     - equivalence passes; setup +0.157 ns, the start window's comparison in
       the engine's copied cone
   * - The engine's decision written as "active and no stop queued"
     - 207
     - the run below

Random values had matched 226 nets of the patched netlist to nets of the
start that differ on 2 of 4,096 assignments of their leaves; the channel
counter's was one of them. The last RTL gives the same values as the one
before it, since a start on an active channel is always refused.

Two more stops on the way: a new gate and its output net both named
``repair_gate_0`` made sign-off's netlist reader refuse the layout (the net
is now ``gate_N_out``), and the first whole run found no typical view of the
tile, which ``make signoff`` builds and this working build had not yet.

The ECO stage
-------------

``make repairs-final repairs-gds`` on commit ``5812241``: the stage took
about 40 s, the GDS merge and fill about 3 minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO stage
     - Sign-off
   * - Patch cells (79 and-gates, 79 tie cells, 49 copied)
     - 207
     -
   * - Cells added, fill left out (the patch and 7 repair buffers)
     - 214
     - 214 (``cells_added``, goal at most 414)
   * - Cells removed, resized, moved
     - 10, 0, 0
     - 10, 0, 0
   * - Fill taken out, fill added in the gaps
     - 295, 349
     - not counted
   * - Nets routed again
     - 414
     - 521 (every net whose wires changed)

Sign-off
--------

The whole run of ``signoff/sunfish_trk_repairs.toml`` with ``--record``
(``-j 12``, 52 minutes, DRC with the kit's extra rules and density):

.. code-block:: text

   PASS  bench        14 of 14 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  coverage     3 of 3 items passed    (lines 99.38%, branches 98.83%)
   PASS  mutants      2 of 2 items passed    (27 of 30, 19 of 20)
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  frozen       9 of 9 items passed
           note: placement: frozen.except allows 10 changes
   PASS  slack        48 of 48 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed, 1653 s
   PASS  goals        9 of 9 items passed
   SIGNOFF PASS sunfish_trk_repairs: 31 passed; not applicable: rebuilt, faults, record

The bench's runs took 21.1 s in all. The mutants that survive are release
1.2.2's four (the dump clock gate's clock inverted, a merge command bit, the
dump capture's missing reset, the readout's active flag).

The own checks (``make own-checks-repairs``) passed: scan through all 16
chains (31,670 flops), four-state reset, flat timing (setup +0.351 ns, hold
+0.071 ns), models within 19 ps of flat, the targets (``clk`` insertion 2.458
ns, register skew 0.442 ns), the floorplan (175 of 175 items), fill (taken out
295, added 349), exceptions (10 of 10), the code SRAMs' input sources on both
netlists (0 of 79 with a live clear), the record number's wrap on both
netlists, and the ``commands`` run at 72 channels (longest wait 6,495 cycles
of 7,008). Their failing cases (``repairs-checks-selftest``,
``repairs-commands-selftest``) failed their bad inputs.

Against release 1.3
-------------------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off's unless noted)
     - R31 (release 1.3)
     - R33
   * - Setup, slow (func)
     - +0.376 ns
     - +0.375 ns
   * - Hold, fast (worst: removal in shift)
     - +0.077 ns
     - +0.077 ns
   * - Hold, fast (func)
     - +0.083 ns
     - +0.083 ns
   * - Wire length
     - 2,880,868 um
     - 2,888,412 um
   * - Placed cells, cell area
     - 28,214, 519,739 um2
     - 28,418, 521,498 um2
   * - Power on the workload (typical)
     - 267.1 mW
     - 267.1 mW
   * - Static IR drop, VDD and VSS
     - 0.664%, 0.525%
     - 0.664%, 0.525%

The stricter copy of the kit's antenna deck (the integration notes, Antennas)
found no marker in this run's GDS (15 minutes).
