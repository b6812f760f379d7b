`timescale 1ns/1ps

module moab_pbuf_scan_tb;

  import pbuf_pkg::*;

  `include "chains.svh"
  `include "chain_flops.svh"

  localparam real PERIOD_NS   = 10.0;    // both clocks, in phase, in scan_shift and after it
  localparam real RESET_NS    = 100.0;
  localparam int  INIT_LIMIT  = 200;
  localparam int  REG_LIMIT   = 24;     // reg_clk edges; clk is as slow as reg_clk here

  logic                   clk = 1'b0;
  logic                   reg_clk = 1'b0;
  logic                   rst_n = 1'b1;
  logic                   reg_rst_n = 1'b1;
  logic                   test_mode = 1'b1;
  logic                   scan_en = 1'b1;
  logic                   scan_reg_en = 1'b1;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic                   reg_req = 1'b0;
  logic                   reg_we = 1'b0;
  logic [REG_ADDR_W-1:0]  reg_addr = '0;
  logic [REG_DATA_W-1:0]  reg_wdata = '0;
  logic                   reg_ack;
  logic [REG_DATA_W-1:0]  reg_rdata;
  logic                   wr_ready;
  logic                   wr_addr_valid;
  logic [ADDR_W-1:0]      wr_addr;
  logic                   rq_ready;
  logic                   rd_valid;
  logic [TAG_W-1:0]       rd_tag;
  logic [CELL_W-1:0]      rd_data;
  logic [QUEUE_W-1:0]     rd_queue;
  logic [LENGTH_W-1:0]    rd_length;
  logic                   rd_sop;
  logic                   rd_eop;
  logic                   rd_error;
  logic [2*LANE_W-1:0]    pt_out;
  logic                   mbist_done;
  logic                   mbist_fail;

  int errors = 0;
  bit checking = 1'b0;

  moab_pbuf dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .wr_valid      (1'b0),
    .wr_ready      (wr_ready),
    .wr_data       ('0),
    .wr_queue      ('0),
    .wr_length     ('0),
    .wr_sop        (1'b0),
    .wr_eop        (1'b0),
    .wr_addr_valid (wr_addr_valid),
    .wr_addr       (wr_addr),
    .rq_valid      (1'b0),
    .rq_ready      (rq_ready),
    .rq_addr       ('0),
    .rq_tag        ('0),
    .rd_valid      (rd_valid),
    .rd_tag        (rd_tag),
    .rd_data       (rd_data),
    .rd_queue      (rd_queue),
    .rd_length     (rd_length),
    .rd_sop        (rd_sop),
    .rd_eop        (rd_eop),
    .rd_error      (rd_error),
    .pt_in         ('0),
    .pt_out        (pt_out),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_reg_en   (scan_reg_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .mbist_en      (1'b0),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;
  always #(PERIOD_NS / 2.0) reg_clk = ~reg_clk;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0.1f ns: %s", $realtime, message);
    end
  endfunction

  // The reg_clk chain has its own enable, which moves with scan_en.
  task automatic scan_enables(input logic value);
    scan_en     = value;
    scan_reg_en = value;
  endtask

  function automatic string chain_domain(int chain);
    if (CHAIN_BLOCK[chain] != "") begin
      return CHAIN_BLOCK[chain];
    end
    return (chain == SCAN_CHAINS - 1) ? "reg_clk" : "clk";
  endfunction

  `include "shift_chains.svh"
  `include "capture_chains.svh"

  // OUTPUTS AFTER THE RESETS
  // No request is offered, so nothing may come out, and nothing may be unknown.
  always @(posedge clk) begin
    if (checking && ({wr_addr_valid, rd_valid, mbist_done, mbist_fail} !== 4'b0000 || $isunknown({wr_ready, rq_ready}))) begin
      fail($sformatf("after the resets: wr_addr_valid=%b rd_valid=%b mbist_done=%b mbist_fail=%b wr_ready=%b rq_ready=%b",
                     wr_addr_valid, rd_valid, mbist_done, mbist_fail, wr_ready, rq_ready));
    end
  end

  always @(posedge reg_clk) begin
    if (checking && $isunknown(reg_ack)) begin
      fail("reg_ack unknown after the resets");
    end
  end

  // RESETS AFTER SCAN
  // Both resets, with rst_n released after reg_rst_n has been low across two reg_clk edges.
  task automatic both_resets();
    @(negedge clk);
    scan_enables(1'b0);
    test_mode = 1'b0;
    scan_in   = '0;
    @(negedge clk);
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    #(RESET_NS);
    checking  = 1'b1;
    reg_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic read_register(input logic [15:0] address, input logic [31:0] expected);
    int waited;
    @(negedge reg_clk);
    reg_we   = 1'b0;
    reg_addr = address;
    reg_req  = 1'b1;
    waited   = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited <= REG_LIMIT);
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no reg_ack for register 0x%04h", address));
    end else if (reg_rdata !== expected) begin
      fail($sformatf("register 0x%04h read 0x%08h after the resets, expected its reset value 0x%08h", address,
                     reg_rdata, expected));
    end
    @(negedge reg_clk);
    reg_req = 1'b0;
    waited  = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited <= REG_LIMIT);
  endtask

  task automatic read_back();
    logic [15:0] addresses [7] = '{16'h0000, 16'h0004, 16'h0008, 16'h000C, 16'h0010, 16'h0014, 16'h0018};
    logic [31:0] values [7] = '{32'h5042_0001, 32'h0000_0001, 32'h0000_ACE1, '0, '0, '0, '0};
    int          waited;
    for (waited = 0; !(wr_ready === 1'b1 && rq_ready === 1'b1) && waited <= INIT_LIMIT; waited++) begin
      @(negedge clk);
    end
    if (waited > INIT_LIMIT) begin
      fail($sformatf("wr_ready and rq_ready not high %0d cycles after the resets", INIT_LIMIT));
    end
    foreach (addresses[index]) begin
      read_register(addresses[index], values[index]);
    end
  endtask

  initial begin
    $display("%0d chains, the longest of %0d flops", CHAINS, longest());
    if (CHAINS != SCAN_CHAINS) begin
      fail($sformatf("the chain table has %0d chains, the block %0d", CHAINS, SCAN_CHAINS));
    end else begin
      shift_chains();
      capture_chains();
      both_resets();
      read_back();
    end
    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $error("%0d errors", errors);
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
