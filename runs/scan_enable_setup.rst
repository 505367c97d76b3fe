Placement: the adder's align stage and the scan enable
=======================================================

Trial-2 met the trial goal but left the margins short: +69.1 ps after
placement against +90.1 ps, and +40.2 ps after the tree against +45.0 ps. The
worst paths after placement were the adder's align stage and, close behind,
paths from the ``scan_en`` port::

   69.07  g_slice[0].u_lane.u_add.s1_b[5] -> u_add.s2_small[0]
   74.84  scan_en (input port clocked by clk) -> g_slice[13].u_lane.add_word[5]
   82.58  scan_en (input port clocked by clk) -> g_slice[14].u_lane.u_add.s2_small[17]

and after the tree ``out_ready`` into the egress queue's write index
(+40.2 ps).

Three changes followed. The align stage now orders the operands by an 8-bit
exponent compare instead of a 31-bit magnitude compare, and takes the sticky
bit from trailing-zero counts found beside the shifter (200 million vectors
against the adder's reference, no mismatch). The egress queue's write index
moves on every arriving beat, so ``out_ready`` only selects among values
computed ahead. With those two, the scan enable was the worst path after
placement (+55.0 ps).

``scan_en`` is held at 0 in the ``func`` mode and at 1 in the ``shift``
mode, and it changes only between shift and capture, on the tester's 10 ns
clock. The layout constraints time both modes at once on the functional
clocks, so they timed its 21,068-flop buffer tree against 900.9 ps with 405 ps
of input delay, a path that exists in neither mode. Layout now leaves its
setup untimed and keeps its hold timed. The sign-off modes are unchanged. The
switch between shift and capture is not timed by any mode yet.

.. list-table::
   :header-rows: 1

   * - figure
     - trial-2
     - trial-3
   * - setup WNS after placement, SS
     - +69.1 ps
     - +110.5 ps
   * - setup WNS after the trial tree, SS
     - +40.2 ps
     - +47.4 ps
   * - hold WNS after the trial tree, FF
     - +5.0 ps
     - +5.1 ps
   * - placed instances
     - 81,169
     - 80,353
   * - SLVT share after the tree
     - 11.2%
     - 4.6%
   * - insertion and skew at SS
     - 315.3 ps, 30.0 ps
     - 301.5 ps, 26.1 ps

Both stage margins now hold. The worst path after the tree is the adder's
normalize and round stage into the lane's write register (+47.4 ps).

Timing the switch in the shift mode
-----------------------------------

Both sign-off modes still held ``scan_en`` by case analysis after route-3, so
neither timed its switch between shift and capture, nor the capture paths at
the test clock (design review, D5). The shift constraints of commit
``6db22e5`` hold only ``test_mode`` at 1 and leave ``scan_en`` free. It keeps
its input delay of 45% of 10 ns on ``clk``. Chain 16 runs on ``hclk``, which
the constraints treat as unrelated to ``clk`` in every mode, so the enable's
way into it is bounded by one fabric period with a maximum delay and its hold
there is left out. The layout constraints keep the enable's setup untimed, with
their comment corrected, and drop its hold into ``hclk`` in the same way as the
shift mode.

The sign-off timing checks and the crossing check were run on the route-3
layout with these constraints (``signoff run signoff/sru.toml --only
sdc,constrained,exceptions,slack,clocks,crossings -D flow=build/flow-r3``). The
enable now sets the shift mode's worst setup paths, through its 17-level buffer
tree::

   3.5353  scan_en (input port clocked by clk) -> u_resets.u_core_in_fabric_sync.second_stage  (path delay)
   3.5727  scan_en (input port clocked by clk) -> u_drain.out_data[93]  (clk)

.. list-table::
   :header-rows: 1

   * - figure
     - route-3 whole sign-off
     - route-3 layout, shift constraints of ``6db22e5``
   * - shift setup WNS, SS / TT / FF
     - +4,614.9 / +4,733.6 / +4,798.9 ps
     - +3,535.3 / +4,142.0 / +4,486.1 ps
   * - shift hold WNS, SS / TT / FF
     - +20.1 / +12.2 / +3.5 ps
     - +20.1 / +12.2 / +3.5 ps
   * - func setup WNS, SS / TT / FF
     - +55.4 / +204.2 / +248.2 ps
     - +55.4 / +204.2 / +248.2 ps
   * - crossing check
     - shift not searched
     - shift searched, ``scan_en`` listed as static

All six checks passed. The timed endpoints rose from 95,626 to 116,874 and the
exceptions from 12 to 14, so those figures in runs/signoff.csv no longer hold
for the next whole sign-off until it records them again. The layout was not
rebuilt with the corrected layout constraints, whose exceptions time the same
paths as before. The rule that ``hclk`` has no edge
for 10 ns after the enable switches is left to the tester (Integrating
Bielefeld-SRU, Scan), and no simulation checks it.
