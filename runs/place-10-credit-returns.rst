Credit returns registered, memories on the track grid
=====================================================

Two changes since place-09 (RTL be6a054):

- ``flow/macros.tcl`` rounds each memory's y down to the M4 track pitch (48 nm), since the memory
  pins lie on the M4 tracks only there (route-01). ``flow/pins.tcl`` places the south pins after
  the power grid, clear of the M5 straps.
- The first placement with the memories on the grid (RTL 5da5f10, the RTL of place-09) drew core_clk at -88.1 ps, 183
  ends. 158 of them ran from the buffer manager's done queue count through the return selection
  into the credit counts, 21 cells deep. ``pbuf_bm_credits`` now registers the returns at its port,
  as it did the charges (8683c7a): each return counts one cycle later, which the interface leaves
  free. The rest were the egress ECRC contribution (-25.8 ps) and the rx FIFO read into the
  ingress (-15.4 ps).

Result
------

RTL e657282 (the credit change and the AXI4-Lite reset outputs), flow at 7c4b7e3: 48,130 flops,
569 clock gates, 145,111 synthesized cells (RVT 85.2%, LVT 11.1%, SLVT 3.7% of cell count).

.. list-table:: Placed at SS, 5% OCV, uncertainties, ideal clocks
   :header-rows: 1

   * - clock
     - setup
     - hold (before repair)
   * - core_clk
     - +12.2 ps (0 of 145,003 ends miss)
     - -6.4 ps (3 ends)
   * - cfg_clk
     - +195.7 ps
     - -6.8 ps (2 ends)
   * - rx_fclk0 to 3
     - +157.7 ps or better
     - +11.7 ps or better

Outline 255.9 x 409.3 um at 57.99% at the floorplan; design area 58,636 um2 placed (cells with taps
29,908 um2, macros 28,728 um2). The global route at the end of the stage, with M2 to M7 cut by a
quarter, overflows by 4,384 tracks; the tightest spot, at (93.5, 183.5) um, the foot of the second
bank row, asks for 112% of what detailed routing can fill.

The core_clk target of 5% of the period (-33 ps) before routing is met. With an earlier
placement (RTL 8683c7a, the credit change alone, same flow) core_clk was +14.6 ps: the placement
is not the one draw that meets.
