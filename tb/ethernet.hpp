#pragma once

#include <cstdint>
#include <deque>
#include <functional>
#include <map>
#include <memory>
#include <random>
#include <set>
#include <string>
#include <vector>

namespace bench {

using Bytes = std::vector<uint8_t>;
using FailFunction = std::function<void(const std::string& check, const std::string& message)>;

// PACKETS

constexpr uint16_t ethertype_arp = 0x0806;
constexpr uint16_t ethertype_ipv4 = 0x0800;
constexpr uint8_t protocol_icmp = 1;
constexpr uint8_t protocol_udp = 17;
constexpr uint16_t register_udp_port = 50001;
constexpr uint16_t readout_udp_port = 50002;
constexpr int record_bytes = 168;
constexpr int row_bytes = 50;

uint32_t crc32(const uint8_t* data, size_t size);
uint16_t internet_checksum(const uint8_t* data, size_t size, uint32_t sum = 0);

void put16(Bytes& bytes, uint32_t value);
void put32(Bytes& bytes, uint32_t value);
void put48(Bytes& bytes, uint64_t value);
uint32_t get16(const Bytes& bytes, size_t at);
uint32_t get32(const Bytes& bytes, size_t at);
uint64_t get48(const Bytes& bytes, size_t at);

std::string mac_text(uint64_t mac);
std::string ip_text(uint32_t ip);
std::string hex_word(uint32_t value);

struct Endpoint {
    uint64_t mac = 0;
    uint32_t ip = 0;
    uint16_t port = 0;
};

// Frames are kept without preamble, SFD and FCS.
struct Packet {
    uint64_t destination_mac = 0;
    uint64_t source_mac = 0;
    uint16_t ethertype = 0;

    bool arp = false;
    uint16_t arp_operation = 0;
    uint64_t arp_sender_mac = 0;
    uint32_t arp_sender_ip = 0;
    uint64_t arp_target_mac = 0;
    uint32_t arp_target_ip = 0;

    bool ipv4 = false;
    uint32_t source_ip = 0;
    uint32_t destination_ip = 0;
    uint8_t protocol = 0;
    uint8_t time_to_live = 0;
    uint16_t ip_flags = 0;

    bool icmp = false;
    uint8_t icmp_type = 0;
    uint16_t icmp_identifier = 0;
    uint16_t icmp_sequence = 0;
    Bytes icmp_data;

    bool udp = false;
    uint16_t source_port = 0;
    uint16_t destination_port = 0;
    Bytes payload;

    std::string error;   // first malformed field, empty when the frame is well formed
};

Packet parse_frame(const Bytes& frame);
Bytes arp_frame(uint16_t operation, uint64_t sender_mac, uint32_t sender_ip, uint64_t target_mac, uint32_t target_ip,
                uint64_t destination_mac);
Bytes icmp_echo_frame(uint8_t type, const Endpoint& source, const Endpoint& destination, uint16_t identifier,
                      uint16_t sequence, const Bytes& data, uint16_t identification);
Bytes udp_frame(const Endpoint& source, const Endpoint& destination, const Bytes& payload, uint16_t identification);

// REGISTER PROTOCOL

enum Opcode : uint8_t { opcode_read = 1, opcode_write = 2, opcode_read_block = 3, opcode_write_block = 4 };
enum Status : uint8_t { status_done = 0, status_sequence_error = 1, status_bus_error = 2, status_bad_request = 3 };
constexpr uint8_t flag_resync = 0x01;
constexpr uint8_t flag_reply = 0x80;

struct RegisterRequest {
    uint16_t sequence = 0;
    uint8_t flags = 0;
    uint8_t opcode = 0;
    uint32_t address = 0;
    uint16_t count = 0;
    std::vector<uint32_t> data;

    Bytes encode() const;
    static bool decode(const Bytes& bytes, RegisterRequest* request);
};

struct RegisterReply {
    uint16_t sequence = 0;
    uint8_t flags = 0;
    uint8_t status = 0;
    uint32_t address = 0;
    uint16_t count = 0;
    uint16_t expected = 0;
    std::vector<uint32_t> data;

