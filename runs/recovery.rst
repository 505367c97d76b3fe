Power and area recovery
=======================

Release 1.1 closed timing with 12,045 more instances after placement than
before it, and 13.1 mW of the 62.2 mW of standard cells and clock went into
cells added after placement: 11.7 mW into the clock tree's buffers and 1.4 mW
into the hold cells (Power by group, below). This record follows the hold buffers and the power to their
causes, and gives the three whole runs that this release made for them.

Where the hold buffers came from
--------------------------------

``scripts/added_cells.py`` on release 1.1's stages
(runs/added_cells_release_1_1.txt) counted 13,117 cells added after placement:
11,104 hold buffers, 983 setup and slew repair cells and 1,030 clock buffers.
It follows each hold buffer to the pins that it finally drives:

.. list-table::
   :header-rows: 1

   * - endpoint group
     - release 1.1
     - release 1.2
   * - bank macro inputs (write data, mask, address, enables; read address)
     - 919
     - 75
   * - input-port registers (``in_data``, ``in_tag``, ``scan_in``)
     - 843
     - 558
   * - scan inputs of other registers
     - 8,008
     - 1,084
   * - data inputs of other registers
     - 1,001
     - 92
   * - endpoints past three levels of logic
     - 0
     - 26
   * - several groups
     - 342
     - 34
   * - all hold buffers and delay cells
     - 11,113
     - 1,869

By kind, from the placed stage to the ECO stage (runs/added_cells_release_1_1.txt
and runs/added_cells_release_1_2.txt, both from ``scripts/added_cells.py``):

.. list-table::
   :header-rows: 1

   * - cells since placement
     - release 1.1
     - release 1.2
   * - added, hold
     - 11,104
     - 1,865
   * - added, setup and slew repair
     - 983
     - 275
   * - added, clock
     - 1,030
     - 999
   * - added, port and antenna
     - 0
     - 0
   * - added, all kinds
     - 13,117
     - 3,139
   * - removed (repair, netlist, delay cells)
     - 1,108
     - 690
   * - instances placed / routed
     - 81,507 / 93,516
     - 80,975 / 83,424

Three causes stand behind them.

- **Padding.** The router's hold repair pads every end that meets the margin
  narrowly, for crosstalk and variation beyond the derates that sign-off
  times. The scan inputs, joined flop to flop with no logic between, were
  padded wherever two flops sat on different clock leaves. On release 1.1's
  chains only 222 of 21,051 flop-to-flop links had the capturing clock more
  than 10 ps after the launching one at FF, and none more than 20 ps. The
  scan paths did not need 8,008 buffers, and the padding was not asked for.
- **Margins on the wrong extraction.** Hold was repaired to 5 ps at the tree,
  10 ps on the global routes and 5 ps in the ECO, against the router's
  extraction, which reads 17% more capacitance than sign-off's
  (runs/extraction.rst).
- **Macro clocks with the registers.** The tree builder clocked the 36 macros
  with the registers, each behind a buffer of its own: 281.7 ps on average at
  SS (273.7 to 296.7 ps) against 282.2 ps for all sinks. The macros want
  50 ps of hold on every input, so a register that launched into a macro
  from early in the tree needed delay. At FF the worst of them was clocked at
  157 ps into a macro clocked at 182 ps.

Fixes
-----

- Hold repair now mends only the ends that miss the margin (a hook of the
  router, tools/README.rst), to 0 ps at the tree, 2 ps on the global routes and
  3 ps in the ECO, where the ECO times sign-off's own extraction.
- ``flow/macro_clock.tcl`` moves each macro's clock buffer up the tree to the
  net whose arrival brings the macro closest to a target, then sizes the
  buffer to arrive no earlier than that target. The target is 45 ps ahead of
  the latest register at SS, which keeps the skew with the macros counted
  near 45 ps, inside the 60 ps limit. A trial at 50 ps took the tree's skew to
  62.5 ps at SS, because the buffers move a whole level at a time, so 45 ps
  stays. On release 1.2 the macros arrive at 264.5 ps on average at SS
  (256.3 to 278.6 ps) and 166.0 ps at FF, 17 and 7 ps earlier than on
  release 1.1. The macros' read paths gain what the write paths lose. On release
  1.1 the write paths into the macros had +127 ps of setup slack at SS or
  more, and the read paths out of them +386 ps.
