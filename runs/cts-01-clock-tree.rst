Clock tree on the RTL at be6a054
================================

This is the first clock tree of the block, built by ``flow/cts.tcl`` on the place-09 placement
(RTL be6a054, 148,527 cells, 48,119 flops, 579 clock gates) and judged by
``scripts/clock_latency.tcl`` and ``scripts/check_clocks.py`` with one corner loaded at a time.
Latency, insertion and skew are taken midway between early and late arrival, as the port budgets
take them; the latest late arrival, which carries the 5% derate, is given beside it. Each tree
took about a minute to build and the whole stage about 12 minutes on four threads.

Tree
----

The latest registers sit under two levels of gating (a unit's gate, then an inferred gate), and
each RVT ICGx2 gate drove one buffer of its own before its group. On the placement before place-09
the stock tree on those gates reached 375 ps (400 ps late) against the 380 ps limit at SS, and with
every gate swapped to ICGx4 in SLVT, which drives its group directly, 355 ps (379 ps). A leaf slew
limit of 60 ps gave fewer levels but a slower tree.

.. list-table:: Trees alone, bank memories balanced with the registers, at SS
   :header-rows: 1

   * - gates, options
     - core_clk insertion (latest late)
     - core_clk skew
     - core_clk mean
   * - ICGx4 SLVT, skew bound 50 ps
     - 363.7 ps (390.7)
     - 32.7 ps
     - 345.4 ps
   * - the same, leaf slew 60 ps
     - 408.2 ps (435.1)
     - 56.6 ps
     - 382.7 ps
   * - the same, skew bound 40 ps
     - identical to 50 ps
     -
     -

Early bank memories
-------------------

The plan clocks the memories early by about their 50 ps hold time. Hanging their clock pins on
earlier tree nets by hand after the tree failed: the wires from an early net to a memory's edge
gave its pin 65 to 100 ps of slew at FF and leads from -90 to +115 ps. The tree builder instead
places a sink early by the clock tree latency of its Liberty view, so the stage reads run-time
copies of the memory views with such a latency on the chosen clock pins. Timing of the copies is
unchanged (the same hold and read paths were timed with both), and the copies stay in the build
folder.

.. list-table:: Stated latency against leads and insertion (trees alone)
   :header-rows: 1

   * - stated latency
     - bank and check-bit leads at FF
     - core_clk insertion at SS
   * - none
     - -19 to -1 ps
     - 363.7 ps
   * - 50 ps on banks and FIFO read clocks
     - 15 to 28 ps
     - 361.0 ps
   * - 90 ps on banks and FIFO read clocks
     - 48 to 60 ps
     - 392.9 ps
   * - 90 ps on banks alone
     - 42 to 59 ps
     - 380.9 ps
   * - 70 ps on banks alone (kept)
     - 27 to 48 ps after repair
     - 368.7 ps after repair

A lead on the FIFO write clocks deepened the rx trees by 50 ps, which put the ingress bits outside
their ±120 ps window at SS, so the FIFOs and the north memories stay at the register mean.

Divider
-------

``u_clock_div.u_divider`` takes its clock through a buffer of its own from the trunk net at which
the cfg_clk registers land on the core_clk mean at SS, with delay buffers for the rest. Left where
the tree builder put it, cfg_clk landed 50 to 60 ps after core_clk; tapped, 9.5 ps before it at SS
and 29 ps before it at FF, since the tap is set at SS.

Result
------

.. list-table:: After repair at SS and FF, placement estimates, clock wires as M5
   :header-rows: 1

   * - clock
     - corner
     - insertion (latest late)
     - skew
     - mean
   * - core_clk
     - SS
     - 368.7 ps (394.1)
     - 35.5 ps
     - 353.0 ps
   * - core_clk
     - FF
     - 246.3 ps (263.1)
     - 35.5 ps
     - 229.5 ps
   * - cfg_clk
     - SS
     - 352.4 ps (376.4)
     - 11.1 ps
     - 343.5 ps
   * - cfg_clk
     - FF
     - 207.0 ps (220.5)
     - 11.3 ps
     - 200.6 ps
   * - rx_fclk0 to 3
     - SS
     - 85.1 to 89.6 ps
     - 1.4 to 3.3 ps
     - 83.5 to 87.0 ps
   * - rx_fclk0 to 3
     - FF
     - 52.5 to 55.9 ps
     - 2.0 to 4.6 ps
     - 50.9 to 53.0 ps

Every ingress bit's delay to its capture flop lies 64 to 82 ps below its clock's at SS and 40 to
50 ps below at FF, inside ±120 ps. SLVT cells are 11.2% of 181,292. The clock check passed.

Setup at SS missed by 33.6 ps at 163 ends (total -1.47 ns), the worst into the bank memories'
write data, whose early clock costs those paths what it gives the reads. Hold met at both corners
after 11,946 hold buffers and delay cells for 7,184 ends (margin 5 ps), with 167 more from setup
repair. A count on an earlier tree of this stage, before repair, shows where they go: of the
10,126 ends within 10 ps of failing hold at FF, 9,083 were scan inputs (2,282 failing), 892 memory
inputs (738 failing) and 151 functional inputs (60 failing). The scan chains, stitched before the
tree, join flops of different leaves back to back.

Not run: clock pin slew at TT (the tables are written only at SS and FF here), sign-off. The
figures rest on placement estimates; route-01 shows how far the routed tree moves from them.
