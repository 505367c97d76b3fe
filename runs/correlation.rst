Estimate against extraction
===========================

The flow's timing before detailed routing prices each net on its global route
with the per-layer RC table of the technology set-up. ``make correlation-droute``
compares that estimate (the route stage) with the extraction of the
detailed-routed layout. Its limits are a capacitance median within 5%, overall
and for each wire class of 20 nets or more, and every one of the 200 worst SS
setup endpoints within 10 ps.

On route-2 (layout of ``65554b8``) the capacitance passes overall and fails for
the clock nets, and the slack fails. Endpoints are classed by the longest data
net on their worst extracted path::

   class                 nets  median     p10     p90
   clock                 1324   1.177   0.993   1.533  outside the band
   signal <10 um        77250   0.987   0.786   1.269
   signal 10-50 um      14276   1.033   0.892   1.227
   signal 50-200 um      1946   1.049   0.911   1.215
   all                  94796   1.001   0.801   1.263

   class               ends   median |median|    |max|
   signal <10 um         42     -6.1      6.1     17.2
   signal 10-50 um      156     -2.6      3.0     16.6
   signal 50-200 um       2    -13.9     13.9     22.0
   all                  200     -3.0      3.5     22.0

Cause
-----

The paths were compared net by net on the two sessions.

The clock nets carry up to 16 ps of it. The estimate puts the launch clock 8 to 29 ps
late and the capture clock 11 to 25 ps late, so the skew of a path is off by
-17 to +10 ps. The global router gives the clock layers only to nets that reach
no register clock pin, so it prices 63% of the clock wire on M2 to M4, where
the detailed router puts 57% of it on M5 to M7. The estimate also ignores the
trunk's double spacing, which makes the extracted clock capacitance about 17%
lower than a signal's on the same layer. For ``clknet_leaf_10_clk`` the estimate
reads 4.98 kOhm and 21.2 fF (18.3 ps of wire delay), the extraction 2.80 kOhm
and 15.8 fF (9.6 ps).

The data nets carry up to 15 ps. On nets with under 60 ps of slack the global route
is 11% longer than the detailed route, against 2% on nets with over 250 ps, so
a table that is right in the median is 8 to 11% high on the nets that set the
worst endpoints.

Trials
------

Each trial was a whole run of the flow (4 threads), and each met timing and
routed with no violation. A changed table changes the repair, so the worst
endpoints differ from run to run.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - capacitance median, all / clock
     - endpoints over 10 ps
     - largest difference
   * - base
     - the set-up table
     - 1.001 / 1.177
     - 23
     - 22.0 ps
   * - A
     - capacitance fitted on global-route lengths
     - 1.006 / 1.167
     - 54
     - 30.3 ps
   * - E
     - flow/rc_fit.tcl as committed (capacitance on global-route lengths)
     - 1.001 / 1.169
     - 89
     - 53.3 ps
   * - D
     - resistance from extraction, set-up capacitance
     - 1.002 / 1.166
     - 53
     - 26.5 ps
   * - B
     - set-up table, trunk nets held to M6 and M7 in global routing
     - 1.006 / 1.170
     - 10
     - 23.4 ps
   * - C
     - B, with the router's own extraction-rule forecast
     - 0.948 / 0.983
     - 3
     - 24.0 ps

Trial A's table was close to the committed one but not equal to it
(capacitance within 0.8%, resistance within 1.7%); the 54 endpoints that the
commit adding ``flow/rc_fit.tcl`` quotes are trial A's, and the committed table
itself gave 89 (trial E). No trial met both limits, so the flow still reads the set-up table and
``flow/rc_fit.tcl`` (fitted on the global-route lengths of route-2) is not read
by any stage. Trial B is the likeliest next step, since it only makes the
global router use the layers that the detailed router will use; it needs a
hook before global routing, and it still left 10 endpoints over. The miss
stands in signoff/pending under ``correlation``.

Fitted table and the estimate's own errors
------------------------------------------

The flow now reads a table fitted to the drawn wire of route-3 (``flow/rc_fit.tcl``,
63,193 signal nets, capacitance residual within 2.1% and resistance within 0.2% on
each layer from M2 to M7). Each attempt below was a run of the flow judged at the
route stage against the extraction of its own detailed-routed layout, all at 8
threads. Attempt B restarted at detailed routing from attempt A's global routes.

Three causes were worked on, one an attempt:

* A. The estimate priced every net with one value a layer, so the clock nets,
  whose drawn wire has wider spacing and fewer neighbours, came out 17% high.
  Route-3's extraction gives clock wire 0.142 fF/um on M4 and 0.119 on M6,
  against 0.175 and 0.170 for signal wire. A net given the trunk's spacing rule
  got exactly the same estimate without it, so no table can carry this. The router's
  own forecast from the kit's extraction rules prices it, and the route stage now
  turns that forecast on.
* B. The detailed router chooses layers and spacing by slack, so it left the
  global route's layers: on attempt A it drew 89 mm of signal wire on M6 where the
  global route had 124 mm, and 42 mm on M7 against 67 mm. Attempt B routed in
  detail without timing, so that the router kept to its guides.
* C. The global router gave the clock layers only to nets that reach no register,
  so the leaves were planned 78% on M2 to M4 and drawn 65% there. Attempt C held
  the leaf nets to M4 to M7 in global routing.

Capacitance, median of estimated over extracted (limit 0.95 to 1.05):

.. list-table::
   :header-rows: 1

   * - run
     - clock
     - signal <10 um
     - 10-50 um
     - 50-200 um
     - all
   * - route-3 (set-up table)
     - 1.171
     - 0.988
     - 1.031
     - 1.042
     - 1.002
   * - A: fitted table, rule forecast
     - 0.992
     - 0.930
     - 0.968
     - 0.996
     - 0.941
   * - B: A, detailed routing keeps to the guides
     - 0.994
     - 0.927
     - 0.963
     - 0.989
     - 0.938
   * - C: A, clock leaves held to M4-M7
     - 1.002
     - 0.932
     - 0.963
     - 0.987
     - 0.942

By layer, for signal nets with 60% or more of their length on one layer:

.. list-table::
   :header-rows: 1

   * - run
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - route-3
     - 0.964
     - 1.008
     - 1.071
     - 0.981
     - 1.149
     - 1.071
   * - C
     - 0.905
     - 0.964
     - 0.965
     - 0.953
     - 1.036
     - 1.039

