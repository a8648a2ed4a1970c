Routing on the grid sized for the drop
======================================

RTL 8db0d73 (aborted TLPs absorbed at line rate; outline 257.0 x 411.2 um at 58.00%), flow at 86d2050: the grid of 9a79fa1 (M5 pairs
every 2.7 um, M7 straps joining M6 to M8, M8 and M9 straps every 5.4 um), sized from the drop
analysis with the bump sources, and the clock tree of ca4ee86 (SLVT buffers 8, 12f and 16f).

.. list-table::
   :header-rows: 1

   * - stage
     - core_clk setup at SS
     - hold at FF
     - hold cells added
     - overflow
   * - placement (ideal clocks)
     - -15.5 ps (20 ends)
     - -6.0 ps before repair
     -
     -
   * - clock tree and repair
     - met
     - met
     - 3,742
     -
   * - global route and repair
     - -38.6 ps (4 ends)
     - met
     - 5,726
     - 9 tracks
   * - detailed route, extracted
     - +0.4 ps
     - +9.5 ps
     -
     -

Every clock meets setup and hold at SS and FF on the router's extraction. The detailed route,
however, ends with 79 violations (21 shorts, 15 end-of-line keep-outs and 15 end-of-line spacings,
12 metal and 7 cut spacings, 6 corner spacings, 2 outside the die) and 5 wiring faults. The router
reports 21 to 23 cell pins walled in by supply wires, and names the wires over the link memory of
the buffer manager. The shorts gather in the east logic channel (x 160 to 190 um, y 77 to 105 um),
at the west edge of a north memory (x 124.2 um, y 387 to 397 um, signal wires on the memory's M4
supply pins) and at one clock net by the second bank row. The same grid had routed with no
violation on the RTL of e657282; with the grid before it the RTL of e657282 routed with none too
(route-03). The M5 pairs at 2.7 um double the via stacks from M2 to M5, which stand on the M3 and
M4 tracks that the cells' pins escape by.

An attempt to repair on the routed database (the nets of the violations rerouted after their
cells moved four sites east and were legalized again) ended with 14,587 violations: the
legalization moved many more cells than the 15 named, under routed wires. It was not kept.

A trial with the M5 pairs back at 5.4 um and the rest of the grid as committed (RTL 8db0d73, the
same flow otherwise) placed core_clk at -36.9 ps and routed with 17 violations and no wiring fault:
8 corner spacings on M1 in the west half and 9 at the east edge of the buffer manager's link
memory (x 124.2 um, y 389 to 395 um), where signal wires on M4 and M5 meet the ends of the
memory's M4 supply pins, 48 nm inside its edge and outside its M4 obstruction; 24 pins walled in
around it. Every clock met at SS and FF on the router's extraction, but core_clk skew came out
61.0 ps at SS and insertion 386.5 ps, and its drop was not measured, so the committed grid stays.

Final stage: 426,011 instances, 143,921 decap and 91,424 fill cells, no new router violation.
