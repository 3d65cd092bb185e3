#include <cstdio>
#include <map>
#include <sstream>
#include <stdexcept>

#include "bench.hpp"

using bench::current;

namespace {

// Codes shared with the ACTIONS list of tb_top.sv.
const std::vector<std::string> actions = {
    "",          "flip",       "flip_bc0",  "shift",          "stop",           "start",
    "phase",     "resync",     "relock",    "soft_reset",     "run",            "write",
    "expect",    "restart",    "calibrate", "compare",        "table_write",    "expect_counter",
    "clear_counters", "expect_read_slots", "expect_arrival_step", "expect_locked", "expect_active",
    "wait_active", "host_resync", "expect_table", "expect_same_alignment", "event_counter_reset",
    "expect_accepts", "clock_stop", "expect_refused"};

const std::map<std::string, uint32_t> registers = {
    {"BOARD_ID", 0x000000},      {"SOFT_RESET", 0x000003},     {"CLOCK_STATUS", 0x000004},
    {"SCRATCH", 0x000008},       {"CORE_CONTROL", 0x010000},   {"CORE_STATUS", 0x010001},
    {"ORBIT_LENGTH", 0x010002},  {"OUTPUT_DELAY", 0x010003},   {"NEIGHBOR_READ_DELAY", 0x010004},
    {"LANE_MASK", 0x010005},     {"LANE_LOCKED", 0x010006},    {"LANE_ACTIVE", 0x010007},
    {"CROSSING_COUNTER", 0x010008}, {"ACCEPT_COUNT", 0x010009}, {"EYE_DWELL", 0x01000A},
    {"LANE_CONTROL", 0x010100},  {"LANE_STATUS", 0x010101},    {"FRAME_ERRORS", 0x010102},
    {"PARITY_ERRORS", 0x010103}, {"LOCK_LOSSES", 0x010104},    {"MARGIN_ERRORS", 0x010105}};

const bench::Event& event(int index) {
    return current->test_case.events.at(index);
}

void report(const std::exception& error) {
    if (current) current->fail("bench", error.what());
    else std::printf("bench: FAIL bench: %s\n", error.what());
    std::fflush(stdout);
}

}  // namespace

