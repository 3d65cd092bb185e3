#include <algorithm>
#include <climits>
#include <cmath>
#include <cstdio>
#include <map>
#include <set>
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
    "expect_accepts", "clock_stop", "expect_refused", "phy_stop", "scenario", "traffic", "host_port",
    "spy_readback", "flip_span", "expect_cleared", "accept_burst", "wait_readout", "read_block",
    "phy_fault",
    "first_cycle", "phase_scan", "wait_value", "core_down", "receive_delay", "markers"};

// Lane word-check events take codes 60 to 79 of the ACTIONS list.
const std::vector<std::string> lane_actions = {
    "drift", "expect_lane_errors", "expect_command_errors", "flip_accepts", "quiet", "toggle"};
constexpr int lane_action_base = 60;

const std::string& action_name(int code) {
    if (code >= lane_action_base && code < lane_action_base + static_cast<int>(lane_actions.size()))
        return lane_actions[code - lane_action_base];
    return actions.at(code);
}

const std::map<std::string, uint32_t> registers = {
    {"BOARD_ID", 0x000000},      {"SOFT_RESET", 0x000003},     {"CLOCK_STATUS", 0x000004},
    {"SCRATCH", 0x000008},       {"CORE_CONTROL", 0x010000},   {"CORE_STATUS", 0x010001},
    {"ORBIT_LENGTH", 0x010002},  {"OUTPUT_DELAY", 0x010003},   {"NEIGHBOR_READ_DELAY", 0x010004},
    {"LANE_MASK", 0x010005},     {"LANE_LOCKED", 0x010006},    {"LANE_ACTIVE", 0x010007},
    {"CROSSING_COUNTER", 0x010008}, {"ACCEPT_COUNT", 0x010009}, {"EYE_DWELL", 0x01000A},
    {"LANE_CONTROL", 0x010100},  {"LANE_STATUS", 0x010101},    {"FRAME_ERRORS", 0x010102},
    {"PARITY_ERRORS", 0x010103}, {"LOCK_LOSSES", 0x010104},    {"MARGIN_ERRORS", 0x010105},
    {"READOUT_CONTROL", 0x000010}, {"READOUT_DATAGRAMS", 0x000015}, {"PORT_CONTROL", 0x000020},
    {"PORT_STATUS", 0x000024},   {"FRAMES_RECEIVED", 0x000025}, {"FRAMES_DROPPED", 0x000026},
    {"ACCEPT_LATENCY", 0x012000}, {"DROPPED_RECORDS", 0x012001}, {"RECORDS_WRITTEN", 0x012002},
    {"SPY_CONTROL", 0x012010},   {"SPY_STATUS", 0x012011},     {"SPY_STOP_DELAY", 0x012012},
    {"SPY_MATCH", 0x012013},     {"SPY_ROW", 0x014000},        {"A", 0},                 {"B", 1},
    {"CLOCK_CONTROL", 0x000006}, {"REFERENCE_PHASE", 0x000007}, {"PORT_RECEIVE_DELAY", 0x00002A},
    {"BURSTS_UNFRAMED", 0x00002B}, {"SEARCH_CONTROL", 0x01000B}, {"LANE_ERROR_LIMIT", 0x01000D},
    {"COMMAND_ERRORS", 0x01000E}, {"WORD_ERRORS", 0x010107}};

const bench::Event& event(int index) {
    return current->test_case.events.at(index);
}

void note_flip(int lane, int crossing, int mask) {
    std::ostringstream text;
    text << "lane " << lane << ": word of crossing " << crossing << " at orbit position "
         << current->stimulus.position(crossing) << " flipped by 0x" << std::hex << (mask & 0xFFF);
    current->note(text.str());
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
            for (const auto& name : lane_actions) known = known || name == item.action;
            known = known || bench::procedure_action(item.action) != 0;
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
                                 item.action == "relock" || item.action == "flip_span" || item.action == "drift";
        if (lane_action && std::stoi(item.arguments[0]) == lane) return 1;
        if (item.action == "flip_accepts" && lane == bench::fast_command_lane) return 1;
    }
    return current->stimulus.lanes.at(lane).stopped ? 1 : 0;
} catch (const std::exception& error) {
    report(error);
    return 0;
}

int bench_lane_stopped(int lane) { return current->stimulus.lanes.at(lane).stopped ? 1 : 0; }

// STIMULUS

// The driver loops and monitors may run once more in the time step in which the bench finished.
long long bench_next_time() { return current ? current->stimulus.next_time() : INT64_MAX / 2; }

int bench_apply(long long now) { return current ? static_cast<int>(current->stimulus.apply(now)) : 0; }

