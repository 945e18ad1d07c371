// Lane deskew buffer

module deskew_buffer
  import ppmrx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Symbols from marker detection
  input  logic        sym_valid,
  input  logic [31:0] sym_data,
  input  logic        sym_marker,
  input  logic        tracking,

  // Words taken from the front end
  input  logic        word_taken,
  input  logic        restart,
  input  logic        stopped,

  // Commands from the skew estimator
  input  logic        read,
  input  logic        align,
  input  logic        align_initial,
  input  logic        realign,
  input  logic [7:0]  align_distance,
  input  logic [7:0]  align_age,
  input  logic        rebase,
  input  logic [8:0]  base_surplus,
  input  logic [1:0]  base_age,
  input  logic        any_aligned,
  input  logic        evict,

  // Lane state for the skew estimator
  output logic        lane_tracking,
  output logic        aligned,
  output logic        marker_valid,
  output logic        marker_due,
  output logic        marker_old,
  output logic [7:0]  marker_age,
  output logic        place_known,
  output logic        place_behind,
  output logic        frame_match,
  output logic        marker_settling,
  output logic        silent,
  output logic        ready,
  output logic        stall_full,
  output logic        changing,
  output logic [7:0]  marker_distance,
  output logic [8:0]  surplus,
  output logic [1:0]  write_age,

  // Status
  output logic [8:0]  occupancy,
  output logic        range_event,

  // Group word, zero for an erasure
  output logic [31:0] word
);

  localparam int AGE_LIMIT = RANGE_LIMIT - MARKER_LENGTH;
  localparam logic signed [17:0] MATCH_WINDOW = 18'(int'(MARKER_PERIOD_MIN) / 2);
  localparam logic signed [17:0] MATCH_WINDOW_BUILT = 18'sd256;
  localparam logic signed [15:0] BEHIND_HIGH = 16'(PLACE_MARGIN);
  localparam logic signed [15:0] BEHIND_LOW = 16'(-AGE_LIMIT);
  localparam int QUIET_WIDTH = $clog2(SILENT_LIMIT + 1);
  localparam logic [9:0] DOUBT_FULL = '1;

  logic        write_valid;
  logic [31:0] write_data;
  logic [7:0]  write_pointer;
  logic [7:0]  read_pointer;
  logic [7:0]  marker_address;
  logic [7:0]  occupancy_count;
  logic [8:0]  written_count;
  logic [4:0]  slot_count;
  logic [4:0]  slot_add;
  logic [5:0]  slot_sum;
  logic        symbol_time;
  logic        symbol_counted;
  logic [4:0]  doubt_slots;
  logic [5:0]  doubt_sum;
  logic [9:0]  doubt;
  logic [15:0] place;
  logic        place_step;
  logic [15:0] place_up;
  logic [15:0] place_down;
  logic [15:0] place_increment;
  logic [15:0] place_decrement;
  logic [15:0] place_next;
  logic        place_overflow;
  logic [15:0] marker_place;
  logic        read_previous;
  logic        left;
  logic        recorded;
  logic [8:0]  leave_gap;
  logic [8:0]  gap_low;
  logic        high_zero;
  logic        high_one;
  logic        high_ones;
  logic        gap_in_window;
  logic [QUIET_WIDTH-1:0] quiet_count;
  logic        clamp;
  logic [7:0]  occupancy_step;
  logic [7:0]  occupancy_back;
  logic [8:0]  surplus_base;
  logic [8:0]  surplus_step;
  logic [8:0]  surplus_back;
  logic [8:0]  surplus_clamped;
  logic [8:0]  surplus_join;
  logic [8:0]  surplus_rebase;
  logic        previous_write;
  logic        previous_read;
  logic [1:0]  previous_age;

  logic        sram_read;
  logic [7:0]  sram_read_address;
  logic [31:0] sram_rdata;
  logic        read_pending;
  logic        word_valid;
  logic [31:0] read_data;

  logic        record;
  logic        lane_read;
  logic        out_of_range;
  logic        marker_expired;
  logic [8:0]  load_base;
  logic [8:0]  load_sum;
  logic        load_in_range;
  logic        load_fresh;
  logic [7:0]  load_pointer;
  logic        join_lane;
  logic        join_fail;
  logic        join_stale;
  logic        shift_lane;
  logic        shift_fail;
  logic        leave;

  // Add two bytes and a carry
  // The upper half is formed for both carries and selected by the lower half, because the
  // synthesized adder ripples and the distance comes from across the die.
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

  // Register lane input
  // A marker's record has a flop of its own, because the estimator's read and change decisions
  // wait on it from across the die and the write strobe's load is large.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_data <= '0;
      record <= 1'b0;
      lane_tracking <= 1'b0;
    end else begin
      write_valid <= sym_valid;
      write_data <= sym_data;
      record <= sym_valid && sym_marker && tracking;
      lane_tracking <= tracking;
    end
  end

  // Decode lane events
  assign lane_read = read && aligned;
  assign marker_due = marker_valid && (read_pointer == marker_address);
  assign ready = !surplus[8] && (surplus != 9'd0);
  assign stall_full = aligned && (occupancy_count >= 8'(STALL_LIMIT));
  assign out_of_range = aligned && (occupancy_count >= 8'(RANGE_LIMIT));
  assign marker_old = marker_valid && (marker_age >= 8'(AGE_LIMIT));
  assign marker_expired = marker_valid && !aligned && (marker_age >= 8'(RANGE_LIMIT));

  // Place read pointer relative to the marker
  // Adding this cycle's write gives the occupancy after the edge. The write only selects
  // between two range tests, to keep it off the adder's carry chain.
  assign load_base = add_byte(marker_age, align_distance, 1'b0);
  assign load_sum = load_base + {8'd0, write_valid};
  assign load_in_range = write_valid ? (load_base < 9'(RANGE_LIMIT - 1)) : (load_base < 9'(RANGE_LIMIT));
  assign load_pointer = 8'(add_byte(marker_address, ~align_distance, 1'b1));

  // Join only onto symbols written since the lane entered TRACK
  // Older words are left over from before a loss or a lane reset. Such a marker is
  // discarded without a range error, and the lane waits for its next marker.
  assign load_fresh = load_base <= written_count;

  assign join_lane = align && lane_tracking && !aligned && load_in_range && load_fresh;
  assign join_fail = align && lane_tracking && !aligned && !load_in_range;
  assign join_stale = align && lane_tracking && !aligned && load_in_range && !load_fresh;
  assign shift_lane = realign && lane_tracking && aligned && load_in_range;
  assign shift_fail = realign && lane_tracking && aligned && !load_in_range;
  assign leave = aligned && (!lane_tracking || out_of_range || shift_fail || evict);

  // Flag state that the estimator must see settle
  // The estimator's own commands are left out here, to avoid a loop through its apply decision.
  assign changing = record || marker_expired || (aligned && (out_of_range || evict)) || (tracking != lane_tracking) || (!lane_tracking && (marker_valid || aligned));

  // Count symbols written in TRACK
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written_count <= '0;
    end else if (!lane_tracking) begin
      written_count <= '0;
    end else if (write_valid && (written_count != 9'(DESKEW_DEPTH))) begin
      written_count <= written_count + 9'd1;
    end
  end

  // Count symbol times from the words taken
  // A lane out of TRACK writes no symbol, so its time is counted in slots, 8 for each word taken.
  // While its words are lost (a drop or a lane reset) the core clock stands in for the lane clock.
  assign slot_add = (word_taken ? 5'(SLOTS_PER_WORD) : 5'd0) + (restart ? 5'(CORE_CYCLE_SLOTS) : 5'd0);
  assign slot_sum = {1'b0, slot_count} + {1'b0, slot_add};
  assign symbol_time = slot_sum >= 6'(SLOTS_PER_SYMBOL);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_count <= '0;
    end else if (symbol_time) begin
      slot_count <= 5'(slot_sum - 6'(SLOTS_PER_SYMBOL));
    end else begin
      slot_count <= slot_sum[4:0];
    end
  end

  // Take a counted symbol time into the place a cycle later
  // The slot adder and the place's own adder in one cycle missed the core clock in layout, and
  // a cycle's delay is far inside the place's margin.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_counted <= 1'b0;
    end else begin
      symbol_counted <= symbol_time;
    end
  end

  // Count the symbol times of lane resets since the leave
  // A lane reset's words are neither taken nor seen, and the front end may withhold them, so the
  // place counts the reset as time kept and this count is how far back the lane may really be.
  assign doubt_sum = {1'b0, doubt_slots} + 6'(CORE_CYCLE_SLOTS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      doubt_slots <= '0;
      doubt <= '0;
    end else if (aligned) begin
      doubt_slots <= '0;
      doubt <= '0;
    end else if (stopped) begin
      if (doubt_sum >= 6'(SLOTS_PER_SYMBOL)) begin
        doubt_slots <= 5'(doubt_sum - 6'(SLOTS_PER_SYMBOL));
        if (doubt != DOUBT_FULL) begin
          doubt <= doubt + 10'd1;
        end
      end else begin
        doubt_slots <= doubt_sum[4:0];
      end
    end
  end

  // Keep the place of a lane out of the groups
  // The place is the occupancy that the lane would have had in the groups. It starts from the
  // occupancy at the leave and follows the lane's symbols less the groups read. It is unknown
  // before the lane's first leave, while no lane is aligned and once it leaves the 16-bit range.
  // A group read is taken off a cycle later, to keep the place off the read path, so the place
  // is exact once no group has been read for a cycle. The range test compares the place with
  // its two ends.
  // The place is loaded in the cycle after the leave, from the occupancy that includes the
  // leave cycle's read, for the same reason.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_previous <= 1'b0;
      left <= 1'b0;
    end else begin
      read_previous <= read;
      left <= leave;
    end
  end

  assign place_step = lane_tracking ? write_valid : symbol_counted;
  // Form both steps from the place alone
  // With the step folded into the sum, synthesis built one chain of full adders behind the read
  // and write flags, which missed the core clock in layout. The flags now only select.
  assign place_increment = place + 16'd1;
  assign place_decrement = place - 16'd1;
  assign place_up = place_step ? place_increment : place;
  assign place_down = place_step ? place : place_decrement;
  assign place_next = read_previous ? place_down : place_up;
  assign place_overflow = read_previous ? (!place_step && (place == 16'h8000)) : (place_step && (place == 16'h7fff));

  // A leaving lane is still aligned, so its leave needs no term in the count itself, and the
  // estimator's commands behind it stay off the count's path.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      place <= '0;
    end else if (left) begin
      place <= {8'd0, occupancy_count};
    end else if (!aligned) begin
      place <= place_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      place_known <= 1'b0;
    end else if (leave) begin
      place_known <= 1'b0;
    end else if (left) begin
      place_known <= 1'b1;
    end else if (!aligned && (!any_aligned || place_overflow)) begin
      place_known <= 1'b0;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !leave || (aligned && !left))
    else $error("deskew leave outside the groups");

  // Keep the place of the pending marker
  // The marker lies place - marker_age symbols past the groups' read point. Writes move both
  // terms alike, so the difference is kept as a counter of its own that only loads and reads
  // move, and the window test below needs no wide sum.
  assign leave_gap = {1'b0, occupancy_count} - (record ? 9'd1 : {1'b0, marker_age} + {8'd0, write_valid});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_place <= '0;
    end else if (left) begin
      marker_place <= {{7{leave_gap[8]}}, leave_gap};
    end else if (record) begin
      marker_place <= read_previous ? place_decrement : place;
    end else if (read_previous) begin
      marker_place <= marker_place - 16'd1;
    end
  end

  // Flag a marker whose match is not yet formed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recorded <= 1'b0;
    end else begin
      recorded <= record;
    end
  end

  assign marker_settling = record || recorded;

  // Predict the frame of a pending marker
  // The marker belongs to the aligned lanes' marker at the alignment distance when the two lie
  // within half the shortest period, 256 symbols. The gap's low byte is formed with its borrow,
  // which picks the test of the high byte, so the gap lies in the window when its high byte is
  // 0, or -1 with a low byte other than 0. A change waits five quiet cycles after a marker is
  // recorded or a group is read, so the match is current before any change can use it.
  assign gap_low = {1'b0, marker_place[7:0]} - {1'b0, align_distance};
  assign high_zero = marker_place[15:8] == 8'h00;
  assign high_one = marker_place[15:8] == 8'h01;
  assign high_ones = marker_place[15:8] == 8'hff;
  assign gap_in_window = gap_low[8] ? (high_one || (high_zero && (gap_low[7:0] != 8'd0)))
                                    : (high_zero || (high_ones && (gap_low[7:0] != 8'd0)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_match <= 1'b0;
      place_behind <= 1'b0;
    end else begin
      frame_match <= place_known && marker_valid && !record && !aligned && gap_in_window;
      place_behind <= !place_known || (($signed(place) <= $signed(BEHIND_HIGH + {6'd0, doubt})) && ($signed(place) > BEHIND_LOW));
    end
  end

  // Time the gap since the last write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet_count <= '0;
    end else if (write_valid) begin
      quiet_count <= '0;
    end else if (quiet_count != QUIET_WIDTH'(SILENT_LIMIT)) begin
      quiet_count <= quiet_count + 1'b1;
    end
  end

  assign silent = aligned && (quiet_count == QUIET_WIDTH'(SILENT_LIMIT));

  // Advance write pointer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (write_valid) begin
      write_pointer <= write_pointer + 8'd1;
    end
  end

  // Keep one pending marker
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_valid <= 1'b0;
      marker_address <= '0;
      marker_age <= '0;
    end else if (record) begin
      marker_valid <= 1'b1;
      marker_address <= write_pointer;
      marker_age <= 8'd1;
    end else begin
      marker_age <= marker_age + {7'd0, write_valid};
      if (!lane_tracking || marker_expired || join_fail || join_stale || shift_fail || (lane_read && marker_due)) begin
        marker_valid <= 1'b0;
      end
    end
  end

  // Update alignment
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned <= 1'b0;
    end else if (leave) begin
      aligned <= 1'b0;
    end else if (join_lane) begin
      aligned <= 1'b1;
    end
  end

  // Move read pointer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else if (join_lane || shift_lane) begin
      read_pointer <= load_pointer;
    end else if (lane_read) begin
      read_pointer <= read_pointer + 8'd1;
    end
  end

  // Prepare counter steps ahead of the read decision
  // The read arrives late in the cycle, so it only selects between these values.
  assign occupancy_step = write_valid ? occupancy_count + 8'd1 : occupancy_count;
  assign occupancy_back = write_valid ? occupancy_count : occupancy_count - 8'd1;
  assign surplus_base = rebase ? surplus_rebase : surplus;
  assign surplus_step = write_valid ? surplus_base + 9'd1 : surplus_base;
  assign surplus_back = write_valid ? surplus_base : surplus_base - 9'd1;
  assign surplus_clamped = (clamp && ($signed(surplus) > $signed({1'b0, occupancy_count}))) ? {1'b0, occupancy_step} : surplus_step;

  // Place a joining lane's floor
  // At an initial alignment every lane takes the age of the youngest marker less FLOOR_MARGIN as
  // its surplus. The lane with that marker then settles FLOOR_MARGIN symbols deep, as if its
  // marker had just arrived, and the others keep their distance from it. A rejoining lane gets
  // one symbol above the slowest lane, because with less it could hold the reads and the next
  // rebase would add that to every other lane's delay. The rebase after its marker group then
  // sets the exact value.
  assign surplus_join = align_initial ? {1'b0, align_age} + {8'd0, write_valid} - 9'(FLOOR_MARGIN) : surplus_rebase + (write_valid ? 9'd2 : 9'd1);

  // Count cycles since the last write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_age <= '0;
    end else if (write_valid) begin
      write_age <= '0;
    end else if (write_age != 2'd3) begin
      write_age <= write_age + 2'd1;
    end
  end

  // Remember the previous cycle's steps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_write <= 1'b0;
      previous_read <= 1'b0;
      previous_age <= '0;
    end else begin
      previous_write <= write_valid;
      previous_read <= lane_read;
      previous_age <= write_age;
    end
  end

  // Match the slowest aligned lane
  // A lane whose last write is more recent than the slowest lane's keeps one symbol more,
  // because taking it would make this lane pace the reads and add delay at every phase wrap.
  // The slowest lane is found from the surpluses of the previous cycle, so that cycle's write
  // and read are added back here.
  assign surplus_rebase = base_surplus + {8'd0, (previous_age < base_age)} + {8'd0, previous_write} - {8'd0, previous_read};

  // Count occupancy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupancy_count <= '0;
    end else if (join_lane || shift_lane) begin
      occupancy_count <= load_sum[7:0];
    end else if (lane_read) begin
      occupancy_count <= occupancy_back;
    end else begin
      occupancy_count <= occupancy_step;
    end
  end

  // Count symbols above the floor
  // The surplus is signed and negative while a joining lane waits for its margin. A realignment
  // moves the occupancy but not the surplus. The cycle after it clamps the surplus to the
  // occupancy, which is the floor stopping at zero, while reads are held. A rebase lowers the
  // surplus to that of the slowest aligned lane, which raises the floor of a lane that drifted ahead.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      surplus <= '0;
      clamp <= 1'b0;
    end else begin
      clamp <= shift_lane || join_lane;
      if (join_lane) begin
        surplus <= surplus_join;
      end else if (lane_read) begin
        surplus <= surplus_back;
      end else begin
        surplus <= surplus_clamped;
      end
    end
  end

  // Measure marker distance
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_distance <= '0;
    end else begin
      marker_distance <= marker_address - read_pointer;
    end
  end

  // Flag range errors
  // A marker that expires unpaired in a tracking lane is flagged as well. While a lane is
  // aligned it means that no aligned lane's marker of that frame was pending within the range.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      range_event <= 1'b0;
    end else begin
      range_event <= join_fail || shift_fail || (out_of_range && lane_tracking) || (marker_expired && lane_tracking) || (evict && aligned);
    end
  end

  assign occupancy = aligned ? {1'b0, occupancy_count} : 9'd0;

  // Issue reads from flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_read <= 1'b0;
      sram_read_address <= '0;
      read_pending <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      sram_read <= lane_read;
      sram_read_address <= read_pointer;
      read_pending <= sram_read;
      word_valid <= read_pending;
    end
  end

  sram_256x32 u_sram (
    .clk     (clk),
    .scan_en (scan_en),
    .we      (write_valid),
    .waddr   (write_pointer),
    .wdata   (write_data),
    .re      (sram_read),
    .raddr   (sram_read_address),
    .rdata   (sram_rdata)
  );

  // Capture read data at the macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= sram_rdata;
    end
  end

  assign word = read_data & {32{word_valid}};

  // Check buffer invariants
  assert property (@(posedge clk) disable iff (!rst_n) !(sram_read && write_valid && (sram_read_address == write_pointer)))
    else $error("deskew read at the write address");
  assert property (@(posedge clk) disable iff (!rst_n) !aligned || (occupancy_count == 8'(write_pointer - read_pointer)))
    else $error("deskew occupancy count differs from the pointers");
  assert property (@(posedge clk) disable iff (!rst_n) !aligned || (occupancy_count <= 8'(RANGE_LIMIT)))
    else $error("deskew occupancy above the range limit");
  assert property (@(posedge clk) disable iff (!rst_n) !aligned || ({1'b0, occupancy_count} <= written_count))
    else $error("deskew occupancy reaches past the lane's entry to TRACK");
  assert property (@(posedge clk) disable iff (!rst_n) !aligned || clamp || ($signed(surplus) <= $signed({1'b0, occupancy_count})))
    else $error("deskew floor below zero");
  assert property (@(posedge clk) disable iff (!rst_n) !aligned || ($signed(surplus) >= $signed(9'((FLOOR_MARGIN > 0) ? 1 - FLOOR_MARGIN : 0))))
    else $error("deskew floor above its margin");
  assert property (@(posedge clk) disable iff (!rst_n) !lane_read || (ready && (occupancy_count != 8'd0) && !clamp))
    else $error("deskew read without a symbol");
  assert property (@(posedge clk) disable iff (!rst_n) !lane_read || ($signed(surplus_base) >= 9'sd1))
    else $error("deskew read below the floor");
  assert property (@(posedge clk) disable iff (!rst_n) !(rebase && aligned) || ($signed(surplus_rebase) <= $signed(surplus)))
    else $error("deskew rebase above the lane's surplus");
  assert property (@(posedge clk) disable iff (!rst_n) !marker_valid || (marker_age == 8'(write_pointer - marker_address)))
    else $error("deskew marker age differs from the pointers");
  assert property (@(posedge clk) disable iff (!rst_n) !(align || realign) || ((align != aligned) && (realign == aligned)))
    else $error("deskew command for the wrong lane state");
  assert property (@(posedge clk) disable iff (!rst_n) !(join_lane && align_initial) || ($signed(surplus_join) <= $signed({1'b0, load_sum[7:0]})))
    else $error("deskew initial floor below zero");
  initial begin
    assert (MATCH_WINDOW == MATCH_WINDOW_BUILT)
      else $error("deskew frame window built for 256 symbols, the shortest period gives %0d", MATCH_WINDOW);
  end

  assert property (@(posedge clk) disable iff (!rst_n) !(marker_valid && !aligned && place_known) || (marker_place == 16'(place - {8'd0, marker_age})))
    else $error("deskew marker place differs from the place less the marker's age");
  assert property (@(posedge clk) disable iff (!rst_n) gap_in_window == (($signed({{2{marker_place[15]}}, marker_place} - {10'd0, align_distance}) > -MATCH_WINDOW_BUILT) && ($signed({{2{marker_place[15]}}, marker_place} - {10'd0, align_distance}) < MATCH_WINDOW_BUILT)))
    else $error("deskew frame window test differs from the gap");
  assert property (@(posedge clk) disable iff (!rst_n) !(join_lane && place_known) || gap_in_window)
    else $error("deskew lane joined a frame away from its kept place");
  assert property (@(posedge clk) disable iff (!rst_n) (aligned && evict) |=> !aligned)
    else $error("deskew silent lane stayed in the groups at a stall");

endmodule
