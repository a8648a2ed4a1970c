A routing corridor between the bank rows
========================================

With clock gates in (place-07), the global route still overflowed by 7,877 tracks, two thirds of
them on M6, and the hot region was the east logic channel and the bank columns on either side of
it, from the first bank row's pin edges up through the second row. The worst spots sat over the
memories next to their pins, and over the 5.4 um gap between the rows, on top of bank 2's
check-bit memory.

Cause
-----

The memories block M1 to M4, so over them M6 is the only horizontal layer. Every bank sends its
288-bit reads east to the egress band, and the four 288-bit write buses of the ingress reach the
east channel's slots from the west. In each bank row the reads of the two west banks (576 bits)
and the write buses bound for the east channel (up to 1,152 bits) cross the two inner bank columns
eastwards. A bank is 84 um tall, which holds about 1,300 M6 tracks, and after the M6 straps of the
grid and the router's 25% margin about 860 are left. The 5.4 um gap between the two rows was the
only place where M2 and M4 could help, and it filled with cells.

Trials
------

Each trial placed the netlist of place-07 (RTL 16c28e4) again with one floorplan change. Timing at
this stage moves by tens of picoseconds from one placement draw to the next, so the two candidates
that looked best were placed with three seeds.

.. list-table::
   :header-rows: 1

   * - floorplan
     - overflow (M6)
     - die above capacity
     - tightest spot
     - core_clk setup (failing ends)
   * - rows 5.4 um apart (place-07)
     - 7,877 (5,250)
     - 1.6%
     - 131%
     - -67.2 ps (174)
   * - egress band 45 um instead of 35
     - 6,611 (4,001)
     - 1.7%
     - 141%
     - -46.1 ps (166)
   * - rows 16.2 um apart
     - 7,669 (3,698)
     - 0.9%
     - 117%
     - -24.2 ps (20)
   * - egress band 45 um, rows 16.2 um apart
     - 7,429 (3,725)
     - 1.6%
     - 129%
     - -12.6 ps (3)
   * - rows 16.2 um apart, memory halos 2.16 um
     - 8,163 (3,776)
     - 1.0%
     - 121%
     - -15.2 ps (43)
   * - rows 27 um apart, three seeds
     - 4,822 to 7,449 (2,386 to 4,000)
     - 0.4 to 0.8%
     - 114 to 117%
     - -7.0 to -61.5 ps
   * - rows 27 um apart, check-bit memory 10.8 um above its bank
     - 2,184 (749)
     - 0.1%
     - 106%
     - -52.0 ps (238)
   * - rows 40.5 um apart, three seeds
     - 1,281 to 5,877 (563 to 2,889)
     - 0.1 to 0.6%
     - 109 to 112%
     - -50.7 to -79.2 ps

Two more were tried and dropped. M6 straps at twice the pitch left parts of the grid cut off, and
the grid generator stopped (PDN-0179). Placement blockages at 40% density along the memories' pin
edges covered the end caps of the rows there, and the placement check failed (DPL-0033).

A wider egress band narrows both logic channels and moves the hot spot into the east channel. A
corridor between the rows lowers the overflow and the peaks at every seed. The worst paths of
every trial were the same logic-depth paths (ECRC contribution, ingress FIFO read, buffer manager
credits) in whichever order the draw gave; the corridor costs no timing that the draws can show.

The floorplan now leaves 40.5 um between the bank rows. The second row ends 59 um below the header
memories, and the buffer manager keeps the north strip. Stacking the check-bit memory apart from
its bank as well did about as much at 27 um, but with 40.5 um it would reach into the keep-out.

Result
------

The flow on the RTL at bbc12f6:

.. list-table::
   :header-rows: 1

   * - figure
     - place-08
   * - cells after synthesis
     - 134,392 (45,983 flops, 574 clock gates)
   * - core, utilization at the floorplan
     - 252.2 x 403.7 um, 57.97%
   * - cells after placement
     - 27,725 um2, 59.24%
   * - core_clk setup
     - -22.2 ps (59 of 138,572 ends), total -0.65 ns
   * - cfg_clk setup
     - +286.9 ps
   * - rx_fclk setup, worst channel
     - +233.3 ps
   * - hold, worst (before the clock tree)
     - -6.8 ps
   * - overflow (M6)
     - 4,867 (2,612)
   * - die above capacity, tightest spot
     - 0.6%, 122% at (157.3, 183.5) um

The tightest spot is now at the foot of bank 6, beside its pins on the east channel. What is left
sits at the pin edges of the inner columns, in both channels; the corridor itself carries its load.
The placed netlist was proved equal to the RTL, and ``make test`` on this RTL passed every step
but the mutants (see ci-01). The pictures in this folder are drawn from this placement, the
corridor plain in ``placed_congestion.png``. The clock tree, hold repair, routing and sign-off
beyond the early run were not run.

Rerun on the RTL at be6a054
---------------------------

The ingress's drop queue and longer chunk list (5da5f10) brought the block to 148,527 cells and
48,119 flops, and the core to 256.2 x 409.9 um. On the same floorplan, core_clk missed by 36.5 ps at
68 ends (total -0.77 ns, the worst from the buffer manager's record into its chunk credits),
cfg_clk met by 298.6 ps and rx_fclk by 170.9 ps or more, with hold at -7.7 ps before the tree. The
global route overflowed by 4,141 tracks (2,178 on M6), 0.3% of the die above capacity, the tightest
spot 112% at (158.5, 96.9) um beside bank 2's pins. ``make test`` took 889 s; every step passed
but the mutants, 24 of 30 caught.
