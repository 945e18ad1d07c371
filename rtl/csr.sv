// Control and status registers

module csr
  import ppmrx_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   rst_sync_n,

  input  logic                   request_valid,
  input  logic                   request_write,
  input  logic [7:0]             request_addr,
  input  logic [15:0]            request_wdata,
  output logic                   request_pop,
  input  logic                   request_stop,
  input  logic                   response_ready,
  output logic                   response_push,
  output logic [15:0]            response_data,
  input  logic                   response_stop,

  output logic                   enable,
  output logic [9:0]             dwell,
  output logic [15:0]            min_photons,
  output logic [4:0]             engines,
  output logic [15:0]            marker_period,
  output logic [31:0]            doppler,
  output logic [3:0]             kp_shift,
  output logic [3:0]             ki_shift,

  input  logic [LANES-1:0][1:0]  lane_state,
  input  logic [LANES-1:0][4:0]  lane_offset,
  input  logic [LANES-1:0][8:0]  lane_occupancy,
  input  logic [LANES-1:0][7:0]  lane_word_drops,
  input  logic [LANES-1:0]       word_drop_event,
  input  logic [LANES-1:0]       loss_event,
  input  logic [LANES-1:0]       slip_adv_event,
  input  logic [LANES-1:0]       slip_ret_event,
  input  logic [LANES-1:0]       missed_marker_event,
  input  logic [LANES-1:0]       marker_event,
  input  logic [LANES-1:0]       range_event,
  input  logic [LANES-1:0]       aligned,
  input  logic                   realign_event,
  input  logic                   group_drop_event,
  input  logic [15:0]            nco_phase
);

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_VERSION = 8'h01;
  localparam logic [7:0] ADDR_CONTROL = 8'h02;
  localparam logic [7:0] ADDR_DWELL = 8'h03;
  localparam logic [7:0] ADDR_MIN_PHOTONS = 8'h04;
  localparam logic [7:0] ADDR_MARKER_PERIOD = 8'h05;
  localparam logic [7:0] ADDR_DOPPLER_LO = 8'h06;
  localparam logic [7:0] ADDR_DOPPLER_HI = 8'h07;
  localparam logic [7:0] ADDR_LOOP_GAIN = 8'h08;
  localparam logic [7:0] ADDR_LOCK_STATUS = 8'h09;
  localparam logic [7:0] ADDR_EVENTS = 8'h0A;
  localparam logic [7:0] ADDR_REALIGN_COUNT = 8'h0B;
  localparam logic [7:0] ADDR_GROUP_DROP_COUNT = 8'h0C;
  localparam logic [7:0] ADDR_NCO_PHASE = 8'h0D;
  localparam logic [7:0] ADDR_LANE_FIRST = 8'h10;
  localparam logic [7:0] ADDR_LANE_END = 8'h30;

  localparam logic [2:0] FIELD_OFFSET = 3'd0;
  localparam logic [2:0] FIELD_OCCUPANCY = 3'd1;
  localparam logic [2:0] FIELD_WORD_DROPS = 3'd2;
  localparam logic [2:0] FIELD_LOSS_COUNT = 3'd3;
  localparam logic [2:0] FIELD_SLIP_ADV = 3'd4;
  localparam logic [2:0] FIELD_SLIP_RET = 3'd5;
  localparam logic [2:0] FIELD_MISSED_MARKERS = 3'd6;
  localparam logic [2:0] FIELD_MARKERS = 3'd7;

  localparam logic [4:0] ENGINES_MIN = 5'd4;
  localparam logic [4:0] ENGINES_MAX = 5'(HYPOTHESES);
  localparam logic [9:0] DWELL_MIN = 10'd16;

  logic        stop;
  logic        held;
  logic        response_pending;
  logic        execute;
  logic        command_write;
  logic [7:0]  command_addr;
  logic [15:0] command_wdata;
  logic        write_strobe;
  logic        read_strobe;
  logic        lane_window;
  logic [1:0]  lane_index;
  logic [2:0]  lane_field;
  logic [15:0] read_data;

  logic [15:0] doppler_shadow;
  logic [14:0] events;
  logic [14:0] event_set;
  logic [14:0] event_clear;
  logic [15:0] realign_count;
  logic [15:0] group_drop_count;
  logic [7:0]  loss_count [LANES];
  logic [7:0]  slip_adv_count [LANES];
  logic [7:0]  slip_ret_count [LANES];
  logic [7:0]  missed_marker_count [LANES];
  logic [7:0]  marker_count [LANES];

  // Count up, saturate, restart at the event on a read clear
  function automatic logic [7:0] next_count8(input logic [7:0] count, input logic hit, input logic clear);
    logic [7:0] result;
    result = count;
    if (clear) begin
      result = {7'd0, hit};
    end else if (hit && count != 8'hff) begin
      result = count + 8'd1;
    end
    return result;
  endfunction

  function automatic logic [15:0] next_count16(input logic [15:0] count, input logic hit, input logic clear);
    logic [15:0] result;
    result = count;
    if (clear) begin
      result = {15'd0, hit};
    end else if (hit && count != 16'hffff) begin
      result = count + 16'd1;
    end
    return result;
  endfunction

  // Discard on a stop of either FIFO
  // A register-domain reset stops both FIFOs, and the request and response
  // held here are dropped in that cycle, so nothing old answers a later
  // request.
  assign stop = request_stop || response_stop;

  // Take one request at a time
  assign request_pop = request_valid && !held && !response_pending && !stop;
  assign execute = held && !stop;
  assign response_push = response_pending && response_ready && !stop;

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      held <= 1'b0;
      response_pending <= 1'b0;
    end else if (stop) begin
      held <= 1'b0;
      response_pending <= 1'b0;
    end else begin
      held <= request_pop;
      if (execute) begin
        response_pending <= 1'b1;
      end else if (response_push) begin
        response_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request_pop) begin
      command_write <= request_write;
      command_addr <= request_addr;
      command_wdata <= request_wdata;
    end
  end

  // Decode address
  assign write_strobe = execute && command_write;
  assign read_strobe = execute && !command_write;
  assign lane_window = command_addr >= ADDR_LANE_FIRST && command_addr < ADDR_LANE_END;
  assign lane_index = 2'(command_addr[5:3] - 3'd2);
  assign lane_field = command_addr[2:0];

  // Select read data
  always_comb begin
    read_data = '0;
    if (lane_window) begin
      case (lane_field)
        FIELD_OFFSET:         read_data = {11'd0, lane_offset[lane_index]};
        FIELD_OCCUPANCY:      read_data = {7'd0, lane_occupancy[lane_index]};
        FIELD_WORD_DROPS:     read_data = {8'd0, lane_word_drops[lane_index]};
        FIELD_LOSS_COUNT:     read_data = {8'd0, loss_count[lane_index]};
        FIELD_SLIP_ADV:       read_data = {8'd0, slip_adv_count[lane_index]};
        FIELD_SLIP_RET:       read_data = {8'd0, slip_ret_count[lane_index]};
        FIELD_MISSED_MARKERS: read_data = {8'd0, missed_marker_count[lane_index]};
        default:              read_data = {8'd0, marker_count[lane_index]};
      endcase
    end else begin
      case (command_addr)
        ADDR_ID:               read_data = ID_VALUE;
        ADDR_VERSION:          read_data = VERSION_VALUE;
        ADDR_CONTROL:          read_data = {3'd0, engines, 7'd0, enable};
        ADDR_DWELL:            read_data = {6'd0, dwell};
        ADDR_MIN_PHOTONS:      read_data = min_photons;
        ADDR_MARKER_PERIOD:    read_data = marker_period;
        ADDR_DOPPLER_LO:       read_data = doppler[15:0];
        ADDR_DOPPLER_HI:       read_data = doppler[31:16];
        ADDR_LOOP_GAIN:        read_data = {8'd0, ki_shift, kp_shift};
        ADDR_LOCK_STATUS:      read_data = {4'd0, aligned, lane_state};
        ADDR_EVENTS:           read_data = {1'b0, events};
        ADDR_REALIGN_COUNT:    read_data = realign_count;
        ADDR_GROUP_DROP_COUNT: read_data = group_drop_count;
        ADDR_NCO_PHASE:        read_data = nco_phase;
        default:               read_data = '0;
      endcase
    end
  end

  // Register response
  // A write answers with zero.
  always_ff @(posedge clk) begin
    if (execute) begin
      response_data <= command_write ? 16'd0 : read_data;
    end
  end

  // Write configuration
  // Out-of-range values are stored clamped, so the lanes never see them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b1;
      engines <= ENGINES_MAX;
      dwell <= DWELL_DEFAULT;
      min_photons <= MIN_PHOTONS_DEFAULT;
      marker_period <= MARKER_PERIOD_DEFAULT;
      doppler_shadow <= '0;
      doppler <= '0;
      kp_shift <= KP_SHIFT_DEFAULT;
      ki_shift <= KI_SHIFT_DEFAULT;
    end else if (write_strobe) begin
      case (command_addr)
        ADDR_CONTROL: begin
          enable <= command_wdata[0];
          if (command_wdata[12:8] < ENGINES_MIN) begin
            engines <= ENGINES_MIN;
          end else if (command_wdata[12:8] > ENGINES_MAX) begin
            engines <= ENGINES_MAX;
          end else begin
            engines <= command_wdata[12:8];
          end
        end
        ADDR_DWELL: begin
          if (command_wdata[9:0] < DWELL_MIN) begin
            dwell <= DWELL_MIN;
          end else begin
            dwell <= {command_wdata[9:1], 1'b0};
          end
        end
        ADDR_MIN_PHOTONS: begin
          min_photons <= command_wdata;
        end
        ADDR_MARKER_PERIOD: begin
          if (command_wdata < MARKER_PERIOD_MIN) begin
            marker_period <= MARKER_PERIOD_MIN;
          end else begin
            marker_period <= command_wdata;
          end
        end
        ADDR_DOPPLER_LO: begin
          doppler_shadow <= command_wdata;
        end
        ADDR_DOPPLER_HI: begin
          doppler <= {command_wdata, doppler_shadow};
        end
        ADDR_LOOP_GAIN: begin
          kp_shift <= command_wdata[3:0];
          ki_shift <= command_wdata[7:4];
        end
        default: begin
        end
      endcase
    end
  end

  // Gather events
  // A hardware event wins over a write-one-to-clear of the same bit.
  assign event_set = {
    |missed_marker_event,
    realign_event,
    group_drop_event,
    loss_event,
    range_event,
    word_drop_event
  };

  assign event_clear = (write_strobe && command_addr == ADDR_EVENTS) ? command_wdata[14:0] : 15'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      events <= '0;
    end else begin
      events <= (events & ~event_clear) | event_set;
    end
  end

  // Count shared events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      realign_count <= '0;
      group_drop_count <= '0;
    end else begin
      realign_count <= next_count16(realign_count, realign_event, read_strobe && command_addr == ADDR_REALIGN_COUNT);
      group_drop_count <= next_count16(group_drop_count, group_drop_event, read_strobe && command_addr == ADDR_GROUP_DROP_COUNT);
    end
  end

  // Count lane events
  for (genvar lane = 0; lane < LANES; lane++) begin : lane_counters
    logic lane_read;

    assign lane_read = read_strobe && lane_window && lane_index == 2'(lane);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        loss_count[lane] <= '0;
        slip_adv_count[lane] <= '0;
        slip_ret_count[lane] <= '0;
        missed_marker_count[lane] <= '0;
        marker_count[lane] <= '0;
      end else begin
        loss_count[lane] <= next_count8(loss_count[lane], loss_event[lane], lane_read && lane_field == FIELD_LOSS_COUNT);
        slip_adv_count[lane] <= next_count8(slip_adv_count[lane], slip_adv_event[lane], lane_read && lane_field == FIELD_SLIP_ADV);
        slip_ret_count[lane] <= next_count8(slip_ret_count[lane], slip_ret_event[lane], lane_read && lane_field == FIELD_SLIP_RET);
        missed_marker_count[lane] <= next_count8(missed_marker_count[lane], missed_marker_event[lane], lane_read && lane_field == FIELD_MISSED_MARKERS);
        marker_count[lane] <= next_count8(marker_count[lane], marker_event[lane], lane_read && lane_field == FIELD_MARKERS);
      end
    end
  end

  // Check the marker period
  assert property (@(posedge clk) disable iff (!rst_n) marker_period >= MARKER_PERIOD_MIN)
    else $error("MARKER_PERIOD below its minimum");

endmodule