- Where hold cells are still needed, the repair takes them from the
  hold-buffer list of the set-up (``HB1xp67`` to ``HB4xp67``). On the release
  the input-port registers take the larger ones: 558 cells for 488 pins, of
  them 229 ``HB4xp67``, 163 ``HB3xp67``, 138 ``HB2xp67``, 27 ``HB1xp67`` and
  one ``BUFx2`` (runs/added_cells_release_1_2.txt).

Power recovery
--------------

``flow/recover.tcl`` runs at the start of the ECO stage on the routed stage's
extraction. It swaps LVT and SLVT cells to RVT, whose pins are the same in
every flavour, so that nothing is routed again for them. It takes cells down
one drive step and removes delay cells whose delay the hold slack covers. Each
change stays only while setup keeps 10 ps and hold 4 ps at SS and FF, or the
worst slack before it where that is lower. The driver of every net that is
routed again keeps 20 ps more setup slack, because such nets came out up to
16 ps slower than the wires that they were timed on. On the release it swapped
9,172 cells, downsized 5,765 and removed 303 delay cells.
92 removals were put back, and 9,253 nets were routed again.

The router's own ``repair_timing -recover_power`` was tried on release 1.1's
layout. At 100% with a 10 ps setup margin it changed nothing, and at 20% with
no margin it saved 0.15 mW and left 0.34 ps of setup. The clock cells to RVT
saved 0.26 mW more on top of the step, but setup fell to -30 ps at SS, so the
clock cells stay as the tree built them.

Attempts
--------

Each attempt was a whole run from synthesis at 8 threads. Sign-off timing is
from ``signoff run --only slack`` on the run's layout. Figures marked flow are
the flow's own timing, which reads sign-off's extraction from attempt 1 on.
Skew and insertion are the extracted ones of ``scripts/clock_tree.tcl``,
macros counted.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - instances routed
     - hold cells
     - cell area um2
     - cells and clock, mW
     - setup SS / hold FF, ps
     - skew SS / TT / FF, ps
     - latest arrival SS / TT / FF, ps
   * - release-1.1
     - the released flow
     - 93,516
     - 11,113
     - 13,632.0
     - 62.15
     - +65.1 / +7.0 sign-off
     - 26.3 / 23.7 / 23.6
     - 298.0 / 224.2 / 184.4
   * - r12-a1
     - open extraction and refitted table, macro clocks 45 ps early, hold
       repair of misses only to 5 / 10 / 5 ps
     - 87,595
     - 5,679
     - 13,256.4
     - not measured
     - +53.8 / +5.1 flow
     - 43.7 / 35.0 / 32.3
     - 299.5 / 226.4 / 187.9
   * - r12-a2
     - hold margins 0 / 2 / 1 ps
     - 83,358
     - 1,442
     - 13,009.0
     - 61.15, with the ECO's margin at 2 ps (1,594 hold cells)
     - +54.2 / +0.1 sign-off
     - 43.4 / 35.9 / 32.6
     - 299.2 / 227.0 / 187.8
   * - r12-a3
     - power recovery, ECO hold margin 3 ps, extraction read ahead of the
       constraints
     - 83,424
     - 1,869
     - 12,935.6
     - 60.48 (release-1.2, the same layout)
     - +9.2 / +2.2 sign-off
     - 43.3 / 35.5 / 32.2
     - 299.7 / 226.9 / 187.8

Attempt 1's route stage added 3,369 hold buffers, most of them on scan inputs
whose slack lay between 0 and the 10 ps margin. Attempt 2 cut the margins,
and attempt 2's sign-off hold of +0.1 ps at FF, on a write-data input of a
macro, set attempt 3's ECO margin at 3 ps. Attempt 3 is kept, and the
release (release-1.2) built it again from a clean checkout.

Power by group
--------------

