The cfg_clk branch in SLVT, hold repair without margin on global routes, and the ECO stage
==========================================================================================

RTL 8db0d73 (freeze), placement of route-08 unchanged. The clock tree, routing and ECO stages ran at
eight threads at 6af238d (flow adde636). Flow figures are the layout tool's extraction; sign-off
figures come from two partial runs on the filled layout, ``--only parasitics,slack,electrical``
(signoff-06a, 47 minutes at three jobs) and ``--only lock,size,placement,grid,macros,routing,lvs,
power,ir,equiv,rtl,structure,faults,goals`` (signoff-06b, 98 minutes at two jobs).

Cause
-----

On route-08 the two worst setup paths at SS ran from cfg_clk registers in ``u_csr`` into core_clk
registers (``u_csr.read_address[5]`` into ``u_csr.read_data_core[3]``, +0.1 ps in sign-off), and each
carried about 100 ps of hold cells on its setup-critical side. We timed the routed database one
corner a session, then the global-route database as the route stage saw it:

.. list-table::
   :header-rows: 1

   * - hold into ``u_csr.read_data_core[3]`` at FF, func
     - launch (cfg_clk leaf)
     - capture (core_clk leaf)
     - slack
   * - global routes, as hold repair saw them
     - 186.7 ps
     - 276.2 ps
     - +21.1 ps with 23.5 ps of the repair's cells (``hold39300``, ``hold39301``)
   * - extracted after detailed routing
     - 181.5 ps
     - 245.4 ps
     - +46.1 ps with the same cells

Two things put the cells there. The global routes priced this core_clk leaf 31 ps late at FF, and
hold repair there padded every end under a 10 ps margin (6,435 cells for 906 ends whose worst miss
was 0.4 ps). Underneath, the cfg_clk registers led the core_clk leaves that they talk to by far
more at FF than at SS, since the divider flop and the cfg_clk root buffer are RVT cells in the RTL.
From FF to SS their delay grows from 48 to 109 ps (flop 31 to 71 ps, buffer 17 to 38 ps), 2.3
times, while the core_clk tree to this leaf grows 1.29 times, so a tap aimed at the registers' mean
at SS left cfg_clk early at FF. Hold cells mended that
at FF and cost the same paths setup at SS, where cfg_clk came late.

Fix
---

The clock-tree stage swaps the divider flop, the root buffer and the test multiplexer for their
SLVT cells before the tree is built (``flow/cts.tcl``), so the tap now sits later on the trunk. Hold
repair on global routes mends misses only; the 2 ps margin after detailed routing and the new ECO
stage hold hold on extracted wires. The ECO stage (``flow/eco.tcl``, ``make eco``) repairs the routed
database at SS, TT and FF in both modes, aiming at +5 ps setup and +8 ps hold, routes the changed
nets again and extracts again. Here it resized six cells and added two hold buffers (router
markers 0, wiring faults 0). Run again on its own output, it changed nothing and wrote the same
slack table.

.. list-table::
   :header-rows: 1

   * - figure
     - route-08
     - eco-01
   * - cfg_clk mean less core_clk mean, SS and FF (``make clocks``)
     - -17.4 ps, -38.1 ps
     - -11.9 ps, -23.6 ps
   * - hold cells in the layout
     - 10,974
     - 8,807
   * - cfg_clk to core_clk setup at SS, flow (ends under 50 ps)
     - +1.1 ps (117)
     - +6.4 ps (65)
   * - cfg_clk to core_clk setup at SS, sign-off
     - +0.1 ps
     - +11.1 ps (``u_csr.read_data_core[14]``)
   * - core_clk setup at SS, flow after the last stage
     - +1.1 ps
     - +5.4 ps
   * - hold at FF, flow after the last stage
     - +9.5 ps
     - +8.1 ps
   * - func setup at SS, sign-off (worst end)
     - +0.1 ps (cfg_clk to core_clk)
     - +0.9 ps (``eg2_ready`` into ``eg_frame[8]``)
   * - hold at FF, sign-off, func and shift
     - +6.4 ps, +6.4 ps
     - +7.6 ps, +7.6 ps
   * - core_clk insertion and skew, SS and FF
     - 373.6 and 56.7 ps, 261.4 and 47.3 ps
     - 370.9 and 54.9 ps, 258.2 and 43.4 ps
   * - cfg_clk insertion, SS and FF
     - 328.0 ps, 195.5 ps
     - 333.3 ps, 209.8 ps
   * - SLVT share
     - 15.3% of 180,629 cells
     - 16.6% of 178,701 cells
   * - cell area, power, drop (sign-off)
     - 32,152 um2, 181.7 mW, 0.875% and 0.867%
     - 31,875 um2, 181.4 mW, 0.875% and 0.868%

Gap between the two extractions
-------------------------------

Setup at SS differs by kind of path. On paths between registers sign-off reads better than the flow
(cfg_clk to core_clk +11.1 ps against +6.4). On input ports it reads worse: ``eg2_ready`` into the
egress frame registers reads +5.4 ps in the flow and +0.9 ps in sign-off, and the scan inputs into
the bank 0 output registers +2.4 to +4.0 ps, so the ECO's 5 ps setup margin covered the gap only just.
Hold at FF differs by 0.5 ps (+8.1 ps in the flow, +7.6 ps in sign-off in both modes,
``u_buffer_manager.out_free_taken_chunk[1]`` into ``free_chunk[4]`` of egress 1).

Not run here
------------

drc, clocks, sdc, constrained, exceptions, crossings, the function checks and record were not run on
this layout; they belong to the whole run of ``make signoff``. signoff-06b ended in SIGNOFF FAIL
because its goals check had no ``bench_line_rate_pct``, the bench being left out of the run; the
goal on die_area_um2 passed there, and the other 13 checks passed.
