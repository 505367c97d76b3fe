First route: global and detailed routing, ECO, GDS and sign-off
================================================================

This run took the trial-3 netlist (scan flops, 16 lanes, 36 macros) from the
trial clock tree through global routing, fill and detailed routing, one ECO
round and the GDS merge, and then ran the whole sign-off once on the result,
8 threads for the flow and 4 jobs for sign-off. Timing met in both modes at
every corner, and global routing ended with no overflow. The router left 5,313
violations, and almost all of them sit on the pins of the register-file macros.

Clock tree rule
---------------

The tree builder had put its 17 upper-level nets on a rule of double spacing at
the layers' own width. For the sign-off run the tree step moved them onto a rule
of double width and double spacing on M5 to M7. The router cannot draw that
width, because the width tables of M5 to M7 list no double width (M6 and M7
take 32, 160, 288 nm and up), so it drew those nets at the least width and
without the rule's spacing::

   [WARNING DRT-9973] Wires of wide rules on M5 M6 M7 keep the least width and are written as taper, without the rule's spacing, ...
   [INFO DRT-9922] 1621 um of the wire of nets with a non-default rule are written as TAPER.

After the sign-off run the rule was changed to double spacing at the least
width, and the flow was rerun from the tree. The router then kept the rule on
all but 4 um. The figures below are the flow's own, at SS for setup and over
SS and FF for hold.

.. list-table::
   :header-rows: 1

   * - figure
     - double width and spacing (signed off)
     - double spacing
   * - trunk wire drawn without the rule
     - 1,621 um
     - 4 um
   * - setup / hold after global routing and repair
     - +30.6 / +10.3 ps
     - +33.5 / +10.1 ps
   * - extracted setup / hold after detailed routing
     - +30.7 / -2.4 ps
     - +36.9 / +2.1 ps
   * - extracted setup / hold after the ECO
     - +31.6 / +8.7 ps
     - +37.3 / +8.7 ps
   * - router violations after the ECO
     - 5,313
     - 5,340

The whole sign-off has not been run again on the second layout.

Global routing
--------------

With 25% of every layer held back, the first route left 27 gcell edges over
capacity, 26 of them on M6::

   [INFO GRT-9010] 27 gcell edges exceed the adjusted capacity by 27 tracks; all have free tracks.

Every one of them lies over a bank macro, under an M8 strap, at an M5 strap
(x = 1.38 + 5.4k um). M6 is the only horizontal layer over the macros, and the
grid's M5-to-M8 via stacks leave it one or two tracks a gcell there, which any
capacity cut rounds down. At 0.15 on M6 and M7 eleven edges were left, at 0.10
and at 0.05 the same five. M6 reaches no pins, so it now keeps all of its
capacity, and the stage stops with an error on any edge over capacity. Overall
use is 25% of the derated capacity, 32% on M6.

Repair on the global routes read setup +30.6 ps before and after, and hold
-9.3 ps before. Hold repair to a 10 ps margin added about 4,800 hold buffers,
mostly on the shared write nets at the bank macros, and the layout ended at
67% utilization.

Detailed routing and the register-file pins
-------------------------------------------

Detailed routing stalled near 3,300 violations, nearly all M4 spacing at the
macros' pin edges, and ended at 5,111 with 1,249 M4 shorts to VDD and VSS::

   Violations left: 2932 Metal Spacing on M4, 1248 Short on M4, 816 Lef58EolKeepOut on M4, ...
     21 at ( 138.24 15.89 ) - ( 138.34 17.21 ): pins or wires hemmed in by obstructions or supply wires

Of the 5,364 markers that sign-off's routing check found, 5,324 lie within
0.3 um of a register-file pin edge. The cause is the macros' LEF. Each signal
pin is a 24 nm square at the macro's edge, and the macro's VDD and VSS bars on
M4 start 24 nm beside it (x = 0.048 um) and are 96 nm wide. About three pins in
eight share their rows with a bar. The M4 spacing table asks 72 nm between
wide and minimum metal, and the end-of-line keep-out asks more, so every wire
or via that lands on such a pin breaks a rule. The router then gives up on
those pins and leaves the shorts.

