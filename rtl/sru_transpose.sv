// Beat to bank address map

module sru_transpose (
  input  logic            [7:0] beat,
  output logic            [3:0] swizzle,
  output logic [15:0]     [6:0] word,
  output logic                  half
);

  // column pair within the row group
  assign swizzle = beat[4:1];
  assign half    = beat[0];

  // bank b holds row 16g + ((b - s) mod 16) of the beat
  always_comb begin
    for (int bank = 0; bank < 16; bank++) begin
      word[bank] = {beat[7:6], 4'(bank) - swizzle, beat[5]};
    end
  end

endmodule
