// Cycle model of the timing loop

#include <algorithm>
#include <atomic>
#include <cmath>
#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <map>
#include <memory>
#include <random>
#include <string>
#include <thread>
#include <tuple>
#include <vector>

namespace {

constexpr int LANES = 4;
constexpr int WIDE = 48;
constexpr uint64_t WIDE_MASK = (uint64_t(1) << WIDE) - 1;
constexpr uint32_t LEAD_SHIFT = 3;
constexpr int PULSE = 3;
constexpr int RING = 1 << 16;
constexpr double CORE_NS = 12.0;
constexpr double LANE_NS = 16.0;
constexpr int GUARD_RATIO_SHIFT = 5;

// Words from LOST back to TRACK: two search dwells and a verify dwell of
// 160 words each, and the drain, scan, settle and decide cycles between
enum { REACQUIRE_WORDS = 506 };

// Framing zones of the wrap finder
enum Zone { NEUTRAL, ARM_ADVANCE, ARM_RETARD, POST_ADVANCE, POST_RETARD };

// Source of the slip requests: the loop's half-slot crossings, a count of
// the finder's wraps, or the registered framing shift (release 1.3)
enum SlipSource { CROSSING, FINDER, SHIFT };

// Change of a lane's drift at a step: none, a change of the drift's sign, or
// a drift against the lane's last wrap (across a hold at rate 0)
enum Change { STEADY, SIGN_CHANGE, WRAP_CHANGE, CHANGES };

// Drift against the rate at a step: release 1.2's model, the testbench's,
// or the rate from 16 cycles before the drift to 32 after it
enum Timing { FM1_TIMING, BENCH_TIMING, SPREAD_TIMING };

// Integrator at a write of the rate
enum IntegralWrite { KEEP, CLEAR, HALVE };

// Lane periods from one step to the next: steps that keep the lane's
// direction, the three kinds of turning step, the lone lane and the lane
// after a reset or a reacquisition
enum Kind { KEEP_KIND, REVERSAL_KIND, TO_ZERO_KIND, FROM_ZERO_KIND, LONE_KIND, REACQUIRE_KIND, KINDS };
const char *KIND_NAMES[KINDS] = {"keep", "reversal", "to 0", "from 0", "lone", "reacquire"};

// Turn signals of the wrap finder
enum TurnRate { RATE_NONE, RATE_EDGE, RATE_ALL };
enum TurnChange { CHANGE_NONE, CHANGE_HOLD, CHANGE_ERASE };
enum TurnErase { ERASE_NONE, ERASE_ALL, ERASE_RATE, ERASE_MEMORY };

// A rate below this magnitude (about 244 ppm) counts as 0, since a lane's
// own offset of up to 200 ppm can then drift it either way
constexpr int32_t RATE_FLOOR = 0x600000;
constexpr int MAX_RATE_DELAY = 8;

int sign_of_rate(uint32_t doppler) {
  int32_t value = int32_t(doppler);
  return value >= RATE_FLOOR ? 1 : value <= -RATE_FLOOR ? -1 : 0;
}

struct Options {
  int mode = 1;                  // 0 release 1.1 live framing, 1 wrap finder
  bool count_slips = true;       // requests as one count, else two flags
  int kp_shift = 6;
  int ki_shift = 12;
  long min_wraps = 10000;
  int hold_min = 300;
  int hold_max = 5000;
  int first_hold = -1;           // hold before the first step, hold_max if negative
  unsigned seed = 1;
  bool lock = true;              // guard test of TRACK, LOST and reacquisition
  int dwell = 64;
  int min_photons = 64;
  double ppm = 200.0;            // clock offsets drawn within this, either way
  int segments = 4;              // runs of a step pair, each with its own offsets
  int slip_source = CROSSING;
  bool doppler_bound = false;
  int integral_write = KEEP;
  bool lane_integral = false;
  bool hold_tentative = false;   // a wrap on an edge pulse stays tentative over edge pulses
  bool finder_bound = false;     // the finder takes no wrap against the sign of DOPPLER
  bool confirm_slips = false;    // a wrap on an edge pulse asks for its slip once confirmed
  bool post_guard = false;       // a pulse outside the data slots turns a wrap back
  bool early_slip = false;       // a slip moves the symbol in collection when it can
  bool guard_credit = false;     // the guard sum leaves out data pulses of a shifted symbol
  bool late_one = false;         // symbols delivered one later, framed by the next one's finding
  bool shift_guard = false;      // the guard sum counts a word only while the registered shift is 0
  bool fm1_count = false;        // slip count of release 1.2's first model, not the RTL's
  bool zero_wraps = false;       // steps to rate 0 also run to their wraps, from the clock offsets
  int timing = SPREAD_TIMING;    // drift against the rate at a step
  int turn_rate = RATE_NONE;     // no edge wrap (or no wrap) against the sign of a nonzero rate
  int turn_change = CHANGE_NONE; // edge wraps after a rate write held back or erased
  int turn_erase = ERASE_NONE;   // symbols erased while an edge wrap is tentative
  bool turn_sides = false;       // tentative edge wraps settled by the slot and the side pulses
  bool turn_memory = false;      // direction of the last wrap at rate 0, used at rate 0
  bool turn_take_back = false;   // a tentative wrap against the turn signal is taken back
  bool memory_by_sign = false;   // the memory learns from wraps found by sign only
  bool memory_settled = false;   // the memory learns only 64 cycles or more after a rate write
  bool turn_post = false;        // an edge pulse after a wrap is a wrap back when the signal agrees
  bool memory_twice = false;     // the memory learns from two wraps of one way between rate writes
  int rate_delay = 0;            // core cycles from the loop's rate to the lanes' finders
  int keep = 0;                  // symbols a lane holds before it delivers them
  bool keep_erase = false;       // a kept symbol that leaves while its wrap is tentative is erased
  int window_before = -1;        // erase symbols framed this many cycles before a rate write ...
  int window_after = 0;          // ... to this many after it, when window_before is 0 or more
  bool restart_edge = false;     // no edge wrap after a return to TRACK before a dead-zone pulse
  bool keep_back = false;        // a wrap found after edge pulses takes the kept edge symbols too
  bool confirm_sign = false;     // a tentative wrap is confirmed only by m of the far side, taken back by the near side
  bool data_light = false;       // an edge pulse off centre puts its neighbour photon nowhere (release 3.0's model)
  int background = 0;            // one background photon in this many slots, 0 for none
  bool edge_guard = false;       // the guard test leaves out the guard slot beside a decided edge pulse
  bool two_symbols = false;      // a wrap seen by the sign alone is tentative, and ties and two-sided pulses are not judged
  bool sign_twice = false;       // a wrap seen by the sign alone needs two more symbols of its sign to be confirmed
  bool sign_rearm = false;       // a wrap by sign taken back by a symbol of the sign before it leaves the finder armed
  bool background_before = false; // background drawn twice in the slot before data slot 0 (the models up to FM27)
  bool edge_back = false;        // an edge pulse of m = 0 in a tentative wrap's own edge slot takes it back
};

// Forms of a background photon beside a pulse, each on one lane
enum Form { NO_FORM, TIE_FORM, FALSE_WRAP_FORM, MISSED_WRAP_FORM, FALSE_WRAP2_FORM, FORMS };
const char *FORM_NAMES[FORMS] = {"none", "tie", "false wrap", "missed wrap", "false wrap 2"};

struct Phase {
  uint32_t value = 0;
  uint32_t carry = 0;            // pending carries into bits 8, 16 and 24
};

// Three rows to two without carry propagation
void compress(uint64_t a, uint64_t b, uint64_t c, uint64_t &sum, uint64_t &carry) {
  a &= WIDE_MASK;
  b &= WIDE_MASK;
  c &= WIDE_MASK;
  sum = a ^ b ^ c;
  carry = (((a & b) | (a & c) | (b & c)) << 1) & WIDE_MASK;
}

void combine(uint32_t r1, uint32_t r2, uint32_t r3, uint32_t r4, uint32_t &sum, uint32_t &carry) {
  uint64_t s1, c1, s2, c2;
  compress(r1, r2, r3, s1, c1);
  compress(s1, c1, r4, s2, c2);
  sum = uint32_t(s2);
  carry = uint32_t(c2);
}

Phase accumulate(const Phase &phase, uint32_t row1, uint32_t row2) {
  uint64_t s, c;
  compress(phase.value, row1, row2, s, c);
  uint32_t sum = uint32_t(s), carry = uint32_t(c);
  Phase result;
  for (int k = 0; k < 4; k++) {
    uint32_t in = k == 0 ? 0 : (phase.carry >> (k - 1)) & 1;
    uint32_t chunk = ((sum >> (8 * k)) & 0xFF) + ((carry >> (8 * k)) & 0xFF) + in;
    result.value |= (chunk & 0xFF) << (8 * k);
    if (k < 3) result.carry |= (chunk >> 8) << k;
  }
  return result;
}

uint32_t pending_carries(const Phase &phase) {
  return ((phase.carry >> 2) & 1) << 24 | ((phase.carry >> 1) & 1) << 16 | (phase.carry & 1) << 8;
}

uint32_t shift_row(uint64_t row, int shift) {
  int64_t wide = int64_t(row << (64 - WIDE)) >> (64 - WIDE);
  return uint32_t(wide >> shift);
}

// Interval end of the measured offset, as the loop picks it
int nearest_end(int offset, int eighth) {
  if (offset == 0) {
    if (eighth == 2 || eighth == 3) return 8 | 2;
    if (eighth == 4 || eighth == 5) return 8 | 6;
    return 0;
  }
  if (!(offset & 4)) {
    if (eighth == 7 || eighth == 0 || eighth == 1) return 8 | 2;
    if (eighth == 4 || eighth == 5 || eighth == 6) return 8 | 4;
    return 0;
  }
  if (eighth == 6 || eighth == 7 || eighth == 0) return 8 | 6;
  if (eighth == 1 || eighth == 2 || eighth == 3) return 8 | 4;
  return 0;
}

// Live decision and measured offset on slots -1..16 of a symbol
void decide(const int *s, int &peak_count, int &decided, int &measured) {
  peak_count = 0;
  decided = 0;
  for (int k = 0; k < 16; k++) {
    if (s[k + 1] > peak_count) {
      peak_count = s[k + 1];
      decided = k;
    }
  }
  measured = s[decided + 2] - s[decided];
  if (measured < -4) measured += 8;
}

struct Step;

struct Extracted {
  long cycle;
  long start;
  int previous_length;
  int shift;
  int zone;
  long dwell;
  bool erase;
  long episode = 0;              // tentative wrap open when the symbol was framed, 0 if none
  int edge_of = 0;               // direction of the wrap whose first symbol this edge pulse could be
  int kind = 0;
  long period = 0;
  long framed = 0;
};

// Inputs of one lane at one core edge
struct LaneInput {
  bool word_valid = false;
  uint16_t word = 0;
};

// A lane's return to TRACK after a reset or a blanking, for the list of reacquisitions
struct Restart {
  bool active = false;
  int outage = 0;
  bool reset = false;
  int hold = 0;
  long cycle = 0;
  long start = 0;
  long symbol = 0;
  double phase = 0.0;
  double drift = 0.0;
  double rate = 0.0;
  long off = 0;
  long erased = 0;
  std::string symbols_off;
  long last_off = 0;
  std::vector<int> pulse_slots;
  long last_wrap = -1;
  int last_wrap_direction = 0;
  std::vector<std::pair<long, int>> next_wraps;
};

struct Lane {
  // transmitter
  std::mt19937_64 random;
  double tx_phase = 0.0;
  double rate = 0.0;             // the host's rate for this lane's pulses
  double offset = 0.0;           // drift of its clock offset, slot per slot
  double next_rate = 0.0;
  long rate_switch_slot = -1;
  double previous_drift = 0.0;
  long drift_changed_slot = 0;
  long slots_queued = 0;
  uint8_t slots[RING];
  std::map<long, int> tx_starts;
  std::deque<long> wraps;
  std::deque<int> wrap_kind;
  double first_word_ns = 0.0;
  double word_ns = LANE_NS;
  long words = 0;
  long next_word_cycle = 0;
  long tx_wraps = 0;
  std::vector<long> all_wraps;
  long reversal_slot = -100000;
  long reversal_off = 0;
  long reversals = 0;
  long traced_wraps = 0;
  int last_wrap = 0;
  int change = STEADY;
  long change_off = 0;
  bool change_lost = false;
  long changes[CHANGES] = {};
  Step *change_step = nullptr;
  Step *lost_step = nullptr;
  int kind = KEEP_KIND;
  long period = 0;
  long period_off = 0;
  long period_erased = 0;
  long last_period_off = 0;
  long last_period_erased = 0;
  bool forced_out = false;       // out of TRACK by a reset or a blanking, not a loss
  bool period_early = false;     // period begun as the rate reached the loop, ahead of the drift
  long blank_from = -1;          // transmitter slots sent without pulses
  long blank_to = -1;
  long tx_symbols = 0;
  std::map<long, std::tuple<long, double, int>> tx_info;  // symbol number, pulse phase and slot by start
  std::deque<std::pair<long, int>> tx_wrap_symbols;        // symbol number and direction of recent wraps
  Restart restart;

  // lock state
  bool tracking = true;
  bool track_start = false;
  bool start_pending = false;
  long outage_words = 0;
  long dwell_count = 0;
  long dwell_words = 0;          // the dwell that the lane took at its search, as the RTL latches it
  long total_sum = 0;
  long guard_sum = 0;
  long judge_cycle = -1;
  long dwell_index = 0;
  long judge_total = 0;
  long judge_guard = 0;
  long losses = 0;
  long erased = 0;
  long lost_from_slot = 0;

  // slot_sync framing
  int frame_start = 32;
  bool frame_extracted = false;
  int previous_length = 20;
  bool slip_taken = false;
  std::deque<Extracted> finder_pipe;
  std::deque<Extracted> out_pipe;
  bool err_valid = false;
  int err_offset = 0;
  int own_count = 0;             // slip requests of the lane's own wrap finder
  int length_history[2] = {20, 20};  // previous_length one and two cycles back
  std::deque<std::tuple<long, int, long, int, int>> guard_pending;  // cycle, guard count, dwell, edge and beside credits

  // wrap finder
  int shift = 0;
  Zone zone = NEUTRAL;
  int tentative = 0;
  int arm_count = 0;
  bool arm_negative = false;
  long clamps = 0;
  int took_back = 0;
  Extracted held = {};
  bool has_held = false;
  int memory = 0;                // direction of the last wrap at rate 0
  int memory_candidate = 0;      // direction of the last wrap at rate 0 since the last rate write
  bool rate_changed = false;     // a rate write not yet followed by a wrap or the dead zone
  uint32_t seen_doppler = 0;
  bool erase = false;
  int rate_signs[MAX_RATE_DELAY] = {};  // sign of the rate on its way to the finder
  long episode = 0;              // count of tentative wraps opened
  long took_back_episode = 0;
  int found_wrap = 0;            // wrap found on the last symbol, not on an edge pulse
  long open_episode = 0;         // tentative wrap open after the last symbol, 0 if none
  int open_run = 0;              // symbols framed at its offset so far
  int edge_of = 0;               // the last symbol's edge pulse, as for Extracted
  std::deque<Extracted> kept;    // symbols framed and not yet delivered
  bool fresh = true;             // back in TRACK and no dead-zone pulse seen since
  bool tentative_sign = false;   // the tentative wrap was seen by the sign of m, not on an edge pulse
  bool sign_once = false;        // one symbol of its sign has followed the tentative wrap by sign

