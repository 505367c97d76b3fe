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