    Bytes encode() const;
    static bool decode(const Bytes& bytes, RegisterReply* reply, std::string* error);
};

bool reads(uint8_t opcode);
bool writes(uint8_t opcode);

// RGMII PHY

struct PhySettings {
    double ppm = 0.0;                  // receive clock offset against 125 MHz
    double drift_ppm = 0.0;            // sinusoidal wander on top of the offset
    double drift_us = 1000.0;          // period of the wander
    double clock_delay_ps = 2000.0;    // receive clock behind the data at the pins, RGMII-ID
    double transmit_delay_ps = 0.0;    // PHY's own delay on the board's transmit clock
    double setup_ps = 1000.0;          // PHY sampling window on the transmit pins, assumed
    double hold_ps = 1000.0;
    int phy_address = -1;              // -1 answers every MDIO address
};

// Faults of one received frame: preamble bytes, start delimiter, RX_ER on a frame byte, length
// with the FCS (cut or padded, FCS recomputed), a flipped FCS bit, or RX_DV falling after some bytes.
struct PhyFault {
    int preamble = 7;
    int delimiter = 0xD5;
    int error_byte = -1;
    int length = -1;
    bool fcs = false;
    int cut = -1;

    bool skipped() const;              // no start delimiter, the MAC skips the burst and counts it unframed
    bool dropped() const;              // the MAC drops the frame and counts it
};

// One PHY with its receive pins towards the board, its transmit sampler and a clause 22 MDIO slave.
class Phy {
public:
    void configure(int port, const PhySettings& settings, FailFunction fail);

    // Receive pins: bits 0-3 data, bit 4 control, bit 5 clock
    int64_t next_time();
    uint32_t apply(int64_t now);
    void send(const Bytes& frame, int64_t now);
    void stop_clock(int64_t now, int64_t duration, int cut_after_bytes);
    void stop_in_preamble(int64_t duration, int preamble_bytes);
    void send_faulty(const Bytes& frame, const PhyFault& fault);
    void send_back_to_back(const Bytes& frame);
    bool idle() const;

    // A waiting frame starts at the first rising edge from the given time on.
    void hold(int64_t until) { hold_until_ = until; }
    size_t queued() const { return queue_.size(); }
    int64_t held_frame_start = -1;     // pin edge of the first nibble of the last frame that waited
    int64_t system_reset_at = -1;      // last assertion of the board's system reset, seen in RTL runs
    long frames_cut_by_reset = 0;

    // Transmit pins
    void transmit_change(int64_t now, int data, int control);
    void transmit_edge(int64_t now, int level);
    void reset_pin(int64_t now, int level);

    // MDIO: returns the level to drive from 100 ns after this edge, -1 to release
    int mdio_rise(int64_t now, int level);
    void mdio_fall(int64_t now);
    void mdio_change(int64_t now, int level);

    std::function<void(const Bytes&, int64_t)> on_frame;

    int port = 0;
    PhySettings settings;
    long frames_sent = 0;              // to the board
    long frames_cut = 0;               // cut by a stopped receive clock
    long frames_injected = 0;          // sent through send_faulty
    long frames_faulted = 0;           // of those, frames that the board must drop and count
    long frames_skipped = 0;           // of those, bursts without a start delimiter
    long frames_cut_unframed = 0;      // cut inside the preamble by a stop too short for a receive reset
    long frames_back_to_back = 0;      // sent through send_back_to_back
    long frames_overflowed = 0;        // of those, frames that the board must drop at a full frame FIFO
    bool preamble_cuts_dropped = false;   // planted fault: every cut counts as dropped
    std::vector<std::pair<int64_t, int64_t>> frame_times;   // first and last edge of each frame sent whole
    long frames_received = 0;          // from the board, FCS good
    long bad_frames = 0;
    long timing_violations = 0;
    double lowest_setup_ps = 1e9;
    double lowest_hold_ps = 1e9;
    bool in_reset = true;

