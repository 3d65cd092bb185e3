#include <cstdio>
#include <map>
#include <string>

#include "ethernet.hpp"

using namespace bench;

namespace {

// BOARD STAND-IN

// Answers ARP, echo and the register protocol by the rules of the interface specification, sends
// readout datagrams, and drives its RGMII transmit pins with a clock centered on the data.
class Responder {
public:
    Responder(Ethernet& ethernet, int port, std::map<uint32_t, uint32_t>& registers)
        : registers_(registers), ethernet_(ethernet), port_(port), self_(ethernet.board(port)) {}

    // RECEIVE PINS
    void pins(uint32_t value) {
        const int clock = (value >> 5) & 1;
        if (clock == clock_) return;
        clock_ = clock;
        const int nibble = value & 0xF;
        const int control = (value >> 4) & 1;
        if (clock) {
            low_ = nibble;
            low_control_ = control;
            return;
        }
        if (low_ < 0) return;
        const uint8_t byte = static_cast<uint8_t>(low_ | nibble << 4);
        low_ = -1;
        if (low_control_) {
            receiving_.push_back(byte);
            return;
        }
        if (receiving_.empty()) return;
        size_t start = 0;
        while (start < receiving_.size() && receiving_[start] == 0x55) ++start;
        if (start == 7 && receiving_.size() > 12 && receiving_[7] == 0xD5) {
            const Bytes body(receiving_.begin() + 8, receiving_.end() - 4);
            const size_t end = receiving_.size() - 4;
            const uint32_t fcs = receiving_[end] | receiving_[end + 1] << 8 | receiving_[end + 2] << 16 |
                                 static_cast<uint32_t>(receiving_[end + 3]) << 24;
            if (crc32(body.data(), body.size()) == fcs) handle(body);
            else ++bad_frames;
        } else {
            ++bad_frames;
        }
        receiving_.clear();
    }

    // TRANSMIT PINS
    int64_t next_time() const { return pending_clock_ >= 0 ? std::min(pending_clock_, next_edge_) : next_edge_; }

    void step(int64_t now) {
        if (pending_clock_ >= 0 && now == pending_clock_) {
            ethernet_.phys[port_].transmit_edge(now, level_);
            pending_clock_ = -1;
            return;
        }
        level_ = 1 - level_;
        int nibble = 0;
        int control = 0;
        if (level_ == 1 && at_ >= wire_.size()) {
            wire_.clear();
            at_ = 0;
            if (gap_ < 12) ++gap_;
            else if (!out_.empty()) {
                wire_.assign(7, 0x55);
                wire_.push_back(0xD5);
                Bytes frame = out_.front();
                out_.pop_front();
                if (frame.size() < 60) frame.resize(60, 0);
                wire_.insert(wire_.end(), frame.begin(), frame.end());
                uint32_t crc = crc32(frame.data(), frame.size());
                if (corrupt_fcs) {
                    crc ^= 1;
                    --corrupt_fcs;
                }
                for (int byte = 0; byte < 4; ++byte) wire_.push_back(static_cast<uint8_t>(crc >> (8 * byte)));
            }
        }
        if (at_ < wire_.size()) {
            nibble = level_ ? wire_[at_] & 0xF : wire_[at_] >> 4;
            control = 1;
            if (!level_ && ++at_ == wire_.size()) gap_ = 0;
        }
        ethernet_.phys[port_].transmit_change(now, nibble, control);
        pending_clock_ = now + clock_shift_ps;
        next_edge_ = now + 4000;
    }

