`timescale 1ns/1ps

module pbuf_xcheck_tb;

  import pbuf_pkg::*;

  localparam real CLK_PERIOD_NS = 1.0;
  localparam real REG_PERIOD_NS = 10.0;
  localparam real REG_PHASE_NS  = 3.37;
  localparam int  RESET_ACTS    = 20;     // clk edges after rst_n falls until every core output is reset
  localparam int  INIT_LIMIT    = 400;
  localparam int  MBIST_LIMIT   = 3000;
  localparam int  CELLS         = 48;

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b1;
  logic                   reg_clk = 1'b0;
  logic                   reg_rst_n = 1'b1;
  logic                   wr_valid = 1'b0;
  logic                   wr_ready;
  logic [CELL_W-1:0]      wr_data = '0;
  logic [QUEUE_W-1:0]     wr_queue = '0;
  logic [LENGTH_W-1:0]    wr_length = '0;
  logic                   wr_sop = 1'b0;
  logic                   wr_eop = 1'b0;
  logic                   wr_addr_valid;
  logic [ADDR_W-1:0]      wr_addr;
  logic                   rq_valid = 1'b0;
  logic                   rq_ready;
  logic [ADDR_W-1:0]      rq_addr = '0;
  logic [TAG_W-1:0]       rq_tag = '0;
  logic                   rd_valid;
  logic [TAG_W-1:0]       rd_tag;
  logic [CELL_W-1:0]      rd_data;
  logic [QUEUE_W-1:0]     rd_queue;
  logic [LENGTH_W-1:0]    rd_length;
  logic                   rd_sop;
  logic                   rd_eop;
  logic                   rd_error;
  logic [2*LANE_W-1:0]    pt_out;
  logic                   reg_req = 1'b0;
  logic                   reg_we = 1'b0;
  logic [REG_ADDR_W-1:0]  reg_addr = '0;
  logic [REG_DATA_W-1:0]  reg_wdata = '0;
  logic                   reg_ack;
  logic [REG_DATA_W-1:0]  reg_rdata;
  logic                   mbist_en = 1'b0;
  logic                   mbist_done;
  logic                   mbist_fail;
  logic [SCAN_CHAINS-1:0] scan_out;

  moab_pbuf dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .wr_valid      (wr_valid),
    .wr_ready      (wr_ready),
    .wr_data       (wr_data),
    .wr_queue      (wr_queue),
    .wr_length     (wr_length),
    .wr_sop        (wr_sop),
    .wr_eop        (wr_eop),
    .wr_addr_valid (wr_addr_valid),
    .wr_addr       (wr_addr),
    .rq_valid      (rq_valid),
    .rq_ready      (rq_ready),
    .rq_addr       (rq_addr),
    .rq_tag        (rq_tag),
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
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_reg_en   (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out),
    .mbist_en      (mbist_en),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail)
  );

  initial begin
    forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;
  end

  initial begin
    #(REG_PHASE_NS);
    forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
  end

  // MONITORS
  // Checking starts once each reset has been low long enough to act, and then never stops.
  localparam int OUTPUTS = 8;
  localparam string NAMES [OUTPUTS] = '{"wr_ready", "rq_ready", "wr_addr_valid", "rd_valid", "rd_error",
                                        "mbist_done", "mbist_fail", "reg_ack"};

  bit  core_checking = 1'b0;
  bit  reg_checking = 1'b0;
  int  unknowns [OUTPUTS];
  real first_unknown [OUTPUTS];
  real last_unknown [OUTPUTS];
  int  returns = 0;
  int  addresses [$];
  int  errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void sample(int output_index, logic value);
    if ($isunknown(value)) begin
      if (unknowns[output_index] == 0) begin
        first_unknown[output_index] = $realtime;
        $display("ERROR at %0.3f ns: %s is unknown", $realtime, NAMES[output_index]);
      end
      unknowns[output_index]++;
      last_unknown[output_index] = $realtime;
    end
  endfunction

  always @(posedge clk) begin
    if (core_checking) begin
      sample(0, wr_ready);
      sample(1, rq_ready);
      sample(2, wr_addr_valid);
      sample(3, rd_valid);
      sample(4, rd_error);
      sample(5, mbist_done);
      sample(6, mbist_fail);
    end
    if (wr_addr_valid === 1'b1) begin
      addresses.push_back(int'(wr_addr));
    end
    if (rd_valid === 1'b1) begin
      returns++;
    end
  end

  always @(posedge reg_clk) begin
    if (reg_checking) begin
      sample(7, reg_ack);
    end
  end

  // STIMULUS
  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic both_resets();
    @(negedge clk);
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    reg_req   = 1'b0;
    cycles(RESET_ACTS);
    core_checking = 1'b1;
    repeat (2) @(posedge reg_clk);
    reg_checking = 1'b1;
    #(60.0);
    reg_rst_n = 1'b1;
    #(5.0);
    rst_n = 1'b1;
  endtask

  task automatic wait_ready();
    for (int waited = 0; !(wr_ready === 1'b1 && rq_ready === 1'b1); waited++) begin
      if (waited > INIT_LIMIT) begin
        fail($sformatf("wr_ready and rq_ready not high %0d cycles after the reset", INIT_LIMIT));
        return;
      end
      @(negedge clk);
    end
  endtask

  task automatic register_access(input bit write, input logic [15:0] address, input logic [31:0] data);
    @(negedge reg_clk);
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = data;
    reg_req   = 1'b1;
    do @(posedge reg_clk); while (reg_ack !== 1'b1);
    @(negedge reg_clk);
    reg_req = 1'b0;
    do @(posedge reg_clk); while (reg_ack !== 1'b0);
  endtask

  task automatic write_cells(input int count);
    for (int index = 0; index < count; index++) begin
      @(negedge clk);
      wr_valid  = 1'b1;
      wr_data   = {8{$urandom()}};
      wr_queue  = QUEUE_W'($urandom());
      wr_length = LENGTH_W'($urandom());
      wr_sop    = 1'($urandom());
      wr_eop    = 1'($urandom());
      do @(posedge clk); while (wr_ready !== 1'b1);
    end
    @(negedge clk);
    wr_valid = 1'b0;
    cycles(20);
  endtask

  // Reads each given address once, then two slots that were never written.
  task automatic read_cells();
    int count;
    count = addresses.size() + 2;
    for (int index = 0; index < count; index++) begin
      @(negedge clk);
      rq_valid = 1'b1;
      rq_tag   = TAG_W'(index);
      rq_addr  = (addresses.size() > 0) ? ADDR_W'(addresses.pop_front()) : ADDR_W'(BANK_SLOTS - 1 - index % 2);
      do @(posedge clk); while (rq_ready !== 1'b1);
    end
    @(negedge clk);
    rq_valid = 1'b0;
    cycles(40);
  endtask

  initial begin
    int expected_returns;
    #(0.1);
    both_resets();
    wait_ready();

    // traffic and registers
    write_cells(CELLS);
    expected_returns = addresses.size() + 2;
    returns = 0;
    read_cells();
    if (returns != expected_returns) begin
      fail($sformatf("%0d of %0d reads returned", returns, expected_returns));
    end
    register_access(1'b1, 16'h000C, 32'hA5A5_0FF0);
    for (int address = 0; address <= 16'h0018; address += 4) begin
      register_access(1'b0, 16'(address), '0);
    end

    // self-test, then a core reset alone
    @(negedge clk);
    mbist_en = 1'b1;
    for (int waited = 0; mbist_done !== 1'b1 && waited < MBIST_LIMIT; waited++) begin
      @(negedge clk);
    end
    if (mbist_done !== 1'b1 || mbist_fail !== 1'b0) begin
      fail($sformatf("self-test ended with mbist_done=%b mbist_fail=%b", mbist_done, mbist_fail));
    end
    @(negedge clk);
    mbist_en = 1'b0;
    rst_n = 1'b0;
    #(60.0);
    rst_n = 1'b1;
    wait_ready();
    write_cells(8);
    read_cells();

    // register reset alone
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    #(40.0);
    reg_rst_n = 1'b1;
    register_access(1'b0, 16'h0014, '0);
    cycles(50);

    if (unknowns.sum() == 0 && errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      foreach (unknowns[index]) begin
        if (unknowns[index] > 0) begin
          $error("%s unknown at %0d edges, from %0.3f to %0.3f ns", NAMES[index], unknowns[index],
                 first_unknown[index], last_unknown[index]);
        end
      end
      if (errors > 0) begin
        $error("%0d other errors", errors);
      end
      $display("XCHECK FAIL");
    end
    $finish;
  end

  initial begin
    #(40000.0);
    $error("watchdog: still running after 40 us");
    $finish;
  end

endmodule
