Static drop with the bump sources
=================================

Sign-off's ``power`` and ``ir`` checks, with sources at the grid's M8 by M9 nodes under each
bump's pad (``scripts/bump_sources.py``): each rail's bumps on a 50 um pitch, the VSS array half a
pitch off the VDD one in x and y, the first VDD bump taken at (12.5, 12.5) um since the documents
do not place the array, a 16 um square pad, and no bump whose pad would touch the keep-out (39 VDD
and 36 VSS bumps). Limit 2% a rail.

.. list-table::
   :header-rows: 1

   * - layout, grid and memory power
     - power
     - VDD
     - VSS
   * - route-02's copy, grid before 9a79fa1, memories at Liberty plus the table
     - 415 mW
     - 7.78% (54.5 mV at a FIFO register file)
     - 10.19% (71.3 mV)
   * - the same placement, grid of 9a79fa1, Liberty plus the table
     - 416 mW
     - 4.86%
     - 5.72%
   * - the flow at 294935d with the grid of 9a79fa1 (RTL e657282), memories at the table alone
     - 173.7 mW
     - 0.926% (6.48 mV)
     - 0.999% (6.99 mV)

Sign-off adds each memory's figure of the specification to what its Liberty view states, and the
platform's views state 242 mW on the 44 memories in the workload (6.9 mW on each 32x46 against
the specification's 0.6). ``scripts/memory_views.tcl`` writes copies without their access energy
and leakage, which the sign-off configuration names (fc3a27b).

Grid trials on route-02's placement, with a copy of sign-off's drop method and the memories at
the table's figures:

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - before 9a79fa1
     - 2.44%
     - 2.34%
   * - M7 straps of 0.544 um every 10.8 um in place of the M6 to M8 via stacks
     - 2.38%
     - 2.34%
   * - and M8 and M9 straps every 5.4 um in place of 10.8
     - 1.97%
     - 1.90%
   * - and M5 pairs every 2.7 um in place of 5.4
     - 1.05%
     - 0.93%
   * - the same with M7 straps of 0.288 um (kept, 9a79fa1)
     - 1.08%
     - 0.94%

The drop of the committed layout (route-05) was not measured.
