// FP32 adder lane

module sru_add_lane
  import sru_pkg::*;
#(
  parameter bit REPORT_WRITES = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  // operand from the array entry register
  input  logic        entry_valid,
  input  logic        entry_op,
  input  logic        entry_buffer,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        entry_last,
  input  logic [1:0]  entry_group,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        entry_half,
  input  logic [1:0]  entry_forward,
  input  logic [31:0] entry_element,
  input  logic [6:0]  entry_word,
  // bank ports
  output logic        lane_read,
  output logic        lane_read_buffer,
  output logic [6:0]  lane_read_word,
  input  logic [63:0] lane_read_data,
  output logic        lane_write,
  output logic        lane_write_buffer,
  output logic [6:0]  lane_write_word,
  output logic [63:0] lane_write_data,
  output logic [63:0] lane_write_mask,
  // landed write tag, lane 0 only
  output logic        write_last,
  output logic [1:0]  write_group
);

  // valid of every stage
  logic       slice_valid;
  logic       read_valid;
  logic       operand_valid;
  logic       align_valid;
  logic       add_valid;
  logic       round_valid;
  logic       write_valid;
  logic       history1_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_valid    <= 1'b0;
      read_valid     <= 1'b0;
      operand_valid  <= 1'b0;
      align_valid    <= 1'b0;
      add_valid      <= 1'b0;
      round_valid    <= 1'b0;
      write_valid    <= 1'b0;
      history1_valid <= 1'b0;
    end else begin
      slice_valid    <= entry_valid;
      read_valid     <= slice_valid;
      operand_valid  <= read_valid;
      align_valid    <= operand_valid;
      add_valid      <= align_valid;
      round_valid    <= add_valid;
      write_valid    <= round_valid;
      history1_valid <= write_valid;
    end
  end

  // gate each stage by the valid of the stage before
  logic slice_clk;
  logic read_clk;
  logic operand_clk;
  logic align_clk;
  logic add_clk;
  logic round_clk;
  logic write_clk;
  logic history1_clk;
  logic history2_clk;

  sru_clock_gate u_slice_gate (
    .clk         (clk),
    .enable      (entry_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (slice_clk)
  );

  sru_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (slice_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  sru_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (read_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  sru_clock_gate u_align_gate (
    .clk         (clk),
    .enable      (operand_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (align_clk)
  );

  sru_clock_gate u_add_gate (
    .clk         (clk),
    .enable      (align_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (add_clk)
  );

  sru_clock_gate u_round_gate (
    .clk         (clk),
    .enable      (add_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (round_clk)
  );

  sru_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (round_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  sru_clock_gate u_history1_gate (
    .clk         (clk),
    .enable      (write_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (history1_clk)
  );

  sru_clock_gate u_history2_gate (
    .clk         (clk),
    .enable      (history1_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (history2_clk)
  );

  // slice register, cycle -1
  logic        slice_op;
  logic        slice_buffer;
  logic        slice_half;
  logic [1:0]  slice_forward;
  logic [6:0]  slice_word;
  logic [31:0] slice_element;

  always_ff @(posedge slice_clk) begin
    slice_op      <= entry_op;
    slice_buffer  <= entry_buffer;
    slice_half    <= entry_half;
    slice_forward <= entry_forward;
    slice_word    <= entry_word;
    slice_element <= entry_element;
  end

  // read the macro for a reduce that takes no forwarded sum
  assign lane_read        = slice_valid && slice_op && slice_forward == FORWARD_READ;
  assign lane_read_buffer = slice_buffer;
  assign lane_read_word   = slice_word;

  // read stage, cycle 0
  logic        read_op;
  logic        read_buffer;
  logic        read_half;
  logic [1:0]  read_forward;
  logic [6:0]  read_word;
  logic [31:0] read_element;

  always_ff @(posedge read_clk) begin
    read_op      <= slice_op;
    read_buffer  <= slice_buffer;
    read_half    <= slice_half;
    read_forward <= slice_forward;
    read_word    <= slice_word;
    read_element <= slice_element;
  end

  // operand stage, cycle 1, with the read data register
  logic        operand_op;
  logic        operand_buffer;
  logic        operand_half;
  logic [1:0]  operand_forward;
  logic [6:0]  operand_word;
  logic [31:0] operand_element;
  logic [31:0] operand_read;

  always_ff @(posedge operand_clk) begin
    operand_op      <= read_op;
    operand_buffer  <= read_buffer;
    operand_half    <= read_half;
    operand_forward <= read_forward;
    operand_word    <= read_word;
    operand_element <= read_element;
    operand_read    <= read_half ? lane_read_data[63:32] : lane_read_data[31:0];
  end

  // select the stored operand
  // This 4:1 select is the only logic in the forwarding loop.
  logic [31:0] write_sum;
  logic [31:0] history1_data;
  logic [31:0] history2_data;
  logic [31:0] stored;

  always_comb begin
    case (operand_forward)
      FORWARD_WRITE:    stored = write_sum;
      FORWARD_HISTORY1: stored = history1_data;
      FORWARD_HISTORY2: stored = history2_data;
      default:          stored = operand_read;
    endcase
  end

  // add, or pass the element of a spill
  logic [31:0] sum;

  sru_fp32_add u_add (
    .clk  (clk),
    .a    (stored),
    .b    (operand_element),
    .pass (!operand_op),
    .sum  (sum)
  );

  // carry the write tag through the adder, cycles 2 to 4
  logic       align_buffer;
  logic       align_half;
  logic [6:0] align_word;
  logic       add_buffer;
  logic       add_half;
  logic [6:0] add_word;
  logic       round_buffer;
  logic       round_half;
  logic [6:0] round_word;

  always_ff @(posedge align_clk) begin
    align_buffer <= operand_buffer;
    align_half   <= operand_half;
    align_word   <= operand_word;
  end

  always_ff @(posedge add_clk) begin
    add_buffer <= align_buffer;
    add_half   <= align_half;
    add_word   <= align_word;
  end

  always_ff @(posedge round_clk) begin
    round_buffer <= add_buffer;
    round_half   <= add_half;
    round_word   <= add_word;
  end

  // write register, cycle 5
  logic       write_buffer;
  logic       write_half;
  logic [6:0] write_word;

  always_ff @(posedge write_clk) begin
    write_buffer <= round_buffer;
    write_half   <= round_half;
    write_word   <= round_word;
    write_sum    <= sum;
  end

  // drive both halves, the mask picks one
  assign lane_write        = write_valid;
  assign lane_write_buffer = write_buffer;
  assign lane_write_word   = write_word;
  assign lane_write_data   = {write_sum, write_sum};
  assign lane_write_mask   = {{32{write_half}}, {32{!write_half}}};

  // history of written values, cycles 6 and 7
  always_ff @(posedge history1_clk) begin
    history1_data <= write_sum;
  end

  always_ff @(posedge history2_clk) begin
    history2_data <= history1_data;
  end

  // landed write tag, from the array entry to the write register
  if (REPORT_WRITES) begin : g_report
    logic [2:0] report [7];

    always_ff @(posedge clk) begin
      report[0] <= {entry_last, entry_group};
      for (int stage = 1; stage < 7; stage++) begin
        report[stage] <= report[stage-1];
      end
    end

    assign write_last  = report[6][2];
    assign write_group = report[6][1:0];
  end else begin : g_silent
    assign write_last  = 1'b0;
    assign write_group = 2'b00;
  end

endmodule
