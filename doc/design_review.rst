Design review
=============

The plan was reviewed against the requirements before design work, and again after the first
specification. Each row gives the failing case that was shown, its severity, the fix or the reason
for none, and the test or run that covers it. Bench runs are named by their ``+test`` plusarg
(``tb/pbuf_tb.sv``); unit benches are in ``tb/unit``. The last column says where the covering
test stands, with the commit it ran on.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 24 18 12

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - R1
     - The landing buffer and decode sat north of the banks, so the crossing to the east band needed
       a cycle of its own and grant to pin took eight cycles.
     - serious
     - Each egress unit is placed whole beside its pins; bank output to landing register is the only
       crossing on the read path.
     - egress unit bench assertion (every beat at G+7 without contention); placed timing of G+3 and
       G+4
     - unit bench passes; placed core_clk met at +10.8 ps with every G+3 and G+4 path inside it
       (route-06d, RTL 8db0d73)
   * - R2
     - A chain-walk read and an eop link write met on one link RAM row about once every 700 cycles
       with 512-byte TLPs; the register file returns an undefined row.
     - serious
     - The buffer manager holds the read for a cycle.
     - wrapper assertion on every macro; buffer manager unit bench (counts held reads); runs
       ``workload`` and ``mixed``
     - unit bench and both runs pass (RTL 8db0d73, CI at 84bab01)
   * - R3
     - Back-to-back two-beat TLPs on four channels overflow a FIFO after about 190 cycles with 32
       header credits.
     - serious
     - Header allotment of 15 per channel by default (specification, Appendix A).
     - run ``small``, with the bench's no-overflow assertion in every run
     - passes (RTL 8db0d73, CI at 84bab01)
   * - R4
     - A TLP whose last write waited at a busy bank was queued after a later, shorter TLP of the
       same channel.
     - serious
     - Records are issued in arrival order, each after its own writes were granted.
     - scoreboard order check in every run; run ``banks``
     - passes (RTL 8db0d73, CI at 84bab01)
   * - R5
     - With one queue per egress, a blocked memory read stops every posted TLP behind it.
     - serious
     - Two queues per egress, ``np_stall``, typed credits.
     - run ``order``
     - passes (RTL 8db0d73, CI at 84bab01)
   * - R6
     - Header and link RAMs did not fit between the bank rows and the keep-out.
     - serious
     - Buffer manager and its RAMs in the north strip west of the keep-out.
     - floorplan check script; placement run
     - check passes; placed (place-05)
   * - R7
     - One source point per bump gave 2.7% of static drop at 1.6 W/mm².
     - serious
     - Sources under each bump's pad footprint on the M9 straps; M8/M9 mesh sized from a drop
       analysis.
     - sign-off ``ir`` with the bump sources
     - sign-off ``ir`` with the bump sources of ``scripts/bump_sources.py`` passes: 0.88% on VDD
       (6.1 mV worst) and 0.87% on VSS on route-08 (signoff-04c, and the same in signoff-05);
       1.16% and 0.86% on route-05's layout (signoff-03a)
   * - R8
     - The divider on the balanced tree put ``cfg_clk`` insertion at about 510 ps against 450.
     - serious
     - Divider on an early tap; ``cfg_phase`` from a flop on the balanced tree.
     - insertion and skew script per domain at SS and FF
     - ``cfg_clk`` 328.0 ps and 4.4 ps of skew at SS, 195.5 ps and 3.5 ps at FF after routing
       (route-08, ``make clocks``)
   * - R9
     - The bank-count rule could pick five banks, which cannot carry line rate.
     - serious
     - The count is chosen among those whose workload run reaches line rate (six banks or more).
     - trial synthesis per bank count and workload run at the chosen count (runs/)
     - eight banks kept (synth-01)
   * - R10
     - With four banks the buffer never fills, so credits never slow the link and the FIFO
       overflows.
     - serious
     - A writer above the FIFO watermark is served ahead of readers.
     - run ``banks`` (full buffer); bank unit bench (urgent priority)
     - passes (RTL 8db0d73, CI at 84bab01)
   * - R11
     - A TLP dropped at sop for MPS returned no chunk credit; a TLP past its Length took chunks it
       was not charged for.
     - serious
     - Every drop returns exactly the charge from the header; allocation stops at the Length.
     - runs ``mps`` and ``errors`` with the credit check at the end
     - passes (RTL 8db0d73, CI at 84bab01)
   * - R12
     - Credit counts were wrong after ``core_rst_n`` or an ``rx<i>_rst_n`` alone.
     - serious
     - The link layer zeroes the counts; the block grants from the held charges up to the
       allotment.
     - runs ``core_reset`` and ``rx_reset`` with the credit check
     - passes (RTL 8db0d73, CI at 84bab01)
   * - R13
     - The divider stopped during core reset, so the AXI4-Lite slave was frozen mid-handshake.
     - serious
     - The divider is held only while both resets are asserted; clock-gate enables are forced on
       in reset.
     - runs ``core_reset`` and ``cfg_reset``, with an access in mid-reset and in the first cycle
       after
     - passes (RTL 8db0d73, CI at 84bab01)
   * - R14
     - TLPs stored under a 512-byte MPS left a port whose MPS was then lowered to 256.
     - serious
     - The egress rechecks the stored length against its MPS at pop.
     - run ``mps``; egress unit bench (MPS changes mid-run)
     - passes (RTL 8db0d73, CI at 84bab01)
   * - R15
     - SRAM hold would take about 21,000 buffers.
     - minor
     - SRAM clock pins clocked early; remaining buffers in the logic channels.
     - hold buffer count and fast-corner hold slack in runs/
     - 10,424 hold cells in all, 3,989 after the tree and 6,435 on the global routes, with the
       scan chains reordered by clock leaf; hold +9.5 ps or better at FF after routing, in func
       and shift (route-08)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 24 18 12

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - S1
     - A dropped TLP's chunk was reused at once while its old write still waited in a bank slot,
       and the late write overwrote the new owner's data without an ECC error.
     - serious
     - A dropped or flushed TLP's chunks are freed only after all its deposited writes were
       granted.
     - run ``errors`` (abort behind a held bank write with immediate reuse); ingress unit bench
     - run passes (RTL 8db0d73, CI at 84bab01)
   * - S2
     - After an ``rx<i>_rst_n`` the block granted the full allotment although stored TLPs still
       held part of it.
     - serious
     - Grants restart from the charges still held.
     - run ``rx_reset`` with egresses held; buffer manager unit bench
     - run and unit bench pass (RTL 8db0d73, CI at 84bab01)
   * - S3
     - An aborted TLP returned its credits and its replay returned them again.
     - serious
     - An aborted TLP returns nothing and its chunks stay with its channel; other drops return at
       an eop without abort.
     - run ``errors``
     - passes (RTL 8db0d73, CI at 84bab01)
   * - S4
     - ``np_stall`` rose after the egress had already taken a second non-posted TLP, which then
       blocked posted TLPs.
     - serious
     - At most two non-posted TLPs taken and not sent; the port raises ``np_stall`` while it can
       still take two.
     - run ``order``; egress unit bench
     - run and unit bench pass (RTL 8db0d73, CI at 84bab01)
   * - S5
     - An asynchronously asserted reset changed synchronous reset inputs inside their setup
       window.
     - serious
     - Two plain flops after each reset synchronizer, so assertion is timed too.
     - reset synchronizer unit bench; runs ``core_reset``, ``cfg_reset``, ``rx_reset``; timing of
       the reset paths in sign-off
     - unit bench and runs pass (RTL 8db0d73, CI at 84bab01); the reset paths are timed in
       sign-off's slack check, which passed on route-05's layout (signoff-02)
   * - S6
     - A TLP with a corrupt or lost header cannot have its charge computed.
     - serious
     - It returns nothing, raises the halt interrupt and the channel discards beats until its
       reset.
     - run ``errors``
     - passes (RTL 8db0d73, CI at 84bab01)

