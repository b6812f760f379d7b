// Start bank for the write choice from a 16-bit maximal LFSR.
module pbuf_lfsr
  import pbuf_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              seed_load,
  input  logic [15:0]       seed,
  output logic [BANK_W-1:0] start_bank
);

  localparam logic [15:0] RESET_SEED = 16'hACE1;

  logic [15:0] state;
  logic [15:0] state_next;

  // FIVE STEPS PER CYCLE
  // x^16 + x^14 + x^13 + x^11 + 1, shifting towards bit 0. Five steps give the start bank five new bits
  // every cycle instead of one.
  always_comb begin
    state_next = state;
    for (int step = 0; step < BANK_W; step++) begin
      state_next = {state_next[0] ^ state_next[2] ^ state_next[3] ^ state_next[5], state_next[15:1]};
    end
  end

  // STATE
  // The all-zero state would lock up, so a zero seed loads the reset value.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= RESET_SEED;
    end else if (seed_load) begin
      state <= (seed == 16'h0000) ? RESET_SEED : seed;
    end else begin
      state <= state_next;
    end
  end

  assign start_bank = state[BANK_W-1:0];

endmodule
