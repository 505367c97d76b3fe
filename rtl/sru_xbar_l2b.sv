// Lane-to-bank crossbar

module sru_xbar_l2b (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  issue_valid,
  input  logic [511:0]          issue_data,
  input  logic                  issue_op,
  input  logic                  issue_buffer,
  input  logic                  issue_last,
  input  logic [7:0]            issue_beat,
  input  logic [1:0]            issue_forward,
  output logic                  entry_valid,
  output logic                  entry_op,
  output logic                  entry_buffer,
  output logic                  entry_last,
  output logic [1:0]            entry_group,
  output logic                  entry_half,
  output logic [1:0]            entry_forward,
  output logic [15:0][31:0]     entry_element,
  output logic [15:0][6:0]      entry_word
);

  // bank addresses of the beat
  logic [3:0]        swizzle;
  logic [15:0][6:0]  word;
  logic              half;

  sru_transpose u_transpose (
    .beat    (issue_beat),
    .swizzle (swizzle),
    .word    (word),
    .half    (half)
  );

  // undo the lane swizzle, lane l to position l XOR s
  logic [4:0][15:0][31:0] unswizzled;

  assign unswizzled[0] = issue_data;

  for (genvar level = 0; level < 4; level++) begin : g_unswizzle
    for (genvar position = 0; position < 16; position++) begin : g_position
      assign unswizzled[level+1][position] = swizzle[level] ? unswizzled[level][position ^ (1 << level)]
                                                            : unswizzled[level][position];
    end
  end

  // rotate by s, position p to bank (p + s) mod 16
  logic [4:0][15:0][31:0] rotated;

  assign rotated[0] = unswizzled[4];

  for (genvar level = 0; level < 4; level++) begin : g_rotate
    for (genvar bank = 0; bank < 16; bank++) begin : g_bank
      assign rotated[level+1][bank] = swizzle[level] ? rotated[level][(bank + 16 - (1 << level)) % 16]
                                                     : rotated[level][bank];
    end
  end

  // array entry register
  logic entry_clk;

  sru_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (issue_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= issue_valid;
    end
  end

  always_ff @(posedge entry_clk) begin
    entry_op      <= issue_op;
    entry_buffer  <= issue_buffer;
    entry_last    <= issue_last;
    entry_group   <= issue_beat[7:6];
    entry_half    <= half;
    entry_forward <= issue_forward;
    entry_element <= rotated[4];
    entry_word    <= word;
  end

endmodule