    // PROTOCOL
    void handle(const Bytes& frame) {
        const Packet packet = parse_frame(frame);
        if (packet.arp && packet.arp_operation == 1 && packet.arp_target_ip == self_.ip) {
            send(arp_frame(2, self_.mac, self_.ip, packet.arp_sender_mac, packet.arp_sender_ip, packet.source_mac));
            return;
        }
        if (packet.destination_mac != self_.mac || !packet.ipv4 || packet.destination_ip != self_.ip) return;
        Endpoint source{packet.source_mac, packet.source_ip, packet.source_port};
        if (packet.icmp && packet.icmp_type == 8) {
            send(icmp_echo_frame(0, self_, source, packet.icmp_identifier, packet.icmp_sequence, packet.icmp_data, identification_++));
            return;
        }
        if (!packet.udp || packet.destination_port != register_udp_port) return;
        RegisterRequest request;
        RegisterRequest::decode(packet.payload, &request);
        const bool flagged = request.flags & flag_resync;
        RegisterReply reply;

        // Sequence rules, first that applies
        if (cache_valid_ && cache_source_.ip == source.ip && cache_source_.port == source.port && cache_sequence_ == request.sequence) {
            send(udp_frame(self_, source, cache_, identification_++));
            return;
        }
        if (flagged && record_valid_ && record_sequence_ == request.sequence && record_source_.ip == source.ip &&
            record_source_.port == source.port) {
            refuse(request, source);
            return;
        }
        if (flagged) {
            expected_ = request.sequence;
            record_valid_ = true;
            record_sequence_ = request.sequence;
            record_source_ = source;
        } else if (request.sequence != expected_) {
            refuse(request, source);
            return;
        }

        // Execution
        ++executed;
        reply.sequence = request.sequence;
        reply.flags = static_cast<uint8_t>(flag_reply | (request.flags & flag_resync));
        reply.address = request.address;
        const bool block = request.opcode == opcode_read_block || request.opcode == opcode_write_block;
        const size_t data_words = writes(request.opcode) ? request.count : 0;
        if (request.opcode < 1 || request.opcode > 4 || request.count < 1 || request.count > (block ? 256 : 1) ||
            packet.payload.size() != 12 + 4 * data_words) {
            reply.status = status_bad_request;
        } else {
            reply.status = status_done;
            for (uint32_t word = 0; word < request.count; ++word) {
                const uint32_t address = request.address + word;
                if (!mapped(address) || (writes(request.opcode) && address == 0)) {
                    reply.status = status_bus_error;
                    break;
                }
                if (writes(request.opcode)) write(address, request.data[word]);
                else reply.data.push_back(address == 3 ? 0 : registers_.count(address) ? registers_.at(address) : 0);
                ++reply.count;
            }
        }
        expected_ = static_cast<uint16_t>(request.sequence + 1);
        reply.expected = expected_;
        cache_ = reply.encode();
        if (corrupt_reply_data) {
            --corrupt_reply_data;
            if (!reply.data.empty()) {
                reply.data[0] ^= 1;
                cache_ = reply.encode();
            }
        }
        cache_valid_ = true;
        cache_sequence_ = request.sequence;
        cache_source_ = source;
        if (drop_reply) {
            --drop_reply;
            return;
        }
        send(udp_frame(self_, source, cache_, identification_++));
    }

    void send_datagram(const std::vector<Bytes>& records, const Endpoint& destination) {
        Bytes payload;
        put32(payload, datagram_sequence_++);
        put16(payload, static_cast<uint32_t>(records.size()));
        put16(payload, record_bytes);
        for (const auto& record : records) payload.insert(payload.end(), record.begin(), record.end());
        Endpoint source = self_;
        source.port = readout_udp_port;
        send(udp_frame(source, destination, payload, identification_++));
    }

    bool idle() const { return out_.empty() && at_ >= wire_.size(); }

    std::map<uint32_t, uint32_t>& registers_;
    long executed = 0;
    long bad_frames = 0;
    long drop_reply = 0;
    long corrupt_reply_data = 0;
    long corrupt_fcs = 0;
    int64_t clock_shift_ps = 2000;

private:
    bool mapped(uint32_t address) const {
        return address <= 3 || address == 8 || (address >= 0x011000 && address < 0x011080);
    }

    void write(uint32_t address, uint32_t data) {
        if (address == 3 && (data & 1)) {
            registers_[8] = 0;
            return;
        }
        if (address >= 0x011000 && (address & 1)) data &= 0x3FFF;
        if (address != 3) registers_[address] = data;
    }

    void refuse(const RegisterRequest& request, const Endpoint& source) {
        RegisterReply reply;
        reply.sequence = request.sequence;
        reply.flags = static_cast<uint8_t>(flag_reply | (request.flags & flag_resync));
        reply.status = status_sequence_error;
        reply.address = request.address;
        reply.expected = expected_;
        send(udp_frame(self_, source, reply.encode(), identification_++));
    }

    void send(const Bytes& frame) { out_.push_back(frame); }

    Ethernet& ethernet_;
    int port_;
    Endpoint self_;
    int clock_ = 0;
    int low_ = -1;
    int low_control_ = 0;
    Bytes receiving_;
    std::deque<Bytes> out_;
    Bytes wire_;
    size_t at_ = 0;
    int gap_ = 12;
    int level_ = 0;
    int64_t next_edge_ = 30000;
    int64_t pending_clock_ = -1;
    uint16_t identification_ = 0;
    uint32_t datagram_sequence_ = 0;

