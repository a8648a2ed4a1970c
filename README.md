# NANDED-PBUF

NANDED-PBUF is the store-and-forward payload buffer of one four-port station of a 128-lane PCIe
Gen5 switch. Four ingress channels bring 256-bit beats on their own forwarded clocks; each TLP is
stored whole in eight SRAM banks with SEC-DED protection, kept in PCIe order with typed
flow-control credits, and sent on one of four egress channels with its ECRC checked again. It is
one flat ASAP7 block with 44 SRAM macros, closed at 1.5 GHz at SS, 0.63 V, 100 C.

<img src="runs/placed_small.png" width="240" alt="placement of the block">

The design is **not signed off**. It is placed, not yet routed; the table says what is measured
and what is still open.

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| sustained line rate (`bench_line_rate_pct`) | at least 99.5 | 100.0 | bench `workload`, be6a054 |
| testbench on the RTL | every run passes | 12 of 12 | ci-01, be6a054 |
| mutants caught | 26 of 30, 14 of 20 | 25 of 30 (listed as pending), control draw passes | CI, ae43a40 |
| equivalence, placed netlist to RTL | proved | proved | place-09, be6a054 |
| core_clk setup at SS, placed (5% OCV, 20 ps) | -33 ps before routing | -36.5 ps | place-09, be6a054 |
| cfg_clk setup at SS, placed | 0 | +298.6 ps | place-09, be6a054 |
| rx_fclk setup at SS, placed | 0 | +170.9 ps | place-09, be6a054 |
| global-route overflow at placement | 0 before detailed routing | 4,141 tracks | place-09, be6a054 |
| hold at FF | 0 | not run (no clock tree yet) | |
| planned size | about 85,000 cells | 148,527 synthesized | place-09, be6a054 |
| SLVT share | at most 28% | 6.7% of synthesized cells | place-09, be6a054 |
| starting utilization | 58% | 58% at the floorplan, 59.35% placed | place-09, be6a054 |
| clock insertion, skew | 380/450 ps, 60 ps | not run | |
| ingress capture skew | within ±120 ps | not run | |
| static IR drop | 2% per rail | not run | |
| routing layers | M1 to M7 | not routed | |

Figures from a placement are with ideal clocks. Every figure that depends on the SRAMs is an
estimate, since their views are typical only.

## Building and testing

    make test          # the CI checks: unit benches, the testbench, flow to placement, early sign-off, equivalence
    make               # synthesis, floorplan and placement, each stage redone only when its inputs change
    make signoff       # the sign-off command on the current build

`build/` is a scratch folder; every result is rebuilt from the committed files. The tools and the
step each one runs are listed in the [tool notes](tools/README.rst).

The project needs the `signoff` command installed on the machine: it is the sign-off, and only its
SIGNOFF PASS counts as signed off. The design is one flat level, so there is no second level for a
flat timing run to join.

## Documents

- [NANDED-PBUF specification](doc/specification.rst): structure, clocking, floorplan, budgets, and the
  derivation of the credit allotments.
- [NANDED-PBUF interface](doc/interface.rst): ports, frame fields, registers, resets, ordering, and what
  happens when requests meet.
- [NANDED-PBUF microarchitecture](doc/microarchitecture.rst): units and the signals between them.
- [Design review](doc/design_review.rst): review findings and the test that covers each.
- [Runs](runs/): the run table and a record of each run that decided something.
