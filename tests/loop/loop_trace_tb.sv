// Timing loop trace

`timescale 1ns/1ps

module loop_trace_tb;
  import ppmrx_pkg::*;

  ppmrx_tb bench ();

`ifdef LOOP_TRACE_LIVE_FRAMING
`define LOOP_TRACE_LOOP_SLIPS
`endif

  int file = 0;
  string path;
  longint cycle = 0;

  // Open the trace
  // Every core edge out of reset gives a stimulus line with the lane words,
  // the rate at the loop and the lock of each lane, and the events of the
  // edge follow it.
  initial begin
    if (!$value$plusargs("loop_trace=%s", path))
      path = "loop_trace.txt";
    file = $fopen(path, "w");
    if (file == 0) begin
      $display("loop_trace: FAIL cannot write %s", path);
      $finish;
    end
    $display("loop_trace: writing %s", path);
  end

  // Drift one lane by its clock offset
  // With +lone_lane=N and +lone_ppm=P the pulses of lane N drift by P ppm
  // from the first aligned group on, while the others stay still, until the
  // test writes a rate of its own.
  initial begin
    int lane;
    real ppm;
    if ($value$plusargs("lone_lane=%d", lane) && $value$plusargs("lone_ppm=%f", ppm)) begin
      wait (bench.configured);
      wait (bench.model != null && bench.model.synchronisations > 0);
      bench.transmitter[lane].drift = ppm * 1.0e-6;
      $display("loop_trace: lane %0d pulses drift by %0.1f ppm from %0t", lane, ppm, $realtime);
    end
  end

  final begin
    if (file != 0) begin
      $fclose(file);
      $display("loop_trace: %0d core cycles traced", cycle);
    end
  end

  logic [LANES-1:0]       word_valid;
  logic [LANES-1:0][15:0] word;
  logic [LANES-1:0]       tracking;
  logic [LANES-1:0]       track_start;
  logic [LANES-1:0][5:0]  frame_start;
  logic [LANES-1:0]       sym_valid;
  logic [LANES-1:0][2:0]  err_offset;
  logic [LANES-1:0][1:0]  shift;
  logic [LANES-1:0][2:0]  zone;
  logic [LANES-1:0]       tentative;
  logic [LANES-1:0]       extract;
  logic [LANES-1:0][3:0]  decided;
  logic [LANES-1:0]       slipping;
  logic [LANES-1:0][4:0]  slip_length;
  logic [LANES-1:0]       failing;
  logic [LANES-1:0]       judged;
  logic [LANES-1:0][15:0] guard_sum;
  logic [LANES-1:0][15:0] total_sum;
  logic [LANES-1:0][31:0] phase;
  logic [LANES-1:0]       advance;
  logic [LANES-1:0]       retard;
  logic [LANES-1:0]       fifo_pop;
  logic [LANES-1:0][2:0]  fifo_read;
  int                     wraps [LANES];

  // Symbol starts and wraps of the transmitter are written at the pop of the
  // word that holds the symbol's first slot, in slots of the words that the
  // core has taken, which is how the model counts them
  longint                 wrap_slots [LANES][$];
  longint                 words [LANES];
  longint                 sent_start [LANES];
  real                    drift [LANES];
  longint                 sent_slots [LANES][$];
  longint                 sent_cycles [LANES][$];

  // Follow each word's first slot through the lane FIFO. A lane reset
  // empties the FIFO and drops the words sent while it lasts, so the slot of
  // a popped word is taken from its FIFO entry; counting from the stream
  // origin would leave the lane's symbol starts short by the dropped slots.
  longint                 presented_slot [LANES];
  longint                 input_slot [LANES];
  longint                 entry_slot [LANES][8];
  longint                 popped_slot [LANES];
  longint                 word_slot [LANES];
  longint                 dropped_starts [LANES];

  for (genvar i = 0; i < LANES; i++) begin : fifo_slots
    always @(posedge bench.lane_clk[i]) begin
      if (bench.dut.lane[i].u_capture.push)
        entry_slot[i][bench.dut.lane[i].u_capture.u_fifo.wr_binary[2:0]] = input_slot[i];
      input_slot[i] = presented_slot[i];

      // Read the slot of the next word once the testbench has put it on the pins
      #(bench.LANE_INPUT_DELAY + 0.001);
      presented_slot[i] = bench.transmitter[i] != null ? bench.transmitter[i].slots_sent - 8 : 0;
    end
  end

  for (genvar i = 0; i < LANES; i++) begin : tap
    assign word_valid[i] = bench.dut.lane[i].u_sync.word_valid;
    assign word[i] = bench.dut.lane[i].u_sync.word;
    assign tracking[i] = bench.dut.lane[i].u_sync.tracking;
    assign track_start[i] = bench.dut.lane[i].u_sync.track_start;
    assign frame_start[i] = bench.dut.lane[i].u_sync.frame_start;
    // The live symbol's strobe, since sym_valid marks a kept symbol leaving
    assign sym_valid[i] = bench.dut.lane[i].u_sync.err_valid;
    assign err_offset[i] = bench.dut.lane[i].u_sync.err_offset;
