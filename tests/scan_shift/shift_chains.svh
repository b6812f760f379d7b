  // SHIFT
  // Inputs change after the falling edge and the outputs are sampled just before it. Every chain
  // is flushed with zeros and then takes its own random pattern, which starts with a one, so the
  // first one at an output shows the chain's length exactly.
  localparam int FLUSH = 8;     // cycles of the flush beyond the longest chain
  localparam int TAIL  = 64;    // pattern bits seen at the output of the longest chain

  function automatic int longest();
    int length;
    length = 0;
    foreach (CHAIN_LENGTH[chain]) begin
      length = (CHAIN_LENGTH[chain] > length) ? CHAIN_LENGTH[chain] : length;
    end
    return length;
  endfunction

  localparam int SHIFT = longest() + TAIL;

  task automatic shift_chains();
    logic pattern [CHAINS][SHIFT];
    logic expected;
    foreach (pattern[chain, index]) begin
      pattern[chain][index] = (index == 0) ? 1'b1 : 1'($urandom());
    end
    repeat (longest() + FLUSH) begin
      @(negedge clk);
      scan_in = '0;
    end
    for (int cycle = 0; cycle < SHIFT; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        expected = CHAIN_INVERTS[chain] ^ ((cycle < CHAIN_LENGTH[chain]) ? 1'b0
                                            : pattern[chain][cycle - CHAIN_LENGTH[chain]]);
        if (scan_out[chain] !== expected) begin
          fail($sformatf("chain %0d (%0d flops): scan_out is %b after %0d shifts of the pattern, expected %b",
                         chain, CHAIN_LENGTH[chain], scan_out[chain], cycle, expected));
        end
        scan_in[chain] = pattern[chain][cycle];
      end
    end
  endtask

