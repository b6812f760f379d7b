// Refill arbiter: a credit of four slots per bank and at most one refill a cycle, granted in turn.
module pbuf_refill_arbiter
  import pbuf_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst_n,
  input  logic                                       test_hold,

  // BANKS
  input  logic [BANKS_PER_PARTITION-1:0]             refill_ready,
  input  logic [BANKS_PER_PARTITION-1:0]             credit_return,  // write command in the input register
  input  logic [BANKS_PER_PARTITION-1:0][SLOT_W-1:0] head,
  output logic [BANKS_PER_PARTITION-1:0]             refill_grant,

  // REFILL CHANNEL
  output logic                                       refill_valid,
  output logic [LBANK_W-1:0]                         refill_bank,
  output logic [SLOT_W-1:0]                          refill_slot
);

  localparam int BANKS    = BANKS_PER_PARTITION;
  localparam int CREDIT_W = $clog2(CACHE_DEPTH + 1);

  logic [BANKS-1:0][CREDIT_W-1:0] credit;
  logic [BANKS-1:0]               request;
  logic [LBANK_W-1:0]             last;
  logic [LBANK_W-1:0]             grant_bank;
  logic [SLOT_W-1:0]              grant_slot;

  // CREDITS
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_credit
    assign request[bank] = refill_ready[bank] & (credit[bank] != '0);

    always_ff @(posedge clk) begin
      if (!rst_n || test_hold) begin
        credit[bank] <= CREDIT_W'(CACHE_DEPTH);
      end else begin
        credit[bank] <= credit[bank] + CREDIT_W'(credit_return[bank]) - CREDIT_W'(refill_grant[bank]);
      end
    end
  end

  // ROUND-ROBIN GRANT
  always_comb begin
    logic [LBANK_W-1:0] candidate;
    refill_grant = '0;
    grant_bank   = last;
    for (int step = 1; step <= BANKS; step++) begin
      candidate = LBANK_W'((int'(last) + step) % BANKS);
      if (refill_grant == '0 && request[candidate]) begin
        refill_grant[candidate] = 1'b1;
        grant_bank              = candidate;
      end
    end
  end

  always_comb begin
    grant_slot = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      grant_slot = grant_slot | ({SLOT_W{refill_grant[bank]}} & head[bank]);
    end
  end

  // REFILL REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n || test_hold) begin
      refill_valid <= 1'b0;
      last         <= LBANK_W'(BANKS - 1);
    end else begin
      refill_valid <= |refill_grant;
      last         <= grant_bank;
    end
  end

  always_ff @(posedge clk) begin
    refill_bank <= grant_bank;
    refill_slot <= grant_slot;
  end

endmodule
