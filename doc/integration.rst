NANDED-PBUF integration notes
=============================

NANDED-PBUF is the payload buffer of one station. Seen from the station top it is a hard block of
256.986 × 411.210 um with its pins on three edges: the four ingress channels on the west edge, the
four egress channels on the east edge, and configuration, clock, reset and test pins on the south
edge. It takes ``core_clk`` and one forwarded ``rx_fclk`` per channel from the top, makes
``cfg_clk`` itself, and draws its supply from its M9 straps. What its ports and registers do is in
*NANDED-PBUF interface*. The budgets and limits quoted here are the specification's.

The figures below come from the layout of signoff-10 (RTL d05587b, flow 07e9b3d, the ECO stage's
database), which keeps route-08's outline and pins, and from the sign-off run signoff-10 on it.
Each table names its run. They are kept in the tables so that a
later layout can replace them in one place.

Outline and orientation
-----------------------

The block is drawn at R0 with its origin at the south-west corner. Die and core are the same
rectangle, so the pins sit on the die edge. The north edge has no pins. A square keep-out at the
north-east corner belongs to the chip's process and thermal monitor: the block has no cell, pin or
metal of any layer there. A top that mirrors or rotates the
block moves the keep-out and the pin sides with it, so the orientation follows from where the
monitor stands.

.. list-table:: Outline (route-08)
   :header-rows: 1
   :widths: 40 60

   * - item
     - value
   * - die and core
     - 256.986 × 411.210 um (105,675 um²), 1.6:1, origin at the south-west corner
   * - keep-out
     - 82.35 um square, from (174.636, 328.860) to (256.986, 411.210) um
   * - placement grid
     - site 0.054 um, row 0.270 um; the die is 4,759 sites wide and 1,523 rows high
   * - memories inside
     - 44 (24 fakeregfile_32x46, 8 fakeram7_256x256, 8 fakeram7_256x32, 4 fakeregfile_128x64)
   * - standard cells
     - 187,720 after layout (155,532 synthesized), with 13,121 taps, 138,022 decap and 94,585
       filler cells

Layers
~~~~~~

Signals route on M2 to M7, with M1 only for the ways into cell pins, and clock trees on M4 to M7.
Power uses M1 and M2 rails, M5 and M6 straps, M7 straps, and an M8/M9 mesh. Every layer from M1
to M9 is in use over the whole outline outside the keep-out, so the top has no routing resource
over the block, and the LEF abstract blocks each layer there and leaves the keep-out open.

Pins
----

Signal pins lie on every second routing track of their layer: the west and east pins on M4 at a
0.096 um step (shapes of 0.084 × 0.024 um), the south pins on M5 at 0.096 um or M7 at 0.128 um
(0.024 × 0.084 um and 0.032 × 0.069 um). The south pins skip the spans of the M5 and M7 supply
straps that reach the south edge. Positions are along the edge, from the south end for the west
and east edges and from the west end for the south edge.

.. list-table:: Pins by side (route-08, final DEF)
   :header-rows: 1
   :widths: 10 8 8 44 30

   * - side
     - layer
     - pins
     - contents, in order along the edge
     - span (um)
   * - west
     - M4
     - 1,120
     - four groups of 280, channel 0 south, each with ``rx<i>_data[0:127]``,
       ``rx<i>_frame[0:7]``, ``rx_fclk<i>``, ``rx<i>_rst_n``, ``rx<i>_frame[8:15]``,
       ``rx<i>_data[128:255]``, ``fc<i>_hdr_grant[0:2]``, ``fc<i>_chunk_grant[0:2]``
     - 37.356 to 64.140, 133.356 to 160.140, 236.652 to 263.436, 339.276 to 366.060
   * - east
     - M4
     - 1,100
     - four groups of 275, egress 0 south, each with ``eg<j>_data[0:255]``,
       ``eg<j>_frame[0:15]``, ``eg<j>_valid``, ``eg<j>_ready``, ``eg<j>_np_stall``
     - 29.772 to 56.076, 128.076 to 154.380, 199.884 to 226.188, 272.268 to 298.572
   * - south
     - M5, M7
     - 114
     - AXI4-Lite slave (``s_axil_*``, 112 pins), ``irq``, ``cfg_rst_n``
     - 38.604 to 107.280
   * - south
     - M5
     - 5
     - ``test_mode``, ``core_rst_n``, ``core_clk``, ``cfg_phase``, ``scan_en``
     - 115.692 to 116.076
   * - south
     - M5, M7
     - 64
     - ``scan_in[k]`` and ``scan_out[k]`` beside each other under the flops of chain *k*, with
       chains 0 to 3 under the west band and 4 to 31 in order across the edge
     - 0.780 to 247.884

