// Phase hypothesis engine

module phase_hypothesis #(
  parameter int INDEX = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             valid,
  input  logic             first,
  input  logic [4:0]       position,
  input  logic [19:0][3:0] guard_by_position,
  output logic [14:0]      guard_sum
);

  localparam int SYMBOL = ppmrx_pkg::SLOTS_PER_SYMBOL;

  logic [5:0] difference;
  logic [4:0] relative;
  logic [31:0][3:0] guard_padded;
  logic [3:0] word_guard;
  logic       word_valid;
  logic       word_first;

  // Pad the table to every select value
  assign guard_padded = 128'(guard_by_position);

  // Place the word against this engine's offset
  always_comb begin
    difference = 6'(position) - 6'(INDEX);
    if (difference[5]) begin
      relative = 5'(difference + 6'(SYMBOL));
    end else begin
      relative = difference[4:0];
    end
  end

  // Pick the word's guard count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_guard <= '0;
      word_valid <= 1'b0;
      word_first <= 1'b0;
    end else begin
      word_guard <= guard_padded[relative];
      word_valid <= valid;
      word_first <= first;
    end
  end

  // Accumulate over the dwell
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      guard_sum <= '0;
    end else if (word_valid && word_first) begin
      guard_sum <= 15'(word_guard);
    end else if (word_valid) begin
      guard_sum <= guard_sum + 15'(word_guard);
    end
  end

  // Engine index within the offset range
  initial begin
    assert (INDEX >= 0 && INDEX < ppmrx_pkg::HYPOTHESES)
      else $error("phase_hypothesis INDEX %0d out of range", INDEX);
  end

endmodule
