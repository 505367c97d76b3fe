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

Release 1.4
-----------

worst_paths_release_1_4.txt lists the same paths for the release-1.4 run, the
whole sign-off of the layout of ``b7dff62`` (recorded in ``f7bd669``), in both
modes. It is written by scripts/worst_paths.py, and the stages below were read
in full in ``timing/MODE/SS/setup.rpt`` and ``timing/MODE/FF/hold.rpt`` of that
run, with release 1.3's conventions for delays, clock arrivals and the skew
term. The wire into the end pin is under 3 ps on all twenty paths. Release 1.4
changed the flow only: drivers near the worst slack are sized up, or buffered,
to the load delay bound (doc/flow.rst, Load delay bound). None of the twenty
paths contains one of the bound's ``load_buffer_*`` cells. Where a cell on a
path has a larger drive than in release 1.3's final netlist, the table says so.
The flow's load delay report counts the drivers that it sized (2,641 at
placement, 2,427 at the route stage) but does not name them, and timing repair
and the power recovery also change drives, so which step made each change was
not told apart.

.. list-table:: Setup at SS, ``func`` (ps)
   :header-rows: 1

   * - slack
     - start, end (unit)
     - launch / capture clock, credit, skew
     - largest stages
     - next step if the margin went
   * - +10.0
     - ``s3_magnitude[19]`` to ``write_sum[28]`` (adder lane 4, normalize
       and round into the write register)
     - 295.5 / 252.9, 23.1, 19.5
     - launch clock to Q 122.6 (SDFHx1, 6 loads, 4.7 fF), ``_084738_`` FAx1
       sum 98.3, ``_119493_`` AOI21xp5 77.8 (net ``_067591_``, 8 loads, 129 ps
       slew); 14 gates,
       805.9 of data; no cell changed from release 1.3
     - upsize ``_119493_``, whose delay comes from its 8 pin loads rather than
       its wire, then clock lane 4's write gate (``u_write_gate``) from a later
       leaf
   * - +10.0
     - ``s3_magnitude[11]`` to ``write_sum[10]`` (adder lane 5, normalize and
       round)
     - 296.6 / 256.6, 17.1, 22.9
     - launch clock to Q 130.8 (SDFHx2, SDFHx1 in release 1.3, 6 loads,
       6.0 fF), ``_106597_`` FAx1 carry 80.0 (7 loads), ``_106610_`` OR5x1
       78.6; 14 gates, 823.2 of data
     - the launch register is already upsized, so the skew at lane 5's write
       gate comes first, then a faster form of the OR5x1
   * - +10.1
     - ``s1_a[23]`` to ``s2_small[2]`` (adder lane 14, align)
     - 296.1 / 251.3, 17.1, 27.7
     - a ripple of six FAx1 carries (``_101934_`` to ``_120208_``, 325.8
       together, the last sum 89.5), launch clock to Q 87.1, ``_125174_``
       AND4x2 84.5 (10 loads, 7.4 fF); 15 gates, 800.8 of data; the end
       register is SDFHx2 (SDFHx1 in release 1.3)
     - clock ``s2_small`` of lane 14 from a later leaf than
       ``clkbuf_leaf_301_clk``; the ripple itself needs a netlist change, as
       in lanes 12 and 13 of release 1.3
   * - +10.1
     - ``s3_magnitude[7]`` to ``write_sum[19]`` (adder lane 11, normalize and
       round)
     - 300.0 / 248.3, 17.1, 34.6
     - launch clock to Q 97.9 (SDFHx3, SDFHx1 in release 1.3, 8 loads,
       8.4 fF), ``_084774_`` AND4x1 63.0, ``_100633_`` FAx1 sum 62.0,
       ``_084778_`` NAND4xp25 62.0 (103 ps slew); 17 gates, 792.4 of data
     - the skew, the largest of the four lane paths, since no stage is above
       100 ps: clock lane 11's write gate from a later leaf
   * - +10.1
     - ``u_queue.head_tag[13]`` to ``dropped_count[15]`` (ingress, the drop
       counter)
     - 308.2 / 246.9, 17.1, 44.2
     - launch clock to Q 79.6 (SDFHx4, 20 loads, 14.0 fF), ``rebuffer2135``
       INVx1 72.3 (net ``net2118``, 8 loads, 99 ps slew; INVx2 in
       release 1.3), then the
       carry of the 16-bit increment through 15 small gates (``_114696_`` to
       ``_114718_``, 12.0 to 40.4 each); 24 gates, 780.5 of data;
       ``_075858_`` is AND4x2 (AND4x1 in release 1.3)
     - upsize ``rebuffer2135`` again, then take out the 44 ps of skew: the
       launch sits three buffer levels below the queue's head gate
       (``u_head_gate``)

