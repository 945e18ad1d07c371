// Group assembly banks

module assembly
  import ppmrx_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Groups read from the deskew buffers
  input  logic                   group_issue,
  input  logic                   group_marker,
  input  logic [LANES-1:0][31:0] lane_word,
  output logic                   bank_full,

  // Groups to the decoder port
  input  logic                   group_space,
  output logic                   bank_read,
  output logic                   group_valid,
  output logic [LANES-1:0][31:0] group_data,
  output logic                   group_marker_out
);

  localparam int QUEUE_DEPTH = 4;

  // Deskew read latency from issue to lane word
  localparam int WORD_DELAY = 3;

  logic [WORD_DELAY-1:0] issue_delay;
  logic [WORD_DELAY-1:0] marker_delay;
  logic                  bank_write;
  logic                  bank_write_marker;
  logic [9:0]            bank_level;
  logic [9:0]            level_issue;
  logic [9:0]            level_hold;
  logic [9:0]            write_pointer;
  logic [9:0]            read_pointer;
  logic                  bank_read_done;
  logic                  marker_read;
  logic                  marker_read_done;
  logic [LANES-1:0][31:0] bank_rdata;

  logic [QUEUE_DEPTH-1:0][8:0] queue_address;
  logic [2:0]                  queue_count;
  logic                        queue_push;
  logic                        queue_pop;

  // Follow groups through the deskew read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_delay <= '0;
      marker_delay <= '0;
    end else begin
      issue_delay <= {issue_delay[WORD_DELAY-2:0], group_issue};
      marker_delay <= {marker_delay[WORD_DELAY-2:0], group_issue && group_marker};
    end
  end

  assign bank_write = issue_delay[WORD_DELAY-1];
  assign bank_write_marker = marker_delay[WORD_DELAY-1];

  // Count groups held or in flight
  // The level counts a group from its deskew read, so the banks never overrun. The late
  // group_issue only selects between levels prepared from the bank read.
  assign level_issue = bank_read ? bank_level : bank_level + 10'd1;
  assign level_hold = bank_read ? bank_level - 10'd1 : bank_level;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_level <= '0;
    end else if (group_issue) begin
      bank_level <= level_issue;
    end else begin
      bank_level <= level_hold;
    end
  end

  assign bank_full = bank_level[9];

  // Advance bank pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (bank_write) begin
        write_pointer <= write_pointer + 10'd1;
      end
      if (bank_read) begin
        read_pointer <= read_pointer + 10'd1;
      end
    end
  end

  // Read a written group when the port has room
  assign bank_read = (write_pointer != read_pointer) && group_space;

  // Instantiate banks
  for (genvar lane = 0; lane < LANES; lane++) begin : bank
    sram_512x32 u_sram (
      .clk     (clk),
      .scan_en (scan_en),
      .we      (bank_write),
      .waddr   (write_pointer[8:0]),
      .wdata   (lane_word[lane]),
      .re      (bank_read),
      .raddr   (read_pointer[8:0]),
      .rdata   (bank_rdata[lane])
    );
  end

  // Capture read data at the macro pins
  // Load only after a read, since the macros' outputs are undefined between
  // reads and dec_keep is formed from this register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_data <= '0;
    end else if (bank_read_done) begin
      group_data <= bank_rdata;
    end
  end

  // Queue marker group addresses
  // A marker group that finds the queue full loses its flag. With markers at least 256 symbols
  // apart the banks hold no more than three.
  assign queue_push = bank_write && bank_write_marker && ((queue_count != 3'(QUEUE_DEPTH)) || queue_pop);
  assign marker_read = bank_read && (queue_count != 3'd0) && (queue_address[0] == read_pointer[8:0]);
  assign queue_pop = marker_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_address <= '0;
      queue_count <= '0;
    end else begin
      if (queue_pop) begin
        for (int i = 0; i < QUEUE_DEPTH - 1; i++) begin
          queue_address[i] <= queue_address[i + 1];
        end
      end
      if (queue_push) begin
        queue_address[queue_count - 3'(queue_pop)] <= write_pointer[8:0];
      end
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
    end
  end

  // Follow groups through the bank read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_read_done <= 1'b0;
      marker_read_done <= 1'b0;
      group_valid <= 1'b0;
      group_marker_out <= 1'b0;
    end else begin
      bank_read_done <= bank_read;
      marker_read_done <= marker_read;
      group_valid <= bank_read_done;
      group_marker_out <= marker_read_done;
    end
  end

  // Check bank invariants
  assert property (@(posedge clk) disable iff (!rst_n) bank_level <= 10'(BANK_DEPTH))
    else $error("bank level above the depth");
  assert property (@(posedge clk) disable iff (!rst_n) !(group_issue && bank_full))
    else $error("group issued to full banks");
  assert property (@(posedge clk) disable iff (!rst_n) 10'(write_pointer - read_pointer) <= bank_level)
    else $error("banks hold more groups than counted");
  assert property (@(posedge clk) disable iff (!rst_n) !(bank_read && bank_write && (read_pointer[8:0] == write_pointer[8:0])))
    else $error("bank read at the write address");

endmodule