Sign-off power at TT on the workload (estimates, because the macros have
typical views only), from ``scripts/power_table.py`` on the sign-off power reports of release 1.1
(its layout built again from a clean checkout of ``b1c52fb``, which gave its
148.431 mW to the digit, and ``signoff run --only power``) and of release 1.2
(the release run), the release-1.1 folder being that rebuild's::

   Generated by scripts/power_table.py: python3 scripts/power_table.py release-1.1=build/rel11/signoff/power/report.json release-1.2=build/signoff/release/report.json --instances release-1.1=build/rel11/signoff/power/power/instances.tsv --instances release-1.2=build/signoff/release/power/instances.tsv

   Power by group, mW

   release-1.1  report     build/rel11/signoff/power/report.json
   release-1.2  report     build/signoff/release/report.json
   release-1.1  instances  build/rel11/signoff/power/power/instances.tsv
   release-1.2  instances  build/signoff/release/power/instances.tsv

   mW                         release-1.1  release-1.2  change mW  change %
   total                          148.431      146.752     -1.680      -1.1
   macros                          86.279       86.276     -0.003      -0.0
   standard cells and clock        62.152       60.476     -1.676      -2.7
   clock network                   11.968       11.573     -0.395      -3.3
   sequential                      31.632       31.837     +0.205      +0.6
   combinational                   18.551       17.066     -1.486      -8.0
   internal                        35.592       34.543     -1.049      -2.9
   switching                       26.804       26.187     -0.617      -2.3
   leakage                          0.035        0.022     -0.013     -37.9
   hold buffers                     1.448        0.277     -1.171     -80.8
   hold buffers, count             11,113        1,869     -9,244
   clock-tree buffers              11.691       11.294     -0.397      -3.4
   clock-tree buffers, count        1,030          999        -31
   instance table                  62.431       60.752     -1.680      -2.7
   instance table, count          203,212      192,592    -10,620

   Standard cells and clock is the total less the macros.

What limits the power
---------------------

The standard cells and clock came down by 1.68 mW, 2.7%, where 10% was aimed
at, so the aim is missed. The hold cells gave 1.17 mW of it (1.45 to
0.28 mW), and the clock-tree buffers 0.40 mW.

- About half of the standard cells' and clock's power is the clock itself:
  11.6 mW in the clock network and, within the 31.8 mW of sequential power,
  the registers' own clock pins (19.2 mW on release 1.1, measured by a probe
  on its layout). Neither sizing nor a threshold swap reaches that power.
- Leakage at TT is 0.02 mW, so swapping 9,172 cells to RVT saves almost
  nothing at the corner where power is judged. At SS, where leakage is about
  seven times higher, the recovery took release 1.1's leakage from 0.308 to
  0.217 mW in a trial on its layout.
- Setup bounds the recovery: it took the worst setup slack at SS from
  53.45 to 10.00 ps, its floor (build/flow/7_eco/recover.rpt of the
  release-1.2 run), and cell area from 13,003.9 to 12,909.0 um2.
- The remaining lever is clock gating. A probe on release 1.1's netlist and
  power table found 9,026 registers without a clock gate, 5,872 of them
  enable flops (7.2 mW of clock-pin power, mostly the drain's slot, crossbar
  and output registers), and the 147 existing pipeline gates open 95.9% of
  the workload. Gating those enable flops changes the synthesized netlist,
  and was not among this release's three attempts.

Release 1.5: what each kind buys, and the setup floor
------------------------------------------------------

Release 1.4's recovery spent every path down to its 10 ps margin, so its 200
worst endpoints at the ECO stage lay within 5 ps of each other (9.9 to
14.9 ps), where the route stage had left them over 67 ps (49.2 to 116.3 ps).
The correlation compares exactly those 200, and 17 of them missed its 10 ps
limit. Each kind of change was measured on release 1.4's routed database
alone: the ECO stage (``flow/eco.tcl``) was run again from its ``6_droute``
with the recovery limited to one kind, then extracted and compared as ``make
correlation-eco`` does, 4 threads each (folders under ``eco-trials/``). Power is
sign-off's power check at TT on the workload (``signoff run --only power`` on
each layout), cells and clock, the macros' 86.28 mW taken off, and therefore
an estimate. Setup is the flow's SS slack after the recovery and, in the span,
the worst extracted endpoint of the final layout. The ECO stage's estimate in
these runs is release 1.4's, on global routes planned afresh.

