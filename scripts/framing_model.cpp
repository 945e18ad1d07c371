// Framing model of the timing loop

#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <map>
#include <random>
#include <string>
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

// Framing zones of the wrap finder
enum Zone { NEUTRAL, ARM_ADVANCE, ARM_RETARD, POST_ADVANCE, POST_RETARD };

struct Options {
  int mode = 1;          // 0 release 1.1, 1 wrap finder
  int timeout = 0;       // symbols a framing shift may last without its pair, 0 for no limit
  bool count_slips = true;   // requests kept as one signed count      // symbols a framing shift may last without its pair
  int kp_shift = 6;
  int ki_shift = 12;
  long min_wraps = 10000;
  int hold_min = 300;
  int hold_max = 900;
  unsigned seed = 1;
};

struct Phase {
  uint32_t value = 0;
  uint32_t carry = 0;    // pending carries into bits 8, 16 and 24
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
    if (k < 3) {
      result.carry |= (chunk >> 8) << k;
    }
  }
  return result;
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

struct TxSymbol {
  long start;
  int length;
};

struct Extracted {
  long cycle;
  long start;
  int previous_length;
};

struct Lane {
  std::mt19937_64 random;
  double tx_phase = 0.0;
  double drift = 0.0;
  double next_drift = 0.0;
  long drift_switch_slot = -1;
  long slots_queued = 0;
  uint8_t slots[RING];
  std::map<long, int> tx_starts;     // start slot to length, for the check
  std::deque<long> wraps;            // start slots of 19- and 21-slot symbols
  std::deque<int> wrap_kind;
  double first_word_ns = 0.0;
  long words = 0;
  long next_word_cycle = 0;

  // slot_sync framing
  int frame_start = 32;
  bool frame_extracted = false;
  int previous_length = 20;
  bool slip_taken = false;
  std::deque<Extracted> pipe;
  bool err_valid = false;
  int err_offset = 0;

  // wrap finder
  int shift = 0;
  Zone zone = NEUTRAL;
  int tentative = 0;
  int arm_count = 0;
  bool arm_negative = false;
  int shift_age = 0;
  long timeouts = 0;

  // results
  long slips_advance = 0;
  long slips_retard = 0;
  std::deque<long> slip_starts;
  std::deque<int> slip_kind;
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
  uint32_t lane_rows_sum[LANES] = {}, lane_rows_carry[LANES] = {};
  Phase lane_phase[LANES];
  int phase_top[LANES] = {};
  bool phase_live[LANES] = {};
  uint32_t phase_lead = 0;
  bool slip_advance[LANES] = {}, slip_retard[LANES] = {};
  bool advance_offered[LANES] = {}, retard_offered[LANES] = {};
};

struct Step {
  long wraps = 0;
  long off = 0;
  long symbols = 0;
  long missing = 0;
  long timeouts = 0;
  long against = 0;
  long far = 0;
  std::map<int, long> slip_distance;
};

class Model {
 public:
  Model(const Options &options) : options_(options), random_(options.seed) {
    for (int i = 0; i < LANES; i++) {
      lanes_[i].random.seed(options.seed * 16 + i + 1);
      lanes_[i].first_word_ns = std::uniform_real_distribution<double>(0.0, 16.0)(random_);
      lanes_[i].tx_phase = 0.0;
      lanes_[i].next_word_cycle = 0;
      std::memset(lanes_[i].slots, 0, sizeof(lanes_[i].slots));
      loop_.lane_tracking[i] = true;
      loop_.lane_start[i] = true;
    }
  }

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
  void run_pair(double rate_a, double rate_b, Step &into_b, Step &into_a) {
    bool at_b = false;
    set_rate(rate_a);
    run_symbols(options_.hold_max, nullptr);
    long need = options_.min_wraps;
    while (true) {
      bool enough_b = rate_b == 0.0 || into_b.wraps >= need;
      bool enough_a = rate_a == 0.0 || into_a.wraps >= need;
      if (enough_a && enough_b && into_b.symbols > 0 && into_a.symbols > 0) break;
      at_b = !at_b;
      set_rate(at_b ? rate_b : rate_a);
      int hold = std::uniform_int_distribution<int>(options_.hold_min, options_.hold_max)(random_);
      run_symbols(hold, at_b ? &into_b : &into_a);
    }
  }

