// SRAM wrapper pair

module sram_gate_pair #(
  parameter int ADDRESS_BITS = 8
) (
  input  logic                    clk,
  input  logic                    scan_en,
  input  logic                    we,
  input  logic [ADDRESS_BITS-1:0] waddr,
  input  logic [31:0]             wdata,
  input  logic                    re,
  input  logic [ADDRESS_BITS-1:0] raddr,
  input  logic [ADDRESS_BITS-1:0] probe_address,
  output logic [31:0]             release_rdata,
  output logic [31:0]             gated_rdata,
  output logic [31:0]             release_word,
  output logic [31:0]             gated_word,
  output logic                    gated_write_held
);

  // Instantiate release 1.1's wrapper and the gated one side by side
  if (ADDRESS_BITS == 8) begin : g_256
    sram_256x32_release u_release (
      .clk     (clk),
      .scan_en (scan_en),
      .we      (we),
      .waddr   (waddr),
      .wdata   (wdata),
      .re      (re),
      .raddr   (raddr),
      .rdata   (release_rdata)
    );

    sram_256x32 u_gated (
      .clk     (clk),
      .scan_en (scan_en),
      .we      (we),
      .waddr   (waddr),
      .wdata   (wdata),
      .re      (re),
      .raddr   (raddr),
      .rdata   (gated_rdata)
    );

    // Read one word of each macro model, and the gated one's write request
    assign release_word = u_release.u_macro.u_model.memory[probe_address];
    assign gated_word = u_gated.u_macro.u_model.memory[probe_address];
    assign gated_write_held = u_gated.u_macro.u_model.write_pending;
  end else begin : g_512
    sram_512x32_release u_release (
      .clk     (clk),
      .scan_en (scan_en),
      .we      (we),
      .waddr   (waddr),
      .wdata   (wdata),
      .re      (re),
      .raddr   (raddr),
      .rdata   (release_rdata)
    );

    sram_512x32 u_gated (
      .clk     (clk),
      .scan_en (scan_en),
      .we      (we),
      .waddr   (waddr),
      .wdata   (wdata),
      .re      (re),
      .raddr   (raddr),
      .rdata   (gated_rdata)
    );

    // Read one word of each macro model, and the gated one's write request
    assign release_word = u_release.u_macro.u_model.memory[probe_address];
    assign gated_word = u_gated.u_macro.u_model.memory[probe_address];
    assign gated_write_held = u_gated.u_macro.u_model.write_pending;
  end

endmodule
