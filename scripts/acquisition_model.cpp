// Acquisition statistics model

#include <algorithm>
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <random>
#include <string>
#include <vector>

namespace {

constexpr int symbol_slots = 20;
constexpr int data_slots = 16;
constexpr int guard_ratio = 32;
constexpr double background_odds = 1024.0;
constexpr double tail_target = 1.0e-6;

struct Settings {
  int dwell = 128;
  int engines = 10;
  int margin = 2;
  int min_photons = 64;
};

// Exact distribution of the photons of one slot over a dwell
// A symbol puts its pulse in the slot with odds 1/16, with 1 to 3 photons,
// and background adds one photon with odds 1/1024.
std::vector<double> binomial_pmf(int trials, double odds) {
  std::vector<double> pmf(trials + 1);
  for (int k = 0; k <= trials; k++) {
    pmf[k] = std::exp(std::lgamma(trials + 1.0) - std::lgamma(k + 1.0) - std::lgamma(trials - k + 1.0)
                      + k * std::log(odds) + (trials - k) * std::log1p(-odds));
  }
  return pmf;
}

std::vector<double> convolve(const std::vector<double>& a, const std::vector<double>& b) {
  std::vector<double> result(a.size() + b.size() - 1, 0.0);
  for (size_t i = 0; i < a.size(); i++) {
    if (a[i] == 0.0) continue;
    for (size_t j = 0; j < b.size(); j++) result[i + j] += a[i] * b[j];
  }
  return result;
}

std::vector<double> background_pmf(int dwell) {
  return binomial_pmf(dwell, 1.0 / background_odds);
}

std::vector<double> edge_pmf(int dwell) {
  std::vector<double> pulses = binomial_pmf(dwell, 1.0 / data_slots);
  std::vector<double> photons(3 * dwell + 1, 0.0);
  std::vector<double> one_pulse = {0.0, 1.0 / 3, 1.0 / 3, 1.0 / 3};
  std::vector<double> sum = {1.0};
  for (int k = 0; k <= dwell; k++) {
    if (k > 0) sum = convolve(sum, one_pulse);
    if (pulses[k] < 1e-30) continue;
    for (size_t p = 0; p < sum.size(); p++) photons[p] += pulses[k] * sum[p];
  }
  return convolve(photons, background_pmf(dwell));
}

// Odds that the edge slot less a guard slot lies in [low, high]
double difference_odds(int dwell, int low, int high) {
  std::vector<double> edge = edge_pmf(dwell);
  std::vector<double> guard = background_pmf(dwell);
  double odds = 0.0;
  for (size_t i = 0; i < edge.size(); i++) {
    for (size_t j = 0; j < guard.size(); j++) {
      int difference = int(i) - int(j);
      if (difference >= low && difference <= high) odds += edge[i] * guard[j];
    }
  }
  return odds;
}

// Slot sums of one dwell under the true framing
struct Dwell {
  int slot[symbol_slots];
  int total;
};

class Traffic {
 public:
  explicit Traffic(uint64_t seed) : random_(seed) {}

  int binomial(int trials, double odds) {
    if (trials <= 0) return 0;
    std::binomial_distribution<int> draw(trials, odds);
    return draw(random_);
  }

  void fill(int dwell, Dwell& sums) {
    int left = dwell;
    sums.total = 0;
    for (int p = 0; p < data_slots; p++) {
      int pulses = p == data_slots - 1 ? left : binomial(left, 1.0 / (data_slots - p));
      left -= pulses;
      int threes = binomial(pulses, 1.0 / 3);
      int twos = binomial(pulses - threes, 0.5);
      sums.slot[p] = pulses + twos + 2 * threes;
    }
    for (int p = data_slots; p < symbol_slots; p++) sums.slot[p] = 0;
    for (int p = 0; p < symbol_slots; p++) {
      sums.slot[p] += binomial(dwell, 1.0 / background_odds);
      sums.total += sums.slot[p];
    }
  }

  int below(int limit) { return std::uniform_int_distribution<int>(0, limit - 1)(random_); }

