Route-stage misses of release 1.4
=================================

Release 1.4's route stage has 3 of its 200 worst SS setup endpoints past the
10 ps limit (``6_droute/correlation.rpt``). This record traces each to its
nets on the release-1.4 layout. No flow stage was run again. The figures come
from the release's own dumps (``6_droute/rc``, ``sru.def``, ``sru.spef``),
from ``scripts/wire_split.py`` on them, and from ``scripts/clock_arrivals.tcl``
in the router on the route stage's database, 3 threads each.

.. list-table:: The three misses (estimated minus extracted slack, ps, from ``correlation_paths.rpt``)
   :header-rows: 1

   * - endpoint
     - total
     - launch
     - capture
     - wire
     - cell (load)
   * - ``g_slice[1].u_lane.u_add.s2_small[4]``
     - +11.3
     - -2.4
     - +3.5
     - +4.4
     - +5.9 (+3.4)
   * - ``g_slice[1].u_lane.u_add.s2_small[8]``
     - +10.9
     - -2.4
     - +4.2
     - +4.5
     - +4.7 (+2.7)
   * - ``u_xbar_l2b.entry_element[72]``
     - -10.7
     - -5.3
     - +2.7
     - +1.7
     - -5.5 (-5.2)

Wire delay of the two adder misses
----------------------------------

scripts/wire_split.py computes the Elmore delay from each driver to the path's
own load pin in three ways: A on the estimate's SPEF, B on the detailed route
as drawn in the DEF but priced by the set-up table (``rc.tcl``, its via
resistance and its pin term of 0.01004 fF), and C on sign-off's extraction.
B - A is then the route's part (detailed against global route, priced alike)
and C - B the table's part. Its Elmore delays follow the timer's wire delays
within about 4%.

Both paths share the same shifter select nets, and three wires carry their
wire term:

.. list-table:: Wires on the paths to ``s2_small[4]`` and ``[8]`` (Elmore, ps; resistance from driver to load, ohm)
   :header-rows: 1

   * - net, to load
     - loads
     - A
     - B
     - C
     - route B - A
     - table C - B
     - path R, A / B / C
     - path length, global / drawn
     - vias on path, global / drawn
   * - ``net4598`` to ``_113219_/A``
     - 34
     - 1.02
     - 3.69
     - 3.81
     - +2.67
     - +0.12
     - 253 / 398 / 403
     - 3.4 / 5.8 um
     - 6 / 14
   * - ``_061278_`` to ``rebuffer4857/A``
     - 33
     - 3.23
     - 4.35
     - 4.48
     - +1.12
     - +0.13
     - 318 / 429 / 438
     - 6.3 / 5.9 um
     - 8 / 14
   * - ``net4840`` to ``_113308_/B2``
     - 27
     - 1.68
     - 2.01
     - 2.09
     - +0.33
     - +0.08
     - 348 / 333 / 337
     - 4.6 / 4.0 um
     - 10 / 12

The timer reads ``net4598`` at 1.06 ps on the estimate and 3.94 ps on the
extraction (+2.88 ps), ``_061278_`` at 3.35 and 4.63 ps (+1.28 ps). The
net's capacitance hardly differs (3.36 against 3.57 fF for ``net4598``).
What differs is where the load sits in the tree. The global route leaves the
driver ``rebuffer4615`` toward ``_113219_`` on its own short branch, so the
first 34 ohm carry the whole 19.7 fF and the rest of the path carries little.
The detailed router draws the net as a chain through the other loads. It
reaches ``_113219_``, 3.5 um from the driver, over 5.8 um with 14 vias (8 on
V2 and 4 on V3, each 17.2 ohm) and most of the net's pin load downstream of
every segment. With vias priced at zero, the drawn route still reads
1.34 ps against 0.20 ps on the global route, so the extra vias and the
chain's extra wire share the route part about evenly. The per-layer and via
values of the table price the drawn route within 0.13 ps of the extraction
on every one of these wires.

The cause therefore lies in the design's routing, not in a table value. The
detailed router's tree for these 27 to 34-load nets is not the global route's
tree, and the estimate cannot know it. The table, the via resistance and the
length model all hold.

How general it is
~~~~~~~~~~~~~~~~~

Over all the 200 paths' wires that the script can split (3,182 of 3,884,
missing nets with no M1 access point in the drawn or global route), the
wire term sums to +55.5 ps. The route part sums to +19.0 ps (mean +0.09 ps
an endpoint, standard deviation 1.21 ps) and the table part to +35.3 ps
(mean +0.18, deviation 0.64). The endpoints' wire terms follow the route
part with a correlation of 0.85 and the table part with 0.18. The route
part is thus a scatter of both signs with no bias, and it makes the spread
of the wire term. The table part is a small positive offset, most of it on
short nets and on 10 to 50 um nets whose extracted coupling reads 5 to 8%
over the table's price, as the capacitance scatter of the worst paths does
(runs/correlation.rst).

Of the 22 endpoints with a wire term of 2 ps or more, the route part carries
70% of the summed size. The nets behind the largest of them have 14 to 48
loads and more vias on the drawn path than on the global one
(``_024049_`` 14 loads, ``_025221_`` 48, ``_025222_`` 45). Where a
single-load 20 to 35 um net carries the term (``_025373_``, ``_065558_``),
the table part carries it instead, through coupling.

On release 1.3's layout (its route stage against its own detailed routes)
the same split shows the route part at the same size and without bias, and a
larger table part:

