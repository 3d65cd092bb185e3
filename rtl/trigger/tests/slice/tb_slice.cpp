#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <random>
#include <string>
#include <vector>

#include "Vslice_bench.h"
#include "verilated.h"

// REFERENCE FROM THE DATA FORMATS

namespace {

struct Station {
  int pads;        // extended vector length
  int shift;       // extended index of pad 0
  int start_bit;   // entry bit of the signed start
  int start_bits;
  int width_bit;
  int width_bits;
  int width_maximum;
};

const Station m1 = {88, 10, 0, 6, 6, 5, 24};
const Station m2 = {80, 6, 11, 5, 16, 5, 16};
const Station m4 = {39, 3, 21, 4, 25, 4, 8};
const Station m5 = {19, 1, 29, 3, 32, 3, 4};

struct Pads {
  std::vector<int> m1, m2, m3, m4, m5;  // extended vectors, M3 own
};

int field(uint64_t entry, int bit, int bits) { return int((entry >> bit) & ((1ull << bits) - 1)); }

int signed_field(uint64_t entry, int bit, int bits) {
  int value = field(entry, bit, bits);
  return value >= (1 << (bits - 1)) ? value - (1 << bits) : value;
}

struct Window {
  int first;  // first pad, own numbering
  int width;
};

Window window_of(uint64_t entry, const Station& station, int projection) {
  int width = field(entry, station.width_bit, station.width_bits);
  if (width > station.width_maximum) width = station.width_maximum;
  return {projection + signed_field(entry, station.start_bit, station.start_bits), width};
}

bool fired(const std::vector<int>& vector, const Station& station, int pad) {
  int index = pad + station.shift;
  return index >= 0 && index < station.pads && vector[index];
}

bool any_hit(const std::vector<int>& vector, const Station& station, const Window& window) {
  for (int j = 0; j < window.width; ++j)
    if (fired(vector, station, window.first + j)) return true;
  return false;
}

// Returns the window index of the kept hit, or -1.
int nearest(const std::vector<int>& vector, const Station& station, const Window& window, int seed,
            long& ties) {
  int best = -1;
  int best_distance = 1 << 20;
  bool tied = false;
  for (int j = 0; j < window.width; ++j) {
    int pad = window.first + j;
    if (!fired(vector, station, pad)) continue;
    int distance = std::abs(pad - seed);
    if (distance < best_distance) {
      best = j;
      best_distance = distance;
      tied = false;
    } else if (distance == best_distance) {
      tied = true;
#ifdef REFERENCE_TIE_UPPER
      best = j;
#endif
    }
  }
  if (best >= 0 && tied) ++ties;
  return best;
}

struct Statistics {
  long candidates = 0;
  long rejected_by_pt = 0;
  long border = 0;
  long saturated_bend = 0;
  long ties = 0;
  long set_1 = 0;      // both sets had a candidate and set 1 won
};

// CHARGE-DEPENDENT WINDOWS
// Set 1 takes the alternate starts with the widths of set 0. The search keeps the nearest fired pad
// at or below the projection and the nearest above it within the span of both windows, and a set
// counts the one below from its start on and the one above up to its end.
struct Kept {
  bool found[2] = {false, false};
  int pad[2] = {0, 0};
  int index[2] = {0, 0};
};

Kept one_sided(const std::vector<int>& vector, const Station& station, uint64_t entry, int alternate_bit,
               int alternate_bits, int index_bits, int seed) {
  Kept kept;
  int width = field(entry, station.width_bit, station.width_bits);
  if (width > station.width_maximum) width = station.width_maximum;
  if (width == 0) return kept;
  int start[2] = {signed_field(entry, station.start_bit, station.start_bits),
                  signed_field(entry, alternate_bit, alternate_bits)};
  int low = std::min(start[0], start[1]);
  int high = std::max(start[0], start[1]) + width - 1;
  bool has_below = false, has_above = false;
  int below = 0, above = 0;
  for (int offset = std::min(0, high); offset >= low && !has_below; --offset)
    if (fired(vector, station, seed + offset)) has_below = true, below = offset;
  for (int offset = std::max(1, low); offset <= high && !has_above; ++offset)
    if (fired(vector, station, seed + offset)) has_above = true, above = offset;
  for (int q = 0; q < 2; ++q) {
    bool b = has_below && below >= start[q];
    bool a = has_above && above < start[q] + width;
    if (!a && !b) continue;
    int offset = b && (!a || -below <= above) ? below : above;
    kept.found[q] = true;
    kept.pad[q] = seed + offset;
    kept.index[q] = (offset - start[q]) & ((1 << index_bits) - 1);
  }
  return kept;
}

uint64_t record_from(int word, int seed, int pad1, int pad2, Statistics& statistics) {
  if ((word & 0xff) == 0) {
    ++statistics.rejected_by_pt;
    return 0;
  }
  int bend = pad2 - seed;
  if (bend > 7 || bend < -8) ++statistics.saturated_bend;
  bend = bend > 7 ? 7 : bend < -8 ? -8 : bend;
  bool border = pad1 < 0 || pad1 > 63 || pad2 < 0 || pad2 > 63;
  statistics.border += border;
  ++statistics.candidates;

  uint64_t candidate = uint64_t(word) | uint64_t(seed) << 9 | uint64_t(bend & 15) << 15 |
                       uint64_t(border) << 19;
  return candidate | uint64_t(pad1 + 10) << 20 | uint64_t(pad2 + 6) << 27;
}

uint64_t reference_record(const Pads& pads, const std::vector<uint64_t>& windows,
                          const std::vector<std::vector<int>>& momentum, int seed, bool charge_windows,
                          Statistics& statistics) {
  uint64_t entry = windows[seed];
  if (!pads.m3[seed]) return 0;
  if (!any_hit(pads.m4, m4, window_of(entry, m4, seed >> 1))) return 0;
  if (!any_hit(pads.m5, m5, window_of(entry, m5, seed >> 2))) return 0;

  if (charge_windows) {
    Kept kept1 = one_sided(pads.m1, m1, entry, 35, 6, 5, seed);
    Kept kept2 = one_sided(pads.m2, m2, entry, 41, 5, 4, seed);
    bool candidate[2] = {kept1.found[0] && kept2.found[0], kept1.found[1] && kept2.found[1]};
    if (!candidate[0] && !candidate[1]) return 0;
    int set = candidate[0] ? 0 : 1;
    if (candidate[0] && candidate[1]) {
      int m1_distance[2] = {std::abs(kept1.pad[0] - seed), std::abs(kept1.pad[1] - seed)};
      int m2_distance[2] = {std::abs(kept2.pad[0] - seed), std::abs(kept2.pad[1] - seed)};
      set = m1_distance[1] < m1_distance[0] ||
            (m1_distance[1] == m1_distance[0] && m2_distance[1] < m2_distance[0]);
      statistics.set_1 += set;
    }
    int address = set << 12 | (seed % 8) << 9 | kept1.index[set] << 4 | kept2.index[set];
    return record_from(momentum[seed / 8][address], seed, kept1.pad[set], kept2.pad[set], statistics);
  }

  Window window1 = window_of(entry, m1, seed);
  Window window2 = window_of(entry, m2, seed);
  int index1 = nearest(pads.m1, m1, window1, seed, statistics.ties);
  int index2 = nearest(pads.m2, m2, window2, seed, statistics.ties);
  if (index1 < 0 || index2 < 0) return 0;

  int address = ((seed % 8) << 9) | (index1 << 4) | index2;
  return record_from(momentum[seed / 8][address], seed, window1.first + index1, window2.first + index2,
                     statistics);
}

// BENCH ACCESS

template <typename Wide>
void set_bits(Wide& wide, int bit, int bits, uint64_t value) {
  for (int k = 0; k < bits; ++k) {
    int b = bit + k;
    uint32_t mask = 1u << (b % 32);
    if ((value >> k) & 1)
      wide[b / 32] |= mask;
    else
      wide[b / 32] &= ~mask;
  }
}

template <typename Wide>
uint64_t get_bits(const Wide& wide, int bit, int bits) {
  uint64_t value = 0;
  for (int k = 0; k < bits; ++k) {
    int b = bit + k;
    value |= uint64_t((wide[b / 32] >> (b % 32)) & 1) << k;
  }
  return value;
}

struct Bench {
  Vslice_bench top;
  uint64_t cycle = 0;
  int slot = 0;