`ifdef LOOP_TRACE_LIVE_FRAMING
    // Release 1.1 frames every symbol live and has no wrap finder
    assign shift[i] = '0;
    assign zone[i] = '0;
    assign tentative[i] = 1'b0;
`else
    assign shift[i] = bench.dut.lane[i].u_sync.shift;
    assign zone[i] = bench.dut.lane[i].u_sync.zone;
    assign tentative[i] = bench.dut.lane[i].u_sync.tentative != 2'd0;
`endif
    assign extract[i] = bench.dut.lane[i].u_sync.stage1_extract;
    assign decided[i] = bench.dut.lane[i].u_sync.decided_slot;
    assign slipping[i] = bench.dut.lane[i].u_sync.stay_track && bench.dut.lane[i].u_sync.word_valid
                         && bench.dut.lane[i].u_sync.frame_decide;
    assign slip_length[i] = bench.dut.lane[i].u_sync.frame_length;
    assign failing[i] = bench.dut.lane[i].u_sync.track_fail;
    assign judged[i] = bench.dut.lane[i].u_sync.lock_state == TRACK && bench.dut.lane[i].u_sync.dwell_end;
    assign guard_sum[i] = bench.dut.lane[i].u_sync.track_guard_sum;
    assign total_sum[i] = bench.dut.lane[i].u_sync.total_sum;
    assign phase[i] = bench.dut.u_timing_loop.lane_phase[i].value;
    assign fifo_pop[i] = bench.dut.lane[i].u_capture.pop;
    assign fifo_read[i] = bench.dut.lane[i].u_capture.u_fifo.rd_binary[2:0];
`ifdef LOOP_TRACE_LOOP_SLIPS
    // Releases 1.1 and 1.2 slip from the loop's half-slot crossings
    assign advance[i] = bench.dut.u_timing_loop.slip_advance[i];
    assign retard[i] = bench.dut.u_timing_loop.slip_retard[i];
