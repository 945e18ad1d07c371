// Slot synchronizer acquisition bench

`timescale 1ns/1ps

module acquisition_tb;
  import ppmrx_model_pkg::*;

  localparam int HYPOTHESES = ppmrx_pkg::HYPOTHESES;
  localparam int TRACK = 2;
  localparam realtime CORE_PERIOD = 12.0;
  localparam realtime LANE_NOMINAL = 16.0;

  // The pass starts once the lane's copy of the enable is set, two cycles after the enable
  localparam int ENABLE_CYCLES = 2;
  localparam int BACKGROUND_ODDS = 1024;
  localparam int MIN_PHOTONS = 64;

  // A dwell holds at least one photon a symbol, so dwells from 64 symbols
  // always reach MIN_PHOTONS. The shortest dwell is drawn twice as often.
  localparam int DWELLS [6] = '{64, 64, 80, 96, 128, 192};

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic word_valid = 1'b0;
  logic [15:0] word = '0;
  logic enable = 1'b0;
  logic [9:0] dwell = 10'd64;
  logic [4:0] engines = 5'(HYPOTHESES);

  logic err_valid;
  logic [2:0] err_offset;
  logic [7:0] err_stamp;
  logic tracking;
  logic track_start;
  logic sym_valid;
  logic [31:0] sym_data;
  logic [3:0] sym_slot;
  logic [1:0] state;
  logic [4:0] offset;
  logic loss_event;
  logic slip_adv_event;
  logic slip_ret_event;

  slot_sync dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .word_valid     (word_valid),
    .word           (word),
    .restart        (1'b0),
    .enable         (enable),
    .dwell          (dwell),
    .min_photons    (16'(MIN_PHOTONS)),
    .engines        (engines),
    .err_valid      (err_valid),
    .err_offset     (err_offset),
    .err_stamp      (err_stamp),
    .tracking       (tracking),
    .track_start    (track_start),
    .sym_valid      (sym_valid),
    .sym_data       (sym_data),
    .sym_slot       (sym_slot),
    .state          (state),
    .offset         (offset),
    .loss_event     (loss_event),
    .slip_adv_event (slip_adv_event),
    .slip_ret_event (slip_ret_event)
  );

  always #(CORE_PERIOD / 2.0) clk = ~clk;

  // Lane traffic
  // Symbols start where (g - true_offset) mod 20 is 0, g counting slots
  // from the first word after the reset. A pulse holds 1 to 3 photons in a
  // random data slot, and any slot gets a background photon at
  // BACKGROUND_ODDS.
  random_numbers random;
  int true_offset;
  longint slot_index;
  int pulse_slot;
  int pulse_photons;
  int background_photons;
  real lane_step;
  real lane_phase;
  bit traffic_on = 0;

  function automatic logic [1:0] next_slot();
    int position = int'((slot_index - longint'(true_offset)) % SYMBOL_SLOTS);
    int count;
    if (position < 0)
      position += SYMBOL_SLOTS;
    if (position == 0 || slot_index == 0) begin
      pulse_slot = random.below(DATA_SLOTS);
      pulse_photons = 1 + random.below(3);
    end
    count = position == pulse_slot ? pulse_photons : 0;
    if (random.below(BACKGROUND_ODDS) == 0) begin
      background_photons++;
      if (count < 3)
        count++;
    end
    slot_index++;
    return 2'(count);
  endfunction

  // Present a word in the core cycles that a lane word arrives
  always @(posedge clk) begin
    #1;
    word_valid = 1'b0;
    if (traffic_on) begin
      lane_phase += lane_step;
      if (lane_phase >= 1.0) begin
        lane_phase -= 1.0;
        for (int k = 0; k < 8; k++)
          word[2*k +: 2] = next_slot();
        word_valid = 1'b1;
      end
    end
  end

  // Results
  int acquisitions = 0;
  int wrong_offsets = 0;
  int over_bound = 0;
  int early = 0;
  int failed_acquisitions = 0;
  int extra_dwells [int];
  int extra_by_dwell [int][int];
  int offsets_seen [SYMBOL_SLOTS];

  task automatic acquire(int trial);
    int engine_count = 4 + random.below(HYPOTHESES - 3);
    int dwell_symbols = DWELLS[random.below($size(DWELLS))];
    real ppm = real'(random.below(401)) - 200.0;
    real lane_period = LANE_NOMINAL / (1.0 + ppm * 1.0e-6);
    realtime dwell_time = dwell_symbols * 2.5 * lane_period;
    int table_dwells = acquisition_dwells(engine_count);
    int bound_dwells = acquisition_bound_dwells(engine_count, dwell_symbols);
    realtime expected = table_dwells * dwell_time;
    realtime bound = acquisition_bound_time(engine_count, dwell_symbols, CORE_PERIOD) + ENABLE_CYCLES * CORE_PERIOD;
    realtime start;
    realtime elapsed;
    int entries = 0;
    bit held = 0;
    bit faulty = 0;
    logic [1:0] previous = 2'd0;
    int extra;

    // offsets 0 and 19 in every fourth trial each, the others at random
    case (trial % 4)
      0: true_offset = 0;
      1: true_offset = SYMBOL_SLOTS - 1;
      default: true_offset = random.below(SYMBOL_SLOTS);
    endcase
    offsets_seen[true_offset]++;

    // reset with the new settings, then words with the lane disabled for a while
    @(posedge clk);
    #1;
    traffic_on = 0;
    enable = 1'b0;
    rst_n = 1'b0;
    engines = 5'(engine_count);
    dwell = 10'(dwell_symbols);
    slot_index = 0;
    lane_step = CORE_PERIOD / lane_period;
    lane_phase = real'(random.below(1000)) / 1000.0;
    repeat (3)
      @(posedge clk);
    #1;
    rst_n = 1'b1;
    @(posedge clk);
    traffic_on = 1;
    repeat (random.below(60))
      @(posedge clk);
    #1;
    enable = 1'b1;
    start = $realtime;

    // watch every entry into TRACK until one at the true offset
    while (!held && $realtime - start < 2.0 * bound) begin
      @(posedge clk);
      #1;
      if (state == 2'(TRACK) && previous != 2'(TRACK)) begin
        entries++;
        if (offset == 5'(true_offset)) begin
          held = 1;
        end else begin
          wrong_offsets++;
          faulty = 1;
          if (wrong_offsets <= 20)
            $display("%0t ERROR: acquisition %0d: TRACK at offset %0d, the symbols start at offset %0d (%0d engines, dwell %0d)",
                     $realtime, trial, offset, true_offset, engine_count, dwell_symbols);
        end
      end
      previous = state;
    end
    elapsed = $realtime - start;
    acquisitions++;

    // time against the table and the bound
    extra = held ? int'($floor((elapsed - expected) / dwell_time)) : -1;
    if (!held) begin
      over_bound++;
      faulty = 1;
      $display("%0t ERROR: acquisition %0d: no TRACK at offset %0d in %0.2f us (%0d engines, dwell %0d, %0d entries)",
               $realtime, trial, true_offset, elapsed / 1000.0, engine_count, dwell_symbols, entries);
    end else if (elapsed > bound) begin
      over_bound++;
      faulty = 1;
      if (over_bound <= 20)
        $display("%0t ERROR: acquisition %0d: TRACK after %0.2f us, %0d dwells allow %0.2f us (%0d engines, dwell %0d, offset %0d, %0d entries)",
                 $realtime, trial, elapsed / 1000.0, bound_dwells, bound / 1000.0, engine_count, dwell_symbols,
                 true_offset, entries);
    end else if (elapsed < expected) begin
      early++;
      faulty = 1;
      $display("%0t ERROR: acquisition %0d: TRACK after %0.2f us, before the %0d dwells of the table (%0.2f us)",
               $realtime, trial, elapsed / 1000.0, table_dwells, expected / 1000.0);
    end
    if (faulty)
      failed_acquisitions++;
    if (extra_dwells.exists(extra))
      extra_dwells[extra]++;
    else
      extra_dwells[extra] = 1;
    if (extra_by_dwell[dwell_symbols].exists(extra))
      extra_by_dwell[dwell_symbols][extra]++;
    else
      extra_by_dwell[dwell_symbols][extra] = 1;
  endtask

  initial begin
    int unsigned seed;
    int count;
    string line;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("acquisitions=%d", count))
      count = 4000;
    random = new(seed);
    background_photons = 0;
    $display("acquisition: %0d acquisitions from seed %0d, engines 4 to %0d", count, seed, HYPOTHESES);

    for (int trial = 0; trial < count; trial++) begin
      acquire(trial);
      if ((trial + 1) % 100 == 0)
        $display("acquisition: %0d done, %0d at a wrong offset, %0d over the bound, %0.1f us simulated",
                 trial + 1, wrong_offsets, over_bound, $realtime / 1000.0);
    end

    // distribution of acquisition times
    line = "";
    foreach (extra_dwells[extra])
      line = {line, $sformatf(" %0d:%0d", extra, extra_dwells[extra])};
    $display("acquisition: dwells beyond the table (acquisitions):%s", line);
    foreach (extra_by_dwell[symbols]) begin
      line = "";
      foreach (extra_by_dwell[symbols][extra])
        line = {line, $sformatf(" %0d:%0d", extra, extra_by_dwell[symbols][extra])};
      $display("acquisition: dwell %0d, dwells beyond the table:%s", symbols, line);
    end
    line = "";
    foreach (offsets_seen[k])
      line = {line, $sformatf(" %0d", offsets_seen[k])};
    $display("acquisition: acquisitions at offsets 0 to 19:%s", line);
    $display("acquisition: %0d background photons", background_photons);
    $display("acquisition: %0d at a wrong offset, %0d over the bound, %0d before the table", wrong_offsets, over_bound, early);

    $display("acquisition: %0d passed, %0d failed", acquisitions - failed_acquisitions, failed_acquisitions);
    $finish;
  end

endmodule
