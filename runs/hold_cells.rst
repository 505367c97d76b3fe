Hold cells from release 1.2 to release 1.3
==========================================

The flow's count of hold cells (the instances named ``hold*``, ``eco_hold_*``
and ``recover_undo*`` in the ECO stage) rose from 1,869 on the release-1.2
layout (rebuilt at ``5f10873``) to 1,992 on r13-a1 (``6d42c59``) and 2,171 on
release 1.3 (``9394169``). scripts/hold_cells.py traced every one of them in
the three layouts' stage DEFs and ECO netlist to the stage that added it, to
the pins and unit that it serves and to its ninth of the die
(hold_cells_release_1_2.txt, hold_cells_r13_a1.txt,
hold_cells_release_1_3.txt). Of the rise of 302 cells, 195 come from the
route stage's hold repair and 124 are placement buffers that the power
recovery put back under a new name. 34 more clock-tree and placement hold
cells stayed because the recovery no longer removed any, and the ECO's repair
added 51 fewer.

Where they stand
----------------

.. list-table:: Hold cells of the ECO stage by the stage that added them
   :header-rows: 1

   * - added by
     - release 1.2
     - r13-a1
     - release 1.3
   * - placement
     - 4
     - 5
     - 8
   * - clock tree stage, hold repair
     - 951 (980 added)
     - 953 (980 added)
     - 981 (981 added)
   * - route stage, hold repair
     - 365 (366 added)
     - 525 (527 added)
     - 560 (560 added)
   * - ECO stage, hold repair
     - 457
     - 421
     - 406
   * - ECO stage, placement buffers put back by the recovery
     - 92
     - 88
     - 216
   * - all
     - 1,869
     - 1,992
     - 2,171

The power recovery removes ``HB`` delay cells wherever hold slack allows,
whatever their origin, and puts back a removal that breaks a limit as a new
``recover_undo`` instance in the same place. The script matches each such
instance to the delay cell that stood there before. On release 1.3 the
recovery put back 259 cells: 43 hold cells (counted above with the stage that
added them), 210 ``HB1xp67`` buffers that setup and slew repair put in at
placement (``rebuffer*``) and 6 netlist cells. Only the last 216 are new to
the count, which did not count them before they were renamed. The cells that
hold repair put in number 1,777, 1,904 and 1,955. On release 1.2 and r13-a1
the recovery also removed 34 and 32 hold cells for good, and on release 1.3
none.

.. list-table:: Hold cells of the ECO stage by the pins that they serve
   :header-rows: 1

   * - endpoint pin
     - release 1.2
     - r13-a1
     - release 1.3
     - of release 1.3's, route stage
   * - register scan input (SI)
     - 1,105
     - 1,202
     - 1,222
     - 473
   * - register data input (D)
     - 623
     - 630
     - 739
     - 41
   * - register-file macro pin
     - 75
     - 97
     - 119
     - 45
   * - logic past three levels, or several kinds
     - 66
     - 63
     - 91
     - 1

.. list-table:: Hold cells of the ECO stage by the unit of their endpoint
   :header-rows: 1

   * - unit
     - release 1.2
     - r13-a1
     - release 1.3
     - route stage, 1.2 / a1 / 1.3
   * - ingress queue (``u_ingress.u_queue``)
     - 498
     - 582
     - 603
     - 179 / 229 / 298
   * - adder lanes (``g_slice.u_lane``)
     - 547
     - 563
     - 610
     - 115 / 189 / 148
   * - ingress input registers (``u_ingress``)
     - 574
     - 576
     - 592
     - 23 / 27 / 30
   * - banks (``g_slice.u_bank``)
     - 147
     - 173
     - 203
     - 43 / 71 / 75
   * - drain (``u_drain``)
     - 43
     - 47
     - 82
     - 2 / 5 / 5
   * - crossbars and the rest
     - 60
     - 51
     - 81
     - 3 / 4 / 4

The added route-stage cells sit on scan hops, from one flip-flop's output to
the next one's scan input, which are timed in both modes because the scan
flip-flop's check on that pin has no condition on the scan enable. They
gather in the ingress queue, whose entries are clocked behind a gate each
and whose chain runs from entry to entry, and in the adder lanes, whose
stages have clock gates of their own. The clock-tree stage's
cells are mostly the input-port registers' data pins, whose zero minimum
input delay asks for them, and are nearly the same in all three layouts. The
macro pins gained 44, 45 of them at the route stage on release 1.3 against
18 on release 1.2. Two thirds of all hold cells (1,489 on release 1.3) stand
in the west third of the die, over the ingress band and the queue. The
drain's rise to 82 and the 88 cells in the middle of the east third are
mostly the recovery's put-back placement buffers (63 and 76), not hold
repair.

Which change put them there
---------------------------

The route stage decides most of the difference, and its hold repair is
deterministic: rerunning r13-a1's route stage on its own clock tree gave
the same 497 ends and 527 cells. Two cross runs separate the clock tree from
the estimate. Each ran the route stage of one flow on another layout's
clock-tree checkpoint (FLOW_THREADS 4). The figures are the ends under the
2 ps margin at FF before repair and the cells that repair added.