Each channel's forwarded clock sits in the middle of its group, so that its bits lie within about
13.5 um on either side of it. The egress pins end 30 um below the keep-out.

Supply
------

The supply pins are the block's vertical M9 straps, 1.6 um wide and 5.4 um apart for each net:
48 VSS straps centred at *x* = 1.0 + 5.4 *k* um and 47 VDD straps at *x* = 3.7 + 5.4 *k* um. They
run the full height, except the 31 from *x* = 173 um east, which end 1 um below the keep-out, at
*y* = 327.86 um.

The station feeds the straps through bumps on a 50 um pitch for each rail, with the VSS array half
a pitch off the VDD one in *x* and *y*. The drop analysis takes as sources the grid's M9 nodes
under each bump's 16 um pad (``scripts/bump_sources.py``, written into the sign-off
configuration's power table). No document places the array over the block, so the analysis
assumes the first VDD bump at (12.5, 12.5) um from the block's origin and leaves out every bump
whose pad would touch the keep-out, which gives 39 VDD and 36 VSS bumps. A top that puts its bumps
elsewhere over the block must run the analysis again with their real places.

The static IR-drop limit of 2% per rail covers the whole path from the bump to the cells. Since
the drops of the levels add, the top must hold its own share, from the bump down to the block's M9
straps, within what the block leaves:

.. list-table:: Static drop per rail (signoff-10)
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - VDD
     - VSS
     - source
   * - limit for both levels
     - 2%
     - 2%
     - specification
   * - drop inside the block
     - 0.966% (6.76 mV)
     - 1.045% (7.32 mV)
     - signoff-10, ``ir``
   * - left for the top
     - 1.034%
     - 0.955%
     - difference
   * - sources
     - 351 points under 39 bumps
     - 324 points under 36 bumps
     - signoff-10

The block drew 206.5 mW in that run (sign-off's ``power`` check on the configuration's corner and
workload). The memories count at the specification's figures (5 mW per 256x256, 1.5 mW per
128x64, 1.2 mW per 256x32 and 0.6 mW per 32x46), so the power and the drop are estimates.

Clocks
------

``core_clk`` enters at the middle of the south edge and a balanced trunk carries it north. Every
port budget of the block counts from the mean clock arrival at the block's registers, not from the
pin. So the top balances its own interface flops (link layer, egress ports, AXI4-Lite master) to the
block's ``core_clk`` pin plus that mean arrival, as if the pin were a sink that lies this much
deeper. For example, at SS the top's flop that drives ``eg0_ready`` should see its ``core_clk`` edge
about 341.9 ps after the edge reaches the block's ``core_clk`` pin, and then has 330 ps from that
edge to the pin. The Liberty abstracts are written with the propagated clock trees, so their arcs
count from the clock pins with the trees inside. The ratio of SS to FF insertion inside the block
need not match the top's tree, and the difference at FF comes out of the hold margin at the
interfaces, so the top must check hold at FF with the abstract. Inside the block, the least hold
slack is +3.6 ps at FF in sign-off's extraction (signoff-13, from
``g_bank[4].u_bank.last_grant[3]`` into ``g_bank[0].u_bank.done[3]``).
A flat run of the top, with its own wires at the block's pins and its own clock arrival at the
``core_clk`` pin, can read that margin smaller than the block alone, so the top's flat timing at FF
should include the block's internal hold paths, not only its ports.

