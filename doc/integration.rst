Integrating Bielefeld-SRU
=========================

The block is delivered flat, as one hard macro ``sru`` of 208.818 x
173.880 um. This page tells you what the compute unit must provide at its
boundary and what the block's figures rest on. The ports and registers are
given in the interface description. Figures marked release-1.5 come from that
release's ``make signoff`` on a clean checkout of ``b4bd3cc``, figures marked
release-1.4 from the same on a clean checkout of ``b7dff62``, figures marked
release-1.3 from the same on a clean checkout of ``9394169``, figures marked
release-1.2 from the same on a clean checkout of ``afffa54`` (design and flow
of ``cb1086a``), figures marked release-1.1 from the same on a clean checkout of
``5f1fcd4``, figures marked
release-1.0 from the same on a clean checkout of ``e19e36e``, and figures
marked route-3 from the earlier layout built with the flow of ``f8a395a``, all
from the frozen RTL. The views are those of release-1.5.

Views
-----

``make views`` builds every view of the final (ECO) layout into
build/flow/views, and then checks them as a set.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - contents
   * - GDS
     - ``sru.gds``
     - the routed layout merged with the kit's cell layouts, as sign-off
       reads it; the register files are empty cells with their LEF outline
   * - netlist
     - ``sru.v``, ``sru_logic.v``
     - the final netlist, with the scan chains stitched, and a copy without
       fill, tap and decap cells
   * - SPEF
     - ``sru.spef``
     - sign-off's extraction of the final layout; the kit's rules hold one
       RC corner, so the file serves SS, TT and FF
   * - SDC
     - ``sru_func.sdc``, ``sru_shift.sdc``
     - each mode's constraints as one standalone file; port delays count
       from the register clock pin named in its header
   * - LEF
     - ``sru.lef``
     - the abstract: outline, pins and the blocked layers
   * - Liberty
     - ``sru_ss.lib``, ``sru_tt.lib``, ``sru_ff.lib``
     - one timing view a corner

Each timing view is written in a session that loads its corner alone, from
``constraints/abstract.sdc``, which gives the ports no driver or load. The
clock-to-output delays in them count from the clock pin, so they include the
block's own insertion delay.

