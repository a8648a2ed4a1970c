First clean route
=================

RTL e657282, flow at 7c4b7e3 (place-10 placement, memories on the M4 track grid, south pins clear
of the M5 straps, a tree of SLVT buffers alone, scan chains reordered by clock leaf after the tree).
Eight threads.

Clock tree stage
----------------

Reordering the chains by leaf after the tree cut the leaf changes along the chains from 32,410 to
6,521, and the stage's hold cells from 11,521 (the same placement, chains as stitched) to 4,093.
After repair at SS and FF, placement estimates: core_clk -8.0 ps at SS (1 end), hold met at both
corners.

Global route
------------

After repair on the global routes: 254 tracks of overflow on 201 gcell edges, every one with free
tracks left, mostly at the foot of the second bank row between the inner bank columns (x 60 to
100 um and 160 to 200 um, y 160 to 200 um); core_clk -43.7 ps at SS (4 ends); hold met; 6,699 more
hold cells (11,143 with the chains as stitched). The stage as committed then stopped before
detailed routing (limits 100 tracks and -33 ps).

Detailed route
--------------

The rest of the stage was run on that global route by hand, unchanged: detailed routing on M1 to
M7 took 3 minutes, repair on extracted wires and its routing under a minute.

.. list-table:: Extracted by the router's rules, one corner a row
   :header-rows: 1

   * - clock
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - core_clk
     - +0.3 ps
     - +21.8 ps
     - +130.3 ps
     - +7.8 ps
   * - cfg_clk
     - +109.5 ps
     - +19.5 ps
     - +179.1 ps
     - +4.3 ps
   * - rx_fclk0 to 3
     - +244.2 ps or better
     - +42.6 ps or better
     - +299.7 ps or better
     - +12.8 ps or better

Router violations 0, wiring faults 0. 189,803 instances; design area 60,218 um2 (57% of the core).
The route stage's limits were raised to 300 tracks and -50 ps on this evidence (2f4651f).

Clocks (``scripts/clock_latency.tcl``, extracted, one corner a session)
------------------------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - insertion (limit)
     - skew (limit 60)
     - mean
   * - core_clk
     - SS
     - 420.9 ps (380): missed
     - 59.1 ps
     - 382.1 ps
   * - core_clk
     - FF
     - 290.2 ps
     - 51.0 ps
     - 259.2 ps
   * - cfg_clk
     - SS
     - 356.6 ps (450)
     - 11.9 ps
     - 353.7 ps
   * - rx_fclk0 to 3
     - SS
     - 82.0 to 117.6 ps
     - 3.6 to 12.2 ps
     -

Ingress bits lie 47.4 to 103.9 ps below their clock at SS and 28.7 to 66.9 ps at FF (limit 120).
SLVT cells are 13.0% of 176,686. The placement estimate of the same tree gave 370.0 ps of
insertion and 35.7 ps of skew at SS: routed, the whole tree is about 30 ps later, with a tail of
registers in the bank and ingress groups up to 421 ps. The latest path runs through seven levels
of trunk (221 ps to the leaf), the ingress unit's gate with a buffer and a leaf behind it, and an
inferred gate with another two buffer levels.
