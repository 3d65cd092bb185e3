#include <cstdio>

#include "ethernet.hpp"

namespace bench {

namespace {

constexpr uint32_t board_id = 0x4C314D55;
constexpr uint32_t scratch = 0x000008;
constexpr uint32_t soft_reset = 0x000003;
constexpr uint32_t core_status = 0x010001;
constexpr uint32_t window_base = 0x011000;
constexpr int window_words = 128;

uint32_t race_word(int port, int index) {
    // High words keep 14 bits, so both patterns stay inside them.
    if (index & 1) return static_cast<uint32_t>((port ? 0x1500 : 0x2A00) | (index >> 1));
    return (port ? 0x5B000000u : 0xA5000000u) | static_cast<uint32_t>(index << 8);
}

}  // namespace

// SCENARIOS

// A scenario is a list of steps, each polled until it returns true. Requests of the protocol
// scenarios go out as raw datagrams with chosen numbers, and their replies are taken before the
// host client sees them.
class Scenario {
public:
    Scenario(Ethernet& ethernet, const std::string& name, int port, FailFunction fail)
        : ethernet_(ethernet), name_(name), port_(port), other_(1 - port), fail_(fail) {}

    bool step(int64_t now) {
        while (at_ < steps_.size()) {
            if (!steps_[at_](now)) return false;
            ++at_;
            step_start_ = now;
        }
        return true;
    }

    void build();
    void release() {
        ethernet_.hosts[port_].on_reply = nullptr;
        ethernet_.hosts[port_].suspended = false;
    }
    std::vector<uint32_t> window_restore;

private:
    using Step = std::function<bool(int64_t)>;

    void fail(const std::string& message) { fail_("protocol", name_ + ": " + message); }

    RegisterRequest request(uint16_t sequence, uint8_t flags, uint8_t opcode, uint32_t address, std::vector<uint32_t> data) {
        RegisterRequest result;
        result.sequence = sequence;
        result.flags = flags;
        result.opcode = opcode;
        result.address = address;
        result.count = static_cast<uint16_t>(writes(opcode) ? data.size() : 1);
        if (writes(opcode)) result.data = data;
        return result;
    }

    Step send(const RegisterRequest& datagram) {
        return [this, datagram](int64_t now) {
            ethernet_.hosts[port_].send_raw(datagram, now);
            return true;
        };
    }

    Step pause(double microseconds) {
        return [this, microseconds](int64_t now) { return now - step_start_ >= static_cast<int64_t>(microseconds * 1e6); };
    }

    // Waits for the reply to one number and checks its status, expected number and first data word.
    Step expect(uint16_t sequence, uint8_t status, uint16_t expected, int64_t data = -1) {
        return [this, sequence, status, expected, data](int64_t now) {
            for (auto reply = replies_.begin(); reply != replies_.end(); ++reply) {
                if (reply->sequence != sequence) continue;
                if (reply->status != status || reply->expected != expected)
                    fail("reply to " + std::to_string(sequence) + " has status " + std::to_string(reply->status) +
                         " and expected number " + std::to_string(reply->expected) + ", wanted status " +
                         std::to_string(status) + " and " + std::to_string(expected));
                else if (data >= 0 && (reply->data.empty() || reply->data[0] != static_cast<uint32_t>(data)))
                    fail("reply to " + std::to_string(sequence) + " reads " +
                         (reply->data.empty() ? std::string("nothing") : hex_word(reply->data[0])) + ", expected " +
                         hex_word(static_cast<uint32_t>(data)));
                replies_.erase(reply);
                return true;
            }
            if (now - step_start_ > static_cast<int64_t>(ethernet_.settings.host_timeout_us * 1e6)) {
                fail("no reply to " + std::to_string(sequence));
                return true;
            }
            return false;
        };
    }

    // Runs one transfer on a port's own client and checks its outcome.
    Step client(int port, uint8_t opcode, uint32_t address, std::vector<uint32_t> data, uint16_t count,
                std::function<void(Transfer&)> check) {
        auto handle = std::make_shared<int>(-1);
        return [this, port, opcode, address, data, count, check, handle](int64_t now) {
            (void)now;
            if (*handle < 0) *handle = ethernet_.transfer(port, opcode, address, count, data);
            if (!ethernet_.hosts[port].finished(*handle)) return false;
            check(ethernet_.hosts[port].transfer(*handle));
            return true;
        };
    }

