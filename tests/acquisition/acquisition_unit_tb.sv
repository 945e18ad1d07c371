// Acquisition on random symbols

`timescale 1ns/1ps

module acquisition_unit_tb;
  import ppmrx_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic restart = 1'b0;
  logic word_valid = 1'b0;
  logic [15:0] word = '0;
  logic [9:0] dwell;
  logic [4:0] engines;
  logic [1:0] state;
  logic [4:0] offset;

  always #6 clk = ~clk;

  slot_sync dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .word_valid     (word_valid),
    .word           (word),
    .restart        (restart),
    .enable         (1'b1),
    .dwell          (dwell),
    .min_photons    (16'(dwell / 2)),
    .engines        (engines),
    .slip_advance   (1'b0),
    .slip_retard    (1'b0),
    .slip_taken     (),
    .err_valid      (),
    .err_offset     (),
    .err_stamp      (),
    .tracking       (),
    .track_start    (),
    .sym_valid      (),
    .sym_data       (),
    .sym_slot       (),
    .state          (state),
    .offset         (offset),
    .loss_event     (),
    .slip_adv_event (),
    .slip_ret_event ()
  );

  // Draw from a xorshift generator
  int unsigned random_state;

  function automatic int below(int limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return int'(random_state % limit);
  endfunction

  // Send random symbols at the true offset
  // A pulse of 1 to 3 photons falls in a random data slot, and any slot gets
  // a background photon with odds 1/1024.
  int truth;
  longint slot_index;
  int pulse_slot;
  int pulse_count;

  function automatic logic [1:0] next_slot();
    int position;
    int count;
    position = int'((slot_index + SLOTS_PER_SYMBOL - truth) % SLOTS_PER_SYMBOL);
    if (position == 0) begin
      pulse_slot = below(DATA_SLOTS);
      pulse_count = 1 + below(3);
    end
    count = position == pulse_slot ? pulse_count : 0;
    if (below(1024) == 0 && count < 3)
      count++;
    slot_index++;
    return 2'(count);
  endfunction

  // Rejections allowed by the specification's bound
  function automatic int allowed_rejections(int symbols);
    if (symbols < 24) return 266;
    if (symbols < 32) return 56;
    if (symbols < 48) return 24;
    if (symbols < 64) return 9;
    if (symbols < 96) return 5;
    if (symbols < 256) return 2;
    if (symbols < 512) return 1;
    return 0;
  endfunction

  initial begin
    int symbols;
    int count;
    int trials;
    int seed;
    int wrong;
    int slow;
    int rejections;
    int extra_dwells;
    int longest;
    int limit;
    int words;
    int cycles;
    int previous;

    if (!$value$plusargs("dwell=%d", symbols)) symbols = 64;
    if (!$value$plusargs("engines=%d", count)) count = 10;
    if (!$value$plusargs("trials=%d", trials)) trials = 1000;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = seed;
    wrong = 0;
    slow = 0;
    rejections = 0;
    extra_dwells = 0;
    longest = 0;
    dwell = 10'(symbols);
    engines = 5'(count);

    // Bound in core cycles: N dwells of words, each with its decision
    limit = (allowed_rejections(symbols) + 1) * ((SLOTS_PER_SYMBOL + count - 1) / count + 2)
            * (symbols * 5 / 2 * 4 / 3 + count + 8);
    $display("acquisition_unit: dwell %0d, engines %0d, %0d trials, seed %0d, bound %0d cycles",
             symbols, count, trials, seed, limit);

    for (int t = 0; t < trials; t++) begin

      // Reset the lane and load the dwell with a restart
      truth = t == 0 ? 0 : t == 1 ? 19 : below(SLOTS_PER_SYMBOL);
      slot_index = 0;
      pulse_slot = -1;
      rst_n = 1'b0;
      word_valid = 1'b0;
      repeat (3) @(posedge clk);
      #1 rst_n = 1'b1;
      repeat (3) @(posedge clk);
      #1 restart = 1'b1;
      @(posedge clk);
      #1 restart = 1'b0;

      // Send words in three cycles of four until the lane tracks
      words = 0;
      cycles = 0;
      previous = 0;
      while (state != 2'd2 && cycles <= limit) begin
        @(posedge clk);
        #1;
        cycles++;
        if (below(4) != 0) begin
          for (int j = 0; j < 8; j++)
            word[2 * j +: 2] = next_slot();
          word_valid = 1'b1;
          words++;
        end else begin
          word_valid = 1'b0;
        end
        if (previous == 1 && state == 2'd0)
          rejections++;
        previous = state;
      end
      word_valid = 1'b0;

      // Check the offset and the time
      if (state != 2'd2) begin
        slow++;
        $error("acquisition_unit: trial %0d, offset %0d: no TRACK within %0d cycles", t, truth, limit);
      end else if (offset != 5'(truth)) begin
        wrong++;
        $error("acquisition_unit: trial %0d: TRACK at offset %0d, the symbols start at %0d", t, offset, truth);
      end
      if (words > longest)
        longest = words;
      if (words > ((SLOTS_PER_SYMBOL + count - 1) / count + 1) * symbols * 5 / 2 + 4 * (count + 8)
          && words <= ((SLOTS_PER_SYMBOL + count - 1) / count + 2) * symbols * 5 / 2 + 4 * (count + 8))
        extra_dwells++;
      if (t % 250 == 249)
        $display("acquisition_unit: %0d trials, %0d wrong, %0d late", t + 1, wrong, slow);
    end

    $display("acquisition_unit: dwell %0d, engines %0d: %0d wrong offsets, %0d late, %0d verify rejections, %0d with one more dwell, longest %0d words",
             symbols, count, wrong, slow, rejections, extra_dwells, longest);
    if (wrong == 0 && slow == 0)
      $display("acquisition_unit: 1 passed, 0 failed");
    else
      $display("acquisition_unit: 0 passed, 1 failed");
    $finish;
  end

endmodule
