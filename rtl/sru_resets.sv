// Reset synchronizers

module sru_resets (
  input  logic clk,
  input  logic hclk,
  input  logic rst_n,
  input  logic hresetn,
  input  logic test_mode,
  output logic core_rst_n,
  output logic fabric_rst_n,
  output logic core_rst_hclk_n,
  output logic core_link_rst_n,
  output logic fabric_link_rst_n
);

  logic fabric_in_core_n;
  logic core_in_fabric_n;
  logic fabric_in_core_sync_n;

  // Synchronize each reset in its own domain
  sru_reset_sync u_core (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  sru_reset_sync u_fabric (
    .clk       (hclk),
    .rst_n_in  (hresetn),
    .test_mode (test_mode),
    .rst_n_out (fabric_rst_n)
  );

  // Synchronize each reset in the other domain
  sru_reset_sync u_fabric_in_core (
    .clk       (clk),
    .rst_n_in  (hresetn),
    .test_mode (test_mode),
    .rst_n_out (fabric_in_core_n)
  );

  sru_reset_sync u_core_in_fabric (
    .clk       (hclk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_in_fabric_n)
  );

  // Resynchronize the other domain's reset for each handshake half
  // That reset asserts at any point of the receiving period, and the
  // receiving domain keeps running, so two more flip-flops make every flip-flop
  // of the half see it at one edge. After a reset of either domain the core
  // half is out of reset before the first command of the fabric half reaches
  // it, while the hclk period is more than 1.4 times the clk period.
  sru_sync u_fabric_in_core_sync (
    .clk (clk),
    .d   (fabric_in_core_n),
    .q   (fabric_in_core_sync_n)
  );

  sru_sync u_core_in_fabric_sync (
    .clk (hclk),
    .d   (core_in_fabric_n),
    .q   (core_rst_hclk_n)
  );

  assign core_link_rst_n = core_rst_n & fabric_in_core_sync_n;
  assign fabric_link_rst_n = fabric_rst_n & core_rst_hclk_n;

endmodule