.. list-table:: Each kind alone, and release 1.4's recovery, on release 1.4's layout
   :header-rows: 1

   * - run
     - changes
     - nets routed again
     - cell area um2
     - setup after recovery, ps
     - cells and clock, mW
     - 200 worst at the ECO stage, ps
     - past 10 ps
   * - none
     - none
     - 0
     - 13,242.7
     - 49.2
     - 62.25
     - 49.2 to 116.5
     - 6, up to 15.8
   * - swap
     - 7,704 cells to RVT
     - 0
     - 13,242.7
     - 10.1
     - 62.04 (-0.21)
     - 10.0 to 14.5
     - 26, up to 20.4
   * - down
     - 8,673 cells one drive down
     - 14,980
     - 13,107.7
     - 30.7
     - 61.41 (-0.85)
     - 31.6 to 67.1
     - 4, up to 13.1
   * - delay
     - 331 delay cells removed, 6 put back
     - 334
     - 13,223.3
     - 48.1
     - 62.21 (-0.04)
     - 49.2 to 114.4
     - 14, up to 13.9
   * - release-1.4
     - all three at a 10 ps margin
     - 10,598
     - 13,125.6
     - 10.0
     - 61.49 (-0.76)
     - 9.9 to 14.9
     - 17, up to 19.3

Leakage at TT is 0.036 mW in all, so the 7,704 swaps saved 0.21 mW, 0.3% of
the cells and clock, and piled the worst endpoints at the margin. Downsizing
bought four times as much. Together the kinds saved less than downsizing
alone, because the swaps came first and spent the slack that downsizing
would have used. The delay-cell removals bought 0.04 mW but take out about
300 instances, which the instance limit needs.

Setup floor
~~~~~~~~~~~

``flow/recover.tcl`` now keeps every changed cell's pins at or above a setup
floor, the slack of the 200th worst endpoint plus 10 ps, with the reroute
margin of 20 ps on top for the drivers of nets that are routed again. Where
the floor lies above the worst slack, every change must also leave the worst
slack where it was. doc/flow.rst (Recovery floor) derives the figure. On
release 1.4's layout the floor was 126.3 ps:

.. list-table:: The floor on release 1.4's layout (ECO stage alone)
   :header-rows: 1

   * - run
     - recovery
     - ECO estimate
     - nets routed again
     - cells and clock, mW
     - 200 worst, ps
     - past 10 ps
     - class 50-200 um
   * - r200m10
     - all kinds above the floor (3,841 swaps, 5,196 downsized, 333 delay cells)
     - planned afresh
     - 8,561
     - 61.79
     - 49.6 to 115.3
     - 7, up to 14.8
     - 1.014
   * - r200m10i
     - the same
     - routes kept
     - 8,561
     - 61.79
     - 49.6 to 115.3
     - 4, up to 13.1
     - 1.028
   * - r200nosw
     - no swaps (6,067 downsized, 299 delay cells)
     - routes kept
     - 10,066
     - 61.84
     - 49.0 to 115.3
     - 2, up to 12.7
     - 1.021
   * - r200dm
     - all kinds, delay cells at a 10 ps margin (443 removed)
     - routes kept
     - 8,649
     - not measured
     - 49.5 to 108.0
     - 8, up to 18.9
     - 1.028
   * - none, nonei
     - none
     - afresh, kept
     - 0
     - 62.25
     - 49.2 to 116.5
     - 6 and 3
     - 0.998

Above the floor the swaps saved 0.04 mW (r200m10 against r200nosw), so
release 1.5 leaves the threshold flavours as the earlier stages set them.
Delay cells keep the floor too: at the 10 ps margin their removals brought
endpoints into the band of the worst and the misses rose from 4 to 8. The
recovery then costs 0.42 mW of what release 1.4's saved, 0.7% of the cells
and clock.

A trial that also removed repair buffers (``main2`` to ``main4``) was
dropped. Of about 2,400 buffers tried, most broke a slew, load or timing
limit, and each removal that was put back left its nets timed on an
estimate, which took the worst setup slack to 15.8 ps before extraction.

