# NANDED-PBUF

NANDED-PBUF is the store-and-forward payload buffer of one four-port station of a 128-lane PCIe
Gen5 switch. Four ingress channels bring 256-bit beats on their own forwarded clocks; each TLP is
stored whole in eight SRAM banks with SEC-DED protection, kept in PCIe order with typed
flow-control credits, and sent on one of four egress channels with its ECRC checked again. It is
one flat ASAP7 block with 44 SRAM macros, closed at 1.5 GHz at SS, 0.63 V, 100 C.

<img src="runs/routed_small.png" width="240" alt="routed layout of the block">

The design is **not signed off** at this commit. Release 1.0 (94e26b6) was signed off, and five
of its defects are mended since: `irq` masked through the cfg reset, the credits outstanding over
all channels held within the buffer, the chunks of drops that return no credits kept for the
channel's next TLPs, a chain walk with several link reads in flight and six pop contexts (128-byte
TLPs at line rate), and a hand-off LEF that leaves the keep-out open. `make signoff` from a clean
checkout of 8d3b4cb (run signoff-08, 08:24 to 11:43 UTC on 2026-12-24) gave SIGNOFF FAIL: 27
checks passed, slack 42 of 42 items, IR, DRC, LVS, routing and goals among them; mutants failed
(25 of 30 at that commit; a test added after it gives 26 of 30 in a mutants-only run at 1880e27)
and faults failed; make clocks missed core_clk insertion (384.9 ps at SS against 380, listed in
signoff/pending). The outline stays that of the RTL freeze, so utilization starts at 59.27%
(listed). The figures in the table below are still those of release 1.0 unless a row says
otherwise; a whole sign-off at this commit is the next run.

## Targets and results

Layout figures are from eco-01: RTL 8db0d73, flow adde636 with the checks reading the ECO stage's
layout from 6af238d (eight threads; CI repeats the flow from committed files). Records are in
[runs/](runs/).

