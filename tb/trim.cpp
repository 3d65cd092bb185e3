#include <algorithm>
#include <climits>
#include <cstdio>
#include <memory>

#include "bench.hpp"
#include "trim.hpp"

namespace bench {

namespace {

constexpr int scan_positions = 32;
constexpr uint32_t grid_bits = 0x30;

std::string signed_text(int value) { return (value > 0 ? "+" : "") + std::to_string(value); }

}  // namespace

// GRID SCAN

PhaseScan::PhaseScan(Ethernet& ethernet, int port, int start_phase, double settle_us, FailFunction failure, NoteFunction note)
    : phase(start_phase), ethernet_(ethernet), port_(port), settle_us_(settle_us), fail_(failure), note_(note) {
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

// Reads CLOCK_STATUS back to back until bits 4 and 5 are set or the limit has passed.
PhaseScan::Step PhaseScan::wait_for_grids(double limit_us, std::function<void(bool)> done) {
    auto handle = std::make_shared<int>(-1);
    return [this, limit_us, done, handle](int64_t now) {
        if (*handle < 0) *handle = ethernet_.transfer(port_, opcode_read, clock_status_address, 1, {});
        if (!ethernet_.hosts[port_].finished(*handle)) return false;
        const Transfer& read = ethernet_.hosts[port_].transfer(*handle);
        *handle = -1;
        if (read.status != status_done) {
            fail("CLOCK_STATUS read ended with status " + std::to_string(read.status));
            done(false);
            return true;
        }
        if ((read.result.at(0) & grid_bits) == grid_bits) {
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

PhaseScan::Step PhaseScan::pause(double microseconds) {
    return [this, microseconds](int64_t now) { return now - step_start_ >= static_cast<int64_t>(microseconds * 1e6); };
}

// 16 steps back, then 32 positions each re-armed, settled, read and stepped by one.
void PhaseScan::scan() {
    scans.emplace_back();
    chosen.push_back(-1);
    auto expect_done = [this](const std::string& what) {
        return [this, what](Transfer& done) {
            if (done.status != status_done) fail(what + " ended with status " + std::to_string(done.status));
        };
    };
    pending_.push_back(write_phase(-16));
    for (int position = 0; position < scan_positions; ++position) {
        pending_.push_back(access(opcode_write, clock_control_address, 3, expect_done("CLOCK_CONTROL re-arm")));
        pending_.push_back(pause(settle_us_));
        pending_.push_back(access(opcode_read, clock_status_address, 0, [this](Transfer& done) {
            if (done.status != status_done || done.result.empty()) {
                fail("CLOCK_STATUS read in the scan ended with status " + std::to_string(done.status));
                scans.back().push_back({phase, false, false});
                return;
            }
            scans.back().push_back({phase, (done.result[0] & 0x10) != 0, (done.result[0] & 0x20) != 0});
        }));
        pending_.push_back(write_phase(1));
    }
    pending_.push_back([this](int64_t) {
        choose();
        return true;
    });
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
    if (number > 1) {
        fail("fewer than 4 positions good on both sides in two scans, " + std::to_string(common) + " in the second");
        abort_ = true;
        return;
    }

    // The middle of the left run, or of the right one, one restart of both dividers, and a second scan
    int side_middle = middle_of([](const ScanPosition& position) { return position.left; });
    if (side_middle < 0) side_middle = middle_of([](const ScanPosition& position) { return position.right; });
    if (side_middle < 0) {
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
    pending_.push_back(wait_for_grids(100.0, [this](bool good) {
        if (!good) note_("phase scan: no grid verdict in 100 us after the divider restart");
        hold_dividers();
    }));
}

// Scan mode off, both verdicts back, and REFERENCE_PHASE read until its last step has been sent.
void PhaseScan::finish_scan() {
    pending_.push_back(access(opcode_write, clock_control_address, 0, [this](Transfer& done) {
        if (done.status != status_done) fail("CLOCK_CONTROL clear ended with status " + std::to_string(done.status));
    }));
    pending_.push_back(wait_for_grids(100.0, [this](bool good) {
        if (!good) fail("no grid verdict in 100 us after the scan");
    }));
    auto handle = std::make_shared<int>(-1);
    pending_.push_back([this, handle](int64_t) {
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
    });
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

}  // namespace

extern "C" {

void bench_phase_scan_start(int port, int start_phase, long long now) {
    auto& state = *bench::current;
    state.note("phase scan on port " + std::string(1, static_cast<char>('A' + port)) + " from REFERENCE_PHASE " + std::to_string(start_phase));
    scan = std::make_unique<bench::PhaseScan>(
        state.ethernet, port, start_phase, state.test_case.real("scan_settle_us", 2.0),
        [](const std::string& check, const std::string& message) { bench::current->fail(check, message); },
        [](const std::string& message) { bench::current->note(message); });
    scan->step(now);
}

// Returns 1 while the scan runs. At its end the chosen REFERENCE_PHASE is checked against the
// case's scan_expected, within scan_tolerance steps.
int bench_phase_scan_running(long long now) {
    auto& state = *bench::current;
    state.ethernet.advance(now);
    if (!scan) return 0;
    if (!scan->step(now)) return 1;
    if (scan->found && state.test_case.has("scan_expected")) {
        const long expected = state.test_case.integer("scan_expected", 0);
        const long tolerance = state.test_case.integer("scan_tolerance", 1);
        if (std::labs(scan->phase - expected) > tolerance)
            state.fail("phase_scan", "scan ended at REFERENCE_PHASE " + std::to_string(scan->phase) + ", expected " +
                                         std::to_string(expected) + " within " + std::to_string(tolerance));
    }
    char line[200];
    std::snprintf(line, sizeof line, "phase scan ended at %lld ns at REFERENCE_PHASE %+d after %zu scan%s%s", now / 1000, scan->phase,
                  scan->scans.size(), scan->scans.size() == 1 ? "" : "s", scan->restarted ? " and a divider restart" : "");
    state.note(line);
    if (!scan->found) state.fail("phase_scan", "the scan found no position good on both sides");
    return 0;
}

void bench_receive_delay_written(int port, long long start, int taps) {
    bench::receive_delay_track(port).written(start, taps);
}

void bench_receive_delay_settled(int port, long long end, int taps) {
    bench::receive_delay_track(port).settled(end, taps, bench::current->ethernet.phys[port].settings.clock_delay_ps);
}

}  // extern "C"
