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

Release 1.8 to release 1.9
==========================

Release 1.8's layout (``make signoff`` of ``ff513c4``) held 3,501 hold cells
against the target of 2,778; release 1.7's had held 2,487. Release 1.9 keeps
the RTL and traces the rise to the order of the scan chains, which it changes.
scripts/hold_cells.py gives both layouts (hold_cells_release_1_8.txt and
hold_cells_release_1_9.txt); release 1.7's figures come from the same script
on a CI build of release 1.7's design and flow, whose stage counts match
runs/spare_cells.rst.

Where they stood
----------------

.. list-table:: Hold cells of the ECO stage
   :header-rows: 1

   * - 
     - release 1.7
     - release 1.8
     - release 1.9
   * - added at placement (macro pins)
     - 11
     - 320
     - 286
   * - added by the clock tree stage (of them left)
     - 1,077 (1,042)
     - 1,362 (1,313)
     - 986 (957)
   * - added by the route stage (of them left)
     - 885 (816)
     - 993 (973)
     - 331 (301)
   * - added by the ECO stage
     - 618
     - 895
     - 241
   * - on register scan inputs (SI)
     - 1,327
     - 2,266
     - 314
   * - on register data inputs (D)
     - 721
     - 750
     - 862
   * - on macro pins
     - 392
     - 429
     - 497
   * - reaching several kinds of pin
     - 47
     - 56
     - 112
   * - in the ingress queue (``u_ingress.u_queue``)
     - 447
     - 1,338
     - 158
   * - all
     - 2,487
     - 3,501
     - 1,785

Of release 1.8's rise of 1,014 cells, 939 sat on scan inputs and 891 in the
ingress queue, whose 16 entries each have a clock gate.

Cause
-----

The rise did not come with the placement hook that lets the setup repair
spend more area (SLVT 3.4% to 6.8%): CI's build of ``3dc94c2`` (run ci25),
release 1.8's RTL before that hook, already held 3,391, 2,123 of them on scan
inputs and 1,512 in the ingress queue. It came with the layout that release
1.8's RTL repairs drew, and the layout could move it that far because of the
chain order.

The chains were threaded by place alone: each ran down the west half of its
strip and up the east half. A hop's hold check, from one flip-flop's output to
the next one's scan input with no logic between, sees the skew between the
two registers' clocks. Under one clock tree leaf that skew is a few
picoseconds; between the subtrees of two clock gates only the tree's skew
limit of 50 ps bounds it. A script read every hop of each layout's clock tree
stage, after its hold repair, with the hop's clock leaf net, the gate that the
leaf sits behind and the delay cells on the hop:

.. list-table:: Scan hops of the clock tree stage and the delay cells on them
   :header-rows: 1

   * - hops
     - release 1.7
     - release 1.8
     - release 1.9
   * - under one leaf net (cells)
     - 6,776 (0)
     - 6,459 (0)
     - 17,731 (0)
   * - under one gate, across leaves (cells)
     - 1,081 (2)
     - 1,367 (24)
     - 2,103 (4)
   * - between two gates (cells)
     - 13,194 (358)
     - 13,234 (628)
     - 1,226 (72)
   * - of those, capture clock over 20 ps after launch at SS
     - 41
     - 103
     - 3

Release 1.7 and 1.8 had nearly the same number of hops between two gates,
but release 1.8's tree clocked more of them with the capture side late, and
the route and ECO stages padded more scan inputs as well (871 and 774,
against 518 and 450). As long as two thirds of all hops cross between gated subtrees, every
new tree draws a new hold-cell count (runs/spare_cells.rst saw 2,075 to 3,766
on one netlist).

What changed
------------

flow/scan_stitch.tcl keeps each strip's flops but threads the chain from its
scan input to the nearest flop left, counting a flop behind another clock gate
10 um further away (``3394e58``). Before the change, on release 1.8's placed
flops, a model of the orders gave:

.. list-table::
   :header-rows: 1

   * - order
     - hops that change gate
     - hop length
     - hops whose capture clock is over 5 ps late at SS
   * - down and up each strip (release 1.8)
     - 13,234
     - 44.2 mm
     - 2,362
   * - nearest flop, no gate term
     - 13,059
     - 25.2 mm
     - 2,257
   * - nearest flop, another gate 5 um further
     - 2,605
     - 43.6 mm
     - 607
   * - nearest flop, another gate 10 um further
     - 1,337
     - 51.5 mm
     - 430
   * - each gate's flops in one run
     - 580
     - 72.8 mm
     - 350

The 10 um term halves the 5 um term's late hops for 8 mm of scan wire. A scan
flip-flop's output also drives its functional loads (the kit's scan flop has
only ``QN``), so a hop's wire loads a functional net; the placement repairs
see it.

Trial t2 (this order on release 1.8's flow) ended with 1,470 hold cells, 244
on scan inputs, but its placement stopped at +88.8 ps, under the 90.1 ps
margin; trial t4, with a 5 um term, placed at +101.6 ps with 1,494 cells. The
placement hook's closing of reachable ends (``a487ef2``) placed the 10 um
order at +101.2 ps (trial t5). Release 1.9's run builds that flow with the
detailed routes untimed (``a981ee3``) and the large drivers moved off the row
ends at the route stage (``f1864fd``, runs/ir_drop.rst), which change only the
route and ECO stages' cells: 1,714 on t5, 1,724 with the untimed routes (t6)
and 1,785 in the run. The placement and the tree are those of t5, so the hop
figures above hold for the run.

What is left
------------

- 286 delay cells stand from the placement, 283 of them at macro inputs. laypnr's setup
  repair at placement also repairs hold, on ideal clocks and with the macros'
  15 ps hold margin, before the tree clocks the macros 40 ps ahead of the
  latest register; release 1.7's placement took that repair back as a whole,
  and the count of macro-pin cells at the end was 392, 429 and 497 in
  releases 1.7, 1.8 and 1.9. It was not changed in this release.
- The clock tree stage's 805 cells on register data inputs are mostly the
  input-port registers' (``u_ingress``, 815 of all the stage's cells), whose
  zero minimum input delay asks for them, as in every release.
