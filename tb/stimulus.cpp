#include <algorithm>
#include <cmath>
#include <sstream>
#include <stdexcept>

#include "bench.hpp"

namespace bench {

namespace {

uint16_t encode(uint16_t payload, bool bc0, bool frame) {
    uint16_t word = static_cast<uint16_t>((payload & 0x3FF) | (frame ? 1u << 10 : 0u));
    const bool ones_odd = __builtin_popcount(word) & 1;
    const bool parity = bc0 ? ones_odd : !ones_odd;
    return static_cast<uint16_t>(word | (parity ? 1u << 11 : 0u));
}

int floor_divide(int a, int b) {
    return a >= 0 ? a / b : -((-a + b - 1) / b);
}

std::vector<int> integers(const std::string& text) {
    std::vector<int> result;
    size_t at = 0;
    while (at < text.size()) {
        size_t used = 0;
        const auto rest = text.substr(at);
        if (rest.find_first_not_of(" \t") == std::string::npos) break;
        result.push_back(std::stoi(rest, &used));
        at += used;
    }
    return result;
}

// Groups "<seed> M1 <offsets> M2 <offsets> [M4 <offsets>] [M5 <offsets>]" split by ';', offsets
// from the seed's projection. M3 fires at the seed, and M4 and M5 at their projection unless given.
std::vector<std::pair<int, int>> parse_pattern(const std::string& text) {
    std::vector<std::pair<int, int>> pads;
    std::istringstream groups(text);
    std::string group;
    while (std::getline(groups, group, ';')) {
        std::istringstream fields(group);
        int seed = 0;
        if (!(fields >> seed) || seed < 0 || seed >= l1mu::seed_count) throw std::runtime_error("pattern group needs a seed: " + group);
        pads.emplace_back(l1mu::M3, seed);
        std::set<int> given;
        int station = -1;
        std::string field;
        while (fields >> field) {
            if (field == "M1" || field == "M2" || field == "M4" || field == "M5") {
                station = field == "M1" ? l1mu::M1 : field == "M2" ? l1mu::M2 : field == "M4" ? l1mu::M4 : l1mu::M5;
                given.insert(station);
                continue;
            }
            if (station < 0) throw std::runtime_error("pattern offset before a station: " + group);
            pads.emplace_back(station, l1mu::projection(station, seed) + std::stoi(field));
        }
        for (int confirming : {l1mu::M4, l1mu::M5})
            if (!given.count(confirming)) pads.emplace_back(confirming, l1mu::projection(confirming, seed));
    }
    return pads;
}

}  // namespace

// CONFIGURATION

void Stimulus::configure(const Case& test_case) {
    orbit = static_cast<int>(test_case.integer("orbit", 3564));
    if (orbit < 64 || orbit > 4095) throw std::runtime_error("orbit must lie in 64 to 4095");
    nominal_period_ = test_case.real("period_ps", 25000.0);
    drift_ppm_ = test_case.real("drift_ppm", 20.0);
    drift_crossings_ = test_case.real("drift_crossings", 2500.0);
    jitter_ps_ = test_case.real("jitter_ps", 8.0);
    accept_interval = static_cast<int>(test_case.integer("l1a_interval", 397));
    accept_mean = test_case.real("l1a_mean", 0.0);
    accept_minimum = static_cast<int>(test_case.integer("l1a_minimum", 1));
    if (accept_mean > 0.0) accept_interval = 0;
    accept_random_.seed(static_cast<uint64_t>(test_case.integer("seed", 1)) * 31 + 5);
    accept_horizon_ = static_cast<int>(test_case.integer("l1a_start", 2000));
    next_edge_ = test_case.real("first_edge_ps", 100000.0);
    random_.seed(static_cast<uint64_t>(test_case.integer("seed", 1)) * 7919 + 17);

    l1mu::GeneratorParameters parameters;
    parameters.muons_per_crossing = test_case.real("muons", 1.0);
    parameters.occupancy = test_case.real("occupancy", 0.005);
    parameters.pt_low = test_case.real("pt_low", parameters.pt_low);
    parameters.pt_high = test_case.real("pt_high", parameters.pt_high);
    generator_ = std::make_unique<l1mu::EventGenerator>(parameters, test_case.integer("seed", 1));
    edge_tracks = test_case.text("tracks", "all") == "edge";

    // Lane skews
    lanes.assign(receive_lanes, LaneDriver());
    auto draw = [&](const std::vector<double>& range) {
        if (range.size() == 1) return range[0];
        if (range.size() != 2) throw std::runtime_error("a skew range needs one or two values");
        return std::uniform_real_distribution<double>(range[0], range[1])(random_);
    };
    const auto front_end = test_case.has("frontend_skew") ? test_case.reals("frontend_skew")
                                                          : std::vector<double>{0.0, 6.0};
    const auto neighbor = test_case.has("neighbor_skew") ? test_case.reals("neighbor_skew")
                                                         : std::vector<double>{0.0, 11.0};
    const double neighbor_delay = test_case.real("neighbor_delay", 2.0);
    for (int lane = 0; lane < front_end_lanes; ++lane) lanes[lane].skew_ui = draw(front_end);
    for (int lane = front_end_lanes; lane < fast_command_lane; ++lane)
        lanes[lane].skew_ui = 12.0 * neighbor_delay + draw(neighbor);
    lanes[fast_command_lane].skew_ui = test_case.real("fast_command_skew", 8.5);

    for (const auto& entry : test_case.all("lane_skew")) {
        const auto fields = integers(entry.substr(0, entry.find_first_of(" \t")));
        const double skew = std::stod(entry.substr(entry.find_first_of(" \t")));
        lanes.at(fields.at(0)).skew_ui = skew;
    }
    for (int lane : integers(test_case.text("quiet_lanes", ""))) quiet_lanes_.insert(lane);
    for (int lane : integers(test_case.text("stopped_lanes", ""))) lanes.at(lane).stopped = true;

    // Directed pads
    pattern_every_ = static_cast<int>(test_case.integer("pattern_every", 0));
    for (const auto& entry : test_case.all("pattern")) patterns_.push_back(parse_pattern(entry));
    if (pattern_every_ > 0 && patterns_.empty()) throw std::runtime_error("pattern_every needs a pattern");

    // Latency start lanes
    std::set<int> excluded;
    for (int lane : integers(test_case.text("latency_exclude", ""))) excluded.insert(lane);
    for (const auto& event : test_case.events)
        if ((event.action == "shift" || event.action == "stop" || event.action == "phase" || event.action == "drift") &&
            !event.arguments.empty())
            excluded.insert(std::stoi(event.arguments[0]));
    for (int lane = 0; lane < front_end_lanes; ++lane)
        lanes[lane].in_latency_set = !lanes[lane].stopped && !excluded.count(lane);
}

// PAYLOADS

int Stimulus::position(int crossing) const {
    return ((crossing % orbit) + orbit) % orbit;
}

const l1mu::CrossingInput& Stimulus::input(int crossing) {
    while (static_cast<int>(inputs_.size()) <= crossing) {
        const int number = static_cast<int>(inputs_.size());
        l1mu::GeneratedTruth truth;
        l1mu::CrossingInput generated = generator_->next(position(number), &truth);

        // Directed crossings carry their pattern's pads alone.
        if (pattern_every_ > 0 && number % pattern_every_ == 0) {
            std::array<l1mu::PadVector, 3> world{};
            for (const auto& pad : patterns_[(number / pattern_every_) % patterns_.size()]) {
                const int pads = l1mu::station_pads[pad.first];
                const int quadrant = floor_divide(pad.second, pads) + 1;
                if (quadrant < 0 || quadrant > 2) throw std::runtime_error("pattern pad beyond the neighbor quadrants");
                l1mu::set_own_pad(world[quadrant], pad.first, pad.second - (quadrant - 1) * pads);
            }
            generated = l1mu::pack_input(world[0], world[1], world[2], generated.rx_payload[fast_command_lane]);
        }

        // Edge tracks keep only muons seeded at 0-7 or 56-63 with a border hit in M1 or M2.
        if (edge_tracks) {
            std::array<l1mu::PadVector, 3> world{};
            for (const auto& muon : truth.muons) {
                const int seed = muon.seed_pad();
                if (!((seed >= 0 && seed < 8) || (seed >= 56 && seed < 64))) continue;
                bool border = false;
                for (int station : {l1mu::M1, l1mu::M2}) {
                    const int pad = muon.pad[station];
                    if (pad != l1mu::no_pad && (pad < 0 || pad >= 64)) border = true;
                }
                if (!border) continue;
                for (int station = 0; station < l1mu::station_count; ++station) {
                    const int pad = muon.pad[station];
                    if (pad == l1mu::no_pad) continue;
                    const int pads = l1mu::station_pads[station];
                    const int quadrant = floor_divide(pad, pads) + 1;
                    if (quadrant < 0 || quadrant > 2) continue;
                    l1mu::set_own_pad(world[quadrant], station, pad - (quadrant - 1) * pads);
                }
            }
            generated = l1mu::pack_input(world[0], world[1], world[2],
                                         generated.rx_payload[fast_command_lane]);
        }

        for (int lane : quiet_lanes_) generated.rx_payload[lane] = 0;
        inputs_.push_back(generated);
    }
    return inputs_[crossing];
}

uint16_t Stimulus::word(int lane, int crossing) {
    uint16_t payload = 0;
    if (crossing >= 0) {
        payload = input(crossing).rx_payload[lane];
        if (lane == fast_command_lane) {
            auto command = fast_commands.find(crossing);
            if (command != fast_commands.end()) payload |= command->second;
            if (accepts(crossing)) payload |= l1mu::command_l1a;
        }
    }
    uint16_t result = encode(payload, crossing >= 0 && position(crossing) == 0, crossing & 1);
    auto flip = flips.find({lane, crossing});
    if (flip != flips.end()) result ^= flip->second;
    auto hold = held.find({lane, crossing});
    if (hold != held.end()) result = hold->second;
    return result;
}

// Random accepts are drawn as exponential spacings above the minimum, from their own generator so
// that the payloads stay those of the case's seed.
bool Stimulus::accepts(int crossing) {
    if (accepts_until >= 0 && crossing >= accepts_until) return false;
    if (accept_mean > 0.0) {
        while (accept_horizon_ <= crossing) {
            std::exponential_distribution<double> spacing(1.0 / std::max(1.0, accept_mean - accept_minimum));
            accept_horizon_ += accept_minimum + static_cast<int>(spacing(accept_random_));
            random_accepts_.insert(accept_horizon_);
        }
        if (random_accepts_.count(crossing)) return true;
    }
    if (accept_interval > 0 && crossing % accept_interval == accept_interval / 2) return true;
    auto command = fast_commands.find(crossing);
    return command != fast_commands.end() && (command->second & l1mu::command_l1a);
}

// SCHEDULE

void Stimulus::schedule(LaneDriver& lane, int64_t time, int level) {
    if (level == lane.level) return;
    if (time <= lane.last_time) time = lane.last_time + 1;
    lane.pending.emplace_back(time, level);
    lane.level = level;
    lane.last_time = time;
}

void Stimulus::record_end(std::vector<int64_t>& table, int crossing, int64_t time, bool latest) {
    if (crossing < 0) return;
    if (static_cast<int>(table.size()) <= crossing) table.resize(crossing + 1024, 0);
    table[crossing] = latest ? std::max(table[crossing], time) : time;
}

void Stimulus::generate_slot() {
    const int slot = static_cast<int>(edges_.size());
    const double pi = 3.14159265358979323846;
    const double period = base_period(slot) * (1.0 + 1e-6 * drift_ppm_ * std::sin(2.0 * pi * slot / drift_crossings_));
    const double start = next_edge_;
    edges_.push_back(std::llround(start));
    periods_.push_back(period);
    next_edge_ = start + period;
    const bool silent = slot >= silent_from && slot < silent_until;
    if (!silent) {
        clock_.emplace_back(std::llround(start), 1);
        clock_.emplace_back(std::llround(start + period / 2.0), 0);
    }

    const double interval = period / 12.0;
    std::uniform_real_distribution<double> jitter(-jitter_ps_, jitter_ps_);
    for (int index = 0; index < receive_lanes; ++index) {
        LaneDriver& lane = lanes[index];
        const double total = lane.skew_ui + 12.0 * lane.shift;
        const int whole = static_cast<int>(std::floor(total / 12.0));
        const double fraction = total - 12.0 * whole;
        const int crossing = slot - whole;

        // Regimes
        const bool low = lane.stopped || silent;
        if (lane.regimes.empty() || lane.regimes.back().low != low || (!low && lane.regimes.back().total != total)) {
            Regime regime;
            regime.first_slot = slot;
            regime.total = total;
            regime.low = low;
            regime.start = low ? std::max(12.0 * slot, lane.last_change_ui) : 0.0;
            lane.regimes.push_back(regime);
        }
        Regime& regime = lane.regimes.back();

        // A stopped lane delivers no pads, so the model sees zeros for the words it did not send.
        if (low) {
            if (lane.level) lane.last_change_ui = 12.0 * slot;
            schedule(lane, std::llround(start), 0);
            if (crossing >= 0) {
                input(crossing);
                inputs_[crossing].rx_payload[index] = 0;
            }
            continue;
        }

        // A toggled payload bit reads 1 on odd crossings from its first word on. The model sees it
        // as a pad like any other.
        for (const auto& toggle : toggles) {
            if (toggle.first.first != index || crossing < toggle.second) continue;
            const uint16_t bit = static_cast<uint16_t>(1u << toggle.first.second);
            input(crossing);
            uint16_t& payload = inputs_[crossing].rx_payload[index];
            payload = static_cast<uint16_t>((payload & ~bit) | ((crossing & 1) ? bit : 0));
        }

        // A hold drives its level through whole words on the lane's own timing, so it starts and
        // ends at word boundaries. The model sees zero pads for the words the lane did not send.
        if (lane.hold_words > 0 && crossing >= 0) {
            held[{index, crossing}] = lane.hold_level ? 0xFFF : 0;
            --lane.hold_words;
            input(crossing);
            inputs_[crossing].rx_payload[index] = 0;
        }

        // A step later by less than a crossing can carry the pin back over bits already driven, so
        // such bits are left out and the pin holds the bit before, as a sampling point that slips
        // over a bit edge reads one bit twice.
        const uint16_t bits = word(index, crossing);
        for (int bit = 0; bit < 12; ++bit) {
            const double position = 12.0 * slot + fraction + bit;
            if (position < lane.last_bit_ui + 0.5) continue;
            const int level = (bits >> bit) & 1;
            if (level != lane.level) lane.last_change_ui = position;
            lane.last_bit_ui = position;
            if (regime.first_bit < 0) {
                regime.first_bit = 12LL * crossing + bit;
                regime.start = position;
            }
            regime.last_bit = 12LL * crossing + bit;
            const double time = start + (fraction + bit) * interval + jitter(random_);
            schedule(lane, std::llround(time), level);
        }

        const int64_t end = std::llround(start + (fraction + 12.0) * interval);
        if (lane.in_latency_set) record_end(latency_start, crossing, end, true);
        if (index == fast_command_lane) record_end(fast_command_end, crossing, end, false);
    }
}

int64_t Stimulus::next_time() {
    for (;;) {
        int64_t earliest = clock_.empty() ? INT64_MAX : clock_.front().first;
        for (const auto& lane : lanes)
            if (!lane.pending.empty()) earliest = std::min(earliest, lane.pending.front().first);
        // Every event of an ungenerated slot lies after its edge less the jitter.
        if (earliest < next_edge_ - jitter_ps_ - 2.0) return earliest;
        generate_slot();
    }
}

uint32_t Stimulus::apply(int64_t now) {
    while (!clock_.empty() && clock_.front().first <= now) {
        clock_level_ = clock_.front().second;
        clock_.pop_front();
    }
    pins_ = clock_level_ ? 1u << clock_pin : 0u;
    for (int index = 0; index < receive_lanes; ++index) {
        LaneDriver& lane = lanes[index];
        while (!lane.pending.empty() && lane.pending.front().first <= now) {
            lane.pending.pop_front();
        }
    }
    for (int index = 0; index < receive_lanes; ++index) {
        const LaneDriver& lane = lanes[index];
        // The pin shows the last popped level, which is the level before the next pending change.
        int level = lane.pending.empty() ? lane.level : 1 - lane.pending.front().second;
        if (level) pins_ |= 1u << index;
    }
    return pins_;
}

// PINS AS A RECEIVER READS THEM

int Stimulus::pin(int lane, double interval, bool* certain) {
    const auto& regimes = lanes.at(lane).regimes;
    const double edge_margin = 0.05;
    for (int index = static_cast<int>(regimes.size()) - 1; index >= 0; --index) {
        const Regime& regime = regimes[index];
        if (regime.first_bit < 0 && !regime.low) continue;
        if (regime.start > interval) continue;
        const double next = index + 1 < static_cast<int>(regimes.size()) && (regimes[index + 1].first_bit >= 0 || regimes[index + 1].low)
                                ? regimes[index + 1].start
                                : 1e18;
        if (interval - regime.start < edge_margin || next - interval < edge_margin) *certain = false;
        if (regime.low) return 0;
        int64_t bit = static_cast<int64_t>(std::floor(interval - regime.total));
        if (bit >= regime.last_bit) {
            bit = regime.last_bit;
        } else {
            const double from = bit + regime.total;
            if (interval - from < edge_margin || from + 1.0 - interval < edge_margin) *certain = false;
        }
        const int crossing = static_cast<int>(bit >= 0 ? bit / 12 : -((-bit + 11) / 12));
        return (word(lane, crossing) >> (bit - 12LL * crossing)) & 1;
    }
    return 0;
}

// A receiver locked on a regime samples the middle of each bit as that regime placed it.
uint16_t Stimulus::received(int lane, int crossing, int reference, bool* certain) {
    const auto& regimes = lanes.at(lane).regimes;
    *certain = true;
    if (reference < 0 || reference >= static_cast<int>(regimes.size()) || regimes[reference].low) return 0;
    const double first = 12.0 * crossing + regimes[reference].total + 0.5;

    // Inside one regime and clear of its ends, the word is the one sent.
    for (int index = static_cast<int>(regimes.size()) - 1; index >= 0; --index) {
        const Regime& regime = regimes[index];
        if (regime.low || regime.first_bit < 0 || regime.start > first - 0.5) continue;
        const bool last = index + 1 == static_cast<int>(regimes.size());
        if (regime.total == regimes[reference].total && 12LL * crossing >= regime.first_bit && 12LL * crossing + 11 <= regime.last_bit &&
            (last || regimes[index + 1].start >= first + 12.0))
            return word(lane, crossing);
        break;
    }

    uint16_t result = 0;
    for (int bit = 0; bit < 12; ++bit) result |= static_cast<uint16_t>(pin(lane, first + bit, certain) << bit);
    return result;
}

int64_t Stimulus::regime_time(int lane, int regime) const {
    const auto& regimes = lanes.at(lane).regimes;
    if (regime >= static_cast<int>(regimes.size())) return INT64_MAX;
    const int slot = regimes[regime].first_slot;
    return slot < static_cast<int>(edges_.size()) ? edges_[slot] : INT64_MAX;
}

int Stimulus::crossing_at(int64_t time) const {
    auto after = std::upper_bound(edges_.begin(), edges_.end(), time);
    return static_cast<int>(after - edges_.begin()) - 1;
}

int Stimulus::first_ungenerated_word(int lane) const {
    const double total = lanes.at(lane).skew_ui + 12.0 * lanes.at(lane).shift;
    return static_cast<int>(edges_.size()) - static_cast<int>(std::floor(total / 12.0));
}

}  // namespace bench
