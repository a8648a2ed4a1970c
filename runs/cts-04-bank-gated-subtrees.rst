Clock tree trials on the mended RTL (cts-04)
============================================

RTL and flow of 8d3b4cb, placement of signoff-08 (``build/place/placed.odb``, sha256
4390936e0065a009, the same file in that run and here). signoff-08's routed tree missed the core_clk
insertion limit at SS: ``make clocks`` gave 384.9 ps against 380 (mean 355.8 ps, skew 53.8 ps). Its
latest registers sat behind clock gates: the banks' slot registers, which spread along their
memory, hang under a gate whose subtree is five buffers deep (bank 2's ``slot_data`` at 384.9 ps,
gate ``clockgate$_106``). The latest register behind no gate was at 365.7 ps.

How the trials were judged
--------------------------

Each trial ran ``flow/cts.tcl`` with one change from the placement up to the divider tap, and the
tree was measured at SS with ``scripts/clock_latency.tcl`` on estimated wires. The flow's own
estimate (clock wires priced as M5) had placed signoff-08's latest register at 365.2 ps, 20 ps short
of the extracted 384.9 ps, and ranked the clock gates poorly (correlation 0.74 between a gate's
estimated and extracted mean register arrival). With the layout tool's estimates taken from the
extraction rules (``set_extraction_rules_file`` added to a copy of the measuring script, not
committed), the same tree read 376.2 ps at its latest register, 8.7 ps short, and the latest
register behind each gate came within 3.5 ps of extraction on the mean (standard deviation 2.9 ps,
correlation 0.95 over 615 gates). The table uses that estimate. Trials marked "tap" were judged only
by the mean that the stage itself prints after the divider tap (flow's estimate; 349.6 ps on the
base tree).

.. list-table:: core_clk register arrival at SS, midway between early and late (ps)
   :header-rows: 1

   * - trial
     - mean
     - latest
     - 99th percentile
   * - base (signoff-08's tree): BUFx8, 12f and 16f, bound 30 ps, memory lead 70 ps
     - 353.3
     - 376.2
     - 367.9
   * - memory lead 55 ps
     - 366.9 (tap)
     -
     -
   * - bound 20 ps
     - 368.6 (tap)
     -
     -
   * - the whole stage on estimates from the extraction rules
     - 353.8
     - 375.4
     -
   * - late gates moved to earlier nets of the tree, each through a buffer (42 of 106 moved)
     - 353.2
     - 377.3
     - 372.0
   * - ``-sink_clustering_max_diameter 100``
     - 364.2
     - 387.3
     - 379.2
   * - ``-distance_between_buffers 150``
     - the base tree again
     -
     -
   * - **BUFx12f and 16f only**
     - **342.6**
     - **369.7**
     - **361.9**
   * - BUFx12f and 16f only, bound 35 ps
     - the same tree
     -
     -
   * - BUFx12f and 16f only, bound 25 ps
     - 368.8
     - 385.5
     - 379.5
   * - BUFx12f and 16f only, memory lead 60 ps
     - 357.8
     - 375.9
     - 372.1
   * - BUFx12f and 16f only, ``-max_slew 30``
     - 350.0
     - 374.1
     - 366.7
   * - BUFx16f only
     - 367.8
     - 390.3
     - 382.2
   * - BUFx12f, 16f and 24
     - 351.3
     - 374.5
     - 369.4
   * - bound 40 ps
     - 368.6
     - 395.0
     - 384.5
   * - BUFx8, 12f, 16f and 24
     - 358.3
     - 385.2
     - 374.2

The tree builder's answers do not move steadily with a setting: a looser and a tighter bound both
made the tree later. Moving late gates to earlier nets of the tree loaded those nets, and the gates
left in place under them came out 4 to 10 ps later, so that trial was dropped. Without BUFx8 the
banks' gated subtrees lost a level, and the whole tree came 11 ps earlier.

Routed
------

The trial without BUFx8 went into ``flow/cts.tcl``; ``make eco`` then ran from the placement at
eight threads (16 minutes to the ECO stage's database), then ``make clocks`` and ``make final``.
A second ``make eco`` on the same routed database followed the sign-off check below.

.. list-table:: signoff-08 against this tree (flow's extraction; ``make clocks``)
   :header-rows: 1

   * - figure
     - signoff-08
     - cts-04
   * - core_clk insertion, SS and FF (limit 380 ps)
     - 384.9 ps, 266.1 ps
     - 375.2 ps, 259.5 ps
   * - core_clk mean and skew, SS (skew limit 60 ps)
     - 355.8 ps, 53.8 ps
     - 343.7 ps, 52.1 ps
   * - core_clk skew, FF
     - 39.4 ps
     - 40.9 ps
   * - cfg_clk insertion and skew, SS; FF
     - 348.9 ps, 3.7 ps; 220.8 ps, 6.1 ps
     - 329.0 ps, 8.0 ps; 211.3 ps, 8.4 ps
   * - rx_fclk insertion at SS
     - 91.5 to 103.6 ps
     - 91.8 to 104.7 ps, skew 11.7 ps or less
   * - memories' lead on the register mean, SS
     - -9.7 to 83.0 ps
     - -3.3 to 65.2 ps
   * - hold buffers of the tree stage
     - 4,210
     - 3,855
   * - ingress capture skew, SS; FF (``make capture-skew``)
     - -78.9 to +0.5 ps; -55.1 to -3.8 ps
     - -75.1 to +3.5 ps; -53.1 to -7.1 ps
   * - router violations after the ECO stage and after fill
     - 0, 0
     - 0, 0

Every other clock check of ``make clocks`` passed on this tree.

Sign-off's timing of the first ECO
----------------------------------

``signoff run --only slack,electrical,clocks,parasitics,corners`` on the first ECO's layout (its own
output folder) passed every item but one: func setup at SS read -4.3 ps on two endpoints, from
``eg3_ready`` into ``g_egress[3].u_egress.u_output.eg_frame[4]`` and one more, where the flow had
read +6.1 ps over all core_clk paths. Port budgets count from the register nearest the mean clock
arrival, which the constraints pick as they are read, and the ECO stage read them before it
extracted the wires, so its reference register was picked on no wires at all. A session on the same
database that extracted first read this path at -6.9 ps, one that extracted after read +6.3 ps.
``flow/eco.tcl`` now extracts before it reads the constraints. Its second run on the same routed
database started from -6.9 ps and ended at +5.8 ps (core_clk setup at SS; 19 cells resized and 809
added, against 8 and 809 in the first run; hold +10.2 ps at FF, router violations 0). ``make clocks`` repeated the
figures above on it.

``signoff run --only slack,electrical`` on the second ECO's layout (after ``make final``, own output
folder): 42 of 42 slack items and 13 of 13 electrical items passed; setup slack +8.1 ps and hold
slack +9.6 ps over all modes and corners. signoff-09 runs on this layout: its clean checkout's build
folder is a copy of this one, and make found every stage up to date.
