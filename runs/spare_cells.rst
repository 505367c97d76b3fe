Spare cells in the base layout
==============================

This is the record of spares-10, the flow of ``c56b90d`` through the ECO stage
(``make timing-eco``, 6 threads) on the RTL of release 1.6, with the spare cells
of the specification (Floorplan, Spare cells). Its tables are copied from
``7_eco/spare_cells.rpt``, which ``make spare-cells`` wrote from the final DEF.
The trials before it, spares-1 to spares-9, are listed under Trials. The
release-1.7 run (``make signoff`` of ``57cbac2``, 6 threads) built the same
final DEF byte for byte, and its ``make spare-cells`` passed with the same
distances (at most 42.6 um, for the adder lanes).

Spares by type and region
-------------------------

Every spare is free. The flip-flops count apart on each clock.

.. list-table::
   :header-rows: 1

   * - type
     - core
     - west
     - east
     - south
     - total
   * - ``INVx1``
     - 84
     - 20
     - 12
     - 8
     - 124
   * - ``NAND2xp5``, ``NAND3x1``, ``NOR2xp67``, ``NOR3x1``, ``NOR4xp25``, ``AOI21xp5``, ``AOI22xp5``, ``OAI21xp5``, ``OAI22xp5``, ``XOR2xp5``, ``XNOR2xp5``, ``BUFx4f``, ``HB1xp67``, ``TIEHIx1``, ``TIELOx1``, each
     - 42
     - 10
     - 6
     - 4
     - 62
   * - ``NAND4xp25``
     - 168
     - 40
     - 24
     - 16
     - 248
   * - ``SDFHx1`` on ``clk``
     - 84
     - 20
     - 12
     - 8
     - 124
   * - ``SDFHx1`` on ``hclk``
     - 0
     - 0
     - 0
     - 8
     - 8
   * - all
     - 966
     - 230
     - 138
     - 100
     - 1,434
   * - clusters
     - 21
     - 5
     - 3
     - 2
     - 31

The spares' inputs hang on 157 ``TIELOx1`` tie cells, and the 132 spare
flip-flops are clocked through 29 ``BUFx4`` clock buffers where their nearest
tree nets arrived too early: 1,620 instances and 171.8 um2 in all.

Distance to the nearest free spare
----------------------------------

For each unit, the largest distance from one of its registers (or macros) to
the nearest free spare of each type was measured, and the table gives the
worst type. The plan's limit is 45 um. Each unit's hclk and clk registers are
measured against flip-flops of their own clock.

.. list-table::
   :header-rows: 1

   * - unit
     - registers
     - largest distance
     - type
   * - ``g_slice.u_bank``
     - 1,248
     - 41.0 um
     - ``XNOR2xp5``
   * - ``g_slice.u_lane``
     - 7,573
     - 42.6 um
     - ``BUFx4f``
   * - ``u_xbar_l2b``
     - 633
     - 39.2 um
     - ``HB1xp67``
   * - ``u_drain.u_xbar``
     - 1,024
     - 32.3 um
     - ``XOR2xp5``
   * - ``u_ingress``
     - 1,251
     - 39.0 um
     - ``HB1xp67``
   * - ``u_ingress.u_queue``
     - 5,165
     - 39.5 um
     - ``HB1xp67``
   * - ``u_ingress.u_hazard``
     - 56
     - 16.1 um
     - ``HB1xp67``
   * - ``u_drain``
     - 3,988
     - 41.9 um
     - ``OAI22xp5``
   * - ``u_regs``
     - 9
     - 35.7 um
     - ``XOR2xp5``
   * - ``u_cdc``
     - 151
     - 30.9 um
     - ``OAI22xp5``
   * - ``u_cdc`` synchronizers (4)
     - 8
     - 12.1 um
     - ``SDFHx1`` on ``clk``
   * - ``u_resets`` (6)
     - 12
     - 21.4 um
     - ``BUFx4f``

By type, the largest distance over all units is 35.4 um for the ``clk``
flip-flops, 31.6 um for the ``hclk`` ones and 35.9 to 42.6 um for the gates, so
every unit has every type within 45 um.

Base against release 1.6
------------------------

All figures are the flow's own, at SS for setup and FF for hold, on the
extraction that sign-off runs.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.6
     - spares-10
     - limit
   * - setup after placement, tree, ECO
     - +96.5, +56.0, +43.5 ps
     - +96.5, +55.7, +43.3 ps
     - +90.1, +45.0, 0 ps
   * - hold, final
     - +1.1 ps
     - +2.0 ps
     - 0 ps
   * - routed instances
     - 79,892
     - 81,878
     - 85,000
   * - hold cells (scripts/hold_cells.py)
     - 2,119
     - 2,487
     - 2,778
   * - core skew, insertion at SS (extracted)
     - 47.3, 300.8 ps
     - 53.5, 307.2 ps
     - 60, 380 ps
   * - data nets over 25 pins, any stage
     - 0
     - 0
     - 0
   * - utilization of netlist and spares
     - 61.87%
     - 62.35%
     - 63.5%

