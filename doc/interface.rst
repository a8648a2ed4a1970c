NANDED-PBUF interface
=====================

This document gives what is seen at the ports and registers of ``nanded_pbuf``, the payload
buffer of one station. It is written so that a testbench can be built from it alone. Sizes are
given for the built configuration, ``NUM_BANKS`` = 8, with the rule for other bank counts where
they differ.

Conventions
-----------

A beat is 256 bits. DW *k* of a beat (*k* = 0 to 7) occupies bits ``32k+31:32k``. Inside a DW,
PCIe byte 0 is bits 31:24 and byte 3 is bits 7:0, so that header DW0 reads as the PCI Express Base
Specification draws it: Fmt in bits 31:29, Type in 28:24, TD in bit 15, EP in bit 14 and Length
in bits 9:0. A 64-bit word *w* of a beat (*w* = 0 to 3) is bits ``64w+63:64w`` and holds DWs 2w
and 2w+1.

All core-side ports are sampled and driven on the rising edge of ``core_clk``. Ingress ports are
sampled on the rising edge of their own ``rx_fclk<i>``. AXI4-Lite ports and ``irq`` belong to
``cfg_clk``, which is ``core_clk`` divided by two inside the block; ``cfg_phase`` tells the
outside which ``core_clk`` edges are also ``cfg_clk`` edges; it stays high while the divider is
held at power-up, with both ``core_rst_n`` and ``cfg_rst_n`` asserted.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - clock
     - function
   * - ``rx_fclk<i>``
     - in
     -
     - forwarded clock of ingress channel *i*, 1.0 GHz
   * - ``rx<i>_data[255:0]``
     - in
     - rx_fclk<i>
     - beat data
   * - ``rx<i>_frame[15:0]``
     - in
     - rx_fclk<i>
     - ingress frame fields (below)
   * - ``rx<i>_rst_n``
     - in
     - async
     - reset of channel *i*, active low
   * - ``fc<i>_hdr_grant[2:0]``
     - out
     - core_clk
     - bit *k* high: one header credit of class *k* granted to channel *i* in this cycle
   * - ``fc<i>_chunk_grant[2:0]``
     - out
     - core_clk
     - bit *k* high: one chunk credit (256 bytes) of class *k* granted in this cycle
   * - ``eg<j>_data[255:0]``
     - out
     - core_clk
     - beat data
   * - ``eg<j>_frame[15:0]``
     - out
     - core_clk
     - egress frame fields (below)
   * - ``eg<j>_valid``
     - out
     - core_clk
     - a beat is offered
   * - ``eg<j>_ready``
     - in
     - core_clk
     - the port takes the offered beat
   * - ``eg<j>_np_stall``
     - in
     - core_clk
     - the port cannot take more non-posted TLPs than those already committed (see Ordering)
   * - ``s_axil_*``
     - both
     - cfg_clk
     - AXI4-Lite slave: ``awaddr[11:0]``, ``awprot[2:0]``, ``awvalid``, ``awready``,
       ``wdata[31:0]``, ``wstrb[3:0]``, ``wvalid``, ``wready``, ``bresp[1:0]``, ``bvalid``,
       ``bready``, ``araddr[11:0]``, ``arprot[2:0]``, ``arvalid``, ``arready``, ``rdata[31:0]``,
       ``rresp[1:0]``, ``rvalid``, ``rready``
   * - ``irq``
     - out
     - cfg_clk
     - level interrupt, high while any enabled status bit is set
   * - ``core_clk``
     - in
     -
     - core clock, 1.5 GHz
   * - ``core_rst_n``
     - in
     - async
     - reset of the core, active low
   * - ``cfg_rst_n``
     - in
     - async
     - reset of the AXI4-Lite slave and the registers, active low
   * - ``cfg_phase``
     - out
     - core_clk
     - high in the core cycle that ends on a rising edge of ``cfg_clk``
   * - ``test_mode``
     - in
     - static
     - 0 in functional mode; 1 replaces ``cfg_clk`` by ``core_clk`` for scan
   * - ``scan_en``
     - in
     - shift clocks
     - scan shift enable; 0 in functional mode
   * - ``scan_in[31:0]``, ``scan_out[31:0]``
     - in, out
     - shift clocks
     - scan chains (chain 0 to 3 in ``rx_fclk0`` to ``rx_fclk3``, 4 to 31 in the core and
       configuration domains); ``scan_out`` is 0 in functional mode

