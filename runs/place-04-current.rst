Placement at RTL a1ad018
========================

This placement, with the wider logic channels, on the RTL at a1ad018, was the first drawn in the
pictures of this folder; place-08 has redrawn them. It ran ``make place pictures`` in 5.5 minutes
on eight threads.

Synthesis gave 164,838 cells: 45,181 flops, 16 clock gates, 29,857 buffers and inverters, 89,740
other logic cells and the 44 memories, with 26,551 um2 of standard cells. RVT holds 86.5% of the
cells, LVT 10.5% and SLVT 3.0%. The core is 259.7 x 415.5 um at 57.99% utilization (cells counted
as scan flops), with an 83.2 um keep-out at (176.5, 332.4) um. After placement and repair the cells
take 31,886 um2, or 60.0% by the same measure.

.. list-table:: Placed slack at SS, 5% derates, uncertainties in, ideal clocks
   :header-rows: 1

   * - clock
     - setup
     - failing ends
     - hold
   * - core_clk
     - -108.9 ps
     - 259 of 135,050
     - -7.2 ps
   * - cfg_clk
     - +60.3 ps
     - 0 of 937
     - -6.0 ps
   * - rx_fclk0
     - +233.2 ps
     - 0 of 1,216
     - +3.8 ps
   * - rx_fclk1 to 3
     - +234.3 ps or more
     - 0
     - +40.7 ps or more

Total negative slack is -14.2 ns. The worst paths all end in the egress ECRC stage: from the pop
context's format register or the landing register's end DW, through the realignment select and a
deep XOR tree, into ``u_format.u_ecrc.contribution_value``, 104 to 109 ps short.
That is logic depth in one stage, not wire, and goes back to the egress RTL. The plan's target for
placed timing, within 5% of the period (-33 ps), is not met.

A global route that was not kept found 14,757 tracks of overflow (8,546 on M6) and 2.0% of the die
above what detailed routing can fill, with the tightest spot at 138% near (161, 124) um, over bank 2's
check-bit memory beside its pins on the east logic channel.

``placed.png`` shows the cells, ``placed_density.png`` their density and ``placed_congestion.png``
the estimated routing congestion, all drawn from ``placed.def``. The memories show as congested
because they block M1 to M4.

The floorplan and scan check passed, and ``signoff run --early`` on this DEF, with the trial
configuration of the first placement, passed lock, taps, SDC, exceptions and the constrained check
(SIGNOFF PARTIAL). Hold, the clock tree, routing, DRC and IR drop were not run.