extern "C" {

// SET-UP

int bench_open(const char* case_path, const char* mode, const char* overrides) {
    try {
        current = std::make_unique<bench::Bench>(case_path, mode, overrides);
        for (const auto& item : current->test_case.events) {
            bool known = false;
            for (const auto& name : actions) known = known || name == item.action;
            if (!known) throw std::runtime_error("line " + std::to_string(item.line) + ": unknown action " + item.action);
        }
        return 0;
    } catch (const std::exception& error) {
        std::printf("bench: FAIL bench: %s\n", error.what());
        std::printf("RESULT %s FAIL fired=bench\n", case_path);
        std::fflush(stdout);
        return -1;
    }
}

int bench_integer(const char* key, int fallback) {
    try {
        return static_cast<int>(current->test_case.integer(key, fallback));
    } catch (const std::exception& error) {
        report(error);
        return fallback;
    }
}

double bench_real(const char* key, double fallback) {
    try {
        return current->test_case.real(key, fallback);
    } catch (const std::exception& error) {
        report(error);
        return fallback;
    }
}

int bench_orbit() { return current->stimulus.orbit; }
int bench_run_crossings() { return current->run_crossings; }

// Lanes named in a lane event are left out of the clean-lane counter check.
int bench_lane_disturbed(int lane) try {
    for (const auto& item : current->test_case.events) {
        if (item.arguments.empty() || item.action == "expect_counter" || item.action == "expect_locked" ||
            item.action == "expect_active" || item.action == "wait_active" || item.action == "expect_arrival_step")
            continue;
        const bool lane_action = item.action == "flip" || item.action == "flip_bc0" || item.action == "shift" ||
                                 item.action == "stop" || item.action == "start" || item.action == "phase" ||
                                 item.action == "relock";
        if (lane_action && std::stoi(item.arguments[0]) == lane) return 1;
    }
    return current->stimulus.lanes.at(lane).stopped ? 1 : 0;
} catch (const std::exception& error) {
    report(error);
    return 0;
}

int bench_lane_stopped(int lane) { return current->stimulus.lanes.at(lane).stopped ? 1 : 0; }

// STIMULUS

long long bench_next_time() { return current->stimulus.next_time(); }

int bench_apply(long long now) { return static_cast<int>(current->stimulus.apply(now)); }

int bench_crossing(long long now) { return current->stimulus.crossing_at(now); }

void bench_lane_action(int code, int lane, double value) try {
    auto& stimulus = current->stimulus;
    auto& driver = stimulus.lanes.at(lane);
    const std::string& name = actions.at(code);
    const int next = stimulus.first_ungenerated_word(lane) + 1;
    if (name == "flip") {
        stimulus.flips[{lane, next}] ^= static_cast<uint16_t>(value);
    } else if (name == "flip_bc0") {
        int crossing = next;
        while (stimulus.position(crossing) != 0) ++crossing;
        stimulus.flips[{lane, crossing}] ^= static_cast<uint16_t>(value);
        current->note("lane " + std::to_string(lane) + ": BC0 word of crossing " + std::to_string(crossing) + " flipped");
    } else if (name == "shift") {
        driver.shift += static_cast<int>(value);
    } else if (name == "stop") {
        driver.stopped = true;
    } else if (name == "start") {
        driver.stopped = false;
    } else if (name == "phase") {
        driver.skew_ui += value;
    }
} catch (const std::exception& error) {
    report(error);
}

int bench_fast_command(int bits) {
    auto& stimulus = current->stimulus;
    const int crossing = stimulus.first_ungenerated_word(bench::fast_command_lane) + 2;
    stimulus.fast_commands[crossing] |= static_cast<uint16_t>(bits);
    if (bits & l1mu::command_event_counter_reset) stimulus.accept_reset = crossing;
    return crossing;
}

// Accepts since the last EVENT_COUNTER_RESET whose fast-command word ended a crossing before the
// read started are certain, and those that ended before the read finished may be counted.
void bench_accepts(long long start, long long end, int* minimum, int* maximum) {
    auto& stimulus = current->stimulus;
    *minimum = 0;
    *maximum = 0;
    const int last = std::min(stimulus.crossing_at(end), static_cast<int>(stimulus.fast_command_end.size()) - 1);
    for (int crossing = std::max(0, stimulus.accept_reset); crossing <= last; ++crossing) {
        if (!stimulus.accepts(crossing)) continue;
        const int64_t arrival = stimulus.fast_command_end[crossing];
        if (arrival && arrival < start - 25000) ++*minimum;
        if (arrival && arrival < end) ++*maximum;
    }
}

void bench_clock_stop(int crossings) {
    auto& stimulus = current->stimulus;
    stimulus.silent_from = stimulus.edges() + 1;
    stimulus.silent_until = stimulus.silent_from + crossings;
}

// RECEIVERS

void bench_output(long long now, int pins) { current->receiver.change(now, static_cast<uint32_t>(pins)); }

// EVENTS

int bench_event_count() { return static_cast<int>(current->test_case.events.size()); }

int bench_event_crossing(int index) {
    return event(index).orbits * current->stimulus.orbit + event(index).crossings;
}

int bench_event_action(int index) {
    for (size_t code = 0; code < actions.size(); ++code)
        if (actions[code] == event(index).action) return static_cast<int>(code);
    return 0;
}

int bench_event_line(int index) { return event(index).line; }

int bench_event_arguments(int index) { return static_cast<int>(event(index).arguments.size()); }

// Register names, per-lane register names and the busiest momentum entries are accepted as numbers.
long long bench_event_argument(int index, int position) {
    try {
        const std::string& text = event(index).arguments.at(position);
        auto named = registers.find(text);
        if (named != registers.end()) return named->second;
        if (text.rfind("busiest", 0) == 0) return current->busiest_entries.at(std::stoi(text.substr(7)));
        return std::stoll(text, nullptr, 0);
    } catch (const std::exception& error) {
        report(error);
        return 0;
    }
}

double bench_event_real(int index, int position) {
    try {
        return std::stod(event(index).arguments.at(position));
    } catch (const std::exception& error) {
        report(error);
        return 0.0;
    }
}

// HOST

int bench_table_count() { return static_cast<int>(current->table_load.size()); }
int bench_table_address(int index) { return static_cast<int>(current->table_load.at(index).first); }
int bench_table_data(int index) { return static_cast<int>(current->table_load.at(index).second); }

int bench_table_read(int address) try {
    const auto& tables = current->table_versions.back();
    const uint32_t window_offset = static_cast<uint32_t>(address) - l1mu::window_low_address;
    if (window_offset < 2 * l1mu::seed_count) {
        const uint64_t entry = tables.window.at(window_offset / 2);
        return static_cast<int>(window_offset % 2 ? entry >> 32 : entry & 0xFFFFFFFFu);
    }
    const uint32_t offset = static_cast<uint32_t>(address) - l1mu::momentum_base_address;
    return tables.momentum.at(offset / l1mu::momentum_slice_stride).at(offset % l1mu::momentum_slice_stride);
} catch (const std::exception& error) {
    report(error);
    return 0;
}

// A WINDOW_LOW write is only staged, so it is replayed together with the WINDOW_HIGH that commits it.
void bench_table_write(int address, int data, long long start, long long end) try {
    static std::string staged;
    std::ostringstream line;
    line << std::hex << "W " << address << " " << data << "\n";
    const uint32_t offset = static_cast<uint32_t>(address) - l1mu::window_low_address;
    if (offset < 2 * l1mu::seed_count && offset % 2 == 0) {
        staged += line.str();
        return;
    }
    std::istringstream in(staged + line.str());
    staged.clear();
    l1mu::Tables tables = current->table_versions.back();
    tables.apply_load_file(in);
    current->table_versions.push_back(tables);
    current->table_version.observe(start, end, current->table_versions.size() - 1);
} catch (const std::exception& error) {
    report(error);
}

// Kind 0 is LANE_ACTIVE as read, kind 1 the RUN bit as written.
void bench_observe(int kind, long long start, long long end, long long value) {
    if (kind == 0) current->active_lanes.observe(start, end, static_cast<uint64_t>(value));
    else current->run.observe(start, end, static_cast<uint64_t>(value));
}

void bench_compare(int on, long long now) try {
    auto& state = *current;
    if (on && state.compare_from < 0) state.compare_from = now;
    if (!on && state.compare_from >= 0) {
        const int crossing = state.stimulus.crossing_at(now) - 17;
        if (crossing > 0 && state.stimulus.edge(crossing) > state.compare_from)
            state.compare_spans.emplace_back(state.compare_from, state.stimulus.edge(crossing));
        state.compare_from = -1;
    }
} catch (const std::exception& error) {
    report(error);
}

void bench_set_read_slot(int slot) { current->read_slot = slot; }
void bench_set_neighbor_read_delay(int crossings) { current->neighbor_read_delay = crossings; }
void bench_run_started(int crossing) { current->run_start = crossing; }

void bench_fail(const char* check, const char* message) { current->fail(check, message); }
void bench_note(const char* message) { current->note(message); }

int bench_finish(long long now) {
    const int fired = current->finish(now);
    current.reset();
    return fired;
}

}  // extern "C"
