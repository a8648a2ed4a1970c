Checks of a landing, timed
==========================

``make test`` runs every check of a landing as a step of its own and ends with the count of passed
and failed steps. It was run as CI runs it: ``.ci/run`` in a fresh clone at 5089e5b, with an empty
home folder, on the shared machine with other work running.

.. list-table::
   :header-rows: 1

   * - step
     - verdict
     - time
   * - 12 unit benches, one after another
     - all pass
     - 1 s or less each
   * - testbench with mutants (lock, design, bench, mutants)
     - fail
     - 836 s
   * - synthesis
     - pass
     - 56 s
   * - floorplan
     - pass
     - 11 s
   * - placement, with the global route for the record
     - pass
     - 218 s
   * - early sign-off on the placed DEF
     - pass (SIGNOFF PARTIAL)
     - 540 s
   * - floorplan and scan check
     - pass
     - 22 s
   * - the same check on the planted faults, expected to fail on each
     - pass
     - 22 s
   * - equivalence of the placed netlist with the RTL
     - pass
     - 75 s

The whole run took 841 s (14 minutes) against the aim of 30. The testbench and its mutants run
beside the flow, and the early run and the equivalence beside the checks, so the longest chain is
the flow and the early run (825 s) next to the mutants (836 s).

The one failure is real: the mutants check caught 25 of the 30 mutants drawn over all modules
(83.3%, at least 85% needed). A new survivor in the register block, the phase condition of the
interrupt request inverted (``rtl/pbuf_csr.sv``, line 278), joined the four survivors of the run
before 0968d66, which had passed with 26 of 30. The control-logic draw passed. The survivors are
for the testbench to answer.

Each step was also seen to fail on a bad input: a unit bench whose file list lacks a module it
instantiates (the step reports the missing module), a unit bench with a planted ``$error`` (the
step fails with the error line), and the floorplan and scan check on the planted faults of
``tests/cases/placement_faults``, which fails on all six as the step expects.

The early run was seen to fail too. With the output delays of ``cfg_phase`` deleted and a false
path to a pin that does not exist added to the shared constraints, it ended in SIGNOFF FAIL after
587 s::

  FAIL  exceptions   2 of 3 items passed, 583 s
          fail paths: 1 of 11 exceptions match no path in any mode: set_false_path at constraints/common.sdc:120
  FAIL  constrained  15 of 19 items passed, 585 s
          fail endpoints/func: 1 endpoints are unconstrained: cfg_phase
  FAIL  sdc          22 of 24 items passed, 587 s
          fail read/func: constraints/common.sdc:120: pin 'u_nothing/D' not found

On the RTL at be6a054 the same command took 889 s, again with every step passing but the mutants
(24 of 30 caught).
