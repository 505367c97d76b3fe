Static IR drop: release 1.1 against release 1.2
===============================================

Sign-off read 1.69% of static drop on ``VDD`` in release 1.2, where release
1.1 read 1.45%, although the power fell from 148.4 to 146.8 mW. The drop is
an estimate in both releases, because it rests on the typical-only
register-file views and on the specification's 2.5 and 1.5 mW for each macro.

Runs
----

Two runs of the sign-off IR check were made, each with its power analysis on
the workload:

- ``ir-1.1``: release 1.1's commit ``b1c52fb`` checked out and built with
  ``make gds FLOW_THREADS=4`` (extracted setup +57.2 ps, hold +9.2 ps), then
  ``signoff run signoff/sru.toml --only ir -D flow=build/flow -j 4`` with
  that commit's configuration.
- ``ir-1.2``: the same check on release 1.2's flow build (stages ``0_setup``
  to ``7_eco`` as ``5f10873`` builds them), from this commit's configuration.

Both repeat the recorded figures to 0.01%. ``scripts/ir_row_ends.py`` then
joined each run's node voltages (``ir/VDD.voltage.csv``), its M2 to M3 vias
(``ir/VDD.current.csv``) and its instance power (``power/instances.tsv``):

.. code-block:: text

   python3 scripts/ir_row_ends.py r1.1=<ir-1.1 folder> r1.2=<ir-1.2 folder>
   python3 scripts/ir_row_ends.py --net VSS r1.1=<ir-1.1 folder> r1.2=<ir-1.2 folder>

Where the drop lies
-------------------

In both releases every one of the worst ``VDD`` points lies at the end of a
row beside a bank macro of the outer columns: the east ends of the rows in column
3 (x = 168.9 to 174.3 um, beside the ``u_buffer_b`` macros of slices 3, 7,
11 and 15) and the west ends in column 0 (x = 50.5 to 55.5 um, beside the
``u_buffer_a`` macros of slices 0, 4, 8 and 12). The M5 ``VDD`` straps lie
5.4 um apart, and the strap that would tie these row ends (x = 174.37 um in
the east, 50.17 um in the west) falls inside the 1.08 um macro halo, just past
the end of the rows. So the last 4.9 to 5.4 um of each such row hangs from
one via at x = 168.89 um (or 55.49 um in the west), and the current of every
cell on that stretch runs along the 18 nm M1 and M2 rails. A 35 uW buffer at
the far end adds 6 to 7 mV to the 4.5 to 5.5 mV that the grid drops at the
via. Away from these row ends the worst drop fell from 7.41 to 7.21 mV with
the power.

The worst ``VDD`` row ends of both runs (drop at the worst pin, the power of
all cells on the stretch, and the cells above 5 uW):

.. code-block:: text

    rail_um  from_um    to_um    run  drop_mV  power_uW  cells above 5 uW
    159.570  168.885  174.258   r1.1    10.16      28.5  rebuffer3676 BUFx8_ASAP7_75t_R 19.8 (repair buffer)
    159.570  168.885  174.258   r1.2     8.14      31.6  rebuffer3739 INVx8_ASAP7_75t_R 18.7 (repair buffer)
     42.390  168.885  174.258   r1.1     4.90       4.9
     42.390  168.885  174.258   r1.2    11.86      41.2  rebuffer9170 BUFx16f_ASAP7_75t_R 34.2 (repair buffer)
    125.010  168.885  174.258   r1.1     8.48      25.1  clkbuf_leaf_232_clk BUFx12_ASAP7_75t_R 19.6 (clock buffer)
    125.010  168.885  174.258   r1.2    11.31      43.4  clkbuf_leaf_285_clk BUFx16f_ASAP7_75t_L 35.8 (clock buffer)

Cause
-----

The drop at such a row end is set by the one or two largest cells on it, so
the figure follows which buffers the flow leaves there. Release 1.2 leaves
larger ones, for two reasons.

The worst point of release 1.2, (173.18, 42.39) um, is ``rebuffer9170``, a
``BUFx16f`` of 34.2 uW that drives 24 of the 64 write-mask pins of
``g_slice[3].u_bank.u_buffer_b``. Placement's repair made it a ``BUFx12f``
with 10 of those pins at (173.23, 44.28) um. The setup repair of the clock
tree stage moved the mask's other buffers' loads onto it, sized it
``BUFx24`` and placed it at the row end, and the power recovery cut it to
``BUFx16f``. In release 1.1 eight buffers drove that macro's mask, the
largest a ``BUFx6f`` with 10 pins, and the same row end held 4.9 uW.

The macro clock step, new in release 1.2, drives both clock pins of each
macro from one buffer and sizes it for the arrival target, up to ``BUFx24``.
That buffer is placed at the macro's pins, which is on these row ends.
Release 1.1 clocked the macros through 69 buffers at about 19 uW, 62 of them
``BUFx10``; release 1.2 uses 49, and 18 of them are ``BUFx16f`` or
``BUFx24`` at 36 to 40 uW. Their total power fell from 1.38 to 1.28 mW, but
it is drawn by fewer and larger cells. The second worst ``VDD`` row end,
11.31 mV (1.62%) at slice 11's ``u_buffer_b``, is set by such a buffer
(``clkbuf_leaf_285_clk``), and so are five of the 13 row ends over 10 mV.

