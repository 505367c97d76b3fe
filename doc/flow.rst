Bielefeld-SRU implementation flow
=================================

The flow takes the RTL that ``design.json`` lists to a routed, extracted and
checked layout of ``sru`` in ASAP7, with its GDS and the views that chip
integration needs. It is the project's own Tcl, one script per stage, and each
stage saves a checkpoint that the next one opens. Make drives it. The layout
scripts use OpenROAD's commands and variables, and everything that names a
particular tool stays in tools/, whose README gives the tool and version of
each step. The blocks that follow start from this flow, so this page tells you
what it sets up, how it checks itself, and what you change for a block of your
own.

Every figure here names its run. Release-1.5 is the layout that one ``make
signoff`` built from a clean checkout of ``b4bd3cc``, and release-1.4 the
one from ``b7dff62``. Release-1.2 is the layout that one ``make
signoff`` built from a clean checkout of ``afffa54`` (the design and flow of ``cb1086a``) (this flow, the frozen RTL
of ``e2041af``, 8 threads). Release-1.1 was built the same way from
``5f1fcd4``, release-1.0 from ``e19e36e``, and r12-extract is release 1.1's
design and flow with the open extraction (``9ac1885``), whose extraction the RC
table is fitted to. Route-3 is an earlier layout built with the flow of
``f8a395a`` and the kit's RC table. The sign-off command passed on all of
them, but the block is not signed off while the correlation miss below
stands. The run table (Runs) lists every run.

Technology set-up
-----------------

``make setup`` runs flow/setup.py on the installed kit (``KIT_DIR``, by
default ``$(FLOW_HOME)/platforms/asap7``) and writes ``setup.tcl``, ``rc.tcl``,
``tracks.tcl`` and the run-time macro views into ``0_setup`` of the flow
folder. Nothing from the kit is committed. Synthesis and every layout stage
source these files. A target that reads the kit stops before its first step
when ``FLOW_HOME`` is unset and ``KIT_DIR`` is not given, or when the kit
folder does not exist, and the message names the variable to set.

.. list-table::
   :header-rows: 1

   * - corner
     - supply, temperature
     - used for
   * - SS
     - 0.63 V, 100 C
     - synthesis, setup repair and the stage margins
   * - TT
     - 0.70 V, 25 C
     - power and static IR drop in sign-off
   * - FF
     - 0.77 V, 0 C
     - hold repair

Each corner gets the INVBUF, SIMPLE, AO, OA and SEQ libraries in RVT, LVT and
SLVT, 15 files. Where the kit holds several dated releases of a library, the
oldest is taken, because the newer ones exist for one corner only. Layout
sessions load SS and FF, and ``FLOW_CORNERS`` can name others (the clock
measurement and the views load all three). Route-3's set-up read 606 cells.

.. list-table::
   :header-rows: 1

   * - layers
     - use
   * - M1
     - cell pins and the supply rails, with no signal routing
   * - M2
     - supply rails along the rows and signals, seven tracks a 0.270 um row
   * - M3 to M5
     - signals, the register files' pins and supply bars (M4), and the
       block's pins (M4 on the west and east edges, M5 on the south and north)
   * - M6, M7
     - signals and the upper levels of the clock trees
   * - M5 to M7
     - power straps, beside the signals
   * - M8, M9
     - power only, with the block's supply pins on M9

The stages set ``set_routing_layers -signal M2-M7 -clock M6-M7``, and the
detailed router works between M2 and M7. ``tracks.tcl`` gives each layer its
offset and pitch from the kit's technology LEF.

Register-file views
~~~~~~~~~~~~~~~~~~~

The kit's ``fakeregfile_128x64`` and ``fakeregfile_64x64`` have one typical
Liberty view (0.7 V, 25 C) and a LEF each. The set-up writes run-time copies of
both, and the flow and the sign-off configuration read only the copies.

The Liberty copies keep every timing table and zero the 18 energy tables and
the leakage of each view. The kit's tables give 1.345 pJ a clock edge on each
of the two clock pins, about 6 mW a macro at 1.11 GHz, and the sign-off would
add the specification's own figure on top. With the tables zeroed, the power
and IR analysis sees exactly 2.5 mW a 128x64 macro and 1.5 mW a 64x64 macro
(86.3 mW of macro power on route-3). Each corner gets a copy under a library
name of its own, with the same typical timing. The constraints therefore
derate the macros by 10% each way instead of the cells' 5%, and every figure
that rests on a macro path or on macro power is an estimate.

The LEF copies move the M4 supply bars. In the kit's LEFs they start 24 nm
(128x64) and 72 nm (64x64) beside the signal pins, and any wire that lands on
such a pin breaks M4 spacing or the end-of-line keep-out (First route, Detailed
routing and the register-file pins). In the copies every bar starts at
x = 0.120 um, inside the macro's own M4 obstruction, and nothing else changes
(88 and 37 bars on route-3). A real macro put in their place must keep its M4
supply shapes at least 0.120 um from its west edge, or the pin access must be
redone.

Cell lists
----------

The set-up builds four lists from the SS libraries and writes them into
``setup.tcl``.

.. list-table::
   :header-rows: 1

   * - list
     - cells (route-3)
     - read by
   * - ``dont_use``, barred in layout
     - 171 (179 from flow-trial-2 on)
     - ``set_dont_use`` in the floorplan and in every stage that opens a
       checkpoint (``open_stage`` in flow/common.tcl)
   * - ``synth_dont_use``, barred in synthesis
     - 195
     - tools/synth.tcl
   * - ``clock_cells``
     - 42
     - ``set_cts_config`` and ``clock_tree_synthesis -buf_list`` in
       flow/cts.tcl
   * - ``hold_cells``
     - 5
     - flow/eco.tcl, and kept off the layout's don't-use list

.. list-table:: Don't-use entries
   :header-rows: 1

   * - pattern
     - cells
     - reason
   * - ``DFFHQx4_*``
     - 3
     - Q output with no scan twin (the swap takes ``DFFHQNx1`` to ``x3``)
   * - ``DFFLQ*``, ``SDFL*``
     - 24
     - falling edge, and the design clocks on rising edges only
   * - ``DHL*``, ``DLL*``
     - 18
     - latches, which the design does not use
   * - ``ICG*``
     - 30
     - clock gates come only from the RTL's ``sru_clock_gate`` wrapper
   * - ``*xp33_*``
     - 90
     - too weak for this block's wire loads
   * - ``*x1p*_*``
     - 6
     - fractional drive with crowded pins
   * - ``TAPCELL*``, ``FILLER*``, ``DECAP*``
     - 0
     - physical only (no timing library lists them, so they match nothing)
   * - ``SDFH*`` (synthesis only)
     - 12
     - scan flip-flops are put in after the floorplan
   * - ``HB*``
     - 12 in synthesis, 8 in layout
     - delay cells serve hold repair only, and the layout keeps the RVT
       drives of the hold list open to it

Synthesis warns about the ``ICGx1`` cells that the wrapper instantiates (180
on route-3) and keeps them, which is intended.

The clock cells are ``BUFx4``, ``x6f``, ``x8``, ``x10``, ``x12``, ``x12f``,
``x16f`` and ``x24``, ``CKINVDCx8`` to ``x20`` and ``INVx4``, ``x5``, ``x6``,
``x8``, ``x11`` and ``x13``, each in RVT and LVT. SLVT is left out, as the
specification asks, and so are drives below x4. The hold cells are
``HB1xp67`` to ``HB4xp67`` and ``BUFx2``, all RVT. The ECO stage puts an
``HB4xp67`` in front of every hold endpoint that repair has left (none on
route-3).

The delay cells of the hold list are reserved for hold repair (hook
``dont_use``, tools/README.rst), so that no other repair sizes a cell into
them or out of them. Until release 1.5 the repairs took them as the smallest
buffers. On the release-1.5 layout the clock tree stage's setup repair turned
304 buffers into ``HB1xp67`` (RVT, LVT and SLVT), and 11 of them were among
the 67 drivers over the load delay bound at the route stage, up to 52.3 ps.
With the reservation (flow-trial-2) none of the 62 drivers over the bound there is
a delay cell.

Stages
------

.. list-table::
   :header-rows: 1

   * - target
     - folder
     - scripts
     - work
     - release-1.2
   * - ``synth``
     - ``1_synth``
     - tools/synth.tcl
     - synthesis at SS, with every register kept under its RTL name and the
       stages kept as hints for the equivalence proof
     - 73,151 cells
   * - ``floorplan``
     - ``2_floorplan``
     - floorplan.tcl, scan_swap.tcl, macros.tcl, pins.tcl, pdn.tcl
     - outline, tracks, scan swap, macros, pins, taps, power grid
     - 63.03%
   * - ``place``
     - ``3_place``
     - place.tcl, scan_stitch.tcl
     - global placement at density 0.62, chains stitched by location and
       clock gate, ports
       buffered with ``BUFx2``, timing-driven placement, repair to the
       placement margin, load delay bound on the placement estimate
     - +109.3 ps
   * - ``cts``
     - ``4_cts``
     - cts.tcl, macro_clock.tcl, spares.tcl, scripts/clock_tree.tcl
     - both trees (skew bound 50 ps), the macros' clock buffers moved up the
       tree to arrive 45 ps ahead of the latest register, trunk rule, repair
       to the clock-tree margin, hold repair of the ends that miss 0 ps
       keeping that margin, the spare cells, tree measured at SS, TT and FF
     - +60.2 ps, 48 trunk nets
   * - ``route``
     - ``5_route``
     - route.tcl
     - clock leaves held to M4 to M7, global routing, estimates by the RC
       tables of the signal, clock and trunk nets
       (``estimate_global_routes``), setup repair on the routes, the load
       delay bound, hold repair (misses to 2 ps) and incremental reroute,
       stopping on any gcell edge over capacity
     - +51.1 ps, no overflow
   * - ``droute``
     - ``6_droute``
     - detail_route.tcl, route_checks.tcl, extract.tcl, extracted_timing.tcl
     - fill, detailed routing without timing (router's hook), router and
       antenna checks, then OpenROAD's
       extraction of the DEF as sign-off runs it, and timing on it at SS and
       FF in a session of its own
     - +53.5 ps extracted, 0 violations
   * - ``timing-eco``
     - ``7_eco``
     - eco.tcl, recover.tcl
     - power recovery and then repair on the extracted timing (hold misses to
       4 ps), delay cells, reroute of the changed nets, global routes of every
       net planned afresh for the stage's estimate, the same checks,
       extraction and timing
     - +9.2 / +2.3 ps; 1,346 hold cells before it and 1,869 after it
   * - ``gds``
     - ``7_eco``
     - flow/gds.py
     - the DEF merged with the kit's cell layouts, the macros left as empty
       cells with their LEF outline
     -
   * - ``views``
     - ``views``, logs in ``8_views``
     - flow/extract.tcl, flow/views.tcl, flow/abstract.tcl
     - the hand-off views: sign-off's extraction, the netlist without
       physical cells, a standalone SDC a mode, the LEF abstract and one
       timing view a corner, each corner in a session of its own, then
       scripts/check_views.py
     - all pass (route-3: 8 min 0 s at 4 threads)

The release-1.2 column gives SS setup slack (and hold slack at the ECO) from
the flow's own timing. The whole flow from synthesis to the ECO took 4 min
56 s at 8 threads (r12-a3, the run before release-1.2). From the end of set-up to the end of the ECO, route-3
took 7 min 57 s by the times of its logs; the whole release-1.0 ``make
signoff`` took 96 minutes, release-1.1's 46 minutes and release-1.2's 45. Each folder
holds the stage's log, its ``slack.rpt``, setup and hold paths, cell usage, a
supply report and the checkpoint as database, DEF and netlist. The routed
stages add the SPEF.

Restarts
~~~~~~~~

A stage's stamp in ``stamps/`` holds the SHA-256 of its inputs (the previous
checkpoint, its scripts, flow/common.tcl, the SDC files and the set-up
outputs) and the tool versions. It is rewritten only when that content
changes, and only then does the stage run again, from the checkpoint before
it. A file that is rebuilt with the same bytes therefore reruns nothing, and
``make timing-eco`` after an edit of flow/route.tcl reruns the route, detailed-route
and ECO stages only. Note that the set-up's stamp hashes flow/setup.py and the
kit's path, not the kit's files, so after a change to the kit in place you
must run ``make flow-clean``.

