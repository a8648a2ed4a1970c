# NANDED-PBUF

NANDED-PBUF is the store-and-forward payload buffer of one four-port station of a 128-lane PCIe
Gen5 switch. Four ingress channels bring 256-bit beats on their own forwarded clocks; each TLP is
stored whole in eight SRAM banks with SEC-DED protection, kept in PCIe order with typed
flow-control credits, and sent on one of four egress channels with its ECRC checked again. It is
one flat ASAP7 block with 44 SRAM macros, closed at 1.5 GHz at SS, 0.63 V, 100 C.

<img src="runs/routed_small.png" width="240" alt="routed layout of the block">

The design is **signed off** at bc8c6ef: `make signoff` from a clean checkout of it, beside the
locked limits (run signoff-13, 07:24 to 10:05 UTC on 2026-12-25, exit status 0), gave **SIGNOFF
PASS**, 29 checks passed; not applicable: frozen, antenna, rebuilt, levels, record. The project's
checks in the same run passed: clocks, capture skew of all 1,088 ingress bits, route check, scan
flush, reset ([record](runs/signoff-13-make-signoff.rst), [excerpt](runs/signoff-13-excerpt.txt)).
`make handoff` on the same layout passed, every timing abstract within its bounds (route-10).
Commits after bc8c6ef change documents and run records only.

Release 1.0 (94e26b6) had five defects, mended since: `irq` masked through the cfg reset, the
credits outstanding over all channels held within the buffer, the chunks of drops that return no
credits kept for the channel's next TLPs, a chain walk with several link reads in flight and six
pop contexts (128-byte TLPs at line rate), and a hand-off LEF that leaves the keep-out open. A TLP
whose charge exceeds the chunk credits that its link holds takes no chunk, and one that ends whole
and without abort halts its channel (d05587b), so aborted copies of any header and length stay
within their link's credits. Each RTL mend has a
test in the testbench or a unit bench that failed before it and passes after it
([design review](doc/design_review.rst), second review and V12). The layout of bc8c6ef was built
anew by the flow from the clock tree on; its only ECO is the flow's own stage (`flow/eco.tcl`,
`make eco`), which every build runs, so no ECO script or metal patch is kept apart.

## Targets and results

Layout figures are from the layout of signoff-13 (RTL d05587b, flow bc8c6ef; `make clocks`,
`make capture-skew` and the ECO stage's report, flow's extraction), sign-off figures from that run.
Records are in [runs/](runs/); CI repeats the flow from the committed files.

