NANDED-PBUF specification
=========================

NANDED-PBUF is the store-and-forward payload buffer of one four-port station of a 128-lane PCIe
Gen5 switch. It takes TLPs from four ingress channels on their forwarded clocks, stores each TLP
whole in a buffer of ``NUM_BANKS`` single-port SRAM banks (eight as built), and sends it on one of
four egress channels once its last beat is stored. It is one flat block in ASAP7 of 155,532
synthesized cells and 44 SRAM macros, closed at 1.5 GHz at SS, 0.63 V, 100 C,
with hold also at FF. The plan's 85,000 cells were corrected at the first synthesis, which kept
eight banks because fewer do not reach line rate (runs, bank count from the first syntheses). The
section Size shows where the cells go.

What the ports and registers do is specified in *NANDED-PBUF interface*, and the units and the
signals between them in *NANDED-PBUF microarchitecture*. This document gives the structure, the clocking, the
floorplan and the budgets, and derives the main sizes and margins.

Data flow
---------

A beat of 256 data bits and 16 frame bits lands in the channel's capture flops at the west pins on
``rx_fclk<i>``, is written into the channel's 32-beat FIFO, and is read on ``core_clk`` by the
channel's ingress unit. The ingress checks parity and framing, separates the header, checks the
payload against the destination's max payload size, realigns the payload so that chunk beat 0
starts at payload DW0, adds SEC-DED check bits per 64-bit word and deposits each beat into its
request slot at its bank. When the last beat's write has been granted, the header and 64 bits of
metadata go into the header RAM and the TLP joins a queue of its egress.

Each egress pops a TLP, checks it against its own max payload size, walks the chunk chain through
the link RAM, requests each beat from its bank, puts the beats back in order, corrects single-bit
errors, inserts the header, realigns the payload behind it, rechecks the ECRC and sends the TLP on
valid/ready.

As an example, take a 512-byte memory write with a 4-DW header and a digest on channel 1 to
egress 2. It is 4 + 128 + 1 = 133 DWs, so 17 beats. It is charged one posted header and two
posted chunks. Its payload starts at DW4 of the sop beat, and each stored beat is DW4 to DW7 of
one input beat followed by DW0 to DW3 of the next. If the buffer manager gives it chunks 43 and 7,
beat *b* of chunk 43 goes to bank (*b* + 43) mod 8 at row 43, so its first beat is in bank 3. The
digest is the last DW of input beat 16 and goes into the metadata.

Buffer organisation
~~~~~~~~~~~~~~~~~~~

The buffer holds 32 × ``NUM_BANKS`` chunks of 256 bytes (256 chunks, 64 KB, at eight banks) and
128 headers. With *N* banks, beat *b* of chunk *c* has the index *g* = 8*c* + *b* and is kept at
row *r* = *g* div *N* of bank (*g* + *r*) mod *N*. For *N* = 8 that is row *c* of bank
(*b* + *c*) mod 8. Every beat has its own place, and consecutive beats of a chunk and across a
chunk boundary lie in different banks for every *N* from 4 to 10, so a TLP is striped over all
banks and chunks starting together are spread.

.. list-table::
   :header-rows: 1
   :widths: 22 22 10 46

   * - use
     - macro
     - count
     - organisation
   * - ingress FIFO
     - fakeregfile_32x46
     - 24
     - six per channel: 32 × 276 bits (256 data, 15 frame, 1 lost flag, 4 unused)
   * - bank data
     - fakeram7_256x256
     - 8
     - one beat per row
   * - bank check bits
     - fakeram7_256x32
     - 8
     - 4 × 8 Hsiao SEC-DED (72,64) check bits per row
   * - headers
     - fakeregfile_128x64
     - 3
     - 128 entries × 192 bits: 128 header, 64 metadata
   * - links
     - fakeregfile_128x64
     - 1
     - four 16-bit entries per row (next chunk, poison, last), written under the bit mask

