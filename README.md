# NANDED-PBUF

NANDED-PBUF is the store-and-forward payload buffer of one four-port station of a 128-lane PCIe
Gen5 switch. Four ingress channels bring 256-bit beats on their own forwarded clocks; each TLP is
stored whole in eight SRAM banks with SEC-DED protection, kept in PCIe order with typed
flow-control credits, and sent on one of four egress channels with its ECRC checked again. It is
one flat ASAP7 block with 44 SRAM macros, closed at 1.5 GHz at SS, 0.63 V, 100 C.

<img src="runs/routed_small.png" width="240" alt="routed layout of the block">

The design is **not signed off**. It is routed on M1 to M7, filled and streamed to GDS, with 6
router violations still open; the table says what is measured and what is still open.

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| sustained line rate (`bench_line_rate_pct`) | at least 99.5 | 100.0 | bench `workload`, aa8aaf4 |
| testbench on the RTL | every run passes | 12 of 12 | bench, aa8aaf4 |
| mutants caught | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 | bench, aa8aaf4 |
| line and branch coverage | 90% | 99.87% of lines, 99.50% of branches | bench, aa8aaf4 |
| equivalence, routed netlist to RTL | proved | proved | route, RTL e657282 (CI proves each landing) |
| core_clk setup at SS, placed (5% OCV, 20 ps) | -33 ps before routing | -36.9 ps (open) | route-05, c2ce383 (-15.5 ps in route-04, +12.2 ps in place-10) |
| setup and hold, routed, SS and FF (the flow's extraction) | 0 | core_clk +1.1 ps SS, hold +8.6 ps or better FF | route-05, c2ce383 |
| router violations, M1 to M7 | 0 | 6, no wiring fault (open) | route-05, c2ce383 |
| core_clk insertion, SS | 380 ps | 394.3 ps (open) | route-05, c2ce383 |
| core_clk skew, SS and FF | 60 ps | 52.2 ps SS, 35.5 ps FF | route-05, c2ce383 |
| cfg_clk insertion, skew | 450 ps, 60 ps | 353.9 ps, 9.2 ps SS | route-05, c2ce383 |
| rx_fclk insertion, skew | 380 ps, 60 ps | 81.6 to 112.0 ps, 6.2 ps or less SS | route-05, c2ce383 |
| ingress capture skew, per bit | within ±120 ps | -79.8 to -3.0 ps, SS and FF | route-05, c2ce383 |
| SLVT share | at most 28% | 12.4% of 181,459 cells | route-05, c2ce383 |
| scan chains | 32, core chains within 10% | 32 flushed; 1,674 to 1,675 flops (1.001) | route, 2f4651f |
| no control output unknown after reset | none | none, RTL and routed netlist | route, 2f4651f |
| starting utilization | 58% | 58.00% at the floorplan, outline 257.0 x 411.2 um | route-04, RTL 8db0d73 |
| planned size | about 85,000 cells | 148,072 synthesized (the specification corrects the plan) | route-04, RTL 8db0d73 |
| static IR drop | 2% per rail | 0.93% VDD, 1.00% VSS with the bump sources | grid of 9a79fa1, RTL e657282 |
| sign-off | SIGNOFF PASS | no verdict: both whole runs ended out of memory; slack passes, electrical misses 32 scan outputs | signoff-01, signoff-02 |

Figures from routing are the layout tool's own extraction; sign-off extracts again. Every figure
that depends on the SRAMs is an estimate, since their views are typical only.

## What is open

- 6 router violations, in the east logic channel and beside the second bank row
  (runs/route-05-port-buffers.rst).
- core_clk insertion at SS is 14 ps over its 380 ps budget, and the placed core_clk slack of this
  draw is 3.9 ps short of the 5% target.
- Sign-off has no verdict yet: both whole runs were ended by the out-of-memory killer while other
  layout runs shared the machine (runs/signoff-01-first-whole-runs.rst). On route-05's layout its
  slack check passes all 42 items and its electrical check misses only the 32 unbuffered scan
  outputs (runs/signoff-02-timing-of-routed-layouts.rst); on the grid of 9a79fa1 the kit's DRC
  deck marks 2 shapes where router M1 lies over cell pins.
- The RTL is not frozen yet.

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
