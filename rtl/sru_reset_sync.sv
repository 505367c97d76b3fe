// Reset synchronizer

module sru_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic first_qn;
  logic second_qn;

  // Clear the first stage in reset and load a one after it
  // The cells have only an inverted output. The first stage is therefore
  // cleared and the second set, so that the second stage's QN is the
  // synchronized reset with no inverter between the stages.
  DFFASRHQNx1_ASAP7_75t_R u_first (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_n_in),
    .SETN   (1'b1),
    .QN     (first_qn)
  );

  // Set the second stage asynchronously
  DFFASRHQNx1_ASAP7_75t_R u_second (
    .CLK    (clk),
    .D      (first_qn),
    .RESETN (1'b1),
    .SETN   (rst_n_in),
    .QN     (second_qn)
  );

  // Bypass in scan test
  assign rst_n_out = test_mode ? rst_n_in : second_qn;

endmodule
