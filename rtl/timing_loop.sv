// Shared timing loop

module timing_loop
  import ppmrx_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [31:0]           doppler,
  input  logic [3:0]            kp_shift,
  input  logic [3:0]            ki_shift,

  input  logic [LANES-1:0]      err_valid,
  input  logic [LANES-1:0][2:0] err_offset,
  input  logic [LANES-1:0][7:0] err_stamp,
  input  logic [LANES-1:0]      tracking,
  input  logic [LANES-1:0]      track_start,

  output logic [15:0]           nco_phase,
  output logic                  rate_up,
  output logic                  rate_down
);

  // Sums are kept as sum and carry rows this wide. The rows are shifted
  // separately, which stays exact modulo 2^32 as long as the width is at
  // least 32 plus the largest shift.
  localparam int WIDE = 48;

  // Phase accumulators hold their value with carries still pending into
  // bits 8, 16 and 24, so no carry runs further than one byte in a cycle.
  // Readers of the value alone see it up to 2^-8 slot low for a cycle.
  typedef struct packed {
    logic [2:0]  carry;
    logic [31:0] value;
  } phase_t;

  // Configuration held at the loop
  logic [31:0]            loop_doppler;
  logic [LANES:0][3:0]    loop_kp_shift;
  logic [3:0]             loop_ki_shift;

  // Lane inputs
  logic [LANES-1:0]       error_valid;
  logic [LANES-1:0]       lane_tracking;
  logic [LANES-1:0]       lane_start;

  // Errors and their sum
  logic [LANES-1:0]           phase_outside;
  logic [LANES-1:0][2:0]      range_end;
  logic [LANES-1:0][31:0]     phase_error;
  logic [LANES-1:0][WIDE-1:0] lane_error;
  logic [WIDE-1:0]            partial_sum;
  logic [WIDE-1:0]            partial_carry;
  logic [WIDE-1:0]            common_sum;
  logic [WIDE-1:0]            common_carry;
  logic [LANES-1:0][WIDE-1:0] own_sum;
  logic [LANES-1:0][WIDE-1:0] own_carry;
  logic                       error_update;

  // Scaled steps
  logic [LANES-1:0][31:0] lane_step_sum;
  logic [LANES-1:0][31:0] lane_step_carry;
  logic [31:0]            nco_step_sum;
  logic [31:0]            nco_step_carry;
  logic [31:0]            integral_step_sum;
  logic [31:0]            integral_step_carry;

  // Rate and accumulators
  logic [31:0]            integral_pending;
  logic [2*WIDE-1:0]      rate_rows;
  logic [31:0]            rate_sum;
  logic [31:0]            rate_carry;
  logic [LANES-1:0][31:0] lane_rows_sum;
  logic [LANES-1:0][31:0] lane_rows_carry;
  logic [31:0]            nco_rows_sum;
  logic [31:0]            nco_rows_carry;
  phase_t                 integral;
  phase_t                 nco;
  phase_t [LANES-1:0]     lane_phase;

  // Add three rows without carry propagation
  function automatic logic [2*WIDE-1:0] compress(
    input logic [WIDE-1:0] a,
    input logic [WIDE-1:0] b,
    input logic [WIDE-1:0] c
  );
    logic [WIDE-1:0] sum;
    logic [WIDE-1:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  // Add four rows down to two
  function automatic logic [63:0] combine(
    input logic [31:0] row1,
    input logic [31:0] row2,
    input logic [31:0] row3,
    input logic [31:0] row4
  );
    logic [2*WIDE-1:0] level1;
    logic [2*WIDE-1:0] level2;

    level1 = compress(WIDE'(row1), WIDE'(row2), WIDE'(row3));
    level2 = compress(level1[WIDE-1:0], level1[2*WIDE-1:WIDE], WIDE'(row4));
    return {level2[WIDE+31:WIDE], level2[31:0]};
  endfunction

  // Add two bytes and a carry
  // The upper half is formed for both carries and selected by the lower half,
  // because the synthesized adder ripples through every bit.
  function automatic logic [8:0] add_byte(
    input logic [7:0] a,
    input logic [7:0] b,
    input logic       carry_in
  );
    logic [4:0] low;
    logic [4:0] high;
    logic [4:0] high_carried;

    low = {1'b0, a[3:0]} + {1'b0, b[3:0]} + 5'(carry_in);
    high = {1'b0, a[7:4]} + {1'b0, b[7:4]};
    high_carried = {1'b0, a[7:4]} + {1'b0, b[7:4]} + 5'd1;
    return low[4] ? {high_carried, low[3:0]} : {high, low[3:0]};
  endfunction

  // Add two rows to a phase, one chunk of carry per cycle
  function automatic phase_t accumulate(
    input phase_t      phase,
    input logic [31:0] row1,
    input logic [31:0] row2
  );
    logic [2*WIDE-1:0] level1;
    logic [31:0]       sum;
    logic [31:0]       carry;
    logic [3:0][8:0]   chunk;
    phase_t            result;

    level1 = compress(WIDE'(phase.value), WIDE'(row1), WIDE'(row2));
    sum = level1[31:0];
    carry = level1[WIDE+31:WIDE];

    chunk[0] = add_byte(sum[7:0], carry[7:0], 1'b0);
    for (int k = 1; k < 4; k++) begin
      chunk[k] = add_byte(sum[8 * k +: 8], carry[8 * k +: 8], phase.carry[k - 1]);
    end

    for (int k = 0; k < 4; k++) begin
      result.value[8 * k +: 8] = chunk[k][7:0];
    end
    result.carry = {chunk[2][8], chunk[1][8], chunk[0][8]};
    return result;
  endfunction

  // Find the nearest end of the pulse range
  // The measured offset only tells which part of the slot the pulse lies in:
  // [-1/4, +1/4] for m = 0, [+1/4, +1/2) for m > 0 and [-1/2, -1/4] for m < 0.
  // The lane phase is given an error only when its top three bits put it
  // outside that range, and then toward the range end that is nearer modulo
  // one slot, so the Doppler feed-forward alone moves the phase inside it and
  // a phase near half a slot is pushed across when the pulse has wrapped.
  function automatic logic [3:0] nearest_end(
    input logic [2:0] offset,
    input logic [2:0] eighth
  );
    if (offset == 3'd0) begin
      case (eighth)
        3'b010, 3'b011: return {1'b1, 3'b010};
        3'b100, 3'b101: return {1'b1, 3'b110};
        default: return 4'b0000;
      endcase
    end else if (!offset[2]) begin
      case (eighth)
        3'b111, 3'b000, 3'b001: return {1'b1, 3'b010};
        3'b100, 3'b101, 3'b110: return {1'b1, 3'b100};
        default: return 4'b0000;
      endcase
    end else begin
      case (eighth)
        3'b110, 3'b111, 3'b000: return {1'b1, 3'b110};
        3'b001, 3'b010, 3'b011: return {1'b1, 3'b100};
        default: return 4'b0000;
      endcase
    end
  endfunction

  assign nco_phase = nco.value[31:16];

  // Copy the configuration into the loop
  // The registers sit far from the loop, so it keeps its own copy a cycle behind.
  // The proportional shift is held once per step row to split its fanout.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_doppler <= '0;
      loop_kp_shift <= {(LANES + 1){KP_SHIFT_DEFAULT}};
      loop_ki_shift <= KI_SHIFT_DEFAULT;
    end else begin
      loop_doppler <= doppler;
      loop_kp_shift <= {(LANES + 1){kp_shift}};
      loop_ki_shift <= ki_shift;
    end
  end

  // Sign of the host's rate
  // A rate within 0x600000 of 0 (about 244 ppm) has no sign, because a
  // lane's own clock offset can then drift its pulses either way.
  localparam logic signed [31:0] RATE_FLOOR = 32'sh0060_0000;

  assign rate_up = $signed(loop_doppler) >= RATE_FLOOR;
  assign rate_down = $signed(loop_doppler) <= -RATE_FLOOR;

  // Register lane errors at the loop
  // The range end is chosen from the lane phase a cycle before the error is
  // formed, at most one step away, to keep the choice off the error path.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_valid <= '0;
      phase_outside <= '0;
      range_end <= '0;
      lane_tracking <= '0;
      lane_start <= '0;
    end else begin
      error_valid <= err_valid & tracking;
      for (int i = 0; i < LANES; i++) begin
        {phase_outside[i], range_end[i]} <= nearest_end(err_offset[i], lane_phase[i].value[31:29]);
      end
      lane_tracking <= tracking;
      lane_start <= track_start;
    end
  end

  // Lane error against its own phase
  // The error is taken as the range end plus the ones' complement of the
  // phase, one LSB below the exact difference, to avoid a carry across the word.
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      phase_error[i] = {range_end[i] + ~lane_phase[i].value[31:29], ~lane_phase[i].value[28:0]};
      if (error_valid[i] && lane_tracking[i] && phase_outside[i]) begin
        lane_error[i] = WIDE'($signed(phase_error[i]));
      end else begin
        lane_error[i] = '0;
      end
    end
  end

  // Combine the lanes
  always_comb begin
    {partial_carry, partial_sum} = compress(lane_error[0], lane_error[1], lane_error[2]);
    {common_carry, common_sum} = compress(partial_sum, partial_carry, lane_error[3]);
    for (int i = 0; i < LANES; i++) begin
      {own_carry[i], own_sum[i]} = compress(common_sum, common_carry, lane_error[i]);
    end
    error_update = |(error_valid & lane_tracking);
  end

  // Scale the steps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_step_sum <= '0;
      lane_step_carry <= '0;
      nco_step_sum <= '0;
      nco_step_carry <= '0;
      integral_step_sum <= '0;
      integral_step_carry <= '0;
    end else begin
      for (int i = 0; i < LANES; i++) begin
        lane_step_sum[i] <= 32'($signed(own_sum[i]) >>> loop_kp_shift[i]);
        lane_step_carry[i] <= 32'($signed(own_carry[i]) >>> loop_kp_shift[i]);
      end
      nco_step_sum <= 32'($signed(common_sum) >>> loop_kp_shift[LANES]);
      nco_step_carry <= 32'($signed(common_carry) >>> loop_kp_shift[LANES]);
      if (error_update) begin
        integral_step_sum <= 32'($signed(common_sum) >>> loop_ki_shift);
        integral_step_carry <= 32'($signed(common_carry) >>> loop_ki_shift);
      end else begin
        integral_step_sum <= '0;
        integral_step_carry <= '0;
      end
    end
  end

  // Integrate and form the rate
  assign integral_pending = {7'd0, integral.carry[2], 7'd0, integral.carry[1], 7'd0, integral.carry[0], 8'd0};
  assign rate_rows = compress(WIDE'(loop_doppler), WIDE'(integral.value), WIDE'(integral_pending));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integral <= '0;
      rate_sum <= '0;
      rate_carry <= '0;
    end else begin
      integral <= accumulate(integral, integral_step_sum, integral_step_carry);
      rate_sum <= rate_rows[31:0];
      rate_carry <= rate_rows[WIDE+31:WIDE];
    end
  end

  // Add the rate to the steps
  // This takes a cycle of its own, so the phase registers see two rows and one
  // carry-save level. The loop latency assertion below counts the stage.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_rows_sum <= '0;
      lane_rows_carry <= '0;
      nco_rows_sum <= '0;
      nco_rows_carry <= '0;
    end else begin
      for (int i = 0; i < LANES; i++) begin
        {lane_rows_carry[i], lane_rows_sum[i]} <= combine(rate_sum, rate_carry, lane_step_sum[i], lane_step_carry[i]);
      end
      {nco_rows_carry, nco_rows_sum} <= combine(rate_sum, rate_carry, nco_step_sum, nco_step_carry);
    end
  end

  // Step the common oscillator
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nco <= '0;
    end else begin
      nco <= accumulate(nco, nco_rows_sum, nco_rows_carry);
    end
  end

  // Step each lane phase
  // Every lane phase moves with the common oscillator and also by its own
  // error, so it equals the oscillator plus an offset that follows the lane.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_phase <= '0;
    end else begin
      for (int i = 0; i < LANES; i++) begin
        if (lane_start[i] || !lane_tracking[i]) begin
          lane_phase[i] <= '0;
        end else begin
          lane_phase[i] <= accumulate(lane_phase[i], lane_rows_sum[i], lane_rows_carry[i]);
        end
      end
    end
  end

  // Carry stamps beside the errors
  logic [7:0]             cycle_count;
  logic [LANES-1:0][7:0]  error_stamp;
  logic [LANES-1:0][7:0]  step_stamp;
  logic [LANES-1:0]       step_valid;
  logic [LANES-1:0][7:0]  rows_stamp;
  logic [LANES-1:0]       rows_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= '0;
      error_stamp <= '0;
      step_stamp <= '0;
      step_valid <= '0;
      rows_stamp <= '0;
      rows_valid <= '0;
    end else begin
      cycle_count <= cycle_count + 8'd1;
      error_stamp <= err_stamp;
      step_stamp <= error_stamp;
      step_valid <= error_valid & lane_tracking;
      rows_stamp <= step_stamp;
      rows_valid <= step_valid;
    end
  end

  // Check the loop bound as the step enters the lane phases
  // The stamp is the count in the cycle that the completing word's pop edge
  // began, and the count read here is the one before the phase edge, so the
  // loop's own edges are their difference plus one. The words before it are
  // the front end's and are taken at their longest span of 5 cycles, so a
  // lane cycle without a word is never counted.
  localparam int WORD_SPAN = 5;

  logic [LANES-1:0][7:0] rows_latency;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      rows_latency[i] = 8'(cycle_count - rows_stamp[i] + 8'd1 + 8'(WORD_SPAN));
    end
  end

  always @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      if (rst_n && rows_valid[i]) begin
        assert (rows_latency[i] <= 8'(LOOP_LATENCY_LIMIT))
          else $error("timing_loop: lane %0d update reached the lane phases %0d cycles after its first word",
                      i, rows_latency[i]);
      end
    end
  end

endmodule