    // MDIO register file and what the board wrote
    std::map<int, uint16_t> mdio_registers;
    std::vector<std::pair<int, uint16_t>> mdio_writes;
    long mdio_reads = 0;
    long mdio_errors = 0;

    // Reset pin edges, and for the last release the MDC rise that took the first start field after
    // it, the MDC period, MDC rises while in reset and the MDIO writes taken before the release
    std::vector<std::pair<int64_t, int>> reset_edges;
    int64_t first_start_after_release = -1;
    int64_t mdc_period = 0;
    long mdc_in_reset = 0;
    size_t writes_before_release = 0;

private:
    void generate_edge();
    void resolve_samples(int64_t before, bool inclusive);
    void take_nibble(int level, int nibble, int control, int64_t time);
    void end_frame(int64_t time);
    void mdio_reset();
    void fail(const std::string& check, const std::string& message);

    FailFunction fail_;

    // receive direction
    std::deque<Bytes> queue_;
    Bytes wire_;                       // bytes of the frame on the wire, preamble to FCS
    size_t wire_at_ = 0;
    int64_t wire_start_ = 0;
    int gap_bytes_ = 12;
    int edge_count_ = 0;
    double next_edge_ = 0.0;
    std::deque<std::pair<int64_t, uint32_t>> events_;
    uint32_t pins_ = 0;
    int64_t stop_from_ = -1;
    int64_t stop_until_ = -1;
    int64_t stop_length_ = 0;
    int cut_after_ = -1;
    std::deque<std::pair<Bytes, int>> faulty_;   // whole wire bytes and the byte that carries RX_ER
    int error_at_ = -1;
    int64_t hold_until_ = -1;
    int preamble_cut_ = -1;

    // transmit direction
    int value_ = 0;
    int64_t change_time_ = -1;
    int64_t last_sample_ = -1;
    int64_t last_edge_ = -1;
    std::deque<std::pair<int64_t, int>> samples_;
    int low_nibble_ = -1;
    int low_control_ = 0;
    Bytes receiving_;
    bool receiving_error_ = false;
    bool frame_active_ = false;
    long idle_bytes_ = 1000;

    // MDIO
    int mdio_state_ = 0;
    int mdio_bits_ = 0;
    uint32_t mdio_shift_ = 0;
    int mdio_ones_ = 0;
    bool mdio_read_ = false;
    int mdio_phy_ = 0;
    int mdio_register_ = 0;
    uint16_t mdio_data_ = 0;
    bool mdio_driving_ = false;
    int64_t mdio_rise_time_ = -1;
    int64_t mdio_fall_time_ = -1;
    int64_t mdio_change_time_ = -1;
    int64_t mdio_last_rise_ = -1;
    int64_t short_high_ = -1;
};

// NETWORK

struct NetworkSettings {
    double loss = 0.0;
    double repeat = 0.0;
    double reorder = 0.0;
    double latency_us = 0.5;
    double reorder_us = 20.0;
};

// Delivers frames in both directions after a latency, losing, repeating and reordering UDP frames.
class Network {
public:
    void configure(const NetworkSettings& settings, uint64_t seed);
    void to_board(const Bytes& frame, int64_t now);
    void to_hosts(const Bytes& frame, int64_t now);
    bool take_for_board(int64_t now, Bytes* frame);
    bool take_for_hosts(int64_t now, Bytes* frame);

    NetworkSettings settings;
    std::set<uint32_t> lost_readout;   // datagram sequence numbers lost on the way
    std::set<uint32_t> lost_accepts;   // accept numbers of the records in them
    long lost = 0;
    long repeated = 0;
    long reordered = 0;
    long corrupt_next_reply = 0;       // planted faults
    long corrupt_next_record = 0;
    long drop_next_readout = 0;
    std::function<void(const std::string&)> trace;   // set by network_trace

