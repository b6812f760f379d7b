// Pass-through lane register, placed in the middle of the partition.
module pbuf_lane
  import pbuf_pkg::*;
(
  input  logic              clk,
  input  logic [LANE_W-1:0] lane_in,
  output logic [LANE_W-1:0] lane_out
);

  always_ff @(posedge clk) begin
    lane_out <= lane_in;
  end

endmodule
