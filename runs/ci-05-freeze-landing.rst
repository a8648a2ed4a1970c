Landing checks at the RTL freeze
================================

``.ci/run`` in a fresh clone at 84bab01 with an empty home, eight threads: 31 of 31 steps passed in
1,061 s (17 min 42 s wall). The flow repeated route-06d exactly: placed core_clk +10.8 ps, 5
router markers and no wiring fault, each listed in ``signoff/pending`` with the flow's own slack
row for core_clk's -7.6 ps at one end. The function step now also runs sign-off's coverage check:
99.874% of lines (1,584 of 1,586) and 99.336% of branches (598 of 602). Mutants 26 of 30 and 17 of
20 (one more proved equivalent); the bench's 12 runs pass. Equivalence of the routed netlist to the
RTL proved; scan flush through all 32 chains and the four-state reset check pass on the routed
netlist, and the planted faults of the floorplan, clock, route, scan and reset checks are found.
