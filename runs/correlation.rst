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
