Route run route-10: the nets to the held buffers repaired for slew
==================================================================

signoff-11 failed ``electrical`` on route-09's layout: the eight held buffers that ``test_mode``'s
branch from ``rebuffer16929`` (INVx1 into 21 fF) feeds read 315.8 to 321.9 ps of slew at SS
against the limit of 320 ps. The AND2 inputs that they replaced had read up to 300.1 ps; each
buffer's input adds 0.46 fF more than the AND2's.

First attempt (c3b37e1)
-----------------------

The held buffers went in before the route stage's ``repair_design``, which was given
``-slew_margin 10``. ``make final`` from the tree (06:48 to 06:56 UTC on 2026-12-25): 45 slew
violations found, 59 cells resized, 12 buffers; after the ECO core_clk setup +5.8 ps SS, hold
+8.2 ps FF. ``signoff-12`` was started on that layout in a clean clone of c3b37e1 at 07:02 UTC and
stopped at 07:14, before any check of the sign-off command had ended, because OpenSTA on the
hand-off SPEF still read 318.7 ps at ``held_buffer51392/A``. The layout tool gives a net that a
mode holds no slew of its own: it read 52.9 ps at that pin, and 331.0 ps once ``test_mode``'s case
analysis was lifted. No repair had seen those nets.

Mend (bc8c6ef)
--------------

The route stage runs ``repair_design -slew_margin 10`` with the ports that either mode holds
(``test_mode``; ``scan_en`` in shift) freed of their case analysis, and sets it again after. ``make
final`` from the tree in the working checkout at bc8c6ef, 07:15 to 07:23 UTC: 46 slew violations
found, 60 cells resized, 13 buffers. With ``test_mode`` freed on the ECO database, the held buffers'
inputs read at most 126.1 ps (331.0 ps before).

.. list-table:: Flow figures (the layout tool's extraction)
   :header-rows: 1

   * - figure
     - route-09
     - route-10
   * - global route: core_clk setup SS, overflow; hold buffers
     - -28.0 ps, 109 tracks; 5,181
     - -14.1 ps, 71 tracks; 5,697
   * - routed: core_clk setup SS, hold FF; router violations
     - +0.9 ps, +7.5 ps; 0
     - +1.2 ps, +7.6 ps; 0
   * - ECO: cells resized, added
     - 43, 4
     - 17, 2
   * - after the ECO: setup SS core_clk, cfg_clk, rx_fclk; hold FF; router violations, wiring faults
     - +5.6, +45.0, +143.6 ps; +8.1 ps; 0, 0
     - +5.5, +47.9, +248.4 ps; +8.2 ps; 0, 0

Hand-off
--------

``make handoff`` in the working checkout at bc8c6ef on this layout, 07:24 to 07:43 UTC, exit
status 0 (beside signoff-13's first 18 minutes): every view written, the 12 view and LEF checks
passed, and all 1,216 timing figures within their bounds. OpenSTA on its SPEF reads at most
124.2 ps at the held buffers' inputs at SS, and finds no cell whose held input is slower than its
switching inputs in either mode.

.. list-table:: Abstract against flat timing (ps, positive where the abstract is pessimistic)
   :header-rows: 1

   * - view
     - route-09
     - route-10
   * - func SS
     - -0.21 to +0.79
     - -0.19 to +0.83
   * - func TT
     - -0.14 to +0.90
     - -0.14 to +0.87
   * - func FF
     - -0.11 to +0.40
     - -0.15 to +0.38
   * - shift SS
     - -0.33 to +0.74
     - -0.35 to +0.75
   * - shift FF
     - -0.17 to +0.40
     - -0.21 to +0.40

The same 18 sampled ports in func and 14 in shift have no timed path on either side. Sign-off of
this layout: signoff-13.
