#include <algorithm>
#include <climits>
#include <cmath>
#include <cstdio>
#include <iterator>
#include <memory>
#include <sstream>

#include "bench.hpp"
#include "trim.hpp"

namespace bench {

namespace {

constexpr int scan_positions = 32;
constexpr int half_core_period_steps = 16;
constexpr uint32_t grid_bits = 0x30;
constexpr uint32_t ready_bits = 0x34;
constexpr uint32_t guard_bit = 0x40;
constexpr double guard_limit_us = 10000.0;
constexpr double lock_limit_us = 1000.0;
constexpr double lock_poll_us = 10.0;

std::string signed_text(int value) { return (value > 0 ? "+" : "") + std::to_string(value); }

}  // namespace

// GRID SCAN

PhaseScan::PhaseScan(Ethernet& ethernet, const PhaseScanSettings& settings, FailFunction failure, NoteFunction note, ResetFunction core_reset)
    : phase(settings.start_phase), ethernet_(ethernet), settings_(settings), port_(settings.port), fail_(failure), note_(note),
      core_reset_(core_reset) {
    hold_dividers();
    steps_.swap(pending_);
}

// Clear RUN, hold both dividers in their phases, wait 20 us and check the crossing PLL's lock,
// which every REFERENCE_PHASE write needs. RUN cannot be written while the grids hold the core in
// reset, for which the note has no rule. The host notes the refusal and goes on, which is safe at
// power-up, where RUN is clear.
void PhaseScan::hold_dividers() {
    pending_.push_back(access(opcode_write, core_control_address, 0, [this](Transfer& done) {
        if (done.status == status_bus_error) note_("phase scan: RUN clear refused, the core is held in reset");
        else if (done.status != status_done) fail("RUN clear ended with status " + std::to_string(done.status));
    }));
    pending_.push_back(access(opcode_write, clock_control_address, 1, [this](Transfer& done) {
        if (done.status != status_done) fail("CLOCK_CONTROL scan ended with status " + std::to_string(done.status));
    }));
    pending_.push_back(pause(20.0));
    pending_.push_back(access(opcode_read, clock_status_address, 0, [this](Transfer& done) {
        if (done.status != status_done || done.result.empty() || !(done.result[0] & 1)) {
            fail("crossing PLL not locked before the scan, CLOCK_STATUS read ended with status " + std::to_string(done.status));
            abort_ = true;
            return;
        }
        scan();
    }));
}

bool PhaseScan::step(int64_t now) {
    if (started_ < 0) {
        started_ = now;
        step_start_ = now;
    }
    while (at_ < steps_.size()) {
        if (!steps_[at_](now)) return false;
        ++at_;
        step_start_ = now;
        if (abort_) {
            at_ = steps_.size();
            break;
        }
        if (!pending_.empty()) {
            steps_.insert(steps_.begin() + static_cast<long>(at_), pending_.begin(), pending_.end());
            pending_.clear();
        }
    }
    return true;
}

PhaseScan::Step PhaseScan::access(uint8_t opcode, uint32_t address, uint32_t data, std::function<void(Transfer&)> done) {
    auto handle = std::make_shared<int>(-1);
    return [this, opcode, address, data, done, handle](int64_t) {
        if (*handle < 0)
            *handle = ethernet_.transfer(port_, opcode, address, 1, opcode == opcode_write ? std::vector<uint32_t>{data} : std::vector<uint32_t>{});
        if (!ethernet_.hosts[port_].finished(*handle)) return false;
        done(ethernet_.hosts[port_].transfer(*handle));
        return true;
    };
}

// A REFERENCE_PHASE write completes at once, and a refused one sends no step.
PhaseScan::Step PhaseScan::write_phase(int steps) {
    return access(opcode_write, reference_phase_address, static_cast<uint32_t>(steps) & 0xFF, [this, steps](Transfer& done) {
        if (done.status == status_done) {
            phase += steps;
            return;
        }
        fail("REFERENCE_PHASE write of " + signed_text(steps) + " ended with status " + std::to_string(done.status));
    });
}

// Reads CLOCK_STATUS back to back until the bits read the value or the limit has passed.
PhaseScan::Step PhaseScan::wait_for_bits(uint32_t bits, uint32_t value, double limit_us, std::function<void(bool)> done) {
    auto handle = std::make_shared<int>(-1);
    return [this, bits, value, limit_us, done, handle](int64_t now) {
        if (*handle < 0) *handle = ethernet_.transfer(port_, opcode_read, clock_status_address, 1, {});
        if (!ethernet_.hosts[port_].finished(*handle)) return false;
        const Transfer& read = ethernet_.hosts[port_].transfer(*handle);
        *handle = -1;
        if (read.status != status_done) {
            fail("CLOCK_STATUS read ended with status " + std::to_string(read.status));
            done(false);
            return true;
        }
        if ((read.result.at(0) & bits) == value) {
            done(true);
            return true;
        }
        if (now - step_start_ > static_cast<int64_t>(limit_us * 1e6)) {
            done(false);
            return true;
        }
        return false;
    };
}

PhaseScan::Step PhaseScan::wait_for_status(uint32_t bits, double limit_us, std::function<void(bool)> done) {
    return wait_for_bits(bits, bits, limit_us, done);
}

PhaseScan::Step PhaseScan::wait_for_clear(uint32_t bits, double limit_us, std::function<void(bool)> done) {
    return wait_for_bits(bits, 0, limit_us, done);
}

PhaseScan::Step PhaseScan::pause(double microseconds) {
    return [this, microseconds](int64_t now) { return now - step_start_ >= static_cast<int64_t>(microseconds * 1e6); };
}

// 16 steps back, then 32 positions each re-armed, settled, read and stepped by one.
void PhaseScan::scan() {
    scans.emplace_back();
    chosen.push_back(-1);
    scan_start_phase_ = phase;
    abandoned_ = false;
    auto expect_done = [this](const std::string& what) {
        return [this, what](Transfer& done) {
            if (done.status != status_done) fail(what + " ended with status " + std::to_string(done.status));
        };
    };
    // A tripped crossing clock guard abandons the scan, whose remaining steps then pass at once.
    auto unless_abandoned = [this](Step step) {
        return [this, step](int64_t now) { return abandoned_ || step(now); };
    };
    pending_.push_back(write_phase(-16));
    for (int position = 0; position < scan_positions; ++position) {
        pending_.push_back(unless_abandoned(access(opcode_write, clock_control_address, 3, expect_done("CLOCK_CONTROL re-arm"))));
        pending_.push_back(unless_abandoned(pause(settings_.settle_us)));
        pending_.push_back(unless_abandoned(access(opcode_read, clock_status_address, 0, [this](Transfer& done) {
            if (done.status != status_done || done.result.empty()) {
                fail("CLOCK_STATUS read in the scan ended with status " + std::to_string(done.status));
                scans.back().push_back({phase, false, false});
                return;
            }
            if (done.result[0] & guard_bit) abandoned_ = true;
            scans.back().push_back({phase, (done.result[0] & 0x10) != 0, (done.result[0] & 0x20) != 0});
        })));
        pending_.push_back(unless_abandoned(write_phase(1)));
    }
    pending_.push_back([this](int64_t) {
        if (abandoned_) restart_after_guard();
        else choose();
        return true;
    });
}

// The interface specification has the host wait for the guard's release and start the scan again
// from its first step. The host first returns the reference to where the abandoned scan started,
// so that the new scan covers the same positions.
void PhaseScan::restart_after_guard() {
    ++guard_restarts;
    note_("phase scan " + std::to_string(scans.size()) + " abandoned after " + std::to_string(scans.back().size()) +
          " positions: CLOCK_STATUS bit 6 shows the crossing clock guard tripped");
    scans.pop_back();
    chosen.pop_back();
    pending_.push_back(wait_for_clear(guard_bit, guard_limit_us, [this](bool released) {
        if (!released) {
            fail("crossing clock guard still tripped " + std::to_string(static_cast<int>(guard_limit_us)) + " us into the scan");
            abort_ = true;
            return;
        }
        note_("phase scan: guard released, returning to REFERENCE_PHASE " + signed_text(scan_start_phase_) + " and scanning again");
        pending_.push_back(write_phase(scan_start_phase_ - phase));
        hold_dividers();
    }));
}

// The positions good on both sides form one run, which may wrap from the last position to the
// first. With at least 4 of them the host moves to the middle one, the lower of two middles.
void PhaseScan::choose() {
    const auto& positions = scans.back();
    const int number = static_cast<int>(scans.size());
    std::string left_strip, right_strip;
    for (const auto& position : positions) {
        left_strip += position.left ? 'G' : '.';
        right_strip += position.right ? 'G' : '.';
    }
    note_("phase scan " + std::to_string(number) + " from REFERENCE_PHASE " + signed_text(positions.front().phase) + " to " +
          signed_text(positions.back().phase) + ", left  " + left_strip);
    note_("phase scan " + std::to_string(number) + " from REFERENCE_PHASE " + signed_text(positions.front().phase) + " to " +
          signed_text(positions.back().phase) + ", right " + right_strip);
    for (size_t index = 0; index < positions.size(); ++index)
        note_("phase scan " + std::to_string(number) + " position " + std::to_string(index) + " REFERENCE_PHASE " +
              signed_text(positions[index].phase) + " left " + (positions[index].left ? "good" : "bad") + " right " +
              (positions[index].right ? "good" : "bad"));

    auto middle_of = [&](std::function<bool(const ScanPosition&)> good) {
        const int count = static_cast<int>(positions.size());
        const int good_count = static_cast<int>(std::count_if(positions.begin(), positions.end(), good));
        if (good_count == 0) return -1;
        if (good_count == count) return (count - 1) / 2;
        int best_start = -1, best_length = 0;
        for (int start = 0; start < count; ++start) {
            if (!good(positions[start]) || good(positions[(start + count - 1) % count])) continue;
            int length = 0;
            while (length < count && good(positions[(start + length) % count])) ++length;
            if (length > best_length) {
                best_length = length;
                best_start = start;
            }
        }
        return (best_start + (best_length - 1) / 2) % count;
    };

    const int common = static_cast<int>(
        std::count_if(positions.begin(), positions.end(), [](const ScanPosition& position) { return position.left && position.right; }));
    const int both = middle_of([](const ScanPosition& position) { return position.left && position.right; });
    if (common >= 4) {
        chosen.back() = both;
        found = true;
        const int target = positions[both].phase;
        note_("phase scan " + std::to_string(number) + ": " + std::to_string(common) + " common positions, chose position " +
              std::to_string(both) + ", REFERENCE_PHASE " + signed_text(target));
        pending_.push_back(write_phase(target - phase));
        finish_scan();
        return;
    }
    // The specification calls the board out of its specification here and says no more. The host
    // returns the reference to where the second scan started, the middle of the first scan's run,
    // ends scan mode and stores no trim. The scan's last step leaves it a core period from its
    // first position, which is the middle of the other divider phase's window.
    if (number > 1) {
        report("out_of_specification", "fewer than 4 positions good on both sides in two scans, " + std::to_string(common) +
                                           " in the second, the board is out of its specification");
        pending_.push_back(write_phase(scan_start_phase_ - phase));
        finish_scan();
        return;
    }

    // The middle of the left run, or of the right one, one restart of both dividers, and a second scan
    int side_middle = middle_of([](const ScanPosition& position) { return position.left; });
    if (side_middle < 0) side_middle = middle_of([](const ScanPosition& position) { return position.right; });
    if (side_middle < 0) {
        outcome = "no_window";
        fail("no position good on either side");
        abort_ = true;
        return;
    }
    restarted = true;
    note_("phase scan 1: " + std::to_string(common) + " common positions, moving to REFERENCE_PHASE " +
          signed_text(positions[side_middle].phase) + " and restarting both dividers");
    pending_.push_back(write_phase(positions[side_middle].phase - phase));
    pending_.push_back(access(opcode_write, clock_control_address, 4, [this](Transfer& done) {
        if (done.status != status_done) fail("CLOCK_CONTROL divider restart ended with status " + std::to_string(done.status));
    }));
    pending_.push_back(wait_for_status(grid_bits, 100.0, [this](bool good) {
        if (!good) note_("phase scan: no grid verdict in 100 us after the divider restart");
        hold_dividers();
    }));
}

// Scan mode off, both verdicts back, and REFERENCE_PHASE read until its last step has been sent.
void PhaseScan::finish_scan() {
    pending_.push_back(access(opcode_write, clock_control_address, 0, [this](Transfer& done) {
        if (done.status != status_done) fail("CLOCK_CONTROL clear ended with status " + std::to_string(done.status));
    }));
    pending_.push_back(wait_for_status(grid_bits, 100.0, [this](bool good) {
        if (!good) fail("no grid verdict in 100 us after the scan");
    }));
    pending_.push_back(settle_phase());
}

// REFERENCE_PHASE read until its last step has been sent, and checked against the steps written.
PhaseScan::Step PhaseScan::settle_phase() {
    auto handle = std::make_shared<int>(-1);
    return [this, handle](int64_t) {
        if (*handle < 0) *handle = ethernet_.transfer(port_, opcode_read, reference_phase_address, 1, {});
        if (!ethernet_.hosts[port_].finished(*handle)) return false;
        const Transfer& read = ethernet_.hosts[port_].transfer(*handle);
        *handle = -1;
        if (read.status != status_done || read.result.empty()) {
            fail("REFERENCE_PHASE read ended with status " + std::to_string(read.status));
            return true;
        }
        if (read.result[0] & 0x80000000u) return false;
        // The register counts modulo one reference period of 96 steps and reads -48 to +47.
        const int offset = static_cast<int8_t>(read.result[0] & 0xFF);
        const int expected = ((phase + 48) % 96 + 96) % 96 - 48;
        if ((read.result[0] & 0x7FFFFF00u) || offset != expected)
            fail("REFERENCE_PHASE reads " + hex_word(read.result[0]) + " after the host wrote " + signed_text(phase) + " in all");
        return true;
    };
}

// ARRIVAL CHECK

// Core ready and the fast-command lane locked, then its arrival tells which divider phase the scan
// kept.
void PhaseScan::begin_check() {
    check_started = true;
    port_ = settings_.check_port;
    pending_.push_back(wait_for_status(ready_bits, 100.0, [this](bool good) {
        if (good) return;
        fail("core not ready within 100 us after the scan");
        abort_ = true;
    }));
    pending_.push_back(wait_for_lock(lock_limit_us));
    steps_.insert(steps_.end(), pending_.begin(), pending_.end());
    pending_.clear();
}

// Reads LANE_STATUS(29) every 10 us until bit 0 is set. A read refused while the core is held
// counts as not locked.
PhaseScan::Step PhaseScan::wait_for_lock(double limit_us) {
    auto handle = std::make_shared<int>(-1);
    auto next = std::make_shared<int64_t>(0);
    return [this, limit_us, handle, next](int64_t now) {
        if (*handle < 0) {
            if (now < *next) return false;
            *handle = ethernet_.transfer(port_, opcode_read, fast_command_status_address, 1, {});
        }
        if (!ethernet_.hosts[port_].finished(*handle)) return false;
        const Transfer& read = ethernet_.hosts[port_].transfer(*handle);
        *handle = -1;
        if (read.status == status_done && !read.result.empty() && (read.result[0] & 1)) {
            judge(static_cast<int>((read.result[0] >> 20) & 0xF));
            return true;
        }
        if (now - step_start_ > static_cast<int64_t>(limit_us * 1e6)) {
            fail("fast-command lane not locked within " + std::to_string(static_cast<int>(limit_us)) + " us after the scan");
            abort_ = true;
            return true;
        }
        *next = now + static_cast<int64_t>(lock_poll_us * 1e6);
        return false;
    };
}

// The two divider phases put slot 0 one link-clock period apart, and a reference moved by a whole
// core period only renumbers the slots, so the arrival modulo 4 UI names the phase.
// After the move the arrival must lie 2 UI from the first one. Otherwise, and for an arrival an odd
// number of UI from the installation's, the host stores no trim and reports the board, as the
// interface specification states. It leaves the reference where it is.
void PhaseScan::judge(int arrival) {
    arrivals.push_back(arrival);
    const int distance = ((arrival - settings_.expected_arrival) % 4 + 4) % 4;
    const std::string heard = "fast-command arrival " + std::to_string(arrival) + " at REFERENCE_PHASE " + signed_text(phase);
    const std::string installation = ", installation arrival " + std::to_string(settings_.expected_arrival);
    if (moves > 0 && arrival != expected_after_move_) {
        report("moved_arrival", heard + " after the move, expected " + std::to_string(expected_after_move_) + " 2 UI from the first" +
                                    (distance == 2 ? ", still the other divider phase's" : "") + installation);
        return;
    }
    if (distance == 0) {
        note_("phase check: " + heard + ", the installation's divider phase (arrival " + std::to_string(settings_.expected_arrival) +
              " modulo 4)");
        return;
    }
    if (distance == 2 && moves == 0) {
        move_to_wanted_phase();
        return;
    }
    report("neither_phase", heard + " matches neither divider phase" + installation);
}

void PhaseScan::report(const std::string& reason, const std::string& message) {
    outcome = reason;
    note_("phase check: " + message + ", the host stores no trim and reports the board");
}

// Half a core period toward the scan's start lands in the middle of the wanted phase's window,
// where the other phase fails its check at once, so the restart loop can only settle on the wanted
// one. No core access may start until the core is ready again.
void PhaseScan::move_to_wanted_phase() {
    const int steps = phase >= settings_.start_phase ? -half_core_period_steps : half_core_period_steps;
    const int before = arrivals.back();
    expected_after_move_ = ((before - steps / 8) % 12 + 12) % 12;
    ++moves;
    holding = true;
    note_("phase check: fast-command arrival " + std::to_string(before) + " is the other divider phase's, moving REFERENCE_PHASE " +
          signed_text(steps) + " to " + signed_text(phase + steps) + " and restarting both dividers");
    pending_.push_back([this](int64_t now) {
        core_reset_(now);
        return true;
    });
    pending_.push_back(write_phase(steps));
    pending_.push_back(settle_phase());
    pending_.push_back(access(opcode_write, clock_control_address, 4, [this](Transfer& done) {
        if (done.status != status_done) fail("CLOCK_CONTROL divider restart ended with status " + std::to_string(done.status));
    }));
    pending_.push_back(wait_for_status(ready_bits, 100.0, [this](bool good) {
        holding = false;
        if (good) return;
        fail("grids and core not ready within 100 us after the move to the wanted phase");
        abort_ = true;
    }));
    pending_.push_back(wait_for_lock(lock_limit_us));
}

// RECEIVE DELAY MOVES

void ReceiveDelayTrack::written(int64_t start, int taps) {
    (void)taps;
    if (spans.empty() || spans.back().second != INT64_MAX) spans.emplace_back(start, INT64_MAX);
}

// The DELAYF model adds 25 ps per tap above the named mode's tap and cannot advance the data
// below it, so the PHY model's data stay in their eye while that delay is shorter than the
// receive clock's own delay behind them.
void ReceiveDelayTrack::settled(int64_t end, int taps, double clock_delay_ps) {
    const bool inside = 25.0 * std::max(0, taps) < clock_delay_ps;
    if (inside && !spans.empty() && spans.back().second == INT64_MAX) spans.back().second = end;
}

long ReceiveDelayTrack::frames_at_risk(const std::vector<std::pair<int64_t, int64_t>>& frames) const {
    long count = 0;
    for (const auto& frame : frames)
        for (const auto& span : spans)
            if (frame.second >= span.first && frame.first <= span.second) {
                ++count;
                break;
            }
    return count;
}

ReceiveDelayTrack& receive_delay_track(int port) {
    static ReceiveDelayTrack tracks[2];
    return tracks[port & 1];
}

}  // namespace bench