`else
    assign advance[i] = bench.dut.lane[i].u_sync.wrap_slip_advance;
    assign retard[i] = bench.dut.lane[i].u_sync.wrap_slip_retard;
`endif
  end

  // Write the lines of one edge
  // The values are read before the edge updates them, as the model reads
  // its registers in a cycle.
  logic [LANES-1:0][3:0] held_slot;

  bit in_reset = 1;
  int written_dwell = -1;
  int written_photons = -1;

  always @(posedge bench.core_clk) begin
    if (!bench.dut.core_reset_n)
      in_reset = 1;
    if (file != 0 && bench.dut.core_reset_n) begin
      if (in_reset) begin
        $fwrite(file, "reset %0d\n", cycle);
        written_dwell = -1;
        for (int i = 0; i < LANES; i++) begin
          words[i] = 0;
          wrap_slots[i].delete();
          sent_slots[i].delete();
          sent_cycles[i].delete();
          dropped_starts[i] = 0;
        end
      end
      in_reset = 0;

      // Write the lanes' dwell and photon floor when they change
      if (bench.dut.lane[0].u_sync.lane_dwell != written_dwell ||
          bench.dut.lane[0].u_sync.lane_min_photons != written_photons) begin
        written_dwell = bench.dut.lane[0].u_sync.lane_dwell;
        written_photons = bench.dut.lane[0].u_sync.lane_min_photons;
        $fwrite(file, "config %0d dwell %0d photons %0d\n", cycle, written_dwell, written_photons);
      end
      $fwrite(file, "cycle %0d %08h", cycle, bench.dut.u_timing_loop.doppler);
      for (int i = 0; i < LANES; i++)
        $fwrite(file, " %0d %04h %0d %0d %0d", word_valid[i], word_valid[i] ? word[i] : 16'h0, tracking[i], track_start[i],
                frame_start[i]);
      $fwrite(file, "\n");
      for (int i = 0; i < LANES; i++) begin
        if (sym_valid[i])
          $fwrite(file, "sym %0d %0d m %0d k %0d shift %0d zone %0d phase %08h adv %0d ret %0d\n", cycle, i,
                  $signed(err_offset[i]), held_slot[i], $signed(shift[i]), zone[i] | (tentative[i] ? 8 : 0), phase[i],
                  advance[i], retard[i]);
        if (slipping[i] && slip_length[i] != 5'd20)
          $fwrite(file, "slip %0d %0d %0d\n", cycle, i, slip_length[i]);
        if (judged[i])
          $fwrite(file, "dwell %0d %0d guard %0d total %0d\n", cycle, i, guard_sum[i], total_sum[i]);
        if (failing[i])
          $fwrite(file, "lost %0d %0d guard %0d total %0d\n", cycle, i, guard_sum[i], total_sum[i]);
        if (bench.transmitter[i] != null && bench.transmitter[i].long_symbols + bench.transmitter[i].short_symbols != wraps[i]) begin
          wrap_slots[i].push_back(bench.transmitter[i].symbol_start);
          wraps[i] = bench.transmitter[i].long_symbols + bench.transmitter[i].short_symbols;
        end
        if (bench.transmitter[i] != null && bench.transmitter[i].symbol_start != sent_start[i]) begin
          sent_start[i] = bench.transmitter[i].symbol_start;
          sent_slots[i].push_back(sent_start[i]);
          sent_cycles[i].push_back(cycle);
        end
        if (bench.transmitter[i] != null && bench.transmitter[i].drift != drift[i]) begin
          drift[i] = bench.transmitter[i].drift;
          $fwrite(file, "drift %0d %0d %0.6f\n", cycle, i, drift[i]);
        end

        // Write the starts up to this word in the core's slot count, and
        // drop those that lie in words the core never took
        if (word_valid[i]) begin
          word_slot[i] = popped_slot[i];
          words[i]++;
          while (sent_slots[i].size() > 0 && sent_slots[i][0] < word_slot[i] + 8) begin
            if (sent_slots[i][0] >= word_slot[i])
              $fwrite(file, "tx %0d %0d %0d %0d\n", cycle, i, sent_slots[i][0] - word_slot[i] + 8 * (words[i] - 1),
                      sent_cycles[i][0]);
            else if (words[i] > 1)
              dropped_starts[i]++;
            void'(sent_slots[i].pop_front());
            void'(sent_cycles[i].pop_front());
          end
          while (wrap_slots[i].size() > 0 && wrap_slots[i][0] < word_slot[i] + 8) begin
            if (wrap_slots[i][0] >= word_slot[i])
              $fwrite(file, "wrap %0d %0d\n", cycle, i);
            void'(wrap_slots[i].pop_front());
          end
        end
        if (fifo_pop[i])
          popped_slot[i] = entry_slot[i][fifo_read[i]];
        if (extract[i])
          held_slot[i] <= decided[i];
      end
      cycle++;
    end
  end

  final
    for (int i = 0; i < LANES; i++)
      if (dropped_starts[i] > 0)
        $display("loop_trace: lane %0d: %0d symbol starts in words that the core never took", i, dropped_starts[i]);

endmodule
