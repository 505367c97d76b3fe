Metal-only ECO revision of release 1.7
======================================

The ECO revision takes release 1.7's base, the final layout of the
release-1.7 run (``make signoff`` of ``57cbac2``, whose ECO stage is spares-10
byte for byte), and changes two behaviours on the metal and via masks alone
(doc/interface.rst, specification, ECO revision). ``make eco`` synthesizes the
patched RTL, compares it with the base's final netlist endpoint by endpoint,
maps the new logic onto free spares, edits the base's database and routes the
nets whose pins changed with every other wire held. The figures below come from
``make eco eco-gds eco-masks eco-timing eco-picture`` on a copy of that run's
flow folder, which ``make eco-signoff`` repeats in the run itself.

Changed logic
-------------

Two endpoints of the base's netlist take another function. Every other
register, clock gate enable, macro pin and output port computes what it did,
on 8,192 random patterns.

.. list-table::
   :header-rows: 1

   * - endpoint
     - kind
     - patterns that differ
   * - ``u_ingress.u_dropped_gate.u_icg/ENA``
     - clock gate enable of ``dropped_count``
     - 106 of 8,192
   * - ``u_regs.data_error$_DFFE_PP_/D``
     - next state of ``data_error``
     - 16 of 8,192

The revision's synthesis builds them from 5 cells over 19 nets that the base
already carries, 3 of them in the complement. Mapped onto the spare types this
is 11 cells, checked against the new logic on all 524,288 input values. One
inverter gave way to a base net that carries its complement, so 10 spares were
taken. The netlist of the edited database is equivalent to the patched RTL.

Spares used
-----------

All ten lie in the two south clusters, where the ingress's drop counter and the
AHB registers sit. No spare flip-flop was taken, so the scan chains lose
nothing.

.. list-table::
   :header-rows: 1

   * - spare
     - type
     - place (um)
     - to its pins' centroid (um)
     - to its farthest load (um)
   * - ``spare_south_0_10``
     - NOR4
     - 96.0, 9.9
     - 17.0
     - 2.0
   * - ``spare_south_0_35``
     - NOR4
     - 95.0, 10.1
     - 18.5
     - 1.7
   * - ``spare_south_0_2``
     - NAND2
     - 96.2, 10.7
     - 15.9
     - 1.0
   * - ``spare_south_0_27``
     - NAND2
     - 97.7, 11.2
     - 15.2
     - 3.0
   * - ``spare_south_0_13``
     - OAI21, to the clock gate's enable
     - 96.7, 11.2
     - 18.9
     - 20.5
   * - ``spare_south_1_2``
     - NAND2
     - 51.3, 18.8
     - 11.5
     - 0.6
   * - ``spare_south_1_27``
     - NAND2
     - 52.4, 20.4
     - 13.5
     - 2.8
   * - ``spare_south_1_26``
     - INV
     - 50.8, 18.2
     - 10.1
     - 0.6
   * - ``spare_south_1_11``
     - AOI21
     - 50.7, 18.8
     - 13.0
     - 1.6
   * - ``spare_south_1_14``
     - OAI22, to ``data_error``
     - 51.8, 18.2
     - 21.6
     - 22.2

Every spare lies within the plan's 45 um of the pins it joins (at most
21.6 um). Of the 1,434 spares of the base, 1,424 are left.

Nets rerouted
-------------

The edit changes the pins of 38 nets: 10 new, 19 that gain a spare input, and
9 that lose a pin (7 tie nets and the two old endpoint nets). The router freed
no held neighbour, so 38 nets are rerouted against the plan's bound of 270 for
two planned changes. The other 83,765 nets are identical to the base's net by
net. Nets that only gained a pin keep most of their old wire: ``net8008``,
which drives the ingress's landed-count gate enables, keeps 154 of its 155
wire segments, and the router adds the branch to the new spare. New nets run on M2 to M4.

Masks
-----

``make eco-masks`` compares the two GDS files layer by layer.

.. list-table::
   :header-rows: 1

   * - masks
     - state
   * - M2, V1, V2, M3, V3, M4, V4, M5
     - changed (M4 4.79 um2, M3 3.40 um2, M2 0.86 um2, M5 0.72 um2, vias under 0.05 um2 each)
   * - every base layer, M1, V5, M6, V6, M7, V7, M8, V8, M9, pins and labels
     - identical

M5 and V4 change only because ``net3``, which already ran on M5, reaches its new
spare input there. M1 is drawn in another order with the same area.

Timing on the changed paths
---------------------------

``make eco-timing`` times every path through a changed net in a session per
corner and mode on the revision's extraction, and the same endpoints on the
base's. No endpoint misses, so no repair was needed.

.. list-table:: Worst slack through a changed net, revision against base (ps)
   :header-rows: 1

   * - corner
     - setup func
     - hold func
     - setup shift
     - hold shift
   * - SS
     - +163.4 / +176.0
     - +41.6 / +30.6
     - +5,543.9 / +5,609.1
     - +41.6 / +30.6
   * - TT
     - +357.9 / +366.3
     - +23.4 / +15.6
     - +5,690.2 / +5,698.4
     - +23.4 / +15.6
   * - FF
     - +465.3 / +471.9
     - +14.9 / +9.3
     - +5,767.3 / +5,772.4
     - +14.9 / +9.3

The worst setup path through a changed net ends at a landed-count gate enable
of the ingress through ``net8008``, which now also drives the new OAI21. The worst hold path ends at ``u_regs.data_write``, whose address
phase input ``net21`` now also feeds the read-only decode; the extra load
makes it slower, so its hold slack rises.

runs/release_1_7_eco.png shows the revision with only the changed nets drawn,
on every signal layer: the drop-count logic at the south edge under the centre
bank column, and the write decode at the south-west.