    uint16_t expected_ = 0;
    bool cache_valid_ = false;
    uint16_t cache_sequence_ = 0;
    Endpoint cache_source_;
    Bytes cache_;
    bool record_valid_ = false;
    uint16_t record_sequence_ = 0;
    Endpoint record_source_;
};

// TEST BED

class Bed {
public:
    explicit Bed(const EthernetSettings& settings) {
        ethernet.configure(settings, [this](const std::string& check, const std::string& message) {
            if (fired[check]++ < 3 && verbose) std::printf("    %s: %s\n", check.c_str(), message.c_str());
        });
        for (int port = 0; port < 2; ++port) {
            responders.emplace_back(ethernet, port, registers);
            ethernet.phys[port].reset_pin(0, 1);
        }
    }

    // Moves both PHYs and both stand-ins to the given time in event order.
    void run_until(int64_t end) {
        while (now < end) {
            int64_t next = end;
            for (int port = 0; port < 2; ++port) {
                next = std::min(next, ethernet.phys[port].next_time());
                next = std::min(next, responders[port].next_time());
                next = std::min(next, mdio_next_);
            }
            now = next;
            for (int port = 0; port < 2; ++port) {
                if (ethernet.phys[port].next_time() == now) responders[port].pins(ethernet.phys[port].apply(now));
                if (responders[port].next_time() == now) responders[port].step(now);
            }
            if (mdio_next_ == now) mdio_step();
            ethernet.advance(now);
        }
    }

    bool run_while(const std::function<bool()>& busy, double limit_us) {
        const int64_t limit = now + static_cast<int64_t>(limit_us * 1e6);
        while (busy() && now < limit) run_until(now + 200000);
        return !busy();
    }

    Transfer transfer(int port, uint8_t opcode, uint32_t address, uint16_t count, std::vector<uint32_t> data = {}) {
        const int handle = ethernet.transfer(port, opcode, address, count, data);
        run_while([&] { return !ethernet.hosts[port].finished(handle); }, 5000);
        return ethernet.hosts[port].transfer(handle);
    }

    // MDIO master of port A: one frame of bits, MDC at 2.5 MHz, data set at the falling edge
    void mdio_frame(const std::vector<int>& bits) {
        mdio_bits_ = bits;
        mdio_at_ = 0;
        mdio_next_ = now + 200000;
        mdio_level_ = 1;
        run_while([&] { return mdio_at_ < mdio_bits_.size() || mdio_next_ < INT64_MAX; }, 200);
    }

    void mdio_step() {
        mdio_level_ = 1 - mdio_level_;
        if (mdio_level_) {
            const int line = phy_drive_ >= 0 ? phy_drive_ : master_bit_ >= 0 ? master_bit_ : 1;
            mdio_sampled_.push_back(line);
            const int drive = ethernet.phys[0].mdio_rise(now, line);
            phy_drive_ = drive;
        } else {
            ethernet.phys[0].mdio_fall(now);
            if (mdio_at_ >= mdio_bits_.size()) {
                mdio_next_ = INT64_MAX;
                return;
            }
            const int bit = mdio_bits_[mdio_at_++];
            if (bit >= 0 && bit != master_bit_) ethernet.phys[0].mdio_change(now, bit);
            master_bit_ = bit;
        }
        mdio_next_ = now + 200000;
    }