The other changes of release 1.2 did not raise the drop. The removed hold
buffers were cells of about 0.2 uW, and none was the largest cell on any row
end over 9 mV in either release. The recovery swapped cells to RVT and
downsized them in place (no cell moved between the detailed-route and ECO
stages), which only lowered the current at these row ends. The units around
the worst point changed with placement (in the 10.8 by 5.4 um around it the adder lane of
slice 7 drew 103 uW in release 1.2, where the drain drew 60 uW in release
1.1), but the stretch beyond the via carried only 7 uW besides
``rebuffer9170``.

.. list-table::
   :header-rows: 1

   * - figure
     - ir-1.1
     - ir-1.2
   * - worst ``VDD`` drop
     - 1.45% (10.2 mV), ``rebuffer3676`` at (173.88, 159.57) um
     - 1.69% (11.9 mV), ``rebuffer9170`` at (173.18, 42.39) um
   * - worst ``VSS`` drop
     - 1.50% (10.5 mV), ``rebuffer3141`` at (158.57, 41.58) um
     - 1.63% (11.4 mV), ``rebuffer9475`` at (102.33, 78.30) um
   * - average ``VDD`` drop
     - 3.34 mV
     - 3.28 mV
   * - total power, and the sum of the instance report
     - 148 mW, 62.4 mW
     - 147 mW, 60.8 mW
   * - worst ``VDD`` drop away from the row ends beyond the vias
     - 7.41 mV
     - 7.21 mV
   * - ``VDD`` row ends over 9 mV, over 10 mV
     - 11, 1
     - 21, 13
   * - ``VSS`` row ends over 9 mV, over 10 mV
     - 17, 3
     - 30, 8
   * - macro clock buffers
     - 69, at most ``BUFx24`` (3 of them)
     - 49, 18 of them ``BUFx16f`` or ``BUFx24``

The ``VSS`` side follows the same pattern, on row ends of the inner columns
too. Its worst point in release 1.2 is the east end of a row beside
``g_slice[5].u_bank.u_buffer_b`` (x = 98.5 to 102.5 um), where two repair
inverters and a buffer draw 43 of the stretch's 48 uW.

Fix and what was not checked
----------------------------

No fix was made in this run, and the drop stays under the 2% limit. The grid
could tie every row end beside a macro, for example by moving the M5 strap
offset so that a strap lands inside the row ends, or the placement could keep
buffers above about 15 uW off the last 5 um of those rows. Either change needs
a full flow run and a sign-off IR run to show its effect.

Only the static drop on the workload's average power was analysed, with ideal
supplies at the M9 pins. The release-1.1 figures come from a rebuild of
``b1c52fb``, not from the folder of the recorded release run, although they
agree with it.

Release 1.9: a row end over the limit
-------------------------------------

Release 1.9's first record run (``make signoff`` of ``910c187``) failed
sign-off's IR check alone: 2.002% (14.0 mV) on ``VDD`` at ``rebuffer3446``
(51.03, 117.45) um and 2.098% (14.7 mV) on ``VSS`` at
``g_slice[8].u_lane.u_slice_gate.u_icg`` (51.08, 117.72) um, against 2%.
``scripts/ir_row_ends.py`` on that run's folder put both on one row end, the
west end of the rows at 117.45 and 117.72 um beside slice 8's
``u_buffer_a`` macro (x = 50.54 to 55.49 um, beyond the via at 55.49 um), as
in releases 1.1 and 1.2:

.. code-block:: text

    rail_um  from_um    to_um  drop_mV  power_uW  cells above 5 uW
    117.450   50.544   55.485    14.01      60.1  rebuffer3446 BUFx12_ASAP7_75t_R 27.0 (repair buffer), clkbuf_0__023463_ BUFx16f_ASAP7_75t_L 26.5 (clock buffer)
     85.590   50.544   55.485    11.51      47.7  clkbuf_0__023451_ BUFx12_ASAP7_75t_L 22.7 (clock buffer), clkbuf_leaf_0_clk BUFx16f_ASAP7_75t_L 20.7 (clock buffer)
     37.530   50.544   55.485    11.04      45.7  rebuffer8819 BUFx8_ASAP7_75t_R 22.6 (repair buffer), clkbuf_leaf_140_clk BUFx8_ASAP7_75t_L 16.9 (clock buffer)

The new chain order had moved the placement, and two large drivers, a repair
buffer and the first buffer of the slice gate's subtree, came to stand on the
same stretch. No other row end read over 11.5 mV (1.64%).

The fix follows the second of the two ways that this record named in release
1.2: the route stage moves every buffer and inverter from x6 up whose middle
stands beyond the outermost M5 strap of its row to the nearest free place
inside it, in its row or two rows up or down, before its global routes and
again after its repairs (flow/row_ends.tcl, ``f1864fd``). Cells of that size
drew 16 to 40 uW at the worst row ends of the first record run, and
``INVx4`` and ``INVx5`` 11 to 12 uW. The grid is unchanged. On trial t9 the
route stage moved 329 cells and then 28 of its repairs', and the ECO stage
counted 21 still beyond the outermost strap of their rows, for which the
route stage found no free place inside it or which the ECO's repairs made.
Sign-off's IR check on t9 then read:

.. list-table::
   :header-rows: 1

   * -
     - first record run
     - trial t9
   * - worst ``VDD`` drop
     - 2.002% (14.0 mV), ``rebuffer3446``
     - 1.38% (9.66 mV), ``rebuffer8873`` (``BUFx4f``, 14.0 uW), at a west row end
   * - worst ``VSS`` drop
     - 2.098% (14.7 mV), ``u_slice_gate.u_icg``
     - 1.59% (11.1 mV), on a row stretch of 5.2 um with one strap at its west end
   * - average drop, ``VDD`` and ``VSS``
     - 3.06 and 3.18 mV
     - 3.05 and 3.17 mV
