// FP32 adder, three stages

module sru_fp32_add (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic        pass,
  output logic [31:0] sum
);

  localparam logic [1:0] SPECIAL_NONE = 2'd0;
  localparam logic [1:0] SPECIAL_ZERO = 2'd1;
  localparam logic [1:0] SPECIAL_INF  = 2'd2;
  localparam logic [1:0] SPECIAL_NAN  = 2'd3;

  // register the inputs
  logic [31:0] s1_a;
  logic [31:0] s1_b;
  logic        s1_pass;

  always_ff @(posedge clk) begin
    s1_a    <= a;
    s1_b    <= b;
    s1_pass <= pass;
  end

  // classify the operands
  logic       sign_a;
  logic       sign_b;
  logic [7:0] exponent_a;
  logic [7:0] exponent_b;
  logic       zero_a;
  logic       zero_b;
  logic       inf_a;
  logic       inf_b;
  logic       nan_a;
  logic       nan_b;

  assign sign_a     = s1_a[31];
  assign sign_b     = s1_b[31];
  assign exponent_a = s1_a[30:23];
  assign exponent_b = s1_b[30:23];
  assign zero_a     = (exponent_a == 8'h00);
  assign zero_b     = (exponent_b == 8'h00);
  assign inf_a      = (exponent_a == 8'hFF) && (s1_a[22:0] == 23'd0);
  assign inf_b      = (exponent_b == 8'hFF) && (s1_b[22:0] == 23'd0);
  assign nan_a      = (exponent_a == 8'hFF) && (s1_a[22:0] != 23'd0);
  assign nan_b      = (exponent_b == 8'hFF) && (s1_b[22:0] != 23'd0);

  // pick the special result, if any
  logic [1:0] special;
  logic       special_sign;

  always_comb begin
    special      = SPECIAL_NONE;
    special_sign = 1'b0;
    if (nan_a || nan_b || (inf_a && inf_b && (sign_a != sign_b))) begin
      special = SPECIAL_NAN;
    end else if (inf_a) begin
      special      = SPECIAL_INF;
      special_sign = sign_a;
    end else if (inf_b) begin
      special      = SPECIAL_INF;
      special_sign = sign_b;
    end else if (zero_a && zero_b) begin
      special      = SPECIAL_ZERO;
      special_sign = sign_a && sign_b;
    end
  end

  // order the operands by magnitude
  // Raw bits order correctly here because a flushed operand only loses to a
  // normal one, and two flushed operands take the special path.
  logic        a_larger;
  logic [23:0] mantissa_a;
  logic [23:0] mantissa_b;

  assign a_larger   = (s1_a[30:0] > s1_b[30:0]);
  assign mantissa_a = zero_a ? 24'd0 : {1'b1, s1_a[22:0]};
  assign mantissa_b = zero_b ? 24'd0 : {1'b1, s1_b[22:0]};

  logic        large_sign;
  logic [7:0]  large_exponent;
  logic [22:0] large_fraction;

  assign large_sign     = a_larger ? sign_a : sign_b;
  assign large_exponent = a_larger ? exponent_a : exponent_b;
  assign large_fraction = a_larger ? s1_a[22:0] : s1_b[22:0];

  // pick the operand to shift from the exponents alone
  // The shift does not wait for the full magnitude compare. With equal
  // exponents nothing is shifted, and the compare picks the smaller mantissa
  // after the shifter.
  logic        exponent_a_ge;
  logic [7:0]  difference_ab;
  logic [7:0]  difference_ba;
  logic [7:0]  shift;
  logic [23:0] shifted_mantissa;
  logic        keep_a;

  assign exponent_a_ge    = (exponent_a >= exponent_b);
  assign difference_ab    = exponent_a - exponent_b;
  assign difference_ba    = exponent_b - exponent_a;
  assign shift            = exponent_a_ge ? difference_ab : difference_ba;
  assign shifted_mantissa = exponent_a_ge ? mantissa_b : mantissa_a;
  assign keep_a           = exponent_a_ge && !a_larger;

  // align with guard and round bits, smallest steps first
  // The low bits of the exponent difference settle first, so they drive the
  // first stages of the shifter.
  logic [26:0] aligned;

  always_comb begin
    aligned = {shifted_mantissa, 3'b000};
    for (int k = 0; k < 5; k++) begin
      if (shift[k]) begin
        aligned = aligned >> (1 << k);
      end
    end
    if (shift[7:5] != 3'd0) begin
      aligned = 27'd0;
    end
  end

  // find the sticky bit from the trailing zeros
  // A nonzero mantissa loses a set bit when the shift exceeds its trailing
  // zero count plus the three guard positions. Both operands are counted in
  // parallel with the shift.
  function automatic logic [4:0] trailing_zeros(input logic [22:0] fraction);
    trailing_zeros = 5'd23;
    for (int i = 22; i >= 0; i--) begin
      if (fraction[i]) begin
        trailing_zeros = 5'(i);
      end
    end
  endfunction

  logic [5:0] limit_a;
  logic [5:0] limit_b;
  logic       sticky_a;
  logic       sticky_b;
  logic       sticky;

  assign limit_a  = {1'b0, trailing_zeros(s1_a[22:0])} + 6'd3;
  assign limit_b  = {1'b0, trailing_zeros(s1_b[22:0])} + 6'd3;
  assign sticky_a = !zero_a && ({2'b00, limit_a} < difference_ba);
  assign sticky_b = !zero_b && ({2'b00, limit_b} < difference_ab);
  assign sticky   = exponent_a_ge ? sticky_b : sticky_a;

  // register the aligned operands
  // A pass operand rides in the large-operand fields with a zero addend, so
  // the add stage returns its fraction unchanged.
  logic        s2_pass;
  logic [1:0]  s2_special;
  logic        s2_sign;
  logic [7:0]  s2_exponent;
  logic [22:0] s2_fraction;
  logic [26:0] s2_small;
  logic        s2_subtract;

  always_ff @(posedge clk) begin
    s2_pass <= s1_pass;
    if (s1_pass) begin
      s2_special  <= SPECIAL_NONE;
      s2_sign     <= sign_b;
      s2_exponent <= exponent_b;
      s2_fraction <= s1_b[22:0];
      s2_small    <= 27'd0;
      s2_subtract <= 1'b0;
    end else begin
      s2_special  <= special;
      s2_sign     <= (special == SPECIAL_NONE) ? large_sign : special_sign;
      s2_exponent <= large_exponent;
      s2_fraction <= large_fraction;
      s2_small    <= keep_a ? {mantissa_a, 3'b000} : {aligned[26:1], aligned[0] | sticky};
      s2_subtract <= sign_a ^ sign_b;
    end
  end

  // add or subtract the magnitudes
  logic [27:0] large_operand;
  logic [27:0] small_operand;
  logic [27:0] magnitude;

  assign large_operand = {2'b01, s2_fraction, 3'b000};
  assign small_operand = {1'b0, s2_small};
  assign magnitude     = s2_subtract ? (large_operand - small_operand) : (large_operand + small_operand);

  // register the raw sum
  logic        s3_pass;
  logic [1:0]  s3_special;
  logic        s3_sign;
  logic [7:0]  s3_exponent;
  logic [27:0] s3_magnitude;

  always_ff @(posedge clk) begin
    s3_pass      <= s2_pass;
    s3_special   <= s2_special;
    s3_sign      <= s2_sign;
    s3_exponent  <= s2_exponent;
    s3_magnitude <= magnitude;
  end

  // count the leading zeros
  // The count sits in the normalize stage, since the carry chain of the add
  // leaves no room for it in the cycle before.
  logic [4:0] s3_leading_zeros;
  logic       s3_magnitude_zero;

  always_comb begin
    s3_leading_zeros = 5'd0;
    for (int i = 0; i < 28; i++) begin
      if (s3_magnitude[i]) begin
        s3_leading_zeros = 5'(27 - i);
      end
    end
  end

  assign s3_magnitude_zero = (s3_magnitude == 28'd0);

  // normalize
  // Drop the leading one, which is implied in the result.
  logic [26:0] normalized;
  logic signed [9:0] exponent_result;

  assign normalized      = 27'(s3_magnitude << s3_leading_zeros);
  assign exponent_result = $signed({2'b00, s3_exponent}) + 10'sd1 - $signed({5'd0, s3_leading_zeros});

  // round to nearest even
  // The fraction and the exponent are rounded apart. A carry out of the
  // fraction picks the exponent one higher, which also turns a rounding
  // overflow at exponent 254 into infinity.
  logic        guard_bit;
  logic        sticky_bits;
  logic        round_up;
  logic [22:0] fraction;
  logic [22:0] fraction_rounded;
  logic [7:0]  exponent_carried;
  logic [7:0]  exponent_rounded;
  logic [30:0] rounded;

  assign guard_bit        = normalized[3];
  assign sticky_bits      = (normalized[2:0] != 3'd0);
  assign round_up         = guard_bit && (sticky_bits || normalized[4]);
  assign fraction         = normalized[26:4];
  assign fraction_rounded = round_up ? fraction + 23'd1 : fraction;
  assign exponent_carried = s3_exponent + 8'd2 - {3'd0, s3_leading_zeros};
  assign exponent_rounded = (round_up && (&fraction)) ? exponent_carried : exponent_result[7:0];
  assign rounded          = {exponent_rounded, fraction_rounded};

  // select the result
  // Results below the smallest normal come only from exact cancellation, so
  // flushing before rounding gives the same zero as flushing after it.
  always_comb begin
    if (s3_pass) begin
      sum = {s3_sign, s3_exponent, s3_magnitude[25:3]};
    end else if (s3_special == SPECIAL_NAN) begin
      sum = 32'h7FC0_0000;
    end else if (s3_special == SPECIAL_INF) begin
      sum = {s3_sign, 8'hFF, 23'd0};
    end else if (s3_special == SPECIAL_ZERO) begin
      sum = {s3_sign, 31'd0};
    end else if (s3_magnitude_zero) begin
      sum = 32'd0;
    end else if (exponent_result <= 10'sd0) begin
      sum = {s3_sign, 31'd0};
    end else if (exponent_result >= 10'sd255) begin
      sum = {s3_sign, 8'hFF, 23'd0};
    end else begin
      sum = {s3_sign, rounded};
    end
  end

endmodule
