#include <algorithm>
#include <climits>
#include <cmath>
#include <cstdio>
#include <memory>

#include "bench.hpp"
#include "trim.hpp"

extern "C" {
void bench_table_write(int address, int data, long long start, long long end);
void bench_observe(int kind, long long start, long long end, long long value);
}

namespace bench {

namespace {

constexpr uint32_t board_id = 0x4C314D55;
constexpr uint32_t frames_received_address = 0x000025;
constexpr uint32_t port_stride = 0x10;
constexpr uint32_t search_control_address = 0x01000B;
constexpr uint32_t spy_row_address = 0x014000;
constexpr int delay_low = -39;
constexpr int delay_high = 88;
constexpr int delay_step = 4;
constexpr int64_t held = INT64_MAX / 4;

std::string port_name(int port) { return std::string(1, static_cast<char>('A' + port)); }
std::string signed_text(int value) { return (value > 0 ? "+" : "") + std::to_string(value); }

const std::vector<std::pair<int, std::string>> procedure_actions = {
    {80, "centre_receive_delay"}, {81, "phy_stop_preamble"}, {82, "race_search_control"}, {83, "frame_fifo_fill"},
    {84, "delay_datagram"},       {85, "clock_period"},      {86, "expect_within"},       {87, "wait_within"},
    {88, "board_reset"},          {89, "run_for"}};

const std::map<std::string, uint32_t> procedure_registers = {
    {"CROSSING_CLOCK_FREQUENCY", 0x000005}, {"CLOCK_GUARD", 0x00000B}, {"FRAMES_RECEIVED", 0x000025},
    {"FRAMES_SENT", 0x000028}};

}  // namespace

int procedure_action(const std::string& name) {
    for (const auto& entry : procedure_actions)
        if (entry.second == name) return entry.first;
    return 0;
}

long procedure_register(const std::string& name) {
    const auto found = procedure_registers.find(name);
    return found == procedure_registers.end() ? -1 : static_cast<long>(found->second);
}

// PROCEDURES

// A procedure is a list of steps, each polled until it returns true. A step may add steps, which
// run right after it.
class Procedure {
public:
    using Step = std::function<bool(int64_t)>;

    explicit Procedure(Bench& state) : state_(state), ethernet_(state.ethernet) {}
    virtual ~Procedure() = default;

    bool step(int64_t now) {
        if (!begun_) {
            begun_ = true;
            step_start_ = now;
            steps_.swap(pending_);
        }
        while (at_ < steps_.size()) {
            if (!steps_[at_](now)) return false;
            ++at_;
            step_start_ = now;
            if (!pending_.empty()) {
                steps_.insert(steps_.begin() + static_cast<long>(at_), pending_.begin(), pending_.end());
                pending_.clear();
            }
        }
        return true;
    }

protected:
    void add(Step step) { pending_.push_back(step); }

    Step call(std::function<void(int64_t)> action) {
        return [action](int64_t now) {
            action(now);
            return true;
        };
    }

    Step pause(double microseconds) {
        return [this, microseconds](int64_t now) { return now - step_start_ >= static_cast<int64_t>(microseconds * 1e6); };
    }

    Step access(int port, uint8_t opcode, uint32_t address, uint16_t count, std::vector<uint32_t> data,
                std::function<void(Transfer&)> done) {
        auto handle = std::make_shared<int>(-1);
        return [this, port, opcode, address, count, data, done, handle](int64_t) {
            if (*handle < 0) *handle = ethernet_.transfer(port, opcode, address, count, data);
            if (!ethernet_.hosts[port].finished(*handle)) return false;
            done(ethernet_.hosts[port].transfer(*handle));
            return true;
        };
    }

    void note(const std::string& message) { state_.note(message); }
    void fail(const std::string& check, const std::string& message) { state_.fail(check, message); }

    Bench& state_;
    Ethernet& ethernet_;
    int64_t step_start_ = 0;

private:
    std::vector<Step> steps_;
    std::vector<Step> pending_;
    size_t at_ = 0;
    bool begun_ = false;
};

// RECEIVE DELAY CENTRING

// The centring of the interface specification, section "Reference phase and receive delays": the
// port's delay is stepped over its range through the other port, and at each step a number of reads
// go to the port between two reads of its FRAMES_DROPPED and BURSTS_UNFRAMED. The host sets the
// middle of the widest range of steps without a loss.
class DelayCentring : public Procedure {
public:
    DelayCentring(Bench& state, int port, int reads, double read_limit_us)
        : Procedure(state), port_(port), other_(1 - port), reads_(reads), read_limit_us_(read_limit_us) {
        for (int taps = delay_low; taps <= delay_high; taps += delay_step) measure(taps);
        add(call([this](int64_t) { choose(); }));
    }

private:
    struct Result {
        int taps = 0;
        std::vector<uint32_t> before;
        std::vector<uint32_t> after;
        int answered = 0;
        bool lost = false;
    };

