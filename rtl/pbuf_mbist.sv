// March C- engine that tests every SRAM of the partition in parallel.
module pbuf_mbist
  import pbuf_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               mbist_en,

  // SRAM OPERATION
  output logic                               mbist_ce,
  output logic                               mbist_link_ce,
  output logic                               mbist_we,
  output logic [SLOT_W:0]                    mbist_addr,     // data SRAM word; the link SRAMs take the low bits
  output logic                               mbist_data,     // write data, or the value a read expects
  input  logic [3*BANKS_PER_PARTITION-1:0]   mbist_mismatch,

  // RESULT
  output logic                               mbist_done,
  output logic                               mbist_fail
);

  localparam int WORD_ADDR_W = SLOT_W + 1;

  // MARCH ELEMENTS
  localparam logic [2:0] W0_UP     = 3'd0;
  localparam logic [2:0] R0W1_UP   = 3'd1;
  localparam logic [2:0] R1W0_UP   = 3'd2;
  localparam logic [2:0] R0W1_DOWN = 3'd3;
  localparam logic [2:0] R1W0_DOWN = 3'd4;
  localparam logic [2:0] R0_UP     = 3'd5;

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    DRAIN,
    DONE
  } state_t;

  state_t                 state;
  logic [2:0]             element;
  logic [WORD_ADDR_W-1:0] address;
  logic                   second;       // write half of a read-write element
  logic [1:0]             drain;
  logic                   failed;

  logic                   two_ops;
  logic                   read_op;
  logic                   op_data;
  logic                   down;
  logic                   last_address;
  logic                   any_mismatch;

  // ELEMENT DECODE
  assign two_ops      = (element != W0_UP) && (element != R0_UP);
  assign read_op      = (element != W0_UP) && !second;
  assign op_data      = second ? (element == R0W1_UP || element == R0W1_DOWN)
                               : (element == R1W0_UP || element == R1W0_DOWN);
  assign down         = (element == R0W1_DOWN) || (element == R1W0_DOWN);
  assign last_address = down ? (address == '0) : (address == '1);
  assign any_mismatch = |mbist_mismatch;

  // SEQUENCE
  // The link SRAMs have half the words, so they take part only in the lower half
  // of each pass, which keeps every element in address order for them as well.
  // Three drain cycles let the last read reach the compare registers.
  always_ff @(posedge clk) begin
    if (!rst_n || !mbist_en) begin
      state            <= IDLE;
      element          <= W0_UP;
      address          <= '0;
      second           <= 1'b0;
      drain            <= '0;
      failed           <= 1'b0;
      mbist_ce         <= 1'b0;
      mbist_link_ce    <= 1'b0;
      mbist_we         <= 1'b0;
      mbist_done       <= 1'b0;
      mbist_fail       <= 1'b0;
    end else begin
      mbist_ce         <= (state == RUN);
      mbist_link_ce    <= (state == RUN) && !address[WORD_ADDR_W-1];
      mbist_we         <= !read_op;

      case (state)
        IDLE: begin
          state <= RUN;
        end

        RUN: begin
          failed <= failed | any_mismatch;
          if (two_ops && !second) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            if (!last_address) begin
              address <= down ? address - 1'b1 : address + 1'b1;
            end else if (element == R0_UP) begin
              state <= DRAIN;
              drain <= 2'd2;
            end else begin
              element <= element + 1'b1;
              address <= (element == R1W0_UP || element == R0W1_DOWN) ? '1 : '0;
            end
          end
        end

        DRAIN: begin
          failed <= failed | any_mismatch;
          drain  <= drain - 1'b1;
          if (drain == '0) begin
            state      <= DONE;
            mbist_done <= 1'b1;
            mbist_fail <= failed | any_mismatch;
          end
        end

        default: begin
        end
      endcase
    end
  end

  // OPERATION DATA
  always_ff @(posedge clk) begin
    mbist_addr <= address;
    mbist_data <= op_data;
  end

endmodule
