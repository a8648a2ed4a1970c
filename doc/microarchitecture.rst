NANDED-PBUF microarchitecture
=============================

This document fixes the units inside ``nanded_pbuf`` and the signals between them. The ports and
registers are in *NANDED-PBUF interface*, and the floorplan, clocking and budgets in
*NANDED-PBUF specification*. Every signal below is on ``core_clk`` unless its table says otherwise.
Active-high synchronous resets are called ``reset``; each unit takes the one of its domain from a
``pbuf_reset_sync``.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 24 10 8 58

   * - module
     - clock
     - count
     - function
   * - ``nanded_pbuf``
     -
     - 1
     - top: instances and wiring only
   * - ``pbuf_rx_capture``
     - rx_fclk<i>
     - 4
     - pin capture flops, FIFO write side, Gray write pointer, overflow flag
   * - ``pbuf_rx_fifo``
     - both
     - 4
     - six ``pbuf_rf_32x46``, read side with show-ahead output, pointer synchronizers
   * - ``pbuf_ingress``
     - core
     - 4
     - framing, parity, header capture, MPS check, realignment, SEC-DED encode, chunk use, bank
       writes, TLP records
   * - ``pbuf_bank``
     - core
     - NUM_BANKS
     - eight request slots, arbiter, ``pbuf_sram_256x256`` and ``pbuf_sram_256x32``, SEC-DED
       syndrome, output register, clock gate
   * - ``pbuf_buffer_manager``
     - core
     - 1
     - chunk and header free lists, header RAM, link RAM, egress queues, credits
   * - ``pbuf_egress``
     - core
     - 4
     - pop, chain walk, read requests, landing registers, SEC-DED decode, header insertion,
       realignment, ECRC check, output skid buffer
   * - ``pbuf_ecrc``
     - core
     - 4
     - CRC-32 contribution of a whole beat and one-cycle residue update; the digest is fed in
       complemented and the DWs after it as zeros, so a matching digest leaves a zero residue
       wherever it lies in the beat
   * - ``pbuf_csr``
     - cfg, core
     - 1
     - AXI4-Lite slave and registers (cfg_clk); counters and interrupt status (core_clk)
   * - ``pbuf_clock_div``
     - core
     - 1
     - cfg_clk divider, test multiplexer, ``cfg_phase``
   * - ``pbuf_sram_256x256``, ``pbuf_sram_256x32``, ``pbuf_rf_32x46``, ``pbuf_rf_128x64``
     -
     -
     - macro wrappers; each asserts that a read and a write never meet on one address in one
       cycle
   * - ``pbuf_clock_gate``
     -
     -
     - wrapper of the kit's integrated clock gate, test enable on ``scan_en``
   * - ``pbuf_sync``, ``pbuf_reset_sync``
     -
     -
     - two-flop synchronizer; reset synchronizer (two flops cleared asynchronously, then two
       plain flops, so that both edges of the reset reach the logic through timed paths), with
       ``early_reset`` taken from the second cleared flop

Memory wrappers
---------------

Each wrapper has the macro's function with plain names and the macro's timing: a read address
taken at a rising edge gives its data after that edge, held until the next read.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - wrapper
     - ports
   * - ``pbuf_sram_256x256``
     - ``clock``, ``enable``, ``write``, ``address[7:0]``, ``write_data[255:0]``,
       ``read_data[255:0]`` (single port, fakeram7_256x256)
   * - ``pbuf_sram_256x32``
     - same with 32 bits (fakeram7_256x32)
   * - ``pbuf_rf_32x46``
     - ``write_clock``, ``write_enable``, ``write_address[4:0]``, ``write_data[45:0]``,
       ``read_clock``, ``read_enable``, ``read_address[4:0]``, ``read_data[45:0]``
       (fakeregfile_32x46; mask tied to all ones)
   * - ``pbuf_rf_128x64``
     - ``clock``, ``write_enable``, ``write_address[6:0]``, ``write_mask[63:0]``,
       ``write_data[63:0]``, ``read_enable``, ``read_address[6:0]``, ``read_data[63:0]``
       (fakeregfile_128x64, both clocks tied to ``clock``)

The behavioural models of the four macros are in ``tb/macros/``, one file a macro, with the
macro's own module and port names.

Ingress FIFO word
-----------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - 255:0
     - data
   * - 258:256
     - end_dw
   * - 260:259
     - dest
   * - 263:261
     - user
   * - 267:264
     - par
   * - 268, 269, 270
     - sop, eop, abort
   * - 271
     - lost: the write side dropped one or more beats before this one (FIFO full)
   * - 275:272
     - unused, written 0

