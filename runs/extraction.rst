One extraction for the flow and sign-off
=========================================

Up to release 1.1 the routed and ECO stages timed the layout on the router's
own extraction, and sign-off extracts the same layout with OpenROAD. On
release 1.1's final layout the two read different wire loads, so the ECO
repaired against more capacitance than sign-off times. The flow's timing was
8 ps apart from sign-off's (setup +57.2 against +65.1 ps at SS, hold +9.2
against +7.0 ps at FF).

Comparison
----------

``scripts/extraction_compare.py`` sets the two SPEF files side by side net by
net (``make extraction-compare`` runs it on the ECO stage). On the release-1.1
layout, router over sign-off, median of each class::

   class                    nets   total  ground   coupl  cc_ref cc_cand     res
   clock                    1212   1.129   1.477   0.263   0.297   0.068   0.977
   signal all              95607   1.167   1.901   0.000   0.437   0.000   0.980
   signal <10 um           79742   1.187   1.995   0.000   0.422   0.000   0.979
   signal 10-50 um         13793   1.094   1.611   0.579   0.495   0.244   0.985
   signal 50-200 um         2068   1.042   1.328   0.781   0.501   0.356   0.990

   layer  nets    total
   M2    25295    1.217
   M3    26596    1.182
   M4     6523    1.090
   M5     1939    1.080
   M6     1740    1.034
   M7      434    0.985

``cc_ref`` and ``cc_cand`` are the coupling share of each net's capacitance.
Sign-off keeps 42 to 50% of the capacitance as coupling, and the router
grounds all of it on short nets. Wire resistance agrees to 0.2% on every layer.
The router reads 2 to 6% less via resistance (V1 0.976, V6 0.936), which moves
no path by more than a fraction of a ps. A fit of capacitance to length by
layer gives the cause. The router prices M2 at 0.182 fF/um against sign-off's
0.144, M3 at 0.149 against 0.136 and M7 at 0.136 against 0.143. This is a
difference in how the two engines count the layers around a wire, and it
falls hardest on short nets, which run mostly on M2 and M3.

Settings of the router's extraction
-----------------------------------

Each setting was extracted on the same layout and compared in the same way
(median total ratio, router over sign-off)::

   setting                             clock   all    <10   10-50  50-200  M2     M7
   default                             1.129  1.167  1.187  1.094  1.042  1.217  0.985
   coupling threshold 0.01 or 5 fF     1.129  1.167  1.187  1.094  1.042  1.217  0.985
   neighbour reach 1 track             1.008  1.089  1.109  1.017  0.980  1.139  0.925
   neighbour reach 3 tracks            1.120  1.161  1.180  1.087  1.038  1.212  0.982
   context depth 0                     0.859  0.898  0.902  0.891  0.871  0.890  0.842
   context depth 1                     1.032  1.066  1.078  1.031  0.997  1.078  0.950
   context depth 2                     1.096  1.133  1.151  1.076  1.030  1.175  0.975
   depth 1, reach 1                    0.909  0.990  1.002  0.949  0.931  1.000  0.882
   depth 1, reach 2                    0.996  1.046  1.058  1.009  0.979  1.058  0.936
   depth 2, reach 1                    0.981  1.056  1.074  1.000  0.968  1.097  0.913
   older engine versions               1.085  1.115  1.132  1.063  1.044  1.159  0.997
   resistance from the LEF             1.129  1.167  1.187  1.094  1.042  1.217  0.985

The coupling threshold only moves capacitance between ground and coupling.
Settings that bring the short nets to sign-off's value take the long nets and
the clock 5 to 9% below it, and none keeps every class within 2%.

Fix
---

The routed and ECO stages now extract their DEF in OpenROAD exactly as
sign-off does (``flow/extract.tcl``, the script that already wrote the SPEF
view) and time it in the router (``flow/extracted_timing.tcl``). The router's
extraction is left to ``make extraction-compare``. With sign-off's SPEF of
release 1.1, the router's timer reads setup +65.09 ps at SS and hold +7.00 ps at
FF, which are sign-off's figures to the digit.

On the run that rebuilt release 1.1 with the open extraction (r12-extract,
``9ac1885``), the routed stage read +65.1 ps and +7.0 ps, and the ECO gave
+65.1 ps and +10.4 ps. The ECO added 1,360 hold buffers where release 1.1's
added 2,422.

RC table
--------

``make rc-fit`` on r12-extract fitted the table to sign-off's extraction
(``dcda2a1``). These are the capacitance in fF/um, with the old table's
values fitted to the router's extraction in brackets: M2 0.148 (0.196),
M3 0.135 (0.154), M4 0.160 (0.172), M5 0.157 (0.173), M6 0.165 (0.169)
and M7 0.154 (0.147). A pin is priced at 0.0100 fF (0.0109). The two
correlation figures are now taken against sign-off's extraction. This is a
change of reference, not a new attempt.

.. list-table::
   :header-rows: 1

   * - figure
     - release-1.1 table, r12-extract
     - refitted table, r12-refit
   * - capacitance, all nets
     - 1.166
     - 1.007
   * - clock nets
     - 1.109
     - 1.123
   * - signal under 10 um
     - 1.186
     - 1.005
   * - signal 10 to 50 um
     - 1.114
     - 1.006
   * - signal 50 to 200 um
     - 1.070
     - 1.000
   * - M2 / M3 / M4 signal nets
     - 1.204 / 1.209 / 1.116
     - 0.990 / 1.039 / 1.012
   * - endpoints over 10 ps, of 200
     - 158
     - 25
   * - largest slack difference
     - 57.9 ps
     - 44.8 ps

The clock nets are still priced by the router's forecast of extraction, which
follows its own engine and so reads about 12% above sign-off's. Priced by the
table instead, they read 1.223, so the forecast stays. The clock class is
therefore outside the 5% band. The release's own figures are in
correlation.rst and signoff/pending.
