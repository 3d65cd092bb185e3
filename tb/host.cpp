#include <algorithm>
#include <cstdio>
#include <tuple>

#include "ethernet.hpp"

namespace bench {

namespace {

bool readout_datagram(const Packet& packet) {
    return packet.udp && packet.source_port == readout_udp_port && packet.payload.size() >= 8;
}

bool register_reply(const Packet& packet) {
    return packet.udp && packet.source_port == register_udp_port;
}

std::string microseconds(int64_t time) {
    char text[32];
    std::snprintf(text, sizeof text, "%.3f us", time * 1e-6);
    return text;
}

std::string frame_name(const Packet& packet) {
    if (readout_datagram(packet)) return "datagram " + std::to_string(get32(packet.payload, 0));
    if (packet.payload.size() < 2) return "frame";
    return (register_reply(packet) ? "reply " : "request ") + std::to_string(get16(packet.payload, 0));
}

}  // namespace

// NETWORK

void Network::configure(const NetworkSettings& network_settings, uint64_t seed) {
    settings = network_settings;
    random_.seed(seed * 104729 + 3);
}

// Only UDP frames are lost, repeated or reordered, so ARP and ICMP see a clean network.
void Network::carry(std::multimap<int64_t, Bytes>& queue, const Bytes& frame, int64_t now, bool towards_hosts) {
    std::uniform_real_distribution<double> uniform(0.0, 1.0);
    const int64_t latency = static_cast<int64_t>(settings.latency_us * 1e6);
    Bytes copy = frame;
    const Packet packet = parse_frame(frame);

    // Planted faults
    if (towards_hosts && readout_datagram(packet) && drop_next_readout > 0) {
        --drop_next_readout;
        return;
    }
    if (towards_hosts && readout_datagram(packet) && corrupt_next_record > 0 && packet.payload.size() > 8 + 40) {
        --corrupt_next_record;
        copy[42 + 8 + 40] ^= 0x10;
    }
    if (towards_hosts && register_reply(packet) && corrupt_next_reply > 0 && packet.payload.size() >= 12) {
        --corrupt_next_reply;
        copy[42 + 7] ^= 0x01;
    }

    if (!packet.udp) {
        queue.emplace(now + latency, copy);
        return;
    }

    // Send time of each readout datagram, and one held back across a system reset
    int64_t held = 0;
    if (towards_hosts && readout_datagram(packet)) {
        readout_departures.emplace(packet.payload, now);
        if (delay_next_readout_us > 0.0) {
            held = static_cast<int64_t>(delay_next_readout_us * 1e6);
            delay_next_readout_us = 0.0;
            delayed_departure = now;
            delayed_sequence = get32(packet.payload, 0);
            if (trace) trace(frame_name(packet) + " to the host held back until " + microseconds(now + latency + held));
        }
    }
    const std::string direction = towards_hosts ? " to the host" : " to the board";
    if (uniform(random_) < settings.loss) {
        ++lost;
        if (trace) trace(frame_name(packet) + direction + " lost at " + microseconds(now));
        if (towards_hosts && readout_datagram(packet)) {
            lost_readout.insert(get32(packet.payload, 0));
            const uint32_t count = packet.payload.size() >= 8 ? get16(packet.payload, 4) : 0;
            for (uint32_t index = 0; index < count && 8 + (index + 1) * record_bytes <= packet.payload.size(); ++index)
                lost_accepts.insert(get32(packet.payload, 8 + index * record_bytes + 8));
        }
        return;
    }
    int copies = 1;
    if (uniform(random_) < settings.repeat) {
        ++repeated;
        copies = 2;
    }
    std::vector<int64_t> delays;
    for (int index = 0; index < copies; ++index) {
        int64_t delay = latency + held;
        if (index > 0 || uniform(random_) < settings.reorder) {
            delay += static_cast<int64_t>(uniform(random_) * settings.reorder_us * 1e6);
            if (index == 0) ++reordered;
        }
        queue.emplace(now + delay, copy);
        delays.push_back(delay);
    }
    if (trace && (copies > 1 || delays[0] != latency + held)) {
        std::string text = frame_name(packet) + direction + " sent at " + microseconds(now) + " arrives at";
        for (int64_t delay : delays) text += " " + microseconds(now + delay);
        trace(text);
    }
}

void Network::to_board(const Bytes& frame, int64_t now) { carry(towards_board_, frame, now, false); }
void Network::to_hosts(const Bytes& frame, int64_t now) { carry(towards_hosts_, frame, now, true); }

bool Network::take_for_board(int64_t now, Bytes* frame) {
    if (towards_board_.empty() || towards_board_.begin()->first > now) return false;
    *frame = towards_board_.begin()->second;
    towards_board_.erase(towards_board_.begin());
    return true;
}

bool Network::take_for_hosts(int64_t now, Bytes* frame) {
    if (towards_hosts_.empty() || towards_hosts_.begin()->first > now) return false;
    *frame = towards_hosts_.begin()->second;
    towards_hosts_.erase(towards_hosts_.begin());
    return true;
}

// HOST

void Host::configure(int port_number, const Endpoint& host, const Endpoint& board_endpoint, double timeout_us,
                     FailFunction fail) {
    port = port_number;
    self = host;
    board = board_endpoint;
    timeout_ps_ = static_cast<int64_t>(timeout_us * 1e6);
    fail_ = fail;
    for (int index = 0; index < 32; ++index) echo_data_.push_back(static_cast<uint8_t>(0xA0 + index + port));
}

void Host::fail(const std::string& check, const std::string& message) {
    if (fail_) fail_(check, std::string("port ") + static_cast<char>('A' + port) + ": " + message);
}

int Host::submit(const Transfer& transfer) {
    transfers_.push_back(transfer);
    transfers_.back().port = port;
    pending_.push_back(static_cast<int>(transfers_.size()) - 1);
    return static_cast<int>(transfers_.size()) - 1;
}

bool Host::finished(int handle) const {
    return transfers_.at(handle).done;
}

void Host::start_session(int64_t now) {
    arp_sent_ = now;
    send(arp_frame(1, self.mac, self.ip, 0, board.ip, 0xFFFFFFFFFFFFull), now);
}

void Host::transmit(int64_t now) {
    Transfer& transfer = transfers_.at(outstanding_);
    if (transfer.attempts == 0) transfer.start = now;
    ++transfer.attempts;
    sent_at_ = now;
    send(udp_frame(self, board, request_.encode(), identification_++), now);
}

Bytes Host::echo_frame() {
    return icmp_echo_frame(8, self, board, static_cast<uint16_t>(0x4C00 + port), 1, echo_data_, identification_++);
}

// A session opens with a flagged request, and a timed-out request goes again with its own number.
void Host::poll(int64_t now) {
    if (!arp_answered && arp_sent_ >= 0 && now - arp_sent_ > timeout_ps_) start_session(now);
    if (arp_answered && echo_sent < 0) {
        echo_sent = now;
        send(icmp_echo_frame(8, self, board, static_cast<uint16_t>(0x4C00 + port), 1, echo_data_, identification_++), now);
    }
    if (outstanding_ >= 0 && now - sent_at_ > timeout_ps_) {
        ++retries;
        if (trace) trace("request " + std::to_string(request_.sequence) + " repeated at " + microseconds(now));
        transmit(now);
    }
    if (outstanding_ < 0 && !pending_.empty() && !suspended) {
        outstanding_ = pending_.front();
        pending_.pop_front();
        const Transfer& transfer = transfers_.at(outstanding_);
        request_ = RegisterRequest();
        request_.sequence = sequence;
        request_.flags = synchronized && !transfer.resync ? 0 : flag_resync;
        request_.opcode = transfer.opcode;
        request_.address = transfer.address;
        request_.count = transfer.count;
        if (writes(transfer.opcode)) request_.data = transfer.data;
        transmit(now);
    }
}

void Host::receive(const Packet& packet, int64_t now) {
    // Address resolution
    if (packet.arp) {
        if (packet.arp_operation != 2 || packet.arp_target_ip != self.ip) return;
        if (packet.arp_sender_mac != board.mac || packet.arp_sender_ip != board.ip || packet.arp_target_mac != self.mac ||
            packet.destination_mac != self.mac || packet.source_mac != board.mac)
            fail("arp", "reply from " + mac_text(packet.arp_sender_mac) + " " + ip_text(packet.arp_sender_ip) + " to " +
                            mac_text(packet.arp_target_mac) + ", expected " + mac_text(board.mac) + " " + ip_text(board.ip) +
                            " to " + mac_text(self.mac));
        arp_answered = true;
        return;
    }

    // Echo
    if (packet.icmp) {
        if (packet.icmp_type != 0 || packet.icmp_identifier != 0x4C00 + port || packet.icmp_sequence != 1 ||
            packet.icmp_data != echo_data_ || packet.source_mac != board.mac || packet.source_ip != board.ip)
            fail("icmp", "echo reply with type " + std::to_string(packet.icmp_type) + ", identifier " +
                             std::to_string(packet.icmp_identifier) + " and " + std::to_string(packet.icmp_data.size()) +
                             " data bytes does not answer the request");
        else {
            echo_answered = true;
            ++echo_replies;
        }
        return;
    }

    if (!register_reply(packet)) return;
    RegisterReply reply;
    std::string error;
    if (packet.destination_port != self.port || packet.source_ip != board.ip) {
        fail("reply", "register reply to port " + std::to_string(packet.destination_port) + " from " + ip_text(packet.source_ip));
        return;
    }
    if (!RegisterReply::decode(packet.payload, &reply, &error)) {
        fail("reply", error);
        return;
    }
    if (on_reply && on_reply(reply, now)) return;
    if (outstanding_ < 0 || reply.sequence != request_.sequence) {
        ++stale_replies;
        return;
    }
    ++replies;

    // A sequence error reply tells the expected number, and the request goes again under it.
    if (reply.status == status_sequence_error) {
        ++sequence_errors;
        if (synchronized && !allow_sequence_errors)
            fail("reply", "sequence error for request " + std::to_string(reply.sequence) + ", expected " +
                              std::to_string(reply.expected) + ", while the only source on this port");
        request_.sequence = reply.expected;
        request_.flags = 0;
        synchronized = true;
        transmit(now);
        return;
    }

    Transfer& transfer = transfers_.at(outstanding_);
    std::string problem;
    if (!(reply.flags & flag_reply) || (reply.flags & flag_resync) != (request_.flags & flag_resync))
        problem = "flags " + std::to_string(reply.flags);
    else if (reply.address != request_.address)
        problem = "address " + hex_word(reply.address) + " for a request to " + hex_word(request_.address);
    else if (reply.status != status_done && reply.status != status_bus_error)
        problem = "status " + std::to_string(reply.status);
    else if (reply.count > request_.count || (reply.status == status_done && reply.count != request_.count))
        problem = "count " + std::to_string(reply.count) + " for " + std::to_string(request_.count) + " words with status " +
                  std::to_string(reply.status);
    else if (reply.data.size() != (reads(request_.opcode) ? reply.count : 0u))
        problem = std::to_string(reply.data.size()) + " data words for a count of " + std::to_string(reply.count);
    else if (reply.expected != static_cast<uint16_t>(request_.sequence + 1))
        problem = "expected number " + std::to_string(reply.expected) + " after request " + std::to_string(request_.sequence);
    if (!problem.empty()) fail("reply", "reply to request " + std::to_string(request_.sequence) + " has " + problem);

    transfer.done = true;
    transfer.status = reply.status;
    transfer.completed = reply.count;
    transfer.result = reply.data;
    transfer.end = now;
    executed_numbers.push_back(request_.sequence);
    sequence = static_cast<uint16_t>(request_.sequence + 1);
    synchronized = true;
    const int handle = outstanding_;
    outstanding_ = -1;
    if (on_done) on_done(handle, transfer);
    poll(now);
}

void Host::send_raw(const RegisterRequest& request, int64_t now) {
    send(udp_frame(self, board, request.encode(), identification_++), now);
}

// READOUT

void ReadoutReceiver::configure(const Endpoint& endpoint, FailFunction fail) {
    self = endpoint;
    fail_ = fail;
}

void ReadoutReceiver::fail(const std::string& check, const std::string& message) {
    if (fail_) fail_(check, message);
}

void ReadoutReceiver::receive(const Packet& packet, int64_t now) {
    if (packet.destination_mac != self.mac || packet.destination_ip != self.ip || packet.source_port != readout_udp_port ||
        packet.source_mac != expected_source.mac || packet.source_ip != expected_source.ip) {
        fail("readout_layout", "datagram from " + mac_text(packet.source_mac) + " " + ip_text(packet.source_ip) + ":" +
                                   std::to_string(packet.source_port) + " to " + mac_text(packet.destination_mac) + " " +
                                   ip_text(packet.destination_ip) + ", expected from " + mac_text(expected_source.mac) + " " +
                                   ip_text(expected_source.ip) + ":50002 to " + mac_text(self.mac) + " " + ip_text(self.ip));
        return;
    }
    const Bytes& payload = packet.payload;
    const uint32_t sequence = get32(payload, 0);
    const uint32_t count = get16(payload, 4);
    const uint32_t length = get16(payload, 6);
    if (count < 1 || count > 8 || length != record_bytes || payload.size() != 8 + count * record_bytes) {
        fail("readout_layout", "datagram " + std::to_string(sequence) + " of " + std::to_string(payload.size()) +
                                   " bytes says " + std::to_string(count) + " records of " + std::to_string(length) + " bytes");
        return;
    }
    // A number seen before with the same payload is a repeat in the network. With another payload
    // it is the board's count starting again after a system reset, which opens a new run. Where the
    // bench knows the system resets, the datagram's send time names its run, so a datagram of the
    // old run that arrives late goes back to that run.
    if (run_of) run_ = static_cast<uint32_t>(run_of(payload));
    auto seen = datagrams.find(static_cast<uint64_t>(run_) << 32 | sequence);
    if (seen != datagrams.end()) {
        if (payloads_[seen->first] == payload) {
            ++repeated;
            return;
        }
        if (run_of) fail("readout_sequence", "datagram " + std::to_string(sequence) + " came twice with different records in one run of numbers");
        ++run_;
    }
    const uint64_t key = static_cast<uint64_t>(run_) << 32 | sequence;
    datagrams[key] = now;
    payloads_[key] = payload;
    arrivals.emplace_back(now, key);
    if (trace) {
        std::string text = "datagram " + std::to_string(sequence) + " arrives at " + microseconds(now) + " with accept numbers";
        for (uint32_t index = 0; index < count; ++index) {
            const size_t at = 8 + index * record_bytes;
            text += " " + std::to_string(get32(payload, at + 8)) + " (crossing " + std::to_string(get16(payload, at + 2)) +
                    ", flags " + std::to_string(get16(payload, at + 16)) + ")";
        }
        trace(text);
    }
    for (uint32_t index = 0; index < count; ++index) {
        Record record;
        record.run = run_;
        record.datagram = sequence;
        record.index = static_cast<int>(index);
        record.arrival = now;
        record.bytes.assign(payload.begin() + 8 + index * record_bytes, payload.begin() + 8 + (index + 1) * record_bytes);
        records.push_back(record);
    }
}

// The board sends its datagrams in number order and the network may reorder them, so the records
// are put back in that order, which is accept order.
std::vector<Record> ReadoutReceiver::in_sequence() const {
    std::vector<Record> ordered = records;
    std::stable_sort(ordered.begin(), ordered.end(), [](const Record& first, const Record& second) {
        return std::tie(first.run, first.datagram, first.index) < std::tie(second.run, second.datagram, second.index);
    });
    return ordered;
}

// Sequence numbers restart at zero after a system reset, so each run of numbers is checked alone.
void ReadoutReceiver::check_sequence(const std::set<uint32_t>& lost_in_network, bool repeats_allowed) {
    if (repeated && !repeats_allowed) fail("readout_sequence", std::to_string(repeated) + " datagrams came twice");
    std::map<uint32_t, std::pair<uint32_t, uint32_t>> runs;
    for (const auto& entry : datagrams) {
        const uint32_t run = static_cast<uint32_t>(entry.first >> 32);
        const uint32_t sequence = static_cast<uint32_t>(entry.first);
        auto found = runs.find(run);
        if (found == runs.end()) runs[run] = {sequence, sequence};
        else found->second = {std::min(found->second.first, sequence), std::max(found->second.second, sequence)};
    }
    for (const auto& entry : runs) {
        const uint64_t base = static_cast<uint64_t>(entry.first) << 32;
        const auto& range = entry.second;
        for (uint32_t sequence = 0; sequence < range.first; ++sequence)
            if (!lost_in_network.count(sequence)) {
                fail("readout_sequence", "a run of datagrams starts at number " + std::to_string(range.first));
                break;
            }
        for (uint32_t sequence = range.first; sequence <= range.second; ++sequence) {
            if (datagrams.count(base | sequence)) continue;
            ++gaps;
            if (!lost_in_network.count(sequence))
                fail("readout_sequence", "datagram " + std::to_string(sequence) + " is missing and the network did not lose it");
        }
    }
}

}  // namespace bench
