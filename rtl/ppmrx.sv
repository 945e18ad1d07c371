// PPM channel receiver

module ppmrx
  import ppmrx_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         lane0_clk,
  input  logic         lane0_rst_n,
  input  logic [15:0]  lane0_data,
  input  logic         lane0_valid,

  input  logic         lane1_clk,
  input  logic         lane1_rst_n,
  input  logic [15:0]  lane1_data,
  input  logic         lane1_valid,

  input  logic         lane2_clk,
  input  logic         lane2_rst_n,
  input  logic [15:0]  lane2_data,
  input  logic         lane2_valid,

  input  logic         lane3_clk,
  input  logic         lane3_rst_n,
  input  logic [15:0]  lane3_data,
  input  logic         lane3_valid,

  output logic         dec_valid,
  input  logic         dec_ready,
  output logic [127:0] dec_data,
  output logic [3:0]   dec_keep,
  output logic         dec_marker,

  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [15:0]  reg_wdata,
  output logic         reg_ack,
  output logic [15:0]  reg_rdata,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [12:0]  scan_in,
  output logic [12:0]  scan_out
);

  logic                   core_reset_n;
  logic                   core_reset_sync_n;
  logic                   reg_reset_n;
  logic                   reg_reset_sync_n;

  logic [LANES-1:0]       lane_clk;
  logic [LANES-1:0]       lane_rst_n;
  logic [LANES-1:0][15:0] lane_data;
  logic [LANES-1:0]       lane_valid;

  logic [LANES-1:0]       word_valid;
  logic [LANES-1:0][15:0] word;
  logic [LANES-1:0]       restart;
  logic [LANES-1:0]       stopped;
  logic [LANES-1:0][7:0]  word_drops;
  logic [LANES-1:0]       word_drop_event;

  logic [LANES-1:0]       err_valid;
  logic [LANES-1:0][2:0]  err_offset;
  logic [LANES-1:0][7:0]  err_stamp;
  logic [LANES-1:0]       tracking;
  logic [LANES-1:0]       track_start;
  logic [LANES-1:0][1:0]  lane_state;
  logic [LANES-1:0][4:0]  lane_offset;
  logic [LANES-1:0]       loss_event;
  logic [LANES-1:0]       slip_adv_event;
  logic [LANES-1:0]       slip_ret_event;
  logic [LANES-1:0]       missed_marker_event;
  logic [LANES-1:0]       marker_event;

  logic [LANES-1:0]       sym_valid;
  logic [LANES-1:0][31:0] sym_data;
  logic [LANES-1:0]       sym_marker;
  logic [LANES-1:0]       sym_tracking;

  logic [LANES-1:0]       aligned;
  logic [LANES-1:0][8:0]  occupancy;
  logic [LANES-1:0]       range_event;
  logic                   realign_event;
  logic                   group_drop_event;

  logic                   enable;
  logic [9:0]             dwell;
  logic [15:0]            min_photons;
  logic [4:0]             engines;
  logic [15:0]            marker_period;
  logic [31:0]            doppler;
  logic [3:0]             kp_shift;
  logic [3:0]             ki_shift;
  logic [15:0]            nco_phase;
  logic                   rate_up;
  logic                   rate_down;

  logic                   request_valid;
  logic                   request_write;
  logic [7:0]             request_addr;
  logic [15:0]            request_wdata;
  logic                   request_pop;
  logic                   request_stop;
  logic                   response_ready;
  logic                   response_push;
  logic [15:0]            response_data;
  logic                   response_stop;

  // Tie off scan outputs until stitching
  assign scan_out = '0;

  // Synchronize core and register resets
  reset_sync u_core_reset (
    .clk        (core_clk),
    .rst_in_n   (core_rst_n),
    .scan_mode  (scan_mode),
    .rst_n      (core_reset_n),
    .rst_sync_n (core_reset_sync_n)
  );

  reset_sync u_reg_reset (
    .clk        (reg_clk),
    .rst_in_n   (reg_rst_n),
    .scan_mode  (scan_mode),
    .rst_n      (reg_reset_n),
    .rst_sync_n (reg_reset_sync_n)
  );

  // Gather lane ports
  assign lane_clk = {lane3_clk, lane2_clk, lane1_clk, lane0_clk};
  assign lane_rst_n = {lane3_rst_n, lane2_rst_n, lane1_rst_n, lane0_rst_n};
  assign lane_data = {lane3_data, lane2_data, lane1_data, lane0_data};
  assign lane_valid = {lane3_valid, lane2_valid, lane1_valid, lane0_valid};

  // Build lane front ends and pipelines
  for (genvar i = 0; i < LANES; i++) begin : lane
    logic        reset_sync_n;
    logic        sym_valid_framed;
    logic [31:0] sym_data_framed;
    logic [3:0]  sym_slot_framed;

    reset_sync u_reset (
      .clk        (lane_clk[i]),
      .rst_in_n   (lane_rst_n[i]),
      .scan_mode  (scan_mode),
      .rst_n      (),
      .rst_sync_n (reset_sync_n)
    );

    lane_capture u_capture (
      .lane_clk        (lane_clk[i]),
      .lane_rst_sync_n (reset_sync_n),
      .lane_data       (lane_data[i]),
      .lane_valid      (lane_valid[i]),
      .core_clk        (core_clk),
      .core_rst_n      (core_reset_n),
      .core_rst_sync_n (core_reset_sync_n),
      .word_valid      (word_valid[i]),
      .word            (word[i]),
      .restart         (restart[i]),
      .stopped         (stopped[i]),
      .drop_count      (word_drops[i]),
      .drop_event      (word_drop_event[i])
    );

    slot_sync u_sync (
      .clk            (core_clk),
      .rst_n          (core_reset_n),
      .scan_en        (scan_en),
      .word_valid     (word_valid[i]),
      .word           (word[i]),
      .restart        (restart[i]),
      .enable         (enable),
      .dwell          (dwell),
      .min_photons    (min_photons),
      .engines        (engines),
      .rate_up        (rate_up),
      .rate_down      (rate_down),
      .err_valid      (err_valid[i]),
      .err_offset     (err_offset[i]),
      .err_stamp      (err_stamp[i]),
      .tracking       (tracking[i]),
      .track_start    (track_start[i]),
      .sym_valid      (sym_valid_framed),
      .sym_data       (sym_data_framed),
      .sym_slot       (sym_slot_framed),
      .state          (lane_state[i]),
      .offset         (lane_offset[i]),
      .loss_event     (loss_event[i]),
      .slip_adv_event (slip_adv_event[i]),
      .slip_ret_event (slip_ret_event[i])
    );

    marker_detect u_marker (
      .clk                 (core_clk),
      .rst_n               (core_reset_n),
      .marker_period       (marker_period),
      .tracking_in         (tracking[i]),
      .sym_valid_in        (sym_valid_framed),
      .sym_data_in         (sym_data_framed),
      .sym_slot_in         (sym_slot_framed),
      .sym_valid           (sym_valid[i]),
      .sym_data            (sym_data[i]),
      .sym_marker          (sym_marker[i]),
      .tracking            (sym_tracking[i]),
      .missed_marker_event (missed_marker_event[i]),
      .marker_event        (marker_event[i])
    );
  end

  // Close the shared timing loop
  timing_loop u_timing_loop (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .doppler      (doppler),
    .kp_shift     (kp_shift),
    .ki_shift     (ki_shift),
    .err_valid    (err_valid),
    .err_offset   (err_offset),
    .err_stamp    (err_stamp),
    .tracking     (tracking),
    .track_start  (track_start),
    .nco_phase    (nco_phase),
    .rate_up      (rate_up),
    .rate_down    (rate_down)
  );

  // Align lanes and feed the decoder
  lane_align u_lane_align (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .sym_valid        (sym_valid),
    .sym_data         (sym_data),
    .sym_marker       (sym_marker),
    .tracking         (sym_tracking),
    .word_valid       (word_valid),
    .restart          (restart),
    .stopped          (stopped),
    .marker_period    (marker_period),
    .dec_valid        (dec_valid),
    .dec_ready        (dec_ready),
    .dec_data         (dec_data),
    .dec_keep         (dec_keep),
    .dec_marker       (dec_marker),
    .aligned          (aligned),
    .occupancy        (occupancy),
    .realign_event    (realign_event),
    .group_drop_event (group_drop_event),
    .range_event      (range_event)
  );

  // Carry register requests
  reg_port u_reg_port (
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_reset_n),
    .reg_rst_sync_n  (reg_reset_sync_n),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .core_clk        (core_clk),
    .core_rst_sync_n (core_reset_sync_n),
    .request_valid   (request_valid),
    .request_write   (request_write),
    .request_addr    (request_addr),
    .request_wdata   (request_wdata),
    .request_pop     (request_pop),
    .request_stop    (request_stop),
    .response_ready  (response_ready),
    .response_push   (response_push),
    .response_data   (response_data),
    .response_stop   (response_stop)
  );

  // Keep registers and counters
  csr u_csr (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .rst_sync_n          (core_reset_sync_n),
    .request_valid       (request_valid),
    .request_write       (request_write),
    .request_addr        (request_addr),
    .request_wdata       (request_wdata),
    .request_pop         (request_pop),
    .request_stop        (request_stop),
    .response_ready      (response_ready),
    .response_push       (response_push),
    .response_data       (response_data),
    .response_stop       (response_stop),
    .enable              (enable),
    .dwell               (dwell),
    .min_photons         (min_photons),
    .engines             (engines),
    .marker_period       (marker_period),
    .doppler             (doppler),
    .kp_shift            (kp_shift),
    .ki_shift            (ki_shift),
    .lane_state          (lane_state),
    .lane_offset         (lane_offset),
    .lane_occupancy      (occupancy),
    .lane_word_drops     (word_drops),
    .word_drop_event     (word_drop_event),
    .loss_event          (loss_event),
    .slip_adv_event      (slip_adv_event),
    .slip_ret_event      (slip_ret_event),
    .missed_marker_event (missed_marker_event),
    .marker_event        (marker_event),
    .range_event         (range_event),
    .aligned             (aligned),
    .realign_event       (realign_event),
    .group_drop_event    (group_drop_event),
    .nco_phase           (nco_phase)
  );

endmodule
