module pbuf_partition (clk,
    d,
    q);
  input clk;
  input d;
  output q;

  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk),
    .D(d),
    .QN(q));
  fakeram_256x64 u_macro ();
endmodule
