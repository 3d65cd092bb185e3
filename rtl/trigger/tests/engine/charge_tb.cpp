#include <algorithm>
#include <array>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <fstream>
#include <map>
#include <random>
#include <sstream>
#include <string>
#include <vector>

#include "Vslice_bench.h"
#include "Vslice_bench___024root.h"
#include "l1mu/model.hpp"
#include "verilated.h"

namespace {

using l1mu::ExtendedPads;
using l1mu::M1;
using l1mu::M2;
using l1mu::M3;
using l1mu::M4;
using l1mu::M5;
using Momentum = std::array<std::vector<uint16_t>, 8>;

// WINDOW ENTRY FROM THE DATA FORMATS

struct Field {
  int bit;
  int bits;
};

const Field m1_start_field = {0, 6};
const Field m1_width_field = {6, 5};
const Field m2_start_field = {11, 5};
const Field m2_width_field = {16, 5};
const Field m4_start_field = {21, 4};
const Field m4_width_field = {25, 4};
const Field m5_start_field = {29, 3};
const Field m5_width_field = {32, 3};
const Field m1_alternate_field = {35, 6};
const Field m2_alternate_field = {41, 5};

// Raw fields of one M1 or M2 window pair.
struct Window {
  int start = 0;
  int alternate = 0;
  int width = 0;
};

struct Entry {
  Window m1, m2;
  int m4_start = -2, m4_width = 5;
  int m5_start = -1, m5_width = 3;
};

uint64_t place(uint64_t bits, Field field, int value) {
  return bits | (uint64_t(value) & ((1ull << field.bits) - 1)) << field.bit;
}

uint64_t encode(const Entry& entry) {
  uint64_t bits = 0;
  bits = place(bits, m1_start_field, entry.m1.start);
  bits = place(bits, m1_width_field, entry.m1.width);
  bits = place(bits, m2_start_field, entry.m2.start);
  bits = place(bits, m2_width_field, entry.m2.width);
  bits = place(bits, m4_start_field, entry.m4_start);
  bits = place(bits, m4_width_field, entry.m4_width);
  bits = place(bits, m5_start_field, entry.m5_start);
  bits = place(bits, m5_width_field, entry.m5_width);
  bits = place(bits, m1_alternate_field, entry.m1.alternate);
  return place(bits, m2_alternate_field, entry.m2.alternate);
}

// RULE FROM THE SPECIFICATION
// Written from the text alone, so that a model fault shows as a disagreement with it.

const int no_hit = -1000;

struct Kept {
  int offset = no_hit;
  bool found() const { return offset != no_hit; }
};

// Release 1.0: the fired pad of the window nearest the projection, the lower one on equal distance.
Kept nearest_in_window(const bool* fired, int start, int width) {
  int last = start + width - 1;
  for (int distance = 0; distance <= std::max(-start, last); ++distance)
    for (int offset : {-distance, distance})
      if (offset >= start && offset <= last && fired[offset + 64]) return {offset};
  return {};
}

// Release 1.1: one-sided encoders over the span, then membership under set q.
Kept one_sided(const bool* fired, const int start[2], int width, int q) {
  int low = std::min(start[0], start[1]);
  int high = std::max(start[0], start[1]) + width - 1;
  Kept below, above;
  for (int offset = std::min(0, high); offset >= low && !below.found(); --offset)
    if (fired[offset + 64]) below.offset = offset;
  for (int offset = std::max(1, low); offset <= high && !above.found(); ++offset)
    if (fired[offset + 64]) above.offset = offset;

  bool below_counts = below.found() && below.offset >= start[q];
  bool above_counts = above.found() && above.offset < start[q] + width;
  if (below_counts && above_counts) return -below.offset <= above.offset ? below : above;
  if (below_counts) return below;
  if (above_counts) return above;
  return {};
}

uint64_t record_of(int word, int seed, int pad1, int pad2) {
  int bend = std::max(-8, std::min(7, pad2 - seed));
  bool border = pad1 < 0 || pad1 > 63 || pad2 < 0 || pad2 > 63;
  return uint64_t(word) | uint64_t(seed) << 9 | uint64_t(bend & 15) << 15 | uint64_t(border) << 19 |
         uint64_t(pad1 + 10) << 20 | uint64_t(pad2 + 6) << 27;
}

struct Outcome {
  std::array<bool, 2> candidate{};
  int set = -1;
  std::array<Kept, 2> m1, m2;
  uint32_t address = 0;
  uint64_t record = 0;
};

int field_value(uint64_t bits, Field field, bool is_signed) {
  int value = int((bits >> field.bit) & ((1ull << field.bits) - 1));
  return is_signed && value >= 1 << (field.bits - 1) ? value - (1 << field.bits) : value;
}

// Fired flags of the five stations, each by extended index with empty guards on both sides.
struct Flat {
  std::array<std::array<bool, 256>, 5> fired{};