  // form of a background photon sent on this lane
  int form = NO_FORM;
  long form_symbols = 0;
  int form_sent = 0;

  // results
  long slips_advance = 0;
  long slips_retard = 0;
  long slips_against = 0;
  std::deque<long> slip_starts;
  std::deque<int> slip_kind;

  double drift() const { return rate + offset; }
};

struct Loop {
  uint32_t doppler = 0;
  uint32_t loop_doppler = 0;
  bool error_valid[LANES] = {};
  bool phase_outside[LANES] = {};
  int range_end[LANES] = {};
  bool lane_tracking[LANES] = {};
  bool lane_start[LANES] = {};
  uint32_t lane_step_sum[LANES] = {}, lane_step_carry[LANES] = {};
  uint32_t integral_step_sum = 0, integral_step_carry = 0;
  Phase integral;
  uint32_t rate_sum = 0, rate_carry = 0;
  uint32_t lane_integral_step_sum[LANES] = {}, lane_integral_step_carry[LANES] = {};
  Phase lane_integral[LANES];
  uint32_t lane_rate_sum[LANES] = {}, lane_rate_carry[LANES] = {};
  uint32_t lane_rows_sum[LANES] = {}, lane_rows_carry[LANES] = {};
  Phase lane_phase[LANES];
  int phase_top[LANES] = {};
  bool phase_live[LANES] = {};
  uint32_t phase_lead[LANES] = {};
  bool slip_advance[LANES] = {}, slip_retard[LANES] = {};
  bool advance_offered[LANES] = {}, retard_offered[LANES] = {};
};

struct Step {
  long wraps = 0;
  long symbols = 0;
  long off = 0;
  long near = 0;
  long reversals = 0;
  long reversal_off = 0;
  long most_per_reversal = 0;
  long far = 0;
  long erased = 0;
  long losses = 0;
  long against = 0;
  long unpaired = 0;
  long clamps = 0;
  long changes[CHANGES] = {};
  long change_off[CHANGES] = {};
  long change_most[CHANGES] = {};
  long change_losses[CHANGES] = {};
  long most_per_step = 0;
  std::map<int, long> back_runs;     // tentative wraps taken back, by symbols framed at their offset
  std::map<int, long> confirm_runs;  // and those confirmed
  long delayed = 0;
  long delay_sum = 0;
  long delay_most = 0;
  long delay_least = -1;
  long restarts = 0;
  long restarts_off = 0;
  std::vector<std::string> notes;
  long kind_periods[KINDS] = {};
  long kind_symbols[KINDS] = {};
  long kind_off[KINDS] = {};
  long kind_erased[KINDS] = {};
  long kind_most_off[KINDS] = {};
  long kind_most_erased[KINDS] = {};
  long kind_lost[KINDS] = {};
  long kind_against[KINDS] = {};
  long turn_erased = 0;
  std::map<std::tuple<int, bool, long>, long> periods;
  std::map<int, long> slip_distance;

  void add(const Step &other) {
    wraps += other.wraps;
    symbols += other.symbols;
    off += other.off;
    near += other.near;
    reversals += other.reversals;
    reversal_off += other.reversal_off;
    most_per_reversal = std::max(most_per_reversal, other.most_per_reversal);
    far += other.far;
    erased += other.erased;
    losses += other.losses;
    against += other.against;
    unpaired += other.unpaired;
    clamps += other.clamps;
    for (int c = 0; c < CHANGES; c++) {
      changes[c] += other.changes[c];
      change_off[c] += other.change_off[c];
      change_most[c] = std::max(change_most[c], other.change_most[c]);
      change_losses[c] += other.change_losses[c];
    }
    most_per_step = std::max(most_per_step, other.most_per_step);
    turn_erased += other.turn_erased;
    for (int k = 0; k < KINDS; k++) {
      kind_periods[k] += other.kind_periods[k];
      kind_symbols[k] += other.kind_symbols[k];
      kind_off[k] += other.kind_off[k];
      kind_erased[k] += other.kind_erased[k];
      kind_most_off[k] = std::max(kind_most_off[k], other.kind_most_off[k]);
      kind_most_erased[k] = std::max(kind_most_erased[k], other.kind_most_erased[k]);
      kind_lost[k] += other.kind_lost[k];
      kind_against[k] += other.kind_against[k];
    }
    for (auto &entry : other.back_runs) back_runs[entry.first] += entry.second;
    for (auto &entry : other.confirm_runs) confirm_runs[entry.first] += entry.second;
    delayed += other.delayed;
    delay_sum += other.delay_sum;
    delay_most = std::max(delay_most, other.delay_most);
    if (other.delay_least >= 0 && (delay_least < 0 || other.delay_least < delay_least)) delay_least = other.delay_least;
    restarts += other.restarts;
    restarts_off += other.restarts_off;
    notes.insert(notes.end(), other.notes.begin(), other.notes.end());
    for (auto &entry : other.periods) periods[entry.first] += entry.second;
    for (auto &entry : other.slip_distance) slip_distance[entry.first] += entry.second;
  }
};

class Model {
 public:
  explicit Model(const Options &options) : options_(options), random_(options.seed) {
    for (int i = 0; i < LANES; i++) {
      Lane &lane = lanes_[i];
      lane.random.seed(options.seed * 16 + i + 1);
      lane.first_word_ns = std::uniform_real_distribution<double>(0.0, 16.0)(random_);
      std::memset(lane.slots, 0, sizeof(lane.slots));
      lane.tracking = true;
      lane.track_start = true;
      loop_.lane_tracking[i] = true;
      loop_.lane_start[i] = true;
    }
  }

  // Clock offsets of the lanes in ppm
  void set_offsets(const double *ppm) {
    for (int i = 0; i < LANES; i++) {
      lanes_[i].offset = ppm[i] * 1e-6;
      lanes_[i].word_ns = LANE_NS / (1.0 + ppm[i] * 1e-6);
    }
  }

  void draw_offsets() {
    double ppm[LANES];
    for (auto &value : ppm) value = std::uniform_real_distribution<double>(-options_.ppm, options_.ppm)(random_);
    set_offsets(ppm);
  }

  double offset_ppm(int lane) const { return lanes_[lane].offset * 1e6; }

  // One run of the testbench's Doppler sequence
  void run_bench(double rate, Step &step) {
    set_rate(0.0);
    run_symbols(200, nullptr);
    set_rate(rate);
    run_symbols(600, &step);
    set_rate(0.0);
    run_symbols(75, &step);
    set_rate(-rate);
    run_symbols(600, &step);
    set_rate(0.0);
    run_symbols(75, &step);
  }

  // Run steps between two rates until each has its wraps
  void run_pair(double rate_a, double rate_b, Step &into_b, Step &into_a, long need) {
    bool at_b = false;
    set_rate(rate_a);
    run_symbols(options_.first_hold >= 0 ? options_.first_hold : options_.hold_max, nullptr);
    for (auto &lane : lanes_) {
      lane.reversals = 0;
      for (auto &count : lane.changes) count = 0;
    }
    while (true) {
      bool enough_b = (rate_b == 0.0 && !options_.zero_wraps) || into_b.wraps >= need;
      bool enough_a = (rate_a == 0.0 && !options_.zero_wraps) || into_a.wraps >= need;
      if (enough_a && enough_b && into_b.symbols > 0 && into_a.symbols > 0) {
        close_periods();
        break;
      }
      at_b = !at_b;
      set_rate(at_b ? rate_b : rate_a);
      int hold = std::uniform_int_distribution<int>(options_.hold_min, options_.hold_max)(random_);
      Step &into = at_b ? into_b : into_a;
      long before = into.change_off[SIGN_CHANGE] + into.change_off[WRAP_CHANGE];
      run_symbols(hold, &into);
      into.most_per_step = std::max(into.most_per_step, into.change_off[SIGN_CHANGE] + into.change_off[WRAP_CHANGE] - before);
    }
  }

  // Random walk over the rates, each step into the Step of its pair of rates
  void run_walk(const std::vector<double> &rates, long steps, std::map<std::pair<int, int>, Step> &into) {
    int at = 0;
    set_rate(rates[at]);
    run_symbols(options_.first_hold >= 0 ? options_.first_hold : options_.hold_max, nullptr);
    for (auto &lane : lanes_) {
      lane.reversals = 0;
      for (auto &count : lane.changes) count = 0;
    }
    for (long k = 0; k < steps; k++) {
      int next = std::uniform_int_distribution<int>(0, int(rates.size()) - 2)(random_);
      if (next >= at) next++;
      Step &step = into[{at, next}];
      at = next;
      set_rate(rates[at]);
      int hold = std::uniform_int_distribution<int>(options_.hold_min, options_.hold_max)(random_);
      long before = step.change_off[SIGN_CHANGE] + step.change_off[WRAP_CHANGE];
      run_symbols(hold, &step);
      step.most_per_step = std::max(step.most_per_step, step.change_off[SIGN_CHANGE] + step.change_off[WRAP_CHANGE] - before);
    }
    close_periods();
  }

  // Count each lane's symbols off since its last change of drift in that step
  void close_periods() {
    for (auto &lane : lanes_) {
      if (lane.change_step) lane.change_step->periods[{lane.change, lane.change_lost, lane.change_off}]++;
      lane.change_step = nullptr;
    }
  }

  // Kind of a lane's step from its change of drift
  int turn_kind(const Lane &lane, int change) const {
    if (change == STEADY) return KEEP_KIND;
    if (lane.rate != 0.0 && lane.next_rate != 0.0 && (lane.rate > 0) != (lane.next_rate > 0)) return REVERSAL_KIND;
    if (lane.next_rate == 0.0) return TO_ZERO_KIND;
    return FROM_ZERO_KIND;
  }

  // Start a lane's period of the given kind
  void start_period(Lane &lane, int kind, Step *step) {
    lane.kind = kind;
    lane.period++;
    lane.last_period_off = lane.period_off;
    lane.last_period_erased = lane.period_erased;
    lane.period_off = 0;
    lane.period_erased = 0;
    if (step) step->kind_periods[kind]++;
  }

  // A lane whose own clock offset drifts its pulses while the others are still
  void run_lone(int lone, double ppm, long lone_wraps, Step &step) {
    double offsets[LANES] = {};
    offsets[lone] = ppm;
    set_offsets(offsets);
    set_rate(0.0);
    run_symbols(300, nullptr);
    for (auto &lane : lanes_) start_period(lane, LONE_KIND, &step);
    long start = lanes_[lone].tx_wraps;
    while (lanes_[lone].tx_wraps - start < lone_wraps) run_symbols(100, &step);
    run_symbols(400, &step);
  }

  // A lane taken out of TRACK at a steady rate, by a lane reset or by
  // pulses blanked until the lock test drops it, and then reacquired
  void run_reacquire(int lane_index, double rate, int outages, Step &step) {
    set_rate(rate);
    run_symbols(options_.hold_max, nullptr);
    for (auto &lane : lanes_) start_period(lane, KEEP_KIND, &step);
    Lane &lane = lanes_[lane_index];
    for (int k = 0; k < outages; k++) {
      int hold = std::uniform_int_distribution<int>(options_.hold_min, options_.hold_max)(random_);
      run_symbols(hold, &step);
      close_restart(lane, lane_index, &step);
      outage_index_ = k;
      outage_hold_ = hold;
      if (k % 2 == 0) {
        force_out_ = lane_index;
      } else {
        lane.blank_from = lane.slots_queued;
        lane.blank_to = lane.slots_queued + 150 * 20;
        lane.forced_out = true;
      }
      while (lane.forced_out) run_symbols(1, &step);
    }
    run_symbols(options_.hold_max, &step);
    close_restart(lane, lane_index, &step);
    close_periods();
  }

  // One form on its lane, the other lanes still at the slot centre
  void run_form(int form, Step &step) {
    double offsets[LANES] = {};
    int index = form == MISSED_WRAP_FORM ? 2 : 1;
    if (form != TIE_FORM) offsets[index] = -200.0;
    set_offsets(offsets);
    set_rate(0.0);
    Lane &lane = lanes_[index];
    lane.tx_phase = form == TIE_FORM ? -0.35 : form == FALSE_WRAP_FORM || form == FALSE_WRAP2_FORM ? 0.45 : -0.3;
    lane.form = form;
    for (auto &each : lanes_) start_period(each, KEEP_KIND, &step);
    run_symbols(form == TIE_FORM ? 600 : 250, &step);
  }

  const Lane &lane(int i) const { return lanes_[i]; }

  // Replay of recorded lane words and rates
  // A lane that is tracking now and not in the next cycle leaves TRACK in
  // this one, and slot_sync frames no word and delivers no symbol from it.
  void replay_cycle(long cycle, uint32_t doppler, const LaneInput *inputs, const bool *tracking,
                    const bool *track_start, const int *frame_start, const bool *leaving) {
    cycle_ = cycle;
    loop_.doppler = doppler;
    for (int i = 0; i < LANES; i++) {
      Lane &lane = lanes_[i];
      leaving_[i] = leaving[i];
      if (track_start[i] && !replay_started_[i]) {
        lane.frame_start = frame_start[i];
        lane.frame_extracted = false;
        lane.previous_length = 20;
        lane.dwell_count = 0;
        lane.dwell_words = long(options_.dwell / 2) * 5;
        lane.judge_cycle = -1;
      }
      replay_started_[i] = track_start[i];
      lane.tracking = tracking[i];
      lane.track_start = track_start[i];
    }
    tick(replay_scored_ ? &replay_step_ : nullptr, inputs);
  }

  bool trace_ = false;
  bool list_restarts_ = false;
  std::vector<std::string> *events_ = nullptr;

  // Take the lanes' dwell and photon floor that a trace's register writes set
  void configure(int dwell, int min_photons) {
    options_.dwell = dwell;
    options_.min_photons = min_photons;
  }

 private:
  Options options_;
  std::mt19937_64 random_;
  Lane lanes_[LANES];
  Loop loop_;
  long cycle_ = 0;
  Step *current_step_ = nullptr;
  bool slip_taken_seen_[LANES] = {};
  int lane_offset_hold_[LANES] = {};
  bool replay_started_[LANES] = {};
  bool leaving_[LANES] = {};
  bool replay_ = false;
  int force_out_ = -1;
  int outage_index_ = -1;
  int outage_hold_ = 0;
  long rate_write_cycle_ = -1000;
  uint32_t doppler_pending_ = 0;
  long doppler_cycle_ = -1;

  // Trace line of an event, kept for a comparison or printed
  void event(const char *format, ...) {
    if (!trace_) return;
    char text[256];
    va_list arguments;
    va_start(arguments, format);
    std::vsnprintf(text, sizeof(text), format, arguments);
    va_end(arguments);
    if (events_) events_->push_back(text);
    else std::fputs(text, stdout);
  }

