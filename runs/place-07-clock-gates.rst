Clock gates inferred in synthesis
=================================

Synthesis kept every enable as a multiplexer in front of its flop, so the 45,600 flops came with
about as many multiplexers and the inverters that feed them: 170,917 cells in place-06. Synthesis
now turns the enable of every register group of at least 64 bits into a clock gate of the kit
(ICGx2), which the RTL's own clock gates of banks, ingress and egress units sit in front of.

Size of the groups
------------------

The same RTL (16c28e4) was synthesized with four minimum group sizes. A gate is counted with the
flops whose clock it drives directly.

.. list-table::
   :header-rows: 1

   * - least bits
     - gates
     - flops behind them
     - bits a gate, median (least, most)
     - cells
     - area, macros in (um2)
   * - none
     - 16
     -
     -
     - 170,917
     - 55,102
   * - 8
     - 3,305
     - 41,618
     - 12 (6, 456)
     - 129,436
     - 50,906
   * - 16
     - 2,332
     - 40,072
     - 16 (8, 660)
     - 131,531
     - 50,955
   * - 32
     - 1,089
     - 39,876
     - 30 (17, 731)
     - 134,093
     - 50,937
   * - 64
     - 579
     - 39,876
     - 58 (44, 783)
     - 133,096
     - 50,805
   * - 128
     - 354
     - 39,876
     - 96 (66, 783)
     - 132,936
     - 50,772

From 32 bits up the same flops are gated and the area stays within 0.3%, while the gates fall by
about half at each step. Each gate is a subtree that the clock tree must balance against the free
registers, so fewer gates ease the tree. A larger group, on the other hand, deepens the subtree
under its gate, and the gate's enable must then settle that much earlier. We took 64: half the
gates of 32 at no cost, with groups of about one 64-bit word. The synthesis estimate met core_clk
at every size.

The gates that synthesis infers come with their test enable tied low. The scan step now connects
all 563 of them to ``scan_en``, so that every gated flop shifts, and removes the tie cell; the
floorplan and scan check fails if any gate's test enable does not come from ``scan_en``.

Placement
---------

Synthesis took 56 s and gave 133,098 cells: 45,639 flops, 579 clock gates, 25,056 buffers and
inverters and 61,824 other logic cells, with 86.1% RVT, 10.5% LVT and 3.4% SLVT. The core shrank
to 251.7 x 402.8 um at 57.97%; after placement the cells take 27,709 um2 (59.44%).

.. list-table:: Placed slack at SS, 5% derates, uncertainties in, ideal clocks
   :header-rows: 1

   * - clock
     - place-06, no inferred gates
     - place-07, gates on 64 bits
   * - core_clk setup
     - -22.4 ps (29 ends)
     - -67.2 ps (174 ends)
   * - cfg_clk setup
     - +104.5 ps
     - -41.5 ps (32 ends)
   * - rx_fclk setup, worst channel
     - +113.0 ps
     - +230.6 ps
   * - hold, worst
     - -8.8 ps
     - -6.8 ps
   * - total negative slack
     - -0.25 ns
     - -5.10 ns
   * - overflow (M6)
     - 27,481 (16,481)
     - 7,877 (5,250)
   * - die above capacity, tightest spot
     - 3.8%, 150%
     - 1.6%, 131% at (156.2, 188.1) um

The failing paths are not the gates'. The 32 cfg_clk ends are the AXI4-Lite read data, which in
this RTL left from core_clk flops towards a pin timed on cfg_clk (734.8 ps against 693.3 ps
required); 0968d66 moves them to a cfg_clk flop. The core_clk paths all run from the egress landing
register through the realignment select and seven XOR levels into the ECRC contribution, 65 to
67 ps short; in place-06 the same cone was 22 ps short, so this is placement spread on a path of
logic depth, which goes back to the egress RTL.

The placed netlist was proved equal to the RTL in 52 s with the synthesis hints on the gated
registers; the job needs no setting that lets a clock gate stand for an enable.

Not run: the clock tree (where the gates matter most), hold repair, routing and the sign-off checks
beyond the early run.
