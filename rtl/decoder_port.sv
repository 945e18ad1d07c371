// Decoder output port

module decoder_port
  import ppmrx_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // Groups from the bank read registers
  input  logic                   group_valid,
  input  logic [LANES-1:0][31:0] group_data,
  input  logic                   group_marker,
  input  logic                   bank_read,
  output logic                   group_space,

  // Decoder
  output logic                   dec_valid,
  input  logic                   dec_ready,
  output logic [127:0]           dec_data,
  output logic [3:0]             dec_keep,
  output logic                   dec_marker
);

  // Credits cover the four cycles from a bank read to the count seeing its transfer
  localparam int CREDITS = 4;
  localparam int SKID_DEPTH = CREDITS - 1;

  logic [2:0]             outstanding;
  logic [2:0]             outstanding_hold;
  logic [2:0]             outstanding_taken;
  logic                   transfer;
  logic                   head_free;
  logic [LANES-1:0]       group_keep;

  logic [SKID_DEPTH-1:0][127:0] skid_data;
  logic [SKID_DEPTH-1:0][3:0]   skid_keep;
  logic [SKID_DEPTH-1:0]        skid_marker;
  logic [127:0]                 head_data;
  logic [3:0]                   head_keep;
  logic                         head_marker;
  logic [1:0]                   skid_write;
  logic [1:0]                   skid_read;
  logic [1:0]                   skid_count;
  logic [1:0]                   skid_write_next;
  logic [1:0]                   skid_read_next;
  logic                         skid_empty;
  logic                         push;
  logic                         pop;

  // Mark symbols against erasures
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      group_keep[lane] = |group_data[lane];
    end
  end

  // Hand groups to the decoder
  // dec_ready arrives late, so it only drives load enables and selects between counts
  // prepared from flops.
  assign transfer = dec_valid && dec_ready;
  assign head_free = !dec_valid || dec_ready;

  // Count groups owed to the decoder
  assign outstanding_hold = outstanding + 3'(bank_read);
  assign outstanding_taken = outstanding + 3'(bank_read) - 3'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else if (transfer) begin
      outstanding <= outstanding_taken;
    end else begin
      outstanding <= outstanding_hold;
    end
  end

  assign group_space = (outstanding != 3'(CREDITS));

  // Queue groups behind the output register
  // An arriving group is written at the tail every time, because the credits keep a slot
  // free whenever one is on its way. Only the pointers wait on dec_ready.
  assign skid_empty = (skid_count == 2'd0);
  assign push = group_valid && (!skid_empty || !head_free);
  assign pop = head_free && !skid_empty;
  assign skid_write_next = (skid_write >= 2'(SKID_DEPTH - 1)) ? 2'd0 : skid_write + 2'd1;
  assign skid_read_next = (skid_read >= 2'(SKID_DEPTH - 1)) ? 2'd0 : skid_read + 2'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_data <= '0;
      skid_keep <= '0;
      skid_marker <= '0;
    end else if (group_valid) begin
      for (int entry = 0; entry < SKID_DEPTH; entry++) begin
        if (skid_write == 2'(entry)) begin
          skid_data[entry] <= group_data;
          skid_keep[entry] <= group_keep;
          skid_marker[entry] <= group_marker;
        end
      end
    end
  end

  // Select the head entry
  // The pointers are two bits wide for three entries, so every entry is
  // selected by value, and entry 0 also takes the unused code 3.
  always_comb begin
    head_data = skid_data[0];
    head_keep = skid_keep[0];
    head_marker = skid_marker[0];
    for (int entry = 1; entry < SKID_DEPTH; entry++) begin
      if (skid_read == 2'(entry)) begin
        head_data = skid_data[entry];
        head_keep = skid_keep[entry];
        head_marker = skid_marker[entry];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_write <= '0;
      skid_read <= '0;
      skid_count <= '0;
    end else begin
      if (push) begin
        skid_write <= skid_write_next;
      end
      if (pop) begin
        skid_read <= skid_read_next;
      end
      skid_count <= skid_count + 2'(push) - 2'(pop);
    end
  end

  // Load output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
      dec_data <= '0;
      dec_keep <= '0;
      dec_marker <= 1'b0;
    end else if (head_free) begin
      if (!skid_empty) begin
        dec_valid <= 1'b1;
        dec_data <= head_data;
        dec_keep <= head_keep;
        dec_marker <= head_marker;
      end else begin
        dec_valid <= group_valid;
        dec_data <= group_data;
        dec_keep <= group_keep;
        dec_marker <= group_marker;
      end
    end
  end

  // Mirror the bank read latency for the checks
  logic [1:0] read_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_delay <= '0;
    end else begin
      read_delay <= {read_delay[0], bank_read};
    end
  end

  // Check that no group is lost or repeated
  assert property (@(posedge clk) disable iff (!rst_n) group_valid == read_delay[1])
    else $error("bank read latency differs from the port's count");
  assert property (@(posedge clk) disable iff (!rst_n) outstanding == 3'(dec_valid) + 3'(skid_count) + 3'(read_delay[0]) + 3'(read_delay[1]))
    else $error("decoder port count differs from the groups held");
  assert property (@(posedge clk) disable iff (!rst_n) outstanding <= 3'(CREDITS))
    else $error("decoder port count above its credits");
  assert property (@(posedge clk) disable iff (!rst_n) !(group_valid && (skid_count == 2'(SKID_DEPTH))))
    else $error("group arrived at a full skid queue");
  assert property (@(posedge clk) disable iff (!rst_n) !$past(dec_valid && !dec_ready) || (dec_valid && (dec_data == $past(dec_data)) && (dec_keep == $past(dec_keep)) && (dec_marker == $past(dec_marker))))
    else $error("decoder group changed before it was taken");
  assert property (@(posedge clk) disable iff (!rst_n) skid_empty || dec_valid)
    else $error("skid entry ahead of the output register");
  assert property (@(posedge clk) disable iff (!rst_n) (skid_write < 2'(SKID_DEPTH)) && (skid_read < 2'(SKID_DEPTH)))
    else $error("skid pointer past the last entry");

endmodule
