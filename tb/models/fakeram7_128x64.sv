// Simulation model of the fakeram7_128x64 macro: reads are registered and a write replaces the word.
module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [128];
  logic [63:0] stuck_mask;
  int          stuck_bit;
  string       stuck_scope;

  // FAULT INJECTION
  // +stuck_bit_128x64=N (N from 0 to 63) holds bit N of word 0 at 1 in every instance of
  // this model, so that the self-test has a fault to find. With +stuck_scope=TEXT only the
  // instances whose path contains TEXT have the fault, so that a single failing memory must
  // reach mbist_fail on its own.
  function automatic bit in_scope(string path, string text);
    for (int start = 0; start + text.len() <= path.len(); start++) begin
      if (path.substr(start, start + text.len() - 1) == text) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    stuck_mask = '0;
    if ($value$plusargs("stuck_bit_128x64=%d", stuck_bit)) begin
      if (!$value$plusargs("stuck_scope=%s", stuck_scope)) begin
        stuck_scope = "";
      end
      if (stuck_bit >= 0 && stuck_bit < 64 && in_scope($sformatf("%m"), stuck_scope)) begin
        stuck_mask[stuck_bit] = 1'b1;
      end
    end
  end

  // ACCESS
  // rd_out is unknown after a write and after a cycle with ce_in low. An unknown
  // ce_in or we_in also spoils the addressed word.
  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= 'x;
    end else if (ce_in === 1'b1 && we_in === 1'b0) begin
      rd_out <= memory[addr_in] | ((addr_in == '0) ? stuck_mask : '0);
    end else if (ce_in === 1'b1 && we_in === 1'b1) begin
      memory[addr_in] <= wd_in;
      rd_out          <= 'x;
    end else begin
      memory[addr_in] <= 'x;
      rd_out          <= 'x;
    end
  end

endmodule