    // A readout datagram held back by delay_next_readout_us, and the board's send time of each datagram
    double delay_next_readout_us = 0.0;
    int64_t delayed_departure = -1;
    uint32_t delayed_sequence = 0;
    std::map<Bytes, int64_t> readout_departures;

private:
    void carry(std::multimap<int64_t, Bytes>& queue, const Bytes& frame, int64_t now, bool towards_hosts);
    std::multimap<int64_t, Bytes> towards_board_;
    std::multimap<int64_t, Bytes> towards_hosts_;
    std::mt19937_64 random_;
};

// HOST

struct Transfer {
    int port = 0;
    uint8_t opcode = 0;
    uint32_t address = 0;
    uint16_t count = 0;
    std::vector<uint32_t> data;
    bool resync = false;

    // outcome
    bool done = false;
    uint8_t status = 0;
    uint16_t completed = 0;
    std::vector<uint32_t> result;
    int64_t start = 0;                 // first transmission
    int64_t end = 0;                   // reply taken
    int attempts = 0;
};

// Host of one port: ARP, ICMP echo and the register protocol client with one outstanding request.
class Host {
public:
    void configure(int port, const Endpoint& self, const Endpoint& board, double timeout_us, FailFunction fail);
    int submit(const Transfer& transfer);
    bool finished(int handle) const;
    Transfer& transfer(int handle) { return transfers_.at(handle); }
    int transfer_count() const { return static_cast<int>(transfers_.size()); }
    void start_session(int64_t now);
    void poll(int64_t now);
    void receive(const Packet& packet, int64_t now);
    bool busy() const { return outstanding_ >= 0 || !pending_.empty(); }
    bool waiting() const { return outstanding_ >= 0; }

    std::function<void(const Bytes&, int64_t)> send;

    int port = 0;
    Endpoint self;
    Endpoint board;
    bool arp_answered = false;
    bool echo_answered = false;
    long echo_replies = 0;
    long retries = 0;
    long sequence_errors = 0;
    long stale_replies = 0;
    long replies = 0;
    int64_t echo_sent = -1;
    uint16_t sequence = 0;
    bool synchronized = false;
    bool suspended = false;                  // client paused while a protocol scenario sends its own datagrams
    bool allow_sequence_errors = false;
    std::vector<uint16_t> executed_numbers;
    std::function<void(int handle, Transfer&)> on_done;
    std::function<bool(const RegisterReply&, int64_t)> on_reply;   // takes the reply when it returns true
    std::function<void(const std::string&)> trace;

    void send_raw(const RegisterRequest& request, int64_t now);
    Bytes echo_frame();                // the session's echo request again, with the next identification

private:
    void transmit(int64_t now);
    void fail(const std::string& check, const std::string& message);

    FailFunction fail_;
    std::vector<Transfer> transfers_;
    std::deque<int> pending_;
    int outstanding_ = -1;
    RegisterRequest request_;
    int64_t sent_at_ = 0;
    int64_t timeout_ps_ = 0;
    uint16_t identification_ = 0;
    int64_t arp_sent_ = -1;
    Bytes echo_data_;
};

// READOUT

struct Record {
    uint32_t run = 0;                  // run of datagram numbers, one more after each system reset
    uint32_t datagram = 0;
    int index = 0;
    int64_t arrival = 0;
    Bytes bytes;
};

class ReadoutReceiver {
public:
    void configure(const Endpoint& self, FailFunction fail);
    void receive(const Packet& packet, int64_t now);
    void check_sequence(const std::set<uint32_t>& lost_in_network, bool repeats_allowed);
    std::vector<Record> in_sequence() const;

    Endpoint self;
    std::vector<Record> records;
    std::map<uint64_t, int64_t> datagrams;  // run of numbers in bits 32 up, sequence number, arrival
    std::vector<std::pair<int64_t, uint64_t>> arrivals;
    long repeated = 0;
    long gaps = 0;
    Endpoint expected_source;
    std::function<void(const std::string&)> trace;
    // Run of datagram numbers from the datagram's send time, when the bench knows the system resets
    std::function<int64_t(const Bytes& payload)> run_of;

private:
    void fail(const std::string& check, const std::string& message);
    FailFunction fail_;
    std::map<uint64_t, Bytes> payloads_;
    uint32_t run_ = 0;
};

}  // namespace bench

