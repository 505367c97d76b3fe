Release 1.9: hold cells and the correlation on a new layout
===========================================================

Release 1.9 keeps release 1.8's RTL, constraints and limits and changes the
flow alone: the order of the scan chains, the placement repair's treatment of
an end that cannot reach its margin, and the detailed router's use of timing.
The base is a new run of the whole flow, and release 1.7's metal-only ECO
revision is carried onto its result by ``make eco``. Both are signed off in
one ``make signoff SIGNOFF_ARGS=--record`` (run release-1.9).

Hold cells
----------

Release 1.8's layout held 3,501 hold cells against the target of 2,778,
2,266 of them on scan inputs. runs/hold_cells.rst traces the rise: 13,234 of
21,060 scan hops ran between the registers of two clock gates, whose skew only
the tree's limit bounds, and release 1.8's tree clocked more of those hops
with the capture side late. The placement hook of release 1.8 was not the
cause: CI's build of the RTL before it (run ci25) held 3,391. The chains now
run from their scan inputs to the nearest flop left, counting a flop behind
another gate 10 um further away (``3394e58``).

Trials
------

Every trial ran ``make timing-eco`` at 6 threads on release 1.8's netlist, in
a build folder of its own; t5 was rebuilt as t5b, which gave the same
slack, hold-cell and correlation figures, to measure what its first build
left out. The hold cells are scripts/hold_cells.py's count of
the ECO stage, the instances scripts/added_cells.py's standard cells and
macros, SLVT scripts/check_slvt.py's share, setup and hold the ECO stage's
extracted timing at SS and FF, and power the idle power at TT of ``make
power-idle`` (cells and clock, an estimate).

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - placement, tree margin
     - setup, hold (ECO)
     - instances
     - hold cells
     - SLVT
     - idle power
     - correlation, route and ECO stage
   * - t2
     - new chain order (``3394e58``)
     - +88.8 ps (under 90.1), +53.0 ps
     - +51.6, +3.1 ps
     - 81,183
     - 1,470
     - 4.3%
     - not measured
     - 4 up to 14.3 ps, 3 up to 15.8 ps
   * - t3
     - t2, placement repair aimed at 11% of the period
     - +85.6 ps, stopped at the tree
     - -
     - -
     - -
     - -
     - -
     - -
   * - t4
     - t2 with a 5 um gate term
     - +101.6, +60.9 ps
     - +46.4, +3.1 ps
     - 81,097
     - 1,494
     - 3.3%
     - not measured
     - 17 up to 26.2 ps, 9 up to 15.7 ps
   * - t5
     - t2, placement repair closing every reachable end (``a487ef2``)
     - +101.2, +76.3 ps
     - +72.6, +3.5 ps
     - 80,843
     - 1,714
     - 5.7%
     - 10.07 mW
     - 21 up to 19.4 ps, 24 up to 20.1 ps
   * - t6, correlation attempt 1
     - t5, detailed routes without timing (``a981ee3``)
     - +101.2, +76.3 ps
     - +62.7, +3.6 ps
     - 80,854
     - 1,724
     - 5.7%
     - 10.07 mW
     - 31 up to 13.2 ps, 21 up to 13.0 ps
   * - t7, correlation attempt 2
     - t6, signal and clock tables refitted on t6's extraction
     - +93.6, +68.3 ps
     - +35.0, +3.6 ps
     - 80,832
     - 1,591
     - 4.2%
     - 11.46 mW
     - 45 up to 17.0 ps, 51 up to 18.2 ps
   * - t8, correlation attempt 3
     - t5, each signal net held under the top layer of its global route
     - +101.2, +76.3 ps
     - +69.6, +2.1 ps
     - 80,829
     - 1,699
     - 5.7%
     - 10.07 mW
     - 25 up to 17.0 ps, 35 up to 19.0 ps
   * - t9
     - t6, large drivers moved off the row ends, limits mended after the ECO's hold repair and on the final extraction (``f1864fd``)
     - +101.2, +76.3 ps
     - +70.6, +1.3 ps
     - 80,918
     - 1,785
     - 5.7%
     - 10.08 mW
     - 19 up to 13.2 ps, 13 up to 12.8 ps

- t2 met the hold-cell target by a wide margin, but its placement stopped
  1.3 ps under the placement margin. The repair's worst end in its own view
  was the input clock gate's enable, behind an input port, and after it the
  repair took its later steps back (RSZ-9930) and left the adder lanes'
  alignment paths at +88.8 ps. Aiming the repair higher (t3) placed at
  +85.6 ps. Having it close every end within reach (t5, tools/README.rst)
  placed the same netlist at +101.2 ps.
- t4's 5 um term placed at +101.6 ps, but its route stage ended at +14.4 ps
  on a drain output path through a ``NOR4xp25`` of 162 ps, and the 10 um term
  halves the hops whose capture clock is late (runs/hold_cells.rst).
