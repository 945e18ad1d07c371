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