    uint32_t delay_address() const { return 0x00002A + port_stride * port_; }

    bool eye(int taps) const { return 25.0 * std::max(0, taps) < ethernet_.phys[port_].settings.clock_delay_ps; }

    void measure(int taps) {
        auto result = std::make_shared<Result>();
        result->taps = taps;
        move(taps);
        add(read_counters(&result->before));
        add(send_reads(result));
        add(read_counters(&result->after));
        add(call([this, result](int64_t) { results_.push_back(*result); }));
    }

    void move(int taps) {
        add(access(other_, opcode_write, delay_address(), 1, {static_cast<uint32_t>(taps) & 0xFF}, [this, taps](Transfer& done) {
            if (done.status != status_done) fail("centring", "PORT_RECEIVE_DELAY write of " + std::to_string(taps) + " to port " +
                                                                  port_name(port_) + " ended with status " + std::to_string(done.status));
            receive_delay_track(port_).written(done.start, taps);
        }));
        add(wait_moved(taps));
    }

    // PORT_RECEIVE_DELAY read through the other port until bit 31 falls.
    Step wait_moved(int taps) {
        auto handle = std::make_shared<int>(-1);
        return [this, taps, handle](int64_t now) {
            if (*handle < 0) *handle = ethernet_.transfer(other_, opcode_read, delay_address(), 1, {});
            if (!ethernet_.hosts[other_].finished(*handle)) return false;
            const Transfer& read = ethernet_.hosts[other_].transfer(*handle);
            *handle = -1;
            const uint32_t value = read.result.empty() ? 0 : read.result[0];
            if (read.status == status_done && !(value & 0x80000000u)) {
                receive_delay_track(port_).settled(read.end, taps, ethernet_.phys[port_].settings.clock_delay_ps);
                const int clamped = std::max(delay_low, std::min(delay_high, taps));
                if ((value & 0x7FFFFFFFu) != (static_cast<uint32_t>(clamped) & 0xFF))
                    fail("centring", "PORT_RECEIVE_DELAY of port " + port_name(port_) + " reads " + hex_word(value) + " after a write of " +
                                         std::to_string(taps));
                return true;
            }
            if (read.status != status_done || now - step_start_ > 100000000) {
                fail("centring", "PORT_RECEIVE_DELAY of port " + port_name(port_) + " still moving 100 us after a write of " +
                                     std::to_string(taps));
                return true;
            }
            return false;
        };
    }

    // FRAMES_DROPPED to BURSTS_UNFRAMED of the port, through the other port
    Step read_counters(std::vector<uint32_t>* into) {
        return access(other_, opcode_read_block, frames_received_address + 1 + port_stride * port_, 6, {}, [this, into](Transfer& done) {
            if (done.status != status_done || done.result.size() != 6)
                fail("centring", "counters of port " + port_name(port_) + " read ended with status " + std::to_string(done.status));
            *into = done.result;
            into->resize(6, 0);
        });
    }

    // Reads of BOARD_ID one after another, each answered at its first attempt within the limit. A
    // read left unanswered stays with the client, which repeats it, so the next step first waits
    // for it as long as a repeat takes.
    Step send_reads(std::shared_ptr<Result> result) {
        auto handle = std::make_shared<int>(-1);
        auto sent = std::make_shared<int>(0);
        auto started = std::make_shared<int64_t>(0);
        return [this, result, handle, sent, started](int64_t now) {
            Host& host = ethernet_.hosts[port_];
            const int64_t limit = static_cast<int64_t>(read_limit_us_ * 1e6);
            if (*handle < 0) {
                if (host.busy()) {
                    if (now - step_start_ > limit + static_cast<int64_t>(ethernet_.settings.host_timeout_us * 1e6)) {
                        result->lost = true;
                        return true;
                    }
                    return false;
                }
                if (*sent >= reads_) return true;
                *handle = ethernet_.transfer(port_, opcode_read, 0, 1, {});
                *started = now;
                ++*sent;
            }
            const Transfer& read = host.transfer(*handle);
            if (read.done) {
                *handle = -1;
                if (read.attempts != 1 || read.status != status_done || read.result.empty() || read.result[0] != board_id) {
                    result->lost = true;
                    return true;
                }
                ++result->answered;
                return *sent >= reads_;
            }
            if (now - *started > limit) {
                result->lost = true;
                return true;
            }
            return false;
        };
    }

