#pragma once

#include <cstdint>
#include <functional>
#include <string>
#include <vector>

#include "ethernet.hpp"

namespace bench {

constexpr uint32_t clock_status_address = 0x000004;
constexpr uint32_t clock_control_address = 0x000006;
constexpr uint32_t reference_phase_address = 0x000007;
constexpr uint32_t core_control_address = 0x010000;
constexpr uint32_t fast_command_status_address = 0x010101 + 16 * 29;
constexpr uint32_t receive_delay_address = 0x00002A;

// GRID SCAN

struct ScanPosition {
    int phase = 0;          // REFERENCE_PHASE as written by the host
    bool left = false;      // CLOCK_STATUS bit 4
    bool right = false;     // CLOCK_STATUS bit 5
};

struct PhaseScanSettings {
    int port = 0;                            // port of the scan
    int check_port = 1;                      // port of the arrival check, which may run beside the table load
    int start_phase = 0;
    double settle_us = 2.0;
    int expected_arrival = 7;                // the installation's fast-command arrival
};

// The host's scan of the interface specification, section "Reference phase and receive delays",
// through one port's register client, and the arrival check that follows it. Each step is polled
// until it returns true.
class PhaseScan {
public:
    using NoteFunction = std::function<void(const std::string&)>;
    using ResetFunction = std::function<void(int64_t)>;
    PhaseScan(Ethernet& ethernet, const PhaseScanSettings& settings, FailFunction failure, NoteFunction note, ResetFunction core_reset);

    bool step(int64_t now);
    void begin_check();

    int phase = 0;                           // REFERENCE_PHASE the host has written, from configuration on
    bool found = false;
    bool restarted = false;                  // the first scan found too few common positions
    std::vector<std::vector<ScanPosition>> scans;
    std::vector<int> chosen;                 // position index chosen in each scan, -1 for none

    bool check_started = false;
    bool holding = false;                    // a move is under way, so no core access may start
    int moves = 0;
    std::vector<int> arrivals;               // fast-command arrivals read by the check

    // trimmed, or the reason why the host reports the board and stores no trim
    std::string outcome = "trimmed";
    int guard_restarts = 0;                  // scans abandoned for a tripped crossing clock guard

private:
    using Step = std::function<bool(int64_t)>;

    Step access(uint8_t opcode, uint32_t address, uint32_t data, std::function<void(Transfer&)> done);
    Step write_phase(int steps);
    Step wait_for_bits(uint32_t bits, uint32_t value, double limit_us, std::function<void(bool)> done);
    Step wait_for_status(uint32_t bits, double limit_us, std::function<void(bool)> done);
    Step wait_for_clear(uint32_t bits, double limit_us, std::function<void(bool)> done);
    Step wait_for_lock(double limit_us);
    Step settle_phase();
    Step pause(double microseconds);
    void hold_dividers();
    void scan();
    void choose();
    void finish_scan();
    void judge(int arrival);
    void move_to_wanted_phase();
    void report(const std::string& reason, const std::string& message);
    void restart_after_guard();
    void fail(const std::string& message) { fail_("phase_scan", message); }

    Ethernet& ethernet_;
    PhaseScanSettings settings_;
    int port_;
    FailFunction fail_;
    NoteFunction note_;
    ResetFunction core_reset_;
    std::vector<Step> steps_;
    std::vector<Step> pending_;              // steps built by the running step, taken in after it
    size_t at_ = 0;
    bool abort_ = false;
    int64_t step_start_ = 0;
    int64_t started_ = -1;
    int scan_start_phase_ = 0;
    bool abandoned_ = false;
    int expected_after_move_ = -1;
};

// RECEIVE DELAY MOVES

// Spans in which a port's receive delay moves, or rests outside the PHY model's data eye, so that
// the board may drop the frames that the PHY sends then.
struct ReceiveDelayTrack {
    void written(int64_t start, int taps);
    void settled(int64_t end, int taps, double clock_delay_ps);
    long frames_at_risk(const std::vector<std::pair<int64_t, int64_t>>& frames) const;
    bool moved() const { return !spans.empty(); }

    std::vector<std::pair<int64_t, int64_t>> spans;
};

ReceiveDelayTrack& receive_delay_track(int port);

}  // namespace bench
