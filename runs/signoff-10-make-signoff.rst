Sign-off run signoff-10: make signoff from a clean checkout with the chunk credits at the sop
=============================================================================================

``make signoff`` in a fresh clone of 07e9b3d with an unmodified working tree, beside the project's
locked limits, so that ``lock`` compared them. 07e9b3d holds the RTL of d05587b, in which a TLP
whose charge exceeds the chunk credits that its link holds takes no chunk and one that ends whole
and without abort halts its channel (design review, V12), and the clock tree with the bank
memories 65 ps ahead of the registers (cts-05). The layout was built by ``make final`` in the
working checkout at 65b60b3, whose flow and RTL equal 07e9b3d's; the clone's build folder was a
copy of those stage folders, and make compared each stage's inputs by content and redid none.
``make signoff`` ran ``make clocks capture-skew``, ``signoff run -j 5 --record`` (sign-off 1.6d)
and ``make route-check scan-flush reset-x`` from 23:58 UTC on 2026-12-24 to 02:49 UTC on
2026-12-25, exit status 0. ``make handoff`` ran beside it for its first 25 minutes. Every line the
command printed, and the worst setup and hold paths, are in
`signoff-10-excerpt.txt <signoff-10-excerpt.txt>`_.

Verdict: **SIGNOFF PASS**, 29 checks passed; not applicable: frozen (the configuration freezes
nothing), antenna (the kit has no antenna rules), rebuilt (no committed view is listed), levels
(one flat level), record (this run wrote runs/signoff.csv). ``goals`` judged ``die_area_um2``
(105,675 um2, at most 105,676) and ``bench_line_rate_pct`` (100, at least 99.5); ``faults`` caught
16 of 16 planted faults.

.. list-table:: Worst slack in sign-off's extraction (least over the paths of each report)
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
   * - func SS
     - +8.5 ps, a read of ``g_channel[0].u_fifo`` bank 0 into ``g_channel[0].u_ingress.b_valid``
     - +21.1 ps
   * - func TT
     - +94.2 ps
     - +12.5 ps
   * - func FF
     - +120.5 ps
     - +5.3 ps, ``g_bank[4].u_bank.last_grant[3]`` into ``g_bank[0].u_bank.done[3]``
   * - shift SS
     - +158.6 ps
     - +21.1 ps
   * - shift TT
     - +284.1 ps
     - +12.5 ps
   * - shift FF
     - +355.2 ps
     - +5.3 ps

Other figures of this run (runs/signoff.csv was written by its ``--record`` and is not edited):

- 155,532 synthesized cells, 51,126 registers, 187,720 placed cells, cell area 33,448.1 um2, die
  105,675 um2 (256.986 x 411.210 um), wire length 2.537 m, 216,390 timed endpoints, 10 exceptions
  over 312 endpoints.
- Static drop with the bump sources (``ir``): 0.966% on VDD (6.76 mV) and 1.045% on VSS (7.32 mV),
  against 2% a rail.
- Power 206.5 mW (``power``), of which 72.4 mW in the memories as their Liberty and
  ``power.macro_mw`` state.
- ``routing``: 0 of 193,795 signal nets open, 0 shorts, 0 rule violations, none above M7.
  ``drc``: 3 of 3 items on 219 of the die's 1,092 windows; 210,654 markers of the 15 rules that
  stock blocks break too are not judged. ``lvs``: 7 of 7 items.
- ``equiv`` proved the routed netlist equal to the synthesized one; ``rtl`` compared it with the
  RTL, where 501 of 160,153 compare points rest on 20,000 random cycles.
- Coverage 99.89% of lines and 98.96% of branches; the testbench's 12 runs and the gate-level
  simulation passed.
- ``mutants``: 26 of 30 over all modules (86.7%, at least 85) and 17 of 20 in control logic (85%,
  at least 70; one more proved equivalent); survivors 0, 15, 21, 27 and 103, 107, 108 (design
  review, surviving mutants). Draw 109, the kept-chunk free of 3911270's case, is caught.

The project's checks in the same run, on the ECO layout: ``make clocks`` passed every target
(core_clk insertion 375.0 ps SS and 263.5 ps FF, skew 52.7 and 47.2 ps; cfg_clk 325.2 and 208.1 ps,
skew 10.3 and 10.6 ps; rx_fclk 80.8 to 95.6 ps SS and 52.1 to 61.8 ps FF, skew 5.2 ps or less; SLVT
13.6% of 187,720 cells). Capture skew of all 1,088 ingress bits passed (-75.4 to +5.2 ps SS, -51.5
to -5.8 ps FF; runs/capture-skew-signoff-10.tsv, as the run wrote it, with no run name). The route
check over 33 clock corners, the scan flush of 32 chains (1,781 or 1,782 flops in chains 4 to 31)
and the reset simulations of the RTL and the netlist passed.

What the run left out or estimated, from its notes: the memories are black boxes in lvs and drc and
their timing views are typical only, so every path through them is an estimate; one set of RC rules
serves every corner; equiv and rtl compare with ``scan_en`` at 0 and leave the scan outputs out;
power takes activity from a run without cell delays.

``make handoff`` on the same layout (in the working checkout at 07e9b3d, beside this run) wrote
every view and passed its 12 view and LEF checks, but its check of the timing abstracts against
flat timing failed on 7 of 1,216 figures: the hold of ``s_axil_wdata[0]``, ``[1]`` and ``[21]`` at
SS reads 15.08 to 16.26 ps pessimistic in the abstracts in both modes (15 allowed), and
``scan_out[7]``'s clock to output in shift at SS 3.23 ps optimistic (2 allowed). Every other
figure is within those bounds; over the views the agreement runs from -0.41 to +16.26 ps (func
SS), -0.20 to +11.35 (func TT), -0.15 to +8.41 (func FF), -3.23 to +16.18 (shift SS) and -0.91 to
+8.35 ps (shift FF), positive where the abstract is pessimistic. ``make release`` was not run.