  void set_rate(double rate) {
    uint32_t doppler = uint32_t(int64_t(std::llround(6.0 * rate * 4294967296.0)));
    if (options_.timing != FM1_TIMING) {
      // The testbench starts the drift as the host's write is issued, at the
      // next symbol sent, and the rate reaches the loop 14 cycles later. The
      // spread moves the rate from 16 cycles before the drift to 32 after it.
      int delay = options_.timing == BENCH_TIMING ? 14 : std::uniform_int_distribution<int>(-16, 32)(random_);
      if (trace_) std::printf("rate %ld %08x integ %08x delay %d\n", cycle_, doppler, loop_.integral.value, delay);
      doppler_pending_ = doppler;
      doppler_cycle_ = cycle_ + std::max(0, delay);
      for (auto &lane : lanes_) {
        lane.next_rate = rate;
        lane.rate_switch_slot = delay >= 0 ? lane.slots_queued
                                           : long(((cycle_ - delay + 5) * CORE_NS - lane.first_word_ns) / lane.word_ns * 8.0);
      }
      return;
    }
    loop_.doppler = doppler;
    if (trace_) std::printf("rate %ld %08x integ %08x\n", cycle_, loop_.doppler, loop_.integral.value);
    int jitter = std::uniform_int_distribution<int>(-16, 16)(random_);
    for (auto &lane : lanes_) {
      lane.next_rate = rate;
      lane.rate_switch_slot = long(((cycle_ + jitter) * CORE_NS - lane.first_word_ns) / lane.word_ns * 8.0);
    }
  }

  // Keep a sent symbol's number, phase and slot for the list of reacquisitions
  void note_symbol(Lane &lane, long start, int slot, int length) {
    if (!list_restarts_) return;
    double phase = lane.tx_phase - 20.0 * lane.drift() + (length == 21 ? 1.0 : length == 19 ? -1.0 : 0.0);
    long number = lane.tx_symbols++;
    lane.tx_info[start] = {number, phase, slot};
    while (lane.tx_info.size() > 4096) lane.tx_info.erase(lane.tx_info.begin());
    Restart &r = lane.restart;
    if (r.active && number > r.symbol && number - r.symbol < 256) r.pulse_slots.push_back(slot);
    if (length != 20) {
      lane.tx_wrap_symbols.push_back({number, length - 20});
      while (lane.tx_wrap_symbols.size() > 512) lane.tx_wrap_symbols.pop_front();
      if (r.active && number >= r.symbol && r.next_wraps.size() < 2) r.next_wraps.push_back({number - r.symbol, length - 20});
    }
  }

  // Open the record of a lane's return to TRACK at the sent symbol at start
  void open_restart(Lane &lane, long start) {
    if (!list_restarts_) return;
    Restart &r = lane.restart;
    r = Restart();
    auto info = lane.tx_info.find(start);
    if (info == lane.tx_info.end()) return;
    r.active = true;
    r.outage = outage_index_;
    r.reset = outage_index_ % 2 == 0;
    r.hold = outage_hold_;
    r.cycle = cycle_;
    r.start = start;
    r.symbol = std::get<0>(info->second);
    r.phase = std::get<1>(info->second);
    r.drift = lane.drift();
    r.rate = lane.rate;
    for (auto &wrap : lane.tx_wrap_symbols) {
      if (wrap.first < r.symbol) {
        r.last_wrap = r.symbol - wrap.first;
        r.last_wrap_direction = wrap.second;
      } else if (r.next_wraps.size() < 2) {
        r.next_wraps.push_back({wrap.first - r.symbol, wrap.second});
      }
    }
    for (auto it = info; it != lane.tx_info.end(); ++it) r.pulse_slots.push_back(std::get<2>(it->second));
  }

  // Close a lane's record, noting it in the step when it framed or erased a symbol
  void close_restart(Lane &lane, int index, Step *step) {
    Restart &r = lane.restart;
    if (!r.active || !step) {
      r.active = false;
      return;
    }
    r.active = false;
    step->restarts++;
    if (r.off == 0 && r.erased == 0) return;
    step->restarts_off++;
    auto wrap_text = [](long symbols, int direction) {
      return std::to_string(symbols) + (direction > 0 ? " (21 slots)" : " (19 slots)");
    };
    std::string wraps = r.last_wrap >= 0 ? wrap_text(r.last_wrap, r.last_wrap_direction) + " before" : "none before";
    for (auto &wrap : r.next_wraps) wraps += ", " + wrap_text(wrap.first, wrap.second) + " after";
    std::string slots;
    for (long k = 0; k < long(r.pulse_slots.size()) && k <= r.last_off + 1; k++)
      slots += " " + (r.pulse_slots[k] < 0 ? std::string("-") : std::to_string(r.pulse_slots[k]));
    char text[2048];
    std::snprintf(text, sizeof(text),
                  "restart lane %d outage %d %s rate %s hold %d drift %+.7f (%s) phase %+.3f cycle %ld symbol %ld "
                  "wraps %s; off %ld erased %ld: %s; pulse slots%s",
                  index, r.outage, r.reset ? "reset" : "loss", rate_text(r.rate).c_str(), r.hold, r.drift,
                  rate_text(r.drift).c_str(), r.phase, r.cycle, r.symbol, wraps.c_str(), r.off, r.erased,
                  r.symbols_off.c_str(), slots.c_str());
    step->notes.push_back(text);
  }

  static std::string rate_text(double rate) {
    if (rate == 0.0) return "0";
    char text[32];
    std::snprintf(text, sizeof(text), "%s1/%.0f", rate < 0 ? "-" : "+", 1.0 / std::fabs(rate));
    return text;
  }

  // Emit one transmitter symbol into the slot ring
  void emit(Lane &lane) {
    if (lane.rate_switch_slot >= 0 && lane.slots_queued >= lane.rate_switch_slot) {
      double before = lane.drift(), after = lane.next_rate + lane.offset;
      if ((before > 0) != (after > 0) || (before < 0) != (after < 0)) {
        lane.reversal_slot = lane.slots_queued;
        lane.reversal_off = 0;
        lane.reversals++;
      }
      int sign_before = (before > 0) - (before < 0), sign_after = (after > 0) - (after < 0);
      if (lane.change_step) lane.change_step->periods[{lane.change, lane.change_lost, lane.change_off}]++;
      lane.change_step = current_step_;
      lane.change_lost = false;
      lane.change = STEADY;
      if (sign_before != 0 && sign_after != 0 && sign_before != sign_after) lane.change = SIGN_CHANGE;
      else if (sign_after != 0 && lane.last_wrap != 0 && sign_after != lane.last_wrap) lane.change = WRAP_CHANGE;
      lane.change_off = 0;
      lane.changes[lane.change]++;
      if (lane.kind != LONE_KIND && lane.kind != REACQUIRE_KIND) {
        if (lane.period_early) lane.kind = turn_kind(lane, lane.change);
        else start_period(lane, turn_kind(lane, lane.change), current_step_);
      }
      lane.period_early = false;
      lane.previous_drift = lane.drift();
      lane.drift_changed_slot = lane.slots_queued;
      lane.rate = lane.next_rate;
      lane.rate_switch_slot = -1;
    }
    int slot = std::uniform_int_distribution<int>(0, 15)(lane.random);
    int counts[21] = {};
    int before = 0;
    bool blank = lane.slots_queued >= lane.blank_from && lane.slots_queued < lane.blank_to;

    // Put the neighbour photon of a pulse off centre in the next slot, a
    // guard slot included, unless the old model is asked for
    if (!blank) {
      counts[slot] = PULSE;
      if (lane.tx_phase >= 0.25 && (slot < 15 || !options_.data_light)) counts[slot + 1] = 1;
      if (lane.tx_phase <= -0.25 && slot > 0) counts[slot - 1] = 1;
      if (lane.tx_phase <= -0.25 && slot == 0 && !options_.data_light) before = 1;
    }
    if (lane.form != NO_FORM && !blank) send_form(lane, slot, counts, before);
    lane.form_symbols++;
    int length = 20;
    lane.tx_phase += 20.0 * lane.drift();
    if (lane.tx_phase >= 0.5) {
      lane.tx_phase -= 1.0;
      length = 21;
    } else if (lane.tx_phase < -0.5) {
      lane.tx_phase += 1.0;
      length = 19;
    }
    long start = lane.slots_queued;
    lane.tx_starts[start] = length;
    note_symbol(lane, start, blank ? -1 : slot, length);
    if (length != 20) {
      lane.wraps.push_back(start);
      lane.wrap_kind.push_back(length == 21 ? 1 : -1);
      lane.last_wrap = length == 21 ? 1 : -1;
      lane.tx_wraps++;
      if (trace_) lane.all_wraps.push_back(start);
    }
    // Add background photons to every slot, guard slots included
    // The slot before data slot 0 is the last slot of the symbol before, which
    // had its draw there, so the draw for it here is made and dropped unless
    // --background-before asks for the models up to run FM27, which put
    // background in that slot twice.
    if (options_.background > 0) {
      std::uniform_int_distribution<int> odds(0, options_.background - 1);
      for (int k = 0; k < length; k++)
        if (odds(lane.random) == 0) counts[k] = std::min(3, counts[k] + 1);
      if (odds(lane.random) == 0 && options_.background_before) before++;
    }
    for (int k = 0; k < length; k++) lane.slots[(start + k) & (RING - 1)] = counts[k];
    if (before > 0) {
      uint8_t &last = lane.slots[(start - 1) & (RING - 1)];
      last = uint8_t(std::min(3, last + before));
    }
    lane.slots_queued += length;
  }

  // Rewrite one symbol of a lane's form
  // The tie puts a pulse of 2 photons beside 2 in the slot before it every
  // 150 symbols, three times. The false wrap puts the first pulse within a
  // quarter slot of the centre in data slot 0, with a photon before it. The
  // missed wrap puts a pulse of 2 photons in data slot 8, two symbols before
  // a retard wrap, with one photon each side. The second false wrap puts a
  // photon before the pulse of each of the first two symbols within a
  // quarter slot of the centre, their pulses in random data slots.
  void send_form(Lane &lane, int &slot, int *counts, int &before) {
    double step = 20.0 * lane.drift();
    if (lane.form == TIE_FORM && lane.form_sent < 3 && lane.form_symbols % 150 == 149) {
      for (int k = 0; k < 17; k++) counts[k] = 0;
      slot = std::max(slot, 1);
      counts[slot] = 2;
      counts[slot - 1] = 2;
      lane.form_sent++;
    } else if (lane.form == FALSE_WRAP_FORM && lane.form_sent == 0 && std::fabs(lane.tx_phase) < 0.25) {
      for (int k = 0; k < 17; k++) counts[k] = 0;
      slot = 0;
      counts[0] = PULSE;
      before = 1;
      lane.form_sent++;
    } else if (lane.form == FALSE_WRAP2_FORM && lane.form_sent < 2 && std::fabs(lane.tx_phase) < 0.25) {
      for (int k = 0; k < 17; k++) counts[k] = 0;
      counts[slot] = PULSE;
      if (slot > 0) counts[slot - 1] = 1;
      else before = 1;
      lane.form_sent++;
    } else if (lane.form == MISSED_WRAP_FORM && lane.form_sent == 0 && lane.tx_phase + 3.0 * step < -0.5 &&
               lane.tx_phase + 2.0 * step >= -0.5) {
      for (int k = 0; k < 17; k++) counts[k] = 0;
      slot = 8;
      counts[7] = 1;
      counts[8] = 2;
      counts[9] = 1;
      lane.form_sent++;
    }
  }

  int slot_at(const Lane &lane, long slot) const { return lane.slots[slot & (RING - 1)]; }

  // Learn the direction of a wrap at rate 0
  void remember(Lane &lane, int direction) const {
    if (!options_.memory_twice || lane.memory_candidate == direction) lane.memory = direction;
    lane.memory_candidate = direction;
  }

