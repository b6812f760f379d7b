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
  input  logic [BANK_CODES-1:0]                     bank_idle,

  output logic [WINDOW_DEPTH-1:0]                   entry_issuable,
  output logic [WINDOW_DEPTH-1:0][BANK_CODES-1:0]   entry_bank_onehot,
  output logic [WINDOW_DEPTH-1:0][SLOT_W-1:0]       entry_slot,
  output logic [WINDOW_DEPTH-1:0][TAG_W-1:0]        entry_tag
);

  // INPUT REGISTER
  logic                  accept;
  logic                  input_valid;
  logic [ADDR_W-1:0]     input_addr;
  logic [TAG_W-1:0]      input_tag;
  logic                  move_in;
  logic [BANK_CODES-1:0] input_onehot;
  logic                  input_valid_next;

  assign accept           = rq_valid & rq_ready;
  assign input_valid_next = accept | (input_valid & ~move_in);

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

  // ISSUE
  // shift[e] is set when the issued entry is e or older, so entry e takes entry e+1.
  logic [WINDOW_DEPTH-1:0] entry_valid;
  logic [WINDOW_DEPTH-1:0] valid_behind;   // valid bit of the next younger entry
  logic [WINDOW_DEPTH-1:0] shift;
  logic                    issued;
  logic                    older_issuable;

  for (genvar entry = 0; entry < WINDOW_DEPTH; entry++) begin : g_issuable
    assign entry_issuable[entry] = entry_valid[entry] & |(entry_bank_onehot[entry] & bank_idle);
  end

  always_comb begin
    older_issuable = 1'b0;
    for (int entry = 0; entry < WINDOW_DEPTH; entry++) begin
      older_issuable = older_issuable | entry_issuable[entry];
      shift[entry]   = older_issuable;
    end
  end

  assign issued       = shift[WINDOW_DEPTH-1];
  assign valid_behind = {1'b0, entry_valid[WINDOW_DEPTH-1:1]};
  assign move_in      = input_valid & (~entry_valid[WINDOW_DEPTH-1] | issued);

  // ENTRIES
  // The request enters behind the last entry left after the issue.
  logic [WINDOW_DEPTH-1:0] insert;

  for (genvar entry = 0; entry < WINDOW_DEPTH; entry++) begin : g_entry
    logic last_after_issue;
    logic free_without_issue;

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

    if (entry == WINDOW_DEPTH - 1) begin : g_tail
      always_ff @(posedge clk) begin
        if (insert[entry]) begin
          entry_bank_onehot[entry] <= input_onehot;
          entry_slot[entry]        <= input_addr[SLOT_W-1:0];
          entry_tag[entry]         <= input_tag;
        end
      end
    end else begin : g_shifting
      always_ff @(posedge clk) begin
        if (insert[entry]) begin
          entry_bank_onehot[entry] <= input_onehot;
          entry_slot[entry]        <= input_addr[SLOT_W-1:0];
          entry_tag[entry]         <= input_tag;
        end else if (shift[entry]) begin
          entry_bank_onehot[entry] <= entry_bank_onehot[entry+1];
          entry_slot[entry]        <= entry_slot[entry+1];
          entry_tag[entry]         <= entry_tag[entry+1];
        end
      end
    end
  end

  // READY
  // The window and the input register hold nine requests together. The ready flop is set when one more
  // fits after this edge.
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
      window_ready <= init_done & ~(window_full_next & input_valid_next);
    end
  end

endmodule
