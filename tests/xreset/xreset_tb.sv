// Reset from unknown state

`timescale 1ns/1ps

module xreset_tb;

  localparam real RESET_NS = 500.0;
  localparam real WATCH_NS = 3000.0;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic [3:0]   lane_clk = '0;
  logic [3:0]   lane_rst_n = '1;
  logic [3:0][15:0] lane_data = '0;
  logic [3:0]   lane_valid = '0;
  logic         dec_ready = 1'b1;
  logic         reg_clk = 1'b0;
  logic         reg_rst_n = 1'b1;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [15:0]  reg_wdata = '0;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [12:0]  scan_in = '0;

  wire          dec_valid;
  wire [127:0]  dec_data;
  wire [3:0]    dec_keep;
  wire          dec_marker;
  wire          reg_ack;
  wire [15:0]   reg_rdata;
  wire [12:0]   scan_out;

  ppmrx dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .lane0_clk   (lane_clk[0]),
    .lane0_rst_n (lane_rst_n[0]),
    .lane0_data  (lane_data[0]),
    .lane0_valid (lane_valid[0]),
    .lane1_clk   (lane_clk[1]),
    .lane1_rst_n (lane_rst_n[1]),
    .lane1_data  (lane_data[1]),
    .lane1_valid (lane_valid[1]),
    .lane2_clk   (lane_clk[2]),
    .lane2_rst_n (lane_rst_n[2]),
    .lane2_data  (lane_data[2]),
    .lane2_valid (lane_valid[2]),
    .lane3_clk   (lane_clk[3]),
    .lane3_rst_n (lane_rst_n[3]),
    .lane3_data  (lane_data[3]),
    .lane3_valid (lane_valid[3]),
    .dec_valid   (dec_valid),
    .dec_ready   (dec_ready),
    .dec_data    (dec_data),
    .dec_keep    (dec_keep),
    .dec_marker  (dec_marker),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Clocks
  // The lanes run at different offsets from 62.5 MHz, within 200 ppm.
  always #6.0 core_clk = ~core_clk;
  always #20.0 reg_clk = ~reg_clk;
  always #7.9984 lane_clk[0] = ~lane_clk[0];
  always #8.0 lane_clk[1] = ~lane_clk[1];
  always #8.0016 lane_clk[2] = ~lane_clk[2];
  always #7.9992 lane_clk[3] = ~lane_clk[3];

  // Lane traffic
  for (genvar lane = 0; lane < 4; lane++) begin : traffic
    always @(posedge lane_clk[lane]) begin
      lane_data[lane] <= #2.5 16'($urandom);
      lane_valid[lane] <= #2.5 1'($urandom);
    end
  end

  // Watched outputs
  // The scan outputs are left out: in the functional mode each carries the
  // last flop of its chain, which can be data that no reset clears, and the
  // scan shift run judges them.
  localparam int OUTPUTS = 4;
  logic [OUTPUTS-1:0] known;
  logic [OUTPUTS-1:0] seen_x = '0;
  realtime first_x [OUTPUTS];
  string names [OUTPUTS];

  assign known[0] = !$isunknown(dec_valid);
  assign known[1] = !$isunknown(dec_keep);
  assign known[2] = !$isunknown(dec_marker);
  assign known[3] = !$isunknown(reg_ack);

  initial begin
    names[0] = "dec_valid";
    names[1] = "dec_keep";
    names[2] = "dec_marker";
    names[3] = "reg_ack";
  end

  // Sample between edges
  logic watching = 1'b0;
  always #1.0 begin
    if (watching) begin
      for (int i = 0; i < OUTPUTS; i++) begin
        if (!known[i] && !seen_x[i]) begin
          seen_x[i] = 1'b1;
          first_x[i] = $realtime;
        end
      end
    end
  end

  // Reset sequence
  int passed = 0;
  int failed = 0;
  initial begin
    $timeformat(-9, 1, " ns", 0);
    $display("xreset: clocks running from an unknown state");
    #(100.0);
    $display("xreset: every reset asserted at %0t for %0.0f ns", $realtime, RESET_NS);
    core_rst_n = 1'b0;
    lane_rst_n = '0;
    reg_rst_n = 1'b0;
    #(RESET_NS);
    core_rst_n = 1'b1;
    lane_rst_n = '1;
    reg_rst_n = 1'b1;
    $display("xreset: every reset released at %0t", $realtime);
    watching = 1'b1;
    $display("xreset: watching the control outputs from %0t for %0.0f ns", $realtime, WATCH_NS);
    #(WATCH_NS);
    watching = 1'b0;
    for (int i = 0; i < OUTPUTS; i++) begin
      if (seen_x[i]) begin
        failed++;
        $display("xreset: FAIL %s unknown at %0t", names[i], first_x[i]);
      end else begin
        passed++;
        $display("xreset: pass %s known", names[i]);
      end
    end
    $display("xreset: %0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $error("xreset: control outputs unknown after reset");
    end
    $finish;
  end

endmodule
