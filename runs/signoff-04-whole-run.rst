Sign-off runs on route-06d, route-07 and route-08
=================================================

Sign-off 1.6d. Each run read the layout that ``make final`` had built in its checkout; the whole
runs ran in a second checkout of the commit named, on a copy of the build folder, while the flow
went on in the first.

signoff-04a: the kit's deck alone on route-06d
----------------------------------------------

``signoff run --only drc -j 10`` at f72e465 on route-06d's GDS: 2,194 s, 219 of the die's 1,092
windows. OPEN, 3 of 4 items: rule V0.M1.AUX.3 twice, at (231.85, 67.64) in an XNOR2x2 and at
(10.02, 23.62) in an XOR2x2, where the router's M1 and a VIA12 over the cell's pin widen the M1
over the cell's V0. Markers of the 17 rules that stock blocks break too (204,489) are not judged.
With ten windows at a time a window took about 80 s; in signoff-03b, two at a time beside the
other checks, 20 windows had finished in three hours.

signoff-04b: whole run on route-07, stopped
-------------------------------------------

``signoff run -j 3 --record`` at 04c49a0 on route-07, stopped after 80 minutes when route-08 was
ready. Passed: lock, size, structure, design, placement, grid, equiv, crossings. lvs FAILED with 7
of 8 items: its layout items all passed, and the one failure was the pending row of route-06d's M5
short, under which nothing failed any more ("remove the row"). Timing reports that had been
written, worst over the path groups: func setup +0.1 ps SS, +115.7 ps TT, +153.7 ps FF; func hold
+15.6 ps SS, +7.2 ps TT, +1.4 ps FF; shift setup +188.9 ps SS, hold +15.3 ps SS. The rows of
``signoff/pending`` that described route-06d were then taken out (137d78d).

signoff-04c: whole run on route-08
----------------------------------

``signoff run -j 4 --record`` at 137d78d on route-08 (``signoff/pending`` empty), started 22:32.

Stopped after 2 hours 46 minutes with no verdict. Passed, with none failed: lock, size, structure,
design, equiv, placement, grid, coverage, lvs (7 of 7 items), bench (19 of 19), crossings, rtl,
electrical (13 of 13), parasitics, slack (42 of 42), corners (11 of 11), power, ir, macros (19 of
19). N/A: rebuilt, frozen, antenna (the kit has no antenna rules). Not finished: drc (69 of
219 windows), routing, clocks, sdc, constrained, exceptions, mutants, gatesim, goals, faults,
record; runs/signoff.csv was therefore not written. The deck's windows share the four job slots
with the other checks and got about one of them while the timing, routing and gate-level checks
ran.

.. list-table:: Worst slack in sign-off's extraction (least over the path groups of each report)
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
   * - func SS
     - +0.1 ps, ``u_csr.read_address[5]`` (cfg_clk) into ``u_csr.read_data_core[3]``
     - +24.9 ps
   * - func TT
     - +92.9 ps
     - +14.9 ps
   * - func FF
     - +131.5 ps
     - +6.4 ps, ``g_bank[1].u_bank.slot_data[483]`` into ``g_bank[2].u_bank.slot_data[769]``
   * - shift SS
     - +284.7 ps
     - +24.9 ps
   * - shift TT
     - +367.9 ps
     - +14.9 ps
   * - shift FF
     - +415.4 ps
     - +6.4 ps

Static drop with the bump sources (``ir``): 0.88% on VDD (6.13 mV worst, 351 source points) and
0.87% on VSS (6.07 mV, 324 points), against 2%.

signoff-04d: the kit's deck alone on route-08
---------------------------------------------

``signoff run --only drc -j 8`` at 137d78d on route-08's GDS, beside signoff-04c: PASS, 3 of 3
items, 2,221 s, 219 of 1,092 windows; 202,037 markers of the 16 rules that stock blocks break too
are not judged. With the router's wires off M1, none of those windows has a V0.M1.AUX.3 marker, where route-06d
had two.
