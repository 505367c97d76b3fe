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
  // The bypass is built from kit cells, because synthesis made a plain
  // multiplexer into an OA222 with a consensus term that passes the raw reset
  // even while test_mode is 0, which breaks the reset crossing's structure.
  logic test_mode_n;

  INVx1_ASAP7_75t_R u_test_mode_n (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (rst_n_in),
    .B1 (test_mode_n),
    .B2 (second_qn),
    .Y  (rst_n_out)
  );

endmodule