int bench_crossing(long long now) { return current->stimulus.crossing_at(now); }

void bench_lane_action(int code, int lane, double value) try {
    auto& stimulus = current->stimulus;
    auto& driver = stimulus.lanes.at(lane);
    const std::string& name = action_name(code);
    const int next = stimulus.first_ungenerated_word(lane) + 1;
    if (name == "flip") {
        stimulus.flips[{lane, next}] ^= static_cast<uint16_t>(value);
        note_flip(lane, next, static_cast<int>(value));
    } else if (name == "shift") {
        driver.shift += static_cast<int>(value);
    } else if (name == "stop") {
        driver.stopped = true;
    } else if (name == "start") {
        driver.stopped = false;
        const int64_t now = stimulus.edge(stimulus.edges() - 1);
        current->lanes.relock(lane, now, now);
    } else if (name == "phase" || name == "drift") {
        driver.skew_ui += value;
    } else if (name == "toggle") {
        const int bit = static_cast<int>(value);
        if (lane >= bench::front_end_lanes || bit < 0 || bit > 9)
            throw std::runtime_error("toggle needs a front-end lane and a payload bit 0 to 9");
        stimulus.toggles[{lane, bit}] = next;
        std::ostringstream text;
        text << "lane " << lane << ": payload bit " << bit << " follows the crossing's parity from crossing " << next
             << " at orbit position " << stimulus.position(next);
        current->note(text.str());
    }
} catch (const std::exception& error) {
    report(error);
}

