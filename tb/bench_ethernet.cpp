#include <algorithm>
#include <cmath>
#include <cstdio>
#include <stdexcept>

#include "bench.hpp"
#include "trim.hpp"
#include "l1mu/readout.hpp"

namespace bench {

namespace {

constexpr int64_t settle_ps = 100000000;   // records of accepts older than this must have arrived

int port_number(const std::string& text) {
    if (text == "A" || text == "a" || text == "0") return 0;
    if (text == "B" || text == "b" || text == "1") return 1;
    throw std::runtime_error("a port is A or B, not " + text);
}

uint32_t get_field(const Bytes& row, int first_bit) {
    uint32_t value = 0;
    for (int bit = 0; bit < 10; ++bit) value |= ((row[(first_bit + bit) >> 3] >> ((first_bit + bit) & 7)) & 1u) << bit;
    return value;
}

}  // namespace

// SET-UP

void Bench::configure_ethernet() {
    EthernetSettings settings;
    settings.geographic_address = 9;
    settings.seed = static_cast<uint64_t>(test_case.integer("seed", 1));
    const auto ppm = test_case.reals("phy_ppm");
    for (int port = 0; port < 2; ++port) {
        PhySettings& phy = settings.phy[port];
        phy.ppm = ppm.size() > static_cast<size_t>(port) ? ppm[port] : (port ? -50.0 : 50.0);
        phy.drift_ppm = test_case.real("phy_drift_ppm", 10.0);
        phy.drift_us = test_case.real("phy_drift_us", 500.0);
        phy.clock_delay_ps = test_case.real("phy_clock_delay_ps", 2000.0);
        phy.transmit_delay_ps = test_case.real("phy_transmit_delay_ps", 0.0);
        phy.setup_ps = test_case.real("phy_setup_ps", 1000.0);
        phy.hold_ps = test_case.real("phy_hold_ps", 1000.0);
        phy.phy_address = static_cast<int>(test_case.integer("phy_address", -1));
        NetworkSettings& network = settings.network[port];
        network.loss = test_case.real("network_loss", 0.0);
        network.repeat = test_case.real("network_repeat", 0.0);
        network.reorder = test_case.real("network_reorder", 0.0);
        network.latency_us = test_case.real("network_latency_us", 0.5);
        network.reorder_us = test_case.real("network_reorder_us", 20.0);
    }
    settings.host_timeout_us = test_case.real("host_timeout_us", 150.0);
    settings.readout_port = port_number(test_case.text("readout_port", "A"));
    settings.readout.mac = static_cast<uint64_t>(test_case.integer("readout_mac", 0x020000000100L));
    settings.readout.ip = static_cast<uint32_t>(test_case.integer("readout_ip", 0x0A4C09C8L));
    settings.readout.port = static_cast<uint16_t>(test_case.integer("readout_udp_port", 50100));
    accept_latency = static_cast<int>(test_case.integer("accept_latency", 0));
    ethernet.configure(settings, [this](const std::string& check, const std::string& message) { fail(check, message); });
    for (int port = 0; port < 2; ++port) ethernet.hosts[port].allow_sequence_errors = test_case.integer("sequence_errors", 0) != 0;

    // Trace
    if (test_case.integer("network_trace", 0)) {
        for (int port = 0; port < 2; ++port) {
            const std::string name = std::string("trace: port ") + static_cast<char>('A' + port) + ": ";
            ethernet.networks[port].trace = [this, name](const std::string& text) { note(name + text); };
            ethernet.hosts[port].trace = [this, name](const std::string& text) { note(name + text); };
        }
        ethernet.readout.trace = [this](const std::string& text) { note("trace: readout: " + text); };
    }
}

// Runs of table words become block writes, and a gap of up to gap_limit words inside a run is
// written as zeros, which the model's partial tables also hold.
std::vector<std::pair<uint32_t, std::vector<uint32_t>>> table_blocks_of(const std::vector<std::pair<uint32_t, uint32_t>>& load,
                                                                        uint32_t gap_limit) {
    std::vector<std::pair<uint32_t, std::vector<uint32_t>>> blocks;
    for (const auto& word : load) {
        auto* block = blocks.empty() ? nullptr : &blocks.back();
        const uint32_t next = block ? block->first + static_cast<uint32_t>(block->second.size()) : 0;
        if (!block || word.first < next || word.first - next > gap_limit || block->second.size() + (word.first - next) >= 256) {
            blocks.push_back({word.first, {}});
            block = &blocks.back();
        } else {
            block->second.resize(block->second.size() + (word.first - next), 0);
        }
        block->second.push_back(word.second);
    }
    return blocks;
}

// A block write costs about block_us and each word in it word_us more (figures from the CI runs of
// the cases). The gap limit with the shortest load is kept unless the case sets table_gap_words.
double Bench::table_load_time(const std::vector<std::pair<uint32_t, uint32_t>>& load, int* gap) {
    const double block_us = test_case.real("block_us", 3.3);
    const double word_us = test_case.real("word_us", 0.21);
    double best = -1.0;
    for (int limit : {0, 2, 4, 8, 16, 32, 64, 128, 255}) {
        if (test_case.has("table_gap_words") && limit != test_case.integer("table_gap_words", 16)) continue;
        const auto blocks = table_blocks_of(load, static_cast<uint32_t>(limit));
        double time = 0.0;
        for (const auto& block : blocks) time += block_us + word_us * block.second.size();
        if (best < 0.0 || time < best) {
            best = time;
            *gap = limit;
        }
    }
    if (best < 0.0) {
        *gap = static_cast<int>(test_case.integer("table_gap_words", 16));
        best = 0.0;
        for (const auto& block : table_blocks_of(load, static_cast<uint32_t>(*gap))) best += block_us + word_us * block.second.size();
    }
    return best;
}

void Bench::build_table_blocks() {
    if (table_blocks.empty()) table_blocks = table_blocks_of(table_load, static_cast<uint32_t>(table_gap_words));
}

// READOUT CHECK

// The board sees no L1A while the fast-command lane is inactive or its word fails a check, and may
// decode one from a word that a slipped lane reads with a passing check. Before RUN the host's
// reads may not yet show the lane, so an L1A sent then may always have been seen.
std::vector<AcceptSent> Bench::accepts_sent(int64_t from) {
    std::vector<AcceptSent> result;
    const int last = std::min(static_cast<int>(stimulus.fast_command_end.size()), stimulus.edges() - 12);
    for (int crossing = 0; crossing < last; ++crossing) {
        const int64_t end = stimulus.fast_command_end[crossing];
        if (!end || end < from) continue;
        const auto commands = lanes.commands(*this, crossing);
        const long seen = std::count_if(commands.begin(), commands.end(), [](uint16_t word) { return word & l1mu::command_l1a; });
        if (!seen && (stimulus.edge(crossing) > run_start_time || !stimulus.accepts(crossing))) continue;
        result.push_back({crossing - accept_latency, end, seen < static_cast<long>(commands.size())});
    }
    return result;
}

// Returns 1 when the row equals the row of one possible host-visible state, 0 when it equals none,
// and -1 when the crossing lies outside the compared spans. Inside a resync window a lane or an
// output may also read zero, because deskew offsets and outputs come back one by one.
int Bench::row_check(int crossing, const Bytes& row, Bytes* expected) {
    if (crossing < 0 || crossing + 1 >= stimulus.edges()) return -1;
    const int64_t start = stimulus.edge(crossing);
    bool inside = false;
    for (const auto& span : compare_spans) inside = inside || (start >= span.first && start <= span.second);
    if (compare_from >= 0 && start >= compare_from) inside = true;
    if (!inside) return -1;

    bool lenient = false;
    for (int64_t resync : resync_times) {
        const int from = stimulus.crossing_at(resync) - 2;
        lenient = lenient || (crossing >= from && crossing <= from + 2 * stimulus.orbit + 40);
    }

    const int64_t period = std::llround(stimulus.period(crossing));
    bool unknown = false, border_unknown = false;
    const auto payloads = lanes.inputs(*this, crossing, &unknown);
    const auto borders = lanes.border_words(*this, crossing, &border_unknown);
    if (unknown || border_unknown) return -1;
    const auto runs = runs_at(crossing);
    const auto versions = table_version.possible(start, start + 17 * period);

    // The border words follow the early taps, and the search taps and sorter words the search taps.
    bool first = true;
    for (const auto& payload : payloads)
        for (uint64_t version : versions) {
            l1mu::CrossingInput masked;
            std::copy(payload.begin(), payload.end(), masked.rx_payload.begin());
            auto output = l1mu::process(table_versions.at(version), masked, l1mu::all_lanes);
            for (uint64_t running : runs)
                for (const auto& border : borders) {
                    std::copy(border.begin(), border.end(), output.tx_payload.begin());
                    l1mu::RowFlags flags;
                    flags.run = running != 0;
                    const l1mu::Row model_row = l1mu::readout_row(masked, output.tx_payload, flags, false);
                    const l1mu::Record record = l1mu::readout_record(model_row, model_row, model_row, l1mu::RecordHeader());
                    const Bytes option(record.begin() + 18, record.begin() + 18 + row_bytes);
                    if (first) *expected = option;
                    first = false;
                    if (option == row) return 1;
                    if (!lenient) continue;
                    bool fits = true;
                    for (int field = 0; field < receive_lanes + transmit_lanes && fits; ++field) {
                        const int bit = field < receive_lanes ? 10 * field : 300 + 10 * (field - receive_lanes);
                        const uint32_t got = get_field(row, bit);
                        const uint32_t want = field < receive_lanes ? payload[field] & 0x3FF : get_field(option, bit);
                        fits = got == want || got == 0;
                    }
                    if (fits) return 1;
                }
        }
    return 0;
}

void Bench::check_readout(int64_t now, uint32_t dropped, uint32_t written) {
    ethernet.readout.check_sequence(ethernet.networks[ethernet.settings.readout_port].lost_readout,
                                    ethernet.settings.network[ethernet.settings.readout_port].repeat > 0);

    // Records checked are those that left after RUN was set and carry a set counter. A datagram
    // that arrived before RUN left before it, and so did every datagram numbered below it.
    const auto ordered = ethernet.readout.in_sequence();
    auto key = [](const Record& record) { return static_cast<uint64_t>(record.run) << 32 | record.datagram; };
    int64_t last_early = -1;
    for (const auto& record : ordered)
        if (record.arrival < run_start_time) last_early = std::max<int64_t>(last_early, static_cast<int64_t>(key(record)));
    std::vector<Record> records;
    long early = 0;
    for (const auto& record : ordered) {
        if (static_cast<int64_t>(key(record)) <= last_early) ++early;
        else records.push_back(record);
    }
    int64_t from = run_start_time;
    for (int64_t resync : resync_times)
        if (resync < run_start_time) from = std::min(from, resync);
    if (!resync_times.empty()) from = std::max<int64_t>(0, std::min(run_start_time, resync_times.front()));
    auto accepts = accepts_sent(from);

    // Accepts answered before RUN
    // The last early record belongs to the latest accept of its orbit position sent before it
    // arrived. That accept and the ones before it are left out, or the first record checked would
    // match it whenever the two share an orbit position, as periodic accepts do.
    const Record* last_early_record = nullptr;
    for (const auto& record : ordered)
        if (static_cast<int64_t>(key(record)) <= last_early) last_early_record = &record;
    if (last_early_record && last_early_record->bytes.size() >= 18 && !(get16(last_early_record->bytes, 16) & 2)) {
        const int position = static_cast<int>(get16(last_early_record->bytes, 2));
        size_t answered = 0;
        for (size_t index = 0; index < accepts.size(); ++index)
            if (accepts[index].time < last_early_record->arrival && stimulus.position(accepts[index].crossing) == position)
                answered = index + 1;
        accepts.erase(accepts.begin(), accepts.begin() + static_cast<long>(answered));
    }

    RecordHooks hooks;
    hooks.position = [this](int crossing) { return stimulus.position(crossing); };
    hooks.row_check = [this](int crossing, const Bytes& row, Bytes* expected) {
        record_rows.emplace_back(crossing, row);
        const int verdict = row_check(crossing, row, expected);
        if (verdict >= 0) run_edge_rows += run_edge(crossing);
        return verdict;
    };
    hooks.runs = [this](int crossing) {
        if (crossing < 0 || crossing + 1 >= stimulus.edges()) return std::set<uint64_t>();
        return runs_at(crossing);
    };
    hooks.masks = [this](int crossing) {
        std::set<uint32_t> result;
        uint32_t header = 0;
        if (lanes.header(crossing, &header)) return std::set<uint32_t>{header};
        if (crossing < 0 || crossing + 12 >= stimulus.edges()) return result;
        const int64_t start = stimulus.edge(crossing);
        const int64_t period = std::llround(stimulus.period(crossing));
        for (int64_t resync : resync_times)
            if (std::abs(start - resync) < (2LL * stimulus.orbit + 40) * period) return result;
        lanes.update(*this);
        return lanes.masks(stimulus, crossing);
    };
    // Planted fault: the flag expected the other way in that many records
    long inverted = test_case.integer("corrupt_commands_lost", 0);
    hooks.commands_lost = [this, &inverted](int previous_record, int previous_accept, int crossing) {
        auto result = lanes.commands_lost(*this, previous_record < 0 ? -1 : previous_record + accept_latency,
                                          previous_accept < 0 ? -1 : previous_accept + accept_latency, crossing + accept_latency);
        if (result.size() == 1 && inverted > 0) {
            --inverted;
            result = {1 - *result.begin()};
        }
        return result;
    };
    hooks.number_reset_between = [this](int from_crossing, int to_crossing) {
        const int64_t from_time = stimulus.edge(std::max(0, from_crossing));
        const int64_t to_time = stimulus.edge(std::max(0, to_crossing));
        for (int64_t restart : readout_restarts)
            if (restart >= from_time - 25000000 && restart <= to_time + 25000000) return true;
        for (int64_t reset : ethernet.system_resets)
            if (reset >= from_time - 25000000 && reset <= to_time + 25000000) return true;
        for (const auto& command : stimulus.fast_commands)
            if ((command.second & l1mu::command_event_counter_reset) && command.first > from_crossing && command.first <= to_crossing)
                return true;
        return false;
    };

    const auto& lost_accepts = ethernet.networks[ethernet.settings.readout_port].lost_accepts;
    hooks.lost_between = [&lost_accepts](uint32_t from, uint32_t to) {
        long count = 0;
        for (auto number = lost_accepts.upper_bound(from); number != lost_accepts.end() && *number < to; ++number) ++count;
        return count;
    };

    RecordCheck check;
    check.check(records, accepts, hooks, [this](const std::string& which, const std::string& message) { fail(which, message); });

    // Accepts left without a record
    long trailing = 0;
    long settled = 0;
    for (size_t index = 0; index < accepts.size(); ++index) {
        if (accepts[index].time > now - settle_ps) continue;
        ++settled;
        if (static_cast<int>(index) > check.last_accept && !accepts[index].optional) ++trailing;
    }
    const bool restarted = !readout_restarts.empty();
    const bool enabled = test_case.integer("readout", 1) != 0;
    if (enabled && !restarted && test_case.integer("readout_count_check", 1)) {
        if (settled > 0 && check.matched == 0)
            fail("readout_count", std::to_string(settled) + " accepts were sent and no record was checked");
        if (static_cast<long>(dropped) < check.skipped_accepts || static_cast<long>(dropped) > check.skipped_accepts + trailing + 2)
            fail("readout_count", "DROPPED_RECORDS reads " + std::to_string(dropped) + " while " +
                                      std::to_string(check.skipped_accepts) + " accepts between records and " +
                                      std::to_string(trailing) + " at the end have no record");
        if (trailing > static_cast<long>(dropped) - check.skipped_accepts)
            fail("readout_count", std::to_string(trailing) + " settled accepts at the end have no record");
    }

    if (check.skipped_accepts < test_case.integer("minimum_dropped", 0))
        fail("readout_count", "only " + std::to_string(check.skipped_accepts) + " records were dropped, the case needs an overflow of at least " +
                                  std::to_string(test_case.integer("minimum_dropped", 0)));

    if (run_edge_rows < test_case.integer("minimum_run_edge_rows", 0))
        fail("statistics", "only " + std::to_string(run_edge_rows) + " record and spy rows checked with RUN changed between their search start and their sorter load");
    if (run_probe) note("record and spy rows checked with RUN changed between their search start and their sorter load: " + std::to_string(run_edge_rows));

    // Throughput
    const auto& received = ethernet.readout.records;
    double rate = 0.0;
    if (received.size() > 1) {
        const double seconds = (received.back().arrival - received.front().arrival) * 1e-12;
        rate = seconds > 0 ? (received.size() - 1) * record_bytes / seconds / 1e6 : 0.0;
    }
    char line[400];
    std::snprintf(line, sizeof line,
                  "readout: %zu accepts sent, %zu records in %zu datagrams (%ld before RUN, %ld with the counter not set), %ld matched, "
                  "%ld rows checked, %ld rows outside the compared spans, %ld records dropped at the board, DROPPED_RECORDS %u, "
                  "RECORDS_WRITTEN %u, %ld datagrams lost in the network",
                  accepts.size(), received.size(), ethernet.readout.datagrams.size(), early, check.counter_not_set, check.matched,
                  check.rows_checked,
                  check.rows_unchecked, check.skipped_accepts, dropped, written,
                  static_cast<long>(ethernet.networks[ethernet.settings.readout_port].lost_readout.size()));
    note(line);
    std::snprintf(line, sizeof line, "readout: flag bit 5 checked set in %ld records and clear in %ld", check.commands_lost, check.commands_kept);
    note(line);
    std::snprintf(line, sizeof line, "readout throughput %.2f MB/s of records, requirement 15 MB/s", rate);
    note(line);
}

// SPY CHECK

void Bench::spy_write(uint32_t address, uint32_t data, int64_t start, int64_t end) {
    if (address == 0x012012) spy_stop_delay = static_cast<int>(data & 0x1FF);
    if (address != 0x012010) return;
    if (data & 1) {
        spy_armed = true;
        spy_triggered = false;
        spy_rows.clear();
        spy_words_read.clear();
    }
    if ((data & 2) && (data & 0x10) && spy_armed && !spy_triggered) {
        spy_triggered = true;
        spy_trigger_start = start;
        spy_trigger_end = end;
    }
}

// Returns an empty text when spy row r holds crossing c in all 396 bits, else what differs.
std::string Bench::spy_row_mismatch(int crossing, int row) {
    const auto found = spy_rows.find(row);
    if (found == spy_rows.end()) return "row " + std::to_string(row) + " was not read";
    const auto& words = found->second;
    Bytes payload(row_bytes, 0);
    for (int byte = 0; byte < row_bytes; ++byte) payload[byte] = static_cast<uint8_t>(words[byte / 4] >> (8 * (byte % 4)));
    payload[48] &= 0x3F;
    payload[49] = 0;
    Bytes expected;
    const int verdict = row_check(crossing, payload, &expected);
    if (verdict < 0) return "crossing " + std::to_string(crossing) + " lies outside the compared spans";
    if (verdict == 0) {
        int byte = 0;
        while (byte < row_bytes - 1 && payload[byte] == expected[byte]) ++byte;
        char text[120];
        std::snprintf(text, sizeof text, "payload byte %d reads 0x%02x, expected 0x%02x", byte, payload[byte], expected[byte]);
        return text;
    }

    // Flag bits 390 to 395 lie in bits 6 to 11 of word 12. The accept and spy trigger bits are the
    // commands decoded from the crossing's fast-command word.
    const uint32_t flags = (words[12] >> 6) & 0x3F;
    std::set<uint32_t> decoded;
    for (uint16_t command : lanes.commands(*this, crossing))
        decoded.insert(((command & l1mu::command_l1a) ? 2u : 0u) | ((command & l1mu::command_spy_trigger) ? 4u : 0u));
    uint32_t want = (stimulus.position(crossing) == 0 ? 1u : 0u) | *decoded.begin() | 0x20u;
    bool lenient = false;
    for (int64_t resync : resync_times) {
        const int from = stimulus.crossing_at(resync) - 2;
        lenient = lenient || (crossing >= from && crossing <= from + 2 * stimulus.orbit + 40);
    }
    const uint32_t loose = lenient ? 0x30u : 0x00u;
    const auto runs = runs_at(crossing);
    for (uint64_t running : runs)
        for (uint32_t commands : decoded)
            if (((flags ^ ((want & ~6u) | commands | (running ? 8u : 0u))) & ~loose) == 0) return "";
    char text[160];
    std::snprintf(text, sizeof text, "flags 390-395 read 0x%02x, expected 0x%02x with RUN %s at the search crossing start", flags,
                  want | (*runs.begin() ? 8u : 0u), runs.size() > 1 ? "0 or 1" : *runs.begin() ? "1" : "0");
    return text;
}

// Row r holds crossing T - 511 + SPY_STOP_DELAY + r, where the trigger crossing T is the one in
// which the trigger write lands. The host knows that only to within its request, so every T in
// the request is tried and one must fit all rows read.
void Bench::check_spy(int first_row, int rows) {
    if (!spy_triggered) {
        fail("spy", "spy rows were read without a register trigger after an arm, so they cannot be compared");
        return;
    }
    const int first = stimulus.crossing_at(spy_trigger_start) - 8;
    const int last = stimulus.crossing_at(spy_trigger_end) + 2;
    int best = first;
    int best_rows = -1;
    std::string best_text;
    for (int trigger = first; trigger <= last; ++trigger) {
        const int oldest = trigger - 511 + spy_stop_delay;
        int good = 0;
        std::string text;
        for (int row = first_row; row < first_row + rows && text.empty(); ++row) {
            text = spy_row_mismatch(oldest + row, row);
            if (text.empty()) ++good;
            else text = "row " + std::to_string(row) + " (crossing " + std::to_string(oldest + row) + "): " + text;
        }
        if (good > best_rows) {
            best = trigger;
            best_rows = good;
            best_text = text;
        }
        if (good == rows) break;
    }
    const int request = stimulus.crossing_at(spy_trigger_end);
    if (best_rows == rows) {
        for (int row = first_row; row < first_row + rows; ++row) run_edge_rows += run_edge(best - 511 + spy_stop_delay + row);
        note("spy: rows " + std::to_string(first_row) + " to " + std::to_string(first_row + rows - 1) +
             " equal the model's rows of crossings " + std::to_string(best - 511 + spy_stop_delay + first_row) + " on, trigger crossing " +
             std::to_string(best) + ", " + std::to_string(request - best) + " crossings before the trigger write's reply");
        return;
    }
    fail("spy", "no trigger crossing from " + std::to_string(first) + " to " + std::to_string(last) + " fits the spy rows, at best " +
                    std::to_string(best) + " with " + std::to_string(best_rows) + " rows, " + best_text);
}

void Bench::check_ethernet(int port, uint32_t status, uint32_t received, uint32_t dropped, uint32_t ignored, uint32_t sent,
                           uint32_t unframed) {
    const Phy& phy = ethernet.phys[port];
    const Host& host = ethernet.hosts[port];
    const std::string name = std::string("port ") + static_cast<char>('A' + port);
    // Without a shortened start-up wait the PHY is configured only 20 ms after its reset.
    const bool configured = test_case.integer("phy_configuration_check", 1) != 0;
    if ((status & (configured ? 3u : 1u)) != (configured ? 3u : 1u))
        fail("ethernet", name + ": PORT_STATUS reads " + std::to_string(status) + ", expected clock present and PHY configured");
    if (!host.arp_answered || !host.echo_answered) fail("ethernet", name + ": ARP or echo never answered");

    // PHY configuration
    bool gigabit = false, no_fast = false, restarted = false;
    for (const auto& write : phy.mdio_writes) {
        if (write.first == 9) gigabit = (write.second & 0x0200) != 0;
        if (write.first == 4) no_fast = (write.second & 0x01E0) == 0;
        if (write.first == 0) restarted = restarted || ((write.second & 0x1200) == 0x1200);
    }
    if (!configured) note(name + ": PHY configuration not checked");
    else if (!gigabit || !no_fast || !restarted)
        fail("mdio", name + ": " + std::to_string(phy.mdio_writes.size()) +
                         " MDIO writes did not advertise 1000BASE-T full duplex only and restart auto-negotiation");

    // Frame counts, where only frames cut by a stopped clock or lost in reset may differ. A system
    // reset clears the counters, so they are compared only in cases without one.
    const long cut = phy.frames_cut + phy.frames_faulted + phy.frames_overflowed;
    const long skipped = phy.frames_skipped + phy.frames_cut_unframed;
    const long answered = phy.frames_injected - phy.frames_faulted - phy.frames_skipped;
    if (phy.frames_injected > 0 && host.echo_replies != 1 + answered)
        fail("ethernet", name + ": " + std::to_string(host.echo_replies) + " echo replies after " + std::to_string(phy.frames_injected) +
                             " faulty echo requests, expected the session's and " + std::to_string(answered));
    bool system_reset = false;
    for (const auto& item : test_case.events)
        system_reset = system_reset || (item.action == "soft_reset" && !item.arguments.empty() && (std::stol(item.arguments[0], nullptr, 0) & 0xD)) ||
                       (item.action == "scenario" && !item.arguments.empty() && item.arguments[0] == "soft_reset_replay") ||
                       (item.action == "first_cycle" && !item.arguments.empty() && (item.arguments[0] == "system" || item.arguments[0] == "phy")) ||
                       item.action == "board_reset";
    if (system_reset) {
        note(name + ": frame counters not compared after a system or receive reset");
    } else {
        // Frames sent while the receive delay moved, or rested outside the data eye, may be dropped or
        // lose their start delimiter, but every frame sent must then be counted as received, dropped
        // or unframed. Without a move only the bursts sent without a delimiter are unframed.
        const ReceiveDelayTrack& moves = receive_delay_track(port);
        const long at_risk = moves.frames_at_risk(phy.frame_times);
        const uint32_t counted = received + dropped + unframed;
        if (dropped < static_cast<uint32_t>(cut) || dropped + unframed > static_cast<uint32_t>(cut + skipped + 2 + at_risk) ||
            counted > static_cast<uint32_t>(phy.frames_sent + 2))
            fail("ethernet", name + ": FRAMES_RECEIVED " + std::to_string(received) + ", FRAMES_DROPPED " + std::to_string(dropped) +
                                 " and BURSTS_UNFRAMED " + std::to_string(unframed) + " after " + std::to_string(phy.frames_sent) +
                                 " frames sent whole and " + std::to_string(cut) + " cut or faulty");
        if (unframed < static_cast<uint32_t>(skipped) || unframed > static_cast<uint32_t>(skipped + at_risk))
            fail("ethernet", name + ": BURSTS_UNFRAMED " + std::to_string(unframed) + " after " + std::to_string(skipped) +
                                 " bursts sent without a start delimiter and " + std::to_string(at_risk) + " frames at risk");
        if (moves.moved()) {
            note(name + ": " + std::to_string(at_risk) + " frames sent while the receive delay moved or lay outside the eye");
            // Planted fault: frames that the PHY is taken to have sent on top of its own count
            const long sent_whole = phy.frames_sent + test_case.integer("corrupt_frames_sent", 0);
            if (counted + 2 < static_cast<uint32_t>(sent_whole))
                fail("ethernet", name + ": FRAMES_RECEIVED " + std::to_string(received) + ", FRAMES_DROPPED " + std::to_string(dropped) +
                                     " and BURSTS_UNFRAMED " + std::to_string(unframed) + " leave frames of the " +
                                     std::to_string(sent_whole) + " sent uncounted after receive delay moves");
        }
        if (sent + 2 < static_cast<uint32_t>(phy.frames_received) || sent > static_cast<uint32_t>(phy.frames_received + 2))
            fail("ethernet", name + ": FRAMES_SENT " + std::to_string(sent) + " after the PHY took " + std::to_string(phy.frames_received));
    }
    if (phy.frames_cut_by_reset)
        note(name + ": " + std::to_string(phy.frames_cut_by_reset) + " frames from the board cut by a system reset");
    char line[400];
    std::snprintf(line, sizeof line,
                  "%s: %ld frames to the board (%ld cut or faulty), %ld from it, FRAMES_RECEIVED %u, FRAMES_DROPPED %u, BURSTS_UNFRAMED %u, "
                  "PACKETS_IGNORED %u, FRAMES_SENT %u, %ld retries, %ld stale replies, %ld sequence errors, transmit setup %.2f ns and "
                  "hold %.2f ns at least, %ld MDIO writes and %ld reads",
                  name.c_str(), phy.frames_sent, cut, phy.frames_received, received, dropped, unframed, ignored, sent, host.retries,
                  host.stale_replies, host.sequence_errors, phy.lowest_setup_ps / 1000.0, phy.lowest_hold_ps / 1000.0,
                  static_cast<long>(phy.mdio_writes.size()), phy.mdio_reads);
    note(line);
}

}  // namespace bench