scripts/check_views.py finds the same 1,186 signal pins and bus widths in the
LEF, both netlists, the SPEF and each timing view, a delay in each SDC at every
port but the clocks and resets, and the clock-to-output delay of all 573
registered outputs falling from SS to FF (medians 384.0, 282.6 and 225.7 ps in
the release-1.5 run; 391.8, 286.6 and 227.4 ps in release-1.4's). It then times each mode in OpenSTA from ``sru_logic.v``,
``sru.spef`` and the mode's SDC alone, and in OpenROAD from the final DEF with
the project's constraints, both with the SPEF read before the constraints. In
the release-1.5 run the two agree to the picosecond, with shift timed with
``test_mode`` at 1 and ``scan_en`` free:

.. list-table::
   :header-rows: 1

   * - mode
     - setup WNS, SS
     - hold WNS, SS
     - setup WNS, FF
     - hold WNS, FF
   * - func
     - 56.392 ps
     - 9.689 ps
     - 263.763 ps
     - 0.404 ps
   * - shift
     - 3,005.063 ps
     - 9.689 ps
     - 4,289.198 ps
     - 0.404 ps

From release 1.2 the setup slack above a floor is spent on power (the power
recovery of the flow). Up to release 1.4 that floor was 10 ps, and func setup
at SS read 10.0 ps; from release 1.5 it lies 10 ps above the 200th worst
endpoint (doc/flow.rst, Recovery floor), and func setup at SS is 56.4 ps.
Hold at FF is 0.9 ps (1.0 ps in release 1.4), on a hop between two ingress
queue entries, with the input-port registers ``input_data[212]`` and ``[120]``
next (+1.2 and +1.3 ps) (runs/worst_paths.rst, Release 1.5). The register
files' inputs keep 7 ps of hold beyond their view's 50 ps in the flow (doc/flow.rst,
Hold margin at the macros). All are extracted and signed off, but a top that
reads these views has that much less room on the block's own paths.

The SDC's reference registers are chosen once for SS and FF together, on the
SPEF view: each clock's port budgets count from the register whose extracted
arrival lies nearest the mean at both corners, named in the SDC's header
(``u_ingress.u_queue.g_entry[11].row[229]`` for ``clk`` and
``u_cdc.fabric_error[2]`` for ``hclk`` in the func views of release-1.5). Chosen before any parasitics
were read, as release 1.0's views were, the register was one of many that tie
on unloaded clock wires, and on the release-1.1 layout it lay 8.5 ps from the
one that the same constraints chose in OpenSTA. From release 1.5 the SDC is
written in OpenROAD: the router's own timer chose another register on the
release-1.5 layout, whose arrival at SS lay 1.3 ps off, and the views' hold at
SS read 1.3 ps from the layout's. Sign-off chooses one at each corner on the
extracted layout, and reads the worst hold of the functional mode at FF as
0.9 ps where the open timer's session above reads 0.4 ps; its setup at SS,
56.4 ps, is the same.

Drivers without parasitics
~~~~~~~~~~~~~~~~~~~~~~~~~~

When you read ``sru.spef``, the timer finds 47 drivers without parasitics
(``report_parasitic_annotation``), on the views and on the final DEF alike
(release-1.5; 46 on release-1.4, 47 on release-1.3, 48 on release-1.2, 55 on release-1.1, 56 on
release-1.0). None of them has a load, so their nets carry
no wire and the extraction has nothing to write for them. The timer takes 0 fF
on each, which is what the layout has. Expect the same 47 when your own timer
reads the file.
scripts/check_views.py names the drivers of each kind and fails if the timer
finds one with a load or one that ``sru_logic.v`` lacks.

.. list-table::
   :header-rows: 1

   * - drivers
     - count
     - why they have no load
     - timing
   * - input ports ``ahb_haddr[1:0]``, ``ahb_htrans[0]`` and
       ``ahb_hwdata[31:4]``
     - 31
     - The registers ignore address bits 1:0, take ``SEQ`` as ``NONSEQ`` and
       have no field above bit 3, so these inputs connect to nothing inside
       the block.
     - No path starts at them. The timing views give them 0 fF and no arcs.
   * - carry outputs (``CON``) of full adders (``FAx1``) in the FP32 adder of
       every lane, such as ``_076349_/CON``, and one sum output,
       ``_126309_/SN``
     - 16 on release-1.5, 15 on release-1.4 and 16 on release-1.3 (not split by kind); 16 on release-1.2 (15 and one), 24 on release-1.1, 25 on release-1.0
     - The adder takes only the sum (``SN``) of these cells. On release-1.0
       one of them, ``_082718_/CON`` in lane 1, lost its only load to timing
       repair in the clock-tree stage, so it had no net at all.
     - The kit's Liberty times ``SN`` from ``CON``, so these pins lie on timed
       paths, at 0 fF. On release-1.0 the worst slack through any of them
       in func was 146.9 ps of setup at SS and 35.1 ps of hold at FF,
       against the block's 63.5 and 9.2 ps; it was not measured again.
   * - the clock buffer ``clkbuf_6_0__f_clk``
     - 1 on release-1.2, none from release-1.3 on
     - It had no load from the clock-tree stage on, because the macro clock
       step moved the clock buffer of ingress queue macro 2, its only load,
       up the tree (runs/unloaded_clock_buffer.rst). It stays in release
       1.2's layout, unloaded. From release 1.3 the flow removes such
       buffers.
     - It drives no sink, so it times nothing. It adds its input pin to its
       driving net and its leakage.

The slacks through the carry outputs were timed in OpenSTA on the release-1.0
views, as the check times them.

Pins
----

Every signal pin is a 0.024 x 0.084 um shape at the die edge, on M4 on the west
and east edges and on M5 on the south and north edges. flow/pins.tcl spreads
each edge's list evenly on the layer's tracks, in the order below. Positions
are pin centres from the die's southwest corner, read from the route-3 DEF.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - order
     - span along the edge
   * - west
     - 530
     - ``in_data`` lanes 0 to 7 (bits 0 to 255, lane 0 at the south), then
       ``in_valid``, ``in_ready`` and ``in_tag[0]`` to ``in_tag[15]``, then
       lanes 8 to 15
     - 6.156 to 167.724 um, 0.288 or 0.336 um apart
   * - east
     - 530
     - ``out_data`` lanes 0 to 7, then ``out_valid``, ``out_ready`` and
       ``out_addr[0]`` to ``out_addr[15]``, then lanes 8 to 15
     - 6.156 to 167.724 um, 0.288 or 0.336 um apart
   * - south
     - 2
     - ``clk`` at x = 1.500 um and ``rst_n`` at 2.508 um
     - southwest corner
   * - south
     - 88
     - ``ahb_haddr[0]`` to ``[11]``, ``ahb_hsel``, ``ahb_htrans[0]`` and
       ``[1]``, ``ahb_hwrite``, ``ahb_hsize[0]`` to ``[2]``, ``ahb_hready``,
       ``hclk`` (33.804 um), ``hresetn``, ``ahb_hreadyout``, ``ahb_hresp``,
       ``ahb_hwdata[0]`` to ``[31]``, ``ahb_hrdata[0]`` to ``[31]``
     - 6.684 to 124.620 um, 1.344 or 1.392 um apart
   * - north
     - 36
     - ``test_mode``, ``scan_en``, ``scan_in[16]``, ``scan_out[16]``, then
       ``scan_in[n]`` and ``scan_out[n]`` for chains 0 to 15, west to east
     - 8.748 to 200.076 um, 5.424 or 5.472 um apart

The ingress and egress lanes run in the same order from the south, so a lane's
data enters and leaves the block at the same height.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - where it enters
     - note
   * - ``clk``
     - 900.9 ps
     - southwest corner
     - balanced by the compute unit to the block's insertion delay, at most
       380 ps at every corner
   * - ``hclk``
     - 2.0 ns
     - south edge
     - asynchronous to ``clk``
   * - both, scan test
     - 10 ns
     -
     - ``test_mode`` high, ``scan_en`` high in shift and low in capture

Clock latency
~~~~~~~~~~~~~

The core tree starts at the ``clk`` pin in the southwest corner, runs a trunk
on M6 and M7 to the middle of the bank array and is balanced from there. Its
sinks are every register clock pin and the ``rclk`` and ``wclk`` pins of the
36 register files. The table gives the arrival at those sinks on the final
extraction of release 1.5 (run release-1.5), measured by scripts/clock_tree.tcl
at each sink midway between its early and late arrival under 5% OCV. Skew is
the latest sink's arrival less the earliest's. From release 1.2 the register
files are clocked about 45 ps ahead of the latest register (doc/flow.rst,
Hold repair and the macro clocks): they are the earliest sinks, 242.0 ps at SS
in release 1.5 against 243.9 ps in release 1.4, so the skew with them counted
is 46.2 ps at SS (50.9 ps in release 1.4, 26.3 ps in release 1.1, before the
macros were clocked ahead). The mean ``clk`` arrival is 272.2 ps at SS
(277.9 ps in release 1.4), and ``hclk`` arrives at 72.3 ps.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - sinks
     - earliest
     - mean
     - latest
     - skew
     - sign-off's arrival
   * - ``clk``
     - SS
     - 21,064
     - 242.0 ps
     - 272.2 ps
     - 288.2 ps
     - 46.2 ps
     - 272.2 ps
   * - ``clk``
     - TT
     - 21,064
     - 184.1 ps
     - 205.1 ps
     - 215.3 ps
     - 31.2 ps
     - 205.2 ps
   * - ``clk``
     - FF
     - 21,064
     - 151.2 ps
     - 167.6 ps
     - 179.6 ps
     - 28.4 ps
     - 167.6 ps
   * - ``hclk``
     - SS
     - 90
     - 71.8 ps
     - 72.3 ps
     - 73.0 ps
     - 1.1 ps
     - 72.4 ps
   * - ``hclk``
     - TT
     - 90
     - 51.7 ps
     - 52.4 ps
     - 52.9 ps
     - 1.2 ps
     - 52.4 ps
   * - ``hclk``
     - FF
     - 90
     - 41.0 ps
     - 41.8 ps
     - 42.2 ps
     - 1.2 ps
     - 41.8 ps

The insertion delay of ``clk`` is thus 288.2, 215.3 and 179.6 ps at SS, TT and
FF (release 1.4: 294.8, 222.8 and 184.6 ps), within the 380 ps limit, and its
skew within the 60 ps limit at every corner. With the late derate the latest
``clk`` sink sees 311.7 ps at SS.

Balance the compute unit's spine to the mean arrival, because the port budgets
below are counted from it. The sign-off's own measure of that arrival is 272.2
ps at SS, 205.2 ps at TT and 167.6 ps at FF (release-1.5), the mean of the
table at each corner, and it gives the block's clock skew as 28.2 ps and the
skew at the port registers as 15.9 ps.

Port budgets
------------

Budgets are counted from the mean clock arrival at the block's registers, so
the block's own insertion delay is not part of them. Every port is timed with a
``BUFx4_ASAP7_75t_R`` driver and a 10 fF load.

.. list-table::
   :header-rows: 1

   * - ports
     - outside the block
     - inside the block
   * - ``in_valid``, ``in_data``, ``in_tag``, ``out_ready``
     - input delay 45% of 900.9 ps (405.4 ps)
     - 495.5 ps less setup and uncertainty
   * - ``in_ready``, ``out_valid``, ``out_data``, ``out_addr``
     - output delay 50% of 900.9 ps (450.5 ps)
     - 450.5 ps from the clock
   * - ``ahb_*``
     - 40% of 2.0 ns both ways (800 ps)
     - 1.2 ns

Minimum delays are 0 at every port, so a port needs no hold margin from the
compute unit. Route-3 meets every budget in both modes at SS, TT and FF in
sign-off, with at least +55.4 ps of setup and +3.5 ps of hold slack.

The driver and the load stand for the compute unit's side. If it drives an
input with a weaker cell than ``BUFx4_ASAP7_75t_R`` or loads an output with more
than 10 fF, time the boundary again with the timing views. Every switching port
is buffered inside the block, so 524 of the 605 inputs present less than
1.5 fF. The largest input loads in the SS view are ``in_valid`` (14.2 fF),
``hclk`` (6.2 fF) and ``clk`` (2.4 fF) (route-3).

Resets
------

``rst_n`` and ``hresetn`` may be asserted at any time and independently. Each
is synchronized inside, in both clock domains. ``hresetn`` must be released in
step with ``hclk``, as AHB-Lite requires, because the block's address-phase
registers use it directly. ``rst_n`` may be released at any time. The
interface description says what each reset alone does.

Inside the block each reset is bounded by one period of its own clock from the
pin (900.9 ps for ``rst_n``, 2.0 ns for ``hresetn``), with no hold check, and
sign-off times both by that bound alone, without a port budget. The timing
views carry the setup check of ``hresetn`` against ``hclk``, which the fabric's
release must meet. ``in_ready`` and ``out_valid`` fall as soon as ``rst_n``
falls, not at a ``clk`` edge, so the logic that samples them must be in reset
with the block, or ``rst_n`` must be asserted in step with ``clk``. In scan test
both resets are held inactive (see Scan).

Scan
----

Seventeen chains, 16 on ``clk`` and one on ``hclk``, run from
``scan_in[n]`` to ``scan_out[n]``. Hold ``test_mode`` high for the whole test
and ``scan_en`` high while shifting. The reset synchronizers are bypassed in
test mode, so the tester drives ``rst_n`` and ``hresetn`` directly.

Both clocks run at 10 ns in test, and the shift mode times shift, capture and
the switch of ``scan_en`` between them. Drive ``scan_en`` on the core clock,
within 4.5 ns of its edge like the other scan inputs. The fabric clock is
timed as unrelated to the core clock, so give ``hclk`` no edge for 10 ns after
the core clock edge on which ``scan_en`` switches. The block bounds the
enable's way to chain 16 by that period.

.. list-table:: Chains (release-1.3, placed stage; the same in every release)
   :header-rows: 1

   * - chains
     - clock
     - flip-flops each
     - ``scan_out`` against ``scan_in``
   * - 0, 2, 4, 6, 9, 11, 13
     - ``clk``
     - 1,311
     - inverted
   * - 1, 3, 5, 7, 8, 10, 12, 14, 15
     - ``clk``
     - 1,312
     - true
   * - 16
     - ``hclk``
     - 83
     - inverted

A test runs as follows:

#. Hold ``test_mode`` at 1 and both resets at 1 (inactive) for the whole test,
   and run both clocks at 10 ns.
#. With ``scan_en`` at 1, shift 1,312 ``clk`` cycles to load or unload the
   core chains (13.1 us) and 83 ``hclk`` cycles for chain 16. ``scan_en`` also
   holds every clock gate open.
#. Set ``scan_en`` to 0 for the capture cycles and back to 1 to unload.
   Change it only while the clocks run at the 10 ns test period, the period
   at which the shift mode times its switch.

In shift the scan ports are budgeted like the core streams, 45% of the period
for ``scan_in`` and 50% for ``scan_out``, and ``test_mode`` and ``scan_en``
come from the tester with the core clock. ``make scan-flush`` shifted a pattern
through all 17 chains of the release-1.4 ECO netlist (181 s).

Power
-----

The block's supply pins are its M9 straps, ``VDD`` and ``VSS``, 1.6 um wide
every 21.6 um. The grid below them has straps on every layer from M5 to M9
(specification, Floorplan). Feed both nets over the whole length of their M9
straps, as the static drop analysis assumed. That analysis read 1.76% on
``VDD`` and 1.72% on ``VSS`` at 148.5 mW on release-1.0, 1.45% and 1.50%
at 148.4 mW on release-1.1, 1.69% and 1.63% at 146.8 mW on release-1.2 and
release-1.3, and 1.68% and 1.83% at 147.8 mW on release-1.4. It is an
estimate, since the register-file views are typical only and their power is
the specification's figure for each macro.

Each net has ten straps, from y = 1.071 to 172.809 um, centred at
x = 6.28 + 21.6k um for ``VDD`` and x = 3.08 + 21.6k um for ``VSS``
(k = 0 to 9, route-3 DEF; the grid script is unchanged since).

.. list-table:: Static IR drop at TT, 0.70 V (release-1.4, estimate)
   :header-rows: 1

   * - rail
     - drop
     - worst cell
   * - ``VDD``
     - 1.68% (11.7 mV)
     - ``clkbuf_leaf_112_clk``, near (51.2, 162.8) um
   * - ``VSS``
     - 1.83% (12.8 mV)
     - ``clkbuf_leaf_90_clk``, near (51.2, 47.0) um

The analysis took the supplies as ideal at the M9 pins, with the workload's
activity at 147.8 mW, of which 86.3 mW is the register files' specified power.
The sign-off limit for the block is 2% on each rail, so the block uses 92% of
its limit on ``VSS`` (85% in release 1.3, 75% on release-1.1). The worst
points lie at x = 51.2 um, on the row ends beside the west column of bank
macros, which hang from a single via (runs/ir_drop.rst), where clock leaf
buffers now stand. The drops of the levels add, so the compute unit's grid from
the chip supply to these pins must stay within what the chip's budget leaves
after the block's 1.83%.

Register-file macros
--------------------

The layout uses run-time copies of the kit's ``fakeregfile_128x64`` and
``fakeregfile_64x64`` LEFs in which the M4 supply bars start 0.12 um from the
macro's west edge instead of 0.048 um and 0.096 um, so that wires can land on
the signal pins without breaking M4 spacing. Every other shape is the kit's. A
real macro put in their place must keep its M4 supply shapes at least 0.12 um
from its west edge, or the pin access of the block must be redone.

Known weaknesses and estimates
------------------------------

The sign-off command passes on release-1.0 to release-1.4, but the block is
not signed off while the correlation miss below stands. The other items limit what the figures on
this page prove.

.. list-table::
   :header-rows: 1

   * - item
     - what it means for integration
     - figure (run)
   * - typical-only register-file views
     - Paths through the 36 macros are timed from typical tables at every
       corner with a 10% derate, and the timing views inherit them. Power and
       IR drop use the specification's power for each macro.
     - 86.3 mW of 147.8 mW, IR drop 1.83% (release-1.4, estimates)
   * - power activity
     - The activity comes from a simulation without cell delays, so glitch
       power is left out.
     - 147.8 mW at TT (release-1.4)
   * - sampled DRC
     - The deck runs on 76 of the die's 378 windows of 10 um in each run. On
       route-3 a second draw of 76 (which may repeat some) was also clean. The
       windows that no draw took were not checked.
     - 0 markers (release-1.0 to release-1.4; route-3, both draws)
   * - LVS without devices
     - The kit has no LVS deck, so the GDS's metal and vias were traced to the
       cells' pins, and the register files were taken as their LEF pins.
     - clean (release-1.4)
   * - antennas
     - The kit has no antenna rules, so antennas are not checked.
     -
   * - one set of RC rules
     - The SPEF and the timing views use the same extraction at SS, TT and FF.
     -
   * - register-file LEF copies
     - A real macro must keep the 0.12 um clearance above.
     - 125 supply bars moved
   * - scan enable against the fabric clock
     - The shift mode times the switch of ``scan_en`` and the capture paths at
       10 ns, but the enable's way into the fabric chain only by one fabric
       period, so the tester must keep ``hclk`` still for 10 ns after the
       switch (Scan, above). No simulation shows that rule.
     -
   * - setup room after the power recovery
     - The flow's power recovery keeps 10 ps of setup at SS and spends the
       rest, so the block's own paths leave a top little room for an ECO of
       the block or for a later clock than the views give.
     - func setup +10.0 ps at SS, hold +1.0 ps at FF (release-1.4)
   * - equivalence
     - The proof holds ``scan_en`` and ``test_mode`` at 0 and leaves glitches
       on clocks and resets unchecked. The chains are shown by the scan shift
       simulation instead.
     - ECO netlist proved equal (CI)
   * - flow estimate before detailed routing
     - The global-route estimate misses the extracted slack, so an ECO timed
       on it must be checked on extraction. The figures on this page are
       extracted and do not rest on it. Against sign-off's extraction its
       capacitance holds at both stages in every class (all nets 0.998 and
       1.003, clock nets 1.009 and 1.010).
     - 3 of 200 endpoints over 10 ps at the route stage, up to 11.3 ps, and
       17 at the ECO stage, up to 19.3 ps (release-1.4)
   * - lanes
     - Only the 16-lane block is written. The 8-lane variant is not.
     -
   * - ownership rules
     - Two rules (a tile's closing beat waiting for its own drain context, and
       a drain report ignored after an abort) cannot be shown at the ports and
       rest on the Murphi model.
     -
