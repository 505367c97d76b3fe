Worst paths on route-3
======================

worst_paths_route3.txt lists the five worst setup paths at SS and the five
worst hold paths at FF in each mode, with the units that each path joins. It is
written by scripts/worst_paths.py from the sign-off timing reports: ``func``
from route-3's whole sign-off, ``shift`` from the timing run on the route-3
layout with the shift constraints of commit ``6db22e5``, which time the scan
enable (design review, D5). The paths below were read in full in those reports.

Functional mode
---------------

Four of the five worst setup paths (+55.4 to +57.5 ps) run in the adder lane of
slice 10 from the normalize stage (``s3_magnitude``) through the rounding carry
into the lane's write register, and the fifth is the align stage of slice 12.
In all five the capture clock arrives about 41 ps before the launch clock,
because the write register's branch behind the lane's clock gate is shallower
than the launch branch. Each of the four ``write_sum`` endpoints also carries
two ``HB1xp67`` hold buffers (69 ps) on its D pin, so the next step would be to
find the short path that needed them and delay that branch alone, then split
the 24-load and 20-load nets of the rounding carry (66 and 45 ps).

The worst hold paths (+3.5 ps) are ingress input registers. They are clocked
behind ``u_input_gate``, three buffer levels down, about 29 ps after the
register that the ports' zero minimum delay counts from, and the port's
``HB1xp67`` input buffer is their only delay. Taking a buffer level out of that
gate's branch would clock the 512 input registers earlier, nearer the mean
arrival, and give them hold margin without more buffers.

Shift mode
----------

The five worst setup paths (+3,535.3 ps) run from ``scan_en`` into the chain-16
flip-flops of the fabric domain, bounded by one fabric period, and the first
core-clock endpoints follow at +3,572.7 ps. Of the 10 ns, the tester's input
delay takes 4.5 ns and the enable's buffer tree about 1.6 ns: 17 levels of
``INVx2`` and ``BUFx3`` cells at 80 to 120 ps each, with slews up to 160 ps,
because layout repairs only the enable's hold. Nothing needs to change at
10 ns. A later input delay from the tester would call for a layout scenario at
the test clock with the enable's setup timed, so that repair builds a shallower
tree.

Hold in shift is the same ingress input path as in ``func`` (+3.5 ps), so the
same clock-gate branch change would serve both modes.

Release 1.0
-----------

worst_paths_release.txt lists the same paths for the release-1.0 run, in both
modes from its whole sign-off. The worst ``func`` setup paths (+63.5 to
+64.9 ps) have moved to the align stage of five lanes, from the stage-1
operand registers (``s1_a``, ``s1_b``) to ``s2_small[0]``. In the worst one
(slice 4) the capture clock arrives 37 ps before the launch clock, the
exponent compare drives a 41-load select net through one ``BUFx3`` (57 ps,
23.8 fF), and 24 more gates follow. The next step would be to split that
select net by shift-amount bit and to clock ``s2_small`` from a later leaf of
the tree, both of which the path shows as its largest items.

The worst hold paths (+9.2 to +11.3 ps at FF, both modes) now run from the
lanes' write registers into the bank macros' write pins, which need 50 ps of
hold from the macros' typical-only tables. The ingress input paths of route-3
are no longer among the five.

In ``shift`` the worst setup paths (+3,939.1 ps) run from ``scan_en`` into the
fabric-domain flip-flops of ``u_cdc`` under the one-period bound of the fabric
clock. As on route-3, nothing needs to change at 10 ns.

Release 1.3
-----------

worst_paths_release_1_3.txt lists the same paths for the release-1.3 run, the
whole sign-off of the layout of ``9394169`` (recorded in ``176219d``), in
both modes. It is written by scripts/worst_paths.py, and the stages below were
read in full in the same reports (``timing/MODE/SS/setup.rpt`` and
``timing/MODE/FF/hold.rpt`` of that run). The report prints driver pins only,
so the delay of each line includes the wire before it. The wire into the end
pin is under 3 ps on all twenty paths. Clock arrivals are the derated ones
that the report uses (launch late, capture early), and the skew term is the
launch arrival less the capture arrival and the reconvergence credit.

