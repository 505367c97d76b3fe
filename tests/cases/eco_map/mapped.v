// The new logic as the mapping writes it
module eco_logic(i0, i1, o0);
  input i0;
  input i1;
  output o0;
  NOR2xp5_TEST _1_ (
    .Y(o0),
    .A(i0),
    .B(i1)
  );
endmodule
