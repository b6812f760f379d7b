`timescale 1ns/1ps

module pbuf_partition_scan_tb;

  import pbuf_pkg::*;

  `include "chains.svh"
  `include "chain_flops.svh"

  localparam real PERIOD_NS   = 10.0;
  localparam int  RESET       = 20;
  localparam int  REFILL_WAIT = 400;

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b1;
  logic                   test_mode = 1'b1;
  logic                   scan_en = 1'b1;
  logic [PART_CHAINS-1:0] scan_in = '0;
  logic [PART_CHAINS-1:0] scan_out;
  logic                   rret_valid;
  logic [TAG_W-1:0]       rret_tag;
  logic [CELL_W-1:0]      rret_data;
  logic [QUEUE_W-1:0]     rret_queue;
  logic [LENGTH_W-1:0]    rret_length;
  logic                   rret_sop;
  logic                   rret_eop;
  logic                   rret_error;
  logic                   refill_valid;
  logic [LBANK_W-1:0]     refill_bank;
  logic [SLOT_W-1:0]      refill_slot;
  logic                   mbist_done;
  logic                   mbist_fail;
  logic [LANE_W-1:0]      pt_out;

  int errors = 0;

  pbuf_partition dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pt_in        ('0),
    .pt_out       (pt_out),
    .wcmd_valid   (1'b0),
    .wcmd_bank    ('0),
    .wcmd_slot    ('0),
    .wcmd_queue   ('0),
    .wcmd_length  ('0),
    .wcmd_sop     (1'b0),
    .wcmd_eop     (1'b0),
    .wcmd_data    ('0),
    .rcmd_valid   (1'b0),
    .rcmd_bank    ('0),
    .rcmd_slot    ('0),
    .rcmd_tag     ('0),
    .rret_valid   (rret_valid),
    .rret_tag     (rret_tag),
    .rret_data    (rret_data),
    .rret_queue   (rret_queue),
    .rret_length  (rret_length),
    .rret_sop     (rret_sop),
    .rret_eop     (rret_eop),
    .rret_error   (rret_error),
    .refill_valid (refill_valid),
    .refill_bank  (refill_bank),
    .refill_slot  (refill_slot),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .mbist_en     (1'b0),
    .mbist_done   (mbist_done),
    .mbist_fail   (mbist_fail)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0.1f ns: %s", $realtime, message);
    end
  endfunction

  task automatic scan_enables(input logic value);
    scan_en = value;
  endtask

  function automatic string chain_domain(int chain);
    return "clk";
  endfunction

  `include "shift_chains.svh"
  `include "capture_chains.svh"

  // RESET AFTER SCAN
  // After a core reset each bank sweeps its free list and then refills slots 0 to 3 in order.
  task automatic reset_and_refill();
    int refills [BANKS_PER_PARTITION];
    @(negedge clk);
    scan_en   = 1'b0;
    test_mode = 1'b0;
    rst_n     = 1'b0;
    for (int cycle = 0; cycle < RESET; cycle++) begin
      @(negedge clk);
      if (cycle >= 4 && {rret_valid, refill_valid, mbist_done, mbist_fail} !== 4'b0000) begin
        fail($sformatf("in reset: rret_valid=%b refill_valid=%b mbist_done=%b mbist_fail=%b", rret_valid,
                       refill_valid, mbist_done, mbist_fail));
      end
    end
    rst_n = 1'b1;
    foreach (refills[bank]) begin
      refills[bank] = 0;
    end
    for (int cycle = 0; cycle < REFILL_WAIT; cycle++) begin
      @(negedge clk);
      if ($isunknown({rret_valid, refill_valid, mbist_done, mbist_fail}) || rret_valid || mbist_done || mbist_fail) begin
        fail($sformatf("after reset: rret_valid=%b refill_valid=%b mbist_done=%b mbist_fail=%b", rret_valid,
                       refill_valid, mbist_done, mbist_fail));
      end else if (refill_valid) begin
        if ($isunknown({refill_bank, refill_slot}) || refill_bank >= BANKS_PER_PARTITION) begin
          fail($sformatf("refill of bank %b slot %b", refill_bank, refill_slot));
        end else begin
          if (refill_slot !== SLOT_W'(refills[refill_bank])) begin
            fail($sformatf("refill %0d of bank %0d gave slot %0d", refills[refill_bank], refill_bank, refill_slot));
          end
          refills[refill_bank]++;
        end
      end
    end
    foreach (refills[bank]) begin
      if (refills[bank] != CACHE_DEPTH) begin
        fail($sformatf("bank %0d sent %0d refills after the reset, not %0d", bank, refills[bank], CACHE_DEPTH));
      end
    end
  endtask

  initial begin
    $display("%0d chains, the longest of %0d flops", CHAINS, longest());
    if (CHAINS != PART_CHAINS) begin
      fail($sformatf("the chain table has %0d chains, the partition %0d", CHAINS, PART_CHAINS));
    end else begin
      shift_chains();
      capture_chains();
      reset_and_refill();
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