Found during verification
-------------------------

These faults were not in either review. The testbench, the unit benches or a model showed them,
and each now has its test.

.. list-table::
   :header-rows: 1
   :widths: 5 39 8 24 12 12

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - V1
     - A 4 KB TLP held its record until all 15 link entries had left one by one, the next sop waited
       52 cycles and the FIFO overflowed under legal credits (run ``mps``, seed 16).
     - serious
     - Link entries leave as each chunk fills.
     - run ``mps`` over seeds 1 to 30; ingress unit bench
     - passes (RTL 8db0d73, CI at 84bab01)
   * - V2
     - An aborted 4 KB TLP held the oldest record entry while its 16 chunks were freed, and a run of
       aborted TLPs (go-back-N replay) filled the drop queue, so the FIFO overflowed.
     - serious
     - Drop records and frees leave the record queue; a drop queue of 16 entries sized from the
       rates, and a chunk list of 32.
     - run ``small``; ingress unit bench phases at 100, 50 and 25% readies
     - passes (5da5f10)
   * - V3
     - A taken error injection that fell on a ``cfg_clk`` edge was missed by the register, because in
       simulation the divided clock rises after the core flops of the same edge.
     - minor
     - Core signals to the cfg side change only on core edges between ``cfg_clk`` edges.
     - run ``ecc``; register unit bench with a divided clock
     - passes (260a94a)
   * - V4
     - AXI4-Lite read data left from a core flop, so its 600 ps budget counted from the core edge
       between two ``cfg_clk`` edges.
     - minor
     - Read data leaves from a ``cfg_clk`` flop.
     - placed timing of ``cfg_clk``
     - +298.6 ps (place-09)
   * - V5
     - Murphi: a restart that set *outstanding* before a cut TLP's drop record landed would lose
       its credits for good, and a reset pulse shorter than the core's entry into reset could
       over-grant.
     - serious
     - The restart follows every record sent before it; the link layer ignores grants while the
       reset pin is low; reset pulses last at least eight cycles.
     - Murphi message model; run ``rx_reset``
     - model and run pass
   * - V6
     - Two-beat TLPs on channel 3, each aborted six times in a row (or twelve replayed go-back-N
       sixteen times), while channels 0 to 2 sent one- and two-beat TLPs at full rate: the aborted
       copies reuse their replay's credits, yet each took a record entry and a drop record at the
       buffer manager's shared record port, the sop step waited for an entry in 89 of 240 cycles,
       and the FIFO overflowed under legal credits. One- and three-beat aborted TLPs at line rate
       overflowed even on one channel alone.
     - serious
     - An aborted TLP is never charged and sends no record (charges move to the close, for TLPs
       that are stored or return their credits); one without chunks leaves nothing behind and a
       one-beat one makes no token; a record-bearing close waits for the next entry, so a sop never
       waits; a TLP of three beats or more takes its first chunk in its sop step.
     - run ``small`` (two-beat storm on channel 3; one- to four-beat storm on all channels);
       ingress unit bench
     - run fails before the fix (channel 3 halted), passes after; mutants 26 of 30
   * - V7
     - ``cfg_rst_n`` released at power-up with or before ``core_rst_n``: the cfg reset synchronizer's
       plain flops kept their power-up values while the divider held ``cfg_clk``, ``irq_register``
       loaded a power-up interrupt request, and ``irq`` was high for one ``cfg_clk`` period inside
       the slave's reset.
     - minor
     - ``irq`` is masked by ``cfg_reset`` as well as by the early reset, as the AXI4-Lite ready and
       valid outputs are.
     - CSR unit bench (release from power-up); four-state power-up, which judges held outputs until
       the fourth edge of each domain after its pin rises
     - both fail before the fix, pass after
   * - V8
     - With the buffer full but for one chunk, 100 aborted three-beat copies at line rate: each took
       that chunk, which came back by the drop and free queues about 15 cycles later, and the
       channel halted on a FIFO overflow after 25 copies.
     - serious
     - A drop that returns no credits keeps its chunks for its channel's next TLPs.
     - run ``small`` (aborted copies into a full buffer, one channel and all four); ingress unit bench
     - run fails before the fix (channel halted after 25 copies), passes after
   * - V9
     - Allotment moved at run time from one channel to the other three: each channel was granted
       against its own allotment only, the lowered channel still held 200 chunks, the same space
       was granted again and the lowered channel's FIFO overflowed without a halt.
     - serious
     - ``pbuf_bm_credit_limit`` keeps the credits outstanding over all channels within 128 headers
       and 32 × ``NUM_BANKS`` chunks.
     - run ``banks`` (allotment moved); buffer manager unit bench
     - both fail before the fix (257 chunks outstanding over all channels), pass after
   * - V10
     - Four channels of five-beat writes at MPS 128: the chain walk took one TLP at a time with one
       link read in flight, about nine cycles a one-chunk TLP, and the links reached 82% of line rate.
     - serious
     - The walk starts the next TLP once the last read of the one before has gone out, with several
       reads in flight; the pop keeps six TLP contexts in place of four.
     - run ``workload`` (five-beat TLPs, 15 posted headers); egress unit bench
     - run fails before the fix (81.8%), reaches 100.0% after
   * - V11
     - The hand-off LEF obstructed every layer over the whole outline, the keep-out for the chip's
       monitor included.
     - serious
     - The abstract leaves the keep-out open on every layer and gives the outline less the keep-out
       on the overlap layer.
     - ``make handoff`` (LEF check); ``make abstract-faults``
     - check fails on the old abstract, passes on the new
   * - V12
     - Every link left with 8 chunk credits (32 chunks free), then 30 aborted copies on each channel
       whose failed LCRC left any Fmt, Type and Length, 3 to 130 beats long, ahead of a three-beat
       replay: each copy took chunks up to its header's charge, and kept them for the next, so the
       channels held every free chunk between them, each waited in mid-copy for a chunk, and one
       to four replays were lost with no halt. With one credit left on each link, all four hung.
     - serious
     - A TLP whose charge is more than the chunk credits that its link holds, over all classes,
       takes no chunk; one that ends whole and without abort halts the channel.
     - run ``small`` (damaged copies with 8 and with 1 credit left); run ``errors`` (a whole TLP
       beyond the credits)
     - both fail before the fix (replays lost, 5 to 29 of 30 copies counted; the TLP beyond the
       credits stored), pass after

