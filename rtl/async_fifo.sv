// Gray-pointer asynchronous FIFO

module async_fifo #(
  parameter int WIDTH = 16,
  parameter int DEPTH = 8
) (
  input  logic             wr_clk,
  input  logic             wr_rst_sync_n,
  input  logic             push,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_ready,
  output logic             wr_stop,
  output logic             wr_peer_stopped,
  output logic             wr_clear,

  input  logic             rd_clk,
  input  logic             rd_rst_sync_n,
  input  logic             pop,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_valid,
  output logic             rd_stop,
  output logic             rd_peer_stopped,
  output logic             rd_clear
);

  localparam int ADDR = $clog2(DEPTH);
  localparam logic [ADDR:0] FULL_DIFFERENCE = (ADDR + 1)'(3) << (ADDR - 1);

  logic [WIDTH-1:0] storage [DEPTH];

  logic [ADDR:0] wr_binary;
  logic [ADDR:0] wr_binary_next;
  logic [ADDR:0] wr_gray;
  logic [ADDR:0] wr_gray_next;
  logic [ADDR:0] wr_gray_change;
  logic [ADDR:0] rd_gray_synced;
  logic          rd_running_synced;
  logic          wr_stopped;
  logic          rd_stopped_synced;
  logic          full;

  logic [ADDR:0] rd_binary;
  logic [ADDR:0] rd_binary_next;
  logic [ADDR:0] rd_gray;
  logic [ADDR:0] rd_gray_next;
  logic [ADDR:0] rd_gray_change;
  logic [ADDR:0] wr_gray_synced;
  logic          wr_running_synced;
  logic          rd_stopped;
  logic          wr_stopped_synced;
  logic          empty;

  // See the read side's reset
  // The flag comes out of reset saying the peer is stopped.
  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_rd_reset_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_sync_n),
    .d     (rd_rst_sync_n),
    .q     (rd_running_synced)
  );

  assign wr_stop = !wr_rst_sync_n || !rd_running_synced;

  // Acknowledge the stop to the read side
  always_ff @(posedge wr_clk or negedge wr_rst_sync_n) begin
    if (!wr_rst_sync_n) begin
      wr_stopped <= 1'b1;
    end else begin
      wr_stopped <= wr_stop;
    end
  end

  // See the read side's acknowledge
  // Never reset, because it must follow the peer while this side is in reset.
  sync_2ff #(
    .WIDTH (1)
  ) u_rd_stopped_sync (
    .clk   (wr_clk),
    .rst_n (1'b1),
    .d     (rd_stopped),
    .q     (rd_stopped_synced)
  );

  assign wr_peer_stopped = rd_stopped_synced;
  assign wr_clear = wr_stop && rd_stopped_synced;

  // Bring in the read pointer
  sync_2ff #(
    .WIDTH (ADDR + 1)
  ) u_rd_gray_sync (
    .clk   (wr_clk),
    .rst_n (1'b1),
    .d     (rd_gray),
    .q     (rd_gray_synced)
  );

  assign full = (wr_gray ^ rd_gray_synced) == FULL_DIFFERENCE;
  assign wr_ready = !full && !wr_stop;

  // Advance write pointer
  // The pointers have no reset. They are cleared only once the peer has
  // acknowledged the stop, so the peer never samples a torn clear.
  assign wr_binary_next = wr_binary + 1'b1;
  assign wr_gray_next = wr_binary_next ^ (wr_binary_next >> 1);

  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      wr_binary <= '0;
      wr_gray <= '0;
    end else if (push) begin
      wr_binary <= wr_binary_next;
      wr_gray <= wr_gray_next;
    end
  end

  // Store word
  always_ff @(posedge wr_clk) begin
    if (push) begin
      storage[wr_binary[ADDR-1:0]] <= wr_data;
    end
  end

  // See the write side's reset
  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_wr_reset_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_sync_n),
    .d     (wr_rst_sync_n),
    .q     (wr_running_synced)
  );

  assign rd_stop = !rd_rst_sync_n || !wr_running_synced;

  // Acknowledge the stop to the write side
  always_ff @(posedge rd_clk or negedge rd_rst_sync_n) begin
    if (!rd_rst_sync_n) begin
      rd_stopped <= 1'b1;
    end else begin
      rd_stopped <= rd_stop;
    end
  end

  // See the write side's acknowledge
  sync_2ff #(
    .WIDTH (1)
  ) u_wr_stopped_sync (
    .clk   (rd_clk),
    .rst_n (1'b1),
    .d     (wr_stopped),
    .q     (wr_stopped_synced)
  );

  assign rd_peer_stopped = wr_stopped_synced;
  assign rd_clear = rd_stop && wr_stopped_synced;

  // Bring in the write pointer
  sync_2ff #(
    .WIDTH (ADDR + 1)
  ) u_wr_gray_sync (
    .clk   (rd_clk),
    .rst_n (1'b1),
    .d     (wr_gray),
    .q     (wr_gray_synced)
  );

  assign empty = rd_gray == wr_gray_synced;
  assign rd_valid = !empty && !rd_stop;
  assign rd_data = storage[rd_binary[ADDR-1:0]];

  // Advance read pointer
  assign rd_binary_next = rd_binary + 1'b1;
  assign rd_gray_next = rd_binary_next ^ (rd_binary_next >> 1);

  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      rd_binary <= '0;
      rd_gray <= '0;
    end else if (pop) begin
      rd_binary <= rd_binary_next;
      rd_gray <= rd_gray_next;
    end
  end

  // Check push and pop against the flags
  always_ff @(posedge wr_clk) begin
    if (push) begin
      assert (!full && !wr_stop);
    end
  end

  always_ff @(posedge rd_clk) begin
    if (pop) begin
      assert (!empty && !rd_stop);
    end
  end

  // Check one Gray bit per move
  assign wr_gray_change = wr_gray ^ wr_gray_next;
  assign rd_gray_change = rd_gray ^ rd_gray_next;

  always_ff @(posedge wr_clk) begin
    if (push && !wr_clear) begin
      assert (wr_gray_change != 0 && (wr_gray_change & (wr_gray_change - 1'b1)) == 0);
    end
  end

  always_ff @(posedge rd_clk) begin
    if (pop && !rd_clear) begin
      assert (rd_gray_change != 0 && (rd_gray_change & (rd_gray_change - 1'b1)) == 0);
    end
  end

endmodule