``FLOW_DIR`` (default build/flow) names the folder of a run, so that runs can
be kept side by side, as route-3 is in build/flow-r3.

Threads
~~~~~~~

``FLOW_THREADS`` (default 6) sets the thread count of every flow session and
of synthesis. The router's results repeat exactly only at a fixed thread
count, and release 1.7's base was closed at 6 (releases up to 1.6 at 8). ``SIGNOFF_JOBS`` (default 4) is passed to the whole sign-off,
``SIGNOFF_THREADS`` (default 8) to the bench, mutant and coverage runs, and
``VERIFY_THREADS`` (default 4) to the equivalence proof. The scan shift
simulation uses 4. Route-3 and CI ran the flow at 8 threads, and the
correlation trials at 4.

Stage margins
-------------

The flow's estimate before routing is less accurate than the extraction after
it, so each stage repairs setup to a margin that shrinks as the layout firms
up. Slack here is the flow's own at SS, with 27 ps of setup uncertainty and 5%
OCV already taken off.

.. list-table::
   :header-rows: 1

   * - stage
     - margin
     - applied by
     - release-1.2 slack
   * - placement
     - 10% of 900.9 ps, 90.1 ps
     - ``repair_timing -setup -setup_margin 90.09``, sequence unbuffer,
       sizeup, swap, buffer, vt_swap
     - +109.3 ps
   * - clock tree
     - 5%, 45.0 ps
     - ``repair_timing -setup -setup_margin 45.045``, then hold to 0 ps with
       the same setup margin
     - +60.2 ps
   * - global route
     - none
     - ``repair_timing -setup -setup_margin 0``, then hold to 2 ps
     - +51.1 ps
   * - ECO, extracted
     - none
     - the power recovery, keeping the setup floor (release 1.5) and 5 ps of
       hold, then ``repair_timing -setup -setup_margin 0`` and hold to 4 ps
     - +9.2 ps (sign-off +9.2 ps)

After the ECO stage has been extracted and timed, a touch-up
(flow/hold_touchup.tcl) puts a delay cell in front of every hold endpoint that
still misses on that extraction, where its setup slack is 60 ps or more, mends
every pin over its slew or load limit on that extraction (``repair_design``),
routes the new cells' nets with every other wire held, and the stage is
extracted and timed again. The ECO's estimate of the nets that it reroutes can
be a few picoseconds off the extraction, and the ECO mends the limits once more
after its hold repair, whose delay cells can drive macro pins of 5 fF each.

The rails of a row reach the grid only through the vias under the M5 straps,
5.4 um apart. Beside a macro's halo the last strap of a row can fall inside the
halo, so the last 4.9 to 5.4 um of the row hang from one via, and the one or
two largest cells there set the static drop (runs/ir_drop.rst). The route
stage therefore moves every buffer and inverter from x6 up whose middle stands
beyond the outermost strap of its row to the nearest free place inside it, in
its row or two rows up or down, before its global routes and again after its
repairs (flow/row_ends.tcl); the ECO stage counts those that its own repairs
leave there. On release 1.9's first record run a ``BUFx12`` and a ``BUFx16f``
on one such stretch read 2.00% and 2.10% of drop, over the 2% limit.

The placement's repair may spend more area for each percent of period than
the router's default, through a hook (tools/README.rst). Without it, the
repair stopped short of the placement margin on the adder lanes' alignment
paths of release 1.8's netlist. The same hook has the repair close every end
within its reach while one end stays short: the input clock gate's enable,
behind an input port, stays short of the margin on the router's view of the
tree to come, and the repair otherwise took its later steps back and left
the adder lanes at +88.8 ps (trial t2, runs/release_1_9.rst).

Scan chains are stitched after the first global placement. The core flops are
cut into 16 strips of equal count from west to east, and each chain runs from
its scan input to the nearest flop left, where a flop behind another clock
gate counts 10 um further away. A scan hop's hold check sees the skew between
its two registers; under one gate that is the skew of the gate's subtree, and
between two gates it is bounded only by the tree's limit. Stitched by place
alone, 13,234 of release 1.8's 21,060 hops ran between two gates' registers,
and hold repair padded 2,266 scan inputs; stitched this way 1,226 hops change
gate (runs/hold_cells.rst). The scan report gives each chain's gate changes
and the length of its hops as placed.

Every detailed route of the base layout runs without timing (the router's
hook ``detailed_route``), so that each net keeps the layers of its global
route, on which the estimate before detailed routing prices it. Timed, the
router moved long nets up to M6 and M7, and the correlation's worst endpoint
read 19.4 ps pessimistic at the route stage (trial t5); untimed, 13.2 ps
(trial t6, runs/correlation.rst).

scripts/check_margin.py reads the ``worst slack max`` line of a stage's
``slack.rpt`` and fails when it is under the margin. ``make layout-checks``
runs it on ``3_place``, ``4_cts`` and ``7_eco``, so the route check is made on
the extracted ECO stage. Every hold repair mends only the ends that miss its
margin (Hold repair and the macro clocks, below). The 2 ps at the global route
covers the estimate's error on short paths, and the ECO's 4 ps the rerouting
of its own changes, since the ECO times sign-off's extraction. It was 3 ps up
to release 1.6, which left hold misses of 1.0 and 0.2 ps after the final
extraction on two layouts with spare cells (spares-6 and spares-7), on a port
and a scan path whose clock or wire the reroutes had moved. With 4 ps the ECO
of spares-9 added 621 cells and left +2.0 ps, and with 6 ps it added 1,656
(spares-8), over the hold-cell limit. Release-1.2
ended with +2.3 ps of hold in the flow and +2.2 ps at FF in sign-off
(release-1.1: +9.2 and +7.0 ps on the router's extraction).

The power recovery spends the setup slack that the ECO stage finds above its
10 ps, so the final setup slack is no longer a measure of what the layout
could do: before the recovery release-1.2 read +53.5 ps.

Fan-out limit
-------------

Every session that repairs holds data nets to 24 loads, 25 pins with the
driver (``set_max_fanout 24``, set by ``hold_fanout_limit`` in
flow/fanout.tcl): placement, the clock tree stage once its tree is built, the
route stage, and the ECO stage with its power recovery. The detailed router
draws a wider net as a chain through its loads, which the global route's
estimate cannot foresee (runs/route_misses_release_1_4.rst). Until release
1.5 only the placement held the limit, and the clock tree stage's setup
repair merged buffered nets beyond it.

After its repairs each of these stages counts the data nets that are still
over the limit and runs ``repair_design`` if there are any. The recovery
keeps a delay cell whose removal would join two nets beyond the limit. Every
stage from placement on writes ``fanout.rpt`` with each data net over 25 pins
(clock nets and supplies left out), its driver, pin count and the reason why
it may stay, where the flow knows one (a ``dont_touch`` net, or a net held
constant by case analysis, which repair leaves whole). ``make layout-checks``
runs scripts/fanout_table.py, which puts the stages into one table
(``7_eco/fanout_table.rpt``) and fails on any net over the limit without a
reason.

.. list-table:: Data nets over 25 pins
   :header-rows: 1

   * - stage
     - release 1.5 (release-1.5's flow, rebuilt)
     - flow-trial-1
   * - placement
     - 0
     - 0
   * - clock tree
     - 193, up to 64 pins
     - 0
   * - global route and detailed route
     - 193, up to 64 pins
     - 0
   * - ECO
     - 228, up to 64 pins
     - 0

On flow-trial-1 the repairs kept the limit themselves, and no ``repair_design``
was needed after them.

Extraction
----------

The routed stages are extracted by OpenROAD from their DEF, exactly as
sign-off extracts the final layout (flow/extract.tcl: the kit's
``rcx_patterns.rules``, the RC table's via resistances, the rules' only
corner). A session of the router then times that SPEF
(flow/extracted_timing.tcl), and the ECO repairs on it. Open a routed stage
with its SPEF through ``open_stage STAGE SPEF``, which reads the parasitics
ahead of the constraints, as sign-off does, because the port budgets take
their reference register from the timing at hand.

The router's own extraction read 1.167 times sign-off's capacitance on
release 1.1 and cannot be set to agree (runs/extraction.rst), so the flow
does not use it. On release-1.2 the flow's final WNS is sign-off's to 0.1 ps
(setup +9.2 ps at SS, hold +2.3 against +2.2 ps at FF). ``make
extraction-compare`` still runs the router's extraction beside the flow's. On
a new kit, run it before you decide which extraction to time on.

Hold repair and the macro clocks
--------------------------------

Hold repair mends only the ends that miss its margin. Left to itself the
router also pads ends that meet it narrowly, which on release 1.1 made most of
its 11,113 hold buffers (runs/recovery.rst). The margins are 0 ps at the tree,
2 ps on the global routes and 4 ps in the ECO. The macro inputs get 7 ps more
at every stage (Hold margin at the macros, below).

The register-file macros want 50 ps of hold on every input. The tree builder
clocks them with the registers, behind a buffer for each macro or pair of
clock pins (release 1.1: 281.7 ps on average at SS, against 282.2 ps for all
sinks). After the tree is built, ``lift_macro_clocks``
(flow/macro_clock.tcl) moves each of those buffers up the tree to the net
whose arrival brings its macro closest to a target and then sizes the buffer
to arrive no earlier than the target. A tree buffer whose only loads were
moved away is then removed, and so is its driver if that is left without a
load in turn (release 1.2 kept one, runs/unloaded_clock_buffer.rst). The
clock tree check (scripts/clock_tree.py) fails on any clock buffer or
inverter that drives no pin. The target is 40 ps ahead of the latest
register clock at SS (``macro_lead`` in flow/cts.tcl). The skew check takes
the macros' early arrival, which the 5% OCV puts about 15 ps below the late
arrival that the target is set on. Up to release 1.7 the lead was 45 ps, which
on release 1.8's tree measured 60.4 ps of skew at SS on the extraction (run
ci26) and 59.0 ps on the tree stage's estimate, where 40 ps gave 51.8 ps. The write paths into the
macros lose that time and the read paths out of them gain it. On release 1.1
the write paths had at least +127 ps of setup at SS and the read paths
+386 ps. On release-1.2 the macros' clock pins arrive at 264.5 ps on average
at SS (256.3 to 278.6 ps), against 284.3 ps on average and 299.7 ps at most
for all sinks, and the skew with the macros counted is 43.3 ps at SS. A lead of 50 ps took it to 62.5 ps, over the 60 ps limit,
because a buffer moves a whole level at a time.

Hold cells come from the set-up's hold list (``HB1xp67`` to ``HB4xp67`` and
``BUFx2``), one cell a pin where the repair can. Release-1.2 has
1,869 hold and delay cells, most of them at the input-port registers, whose
port budgets ask for them.

