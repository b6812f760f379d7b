// Bank state with the busy counters, slot caches, read pick, write choice and issue register.
module pbuf_bank_state
  import pbuf_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      scan_en,
  input  logic                                      mbist_en,

  // write head
  input  logic                                      head_valid,
  input  logic [QUEUE_W-1:0]                        head_queue,
  input  logic [LENGTH_W-1:0]                       head_length,
  input  logic                                      head_sop,
  input  logic                                      head_eop,
  input  logic [CELL_W-1:0]                         head_data,
  output logic                                      head_pop,

  // read window
  input  logic [WINDOW_DEPTH-1:0]                   entry_issuable,
  input  logic [WINDOW_DEPTH-1:0][BANK_CODES-1:0]   entry_bank_onehot,
  input  logic [WINDOW_DEPTH-1:0][SLOT_W-1:0]       entry_slot,
  input  logic [WINDOW_DEPTH-1:0][TAG_W-1:0]        entry_tag,
  output logic [BANK_CODES-1:0]                     bank_idle,

  // refill channels, one per partition
  input  logic [PARTITIONS-1:0]                     refill_valid,
  input  logic [PARTITIONS-1:0][LBANK_W-1:0]        refill_bank,
  input  logic [PARTITIONS-1:0][SLOT_W-1:0]         refill_slot,

  input  logic [BANK_W-1:0]                         start_bank,

  // issue register
  output logic                                      wcmd_valid,
  output logic [BANK_W-1:0]                         wcmd_bank,
  output logic [SLOT_W-1:0]                         wcmd_slot,
  output logic [QUEUE_W-1:0]                        wcmd_queue,
  output logic [LENGTH_W-1:0]                       wcmd_length,
  output logic                                      wcmd_sop,
  output logic                                      wcmd_eop,
  output logic [CELL_W-1:0]                         wcmd_data,
  output logic                                      rcmd_valid,
  output logic [BANK_W-1:0]                         rcmd_bank,
  output logic [SLOT_W-1:0]                         rcmd_slot,
  output logic [TAG_W-1:0]                          rcmd_tag,

  output logic                                      wr_addr_valid,
  output logic [ADDR_W-1:0]                         wr_addr,
  output logic                                      init_done
);

  localparam int LOCAL_BANKS = 1 << LBANK_W;
  localparam int POINTER_W   = $clog2(CACHE_DEPTH);
  localparam int COUNT_W     = $clog2(CACHE_DEPTH + 1);
  localparam int ORDER       = 2 * BANK_CODES;        // banks from the start up, then the wrapped ones
  localparam int LEVELS      = $clog2(ORDER);

  function automatic logic [BANK_W-1:0] encode_bank(input logic [BANK_CODES-1:0] onehot);
    encode_bank = '0;
    for (int bank = 0; bank < BANK_CODES; bank++) begin
      encode_bank = encode_bank | ({BANK_W{onehot[bank]}} & BANK_W'(bank));
    end
  endfunction

  function automatic logic [SLOT_W-1:0] select_slot(input logic [BANK_CODES-1:0]              onehot,
                                                    input logic [BANK_CODES-1:0][SLOT_W-1:0] slots);
    select_slot = '0;
    for (int bank = 0; bank < BANK_CODES; bank++) begin
      select_slot = select_slot | ({SLOT_W{onehot[bank]}} & slots[bank]);
    end
  endfunction

  logic [BANK_CODES-1:0]              cache_ready;    // slot cache not empty
  logic [BANK_CODES-1:0]              cache_full;
  logic [BANK_CODES-1:0][SLOT_W-1:0]  head_slot;
  logic [BANK_CODES-1:0]              start_mask;     // banks at or above the start bank
  logic [BANK_CODES-1:0]              busy_load;

  // READ PICK
  // Entry 0 is the oldest, so the first issuable entry wins.
  logic [WINDOW_DEPTH-1:0] read_grant;
  logic [BANK_CODES-1:0]   read_pick;
  logic                    read_issue;
  logic                    older_issuable;

  always_comb begin
    older_issuable = 1'b0;
    for (int entry = 0; entry < WINDOW_DEPTH; entry++) begin
      read_grant[entry] = entry_issuable[entry] & ~older_issuable;
      older_issuable    = older_issuable | entry_issuable[entry];
    end
  end

  assign read_issue = |entry_issuable;

  always_comb begin
    read_pick = '0;
    for (int entry = 0; entry < WINDOW_DEPTH; entry++) begin
      read_pick = read_pick | ({BANK_CODES{read_grant[entry]}} & entry_bank_onehot[entry]);
    end
  end

  // WRITE CHOICE
  // The banks are laid out in rotating order, those at or above the start bank first and the wrapped ones
  // after them. A prefix scan that counts up to two eligible banks finds the first and the second at once.
  logic [BANK_CODES-1:0] eligible;
  logic [ORDER-1:0]      ordered;
  logic [ORDER-1:0]      seen_one;
  logic [ORDER-1:0]      seen_two;
  logic [ORDER-1:0]      level_one;
  logic [ORDER-1:0]      level_two;
  logic [ORDER-1:0]      ordered_first;
  logic [ORDER-1:0]      ordered_second;
  logic [BANK_CODES-1:0] write_first;
  logic [BANK_CODES-1:0] write_second;
  logic                  write_conflict;
  logic                  write_issue;

  assign eligible = bank_idle & cache_ready & {BANK_CODES{head_valid}};
  assign ordered  = {eligible & ~start_mask, eligible & start_mask};

  always_comb begin
    seen_one = ordered;
    seen_two = '0;
    for (int level = 0; level < LEVELS; level++) begin
      level_one = seen_one;
      level_two = seen_two;
      for (int position = 2 ** level; position < ORDER; position++) begin
        seen_one[position] = level_one[position] | level_one[position - 2 ** level];
        seen_two[position] = level_two[position] | level_two[position - 2 ** level]
                           | (level_one[position] & level_one[position - 2 ** level]);
      end
    end
  end

  assign ordered_first  = ordered & ~{seen_one[ORDER-2:0], 1'b0};
  assign ordered_second = ordered & {seen_one[ORDER-2:0], 1'b0} & ~{seen_two[ORDER-2:0], 1'b0};
  assign write_first    = ordered_first[BANK_CODES-1:0] | ordered_first[ORDER-1:BANK_CODES];
  assign write_second   = ordered_second[BANK_CODES-1:0] | ordered_second[ORDER-1:BANK_CODES];

  // A write never goes to the bank the read takes, so a conflict moves it to the second eligible bank.
  assign write_conflict = |(write_first & read_pick);
  assign write_issue    = write_conflict ? seen_two[ORDER-1] : seen_one[ORDER-1];
  assign head_pop       = write_issue;

  // The first choice needs no mask, because on a conflict it is the read's own bank.
  assign busy_load = read_pick | write_first | (write_second & {BANK_CODES{write_conflict}});

  // START MASK
  // Registered from the LFSR to keep the decode out of the loop.
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANK_CODES; bank++) begin
      start_mask[bank] <= BANK_W'(bank) >= start_bank;
    end
  end

  // BANKS
  for (genvar bank = 0; bank < BANK_CODES; bank++) begin : g_bank
    localparam int PART  = bank / LOCAL_BANKS;
    localparam int LOCAL = bank % LOCAL_BANKS;

    if (LOCAL < BANKS_PER_PARTITION) begin : g_present
      logic [1:0]                           busy_count;
      logic                                 idle;
      logic [CACHE_DEPTH-1:0][SLOT_W-1:0]   slots;
      logic [POINTER_W-1:0]                 read_pointer;
      logic [POINTER_W-1:0]                 write_pointer;
      logic [COUNT_W-1:0]                   count;
      logic                                 push;
      logic                                 pop;

      // busy for four cycles from the issue edge
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          busy_count <= 2'd0;
          idle       <= 1'b1;
        end else begin
          busy_count[1] <= busy_load[bank] | (busy_count[1] & busy_count[0]);
          busy_count[0] <= busy_load[bank] | (busy_count[1] & ~busy_count[0]);
          idle          <= ~busy_load[bank] & ~busy_count[1];
        end
      end

      // Pops follow the issue register a cycle late. The bank stays busy far longer, so the next choice
      // of this bank always sees the new head.
      assign push = refill_valid[PART] & (refill_bank[PART] == LBANK_W'(LOCAL));
      assign pop  = wcmd_valid & (wcmd_bank == BANK_W'(bank));

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          read_pointer  <= '0;
          write_pointer <= '0;
          count         <= '0;
        end else begin
          if (push) begin
            write_pointer <= write_pointer + 1'b1;
          end
          if (pop) begin
            read_pointer <= read_pointer + 1'b1;
          end
          count <= count + COUNT_W'(push) - COUNT_W'(pop);
        end
      end

      always_ff @(posedge clk) begin
        if (push) begin
          slots[write_pointer] <= refill_slot[PART];
        end
      end

      assign bank_idle[bank]   = idle;
      assign cache_ready[bank] = count != '0;
      assign cache_full[bank]  = count == COUNT_W'(CACHE_DEPTH);
      assign head_slot[bank]   = slots[read_pointer];
    end else begin : g_absent
      assign bank_idle[bank]   = 1'b0;
      assign cache_ready[bank] = 1'b0;
      assign cache_full[bank]  = 1'b1;
      assign head_slot[bank]   = '0;
    end
  end

  // INIT DONE
  // Writes are held off until then, so the caches only fill and all reach four entries together.
  // A self-test overwrites the SRAMs, so from its start init_done stays low until a core reset. The
  // previous mbist_en has no reset, so a core reset given during a self-test does not count as its start.
  logic mbist_en_previous;
  logic self_tested;

  always_ff @(posedge clk) begin
    mbist_en_previous <= mbist_en;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      self_tested <= 1'b0;
      init_done   <= 1'b0;
    end else begin
      self_tested <= self_tested | (mbist_en & ~mbist_en_previous);
      init_done   <= ~self_tested & ~mbist_en & (init_done | &cache_full);
    end
  end

  // ISSUE REGISTER
  logic [BANK_W-1:0] write_bank;
  logic [SLOT_W-1:0] write_slot;
  logic [SLOT_W-1:0] read_slot;
  logic [TAG_W-1:0]  read_tag;

  assign write_bank = write_conflict ? encode_bank(write_second) : encode_bank(write_first);
  assign write_slot = write_conflict ? select_slot(write_second, head_slot)
                                     : select_slot(write_first, head_slot);

  always_comb begin
    read_slot = '0;
    read_tag  = '0;
    for (int entry = 0; entry < WINDOW_DEPTH; entry++) begin
      read_slot = read_slot | ({SLOT_W{read_grant[entry]}} & entry_slot[entry]);
      read_tag  = read_tag | ({TAG_W{read_grant[entry]}} & entry_tag[entry]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wcmd_valid    <= 1'b0;
      rcmd_valid    <= 1'b0;
      wr_addr_valid <= 1'b0;
    end else begin
      wcmd_valid    <= write_issue;
      rcmd_valid    <= read_issue;
      wr_addr_valid <= wcmd_valid;
    end
  end

  always_ff @(posedge clk) begin
    wcmd_bank <= write_bank;
    wcmd_slot <= write_slot;
    rcmd_bank <= encode_bank(read_pick);
    rcmd_slot <= read_slot;
    rcmd_tag  <= read_tag;
    wr_addr   <= {wcmd_bank, wcmd_slot};
  end

  // The head does not depend on the choice, so the data loads whenever there is a head.
  logic data_clk;

  pbuf_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (head_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    wcmd_queue  <= head_queue;
    wcmd_length <= head_length;
    wcmd_sop    <= head_sop;
    wcmd_eop    <= head_eop;
    wcmd_data   <= head_data;
  end

endmodule