    // Each step against the PHY model's eye, the middle of the widest loss-free range, and the
    // same rule applied to the model's eye.
    void choose() {
        std::string strip;
        std::vector<bool> clean;
        std::vector<bool> modelled;
        for (const auto& result : results_) {
            const long dropped = static_cast<long>(result.after[0]) - static_cast<long>(result.before[0]);
            const long unframed = static_cast<long>(result.after[5]) - static_cast<long>(result.before[5]);
            const bool loss_free = !result.lost && result.answered == reads_ && dropped == 0 && unframed == 0;
            clean.push_back(loss_free);
            modelled.push_back(eye(result.taps));
            strip += loss_free ? 'G' : '.';
            note("centring port " + port_name(port_) + ": PORT_RECEIVE_DELAY " + signed_text(result.taps) + ", " +
                 std::to_string(result.answered) + " of " + std::to_string(reads_) + " reads answered at once, FRAMES_DROPPED +" +
                 std::to_string(dropped) + ", BURSTS_UNFRAMED +" + std::to_string(unframed) + (loss_free ? ", no loss" : ", loss"));
            if (loss_free != eye(result.taps))
                fail("centring", "port " + port_name(port_) + " at PORT_RECEIVE_DELAY " + signed_text(result.taps) + (loss_free ? " lost nothing" : " lost frames") +
                                     ", but the PHY model's data eye ends at " +
                                     std::to_string(static_cast<int>(std::ceil(ethernet_.phys[port_].settings.clock_delay_ps / 25.0))) + " taps");
            // Past the eye every frame loses its start delimiter.
            if (!eye(result.taps) && (unframed < 1 || dropped != 0))
                fail("centring", "port " + port_name(port_) + " at PORT_RECEIVE_DELAY " + signed_text(result.taps) +
                                     " past the data eye: BURSTS_UNFRAMED +" + std::to_string(unframed) + " and FRAMES_DROPPED +" +
                                     std::to_string(dropped) + ", expected the reads unframed and none dropped");
        }
        note("centring port " + port_name(port_) + " from " + signed_text(delay_low) + " in steps of " + std::to_string(delay_step) + ": " + strip);

        auto middle_of = [this](const std::vector<bool>& good) {
            int best_first = -1, best_length = 0;
            for (size_t first = 0; first < good.size(); ++first) {
                if (!good[first] || (first > 0 && good[first - 1])) continue;
                size_t last = first;
                while (last + 1 < good.size() && good[last + 1]) ++last;
                if (static_cast<int>(last - first + 1) > best_length) {
                    best_first = static_cast<int>(first);
                    best_length = static_cast<int>(last - first + 1);
                }
            }
            if (best_first < 0) return INT_MIN;
            return (results_[best_first].taps + results_[best_first + best_length - 1].taps) / 2;
        };
        const int chosen = middle_of(clean);
        const int expected = middle_of(modelled);
        if (chosen == INT_MIN) {
            fail("centring", "port " + port_name(port_) + " lost frames at every step");
            return;
        }
        note("centring port " + port_name(port_) + ": PORT_RECEIVE_DELAY set to " + signed_text(chosen));
        if (chosen != expected)
            fail("centring", "port " + port_name(port_) + " centred at " + signed_text(chosen) + ", the middle of the PHY model's eye is " +
                                 signed_text(expected));
        if (state_.test_case.has("centring_expected") && chosen != state_.test_case.integer("centring_expected", 0))
            fail("centring", "port " + port_name(port_) + " centred at " + signed_text(chosen) + ", the case expects " +
                                 signed_text(static_cast<int>(state_.test_case.integer("centring_expected", 0))));
        move(chosen);
        add([this](int64_t now) {
            if (!ethernet_.hosts[port_].busy()) return true;
            if (now - step_start_ > 1000000000) {
                fail("centring", "port " + port_name(port_) + " still has an unanswered read 1 ms after the centring");
                return true;
            }
            return false;
        });
    }

