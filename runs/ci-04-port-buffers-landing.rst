Checks of the landing at fc3a27b
================================

``.ci/run`` in a fresh clone at fc3a27b, with an empty home folder, on the shared machine with
other work running: 31 steps passed and none failed, in 916 s. Later commits change only
documents and runs/.

New since ci-03: the memory views for sign-off's power (``make views``, made once before the
steps that read the sign-off configuration), and the flow with port buffers (route-05). The
routed layout equals route-05's: 6 router violations and no wiring fault, listed; no negative
slack at SS or FF on the router's extraction; core_clk insertion 394.3 ps at SS, listed; skew
52.2 ps. The testbench passed its 12 runs and both mutant draws; early sign-off on the placed DEF
passed; the equivalence check proved the routed netlist equal to the RTL; the scan flush, the
four-state power-up and every planted-fault case passed.
