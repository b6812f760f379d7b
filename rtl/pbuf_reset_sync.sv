// Reset synchronizer: asserts asynchronously, releases on the second clock edge.
module pbuf_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic meta_n;
  logic sync_n;
  logic functional;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      meta_n <= 1'b0;
      sync_n <= 1'b0;
    end else begin
      meta_n <= 1'b1;
      sync_n <= meta_n;
    end
  end

  // TEST BYPASS
  // Scan drives the reset from the pin. The mux is built from instantiated cells and kept through synthesis,
  // so that with test_mode at 0 the raw reset reaches no register, also by the netlist's structure.
  INVx1_ASAP7_75t_R u_bypass_select (
    .A (test_mode),
    .Y (functional)
  );

  AO22x1_ASAP7_75t_R u_bypass_mux (
    .A1 (test_mode),
    .A2 (rst_in_n),
    .B1 (functional),
    .B2 (sync_n),
    .Y  (rst_out_n)
  );

endmodule