    int port_;
    int other_;
    int reads_;
    double read_limit_us_;
    std::vector<Result> results_;
};

// BUS CLAIMS

namespace {

// Claims and grants of both ports on the register bus, from the design in RTL runs.
struct BusChange {
    int64_t time;
    int bits;   // bit 0 claim A, 1 granted A, 2 claim B, 3 granted B
};
std::vector<BusChange> bus_changes;
bool bus_probe = false;
std::vector<int64_t> system_resets_seen;

}  // namespace

// SEARCH_CONTROL AGAINST RUN

// A SEARCH_CONTROL write on one port and the RUN write on the other, held in their PHYs and
// started lead_ns apart in the order the case names, so that the second claim meets the first
// request. Whichever the bus grants first decides, as the interface specification states.
class SearchControlRace : public Procedure {
public:
    SearchControlRace(Bench& state, int search_port, uint32_t value, bool search_first, double lead_ns)
        : Procedure(state), search_port_(search_port), run_port_(1 - search_port), value_(value), search_first_(search_first) {
        const int first = search_first ? search_port_ : run_port_;
        const int second = 1 - first;
        add(call([this](int64_t) {
            ethernet_.phys[0].hold(held);
            ethernet_.phys[1].hold(held);
            search_ = ethernet_.transfer(search_port_, opcode_write, search_control_address, 1, {value_});
            run_ = ethernet_.transfer(run_port_, opcode_write, 0x010000, 1, {1});
        }));
        add([this](int64_t now) {
            if (ethernet_.phys[0].queued() && ethernet_.phys[1].queued()) return true;
            if (now - step_start_ > 50000000) {
                fail("bench", "race: the two requests did not reach their PHYs within 50 us");
                return true;
            }
            return false;
        });
        add(call([this, first, second, lead_ns](int64_t now) {
            released_ = now;
            ethernet_.phys[first].hold(now);
            ethernet_.phys[second].hold(now + static_cast<int64_t>(lead_ns * 1000.0));
        }));
        add([this](int64_t) {
            return ethernet_.hosts[search_port_].finished(search_) && ethernet_.hosts[run_port_].finished(run_);
        });
        add(call([this](int64_t) { judge(); }));
    }

private:
    // The first grant after the release and the claim of the other port, from the bus record
    void judge() {
        Transfer& search = ethernet_.hosts[search_port_].transfer(search_);
        Transfer& run = ethernet_.hosts[run_port_].transfer(run_);
        if (run.status != status_done) fail("access", "RUN write on port " + port_name(run_port_) + " ended with status " + std::to_string(run.status));
        bench_observe(1, run.start, run.end, 1);
        const bool taken = search.status == status_done;
        if (!taken && search.status != status_bus_error)
            fail("register", "SEARCH_CONTROL write on port " + port_name(search_port_) + " ended with status " + std::to_string(search.status));
        if (taken) bench_table_write(static_cast<int>(search_control_address), static_cast<int>(value_), search.start, search.end);

        const std::string wanted = search_first_ ? "SEARCH_CONTROL first" : "RUN first";
        if (!bus_probe) {
            note("race: no bus record in the netlist, SEARCH_CONTROL " + std::string(taken ? "taken" : "refused") + " with " + wanted + " sent");
            if (taken != search_first_) fail("bench", "race: the requests did not meet in the order sent, " + wanted);
            return;
        }
        int64_t grant_start[2] = {-1, -1}, grant_end[2] = {-1, -1}, claim_start[2] = {-1, -1};
        int previous = 0;
        for (const auto& change : bus_changes) {
            if (change.time < released_) {
                previous = change.bits;
                continue;
            }
            for (int port = 0; port < 2; ++port) {
                const int claim = 1 << (2 * port), granted = 2 << (2 * port);
                if ((change.bits & claim) && !(previous & claim) && claim_start[port] < 0) claim_start[port] = change.time;
                if ((change.bits & granted) && !(previous & granted) && grant_start[port] < 0) grant_start[port] = change.time;
                if (!(change.bits & granted) && (previous & granted) && grant_start[port] >= 0 && grant_end[port] < 0) grant_end[port] = change.time;
            }
            previous = change.bits;
        }
        if (grant_start[0] < 0 || grant_start[1] < 0 || grant_end[0] < 0 || grant_end[1] < 0) {
            fail("bench", "race: the bus record holds no grant of each port after the release");
            return;
        }
        const int first = grant_start[0] < grant_start[1] ? 0 : 1;
        const int second = 1 - first;
        const bool met = claim_start[second] >= 0 && claim_start[second] < grant_end[first];
        char line[300];
        std::snprintf(line, sizeof line,
                      "race: SEARCH_CONTROL %u on port %s %s, port %s granted first from %.1f to %.1f ns, port %s claimed at %.1f ns%s",
                      value_, port_name(search_port_).c_str(), taken ? "taken" : "refused", port_name(first).c_str(),
                      (grant_start[first] - released_) / 1000.0, (grant_end[first] - released_) / 1000.0, port_name(second).c_str(),
                      (claim_start[second] - released_) / 1000.0, met ? " under that grant" : "");
        note(line);
        if (!met) fail("bench", "race: the second claim came after the first grant ended, so the requests did not meet");
        if ((first == search_port_) != search_first_)
            fail("bench", "race: the bus granted port " + port_name(first) + " first, but the case sent " + wanted);
        // Planted fault: the SEARCH_CONTROL outcome read the other way
        const bool outcome = taken != (state_.test_case.integer("corrupt_race_outcome", 0) != 0);
        if (outcome != (first == search_port_))
            fail("register", "SEARCH_CONTROL write on port " + port_name(search_port_) + (outcome ? " taken" : " refused") + " with port " +
                                 port_name(first) + " granted first");
    }

