// AHB-Lite control registers

module sru_ahb_regs #(
  parameter int LANES = 16
) (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        fabric_rst_n,
  input  logic        core_rst_hclk_n,

  // AHB-Lite subordinate
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  // Commands to the core
  output logic        command_write,
  output logic [1:0]  command_ctrl,
  output logic [1:0]  command_abort,
  output logic [3:0]  command_error_clear,
  input  logic        command_ready,
  input  logic        sync_busy,

  // Status from the core
  input  logic        fabric_status_valid,
  input  logic        fabric_a_fill,
  input  logic        fabric_a_drain,
  input  logic        fabric_b_fill,
  input  logic        fabric_b_drain,
  input  logic        fabric_queue_empty,
  input  logic [3:0]  fabric_error,
  input  logic [15:0] fabric_error_tag,
  input  logic        fabric_error_tag_valid,
  input  logic [15:0] fabric_drained,
  input  logic [15:0] fabric_dropped
);

  localparam logic [2:0] INDEX_ID = 3'd0;
  localparam logic [2:0] INDEX_CTRL = 3'd1;
  localparam logic [2:0] INDEX_STATUS = 3'd2;
  localparam logic [2:0] INDEX_ERROR = 3'd3;
  localparam logic [2:0] INDEX_ERROR_TAG = 3'd4;
  localparam logic [2:0] INDEX_ABORT = 3'd5;
  localparam logic [2:0] INDEX_DRAINED = 3'd6;
  localparam logic [2:0] INDEX_DROPPED = 3'd7;
  localparam logic [2:0] SIZE_WORD = 3'b010;
  localparam logic [7:0] LANES_FIELD = 8'(LANES);

  logic       address_valid;
  logic       address_error;
  logic       data_active;
  logic       data_write;
  logic       data_error;
  logic [2:0] data_index;
  logic       error_second;
  logic       data_command;
  logic       command_wait;
  logic       write_done;
  logic       ctrl_write;
  logic       error_write;
  logic       abort_write;
  logic [1:0] ctrl;
  logic       core_reset;

  // Address phase

  assign address_valid = ahb_hsel & ahb_htrans[1];
  assign address_error = (ahb_hsize != SIZE_WORD) | (ahb_haddr[11:5] != 7'd0);

  // Capture the address phase under hresetn itself
  // The fabric releases hresetn in step with hclk, so a transfer whose
  // address phase ends at the first edge after release is kept. Its data
  // phase waits below until the synchronized fabric reset has ended.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      data_active <= 1'b0;
      data_index <= INDEX_ID;
    end else if (ahb_hready) begin
      data_active <= address_valid;
      data_index <= ahb_haddr[4:2];
    end
  end

  always_ff @(posedge hclk) begin
    if (ahb_hready) begin
      data_write <= ahb_hwrite;
      data_error <= address_error;
    end
  end

  // Data phase

  // Give the ERROR response in two cycles
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      error_second <= 1'b0;
    end else if (ahb_hready) begin
      error_second <= 1'b0;
    end else if (data_active & data_error & fabric_rst_n) begin
      error_second <= 1'b1;
    end
  end

  // Hold a command write while the previous command is in the crossing
  // A write made while the core is in reset does not wait. It completes and
  // its command is dropped, because the crossing takes no command then. CTRL
  // is sent again once the core leaves reset.
  assign data_command = (data_index == INDEX_CTRL) | (data_index == INDEX_ERROR) | (data_index == INDEX_ABORT);
  assign command_wait = data_write & data_command & core_rst_hclk_n & ~command_ready;

  // Raise HREADYOUT as soon as hresetn falls
  // The data phase registers clear only at the next edge, and the subordinate
  // must show HREADYOUT high throughout reset.
  assign ahb_hreadyout = ~hresetn | ~data_active | (fabric_rst_n & (data_error ? error_second : ~command_wait));
  assign ahb_hresp = data_active & data_error & fabric_rst_n;

  // Register writes

  assign write_done = data_active & data_write & ~data_error & ahb_hready;
  assign ctrl_write = write_done & (data_index == INDEX_CTRL);
  assign error_write = write_done & (data_index == INDEX_ERROR);
  assign abort_write = write_done & (data_index == INDEX_ABORT);

  always_ff @(posedge hclk) begin
    if (!fabric_rst_n) begin
      ctrl <= 2'b11;
    end else if (ctrl_write) begin
      ctrl <= ahb_hwdata[1:0];
    end
  end

  // Send CTRL as it will be after this cycle
  assign command_write = write_done & data_command;
  assign command_ctrl = ctrl_write ? ahb_hwdata[1:0] : ctrl;
  assign command_abort = ahb_hwdata[1:0] & {2{abort_write}};
  assign command_error_clear = ahb_hwdata[3:0] & {4{error_write}};

  // Register reads

  // Report the core in reset until its first status word has arrived
  assign core_reset = ~core_rst_hclk_n | ~fabric_status_valid;

  always_comb begin
    case (data_index)
      INDEX_ID:        ahb_hrdata = {24'h535255, LANES_FIELD};
      INDEX_CTRL:      ahb_hrdata = {30'd0, ctrl};
      INDEX_STATUS:    ahb_hrdata = {25'd0, sync_busy, fabric_queue_empty, fabric_b_drain, fabric_b_fill, fabric_a_drain, fabric_a_fill, core_reset};
      INDEX_ERROR:     ahb_hrdata = {28'd0, fabric_error};
      INDEX_ERROR_TAG: ahb_hrdata = fabric_error_tag_valid ? {15'd0, 1'b1, fabric_error_tag} : 32'd0;
      INDEX_ABORT:     ahb_hrdata = 32'd0;
      INDEX_DRAINED:   ahb_hrdata = {16'd0, fabric_drained};
      INDEX_DROPPED:   ahb_hrdata = {16'd0, fabric_dropped};
      default:         ahb_hrdata = 32'd0;
    endcase
  end

endmodule
