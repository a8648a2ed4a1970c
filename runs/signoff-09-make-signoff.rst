Sign-off run signoff-09: make signoff from a clean checkout on the mended RTL's new layout
=========================================================================================

``make signoff`` in a fresh clone of 1bd4685 with an unmodified working tree, beside the project's
locked limits, so that ``lock`` compared them. 1bd4685 holds the five mends of release 1.0's defects
(RTL 2be3b10), the clock tree without BUFx8 and the ECO stage that extracts before it reads the
constraints (cts-04). The clone's build folder was a copy of the stage folders that had built
cts-04's layout from the same committed files; make compared each stage's inputs by content and
redid none. ``make signoff`` ran ``make clocks capture-skew``, ``signoff run -j 5 --record``
(sign-off 1.6d) and ``make route-check scan-flush reset-x`` from 17:35 to 20:45 UTC on 2026-12-24,
exit status 0. A local CI run and another simulation ran beside it for part of that time. Every
line the command printed, and the worst setup and hold paths, are in
`signoff-09-excerpt.txt <signoff-09-excerpt.txt>`_.

Verdict: **SIGNOFF PASS**, 29 checks passed; not applicable: frozen (the configuration freezes
nothing), antenna (the kit has no antenna rules), rebuilt (no committed view is listed), levels
(one flat level), record (this run wrote runs/signoff.csv). ``goals`` judged ``die_area_um2``
(105,675 um2, at most 105,676) and ``bench_line_rate_pct`` (100, at least 99.5); ``faults`` caught
16 of 16 planted faults.

.. list-table:: Worst slack in sign-off's extraction (least over the path groups of each report)
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
   * - func SS
     - +8.1 ps, ``u_csr.read_address[8]`` into ``u_csr.read_data_core[16]``
     - +24.5 ps
   * - func TT
     - +93.5 ps
     - +15.5 ps
   * - func FF
     - +140.2 ps
     - +9.6 ps, ``g_egress[0].u_egress.u_land.beat_tail_four[4]`` into
       ``g_egress[0].u_egress.u_land.beat_digest_dws[15]``
   * - shift SS
     - +170.6 ps
     - +24.5 ps
   * - shift TT
     - +297.4 ps
     - +15.5 ps
   * - shift FF
     - +369.3 ps
     - +9.6 ps

Other figures of this run (runs/signoff.csv was written by its ``--record`` and is not edited):

- 154,347 synthesized cells, 51,022 registers, 187,518 placed cells, cell area 33,509.4 um2, die
  105,675 um2 (256.986 x 411.210 um), wire length 2.521 m, 215,984 timed endpoints, 10 exceptions
  over 312 endpoints.
- Static drop with the bump sources (``ir``): 0.917% on VDD (6.42 mV) and 0.956% on VSS (6.69 mV),
  against 2% a rail.
- Power 206.7 mW (``power``), of which 72.4 mW in the memories as their Liberty and
  ``power.macro_mw`` state.
- ``routing``: 0 of 193,394 signal nets open, 0 shorts, 0 rule violations, none above M7.
  ``drc``: 3 of 3 items on 219 of the die's 1,092 windows; 206,784 markers of the 16 rules that
  stock blocks break too are not judged. ``lvs``: 7 of 7 items.
- ``equiv`` proved the routed netlist equal to the synthesized one; ``rtl`` compared it with the
  RTL, where 506 of 159,841 compare points rest on 20,000 random cycles.
- Coverage 99.88% of lines and 99.24% of branches; the testbench's 12 runs and the gate-level
  simulation passed.
- ``mutants``: 26 of 30 over all modules (86.7%, at least 85) and 16 of 20 in control logic (80%,
  at least 70); survivors 0, 15, 21, 27 and 101, 105, 106, 107. The case added after this run
  (3911270) catches 107 (design review, surviving mutants); the check has not been run with it.

The project's checks in the same run, on the ECO layout: ``make clocks`` passed every target
(core_clk insertion 375.2 ps SS and 259.5 ps FF, skew 52.1 and 40.9 ps; cfg_clk 329.0 and 211.3 ps,
skew 8.0 and 8.4 ps; rx_fclk 91.8 to 104.7 ps SS and 59.5 to 71.6 ps FF, skew 13.2 ps or less; SLVT
14.7% of 187,518 cells). Capture skew of all 1,088 ingress bits passed (-75.1 to +3.5 ps SS, -53.1
to -7.1 ps FF; runs/capture-skew-signoff-09.tsv, written again after the run with the run's name,
which marks the checkout dirty for the record file that the run had rewritten). The route check
over 33 clock corners, the scan flush of 32 chains (1,777 or 1,778 flops in chains 4 to 31) and the
reset simulations of the RTL and the netlist passed.

What the run left out or estimated, from its notes: the memories are black boxes in lvs and drc and
their timing views are typical only, so every path through them is an estimate; one set of RC rules
serves every corner; equiv and rtl compare with ``scan_en`` at 0 and leave the scan outputs out;
power takes activity from a run without cell delays.

``make handoff`` on the same layout (in the working checkout, HEAD 1bd4685 with documents being
edited, beside this run) wrote every
view and passed its 12 view and LEF checks; the timing abstracts agree with flat timing from -0.76
to +8.84 ps over func SS, TT and FF, and -1.22 to +8.84 ps over shift SS and FF. ``make release``
was not run.