  explicit Flat(const ExtendedPads& pads) {
    for (int s = 0; s < l1mu::station_count; ++s)
      for (size_t k = 0; k < pads.station[s].size(); ++k) fired[s][k + 64] = pads.station[s][k];
  }
  bool at(int station, int pad) const { return fired[station][pad + l1mu::lower_border_pads[station] + 64]; }
};

// Fired flags of a station by offset from the projection, offset o at index o + 64.
const bool* around(const Flat& flat, int station, int projection) {
  return &flat.fired[station][projection + l1mu::lower_border_pads[station]];
}

bool any_in_window(const Flat& pads, int station, int first, int width) {
  for (int k = 0; k < width; ++k)
    if (pads.at(station, first + k)) return true;
  return false;
}

long property_checks = 0;
long property_failures = 0;

Outcome rule(const Flat& pads, uint64_t bits, const Momentum& momentum, int seed, bool charge_windows) {
  Outcome outcome;
  int width1 = std::min(field_value(bits, m1_width_field, false), 24);
  int width2 = std::min(field_value(bits, m2_width_field, false), 16);
  int width4 = std::min(field_value(bits, m4_width_field, false), 8);
  int width5 = std::min(field_value(bits, m5_width_field, false), 4);
  int start1[2] = {field_value(bits, m1_start_field, true), field_value(bits, m1_alternate_field, true)};
  int start2[2] = {field_value(bits, m2_start_field, true), field_value(bits, m2_alternate_field, true)};
  if (!charge_windows) {
    start1[1] = start1[0];
    start2[1] = start2[0];
  }

  // KEPT HITS
  const bool* fired1 = around(pads, M1, seed);
  const bool* fired2 = around(pads, M2, seed);
  for (int q = 0; q < 2; ++q) {
    if (charge_windows) {
      outcome.m1[q] = one_sided(fired1, start1, width1, q);
      outcome.m2[q] = one_sided(fired2, start2, width2, q);
    } else {
      outcome.m1[q] = nearest_in_window(fired1, start1[q], width1);
      outcome.m2[q] = nearest_in_window(fired2, start2[q], width2);
    }
  }

  // A window that covers the projection keeps its nearest hit under the one-sided rule.
  if (charge_windows) {
    for (int q = 0; q < 2; ++q) {
      if (start1[q] <= 0 && start1[q] + width1 > 0) {
        ++property_checks;
        property_failures += nearest_in_window(fired1, start1[q], width1).offset != outcome.m1[q].offset;
      }
      if (start2[q] <= 0 && start2[q] + width2 > 0) {
        ++property_checks;
        property_failures += nearest_in_window(fired2, start2[q], width2).offset != outcome.m2[q].offset;
      }
    }
  }

  // CANDIDATES
  bool enabled = width1 > 0 && width2 > 0 && width4 > 0 && width5 > 0;
  bool confirmed = any_in_window(pads, M4, (seed >> 1) + field_value(bits, m4_start_field, true), width4) &&
                   any_in_window(pads, M5, (seed >> 2) + field_value(bits, m5_start_field, true), width5);
  for (int q = 0; q < 2; ++q)
    outcome.candidate[q] = enabled && pads.at(M3, seed) && confirmed && outcome.m1[q].found() &&
                           outcome.m2[q].found();

  // SET CHOICE
  if (outcome.candidate[0] && outcome.candidate[1]) {
    int near1[2] = {std::abs(outcome.m1[0].offset), std::abs(outcome.m1[1].offset)};
    int near2[2] = {std::abs(outcome.m2[0].offset), std::abs(outcome.m2[1].offset)};
    outcome.set = near1[1] < near1[0] || (near1[1] == near1[0] && near2[1] < near2[0]) ? 1 : 0;
  } else if (outcome.candidate[0] || outcome.candidate[1]) {
    outcome.set = outcome.candidate[1] ? 1 : 0;
  }
  if (outcome.set < 0) return outcome;

  // ADDRESS AND RECORD
  int q = outcome.set;
  uint32_t index1 = uint32_t(outcome.m1[q].offset - start1[q]) & 31;
  uint32_t index2 = uint32_t(outcome.m2[q].offset - start2[q]) & 15;
  outcome.address = uint32_t(q) << 12 | uint32_t(seed % 8) << 9 | index1 << 4 | index2;
  int word = momentum[seed / 8][outcome.address];
  if ((word & 0xff) == 0) return outcome;
  outcome.record = record_of(word, seed, seed + outcome.m1[q].offset, seed + outcome.m2[q].offset);
  return outcome;
}

// SET CHOICE OUTCOMES

enum Choice {
  only_set_0,
  only_set_1,
  m1_nearer_set_0,
  m1_nearer_set_1,
  m2_nearer_set_0,
  m2_nearer_set_1,
  both_equal,
  m1_equal_across,   // equal M1 distances from b in one set and a in the other
  m2_equal_across,
  choices
};

const char* choice_names[choices] = {"only set 0",        "only set 1",        "M1 nearer in set 0",
                                     "M1 nearer in set 1", "M2 nearer in set 0", "M2 nearer in set 1",
                                     "both equal",        "M1 equal across b and a",
                                     "M2 equal across b and a"};

std::array<long, choices> choice_counts{};

void count_choice(const l1mu::SeedSearch& search) {
  if (search.candidate[0] != search.candidate[1]) {
    ++choice_counts[search.candidate[1] ? only_set_1 : only_set_0];
    return;
  }
  if (!search.candidate[0]) return;
  const auto& m1 = search.m1.kept;
  const auto& m2 = search.m2.kept;
  int near1[2] = {std::abs(m1[0]), std::abs(m1[1])};
  int near2[2] = {std::abs(m2[0]), std::abs(m2[1])};
  if (near1[0] != near1[1]) {
    ++choice_counts[near1[1] < near1[0] ? m1_nearer_set_1 : m1_nearer_set_0];
    return;
  }
  if (m1[0] != m1[1]) ++choice_counts[m1_equal_across];
  if (near2[0] != near2[1]) {
    ++choice_counts[near2[1] < near2[0] ? m2_nearer_set_1 : m2_nearer_set_0];
    return;
  }
  if (m2[0] != m2[1]) ++choice_counts[m2_equal_across];
  ++choice_counts[both_equal];
}

// BENCH ACCESS

template <typename Wide>
void write_bit(Wide& wide, int bit, bool value) {
  uint32_t mask = 1u << (bit % 32);
  wide[bit / 32] = value ? wide[bit / 32] | mask : wide[bit / 32] & ~mask;
}

template <typename Wide>
uint64_t read_bits(const Wide& wide, int first, int count) {
  uint64_t value = 0;
  for (int k = count - 1; k >= 0; --k) value = value << 1 | ((wide[(first + k) / 32] >> ((first + k) % 32)) & 1);
  return value;
}

// Each slice's engine outputs, public through taps.vlt.
struct SliceTaps {
  const QData* address;
  const CData* candidate;
  const CData* accepted;
};

#define SLICE_TAPS(s)                                                                      \
  SliceTaps {                                                                              \
    &root->slice_bench__DOT__slice__BRA__##s##__KET____DOT__search__DOT__engine_address,   \
        &root->slice_bench__DOT__slice__BRA__##s##__KET____DOT__search__DOT__engine_candidate, \
        &root->slice_bench__DOT__slice__BRA__##s##__KET____DOT__search__DOT__engine_accepted   \
  }

// Engine outputs of one cycle.
struct Taps {
  std::array<uint32_t, 24> address{};
  uint32_t candidate = 0;
  uint32_t accepted = 0;
};

// A crossing waiting for its records.
struct Pending {
  uint64_t start;
  bool charge_windows;
  std::vector<l1mu::SeedSearch> search;
  std::vector<bool> targeted;   // seeds whose case the plan counts
  ExtendedPads pads;
};

// The record of seed e + 3t leaves engine e this many cycles after slot t, and the table word two
// cycles after its address.
const int record_stage = 6;
const int table_read = 2;

struct Statistics {
  long passed = 0;
  long failed = 0;
  long shown = 0;
  long records = 0;
  long flags = 0;
  long addresses = 0;
  long against_rule = 0;
  long candidates = 0;
  long set_1_wins = 0;
  long flag_matters = 0;   // flag-off seeds whose result the flag would change
  long winner_rejects = 0;  // zero pT code under the winning set and not under the other one
  long targeted = 0;
  long crossings = 0;
  std::map<std::string, long> failures;   // by check and CHARGE_WINDOWS
};

class Bench {
 public:
  Vslice_bench top;
  std::array<SliceTaps, 8> slices;
  uint64_t cycle = 0;
  int slot = 0;
  std::array<Taps, 16> history{};
  std::deque<Pending> pending;
  Statistics statistics;
  l1mu::Tables tables_on, tables_off;
  int latency = 0;

