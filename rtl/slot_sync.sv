// Slot synchronizer

module slot_sync
  import ppmrx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        word_valid,
  input  logic [15:0] word,
  input  logic        restart,

  input  logic        enable,
  input  logic [9:0]  dwell,
  input  logic [15:0] min_photons,
  input  logic [4:0]  engines,

  input  logic        rate_up,
  input  logic        rate_down,

  output logic        err_valid,
  output logic [2:0]  err_offset,
  output logic [7:0]  err_stamp,
  output logic        tracking,
  output logic        track_start,

  output logic        sym_valid,
  output logic [31:0] sym_data,
  output logic [3:0]  sym_slot,

  output logic [1:0]  state,
  output logic [4:0]  offset,
  output logic        loss_event,
  output logic        slip_adv_event,
  output logic        slip_ret_event
);

  localparam int SYMBOL = SLOTS_PER_SYMBOL;
  localparam logic signed [12:0] VERIFY_MARGIN = 13'sd3;

  typedef enum logic [2:0] {
    DWELL_RUN,
    DWELL_DRAIN,
    DWELL_SCAN,
    DWELL_SETTLE,
    DWELL_DECIDE
  } dwell_phase_t;

  lock_state_t  lock_state;
  dwell_phase_t dwell_phase;

  // Configuration held at the lane
  logic        lane_enable;
  logic [9:0]  lane_dwell;
  logic [15:0] lane_min_photons;
  logic [4:0]  lane_engines;

  // Search pass settings
  logic [4:0]  engines_used;
  logic [11:0] dwell_words;
  logic [11:0] dwell_count;
  logic [4:0]  base_offset;
  logic [3:0]  scan_index;

  // Best hypothesis of the pass
  logic        best_valid;
  logic [14:0] best_guard;
  logic [4:0]  best_offset;
  logic        candidate_valid;
  logic [14:0] candidate_guard;
  logic [4:0]  candidate_offset;

  // Slot position of the next word
  logic [4:0] slot_position;
  logic [4:0] slot_position_next;

  // Word window, oldest slot in bits 1:0
  logic [63:0] window;

  // Symbol framing
  logic [5:0] frame_start;
  logic       frame_extracted;
  logic [4:0] previous_length;
  logic       wrap_slip_advance;
  logic       wrap_slip_retard;
  logic [3:0] counted_guard;
  logic [1:0] counted_credit;
  logic [5:0] shifted_start;
  logic       frame_complete;
  logic       frame_decide;
  logic [4:0] frame_length;
  logic [5:0] next_start;
  logic       slip_apply;
  logic [7:0] track_guard_mask;

  // Stage 0
  logic       stage0_dwell;
  logic       stage0_first;
  logic       stage0_last;
  logic [4:0] stage0_position;
  logic       stage0_extract;
  logic [2:0] stage0_select;
  logic [5:0] stage0_start;
  logic [4:0] stage0_length;
  logic [4:0] stage0_previous;

  // Stage 1
  logic             stage1_dwell;
  logic             stage1_first;
  logic             stage1_last;
  logic [4:0]       stage1_position;
  logic             stage1_extract;
  logic [35:0]      stage1_symbol;
  logic [10:0][3:0] guard_window;
  logic [19:0][3:0] guard_by_position;
  logic [7:0][1:0]  new_slots;
  logic [2:0]       pair01;
  logic [2:0]       pair12;
  logic [2:0]       pair23;
  logic [2:0]       pair34;
  logic [2:0]       pair45;
  logic [2:0]       pair56;
  logic [2:0]       pair67;
  logic [7:0]       stage1_guard_mask;
  logic [7:0][1:0]  stage1_slots;
  logic [3:0]       masked_guard;

  // Stage 2
  logic       stage2_dwell;
  logic       stage2_first;
  logic       stage2_last;
  logic [4:0] stage2_total;
  logic [3:0] stage2_track_guard;
  logic [1:0] stage2_edge_credit;
  logic [1:0] stage2_beside_credit;

  // Stage 3
  logic        dwell_end;
  logic [15:0] total_sum;
  logic [15:0] track_guard_sum;
  logic [16:0] guard_added;
  logic [2:0]  guard_removed;

  // Engines
  logic [HYPOTHESES-1:0]       engine_enable;
  logic [HYPOTHESES-1:0]       engine_clock;
  logic [HYPOTHESES-1:0][14:0] engine_guard;
  logic [15:0][14:0]           engine_guard_padded;

  // Lock decisions
  logic        force_search;
  logic        pass_reload;
  logic        lost_exit;
  logic        track_fail;
  logic        last_dwell;
  logic        pass_ok;
  logic        verify_ok;
  logic        verify_wait;
  logic        verify_extra;
  logic [4:0]  verify_base;
  logic        verify_counts_ok;
  logic        verify_leads_ok;
  logic        below_far;
  logic        above_far;
  logic signed [12:0] below_lead;
  logic signed [12:0] above_lead;
  logic        total_ok;
  logic        best_pass;
  logic        enter_track;
  logic        start_pass;
  logic        leaving_track;
  logic        stay_track;
  logic        word_in_dwell;
  logic [5:0]  offset_sum;
  logic [4:0]  engines_clamped;
  logic [8:0]  dwell_pairs;
  logic [4:0]  track_offset;
  logic [5:0]  candidate_sum;

  // Symbol decision
  logic [15:0][1:0] data_slots;
  logic [17:0][1:0] neighbour_slots;
  logic [15:0]      is_three;
  logic [15:0]      is_two;
  logic [15:0]      is_one;
  logic [15:0]      peak;
  logic [3:0]       nibble_any;
  logic [3:0][1:0]  nibble_low;
  logic [3:0]       decided_slot;
  logic [15:0]      first_three;
  logic [15:0]      first_two;
  logic [15:0]      first_one;
  logic [2:0]       offset_three;
  logic [2:0]       offset_two;
  logic [2:0]       offset_one;
  logic [15:0][2:0] neighbour_difference;
  logic [2:0]       measured_offset;

  assign state = lock_state;
  assign tracking = lock_state == TRACK;

  // Copy the configuration into the lane
  // The registers sit far from the lanes, so each lane keeps its own copy a cycle behind.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_enable <= 1'b1;
      lane_dwell <= DWELL_DEFAULT;
      lane_min_photons <= MIN_PHOTONS_DEFAULT;
      lane_engines <= 5'(HYPOTHESES);
    end else begin
      lane_enable <= enable;
      lane_dwell <= dwell;
      lane_min_photons <= min_photons;
      lane_engines <= engines;
    end
  end

  // Clamp the engine count
  always_comb begin
    if (lane_engines < 5'd4) begin
      engines_clamped = 5'd4;
    end else if (lane_engines > 5'(HYPOTHESES)) begin
      engines_clamped = 5'(HYPOTHESES);
    end else begin
      engines_clamped = lane_engines;
    end
  end

  // Dwell length in words is dwell * 5 / 2
  assign dwell_pairs = lane_dwell[9:1];

  // Stored dwell is even
  logic unused_dwell_bit;
  assign unused_dwell_bit = lane_dwell[0];

  // Advance the slot position by one word
  always_comb begin
    if (slot_position >= 5'd12) begin
      slot_position_next = slot_position - 5'd12;
    end else begin
      slot_position_next = slot_position + 5'd8;
    end
  end

  // Lock tests
  always_comb begin
    force_search = restart || !lane_enable || pass_reload;
    lost_exit = lock_state == LOST && word_valid;
    track_fail = lock_state == TRACK && dwell_end
                 && (total_sum < lane_min_photons
                     || (21'(track_guard_sum) << GUARD_RATIO_SHIFT) > 21'(total_sum));
    offset_sum = {1'b0, base_offset} + {1'b0, engines_used};
    pass_ok = best_valid && best_pass && total_ok;
    enter_track = !force_search && lock_state == VERIFY
                  && dwell_phase == DWELL_DECIDE && verify_ok;
    leaving_track = lock_state == TRACK && (force_search || track_fail);
    stay_track = lock_state == TRACK && !leaving_track;
    start_pass = force_search
                 || lost_exit
                 || (lock_state == SEARCH && dwell_phase == DWELL_DECIDE
                     && last_dwell && !pass_ok)
                 || (lock_state == VERIFY && dwell_phase == DWELL_DECIDE
                     && !verify_ok && !verify_wait);
    word_in_dwell = word_valid && !force_search
                    && (lock_state == TRACK
                        || ((lock_state == SEARCH || lock_state == VERIFY)
                            && dwell_phase == DWELL_RUN));
  end

  // Neighbours of the chosen offset in VERIFY
  always_comb begin
    verify_counts_ok = total_sum >= lane_min_photons
                       && (20'(engine_guard[1]) << GUARD_RATIO_SHIFT) <= 20'(total_sum);

    // Form the leads on the low 12 bits only
    // The ratio test holds only for a centre sum below 2048, and a neighbour
    // of 4096 or more then leads by far more than the margin.
    below_far = |engine_guard[0][14:12];
    above_far = |engine_guard[2][14:12];
    below_lead = $signed({1'b0, engine_guard[0][11:0]}) - $signed({1'b0, engine_guard[1][11:0]});
    above_lead = $signed({1'b0, engine_guard[2][11:0]}) - $signed({1'b0, engine_guard[1][11:0]});
    verify_leads_ok = (below_far || below_lead >= VERIFY_MARGIN)
                      && (above_far || above_lead >= VERIFY_MARGIN);
    if (best_offset == 5'd0) begin
      verify_base = 5'(SYMBOL - 1);
    end else begin
      verify_base = best_offset - 5'd1;
    end
  end

  // Register the dwell tests
  // The tests are read only at the end of a dwell, a cycle or more after
  // their inputs settle, so they are registered to keep them off the
  // lock state paths.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_dwell <= 1'b0;
      total_ok <= 1'b0;
      verify_ok <= 1'b0;
      verify_wait <= 1'b0;
    end else begin
      last_dwell <= offset_sum >= 6'(SYMBOL);
      total_ok <= total_sum >= lane_min_photons;
      verify_ok <= verify_counts_ok && verify_leads_ok;

      // A neighbour too close to judge earns one more dwell, not a new pass
      verify_wait <= !verify_extra && verify_counts_ok && !verify_leads_ok
                     && (below_far || below_lead > -VERIFY_MARGIN)
                     && (above_far || above_lead > -VERIFY_MARGIN);
    end
  end

  // Framing offset of the next word for a new track
  always_comb begin
    logic [4:0] next_position;
    next_position = word_valid ? slot_position_next : slot_position;
    if (base_offset >= next_position) begin
      track_offset = base_offset - next_position;
    end else begin
      track_offset = base_offset + 5'(SYMBOL) - next_position;
    end
  end

  // Lock state machine
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_state <= SEARCH;
      dwell_phase <= DWELL_RUN;
      engines_used <= 5'(HYPOTHESES);
      dwell_words <= '0;
      dwell_count <= '0;
      base_offset <= '0;
      scan_index <= '0;
      offset <= '0;
      verify_extra <= 1'b0;
      pass_reload <= 1'b1;
      track_start <= 1'b0;
      loss_event <= 1'b0;
    end else begin
      pass_reload <= 1'b0;
      track_start <= enter_track;
      loss_event <= lock_state == TRACK && (restart || (lane_enable && track_fail));

      if (start_pass) begin
        lock_state <= SEARCH;
        dwell_phase <= DWELL_RUN;
        engines_used <= engines_clamped;
        dwell_words <= {1'b0, dwell_pairs, 2'b00} + {3'b000, dwell_pairs};
        dwell_count <= '0;
        base_offset <= '0;
        scan_index <= '0;
        verify_extra <= 1'b0;
      end else begin
        case (lock_state)
          SEARCH, VERIFY: begin
            case (dwell_phase)
              DWELL_RUN: begin
                if (word_valid) begin
                  dwell_count <= dwell_count + 12'd1;
                  if (dwell_count + 12'd1 >= dwell_words) begin
                    dwell_phase <= DWELL_DRAIN;
                  end
                end
              end
              DWELL_DRAIN: begin
                if (dwell_end && lock_state == SEARCH) begin
                  dwell_phase <= DWELL_SCAN;
                  scan_index <= '0;
                end else if (dwell_end) begin
                  dwell_phase <= DWELL_SETTLE;
                end
              end
              DWELL_SCAN: begin
                scan_index <= scan_index + 4'd1;
                if (5'(scan_index) + 5'd1 >= engines_used) begin
                  dwell_phase <= DWELL_SETTLE;
                end
              end
              DWELL_SETTLE: begin
                dwell_phase <= DWELL_DECIDE;

                // Move the base to the chosen offset
                // A new track takes its framing from the base in the decide cycle.
                if (lock_state == VERIFY) begin
                  base_offset <= best_offset;
                end
              end
              default: begin
                dwell_phase <= DWELL_RUN;
                dwell_count <= '0;
                if (lock_state == VERIFY && verify_ok) begin
                  lock_state <= TRACK;
                  offset <= best_offset;
                end else if (lock_state == VERIFY) begin
                  base_offset <= verify_base;
                  verify_extra <= 1'b1;
                end else if (last_dwell) begin
                  lock_state <= VERIFY;
                  base_offset <= verify_base;
                end else begin
                  base_offset <= offset_sum[4:0];
                end
              end
            endcase
          end
          TRACK: begin
            if (track_fail) begin
              lock_state <= LOST;
            end else if (word_valid) begin
              if (dwell_count + 12'd1 >= dwell_words) begin
                dwell_count <= '0;
              end else begin
                dwell_count <= dwell_count + 12'd1;
              end
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // Scan engine results for the best offset
  assign engine_guard_padded = 240'(engine_guard);

  always_comb begin
    candidate_sum = {1'b0, base_offset} + {2'b00, scan_index};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
      candidate_guard <= '0;
      candidate_offset <= '0;
    end else begin
      candidate_valid <= lock_state == SEARCH && dwell_phase == DWELL_SCAN && !force_search;
      candidate_guard <= engine_guard_padded[scan_index];
      if (candidate_sum >= 6'(SYMBOL)) begin
        candidate_offset <= 5'(candidate_sum - 6'(SYMBOL));
      end else begin
        candidate_offset <= candidate_sum[4:0];
      end
    end
  end

  // Keep the smallest guard sum, lowest offset on a tie
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_valid <= 1'b0;
      best_guard <= '0;
      best_offset <= '0;
      best_pass <= 1'b0;
    end else if (start_pass) begin
      best_valid <= 1'b0;
    end else if (candidate_valid) begin
      if (!best_valid
          || candidate_guard < best_guard
          || (candidate_guard == best_guard && candidate_offset < best_offset)) begin
        best_valid <= 1'b1;
        best_guard <= candidate_guard;
        best_offset <= candidate_offset;
        best_pass <= (20'(candidate_guard) << GUARD_RATIO_SHIFT) <= 20'(total_sum);
      end
    end
  end

  // Track framing for the incoming word
  always_comb begin
    shifted_start = frame_start - 6'd8;
    frame_complete = !frame_extracted && shifted_start <= 6'd15;
    frame_decide = shifted_start <= 6'd13;
    slip_apply = frame_decide && (wrap_slip_advance || wrap_slip_retard);
    if (wrap_slip_advance && !wrap_slip_retard) begin
      frame_length = 5'd21;
    end else if (wrap_slip_retard && !wrap_slip_advance) begin
      frame_length = 5'd19;
    end else begin
      frame_length = 5'd20;
    end
    next_start = shifted_start + 6'(frame_length);
  end

  // Framing registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_start <= '0;
      frame_extracted <= 1'b0;
      previous_length <= 5'd20;
      slip_adv_event <= 1'b0;
      slip_ret_event <= 1'b0;
    end else begin
      slip_adv_event <= 1'b0;
      slip_ret_event <= 1'b0;
      if (enter_track) begin
        frame_start <= 6'd32 + 6'(track_offset);
        frame_extracted <= 1'b0;
        previous_length <= 5'd20;
      end else if (stay_track && word_valid) begin
        if (frame_decide) begin
          frame_start <= next_start;
          frame_extracted <= 1'b0;
          previous_length <= frame_length;
          slip_adv_event <= frame_decide && frame_length == 5'd21;
          slip_ret_event <= frame_decide && frame_length == 5'd19;
        end else begin
          frame_start <= shifted_start;
          frame_extracted <= frame_extracted || frame_complete;
        end
      end
    end
  end

  // Slot position and word window
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_position <= '0;
      window <= '0;
    end else if (word_valid) begin
      slot_position <= slot_position_next;
      window <= {word, window[63:16]};
    end
  end

  // Stage 0 word flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage0_dwell <= 1'b0;
      stage0_first <= 1'b0;
      stage0_last <= 1'b0;
      stage0_position <= '0;
      stage0_extract <= 1'b0;
      stage0_select <= '0;
      stage0_start <= '0;
      stage0_length <= '0;
      stage0_previous <= '0;
    end else begin
      stage0_dwell <= word_in_dwell;
      stage0_first <= dwell_count == 12'd0;
      stage0_last <= dwell_count + 12'd1 >= dwell_words;
      if (slot_position >= base_offset) begin
        stage0_position <= slot_position - base_offset;
      end else begin
        stage0_position <= slot_position + 5'(SYMBOL) - base_offset;
      end
      stage0_extract <= stay_track && word_valid && frame_complete;
      stage0_select <= shifted_start[2:0];
      stage0_start <= shifted_start;
      stage0_length <= frame_length;
      stage0_previous <= previous_length;
    end
  end

  // Split the new word into slots
  always_comb begin
    for (int j = 0; j < SLOTS_PER_WORD; j++) begin
      new_slots[j] = window[48 + 2 * j +: 2];
    end
    pair01 = 3'(new_slots[0]) + 3'(new_slots[1]);
    pair12 = 3'(new_slots[1]) + 3'(new_slots[2]);
    pair23 = 3'(new_slots[2]) + 3'(new_slots[3]);
    pair34 = 3'(new_slots[3]) + 3'(new_slots[4]);
    pair45 = 3'(new_slots[4]) + 3'(new_slots[5]);
    pair56 = 3'(new_slots[5]) + 3'(new_slots[6]);
    pair67 = 3'(new_slots[6]) + 3'(new_slots[7]);
  end

  // Mark guard slots of the new word
  always_comb begin
    for (int j = 0; j < SLOTS_PER_WORD; j++) begin
      logic [6:0] index;
      logic       current_guard;
      logic       previous_guard;
      index = 7'd24 + 7'(j);
      current_guard = index >= 7'(stage0_start) + 7'd16
                      && index < 7'(stage0_start) + 7'(stage0_length);
      previous_guard = index < 7'(stage0_start)
                       && index + 7'(stage0_previous) >= 7'(stage0_start) + 7'd16;
      track_guard_mask[j] = current_guard || previous_guard;
    end
  end

  // Add the guard slots of the word
  always_comb begin
    masked_guard = '0;
    for (int j = 0; j < SLOTS_PER_WORD; j++) begin
      if (stage1_guard_mask[j]) begin
        masked_guard = masked_guard + 4'(stage1_slots[j]);
      end
    end
  end

  // Stage 1 guard sums of the new word, by position of its first slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      guard_window <= '0;
    end else begin
      guard_window[0] <= 4'(new_slots[7]);
      guard_window[1] <= 4'(pair67);
      guard_window[2] <= 4'(pair67) + 4'(new_slots[5]);
      guard_window[3] <= 4'(pair45) + 4'(pair67);
      guard_window[4] <= 4'(pair34) + 4'(pair56);
      guard_window[5] <= 4'(pair23) + 4'(pair45);
      guard_window[6] <= 4'(pair12) + 4'(pair34);
      guard_window[7] <= 4'(pair01) + 4'(pair23);
      guard_window[8] <= 4'(pair01) + 4'(new_slots[2]);
      guard_window[9] <= 4'(pair01);
      guard_window[10] <= 4'(new_slots[0]);
    end
  end

  // Positions 0 to 8 put no guard slot in the word
  assign guard_by_position = {guard_window, 36'd0};

  // Stage 1 flags, track guard and symbol slots
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_dwell <= 1'b0;
      stage1_first <= 1'b0;
      stage1_last <= 1'b0;
      stage1_position <= '0;
      stage1_extract <= 1'b0;
      stage1_symbol <= '0;
      stage1_guard_mask <= '0;
      stage1_slots <= '0;
    end else begin
      stage1_dwell <= stage0_dwell;
      stage1_first <= stage0_first;
      stage1_last <= stage0_last;
      stage1_position <= stage0_position;
      stage1_extract <= stage0_extract && stay_track;
      stage1_symbol <= window[14 + 2 * stage0_select +: 36];
      stage1_guard_mask <= track_guard_mask;
      stage1_slots <= new_slots;
    end
  end

  // Stage 2 word total
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_dwell <= 1'b0;
      stage2_first <= 1'b0;
      stage2_last <= 1'b0;
      stage2_total <= '0;
      stage2_track_guard <= '0;
    end else begin
      stage2_dwell <= stage1_dwell;
      stage2_first <= stage1_first;
      stage2_last <= stage1_last;
      stage2_total <= 5'(guard_by_position[16]) + 5'(guard_by_position[12]);
      stage2_track_guard <= masked_guard;
    end
  end

  // Take the credited light out of the word's guard count
  always_comb begin
    guard_added = (stage2_first ? 17'd0 : 17'(track_guard_sum)) + 17'(counted_guard);
    guard_removed = 3'(counted_credit) + 3'(stage2_beside_credit);
  end

  // Stage 3 dwell sums
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dwell_end <= 1'b0;
      total_sum <= '0;
      track_guard_sum <= '0;
    end else begin
      dwell_end <= stage2_dwell && stage2_last;
      if (stage2_dwell && stage2_first) begin
        total_sum <= 16'(stage2_total);
      end else if (stage2_dwell) begin
        total_sum <= total_sum + 16'(stage2_total);
      end
      if (stage2_dwell) begin
        track_guard_sum <= guard_added < 17'(guard_removed) ? 16'd0 : 16'(guard_added - 17'(guard_removed));
      end
    end
  end

  // Hypothesis engines
  for (genvar e = 0; e < HYPOTHESES; e++) begin : g_engine
    assign engine_enable[e] = lane_enable
                              && ((lock_state == SEARCH && 5'(e) < engines_used)
                                  || (lock_state == VERIFY && e < 3));

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (engine_enable[e]),
      .test_enable (scan_en),
      .gclk        (engine_clock[e])
    );

    phase_hypothesis #(
      .INDEX (e)
    ) u_engine (
      .clk               (engine_clock[e]),
      .rst_n             (rst_n),
      .valid             (stage1_dwell),
      .first             (stage1_first),
      .position          (stage1_position),
      .guard_by_position (guard_by_position),
      .guard_sum         (engine_guard[e])
    );
  end

  // Decide the symbol slot
  always_comb begin
    for (int k = 0; k < DATA_SLOTS; k++) begin
      data_slots[k] = stage1_symbol[2 + 2 * k +: 2];
      is_three[k] = data_slots[k] == 2'd3;
      is_two[k] = data_slots[k] == 2'd2;
      is_one[k] = data_slots[k] == 2'd1;
    end
    for (int k = 0; k < 18; k++) begin
      neighbour_slots[k] = stage1_symbol[2 * k +: 2];
    end
    if (|is_three) begin
      peak = is_three;
    end else if (|is_two) begin
      peak = is_two;
    end else begin
      peak = is_one;
    end
    for (int n = 0; n < 4; n++) begin
      nibble_any[n] = |peak[4 * n +: 4];
      if (peak[4 * n]) begin
        nibble_low[n] = 2'd0;
      end else if (peak[4 * n + 1]) begin
        nibble_low[n] = 2'd1;
      end else if (peak[4 * n + 2]) begin
        nibble_low[n] = 2'd2;
      end else begin
        nibble_low[n] = 2'd3;
      end
    end
    if (nibble_any[0]) begin
      decided_slot = {2'd0, nibble_low[0]};
    end else if (nibble_any[1]) begin
      decided_slot = {2'd1, nibble_low[1]};
    end else if (nibble_any[2]) begin
      decided_slot = {2'd2, nibble_low[2]};
    end else if (nibble_any[3]) begin
      decided_slot = {2'd3, nibble_low[3]};
    end else begin
      decided_slot = 4'd0;
    end
  end

  // Measure the offset at every slot
  // The difference is formed for all sixteen slots and picked by the first
  // slot of each count, so the select does not wait for the slot index.
  always_comb begin
    for (int k = 0; k < DATA_SLOTS; k++) begin
      neighbour_difference[k] = {1'b0, neighbour_slots[k + 2]} - {1'b0, neighbour_slots[k]};
    end
    for (int k = 0; k < DATA_SLOTS; k++) begin
      first_three[k] = is_three[k] && !(|(is_three & 16'((1 << k) - 1)));
      first_two[k] = is_two[k] && !(|(is_two & 16'((1 << k) - 1)));
      first_one[k] = is_one[k] && !(|(is_one & 16'((1 << k) - 1)));
    end
    offset_three = '0;
    offset_two = '0;
    offset_one = '0;
    for (int k = 0; k < DATA_SLOTS; k++) begin
      offset_three = offset_three | ({3{first_three[k]}} & neighbour_difference[k]);
      offset_two = offset_two | ({3{first_two[k]}} & neighbour_difference[k]);
      offset_one = offset_one | ({3{first_one[k]}} & neighbour_difference[k]);
    end
    if (|is_three) begin
      measured_offset = offset_three;
    end else if (|is_two) begin
      measured_offset = offset_two;
    end else if (|is_one) begin
      measured_offset = offset_one;
    end else begin
      measured_offset = neighbour_difference[0];
    end
  end

  // Framing at a slip
  // A slip of the lane moves the framing of the symbols after it by a slot,
  // and a wrap of the transmitter moves their pulses by a slot. The lane
  // frames each symbol for delivery by the difference of the two, so the
  // symbols between a slip and its wrap are framed from the wrap and not
  // from the slip. The wrap is found where the measured offset turns from
  // positive to negative (advance) or back (retard) without passing through
  // the dead zone. The live symbol still feeds the loop.
  typedef enum logic [2:0] {
    ZONE_NONE,
    ZONE_ARM_ADVANCE,
    ZONE_ARM_RETARD,
    ZONE_POST_ADVANCE,
    ZONE_POST_RETARD
  } zone_t;

  logic             stage1_advanced;
  logic             stage1_retarded;
  zone_t            zone;
  zone_t            zone_next;
  logic [1:0]       shift;
  logic [1:0]       shift_next;
  logic [1:0]       tentative;
  logic [1:0]       tentative_next;
  logic             tentative_sign;
  logic             tentative_sign_next;
  logic             sign_once;
  logic             sign_once_next;
  logic [1:0]       arm_count;
  logic [1:0]       arm_count_next;
  logic             arm_negative;
  logic [1:0]       peak_count;
  logic             edge_valid;
  logic             dead_zone;
  logic             offset_positive;
  logic             offset_negative;
  logic             offset_zero;
  logic             pulse_before;
  logic             pulse_after;
  logic [1:0]       peak_before;
  logic [1:0]       peak_after;
  logic             unjudged;
  logic [1:0]       edge_credit;
  logic             beside_retard;
  logic [31:0]      framed_word;
  logic [15:0][1:0] framed_slots;
  logic [15:0]      framed_three;
  logic [15:0]      framed_two;
  logic [15:0]      framed_one;
  logic [15:0]      framed_peak;
  logic [15:0]      first_peak;
  logic             edge_advance;
  logic             edge_retard;
  logic             wrap_taken_back;

  // Carry the slip of the previous symbol beside the symbol slots
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_advanced <= 1'b0;
      stage1_retarded <= 1'b0;
    end else begin
      stage1_advanced <= stage0_previous == 5'd21;
      stage1_retarded <= stage0_previous == 5'd19;
    end
  end

  // Classify the live symbol
  always_comb begin
    if (|is_three) begin
      peak_count = 2'd3;
    end else if (|is_two) begin
      peak_count = 2'd2;
    end else if (|is_one) begin
      peak_count = 2'd1;
    end else begin
      peak_count = 2'd0;
    end
    pulse_before = neighbour_slots[0] > peak_count;
    pulse_after = stage1_symbol[35:34] > peak_count;
    offset_zero = measured_offset == 3'd0;
    offset_positive = !measured_offset[2] && !offset_zero;
    offset_negative = measured_offset[2];
    if (|is_three) begin
      first_peak = first_three;
    end else if (|is_two) begin
      first_peak = first_two;
    end else begin
      first_peak = first_one;
    end

    // Pick the slots beside the decided slot
    peak_before = '0;
    peak_after = '0;
    for (int k = 0; k < DATA_SLOTS; k++) begin
      peak_before = peak_before | ({2{first_peak[k]}} & neighbour_slots[k]);
      peak_after = peak_after | ({2{first_peak[k]}} & neighbour_slots[k + 2]);
    end

    // Leave unjudged a pulse that one background photon can disturb
    // A photon beside the pulse can tie it, or stand opposite its own
    // neighbour photon so that m reads 0, and such a symbol tells nothing
    // of the phase.
    unjudged = peak_before == peak_count || peak_after == peak_count || (offset_zero && peak_before != 2'd0);
    edge_valid = peak_count != 2'd0 && !pulse_before && !pulse_after && !unjudged;
    dead_zone = edge_valid && offset_zero && |first_peak[13:2];

    // Credit the neighbour photon of a decided edge pulse in a guard slot
    if (peak_count != 2'd0 && first_peak[15] && stage1_symbol[35:34] < peak_count) begin
      edge_credit = stage1_symbol[35:34];
    end else if (peak_count != 2'd0 && first_peak[0] && neighbour_slots[0] < peak_count) begin
      edge_credit = neighbour_slots[0];
    end else begin
      edge_credit = 2'd0;
    end
  end

  // Find the wrap and the framing shift of the symbol
  // The shift is +1 when the lane frames a slot later than the transmitter
  // and -1 when a slot earlier. A zone counts only after three symbols of
  // one sign, so that a background photon beside a pulse does not arm it. A
  // wrap found on an edge pulse (m = 0 in the first or last slot) is
  // tentative. A symbol of either sign, or a pulse beside the data slots on
  // the side that the wrap moves the last pulse to, confirms it, and any
  // symbol of m = 0 takes it back. A wrap seen by the sign of m alone is
  // tentative too, since a background photon beside a pulse of the dead zone
  // gives it a sign. The second judged symbol of that sign after it, or a
  // pulse beside, confirms it, since a background photon can give the first
  // one its sign too, and any other symbol judged takes it back. An edge
  // pulse in the slot that a wrap leaves the pulses in takes it back as well:
  // a pulse more than a quarter slot off centre shows its neighbour photon,
  // so one of m = 0 has not wrapped. No edge pulse wraps against the sign of
  // the host's rate at the loop, and after a wrap an edge pulse that the
  // rate's sign agrees with is a tentative wrap back.
  always_comb begin
    logic signed [2:0] base;
    logic signed [2:0] moved;
    logic              wrap_advance;
    logic              wrap_retard;
    logic              edge_pulse;
    logic              sign_wrap;
    logic              side_confirm;
    logic              sign_before;
    logic              sign_same;
    logic              sign_confirm;

    base = 3'($signed(shift)) + (stage1_advanced ? 3'sd1 : 3'sd0) - (stage1_retarded ? 3'sd1 : 3'sd0);
    zone_next = zone;
    tentative_next = tentative;
    tentative_sign_next = tentative_sign;
    sign_once_next = sign_once;
    arm_count_next = arm_count;
    wrap_taken_back = 1'b0;

    // Settle a tentative wrap
    side_confirm = tentative == 2'd1 ? pulse_after : pulse_before;
    // A symbol of the sign before a wrap seen by the sign would be a turn at
    // once, so it takes the wrap back like a pulse of m = 0 does
    sign_before = edge_valid && !offset_zero && (offset_positive == (tentative == 2'd1));
    sign_same = edge_valid && !offset_zero && !sign_before;
    sign_confirm = sign_same || side_confirm;
    if (tentative != 2'd0) begin
      if (tentative_sign ? !sign_confirm && edge_valid : edge_valid && offset_zero) begin
        base = base + 3'($signed(tentative));
        wrap_taken_back = 1'b1;
        // A symbol of the sign before a wrap by the sign shows the pulses
        // still on that side, so the finder stays armed for the same wrap
        if (tentative_sign && sign_before) begin
          zone_next = tentative == 2'd1 ? ZONE_ARM_ADVANCE : ZONE_ARM_RETARD;
        end else begin
          zone_next = ZONE_NONE;
        end
        tentative_next = 2'd0;
        tentative_sign_next = 1'b0;
        sign_once_next = 1'b0;
      end else if (tentative_sign && sign_same && !side_confirm && !sign_once) begin
        sign_once_next = 1'b1;
      end else if (tentative_sign ? sign_confirm : (edge_valid && !offset_zero) || side_confirm) begin
        tentative_next = 2'd0;
        tentative_sign_next = 1'b0;
        sign_once_next = 1'b0;
      end
    end

    // Edge pulses of a wrap each way from the base
    edge_advance = edge_valid && offset_zero && (base == 3'sd1 ? first_peak[0] : base == 3'sd0 && first_peak[1]);
    edge_retard = edge_valid && offset_zero && (base == -3'sd1 ? first_peak[15] : base == 3'sd0 && first_peak[14]);

    wrap_advance = 1'b0;
    wrap_retard = 1'b0;
    edge_pulse = 1'b0;
    sign_wrap = 1'b0;
    beside_retard = 1'b0;
    case (zone_next)
      ZONE_ARM_ADVANCE: begin
        if (base == 3'sd1 && pulse_before) begin
        end else if (base == 3'sd0 && pulse_after) begin
          wrap_advance = 1'b1;
        end else if (edge_valid && offset_negative) begin
          wrap_advance = 1'b1;
          sign_wrap = 1'b1;
        end else if (edge_advance && !rate_down) begin
          wrap_advance = 1'b1;
          edge_pulse = 1'b1;
        end
      end
      ZONE_ARM_RETARD: begin
        if (base == -3'sd1 && pulse_after) begin
        end else if (base == 3'sd0 && pulse_before) begin
          wrap_retard = 1'b1;
          beside_retard = 1'b1;
        end else if (edge_valid && offset_positive) begin
          wrap_retard = 1'b1;
          sign_wrap = 1'b1;
        end else if (edge_retard && !rate_up) begin
          wrap_retard = 1'b1;
          edge_pulse = 1'b1;
        end
      end
      // After a wrap a pulse beside the data slots turns it back, as it
      // finds a wrap before one
      ZONE_POST_ADVANCE: begin
        wrap_retard = (base == 3'sd0 && pulse_before) || (edge_valid && offset_positive) || (edge_retard && rate_down);
        edge_pulse = edge_retard && rate_down;
        sign_wrap = edge_valid && offset_positive;
        beside_retard = base == 3'sd0 && pulse_before;
      end
      ZONE_POST_RETARD: begin
        wrap_advance = (base == 3'sd0 && pulse_after) || (edge_valid && offset_negative) || (edge_advance && rate_up);
        edge_pulse = edge_advance && rate_up;
        sign_wrap = edge_valid && offset_negative;
      end
      default: begin
      end
    endcase

    moved = base;
    if (wrap_advance) begin
      moved = base - 3'sd1;
      zone_next = ZONE_POST_ADVANCE;
      tentative_next = edge_pulse || sign_wrap ? 2'd1 : 2'd0;
      tentative_sign_next = sign_wrap;
      sign_once_next = 1'b0;
    end else if (wrap_retard) begin
      moved = base + 3'sd1;
      zone_next = ZONE_POST_RETARD;
      tentative_next = edge_pulse || sign_wrap ? 2'b11 : 2'd0;
      tentative_sign_next = sign_wrap;
      sign_once_next = 1'b0;
    end else if (edge_valid) begin
      if ((offset_positive || offset_negative) && zone_next == ZONE_NONE) begin
        if (arm_count != 2'd0 && arm_negative != offset_negative) begin
          arm_count_next = 2'd1;
        end else begin
          arm_count_next = arm_count + 2'd1;
        end
        if (arm_count_next == 2'd3) begin
          zone_next = offset_negative ? ZONE_ARM_RETARD : ZONE_ARM_ADVANCE;
          arm_count_next = 2'd0;
        end
      end else if (dead_zone) begin
        zone_next = ZONE_NONE;
        arm_count_next = 2'd0;
      end
    end

    // Hold the shift within one slot each way
    if (moved > 3'sd1) begin
      shift_next = 2'b01;
    end else if (moved < -3'sd1) begin
      shift_next = 2'b11;
    end else begin
      shift_next = moved[1:0];
    end
  end

  // Framing state, cleared outside TRACK
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      zone <= ZONE_NONE;
      shift <= '0;
      tentative <= '0;
      tentative_sign <= 1'b0;
      sign_once <= 1'b0;
      arm_count <= '0;
      arm_negative <= 1'b0;
    end else if (!stay_track) begin
      zone <= ZONE_NONE;
      shift <= '0;
      tentative <= '0;
      tentative_sign <= 1'b0;
      sign_once <= 1'b0;
      arm_count <= '0;
      arm_negative <= 1'b0;
    end else if (stage1_extract) begin
      zone <= zone_next;
      shift <= shift_next;
      tentative <= tentative_next;
      tentative_sign <= tentative_sign_next;
      sign_once <= sign_once_next;
      arm_count <= arm_count_next;
      if (edge_valid && (offset_positive || offset_negative)) begin
        arm_negative <= offset_negative;
      end
    end
  end

  // Slip the live framing toward the wrap that the finder saw
  // A framing shift other than 0 is a wrap of the transmitter that the live
  // framing has not followed. No request is made while the shift can still
  // be taken back, or while a slip decided in one of the last two symbol
  // decisions has not yet reached the finder, because that slip already
  // clears the shift. previous_length only holds 19, 20 or 21.
  assign wrap_slip_advance = shift == 2'b11 && tentative == 2'd0
                             && previous_length[2] && !previous_length[0]
                             && !stage1_advanced && !stage1_retarded;
  assign wrap_slip_retard = shift == 2'b01 && tentative == 2'd0
                            && previous_length[2] && !previous_length[0]
                            && !stage1_advanced && !stage1_retarded;

  // Leave out the guard slots of symbols that the live framing puts a slot off
  // The shift is set in the cycle in which the word's guard count reaches
  // stage 2, so it marks the symbol that the finder has just judged too.
  assign counted_guard = shift == 2'b00 ? stage2_track_guard : 4'd0;
  assign counted_credit = shift == 2'b00 ? stage2_edge_credit : 2'd0;

  // Keep one symbol until the next one has been judged
  // The next symbol can take back the wrap that was tentative when the kept
  // symbol was framed, which moves the kept symbol by a slot. The loop takes
  // its error from the live symbol, ahead of the keep.
  logic              symbol_strobe;
  logic              keep_clock;
  logic [35:0]       keep_symbol;
  logic [1:0]        keep_shift;
  logic              keep_valid;
  logic signed [2:0] keep_moved;
  logic [1:0]        keep_settled;

  assign symbol_strobe = stage1_extract && stay_track;

  // Register the light to credit beside the word's guard count
  // A decided edge pulse puts its neighbour photon in the guard slot beside
  // it, and a retard wrap found from a pulse in the slot before data slot 0
  // puts that pulse there while the live framing is still a slot late. That
  // slot is in an earlier word, counted while the shift was 0, so its
  // credit is not held back by the shift.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_edge_credit <= '0;
      stage2_beside_credit <= '0;
    end else begin
      stage2_edge_credit <= symbol_strobe ? edge_credit : 2'd0;
      stage2_beside_credit <= symbol_strobe && beside_retard ? neighbour_slots[0] : 2'd0;
    end
  end

  // Write the kept symbol on the symbol strobe only
  clock_gate u_keep_gate (
    .clk         (clk),
    .enable      (symbol_strobe),
    .test_enable (scan_en),
    .gclk        (keep_clock)
  );

  always_ff @(posedge keep_clock) begin
    keep_symbol <= stage1_symbol;
  end

  always_ff @(posedge keep_clock or negedge rst_n) begin
    if (!rst_n) begin
      keep_shift <= '0;
    end else begin
      keep_shift <= shift_next;
    end
  end

  // Drop the kept symbol of a lane that leaves TRACK
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      keep_valid <= 1'b0;
    end else if (!stay_track) begin
      keep_valid <= 1'b0;
    end else if (symbol_strobe) begin
      keep_valid <= 1'b1;
    end
  end

  // Settle the shift of the kept symbol
  // The tentative register still holds the wrap that was open when the
  // kept symbol was framed, so a wrap taken back now is that wrap.
  always_comb begin
    keep_moved = 3'($signed(keep_shift));
    if (wrap_taken_back) begin
      keep_moved = keep_moved + 3'($signed(tentative));
    end
    if (keep_moved > 3'sd1) begin
      keep_settled = 2'b01;
    end else if (keep_moved < -3'sd1) begin
      keep_settled = 2'b11;
    end else begin
      keep_settled = keep_moved[1:0];
    end
  end

  // Frame the kept symbol
  always_comb begin
    case (keep_settled)
      2'b01: framed_word = keep_symbol[31:0];
      2'b11: framed_word = keep_symbol[35:4];
      default: framed_word = keep_symbol[33:2];
    endcase
  end

  // Symbol outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err_valid <= 1'b0;
      err_offset <= '0;
      sym_valid <= 1'b0;
    end else begin
      err_valid <= symbol_strobe;
      err_offset <= measured_offset;
      sym_valid <= symbol_strobe && keep_valid;
    end
  end

  // Deliver the settled word on the symbol strobe only
  always_ff @(posedge keep_clock or negedge rst_n) begin
    if (!rst_n) begin
      sym_data <= '0;
    end else begin
      sym_data <= framed_word;
    end
  end

  // Decide the slot of the delivered word
  // The slot is formed from the registered word, since the framing shift
  // comes late in the cycle, and marker_detect registers it.
  always_comb begin
    framed_slots = sym_data;
    for (int k = 0; k < DATA_SLOTS; k++) begin
      framed_three[k] = framed_slots[k] == 2'd3;
      framed_two[k] = framed_slots[k] == 2'd2;
      framed_one[k] = framed_slots[k] == 2'd1;
    end
    if (|framed_three) begin
      framed_peak = framed_three;
    end else if (|framed_two) begin
      framed_peak = framed_two;
    end else begin
      framed_peak = framed_one;
    end
    sym_slot = 4'd0;
    for (int k = DATA_SLOTS - 1; k >= 0; k--) begin
      if (framed_peak[k]) begin
        sym_slot = 4'(k);
      end
    end
  end

  // Stamp each symbol with the pop of the word that completes it
  // The stamps feed only the latency assertion, so synthesis drops them. The
  // gaps between a symbol's words are the front end's, and a lane cycle
  // without a word would count as the design's own from an earlier stamp.
  logic [7:0] cycle_count;
  logic [7:0] word_stamp;
  logic [7:0] stage1_stamp;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= '0;
      word_stamp <= '0;
      stage1_stamp <= '0;
      err_stamp <= '0;
    end else begin
      cycle_count <= cycle_count + 8'd1;
      if (word_valid) begin
        word_stamp <= cycle_count;
      end
      stage1_stamp <= word_stamp;
      err_stamp <= stage1_stamp;
    end
  end

  // Hold the verify sums for two cycles before the decision
  // The constraints give the paths from the engine sums and the dwell total to the verify tests
  // two cycles, since the sums are final when the dwell's end is flagged, two cycles before the
  // decision reads the tests.
  logic [2:0][14:0] verify_guard_previous;
  logic [2:0][14:0] verify_guard_before;
  logic [15:0]      verify_total_previous;
  logic [15:0]      verify_total_before;

  always_ff @(posedge clk) begin
    verify_guard_previous <= engine_guard[2:0];
    verify_guard_before <= verify_guard_previous;
    verify_total_previous <= total_sum;
    verify_total_before <= verify_total_previous;
  end

  always @(posedge clk) begin
    if (rst_n && lock_state == VERIFY && dwell_phase == DWELL_DECIDE) begin
      assert (verify_guard_previous == engine_guard[2:0] && verify_guard_before == engine_guard[2:0]
              && verify_total_previous == total_sum && verify_total_before == total_sum)
        else $error("slot_sync: verify sums changed in the two cycles before the decision");
    end
  end

  // Framing stays ahead of the window
  always @(posedge clk) begin
    if (lock_state == TRACK && word_valid) begin
      assert (frame_start >= 6'd14)
        else $error("slot_sync: symbol start %0d behind the window", frame_start);
    end
  end

endmodule