Every macro sits behind a wrapper of our own (``pbuf_sram_*``, ``pbuf_rf_*``) with its own
behavioural model in ``tb/macros``, since the shipped register-file models have other ports. All
SRAM views are typical-only, so every figure that depends on them is an estimate and is timed with
the 10% typical-view derate.

Throughput
~~~~~~~~~~

Each bank moves one 32-byte beat per core cycle, 48 GB/s. At line rate the station writes
4 × 32 GB/s and reads as much, which is 4 × 2 × (1.0 GHz / 1.5 GHz) = 5.33 beat accesses per core
cycle against eight available, a bank load of 67%. Each ingress moves at most one beat per core
cycle, 1.5 times its line rate. An egress with stored TLPs and ready high moves a beat in about
75% of core cycles, 68% while all four egresses are busy (run ``rates`` of the testbench), above
its line rate of 67%, because it keeps one read in flight per bank for seven cycles and a chunk
that starts at a bank read within the last seven cycles waits for it.

The header RAM has one write and one read port, so the station stores and sends at most one TLP
per core cycle in each direction. This matters only for very short TLPs and sets the header
allotment (Appendix A).

Pipelines
---------

Every wire that crosses the outline (writer to bank slot, bank output to landing register, buffer
manager to its users) starts and ends on a register with nothing else in the cycle. The read path
from the bank grant to the egress pins is:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - cycle
     - read path
   * - G
     - bank arbitration: request decode, rotating priority over eight slots, grant register
   * - G+1
     - address and command multiplexers to the SRAM, which samples at the end of the cycle
   * - G+2
     - SRAM read (218 ps typical, 240 ps with the 10% derate) and SEC-DED syndrome into the bank
       output register
   * - G+3
     - read crossbar to the egress landing register beside the egress pins
   * - G+4
     - selection of the next beat in order, SEC-DED correction from its syndrome, and the
       header-insertion controls of the next stage, as one-hot selects per DW
   * - G+5
     - header insertion, realignment, EP merge, ECRC contribution of the beat
   * - G+6
     - residue update, ECRC compare on eop, output register and skid buffer
   * - G+7
     - data at the egress pins

This gives the three latencies fixed for the block: the grant in one cycle, the residue update in
one cycle, and seven cycles from grant to pin without contention. The ECRC residue is held during
bank-conflict stalls and across chunks.

The write path is FIFO read, parity and frame decode, realignment and header capture with the
payload poison merged from the registered parity results, SEC-DED encode into the write-bus
register, the slot register at the bank, the grant, and the SRAM write at the end of the next
cycle.

Cycle budget: 666.7 ps less 20 ps of setup uncertainty and 5% on-chip variation (about 33 ps)
leaves about 613 ps of logic and wire per stage, and about 330 ps after an SRAM read.

Second review rules
-------------------

The following rules settle cases that the first plan left open. Each is also stated where the
behaviour is seen, in *NANDED-PBUF interface*, and has its test in the design review table.

* A dropped or flushed TLP's chunks return to the free list only after every write that it
  deposited has been granted at its bank. A drop that returns no credits instead keeps its chunks
  for its channel's next TLPs, which reuse them at once. A channel's writes to one bank keep
  their order in its own slot, so no old write lands on a reused chunk either way.
* After a channel reset the block grants the allotment less the charges that the channel's stored
  TLPs still hold, and grants those back as they are freed, so the channel never holds more than its
  allotment.
* An aborted TLP returns no credits, since PCIe replays it without new credits and its stored
  replay returns them. Its chunks stay with its channel for the next TLPs. A TLP whose charge is
  more than the chunk credits that its channel's link holds over all classes takes no chunk, and
  halts the channel if it ends whole and without abort, so the chunks of a channel's open TLP and
  aborted copies stay within its link's credits, whatever the copies' headers and lengths. A drop
  for MPS or a malformed length returns its charge only at an eop without abort.