  // Crossing starts keep running through every phase, as the grid never stops.
  void tick() {
    top.crossing_start = slot == 0;
    top.clock = 0;
    top.eval();
    top.clock = 1;
    top.eval();
    ++cycle;
    slot = (slot + 1) % 3;
  }

  void idle_controls() {
    top.charge_windows = 0;
    top.window_write = 0;
    top.momentum_write = 0;
    top.momentum_read = 0;
  }
};

void drive_pads(Bench& bench, const Pads& pads) {
  auto& top = bench.top;
  for (int k = 0; k < 88; ++k) set_bits(top.m1_pads, k, 1, pads.m1[k]);
  for (int k = 0; k < 80; ++k) set_bits(top.m2_pads, k, 1, pads.m2[k]);
  uint64_t m3 = 0, m4 = 0, m5 = 0;
  for (int k = 0; k < 64; ++k) m3 |= uint64_t(pads.m3[k]) << k;
  for (int k = 0; k < 39; ++k) m4 |= uint64_t(pads.m4[k]) << k;
  for (int k = 0; k < 19; ++k) m5 |= uint64_t(pads.m5[k]) << k;
  top.m3_pads = m3;
  top.m4_pads = m4;
  top.m5_pads = m5;
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  uint64_t seed = argc > 1 ? std::strtoull(argv[1], nullptr, 0) : 1;
  int rounds = argc > 2 ? std::atoi(argv[2]) : 3;
  int crossings = argc > 3 ? std::atoi(argv[3]) : 2000;
  std::mt19937_64 random(seed);
  auto uniform = [&](int low, int high) { return int(random() % uint64_t(high - low + 1)) + low; };
  auto chance = [&](double p) { return std::uniform_real_distribution<double>(0, 1)(random) < p; };

  Bench bench;
  auto& top = bench.top;
  bench.idle_controls();
  for (int k = 0; k < 6; ++k) bench.tick();

  long passed = 0, failed = 0, shown = 0;
  Statistics statistics;
  int latency = -1;
  int expected_latency = top.latency;

  auto fail = [&](const char* what, int slice, int j, uint64_t got, uint64_t want) {
    ++failed;
    if (shown++ < 12)
      std::printf("FAIL %s slice %d seed %d: got %09llx expected %09llx\n", what, slice, 8 * slice + j,
                  (unsigned long long)got, (unsigned long long)want);
  };

  for (int round = 0; round < rounds; ++round) {
    // WINDOW ENTRIES
    // Half the entries are centred on the projection, so that candidates are common, and half take
    // any field value, including widths above the maximum and zero. Odd rounds search with charge
    // windows on, where a centred entry's alternate start lies near its start.
    bool charge = round % 2 == 1;
    std::vector<uint64_t> windows(64);
    const Station* stations[4] = {&m1, &m2, &m4, &m5};
    const int alternate_bits[2] = {35, 41};
    for (int s = 0; s < 64; ++s) {
      uint64_t entry = 0;
      bool centred = chance(0.5);
      for (int k = 0; k < 4; ++k) {
        const Station* station = stations[k];
        int width, start, alternate;
        int lowest = -(1 << (station->start_bits - 1)), highest = (1 << (station->start_bits - 1)) - 1;
        if (centred) {
          width = uniform(1, station->width_maximum);
          start = -width / 2 + uniform(-1, 1);
          alternate = std::max(lowest, std::min(highest, start + uniform(-width, width)));
          if (chance(0.05)) width = 0;
        } else {
          width = uniform(0, (1 << station->width_bits) - 1);
          start = uniform(lowest, highest);
          alternate = uniform(lowest, highest);
        }
        entry |= uint64_t(start & ((1 << station->start_bits) - 1)) << station->start_bit;
        entry |= uint64_t(width) << station->width_bit;
        if (k < 2) entry |= uint64_t(alternate & ((1 << station->start_bits) - 1)) << alternate_bits[k];
      }
      windows[s] = entry;
    }

    // Seeds 20 and 44 hold the review's tie and non-covering windows in the charge rounds.
    auto review_entry = [](int m2_start, int m2_alternate, int m2_width) {
      return uint64_t(-11 & 63) | uint64_t(13) << 6 | uint64_t(m2_start & 31) << 11 | uint64_t(m2_width) << 16 |
             uint64_t(-2 & 15) << 21 | uint64_t(4) << 25 | uint64_t(-1 & 7) << 29 | uint64_t(2) << 32 |
             uint64_t(-1 & 63) << 35 | uint64_t(m2_alternate & 31) << 41;
    };
    if (charge) {
      windows[20] = review_entry(-7, -1, 9);
      windows[44] = review_entry(-4, -16, 8);
    }
    for (int s = 0; s < 64; ++s) {
      top.window_write = 1;
      top.window_seed = s;
      top.window_entry = windows[s];
      bench.tick();
    }
    bench.idle_controls();

    // MOMENTUM TABLES
    std::vector<std::vector<int>> momentum(8, std::vector<int>(8192));
    for (auto& table : momentum)
      for (int& word : table) word = chance(0.1) ? int(random() & 0x100) : int(random() & 0x1ff);
    momentum[2][1 << 12 | 4 << 9 | 4 << 4 | 3] = 0x111;  // seed 20, set 1, kept +3 and +2
    momentum[5][1 << 12 | 4 << 9 | 6 << 4 | 0] = 0x022;  // seed 44, set 1, kept +5 and 0
    for (int address = 0; address < 8192; ++address) {
      top.momentum_write = 0xff;
      top.momentum_address = address;
      for (int s = 0; s < 8; ++s) set_bits(top.momentum_data, 9 * s, 9, momentum[s][address]);
      bench.tick();
    }
    bench.idle_controls();

    // READBACK THROUGH COPY A
    for (int k = 0; k < 200; ++k) {
      int address = uniform(0, 8191);
      int slice = uniform(0, 7);
      top.momentum_read = 1 << slice;
      top.momentum_address = address;
      bench.tick();
      bench.idle_controls();
      int waited = 0;
      while (!((top.momentum_read_valid >> slice) & 1) && waited < 10) {
        bench.tick();
        ++waited;
      }
      uint64_t got = get_bits(top.momentum_read_data, 9 * slice, 9);
      if (waited >= 10)
        fail("readback missing", slice, 0, 0, momentum[slice][address]);
      else if (int(got) != momentum[slice][address])
        fail("readback", slice, 0, got, momentum[slice][address]);
      else
        ++passed;
    }

    // CROSSINGS
    while (bench.slot != 0) bench.tick();
    top.charge_windows = charge;
    const double densities[] = {0.0, 0.01, 0.03, 0.1, 0.25, 0.5, 0.8, 1.0};
    std::deque<std::pair<uint64_t, std::vector<uint64_t>>> expected;  // start cycle, records
    std::vector<uint64_t> held(64, 0);
    bool holding = false;
    uint64_t first_start = bench.cycle;
    for (int crossing = 0; crossing < crossings; ++crossing) {
      Pads pads;
      double density = densities[uniform(0, 7)];
      double m3_density = chance(0.3) ? 1.0 : density;
      auto fill = [&](std::vector<int>& vector, int size, double p) {
        vector.assign(size, 0);
        for (int& bit : vector) bit = chance(p);
      };
      fill(pads.m1, 88, density);
      fill(pads.m2, 80, density);
      fill(pads.m3, 64, m3_density);
      fill(pads.m4, 39, density);
      fill(pads.m5, 19, density);
      // REVIEW CASES
      // The first crossing of a charge round fires only the review cases' pads around seeds 20 and 44.
      bool review = charge && crossing == 0;
      if (review) {
        for (auto* vector : {&pads.m1, &pads.m2, &pads.m3, &pads.m4, &pads.m5})
          std::fill(vector->begin(), vector->end(), 0);
        for (int seed : {20, 44}) {
          pads.m3[seed] = 1;
          pads.m4[(seed >> 1) + m4.shift] = 1;
          pads.m5[(seed >> 2) + m5.shift] = 1;
        }
        for (int offset : {-3, 3}) pads.m1[20 + offset + m1.shift] = 1;
        for (int offset : {-6, 2}) pads.m2[20 + offset + m2.shift] = 1;
        pads.m1[44 + 5 + m1.shift] = 1;
        pads.m2[44 + m2.shift] = 1;
      }

      std::vector<uint64_t> records(64);
      for (int s = 0; s < 64; ++s) records[s] = reference_record(pads, windows, momentum, s, charge, statistics);

      // Set 1 keeps M1 pad 23 and M2 pad 22 for seed 20, and M1 pad 49 and M2 pad 44 for seed 44.
      if (review) {
        uint64_t tie = records[20] >> 20, covering = records[44] >> 20;
        if (tie != (uint64_t(22 + 6) << 7 | (23 + 10))) fail("review tie case reference", 2, 4, tie, 0);
        if (covering != (uint64_t(44 + 6) << 7 | (49 + 10))) fail("review covering case reference", 5, 4, covering, 0);
      }
      expected.emplace_back(bench.cycle, records);
      drive_pads(bench, pads);

      for (int k = 0; k < 3; ++k) {
        bench.tick();
        for (int slice = 0; slice < 8; ++slice) {
          bool valid = (top.records_valid >> slice) & 1;
          bool first_slice_valid = top.records_valid & 1;
          if (valid != first_slice_valid) fail("records_valid skew", slice, 0, valid, first_slice_valid);
        }

        // Records must hold between pulses.
        if (holding && !(top.records_valid & 1) && bench.cycle > first_start + uint64_t(expected_latency)) {
          for (int s = 0; s < 64; ++s)
            if (get_bits(top.records, 34 * s, 34) != held[s])
              fail("records changed", s / 8, s % 8, get_bits(top.records, 34 * s, 34), held[s]);
        }

        if (!(top.records_valid & 1)) continue;

        for (int s = 0; s < 64; ++s) held[s] = get_bits(top.records, 34 * s, 34);
        holding = true;

        // A pulse belongs to the crossing that started exactly the latency before it.
        uint64_t origin = bench.cycle - uint64_t(expected_latency);
        while (!expected.empty() && expected.front().first < origin) {
          fail("records_valid missing", 0, 0, expected.front().first, origin);
          expected.pop_front();
        }
        if (expected.empty() || expected.front().first != origin) {
          if (origin >= first_start) fail("records_valid off the grid", 0, 0, origin, 0);
          continue;
        }
        if (latency < 0) latency = expected_latency;
        for (int s = 0; s < 64; ++s) {
          uint64_t got = held[s];
          uint64_t wanted = expected.front().second[s];
          bool both_empty = (got & 0xff) == 0 && wanted == 0;
          if (got == wanted || both_empty)
            ++passed;
          else
            fail("record", s / 8, s % 8, got, expected.front().second[s]);
        }
        expected.pop_front();
      }
    }
    for (auto& entry : expected)
      if (entry.first + uint64_t(expected_latency) <= bench.cycle) fail("records missing", 0, 0, entry.first, 0);
  }

  std::printf("latency %d cycles (localparam %d), %ld candidates, %ld rejected by pT, %ld border, "
              "%ld saturated bends, %ld nearest-hit ties, %ld set 1 wins over a set 0 candidate\n",
              latency, expected_latency, statistics.candidates, statistics.rejected_by_pt,
              statistics.border, statistics.saturated_bend, statistics.ties, statistics.set_1);
  std::printf("%ld passed, %ld failed\n", passed, failed);
  return failed == 0 && passed > 0 ? 0 : 1;
}
