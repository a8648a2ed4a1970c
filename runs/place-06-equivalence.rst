Supplies and equivalence, before clock gates
============================================

This run was the first with the placed netlist written from the placed database and proved equal
to the RTL. It was made from the RTL at e29cfd5 without inferred clock gates, and it is the
reference for the clock-gate run that follows (place-07).

Supply pins
-----------

The floorplan and scan check now also looks at every supply pin of every cell. On the placement of
place-05 it failed::

  FAIL  every supply pin on VDD or VSS (64 are not: scan_chain_0_gate/VDD, scan_chain_0_gate/VSS, scan_chain_10_gate/VDD)

The 32 AND gates that end the scan chains were created after the grid was connected, and nothing
joined them to VDD and VSS afterwards. The placement script now connects the supplies again after
legalization, and the check passes. The same check fails on the planted faults of
``tests/cases/placement_faults``, which CI runs on every landing.

Equivalence
-----------

The placed netlist, scan flops and chains included, was proved equal to the RTL in 50 s (exit 0,
EQUIVALENT), with ``scan_en`` held at 0, the scan outputs taken off both sides, the five clock
inputs listed and the control rule off. Besides the 14,234 tap cells, 67 cells that serve only the
scan outputs were dropped from the comparison. The reference holds x where the RTL's case defaults
leave a value open; the proof holds with the netlist judged against every value of those x
(``golden_x: free``), so the weaker ``dont_care`` is not used.

A first attempt compared a netlist synthesized from an older RTL with the RTL of the working tree.
It gave no answer after 22 minutes (exit 2, differences at egress data registers). That is how a
netlist that does not belong to its RTL shows, so the flow writes the reference from the same file
list that synthesis read.

Figures
-------

Synthesis gave 170,917 cells with 45,642 flops and 16 clock gates. The core is 261.4 x 418.2 um at
57.97%; after placement the cells take 32,642 um2 (59.99%).

.. list-table:: Placed slack at SS, 5% derates, uncertainties in, ideal clocks
   :header-rows: 1

   * - clock
     - setup
     - failing ends
     - hold
   * - core_clk
     - -22.4 ps
     - 29 of 136,433
     - -8.8 ps
   * - cfg_clk
     - +104.5 ps
     - 0
     - -3.9 ps
   * - rx_fclk0 to 3
     - +113.0 ps or more
     - 0
     - +2.2 ps or more

A global route that was not kept found 27,481 tracks of overflow, 16,481 of them on M6, with 3.8% of
the die above what detailed routing can fill and the tightest spot at 150% near (161.9, 145.9) um,
again at the pin edge of the bank column west of the east logic channel. Hold, the clock tree,
routing and sign-off beyond the early run were not run.