The placement is that of release 1.6, since the spares are made after the
tree stage's repairs. The tree stage's own hold repair also matches (1,077
cells). The 368 more hold cells come from the route stage (885 against 797)
and the ECO (618 against 384), which now repairs to 4 ps. The skew grew by
6.2 ps, because the spare flip-flops and their buffers load tree nets that also
clock registers: the latest register at SS is now
``u_drain.read_rotation[2][3]``.

Trials
------

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - how the spares were made
     - result
   * - spares-1
     - ``94dc84e``
     - after timing-driven placement, before its repairs; flip-flops on the
       clock ports for the tree builder
     - 3,504 hold cells, over the limit; 83,315 instances
   * - spares-2
     - ``2819bf3``
     - after the placement's last repair, on free sites; flip-flops for the
       tree builder
     - 3,766 hold cells, 1,991 of them at the tree stage; FF hold -1.7 ps
   * - spares-3
     - ``71c0232``
     - after the tree stage's repairs; flip-flops on the nearest ungated leaf
     - ECO stopped: the recovery's reroutes overflowed one gcell edge at bank
       macro 7's pin edge, 6 um from a cluster in the slice's logic column
   * - spares-4
     - ``2266d10``
     - centres 10 um clear of the macros
     - 2,075 hold cells, FF hold +1.9 ps, but tree skew 67.2 ps at SS: the
       west flip-flops hung on a leaf 53 um away
   * - spares-5
     - ``1ccace6``
     - flip-flops on the tree net whose arrival is nearest the median, buffered
     - skew 51.4 ps, 2,096 hold cells, FF hold +1.1 ps; west flip-flops 10 to
       17 ps after the median
   * - spares-6
     - ``be0845e``
     - each cluster timed on its ten nearest ungated nets
     - FF hold -1.0 ps at ``u_ingress.input_data[95]``, whose 112 um wire from
       its port buffer passes the west clusters on the core's edge
   * - spares-7
     - ``ea9ddef``
     - centres also 10 um inside the core's edges
     - FF hold -0.2 ps at a scan hop into ``g_slice[2].u_bank.bank_read_data[3]``,
       left at 3 ps by the ECO's estimate
   * - spares-8
     - ``ccb9c63``
     - ECO hold margin 6 ps
     - FF hold +4.4 ps, but 3,587 hold cells
   * - spares-9
     - ``da6e798``
     - ECO hold margin 4 ps
     - all layout checks pass; sign-off's netlist reader refused the tie cells,
       which shared their names with their nets
   * - spares-10
     - ``c56b90d``
     - tie and clock buffer nets named apart from their cells
     - the same layout figures as spares-9; this record

A run of the flow of release 1.6 (``f1c600d``) with 6 threads reproduced
release 1.6's layout exactly (79,892 instances, 2,119 hold cells), so each
difference above comes from the spares. The hold cell count and the final
hold slack swing widely with small changes of the layout: a trial with the
spare gates alone and no flip-flops took 2,950 hold cells.

Checks of spares-10
-------------------

``make layout-checks`` passed: floorplan and chains, SLVT 3.4%, the three
margins, routing (0 router violations, 0 antenna violations), no data net over
25 pins at any stage (the 157 tie nets have at most 24 loads), and the clock
tree at every corner. ``make spare-cells`` passed, and ``make equivalence`` of
``7_eco/sru.v`` proved it equal to the RTL without any entry for the spares:

.. code-block:: text

   clock_tree: checked clk at ss: 21188 sinks, insertion 307.2 ps, skew 53.5 ps
   clock_tree: checked clk at tt: 21188 sinks, insertion 233.9 ps, skew 41.6 ps
   clock_tree: checked clk at ff: 21188 sinks, insertion 192.9 ps, skew 35.2 ps
   equivalence: compared 564 outputs and 5248 macro pins, 21314 registers in the RTL and 21444 in the netlist
   equivalence: PASS in 17 s of proof, 17 s in all, peak 1817 MB
   spare cells: PASS

Sign-off's structure, equivalence, RTL, placement and routing checks ran on
the GDS and DEF of spares-10 (``signoff run signoff/sru.toml --only
structure,equiv,rtl,placement,routing,antenna``) and passed. They needed no
entry for the spares: their open outputs and tied inputs are no finding of the
structure check.

.. code-block:: text

   PASS  placement    4 of 4 items passed, 35 s
   PASS  structure    7 of 7 items passed, 37 s
   PASS  equiv        6 of 6 items passed, 87 s
   PASS  rtl          6 of 6 items passed, 208 s
   PASS  routing      6 of 6 items passed, 320 s
   SIGNOFF PARTIAL sru (not signed off): 5 passed; not applicable: antenna

The same checks on spares-9 failed equiv, rtl and structure, because the
netlist reader refused ``spare_tie_core_0_0`` as both a cell and a wire. The
tie nets are now named ``spare_tie_..._net``.

What was not checked
--------------------

The spares' power is estimated in the flow's timing session at TT with both
clocks running: about 0.26 mW, 0.17 mW of it in the spare flip-flops' clock
pins and 0.09 mW in their clock buffers, against the 55.52 mW of release 1.6
on the workload. The wire that the flip-flops add to the tree nets they share
is booked to the tree's buffers and not counted, and no sign-off power run was
made on this layout. The whole sign-off, the views, the correlation and the
scan and reset simulations were not run here.
