// Read return register of one column, merging its two partitions into the eastbound stream.
module pbuf_return_stage
  import pbuf_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // from the west
  input  logic                west_valid,
  input  logic [TAG_W-1:0]    west_tag,
  input  logic [CELL_W-1:0]   west_data,
  input  logic [QUEUE_W-1:0]  west_queue,
  input  logic [LENGTH_W-1:0] west_length,
  input  logic                west_sop,
  input  logic                west_eop,
  input  logic                west_error,

  // south partition
  input  logic                south_valid,
  input  logic [TAG_W-1:0]    south_tag,
  input  logic [CELL_W-1:0]   south_data,
  input  logic [QUEUE_W-1:0]  south_queue,
  input  logic [LENGTH_W-1:0] south_length,
  input  logic                south_sop,
  input  logic                south_eop,
  input  logic                south_error,

  // north partition
  input  logic                north_valid,
  input  logic [TAG_W-1:0]    north_tag,
  input  logic [CELL_W-1:0]   north_data,
  input  logic [QUEUE_W-1:0]  north_queue,
  input  logic [LENGTH_W-1:0] north_length,
  input  logic                north_sop,
  input  logic                north_eop,
  input  logic                north_error,

  output logic                ret_valid,
  output logic [TAG_W-1:0]    ret_tag,
  output logic [CELL_W-1:0]   ret_data,
  output logic [QUEUE_W-1:0]  ret_queue,
  output logic [LENGTH_W-1:0] ret_length,
  output logic                ret_sop,
  output logic                ret_eop,
  output logic                ret_error
);

  localparam int RETURN_W = TAG_W + CELL_W + DESC_W + 1;

  // MERGE
  // The fixed read latency leaves at most one source valid in a cycle.
  logic                any_valid;
  logic [RETURN_W-1:0] merged;

  assign any_valid = west_valid | south_valid | north_valid;
  assign merged    = ({RETURN_W{west_valid}}
                      & {west_tag, west_data, west_queue, west_length, west_sop, west_eop, west_error})
                   | ({RETURN_W{south_valid}}
                      & {south_tag, south_data, south_queue, south_length, south_sop, south_eop, south_error})
                   | ({RETURN_W{north_valid}}
                      & {north_tag, north_data, north_queue, north_length, north_sop, north_eop, north_error});

  // REGISTERS
  // The error flag is reset and cleared between returns, so it is never unknown while rd_valid is low.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_valid <= 1'b0;
      ret_error <= 1'b0;
    end else begin
      ret_valid <= any_valid;
      ret_error <= merged[0];
    end
  end

  logic return_clk;

  pbuf_clock_gate u_return_gate (
    .clk         (clk),
    .enable      (any_valid),
    .test_enable (scan_en),
    .gated_clk   (return_clk)
  );

  always_ff @(posedge return_clk) begin
    {ret_tag, ret_data, ret_queue, ret_length, ret_sop, ret_eop} <= merged[RETURN_W-1:1];
  end

endmodule