    int search_port_;
    int run_port_;
    uint32_t value_;
    bool search_first_;
    int search_ = -1;
    int run_ = -1;
    int64_t released_ = 0;
};

// FRAME FIFO FILL

// The other port runs a spy block read of 256 words and the port's own spy block read waits for its
// grant, so the port's register protocol holds two requests in its packet buffer while frames of
// 1,514 bytes arrive back to back. Its frame FIFO fills and drops the later ones. Each flooding
// frame is a register request with a number that the port refuses, so every frame that the FIFO
// keeps gets a sequence error reply and every other one counts in FRAMES_DROPPED.
class FrameFifoFill : public Procedure {
public:
    FrameFifoFill(Bench& state, int port, int frames) : Procedure(state), port_(port), other_(1 - port), frames_(frames) {
        add(read_counters(port_, &before_));
        add(read_counters(other_, &other_before_));
        add(call([this](int64_t) {
            retries_ = ethernet_.hosts[other_].retries;
            other_read_ = ethernet_.transfer(other_, opcode_read_block, spy_row_address, 256, {});
        }));
        add(sent(other_, &other_read_));
        add(pause(3.0));
        add(call([this](int64_t) { own_read_ = ethernet_.transfer(port_, opcode_read_block, spy_row_address, 256, {}); }));
        add(sent(port_, &own_read_));
        add(pause(3.0));
        add(call([this](int64_t) { flood(); }));
        add([this](int64_t now) {
            const bool done = ethernet_.hosts[port_].finished(own_read_) && ethernet_.hosts[other_].finished(other_read_);
            if (done) last_reply_ = std::max(last_reply_, now);
            return done;
        });
        add([this](int64_t now) { return now - last_reply_ > 40000000; });
        add(call([this](int64_t) { ethernet_.hosts[port_].on_reply = nullptr; }));
        add(read_counters(port_, &after_));
        add(read_counters(other_, &other_after_));
        add(call([this](int64_t) { judge(); }));
    }

private:
    // The client has sent the request, so the pause after it starts from the request on the wire.
    Step sent(int port, const int* handle) {
        return [this, port, handle](int64_t) { return ethernet_.hosts[port].transfer(*handle).attempts > 0; };
    }

    Step read_counters(int port, std::vector<uint32_t>* into) {
        return access(other_, opcode_read_block, frames_received_address + port_stride * port, 2, {}, [this, port, into](Transfer& done) {
            if (done.status != status_done || done.result.size() != 2)
                fail("access", "frame counters of port " + port_name(port) + " read ended with status " + std::to_string(done.status));
            *into = done.result;
            into->resize(2, 0);
        });
    }

    // Read requests padded to the longest frame, numbered far from the port's expected number
    void flood() {
        Host& host = ethernet_.hosts[port_];
        first_number_ = static_cast<uint16_t>(host.sequence + 20000);
        host.on_reply = [this](const RegisterReply& reply, int64_t now) {
            const uint16_t offset = static_cast<uint16_t>(reply.sequence - first_number_);
            if (offset >= frames_) return false;
            ++replies_;
            last_reply_ = now;
            if (reply.status != status_sequence_error)
                fail("protocol", "flooding request " + std::to_string(reply.sequence) + " answered with status " + std::to_string(reply.status));
            return true;
        };
        for (int index = 0; index < frames_; ++index) {
            RegisterRequest request;
            request.sequence = static_cast<uint16_t>(first_number_ + index);
            request.opcode = opcode_read;
            request.address = 0;
            request.count = 1;
            Bytes frame = udp_frame(host.self, host.board, request.encode(), static_cast<uint16_t>(0x7000 + index));
            frame.resize(1514, 0);
            ethernet_.phys[port_].send_back_to_back(frame);
        }
        flooded_ = ethernet_.phys[port_].next_time();
        note("frame FIFO fill: " + std::to_string(frames_) + " frames of 1,514 bytes back to back on port " + port_name(port_) +
             " while both ports wait for spy blocks");
    }