Hold margin at the macros
~~~~~~~~~~~~~~~~~~~~~~~~~

The register files have one timing view, at the kit's typical conditions
(0.7 V, 25 C). It asks for 50 ps of hold on every input and gives the clock
pins no delay of their own. flow/setup.py copies it for SS, TT and FF with
only the library name changed and the power tables zeroed, and the 10% derate
of constraints/clocks.sdc scales the macros' read delay but not their checks.
Every corner therefore times the same 50 ps, and how that figure moves with
process, voltage and temperature is not known. scripts/macro_hold_margin.py
bounds it from the kit's own flops (``DFFHQN`` and ``SDFH`` of every drive, in
RVT, LVT and SLVT, at clock and data transitions of 10 to 40 ps). It assumes
that the macro's hold is an internal delay of the same devices, which scales
with the flops' clock-to-output delay, plus a latch hold that moves as a
flop's own hold does.

.. list-table::
   :header-rows: 1

   * - corner
     - flops' clock-to-output against TT
     - margin
     - reason
   * - FF
     - 0.70 to 0.81
     - 7 ps
     - a flop's own hold rises by up to 6.7 ps (``SDFHx3`` RVT). The scaled
       hold falls by 5.6 ps or more, but no credit is taken for that, because
       the view does not say how much of the 50 ps is delay.
   * - TT
     - 1
     - 0 ps
     - the view's own conditions
   * - SS
     - 1.32 to 1.53
     - 32 ps
     - 50 ps scaled by a flop's ratio, with that flop's own hold move, rises by
       up to 31.1 ps (``SDFHx3`` RVT)

The margin does not cover the view's own error at TT, nor a macro whose
internal clock and data paths use devices that scale differently. Neither can
be bounded from the view, and every figure that rests on it is an estimate.

constraints/flow.sdc gives the macros' clock pins 15 ps of hold uncertainty
(the clocks' 8 ps and the 7 ps margin), so every hold repair of the flow mends
the macro inputs to 7 ps beyond its own margin, and sign-off's constraints are
left as they are. The same lines repeat the 27 ps of setup uncertainty,
because OpenROAD's timer otherwise takes none for setup at those pins. SDC
holds one uncertainty for all corners, so the flow repairs to the FF figure at
SS as well. flow/extracted_timing.tcl writes ``macro_hold.rpt`` with the worst
macro inputs at each corner, where the SS slack must be at least 25 ps (the
32 ps less the 7 ps already taken). On release 1.4's layout the change moves
exactly the 4,904 timed macro inputs' hold checks, by 7.0 ps at every corner,
and no setup check or other hold end (runs/macro_hold_margin.rst).

.. list-table:: Macro input hold on release 1.4, sign-off's timer and constraints
   :header-rows: 1

   * - corner
     - worst slack
     - inputs under the margin
   * - FF
     - +1.0 ps
     - 42, on 42 nets
   * - TT
     - +28.6 ps
     - none
   * - SS
     - +72.5 ps
     - none

Each of the 42 needs less than 7 ps, which one ``HB1xp67`` gives (23 ps at
FF). They have at least 210 ps of setup slack at SS, against the cell's 45 ps
there. The ECO repairs to its own 3 ps on top of the margin, which on release
1.4 would take 111 inputs on 108 nets. Either figure is within the limits of
85,000 instances and 2,778 hold cells, but the earlier stages' repairs on
their estimates can add cells that the power recovery does not remove, so
check the hold cell count after the first layout with the margin.

From release 1.6 on the ECO repairs the macro inputs to 6 ps more (flow/eco.tcl),
and puts the pins' uncertainty back before it reports. On r16-a2 its estimate
saw no need to repair ``u_ingress.input_data[273]`` into a queue macro, whose
final extraction then read it 0.2 ps inside the margin. The same ECO with 2 ps
more left that path as it was, and with 6 ps more it left every macro input
5.4 ps clear of the margin at FF, for 33 more cells (runs/clock_gating.rst).
From release 1.7 on the ECO's own margin is 4 ps (Stage margins), which the
macro inputs get on top of theirs as well.

Clock gates
-----------

After the timing-driven placement, ``place_clock_gates`` (flow/clock_gates.tcl)
finds every cell whose master is an ICG, follows its gated clock net through
buffers and inverters to the registers that it clocks, and moves the gate to
their centroid, snapped to a site of the nearest row. The placement's own
repairs and detailed placement then legalize it with the rest, and
``3_place/clock_gates.rpt`` gives each gate's sinks, its move and where it
ended against the centroid. The tree builder then starts each gated subtree
among its registers. On r16-a3 the 230 gates moved 8.8 um at the median and
124.7 um at most, and ended 0.3 um from their centroid at the median and 9.9 um
at most. Legalizing straight after the move, instead of in the stage's own
detailed placement, gave 85,191 instances on a trial of release 1.5's RTL,
over the limit, and moving the gates after the repairs gave +42.8 ps of setup
after the ECO on that RTL, against +61.4 ps with the move before them.

A gate's move lengthens its enable net where the enable logic lies away from
the registers. On r16-a1 the ingress queue's entry gate 0 took its enable over
110 um of M7, which the estimate read 31.3 ps pessimistic at the route stage.

The placement repairs setup twice: once after the timing-driven placement, and
once more after the load delay step and its legalization, whose upsizing took
the issue decision's path from ``head_pointer`` to ``head_repeat`` from
97.2 ps to 76.7 ps on r16-a1, under the 90.1 ps margin. The second repair
brought it to 102.1 ps.

Spare cells
-----------

At the end of the clock tree stage, ``place_spare_cells`` (flow/spares.tcl)
chooses the cluster centres of each region from its placed registers and
macros, makes the cells of two planned changes at each centre on the nearest
free sites, ties every input low through ``TIELOx1`` cells and sets the spares,
their tie cells and tie nets ``dont_touch``. The rule, the cell types and the
distance of 45 um are given in the specification (Floorplan, Spare cells).
The flip-flops of each cluster are timed on the ten nearest tree nets of their
clock that no clock gate feeds, each with up to four ``BUFx4`` clock buffers in
front while a buffer brings them closer to the median clock arrival of the
registers, and the closest is built. ``4_cts/spares.rpt`` lists each cluster
with its centre and the registers that it reaches, and the stage's log gives
each cluster's clock arrival.

The spares are named ``spare_<region>_<cluster>_<n>``, their tie cells
``spare_tie_<region>_<cluster>_<n>`` with the nets ``spare_tie_..._net``, and
the clock buffers in front of the spare flip-flops ``spare_clock_...``, so that
an ECO finds them by name. A netlist reader refuses a cell and a net of one
name, as sign-off's equivalence check did on spares-9. A spare is free while
every input sits on a ``spare_tie_`` net and its output drives nothing. The
route, detailed route and ECO stages list every spare with its master and nets
when they open the layout and stop with an error if any has changed, been
removed or been added when they save it. The power recovery leaves
``dont_touch`` cells alone, and it leaves the spares' open outputs out of its
count of unannotated drivers.

``make spare-cells`` reads the final DEF, or the one that ``SPARE_DEF`` names,
and writes ``spare_cells.rpt`` beside it: the free and used spares by type and
region, and for each unit the largest distance from one of its registers to
the nearest free spare of each type. It fails when a distance is over 45 um or
a region has no free spare of a planned type.

The spares were first made after the timing-driven placement, before its
repairs, and the legalizer moved their neighbours. The layout then took 3,504
hold cells (spares-1). Made after the repairs on free sites, with their
flip-flops on the port nets for the tree builder, they took 3,766 (spares-2),
since the tree builder clustered every sink anew with 144 more. Made after the
tree stage's repairs, the tree and its hold repair are those of the layout
without spares. Hung on the nearest ungated leaf net, the flip-flops of the
west band took the tree's skew at SS to 67.2 ps (spares-4), which the timed
choice of net and buffers corrects (runs/spare_cells.rst).

Power recovery
--------------

flow/recover.tcl runs at the start of the ECO stage, on the routed stage's
extraction, before the repair. It takes cells down one drive step and then
removes delay cells whose delay the hold slack covers. It tries the changes
in groups, most slack first, and halves a group until the change that breaks
a limit is found and taken back. A change stays while the drivers of the
nets that it sends to the router keep the setup floor (below) and 20 ps more,
because their new wires are only priced at the next extraction, while the
worst setup slack stays at the floor or where it was, hold keeps 4 ps at SS
and FF (or the worst hold slack before the recovery where that is lower), no
slew, capacitance or fanout limit is newly broken and no output within
150 ps of the kept slack passes the load delay aim of 12 ps (Load delay
bound). The clock network, synchronizer stages and don't-touch cells are left
alone, and so is every cell's threshold flavour. The step refuses a session
without an extraction, stops if its global routes overflow, and writes
``recover.rpt`` and each endpoint's slack after it (``recover_endpoints.txt``).

Until release 1.4 the recovery also swapped LVT and SLVT cells to RVT and
kept 10 ps of setup everywhere. On release 1.4's layout the swaps saved
0.21 mW of the 62.25 mW of cells and clock at TT, downsizing 0.85 mW and the
delay-cell removals 0.04 mW (runs/recovery.rst). On release-1.5 it downsized
6,418 cells, removed 336 delay cells and put back 22, and routed 10,665 nets
again.

Recovery floor
~~~~~~~~~~~~~~

The correlation compares the 200 worst extracted endpoints, so the spread of
those endpoints decides how much of the estimate's error their choice picks
up. The route stage leaves them spread: 49.2 to 116.3 ps on release 1.4,
three endpoints a picosecond. A recovery that spends every path down to one
margin packs thousands of endpoints into that band, and the 200 worst are
then simply those whose paths carry the estimate's largest errors. Release
1.4's recovery put its 200 worst within 9.9 to 14.9 ps, and 17 of them
missed the 10 ps limit, against 3 at the route stage.

The estimate's error is not the same for every endpoint. ``make
recovery-floor`` sorts the route stage's endpoints by their extracted slack
above the worst. On release 1.4, 1.5% of the 200 worst are off by more than
10 ps, and 13.0% of the 7,208 endpoints in the 150 ps above them, whose
drivers the load delay bound reaches less often. Each endpoint that the
recovery brings among the 200 worst therefore adds about 0.115 of a miss,
and no more than 4 may come in if the worst 200 are to gain less than half
a miss.

The recovery keeps every pin that it changes at the setup floor

    F = S200 + m

where S200 is the slack of the 200th worst endpoint on the routed stage's
extraction and m covers the shift that the final extraction gives the
endpoints brought down to F. An endpoint at F joins the 200 worst only if
the final extraction reads it more than m below the recovery's own timing.
On release 1.4's layout, of the 1,602 endpoints that the recovery brought
within 20 ps of the floor, 2 ended more than 5 ps lower and none more than
10 ps. With m = 5 ps the expected entrants would be about 2 of the 4 that
are allowed, so m = 10 ps, and F was 126.3 ps there and 109.3 ps on
release-1.5. Where F lies above the worst slack, no change may lower the
worst slack either. The drivers of nets that are routed again keep F plus
the reroute margin of 20 ps.

On release 1.4's layout the floor left the 200 worst at 49.0 to 115.3 ps at
the ECO stage, with 2 past the limit, for 0.42 mW of the power that the old
recovery saved (0.7% of cells and clock). On release-1.5 they span 53.2 to
98.6 ps at the ECO stage, against 52.0 to 99.3 ps at the route stage.

The ECO stage's saved global routes, on which its estimate is priced, are
those that the detailed router followed: the route stage's for every net
that no change touched, and the incremental ones for the nets that the
recovery and the repair sent to the router. Release 1.4 planned every net
afresh, which moved the estimate of untouched nets. With no recovery at all
that gave 6 endpoints past the limit, where the kept routes give the route
stage's own 3.

Idle power
----------

Sign-off gives the block's power on the testbench's workload. ``make
power-idle`` gives it for a block that is idle, with both clocks running and
no traffic, on the ECO stage as it stands. It builds nothing, so you run it
after ``make timing-eco`` or on a copied stage, and it fails on a missing input.

The testbench sim/power_idle_tb.sv asserts both resets for 16 cycles of their
own clocks, then holds ``in_valid`` at 0, ``out_ready`` at 1, ``ahb_hsel`` at
0 with IDLE transfers, and ``scan_en`` and ``test_mode`` at 0. ``clk`` runs at
900.9 ps and ``hclk`` at 2.0 ns. scripts/power_activity.py simulates the ECO
netlist (or ``POWER_NETLIST``) with cell models written from the TT Liberty
files and the macros' behavioural models, waits 400 clk cycles after reset,
and dumps a VCD of every cell pin over 2,000 clk cycles. It fails when the
egress raises ``out_valid``, when ``in_ready`` is low at the end, or when the
dump does not span exactly the window.

scripts/power.tcl reads the final DEF with the flow's LEFs, the TT libraries
of the cells and the macro copies, the stage's own extraction
(``7_eco/sru.spef``), constraints/func.sdc with propagated clocks, and the
VCD. scripts/power_report.py writes ``7_eco/power_idle.rpt`` from its log:

.. list-table::
   :header-rows: 1

   * - line
     - what it gives
   * - activity
     - the activity's name and its window in clk cycles and ns
   * - pins annotated by the simulation, left to propagation
     - pin counts of ``report_activity_annotation``
   * - clock pins
     - register clock pins and clock-gate outputs, toggling or still, by where
       their activity comes from
   * - report_power
     - internal, switching, leakage and total power of each group, in mW
   * - total, macros, standard cells and clock
     - the groups' total with the specified macro power added (2.5 mW a
       128x64 macro and 1.5 mW a 64x64 macro, from signoff/sru.limits.toml),
       and the total less the ``fakeregfile_*`` instances
   * - clock network, sequential, combinational
     - the groups of ``report_power``