Surviving mutants
~~~~~~~~~~~~~~~~~

Sign-off's mutant check in signoff-10 (07e9b3d, RTL d05587b) leaves seven mutants alive: 26 of 30
caught over all modules and 17 of 20 in control logic (one of them proved equivalent), against bars
of 85% and 70%. The check runs the block's testbench and no unit bench, so a mutant that only a
unit bench catches still survives there. Draws are numbered as in the check's ``mutants.csv``. The
traces below (each mutant in a copy of the RTL, the twelve runs repeated with a trace of every
output in every cycle, started like the check's runs with all flops at one) were taken at
signoff-05 on RTL 8db0d73, where the same mutants were drawn under other numbers; they were not
repeated on the later RTL, whose ingress record also keeps the chunks of drops. The unit bench
results of 103, 107 and 108 are from copies of the RTL of d05587b with each mutant. Draw 109,
``head_ready && head_kept`` stuck at 1 in ``keep_free``, is caught by run ``small`` (the case of
3911270, each channel reset amid aborted copies that follow a long stored TLP). Draw 11 of an
earlier RTL, the header limit's sum with bit 4 stuck at 0, survived signoff-08 and is caught by the
header allotment move at the end of run ``banks`` since.

.. list-table::
   :header-rows: 1
   :widths: 5 20 37 16 22

   * - draw
     - mutant
     - at the ports over the twelve runs
     - test that fails on it
     - result
   * - 0
     - ``pbuf_ingress_record`` line 334, channel 3: bit 1 of ``free_index`` stuck at 0 where it
       selects ``drop_occupied`` for ``head_dropped``
     - Identical in all twelve runs. The drop queue fills from entry 0, so the entry read instead
       is occupied whenever the right one is. The two differ only when no drop has a chunk left
       to free (index 15) while 14 or 15 drops wait to leave, and then the list head can be held
       at one entry until a drop leaves, another is queued or a TLP opens. Nothing is freed in
       that time anyway, and link entries and records go on. We found no legal sequence that
       makes the hold show at a port, but the check could not prove it harmless either.
     - none
     - survives; kept listed as equivalent at the ports, not proved
   * - 15
     - ``pbuf_csr`` line 282: the core phase inverted as the enable of ``irq_request``
     - ``irq`` rises one ``cfg_clk`` cycle earlier after an event (runs ``axi`` from 413 ns and
       ``ecc`` from 1545 ns); its falls and every other output are identical. The interface gives
       ``irq`` as a level and states no latency, so the testbench can not fail it.
     - register unit bench, whose model follows the ``irq`` path cycle by cycle
     - unit bench fails on it (``irq 1, expected 0`` at 912.087 ns) and passes on the RTL;
       survives the check
   * - 21
     - ``pbuf_egress_issue`` line 220, egress 1: ``busy`` stuck at 1
     - Identical in all twelve runs. Its only load is the enable of the egress clock gate, so
       the egress clock never stops. The unit's registers hold while it is idle, so the extra
       edges change no output, as the traces bear out; the check's proof did not decide it.
       Power only.
     - egress unit bench: the gated clock must stop while the unit is idle
     - unit bench fails on it (``reset: gated clock ran 20 edges while idle``, cycle 33) and
       passes on the RTL; survives the check, which measures no power
   * - 27
     - ``pbuf_bm_ready_arbiter`` line 30, done arbiter: bit 1 of ``~ready_last`` stuck at 1
     - Egress 1 counts as waiting again right after its ready, so the buffer manager can take
       its done record ahead of another egress's waiting one. Credit grants then come in another
       order and cycle in ten runs (``errors`` and ``mps`` identical), and every run passes. The
       interface leaves free the order of credits freed by different egresses.
     - ready arbiter unit bench: a sender that holds an item with no ready since goes first
       (the mutant is also kept as its fault case, ``tests/cases/arbiter_fault``)
     - unit bench fails on it (``ready 0010 while sender(s) 0100 held items with no ready
       since``, cycle 12007) and passes on the RTL; survives the check
   * - 103
     - ``pbuf_egress_format`` line 128, egress 1: ``stage_valid`` stuck at 1 in ``!stage_valid``
       of ``beat_ready``
     - The format stage takes a beat only while the skid buffer is empty, not also while the
       stage itself is empty, so after backpressure the egress holds one beat fewer and leaves a
       cycle without a beat while ready is high (``eg<j>_valid`` differs in runs ``banks``,
       ``core_reset``, ``mixed``, ``order`` and ``small``), and every run still passes its
       checks of data, frames and order. The interface allows cycles without a beat while ready
       is high, also inside a TLP.
     - none; a test would have to ask for more than the interface does
     - survives; kept listed
   * - 107
     - ``pbuf_ingress_record`` line 466, channel 2: ``occupied[e] && linking[e]`` stuck at 0 in
       ``older_linking`` of ``link_end``
     - Equivalent. A taken link entry may now end any linking record whose last entry it is,
       not only the oldest one. Linking records own separate runs of the chunk list, which holds
       at most 32 of the 64 pointer values, and link entries are taken in list order, so the
       taken entry is the last one of at most one linking record, and every older record has
       already ended. ``link_end`` and every output are unchanged, and the traces are identical.
     - none can fail on it
     - survives; kept listed as equivalent
   * - 108
     - ``pbuf_ingress_record`` line 444, channel 2: ``free_push_at[2]`` stuck at 0 as the load of
       ``free_queue_last``
     - Identical in all twelve runs. The third free-queue entry never takes its chunk's last
       flag and keeps its start value. Started at one, as in the check, every chunk that passes
       through that entry counts as a drop's last, so a drop record can leave before its last
       free and return its credits a few cycles early, which the interface allows for a
       malformed TLP (its charge comes back at its eop). A directed sequence of long malformed
       and aborted TLPs on all four channels showed the grants six cycles early and passed.
       Started at zero, the last free is never seen and the drop's credits never come back, and
       run ``small`` stops with no TLP leaving for 5 us.
     - ingress unit bench: a drop record follows the drop's last free
     - unit bench fails on it (``free of chunk 0, which the ingress does not own``, cycle 6257,
       on a copy of d05587b) and passes on the RTL; survives the check only through its start
       value

An earlier survivor, the chunk list's free-map bit 40 stuck at 0, had lived through a fill of all
256 chunks, because a held egress reads ahead and frees chunks before any credit comes back. The
fill now leaves no chunk of room and catches it.

Review of the first full pass
-----------------------------

A reading of the repository at ab02793, after the first SIGNOFF PASS (signoff-05), found eight
points. Each has its run or test here.

.. list-table::
   :header-rows: 1
   :widths: 6 34 40 20

   * - item
     - finding
     - result
     - run or test
   * - F1
     - The README said "not signed off" beside a table row of SIGNOFF PASS, and the passing run
       had been started by hand on a layout of ``make final``, not through ``make signoff`` from a
       clean checkout.
     - The README gives one verdict, from ``make signoff`` in a clean checkout: on the mended
       RTL, 07e9b3d, SIGNOFF PASS with 29 checks passed and the die area goal judged; that run
       wrote runs/signoff.csv. Release 1.0 had passed the same way (signoff-07) and with the
       release bars from a clean checkout of 94e26b6 and an empty build folder.
     - signoff-10; signoff-07, release-1.0
   * - F2
     - No ECO stage; every repair after routing sat in the route stage.
     - ``flow/eco.tcl`` (``make eco``) repairs the routed database on extracted wires at SS, TT and
       FF in both modes with margins, routes and extracts again, and lists what it changed. Run on
       its own output it changes nothing.
     - eco-01
   * - F3
     - The two worst setup paths at SS, cfg_clk into core_clk, carried about 100 ps of hold cells.
     - The cells came from hold repair with a 10 ps margin on global routes, which priced a core_clk
       leaf 31 ps late at FF, over an RVT divider branch that left cfg_clk 38 ps ahead of core_clk
       at FF. The branch is now SLVT and hold repair on global routes mends misses only: 2,167 fewer
       hold cells, and sign-off reads these paths at +11.1 ps (was +0.1 ps).
     - eco-01, signoff-06a
   * - F4
     - Setup repair stopped at zero slack, so closure rested on two extractions agreeing within 1 ps.
     - The ECO stage aims at +5 ps setup and +8 ps hold. It read the constraints, which pick the
       register that port budgets count from, before it extracted the wires, where sign-off picks
       that register on extracted wires. So sign-off read input ports worse than the flow: 4.5 ps
       on eco-01 (+0.9 ps on ``eg2_ready``), 10.4 ps on cts-04's first ECO (-4.3 ps on
       ``eg3_ready``). The stage now extracts before it reads the constraints; on cts-04's second
       ECO the flow saw that path at -6.9 ps, repaired it to +5.8 ps, and sign-off's slack check
       read setup +8.1 ps and hold +9.6 ps over all modes and corners.
     - signoff-06a, signoff-07, cts-04
   * - F5
     - Seven mutants survived with no better test.
     - Unit benches fail on four (15, 20, 26 and 107); sign-off's mutant check runs the block's
       testbench, not the unit benches, so its score stays. The other three change nothing that the
       interface forbids, as the surviving-mutants table argues output by output.
     - mutants run at 8986269, 26 of 30 and 17 of 20; open
   * - F6
     - No planted fault, so sign-off's faults check was not applicable.
     - Sixteen ``[[fault]]`` entries plant faults for the scan flush, the reset simulation, the
       clock, capture-skew and SLVT checks, the floorplan and scan check and the route check.
       A reorder of two flops inside one chain is not caught by the scan flush.
     - signoff-06b, faults 16 of 16
   * - F7
     - The specification still gave about 126,000 cells.
     - The specification gives 148,072 cells and 48,914 flops at the freeze, with a table by unit
       from a counting synthesis that keeps the units (``make unit-sizes``, 147,679 cells).
     - ``make unit-sizes``
   * - F8
     - Two run records named the equivalence program.
     - They speak of the equivalence check.
     - runs ci-03 and ci-04
