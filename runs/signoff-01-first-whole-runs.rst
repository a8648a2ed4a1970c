First whole sign-off runs
=========================

``signoff run signoff/nanded_pbuf.toml -j 2`` on the layout of route-03's flow (RTL e657282, flow
2f4651f, the grid before 9a79fa1): 419,877 instances with fill (189,803 without). Both attempts
were ended by the machine's out-of-memory killer, the first after 40 minutes and the second after
67, each time with the sign-off process at 14 to 19 GB beside other layout runs of 5 to 17 GB on the
48 GB machine. No verdict was written. The checks that finished, from the second attempt's log
and folders:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, size, design, equiv, placement, grid, lvs, power, coverage
     - passed (lvs without an LVS deck for the kit: metal and vias traced to the cells' pins; the
       memories taken as their LEF pins)
   * - structure
     - failed: 4 constant outputs (``bresp``, ``rresp``) and 17 unread AXI4-Lite inputs, since
       listed under [[allow]] with the interface's reasons (c525750)
   * - crossings
     - failed: the FIFO synchronizers and the reset pins had no [[crossing]] entry, since listed
       (09cf804)

From the tool folders of checks that had not finished:

- Timing (its own extraction): func at SS misses setup by 6.2, 6.0 and 1.5 ps on three paths from
  ``scan_in[11]``, ``[17]`` and ``[22]`` into the first flop of their chains, whose func budget is
  the project's 300 ps; every other setup and hold check of func and shift at SS, TT and FF in the
  reports is met, hold by 8.4 ps or more at FF. Slew and capacitance limits met.
- DRC: 10 of 214 windows had finished. A layout check of the same grid on another layout
  (``--only drc,lvs,routing,grid,macros,placement``) found 36,021 V6 spacing and 72 M7 width
  markers at the grid's M6 to M8 via bars and 4 V0.M1.AUX.3 markers at router M1 over cell pins.
  With the grid of 9a79fa1, whose M7 straps replace the bars, the same check on a layout of the
  RTL of e657282 passed grid, placement, lvs, macros and routing, and drc failed only on 2
  V0.M1.AUX.3 markers.

Not finished: routing, drc, ir, slack, clocks, electrical, sdc, constrained, exceptions, corners,
parasitics, bench, mutants, gatesim, rtl, macros, goals, record. The first attempt had also passed
lock, size, design, equiv, placement, grid and lvs.
