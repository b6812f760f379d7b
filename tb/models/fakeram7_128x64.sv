// Simulation model of the fakeram7_128x64 macro: reads are registered and a write replaces the word.

// FAULT CONTROL
// The bench places one stuck-at-1 bit here and raises changes after each move.
package fakeram7_128x64_fault;
  string scope      = "";   // instances whose path contains it have the fault
  int    stuck_bit  = -1;   // 0 to 63, or none
  int    stuck_word = 0;
  int    changes    = 0;
endpackage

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
  logic [6:0]  stuck_word;
  string       instance_path;
  int          changes_seen = -1;

  // FAULT INJECTION
  // Each instance takes the fault when its path contains the scope, so that a single failing memory must
  // reach mbist_fail on its own, and an empty scope puts it in every instance. The fault is read again at
  // the first edge after each change, so the bench can move it between self-tests.
  // A netlist flattens and escapes instance names (u_part_0.\u_g_bank[3].u_bank...), so the path and
  // the scope are compared with brackets, escapes and runs of underscores folded, and the scope's parts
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

  function automatic void take_fault();
    stuck_mask   = '0;
    stuck_word   = 7'(fakeram7_128x64_fault::stuck_word);
    changes_seen = fakeram7_128x64_fault::changes;
    if (fakeram7_128x64_fault::stuck_bit >= 0 && fakeram7_128x64_fault::stuck_bit < 64
        && in_scope(instance_path, fakeram7_128x64_fault::scope)) begin
      stuck_mask[fakeram7_128x64_fault::stuck_bit] = 1'b1;
    end
  endfunction

  initial begin
    instance_path = $sformatf("%m");
  end

  // ACCESS
  // rd_out is unknown after a write and after a cycle with ce_in low. An unknown
  // ce_in or we_in also spoils the addressed word.
  always @(posedge clk) begin
    if (changes_seen != fakeram7_128x64_fault::changes) begin
      take_fault();
    end
    if (ce_in === 1'b0) begin
      rd_out <= 'x;
    end else if (ce_in === 1'b1 && we_in === 1'b0) begin
      rd_out <= memory[addr_in] | ((addr_in == stuck_word) ? stuck_mask : '0);
    end else if (ce_in === 1'b1 && we_in === 1'b1) begin
      memory[addr_in] <= wd_in;
      rd_out          <= 'x;
    end else begin
      memory[addr_in] <= 'x;
      rd_out          <= 'x;
    end
  end

endmodule
