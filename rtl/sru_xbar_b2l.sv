// Bank-to-lane crossbar

module sru_xbar_b2l (
  input  logic          clk,
  input  logic          scan_en,
  input  logic          load,
  input  logic [3:0]    rotation,
  input  logic [1023:0] bank_data,
  output logic [1023:0] lane_data
);

  // rotate the bank words onto the lanes
  logic [1023:0] rotated;

  for (genvar q = 0; q < 16; q++) begin : g_word
    logic [3:0] bank;

    assign bank = 4'(q) + rotation;
    assign rotated[64*q +: 64] = bank_data[64*bank +: 64];
  end

  // register the lane words
  logic lane_clk;

  sru_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    lane_data <= rotated;
  end

endmodule
