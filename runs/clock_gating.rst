Clock gating of the enable registers
====================================

About half of release 1.5's standard-cell and clock power on the workload is
the clock, and sizing does not reach it (runs/recovery.rst, What limits the
power). This record lists the registers that no clock gate reaches, works
out which of them pay for a gate, and gives the saving to expect. It was
written before the RTL changed, from release 1.5's layout.

How the table was made
----------------------

``make clock-gating`` runs scripts/clock_gating.tcl in OpenROAD on a whole
sign-off run's layout, its TT extraction and its per-pin workload activity
(the activity that sign-off's power check uses), and scripts/clock_gating.py
on the tables it writes. For each register the session finds the clock
source (a clock gate or a free clock, through the tree's buffers), the
register's clock-pin power (a second pass with every other pin of the
register held still), its share of the leaf buffer that drives it, and the
cell on its D input that reads its own output, which holds an enable
register, since the kit has no enable flip-flop. The enable's duty is read
at that cell's other first-stage input. The figures below come from the
release-1.5 run (``make signoff`` of ``b4bd3cc``), at TT on the workload, and
are estimates because the register-file views are typical only.

.. list-table:: Registers of release 1.5 by clock source
   :header-rows: 1

   * - clock source
     - registers
     - clock pin and leaf share, mW
   * - one of the 180 clock gates
     - 12,056
     - 11.06
   * - ``clk``, free, with a feedback cell (enable registers)
     - 4,973
     - 7.65
   * - ``clk``, free, loaded every cycle
     - 3,963
     - 6.35
   * - ``hclk``, free
     - 90
     - 0.83

A free core register's clock pin draws 1.09 uW and its share of the leaf
buffer 0.44 uW (medians), 1.54 uW in all. A gate costs its own power, its
clock pin's share of the buffer that drives it, and its enable cell. Over
the 180 gates of release 1.5 that fits 4.24 - 0.28 d uW at an output duty d,
with a scatter of 1.17 uW about the fit.

The rule
--------

A group of n registers that share one load condition of duty d, each with a
clock cost c and a feedback cell of power m, saves n((1 - d)c + m) once it is
gated, and the gate costs 4.24 - 0.28 d uW. The group pays when the saving
exceeds the gate's cost by more than the scatter of that cost, 1.17 uW, so
that the saving is not lost in the estimate. With the core clock's
c = 1.54 uW and m near zero, the smallest group that pays is 4 registers at
a duty up to 0.13, 5 at 0.28 and 7 at 0.52, and no group pays whose enable is
high nearly all the time unless its feedback cells do. Every group at or
above its smallest size is gated. The specification (Clocks, resets and
test) gives the rule and the gates.

Groups
------

Duty is the median of the group's enables on the workload. Idle duty is the
same on the idle activity: a simulation of release 1.5's final netlist with
both clocks running, both resets released, ``in_valid`` low, ``out_ready``
high and no AHB-Lite transfer, over 2,000 ``clk`` cycles (``make power-idle``
writes it). Saving is the expected change of the standard cells and clock on
the workload, with the gates' own cost taken off.

.. list-table:: Enable registers on free clocks, release 1.5
   :header-rows: 1

   * - unit and registers
     - load condition
     - bits
     - gates
     - duty
     - idle duty
     - clock, uW
     - feedback cells
     - smallest group
     - saving, uW
     - decision
   * - drain, egress ``slot[i]``
     - ``lane_valid`` and ``write_index == i``
     - 6 x 528
     - 6
     - 0.086
     - 0.000
     - 4,827
     - 3,168
     - 4
     - 4,435
     - gate
   * - drain crossbar, ``lane_data``
     - ``read_valid[3]``
     - 1,024
     - 1
     - 0.518
     - 0.000
     - 1,655
     - 243
     - 7
     - 815
     - gate
   * - ingress, ``slice_map[b]``, ``slice_count[b]``
     - an issue to buffer b, or its abort
     - 2 x 264
     - 2
     - 0.029
     - 0.000
     - 811
     - 522
     - 4
     - 778
     - gate
   * - drain, ``bank_read_word``, ``bank_read_buffer``
     - ``grant``
     - 113
     - 1
     - 0.518
     - 0.000
     - 182
     - 113
     - 7
     - 87
     - gate
   * - bank, ``drain_word``, ``drain_buffer``
     - the drain's read of the bank (``bank_read``)
     - 16 x 8
     - 16
     - 0.279
     - 0.000
     - 205
     - 128
     - 5
     - 85
     - gate
   * - cdc, ``status_hold``
     - ``status_sample``
     - 58
     - 1
     - 0.117
     - 0.117
     - 88
     - 58
     - 5
     - 73
     - gate
   * - ingress, ``landed[b][k]``
     - a landing, release or abort of its group
     - 8 x 7
     - 8
     - 0.010
     - 0.000
     - 85
     - 53
     - 4
     - 51
     - gate
   * - drain, ``out_addr``, ``out_data``
     - ``output_free``
     - 528
     - 1
     - 1.000
     - 1.000
     - 827
     - 509
     - 64
     - 38
     - gate, by its feedback cells
   * - cdc, fabric status (``hclk``)
     - ``status_take``
     - 59
     - 1
     - 0.262
     - 0.260
     - 49
     - 59
     - 9
     - 32
     - gate
   * - ingress, ``error_tag``
     - a dropped beat whose tag is not yet kept
     - 16
     - 1
     - 0.000
     - 0.000
     - 24
     - 16
     - 4
     - 20
     - gate
   * - drain, ``drained_count``
     - ``sent_last``
     - 16
     - 1
     - 0.004
     - 0.000
     - 24
     - 16
     - 4
     - 20
     - gate
   * - ingress, ``dropped_count``
     - a dropped beat
     - 16
     - 1
     - 0.000
     - 0.000
     - 24
     - 14
     - 4
     - 20
     - gate
   * - ingress, ``drain_tile``, ``drain_format``, ``drain_spill``
     - ``context_open[b]``
     - 2 x 6
     - 2
     - 0.001
     - 0.000
     - 18
     - 12
     - 4
     - 10
     - gate
   * - cdc, ``command_capture``, ``capture_phase``
     - ``command_take``
     - 10
     - 1
     - 0.000
     - 0.000
     - 15
     - 10
     - 4
     - 11
     - gate
   * - ingress, ``fill_tile``, ``fill_format``
     - the first issue to buffer b
     - 2 x 5
     - 2
     - 0.001
     - 0.000
     - 15
     - 10
     - 4
     - 7
     - gate
   * - ingress, ``in_flight[b]``
     - an issue to buffer b or a landing in it
     - 2 x 4
     - 2
     - 0.005
     - 0.000
     - 12
     - 6
     - 4
     - 4
     - gate
   * - drain, ``row``
     - a start or a step of the drain
     - 6
     - 1
     - 0.131
     - 0.000
     - 10
     - 4
     - 4
     - 4
     - gate
   * - cdc, ``command_hold`` (``hclk``)
     - ``command_send``
     - 9
     - 1
     - 0.000
     - 0.000
     - 7
     - 3
     - 7
     - 3
     - gate
   * - ingress queue, ``write_pointer``
     - a store into the queue
     - 4
     - 1
     - 0.134
     - 0.000
     - 7
     - 3
     - 4
     - 2
     - gate
   * - ingress, ``head_beat_high``, ``head_beat_low``
     - ``head_load``
     - 32
     - 1
     - 0.957
     - 0.000
     - 49
     - 23
     - 59
     - -1
     - below: the head loads 96% of the workload
   * - ingress queue, ``fetch_pointer``, ``head_pointer``, ``fetch_address``
     - a fetch or a pop
     - 4 each
     - 1 each
     - 0.27 to 0.54
     - 0.000
     - 7 to 10
     - 3 or 4
     - 5 or 6
     - -1 to 1
     - below their smallest group
   * - bank, ``drain_fetch_buffer``, ``lane_fetch_buffer``
     - a read of the bank
     - 1 each
     - 1 each
     - 0.28 to 0.40
     - 0.000
     - 1.6
     - 1
     - 5
     - -3
     - below
   * - drain, ``read_index``, ``write_index``, ``groups_read``, ``next_group``, ``segment``, ``finished``, ``buffer``
     - their own steps
     - 1 to 3 each
     - 1 each
     - 0.00 to 0.52
     - 0.000
     - 1.6 to 5.7
     - 1 to 3
     - 4 to 7
     - -3 to 0.4
     - below
   * - ingress and cdc control flags, AHB-Lite registers (``hclk``) that load on their own conditions
     - their own steps
     - 1 or 2 each
     - 1 each
     - 0.00 to 1.00
     - 0.000
     - 0.8 to 3.1
     - 1 or 2
     - 4 and more
     - -4 to -1
     - below

The crossbar's ``lane_data`` has a feedback cell on only 243 of its 1,024
bits, because synthesis folded the hold of the others into the rotation
multiplexers, so its duty is read on those 243. The output register's
``output_free`` is high for the whole workload, since its sink never holds
``out_ready`` low there, so its gate saves no clock power on the workload. It
pays by its 509 feedback cells, which also leave the instance count, and it
saves clock power whenever the sink stalls.

Registers on a free clock without an enable stay as they are. They load
every cycle: the adder lanes' stage registers (2,576 bits, 4.0 mW of clock),
the stage valids, the drain's read address pipeline and the synchronizers.
Gating the adder stages by their valids would change what they hold while
no operand is in flight, and the lanes' valids are high 95.9% of the
workload.

Expected result
---------------

The 50 gates take 5,769 registers off the free clocks and 4,947 feedback
cells out of the netlist. The expected saving is 6.50 mW on the
workload, from 61.88 mW to 55.4 mW for the standard cells and clock, just
under the aim of 55.7 mW (10% under release 1.5). The estimate leaves out
the clock tree that the gated branches need below each gate, the gates'
place in the tree and the hold cells that the new clock arrivals move.

Attempts
--------

Three whole runs of the gated RTL were made, 8 threads each, from synthesis
to the ECO, with the layout checks, both correlations, the path split, the
sensitivity report, the idle power and sign-off's slack, electrical,
crossings, clocks and power checks on the result (the third stopped after its
layout checks, because the release run that followed it repeats every
measurement on the same layout). Each run kept the fan-out limit of 24 at
every stage that repairs, reserved the delay cells for hold repair and placed
every gate at the centroid of its registers (doc/flow.rst).

.. list-table:: Attempts on the clock-gated RTL, against release 1.5
   :header-rows: 1

   * - figure
     - release 1.5
     - r16-a1 (``1760ee8``)
     - r16-a2 (``4bd3d4e``)
     - r16-a3 (``94e912d``)
   * - change
     - 
     - the gated RTL and the flow's fan-out limit, delay-cell reservation and gate placement
     - a second setup repair after the placement's load delay step
     - 6 ps more hold margin at the macro inputs in the ECO's repair
   * - clock gates
     - 180
     - 230
     - 230
     - 230
   * - instances, routed
     - 84,928
     - 80,316
     - 80,044
     - 80,084
   * - hold cells
     - 2,287
     - 2,269
     - 2,235
     - 2,275
   * - data nets over 25 pins, placement / tree / route / ECO
     - 0 / 193 / 193 / 228
     - 0 / 0 / 0 / 0
     - 0 / 0 / 0 / 0
     - 0 / 0 / 0 / 0
   * - setup margin after placement (90.1 ps)
     - +106.5 ps
     - +76.7 ps (fails)
     - +102.1 ps
     - +102.1 ps
   * - setup at SS and hold at FF after the ECO, flow
     - +53.2 / +0.9 ps
     - +51.3 / +2.0 ps
     - +57.6 / -0.2 ps (fails)
     - +57.6 / +1.7 ps
   * - extracted skew, SS / TT / FF
     - 46.2 / 31.2 / 28.4 ps
     - 41.9 / 34.3 / 32.6 ps
     - 46.4 / 33.5 / 29.5 ps
     - 46.4 / 33.5 / 29.5 ps
   * - extracted insertion, SS / TT / FF
     - 288.2 / 215.3 / 179.6 ps
     - 331.1 / 247.9 / 202.4 ps
     - 319.1 / 236.4 / 192.0 ps
     - 319.1 / 236.4 / 192.0 ps
   * - cells and clock on the workload, sign-off's power check at TT
     - 61.88 mW
     - 55.28 mW
     - 55.63 mW
     - not run
   * - cells and clock idle, ``make power-idle``
     - 19.55 mW
     - 10.17 mW
     - 10.26 mW
     - not run
   * - capacitance classes, route stage: clock, under 10, 10 to 50, 50 to 200 um
     - 1.010, 1.000, 1.002, 0.992
     - 1.009, 1.000, 1.005, 0.992
     - 1.010, 1.001, 1.008, 0.997
     - not run
   * - capacitance classes, ECO stage
     - 1.010, 1.003, 1.023, 1.018
     - 1.009, 1.003, 1.024, 1.023
     - 1.013, 1.003, 1.026, 1.026
     - not run
   * - 200 worst endpoints past 10 ps, route / ECO stage
     - 3 (27.3 ps) / 5 (28.2 ps)
     - 22 (22.0 ps) / 14 (31.3 ps)
     - 8 (19.8 ps) / 9 (20.9 ps)
     - not run
   * - sign-off slack, electrical, crossings, clocks
     - pass
     - pass
     - pass
     - not run

Power is an estimate throughout, because the register files' views are
typical only. All three runs moved the 230 gates 8.8 um at the median and
124.7 um at most, and left them 0.3 um from their registers' centroid at the
median.

r16-a1 missed the setup margin after placement. Its first repair ended at
97.2 ps, but the load delay step's upsizing and the legalization after it
left the issue decision's path from ``head_pointer`` to ``head_repeat`` at
76.7 ps, through 24 cells, where release 1.5 had the same path at 106.5 ps. A
second repair after that step gave 102.1 ps on a copy of the run's
placement, and r16-a2 took it. Its worst miss of the correlation was the
ingress queue entry gate 0's enable, read 31.3 ps pessimistic on 110 um of
M7 wire that the gate's move to its registers lengthened. The other misses
lay in adder lanes 11 and 13, optimistic by 4.7 to 6.3 ps of launch clock and
by the cells' load.

r16-a2 kept every margin but hold after the ECO: the queue macro input
``u_ingress.input_data[273]`` into ``g_macro[0]``'s ``wdata_in[17]`` ended
0.2 ps inside the register files' 7 ps hold margin on the final extraction,
where the ECO's estimate had seen no need to repair it. Running its ECO again
on its routed layout with 2 ps more margin at the macro inputs left the path
as it was, and with 6 ps more it gave +5.4 ps at the macro inputs and +1.7 ps
in all, setup unchanged, for 33 more cells. r16-a3 took that, and its layout
equals the release's.

Release 1.6
-----------

The release run (``make signoff`` of ``3521f04``) is r16-a3's flow on the
gated RTL with six register arrays declared packed (design review, D19), so
its synthesis, and with it the layout, differ from r16-a3's. The first record
run, of r16-a3's own commit, stopped at sign-off's rtl check on those arrays.

.. list-table:: Release 1.6 against the expectation and release 1.5
   :header-rows: 1

   * - figure
     - release 1.5
     - expected
     - release 1.6
   * - cells and clock on the workload, TT
     - 61.88 mW
     - 55.4 mW
     - 55.52 mW (-10.3%)
   * - cells and clock idle, TT
     - 19.55 mW
     - 
     - 10.29 mW
   * - clock network on the workload
     - 11.72 mW
     - 
     - 10.19 mW
   * - registers behind a gate
     - 12,056
     - 17,825
     - 17,825
   * - instances, routed
     - 84,928
     - 
     - 79,892
   * - synthesized cells
     - 73,151
     - 
     - 68,846
   * - hold cells
     - 2,287
     - 
     - 2,119

The saving came to 6.36 mW against the 6.50 mW expected. Every figure of
power is an estimate, because the register files' views are typical only.
