module pbuf_partition (clk,
    scan_in,
    scan_out,
    wcmd_valid,
    refill_valid,
    rret_valid,
    pt_in,
    pt_out);
  input clk;
  input wcmd_valid;
  output refill_valid;
  output rret_valid;
  input [0:0] pt_in;
  output [0:0] pt_out;
  input [0:0] scan_in;
  output [0:0] scan_out;

  wire clk_1;
  wire clk_2;
  wire command_qn;
  wire lane_d;

  BUFx2_ASAP7_75t_R clk_buf_1 (.A(clk),
    .Y(clk_1));
  BUFx2_ASAP7_75t_R clk_buf_2 (.A(clk_1),
    .Y(clk_2));
  DFFHQNx1_ASAP7_75t_R command (.CLK(clk_2),
    .D(wcmd_valid),
    .QN(command_qn));
  BUFx2_ASAP7_75t_R refill_buf (.A(command_qn),
    .Y(refill_valid));
  INVx1_ASAP7_75t_R return_inv (.A(command_qn),
    .Y(rret_valid));
  BUFx2_ASAP7_75t_R lane_buf (.A(pt_in[0]),
    .Y(lane_d));
  DFFHQNx1_ASAP7_75t_R lane (.CLK(clk_1),
    .D(lane_d),
    .QN(pt_out[0]));
  DFFHQNx1_ASAP7_75t_R chain (.CLK(clk_2),
    .D(scan_in[0]),
    .QN(scan_out[0]));
endmodule
