// Lane alignment and output

module lane_align
  import ppmrx_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Lane symbols
  input  logic [LANES-1:0]       sym_valid,
  input  logic [LANES-1:0][31:0] sym_data,
  input  logic [LANES-1:0]       sym_marker,
  input  logic [LANES-1:0]       tracking,

  // Lane words
  input  logic [LANES-1:0]       word_valid,
  input  logic [LANES-1:0]       restart,
  input  logic [LANES-1:0]       stopped,

  // Frame length
  input  logic [15:0]            marker_period,

  // Decoder
  output logic                   dec_valid,
  input  logic                   dec_ready,
  output logic [127:0]           dec_data,
  output logic [3:0]             dec_keep,
  output logic                   dec_marker,

  // Status
  output logic [LANES-1:0]       aligned,
  output logic [LANES-1:0][8:0]  occupancy,
  output logic                   realign_event,
  output logic                   group_drop_event,
  output logic [LANES-1:0]       range_event
);

  logic                   read;
  logic [LANES-1:0]       align;
  logic                   align_initial;
  logic [LANES-1:0]       realign;
  logic [7:0]             align_distance;
  logic [7:0]             align_age;
  logic                   rebase;
  logic [8:0]             base_surplus;
  logic [1:0]             base_age;
  logic [LANES-1:0]       evict;

  logic [LANES-1:0]       lane_tracking;
  logic [LANES-1:0]       marker_valid;
  logic [LANES-1:0]       marker_due;
  logic [LANES-1:0]       marker_old;
  logic [LANES-1:0][7:0]  marker_age;
  logic [LANES-1:0]       place_known;
  logic [LANES-1:0]       place_behind;
  logic [LANES-1:0]       frame_match;
  logic [LANES-1:0]       marker_settling;
  logic [LANES-1:0]       silent;
  logic [LANES-1:0]       ready;
  logic [LANES-1:0]       stall_full;
  logic [LANES-1:0]       changing;
  logic [LANES-1:0][7:0]  marker_distance;
  logic [LANES-1:0][8:0]  surplus;
  logic [LANES-1:0][1:0]  write_age;
  logic [LANES-1:0][31:0] lane_word;

  logic                   bank_full;
  logic                   group_issue;
  logic                   group_marker;
  logic                   group_space;
  logic                   bank_read;
  logic                   group_valid;
  logic [LANES-1:0][31:0] group_data;
  logic                   group_marker_out;

  // Buffer each lane
  for (genvar lane = 0; lane < LANES; lane++) begin : deskew
    deskew_buffer u_deskew_buffer (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .sym_valid       (sym_valid[lane]),
      .sym_data        (sym_data[lane]),
      .sym_marker      (sym_marker[lane]),
      .tracking        (tracking[lane]),
      .word_taken      (word_valid[lane]),
      .restart         (restart[lane]),
      .stopped         (stopped[lane]),
      .read            (read),
      .align           (align[lane]),
      .align_initial   (align_initial),
      .realign         (realign[lane]),
      .align_distance  (align_distance),
      .align_age       (align_age),
      .rebase          (rebase),
      .base_surplus    (base_surplus),
      .base_age        (base_age),
      .any_aligned     (|aligned),
      .evict           (evict[lane]),
      .lane_tracking   (lane_tracking[lane]),
      .aligned         (aligned[lane]),
      .marker_valid    (marker_valid[lane]),
      .marker_due      (marker_due[lane]),
      .marker_old      (marker_old[lane]),
      .marker_age      (marker_age[lane]),
      .place_known     (place_known[lane]),
      .place_behind    (place_behind[lane]),
      .frame_match     (frame_match[lane]),
      .marker_settling (marker_settling[lane]),
      .silent          (silent[lane]),
      .ready           (ready[lane]),
      .stall_full      (stall_full[lane]),
      .changing        (changing[lane]),
      .marker_distance (marker_distance[lane]),
      .surplus         (surplus[lane]),
      .write_age       (write_age[lane]),
      .occupancy       (occupancy[lane]),
      .range_event     (range_event[lane]),
      .word            (lane_word[lane])
    );
  end

  skew_estimator u_skew_estimator (
    .clk              (clk),
    .rst_n            (rst_n),
    .lane_tracking    (lane_tracking),
    .aligned          (aligned),
    .marker_valid     (marker_valid),
    .marker_due       (marker_due),
    .marker_old       (marker_old),
    .marker_age       (marker_age),
    .place_known      (place_known),
    .place_behind     (place_behind),
    .frame_match      (frame_match),
    .marker_settling  (marker_settling),
    .silent           (silent),
    .ready            (ready),
    .stall_full       (stall_full),
    .changing         (changing),
    .marker_distance  (marker_distance),
    .surplus          (surplus),
    .write_age        (write_age),
    .marker_period    (marker_period),
    .bank_full        (bank_full),
    .read             (read),
    .align            (align),
    .align_initial    (align_initial),
    .realign          (realign),
    .align_distance   (align_distance),
    .align_age        (align_age),
    .rebase           (rebase),
    .base_surplus     (base_surplus),
    .base_age         (base_age),
    .evict            (evict),
    .group_issue      (group_issue),
    .group_marker     (group_marker),
    .realign_event    (realign_event),
    .group_drop_event (group_drop_event)
  );

  assembly u_assembly (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .group_issue      (group_issue),
    .group_marker     (group_marker),
    .lane_word        (lane_word),
    .bank_full        (bank_full),
    .group_space      (group_space),
    .bank_read        (bank_read),
    .group_valid      (group_valid),
    .group_data       (group_data),
    .group_marker_out (group_marker_out)
  );

  decoder_port u_decoder_port (
    .clk          (clk),
    .rst_n        (rst_n),
    .group_valid  (group_valid),
    .group_data   (group_data),
    .group_marker (group_marker_out),
    .bank_read    (bank_read),
    .group_space  (group_space),
    .dec_valid    (dec_valid),
    .dec_ready    (dec_ready),
    .dec_data     (dec_data),
    .dec_keep     (dec_keep),
    .dec_marker   (dec_marker)
  );

endmodule
