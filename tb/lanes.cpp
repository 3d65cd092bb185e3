#include <algorithm>
#include <cmath>
#include <numeric>
#include <cstdio>
#include <stdexcept>

#include "bench.hpp"

namespace bench {

namespace {

constexpr int64_t forever = INT64_MAX / 4;
constexpr int64_t counter_margin_ps = 8 * 25000;
constexpr int trip_margin = 12;        // crossings from a trip until a read surely sees it
constexpr int change_margin = 2;       // crossings around a window in which the design's change may lie
constexpr int lag_check_crossings = 4; // crossings from a BC0 word's check to a loss by the lag mismatch rule
constexpr int first_grid_offset = 4;   // crossings from an edge to the end of its grid slot 0, as measured
constexpr size_t option_limit = 4096;

int orbit_number(const Stimulus& stimulus, int crossing) {
    return (crossing - stimulus.position(crossing)) / stimulus.orbit;
}

// The regimes a receiver could lock on while the pins held them
std::set<int> regimes_during(const Stimulus& stimulus, int lane, int64_t from, int64_t to) {
    const auto& regimes = stimulus.lanes.at(lane).regimes;
    std::set<int> result;
    for (size_t index = 0; index < regimes.size(); ++index) {
        if (regimes[index].low) continue;
        const int64_t begin = stimulus.regime_time(lane, static_cast<int>(index));
        const int64_t finish = stimulus.regime_time(lane, static_cast<int>(index) + 1);
        if (begin < to && finish > from) result.insert(static_cast<int>(index));
    }
    return result;
}

// The first regime that drives the pins, on which a lane locks at power-up
std::set<int> first_regime(const Stimulus& stimulus, int lane) {
    const auto& regimes = stimulus.lanes.at(lane).regimes;
    for (size_t index = 0; index < regimes.size(); ++index)
        if (!regimes[index].low) return {static_cast<int>(index)};
    return {};
}

// Values that the chain rule may take for a word read on a regime: set when the two words before it
// failed their own checks. A word before it that may read either way allows both values.
std::vector<bool> chain_values(Stimulus& stimulus, int lane, int crossing, int reference) {
    bool may = true, must = true;
    for (int earlier = crossing - 1; earlier >= crossing - 2 && may; --earlier) {
        if (earlier < 0) return {false};
        bool certain = true;
        const uint16_t word = stimulus.received(lane, earlier, reference, &certain);
        const bool failed = l1mu::check_locked_word(word, earlier & 1, stimulus.position(earlier) == 0).own_failed();
        may = may && (failed || !certain);
        must = must && failed && certain;
    }
    if (!may) return {false};
    if (must) return {true};
    return {false, true};
}

}  // namespace

// OBSERVATIONS

void LaneTrack::observe(int64_t start, int64_t end, uint32_t value) {
    reads_.push_back({start, end, value});
    dirty_ = true;
}

void LaneTrack::relock(int lane, int64_t start, int64_t end) {
    lane_causes_.at(lane).push_back({start, end, true});
    dirty_ = true;
}

void LaneTrack::setting(int lane, int64_t start, int64_t end) {
    for (int index = lane < 0 ? 0 : lane; index < (lane < 0 ? receive_lanes : lane + 1); ++index)
        lane_causes_.at(index).push_back({start, end, false});
    dirty_ = true;
}

void LaneTrack::clear(int64_t start, int64_t end) {
    clears.emplace_back(start, end);
}

void LaneTrack::limit(int64_t start, int64_t end, int value) {
    limits_.emplace_back(start, end, value);
    dirty_ = true;
}

// DESIGN LEVELS

void LaneTrack::probe(const Case& test_case) {
    probe_ = true;
    dirty_ = true;
    planted_header_ = static_cast<int>(test_case.integer("corrupt_lane_header", -1));
    planted_read_ = static_cast<int>(test_case.integer("corrupt_lane_read", -1));
}

// Both vectors may settle in several steps of one time step, which leave their last values.
void LaneTrack::levels(int64_t time, uint32_t active, uint32_t locked) {
    if (!levels_.empty() && levels_.back().time == time) levels_.back() = {time, active, locked};
    else levels_.push_back({time, active, locked});
    seen_until_ = std::max(seen_until_, time);
    dirty_ = true;
}

// A grid crossing with the counter set is the crossing of its orbit position nearest to the one
// that the last such crossing's distance from its edge gives. Without the counter the grid
// crossings follow each other, and after a gap that distance places them.
void LaneTrack::grid(const Stimulus& stimulus, int64_t time, int counter, bool counter_set, uint32_t active) {
    seen_until_ = std::max(seen_until_, time);
    const int64_t period = std::llround(stimulus.nominal_period());
    if (grid_offset_ < 0) grid_offset_ = first_grid_offset * period;
    const int estimate = stimulus.crossing_at(time - grid_offset_ + period / 2);
    int crossing = estimate;
    if (counter_set) {
        int distance = ((counter - stimulus.position(estimate)) % stimulus.orbit + stimulus.orbit) % stimulus.orbit;
        if (distance > stimulus.orbit / 2) distance -= stimulus.orbit;
        crossing = estimate + distance;
    } else if (last_grid_ >= 0 && time - last_grid_time_ < 3 * period / 2) {
        crossing = last_grid_ + 1;
    }
    if (crossing < 0 || crossing >= stimulus.edges()) return;
    if (counter_set) grid_offset_ = time - stimulus.edge(crossing);
    last_grid_ = crossing;
    last_grid_time_ = time;
    if (crossing >= static_cast<int>(grid_.size())) grid_.resize(crossing + 1);
    if (planted_header_ >= 0) active ^= 1u << planted_header_;
    grid_[crossing] = {time, active, counter_set};
}

bool LaneTrack::header(int crossing, uint32_t* value) const {
    if (!probe_ || crossing < 0 || crossing >= static_cast<int>(grid_.size()) || !grid_[crossing].counter_set) return false;
    *value = grid_[crossing].active;
    return true;
}

// Each lock of a lane takes the regimes that drove its pins from its last loss of lock on.
void LaneTrack::build_observed(Bench& bench, int lane) {
    const auto& stimulus = bench.stimulus;
    const auto first = first_regime(stimulus, lane);
    std::vector<int> references(first.begin(), first.end());
    auto& segments = observed_[lane];
    segments.assign(1, {-forever, false, true, false, true, {}});
    int64_t unlocked_since = -forever;
    for (const Level& level : levels_) {
        const bool active = (level.active >> lane) & 1;
        const bool locked = (level.locked >> lane) & 1;
        const Segment& last = segments.back();
        if (active == last.active && locked == last.locked) continue;
        if (locked && !last.locked) {
            const auto during = regimes_during(stimulus, lane, unlocked_since, level.time);
            if (!during.empty()) references.assign(during.begin(), during.end());
        }
        if (!locked && last.locked) unlocked_since = level.time;
        segments.push_back({level.time, active, !active, locked, !locked, locked ? references : std::vector<int>()});
    }
}

// First time from the given one at which the design holds the lane active, or inactive.
int64_t LaneTrack::active_after(int lane, int64_t time) const {
    const auto& segments = observed_.at(lane);
    auto at = std::upper_bound(segments.begin(), segments.end(), time,
                               [](int64_t value, const Segment& segment) { return value < segment.start; });
    if (at != segments.begin() && std::prev(at)->active) return time <= seen_until_ ? time : forever;
    for (; at != segments.end(); ++at)
        if (at->active) return at->start;
    return forever;
}

int64_t LaneTrack::inactive_after(int lane, int64_t time) const {
    const auto& segments = observed_.at(lane);
    auto at = std::upper_bound(segments.begin(), segments.end(), time,
                               [](int64_t value, const Segment& segment) { return value < segment.start; });
    if (at != segments.begin() && !std::prev(at)->active) return time <= seen_until_ ? time : forever;
    for (; at != segments.end(); ++at)
        if (!at->active) return at->start;
    return forever;
}

// A cause that takes the lane out of service does so by the limit. Its window then lasts until the
// lane is active again, and without a loss by the limit it ends there.
int64_t LaneTrack::return_after(int lane, int64_t start, int64_t limit) const {
    const int64_t fall = inactive_after(lane, start);
    if (fall > limit) return limit <= seen_until_ ? limit : forever;
    return active_after(lane, fall);
}

// TIMELINE

// End of the first read that starts after the given time.
int64_t LaneTrack::read_after(int64_t time) const {
    for (const Read& read : reads_)
        if (read.start > time) return read.end;
    return forever;
}

// End of the first read that starts after the given time and finds the lane active.
int64_t LaneTrack::active_read_after(int lane, int64_t time) const {
    for (const Read& read : reads_)
        if (read.start > time && ((read.value >> lane) & 1)) return read.end;
    return forever;
}

bool LaneTrack::may_fail(Bench& bench, int lane) const {
    const auto& stimulus = bench.stimulus;
    if (stimulus.lanes.at(lane).regimes.size() > 1) return true;
    const auto flip = stimulus.flips.lower_bound({lane, INT32_MIN});
    if (flip != stimulus.flips.end() && flip->first.first == lane) return true;
    const auto hold = stimulus.held.lower_bound({lane, INT32_MIN});
    return hold != stimulus.held.end() && hold->first.first == lane;
}

// Runs of equal reads hold their value between the end of their first read and the start of their
// last one. A lane changes state only inside a window of a known cause: a resync, a core reset, a
// relock or a lane register write, a lane started, or a loss of lock that the word checks predict.
// Between two runs that differ, the lane may be in either state inside those windows, or over the
// whole gap when none lies there. Inside a window it may also have left and regained its state
// unseen, however the reads around agree, or regained and lost it again between two losses. A lane that may be active reads its pins as locked on the
// regime of its last lock, which changes only where it may have been inactive, and for certain after
// a stretch in which it was inactive or certainly left lock.
void LaneTrack::build(Bench& bench, int lane) {
    const auto& stimulus = bench.stimulus;
    struct Run {
        int64_t first_end;
        int64_t last_start;
        int value;
    };
    std::vector<Run> runs;
    for (const Read& read : reads_) {
        const int value = (read.value >> lane) & 1;
        if (!runs.empty() && runs.back().value == value) runs.back().last_start = read.start;
        else runs.push_back({read.end, read.start, value});
    }
    if (runs.empty()) runs.push_back({-forever, forever, 1});

    // PAINT THE STATES
    struct Paint {
        int64_t start;
        int64_t end;
        int states;                // bit 0 active, bit 1 inactive
    };
    std::vector<Paint> paints;
    const auto& windows = windows_[lane];
    long unexplained = 0;
    auto state_of = [](int value) { return value ? 1 : 2; };
    for (size_t index = 0; index < runs.size(); ++index) {
        const int64_t low = index == 0 ? -forever : runs[index].first_end;
        const int64_t high = index + 1 == runs.size() ? forever : runs[index].last_start;
        if (low <= high) paints.push_back({low, high, state_of(runs[index].value)});
        if (index == 0) continue;
        const int64_t gap_start = runs[index - 1].last_start;
        const int64_t gap_end = runs[index].first_end;
        int64_t change_start = forever, change_end = -forever;
        for (const auto& window : windows)
            if (window.start <= gap_end && window.end >= gap_start) {
                change_start = std::min(change_start, std::max(window.start, gap_start));
                change_end = std::max(change_end, std::min(window.end, gap_end));
            }
        if (change_start > change_end) {
            change_start = gap_start;
            change_end = gap_end;
            ++unexplained;
        }
        paints.push_back({gap_start, change_start, state_of(runs[index - 1].value)});
        paints.push_back({change_start, change_end, 3});
        paints.push_back({change_end, gap_end, state_of(runs[index].value)});
    }
    // A window that makes the lane leave lock holds one loss and one new lock, so between two
    // readings of it inactive the lane stays inactive, unless another loss lies between them.
    std::vector<int64_t> losses;
    for (const auto& window : windows)
        if (window.relocks) losses.push_back(window.start);
    for (const auto& window : windows) {
        std::vector<const Read*> inactive;
        if (window.relocks)
            for (const Read& read : reads_)
                if (read.start >= window.start && read.end <= window.end && !((read.value >> lane) & 1)) inactive.push_back(&read);
        if (inactive.empty()) {
            paints.push_back({window.start, window.end, 3});
            continue;
        }
        paints.push_back({window.start, inactive.front()->end, 3});
        for (size_t index = 1; index < inactive.size(); ++index) {
            const int64_t from = inactive[index - 1]->start, to = inactive[index]->end;
            if (std::any_of(losses.begin(), losses.end(), [&](int64_t loss) { return loss > from && loss <= to; }))
                paints.push_back({from, to, 3});
        }
        paints.push_back({inactive.back()->start, window.end, 3});
    }

    const auto& regimes = stimulus.lanes.at(lane).regimes;
    std::vector<int64_t> points = {-forever};
    for (const auto& paint : paints) {
        points.push_back(paint.start);
        points.push_back(paint.end + 1);
    }
    if (regimes.size() > 1)
        for (size_t index = 1; index < regimes.size(); ++index) points.push_back(stimulus.regime_time(lane, static_cast<int>(index)));
    std::sort(points.begin(), points.end());
    points.erase(std::unique(points.begin(), points.end()), points.end());

    std::set<int> references = first_regime(stimulus, lane);

    // SEGMENTS AND REFERENCES
    auto& segments = segments_[lane];
    segments.clear();
    std::set<int> pending;
    bool stretch = false;
    bool relocked = false;
    for (size_t index = 0; index < points.size(); ++index) {
        const int64_t start = points[index];
        const int64_t end = index + 1 < points.size() ? points[index + 1] : forever;
        if (start >= forever) break;
        int states = 0;
        for (const auto& paint : paints)
            if (paint.start <= start && paint.end >= start) states |= paint.states;
        if (!states) states = 3;
        bool window_relocks = false;
        for (const auto& window : windows)
            if (window.start <= start && window.end >= start) window_relocks = window_relocks || window.relocks;

        Segment segment{start, (states & 1) != 0, (states & 2) != 0, (states & 1) != 0, (states & 2) != 0, {}};
        const auto during = regimes.size() > 1 ? regimes_during(stimulus, lane, start, end) : std::set<int>();
        if (segment.active && !segment.inactive) {
            if (stretch) {
                if (relocked && !pending.empty()) references = pending;
                else references.insert(pending.begin(), pending.end());
            }
            stretch = false;
            relocked = false;
            pending.clear();
            segment.references.assign(references.begin(), references.end());
        } else if (!segment.active) {
            stretch = true;
            relocked = true;
            pending = during;
        } else {
            if (!stretch) pending.clear();
            stretch = true;
            relocked = relocked || window_relocks;
            pending.insert(during.begin(), during.end());
            std::set<int> possible = references;
            possible.insert(pending.begin(), pending.end());
            segment.references.assign(possible.begin(), possible.end());
        }
        segments.push_back(segment);
    }
    unexplained_lanes_[lane] = unexplained;
}

LaneState LaneTrack::state(int lane, int64_t from, int64_t to) const {
    if (probe_ && to <= seen_until_) return state_in(observed_.at(lane), from, to);
    return state_in(segments_.at(lane), from, to);
}

LaneState LaneTrack::state_in(const std::vector<Segment>& segments, int64_t from, int64_t to) const {
    LaneState result;
    auto after = std::upper_bound(segments.begin(), segments.end(), from,
                                  [](int64_t time, const Segment& segment) { return time < segment.start; });
    if (after != segments.begin()) --after;
    std::set<int> references;
    for (; after != segments.end() && after->start <= to; ++after) {
        result.active = result.active || after->active;
        result.inactive = result.inactive || after->inactive;
        result.locked = result.locked || after->locked;
        result.unlocked = result.unlocked || after->unlocked;
        if (after->locked) references.insert(after->references.begin(), after->references.end());
    }
    result.references.assign(references.begin(), references.end());
    return result;
}

// A crossing takes the lane's state from a crossing before its edge to nine after, which covers the
// deskew taps and the search. Where the design was followed, it takes the lane's levels from grid
// slot 0 of its grid crossing, where the early tap reads it, to the end of the grid crossing in which
// the search tap reads it, and the fast-command lane's level in the grid slot 2 that decodes its word.
// The grid time is the end of grid slot 0 of the grid crossing whose counter reads n. The counter
// steps at the end of the grid slot 2 that decodes word n, so that slot runs from two core cycles
// before the grid time to one. Core edges fall a picosecond either side of the rounded cycle, and
// the span keeps that picosecond clear of both of its edges.
LaneState LaneTrack::at_crossing(const Stimulus& stimulus, int lane, int crossing, bool early) const {
    int64_t from = 0, to = 0;
    if (observed_span(stimulus, lane, crossing, &from, &to, early)) return state_in(observed_.at(lane), from, to);
    const int64_t start = stimulus.edge(crossing);
    const int64_t period = std::llround(stimulus.period(crossing));
    return state_in(segments_.at(lane), start - period, start + 9 * period);
}

// The early tap holds the crossing's word for the three cycles of its grid crossing, and the
// neighbor load takes it in grid slot 0 and the slot after, so its span takes a core cycle more
// before. The search span ends with grid crossing n + NEIGHBOR_READ_DELAY.
bool LaneTrack::observed_span(const Stimulus& stimulus, int lane, int crossing, int64_t* from, int64_t* to, bool early) const {
    if (!probe_ || crossing < 0) return false;
    const int last = lane == fast_command_lane || early ? crossing : crossing + read_delay_;
    if (last >= static_cast<int>(grid_.size()) || grid_[crossing].time < 0 || grid_[last].time < 0) return false;
    const int64_t cycle = std::llround(stimulus.period(crossing) / 3.0);
    if (lane == fast_command_lane) {
        *from = grid_[crossing].time - 2 * cycle + 1;
        *to = grid_[crossing].time - cycle - 2;
    } else {
        *from = grid_[crossing].time - (early ? 2 : 1) * cycle;
        *to = grid_[last].time + 2 * cycle - 1;
    }
    return *to <= seen_until_;
}

// The lane's word checks reach its counters a crossing after the word's last bit at the pins.
int64_t LaneTrack::check_time(const Stimulus& stimulus, int lane, int crossing) const {
    double total = 0.0;
    for (const auto& regime : stimulus.lanes.at(lane).regimes)
        if (!regime.low && regime.first_slot - static_cast<int>(std::floor(regime.total / 12.0)) <= crossing) total = regime.total;
    const int whole = static_cast<int>(std::floor(total / 12.0));
    const int slot = crossing + whole;
    if (slot < 0) return -forever;
    if (slot + 1 >= stimulus.edges()) return forever;
    return stimulus.edge(slot) + std::llround((total - 12.0 * whole + 12.0) * stimulus.period(slot) / 12.0);
}

// PREDICTION

// Counts the lane's failing words per orbit of its own count and finds where it may leave lock:
// by passing LANE_ERROR_LIMIT (the fast-command lane only while RUN is zero), or by missing its
// marker at position 0 in two successive orbits. Least counts take words that fail under every
// regime the lane may be locked on while it is certainly active, most counts every word that may fail.
void LaneTrack::predict(Bench& bench, int lane) {
    auto& stimulus = bench.stimulus;
    losses_[lane].clear();
    counts_[lane].clear();
    const auto& regimes = stimulus.lanes.at(lane).regimes;
    std::set<int> candidates;
    const int last = std::min(stimulus.first_ungenerated_word(lane) - 2, stimulus.edges() - 12);
    if (regimes.size() > 1) {
        const int whole = static_cast<int>(std::floor(regimes[1].total / 12.0));
        for (int crossing = std::max(1, regimes[1].first_slot - whole - 2); crossing <= last; ++crossing) candidates.insert(crossing);
    }
    // A flipped or held word, and the two after it, which may fail by the chain rule.
    for (const auto* words : {&stimulus.flips, &stimulus.held})
        for (auto word = words->lower_bound({lane, INT32_MIN}); word != words->end() && word->first.first == lane; ++word)
            for (int crossing = word->first.second; crossing <= word->first.second + 2; ++crossing)
                if (crossing >= 1 && crossing <= last) candidates.insert(crossing);

    // LANE_ERROR_LIMIT reaches the lanes within a few core cycles of its write.
    const int64_t limit_margin = 10 * std::llround(stimulus.nominal_period());
    auto limits_at = [&](int64_t time) {
        std::set<int> values = {l1mu::default_error_limit};
        for (const auto& write : limits_) {
            if (std::get<0>(write) > time) break;
            if (std::get<1>(write) + limit_margin < time) values.clear();
            values.insert(std::get<2>(write));
        }
        return std::make_pair(*values.begin(), *values.rbegin());
    };

    int orbit = -1;
    int counted[2] = {0, 0};
    std::map<int, std::pair<bool, bool>> missed;   // orbit, missing marker at least and at most
    int64_t resume = -forever;
    for (int crossing : candidates) {
        const int64_t edge = stimulus.edge(crossing);
        if (edge <= resume) continue;
        if (orbit_number(stimulus, crossing) != orbit) {
            orbit = orbit_number(stimulus, crossing);
            counted[0] = counted[1] = 0;
        }
        // A locked lane checks the word as it arrives, so its state then decides whether it counts.
        // The design's levels are taken a crossing either side of that time.
        const int64_t checked = check_time(stimulus, lane, crossing);
        const int64_t spread = probe_ ? std::llround(stimulus.period(crossing)) : 0;
        const LaneState state = this->state(lane, checked - spread, checked + spread);
        if (!state.locked) continue;
        const bool position_zero = stimulus.position(crossing) == 0;

        bool all[3] = {true, true, true};   // frame, parity, word under every reference, certain
        bool any[3] = {false, false, false};
        for (int reference : state.references) {
            bool certain = true;
            const uint16_t word = stimulus.received(lane, crossing, reference, &certain);
            const auto own = l1mu::check_locked_word(word, crossing & 1, position_zero);
            const auto chains = own.failed() || !certain ? std::vector<bool>{false} : chain_values(stimulus, lane, crossing, reference);
            for (bool chained : chains) {
                const auto check = l1mu::check_locked_word(word, crossing & 1, position_zero, chained);
                const bool results[3] = {check.frame_error, l1mu::parity_error(word, position_zero), check.failed()};
                for (int kind = 0; kind < 3; ++kind) {
                    all[kind] = all[kind] && certain && results[kind];
                    any[kind] = any[kind] || !certain || results[kind];
                }
            }
        }
        if (state.references.empty()) all[0] = all[1] = all[2] = false;
        const bool sure = !state.unlocked;
        LaneCounts counts;
        counts.frame[0] = sure && all[0];
        counts.frame[1] = any[0];
        counts.parity[0] = sure && all[1];
        counts.parity[1] = any[1];
        counts.word[0] = sure && all[2];
        counts.word[1] = any[2];
        counts.dropped[0] = counts.word[0];
        counts.dropped[1] = counts.word[1];

        // The timing unit drops a failing command word only from an active lane.
        if (probe_ && lane == fast_command_lane) {
            const LaneState decoded = at_crossing(stimulus, lane, crossing);
            counts.dropped[0] = counts.dropped[0] && !decoded.inactive;
            counts.dropped[1] = counts.dropped[1] && decoded.active;
        }
        counted[0] += counts.word[0];
        counted[1] += counts.word[1];
        if (position_zero) missed[orbit] = {sure && all[1], any[1]};

        // Leaving lock
        const auto limit = limits_at(edge);
        bool trip_possible = counted[1] > limit.first;
        bool trip_certain = counted[0] > limit.second;
        if (lane == fast_command_lane && trip_possible) {
            // While RUN is one the fast-command lane raises CORE_STATUS bit 4 and stays locked.
            const auto runs = bench.runs_at(crossing);
            if (!runs.count(0)) trip_possible = trip_certain = false;
            else if (runs.count(1)) trip_certain = false;
        }
        const auto before = missed.find(orbit - 1);
        const bool loss_possible = position_zero && any[1] && before != missed.end() && before->second.second;
        const bool loss_certain = position_zero && sure && all[1] && before != missed.end() && before->second.first;
        if (trip_possible || loss_possible) {
            const bool certain = trip_certain || loss_certain;
            counts.trip[0] = trip_certain;
            counts.trip[1] = trip_possible;
            counts.loss[0] = certain;
            counts.loss[1] = 1;
            losses_[lane].push_back({crossing, certain, trip_possible});
            const int64_t window_start = checked + 1;
            const int64_t settled = checked + trip_margin * std::llround(stimulus.nominal_period());
            const int64_t window_end = probe_ ? return_after(lane, window_start, settled) : active_read_after(lane, settled);
            if (!bench.test_case.integer("corrupt_windows", 0)) windows_[lane].push_back({window_start, window_end, certain});
            resume = window_end;
            counted[0] = counted[1] = 0;
            missed.clear();
        }
        if (counts.word[1] || counts.loss[1] || counts.parity[1] || counts.frame[1]) counts_[lane][crossing] = counts;
    }
}

void LaneTrack::update(Bench& bench) {
    if (!dirty_ && updated_edges_ == bench.stimulus.edges()) return;
    dirty_ = false;
    updated_edges_ = bench.stimulus.edges();
    std::stable_sort(reads_.begin(), reads_.end(), [](const Read& a, const Read& b) { return a.start < b.start; });
    const auto& stimulus = bench.stimulus;
    const int64_t period = std::llround(stimulus.nominal_period());
    read_delay_ = bench.neighbor_read_delay > 0 ? bench.neighbor_read_delay : 7;
    for (int lane = 0; lane < receive_lanes; ++lane) {
        if (probe_) build_observed(bench, lane);

        // CAUSES
        // A resync holds every lane with a deskew buffer out of service until its next BC0 after the
        // counter is set, up to two orbits, and a lane read active after the resync has come back.
        // After a core reset, a relock, a lane register write or a started lane, the lane may lock
        // at any time up to the host's next reading of it active. Where the design is followed, the
        // design's own return to active ends these windows in place of the host's reads.
        std::vector<Window> causes;
        const int64_t settle = trip_margin * period;
        const int64_t resync_limit = (2LL * stimulus.orbit + 200) * period;
        if (lane != fast_command_lane)
            for (int64_t resync : bench.resync_times) {
                int64_t back = probe_ ? return_after(lane, resync - 20 * period, resync + 200 * period)
                                      : active_read_after(lane, resync + 10 * period);
                // A lane still out from an earlier loss may return just before the resync takes it
                // out, as a short orbit lets it at the BC0 before. The window ends after that loss.
                while (probe_ && back < resync + 200 * period) {
                    const int64_t again = inactive_after(lane, back);
                    if (again > resync + 200 * period) break;
                    back = active_after(lane, again);
                }
                causes.push_back({resync - 20 * period, std::min<int64_t>(resync + resync_limit, back), false});
            }
        // The lanes take a core reset at the first core clock edge while it is asserted, which a
        // stopped crossing clock may hold off until shortly before the release.
        for (int64_t reset : core_resets) {
            auto release = std::upper_bound(core_releases.begin(), core_releases.end(), reset);
            const int64_t limit = release == core_releases.end() ? forever : *release + settle;
            causes.push_back({reset, probe_ ? return_after(lane, reset, limit) : active_read_after(lane, reset), true});
        }
        for (const auto& cause : lane_causes_[lane]) {
            int64_t end = cause.relocks ? active_read_after(lane, cause.end) : read_after(cause.end);
            if (probe_) end = cause.relocks ? return_after(lane, cause.start, cause.end + settle) : cause.end + settle;
            causes.push_back({cause.start, end, cause.relocks});
        }
        if (probe_) causes.push_back({-forever, active_after(lane, -forever), true});
        windows_[lane] = causes;
        losses_[lane].clear();
        counts_[lane].clear();
        build(bench, lane);
        if (!may_fail(bench, lane)) continue;

        // The losses place windows that change the states the prediction reads, so it runs until
        // it finds the losses whose windows it ran with.
        std::vector<Loss> previous;
        bool settled = false;
        for (int round = 0; round < 6 && !settled; ++round) {
            windows_[lane] = causes;
            predict(bench, lane);
            settled = round > 0 && losses_[lane] == previous;
            previous = losses_[lane];
            if (!settled) build(bench, lane);
        }
    }
    unexplained_ = std::accumulate(unexplained_lanes_.begin(), unexplained_lanes_.end(), 0L);
}

// CHECKS

// A register read takes LANE_ACTIVE in one core cycle between the host's request and its reply,
// so the value must be one that the design held in that span.
void LaneTrack::check_read(Bench& bench, int64_t start, int64_t end, uint32_t value) {
    if (!probe_) return;
    if (planted_read_ >= 0) value ^= 1u << planted_read_;
    auto at = std::upper_bound(levels_.begin(), levels_.end(), start,
                               [](int64_t time, const Level& level) { return time < level.time; });
    std::set<uint32_t> held = {at == levels_.begin() ? 0u : std::prev(at)->active};
    for (; at != levels_.end() && at->time <= end; ++at) held.insert(at->active);
    if (held.count(value)) return;
    char text[200];
    std::snprintf(text, sizeof text, "LANE_ACTIVE read 0x%08x between %lld and %lld ns, while the design held 0x%08x", value,
                  static_cast<long long>(start / 1000), static_cast<long long>(end / 1000), *held.begin());
    bench.fail("lane_active", text);
}

// Every change of a lane's LANE_ACTIVE in the design must lie inside a window of a known cause. A
// loss of lock at the check of the lane's BC0 word that the bench did not predict is taken as the
// lag mismatch rule, which the bench does not predict, and it is counted and named.
void LaneTrack::check_changes(Bench& bench) {
    if (!probe_) return;
    update(bench);
    const auto& stimulus = bench.stimulus;
    const int64_t period = std::llround(stimulus.nominal_period());
    const int64_t margin = change_margin * period;
    long changes = 0, lag_losses = 0;
    for (int lane = 0; lane < receive_lanes; ++lane) {
        const auto& segments = observed_[lane];
        int64_t excused_until = -forever;
        int64_t lock_lost = -forever;
        for (size_t index = 1; index < segments.size(); ++index) {
            const Segment& segment = segments[index];
            if (!segment.locked && segments[index - 1].locked) lock_lost = segment.start;
            if (segment.active == segments[index - 1].active) continue;
            const int64_t time = segment.start;
            ++changes;
            bool inside = time <= excused_until;
            for (const auto& window : windows_[lane])
                inside = inside || (time >= window.start - margin && time <= window.end + margin);
            if (inside) continue;

            const int crossing = stimulus.crossing_at(time);
            int marker = -1;
            for (int word = std::max(0, crossing - 20); word <= crossing + 2 && word + 1 < stimulus.edges(); ++word) {
                const int64_t checked = check_time(stimulus, lane, word);
                if (stimulus.position(word) == 0 && lock_lost >= checked - period && lock_lost <= checked + lag_check_crossings * period)
                    marker = word;
            }
            if (!segment.active && lock_lost >= time - period && marker >= 0) {
                ++lag_losses;
                excused_until = active_after(lane, time);
                bench.note("lane " + std::to_string(lane) + " left lock at the check of its BC0 word of crossing " + std::to_string(marker) +
                           " with no predicted cause, taken as the lag mismatch rule");
                continue;
            }
            char text[200];
            std::snprintf(text, sizeof text, "lane %d turned %s at %lld ns, crossing %d, outside every window of a known cause", lane,
                          segment.active ? "active" : "inactive", static_cast<long long>(time / 1000), crossing);
            bench.fail("lane_active", text);
        }
    }
    bench.note("LANE_ACTIVE followed in the design: " + std::to_string(changes) + " lane changes, " + std::to_string(lag_losses) +
               " of them losses by the lag mismatch rule");

    // Lock time after each relock request
    for (int lane = 0; lane < receive_lanes; ++lane)
        for (const Window& cause : lane_causes_[lane]) {
            if (!cause.relocks) continue;
            int64_t left = -1, locked = -1, active = -1;
            for (const Level& level : levels_) {
                if (level.time < cause.start) continue;
                if (left < 0) {
                    if (!(level.locked >> lane & 1)) left = level.time;
                    continue;
                }
                if (locked < 0 && (level.locked >> lane & 1)) locked = level.time;
                if (active < 0 && (level.active >> lane & 1)) active = level.time;
                if (locked >= 0 && active >= 0) break;
            }
            char text[240];
            if (left < 0 || locked < 0 || active < 0) {
                std::snprintf(text, sizeof text, "lane %d: relock requested at crossing %d, not locked and active again by the end", lane,
                              stimulus.crossing_at(cause.start));
            } else {
                std::snprintf(text, sizeof text,
                              "lane %d: relock requested at crossing %d, lock left %.2f us later, LANE_LOCKED %.2f us and LANE_ACTIVE %.2f us "
                              "(%d crossings) after the request",
                              lane, stimulus.crossing_at(cause.start), (left - cause.start) * 1e-6, (locked - cause.start) * 1e-6,
                              (active - cause.start) * 1e-6, stimulus.crossing_at(active) - stimulus.crossing_at(cause.start));
            }
            bench.note(text);
        }
}

// QUERIES

LaneWords LaneTrack::words(Bench& bench, int lane, int crossing, bool early) {
    auto& stimulus = bench.stimulus;
    LaneWords result;
    const LaneState state = at_crossing(stimulus, lane, crossing, early);
    std::set<uint16_t> payloads;
    if (state.inactive || (state.active && state.references.empty())) payloads.insert(0);
    if (state.active)
        for (int reference : state.references) {
            bool certain = true;
            const uint16_t word = stimulus.received(lane, crossing, reference, &certain);
            const bool frame = crossing & 1, marker = stimulus.position(crossing) == 0;
            const auto own = l1mu::check_locked_word(word, frame, marker);
            const auto chains = own.failed() ? std::vector<bool>{false} : chain_values(stimulus, lane, crossing, reference);
            for (bool chained : chains) payloads.insert(l1mu::delivered_payload(word, l1mu::check_locked_word(word, frame, marker, chained)));
            result.unknown = result.unknown || !certain;
        }
    result.payloads.assign(payloads.begin(), payloads.end());
    return result;
}

// Every combination of the payloads that the lanes may deliver, the first one taking each lane's
// first choice. Too many combinations leave the crossing unknown.
std::vector<std::vector<uint16_t>> LaneTrack::inputs(Bench& bench, int crossing, bool* unknown) {
    update(bench);
    std::vector<std::vector<uint16_t>> options(1, std::vector<uint16_t>(receive_lanes, 0));
    *unknown = false;
    for (int lane = 0; lane < receive_lanes; ++lane) {
        const LaneWords lane_words = words(bench, lane, crossing);
        *unknown = *unknown || lane_words.unknown;
        for (auto& option : options) option[lane] = lane_words.payloads.front();
        const size_t count = options.size();
        for (size_t choice = 1; choice < lane_words.payloads.size(); ++choice)
            for (size_t index = 0; index < count; ++index) {
                if (options.size() >= option_limit) {
                    *unknown = true;
                    options.resize(1);
                    return options;
                }
                options.push_back(options[index]);
                options.back()[lane] = lane_words.payloads[choice];
            }
    }
    return options;
}

// The border words are a selection of our own pads, so each front-end lane contributes its own
// bits, and the words possible are every combination of the contributions that its early tap may
// deliver. A lane that changes state at its early tap gives either whole word, never a mix.
std::vector<std::array<uint16_t, 5>> LaneTrack::border_words(Bench& bench, int crossing, bool* unknown) {
    update(bench);
    using Border = std::array<uint16_t, 5>;
    std::vector<Border> options(1, Border{});
    *unknown = false;
    for (int lane = 0; lane < front_end_lanes; ++lane) {
        const LaneWords lane_words = words(bench, lane, crossing, true);
        *unknown = *unknown || lane_words.unknown;
        std::set<Border> contributions;
        for (uint16_t payload : lane_words.payloads) {
            l1mu::CrossingInput input;
            input.rx_payload[lane] = payload;
            contributions.insert(l1mu::pack_neighbor_output(l1mu::unpack_front_end(input)));
        }
        std::vector<Border> next;
        for (const auto& option : options)
            for (const auto& contribution : contributions) {
                Border combined = option;
                for (size_t word = 0; word < combined.size(); ++word) combined[word] |= contribution[word];
                next.push_back(combined);
            }
        if (next.size() > option_limit) {
            *unknown = true;
            return options;
        }
        options.swap(next);
    }
    std::sort(options.begin(), options.end());
    options.erase(std::unique(options.begin(), options.end()), options.end());
    return options;
}

// LANE_ACTIVE values possible at a crossing, none when more than ten lanes may be either.
std::set<uint32_t> LaneTrack::masks(const Stimulus& stimulus, int crossing) const {
    uint32_t base = 0;
    std::vector<int> either;
    for (int lane = 0; lane < receive_lanes; ++lane) {
        const LaneState state = at_crossing(stimulus, lane, crossing);
        if (state.active && state.inactive) either.push_back(lane);
        else if (state.active) base |= 1u << lane;
    }
    std::set<uint32_t> result;
    if (either.size() > 10) return result;
    for (uint32_t combination = 0; combination < (1u << either.size()); ++combination) {
        uint32_t mask = base;
        for (size_t bit = 0; bit < either.size(); ++bit)
            if ((combination >> bit) & 1) mask |= 1u << either[bit];
        result.insert(mask);
    }
    return result;
}

std::set<uint16_t> LaneTrack::commands(Bench& bench, int crossing) {
    update(bench);
    const auto lane_words = words(bench, fast_command_lane, crossing);
    return std::set<uint16_t>(lane_words.payloads.begin(), lane_words.payloads.end());
}

// Counts of the words checked between a counter clear and a read: at least those checked after
// the clear's reply and before the read's request, at most those from the clear's request to the
// read's reply, each widened by eight crossings of lane pipeline.
void LaneTrack::count(Bench& bench, int lane, int64_t clear_start, int64_t clear_end, int64_t read_start, int64_t read_end,
                      LaneCounts* minimum, LaneCounts* maximum) {
    update(bench);
    *minimum = LaneCounts();
    *maximum = LaneCounts();
    for (const auto& entry : counts_[lane]) {
        const int64_t time = check_time(bench.stimulus, lane, entry.first);
        const LaneCounts& counts = entry.second;
        const bool least = time > clear_end + counter_margin_ps && time < read_start - counter_margin_ps;
        const bool most = time > clear_start - counter_margin_ps && time < read_end;
        const int* fields[6] = {counts.frame, counts.parity, counts.word, counts.trip, counts.loss, counts.dropped};
        int* low[6] = {minimum->frame, minimum->parity, minimum->word, minimum->trip, minimum->loss, minimum->dropped};
        int* high[6] = {maximum->frame, maximum->parity, maximum->word, maximum->trip, maximum->loss, maximum->dropped};
        for (int field = 0; field < 6; ++field) {
            if (least) low[field][0] += fields[field][0];
            if (most) high[field][0] += fields[field][1];
        }
    }
}

// COMMAND_ERRORS counts at every grid crossing's command read, from its last clear.
void LaneTrack::command_errors(Bench& bench, int64_t from_start, int64_t from_end, int64_t read_start, int64_t read_end,
                               long* dropped, long* inactive) {
    update(bench);
    auto& stimulus = bench.stimulus;
    LaneCounts minimum, maximum;
    count(bench, fast_command_lane, from_start, from_end, read_start, read_end, &minimum, &maximum);
    dropped[0] = minimum.dropped[0];
    dropped[1] = maximum.dropped[0];
    inactive[0] = inactive[1] = 0;
    const int first = std::max(0, stimulus.crossing_at(from_start) - 10);
    const int last = std::min(stimulus.crossing_at(read_end) + 1, stimulus.edges() - 12);
    for (int crossing = first; crossing <= last; ++crossing) {
        const int64_t time = check_time(stimulus, fast_command_lane, crossing);
        const LaneState state = at_crossing(stimulus, fast_command_lane, crossing);
        if (!state.active && time > from_end + counter_margin_ps && time < read_start - counter_margin_ps) ++inactive[0];
        if (state.inactive && time > from_start - counter_margin_ps && time < read_end) ++inactive[1];
    }
    for (int side = 0; side < 2; ++side) {
        dropped[side] = std::min(dropped[side], 0xFFFFL);
        inactive[side] = std::min(inactive[side], 0xFFFFL);
    }
}

// A dropped command word or a crossing with the fast-command lane inactive sets a pending flag that
// the next queued accept takes. Events after the accept sent just before this one set its flag for
// certain, and with none since the previous record's accept it is clear. The first record checked
// looks back to the last clear. A counter clear or a core reset clears what came before it.
std::set<int> LaneTrack::commands_lost(Bench& bench, int previous_record, int previous_accept, int accept) {
    update(bench);
    auto& stimulus = bench.stimulus;
    if (accept <= 0 || accept + 12 >= stimulus.edges()) return {0, 1};
    const int64_t until = stimulus.edge(accept);
    int64_t possible_from = previous_record >= 0 ? stimulus.edge(previous_record) : -forever;
    int64_t certain_from = previous_accept >= 0 ? stimulus.edge(previous_accept) : forever;
    for (const auto& clear : clears)
        if (clear.first < until) {
            possible_from = std::max(possible_from, clear.first - counter_margin_ps);
            certain_from = std::max(certain_from, clear.second + counter_margin_ps);
        }
    for (int64_t reset : core_resets)
        if (reset < until) {
            possible_from = std::max(possible_from, reset);
            certain_from = std::max(certain_from, reset);
        }
    if (possible_from == -forever) return {0, 1};

    bool certain = false, possible = false;
    for (int crossing = std::max(1, stimulus.crossing_at(possible_from) + 1); crossing < accept; ++crossing) {
        const int64_t time = stimulus.edge(crossing);
        const LaneState state = at_crossing(stimulus, fast_command_lane, crossing);
        const auto found = counts_[fast_command_lane].find(crossing);
        const bool dropped_least = found != counts_[fast_command_lane].end() && found->second.dropped[0];
        const bool dropped_most = found != counts_[fast_command_lane].end() && found->second.dropped[1];
        possible = possible || state.inactive || dropped_most;
        certain = certain || (time > certain_from && (!state.active || dropped_least));
    }
    if (certain) return {1};
    if (possible) return {0, 1};
    return {0};
}

}  // namespace bench
