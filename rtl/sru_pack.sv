// Egress packing, FP32 or BF16

module sru_pack (
  input  logic          format,
  input  logic [1023:0] elements,
  output logic [511:0]  data
);

  // round every element to BF16
  logic [511:0] bf16;

  for (genvar i = 0; i < 32; i++) begin : g_element
    logic [31:0] value;
    logic [7:0]  exponent;
    logic        round_up;
    logic [14:0] rounded;

    assign value    = elements[32*i +: 32];
    assign exponent = value[30:23];
    assign round_up = value[15] && ((value[14:0] != 15'd0) || value[16]);

    // A carry out of the fraction lands in the exponent, so a finite value
    // that rounds past the largest BF16 value becomes infinity.
    assign rounded  = value[30:16] + {14'd0, round_up};

    always_comb begin
      if (exponent == 8'h00) begin
        bf16[16*i +: 16] = {value[31], 15'd0};
      end else if (exponent == 8'hFF) begin
        bf16[16*i +: 16] = (value[22:0] == 23'd0) ? value[31:16] : (value[31:16] | 16'h0040);
      end else begin
        bf16[16*i +: 16] = {value[31], rounded};
      end
    end
  end

  // select the format
  assign data = format ? bf16 : elements[511:0];

endmodule
