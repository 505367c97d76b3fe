// Handshake reset testbench

`timescale 1ns/1ps

module handshake_reset_tb #(
  parameter int HCLK_PERIOD_PS = 2000,
  parameter int RESETS = 60
);

  localparam real CLK_PERIOD_NS = 0.903;
  localparam real HCLK_PERIOD_NS = HCLK_PERIOD_PS / 1000.0;
  localparam real BOTH_PERIODS_NS = CLK_PERIOD_NS + HCLK_PERIOD_NS;

  // A synchronized toggle is copied two receiving periods after its word was
  // loaded at the earliest, and a round trip takes at most four periods of
  // each clock.
  localparam real HOLD_SETTLE_NS = 2.0 * HCLK_PERIOD_NS;
  localparam real COMMAND_SETTLE_NS = 2.0 * CLK_PERIOD_NS;
  localparam real MIN_GAP_NS = 2.0 * HCLK_PERIOD_NS + CLK_PERIOD_NS;
  localparam real MAX_GAP_NS = 4.0 * BOTH_PERIODS_NS;
  localparam real RESTART_NS = 20.0 * HCLK_PERIOD_NS + 8.0 * CLK_PERIOD_NS;
  localparam real WATCHDOG_NS = 2.0e6;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  logic core_rst_n;
  logic fabric_rst_n;
  logic core_rst_hclk_n;
  logic core_link_rst_n;
  logic fabric_link_rst_n;

  logic        command_write = 1'b0;
  logic [1:0]  command_ctrl = 2'b11;
  logic [1:0]  command_abort = 2'b00;
  logic [3:0]  command_error_clear = 4'b0000;
  logic        command_ready;
  logic        sync_busy;
  logic        fabric_status_valid;
  logic [9:0]  fabric_flags;
  logic [15:0] fabric_error_tag;
  logic [15:0] fabric_drained;
  logic [15:0] fabric_dropped;
  logic        cfg_valid;
  logic        cfg_ingress_enable;
  logic        cfg_egress_enable;
  logic [1:0]  cmd_abort;
  logic [3:0]  cmd_error_clear;

  // Status word that changes at every clk edge
  logic [57:0] status_word = '0;

  always @(posedge clk) begin
    status_word <= status_word + 58'h0_0001_0001_0001;
  end

  sru_resets u_resets (
    .clk               (clk),
    .hclk              (hclk),
    .rst_n             (rst_n),
    .hresetn           (hresetn),
    .test_mode         (1'b0),
    .core_rst_n        (core_rst_n),
    .fabric_rst_n      (fabric_rst_n),
    .core_rst_hclk_n   (core_rst_hclk_n),
    .core_link_rst_n   (core_link_rst_n),
    .fabric_link_rst_n (fabric_link_rst_n)
  );

  sru_cdc u_cdc (
    .scan_en                (1'b0),
    .hclk                   (hclk),
    .fabric_link_rst_n      (fabric_link_rst_n),
    .core_rst_hclk_n        (core_rst_hclk_n),
    .command_write          (command_write),
    .command_ctrl           (command_ctrl),
    .command_abort          (command_abort),
    .command_error_clear    (command_error_clear),
    .command_ready          (command_ready),
    .sync_busy              (sync_busy),
    .fabric_status_valid    (fabric_status_valid),
    .fabric_a_fill          (fabric_flags[0]),
    .fabric_a_drain         (fabric_flags[1]),
    .fabric_b_fill          (fabric_flags[2]),
    .fabric_b_drain         (fabric_flags[3]),
    .fabric_queue_empty     (fabric_flags[4]),
    .fabric_error           (fabric_flags[8:5]),
    .fabric_error_tag       (fabric_error_tag),
    .fabric_error_tag_valid (fabric_flags[9]),
    .fabric_drained         (fabric_drained),
    .fabric_dropped         (fabric_dropped),
    .clk                    (clk),
    .core_rst_n             (core_rst_n),
    .core_link_rst_n        (core_link_rst_n),
    .cfg_valid              (cfg_valid),
    .cfg_ingress_enable     (cfg_ingress_enable),
    .cfg_egress_enable      (cfg_egress_enable),
    .cmd_abort              (cmd_abort),
    .cmd_error_clear        (cmd_error_clear),
    .status_a_fill          (status_word[0]),
    .status_a_drain         (status_word[1]),
    .status_b_fill          (status_word[2]),
    .status_b_drain         (status_word[3]),
    .status_queue_empty     (status_word[4]),
    .status_error           (status_word[8:5]),
    .status_error_tag       (status_word[24:9]),
    .status_error_tag_valid (status_word[25]),
    .status_drained         (status_word[41:26]),
    .status_dropped         (status_word[57:42])
  );

  // Clocks
  // Edges are placed from absolute time, so that the periods do not round to
  // the time precision. hclk starts at a random phase of clk.
  int unsigned hclk_phase_ps;

  initial begin
    real edge_ns;
    edge_ns = 0.0;
    forever begin
      edge_ns = edge_ns + CLK_PERIOD_NS / 2.0;
      #(edge_ns - $realtime);
      clk = ~clk;
    end
  end

  initial begin
    real edge_ns;
    hclk_phase_ps = $urandom_range(HCLK_PERIOD_PS - 1, 0);
    edge_ns = hclk_phase_ps / 1000.0;
    forever begin
      #(edge_ns - $realtime);
      hclk = ~hclk;
      edge_ns = edge_ns + HCLK_PERIOD_NS / 2.0;
    end
  end

  // Failures
  int failures = 0;
  int checks = 0;
  bit checking = 1'b0;

  task automatic fail(string message);
    failures++;
    $display("handshake-reset: FAIL at %0.3f ns: %s", $realtime, message);
    $error("%s", message);
    if (failures >= 12) begin
      $display("handshake-reset: FAIL, stopped after %0d failures", failures);
      $finish;
    end
  endtask

  // Resets seen by the checks
  // A reset can return a toggle to 0 before it has crossed, so for a while
  // after each reset more than one change may travel round a handshake.
  realtime last_release = 0.0;
  bit any_reset;

  assign any_reset = !rst_n || !hresetn;

  always @(posedge rst_n or posedge hresetn) begin
    if (rst_n && hresetn)
      last_release = $realtime;
  end

  function automatic bit settled();
    return checking && !any_reset && ($realtime - last_release >= RESTART_NS);
  endfunction

  // Values of each handshake from its request toggle to the acknowledge
  // that comes back to the sender
  function automatic logic [5:0] status_ring();
    return {u_cdc.status_request,
            u_cdc.u_status_request_sync.first_stage,
            u_cdc.u_status_request_sync.second_stage,
            u_cdc.status_ack,
            u_cdc.u_status_ack_sync.first_stage,
            u_cdc.u_status_ack_sync.second_stage};
  endfunction

  function automatic logic [5:0] command_ring();
    return {u_cdc.command_request,
            u_cdc.u_command_request_sync.first_stage,
            u_cdc.u_command_request_sync.second_stage,
            u_cdc.command_ack,
            u_cdc.u_command_ack_sync.first_stage,
            u_cdc.u_command_ack_sync.second_stage};
  endfunction

  function automatic int changes_in_flight(logic [5:0] ring);
    int count = 0;
    for (int stage = 0; stage < 5; stage++)
      if (ring[stage] !== ring[stage + 1])
        count++;
    return count;
  endfunction

  function automatic bit idle(logic [5:0] ring);
    return ring == 6'b000000 || ring == 6'b111111;
  endfunction

  // Loads of the held words
  realtime status_loaded = 0.0;
  realtime command_loaded = 0.0;
  logic [57:0] status_hold_before;
  logic [5:0] status_ring_before;
  int status_loads = 0;
  int command_loads = 0;

  always @(u_cdc.status_hold) begin
    status_loaded = $realtime;
  end

  // Check the status loads at each clk edge, with the values before it
  always @(posedge clk) begin
    if (checking && u_cdc.status_hold !== status_hold_before) begin
      checks++;
      status_loads++;
      if (!idle(status_ring_before))
        fail($sformatf("status_hold loaded with a toggle in flight (request to acknowledge %b)", status_ring_before));
    end
    status_hold_before = u_cdc.status_hold;
    status_ring_before = status_ring();

    if (settled()) begin
      checks += 2;
      if (changes_in_flight(status_ring()) > 1)
        fail($sformatf("more than one status toggle in flight (%b)", status_ring()));
      if (changes_in_flight(command_ring()) > 1)
        fail($sformatf("more than one command toggle in flight (%b)", command_ring()));
    end

    // Check the core's capture of a command word
    if (checking && u_cdc.command_take === 1'b1) begin
      checks++;
      if ($realtime - command_loaded < COMMAND_SETTLE_NS)
        fail($sformatf("command word captured %0.3f ns after its load", $realtime - command_loaded));
    end
  end

  // Fabric copies of the status word
  realtime last_copy = 0.0;
  int status_copies = 0;
  int quiet_copies = 0;
  realtime quiet_time = 0.0;

  always @(posedge hclk) begin
    if (checking && u_cdc.status_take === 1'b1) begin
      checks++;
      status_copies++;
      if ($realtime - status_loaded < HOLD_SETTLE_NS)
        fail($sformatf("fabric copied a status word %0.3f ns after its load", $realtime - status_loaded));
      if (settled() && $realtime - last_release >= RESTART_NS + MAX_GAP_NS) begin
        checks++;
        quiet_copies++;
        if ($realtime - last_copy < MIN_GAP_NS)
          fail($sformatf("status copies %0.3f ns apart", $realtime - last_copy));
      end
    end
    if (u_cdc.status_take === 1'b1)
      last_copy = $realtime;

    // Check the command loads with the values before the edge
    if (checking && u_cdc.command_send === 1'b1) begin
      checks++;
      command_loads++;
      command_loaded = $realtime;
      if (!idle(command_ring()))
        fail($sformatf("command word loaded with a toggle in flight (request to acknowledge %b)", command_ring()));
    end
  end

  // Both handshakes keep running once the resets are over
  realtime last_send = 0.0;

  always @(posedge hclk) begin
    if (u_cdc.command_send === 1'b1)
      last_send = $realtime;
    if (settled()) begin
      realtime restart;
      checks += 2;
      restart = last_release + RESTART_NS - MAX_GAP_NS;
      if ($realtime - (last_copy > restart ? last_copy : restart) > MAX_GAP_NS)
        fail($sformatf("no status copy for %0.3f ns", $realtime - (last_copy > restart ? last_copy : restart)));
      if ($realtime - (last_send > restart ? last_send : restart) > MAX_GAP_NS)
        fail($sformatf("no command sent for %0.3f ns", $realtime - (last_send > restart ? last_send : restart)));
    end
  end

  always @(posedge clk) begin
    if (settled() && $realtime - last_release >= RESTART_NS + MAX_GAP_NS)
      quiet_time += CLK_PERIOD_NS;
  end

  // Commands on every hclk cycle, with random fields
  always @(posedge hclk) begin
    command_write <= 1'b1;
    command_ctrl <= 2'($urandom);
    command_abort <= 2'($urandom);
    command_error_clear <= 4'($urandom);
  end

  // Reset pulses
  // A short pulse lasts from a fifth of a period to four periods of its
  // domain's clock, a long one 10 to 60 periods. A release in step with
  // hclk follows its rising edge by 50 ps.
  task automatic pulse_length(input real period_ns, input bit long_pulse, output real length_ns);
    if (long_pulse)
      length_ns = period_ns * $urandom_range(60, 10);
    else
      length_ns = period_ns * $urandom_range(400, 20) / 100.0;
  endtask

  task automatic reset_pulse(input bit fabric, input real length_ns, input bit in_step);
    if (fabric) begin
      hresetn = 1'b0;
    end else begin
      rst_n = 1'b0;
    end
    #(length_ns);
    if (in_step) begin
      @(posedge (fabric ? hclk : clk));
      #0.05;
    end
    if (fabric) begin
      hresetn = 1'b1;
    end else begin
      rst_n = 1'b1;
    end
  endtask

  int core_resets = 0;
  int fabric_resets = 0;
  int short_resets = 0;

  initial begin
    #(WATCHDOG_NS);
    $display("handshake-reset: FAIL, watchdog at %0.3f ns", $realtime);
    $fatal(1, "watchdog");
  end

  initial begin
    $display("handshake-reset: clk %0.3f ns, hclk %0.3f ns (%0.2f times), hclk phase %0d ps, %0d resets",
             CLK_PERIOD_NS, HCLK_PERIOD_NS, HCLK_PERIOD_NS / CLK_PERIOD_NS, hclk_phase_ps, RESETS);

    // Power up in both resets, then start checking once both handshakes run
    repeat (20) @(posedge hclk);
    #0.05;
    hresetn = 1'b1;
    #($urandom_range(1000, 0) / 1000.0 * CLK_PERIOD_NS);
    rst_n = 1'b1;
    #(RESTART_NS);
    checking = 1'b1;

    for (int reset = 1; reset <= RESETS; reset++) begin
      int kind;
      bit long_pulse;
      bit in_step;
      real core_ns;
      real fabric_ns;

      // Traffic between resets
      #(RESTART_NS + $urandom_range(400, 150));

      kind = $urandom_range(2, 0);
      long_pulse = $urandom_range(3, 0) == 0;
      in_step = $urandom_range(1, 0);
      pulse_length(CLK_PERIOD_NS, long_pulse, core_ns);
      pulse_length(HCLK_PERIOD_NS, long_pulse, fabric_ns);
      if (!long_pulse)
        short_resets++;

      // Start at a random point of both clocks
      #($urandom_range(9999, 0) / 10000.0 * HCLK_PERIOD_NS);
      case (kind)
        0: begin
          core_resets++;
          reset_pulse(1'b0, core_ns, in_step);
        end
        1: begin
          fabric_resets++;
          reset_pulse(1'b1, fabric_ns, in_step);
        end
        default: begin
          core_resets++;
          fabric_resets++;
          fork
            reset_pulse(1'b0, core_ns, in_step);
            begin
              #($urandom_range(3000, 0) / 1000.0 * CLK_PERIOD_NS);
              reset_pulse(1'b1, fabric_ns, !in_step);
            end
          join
        end
      endcase

      if (reset % 10 == 0)
        $display("handshake-reset: %0d resets at %0.1f ns (%0d core, %0d fabric, %0d short), %0d status copies, %0d command loads, %0d checks, %0d failures",
                 reset, $realtime, core_resets, fabric_resets, short_resets, status_copies, command_loads, checks, failures);
    end

    #($urandom_range(400, 150) * 1.0);
    $display("handshake-reset: %0d status loads, %0d copies (%0d after settling, one per %0.2f ns), %0d command loads",
             status_loads, status_copies, quiet_copies, quiet_copies > 0 ? quiet_time / quiet_copies : 0.0, command_loads);
    if (failures == 0 && checks > 0 && quiet_copies > RESETS && command_loads > RESETS) begin
      $display("handshake-reset: PASS, %0d checks", checks);
    end else begin
      $display("handshake-reset: FAIL, %0d failures in %0d checks", failures, checks);
      $error("handshake checks failed");
    end
    $finish;
  end

endmodule
