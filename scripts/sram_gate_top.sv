// Top equivalence bench

module sram_gate_top;

  reg  start = 1'b1;
  wire differ;

  // Clear the start flag after the first step
  always @($global_clock) start <= 1'b0;

  // Leave every input of the miter open, so that each is free at every step
  miter u_miter (
    .trigger (differ)
  );

  // Start both tops from the same register values
  always @* begin
    if (start) assume (!differ);
    ports_equal: assert (!differ);
  end

endmodule
