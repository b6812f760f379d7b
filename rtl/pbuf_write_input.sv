// Two-entry write input buffer.
module pbuf_write_input
  import pbuf_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                wr_valid,
  input  logic                wr_ready,
  input  logic [CELL_W-1:0]   wr_data,
  input  logic [QUEUE_W-1:0]  wr_queue,
  input  logic [LENGTH_W-1:0] wr_length,
  input  logic                wr_sop,
  input  logic                wr_eop,
  output logic                accept,

  output logic [QUEUE_W-1:0]  head_queue,
  output logic [LENGTH_W-1:0] head_length,
  output logic                head_sop,
  output logic                head_eop,
  output logic [CELL_W-1:0]   head_data,
  input  logic                head_popped     // the head issued at the last edge
);

  localparam int ENTRY_W = CELL_W + DESC_W;

  logic [1:0]              entry_valid;
  logic [1:0]              entry_taken;
  logic [1:0]              entry_valid_next;
  logic [1:0][ENTRY_W-1:0] entry;
  logic                    write_pointer;
  logic                    read_pointer;
  logic                    head_pointer;

  assign accept = wr_valid & wr_ready;

  // POINTERS
  // The pop comes from the issue register a cycle after the choice, which keeps this unit out of the
  // allocator's loop. The stored state still holds that cell, so the pop is applied here first.
  assign head_pointer = read_pointer ^ head_popped;

  always_comb begin
    entry_taken = entry_valid;
    if (head_popped) begin
      entry_taken[read_pointer] = 1'b0;
    end
    entry_valid_next = entry_taken;
    if (accept) begin
      entry_valid_next[write_pointer] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid   <= 2'b00;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
    end else begin
      entry_valid   <= entry_valid_next;
      write_pointer <= write_pointer ^ accept;
      read_pointer  <= head_pointer;
    end
  end

  // ENTRIES
  // An entry loads the port whenever it is free and next in line, so wr_valid stays off the clock gate.
  // A cycle without a transfer loads data that is never marked valid.
  for (genvar index = 0; index < 2; index++) begin : g_entry
    logic entry_clk;

    pbuf_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (~entry_taken[index] & (write_pointer == 1'(index))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry[index] <= {wr_queue, wr_length, wr_sop, wr_eop, wr_data};
    end
  end

  // HEAD
  assign {head_queue, head_length, head_sop, head_eop, head_data} = entry[head_pointer];

endmodule
