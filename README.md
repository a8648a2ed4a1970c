# NANDED-PBUF

NANDED-PBUF is the store-and-forward payload buffer of one four-port station of a 128-lane PCIe
Gen5 switch. Four ingress channels bring 256-bit beats on their own forwarded clocks; each TLP is
stored whole in eight SRAM banks with SEC-DED protection, kept in PCIe order with typed
flow-control credits, and sent on one of four egress channels with its ECRC checked again. It is
one flat ASAP7 block with 44 SRAM macros, closed at 1.5 GHz at SS, 0.63 V, 100 C.

<img src="runs/routed_small.png" width="240" alt="routed layout of the block">

The design is **not signed off**. It is routed on M1 to M7, filled and streamed to GDS, with 5
router markers still open, and no whole sign-off run has finished; the table says what is
measured and what is still open. The RTL is frozen at 8db0d73 (specification, section RTL freeze).

## Targets and results

Layout figures are from route-06d: RTL 8db0d73, flow 88b6e6b, landed at 84bab01 (eight threads;
CI repeats the flow from committed files).

| target | limit | measured | run, commit |
|---|---|---|---|
| sustained line rate (`bench_line_rate_pct`) | at least 99.5 | 100.0 | bench `workload`, 8db0d73 |
| testbench on the RTL | every run passes | 12 of 12 | bench, 8db0d73 |
| mutants caught | 26 of 30, 14 of 20 | 26 of 30, 17 of 20 | bench, 8db0d73 |
| line and branch coverage | 90% | 99.87% of lines, 99.34% of branches | sign-off coverage, 8db0d73 |
| equivalence, routed netlist to RTL | proved | proved | CI at each landing |
| core_clk setup at SS, placed (5% OCV, 20 ps) | -33 ps before routing | +10.8 ps, no end missed | route-06d |
| setup and hold, routed, SS and FF (the flow's extraction) | 0 | core_clk -7.6 ps SS at one end (open), hold +7.0 ps or better FF | route-06d |
| setup and hold, routed, func and shift at SS, TT, FF (sign-off's extraction) | 0 | func setup +5.5 ps SS, hold +0.7 ps FF; shift hold -4.7 ps FF at one end (open) | signoff-03b, route-06d's layout |
| router markers, M1 to M7 | 0 | 5, no wiring fault (open) | route-06d |
| core_clk insertion, SS and FF | 380 ps | 381.8 ps SS (open), 262.0 ps FF | route-06d |
| core_clk skew, SS and FF | 60 ps | 64.1 ps SS (open), 49.7 ps FF | route-06d |
| cfg_clk insertion, skew | 450 ps, 60 ps | 327.8 ps, 9.4 ps SS; 195.4 ps, 3.8 ps FF | route-06d |
| rx_fclk insertion, skew | 380 ps, 60 ps | 83.9 to 99.3 ps, 4.5 ps or less SS | route-06d |
| ingress capture skew, per bit | within ±120 ps | -66.8 to -6.0 ps SS, -47.5 to -11.3 ps FF | route-06d |
| SLVT share | at most 28% | 17.2% of 180,190 cells | route-06d |
| scan chains | 32, core chains within 10% | 32 flushed on the routed netlist; 1,674 to 1,675 flops (1.001) | CI at each landing |
| no control output unknown after reset | none | none, RTL and routed netlist | CI at each landing |
| starting utilization | 58% | 58.00% at the floorplan; die 256.986 x 411.210 um | RTL 8db0d73 (freeze) |
| planned size | about 85,000 cells | 148,072 synthesized (the specification corrects the plan) | RTL 8db0d73 |
| static IR drop | 2% per rail | 1.16% VDD, 0.86% VSS (sign-off `ir`, bump sources) | route-05's layout, signoff-03a |
| sign-off | SIGNOFF PASS | no verdict: stopped after 3 hours with drc at 20 of 219 windows; lvs 1 short (listed), shift hold -4.7 ps at FF at one end (listed), 13 checks passed | signoff-03b, `make signoff` at 6c72ecd |

Figures from routing are the layout tool's own extraction; sign-off extracts again. Every figure
that depends on the SRAMs is an estimate, since their views are typical only.

## What is open

Every open item is listed in [signoff/pending](signoff/pending) with its figure:

- The router's 5 markers on route-06d: 3 M1 corner spacings at cell pins and an M5 short with a
  V5 cut spacing at the pin edge of the header memory's low half. The short is the one LVS short.
- core_clk at SS after routing: -7.6 ps at one end in the flow's extraction (bank 4's data memory
  read into its check-bit register).
- core_clk insertion 381.8 ps and skew 64.1 ps at SS, against 380 and 60.
- Sign-off's slack: hold in shift at FF misses by 4.7 ps at one end, scan_in[7] into its chain's
  first flop, in sign-off's own extraction.
- The kit's DRC deck on the routed layout, and the figures of the whole sign-off run: see
  [signoff-03](runs/signoff-03-clean-checkout.rst).

The memories have typical views only; their timing at SS and FF is derated from them, so every
figure that depends on them is an estimate.

## Building and testing

    make test          # the CI checks: unit benches, the testbench with mutants, the flow through
                       # detailed routing, early sign-off, equivalence and the layout's own checks
    make               # synthesis, floorplan and placement, each stage redone only when its inputs change
    make final         # clock tree, routing, fill and GDS
    make views         # the memory views that the sign-off configuration reads
    make signoff       # the layout to GDS, the sign-off command, then the project's checks of the layout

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
- [Design review](doc/design_review.rst): review findings and the test that covers each.
- [Runs](runs/): the run table and a record of each run that decided something.