A register whose clock no gate closes takes the clock's own activity (2 / 900.9 ps
at a duty of 0.5), whatever the dump says. A register behind a gate takes the
dump's, so a gate that stays closed in the window saves its registers'
clock power. The report fails on any line of the log that it cannot read, on
an annotation without VCD pins and on a macro whose power is not specified.
Every figure is an estimate, because the macro views are typical only and
carry no power of their own.

On release 1.5's layout (run power-idle-1, runs/power_idle.rst) the report
read the cells and clock at 19.55 mW idle, against 61.88 mW on sign-off's
workload. Given sign-off's own workload annotation of release 1.5 in place of
the VCD, the same session read 61.72 mW.

Metal-only ECO
--------------

A change that must go in on the metal and via masks alone is made by ``make
eco`` on the base's final database, ``7_eco/sru.odb``, whose spare cells
(``spare_*``, flow/spares.tcl) stand free with their inputs tied low and their
outputs open. The revised RTL is the copy that ``make revision-sources``
patches from eco/ into ``build/flow/revision``. The target takes these steps,
and each writes into ``build/flow/8_revision`` (``changes/`` for the
intermediate files):

#. It synthesizes the revised RTL with tools/synth.tcl and the base's
   constraints and settings into ``revision/1_synth``. That netlist is the
   revision's ``files.synth``.
#. scripts/eco_diff.py compares it with the base's final netlist by register
   name. Both netlists are simulated bit-parallel on 8,192 patterns from the
   same free inputs: the input ports, the state of each register (in the
   polarity of the data it stores, so that a scan flop with QN pairs with a
   plain one), each clock gate's output and each macro output, with
   ``scan_en`` and ``test_mode`` held at 0. A quarter of the patterns is
   plain random. In the others each bus (the bits of one port or of one
   register vector) takes one probability of a 1 per word, out of 1/64, 1/4,
   1/2, 3/4 and 63/64, so that a full count or a zero address field turns up.
   The endpoints are each register's next state, each clock gate's enable,
   each macro input and each output port, compared by name. ``scan_out`` and
   the spares are left out.
#. From each changed endpoint the script walks back through the revised
   netlist and stops at every net whose values, or their complement, a net of
   the base carries on every pattern. Such a net must be 1 and 0 on at least
   16 patterns each, so that a nearly constant net is never taken. The cells
   passed on the way are the new logic, written as ``new_logic.v`` with the
   base nets as its inputs.
#. flow/eco_query.tcl lists every spare of the base database with its place
   and whether it is free, and the pins of each base net that the new logic
   may start from.
#. Synthesis maps the new logic onto the masters of the free spares
   (tools/eco_map.tcl). scripts/eco_assign.py proves the mapping equal to the
   new logic on every input value (up to 22 inputs; beyond that only on the
   patterns, and the proof below decides). A mapped inverter of an input is
   left out where the base carries the complement of that input within the
   spare distance of the endpoints it feeds.
#. Each mapped cell, from the endpoints back, takes the nearest free spare of
   the same function, of any drive or threshold flavour, to the centroid of
   the pins it connects to. Where several base nets carry an input, the one
   with a pin nearest the cell is taken, passing over any net that one more
   load would take past the fan-out limit of 24 loads (flow/fanout.tcl). The distance is Manhattan, between
   centres, and may not pass the plan's 45 um (``spare_distance`` in
   flow/spares.tcl).
#. flow/eco_edit.tcl opens the base database in the router, takes the used
   spares' inputs off their tie nets, connects them, creates a net
   ``eco_*`` for each new signal and moves each changed endpoint pin (a
   register's D, a clock gate's ENA) onto the new logic. It fails if any cell
   changed its master, place or orientation. No wire is touched.
#. ``make equivalence`` proves the netlist written from the edited database
   equal to the revised RTL, with the revision's synthesis stages as hints.
#. scripts/eco_report.py writes the logic part of the ECO record and counts
   the changed nets against the ``nets_rerouted`` goal of
   signoff/sru_eco.toml.

flow/eco_route.mk then routes the changed nets with every other wire held.

.. list-table::
   :header-rows: 1

   * - file in ``8_revision``
     - content
   * - ``edited.odb``, ``edited.def``, ``edited.v``
     - the base with the edits, as the router's database, DEF and netlist
   * - ``changed_nets.tsv``
     - every net whose pins changed: ``new``, ``gained``, ``lost`` or
       ``moved`` (both), whether it is a tie net, and the pins added and
       removed
   * - ``spares_used.tsv``
     - each spare taken, with its type, the mapped cell, its place, its
       distance to the centroid of its pins and to its farthest load
   * - ``eco_logic.rpt``
     - the changed endpoints, the new logic, the spares and the changed nets
       against their bound, and the proof's verdict
   * - ``changes/``
     - ``new_logic.v``, ``changes.json``, the query's tables, ``mapped.v`` and
       the edit list ``edits.tsv``

``ECO_BASE_DIR`` names another folder with a final ``sru.odb`` and ``sru.v``
to start from, for example a copy of a spares run, so that you need not
rebuild the base.

The target stops, with a message that says why, when:

- no endpoint changed, or an endpoint is in one netlist only (other than the
  scan outputs and the spares), since a metal-only change keeps every
  register, clock gate, macro pin and port;
- an output port changed, or the new logic passes 400 cells;
- the mapping differs from the new logic, or uses a master that no free spare
  has;
- every base net that carries an input of the new logic is at the fan-out
  limit;
