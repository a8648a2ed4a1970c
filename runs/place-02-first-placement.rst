First placement of the RTL
==========================

The RTL at 4988e53 went through synthesis, floorplan and placement in about five minutes on eight
threads. Every floorplan and scan check passed. This was the first look at the plan's sizes, and
the sizes are the main news.

Size
----

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - synthesis
   * - cells
     - 85,000
     - 165,216 (33,293 of them buffers and inverters)
   * - flops
     - about 30,000
     - 44,085
   * - standard-cell area
     - 16,300 um2
     - 26,004 um2 (29,215 um2 with scan flops)
   * - core
     - 228 x 364 um
     - 258.3 x 413.4 um at 57.98%
   * - threshold flavours
     - SLVT at most 28%
     - RVT 80.8%, LVT 10.8%, SLVT 8.4%

The keep-out grows with the height to 82.6 um. Scan puts 44,044 flops on chains and keeps 21 plain
(20 in reset synchronizers, one divider flop that drives cfg_clk): four rx chains of 301 flops and
28 core chains of 1,529 or 1,530.

On this kind of machine a whole sign-off run has fitted 113,000 cells on ASAP7 and run out of memory
at 150,000, so at this size the first full sign-off may not finish.

Timing
------

Placed, at SS with the 5% derates, the uncertainties and ideal clocks:

.. list-table::
   :header-rows: 1

   * - clock
     - setup slack
     - failing ends
   * - core_clk
     - -150.2 ps
     - 1,396 of 131,762
   * - cfg_clk
     - +73.0 ps
     - 0
   * - rx_fclk0 to 3
     - +204.2 ps or more
     - 0

Total negative slack was -38.6 ns. The worst path runs from a bank's slot data register through a
weak inverter (222 ps) to the data input of its SRAM, whose setup is 50 ps. Next come paths from the
FIFO register files (240 ps read with the typical-view derate) through the ingress's parity and
framing logic, 77 ps short. Hold is -7 ps at worst before the clock tree and is left to the clock
tree stage.

Congestion
----------

A global route that was not kept found 32,055 tracks of overflow, 19,558 of them on M6, and 5.9% of
the die above what detailed routing can fill. The tightest spot was at (168.7, 150.5) um, at the pin
edge of bank 7 where it faces the east logic channel. M6 carries the horizontal part of the 288-bit
buses over the banks together with the M6 straps of the grid.

Sign-off, early
---------------

``signoff run --early`` on this DEF, with a trial configuration that includes the locked limits,
passed lock, taps, SDC, exceptions and the constrained check (SIGNOFF PARTIAL), once the shift mode's
ports had entries of their own. The reset pins are timed by their set_max_delay alone.
