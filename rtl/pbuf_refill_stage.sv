// Westbound register of the refill channels at one column junction.
module pbuf_refill_stage
  import pbuf_pkg::*;
#(
  parameter int CHANNELS = 2
) (
  input  logic                              clk,
  input  logic                              rst_n,

  input  logic [CHANNELS-1:0]               in_valid,
  input  logic [CHANNELS-1:0][LBANK_W-1:0]  in_bank,
  input  logic [CHANNELS-1:0][SLOT_W-1:0]   in_slot,

  output logic [CHANNELS-1:0]               out_valid,
  output logic [CHANNELS-1:0][LBANK_W-1:0]  out_bank,
  output logic [CHANNELS-1:0][SLOT_W-1:0]   out_slot
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= '0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_bank <= in_bank;
    out_slot <= in_slot;
  end

endmodule
