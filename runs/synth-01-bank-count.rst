Bank count from the first syntheses
===================================

The plan sets ``NUM_BANKS`` within 4 to 10 so that the cell count comes nearest 85,000 among the
counts whose workload run reaches line rate. We synthesized the whole block at SS with inferred
clock gates (ICGx2, groups of 8 bits or more), registers kept by name and polarity, on the RTL of
56f1a92 with only the package's bank count changed, and ran the ``workload`` bench run in the
simulator on the same RTL.

.. list-table::
   :header-rows: 1

   * - banks
     - cells
     - flops
     - worst slack, estimate before repair
     - ``line_rate_pct``
   * - 4
     - 105,111
     - 33,818
     - -634 ps
     - not run (three quarters of line rate by the bank load)
   * - 6
     - 113,190
     - 39,608
     - -703 ps
     - 86.25
   * - 7
     - 119,336
     - 42,395
     - -657 ps
     - 96.85
   * - 8
     - 126,491
     - 45,182
     - -295 ps
     - 100.00

Each bank costs about 3,900 cells: its own slots, arbiter and output register (about 1,550
flops), and a landing register of 288 bits in each of the four egresses. Banks 9 and 10 reach line
rate as well but only add cells, so they were not synthesized. Six and seven banks miss line rate,
because at 89% and 76% bank load the write and read conflicts leave too little slack for the
ingress to catch up. Counts that are not a power of two also put a division by the bank count on
the chunk-to-bank mapping, which shows in their worst slack.

``NUM_BANKS`` stays at 8. No count comes near 85,000, so the planned size is corrected to about
126,000 synthesized cells with clock gates, rather than the function cut. The first estimate had
30,000 flops; the design has 45,000, and every flop of this library's scan family costs a second
cell, since its only output is inverted and registers keep their polarity.

Before the RTL was trimmed (ea96082), the same script gave 145,240 cells at eight banks, 132,373
at six and 124,684 at four. Without clock gates the flow's synthesis gives 164,838 cells at a1ad018
(place-05).

Open: the sign-off command is known to fit this machine up to about 110,000 synthesized cells in
one level on ASAP7; at 126,000 a whole run may run out of memory. That is tried at the first full
sign-off.