  Bench() {
    auto* root = top.rootp;
    slices = {SLICE_TAPS(0), SLICE_TAPS(1), SLICE_TAPS(2), SLICE_TAPS(3),
              SLICE_TAPS(4), SLICE_TAPS(5), SLICE_TAPS(6), SLICE_TAPS(7)};
    top.momentum_read = 0;
    tables_on.charge_windows = true;
    tables_off.charge_windows = false;
    top.window_write = 0;
    top.momentum_write = 0;
    top.eval();
    latency = top.latency;
    for (int k = 0; k < 6; ++k) tick();
  }

  void fail(const char* what, int seed, const Pending& crossing, uint64_t got, uint64_t wanted) {
    ++statistics.failed;
    ++statistics.failures[std::string(what) + (crossing.charge_windows ? ", charge windows on" : ", charge windows off")];
    if (statistics.shown++ >= 16) return;
    std::printf("FAIL %s seed %d crossing at cycle %llu charge_windows %d: got %llx expected %llx\n", what, seed,
                (unsigned long long)crossing.start, crossing.charge_windows, (unsigned long long)got,
                (unsigned long long)wanted);

    // VECTOR OF THE FAILING SEED
    std::printf("  entry %012llx, fired offsets", (unsigned long long)tables_on.window[seed]);
    const int reach[2][2] = {{-32, 54}, {-16, 30}};
    for (int station : {M1, M2}) {
      std::printf(" M%d", station + 1);
      for (int offset = reach[station][0]; offset <= reach[station][1]; ++offset)
        if (crossing.pads.fired(station, seed + offset)) std::printf(" %+d", offset);
    }
    std::printf(", M3 %d, M4 and M5 confirmed %d\n", int(crossing.pads.fired(M3, seed)),
                int(seed < int(crossing.search.size()) && crossing.search[seed].confirmed));
  }

