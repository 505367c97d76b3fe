Design review
=============

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan, and a second review of the plan worked further
cases through it. Findings from writing the models, the RTL and the flow are
added here as they come. Each row gives the failing case, how serious it is,
what was done, and the test or run that covers it. Testbench runs are named by
their ``+test=`` argument, reference model tests by their name, and flow runs by
their name in the run table. Both Murphi models pass ``make model``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - A reduce issued four or five cycles after another on the same element
       reads the old word and reaches its operand stage after the earlier sum
       has left every register, so the earlier add is lost.
     - An operation stays in flight until the cycle after its write. The
       issue point delays a reduce to gap 4 and forwards from the write
       register or one of two history registers by a select code in the
       operand tag.
     - ``make model`` (pipeline model); ``hazard_gaps``;
       ``test_second_operation_on_an_element_at_each_gap`` (gaps 1 to 7)
   * - R2
     - high
     - Spills wrote earlier than reduces, so a spill after a reduce collided
       with it or landed first, and a reduce after a spill read the old tile.
     - Spills take the reduce path and write cycle, pass the adder by a
       select and are tracked in flight.
     - ``make model``; ``hazard_gaps`` (every order of spill and reduce)
   * - R3
     - high
     - Without a tag per operand or a buffer in the hazard key, two tiles in
       the two buffers reduced one cycle apart matched each other.
     - The operand tag travels to the write stage; the hazard key holds the
       buffer.
     - ``interleave``
   * - R4
     - high
     - Ownership passed at the last write, so the next tile's beats could
       issue into a buffer about to drain; repeated, missing or reordered
       beats corrupted a tile.
     - Fill and drain contexts per buffer with a beat map; row-group release;
       four error outcomes with a sticky flag; ``ABORT`` for an abandoned
       tile.
     - ``make model`` (ownership model); ``beat_errors``;
       ``abandon_abort``; ``test_repeated_beat_is_dropped`` and the other
       drop-table tests
   * - R5
     - high
     - A reset of one domain alone left the crossings with phantom requests
       or a hung bus.
     - Each reset is synchronized into both domains, clears both halves of
       each handshake, and the configuration is sent again after either
       reset.
     - ``core_reset``; ``fabric_reset``
   * - R6
     - high
     - ``in_ready`` and ``out_valid`` stayed high one cycle into ``rst_n``,
       and gated flops missed a synchronous reset.
     - Both ports are gated by the asynchronously asserted reset; clock-gate
       enables are forced on in reset.
     - ``core_reset`` (port assertions in every run)
   * - R7
     - high
     - A scan flop in the reset synchronizer's second stage delays reset
       assertion and shifts a value into reset.
     - Both stages are ``DFFASRHQNx1`` cells kept off the chains and bypassed
       in test mode; the reset crossing has a ``func`` entry and ``shift`` its
       own.
     - sign-off crossings in both modes; scan shift simulation (neither run
       yet)
   * - R8
     - high
     - Insertion from the southwest corner exceeded 380 ps.
     - Per-level budget, trunk on M7 at double width, LVT and RVT clock
       cells, trial tree on the first placement.
     - own clock-tree script: 301.5 ps and 26.1 ps at SS on trial-3
   * - R9
     - high
     - The hazard check and its stall spanned the array in one cycle.
     - The issue point keeps its own history; queue head, array entry and
       slice are registered.
     - placed timing at SS: +110.5 ps on trial-3
   * - R10
     - high
     - The macros' Liberty clock power would triple the specified macro
       power in the IR analysis.
     - Run-time Liberty copies with zeroed power tables are named in the
       sign-off configuration.
     - sign-off power and IR (not run yet)
   * - R11
     - high
     - The cell budget left out the queue, reset gates, read multiplexers and
       hold buffers.
     - 16-beat queue, resets on control flops only, clock-gated stages,
       shared write nets, a budget per unit.
     - cell count at first synthesis, runs/: 80,353 placed instances on
       trial-3

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - high
     - The drain overlaps a spilled tile in A that waits for beats, while a
       closed tile in B waits to drain and a beat for B's next tile holds the
       queue head ahead of A's missing beats. Nothing moves.
     - At each row-group boundary the drain prefers a closed tile, so it
       turns to B when A has no ready row group and comes back afterwards.
     - ``drain_switch``; ``test_overlapped_tile_does_not_block_a_closed_one``;
       ``test_case_1_drain_that_stays_on_the_overlapped_tile_deadlocks`` (the
       model deadlocks with the plan's first rule); ``make model``, ownership
       model (deadlocks without the rule)
   * - S2
     - high
     - The next tile's first beats, arriving between a buffer's last issue
       and its hand-over to the drain, were dropped as a wrong tile id.
     - The fill context frees when the tile closes; a beat for a row group of
       a closed tile that has not been drained waits and is checked only
       after that group is released.
     - ``back_to_back``; ``test_next_tile_waits_only_for_its_own_row_group``
   * - S3
     - high
     - An AHB-Lite write whose address phase ends at the first edge after
       ``hresetn`` rises was acknowledged but lost, because the address phase
       registers were still held by the synchronized reset.
     - The address phase is captured in registers cleared by ``hresetn``
       itself; the data phase waits with ``ahb_hreadyout`` low until the
       synchronized reset ends.
     - ``fabric_reset`` (with ``ahb_hready`` driven apart from
       ``ahb_hreadyout``);
       ``test_write_in_the_first_cycle_after_hresetn_rises_takes_effect``
   * - S4
     - high
     - A cross-domain reset asserts at any point of the running domain's
       period and clears handshake flops through their data logic, which can
       leave the handshake half cleared.
     - Two flip-flops of the receiving domain follow each cross-domain reset
       synchronizer, so the half is cleared at one edge; crossing data is held
       in registers without reset.
     - ``test_case_4_two_flops_clear_the_half_at_one_edge`` and
       ``test_case_4_reset_straight_into_the_half_can_clear_it_in_part``
       (timing model of the crossing); the structure
       in ``sru_resets``; sign-off crossings (not run yet). Zero-delay
       simulation cannot show it
   * - S5
     - high
     - Alternating two-slice reduced tiles in A and spilled tiles in B with
       whole-buffer release lose 8 cycles every 768 beats, 15.84 elements a
       cycle against 15.9.
     - Row-group release to the next tile as soon as the drain has read the
       group.
     - ``workload``: 16.000 elements a cycle;
       ``test_alternating_workload_throughput`` (16.0, and 15.84 with
       whole-buffer release)

Found during design
-------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - D1
     - medium
     - After ``ERROR`` was cleared or the core was reset, ``ERROR_TAG`` kept
       the last tag with only its valid bit low.
     - The register reads 0 while it holds no tag.
     - ``beat_errors``; ``ahb_regs``; ``core_reset``
   * - D2
     - medium
     - A reset of one side returns its request toggle to 0, which the other
       side can take as a new request before its copy of the reset arrives,
       and an ``ABORT`` could be applied twice.
     - Every toggle is acknowledged even in reset, the word is taken only out
       of reset, and each command carries the toggle value that announced it.
     - not testable at zero delay; listed as untested
   * - D3
     - medium
     - The adder's add and leading-zero count shared a stage and missed
       900.9 ps by 127.6 ps after placement.
     - The count moved to the normalize stage.
     - trial-2 (Placement: the adder's add and leading-zero count in one
       stage)
   * - D4
     - low
     - For x + (-x) the documents gave the sign of the exact sum, which has
       none.
     - An exact zero sum is +0, and -0 only from two negative zeros.
     - ``test_fp32_add_hand_cases``; ``hazard_gaps`` and ``backpressure`` (special values
       through every lane)
   * - D5
     - low
     - No sign-off mode times the scan enable's switch between shift and
       capture, since both hold it by case analysis.
     - The shift mode holds only ``test_mode``. ``scan_en`` is timed there at
       10 ns on ``clk`` with its 45% input delay, and into chain 16 by a
       maximum delay of one fabric period with hold left out, because
       ``hclk`` has no fixed phase to ``clk``. Layout still leaves its setup
       untimed.
     - sign-off timing on the route-3 layout, shift constraints of commit
       ``6db22e5``: shift setup +3,535.3 ps at SS, hold +3.5 ps at FF
       (runs/scan_enable_setup.rst)
   * - D6
     - high
     - A single-slice spilled tile follows another in the same buffer. Its
       first beat issues as soon as the drain has read row group 0 of the
       first tile, and opens a second drain context while the first is still
       open. Found by the ownership model.
     - The new context is held and takes over at the edge that ends
       ``drain_done``, and the drain can start its row group 0 in the cycle
       of the old tile's last grant. Landed counts belong to the row group
       and restart at its release. The beat that would close the new tile
       waits until the tile holds the context.
     - ``make model`` (fails with the held context or its takeover taken
       out); ``back_to_back`` (two back-to-back spills, with ``out_ready``
       high and held, fail a copy that loses the held context, and egress
       must show no idle cycle between two tiles of one buffer);
       ``test_closing_beat_waits_for_its_own_drain_context``. Since the
       takeover, the closing beat can never reach the head while the old
       tile holds the context, in this RTL or in the model, so the wait is
       shown by the reference model's test alone
   * - D7
     - high
     - The drain sees an abort a cycle late, reads on and reports a row group
       read. The issue point would count that report for the next tile in the
       buffer and release a row group that has not been read. Found by the
       ownership model.
     - From ``drain_done`` or an abort until ``drain_groups_read`` reads 0
       again, the issue point takes it as 0. The drain leaves the buffer out
       of its choice in the cycle of ``drain_abort``.
     - ``make model`` (fails with an unexpected release otherwise);
       ``abandon_abort`` (abort swept over twelve offsets around the end of
       row group 0). In this RTL the late report arrives while
       ``drain_open`` is still low, so a copy that counts it passes every
       run; the rule is shown by the model alone
   * - D8
     - medium
     - Beats for an aborted buffer issue as soon as the abort takes effect. A
       drain read granted before the drain sees the abort must not find a
       write of the next tile in its row group.
     - None needed: the drain sees the abort one cycle after it takes effect,
       and a write lands eight cycles after its issue. The RTL must keep
       ``drain_abort`` faster than the write path.
     - ``make model`` (holds such writes until the drain has seen the abort,
       and fails without the hold)
   * - D9
     - medium
     - Synthesis built the reset synchronizer's test bypass as an ``OA222``
       with a consensus term that carries the raw reset past the
       synchronizer, so the reset crossing's structure failed on 1,247
       flip-flops.
     - The bypass is built from kit cells (``INVx1`` and ``AO22x1``) that
       synthesis keeps.
     - sign-off crossings (passes on the trial tree's netlist);
       runs/reset_bypass.rst
   * - D20
     - high
     - A reset of either domain a few periods long. The core half toggles
       ``status_request`` in the two ``clk`` edges before its copy of
       ``hresetn`` arrives, and the reset returns the toggle to 0 as a short
       pulse that the fabric half still acknowledges. The core half leaves
       reset with a stale acknowledge and toggles again while the
       acknowledge of the pulse is on its way, and from then on two toggles
       circulate. In the simulation the fabric copied ``status_hold`` 0.168 ns
       after a load at an ``hclk`` period of 2.0 ns and 0.009 ns after one at
       1.27 ns. The command handshake has the same fault after a short reset
       of either domain.
     - After its reset each sending half waits until every synchronizer
       between the halves has passed the 0. The fabric half waits six
       ``hclk`` edges, and the core half counts six ``hclk`` edges through a
       toggle of the fabric clock.
     - ``make handshake-reset``, which fails on the earlier RTL at all three
       ``hclk`` periods; ``test_six_edges_let_every_acknowledge_through``

Clock gating change after freeze
--------------------------------

This review covers the 50 clock gates that were put on enable registers after
RTL freeze for their clock power (runs/clock_gating.rst): the RTL change of
commits ``0914cd2``, ``ee62642`` and ``093eee0``, and the Clock gates part of
the specification from ``42fc053``. Each gate's enable was compared with the
load condition of its registers in the frozen RTL of ``e2041af``, and the
cases below were worked through the RTL in ``func`` and ``shift`` mode. The
testbench passes all twelve runs, and ``make reset-x`` passes on the RTL and
on the synthesized netlist of the gated RTL (68,882 cells, 230
``ICGx1_ASAP7_75t_R``). ``make gating-lockstep`` simulates the gated and the
frozen RTL side by side and finds no output that differs in 100,000 ``clk``
cycles with seeds 1 and 2, while two bad copies fail it.

The gated RTL was then laid out in three attempts and the release-1.6 run
(runs/clock_gating.rst). In the release-1.6 run sign-off's clocks, slack
(with the clock-gating checks), crossings, mutants and coverage checks
passed, the scan shift simulation shifted all 17 chains and the proof against
the frozen RTL (``make equivalence-frozen``) passed. The first record run
found D19.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - D10
     - none
     - ``rst_n`` asserts at any phase of a cycle in which a gated register
       loads, or releases in such a cycle. A gate with a reset term opens
       while the reset is asserted, and the latch passes the new enable in
       the low phase, so the register is reset at the next edge as before.
       A gate without one has the frozen load condition as its enable, so
       its registers load in reset in exactly the cycles in which they loaded
       before (``lane_data`` while ``read_valid[3]`` is still high at the
       first reset edge) and hold otherwise. Nothing reads such a register
       before it loads again: ``fill_tile`` is read under ``fill_open``, the
       drain context under ``drain_open``, ``error_tag`` under
       ``error_tag_valid``, the slots and output register under
       ``slot_count`` and ``out_valid``, the bank request under
       ``drain_read``, and the held words only after a toggle. In the release
       cycle no load condition can be high, because ``in_ready``,
       ``head_valid``, ``lane_valid`` and ``grant`` are still 0.
     - None.
     - ``make gating-lockstep`` (seed 1: 32 core and 7 fabric resets at
       random phases; seed 2: 26 and 12); ``core_reset``; ``fabric_reset``;
       ``make reset-x`` on the RTL and the synthesized netlist
   * - D11
     - none
     - ``scan_en`` switches while a gate's enable is low or high. Every gate
       takes ``scan_en`` as its test enable, so in shift all 230 are open and
       each register shifts on its chain. When ``scan_en`` falls for capture,
       the latch takes the functional enable in the low phase before the
       capture edge, so a register with a low enable holds, as the feedback
       of its ungated form did, and one with a high enable captures. When it
       rises, the gate opens at the same edge at which a scan flip-flop would
       select its scan input. The test enable is timed in ``shift`` against
       each gate's clock pin: by the 45% input delay on ``clk``, and by the
       one-period bound into ``hclk`` for the two fabric gates. Stitching
       follows clock pins back through gates, so those gates' registers stay
       on chain 16.
     - None.
     - ``make scan-flush`` on the release-1.6 netlist (17 of 17 chains) and
       sign-off timing in ``shift`` (pass); capture with ``scan_en`` at 0 is
       the ``func`` behaviour of ``make gating-lockstep``
   * - D12
     - none
     - A beat reaches the egress queue while the slots are empty. With
       ``output_free`` at 1 it goes straight to the output register, it is
       also written into ``slot[write_index]``, and ``read_index`` steps past
       that slot in the same cycle, so the ring stays aligned. With
       ``out_ready`` low it waits in the slot and is read from it in a later
       cycle. A slot is never written while it still holds a beat, because
       seven credits cover the output register and six slots. The slot gates
       do not see ``out_ready``. The output register's gate sees it only
       through ``output_free``, which is the frozen load condition.
     - None.
     - ``make gating-lockstep`` (3,391 cycles of seed 1 with ``out_valid``
       high and ``out_ready`` low; a copy that gates the output register on
       ``out_ready`` alone fails at its first beat); ``backpressure``
   * - D13
     - medium
     - The plan gives 50 ps at SS to the leaf level and clock gates and puts
       the gates at the leaves. A gate that clocks a large group cannot sit
       at a leaf. ``ICGx1`` alone takes 38 to 61 ps at SS (20 to 40 ps input
       slew into 2.9 to 5.8 fF, from the kit's table), and its group needs its
       own buffers below it. On release 1.5 the 528 input registers behind
       ``u_input_gate`` were three buffer levels down. The change adds seven
       groups of 528 bits (six slots and the output register), which follow
       the egress pins along the east edge, and a gate of 1,024 lane words,
       all at the far end of the tree from the southwest corner. There a gate
       and its subtree take about 100 to 150 ps, two to three times the leaf
       budget. The 380 ps cap holds (288.2 ps at SS on release 1.5) only if
       these gates are driven from higher in the tree, and skew then depends
       on balancing their subtrees against ungated leaves, with 13.8 ps left
       below 60 ps on release 1.5.
     - In the specification, count a gate and its subtree within the 250 ps
       of the tree, and place large gates above the leaf level. In the flow,
       the clock tree step must build a subtree below every gate and balance
       gated against ungated branches. If skew grows, split the lane word and
       slot gates by egress lane group, so that each gate sits beside its
       registers (an RTL change). The output registers behind
       ``u_output_gate`` must also stay within sign-off's window for
       registers on port paths.
     - The project's clock tree script at every corner and sign-off's
       ``clocks`` check in the release-1.6 run: extracted insertion 300.8 ps
       and skew 47.3 ps at SS, port skew 17.3 ps; the specification counts a
       large gate and its subtree in the tree's budget
   * - D14
     - low
     - An enable from a port or from deep logic now ends at a gate, whose
       clock pin leads its registers by the gate and its subtree (about
       100 ps, D13). ``out_ready`` arrives 405.4 ps after the mean clock
       arrival and reaches ``u_output_gate`` through one OR, which leaves
       an estimated 900.9 - 27 - 100 - 40 (gate setup) - 405 - 60 (input
       buffer, gate and wire), about +270 ps. ``issue_here`` comes from the whole
       issue decision at the queue head and now ends at the slice, tile and
       in-flight gates instead of at 264 feedback cells, so the load moves
       from the decision's fan-out to the gates' earlier clock. The same
       structure (``in_valid`` into ``u_input_gate``) passed release 1.5's
       sign-off timing.
     - None in the RTL. The gating endpoints must be read among the placed
       and routed setup paths, because their required time comes from an
       earlier clock pin than the registers'.
     - Sign-off's ``slack`` check in the release-1.6 run (pass, clock-gating
       checks included) and the placed timing of r16-a1 to r16-a3
   * - D15
     - none
     - The fabric reads ``status_hold`` while the core might load it again.
       Its gate opens on ``status_sample``, which needs
       ``status_request == status_ack_sync`` and toggles the request at the
       same edge, so the enable stays 0 until the acknowledge has come back
       through ``u_status_ack_sync``, after the fabric has taken the word on
       ``status_take``. ``command_hold`` opens on ``command_send``, which
       needs ``command_request == command_ack_sync``, so it holds until the
       core's acknowledge returns, and the core takes it two flip-flops after
       the toggle. The fabric status registers open on ``status_take`` or the
       fabric link reset. Each enable equals the frozen multiplexer select.
       The crossing check accepts a clock gate as the qualifier of a held
       word when its enable follows from a listed synchronizer, and the
       maximum delays of ``constraints/crossings.sdc`` still match, because a
       gated clock belongs to its master.
     - None.
     - ``make gating-lockstep`` (reads of every register through the status
       handshake and writes of ``CTRL``, ``ERROR`` and ``ABORT`` through the
       command handshake, across resets of both domains); ``core_reset``;
       ``fabric_reset``; sign-off's ``crossings`` check in the release-1.6 run
       (pass)
   * - D16
     - none
     - A gate's enable differs from its register's frozen load condition.
       All 50 match. Three were rewritten rather than moved: the beat map's
       per-beat set drops its ``issue_here`` term, which the gate supplies,
       and its clear at the slice end comes only with an issue; ``row`` steps
       only at a row end that does not end the row group, which matches the
       frozen priority because ``grant`` excludes ``abort_current``;
       ``in_flight`` loads only on an issue or a landing, where the frozen
       register added zero.
     - None.
     - ``make gating-lockstep``; ``make equivalence-frozen`` (not yet in the
       project)
   * - D17
     - low
     - A gate that loses its reset term leaves its counter at its power-up
       value. ``make reset-x`` reads only ``ID`` and ``STATUS``, so it passes
       on a copy whose ``drained_count`` gate has no reset term. No enable of
       the gated RTL is unknown after reset, in the RTL or in the synthesized
       netlist, because each reset-term gate is forced open and every other
       enable is gated by a reset flag (``fill_open``, ``drain_open``,
       ``head_valid``, ``lane_valid``, ``grant``, ``read_valid``,
       ``bank_read``, the handshake toggles).
     - None in the RTL. ``make gating-lockstep`` compares every register
       read from power-up in four states, and fails on that copy.
     - ``make gating-lockstep``; ``core_reset`` (fails on the same copy:
       ``DRAINED`` reads 4 after the second reset, expected 1)
   * - D18
     - low
     - The mutant check has not seen the gated RTL. A stuck enable that only
       reloads a held value (the bank request, the drain context) is proved
       harmless by the check, but a lost reset term or an enable that loses a
       term must be caught by a run.
     - Run ``make mutants`` on the gated RTL before the change lands, and
       answer a survivor with a test.
     - ``make mutants`` on the gated RTL: 30 of 30 mutants caught over all
       modules and 19 of 20 in control logic, the one survivor being
       release 1.5's own in ``sru_bank`` (unchanged code); CI runs it on
       every landing
   * - D19
     - high
     - Sign-off's RTL reader kept ``u_drain.slot`` and the ingress arrays
       ``slice_map``, ``slice_count``, ``fill_tile``, ``landed`` and
       ``in_flight`` as memories, because their elements are now written
       under different gated clocks and memory mapping refuses a memory with
       several write clocks. The ``rtl`` check of the first record run of the
       gated RTL (``94e912d``) failed on the unmapped memories.
     - The six arrays are declared packed, so that each gate's slice maps to
       flip-flops. The proof against the frozen RTL reads the frozen copy with
       the same declarations (scripts/frozen_declarations.py), so that their
       bits are named alike on both sides.
     - Sign-off ``rtl`` in the release-1.6 run; ``make equivalence-frozen``;
       ``make gating-lockstep``

Review of the spare plan and the ECO revision
---------------------------------------------

The spare plan and the ECO revision of release 1.7 were reviewed by one
reviewer who had only the requirements, the plan and the revision (its three
patches, the interface text it changes and the specification's sections on the
revision and on spare cells). The findings are E1 to E14. The column "covered
by" gives the state after the review; findings marked open are listed under
the README's open items.

.. list-table::
   :header-rows: 1
   :widths: 5 8 45 27 15

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - E1
     - none
     - A saturated ``DROPPED`` across the status crossing. The drop that takes ``dropped_count`` from 0xFFFE to 0xFFFF lands at clock edge n. The gate's latch then sees ``&dropped_count`` high during the low phase after n, so no later edge reaches the register and it holds 0xFFFF. The status word is a held bus qualified by request and acknowledge, so the fabric reads one whole sample of the count, up to about 20 ``hclk`` cycles old. The count only rises and never wraps. So 0xFFFF cannot be read before the 65,535th drop, and 0 is read after it only in the reset cases E2 and E3. Note that 0xFFFF means 65,535 drops or more. The model (``min(dropped + 1, 0xFFFF)``) and the testbench's expected value agree.
     - none
     - ``+test=beat_errors``, check ``dropped_saturates``; model test ``test_dropped_count_holds_at_0xffff``
   * - E2
     - low
     - ``hresetn`` alone with ``DROPPED`` at 0xFFFF. The core count is untouched. The fabric status registers return to reset values, so ``DROPPED`` reads 0 from ``hresetn`` until the first status word after release, then 0xFFFF. The documents state this. Software that polls ``DROPPED`` alone in that window sees 0 after saturation. The window can be recognized because ``STATUS`` reads its reset value (``CORE_RESET`` = 1) until the same word arrives. The new check reads only ``DROPPED`` and accepts up to 40 reads of 0.
     - In the interface, tell the reader that the counters are valid only when ``STATUS.CORE_RESET`` reads 0. In ``dropped_fabric_reset``, read ``STATUS`` along with each 0 and require ``CORE_RESET`` = 1.
     - ``+test=beat_errors``, check ``dropped_fabric_reset`` (``STATUS`` part not yet covered)
   * - E3
     - none
     - ``rst_n`` alone with ``DROPPED`` at 0xFFFF. The ``!rst_n`` term stays outside the saturation term, so the gate opens during reset and the synchronous reset clears the count. The fabric reads 0 while the core is in reset and counts again from 0 after it. The check kills the mutants that drop the reset term or move it inside the AND, because either would still read 0xFFFF after 37 new drops. Note that this check fails on the base only at its first read, before the reset, and that read repeats ``dropped_saturates``. The reset part passes on both.
     - none
     - ``+test=beat_errors``, check ``dropped_core_reset``
   * - E4
     - medium
     - The enable of ``u_dropped_gate`` (``drop && !(&dropped_count)``) differs from the frozen load condition of ``dropped_count`` (``drop``). The saturation therefore exists only in the clock gate, and the register's own RTL still says that it loads on every drop. Three things are unproved. First, the gate rule of the clock-gate section (the gated register loads exactly when an enable register would) no longer holds for this gate. Second, any tool that takes the register's load condition from its RTL, for example power analysis of the gate's duty, sees the base behaviour. Third, nothing formally shows that the patched RTL differs from the frozen RTL only in ``dropped_count`` and ``data_error``, because the revision's netlist is proved only against the patched RTL.
     - In ``rtl.patch``, also write the saturation into the register's load condition (load on ``drop && !(&dropped_count)``), so that the enable equals the load condition again and the gate rule holds. The netlist change stays the same, because the gate already replaces the hold path. Run equivalence of the frozen RTL against the patched RTL, and require exactly the 16 ``dropped_count`` points and ``data_error`` to differ.
     - open: make eco compares the base and the revised netlists endpoint by endpoint and finds exactly two changed endpoints, the gate enable and ``data_error`` (random simulation, not a proof); the revision netlist is proved against the patched RTL; no proof of the frozen RTL against the patched RTL
   * - E5
     - none
     - A held ``CTRL``, ``ERROR`` or ``ABORT`` write followed by a read-only write. Cycle 0: the command write's address is sampled. From cycle 1: its data phase is held with ``ahb_hreadyout`` low while the crossing is busy. The read-only address waits on the bus, and ``data_error`` keeps the held write's 0 because it loads only when ``ahb_hready`` is high. Cycle k: the held write ends with OKAY, its command is sent, and the read-only address is sampled with ``data_error`` set. Cycle k+1: ``ahb_hreadyout`` is low and ``ahb_hresp`` high. Cycle k+2: both are high. The read-only write takes no wait state for the handshake and sets no ``SYNC_BUSY``.
     - none
     - ``+test=ahb_regs``, check ``read_only_write_held``; model test ``test_read_only_write_behind_a_held_write_gets_its_own_error_response``
   * - E6
     - none
     - A read-only write followed by a held write. The command write's address is sampled in the second ERROR cycle, when ``ahb_hreadyout`` is high. It is then held only if the previous command is still in the crossing, because the read-only write sends nothing. The test's sequence (``CTRL`` 1, ``CTRL`` 3, ``DROPPED``, ``CTRL`` 2, ``STATUS``, read ``CTRL``) has this case at its fourth transfer and checks that ``CTRL`` reads 2. A manager that drives IDLE during the ERROR response cancels the next transfer. That is the base's logic for a bad size and is not exercised by the new tests.
     - none
     - ``+test=ahb_regs``, check ``read_only_write_held``; cancellation: none in the patch
   * - E7
     - medium
     - A read-only write in the first cycle after ``hresetn`` rises. The model patch now holds ``ahb_hreadyout`` low with ``ahb_hresp`` low while the fabric side is in reset, and then gives the two-cycle ERROR. This also changes the model for a bad size or offset, which the base model answered during the reset wait. The RTL patch does not touch the response logic. So either the base model disagreed with the base RTL, or the revision RTL does not do what the model and interface say. ``expect_read_only_error`` with waits allowed accepts one wait state as well as any larger number, and it checks the response only at the end. It would therefore pass either behaviour, and also an ``ahb_hresp`` that is high during the reset wait states.
     - Decide which behaviour the base RTL has, using a bad-size write in the first cycle after ``hresetn`` on the base. State any base model fix as such in the ECO section. In the check, require at least two wait states, ``ahb_hresp`` low in every cycle but the last two, and the two-cycle ERROR at the end.
     - open: not changed in this release
   * - E8
     - low
     - A reset of either domain during an ERROR response or a held write. ``rst_n`` alone has no effect, because the response is decided in the address phase on the fabric side. A held command write completes because the core half acknowledges in reset. If ``hresetn`` falls during the first ERROR cycle, ``ahb_hreadyout`` goes high at once (stated), but ``ahb_hresp`` during ``hresetn`` is not stated, and it can read high with ``ahb_hreadyout`` high until the next edge. The base has the same case for a bad size, but the revision makes ERROR responses routine. Not tested: a read-only write during ``rst_n``, or one behind a command write that is held in the first cycles after either reset (``SYNC_BUSY`` is set then).
     - State ``ahb_hresp`` while ``hresetn`` is low in the interface. Add the two missing sequences to ``core_reset`` and ``fabric_reset``.
     - the interface states ``ahb_hresp`` low from the moment ``hresetn`` falls; open: the two sequences are not in the testbench
   * - E9
     - low
     - Mutants that the new named checks do not kill directly. (a) ``ahb_hwrite`` dropped from the decode: reads of the five read-only registers get ERROR. The patch adds no check that such a read gets OKAY, so the mutant dies only if ``reg_read`` fails on ERROR, which the patch does not show. (b) ``CTRL``, ``ERROR`` or ``ABORT`` decoded as read-only: this dies only through unnamed checks (``fail`` in the held sequence, the ``ERROR`` compare after a clear, the abort runs). Every compare-width mutant of the saturation term holds below 0xFFFF and is killed by ``dropped_saturates``.
     - Add a named check: an OKAY response on a read of each read-only register and on a write to ``CTRL``, ``ERROR`` and ``ABORT``, made with the revision's decode.
     - open: no named OKAY check; the drawn mutants of the revision were all caught (30 of 30, 20 of 20)
   * - E10
     - low
     - ``DRAINED`` keeps its wrap. The patch does not touch ``sru_drain``, and the revision netlist is proved against the patched RTL, so the wrap is kept by construction. No simulation reaches it, because 65,536 tiles take at least 16,777,216 cycles. A mutant of the counter's width survives in the base and the revision alike. The model patch removes the only wrap test that it shows (``DROPPED``'s), and no ``DRAINED`` wrap test is visible.
     - Add a model test that ``DRAINED`` goes from 0xFFFF to 0. Keep the RTL wrap to the equivalence proof.
     - open: revision equivalence only
   * - E11
     - medium
     - Metal-only feasibility of the saturation with the planned types. The scan flip-flop has only QN, as the interface and the spare plan both say. If the netlist stores ``dropped_count`` true, the register gives ``!count``. A NAND4 and NOR4 tree on QN then detects 0x0000, not 0xFFFF. An all-ones compare then needs a NOR tree first (four NOR4 and a NAND4), but a cluster has two NOR4, two NOR3 and two NOR2 in all. One mapping that fits one cluster is NOR4 x2, NOR3 x2, NOR2, NAND3, OAI21 and NAND2 x2 (the last NAND2 rebuilds the enable with ``rst_n``). It spends both changes' NOR gates and NAND2s in that cluster and runs four levels instead of the plan's three. If the bits are stored inverted, the planned set maps in seven gates (NAND4 x4, NOR4, INV, OAI21). The read-only decode maps in four gates of the south cluster: ``NAND2(a3, a4)``, ``NAND2(a2, that)``, ``AOI21(hwrite, that, address_error)`` and INV. Nothing else in the revision needs a flip-flop or a non-metal change.
     - Read the stored polarity of ``dropped_count`` from the base netlist before mapping. In the plan, state the polarity that the compare set assumes, and list the NOR-first set for QN-only registers, or give each cluster enough NOR4 and INV for it.
     - make eco maps the logic from the base netlist as stored, polarity included (two NOR4, four NAND2, INV, AOI21, OAI21, OAI22 on release 1.7's base trial), and the mapping is checked against the new logic on every input value
   * - E12
     - low
     - Timing of the new enable. The plan's 300 ps figure is for three NAND2xp5-like levels that end at a flip-flop. This path can be four to five levels, starting with NOR4xp25 with four series p-devices driving a wire of up to R. It ends at a clock-gate enable, which is checked earlier than a flip-flop by the gated subtree's delay. The new compare also loads the 16 QN nets of the incrementer. ``drop`` gains an OAI21 and a wire to the cluster, and ``drop`` comes from the issue logic, which was the tight region in the earlier review.
     - Time the revision at SS with extracted parasitics on the ECO database. Put ``drop`` on the gate nearest the clock-gate enable.
     - the changed-path timing (``make eco-timing``) and the revision's sign-off timing at SS, TT and FF
   * - E13
     - medium
     - A spare that the mapping needs but that the region lacks within R. The plan forbids a spare farther than R, but it says neither what the mapping does then (substitute an equivalent from the same cluster, or stop), nor which check measures the distance of the spares taken. It also says that ``BUFx4f`` drives a longer wire, which reads as a way round R. As written, a farther spare that still meets timing passes without notice, and a missing type fails in whatever way the mapping tool fails. E11 is such a case if a second change has already taken the NOR gates of the cluster nearest ``dropped_count``. Also, the spares are ``dont_touch`` and each routed stage stops if one has changed, so the revision's own route would stop unless the spares that it takes are exempted.
     - The mapping stops with a message that names the cell, its type, its place and the nearest spare when no free spare of the type lies within 45 um, and the ECO record lists each spare taken with its distance. Spares are dont_touch in the base only, so the revision's route does not stop on them.
     - ``tests/test_eco_map.py`` (a case with no spare in reach fails); the ECO record's spare table
   * - E14
     - medium
     - The plan's premise is "one change of a few register fields", but its counts cover one 16-bit compare a change, two changes a cluster, and a net bound (114) that moves the inputs of one field. A change of three 16-bit fields needs 12 NAND4 and 3 NOR4, against 8 and 2 in a cluster. The coverage rule puts only one cluster within R of a register, so no second cluster is sure to be in reach. A change that moves the inputs of three fields also passes the bound, which allows 16 moved inputs. This revision fits: by the mappings in E11 it takes one cluster on ``clk`` and one in the south, and about 60 rerouted nets against 228.
     - Restate the premise as one field a change, or size clusters and the net bound for the number of fields meant. Derive ``nets_rerouted`` for the revision from its actual mapping.
     - the revision's sign-off ``nets_rerouted`` goal of 270; cluster counts for several fields per change: open