Ingress frame fields
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - bits
     - field
     - meaning
   * - 0
     - valid
     - the beat carries TLP data; every other field is ignored when 0
   * - 1
     - sop
     - first beat of a TLP; the header starts at DW0
   * - 2
     - eop
     - last beat of a TLP
   * - 3
     - abort
     - on eop: the link layer discards this TLP (LCRC error or nullified); it will be replayed
   * - 6:4
     - end_dw
     - on eop: index of the last valid DW of the beat
   * - 8:7
     - dest
     - on sop: egress channel
   * - 11:9
     - user
     - on sop: station sideband bits, carried to the egress sop beat
   * - 15:12
     - par
     - bit *w*: even parity of 64-bit word *w* (the XOR of its 64 bits), in every valid beat

A field marked on sop or on eop is ignored on other beats.

A TLP is 3 or 4 header DWs, then the payload when Fmt[1] is set (Length DWs, 1024 when Length is
0), then the digest DW when TD is set. It starts at DW0 of its sop beat, its DWs follow without
gaps, and a beat never holds parts of two TLPs. A TLP of *D* DWs therefore takes ``ceil(D/8)``
beats and its eop beat has end_dw = ``(D-1) mod 8``. Beats with valid low may come anywhere, also
inside a TLP. sop and eop are set together on a one-beat TLP.

Egress frame fields
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - bits
     - field
     - meaning
   * - 0
     - sop
     - first beat of a TLP
   * - 1
     - eop
     - last beat of a TLP
   * - 2
     - nullify
     - on eop: an uncorrectable read error hit this TLP; the receiver must discard it
   * - 3
     - ecrc_err
     - on eop: the TLP has a digest and it does not match the ECRC of the TLP
   * - 6:4
     - end_dw
     - on eop: index of the last valid DW of the beat
   * - 8:7
     - src
     - ingress channel of the TLP, in every beat
   * - 11:9
     - user
     - on sop: the user bits of the ingress sop beat; 0 on other beats
   * - 15:12
     - par
     - even parity of each 64-bit word; all four bits are inverted in every beat that carries a
       payload DW of a poisoned chunk

nullify, ecrc_err and end_dw are 0 on beats without eop, and the DWs after end_dw in an eop
beat are 0. The TLP leaves with the DWs it arrived
with, in the same beat layout, except that EP (header DW0 bit 14) is set when the TLP was
poisoned at the ingress (see Errors). Payload beats that went through a corrected single-bit error
leave corrected. When nullify is set the payload and ecrc_err of that TLP are undefined.

A beat moves at a rising edge of ``core_clk`` at which ``eg<j>_valid`` and ``eg<j>_ready`` are
both high. Once ``eg<j>_valid`` is high it stays high, with data and frame unchanged, until the
beat moves. ``eg<j>_valid`` may go high with ``eg<j>_ready`` low, and ready may change at any
time. The block may leave cycles without a beat while ready is high, also inside a TLP.

ECRC
~~~~

The ECRC is the CRC-32 of polynomial ``04C11DB7``. The register starts at all ones and takes the
header DWs and then the payload DWs, in TLP order. In each DW, the bytes are taken from bits 31:24
down to 7:0, and in each byte bit 0 comes first. Before the header enters, EP (DW0 bit 14) and
Type bit 0 (DW0 bit 24) are set to 1, as the PCI Express Base Specification (section on ECRC rules)
requires for these variant bits. The digest DW is the complement of the final register with each
byte's bits reversed, byte by byte (register bits 31:24 give digest bits 31:24, register bit 24
giving digest bit 31). ``ecrc_step`` and ``ecrc_digest`` in ``pbuf_pkg`` are the reference
functions.