Setup slack at SS of the 200 worst extracted endpoints, estimated minus extracted
(limit 10 ps at each):

.. list-table::
   :header-rows: 1

   * - run
     - over 10 ps
     - median
     - largest
     - extracted WNS after detailed routing
   * - route-3
     - 18
     - -3.4 ps
     - 24.4 ps
     - +42.0 ps
   * - A
     - 26
     - +0.2 ps
     - 74.1 ps
     - +49.4 ps
   * - B
     - 81
     - +8.3 ps
     - 41.8 ps
     - +28.6 ps
   * - C
     - 27
     - +0.5 ps
     - 74.6 ps
     - +51.0 ps

The clock figure now passes, and the clock arrivals of the worst paths agree
within 2 ps. Two errors remain, and neither lies in the table. The rule forecast
prices short signal nets 7% low, most on M2 (0.905), although their global routes
are 10 to 16% longer than the drawn ones below 2 um. And the detailed router
redraws some long nets on other layers. The largest miss is in the drain
(``u_drain.u_xbar.lane_data[33]``), where the global route put nets such as
``net7468`` 20.3 um on M6 and the detailed router drew 14.5 um on M4. The
estimate there is 74 ps pessimistic, so repair spends area but timing is safe.
On the optimistic side, adder and crossbar paths are 10 to 35 ps off, from the
short nets.

