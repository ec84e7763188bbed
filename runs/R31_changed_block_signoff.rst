R31: whole sign-off of the changed block, with its record
=========================================================

The changed block of R30 (``final.def``, ``final.gds`` and the patched
synthesis of the ECO's build) ran the whole sign-off of its own
configuration with ``--record``, not ``--release``, on commit ``bde1e53``
(``-j 12``, 62 minutes). The bench copy ran on the patched RTL and, in gate
simulation, on the ECO's synthesized and routed netlists.

.. code-block:: text

   PASS  bench        13 of 13 items passed
           note: the runs took 42 s in all; over 40 s makes gatesim and mutants slow
   PASS  gatesim      18 of 18 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  frozen       9 of 9 items passed
           note: placement: frozen.except allows 26 changes
           note: clock_tree: frozen.except allows 18 changes
   PASS  slack        48 of 48 items passed
   PASS  drc          3 of 3 items passed, 3691 s
   PASS  lvs          12 of 12 items passed
   PASS  goals        9 of 9 items passed
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sunfish_trk_record_number: 31 passed; not applicable: rebuilt, faults, record

DRC ran with the kit's extra rules and density, since this was not a
release run. The goals hold: cells moved 0, cells added 135 of at most 262,
the die 3,716.16 by 1,858.08 um, under 7,000,000 um2, and the loop closure
at 34 cycles. Coverage is 99.4% of lines and 98.8% of branches; the mutant
draw caught 27 of 30 and 19 of 20, with the four survivors of release 1.2.2
and none in the new logic, which the own mutant run covers (22 of 22
killed). The bench's runs took 42 s together on a loaded machine (31 s
alone), over the 40 s that sign-off advises; the note slows gate simulation
and mutants and fails nothing.

The figures equal R30's: setup +0.376 ns, hold +0.077 ns, power 267.1 mW,
wire length 2,880,868 um. The block's record in ``runs/signoff.csv`` is
this run's.