Only beats with valid set are written. The FIFO is 32 words deep.

``pbuf_rx_capture`` and ``pbuf_rx_fifo``
----------------------------------------

The write side registers the pins, then writes the word at its write pointer when valid is set
and the channel is accepting. It accepts once its own reset has ended and it sees
``core_ready`` (synchronized from the core side). On a full FIFO (by its view of the read
pointer) it drops the beat and sets lost in the next word it writes.

.. list-table::
   :header-rows: 1
   :widths: 26 10 64

   * - ``pbuf_rx_fifo`` core-side port
     - dir
     - meaning
   * - ``out_valid``, ``out_word[271:0]``
     - out
     - head word, show-ahead
   * - ``out_pop``
     - in
     - take the head word (ignored while ``out_valid`` is low). The ingress drives it from a
       register whenever it has room for a word, so it can be high while no word is shown.
   * - ``level[5:0]``
     - out
     - words in the FIFO as the read side sees them
   * - ``flush``
     - in
     - hold the read pointer at 0 and ``out_valid`` low
   * - ``core_ready``
     - in
     - core side flushed and out of reset; passed to the write side
   * - ``accepting``
     - out
     - the write side takes beats again (seen through its synchronized acknowledgement)

Reset order: a channel reset reaches the write side, which stops accepting, and, through
``pbuf_reset_sync`` in the core, the ingress, which raises ``flush`` and drops ``core_ready``.
The write side clears its pointer only after it has seen the read side's ready go low, and
acknowledges with a synchronized ``cleared``. The read side ignores that acknowledgement for 15 core
cycles after its reset or flush ends, so that a cleared pointer can never meet a read side that is
still taking words. ``accepting`` rises once the write side takes beats again, and the ingress sends
``flush_done`` (which starts the credit grants) only after it, so that no beat sent on the first
grant can be lost.

Bank write and read requests
----------------------------

Each ingress *i* and each egress *j* drives one request bus to all banks from registers, and
each bank answers every requester from registers. A bank loads slot *i* when the bus is valid and
its bit of the one-hot bank select is set.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - signal
     - meaning
   * - ``wr_valid``, ``wr_bank_select[NUM_BANKS-1:0]``, ``wr_row[7:0]``, ``wr_data[255:0]``,
       ``wr_check[31:0]``
     - ingress to banks: a beat for one bank's slot
   * - ``wr_urgent``
     - ingress to banks: the writer's FIFO is above its watermark (level, not per beat)
   * - ``wr_done[i]``
     - bank to ingress *i*: slot *i* was granted in the previous cycle, so it is free
   * - ``rd_valid``, ``rd_bank_select[NUM_BANKS-1:0]``, ``rd_row[7:0]``
     - egress to banks: a read for one bank's slot
   * - ``rd_done[j]``
     - bank to egress *j*: slot 4+*j* was granted in the previous cycle, so it is free
   * - ``out_valid``, ``out_egress[1:0]``, ``out_data[255:0]``, ``out_check[31:0]``
     - bank to all egresses: a read beat for one egress, with its SEC-DED syndromes in ``out_check``

A requester may load a slot again in the cycle after it sees ``wr_done`` or ``rd_done``. The
arbiter grants one valid slot per cycle: among urgent writers by rotating priority if any is
valid, else among all eight by rotating priority. The rotation starts after the last granted
slot. The read timing is the one of the specification (Pipelines): grant in cycle G, SRAM address and
command in G+1, read data into the output register at the end of G+2, ``out_*`` valid in G+3.
An egress has at most one read outstanding at each bank, so it knows which beat each
``out_valid`` brings.