 private:
  std::mt19937_64 random_;
};

// Guard sum of an engine whose offset is shift slots after the true one
int guard_sum(const Dwell& sums, int shift) {
  int sum = 0;
  for (int i = 0; i < 4; i++) sum += sums.slot[(data_slots + shift + i) % symbol_slots];
  return sum;
}

int wrap(int offset) { return ((offset % symbol_slots) + symbol_slots) % symbol_slots; }

enum class Verdict { pass, wait, reject };

// One verify dwell at the chosen offset
Verdict verify_dwell(Traffic& traffic, const Settings& settings, int chosen, int truth) {
  Dwell sums;
  traffic.fill(settings.dwell, sums);
  int shift = wrap(chosen - truth);
  int below = guard_sum(sums, wrap(shift - 1));
  int centre = guard_sum(sums, shift);
  int above = guard_sum(sums, wrap(shift + 1));
  if (sums.total < settings.min_photons || centre * guard_ratio > sums.total) return Verdict::reject;
  int lower = std::min(below, above) - centre;
  if (lower >= settings.margin) return Verdict::pass;
  if (lower <= -settings.margin) return Verdict::reject;
  return Verdict::wait;
}

struct Attempt {
  bool searched = false;
  bool verified = false;
  bool wrong_verify = false;
  bool extra = false;
  bool wrong_track = false;
  int dwells = 0;
};

// One search pass and its verify
Attempt attempt(Traffic& traffic, const Settings& settings, int truth) {
  Attempt result;
  int engines = settings.engines;
  int pass_dwells = (symbol_slots + engines - 1) / engines;
  bool best_valid = false;
  int best_guard = 0;
  int best_offset = 0;
  bool best_pass = false;
  int last_total = 0;
  Dwell sums;
  for (int d = 0; d < pass_dwells; d++) {
    traffic.fill(settings.dwell, sums);
    last_total = sums.total;
    for (int e = 0; e < engines; e++) {
      int offset = (d * engines + e) % symbol_slots;
      int guard = guard_sum(sums, wrap(offset - truth));
      if (!best_valid || guard < best_guard || (guard == best_guard && offset < best_offset)) {
        best_valid = true;
        best_guard = guard;
        best_offset = offset;
        best_pass = guard * guard_ratio <= sums.total;
      }
    }
  }
  result.dwells = pass_dwells;
  if (!(best_pass && last_total >= settings.min_photons)) return result;
  result.searched = true;
  result.wrong_verify = best_offset != truth;

  Verdict verdict = verify_dwell(traffic, settings, best_offset, truth);
  result.dwells++;
  if (verdict == Verdict::wait) {
    result.extra = true;
    verdict = verify_dwell(traffic, settings, best_offset, truth);
    result.dwells++;
    if (verdict == Verdict::wait) verdict = Verdict::reject;
  }
  result.verified = verdict == Verdict::pass;
  result.wrong_track = result.verified && best_offset != truth;
  return result;
}

struct Figures {
  long attempts = 0;
  long rejections = 0;
  long wrong_verifies = 0;
  long right_verifies = 0;
  long right_extras = 0;
  long right_rejections = 0;
  long wrong_tracks = 0;
  long wrong_rejections = 0;
  double worst_rejection = 0.0;
};

Figures simulate(const Settings& settings, long count, uint64_t seed) {
  Traffic traffic(seed);
  Figures figures;
  std::vector<long> by_offset_attempts(symbol_slots, 0);
  std::vector<long> by_offset_rejections(symbol_slots, 0);
  for (long i = 0; i < count; i++) {
    int truth = int(i % symbol_slots);
    Attempt result = attempt(traffic, settings, truth);
    figures.attempts++;
    by_offset_attempts[truth]++;
    if (!result.verified) {
      figures.rejections++;
      by_offset_rejections[truth]++;
    }
    if (result.searched && result.wrong_verify) {
      figures.wrong_verifies++;
      if (!result.verified) figures.wrong_rejections++;
    } else if (result.searched) {
      figures.right_verifies++;
      if (result.extra) figures.right_extras++;
      if (!result.verified) figures.right_rejections++;
    }
    if (result.wrong_track) figures.wrong_tracks++;
  }
  for (int o = 0; o < symbol_slots; o++) {
    double odds = double(by_offset_rejections[o]) / double(by_offset_attempts[o]);
    figures.worst_rejection = std::max(figures.worst_rejection, odds);
  }
  return figures;
}

// Rejections allowed so that more of them have odds below the target
int allowed_rejections(double odds) {
  int k = 0;
  double tail = odds;
  while (tail >= tail_target && k < 1000) {
    tail *= odds;
    k++;
  }
  return k;
}

}  // namespace

