  // CAPTURE
  // Every chain is loaded with a fixed pattern, the scan enables drop for one edge of the clocks and the
  // chains are shifted out. The expected bits come from the flops' own pins, read by hierarchy through the
  // flop table: the D pin with the enables low before the edge where the clock pin rose, and the loaded
  // state where a clock gate held it low. The loaded state is read back first, which checks the table.
  localparam int CAPTURE_SEED = 2024;

  typedef struct {
    int compared;
    int held;
    int unknown;
    int mismatches;
  } capture_count_t;

  task automatic capture_chains();
    logic           pattern [CHAINS][CHAIN_LONGEST];
    logic           state [CHAINS][CHAIN_LONGEST];
    logic           following [CHAINS][CHAIN_LONGEST];
    logic           expected;
    string          domain;
    capture_count_t counts [string];
    int             position;

    void'($urandom(CAPTURE_SEED));
    foreach (pattern[chain, index]) begin
      pattern[chain][index] = 1'($urandom());
    end

    // LOAD
    for (int cycle = 0; cycle < CHAIN_LONGEST; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
    end
    @(negedge clk);
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (position = 0; position < CHAIN_LENGTH[chain]; position++) begin
        if (chain_state[chain][position] !== pattern[chain][CHAIN_LONGEST - 1 - position]) begin
          fail($sformatf("capture load: chain %0d flop %0d holds %b, the pattern put %b there", chain, position,
                         chain_state[chain][position], pattern[chain][CHAIN_LONGEST - 1 - position]));
        end
      end
    end

    // CAPTURE EDGE
    // scan_in is held low from here to the unload, and the other inputs do not move.
    scan_enables(1'b0);
    scan_in = '0;
    #(PERIOD_NS / 4.0);
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (position = 0; position < CHAIN_LENGTH[chain]; position++) begin
        state[chain][position]     = chain_state[chain][position];
        following[chain][position] = chain_next[chain][position];
      end
    end
    @(posedge clk);
    #(PERIOD_NS / 4.0);
    for (int chain = 0; chain < CHAINS; chain++) begin
      domain = chain_domain(chain);
      if (!counts.exists(domain)) begin
        counts[domain] = '{0, 0, 0, 0};
      end
      for (position = 0; position < CHAIN_LENGTH[chain]; position++) begin
        if (chain_clock[chain][position] === 1'b0) begin
          following[chain][position] = state[chain][position];
          counts[domain].held++;
        end else if (chain_clock[chain][position] !== 1'b1) begin
          following[chain][position] = 1'bx;
        end
      end
    end
    @(negedge clk);
    scan_enables(1'b1);

    // UNLOAD
    // The flop next to scan_out is seen before the first shift edge.
    for (int shift = 0; shift < CHAIN_LONGEST; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (shift >= CHAIN_LENGTH[chain]) begin
          continue;
        end
        position = CHAIN_LENGTH[chain] - 1 - shift;
        domain   = chain_domain(chain);
        expected = CHAIN_INVERTS[chain] ^ following[chain][position];
        counts[domain].compared++;
        if ($isunknown(expected)) begin
          counts[domain].unknown++;
        end
        if (scan_out[chain] !== expected) begin
          counts[domain].mismatches++;
          fail($sformatf("capture mismatch in %s: chain %0d flop %0d of %0d (from scan_in) shifted out %b, its next state gives %b",
                         domain, chain, position, CHAIN_LENGTH[chain], scan_out[chain], expected));
        end
      end
      @(negedge clk);
    end

    foreach (counts[name]) begin
      $display("capture %s: %0d flops compared, %0d held by a clock gate, %0d unknown, %0d mismatches", name,
               counts[name].compared, counts[name].held, counts[name].unknown, counts[name].mismatches);
    end
  endtask
