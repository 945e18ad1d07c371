// Lane word capture

module lane_capture (
  input  logic        lane_clk,
  input  logic        lane_rst_sync_n,
  input  logic [15:0] lane_data,
  input  logic        lane_valid,

  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_rst_sync_n,
  output logic        word_valid,
  output logic [15:0] word,
  output logic        restart,
  output logic        stopped,
  output logic [7:0]  drop_count,
  output logic        drop_event
);

  logic [15:0] input_data;
  logic        input_valid;
  logic        push;
  logic        drop;
  logic        fifo_wr_ready;
  logic        fifo_wr_clear;
  logic [1:0]  settle;
  logic        drop_clear;
  logic [7:0]  drop_binary;
  logic [7:0]  drop_binary_next;
  logic [7:0]  drop_gray;

  logic        pop;
  logic        fifo_rd_valid;
  logic [15:0] fifo_rd_data;
  logic        fifo_rd_stop;
  logic        fifo_rd_peer_stopped;
  logic [7:0]  drop_gray_synced;
  logic [7:0]  drop_count_synced;
  logic        drop_changed;
  logic        running;
  logic        running_delayed;

  // Register lane inputs
  always_ff @(posedge lane_clk or negedge lane_rst_sync_n) begin
    if (!lane_rst_sync_n) begin
      input_data <= '0;
      input_valid <= 1'b0;
    end else begin
      input_data <= lane_data;
      input_valid <= lane_valid;
    end
  end

  // Wait for the core side's flag after a lane reset
  // The flag comes out of reset saying the core side is stopped, so words in
  // the next two lane clocks are treated as arriving in reset and are not
  // counted.
  always_ff @(posedge lane_clk or negedge lane_rst_sync_n) begin
    if (!lane_rst_sync_n) begin
      settle <= '0;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  // Push or drop words
  assign push = input_valid && fifo_wr_ready;
  assign drop = input_valid && !fifo_wr_ready && settle[1];

  // Cross into the core
  async_fifo #(
    .WIDTH           (16),
    .DEPTH           (8)
  ) u_fifo (
    .wr_clk          (lane_clk),
    .wr_rst_sync_n   (lane_rst_sync_n),
    .push            (push),
    .wr_data         (input_data),
    .wr_ready        (fifo_wr_ready),
    .wr_stop         (),
    .wr_peer_stopped (),
    .wr_clear        (fifo_wr_clear),
    .rd_clk          (core_clk),
    .rd_rst_sync_n   (core_rst_sync_n),
    .pop             (pop),
    .rd_data         (fifo_rd_data),
    .rd_valid        (fifo_rd_valid),
    .rd_stop         (fifo_rd_stop),
    .rd_peer_stopped (fifo_rd_peer_stopped),
    .rd_clear        ()
  );

  // Count dropped words
  // The count is cleared with the FIFO pointers, only during the lane's own
  // reset and after the core side has stopped reading it, so the core domain
  // never samples a torn Gray value.
  assign drop_clear = !lane_rst_sync_n && fifo_wr_clear;
  assign drop_binary_next = drop_binary + 1'b1;

  always_ff @(posedge lane_clk) begin
    if (drop_clear) begin
      drop_binary <= '0;
      drop_gray <= '0;
    end else if (drop) begin
      drop_binary <= drop_binary_next;
      drop_gray <= drop_binary_next ^ (drop_binary_next >> 1);
    end
  end

  // Pop every word
  assign pop = fifo_rd_valid;

  // Register popped word
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= pop;
    end
  end

  always_ff @(posedge core_clk) begin
    if (pop) begin
      word <= fifo_rd_data;
    end
  end

  // Bring drop count into the core
  sync_2ff #(
    .WIDTH           (8)
  ) u_drop_sync (
    .clk             (core_clk),
    .rst_n           (1'b1),
    .d               (drop_gray),
    .q               (drop_gray_synced)
  );

  // Convert to binary
  for (genvar i = 0; i < 8; i++) begin : gray_to_binary
    assign drop_count_synced[i] = ^drop_gray_synced[7:i];
  end

  // Restart the lane on a drop or a stop
  // The count is followed only while both sides run. The lane side drops
  // words until it has seen the core leave reset, so its stopped flag is
  // awaited as well, and the first value after a stop is loaded without an
  // event.
  assign running = !fifo_rd_stop && !fifo_rd_peer_stopped;
  assign drop_changed = drop_count_synced != drop_count;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      drop_count <= '0;
      running_delayed <= 1'b0;
      restart <= 1'b1;
      stopped <= 1'b1;
      drop_event <= 1'b0;
    end else begin
      running_delayed <= running;
      restart <= !running || drop_changed;
      stopped <= !running;
      drop_event <= running && running_delayed && drop_changed;
      if (running) begin
        drop_count <= drop_count_synced;
      end
    end
  end

endmodule