Ingress and buffer manager
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 32 10 58

   * - signal (per ingress)
     - dir
     - meaning
   * - ``chunk_valid``, ``chunk_id``
     - BM to I
     - a free chunk offered to this ingress
   * - ``chunk_take``
     - I to BM
     - the offered chunk is taken; the offer is renewed in a later cycle
   * - ``charge_valid``, ``charge_class[1:0]``, ``charge_chunks[4:0]``
     - I to BM
     - a TLP of this channel was charged (one header and this many chunks), at the close of a
       TLP that is stored or returns its credits
   * - ``link_valid``, ``link_chunk``, ``link_next``, ``link_poison``, ``link_last``;
       ``link_ready``
     - I to BM; BM to I
     - a link entry: chunk ``link_chunk`` is followed by ``link_next`` (ignored when
       ``link_last``)
   * - ``free_valid``, ``free_chunk``; ``free_ready``
     - I to BM; BM to I
     - a chunk of a dropped TLP, or a kept chunk, goes back to the free list
   * - ``tlp_valid``, ``tlp_store``, ``tlp_return``, ``tlp_class``, ``tlp_chunks``,
       ``tlp_dest``, ``tlp_header[127:0]``, ``tlp_meta[63:0]``; ``tlp_ready``
     - I to BM; BM to I
     - a TLP record. ``tlp_store``: write the header entry and queue the TLP. Otherwise a drop:
       return the charge (``tlp_return`` is set in every drop record)
   * - ``flush_done``
     - I to BM
     - the channel's reset has ended and it is flushed: set *outstanding* and start grants
   * - ``chunk_room[5:0]``
     - BM to I
     - the chunk credits that the channel's link holds, over all classes (*outstanding* less the
       charges held), at most 63, from a counter

A store record comes only after all link entries of the TLP were taken and all its bank writes
were granted, and store records come in arrival order. The record queue has four entries, three
closed records and the one being built. A TLP that leaves a record closes only once the next TLP
will find an entry, so a sop never waits.

A TLP is charged at its close, and only when it leaves a record: stored, or dropped with its
credits returned. An aborted TLP returns nothing, so it is never charged and sends no record. This
matters because the link partner may replay without limit, and every aborted copy is sent on the
credits of its replay: the credits bound the stored TLPs in a FIFO but not the aborted ones, which
must therefore pass at line rate whatever their count. A one-beat TLP with abort makes no token at
all, since stage B would spend two steps on it. A longer one leaves the record queue at its close
and keeps any chunks it took for the channel's next TLPs, as described below.

A TLP dropped after it took chunks, and whose chunks are not kept, leaves the record queue at its
end for a drop queue of sixteen entries, and the chunk list holds 32 entries, two TLPs' worth. Its
chunks go back through a free queue of three entries in the background, each only once every write
that the TLP deposited has been granted and the chunk's link entry was taken, so a reused chunk is
never overwritten by a late write. Where the TLP returns its credits, its drop record follows its
last free and may pass records of other TLPs, older or younger, which the buffer manager allows
since it treats each record on its own. A dropped 4 KB TLP then no longer holds the records behind
it while its 16 chunks are freed.

The drop queue is sized from the rates. A dropped 4 KB TLP keeps its entry for up to about 46
cycles after it closes (16 frees of two to three cycles, then its record if it has one). A drop that holds a
chunk has at least two beats, and beats arrive at two per three core cycles, so at most one more
drop closes every three cycles: 15 behind the first. A run of aborted TLPs is ordinary traffic,
since PCIe replays go-back-N after a link error.

The chunks of aborted TLPs must also be free again as fast as copies arrive. A TLP of three beats
or more takes its first chunk in its sop step, because a take one cycle later makes a three-beat
TLP spend five cycles in stage B against 4.5 on the link. A two-beat TLP takes its chunk a cycle
after its sop step. When the FIFO holds a backlog, the eop of an aborted two-beat TLP is then
already in stage B and the TLP takes no chunk. A TLP of *k* beats holds at most
``ceil((8k-3)/64)`` chunks (its charge), so an aborted three-beat TLP, one chunk in 4.5 cycles, is
the worst case. On four channels at once that makes 0.89 link entries a cycle, against at most one
that the buffer manager takes.

A drop that returns no credits (an aborted TLP, or one ended by a halt) keeps its chunks instead of
freeing them. They stay in the chunk list from the drop's first entry on, and the channel's next
takes use them ahead of the buffer manager's offer. Such a take needs a cycle, against the 15 or so
cycles that a chunk spends on its way back through the free queue, the free list and a new offer,
so the copies of a run reuse the same chunks at line rate. With the buffer full, only the chunks
charged to the replay are free, and a run that waited for them on the long way would fill the
FIFO. A kept chunk is taken again without waiting for the drop's writes or link entries, because
the channel's writes to one bank keep their order in its own write slot, and its new link entry
for the chunk comes after the old one in the list.

