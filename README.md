# NANDED-PBUF

NANDED-PBUF is the store-and-forward payload buffer of one four-port station of a 128-lane PCIe
Gen5 switch. Four ingress channels bring 256-bit beats on their own forwarded clocks; each TLP is
stored whole in eight SRAM banks with SEC-DED protection, kept in PCIe order with typed
flow-control credits, and sent on one of four egress channels with its ECRC checked again. It is
one flat ASAP7 block with 44 SRAM macros, closed at 1.5 GHz at SS, 0.63 V, 100 C.

<img src="runs/routed_small.png" width="240" alt="routed layout of the block">

The design is **signed off** at 1bd4685: `make signoff` from a clean checkout of it, beside the
locked limits (run signoff-09, 17:35 to 20:45 UTC on 2026-12-24, exit status 0), gave **SIGNOFF
PASS**, 29 checks passed; not applicable: frozen, antenna, rebuilt, levels, record. The project's
checks in the same run passed: clocks, capture skew of all 1,088 ingress bits, route check, scan
flush, reset ([record](runs/signoff-09-make-signoff.rst), [excerpt](runs/signoff-09-excerpt.txt)).
Commits after it change documents and run records, and add one testbench case (3911270) that
catches a mutant; sign-off has not been run again with that case.

Release 1.0 (94e26b6) had five defects, mended since: `irq` masked through the cfg reset, the
credits outstanding over all channels held within the buffer, the chunks of drops that return no
credits kept for the channel's next TLPs, a chain walk with several link reads in flight and six
pop contexts (128-byte TLPs at line rate), and a hand-off LEF that leaves the keep-out open. Each
RTL mend has a test in the testbench or a unit bench that failed before it and passes after it
([design review](doc/design_review.rst), second review). Release 1.0's layout needed no ECO script
or metal patch outside the flow: its only ECO is the flow's own stage (`flow/eco.tcl`, `make eco`),
which every build runs, so no such script is kept apart.

## Targets and results

Layout figures are from the layout of signoff-09 (RTL 2be3b10, flow 1bd4685; `make clocks`,
`make capture-skew` and the ECO stage's report, flow's extraction), sign-off figures from that run.
Records are in [runs/](runs/); CI repeats the flow from the committed files.