  // Wrap finder and framing shift of one symbol
  void find_wrap(Lane &lane, const int *s, int previous_length, long dwell) {
    lane.shift += previous_length - 20;
    if (options_.mode == 0) {
      lane.shift = 0;
      return;
    }
    int peak, k, m;
    decide(s, peak, k, m);
    int before = s[0];
    int after = s[17];
    int base = lane.shift;
    bool valid = peak > 0 && before <= peak && after <= peak;

    // One background photon beside a pulse can tie it or give it a photon
    // on both sides, so such a symbol is not judged
    if (options_.two_symbols && valid && (s[k] == peak || s[k + 2] == peak || (m == 0 && s[k] > 0))) valid = false;
    bool interior = valid && m == 0 && k >= 2 && k <= 13;

    // Turn signals: the sign of a nonzero rate, else the lane's memory at rate 0
    int rate_sign = options_.rate_delay > 0 ? lane.rate_signs[options_.rate_delay - 1] : sign_of_rate(loop_.loop_doppler);
    int expect = 0;
    if (options_.turn_rate != RATE_NONE && rate_sign != 0) expect = rate_sign;
    if (options_.turn_memory && rate_sign == 0) expect = lane.memory;
    bool learn = (options_.turn_memory || options_.turn_erase == ERASE_MEMORY) &&
                 (!options_.memory_settled || cycle_ - rate_write_cycle_ >= 64);
    if (loop_.loop_doppler != lane.seen_doppler) {
      if (options_.turn_change != CHANGE_NONE) lane.rate_changed = true;
      lane.memory_candidate = 0;
    }
    lane.seen_doppler = loop_.loop_doppler;

    // A true edge wrap puts its later edge pulses in one slot and the pulse
    // of its last data slot beside the symbol; any other edge pulse is the
    // dead zone. With --edge-back an edge pulse in that slot takes the wrap
    // back too, since a pulse past a quarter slot shows its neighbour photon
    // and one of m = 0 lies within a quarter slot of its centre.
    bool side_back = false, side_confirm = false;
    if (options_.turn_sides && lane.tentative != 0) {
      int edge_slot = lane.tentative > 0 ? -base : 15 - base;
      side_back = valid && m == 0 && (options_.edge_back || k != edge_slot);
      side_confirm = lane.tentative > 0 ? after > peak : before > peak;
    }
    bool signal_back = options_.turn_take_back && expect != 0 && lane.tentative != 0 && lane.tentative != expect;

    // A wrap leaves its pulses at the far side of the slot, so a pulse still
    // on the near side shows that the lane has not wrapped
    bool near_back = options_.confirm_sign && lane.tentative != 0 && valid && m != 0 && (m > 0) == (lane.tentative > 0);

    // A wrap seen by the sign alone is confirmed by a pulse of the same
    // sign, or beside the data slots. A pulse of the sign before it takes it
    // back, since after a true wrap it would be a turn at once, and so does
    // a pulse of m = 0 other than an edge pulse in the slot that the wrap
    // leaves the pulses in, whose neighbour photon may be lost. With
    // --edge-back that edge pulse takes it back as well.
    // With --sign-twice the first symbol of the same sign only counts, and
    // a second one confirms, so that two background photons in the first
    // two symbols of the dead zone do not confirm a false wrap.
    // With --sign-rearm a symbol of the sign before the wrap leaves the
    // finder armed for the same wrap, since it shows the pulses still on that
    // side, and only a symbol of m = 0 ends the arming.
    bool sign_confirm = false, sign_back = false, sign_first = false, before_sign = false;
    if (lane.tentative_sign) {
      int edge_slot = lane.tentative > 0 ? -base : 15 - base;
      bool own_edge = !options_.edge_back && valid && m == 0 && k == edge_slot;
      before_sign = valid && m != 0 && (m > 0) == (lane.tentative > 0);
      bool side = lane.tentative > 0 ? after > peak : before > peak;
      bool same_sign = valid && m != 0 && !before_sign;
      sign_confirm = same_sign || side;
      sign_back = !sign_confirm && valid && !own_edge;
      sign_first = options_.sign_twice && same_sign && !side && !lane.sign_once;
    }

    // Take back a wrap found on an edge pulse when the dead zone follows
    if (lane.tentative != 0) {
      if (lane.tentative_sign ? sign_back : (interior || side_back || signal_back || near_back)) {
        lane.took_back = lane.tentative;
        lane.took_back_episode = lane.episode;
        lane.shift += lane.tentative;
        base = lane.shift;
        lane.zone = options_.sign_rearm && lane.tentative_sign && before_sign ? (lane.tentative > 0 ? ARM_ADVANCE : ARM_RETARD)
                                                                            : NEUTRAL;
        if (options_.slip_source == FINDER && !options_.confirm_slips)
          lane.own_count = std::max(-1, std::min(1, lane.own_count - lane.tentative));
        lane.tentative = 0;
        lane.tentative_sign = false;
        lane.sign_once = false;
        lane.rate_changed = false;
      } else if (sign_first) {
        lane.sign_once = true;
      } else if (lane.tentative_sign ? sign_confirm : (valid && (!options_.hold_tentative || m != 0)) || side_confirm) {
        if (options_.slip_source == FINDER && options_.confirm_slips)
          lane.own_count = std::max(-1, std::min(1, lane.own_count + lane.tentative));
        if (learn && rate_sign == 0 && !options_.memory_by_sign) remember(lane, lane.tentative);
        lane.tentative = 0;
        lane.tentative_sign = false;
        lane.sign_once = false;
        lane.rate_changed = false;
      }
    }

    lane.edge_of = 0;
    if (valid && m == 0 && (base == 0 || base == 1) && k == 1 - base) lane.edge_of = 1;
    if (valid && m == 0 && (base == 0 || base == -1) && k == 14 - base) lane.edge_of = -1;

    int wrap = 0;
    bool edge = false;
    bool sign = false;
    bool beside = false;
    if (lane.zone == ARM_ADVANCE) {
      if (base == 1 && before > peak) {
      } else if (base == 0 && after > peak) {
        wrap = 1;
      } else if (valid && m < 0) {
        wrap = 1;
        sign = options_.two_symbols;
      } else if (valid && m == 0 && (base == 0 || base == 1) && k == 1 - base) {
        wrap = 1;
        edge = true;
      }
    } else if (lane.zone == ARM_RETARD) {
      if (base == -1 && after > peak) {
      } else if (base == 0 && before > peak) {
        wrap = -1;
        beside = true;
      } else if (valid && m > 0) {
        wrap = -1;
        sign = options_.two_symbols;
      } else if (valid && m == 0 && (base == 0 || base == -1) && k == 14 - base) {
        wrap = -1;
        edge = true;
      }
    } else if (lane.zone == POST_ADVANCE) {
      if (options_.post_guard && base == -1 && after > peak) {
      } else if (options_.post_guard && base == 0 && before > peak) {
        wrap = -1;
        beside = true;
      } else if (valid && m > 0) {
        wrap = -1;
        sign = options_.two_symbols;
      } else if (options_.turn_post && expect < 0 && valid && m == 0 && (base == 0 || base == -1) && k == 14 - base) {
        wrap = -1;
        edge = true;
      }
    } else if (lane.zone == POST_RETARD) {
      if (options_.post_guard && base == 1 && before > peak) {
      } else if (options_.post_guard && base == 0 && after > peak) {
        wrap = 1;
      } else if (valid && m < 0) {
        wrap = 1;
        sign = options_.two_symbols;
      } else if (options_.turn_post && expect > 0 && valid && m == 0 && (base == 0 || base == 1) && k == 1 - base) {
        wrap = 1;
        edge = true;
      }
    }
    int32_t host_rate = int32_t(loop_.loop_doppler);
    if (options_.finder_bound && ((wrap > 0 && host_rate < 0) || (wrap < 0 && host_rate > 0))) {
      wrap = 0;
      edge = false;
      sign = false;
    }

    // Leave out a wrap against the turn signal, or an edge wrap after a rate write
    if (wrap != 0 && expect != 0 && wrap != expect &&
        (edge || (options_.turn_rate == RATE_ALL && rate_sign != 0))) {
      wrap = 0;
      edge = false;
      sign = false;
    }
    if (wrap != 0 && edge && lane.rate_changed && options_.turn_change == CHANGE_HOLD) {
      wrap = 0;
      edge = false;
      sign = false;
    }

    // Take no edge wrap after a return to TRACK until a pulse of the dead zone
    // shows which side the lane came back on, since the finder may have armed
    // on the side that the lane is drifting away from
    if (options_.restart_edge && lane.fresh && edge) {
      wrap = 0;
      edge = false;
      sign = false;
    }
    // Credit a retard wrap's pulse in the slot before data slot 0, which an
    // earlier word counted as guard light while the shift was 0
    if (options_.edge_guard && beside && wrap < 0)
      for (auto &entry : lane.guard_pending)
        if (std::get<0>(entry) == cycle_ + 1) std::get<4>(entry) += before;
    if (interior || (wrap != 0 && !edge)) lane.fresh = false;
    if (wrap != 0 && (edge || sign)) lane.episode++;
    lane.found_wrap = edge ? 0 : wrap;
    if (wrap != 0 && !edge) {
      lane.rate_changed = false;
      if (learn && rate_sign == 0) remember(lane, wrap);
    }
    if (wrap == 0 && interior) lane.rate_changed = false;
    if (wrap > 0) {
      lane.shift--;
      lane.zone = POST_ADVANCE;
      lane.tentative = edge || sign ? 1 : 0;
      lane.tentative_sign = sign;
      lane.sign_once = false;
    } else if (wrap < 0) {
      lane.shift++;
      lane.zone = POST_RETARD;
      lane.tentative = edge || sign ? -1 : 0;
      lane.tentative_sign = sign;
      lane.sign_once = false;
    } else if (valid) {
      if (m != 0 && lane.zone == NEUTRAL) {
        if (lane.arm_count != 0 && lane.arm_negative != (m < 0)) {
          lane.arm_count = 1;
        } else if (lane.arm_count != 3) {
          lane.arm_count++;
        }
        if (lane.arm_count == 3) {
          lane.zone = m < 0 ? ARM_RETARD : ARM_ADVANCE;
          lane.arm_count = 0;
        }
      } else if (interior) {
        lane.zone = NEUTRAL;
        lane.arm_count = 0;
      }
    }
    if (valid && m != 0) lane.arm_negative = m < 0;
    if (options_.slip_source == FINDER && wrap != 0 && !(edge && options_.confirm_slips)) lane.own_count = std::max(-1, std::min(1, lane.own_count + wrap));
    if (lane.shift > 1 || lane.shift < -1) {
      lane.shift = lane.shift > 1 ? 1 : -1;
      lane.clamps++;
    }

    // Erase the symbol while an edge wrap is tentative
    int t = lane.tentative;
    switch (options_.turn_erase) {
      case ERASE_ALL: lane.erase = t != 0; break;
      case ERASE_RATE: lane.erase = t != 0 && rate_sign != 0 && t != rate_sign; break;
      case ERASE_MEMORY: lane.erase = t != 0 && rate_sign == 0 && lane.memory != 0 && t != lane.memory; break;
      default: lane.erase = false;
    }
    if (options_.turn_change == CHANGE_ERASE && t != 0 && lane.rate_changed) lane.erase = true;

    // Take out of the guard sum a data pulse that the live framing put there
    if (options_.guard_credit && lane.shift != 0) {
      long credit = lane.shift < 0 ? after : before;
      if (dwell == lane.dwell_index) lane.guard_sum = std::max(0L, lane.guard_sum - credit);
      else if (lane.judge_cycle > cycle_) lane.judge_guard = std::max(0L, lane.judge_guard - credit);
    }
  }

  // Slip requests that the lane's framing reads in this cycle, from the
  // registers as they stand before the edge
  void slip_requests(int i, const Lane &lane, int previous_length, int own_count, bool &adv, bool &ret) const {
    if (options_.slip_source == FINDER) {
      adv = own_count > 0;
      ret = own_count < 0;
    } else if (options_.slip_source == SHIFT) {
      // Slip towards a settled shift, unless a slip decided in the last
      // two cycles has not yet reached the finder
      bool settled = lane.tentative == 0 && previous_length == 20 && lane.length_history[1] == 20;
      adv = settled && lane.shift == -1;
      ret = settled && lane.shift == 1;
    } else {
      adv = loop_.slip_advance[i];
      ret = loop_.slip_retard[i];
    }
  }

  void clear_framing(Lane &lane) {
    lane.shift = 0;
    lane.zone = NEUTRAL;
    lane.tentative = 0;
    lane.tentative_sign = false;
    lane.sign_once = false;
    lane.arm_count = 0;
    lane.arm_negative = false;
    lane.own_count = 0;
    lane.guard_pending.clear();
    lane.finder_pipe.clear();
    lane.out_pipe.clear();
    lane.has_held = false;
    lane.memory = 0;
    lane.memory_candidate = 0;
    lane.rate_changed = false;
    lane.erase = false;
    lane.kept.clear();
    lane.fresh = true;
    lane.open_episode = 0;
  }

  void run_symbols(int symbols, Step *step) {
    long target = long(symbols) * 20;
    long start_slot = lanes_[0].words * 8;
    while (lanes_[0].words * 8 - start_slot < target) tick(step, nullptr);
  }

  // Guard slots of the new word, as slot_sync marks them
  int guard_photons(const Lane &lane, long w, int shifted, int length) const {
    int photons = 0;
    for (int j = 0; j < 8; j++) {
      int index = 24 + j;
      bool current = index >= shifted + 16 && index < shifted + length;
      bool previous = index < shifted && index + lane.previous_length >= shifted + 16;
      if (current || previous) photons += slot_at(lane, 8 * w + j);
    }
    return photons;
  }

  // Photons of the guard slot beside a decided edge pulse, fewer than the
  // pulse's own, in the symbol that the word completes
  int edge_credit(const Lane &lane, long w, int shifted, bool complete) const {
    if (!options_.edge_guard || !complete) return 0;
    int s[18];
    for (int k = 0; k < 18; k++) s[k] = slot_at(lane, 8 * w - 24 + shifted - 1 + k);
    int peak, k, m;
    decide(s, peak, k, m);
    if (peak > 0 && k == 15 && s[17] < peak) return s[17];
    if (peak > 0 && k == 0 && s[0] < peak) return s[0];
    return 0;
  }

  // Lock of one lane in the own transmitter's runs
  void lock_word(int i, Lane &lane, long w, int shifted, int length, bool complete, Step *step) {
    if (!options_.lock) return;
    int total = 0;
    for (int j = 0; j < 8; j++) total += slot_at(lane, 8 * w + j);
    if (lane.dwell_count == 0) {
      lane.total_sum = 0;
      lane.guard_sum = 0;
    }
    lane.total_sum += total;

    // Count the guard slots at stage 3, three cycles on, where the shift gates them
    int credit = edge_credit(lane, w, shifted, complete);
    if (options_.shift_guard)
      lane.guard_pending.emplace_back(cycle_ + 3, guard_photons(lane, w, shifted, length), lane.dwell_index, credit, 0);
    else
      lane.guard_sum = std::max(0L, lane.guard_sum + guard_photons(lane, w, shifted, length) - credit);
    long dwell_words = lane.dwell_words > 0 ? lane.dwell_words : long(options_.dwell / 2) * 5;
    if (++lane.dwell_count >= dwell_words) {
      lane.dwell_count = 0;
      lane.dwell_index++;
      lane.judge_cycle = cycle_ + 4;
      lane.judge_total = lane.total_sum;
      lane.judge_guard = lane.guard_sum;
    }
    (void)i;
    (void)step;
  }

  void lock_cycle(int i, Lane &lane, Step *step) {
    if (!replay_) {
      lane.track_start = lane.start_pending;
      lane.start_pending = false;
    }
    if (!options_.lock) return;
    if (lane.tracking && lane.judge_cycle == cycle_) {
      lane.judge_cycle = -1;
      event("dwell %ld %d guard %ld total %ld\n", cycle_, i, lane.judge_guard, lane.judge_total);
      if (lane.judge_total < options_.min_photons || (lane.judge_guard << GUARD_RATIO_SHIFT) > lane.judge_total) {
        event("lost %ld %d guard %ld total %ld\n", cycle_, i, lane.judge_guard, lane.judge_total);
        if (replay_) return;
        lane.tracking = false;
        lane.outage_words = REACQUIRE_WORDS;
        lane.lost_from_slot = lane.words * 8;
        clear_framing(lane);
        if (lane.forced_out) return;
        lane.losses++;
        if (step) {
          step->losses++;
          step->change_losses[lane.change]++;
          step->kind_lost[lane.kind]++;
        }
        lane.change_lost = true;
        lane.lost_step = step;
      }
    }
  }

  // Back to TRACK at the transmitter's framing, as a new search finds it
  void reacquire(Lane &lane, Step *step) {
    long next = lane.words;

    // Bring a reset lane back only with its pulses 0.35 slot or less from
    // the slot centre. Near the edge a wrap can come before the finder has
    // armed, and the lane then stays a slot off whatever the finder's rules.
    if (lane.forced_out && std::fabs(lane.tx_phase) > 0.35) {
      lane.outage_words = 1;
      return;
    }
    auto found = lane.tx_starts.lower_bound(8 * next);

    // Start a reset lane on a symbol of 20 slots. A lane that comes back on
    // a wrap is a slot off with its finder cleared, which no rule of the
    // finder can see, and that fault belongs to acquisition.
    while (lane.forced_out && found != lane.tx_starts.end() && found->second != 20) {
      long after = found->first + found->second;
      while (lane.slots_queued <= after) emit(lane);
      found = lane.tx_starts.lower_bound(after);
    }
    long start = found == lane.tx_starts.end() ? 8 * next : found->first;
    lane.frame_start = int(start - 8 * next + 32);
    lane.frame_extracted = false;
    lane.previous_length = 20;
    lane.tracking = true;
    lane.start_pending = true;
    lane.dwell_count = 0;
    lane.judge_cycle = -1;
    long symbols = (next * 8 - lane.lost_from_slot) / 20;
    if (lane.forced_out) {
      lane.forced_out = false;
      start_period(lane, REACQUIRE_KIND, step);
      open_restart(lane, start);
      return;
    }
    lane.erased += symbols;

    // Charge the erasure to the step in which the lane was lost
    if (lane.lost_step) lane.lost_step->erased += symbols;
    else if (step) step->erased += symbols;
    lane.lost_step = nullptr;
  }

