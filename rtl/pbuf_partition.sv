// Partition of the buffer: four banks, the lane register, refill channel and self-test engine.
module pbuf_partition
  import pbuf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [LANE_W-1:0]      pt_in,
  output logic [LANE_W-1:0]      pt_out,
  input  logic                   wcmd_valid,
  input  logic [LBANK_W-1:0]     wcmd_bank,
  input  logic [SLOT_W-1:0]      wcmd_slot,
  input  logic [QUEUE_W-1:0]     wcmd_queue,
  input  logic [LENGTH_W-1:0]    wcmd_length,
  input  logic                   wcmd_sop,
  input  logic                   wcmd_eop,
  input  logic [CELL_W-1:0]      wcmd_data,
  input  logic                   rcmd_valid,
  input  logic [LBANK_W-1:0]     rcmd_bank,
  input  logic [SLOT_W-1:0]      rcmd_slot,
  input  logic [TAG_W-1:0]       rcmd_tag,
  output logic                   rret_valid,
  output logic [TAG_W-1:0]       rret_tag,
  output logic [CELL_W-1:0]      rret_data,
  output logic [QUEUE_W-1:0]     rret_queue,
  output logic [LENGTH_W-1:0]    rret_length,
  output logic                   rret_sop,
  output logic                   rret_eop,
  output logic                   rret_error,
  output logic                   refill_valid,
  output logic [LBANK_W-1:0]     refill_bank,
  output logic [SLOT_W-1:0]      refill_slot,
  input  logic                   test_mode,
  input  logic                   scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [PART_CHAINS-1:0] scan_in,     // chains are stitched in the layout
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [PART_CHAINS-1:0] scan_out,
  input  logic                   mbist_en,
  output logic                   mbist_done,
  output logic                   mbist_fail
);

  localparam int BANKS = BANKS_PER_PARTITION;

  logic                             rst_n_q;
  logic                             test_mode_q;
  logic                             mbist_en_q;
  logic                             test_hold;

  logic                             wcmd_valid_q;
  logic [LBANK_W-1:0]               wcmd_bank_q;
  logic [SLOT_W-1:0]                wcmd_slot_q;
  logic [DESC_W-1:0]                wcmd_desc_q;
  logic [CELL_W-1:0]                wcmd_data_q;
  logic                             rcmd_valid_q;
  logic [LBANK_W-1:0]               rcmd_bank_q;
  logic [SLOT_W-1:0]                rcmd_slot_q;
  logic [TAG_W-1:0]                 rcmd_tag_q;

  logic [BANKS-1:0]                 write_here;
  logic [BANKS-1:0]                 read_here;
  logic [BANKS-1:0]                 return_valid;
  logic [BANKS-1:0][TAG_W-1:0]      return_tag;
  logic [BANKS-1:0][CELL_W-1:0]     return_data;
  logic [BANKS-1:0][DESC_W-1:0]     return_desc;
  logic [BANKS-1:0]                 return_error;
  logic [TAG_W-1:0]                 merged_tag;
  logic [CELL_W-1:0]                merged_data;
  logic [DESC_W-1:0]                merged_desc;
  logic                             merged_error;

  logic [BANKS-1:0]                 refill_ready;
  logic [BANKS-1:0]                 refill_grant;
  logic [BANKS-1:0][SLOT_W-1:0]     refill_head;

  logic                             mbist_ce;
  logic                             mbist_link_ce;
  logic                             mbist_we;
  logic [SLOT_W:0]                  mbist_addr;
  logic                             mbist_data;
  logic [3*BANKS-1:0]               mbist_mismatch;

  // BOUNDARY INPUT REGISTERS
  // scan_en and scan_in stay unregistered, because they must hold through a shift.
  always_ff @(posedge clk) begin
    rst_n_q     <= rst_n;
    test_mode_q <= test_mode;
    mbist_en_q  <= mbist_en;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      wcmd_valid_q <= 1'b0;
      rcmd_valid_q <= 1'b0;
    end else begin
      wcmd_valid_q <= wcmd_valid;
      rcmd_valid_q <= rcmd_valid;
    end
  end

  always_ff @(posedge clk) begin
    wcmd_bank_q <= wcmd_bank;
    wcmd_slot_q <= wcmd_slot;
    wcmd_desc_q <= {wcmd_queue, wcmd_length, wcmd_sop, wcmd_eop};
    wcmd_data_q <= wcmd_data;
    rcmd_bank_q <= rcmd_bank;
    rcmd_slot_q <= rcmd_slot;
    rcmd_tag_q  <= rcmd_tag;
  end

  // Sweep and refills wait at their start while either test mode is on.
  assign test_hold = test_mode_q | mbist_en_q;

  // LANE
  pbuf_lane u_lane (
    .clk      (clk),
    .lane_in  (pt_in),
    .lane_out (pt_out)
  );

  // BANKS
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    assign write_here[bank] = wcmd_valid_q & (wcmd_bank_q == LBANK_W'(bank));
    assign read_here[bank]  = rcmd_valid_q & (rcmd_bank_q == LBANK_W'(bank));

    pbuf_bank u_bank (
      .clk              (clk),
      .rst_n            (rst_n_q),
      .scan_en          (scan_en),
      .test_hold        (test_hold),
      .write_here       (write_here[bank]),
      .write_slot       (wcmd_slot_q),
      .write_desc       (wcmd_desc_q),
      .write_data       (wcmd_data_q),
      .read_here        (read_here[bank]),
      .read_slot        (rcmd_slot_q),
      .read_tag         (rcmd_tag_q),
      .return_valid     (return_valid[bank]),
      .return_tag       (return_tag[bank]),
      .return_data      (return_data[bank]),
      .return_desc      (return_desc[bank]),
      .return_error     (return_error[bank]),
      .refill_ready     (refill_ready[bank]),
      .refill_grant     (refill_grant[bank]),
      .refill_head      (refill_head[bank]),
      .mbist_select     (mbist_en_q),
      .mbist_ce         (mbist_ce),
      .mbist_link_ce    (mbist_link_ce),
      .mbist_we         (mbist_we),
      .mbist_addr       (mbist_addr),
      .mbist_data       (mbist_data),
      .mbist_mismatch   (mbist_mismatch[3*bank +: 3])
    );
  end

  // READ RETURN
  // At most one bank returns in a cycle, so the banks' outputs are ORed.
  always_comb begin
    merged_tag   = '0;
    merged_data  = '0;
    merged_desc  = '0;
    merged_error = 1'b0;
    for (int bank = 0; bank < BANKS; bank++) begin
      merged_tag   = merged_tag   | ({TAG_W{return_valid[bank]}}  & return_tag[bank]);
      merged_data  = merged_data  | ({CELL_W{return_valid[bank]}} & return_data[bank]);
      merged_desc  = merged_desc  | ({DESC_W{return_valid[bank]}} & return_desc[bank]);
      merged_error = merged_error | (return_valid[bank] & return_error[bank]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      rret_valid <= 1'b0;
    end else begin
      rret_valid <= |return_valid;
    end
  end

  always_ff @(posedge clk) begin
    rret_tag                                      <= merged_tag;
    rret_data                                     <= merged_data;
    {rret_queue, rret_length, rret_sop, rret_eop} <= merged_desc;
    rret_error                                    <= merged_error;
  end

  // REFILL
  pbuf_refill_arbiter u_refill_arbiter (
    .clk           (clk),
    .rst_n         (rst_n_q),
    .test_hold     (test_hold),
    .refill_ready  (refill_ready),
    .credit_return (write_here),
    .head          (refill_head),
    .refill_grant  (refill_grant),
    .refill_valid  (refill_valid),
    .refill_bank   (refill_bank),
    .refill_slot   (refill_slot)
  );

  // SELF-TEST
  pbuf_mbist u_mbist (
    .clk              (clk),
    .rst_n            (rst_n_q),
    .mbist_en         (mbist_en_q),
    .mbist_ce         (mbist_ce),
    .mbist_link_ce    (mbist_link_ce),
    .mbist_we         (mbist_we),
    .mbist_addr       (mbist_addr),
    .mbist_data       (mbist_data),
    .mbist_mismatch   (mbist_mismatch),
    .mbist_done       (mbist_done),
    .mbist_fail       (mbist_fail)
  );

  // SCAN
  assign scan_out = '0;

endmodule
