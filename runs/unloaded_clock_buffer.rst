Unloaded clock buffer after the macro clock step
=================================================

In release 1.2's layout the clock buffer ``clkbuf_6_0__f_clk``
(``BUFx4_ASAP7_75t_R``) drives nothing from the clock tree stage on. The
clock tree check did not see it, because it measured only the sinks.

Cause
-----

A copy of the clock tree stage, run on release 1.2's placed stage, printed
the buffer's input and loads after each step:

.. code-block:: text

   after the tree:     clkbuf_6_0__f_clk A=clknet_leaf_10_clk Y=clknet_6_0__f_clk loads=1: clkbuf_leaf_73_clk/A
                       clkbuf_leaf_73_clk (BUFx24) drives u_ingress.u_queue.g_macro[2].u_ram.u_macro wclk and rclk
   after the moves:    clkbuf_6_0__f_clk A=clknet_leaf_10_clk Y=clknet_6_0__f_clk loads=0
                       clkbuf_leaf_73_clk input clknet_leaf_10_clk
   after setup repair, hold repair and legalization: loads=0

The tree builder gave the clock buffer of ingress queue macro 2 a buffer of
its own. The macro clock step (``flow/macro_clock.tcl``) moved the macro's
buffer one level up, onto ``clknet_leaf_10_clk``, which left
``clkbuf_6_0__f_clk`` without a load. No later step removes an unloaded
clock buffer, so it stayed through the ECO.

Fix
---

After its moves the macro clock step now removes every buffer whose output
net has lost all its loads, with that net, and climbs to the buffer's own
driver when that is left without a load in turn. It reports the result:

.. code-block:: text

   flow: removed 1 tree buffers that the moves left without a load: clkbuf_6_0__f_clk (BUFx4_ASAP7_75t_R)

``scripts/clock_tree.tcl`` now also walks the clock network from each clock
source and lists the buffers and inverters on it whose output reaches no pin,
and ``scripts/clock_tree.py`` fails when any is listed or when the report
has no such section. On release 1.2's clock tree and ECO stages it fails:

.. code-block:: text

   clock: 1181 clock nets, 1 buffers and inverters on them drive no pin
   clock: timed on extracted build/r12_check/7_eco/sru.spef
   clock_tree: checked clk at ss: 21064 sinks, insertion 299.7 ps, skew 43.3 ps
   clock_tree: FAIL 1 clock buffers or inverters drive no pin: clkbuf_6_0__f_clk (BUFx4_ASAP7_75t_R)
   clock_tree: 1 failed

After the fix (run ``r12-unloaded``: ``make cts``, then ``make eco``
with ``FLOW_THREADS=4``, on release 1.2's placed stage) it passes at both
stages:

.. code-block:: text

   clock: 1180 clock nets, 0 buffers and inverters on them drive no pin
   clock: timed on extracted build/flow/7_eco/sru.spef
   clock_tree: checked every clock buffer and inverter drives a pin
   clock_tree: checked clk at ss: 21064 sinks, insertion 299.1 ps, skew 43.1 ps
   clock_tree: passed

.. list-table::
   :header-rows: 1

   * - figure
     - release-1.2
     - r12-unloaded
   * - setup / hold slack after the clock tree stage
     - +60.2 / +0.2 ps
     - +53.3 / +0.0 ps
   * - extracted setup / hold slack after the ECO
     - +9.2 / +2.3 ps
     - +9.1 / +1.0 ps
   * - clock nets
     - 1181
     - 1180
   * - insertion / skew at SS, ECO stage
     - 299.7 / 43.3 ps
     - 299.1 / 43.1 ps
   * - instances, standard-cell area
     - 83,424, 12,936 um2
     - 83,588, 12,946 um2
   * - router violations
     - 0
     - 0

The setup repair after the tree starts from a netlist one buffer smaller and
ends 6.9 ps lower at the clock tree stage, still above its 45.0 ps margin.
``make layout-checks`` passed on r12-unloaded. Sign-off was not run on it.
