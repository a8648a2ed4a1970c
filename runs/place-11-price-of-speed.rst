Price of speed at placement
===========================

At route-05 (flow c2ce383, RTL 8db0d73) the placed core_clk slack was -36.9 ps (33 ends), against
the 5% target of -33 ps. The placement repair's own log gave the cause: it ran 13.6 s and stopped
with 30 ends left, saying that further steps gained less than the area they cost, at a price of 2.8%
of area for 1% of the period, and that where cell area counts for little a higher price goes
further. The block's outline is set by its synthesized area at 58%, and the repair had added only
0.1% of cell area, so a higher price costs no die.

``flow/place.tcl`` now sets the price of 1% of period to 10% of area before the first placement;
the setting stays in the database for the later stages. The scan-out port buffers of the same
commit (``flow/scan_stitch.tcl``, one BUFx3 between each chain's output gate and its port) change
the placement little. Same synthesis and floorplan as route-05 (RTL 8db0d73), eight threads; a
trial at the same settings gave the same figures.

.. list-table:: Placed at SS, 5% OCV, uncertainties, ideal clocks
   :header-rows: 1

   * - clock
     - route-05's placement
     - this placement
   * - core_clk setup
     - -36.9 ps (33 of 147,379 ends)
     - +0.9 ps (0 ends)
   * - cfg_clk setup
     - +252.6 ps
     - +256.2 ps
   * - rx_fclk0 to 3 setup
     - +184.6 ps or better
     - +187.2 ps or better
   * - hold before repair, every clock
     - +20.0 ps or better
     - +21.8 ps or better

The repair ran 16.1 s and left one end, at -0.9 ps, before detailed placement; cell area grew 0.1%
(movable cells 30,181 um2, 56.3% of the core's rows with the macros). The worst placed paths now
run from an ingress FIFO register file's read port into the frame check's event flags (+0.9 to
+1.6 ps); the egress landing and ECRC paths of route-05's placement meet. The global route at the
end of the stage, with M2 to M7 cut by a quarter, overflows by 938 tracks (834 on M6); the tightest
spot, at (160, 66) um in the east logic channel, needs 109% of its tracks.

With the floorplan changes of route-06 the same settings drew -29.1 ps and then -65.2 ps, the
second because detailed placement and the wire-length passes after the repair moved cells of
egress 3's ECRC paths (the repair itself had ended at -29.3 ps). ``flow/place.tcl`` now repairs
setup once more after those passes. The placement of the landing commit (route-06d, 3ee4054 and
88b6e6b) has core_clk at +10.8 ps with no end missed, cfg_clk +257.9 ps, rx clocks +187.5 ps or
better, hold before repair +20.2 ps or better.