Credit classes and charges
--------------------------

A TLP's class follows from Fmt and Type:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - class *k*
     - name
     - headers
   * - 0
     - posted
     - memory writes (Type 00000 with Fmt[1] = 1) and messages (Type 10xxx)
   * - 1
     - non-posted
     - every other Type not listed under 0 or 2
   * - 2
     - completion
     - Type 01010 and 01011

A TLP is charged one header credit of its class and ``ceil(P/64)`` chunk credits of its class,
where P is the payload length in DWs from its header (0 without data). The digest is not
payload.

The block holds, per channel and class, an allotment of header and chunk credits (registers
``HDR_ALLOT`` and ``CHUNK_ALLOT``). It keeps a count *outstanding* per channel, class and kind:
credits granted and not yet come back as freed space. It grants a credit, at most one per class,
kind and cycle, while *outstanding* is below the allotment and the credits outstanding over all
channels stay within 128 headers and 32 × ``NUM_BANKS`` chunks. When fewer than 24 credits of a
kind are free, at most one of that kind is granted a cycle, in turn to each channel and class that
keeps asking. The link partner keeps its own counts and
sends a TLP only when it holds its charge.

The order of grants between channels, and between credits freed by different egresses, is
free. When a stored TLP's space is freed, its whole charge comes back: *outstanding* falls by the
charge and the block grants it again. A TLP's space is freed after the last read of its last
chunk is granted at the bank, or when the egress drops it (MPS at egress), or when the ingress
drops it. What a drop returns:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - drop
     - credits returned
   * - malformed, MPS at ingress, cut by a new sop
     - its charge, at its eop beat when abort is 0 (a cut TLP at once)
   * - abort on eop
     - none: its replay is charged to the same credits, and returns them once stored and sent
   * - header parity error, FIFO overflow, a whole TLP beyond the link's chunk credits
     - none; the channel halts (below)
   * - rx reset of the channel (TLP in progress)
     - none

The default allotments give each channel 15 headers (7 posted, 3 non-posted, 5 completion) and
8 × ``NUM_BANKS`` chunks (non-posted 4; the rest split evenly between posted and completion, the
odd one to posted), so 64 chunks per channel, 30/4/30, at eight banks. Appendix A of the
specification derives them. The allotments of all channels must together stay within
128 headers and 32 × ``NUM_BANKS`` chunks, and a channel may be given more than 15 headers only
if it never carries TLPs of fewer than three beats; otherwise its FIFO can overflow.

Aborted TLPs are not bounded by the credits. Each aborted copy is sent on the credits of its
replay, and the link partner may replay without limit (a nullified TLP ends with abort). The block
takes aborted TLPs of any length at line rate on every channel at once, so a run of them does not
fill a FIFO, and the rule above counts only TLPs sent without abort. A copy whose LCRC failed may
carry any header; check 5 under Storing a TLP keeps the space that such copies take within their
link's credits.

Resets and the credit restart
-----------------------------

Each reset pin is asserted asynchronously. The logic of its domain enters reset at the second
rising edge of the domain's clock after the pin falls, so its registered outputs hold their reset
values from the third edge on, and it leaves reset within five edges after the pin rises. ``cfg_clk`` keeps running through any one reset, so every domain sees its clock edges.
A reset pin must stay low for at least eight cycles of the slowest clock of the domains it
resets. ``rx_fclk<i>`` may stop only while ``rx<i>_rst_n`` is low, and must run for eight cycles
before the pin rises.

