// Bank slice memories

module sru_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  // adder lane
  input  logic        lane_read,
  input  logic        lane_read_buffer,
  input  logic [6:0]  lane_read_word,
  output logic [63:0] lane_read_data,
  input  logic        lane_write,
  input  logic        lane_write_buffer,
  input  logic [6:0]  lane_write_word,
  input  logic [63:0] lane_write_data,
  input  logic [63:0] lane_write_mask,
  // drain
  input  logic        bank_read,
  input  logic        bank_read_buffer,
  input  logic [6:0]  bank_read_word,
  output logic [63:0] bank_read_data
);

  // drain request port register
  logic       drain_read;
  logic       drain_buffer;
  logic [6:0] drain_word;
  logic       drain_fetch;
  logic       drain_fetch_buffer;
  logic       lane_fetch_buffer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_read  <= 1'b0;
      drain_fetch <= 1'b0;
    end else begin
      drain_read  <= bank_read;
      drain_fetch <= drain_read;
    end
  end

  logic request_clk;

  sru_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (bank_read),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    drain_buffer <= bank_read_buffer;
    drain_word   <= bank_read_word;
  end

  // remember which macro each port read
  always_ff @(posedge clk) begin
    if (drain_read) begin
      drain_fetch_buffer <= drain_buffer;
    end
    if (lane_read) begin
      lane_fetch_buffer <= lane_read_buffer;
    end
  end

  // share the read port of each macro between lane and drain
  logic [1:0]       lane_select;
  logic [1:0]       macro_read;
  logic [1:0][6:0]  macro_read_word;
  logic [1:0]       macro_write;
  logic [1:0][63:0] macro_data;

  always_comb begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      lane_select[buffer]     = lane_read && lane_read_buffer == 1'(buffer);
      macro_read[buffer]      = lane_select[buffer] || (drain_read && drain_buffer == 1'(buffer));
      macro_read_word[buffer] = lane_select[buffer] ? lane_read_word : drain_word;
      macro_write[buffer]     = lane_write && lane_write_buffer == 1'(buffer);
    end
  end

  // The ownership rules keep the drain off a macro that the lane reads.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(lane_read && drain_read && lane_read_buffer == drain_buffer))
        else $error("lane and drain read one macro in one cycle");
    end
  end

  // one macro for each tile buffer, on shared write nets
  sru_ram_128x64 u_buffer_a (
    .clk        (clk),
    .read       (macro_read[0]),
    .read_addr  (macro_read_word[0]),
    .read_data  (macro_data[0]),
    .write      (macro_write[0]),
    .write_addr (lane_write_word),
    .write_data (lane_write_data),
    .write_mask (lane_write_mask)
  );

  sru_ram_128x64 u_buffer_b (
    .clk        (clk),
    .read       (macro_read[1]),
    .read_addr  (macro_read_word[1]),
    .read_data  (macro_data[1]),
    .write      (macro_write[1]),
    .write_addr (lane_write_word),
    .write_data (lane_write_data),
    .write_mask (lane_write_mask)
  );

  assign lane_read_data = macro_data[lane_fetch_buffer];

  // drain read data register, three cycles after the request
  logic data_clk;

  sru_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (drain_fetch || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    bank_read_data <= macro_data[drain_fetch_buffer];
  end

endmodule