 private:
  Options options_;
  std::mt19937_64 random_;
  Lane lanes_[LANES];
  Loop loop_;
  long cycle_ = 0;
  double rate_ = 0.0;

  void set_rate(double rate) {
    rate_ = rate;
    loop_.doppler = uint32_t(int64_t(std::llround(6.0 * rate * 4294967296.0)));
    int jitter = std::uniform_int_distribution<int>(-16, 16)(random_);
    for (auto &lane : lanes_) {
      lane.next_drift = rate;
      lane.drift_switch_slot = long(((cycle_ + jitter) * CORE_NS - lane.first_word_ns) / LANE_NS * 8.0);
    }
  }

  // Emit one transmitter symbol into the slot ring
  void emit(Lane &lane) {
    if (lane.drift_switch_slot >= 0 && lane.slots_queued >= lane.drift_switch_slot) {
      lane.drift = lane.next_drift;
      lane.drift_switch_slot = -1;
    }
    int slot = std::uniform_int_distribution<int>(0, 15)(lane.random);
    int counts[21] = {};
    counts[slot] = PULSE;
    if (lane.tx_phase >= 0.25 && slot < 15) counts[slot + 1] = 1;
    if (lane.tx_phase <= -0.25 && slot > 0) counts[slot - 1] = 1;
    int length = 20;
    lane.tx_phase += 20.0 * lane.drift;
    if (lane.tx_phase >= 0.5) {
      lane.tx_phase -= 1.0;
      length = 21;
    } else if (lane.tx_phase < -0.5) {
      lane.tx_phase += 1.0;
      length = 19;
    }
    long start = lane.slots_queued;
    lane.tx_starts[start] = length;
    if (length != 20) {
      lane.wraps.push_back(start);
      lane.wrap_kind.push_back(length == 21 ? 1 : -1);
    }
    for (int k = 0; k < length; k++) {
      lane.slots[(start + k) & (RING - 1)] = k < 16 ? counts[k] : 0;
    }
    lane.slots_queued += length;
  }

  int slot_at(const Lane &lane, long slot) const { return lane.slots[slot & (RING - 1)]; }

  // Live decision and measured offset on slots -1..16 of a symbol
  static void decide(const int *s, int &peak_count, int &decided, int &measured) {
    peak_count = 0;
    decided = 0;
    for (int k = 0; k < 16; k++) {
      if (s[k + 1] > peak_count) {
        peak_count = s[k + 1];
        decided = k;
      }
    }
    int index = peak_count == 0 ? 0 : decided;
    measured = s[index + 2] - s[index];
    if (measured < -4) measured += 8;
  }

