Runs
====

Each row is one run of the flow at full size (``LANES = 16``, 36 macros),
8 threads. Slack is the flow's own timing at SS (setup) and FF (hold), with
scan flops, clock gates, 5% OCV and 27 ps setup uncertainty; hold before the
tree is with ideal clocks. Area is standard-cell area without taps and fill.
Overflow and DRC count are those of routing; the trial runs stop at the trial
clock tree.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - setup WNS
     - setup TNS
     - hold WNS
     - overflow
     - DRC
     - instances
     - cell area
     - record
   * - trial-1
     - de93505 with an unfinished ingress change
     - trial tree
     - -127.6 ps placed, +47.9 ps tree
     - -3,418 ps placed
     - +5.1 ps tree
     - not routed
     - not routed
     - 82,046
     - not recorded
     - adder_stage_split.rst
   * - trial-2
     - b0c4c6d with an unfinished ingress change
     - trial tree
     - +69.1 ps placed, +40.2 ps tree
     - 0
     - +5.0 ps tree
     - not routed
     - not routed
     - 81,169
     - 12,744 um2
     - adder_stage_split.rst
   * - trial-3
     - a6a3d59, with the scan enable's setup left out of layout timing
     - trial tree
     - +110.5 ps placed, +47.4 ps tree
     - 0
     - +5.1 ps tree
     - not routed
     - not routed
     - 80,353
     - 12,679 um2
     - scan_enable_setup.rst
   * - route-1
     - trial-3 netlist (a6a3d59)
     - detailed route, ECO, GDS, whole sign-off (FAIL, 20 checks passed)
     - +31.6 ps flow, +41.3 ps sign-off SS
     - 0
     - +8.7 ps flow, +1.0 ps sign-off FF
     - 0 (M6 held back over the macros)
     - 5,364 sign-off markers, 196 DRC
     - 92,886 cells
     - 13,569 um2
     - route_first.rst
   * - trial-4
     - e2041af (reset bypass from kit cells), every port buffered
     - trial tree; structure and crossings checked on its netlist
     - +105.4 ps placed, +55.1 ps tree
     - 0
     - +5.0 ps tree
     - not routed
     - not routed
     - 81,538
     - 12,756 um2
     - reset_bypass.rst
   * - route-2
     - e2041af, frozen; flow of 65554b8 (run-time macro LEFs, straps on M5 to M9)
     - ECO, GDS, whole sign-off (FAIL on IR drop 2.03% and on cleared pending rows)
     - +46.5 ps flow, +58.8 ps sign-off SS
     - 0
     - +10.3 ps flow, +5.6 ps sign-off (worst corner)
     - 0
     - 0 router, 0 DRC
     - 93,227
     - 13,592 um2
     - route_clean.rst
   * - route-3
     - e2041af, frozen; flow of f8a395a (M6 straps every 5.4 um)
     - ECO, GDS, whole sign-off (PASS, recorded)
     - +42.0 ps flow, +55.4 ps sign-off SS
     - 0
     - +9.8 ps flow, +3.5 ps sign-off FF
     - 0
     - 0 router, 0 DRC
     - 92,576
     - 13,555 um2
     - route_clean.rst, signoff_route3.txt
   * - corr-A
     - e2041af, frozen; fitted RC table, rule forecast on global routes
     - ECO, correlation
     - +49.4 ps flow
     - 0
     - +10.8 ps flow
     - 0
     - 0 router
     - 91,419
     - 13,565 um2
     - correlation.rst
   * - corr-B
     - corr-A's global routes, detailed routing without timing
     - detailed route, correlation
     - +28.6 ps flow
     - 0
     - +5.8 ps flow (before the ECO)
     - 0
     - 0 router
     - 90,561 (before the ECO)
     - 13,515 um2
     - correlation.rst
   * - corr-C
     - corr-A with the clock leaves held to M4 to M7 from the route stage on
     - ECO, correlation
     - +51.0 ps flow
     - 0
     - +11.2 ps flow
     - 0
     - 0 router
     - not recorded
     - not recorded
     - correlation.rst
   * - corr-C2
     - corr-C with the tree stage's margin kept through hold repair (61.7 ps at the tree)
     - ECO, correlation
     - +51.3 ps flow
     - 0
     - +11.3 ps flow
     - 0
     - 0 router
     - 91,599
     - 13,576 um2
     - correlation.rst
   * - release-1.0
     - e2041af, frozen; flow of e19e36e (corr-C2's flow, shift mode with the scan enable timed), clean checkout
     - ECO, GDS, whole sign-off (PASS, recorded), own scripts, views
     - +51.3 ps flow, +63.5 ps sign-off SS
     - 0
     - +11.3 ps flow, +9.2 ps sign-off FF
     - 0
     - 0 router, 0 DRC
     - 91,599
     - 13,576 um2
     - signoff_release.txt, worst_paths.rst
   * - release-1.0 rebuilt
     - ``3bec37f``: release-1.0's design and flow, correlation scripts added
     - detailed route, correlation
     - +51.3 ps flow
     - 0
     - +7.7 ps flow (before the ECO)
     - 0
     - 0 router
     - 90,689 (before the ECO)
     - 13,523 um2
     - correlation.rst (decomposition)
   * - corr-1.1-1
     - release-1.0, table refitted on release-1.0, no forecast
     - detailed route, correlation
     - +54.6 ps flow
     - 0
     - +6.2 ps flow (before the ECO)
     - 0
     - 0 router
     - not recorded
     - not recorded
     - correlation.rst (attempt 1)
   * - corr-1.1-2
     - release-1.0, near-critical long nets held to layer pairs
     - detailed route, correlation
     - +6.1 ps flow
     - 0
     - +7.8 ps flow (before the ECO)
     - 0
     - 0 router
     - 90,657 (before the ECO)
     - 13,507 um2
     - correlation.rst (attempt 2)
   * - corr-1.1-3
     - ``42f4799``: table with pin term for signal nets, forecast for clock nets
     - detailed route, correlation
     - +57.2 ps flow
     - 0
     - +5.4 ps flow (before the ECO)
     - 0
     - 0 router
     - 91,094 (before the ECO)
     - 13,491 um2
     - correlation.rst (attempt 3)
   * - release-1.1
     - e2041af, frozen; flow of ``5f1fcd4`` (corr-1.1-3's, and the views' reference registers chosen on extraction), clean checkout
     - ECO, GDS, whole sign-off (PASS, recorded), release run, own scripts, views
     - +57.2 ps flow, +65.1 ps sign-off SS
     - 0
     - +9.2 ps flow, +7.0 ps sign-off FF
     - 0
     - 0 router, 0 DRC
     - 93,516
     - 13,632 um2
     - signoff_release_1_1.txt, signoff_release_1_1_bars.txt, correlation.rst
   * - r12-extract
     - e2041af; flow of ``9ac1885`` (release 1.1's with the routed stages extracted as sign-off does)
     - ECO
     - +65.1 ps flow SS
     - 0
     - +10.4 ps flow FF
     - 0
     - 0 router
     - 92,454
     - 13,571 um2
     - extraction.rst
   * - r12-refit
     - e2041af; r12-extract's flow with the table refitted to its extraction (``dcda2a1``)
     - ECO
     - +53.4 ps flow SS
     - 0
     - +11.0 ps flow FF
     - 0
     - 0 router
     - 91,701
     - 13,528 um2
     - extraction.rst
   * - r12-a1
     - e2041af; r12-refit's flow, macro clocks moved 45 ps ahead, hold repair of misses only to 5 / 10 / 5 ps
     - ECO
     - +53.8 ps flow SS
     - 0
     - +5.1 ps flow FF
     - 0
     - 0 router
     - 87,595
     - 13,256 um2
     - recovery.rst
   * - r12-a2
     - e2041af; flow of ``930de0f`` (hold margins 0 / 2 / 1 ps)
     - ECO, sign-off slack, clocks and electrical
     - +53.5 ps flow, +54.2 ps sign-off SS
     - 0
     - +0.6 ps flow, +0.1 ps sign-off FF
     - 0
     - 0 router
     - 83,358
     - 13,009 um2
     - recovery.rst
   * - r12-a3
     - e2041af; flow of ``cb1086a`` (power recovery, ECO hold margin 3 ps, extraction read ahead of the constraints)
     - ECO, sign-off slack and electrical
     - +9.2 ps flow, +9.2 ps sign-off SS
     - 0
     - +2.3 ps flow, +2.2 ps sign-off FF
     - 0
     - 0 router
     - 83,424
     - 12,936 um2
     - recovery.rst
   * - release-1.2
     - e2041af, frozen; flow of ``cb1086a`` (r12-a3's) at ``afffa54``, clean checkout
     - ECO, GDS, whole sign-off (PASS, recorded), release run, own scripts, views
     - +9.2 ps flow, +9.2 ps sign-off SS
     - 0
     - +2.3 ps flow, +2.2 ps sign-off FF
     - 0
     - 0 router, 0 DRC
     - 83,424
     - 12,936 um2
     - signoff_release_1_2.txt, signoff_release_1_2_bars.txt, recovery.rst, added_cells_release_1_2.txt
   * - r12-unloaded
     - e2041af; release-1.2's placed stage, clock tree to ECO rebuilt with the macro clock step removing unloaded buffers, 4 threads
     - ECO, own layout checks
     - +53.3 ps tree, +9.1 ps flow
     - 0
     - +1.0 ps flow
     - 0
     - 0 router
     - 83,588
     - 12,946 um2
     - unloaded_clock_buffer.rst
   * - r13-a1
     - e2041af; flow of ``6d42c59`` (clock nets priced by their own tables, fitted on release-1.2's layout)
     - ECO, correlation at both stages
     - +9.4 ps flow SS
     - 0
     - +1.5 ps flow FF
     - 0
     - 0 router
     - 83,514
     - 12,943 um2
     - correlation.rst
   * - r13-a2
     - e2041af; flow of ``dbc7e47`` (trunk estimated on gcell centres, unloaded tree buffers removed)
     - ECO, correlation and path split at both stages
     - +8.5 ps flow SS
     - 0
     - +2.0 ps flow FF
     - 0
     - 0 router
     - 83,671
     - 12,953 um2
     - correlation.rst
   * - r13-a3
     - e2041af; flow of ``1effa69`` (the route stage's global-routing settings in the ECO stage); ECO layout identical to r13-a2's
     - ECO, correlation and path split at both stages, own layout checks
     - +8.5 ps flow SS
     - 0
     - +2.0 ps flow FF
     - 0
     - 0 router
     - 83,671
     - 12,953 um2
     - correlation.rst
   * - release-1.3
     - e2041af, frozen; flow of ``1effa69`` (r13-a3's) at ``9394169``, clean checkout
     - ECO, GDS, whole sign-off (PASS, recorded), release run, own scripts, views
     - +8.5 ps flow, +8.7 ps sign-off SS
     - 0
     - +2.0 ps flow, +2.0 ps sign-off FF
     - 0
     - 0 router, 0 DRC
     - 83,671
     - 12,953 um2
     - signoff_release_1_3.txt, signoff_release_1_3_bars.txt, correlation.rst, added_cells_release_1_3.txt
   * - r14-a1
     - e2041af; flow of ``abc3f20`` with a load delay bound of 23 ps in a 100 ps window, sizing only
     - ECO, correlation, path split and sensitivity at both stages, power
     - +9.1 ps flow SS
     - 0
     - +1.5 ps flow FF
     - 0
     - 0 router
     - 83,387
     - 12,974 um2
     - correlation.rst
   * - r14-a2
     - e2041af; flow of ``abc3f20`` (bound 17 ps, window 150 ps, buffers where sizing falls short)
     - ECO, correlation, path split and sensitivity at both stages, power
     - +9.5 ps flow SS
     - 0
     - +2.2 ps flow FF
     - 0
     - 0 router
     - 84,133
     - 13,062 um2
     - correlation.rst
   * - r14-a3
     - e2041af; flow of ``d2a596f`` (sizing aim 12 ps, hold repair after the sizing, ECO routes planned afresh)
     - ECO, correlation, path split and sensitivity at both stages
     - +9.9 ps flow SS
     - 0
     - +1.6 ps flow FF
     - 0
     - 0 router
     - 84,820
     - 13,154 um2
     - correlation.rst
   * - release-1.4
     - e2041af, frozen; flow of ``d2a596f`` (r14-a3's) at ``b7dff62``, clean checkout; ECO layout identical to r14-a3's
     - ECO, GDS, whole sign-off (PASS, recorded), release run, own scripts, views
     - +9.9 ps flow, +10.0 ps sign-off SS
     - 0
     - +1.6 ps flow, +1.0 ps sign-off FF
     - 0
     - 0 router, 0 DRC
     - 84,820
     - 13,154 um2
     - signoff_release_1_4.txt, signoff_release_1_4_bars.txt, correlation.rst, added_cells_release_1_4.txt, hold_cells_release_1_4.txt, worst_paths_release_1_4.txt
   * - r15-a1
     - e2041af; flow of ``d29f321``: recovery floor, no threshold swaps, repair buffers removed too, ECO routes kept, macro hold margin
     - ECO, correlation, path split and sensitivity at both stages, layout checks (route check failed on hold)
     - +53.1 ps flow SS
     - 0
     - -0.5 ps flow FF
     - 0
     - 0 router
     - 85,257
     - 13,145 um2
     - correlation.rst, recovery.rst
   * - r15-a2
     - e2041af; flow of ``5ddd882`` (buffer removal taken out)
     - ECO, correlation, path split and sensitivity at both stages, layout checks, power
     - +53.2 ps flow SS
     - 0
     - +0.9 ps flow FF
     - 0
     - 0 router
     - 84,928
     - 13,126 um2
     - correlation.rst, recovery.rst
   * - release-1.5, first record run
     - e2041af, frozen; flow of ``9570f92``, clean checkout; ECO layout identical to r15-a2's
     - ECO, GDS, whole sign-off (PASS), own scripts; the views check failed (SS hold of views and layout 1.3 ps apart), so the run was not recorded
     - +53.2 ps flow, +56.4 ps sign-off SS
     - 0
     - +0.9 ps flow, +0.9 ps sign-off FF
     - 0
     - 0 router, 0 DRC
     - 84,928
     - 13,153 um2
     - correlation.rst; tools/README.rst (views)
   * - release-1.5
     - e2041af, frozen; flow of ``b4bd3cc`` (views' constraints written in the open timer), clean checkout; ECO layout identical to r15-a2's
     - ECO, GDS, whole sign-off (PASS, recorded), release run, own scripts, views
     - +53.2 ps flow, +56.4 ps sign-off SS
     - 0
     - +0.9 ps flow, +0.9 ps sign-off FF
     - 0
     - 0 router, 0 DRC
     - 84,928
     - 13,153 um2
     - signoff_release_1_5.txt, signoff_release_1_5_bars.txt, correlation.rst, recovery.rst, added_cells_release_1_5.txt, hold_cells_release_1_5.txt, worst_paths_release_1_5.txt
   * - r16-a1
     - clock-gated RTL of ``1760ee8`` (50 gates after freeze); fan-out limit at every repairing stage, delay cells reserved for hold repair, gates placed at their registers
     - ECO, layout checks (placement margin failed at 76.7 ps), correlation, path split and sensitivity at both stages, idle power, sign-off slack, electrical, crossings, clocks and power
     - +51.3 ps flow SS
     - 0
     - +2.0 ps flow FF
     - 0
     - 0 router
     - 80,316
     - 12,737 um2 after the recovery
     - clock_gating.rst
   * - r16-a2
     - clock-gated RTL; flow of ``4bd3d4e`` (a second setup repair after the placement's load delay step)
     - ECO, layout checks (route check failed on hold), correlation, path split and sensitivity at both stages, idle power, sign-off slack, electrical, crossings, clocks and power
     - +57.6 ps flow SS
     - 0
     - -0.2 ps flow FF
     - 0
     - 0 router
     - 80,044
     - 12,747 um2 after the recovery
     - clock_gating.rst
   * - r16-a3
     - clock-gated RTL; flow of ``94e912d`` (6 ps more hold margin at the macro inputs in the ECO's repair)
     - ECO, layout checks (pass)
     - +57.6 ps flow SS
     - 0
     - +1.7 ps flow FF
     - 0
     - 0 router
     - 80,084
     - not recorded
     - clock_gating.rst
   * - release-1.6, first record run
     - clock-gated RTL of ``94e912d`` (r16-a3's), clean checkout
     - ECO, GDS, whole sign-off stopped after sign-off's rtl check failed: its reader kept six gated arrays as memories (design review, D19)
     - +57.6 ps flow SS (r16-a3's layout)
     - 0
     - +1.7 ps flow FF
     - 0
     - 0 router
     - not counted
     - not counted
     - clock_gating.rst
   * - release-1.6
     - clock-gated RTL with the gated arrays declared packed; flow of ``3521f04`` (r16-a3's), clean checkout
     - ECO, GDS, whole sign-off (PASS, recorded), release run, own scripts, views
     - +43.5 ps flow, +50.5 ps sign-off SS
     - 0
     - +1.1 ps flow, +1.1 ps sign-off FF
     - 0
     - 0 router, 0 DRC
     - 79,892
     - 12,749 um2
     - signoff_release_1_6.txt, signoff_release_1_6_bars.txt, clock_gating.rst, correlation.rst, added_cells_release_1_6.txt, hold_cells_release_1_6.txt, worst_paths_release_1_6.txt
   * - spares-1
     - release 1.6 RTL; flow of ``94dc84e`` (spares before the placement repairs)
     - ECO, hold cells counted (3,504, over 2,778)
     - +52.0 ps flow SS
     - 0
     - +1.5 ps flow FF
     - 0
     - 0 router
     - 83,315
     - 13,006 um2 after the recovery
     - spare_cells.rst
   * - spares-2
     - release 1.6 RTL; flow of ``2819bf3`` (spares after the placement repairs)
     - ECO, hold cells counted (3,766)
     - +46.4 ps flow SS
     - 0
     - -1.7 ps flow FF
     - 0
     - 0 router
     - 83,306
     - 12,985 um2 after the recovery
     - spare_cells.rst
   * - spares-3
     - release 1.6 RTL; flow of ``71c0232`` (spares after the tree stage)
     - ECO stopped: recovery reroutes overflowed 1 gcell edge
     - +43.5 ps flow SS at detailed route
     - 0
     - -3.6 ps flow FF at detailed route
     - 1 edge in the recovery
     - not routed
     - not counted
     - not recorded
     - spare_cells.rst
   * - spares-4
     - release 1.6 RTL; flow of ``2266d10`` (centres clear of the macros)
     - ECO, hold cells counted (2,075); tree skew 67.2 ps at SS
     - +43.0 ps flow SS
     - 0
     - +1.9 ps flow FF
     - 0
     - 0 router
     - 81,597
     - 12,914 um2 after the recovery
     - spare_cells.rst
   * - spares-5
     - release 1.6 RTL; flow of ``1ccace6`` (spare flops timed onto the tree)
     - ECO, hold cells counted (2,096)
     - +41.1 ps flow SS
     - 0
     - +1.1 ps flow FF
     - 0
     - 0 router
     - 81,603
     - 12,914 um2 after the recovery
     - spare_cells.rst
   * - spares-6
     - release 1.6 RTL; flow of ``be0845e``
     - ECO, hold cells counted (2,113)
     - +42.5 ps flow SS
     - 0
     - -1.0 ps flow FF
     - 0
     - 0 router
     - 81,650
     - 12,914 um2 after the recovery
     - spare_cells.rst
   * - spares-7
     - release 1.6 RTL; flow of ``ea9ddef`` (centres inside the core edges)
     - ECO
     - +43.3 ps flow SS
     - 0
     - -0.2 ps flow FF
     - 0
     - 0 router
     - 81,595
     - 12,901 um2 after the recovery
     - spare_cells.rst
   * - spares-8
     - release 1.6 RTL; flow of ``ccb9c63`` (ECO hold margin 6 ps)
     - ECO, hold cells counted (3,587)
     - +42.8 ps flow SS
     - 0
     - +4.4 ps flow FF
     - 0
     - 0 router
     - 82,978
     - 12,907 um2 after the recovery
     - spare_cells.rst
   * - spares-9
     - release 1.6 RTL; flow of ``da6e798`` (ECO hold margin 4 ps)
     - ECO, layout checks (pass), spare cells (pass), GDS, sign-off structure, equiv, rtl (refused the netlist), placement, routing (pass)
     - +43.3 ps flow SS
     - 0
     - +2.0 ps flow FF
     - 0
     - 0 router
     - 81,878
     - 12,903 um2 after the recovery
     - spare_cells.rst
   * - release-1.7, first record run
     - release 1.6 RTL; flow of ``d233bcd`` (spares-4's)
     - stopped during sign-off: the clock tree's estimated skew at SS was 67.2 ps, over 60 ps, with a spare flip-flop last
     - +43.0 ps flow SS
     - 0
     - +1.9 ps flow FF
     - 0
     - 0 router
     - 81,597
     - not recorded
     - eco_revision.rst
   * - release-1.7, second record run
     - release 1.6 RTL; flow of ``d35fd11`` (spare flip-flops clocked nearer the median)
     - whole sign-off of the base: SIGNOFF FAIL, since each tie cell and its net shared a name, which stopped every check that reads the netlist, and a spare flip-flop hung on a bank macro's clock net had 61.5 ps of clock slew at TT; make eco passed (40 nets, proof equivalent), the revision's sign-off was stopped
     - +47.2 ps sign-off SS (+41.1 ps flow)
     - 0
     - +1.1 ps sign-off FF (+1.1 ps flow)
     - 0
     - 0 router
     - 81,567 placed
     - not recorded
     - eco_revision.rst
   * - release-1.7
     - release 1.6 RTL and the revision's patches; flow of ``57cbac2`` (spares-10's)
     - base: SIGNOFF PASS, 28 checks; make eco (38 nets rerouted, 8 masks changed); revision: SIGNOFF PASS, 29 checks, frozen among them
     - +51.8 ps sign-off SS (+43.3 ps flow)
     - 0
     - +2.1 ps sign-off FF (+2.0 ps flow)
     - 0
     - 0 router
     - 81,878
     - 12,940.3 um2
     - spare_cells.rst, eco_revision.rst
   * - spares-10
     - release 1.6 RTL; flow of ``c56b90d``
     - ECO, layout checks (pass), spare cells (pass), equivalence (pass), GDS, sign-off structure, equiv, rtl, placement, routing (pass)
     - +43.3 ps flow SS
     - 0
     - +2.0 ps flow FF
     - 0
     - 0 router
     - 81,878
     - 12,903 um2 after the recovery
     - spare_cells.rst
   * - ci25
     - release 1.8 RTL (``3dc94c2``); CI from a clean checkout
     - ECO; layout checks FAIL: placement +78.7 ps, under the 90.1 ps margin, on the adder lanes' alignment paths; CI stopped there
     - +78.7 ps placed, +34.8 ps route stage, +43.2 ps extracted
     - 0
     - +1.6 ps route stage, -2.5 ps extracted before the ECO
     - 0
     - 0 router
     - not recorded
     - not recorded
     - release_1_8.rst
   * - t1
     - release 1.8 RTL (``3dc94c2``) with the placement's repair pricing 1% of period at 10% of area
     - global route
     - +109.4 ps placed, +72.0 ps tree, +79.1 ps route stage
     - 0
     - +1.9 ps route stage
     - 0
     - not routed
     - not recorded
     - not recorded
     - release_1_8.rst
   * - release-1.8, first record run
     - release 1.8 RTL; flow of ``20cf79e``
     - whole sign-off of the base: SIGNOFF FAIL, clocks only (four spare flip-flops on the ingress queue macro's leaf net, 68.7 ps of clock slew at TT); stopped in the views step
     - +80.4 ps flow SS
     - 0
     - flow FF not recorded
     - 0
     - 0 router
     - not recorded
     - not recorded
     - release_1_8.rst
   * - release-1.8, second record run
     - release 1.8 RTL; flow of ``bdd6f83`` (spare clocking off macro nets, hold touch-up)
     - whole sign-off of the base: SIGNOFF PASS, 28 checks; own clock tree check FAIL (skew 60.4 ps at SS extracted); stopped before the revision
     - +80.4 ps flow SS
     - 0
     - +1.9 ps flow FF after the touch-up (-0.2 ps before)
     - 0
     - 0 router
     - not recorded
     - not recorded
     - release_1_8.rst
   * - ci26
     - release 1.8 RTL; CI of ``bdd6f83``
     - ECO; layout checks FAIL on the clock tree check (skew 60.4 ps at SS, 59.0 ps at the tree stage)
     - +80.4 ps flow SS
     - 0
     - +1.9 ps flow FF
     - 0
     - 0 router
     - not recorded
     - not recorded
     - release_1_8.rst
   * - release-1.8
     - release 1.8 RTL and the revision's patches; flow of ``ff513c4`` (macro clock lead 40 ps)
     - base: SIGNOFF PASS, 28 checks; make eco (39 nets rerouted, 8 masks changed); revision: SIGNOFF PASS, 29 checks, frozen among them; own checks pass but the correlation's slack figure (pending) and the revision's scan shift (date test, 17 of 17 with the next commit's script)
     - +78.2 ps sign-off SS (+75.9 ps flow)
     - 0
     - +0.5 ps sign-off FF (+1.3 ps flow)
     - 0
     - 0 router
     - 82,752
     - 13,014.9 um2
     - release_1_8.rst
   * - ci27
     - release 1.8 RTL; CI of ``ff513c4``, beside the release-1.8 run
     - CI passed in 994 s
     - +75.9 ps flow SS
     - 0
     - +1.3 ps flow FF
     - 0
     - 0 router
     - not recorded
     - not recorded
     - release_1_8.rst
   * - t2
     - release 1.8 RTL; release 1.8's flow with the chain order of ``3394e58``, 6 threads
     - ECO; placement +88.8 ps, under the 90.1 ps margin
     - +88.8 ps placed, +53.0 ps tree, +51.6 ps ECO
     - 0
     - +3.1 ps ECO
     - 0
     - 0 router
     - 81,183
     - 12,848 um2 after the recovery
     - release_1_9.rst, hold_cells.rst
   * - t3
     - t2 with the placement repair aimed at 11% of the period
     - stopped at the tree stage: placement +85.6 ps
     - +85.6 ps placed
     - 0
     - not recorded
     - not routed
     - not routed
     - not counted
     - not recorded
     - release_1_9.rst
   * - t4
     - t2 with a 5 um gate term in the chain order
     - ECO
     - +101.6 ps placed, +60.9 ps tree, +14.4 ps route stage, +46.4 ps ECO
     - 0
     - +3.1 ps ECO
     - 0
     - 0 router
     - 81,097
     - 12,846 um2 after the recovery
     - release_1_9.rst
   * - t5
     - t2 with the placement repair closing every reachable end (``a487ef2``); rebuilt as t5b
     - ECO, layout checks
     - +101.2 ps placed, +76.3 ps tree, +72.6 ps ECO
     - 0
     - +3.5 ps ECO after the touch-up
     - 0
     - 0 router
     - 80,843
     - 12,857 um2 after the recovery
     - release_1_9.rst, correlation.rst
   * - t6
     - t5 with detailed routes without timing (``a981ee3``), correlation attempt 1
     - ECO, layout checks (pass), sign-off slack and electrical (pass, +62.8 and +3.6 ps)
     - +101.2 ps placed, +76.3 ps tree, +62.7 ps ECO
     - 0
     - +3.6 ps ECO
     - 0
     - 0 router
     - 80,854
     - 12,853 um2 after the recovery
     - release_1_9.rst, correlation.rst
   * - t7
     - t6 with the signal and clock tables refitted on t6's extraction, correlation attempt 2
     - ECO
     - +93.6 ps placed, +68.3 ps tree, +35.0 ps ECO
     - 0
     - +3.6 ps ECO
     - 0
     - 0 router
     - 80,832
     - 13,003 um2 after the recovery
     - correlation.rst
   * - t8
     - t5 with each signal net held under the top layer of its global route, correlation attempt 3
     - ECO
     - +101.2 ps placed, +76.3 ps tree, +69.6 ps ECO
     - 0
     - +2.1 ps ECO
     - 0
     - 0 router
     - 80,829
     - 12,858 um2 after the recovery
     - correlation.rst
   * - release-1.9, first record run
     - release 1.8 RTL; flow of ``910c187`` (t6's)
     - whole sign-off of the base: SIGNOFF FAIL on IR alone (2.002% VDD, 2.098% VSS at one row end), 27 checks passed; stopped before the revision
     - +62.8 ps sign-off SS (+62.7 ps flow)
     - 0
     - +3.6 ps sign-off FF (+3.6 ps flow)
     - 0
     - 0 router
     - 80,854
     - 12,866 um2
     - release_1_9.rst, ir_drop.rst
   * - ci29
     - release 1.8 RTL; CI of ``910c187``, beside the first record run
     - CI passed in 1,286 s
     - +62.7 ps flow SS
     - 0
     - +3.6 ps flow FF
     - 0
     - 0 router
     - not recorded
     - not recorded
     - release_1_9.rst
   * - t9
     - t6 with large drivers moved off the row ends and the limits mended after the hold repairs (``f1864fd``)
     - ECO, layout checks (pass), sign-off ir, slack, electrical and clocks (pass)
     - +101.2 ps placed, +76.3 ps tree, +70.6 ps ECO
     - 0
     - +1.3 ps ECO
     - 0
     - 0 router
     - 80,918
     - 12,860 um2 after the recovery
     - release_1_9.rst, ir_drop.rst
   * - release-1.9
     - release 1.8 RTL and the revision's patches; flow of ``45c11a2`` (t9's), the second record run of the release
     - base: SIGNOFF PASS, 28 checks; make eco (40 nets rerouted, 8 masks changed); revision, rebuilt by make eco-signoff of ``b6964fc`` on this base: SIGNOFF PASS, 29 checks, frozen among them, after a first build whose spares met three address ports ahead of their buffers failed electrical; own checks pass but the correlation's slack figure (pending)
     - +74.2 ps sign-off SS (+70.6 ps flow)
     - 0
     - +1.1 ps sign-off FF (+1.3 ps flow)
     - 0
     - 0 router
     - 80,918
     - 12,874.5 um2
     - release_1_9.rst
   * - ci30
     - release 1.8 RTL; CI of ``45c11a2``, beside the release-1.9 run
     - CI passed in 1,238 s
     - +70.6 ps flow SS
     - 0
     - +1.3 ps flow FF
     - 0
     - 0 router
     - not recorded
     - not recorded
     - release_1_9.rst

The correlation of the route stage's estimate with the detailed-routed
extraction (``make correlation-droute``), for the runs that measured it:
capacitance as the median of estimated over extracted
(limit 0.95 to 1.05), and the 200 worst SS setup endpoints (limit 10 ps). Up
to release-1.1 the extraction is the router's own; from r12-extract on it is
sign-off's (extraction.rst). No run up to release-1.1 had a signal net over
200 um but release-1.1, with four (1.046). The
figures by layer are in correlation.rst.

.. list-table::
   :header-rows: 1

   * - run
     - clock
     - signal under 10 um
     - 10 to 50 um
     - 50 to 200 um
     - all
     - endpoints over 10 ps
     - largest
   * - route-3
     - 1.171
     - 0.988
     - 1.031
     - 1.042
     - 1.002
     - 18
     - 24.4 ps
   * - release-1.0 (and its rebuild)
     - 1.003
     - 0.932
     - 0.965
     - 0.983
     - 0.942
     - 32
     - 51.8 ps
   * - corr-1.1-1
     - 1.205
     - 1.060
     - 1.036
     - 1.039
     - 1.056
     - 93
     - 57.2 ps
   * - corr-1.1-2
     - 0.998
     - 0.949
     - 0.983
     - 0.999
     - 0.958
     - 32
     - 30.3 ps
   * - corr-1.1-3 and release-1.1
     - 0.995
     - 0.986
     - 1.008
     - 1.014
     - 0.992
     - 43
     - 50.7 ps
   * - r12-extract, against sign-off's extraction
     - 1.109
     - 1.186
     - 1.114
     - 1.070
     - 1.166
     - 158
     - 57.9 ps
   * - r12-refit
     - 1.123
     - 1.005
     - 1.006
     - 1.000
     - 1.007
     - 25
     - 44.8 ps
   * - release-1.2
     - 1.122
     - 0.995
     - 1.002
     - 1.004
     - 0.999
     - 34
     - 37.3 ps
   * - r13-a1
     - 1.010
     - 0.995
     - 1.004
     - 1.001
     - 0.998
     - 17
     - 30.7 ps
   * - r13-a2, r13-a3 and release-1.3
     - 1.011
     - 0.998
     - 1.003
     - 1.002
     - 0.999
     - 45
     - 49.9 ps
   * - r14-a1
     - 1.008
     - 0.996
     - 1.003
     - 0.999
     - 0.998
     - 28
     - 40.6 ps
   * - r14-a2
     - 1.006
     - 0.997
     - 1.000
     - 1.000
     - 0.998
     - 25
     - 35.5 ps
   * - r14-a3 and release-1.4
     - 1.009
     - 0.997
     - 1.000
     - 0.998
     - 0.998
     - 3
     - 11.3 ps
   * - r15-a1, r15-a2 and release-1.5
     - 1.010
     - 1.000
     - 1.002
     - 0.992
     - 1.001
     - 3
     - 27.3 ps
   * - r16-a1
     - 1.009
     - 1.000
     - 1.005
     - 0.992
     - 1.001
     - 22
     - 22.0 ps
   * - r16-a2
     - 1.010
     - 1.001
     - 1.008
     - 0.997
     - 1.002
     - 8
     - 19.8 ps
   * - release-1.6
     - 1.012
     - 0.999
     - 1.003
     - 0.995
     - 1.000
     - 13
     - 24.1 ps
   * - release-1.8
     - 1.010
     - 0.999
     - 1.006
     - 0.997
     - 1.001
     - 16
     - 25.2 ps
   * - t2
     - 1.012
     - 0.993
     - 1.005
     - 0.993
     - 0.996
     - 4
     - 14.3 ps
   * - t4
     - 1.008
     - 0.996
     - 1.005
     - 0.992
     - 0.998
     - 17
     - 26.2 ps
   * - t5 (t5b)
     - 1.008
     - 0.995
     - 1.007
     - 0.995
     - 0.997
     - 21
     - 19.4 ps
   * - t6
     - 1.012
     - 0.991
     - 1.000
     - 0.988
     - 0.993
     - 31
     - 13.2 ps
   * - t7
     - 1.018
     - 0.991
     - 1.016
     - 1.007
     - 0.997
     - 45
     - 17.0 ps
   * - t8
     - 1.009
     - 0.986
     - 1.000
     - 0.996
     - 0.990
     - 25
     - 17.0 ps
   * - t9
     - 1.005
     - 0.992
     - 1.002
     - 0.980
     - 0.994
     - 19
     - 13.2 ps
   * - release-1.9
     - 1.005
     - 0.992
     - 1.002
     - 0.980
     - 0.994
     - 19
     - 13.2 ps

trial_tree.png is the layout of trial-3 after the trial tree: the four queue
macros in the west band, the sixteen bank slices in a 4 x 4 array with their
macros facing the logic column between them, and the standard cells in grey.

route_1.png is the layout of route-1 after the ECO, with fill; it is the
layout that the first whole sign-off ran on. route_3.png is the signed-off
layout of route-3 with its signal wiring on M2 to M7; the power grid is left
out. That wiring covers the bank macros, so the README shows
route_3_floorplan.png instead, drawn from route-3's final DEF by
scripts/layout_picture.tcl with the settings of ``make picture``. It shows the macros with
their M4 obstructions, the standard cells without fill, and only the clock
tree's wiring on M4 to M7. The display controls set visibility but no
transparency, so the signal wiring is left out.

release_1_0.png to release_1_6.png are the release layouts drawn the same
way, and the README shows release_1_6.png.
