// Scan shift through every chain

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 13;
  localparam int EXTRA_SHIFTS = 64;
  localparam real HALF_PERIOD_NS = 25.0;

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
  logic         scan_en = 1'b1;
  logic         scan_mode = 1'b1;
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

  // Chain lengths from the netlist
  int length [CHAINS];
  bit invert [CHAINS];
  int longest = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      int inverted;
      // A chain that the trace could not follow has no length and fails.
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain])) begin
        length[chain] = 0;
      end
      inverted = 0;
      void'($value$plusargs($sformatf("invert_%0d=%%d", chain), inverted));
      invert[chain] = inverted[0];
      longest = (length[chain] > longest) ? length[chain] : longest;
    end
  end

  // Shift clocks
  // Every domain shifts at 20 MHz, all edges together, since no chain crosses a domain.
  task automatic shift_edge();
    #(HALF_PERIOD_NS);
    core_clk = 1'b1;
    lane_clk = '1;
    reg_clk = 1'b1;
    #(HALF_PERIOD_NS);
    core_clk = 1'b0;
    lane_clk = '0;
    reg_clk = 1'b0;
  endtask

  // Shift and compare
  // Bit k enters before shift k and must leave after shift k + length - 1,
  // so it shows at scan_out after exactly length shifts.
  bit pattern [CHAINS][$];
  int compared [CHAINS];
  int mismatch_at [CHAINS];
  logic mismatch_value [CHAINS];
  int passed = 0;
  int failed = 0;

  initial begin
    int shifts;
    #1;
    shifts = longest + EXTRA_SHIFTS;
    $display("scan_shift: scan_mode and scan_en high, %0d shifts on every clock", shifts);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] > 0) begin
        $display("scan_shift: chain %0d has %0d flops%s", chain, length[chain], invert[chain] ? ", inverted" : "");
      end else begin
        $display("scan_shift: chain %0d has no traced length", chain);
      end
      compared[chain] = 0;
      mismatch_at[chain] = -1;
    end
    for (int shift = 0; shift < shifts; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[chain].push_back(1'($urandom));
        scan_in[chain] = pattern[chain][shift];
      end
      shift_edge();
      for (int chain = 0; chain < CHAINS; chain++) begin
        int entered;
        entered = shift - length[chain] + 1;
        if (length[chain] > 0 && entered >= 0 && mismatch_at[chain] < 0) begin
          if (scan_out[chain] !== (pattern[chain][entered] ^ invert[chain])) begin
            mismatch_at[chain] = shift + 1;
            mismatch_value[chain] = scan_out[chain];
          end
          compared[chain]++;
        end
      end
      if ((shift + 1) % 200 == 0) begin
        $display("scan_shift: %0d shifts done", shift + 1);
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] == 0) begin
        failed++;
        $display("scan_shift: FAIL chain %0d: not shifted, since the trace found no length", chain);
      end else if (mismatch_at[chain] >= 0) begin
        failed++;
        $display("scan_shift: FAIL chain %0d: scan_out[%0d] is %b after shift %0d, not the bit that entered %0d shifts before",
                 chain, chain, mismatch_value[chain], mismatch_at[chain], length[chain]);
      end else begin
        passed++;
        $display("scan_shift: pass chain %0d: %0d bits read back after exactly %0d shifts each", chain, compared[chain], length[chain]);
      end
    end
    $display("scan_shift: %0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $error("scan_shift: chains do not shift");
    end
    $finish;
  end

endmodule
