// Register port on reg_clk, with the four-phase handshake and the request crossing to the core.
module pbuf_reg_port
  import pbuf_pkg::*;
(
  input  logic                  reg_clk,
  input  logic                  rst_n,

  input  logic                  reg_req,
  input  logic                  reg_we,
  input  logic [REG_ADDR_W-1:0] reg_addr,
  input  logic [REG_DATA_W-1:0] reg_wdata,
  output logic                  reg_ack,
  output logic [REG_DATA_W-1:0] reg_rdata,

  // held request and synchronized acknowledge
  output logic                  request,
  output logic                  request_we,
  output logic [REG_ADDR_W-1:0] request_addr,
  output logic [REG_DATA_W-1:0] request_wdata,
  input  logic                  acknowledge,
  input  logic [REG_DATA_W-1:0] acknowledge_rdata
);

  logic acknowledge_sync;
  logic launch;
  logic start;

  pbuf_sync u_acknowledge_sync (
    .clk      (reg_clk),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  // HANDSHAKE
  // A new access waits until the core has dropped the previous acknowledge. The request rises one cycle
  // after the held fields load, so they are stable a whole reg_clk period before the core can see it.
  assign start = reg_req & ~launch & ~request & ~reg_ack & ~acknowledge_sync;

  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      launch  <= 1'b0;
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      launch  <= start;
      request <= launch | (request & ~acknowledge_sync);
      reg_ack <= (request & acknowledge_sync) | (reg_ack & reg_req);
    end
  end

  // HELD FIELDS
  always_ff @(posedge reg_clk) begin
    if (start) begin
      request_we    <= reg_we;
      request_addr  <= reg_addr;
      request_wdata <= reg_wdata;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (request & acknowledge_sync) begin
      reg_rdata <= acknowledge_rdata;
    end
  end

endmodule
