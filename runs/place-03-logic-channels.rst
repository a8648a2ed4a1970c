Logic channels
==============

The first floorplans packed the bank columns against the west band with logic channels of the
least width that keeps a 14 um row (16.2 um), so the width that the cell count added went to the
egress band (56 um against the planned 35). The congestion map showed the pin edges of the banks
along the two channels as the hottest places.

The floorplan now keeps the egress band at 35 um and gives the rest of the width to the two
channels, 27.9 um each at this size. Both floorplans were placed from the same netlist (RTL at
441aca1):

.. list-table::
   :header-rows: 1

   * - figure
     - 16.2 um channels
     - 27.9 um channels
   * - core_clk setup slack
     - -54.0 ps (283 ends)
     - -45.8 ps (193 ends)
   * - total negative slack
     - -5.55 ns
     - -3.18 ns
   * - rx setup slack, worst channel
     - +135.3 ps
     - +232.8 ps
   * - global-route demand
     - 4.64 M tracks
     - 4.42 M tracks
   * - overflow
     - 13,205
     - 14,534
   * - die above detailed capacity
     - 2.5%
     - 2.0%
   * - tightest spot
     - 150%
     - 124%

Overflow rose by a tenth, nearly all of it on M3 in the channels, while demand, the peak and the share of
the die over capacity fell, and timing improved everywhere. The wider channels stay. The netlist of
this run already had the ingress and egress changes that took most of the first run's failing paths
away.