  void tick(Step *step, const LaneInput *inputs) {
    current_step_ = step;
    if (doppler_cycle_ >= 0 && cycle_ >= doppler_cycle_) {
      loop_.doppler = doppler_pending_;
      doppler_cycle_ = -1;

      // A rate that reaches the loop before the drift changes begins the
      // lane's next period, since the finder can act on it from then
      for (auto &lane : lanes_) {
        if (lane.rate_switch_slot < 0 || lane.kind == LONE_KIND || lane.kind == REACQUIRE_KIND) continue;
        double before = lane.drift(), after = lane.next_rate + lane.offset;
        int sign_before = (before > 0) - (before < 0), sign_after = (after > 0) - (after < 0);
        int change = STEADY;
        if (sign_before != 0 && sign_after != 0 && sign_before != sign_after) change = SIGN_CHANGE;
        else if (sign_after != 0 && lane.last_wrap != 0 && sign_after != lane.last_wrap) change = WRAP_CHANGE;
        start_period(lane, turn_kind(lane, change), current_step_);
        lane.period_early = true;
      }
    }
    if (loop_.loop_doppler != loop_.doppler) {
      rate_write_cycle_ = cycle_ + 1;

      // Erase the kept symbols framed in the window before the write
      if (options_.window_before >= 0)
        for (auto &lane : lanes_)
          for (auto &held : lane.kept)
            if (held.framed >= rate_write_cycle_ - options_.window_before) held.erase = true;
    }
    Loop next = loop_;
    bool tracking[LANES], track_start[LANES];
    for (int i = 0; i < LANES; i++) {
      tracking[i] = lanes_[i].tracking;
      track_start[i] = lanes_[i].track_start;
    }

    // Words into slot_sync and framing
    for (int i = 0; i < LANES; i++) {
      Lane &lane = lanes_[i];
      bool word_valid = false;
      int length_now = lane.previous_length;
      int count_now = lane.own_count;

      // Add the guard counts that reach stage 3 now, unless the shift is set
      while (!lane.guard_pending.empty() && std::get<0>(lane.guard_pending.front()) <= cycle_) {
        int guard = lane.shift == 0 ? std::get<1>(lane.guard_pending.front()) : 0;
        long dwell = std::get<2>(lane.guard_pending.front());
        int credit = (lane.shift == 0 ? std::get<3>(lane.guard_pending.front()) : 0) + std::get<4>(lane.guard_pending.front());
        lane.guard_pending.pop_front();
        if (dwell == lane.dwell_index) lane.guard_sum = std::max(0L, lane.guard_sum + guard - credit);
        else if (lane.judge_cycle > cycle_) lane.judge_guard = std::max(0L, lane.judge_guard + guard - credit);
      }
      if (inputs) {
        word_valid = inputs[i].word_valid;
        if (word_valid) {
          for (int j = 0; j < 8; j++) lane.slots[(8 * lane.words + j) & (RING - 1)] = (inputs[i].word >> (2 * j)) & 3;
          lane.words++;
        }
      } else if (cycle_ >= lane.next_word_cycle) {
        word_valid = true;
        while (lane.slots_queued < (lane.words + 1) * 8 + (options_.timing == FM1_TIMING ? 64 : 32)) emit(lane);
        lane.words++;
        lane.next_word_cycle = long(std::ceil((lane.first_word_ns + lane.words * lane.word_ns) / CORE_NS));
        while (trace_ && lane.traced_wraps < long(lane.all_wraps.size()) && lane.all_wraps[lane.traced_wraps] < 8 * lane.words) {
          event("wrap %ld %d\n", cycle_, i);
          lane.traced_wraps++;
        }
      }
      bool taken = false;
      bool stay = tracking[i] && lane.tracking && !leaving_[i];

      // Move the start of a symbol not yet begun by the slip of a wrap just found
      if (stay && options_.early_slip && options_.slip_source == FINDER && lane.own_count != 0 && !lane.frame_extracted &&
          lane.frame_start + lane.own_count >= 16 && std::abs(lane.previous_length + lane.own_count - 20) <= 1) {
        long w = lane.words - (word_valid ? 1 : 0);
        int kind = lane.own_count;
        lane.frame_start += kind;
        lane.previous_length += kind;
        lane.own_count = 0;
        taken = true;
        record_slip(i, lane, 8 * w - 24 + lane.frame_start - 20 - kind, kind, step);
      }
      if (word_valid && stay) {
        long w = lane.words - 1;
        int shifted = lane.frame_start - 8;
        bool complete = !lane.frame_extracted && shifted <= 15;
        bool decide_now = shifted <= 13;
        bool adv, ret;
        slip_requests(i, lane, lane.previous_length, lane.own_count, adv, ret);
        int length = (adv && !ret) ? 21 : (ret && !adv) ? 19 : 20;
        long word_dwell = lane.dwell_index;
        lock_word(i, lane, w, shifted, length, complete, step);
        if (complete) lane.finder_pipe.push_back({cycle_ + 2, 8 * w - 24 + shifted, lane.previous_length, 0, 0, word_dwell, false});
        if (decide_now) {
          long symbol_start = 8 * w - 24 + shifted;
          lane.frame_start = shifted + length;
          lane.frame_extracted = false;
          lane.previous_length = length;
          taken = adv || ret;
          if (options_.slip_source == FINDER && taken) lane.own_count = 0;
          if (length != 20) record_slip(i, lane, symbol_start, length == 21 ? 1 : -1, step);
        } else {
          lane.frame_start = shifted;
          lane.frame_extracted = lane.frame_extracted || complete;
        }
      } else if (word_valid && !inputs && options_.lock && !lane.tracking && --lane.outage_words <= 0) {
        reacquire(lane, step);
      }
      lane.slip_taken = taken;

      // Symbol outputs three cycles after the word, framing shift a cycle before
      lane.err_valid = false;
      while (!lane.out_pipe.empty() && lane.out_pipe.front().cycle <= cycle_) {
        Extracted symbol = lane.out_pipe.front();
        lane.out_pipe.pop_front();
        int s[18];
        for (int k = 0; k < 18; k++) s[k] = slot_at(lane, symbol.start - 1 + k);
        int peak, k, m;
        decide(s, peak, k, m);
        lane.err_valid = true;
        lane.err_offset = m & 7;
        bool adv, ret;
        slip_requests(i, lane, length_now, count_now, adv, ret);
        event("sym %ld %d m %d k %d shift %d zone %d phase %08x adv %d ret %d\n", cycle_, i, m, k, symbol.shift, symbol.zone,
              loop_.lane_phase[i].value, int(adv), int(ret));
        if (step && !options_.late_one && !keeping() && !lane.forced_out &&
            !score(lane, symbol.start, symbol.start - symbol.shift, *step, symbol.erase) && trace_ && !replay_)
          std::printf("%s %ld %d\n", symbol.erase ? "erased" : "off", cycle_, i);
      }
      while (!lane.finder_pipe.empty() && lane.finder_pipe.front().cycle <= cycle_) {
        Extracted symbol = lane.finder_pipe.front();
        lane.finder_pipe.pop_front();
        int s[18];
        for (int k = 0; k < 18; k++) s[k] = slot_at(lane, symbol.start - 1 + k);
        lane.took_back = 0;
        find_wrap(lane, s, symbol.previous_length, symbol.dwell);
        count_tentative(lane, step);
        symbol.cycle = cycle_ + 1;
        symbol.shift = lane.shift;
        symbol.erase = lane.erase;
        if (keeping()) keep_symbol(lane, symbol, step);

        // Deliver a symbol one later, with the shift that the next symbol confirms
        if (options_.late_one) {
          if (lane.has_held && step) {
            lane.held.shift += lane.took_back;
            if (!score(lane, lane.held.start, lane.held.start - lane.held.shift, *step) && trace_ && !replay_)
              std::printf("off %ld %d\n", cycle_, i);
          }
          lane.held = symbol;
          lane.has_held = true;
        }
        symbol.zone = int(lane.zone) | (lane.tentative != 0 ? 8 : 0);
        lane.out_pipe.push_back(symbol);
      }
      if (!stay) {
        lane.out_pipe.clear();
        lane.finder_pipe.clear();
        lane.kept.clear();
        if (!tracking[i] || !lane.tracking) clear_framing(lane);
      }
      lane.length_history[1] = lane.length_history[0];
      lane.length_history[0] = length_now;
    }

    // slip_taken is a register of slot_sync, seen by the loop next cycle
    bool slip_taken[LANES];
    for (int i = 0; i < LANES; i++) slip_taken[i] = lanes_[i].slip_taken;

    // Loop registers
    next.loop_doppler = loop_.doppler;
    for (int i = 0; i < LANES; i++) {
      next.error_valid[i] = lanes_[i].err_valid && tracking[i];
      int end = nearest_end(lanes_[i].err_valid ? lanes_[i].err_offset : lane_offset_hold_[i],
                            loop_.lane_phase[i].value >> 29);
      if (lanes_[i].err_valid) lane_offset_hold_[i] = lanes_[i].err_offset;
      next.phase_outside[i] = end >> 3;
      next.range_end[i] = end & 7;
      next.lane_tracking[i] = tracking[i];
      next.lane_start[i] = track_start[i];
    }

    uint64_t lane_error[LANES];
    bool update = false;
    for (int i = 0; i < LANES; i++) {
      uint32_t value = loop_.lane_phase[i].value;
      uint32_t top = (loop_.range_end[i] + (~value >> 29)) & 7;
      uint32_t error = (top << 29) | (~value & 0x1FFFFFFF);
      lane_error[i] = 0;
      if (loop_.error_valid[i] && loop_.lane_tracking[i] && loop_.phase_outside[i]) {
        lane_error[i] = uint64_t(int64_t(int32_t(error))) & WIDE_MASK;
      }
      update = update || (loop_.error_valid[i] && loop_.lane_tracking[i]);
    }
    uint64_t ps, pc, cs, cc;
    compress(lane_error[0], lane_error[1], lane_error[2], ps, pc);
    compress(ps, pc, lane_error[3], cs, cc);
    for (int i = 0; i < LANES; i++) {
      uint64_t os, oc;
      compress(cs, cc, lane_error[i], os, oc);
      next.lane_step_sum[i] = shift_row(os, options_.kp_shift);
      next.lane_step_carry[i] = shift_row(oc, options_.kp_shift);
      bool own_update = loop_.error_valid[i] && loop_.lane_tracking[i];
      next.lane_integral_step_sum[i] = own_update ? shift_row(lane_error[i], options_.ki_shift) : 0;
      next.lane_integral_step_carry[i] = 0;
    }
    next.integral_step_sum = update ? shift_row(cs, options_.ki_shift) : 0;
    next.integral_step_carry = update ? shift_row(cc, options_.ki_shift) : 0;

    // Integrator, cleared or halved at a new rate
    bool rate_written = loop_.doppler != loop_.loop_doppler;
    next.integral = accumulate(loop_.integral, loop_.integral_step_sum, loop_.integral_step_carry);
    for (int i = 0; i < LANES; i++)
      next.lane_integral[i] = accumulate(loop_.lane_integral[i], loop_.lane_integral_step_sum[i], loop_.lane_integral_step_carry[i]);
    if (rate_written && options_.integral_write != KEEP) {
      if (options_.integral_write == CLEAR) {
        next.integral = Phase();
        for (auto &value : next.lane_integral) value = Phase();
      } else {
        next.integral = Phase();
        next.integral.value = uint32_t(int32_t(loop_.integral.value + pending_carries(loop_.integral)) >> 1);
        for (int i = 0; i < LANES; i++) {
          next.lane_integral[i] = Phase();
          next.lane_integral[i].value =
              uint32_t(int32_t(loop_.lane_integral[i].value + pending_carries(loop_.lane_integral[i])) >> 1);
        }
      }
    }
    uint64_t rs, rc;
    compress(loop_.loop_doppler, loop_.integral.value, pending_carries(loop_.integral), rs, rc);
    next.rate_sum = uint32_t(rs);
    next.rate_carry = uint32_t(rc);
    for (int i = 0; i < LANES; i++) {
      compress(loop_.loop_doppler, loop_.lane_integral[i].value, pending_carries(loop_.lane_integral[i]), rs, rc);
      next.lane_rate_sum[i] = uint32_t(rs);
      next.lane_rate_carry[i] = uint32_t(rc);
    }

    for (int i = 0; i < LANES; i++) {
      uint32_t rate_sum = options_.lane_integral ? loop_.lane_rate_sum[i] : loop_.rate_sum;
      uint32_t rate_carry = options_.lane_integral ? loop_.lane_rate_carry[i] : loop_.rate_carry;
      combine(rate_sum, rate_carry, loop_.lane_step_sum[i], loop_.lane_step_carry[i], next.lane_rows_sum[i],
              next.lane_rows_carry[i]);
      next.phase_lead[i] = ((rate_sum >> (31 - LEAD_SHIFT - 7)) + (rate_carry >> (31 - LEAD_SHIFT - 7))) & 0xFF;
    }

    uint32_t resolved[LANES];
    for (int i = 0; i < LANES; i++) {
      resolved[i] = ((loop_.lane_phase[i].value >> 24) + ((loop_.lane_phase[i].carry >> 2) & 1) + loop_.phase_lead[i]) & 0xFF;
      if (loop_.lane_start[i] || !loop_.lane_tracking[i]) {
        next.lane_phase[i] = Phase();
      } else {
        next.lane_phase[i] = accumulate(loop_.lane_phase[i], loop_.lane_rows_sum[i], loop_.lane_rows_carry[i]);
      }
      next.phase_top[i] = resolved[i] >> 6;
      next.phase_live[i] = loop_.lane_tracking[i] && !loop_.lane_start[i];
    }

    // Slip requests on a half-slot crossing
    int32_t host_rate = int32_t(loop_.loop_doppler);
    for (int i = 0; i < LANES; i++) {
      next.advance_offered[i] = loop_.slip_advance[i];
      next.retard_offered[i] = loop_.slip_retard[i];
      int top = resolved[i] >> 6;
      bool cross_up = loop_.phase_live[i] && loop_.phase_top[i] == 1 && top == 2;
      bool cross_down = loop_.phase_live[i] && loop_.phase_top[i] == 2 && top == 1;
      if (options_.doppler_bound) {
        cross_up = cross_up && host_rate >= 0;
        cross_down = cross_down && host_rate <= 0;
      }
      if (!loop_.lane_tracking[i]) {
        next.slip_advance[i] = false;
        next.slip_retard[i] = false;
      } else if (options_.count_slips && options_.fm1_count) {
        // Release 1.2's first model: a taken slip is subtracted even when a
        // crossing back has already cancelled its request
        int count = int(loop_.slip_advance[i]) - int(loop_.slip_retard[i]);
        if (slip_taken_seen_[i] && loop_.advance_offered[i]) count--;
        if (slip_taken_seen_[i] && loop_.retard_offered[i]) count++;
        count += int(cross_up) - int(cross_down);
        count = std::max(-1, std::min(1, count));
        next.slip_advance[i] = count > 0;
        next.slip_retard[i] = count < 0;
      } else if (options_.count_slips) {
        bool advance_pending = loop_.slip_advance[i] && !(slip_taken_seen_[i] && loop_.advance_offered[i]);
        bool retard_pending = loop_.slip_retard[i] && !(slip_taken_seen_[i] && loop_.retard_offered[i]);
        next.slip_advance[i] = (advance_pending && !cross_down) || (cross_up && !retard_pending);
        next.slip_retard[i] = (retard_pending && !cross_up) || (cross_down && !advance_pending);
      } else {
        if (cross_up) next.slip_advance[i] = true;
        else if (slip_taken_seen_[i] && loop_.advance_offered[i]) next.slip_advance[i] = false;
        if (cross_down) next.slip_retard[i] = true;
        else if (slip_taken_seen_[i] && loop_.retard_offered[i]) next.slip_retard[i] = false;
      }
      slip_taken_seen_[i] = slip_taken[i];
    }

    // Shift the rate's sign towards the finders. The spare flops have no
    // reset, so each stage takes no sign through its D while the lane is out
    // of TRACK.
    for (int i = 0; i < LANES; i++) {
      int *signs = lanes_[i].rate_signs;
      for (int k = options_.rate_delay - 1; k > 0; k--) signs[k] = tracking[i] ? signs[k - 1] : 0;
      if (options_.rate_delay > 0) signs[0] = tracking[i] ? sign_of_rate(loop_.loop_doppler) : 0;
    }

    loop_ = next;
    for (int i = 0; i < LANES; i++) lock_cycle(i, lanes_[i], step);

    // Lane reset: out of TRACK until a new search finds the lane again
    if (force_out_ >= 0) {
      Lane &lane = lanes_[force_out_];
      lane.tracking = false;
      lane.outage_words = REACQUIRE_WORDS;
      lane.lost_from_slot = lane.words * 8;
      lane.forced_out = true;
      clear_framing(lane);
      force_out_ = -1;
    }
    cycle_++;
    if (step) {
      for (auto &lane : lanes_) match_wraps(lane, *step);
    }
  }

