// Free list of one bank, kept as a head, a prefetched next and links in the link SRAM.
module pbuf_free_list
  import pbuf_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_hold,     // mbist_en or test_mode

  // BANK COMMANDS
  input  logic              command_link,  // beat 0 of a command owns the link SRAM
  input  logic              push,
  input  logic [SLOT_W-1:0] push_slot,

  // REFILL
  output logic              refill_ready,
  input  logic              refill_grant,
  output logic [SLOT_W-1:0] head,

  // LINK SRAM
  output logic              link_ce,
  output logic              link_we,
  output logic [SLOT_W-1:0] link_addr,
  output logic [SLOT_W-1:0] link_wdata,
  input  logic [SLOT_W-1:0] link_rdata
);

  logic [SLOT_W-1:0] next;
  logic [SLOT_W:0]   count;        // free slots, head included
  logic [SLOT_W:0]   count_up;
  logic              swept;
  logic              pending;      // prefetch of next in flight
  logic              sweeping;

  assign count_up = count + 1'b1;
  assign sweeping = rst_n & ~test_hold & ~swept;

  // REFILL REQUEST
  // A pop needs a free link SRAM cycle for its prefetch and a settled next.
  assign refill_ready = swept & (count != '0) & ~pending & ~command_link & ~push;

  // LINK SRAM ACCESS
  assign link_ce    = sweeping | push | refill_grant;
  assign link_we    = sweeping | push;
  assign link_addr  = sweeping ? count[SLOT_W-1:0] : (push ? push_slot : next);
  assign link_wdata = sweeping ? count_up[SLOT_W-1:0] : head;

  // a push on the edge where a prefetch returns, with slots behind the head
  push_on_prefetch: cover property (@(posedge clk) disable iff (!rst_n) push && pending && (count != '0));

  // LIST STATE
  // The sweep writes link word i as i+1 and uses the count as its address, so it
  // ends with the list 0 to 127, head 0, next 1 and a count of 128.
  // A push sets next from the old head and cancels a prefetch still in flight,
  // because the prefetched word belongs to the old head's successor.
  always_ff @(posedge clk) begin
    if (!rst_n || test_hold) begin
      head    <= '0;
      next    <= SLOT_W'(1);
      count   <= '0;
      swept   <= 1'b0;
      pending <= 1'b0;
    end else if (!swept) begin
      count <= count_up;
      swept <= (count[SLOT_W-1:0] == '1);
    end else if (push) begin
      head    <= push_slot;
      next    <= head;
      count   <= count_up;
      pending <= 1'b0;
    end else if (refill_grant) begin
      head    <= next;
      count   <= count - 1'b1;
      pending <= 1'b1;
    end else if (pending) begin
      next    <= link_rdata;
      pending <= 1'b0;
    end
  end

endmodule