The chunks that a channel holds uncharged, those of its open TLP and those kept, never exceed the
chunk credits that its link holds, so they never take the chunks that another link's credits stand
for. Every TLP takes the kept chunks before any offer, and a TLP takes chunks only up to its charge,
which its header gives, so a copy whose damaged header gives a large charge would take many. At the
sop step, stage B therefore compares the TLP's charge with ``chunk_room``, the chunk credits that
the link holds over all classes. The buffer manager keeps that count in a counter of its own, which
takes each charge and return in the same cycle as *outstanding* and the charges held, and each
grant from the registered grant outputs; an assertion holds it to those counts. It includes a
charge from the second cycle after ``charge_valid`` reports it, so the ingress takes off the
charges reported in the two cycles before, in a register on the free-running clock, and the one
reported in the sop cycle itself. Two charged closes never come in successive cycles, since a sop
step lies between them. A TLP sent on credits has a charge within what the link holds, so a TLP
with a larger charge is an aborted copy, malformed, or sent against the flow-control rules: it
takes no chunk and writes no beat, and the frame checks decide its drop. If it ends whole and
without abort, the link broke the rules: stage B does not keep it, and the frame stage's halted
flop and halt event take it two edges after the close, behind the late terms of the word
decisions, while a flag of one cycle holds the clock gate open. The TLP then in progress stays
open until the channel's reset closes it. The stored count comes from stage B at the close of a
TLP that it keeps, as the poisoned count does. A grant reaches the ingress's count two cycles
after the pins, far sooner than a TLP sent on it can reach stage B through the FIFO.

Drops that return their credits still free their chunks, because a channel that kept them would
hold chunks beyond its credits, which the TLPs of other channels may need. The kept chunks go back to the free list when a TLP with chunks closes in another way while
some are left, so that the entries behind them never wait, and at a channel reset, whose flush ends
only once they are freed. A drop that closes while kept chunks are being freed takes the drop
queue. Freed kept chunks wait, as a drop's do, for the writes that were busy when the freeing
began. A drop that keeps its chunks leaves neither a record nor a drop entry to wait for its
writes, so the ingress counts as idle, for its clock gate and its flush, only once no write slot is
busy.

A chunk's link entry leaves as soon as the next chunk of its TLP is in use, and the last one at the
TLP's end. A long TLP therefore does not hold its record for all its link entries after its end,
which would stop the TLPs behind it while its FIFO fills at line rate. Chunks of a TLP that is
dropped later are linked too. Each is freed only after its link entry was taken, so that no late
link entry reaches a chunk that is in use again.

Header entry metadata (``tlp_meta``):

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - 8:0
     - first chunk (unused high bits 0)
   * - 19:9
     - payload DWs (0 to 1024)
   * - 20
     - 4-DW header
   * - 21
     - TD (digest present)
   * - 22
     - poisoned (EP to set at egress)
   * - 24:23
     - source channel
   * - 27:25
     - user bits
   * - 31:28
     - unused, 0
   * - 63:32
     - digest DW as received

``tlp_header`` holds DW0 in bits 31:0 up to DW3 in bits 127:96 (0 for a 3-DW header), as
received.

Egress and buffer manager
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 32 10 58

   * - signal (per egress)
     - dir
     - meaning
   * - ``pop_request``, ``pop_np_allowed``
     - E to BM
     - the egress can start a TLP; it may take a non-posted one
   * - ``pop_valid``, ``pop_header[127:0]``, ``pop_meta[63:0]``, ``pop_np``
     - BM to E
     - a TLP taken from the egress's queues (one cycle); its header entry is already free
   * - ``lrd_valid``, ``lrd_chunk``; ``lrd_ready``
     - E to BM; BM to E
     - a link read
   * - ``lrd_resp_valid``, ``lrd_next``, ``lrd_poison``, ``lrd_last``
     - BM to E
     - the answer, in request order
   * - ``free_valid``, ``free_chunk``; ``free_ready``
     - E to BM; BM to E
     - a chunk whose last read was granted, or of a TLP dropped at the egress
   * - ``done_valid``, ``done_src``, ``done_class``, ``done_chunks``; ``done_ready``
     - E to BM; BM to E
     - the TLP's space is all freed: return its charge to channel ``done_src``

Queue selection (which queue the BM pops) follows *NANDED-PBUF interface* (Ordering and egress selection). The BM pops at most one TLP
per cycle over all egresses. When a link read and a link write meet on one row of the link RAM in
one cycle, the read waits a cycle.

An egress keeps every TLP that it pops in one of six contexts (header, digest, sizes and
sideband) from its pop request until its last beat is formatted. The request claims the context,
because the BM answers four cycles later or not at all. Without contention a TLP of five beats
holds its context for about 27 core cycles, while at line rate such TLPs reach an egress every
7.5 cycles, so four contexts cannot keep up and five reach only about 98% of line rate once bank
conflicts add their delays. The
contexts at the read issue and at the header insertion are selected one-hot, because those
selects feed late decisions.