Planning the ECO stage's saved global routes afresh (release 1.4) moved the
estimate of nets that no change had touched: with no recovery at all, the
misses were 6 on fresh plans and 3 on the kept routes, the route stage's own
figure. Release 1.5 keeps the route stage's global routes for untouched nets
again. Its 50 to 200 um class then reads 1.021 to 1.028, within the 5% limit,
where release 1.3's incremental routes of 8,888 recovered nets had read 1.051.

Power of the runs (``scripts/power_table.py`` on each run's power report, the
folders under eco-trials/)::

   Power by group, mW

   none         report     eco-trials/none/power/report.json
   swap         report     eco-trials/swap/power/report.json
   down         report     eco-trials/down/power/report.json
   delay        report     eco-trials/delay/power/report.json
   floor        report     eco-trials/r200m10/power/report.json
   floor-noswap report     eco-trials/r200nosw/power/report.json
   none         instances  eco-trials/none/power/power/instances.tsv
   swap         instances  eco-trials/swap/power/power/instances.tsv
   down         instances  eco-trials/down/power/power/instances.tsv
   delay        instances  eco-trials/delay/power/power/instances.tsv
   floor        instances  eco-trials/r200m10/power/power/instances.tsv
   floor-noswap instances  eco-trials/r200nosw/power/power/instances.tsv

   mW                            none     swap  change mW  change %     down  change mW  change %    delay  change mW  change %    floor  change mW  change %  floor-noswap  change mW  change %
   total                      148.529  148.318     -0.211      -0.1  147.683     -0.846      -0.6  148.489     -0.040      -0.0  148.066     -0.463      -0.3       148.113     -0.416      -0.3
   macros                      86.276   86.276     +0.000      +0.0   86.276     -0.000      -0.0   86.276     -0.000      -0.0   86.276     -0.000      -0.0        86.276     -0.000      -0.0
   standard cells and clock    62.253   62.042     -0.211      -0.3   61.408     -0.845      -1.4   62.214     -0.039      -0.1   61.790     -0.463      -0.7        61.837     -0.416      -0.7
   clock network               11.599   11.596     -0.003      -0.0   11.575     -0.024      -0.2   11.598     -0.001      -0.0   11.595     -0.004      -0.0        11.596     -0.003      -0.0
   sequential                  32.469   32.415     -0.054      -0.2   31.998     -0.471      -1.5   32.478     +0.009      +0.0   32.330     -0.139      -0.4        32.318     -0.152      -0.5
   combinational               18.185   18.030     -0.154      -0.8   17.834     -0.351      -1.9   18.137     -0.048      -0.3   17.864     -0.320      -1.8        17.923     -0.262      -1.4
   internal                    35.801   35.642     -0.160      -0.4   35.283     -0.518      -1.4   35.782     -0.019      -0.1   35.574     -0.227      -0.6        35.603     -0.198      -0.6
   switching                   26.691   26.653     -0.038      -0.1   26.367     -0.325      -1.2   26.671     -0.021      -0.1   26.461     -0.230      -0.9        26.474     -0.217      -0.8
   leakage                      0.036    0.023     -0.013     -36.6    0.033     -0.003      -8.9    0.036     -0.000      -0.0    0.031     -0.006     -16.0         0.035     -0.001      -2.5
   hold buffers                 0.283    0.282     -0.000      -0.1    0.274     -0.009      -3.1    0.277     -0.005      -1.9    0.270     -0.013      -4.6         0.272     -0.011      -3.8
   hold buffers, count          2,691    2,688         -3              2,685         -6              2,643        -48              2,637        -54                   2,639        -52
   clock-tree buffers          11.323   11.321     -0.003      -0.0   11.300     -0.024      -0.2   11.322     -0.001      -0.0   11.320     -0.004      -0.0        11.321     -0.002      -0.0
   clock-tree buffers, count      984      984         +0                984         +0                984         +0                984         +0                     984         +0
   instance table              62.529   62.318     -0.211      -0.3   61.683     -0.846      -1.4   62.489     -0.040      -0.1   62.066     -0.463      -0.7        62.113     -0.416      -0.7
   instance table, count      191,304  191,301         -3            194,399     +3,095            191,014       -290            192,777     +1,473                 193,128     +1,824

   Standard cells and clock is the total less the macros.