    void judge() {
        const Transfer& own = ethernet_.hosts[port_].transfer(own_read_);
        const Transfer& other = ethernet_.hosts[other_].transfer(other_read_);
        for (const Transfer* read : {&own, &other})
            if (read->status != status_done || read->completed != 256)
                fail("access", "spy block on port " + port_name(read->port) + " ended with status " + std::to_string(read->status) + " after " +
                                   std::to_string(read->completed) + " words");
        const long dropped = static_cast<long>(after_[1]) - static_cast<long>(before_[1]);
        const long received = static_cast<long>(after_[0]) - static_cast<long>(before_[0]);
        const long other_dropped = static_cast<long>(other_after_[1]) - static_cast<long>(other_before_[1]);
        const long retries = ethernet_.hosts[other_].retries - retries_;
        ethernet_.phys[port_].frames_overflowed += std::max(0L, dropped);
        // Planted fault: flooding frames that the bench takes as sent on top of its own
        const long sent = frames_ + state_.test_case.integer("corrupt_overflow_frames", 0);
        char line[400];
        std::snprintf(line, sizeof line,
                      "frame FIFO fill on port %s: %d frames, %ld answered, FRAMES_DROPPED +%ld, FRAMES_RECEIVED +%ld, own block in %d attempt%s "
                      "answered %.1f us and the other port's %.1f us after the frames began; port %s FRAMES_DROPPED +%ld, %ld repeats",
                      port_name(port_).c_str(), frames_, replies_, dropped, received, own.attempts, own.attempts == 1 ? "" : "s",
                      (own.end - flooded_) * 1e-6, (other.end - flooded_) * 1e-6, port_name(other_).c_str(), other_dropped, retries);
        note(line);
        if (dropped + replies_ != sent)
            fail("ethernet", "port " + port_name(port_) + ": " + std::to_string(replies_) + " of " + std::to_string(sent) +
                                 " flooding frames answered and FRAMES_DROPPED +" + std::to_string(dropped) + ", which leaves frames uncounted");
        if (dropped < state_.test_case.integer("minimum_overflow", 1))
            fail("ethernet", "port " + port_name(port_) + ": FRAMES_DROPPED +" + std::to_string(dropped) + ", the frame FIFO did not overflow as the case needs");
        if (received < replies_ + 1)
            fail("ethernet", "port " + port_name(port_) + ": FRAMES_RECEIVED +" + std::to_string(received) + " for " + std::to_string(replies_) +
                                 " answered frames and the spy block");
        if (own.attempts != 1) fail("ethernet", "port " + port_name(port_) + ": its spy block was repeated, so it was lost");
        if (other_dropped != 0 || retries != 0 || other.attempts != 1)
            fail("ethernet", "port " + port_name(other_) + " lost frames while the other port's frame FIFO was full");
    }

