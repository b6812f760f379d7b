// One bank: four-beat sequencer, write holding and read assembly, link words and the free list.
module pbuf_bank
  import pbuf_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                test_hold,

  // COMMAND IN THE INPUT REGISTER
  input  logic                write_here,
  input  logic [SLOT_W-1:0]   write_slot,
  input  logic [DESC_W-1:0]   write_desc,
  input  logic [CELL_W-1:0]   write_data,
  input  logic                read_here,
  input  logic [SLOT_W-1:0]   read_slot,
  input  logic [TAG_W-1:0]    read_tag,

  // READ RETURN
  output logic                return_valid,
  output logic [TAG_W-1:0]    return_tag,
  output logic [CELL_W-1:0]   return_data,
  output logic [DESC_W-1:0]   return_desc,
  output logic                return_error,

  // REFILL
  output logic                refill_ready,
  input  logic                refill_grant,
  output logic [SLOT_W-1:0]   refill_head,

  // SELF-TEST
  input  logic                mbist_select,
  input  logic                mbist_ce,
  input  logic                mbist_link_ce,
  input  logic                mbist_we,
  input  logic [SLOT_W:0]     mbist_addr,
  input  logic                mbist_data,
  output logic [2:0]          mbist_mismatch
);

  localparam int HOLD_W    = CELL_W - BEAT_W;
  localparam int LINK_W    = 64;
  localparam int LINK_PAD  = LINK_W - 1 - DESC_W - SLOT_W;
  localparam int VALID_BIT = LINK_W - 1;
  localparam int DESC_LSB  = VALID_BIT - DESC_W;

  logic                here;
  logic [SLOT_W-1:0]   slot_in;
  logic [4:1]          phase;        // phase[n]: cycle n after beat 0
  logic                write_q;
  logic [SLOT_W-1:0]   slot_q;
  logic [TAG_W-1:0]    tag_q;

  logic                hold_clk;
  logic [HOLD_W-1:0]   write_beats;  // beats 1 to 3

  logic [2:0]          assembly_clk;
  logic [BEAT_W-1:0]   read_beat0;
  logic [BEAT_W-1:0]   read_beat1;
  logic [BEAT_W-1:0]   read_beat2;
  logic                link_valid;
  logic [DESC_W-1:0]   read_desc;
  logic                push;

  logic                data0_ce;
  logic                data0_we;
  logic [SLOT_W:0]     data0_addr;
  logic [BEAT_W-1:0]   data0_wdata;
  logic [BEAT_W-1:0]   data0_rdata;
  logic                data1_ce;
  logic                data1_we;
  logic [SLOT_W:0]     data1_addr;
  logic [BEAT_W-1:0]   data1_wdata;
  logic [BEAT_W-1:0]   data1_rdata;

  logic                link_ce;
  logic                link_we;
  logic [SLOT_W-1:0]   link_addr;
  logic [LINK_W-1:0]   link_wdata;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LINK_W-1:0]   link_rdata;   // only valid, descriptor and link are read
  /* verilator lint_on UNUSEDSIGNAL */

  logic                list_ce;
  logic                list_we;
  logic [SLOT_W-1:0]   list_addr;
  logic [SLOT_W-1:0]   list_link;

  /* verilator lint_off PROCASSINIT */
  logic                reset_acted = 1'b0;  // for the checks only
  /* verilator lint_on PROCASSINIT */

  // SEQUENCER
  // The top keeps a bank idle for four cycles after a command and never sends it a
  // write and a read together, so the phases of two commands never overlap.
  assign here    = write_here | read_here;
  assign slot_in = write_here ? write_slot : read_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= {phase[3:1], here};
    end
  end

  always_ff @(posedge clk) begin
    if (here) begin
      write_q <= write_here;
      slot_q  <= slot_in;
      tag_q   <= read_tag;
    end
  end

  // WRITE HOLDING REGISTER
  pbuf_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (write_here),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    write_beats <= write_data[CELL_W-1:BEAT_W];
  end

  // DATA SRAM 0: BEATS 0 AND 2
  // Beat 0 goes straight from the input register to the macro pins.
  assign data0_ce    = here | phase[2];
  assign data0_we    = write_here | (phase[2] & write_q);
  assign data0_addr  = here ? {slot_in, 1'b0} : {slot_q, 1'b1};
  assign data0_wdata = write_here ? write_data[BEAT_W-1:0] : write_beats[BEAT_W +: BEAT_W];

  pbuf_sram_256x64 u_data0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ce             (data0_ce),
    .we             (data0_we),
    .addr           (data0_addr),
    .wdata          (data0_wdata),
    .rdata          (data0_rdata),
    .mbist_select   (mbist_select),
    .mbist_ce       (mbist_ce),
    .mbist_we       (mbist_we),
    .mbist_addr     (mbist_addr),
    .mbist_data     (mbist_data),
    .mbist_mismatch (mbist_mismatch[0])
  );

  // DATA SRAM 1: BEATS 1 AND 3
  assign data1_ce    = phase[1] | phase[3];
  assign data1_we    = data1_ce & write_q;
  assign data1_addr  = {slot_q, phase[3]};
  assign data1_wdata = phase[1] ? write_beats[0 +: BEAT_W] : write_beats[2*BEAT_W +: BEAT_W];

  pbuf_sram_256x64 u_data1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ce             (data1_ce),
    .we             (data1_we),
    .addr           (data1_addr),
    .wdata          (data1_wdata),
    .rdata          (data1_rdata),
    .mbist_select   (mbist_select),
    .mbist_ce       (mbist_ce),
    .mbist_we       (mbist_we),
    .mbist_addr     (mbist_addr),
    .mbist_data     (mbist_data),
    .mbist_mismatch (mbist_mismatch[1])
  );

  // LINK SRAM
  // Beat 0 reads the link word of a read, or writes {valid, descriptor} for a write.
  // The free list takes the other cycles: sweep, push at beat 2, and prefetches.
  assign link_ce    = here | list_ce;
  assign link_we    = here ? write_here : list_we;
  assign link_addr  = here ? slot_in : list_addr;
  assign link_wdata = {write_here,
                       {DESC_W{write_here}} & write_desc,
                       {LINK_PAD{1'b0}},
                       {SLOT_W{~write_here}} & list_link};

  pbuf_sram_128x64 u_link (
    .clk            (clk),
    .rst_n          (rst_n),
    .ce             (link_ce),
    .we             (link_we),
    .addr           (link_addr),
    .wdata          (link_wdata),
    .rdata          (link_rdata),
    .mbist_select   (mbist_select),
    .mbist_ce       (mbist_link_ce),
    .mbist_we       (mbist_we),
    .mbist_addr     (mbist_addr[SLOT_W-1:0]),
    .mbist_data     (mbist_data),
    .mbist_mismatch (mbist_mismatch[2])
  );

  // READ ASSEMBLY
  for (genvar beat = 0; beat < 3; beat++) begin : g_assembly_gate
    pbuf_clock_gate u_assembly_gate (
      .clk         (clk),
      .enable      (phase[beat+1] & ~write_q),
      .test_enable (scan_en),
      .gated_clk   (assembly_clk[beat])
    );
  end

  always_ff @(posedge assembly_clk[0]) begin
    read_beat0 <= data0_rdata;
    link_valid <= link_rdata[VALID_BIT];
    read_desc  <= link_rdata[DESC_LSB +: DESC_W];
  end

  always_ff @(posedge assembly_clk[1]) begin
    read_beat1 <= data1_rdata;
  end

  always_ff @(posedge assembly_clk[2]) begin
    read_beat2 <= data0_rdata;
  end

  // Beat 3 is taken from the macro output by the partition's output register.
  assign return_valid = phase[4] & ~write_q;
  assign return_tag   = tag_q;
  assign return_data  = {data1_rdata, read_beat2, read_beat1, read_beat0};
  assign return_desc  = read_desc;
  assign return_error = ~link_valid;

  // FREE LIST
  // A read of a live slot pushes it at beat 2; a free slot is left alone.
  assign push = phase[2] & ~write_q & link_valid;

  // CHECKS
  // The registered reset starts at any value in simulation, so the check waits
  // until a reset has acted. Only the assertion reads the flag, and synthesis
  // removes it as unused.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_acted <= 1'b1;
    end
  end

  command_spacing: assert property (@(posedge clk) disable iff (!rst_n || !reset_acted)
    here |-> !(write_here && read_here) && (phase[3:1] == '0));

  pbuf_free_list u_free_list (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_hold    (test_hold),
    .command_link (here),
    .push         (push),
    .push_slot    (slot_q),
    .refill_ready (refill_ready),
    .refill_grant (refill_grant),
    .head         (refill_head),
    .link_ce      (list_ce),
    .link_we      (list_we),
    .link_addr    (list_addr),
    .link_wdata   (list_link),
    .link_rdata   (link_rdata[SLOT_W-1:0])
  );

endmodule
