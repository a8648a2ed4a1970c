Sign-off run signoff-07: make signoff from a clean checkout on eco-01's layout
=============================================================================

``make signoff`` in a fresh clone of c52844f with an unmodified working tree, beside the project's
locked limits, so that ``lock`` compared them. The clone's build folder was a copy of the one that
had built eco-01 from the same committed files (RTL 8db0d73, flow adde636, ECO layout read by the
checks from 6af238d). Every stage is redone when its inputs' content changes, so make checked each
stage's inputs: only synthesis ran again (the tool make include had changed since that build) and
wrote the same netlist, so no later stage ran. The local CI run at befe9dd had rebuilt the flow from
nothing and its ECO stage wrote the same eco.txt as eco-01.

``make signoff`` ran ``make clocks capture-skew``, then ``signoff run -j 5 --record`` (sign-off
1.6d) from 15:09 to 19:58 UTC (4 hours 49 minutes), then ``make route-check scan-flush reset-x``;
exit status 0. ``signoff/pending`` was empty. Every line the command printed, and the worst setup
and hold paths, are in `signoff-07-excerpt.txt <signoff-07-excerpt.txt>`_.

Verdict: **SIGNOFF PASS**, 29 checks passed; not applicable: frozen (the configuration freezes
nothing), antenna (the kit has no antenna rules), rebuilt (no committed view is listed), levels
(one flat level, no hardened block), record (this run wrote runs/signoff.csv, so it had nothing to
compare against). ``goals`` judged ``die_area_um2`` (105,675 um2, at most 105,676) and
``bench_line_rate_pct`` (100, at least 99.5); ``faults`` caught 16 of 16 planted faults.

.. list-table:: Worst slack in sign-off's extraction (least over the path groups of each report)
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
   * - func SS
     - +0.9 ps, input ``eg2_ready`` into ``g_egress[2].u_egress.u_output.eg_frame[7]`` and ``[8]``
     - +23.1 ps
   * - func TT
     - +91.3 ps
     - +14.0 ps
   * - func FF
     - +130.7 ps
     - +7.6 ps, ``u_buffer_manager.out_free_taken_chunk[1]`` into
       ``g_egress[1].u_egress.u_release.free_chunk[4]``
   * - shift SS
     - +207.4 ps
     - +23.1 ps
   * - shift TT
     - +318.3 ps
     - +14.0 ps
   * - shift FF
     - +382.0 ps
     - +7.6 ps

These equal the partial run signoff-06a on the same layout. Against the flow's own extraction
after the ECO stage (eco-01: core_clk +5.4 ps at SS, hold +8.1 ps at FF), sign-off reads input
ports about 4.5 ps worse, paths between registers better (cfg_clk into core_clk +11.1 ps against
+6.4 ps), and hold at FF 0.5 ps worse.

Other figures of this run:

- Static drop with the bump sources (``ir``): 0.875% on VDD (6.13 mV, 351 source points) and 0.868%
  on VSS (6.08 mV, 324 points), against 2% a rail.
- Power 181.4 mW (``power``); the memories count only as their Liberty and ``power.macro_mw`` state.
- ``routing``: 0 of 184,464 signal nets open, 0 shorts, 0 rule violations, none above M7.
- ``drc``: 3 of 3 items on 219 of the die's 1,092 windows; 206,379 markers of the 16 rules that
  stock blocks break too are not judged.
- ``mutants``: 26 of 30 over all modules and 17 of 20 in control logic; the survivors are those of
  signoff-05 (0, 15, 20, 26, 102, 106, 107). Unit benches fail on 15, 20, 26 and 107; the design
  review argues the others.
- runs/signoff.csv (written by this run's ``--record``; not edited): 148,072 synthesized cells, cell
  area 31,875.5 um2, die 105,675 um2, wire length 2.430 m, 207,484 timed endpoints, 10 exceptions
  over 312 endpoints, setup slack 0.937 ps, hold slack 7.65 ps, power 181.4 mW.

The project's checks in the same run, on the ECO layout: clocks (core_clk insertion 370.9 ps SS,
258.2 ps FF, skew 54.9 and 43.4 ps; cfg_clk 333.3 and 209.8 ps, skew 5.3 and 3.3 ps; rx_fclk 85.4
to 98.8 ps SS, 54.9 to 62.8 ps FF, skew 6.4 ps or less), SLVT 16.6% of 178,701 cells, capture skew
of all 1,088 ingress bits within ±120 ps (-77.9 to +19.1 ps SS, -52.6 to +6.8 ps FF), the route
check over 33 clock corners, the scan flush of 32 chains (1,702 to 1,703 flops) and the reset
simulations of the RTL and the netlist: all passed.

What the run left out or estimated, from its notes: the memories are black boxes in lvs and drc and
their timing views are typical only, so every path through them is an estimate; one set of RC rules
serves every corner; equiv and rtl compare with ``scan_en`` at 0 and leave the scan outputs out, and
502 of 153,517 compare points of rtl rest on 20,000 random cycles; power takes activity from a run
without cell delays; the six reset inputs are timed by ``set_max_delay`` alone; nets with a
non-default rule were held to the LEF's spacing; the faults check's copies lacked 90 built files
over 1 MB.
