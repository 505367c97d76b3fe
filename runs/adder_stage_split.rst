Placement: the adder's add and leading-zero count in one stage
===============================================================

The first full flow (synthesis at 900.9 ps, floorplan, scan swap, placement
with repair, trial tree) placed 82,046 instances and missed setup at SS by
127.6 ps after placement. Every adder lane failed the same way, from the
aligned operand register into the leading-zero count of the raw sum::

  -127.60  g_slice[9].u_lane.u_add.s2_small[0] -> s3_leading_zeros[3]
  -125.78  g_slice[9].u_lane.u_add.s2_small[0] -> s3_magnitude_zero
  -103.17  g_slice[7].u_lane.u_add.s2_small[3] -> s3_magnitude_zero
   -64.32  g_slice[9].u_lane.u_add.s2_small[0] -> s3_magnitude[26]

Stage 2 of ``sru_fp32_add`` held the 28-bit add or subtract and, behind its
carry chain, a 28-bit priority encoder. About 870 ps of logic sat between two
registers. The normalize stage had slack to spare.

The count was moved into the normalize stage, where it works on the
registered sum. Stage 2 now holds the add alone. The change was checked
against the adder's reference with 20 million vectors (no mismatch) and the
flow was run again from synthesis.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - synthesized cells
     - 72,245
     - 71,970
   * - placed instances (cells without taps and fill, plus 36 macros)
     - 82,046
     - 81,169
   * - setup WNS after placement, SS
     - -127.6 ps
     - +69.1 ps
   * - setup TNS after placement, SS
     - -3,418 ps
     - 0
   * - setup WNS after the trial tree, SS
     - +47.9 ps
     - +40.2 ps
   * - hold WNS after the trial tree, FF
     - +5.1 ps
     - +5.0 ps

The goal of a placed WNS within 5% of the period (-45 ps) is met.
The stage margins of 10% after placement (+90.1 ps) and 5% after the tree
(+45.0 ps) are not: the worst paths after placement are now the adder's align
stage (``s1_b`` to ``s2_small``, +69.1 ps) and after the tree ``out_ready``
into the egress queue's write index (+40.2 ps). Both are listed as open.
