// Realignment vote miter

module vote_miter
  import ppmrx_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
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
  input  logic                  bank_full
);

  // Outputs of one estimator, packed
  localparam int OUT = 1 + LANES + 1 + LANES + 8 + 1 + 9 + 2 + 1 + 1 + 1 + 1 + 8 + LANES;

  logic [OUT-1:0] reference;
  logic [OUT-1:0] candidate;

  skew_estimator u_reference (
    .clk, .rst_n, .lane_tracking, .aligned, .marker_valid, .marker_due, .marker_old,
    .marker_age, .place_known, .place_behind, .frame_match, .marker_settling, .silent,
    .ready, .stall_full, .changing, .marker_distance, .surplus, .write_age,
    .marker_period, .bank_full,
    .read (reference[0]), .align (reference[4:1]), .align_initial (reference[5]),
    .realign (reference[9:6]), .align_distance (reference[17:10]), .rebase (reference[18]),
    .base_surplus (reference[27:19]), .base_age (reference[29:28]), .group_issue (reference[30]),
    .group_marker (reference[31]), .realign_event (reference[32]), .group_drop_event (reference[33]),
    .align_age (reference[41:34]), .evict (reference[45:42])
  );

  skew_estimator_variant u_variant (
    .clk, .rst_n, .lane_tracking, .aligned, .marker_valid, .marker_due, .marker_old,
    .marker_age, .place_known, .place_behind, .frame_match, .marker_settling, .silent,
    .ready, .stall_full, .changing, .marker_distance, .surplus, .write_age,
    .marker_period, .bank_full,
    .read (candidate[0]), .align (candidate[4:1]), .align_initial (candidate[5]),
    .realign (candidate[9:6]), .align_distance (candidate[17:10]), .rebase (candidate[18]),
    .base_surplus (candidate[27:19]), .base_age (candidate[29:28]), .group_issue (candidate[30]),
    .group_marker (candidate[31]), .realign_event (candidate[32]), .group_drop_event (candidate[33]),
    .align_age (candidate[41:34]), .evict (candidate[45:42])
  );

  // Start both from reset
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb begin
    if (!started)
      assume (!rst_n);
    assert (reference == candidate);
  end

endmodule
