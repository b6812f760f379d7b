  // CAPTURE
  // Every chain is loaded with a fixed pattern, the scan enables drop for one edge of the clocks and the
  // chains are shifted out. The expected bits come from the flops' own pins, read by hierarchy through the
  // flop table: the D pin with the enables low before the edge where the clock pin rose, and the loaded
  // state where a clock gate held it low. The loaded state is read back first, which checks the table.
  // A flop whose expected bit is unknown is not checked, and is counted with the cause of the unknown.
  // Every other flop must shift out exactly its expected bit, so an unknown there is a mismatch.
  localparam int CAPTURE_SEED = 2024;

  // causes of an unknown expected bit
  typedef enum int {
    SRAM_UNWRITTEN,      // the SRAM word read at the last load edge was never written
    SRAM_AFTER_WRITE,    // the SRAM wrote at the last load edge, after which its model reads unknown
    SRAM_DESELECTED,     // ce_in was low at the last load edge, after which the model reads unknown
    SRAM_PINS_UNKNOWN,   // ce_in, we_in or addr_in unknown at the last load edge
    SRAM_OTHER,          // SRAM read data unknown after a read of a known word
    FLOP_OFF_CHAIN,      // a flop that no chain loads, such as one never reset
    CLOCK_UNKNOWN,       // the flop's clock pin unknown at the capture edge
    UNTRACED,            // no unknown source found in its fan-in
    CAUSES
  } cause_t;

  localparam string CAUSE_NAME [CAUSES] = '{"sram_unwritten", "sram_after_write", "sram_deselected",
                                            "sram_pins_unknown", "sram_other", "flop_off_chain", "clock_unknown",
                                            "untraced"};

  typedef struct {
    int flops;
    int checked;
    int held;
    int mismatches;
    int unknown [CAUSES];
  } capture_count_t;

  // The access is {ce_in, we_in, addr_in unknown, word at addr_in unknown} before the last load edge.
  function automatic cause_t unknown_cause(logic [15:0] source, logic [3:0] access []);
    if ($isunknown(source) || source >= SOURCES) begin
      return UNTRACED;
    end else if (!SOURCE_SRAM[source]) begin
      return FLOP_OFF_CHAIN;
    end else if ($isunknown(access[source][3:2]) || access[source][1]) begin
      return SRAM_PINS_UNKNOWN;
    end else if (!access[source][3]) begin
      return SRAM_DESELECTED;
    end else if (access[source][2]) begin
      return SRAM_AFTER_WRITE;
    end else if (access[source][0]) begin
      return SRAM_UNWRITTEN;
    end
    return SRAM_OTHER;
  endfunction

  task automatic capture_chains();
    logic           pattern [CHAINS][CHAIN_LONGEST];
    logic           state [CHAINS][CHAIN_LONGEST];
    logic           following [CHAINS][CHAIN_LONGEST];
    cause_t         cause [CHAINS][CHAIN_LONGEST];
    logic [3:0]     access [];
    logic           expected;
    string          domain;
    string          table_path;
    string          line;
    capture_count_t counts [string];
    capture_count_t total;
    int             position;
    int             table_file;
    int             not_checked;

    void'($urandom(CAPTURE_SEED));
    foreach (pattern[chain, index]) begin
      pattern[chain][index] = 1'($urandom());
    end
    access = new[SOURCES];

    // SRAM CONTENTS
    // Every word is written by hierarchy before the load, so that a read during it gives known data.
    sram_fill();

    // LOAD
    for (int cycle = 0; cycle < CHAIN_LONGEST; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    // READ AT THE LAST LOAD EDGE
    // The SRAM model reads unknown after a write or a cycle with ce_in low, and the captured flops see the
    // access of the last load edge, so each macro is forced to read at that edge. Every flop takes its scan
    // input there and the force ends before the capture edge, so only the read data seen by the capture changes.
    sram_read_force();
    #(PERIOD_NS / 4.0);
    foreach (access[source]) begin
      access[source] = sram_access(source);
    end
    @(negedge clk);
    sram_read_release();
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
        cause[chain][position]     = unknown_cause(chain_source[chain][position], access);
      end
    end
    @(posedge clk);
    #(PERIOD_NS / 4.0);
    for (int chain = 0; chain < CHAINS; chain++) begin
      domain = chain_domain(chain);
      if (!counts.exists(domain)) begin
        counts[domain] = '{0, 0, 0, 0, '{CAUSES{0}}};
      end
      for (position = 0; position < CHAIN_LENGTH[chain]; position++) begin
        if (chain_clock[chain][position] === 1'b0) begin
          following[chain][position] = state[chain][position];
          counts[domain].held++;
        end else if (chain_clock[chain][position] !== 1'b1) begin
          following[chain][position] = 1'bx;
          cause[chain][position]     = CLOCK_UNKNOWN;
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
        counts[domain].flops++;
        if ($isunknown(expected)) begin
          counts[domain].unknown[cause[chain][position]]++;
        end else begin
          counts[domain].checked++;
          if (scan_out[chain] !== expected) begin
            counts[domain].mismatches++;
            fail($sformatf({"capture mismatch in %s: chain %0d flop %0d of %0d (from scan_in) shifted out %b, ",
                            "its next state gives %b"}, domain, chain, position, CHAIN_LENGTH[chain], scan_out[chain],
                           expected));
          end
        end
      end
      @(negedge clk);
    end

    // SUMMARY
    // One line of counts for each clock domain or partition copy, one of the causes of its unknowns, and the
    // same as a table.
    if (!$value$plusargs("capture_tsv=%s", table_path)) begin
      fail("no +capture_tsv= given for the capture table");
      return;
    end
    table_file = $fopen(table_path, "w");
    if (table_file == 0) begin
      fail($sformatf("cannot write the capture table %s", table_path));
      return;
    end
    line = "domain\tflops\tchecked\tnot_checked\theld\tmismatches";
    foreach (CAUSE_NAME[index]) begin
      line = {line, "\t", CAUSE_NAME[index]};
    end
    $fdisplay(table_file, "%s", line);
    total = '{0, 0, 0, 0, '{CAUSES{0}}};
    foreach (counts[name]) begin
      total.flops += counts[name].flops;
      total.checked += counts[name].checked;
      total.held += counts[name].held;
      total.mismatches += counts[name].mismatches;
      foreach (CAUSE_NAME[index]) begin
        total.unknown[index] += counts[name].unknown[index];
      end
    end
    counts["all"] = total;
    foreach (counts[name]) begin
      not_checked = counts[name].flops - counts[name].checked;
      $display("capture %s: %0d flops, %0d checked, %0d not checked, %0d held by a clock gate, %0d mismatches", name,
               counts[name].flops, counts[name].checked, not_checked, counts[name].held, counts[name].mismatches);
      line = "";
      foreach (CAUSE_NAME[index]) begin
        if (counts[name].unknown[index] > 0) begin
          line = {line, $sformatf(" %s %0d", CAUSE_NAME[index], counts[name].unknown[index])};
        end
      end
      $display("capture %s not checked:%s", name, (line == "") ? " none" : line);
      line = $sformatf("%s\t%0d\t%0d\t%0d\t%0d\t%0d", name, counts[name].flops, counts[name].checked, not_checked,
                       counts[name].held, counts[name].mismatches);
      foreach (CAUSE_NAME[index]) begin
        line = {line, $sformatf("\t%0d", counts[name].unknown[index])};
      end
      $fdisplay(table_file, "%s", line);
    end
    $fclose(table_file);
  endtask
