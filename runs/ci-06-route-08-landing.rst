Landing checks on route-08
==========================

``.ci/run`` in a fresh clone at 33667c5 (flow 137d78d) with an empty home, eight threads: 31 of 31
steps passed in 1,405 s. The flow repeated route-08 exactly: core_clk +1.1 ps at SS, hold +9.5 ps
or better at FF in func and shift, no router marker and no wiring fault, with ``signoff/pending``
empty. ``make clocks`` passed every limit (core_clk 373.6 ps and 56.7 ps at SS). Clock tree 370 s,
routing 656 s. Equivalence of the routed netlist to the RTL proved; scan flush through all 32 chains
and the four-state reset check pass on the routed netlist; the planted faults of the floorplan,
clock, route, scan and reset checks are found, the route check's now with a shift-mode hold miss.
Sign-off's function checks in CI: bench 19 of 19 items, coverage, mutants; its early checks:
placement, exceptions, constrained, sdc.

An earlier run at 513a96c (route-07's flow and pending) passed 31 of 31 in 1,334 s and repeated
route-07 exactly (+0.7 ps, 0 markers).
