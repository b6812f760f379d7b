// Sizes and field widths shared by the top and the partition.
package pbuf_pkg;

  // STRUCTURE
  localparam int PARTITIONS          = 8;
  localparam int COLUMNS             = 4;
  localparam int BANKS_PER_PARTITION = 4;
  localparam int BANK_SLOTS          = 128;
  localparam int BANK_CODES          = 32;   // bank field of an address: {partition[2:0], bank[1:0]}

  // FIELDS
  localparam int BANK_W    = 5;
  localparam int LBANK_W   = 2;
  localparam int SLOT_W    = 7;
  localparam int ADDR_W    = BANK_W + SLOT_W;
  localparam int CELL_W    = 256;
  localparam int BEAT_W    = 64;
  localparam int BEATS     = CELL_W / BEAT_W;
  localparam int QUEUE_W   = 12;
  localparam int LENGTH_W  = 6;
  localparam int TAG_W     = 5;
  localparam int DESC_W    = QUEUE_W + LENGTH_W + 2;   // {queue, length, sop, eop}
  localparam int LANE_W    = 512;

  // SLOT CACHE AND CREDITS
  localparam int CACHE_DEPTH = 4;

  // READ WINDOW
  localparam int WINDOW_DEPTH = 8;

  // TEST
  localparam int PART_CHAINS = 4;
  localparam int TOP_CHAINS  = 4;
  localparam int SCAN_CHAINS = PARTITIONS * PART_CHAINS + TOP_CHAINS;

  // REGISTER PORT
  localparam int REG_ADDR_W = 16;
  localparam int REG_DATA_W = 32;

endpackage
