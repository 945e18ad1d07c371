// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_n,
  output logic rst_sync_n
);

  logic release_stage1;
  logic release_stage2;
  logic sync_stage1;
  logic sync_stage2;

  // Assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      release_stage1 <= 1'b0;
      release_stage2 <= 1'b0;
    end else begin
      release_stage1 <= 1'b1;
      release_stage2 <= release_stage1;
    end
  end

  // These two flops have no asynchronous clear, so the assertion of
  // rst_sync_n is also timed to the clock. FIFO pointers and their enables
  // depend on that.
  always_ff @(posedge clk) begin
    sync_stage1 <= release_stage2;
    sync_stage2 <= sync_stage1;
  end

  // Hand reset to the tester in scan
  // Kit multiplexers keep synthesis from folding the raw reset into the
  // logic behind them, which would bypass the synchronizer in function.
  sky130_fd_sc_hd__mux2_1 u_reset_mux (
    .A0 (release_stage2),
    .A1 (rst_in_n),
    .S  (scan_mode),
    .X  (rst_n)
  );

  sky130_fd_sc_hd__mux2_1 u_sync_reset_mux (
    .A0 (sync_stage2),
    .A1 (rst_in_n),
    .S  (scan_mode),
    .X  (rst_sync_n)
  );

endmodule
