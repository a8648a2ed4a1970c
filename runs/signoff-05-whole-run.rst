Sign-off run signoff-05: whole run on route-08
==============================================

``signoff run -j 5 signoff/nanded_pbuf.toml --record`` (sign-off 1.6d) at 83d4ce1, in a second
checkout of that commit, on a copy of the build folder that ``make final`` had made for route-08
(RTL 8db0d73, flow 137d78d; the commits after 137d78d change only records and documents).
``signoff/pending`` was empty. Started 01:48 UTC, verdict at 06:34 UTC (4 hours 46 minutes).
Every line it printed, and the worst setup and hold paths, are in
`signoff-05-excerpt.txt <signoff-05-excerpt.txt>`_.

Verdict: **SIGNOFF PASS**, 28 checks passed; not applicable: frozen, antenna (the kit has no
antenna rules), rebuilt, levels (the design is one flat level and no macro is a hardened block),
faults (the configuration lists no planted fault), record (this run wrote runs/signoff.csv, so it
had nothing to compare against).

.. list-table:: Checks (items passed of items, seconds from the start when the check ended)
   :header-rows: 1

   * - check
     - items
     - ended at
   * - lock, size, design, structure, placement, equiv
     - 2, 2, 14, 7, 4, 6
     - 0 to 728 s
   * - bench, grid, coverage, lvs, crossings
     - 19, 7, 3, 7, 7
     - 792 to 3,870 s
   * - electrical, parasitics, slack, corners, rtl, power
     - 13, 3, 42, 11, 7, 7
     - 4,523 to 5,280 s
   * - macros, ir, gatesim
     - 19, 2, 24
     - 6,907 to 9,093 s
   * - drc
     - 3 (219 of the die's 1,092 windows)
     - 13,162 s
   * - mutants
     - 2
     - 13,367 s
   * - exceptions, constrained, clocks, sdc
     - 3, 19, 37, 24
     - 15,620 to 15,629 s
   * - routing
     - 5 (0 of 186,393 signal nets open, 0 shorts, 0 rule violations, none above M7)
     - 17,120 s
   * - goals
     - 1 (``bench_line_rate_pct`` 100, at least 99.5)
     - 17,120 s

.. list-table:: Worst slack in sign-off's extraction (least over the path groups of each report)
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
   * - func SS
     - +0.1 ps, ``u_csr.read_address[5]`` (cfg_clk) into ``u_csr.read_data_core[3]`` (core_clk)
     - +24.9 ps
   * - func TT
     - +92.9 ps
     - +14.9 ps
   * - func FF
     - +131.5 ps
     - +6.4 ps, ``g_bank[1].u_bank.slot_data[483]`` into ``g_bank[2].u_bank.slot_data[769]``
   * - shift SS
     - +284.7 ps
     - +24.9 ps
   * - shift TT
     - +367.9 ps
     - +14.9 ps
   * - shift FF
     - +415.4 ps
     - +6.4 ps

The timing figures equal those of signoff-04c on the same layout.

Other figures of this run:

- Static drop with the bump sources (``ir``): 0.875% on VDD (6.13 mV, at
  ``clkbuf_leaf_229_core_clk``, 351 source points) and 0.867% on VSS (6.07 mV, 324 points),
  against 2% a rail.
- Power 181.7 mW (``power``, the configuration's corner and workload); the memories' share is only
  what their Liberty and ``power.macro_mw`` state.
- runs/signoff.csv (written by this run's ``--record``; not edited): 148,072 synthesized cells,
  cell area 32,152 um2, die 105,675 um2, wire length 2.433 m, 207,484 timed endpoints, 10
  exceptions over 312 endpoints, setup slack 0.108 ps, hold slack 6.45 ps.

What the run left out or estimated, from its notes:

- lvs: the memories are black boxes taken as their LEF pins, and the kit has no LVS deck, so the
  GDS's metal and vias were traced to the cells' pins and no device was extracted.
- drc: 219 of 1,092 windows drawn; 202,037 markers of the 16 rules that stock blocks break too
  are not judged.
- routing: nets with a non-default rule (the clock trunks) were held to the LEF's spacing, not to
  the rule's double spacing.
- equiv and rtl compared with ``scan_en`` = 0, scan outputs not compared; in rtl, 504 of 153,517
  compare points rest on 20,000 random cycles, not a proof.
- slack, power and ir: figures that depend on the memories are estimates (typical views only); one
  set of RC rules serves the slow and the fast corner.
- sdc: the six reset inputs are timed by ``set_max_delay`` alone, with no port budget.
- mutants: 26 of 30 caught over all modules (at least 85%) and 17 of 20 in control logic (at least
  70%), 1 more proved equivalent. Survivors, with no better test written for them yet:
  the ingress drop queue's free index bit 1 (``rtl/pbuf_ingress_record.sv``, line 307), the
  interrupt request's cfg_clk phase condition (``rtl/pbuf_csr.sv``, line 282), the egress issue
  stage's busy term (``rtl/pbuf_egress_issue.sv``, line 220), the done arbiter's fairness bit
  (``rtl/pbuf_bm_ready_arbiter.sv``, line 30); in control logic, the egress format stage's
  ``stage_valid`` in ``beat_ready`` (``rtl/pbuf_egress_format.sv``, line 128), ``link_end``'s
  term ``occupied[e] && linking[e]`` stuck at 0 and the free queue's ``free_push_at[2]`` stuck at
  0 (``rtl/pbuf_ingress_record.sv``, lines 384 and 362). doc/design_review.rst gives the reasons
  read from the runs for the first four and two of the control survivors.

Not run with it: the project's own checks that ``make signoff`` runs after the command
(route-check, clocks, scan-flush, reset-x); CI ran them on the same layout at 33667c5 (ci-06).
