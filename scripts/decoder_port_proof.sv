// Decoder port proof bench

module decoder_port_proof (
  input         clk,
  input         rst_n,
  input         group_valid,
  input [127:0] group_data,
  input         group_marker,
  input         bank_read,
  input         dec_ready
);

  reg           start = 1'b1;
  wire [133:0]  release_ports;
  wire [133:0]  fixed_ports;
  wire [409:0]  release_state;
  wire [409:0]  fixed_state;
  wire [1:0]    fixed_write;
  wire [1:0]    fixed_read;

  // Start both ports in reset
  always @(posedge clk) start <= 1'b0;

  always @* begin
    if (start) assume (!rst_n);
  end

  decoder_port_pair u_pair (
    .clk           (clk),
    .rst_n         (rst_n),
    .group_valid   (group_valid),
    .group_data    (group_data),
    .group_marker  (group_marker),
    .bank_read     (bank_read),
    .dec_ready     (dec_ready),
    .release_ports (release_ports),
    .fixed_ports   (fixed_ports),
    .release_state (release_state),
    .fixed_state   (fixed_state),
    .fixed_write   (fixed_write),
    .fixed_read    (fixed_read)
  );

  // Compare every output, every register, and the pointer range
  // The registers are asserted equal too, so that the induction closes.
  always @* begin
    ports_equal: assert (release_ports == fixed_ports);
    state_equal: assert (release_state == fixed_state);
    pointer_range: assert (fixed_write < 2'd3 && fixed_read < 2'd3);
  end

endmodule