| target | limit | measured | run, commit |
|---|---|---|---|
| sustained line rate (`bench_line_rate_pct`) | at least 99.5 | 100.0 | signoff-13 `goals`, bench `workload` |
| testbench on the RTL | every run passes | 12 of 12 runs | signoff-13 `bench` |
| mutants caught | 85% of all, 70% of control logic | 26 of 30 (86.7%), 17 of 20 (85%; one more proved equivalent) | signoff-13 `mutants` |
| line and branch coverage | 90% | 99.89% of lines, 98.96% of branches | signoff-13 `coverage` |
| equivalence, routed netlist to RTL | proved | proved against the synthesized netlist; against the RTL 501 of 160,153 compare points rest on 20,000 random cycles | signoff-13 `equiv`, `rtl` |
| setup and hold after the ECO, func and shift, SS, TT and FF (the flow's extraction) | 0 | core_clk +5.5 ps SS, cfg_clk +47.9 ps, rx_fclk +248.4 ps; hold +8.2 ps or better FF | route-10, ECO stage |
| setup and hold, func and shift at SS, TT, FF (sign-off's extraction) | 0 | 42 of 42 items; func setup +8.0 ps SS, +98.5 ps TT, +140.7 ps FF; hold +20.7 ps SS, +12.5 ps TT, +3.6 ps FF; shift setup +256.1 ps or better, hold as func | signoff-13 `slack` |
| router markers, M1 to M7 | 0 | 0 after the ECO and after fill; sign-off routing 5 of 5 items passed | route-10, signoff-13 `routing` |
| core_clk insertion, SS and FF | 380 ps | 375.4 ps SS, 262.8 ps FF | `make clocks` in signoff-13 |
| core_clk skew, SS and FF | 60 ps | 53.2 ps SS, 46.5 ps FF | `make clocks` in signoff-13 |
| cfg_clk insertion, skew | 450 ps, 60 ps | 325.4 ps, 9.8 ps SS; 208.1 ps, 10.3 ps FF | `make clocks` in signoff-13 |
| rx_fclk insertion, skew | 380 ps, 60 ps | 80.8 to 95.5 ps, 4.8 ps or less SS; 52.1 to 61.8 ps, 5.1 ps or less FF | `make clocks` in signoff-13 |
| ingress capture skew, per bit (early data on late clock, late data on early clock) | within ±120 ps | -75.2 to +2.2 ps SS, -51.4 to -6.6 ps FF, 1,088 bits each with one capture flop | `make capture-skew` in signoff-13 |
| SLVT share | at most 28% | 14.0% of 188,000 cells | `make clocks` in signoff-13 |
| scan chains | 32, core chains within 10% | 32 flushed on the ECO netlist; chains 4 to 31 hold 1,781 or 1,782 flops (1.001) | `make scan-flush` in signoff-13 |
| no control output unknown after reset | none | none, RTL and routed netlist | `make reset-x` in signoff-13 |
| starting utilization | 58% | 59.40% at the floorplan (listed in signoff/pending): the outline stays that of the RTL freeze, 256.986 x 411.210 um | floorplan check, RTL d05587b |
| planned size | about 85,000 cells | 155,532 synthesized (the specification corrects the plan) | signoff-13 `size` |
| static IR drop | 2% per rail | 0.94% VDD (6.56 mV), 1.05% VSS (7.35 mV) (bump sources) | signoff-13 `ir` |
| sign-off | SIGNOFF PASS from `make signoff` | SIGNOFF PASS, 29 checks passed, die area goal 105,675 um2 (at most 105,676), faults 16 of 16; not applicable: frozen, antenna, rebuilt, levels, record | signoff-13, bc8c6ef |
| release sign-off | SIGNOFF PASS with the release bars, nothing open | not run on this layout; release 1.0 passed on its own | release-1.0, 94e26b6 |
| hand-off abstracts against flat timing | within 2 ps optimistic, 15 ps pessimistic | 12 view and LEF checks passed; all 1,216 timing figures within bounds, -0.35 to +0.87 ps over the five views | `make handoff` at bc8c6ef (route-10) |

Figures from routing are the layout tool's own extraction; sign-off extracts again. Every figure
that depends on the SRAMs is an estimate, since their views are typical only.

## What is open

- Starting utilization is 59.40% against 58% (listed in `signoff/pending`): the outline stays that
  of the RTL freeze, which the die-area goal holds and the station top is planned around, and the
  mends after the freeze added about 7,500 synthesized cells.
- Seven mutants survive sign-off's mutant check (26 of 30, 17 of 20; both bars pass). Unit
  benches fail on 15, 21, 27 and 108, which that check does not run; 0, 103 and 107 change nothing
  that the interface forbids (design review, surviving mutants).
- A whole TLP beyond its link's chunk credits halts the channel two edges after its close; the TLP
  then in progress stays open until the channel's reset.
- The scan flush does not catch two flops swapped inside one chain, since the chain listing gives
  only each chain's length and ends.
- Streams of one-chunk TLPs of one to four or six beats toward one egress stay below line rate
  (bank-busy stalls at TLP starts; the header memory for one or two beats); five-beat TLPs reach it
  with a thin margin. This was seen in testbench runs of the line-rate case at other beat counts
  while the walk was mended (2be3b10); no run of the bench covers those counts.
- Near the credit bound the block grants one credit a cycle, and a link that holds credits over a
  lowered allotment and never spends them stalls the move of that allotment.
- Hold at FF in sign-off's extraction is +3.6 ps (signoff-13, `g_bank[4].u_bank.last_grant[3]`
  into `g_bank[0].u_bank.done[3]`), 1.7 ps less than on signoff-10's layout, while the flow's ECO
  reads +8.2 ps or more there.
- The core_clk insertion at SS leaves 4.6 ps to its limit, and the tree builder's answer moves by
  several ps with the memories' lead (cts-05), so a changed placement may need the lead again.
- `make release` has not been run on the mended design.

## Release 1.0

Release 1.0 is commit **94e26b6**, signed off with the release bars: `make release` in a clean
checkout of it ran on 2026-12-23 with exit status 0, SIGNOFF PASS with 30 checks passed and
nothing open, and `make handoff` beside it passed ([record](runs/release-1.0-make-release.rst),
[excerpt](runs/release-1.0-excerpt.txt)). Its five defects above are mended after it, with the
defect that the kept-chunk mend brought in, on a new layout.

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
