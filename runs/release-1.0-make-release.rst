Release 1.0: make release from a clean checkout of 94e26b6
===========================================================

``make release`` in a fresh clone of 94e26b6 with an unmodified working tree and an empty build
folder, beside the project's locked limits, so that ``lock`` compared them. Eight threads a layout
run, as ``tools/tools.mk`` pins them. Start 20:46:38 UTC, end 23:34:00 UTC (2 hours 47 minutes;
exit status 0). The whole log's sign-off part, and the worst setup and hold paths, are in
`release-1.0-excerpt.txt <release-1.0-excerpt.txt>`_, written by ``scripts/signoff_excerpt.py``.

What ran, in order:

- The flow from nothing: synthesis, floorplan, placement, clock tree, routing, the ECO stage, fill
  and GDS, 20:46:38 to 20:58:45 (12 minutes). The ECO stage's database is the same file as
  eco-01's (sha256 f8d54961a73877b7…, netlist 5300dab3222d5618…), so every figure of this run is a
  figure of eco-01's layout.
- ``make clocks capture-skew`` on that layout: every limit passed, with the figures of signoff-07
  (core_clk insertion 370.9 ps SS, 258.2 ps FF, skew 54.9 and 43.4 ps; cfg_clk 333.3 and
  209.8 ps, skew 5.3 and 3.3 ps; rx_fclk 85.4 to 98.8 ps SS, 54.9 to 62.8 ps FF, skew 6.4 ps or
  less; SLVT 16.6% of 178,701 cells). The per-bit capture-skew table equals
  runs/capture-skew-eco-01.tsv line for line below its header.
- ``make handoff`` beside the sign-off, holding the layout (20:58:46 to 21:16:09, 17 minutes):
  every view written with the sizes of the views built at c52844f, 11 view and LEF checks passed,
  and the abstracts agree with flat timing as before (table below).
- ``signoff run -j 5 --release`` (sign-off 1.6d), 20:59:51 to 23:33:23 (2 hours 34 minutes), with
  ``signoff/pending`` empty.
- ``make route-check scan-flush reset-x``: the route check over 33 clock corners, the scan flush
  of 32 chains (1,702 to 1,703 flops), and the reset simulations of the RTL and the routed netlist
  passed.

Verdict: **SIGNOFF PASS** with the release bars, 30 checks passed; not applicable: frozen (the
configuration freezes nothing), antenna (the kit has no antenna rules), rebuilt (no committed
view is listed), levels (one flat level, no hardened block). ``record`` compared the run's 16
figures with runs/signoff.csv (written by signoff-07) and found each within its bar; ``goals``
judged ``die_area_um2`` (105,675 um2, at most 105,676) and ``bench_line_rate_pct`` (100, at
least 99.5); ``faults`` caught 16 of 16 planted faults.

.. list-table:: Worst slack in sign-off's extraction (least over the path groups of each report)
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
   * - func SS
     - +0.9 ps, input ``eg2_ready`` into ``g_egress[2].u_egress.u_output.eg_frame[8]``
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

.. list-table:: Hand-off abstracts against flat timing on the same extraction (ps, positive where
   the abstract is pessimistic; tolerance 2 optimistic, 15 pessimistic)
   :header-rows: 1

   * - mode, corner
     - figures
     - range
   * - func SS
     - 240
     - -0.79 to +9.88
   * - func TT
     - 240
     - -0.40 to +10.43
   * - func FF
     - 240
     - -0.23 to +7.73
   * - shift SS
     - 248
     - -0.95 to +9.73
   * - shift FF
     - 248
     - -0.28 to +7.68

18 sampled ports have no timed path on either side in func and 14 in shift, as at c52844f; the
integration notes give why.

Hand-off views (bytes): LEF 573,714; Liberty func SS, TT, FF 6,157,201, 6,200,490, 6,139,420,
shift SS, FF 6,227,411, 6,210,160; netlists 24,531,003 and 29,893,395 with supplies; SPEF
412,966,858 for each corner (one set of extraction rules); SDC func 8,102, shift 7,024; the
database, DEF and GDS are links into the build folder.

Other figures of this run, each equal to signoff-07's:

- Static drop with the bump sources (``ir``): 0.875% on VDD (6.13 mV) and 0.868% on VSS (6.08 mV),
  against 2% a rail.
- Power 181.4 mW (``power``, workload run at TT); the memories count only as their Liberty and
  ``power.macro_mw`` state.
- ``routing``: 0 of 184,464 signal nets open, 0 shorts, 0 rule violations, none above M7;
  2.430 m of wire, 2,257,235 vias.
- ``drc``: 3 of 3 items on 219 of the die's 1,092 windows; 206,379 markers of the 16 rules that
  stock blocks break too are not judged.
- ``mutants``: 26 of 30 over all modules and 17 of 20 in control logic; survivors 0, 15, 20, 26,
  102, 106, 107, as in signoff-05 and signoff-07.

The checks took about half as long as signoff-07's on the same layout (bench 698 s into the run
against 3,484 s), on this machine with nothing else running.

What the run left out or estimated, from its notes: the memories are black boxes in lvs and drc and
their timing views are typical only, so every path through them is an estimate; one set of RC rules
serves every corner; equiv and rtl compare with ``scan_en`` at 0 and leave the scan outputs out, and
502 of 153,517 compare points of rtl rest on 20,000 random cycles; power takes activity from a run
without cell delays; the six reset inputs are timed by ``set_max_delay`` alone; nets with a
non-default rule were held to the LEF's spacing; the faults check's copies lacked 82 built files
over 1 MB.
