// Lane skew estimator

module skew_estimator
  import ppmrx_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Lane state
  input  logic [LANES-1:0]      lane_tracking,
  input  logic [LANES-1:0]      aligned,
  input  logic [LANES-1:0]      marker_valid,
  input  logic [LANES-1:0]      marker_due,
  input  logic [LANES-1:0]      marker_old,
  input  logic [LANES-1:0][7:0] marker_age,
  input  logic [LANES-1:0]      place_known,
  input  logic [LANES-1:0]      place_behind,
  input  logic [LANES-1:0]      frame_match,
  input  logic [LANES-1:0]      marker_settling,
  input  logic [LANES-1:0]      silent,
  input  logic [LANES-1:0]      ready,
  input  logic [LANES-1:0]      stall_full,
  input  logic [LANES-1:0]      changing,
  input  logic [LANES-1:0][7:0] marker_distance,
  input  logic [LANES-1:0][8:0] surplus,
  input  logic [LANES-1:0][1:0] write_age,
  input  logic [15:0]           marker_period,

  // Bank state
  input  logic                  bank_full,

  // Lane commands
  output logic                  read,
  output logic [LANES-1:0]      align,
  output logic                  align_initial,
  output logic [LANES-1:0]      realign,
  output logic [7:0]            align_distance,
  output logic [7:0]            align_age,
  output logic                  rebase,
  output logic [8:0]            base_surplus,
  output logic [1:0]            base_age,
  output logic [LANES-1:0]      evict,

  // Groups for assembly
  output logic                  group_issue,
  output logic                  group_marker,

  // Status
  output logic                  realign_event,
  output logic                  group_drop_event
);

  // Cycles for the distance pipeline to follow a change
  localparam int SETTLE = 5;

  typedef enum logic [1:0] {
    IDLE = 2'd0,
    HOLD = 2'd1,
    CLAMP = 2'd2
  } control_state_t;

  control_state_t state;
  logic [2:0]     stable_count;

  logic                  any_aligned;
  logic [LANES-1:0]      member;
  logic [LANES-1:0]      due;
  logic [LANES-1:0]      candidate;
  logic                  complete;
  logic                  mismatch;
  logic                  initial_request;
  logic                  rejoin_request;
  logic                  request;
  logic                  settled;
  logic                  apply;
  logic                  group_ready;
  logic                  drop;
  logic                  rebase_due;
  logic [LANES-1:0]      returning;
  logic [LANES-1:0]      held;
  logic [15:0]           frame_left;
  logic                  frame_last;
  logic                  frame_due;
  logic                  read_ready;
  logic                  stray_hold;
  logic [LANES-1:0]      stray_evict;
  logic [LANES-1:0]      waiting;
  logic                  wait_in_range;
  logic                  marker_wait;
  logic [LANES-1:0]      settling;
  logic [7:0]            youngest_age;
  logic                  age_order;

  logic [LANES-1:0][7:0]       distance;
  logic [LANES-1:0][LANES-1:0] distance_equal;
  logic [LANES-1:0][LANES-1:0] distance_greater;
  logic [LANES-1:0]            voter;
  logic [7:0]                  reference_distance;
  logic [LANES-1:0][2:0]       votes;
  logic [LANES-1:0]            winner;
  logic [7:0]                  common_distance;
  logic [LANES-1:0]            realign_mask;
  logic [7:0]                  winner_distance;
  logic [LANES-1:0]            winner_mask;
  logic [LANES-1:0][10:0]      progress;
  logic [LANES-1:0]            slowest;
  logic [10:0]                 progress_slowest;

  // Classify lanes
  // A lane with a kept place joins only the aligned lanes' marker of its own frame.
  assign any_aligned = |aligned;
  assign member = aligned & marker_valid;
  assign due = aligned & marker_due;
  assign candidate = lane_tracking & marker_valid & ~aligned & (~place_known | frame_match);
  assign waiting = returning & lane_tracking & ~aligned & ~marker_valid & place_behind;
  assign complete = (aligned & ~marker_valid) == '0;

  // Check markers before a read
  // The markers are compared once every aligned lane's marker has arrived, or once the hold
  // for them has ended.
  assign mismatch = (|due) && ((member & ~marker_due) != '0) && (complete || !wait_in_range);

  // Request alignment changes
  assign initial_request = !any_aligned && (|candidate) && (((lane_tracking & ~marker_valid) == '0) || (|(candidate & marker_old)));
  assign rejoin_request = any_aligned && (|member) && (|candidate);
  assign request = mismatch || initial_request || rejoin_request;

  // Wait for the distance pipeline
  assign settled = (stable_count == 3'(SETTLE)) && !(|changing);
  assign apply = (state == HOLD) && request && settled;

  // Hold a marker group for late markers
  // The group waits for every aligned lane's marker and for a returning lane whose place is
  // behind the reads, until a marker is RANGE_LIMIT - MARKER_LENGTH symbols old or a lane
  // reaches the stall limit.
  assign marker_wait = (|due) && ((|waiting) || !complete) && wait_in_range;

  // Count the groups of the aligned lanes' frame
  // The count restarts at each marker group, so the next markers come due at the
  // MARKER_PERIOD-th group after it. A frame whose markers every aligned lane missed
  // restarts it too. The flags for 1 and 0 groups left are kept in step to leave no
  // compare on the read path.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_left <= '0;
      frame_last <= 1'b0;
      frame_due <= 1'b0;
    end else if (read) begin
      if (group_marker || frame_due) begin
        frame_left <= marker_period - 16'd1;
        frame_last <= 1'b0;
        frame_due <= 1'b0;
      end else begin
        frame_left <= frame_left - 16'd1;
        frame_last <= frame_left == 16'd2;
        frame_due <= frame_last;
      end
    end
  end

  // Judge the markers of a hold that ran out
  // Markers that came due at the frame's group are on time, and the lanes without one have
  // missed theirs. Markers due at any other group are off their frame: their lanes lost or
  // gained more symbols than the hold can take back, and the other lanes' markers can no
  // longer be measured within the range, so these lanes leave instead of the read.
  assign stray_hold = (|due) && !complete && !wait_in_range && !frame_due;

  // Take stray lanes out a cycle later
  // The eviction is registered to keep the read decision off the lanes' leave logic. The hold
  // stands until the lanes have left, since their markers stay due meanwhile.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stray_evict <= '0;
    end else begin
      stray_evict <= due & {LANES{read_ready && stray_hold}};
    end
  end

  // Evict a silent lane at a stall, or stray lanes
  // A lane whose front end withholds its words paces the reads, so the other lanes fill up.
  // Once one of them reaches the stall limit the silent lane leaves instead of them.
  assign evict = (aligned & silent & {LANES{|stall_full}}) | (aligned & stray_evict);

  // Hold reads while a new marker's frame is predicted
  // A lane out of the groups with a kept place learns whether its new marker matches two cycles
  // after the marker is written. Reads wait for it, so that the aligned lanes' marker of that
  // frame is still pending when the match arrives.
  assign settling = marker_settling & lane_tracking & ~aligned & place_known;

  // Read a group in lockstep
  // While the banks are full a read is a drop, taken only when a lane reaches the stall limit.
  assign group_ready = any_aligned && ((aligned & ~ready) == '0);
  assign read_ready = (state == IDLE) && !request && !rebase && !(|settling) && group_ready && (!bank_full || (|stall_full));
  assign read = read_ready && !marker_wait && !stray_hold;
  assign drop = read && bank_full;
  assign group_issue = read && !bank_full;
  assign group_marker = read && (|due);

  // Sequence alignment changes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (request) begin
            state <= HOLD;
          end
        end
        HOLD: begin
          if (!request) begin
            state <= IDLE;
          end else if (apply) begin
            state <= CLAMP;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Test the range for a hold a cycle ahead
  // The test is registered to keep it off the read path, so a hold ends one cycle late.
  // Without a mismatch every aligned lane's pending marker is due, so the age test needs
  // no due term.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_in_range <= 1'b0;
    end else begin
      wait_in_range <= !(|(aligned & marker_old)) && !(|stall_full);
    end
  end

  // Note the lanes that a marker group waits for
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= '0;
    end else if (read) begin
      held <= '0;
    end else if (read_ready && marker_wait) begin
      held <= held | waiting;
    end
  end

  // Mark lanes out of TRACK or out of the groups
  // The mark is cleared by a join attempt, or by the read of a marker group that waited for
  // the lane, so a returning lane holds one marker group at most. A group that could not wait,
  // such as the first one after an alignment by the age rule, leaves the mark.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      returning <= '0;
    end else begin
      for (int i = 0; i < LANES; i++) begin
        if (!lane_tracking[i] || aligned[i]) begin
          returning[i] <= 1'b1;
        end else if (align[i] || (group_marker && held[i])) begin
          returning[i] <= 1'b0;
        end
      end
    end
  end

  // Find the youngest marker of an initial alignment
  always_comb begin
    youngest_age = 8'hff;
    for (int i = 0; i < LANES; i++) begin
      if (candidate[i] && (marker_age[i] < youngest_age)) begin
        youngest_age = marker_age[i];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      align_age <= '0;
    end else begin
      align_age <= youngest_age;
    end
  end

  // Count quiet cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stable_count <= '0;
    end else if ((|changing) || read || apply) begin
      stable_count <= '0;
    end else if (stable_count != 3'(SETTLE)) begin
      stable_count <= stable_count + 3'd1;
    end
  end

  // Compare marker distances
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      distance <= '0;
      distance_equal <= '0;
      distance_greater <= '0;
      voter <= '0;
      reference_distance <= '0;
    end else begin
      distance <= marker_distance;
      voter <= member;
      for (int i = 0; i < LANES; i++) begin
        for (int j = 0; j < LANES; j++) begin
          distance_equal[i][j] <= (marker_distance[i] == marker_distance[j]);
          distance_greater[i][j] <= (marker_distance[i] > marker_distance[j]);
        end
      end
      reference_distance <= marker_distance[0];
      for (int i = LANES - 1; i >= 0; i--) begin
        if (member[i]) begin
          reference_distance <= marker_distance[i];
        end
      end
    end
  end

  // Count votes per distance
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      votes[i] = '0;
      for (int j = 0; j < LANES; j++) begin
        votes[i] = votes[i] + {2'd0, voter[j] && distance_equal[i][j]};
      end
    end
  end

  // Pick the most common distance, the larger on a tie
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      winner[i] = voter[i];
      for (int j = 0; j < LANES; j++) begin
        if ((j != i) && voter[j]) begin
          if ((votes[j] > votes[i]) || ((votes[j] == votes[i]) && distance_greater[j][i])) begin
            winner[i] = 1'b0;
          end
        end
      end
    end
  end

  always_comb begin
    winner_distance = distance[0];
    winner_mask = distance_equal[0];
    for (int i = LANES - 1; i >= 0; i--) begin
      if (winner[i]) begin
        winner_distance = distance[i];
        winner_mask = distance_equal[i];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      common_distance <= '0;
      realign_mask <= '0;
    end else begin
      common_distance <= winner_distance;
      realign_mask <= voter & ~winner_mask;
    end
  end

  // Select the distance for the next change
  // The lanes are frozen while the change waits, so the registered choice matches the
  // request at apply and keeps the marker check out of the lanes' adder path.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      align_distance <= '0;
    end else if (initial_request) begin
      align_distance <= '0;
    end else if (mismatch) begin
      align_distance <= common_distance;
    end else begin
      align_distance <= reference_distance;
    end
  end

  // Drive lane commands
  // Initial alignment takes precedence, then realignment, then a rejoin.
  assign align_initial = initial_request;

  always_comb begin
    align = '0;
    realign = '0;
    if (apply) begin
      if (initial_request || !mismatch) begin
        align = candidate;
      end else begin
        realign = realign_mask;
      end
    end
  end

  // Rebase floors after a marker group
  // The slowest lane is found in the cycle after the read and the lanes apply it in the next,
  // so the minimum runs between two registers. Every aligned lane then matches the slowest one,
  // so drift turns into delay and no lane can read ahead when the pacing lane drops out.
  // Reads are held while the rebase applies, because the lanes' ready flags still come from
  // the surpluses before it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rebase_due <= 1'b0;
      rebase <= 1'b0;
    end else begin
      rebase_due <= read && (|due);
      rebase <= rebase_due;
    end
  end

  // Form the progress of each lane
  // Progress is the surplus with the cycles since the lane's last write below it, so lanes
  // with equal surpluses are told apart by their write phase.
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      progress[i] = aligned[i] ? {surplus[i], write_age[i]} : 11'h3ff;
    end
  end

  // Select the slowest lane
  // Every pair is compared at once. Lanes that tie carry equal values, so more than one may be
  // selected and their OR is still the minimum.
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      slowest[i] = 1'b1;
      for (int j = 0; j < LANES; j++) begin
        if ((j != i) && ($signed(progress[i]) > $signed(progress[j]))) begin
          slowest[i] = 1'b0;
        end
      end
    end
    progress_slowest = '0;
    for (int i = 0; i < LANES; i++) begin
      progress_slowest = progress_slowest | (progress[i] & {11{slowest[i]}});
    end
  end

  // Register the slowest lane
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base_surplus <= '0;
      base_age <= '0;
    end else begin
      base_surplus <= progress_slowest[10:2];
      base_age <= progress_slowest[1:0];
    end
  end

  // Report events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      realign_event <= 1'b0;
      group_drop_event <= 1'b0;
    end else begin
      realign_event <= apply && !initial_request && mismatch;
      group_drop_event <= drop;
    end
  end

  // Check read rules
  always_comb begin
    age_order = 1'b1;
    for (int i = 0; i < LANES; i++) begin
      if (candidate[i] && (align_age > marker_age[i])) begin
        age_order = 1'b0;
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !read || (!mismatch && group_ready))
    else $error("group read past a marker mismatch");
  assert property (@(posedge clk) disable iff (!rst_n) !(apply && !initial_request && mismatch) || (realign_mask != '0))
    else $error("realignment without a lane to move");
  assert property (@(posedge clk) disable iff (!rst_n) !apply || (align_distance == (initial_request ? 8'd0 : mismatch ? common_distance : reference_distance)))
    else $error("alignment distance changed while the change waited");
  assert property (@(posedge clk) disable iff (!rst_n) (state == IDLE) || !read)
    else $error("group read during an alignment change");
  assert property (@(posedge clk) disable iff (!rst_n) !rebase || ((state != CLAMP) && (align == '0) && (realign == '0)))
    else $error("floor rebase during an alignment change");
  assert property (@(posedge clk) disable iff (!rst_n) !read || !(|due) || complete || (!wait_in_range && frame_due))
    else $error("marker group read before every aligned lane's marker arrived");
  assert property (@(posedge clk) disable iff (!rst_n) !(apply && initial_request) || age_order)
    else $error("initial floors taken from a marker that is not the youngest");

endmodule
