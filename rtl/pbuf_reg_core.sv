// Core side of the register port, with the registers, the event counters and the acknowledge.
module pbuf_reg_core
  import pbuf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // held request from reg_clk
  input  logic                  request,
  input  logic                  request_we,
  input  logic [REG_ADDR_W-1:0] request_addr,
  input  logic [REG_DATA_W-1:0] request_wdata,
  output logic                  acknowledge,
  output logic [REG_DATA_W-1:0] acknowledge_rdata,

  // events and status
  input  logic                  write_accept,
  input  logic                  read_return,
  input  logic                  read_error,
  input  logic                  init_done,
  input  logic                  mbist_done,
  input  logic                  mbist_fail,

  output logic                  seed_load,
  output logic [15:0]           seed
);

  localparam logic [REG_DATA_W-1:0] BLOCK_ID   = 32'h5042_0001;
  localparam logic [15:0]           RESET_SEED = 16'hACE1;

  localparam logic [REG_ADDR_W-1:0] ADDR_ID          = 16'h0000;
  localparam logic [REG_ADDR_W-1:0] ADDR_STATUS      = 16'h0004;
  localparam logic [REG_ADDR_W-1:0] ADDR_LFSR_SEED   = 16'h0008;
  localparam logic [REG_ADDR_W-1:0] ADDR_SCRATCH     = 16'h000C;
  localparam logic [REG_ADDR_W-1:0] ADDR_WRITE_COUNT = 16'h0010;
  localparam logic [REG_ADDR_W-1:0] ADDR_READ_COUNT  = 16'h0014;
  localparam logic [REG_ADDR_W-1:0] ADDR_ERROR_COUNT = 16'h0018;

  // REQUEST CROSSING
  // The held fields are captured once the synchronized request is seen, and the access runs from the
  // copies a cycle later. A core reset drops the access, which then starts again from the held fields.
  logic                  request_sync;
  logic                  start;
  logic                  access;
  logic                  access_we;
  logic [REG_ADDR_W-1:0] access_addr;
  logic [REG_DATA_W-1:0] access_wdata;

  pbuf_sync u_request_sync (
    .clk      (clk),
    .async_in (request),
    .sync_out (request_sync)
  );

  assign start = request_sync & ~access & ~acknowledge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access      <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      access      <= start;
      acknowledge <= access | (acknowledge & request_sync);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      access_we    <= request_we;
      access_addr  <= request_addr;
      access_wdata <= request_wdata;
    end
  end

  // EVENT COUNTERS
  logic                  write_event;
  logic                  read_event;
  logic                  error_event;
  logic [REG_DATA_W-1:0] write_count;
  logic [REG_DATA_W-1:0] read_count;
  logic [REG_DATA_W-1:0] error_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_event <= 1'b0;
      read_event  <= 1'b0;
      error_event <= 1'b0;
      write_count <= '0;
      read_count  <= '0;
      error_count <= '0;
    end else begin
      write_event <= write_accept;
      read_event  <= read_return;
      error_event <= read_return & read_error;
      write_count <= write_count + REG_DATA_W'(write_event);
      read_count  <= read_count + REG_DATA_W'(read_event);
      error_count <= error_count + REG_DATA_W'(error_event);
    end
  end

  // WRITABLE REGISTERS
  logic [REG_DATA_W-1:0] scratch;
  logic                  write_seed;
  logic                  write_scratch;

  assign write_seed    = access & access_we & (access_addr == ADDR_LFSR_SEED);
  assign write_scratch = access & access_we & (access_addr == ADDR_SCRATCH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seed      <= RESET_SEED;
      seed_load <= 1'b0;
      scratch   <= '0;
    end else begin
      seed_load <= write_seed;
      if (write_seed) begin
        seed <= access_wdata[15:0];
      end
      if (write_scratch) begin
        scratch <= access_wdata;
      end
    end
  end

  // READ DATA
  logic [REG_DATA_W-1:0] read_value;

  always_comb begin
    case (access_addr)
      ADDR_ID:          read_value = BLOCK_ID;
      ADDR_STATUS:      read_value = {29'd0, mbist_fail, mbist_done, init_done};
      ADDR_LFSR_SEED:   read_value = {16'd0, seed};
      ADDR_SCRATCH:     read_value = scratch;
      ADDR_WRITE_COUNT: read_value = write_count;
      ADDR_READ_COUNT:  read_value = read_count;
      ADDR_ERROR_COUNT: read_value = error_count;
      default:          read_value = '0;
    endcase
  end

  // Loaded on the edge that raises the acknowledge. The reg_clk side samples it two synchronizer stages later.
  always_ff @(posedge clk) begin
    if (access) begin
      acknowledge_rdata <= read_value;
    end
  end

endmodule
