# NANDED-PBUF

NANDED-PBUF is the store-and-forward payload buffer of one four-port station of a 128-lane PCIe
Gen5 switch. Four ingress channels bring 256-bit beats on their own forwarded clocks; each TLP is
stored whole in eight SRAM banks with SEC-DED protection, kept in PCIe order with typed
flow-control credits, and sent on one of four egress channels with its ECRC checked again. It is
one flat ASAP7 block with 44 SRAM macros, closed at 1.5 GHz at SS, 0.63 V, 100 C.

<img src="runs/routed_small.png" width="240" alt="routed layout of the block">

The design is **not signed off**: see the sign-off row below. It is routed on M2 to M7 (M1 only
for the ways into cell pins) with no router marker, filled and streamed to GDS. The RTL is frozen at
8db0d73 (specification, section RTL freeze).

## Targets and results

Layout figures are from route-08: RTL 8db0d73, flow 137d78d (eight threads; CI repeats the flow
from committed files). Records are in [runs/](runs/).

| target | limit | measured | run, commit |
|---|---|---|---|
| sustained line rate (`bench_line_rate_pct`) | at least 99.5 | 100.0 | bench `workload`, 8db0d73 |
| testbench on the RTL | every run passes | 12 of 12 | bench, 8db0d73 |
| mutants caught | 26 of 30, 14 of 20 | 26 of 30, 17 of 20 | bench, 8db0d73 |
| line and branch coverage | 90% | 99.87% of lines, 99.34% of branches | sign-off coverage, 8db0d73 |
| equivalence, routed netlist to RTL | proved | proved | CI at each landing |
| core_clk setup at SS, placed (5% OCV, 20 ps) | -33 ps before routing | +10.8 ps, no end missed | place-11 |
| setup and hold, routed, func and shift, SS and FF (the flow's extraction) | 0 | core_clk +1.1 ps SS, cfg_clk +24.1 ps, rx_fclk +256.8 ps; hold +9.5 ps or better FF | route-08 |
| setup and hold, routed, func and shift at SS, TT, FF (sign-off's extraction) | 0 | 42 of 42 items; func setup +0.1 ps SS, +92.9 ps TT, +131.5 ps FF; hold +24.9 ps SS, +14.9 ps TT, +6.4 ps FF; shift setup +284.7 ps or better, hold as func | signoff-05 (also 04c), route-08's layout |
| router markers, M1 to M7 | 0 | 0, no wiring fault, none added by fill | route-08 |
| core_clk insertion, SS and FF | 380 ps | 373.6 ps SS, 261.4 ps FF | route-08 |
| core_clk skew, SS and FF | 60 ps | 56.7 ps SS, 47.3 ps FF | route-08 |
| cfg_clk insertion, skew | 450 ps, 60 ps | 328.0 ps, 4.4 ps SS; 195.5 ps, 3.5 ps FF | route-08 |
| rx_fclk insertion, skew | 380 ps, 60 ps | 84.9 to 99.3 ps, 4.2 ps or less SS | route-08 |
| ingress capture skew, per bit | within ±120 ps | -67.6 to -5.2 ps SS, -47.9 to -9.4 ps FF | route-08 |
| SLVT share | at most 28% | 15.3% of 180,629 cells | route-08 |
| scan chains | 32, core chains within 10% | 32 flushed on the routed netlist; 1,674 to 1,675 flops (1.001) | CI at each landing |
| no control output unknown after reset | none | none, RTL and routed netlist | CI at each landing |
| starting utilization | 58% | 58.00% at the floorplan; die 256.986 x 411.210 um | RTL 8db0d73 (freeze) |
| planned size | about 85,000 cells | 148,072 synthesized (the specification corrects the plan) | RTL 8db0d73 |
| static IR drop | 2% per rail | 0.88% VDD, 0.87% VSS (sign-off `ir`, bump sources) | signoff-05, route-08's layout |
| sign-off | SIGNOFF PASS | SIGNOFF PASS: 28 checks passed; N/A frozen, antenna, rebuilt, levels, faults, record | signoff-05 at 83d4ce1, route-08's layout |

Figures from routing are the layout tool's own extraction; sign-off extracts again. Every figure
that depends on the SRAMs is an estimate, since their views are typical only.

## What is open

`signoff/pending` is empty: route-08 has no listed miss, and the whole sign-off run on it
(signoff-05, five jobs, 4 hours 46 minutes) ended in SIGNOFF PASS and wrote runs/signoff.csv. See
[signoff-05](runs/signoff-05-whole-run.rst) and [its excerpt](runs/signoff-05-excerpt.txt). What
stays open:

- Seven mutants survive the testbench (4 of 30 over all modules, 3 of 20 in control logic; the
  bars pass), and no better test has been written for them yet; they are listed in signoff-05.
- The configuration plants no `[[fault]]`, so sign-off's `faults` check has nothing to judge
  (N/A). The project's own checks of the layout (clocks, placement, reset, routing, scan) run on
  their bad inputs in tests/cases at each CI run.
- Sign-off reads func setup at SS met by 0.1 ps (the AXI4-Lite read address, on cfg_clk, into the
  register read's core_clk data register), so any later change of the layout can turn it into a
  miss.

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