| target | limit | measured | run, commit |
|---|---|---|---|
| sustained line rate (`bench_line_rate_pct`) | at least 99.5 | 100.0 | bench `workload`, 8db0d73 |
| testbench on the RTL | every run passes | 12 of 12 | bench, 8db0d73 |
| mutants caught | 26 of 30, 14 of 20 | 26 of 30, 17 of 20; unit benches fail on 4 of the 7 survivors | signoff-07, c52844f |
| line and branch coverage | 90% | 99.87% of lines, 99.34% of branches | sign-off coverage, 8db0d73 |
| equivalence, routed netlist to RTL | proved | proved | CI at each landing |
| core_clk setup at SS, placed (5% OCV, 20 ps) | -33 ps before routing | +10.8 ps, no end missed | place-11 |
| setup and hold after the ECO, func and shift, SS, TT and FF (the flow's extraction) | 0 | core_clk +5.4 ps SS, cfg_clk +62.7 ps, rx_fclk +196.8 ps; hold +8.1 ps or better FF | eco-01 |
| setup and hold, func and shift at SS, TT, FF (sign-off's extraction) | 0 | 42 of 42 items; func setup +0.9 ps SS (input `eg2_ready`), +91.3 ps TT, +130.7 ps FF; hold +23.1 ps SS, +14.0 ps TT, +7.6 ps FF; shift setup +207.4 ps or better, hold as func | signoff-07, c52844f |
| router markers, M1 to M7 | 0 | 0, no wiring fault, none added by fill; sign-off routing 0 opens of 184,464 nets, 0 shorts | eco-01, signoff-07 |
| core_clk insertion, SS and FF | 380 ps | 370.9 ps SS, 258.2 ps FF | eco-01 |
| core_clk skew, SS and FF | 60 ps | 54.9 ps SS, 43.4 ps FF | eco-01 |
| cfg_clk insertion, skew | 450 ps, 60 ps | 333.3 ps, 5.3 ps SS; 209.8 ps, 3.3 ps FF | eco-01 |
| rx_fclk insertion, skew | 380 ps, 60 ps | 85.4 to 98.8 ps, 4.6 ps or less SS | eco-01 |
| ingress capture skew, per bit (early data on late clock, late data on early clock) | within ±120 ps | -77.9 to +19.1 ps SS, -52.6 to +6.8 ps FF, 1,088 bits each with one capture flop | eco-01, `make capture-skew` |
| SLVT share | at most 28% | 16.6% of 178,701 cells | eco-01 |
| scan chains | 32, core chains within 10% | 32 flushed on the ECO netlist; 1,702 to 1,703 flops (1.001) | eco-01 |
| no control output unknown after reset | none | none, RTL and routed netlist | CI at each landing |
| starting utilization | 58% | 58.00% at the floorplan; die 256.986 x 411.210 um | RTL 8db0d73 (freeze) |
| planned size | about 85,000 cells | 148,072 synthesized (the specification corrects the plan) | RTL 8db0d73 |
| static IR drop | 2% per rail | 0.875% VDD, 0.868% VSS (sign-off `ir`, bump sources) | signoff-07, c52844f |
| sign-off | SIGNOFF PASS from `make signoff` | SIGNOFF PASS, 29 checks passed, die area goal 105,675 um2 (at most 105,676), faults 16 of 16; not applicable: frozen, antenna, rebuilt, levels, record | signoff-07, c52844f |
| release sign-off | SIGNOFF PASS with the release bars, nothing open | SIGNOFF PASS, 30 checks passed, record 16 of 16 figures within their bars of runs/signoff.csv; every figure above from sign-off repeated | release-1.0, 94e26b6 |
| hand-off abstracts against flat timing | within 2 ps optimistic, 15 ps pessimistic | -0.95 to +10.43 ps over func SS, TT, FF and shift SS, FF | release-1.0, 94e26b6 |

Figures from routing are the layout tool's own extraction; sign-off extracts again. Every figure
that depends on the SRAMs is an estimate, since their views are typical only.

## What is open

`signoff/pending` is empty, and the flow's own checks pass on eco-01 (route check, clocks, capture
skew, scan flush, reset) in the same run ([release-1.0](runs/release-1.0-make-release.rst),
as before in [signoff-07](runs/signoff-07-make-signoff.rst)). What stays open:

- The flow reads input ports about 4.5 ps better than sign-off, so the ECO stage's 5 ps setup margin
  left sign-off's func setup at +0.9 ps on `eg2_ready` and +2.4 ps on a scan input.
- Seven mutants survive sign-off's mutant check (26 of 30, 17 of 20; the bars pass). Unit benches
  fail on four of them, which that check does not run; the other three change nothing that the
  interface forbids (design review, surviving mutants).
- The scan flush does not catch two flops swapped inside one chain, since the chain listing gives
  only each chain's length and ends.

## Release 1.0

Release 1.0 is commit **94e26b6**, signed off. `make release` in a clean checkout of it, beside the
locked limits and with an empty build folder, ran on 2026-12-23 from 20:46 to 23:34 UTC with exit
status 0 ([record](runs/release-1.0-make-release.rst), [excerpt](runs/release-1.0-excerpt.txt)):

- The flow rebuilt the layout from the committed files in 12 minutes; the ECO stage's database is
  the same file as eco-01's, so every eco-01 figure above is the release's.
- `signoff run -j 5 --release`: **SIGNOFF PASS**, 30 checks passed, nothing open; not applicable:
  frozen, antenna, rebuilt, levels. Its 16 recorded figures each lie within their bars of
  runs/signoff.csv.
- The project's checks in the same run passed: clocks, capture skew of all 1,088 ingress bits,
  route check, scan flush, reset.
- `make handoff` beside it wrote every view, passed its 11 view and LEF checks, and found the
  timing abstracts within -0.95 to +10.43 ps of flat timing (positive where the abstract is
  pessimistic; see the [integration notes](doc/integration.rst)).

The hand-off views are not committed: `make handoff` rebuilds them into build/handoff/ from a
clean checkout of 94e26b6, running the flow first (12 and 17 minutes in release-1.0).

Commits after 94e26b6 add the release's records and the excerpt script, and move the layout tool's
own repair, marker and wiring commands from `flow/` into `tools/layout.tcl`. At 4095061 the flow
rebuilt from nothing gives the same routed and ECO databases, netlist and DEF as the release (the
GDS differs only in its date stamps); sign-off has not been run again at that commit.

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