namespace bench {

// BOTH PORTS

struct EthernetSettings {
    int geographic_address = 9;
    PhySettings phy[2];
    NetworkSettings network[2];
    double host_timeout_us = 150.0;
    Endpoint readout;
    int readout_port = 0;
    uint64_t seed = 1;
};

class Scenario;

// PHYs, networks, hosts and the readout receiver of both ports, moved on by advance().
class Ethernet {
public:
    Ethernet();
    ~Ethernet();
    void configure(const EthernetSettings& settings, FailFunction fail);
    void advance(int64_t now);
    Endpoint board(int port) const;
    Endpoint host_endpoint(int port) const;

    int transfer(int port, uint8_t opcode, uint32_t address, uint16_t count, const std::vector<uint32_t>& data);
    void start_scenario(const std::string& name, int port, int64_t now);
    bool scenario_running() const;
    void start_traffic(int port, bool on);

    EthernetSettings settings;
    Phy phys[2];
    Network networks[2];
    Host hosts[2];
    ReadoutReceiver readout;
    std::vector<uint32_t> window_restore;   // window words the block race writes back
    std::vector<int64_t> system_resets;     // system resets sent by a scenario or seen in the design
    long unexpected_frames = 0;
    long traffic_transfers = 0;

private:
    void dispatch(int port, const Bytes& frame, int64_t now);
    void traffic(int port, int64_t now);

    FailFunction fail_;
    std::unique_ptr<Scenario> scenario_;
    bool traffic_on_[2] = {false, false};
    int traffic_handle_[2] = {-1, -1};
    long traffic_step_[2] = {0, 0};
    int64_t last_advance_ = -1;
};

}  // namespace bench

namespace bench {

// RECORD CHECK

struct AcceptSent {
    int crossing = 0;              // accepted crossing, ACCEPT_LATENCY taken off
    int64_t time = 0;              // last bit of the L1A word at the pins
    bool optional = false;         // the fast-command lane may have been inactive, so the board may miss it
};

// What the bench knows of each crossing: its orbit position, whether a row fits one of the
// host-visible states possible then (-1 when the crossing is not checked), and the lane masks it may carry.
struct RecordHooks {
    std::function<int(int crossing)> position;
    std::function<int(int crossing, const Bytes& row, Bytes* expected)> row_check;
    std::function<std::set<uint32_t>(int crossing)> masks;
    std::function<bool(int from, int to)> number_reset_between;
    // RUN values that the accepted crossing's row may hold, none when the bench does not know
    std::function<std::set<uint64_t>(int crossing)> runs = [](int) { return std::set<uint64_t>(); };
    // Records lost in the network with accept numbers strictly between the two
    std::function<long(uint32_t from, uint32_t to)> lost_between = [](uint32_t, uint32_t) { return 0L; };
    // Values of error flag bit 5 possible for a record, given the previous matched record's accept
    // and the accept sent just before its own (-1 for none)
    std::function<std::set<int>(int previous_record, int previous_accept, int crossing)> commands_lost = [](int, int, int) {
        return std::set<int>{0};
    };
};

class RecordCheck {
public:
    void check(const std::vector<Record>& records, const std::vector<AcceptSent>& accepts, const RecordHooks& hooks,
               FailFunction fail);

    long matched = 0;
    long rows_checked = 0;
    long rows_unchecked = 0;
    long skipped_accepts = 0;      // accepts between matched records, seen as gaps in accept numbers
    long number_gaps = 0;
    long unmatched = 0;
    long counter_not_set = 0;      // records with error flag bit 1, not matched
    long commands_lost = 0;        // records whose flag bit 5 had to be set
    long commands_kept = 0;        // records whose flag bit 5 had to be clear
    int last_accept = -1;          // index in the accept list of the last matched record
};

Bytes record_row(const Bytes& record, int row);

}  // namespace bench
