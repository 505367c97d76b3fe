// SRU testbench reference
package sru_tb_pkg;

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;

  localparam bit OP_SPILL = 1'b0;
  localparam bit OP_REDUCE = 1'b1;

  // register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_ERROR = 12'h00C;
  localparam logic [11:0] REG_ERROR_TAG = 12'h010;
  localparam logic [11:0] REG_ABORT = 12'h014;
  localparam logic [11:0] REG_DRAINED = 12'h018;
  localparam logic [11:0] REG_DROPPED = 12'h01C;

  localparam logic [31:0] ID_VALUE = 32'h5352_5510;

  // ERROR bits
  localparam int ERR_REPEAT = 0;
  localparam int ERR_EMPTY = 1;
  localparam int ERR_TILE = 2;
  localparam int ERR_SLICE = 3;

  // STATUS bits
  localparam int ST_CORE_RESET = 0;
  localparam int ST_A_FILL = 1;
  localparam int ST_A_DRAIN = 2;
  localparam int ST_B_FILL = 3;
  localparam int ST_B_DRAIN = 4;
  localparam int ST_QUEUE_EMPTY = 5;
  localparam int ST_SYNC_BUSY = 6;

  function automatic logic [15:0] make_tag(bit op, bit last, bit buffer, bit format,
                                           int tile, int beat);
    return {op, last, buffer, format, tile[3:0], beat[7:0]};
  endfunction

  // Row of lane l in beat k; the column is k mod 64.
  function automatic int beat_row(int beat, int lane);
    int column;
    int swizzle;
    column = beat % 64;
    swizzle = (column / 2) % 16;
    return 16 * (beat / 64) + (lane ^ swizzle);
  endfunction

  // FP32 add with flushed subnormals, round to nearest even
  function automatic logic [31:0] fp32_add(logic [31:0] a, logic [31:0] b);
    logic sign_a, sign_b, sign_r;
    logic [7:0] exp_a, exp_b;
    logic [22:0] frac_a, frac_b;
    logic [50:0] wide_a, wide_b, full_b;
    logic [51:0] sum;
    logic [23:0] mantissa;
    logic [24:0] rounded;
    logic [26:0] rest;
    logic round_up;
    int exponent;
    int shift;

    sign_a = a[31];
    exp_a = a[30:23];
    frac_a = a[22:0];
    sign_b = b[31];
    exp_b = b[30:23];
    frac_b = b[22:0];

    // special operands
    if ((exp_a == 8'hFF && frac_a != 0) || (exp_b == 8'hFF && frac_b != 0))
      return CANONICAL_NAN;
    if (exp_a == 8'hFF && exp_b == 8'hFF)
      return (sign_a == sign_b) ? a : CANONICAL_NAN;
    if (exp_a == 8'hFF)
      return a;
    if (exp_b == 8'hFF)
      return b;
    if (exp_a == 0 && exp_b == 0)
      return (sign_a == sign_b) ? {sign_a, 31'b0} : 32'h0;
    if (exp_a == 0)
      return b;
    if (exp_b == 0)
      return a;

    // order by magnitude
    if ({exp_a, frac_a} < {exp_b, frac_b}) begin
      {sign_a, exp_a, frac_a, sign_b, exp_b, frac_b} = {sign_b, exp_b, frac_b, sign_a, exp_a, frac_a};
    end
    sign_r = sign_a;
    exponent = int'(exp_a);
    shift = int'(exp_a) - int'(exp_b);

    // align with 27 guard bits and a sticky bit
    wide_a = {1'b1, frac_a, 27'b0};
    full_b = {1'b1, frac_b, 27'b0};
    if (shift > 50) begin
      wide_b = 51'd1;
    end else begin
      wide_b = full_b >> shift;
      if ((full_b & ((51'd1 << shift) - 51'd1)) != 0)
        wide_b[0] = 1'b1;
    end

    // add or subtract magnitudes
    if (sign_a == sign_b) begin
      sum = {1'b0, wide_a} + {1'b0, wide_b};
      if (sum[51]) begin
        sum = {1'b0, sum[51:2], sum[1] | sum[0]};
        exponent = exponent + 1;
      end
    end else begin
      sum = {1'b0, wide_a} - {1'b0, wide_b};
      if (sum == 0)
        return 32'h0;
      while (!sum[50]) begin
        sum = sum << 1;
        exponent = exponent - 1;
      end
    end

    // the exact sum of two normals below 2^-126 needs no rounding, so flush it here
    if (exponent <= 0)
      return {sign_r, 31'b0};

    // round to nearest even
    mantissa = sum[50:27];
    rest = sum[26:0];
    round_up = rest[26] && (rest[25:0] != 0 || mantissa[0]);
    rounded = {1'b0, mantissa} + {24'b0, round_up};
    if (rounded[24]) begin
      rounded = rounded >> 1;
      exponent = exponent + 1;
    end
    if (exponent >= 255)
      return {sign_r, 8'hFF, 23'b0};
    return {sign_r, exponent[7:0], rounded[22:0]};
  endfunction

  // FP32 to BF16, round to nearest even on bit 16
  function automatic logic [15:0] fp32_to_bf16(logic [31:0] value);
    logic round_up;
    if (value[30:23] == 8'hFF)
      return (value[22:0] != 0) ? (value[31:16] | 16'h0040) : value[31:16];
    if (value[30:23] == 8'h00)
      return {value[31], 15'b0};
    round_up = value[15] && (value[14:0] != 0 || value[16]);
    return value[31:16] + {15'b0, round_up};
  endfunction

endpackage
