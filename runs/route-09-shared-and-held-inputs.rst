Route run route-09: held inputs buffered, and abstracts that time shared inputs apart
====================================================================================

``make handoff`` on signoff-10's layout (07e9b3d) failed its check of the timing abstracts against
flat timing on 7 of 1,216 figures: the hold of ``s_axil_wdata[0]``, ``[1]`` and ``[21]`` at SS
15.08 to 16.26 ps pessimistic in func and shift (15 allowed), and the clock to output of
``scan_out[7]`` in shift at SS 3.23 ps optimistic (2 allowed). On signoff-09's layout every figure
had been within the bounds (-1.22 to +8.84 ps). This run found two causes, mended both, built the
layout again from the route stage and ran ``make handoff`` on it.

Where the two timers part
-------------------------

The abstracts are the layout tool's ``write_timing_model``; the flat figures are OpenSTA's on the
hand-off netlist and SPEF. Both paths were timed in both tools on the same database, constraints and
SPEF (shift SS, uncertainty off).

``s_axil_wdata[21]`` hold reaches ``u_csr.write_data[21]`` through ``input1140`` (BUFx2) and
``_235042_``, an AO32x1 whose A2 and A3 both take ``net1140``. The clock paths agreed to 0.5 ps.
The AO32x1's A2 fall read 27.68 ps in the layout tool and 43.34 ps in OpenSTA, which is the least
of the Liberty's conditional arcs at the pin's 59 ps slew and 0.28 fF (45.61 ps) with the early
derate of 0.95. 27.68 ps lies below every arc of the table: the layout tool times inputs that
carry one signal as switching together (``set_joint_inputs``, on by default). The layout tool's
hold margin, 201.55 ps, is the abstract's figure to the hundredth; OpenSTA's is 185.37. The same
setting made the ``s_axil`` setup figures up to 7.3 ps pessimistic.

``scan_out[7]`` leaves ``u_csr.read_data[18]`` through ``scan_chain_7_gate`` (AND2x2, B on a copy
of ``test_mode``) and ``scan_chain_7_out_buffer`` (BUFx3). The gate's delay agreed (43.57 ps); its
output slew read 13.02 ps in the layout tool, the A arc's table value, and 20.91 ps in OpenSTA,
the B arc's at B's 215 to 295 ps slew. B is held at 1 in shift by case analysis, and OpenSTA still
counts the held input's slew into the output slew. The buffer after it then read 40.03 ps against
37.01. ``test_mode`` is held in both modes, so no repair ever priced its edges: at SS it reached 22
of the 32 scan-out gates with more slew than their scan data (56 to 300 ps) and the cfg_clk test
multiplexer's A2 and B2 with 40 and 56 ps, more than the clock's 12.6 ps there.

Mends
-----

- The view sessions call ``time_shared_inputs_apart`` (``set_joint_inputs 0``, in
  ``tools/layout.tcl``) before ``write_timing_model`` (cb68303, 4574dbb). A func SS view written so
  on signoff-10's layout agreed with flat timing from -0.43 to +0.74 ps (it was -0.41 to +16.26).
  ``make abstract-views`` (d8ae6fd, in ``make test``) writes the view of a small stand-in with three
  AO32x1 on shared nets by the same script and checks it: with the script before the mend the hold
  read 85.35 ps pessimistic and the check failed; after, -0.01 to +4.84 ps.
- The route stage finds every input held by either mode's case analysis on a cell that still
  switches in that mode, and puts a BUFx4f beside each, under ``set_dont_touch``, before the
  incremental global route ends (4574dbb). On this layout that is 34 inputs: B of the 32 scan-out
  gates and A2 and B2 of the cfg_clk test multiplexer (``build/route/held_inputs.txt``).

Layout
------

``make final`` in the working checkout at 4574dbb (flow equal to d8ae6fd), 05:07 to 05:16 UTC on
2026-12-25, redid the route, ECO and final stages from cts-05's clock tree; synthesis, floorplan,
placement and the tree were unchanged.

.. list-table:: Flow figures (the layout tool's extraction), against signoff-10's layout
   :header-rows: 1

   * - figure
     - signoff-10's layout
     - route-09
   * - global route: core_clk setup SS, overflow
     - -17.8 ps, 69 tracks
     - -28.0 ps, 109 tracks
   * - hold buffers at global route
     - 5,181
     - 5,181
   * - routed: core_clk setup SS, hold FF; router violations
     - +0.8 ps, +7.4 ps; 0
     - +0.9 ps, +7.5 ps; 0
   * - ECO: cells resized, added
     - 44, 3
     - 43, 4
   * - after the ECO: core_clk setup SS, cfg_clk setup SS, hold FF; router violations, wiring faults
     - +5.4 ps, +43.2 ps, +8.2 ps; 0, 0
     - +5.6 ps, +45.0 ps, +8.1 ps; 0, 0

A comparison of slews in OpenSTA at SS on the hand-off netlist and SPEF (a script outside the tree)
finds no cell whose held input is slower than its switching inputs in either mode; on signoff-10's
layout it found 23 (22 scan-out gates and the multiplexer).

Hand-off
--------

``make handoff`` in the working checkout at d8ae6fd on this layout, 05:16 to 05:37 UTC, exit
status 0: every view written, the 12 view and LEF checks passed, and all 1,216 timing figures
within their bounds.

.. list-table:: Abstract against flat timing (ps, positive where the abstract is pessimistic)
   :header-rows: 1

   * - view
     - signoff-10's layout
     - route-09
   * - func SS
     - -0.41 to +16.26
     - -0.21 to +0.79
   * - func TT
     - -0.20 to +11.35
     - -0.14 to +0.90
   * - func FF
     - -0.15 to +8.41
     - -0.11 to +0.40
   * - shift SS
     - -3.23 to +16.18
     - -0.33 to +0.74
   * - shift FF
     - -0.91 to +8.35
     - -0.17 to +0.40

The sampled ports without a timed path on either side are the same 18 in func and 14 in shift as
before (integration notes, What was run). Sign-off of this layout: signoff-11, stopped after its
electrical check failed on the held buffers' input slew (route-10 mends it).