void bench_lane_hold(int lane, int level, int words) try {
    if (words <= 0) throw std::runtime_error("a lane hold needs a number of words");
    auto& driver = current->stimulus.lanes.at(lane);
    driver.hold_level = level;
    driver.hold_words = words;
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

// The command goes into the word of the first crossing not yet built at that orbit position.
int bench_fast_command_at(int bits, int position) try {
    auto& stimulus = current->stimulus;
    if (position < 0 || position >= stimulus.orbit) throw std::runtime_error("orbit position " + std::to_string(position) + " outside the orbit");
    int crossing = stimulus.first_ungenerated_word(bench::fast_command_lane) + 2;
    while (stimulus.position(crossing) != position) ++crossing;
    stimulus.fast_commands[crossing] |= static_cast<uint16_t>(bits);
    if (bits & l1mu::command_event_counter_reset) stimulus.accept_reset = crossing;
    return crossing;
} catch (const std::exception& error) {
    report(error);
    return bench_fast_command(bits);
}

// Accepts since the last EVENT_COUNTER_RESET whose fast-command word ended a crossing before the
// read started are certain, and those that ended before the read finished may be counted. An L1A
// counts where the timing unit decodes it, which a failing word or an inactive lane prevents.
void bench_accepts(long long start, long long end, int* minimum, int* maximum) try {
    auto& stimulus = current->stimulus;
    *minimum = 0;
    *maximum = 0;
    const int last = std::min({stimulus.crossing_at(end), static_cast<int>(stimulus.fast_command_end.size()) - 1, stimulus.edges() - 13});
    for (int crossing = std::max(0, stimulus.accept_reset); crossing <= last; ++crossing) {
        const auto commands = current->lanes.commands(*current, crossing);
        const long seen = std::count_if(commands.begin(), commands.end(), [](uint16_t word) { return word & l1mu::command_l1a; });
        if (!seen) continue;
        const int64_t arrival = stimulus.fast_command_end[crossing];
        if (arrival && arrival < start - 25000 && seen == static_cast<long>(commands.size())) ++*minimum;
        if (arrival && arrival < end) ++*maximum;
    }
} catch (const std::exception& error) {
    report(error);
}

void bench_clock_stop(int crossings) {
    auto& stimulus = current->stimulus;
    stimulus.silent_from = stimulus.edges() + 1;
    stimulus.silent_until = stimulus.silent_from + crossings;
}

// The stop comes some crossings later, so that an access started after the event is in flight.
void bench_clock_stop_after(int crossings, int after, long long now) {
    auto& stimulus = current->stimulus;
    stimulus.silent_from = std::max(stimulus.edges() + 1, stimulus.crossing_at(now) + after);
    stimulus.silent_until = stimulus.silent_from + crossings;
}

// RECEIVERS

void bench_output(long long now, int pins) {
    if (current) current->receiver.change(now, static_cast<uint32_t>(pins));
}

// EVENTS

int bench_event_count() { return static_cast<int>(current->test_case.events.size()); }

int bench_event_crossing(int index) {
    return event(index).orbits * current->stimulus.orbit + event(index).crossings;
}

int bench_event_action(int index) {
    if (const int code = bench::procedure_action(event(index).action)) return code;
    for (size_t code = 0; code < actions.size(); ++code)
        if (actions[code] == event(index).action) return static_cast<int>(code);
    for (size_t code = 0; code < lane_actions.size(); ++code)
        if (lane_actions[code] == event(index).action) return lane_action_base + static_cast<int>(code);
    return 0;
}

int bench_event_line(int index) { return event(index).line; }

int bench_event_arguments(int index) { return static_cast<int>(event(index).arguments.size()); }

// Register names, per-lane register names and the busiest momentum entries are accepted as numbers.
long long bench_event_argument(int index, int position) {
    try {
        const std::string& text = event(index).arguments.at(position);
        // A scenario is named by text, which the host reads through bench_event_text.
        if ((event(index).action == "scenario" || event(index).action == "first_cycle") && position == 0) return 0;
        if (event(index).action == "phy_fault") return 0;
        if (event(index).action == "race_search_control" && position == 2) return 0;
        if (event(index).action == "stop" && position == 1) {
            if (text != "high" && text != "low") throw std::runtime_error("a lane hold needs high or low, not " + text);
            return text == "high";
        }
        auto named = registers.find(text);
        if (named != registers.end()) return named->second;
        if (bench::procedure_register(text) >= 0) return bench::procedure_register(text);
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
    if (static_cast<uint32_t>(address) == l1mu::search_control_address)
        return tables.charge_windows ? static_cast<int>(l1mu::search_control_charge_windows) : 0;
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
    current->table_version.write(start, end, current->table_versions.size() - 1);
} catch (const std::exception& error) {
    report(error);
}

// Kind 0 is LANE_ACTIVE as read, kind 1 the RUN bit as written.
void bench_observe(int kind, long long start, long long end, long long value) {
    if (kind == 0) {
        current->lanes.observe(start, end, static_cast<uint32_t>(value));
        current->lanes.check_read(*current, start, end, static_cast<uint32_t>(value));
    } else {
        current->run.write(start, end, static_cast<uint64_t>(value));
    }
}

// RTL runs follow RUN inside the design, so the run gate is checked to the core cycle.
void bench_run_probe() { current->run_probe = true; }
void bench_run_edge(long long now, int value) { if (current) current->run_register.change(now, static_cast<uint64_t>(value)); }

// RTL runs follow every lane's state inside the design.
void bench_lane_probe() { current->lanes.probe(current->test_case); }

void bench_lane_levels(long long now, int active, int locked) {
    if (current) current->lanes.levels(now, static_cast<uint32_t>(active), static_cast<uint32_t>(locked));
}

void bench_grid_crossing(long long now, int crossing, int counter_set, int active) {
    if (current) current->lanes.grid(current->stimulus, now, crossing, counter_set != 0, static_cast<uint32_t>(active));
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

// Output words are checked for their frame bit, BC0 marker and crossing from markers 1 to markers 0.
void bench_markers(int on, long long now) {
    auto& state = *current;
    if (on && state.markers_from < 0) state.markers_from = now;
    if (!on && state.markers_from >= 0) {
        state.marker_spans.emplace_back(state.markers_from, now);
        state.markers_from = -1;
    }
}

// RESYNC PLACEMENT

// RTL runs see every resync in the design, in the core cycle after the command's grid slot 2 or
// after the register's request, with the crossing counter and the grid slot of that cycle.
void bench_resync_seen(long long now, int position, int slot) {
    if (current) current->resyncs_seen.emplace_back(now, position, slot);
}

int bench_resyncs_seen() { return static_cast<int>(current->resyncs_seen.size()); }
long long bench_resync_seen_time(int index) { return std::get<0>(current->resyncs_seen.at(index)); }
int bench_resync_seen_position(int index) { return std::get<1>(current->resyncs_seen.at(index)); }

// Time at which the held frame of a CORE_CONTROL resync write must start so that the resync lands
// in grid slot 1 of the grid crossing at the orbit position: the last resync seen gives the grid's
// phase, and delay, the time from the last held frame's start to its resync, the path. Without a
// delay measured the frame starts at once.
long long bench_resync_release(int position, long long delay, long long now) try {
    auto& state = *current;
    if (delay < 0 || state.resyncs_seen.empty()) return now;
    const auto& last = state.resyncs_seen.back();
    const double period = state.stimulus.nominal_period();
    const double cycle = period / 3.0;
    const int orbit = state.stimulus.orbit;
    const int steps = ((position - std::get<1>(last)) % orbit + orbit) % orbit;
    double target = std::get<0>(last) + (1 - std::get<2>(last)) * cycle + steps * period;
    while (target - delay - cycle / 2 < now + 1000000.0) target += orbit * period;
    return std::llround(target - delay - cycle / 2);
} catch (const std::exception& error) {
    report(error);
    return now;
}

void bench_set_read_slot(int slot) { current->read_slot = slot; }
void bench_set_neighbor_read_delay(int crossings) { current->neighbor_read_delay = crossings; }
// Planted faults of the Ethernet checks are armed when RUN is set.
void bench_run_started(int crossing) try {
    auto& state = *current;
    state.run_start = crossing;
    state.run_start_time = state.stimulus.edge(std::max(0, crossing));
    if (state.test_case.text("momentum_load", "used") == "used" &&
        (crossing < state.loaded_from || crossing > state.loaded_from + 2 * state.loaded_margin))
        state.fail("statistics", "RUN set at crossing " + std::to_string(crossing) + ", but the momentum words loaded are those of crossings " +
                                     std::to_string(state.loaded_from) + " to " + std::to_string(state.loaded_until));
    const int readout_port = state.ethernet.settings.readout_port;
    state.ethernet.networks[readout_port].corrupt_next_record = state.test_case.integer("corrupt_record", 0);
    state.ethernet.networks[readout_port].drop_next_readout = state.test_case.integer("drop_datagram", 0);
    state.ethernet.networks[0].corrupt_next_reply = state.test_case.integer("corrupt_reply", 0);
} catch (const std::exception& error) {
    report(error);
}

void bench_fail(const char* check, const char* message) { current->fail(check, message); }
void bench_note(const char* message) { current->note(message); }

// ETHERNET PINS

// The PHY loops may run once more after the bench has finished, so they stop quietly then.
long long bench_phy_next_time(int port) { return current ? current->ethernet.phys[port].next_time() : INT64_MAX / 2; }

int bench_phy_apply(int port, long long now) {
    if (!current) return 0;
    const uint32_t pins = current->ethernet.phys[port].apply(now);
    current->ethernet.advance(now);
    return static_cast<int>(pins);
}

void bench_phy_transmit(int port, long long now, int data, int control) {
    if (current) current->ethernet.phys[port].transmit_change(now, data, control);
}

void bench_phy_edge(int port, long long now, int level) {
    if (current) current->ethernet.phys[port].transmit_edge(now, level);
}

void bench_phy_reset(int port, long long now, int level) {
    if (current) current->ethernet.phys[port].reset_pin(now, level);
}

void bench_phy_stop(int port, long long now, long long duration, int cut) {
    current->note("PHY " + std::string(1, static_cast<char>('A' + port)) + " receive clock stops for " +
                  std::to_string(duration / 1000) + " ns" + (cut >= 0 ? " after " + std::to_string(cut) + " bytes of a frame" : ""));
    current->ethernet.phys[port].stop_clock(now, duration, cut);
}

// The faulty frame is the host's echo request again, sent by the PHY ahead of its queue, so a
// frame that the board keeps is answered like the session's echo.
void bench_phy_fault(int index, long long now) try {
    const auto& arguments = event(index).arguments;
    if (arguments.empty() || (arguments[0] != "A" && arguments[0] != "B"))
        throw std::runtime_error("phy_fault needs the port A or B");
    const int port = arguments[0] == "A" ? 0 : 1;
    bench::PhyFault fault;
    for (size_t position = 1; position < arguments.size(); ++position) {
        const std::string& kind = arguments[position];
        if (kind == "fcs") {
            fault.fcs = true;
            continue;
        }
        if (position + 1 >= arguments.size()) throw std::runtime_error("phy_fault " + kind + " needs a value");
        const int value = static_cast<int>(std::stol(arguments[++position], nullptr, 0));
        if (kind == "preamble") fault.preamble = value;
        else if (kind == "delimiter") fault.delimiter = value;
        else if (kind == "error") fault.error_byte = value;
        else if (kind == "length") fault.length = value;
        else if (kind == "cut") fault.cut = value;
        else throw std::runtime_error("phy_fault has no fault " + kind);
    }
    current->ethernet.phys[port].send_faulty(current->ethernet.hosts[port].echo_frame(), fault);
    current->note("PHY " + std::string(1, static_cast<char>('A' + port)) + " sends an echo request that the board must " +
                  (fault.skipped() ? "skip and count as unframed" : fault.dropped() ? "drop and count" : "answer"));
    (void)now;
} catch (const std::exception& error) {
    report(error);
}

int bench_mdio_rise(int port, long long now, int level) { return current ? current->ethernet.phys[port].mdio_rise(now, level) : -1; }

void bench_mdio_fall(int port, long long now) {
    if (current) current->ethernet.phys[port].mdio_fall(now);
}

void bench_mdio_change(int port, long long now, int level) {
    if (current) current->ethernet.phys[port].mdio_change(now, level);
}

// HOST THROUGH ETHERNET

void bench_host_session(long long now) {
    for (auto& host : current->ethernet.hosts) host.start_session(now);
}

int bench_host_session_open(long long now) {
    current->ethernet.advance(now);
    for (const auto& host : current->ethernet.hosts)
        if (!host.arp_answered || !host.echo_answered) return 0;
    return 1;
}

int bench_host_transfer(int port, int opcode, int address, int count, int data) {
    std::vector<uint32_t> words;
    if (opcode == bench::opcode_write) words.push_back(static_cast<uint32_t>(data));
    return current->ethernet.transfer(port, static_cast<uint8_t>(opcode), static_cast<uint32_t>(address),
                                      static_cast<uint16_t>(count), words);
}

int bench_host_table_blocks() try {
    current->build_table_blocks();
    return static_cast<int>(current->table_blocks.size());
} catch (const std::exception& error) {
    report(error);
    return 0;
}

int bench_host_table_block(int port, int block) {
    const auto& entry = current->table_blocks.at(block);
    return current->ethernet.transfer(port, bench::opcode_write_block, entry.first, static_cast<uint16_t>(entry.second.size()),
                                      entry.second);
}

int bench_host_poll(int port, int handle, long long now) {
    current->ethernet.advance(now);
    return current->ethernet.hosts[port].finished(handle) ? 1 : 0;
}

int bench_host_status(int port, int handle) { return current->ethernet.hosts[port].transfer(handle).status; }
int bench_host_completed(int port, int handle) { return current->ethernet.hosts[port].transfer(handle).completed; }

int bench_host_word(int port, int handle, int index) {
    const auto& result = current->ethernet.hosts[port].transfer(handle).result;
    return index < static_cast<int>(result.size()) ? static_cast<int>(result[index]) : 0;
}

long long bench_host_start_time(int port, int handle) { return current->ethernet.hosts[port].transfer(handle).start; }
long long bench_host_end_time(int port, int handle) { return current->ethernet.hosts[port].transfer(handle).end; }

void bench_scenario(const char* name, int port, long long now) try {
    auto& state = *current;
    state.note(std::string("scenario ") + name + " on port " + static_cast<char>('A' + port));
    state.ethernet.window_restore.clear();
    for (uint64_t entry : state.table_versions.back().window) {
        state.ethernet.window_restore.push_back(static_cast<uint32_t>(entry & 0xFFFFFFFFu));
        state.ethernet.window_restore.push_back(static_cast<uint32_t>(entry >> 32));
    }
    state.ethernet.start_scenario(name, port, now);
} catch (const std::exception& error) {
    report(error);
}

int bench_scenario_running(long long now) {
    current->ethernet.advance(now);
    return current->ethernet.scenario_running() ? 1 : 0;
}

void bench_traffic(int port, int on) { current->ethernet.start_traffic(port, on != 0); }

// READOUT

int bench_readout_setting(int index) {
    const auto& settings = current->ethernet.settings;
    switch (index) {
    case 0: return (current->test_case.integer("readout", 1) ? 1 : 0) | settings.readout_port << 1;
    case 1: return static_cast<int>(settings.readout.ip);
    case 2: return settings.readout.port;
    case 3: return static_cast<int>(settings.readout.mac >> 32);
    default: return static_cast<int>(settings.readout.mac & 0xFFFFFFFFu);
    }
}

void bench_readout_restart(long long now) { current->readout_restarts.push_back(now); }
void bench_resync_at(long long now) { current->resync_times.push_back(now); }
int bench_readout_records() { return static_cast<int>(current->ethernet.readout.records.size()); }

// A spy row read twice between two arms must read the same, because a stopped spy memory is
// frozen. The planted fault corrupt_spy flips a payload bit of that row as it is first read.
void bench_spy_row(int row, int word, int data) {
    auto& state = *current;
    auto found = state.spy_rows.find(row);
    if (found == state.spy_rows.end() || !(state.spy_words_read[row] >> word & 1)) {
        const bool planted = word == 3 && row == state.test_case.integer("corrupt_spy", -1);
        state.spy_rows[row][word] = static_cast<uint32_t>(data) ^ (planted ? 1u : 0u);
        state.spy_words_read[row] |= 1u << word;
    } else if (found->second[word] != static_cast<uint32_t>(data)) {
        state.fail("spy", "spy row " + std::to_string(row) + " word " + std::to_string(word) + " changed while stopped");
    }
    if (word >= 13 && data != 0) state.fail("spy", "spy row " + std::to_string(row) + " word " + std::to_string(word) + " is not zero");
}

void bench_spy_write(int address, int data, long long start, long long end) {
    current->spy_write(static_cast<uint32_t>(address), static_cast<uint32_t>(data), start, end);
    if (address == 0x01000D) current->lanes.limit(start, end, data & 0xFFF);
    // Only lanes whose LANE_MASK bit changes may change state.
    static uint32_t lane_mask = 0;
    if (address == 0x010005) {
        for (int lane = 0; lane < bench::receive_lanes; ++lane)
            if (((lane_mask ^ static_cast<uint32_t>(data)) >> lane) & 1) current->lanes.setting(lane, start, end);
        lane_mask = static_cast<uint32_t>(data);
    }
    const int offset = address - 0x010100;
    if (offset >= 0 && offset < 16 * bench::receive_lanes && offset % 16 == 0) {
        if (data & 0x100) current->lanes.relock(offset / 16, start, end);
        else current->lanes.setting(offset / 16, start, end);
    }
}

void bench_spy_check(int first, int rows) try {
    current->check_spy(first, rows);
} catch (const std::exception& error) {
    report(error);
}

void bench_flip_span(int lane, int mask, int crossings, int every) {
    auto& stimulus = current->stimulus;
    const int next = stimulus.first_ungenerated_word(lane) + 1;
    for (int crossing = next; crossing < next + crossings; crossing += std::max(1, every))
        stimulus.flips[{lane, crossing}] ^= static_cast<uint16_t>(mask);
}

// Flips the lane's next BC0 word, or the word that lies offset crossings from it, -1 being the last
// orbit position, in that many successive orbits. The first such word is the lane's next word or a later one.
void bench_flip_bc0(int lane, int mask, int offset, int orbits) try {
    auto& stimulus = current->stimulus;
    int crossing = stimulus.first_ungenerated_word(lane) + 1;
    while (stimulus.position(crossing - offset) != 0) ++crossing;
    for (int orbit = 0; orbit < std::max(1, orbits); ++orbit) {
        stimulus.flips[{lane, crossing}] ^= static_cast<uint16_t>(mask);
        note_flip(lane, crossing, mask);
        crossing += stimulus.orbit;
    }
} catch (const std::exception& error) {
    report(error);
}

// A locked lane counts a frame error for every word whose frame bit differs from the toggle phase
// taken at lock, and a parity error for a misplaced or missing marker, from the words as the lane
// reads them. Errors that reached the pins between the clear and the read count for certain, and
// those from the start of the clear request to the end of the read may count. Eight crossings of
// lane pipeline are allowed on both sides.
void bench_flip_range(int lane, int counter, long long clear_start, long long clear_end, long long read_start, long long read_end,
                      int* minimum, int* maximum) try {
    bench::LaneCounts least, most;
    current->lanes.count(*current, lane, clear_start, clear_end, read_start, read_end, &least, &most);
    *minimum = counter == 0x010103 ? least.parity[0] : least.frame[0];
    *maximum = counter == 0x010103 ? most.parity[0] : most.frame[0];
} catch (const std::exception& error) {
    report(error);
}

// The burst starts in the next word not yet built, or that many crossings later.
void bench_accept_burst(int count, int spacing, int after) {
    auto& stimulus = current->stimulus;
    const int first = stimulus.first_ungenerated_word(bench::fast_command_lane) + 2 + std::max(0, after);
    for (int index = 0; index < count; ++index)
        stimulus.fast_commands[first + index * spacing] |= l1mu::command_l1a;
    current->note("burst of " + std::to_string(count) + " accepts " + std::to_string(spacing) + " crossings apart from crossing " +
                  std::to_string(first));
}

// LANE WORD CHECKS

// A core reset unlocks every lane and clears the lane counters and the commands-lost flag.
void bench_core_reset(long long now) {
    current->lanes.observe(now, now, 0);
    current->lanes.core_resets.push_back(now);
}

void bench_counters_cleared(long long start, long long end) { current->lanes.clear(start, end); }

void bench_lane_relock(int lane, long long start, long long end) { current->lanes.relock(lane, start, end); }

// Flips the fast-command words of the next accepts, so that their L1As are lost.
int bench_flip_accepts(int count, int mask) try {
    auto& stimulus = current->stimulus;
    int crossing = stimulus.first_ungenerated_word(bench::fast_command_lane) + 2;
    const int first = crossing;
    for (int flipped = 0; flipped < count; ++crossing)
        if (stimulus.accepts(crossing)) {
            stimulus.flips[{bench::fast_command_lane, crossing}] ^= static_cast<uint16_t>(mask);
            ++flipped;
        }
    current->note("fast-command words of " + std::to_string(count) + " accepts flipped from crossing " + std::to_string(first) +
                  " to " + std::to_string(crossing - 1));
    return first;
} catch (const std::exception& error) {
    report(error);
    return 0;
}

namespace {

// Latest counter clear or core reset before a read, as the span in which it took effect.
std::pair<int64_t, int64_t> last_clear(int64_t before) {
    std::pair<int64_t, int64_t> result(0, 0);
    for (const auto& clear : current->lanes.clears)
        if (clear.second < before && clear.first > result.first) result = clear;
    for (int64_t reset : current->lanes.core_resets)
        if (reset < before && reset > result.first) result = {reset, reset};
    return result;
}

// The planted fault corrupt_counts moves every range up by its value.
void check_range(const std::string& what, long value, long least, long most) {
    const long planted = current->test_case.integer("corrupt_counts", 0);
    least += planted;
    most += planted;
    char text[200];
    std::snprintf(text, sizeof text, "%s reads %ld, expected %ld to %ld", what.c_str(), value, least, most);
    if (value < least || value > most) current->fail("register", text);
    else current->note(text);
}

}  // namespace

// The lane's counters against the words as the lane read them since the last clear.
void bench_check_lane_errors(int lane, long long read_start, long long read_end, int frame, int parity, int losses,
                             int word_errors) try {
    const auto clear = last_clear(read_start);
    bench::LaneCounts least, most;
    current->lanes.count(*current, lane, clear.first, clear.second, read_start, read_end, &least, &most);
    const std::string name = "lane " + std::to_string(lane) + " ";
    check_range(name + "FRAME_ERRORS", frame & 0xFFFF, least.frame[0], most.frame[0]);
    check_range(name + "PARITY_ERRORS", parity & 0xFFFF, least.parity[0], most.parity[0]);
    check_range(name + "LOCK_LOSSES", losses & 0xFFFF, least.loss[0], most.loss[0]);
    check_range(name + "WORD_ERRORS failing words", word_errors & 0xFFFF, least.word[0], most.word[0]);
    check_range(name + "WORD_ERRORS limit trips", (word_errors >> 16) & 0xFFFF, least.trip[0], most.trip[0]);
} catch (const std::exception& error) {
    report(error);
}

void bench_check_command_errors(long long read_start, long long read_end, int value) try {
    const auto clear = last_clear(read_start);
    long dropped[2], inactive[2];
    current->lanes.command_errors(*current, clear.first, clear.second, read_start, read_end, dropped, inactive);
    check_range("COMMAND_ERRORS dropped command words", value & 0xFFFF, dropped[0], dropped[1]);
    check_range("COMMAND_ERRORS crossings with the fast-command lane inactive", (value >> 16) & 0xFFFF, inactive[0], inactive[1]);
} catch (const std::exception& error) {
    report(error);
}

// FIRST CYCLE AFTER A RESET

// Domains are numbered 0 system, 1 core, 2 PHY receive A and 3 PHY receive B. Only the armed domain
// is watched, so power-up and the other cases' resets pass unnoticed.
struct FirstCycle {
    int domain = -1;
    int accept_crossings = 0;
    int first_accept = 0;
    int last_accept = 0;
    int64_t assertion = -1;
    int64_t release = -1;
    int64_t commit[2] = {-1, -1};
};
FirstCycle first_cycle;

void bench_first_cycle_arm(int domain, int accept_crossings) {
    first_cycle = FirstCycle();
    first_cycle.domain = domain;
    first_cycle.accept_crossings = accept_crossings;
}

// From the core reset's assertion an L1A goes into every fast-command word that the stimulus has
// not built, so the first core cycle after the release falls inside a word that carries one. A
// stopped crossing clock sends none of them, so after a clock stop the words run on past its
// restart. The L1As after the words of the first core cycle are taken out again at the release.
// A core reset unlocks every lane, so the bench enters LANE_ACTIVE 0 at the assertion, and the
// L1As up to the host's next read of LANE_ACTIVE count as unseen.
void bench_reset_edge(int domain, long long now, int level) try {
    if (domain == 0 && level)
        for (auto& phy : current->ethernet.phys) phy.system_reset_at = now;
    if (domain == 1 && level) bench_core_reset(now);
    if (domain == 1 && !level) current->lanes.core_releases.push_back(now);
    if (domain != first_cycle.domain) return;
    auto& stimulus = current->stimulus;
    // The planted fault first_cycle_late_ps moves the frame or the L1As that much later.
    const long late = current->test_case.integer("first_cycle_late_ps", 0);
    if (level && domain == 1 && first_cycle.accept_crossings > 0 && first_cycle.assertion < 0) {
        first_cycle.first_accept = stimulus.first_ungenerated_word(bench::fast_command_lane) + 2 +
                                   static_cast<int>(std::llround(late / stimulus.nominal_period()));
        first_cycle.last_accept = std::max(first_cycle.first_accept, stimulus.silent_until) + first_cycle.accept_crossings;
        for (int crossing = first_cycle.first_accept; crossing < first_cycle.last_accept; ++crossing)
            stimulus.fast_commands[crossing] |= l1mu::command_l1a;
        current->lanes.observe(now, now, 0);
    }
    if (level && first_cycle.assertion < 0) first_cycle.assertion = now;
    if (!level && first_cycle.release < 0) {
        first_cycle.release = now;
        if (domain >= 2) current->ethernet.phys[domain - 2].hold(now + late);
        if (domain == 1 && first_cycle.last_accept > 0) {
            const int kept = std::max(stimulus.first_ungenerated_word(bench::fast_command_lane), stimulus.crossing_at(now) + 4);
            for (int crossing = std::max(kept, first_cycle.first_accept); crossing < first_cycle.last_accept; ++crossing)
                stimulus.fast_commands[crossing] &= static_cast<uint16_t>(~l1mu::command_l1a);
            first_cycle.last_accept = std::min(first_cycle.last_accept, std::max(kept, first_cycle.first_accept));
            current->note("core reset asserted at " + std::to_string(first_cycle.assertion / 1000) + " ns, L1A on crossings " +
                          std::to_string(first_cycle.first_accept) + " to " + std::to_string(first_cycle.last_accept - 1));
        }
    }
} catch (const std::exception& error) {
    report(error);
}

void bench_commit_seen(int port, long long now) {
    if (first_cycle.domain == 0 && first_cycle.commit[port] < 0) first_cycle.commit[port] = now;
}

long long bench_first_cycle_assertion() { return first_cycle.assertion; }
long long bench_first_cycle_release() { return first_cycle.release; }
long long bench_first_cycle_commit(int port) { return first_cycle.commit[port]; }

void bench_first_cycle_disarm() { first_cycle.domain = -1; }

void bench_phy_hold(int port, long long until) { current->ethernet.phys[port].hold(until); }
int bench_phy_queued(int port) { return static_cast<int>(current->ethernet.phys[port].queued()); }
long long bench_phy_held_start(int port) { return current->ethernet.phys[port].held_frame_start; }
int bench_host_retries(int port) { return static_cast<int>(current->ethernet.hosts[port].retries); }

// Counts the fast-command words on the pins during the core cycle from the release that carry no
// L1A, or returns -1 when no word covers it.
int bench_first_cycle_missing_accepts(long long release) try {
    auto& stimulus = current->stimulus;
    const int grid = stimulus.crossing_at(release);
    if (grid < 0) return -1;
    const int64_t cycle_end = release + std::llround(stimulus.period(grid) / 3.0);
    int covering = 0, missing = 0;
    for (int crossing = std::max(0, grid - 3); crossing <= grid + 3; ++crossing) {
        if (crossing >= static_cast<int>(stimulus.fast_command_end.size()) || !stimulus.fast_command_end[crossing]) continue;
        const int64_t end = stimulus.fast_command_end[crossing];
        const int64_t start = end - std::llround(stimulus.period(crossing));
        if (end <= release || start >= cycle_end) continue;
        ++covering;
        if (!stimulus.accepts(crossing)) ++missing;
    }
    return covering ? missing : -1;
} catch (const std::exception& error) {
    report(error);
    return -1;
}

// The last records are collected with no accept behind them.
void bench_accepts_stop() {
    auto& stimulus = current->stimulus;
    stimulus.accepts(stimulus.edges() + 1000);
    stimulus.accepts_until = stimulus.edges();
}

void bench_readout_final(long long now, int dropped, int written) try {
    current->check_readout(now, static_cast<uint32_t>(dropped), static_cast<uint32_t>(written));
} catch (const std::exception& error) {
    report(error);
}

void bench_ethernet_final(long long now, int port, int status, int received, int dropped, int ignored, int sent, int unframed) try {
    (void)now;
    current->check_ethernet(port, static_cast<uint32_t>(status), static_cast<uint32_t>(received), static_cast<uint32_t>(dropped),
                            static_cast<uint32_t>(ignored), static_cast<uint32_t>(sent), static_cast<uint32_t>(unframed));
} catch (const std::exception& error) {
    report(error);
}

const char* bench_event_text(int index, int position) {
    static std::string text;
    try {
        text = event(index).arguments.at(position);
    } catch (const std::exception& error) {
        report(error);
        text.clear();
    }
    return text.c_str();
}

int bench_finish(long long now) {
    const int fired = current->finish(now);
    current.reset();
    return fired;
}

}  // extern "C"