* The egress takes a non-posted TLP only while fewer than two non-posted TLPs are taken and not yet
  sent, and only with ``np_stall`` low. So at most two non-posted TLPs start after ``np_stall``
  rises, and the port raises it while it can still take two.
* Each reset synchronizer clears two flops asynchronously and passes their output through two more
  plain flops, whose output is the synchronous reset of the domain's logic. Both the assertion and
  the release of a reset are then timed, and no flop of a running domain sees a reset change inside
  its setup window.
* A TLP whose header is corrupt (header parity error) or lost (FIFO overflow) cannot have its charge
  computed. It returns no credits, raises the channel-halted interrupt, and the channel discards
  every beat until its reset. The credit restart after that reset gives the right counts.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 26 12 20 10 10

   * - clock
     - source
     - period
     - setup / hold uncertainty
     - insertion
     - skew
   * - ``core_clk``
     - pin, station PLL
     - 666.7 ps
     - 20 / 8 ps
     - ≤ 380 ps
     - ≤ 60 ps
   * - ``cfg_clk``
     - core_clk ÷ 2 on the block
     - 1333.3 ps
     - 40 / 8 ps
     - ≤ 450 ps
     - ≤ 60 ps
   * - ``rx_fclk0`` to ``rx_fclk3``
     - pin, forwarded with its channel
     - 1000 ps
     - 30 / 8 ps
     - ≤ 380 ps
     - ≤ 60 ps
   * - every clock, mode ``shift``
     - pins
     - 5.0 ns
     - as above
     -
     -

The rx clocks are asynchronous to each other and to ``core_clk``. ``cfg_clk`` rises on every
second ``core_clk`` edge. Its divider is held only while both ``core_rst_n`` and ``cfg_rst_n`` are
asserted, as at power-up, so ``cfg_clk`` keeps running through either reset alone and every
synchronous reset gets its clock edges. The divider is clocked from an early tap of the
``core_clk`` tree ahead of the balanced trunk, so that the ``cfg_clk`` subtree lands on the core
mean arrival, and ``cfg_phase`` comes from a flop on the balanced core tree. ``cfg_clk`` is defined
on the output of a cell after the divider flop. In mode ``shift`` a test multiplexer replaces
``cfg_clk`` by ``core_clk``.

Every domain has its own reset pin, asserted asynchronously and passed through a reset
synchronizer of its own clock (two asynchronously cleared flops and two plain ones). Logic flops
use the result synchronously, since ASAP7 has no scan flop with an asynchronous reset, and every
clock-gate enable is forced on while its domain is in reset, so gated registers see the reset. A
channel's write side takes the AND of ``rx<i>_rst_n`` and ``core_rst_n``. The core side of a
channel is flushed by a synchronized request rather than by resetting its registers, because those
registers hold the chunks that the partial TLP owns. Both FIFO pointers stay at zero until both
sides are out of reset.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - crossing
     - scheme
     - bound
   * - FIFO write pointer (Gray) rx to core, read pointer core to rx
     - two-flop synchronizer
     - max delay of one destination period, ignoring clock latency, no hold check
   * - FIFO words in the register files
     - qualified by the pointers
     - the register files are written on rx_fclk and read on core_clk
   * - ``core_ready`` core to rx
     - two-flop synchronizer
     - as the pointers
   * - reset pins
     - reset synchronizer
     - asynchronous inputs
   * - cfg_clk and core_clk
     - synchronous
     - timed as one clock family

Modes, scan and clock gating
----------------------------

Mode ``func`` holds ``test_mode`` and ``scan_en`` at 0 by case analysis. Mode ``shift`` holds both
at 1 and clocks ``core_clk`` and every ``rx_fclk`` from its pin at 5.0 ns. There are 32 chains.
Chains 0 to 3 each hold one rx domain's flops, and chains 4 to 31 hold the core and configuration
flops (configuration flops shift on ``core_clk`` through the test multiplexer), balanced within
10%. No chain ends on a synchronizer's first stage, and reset synchronizer flops are not on
chains. The scan ports stand in the RTL with ``scan_out`` tied low, and the chains are stitched
by location after the first placement.

