// Spill-and-reduce unit

module sru #(
  parameter int LANES = 16
) (
  // core clock and reset
  input  logic         clk,
  input  logic         rst_n,

  // ingress stream
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [511:0] in_data,
  input  logic [15:0]  in_tag,

  // egress stream
  output logic         out_valid,
  input  logic         out_ready,
  output logic [511:0] out_data,
  output logic [15:0]  out_addr,

  // fabric clock and reset
  input  logic         hclk,
  input  logic         hresetn,

  // AHB-Lite subordinate
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  // scan
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  // resets of both domains
  logic core_rst_n;
  logic fabric_rst_n;
  logic core_rst_hclk_n;
  logic core_link_rst_n;
  logic fabric_link_rst_n;

  sru_resets u_resets (
    .clk               (clk),
    .hclk              (hclk),
    .rst_n             (rst_n),
    .hresetn           (hresetn),
    .test_mode         (test_mode),
    .core_rst_n        (core_rst_n),
    .fabric_rst_n      (fabric_rst_n),
    .core_rst_hclk_n   (core_rst_hclk_n),
    .core_link_rst_n   (core_link_rst_n),
    .fabric_link_rst_n (fabric_link_rst_n)
  );

  // registers
  logic        command_write;
  logic [1:0]  command_ctrl;
  logic [1:0]  command_abort;
  logic [3:0]  command_error_clear;
  logic        command_ready;
  logic        sync_busy;
  logic        fabric_status_valid;
  logic        fabric_a_fill;
  logic        fabric_a_drain;
  logic        fabric_b_fill;
  logic        fabric_b_drain;
  logic        fabric_queue_empty;
  logic [3:0]  fabric_error;
  logic [15:0] fabric_error_tag;
  logic        fabric_error_tag_valid;
  logic [15:0] fabric_drained;
  logic [15:0] fabric_dropped;

  sru_ahb_regs #(
    .LANES (LANES)
  ) u_regs (
    .hclk                   (hclk),
    .hresetn                (hresetn),
    .fabric_rst_n           (fabric_rst_n),
    .core_rst_hclk_n        (core_rst_hclk_n),
    .ahb_hsel               (ahb_hsel),
    .ahb_haddr              (ahb_haddr),
    .ahb_htrans             (ahb_htrans),
    .ahb_hwrite             (ahb_hwrite),
    .ahb_hsize              (ahb_hsize),
    .ahb_hwdata             (ahb_hwdata),
    .ahb_hready             (ahb_hready),
    .ahb_hreadyout          (ahb_hreadyout),
    .ahb_hrdata             (ahb_hrdata),
    .ahb_hresp              (ahb_hresp),
    .command_write          (command_write),
    .command_ctrl           (command_ctrl),
    .command_abort          (command_abort),
    .command_error_clear    (command_error_clear),
    .command_ready          (command_ready),
    .sync_busy              (sync_busy),
    .fabric_status_valid    (fabric_status_valid),
    .fabric_a_fill          (fabric_a_fill),
    .fabric_a_drain         (fabric_a_drain),
    .fabric_b_fill          (fabric_b_fill),
    .fabric_b_drain         (fabric_b_drain),
    .fabric_queue_empty     (fabric_queue_empty),
    .fabric_error           (fabric_error),
    .fabric_error_tag       (fabric_error_tag),
    .fabric_error_tag_valid (fabric_error_tag_valid),
    .fabric_drained         (fabric_drained),
    .fabric_dropped         (fabric_dropped)
  );

  // crossings between hclk and clk
  logic        cfg_valid;
  logic        cfg_ingress_enable;
  logic        cfg_egress_enable;
  logic [1:0]  cmd_abort;
  logic [3:0]  cmd_error_clear;
  logic [1:0]  status_fill;
  logic [1:0]  status_drain;
  logic        status_queue_empty;
  logic [3:0]  error_flags;
  logic [15:0] error_tag;
  logic        error_tag_valid;
  logic [15:0] dropped_count;
  logic [15:0] drained_count;

  sru_cdc u_cdc (
    .scan_en                (scan_en),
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
    .fabric_a_fill          (fabric_a_fill),
    .fabric_a_drain         (fabric_a_drain),
    .fabric_b_fill          (fabric_b_fill),
    .fabric_b_drain         (fabric_b_drain),
    .fabric_queue_empty     (fabric_queue_empty),
    .fabric_error           (fabric_error),
    .fabric_error_tag       (fabric_error_tag),
    .fabric_error_tag_valid (fabric_error_tag_valid),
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
    .status_a_fill          (status_fill[0]),
    .status_a_drain         (status_drain[0]),
    .status_b_fill          (status_fill[1]),
    .status_b_drain         (status_drain[1]),
    .status_queue_empty     (status_queue_empty),
    .status_error           (error_flags),
    .status_error_tag       (error_tag),
    .status_error_tag_valid (error_tag_valid),
    .status_drained         (drained_count),
    .status_dropped         (dropped_count)
  );

  // fragment ingress and issue point
  logic            ingress_ready;
  logic            issue_valid;
  logic [511:0]    issue_data;
  logic            issue_op;
  logic            issue_buffer;
  logic            issue_last;
  logic [7:0]      issue_beat;
  logic [1:0]      issue_forward;
  logic            landed_valid;
  logic            landed_buffer;
  logic            landed_last;
  logic [1:0]      landed_group;
  logic [1:0]      drain_open;
  logic [1:0]      drain_closed;
  logic [1:0][3:0] drain_tile;
  logic [1:0]      drain_format;
  logic [1:0][3:0] drain_ready;
  logic [1:0]      drain_abort;
  logic [1:0][2:0] drain_groups_read;
  logic [1:0]      drain_done;
  logic [1:0]      held_ready;
  logic [1:0][3:0] held_tile;
  logic [1:0]      held_format;

  sru_ingress u_ingress (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .in_valid           (in_valid),
    .in_ready           (ingress_ready),
    .in_data            (in_data),
    .in_tag             (in_tag),
    .cfg_ingress_enable (cfg_ingress_enable && cfg_valid),
    .cmd_abort          (cmd_abort),
    .cmd_error_clear    (cmd_error_clear),
    .error_flags        (error_flags),
    .error_tag          (error_tag),
    .error_tag_valid    (error_tag_valid),
    .dropped_count      (dropped_count),
    .status_fill        (status_fill),
    .status_drain       (status_drain),
    .status_queue_empty (status_queue_empty),
    .issue_valid        (issue_valid),
    .issue_data         (issue_data),
    .issue_op           (issue_op),
    .issue_buffer       (issue_buffer),
    .issue_last         (issue_last),
    .issue_beat         (issue_beat),
    .issue_forward      (issue_forward),
    .landed_valid       (landed_valid),
    .landed_buffer      (landed_buffer),
    .landed_last        (landed_last),
    .landed_group       (landed_group),
    .drain_open         (drain_open),
    .drain_closed       (drain_closed),
    .drain_tile         (drain_tile),
    .drain_format       (drain_format),
    .drain_ready        (drain_ready),
    .drain_abort        (drain_abort),
    .drain_groups_read  (drain_groups_read),
    .drain_done         (drain_done),
    .held_ready         (held_ready),
    .held_tile          (held_tile),
    .held_format        (held_format)
  );

  // in_ready falls with rst_n, ahead of the synchronous clear
  assign in_ready = ingress_ready && core_rst_n;

  // lane-to-bank crossbar
  logic              entry_valid;
  logic              entry_op;
  logic              entry_buffer;
  logic              entry_last;
  logic [1:0]        entry_group;
  logic              entry_half;
  logic [1:0]        entry_forward;
  logic [15:0][31:0] entry_element;
  logic [15:0][6:0]  entry_word;

  sru_xbar_l2b u_xbar_l2b (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .issue_valid   (issue_valid),
    .issue_data    (issue_data),
    .issue_op      (issue_op),
    .issue_buffer  (issue_buffer),
    .issue_last    (issue_last),
    .issue_beat    (issue_beat),
    .issue_forward (issue_forward),
    .entry_valid   (entry_valid),
    .entry_op      (entry_op),
    .entry_buffer  (entry_buffer),
    .entry_last    (entry_last),
    .entry_group   (entry_group),
    .entry_half    (entry_half),
    .entry_forward (entry_forward),
    .entry_element (entry_element),
    .entry_word    (entry_word)
  );

  // bank slices: adder lane beside its bank
  logic [15:0]          bank_read;
  logic                 bank_read_buffer;
  logic [111:0]         bank_read_word;
  logic [1023:0]        bank_read_data;
  logic [15:0]          lane_write_last;
  logic [15:0][1:0]     lane_write_group;
  logic [15:0]          lane_write;
  logic [15:0]          lane_write_buffer;

  for (genvar bank = 0; bank < 16; bank++) begin : g_slice
    logic        lane_read;
    logic        lane_read_buffer;
    logic [6:0]  lane_read_word;
    logic [63:0] lane_read_data;
    logic [6:0]  lane_write_word;
    logic [63:0] lane_write_data;
    logic [63:0] lane_write_mask;

    sru_add_lane #(
      .REPORT_WRITES (bank == 0)
    ) u_lane (
      .clk               (clk),
      .rst_n             (core_rst_n),
      .scan_en           (scan_en),
      .entry_valid       (entry_valid),
      .entry_op          (entry_op),
      .entry_buffer      (entry_buffer),
      .entry_last        (entry_last),
      .entry_group       (entry_group),
      .entry_half        (entry_half),
      .entry_forward     (entry_forward),
      .entry_element     (entry_element[bank]),
      .entry_word        (entry_word[bank]),
      .lane_read         (lane_read),
      .lane_read_buffer  (lane_read_buffer),
      .lane_read_word    (lane_read_word),
      .lane_read_data    (lane_read_data),
      .lane_write        (lane_write[bank]),
      .lane_write_buffer (lane_write_buffer[bank]),
      .lane_write_word   (lane_write_word),
      .lane_write_data   (lane_write_data),
      .lane_write_mask   (lane_write_mask),
      .write_last        (lane_write_last[bank]),
      .write_group       (lane_write_group[bank])
    );

    sru_bank u_bank (
      .clk               (clk),
      .rst_n             (core_rst_n),
      .scan_en           (scan_en),
      .lane_read         (lane_read),
      .lane_read_buffer  (lane_read_buffer),
      .lane_read_word    (lane_read_word),
      .lane_read_data    (lane_read_data),
      .lane_write        (lane_write[bank]),
      .lane_write_buffer (lane_write_buffer[bank]),
      .lane_write_word   (lane_write_word),
      .lane_write_data   (lane_write_data),
      .lane_write_mask   (lane_write_mask),
      .bank_read         (bank_read[bank]),
      .bank_read_buffer  (bank_read_buffer),
      .bank_read_word    (bank_read_word[7 * bank +: 7]),
      .bank_read_data    (bank_read_data[64 * bank +: 64])
    );
  end

  // landed writes, counted from lane 0
  assign landed_valid  = lane_write[0];
  assign landed_buffer = lane_write_buffer[0];
  assign landed_last   = lane_write_last[0];
  assign landed_group  = lane_write_group[0];

  // drain and egress
  logic drain_out_valid;

  sru_drain u_drain (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .cfg_egress_enable   (cfg_egress_enable && cfg_valid),
    .drain_open          (drain_open),
    .drain_closed        (drain_closed),
    .drain_tile_a        (drain_tile[0]),
    .drain_tile_b        (drain_tile[1]),
    .drain_format        (drain_format),
    .drain_ready_a       (drain_ready[0]),
    .drain_ready_b       (drain_ready[1]),
    .drain_abort         (drain_abort),
    .drain_groups_read_a (drain_groups_read[0]),
    .drain_groups_read_b (drain_groups_read[1]),
    .drain_done          (drain_done),
    .held_ready          (held_ready),
    .held_tile_a         (held_tile[0]),
    .held_tile_b         (held_tile[1]),
    .held_format         (held_format),
    .bank_read           (bank_read),
    .bank_read_buffer    (bank_read_buffer),
    .bank_read_word      (bank_read_word),
    .bank_read_data      (bank_read_data),
    .out_valid           (drain_out_valid),
    .out_ready           (out_ready),
    .out_data            (out_data),
    .out_addr            (out_addr),
    .drained_count       (drained_count)
  );

  // out_valid falls with rst_n, ahead of the synchronous clear
  assign out_valid = drain_out_valid && core_rst_n;

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