The AXI4-Lite outputs ``awready``, ``wready``, ``bvalid``, ``arready`` and ``rvalid``, and
``irq``, do not wait for a clock edge. They are 0 from the moment ``cfg_rst_n`` falls until the
slave leaves reset, also at power-up, while ``cfg_clk`` is held and no configuration flop has seen
an edge. The AMBA AXI and ACE Protocol Specification (section A3.1.2, Reset) requires ``BVALID``
and ``RVALID`` low during reset and leaves the ready outputs free. We hold the readies low as well,
so that no transfer is accepted while the slave is in reset. Outside reset all six are driven from
``cfg_clk`` flops as usual.

The master must keep its own valid outputs low while ``cfg_rst_n`` is low, as the same section
requires, and a write that it offered before the pin fell is abandoned. The master then sees no
handshake for it, since ``awready`` and ``wready`` are already 0, but the slave can still take the
write at the first or second ``cfg_clk`` edge after the pin falls. Every register that such a
write can change is cleared by the reset, except a counter, which it may or may not clear.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - reset
     - what is reset
     - what the rest of the block does
   * - ``core_rst_n``
     - every core-side unit, the buffer, queues, credit counts and counters; every channel's
       capture and FIFO write side
     - all stored TLPs are lost; egress valid and credit grants stay low; ingress beats are
       ignored; the AXI4-Lite slave keeps answering and core status and counters read 0;
       ``irq`` keeps following the interrupt status, which this reset does not clear
   * - ``cfg_rst_n``
     - AXI4-Lite slave, configuration registers, interrupt status
     - AXI4-Lite ready and valid outputs and ``irq`` are 0 from the fall of the pin (above);
       traffic goes on with the registers' reset values
   * - ``core_rst_n`` and ``cfg_rst_n`` together, as at power-up
     - both of the above
     - as for each reset alone; ``cfg_clk`` is held low and ``cfg_phase`` high, and the
       AXI4-Lite ready and valid outputs and ``irq`` are 0 although ``cfg_clk`` has no edges
   * - ``rx<i>_rst_n``
     - channel *i*'s capture flops and FIFO write side; flush of channel *i*'s core side
     - channel *i*'s FIFO is emptied; its TLP in progress is dropped without credit return;
       TLPs whose last beat the ingress had already taken from the FIFO are stored and sent
       normally, and beats still in the FIFO are lost

The link layer zeroes its credit counts of a channel at any reset that covers the channel. When
that reset has ended and the channel is flushed, the block sets the channel's *outstanding* count
to the charges of its TLPs that are still stored or waiting to return their charge, and grants
from there up to the allotment. After ``core_rst_n`` that is the whole allotment. The channel
accepts ingress beats from its first grant after the reset on; the link partner sends nothing
before it, since it has no credits. Allotment registers are read continuously, so a lowered
allotment stops grants until *outstanding* falls below it. A raised allotment is granted only from
space that no channel still holds, so allotment moved between channels at run time reaches the
raised channels as the lowered channel's credits come back.

A channel's grants stop within four core cycles after its logic enters reset, and restart as
above. The link layer ignores grants while ``core_rst_n`` or the channel's reset pin is low. A channel's TLP charges
count as held from the close of a TLP that is stored or returns its credits until its drop record
or the end of its reads; an aborted TLP, or one cut by a reset or halt, is never charged. The
restart follows every record that the channel's ingress sent before it, so a TLP cut by the reset
is never left in the count. A halted channel (header parity error, FIFO overflow, or a whole TLP beyond the link's
credits) discards every beat and grants no
credits until its next ``rx<i>_rst_n`` or ``core_rst_n``.

Storing a TLP
-------------

A TLP is accepted when its sop beat arrives with the channel out of reset and not halted. The
ingress then checks, in this order:

#. Header parity: a parity error in a 64-bit word that holds any header DW halts the channel and
   drops the TLP.
#. Max payload size: a TLP whose payload exceeds ``MPS`` of its destination egress, as read when
   its sop beat is processed, is dropped without taking buffer space.
