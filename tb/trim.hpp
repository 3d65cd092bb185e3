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
constexpr uint32_t receive_delay_address = 0x00002A;

// GRID SCAN

struct ScanPosition {
    int phase = 0;          // REFERENCE_PHASE as written by the host
    bool left = false;      // CLOCK_STATUS bit 4
    bool right = false;     // CLOCK_STATUS bit 5
};

// The host's scan of the interface specification, section "Reference phase and receive delays",
// through one port's register client. Each step is polled until it returns true.
class PhaseScan {
public:
    using NoteFunction = std::function<void(const std::string&)>;
    PhaseScan(Ethernet& ethernet, int port, int start_phase, double settle_us, FailFunction failure, NoteFunction note);

    bool step(int64_t now);

    int phase = 0;                           // REFERENCE_PHASE the host has written, from configuration on
    bool found = false;
    bool restarted = false;                  // the first scan found too few common positions
    std::vector<std::vector<ScanPosition>> scans;
    std::vector<int> chosen;                 // position index chosen in each scan, -1 for none

private:
    using Step = std::function<bool(int64_t)>;

    Step access(uint8_t opcode, uint32_t address, uint32_t data, std::function<void(Transfer&)> done);
    Step write_phase(int steps);
    Step wait_for_grids(double limit_us, std::function<void(bool)> done);
    Step pause(double microseconds);
    void hold_dividers();
    void scan();
    void choose();
    void finish_scan();
    void fail(const std::string& message) { fail_("phase_scan", message); }

    Ethernet& ethernet_;
    int port_;
    double settle_us_;
    FailFunction fail_;
    NoteFunction note_;
    std::vector<Step> steps_;
    std::vector<Step> pending_;              // steps built by the running step, taken in after it
    size_t at_ = 0;
    bool abort_ = false;
    int64_t step_start_ = 0;
    int64_t started_ = -1;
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
