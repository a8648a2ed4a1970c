Port buffers
============

Sign-off's electrical check on route-04's layout (``--only slack,clocks,electrical``) found 1,180
ports that meet the block's logic with no buffer between. ``flow/place.tcl`` now runs
``buffer_ports`` on inputs and outputs before the timing-driven placement: 1,189 input and 1,155
output buffers (BUFx3 SLVT); the clock inputs are left to the tree. RTL 8db0d73, flow c2ce383,
eight threads; the CI run at c2ce383 repeats it.

.. list-table::
   :header-rows: 1

   * - stage
     - core_clk setup at SS
     - hold at FF
     - hold cells added
     - overflow
   * - placement (ideal clocks)
     - -36.9 ps (33 ends)
     - +20.0 ps
     -
     -
   * - clock tree and repair
     - -6.3 ps (4 ends)
     - met
     - 4,484
     -
   * - global route and repair
     - +7.1 ps
     - +10.0 ps
     - 6,180
     - 7 tracks
   * - detailed route, extracted
     - +1.1 ps
     - +8.6 ps or better
     -
     -

The worst placed path runs inside egress 3's landing stage, from the bank of the head beat to the
uncorrectable flag of the SEC-DED decode; it misses the 5% (-33 ps) placement target by 3.9 ps,
where route-04's draw of the same RTL had -15.5 ps (the credit counts' return adder). cfg_clk
+252.6 ps and rx clocks +184.6 ps or better at placement.

Detailed routing left 6 violations and no wiring fault, against 79 and 5 in route-04: two M6
shorts and an M6 end-of-line keep-out in the east logic channel (x 162 um, y 105 to 113 um), one
M6 short beside the second bank row (x 94 um, y 270 um), an M2 spacing at bank 3's check-bit
memory and an M1 corner spacing. 428,682 instances with fill.

Clocks (``make clocks``): core_clk insertion 394.3 ps at SS (380: open) and 265.2 ps at FF, skew
52.2 ps and 35.5 ps; every ingress bit 3.0 to 79.8 ps before its clock at SS and 9.1 to 54.3 ps at
FF, nearer to the clock than without the buffers, since the clock port has none; SLVT 12.4% of
181,459 cells.