    std::vector<int> mdio_sampled_;
    std::map<uint32_t, uint32_t> registers = {{0, 0x4C314D55}, {1, 1}, {2, 9}, {8, 0}};
    Ethernet ethernet;
    std::vector<Responder> responders;
    std::map<std::string, int> fired;
    int64_t now = 0;
    bool verbose = true;

private:
    std::vector<int> mdio_bits_;
    size_t mdio_at_ = 0;
    int64_t mdio_next_ = INT64_MAX;
    int mdio_level_ = 0;
    int phy_drive_ = -1;
    int master_bit_ = -1;
};

EthernetSettings default_settings() {
    EthernetSettings settings;
    settings.phy[0].ppm = 100.0;
    settings.phy[1].ppm = -100.0;
    settings.phy[1].drift_ppm = 30.0;
    settings.phy[1].drift_us = 200.0;
    settings.host_timeout_us = 60.0;
    settings.readout.mac = 0x020000000100ull;
    settings.readout.ip = 0x0A4C09C8;
    settings.readout.port = 50100;
    return settings;
}

int failures = 0;

void verdict(const std::string& name, bool passed, const std::string& detail = "") {
    std::printf("%s  %s%s%s\n", passed ? "PASS" : "FAIL", name.c_str(), detail.empty() ? "" : "  ", detail.c_str());
    failures += !passed;
}

std::string fired_text(const std::map<std::string, int>& fired) {
    std::string text;
    for (const auto& entry : fired) text += (text.empty() ? "" : ",") + entry.first;
    return text.empty() ? "nothing" : text;
}

bool fired_exactly(const Bed& bed, const std::set<std::string>& checks) {
    std::set<std::string> seen;
    for (const auto& entry : bed.fired) seen.insert(entry.first);
    return seen == checks;
}

void open_session(Bed& bed) {
    for (int port = 0; port < 2; ++port) bed.ethernet.hosts[port].start_session(bed.now);
    bed.run_while([&] {
        return !(bed.ethernet.hosts[0].echo_answered && bed.ethernet.hosts[1].echo_answered);
    }, 200);
}

// RECORDS

Bytes synthetic_record(int crossing, uint32_t number, uint32_t flags, int corrupt_byte = -1) {
    Bytes record;
    put16(record, record_bytes);
    put16(record, static_cast<uint32_t>(crossing % 3564));
    put32(record, static_cast<uint32_t>(crossing / 3564));
    put32(record, number);
    put32(record, 0x3FFFFFFF);
    put16(record, flags);
    for (int row = 0; row < 3; ++row)
        for (int byte = 0; byte < row_bytes; ++byte)
            record.push_back(byte >= 48 ? (byte == 48 ? (crossing - 1 + row) & 0x3F : 0)
                                        : static_cast<uint8_t>((crossing - 1 + row) * 7 + byte));
    if (corrupt_byte >= 0) record[corrupt_byte] ^= 0x04;
    return record;
}

RecordHooks synthetic_hooks() {
    RecordHooks hooks;
    hooks.position = [](int crossing) { return crossing % 3564; };
    hooks.row_check = [](int crossing, const Bytes& row, Bytes* expected) {
        *expected = record_row(synthetic_record(crossing, 0, 0), 1);
        return row == *expected ? 1 : 0;
    };
    hooks.masks = [](int) { return std::set<uint32_t>{0x3FFFFFFF}; };
    hooks.number_reset_between = [](int, int) { return false; };
    return hooks;
}

// Sends accepts 100 crossings apart in datagrams of one to eight records, dropping the ones listed.
void readout_run(Bed& bed, const std::set<int>& dropped, const std::set<int>& silent, int corrupt_record,
                 std::vector<AcceptSent>* accepts) {
    std::vector<Bytes> batch;
    uint32_t number = 0;
    int datagrams = 0;
    bool after_drop = false;
    for (int index = 0; index < 40; ++index) {
        const int crossing = 3500 + 100 * index;
        accepts->push_back({crossing, bed.now});
        if (silent.count(index)) continue;
        ++number;
        if (dropped.count(index)) {
            after_drop = true;
            continue;
        }
        batch.push_back(synthetic_record(crossing, number, after_drop ? 8 : 0, index == corrupt_record ? 18 + 50 + 10 : -1));
        after_drop = false;
        if (static_cast<int>(batch.size()) >= 1 + datagrams % 8) {
            ++datagrams;
            bed.responders[0].send_datagram(batch, bed.ethernet.settings.readout);
            batch.clear();
        }
    }
    if (!batch.empty()) bed.responders[0].send_datagram(batch, bed.ethernet.settings.readout);
    bed.run_while([&] { return !bed.responders[0].idle(); }, 500);
    bed.run_until(bed.now + 30000000);
}

// TESTS

void test_session_and_transfers() {
    Bed bed(default_settings());
    open_session(bed);
    verdict("ARP and echo on both ports", bed.ethernet.hosts[0].echo_answered && bed.ethernet.hosts[1].echo_answered,
            "fired " + fired_text(bed.fired));

    Transfer write = bed.transfer(0, opcode_write, 8, 1, {0x12345678});
    Transfer read = bed.transfer(1, opcode_read, 8, 1);
    verdict("single write on A, read on B", write.status == status_done && read.result == std::vector<uint32_t>{0x12345678});

    std::vector<uint32_t> block;
    for (int index = 0; index < 128; ++index) block.push_back(index & 1 ? index : 0xC0DE0000u + index);
    Transfer block_write = bed.transfer(0, opcode_write_block, 0x011000, 128, block);
    Transfer block_read = bed.transfer(0, opcode_read_block, 0x011000, 128);
    verdict("block write and read of 128 words", block_write.status == status_done && block_read.result == block);

    Transfer refused = bed.transfer(1, opcode_read_block, 0, 6);
    verdict("bus error stops a block at the unmapped word", refused.status == status_bus_error && refused.completed == 4 &&
                                                                  refused.result.size() == 4);
    verdict("frames through PHYs at +100 and -100 ppm", bed.fired.empty() && bed.responders[0].bad_frames == 0 &&
                                                              bed.responders[1].bad_frames == 0,
            "fired " + fired_text(bed.fired) + ", setup " + std::to_string(bed.ethernet.phys[0].lowest_setup_ps) + " ps");
}

void test_scenarios() {
    Bed bed(default_settings());
    open_session(bed);
    bed.transfer(0, opcode_read, 0, 1);
    bed.transfer(1, opcode_read, 0, 1);
    for (const char* name : {"soft_reset_replay", "stale_resync", "sequence_wrap", "race_register", "race_block"}) {
        const long executed = bed.responders[0].executed + bed.responders[1].executed;
        bed.ethernet.window_restore.assign(128, 0);
        bed.ethernet.start_scenario(name, 0, bed.now);
        const bool ended = bed.run_while([&] { return bed.ethernet.scenario_running(); }, 3000);
        verdict(std::string("scenario ") + name, ended && bed.fired.empty(),
                "fired " + fired_text(bed.fired) + ", " +
                    std::to_string(bed.responders[0].executed + bed.responders[1].executed - executed) + " requests executed");
    }
    Transfer after = bed.transfer(0, opcode_read, 0, 1);
    verdict("client carries on after the scenarios", after.status == status_done && bed.fired.empty());
}

void test_lossy_network() {
    EthernetSettings settings = default_settings();
    settings.network[1].loss = 0.2;
    settings.network[1].repeat = 0.2;
    settings.network[1].reorder = 0.2;
    Bed bed(settings);
    open_session(bed);
    bool correct = true;
    for (uint32_t index = 0; index < 40; ++index) {
        bed.transfer(1, opcode_write, 8, 1, {index});
        Transfer read = bed.transfer(1, opcode_read, 8, 1);
        correct = correct && read.result == std::vector<uint32_t>{index};
    }
    const Network& network = bed.ethernet.networks[1];
    verdict("register client over a lossy network", correct && bed.fired.empty() && network.lost > 0 && network.repeated > 0,
            std::to_string(network.lost) + " lost, " + std::to_string(network.repeated) + " repeated, " +
                std::to_string(network.reordered) + " reordered, " + std::to_string(bed.ethernet.hosts[1].retries) +
                " retries, " + std::to_string(bed.responders[1].executed) + " executions for 80 requests, fired " +
                fired_text(bed.fired));
}

void test_clock_stop() {
    Bed bed(default_settings());
    open_session(bed);
    bed.ethernet.phys[1].stop_clock(bed.now, 3000000, 20);
    Transfer read = bed.transfer(1, opcode_read, 0, 1);
    verdict("receive clock stopped inside a frame", read.status == status_done && bed.ethernet.phys[1].frames_cut == 1 &&
                                                          bed.ethernet.hosts[1].retries >= 1 && bed.fired.empty(),
            std::to_string(bed.ethernet.phys[1].frames_cut) + " frames cut, " + std::to_string(bed.ethernet.hosts[1].retries) +
                " retries");
}

void test_mdio() {
    Bed bed(default_settings());
    auto frame = [](int operation, int phy, int reg, int data) {
        std::vector<int> bits(32, 1);
        bits.push_back(0);
        bits.push_back(1);
        for (int bit = 1; bit >= 0; --bit) bits.push_back((operation >> bit) & 1);
        for (int bit = 4; bit >= 0; --bit) bits.push_back((phy >> bit) & 1);
        for (int bit = 4; bit >= 0; --bit) bits.push_back((reg >> bit) & 1);
        if (operation == 1) {
            bits.push_back(1);
            bits.push_back(0);
            for (int bit = 15; bit >= 0; --bit) bits.push_back((data >> bit) & 1);
        } else {
            for (int bit = 0; bit < 18; ++bit) bits.push_back(-1);
        }
        bits.push_back(1);
        return bits;
    };
    bed.mdio_frame(frame(1, 1, 4, 0x0101));
    bed.mdio_sampled_.clear();
    bed.mdio_frame(frame(2, 1, 4, 0));
    uint32_t data = 0;
    for (size_t bit = 48; bit < 64 && bit < bed.mdio_sampled_.size(); ++bit) data = data << 1 | bed.mdio_sampled_[bit];
    const auto& writes = bed.ethernet.phys[0].mdio_writes;
    verdict("MDIO write and read of register 4", bed.fired.empty() && writes.size() == 1 && writes[0].first == 4 &&
                                                       writes[0].second == 0x0101 && data == 0x0101 && bed.mdio_sampled_[47] == 0,
            "read " + std::to_string(data) + ", fired " + fired_text(bed.fired));
}

void test_readout(const std::string& name, const std::set<int>& dropped, const std::set<int>& silent, int corrupt_record,
                  long network_drops, const std::set<std::string>& expected, const NetworkSettings& network = NetworkSettings(),
                  bool arrival_order = false) {
    EthernetSettings settings = default_settings();
    settings.network[0] = network;
    Bed bed(settings);
    bed.verbose = !expected.empty();
    bed.ethernet.networks[0].drop_next_readout = network_drops;
    open_session(bed);
    std::vector<AcceptSent> accepts;
    readout_run(bed, dropped, silent, corrupt_record, &accepts);
    bed.ethernet.readout.check_sequence(bed.ethernet.networks[0].lost_readout, network.repeat > 0);
    if (network.reorder > 0 && !bed.ethernet.networks[0].reordered) bed.fired["reorder"]++;
    RecordCheck check;
    check.check(arrival_order ? bed.ethernet.readout.records : bed.ethernet.readout.in_sequence(), accepts, synthetic_hooks(),
                [&](const std::string& which, const std::string& message) {
                    if (bed.fired[which]++ < 2) std::printf("    %s: %s\n", which.c_str(), message.c_str());
                });
    verdict(name, fired_exactly(bed, expected),
            std::to_string(bed.ethernet.readout.records.size()) + " records, " + std::to_string(check.rows_checked) +
                " rows checked, " + std::to_string(check.skipped_accepts) + " accepts skipped, fired " + fired_text(bed.fired));
}

void test_planted(const std::string& name, const std::function<void(Bed&)> plant, const std::set<std::string>& expected) {
    Bed bed(default_settings());
    plant(bed);
    open_session(bed);
    bed.transfer(0, opcode_write, 8, 1, {5});
    for (int port = 0; port < 2; ++port)
        if (bed.transfer(port, opcode_read, 8, 1).result != std::vector<uint32_t>{5}) bed.fired["register"]++;
    verdict(name, fired_exactly(bed, expected), "fired " + fired_text(bed.fired));
}

}  // namespace

