// Engine clock gate probe

module engine_gate_probe
  import ppmrx_pkg::*;
(
  input logic                  clk,
  input logic                  rst_n,
  input lock_state_t           lock_state,
  input logic                  lane_enable,
  input logic [4:0]            engines_used,
  input logic [HYPOTHESES-1:0] engine_clock
);

  logic [HYPOTHESES-1:0] idle;
  longint idle_cycles = 0;
  longint track_cycles = 0;
  longint open_edges = 0;
  longint open_edges_by_state [4] = '{0, 0, 0, 0};

  // Mark the idle engines for the coming edge
  // The state only changes at a rising edge, so the value in the low phase is
  // the one that the gate's latch sees for the next edge.
  always @(negedge clk) begin
    for (int e = 0; e < HYPOTHESES; e++) begin
      idle[e] = !rst_n || !lane_enable
                || lock_state == TRACK || lock_state == LOST
                || (lock_state == VERIFY && e >= 3)
                || (lock_state == SEARCH && e >= int'(engines_used));
      if (rst_n && idle[e])
        idle_cycles++;
    end
    if (rst_n && lock_state == TRACK)
      track_cycles++;
  end

  // Count edges that reach an idle engine
  for (genvar e = 0; e < HYPOTHESES; e++) begin : g_engine
    always @(posedge engine_clock[e]) begin
      if (rst_n && idle[e]) begin
        if (open_edges == 0)
          $display("%0t engine_gate: %m: clock edge on idle engine %0d in state %0d", $realtime, e, lock_state);
        open_edges++;
        open_edges_by_state[lock_state]++;
      end
    end
  end

  // Report the counts, and fail on any edge of an idle engine
  final begin
    $display("engine_gate: %m: %0d cycles in TRACK, %0d idle engine cycles, %0d clock edges on idle engines (%0d %0d %0d %0d by state)",
             track_cycles, idle_cycles, open_edges, open_edges_by_state[0], open_edges_by_state[1],
             open_edges_by_state[2], open_edges_by_state[3]);
    if (open_edges != 0)
      $error("engine_gate: %m: %0d clock edges on idle engines", open_edges);
  end

endmodule

bind slot_sync engine_gate_probe u_engine_gate_probe (
  .clk          (clk),
  .rst_n        (rst_n),
  .lock_state   (lock_state),
  .lane_enable  (lane_enable),
  .engines_used (engines_used),
  .engine_clock (engine_clock)
);
