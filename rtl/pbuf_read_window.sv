// Read request register and the eight-entry age-ordered lookahead window.
module pbuf_read_window
  import pbuf_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,

  input  logic                                      rq_valid,
  input  logic                                      rq_ready,
  input  logic [ADDR_W-1:0]                         rq_addr,
  input  logic [TAG_W-1:0]                          rq_tag,
  output logic                                      window_ready,   // rq_ready before the gating

  input  logic                                      init_done,
  input  logic                                      ready_hold,     // mbist_en's pin or register: no ready
  input  logic [BANK_CODES-1:0]                     bank_idle,

  output logic [WINDOW_DEPTH-1:0]                   entry_issuable,
  output logic [WINDOW_DEPTH-1:0][BANK_CODES-1:0]   entry_bank_onehot,
  output logic [WINDOW_DEPTH-1:0][BANK_CODES-1:0]   entry_bank_below,   // banks below the entry's bank
  output logic [WINDOW_DEPTH-1:0][SLOT_W-1:0]       entry_slot,
  output logic [WINDOW_DEPTH-1:0][TAG_W-1:0]        entry_tag
);

  // INPUT REGISTER
  logic                  accept;
  logic                  input_valid;
  logic [ADDR_W-1:0]     input_addr;
  logic [TAG_W-1:0]      input_tag;
  logic [BANK_CODES-1:0] input_onehot;
  logic [BANK_CODES-1:0] input_below;    // banks below the request's bank
  logic                  move_in;
  logic                  input_kept;
  logic                  input_valid_next;

  assign accept           = rq_valid & rq_ready;
  assign input_kept       = input_valid & ~move_in;
  assign input_valid_next = accept | input_kept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= input_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      input_addr <= rq_addr;
      input_tag  <= rq_tag;
    end
  end

  assign input_onehot = BANK_CODES'(1) << input_addr[ADDR_W-1:SLOT_W];

  always_comb begin
    for (int bank = 0; bank < BANK_CODES; bank++) begin
      input_below[bank] = BANK_W'(bank) < input_addr[ADDR_W-1:SLOT_W];
    end
  end

  // ISSUE
  // shift[e] is set when the issued entry is e or older, so entry e takes entry e+1.
  logic [WINDOW_DEPTH-1:0] entry_valid;
  logic [WINDOW_DEPTH-1:0] valid_behind;   // valid bit of the next younger entry
  logic [WINDOW_DEPTH-1:0] shift;
  logic                    issued;

  for (genvar entry = 0; entry < WINDOW_DEPTH; entry++) begin : g_issuable
    assign entry_issuable[entry] = entry_valid[entry] & |(entry_bank_onehot[entry] & bank_idle);
  end

  for (genvar entry = 0; entry < WINDOW_DEPTH; entry++) begin : g_shift
    assign shift[entry] = |entry_issuable[entry:0];
  end

  assign issued       = shift[WINDOW_DEPTH-1];
  assign valid_behind = {1'b0, entry_valid[WINDOW_DEPTH-1:1]};
  assign move_in      = input_valid & (~entry_valid[WINDOW_DEPTH-1] | issued);

  // ENTRIES
  // The request enters behind the last entry left after the issue.
  logic [WINDOW_DEPTH-1:0] insert;

  for (genvar entry = 0; entry < WINDOW_DEPTH; entry++) begin : g_entry
    logic                  last_after_issue;
    logic                  free_without_issue;
    logic [BANK_CODES-1:0] shifted_onehot;
    logic [BANK_CODES-1:0] shifted_below;
    logic [SLOT_W-1:0]     shifted_slot;
    logic [TAG_W-1:0]      shifted_tag;
    logic [BANK_CODES-1:0] held_onehot;
    logic [BANK_CODES-1:0] held_below;
    logic [SLOT_W-1:0]     held_slot;
    logic [TAG_W-1:0]      held_tag;

    assign last_after_issue   = entry_valid[entry] & ~valid_behind[entry];
    if (entry == 0) begin : g_head
      assign free_without_issue = ~entry_valid[entry];
    end else begin : g_body
      assign free_without_issue = ~entry_valid[entry] & entry_valid[entry-1];
    end
    assign insert[entry] = move_in & (issued ? last_after_issue : free_without_issue);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[entry] <= 1'b0;
      end else begin
        entry_valid[entry] <= insert[entry] | (shift[entry] ? valid_behind[entry] : entry_valid[entry]);
      end
    end

    // Both candidates come from flops, so the issue only selects between them. An entry that stays
    // empty loads the input register's request, which is never read.
    if (entry == WINDOW_DEPTH - 1) begin : g_tail
      assign shifted_onehot = input_onehot;
      assign shifted_below  = input_below;
      assign shifted_slot   = input_addr[SLOT_W-1:0];
      assign shifted_tag    = input_tag;
    end else begin : g_shifting
      assign shifted_onehot = valid_behind[entry] ? entry_bank_onehot[entry+1] : input_onehot;
      assign shifted_below  = valid_behind[entry] ? entry_bank_below[entry+1] : input_below;
      assign shifted_slot   = valid_behind[entry] ? entry_slot[entry+1] : input_addr[SLOT_W-1:0];
      assign shifted_tag    = valid_behind[entry] ? entry_tag[entry+1] : input_tag;
    end

    assign held_onehot = entry_valid[entry] ? entry_bank_onehot[entry] : input_onehot;
    assign held_below  = entry_valid[entry] ? entry_bank_below[entry] : input_below;
    assign held_slot   = entry_valid[entry] ? entry_slot[entry] : input_addr[SLOT_W-1:0];
    assign held_tag    = entry_valid[entry] ? entry_tag[entry] : input_tag;

    always_ff @(posedge clk) begin
      entry_bank_onehot[entry] <= shift[entry] ? shifted_onehot : held_onehot;
      entry_bank_below[entry]  <= shift[entry] ? shifted_below : held_below;
      entry_slot[entry]        <= shift[entry] ? shifted_slot : held_slot;
      entry_tag[entry]         <= shift[entry] ? shifted_tag : held_tag;
    end
  end

  // READY
  // The window and the input register hold nine requests together. The ready flop is set when one more
  // fits after this edge. The accept comes late from the port, so it only selects between prepared results.
  logic window_full_next;

  always_comb begin
    if (entry_valid[WINDOW_DEPTH-1]) begin
      window_full_next = ~issued | input_valid;
    end else begin
      window_full_next = entry_valid[WINDOW_DEPTH-2] & input_valid & ~issued;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_ready <= 1'b0;
    end else begin
      window_ready <= init_done & ~ready_hold & (accept ? ~window_full_next : ~(window_full_next & input_kept));
    end
  end

endmodule
