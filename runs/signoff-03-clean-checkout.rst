Sign-off from a clean checkout
==============================

Two whole runs of ``signoff run signoff/nanded_pbuf.toml -j 2 --record``. Neither reached a
verdict.

signoff-03a: route-05's layout
------------------------------

On route-05's layout (flow c2ce383, RTL 8db0d73), stopped after 76 minutes to make room for
route-06d's runs. Passed: lock, size, structure, design, equiv, crossings, placement, grid, rtl,
power, ir, parasitics, slack (42 of 42: func and shift at SS, TT and FF, sign-off's own
extraction), corners (11 of 11). Static drop with the bump sources: 1.16% on VDD and 0.86% on VSS
(limit 2% a rail). Failed: lvs, on 2 shorts at router markers. Not applicable: antenna (the kit
has no antenna rules), rebuilt, frozen. Not finished: the rest.

signoff-03b: make signoff in a fresh clone at 6c72ecd
-----------------------------------------------------

``make signoff`` in a fresh clone at 6c72ecd (eight threads for the flow), started at 14:14.
Synthesis, floorplan, placement, clock tree, routing, fill and GDS took 40 minutes and repeated
route-06d exactly: core_clk -7.6 ps at SS at one end and hold +7.05 ps or better in the flow's
extraction, 5 router markers before and after fill. The sign-off command then ran from 14:55 and
was stopped at 17:52 (about three hours) with its drc check at 20 of 219 windows; at that rate the
deck alone would have taken about a day. No verdict was written, and runs/signoff.csv was not
written. The project's checks that ``make signoff`` runs after the command (route-check, clocks,
scan-flush, reset-x) did not start; CI runs them on the same layout at each landing.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock (2), size (2), design (14), structure (7), placement (4), equiv (6), crossings (7),
       grid (7), rtl (7), electrical (13), parasitics (3), corners (11), power (7)
     - passed (items in brackets); equiv compared with scan_en = 0, scan_out not compared
   * - lvs
     - open, 6 of 7: one short, ``_050004_`` to ``_050007_``, the router's M5 short at (87.8,
       378.2 um), listed; the memories taken as their LEF pins, metal and vias traced to the
       cells' pins (the kit has no LVS deck)
   * - slack
     - failed, 41 of 42: hold in shift at FF misses by 4.7 ps at one of 102,493 ends,
       ``scan_in[7]`` into the scan input of ``u_csr.read_data[2]``; now listed. Every setup and
       hold item of func passed at SS, TT and FF
   * - antenna, rebuilt, frozen
     - not applicable
   * - drc
     - not finished (20 of 219 windows)
   * - ir, routing, clocks, sdc, constrained, exceptions, macros, bench, mutants, gatesim,
       coverage, goals, record
     - not finished when the run was stopped; routing was in its tiles and the timing audit of
       func at SS had run for 49 minutes

Worst slack per mode and corner in sign-off's own extraction (the least slack over the path
groups of ``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``):

.. list-table::
   :header-rows: 1

   * - mode
     - SS setup, hold (ps)
     - TT setup, hold (ps)
     - FF setup, hold (ps)
   * - func
     - +5.5, +9.2
     - +84.6, +5.7
     - +119.7, +0.7
   * - shift
     - +175.5, +8.0
     - +292.3, +5.8
     - +360.6, -4.7

func's worst setup end at SS is the one that the flow's extraction reads at -7.6 ps: bank 4's
data memory read into ``out_check[15]``. func's least hold at FF, +0.7 ps, is ``scan_in[28]``
into ``g_egress[0].u_egress.u_land.beat_data[38]``, timed in func with scan_en free.

Electrical passes on this layout: the scan_out port buffers of 3ee4054 took away route-05's 32
unbuffered scan_out ports. The shift hold miss is new against route-05's layout, where slack
passed all 42 items; the first flop of chain 7 now stands close to its port.

Excerpt of the command's report (the run's log)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 103 s
    PASS  design       14 of 14 items passed, 176 s
    PASS  structure    7 of 7 items passed, 203 s
    PASS  placement    4 of 4 items passed, 233 s
    PASS  equiv        6 of 6 items passed, 756 s
    OPEN  lvs          6 of 7 items passed, 2995 s
            fail shorts: 1 shorts: _050004_ to _050007_ [open: ...]
    PASS  crossings    7 of 7 items passed, 3317 s
    PASS  grid         7 of 7 items passed, 4676 s
    PASS  rtl          7 of 7 items passed, 4911 s
    PASS  electrical   13 of 13 items passed, 7234 s
    PASS  parasitics   3 of 3 items passed, 7240 s
    FAIL  slack        41 of 42 items passed, 7254 s
            fail hold/shift/FF: -0.004669 ns (at least 0), scan_in[7] to u_csr.read_data[2]$_DFFE_PP_/SI;
            1 of 102493 endpoints miss, by 0.004669 ns in all
    PASS  corners      11 of 11 items passed, 7254 s
    PASS  power        7 of 7 items passed, 10029 s