- t6, t7 and t8 are the three attempts on the correlation's slack figure
  (runs/correlation.rst). The flow keeps t6's untimed detailed routes, whose
  largest difference is the smallest of any run, 13.2 and 13.0 ps; none of
  the three gets back to release 1.7's counts of 8 and 7.

The first record run
--------------------

The first record run (``make signoff SIGNOFF_ARGS=--record`` of ``910c187``,
the flow of t6) reproduced t6's layout and gave SIGNOFF FAIL on the base, on
the IR check alone, with 27 checks passed: 2.002% of static drop on ``VDD``
and 2.098% on ``VSS``, both on the west end of the rows at 117.5 um beside
slice 8's bank macro, where a ``BUFx12`` repair buffer and a ``BUFx16f`` clock
buffer stood beyond the row's last supply via (runs/ir_drop.rst). Its own
layout checks, spare-cell check and correlation passed or read pending. It was
stopped before the revision. CI on the same commit (ci29) passed in 1,286 s.

The route stage now moves the large drivers off such row ends
(``f1864fd``). On trial t9 sign-off's ``ir``, ``slack``, ``electrical`` and
``clocks`` checks (``signoff run --only``) then showed two delay cells over the
slew limit, one from the ECO's hold repair driving three bank macro mask pins
(344 ps against 320 ps) and one from the tree stage on nets that the recovery
rerouted (322 ps); the ECO now mends the limits after its hold repair, and the
touch-up mends those left on the final extraction. With that, the four checks
passed on t9: IR 1.38% on ``VDD`` and 1.59% on ``VSS``.

The record run
--------------

The second record run (``make signoff SIGNOFF_ARGS=--record`` of
``45c11a2``, run release-1.9) reproduced t9's layout and gave SIGNOFF PASS on
the base, with 28 checks passed. Every own check of the base passed or read
pending: the layout checks, the spare cells, both correlation figures
(pending under the row of signoff/pending), the recovery floor, the scan
shift (17 of 17 chains), the reset simulation and the views. Excerpt:
runs/signoff_release_1_9.txt. CI on the same commit (ci30) passed in 1,238 s
beside it.

The run's revision (``make eco`` on the new base) joined two spares to
``ahb_haddr[2]``, ``ahb_haddr[3]`` and ``ahb_haddr[4]`` ahead of their port
buffers, whose pins lay nearest, and the revision's sign-off failed its
electrical check alone (3 ports meet logic with no buffer). The assignment
now takes the buffered net wherever both carry the value (``b6964fc``), and
``make eco-signoff SIGNOFF_ARGS=--record`` of ``b6964fc`` in the same build
folder rebuilt the revision on the recorded base: ten spares (four NAND2, two
NOR4, an inverter, an AOI21, an OAI21, an OAI22), the address inputs taken
behind their port buffers, 40 nets rerouted against 270, eight masks changed
(M2 to M5, V1 to V4), and **SIGNOFF PASS** with 29 checks, the frozen check
among them. Every path through a changed net meets setup and hold at SS, TT
and FF in both modes (worst hold +12.6 ps at FF). Excerpt:
runs/signoff_release_1_9_eco.txt. The revision's views, scan shift and reset
simulations had not finished when the release landed. CI on ``b6964fc``
(ci31) passed in 1,343 s.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.8
     - release 1.9
   * - setup at SS, ``func``, sign-off
     - +78.2 ps
     - +74.2 ps
   * - hold at FF, sign-off
     - +0.5 ps
     - +1.1 ps
   * - placement and clock tree margins
     - +109.4 and +66.8 ps
     - +101.2 and +76.3 ps
   * - skew and insertion at SS, extracted
     - 58.5 and 322.4 ps
     - 50.5 and 314.0 ps
   * - SLVT share
     - 6.8%
     - 5.7%
   * - routed instances
     - 82,752
     - 80,918
   * - hold cells
     - 3,501 (over the 2,778 target)
     - 1,785
   * - cells and clock on the workload at TT; idle
     - 55.74 mW; 10.72 mW
     - 54.68 mW; 10.08 mW
   * - IR drop, VDD and VSS
     - 1.83% and 1.61%
     - 1.38% and 1.59%
   * - correlation misses past 10 ps, route and ECO stages
     - 16 (25.2 ps) and 30 (28.9 ps)
     - 19 (13.2 ps) and 13 (12.8 ps)
   * - the 200 worst endpoints' spread, route and ECO stages
     - 76.2 to 157.7 and 75.9 to 154.2 ps
     - 70.0 to 118.8 and 70.6 to 118.9 ps
   * - flow against sign-off, setup and hold
     - 2.3 and 0.8 ps
     - 3.6 and 0.2 ps

What failed or went unchecked:

- The correlation's slack figure misses its limit; the row in
  signoff/pending holds this run's figures.
- The flow's final setup reads 3.6 ps under sign-off's, against a target of
  2 ps; the paths were not split.
- No release run (``signoff run --release``) was made.
