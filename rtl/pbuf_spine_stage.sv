// Spine junction of one column, registering the commands for its two partitions and the next column.
module pbuf_spine_stage
  import pbuf_pkg::*;
#(
  parameter int COLUMN = 0
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // from the west
  input  logic                west_wcmd_valid,
  input  logic [BANK_W-1:0]   west_wcmd_bank,     // {row, column, local bank}
  input  logic [SLOT_W-1:0]   west_wcmd_slot,
  input  logic [QUEUE_W-1:0]  west_wcmd_queue,
  input  logic [LENGTH_W-1:0] west_wcmd_length,
  input  logic                west_wcmd_sop,
  input  logic                west_wcmd_eop,
  input  logic [CELL_W-1:0]   west_wcmd_data,
  input  logic                west_rcmd_valid,
  input  logic [BANK_W-1:0]   west_rcmd_bank,
  input  logic [SLOT_W-1:0]   west_rcmd_slot,
  input  logic [TAG_W-1:0]    west_rcmd_tag,

  // destinations
  output logic                south_wcmd_valid,
  output logic                north_wcmd_valid,
  output logic                east_wcmd_valid,
  output logic                south_rcmd_valid,
  output logic                north_rcmd_valid,
  output logic                east_rcmd_valid,

  // partition and column of the command, for the next column
  output logic [BANK_W-LBANK_W-1:0] east_wcmd_target,
  output logic [BANK_W-LBANK_W-1:0] east_rcmd_target,

  // command, shared by all destinations
  output logic [LBANK_W-1:0]  wcmd_bank,
  output logic [SLOT_W-1:0]   wcmd_slot,
  output logic [QUEUE_W-1:0]  wcmd_queue,
  output logic [LENGTH_W-1:0] wcmd_length,
  output logic                wcmd_sop,
  output logic                wcmd_eop,
  output logic [CELL_W-1:0]   wcmd_data,
  output logic [LBANK_W-1:0]  rcmd_bank,
  output logic [SLOT_W-1:0]   rcmd_slot,
  output logic [TAG_W-1:0]    rcmd_tag
);

  localparam int COLUMN_W = $clog2(COLUMNS);

  // DESTINATION
  // Every stage west of here has already taken the lower columns.
  logic [COLUMN_W-1:0] write_column;
  logic [COLUMN_W-1:0] read_column;
  logic                write_here;
  logic                read_here;
  logic                write_clk;
  logic                read_clk;

  assign write_column = west_wcmd_bank[BANK_W-2 -: COLUMN_W];
  assign read_column  = west_rcmd_bank[BANK_W-2 -: COLUMN_W];
  assign write_here   = write_column == COLUMN_W'(COLUMN);
  assign read_here    = read_column == COLUMN_W'(COLUMN);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      south_wcmd_valid <= 1'b0;
      north_wcmd_valid <= 1'b0;
      south_rcmd_valid <= 1'b0;
      north_rcmd_valid <= 1'b0;
    end else begin
      south_wcmd_valid <= west_wcmd_valid & write_here & ~west_wcmd_bank[BANK_W-1];
      north_wcmd_valid <= west_wcmd_valid & write_here & west_wcmd_bank[BANK_W-1];
      south_rcmd_valid <= west_rcmd_valid & read_here & ~west_rcmd_bank[BANK_W-1];
      north_rcmd_valid <= west_rcmd_valid & read_here & west_rcmd_bank[BANK_W-1];
    end
  end

  if (COLUMN < COLUMNS - 1) begin : g_east
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        east_wcmd_valid <= 1'b0;
        east_rcmd_valid <= 1'b0;
      end else begin
        east_wcmd_valid <= west_wcmd_valid & ~write_here;
        east_rcmd_valid <= west_rcmd_valid & ~read_here;
      end
    end

    always_ff @(posedge write_clk) begin
      east_wcmd_target <= west_wcmd_bank[BANK_W-1:LBANK_W];
    end

    always_ff @(posedge read_clk) begin
      east_rcmd_target <= west_rcmd_bank[BANK_W-1:LBANK_W];
    end
  end else begin : g_last
    assign east_wcmd_valid  = 1'b0;
    assign east_rcmd_valid  = 1'b0;
    assign east_wcmd_target = '0;
    assign east_rcmd_target = '0;
  end

  // COMMAND REGISTERS
  pbuf_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (west_wcmd_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  pbuf_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (west_rcmd_valid),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge write_clk) begin
    wcmd_bank   <= west_wcmd_bank[LBANK_W-1:0];
    wcmd_slot   <= west_wcmd_slot;
    wcmd_queue  <= west_wcmd_queue;
    wcmd_length <= west_wcmd_length;
    wcmd_sop    <= west_wcmd_sop;
    wcmd_eop    <= west_wcmd_eop;
    wcmd_data   <= west_wcmd_data;
  end

  always_ff @(posedge read_clk) begin
    rcmd_bank <= west_rcmd_bank[LBANK_W-1:0];
    rcmd_slot <= west_rcmd_slot;
    rcmd_tag  <= west_rcmd_tag;
  end

endmodule