.. list-table:: Setup at SS, ``func`` (ps)
   :header-rows: 1

   * - slack
     - start, end (unit)
     - launch / capture clock, credit, skew
     - largest stages
     - next step if the margin went
   * - +8.7
     - ``s1_a[23]`` to ``s2_small[10]`` (adder lane 12, align)
     - 311.8 / 250.5, 35.9, 25.4
     - ``_104469_`` FAx1 sum (130.2, 134 ps slew), launch clock to Q 81.7,
       ``_104473_`` NAND2xp5 79.2; 17 stages, 800.4 of data
     - clock ``s2_small`` of lane 12 from a later leaf than ``clkbuf_leaf_82_clk``, since
       the capture branch below ``clkbuf_leaf_12_clk`` is the shorter one
   * - +9.4
     - ``s1_a[23]`` to ``s2_small[6]`` (adder lane 12, align)
     - 311.8 / 250.2, 35.9, 25.7
     - the same first eleven stages and the same largest ones
     - the same move, which serves both ends
   * - +9.8
     - ``s1_b[23]`` to ``s2_small[2]`` (adder lane 13, align)
     - 310.4 / 259.8, 17.4, 33.2
     - a ripple of six FAx1 carries (``_095402_`` to ``_107621_``, 340.6
       together, 44 to 60 each), launch clock to Q 75.7
     - the two branches part at ``clkbuf_2_0__f_clk``, so useful skew on the
       capture leaf gives the most; the ripple itself needs a netlist change
   * - +9.9
     - ``s2_subtract`` to ``s3_magnitude[27]`` (adder lane 1, add)
     - 301.6 / 253.6, 33.5, 14.5
     - ``rebuffer9281`` INVx2 with 14 loads (10.1 fF, 54.3), then six FAx1
       carries (236.5 together), launch clock to Q 87.2
     - upsize or split ``rebuffer9281`` (net ``net9264``), the one stage with a
       large load
   * - +10.0
     - ``u_xbar.lane_data[26]`` to ``out_data[6]`` (drain, bank-to-lane
       crossbar into the egress register)
     - 310.3 / 253.9, 17.4, 39.0
     - launch clock to Q 146.3 (7 loads, 8.7 fF, 116 ps slew), ``_103446_``
       NOR4xp25 93.1, ``_103478_`` AOI21xp5 81.0 with 4.5 fF on one load (net
       ``_051375_``, 143 ps slew), ``rebuffer5019`` BUFx2 79.6
     - upsize ``_103478_`` or place ``rebuffer5019`` beside it, then take the
       39 ps of skew between ``clkbuf_3_1__f_clk`` and ``clkbuf_3_4_0_clk``

All five worst setup paths run at +8.7 to +10.0 ps, after the power recovery
spent the slack above 10 ps (README, open items). Four of them are in the
adder lanes, as in release 1.0, and the align stage of lanes 12 and 13 is the
worst again. Each path spreads its delay over 14 to 20 stages, none above
150 ps, so a later change that took this margin would call for the skew move
first and the sizing second.

.. list-table:: Hold at FF, ``func`` and ``shift`` (ps)
   :header-rows: 1

   * - slack
     - start, end pin (unit)
     - launch / capture clock, credit
     - data path
     - next step if the margin went
   * - +2.0
     - ``g_entry[4].row[181]`` to ``g_entry[5].row[181]`` SI (ingress queue)
     - 162.2 / 199.3, 17.2
     - clock to Q 37.9, no hold cell
     - a delay cell on the SI pin, or stitch the chain within one entry
   * - +2.1
     - ``g_entry[4].row[85]`` to ``g_entry[5].row[85]`` SI (ingress queue)
     - 162.0 / 199.1, 17.2
     - clock to Q 37.9, no hold cell
     - as above
   * - +2.2
     - ``u_xbar_l2b.entry_element[345]`` to ``align_half`` SI (lane-to-bank
       crossbar to adder lane 8)
     - 157.7 / 197.7, 11.2
     - clock to Q 42.7, no hold cell
     - a delay cell on the SI pin
   * - +2.2
     - ``g_entry[1].row[21]`` to ``g_entry[5].row[21]`` SI (ingress queue)
     - 161.3 / 199.1, 17.2
     - clock to Q 38.6, no hold cell
     - as the first
   * - +2.2
     - ``g_entry[4].row[156]`` to ``g_entry[5].row[156]`` SI (ingress queue)
     - 162.5 / 199.5, 17.2
     - clock to Q 38.0, no hold cell
     - as the first

The ``shift`` hold report is identical to the ``func`` one, byte for byte.
All five are scan hops from a flip-flop's output straight into the next
flip-flop's scan input, and each crosses from one clock gate's subtree into
another's: the launch is clocked behind the gate of its own queue entry (or
of the crossbar), the capture behind the gate of ``g_entry[5]`` (or of lane
8's align stage), 37 to 40 ps later. The SI arc of the scan flip-flop is
timed in ``func`` too, because the cell's check has no condition on the scan
enable. ``g_entry[5]``'s gate drives a heavier first net than
``g_entry[4]``'s (27.9 against 21.8 fF), which accounts for part of the
lateness. These ends carry no hold cell, so they stood at 3 ps or more when
the ECO repaired hold and lost the rest at its reroute and extraction. A delay cell on the SI pin is the cheap next step, and
ordering the chain so that a hop stays inside one gated subtree would remove
the need (runs/hold_cells.rst shows that most hold cells sit on such hops).

.. list-table:: Setup at SS, ``shift`` (ps)
   :header-rows: 1

   * - slack
     - end pin (unit)
     - path
   * - +2,881.5
     - ``g_slice[11].u_lane.u_add.s2_small[13]`` SE (adder lane 11)
     - ``scan_en``, 4,500.0 of input delay on the reference clock arrival of
       309.2, the port's ``HB1xp67`` buffer, then 19 inverters and buffers
       (INVxp67 to INVx5, BUFx2 and BUFx3) to the pin, 2,475 ps from the port
       with slews up to 302 ps (``rebuffer5314``, INVx1, 18 loads, 186.3)
   * - +2,882.8 to +2,883.4
     - ``u_drain.slot[2][409]``, ``slot[0][409]``, ``slot[3][399]``,
       ``slot[4][392]`` SE (drain)
     - the same tree to ``rebuffer5329``

Nothing needs to change at the 10 ns test period. As on route-3, the scan
enable's tree is built by repair for slew and hold only. If the tester's
input delay grew, a buffer tree for ``scan_en`` timed at the test clock would
take out most of the 19 levels.
