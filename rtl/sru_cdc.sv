// Control and status crossings

module sru_cdc (
  input  logic        scan_en,

  // Fabric side
  input  logic        hclk,
  input  logic        fabric_link_rst_n,
  input  logic        core_rst_hclk_n,
  input  logic        command_write,
  input  logic [1:0]  command_ctrl,
  input  logic [1:0]  command_abort,
  input  logic [3:0]  command_error_clear,
  output logic        command_ready,
  output logic        sync_busy,
  output logic        fabric_status_valid,
  output logic        fabric_a_fill,
  output logic        fabric_a_drain,
  output logic        fabric_b_fill,
  output logic        fabric_b_drain,
  output logic        fabric_queue_empty,
  output logic [3:0]  fabric_error,
  output logic [15:0] fabric_error_tag,
  output logic        fabric_error_tag_valid,
  output logic [15:0] fabric_drained,
  output logic [15:0] fabric_dropped,

  // Core side
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        core_link_rst_n,
  output logic        cfg_valid,
  output logic        cfg_ingress_enable,
  output logic        cfg_egress_enable,
  output logic [1:0]  cmd_abort,
  output logic [3:0]  cmd_error_clear,
  input  logic        status_a_fill,
  input  logic        status_a_drain,
  input  logic        status_b_fill,
  input  logic        status_b_drain,
  input  logic        status_queue_empty,
  input  logic [3:0]  status_error,
  input  logic [15:0] status_error_tag,
  input  logic        status_error_tag_valid,
  input  logic [15:0] status_drained,
  input  logic [15:0] status_dropped
);

  localparam int COMMAND_BITS = 9;
  localparam int STATUS_BITS = 58;

  logic [COMMAND_BITS-1:0] command_hold;
  logic [COMMAND_BITS-1:0] command_capture;
  logic                    command_request;
  logic                    command_ack;
  logic                    command_request_sync;
  logic                    command_ack_sync;
  logic                    ctrl_resend;
  logic                    command_send;
  logic                    command_take;
  logic                    capture_valid;
  logic                    capture_phase;
  logic                    command_apply;
  logic [2:0]              command_flush_count;
  logic                    command_flushed;

  logic [STATUS_BITS-1:0]  status_word;
  logic [STATUS_BITS-1:0]  status_hold;
  logic                    status_request;
  logic                    status_ack;
  logic                    status_request_sync;
  logic                    status_ack_sync;
  logic                    status_sample;
  logic                    status_take;
  logic                    fabric_edge_toggle;
  logic                    fabric_edge_sync;
  logic                    fabric_edge_seen;
  logic [2:0]              status_flush_count;
  logic                    status_flushed;

  // Commands, fabric half

  // Wait after reset until earlier toggles have crossed both ways
  // The reset returns command_request to 0 while earlier toggles, and the 0
  // itself, are still on their way through the core half, which acknowledges
  // them even in reset. The copy of rst_n arrives a few hclk edges late, so a
  // toggle sent in those edges is acknowledged as well. The 0 passes
  // u_command_request_sync and command_ack in four clk edges, which take less
  // than three hclk periods while the hclk period is more than 1.4 times the
  // clk period, and u_command_ack_sync in three hclk edges more. Six edges
  // out of reset cover both, and until then command_ack_sync can still show
  // the acknowledge of a toggle that is gone.
  always_ff @(posedge hclk) begin
    if (!fabric_link_rst_n) begin
      command_flush_count <= 3'd0;
    end else if (!command_flushed) begin
      command_flush_count <= command_flush_count + 3'd1;
    end
  end

  assign command_flushed = command_flush_count[2] & command_flush_count[1];

  // Load a command when the handshake is idle
  // Every command carries CTRL, so any write also serves as the resend of
  // CTRL that is owed after either reset. The abort and clear bits are 0 in a
  // cycle without a write to ABORT or ERROR. The top bit is the value that the
  // request toggle takes with this command.
  assign command_ready = fabric_link_rst_n & command_flushed & (command_request == command_ack_sync);
  assign command_send = command_ready & (command_write | ctrl_resend);

  logic command_hold_clk;

  sru_clock_gate u_command_hold_gate (
    .clk         (hclk),
    .enable      (command_send),
    .test_enable (scan_en),
    .gated_clk   (command_hold_clk)
  );

  always_ff @(posedge command_hold_clk) begin
    command_hold <= {~command_request, command_ctrl, command_abort, command_error_clear};
  end

  always_ff @(posedge hclk) begin
    if (!fabric_link_rst_n) begin
      command_request <= 1'b0;
      ctrl_resend <= 1'b1;
    end else if (command_send) begin
      command_request <= ~command_request;
      ctrl_resend <= 1'b0;
    end
  end

  sru_sync u_command_ack_sync (
    .clk (hclk),
    .d   (command_ack),
    .q   (command_ack_sync)
  );

  // Report a command in flight, or CTRL owed to a core out of reset
  assign sync_busy = (command_request != command_ack_sync) | (ctrl_resend & core_rst_hclk_n);

  // Commands, core half

  sru_sync u_command_request_sync (
    .clk (clk),
    .d   (command_request),
    .q   (command_request_sync)
  );

  // Acknowledge every toggle, and take it only out of reset
  // The acknowledge follows the request in reset as well, so a request that
  // arrives while this half is in reset is dropped and the fabric half does
  // not wait for it.
  always_ff @(posedge clk) begin
    command_ack <= command_request_sync;
  end

  assign command_take = core_link_rst_n & (command_request_sync != command_ack);

  logic command_capture_clk;

  sru_clock_gate u_command_capture_gate (
    .clk         (clk),
    .enable      (command_take),
    .test_enable (scan_en),
    .gated_clk   (command_capture_clk)
  );

  always_ff @(posedge command_capture_clk) begin
    command_capture <= command_hold;
    capture_phase <= command_request_sync;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= command_take;
    end
  end

  // Apply a command only if it belongs to the toggle that was taken
  // A reset of the fabric half returns the request toggle to 0. If the core
  // half sees that move before its own reset arrives, the held command is the
  // last one, whose top bit is 1, and it is not applied a second time.
  assign command_apply = capture_valid & (command_capture[8] == capture_phase);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cfg_valid <= 1'b0;
      cfg_ingress_enable <= 1'b0;
      cfg_egress_enable <= 1'b0;
    end else if (command_apply) begin
      cfg_valid <= 1'b1;
      cfg_ingress_enable <= command_capture[6];
      cfg_egress_enable <= command_capture[7];
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cmd_abort <= 2'b00;
      cmd_error_clear <= 4'b0000;
    end else if (command_apply) begin
      cmd_abort <= command_capture[5:4];
      cmd_error_clear <= command_capture[3:0];
    end else begin
      cmd_abort <= 2'b00;
      cmd_error_clear <= 4'b0000;
    end
  end

  // Status, core half

  assign status_word = {
    status_dropped,
    status_drained,
    status_error_tag_valid,
    status_error_tag,
    status_error,
    status_queue_empty,
    status_b_drain,
    status_b_fill,
    status_a_drain,
    status_a_fill
  };

  sru_sync u_status_ack_sync (
    .clk (clk),
    .d   (status_ack),
    .q   (status_ack_sync)
  );

  // Toggle at every fabric clock edge out of reset
  always_ff @(posedge hclk) begin
    if (!fabric_link_rst_n) begin
      fabric_edge_toggle <= 1'b0;
    end else begin
      fabric_edge_toggle <= ~fabric_edge_toggle;
    end
  end

  sru_sync u_fabric_edge_sync (
    .clk (clk),
    .d   (fabric_edge_toggle),
    .q   (fabric_edge_sync)
  );

  always_ff @(posedge clk) begin
    fabric_edge_seen <= fabric_edge_sync;
  end

  // Wait after reset until earlier toggles have crossed both ways
  // The reset returns status_request to 0 while earlier toggles, and the 0
  // itself, are still on their way through the fabric half, which
  // acknowledges them even in reset. The copy of hresetn arrives two clk
  // edges late, so a toggle made in those edges can become a short pulse that
  // the fabric half still acknowledges and may copy. status_hold does not
  // change meanwhile, so such a copy is whole. Each count is a fabric edge seen
  // after this half's reset, and at most two of them can come before the
  // reset took hold, because two clk periods are shorter than two hclk
  // periods. The other four take the 0 through u_status_request_sync and
  // status_ack, and the count sees the last of them two clk edges after
  // u_status_ack_sync has taken the acknowledge that follows it. The
  // acknowledge is therefore 0 and stays 0 when the count ends.
  always_ff @(posedge clk) begin
    if (!core_link_rst_n) begin
      status_flush_count <= 3'd0;
    end else if (!status_flushed && fabric_edge_sync != fabric_edge_seen) begin
      status_flush_count <= status_flush_count + 3'd1;
    end
  end

  assign status_flushed = status_flush_count[2] & status_flush_count[1];

  // Sample the status each time the previous word has been taken
  assign status_sample = core_link_rst_n & status_flushed & (status_request == status_ack_sync);

  logic status_hold_clk;

  sru_clock_gate u_status_hold_gate (
    .clk         (clk),
    .enable      (status_sample),
    .test_enable (scan_en),
    .gated_clk   (status_hold_clk)
  );

  always_ff @(posedge status_hold_clk) begin
    status_hold <= status_word;
  end

  always_ff @(posedge clk) begin
    if (!core_link_rst_n) begin
      status_request <= 1'b0;
    end else if (status_sample) begin
      status_request <= ~status_request;
    end
  end

  // Status, fabric half

  sru_sync u_status_request_sync (
    .clk (hclk),
    .d   (status_request),
    .q   (status_request_sync)
  );

  // Acknowledge every word, and copy it only out of reset
  always_ff @(posedge hclk) begin
    status_ack <= status_request_sync;
  end

  assign status_take = fabric_link_rst_n & (status_request_sync != status_ack);

  // Show the core's reset state until a word arrives
  logic fabric_status_clk;

  sru_clock_gate u_fabric_status_gate (
    .clk         (hclk),
    .enable      (status_take || !fabric_link_rst_n),
    .test_enable (scan_en),
    .gated_clk   (fabric_status_clk)
  );

  always_ff @(posedge fabric_status_clk) begin
    if (!fabric_link_rst_n) begin
      fabric_status_valid <= 1'b0;
      fabric_a_fill <= 1'b0;
      fabric_a_drain <= 1'b0;
      fabric_b_fill <= 1'b0;
      fabric_b_drain <= 1'b0;
      fabric_queue_empty <= 1'b1;
      fabric_error <= 4'b0000;
      fabric_error_tag <= 16'h0000;
      fabric_error_tag_valid <= 1'b0;
      fabric_drained <= 16'h0000;
      fabric_dropped <= 16'h0000;
    end else begin
      fabric_status_valid <= 1'b1;
      fabric_a_fill <= status_hold[0];
      fabric_a_drain <= status_hold[1];
      fabric_b_fill <= status_hold[2];
      fabric_b_drain <= status_hold[3];
      fabric_queue_empty <= status_hold[4];
      fabric_error <= status_hold[8:5];
      fabric_error_tag <= status_hold[24:9];
      fabric_error_tag_valid <= status_hold[25];
      fabric_drained <= status_hold[41:26];
      fabric_dropped <= status_hold[57:42];
    end
  end

endmodule
