Crossings: the reset synchronizer's test bypass
===============================================

The first whole sign-off (route-1) failed the crossing check with 71 crossings
in ``u_cdc`` that had no entry, and with the reset scheme failing on the
command hold register. Entries were added for the four handshake toggles
(synchroniser), the two held buses (qualified) and the address-phase registers
that ``hresetn`` clears directly (other). The reset scheme still failed::

   reset/rst_n: hresetn to u_cdc.command_hold[0]: stage 1 of 2 ... must feed
   one flip-flop of its own clock and nothing else ... and 1246 more

Synthesis had built the bypass multiplexer of each reset synchronizer,
``test_mode ? rst_n_in : second_qn``, as an ``OA222`` cell computing
``(~tm | r) & (tm | q) & (r | q)``. The consensus term ``(r | q)`` puts the raw
reset on a pin of its own, so the check, which follows each pin, saw the raw
reset reach every flip-flop behind the synchronized reset. With ``test_mode``
at 0 the output is only ``q``, so the circuit was right but its structure was
not that of a reset synchronizer.

The bypass is now an ``INVx1`` and an ``AO22x1`` of the kit, instantiated in
``sru_reset_sync``, which synthesis keeps as they are. With ``test_mode`` at 0
the term that carries the raw reset is held at 0.

.. list-table::
   :header-rows: 1

   * - check
     - route-1
     - after the change
   * - crossings
     - FAIL: 71 unlisted, reset scheme on 1,247 flip-flops
     - PASS: every crossing listed and of its scheme
   * - structure
     - FAIL: 8 constant outputs, 31 unread inputs unlisted
     - PASS, with both listed and their reasons given
   * - bench (12 runs)
     - PASS
     - PASS

The check after the change ran on the trial tree's DEF of the same netlist
(``--only structure,crossings``), not on a routed layout, since routing
changes no logic. The whole sign-off has not been rerun. The flow after the
change gave +105.4 ps of setup slack after placement and +55.1 ps after the
trial tree, with insertion 301.3 ps and skew 26.5 ps at SS.
