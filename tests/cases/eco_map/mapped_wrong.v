// The new logic mapped wrongly, with a NAND in place of the NOR
module eco_logic(i0, i1, o0);
  input i0;
  input i1;
  output o0;
  NAND2xp5_TEST _1_ (
    .Y(o0),
    .A(i0),
    .B(i1)
  );
endmodule