- a mapped cell has no free spare of its type within 45 um. The message names
  the cell, its type, the centroid of its pins and the nearest free spare with
  its distance, for example ``no free spare of type NOR2 within 45 um of _1_
  (NOR2xp5_TEST) at (13.3, 11.3) um; the nearest, spare_3, is 77.3 um away``
  (tests/test_eco_map.py);
- the edit would change a cell, finds a used spare's output driving a net, or
  names a net that exists;
- the proof gives any answer but equivalent, or the changed nets pass the
  bound, or signoff/sru_eco.toml sets none;
- flow/eco_route.mk is missing, so the nets cannot be routed.

On the spares base r17-a1 (run eco-r17-a1, 4 threads) the comparison found
two endpoints changed, ``u_ingress.u_dropped_gate.u_icg/ENA`` (the DROPPED
count's gate enable, differing on 106 of the 8,192 patterns) and
``u_regs.data_error$_DFFE_PP_`` (differing on 16), and no other. Five cells
of the revised netlist stand between them and 19 base nets, three of which
the base carries only in the complement. The mapping gave 11 cells, one
inverter of which gave way to a complement net, so 10 spares were taken: five
in cluster ``south_0`` and five in ``west_3``, each 1.0 to 15.6 um from the
centroid of its pins. The edit changed 39 nets: 10 new, 19 that gained a
spare input, 2 old endpoint nets and 8 tie nets that lost pins. The edited
netlist was proved equal to the revised RTL in 20 s, while the unedited base
against the same RTL ended not equivalent after 223 s (``Found difference for
PO: ahb_hreadyout``). Synthesis took 13 s, the comparison 21 s and the query,
mapping, assignment and edit 8 s together. The reset net ``net8009``, one of
20 equal copies, first took the enable's OAI21 as its 26th pin, and the
routing's check stopped on it. The assignment now passes over a full net, and
took ``net8008`` there. With the routing of the changed nets, ``make eco``
ran in 2 min 15 s with the revision's synthesis reused, and the routed
revision timed at +52.0 ps of setup and +1.5 ps of hold.

The method has limits that you should know:

- A change that shows only on very rare input values can pass the
  simulation unseen. Its endpoint then keeps its old logic, and the proof
  fails. Equally, a base net that matches a revised net on every pattern but
  not in every state is taken as equal, and the proof fails too. Neither can
  give a wrong layout that passes.
- The mapping does not know how many spares of each type a cluster holds. A
  cluster has two NAND2, and eco-r17-a1 takes both in each of its two
  clusters, so a third NAND2 near the same registers would come from a
  farther cluster or stop the target. Barring that master in a second mapping
  is left to you.
- The assignment places by distance alone. The paths through the new logic
  are timed after routing.

RC table and correlation
------------------------

Table read by the flow
~~~~~~~~~~~~~~~~~~~~~~

Every stage, synthesis included, prices wires with ``0_setup/rc.tcl``. The
set-up writes the kit's own per-layer fit (``setRC.tcl``) as
``0_setup/rc_kit.tcl``, with the extraction rules' resistance and M7's
capacitance for M8 and M9 and the kit's via resistances. It then copies
flow/rc_fit.tcl into ``rc.tcl``, so the flow estimates with the fitted table,
and the two clock tables, flow/rc_fit_clock.tcl and flow/rc_fit_trunk.tcl,
into ``rc_clock.tcl`` and ``rc_trunk.tcl``. The tables' stamps are part of the
set-up's, and a new table reruns the flow.

flow/rc_fit.tcl is generated by ``scripts/rc_fit.py --pin-term`` from the drawn
wire of r12-extract (release 1.1's design and flow with the open extraction,
``9ac1885``; ``6_droute``, 63,224 signal nets of 1 um or more), against
sign-off's extraction of that layout. ``make
rc-fit`` runs scripts/rc_fit.tcl on the detailed-routed stage, which writes
each routed net's centre-line length on every layer, its vias and its pins,
and then the fit. The script matches the nets to the stage's SPEF by name and
fails when fewer than 95% of the routed signal nets match. It takes the pins'
load off the extracted capacitance where the SPEF counts it, and the vias'
resistance off the extracted resistance, and fits one value a layer by
reweighted non-negative least squares. With ``--pin-term`` the capacitance fit
has one more unknown, a value for each pin of the net, which stands for the
pin access of the drawn wire: the M1 and M2 stubs and V1 vias between the pins
and the route. The table leaves that value out (0.0100 fF a pin on
r12-extract), because the router's table estimate adds stubs of its own at
every pin. Release 1.1's table was fitted the same way to the router's
extraction of release-1.0 and gave M2 0.1956 fF/um, where sign-off's
extraction gives 0.1483. Each layer is judged on the nets that run at least 60% on
it. It needs 50 such nets, and their median residual must be within 5% for
capacitance and 10% for resistance. The whole fit needs an R^2 of 0.9 for
each, and with ``--pin-term`` a pin value above 0.0001 fF. The table is
written into the build folder only when every check passes, and you adopt it
by copying it over flow/rc_fit.tcl.

.. list-table:: flow/rc_fit.tcl, fitted on r12-extract with a pin term (kit values in brackets), kOhm and fF per um
   :header-rows: 1

   * - layer
     - own nets
     - capacitance
     - residual
     - resistance
     - residual
   * - M2
     - 13,879
     - 0.1483 (0.1845)
     - 0.0%
     - 0.0313 (0.0462)
     - +0.5%
   * - M3
     - 13,641
     - 0.1354 (0.1540)
     - +0.2%
     - 0.0322 (0.0363)
     - +0.4%
   * - M4
     - 6,383
     - 0.1597 (0.1894)
     - +0.3%
     - 0.0185 (0.0203)
     - 0.0%
   * - M5
     - 1,939
     - 0.1567 (0.1716)
     - -1.4%
     - 0.0191 (0.0193)
     - -0.1%
   * - M6
     - 1,740
     - 0.1652 (0.1761)
     - -3.0%
     - 0.0120 (0.0119)
     - -0.1%
   * - M7
     - 435
     - 0.1539 (0.1470)
     - +0.6%
     - 0.0126 (0.0125)
     - 0.0%

The capacitance fit has an R^2 of 0.967 and a median residual of 11.3% a
net; the resistance fit 1.000 and 1.2%.

The clock network is priced by two tables of its own, fitted by the same
script to sign-off's extraction of the release-1.2 layout (rebuilt from
``5f10873``): one for the 48 trunk nets that the clock tree stage puts under
its spacing rule (``--net-class trunk``), one for the leaves and the nets
behind the clock gates (``--net-class clock``). Their capacitance is fitted
on the lengths that the estimate itself sees on the route stage's global
routes (``--estimate``), because the estimate measures the long trunk nets
shorter than they are drawn (Estimate before detailed routing, below).
Resistance is fitted on the drawn wire. Clock wire runs beside fewer
neighbours than signal wire, so it is priced 10 to 30% lower.

.. list-table:: Clock tables, fitted on the release-1.2 layout, capacitance in fF/um
   :header-rows: 1

   * - layer
     - signal table
     - leaves and gated nets (flow/rc_fit_clock.tcl)
     - trunk (flow/rc_fit_trunk.tcl)
   * - M2, M3
     - 0.1483, 0.1354
     - the signal table's
     - the signal table's
   * - M4
     - 0.1597
     - 0.1137 (65 own nets, -2.0%)
     - the leaves'
   * - M5
     - 0.1567
     - 0.1342 (21, -2.9%)
     - the leaves'
   * - M6
     - 0.1652
     - 0.1287 (50, -0.3%)
     - 0.1300 (10, +1.8%)
   * - M7
     - 0.1539
     - 0.1394 (50, -2.8%)
     - 0.1156 (4, +1.3%)

The leaf fit takes 958 nets of 1 um or more (R^2 0.989), the trunk fit the 21
trunk nets of 20 um or more (R^2 0.995). With so few nets the per-layer check
needs 20 nets a layer for the leaves and 3 for the trunk, where the signal
table needs 50, and the trunk's layers are judged on nets with half their
length on them. Each table is judged on a second layout in
runs/correlation.rst.

The estimate before detailed routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Placement and the clock-tree stage estimate from the placement with the table.
From the route stage on, ``estimate_global_routes`` (flow/common.tcl) prices
the global routes, and the correlation sessions call the same procedure:

* Signal nets: the router's table estimate on taut routes (its default for
  global routes), at the table's value a layer. It adds its own pin access at
  each pin, fitted at 0.0122 fF a pin on release-1.1's routes, against
  0.0081 fF a pin that the extraction holds beyond the drawn wire's layers.
* Clock nets other than the trunk: the leaf table on taut routes. The router
  keeps one value a layer for all nets, so the procedure estimates every net
  with the clock table, writes that to a SPEF file, copies the clock nets out
  of it and reads them over the signal table's estimate.
* Trunk nets (those under a non-default rule): the trunk table, the same way,
  but measured on gcell centres (hook ``trunk_estimate``, tools/README.rst).
  On taut routes the estimate saw 261 um of the 301 um drawn for
  ``clknet_2_0__f_clk`` at the route stage and 288 um at the ECO stage, and no
  one table could price both. On centres it follows the global route at both.

Up to release 1.2 the clock nets took the router's forecast from the kit's
extraction rules, which follows the router's own extraction engine and read
1.12 times sign-off's extraction on them. The signal table alone reads 1.22.

The router takes no capacitance for a via, for M1, or for crowding in its
global-route estimates, so the model has no other term. A term per pin that
the router could not apply would leave its estimate, and with it every repair
before detailed routing, where it is.

The terms below were measured on release-1.1, with release 1.1's table and
against the router's extraction, before the flow moved to sign-off's. They
show how the estimate is built up; the figures against sign-off's extraction
are in the correlation table that follows. Residuals of the estimate on
release-1.1, median of estimated over extracted,
signal nets by drawn length, with the mean of each term as in
runs/correlation.rst (route layers: the table on the global route less the
table on the drawn wire; estimator: the estimate less the table on the
global route; pin access: what the extraction holds beyond the table, at
0.0089 fF a drawn V1):

.. list-table::
   :header-rows: 1

   * - class
     - nets
     - median
     - route layers
     - estimator
     - pin access
   * - under 2 um
     - 48,950
     - 0.993
     - +11.4%
     - +3.7%
     - -13.7%
   * - 2 to 5 um
     - 19,758
     - 0.963
     - -3.3%
     - +5.9%
     - -4.7%
   * - 5 to 10 um
     - 8,617
     - 1.007
     - -2.6%
     - +7.2%
     - -3.2%
   * - 10 to 50 um
     - 13,789
     - 1.008
     - -3.2%
     - +5.3%
     - -1.7%
   * - 50 to 200 um
     - 2,067
     - 1.014
     - -1.5%
     - +2.2%
     - -0.6%
   * - all signal nets
     - 93,185
     - 0.992
     - +4.5%
     - +4.7%
     - -8.8%