The chain walk sends the reads of one TLP one at a time, since the next chunk only comes with the
answer, but it starts the next TLP as soon as the last read of the one before has gone out. So a
stream of one-chunk TLPs keeps several link reads in flight, and one link read per cycle is
possible. Answers cannot be held back, so each read claims its entry in the four-entry item queue
when it is sent, and the answers fill their entries in request order. A TLP without payload also
takes an entry, complete at once, so items leave in TLP order. The request register has a spare
behind it, which lets a read go out while the one before still waits for ``lrd_ready``.

Credit grants
-------------

``pbuf_bm_credits`` keeps *outstanding* and *held* per channel, class and kind. A channel and class
asks for a credit while its *outstanding* is below its allotment, and ``pbuf_bm_credit_limit`` (one
for headers, one for chunks) grants only from space that no credit stands for, so the credits
outstanding over all channels never exceed 128 headers and 32 × ``NUM_BANKS`` chunks. This matters
when allotment is moved between channels at run time: a lowered allotment cannot take back the
credits that a link already holds, and without the limit the same space would be granted twice.

The limit adds the counts in two registered steps, first the classes of each channel and then
the channels together with the grants of the cycle before. That sum bounds the credits
outstanding in the current cycle from above, since returns and restarts only lower the counts, and
it keeps the adders out of the path from the counts to the grants. The bound sets the grants of
the next cycle:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - free space under the bound
     - grants
   * - 24 or more (two full sets of twelve requests)
     - every request
   * - less, but room for one more after the grants still in flight
     - one request, the next after the last one picked in rotating order over the twelve
       channel and class requesters; the pick is registered, from the requests of the cycle before
   * - none
     - none

At the default allotments the headers never come near the bound, so header grants are as
without it. The chunk allotments share out the whole buffer, so under load the chunk count sits
within a few chunks of the bound and chunks are granted one a cycle. That is three times what
line rate needs (a chunk every three core cycles over four channels), and a return is granted
again two cycles later than the allotment alone would allow. The rotation serves every requester
whose request stays up within twelve picks, so no channel or class is passed over while space
comes back.

Configuration and events
------------------------

``pbuf_csr`` drives the register fields to the core from ``cfg_clk`` flops (``mps``,
``hdr_allot``, ``chunk_allot``, ``ecc_inject``); the core reads them as ordinary synchronous
signals. Events come from the core as one-cycle pulses on ``core_clk`` and are counted there.
Clears and W1C writes from the cfg side act once, in the core cycle in which ``cfg_phase`` is
high.

The AXI4-Lite ready and valid outputs and ``irq`` are forced to 0 by ``cfg_early_reset`` and
``cfg_reset`` in a gate just before the pins. ``cfg_early_reset`` is the ``early_reset`` of the cfg
reset synchronizer, set by ``cfg_rst_n`` without a clock edge and released two ``cfg_clk`` edges
ahead of ``cfg_reset``. We need it because the cfg flops are reset only synchronously, and at
power-up, with both reset pins low, the divider holds ``cfg_clk``, so these flops keep their
power-up values until ``cfg_clk`` runs. The synchronizer's own plain flops are among them, so
``cfg_reset`` only becomes reliable at the second edge after the release, just as
``cfg_early_reset`` falls, and the flops behind the gate may have loaded power-up values by then.
That is why each output is also masked by ``cfg_reset`` until the slave leaves reset. The release
comes from a ``cfg_clk`` flop, so the outputs keep their ``cfg_clk`` timing. The
assertion is a path from the pin through the flop's clear to the ports and has no clock. It
reaches no other logic, in particular not the write strobe into the core counters, so a write
whose handshake the gate cuts can still clear a counter.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - event
     - source
   * - ``in_event[i][5:0]``
     - ingress *i*: stored, MPS drop, malformed drop, abort, poisoned, halt
   * - ``out_event[j][4:0]``
     - egress *j*: sent, MPS drop, corrected beat, nullified, ECRC error
   * - ``halted[i]``, ``accepting[i]``
     - ingress *i* status levels
   * - ``inject_taken``
     - ingress: the armed error was applied; the csr clears ``ECC_INJECT[1:0]``

Clock gates
-----------

Each bank, each ingress and each egress runs on its own gated clock from ``pbuf_clock_gate``.
The enable is registered a cycle ahead and forced on while the core is in reset. A bank's clock
runs while any slot is valid, a request is arriving, or its pipeline holds a read. An ingress or
egress clock runs while it has work or a request in flight, with a few cycles of margin.
