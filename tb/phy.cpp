#include <algorithm>
#include <cmath>
#include <cstdio>

#include "ethernet.hpp"

namespace bench {

namespace {

constexpr double half_period_ps = 4000.0;
constexpr int minimum_gap_bytes = 12;
constexpr int64_t mdio_setup_ps = 10000;
constexpr int64_t mdio_hold_ps = 10000;
constexpr int64_t mdc_period_ps = 400000;
constexpr int64_t mdc_pulse_ps = 160000;

// The board's clock-present flag falls after 64 system cycles without a receive clock edge and then
// holds the receive domain in reset. A shorter stop leaves the MAC running, so a burst cut in its
// preamble ends when RX_DV is seen low after the restart.
constexpr int64_t receive_reset_after_ps = 512000;
constexpr int64_t short_stop_ps = 450000;
constexpr int64_t long_stop_ps = 650000;

std::string nanoseconds(double ps) {
    char text[32];
    std::snprintf(text, sizeof text, "%.3f ns", ps / 1000.0);
    return text;
}

}  // namespace

// SET-UP

void Phy::configure(int port_number, const PhySettings& phy_settings, FailFunction fail) {
    port = port_number;
    settings = phy_settings;
    fail_ = fail;
    next_edge_ = 60000.0 + 1357.0 * port;
    mdio_reset();
}

void Phy::fail(const std::string& check, const std::string& message) {
    if (fail_) fail_(check, std::string("PHY ") + static_cast<char>('A' + port) + ": " + message);
}

void Phy::mdio_reset() {
    mdio_registers = {{0, 0x1140}, {1, 0x796D}, {2, 0x0022}, {3, 0x1622}, {4, 0x01E1}, {9, 0x0300}};
    mdio_state_ = 0;
    mdio_ones_ = 0;
    mdio_driving_ = false;
}

void Phy::reset_pin(int64_t now, int level) {
    const bool reset = level == 0;
    if (reset && !in_reset) {
        mdio_reset();
        queue_.clear();
        if (mdio_fall_time_ == now) short_high_ = -1;
    }
    if (!reset && in_reset) {
        first_start_after_release = -1;
        writes_before_release = mdio_writes.size();
    }
    in_reset = reset;
    reset_edges.emplace_back(now, level);
}

// RECEIVE PINS

// The PHY changes its data at its internal clock edge and puts the clock edge clock_delay_ps later
// on the pins, as an RGMII-ID PHY does, so the board sees the data centered on the clock.
void Phy::generate_edge() {
    const double pi = 3.14159265358979323846;
    const double now = next_edge_;
    const double ppm = settings.ppm + settings.drift_ppm * std::sin(2.0 * pi * now / (settings.drift_us * 1e6));
    next_edge_ = now + half_period_ps / (1.0 + 1e-6 * ppm);
    const int64_t time = std::llround(now);

    // Stopped clock
    if (stop_from_ >= 0 && time >= stop_from_ && time < stop_until_) {
        if (wire_at_ < wire_.size()) {
            const bool framed = std::find(wire_.begin(), wire_.begin() + static_cast<long>(wire_at_), 0xD5) != wire_.begin() + static_cast<long>(wire_at_);
            if (!framed && stop_until_ - stop_from_ < short_stop_ps && !preamble_cuts_dropped) ++frames_cut_unframed;
            else ++frames_cut;
            wire_.clear();
            wire_at_ = 0;
        }
        uint32_t pins = 0;
        events_.emplace_back(time, pins);
        events_.emplace_back(time + std::llround(settings.clock_delay_ps), pins);
        next_edge_ = static_cast<double>(stop_until_);
        edge_count_ = 0;
        gap_bytes_ = 0;
        return;
    }
    if (stop_from_ >= 0 && time >= stop_until_) stop_from_ = -1;

    const bool rising = (edge_count_ & 1) == 0;
    ++edge_count_;
    int nibble = 0;
    int control = 0;
    if (rising && wire_at_ >= wire_.size()) {
        wire_.clear();
        wire_at_ = 0;
        error_at_ = -1;
        if (gap_bytes_ < minimum_gap_bytes) ++gap_bytes_;
        else if (!faulty_.empty()) {
            wire_ = faulty_.front().first;
            error_at_ = faulty_.front().second;
            faulty_.pop_front();
        } else if (!queue_.empty() && time >= hold_until_) {
            if (hold_until_ >= 0) held_frame_start = time + std::llround(settings.clock_delay_ps);
            hold_until_ = -1;
            const Bytes& frame = queue_.front();
            wire_.assign(7, 0x55);
            wire_.push_back(0xD5);
            wire_.insert(wire_.end(), frame.begin(), frame.end());
            const uint32_t crc = crc32(frame.data(), frame.size());
            for (int byte = 0; byte < 4; ++byte) wire_.push_back(static_cast<uint8_t>(crc >> (8 * byte)));
            queue_.pop_front();
            wire_start_ = time;
        }
    }
    if (wire_at_ < wire_.size()) {
        const uint8_t byte = wire_[wire_at_];
        nibble = rising ? byte & 0xF : byte >> 4;
        control = rising || static_cast<int>(wire_at_) != error_at_ ? 1 : 0;
        if (!rising) {
            ++wire_at_;
            if (preamble_cut_ >= 0 && static_cast<int>(wire_at_) == preamble_cut_) {
                stop_from_ = time + std::llround(half_period_ps);
                stop_until_ = stop_from_ + stop_length_;
                preamble_cut_ = -1;
            }
            if (cut_after_ >= 0 && static_cast<int>(wire_at_) == cut_after_ + 8) {
                stop_from_ = time + std::llround(half_period_ps);
                stop_until_ = stop_from_ + stop_length_;
                cut_after_ = -1;
            }
            if (wire_at_ == wire_.size()) {
                ++frames_sent;
                frame_times.emplace_back(wire_start_, time);
                gap_bytes_ = 0;
            }
        }
    }

    uint32_t pins = static_cast<uint32_t>(nibble | control << 4) | (pins_ & 0x20);
    if (!events_.empty()) pins = static_cast<uint32_t>(nibble | control << 4) | (events_.back().second & 0x20);
    events_.emplace_back(time, pins);
    events_.emplace_back(time + std::llround(settings.clock_delay_ps), (pins & 0x1F) | (rising ? 0x20 : 0));
}

int64_t Phy::next_time() {
    while (events_.empty() || events_.front().first > next_edge_ - 1.0) generate_edge();
    return events_.front().first;
}

uint32_t Phy::apply(int64_t now) {
    while (!events_.empty() && events_.front().first <= now) {
        pins_ = events_.front().second;
        events_.pop_front();
    }
    return pins_;
}

// A PHY in reset has no link, so frames given to it are lost.
void Phy::send(const Bytes& frame, int64_t now) {
    (void)now;
    if (in_reset) return;
    Bytes padded = frame;
    if (padded.size() < 60) padded.resize(60, 0);
    queue_.push_back(padded);
}

void Phy::stop_clock(int64_t now, int64_t duration, int cut_after_bytes) {
    cut_after_ = cut_after_bytes;
    stop_from_ = cut_after_bytes < 0 ? now : -1;
    stop_until_ = cut_after_bytes < 0 ? now + duration : INT64_MAX / 2;
    stop_length_ = duration;
}

// The clock stops after that many preamble bytes of the next frame. A stop close to the board's
// clock-present limit could end the burst either way, so it is refused.
void Phy::stop_in_preamble(int64_t duration, int preamble_bytes) {
    if (preamble_bytes < 1 || preamble_bytes > 7)
        fail("bench", "a stop inside the preamble needs 1 to 7 preamble bytes, not " + std::to_string(preamble_bytes));
    if (duration >= short_stop_ps && duration <= long_stop_ps)
        fail("bench", "a receive clock stop of " + nanoseconds(static_cast<double>(duration)) + " lies too close to the " +
                          nanoseconds(static_cast<double>(receive_reset_after_ps)) + " after which the board resets the receive domain");
    preamble_cut_ = preamble_bytes;
    stop_length_ = duration;
}

// Frames that go out ahead of the queue with the shortest gap, so that they can fill the board's frame FIFO.
void Phy::send_back_to_back(const Bytes& frame) {
    if (in_reset) return;
    Bytes wire(7, 0x55);
    wire.push_back(0xD5);
    wire.insert(wire.end(), frame.begin(), frame.end());
    if (wire.size() < 68) wire.resize(68, 0);
    const uint32_t crc = crc32(wire.data() + 8, wire.size() - 8);
    for (int byte = 0; byte < 4; ++byte) wire.push_back(static_cast<uint8_t>(crc >> (8 * byte)));
    faulty_.emplace_back(wire, -1);
    ++frames_back_to_back;
}

bool PhyFault::skipped() const {
    return delimiter != 0xD5;
}

bool PhyFault::dropped() const {
    return !skipped() && (fcs || error_byte >= 0 || cut >= 0 || (length >= 0 && (length < 64 || length > 1522)));
}

// A faulty frame goes out before the queued ones. RX_CTL carries RX_DV xor RX_ER on the falling
// edge, so the error byte has RX_CTL low in its second half.
void Phy::send_faulty(const Bytes& frame, const PhyFault& fault) {
    if (in_reset) return;
    Bytes data = frame;
    if (fault.length >= 0) data.resize(static_cast<size_t>(std::max(0, fault.length - 4)), 0);
    else if (data.size() < 60) data.resize(60, 0);
    const uint32_t crc = crc32(data.data(), data.size());
    for (int byte = 0; byte < 4; ++byte) data.push_back(static_cast<uint8_t>(crc >> (8 * byte)));
    if (fault.fcs) data[data.size() - 4] ^= 0x01;

    Bytes wire(static_cast<size_t>(fault.preamble), 0x55);
    wire.push_back(static_cast<uint8_t>(fault.delimiter));
    const int first = static_cast<int>(wire.size());
    wire.insert(wire.end(), data.begin(), data.end());
    if (fault.cut >= 0) wire.resize(static_cast<size_t>(first + fault.cut));
    faulty_.emplace_back(wire, fault.error_byte >= 0 ? first + fault.error_byte : -1);
    ++frames_injected;
    if (fault.dropped()) ++frames_faulted;
    if (fault.skipped()) ++frames_skipped;
}

bool Phy::idle() const {
    return queue_.empty() && faulty_.empty() && wire_at_ >= wire_.size();
}

// TRANSMIT PINS

// Each board edge is sampled transmit_delay_ps later, once the pins that follow it are known, so
// both the setup before and the hold after the sampling point can be measured.
void Phy::resolve_samples(int64_t before, bool inclusive) {
    while (!samples_.empty() && (samples_.front().first < before || (inclusive && samples_.front().first == before))) {
        const int64_t sample = samples_.front().first;
        const int level = samples_.front().second;
        samples_.pop_front();
        if (!in_reset && change_time_ >= 0) {
            const double setup = static_cast<double>(sample - change_time_);
            if (setup < lowest_setup_ps) lowest_setup_ps = setup;
            if (setup < settings.setup_ps) {
                ++timing_violations;
                fail("phy_timing", "transmit pins changed " + nanoseconds(setup) + " before the sampling point at " +
                                       std::to_string(sample) + " ps, setup " + nanoseconds(settings.setup_ps));
            }
        }
        last_sample_ = sample;
        take_nibble(level, value_ & 0xF, (value_ >> 4) & 1, sample);
    }
}

void Phy::transmit_change(int64_t now, int data, int control) {
    const int value = (data & 0xF) | (control & 1) << 4;
    if (value == value_ && change_time_ >= 0) return;
    resolve_samples(now, false);
    if (!in_reset && last_sample_ >= 0 && last_edge_ >= 0) {
        const double hold = static_cast<double>(now - last_sample_);
        if (hold < lowest_hold_ps) lowest_hold_ps = hold;
        if (hold < settings.hold_ps) {
            ++timing_violations;
            fail("phy_timing", "transmit pins changed " + nanoseconds(hold) + " after the sampling point at " +
                                   std::to_string(last_sample_) + " ps, hold " + nanoseconds(settings.hold_ps));
        }
    }
    value_ = value;
    change_time_ = now;
}

void Phy::transmit_edge(int64_t now, int level) {
    resolve_samples(now, true);
    if (!in_reset && last_edge_ >= 0 && now - last_edge_ < 3500)
        fail("phy_timing", "transmit clock half period of " + nanoseconds(static_cast<double>(now - last_edge_)));
    last_edge_ = now;
    samples_.emplace_back(now + std::llround(settings.transmit_delay_ps), level);
}

// Rising edges carry the low nibble and TX_EN, falling edges the high nibble and TX_EN xor TX_ER.
void Phy::take_nibble(int level, int nibble, int control, int64_t time) {
    if (level) {
        low_nibble_ = nibble;
        low_control_ = control;
        return;
    }
    if (low_nibble_ < 0) return;
    const uint8_t byte = static_cast<uint8_t>(low_nibble_ | nibble << 4);
    const bool enable = low_control_ != 0;
    const bool error = (control != 0) != enable;
    low_nibble_ = -1;

    if (!enable) {
        if (frame_active_) end_frame(time);
        if (error && !in_reset) fail("ethernet_frame", "TX_ER without TX_EN at " + std::to_string(time) + " ps");
        ++idle_bytes_;
        return;
    }
    if (!frame_active_) {
        if (idle_bytes_ < minimum_gap_bytes)
            fail("ethernet_gap", "frame starts " + std::to_string(idle_bytes_) + " bytes after the previous one");
        frame_active_ = true;
        receiving_.clear();
        receiving_error_ = false;
    }
    receiving_.push_back(byte);
    receiving_error_ = receiving_error_ || error;
}

void Phy::end_frame(int64_t time) {
    frame_active_ = false;
    idle_bytes_ = 0;
    if (in_reset) return;

    std::string problem;
    size_t start = 0;
    while (start < receiving_.size() && receiving_[start] == 0x55) ++start;
    if (start != 7 || start >= receiving_.size() || receiving_[start] != 0xD5)
        problem = "preamble of " + std::to_string(start) + " bytes without a start delimiter after seven";
    const Bytes body(receiving_.begin() + std::min(receiving_.size(), start + 1), receiving_.end());
    if (problem.empty() && (body.size() < 64 || body.size() > 1522))
        problem = "frame of " + std::to_string(body.size()) + " bytes with FCS";
    if (problem.empty()) {
        const size_t size = body.size() - 4;
        const uint32_t crc = crc32(body.data(), size);
        const uint32_t sent = body[size] | body[size + 1] << 8 | body[size + 2] << 16 | static_cast<uint32_t>(body[size + 3]) << 24;
        if (crc != sent) problem = "FCS wrong";
    }
    if (problem.empty() && receiving_error_) problem = "TX_ER inside the frame";
    // A system reset cuts the frame that the board is sending, which the specification allows.
    if (!problem.empty() && system_reset_at >= 0 && time >= system_reset_at && time <= system_reset_at + 100000) {
        ++frames_cut_by_reset;
        return;
    }
    if (!problem.empty()) {
        ++bad_frames;
        fail("ethernet_frame", problem + " at " + std::to_string(time) + " ps");
        return;
    }
    ++frames_received;
    if (on_frame) on_frame(Bytes(body.begin(), body.end() - 4), time);
}

// MDIO

int Phy::mdio_rise(int64_t now, int level) {
    if (mdio_last_rise_ >= 0 && now - mdio_last_rise_ < mdc_period_ps)
        fail("mdio_timing", "MDC period of " + nanoseconds(static_cast<double>(now - mdio_last_rise_)));
    if (mdio_fall_time_ >= 0 && now - mdio_fall_time_ < mdc_pulse_ps)
        fail("mdio_timing", "MDC low for " + nanoseconds(static_cast<double>(now - mdio_fall_time_)));
    if (!mdio_driving_ && mdio_change_time_ >= 0 && now - mdio_change_time_ < mdio_setup_ps)
        fail("mdio_timing", "MDIO changed " + nanoseconds(static_cast<double>(now - mdio_change_time_)) + " before MDC rose");
    if (short_high_ >= 0) fail("mdio_timing", "MDC high for " + nanoseconds(static_cast<double>(short_high_)));
    short_high_ = -1;
    if (mdio_last_rise_ >= 0) mdc_period = now - mdio_last_rise_;
    mdio_last_rise_ = now;
    mdio_rise_time_ = now;
    if (in_reset) {
        ++mdc_in_reset;
        mdio_reset();
        return -1;
    }

    switch (mdio_state_) {
    // Preamble and start
    case 0:
        if (level) {
            ++mdio_ones_;
            return -1;
        }
        if (mdio_ones_ >= 32) {
            mdio_state_ = 1;
            if (first_start_after_release < 0) first_start_after_release = now;
        } else {
            ++mdio_errors;
            fail("mdio", "frame after a preamble of " + std::to_string(mdio_ones_) + " ones");
        }
        mdio_ones_ = 0;
        return -1;
    case 1:
        if (!level) {
            ++mdio_errors;
            fail("mdio", "start field 00");
            mdio_state_ = 0;
            return -1;
        }
        mdio_state_ = 2;
        mdio_bits_ = 0;
        mdio_shift_ = 0;
        return -1;

    // Operation, PHY and register address
    case 2: {
        mdio_shift_ = mdio_shift_ << 1 | (level & 1);
        if (++mdio_bits_ < 12) return -1;
        const int operation = static_cast<int>(mdio_shift_ >> 10);
        mdio_phy_ = (mdio_shift_ >> 5) & 31;
        mdio_register_ = mdio_shift_ & 31;
        mdio_bits_ = 0;
        mdio_shift_ = 0;
        const bool addressed = settings.phy_address < 0 || mdio_phy_ == settings.phy_address;
        if (operation == 2) {
            mdio_state_ = 3;
            mdio_read_ = addressed;
            if (addressed) {
                ++mdio_reads;
                auto found = mdio_registers.find(mdio_register_);
                mdio_data_ = found == mdio_registers.end() ? 0 : found->second;
            }
        } else if (operation == 1) {
            mdio_state_ = 4;
        } else {
            ++mdio_errors;
            fail("mdio", "operation code " + std::to_string(operation));
            mdio_state_ = 0;
        }
        return -1;
    }

    // Read: the PHY drives the second turnaround bit and the data after the rising edges
    case 3: {
        const int bit = mdio_bits_++;
        if (bit >= 17) {
            mdio_driving_ = false;
            mdio_state_ = 0;
            return -1;
        }
        if (!mdio_read_) return -1;
        mdio_driving_ = true;
        return bit == 0 ? 0 : (mdio_data_ >> (16 - bit)) & 1;
    }

    // Write: turnaround 10 and the data
    case 4: {
        mdio_shift_ = mdio_shift_ << 1 | (level & 1);
        if (++mdio_bits_ < 18) return -1;
        mdio_state_ = 0;
        if ((mdio_shift_ >> 16) != 2) {
            ++mdio_errors;
            fail("mdio", "write turnaround " + std::to_string(mdio_shift_ >> 16));
            return -1;
        }
        if (settings.phy_address >= 0 && mdio_phy_ != settings.phy_address) return -1;
        const uint16_t data = static_cast<uint16_t>(mdio_shift_ & 0xFFFF);
        mdio_writes.emplace_back(mdio_register_, data);
        if (mdio_register_ == 0 && (data & 0x8000)) {
            mdio_reset();
            return -1;
        }
        // Reset and restart of auto-negotiation clear themselves.
        mdio_registers[mdio_register_] = mdio_register_ == 0 ? data & ~0x8200 : data;
        return -1;
    }
    default:
        mdio_state_ = 0;
        return -1;
    }
}

// The board's reset cuts MDC short in the same instant in which it pulls the PHY's reset pin, in
// either order of the two calls, so a short high is judged at the next rise, unless the pin fell.
void Phy::mdio_fall(int64_t now) {
    if (!in_reset && mdio_rise_time_ >= 0 && now - mdio_rise_time_ < mdc_pulse_ps) short_high_ = now - mdio_rise_time_;
    mdio_fall_time_ = now;
}

void Phy::mdio_change(int64_t now, int level) {
    (void)level;
    if (!mdio_driving_ && mdio_last_rise_ >= 0 && now - mdio_last_rise_ < mdio_hold_ps)
        fail("mdio_timing", "MDIO changed " + nanoseconds(static_cast<double>(now - mdio_last_rise_)) + " after MDC rose");
    mdio_change_time_ = now;
}

}  // namespace bench
