run,design,stage,core_clk_wns_ps,cfg_clk_wns_ps,rx_wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,core_um,utilization_pct,record
place-01,stand-in (not committed),place,-147.2,216.9,230.0,-78841,-10.1,,not routed,20649,234.3 x 374.8,60.10,place-01-bring-up.rst
place-02,RTL 4988e53,place,-150.2,73.0,204.2,-38595,-7.0,32055,not routed,32006,258.3 x 413.4,60.77,place-02-first-placement.rst
place-03,RTL 441aca1,place,-54.0,119.7,135.3,-5553,-7.3,13205,not routed,31991,260.0 x 416.1,59.96,place-03-logic-channels.rst
place-04,RTL 441aca1,place,-45.8,117.5,232.8,-3176,-6.9,14534,not routed,32047,260.0 x 416.1,60.01,place-03-logic-channels.rst
place-05,RTL a1ad018,place,-108.9,60.3,233.2,-14160,-7.2,14757,not routed,31886,259.7 x 415.5,60.02,place-04-current.rst
place-06,RTL e29cfd5 without inferred clock gates,place,-22.4,104.5,113.0,-246,-8.8,27481,not routed,32642,261.4 x 418.2,59.99,place-06-equivalence.rst
place-07,RTL 16c28e4 with clock gates on 64 bits,place,-67.2,-41.5,230.6,-5095,-6.8,7877,not routed,27709,251.7 x 402.8,59.44,place-07-clock-gates.rst
place-08,RTL bbc12f6 with 40.5 um between the bank rows,place,-22.2,286.9,233.3,-651,-6.8,4867,not routed,27725,252.2 x 403.7,59.24,place-08-bank-corridor.rst
place-09,RTL be6a054,place,-36.5,298.6,170.9,-770,-7.7,4141,not routed,29603,256.2 x 409.9,59.35,place-08-bank-corridor.rst
cts-01,RTL be6a054 (place-09 placement),cts,-33.6,140.8,276.0,-1475,5.0,,not routed,31520,256.2 x 409.9,61.30,cts-01-clock-tree.rst
route-01,RTL be6a054 (tree of cts-01),global route,-48.7,89.9,74.4,-5257,8.1,333,not routed (memory pins off the M4 tracks),,256.2 x 409.9,,route-01-first-route.rst
route-02,RTL be6a054 with the memories on the M4 track grid (copy),route,-9.4,93.1,220.4,-110,5.3,63,8,32671,256.2 x 409.9,62.47,route-01-first-route.rst
place-10,RTL e657282,place,12.2,195.7,157.7,0,-6.8,4384,not routed,29908,255.9 x 409.3,56.2,place-10-credit-returns.rst
route-03,RTL e657282 (flow 7c4b7e3),route,0.3,109.5,244.2,0,4.3,254,0,31490,255.9 x 409.3,57,route-03-first-clean-route.rst
cts-02,RTL e657282 (place-10 placement),cts trials,,,,,,,,,,,cts-02-insertion-trials.rst
signoff-01,RTL e657282 (flow 2f4651f),sign-off,,,,,,,,,,,signoff-01-first-whole-runs.rst
route-04,RTL 8db0d73 (flow 86d2050),route,0.4,111.6,302.3,0,9.5,9,79,,257.0 x 411.2,,route-04-dense-grid.rst
ci-03,d32ad83,CI through detailed route,0.4,,,0,,,79,,257.0 x 411.2,,ci-03-routed-landing.rst
route-05,RTL 8db0d73 (flow c2ce383),route,1.1,121.0,,0,8.6,7,6,,257.0 x 411.2,,route-05-port-buffers.rst
ir-01,RTL e657282 (flow 294935d),drop,,,,,,,,,,,ir-01-drop-with-bumps.rst
ci-04,fc3a27b,CI through detailed route,1.1,,,0,,7,6,,257.0 x 411.2,,ci-04-port-buffers-landing.rst
signoff-02,RTL 8db0d73 (flows 86d2050 and c2ce383),sign-off timing,,,,,,,,,,,signoff-02-timing-of-routed-layouts.rst
place-11,RTL 8db0d73 (place.tcl price of speed; route-05 floorplan),place,0.9,256.2,187.2,0,21.8,938,not routed,30181,257.0 x 411.2,56.3,place-11-price-of-speed.rst
route-06a,RTL 8db0d73 (flow 3ee4054 first part),route,4.6,140.5,265.5,0,7.3,93,93,,257.0 x 411.2,,route-06-north-memories.rst
route-06b,RTL 8db0d73 (header pin gaps 6.48 um),route,8.4,119.4,266.4,0,9.1,,71,,257.0 x 411.2,,route-06-north-memories.rst
route-06c,RTL 8db0d73 (north memories below the top edge),route,1.7,92.8,,0,6.3,91,26,,257.0 x 411.2,,route-06-north-memories.rst
route-06d,RTL 8db0d73 (flow 88b6e6b),route,-7.6,126.1,165.5,-7.6,7.0,9,5,,257.0 x 411.2,,route-06-north-memories.rst
ci-05,84bab01,CI through detailed route,-7.6,,,-7.6,7.0,9,5,,257.0 x 411.2,,ci-05-freeze-landing.rst
signoff-03a,RTL 8db0d73 (route-05's layout; flow c2ce383),sign-off (stopped after 76 min),,,,,,,,,,,signoff-03-clean-checkout.rst
signoff-03b,6c72ecd (make signoff in a fresh clone; route-06d's layout),sign-off (stopped after 3 h; drc unfinished),5.5,,,0,-4.7,9,5,,257.0 x 411.2,,signoff-03-clean-checkout.rst
route-07a,RTL 8db0d73 (shift mode in the flow; router from M1),route,-0.1,70.1,174.1,-0.1,0.5,8,52,,257.0 x 411.2,,route-07-router-from-m2.rst
route-07,RTL 8db0d73 (flow 04c49a0),route,0.7,68.7,178.9,0,6.1,8,0,,257.0 x 411.2,,route-07-router-from-m2.rst
signoff-04a,f72e465 (route-06d's layout),sign-off drc alone (-j 10),,,,,,,2 deck markers,,257.0 x 411.2,,signoff-04-whole-run.rst
route-08,RTL 8db0d73 (flow 137d78d),route,1.1,24.1,256.8,0,9.5,17,0,,257.0 x 411.2,,cts-03-skew-bound.rst
ci-06,33667c5,CI through detailed route,1.1,24.1,256.8,0,9.5,17,0,,257.0 x 411.2,,ci-06-route-08-landing.rst
signoff-04b,04c49a0 (route-07's layout),sign-off (stopped after 80 min),0.1,,,0,1.4,8,0,,257.0 x 411.2,,signoff-04-whole-run.rst
signoff-04c,137d78d (route-08's layout),sign-off (stopped; drc unfinished),0.1,,,0,6.4,17,0,,257.0 x 411.2,,signoff-04-whole-run.rst
signoff-04d,137d78d (route-08's layout),sign-off drc alone (-j 8),,,,,,,pass,,257.0 x 411.2,,signoff-04-whole-run.rst
signoff-05,83d4ce1 (route-08's layout),sign-off (whole run: SIGNOFF PASS),0.1,,,0,6.4,17,0,32152,257.0 x 411.2,,signoff-05-whole-run.rst
eco-01,adde636 (route-08's placement),ECO (routed and extracted again),5.4,62.7,196.8,0,8.1,8,0,31875,257.0 x 411.2,,eco-01-cfg-branch-and-eco.rst
signoff-06a,6af238d (eco-01's layout),"sign-off parasitics, slack, electrical",0.9,,,0,7.6,8,,,257.0 x 411.2,,eco-01-cfg-branch-and-eco.rst
signoff-06b,6af238d (eco-01's layout),"sign-off layout, logic and faults checks (goals partial)",,,,,,,0,31875,257.0 x 411.2,,eco-01-cfg-branch-and-eco.rst
signoff-07,c52844f (eco-01's layout),sign-off (make signoff from a clean checkout: SIGNOFF PASS),0.9,,,0,7.6,8,0,31875,257.0 x 411.2,,signoff-07-make-signoff.rst
release-1.0,94e26b6 (eco-01's layout rebuilt from nothing),"release: make release from a clean checkout (SIGNOFF PASS with the release bars, make handoff passed)",0.9,,,0,7.6,8,0,31875,257.0 x 411.2,,release-1.0-make-release.rst
signoff-08,8d3b4cb (mended RTL; layout rebuilt from nothing),"sign-off (make signoff from a clean checkout: SIGNOFF FAIL, mutants and faults)",6.6,,,0,3.0,,0,33350,257.0 x 411.2,,signoff-08-make-signoff.rst
cts-04,RTL 8d3b4cb (signoff-08's placement; tree without BUFx8; ECO reading port budgets on extracted wires),ECO (routed and extracted again),5.8,19.1,159.6,0,10.2,,0,,257.0 x 411.2,,cts-04-bank-gated-subtrees.rst
signoff-09,1bd4685 (cts-04's layout),sign-off (make signoff from a clean checkout: SIGNOFF PASS),8.1,,,0,9.6,,0,33509,257.0 x 411.2,,signoff-09-make-signoff.rst
cts-05,RTL d05587b (one placement; bank memories 65 ps ahead; trials of the lead and the tree bound),ECO (routed and extracted again),5.4,43.2,147.0,0,8.2,,0,,257.0 x 411.2,,cts-05-memory-lead.rst
signoff-10,07e9b3d (cts-05's flow; RTL d05587b),sign-off (make signoff from a clean checkout: SIGNOFF PASS),8.5,,,0,5.3,,0,33448,257.0 x 411.2,,signoff-10-make-signoff.rst
route-09,d8ae6fd (cts-05's tree; held inputs buffered; views time shared inputs apart),ECO (routed and extracted again),5.6,45.0,143.6,0,8.1,109,0,,257.0 x 411.2,,route-09-shared-and-held-inputs.rst
signoff-11,d8ae6fd (route-09's layout),sign-off (make signoff from a clean checkout: stopped after electrical failed),,,,,,,,,257.0 x 411.2,,signoff-11-make-signoff.rst
route-10,bc8c6ef (route-09 with the held ports free in the repair of the global routes),ECO (routed and extracted again),5.5,47.9,248.4,0,8.2,71,0,,257.0 x 411.2,,route-10-held-net-slew.rst
signoff-13,bc8c6ef (route-10's layout),sign-off (make signoff from a clean checkout: SIGNOFF PASS),8.0,,,0,3.6,,0,33474,257.0 x 411.2,,signoff-13-make-signoff.rst