  bool keeping() const { return options_.keep > 0 || options_.window_before >= 0; }

  // Length of each tentative wrap in symbols framed at its offset, by outcome
  void count_tentative(Lane &lane, Step *step) {
    if (lane.open_episode != 0 && (lane.tentative == 0 || lane.episode != lane.open_episode)) {
      if (step) (lane.took_back != 0 ? step->back_runs : step->confirm_runs)[lane.open_run]++;
      lane.open_episode = 0;
    }
    if (lane.tentative == 0) return;
    if (lane.open_episode == lane.episode) {
      lane.open_run++;
    } else {
      lane.open_episode = lane.episode;
      lane.open_run = 1;
    }
  }

  // Hold a framed symbol until the symbols after it have settled its wrap
  void keep_symbol(Lane &lane, Extracted symbol, Step *step) {
    if (lane.took_back != 0) {
      for (auto &held : lane.kept) {
        if (held.episode != lane.took_back_episode) continue;
        held.shift += lane.took_back;
        held.episode = 0;
      }
    }
    // A wrap seen on this symbol began at the edge pulses just before it,
    // since no pulse can cross the dead zone within one symbol
    if (options_.keep_back && lane.found_wrap != 0) {
      for (auto held = lane.kept.rbegin(); held != lane.kept.rend() && held->edge_of == lane.found_wrap; ++held) {
        held->shift -= lane.found_wrap;
        held->edge_of = 0;
      }
    }
    symbol.episode = lane.tentative != 0 ? lane.episode : 0;
    symbol.edge_of = lane.edge_of;
    symbol.kind = lane.kind;
    symbol.period = lane.period;
    symbol.framed = cycle_;
    if (options_.window_before >= 0 && cycle_ <= rate_write_cycle_ + options_.window_after) symbol.erase = true;
    lane.kept.push_back(symbol);
    while (long(lane.kept.size()) > options_.keep) {
      Extracted held = lane.kept.front();
      lane.kept.pop_front();
      bool open = held.episode != 0 && held.episode == lane.episode && lane.tentative != 0;
      if (!step || lane.forced_out) continue;
      long delay = cycle_ - held.framed;
      step->delayed++;
      step->delay_sum += delay;
      step->delay_most = std::max(step->delay_most, delay);
      if (step->delay_least < 0 || delay < step->delay_least) step->delay_least = delay;
      bool erase = held.erase || (options_.keep_erase && open);
      if (!score(lane, held.start, held.start - held.shift, *step, erase, held.kind, held.period) && trace_ && !replay_)
        std::printf("%s %ld %ld\n", erase ? "erased" : "off", cycle_, long(&lane - lanes_));
    }
  }

  void record_slip(int i, Lane &lane, long symbol_start, int kind, Step *step) {
    if (kind > 0) lane.slips_advance++;
    else lane.slips_retard++;
    event("slip %ld %d %d\n", cycle_, i, kind > 0 ? 21 : 19);
    if (trace_ && !replay_) std::printf("tx %ld %d %.3f\n", cycle_, i, lane.tx_phase);
    if (replay_) return;
    lane.slip_starts.push_back(symbol_start);
    lane.slip_kind.push_back(kind);

    // A slip goes against the drift when neither the drift now nor the one
    // before a change within the last 100 symbols has its sign
    double now = lane.drift();
    double before = symbol_start - lane.drift_changed_slot < 2000 ? lane.previous_drift : now;
    auto with = [&](double drift) { return (drift > 0 && kind > 0) || (drift < 0 && kind < 0); };
    if (!with(now) && !with(before)) {
      lane.slips_against++;
      if (step) {
        step->against++;
        step->kind_against[lane.kind]++;
      }
    }
  }

  // A delivered symbol is right when its first data slot starts a sent symbol
  bool score(Lane &lane, long live, long start, Step &step, bool erase = false, int framed_kind = -1, long period = -1) {
    int kind = framed_kind >= 0 ? framed_kind : lane.kind;

    // A kept symbol framed in the lane's last period counts there
    long spare_off = 0, spare_erased = 0;
    long *period_off = &lane.period_off, *period_erased = &lane.period_erased;
    if (period >= 0 && period == lane.period - 1) {
      period_off = &lane.last_period_off;
      period_erased = &lane.last_period_erased;
    } else if (period >= 0 && period != lane.period) {
      period_off = &spare_off;
      period_erased = &spare_erased;
    }
    step.symbols++;
    step.kind_symbols[kind]++;
    while (!lane.tx_starts.empty() && lane.tx_starts.begin()->first < start - 400) lane.tx_starts.erase(lane.tx_starts.begin());
    Restart &r = lane.restart;
    if (r.active && (erase || !lane.tx_starts.count(start))) {
      auto after = lane.tx_starts.lower_bound(start);
      long nearest = after == lane.tx_starts.end() ? start : after->first;
      if (after != lane.tx_starts.begin() && (after == lane.tx_starts.end() || start - std::prev(after)->first < after->first - start))
        nearest = std::prev(after)->first;
      auto info = lane.tx_info.find(nearest);
      long number = info == lane.tx_info.end() ? -1 : std::get<0>(info->second) - r.symbol;
      char text[48];
      if (erase) std::snprintf(text, sizeof(text), "%s%ld erased", r.symbols_off.empty() ? "" : ", ", number);
      else std::snprintf(text, sizeof(text), "%s%ld %+ld", r.symbols_off.empty() ? "" : ", ", number, start - nearest);
      if (r.symbols_off.size() < 400) r.symbols_off += text;
      if (erase) r.erased++;
      else r.off++;
      r.last_off = std::max(r.last_off, number);
    }
    if (erase) {
      step.turn_erased++;
      step.kind_erased[kind]++;
      step.kind_most_erased[kind] = std::max(step.kind_most_erased[kind], ++*period_erased);
      if (kind == KEEP_KIND && trace_ && !replay_)
        std::printf("erased-keep %ld %ld\n", cycle_, long(&lane - lanes_));
      return false;
    }
    if (lane.tx_starts.count(start)) return true;
    step.off++;
    step.kind_off[kind]++;
    step.kind_most_off[kind] = std::max(step.kind_most_off[kind], ++*period_off);
    step.change_off[lane.change]++;
    step.change_most[lane.change] = std::max(step.change_most[lane.change], ++lane.change_off);
    if (lane.change == STEADY && trace_ && !replay_)
      std::printf("off-steady %ld %ld, no reversal at the lane's last step\n", cycle_, long(&lane - lanes_));
    if (start - lane.reversal_slot < 8000) {
      step.reversal_off++;
      step.most_per_reversal = std::max(step.most_per_reversal, ++lane.reversal_off);
    } else if (trace_) {
      std::printf("off-late %ld %ld %ld slots after a reversal\n", cycle_, long(&lane - lanes_), start - lane.reversal_slot);
    }
    auto low = lane.tx_starts.lower_bound(start - 100);
    for (auto it = low; it != lane.tx_starts.end() && it->first <= start + 100; ++it)
      if (it->second != 20) {
        step.near++;
        break;
      }
    if (!lane.tx_starts.count(live - 1) && !lane.tx_starts.count(live) && !lane.tx_starts.count(live + 1)) step.far++;
    return false;
  }

  // Pair each wrap with the nearest slip of its kind
  void match_wraps(Lane &lane, Step &step) {
    long framed = lane.words * 8 - 64;
    while (!lane.wraps.empty() && lane.wraps.front() < framed - 400) {
      long wrap = lane.wraps.front();
      int kind = lane.wrap_kind.front();
      lane.wraps.pop_front();
      lane.wrap_kind.pop_front();
      step.wraps++;
      long best = -1;
      size_t best_index = 0;
      for (size_t j = 0; j < lane.slip_starts.size(); j++) {
        if (lane.slip_kind[j] != kind) continue;
        long distance = std::labs(lane.slip_starts[j] - wrap);
        if (distance <= 200 && (best < 0 || distance < best)) {
          best = distance;
          best_index = j;
        }
      }
      if (best < 0) {
        step.slip_distance[99]++;
        continue;
      }
      long d = lane.slip_starts[best_index] - wrap;
      step.slip_distance[int(std::lround(double(d) / 20.0))]++;
      lane.slip_starts.erase(lane.slip_starts.begin() + best_index);
      lane.slip_kind.erase(lane.slip_kind.begin() + best_index);
    }
    while (!lane.slip_starts.empty() && lane.slip_starts.front() < framed - 800) {
      step.unpaired++;
      lane.slip_starts.pop_front();
      lane.slip_kind.pop_front();
    }
    step.clamps += lane.clamps;
    lane.clamps = 0;
    step.reversals += lane.reversals;
    lane.reversals = 0;
    for (int c = 0; c < CHANGES; c++) {
      step.changes[c] += lane.changes[c];
      lane.changes[c] = 0;
    }
  }

 public:
  // A symbol start of the testbench's transmitter, for the score of a replay
  void sent(int i, long slot) {
    Lane &lane = lanes_[i];
    if (!lane.tx_starts.empty()) {
      auto last = std::prev(lane.tx_starts.end());
      last->second = int(slot - last->first);
    }
    lane.tx_starts[slot] = 20;
    replay_scored_ = true;
  }

  Step replay_step_;
  bool replay_scored_ = false;

