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
     - The new context is held and opens a cycle after the old one closes.
       Landed counts belong to the row group and restart at its release. The
       beat that would close the new tile waits until the tile holds the
       context.
     - ``make model`` (fails with the held context or the closing-beat wait
       taken out); ``back_to_back`` (two back-to-back spills, with
       ``out_ready`` high and held, fail a copy that loses the held
       context); ``test_closing_beat_waits_for_its_own_drain_context``. In
       this RTL the closing beat can never reach the head while the old tile's
       last row group is read, so a copy without that wait passes every run;
       the wait is shown by the model alone
   * - D7
     - high
     - The drain sees an abort a cycle late, reads on and reports a row group
       read. The issue point would count that report for the next tile in the
       buffer and release a row group that has not been read. Found by the
       ownership model.
     - From ``drain_done`` or an abort until ``drain_groups_read`` reads 0
       again, the issue point takes it as 0. The drain ignores the buffer
       until it has seen ``drain_open`` low.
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
