// Reset synchronizers, partition reset distribution, ready gating and MBIST status collection.
module pbuf_test_control
  import pbuf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  reg_clk,
  input  logic                  reg_rst_n,
  input  logic                  test_mode,
  input  logic                  mbist_en,

  output logic                  core_rst_n,
  output logic                  core_mbist_en,
  output logic                  ready_hold,
  output logic                  reg_domain_rst_n,
  output logic [COLUMNS-1:0]    column_rst_n,

  input  logic                  buffer_ready,
  input  logic                  window_ready,
  output logic                  wr_ready,
  output logic                  rq_ready,

  input  logic [PARTITIONS-1:0] part_mbist_done,
  input  logic [PARTITIONS-1:0] part_mbist_fail,
  output logic                  mbist_done,
  output logic                  mbist_fail
);

  // RESET SYNCHRONIZERS
  pbuf_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  pbuf_reset_sync u_reg_reset_sync (
    .clk       (reg_clk),
    .rst_in_n  (reg_rst_n),
    .test_mode (test_mode),
    .rst_out_n (reg_domain_rst_n)
  );

  // MBIST ENABLE REGISTER
  // mbist_en is a clk input with the test ports' budget. The ready gate takes the pin, and the allocator and
  // the partitions take this one register of it.
  always_ff @(posedge clk) begin
    core_mbist_en <= mbist_en;
  end

  // READY HOLD
  // The allocator takes mbist_en through its register, and its self-test flag (INIT DONE in the bank state)
  // reaches the ready flops through init_done, so it holds them low only from the second edge after the
  // first edge at which mbist_en is high. The ready flops load 0 at every edge at which the pin or its
  // register is high, which covers those two edges for any high time of mbist_en.
  assign ready_hold = mbist_en | core_mbist_en;

  // PARTITION RESETS
  // One register per column junction, eastwards. Column c leaves reset c+1 cycles after the top.
  always_ff @(posedge clk) begin
    column_rst_n[0] <= core_rst_n;
    for (int column = 1; column < COLUMNS; column++) begin
      column_rst_n[column] <= column_rst_n[column-1];
    end
  end

  // READY GATING
  // The synchronizer output asserts with rst_n itself, so no transfer is accepted on the edge at which
  // the reset arrives. The readies take mbist_en from the pin, so they fall as soon as it rises, and the
  // acceptance takes the same readies as the ports. The ready hold goes into the ready flops, not into
  // this gate.
  assign wr_ready = buffer_ready & core_rst_n & ~test_mode & ~mbist_en;
  assign rq_ready = window_ready & core_rst_n & ~test_mode & ~mbist_en;

  // MBIST STATUS
  // The columns leave reset a cycle apart and finish a cycle apart, so a failing partition can report before
  // the last one is done. The fail output waits for every done.
  always_ff @(posedge clk) begin
    mbist_done <= &part_mbist_done;
    mbist_fail <= (&part_mbist_done) & (|part_mbist_fail);
  end

endmodule