    int port_;
    int other_;
    int frames_;
    uint16_t first_number_ = 0;
    long replies_ = 0;
    long retries_ = 0;
    int own_read_ = -1;
    int other_read_ = -1;
    int64_t last_reply_ = 0;
    int64_t flooded_ = 0;
    std::vector<uint32_t> before_, after_, other_before_, other_after_;
};

// CROSSING CLOCK STEPS

// The period moves linearly from its value at the change's first crossing to the target over the
// given crossings. Changes follow one another in crossing order.
void Stimulus::change_period(int from, double target_ps, int crossings) {
    PeriodChange change{from, target_ps, crossings, 0.0};
    auto at = std::upper_bound(period_changes_.begin(), period_changes_.end(), from,
                               [](int crossing, const PeriodChange& other) { return crossing < other.from; });
    period_changes_.insert(at, change);
}

double Stimulus::base_period(int slot) {
    double base = nominal_period_;
    for (auto& change : period_changes_) {
        if (slot < change.from) break;
        if (change.start == 0.0) change.start = base;
        const double progress = change.crossings > 0 ? std::min(1.0, static_cast<double>(slot - change.from) / change.crossings) : 1.0;
        base = change.start + (change.target - change.start) * progress;
    }
    return base;
}

// PHY RESET STRETCH

namespace {

int64_t stretch_cycles = -1;
int64_t startup_cycles = -1;
std::vector<std::pair<int64_t, int>> board_edges;

}  // namespace

// The PHY reset pins fall with board_reset_n and rise on the system clock edge that ends
// PHY_RESET_CYCLES after the power-up release, which itself comes on the third edge after
// board_reset_n rises. The first MDIO frame starts MDIO_STARTUP_CYCLES after the pins rise, so its
// start field comes 32 MDC periods of preamble later. Returns false until that start field is seen.
bool check_phy_reset(Bench& state, int64_t board_fall, int64_t board_rise) {
    if (stretch_cycles < 0 || startup_cycles < 0) {
        state.fail("phy_reset", "the top has no PHY_RESET_CYCLES parameter, so the stretch cannot be checked");
        return true;
    }
    for (const Phy& phy : state.ethernet.phys)
        if (phy.first_start_after_release < 0) return false;
    const double cycle = 8000.0 / (1.0 + 1e-6 * state.test_case.real("oscillator_ppm", 0.0));
    for (const Phy& phy : state.ethernet.phys) {
        const std::string name = std::string("PHY ") + static_cast<char>('A' + phy.port);
        int64_t fall = -1, rise = -1;
        for (const auto& edge : phy.reset_edges) {
            if (edge.second == 0 && edge.first >= board_fall && fall < 0) fall = edge.first;
            if (edge.second == 1 && edge.first >= board_rise && rise < 0) rise = edge.first;
        }
        if (rise < 0 || (board_fall > 0 && fall < 0)) {
            state.fail("phy_reset", name + ": reset pin edges missing around the board reset at " + std::to_string(board_fall / 1000) + " ns");
            continue;
        }
        const double stretch = (rise - board_rise) / cycle;
        const double launch = (phy.first_start_after_release - 32 * phy.mdc_period - rise) / cycle;
        char line[300];
        std::snprintf(line, sizeof line,
                      "%s: reset pin low %.1f ns after board_reset_n fell, high %.2f system cycles after it rose, first MDIO frame %.1f cycles after that",
                      name.c_str(), board_fall > 0 ? (fall - board_fall) / 1000.0 : 0.0, stretch, launch);
        state.note(line);
        if (board_fall > 0 && fall - board_fall > 1000)
            state.fail("phy_reset", name + ": reset pin fell " + std::to_string(fall - board_fall) + " ps after board_reset_n");
        // Planted fault: a stretch expected that many cycles longer
        const long expected = stretch_cycles + state.test_case.integer("corrupt_phy_reset_cycles", 0);
        if (stretch <= expected + 2 - 0.01 || stretch > expected + 3 + 0.01)
            state.fail("phy_reset", name + ": reset pin rose " + std::to_string(stretch) + " system cycles after board_reset_n, expected " +
                                        std::to_string(expected) + " after the power-up release, which comes on the third edge");
        if (std::fabs(launch - startup_cycles) > 1.5 * phy.mdc_period / cycle)
            state.fail("phy_reset", name + ": first MDIO frame " + std::to_string(launch) + " system cycles after the reset pin rose, expected " +
                                        std::to_string(startup_cycles));
        if (phy.mdc_in_reset)
            state.fail("phy_reset", name + ": " + std::to_string(phy.mdc_in_reset) + " MDC edges while the reset pin was low");
    }
    return true;
}

}  // namespace bench

// DPI

namespace {

std::unique_ptr<bench::Procedure> procedure;

}  // namespace

