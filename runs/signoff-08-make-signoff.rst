Sign-off run signoff-08: make signoff from a clean checkout on the mended RTL
=============================================================================

``make signoff`` in a fresh clone of 8d3b4cb with an unmodified working tree and an empty build
folder, beside the project's locked limits, so that ``lock`` compared them. 8d3b4cb holds the five
mends of release 1.0's defects (``irq`` masked through the cfg reset, the credit bound over all
channels, kept chunks of drops that return no credits, the chain walk with several reads in flight
and six pop contexts, and the hand-off LEF with the keep-out open). The flow rebuilt the layout from
the committed files (synthesis at 08:24 UTC on 2026-12-24), then ``make signoff`` ran ``make clocks
capture-skew``, ``signoff run -j 5 --record`` (sign-off 1.6d) and ``make route-check scan-flush
reset-x``; it ended at 11:43 UTC with exit status 2. Every line the command printed, and the worst
setup and hold paths, are in `signoff-08-excerpt.txt <signoff-08-excerpt.txt>`_.

Verdict: **SIGNOFF FAIL**, 27 checks passed; failed: mutants, faults; not applicable: frozen (the
configuration freezes nothing), antenna (the kit has no antenna rules), rebuilt (no committed view
is listed), levels (one flat level), record (this run wrote runs/signoff.csv).

- ``mutants``: 25 of 30 over all modules (83.3%, at least 85 needed) and 16 of 20 in control logic
  (80%, at least 70). Survivors 0, 11, 15, 21, 27 and 101, 105, 106, 107. Draw 11 (the header
  bound's sum with bit 4 stuck at 0) is caught by the header move added to run ``banks`` after this
  run (99d6536); a run of the mutant check alone at 1880e27 gave 26 of 30 and 16 of 20.
- ``faults``: 12 of 16 planted faults caught; the other four are errors because their commands
  failed without the fault. Three run the clock check, which failed on the core_clk insertion
  below before signoff/pending listed it; one runs the floorplan check without signoff/pending, so
  the listed utilization failed it. The fault entries were mended after the run (1880e27 lists the
  insertion, d29fcc3 passes signoff/pending to the floorplan check).

.. list-table:: Worst slack in sign-off's extraction (least over the path groups of each report)
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
   * - func SS
     - +6.6 ps
     - +20.5 ps
   * - func TT
     - +106.6 ps
     - +12.2 ps
   * - func FF
     - +134.4 ps
     - +3.0 ps
   * - shift SS
     - +274.0 ps
     - +20.5 ps
   * - shift TT
     - +378.1 ps
     - +12.2 ps
   * - shift FF
     - +425.4 ps
     - +3.0 ps

Other figures of this run (runs/signoff.csv was written by its ``--record`` and is not edited):

- 154,347 synthesized cells, 51,022 registers, 186,117 placed cells, cell area 33,349.9 um2, die
  105,675 um2 (256.986 x 411.210 um), wire length 2.514 m, router violations 0.
- Static drop with the bump sources (``ir``): 1.02% (7.13 mV), against 2% a rail.
- Power 204.7 mW (``power``), of which 72.4 mW in the memories as their Liberty states.
- ``routing``, ``drc`` (3 of 3 items on 219 of 1,092 windows) and ``lvs`` (7 of 7) passed.
- Coverage 99.88% of lines, 99.24% of branches; the testbench's 12 runs and gate-level simulation
  passed; line rate 100%.

The project's checks in the same run: ``make clocks`` failed on one target, core_clk insertion at
SS, 384.9 ps against 380 (bank 2's slot registers behind their clock gate; FF 266.1 ps; skew 53.8
ps SS and 39.4 ps FF; every other clock target passed; SLVT 16.1% of 186,117 cells). Capture skew of
all 1,088 ingress bits passed (-78.9 to +0.5 ps SS, -55.1 to -3.8 ps FF); the route check over 33
clock corners, the scan flush of 32 chains (1,777 to 1,778 flops in chains 4 to 31) and the reset
simulations of the RTL and the netlist passed. The floorplan check, which ``make signoff`` does not
run, lists utilization at 59.27% against 58%: the outline stays that of the RTL freeze.

The insertion miss led to the clock tree trials of cts-04.
