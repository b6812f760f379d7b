// Bank state with the busy counters, slot caches, read pick, write choice, issue register and write ready.
module pbuf_bank_state
  import pbuf_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      scan_en,
  input  logic                                      mbist_en,
  input  logic                                      ready_hold,    // mbist_en's pin or register: no ready

  // write head
  input  logic                                      head_accept,   // a cell enters the write input
  input  logic [QUEUE_W-1:0]                        head_queue,
  input  logic [LENGTH_W-1:0]                       head_length,
  input  logic                                      head_sop,
  input  logic                                      head_eop,
  input  logic [CELL_W-1:0]                         head_data,
  output logic                                      buffer_ready,  // wr_ready before the gating

  // read window
  input  logic [WINDOW_DEPTH-1:0]                   entry_issuable,
  input  logic [WINDOW_DEPTH-1:0][BANK_CODES-1:0]   entry_bank_onehot,
  input  logic [WINDOW_DEPTH-1:0][BANK_CODES-1:0]   entry_bank_below,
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
  localparam int LEVELS      = $clog2(BANK_CODES);

  // The encoders and selects reduce one column at a time, which keeps their trees balanced.
  function automatic logic [BANK_W-1:0] encode_bank(input logic [BANK_CODES-1:0] onehot);
    logic [BANK_CODES-1:0] column;
    for (int index = 0; index < BANK_W; index++) begin
      for (int bank = 0; bank < BANK_CODES; bank++) begin
        column[bank] = 1'(BANK_W'(bank) >> index);
      end
      encode_bank[index] = |(onehot & column);
    end
  endfunction

  // Prefix scan counting up to two set bits. Bit i of the lower half is set when bits 0..i hold at least
  // one, bit i of the upper half when they hold at least two.
  function automatic logic [2*BANK_CODES-1:0] count_scan(input logic [BANK_CODES-1:0] bits);
    logic [BANK_CODES-1:0] one;
    logic [BANK_CODES-1:0] two;
    logic [BANK_CODES-1:0] level_one;
    logic [BANK_CODES-1:0] level_two;
    one = bits;
    two = '0;
    for (int level = 0; level < LEVELS; level++) begin
      level_one = one;
      level_two = two;
      for (int position = 2 ** level; position < BANK_CODES; position++) begin
        one[position] = level_one[position] | level_one[position - 2 ** level];
        two[position] = level_two[position] | level_two[position - 2 ** level]
                      | (level_one[position] & level_one[position - 2 ** level]);
      end
    end
    count_scan = {two, one};
  endfunction

  function automatic logic [SLOT_W-1:0] select_slot(input logic [BANK_CODES-1:0]              onehot,
                                                    input logic [BANK_CODES-1:0][SLOT_W-1:0] slots);
    logic [BANK_CODES-1:0] column;
    for (int index = 0; index < SLOT_W; index++) begin
      for (int bank = 0; bank < BANK_CODES; bank++) begin
        column[bank] = slots[bank][index];
      end
      select_slot[index] = |(onehot & column);
    end
  endfunction

  logic [BANK_CODES-1:0]              cache_full;
  logic [BANK_CODES-1:0][SLOT_W-1:0]  head_slot;
  logic [BANK_CODES-1:0]              start_mask;       // banks at or above the next cycle's start bank
  logic [BANK_CODES-1:0]              eligible_upper;   // eligible banks at or above the start bank
  logic [BANK_CODES-1:0]              eligible_lower;   // eligible banks below it
  logic [BANK_CODES-1:0]              busy_load;

  // WRITE INPUT COUNT
  // The allocator keeps its own count of the write input's cells. The head's valid bit then comes from a
  // flop beside the choice, and the ready flop sees a pop in the cycle of the choice. No cell is accepted
  // while both entries are taken.
  logic [1:0] head_count;
  logic [1:0] head_count_kept;   // after this cycle's pop
  logic       head_valid;
  logic       write_issue;

  // The accept comes late from the port, so it only selects between prepared results.
  assign head_count_kept = head_count - 2'(write_issue);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_count   <= 2'd0;
      buffer_ready <= 1'b0;
    end else begin
      head_count   <= head_accept ? head_count_kept + 2'd1 : head_count_kept;
      buffer_ready <= init_done & ~ready_hold & (head_accept ? head_count_kept != 2'd1 : head_count_kept != 2'd2);
    end
  end

  assign head_valid = head_count != 2'd0;

  // READ PICK
  // Entry 0 is the oldest, so the first issuable entry wins.
  logic [WINDOW_DEPTH-1:0] read_grant;
  logic [BANK_CODES-1:0]   read_pick;
  logic                    read_issue;
  logic [WINDOW_DEPTH-1:0] pick_column;

  assign read_grant[0] = entry_issuable[0];

  for (genvar entry = 1; entry < WINDOW_DEPTH; entry++) begin : g_grant
    assign read_grant[entry] = entry_issuable[entry] & ~|entry_issuable[entry-1:0];
  end

  assign read_issue = |entry_issuable;

  always_comb begin
    for (int bank = 0; bank < BANK_CODES; bank++) begin
      for (int entry = 0; entry < WINDOW_DEPTH; entry++) begin
        pick_column[entry] = entry_bank_onehot[entry][bank];
      end
      read_pick[bank] = |(read_grant & pick_column);
    end
  end

  // WRITE CHOICE
  // Eligibility is registered, split at the start bank. In rotating order the banks at or above the start
  // come first and the wrapped ones after them. A counting scan of each half finds its first and second
  // eligible bank at once. The head's valid bit only enables the result.
  logic [BANK_CODES-1:0] upper_one;
  logic [BANK_CODES-1:0] upper_two;
  logic [BANK_CODES-1:0] lower_one;
  logic [BANK_CODES-1:0] lower_two;
  logic [BANK_CODES-1:0] upper_first;
  logic [BANK_CODES-1:0] upper_second;
  logic [BANK_CODES-1:0] lower_first;
  logic [BANK_CODES-1:0] lower_second;
  logic                  any_upper;
  logic                  two_upper;
  logic                  any_eligible;
  logic                  two_eligible;
  logic [BANK_CODES-1:0] write_first;
  logic [BANK_CODES-1:0] write_second;
  logic                  write_conflict;

  assign {upper_two, upper_one} = count_scan(eligible_upper);
  assign {lower_two, lower_one} = count_scan(eligible_lower);

  assign upper_first  = eligible_upper & ~{upper_one[BANK_CODES-2:0], 1'b0};
  assign upper_second = eligible_upper & {upper_one[BANK_CODES-2:0], 1'b0}
                      & ~{upper_two[BANK_CODES-2:0], 1'b0};
  assign lower_first  = eligible_lower & ~{lower_one[BANK_CODES-2:0], 1'b0};
  assign lower_second = eligible_lower & {lower_one[BANK_CODES-2:0], 1'b0}
                      & ~{lower_two[BANK_CODES-2:0], 1'b0};

  assign any_upper    = upper_one[BANK_CODES-1];
  assign two_upper    = upper_two[BANK_CODES-1];
  assign any_eligible = any_upper | lower_one[BANK_CODES-1];
  assign two_eligible = two_upper | (any_upper & lower_one[BANK_CODES-1]) | lower_two[BANK_CODES-1];

  always_comb begin
    if (two_upper) begin
      write_second = upper_second;
    end else if (any_upper) begin
      write_second = lower_first;
    end else begin
      write_second = lower_second;
    end
  end

  assign write_first = any_upper ? upper_first : lower_first;

  // CONFLICT
  // A write never goes to the bank the read takes, so a conflict moves it to the second eligible bank,
  // and without a second one the write waits. Each window entry finds out from the eligibility flops and
  // its mask of lower banks whether its bank is eligible and first in rotating order. This runs beside the
  // read pick, whose grant then selects one entry.
  logic [WINDOW_DEPTH-1:0] entry_on_first;
  logic [WINDOW_DEPTH-1:0] entry_on_eligible;
  logic                    read_on_eligible;
  logic [BANK_CODES-1:0]   write_load;

  for (genvar entry = 0; entry < WINDOW_DEPTH; entry++) begin : g_entry
    logic on_upper;
    logic on_lower;
    logic upper_ahead;
    logic lower_ahead;

    assign on_upper                 = |(entry_bank_onehot[entry] & eligible_upper);
    assign on_lower                 = |(entry_bank_onehot[entry] & eligible_lower);
    assign upper_ahead              = |(entry_bank_below[entry] & eligible_upper);
    assign lower_ahead              = |(entry_bank_below[entry] & eligible_lower);
    assign entry_on_first[entry]    = (on_upper & ~upper_ahead) | (on_lower & ~any_upper & ~lower_ahead);
    assign entry_on_eligible[entry] = on_upper | on_lower;
  end

  assign write_conflict   = |(read_grant & entry_on_first);
  assign read_on_eligible = |(read_grant & entry_on_eligible);
  assign write_issue      = head_valid & (two_eligible | (any_eligible & ~read_on_eligible));

  // The first choice needs no mask, because on a conflict it is the read's own bank.
  assign write_load = {BANK_CODES{head_valid}} & (write_first | (write_second & {BANK_CODES{write_conflict}}));
  assign busy_load  = read_pick | write_load;

  // START MASK
  // The LFSR's start bank applies in the next cycle, where the eligibility flops split at it.
  always_comb begin
    for (int bank = 0; bank < BANK_CODES; bank++) begin
      start_mask[bank] = BANK_W'(bank) >= start_bank;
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
      logic [COUNT_W-1:0]                   count_next;
      logic                                 push;
      logic                                 pop;
      logic                                 eligible_next;
      logic                                 upper;
      logic                                 lower;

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

      // idle with a slot in the cache, split at the start bank
      assign eligible_next = ~busy_load[bank] & ~busy_count[1] & (count_next != '0);

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          upper <= 1'b0;
          lower <= 1'b0;
        end else begin
          upper <= eligible_next & start_mask[bank];
          lower <= eligible_next & ~start_mask[bank];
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
          count <= count_next;
        end
      end

      assign count_next = count + COUNT_W'(push) - COUNT_W'(pop);

      always_ff @(posedge clk) begin
        if (push) begin
          slots[write_pointer] <= refill_slot[PART];
        end
      end

      assign bank_idle[bank]      = idle;
      assign cache_full[bank]     = count == COUNT_W'(CACHE_DEPTH);
      assign head_slot[bank]      = slots[read_pointer];
      assign eligible_upper[bank] = upper;
      assign eligible_lower[bank] = lower;
    end else begin : g_absent
      assign bank_idle[bank]      = 1'b0;
      assign cache_full[bank]     = 1'b1;
      assign head_slot[bank]      = '0;
      assign eligible_upper[bank] = 1'b0;
      assign eligible_lower[bank] = 1'b0;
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
  // Both write candidates are registered with the conflict and selected after the register, so in the
  // cycle of the choice the conflict only reaches the busy counters.
  logic [WINDOW_DEPTH-1:0][BANK_W-1:0] entry_bank;
  logic [BANK_W-1:0]                   read_bank;
  logic [SLOT_W-1:0]                   read_slot;
  logic [TAG_W-1:0]                    read_tag;
  logic [WINDOW_DEPTH-1:0]             bank_column;
  logic [WINDOW_DEPTH-1:0]             slot_column;
  logic [WINDOW_DEPTH-1:0]             tag_column;
  logic [BANK_W-1:0]                   first_bank;
  logic [SLOT_W-1:0]                   first_slot;
  logic [BANK_W-1:0]                   second_bank;
  logic [SLOT_W-1:0]                   second_slot;
  logic                                use_second;

  // Each entry encodes its bank beside the pick, so the grant selects the code like the slot and tag.
  for (genvar entry = 0; entry < WINDOW_DEPTH; entry++) begin : g_code
    assign entry_bank[entry] = encode_bank(entry_bank_onehot[entry]);
  end

  always_comb begin
    for (int index = 0; index < BANK_W; index++) begin
      for (int entry = 0; entry < WINDOW_DEPTH; entry++) begin
        bank_column[entry] = entry_bank[entry][index];
      end
      read_bank[index] = |(read_grant & bank_column);
    end
    for (int index = 0; index < SLOT_W; index++) begin
      for (int entry = 0; entry < WINDOW_DEPTH; entry++) begin
        slot_column[entry] = entry_slot[entry][index];
      end
      read_slot[index] = |(read_grant & slot_column);
    end
    for (int index = 0; index < TAG_W; index++) begin
      for (int entry = 0; entry < WINDOW_DEPTH; entry++) begin
        tag_column[entry] = entry_tag[entry][index];
      end
      read_tag[index] = |(read_grant & tag_column);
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
    first_bank  <= encode_bank(write_first);
    first_slot  <= select_slot(write_first, head_slot);
    second_bank <= encode_bank(write_second);
    second_slot <= select_slot(write_second, head_slot);
    use_second  <= write_conflict;
    rcmd_bank   <= read_bank;
    rcmd_slot   <= read_slot;
    rcmd_tag    <= read_tag;
    wr_addr     <= {wcmd_bank, wcmd_slot};
  end

  assign wcmd_bank = use_second ? second_bank : first_bank;
  assign wcmd_slot = use_second ? second_slot : first_slot;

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