#. Framing and length: the TLP is malformed and dropped when its eop comes early or late or with
   the wrong end_dw against the length that its header gives, or when a new sop comes first (the
   TLP is cut and the new sop starts a TLP). A valid beat without sop outside a TLP is discarded
   and counted as malformed.
#. abort on eop drops the TLP.
#. Credits: a TLP whose chunk charge is more than the chunk credits that its channel's link holds
   over all classes (what the block has granted less the charges that it holds) takes no buffer
   space. One that passes the checks above was sent against the flow-control rules: it is not
   stored, and the channel halts as at a FIFO overflow.
#. Payload parity: a parity error in a word that holds no header DW (the digest and the DWs after
   end_dw included) poisons the TLP and every chunk holding a payload DW of that word. A poisoned
   TLP leaves with EP set. Only a stored TLP counts as poisoned and sets its interrupt bit.

A dropped TLP is counted once, under the first check above that drops it, so an aborted TLP that
is also over MPS or malformed counts as an MPS or malformed drop, and a TLP beyond the credits as
the halt that it causes. Each valid beat without sop
outside a TLP counts as one malformed drop. A FIFO overflow is seen, and the channel halts, when
the ingress reads the first word written after the lost beats.

A TLP that passes is stored whole and queued for its egress. TLPs of one channel are queued in
arrival order.

Ordering and egress selection
-----------------------------

Each egress has two queues: posted and completion TLPs in one, non-posted in the other, each in
queueing order. When it can start a TLP, the egress takes the non-posted head if that head was
queued before the other queue's head (or the other queue is empty), ``eg<j>_np_stall`` is low, and
fewer than two non-posted TLPs have been taken and not yet fully sent; otherwise it takes the
posted/completion head. So:

* TLPs from one ingress to one egress leave in arrival order, except that a posted or completion
  TLP may pass a non-posted one;
* a non-posted TLP never passes an older posted or completion TLP of the same pair;
* the order between TLPs of different ingress channels is free.

An egress takes up to six TLPs ahead of its pins. It sees ``np_stall`` through one register,
within two core cycles, which is less than the eight cycles from a pop to that TLP's first beat at
the pins; the limit of two below depends on this. At most two non-posted TLPs that the egress
had already taken can start at the pins after ``eg<j>_np_stall`` rises. The port must therefore raise ``np_stall`` while it can still take two
more non-posted TLPs.

Before a TLP's first read, the egress compares its payload with its own current ``MPS``. A TLP
over it is dropped there (counted, its space freed and its charge returned). With no contention
at the banks, the first beat of a TLP reaches the pins at most seven core cycles after its first
bank grant.

Throughput: an egress that holds stored TLPs and sees ready high moves a beat in about 75% of core
cycles (68% while all four egresses are busy), above its line rate of two beats in three cycles.
It keeps one read in flight per bank for seven cycles and starts each chunk at the bank of its
chunk number, so at a chunk boundary it may wait for a bank read within the last seven cycles. The
buffer as a whole takes four ingress channels at full rate with MPS-sized TLPs while every egress
is ready, at the default allotments from 256 to 2048 bytes, at 128 bytes with 15 posted headers a
channel and none of the other classes, and at 4096 bytes with 60 posted chunks a channel (headers
7/3/0, chunks 60/4/0).

Registers
---------

Addresses are byte offsets; accesses are 32 bits wide and aligned, and ``wstrb`` and ``*prot``
are ignored. An address not listed, and every bit not listed, reads 0 and ignores writes; every
response is OKAY. A read and
a write are handled one at a time; when both are offered in one cycle the write goes first.

