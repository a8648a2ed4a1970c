Clock tree trials against the insertion budget
==============================================

After route-03, core_clk reaches its latest register 421.9 ps after the pin at SS (midway between
early and late arrival, extracted), against 380 ps, and its skew is 61.0 ps against 60. Each trial
below changed one thing in ``flow/cts.tcl`` on the place-10 placement (RTL e657282) and was judged
by ``scripts/clock_latency.tcl`` and ``scripts/check_clocks.py``, first on the placement estimate
and, where it looked no worse, after ``flow/route.tcl``. Four threads each.

.. list-table:: core_clk at SS
   :header-rows: 1

   * - tree
     - estimate: insertion, skew
     - routed: insertion, skew
     - note
   * - as committed (SLVT buffers 4f to 16f, ICGx4 gates)
     - 384.6 ps, 34.4 ps
     - 421.9 ps, 61.0 ps
     - 0 router violations, every clock met
   * - gates cloned (``-clone_clock_gates``)
     - 384.6 ps, 34.4 ps
     -
     - no gate was cloned
   * - non-default rule on every level (``-apply_ndr full``)
     - 384.6 ps, 34.4 ps
     - stopped at global route
     - 2,082 tracks of overflow, core_clk -147.2 ps
   * - buffers 8, 12f and 16f only (kept)
     - 377.8 ps, 36.1 ps
     - 418.2 ps, 56.0 ps (53.8 ps at FF)
     - 3,832 hold cells after the tree, against 4,093; 0 router violations, core_clk +0.8 ps
   * - sink clusters of 30 within 50 um
     - not measured
     - 427.1 ps, 66.5 ps
     - one router violation
   * - gates of eight times the drive (ICGx8DC)
     - not measured
     - 421.2 ps, 71.3 ps (63.4 ps at FF)
     - clock pin slew 87 ps
   * - ``repair_clock_tree`` on the routed tree, skew bound 45 ps, two rounds
     -
     - 421.9 ps, 61.0 ps
     - the core_clk round was undone (its setup fell to -18.1 ps)

The smaller buffer list is kept: it brings the skew within 60 ps at both corners. None of the trials gives the 42 ps the insertion budget asks. The latest path (route-03) spends 221 ps in seven
trunk levels before the first gate and about 80 ps behind each of the two gates it passes (the
gate, a BUFx24 that the tree builder puts behind every gate, and a leaf buffer); wires add 5 to 17
ps a level. What is left to try: a trunk of its own from the pin toward the middle of the block,
whose south edge holds the clock pin 400 um from the north registers; fewer levels of gating on the
bank and ingress registers; and, with the chip, the budget itself.
