// SRAM clock edge probe

module sram_clock_probe #(
  parameter int ADDRESS_BITS = 8
) (
  input logic                    clk,
  input logic                    scan_en,
  input logic                    we,
  input logic [ADDRESS_BITS-1:0] waddr,
  input logic                    re,
  input logic [ADDRESS_BITS-1:0] raddr,
  input logic                    deselect
);

  longint cycles = 0;
  longint writes = 0;
  longint reads = 0;
  longint release_edges = 0;
  longint write_edges = 0;
  longint held_edges = 0;
  longint address_edges = 0;
  logic                    held = 1'b0;
  logic                    address_held = 1'b0;
  logic [ADDRESS_BITS-1:0] held_address = '0;
  logic                    held_open;
  logic                    address_open;

  // Follow two other gates
  // One opens on a write or on a read while a write is held, the other only
  // on a read of the held write's address.
  assign held_open = we || (re && held);
  assign address_open = we || (re && address_held && raddr == held_address);

  always @(posedge clk) begin
    if (scan_en || held_open) held <= we;
    if (scan_en || address_open) address_held <= we;
    if (we) held_address <= waddr;
  end

  // Count the core cycles and the write port edges of both gates
  // Release 1.1's write gate opened on a write or a read, the new one on a
  // write or the cycle after one.
  always @(posedge clk) begin
    if (!scan_en) begin
      cycles++;
      writes += longint'(we);
      reads += longint'(re);
      release_edges += longint'(we || re);
      write_edges += longint'(we || deselect);
      held_edges += longint'(held_open);
      address_edges += longint'(address_open);
    end
  end

  final begin
    $display("sram_clock: %m cycles %0d writes %0d reads %0d release_write_edges %0d write_edges %0d held_edges %0d address_edges %0d",
             cycles, writes, reads, release_edges, write_edges, held_edges, address_edges);
  end

endmodule

bind sram_256x32 sram_clock_probe #(.ADDRESS_BITS(8)) u_sram_clock_probe (
  .clk      (clk),
  .scan_en  (scan_en),
  .we       (we),
  .waddr    (waddr),
  .re       (re),
  .raddr    (raddr),
  .deselect (deselect)
);

bind sram_512x32 sram_clock_probe #(.ADDRESS_BITS(9)) u_sram_clock_probe (
  .clk      (clk),
  .scan_en  (scan_en),
  .we       (we),
  .waddr    (waddr),
  .re       (re),
  .raddr    (raddr),
  .deselect (deselect)
);
