// Timing loop latency probe

module loop_latency_probe
  import ppmrx_pkg::*;
(
  input logic                     clk,
  input logic                     rst_n,
  input logic [LANES-1:0]         rows_valid,
  input logic [LANES-1:0][7:0]    rows_latency
);

  int checks = 0;
  int longest = -1;

  // Count what the loop assertion sees
  // The same condition and count as the assertion in timing_loop, so that a
  // run shows the assertion was evaluated and how close it came.
  always @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      if (rst_n && rows_valid[i]) begin
        checks++;
        if (int'(rows_latency[i]) > longest) begin
          longest = int'(rows_latency[i]);
        end
      end
    end
  end

  final begin
    $display("loop_latency: %0d checks, longest %0d core cycles, limit %0d", checks, longest, LOOP_LATENCY_LIMIT);
  end

endmodule

bind timing_loop loop_latency_probe u_loop_latency_probe (
  .clk          (clk),
  .rst_n        (rst_n),
  .rows_valid   (rows_valid),
  .rows_latency (rows_latency)
);
