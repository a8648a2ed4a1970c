Clock tree trials on the RTL with the chunk credits at the sop (cts-05)
======================================================================

RTL of d05587b (a TLP whose charge exceeds the chunk credits that its link holds takes no chunk),
flow of d05587b, one synthesis and one placement for every trial (155,532 synthesized cells; the
placement missed core_clk by 26.9 ps at SS with ideal clocks, on the frame stage's paths from the
FIFO register files). Each trial ran ``make final`` from that placement at eight threads in a
worktree of its own with one change to ``flow/cts.tcl``, and was judged by the ECO stage's slack
table (flow's extraction) and by ``make clocks`` on its layout, as sign-off judges them.

The flow as it stood, with the bank memories clocked 70 ps ahead of the registers, routed and met
timing but left core_clk's latest register 0.1 ps over the insertion limit: bank 0's slot
registers, which spread along their memories and hang 137 um from their clock gate.

.. list-table:: Trials (SS unless named; ps)
   :header-rows: 1

   * - trial
     - after the tree, core_clk setup
     - after the ECO, core_clk setup SS, hold FF
     - core_clk insertion SS, FF
     - core_clk skew SS, FF
   * - memory lead 70 ps (flow of d05587b)
     - -24.9 (18 ends)
     - +5.5, +10.1
     - 380.1, 262.4 (limit 380)
     - 48.0, 39.4
   * - memory lead 60 ps
     - -37.9 (45 ends)
     - -0.7 (1 end), +10.1
     - 366.7, 258.5
     - 49.0, 45.8
   * - tree bound 25 ps in place of 30
     - -27.5 (46 ends)
     - +4.1, +9.9
     - 412.6, 288.4
     - 39.9, 34.3
   * - memory lead 60 ps, and 20 ps for the FIFO register files' read clocks
     - -52.9 (183 ends)
     - -108.8 (287 ends), +4.2
     - not measured
     - not measured
   * - memory lead 65 ps
     - -29.2 (46 ends)
     - +5.4, +8.2
     - 375.0, 263.5
     - 52.7, 47.2

The tree builder delays the registers to the memories' lead, so the lead sets the insertion. At
60 ps, the one miss left after the ECO is a read of channel 2's FIFO register file that the tree
clocked at 384.9 ps, into ``b_valid`` through the header parity. A tighter bound made the whole tree
deeper. A lead for the FIFO read clocks moved their address paths past the cycle.

The 65 ps lead went into ``flow/cts.tcl`` (65b60b3). ``make final`` in the main checkout then
rebuilt the tree, routing, ECO and fill from the same placement; its figures are those of
signoff-10.
