// 256 x 32 SRAM

module sram_256x32 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        we,
  input  logic [7:0]  waddr,
  input  logic [31:0] wdata,
  input  logic        re,
  input  logic [7:0]  raddr,
  output logic [31:0] rdata
);

  logic write_clock;
  logic read_clock;
  logic deselect;

  // Deselect the write port after a write
  // The macro keeps a taken write active on its row for as long as clk0 stays
  // low, so the gate runs one more edge with csb0 high after every write.
  always_ff @(posedge clk) begin
    deselect <= we;
  end

  // Gate the write clock
  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (we || deselect),
    .test_enable (scan_en),
    .gclk        (write_clock)
  );

  // Gate the read clock
  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (re),
    .test_enable (scan_en),
    .gclk        (read_clock)
  );

  // Write on port 0, read on port 1
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (write_clock),
    .csb0   (!we),
    .web0   (1'b0),
    .wmask0 (4'hf),
    .addr0  (waddr),
    .din0   (wdata),
    .dout0  (),
    .clk1   (read_clock),
    .csb1   (!re),
    .addr1  (raddr),
    .dout1  (rdata)
  );

  // Check no read of the address being written
  always_ff @(posedge clk) begin
    if (we && re) begin
      assert (waddr != raddr);
    end
  end

endmodule
