// Sync marker detector

module marker_detect
  import ppmrx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        sym_valid_in,
  input  logic [31:0] sym_data_in,
  input  logic [3:0]  sym_slot_in,
  input  logic        tracking_in,
  input  logic [15:0] marker_period,

  output logic        sym_valid,
  output logic [31:0] sym_data,
  output logic        sym_marker,
  output logic        tracking,

  output logic        marker_event,
  output logic        missed_marker_event
);

  localparam int HISTORY = MARKER_LENGTH - 1;

  // Decided slots before the current symbol, most recent first
  logic [HISTORY-1:0][3:0] recent_slots;
  logic [2:0]              history_fill;
  logic                    marker_match;

  // Symbols since the last marker
  logic [16:0] symbol_count;
  logic [16:0] count_limit;
  logic        count_expired;

  // Compare the last eight slots with the marker
  always_comb begin
    marker_match = history_fill == 3'(HISTORY)
                   && sym_slot_in == MARKER_SLOTS[MARKER_LENGTH - 1];
    for (int k = 0; k < HISTORY; k++) begin
      if (recent_slots[k] != MARKER_SLOTS[MARKER_LENGTH - 2 - k]) begin
        marker_match = 1'b0;
      end
    end
  end

  // Keep the slot history while tracking
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recent_slots <= '0;
      history_fill <= '0;
    end else if (!tracking_in) begin
      history_fill <= '0;
    end else if (sym_valid_in) begin
      recent_slots <= {recent_slots[HISTORY-2:0], sym_slot_in};
      if (history_fill != 3'(HISTORY)) begin
        history_fill <= history_fill + 3'd1;
      end
    end
  end

  // Delay the symbol stream by one stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_valid <= 1'b0;
      sym_data <= '0;
      sym_marker <= 1'b0;
      tracking <= 1'b0;
    end else begin
      sym_valid <= sym_valid_in && tracking_in;
      sym_data <= sym_data_in;
      sym_marker <= sym_valid_in && tracking_in && marker_match;
      tracking <= tracking_in;
    end
  end

  // Missed marker limit is one period plus the marker length
  assign count_expired = symbol_count + 17'd1 >= count_limit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_limit <= 17'(MARKER_PERIOD_DEFAULT) + 17'(MARKER_LENGTH);
      symbol_count <= '0;
      marker_event <= 1'b0;
      missed_marker_event <= 1'b0;
    end else begin
      count_limit <= 17'(marker_period) + 17'(MARKER_LENGTH);
      marker_event <= 1'b0;
      missed_marker_event <= 1'b0;
      if (!tracking_in) begin
        symbol_count <= '0;
      end else if (sym_valid_in && marker_match) begin
        symbol_count <= '0;
        marker_event <= 1'b1;
      end else if (sym_valid_in && count_expired) begin
        symbol_count <= '0;
        missed_marker_event <= 1'b1;
      end else if (sym_valid_in) begin
        symbol_count <= symbol_count + 17'd1;
      end
    end
  end

endmodule