The two worst setup paths run at +10.0 ps and four of the five are adder-lane
paths, three of them from the normalize stage into the write register, which
route-3 showed before. The fifth (+10.1 ps) is the ingress drop counter. As in
release 1.3, the power recovery spent the slack above 10 ps. In every lane path
the write register or ``s2_small`` is clocked 19 to 35 ps earlier than the
launch after the credit. The driver of each stage on the five paths has an
extracted load delay of 11.8 ps or less (the ECO stage's table from ``make
sensitivity``), within the 12 ps aim of the bound. The bound has done what it
can here, and sizing beyond it would act on pin loads, not wire. If a later
change took this margin, useful skew at the capture branch would give the most.

.. list-table:: Hold at FF, ``func`` and ``shift`` (ps)
   :header-rows: 1

   * - slack
     - start, end pin (unit)
     - launch / capture clock, credit
     - data path
     - next step if the margin went
   * - +1.0, estimate
     - ``g_slice[14].u_lane.slice_word[0]`` to
       ``g_slice[14].u_bank.u_buffer_a.u_macro`` ``raddr_in[0]`` (adder
       lane 14's read address into its bank macro)
     - 150.3 / 174.4, 10.3
     - clock to Q 46.7, ``_087458_`` OAI22xp5 25.5 (net ``_035604_``,
       5.4 fF, 5.0 of it the macro pin), no hold cell, against the macro's
       50.0 hold time
     - find the real macro's hold time first; if it stands, a delay cell on
       each read-address net of this macro, whose pins have +195 ps or more
       of setup at SS
   * - +1.7
     - ``u_xbar_l2b.entry_element[334]`` to
       ``g_slice[8].u_lane.round_word[6]`` SI (lane-to-bank crossbar to adder
       lane 8)
     - 154.1 / 194.1, 10.3
     - clock to Q 43.8, no hold cell
     - a delay cell on the SI pin
   * - +1.8, estimate
     - ``u_ingress.input_data[283]`` to
       ``u_ingress.u_queue.g_macro[0].u_ram.u_macro`` ``wdata_in[27]``
       (ingress input register into queue macro 0)
     - 151.3 / 182.2, 10.3
     - clock to Q 49.6, ``_077717_`` INVxp67 30.4 (net ``_025929_``,
       5.2 fF, 5.0 of it the macro pin), no hold cell, against the macro's
       50.0 hold time
     - as the first, on the queue macro's write data
   * - +2.2
     - ``g_slice[11].u_lane.operand_op`` to
       ``g_slice[15].u_bank.bank_read_data[31]`` SI (scan hop from adder
       lane 11 to bank 15)
     - 153.0 / 183.6, 10.3
     - clock to Q 38.4, no hold cell
     - a delay cell on the SI pin, or a chain order that keeps the hop
       inside one slice
   * - +2.2, estimate
     - ``g_slice[14].u_lane.slice_word[5]`` to the same macro's
       ``raddr_in[5]``
     - 150.3 / 174.4, 10.3
     - clock to Q 47.8, ``_087463_`` OAI22xp5 25.8 (net ``_035609_``,
       5.2 fF), no hold cell
     - as the first

The ``shift`` hold report is identical to the ``func`` one, byte for byte. The
worst hold path now ends at a bank macro's read-address pin. The register-file
views are typical only, so its 50.0 ps hold time and the slack of the first,
third and fifth paths are estimates. Five of that macro's seven read-address
pins lie within 2.4 ps (``raddr_in[0]``, ``[5]``, ``[6]``, ``[2]`` and
``[4]``), where all seven had +10.7 to +13.9 ps in release 1.3. The data cells
are the same as in release 1.3. In sign-off's clock arrivals at FF
(``timing/func/FF/sta.tsv``), the launch register's clock pin comes 16.3 ps
earlier than in release 1.3 (164.5 against 180.8 ps), more than the 9.7 ps that
the path lost. The macro's clock pin was not compared. The ECO stage's own FF
hold report does not list ``raddr_in[0]`` among its 20 worst ``clk`` ends,
which reach +2.95 ps, so the flow saw more margin there than sign-off reads.
That difference was not traced.

The second and fourth paths are scan hops across clock-gate subtrees, like
release 1.3's five. Each launch sits behind its own gate (``u_entry_gate`` of
the crossbar, ``u_operand_gate`` of lane 11) and each capture behind another
(``u_round_gate`` of lane 8, ``u_data_gate`` of bank 15, whose buffer drives 64
loads), 30 to 40 ps later.

