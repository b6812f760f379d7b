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
  // A netlist flattens and escapes instance names (u_part_0.\u_g_bank[3].u_bank...), so the path and
  // the text are compared with brackets, escapes and runs of underscores folded, and the text's parts
  // must appear in the path in their order.
  function automatic string folded(string name);
    string result;
    result = "";
    for (int index = 0; index < name.len(); index++) begin
      byte character;
      character = name[index];
      if (character == "[" || character == "]" || character == "\\" || character == " ") begin
        character = "_";
      end
      if (character != "_" || result.len() == 0 || result[result.len() - 1] != "_") begin
        result = {result, string'(character)};
      end
    end
    return result;
  endfunction

  function automatic bit in_scope(string path, string text);
    string whole;
    string part;
    int    from;
    whole = folded(path);
    text  = folded(text);
    from  = 0;
    part  = "";
    for (int index = 0; index <= text.len(); index++) begin
      if (index == text.len() || text[index] == ".") begin
        int found;
        found = -1;
        for (int start = from; start + part.len() <= whole.len(); start++) begin
          if (found < 0 && whole.substr(start, start + part.len() - 1) == part) begin
            found = start;
          end
        end
        if (found < 0) begin
          return 1'b0;
        end
        from = found + part.len();
        part = "";
      end else begin
        part = {part, string'(text[index])};
      end
    end
    return 1'b1;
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
