Hold margin at the macro inputs
===============================

Release 1.4 signed off with +1.0 ps of FF hold at
``g_slice[14].u_bank.u_buffer_a.u_macro/raddr_in[0]``, and five of that
macro's seven read-address pins within 2.4 ps, where release 1.3 had 10.7 to
13.9 ps. The figure rests on the register files' typical-only view, which
every corner times with the same 50 ps of hold. The flow now repairs hold at
the macro inputs to 7 ps beyond that (doc/flow.rst, Hold margin at the
macros). This record holds what was measured on release 1.4's layout to
choose and check the change. No layout was built with it.

What was run
------------

``scripts/macro_hold_margin.py`` on the installed kit gave the margins:

.. code-block:: text

   hold margin:   FF: clock-to-output 0.70 to 0.81 times TT
   hold margin:   FF: a flop's own hold rises by up to 6.7 ps (SDFHx3_ASAP7_75t_R SE rise, clock 40 ps, data 20 ps)
   hold margin:   FF: a scaled 50 ps hold moves by up to -5.6 ps (SDFHx3_ASAP7_75t_SL SE fall, clock 40 ps, data 10 ps)
   hold margin:   SS: clock-to-output 1.32 to 1.53 times TT
   hold margin:   SS: a scaled 50 ps hold moves by up to +31.1 ps (SDFHx3_ASAP7_75t_R D rise, clock 10 ps, data 40 ps)
   hold margin: TT 0 ps
   hold margin: FF 7 ps
   hold margin: SS 32 ps

A timing session then read release 1.4's final layout at SS, TT and FF, with
the libraries as flow/common.tcl loads them, and wrote the slack of every
endpoint at each corner, for setup and hold. It ran twice, once in the router
on ``7_eco/sru.odb`` and ``7_eco/sru.spef``, and once in OpenROAD on
sign-off's exported layout and its extraction of each corner, as sign-off
times it. The OpenROAD session gives sign-off's +1.0 ps at bank 14's read
address. The router gives +3.0 ps for the same end, because it brings the
macro's clock 2.0 ps earlier, 1.9 ps of that at the last clock buffer
(``clkbuf_leaf_297_clk``).
Over all macro inputs at FF, the router reads -1.1 to +2.6 ps against
sign-off.

Choice of mechanism
-------------------

A hold uncertainty on the macros' ``rclk`` and ``wclk`` pins was tried three
ways on sign-off's func constraints, and then as committed in
constraints/flow.sdc against the flow's constraints before the change.

.. list-table:: Ends whose slack moved, at each of SS, TT and FF
   :header-rows: 1

   * - constraints
     - router, hold
     - router, setup
     - OpenROAD, hold
     - OpenROAD, setup
   * - func, ``-hold 15`` alone on the pins
     - 4,904 macro inputs, -7.0 ps
     - none
     - 4,904 macro inputs, -7.0 ps
     - 4,904 macro inputs, +27.0 ps
   * - func, ``-hold 15`` and ``-setup 27`` on the pins
     - 4,904 macro inputs, -7.0 ps
     - none
     - 4,904 macro inputs, -7.0 ps
     - none
   * - flow.sdc of this change against the one before
     - 4,904 macro inputs, -7.0 ps
     - none
     - 4,904 macro inputs, -7.0 ps
     - none

At bank 14's macro in the router, with the flow's constraints before and
after the change:

.. list-table::
   :header-rows: 1

   * - check
     - uncertainty before, after
     - slack before, after
   * - FF hold into ``raddr_in[0]``
     - 8.0, 15.0 ps
     - +3.0, -4.0 ps
   * - SS setup into ``raddr_in[0]``
     - 27.0, 27.0 ps
     - +267.8, +267.8 ps
   * - FF hold from ``rclk`` (read data into its register)
     - 8.0, 8.0 ps
     - +176.3, +176.3 ps
   * - SS setup from ``rclk``
     - 27.0, 27.0 ps
     - +504.0, +504.0 ps

The flow's constraints time 68,964 hold ends and 47,888 setup ends. No other
end moved, including the registers that capture the macros' read data, which
the macros launch. The other 272 macro inputs are tied (the queue macros'
write masks and upper address bits) and have no timed path. OpenROAD takes a pin's uncertainty in place of the clock's for both
checks, so a hold figure alone removed the 27 ps of setup uncertainty at the
macro inputs, while the router kept it. The committed lines give both.

Cost on release 1.4
-------------------

.. list-table:: Macro input hold, OpenROAD, sign-off's func constraints
   :header-rows: 1

   * - corner
     - worst slack
     - margin
     - inputs under it
   * - FF
     - +1.0 ps
     - 7 ps
     - 42 (17 ``raddr_in``, 21 ``wdata_in``, 3 ``wen_in``, 1 ``ren_in``)
   * - TT
     - +28.6 ps
     - 0 ps
     - none
   * - SS
     - +72.5 ps
     - 32 ps
     - none

The router counts 36 at FF. The 42 inputs sit on 42 nets, each with one load,
so no cell is shared. Each needs at most 6.0 ps, which one ``HB1xp67`` gives
(23 ps at FF, 20 ps transitions and 2 fF), and each has at least 210 ps of
setup slack at SS, against the cell's 45 ps there. That is 42 instances
against the 180 left under 85,000 (release 1.4: 84,820), and 42 hold cells
against the 143 left under 2,778 (release 1.4: 2,635).

That is the least the change costs. The ECO repairs to its own 3 ps on top of
the margin, so it would aim at inputs under 10 ps in sign-off's terms, 111 of
them on 108 nets (97 in the router), which still fits both limits with about
35 hold cells to spare. The earlier stages add more. Timed on its placement
estimate with the new constraints, release 1.4's clock tree stage has 227
macro inputs under the margin (none before), because that estimate reads the
macro inputs 9.4 ps below the final extraction in the median. Release 1.4's
power recovery started from -3.1 ps of hold and so could take out any delay
cell down to that figure, but cells that it cannot remove would add to the
count. Only a flow run gives the real figure.

flow/extracted_timing.tcl, run on a copy of the ECO stage's folder that
links release 1.4's database and extraction, printed the new report's lines:

.. code-block:: text

   flow: hold at the macro inputs at ss 65.5 ps
   flow: hold at the macro inputs at ff -5.3 ps
   flow: extracted setup slack 9.9 ps, tns 0.0 ps, hold slack -5.3 ps

Not checked
-----------

The flow was not run with the change, so the hold cells that its repairs
actually add, their effect on the power recovery and on routing, and the
final counts are estimates from release 1.4's layout. Sign-off's own FF
figures at the macros will read the margin and the flow's remaining error
together, up to 2.6 ps apart. The margin itself rests on the typical-only
view and the assumptions given in doc/flow.rst.