  void start_replay() {
    replay_ = true;
    for (int i = 0; i < LANES; i++) {
      lanes_[i].tracking = false;
      lanes_[i].track_start = false;
      loop_.lane_tracking[i] = false;
      loop_.lane_start[i] = false;
    }
  }
};

std::string rate_name(double rate) {
  if (rate == 0.0) return "0";
  char text[32];
  std::snprintf(text, sizeof(text), "%s1/%.0f", rate < 0 ? "-" : "+", 1.0 / std::fabs(rate));
  return text;
}

// Step classes of the grid
std::string step_class(double from, double to) {
  if (from == 0.0) return std::fabs(to) >= 1.0 / 800.0 ? "0 to 1/800" : "0 to 1/1600 or 1/3200";
  if (to == 0.0) return "to 0";
  if ((from > 0) == (to > 0)) return "same sign";
  return "sign reversal";
}

const char *HEADER = "%-8s %-8s %8s %6s %5s %5s %10s %8s %8s %7s %6s %7s %8s %6s\n";

void print_header() {
  std::printf(HEADER, "from", "to", "wraps", "early", "on", "late", "slip-wrap", "unpaired", "symbols", "off", "2 off",
              "erased", "against", "lost");
}

void print_step(const std::string &from, const std::string &to, const Step &step) {
  long before = 0, after = 0, at = 0;
  int earliest = 0, latest = 0;
  for (auto &entry : step.slip_distance) {
    if (entry.first == 99) continue;
    if (entry.first < 0) before += entry.second;
    if (entry.first > 0) after += entry.second;
    if (entry.first == 0) at += entry.second;
    earliest = std::min(earliest, entry.first);
    latest = std::max(latest, entry.first);
  }
  long unmatched = step.slip_distance.count(99) ? step.slip_distance.at(99) : 0;
  char range[32];
  std::snprintf(range, sizeof(range), "%d..%d", earliest, latest);
  std::printf("%-8s %-8s %8ld %6ld %5ld %5ld %10s %8ld %8ld %7ld %6ld %7ld %8ld %6ld\n", from.c_str(), to.c_str(),
              step.wraps, before, at, after, range, unmatched + step.unpaired, step.symbols, step.off, step.far,
              step.erased, step.against, step.losses);
}

// Lane periods by kind: symbols off and erased, most in one period, losses, slips against
void print_kinds(const Step &step) {
  std::printf("%-26s %9s %11s %7s %7s %5s %7s %8s %11s\n", "framing_model: period", "periods", "symbols", "off",
              "erased", "lost", "against", "most off", "most erased");
  for (int k = 0; k < KINDS; k++) {
    if (step.kind_periods[k] == 0 && step.kind_symbols[k] == 0) continue;
    std::printf("period %-19s %9ld %11ld %7ld %7ld %5ld %7ld %8ld %11ld\n", KIND_NAMES[k], step.kind_periods[k],
                step.kind_symbols[k], step.kind_off[k], step.kind_erased[k], step.kind_lost[k], step.kind_against[k],
                step.kind_most_off[k], step.kind_most_erased[k]);
  }
  long turn_off = 0, turn_erased = 0, turn_most_off = 0, turn_most_erased = 0;
  for (int k = REVERSAL_KIND; k <= FROM_ZERO_KIND; k++) {
    turn_off += step.kind_off[k];
    turn_erased += step.kind_erased[k];
    turn_most_off = std::max(turn_most_off, step.kind_most_off[k]);
    turn_most_erased = std::max(turn_most_erased, step.kind_most_erased[k]);
  }
  long other_off = 0, other_erased = 0, lost = 0, against = 0;
  for (int k = 0; k < KINDS; k++) {
    if (k < REVERSAL_KIND || k > FROM_ZERO_KIND) {
      other_off += step.kind_off[k];
      other_erased += step.kind_erased[k];
    }
    lost += step.kind_lost[k];
    against += step.kind_against[k];
  }
  std::printf("framing_model: turns %ld off, %ld erased, at most %ld off and %ld erased in a lane; "
              "elsewhere %ld off, %ld erased; %ld lost, %ld against\n",
              turn_off, turn_erased, turn_most_off, turn_most_erased, other_off, other_erased, lost, against);
  auto runs = [](const std::map<int, long> &counts) {
    std::string text;
    for (auto &entry : counts) text += " " + std::to_string(entry.first) + ":" + std::to_string(entry.second);
    return text.empty() ? std::string(" none") : text;
  };
  std::printf("framing_model: tentative wraps by symbols at their offset, taken back%s; confirmed%s\n",
              runs(step.back_runs).c_str(), runs(step.confirm_runs).c_str());
  if (step.delayed > 0)
    std::printf("framing_model: delay %ld symbols kept, %ld to %ld core cycles, mean %.2f\n", step.delayed,
                step.delay_least, step.delay_most, double(step.delay_sum) / double(step.delayed));
}

std::vector<double> parse_rates(const std::string &list) {
  std::vector<double> rates;
  size_t position = 0;
  while (position < list.size()) {
    size_t comma = list.find(',', position);
    std::string item = list.substr(position, comma == std::string::npos ? std::string::npos : comma - position);
    double denominator = std::stod(item);
    rates.push_back(denominator == 0.0 ? 0.0 : 1.0 / denominator);
    if (comma == std::string::npos) break;
    position = comma + 1;
  }
  return rates;
}

std::string describe(const Options &options) {
  std::string text = options.mode == 0 ? "live framing" : "wrap finder";
  text += options.count_slips ? (options.fm1_count ? ", requests as FM1's count" : ", requests as a count")
                              : ", requests as two flags";
  if (options.slip_source == FINDER) text += ", slips from the wrap finder";
  if (options.slip_source == SHIFT) text += ", slips from the settled framing shift";
  if (options.doppler_bound) text += ", slips bounded by the sign of DOPPLER";
  if (options.integral_write == CLEAR) text += ", integrator cleared at a rate write";
  if (options.integral_write == HALVE) text += ", integrator halved at a rate write";
  if (options.lane_integral) text += ", an integrator per lane";
  if (options.hold_tentative) text += ", edge wraps held over edge pulses";
  if (options.finder_bound) text += ", wraps bounded by the sign of DOPPLER";
  if (options.confirm_slips) text += ", slips of edge wraps once confirmed";
  if (options.post_guard) text += ", turns after a wrap seen outside the data slots";
  if (options.early_slip) text += ", slips moving the symbol in collection";
  if (options.guard_credit) text += ", guard sum without the data pulses of shifted symbols";
  if (options.late_one) text += ", delivery one symbol late";
  if (options.shift_guard) text += ", guard sum only while the shift is 0";
  if (options.turn_rate == RATE_EDGE) text += ", no edge wrap against the rate";
  if (options.turn_rate == RATE_ALL) text += ", no wrap against the rate";
  if (options.turn_change == CHANGE_HOLD) text += ", edge wraps after a rate write held";
  if (options.turn_change == CHANGE_ERASE) text += ", edge wraps after a rate write erased";
  if (options.turn_erase == ERASE_ALL) text += ", tentative symbols erased";
  if (options.turn_erase == ERASE_RATE) text += ", tentative symbols against the rate erased";
  if (options.turn_erase == ERASE_MEMORY) text += ", tentative symbols against the memory erased";
  if (options.turn_sides) text += ", tentative wraps settled by slot and side pulses";
  if (options.turn_memory) text += options.memory_by_sign ? ", memory of sign wraps at rate 0" : ", memory of wraps at rate 0";
  if (options.turn_take_back) text += ", tentative wraps against the signal taken back";
  if (options.memory_settled) text += ", memory learnt 64 cycles after a rate write";
  if (options.memory_twice) text += ", memory learnt from two wraps between rate writes";
  if (options.turn_post) text += ", edge wraps back after a wrap with the signal";
  if (options.rate_delay > 0)
    text += ", rate at the lanes " + std::to_string(options.rate_delay) + (options.rate_delay == 1 ? " cycle" : " cycles") +
            " late and no sign outside TRACK";
  if (options.keep > 0) text += ", " + std::to_string(options.keep) + (options.keep == 1 ? " symbol" : " symbols") + " kept";
  if (options.keep_erase) text += ", kept symbols of an open wrap erased";
  if (options.window_before >= 0)
    text += ", symbols erased from " + std::to_string(options.window_before) + " cycles before a rate write to " +
            std::to_string(options.window_after) + " after";
  if (options.restart_edge) text += ", no edge wrap after a return to TRACK before a dead-zone pulse";
  if (options.keep_back) text += ", kept edge pulses before a wrap framed with it";
  if (options.confirm_sign) text += ", tentative wraps taken back by a pulse on the near side";
  if (options.two_symbols) text += ", wraps by sign tentative and ties and two-sided pulses not judged";
  if (options.sign_twice) text += ", wraps by sign confirmed by two symbols of their sign";
  if (options.sign_rearm) text += ", finder armed again after a wrap by sign taken back by the sign before it";
  if (options.edge_back) text += ", tentative wraps taken back by an edge pulse in their own slot";
  if (options.edge_guard) text += ", guard slot beside a decided edge pulse left out of the guard test";
  text += options.data_light ? ", edge neighbour photons dropped" : ", edge neighbour photons in the guard slots";
  if (options.background > 0) text += ", background 1 in " + std::to_string(options.background) + " slots";
  if (options.background > 0 && options.background_before) text += ", twice in the slot before data slot 0";
  text += options.lock ? ", lock states" : ", no lock states";
  text += options.timing == FM1_TIMING ? ", FM1 step timing" : options.timing == BENCH_TIMING ? ", testbench step timing" : ", step timing spread";
  return text;
}

// Sort key of an event line: cycle, lane, kind
std::tuple<long, int, std::string> event_key(const std::string &line) {
  char kind[16] = {};
  long cycle = 0;
  int lane = 0;
  std::sscanf(line.c_str(), "%15s %ld %d", kind, &cycle, &lane);
  return {cycle, lane, kind};
}

// Replay of a recorded trace against the RTL's events in it
int replay(const Options &options, const char *path, const char *name) {
  FILE *file = std::fopen(path, "r");
  if (!file) {
    std::printf("loop_trace: FAIL cannot read %s\n", path);
    return 2;
  }
  std::vector<std::string> rtl, own;
  std::unique_ptr<Model> model;
  Step scored;
  char line[512];
  long cycles = 0;
  long resets = 0;
  int config_dwell = 0;
  int config_photons = 0;
  bool configured = false;

  // Each cycle is replayed once the next one is read, which tells the lanes
  // that leave TRACK in it
  struct Stimulus {
    long cycle;
    uint32_t doppler;
    LaneInput inputs[LANES];
    bool tracking[LANES];
    bool track_start[LANES];
    int frame_start[LANES];
  };
  Stimulus held = {};
  bool holding = false;
  auto release = [&](const bool *next_tracking) {
    if (!holding) return;
    bool leaving[LANES];
    for (int i = 0; i < LANES; i++) leaving[i] = held.tracking[i] && next_tracking && !next_tracking[i];
    model->replay_cycle(held.cycle, held.doppler, held.inputs, held.tracking, held.track_start, held.frame_start, leaving);
    cycles++;
    holding = false;
  };
  while (std::fgets(line, sizeof(line), file)) {
    if (!std::strncmp(line, "reset ", 6) || !model) {
      release(nullptr);
      if (model) scored.add(model->replay_step_);
      model.reset(new Model(options));
      model->start_replay();
      model->trace_ = true;
      model->events_ = &own;
      resets++;
    }
    if (!std::strncmp(line, "tx ", 3) && model) {
      long cycle, slot;
      int lane;
      if (std::sscanf(line, "tx %ld %d %ld", &cycle, &lane, &slot) == 3) model->sent(lane, slot);
      continue;
    }
    if (!std::strncmp(line, "sym ", 4) || !std::strncmp(line, "slip ", 5) || !std::strncmp(line, "lost ", 5) ||
        !std::strncmp(line, "dwell ", 6)) {
      rtl.push_back(line);
      continue;
    }
    if (!std::strncmp(line, "config ", 7)) {
      long cycle;
      if (std::sscanf(line, "config %ld dwell %d photons %d", &cycle, &config_dwell, &config_photons) != 3) {
        std::printf("loop_trace: FAIL bad config line in %s: %s", path, line);
        return 2;
      }
      configured = true;
      continue;
    }
    if (std::strncmp(line, "cycle ", 6) != 0) continue;
    Stimulus next = {};
    unsigned doppler;
    int used = 0;
    if (std::sscanf(line, "cycle %ld %x%n", &next.cycle, &doppler, &used) != 2) continue;
    next.doppler = doppler;
    const char *rest = line + used;
    for (int i = 0; i < LANES; i++) {
      int valid, track, start, frame, n = 0;
      unsigned word;
      if (std::sscanf(rest, " %d %x %d %d %d%n", &valid, &word, &track, &start, &frame, &n) != 5) {
        std::printf("loop_trace: FAIL bad stimulus line in %s: %s", path, line);
        return 2;
      }
      next.inputs[i].word_valid = valid;
      next.inputs[i].word = uint16_t(word);
      next.tracking[i] = track;
      next.track_start[i] = start;
      next.frame_start[i] = frame;
      rest += n;
    }
    release(next.tracking);
    if (configured) {
      model->configure(config_dwell, config_photons);
      configured = false;
    }
    held = next;
    holding = true;
  }
  release(nullptr);
  std::fclose(file);
  if (model) scored.add(model->replay_step_);

  // Compare the events of each kind
  auto order = [](const std::string &a, const std::string &b) { return event_key(a) < event_key(b); };
  std::stable_sort(rtl.begin(), rtl.end(), order);
  std::stable_sort(own.begin(), own.end(), order);
  std::map<std::string, long> counts, differences;
  size_t a = 0, b = 0;
  int shown = 0;
  while (a < rtl.size() || b < own.size()) {
    bool take_rtl = b >= own.size() || (a < rtl.size() && !order(own[b], rtl[a]));
    bool take_own = a >= rtl.size() || (b < own.size() && !order(rtl[a], own[b]));
    std::string kind = std::get<2>(event_key(take_rtl ? rtl[a] : own[b]));
    counts[kind]++;
    if (take_rtl && take_own && rtl[a] == own[b]) {
      a++;
      b++;
      continue;
    }
    differences[kind]++;
    if (shown++ < 6) {
      std::printf("loop_trace: %s: RTL   %s", name, take_rtl ? rtl[a].c_str() : "(none)\n");
      std::printf("loop_trace: %s: model %s", name, take_own ? own[b].c_str() : "(none)\n");
    }
    if (take_rtl) a++;
    if (take_own) b++;
  }
  long total = 0;
  std::string summary;
  for (auto &entry : counts) {
    char text[96];
    std::snprintf(text, sizeof(text), "%s%ld %s lines, %ld differ", summary.empty() ? "" : "; ", entry.second,
                  entry.first.c_str(), differences[entry.first]);
    summary += text;
    total += differences[entry.first];
  }
  std::printf("loop_trace: %s: %ld cycles replayed from %ld resets, %s\n", name, cycles, resets - 1, summary.c_str());
  if (scored.symbols > 0)
    std::printf("loop_trace: %s: model's score of the testbench's symbols: %ld delivered, %ld off (%ld within 5 symbols of a wrap)\n",
                name, scored.symbols, scored.off, scored.near);
  if (cycles == 0 || counts["sym"] == 0) {
    std::printf("loop_trace: FAIL %s holds no traced symbol\n", path);
    return 1;
  }
  return total == 0 ? 0 : 1;
}

struct PairResult {
  double from, to;
  Step step;
};

}  // namespace