  // Wrap finder and framing shift of one symbol
  void find_wrap(Lane &lane, const int *s, int previous_length) {
    if (previous_length == 21) lane.shift++;
    if (previous_length == 19) lane.shift--;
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
    bool interior = valid && m == 0 && k >= 2 && k <= 13;

    // Take back a wrap found on an edge pulse when the dead zone follows
    if (lane.tentative != 0) {
      if (interior) {
        lane.shift += lane.tentative;
        lane.zone = NEUTRAL;
        base = lane.shift;
      }
      if (valid) lane.tentative = 0;
    }

    int wrap = 0;
    bool edge = false;
    if (lane.zone == ARM_ADVANCE) {
      if (base == 1 && before > peak) {
      } else if (base == 0 && after > peak) {
        wrap = 1;
      } else if (valid && m < 0) {
        wrap = 1;
      } else if (valid && m == 0 && (base == 0 || base == 1) && k == 1 - base) {
        wrap = 1;
        edge = true;
      }
    } else if (lane.zone == ARM_RETARD) {
      if (base == -1 && after > peak) {
      } else if (base == 0 && before > peak) {
        wrap = -1;
      } else if (valid && m > 0) {
        wrap = -1;
      } else if (valid && m == 0 && (base == 0 || base == -1) && k == 14 - base) {
        wrap = -1;
        edge = true;
      }
    } else if (lane.zone == POST_ADVANCE && valid && m > 0) {
      wrap = -1;
    } else if (lane.zone == POST_RETARD && valid && m < 0) {
      wrap = 1;
    }
    if (wrap > 0) {
      lane.shift--;
      lane.zone = POST_ADVANCE;
      lane.tentative = edge ? 1 : 0;
    } else if (wrap < 0) {
      lane.shift++;
      lane.zone = POST_RETARD;
      lane.tentative = edge ? -1 : 0;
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
    if (lane.shift > 1 || lane.shift < -1) {
      lane.shift = lane.shift > 1 ? 1 : -1;
      lane.timeouts++;
      if (getenv("FRAMING_CLAMPS")) std::fprintf(stderr, "clamp %ld lane %ld\n", cycle_, long(&lane - lanes_));
    }
    if (lane.shift == 0) {
      lane.shift_age = 0;
    } else if (options_.timeout > 0 && ++lane.shift_age > options_.timeout) {
      lane.shift = 0;
      lane.shift_age = 0;
      lane.timeouts++;
    }
  }

  void run_symbols(int symbols, Step *step) {
    long target = long(symbols) * 20;
    long start_slot = lanes_[0].words * 8;
    while (lanes_[0].words * 8 - start_slot < target) {
      tick(step);
    }
  }

  void tick(Step *step) {
    Loop next = loop_;

    // Words into slot_sync and framing
    for (int i = 0; i < LANES; i++) {
      Lane &lane = lanes_[i];
      bool word_valid = false;
      if (cycle_ >= lane.next_word_cycle) {
        word_valid = true;
        long w = lane.words;
        while (lane.slots_queued < (w + 1) * 8 + 64) emit(lane);
        lane.words++;
        double t = lane.first_word_ns + lane.words * LANE_NS;
        lane.next_word_cycle = long(std::ceil(t / CORE_NS));
      }
      bool taken = false;
      if (word_valid) {
        long w = lane.words - 1;
        int shifted = lane.frame_start - 8;
        bool complete = !lane.frame_extracted && shifted <= 15;
        bool decide_now = shifted <= 13;
        bool adv = loop_.slip_advance[i], ret = loop_.slip_retard[i];
        int length = (adv && !ret) ? 21 : (ret && !adv) ? 19 : 20;
        if (complete) {
          lane.pipe.push_back({cycle_ + 3, 8 * w - 24 + shifted, lane.previous_length});
        }
        if (decide_now) {
          long symbol_start = 8 * w - 24 + shifted;
          lane.frame_start = shifted + length;
          lane.frame_extracted = false;
          lane.previous_length = length;
          taken = adv || ret;
          if (length == 21) {
            lane.slips_advance++;
            lane.slip_starts.push_back(symbol_start);
            lane.slip_kind.push_back(1);
          } else if (length == 19) {
            lane.slips_retard++;
            lane.slip_starts.push_back(symbol_start);
            lane.slip_kind.push_back(-1);
          }
        } else {
          lane.frame_start = shifted;
          lane.frame_extracted = lane.frame_extracted || complete;
        }
      }
      lane.slip_taken = taken;

      // Symbol outputs three cycles after the word
      lane.err_valid = false;
      while (!lane.pipe.empty() && lane.pipe.front().cycle <= cycle_) {
        Extracted symbol = lane.pipe.front();
        lane.pipe.pop_front();
        int s[18];
        for (int k = 0; k < 18; k++) s[k] = slot_at(lane, symbol.start - 1 + k);
        int peak, k, m;
        decide(s, peak, k, m);
        lane.err_valid = true;
        lane.err_offset = m & 7;
        find_wrap(lane, s, symbol.previous_length);
        if (trace_ && step && i == trace_lane_ && cycle_ >= trace_from_ && trace_count_ < trace_) {
          trace_count_++;
          auto found = lane.tx_starts.find(symbol.start - lane.shift);
          std::printf("trace %ld shift %d zone %d start %ld prev %d m %d k %d phase %.3f tx %s %.3f integ %d\n", cycle_, lane.shift, int(lane.zone), symbol.start,
                      symbol.previous_length, m, k, int32_t(loop_.lane_phase[i].value) / 4294967296.0,
                      found == lane.tx_starts.end() ? "off" : "on", lane.tx_phase, int32_t(loop_.integral.value));
        }
        if (step) score(lane, symbol.start, symbol.start - lane.shift, *step);
      }
    }
    // slip_taken is a register of slot_sync, seen by the loop next cycle
    bool slip_taken[LANES];
    for (int i = 0; i < LANES; i++) slip_taken[i] = lanes_[i].slip_taken;

    // Loop registers
    next.loop_doppler = loop_.doppler;
    for (int i = 0; i < LANES; i++) {
      next.error_valid[i] = lanes_[i].err_valid;
      int end = nearest_end(lanes_[i].err_valid ? lanes_[i].err_offset : lane_offset_hold_[i],
                            loop_.lane_phase[i].value >> 29);
      if (lanes_[i].err_valid) lane_offset_hold_[i] = lanes_[i].err_offset;
      next.phase_outside[i] = end >> 3;
      next.range_end[i] = end & 7;
      next.lane_tracking[i] = true;
      next.lane_start[i] = false;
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
    }
    next.integral_step_sum = update ? shift_row(cs, options_.ki_shift) : 0;
    next.integral_step_carry = update ? shift_row(cc, options_.ki_shift) : 0;

    next.integral = accumulate(loop_.integral, loop_.integral_step_sum, loop_.integral_step_carry);
    uint32_t pending = ((loop_.integral.carry >> 2) & 1) << 24 | ((loop_.integral.carry >> 1) & 1) << 16 |
                       (loop_.integral.carry & 1) << 8;
    uint64_t rs, rc;
    compress(loop_.loop_doppler, loop_.integral.value, pending, rs, rc);
    next.rate_sum = uint32_t(rs);
    next.rate_carry = uint32_t(rc);

    for (int i = 0; i < LANES; i++) {
      combine(loop_.rate_sum, loop_.rate_carry, loop_.lane_step_sum[i], loop_.lane_step_carry[i],
              next.lane_rows_sum[i], next.lane_rows_carry[i]);
    }

    uint32_t resolved[LANES];
    for (int i = 0; i < LANES; i++) {
      resolved[i] = ((loop_.lane_phase[i].value >> 24) + ((loop_.lane_phase[i].carry >> 2) & 1) + loop_.phase_lead) & 0xFF;
      if (loop_.lane_start[i] || !loop_.lane_tracking[i]) {
        next.lane_phase[i] = Phase();
      } else {
        next.lane_phase[i] = accumulate(loop_.lane_phase[i], loop_.lane_rows_sum[i], loop_.lane_rows_carry[i]);
      }
      next.phase_top[i] = resolved[i] >> 6;
      next.phase_live[i] = loop_.lane_tracking[i] && !loop_.lane_start[i];
    }
    next.phase_lead = ((loop_.rate_sum >> (31 - LEAD_SHIFT - 7)) + (loop_.rate_carry >> (31 - LEAD_SHIFT - 7))) & 0xFF;

    for (int i = 0; i < LANES; i++) {
      next.advance_offered[i] = loop_.slip_advance[i];
      next.retard_offered[i] = loop_.slip_retard[i];
      int top = resolved[i] >> 6;
      if (options_.count_slips) {
        int count = int(loop_.slip_advance[i]) - int(loop_.slip_retard[i]);
        if (slip_taken_seen_[i] && loop_.advance_offered[i]) count--;
        if (slip_taken_seen_[i] && loop_.retard_offered[i]) count++;
        if (loop_.phase_live[i] && loop_.phase_top[i] == 1 && top == 2) count++;
        if (loop_.phase_live[i] && loop_.phase_top[i] == 2 && top == 1) count--;
        count = std::max(-1, std::min(1, count));
        next.slip_advance[i] = count > 0;
        next.slip_retard[i] = count < 0;
      } else if (loop_.phase_live[i] && loop_.phase_top[i] == 1 && top == 2) {
        next.slip_advance[i] = true;
      } else if (slip_taken_seen_[i] && loop_.advance_offered[i]) {
        next.slip_advance[i] = false;
      }
      if (options_.count_slips) {
      } else if (loop_.phase_live[i] && loop_.phase_top[i] == 2 && top == 1) {
        next.slip_retard[i] = true;
      } else if (slip_taken_seen_[i] && loop_.retard_offered[i]) {
        next.slip_retard[i] = false;
      }
      if (trace_ && i == trace_lane_ && cycle_ >= trace_from_ && trace_count_ < trace_ &&
          (next.slip_advance[i] != loop_.slip_advance[i] || next.slip_retard[i] != loop_.slip_retard[i] || slip_taken[i]))
        std::printf("slip %ld adv %d ret %d taken %d top %u\n", cycle_, next.slip_advance[i], next.slip_retard[i],
                    slip_taken[i], resolved[i]);
      slip_taken_seen_[i] = slip_taken[i];
    }

    loop_ = next;
    cycle_++;
    if (step) {
      for (auto &lane : lanes_) match_wraps(lane, *step);
    }
  }

  int lane_offset_hold_[LANES] = {};
 public:
  long trace_ = 0;
  long trace_count_ = 0;
  long trace_from_ = 0;
  int trace_lane_ = 0;
 private:
  bool slip_taken_seen_[LANES] = {};

  // A delivered symbol is right when its first data slot starts a sent symbol
  void score(Lane &lane, long live, long start, Step &step) {
    step.symbols++;
    while (!lane.tx_starts.empty() && lane.tx_starts.begin()->first < start - 40) {
      lane.tx_starts.erase(lane.tx_starts.begin());
      }
    if (!lane.tx_starts.count(start)) {
      step.off++;
      if (!lane.tx_starts.count(live - 1) && !lane.tx_starts.count(live) && !lane.tx_starts.count(live + 1))
        step.far++;
    }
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
      int symbols = int(std::lround(double(d) / 20.0));
      step.slip_distance[symbols]++;
      lane.slip_starts.erase(lane.slip_starts.begin() + best_index);
      lane.slip_kind.erase(lane.slip_kind.begin() + best_index);
    }
    while (!lane.slip_starts.empty() && lane.slip_starts.front() < framed - 800) {
      step.against++;
      lane.slip_starts.pop_front();
      lane.slip_kind.pop_front();
    }
    step.timeouts += lane.timeouts;
    lane.timeouts = 0;
  }
};

