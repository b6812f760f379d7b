class pbuf_ref_model;

  // SIZES
  localparam int BANKS     = pbuf_pkg::BANK_CODES;
  localparam int SLOTS     = pbuf_pkg::BANK_SLOTS;
  localparam int ADDRESSES = BANKS * SLOTS;
  localparam int TAGS      = 1 << pbuf_pkg::TAG_W;

  // wr_addr launches two edges after the edge that accepted the cell, at the earliest
  localparam int ADDRESS_MIN_EDGES = 2;

  // A bank takes a command every four edges, and wr_addr may launch at the issue edge or one later.
  localparam int WRITE_GAP_LIMIT = 5;
  localparam int SPARE_SLOTS     = 8;   // free slots for the slot cache to stay filled

  typedef struct packed {
    logic [pbuf_pkg::CELL_W-1:0]   data;
    logic [pbuf_pkg::QUEUE_W-1:0]  queue;
    logic [pbuf_pkg::LENGTH_W-1:0] length;
    logic                          sop;
    logic                          eop;
  } cell_t;

  // CELL STORE
  cell_t store [ADDRESSES];
  bit    live [ADDRESSES];
  bit    claimed [ADDRESSES];     // a read of the stored cell is outstanding
  int    claim_tag [ADDRESSES];
  bit    contested [ADDRESSES];   // handed out while a free-slot read of it was outstanding
  int    live_in_bank [BANKS];
  int    live_total;
  int    newest_address;

  // READABLE CELLS (live, unclaimed, uncontested) PER BANK
  int    readable [BANKS][SLOTS];
  int    readable_count [BANKS];
  int    readable_index [ADDRESSES];
  int    readable_total;

  // CELLS AWAITING THEIR ADDRESS
  cell_t  waiting_cell [$];
  longint waiting_edge [$];

  // WRITE SPACING
  longint previous_address_edge;
  bit     previous_spare;       // no read outstanding and free slots left in the bank of that address
  longint read_edge;            // the last edge that accepted a read

  // READS OUTSTANDING BY TAG
  bit     tag_busy [TAGS];
  int     tag_address [TAGS];
  bit     tag_expect_error [TAGS];
  bit     tag_contested [TAGS];
  cell_t  tag_cell [TAGS];
  longint tag_edge [TAGS];
  longint tag_sequence [TAGS];
  int     tags_busy;
  longint read_sequence;
  int     raced_cells;     // free-slot reads that met a cell written after them, over the run
  int     raced_errors;    // free-slot reads that missed such a cell, over the run

  // REGISTERS
  logic [31:0] write_count;
  logic [31:0] read_count;
  logic [31:0] error_count;
  logic [31:0] scratch;
  logic [15:0] lfsr_seed;

  function new();
    raced_cells  = 0;
    raced_errors = 0;
    reset_core();
  endfunction

  // CORE RESET
  // Every accepted cell, every address given out and every read in flight is dropped.
  function void reset_core();
    for (int address = 0; address < ADDRESSES; address++) begin
      live[address]           = 1'b0;
      claimed[address]        = 1'b0;
      claim_tag[address]      = -1;
      contested[address]      = 1'b0;
      readable_index[address] = -1;
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      live_in_bank[bank]   = 0;
      readable_count[bank] = 0;
    end
    live_total     = 0;
    readable_total = 0;
    newest_address = -1;
    waiting_cell.delete();
    waiting_edge.delete();
    previous_address_edge = -1;
    previous_spare        = 1'b0;
    read_edge             = -1;
    for (int tag = 0; tag < TAGS; tag++) begin
      tag_busy[tag]      = 1'b0;
      tag_contested[tag] = 1'b0;
    end
    tags_busy     = 0;
    read_sequence = 0;
    write_count   = '0;
    read_count    = '0;
    error_count   = '0;
    scratch       = '0;
    lfsr_seed     = 16'hACE1;
  endfunction

  // ADDRESS HELPERS
  static function int bank_of(int address);
    return address / SLOTS;
  endfunction

  static function bit bank_present(int bank);
    return (bank % (1 << pbuf_pkg::LBANK_W)) < pbuf_pkg::BANKS_PER_PARTITION;
  endfunction

  function int waiting_count();
    return waiting_cell.size();
  endfunction

  function void make_readable(int address);
    int bank;
    bank = bank_of(address);
    if (readable_index[address] >= 0) begin
      return;
    end
    readable_index[address]              = readable_count[bank];
    readable[bank][readable_count[bank]] = address;
    readable_count[bank]++;
    readable_total++;
  endfunction

  function void drop_readable(int address);
    int bank;
    int index;
    int moved;
    bank  = bank_of(address);
    index = readable_index[address];
    if (index < 0) begin
      return;
    end
    readable_count[bank]--;
    moved                 = readable[bank][readable_count[bank]];
    readable[bank][index] = moved;
    readable_index[moved] = index;
    readable_index[address] = -1;
    readable_total--;
  endfunction

  function void set_live(int address, cell_t contents);
    if (!live[address]) begin
      live_in_bank[bank_of(address)]++;
      live_total++;
    end
    live[address]  = 1'b1;
    store[address] = contents;
  endfunction

  function void clear_live(int address);
    if (live[address]) begin
      live_in_bank[bank_of(address)]--;
      live_total--;
    end
    live[address]      = 1'b0;
    claimed[address]   = 1'b0;
    claim_tag[address] = -1;
    drop_readable(address);
  endfunction

  // PICKS FOR THE REQUESTER
  // A random readable cell in the banks of the mask, or -1.
  function int pick_readable(logic [BANKS-1:0] banks);
    int total;
    int choice;
    total = 0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (banks[bank]) begin
        total += readable_count[bank];
      end
    end
    if (total == 0) begin
      return -1;
    end
    choice = $urandom_range(total - 1);
    for (int bank = 0; bank < BANKS; bank++) begin
      if (banks[bank]) begin
        if (choice < readable_count[bank]) begin
          return readable[bank][choice];
        end
        choice -= readable_count[bank];
      end
    end
    return -1;
  endfunction

  // A random free slot of a present bank in the mask, or -1.
  function int pick_free(logic [BANKS-1:0] banks);
    int address;
    for (int attempt = 0; attempt < 256; attempt++) begin
      address = $urandom_range(ADDRESSES - 1);
      if (banks[bank_of(address)] && bank_present(bank_of(address)) && !live[address]) begin
        return address;
      end
    end
    return -1;
  endfunction

  // WRITE PORT
  function void accept_write(cell_t contents, longint clock_edge);
    waiting_cell.push_back(contents);
    waiting_edge.push_back(clock_edge);
    write_count++;
  endfunction

  // The address of the oldest waiting cell, sampled at an edge. Returns a problem or "".
  function string give_address(int address, longint clock_edge);
    cell_t  contents;
    longint accepted;
    string  problem;
    problem = "";
    if (waiting_cell.size() == 0) begin
      return $sformatf("wr_addr 0x%03h given with no accepted cell waiting for an address", address);
    end
    contents = waiting_cell.pop_front();
    accepted = waiting_edge.pop_front();
    if (clock_edge - accepted - 1 < ADDRESS_MIN_EDGES) begin
      problem = $sformatf("wr_addr 0x%03h launched %0d edges after the cell was accepted (minimum %0d)",
                          address, clock_edge - accepted - 1, ADDRESS_MIN_EDGES);
    end
    if (!bank_present(bank_of(address))) begin
      problem = $sformatf("wr_addr 0x%03h is in bank %0d, which is absent", address, bank_of(address));
    end else if (live[address] && !claimed[address]) begin
      problem = $sformatf("wr_addr 0x%03h given out twice: it still holds a live cell", address);
    end

    // A write waits only while no bank is eligible. With no read in flight since the previous address,
    // whose bank still had free slots, that bank is eligible again four edges after its command, so a
    // cell that was already waiting then must not wait longer.
    if (previous_spare && read_edge < previous_address_edge && accepted <= previous_address_edge
        && clock_edge - previous_address_edge > WRITE_GAP_LIMIT) begin
      problem = $sformatf("wr_addr 0x%03h sampled %0d edges after the previous address, whose bank was free again after 4",
                          address, clock_edge - previous_address_edge);
    end

    // a claimed cell has been read before its slot could be handed out again
    claimed[address]   = 1'b0;
    claim_tag[address] = -1;
    drop_readable(address);
    set_live(address, contents);

    // a free-slot read of this address still outstanding may now meet the new cell
    contested[address] = 1'b0;
    for (int tag = 0; tag < TAGS; tag++) begin
      if (tag_busy[tag] && tag_expect_error[tag] && tag_address[tag] == address) begin
        tag_contested[tag] = 1'b1;
        contested[address] = 1'b1;
      end
    end
    if (!contested[address]) begin
      make_readable(address);
    end
    newest_address        = address;
    previous_address_edge = clock_edge;
    previous_spare        = tags_busy == 0 && SLOTS - live_in_bank[bank_of(address)] >= SPARE_SLOTS;
    return problem;
  endfunction

  // READ PORT
  function string accept_read(int address, int tag, longint clock_edge);
    string problem;
    problem = "";
    if (tag_busy[tag]) begin
      problem = $sformatf("rq_tag %0d accepted while still outstanding", tag);
      tags_busy--;
    end
    tag_busy[tag]      = 1'b1;
    tag_address[tag]   = address;
    tag_edge[tag]      = clock_edge;
    tag_sequence[tag]  = read_sequence;
    tag_contested[tag] = 1'b0;
    read_sequence++;
    tags_busy++;
    read_edge = clock_edge;
    if (live[address] && !claimed[address] && !contested[address]) begin
      tag_expect_error[tag] = 1'b0;
      tag_cell[tag]         = store[address];
      claimed[address]      = 1'b1;
      claim_tag[address]    = tag;
      drop_readable(address);
    end else begin
      tag_expect_error[tag] = 1'b1;
      tag_contested[tag]    = contested[address];
    end
    return problem;
  endfunction

  static function string cell_difference(cell_t expected, cell_t got);
    string text;
    text = "";
    if (got.queue !== expected.queue) begin
      text = {text, $sformatf(" queue 0x%03h (expected 0x%03h)", got.queue, expected.queue)};
    end
    if (got.length !== expected.length) begin
      text = {text, $sformatf(" length %0d (expected %0d)", got.length, expected.length)};
    end
    if (got.sop !== expected.sop || got.eop !== expected.eop) begin
      text = {text, $sformatf(" sop/eop %b%b (expected %b%b)", got.sop, got.eop, expected.sop, expected.eop)};
    end
    for (int beat = 0; beat < pbuf_pkg::BEATS; beat++) begin
      if (got.data[beat*64 +: 64] !== expected.data[beat*64 +: 64]) begin
        text = {text, $sformatf(" beat %0d 0x%016h (expected 0x%016h)", beat,
                                got.data[beat*64 +: 64], expected.data[beat*64 +: 64])};
      end
    end
    return text;
  endfunction

  // A return sampled at an edge. latency counts from the accepting edge to the launching edge.
  function string return_read(int tag, bit error, cell_t got, longint clock_edge, output int latency);
    int    address;
    bit    others;
    string problem;
    problem = "";
    latency = -1;
    if (!tag_busy[tag]) begin
      return $sformatf("rd_tag %0d returned with no read outstanding", tag);
    end
    latency = int'(clock_edge - tag_edge[tag] - 1);
    address = tag_address[tag];
    tag_busy[tag] = 1'b0;
    tags_busy--;
    read_count++;
    if (error) begin
      error_count++;
    end

    if (!tag_expect_error[tag]) begin
      if (claimed[address] && claim_tag[address] == tag) begin
        clear_live(address);
      end
      if (error) begin
        problem = $sformatf("rd_tag %0d: rd_error for address 0x%03h, which held a cell", tag, address);
      end else if (got !== tag_cell[tag]) begin
        problem = $sformatf("rd_tag %0d: address 0x%03h returned wrong contents:%s", tag, address,
                            cell_difference(tag_cell[tag], got));
      end
    end else begin
      if (!error) begin
        if (tag_contested[tag] && live[address] && !claimed[address] && got === store[address]) begin
          // the read met the cell written after it was accepted, and freed it
          clear_live(address);
          raced_cells++;
        end else begin
          problem = $sformatf("rd_tag %0d: address 0x%03h held no cell, but rd_error was 0", tag, address);
        end
      end
    end

    // settle a contested address once its last free-slot read is back
    if (tag_contested[tag] && error) begin
      raced_errors++;
    end
    if (tag_contested[tag]) begin
      tag_contested[tag] = 1'b0;
      others = 1'b0;
      for (int other = 0; other < TAGS; other++) begin
        if (tag_busy[other] && tag_contested[other] && tag_address[other] == address) begin
          others = 1'b1;
        end
      end
      if (!others) begin
        contested[address] = 1'b0;
        if (live[address] && !claimed[address]) begin
          make_readable(address);
        end
      end
    end
    return problem;
  endfunction

  // REGISTER FILE
  function logic [31:0] register_value(logic [15:0] address, logic [2:0] status);
    case (address)
      16'h0000: return 32'h5042_0001;
      16'h0004: return {29'd0, status};
      16'h0008: return {16'd0, lfsr_seed};
      16'h000C: return scratch;
      16'h0010: return write_count;
      16'h0014: return read_count;
      16'h0018: return error_count;
      default:  return 32'd0;
    endcase
  endfunction

  function void register_write(logic [15:0] address, logic [31:0] data);
    case (address)
      16'h0008: lfsr_seed = data[15:0];
      16'h000C: scratch = data;
      default: ;
    endcase
  endfunction

endclass
