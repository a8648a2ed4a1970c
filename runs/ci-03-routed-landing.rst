Checks of the landing at d32ad83
================================

``.ci/run`` in a fresh clone at d32ad83, with an empty home folder, on the shared machine with other
work running: 30 steps passed and none failed, in 940 s (16 minutes). Later commits change only
the README and runs/.

- The twelve unit benches; the testbench with its mutants (lock, design, bench 19 of 19 items,
  mutants both draws passed; 937 s).
- Synthesis (46 s), floorplan, placement (73 s), the floorplan and scan check and its seven planted
  faults, early sign-off on the placed DEF (540 s).
- The clock tree (118 s) and routing through detailed routing on M1 to M7 (584 s).
- The routed layout's checks: the route check (79 router violations and 5 wiring faults, both
  listed in signoff/pending; no negative slack at SS or FF), the clock check (core_clk insertion
  383.4 ps at SS, listed; skew 46.6 ps SS and 35.8 ps FF; every ingress bit within its window;
  SLVT 12.0%), the equivalence check proving the routed netlist equal to the RTL, the scan flush
  through all 32 chains and the four-state power-up, each with its planted faults found.

The routed figures equal those of route-04, built from the same commits in another tree: the flow
repeats exactly at eight threads.
