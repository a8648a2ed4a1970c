Sign-off run signoff-11: make signoff on route-09's layout, stopped after electrical failed
=========================================================================================

``make signoff`` in a fresh clone of d8ae6fd, beside the project's locked limits, on route-09's
layout (held inputs buffered after the repair of the global routes; abstracts that time shared
inputs apart). The clone's build folder was a copy of the working checkout's stage folders, and
make redid no stage. It started at 05:17 UTC on 2026-12-25 and was stopped at 07:01 UTC, once
``electrical`` had failed and the layout had been mended (route stage, c3b37e1), so that the next
sign-off could run alone. The command's verdict was not reached.

``make clocks`` and ``make capture-skew`` passed (core_clk insertion 375.5 ps SS, limit 380).
Of the sign-off checks, these had ended: lock, size, placement, structure, design, equiv, grid,
crossings, coverage, parasitics, slack (42 of 42), corners, rtl, bench, power, ir, macros and
gatesim passed; rebuilt, frozen and antenna were not applicable; **electrical failed**, 11 of 13
items:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 3320 s
           fail slew/func/SS: 3 pins over; worst held_buffer66923/A 0.3219 ns (at most 0.32), held_buffer66912/A 0.3219 ns (at most 0.32)
           fail slew/shift/SS: 3 pins over; worst held_buffer66923/A 0.3219 ns (at most 0.32), held_buffer66912/A 0.3219 ns (at most 0.32)

The eight held buffers on ``test_mode``'s branch from ``rebuffer16929`` (INVx1, 21 fF of load)
read 315.8 to 321.9 ps of slew at SS in OpenSTA on the hand-off SPEF; the AND2 inputs that they
replaced had read up to 300.1 ps on signoff-10's layout. drc, lvs, routing, mutants, faults, goals
and the project's route check, scan flush and reset simulations did not run.