By layer, for signal nets with 60% or more of their length on one layer: M2
0.965, M3 1.011, M4 1.017, M5 0.977, M6 1.090, M7 1.057. The global route has
0.577 of the drawn length on M2 and 1.273 and 1.513 on M6 and M7, so upper
layers are planned where the detailed router draws lower ones. The M6 class's
1.09 is in line with the router pricing 1.09 times the global route's M6
length on 10 to 50 um nets (a probe on release-1.0's layout).

Correlation
~~~~~~~~~~~

``make correlation-droute`` times the global-route estimate of ``5_route``
(made by ``estimate_global_routes``) and the extraction of ``6_droute`` in one
session, and scripts/correlation.py compares them. ``make correlation-eco``
does the same on the ECO stage. The limits are the specification's: the
median of estimated over extracted wire capacitance within 5%, overall and
for every wire class of 20 nets or more, and every one of the 200 worst SS
setup endpoints within 10 ps. Clock nets are those that the tree builder
marked and every net on a register clock pin. An endpoint is classed by the
longest data net on its worst extracted path. The report also breaks both
figures down by layer, for the record. ``make correlation-paths`` splits the
slack difference of the same endpoints by stage (launch and capture clock,
wire, cell delay through load and slew) and names the nets that carry it, and
the correlation target writes scripts/correlation_terms.py's terms into
``6_droute/rc/terms.rpt``.

.. list-table:: ``correlation-droute`` and ``correlation-eco``: release-1.0 and release-1.1 against the router's extraction, releases 1.2 to 1.5 against sign-off's
   :header-rows: 1

   * - class
     - release-1.0
     - release-1.1
     - release-1.2 route
     - release-1.2 ECO
     - release-1.3 route
     - release-1.3 ECO
     - release-1.4 route
     - release-1.4 ECO
     - release-1.5 route
     - release-1.5 ECO
   * - clock
     - 1.003
     - 0.995
     - 1.122 (fails)
     - 1.123 (fails)
     - 1.011
     - 1.014
     - 1.009
     - 1.010
     - 1.010
     - 1.010
   * - signal under 10 um
     - 0.932 (fails)
     - 0.986
     - 0.995
     - 1.003
     - 0.998
     - 1.004
     - 0.997
     - 0.999
     - 1.000
     - 1.003
   * - signal 10 to 50 um
     - 0.965
     - 1.008
     - 1.002
     - 1.031
     - 1.003
     - 1.030
     - 1.000
     - 1.014
     - 1.002
     - 1.023
   * - signal 50 to 200 um
     - 0.983
     - 1.014
     - 1.004
     - 1.055 (fails)
     - 1.002
     - 1.051 (fails)
     - 0.998
     - 1.019
     - 0.992
     - 1.018
   * - all
     - 0.942 (fails)
     - 0.992
     - 0.999
     - 1.013
     - 0.999
     - 1.012
     - 0.998
     - 1.003
     - 1.001
     - 1.008
   * - endpoints over 10 ps, of 200
     - 32 (fails)
     - 43 (fails)
     - 34 (fails)
     - 15 (fails)
     - 45 (fails)
     - 19 (fails)
     - 3 (fails)
     - 17 (fails)
     - 3 (fails)
     - 5 (fails)
   * - largest slack difference
     - 51.8 ps
     - 50.7 ps
     - 37.3 ps
     - 31.4 ps
     - 49.9 ps
     - 53.6 ps
     - 11.3 ps
     - 19.3 ps
     - 27.3 ps
     - 28.2 ps

Releases 1.0 and 1.1 were judged against the router's extraction. From
release 1.2 the reference is the extraction that sign-off times, and the
signal table is fitted to it (Extraction, above). From release 1.3 the clock
nets take their own tables and hold at both stages, on the layout they were
fitted on and on the release layout, which they were not (runs/correlation.rst
gives both by layer). Release 1.4 holds the drivers of the near-critical
paths to a load delay bound (Load delay bound, below), and the route stage's
slack misses fell from 45 to 3 endpoints, up to 11.3 ps. Release 1.5 keeps the
power recovery above a setup floor (Recovery floor, above), so the ECO stage's
200 worst endpoints span what the route stage's do, and its misses fell from
17 to 5. The slack limit still misses at both stages and stays in
signoff/pending: 3 endpoints at the route stage, up to 27.3 ps, and 5 at the
ECO stage, up to 28.2 ps, all crossbar entry registers launched under the
ingress head gate (runs/correlation.rst).
Expect the capacitance of every class within a few percent and the slack of
the worst paths up to about 30 ps off, and keep the stage margins for that.

Load delay bound
~~~~~~~~~~~~~~~~

A global-route estimate prices each wire with a scatter that no fact of the
global route predicts. On release-1.3's route stage, the extracted wire of the
nets of 1.5 fF and more reads 0.841 to 1.163 of the estimate from the 10th to
the 90th percentile, and 0.794 to 1.220 from the 5th to the 95th. A stage's
delay moves with its wire by the driver's delay per fF, so the error that a
net passes to an endpoint is its load delay (delay per fF on the critical arc
times the estimated wire capacitance) times its ratio less one. Summed over
the 200 worst endpoints of release 1.3, those terms follow the endpoints'
slack differences with a gain of 1.19 (correlation 0.92): the rest is the
load error's effect on the next stage's slew. The bound is therefore set on
the design's side, on the load delay of the drivers that can reach the worst
paths, rather than on the estimate.

The paths to the worst endpoints carry up to five nets of 1.5 fF and more (the
90th percentile of release 1.3), whose errors add in quadrature. The worst 200
endpoints are taken from some 3,200 that the estimate puts within reach, so
their nets sit in the scatter's upper tail, and the half-width of the 5th to
95th percentile band, 0.213, applies rather than the 10th to 90th's 0.161. The
bound is then

    B = 10 ps / (1.19 x 0.213 x sqrt(5)) = 17.6 ps, taken as 17 ps.

With the 10th to 90th band the same sum gives 23 ps, which r14-a1 used. Where
a stronger drive of the driver's own function reaches it, sizing aims at
12 ps: on r14-a2 one net at 17 ps of load delay, read at 0.575 of its
estimate, carried 12.4 ps to ten endpoints, that is 0.73 of its load delay,
and 12 ps keeps such a net under 10 ps.

flow/load_delay.tcl holds the bound, the aim and the window in which they
apply. It reads a driver's delay per fF from ``report_dcalc`` on the arc from
its input of least setup slack (a register's clock pin for a register) at the
slow corner, as the slope of the delay table between the two loads around
its own, the larger of the two edges. The window is 150 ps above the worst
setup slack: on r14-a1 the estimate put the 200 worst extracted endpoints up
to 103 ps above its worst.

* Placement (``3_place``, on the placement estimate) and the route stage
  (``5_route``, on the global routes, after setup repair and ahead of hold
  repair) size up each driver in the window whose load delay passes the aim,
  to the weakest drive of its function and threshold flavour that meets the
  aim, or else the bound. Where no drive of its own meets the bound, a
  buffer beside the driver takes over the wire, at the weakest drive that
  meets the bound. A buffer that costs its path more than 2 ps is taken out
  again, unless the path keeps 50 ps above the worst.
* The power recovery takes back any downsizing that leaves an output within
  the window of its kept slack above the aim.

A design-wide transition limit in the constraints would not serve. The load
delay is about half the load part of a stage's transition, so holding 17 ps
would take some 55 ps of transition at SS, where half of all data nets of
release 1.3 switch slower than 48 ps and the slowest tenth at 109 ps or more,
most of them far from the worst paths. The constraints keep the Liberty limits
(320 ps) and the clock network its own, and sign-off's electrical check holds
the layout to both.

``make sensitivity`` writes, for both stages, the distribution of driver
slew, delay per fF and load delay over all data nets and over the nets to the
200 worst extracted endpoints, on the estimate and on the extraction, into
``6_droute/sensitivity.rpt`` and ``7_eco/sensitivity.rpt``. It also draws
each net's extracted wire from the measured scatter, takes the worst 200
endpoints of each draw as the extraction would, and counts those past 10 ps,
as laid out and with every load delay held to the bound. The count ranks
changes but is not calibrated. It read 2 to 6 times low at the route stage
of release 1.3, r14-a1 and r14-a2, because the errors of nets in one region
and of nets shared by many endpoints go the same way, and 2 to 6 times high
at the ECO stage. ``make sensitivity-route SCATTER_TABLE=...`` makes the same
report at the route stage alone, from an earlier layout's scatter, to judge a
change before detailed routing.

What a new block refits
~~~~~~~~~~~~~~~~~~~~~~~

The table and its pin term are this block's wire mix and this kit's layers,
fitted to the extraction that sign-off times. On a new block, build the first
layout with this table, run ``make rc-fit``
on it (which fits with ``--pin-term``), check the report in
``6_droute/rc_fit.rpt``, copy ``6_droute/rc_fit.tcl`` over flow/rc_fit.tcl
and build again, then judge ``make correlation-droute`` on that second layout,
not on the one the table came from. ``make rc-fit`` also writes the two clock
tables (``6_droute/rc_fit_clock.tcl`` and ``rc_fit_trunk.tcl``, with their
reports). Adopt them the same way, after the signal table, since the clock
table takes M2 and M3 from flow/rc_fit.tcl. Check that your trunk nets are
the ones under a non-default rule (``rules.txt`` beside the fit's net list)
and that both clock tables pass their per-layer checks. If your tree has no
spacing rule, it has no trunk nets, the trunk fit has nothing to fit, and
flow/rc_fit_trunk.tcl prices nothing, so keep any table there. Then judge the
clock class and the launch and capture terms of ``make correlation-paths``
at both stages on the second layout. If your macros leave M6 free, revisit the M6 capacity that flow/route.tcl
keeps for global routing, since it decides how much wire is planned there.

Then measure the load delay bound on that second layout before you trust it.
Run ``make sensitivity`` and take from ``6_droute/sensitivity.rpt`` the
scatter (the 5th and 95th percentiles of the extracted over estimated wire of
nets of 1.5 fF and more, which the report gives at the 10th and 90th; rerun
scripts/sensitivity.py with your own cut if needed) and the 90th percentile
of long nets on a worst path. Check the gain by the path split: the load
terms of ``make correlation-paths`` should carry most of the misses, as they
do here. Recompute B from the formula above, set it, the aim and the window
in flow/load_delay.tcl, and check that the nets to the 200 worst endpoints
then keep their load delay under B at the 99th percentile. Count the buffers
that the bound adds (``load_buffer_*``) against your instance limit.

Set the recovery floor last, on a layout built with the bound. Run ``make
recovery-floor`` after both correlation targets. Its first table gives the
estimate's error by slack band at the route stage. Take the share past the
limit among the 200 worst and among the endpoints up to 150 ps above them:
half a miss over their difference is the number of endpoints that the
recovery may bring among the worst, about 4 here. Its second part counts the
endpoints that the recovery brought within 20 ps of its floor and how many
of them the final extraction read more than 5 and 10 ps lower. Choose the
margin m in flow/recover.tcl so that the expected entrants stay within that
number, and check that the last line, the ECO stage's 200 worst, spans about
what the route stage's does.

Routing of a metal-only ECO
---------------------------

A metal-only ECO leaves every cell, the fill and the supply grid of the base
as they are and changes only connections, so that only the metal and via
masks of the changed wires are made again. ``make eco-route`` routes the nets
whose pins the edit changed and holds every other wire exactly as the base
has it. It reads three files of the edit in ``build/flow/8_revision``
(``edited.def``, the base with the new connections and its old wires,
``edited.odb`` and ``changed_nets.tsv``) and the base's final DEF
(``ECO_BASE_DIR``, by default ``7_eco``), and runs these steps:

#. flow/eco_route.tcl reads the edited DEF in a session of its own and turns
   every net that the list does not name into a special net, its wire into
   special wire. The router moves the wires of routed nets to make way, and
   special wire is what it leaves in place.
#. It puts each lost pin back on its old net, and then moves it again inside
   an incremental global route. The router then takes off only the wire that
   served a lost pin, and the detailed route goes on from the rest, so that a
   net that gained or lost a pin keeps the rest of its old wire.
#. Each changed net is held to M2 to M4 (``ECO_ROUTE_LAYERS``), or up to
   the top layer of its old wire where that is higher, because the router
   routes anew a net whose wire lies outside its layers. Antenna violations
   are cured with metal bridges alone, never with a diode.
#. Where a violation is left, the signal nets of the cells under it are freed
   and routed too, in a window 0.3 um wider each round, for at most three
   rounds. Held nets can leave a changed net no way into a pin between theirs.
#. flow/eco_splice.py puts the routed nets into the edited DEF in place of
   their old entries. flow/eco_route_check.tcl reads the result, sets the
   edited database's ``dont_touch`` marks again, checks it for opens by
   metal, with the router's checker, the antenna rules and the fan-out limit,
   and saves it as the stage ``8_revision``.
#. scripts/check_eco_route.py compares the revision's DEF with the base's. All
   but the nets must be the same byte for byte (cells, fill, pins, supply
   nets), every net that was not rerouted must be the base's entry byte for
   byte, and the list must name exactly the nets whose pins differ between
   the base and the edit.
#. The stage is extracted and timed as ``7_eco`` is.

The target fails on any fault of these checks. ``ECO_ROUTE_WHOLE=1`` takes
every changed net's old wire off before the route, for a change whose
neighbours cannot be freed.

.. list-table::
   :header-rows: 1

   * - target
     - writes into ``8_revision``
   * - ``make eco-route``
     - ``sru.odb``, ``sru.def``, ``sru.v``, ``sru.spef``, the stage's timing
       and check reports, and ``eco_route.rpt``: every rerouted net with its
       change, its layers before and after and the share of its old wire
       that it kept. The session's files are in ``route/``.
   * - ``make eco-gds``, ``make eco-masks``
     - ``sru.gds``, merged as the base's, and ``masks.rpt``: each GDS layer
       and datatype changed or identical against the base's GDS. The target
       fails when M8, M9, V7 or V8 changed.
   * - ``make eco-timing``
     - ``eco_timing.rpt``: setup and hold of every path through a changed or
       freed net at SS, TT and FF in both modes, each corner and mode in an
       OpenROAD session of its own on the revision's extraction, beside the
       worst slack of the same endpoint on the base's extraction. It fails
       on any negative slack.
   * - ``make eco-views``
     - the hand-off views in ``views/``, built and checked as ``make views``
       builds and checks the base's
   * - ``make eco-route-trial``
     - a synthetic edit of the base (input pins moved and swapped between
       nearby nets, long and wide nets among them, two nets renamed) in
       ``8_trial``, routed by ``eco-route``

scripts/mask_diff.py compares the top cell's shapes and placements of both
GDS files, flattens both only where they differ, and counts a mask as changed
where the merged metal differs. A via placed again where the metal was
already drawn changes no mask.

On the edit eco-r17-a1 of the spares base r17-a1 (39 changed nets, 4
threads) the route took 9 s and ended with no violation in its first round,
so no neighbour was freed. With the splice, checks, comparison, extraction
and timing, ``make eco-route`` took 63 s. All 85,060 held nets equal the
base's, and the revision has no open, router or antenna violation. The
extracted timing read +52.0 ps of setup and +1.5 ps of hold, the base's
figures. The masks came out as follows:

.. list-table::
   :header-rows: 1

   * - route
     - masks changed
     - identical
   * - incremental (the default)
     - M2, V1, V2, M3, V3, M4, V4, M5 (M4 5.76 um2, M5 0.46 um2)
     - M1, V5, M6, V6, M7, V7, M8, V8, M9 and every other layer
   * - ``ECO_ROUTE_WHOLE=1``
     - M2 to M6 and V1 to V5 (M4 11.08 um2, M6 0.77 um2)
     - M1, V6, M7, V7, M8, V8, M9 and every other layer

M5 changes only by the new branch of ``net8008``, a net that already ran on
M5 and M6 and may use them. It reaches its new spare input 19 um away on
M5. On the trial edit of
release 1.6's layout (trial-rel16, 72 changed nets, many of them long) the
incremental route changed M6 by 0.02 um2 and M7 by 0.004 um2, where
``ECO_ROUTE_WHOLE=1`` changed them by 17.1 and 10.5 um2, and it kept most of
the old wire of each net that lost a pin (101 of 104 statements of
``_005447_``, against 7). Both freed 8 neighbours around two cells where
two changed nets met on adjacent pins.

eco-r17-a1's changed paths all meet (``make eco-timing``, 7 min at 4
threads). The worst are:

.. list-table::
   :header-rows: 1

   * - corner, mode
     - setup through a changed net, base (ps)
     - hold through a changed net, base (ps)
   * - SS, func
     - +74.8, +145.1 (``dropped_count[15]``)
     - +32.2, +25.2 (``data_write``)
   * - TT, func
     - +346.5, +389.5
     - +19.4, +10.7
   * - FF, func
     - +483.0, +486.2
     - +10.3, +5.2
   * - SS, shift
     - +5541.9, +5604.1
     - +32.2, +25.2

The count's setup at SS lost 70 ps on the path from ``dropped_count[0]``,
because ``_052083_`` on that path had 1.3 um of wire and now has 17.7 um, to
an input of ``spare_south_0_10``. Note that the route's session has no
constraints, so it routes without timing. Paths through a changed net are
timed only after the route.

``make eco-views`` passed on eco-r17-a1 in 6 min 44 s. The views read the
layout's setup and hold WNS at SS and FF in both modes to the digit (func hold
at FF +0.651 ps on both). On trial-rel16 the route, with its second round,
took 35 s and the whole ``make eco-route-trial`` 1 min 44 s.

The route has limits that you should know:

- A freed neighbour is rerouted too, so it counts among the nets rerouted
  against the ``nets_rerouted`` bound, and its masks may change.
- A pin without any access point for the router (``DRT-1231`` in
  OpenROAD's router) was not met on either edit. Such a route stops with the router's message, and
  ``ECO_ROUTE_WHOLE=1`` or a wider ``ECO_ROUTE_LAYERS`` is what is left to try.
- The revision's database is read from the spliced DEF. Only the
  ``dont_touch`` marks of the edited database are carried over, so data that
  a DEF does not hold, such as saved global routes, is not.

Commands
--------

.. list-table::
   :header-rows: 1

   * - target
     - what it does
     - release-1.2 or CI
   * - ``make ci``
     - model tests, bench, mutants and coverage under sign-off, the
       four-state reset simulation on the RTL, ``ci-flow``, then the
       equivalence proof and the reset simulation on the ECO netlist
     - CI: 684 s at 8 threads on a clean checkout of ``fb063c6`` (510 s on ``543af68``)
   * - ``make ci-flow``
     - the flow through the ECO, the early sign-off on the placed DEF and
       ``layout-checks``
     -
   * - ``make layout-checks``
     - floorplan and scan, SLVT share, the three stage margins, routing, the
       data nets over the fan-out limit at every stage, and the clock tree on
       the trial tree and on the extracted ECO stage
     - release-1.2: all pass
   * - ``make signoff``
     - the flow to GDS, the whole sign-off, ``layout-checks``,
       ``spare-cells``, both correlations, the idle power, the scan shift and four-state reset simulations of the
       ECO netlist and ``views``, each running even after another fails
     - release-1.2: 45 min from a clean checkout, SIGNOFF PASS
   * - ``make views``
     - GDS, netlists, SPEF, a standalone SDC a mode, the LEF abstract and the
       Liberty views, collected into build/flow/views and checked as a set
     - release-1.2: passes, setup and hold WNS of the views equal to the
       layout's at SS and FF in both modes
   * - ``make eco-route``, ``make eco-masks``, ``make eco-timing``,
       ``make eco-views``
     - the routing of a metal-only ECO's changed nets with every other wire
       held, and the revision's masks changed, changed paths and views
       (Routing of a metal-only ECO)
     - eco-r17-a1: 39 nets rerouted, 63 s, 8 masks changed, every changed
       path met, views pass
   * - ``make spare-cells``
     - the spare cells of ``SPARE_DEF`` (default the ECO stage's DEF) by type
       and region, and each unit's largest distance to a free spare of each
       type, against 45 um
     - spares-10: passes
   * - ``make picture``
     - a picture of ``PICTURE_STAGE`` (default ``7_eco``), with wires from the
       route stage on
     -
   * - ``make scan-flush``
     - shifts a pattern through every chain of ``SCAN_NETLIST`` (default the
       placed netlist)
     - release-1.2: 17 of 17 chains on the ECO netlist, 184 s
   * - ``make equivalence``
     - proves ``NETLIST`` equal to the RTL, with the synthesis stages as
       hints and a 900 s budget
     - CI: the ECO netlist proved equal
   * - ``make reset-x``
     - four-state simulation from X of the RTL, or of ``NETLIST``
     - CI: passes on the RTL and the ECO netlist
   * - ``make handshake-reset``
     - four-state simulation of ``sru_resets`` and ``sru_cdc`` alone, with a
       status word that changes every ``clk`` cycle, a command every ``hclk``
       cycle and 400 resets of either domain at ``hclk`` periods of 2.0, 1.27
       and 10 ns, checking both handshakes at every edge
     - CI: passes, 5 s
   * - ``make gating-lockstep``
     - four-state simulation of the RTL beside the frozen RTL of ``e2041af``
       under random traffic, back-pressure, bus transfers and resets of
       either domain at any phase, failing on the first output that differs
       (``LOCKSTEP_RTL`` names another copy of the RTL)
     - 100,000 ``clk`` cycles in 7 s; not part of CI
   * - ``make correlation-droute``, ``make correlation-eco``
     - the correlation above
     - release-1.5: every capacitance class passes at both stages, slack fails, listed as pending
   * - ``make recovery-floor``
     - the estimate's error by slack band at the route stage, the final shift
       of the endpoints that the recovery brought near its floor, and the
       200 worst endpoints' spread at both stages, into ``7_eco/recovery_floor.rpt``
     - part of ``make signoff`` from release 1.5; reads the tables of both
       correlation targets
   * - ``make power-idle``
     - the idle power of the ECO stage at TT from a simulation of
       ``POWER_NETLIST`` (default the ECO netlist), into
       ``7_eco/power_idle.rpt`` (Idle power)
     - part of ``make signoff``; 150 s on release 1.5's layout
   * - ``make correlation-paths``
     - the slack difference of the worst endpoints by stage, with the nets
       that carry it, at the route stage and at the ECO stage
     - part of ``make signoff`` from release 1.3; runs/correlation.rst
   * - ``make eco``
     - the metal-only ECO of the final layout (Metal-only ECO):
       synthesis of the revised RTL, the changed logic, its spares, the
       edited database, its proof and record, and the routing of the changed
       nets
     - eco-r17-a1: 10 spares, 39 nets changed, proved equal, 2 min 15 s
       with routing and the synthesis reused
   * - ``make rc-fit``
     - fits a new signal table with a pin term, and the two clock tables, on
       the detailed-routed stage into the build folder
     - the committed signal table is r12-extract's and the clock tables are
       the release-1.2 layout's, fitted by the same script to sign-off's
       extraction

The stage targets (``setup`` to ``timing-eco``, ``gds``, ``views``) build up to
that stage, and ``make flow-clean`` removes the flow folder.

Sizes of this block
-------------------

The outline was fixed at RTL freeze from the scan-inserted netlist of the
frozen RTL, in which each flip-flop counts at the size of its scan twin.
Route-3's floorplan report gives the same areas.

.. list-table::
   :header-rows: 1

   * - item
     - derivation
     - value
   * - macros
     - 32 x 8.36 x 33.6 um plus 4 x 8.36 x 28.0 um
     - 9,925.0 um2
   * - cells and taps
     - 12,225.0 um2 of cells and 7,986 taps (every 25 um of each row),
       232.9 um2
     - 12,457.9 um2
   * - core to aim at
     - 22,382.9 um2 at 63%
     - 35,528 um2
   * - core height
     - sqrt(35,528 / 1.2) = 172.1 um, rounded to 636 rows of 0.270 um
     - 171.720 um
   * - core width
     - 3,827 sites of 0.054 um, so that the die is 1.2:1 within 0.1%
     - 206.658 um
   * - utilization
     - 22,382.9 / 35,487.3 um2
     - 63.07%
   * - die
     - core plus 1.08 um (four rows) on each side
     - 208.818 x 173.880 um, 1.201:1

scripts/check_floorplan.py holds the floorplan report and the placed layout
to exactly this die and core, 1.08 um apart, and the utilization to at most
63.5%. It has no lower bound, because the outline is frozen: a netlist with
fewer cells, such as one whose clock gates take the place of enable
multiplexers, fills the same core less, and the check reports its figure.
tests/test_floorplan.py shows a 1.2:1 outline shrunk to 62.6% for such a
netlist failing, where the earlier rule (62.5% to 63.5%) passed it.

Placement runs at a density of 0.62, just under the outline's utilization.
Route-3 ended with 92,576 instances, 10,086 hold buffers and 1,142 clock
buffers among them, at 66.8% (sign-off placement figure). Release-1.2 ended
with 83,424 instances, 1,869 hold cells and 999 clock buffers among them, at
65.1% (runs/added_cells_release_1_2.txt, sign-off placement figure).

The power grid is built from the rows and the macros.

.. list-table::
   :header-rows: 1

   * - layer
     - width
     - pitch
     - reason
   * - M1, M2
     - 0.018 um
     - every row, 0.270 um
     - cell rails
   * - M5
     - 0.12 um
     - 5.4 um (20 rows)
     - an 8.36 um wide macro always has a whole strap over it, which joins its
       M4 supply bars
   * - M6
     - 0.288 um
     - 5.4 um
     - a bank macro draws 2.5 mW / 0.7 V = 3.6 mA through its one M5
       strap, and the drop was 2.03% at 10.8 um (route-2) and 1.58% at
       5.4 um (route-3)
   * - M7
     - 0.544 um
     - 10.8 um
     -
   * - M8, M9
     - 1.6 um
     - 21.6 um (80 rows)
     - power only, ten straps of each net on M9 as supply pins

Each layer joins only the next, because a via stack from M5 to M8 left M6 pads
over the layer's 640 nm limit (Clean routing and the power grid).

The timing figures of the flow come from the period. A 900.9 ps period gives
placement and clock-tree margins of 90.1 and 45.0 ps, and port budgets of
405.4 ps (45%, inputs) and 450.5 ps (50%, outputs). The fabric's 2.0 ns gives
800 ps (40%) both ways. Setup uncertainty is 27 ps and hold uncertainty 8 ps.
The clock tree is built to a 50 ps skew bound, inside the 60 ps target, and
must keep its insertion delay within 380 ps.

Starting a new block
--------------------

Most of the flow carries over unchanged. The detailed-routing, ECO,
extraction and view scripts find their objects by query and hold nothing of
this block. What you change is the design description, the constraints
and the scripts that encode this block's floorplan.

.. list-table::
   :header-rows: 1

   * - item
     - where
     - what you change
   * - design description
     - ``design.json``
     - top, RTL files, clocks, resets, testbench runs, macros
   * - constraints
     - constraints/
     - the periods in ``func.sdc``, ``shift.sdc``, ``flow.sdc`` and
       ``abstract.sdc``, a file for each interface, the port driver and load
       in ``ports.sdc``, the reset bounds, the crossings with their reasons
       and the scan ports in ``test.sdc``
   * - asynchronous inputs
     - ``ASYNC_INPUTS`` in flow/flow.mk
     - the reset ports
   * - period in the flow
     - flow/place.tcl, flow/cts.tcl, ``CORE_PERIOD_PS`` in flow/flow.mk
     - the 900.9 ps in each margin
   * - outline
     - flow/floorplan.tcl
     - core size, die margin and tap distance, from your own cell area as
       derived above
   * - macros
     - flow/macros.tcl, ``MACROS`` in flow/setup.py
     - the bands, the array and the macro names (the script is written for
       16 banks of two macros and 4 queue macros)
   * - pins
     - flow/pins.tcl
     - the port lists of each edge and their order
   * - grid
     - flow/pdn.tcl
     - the strap pitches, from your macro currents, keeping each layer
       joined only to the next
   * - global routing
     - flow/route.tcl
     - the capacity held back on each layer (M6 keeps all of its own here,
       because it is the only horizontal layer over this block's macros)
   * - clock entry
     - flow/pins.tcl and flow/cts.tcl
     - the clock pin's place, the trunk rule and the skew bound
   * - macro clocks
     - ``macro_lead`` in flow/cts.tcl
     - how far ahead of the latest register the macros are clocked: as much
       as your skew limit allows, less the skew of the register tree, where
       the macros' write paths have the setup slack for it
   * - hold margins
     - flow/cts.tcl, flow/route.tcl, flow/eco.tcl
     - 0, 2 and 3 ps here; the global route's covers your estimate's error on
       short paths, so judge it by ``make correlation-droute``
   * - power recovery
     - flow/recover.tcl
     - the setup floor's rank (200, the correlation's) and margin (10 ps,
       Recovery floor), the 4 ps of hold that it keeps, and the 20 ps more
       at the drivers of rerouted nets, from your own rerouted nets' change
       at extraction
   * - load delay bound
     - flow/load_delay.tcl
     - the bound, the sizing aim and the window, from your own scatter, gain
       and long nets on a worst path (Load delay bound, What a new block
       refits), and the instances that its buffers may take
   * - scan
     - flow/scan_stitch.tcl, flow/scan_swap.tcl
     - the chain count, the clock ports that chains follow and the pattern
       that finds synchronizer first stages
   * - sign-off
     - signoff/
     - the configuration and the limits of your block
   * - fan-out limit
     - flow/fanout.tcl
     - the loads that a data net may have, from your own detailed router's
       chains (Fan-out limit)
   * - targets
     - scripts/check_floorplan.py, scripts/clock_tree.py,
       scripts/check_slvt.py
     - the frozen die and core, utilization ceiling, aspect, pin sides,
       insertion, skew and SLVT limits

You keep the set-up (with your macros named), the cell lists, the RC table,
the margins as shares of your period, flow/common.tcl, the extraction, the
detailed-routing, ECO, recovery and view scripts, tools/ and the correlation
and fit scripts. Rerun ``make
correlation-droute`` on your first routed layout, since this block's wire mix
is not yours.

The flow assumes the following of a macro:

- Its LEF and a Liberty view are in the kit under its name, and it is listed
  in ``MACROS``. A typical-only view is copied to every corner.
- Its LEF has M4 supply bars to move, since the set-up moves them in every
  listed macro and stops when it finds none.
- Its signal pins lie on one edge on M4, and its M4 supply bars start at
  least 0.120 um from that edge.
- It blocks M1 to M4 and leaves M5 and up free for straps and routing.
- Its clock pins are named ``rclk`` and ``wclk``, which the clock
  measurement counts as sinks and flow/macro_clock.tcl moves up the tree.
  The tree builder must give them buffers that drive nothing else, or the
  move stops with an error.
- Its master matches ``fakeregfile_.*`` for the grid's macro connection, or
  flow/pdn.tcl is changed to match it.
- It is placed with its origin on a 0.432 um grid in x and 2.16 um in y, with
  a 1.08 um halo, and every row piece beside it is at least 14.04 um long so
  that it holds a tap.