Clock gates (``pbuf_clock_gate``, the kit's integrated clock gate with its test enable on
``scan_en``) gate each bank, each ingress unit and each egress unit. Enables are registered a cycle
ahead. Capture flops are never gated.

Size
----

The flow's synthesis of the RTL at d05587b gives 155,532 standard cells of 26,288 um² and 44
macros. A third of the cells are flops, and they take 57% of the cell area:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - kind
     - cells
     - area (um²)
   * - flops
     - 51,126
     - 14,911
   * - clock gates
     - 610
     - 169
   * - buffers and inverters
     - 30,210
     - 1,395
   * - other logic
     - 73,586
     - 9,814
   * - standard cells
     - 155,532
     - 26,288

The plan's 85,000 cells rested on a first estimate of 30,000 flops. The design has 51,126, and
the two crossbars, which are built from registers, hold 18,432 of them (36%). The write crossbar
is the four write slots among the eight request slots of each bank, with 256 data and 32 check
bits each (1,152 flops a bank). The read crossbar is the landing registers of each egress, with
256 data and 32 syndrome bits from each of the eight banks (2,304 flops an egress). Many flops
also need an inverter, since the kit's scan flop has only an inverted output and synthesis keeps
each register's polarity (runs, bank count from the first syntheses).

Flops by unit follow from the register names, which synthesis keeps. Cells by unit come from
``make unit-sizes``, a second synthesis of the same RTL with the same settings that keeps each
module's cells apart and is used for counting only. It gives 155,165 cells and the same 51,126
flops, 0.2% fewer cells than the flow's flat netlist. It leaves 7,238 cells, nearly all inverters,
between the units, and each of those is counted in the unit that drives it.

.. list-table:: Cells and flops by unit (``make unit-sizes`` on d05587b)
   :header-rows: 1
   :widths: 26 8 14 10 12 12 10 8

   * - unit
     - copies
     - cells each
     - flops each
     - all cells
     - all flops
     - area (um²)
     - macros
   * - ``g_channel[i].u_fifo``
     - 4
     - 798 to 803
     - 338
     - 3,201
     - 1,352
     - 508
     - 24
   * - ``g_channel[i].u_ingress``
     - 4
     - 11,182 to 11,298
     - 2,801
     - 44,946
     - 11,204
     - 6,668
     -
   * - ``g_bank[i].u_bank``
     - 8
     - 3,465 to 3,545
     - 1,543
     - 28,129
     - 12,344
     - 5,439
     - 16
   * - ``u_buffer_manager``
     - 1
     - 14,086
     - 2,953
     - 14,086
     - 2,953
     - 1,953
     - 4
   * - ``g_egress[i].u_egress``
     - 4
     - 14,720 to 14,932
     - 5,541
     - 59,388
     - 22,164
     - 11,007
     -
   * - ``u_csr``
     - 1
     - 5,294
     - 1,078
     - 5,294
     - 1,078
     - 707
     -
   * - ``u_clock_div``, ``u_core_reset``, ``u_cfg_reset``, ``g_channel[i].u_rx_reset``
     - 7
     - 7 to 62
     - 4 to 7
     - 121
     - 31
     - 20
     -
   * - all
     -
     -
     -
     - 155,165
     - 51,126
     - 26,303
     - 44

The egresses take 38% of the cells and the ingresses 29%. In an egress the landing stage
(``u_land``, the read crossbar and its selection) has about 5,400 cells and the format stage
(``u_format``: header insertion, realignment and the ECRC) about 4,200. In an ingress the TLP
records and the drop queue (``u_record``) have about 6,500 cells, and the framing, realignment and
SEC-DED encode the rest.