int main(int argc, char **argv) {
  Options options;
  std::vector<double> rates;
  int bench = 0;
  int threads = 4;
  std::string replay_path;
  std::string lone;
  long lone_wraps = 40;
  bool trace = false;
  bool from_zero = false;
  int only_a = -1, only_b = -1;
  long walk_steps = 0;
  int walks = 16;
  std::string reacquire;
  int outages = 20;
  bool list_restarts = false;
  int forms = 0;
  long only_job = -1;
  for (int a = 1; a < argc; a++) {
    std::string arg = argv[a];
    auto value = [&](const char *name) { return arg.substr(std::strlen(name)); };
    auto starts = [&](const char *name) { return arg.rfind(name, 0) == 0; };
    if (starts("--mode=")) options.mode = std::stoi(value("--mode="));
    else if (starts("--wraps=")) options.min_wraps = std::stol(value("--wraps="));
    else if (starts("--seed=")) options.seed = unsigned(std::stoul(value("--seed=")));
    else if (arg == "--count-slips") options.count_slips = true;
    else if (arg == "--flag-slips") options.count_slips = false;
    else if (starts("--bench=")) bench = std::stoi(value("--bench="));
    else if (starts("--threads=")) threads = std::stoi(value("--threads="));
    else if (starts("--ppm=")) options.ppm = std::stod(value("--ppm="));
    else if (starts("--segments=")) options.segments = std::stoi(value("--segments="));
    else if (starts("--first-hold=")) options.first_hold = std::stoi(value("--first-hold="));
    else if (arg == "--no-lock") options.lock = false;
    else if (arg == "--trace") trace = true;
    else if (arg == "--from-zero") from_zero = true;
    else if (starts("--only=")) std::sscanf(value("--only=").c_str(), "%d,%d", &only_a, &only_b);
    else if (arg == "--finder-slips") options.slip_source = FINDER;
    else if (arg == "--doppler-bound") options.doppler_bound = true;
    else if (arg == "--clear-integral") options.integral_write = CLEAR;
    else if (arg == "--halve-integral") options.integral_write = HALVE;
    else if (arg == "--lane-integral") options.lane_integral = true;
    else if (arg == "--hold-tentative") options.hold_tentative = true;
    else if (arg == "--finder-bound") options.finder_bound = true;
    else if (arg == "--confirm-slips") options.confirm_slips = true;
    else if (arg == "--post-guard") options.post_guard = true;
    else if (arg == "--early-slip") options.early_slip = true;
    else if (arg == "--guard-credit") options.guard_credit = true;
    else if (arg == "--late-one") options.late_one = true;
    else if (arg == "--shift-slips") options.slip_source = SHIFT;
    else if (arg == "--shift-guard") options.shift_guard = true;
    else if (arg == "--metal-eco") {
      options.slip_source = SHIFT;
      options.shift_guard = true;
    }
    else if (arg == "--fm1-count") options.fm1_count = true;
    else if (arg == "--zero-wraps") options.zero_wraps = true;
    else if (arg == "--turn-rate=edge") options.turn_rate = RATE_EDGE;
    else if (arg == "--turn-rate=all") options.turn_rate = RATE_ALL;
    else if (arg == "--turn-change=hold") options.turn_change = CHANGE_HOLD;
    else if (arg == "--turn-change=erase") options.turn_change = CHANGE_ERASE;
    else if (arg == "--turn-erase=all") options.turn_erase = ERASE_ALL;
    else if (arg == "--turn-erase=rate") options.turn_erase = ERASE_RATE;
    else if (arg == "--turn-erase=memory") options.turn_erase = ERASE_MEMORY;
    else if (arg == "--turn-sides") options.turn_sides = true;
    else if (arg == "--turn-memory") options.turn_memory = true;
    else if (arg == "--memory-by-sign") options.memory_by_sign = true;
    else if (arg == "--turn-take-back") options.turn_take_back = true;
    else if (arg == "--memory-settled") options.memory_settled = true;
    else if (arg == "--memory-twice") options.memory_twice = true;
    else if (arg == "--turn-post") options.turn_post = true;
    else if (starts("--rate-delay=")) {
      options.rate_delay = std::stoi(value("--rate-delay="));
      if (options.rate_delay < 0 || options.rate_delay > MAX_RATE_DELAY) {
        std::fprintf(stderr, "framing_model: --rate-delay must be 0 to %d\n", MAX_RATE_DELAY);
        return 2;
      }
    }
    else if (starts("--keep=")) options.keep = std::stoi(value("--keep="));
    else if (arg == "--keep-erase") options.keep_erase = true;
    else if (starts("--erase-window=")) std::sscanf(value("--erase-window=").c_str(), "%d,%d", &options.window_before, &options.window_after);
    else if (arg == "--restart-edge") options.restart_edge = true;
    else if (arg == "--keep-back") options.keep_back = true;
    else if (arg == "--confirm-sign") options.confirm_sign = true;
    else if (arg == "--data-light") options.data_light = true;
    else if (starts("--background=")) options.background = std::stoi(value("--background="));
    else if (arg == "--edge-guard") options.edge_guard = true;
    else if (arg == "--two-symbols") options.two_symbols = true;
    else if (arg == "--sign-twice") options.sign_twice = true;
    else if (arg == "--sign-rearm") options.sign_rearm = true;
    else if (arg == "--background-before") options.background_before = true;
    else if (arg == "--edge-back") options.edge_back = true;
    else if (starts("--forms=")) forms = std::stoi(value("--forms="));
    else if (starts("--reacquire=")) reacquire = value("--reacquire=");
    else if (starts("--outages=")) outages = std::stoi(value("--outages="));
    else if (arg == "--list-restarts") list_restarts = true;
    else if (starts("--job=")) only_job = std::stol(value("--job="));
    else if (arg == "--timing=fm1") options.timing = FM1_TIMING;
    else if (arg == "--timing=bench") options.timing = BENCH_TIMING;
    else if (arg == "--timing=spread") options.timing = SPREAD_TIMING;
    else if (starts("--replay=")) replay_path = value("--replay=");
    else if (starts("--lone=")) lone = value("--lone=");
    else if (starts("--walk=")) walk_steps = std::stol(value("--walk="));
    else if (starts("--walks=")) walks = std::stoi(value("--walks="));
    else if (starts("--lone-wraps=")) lone_wraps = std::stol(value("--lone-wraps="));
    else if (starts("--hold=")) {
      std::string range = value("--hold=");
      size_t dash = range.find('-');
      options.hold_min = std::stoi(range.substr(0, dash));
      options.hold_max = std::stoi(range.substr(dash + 1));
    } else if (starts("--rates=")) rates = parse_rates(value("--rates="));
    else {
      std::fprintf(stderr, "framing_model: unknown option %s\n", arg.c_str());
      return 2;
    }
  }

  if (!replay_path.empty()) {
    std::string name = replay_path.substr(replay_path.find_last_of('/') + 1);
    return replay(options, replay_path.c_str(), name.substr(0, name.find('.')).c_str());
  }

  // Testbench sequence
  if (bench > 0) {
    Step step;
    std::vector<double> per_run;
    for (int run = 0; run < bench; run++) {
      Options one = options;
      one.seed = options.seed * 7919 + unsigned(run);
      Model model(one);
      model.trace_ = trace;
      if (options.ppm > 0) model.draw_offsets();
      if (trace) std::printf("reset 0\n");
      long off = step.off, wraps = step.wraps;
      model.run_bench(1.0 / 800.0, step);
      per_run.push_back(double(step.off - off) / double(std::max(1L, step.wraps - wraps)));
    }
    std::sort(per_run.begin(), per_run.end());
    long at_or_below = std::count_if(per_run.begin(), per_run.end(), [](double value) { return value <= 1.41; });
    std::printf("framing_model: %d runs of the testbench sequence at 1/800, %s, offsets within %.0f ppm\n", bench,
                describe(options).c_str(), options.ppm);
    print_header();
    print_step("bench", "+-1/800", step);
    std::printf("framing_model: per run %.2f median, %.2f at 90%%, %ld of %d at or below 1.41 off a wrap (the RTL's)\n",
                per_run[per_run.size() / 2], per_run[per_run.size() * 9 / 10], at_or_below, bench);
    std::printf("framing_model: bench %ld off (%ld within 5 symbols of a wrap), %ld erased, %ld lost, %ld against in %ld wraps\n",
                step.off, step.near, step.erased, step.losses, step.against, step.wraps);
    return 0;
  }

  // Forms of a background photon beside a pulse
  if (forms > 0) {
    std::printf("framing_model: forms, %s, %d runs of each\n", describe(options).c_str(), forms);
    std::printf("%-12s %5s %8s %6s %7s %5s %8s %7s\n", "form", "runs", "symbols", "off", "erased", "lost", "advance", "retard");
    Step all;
    for (int form = TIE_FORM; form < FORMS; form++) {
      Step step;
      long advance = 0, retard = 0;
      for (int run = 0; run < forms; run++) {
        Options one = options;
        one.seed = options.seed * 7717 + unsigned(form * 1000 + run);
        Model model(one);
        model.trace_ = trace;
        model.run_form(form, step);
        for (int i = 0; i < LANES; i++) {
          advance += model.lane(i).slips_advance;
          retard += model.lane(i).slips_retard;
        }
      }
      std::printf("%-12s %5d %8ld %6ld %7ld %5ld %8ld %7ld\n", FORM_NAMES[form], forms, step.symbols, step.off,
                  step.turn_erased, step.losses, advance, retard);
      std::printf("framing_model: form %s %ld off, %ld erased, %ld lost in %d runs\n", FORM_NAMES[form], step.off,
                  step.turn_erased, step.losses, forms);
      all.add(step);
    }
    print_kinds(all);
    return 0;
  }

  // Lone lane at rate 0
  if (!lone.empty()) {
    std::vector<double> offsets;
    size_t position = 0;
    while (position < lone.size()) {
      size_t comma = lone.find(',', position);
      offsets.push_back(std::stod(lone.substr(position, comma == std::string::npos ? std::string::npos : comma - position)));
      if (comma == std::string::npos) break;
      position = comma + 1;
    }
    std::printf("framing_model: lone lane at rate 0, %s, %ld wraps of the lane\n", describe(options).c_str(), lone_wraps);
    std::printf("%-6s %4s %6s %9s %8s %8s %7s %7s %6s %6s\n", "ppm", "lane", "wraps", "with", "against", "symbols",
                "off", "erased", "lost", "still");
    long total_off = 0, total_erased = 0, total_lost = 0, total_against = 0, total_missed = 0;
    Step all;
    for (double ppm : offsets) {
      for (int lane = 0; lane < LANES; lane++) {
        Options one = options;
        one.seed = options.seed * 101 + unsigned(lane * 17) + unsigned(std::lround(std::fabs(ppm)));
        Model model(one);
        model.trace_ = trace;
        Step step;
        model.run_lone(lane, ppm, lone_wraps, step);
        const Lane &own = model.lane(lane);
        long with = ppm > 0 ? own.slips_advance : own.slips_retard;
        long others = 0;
        for (int i = 0; i < LANES; i++)
          if (i != lane) others += model.lane(i).slips_advance + model.lane(i).slips_retard + model.lane(i).losses;
        std::printf("%-6.0f %4d %6ld %9ld %8ld %8ld %7ld %7ld %6ld %6ld\n", ppm, lane, own.tx_wraps, with,
                    own.slips_against, step.symbols, step.off, step.erased, step.losses, others);
        total_off += step.off;
        total_erased += step.erased;
        total_lost += step.losses;
        total_against += step.against;
        total_missed += std::max(0L, own.tx_wraps - with - 1);
        all.add(step);
      }
    }
    print_kinds(all);
    std::printf("framing_model: lone lane %ld off, %ld erased, %ld lost, %ld against, %ld wraps without a slip\n",
                total_off, total_erased, total_lost, total_against, total_missed);
    std::fflush(stdout);
    return 0;
  }

  // Grid of rate steps
  if (rates.empty()) rates = parse_rates("0,3200,-3200,1600,-1600,800,-800");

  // Loss and reacquisition of each lane in turn at each rate and offset
  if (!reacquire.empty()) {
    std::vector<double> offsets;
    size_t position = 0;
    while (position < reacquire.size()) {
      size_t comma = reacquire.find(',', position);
      offsets.push_back(std::stod(reacquire.substr(position, comma == std::string::npos ? std::string::npos : comma - position)));
      if (comma == std::string::npos) break;
      position = comma + 1;
    }
    std::printf("framing_model: reacquisition, %s, %d outages a run, other lanes within %.0f ppm\n", describe(options).c_str(),
                outages, options.ppm);
    struct Job {
      double rate, ppm;
      int lane;
    };
    std::vector<Job> jobs;
    for (double rate : rates)
      for (double ppm : offsets)
        for (int lane = 0; lane < LANES; lane++) jobs.push_back({rate, ppm, lane});
    std::vector<Step> parts(jobs.size());
    std::atomic_size_t next_job(0);
    auto work = [&]() {
      while (true) {
        size_t index = next_job++;
        if (index >= jobs.size()) return;
        if (only_job >= 0 && long(index) != only_job) continue;
        Options one = options;
        one.seed = options.seed * 5003 + unsigned(index);
        Model model(one);
        model.trace_ = trace;
        model.list_restarts_ = list_restarts;
        model.draw_offsets();
        double ppm[LANES];
        for (int i = 0; i < LANES; i++) ppm[i] = model.offset_ppm(i);
        ppm[jobs[index].lane] = jobs[index].ppm;
        model.set_offsets(ppm);
        model.run_reacquire(jobs[index].lane, jobs[index].rate, outages, parts[index]);
      }
    };
    std::vector<std::thread> pool;
    for (int t = 0; t < std::max(1, threads); t++) pool.emplace_back(work);
    for (auto &worker : pool) worker.join();
    std::printf("%-8s %-6s %8s %9s %7s %7s %5s %7s\n", "rate", "ppm", "wraps", "symbols", "off", "erased", "lost", "against");
    Step all;
    for (size_t j = 0; j < jobs.size(); j++) {
      all.add(parts[j]);
      if (jobs[j].lane != LANES - 1) continue;
      Step row;
      for (int i = 0; i < LANES; i++) row.add(parts[j - size_t(LANES - 1) + size_t(i)]);
      std::printf("%-8s %-6.0f %8ld %9ld %7ld %7ld %5ld %7ld\n", rate_name(jobs[j].rate).c_str(), jobs[j].ppm, row.wraps,
                  row.kind_symbols[REACQUIRE_KIND], row.kind_off[REACQUIRE_KIND], row.kind_erased[REACQUIRE_KIND],
                  row.kind_lost[REACQUIRE_KIND], row.kind_against[REACQUIRE_KIND]);
    }
    print_kinds(all);
    if (list_restarts) {
      for (size_t j = 0; j < jobs.size(); j++)
        for (auto &note : parts[j].notes)
          std::printf("job %zu seed %u ppm %.0f %s\n", j, options.seed * 5003 + unsigned(j), jobs[j].ppm, note.c_str());
      std::printf("framing_model: %ld restarts listed, %ld with symbols off or erased\n", all.restarts, all.restarts_off);
    }
    return 0;
  }
  std::printf("framing_model: %s, offsets within %.0f ppm, holds %d to %d symbols, at least %ld wraps a step, seed %u\n",
              describe(options).c_str(), options.ppm, options.hold_min, options.hold_max, options.min_wraps,
              options.seed);
  std::vector<PairResult> results;
  std::vector<std::thread> workers;

  // Random walks over the rates, each walk with its own offsets
  if (walk_steps > 0) {
    std::printf("framing_model: %d walks of %ld steps\n", walks, walk_steps);
    std::vector<std::map<std::pair<int, int>, Step>> parts(walks);
    std::atomic_int next_walk(0);
    auto walk = [&]() {
      while (true) {
        int index = next_walk++;
        if (index >= walks) return;
        Options one = options;
        one.seed = options.seed * 100000 + unsigned(index);
        Model model(one);
        model.trace_ = trace;
        if (options.ppm > 0) model.draw_offsets();
        model.run_walk(rates, walk_steps, parts[index]);
      }
    };
    for (int t = 0; t < std::max(1, threads); t++) workers.emplace_back(walk);
    for (auto &worker : workers) worker.join();
    workers.clear();
    std::map<std::pair<int, int>, Step> merged;
    for (auto &part : parts)
      for (auto &entry : part) merged[entry.first].add(entry.second);
    for (auto &entry : merged) results.push_back({rates[entry.first.first], rates[entry.first.second], entry.second});
  }

  std::vector<std::pair<size_t, size_t>> pairs;
  for (size_t a = 0; a < rates.size() && walk_steps == 0; a++)
    for (size_t b = a + 1; b < rates.size(); b++)
      if ((!from_zero || rates[a] == 0.0) && (only_a < 0 || (size_t(only_a) == a && size_t(only_b) == b))) pairs.push_back({a, b});
  if (walk_steps == 0) results.resize(2 * pairs.size());
  std::atomic_size_t next_pair(0);
  auto work = [&]() {
    while (true) {
      size_t index = next_pair++;
      if (index >= pairs.size()) return;
      size_t a = pairs[index].first, b = pairs[index].second;
      Step into_b, into_a;
      int segments = std::max(1, options.segments);
      for (int segment = 0; segment < segments; segment++) {
        Options pair = options;
        pair.seed = options.seed * 1000 + unsigned(a * 31 + b) * 16 + unsigned(segment);
        Model model(pair);
        model.trace_ = trace;
        if (options.ppm > 0) model.draw_offsets();
        if (trace) std::printf("offsets %.1f %.1f %.1f %.1f\n", model.offset_ppm(0), model.offset_ppm(1), model.offset_ppm(2), model.offset_ppm(3));
        Step part_b, part_a;
        model.run_pair(rates[a], rates[b], part_b, part_a, (options.min_wraps + segments - 1) / segments);
        into_b.add(part_b);
        into_a.add(part_a);
      }
      results[2 * index] = {rates[a], rates[b], into_b};
      results[2 * index + 1] = {rates[b], rates[a], into_a};
    }
  };
  for (int t = 0; t < std::max(1, threads); t++) workers.emplace_back(work);
  for (auto &worker : workers) worker.join();

  print_header();
  std::map<std::string, Step> classes;
  Step total;
  for (auto &result : results) {
    print_step(rate_name(result.from), rate_name(result.to), result.step);
    classes[step_class(result.from, result.to)].add(result.step);
    total.add(result.step);
  }
  std::printf("framing_model: by class\n");
  print_header();
  for (auto &entry : classes) print_step(entry.first.substr(0, 8), "", entry.second);
  std::printf("%-28s %8s %7s %7s %5s %7s %9s %9s %6s\n", "framing_model: class", "wraps", "off", "erased", "lost",
              "against", "reversals", "off there", "most");
  for (auto &entry : classes)
    std::printf("class %-22s %8ld %7ld %7ld %5ld %7ld %9ld %9ld %6ld\n", entry.first.c_str(), entry.second.wraps,
                entry.second.off, entry.second.erased, entry.second.losses, entry.second.against, entry.second.reversals,
                entry.second.reversal_off, entry.second.most_per_reversal);
  std::printf("%-28s %9s %6s %6s %6s %9s %6s %6s %6s %9s %6s %6s %6s %6s\n", "framing_model: lane steps", "steady", "off",
              "lost", "most", "sign", "off", "lost", "most", "wrap", "off", "lost", "most", "step");
  for (auto &entry : classes) {
    const Step &c = entry.second;
    std::printf("change %-21s %9ld %6ld %6ld %6ld %9ld %6ld %6ld %6ld %9ld %6ld %6ld %6ld %6ld\n", entry.first.c_str(),
                c.changes[STEADY], c.change_off[STEADY], c.change_losses[STEADY], c.change_most[STEADY],
                c.changes[SIGN_CHANGE], c.change_off[SIGN_CHANGE], c.change_losses[SIGN_CHANGE], c.change_most[SIGN_CHANGE],
                c.changes[WRAP_CHANGE], c.change_off[WRAP_CHANGE], c.change_losses[WRAP_CHANGE], c.change_most[WRAP_CHANGE],
                c.most_per_step);
  }
  std::printf("framing_model: lane steps by symbols off, lanes kept (off:count) and lanes lost\n");
  const char *change_names[CHANGES] = {"steady", "sign", "wrap"};
  for (auto &entry : classes) {
    for (int c = 0; c < CHANGES; c++) {
      std::map<long, long> kept;
      long lost = 0, lost_most = 0, lost_off = 0;
      for (auto &period : entry.second.periods) {
        if (std::get<0>(period.first) != c) continue;
        if (std::get<1>(period.first)) {
          lost += period.second;
          lost_most = std::max(lost_most, std::get<2>(period.first));
          lost_off += std::get<2>(period.first) * period.second;
        } else {
          kept[std::get<2>(period.first)] += period.second;
        }
      }
      if (kept.empty() && lost == 0) continue;
      std::string text;
      for (auto &count : kept) text += " " + std::to_string(count.first) + ":" + std::to_string(count.second);
      std::printf("off %-22s %-6s kept%s, lost %ld (%ld off before, at most %ld)\n", entry.first.c_str(), change_names[c],
                  text.c_str(), lost, lost_off, lost_most);
    }
  }
  std::printf("framing_model: %ld symbols off, %ld erased, %ld lost, %ld against in %ld wraps\n", total.off,
              total.erased, total.losses, total.against, total.wraps);
  print_kinds(total);
  return 0;
}