.. list-table:: Setup at SS, ``shift`` (ps)
   :header-rows: 1

   * - slack
     - end pin (unit)
     - path
   * - +2,960.5 to +2,960.7
     - ``u_drain.slot[3][399]``, ``slot[2][409]``, ``slot[0][409]`` SE
       (drain)
     - ``scan_en``, 4,500.0 of input delay on the reference clock arrival of
       302.5, the port's ``HB1xp67`` buffer, then 19 inverters and buffers
       (INVxp67 to INVx5, BUFx2 and BUFx3) to ``rebuffer5329``, 2,394.4 ps
       from the port with slews up to 302 ps (``rebuffer5314``, INVx1,
       18 loads, 187.5)
   * - +2,964.9 and +2,965.1
     - ``g_slice[11].u_lane.u_add.s2_small[13]`` and ``s3_magnitude[13]`` SE
       (adder lane 11)
     - the same tree to ``rebuffer5329``

The scan enable's tree is the same 19 cells as in release 1.3, one of them
(``rebuffer5980``) now INVx2 for INVx1, and it is 82 ps faster from the port.
What made it faster was not traced. Nothing needs to change at the 10 ns test
period.

.. list-table:: Against release 1.3 (sign-off slack, ps; the other release's figures read from its ``sta.tsv`` at the same mode and corner)
   :header-rows: 1

   * - paths
     - release 1.3
     - release 1.4
   * - release 1.3's five worst setup ends, ``func`` at SS
     - +8.7 to +10.0
     - +12.9 to +114.3
   * - release 1.4's five worst setup ends, ``func`` at SS
     - +10.7 to +19.5
     - +10.0 to +10.1
   * - release 1.3's five worst hold ends at FF
     - +2.0 to +2.2
     - +3.8 to +16.5
   * - release 1.4's five worst hold ends at FF
     - +10.5 to +17.7
     - +1.0 to +2.2
   * - worst setup, ``shift`` at SS
     - +2,881.5
     - +2,960.5

The align stage of lanes 12 and 13 no longer leads (lane 12's ``s2_small[10]``
is at +17.2 ps). Release 1.3's drain path to ``out_data[6]`` is now at
+114.3 ps, and its launch register ``u_xbar.lane_data[26]``, whose clock to Q
was that path's largest stage, is now SDFHx4 (SDFHx1 in release 1.3). Release
1.3's ingress queue hops now hold +9.6 to +16.5 ps. At the ECO stage the
flow's estimate puts lane 4's ``write_sum[28]`` at +16.5 ps against +10.0 ps
extracted, within the correlation's 10 ps (runs/correlation.rst).

Release 1.5
-----------

worst_paths_release_1_5.txt lists the same paths for the release-1.5 run, the
whole sign-off of the layout of ``b4bd3cc``, in both modes. It is written by
scripts/worst_paths.py. The worst ``func`` setup path at SS was read in full in
``timing/func/SS/setup.rpt``; the others are named from the excerpt only.
Release 1.5 changed the power recovery, which now keeps a setup floor above
the 200th worst endpoint (doc/flow.rst, Recovery floor), so setup at SS is
+56.4 ps where release 1.4's recovery had spent it down to +10.0 ps.

- **Setup at SS, ``func``.** The five worst are the adder lanes' align stage,
  ``u_add.s1_a`` to ``u_add.s2_small`` in lanes 0, 4, 3 and 5, at +56.4 to
  +61.5 ps. The worst, lane 0's ``s1_a[23]`` to ``s2_small[0]``, launches and
  captures on the same leaf (``clkbuf_leaf_167_clk``, 294.5 ps at the launch
  pin, 44.4 ps of reconvergence credit) and spends 777.5 ps in 24 gates. Its
  largest stages are the launch register's clock to output (81.2 ps, 4 loads),
  ``_116374_`` AO32x1 (47.8 ps) and the shift select ``_081853_`` OA21x2 and
  ``_081854_`` INVx2 (42.7 and 41.9 ps, 18 and 15 loads). No stage passes
  48 ps, so the margin would next come from the select's fan-out or from a
  later capture leaf.
- **Hold at FF, both modes.** +0.9 ps on the ingress queue's hop from
  ``g_entry[7].row[10]`` to ``g_entry[4].row[12]``, then the input-port
  registers ``input_data[212]`` and ``[120]`` (+1.2 and +1.3 ps, port budget
  paths), and two more queue hops (+1.8 and +2.1 ps). No register-file input
  is among the five, where release 1.4's worst was bank 14's
  ``raddr_in[0]`` at +1.0 ps.
- **Setup at SS, ``shift``.** ``scan_en`` into the drain's slot registers at
  +3,006.6 ps, the same tree as in release 1.4 (+2,960.5 ps).

Release 1.6
-----------

worst_paths_release_1_6.txt lists the same paths for the release-1.6 run, the
whole sign-off of the layout of ``3521f04``, in both modes, written by
scripts/worst_paths.py. The worst ``func`` setup path at SS was read in full
in ``timing/func/SS/setup.rpt``; the others are named from the excerpt only.

- **Setup at SS, ``func``.** The worst is lane 15's align stage, ``u_add.s1_b[24]``
  to ``u_add.s2_small[0]``, at +50.5 ps, then lanes 0, 2 and 4 (+61.2 to
  +65.3 ps) and a crossbar entry register from the ingress head
  (``entry_element[76]``, +65.5 ps). Lane 15's launch register hangs one
  buffer level deeper than its capture register (``clkbuf_leaf_38_clk`` and
  ``clkbuf_6_6__f_clk`` above ``clkbuf_leaf_157_clk``, 312.5 ps at the leaf,
  against 261.6 ps at the capture leaf), so the capture clock comes about
  50 ps early and the path loses 6 ps against release 1.5's worst.
- **Hold at FF, both modes.** +1.1 ps on the ingress queue's hop from
  ``g_entry[9].row[185]`` to ``g_entry[5].row[185]``, then two more queue hops
  and the input register ``input_data[28]`` (+1.5 to +2.3 ps). No
  register-file input is among the five.
- **Setup at SS, ``shift``.** ``scan_en`` into the drain's output and slot
  registers at +3,062.0 ps.

Release 1.7
-----------

worst_paths_release_1_7.txt lists the same paths for the release-1.7 run, the
whole sign-off of the base layout of ``57cbac2``, in both modes, written by
scripts/worst_paths.py. The paths are named from the excerpt only, and none was
read in full in the timing reports.

- **Setup at SS, ``func``.** Lane 15's align stage, ``u_add.s1_b[24]`` to
  ``u_add.s2_small[0]``, is again the worst, at +51.8 ps (+50.5 ps in release
  1.6), then lane 2's (+55.2 ps) and two crossbar entry registers from the
  ingress head tag (``entry_element[76]`` and ``[364]``, +55.4 and +56.7 ps).
- **Hold at FF, both modes.** +2.1 ps from the crossbar entry register
  ``entry_element[338]`` into lane 8's ``read_word[4]``, then the input
  register ``input_data[220]``, a queue hop and two drain slot hops (+2.3 to
  +3.0 ps). No spare cell and no register-file input is among the five.
- **Setup at SS, ``shift``.** ``scan_en`` into the drain's output and slot
  registers at +3,053.9 ps.
