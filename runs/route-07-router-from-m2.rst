Shift mode in the flow, and signal routing from M2
==================================================

RTL 8db0d73 (freeze), placement of place-11 unchanged (the synthesis, floorplan and placement
stamps of route-06d held). Each row below ran the clock tree and routing stages of the flow at eight
threads; slack is the flow's own extraction, markers the router's count after its repair rounds.

.. list-table::
   :header-rows: 1

   * - route
     - change
     - routed core_clk setup SS, hold FF
     - shift hold FF
     - router markers
   * - route-06d
     - (flow 88b6e6b)
     - -7.6 ps (1 end), +7.0 ps
     - not timed by the flow; -4.7 ps in sign-off (signoff-03b)
     - 5
   * - 07a
     - shift mode timed and repaired beside func from the clock tree on
     - -0.1 ps (1 end), +0.5 ps
     - +0.5 ps
     - 52
   * - route-07
     - 07a with signal routing on M2 to M7 (flow 04c49a0)
     - +0.7 ps, +6.1 ps
     - +6.1 ps
     - 0, no wiring fault

Shift mode
----------

The flow timed func mode alone, with ``scan_en`` left free so that scan paths got hold repair. In
shift mode the configuration registers take core_clk through the test multiplexer, later than
cfg_clk reaches them in func mode, and their scan inputs and the AXI4-Lite inputs are timed against
the core_clk mean. A probe of the clock-tree database of route-06d in shift mode at FF (placement
estimate) found two ends under zero: scan_in[7] into ``u_csr.read_data[2]`` at -3.7 ps, the end
that sign-off found at -4.7 ps, and s_axil_wdata[26] into ``u_csr.write_data[26]`` at -1.4 ps;
every other end had 3.4 ps or more. ``flow/clock_corners.tcl`` now has ``time_both_modes``: func
in the scenes slow and fast and shift in shift_slow and shift_fast, used by the clock tree stage
after the tree and by routing. Hold repair after the tree added 3,445 cells, 21 more than on
route-06d, and the slack table of each stage has a row for each clock in each scene.

Routing from M2
---------------

07a routed with 67 markers after detailed routing; each of the three repair rounds rerouted into
20,000 to 25,000 markers and was undone, and the route ended with 52, most in one crowded spot
(92 to 94, 171 to 175 um), where the router reported pins walled in. Two trials on route-06d's
routed database for its 5 markers: removing the wires of the marker nets and routing them again
left 5 opens at cell pins, all reported as walled in; removing also the wires of every cell within
a micron of each marker left 6,188 markers, mostly M1 spacing. Sign-off's deck on route-06d
(signoff-04a) marked V0.M1.AUX.3 twice, both where router M1 over an XOR cell's pin widened the
M1 over the cell's V0.

Global routing already kept signal wires on M2 to M7; the detailed router alone had M1. With
``-bottom_routing_layer M2`` (M1 then carries only the ways into pins, as the stock
flow's ASAP7 platform sets it) the same clock tree database routed with no marker, the first repair round was
kept (setup -8.1 ps to +0.7 ps), and the stage took 7 minutes against 28 for 07a.

Figures of route-07
-------------------

- Global route: 8 tracks of overflow, 6,208 hold cells at that stage; every clock met at SS and FF
  on the global routes.
- Detailed route and repair: 0 markers, 0 wiring faults, 0 antenna violations.
- Worst setup at SS: core_clk +0.7 ps (``u_csr.write_address[11]`` into ``u_csr.irq_status[2]``);
  cfg_clk +68.7 ps; rx_fclk +178.9 ps or better. Worst hold: +6.1 ps at FF (core_clk), in both
  modes.
- Fill: 139,840 decap and 89,262 filler cells, 421,782 instances; no new router violation.
- ``make clocks``: core_clk insertion 380.7 ps SS (limit 380, open), 259.7 ps FF; skew 63.1 ps SS
  (limit 60, open), 47.0 ps FF; cfg_clk 326.0 ps and 8.9 ps SS, 193.8 ps and 3.8 ps FF; rx_fclk
  84.6 to 98.2 ps SS, skew 4.6 ps or less; ingress capture skew -66.1 to -8.2 ps SS and -46.6 to
  -12.0 ps FF (limit +-120); SLVT 33,451 of 179,515 cells (18.6%).
- ``make scan-flush reset-x``: every chain flushed on the routed netlist; no control output unknown
  after reset in the RTL or the routed netlist.

The latest core_clk registers at SS are bank 1's slot registers (376 to 381 ps), the earliest the
skid registers of egress 3 (317 ps); the 99.9th percentile is 371 ps. ``repair_clock_tree`` with a
50 ps bound on route-07's routed tree took its step back (setup would miss by 3.0 ps and hold by
0.4 ps), as in cts-02.
