North memories and the router's markers
=======================================

Four routes of the RTL of 8db0d73 after route-05, each from synthesis through detailed routing at
eight threads, each changing the floorplan or placement for the markers or paths of the one before.
The router's markers are its own count after repair and its last pass; slack is the flow's
extraction.

.. list-table::
   :header-rows: 1

   * - route
     - change
     - placed core_clk (SS)
     - routed core_clk setup SS, hold FF
     - global route overflow
     - router markers
   * - route-05
     - (flow c2ce383)
     - -36.9 ps, 33 ends
     - +1.1 ps, +8.6 ps
     - 7 tracks
     - 6
   * - 06a
     - price of speed at placement, scan-out port buffers (place-11)
     - +0.9 ps
     - +4.6 ps, +7.3 ps
     - 93 tracks
     - 93
   * - 06b
     - the gap between each facing pair of header and link memories 3.24 to 6.48 um
     - -29.1 ps, 33 ends
     - +8.4 ps, +9.4 ps
     - not kept
     - 71
   * - 06c
     - the four memories a halo's height below the top edge; rows end a halo's width from the
       keep-out
     - -65.2 ps, 61 ends
     - +1.7 ps, +6.3 ps
     - 91 tracks
     - 26
   * - 06d
     - a second setup repair after legalization; the link memory faces east
     - +10.8 ps
     - -7.6 ps (1 end), +7.0 ps
     - 9 tracks
     - 5

Where the markers lay:

- 06a: 40 at the link memory's west pin edge (x 124.3 um, y 382 to 400 um), 13 at the header's
  low half's, both in the 3.24 um gaps where two memories face about 145 pins each and, flush
  with the top edge, their wires can leave only along the gap on M3 and M5 or over the memories on
  M6; 22 M1 corner spacings at cell pins; the rest single. 17 pins were walled in, several of
  them registers against the keep-out.
- 06b: 28 at the link memory's pin edge, now at its north end (x 127.5 um, y 406 to 410 um); 25
  V6 cut spacings on one net in the egress band (x 231 um).
- 06c: 16 at the link memory's north end; 10 M1 corner spacings.
- 06d: 3 M1 corner spacings at cell pins (x 30.5, 34.9 and 103.6 um), an M5 short and a V5 cut
  spacing at the header's low half's pin edge (87.8, 378.2 um). No wiring fault.

The placed slack of 06c fell from the repair's -29.3 ps to -65.2 ps in the detailed placement and
wire-length passes after it, which moved cells of egress 3's ECRC paths; the second repair of 06d
takes that back (in a trial on 06c's floorplan: -65.2 to -26.1 ps, 8 ends).

In 06d the flow's repair on extracted wires left core_clk at -7.6 ps at SS at one end: bank 4's
data memory read into its check-bit register, where the first XOR after the memory's output pin
takes 214 ps. Two of its three rounds were undone because their incremental routes left about
11,000 markers. A trial script that removed the wires of the nets at 06a's markers and routed them again made
17,522 markers in its first round; it was taken back and is not in the flow.

06d is the layout of the commit that carries these changes; its clock figures follow, and
sign-off on it is in signoff-03.
