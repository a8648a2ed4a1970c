Clock tree skew bound (route-08)
================================

RTL 8db0d73, placement of place-11, flow of route-07 (shift mode in the flow, signal routing from
M2). route-07 left core_clk at SS 0.7 ps over its insertion limit and 3.1 ps over its skew limit
(``make clocks``: 380.7 ps and 63.1 ps against 380 and 60). Its latest registers were bank 1's slot
registers (376 to 381 ps), its earliest the skid registers of egress 3 (317 ps).

``repair_clock_tree`` with a 50 ps bound on route-07's routed tree took its step back (setup would
have missed by 3.0 ps, hold by 0.4 ps). A bound of 30 ps in place of 50 on
``clock_tree_synthesis`` in ``flow/cts.tcl`` brought the estimated tree from 34.3 ps to 32.2 ps of
skew; routed, it moved both ends of the spread. A first run at six threads gave the figures below;
``make final`` at eight threads (flow 137d78d, 15 minutes from the placement) repeated them exactly,
and that is route-08.

.. list-table:: route-07 against route-08 (flow's extraction; ``make clocks``)
   :header-rows: 1

   * - figure
     - route-07 (bound 50 ps)
     - route-08 (bound 30 ps)
   * - core_clk insertion, SS and FF
     - 380.7 ps, 259.7 ps
     - 373.6 ps, 261.4 ps
   * - core_clk skew, SS and FF
     - 63.1 ps, 47.0 ps
     - 56.7 ps, 47.3 ps
   * - cfg_clk insertion and skew, SS
     - 326.0 ps, 8.9 ps
     - 328.0 ps, 4.4 ps
   * - cfg_clk insertion and skew, FF
     - 193.8 ps, 3.8 ps
     - 195.5 ps, 3.5 ps
   * - rx_fclk insertion, skew (SS)
     - 84.6 to 98.2 ps, 4.6 ps or less
     - 84.9 to 99.3 ps, 4.2 ps or less
   * - ingress capture skew, SS; FF
     - -66.1 to -8.2 ps; -46.6 to -12.0 ps
     - -67.6 to -5.2 ps; -47.9 to -9.4 ps
   * - SLVT share
     - 18.6% of 179,515 cells
     - 15.3% of 180,629 cells
   * - hold cells after the tree, on the global routes
     - 3,445, 6,208
     - 3,989, 6,435
   * - global route overflow
     - 8 tracks
     - 17 tracks
   * - routed setup SS: core_clk, cfg_clk, rx_fclk
     - +0.7, +68.7, +178.9 ps
     - +1.1, +24.1, +256.8 ps
   * - routed hold FF, func and shift
     - +6.1 ps
     - +9.5 ps
   * - router markers, wiring faults
     - 0, 0
     - 0, 0 (and 0 after fill)

The worst routed core_clk path of route-08 at SS (``runs/routed-worst-path.txt``) runs from the
configuration register ``u_csr.chunk_allot[74]`` (cfg_clk) into the credit counter
``u_buffer_manager.u_credits.chunk_outstanding[80]``, +1.1 ps. Fill: 139,258 decap and 89,487
filler cells, 422,539 instances.
