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