.. list-table:: Clock arrival at the registers (signoff-10, ``make clocks``, flow's extraction)
   :header-rows: 1
   :widths: 22 10 18 16 14 20

   * - clock
     - corner
     - insertion
     - mean
     - skew
     - limit
   * - ``core_clk``
     - SS
     - 375.0 ps
     - 341.9 ps
     - 52.7 ps
     - insertion 380 ps, skew 60 ps
   * - ``core_clk``
     - FF
     - 263.5 ps
     - 231.4 ps
     - 47.2 ps
     -
   * - ``cfg_clk``
     - SS
     - 325.2 ps
     - 322.5 ps
     - 10.3 ps
     - insertion 450 ps, skew 60 ps
   * - ``cfg_clk``
     - FF
     - 208.1 ps
     - 205.1 ps
     - 10.6 ps
     -
   * - ``rx_fclk0`` to ``rx_fclk3``
     - SS
     - 80.8 to 95.6 ps
     - 80.0 to 94.1 ps
     - 4.3 ps or less
     - insertion 380 ps, skew 60 ps
   * - ``rx_fclk0`` to ``rx_fclk3``
     - FF
     - 52.1 to 61.8 ps
     - 51.2 to 60.2 ps
     - 5.2 ps or less
     -

Each register's arrival is taken midway between its early and late value. Insertion is the
latest of these, skew the spread between the latest and the earliest. ``cfg_clk`` counts from the
``core_clk`` pin, like ``core_clk`` itself.

``cfg_clk`` is ``core_clk`` divided by two on the block. The divider flop hangs on an early tap of
the core tree, so that ``cfg_clk`` reaches its registers close to the core registers' mean
arrival (19 ps earlier at SS, 26 ps at FF). The divider flop, its buffer and the test multiplexer are SLVT cells like the tree's, so that this lead changes little between corners. The top never sees ``cfg_clk`` itself. It gets
``cfg_phase``, a ``core_clk`` output that is high in each core cycle that ends on a rising edge of
``cfg_clk``, and stays high while the divider is held at power-up. The divider is held only while
both ``core_rst_n`` and ``cfg_rst_n`` are low, so ``cfg_clk`` runs through either reset alone.

Each ``rx_fclk<i>`` is forwarded with its channel's data from the PHY and is asynchronous to every
other clock. The top must not put it on a balanced tree. It should route it like one more bit of
its group, to keep the data window at the block's pins:

.. list-table:: Ingress window (specification; signoff-10)
   :header-rows: 1
   :widths: 40 60

   * - figure
     - value
   * - data and frame bits at the pins
     - stable from 330 ps before to 330 ps after the rising edge of ``rx_fclk<i>`` at its pin
   * - each bit's pin-to-capture delay against its clock's, SS and FF
     - within ±120 ps
   * - measured midway (``make clocks``)
     - −64.2 to −6.8 ps at SS, −45.9 to −13.1 ps at FF
   * - measured, early data on late clock and late data on early clock (``make capture-skew``)
     - −75.4 to +5.2 ps at SS, −51.5 to −5.8 ps at FF

The window is counted at the block's pins, so the skew that the top's routes add between a bit
and its clock comes out of the PHY's window, not the block's.

Port timing
-----------

Every port is timed with a BUFx4 driving it and 5 fF of load. Budgets count from the mean clock
arrival at the block's registers, except the ingress in mode ``func``, which counts from its
clock pin.

.. list-table:: Port budgets (specification)
   :header-rows: 1
   :widths: 30 16 54

   * - ports
     - clock
     - budget outside the block
   * - ``rx<i>_data``, ``rx<i>_frame``
     - ``rx_fclk<i>``
     - input delay 330 to 670 ps from the clock pin (the window above)
   * - ``eg<j>_data``, ``eg<j>_frame``, ``eg<j>_valid``
     - ``core_clk``
     - output delay 0 to 300 ps
   * - ``eg<j>_ready``, ``eg<j>_np_stall``
     - ``core_clk``
     - input delay 0 to 330 ps
   * - ``fc<i>_hdr_grant``, ``fc<i>_chunk_grant``, ``cfg_phase``
     - ``core_clk``
     - output delay 0 to 300 ps
   * - ``s_axil_*`` inputs
     - ``cfg_clk``
     - input delay 0 to 600 ps
   * - ``s_axil_*`` outputs, ``irq``
     - ``cfg_clk``
     - output delay 0 to 600 ps
   * - ``scan_in``, ``scan_out``
     - the chain's clock
     - 0 to 300 ps in ``func``, 0 to 2.0 ns in ``shift``
   * - ``test_mode``, ``scan_en``
     - ``core_clk``
     - input delay 0 to 330 ps, held by case analysis in both modes
   * - reset pins
     -
     - asynchronous, with at most 600 ps inside the block to the synchronizers and no hold check

AXI4-Lite
~~~~~~~~~

The slave runs on ``cfg_clk`` at 750 MHz, a period of 1,333.3 ps. Its budgets leave 600 ps of each
cycle to the top on each side of the pins. The top's master must bring its outputs to the block's
inputs within 600 ps of the ``cfg_clk`` edge and must not change them before that edge, and it gets
the block's outputs 600 ps before the next edge. A master on ``core_clk`` changes its outputs and
samples the block's only at the core edges that end a cycle with ``cfg_phase`` high. Its paths to
and from the block then span two core cycles, and the top's constraints give them a multicycle of
two for setup and one for hold.

Resets
------

Each of the six reset pins (``core_rst_n``, ``cfg_rst_n``, ``rx0_rst_n`` to ``rx3_rst_n``) is
active low and asserted asynchronously. Inside the block each passes through a reset synchronizer
of its own clock. The logic of a domain enters reset at the second rising edge of its clock after
the pin falls and leaves it within five edges after the pin rises. A pin must stay low for at
least eight cycles of the slowest clock of the domains it resets.

At power-up both ``core_rst_n`` and ``cfg_rst_n`` are low. ``cfg_clk`` is then held low and
``cfg_phase`` high, and the AXI4-Lite ready and valid outputs and ``irq`` are 0 without any clock
edge. The interface sets no order for releasing the pins. A channel's write side runs only when
both ``rx<i>_rst_n`` and ``core_rst_n`` are high, and the channel takes beats only from its first
credit grant after its reset. The link layer sends nothing before that grant, since it holds no
credits, and it ignores grants while the channel's reset pin is low.

Each domain's reset alone does this (*NANDED-PBUF interface*, Resets and the credit restart):

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - pin
     - what is reset
     - what the top sees
   * - ``core_rst_n``
     - the core side, the buffer, queues, credit counts and counters; every channel's capture and
       FIFO write side
     - Stored TLPs are lost, and egress valid and the credit grants stay low. The AXI4-Lite slave
       keeps answering. After the release every channel is granted its whole allotment.
   * - ``cfg_rst_n``
     - AXI4-Lite slave, configuration registers, interrupt status
     - AXI4-Lite ready and valid outputs and ``irq`` are 0 from the fall of the pin. Traffic goes
       on with the registers' reset values.
   * - ``rx<i>_rst_n``
     - channel *i*'s capture flops and FIFO write side, and a flush of its core side
     - Channel *i*'s TLP in progress is dropped without credits. Its grants stop within four core
       cycles and restart from the charges still held.

Scan
----

The block has 32 scan chains, stitched by location after the first placement. Mode ``shift``
holds ``test_mode`` and ``scan_en`` at 1 and clocks ``core_clk`` and every ``rx_fclk`` from its
pin at 200 MHz (5.0 ns). ``test_mode`` at 1 replaces ``cfg_clk`` by ``core_clk``, so the
configuration flops shift on ``core_clk``. In mode ``func`` both pins are 0, and every
``scan_out`` is 0.

.. list-table:: Scan chains (signoff-10's stitching)
   :header-rows: 1
   :widths: 20 30 50

   * - chains
     - clock in ``shift``
     - flops each
   * - 0 to 3
     - ``rx_fclk0`` to ``rx_fclk3``
     - 301
   * - 4 to 31
     - ``core_clk``
     - 1,781 or 1,782

Reset synchronizer flops are on no chain, and no chain ends on a synchronizer's first stage. Only
shift is constrained and signed off. A capture mode with ``scan_en`` low and ``test_mode`` high
has no constraints of its own and was not timed.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff/`` from the layout, one session of the
layout tool at a time, and then checks the abstracts. None of the views is committed. Each is
rebuilt from a clean checkout by ``make handoff``, which first makes whatever it reads: the layout
that ``LAYOUT`` names (the ECO stage's database) and the filled GDS of ``make final``.

.. list-table::
   :header-rows: 1
   :widths: 24 34 42

   * - view
     - file
     - corner and mode
   * - layout database and DEF
     - ``nanded_pbuf.odb``, ``nanded_pbuf.def``
     - the layout, linked
   * - GDS
     - ``nanded_pbuf.gds``
     - the final stage's GDS, merged with the cells' and memories' layouts and filled, linked
   * - LEF abstract
     - ``nanded_pbuf.lef``
     - the bounding rectangle as SIZE, pins on their layers, the M9 supply pins, and every layer
       in use blocked over the outline less the keep-out, which is open on every layer. The
       L-shaped outline is drawn on the overlap layer (``LAYER OVERLAP``). The kit's technology
       LEF has that layer commented out, so a top that wants the outline for overlap checks
       defines an overlap layer; a reader without one skips those shapes with a warning
   * - Liberty abstracts
     - ``nanded_pbuf_func_ss.lib``, ``nanded_pbuf_func_tt.lib``, ``nanded_pbuf_func_ff.lib``,
       ``nanded_pbuf_shift_ss.lib``, ``nanded_pbuf_shift_ff.lib``
     - ``func`` at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C), and ``shift`` at SS
       and FF, each written in a session that loads one corner only
   * - netlists
     - ``nanded_pbuf.v``, ``nanded_pbuf_supplies.v``
     - without and with supply pins, with taps, decaps and fill left out
   * - parasitics
     - ``nanded_pbuf_ss.spef``, ``nanded_pbuf_tt.spef``, ``nanded_pbuf_ff.spef``
     - one per corner, extracted from the layout's DEF as sign-off extracts it, all from the
       kit's single set of extraction rules
   * - constraints
     - ``nanded_pbuf_func.sdc``, ``nanded_pbuf_shift.sdc``
     - each mode in one file with nothing read from outside: clocks, the generated ``cfg_clk``,
       case analysis, port budgets and exceptions with their reasons, and for each clock the
       register clock pin nearest its mean arrival, from which the budgets count

The check after the views times sampled ports of every interface twice at each corner and mode,
on the abstract and on the flat netlist with its SPEF. It fails where the abstract's setup, hold
or clock-to-output is more than 2 ps optimistic or more than 15 ps pessimistic against the flat
figure (``ABSTRACT_TOLERANCE`` and ``ABSTRACT_PESSIMISM`` in the Makefile). The check also
holds the port names of every view to the netlist, and the LEF's outline, pins and obstructions to
the layout. ``make abstract-views`` in CI writes the view of a small stand-in whose gates take one
net at several inputs with the same script, and checks it the same way.

Each Liberty abstract is written in a session that loads one corner only, since with several
corners loaded the fast figures took slow values. They are written from constraints without the
driving cells, so that the top's own drivers count, and with the inputs of a gate that share a net
timed one at a time, each by its own arc, as OpenSTA and sign-off time them (the layout tool's
default differs; tool notes, ECO stage).

Every input that a mode holds by case analysis and that enters a cell still switching in that mode
has a buffer of its own beside it: ``test_mode`` at B of the 32 scan-out gates and at A2 and B2 of
the cfg_clk test multiplexer. OpenSTA counts a held input's slew into its cell's output slew, and
``test_mode``, which no mode times, reached those cells with up to 300 ps of slew at SS before the
buffers; a timer that leaves held inputs out read the scan outputs up to 3.2 ps earlier.

What rests on estimates
~~~~~~~~~~~~~~~~~~~~~~~

The four memories have typical timing views only. Their timing at SS and FF is derated from them
(±10% on their own delays, against ±5% on the rest), so every timing figure on a path through a
memory is an estimate, in the SS and FF abstracts as in the sign-off reports. That includes the
internal slack that the abstracts take as met. The power and the drop count the memories at the
specification's figures rather than from their views, so they are estimates too. The kit has one
set of extraction rules, so the three SPEF files hold the same wires, and no view is timed with
minimum or maximum wire parasitics.

What was run
------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - check
     - run and result
   * - outline, pins and supply straps
     - route-08 (RTL 8db0d73, flow 137d78d); every layout since keeps its floorplan
   * - clocks, ingress window, scan chains
     - signoff-10's layout (RTL d05587b, flow 07e9b3d): ``make clocks`` and ``make scan-flush`` in
       that run; cts-05 gave the same clock figures on the same database
   * - sign-off
     - signoff-13: ``make signoff`` from a clean checkout of bc8c6ef (route-10's layout), SIGNOFF
       PASS with 29 checks passed (func setup +8.0 ps at SS, hold +3.6 ps at FF; drop 0.94% VDD,
       1.05% VSS). The clock, drop, ingress and scan tables above are signoff-10's, on the same
       clock tree (cts-05); signoff-13 read core_clk 375.4 ps SS and 262.8 ps FF
   * - release 1.0
     - release-1.0: ``make release`` from a clean checkout of 94e26b6, SIGNOFF PASS with the release
       bars and ``make handoff`` passed, on release 1.0's own layout. ``make release`` has not
       been run on the mended design
   * - per-bit capture skew
     - ``make capture-skew`` in signoff-10: all 1,088 bits within ±120 ps, -75.4 to +5.2 ps at SS
       and -51.5 to -5.8 ps at FF (runs/capture-skew-signoff-10.tsv)
   * - ``make handoff`` and the check of the abstracts against flat timing
     - ``make handoff`` at bc8c6ef on route-10's layout, the layout of signoff-13 (exit status 0):
       every view written, the 12 view and LEF checks passed, and all 1,216 timing figures within
       their bounds. The agreement runs from -0.19 to +0.83 ps (func SS), -0.14 to +0.87 ps (func
       TT), -0.15 to +0.38 ps (func FF), -0.35 to +0.75 ps (shift SS) and -0.21 to +0.40 ps (shift
       FF), positive where the abstract is pessimistic. 18 sampled ports have no timed path on
       either side in ``func`` and 14 in ``shift`` (the ``s_axil`` address bits below 4-byte
       alignment, ``*prot`` and ``wstrb``, which the interface ignores, ``wdata[31]`` above the
       widest register, the constant OKAY responses, and ``scan_out`` in ``func``)
   * - the block inside the station top, with the top's clock tree, drop and timing
     - not run; these notes give what the top must hold
