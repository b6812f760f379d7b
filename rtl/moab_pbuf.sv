// Moab-PBUF shared cell buffer with its allocator, read scheduler, spine and eight partitions.
module moab_pbuf
  import pbuf_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           reg_clk,
  input  logic                           reg_rst_n,

  // write
  input  logic                           wr_valid,
  output logic                           wr_ready,
  input  logic [CELL_W-1:0]              wr_data,
  input  logic [QUEUE_W-1:0]             wr_queue,
  input  logic [LENGTH_W-1:0]            wr_length,
  input  logic                           wr_sop,
  input  logic                           wr_eop,

  // cell address
  output logic                           wr_addr_valid,
  output logic [ADDR_W-1:0]              wr_addr,

  // read request
  input  logic                           rq_valid,
  output logic                           rq_ready,
  input  logic [ADDR_W-1:0]              rq_addr,
  input  logic [TAG_W-1:0]               rq_tag,

  // read data
  output logic                           rd_valid,
  output logic [TAG_W-1:0]               rd_tag,
  output logic [CELL_W-1:0]              rd_data,
  output logic [QUEUE_W-1:0]             rd_queue,
  output logic [LENGTH_W-1:0]            rd_length,
  output logic                           rd_sop,
  output logic                           rd_eop,
  output logic                           rd_error,

  // pass-through, lane 0 in bits 511:0 (south row), lane 1 above it (north row)
  input  logic [2*LANE_W-1:0]            pt_in,
  output logic [2*LANE_W-1:0]            pt_out,

  // registers
  input  logic                           reg_req,
  input  logic                           reg_we,
  input  logic [REG_ADDR_W-1:0]          reg_addr,
  input  logic [REG_DATA_W-1:0]          reg_wdata,
  output logic                           reg_ack,
  output logic [REG_DATA_W-1:0]          reg_rdata,

  // test
  input  logic                           test_mode,
  input  logic                           scan_en,
  input  logic                           scan_reg_en,  // enable of the reg_clk chain
  input  logic [SCAN_CHAINS-1:0]         scan_in,
  output logic [SCAN_CHAINS-1:0]         scan_out,
  input  logic                           mbist_en,
  output logic                           mbist_done,
  output logic                           mbist_fail
);

  localparam int TOP_CHAIN = PARTITIONS * PART_CHAINS;

  // TEST CONTROL
  logic                  core_rst_n;
  logic                  core_mbist_en;
  logic                  ready_hold;
  logic                  reg_domain_rst_n;
  logic [COLUMNS-1:0]    column_rst_n;
  logic                  buffer_ready;
  logic                  window_ready;
  logic [PARTITIONS-1:0] part_mbist_done;
  logic [PARTITIONS-1:0] part_mbist_fail;

  pbuf_test_control u_test_control (
    .clk              (clk),
    .rst_n            (rst_n),
    .reg_clk          (reg_clk),
    .reg_rst_n        (reg_rst_n),
    .test_mode        (test_mode),
    .mbist_en         (mbist_en),
    .core_rst_n       (core_rst_n),
    .core_mbist_en    (core_mbist_en),
    .ready_hold       (ready_hold),
    .reg_domain_rst_n (reg_domain_rst_n),
    .column_rst_n     (column_rst_n),
    .buffer_ready     (buffer_ready),
    .window_ready     (window_ready),
    .wr_ready         (wr_ready),
    .rq_ready         (rq_ready),
    .part_mbist_done  (part_mbist_done),
    .part_mbist_fail  (part_mbist_fail),
    .mbist_done       (mbist_done),
    .mbist_fail       (mbist_fail)
  );

  // Top chains are stitched in the layout, chain 35 with its own enable on reg_clk.
  logic [SCAN_CHAINS-TOP_CHAIN-1:0] unused_top_scan_in;
  logic                             unused_scan_reg_en;

  assign unused_top_scan_in               = scan_in[SCAN_CHAINS-1:TOP_CHAIN];
  assign unused_scan_reg_en               = scan_reg_en;
  assign scan_out[SCAN_CHAINS-1:TOP_CHAIN] = '0;

  // WRITE INPUT
  logic                write_accept;
  logic                init_done;
  logic [QUEUE_W-1:0]  head_queue;
  logic [LENGTH_W-1:0] head_length;
  logic                head_sop;
  logic                head_eop;
  logic [CELL_W-1:0]   head_data;
  logic                issue_wcmd_valid;

  pbuf_write_input u_write_input (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .wr_valid     (wr_valid),
    .wr_ready     (wr_ready),
    .wr_data      (wr_data),
    .wr_queue     (wr_queue),
    .wr_length    (wr_length),
    .wr_sop       (wr_sop),
    .wr_eop       (wr_eop),
    .accept       (write_accept),
    .head_queue   (head_queue),
    .head_length  (head_length),
    .head_sop     (head_sop),
    .head_eop     (head_eop),
    .head_data    (head_data),
    .head_popped  (issue_wcmd_valid)
  );

  // READ WINDOW
  logic [BANK_CODES-1:0]                   bank_idle;
  logic [WINDOW_DEPTH-1:0]                 entry_issuable;
  logic [WINDOW_DEPTH-1:0][BANK_CODES-1:0] entry_bank_onehot;
  logic [WINDOW_DEPTH-1:0][BANK_CODES-1:0] entry_bank_below;
  logic [WINDOW_DEPTH-1:0][SLOT_W-1:0]     entry_slot;
  logic [WINDOW_DEPTH-1:0][TAG_W-1:0]      entry_tag;

  pbuf_read_window u_read_window (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .rq_valid          (rq_valid),
    .rq_ready          (rq_ready),
    .rq_addr           (rq_addr),
    .rq_tag            (rq_tag),
    .window_ready      (window_ready),
    .init_done         (init_done),
    .ready_hold        (ready_hold),
    .bank_idle         (bank_idle),
    .entry_issuable    (entry_issuable),
    .entry_bank_onehot (entry_bank_onehot),
    .entry_bank_below  (entry_bank_below),
    .entry_slot        (entry_slot),
    .entry_tag         (entry_tag)
  );

  // ALLOCATOR AND READ SCHEDULER
  logic                               seed_load;
  logic [15:0]                        seed;
  logic [BANK_W-1:0]                  start_bank;
  logic [PARTITIONS-1:0]              refill_valid;
  logic [PARTITIONS-1:0][LBANK_W-1:0] refill_bank;
  logic [PARTITIONS-1:0][SLOT_W-1:0]  refill_slot;

  logic [BANK_W-1:0]     issue_wcmd_bank;
  logic [SLOT_W-1:0]     issue_wcmd_slot;
  logic [QUEUE_W-1:0]    issue_wcmd_queue;
  logic [LENGTH_W-1:0]   issue_wcmd_length;
  logic                  issue_wcmd_sop;
  logic                  issue_wcmd_eop;
  logic [CELL_W-1:0]     issue_wcmd_data;
  logic                  issue_rcmd_valid;
  logic [BANK_W-1:0]     issue_rcmd_bank;
  logic [SLOT_W-1:0]     issue_rcmd_slot;
  logic [TAG_W-1:0]      issue_rcmd_tag;

  pbuf_lfsr u_lfsr (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .seed_load  (seed_load),
    .seed       (seed),
    .start_bank (start_bank)
  );

  pbuf_bank_state u_bank_state (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .mbist_en          (core_mbist_en),
    .ready_hold        (ready_hold),
    .head_accept       (write_accept),
    .head_queue        (head_queue),
    .head_length       (head_length),
    .head_sop          (head_sop),
    .head_eop          (head_eop),
    .head_data         (head_data),
    .buffer_ready      (buffer_ready),
    .entry_issuable    (entry_issuable),
    .entry_bank_onehot (entry_bank_onehot),
    .entry_bank_below  (entry_bank_below),
    .entry_slot        (entry_slot),
    .entry_tag         (entry_tag),
    .bank_idle         (bank_idle),
    .refill_valid      (refill_valid),
    .refill_bank       (refill_bank),
    .refill_slot       (refill_slot),
    .start_bank        (start_bank),
    .wcmd_valid        (issue_wcmd_valid),
    .wcmd_bank         (issue_wcmd_bank),
    .wcmd_slot         (issue_wcmd_slot),
    .wcmd_queue        (issue_wcmd_queue),
    .wcmd_length       (issue_wcmd_length),
    .wcmd_sop          (issue_wcmd_sop),
    .wcmd_eop          (issue_wcmd_eop),
    .wcmd_data         (issue_wcmd_data),
    .rcmd_valid        (issue_rcmd_valid),
    .rcmd_bank         (issue_rcmd_bank),
    .rcmd_slot         (issue_rcmd_slot),
    .rcmd_tag          (issue_rcmd_tag),
    .wr_addr_valid     (wr_addr_valid),
    .wr_addr           (wr_addr),
    .init_done         (init_done)
  );

  // SPINE
  logic [COLUMNS-1:0]                     south_wcmd_valid;
  logic [COLUMNS-1:0]                     north_wcmd_valid;
  logic [COLUMNS-1:0]                     east_wcmd_valid;
  logic [COLUMNS-1:0]                     south_rcmd_valid;
  logic [COLUMNS-1:0]                     north_rcmd_valid;
  logic [COLUMNS-1:0]                     east_rcmd_valid;
  logic [COLUMNS-1:0][BANK_W-LBANK_W-1:0] east_wcmd_target;
  logic [COLUMNS-1:0][BANK_W-LBANK_W-1:0] east_rcmd_target;
  logic [COLUMNS-1:0][LBANK_W-1:0]        spine_wcmd_bank;
  logic [COLUMNS-1:0][SLOT_W-1:0]         spine_wcmd_slot;
  logic [COLUMNS-1:0][QUEUE_W-1:0]        spine_wcmd_queue;
  logic [COLUMNS-1:0][LENGTH_W-1:0]       spine_wcmd_length;
  logic [COLUMNS-1:0]                     spine_wcmd_sop;
  logic [COLUMNS-1:0]                     spine_wcmd_eop;
  logic [COLUMNS-1:0][CELL_W-1:0]         spine_wcmd_data;
  logic [COLUMNS-1:0][LBANK_W-1:0]        spine_rcmd_bank;
  logic [COLUMNS-1:0][SLOT_W-1:0]         spine_rcmd_slot;
  logic [COLUMNS-1:0][TAG_W-1:0]          spine_rcmd_tag;

  pbuf_spine_stage #(
    .COLUMN (0)
  ) u_spine_0 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .west_wcmd_valid  (issue_wcmd_valid),
    .west_wcmd_bank   (issue_wcmd_bank),
    .west_wcmd_slot   (issue_wcmd_slot),
    .west_wcmd_queue  (issue_wcmd_queue),
    .west_wcmd_length (issue_wcmd_length),
    .west_wcmd_sop    (issue_wcmd_sop),
    .west_wcmd_eop    (issue_wcmd_eop),
    .west_wcmd_data   (issue_wcmd_data),
    .west_rcmd_valid  (issue_rcmd_valid),
    .west_rcmd_bank   (issue_rcmd_bank),
    .west_rcmd_slot   (issue_rcmd_slot),
    .west_rcmd_tag    (issue_rcmd_tag),
    .south_wcmd_valid (south_wcmd_valid[0]),
    .north_wcmd_valid (north_wcmd_valid[0]),
    .east_wcmd_valid  (east_wcmd_valid[0]),
    .south_rcmd_valid (south_rcmd_valid[0]),
    .north_rcmd_valid (north_rcmd_valid[0]),
    .east_rcmd_valid  (east_rcmd_valid[0]),
    .east_wcmd_target (east_wcmd_target[0]),
    .east_rcmd_target (east_rcmd_target[0]),
    .wcmd_bank        (spine_wcmd_bank[0]),
    .wcmd_slot        (spine_wcmd_slot[0]),
    .wcmd_queue       (spine_wcmd_queue[0]),
    .wcmd_length      (spine_wcmd_length[0]),
    .wcmd_sop         (spine_wcmd_sop[0]),
    .wcmd_eop         (spine_wcmd_eop[0]),
    .wcmd_data        (spine_wcmd_data[0]),
    .rcmd_bank        (spine_rcmd_bank[0]),
    .rcmd_slot        (spine_rcmd_slot[0]),
    .rcmd_tag         (spine_rcmd_tag[0])
  );

  pbuf_spine_stage #(
    .COLUMN (1)
  ) u_spine_1 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .west_wcmd_valid  (east_wcmd_valid[0]),
    .west_wcmd_bank   ({east_wcmd_target[0], spine_wcmd_bank[0]}),
    .west_wcmd_slot   (spine_wcmd_slot[0]),
    .west_wcmd_queue  (spine_wcmd_queue[0]),
    .west_wcmd_length (spine_wcmd_length[0]),
    .west_wcmd_sop    (spine_wcmd_sop[0]),
    .west_wcmd_eop    (spine_wcmd_eop[0]),
    .west_wcmd_data   (spine_wcmd_data[0]),
    .west_rcmd_valid  (east_rcmd_valid[0]),
    .west_rcmd_bank   ({east_rcmd_target[0], spine_rcmd_bank[0]}),
    .west_rcmd_slot   (spine_rcmd_slot[0]),
    .west_rcmd_tag    (spine_rcmd_tag[0]),
    .south_wcmd_valid (south_wcmd_valid[1]),
    .north_wcmd_valid (north_wcmd_valid[1]),
    .east_wcmd_valid  (east_wcmd_valid[1]),
    .south_rcmd_valid (south_rcmd_valid[1]),
    .north_rcmd_valid (north_rcmd_valid[1]),
    .east_rcmd_valid  (east_rcmd_valid[1]),
    .east_wcmd_target (east_wcmd_target[1]),
    .east_rcmd_target (east_rcmd_target[1]),
    .wcmd_bank        (spine_wcmd_bank[1]),
    .wcmd_slot        (spine_wcmd_slot[1]),
    .wcmd_queue       (spine_wcmd_queue[1]),
    .wcmd_length      (spine_wcmd_length[1]),
    .wcmd_sop         (spine_wcmd_sop[1]),
    .wcmd_eop         (spine_wcmd_eop[1]),
    .wcmd_data        (spine_wcmd_data[1]),
    .rcmd_bank        (spine_rcmd_bank[1]),
    .rcmd_slot        (spine_rcmd_slot[1]),
    .rcmd_tag         (spine_rcmd_tag[1])
  );

  pbuf_spine_stage #(
    .COLUMN (2)
  ) u_spine_2 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .west_wcmd_valid  (east_wcmd_valid[1]),
    .west_wcmd_bank   ({east_wcmd_target[1], spine_wcmd_bank[1]}),
    .west_wcmd_slot   (spine_wcmd_slot[1]),
    .west_wcmd_queue  (spine_wcmd_queue[1]),
    .west_wcmd_length (spine_wcmd_length[1]),
    .west_wcmd_sop    (spine_wcmd_sop[1]),
    .west_wcmd_eop    (spine_wcmd_eop[1]),
    .west_wcmd_data   (spine_wcmd_data[1]),
    .west_rcmd_valid  (east_rcmd_valid[1]),
    .west_rcmd_bank   ({east_rcmd_target[1], spine_rcmd_bank[1]}),
    .west_rcmd_slot   (spine_rcmd_slot[1]),
    .west_rcmd_tag    (spine_rcmd_tag[1]),
    .south_wcmd_valid (south_wcmd_valid[2]),
    .north_wcmd_valid (north_wcmd_valid[2]),
    .east_wcmd_valid  (east_wcmd_valid[2]),
    .south_rcmd_valid (south_rcmd_valid[2]),
    .north_rcmd_valid (north_rcmd_valid[2]),
    .east_rcmd_valid  (east_rcmd_valid[2]),
    .east_wcmd_target (east_wcmd_target[2]),
    .east_rcmd_target (east_rcmd_target[2]),
    .wcmd_bank        (spine_wcmd_bank[2]),
    .wcmd_slot        (spine_wcmd_slot[2]),
    .wcmd_queue       (spine_wcmd_queue[2]),
    .wcmd_length      (spine_wcmd_length[2]),
    .wcmd_sop         (spine_wcmd_sop[2]),
    .wcmd_eop         (spine_wcmd_eop[2]),
    .wcmd_data        (spine_wcmd_data[2]),
    .rcmd_bank        (spine_rcmd_bank[2]),
    .rcmd_slot        (spine_rcmd_slot[2]),
    .rcmd_tag         (spine_rcmd_tag[2])
  );

  pbuf_spine_stage #(
    .COLUMN (3)
  ) u_spine_3 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .west_wcmd_valid  (east_wcmd_valid[2]),
    .west_wcmd_bank   ({east_wcmd_target[2], spine_wcmd_bank[2]}),
    .west_wcmd_slot   (spine_wcmd_slot[2]),
    .west_wcmd_queue  (spine_wcmd_queue[2]),
    .west_wcmd_length (spine_wcmd_length[2]),
    .west_wcmd_sop    (spine_wcmd_sop[2]),
    .west_wcmd_eop    (spine_wcmd_eop[2]),
    .west_wcmd_data   (spine_wcmd_data[2]),
    .west_rcmd_valid  (east_rcmd_valid[2]),
    .west_rcmd_bank   ({east_rcmd_target[2], spine_rcmd_bank[2]}),
    .west_rcmd_slot   (spine_rcmd_slot[2]),
    .west_rcmd_tag    (spine_rcmd_tag[2]),
    .south_wcmd_valid (south_wcmd_valid[3]),
    .north_wcmd_valid (north_wcmd_valid[3]),
    .east_wcmd_valid  (east_wcmd_valid[3]),
    .south_rcmd_valid (south_rcmd_valid[3]),
    .north_rcmd_valid (north_rcmd_valid[3]),
    .east_rcmd_valid  (east_rcmd_valid[3]),
    .east_wcmd_target (east_wcmd_target[3]),
    .east_rcmd_target (east_rcmd_target[3]),
    .wcmd_bank        (spine_wcmd_bank[3]),
    .wcmd_slot        (spine_wcmd_slot[3]),
    .wcmd_queue       (spine_wcmd_queue[3]),
    .wcmd_length      (spine_wcmd_length[3]),
    .wcmd_sop         (spine_wcmd_sop[3]),
    .wcmd_eop         (spine_wcmd_eop[3]),
    .wcmd_data        (spine_wcmd_data[3]),
    .rcmd_bank        (spine_rcmd_bank[3]),
    .rcmd_slot        (spine_rcmd_slot[3]),
    .rcmd_tag         (spine_rcmd_tag[3])
  );

  // The last column has nothing to its east.
  logic [2*(BANK_W-LBANK_W)+1:0] unused_spine_east;

  assign unused_spine_east = {east_wcmd_valid[COLUMNS-1], east_rcmd_valid[COLUMNS-1],
                              east_wcmd_target[COLUMNS-1], east_rcmd_target[COLUMNS-1]};

  // PARTITIONS
  logic [PARTITIONS-1:0][LANE_W-1:0]   lane;
  logic [PARTITIONS-1:0]               part_rret_valid;
  logic [PARTITIONS-1:0][TAG_W-1:0]    part_rret_tag;
  logic [PARTITIONS-1:0][CELL_W-1:0]   part_rret_data;
  logic [PARTITIONS-1:0][QUEUE_W-1:0]  part_rret_queue;
  logic [PARTITIONS-1:0][LENGTH_W-1:0] part_rret_length;
  logic [PARTITIONS-1:0]               part_rret_sop;
  logic [PARTITIONS-1:0]               part_rret_eop;
  logic [PARTITIONS-1:0]               part_rret_error;
  logic [PARTITIONS-1:0]               part_refill_valid;
  logic [PARTITIONS-1:0][LBANK_W-1:0]  part_refill_bank;
  logic [PARTITIONS-1:0][SLOT_W-1:0]   part_refill_slot;

  pbuf_partition u_part_0 (
    .clk          (clk),
    .rst_n        (column_rst_n[0]),
    .pt_in        (pt_in[LANE_W-1:0]),
    .pt_out       (lane[0]),
    .wcmd_valid   (south_wcmd_valid[0]),
    .wcmd_bank    (spine_wcmd_bank[0]),
    .wcmd_slot    (spine_wcmd_slot[0]),
    .wcmd_queue   (spine_wcmd_queue[0]),
    .wcmd_length  (spine_wcmd_length[0]),
    .wcmd_sop     (spine_wcmd_sop[0]),
    .wcmd_eop     (spine_wcmd_eop[0]),
    .wcmd_data    (spine_wcmd_data[0]),
    .rcmd_valid   (south_rcmd_valid[0]),
    .rcmd_bank    (spine_rcmd_bank[0]),
    .rcmd_slot    (spine_rcmd_slot[0]),
    .rcmd_tag     (spine_rcmd_tag[0]),
    .rret_valid   (part_rret_valid[0]),
    .rret_tag     (part_rret_tag[0]),
    .rret_data    (part_rret_data[0]),
    .rret_queue   (part_rret_queue[0]),
    .rret_length  (part_rret_length[0]),
    .rret_sop     (part_rret_sop[0]),
    .rret_eop     (part_rret_eop[0]),
    .rret_error   (part_rret_error[0]),
    .refill_valid (part_refill_valid[0]),
    .refill_bank  (part_refill_bank[0]),
    .refill_slot  (part_refill_slot[0]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:0]),
    .scan_out     (scan_out[3:0]),
    .mbist_en     (core_mbist_en),
    .mbist_done   (part_mbist_done[0]),
    .mbist_fail   (part_mbist_fail[0])
  );

  pbuf_partition u_part_1 (
    .clk          (clk),
    .rst_n        (column_rst_n[1]),
    .pt_in        (lane[0]),
    .pt_out       (lane[1]),
    .wcmd_valid   (south_wcmd_valid[1]),
    .wcmd_bank    (spine_wcmd_bank[1]),
    .wcmd_slot    (spine_wcmd_slot[1]),
    .wcmd_queue   (spine_wcmd_queue[1]),
    .wcmd_length  (spine_wcmd_length[1]),
    .wcmd_sop     (spine_wcmd_sop[1]),
    .wcmd_eop     (spine_wcmd_eop[1]),
    .wcmd_data    (spine_wcmd_data[1]),
    .rcmd_valid   (south_rcmd_valid[1]),
    .rcmd_bank    (spine_rcmd_bank[1]),
    .rcmd_slot    (spine_rcmd_slot[1]),
    .rcmd_tag     (spine_rcmd_tag[1]),
    .rret_valid   (part_rret_valid[1]),
    .rret_tag     (part_rret_tag[1]),
    .rret_data    (part_rret_data[1]),
    .rret_queue   (part_rret_queue[1]),
    .rret_length  (part_rret_length[1]),
    .rret_sop     (part_rret_sop[1]),
    .rret_eop     (part_rret_eop[1]),
    .rret_error   (part_rret_error[1]),
    .refill_valid (part_refill_valid[1]),
    .refill_bank  (part_refill_bank[1]),
    .refill_slot  (part_refill_slot[1]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:4]),
    .scan_out     (scan_out[7:4]),
    .mbist_en     (core_mbist_en),
    .mbist_done   (part_mbist_done[1]),
    .mbist_fail   (part_mbist_fail[1])
  );

  pbuf_partition u_part_2 (
    .clk          (clk),
    .rst_n        (column_rst_n[2]),
    .pt_in        (lane[1]),
    .pt_out       (lane[2]),
    .wcmd_valid   (south_wcmd_valid[2]),
    .wcmd_bank    (spine_wcmd_bank[2]),
    .wcmd_slot    (spine_wcmd_slot[2]),
    .wcmd_queue   (spine_wcmd_queue[2]),
    .wcmd_length  (spine_wcmd_length[2]),
    .wcmd_sop     (spine_wcmd_sop[2]),
    .wcmd_eop     (spine_wcmd_eop[2]),
    .wcmd_data    (spine_wcmd_data[2]),
    .rcmd_valid   (south_rcmd_valid[2]),
    .rcmd_bank    (spine_rcmd_bank[2]),
    .rcmd_slot    (spine_rcmd_slot[2]),
    .rcmd_tag     (spine_rcmd_tag[2]),
    .rret_valid   (part_rret_valid[2]),
    .rret_tag     (part_rret_tag[2]),
    .rret_data    (part_rret_data[2]),
    .rret_queue   (part_rret_queue[2]),
    .rret_length  (part_rret_length[2]),
    .rret_sop     (part_rret_sop[2]),
    .rret_eop     (part_rret_eop[2]),
    .rret_error   (part_rret_error[2]),
    .refill_valid (part_refill_valid[2]),
    .refill_bank  (part_refill_bank[2]),
    .refill_slot  (part_refill_slot[2]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:8]),
    .scan_out     (scan_out[11:8]),
    .mbist_en     (core_mbist_en),
    .mbist_done   (part_mbist_done[2]),
    .mbist_fail   (part_mbist_fail[2])
  );

  pbuf_partition u_part_3 (
    .clk          (clk),
    .rst_n        (column_rst_n[3]),
    .pt_in        (lane[2]),
    .pt_out       (lane[3]),
    .wcmd_valid   (south_wcmd_valid[3]),
    .wcmd_bank    (spine_wcmd_bank[3]),
    .wcmd_slot    (spine_wcmd_slot[3]),
    .wcmd_queue   (spine_wcmd_queue[3]),
    .wcmd_length  (spine_wcmd_length[3]),
    .wcmd_sop     (spine_wcmd_sop[3]),
    .wcmd_eop     (spine_wcmd_eop[3]),
    .wcmd_data    (spine_wcmd_data[3]),
    .rcmd_valid   (south_rcmd_valid[3]),
    .rcmd_bank    (spine_rcmd_bank[3]),
    .rcmd_slot    (spine_rcmd_slot[3]),
    .rcmd_tag     (spine_rcmd_tag[3]),
    .rret_valid   (part_rret_valid[3]),
    .rret_tag     (part_rret_tag[3]),
    .rret_data    (part_rret_data[3]),
    .rret_queue   (part_rret_queue[3]),
    .rret_length  (part_rret_length[3]),
    .rret_sop     (part_rret_sop[3]),
    .rret_eop     (part_rret_eop[3]),
    .rret_error   (part_rret_error[3]),
    .refill_valid (part_refill_valid[3]),
    .refill_bank  (part_refill_bank[3]),
    .refill_slot  (part_refill_slot[3]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:12]),
    .scan_out     (scan_out[15:12]),
    .mbist_en     (core_mbist_en),
    .mbist_done   (part_mbist_done[3]),
    .mbist_fail   (part_mbist_fail[3])
  );

  pbuf_partition u_part_4 (
    .clk          (clk),
    .rst_n        (column_rst_n[0]),
    .pt_in        (pt_in[2*LANE_W-1:LANE_W]),
    .pt_out       (lane[4]),
    .wcmd_valid   (north_wcmd_valid[0]),
    .wcmd_bank    (spine_wcmd_bank[0]),
    .wcmd_slot    (spine_wcmd_slot[0]),
    .wcmd_queue   (spine_wcmd_queue[0]),
    .wcmd_length  (spine_wcmd_length[0]),
    .wcmd_sop     (spine_wcmd_sop[0]),
    .wcmd_eop     (spine_wcmd_eop[0]),
    .wcmd_data    (spine_wcmd_data[0]),
    .rcmd_valid   (north_rcmd_valid[0]),
    .rcmd_bank    (spine_rcmd_bank[0]),
    .rcmd_slot    (spine_rcmd_slot[0]),
    .rcmd_tag     (spine_rcmd_tag[0]),
    .rret_valid   (part_rret_valid[4]),
    .rret_tag     (part_rret_tag[4]),
    .rret_data    (part_rret_data[4]),
    .rret_queue   (part_rret_queue[4]),
    .rret_length  (part_rret_length[4]),
    .rret_sop     (part_rret_sop[4]),
    .rret_eop     (part_rret_eop[4]),
    .rret_error   (part_rret_error[4]),
    .refill_valid (part_refill_valid[4]),
    .refill_bank  (part_refill_bank[4]),
    .refill_slot  (part_refill_slot[4]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[19:16]),
    .scan_out     (scan_out[19:16]),
    .mbist_en     (core_mbist_en),
    .mbist_done   (part_mbist_done[4]),
    .mbist_fail   (part_mbist_fail[4])
  );

  pbuf_partition u_part_5 (
    .clk          (clk),
    .rst_n        (column_rst_n[1]),
    .pt_in        (lane[4]),
    .pt_out       (lane[5]),
    .wcmd_valid   (north_wcmd_valid[1]),
    .wcmd_bank    (spine_wcmd_bank[1]),
    .wcmd_slot    (spine_wcmd_slot[1]),
    .wcmd_queue   (spine_wcmd_queue[1]),
    .wcmd_length  (spine_wcmd_length[1]),
    .wcmd_sop     (spine_wcmd_sop[1]),
    .wcmd_eop     (spine_wcmd_eop[1]),
    .wcmd_data    (spine_wcmd_data[1]),
    .rcmd_valid   (north_rcmd_valid[1]),
    .rcmd_bank    (spine_rcmd_bank[1]),
    .rcmd_slot    (spine_rcmd_slot[1]),
    .rcmd_tag     (spine_rcmd_tag[1]),
    .rret_valid   (part_rret_valid[5]),
    .rret_tag     (part_rret_tag[5]),
    .rret_data    (part_rret_data[5]),
    .rret_queue   (part_rret_queue[5]),
    .rret_length  (part_rret_length[5]),
    .rret_sop     (part_rret_sop[5]),
    .rret_eop     (part_rret_eop[5]),
    .rret_error   (part_rret_error[5]),
    .refill_valid (part_refill_valid[5]),
    .refill_bank  (part_refill_bank[5]),
    .refill_slot  (part_refill_slot[5]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[23:20]),
    .scan_out     (scan_out[23:20]),
    .mbist_en     (core_mbist_en),
    .mbist_done   (part_mbist_done[5]),
    .mbist_fail   (part_mbist_fail[5])
  );

  pbuf_partition u_part_6 (
    .clk          (clk),
    .rst_n        (column_rst_n[2]),
    .pt_in        (lane[5]),
    .pt_out       (lane[6]),
    .wcmd_valid   (north_wcmd_valid[2]),
    .wcmd_bank    (spine_wcmd_bank[2]),
    .wcmd_slot    (spine_wcmd_slot[2]),
    .wcmd_queue   (spine_wcmd_queue[2]),
    .wcmd_length  (spine_wcmd_length[2]),
    .wcmd_sop     (spine_wcmd_sop[2]),
    .wcmd_eop     (spine_wcmd_eop[2]),
    .wcmd_data    (spine_wcmd_data[2]),
    .rcmd_valid   (north_rcmd_valid[2]),
    .rcmd_bank    (spine_rcmd_bank[2]),
    .rcmd_slot    (spine_rcmd_slot[2]),
    .rcmd_tag     (spine_rcmd_tag[2]),
    .rret_valid   (part_rret_valid[6]),
    .rret_tag     (part_rret_tag[6]),
    .rret_data    (part_rret_data[6]),
    .rret_queue   (part_rret_queue[6]),
    .rret_length  (part_rret_length[6]),
    .rret_sop     (part_rret_sop[6]),
    .rret_eop     (part_rret_eop[6]),
    .rret_error   (part_rret_error[6]),
    .refill_valid (part_refill_valid[6]),
    .refill_bank  (part_refill_bank[6]),
    .refill_slot  (part_refill_slot[6]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[27:24]),
    .scan_out     (scan_out[27:24]),
    .mbist_en     (core_mbist_en),
    .mbist_done   (part_mbist_done[6]),
    .mbist_fail   (part_mbist_fail[6])
  );

  pbuf_partition u_part_7 (
    .clk          (clk),
    .rst_n        (column_rst_n[3]),
    .pt_in        (lane[6]),
    .pt_out       (lane[7]),
    .wcmd_valid   (north_wcmd_valid[3]),
    .wcmd_bank    (spine_wcmd_bank[3]),
    .wcmd_slot    (spine_wcmd_slot[3]),
    .wcmd_queue   (spine_wcmd_queue[3]),
    .wcmd_length  (spine_wcmd_length[3]),
    .wcmd_sop     (spine_wcmd_sop[3]),
    .wcmd_eop     (spine_wcmd_eop[3]),
    .wcmd_data    (spine_wcmd_data[3]),
    .rcmd_valid   (north_rcmd_valid[3]),
    .rcmd_bank    (spine_rcmd_bank[3]),
    .rcmd_slot    (spine_rcmd_slot[3]),
    .rcmd_tag     (spine_rcmd_tag[3]),
    .rret_valid   (part_rret_valid[7]),
    .rret_tag     (part_rret_tag[7]),
    .rret_data    (part_rret_data[7]),
    .rret_queue   (part_rret_queue[7]),
    .rret_length  (part_rret_length[7]),
    .rret_sop     (part_rret_sop[7]),
    .rret_eop     (part_rret_eop[7]),
    .rret_error   (part_rret_error[7]),
    .refill_valid (part_refill_valid[7]),
    .refill_bank  (part_refill_bank[7]),
    .refill_slot  (part_refill_slot[7]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[31:28]),
    .scan_out     (scan_out[31:28]),
    .mbist_en     (core_mbist_en),
    .mbist_done   (part_mbist_done[7]),
    .mbist_fail   (part_mbist_fail[7])
  );

  assign pt_out = {lane[PARTITIONS-1], lane[COLUMNS-1]};

  // READ RETURN
  logic [COLUMNS-2:0]                ret_valid;
  logic [COLUMNS-2:0][TAG_W-1:0]     ret_tag;
  logic [COLUMNS-2:0][CELL_W-1:0]    ret_data;
  logic [COLUMNS-2:0][QUEUE_W-1:0]   ret_queue;
  logic [COLUMNS-2:0][LENGTH_W-1:0]  ret_length;
  logic [COLUMNS-2:0]                ret_sop;
  logic [COLUMNS-2:0]                ret_eop;
  logic [COLUMNS-2:0]                ret_error;

  pbuf_return_stage u_return_0 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .west_valid   (1'b0),
    .west_tag     ('0),
    .west_data    ('0),
    .west_queue   ('0),
    .west_length  ('0),
    .west_sop     (1'b0),
    .west_eop     (1'b0),
    .west_error   (1'b0),
    .south_valid  (part_rret_valid[0]),
    .south_tag    (part_rret_tag[0]),
    .south_data   (part_rret_data[0]),
    .south_queue  (part_rret_queue[0]),
    .south_length (part_rret_length[0]),
    .south_sop    (part_rret_sop[0]),
    .south_eop    (part_rret_eop[0]),
    .south_error  (part_rret_error[0]),
    .north_valid  (part_rret_valid[4]),
    .north_tag    (part_rret_tag[4]),
    .north_data   (part_rret_data[4]),
    .north_queue  (part_rret_queue[4]),
    .north_length (part_rret_length[4]),
    .north_sop    (part_rret_sop[4]),
    .north_eop    (part_rret_eop[4]),
    .north_error  (part_rret_error[4]),
    .ret_valid    (ret_valid[0]),
    .ret_tag      (ret_tag[0]),
    .ret_data     (ret_data[0]),
    .ret_queue    (ret_queue[0]),
    .ret_length   (ret_length[0]),
    .ret_sop      (ret_sop[0]),
    .ret_eop      (ret_eop[0]),
    .ret_error    (ret_error[0])
  );

  pbuf_return_stage u_return_1 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .west_valid   (ret_valid[0]),
    .west_tag     (ret_tag[0]),
    .west_data    (ret_data[0]),
    .west_queue   (ret_queue[0]),
    .west_length  (ret_length[0]),
    .west_sop     (ret_sop[0]),
    .west_eop     (ret_eop[0]),
    .west_error   (ret_error[0]),
    .south_valid  (part_rret_valid[1]),
    .south_tag    (part_rret_tag[1]),
    .south_data   (part_rret_data[1]),
    .south_queue  (part_rret_queue[1]),
    .south_length (part_rret_length[1]),
    .south_sop    (part_rret_sop[1]),
    .south_eop    (part_rret_eop[1]),
    .south_error  (part_rret_error[1]),
    .north_valid  (part_rret_valid[5]),
    .north_tag    (part_rret_tag[5]),
    .north_data   (part_rret_data[5]),
    .north_queue  (part_rret_queue[5]),
    .north_length (part_rret_length[5]),
    .north_sop    (part_rret_sop[5]),
    .north_eop    (part_rret_eop[5]),
    .north_error  (part_rret_error[5]),
    .ret_valid    (ret_valid[1]),
    .ret_tag      (ret_tag[1]),
    .ret_data     (ret_data[1]),
    .ret_queue    (ret_queue[1]),
    .ret_length   (ret_length[1]),
    .ret_sop      (ret_sop[1]),
    .ret_eop      (ret_eop[1]),
    .ret_error    (ret_error[1])
  );

  pbuf_return_stage u_return_2 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .west_valid   (ret_valid[1]),
    .west_tag     (ret_tag[1]),
    .west_data    (ret_data[1]),
    .west_queue   (ret_queue[1]),
    .west_length  (ret_length[1]),
    .west_sop     (ret_sop[1]),
    .west_eop     (ret_eop[1]),
    .west_error   (ret_error[1]),
    .south_valid  (part_rret_valid[2]),
    .south_tag    (part_rret_tag[2]),
    .south_data   (part_rret_data[2]),
    .south_queue  (part_rret_queue[2]),
    .south_length (part_rret_length[2]),
    .south_sop    (part_rret_sop[2]),
    .south_eop    (part_rret_eop[2]),
    .south_error  (part_rret_error[2]),
    .north_valid  (part_rret_valid[6]),
    .north_tag    (part_rret_tag[6]),
    .north_data   (part_rret_data[6]),
    .north_queue  (part_rret_queue[6]),
    .north_length (part_rret_length[6]),
    .north_sop    (part_rret_sop[6]),
    .north_eop    (part_rret_eop[6]),
    .north_error  (part_rret_error[6]),
    .ret_valid    (ret_valid[2]),
    .ret_tag      (ret_tag[2]),
    .ret_data     (ret_data[2]),
    .ret_queue    (ret_queue[2]),
    .ret_length   (ret_length[2]),
    .ret_sop      (ret_sop[2]),
    .ret_eop      (ret_eop[2]),
    .ret_error    (ret_error[2])
  );

  pbuf_return_stage u_return_3 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .west_valid   (ret_valid[2]),
    .west_tag     (ret_tag[2]),
    .west_data    (ret_data[2]),
    .west_queue   (ret_queue[2]),
    .west_length  (ret_length[2]),
    .west_sop     (ret_sop[2]),
    .west_eop     (ret_eop[2]),
    .west_error   (ret_error[2]),
    .south_valid  (part_rret_valid[3]),
    .south_tag    (part_rret_tag[3]),
    .south_data   (part_rret_data[3]),
    .south_queue  (part_rret_queue[3]),
    .south_length (part_rret_length[3]),
    .south_sop    (part_rret_sop[3]),
    .south_eop    (part_rret_eop[3]),
    .south_error  (part_rret_error[3]),
    .north_valid  (part_rret_valid[7]),
    .north_tag    (part_rret_tag[7]),
    .north_data   (part_rret_data[7]),
    .north_queue  (part_rret_queue[7]),
    .north_length (part_rret_length[7]),
    .north_sop    (part_rret_sop[7]),
    .north_eop    (part_rret_eop[7]),
    .north_error  (part_rret_error[7]),
    .ret_valid    (rd_valid),
    .ret_tag      (rd_tag),
    .ret_data     (rd_data),
    .ret_queue    (rd_queue),
    .ret_length   (rd_length),
    .ret_sop      (rd_sop),
    .ret_eop      (rd_eop),
    .ret_error    (rd_error)
  );

  // REFILL
  // Each stage adds the channels of its own two partitions below those arriving from the east.
  logic [1:0]              refill_3_valid;
  logic [1:0][LBANK_W-1:0] refill_3_bank;
  logic [1:0][SLOT_W-1:0]  refill_3_slot;
  logic [3:0]              refill_2_valid;
  logic [3:0][LBANK_W-1:0] refill_2_bank;
  logic [3:0][SLOT_W-1:0]  refill_2_slot;
  logic [5:0]              refill_1_valid;
  logic [5:0][LBANK_W-1:0] refill_1_bank;
  logic [5:0][SLOT_W-1:0]  refill_1_slot;
  logic [7:0]              refill_0_valid;
  logic [7:0][LBANK_W-1:0] refill_0_bank;
  logic [7:0][SLOT_W-1:0]  refill_0_slot;

  pbuf_refill_stage #(
    .CHANNELS (2)
  ) u_refill_3 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  ({part_refill_valid[7], part_refill_valid[3]}),
    .in_bank   ({part_refill_bank[7], part_refill_bank[3]}),
    .in_slot   ({part_refill_slot[7], part_refill_slot[3]}),
    .out_valid (refill_3_valid),
    .out_bank  (refill_3_bank),
    .out_slot  (refill_3_slot)
  );

  pbuf_refill_stage #(
    .CHANNELS (4)
  ) u_refill_2 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  ({refill_3_valid, part_refill_valid[6], part_refill_valid[2]}),
    .in_bank   ({refill_3_bank, part_refill_bank[6], part_refill_bank[2]}),
    .in_slot   ({refill_3_slot, part_refill_slot[6], part_refill_slot[2]}),
    .out_valid (refill_2_valid),
    .out_bank  (refill_2_bank),
    .out_slot  (refill_2_slot)
  );

  pbuf_refill_stage #(
    .CHANNELS (6)
  ) u_refill_1 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  ({refill_2_valid, part_refill_valid[5], part_refill_valid[1]}),
    .in_bank   ({refill_2_bank, part_refill_bank[5], part_refill_bank[1]}),
    .in_slot   ({refill_2_slot, part_refill_slot[5], part_refill_slot[1]}),
    .out_valid (refill_1_valid),
    .out_bank  (refill_1_bank),
    .out_slot  (refill_1_slot)
  );

  pbuf_refill_stage #(
    .CHANNELS (8)
  ) u_refill_0 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  ({refill_1_valid, part_refill_valid[4], part_refill_valid[0]}),
    .in_bank   ({refill_1_bank, part_refill_bank[4], part_refill_bank[0]}),
    .in_slot   ({refill_1_slot, part_refill_slot[4], part_refill_slot[0]}),
    .out_valid (refill_0_valid),
    .out_bank  (refill_0_bank),
    .out_slot  (refill_0_slot)
  );

  // channel 2c carries partition c, channel 2c+1 partition c+4
  for (genvar part = 0; part < PARTITIONS; part++) begin : g_refill_order
    localparam int CHANNEL = 2 * (part % COLUMNS) + part / COLUMNS;

    assign refill_valid[part] = refill_0_valid[CHANNEL];
    assign refill_bank[part]  = refill_0_bank[CHANNEL];
    assign refill_slot[part]  = refill_0_slot[CHANNEL];
  end

  // REGISTER PORT
  logic                  request;
  logic                  request_we;
  logic [REG_ADDR_W-1:0] request_addr;
  logic [REG_DATA_W-1:0] request_wdata;
  logic                  acknowledge;
  logic [REG_DATA_W-1:0] acknowledge_rdata;

  pbuf_reg_port u_reg_port (
    .reg_clk           (reg_clk),
    .rst_n             (reg_domain_rst_n),
    .reg_req           (reg_req),
    .reg_we            (reg_we),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .request           (request),
    .request_we        (request_we),
    .request_addr      (request_addr),
    .request_wdata     (request_wdata),
    .acknowledge       (acknowledge),
    .acknowledge_rdata (acknowledge_rdata)
  );

  pbuf_reg_core u_reg_core (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .request           (request),
    .request_we        (request_we),
    .request_addr      (request_addr),
    .request_wdata     (request_wdata),
    .acknowledge       (acknowledge),
    .acknowledge_rdata (acknowledge_rdata),
    .write_accept      (write_accept),
    .read_return       (rd_valid),
    .read_error        (rd_error),
    .init_done         (init_done),
    .mbist_done        (mbist_done),
    .mbist_fail        (mbist_fail),
    .seed_load         (seed_load),
    .seed              (seed)
  );

endmodule
