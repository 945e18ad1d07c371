// SRAM wrapper proof bench

module sram_gate_proof #(
  parameter ADDRESS_BITS = 8
) (
  input                    scan_en,
  input                    we,
  input [ADDRESS_BITS-1:0] waddr,
  input [31:0]             wdata,
  input                    re,
  input [ADDRESS_BITS-1:0] raddr
);

  reg                    clk = 1'b0;
  reg                    start = 1'b1;
  reg                    read_taken = 1'b0;
  reg [ADDRESS_BITS-1:0] read_source;
  reg                    data_valid = 1'b0;
  reg [ADDRESS_BITS-1:0] data_source;
  reg                    write_taken = 1'b0;
  wire [31:0]            release_rdata;
  wire [31:0]            gated_rdata;
  wire [31:0]            release_word;
  wire [31:0]            gated_word;
  wire                   gated_write_held;

  (* anyconst *) wire [ADDRESS_BITS-1:0] probe_address;

  // Toggle the clock at every step, starting low
  always @($global_clock) begin
    clk <= !clk;
    start <= 1'b0;
  end

  // Follow the address that the read data came from
  // A read is taken at the rising edge and lands at the falling one, as in
  // the testbench's macro model.
  always @($global_clock) begin
    if (!clk) begin
      read_taken <= re;
      read_source <= raddr;
      write_taken <= we;
    end else if (read_taken) begin
      data_valid <= 1'b1;
      data_source <= read_source;
    end
  end

  sram_gate_pair u_pair (
    .clk              (clk),
    .scan_en          (scan_en),
    .we               (we),
    .waddr            (waddr),
    .wdata            (wdata),
    .re               (re),
    .raddr            (raddr),
    .probe_address    (probe_address),
    .release_rdata    (release_rdata),
    .gated_rdata      (gated_rdata),
    .release_word     (release_word),
    .gated_word       (gated_word),
    .gated_write_held (gated_write_held)
  );

  // Check that the gated macro holds a write request no longer than its cycle
  // The macro's control logic keeps a held write on its row while clk0 is low.
  always @* begin
    write_released: assert (gated_write_held == write_taken);
  end

  // Compare the probed word and the read data that came from it
  // The probe address is free but fixed, so a pass holds for every address.
  // Every read comes from some address, so read data is compared at every
  // step for one value of the probe.
  always @* begin
    if (start) assume (release_word == gated_word);
    word_equal: assert (release_word == gated_word);
    if (!data_valid || data_source == probe_address) begin
      read_data_equal: assert (release_rdata == gated_rdata);
    end
  end

endmodule