.. list-table:: The split on both layouts (sums over the 200 paths, ps)
   :header-rows: 1

   * - figure
     - release-1.3
     - release-1.4
   * - wires split
     - 2,916 of 3,569
     - 3,182 of 3,884
   * - wire term
     - +22.2
     - +55.5
   * - route part, sum and endpoint deviation
     - -37.2, 1.20
     - +19.0, 1.21
   * - table part, sum and endpoint deviation
     - +65.9, 0.92
     - +35.3, 0.64
   * - correlation of the wire term with route, with table
     - 0.72, 0.54
     - 0.85, 0.18
   * - wire delay bound from the scatter (below)
     - 5.7 ps
     - 6.0 ps

Release 1.3's largest wire terms are on the table's side: ``out_addr[10]``
(+9.5 ps) runs through ``net600``, a one-load 56 um output net that the
extraction reads at 13.73 ps against 6.30 ps on the table's price of its
drawn route, through coupling.

A wire delay bound
------------------

A bound on the estimated wire delay of the near-critical nets, derived as the
load delay bound is (doc/flow.rst), reads:

* Scatter of the extracted over the estimated wire delay, for the 233 path
  wires of 0.5 ps and more: 0.484 to 1.614 (5th to 95th percentile), a
  half-width of 0.565.
* Such wires a path: 5 (90th percentile).
* Gain 1.31: the wire term passes one to one, and the next stage's slew term
  follows it at 0.31 ps a ps over the 200 endpoints.

This gives

    B = 10 ps / (1.31 x 0.565 x sqrt(5)) = 6.0 ps.

On release 1.4's route stage, 14 wires on the 200 worst paths pass 6 ps on
the estimate (up to 17.1 ps, ``net7849``). None of them is on a miss. The
wires that carry the two adder misses read 1.02 and 3.23 ps on the estimate
and are wrong by a factor of 3.7 and 1.4. A bound on the estimate's own wire
delay would not have touched them, and it would not change the misses. It is
therefore not proposed for the flow. The scatter that matters sits in the
extracted-over-estimated ratio of high-fanout nets, whose detailed tree the
estimate cannot know. A bound that would reach it has to hold the load
downstream of the path instead, for example a fanout limit on near-critical
nets (``net4598`` and ``_061278_`` drive 34 and 33 loads after the route
stage's rebuffering). That was not tried, and its cost in buffers and slack
is not known.

Launch clock of ``entry_element[72]``
-------------------------------------

The path launches at ``u_ingress.u_queue.head_tag[1]``, whose clock the
estimate puts 5.27 ps late. scripts/clock_arrivals.tcl gives the rise
arrival at every pin from the port:

.. list-table:: Launch clock, estimated minus extracted arrival (ps) and net wire capacitance (fF)
   :header-rows: 1

   * - up to pin
     - difference
     - step
     - net, estimated / extracted
   * - ``clkbuf_2_0__f_clk/Y`` (shared with the capture clock)
     - +2.47
     - +2.47
     - trunk nets
   * - ``clkbuf_0__023379_/A`` (after the head gate)
     - +1.76
     - -0.71
     - ``clknet_leaf_0_clk`` 14.42 / 14.79
   * - ``clkbuf_2_1__f__023379_/A``
     - +3.85
     - +2.09
     - ``clknet_0__023379_`` 17.70 / 15.43
   * - ``clkbuf_leaf_5__023379_/A``
     - +4.91
     - +1.06
     - ``clknet_2_1__f__023379_`` 5.44 / 4.88
   * - ``head_tag[1]/CLK``
     - +5.27
     - +0.36
     - ``clknet_leaf_5__023379_`` 7.43 / 7.19

The capture clock shares the first 2.47 ps. The rest of the launch term
(+2.80 ps) lies in the head gate's subtree, and ``clknet_0__023379_``
carries most of it: +1.64 ps in the delay of ``clkbuf_0__023379_`` through
its load and +0.45 ps of wire. That net is the gated subtree's first level,
112 um on M7. It has no non-default rule, so the clock table
(``rc_clock.tcl``, M7 at 0.13942 fF/um) prices it. Its global route and its
detailed route are both 112 um, and the extraction reads 0.138 fF/um. The
router's estimate on taut routes, which the clock table is read with, gives
17.70 fF, which at the table's value is 127 um. The same table on gcell
centres, as the trunk table is read, gives 15.81 fF. The error thus comes
from the taut route's length of this one long net, not from the table's
value. The next level (``clknet_2_1__f__023379_``, 38 um on M6 and M7)
reads 5.44 fF on taut routes, 5.27 fF on gcell centres and 4.88 fF
extracted.

Gcell centres do not help in general: on ``clknet_0__023446_`` (95 um on M6
and M7, the capture side's equivalent) they read 13.26 fF where taut routes
read 11.20 fF and the extraction 11.08 fF. Taut routes remain the clock
table's measure, and this net is one of the table's tail (the clock class's
M7 nets read 0.982 in the median and 1.133 at the 90th percentile).

What was not done
-----------------

* No stage was run again and no fix was tried on a layout. The wire delay
  bound's effect was judged from the dumps alone, the fanout limit not at all.
* 702 of the 3,884 path wires were not split: their drawn or global route has
  no M1 access point that the script can find (a net drawn on M1 only, or
  within one gcell), or the driver and load map to one point.
* Elmore delays take the coupling capacitance to ground and the load pins at
  their Liberty capacitance, as the timer does by default. They are not the
  timer's delays, which the script reports beside them.
* The cell and capture terms of the two adder misses (+5.9 and +3.5 ps on
  ``s2_small[4]``) were not traced further. Part of the cell term is the
  slew that the late wire passes on.
