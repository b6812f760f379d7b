module pbuf_tb;

  import pbuf_pkg::*;

  typedef pbuf_ref_model::cell_t cell_t;

  // SETTINGS
  localparam real REG_PERIOD_NS    = 10.0;
  localparam real REG_PHASE_NS     = 3.37;   // reg_clk is asynchronous to clk
  localparam real CORE_RESET_NS    = 50.0;
  localparam real REG_RESET_NS     = 40.0;
  localparam int  PRESENT_BANKS    = PARTITIONS * BANKS_PER_PARTITION;
  localparam int  CAPACITY         = PRESENT_BANKS * BANK_SLOTS;
  localparam int  TAGS             = 1 << TAG_W;
  localparam int  SWEEP_CYCLES     = BANK_SLOTS;
  localparam int  INIT_LIMIT       = 200;    // clk cycles from the end of reset to the readies
  localparam int  INPUT_ENTRIES    = 2;
  localparam int  WAITING_LIMIT    = INPUT_ENTRIES + 2;   // two more whose address is chosen but not out
  localparam int  IDLE_LATENCY     = 13;
  localparam int  LATENCY_LIMIT    = 14;
  localparam real WRITE_READ_LIMIT = 95.0;
  localparam int  MBIST_LIMIT      = 3000;
  localparam int  MBIST_SETTLE     = 16;     // edges for mbist_done and mbist_fail to clear
  localparam real READY_FALL_NS    = 1.0;    // readies low this long after rst_n falls
  localparam real ACCEPT_STOP_NS   = 1.5;    // no transfer at an edge this long after rst_n falls
  localparam int  REG_ACK_LIMIT    = 8;      // reg_clk cycles, while the core is out of reset

  localparam logic [15:0] ID_ADDRESS     = 16'h0000;
  localparam logic [15:0] STATUS_ADDRESS = 16'h0004;
  localparam logic [15:0] SEED_ADDRESS   = 16'h0008;
  localparam logic [15:0] SCRATCH_ADDRESS = 16'h000C;
  localparam logic [15:0] WRITES_ADDRESS = 16'h0010;
  localparam logic [15:0] READS_ADDRESS  = 16'h0014;
  localparam logic [15:0] ERRORS_ADDRESS = 16'h0018;

  // script entries for the requester: an address, a readable cell of a bank, or any readable cell
  localparam int ANY_CELL = -1000;

  typedef enum int {READ_LIVE, READ_FREE, READ_ANY, READ_SCRIPT} read_mode_t;

  // RUN ARGUMENTS
  string test_name     = "workload";
  int    seed          = 1;
  real   period_ns     = 1.0;
  string fault_scope   = "";     // +stuck_scope, with +stuck_bit_256x64 and +stuck_bit_128x64
  bit    fault_restart = 1'b0;   // +fault_restart

  // PORTS
  logic                      clk = 1'b0;
  logic                      rst_n = 1'b1;
  logic                      reg_clk = 1'b0;
  logic                      reg_rst_n = 1'b1;
  logic                      wr_valid = 1'b0;
  logic                      wr_ready;
  logic [CELL_W-1:0]         wr_data = '0;
  logic [QUEUE_W-1:0]        wr_queue = '0;
  logic [LENGTH_W-1:0]       wr_length = '0;
  logic                      wr_sop = 1'b0;
  logic                      wr_eop = 1'b0;
  logic                      wr_addr_valid;
  logic [ADDR_W-1:0]         wr_addr;
  logic                      rq_valid = 1'b0;
  logic                      rq_ready;
  logic [ADDR_W-1:0]         rq_addr = '0;
  logic [TAG_W-1:0]          rq_tag = '0;
  logic                      rd_valid;
  logic [TAG_W-1:0]          rd_tag;
  logic [CELL_W-1:0]         rd_data;
  logic [QUEUE_W-1:0]        rd_queue;
  logic [LENGTH_W-1:0]       rd_length;
  logic                      rd_sop;
  logic                      rd_eop;
  logic                      rd_error;
  logic [2*LANE_W-1:0]       pt_in = '0;
  logic [2*LANE_W-1:0]       pt_out;
  logic                      reg_req = 1'b0;
  logic                      reg_we = 1'b0;
  logic [REG_ADDR_W-1:0]     reg_addr = '0;
  logic [REG_DATA_W-1:0]     reg_wdata = '0;
  logic                      reg_ack;
  logic [REG_DATA_W-1:0]     reg_rdata;
  logic                      test_mode = 1'b0;
  logic                      scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0]    scan_in = '0;
  logic [SCAN_CHAINS-1:0]    scan_out;
  logic                      mbist_en = 1'b0;
  logic                      mbist_done;
  logic                      mbist_fail;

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
    .pt_in         (pt_in),
    .pt_out        (pt_out),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_reg_en   (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .mbist_en      (mbist_en),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail)
  );

  // CLOCKS
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(REG_PHASE_NS);
    forever begin
      #(REG_PERIOD_NS / 2.0);
      reg_clk = ~reg_clk;
    end
  end

  // BENCH STATE
  pbuf_ref_model model;

  longint cycle = 0;
  int     errors = 0;
  int     max_errors = 20;
  bit     finished = 1'b0;
  bit     checking = 1'b0;
  bit     reg_checking = 1'b0;

  // core reset and readiness
  int     core_reset_edges = 0;
  int     quiet_edges = 0;
  bit     need_sweep = 1'b0;
  bit     wr_ready_seen = 1'b0;
  bit     rq_ready_seen = 1'b0;
  longint reset_release_edge = 0;
  real    rst_fall_time = 0.0;
  bit     init_late = 1'b0;
  bit     mbist_locked = 1'b0;
  logic   mbist_en_before = 1'b0;
  longint mbist_start_edge = 0;
  int     mbist_cycles = 0;
  int     idle_waiting = 0;     // cells without a sampled address after the edge before

  // transfers accepted at the last edge
  bit     wr_fired = 1'b0;
  bit     rq_fired = 1'b0;

  // write driver
  bit     wr_offer = 1'b0;
  int     wr_rate = 100;

  // read driver
  bit                   rq_offer = 1'b0;
  read_mode_t           rq_mode = READ_LIVE;
  int                   rq_rate = 100;
  logic [BANK_CODES-1:0] rq_banks = '1;
  int                   rq_limit = TAGS;
  int                   rq_fresh = 0;        // percent of reads aimed at the address given out last
  int                   rq_script [$];

  // pass-through
  bit                  pt_invert = 1'b0;
  bit                  pt_checking = 1'b0;
  longint              pt_from = 0;
  logic [2*LANE_W-1:0] pt_history [8];
  int                  pt_errors = 0;

  // read statistics
  bit     tag_measured [TAGS];
  bit     latency_measuring = 1'b0;
  int     latency_worst = -1;
  int     latency_best = 1 << 30;
  int     latency_count = 0;
  int     stream_worst = -1;
  int     stream_best = 1 << 30;
  bit     order_checking = 1'b0;
  longint order_last = -1;
  longint order_newest = -1;
  int     out_of_order = 0;
  int     outstanding_peak = 0;
  int     rq_blocked_edges = 0;
  logic [TAGS-1:0] tags_used = '0;

  // write statistics
  bit     recording_banks = 1'b0;
  int     recorded_banks [$];

  // workload window
  bit     measuring = 1'b0;
  longint window_edges = 0;
  longint window_both = 0;

  // MBIST
  int     mbist_low_edges = 0;
  bit     mbist_done_seen = 1'b0;
  bit     mbist_fail_seen = 1'b0;

  // register port
  int                    reg_reset_edges = 0;
  int                    reg_release_edges = 0;
  logic                  reg_ack_before = 1'b0;
  logic [REG_DATA_W-1:0] reg_rdata_before = '0;
  real                   reg_ack_time = 0.0;
  int                    reg_hold_max = 2;
  int                    transfer_reg_cycles = 0;
  int                    ack_reg_cycles = 0;    // edges from the request sampled high to reg_ack high

  // REPORTING
  function automatic void fail(string message);
    errors++;
    if (errors <= max_errors) begin
      $display("ERROR at %0.3f ns (clk edge %0d): %s", $realtime, cycle, message);
    end
  endfunction

  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish(0);
  endtask

  initial begin
    wait (errors >= max_errors);
    $display("stopping after %0d errors", errors);
    finish_run();
  end

  // BANK HELPERS
  function automatic int present_bank(int index);
    return (index / BANKS_PER_PARTITION) * (1 << LBANK_W) + index % BANKS_PER_PARTITION;
  endfunction

  function automatic logic [BANK_CODES-1:0] present_mask();
    logic [BANK_CODES-1:0] mask;
    mask = '0;
    for (int index = 0; index < PRESENT_BANKS; index++) begin
      mask[present_bank(index)] = 1'b1;
    end
    return mask;
  endfunction

  function automatic int random_present_address();
    return present_bank($urandom_range(PRESENT_BANKS - 1)) * BANK_SLOTS + $urandom_range(BANK_SLOTS - 1);
  endfunction

  function automatic cell_t random_cell();
    cell_t contents;
    for (int word = 0; word < CELL_W / 32; word++) begin
      contents.data[word*32 +: 32] = $urandom();
    end
    contents.queue  = QUEUE_W'($urandom());
    contents.length = LENGTH_W'($urandom());
    contents.sop    = 1'($urandom());
    contents.eop    = 1'($urandom());
    return contents;
  endfunction

  function automatic logic [2*LANE_W-1:0] random_lanes();
    logic [2*LANE_W-1:0] bits;
    for (int word = 0; word < 2 * LANE_W / 32; word++) begin
      bits[word*32 +: 32] = $urandom();
    end
    return bits;
  endfunction

  // WRITE DRIVER
  // A cell is offered after the falling edge and held until an edge accepts it.
  always @(negedge clk) begin
    if (!wr_valid || wr_fired) begin
      wr_valid = 1'b0;
      if (wr_offer && $urandom_range(99) < wr_rate) begin
        wr_valid = 1'b1;
        {wr_data, wr_queue, wr_length, wr_sop, wr_eop} = random_cell();
      end
    end
  end

  // READ DRIVER
  function automatic int free_tag();
    int candidates [$];
    for (int tag = 0; tag < TAGS; tag++) begin
      if (!model.tag_busy[tag]) begin
        candidates.push_back(tag);
      end
    end
    if (candidates.size() == 0) begin
      return -1;
    end
    return candidates[$urandom_range(candidates.size() - 1)];
  endfunction

  function automatic int script_address(int entry);
    int address;
    if (entry >= 0) begin
      return entry;
    end
    if (entry == ANY_CELL) begin
      return model.pick_readable(present_mask());
    end
    address = model.pick_readable(BANK_CODES'(1) << (-entry - 1));
    if (address < 0) begin
      address = model.pick_free(BANK_CODES'(1) << (-entry - 1));
    end
    return address;
  endfunction

  always @(negedge clk) begin
    int tag;
    int address;
    if (!rq_valid || rq_fired) begin
      rq_valid = 1'b0;
      if (rq_offer && model.tags_busy < rq_limit && $urandom_range(99) < rq_rate) begin
        tag     = free_tag();
        address = -1;
        if (tag >= 0) begin
          case (rq_mode)
            READ_LIVE: begin
              address = -1;
              if ($urandom_range(99) < rq_fresh && model.newest_address >= 0) begin
                if (model.readable_index[model.newest_address] >= 0 && rq_banks[model.newest_address / BANK_SLOTS]) begin
                  address = model.newest_address;
                end
              end
              if (address < 0) begin
                address = model.pick_readable(rq_banks);
              end
            end
            READ_FREE: address = model.pick_free(rq_banks);
            READ_ANY:  address = random_present_address();
            default: begin
              if (rq_script.size() > 0) begin
                address = script_address(rq_script.pop_front());
              end
            end
          endcase
        end
        if (tag >= 0 && address >= 0) begin
          rq_valid = 1'b1;
          rq_tag   = TAG_W'(tag);
          rq_addr  = ADDR_W'(address);
        end
      end
    end
  end

  // PASS-THROUGH DRIVER
  always @(negedge clk) begin
    if (pt_invert) begin
      pt_in = ~pt_in;
    end else begin
      pt_in = random_lanes();
    end
  end

  // CORE MONITOR
  // Everything is sampled at the rising edge, so a ready counts only as the edge saw it.
  function automatic void check_pass_through();
    logic [2*LANE_W-1:0] expected;
    string               closest;
    pt_history[cycle % 8] = pt_in;
    if (!pt_checking || cycle < pt_from) begin
      return;
    end
    expected = pt_history[(cycle - 4) % 8];
    for (int lane = 0; lane < 2; lane++) begin
      if (pt_out[lane*LANE_W +: LANE_W] !== expected[lane*LANE_W +: LANE_W]) begin
        closest = "no recent input";
        for (int delay = 0; delay < 8; delay++) begin
          if (pt_out[lane*LANE_W +: LANE_W] === pt_history[(cycle - delay) % 8][lane*LANE_W +: LANE_W]) begin
            closest = $sformatf("the input of %0d edges before", delay);
          end
        end
        pt_errors++;
        if (pt_errors <= 4) begin
          fail($sformatf("pt_out lane %0d differs from pt_in of 4 edges before; it matches %s", lane, closest));
        end
      end
    end
  endfunction

  function automatic void check_mbist_outputs();
    if ($isunknown({mbist_done, mbist_fail})) begin
      fail("mbist_done or mbist_fail unknown");
    end
    if (mbist_en && !mbist_en_before && core_reset_edges == 0 && cycle - reset_release_edge > 5) begin
      mbist_locked = 1'b1;
    end
    if (mbist_en && !mbist_en_before) begin
      mbist_start_edge = cycle;
    end
    if (mbist_en && (wr_addr_valid || rd_valid)) begin
      fail($sformatf("wr_addr_valid=%b rd_valid=%b with mbist_en high", wr_addr_valid, rd_valid));
    end
    if (mbist_en && mbist_fail && !mbist_done) begin
      fail("mbist_fail high while mbist_done is low");
    end
    if (mbist_en && !mbist_done_seen && !mbist_done && cycle - mbist_start_edge == MBIST_LIMIT + 1) begin
      fail($sformatf("mbist_done not high %0d cycles after the self-test started", MBIST_LIMIT));
    end
    if (!mbist_en) begin
      mbist_done_seen = 1'b0;
      if (mbist_low_edges < MBIST_SETTLE) begin
        mbist_low_edges++;
      end else if (mbist_done || mbist_fail) begin
        fail($sformatf("mbist_done=%b mbist_fail=%b with mbist_en low", mbist_done, mbist_fail));
      end
    end else begin
      mbist_low_edges = 0;
      if (mbist_done_seen) begin
        if (!mbist_done) begin
          fail("mbist_done fell while mbist_en stayed high");
        end else if (mbist_fail !== mbist_fail_seen) begin
          fail("mbist_fail changed while mbist_done was high");
        end
      end else if (mbist_done) begin
        mbist_done_seen = 1'b1;
        mbist_fail_seen = mbist_fail;
        mbist_cycles    = int'(cycle - mbist_start_edge);
      end
    end
  endfunction

  function automatic void check_return();
    cell_t  got;
    int     latency;
    bit     measured;
    longint age;
    string  problem;
    if ($isunknown({rd_tag, rd_error})) begin
      fail("rd_tag or rd_error unknown with rd_valid high");
      return;
    end
    got.data   = rd_data;
    got.queue  = rd_queue;
    got.length = rd_length;
    got.sop    = rd_sop;
    got.eop    = rd_eop;
    age        = model.tag_sequence[rd_tag];
    measured   = tag_measured[rd_tag] && model.tag_busy[rd_tag];
    problem    = model.return_read(rd_tag, rd_error, got, cycle, latency);
    tag_measured[rd_tag] = 1'b0;
    if (problem != "") begin
      fail(problem);
      return;
    end
    if (measured) begin
      latency_count++;
      if (latency > latency_worst) begin
        latency_worst = latency;
      end
      if (latency < latency_best) begin
        latency_best = latency;
      end
      if (latency != IDLE_LATENCY) begin
        fail($sformatf("rd_tag %0d: a read with no read or write ahead of it took %0d cycles, not %0d",
                       rd_tag, latency, IDLE_LATENCY));
      end
    end else if (latency_measuring) begin
      if (latency > stream_worst) begin
        stream_worst = latency;
      end
      if (latency < stream_best) begin
        stream_best = latency;
      end
    end
    if (age < order_newest) begin
      out_of_order++;
    end else begin
      order_newest = age;
    end
    if (order_checking) begin
      if (age < order_last) begin
        fail($sformatf("rd_tag %0d returned ahead of an older read of the same bank", rd_tag));
      end
      order_last = age;
    end
  endfunction

  function automatic void check_core_edge();
    string problem;
    cell_t contents;

    // CORE RESET
    // A transfer at an edge less than 1.5 ns after rst_n fell may still be counted, and is then
    // dropped with everything else.
    if (!rst_n) begin
      if ((wr_ready || rq_ready) && $realtime - rst_fall_time >= ACCEPT_STOP_NS) begin
        fail($sformatf("wr_ready=%b rq_ready=%b at an edge %0.2f ns after rst_n fell",
                       wr_ready, rq_ready, $realtime - rst_fall_time));
      end
      if (core_reset_edges == 0) begin
        model.reset_core();
        for (int tag = 0; tag < TAGS; tag++) begin
          tag_measured[tag] = 1'b0;
        end
      end else if (core_reset_edges >= 2 && (wr_addr_valid || rd_valid)) begin
        fail($sformatf("wr_addr_valid=%b rd_valid=%b launched in core reset", wr_addr_valid, rd_valid));
      end
      if (core_reset_edges >= MBIST_SETTLE && (mbist_done || mbist_fail)) begin
        fail($sformatf("mbist_done=%b mbist_fail=%b in core reset", mbist_done, mbist_fail));
      end
      core_reset_edges++;
      quiet_edges     = 0;
      need_sweep      = 1'b1;
      init_late       = 1'b0;
      mbist_locked    = 1'b0;
      wr_ready_seen   = 1'b0;
      rq_ready_seen   = 1'b0;
      mbist_done_seen = 1'b0;
      mbist_en_before = mbist_en;
      mbist_start_edge = cycle;
      idle_waiting    = 0;
      return;
    end
    if (core_reset_edges > 0) begin
      reset_release_edge = cycle;
    end
    core_reset_edges = 0;

    if ($isunknown({wr_ready, rq_ready, wr_addr_valid, rd_valid})) begin
      fail($sformatf("control output unknown: wr_ready=%b rq_ready=%b wr_addr_valid=%b rd_valid=%b",
                     wr_ready, rq_ready, wr_addr_valid, rd_valid));
      return;
    end

    // readiness: low under the test modes, and after a reset until a sweep could have finished
    if ((mbist_en || test_mode) && (wr_ready || rq_ready)) begin
      fail($sformatf("wr_ready=%b rq_ready=%b with mbist_en=%b test_mode=%b", wr_ready, rq_ready, mbist_en, test_mode));
    end
    if (mbist_en || test_mode) begin
      quiet_edges = 0;
    end else begin
      quiet_edges++;
    end
    if (need_sweep && (wr_ready || rq_ready)) begin
      if (quiet_edges <= SWEEP_CYCLES) begin
        fail($sformatf("ready %0d edges after reset and test modes ended, before a %0d-cycle sweep could finish",
                       quiet_edges, SWEEP_CYCLES));
      end
      need_sweep = 1'b0;
    end
    if (mbist_locked && (wr_ready || rq_ready)) begin
      fail($sformatf("wr_ready=%b rq_ready=%b after a self-test with no core reset since", wr_ready, rq_ready));
      mbist_locked = 1'b0;
    end
    wr_ready_seen |= wr_ready;
    rq_ready_seen |= rq_ready;
    if (!(wr_ready_seen && rq_ready_seen) && !mbist_locked && !init_late && quiet_edges > INIT_LIMIT + 1) begin
      fail($sformatf("wr_ready and rq_ready not both high within %0d cycles of the reset or test mode ending", INIT_LIMIT));
      init_late = 1'b1;
    end
    check_mbist_outputs();
    mbist_en_before = mbist_en;

    // outputs launched at the edge before
    if (wr_addr_valid) begin
      if ($isunknown(wr_addr)) begin
        fail("wr_addr unknown with wr_addr_valid high");
      end else begin
        problem = model.give_address(int'(wr_addr), cycle);
        if (problem != "") begin
          fail(problem);
        end
        if (recording_banks) begin
          recorded_banks.push_back(int'(wr_addr) / BANK_SLOTS);
        end
      end
    end
    if (rd_valid) begin
      check_return();
    end

    // transfers accepted at this edge
    if (wr_valid && wr_ready) begin
      contents = {wr_data, wr_queue, wr_length, wr_sop, wr_eop};
      model.accept_write(contents, cycle);
    end
    if (model.waiting_count() > WAITING_LIMIT) begin
      fail($sformatf("%0d accepted cells have no address out", model.waiting_count()));
    end

    // a read with every earlier read back and every earlier cell's address out
    if (rq_valid && rq_ready) begin
      tag_measured[rq_tag] = (model.tags_busy == 0) && (idle_waiting == 0) && !(wr_valid && wr_ready);
      problem = model.accept_read(int'(rq_addr), int'(rq_tag), cycle);
      if (problem != "") begin
        fail(problem);
      end
      tags_used[rq_tag] = 1'b1;
    end
    idle_waiting = model.waiting_count();
    if (rq_valid && !rq_ready && model.tags_busy < TAGS) begin
      rq_blocked_edges++;
    end
    if (model.tags_busy > outstanding_peak) begin
      outstanding_peak = model.tags_busy;
    end
    if (measuring) begin
      window_edges++;
      if (wr_valid && wr_ready && rq_valid && rq_ready) begin
        window_both++;
      end
    end
  endfunction

  always @(negedge rst_n) begin
    rst_fall_time = $realtime;
  end

  always @(posedge clk) begin
    cycle = cycle + 1;
    check_pass_through();
    if (checking) begin
      check_core_edge();
    end
    wr_fired = wr_valid && wr_ready;
    rq_fired = rq_valid && rq_ready;
  end

  // REGISTER PORT MONITOR
  // The four-phase rules: reg_ack rises only on a request, falls only after the request
  // has fallen, and reg_rdata holds while reg_ack is high.
  always @(posedge reg_clk) begin
    if (reg_checking) begin
      if (!reg_rst_n) begin
        if (reg_reset_edges > 0 && reg_ack !== 1'b0) begin
          fail($sformatf("reg_ack=%b during register reset", reg_ack));
        end
        reg_reset_edges++;
        reg_release_edges = 0;
        reg_ack_before    = 1'b0;
      end else begin
        reg_reset_edges = 0;
        if (reg_release_edges < 2) begin
          reg_release_edges++;
          if (reg_ack !== 1'b0) begin
            fail($sformatf("reg_ack=%b before the register reset ended", reg_ack));
          end
        end
        if ($isunknown(reg_ack)) begin
          fail("reg_ack unknown");
        end else if (reg_ack && !reg_ack_before && !reg_req) begin
          fail("reg_ack rose with no request");
        end else if (!reg_ack && reg_ack_before && reg_req) begin
          fail("reg_ack fell while reg_req was still high");
        end else if (reg_ack && reg_ack_before && !reg_we && reg_rdata !== reg_rdata_before) begin
          fail($sformatf("reg_rdata changed from 0x%08h to 0x%08h while reg_ack was high", reg_rdata_before, reg_rdata));
        end
        reg_ack_before = reg_ack;
      end
    end
    reg_rdata_before = reg_rdata;
  end

  // REGISTER PORT MASTER
  // Inputs change after the falling edge of reg_clk; a register reset abandons the transfer.
  task automatic reg_transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                              output logic [31:0] value, output bit done);
    int waited;
    done  = 1'b0;
    value = '0;
    @(negedge reg_clk);
    while (!reg_rst_n) begin
      @(negedge reg_clk);
    end
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = data;
    reg_req   = 1'b1;
    waited    = 0;
    transfer_reg_cycles = 0;
    forever begin
      @(posedge reg_clk);
      transfer_reg_cycles++;
      if (!reg_rst_n) begin
        reg_req = 1'b0;
        return;
      end
      if (reg_ack === 1'b1) begin
        break;
      end
      waited = rst_n ? waited + 1 : 0;
      if (waited > REG_ACK_LIMIT + 1) begin
        fail($sformatf("no reg_ack for the %s of 0x%04h within %0d reg_clk cycles", write ? "write" : "read",
                       address, REG_ACK_LIMIT));
        reg_req = 1'b0;
        return;
      end
    end
    value          = reg_rdata;
    reg_ack_time   = $realtime;
    ack_reg_cycles = transfer_reg_cycles;
    repeat ($urandom_range(reg_hold_max)) begin
      @(posedge reg_clk);
      transfer_reg_cycles++;
    end
    @(negedge reg_clk);
    reg_req = 1'b0;
    waited  = 0;
    forever begin
      @(posedge reg_clk);
      transfer_reg_cycles++;
      if (!reg_rst_n) begin
        return;
      end
      if (reg_ack === 1'b0) begin
        break;
      end
      waited = rst_n ? waited + 1 : 0;
      if (waited > REG_ACK_LIMIT + 1) begin
        fail($sformatf("reg_ack still high %0d reg_clk cycles after reg_req fell", REG_ACK_LIMIT));
        return;
      end
    end
    done = 1'b1;
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] value);
    bit done;
    reg_transfer(1'b0, address, '0, value, done);
    if (!done) begin
      fail($sformatf("read of register 0x%04h did not complete", address));
    end
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected) begin
      fail($sformatf("register 0x%04h read 0x%08h, expected 0x%08h", address, value, expected));
    end
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] value;
    bit          done;
    reg_transfer(1'b1, address, data, value, done);
    if (!done) begin
      fail($sformatf("write of register 0x%04h did not complete", address));
    end else begin
      model.register_write(address, data);
    end
  endtask

  // status: {mbist_fail, mbist_done, ready}
  task automatic check_registers(input logic [2:0] status);
    logic [15:0] addresses [7] = '{ID_ADDRESS, STATUS_ADDRESS, SEED_ADDRESS, SCRATCH_ADDRESS,
                                   WRITES_ADDRESS, READS_ADDRESS, ERRORS_ADDRESS};
    foreach (addresses[index]) begin
      reg_expect(addresses[index], model.register_value(addresses[index], status));
    end
  endtask

  // RESETS
  task automatic core_reset(input real length_ns);
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
  endtask

  // The register requester belongs to the register domain, so its request drops with the reset.
  task automatic reg_reset(input real length_ns);
    reg_rst_n = 1'b0;
    reg_req   = 1'b0;
    #(length_ns);
    reg_rst_n = 1'b1;
  endtask

  // Both resets fall just after time 0, so that their asynchronous assertion sees an edge, and
  // rst_n is released after reg_rst_n has been low across two rising edges of reg_clk.
  task automatic power_up();
    #(0.1);
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    reg_req   = 1'b0;
    repeat (3) @(posedge clk);
    checking     = 1'b1;
    reg_checking = 1'b1;
    pt_checking  = 1'b1;
    pt_from      = cycle + 4;
    #(4 * REG_PERIOD_NS + 2.0);
    if ($urandom_range(1)) begin
      reg_rst_n = 1'b1;
      #(CORE_RESET_NS - 4 * REG_PERIOD_NS + 5.0);
      rst_n = 1'b1;
    end else begin
      #(CORE_RESET_NS - 4 * REG_PERIOD_NS + 5.0);
      rst_n = 1'b1;
      #(12.0);
      reg_rst_n = 1'b1;
    end
    wait_ready("power-up");
    cycles(4);
    check_registers(3'b001);
  endtask

  // TRAFFIC HELPERS
  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_ready(input string where);
    int waited;
    waited = 0;
    while (!(wr_ready_seen && rq_ready_seen)) begin
      @(negedge clk);
      waited++;
      if (waited > 4000) begin
        fail($sformatf("%s: wr_ready and rq_ready not both seen high %0d cycles after the reset", where, waited));
        return;
      end
    end
  endtask

  task automatic drain(input string where, input int limit = 4000);
    wr_offer = 1'b0;
    rq_offer = 1'b0;
    for (int waited = 0; waited < limit; waited++) begin
      @(negedge clk);
      if (!wr_valid && !rq_valid && model.waiting_count() == 0 && model.tags_busy == 0) begin
        return;
      end
    end
    fail($sformatf("%s: after %0d cycles, %0d cells still wait for an address and %0d reads are outstanding (wr_valid=%b rq_valid=%b)",
                   where, limit, model.waiting_count(), model.tags_busy, wr_valid, rq_valid));
  endtask

  task automatic wait_reads(input string where, input int limit = 4000);
    for (int waited = 0; waited < limit; waited++) begin
      @(negedge clk);
      if (rq_script.size() == 0 && !rq_valid && model.tags_busy == 0) begin
        return;
      end
    end
    fail($sformatf("%s: %0d scripted reads unsent and %0d outstanding after %0d cycles",
                   where, rq_script.size(), model.tags_busy, limit));
  endtask

  task automatic scripted_reads(input string where);
    rq_mode  = READ_SCRIPT;
    rq_rate  = 100;
    rq_limit = TAGS;
    rq_offer = 1'b1;
    wait_reads(where);
    rq_offer = 1'b0;
    rq_mode  = READ_LIVE;
  endtask

  task automatic fill(input int target, input string where);
    wr_rate  = 100;
    wr_offer = 1'b1;
    for (int waited = 0; waited < 8 * CAPACITY; waited++) begin
      @(negedge clk);
      if (model.live_total + model.waiting_count() + int'(wr_valid) >= target) begin
        break;
      end
    end
    wr_offer = 1'b0;
    drain(where);
  endtask

  // Reads every cell back, so the buffer ends empty.
  task automatic read_all(input string where);
    wr_offer = 1'b0;
    rq_mode  = READ_LIVE;
    rq_banks = '1;
    rq_rate  = 100;
    rq_limit = TAGS;
    rq_offer = 1'b1;
    for (int waited = 0; waited < 4 * CAPACITY; waited++) begin
      @(negedge clk);
      if (model.live_total == 0 && model.waiting_count() == 0 && !wr_valid) begin
        break;
      end
    end
    drain(where);
    if (model.live_total != 0) begin
      fail($sformatf("%s: %0d cells could not be read back", where, model.live_total));
    end
  endtask

  task automatic traffic(input int length, input int write_rate, input int read_rate);
    wr_rate  = write_rate;
    rq_rate  = read_rate;
    rq_fresh = 20;
    rq_mode  = READ_LIVE;
    rq_banks = '1;
    rq_limit = TAGS;
    wr_offer = 1'b1;
    rq_offer = 1'b1;
    cycles(length);
  endtask

  function automatic logic [31:0] random_word_with_ones();
    logic [31:0] word;
    word = $urandom() | 32'h8000_0001;
    return word;
  endfunction

  // WORKLOAD
  task automatic run_workload();
    real share;
    real window_start;
    real window_end;
    power_up();
    pt_invert = 1'b1;
    fill(CAPACITY / 4, "workload fill");
    traffic(500, 100, 100);
    rq_fresh = 0;
    window_edges = 0;
    window_both  = 0;
    window_start = $realtime;
    measuring    = 1'b1;
    cycles(6000);
    measuring    = 1'b0;
    window_end   = $realtime;
    drain("workload");
    share = (window_edges == 0) ? 0.0 : 100.0 * real'(window_both) / real'(window_edges);
    $display("FIGURE write_read_pct %0.2f", share);
    $display("FIGURE window_start_ns %0.1f", window_start);
    $display("FIGURE window_end_ns %0.1f", window_end);
    if (share < WRITE_READ_LIMIT) begin
      fail($sformatf("both a write and a read accepted in %0.2f%% of the window (%0d of %0d edges), limit %0.0f%%",
                     share, window_both, window_edges, WRITE_READ_LIMIT));
    end
    check_registers(3'b001);
  endtask

  // LATENCY
  // Only reads that meet the specification's idle condition at the ports are measured.
  task automatic write_then_read();
    wr_rate  = 100;
    wr_offer = 1'b1;
    wait (wr_fired);
    wr_offer = 1'b0;
    do begin
      @(posedge clk);
      #(0.1 * period_ns);
    end while (model.waiting_count() != 0 || wr_valid);
    rq_script.push_back(model.newest_address);
    scripted_reads("read behind its write");
    cycles($urandom_range(1, 5));
  endtask

  task automatic run_latency();
    int first;
    int second;
    power_up();
    fill(CAPACITY / 4, "latency fill");

    // one read at a time, every bank in turn
    latency_measuring = 1'b1;
    for (int index = 0; index < 2 * PRESENT_BANKS; index++) begin
      rq_script.push_back(-present_bank(index % PRESENT_BANKS) - 1);
      scripted_reads("single reads");
      cycles($urandom_range(1, 5));
    end

    // a read of each new cell at the first edge after its address is sampled
    for (int index = 0; index < 32; index++) begin
      write_then_read();
    end

    // a read every cycle, each bank revisited only after all others
    for (int index = 0; index < 8 * PRESENT_BANKS; index++) begin
      rq_script.push_back(-present_bank(index % PRESENT_BANKS) - 1);
    end
    scripted_reads("read stream");
    latency_measuring = 1'b0;
    if (latency_count == 0) begin
      fail("no read was measured");
    end
    $display("FIGURE idle_read_latency %0d", latency_worst);
    $display("idle reads measured: %0d, latency %0d to %0d", latency_count, latency_best, latency_worst);
    $display("reads streamed to idle banks: latency %0d to %0d", stream_best, stream_worst);
    if (latency_worst > LATENCY_LIMIT) begin
      fail($sformatf("idle read latency %0d cycles, limit %0d", latency_worst, LATENCY_LIMIT));
    end

    // reads queued behind busy banks are outside the figure but must return
    first  = present_bank($urandom_range(PRESENT_BANKS - 1));
    second = present_bank($urandom_range(PRESENT_BANKS - 1));
    for (int index = 0; index < 24; index++) begin
      rq_script.push_back(-((index % 3 == 2) ? second : first) - 1);
    end
    scripted_reads("reads behind busy banks");
    traffic(1000, 100, 100);
    drain("latency traffic");
    check_registers(3'b001);
  endtask

  // ERRORS AND LIMITS
  task automatic run_errors();
    int address;
    int bank;
    power_up();

    // empty buffer: every read is an error
    for (int index = 0; index < 40; index++) begin
      rq_script.push_back(random_present_address());
    end
    scripted_reads("empty buffer reads");
    check_registers(3'b001);

    // reads of slots that the first writes are about to take: either outcome is allowed
    wr_rate  = 100;
    wr_offer = 1'b1;
    for (int slot = 0; slot < 4; slot++) begin
      for (int index = 0; index < PRESENT_BANKS; index++) begin
        rq_script.push_back(present_bank(index) * BANK_SLOTS + slot);
      end
    end
    scripted_reads("reads racing writes");
    drain("reads racing writes");
    $display("reads racing a write to their address: %0d met the cell, %0d missed it",
             model.raced_cells, model.raced_errors);
    check_registers(3'b001);

    // free slots of a partly used buffer
    fill(512, "first fill");
    for (int index = 0; index < 48; index++) begin
      address = model.pick_free(present_mask());
      if (address >= 0) begin
        rq_script.push_back(address);
      end
    end
    for (int index = 0; index < 8 && BANKS_PER_PARTITION < (1 << LBANK_W); index++) begin
      rq_script.push_back(($urandom_range(PARTITIONS - 1) * (1 << LBANK_W) + (1 << LBANK_W) - 1) * BANK_SLOTS
                          + $urandom_range(BANK_SLOTS - 1));
    end
    scripted_reads("free-slot reads");

    // later writes must still get distinct addresses
    fill(1536, "second fill");

    // double reads: back to back, and again after the first returned
    for (int index = 0; index < 16; index++) begin
      address = model.pick_readable(present_mask());
      if (address >= 0) begin
        rq_script.push_back(address);
        rq_script.push_back(address);
        scripted_reads("double reads");
        rq_script.push_back(address);
        scripted_reads("third read");
      end
    end

    // window full: reads of one bank issue once every few cycles
    bank = 0;
    for (int index = 0; index < PRESENT_BANKS; index++) begin
      if (model.readable_count[present_bank(index)] > model.readable_count[bank]) begin
        bank = present_bank(index);
      end
    end
    for (int index = 0; index < 48; index++) begin
      rq_script.push_back(-bank - 1);
    end
    outstanding_peak = 0;
    rq_blocked_edges = 0;
    order_checking   = 1'b1;
    order_last       = -1;
    scripted_reads("window full");
    order_checking = 1'b0;
    if (rq_blocked_edges == 0) begin
      fail("rq_ready never fell while 48 reads of one bank were offered");
    end
    if (outstanding_peak > 12) begin
      fail($sformatf("%0d reads of one bank outstanding; at most 9 can wait and 3 be in flight", outstanding_peak));
    end
    $display("window full: rq_ready low on %0d edges, at most %0d reads outstanding", rq_blocked_edges, outstanding_peak);

    // all 32 tags in use, returns out of order
    tags_used        = '0;
    out_of_order     = 0;
    outstanding_peak = 0;
    order_newest     = -1;
    traffic(3000, 100, 100);
    drain("tags");
    $display("tags: %0d used, at most %0d outstanding, %0d returns out of order", $countones(tags_used),
             outstanding_peak, out_of_order);
    if (tags_used != '1) begin
      fail($sformatf("only %0d of %0d tags were used", $countones(tags_used), TAGS));
    end
    if (out_of_order == 0) begin
      fail("no read returned out of order");
    end
    check_registers(3'b001);

    read_all("errors read-back");
    for (int index = 0; index < 16; index++) begin
      rq_script.push_back(random_present_address());
    end
    scripted_reads("empty again");
    check_registers(3'b001);
  endtask

  // BUFFER FULL, AND REFILL POPS MEETING PUSHES
  task automatic wait_full(input string where);
    wr_rate  = 100;
    wr_offer = 1'b1;
    for (int waited = 0; waited < 4 * CAPACITY; waited++) begin
      @(negedge clk);
      if (model.live_total == CAPACITY) begin
        return;
      end
    end
    fail($sformatf("%s: only %0d of %0d slots written", where, model.live_total, CAPACITY));
  endtask

  task automatic check_full(input string where);
    int ready_edges;
    ready_edges = 0;
    cycles(40);
    for (int index = 0; index < 200; index++) begin
      @(negedge clk);
      ready_edges += int'(wr_ready);
      if (model.waiting_count() > INPUT_ENTRIES) begin
        fail($sformatf("%s: %0d cells accepted with no free slot", where, model.waiting_count()));
        break;
      end
    end
    if (ready_edges != 0) begin
      fail($sformatf("%s: wr_ready high on %0d of 200 cycles with every slot in use", where, ready_edges));
    end
    for (int index = 0; index < PRESENT_BANKS; index++) begin
      if (model.live_in_bank[present_bank(index)] != BANK_SLOTS) begin
        fail($sformatf("%s: bank %0d holds %0d cells", where, present_bank(index), model.live_in_bank[present_bank(index)]));
      end
    end
  endtask

  task automatic refill_push(input int banks [$], input int freed, input int length);
    logic [BANK_CODES-1:0] mask;
    mask = '0;
    foreach (banks[index]) begin
      mask[banks[index]] = 1'b1;
      for (int count = 0; count < freed; count++) begin
        rq_script.push_back(-banks[index] - 1);
      end
    end
    scripted_reads("freeing slots");
    rq_mode  = READ_LIVE;
    rq_banks = mask;
    rq_rate  = 100;
    rq_offer = 1'b1;
    cycles(length);
    rq_offer = 1'b0;
    rq_banks = '1;
    wait_full("refill and push");
  endtask

  task automatic run_full();
    int          banks [$];
    logic [31:0] accepted;
    power_up();
    wait_full("first fill");
    check_full("full");

    // reads free slots, and the waiting cells take them
    for (int index = 0; index < 8; index++) begin
      rq_script.push_back(ANY_CELL);
    end
    accepted = model.write_count;
    scripted_reads("reads of a full buffer");
    for (int waited = 0; waited < 400; waited++) begin
      @(negedge clk);
      if (model.write_count >= accepted + 8 - INPUT_ENTRIES) begin
        break;
      end
    end
    if (model.write_count < accepted + 8 - INPUT_ENTRIES) begin
      fail($sformatf("only %0d cells accepted after 8 slots were freed", model.write_count - accepted));
    end
    wait_full("refill after reads");

    // writes can only go to the banks whose slots were freed
    banks = '{present_bank(0), present_bank(1)};
    refill_push(banks, 1, 1000);
    banks = '{present_bank(5)};
    refill_push(banks, 2, 1000);
    banks = '{present_bank(2), present_bank(BANKS_PER_PARTITION + 3),
              present_bank(4 * BANKS_PER_PARTITION + 1), present_bank(7 * BANKS_PER_PARTITION)};
    refill_push(banks, 4, 1200);
    banks = '{present_bank(3 * BANKS_PER_PARTITION + 2), present_bank(6 * BANKS_PER_PARTITION + 2)};
    refill_push(banks, 8, 1200);
    check_full("full after refill and push");

    // Each bank alone: the oldest read takes the bank whenever it is idle, while the waiting write has no
    // other eligible bank and must wait, whatever the start bank.
    for (int index = 0; index < PRESENT_BANKS; index++) begin
      banks = '{present_bank(index)};
      refill_push(banks, 2, 150);
    end
    check_full("full after single-bank refills");

    read_all("full read-back");
    for (int index = 0; index < 16; index++) begin
      rq_script.push_back(random_present_address());
    end
    scripted_reads("empty buffer");
    check_registers(3'b001);
  endtask

  // CORE RESET
  task automatic reset_at_phase(input real phase);
    @(posedge clk);
    #(phase * period_ns);
    rst_n = 1'b0;
    #(READY_FALL_NS);
    if (wr_ready !== 1'b0 || rq_ready !== 1'b0) begin
      fail($sformatf("wr_ready=%b rq_ready=%b %0.1f ns after rst_n fell at %0.2f of the cycle",
                     wr_ready, rq_ready, READY_FALL_NS, phase));
    end
    #(CORE_RESET_NS - READY_FALL_NS);
    rst_n = 1'b1;
  endtask

  task automatic run_reset_core();
    real phases [6] = '{0.1, 0.3, 0.45, 0.6, 0.75, 0.9};
    int  live_before [$];
    power_up();
    reg_write(SCRATCH_ADDRESS, random_word_with_ones());
    traffic(400, 100, 80);
    foreach (phases[index]) begin
      // both valids high, both readies high
      wr_rate = 100;
      rq_rate = 100;
      for (int waited = 0; waited < 200; waited++) begin
        @(negedge clk);
        if (wr_valid && rq_valid && wr_ready && rq_ready) begin
          break;
        end
      end
      live_before.delete();
      for (int address = 0; address < pbuf_ref_model::ADDRESSES; address++) begin
        if (model.live[address]) begin
          live_before.push_back(address);
        end
      end
      reset_at_phase(phases[index]);

      // the held requests go in the first cycle they can
      wait_ready("core reset in traffic");
      wr_offer = 1'b0;
      rq_offer = 1'b0;
      wait (!rq_valid && !wr_valid);
      drain("after core reset");
      check_registers(3'b001);

      // slots written before the reset are free now
      live_before.shuffle();
      for (int count = 0; count < 48 && count < live_before.size(); count++) begin
        rq_script.push_back(live_before[count]);
      end
      for (int count = 0; count < 16; count++) begin
        rq_script.push_back(random_present_address());
      end
      scripted_reads("reads after reset");
      traffic(300 + 100 * index, 100, 80);
      traffic(200, 100, 100);
    end
    drain("core reset");
    fill(CAPACITY / 2, "fill after resets");
    read_all("core reset read-back");
    check_registers(3'b001);
  endtask

  // REGISTER RESET, BOTH RESETS
  task automatic both_resets(input int order, input real gap_ns);
    case (order)
      0: begin
        // reg_rst_n first; rst_n ends after two reg_clk edges of reg_rst_n
        fork
          reg_reset(REG_RESET_NS + gap_ns);
          begin
            #(gap_ns);
            core_reset(CORE_RESET_NS);
          end
        join
      end
      1: begin
        // rst_n first, reg_rst_n inside it; rst_n ends after two reg_clk edges of reg_rst_n
        fork
          begin
            rst_n = 1'b0;
            #(gap_ns);
            reg_reset(REG_RESET_NS);
          end
          begin
            #((gap_ns + 21.0 > CORE_RESET_NS) ? gap_ns + 21.0 : CORE_RESET_NS);
            rst_n = 1'b1;
          end
        join
      end
      default: begin
        // together, reg_rst_n released last
        fork
          core_reset(CORE_RESET_NS);
          reg_reset(CORE_RESET_NS + gap_ns);
        join
      end
    endcase
  endtask

  task automatic run_reset_reg();
    logic [31:0] value;
    logic [31:0] written;
    bit          done;
    int          usual;
    int          edges;
    power_up();
    reg_write(SCRATCH_ADDRESS, random_word_with_ones());
    reg_write(SEED_ADDRESS, $urandom());

    // register reset alone, in mid-traffic and in each cycle of a transfer
    wr_offer = 1'b1;
    rq_offer = 1'b1;
    wr_rate  = 60;
    rq_rate  = 60;
    for (int step = 0; step < 8; step++) begin
      written = $urandom();
      fork
        reg_transfer(1'(step % 2), SCRATCH_ADDRESS, written, value, done);
        begin
          @(negedge reg_clk);
          #((step / 2) * REG_PERIOD_NS + 1.7 + 0.41 * $urandom_range(16));
          reg_reset(REG_RESET_NS);
        end
      join
      if (done && step % 2 == 0 && value !== model.scratch) begin
        fail($sformatf("SCRATCH read 0x%08h before the register reset, expected 0x%08h", value, model.scratch));
      end
      reg_read(SCRATCH_ADDRESS, value);
      if (step % 2 == 1 && value === written) begin
        model.scratch = written;
      end
      if (value !== model.scratch) begin
        fail($sformatf("SCRATCH read 0x%08h after a register reset, expected 0x%08h", value, model.scratch));
      end
      reg_expect(SEED_ADDRESS, {16'd0, model.lfsr_seed});
    end
    drain("register resets");
    check_registers(3'b001);

    // A request raised during a register reset starts at the first reg_clk edge after the
    // reset ends, the second edge after reg_rst_n rises, and then takes its usual time.
    for (int step = 0; step < 4; step++) begin
      reg_read(ID_ADDRESS, value);
      usual = ack_reg_cycles;
      @(negedge reg_clk);
      reg_rst_n = 1'b0;
      reg_req   = 1'b0;
      #(REG_RESET_NS);
      @(negedge reg_clk);
      reg_we    = 1'b0;
      reg_addr  = (step % 2) ? SEED_ADDRESS : ID_ADDRESS;
      reg_req   = 1'b1;
      #(0.2 + 0.3 * $urandom_range(12));
      reg_rst_n = 1'b1;
      edges = 0;
      do begin
        @(posedge reg_clk);
        edges++;
      end while (reg_ack !== 1'b1 && edges <= 2 + usual + REG_ACK_LIMIT);
      if (reg_ack !== 1'b1) begin
        fail($sformatf("no reg_ack %0d reg_clk edges after the register reset ended", edges - 2));
      end else if (edges < 2 + usual) begin
        fail($sformatf("reg_ack %0d edges after reg_rst_n rose; the reset ends at the second and an access takes %0d",
                       edges, usual));
      end else if (reg_rdata !== model.register_value(reg_addr, 3'b001)) begin
        fail($sformatf("register 0x%04h read 0x%08h after a register reset, expected 0x%08h", reg_addr, reg_rdata,
                       model.register_value(reg_addr, 3'b001)));
      end
      @(negedge reg_clk);
      reg_req = 1'b0;
      do begin
        @(posedge reg_clk);
      end while (reg_ack !== 1'b0);
    end

    // both together in mid-traffic; the access starts as soon as reg_rst_n ends
    traffic(200, 100, 100);
    fork
      core_reset(CORE_RESET_NS);
      begin
        reg_reset(REG_RESET_NS);
        reg_expect(SCRATCH_ADDRESS, 32'd0);
      end
    join
    wait_ready("both resets");
    drain("both resets");
    check_registers(3'b001);

    // a random register-domain state, then both resets in the required order
    for (int step = 0; step < 6; step++) begin
      reg_write(SCRATCH_ADDRESS, random_word_with_ones());
      reg_write(SEED_ADDRESS, $urandom());
      traffic(100, 100, 100);
      fork
        reg_transfer(1'b1, (step % 2) ? SEED_ADDRESS : SCRATCH_ADDRESS, $urandom(), value, done);
        begin
          #($urandom_range(1, 6) * REG_PERIOD_NS + 0.3 + $urandom_range(9));
          both_resets(step % 3, 5.0 + $urandom_range(20));
        end
      join
      reg_expect(SCRATCH_ADDRESS, 32'd0);
      wait_ready("ordered resets");
      drain("ordered resets");
      check_registers(3'b001);
    end
  endtask

  // CORE RESET DURING A REGISTER TRANSFER
  task automatic run_reset_transfer();
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] written;
    bit          done;
    int          length;
    real         release_time;
    power_up();

    // an undisturbed transfer sets how many reg_clk cycles to cover
    reg_read(ID_ADDRESS, value);
    length = transfer_reg_cycles;
    $display("a register transfer takes %0d reg_clk cycles", length);

    for (int step = 0; step <= length; step++) begin
      for (int write = 0; write < 2; write++) begin
        old_value = random_word_with_ones();
        reg_write(SCRATCH_ADDRESS, old_value);
        written = random_word_with_ones();
        traffic(20, 50, 50);
        fork
          reg_transfer(1'(write), SCRATCH_ADDRESS, written, value, done);
          begin
            @(negedge reg_clk);
            #(step * REG_PERIOD_NS + 0.6 + 0.37 * $urandom_range(20));
            core_reset(CORE_RESET_NS);
          end
        join
        if (!done) begin
          fail($sformatf("transfer with a core reset in its cycle %0d did not complete", step));
        end
        wait_ready("core reset in a transfer");
        drain("core reset in a transfer");
        if (write == 0) begin
          if (value !== old_value && value !== 32'd0) begin
            fail($sformatf("SCRATCH read 0x%08h across a core reset in cycle %0d; expected 0x%08h or 0",
                           value, step, old_value));
          end
        end else begin
          reg_read(SCRATCH_ADDRESS, value);
          if (value !== written && value !== 32'd0) begin
            fail($sformatf("SCRATCH holds 0x%08h after a write across a core reset in cycle %0d; expected 0x%08h or 0",
                           value, step, written));
          end
          model.scratch = value;
        end
        check_registers(3'b001);
      end
    end

    // accesses that start while the core is in reset wait for its end
    fork
      core_reset(4 * CORE_RESET_NS);
      begin
        #(15.0);
        reg_expect(STATUS_ADDRESS, 32'd0);
      end
    join
    wait_ready("status in core reset");
    for (int write = 0; write < 2; write++) begin
      written = random_word_with_ones();
      reg_write(SCRATCH_ADDRESS, random_word_with_ones());
      fork
        begin
          core_reset(4 * CORE_RESET_NS);
          release_time = $realtime;
        end
        begin
          #(15.0);
          reg_transfer(1'(write), SCRATCH_ADDRESS, written, value, done);
        end
      join
      if (!done) begin
        fail("register access during core reset did not complete");
      end else if (reg_ack_time < release_time) begin
        fail($sformatf("register access acknowledged at %0.1f ns, before the core reset ended at %0.1f ns",
                       reg_ack_time, release_time));
      end
      if (write == 0 && value !== 32'd0) begin
        fail($sformatf("SCRATCH read 0x%08h during core reset, expected its reset value", value));
      end
      if (write == 1) begin
        model.register_write(SCRATCH_ADDRESS, written);
      end
      wait_ready("access in core reset");
      check_registers(3'b001);
    end
  endtask

  // REGISTERS
  task automatic seeded_banks(input logic [15:0] seed_value, output int banks [$]);
    drain("before seeding");
    @(posedge reg_clk);
    #(1.0);
    core_reset(CORE_RESET_NS);
    wait_ready("seeding");
    cycles(40);
    @(negedge reg_clk);
    reg_write(SEED_ADDRESS, {16'd0, seed_value});
    @(posedge reg_clk);
    cycles(3);
    recorded_banks.delete();
    recording_banks = 1'b1;
    wr_rate  = 100;
    wr_offer = 1'b1;
    while (model.write_count < 32) begin
      @(negedge clk);
    end
    drain("seeded writes");
    recording_banks = 1'b0;
    banks = recorded_banks;
  endtask

  // Single writes, each offered after the banks have gone idle, go to the start bank of their cycle.
  task automatic spaced_banks(input logic [15:0] seed_value, input int count, output int banks [$]);
    drain("before spaced writes");
    reg_write(SEED_ADDRESS, {16'd0, seed_value});
    recorded_banks.delete();
    recording_banks = 1'b1;
    wr_rate = 100;
    for (int index = 0; index < count; index++) begin
      wr_offer = 1'b1;
      wait (wr_fired);
      wr_offer = 1'b0;
      cycles($urandom_range(6, 12));
    end
    drain("spaced writes");
    recording_banks = 1'b0;
    banks = recorded_banks;
  endtask

  function automatic int distinct_banks(input int banks [$]);
    bit seen [BANK_CODES];
    int count;
    count = 0;
    foreach (banks[index]) begin
      if (!seen[banks[index]]) begin
        seen[banks[index]] = 1'b1;
        count++;
      end
    end
    return count;
  endfunction

  task automatic run_registers();
    logic [15:0] unmapped [12] = '{16'h001C, 16'h0020, 16'h0040, 16'h0108, 16'h1000, 16'h8000, 16'hFFFC,
                                   16'h0001, 16'h0006, 16'h000B, 16'h000E, 16'h0017};
    logic [31:0] patterns [5] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_5A5A, 32'h5A5A_A5A5, 32'h0000_0000};
    logic [15:0] other_seed;
    int          first [$];
    int          again [$];
    int          other [$];
    int          address;
    power_up();

    foreach (unmapped[index]) begin
      reg_expect(unmapped[index], 32'd0);
    end
    patterns[4] = $urandom();
    foreach (patterns[index]) begin
      reg_write(SCRATCH_ADDRESS, patterns[index]);
      reg_expect(SCRATCH_ADDRESS, patterns[index]);
    end
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      reg_write(SCRATCH_ADDRESS, 32'd1 << bit_index);
      reg_expect(SCRATCH_ADDRESS, 32'd1 << bit_index);
    end
    reg_write(SEED_ADDRESS, 32'hFFFF_1234);
    reg_expect(SEED_ADDRESS, 32'h0000_1234);
    reg_write(SEED_ADDRESS, 32'h0000_0000);
    reg_expect(SEED_ADDRESS, 32'h0000_0000);
    reg_write(SEED_ADDRESS, $urandom());
    check_registers(3'b001);

    // read-only and unmapped writes are ignored
    reg_write(ID_ADDRESS, $urandom());
    reg_write(STATUS_ADDRESS, 32'hFFFF_FFFF);
    reg_write(WRITES_ADDRESS, $urandom());
    reg_write(READS_ADDRESS, $urandom());
    reg_write(ERRORS_ADDRESS, $urandom());
    foreach (unmapped[index]) begin
      reg_write(unmapped[index], $urandom());
    end
    check_registers(3'b001);
    foreach (unmapped[index]) begin
      reg_expect(unmapped[index], 32'd0);
    end

    // counters follow the traffic
    traffic(600, 100, 70);
    drain("counters");
    for (int index = 0; index < 12; index++) begin
      address = model.pick_free(present_mask());
      if (address >= 0) begin
        rq_script.push_back(address);
      end
    end
    scripted_reads("error reads");
    check_registers(3'b001);

    // the register reset alone leaves the core registers alone
    reg_write(SCRATCH_ADDRESS, random_word_with_ones());
    @(negedge reg_clk);
    reg_reset(REG_RESET_NS);
    check_registers(3'b001);

    // a core reset alone returns them to their reset values
    reg_write(SCRATCH_ADDRESS, random_word_with_ones());
    reg_write(SEED_ADDRESS, $urandom());
    core_reset(CORE_RESET_NS);
    wait_ready("core reset");
    check_registers(3'b001);

    // the seed decides the bank age; 0 stands for 0xACE1
    reg_hold_max = 0;
    other_seed = 16'($urandom_range(16'hFFFF, 1));
    if (other_seed == 16'hACE1) begin
      other_seed = 16'h1D0B;
    end
    seeded_banks(16'hACE1, first);
    seeded_banks(16'h0000, again);
    if (again != first) begin
      fail("the bank age after LFSR_SEED=0 differs from the one after LFSR_SEED=0xACE1");
    end
    seeded_banks(other_seed, other);
    if (other == first) begin
      fail($sformatf("LFSR_SEED=0x%04h gives the same bank age as 0xACE1", other_seed));
    end
    seeded_banks(other_seed, again);
    if (again != other) begin
      fail($sformatf("LFSR_SEED=0x%04h gave two different bank sequences", other_seed));
    end

    // All ones is a legal seed and the lock-up state of the inverted feedback form, so the
    // start bank must still move and spaced writes spread over the banks.
    spaced_banks(16'hFFFF, 32, other);
    if (distinct_banks(other) < 8) begin
      fail($sformatf("32 spaced writes after LFSR_SEED=0xFFFF went to only %0d banks", distinct_banks(other)));
    end
    reg_hold_max = 2;
    check_registers(3'b001);
  endtask

  // MBIST
  task automatic self_test(input bit expect_fail);
    @(negedge clk);
    mbist_en = 1'b1;
    wait_self_test(expect_fail);
  endtask

  task automatic wait_self_test(input bit expect_fail);
    logic [31:0] status;
    for (int waited = 0; waited < MBIST_LIMIT + 100; waited++) begin
      @(negedge clk);
      if (mbist_done_seen) begin
        break;
      end
    end
    if (!mbist_done_seen) begin
      fail("mbist_done never rose");
      return;
    end
    $display("self-test done after %0d cycles, mbist_fail=%b", mbist_cycles, mbist_fail);
    if (mbist_fail !== expect_fail) begin
      fail($sformatf("mbist_fail=%b, expected %b", mbist_fail, expect_fail));
    end
    reg_read(STATUS_ADDRESS, status);
    if (status !== {29'd0, expect_fail, 2'b10}) begin
      fail($sformatf("STATUS read 0x%08h during the self-test with mbist_done=1 mbist_fail=%b", status, expect_fail));
    end
    cycles(50);
  endtask

  // mbist_en falls; the readies stay low until a core reset
  task automatic end_self_test();
    @(negedge clk);
    mbist_en = 1'b0;
    cycles(INIT_LIMIT + 50);
    reg_expect(STATUS_ADDRESS, 32'd0);
    core_reset(CORE_RESET_NS);
    wait_ready("after self-test");
  endtask

  task automatic run_mbist();
    power_up();
    traffic(400, 100, 50);
    drain("before self-test");

    // test_mode holds the readies low; afterwards both resets, as after scan
    @(negedge clk);
    test_mode = 1'b1;
    cycles(30);
    test_mode = 1'b0;
    both_resets(0, 10.0);
    wait_ready("after test_mode");
    traffic(200, 100, 100);
    drain("after test_mode");

    // self-test, mbist_en low, then a core reset
    self_test(1'b0);
    end_self_test();
    check_registers(3'b001);
    traffic(600, 100, 90);
    read_all("after self-test");

    // requests offered from the cycle in which mbist_en rises, with the core idle: the readies are low, so
    // none is taken, and no address or return comes out while mbist_en is high
    traffic(300, 100, 90);
    drain("before a self-test with requests offered");
    @(negedge clk);
    mbist_en = 1'b1;
    rq_mode  = READ_ANY;
    wr_offer = 1'b1;
    rq_offer = 1'b1;
    wait_self_test(1'b0);
    wr_offer = 1'b0;
    rq_offer = 1'b0;
    end_self_test();
    drain("after a self-test with requests offered");
    rq_mode  = READ_LIVE;
    check_registers(3'b001);

    // mbist_en high for one cycle, then for two, with both requests offered from the rise until well after
    // the fall: the readies stay low from the rise until the core reset, so none is taken
    for (int width = 1; width <= 2; width++) begin
      traffic(300, 100, 90);
      drain("before a short self-test");
      @(negedge clk);
      mbist_en = 1'b1;
      rq_mode  = READ_ANY;
      wr_offer = 1'b1;
      rq_offer = 1'b1;
      cycles(width);
      mbist_en = 1'b0;
      cycles(30);
      wr_offer = 1'b0;
      rq_offer = 1'b0;
      end_self_test();
      drain("after a short self-test");
      rq_mode  = READ_LIVE;
      check_registers(3'b001);
    end

    // the core reset given while mbist_en is still high restarts the test
    self_test(1'b0);
    core_reset(CORE_RESET_NS);
    wait_self_test(1'b0);
    @(negedge clk);
    mbist_en = 1'b0;
    wait_ready("reset inside self-test");
    wait_full("fill after self-test");
    check_full("full after self-test");
    read_all("read-back after self-test");
    check_registers(3'b001);
  endtask

  // FAULT PLACEMENT
  // One stuck-at-1 bit at a time, in the SRAMs whose path contains the scope. Bit numbers outside 0 to 63
  // leave that macro kind without a fault.
  task automatic place_fault(input string scope, input int data_bit, input int link_bit, input int word);
    fakeram_256x64_fault::scope       = scope;
    fakeram_256x64_fault::stuck_bit   = data_bit;
    fakeram_256x64_fault::stuck_word  = word % (2 * BANK_SLOTS);
    fakeram_256x64_fault::changes++;
    fakeram7_128x64_fault::scope      = scope;
    fakeram7_128x64_fault::stuck_bit  = link_bit;
    fakeram7_128x64_fault::stuck_word = word % BANK_SLOTS;
    fakeram7_128x64_fault::changes++;
  endtask

  // SRAM position in a partition: 3 * bank + {data 0, data 1, link}
  function automatic string sram_scope(input int partition, input int position);
    string memories [3] = '{"u_data0", "u_data1", "u_link"};
    return $sformatf("u_part_%0d.g_bank[%0d].u_bank.%s", partition, position / 3, memories[position % 3]);
  endfunction

  function automatic int scope_partition(input string scope);
    for (int start = 0; start + 7 < scope.len(); start++) begin
      if (scope.substr(start, start + 6) == "u_part_" && scope[start + 7] inside {["0":"7"]}) begin
        return int'(scope[start + 7] - "0");
      end
    end
    return 0;
  endfunction

  // The next self-test, after mbist_en has fallen and a core reset has cleared the result. With
  // +fault_restart the core reset comes with mbist_en still high, which restarts the test.
  task automatic next_self_test(input bit expect_fail);
    if (fault_restart) begin
      core_reset(CORE_RESET_NS);
      wait_self_test(expect_fail);
    end else begin
      @(negedge clk);
      mbist_en = 1'b0;
      cycles(MBIST_SETTLE + 4);
      core_reset(CORE_RESET_NS);
      wait_ready("between self-tests");
      self_test(expect_fail);
    end
  endtask

  // The fault of the run's arguments first, then one SRAM at a time: every position of that partition and
  // one position in each other partition, each with a random bit and word, and last a pass with no fault.
  task automatic run_mbist_fault();
    int partitions [$];
    int positions [$];
    int named;
    int stuck_bit;
    int word;
    power_up();
    self_test(1'b1);
    end_self_test();
    check_registers(3'b001);

    named = scope_partition(fault_scope);
    for (int position = 0; position < 3 * BANKS_PER_PARTITION; position++) begin
      partitions.push_back(named);
      positions.push_back(position);
    end
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      if (partition != named) begin
        partitions.push_back(partition);
        positions.push_back($urandom_range(3 * BANKS_PER_PARTITION - 1));
      end
    end
    foreach (positions[index]) begin
      stuck_bit = $urandom_range(63);
      word      = $urandom_range(positions[index] % 3 == 2 ? BANK_SLOTS - 1 : 2 * BANK_SLOTS - 1);
      place_fault(sram_scope(partitions[index], positions[index]), stuck_bit, stuck_bit, word);
      $display("fault in %s, bit %0d of word %0d", sram_scope(partitions[index], positions[index]), stuck_bit, word);
      if (index == 0) begin
        self_test(1'b1);
      end else begin
        next_self_test(1'b1);
      end
    end
    place_fault("", -1, -1, 0);
    next_self_test(1'b0);

    // A fault that appears after the test has finished must not change the result it holds.
    place_fault("", 0, 0, 2 * BANK_SLOTS - 1);
    cycles(100);
    place_fault("", -1, -1, 0);

    @(negedge clk);
    mbist_en = 1'b0;
    cycles(MBIST_SETTLE + 4);
    core_reset(CORE_RESET_NS);
    wait_ready("after the fault passes");
    check_registers(3'b001);
  endtask

  // MIXED RANDOM TRAFFIC
  task automatic run_mixed();
    logic [31:0] value;
    logic [BANK_CODES-1:0] mask;
    bit          done;
    int          choice;
    power_up();
    for (int step = 0; step < 40; step++) begin
      choice = $urandom_range(99);
      if (choice < 45) begin
        mask = present_mask();
        if ($urandom_range(2) == 0) begin
          mask = '0;
          repeat ($urandom_range(1, 6)) begin
            mask[present_bank($urandom_range(PRESENT_BANKS - 1))] = 1'b1;
          end
        end
        traffic($urandom_range(50, 150), $urandom_range(20, 100), $urandom_range(20, 100));
        rq_fresh = $urandom_range(50);
        rq_banks = mask;
        cycles($urandom_range(100, 400));
        rq_banks = '1;
      end else if (choice < 55) begin
        traffic(20, 100, 60);
        rq_mode = READ_FREE;
        cycles($urandom_range(50, 150));
        rq_mode = READ_LIVE;
      end else if (choice < 63) begin
        traffic(20, 100, 60);
        rq_mode = READ_ANY;
        cycles($urandom_range(50, 150));
        rq_mode = READ_LIVE;
      end else if (choice < 73) begin
        reg_write(SCRATCH_ADDRESS, $urandom());
        reg_expect(SCRATCH_ADDRESS, model.scratch);
        reg_write(SEED_ADDRESS, $urandom());
        reg_expect(SEED_ADDRESS, {16'd0, model.lfsr_seed});
        reg_expect(ID_ADDRESS, 32'h5042_0001);
      end else if (choice < 82) begin
        traffic($urandom_range(20, 200), 100, 100);
        @(posedge clk);
        #(0.05 + 0.9 * $urandom_range(100) / 100.0 * period_ns);
        core_reset(CORE_RESET_NS + $urandom_range(3) * 17.3);
        wait_ready("mixed core reset");
      end else if (choice < 90) begin
        traffic($urandom_range(20, 200), 80, 80);
        fork
          reg_transfer(1'b0, SCRATCH_ADDRESS, '0, value, done);
          begin
            #($urandom_range(1, 60) + 0.45);
            reg_reset(REG_RESET_NS + $urandom_range(2) * 10.0);
          end
        join
        reg_expect(SCRATCH_ADDRESS, model.scratch);
      end else begin
        drain("mixed");
        check_registers(3'b001);
      end
    end
    drain("mixed end");
    $display("reads racing a write to their address: %0d met the cell, %0d missed it",
             model.raced_cells, model.raced_errors);
    check_registers(3'b001);
    read_all("mixed read-back");
    check_registers(3'b001);
  endtask

  // MAIN
  initial begin
    real limit_ns;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));
    if ($test$plusargs("stuck_bit_")) begin
      int data_bit;
      int link_bit;
      data_bit = -1;
      link_bit = -1;
      void'($value$plusargs("stuck_bit_256x64=%d", data_bit));
      void'($value$plusargs("stuck_bit_128x64=%d", link_bit));
      void'($value$plusargs("stuck_scope=%s", fault_scope));
      place_fault(fault_scope, data_bit, link_bit, 0);
    end
    fault_restart = $test$plusargs("fault_restart");
    model = new();
    for (int tag = 0; tag < TAGS; tag++) begin
      tag_measured[tag] = 1'b0;
    end
    foreach (pt_history[index]) begin
      pt_history[index] = '0;
    end
    case (test_name)
      "workload":       limit_ns = 40000.0 * period_ns;
      "latency":        limit_ns = 30000.0 * period_ns;
      "errors":         limit_ns = 60000.0 * period_ns;
      "full":           limit_ns = 80000.0 * period_ns;
      "mbist":          limit_ns = 80000.0 * period_ns;
      "mbist_fault":    limit_ns = 120000.0 * period_ns;
      default:          limit_ns = 60000.0 * period_ns + 60000.0;
    endcase
    fork
      begin
        #(limit_ns);
        fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, limit_ns));
        finish_run();
      end
    join_none

    $display("run %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload":       run_workload();
      "latency":        run_latency();
      "errors":         run_errors();
      "full":           run_full();
      "reset_core":     run_reset_core();
      "reset_reg":      run_reset_reg();
      "reset_transfer": run_reset_transfer();
      "registers":      run_registers();
      "mbist":          run_mbist();
      "mbist_fault":    run_mbist_fault();
      "mixed":          run_mixed();
      default:          fail($sformatf("unknown test %s", test_name));
    endcase
    cycles(20);
    finish_run();
  end

endmodule