To test this cause, the flow was rerun from the floorplan with run-time copies
of both LEFs in which the supply bars start at 0.120 um and end at 8.240 um,
inside the M4 obstruction that begins at 0.100 um. The bars still reach the M5
straps, and nothing else changed. That layout routed with no violation. It
has not been committed, because the macro views and the sign-off's macro
entries would have to name the copies.

.. list-table::
   :header-rows: 1

   * - figure
     - kit LEF
     - LEF copy with shortened bars (trial)
   * - overflow after global routing
     - 0
     - 0
   * - router violations after detailed routing
     - 5,111
     - 0
   * - router violations after the ECO
     - 5,313
     - 0
   * - extracted setup / hold after detailed routing
     - +30.7 / -2.4 ps
     - +22.4 / +1.1 ps
   * - extracted setup / hold after the ECO
     - +31.6 / +8.7 ps
     - +22.3 / +8.2 ps

ECO
---

The ECO round repaired hold on the extracted layout to a 5 ps margin with
fillers removed. It found 7 hold violations and added 2,432 buffers, rerouted
4,806 nets and took the flow's hold slack from -2.4 ps to +8.7 ps. No setup or
limit repair was needed, and no endpoint was left for a delay cell.

Sign-off
--------

The whole sign-off ran on the ECO stage's DEF and GDS in about 55 minutes.
The verdict was SIGNOFF FAIL, with 20 checks passed.

.. list-table::
   :header-rows: 1

   * - figure
     - result
   * - setup slack, func, SS / TT / FF
     - +41.3 / +219.2 / +262.5 ps
   * - hold slack, func, SS / TT / FF
     - +24.9 / +13.6 / +1.0 ps
   * - setup slack, shift, SS / TT / FF
     - +4,686 / +4,768 / +4,812 ps
   * - hold slack, shift, SS / TT / FF
     - +24.9 / +13.6 / +1.0 ps
   * - clock latency and skew, SS
     - 275.9 ps, 32.3 ps
   * - router violations
     - 5,364 (885 shorts)
   * - KLayout DRC markers outside the stock classes
     - 196
   * - static IR drop, VDD / VSS
     - 2.91% (20.4 mV) / 2.36% (16.5 mV)
   * - power at TT (macros 86.3 mW)
     - 147.7 mW
   * - placed cells, utilization
     - 92,886, 67.0%
   * - signal wire
     - 663,019 um, 947,637 vias

These checks failed:

- routing: 5,364 markers, 5,324 of them at the register-file pins (above).
- lvs: 3 shorts, ``VDD to VSS to _009144_ to _010534_`` through the pins above,
  and two signal shorts on M2 and M6.
- drc: 132 ``M6.W.2`` and 24 ``V7.M7.EN.1`` at the M5 strap positions under
  the M8 straps (the grid's via stacks), and 40 spacing markers on M5, M6, V4
  and V5, of which the V5 and M5 ones lie at the macro pin edges.
- ir: 2.91% on VDD and 2.36% on VSS against 2%, worst at clock leaf buffers.
- electrical: 29 AHB-Lite inputs reach logic with no buffer.
- structure: 8 constant AHB-Lite read data bits and 31 unread inputs are not
  listed as allowed.
- crossings: 71 crossings with no entry, and the reset check of the command
  hold registers.
- design: ``model/sru_model.py``, named in the design description, is missing.
- record: ``runs/signoff.csv`` has no row yet.

Of the project's own checks, the floorplan check passed, SLVT cells were 4.4%
of 92,886 instances, and the routed setup margin passed at +31.6 ps against
none. The clock tree script was not run on the routed layout, and sign-off's
own clock check passed with 32.3 ps of skew.

Hold at FF is positive but only by 1.0 ps, so any later change near the
bank macros needs hold looked at again. The equivalence, RTL, bench, gate-level
simulation, mutant, coverage, slack, clock and power checks passed.
