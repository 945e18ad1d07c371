{
  "top": "ppmrx",
  "files": [
    "rtl/ppmrx_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_512x32.sv",
    "rtl/async_fifo.sv",
    "rtl/lane_capture.sv",
    "rtl/phase_hypothesis.sv",
    "rtl/slot_sync.sv",
    "rtl/marker_detect.sv",
    "rtl/timing_loop.sv",
    "rtl/deskew_buffer.sv",
    "rtl/skew_estimator.sv",
    "rtl/assembly.sv",
    "rtl/decoder_port.sv",
    "rtl/lane_align.sv",
    "rtl/reg_port.sv",
    "rtl/csr.sv",
    "rtl/ppmrx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.0,
      "target_ns": 12.0
    },
    {
      "port": "lane0_clk",
      "period_ns": 15.9968,
      "target_ns": 15.9968
    },
    {
      "port": "lane1_clk",
      "period_ns": 15.9968,
      "target_ns": 15.9968
    },
    {
      "port": "lane2_clk",
      "period_ns": 15.9968,
      "target_ns": 15.9968
    },
    {
      "port": "lane3_clk",
      "period_ns": 15.9968,
      "target_ns": 15.9968
    },
    {
      "port": "reg_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lane0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane3_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ppmrx_tb",
    "files": [
      "tb/ppmrx_model.sv",
      "tb/ppmrx_tb.sv",
      "tb/rate_takeup_check.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=acceptance +then=reset_drift_ahead+reset_drift_back+far_reset_200+far_loss+far_loss_range+far_loss_94",
      "+test=removed_symbol +then=deskew_range+rate_reversals",
      "+test=lane_loss +then=stopped_clock+loss_drift_ahead+loss_drift_back+far_loss_200+broken_first_marker+withheld_reset",
      "+test=resets +then=lane_step+silent_lane",
      "+test=registers +then=phase_step+lone_lane+background_tie+background_false_wrap+background_missed_wrap+background_open_wrap+background_false_wrap_twice+background_rearm+edge_after_sign+edge_after_sign_retard",
      "+test=doppler +then=full_pair+far_reset_0+gain_realign_3+late_lag_3+late_join_1",
      "+test=missed_marker +then=early_return+align_frame+shift_realign+gain_realign+late_lag+far_loss_239+far_gain+half_missed+half_missed_pair",
      "+test=reg_reset +then=lane_reset+rate_steps",
      "+test=acceptance +seed=2 +then=random_acquisition",
      "+test=random_traffic +seed=3 +then=marker_counts+align_age+idle_cycles",
      "+test=fade +then=guard_light"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/ppmrx_model.sv",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/ppmrx_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