Probes on fixed layouts, where only the estimate was redone, moved neither figure.
Global routing without timing weight and with layer adjustments of 0.10 or 0.40
on M2 to M5 and M7 (attempt A's cells, same extraction) left 25 to 35 endpoints
over. Per-layer crowding factors on the fitted table were tried at two settings
and left the clock 14 to 16% high. Attempt B shows that a router that keeps to the
guides removes the layer error but not the forecast's, and loses 21 ps of slack.

A rerun of C from the clock tree stage, with the tree stage's setup margin kept
through its hold repair (corr-C2), gave clock nets 1.003, signal nets under 10 um
0.932, all nets 0.942, and 32 endpoints over 10 ps, up to 51.8 ps.

With three attempts from three causes missed, the flow keeps A and C (fitted table,
rule forecast on global routes, clock leaves on M4 to M7). It has the best clock
figure and the best slack. The slack figure stands in signoff/pending with
attempt C's values, and the short-net capacitance with it.

Release 1.1: the two causes that release 1.0 left
-------------------------------------------------

Decomposition of the release-1.0 estimate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release-1.0 layout was built again from ``3bec37f`` (the design and flow of
``e19e36e``, 8 threads, empty build folder) and gave release-1.0's figures to
the digit: all nets 0.942, 32 endpoints over 10 ps, up to 51.8 ps, extracted
setup WNS +51.3 ps. ``make correlation-droute`` now also writes the estimate
as SPEF and the global route segments, and scripts/correlation_terms.py splits
each signal net's error into three terms, as shares of its extracted
capacitance:

* route layers: the flow's table applied to the global route's lengths by
  layer, less the same table applied to the drawn lengths;
* estimator: the estimate, less the table applied to the global route;
* pin access: a value per drawn V1 via (0.0027 fF), fitted to what the
  extraction holds beyond the table's price of the drawn wire, taken off.

What is left of the mean error is under "rest".

.. list-table:: Release-1.0, estimate (rule forecast) over extraction, signal nets by drawn length
   :header-rows: 1

   * - class
     - nets
     - median
     - mean
     - route layers
     - estimator
     - pin access
     - rest
   * - under 2 um
     - 48,778
     - 0.938
     - -3.2%
     - +11.8%
     - -10.0%
     - -4.1%
     - -0.9%
   * - 2 to 5 um
     - 19,461
     - 0.912
     - -7.6%
     - -5.8%
     - -4.4%
     - -1.4%
     - +4.0%
   * - 5 to 10 um
     - 8,430
     - 0.952
     - -3.7%
     - -4.4%
     - -1.5%
     - -0.9%
     - +3.1%
   * - under 10 um
     - 76,669
     - 0.932
     - -4.4%
     - +5.5%
     - -7.6%
     - -3.1%
     - +0.8%
   * - 10 to 50 um
     - 14,042
     - 0.965
     - -2.3%
     - -4.4%
     - +1.1%
     - -0.5%
     - +1.5%
   * - 50 to 200 um
     - 2,056
     - 0.983
     - -0.9%
     - -1.8%
     - -0.8%
     - -0.2%
     - +1.8%
   * - all
     - 92,767
     - 0.941
     - -4.0%
     - +3.8%
     - -6.1%
     - -2.6%
     - +0.9%

The short nets' 7% is carried by the estimator: the forecast prices a global
route's wire lower than the extraction prices drawn wire on the same layer.
Fitted over all signal nets with a term per pin, the forecast gives M2 0.1487
fF/um of global route and the extraction 0.1885 fF/um of drawn wire (0.789),
M3 0.1366 against 0.1563 (0.874), and M4 to M7 0.970 to 1.056. Pin access adds
another 3 to 4% below 5 um. The global route itself is longer than the drawn
wire for nets under 2 um (+11.8%) and shorter from 2 um on. Over all nets its
length is 0.998 of the drawn length in the median, not 10 to 16% longer: that
figure came from ``report_wire_length``, which adds a gcell (0.57 um) to each
wire. By layer, the global route has 0.567 of the drawn length on M2, 0.909 on
M3, 1.050 on M4, 0.919 on M5, 1.298 on M6 and 1.560 on M7.

``make correlation-paths`` times each of the 200 worst extracted paths through
the same pins on the estimate and splits the difference by stage. On
release-1.0 the cell delays carry it: +487 ps summed over the 200 (+356 ps
through the load, +132 ps through the slew), against -103 ps of wire delay,
+31 ps of launch clock and -137 ps of capture clock.

.. list-table:: Release-1.0, slack difference (estimate minus extraction) by stage, ps
   :header-rows: 1

   * - endpoints
     - launch
     - capture
     - wire
     - cell (load, slew)
     - total
   * - all 200, sum
     - +30.6
     - -136.9
     - -103.1
     - +487.2 (+355.7, +131.5)
     - +180.7
   * - 19 optimistic over 10 ps, sum
     - +12.9
     - -2.1
     - +23.3
     - +338.3 (+249.5, +88.8)
     - +329.1
   * - 13 pessimistic over 10 ps, sum
     - -2.6
     - -5.3
     - -51.8
     - -185.2 (-129.4, -55.8)
     - -259.3

The drain's 51.8 ps at ``u_drain.u_xbar.lane_data[33]`` is all in cell delay
(-47.2 ps, -31.9 ps of it through the load), carried by three 18 to 32 um
nets whose global routes run most on M6: ``net4607`` (-18.7 ps, 6.41 fF
estimated against 5.04 fF, drawn 16.8 um on M4 and 11.1 um on M6),
``_052591_`` (-11.7 ps, 4.85 against 4.17 fF, drawn and routed on M6 alike) and
``net7468`` (-10.6 ps, routed on M6 and drawn 14.4 um on M4). On the
optimistic side, ``out_addr[8]`` (+35.4 ps) rests on ``net613``, routed most on
M3 and drawn 54.2 um on M5 (7.15 against 13.21 fF), and the lane-to-bank
crossbar's ``entry_element`` endpoints on 15 to 36 um nets routed on M6 or M7
and drawn on M4 or M5. Of the worst paths' 10 to 50 um nets the detailed
router drew 54% on M4 and M5 where the global route had 48%, and 25% on M6
and M7 against 36%.

Probes on the fixed release-1.0 layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Only the estimate was redone, on the route stage's global routes of the
rebuilt release-1.0 layout, against its extraction (3 to 6 threads):

* A via capacitance (``set_layer_rc -via -capacitance``), a capacitance on
  M1, and the global-routing layer adjustments (0.6 on M2 to M7) left the
  estimate of every net unchanged, in the forecast and in the table model.
  Crowding factors on M2 left the forecast unchanged. A term per via or
  per pin can therefore not be given to the router.
* The table model without the forecast (the router's taut routes) adds pin
  access of its own: fitted as above, 0.0134 fF a pin, against 0.0081 fF a pin in the
  extraction. With the route-3 table it gave all nets 1.040, signal under
  10 um 1.047, clock 1.199, and 83 endpoints over 10 ps, up to 58.8 ps, 74 of
  them pessimistic.
* With the layers fitted to drawn wire beside a pin term, and the pin term
  left to the router's stubs, the table model gave all nets 0.979, signal
  classes 0.973 to 0.998, clock 1.174, and 41 endpoints over; the slack split
  put the launch and the capture clock each about 12 ps late in the median
  (-11.9 and +11.0 ps). Taking the clock
  nets from the forecast on top gave clock 1.003, all nets 0.977, and 32
  endpoints over, up to 51.6 ps (11 optimistic, 21 pessimistic, now without
  any clock term).
* The committed form of that estimate (the table written by rc_fit.py
  ``--pin-term``, ``estimate_global_routes``) gave all nets 0.987 and 36
  endpoints over, up to 55.8 ps.
* The router's gcell-centre model gave all nets 1.339 and short nets 1.445.
* In the table model a 10-fold M6 value showed how much M6 each net is priced
  for: 1.09 times its global-route M6 length on 10 to 50 um nets, 1.47 times
  on ``_052591_``. The global route puts 79,061 um of those nets' wire on M6
  where the detailed router draws 55,728 um, and 45,667 um on M5 against
  64,370 um.

Attempts
~~~~~~~~

Three whole runs of the flow from the RTL, 8 threads, each judged at its own
route stage against the extraction of its own detailed routes.

1. Release-1.0's flow with a table refitted on release-1.0's drawn wire and no
   forecast, so that the table priced every net. Cause: the estimator term of
   the short nets.
2. Release-1.0's flow with the near-critical long nets held to one layer pair
   in both routers (a hook of the router's): nets whose driver's
   slack on the placement estimate was within 60 ps of its WNS, 10 to 50 um of
   pin box to M4 and M5 (372 nets) and 50 um and more to M6 and M7 (38 nets),
   the pairs that the detailed router chose most for those lengths. Cause: the detailed router
   moving long nets off the layers of their global routes.
3. Signal nets priced by a table fitted to release-1.0's drawn signal wire
   with a pin term that the table leaves to the router's own pin stubs, and
   clock nets by the rules forecast, read over the table's estimate. Cause:
   the estimator term of the short nets, the pin access term, and the clock
   spacing that no table can price.

.. list-table:: Capacitance, median of estimated over extracted (limit 0.95 to 1.05)
   :header-rows: 1

   * - run
     - clock
     - signal under 10 um
     - 10 to 50 um
     - 50 to 200 um
     - all
   * - release-1.0
     - 1.003
     - 0.932
     - 0.965
     - 0.983
     - 0.942
   * - attempt 1
     - 1.205
     - 1.060
     - 1.036
     - 1.039
     - 1.056
   * - attempt 2
     - 0.998
     - 0.949
     - 0.983
     - 0.999
     - 0.958
   * - attempt 3
     - 0.995
     - 0.986
     - 1.008
     - 1.014
     - 0.992

Attempt 3 also has four signal nets over 200 um (1.046); the others have none.

.. list-table:: Signal nets with 60% or more of their length on one layer, median of estimated over extracted (not judged)
   :header-rows: 1

   * - run
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - release-1.0
     - 0.904
     - 0.964
     - 0.964
     - 0.964
     - 1.042
     - 1.045
   * - attempt 1
     - 1.050
     - 1.079
     - 1.050
     - 0.992
     - 1.104
     - 1.079
   * - attempt 2
     - 0.917
     - 0.981
     - 0.987
     - 0.997
     - 1.054
     - 1.070
   * - attempt 3
     - 0.965
     - 1.011
     - 1.017
     - 0.977
     - 1.090
     - 1.057

.. list-table:: The 200 worst SS setup endpoints, estimated minus extracted slack (limit 10 ps)
   :header-rows: 1

   * - run
     - over 10 ps (optimistic, pessimistic)
     - largest
     - median
     - extracted setup WNS
   * - release-1.0
     - 32 (19, 13)
     - 51.8 ps
     - +1.1 ps
     - +51.3 ps
   * - attempt 1
     - 93
     - 57.2 ps
     - -9.4 ps
     - +54.6 ps
   * - attempt 2
     - 32 (2, 30)
     - 30.3 ps
     - -0.9 ps
     - +6.1 ps
   * - attempt 3
     - 43 (5, 38)
     - 50.7 ps
     - -3.5 ps
     - +57.2 ps

By class of the longest data net, attempt 3 has 54 endpoints under 10 um
(largest 6.0 ps), 131 at 10 to 50 um (39.8 ps) and 15 at 50 to 200 um
(50.7 ps, median -23.0 ps).

Attempt 1 priced the clock 20% high, which made both clock arrivals late and
most endpoints pessimistic. Attempt 2 took the optimistic side away, but the
held nets cost 45 ps of extracted slack (+6.1 ps against +51.3 ps), and its
short nets moved to 0.949 because the extraction itself came out lower on a
layout with less slack, not because the estimate changed. Attempt 3 holds
every capacitance class and keeps the slack (+57.2 ps), and the slack split
shows no clock term left (launch +1.6 ps and capture -2.0 ps in the median).
Its 38 pessimistic endpoints are in cell delay through the load (-604 ps of
-946 ps), on 10 to 50 um nets that the detailed router draws on M6 and M7 with
fewer neighbours than the estimate prices: ``_056308_``, 16.5 um on M6, is
estimated at 3.80 fF and extracted at 2.43 fF (0.147 fF/um with its pins,
against a table value of 0.169), and ``_051228_``, 22.0 um on M7, at 4.19
against 3.37 fF.

Configuration kept
~~~~~~~~~~~~~~~~~~

The flow keeps attempt 3: it meets the capacitance limit in every class, where
release-1.0 missed it, and its largest slack difference (50.7 ps) is no worse
than release-1.0's (51.8 ps), though 43 endpoints are over 10 ps against 32.
The slack limit stays in signoff/pending. What limits it now is on the long
nets: the global router plans 1.42 times as much of the 10 to 50 um nets' wire
on M6 as the detailed router draws there (M6 keeps its whole capacity in
global routing, being the only horizontal layer over the macros), the table
model prices M6 1.09 times the global route's M6 length, and the detailed
router gives critical long nets room that no estimate before it sees. The next
step is global-routing capacity on M6 outside the macro array set to what
detailed routing uses there.

The release-1.1 run (``make signoff`` of ``5f1fcd4`` from a clean checkout, 8
threads) built attempt 3's layout again and gave its figures to the digit at
the route stage: capacitance 0.992 for all nets, 43 endpoints over 10 ps, up
to 50.7 ps, extracted setup WNS +57.2 ps. On the ECO stage against its own
estimate: all nets 0.990, clock nets 0.996, 41 endpoints over, up to 51.4 ps.

Sign-off's own extraction, which the SPEF view holds, reads less than the
router's. On release-1.1's ECO stage (scripts/correlation_terms.py with the
view as a reference) it is 0.857 of the router's extraction over all signal
nets in the median: 0.843 under 10 um, 0.914 from 10 to 50 um and 0.960 from
50 to 200 um. The ECO stage's global-route estimate is 1.167 of it over all signal nets
(1.185 under 10 um). The correlation is judged against the router's
extraction, on which the flow times the ECO; the two extractions read the
kit's rules with different engines.

Release 1.2: against sign-off's extraction
------------------------------------------

From release 1.2 the routed and ECO stages time sign-off's own extraction,
and the RC table is fitted to it (runs/extraction.rst). The correlation is
therefore judged against that extraction. This is a change of reference, not
a new attempt, and the stop rule above still holds the slack limit in
signoff/pending.

Before and after the refit, on the run that rebuilt release 1.1 with the open
extraction (r12-extract, release 1.1's table) and on the run with the refitted
table (r12-refit):

.. list-table::
   :header-rows: 1

   * - figure
     - r12-extract
     - r12-refit
     - release-1.2, route stage
     - release-1.2, ECO stage
   * - capacitance, all nets
     - 1.166
     - 1.007
     - 0.999
     - 1.013
   * - clock nets
     - 1.109 (fails)
     - 1.123 (fails)
     - 1.122 (fails)
     - 1.123 (fails)
   * - signal under 10 um
     - 1.186 (fails)
     - 1.005
     - 0.995
     - 1.003
   * - signal 10 to 50 um
     - 1.114 (fails)
     - 1.006
     - 1.002
     - 1.031
   * - signal 50 to 200 um
     - 1.070 (fails)
     - 1.000
     - 1.004
     - 1.055 (fails)
   * - endpoints over 10 ps, of 200
     - 158
     - 25
     - 34
     - 15
   * - largest slack difference
     - 57.9 ps
     - 44.8 ps
     - 37.3 ps
     - 31.4 ps

The release-1.2 columns are ``make correlation-droute`` and ``make
correlation-eco`` in the release-1.2 run (``make signoff`` of ``afffa54`` from
a clean checkout). The route-stage figures by layer, for nets with 60% or
more of their length on one layer, are M2 0.992, M3 1.015, M4 1.007, M5 0.960,
M6 1.058 and M7 0.988 for signal nets, and M2 1.126, M3 1.169, M4 1.137,
M5 1.089, M6 1.000 and M7 0.983 for clock nets. Of the 200 worst endpoints at
the route stage, 156 are classed 10 to 50 um (largest 29.5 ps) and 28 at 50 to
200 um (largest 37.3 ps, median +8.1 ps, pessimistic); the worst,
``u_xbar_l2b.entry_element[416]``, is estimated at +122.9 ps and extracted at
+85.5 ps.

What stays open:

- The clock nets are priced by the router's rule forecast, which follows the
  router's own extraction engine and reads about 12% above sign-off's on the
  clock's M2 to M5 leaves. Priced by the table instead (r12-refit) they read
  1.223, so the forecast stays, and the clock class stays outside the band.
- The slack limit misses at both stages: 34 endpoints at the route stage,
  up to 37.3 ps, and 15 at the ECO stage, up to 31.4 ps, where the estimate
  is taken from the ECO stage's database and the 50 to 200 um class reads
  1.055. The ECO stage's 200 worst endpoints lie between +9.2 and +14.5 ps
  extracted, after the power recovery spent the slack above 10 ps.

Release 1.3: clock tables and the worst endpoints
-------------------------------------------------

Release 1.2 left the clock nets at 1.122 because the router's rule forecast,
which priced them, follows the router's own extraction engine. Release 1.3
prices the clock network with tables of its own, fitted to sign-off's
extraction with ``make rc-fit``, and takes the router's forecast out of the
flow. The fit layout is layout A, the release-1.2 layout rebuilt from
``5f10873`` (design and flow of ``cb1086a``). The judge layout is layout B,
the release-1.3 layout (``make signoff`` of ``9394169``), which the fit did
not see and whose route-stage repair already ran on the new estimate.

Clock tables
~~~~~~~~~~~~

The clock nets fall into two groups. The trunk is the 48 nets that the clock
tree stage puts under its spacing rule (flow/cts.tcl). The rest are the
leaves and the nets behind the clock gates. Each group is fitted on the
lengths that its own estimate sees on the route stage's global routes, not on
the drawn wire, for a reason found on layout A. The router's table estimate
runs on taut routes, and there it saw 261 um of the 301 um that both global
and detailed routing drew for ``clknet_2_0__f_clk``. The ECO stage's routes
gave the same net 288 um. Fitted on the drawn wire, the clock tables left the
clock arrival at the registers 6.7 ps early at layout A's route stage (median
of 21,262 clock pins), and 8.3 ps early with a trunk table of its own. Fitted
on the taut lengths they left it 1.2 ps late, but priced the ECO stage's
longer trunk routes 10% high (r13-a1). On gcell centres the estimate sees
301 um of ``clknet_2_0__f_clk`` at the route stage too, so the trunk is
estimated on centres (tools/README.rst) and fitted on the lengths measured
that way.

.. list-table:: Clock tables fitted on layout A, capacitance in fF/um (signal table in brackets)
   :header-rows: 1

   * - layer
     - leaves and gated nets
     - own nets, residual
     - trunk
     - own nets, residual
   * - M4
     - 0.1137 (0.1597)
     - 65, -2.0%
     - as the leaves
     -
   * - M5
     - 0.1342 (0.1567)
     - 21, -2.9%
     - as the leaves
     -
   * - M6
     - 0.1287 (0.1652)
     - 50, -0.3%
     - 0.1300
     - 10, +1.8%
   * - M7
     - 0.1394 (0.1539)
     - 50, -2.8%
     - 0.1156
     - 4, +1.3%

M2 and M3 keep the signal table's values in both clock tables, since the
global router holds the leaves to M4 to M7 and few clock nets run there.
Resistance is fitted on the drawn wire and lies within 8% of the signal
table. The leaf fit takes 958 nets of 1 um or more (capacitance R^2 0.989,
median residual 5.9% a net), the trunk fit the 21 trunk nets of 20 um or
more (R^2 0.995, 5.8%). A layer is judged on nets with at least 60% of their
length on it (50% for the trunk) and needs 20 such nets for the leaves and 3
for the trunk, where the signal table needs 50.

``make rc-fit`` on layout B, after the release run, gave leaf values within 3%
of layout A's on every layer (M4 0.1149, M5 0.1320, M6 0.1295, M7 0.1429) and
trunk values of 0.1278 on M6 (-1.7%) and 0.1245 on M7 (+7.7%, from 4 own
nets). The committed tables stay layout A's, so that layout B judges them.

Clock figures by layer, median of estimated over extracted capacitance, for
clock nets with 60% or more of their drawn length on one layer:

.. list-table::
   :header-rows: 1

   * - layout, stage
     - clock class
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - A, route (release 1.2, forecast)
     - 1.122
     - 1.126
     - 1.169
     - 1.137
     - 1.089
     - 1.000
     - 0.983
   * - A, route (fit)
     - 1.012
     - 1.341
     - 1.376
     - 1.000
     - 0.975
     - 0.988
     - 0.973
   * - A, ECO (fit)
     - 1.012
     - 1.345
     - 1.374
     - 0.988
     - 0.990
     - 0.984
     - 0.989
   * - B, route (judged)
     - 1.011
     - 1.375
     - 1.397
     - 1.001
     - 1.012
     - 0.982
     - 0.965
   * - B, ECO (judged)
     - 1.014
     - 1.353
     - 1.334
     - 0.994
     - 1.029
     - 0.979
     - 0.994

The clock class holds at both stages on both layouts. The 93 and 66 clock
nets drawn mostly on M2 and M3 read 1.33 to 1.40. They are short nets behind
the clock gates that the estimate plans higher up than they are drawn, and
the class median does not rest on them. The 16 trunk nets of 5 fF or more
read 0.979 at the route stage and 0.987 at the ECO stage on layout B. The
median clock arrival difference at the 200 worst endpoints went from -6.7 ps
(layout A, first trunk table) to +0.9 ps launch and -0.3 ps capture on layout
B at the route stage, and +1.4 and -0.5 ps at the ECO stage.

Attempts
~~~~~~~~

Each attempt was judged at global routing and on the route stage's estimate
of layout A before its whole run. All three used 8 flow threads.

r13-a1, clock tables (``6d42c59``)
   Both tables fitted on the taut lengths. Clock 1.010 at the route stage and
   1.012 at the ECO stage. The route stage had 17 endpoints over 10 ps (up to
   30.7 ps), the ECO stage 29 (up to 24.4 ps), and the 50 to 200 um class read
   1.056 at the ECO stage. The path split showed the ECO stage's launch and
   capture clocks 6.5 ps late and 7.3 ps early in the median. The ECO stage's
   routes of the trunk were longer than the route stage's (288 um against
   261 um on ``clknet_2_0__f_clk``), which the trunk table, fitted on the
   route stage's lengths, priced 10% high.

r13-a2, trunk on gcell centres (``660aefa``), with the clock-tree fix of ``714c835``
   Clock terms within 1.5 ps in the median at both stages. The route stage
   had 45 endpoints over 10 ps (up to 49.9 ps), the ECO stage 19 (up to
   53.6 ps), and the 50 to 200 um class read 1.051 at the ECO stage.

r13-a3, the route stage's global-routing settings in the ECO stage (``1effa69``)
   The ECO stage's reroutes and the correlation's replay now take the route
   stage's layer capacities and clock-leaf layers. The ECO layout came out
   byte-identical to r13-a2's, so the ECO stage's routes do not depend on
   those settings. The change stays, since it also makes the replay of a
   database without guides use the clock-leaf layers. This is the release.

M6's global-routing capacity was not changed. Cutting it to what detailed
routing uses off the macros (the global route planned 78.8 mm of M6 there,
1.39 times the drawn 56.5 mm, on layout B's first run) left 189, 284 and
212 tracks of overflow at cuts of 0.5, 0.7 and 0.85 on the gaps between the
macros, where the grid's via stacks leave M6 one or two tracks a gcell.

.. list-table:: Attempts against release 1.2, flow figures (power from sign-off's power check at TT, an estimate)
   :header-rows: 1

   * - run
     - setup SS
     - hold FF
     - standard cells
     - hold cells
     - cells and clock power
     - route stage over 10 ps
     - ECO stage over 10 ps
   * - release-1.2
     - +9.2 ps
     - +2.3 ps
     - 83,424
     - 1,869
     - 60.48 mW
     - 34, 37.3 ps
     - 15, 31.4 ps
   * - r13-a1
     - +9.4 ps
     - +1.5 ps
     - 83,514
     - 1,992
     - 60.47 mW
     - 17, 30.7 ps
     - 29, 24.4 ps
   * - r13-a2
     - +8.5 ps
     - +2.0 ps
     - 83,671
     - 2,171
     - as release-1.3
     - 45, 49.9 ps
     - 19, 53.6 ps
   * - r13-a3, release-1.3
     - +8.5 ps
     - +2.0 ps
     - 83,671
     - 2,171
     - 60.50 mW
     - 45, 49.9 ps
     - 19, 53.6 ps

r13-a1's power comes from ``signoff run --only power`` on its layout (60.47
mW of standard cells and clock, 0.29 mW of it in 1,992 hold buffers, against
0.35 mW in 2,171 on the release).

The worst endpoints
~~~~~~~~~~~~~~~~~~~

With the clock terms gone, ``make correlation-paths`` on the release layout
names the cell delay through the load as the larger part of 42 of the 45
misses at the route stage and 13 of the 19 at the ECO stage. The other six at
the ECO stage are carried by the estimate's worse path to the same endpoint.
At the route stage 25 misses are optimistic (median +24.8 ps, of which +18.8 ps
is cell delay through the load and +5.4 ps through the slew) and 20
pessimistic (median -10.6 ps). 23 of the 45 end at
``u_xbar_l2b.entry_element``, 15 in the banks and 4 at ``u_drain.out_data``
and ``out_addr``. The 155 nets named behind them read 0.883 of their
extraction in the median, where all signal nets read 0.998: the worst
extracted paths are the ones whose nets came out heavier than estimated.
Typical are 13 to 60 um nets on M5 and M6 driven by AOI221xp5 or OAI22xp5
at 150 to 180 ps of slew, where 1 fF moves the stage by about 20 ps.
``net601`` (``out_addr[11]``, 61.5 um on M5 along the east edge) is
estimated at 7.79 fF and extracted at 13.45 fF, and carries 36.6 ps.

The estimate does not see what makes these nets heavy. On layout A the ratio
of extracted to estimated capacitance of the 10 um and longer signal nets
spreads from 0.842 to 1.160 (10th to 90th percentile). A least-squares model
of that ratio on the global-route facts of each net left it at 0.862 to
1.159: the gcell usage on the net's own layer, the layers above and below and
the neighbouring gcells across the wire, its share over the macros by layer,
its length and its pins per um. Usage alone moves the median from 0.97 in the
emptiest fifth to 1.06 in the fullest. A table estimate from global routes
therefore leaves each net within about 16% and a weak stage within about
10 ps, and the worst of 200 paths, chosen on the extraction, lands beyond it.
The count past 10 ps moves with the layout (34, 17 and 45 at the route stage
on release-1.2, r13-a1 and r13-a2) more than with the estimate.

The ECO stage's 50 to 200 um class reads 1.051. Its estimate uses the routes
that the ECO session leaves in the database, which differ from the route
stage's on 2,065 of the 2,082 nets in the class and are 3% longer (156.0 mm
against 151.3 mm, 33.8 mm on M7 against 27.6 mm). Where the ECO session takes
those routes from was not found. Giving it the route stage's settings
changed nothing (r13-a3).

What stays open:

- The slack limit at both stages: 45 endpoints over 10 ps at the route stage,
  up to 49.9 ps, and 19 at the ECO stage, up to 53.6 ps.
- The ECO stage's 50 to 200 um class at 1.051.

Both stand in signoff/pending under the stop rule, with the release-1.3
figures.

Release 1.4: the load delay of the worst paths
----------------------------------------------

Release 1.3's path split put 42 of its 45 route-stage misses on cell delay
through the load of nets that the estimate prices off by its usual scatter.
Release 1.4 keeps the estimate as it was (the RC and clock tables, the RTL,
the outline and the testbench are unchanged) and holds the drivers of the
near-critical paths strong enough that the scatter stays inside 10 ps
(doc/flow.rst, Load delay bound). ``make sensitivity`` measures the drivers,
and scripts/sensitivity.tcl reads each driver's delay per fF from the slow
corner's delay table on its critical arc.

Sensitivity of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~

On release-1.3's route stage, the model sum over each of the 200 worst
endpoints of its nets' load delay times their ratio less one follows the
endpoints' slack differences with a gain of 1.19 and a correlation of 0.92.
The nets to the worst endpoints are mostly light, but their slowest
hundredth carries 47 ps of load delay, where a 20% error moves a stage by
about 10 ps.

.. list-table:: Driver figures on each stage's estimate, release 1.3 against r14-a3 (10th, 50th, 90th and 99th percentile; the nets to the 200 worst extracted endpoints of that stage)
   :header-rows: 1

   * - nets
     - figure
     - route stage, release-1.3
     - route stage, r14-a3
     - ECO stage, release-1.3
     - ECO stage, r14-a3
   * - all data nets
     - slew, ps
     - 24.2, 48.6, 109.1, 174.0
     - 23.6, 47.4, 103.0, 169.7
     - 24.9, 51.6, 128.8, 234.6
     - 24.1, 50.1, 115.3, 234.0
   * - all data nets
     - delay per fF, ps
     - 3.3, 10.0, 18.6, 25.4
     - 3.2, 9.9, 18.3, 25.3
     - 4.1, 11.0, 19.7, 28.4
     - 3.4, 10.9, 19.3, 27.4
   * - all data nets
     - load delay, ps
     - 0.7, 3.0, 17.6, 45.7
     - 0.7, 3.0, 14.3, 43.3
     - 0.8, 3.2, 20.4, 57.6
     - 0.7, 3.1, 15.8, 51.5
   * - to the 200 worst
     - slew, ps
     - 20.6, 46.5, 87.7, 151.4
     - 20.4, 43.1, 74.5, 117.2
     - 23.1, 51.1, 91.4, 167.9
     - 22.6, 49.6, 84.1, 126.7
   * - to the 200 worst
     - delay per fF, ps
     - 3.1, 9.2, 15.2, 21.6
     - 2.9, 9.2, 15.1, 20.7
     - 3.3, 9.9, 16.8, 24.7
     - 3.2, 10.0, 17.5, 23.5
   * - to the 200 worst
     - load delay, ps
     - 0.5, 1.6, 8.3, 46.8
     - 0.5, 1.5, 5.9, 14.9
     - 0.6, 1.9, 7.7, 45.3
     - 0.6, 1.7, 6.6, 11.8

The bound and the attempts
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each attempt is a whole run from synthesis at 8 threads, measured with
``make correlation-droute``, ``correlation-eco``, ``correlation-paths`` and
``sensitivity``. Power is sign-off's power check on the attempt's layout
(``signoff run --only power``), with the macros' 86.28 mW taken off.

r14-a1 (``abc3f20`` with a bound of 23 ps and a window of 100 ps, sizing
only) took the bound from the scatter's 10th to 90th percentile band. It
sized 415 drivers at placement and 626 at the route stage, and left 135 over
the bound where no drive of their own reached it. Its two worst route-stage
misses, ``u_xbar_l2b.entry_element[391]`` (+40.6 ps) and
``u_drain.u_xbar.lane_data[92]`` (+39.0 ps), ran through ``net5037`` and
``_051155_``, whose drivers the estimate put 103 and 106 ps above its worst
slack, outside the window.

r14-a2 (``abc3f20``) took the 5th to 95th band (17 ps), a window of 150 ps,
and a buffer beside the driver where no drive of its own meets the bound and
the buffer costs the path no more than 2 ps. It sized 1,957 and 1,852 drivers
and buffered 407 and 588 wires at placement and at the route stage. Ten of
its 25 route-stage misses ran through one net, ``_005204_`` (an SDFHx3
output with 16.97 ps of load delay, inside the bound), which the estimate
priced at 5.34 fF and the extraction at 3.07 fF. It carried 12.4 ps to each
of them. The sizing came after hold repair at the route stage and left
-6.4 ps of hold there, which the ECO mended with 504 cells.

r14-a3 (``d2a596f``) is the release flow. Sizing aims at 12 ps where a
stronger drive alone reaches it, and the recovery keeps that aim in the
window. The bound of 17 ps stays for buffers, a buffer may cost a path more
than 2 ps where the path keeps 50 ps above the worst, and hold repair at the
route stage follows the sizing. The ECO stage's saved routes are planned
afresh (The ECO stage's routes, below).

Each change was first tried in a session on the previous layout's global
routes. With ``make sensitivity``'s model, holding every load delay of
release 1.3's route stage to 23, 17 and 12 ps predicted 10.5, 6.2 and 3.0
misses, where the model reads 20.2 as laid out. On r14-a1's route stage, the
17 ps bound with buffers but no check of their cost took the setup slack from
51.7 to 32.8 ps, and with the 2 ps check it stayed at 52.4 ps with 345
buffers and 338 drivers still over the bound. On r14-a2's route stage, the
12 ps aim sized 1,511 more drivers, buffered 112 wires and took the setup
slack from 42.0 to 36.2 ps after repair. No session's global routes
overflowed.

.. list-table:: Attempts of release 1.4 against release 1.3 (flow's extracted slack at SS and FF; instances are cells without fill, decap and taps, plus macros)
   :header-rows: 1

   * - run
     - route stage, endpoints over 10 ps
     - ECO stage, endpoints over 10 ps
     - setup, hold
     - instances
     - hold cells
     - cells and clock
   * - release-1.3
     - 45, up to 49.9 ps
     - 19, up to 53.6 ps
     - +8.5, +2.0 ps
     - 83,671
     - 2,171
     - 60.50 mW
   * - r14-a1
     - 28, up to 40.6 ps
     - 17, up to 30.8 ps
     - +9.1, +1.5 ps
     - 83,387
     - 1,499
     - 60.99 mW
   * - r14-a2
     - 25, up to 35.5 ps
     - 3, up to 20.3 ps
     - +9.5, +2.2 ps
     - 84,133
     - 1,771
     - 61.15 mW
   * - r14-a2 with the ECO routes planned afresh
     - as r14-a2
     - 14, up to 12.7 ps
     - as r14-a2
     - as r14-a2
     - as r14-a2
     - as r14-a2
   * - r14-a3
     - 3, up to 11.3 ps
     - 17, up to 19.3 ps
     - +9.9, +1.6 ps
     - 84,820
     - 2,635
     - see release-1.4

.. list-table:: Capacitance, estimated over extracted, median (limit 0.95 to 1.05)
   :header-rows: 1

   * - class
     - release-1.3 route
     - r14-a1 route
     - r14-a2 route
     - r14-a3 route
     - release-1.3 ECO
     - r14-a1 ECO
     - r14-a2 ECO
     - r14-a3 ECO
   * - clock
     - 1.011
     - 1.008
     - 1.006
     - 1.009
     - 1.014
     - 1.013
     - 1.009
     - 1.010
   * - signal under 10 um
     - 0.998
     - 0.996
     - 0.997
     - 0.997
     - 1.004
     - 1.000
     - 1.003
     - 0.999
   * - signal 10 to 50 um
     - 1.003
     - 1.003
     - 1.000
     - 1.000
     - 1.030
     - 1.027
     - 1.025
     - 1.014
   * - signal 50 to 200 um
     - 1.002
     - 0.999
     - 1.000
     - 0.998
     - 1.051 (fails)
     - 1.040
     - 1.035
     - 1.019
   * - all
     - 0.999
     - 0.998
     - 0.998
     - 0.998
     - 1.012
     - 1.007
     - 1.009
     - 1.003

The cells and clock of r14-a1 and r14-a2 rose by 0.8% and 1.1% over
release 1.3, inside the 2% that needs a reason. r14-a3's hold cells rose to
2,635, within the limit of 2,778. The clock-tree stage's hold repair added
1,472 of them, against 981 in release 1.3, 921 of those on scan inputs. Sizing
at placement made registers' outputs stronger, so their scan hops to the next
register's scan input got faster. This was read from scripts/hold_cells.py's
report, not traced cell by cell. r14-a3 has 84,820 instances, 180 under the
limit, of which 861 are the bound's buffers from both stages.

The ECO stage's routes
~~~~~~~~~~~~~~~~~~~~~~

The ECO stage's estimate is priced on the global routes that the ECO stage
saves with its database. Up to release 1.3 these were the routes of the power
recovery's routing session. That session opens on the detailed-routed
database, takes its guides (the route stage's) as its routes and routes
nothing anew. When it closes, it routes the 8,888 nets that the recovery
changed around the fixed routes of all others, which leaves 11 tracks of
overflow, and then reroutes them with the nets around the congestion in up to
three passes. The route stage routes every net at once with 100 congestion
iterations. The ECO repair's own session changed the route of one more net of
the class, and detailed routing changed none.

The steps were measured on the release-1.3 layout with a copy of the ECO
stage that writes the global route segments after each step, at 4 threads.
Its layout came out byte-identical to the release's. The lengths are those
of the 2,082 signal nets of 50 to 200 um at the ECO stage.

.. list-table:: Global route length of the 50 to 200 um class in mm, by step of the ECO stage
   :header-rows: 1

   * - routes
     - nets differing from the route stage
     - total
     - M5
     - M7
   * - route stage (and the detailed-routed database)
     -
     - 147.96
     - 33.23
     - 29.13
   * - recovery, session opened
     - 0
     - 147.96
     - 33.23
     - 29.13
   * - recovery, session closed
     - 1,287
     - 150.51
     - 29.31
     - 33.97
   * - ECO repair closed, detailed routing, saved (release 1.3)
     - 1,288
     - 150.51
     - 29.25
     - 33.99
   * - whole route after detailed routing (``359f1e8``)
     - 2,049
     - 150.01
     - 30.58
     - 32.29

The 1,314 nets of the class that the ECO drew again took routes 2.7% longer
(97.2 mm against 94.7 mm), with 4.8 mm more on M7 and 4.0 mm less on M5,
while detailed routing drew them with 4.2 mm less on M7 than at ``6_droute``.
Fillers do not move these routes: a copy that fills the rows after the
recovery's route gave the same routes. The release-1.3 record gave 156.0 mm
against 151.3 mm from another count, which these segment files did not
reproduce.

The ECO stage now routes every net afresh after its detailed routing, with the
route stage's command and settings, and saves those routes (``359f1e8``). The
router leaves nets with wires unrouted, so the wires are detached for that
route and attached again, and the layout is unchanged: on release 1.3 and on
r14-a2 the ECO stage's DEF came out byte-identical with and without it. The
same whole route of the route stage's own layout gives its class 1.002, as its
own routes do.

.. list-table:: ``correlation-eco`` on one layout each, with the recovery's routes and with routes planned afresh
   :header-rows: 1

   * - figure
     - release-1.3
     - release-1.3, afresh (4 threads)
     - r14-a2
     - r14-a2, afresh
   * - clock
     - 1.014
     - 1.007
     - 1.009
     - 1.004
   * - signal 10 to 50 um
     - 1.030
     - 1.017
     - 1.025
     - 1.015
   * - signal 50 to 200 um
     - 1.051 (fails)
     - 1.033
     - 1.035
     - 1.022
   * - all
     - 1.012
     - 1.008
     - 1.009
     - 1.004
   * - endpoints over 10 ps, of 200
     - 19, up to 53.6 ps
     - 35, up to 35.0 ps
     - 3, up to 20.3 ps
     - 14, up to 12.7 ps

The class now lies inside the band on both layouts, and the largest endpoint
difference fell on both. The count past 10 ps rose on both, because the
recovery's longer routes had priced the downsized drivers' nets high, which
partly offset the scatter's selection of heavy nets among the worst endpoints
(the median endpoint difference moved from +1.6 to +3.8 ps on r14-a2, with
the cell delay through the load from +0.9 to +2.3 ps). The rest of the
class's gap to the route stage is on the extraction side: on release 1.3 the
765 class nets whose wiring the ECO left byte-identical lost 2.8% of their
extracted capacitance, most of it coupling to the nets redrawn beside them.

The misses left
~~~~~~~~~~~~~~~

r14-a3's route stage has 3 endpoints past 10 ps, up to 11.3 ps. Two of them
(``g_slice[1].u_lane.u_add.s2_small[4]`` and ``[8]``, +11.3 and +10.9 ps) are
carried by wire delay (+4.4 and +4.5 ps) with some load and capture clock
each, and the third (``u_xbar_l2b.entry_element[72]``, -10.7 ps) by the
launch clock (-5.3 ps) and load (-5.2 ps).

Its ECO stage has 17, up to 19.3 ps, every one optimistic and every one in the
adder lanes' second stage (``u_add.s2_*`` and ``write_sum``). Cell delay
through the load carries 10 of the 16 that the split lists past 10.0 ps and
the capture clock 6. The launch clock runs 2 to 7 ps late on the estimate and
the capture clock 4 to 8 ps late, so the clock terms leave 1 to 3 ps each,
and the nets behind them are nets of 1 to 20 um in the lanes that the
extraction reads 24 to 86% heavier than the estimate (``_028518_`` 0.22
against 0.41 fF, ``_025373_`` 2.86 against 4.81 fF). Their load delay is
2.5 to 14.1 ps on the estimate, under the bound. The 200
worst endpoints of the ECO stage lie within 5 ps of each other (9.9 to
14.9 ps), because the recovery spends every path's slack down to the 10 ps
that it keeps, so the worst 200 are chosen from thousands of endpoints in that
band and are those whose nets came out heaviest. At the route stage they
spread over 67 ps (49.2 to 116.3 ps).

What stays open:

- The slack limit at both stages: r14-a3 has 3 endpoints past 10 ps at the
  route stage, up to 11.3 ps, and 17 at the ECO stage, up to 19.3 ps. The best
  ECO figure of the three attempts is r14-a2's 3, up to 20.3 ps, on the
  recovery's routes, whose 50 to 200 um class read 1.035.
- The clock terms of the ECO stage's misses (launch and capture both late on
  the estimate by 2 to 8 ps in the adder lanes) were not traced.
- Why one 4-pin net (``_005204_`` on r14-a2, 22.2 um on M6) was estimated at
  0.234 fF/um, above every layer's value in the table, was not found. The
  estimate's RC tree gives its M6 segment 4.6 fF for 18.2 um by resistance.