// DPI

namespace {

std::unique_ptr<bench::PhaseScan> scan;
int trims = 0;

// The installation's fast-command arrival, unless the case plants another: the build starts slot 0
// at the crossing-clock edge at the pins, and the word's last bit comes 11 UI after its first.
int installation_arrival(const bench::Case& test_case) {
    const double skew = test_case.real("fast_command_skew", 8.5);
    const long derived = (static_cast<long>(std::floor(skew + 11.0)) % 12 + 12) % 12;
    return static_cast<int>(test_case.integer("scan_arrival", derived));
}

// The trim's end: REFERENCE_PHASE against scan_expected within scan_tolerance, and the moves to the
// wanted phase against the case's scan_moves entry of this trim.
void end_trim(long long now) {
    auto& state = *bench::current;
    const int number = trims++;
    char line[200];
    std::snprintf(line, sizeof line, "trim %d ended at %lld ns at REFERENCE_PHASE %+d with %d move%s to the wanted phase", number + 1,
                  now / 1000, scan->phase, scan->moves, scan->moves == 1 ? "" : "s");
    state.note(line);
    std::istringstream fields(state.test_case.text("scan_outcomes", ""));
    const std::vector<std::string> outcomes{std::istream_iterator<std::string>(fields), std::istream_iterator<std::string>()};
    const std::string expected_outcome = number < static_cast<int>(outcomes.size()) ? outcomes[number] : "trimmed";
    if (scan->outcome != expected_outcome)
        state.fail("phase_scan", "trim " + std::to_string(number + 1) + " ended with outcome " + scan->outcome + ", expected " + expected_outcome);
    if (scan->found && scan->outcome == "trimmed" && state.test_case.has("scan_expected")) {
        const long expected = state.test_case.integer("scan_expected", 0);
        const long tolerance = state.test_case.integer("scan_tolerance", 1);
        if (std::labs(scan->phase - expected) > tolerance)
            state.fail("phase_scan", "scan ended at REFERENCE_PHASE " + std::to_string(scan->phase) + ", expected " +
                                         std::to_string(expected) + " within " + std::to_string(tolerance));
    }
    if (state.test_case.has("scan_guard_restarts") && scan->guard_restarts != state.test_case.integer("scan_guard_restarts", 0))
        state.fail("phase_scan", "trim " + std::to_string(number + 1) + " restarted " + std::to_string(scan->guard_restarts) +
                                     " times for the crossing clock guard, expected " + std::to_string(state.test_case.integer("scan_guard_restarts", 0)));
    if (state.test_case.has("scan_moves")) {
        const auto moves = state.test_case.reals("scan_moves");
        if (number >= static_cast<int>(moves.size()))
            state.fail("phase_scan", "trim " + std::to_string(number + 1) + " has no scan_moves entry");
        else if (scan->moves != static_cast<int>(moves[number]))
            state.fail("phase_scan", "trim " + std::to_string(number + 1) + " made " + std::to_string(scan->moves) + " moves, expected " +
                                         std::to_string(static_cast<int>(moves[number])));
    }
    scan.reset();
}

// Steps the arrival check and returns whether it still runs.
bool check_running(long long now) {
    if (!scan) return false;
    bench::current->ethernet.advance(now);
    if (!scan->check_started) scan->begin_check();
    if (!scan->step(now)) return true;
    end_trim(now);
    return false;
}

}  // namespace

