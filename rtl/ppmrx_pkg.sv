// Receiver parameters

package ppmrx_pkg;

  // Hypothesis engines per lane (4 to 16)
  parameter int HYPOTHESES = 10;

  parameter int LANES = 4;

  // Symbol framing
  parameter int SLOTS_PER_WORD = 8;
  parameter int SLOTS_PER_SYMBOL = 20;
  parameter int DATA_SLOTS = 16;

  // Sync marker, decided slots in order of arrival
  parameter int MARKER_LENGTH = 8;
  parameter logic [3:0] MARKER_SLOTS [MARKER_LENGTH] = '{4'd3, 4'd12, 4'd0, 4'd15, 4'd6, 4'd9, 4'd10, 4'd5};

  // Lock tests (guard sum times 32 against the total)
  parameter int GUARD_RATIO_SHIFT = 5;

  // Timing loop latency in core cycles, from the pop of the first word to
  // the lane phase register
  parameter int LOOP_LATENCY_LIMIT = 12;

  // Deskew buffers and banks
  parameter int DESKEW_DEPTH = 256;
  parameter int BANK_DEPTH = 512;
  parameter int RANGE_LIMIT = 252;
  parameter int STALL_LIMIT = 248;

  // Floor margin at alignment and rejoin, in symbols
  parameter int FLOOR_MARGIN = 2;

  // Kept place of a lane out of the groups
  // A lane that has lost its words counts time at 6 slots per core cycle.
  // A kept place may be off by PLACE_MARGIN symbols.
  parameter int CORE_CYCLE_SLOTS = 6;
  parameter int PLACE_MARGIN = 8;

  // Core cycles without a symbol after which an aligned lane is silent
  parameter int SILENT_LIMIT = 128;

  // Register defaults
  parameter logic [15:0] ID_VALUE = 16'h5052;
  parameter logic [15:0] VERSION_VALUE = 16'h0300;
  parameter logic [9:0] DWELL_DEFAULT = 10'd128;
  parameter logic [15:0] MIN_PHOTONS_DEFAULT = 16'd64;
  parameter logic [15:0] MARKER_PERIOD_DEFAULT = 16'd3788;
  parameter logic [15:0] MARKER_PERIOD_MIN = 16'd512;
  parameter logic [3:0] KP_SHIFT_DEFAULT = 4'd6;
  parameter logic [3:0] KI_SHIFT_DEFAULT = 4'd12;

  // Lane lock states
  typedef enum logic [1:0] {
    SEARCH = 2'd0,
    VERIFY = 2'd1,
    TRACK = 2'd2,
    LOST = 2'd3
  } lock_state_t;

endpackage