extern "C" {

// In RTL runs the system resets are seen inside the design, so a readout datagram's run of
// numbers follows from its send time.
void bench_procedures_open(int probe) {
    auto& state = *bench::current;
    bench::bus_probe = probe != 0;
    // Planted fault: the receiver opens a run at a repeated number with another payload, as before.
    if (!probe || state.test_case.integer("corrupt_readout_runs", 0)) return;
    const int readout_port = state.ethernet.settings.readout_port;
    auto highest = std::make_shared<std::map<int64_t, uint32_t>>();
    state.ethernet.readout.run_of = [readout_port, highest](const bench::Bytes& payload) -> int64_t {
        const auto& departures = bench::current->ethernet.networks[readout_port].readout_departures;
        const auto found = departures.find(payload);
        const int64_t sent = found == departures.end() ? INT64_MAX : found->second;
        const int64_t run = std::count_if(bench::system_resets_seen.begin(), bench::system_resets_seen.end(),
                                          [sent](int64_t reset) { return reset < sent; });
        const uint32_t number = bench::get32(payload, 0);
        if (!highest->empty() && highest->rbegin()->first > run)
            bench::current->note("readout datagram " + std::to_string(number) + " sent before a system reset arrives after datagram " +
                                 std::to_string(highest->rbegin()->second) + " of the numbers that the reset started again");
        auto& top = (*highest)[run];
        top = std::max(top, number);
        return run;
    };
}

// A system reset flushes the records committed before it ends, so the record check allows a gap
// in accept numbers across each one.
void bench_system_reset_seen(long long now) {
    bench::system_resets_seen.push_back(now);
    bench::current->ethernet.system_resets.push_back(now);
}

void bench_bus_change(long long now, int bits) { bench::bus_changes.push_back({now, bits}); }

// A core reset after RUN starts the accept numbers again, whatever brought it, a guard trip that
// the host cannot time included, so the record check takes it from the design's reset.
void bench_core_reset_seen(long long now) {
    auto& state = *bench::current;
    if (state.run_start >= 0) state.readout_restarts.push_back(now);
}

int bench_procedure_running(long long now) {
    bench::current->ethernet.advance(now);
    if (!procedure) return 0;
    if (!procedure->step(now)) return 1;
    procedure.reset();
    return 0;
}

void bench_centring_start(int port, long long now) {
    auto& state = *bench::current;
    const int reads = static_cast<int>(state.test_case.integer("centring_reads", 100));
    state.note("centring the receive delay of port " + bench::port_name(port) + " through port " + bench::port_name(1 - port) + " with " +
               std::to_string(reads) + " reads a step");
    procedure = std::make_unique<bench::DelayCentring>(state, port, reads, state.test_case.real("centring_read_limit_us", 10.0));
    procedure->step(now);
}

void bench_race_start(int search_port, int value, int search_first, long long now) {
    auto& state = *bench::current;
    procedure = std::make_unique<bench::SearchControlRace>(state, search_port, static_cast<uint32_t>(value), search_first != 0,
                                                          state.test_case.real("race_lead_ns", 100.0));
    procedure->step(now);
}

void bench_fifo_fill_start(int port, int frames, long long now) {
    procedure = std::make_unique<bench::FrameFifoFill>(*bench::current, port, frames);
    procedure->step(now);
}

// A change that many crossings from now, or from the next crossing that the stimulus builds.
void bench_clock_period(double target_ps, int ramp, int after, long long now) {
    auto& stimulus = bench::current->stimulus;
    const int from = std::max(stimulus.edges() + 1, stimulus.crossing_at(now) + after);
    stimulus.change_period(from, target_ps, ramp);
    char line[160];
    std::snprintf(line, sizeof line, "crossing clock period to %.1f ps (%.3f MHz) from crossing %d over %d crossings", target_ps,
                  1e6 / target_ps, from, ramp);
    bench::current->note(line);
}

void bench_phy_reset_cycles(int stretch, int startup) {
    bench::stretch_cycles = stretch;
    bench::startup_cycles = startup;
}

void bench_board_edge(long long now, int level) { bench::board_edges.emplace_back(now, level); }

// The power-up release is checked before the pulse, and the pulse's own release once the first
// MDIO frame after it has started. The hosts open new sessions, because the ports' expected numbers
// start again at zero.
void bench_board_reset_begin() {
    auto& state = *bench::current;
    int64_t rise = -1;
    for (const auto& edge : bench::board_edges)
        if (edge.second == 1) rise = edge.first;
    if (rise < 0 || !bench::check_phy_reset(state, 0, rise)) state.fail("phy_reset", "no MDIO frame seen after the power-up release");
    for (auto& host : state.ethernet.hosts) host.synchronized = false;
}

int bench_board_reset_checked(long long now) {
    auto& state = *bench::current;
    state.ethernet.advance(now);
    int64_t fall = -1, rise = -1;
    for (const auto& edge : bench::board_edges) (edge.second ? rise : fall) = edge.first;
    return bench::check_phy_reset(state, fall, rise) ? 1 : 0;
}

void bench_phy_stop_preamble(int port, long long duration, int bytes) {
    auto& phy = bench::current->ethernet.phys[port];
    phy.preamble_cuts_dropped = bench::current->test_case.integer("corrupt_preamble_cuts", 0) != 0;
    phy.stop_in_preamble(duration, bytes);
}

// The next readout datagram is held in the network, and the host waits until it has left the board.
void bench_delay_datagram(double microseconds) {
    auto& network = bench::current->ethernet.networks[bench::current->ethernet.settings.readout_port];
    network.delay_next_readout_us = microseconds;
    network.delayed_departure = -1;
}

int bench_datagram_held(long long now) {
    auto& state = *bench::current;
    state.ethernet.advance(now);
    const auto& network = state.ethernet.networks[state.ethernet.settings.readout_port];
    if (network.delayed_departure < 0) return 0;
    state.note("readout datagram " + std::to_string(network.delayed_sequence) + " left the board at " +
               std::to_string(network.delayed_departure / 1000) + " ns and is held back in the network");
    return 1;
}

}  // extern "C"