int main() {
    test_session_and_transfers();
    test_scenarios();
    test_lossy_network();
    test_clock_stop();
    test_mdio();
    test_readout("readout datagrams and records", {}, {}, -1, 0, {});
    test_readout("readout with records dropped at the board", {5, 6, 20}, {}, -1, 0, {});
    NetworkSettings disordered;
    disordered.reorder = 0.3;
    disordered.repeat = 0.1;
    test_readout("readout over a network that reorders and repeats", {5}, {}, -1, 0, {}, disordered);

    // Planted faults
    test_readout("planted: corrupted record byte", {}, {}, 9, 0, {"readout_record"});
    test_readout("planted: datagram lost outside the network model", {}, {}, -1, 1, {"readout_sequence"});
    test_readout("planted: record dropped without a gap in accept numbers", {}, {7}, -1, 0, {"readout_gap"});
    test_readout("planted: reordered records checked in arrival order", {5}, {}, -1, 0, {"readout_record"}, disordered, true);
    test_planted("planted: wrong reply address", [](Bed& bed) { bed.ethernet.networks[0].corrupt_next_reply = 2; }, {"reply"});
    test_planted("planted: wrong reply data", [](Bed& bed) { bed.responders[1].corrupt_reply_data = 1; }, {"register"});
    test_planted("planted: transmit clock 0.5 ns after the data", [](Bed& bed) { bed.responders[0].clock_shift_ps = 500; },
                 {"phy_timing"});
    test_planted("planted: bad FCS from the board", [](Bed& bed) { bed.responders[1].corrupt_fcs = 2; }, {"ethernet_frame"});
    std::printf("%d failed\n", failures);
    return failures ? 1 : 0;
}