int main(int argc, char** argv) {
  long count = argc > 1 ? std::atol(argv[1]) : 200000;
  int margin = argc > 2 ? std::atoi(argv[2]) : 2;
  std::vector<int> dwells = {16, 24, 32, 48, 64, 96, 128, 256, 512, 1022};

  // Pick the dwells from a comma list
  if (argc > 3) {
    dwells.clear();
    std::string list = argv[3];
    size_t start = 0;
    while (start < list.size()) {
      size_t end = list.find(',', start);
      if (end == std::string::npos) end = list.size();
      dwells.push_back(std::atoi(list.substr(start, end - start).c_str()));
      start = end + 1;
    }
  }

  std::printf("acquisition model: margin %d, %ld attempts per point, random symbols with 1 to 3 photons,\n"
              "background 1/1024 per slot, MIN_PHOTONS = min(64, DWELL/2)\n\n", margin, count);

  // Exact odds of one neighbour
  std::printf("exact odds per verify dwell and neighbour\n");
  // The search takes a neighbour only when its guard sum is no larger, and
  // the right offset fails only when a neighbour is too close twice or beats it.
  std::printf("%6s %12s %12s %12s %12s %12s\n", "dwell", "edge_empty", "unjudgeable", "beaten", "not_above",
              "reject_bound");
  std::vector<double> rejection_bounds;
  for (int dwell : dwells) {
    double empty = std::pow(15.0 / 16.0, dwell);
    double unjudgeable = difference_odds(dwell, -margin + 1, margin - 1);
    double beaten = difference_odds(dwell, -1000000, -margin);
    double not_above = difference_odds(dwell, -1000000, 0);
    double bound = 2 * not_above + std::pow(2 * unjudgeable, 2) + 2 * beaten;
    rejection_bounds.push_back(bound);
    std::printf("%6d %12.3e %12.3e %12.3e %12.3e %12.3e\n", dwell, empty, unjudgeable, beaten, not_above, bound);
    std::fflush(stdout);
  }

  // Monte Carlo over search and verify
  std::printf("\nMonte Carlo per attempt (search pass and verify)\n");
  std::printf("%6s %3s %10s %10s %10s %10s %10s %10s %10s %3s\n", "dwell", "n", "reject", "worst_o", "wrong_ver",
              "right_ext", "right_rej", "wrong_rej", "wrong_trk", "k");
  for (size_t index = 0; index < dwells.size(); index++) {
    int dwell = dwells[index];
    int worst_k = 0;
    for (int engines = 4; engines <= 16; engines++) {
      Settings settings;
      settings.dwell = dwell;
      settings.engines = engines;
      settings.margin = margin;
      settings.min_photons = std::min(64, dwell / 2);
      Figures f = simulate(settings, count, 1000003ull * dwell + engines);
      double right = std::max(1L, f.right_verifies);
      double wrong = std::max(1L, f.wrong_verifies);

      // Take the exact bound where too few rejections were drawn
      double odds = f.rejections >= 100 ? f.worst_rejection : std::max(f.worst_rejection, rejection_bounds[index]);
      std::printf("%6d %3d %10.3e %10.3e %10.3e %10.3e %10.3e %10.3e %10ld %3d\n", dwell, engines,
                  double(f.rejections) / f.attempts, f.worst_rejection, double(f.wrong_verifies) / f.attempts,
                  f.right_extras / right, f.right_rejections / right, f.wrong_rejections / wrong, f.wrong_tracks,
                  allowed_rejections(odds));
      worst_k = std::max(worst_k, allowed_rejections(odds));
      std::fflush(stdout);
    }
    std::printf("%6d all k %d\n", dwell, worst_k);
  }
  return 0;
}