std::string rate_name(double rate) {
  if (rate == 0.0) return "0";
  char text[32];
  std::snprintf(text, sizeof(text), "%s1/%.0f", rate < 0 ? "-" : "+", 1.0 / std::fabs(rate));
  return text;
}

void print_step(double from, double to, const Step &step) {
  long before = 0, after = 0, at = 0, unmatched = 0;
  int earliest = 0, latest = 0;
  for (auto &entry : step.slip_distance) {
    if (entry.first == 99) {
      unmatched += entry.second;
      continue;
    }
    if (entry.first < 0) before += entry.second;
    if (entry.first > 0) after += entry.second;
    if (entry.first == 0) at += entry.second;
    earliest = std::min(earliest, entry.first);
    latest = std::max(latest, entry.first);
  }
  std::printf("%-8s %-8s %8ld %8ld %8ld %8ld %5d..%-3d %8ld %8ld %8ld %8ld %6ld %6ld\n", rate_name(from).c_str(),
              rate_name(to).c_str(), step.wraps, before, at, after, earliest, latest, unmatched, step.symbols,
              step.off, step.far, step.against, step.timeouts);
  std::fflush(stdout);
}

}  // namespace

int main(int argc, char **argv) {
  Options options;
  std::vector<double> rates;
  int bench = 0;
  for (int a = 1; a < argc; a++) {
    std::string arg = argv[a];
    auto value = [&](const char *name) { return arg.substr(std::strlen(name)); };
    if (arg.rfind("--mode=", 0) == 0) options.mode = std::stoi(value("--mode="));
    else if (arg.rfind("--wraps=", 0) == 0) options.min_wraps = std::stol(value("--wraps="));
    else if (arg.rfind("--seed=", 0) == 0) options.seed = unsigned(std::stoul(value("--seed=")));
    else if (arg == "--count-slips") options.count_slips = true;
    else if (arg == "--flag-slips") options.count_slips = false;
    else if (arg.rfind("--bench=", 0) == 0) bench = std::stoi(value("--bench="));
    else if (arg.rfind("--hold=", 0) == 0) {
      std::string range = value("--hold=");
      size_t dash = range.find('-');
      options.hold_min = std::stoi(range.substr(0, dash));
      options.hold_max = std::stoi(range.substr(dash + 1));
    } else if (arg.rfind("--timeout=", 0) == 0) options.timeout = std::stoi(value("--timeout="));
    else if (arg.rfind("--rates=", 0) == 0) {
      std::string list = value("--rates=");
      size_t position = 0;
      while (position < list.size()) {
        size_t comma = list.find(',', position);
        std::string item = list.substr(position, comma == std::string::npos ? std::string::npos : comma - position);
        double denominator = std::stod(item);
        rates.push_back(denominator == 0.0 ? 0.0 : 1.0 / denominator);
        if (comma == std::string::npos) break;
        position = comma + 1;
      }
    } else {
      std::fprintf(stderr, "framing_model: unknown option %s\n", arg.c_str());
      return 2;
    }
  }
  if (bench > 0) {
    Step step;
    for (int run = 0; run < bench; run++) {
      Options one = options;
      one.seed = options.seed * 7919 + unsigned(run);
      Model model(one);
      long off_before = step.off, wraps_before = step.wraps;
      model.run_bench(1.0 / 800.0, step);
      if (getenv("FRAMING_RUNS"))
        std::printf("run %d wraps %ld off %ld\n", run, step.wraps - wraps_before, step.off - off_before);
    }
    std::printf("framing_model: %d runs of the testbench sequence at 1/800\n", bench);
    std::printf("%-8s %-8s %8s %8s %8s %8s %9s %8s %8s %8s %8s %6s %6s\n", "from", "to", "wraps", "early", "on",
                "late", "slip-wrap", "unpaired", "symbols", "off", "2 off", "extra", "clamp");
    print_step(1.0 / 800.0, -1.0 / 800.0, step);
    return 0;
  }
  if (rates.empty()) rates = {0.0, 3200.0, -3200.0, 1600.0, -1600.0, 800.0, -800.0};
  for (auto &rate : rates) {
    if (rate != 0.0 && std::fabs(rate) > 1.0) rate = 1.0 / rate;
  }

  std::printf("framing_model: %s framing, slip requests as %s, at least %ld wraps a step, seed %u\n",
              options.mode == 0 ? "live" : "wrap-finder", options.count_slips ? "a count" : "two flags",
              options.min_wraps, options.seed);
  std::printf("%-8s %-8s %8s %8s %8s %8s %9s %8s %8s %8s %8s %6s %6s\n", "from", "to", "wraps", "early", "on",
              "late", "slip-wrap", "unpaired", "symbols", "off", "2 off", "extra", "clamp");
  long total_off = 0, total_wraps = 0;
  for (size_t a = 0; a < rates.size(); a++) {
    for (size_t b = a + 1; b < rates.size(); b++) {
      Options pair = options;
      pair.seed = options.seed * 1000 + unsigned(a * 31 + b);
      Model model(pair);
      if (getenv("FRAMING_TRACE")) model.trace_ = atol(getenv("FRAMING_TRACE"));
      if (getenv("FRAMING_FROM")) model.trace_from_ = atol(getenv("FRAMING_FROM"));
      if (getenv("FRAMING_LANE")) model.trace_lane_ = atoi(getenv("FRAMING_LANE"));
      Step into_b, into_a;
      model.run_pair(rates[a], rates[b], into_b, into_a);
      print_step(rates[a], rates[b], into_b);
      print_step(rates[b], rates[a], into_a);
      total_off += into_b.off + into_a.off;
      total_wraps += into_b.wraps + into_a.wraps;
    }
  }
  std::printf("framing_model: %ld symbols off in %ld wraps\n", total_off, total_wraps);
  return 0;
}
