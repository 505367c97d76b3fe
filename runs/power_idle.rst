Idle power of release 1.5
=========================

The first run of ``make power-idle`` (run power-idle-1, at ``f4cc9b7``) read
release 1.5's setup and ECO stage, copied from that release's build folder.
The simulation annotated all 363,635 connected pins of the layout from the
VCD and left none to propagation. Every one of the 180 clock gates stayed
closed over the window, so the 12,056 register clock pins behind them did
not toggle. The 9,062 register clock pins that no gate closes took the
clock's own activity.

.. list-table:: Power at TT, mW, estimate
   :header-rows: 1

   * - group
     - idle (power-idle-1)
     - workload (sign-off, release 1.5)
   * - total
     - 105.55
     - 148.15
   * - macros
     - 86.00
     - 86.28
   * - standard cells and clock
     - 19.55
     - 61.88
   * - clock network
     - 7.27
     - 11.72
   * - sequential
     - 12.23
     - 32.30
   * - combinational
     - 0.05
     - 17.86

Idle, the sequential power is almost all internal (12.22 of 12.23 mW).
With no data toggling, it comes from the register clock pins that toggle.
The clock network takes 2.25 mW internal and 5.01 mW switching power. The
macros carry only their specified power, because the flow's copies of their
views have no power tables. Sign-off's macro figure holds 0.28 mW beyond the
specified 86.00 mW.

The run took 150 s, of which 21 s built and ran the simulation and the rest
was the OpenROAD session.

Check against sign-off
----------------------

To check the session, sign-off's own per-pin annotation of the release-1.5
workload was sourced in place of the VCD, in a copy of scripts/power.tcl
that was not kept. The session then read 61.72 mW of cells and clock, where
sign-off read 61.88 mW on the same layout. The flow's extraction of the ECO
stage equals sign-off's TT extraction below the header.

.. list-table:: Workload at TT, mW
   :header-rows: 1

   * - group
     - this session
     - sign-off
   * - sequential
     - 32.26
     - 32.30
   * - combinational
     - 17.74
     - 17.86
   * - clock network
     - 11.72
     - 11.72
   * - standard cells and clock
     - 61.72
     - 61.88

The 0.15 mW (0.25%) left was not traced. The session reads the project's
functional constraints, where sign-off writes port constraints of its own,
and the flow's macro views, where sign-off's copies make one macro arc
combinational. With sign-off's macro copies in the same session, the cells
and clock read 62.14 mW and the macros 3.90 mW of output switching, further
from sign-off, so the macro views alone do not explain it.

Not checked
-----------

The idle window holds no AHB-Lite access and no clock-gate opening, so the
report's reading of a gate that opens during the dump has not been seen.
The first simulations ran in Verilator 5.046. Until it was given
``--trace-underscore`` it left every cell whose name begins with an
underscore out of the VCD (34,258 of 84,932 scopes traced).