.. list-table::
   :header-rows: 1
   :widths: 12 20 8 60

   * - offset
     - name
     - type
     - fields
   * - 0x000
     - ``ID``
     - RO
     - [31:16] 0x5042, [15:8] version 1, [7:0] NUM_BANKS
   * - 0x004
     - ``STATUS``
     - RO
     - [3:0] channel halted, [7:4] channel out of reset and flushed, and not halted, [8] core out of reset
   * - 0x008
     - ``IRQ_STATUS``
     - W1C
     - [3:0] channel halted, [7:4] uncorrectable read error at egress *j*, [11:8] ECRC error at
       egress *j*, [15:12] poisoned TLP at channel *i*
   * - 0x00C
     - ``IRQ_ENABLE``
     - RW
     - same bits; reset 0
   * - 0x010 + 4j
     - ``MPS<j>``
     - RW
     - [2:0] max payload of egress *j*: 0 = 128 B, 1 = 256, 2 = 512, 3 = 1024, 4 = 2048, 5 to 7
       = 4096; reset 2
   * - 0x020 + 4i
     - ``HDR_ALLOT<i>``
     - RW
     - [5:0] posted, [13:8] non-posted, [21:16] completion; reset 7, 3, 5
   * - 0x030 + 4i
     - ``CHUNK_ALLOT<i>``
     - RW
     - [8:0] posted, [18:10] non-posted, [28:20] completion; reset 30, 4, 30 at eight banks
   * - 0x040
     - ``ECC_INJECT``
     - RW
     - [0] single, [1] double, [3:2] channel; see below
   * - 0x100 + 0x20i + 4n
     - ``IN_COUNT<i>[n]``
     - RC
     - channel *i*: n = 0 TLPs stored, 1 MPS drops, 2 malformed drops, 3 aborts, 4 poisoned TLPs,
       5 halts
   * - 0x200 + 0x20j + 4n
     - ``OUT_COUNT<j>[n]``
     - RC
     - egress *j*: n = 0 TLPs sent, 1 MPS drops, 2 corrected beats, 3 nullified TLPs, 4 ECRC
       errors

Counters are 16 bits, read in bits 15:0, and stop at 0xFFFF. A write of any value clears one
(type RC: cleared by a write). The clear drops every event counted before the ``cfg_clk`` edge
that takes the write. An event in the two core cycles after that edge may be counted or lost, and
every later event is counted. A read returns the count at the edge that takes the read, with or
without the events of the two core cycles before that edge.

``IRQ_STATUS`` bits are set by their event and cleared by writing 1. An event in the cycle of
the clearing write keeps the bit set. ``cfg_rst_n`` clears ``IRQ_STATUS``; the counters belong
to the core and keep their counts through it.

Counting at the ingress: a poisoned TLP counts as poisoned a few cycles after it counts as
stored, so a read in between may see the one without the other.

Counting at the egress: a TLP counts as sent when its eop beat moves, nullified TLPs included, and
a nullified TLP is never counted as an ECRC error. A corrected beat, a nullified TLP and an ECRC
error are counted before the TLP's eop beat moves, at the latest as it moves.

``ECC_INJECT``: when bit 0 or bit 1 is set, the next payload beat that channel [3:2] writes into
a bank gets data bit 0 (single) or bits 0 and 1 (double, also when both bits are set) inverted
after its check bits are computed, and the block clears bits 1:0. A TLP dropped at its sop writes
no beat, so the error waits for the next one; a new write before the error is applied replaces
it. A single error is corrected at the egress and counted
there; a double error makes the egress set nullify on that TLP's eop.

Allotment and MPS changes take effect as described above. ``MPS`` changes apply to TLPs that the
ingress takes after the change is visible in the core and to egress pops after it; the order
against a TLP in flight is free.

Clock gating and test
---------------------

In functional mode ``test_mode`` and ``scan_en`` are 0. With ``test_mode`` at 1, ``cfg_clk`` is
replaced by ``core_clk``, so every core and configuration flop shifts on ``core_clk``; rx flops
shift on their own ``rx_fclk<i>``. Scan ports are in the RTL, with ``scan_out`` tied to 0; the
chains are stitched in the layout.