The bank count sets the size through the banks and the landing stages. Each bank brings about
3,500 cells of its own and about 670 in the landing stage of each of the four egresses, so about
6,100 in all, and four banks in place of eight would save about 24,500 cells, a sixth of the
block rather than the two fifths that the plan expected. The first syntheses measured the same
share (126,491 cells at eight banks and 105,111 at four, runs, bank count from the first
syntheses).

The outline followed at the RTL freeze from the cell and macro areas as the floorplan counted them:
each flop at the size of the scan flop that replaces it (28,627 um² of cells) and each macro by its LEF outline
(28,728 um²). At 58% the free area is 98,888 um², and a 1.6:1 core of width *W* with a keep-out of
a fifth of its height has (1.6 − 0.32²) *W*² of free area. So *W* is 256.96 um, 256.986 um on the
site grid, the height 411.210 um on the row grid and the keep-out 82.35 um (route-08's floorplan).
The outline has stayed fixed since (section RTL freeze).

The sign-off command is known to fit this machine up to about 110,000 synthesized cells in one
level. At 148,072 it ran whole with five checks at a time in 4 hours 46 minutes (signoff-05).

Floorplan
---------

Utilization is (standard-cell area + macro area) / (core area − keep-out area), measured at the
floorplan on the synthesized netlist, and starts at 58%. The first estimate was 16,300 um² of
cells and 28,700 um² of macros, so a core of about 228 × 364 um (1.6:1) with a keep-out of about
73 × 73 um at the north-east corner. The first synthesized netlist has about 26,500 um² of cells,
which gives about 260 × 416 um with an 83 um keep-out. The outline is recomputed from each
synthesis until RTL freeze, and fixed from then on.

The keep-out holds no cell, pin or metal of the block on any layer, since the chip places its
process and thermal monitor there. Signals route on M2 to M7, M1 carrying only the ways into cell
pins (router wires on M1 widened the metal over the cells' V0 and walled pins in, route-07), and M8
and M9 carry power. The east
edge below the keep-out carries the 1,100 egress pins, the west edge about 1,120 ingress, reset
and credit pins (each channel's pins grouped around its ``rx_fclk`` pin, channel 0 to the south),
and the south edge the AXI4-Lite, clock, reset, test and scan pins.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - region
     - contents
   * - west band
     - four channel bands, channel 0 to the south; per channel the capture flops against the pins,
       six FIFO register files in two columns of three with their pins facing east, then the
       ingress unit
   * - middle
     - two rows of four banks; each pair of bank columns faces a shared logic channel (west column
       mirrored so its pins face east, east column at R0), each 256x32 stacked on its bank at the
       same pin edge; the channels hold the banks' slots, arbiters, multiplexers, output registers
       and SRAM hold buffers
   * - north strip
     - buffer manager, header and link RAMs, west of the keep-out
   * - east band
     - each egress unit whole (landing registers, decode, header insertion, realignment, ECRC,
       output registers) beside its pins

Placement and global routing moved two things from this first plan. Over the memories M6 is the
only free horizontal layer, and the writes and reads that cross the inner bank columns need more
tracks than it has there, so the two bank rows stand 40.5 um apart as a routing corridor (global
route overflow fell from 7,877 tracks to 1,281 to 5,877 over three placement seeds). The egress
units do not fit in a 35 um east band and spill into the east logic channel beside them (runs,
place-06 to place-08).

The header and link memories moved too. The two halves of the header face each other across a
gap twice the FIFOs' (6.48 um), the metadata and link memories both face east toward the buffer
manager's logic, and the four stand a halo's height below the top edge. In two pairs facing each
other across 3.24 um and flush with the edge, most of the router's markers lay at their pin edges,
since the wires of about 290 pins could leave each gap only along it on M3 and M5 or over the
memories on M6 (runs, route-06). Cells keep a halo's width from the keep-out, whose obstruction on
every layer walled in the pins of the registers placed against it.

Macros keep R0 or MY, with pins on M4 at their west or east edge, lie on the placement grid with
halos, and leave no row shorter than 14 um beside them. Ingress and egress buses cross the bank
rows on M5 to M7 over the macros, which block only M1 to M4.

RTL freeze
----------

The RTL was frozen at commit 8db0d73. Synthesis then gave 148,072 standard cells (25,064 um²,
48,914 flops and 581 clock gates) and 44 macros (27,846 um² by their Liberty areas), and 58%
utilization gave a die of 256.986 × 411.210 um, 105,675 um², with the 82.35 um keep-out square at
its north-east corner (section Size). The outline stays fixed from the freeze, since the station
top is planned around it. A later RTL change needs a reason from a report, a review finding or a
failing test, and is listed here with that reason:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - commit
     - change and reason
   * - 5e43351
     - ``irq`` is masked by ``cfg_reset`` as well as by the early reset (design review, V7).
   * - 2db2d3f
     - The credits outstanding over all channels stay within the buffer (design review, V9).
   * - 71b2f4a
     - A drop that returns no credits keeps its chunks for its channel's next TLPs (design review,
       V8).
   * - 2be3b10
     - The chain walk keeps several link reads in flight, and an egress has six TLP contexts in
       place of four (design review, V10).
   * - 6c31e9d, c3f9e04
     - A TLP whose charge is more than the chunk credits that its link holds takes no chunk, and
       one that ends whole and without abort halts the channel (design review, V12).

With these changes synthesis gives 155,532 cells (section Size) and the fixed outline starts at
59.40% utilization, which signoff/pending lists against the 58% target.

Power and clock trees
---------------------

M1 rails and M2 follow-pins, M5/M6 straps over cells and macros, and a wide M8/M9 mesh; the block's
supply pins are its M9 straps. The station feeds them through bumps on a 50 um pitch, so the drop
analysis takes as sources the points on the M9 straps under each bump's pad footprint. The static
drop limit is 2% per rail, with 5 mW per 256x256, 1.5 mW per 128x64, 1.2 mW per 256x32 and
0.6 mW per 32x46. The macros alone draw 70 mW, and the block about 150 mW in all.

``core_clk`` enters at the south pin and a balanced trunk carries it north to the tap points of
each region. Each gated group is a subtree under its gate. SRAM clock pins join the register tree
and are clocked early by about their hold requirement, which the write paths can afford, so that
most of the roughly 4,300 SRAM data inputs need no hold buffers. Each ``rx_fclk`` tree is local to
its channel band and kept shallow, so that each data bit's pin-to-capture-flop delay is within
±120 ps of its clock's at SS and FF. SLVT cells are at most 28% of the cells.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - budget
     - figure
   * - core cycle
     - 666.7 ps: about 613 ps of logic and wire per stage after uncertainty and OCV, 330 ps after
       an SRAM read
   * - placed timing target
     - at SS with scan flops, clock gates, OCV and uncertainty, within 5% of the period (−33 ps)
       before routing starts
   * - SRAM hold
     - 50 ps at every corner (55 with derate), met by early SRAM clocks and buffers in the logic
       channels
   * - egress pins
     - 300 ps output delay and 330 ps input delay on ready, to ``core_clk``, from the mean clock
       arrival
   * - AXI4-Lite pins
     - 600 ps each way to ``cfg_clk``
   * - ingress pins
     - data stable 330 ps before to 330 ps after the ``rx_fclk`` edge at the pin
   * - IR drop
     - 2% per rail

Port budgets beyond the interfaces
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ingress, egress and AXI4-Lite budgets above are the specification's. The other ports get
these, and every port is driven by a BUFx4 and loads its pin with 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 26 12 20 42

   * - ports
     - mode
     - budget
     - reason
   * - ``fc<i>_*_grant``, ``cfg_phase``
     - both
     - out 0 to 300 ps, core_clk
     - core_clk outputs to the link layer beside the egress neighbours, so the egress budget
   * - ``irq``
     - both
     - out 0 to 600 ps, cfg_clk
     - a registered level read by the same controller as the AXI4-Lite slave
   * - ``test_mode``, ``scan_en``
     - both
     - in 0 to 330 ps
     - held by case analysis in both modes, so never timed in sign-off
   * - ``scan_in``, ``scan_out``
     - func
     - 0 to 300 ps
     - to the chain's own clock (rx_fclk for chains 0 to 3, core_clk for the rest)
   * - ``scan_in``, ``scan_out``
     - shift
     - 0 to 2.0 ns
     - 40% of the 5 ns shift period each way
   * - reset pins
     - both
     - max delay 600 ps, no hold
     - asynchronous; under one core period, so that a domain enters reset at the second edge
       after the pin falls

In mode ``shift`` the ingress, egress and AXI4-Lite ports keep their functional budgets, with the
ingress counted from the registers' mean clock arrival.

Appendix A: credit allotments
-----------------------------

Headers. Back-to-back two-beat TLPs on all four channels arrive at 4 × 0.5 TLPs per rx cycle, or
1.33 TLPs per core cycle, against one header write per core cycle. Each channel is then drained
at 0.25 TLP per core cycle and the backlog sits in its FIFO. Every TLP in a FIFO holds a header
credit, and it keeps that credit until it has been stored and sent, which takes far longer than
the two or three cycles by which the write side's view of the read pointer lags. With at most
15 header credits a channel's FIFO holds at most 30 beats, and its write side sees at most 30, so
it never overflows. One-beat TLPs give 15 beats. From three beats on, four channels give at most
4 × (1/3) × (2/3) = 0.89 TLPs per core cycle, under the header RAM's rate, so there is no backlog
and a channel may be given up to 32 headers.

Long TLPs are bounded by no credit: a 4 KB TLP is about 129 beats on one header credit. The FIFO
stays short only because the ingress takes one beat per core cycle while two arrive every three
cycles, so the ingress must never wait more than about 40 core cycles during a long TLP. Its link
entries therefore leave as each chunk fills rather than all at the TLP's end, which once stalled
the next TLP's record for 52 cycles and overflowed the FIFO under legal credits.

The default split is 7 posted, 3 non-posted and 5 completion headers per channel, 60 of the 128
entries in all. Seven posted headers of 512-byte TLPs cover 7 × 17 = 119 beats, about 119 ns of
link time, against an estimated loop of about 45 ns from the first beat at the pin through
storing, sending and the credit grant. At MPS 128 seven posted headers cover only 35 beats, so
such traffic reaches 87% of line rate at the defaults and needs 15 posted headers a channel, with
the other classes at 0, for full rate (run ``rates`` of the testbench).

Chunks. Each channel gets 8 × ``NUM_BANKS`` chunks, so that the allotments share the buffer exactly
(64 each at eight banks). Non-posted TLPs carry at most one chunk of data (I/O and configuration
writes, AtomicOps), so 4 chunks serve three non-posted headers with one to spare. The rest is
split evenly between posted and completion TLPs (30 and 30 at eight banks), which covers seven
posted 512-byte TLPs (14 chunks) twice over. At MPS 4096, 30 chunks hold one 16-chunk TLP, so
such traffic reaches 47% of line rate at the defaults and needs 60 posted chunks a channel
(headers 7/3/0, chunks 60/4/0).

Verification
------------

The reference model (``model/``) works at the level of TLPs. The self-checking testbench (``tb/``)
drives the ports as the link layer and the egress ports would, and checks every egress TLP against
the model; order is checked per ingress-egress pair and is free between ingress channels. Its runs
are listed in the design review table against the findings that each covers. The sustained workload
run prints ``FIGURE line_rate_pct`` and gives the activity for power.