  void check(bool good, const char* what, int seed, const Pending& crossing, uint64_t got, uint64_t wanted) {
    if (good)
      ++statistics.passed;
    else
      fail(what, seed, crossing, got, wanted);
  }

  // The grid runs on through the table loads, and every cycle leaves its taps in the history.
  void tick() {
    top.crossing_start = slot == 0;
    top.clock = 0;
    top.eval();
    top.clock = 1;
    top.eval();
    ++cycle;
    slot = (slot + 1) % 3;

    Taps& taps = history[cycle % history.size()];
    taps.candidate = taps.accepted = 0;
    for (int s = 0; s < 8; ++s) {
      for (int e = 0; e < 3; ++e) taps.address[3 * s + e] = uint32_t(*slices[s].address >> (13 * e)) & 0x1fff;
      taps.candidate |= uint32_t(*slices[s].candidate) << (3 * s);
      taps.accepted |= uint32_t(*slices[s].accepted) << (3 * s);
    }
    if (top.records_valid & 1) compare();
  }

  void drain() {
    for (int k = 0; k < latency + 3; ++k) tick();
    while (!pending.empty()) {
      fail("records missing", 0, pending.front(), 0, 0);
      pending.pop_front();
    }
  }

  // TABLES
  void load_windows(const std::vector<uint64_t>& entries) {
    drain();
    for (int s = 0; s < 64; ++s) {
      top.window_write = 1;
      top.window_seed = s;
      top.window_entry = entries[s];
      tick();
      tables_on.window[s] = tables_off.window[s] = entries[s];
    }
    top.window_write = 0;
    for (int k = 0; k < 3; ++k) tick();
  }

  void load_momentum(const Momentum& words) {
    drain();
    for (int address = 0; address < 8192; ++address) {
      top.momentum_write = 0xff;
      top.momentum_address = address;
      for (int s = 0; s < 8; ++s)
        for (int b = 0; b < 9; ++b) write_bit(top.momentum_data, 9 * s + b, (words[s][address] >> b) & 1);
      tick();
    }
    top.momentum_write = 0;
    for (int s = 0; s < 8; ++s) tables_on.momentum[s] = tables_off.momentum[s] = words[s];
    for (int k = 0; k < 3; ++k) tick();
  }

  // CROSSINGS
  void crossing(const ExtendedPads& pads, bool charge_windows, const std::vector<bool>& targeted = {}) {
    while (slot != 0) tick();
    Pending entry{cycle, charge_windows, {}, targeted, pads};
    const l1mu::Tables& tables = charge_windows ? tables_on : tables_off;
    Flat flat(pads);
    for (int s = 0; s < 64; ++s) {
      entry.search.push_back(l1mu::search_seed_detail(tables, pads, s));
      against_rule(flat, s, entry);
    }
    pending.push_back(std::move(entry));
    ++statistics.crossings;

    for (int k = 0; k < 88; ++k) write_bit(top.m1_pads, k, pads.station[M1][k]);
    for (int k = 0; k < 80; ++k) write_bit(top.m2_pads, k, pads.station[M2][k]);
    uint64_t m3 = 0, m4 = 0, m5 = 0;
    for (int k = 63; k >= 0; --k) m3 = m3 << 1 | pads.station[M3][k];
    for (int k = 38; k >= 0; --k) m4 = m4 << 1 | pads.station[M4][k];
    for (int k = 18; k >= 0; --k) m5 = m5 << 1 | pads.station[M5][k];
    top.m3_pads = m3;
    top.m4_pads = m4;
    top.m5_pads = uint32_t(m5);
    top.charge_windows = charge_windows;
    for (int k = 0; k < 3; ++k) tick();
  }

 private:
  // The model against the specification's rule, and the flag-off result against the flag-on one.
  void against_rule(const Flat& pads, int seed, const Pending& entry) {
    const l1mu::SeedSearch& search = entry.search[seed];
    const l1mu::Tables& tables = entry.charge_windows ? tables_on : tables_off;
    Outcome outcome = rule(pads, tables.window[seed], tables.momentum, seed, entry.charge_windows);
    bool same = outcome.set == search.winning_set && outcome.candidate[0] == search.candidate[0] &&
                outcome.candidate[1] == search.candidate[1] && outcome.record == search.record &&
                (outcome.set < 0 || outcome.address == search.momentum_address);
    ++statistics.against_rule;
    check(same, "model against the rule", seed, entry, search.momentum_address, outcome.address);
    if (entry.charge_windows) {
      count_choice(search);
    } else if (pads.at(M3, seed)) {
      Outcome with_flag = rule(pads, tables.window[seed], tables.momentum, seed, true);
      statistics.flag_matters += with_flag.set != outcome.set || with_flag.address != outcome.address;
    }
  }

