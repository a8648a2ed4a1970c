Checks of the landing at 6a551a7
================================

``.ci/run`` in a fresh clone at 6a551a7, with an empty home folder, on the shared machine with other
work running: 20 steps passed and none failed, in 998 s (17 minutes).

The twelve unit benches, synthesis (148,527 cells), floorplan, placement, the floorplan and scan
check with its six planted faults, early sign-off on the placed DEF (SIGNOFF PARTIAL, 668 s) and
the equivalence of the placed netlist with the RTL (55 s) all passed. The testbench passed its 12
runs (bench 19 of 19 items). The mutants check caught 25 of the 30 mutants drawn over all modules
(85% needed) and passed its control-logic draw; it stands in signoff/pending, so the function step
ended SIGNOFF PARTIAL with mutants open:

    OPEN  mutants      1 of 2 items passed, 991 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

The survivors are the ingress drop queue's free index, bit 40 of the chunk free list, the register
block's interrupt-request phase, the egress issue stage's busy term and the done arbiter's
fairness. The last two change nothing that the interface bounds.
