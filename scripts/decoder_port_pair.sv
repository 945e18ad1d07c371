// Decoder port pair

module decoder_port_pair
  import ppmrx_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   group_valid,
  input  logic [LANES-1:0][31:0] group_data,
  input  logic                   group_marker,
  input  logic                   bank_read,
  input  logic                   dec_ready,
  output logic [133:0]           release_ports,
  output logic [133:0]           fixed_ports,
  output logic [409:0]           release_state,
  output logic [409:0]           fixed_state,
  output logic [1:0]             fixed_write,
  output logic [1:0]             fixed_read
);

  logic         release_space;
  logic         release_valid;
  logic [127:0] release_data;
  logic [3:0]   release_keep;
  logic         release_marker;
  logic         fixed_space;
  logic         fixed_valid;
  logic [127:0] fixed_data;
  logic [3:0]   fixed_keep;
  logic         fixed_marker;

  // Instantiate release 1.1's port and the new one side by side
  decoder_port_release u_release (
    .clk          (clk),
    .rst_n        (rst_n),
    .group_valid  (group_valid),
    .group_data   (group_data),
    .group_marker (group_marker),
    .bank_read    (bank_read),
    .group_space  (release_space),
    .dec_valid    (release_valid),
    .dec_ready    (dec_ready),
    .dec_data     (release_data),
    .dec_keep     (release_keep),
    .dec_marker   (release_marker)
  );

  decoder_port u_fixed (
    .clk          (clk),
    .rst_n        (rst_n),
    .group_valid  (group_valid),
    .group_data   (group_data),
    .group_marker (group_marker),
    .bank_read    (bank_read),
    .group_space  (fixed_space),
    .dec_valid    (fixed_valid),
    .dec_ready    (dec_ready),
    .dec_data     (fixed_data),
    .dec_keep     (fixed_keep),
    .dec_marker   (fixed_marker)
  );

  // Collect the outputs
  assign release_ports = {release_space, release_valid, release_data, release_keep, release_marker};
  assign fixed_ports = {fixed_space, fixed_valid, fixed_data, fixed_keep, fixed_marker};

  // Collect the registers that the outputs do not show
  assign release_state = {u_release.outstanding, u_release.skid_write, u_release.skid_read, u_release.skid_count,
                          u_release.read_delay, u_release.skid_data, u_release.skid_keep, u_release.skid_marker};
  assign fixed_state = {u_fixed.outstanding, u_fixed.skid_write, u_fixed.skid_read, u_fixed.skid_count,
                        u_fixed.read_delay, u_fixed.skid_data, u_fixed.skid_keep, u_fixed.skid_marker};
  assign fixed_write = u_fixed.skid_write;
  assign fixed_read = u_fixed.skid_read;

endmodule
