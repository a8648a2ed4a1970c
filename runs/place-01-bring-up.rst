Flow bring-up on a stand-in
===========================

The flow was first run while the RTL was still being written, on a stand-in top kept in the build
folder: the full port list, the memory wrappers with all 44 memories, clock gates, synchronizers
and a clock divider, and simplified units between them (about 109,000 cells). Its timing says
nothing about the design, but it brought out six faults of the flow, each fixed before the first
run on the real RTL.

Faults and fixes
----------------

The row just below the keep-out lost its upper rail over the keep-out's width, because the rail lies
on the keep-out's edge and the grid keeps out of its routing blockages. The grid generator then
stopped on the rail pieces it had cut off. That row now ends at the keep-out too.

The 16.2 um logic channels between bank columns came out without rows: 14.04 um of row was left
between the two halos, and the end caps took the rest, so the tap step dropped it. Channels are now
sized as 14.04 um plus both halos plus an end cap at each end.

The layout tool refused to swap a plain flop for its scan flop, since the scan flop has two pins
more. The swap script now puts a new scan flop of the same name in its place.

With scan_en free in the flow and given an input delay on core_clk, its 29,000 scan-enable paths
fell under the core-to-rx crossing bounds and got a chain of 18 inverters from timing repair, and a
multicycle setting put the hold check of cfg flops 4 ns late. In the flow scan_en is now bounded by
2 ns from its pin and clocked by nothing, so no clock's exception reaches it. Sign-off modes hold it
by case analysis as before.

A behavioural test multiplexer in the stand-in's divider was built as a glitch-free AND-OR form whose
extra term passes core_clk to the configuration flops even with test_mode at 0. The RTL's divider
instantiates an AO22 cell for this multiplexer. On the first placement of the real RTL no
flop of the csr sees core_clk.

The SDC's search for the cfg_clk buffer also matched the reset synchronizer's inverters in the
divider. It now takes only a buffer that a register drives, and stops with an error when it finds
more or fewer than one.

Checks seen to fail
-------------------

The floorplan and scan check was run on a copy of a placed DEF with one bank turned by 90 degrees,
one ingress pin moved to the north edge, one scan flop moved into the keep-out and one scan input
cut. It reported nine failures and exited with 1::

  FAIL  no cell in the keep-out (1 there: g_bank\[0\].u_bank.clock_enable$_DFF_P_)
  FAIL  44 memories at R0 or MY; not: ['g_bank\\[0\\].u_bank.u_data.u_macro']
  FAIL  2405 pins on their interface's edge; not: ['rx0_data[5] north']
  FAIL  chain 6: 83 flops from scan_in[6] to scan_out[6] through a test_mode gate
  FAIL  every scan flop is on a chain (1447 are not)

The cell count script, given a usage report in which every RVT cell was renamed SLVT, reported
89.2% SLVT and exited with 1.
