Sign-off run signoff-13: make signoff from a clean checkout of route-10's layout
================================================================================

``make signoff`` in a fresh clone of bc8c6ef with an unmodified working tree, beside the project's
locked limits, so that ``lock`` compared them. bc8c6ef holds the RTL of d05587b and cts-05's clock
tree; its route stage buffers every held input and repairs slew with the held ports free, and its
hand-off views time a gate's inputs on one net apart (route-09, route-10). The layout was built by
``make final`` in the working checkout at bc8c6ef; the clone's build folder was a copy of those
stage folders, and make compared each stage's inputs by content and redid none. ``make signoff``
ran ``make clocks capture-skew``, ``signoff run -j 5 --record`` (sign-off 1.6d) and ``make
route-check scan-flush reset-x`` from 07:24 to 10:05 UTC on 2026-12-25, exit status 0. ``make
handoff`` ran beside it for its first 18 minutes (route-10). Every line the command printed, and
the worst setup and hold paths, are in `signoff-13-excerpt.txt <signoff-13-excerpt.txt>`_.

Verdict: **SIGNOFF PASS**, 29 checks passed; not applicable: frozen, antenna, rebuilt, levels,
record (this run wrote runs/signoff.csv). ``electrical`` passed 13 of 13 items; ``goals`` 2 of 2
(die 105,675 um2, line rate 100); ``faults`` caught 16 of 16 planted faults.

.. list-table:: Worst slack in sign-off's extraction (least over the paths of each report)
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
   * - func SS
     - +8.0 ps, a read of ``g_channel[0].u_fifo`` bank 1 into ``g_channel[0].u_ingress.b_valid``
     - +20.7 ps
   * - func TT
     - +98.5 ps
     - +12.5 ps
   * - func FF
     - +140.7 ps
     - +3.6 ps, ``g_bank[4].u_bank.last_grant[3]`` into ``g_bank[0].u_bank.done[3]``
   * - shift SS
     - +256.1 ps
     - +20.7 ps
   * - shift TT
     - +346.1 ps
     - +12.5 ps
   * - shift FF
     - +397.7 ps
     - +3.6 ps

Other figures of this run (runs/signoff.csv was written by its ``--record`` and is not edited):
155,532 synthesized cells, cell area 33,474.1 um2, wire length 2.539 m, 216,390 timed endpoints,
10 exceptions over 312 endpoints, power 206.7 mW. Static drop with the bump sources: 0.94% on VDD
(6.56 mV) and 1.05% on VSS (7.35 mV). ``mutants``: 26 of 30 over all modules and 17 of 20 in
control logic (one more proved equivalent), survivors 0, 15, 21, 27, 103, 107, 108 as in
signoff-10. ``rtl``: 501 of 160,153 compare points rest on 20,000 random cycles. drc 3 of 3, lvs 7
of 7, routing 5 of 5, gatesim 24 of 24, coverage 3 of 3.

The project's checks in the same run: ``make clocks`` passed every target (core_clk insertion
375.4 ps SS and 262.8 ps FF, skew 53.2 and 46.5 ps; cfg_clk 325.4 and 208.1 ps, skew 9.8 and 10.3
ps; rx_fclk 80.8 to 95.5 ps SS and 52.1 to 61.8 ps FF, skew 5.1 ps or less; SLVT 14.0% of 188,000
cells). Capture skew of all 1,088 ingress bits passed (-75.2 to +2.2 ps SS, -51.4 to -6.6 ps FF;
runs/capture-skew-signoff-13.tsv, as the run wrote it). The route check over 33 clock corners, the
scan flush of 32 chains (1,781 or 1,782 flops in chains 4 to 31) and the reset simulations of the
RTL and the netlist passed.

The FF hold slack on the bank grant path is 1.7 ps less than signoff-10's on the same path; the
flow's ECO read no hold slack under +8.2 ps at FF with its own extraction.
