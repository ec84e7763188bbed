Record number ECO
=================

Release 1.3 numbers the measurement records: word 3 bits [15:0] carry the
number of records that the engine closed since ``rst_n`` was released, as the
interface document gives it (Measurement port, Record number). We make the
change as a functional ECO on the routed top of release 1.2.2, so the signed-off
placement, clock tree, power grid and routing stay as they are outside the
change, and the tile is not touched.

The locked RTL, bench and reference model of release 1.2.2 stay as they are,
and ``make`` still rebuilds release 1.2.2's databases from them. The change is
a set of patches that ``make eco-source`` applies, in this order, to a copy in
``build/eco/record_number``:

.. list-table::
   :header-rows: 1

   * - Patch
     - Change
   * - ``rtl.patch``
     - One 16-bit counter in the loop engine. It advances at the record's last
       step, written or dropped, and word 3, formed in that step, carries its
       value from before the advance. It is reset with every other ``clk``
       register.
   * - ``model.patch``
     - The reference model numbers every record it closes, dropped records
       included, and can start from a given number.
   * - ``tb.patch``
     - The bench compares every record's number with the model and adds the
       runs of the record number.

How it is built
---------------

.. list-table::
   :header-rows: 1

   * - Step
     - Make target
     - What it does
   * - Sources
     - ``eco-source``
     - Copies ``rtl/``, ``model/`` and ``tb/`` and applies the patches; a patch
       that does not apply stops the build.
   * - Synthesis
     - ``eco-synth``
     - The patched RTL through the project's synthesis script and settings.
       This netlist is the changed block's synthesized netlist for sign-off.
   * - Start check
     - part of ``eco-top-record-number``
     - The rebuilt top's GDS must have the SHA-256 of release 1.2.2's, from
       the hand-off manifest of R29 (``start.sha256``).
       ``eco-start-selftest`` shows it failing on another GDS.
   * - Plan
     - part of ``eco-top-record-number``
     - ``scripts/eco_cones.py`` finds the changed endpoints and lists the
       patched netlist's cone of each one.
   * - ECO stage
     - ``eco-top-record-number``
     - ``flow/run_eco_function.tcl`` on the routed top database. It saves a
       database after each step (``eco_netlist``, ``eco_place``,
       ``eco_repair``, ``eco``).
   * - Hand-off files
     - ``eco-final``, ``eco-gds``
     - DEF, netlist, SDC, SPEF and LEF of the changed block, then its merged
       and filled GDS, as for the top.

The ECO stage
-------------

Synthesis gives new gate and net names to the whole netlist, so the plan
compares the two synthesized netlists by function. Both are evaluated on the
same random values at their registers, macro outputs and input ports, and an
endpoint (a register or macro input, or an output port) is changed if its
value differs, if its cone reaches a new register, or if only the patched
netlist has it. The cone of each changed endpoint is copied whole, down to
registers, macro outputs and ports, which the database finds by name, since
registers keep their names. Random values can miss a change that few inputs
show; the equivalence of the changed block with the patched netlist and with
the patched RTL would then fail.

In the database the stage then:

- creates the copied cells (``eco_`` and the synthesized name) and the new
  flops under their own names, as scan flops, and connects the changed
  registers' data pins to their new cones;
- removes every cell that is left without a load, back to the first cell that
  still drives something, with the antenna cells on its nets, and lists them
  (``eco.removed.txt``);
- places each new cell at the mean of the pins it connects to and legalizes
  the new cells with every standing cell locked. The fill is taken out round
  the new cells in a window that doubles until the legalizer finds room, and
  put back wherever no new cell stands;
- groups the new flops, at most eight, on new leaf buffers of the clock tree,
  each hung from the nearest branch that drives leaf buffers and has room for
  one more load. No existing clock cell or sink changes;
- joins each new flop's reset and scan enable to the nearest net of the same
  tree and polarity with a load to spare, within the library's fanout limit of
  eight;
- stitches the new flops into the ``clk`` chain (12 to 14) that passes
  nearest, after the flop nearest to them, so that no chain gains a new end;
- repairs setup, hold, slews, loads and fanout with every standing cell and
  every untouched net held as it is, and legalizes repair's cells as above;
- routes the touched nets again in full, fills the gaps that are left
  (``ECO_FILL_``) and runs the detailed router.

TopMetal1 and TopMetal2 carry only the power grid, which the stage does not
touch.
