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