| target | limit | measured | run, commit |
|---|---|---|---|
| sustained line rate (`bench_line_rate_pct`) | at least 99.5 | 100.0 | signoff-09 `goals`, bench `workload` |
| testbench on the RTL | every run passes | 12 of 12 runs | signoff-09 `bench` |
| mutants caught | 85% of all, 70% of control logic | 26 of 30 (86.7%), 16 of 20 (80%); the case added after the run catches one more control survivor | signoff-09 `mutants` |
| line and branch coverage | 90% | 99.88% of lines, 99.24% of branches | signoff-09 `coverage` |
| equivalence, routed netlist to RTL | proved | proved against the synthesized netlist; against the RTL 506 of 159,841 compare points rest on 20,000 random cycles | signoff-09 `equiv`, `rtl` |
| setup and hold after the ECO, func and shift, SS, TT and FF (the flow's extraction) | 0 | core_clk +5.8 ps SS, cfg_clk +19.1 ps, rx_fclk +159.6 ps; hold +10.2 ps or better FF | cts-04, ECO stage |
| setup and hold, func and shift at SS, TT, FF (sign-off's extraction) | 0 | 42 of 42 items; func setup +8.1 ps SS, +93.5 ps TT, +140.2 ps FF; hold +24.5 ps SS, +15.5 ps TT, +9.6 ps FF; shift setup +170.6 ps or better, hold as func | signoff-09 `slack` |
| router markers, M1 to M7 | 0 | 0 after the ECO and after fill; sign-off routing 0 opens of 193,394 nets, 0 shorts, 0 rule violations | cts-04, signoff-09 `routing` |
| core_clk insertion, SS and FF | 380 ps | 375.2 ps SS, 259.5 ps FF | `make clocks` in signoff-09 |
| core_clk skew, SS and FF | 60 ps | 52.1 ps SS, 40.9 ps FF | `make clocks` in signoff-09 |
| cfg_clk insertion, skew | 450 ps, 60 ps | 329.0 ps, 8.0 ps SS; 211.3 ps, 8.4 ps FF | `make clocks` in signoff-09 |
| rx_fclk insertion, skew | 380 ps, 60 ps | 91.8 to 104.7 ps, 11.7 ps or less SS; 59.5 to 71.6 ps, 13.2 ps or less FF | `make clocks` in signoff-09 |
| ingress capture skew, per bit (early data on late clock, late data on early clock) | within ±120 ps | -75.1 to +3.5 ps SS, -53.1 to -7.1 ps FF, 1,088 bits each with one capture flop | `make capture-skew` in signoff-09 |
| SLVT share | at most 28% | 14.7% of 187,518 cells | `make clocks` in signoff-09 |
| scan chains | 32, core chains within 10% | 32 flushed on the ECO netlist; chains 4 to 31 hold 1,777 or 1,778 flops (1.001) | `make scan-flush` in signoff-09 |
| no control output unknown after reset | none | none, RTL and routed netlist | `make reset-x` in signoff-09 |
| starting utilization | 58% | 59.27% at the floorplan (listed in signoff/pending): the outline stays that of the RTL freeze, 256.986 x 411.210 um | floorplan check, RTL 2be3b10 |
| planned size | about 85,000 cells | 154,347 synthesized (the specification corrects the plan) | signoff-09 `size` |
| static IR drop | 2% per rail | 0.917% VDD (6.42 mV), 0.956% VSS (6.69 mV) (bump sources) | signoff-09 `ir` |
| sign-off | SIGNOFF PASS from `make signoff` | SIGNOFF PASS, 29 checks passed, die area goal 105,675 um2 (at most 105,676), faults 16 of 16; not applicable: frozen, antenna, rebuilt, levels, record | signoff-09, 1bd4685 |
| release sign-off | SIGNOFF PASS with the release bars, nothing open | not run on this layout; release 1.0 passed on its own | release-1.0, 94e26b6 |
| hand-off abstracts against flat timing | within 2 ps optimistic, 15 ps pessimistic | 12 view and LEF checks passed; -0.76 to +8.84 ps over func SS, TT, FF and -1.22 to +8.84 ps over shift SS, FF | `make handoff` at 1bd4685 |

Figures from routing are the layout tool's own extraction; sign-off extracts again. Every figure
that depends on the SRAMs is an estimate, since their views are typical only.

## What is open

- Starting utilization is 59.27% against 58% (listed in `signoff/pending`): the outline stays that
  of the RTL freeze, which the die-area goal holds and the station top is planned around, and the
  mends after the freeze added about 6,300 synthesized cells.
- Eight mutants survive sign-off's mutant check (26 of 30, 16 of 20; both bars pass). Unit
  benches fail on 15, 21, 27 and 106, which that check does not run; 0, 101 and 105 change nothing
  that the interface forbids (design review, surviving mutants). 107 is caught by the case added
  after signoff-09, which the check has not yet counted.
- The scan flush does not catch two flops swapped inside one chain, since the chain listing gives
  only each chain's length and ends.
- Streams of one-chunk TLPs of one to four or six beats toward one egress stay below line rate
  (bank-busy stalls at TLP starts; the header memory for one or two beats); five-beat TLPs reach it
  with a thin margin. This was seen in testbench runs of the line-rate case at other beat counts
  while the walk was mended (2be3b10); no run of the bench covers those counts.
- Near the credit bound the block grants one credit a cycle, and a link that holds credits over a
  lowered allotment and never spends them stalls the move of that allotment.
- `make release` has not been run on the mended design.

## Release 1.0

Release 1.0 is commit **94e26b6**, signed off with the release bars: `make release` in a clean
checkout of it ran on 2026-12-23 with exit status 0, SIGNOFF PASS with 30 checks passed and
nothing open, and `make handoff` beside it passed ([record](runs/release-1.0-make-release.rst),
[excerpt](runs/release-1.0-excerpt.txt)). Its five defects above are mended after it, on a new
layout; `make release` has not been run on the mended design.

## Building and testing

    make test          # the CI checks: unit benches, the testbench with mutants, the flow through
                       # detailed routing, early sign-off, equivalence and the layout's own checks
    make               # synthesis, floorplan and placement, each stage redone only when its inputs change
    make final         # clock tree, routing, the timing ECO, fill and GDS
    make capture-skew  # every ingress bit's capture skew at SS and FF
    make views         # the memory views that the sign-off configuration reads
    make signoff       # the layout to GDS, the sign-off command, then the project's checks of the layout
    make handoff       # the views for the station top and the check of the timing abstracts
    make release       # make signoff with the release bars, compared with runs/signoff.csv, and make handoff

`build/` is a scratch folder; every result is rebuilt from the committed files. The tools and the
step each one runs are listed in the [tool notes](tools/README.rst).

The project needs the `signoff` command installed on the machine: it is the sign-off, and only its
SIGNOFF PASS counts as signed off. The design is one flat level, so the flat timing across a
hierarchy that the requirements ask for has no second level to join, and no level below it has a
sign-off of its own.

## Documents

- [NANDED-PBUF specification](doc/specification.rst): structure, clocking, floorplan, budgets, and the
  derivation of the credit allotments.
- [NANDED-PBUF interface](doc/interface.rst): ports, frame fields, registers, resets, ordering, and what
  happens when requests meet.
- [NANDED-PBUF microarchitecture](doc/microarchitecture.rst): units and the signals between them.
- [Integration notes](doc/integration.rst): outline, pins, supplies, clocks, resets, scan and the
  hand-off views for the station top.
- [Design review](doc/design_review.rst): review findings and the test that covers each.
- [Runs](runs/): the run table and a record of each run that decided something.
