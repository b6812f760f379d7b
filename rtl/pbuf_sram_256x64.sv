// Cell data SRAM of a bank, with the self-test mux and compare in front of the macro.
module pbuf_sram_256x64 (
  input  logic        clk,
  input  logic        rst_n,

  // FUNCTIONAL PORT
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,

  // SELF-TEST PORT
  input  logic        mbist_select,
  input  logic        mbist_ce,
  input  logic        mbist_we,
  input  logic [7:0]  mbist_addr,
  input  logic        mbist_data,
  output logic        mbist_mismatch
);

  logic        macro_ce;
  logic        macro_we;
  logic [7:0]  macro_addr;
  logic [63:0] macro_wdata;
  logic        mbist_check;
  logic        mbist_expect;

  // SELF-TEST MUX
  assign macro_ce    = mbist_select ? mbist_ce : ce;
  assign macro_we    = mbist_select ? mbist_we : we;
  assign macro_addr  = mbist_select ? mbist_addr : addr;
  assign macro_wdata = mbist_select ? {64{mbist_data}} : wdata;

  fakeram_256x64 u_macro (
    .rd_out  (rdata),
    .addr_in (macro_addr),
    .we_in   (macro_we),
    .wd_in   (macro_wdata),
    .clk     (clk),
    .ce_in   (macro_ce)
  );

  // COMPARE
  // Compared next to the macro, so only one bit per SRAM travels to the engine.
  // Each SRAM registers its own read flag and expected value from the operation
  // the engine drives, because one engine register fanned out to all twelve
  // compares missed timing.
  always_ff @(posedge clk) begin
    if (!rst_n || !mbist_select) begin
      mbist_check <= 1'b0;
    end else begin
      mbist_check <= mbist_ce & ~mbist_we;
    end
  end

  always_ff @(posedge clk) begin
    mbist_expect   <= mbist_data;
    mbist_mismatch <= mbist_check & (rdata != {64{mbist_expect}});
  end

endmodule