    // The client finishes its outstanding request before the scenario takes the port's replies.
    bool take_replies() {
        Host& host = ethernet_.hosts[port_];
        host.suspended = true;
        if (host.waiting()) return false;
        host.on_reply = [this](const RegisterReply& reply, int64_t) {
            replies_.push_back(reply);
            return true;
        };
        return true;
    }

    void resume_client(uint16_t next) {
        steps_.push_back([this, next](int64_t) {
            release();
            ethernet_.hosts[port_].sequence = next;
            ethernet_.hosts[port_].synchronized = true;
            return true;
        });
    }

    void expect_done(Transfer& transfer, const std::string& what) {
        if (transfer.status != status_done) fail(what + " ended with status " + std::to_string(transfer.status));
    }

    Ethernet& ethernet_;
    std::string name_;
    int port_;
    int other_;
    FailFunction fail_;
    std::vector<Step> steps_;
    size_t at_ = 0;
    int64_t step_start_ = 0;
    std::vector<RegisterReply> replies_;
    std::vector<uint32_t> values_;
};

void Scenario::build() {
    Host& host = ethernet_.hosts[port_];

    // Reply to a soft reset lost: the repeat is answered from the cache and resets nothing.
    if (name_ == "soft_reset_replay") {
        const uint16_t n = host.sequence;
        const uint32_t marker = 0x5EC00000u | n;
        const RegisterRequest reset = request(static_cast<uint16_t>(n + 1), 0, opcode_write, soft_reset, {1});
        const RegisterRequest opening = request(n, flag_resync, opcode_read, scratch, {});
        steps_.push_back([this](int64_t) { return take_replies(); });
        steps_.push_back(client(other_, opcode_write, scratch, {0x11111111}, 1, [this](Transfer& t) { expect_done(t, "SCRATCH write"); }));
        steps_.push_back(send(opening));
        steps_.push_back(expect(n, status_done, static_cast<uint16_t>(n + 1), 0x11111111));
        steps_.push_back(send(reset));
        steps_.push_back([this](int64_t now) {
            ethernet_.system_resets.push_back(now);
            return true;
        });
        steps_.push_back(pause(ethernet_.settings.host_timeout_us));
        steps_.push_back([this, n](int64_t) {
            for (auto reply = replies_.begin(); reply != replies_.end();)
                reply = reply->sequence == static_cast<uint16_t>(n + 1) ? replies_.erase(reply) : reply + 1;
            return true;
        });
        steps_.push_back(client(other_, opcode_read, scratch, {}, 1, [this](Transfer& t) {
            expect_done(t, "SCRATCH read after the reset");
            if (t.result.empty() || t.result[0] != 0) fail("SCRATCH reads " + (t.result.empty() ? std::string("nothing") : hex_word(t.result[0])) + " after the system reset");
        }));
        steps_.push_back(client(other_, opcode_write, scratch, {marker}, 1, [this](Transfer& t) { expect_done(t, "marker write"); }));
        steps_.push_back(send(reset));
        steps_.push_back(expect(static_cast<uint16_t>(n + 1), status_done, static_cast<uint16_t>(n + 2)));
        steps_.push_back(send(opening));
        steps_.push_back(expect(n, status_sequence_error, static_cast<uint16_t>(n + 2)));
        steps_.push_back(pause(5.0));
        steps_.push_back(send(request(static_cast<uint16_t>(n + 2), 0, opcode_read, scratch, {})));
        steps_.push_back(expect(static_cast<uint16_t>(n + 2), status_done, static_cast<uint16_t>(n + 3), marker));
        resume_client(static_cast<uint16_t>(n + 3));
        return;
    }

    // Late copy of a flagged request: refused with the expected number and not executed.
    if (name_ == "stale_resync") {
        const uint16_t n = static_cast<uint16_t>(host.sequence + 1000);
        const RegisterRequest opening = request(n, flag_resync, opcode_write, scratch, {0x0E0E0E0E});
        steps_.push_back([this](int64_t) { return take_replies(); });
        steps_.push_back(send(opening));
        steps_.push_back(expect(n, status_done, static_cast<uint16_t>(n + 1)));
        steps_.push_back(send(request(static_cast<uint16_t>(n + 1), 0, opcode_write, scratch, {0x0E0E0001})));
        steps_.push_back(expect(static_cast<uint16_t>(n + 1), status_done, static_cast<uint16_t>(n + 2)));
        steps_.push_back(send(request(static_cast<uint16_t>(n + 2), 0, opcode_write, scratch, {0x0E0E0002})));
        steps_.push_back(expect(static_cast<uint16_t>(n + 2), status_done, static_cast<uint16_t>(n + 3)));
        steps_.push_back(send(opening));
        steps_.push_back(expect(n, status_sequence_error, static_cast<uint16_t>(n + 3)));
        steps_.push_back(send(request(static_cast<uint16_t>(n + 3), 0, opcode_read, scratch, {})));
        steps_.push_back(expect(static_cast<uint16_t>(n + 3), status_done, static_cast<uint16_t>(n + 4), 0x0E0E0002));
        resume_client(static_cast<uint16_t>(n + 4));
        return;
    }

    // Numbers run on through the wrap from 65,535 to 0.
    if (name_ == "sequence_wrap") {
        steps_.push_back([this](int64_t) { return take_replies(); });
        steps_.push_back(send(request(65534, flag_resync, opcode_read, scratch, {})));
        steps_.push_back(expect(65534, status_done, 65535));
        steps_.push_back(send(request(65535, 0, opcode_write, scratch, {0x00FFFF00})));
        steps_.push_back(expect(65535, status_done, 0));
        steps_.push_back(send(request(0, 0, opcode_read, scratch, {})));
        steps_.push_back(expect(0, status_done, 1, 0x00FFFF00));
        steps_.push_back(send(request(1, 0, opcode_read, 0, {})));
        steps_.push_back(expect(1, status_done, 2, board_id));
        resume_client(2);
        return;
    }

    // One register from both ports: reads see only written values in order, the last write is whole.
    if (name_ == "race_register") {
        const int count = 20;
        auto handles = std::make_shared<std::vector<std::pair<int, int>>>();
        auto finished = [this, handles](int64_t) {
            for (const auto& handle : *handles)
                if (!ethernet_.hosts[handle.first].finished(handle.second)) return false;
            return true;
        };
        steps_.push_back(client(0, opcode_write, scratch, {0xA0000000u - 1}, 1, [this](Transfer& t) { expect_done(t, "SCRATCH write"); }));
        steps_.push_back([this, count, handles](int64_t) {
            for (int k = 0; k < count; ++k) {
                handles->emplace_back(0, ethernet_.transfer(0, opcode_write, scratch, 1, {0xA0000000u + k}));
                handles->emplace_back(1, ethernet_.transfer(1, opcode_read, scratch, 1, {}));
            }
            return true;
        });
        steps_.push_back(finished);
        steps_.push_back([this, count, handles](int64_t) {
            int seen = -1;
            for (const auto& handle : *handles) {
                Transfer& done = ethernet_.hosts[handle.first].transfer(handle.second);
                expect_done(done, handle.first ? "SCRATCH read" : "SCRATCH write");
                if (handle.first == 0 || done.result.empty()) continue;
                const int value = static_cast<int>(done.result[0] - 0xA0000000u);
                if (value < -1 || value >= count) fail("port B read " + hex_word(done.result[0]) + ", which port A never wrote");
                else if (value < seen) fail("port B read write " + std::to_string(value) + " after write " + std::to_string(seen));
                else seen = value;
            }
            handles->clear();
            for (int k = 0; k < count; ++k) {
                handles->emplace_back(0, ethernet_.transfer(0, opcode_write, scratch, 1, {0xA0000000u + k}));
                handles->emplace_back(1, ethernet_.transfer(1, opcode_write, scratch, 1, {0xB0000000u + k}));
            }
            return true;
        });
        steps_.push_back(finished);
        steps_.push_back(client(0, opcode_read, scratch, {}, 1, [this, count](Transfer& t) {
            expect_done(t, "final SCRATCH read");
            const uint32_t value = t.result.empty() ? 0 : t.result[0];
            if (value != 0xA0000000u + count - 1 && value != 0xB0000000u + count - 1)
                fail("SCRATCH ends at " + hex_word(value) + ", the last write of neither port");
        }));
        return;
    }

    // Window blocks from both ports at once: every entry and the whole table come from one port.
    if (name_ == "race_block") {
        std::vector<uint32_t> blocks[2];
        for (int port = 0; port < 2; ++port)
            for (int index = 0; index < window_words; ++index) blocks[port].push_back(race_word(port, index));
        const std::vector<uint32_t> restore = window_restore;
        auto handles = std::make_shared<std::pair<int, int>>(-1, -1);
        steps_.push_back([this, blocks, handles](int64_t) {
            handles->first = ethernet_.transfer(0, opcode_write_block, window_base, window_words, blocks[0]);
            handles->second = ethernet_.transfer(1, opcode_write_block, window_base, window_words, blocks[1]);
            return true;
        });
        steps_.push_back([this, handles](int64_t) {
            return ethernet_.hosts[0].finished(handles->first) && ethernet_.hosts[1].finished(handles->second);
        });
        steps_.push_back(client(1, opcode_read_block, window_base, {}, window_words, [this, blocks](Transfer& t) {
            expect_done(t, "window read");
            if (t.result.size() != static_cast<size_t>(window_words)) return;
            const int winner = t.result[0] == blocks[1][0] ? 1 : 0;
            int mixed = 0;
            for (int index = 0; index < window_words; ++index)
                mixed += t.result[index] != blocks[winner][index];
            if (mixed)
                fail(std::to_string(mixed) + " window words differ from the block of port " +
                     static_cast<char>('A' + winner) + ", so the two blocks interleaved");
        }));
        steps_.push_back(client(0, opcode_write_block, window_base, restore, window_words,
                                [this](Transfer& t) { expect_done(t, "window restore"); }));
        return;
    }
    fail("no such scenario");
}

// BOTH PORTS

Ethernet::Ethernet() = default;
Ethernet::~Ethernet() = default;

Endpoint Ethernet::board(int port) const {
    Endpoint endpoint;
    endpoint.mac = 0x024C314D0000ull | static_cast<uint64_t>(settings.geographic_address) << 8 | static_cast<uint64_t>(port);
    endpoint.ip = 0x0A4C0000u | static_cast<uint32_t>(settings.geographic_address) << 8 | static_cast<uint32_t>(1 + port);
    endpoint.port = register_udp_port;
    return endpoint;
}

Endpoint Ethernet::host_endpoint(int port) const {
    Endpoint endpoint;
    endpoint.mac = 0x020000000010ull + static_cast<uint64_t>(port);
    endpoint.ip = 0x0A4C0000u | static_cast<uint32_t>(settings.geographic_address) << 8 | static_cast<uint32_t>(100 + port);
    endpoint.port = static_cast<uint16_t>(40000 + port);
    return endpoint;
}

void Ethernet::configure(const EthernetSettings& ethernet_settings, FailFunction fail) {
    settings = ethernet_settings;
    fail_ = fail;
    for (int port = 0; port < 2; ++port) {
        phys[port].configure(port, settings.phy[port], fail);
        networks[port].configure(settings.network[port], settings.seed + port);
        hosts[port].configure(port, host_endpoint(port), board(port), settings.host_timeout_us, fail);
        phys[port].on_frame = [this, port](const Bytes& frame, int64_t now) { networks[port].to_hosts(frame, now); };
        hosts[port].send = [this, port](const Bytes& frame, int64_t now) { networks[port].to_board(frame, now); };
    }
    readout.configure(settings.readout, fail);
    readout.expected_source = board(settings.readout_port);
    readout.expected_source.port = readout_udp_port;
}

void Ethernet::dispatch(int port, const Bytes& frame, int64_t now) {
    const Packet packet = parse_frame(frame);
    if (!packet.error.empty()) {
        fail_("ethernet_frame", std::string("port ") + static_cast<char>('A' + port) + " sent a malformed frame: " + packet.error);
        return;
    }
    const Endpoint expected = board(port);
    if (packet.source_mac != expected.mac || (packet.ipv4 && packet.source_ip != expected.ip)) {
        std::string head;
        for (size_t at = 0; at < 16 && at < frame.size(); ++at) {
            char text[4];
            std::snprintf(text, sizeof text, "%02x", frame[at]);
            head += text;
        }
        fail_("ethernet_frame", std::string("port ") + static_cast<char>('A' + port) + " sent from " +
                                    mac_text(packet.source_mac) + (packet.ipv4 ? " " + ip_text(packet.source_ip) : std::string()) +
                                    ", frame starts " + head);
        return;
    }
    if (packet.ipv4 && (packet.time_to_live != 64 || packet.ip_flags != 0x4000))
        fail_("ethernet_frame", std::string("port ") + static_cast<char>('A' + port) + " sent TTL " +
                                    std::to_string(packet.time_to_live) + " and flags " + std::to_string(packet.ip_flags));
    if (packet.udp && packet.source_port == readout_udp_port && port == settings.readout_port) {
        readout.receive(packet, now);
        return;
    }
    if (packet.destination_mac == hosts[port].self.mac) {
        hosts[port].receive(packet, now);
        return;
    }
    ++unexpected_frames;
    fail_("ethernet_frame", std::string("port ") + static_cast<char>('A' + port) + " sent a frame to " +
                                mac_text(packet.destination_mac) + " that no host here owns");
}

void Ethernet::advance(int64_t now) {
    if (now < last_advance_ + 16000) return;
    last_advance_ = now;
    Bytes frame;
    for (int port = 0; port < 2; ++port) {
        while (networks[port].take_for_board(now, &frame)) phys[port].send(frame, now);
        while (networks[port].take_for_hosts(now, &frame)) dispatch(port, frame, now);
        hosts[port].poll(now);
        if (traffic_on_[port] || traffic_handle_[port] >= 0) traffic(port, now);
    }
    if (scenario_ && scenario_->step(now)) {
        scenario_->release();
        scenario_.reset();
    }
}

int Ethernet::transfer(int port, uint8_t opcode, uint32_t address, uint16_t count, const std::vector<uint32_t>& data) {
    Transfer transfer;
    transfer.opcode = opcode;
    transfer.address = address;
    transfer.count = count;
    transfer.data = data;
    return hosts[port].submit(transfer);
}

void Ethernet::start_scenario(const std::string& name, int port, int64_t now) {
    scenario_ = std::make_unique<Scenario>(*this, name, port, fail_);
    scenario_->window_restore = window_restore;
    scenario_->build();
    if (scenario_->step(now)) {
        scenario_->release();
        scenario_.reset();
    }
}

bool Ethernet::scenario_running() const { return scenario_ != nullptr; }

void Ethernet::start_traffic(int port, bool on) { traffic_on_[port] = on; }

// Background requests: system-block blocks that must always succeed and core reads that may be refused.
void Ethernet::traffic(int port, int64_t now) {
    (void)now;
    Host& host = hosts[port];
    if (traffic_handle_[port] >= 0) {
        if (!host.finished(traffic_handle_[port])) return;
        Transfer& done = host.transfer(traffic_handle_[port]);
        traffic_handle_[port] = -1;
        ++traffic_transfers;
        if (done.address == 0) {
            if (done.status != status_done || done.result.size() != 6 || done.result[0] != board_id ||
                (done.result[2] & 0x1F) != static_cast<uint32_t>(settings.geographic_address) || done.result[3] != 0)
                fail_("traffic", std::string("port ") + static_cast<char>('A' + port) + ": system block read ended with status " +
                                     std::to_string(done.status) + " and " + std::to_string(done.result.size()) + " words");
        } else if (done.status != status_done && done.status != status_bus_error) {
            fail_("traffic", std::string("port ") + static_cast<char>('A' + port) + ": CORE_STATUS read ended with status " +
                                 std::to_string(done.status));
        }
    }
    if (!traffic_on_[port]) return;
    const bool system = (traffic_step_[port]++ & 1) == 0;
    traffic_handle_[port] = system ? transfer(port, opcode_read_block, 0, 6, {}) : transfer(port, opcode_read, core_status, 1, {});
}

}  // namespace bench
