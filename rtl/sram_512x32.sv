// 512 x 32 SRAM

module sram_512x32 (
  input  logic        clk,
  input  logic        we,
  input  logic [8:0]  waddr,
  input  logic [31:0] wdata,
  input  logic        re,
  input  logic [8:0]  raddr,
  output logic [31:0] rdata
);

  // Write on port 0, read on port 1
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (!we),
    .web0   (1'b0),
    .wmask0 (4'hf),
    .addr0  (waddr),
    .din0   (wdata),
    .dout0  (),
    .clk1   (clk),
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