  void compare() {
    uint64_t origin = cycle - uint64_t(latency);
    while (!pending.empty() && pending.front().start < origin) {
      fail("records_valid missing", 0, pending.front(), origin, pending.front().start);
      pending.pop_front();
    }
    if (pending.empty() || pending.front().start != origin) return;
    const Pending& crossing = pending.front();

    for (int s = 0; s < 64; ++s) {
      const l1mu::SeedSearch& search = crossing.search[s];
      int slice = s / 8, engine = (s % 8) % 3, slot_of_seed = (s % 8) / 3, lane = 3 * slice + engine;
      const Taps& flags = history[(origin + slot_of_seed + record_stage) % history.size()];
      const Taps& address = history[(origin + slot_of_seed + record_stage - table_read) % history.size()];
      bool candidate = search.winning_set >= 0;
      bool accepted = candidate && (search.momentum_word & 0xff) != 0;

      // RECORD
      // A slot 2 record that the table rejects keeps its fields beside the zero pT code.
      uint64_t got = read_bits(top.records, 34 * s, 34);
      uint64_t wanted = search.record;
      if (candidate && !accepted && slot_of_seed == 2) {
        int q = search.winning_set;
        wanted = record_of(search.momentum_word, s, s + search.m1.kept[q], s + search.m2.kept[q]);
      }
      ++statistics.records;
      check(got == wanted, "record", s, crossing, got, wanted);

      // FLAGS AND ADDRESS
      bool got_candidate = (flags.candidate >> lane) & 1;
      bool got_accepted = (flags.accepted >> lane) & 1;
      ++statistics.flags;
      check(got_candidate == candidate && got_accepted == accepted, "candidate and accept flags", s, crossing,
            got_candidate << 1 | got_accepted, candidate << 1 | accepted);
      if (crossing.charge_windows && candidate && !accepted && search.candidate[0] && search.candidate[1]) {
        int other = 1 - search.winning_set;
        uint32_t other_address = l1mu::momentum_address(other, s % 8, search.m1.index[other], search.m2.index[other]);
        statistics.winner_rejects += (tables_on.momentum[slice][other_address] & 0xff) != 0;
      }
      if (candidate) {
        ++statistics.addresses;
        ++statistics.candidates;
        statistics.set_1_wins += search.winning_set == 1;
        check(address.address[lane] == search.momentum_address, "momentum address", s, crossing,
              address.address[lane], search.momentum_address);
      }
      if (!crossing.targeted.empty() && crossing.targeted[s]) ++statistics.targeted;
    }
    pending.pop_front();
  }
};

// STIMULUS

void fire(ExtendedPads& pads, int station, int pad) { pads.set(station, pad, true); }

Momentum momentum_words(std::mt19937_64& random, double zero_fraction) {
  Momentum words;
  words.fill(std::vector<uint16_t>(8192));
  std::bernoulli_distribution zero(zero_fraction);
  for (auto& table : words)
    for (auto& word : table) {
      word = uint16_t(random() & 0x1ff);
      if (zero(random))
        word &= 0x100;
      else if ((word & 0xff) == 0)
        word |= 1;
    }
  return words;
}

std::vector<int> offsets_of(const std::string& text) {
  std::vector<int> offsets;
  if (text == "-") return offsets;
  std::stringstream list(text);
  std::string item;
  while (std::getline(list, item, ',')) offsets.push_back(std::stoi(item));
  return offsets;
}

// DIRECTED CASES
// Each line names one seed's windows and fired offsets and the set, address and kept offsets that the
// specification gives. Both the RTL and the model are held to them.
int directed(Bench& bench, const char* path) {
  std::ifstream file(path);
  if (!file) {
    std::printf("FAIL directed cases: cannot read %s\n", path);
    return -1;
  }
  int cases = 0;
  std::string line;
  while (std::getline(file, line)) {
    if (line.empty() || line[0] == '#') continue;
    std::stringstream fields(line);
    std::string name, fired1, fired2, set, address, kept1, kept2;
    int seed, charge_windows;
    Entry entry;
    fields >> name >> seed >> charge_windows >> entry.m1.start >> entry.m1.alternate >> entry.m1.width >>
        entry.m2.start >> entry.m2.alternate >> entry.m2.width >> fired1 >> fired2 >> set >> address >> kept1 >>
        kept2;
    if (!fields) {
      std::printf("FAIL directed cases: unreadable line: %s\n", line.c_str());
      return -1;
    }

    std::vector<uint64_t> entries(64, 0);
    entries[seed] = encode(entry);
    bench.load_windows(entries);

    ExtendedPads pads = ExtendedPads();
    fire(pads, M3, seed);
    fire(pads, M4, seed >> 1);
    fire(pads, M5, seed >> 2);
    for (int offset : offsets_of(fired1)) fire(pads, M1, seed + offset);
    for (int offset : offsets_of(fired2)) fire(pads, M2, seed + offset);

    // RTL against the hand expectation
    long failed_before = bench.statistics.failed;
    bench.crossing(pads, charge_windows);
    Pending expected{0, bool(charge_windows), std::vector<l1mu::SeedSearch>(64), {}, pads};
    l1mu::SeedSearch& hand = expected.search[seed];
    hand.confirmed = true;
    if (set != "none") {
      hand.winning_set = std::stoi(set);
      hand.momentum_address = uint32_t(std::stoul(address, nullptr, 0));
      hand.m1.kept[hand.winning_set] = std::stoi(kept1);
      hand.m2.kept[hand.winning_set] = std::stoi(kept2);
    }
    while (!bench.pending.empty()) bench.tick();
    int slice = seed / 8, lane = 3 * slice + (seed % 8) % 3, slot_of_seed = (seed % 8) / 3;
    const Taps& flags = bench.history[(bench.cycle - bench.latency + slot_of_seed + record_stage) % 16];
    const Taps& taps = bench.history[(bench.cycle - bench.latency + slot_of_seed + record_stage - table_read) % 16];
    uint64_t record = read_bits(bench.top.records, 34 * seed, 34);
    bool candidate = (flags.candidate >> lane) & 1;
    if (hand.winning_set < 0) {
      bench.check(!candidate && record == 0, "hand expectation, no candidate", seed, expected, record, 0);
    } else {
      int q = hand.winning_set;
      uint64_t pads_wanted = uint64_t(seed + hand.m1.kept[q] + 10) | uint64_t(seed + hand.m2.kept[q] + 6) << 7;
      bench.check(candidate, "hand expectation, candidate", seed, expected, candidate, 1);
      bench.check(taps.address[lane] == hand.momentum_address, "hand expectation, address and set", seed,
                  expected, taps.address[lane], hand.momentum_address);
      bench.check(record >> 20 == pads_wanted, "hand expectation, kept pads", seed, expected, record >> 20,
                  pads_wanted);
    }

    // Model against the hand expectation
    const l1mu::Tables& tables = charge_windows ? bench.tables_on : bench.tables_off;
    l1mu::SeedSearch model = l1mu::search_seed_detail(tables, pads, seed);
    bool model_right = model.winning_set == hand.winning_set &&
                       (hand.winning_set < 0 || (model.momentum_address == hand.momentum_address &&
                                                 model.m1.kept[hand.winning_set] == hand.m1.kept[hand.winning_set] &&
                                                 model.m2.kept[hand.winning_set] == hand.m2.kept[hand.winning_set]));
    bench.check(model_right, "model against the hand expectation", seed, expected, model.momentum_address,
                hand.momentum_address);
    std::printf("directed %-20s %s\n", name.c_str(), bench.statistics.failed == failed_before ? "pass" : "FAIL");
    ++cases;
  }
  return cases;
}

// EXHAUSTIVE SMALL WINDOWS
// Every window pair of the small space, and every pattern of fired pads in a frame of offsets around
// the projection that holds the whole span. Seeds one frame apart have disjoint frames, so one
// crossing serves a group of seeds. Each pattern runs with CHARGE_WINDOWS one and then zero.
struct Space {
  std::vector<Window> windows;
  int frame_first;
  int frame_size;
};

Space small_space(int width_low, int width_high, int start_low, int start_high, int frame_first, int frame_size) {
  Space space{{}, frame_first, frame_size};
  for (int width = width_low; width <= width_high; ++width)
    for (int start = start_low; start <= start_high; ++start)
      for (int alternate = start_low; alternate <= start_high; ++alternate)
        space.windows.push_back({start, alternate, width});
  return space;
}

// One seed case: a window pair per station, and a pattern generator over the crossings.
struct Pairing {
  int m1, m2;
  int offset;   // second pattern is (step * k + offset) modulo the pattern count
  int step;
};

long exhaustive(Bench& bench, const Space& space, const std::vector<Pairing>& pairings, int patterns_per_case,
                std::mt19937_64& random) {
  int patterns = 1 << space.frame_size;
  long cases = 0;
  for (size_t first = 0; first < pairings.size(); first += 64) {
    std::vector<int> pairing_of(64, -1);
    std::vector<uint64_t> entries(64);
    for (int s = 0; s < 64; ++s) {
      Entry entry;
      size_t item = first + s;
      if (item < pairings.size()) {
        pairing_of[s] = int(item);
        entry.m1 = space.windows[pairings[item].m1];
        entry.m2 = space.windows[pairings[item].m2];
      } else {
        entry.m1 = space.windows[random() % space.windows.size()];
        entry.m2 = space.windows[random() % space.windows.size()];
      }
      entries[s] = encode(entry);
    }
    bench.load_windows(entries);

    for (int group = 0; group < space.frame_size; ++group)
      for (int k = 0; k < patterns_per_case; ++k)
        for (bool charge_windows : {true, false}) {
          ExtendedPads pads = ExtendedPads();
          for (int p = 0; p < 64; ++p) fire(pads, M3, p);
          for (int p = -3; p < 36; ++p) fire(pads, M4, p);
          for (int p = -1; p < 18; ++p) fire(pads, M5, p);
          std::vector<bool> targeted(64, false);
          for (int s = group; s < 64; s += space.frame_size) {
            if (pairing_of[s] < 0) continue;
            const Pairing& pairing = pairings[pairing_of[s]];
            int pattern1 = k % patterns;
            int pattern2 = patterns_per_case > patterns ? k / patterns : (pairing.step * k + pairing.offset) % patterns;
            for (int b = 0; b < space.frame_size; ++b) {
              if ((pattern1 >> b) & 1) fire(pads, M1, s + space.frame_first + b);
              if ((pattern2 >> b) & 1) fire(pads, M2, s + space.frame_first + b);
            }
            targeted[s] = true;
            ++cases;
          }
          bench.crossing(pads, charge_windows, targeted);
        }
  }
  bench.drain();
  return cases;
}

// RANDOM WINDOWS AND PADS

Window random_window(std::mt19937_64& random, int maximum, int start_bits, int width_bits) {
  auto uniform = [&](int low, int high) { return int(random() % uint64_t(high - low + 1)) + low; };
  int lowest = -(1 << (start_bits - 1)), highest = (1 << (start_bits - 1)) - 1;
  auto clamp = [&](int start) { return std::max(lowest, std::min(highest, start)); };
  Window window;
  switch (uniform(0, 5)) {
    case 0:  // any field value, widths above the maximum and zero included
      window.start = uniform(lowest, highest);
      window.alternate = uniform(lowest, highest);
      window.width = uniform(0, (1 << width_bits) - 1);
      break;
    case 1:  // one window per charge, both covering the projection
      window.width = uniform(1, maximum);
      window.start = clamp(-window.width + 1 + uniform(0, window.width / 2));
      window.alternate = clamp(-uniform(0, window.width / 2));
      break;
    case 2:  // equal sets
      window.width = uniform(1, maximum);
      window.start = window.alternate = clamp(-window.width / 2 + uniform(-2, 2));
      break;
    case 3:  // mirror images, which make equal distances common
      window.width = uniform(1, maximum);
      window.start = clamp(-uniform(0, window.width + 3));
      window.alternate = clamp(-(window.start + window.width - 1));
      break;
    case 4:  // non-covering windows on either side
      window.width = uniform(1, maximum);
      window.start = clamp(uniform(0, 1) ? uniform(1, 6) : -window.width - uniform(0, 6));
      window.alternate = clamp(uniform(0, 1) ? uniform(1, 6) : -window.width - uniform(0, 6));
      break;
    default:  // widths near the maximum and above, starts near the field ends
      window.width = uniform(maximum - 2, (1 << width_bits) - 1);
      window.start = uniform(0, 1) ? lowest + uniform(0, 3) : highest - uniform(0, 3);
      window.alternate = uniform(lowest, highest);
      break;
  }
  if (uniform(0, 39) == 0) window.width = 0;
  return window;
}

void random_rounds(Bench& bench, std::mt19937_64& random, int rounds, int crossings) {
  auto uniform = [&](int low, int high) { return int(random() % uint64_t(high - low + 1)) + low; };
  auto chance = [&](double p) { return std::uniform_real_distribution<double>(0, 1)(random) < p; };
  const double densities[] = {0.01, 0.03, 0.06, 0.1, 0.2, 0.35, 0.6, 1.0};

  for (int round = 0; round < rounds; ++round) {
    std::vector<uint64_t> entries(64);
    for (auto& bits : entries) {
      Entry entry;
      entry.m1 = random_window(random, 24, 6, 5);
      entry.m2 = random_window(random, 16, 5, 5);
      if (chance(0.1)) {
        entry.m4_start = uniform(-8, 7);
        entry.m4_width = uniform(0, 15);
        entry.m5_start = uniform(-4, 3);
        entry.m5_width = uniform(0, 7);
      }
      bits = encode(entry);
    }
    bench.load_windows(entries);
    bench.load_momentum(momentum_words(random, 0.1));

    for (int k = 0; k < crossings; ++k) {
      ExtendedPads pads = ExtendedPads();
      double density = densities[uniform(0, 7)];
      double seed_density = chance(0.3) ? 1.0 : density;
      for (int s = 0; s < l1mu::station_count; ++s)
        for (size_t p = 0; p < pads.station[s].size(); ++p)
          pads.station[s][p] = chance(s == M3 ? seed_density : s == M4 || s == M5 ? std::max(0.3, density) : density);

      // A few hits per station give every seed between two of them equal or nearly equal distances
      // on both sides, far out as well as near.
      if (chance(0.3)) {
        for (int s : {M1, M2}) {
          pads.station[s].assign(pads.station[s].size(), false);
          for (int hit = uniform(1, 4); hit > 0; --hit) pads.station[s][uniform(0, int(pads.station[s].size()) - 1)] = true;
        }
      }
      bench.crossing(pads, chance(0.5));
    }
  }
  bench.drain();
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  std::vector<std::string> arguments;
  for (int k = 1; k < argc; ++k)
    if (argv[k][0] != '+') arguments.push_back(argv[k]);
  auto argument = [&](size_t k, const char* otherwise) { return k < arguments.size() ? arguments[k] : otherwise; };
  uint64_t seed = std::stoull(argument(0, "1"), nullptr, 0);
  int rounds = std::stoi(argument(1, "4"));
  int crossings = std::stoi(argument(2, "3000"));
  std::string cases_path = argument(3, "directed.txt");
  std::string stages = argument(4, "directed,exhaustive,random");
  bool run_exhaustive = stages.find("exhaustive") != std::string::npos;
  std::mt19937_64 random(seed);

  Bench bench;
  auto& statistics = bench.statistics;
  long failed = 0;

  // DIRECTED
  bench.load_momentum(momentum_words(random, 0.0));
  int directed_cases = directed(bench, cases_path.c_str());
  std::printf("directed: %d cases\n", directed_cases);
  if (directed_cases <= 0) ++failed;

  // EXHAUSTIVE
  // Space A takes every pairing of window pairs and every pair of patterns. Space B is wider, and
  // each window pair meets sixteen others with every pattern of each station.
  long planned = 0;
  if (run_exhaustive) {
    Space a = small_space(1, 3, -2, 0, -2, 5);
    std::vector<Pairing> all_pairs;
    for (int m1 = 0; m1 < int(a.windows.size()); ++m1)
      for (int m2 = 0; m2 < int(a.windows.size()); ++m2) all_pairs.push_back({m1, m2, 0, 1});
    long cases_a = exhaustive(bench, a, all_pairs, 1 << (2 * a.frame_size), random);
    std::printf("exhaustive A: widths 1 to 3, starts -2 to 0, %zu window pairs, %ld seed cases\n", all_pairs.size(),
                cases_a);

    Space b = small_space(0, 3, -3, 1, -3, 7);
    int count_b = int(b.windows.size());
    std::vector<Pairing> pairings_b;
    for (int j = 0; j < 16; ++j)
      for (int m1 = 0; m1 < count_b; ++m1)
        pairings_b.push_back({m1, (7 * m1 + 13 * j + 3) % count_b, 17 * j + m1, 5});
    long cases_b = exhaustive(bench, b, pairings_b, 1 << b.frame_size, random);
    std::printf("exhaustive B: widths 0 to 3, starts -3 to 1, %zu pairings, %ld seed cases\n", pairings_b.size(),
                cases_b);
    planned = cases_a + cases_b;
  }
  if (statistics.targeted != planned) {
    std::printf("FAIL %ld exhaustive seed cases compared of %ld planned\n", statistics.targeted, planned);
    ++failed;
  }

  // RANDOM
  long candidates_before = statistics.candidates;
  if (stages.find("random") != std::string::npos) random_rounds(bench, random, rounds, crossings);
  std::printf("random: %d rounds of %d crossings, %ld candidates\n", rounds, crossings,
              statistics.candidates - candidates_before);

  // SUMMARY
  std::printf("%ld crossings, %ld records, %ld flag pairs, %ld addresses, %ld seeds of the model against the rule, "
              "%ld covering windows\n",
              statistics.crossings, statistics.records, statistics.flags, statistics.addresses,
              statistics.against_rule, property_checks);
  std::printf("%ld candidates, %ld won by set 1, %ld seeds searched with charge windows off that the flag would "
              "change\n",
              statistics.candidates, statistics.set_1_wins, statistics.flag_matters);
  std::printf("%ld seeds rejected by a zero pT code under the winning set with a word under the other\n",
              statistics.winner_rejects);
  if (statistics.winner_rejects == 0 && rounds > 0 && stages.find("random") != std::string::npos) {
    std::printf("FAIL no seed was rejected by the winning set's word alone\n");
    ++failed;
  }
  if (statistics.flag_matters == 0) {
    std::printf("FAIL no seed searched with charge windows off had alternate starts that matter\n");
    ++failed;
  }
  for (int c = 0; c < choices; ++c) {
    std::printf("set choice %-24s %ld\n", choice_names[c], choice_counts[c]);
    if (choice_counts[c] == 0) {
      std::printf("FAIL set choice outcome never exercised: %s\n", choice_names[c]);
      ++failed;
    }
  }
  if (property_failures) std::printf("FAIL %ld covering windows whose kept hit is not the nearest\n", property_failures);
  for (const auto& [kind, count] : statistics.failures) std::printf("failed %-60s %ld\n", kind.c_str(), count);
  failed += statistics.failed + property_failures;
  std::printf("%ld passed, %ld failed\n", statistics.passed, failed);
  return failed == 0 && statistics.passed > 0 ? 0 : 1;
}
