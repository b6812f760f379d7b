module moab_pbuf (clk,
    in,
    out);
  input clk;
  input in;
  output out;

  wire a;
  wire b;
  wire c;
  wire spare;

  BUFx2_ASAP7_75t_R u_buffer (.A(in),
    .Y(a));
  INVx1_ASAP7_75t_SL u_invert (.A(a),
    .Y(b));
  \pbuf_partition  u_part_0 (.clk(clk),
    .d(b),
    .q(c));
  DFFHQNx1_ASAP7_75t_SL \u_capture[0]  (.CLK(clk),
    .D(c),
    .QN(out));
  TIELOx1_ASAP7_75t_R u_tie (.L(spare));
  TAPCELL_ASAP7_75t_R PHY_TAP_0 ();
endmodule