extern "C" {

void bench_phase_scan_start(int port, int start_phase, long long now) {
    auto& state = *bench::current;
    state.note("phase scan on port " + std::string(1, static_cast<char>('A' + port)) + " from REFERENCE_PHASE " + std::to_string(start_phase));
    bench::PhaseScanSettings settings;
    settings.port = port;
    settings.check_port = 1 - port;
    settings.start_phase = start_phase;
    settings.settle_us = state.test_case.real("scan_settle_us", 2.0);
    settings.expected_arrival = installation_arrival(state.test_case);
    scan = std::make_unique<bench::PhaseScan>(
        state.ethernet, settings, [](const std::string& check, const std::string& message) { bench::current->fail(check, message); },
        [](const std::string& message) { bench::current->note(message); },
        [](int64_t at) {
            auto& state = *bench::current;
            state.readout_restarts.push_back(at);
            // The fast command reaches the board that many UI later from the move on, once per case.
            static bool stepped = false;
            const double step = state.test_case.real("scan_arrival_step_ui", 0.0);
            if (step != 0.0 && !stepped) {
                stepped = true;
                state.stimulus.lanes.at(bench::fast_command_lane).skew_ui += step;
                state.note("fast-command lane moved by " + std::to_string(step) + " UI with the move to the wanted phase");
            }
        });
    scan->step(now);
}

// Returns 1 while the scan runs. A scan that found its position leaves the arrival check to follow.
int bench_phase_scan_running(long long now) {
    auto& state = *bench::current;
    state.ethernet.advance(now);
    if (!scan || scan->check_started) return 0;
    if (!scan->step(now)) return 1;
    char line[200];
    std::snprintf(line, sizeof line, "phase scan ended at %lld ns at REFERENCE_PHASE %+d after %zu scan%s%s", now / 1000, scan->phase,
                  scan->scans.size(), scan->scans.size() == 1 ? "" : "s", scan->restarted ? " and a divider restart" : "");
    state.note(line);
    if (!scan->found) {
        if (scan->outcome == "trimmed") state.fail("phase_scan", "the scan found no position good on both sides");
        end_trim(now);
    }
    return 0;
}

// The host calls this between table blocks, and waits while it returns 1, when a move to the
// wanted phase resets the core.
int bench_phase_check_holds(long long now) {
    return check_running(now) && scan->holding ? 1 : 0;
}

// Returns 1 until the arrival check has ended.
int bench_phase_check_running(long long now) { return check_running(now) ? 1 : 0; }

void bench_receive_delay_written(int port, long long start, int taps) {
    bench::receive_delay_track(port).written(start, taps);
}

void bench_receive_delay_settled(int port, long long end, int taps) {
    bench::receive_delay_track(port).settled(end, taps, bench::current->ethernet.phys[port].settings.clock_delay_ps);
}

}  // extern "C"