.. list-table:: Route stage hold repair: ends under 2 ps and cells added
   :header-rows: 1

   * - clock tree stage
     - router's clock forecast (``5f10873``)
     - clock tables, taut routes (``6d42c59``)
     - trunk on gcell centres (``9394169``)
   * - unloaded buffer kept (release 1.2, r13-a1)
     - 351, 366 (release 1.2)
     - 497, 527 (r13-a1)
     - 504, 532 (cross run)
   * - unloaded buffer removed (release 1.3)
     - not run
     - 534, 566 (cross run)
     - 529, 560 (release 1.3)

- The clock tables added 161 route-stage cells on the same clock tree. They
  moved the estimated FF clock arrival at the 21,154 register clock pins by
  +3.2 ps in the median, but unevenly (+2.1 to +4.3 ps, 10th to 90th
  percentile), so the hold slack of the ends moved by -1.7 to +0.9 ps. 211
  ends fell under the 2 ps margin and 66 rose above it. 180 of the 211 are
  scan inputs (99 in the ingress queue, 81 in the adder lanes). Their slack
  fell by 1.6 ps in the median, and their capture clocks moved later by
  3.6 ps, against 3.2 ps over all registers.
- The trunk estimate on gcell centres changed little: +5 cells on the old
  tree and -6 on the new one.
- The removal of the unloaded clock buffer changed the clock tree stage's
  own repair (setup slack there fell from +60.2 to +53.3 ps, one hold cell
  more), and the layout that followed needed 28 to 39 more route-stage
  cells. This part is the layout's drift after that fix rather than an
  effect of the buffer itself.

The clock tables did bring the estimate nearer the extraction. The route
stage's FF clock arrivals, against the extracted arrivals of the same
layout's ECO stage, were 2.8 ps early in the median on release 1.2
(-4.0 to -1.1 ps), 1.0 ps late on r13-a1 and 0.5 ps early on release 1.3.
The spread of that error between registers (10th to 90th percentile), which
is what hold sees, stayed at 2.6 to 3.1 ps in all three, and rose from 2.6 to
3.3 ps in the ingress queue. The
ECO's repair on the extraction then needed 36 and 51 fewer cells, while the
route stage had added 161 and 194 more. Whether the route stage's extra
cells were all needed on the extraction was not checked, since no run went
on without them.

The ECO stage adds the other two parts. The recovery put back 259 removals
on release 1.3 against 88 on r13-a1 and 92 on release 1.2, and it removed no
hold cell for good where it had removed 32 and 34. Its limits take the worst
slack before recovery where that is lower than its margins. Hold stood at
-1.2 ps before the release-1.3 recovery against -2.9 ps on r13-a1, which
would leave it less room to take delay cells out, but release 1.2 started
from -1.6 ps and put back only 92, so the limit does not explain it alone.

The finished layouts end alike. On the flow's own extraction of the ECO
stage (the timing that sign-off matches to 0.1 ps), FF hold is +2.3, +1.5
and +2.0 ps, with 759, 658 and 698 clock-domain ends under 5 ps, of which
709, 613 and 657 are scan inputs and 494, 409 and 443 lie in the ingress
queue. The extracted clock arrivals of r13-a1 lie 0.4 ps earlier than
release 1.2's in the median, and release 1.3's 1.1 ps later than r13-a1's.

What was not traced
-------------------

- Sign-off timing reports exist for release 1.3 only. Release 1.2 and r13-a1
  were timed with the flow's own extraction and constraints in sessions of
  the router, which reproduced their recorded flow figures (+9.2 / +2.3 ps
  and +9.4 / +1.5 ps).
- The cross runs stopped after the route stage. Their detailed routing and
  ECO were not run, so the ECO stage's share is read from the three layouts
  alone.
- Why the recovery undid three times as many removals on release 1.3 was
  not found beyond the limit above.
- 34 cells on release 1.3 reach only logic past three levels and have no
  unit. The regions are ninths of the die, not the floorplan's bands.

The count in the README and in the added-cells report takes every
``recover_undo`` cell for a hold cell, and no ``HB1xp67`` that repair put in
at placement under another name. 216 of release 1.3's 2,171 are such
placement buffers, so the figure moves with what the recovery happens to put
back. The release-1.3 figure against the limit of 2,778 holds either way.

Release 1.5
-----------

hold_cells_release_1_5.txt counts 2,287 hold cells on release 1.5's final
layout, against 2,635 on release 1.4's, by the same script.

.. list-table:: Hold cells by the stage that added them and by the pin that they end at, release 1.4 against release 1.5
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.5
   * - added at the clock tree stage (still in the layout)
     - 1,472 (1,428)
     - 1,017 (951)
   * - added at the route stage (still in the layout)
     - 711 (683)
     - 888 (853)
   * - added at the ECO stage
     - 489
     - 451
   * - ending at scan inputs
     - 1,973
     - 1,571
   * - ending at data inputs
     - 520
     - 473
   * - ending at register-file inputs
     - 119
     - 223

The register-file inputs took 104 more, from the 7 ps hold margin that the
routed stages now keep there (doc/flow.rst, Hold margin at the macros); 165
of them came at the route stage, where the margin first applies. The clock
tree stage added 455 fewer, most of them on scan inputs. That stage's
constraints and scripts did not change for other pins, so the drop follows
from a different placement and tree, and was not traced cell by cell.
