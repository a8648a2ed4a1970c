First routes of the block
=========================

``flow/route.tcl`` takes the tree of cts-01, routes it globally, repairs setup and hold on the
global routes at SS and FF, and starts detailed routing on M1 to M7 only when the global route has
no overflow and setup is within 5% of the period (-33 ps). On the floorplan as committed it stops
at the global route. A copy of the tree with one floorplan change (below) was carried through
detailed routing by hand, outside the stage's stop, to see how far the global route's figures
hold.

Global route on the committed floorplan
---------------------------------------

Each trial routed the tree of cts-01 globally without repair (about a minute on four threads).

.. list-table::
   :header-rows: 1

   * - capacity cut on M2, M3, M4 to M7
     - overflow (M3, M6)
     - die above what detailed routing can fill
     - core_clk setup at SS
   * - 0.5, 0.3, 0.15
     - 5,217 (2,530, 1,790)
     - 3.7%
     - -141.9 ps
   * - 0.3, 0.15, 0.1 (kept)
     - 429 (282, 28)
     - 4.2%
     - -138.4 ps
   * - 0.3, 0.1, 0.05
     - 186 (94, 33)
     - 4.2%
     - -94.3 ps

Whatever the cut, the same places stay over what detailed routing can fill: the west logic channel
from the second bank row's foot up (x 70 to 100 um, y 170 to 220 um), the east logic channel at
the top of the first row and the foot of the second (x 160 to 190 um, y 90 to 100 and 170 to
180 um), and the FIFO columns (x 10 to 20 um). These are the inner bank columns' pin edges that
place-08 pointed at.

With repair on the global routes the stage ended at 333 tracks of overflow and core_clk setup
-48.7 ps at SS (316 ends, total -5.26 ns), and did not start detailed routing. The worst setup
paths run from the bank's slot and grant registers into the memories' write data, 180 to 290 um
of wire with three times the direct distance in detours, on a memory clock that leads by about
100 ps at SS on these wires.

Pin access
----------

A detailed route of that global route stopped at once: 4,929 memory pins had no access point. The
memory pins are 24 nm squares on M4 whose centres lie on the M4 tracks (every 48 nm from 12 nm)
only when the memory's y is a multiple of 48 nm. ``flow/macros.tcl`` places the memories with
``place_macro -exact`` on the 270 nm row grid, which keeps the first bank row (y 10.8 um) on the
grid but not the second (177.66 um), the check-bit memories of the second row (261.9 um), some
FIFOs (60.21 um, for example) and the north memories (376.11 um).

The copy
--------

In a copy of the tree, ``put`` in ``flow/macros.tcl`` rounded each memory's y down to 48 nm; the
rest of the flow ran as committed, on four threads. Its placement drew core_clk at -81.8 ps before
the tree (-36.5 ps for the committed floorplan's draw) and 4,092 tracks of overflow. The stage then
stopped at 63 tracks, so it was run again with its overflow limit raised to 100 tracks, all else
as committed: global route and repair 11 minutes, detailed routing 4 minutes, one round of repair
on extracted wires with routing 2 minutes.

.. list-table:: The copy, stage by stage (SS setup, FF hold)
   :header-rows: 1

   * - stage
     - core_clk setup (ends)
     - total
     - hold
     - hold buffers added
     - overflow
   * - clock tree and repair
     - -31.7 ps (93)
     - -0.78 ns
     - +5.5 ps
     - 10,951 and 233
     -
   * - global route and repair
     - -24.0 ps (124)
     - -1.33 ns
     - +3.4 ps
     - 10,865 and 205
     - 63
   * - first detailed route (by hand), extracted
     - -11.3 ps (48)
     - -0.18 ns
     - -3.2 ps (10 ends)
     -
     -
   * - repair on extracted wires
     - -9.4 ps (30)
     - -0.11 ns
     - +5.3 ps (cfg_clk)
     - 2,829
     -

A first detailed route of the same global route, without the stage's repair, took 22.5 minutes and
left 7 violations. The stage's route left 8, none of them from the overflow: every one lies at the
south edge on M4 and M5, where AXI4-Lite and scan pins (``s_axil_wdata[21]``, ``[23]``,
``s_axil_bresp[1]``, ``scan_in[17]``) sit on the VSS straps of M5 (three shorts, two end-of-line
keep-outs, one end-of-line spacing, one corner and one metal spacing fault). ``flow/floorplan.tcl``
places the pins before ``flow/power.tcl`` builds the grid, so the pin placer does not see the
straps. The wiring check found no open. The last hold repair padded 3,241 ends that met hold by
less than the router's allowance for coupling and variation, with 2,829 cells; in all the copy
holds about 25,000 hold cells. Cells take 32,671 um2 after routing (area with memories 61,399 um2),
58.7% of the core by the placer's count.

Clock tree after routing
------------------------

.. list-table:: core_clk, midway latencies, one corner loaded
   :header-rows: 1

   * - parasitics
     - corner
     - insertion
     - skew
     - mean
   * - placement estimate (cts-01)
     - SS
     - 368.7 ps
     - 35.5 ps
     - 353.0 ps
   * - global routes (cts-01's tree)
     - SS
     - 449.3 ps
     - 91.7 ps
     - 400.7 ps
   * - extracted, the copy, first route
     - SS
     - 437.2 ps
     - 86.0 ps
     - 378.5 ps
   * - extracted, the copy, the stage
     - SS
     - 438.4 ps
     - 88.9 ps
     - 376.5 ps
   * - extracted, the copy, the stage
     - FF
     - 299.8 ps
     - 71.4 ps
     - 253.9 ps

The tree is balanced on estimates that price its wires as straight M5, and routed it comes out
about 25 ps later on the mean with a tail: 90% of the registers lie within 40 ps, but 765 of
46,596 lie above 400 ps at SS after the first route (338 after the stage's), in leaves of the bank,
ingress and buffer manager groups whose wires run through the crowded channels. On one traced clock path every stage's load grew by a quarter to
a third from the placement estimate to the global routes. After the stage, cfg_clk (skew 11.4 ps, insertion 347.7 ps at SS) and the rx clocks (skew 2.7 to
22.0 ps, insertion 88.2 to 101.9 ps) stay within their limits, and every ingress bit lies 53 to
86 ps below its clock at SS and 32 to 54 ps at FF. The bank memories lead the register mean by 47
to 81 ps at SS and 24 to 54 ps at FF. SLVT cells are 12.3% of 196,467. The clock check fails on
core_clk insertion at SS and skew at both corners.

Evening the tree out on the global routes (cts-01's tree) brought the tree builder's own skew
figure, which counts the derates, from 150 to 119 ps in two rounds and no further in four more. On
the routed copy one such round, routed again and extracted, took 25 minutes and brought it from 146
to 120 ps, but hold went from -3.2 to -7.2 ps and setup from -11.3 to -20.7 ps, so the round was
undone, also when judged by skew. The hold repair on the global routes, which sees the routed
tree's skew, doubles the hold buffers of the tree stage.

Not run: the stage's detailed route on the committed floorplan (it stops, as designed), fill,
the typical corner, sign-off. The copy's figures rest on the router's own extraction with the
typical-only memory views.
