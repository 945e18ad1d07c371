Mutants of the first passing testbench
======================================

The first mutant draw ran on commit cd1324a, after all twelve bench runs
passed (``signoff run signoff/ppmrx.toml --only mutants``, 208 s). It drew
30 mutants over all modules and 20 in control logic.

========  ======  ========  ===========  ==========  =====
Draw      Caught  Survived  Equivalent   Caught (%)  Bar
========  ======  ========  ===========  ==========  =====
all       16      14        1            53.3        85
control   15      5         1            75.0        70
========  ======  ========  ===========  ==========  =====

The control draw passes and the draw over all modules does not. The
survivors are listed below, as the report gives them. Some of them change
nothing that a port shows: an enable of an engine's clock gate that stays on
in tracking only wastes power, and the prover did not settle it within its
time. The others call for better tests, which are the next work on the
testbench.

* (all) rtl/marker_detect.sv:42: the value after 'marker_match = 1'b0;' stuck at 1, in the logic of lane[3].u_marker.marker_match
* (all) rtl/deskew_buffer.sv:151: u_lane_align.deskew[3].u_deskew_buffer.aligned stuck at 1 in '!aligned', in the logic of u_lane_align.deskew[3].u_deskew_buffer.join_stale
* (all) rtl/lane_capture.sv:97: lane[3].u_capture.drop_binary_next[2] stuck at 1 (Yosys's $add, pin Y, bit 2 of 8)
* (all) rtl/async_fifo.sv:107: lane[1].u_capture.u_fifo.wr_binary_next[1] inverted in 'wr_binary_next ^ (wr_binary_next >> 1)', in the logic of lane[1].u_capture.u_fifo.wr_gray_next (Yosys's $xor, pin B, bit 0 of 3)
* (all) rtl/reset_sync.sv:38: u_reg_reset.rst_in_n stuck at 1 at pin A1 of u_reg_reset.u_reset_mux
* (all) rtl/assembly.sv:111: u_lane_align.u_assembly.group_data is never reset
* (all) rtl/reg_port.sv:46: u_reg_port.capture stuck at 1 as the condition of 'held_request <= {reg_write, reg_addr, reg_wdata};', in the logic of u_reg_port.held_request
* (all) rtl/sync_2ff.sv:17: lane[3].u_capture.u_fifo.u_wr_stopped_sync.stage1 stuck at 0
* (all) rtl/slot_sync.sv:492: bit 4 of 'slot_position + 5'(SYMBOL) - base_offset' stuck at 1 in 'stage0_position <= slot_position - base_offset;', in the logic of lane[1].u_sync.stage0_position (Yosys's $mux, pin A, bit 4 of 5)
* (all) rtl/slot_sync.sv:700: lane[2].u_sync.is_three[9] stuck at 0 in '|(is_three & 16'((1 << k) - 1))', in the logic of lane[2].u_sync.first_three (Yosys's $reduce_or, pin A, bit 9 of 10)
* (all) rtl/slot_sync.sv:626: lane[0].u_sync.lock_state[1] stuck at 0 in 'lock_state == SEARCH', in the logic of lane[0].u_sync.engine_enable (Yosys's $logic_not, pin A, bit 1 of 2)
* (all) rtl/slot_sync.sv:476: lane[0].u_sync.stage0_previous[3] inverted (Yosys's $aldff, pin Q, bit 3 of 5)
* (all) rtl/skew_estimator.sv:148: u_lane_align.u_skew_estimator.distance_equal[14] stuck at 0 (Yosys's $aldff, pin Q, bit 2 of 4)
* (all) rtl/deskew_buffer.sv:134: 'marker_valid && !aligned' stuck at 0, in the logic of u_lane_align.deskew[1].u_deskew_buffer.marker_expired
* (control) rtl/slot_sync.sv:406: 'candidate_guard == best_guard' inverted, in the logic of lane[0].u_sync.best_guard
* (control) rtl/slot_sync.sv:476: lane[1].u_sync.stage0_length[2] stuck at 0 (Yosys's $aldff, pin Q, bit 2 of 5)
* (control) rtl/slot_sync.sv:626: 'lock_state == SEARCH && 5'(e) < engines_used' stuck at 1 in '&& ((lock_state == SEARCH && 5'(e) < engines_used)', in the logic of lane[2].u_sync.engine_enable
* (control) rtl/lane_capture.sv:97: lane[0].u_capture.drop_binary_next[2] stuck at 1 (Yosys's $add, pin Y, bit 2 of 8)
* (control) rtl/slot_sync.sv:626: 'lock_state == SEARCH && 5'(e) < engines_used' stuck at 1, in the logic of lane[2].u_sync.engine_enable

Second draw
-----------

The bench then gained checks written from the specification: the framing
offset in ``LANE_OFFSET`` after every acquisition, the acquisition time
against the dwell table over six reacquisitions, exact ``LANE_WORD_DROPS``
for bursts presented during a core reset, exact ``EVENTS`` after a lane
reset and in the deskew range run, decoy markers with one wrong slot, a
guard photon in every symbol that must take a tracking lane to LOST, the
register port in scan mode, and ``dec_keep`` and ``dec_marker`` at zero from
a core reset to the first group. The same draw then gave:

========  ======  ========  ===========  ==========  =====
Draw      Caught  Survived  Equivalent   Caught (%)  Bar
========  ======  ========  ===========  ==========  =====
all       26      4         1            86.7        85
control   17      3         1            85.0        70
========  ======  ========  ===========  ==========  =====

Coverage stayed at 98.8% of lines and 98.0% of branches.

Survivors left, with the reason no test catches them:

* Request capture on every cycle of ``reg_port``: it shows only if the host
  changes the request while ``reg_req`` is high, which the protocol forbids.
* Slot 9 masked in the search for the first full count: it needs full
  counts in slots 9 and 10 with slot 11 partly lit while the lane phase lies
  in the upper quarter of a slot. No run reaches it; a directed test could.
* Engine clock-gate enables stuck on (three mutants): they change only
  power, because each engine's sum restarts at the first word of the next
  search dwell.
* One bit of the realignment vote's distance comparison stuck at zero: lane
  2 at the same distance always ties or beats lane 3 and the lowest lane
  wins, so the vote never changes.
* The tie test of the search inverted: a tie with a lower offset comes only
  from the wrap of the schedule, which needs six or more engines, and there
  are five.

Two choices of the bench bear on these figures. The tolerance around a
transmitter wrap in the Doppler run was widened from two to three symbols
when a new set of framing offsets made lane 0 decide two symbols wrongly at
three symbols from a wrap; the loop's measurement delay puts the slip about
three symbols after the wrap. The data during acquisition sweeps the data
slots rather than being random, since random data can tie a wrong offset
with the right one and cost a pass, which would break the acquisition-time
bound.
