#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <sstream>
#include <stdexcept>
#include <tuple>

#include "bench.hpp"

namespace bench {

std::unique_ptr<Bench> current;

namespace {

constexpr int sorter_first = 5;
constexpr int reported_limit = 8;

double crossings_between(const Stimulus& stimulus, int64_t from, int64_t to) {
    const int first = stimulus.crossing_at(from);
    const int last = stimulus.crossing_at(to);
    if (first < 0 || last < 0 || last + 1 >= stimulus.edges()) return (to - from) / stimulus.nominal_period();
    const double head = (stimulus.edge(first + 1) - from) / stimulus.period(first);
    const double tail = (to - stimulus.edge(last)) / stimulus.period(last);
    return head + (last - first - 1) + tail;
}

uint32_t get_field(const Bytes& row, int first_bit) {
    uint32_t value = 0;
    for (int bit = 0; bit < 10; ++bit) value |= ((row[(first_bit + bit) >> 3] >> ((first_bit + bit) & 7)) & 1u) << bit;
    return value;
}

std::string hex(uint32_t value) {
    char text[16];
    std::snprintf(text, sizeof text, "0x%03x", value);
    return text;
}

}  // namespace

// SET-UP

Bench::Bench(const std::string& case_path, const std::string& mode, const std::string& overrides) {
    if (mode != "ci" && mode != "full") throw std::runtime_error("mode must be ci or full");
    test_case.short_frames = mode == "ci";
    test_case.read(case_path);
    // A table file is named from the case's folder.
    if (test_case.has("table_file") && test_case.text("table_file", "").rfind('/', 0) != 0) {
        const auto slash = case_path.find_last_of('/');
        const std::string folder = slash == std::string::npos ? "." : case_path.substr(0, slash);
        test_case.override_value("table_file=" + folder + "/" + test_case.text("table_file", ""));
    }
    std::istringstream list(overrides);
    std::string assignment;
    while (std::getline(list, assignment, ';'))
        if (!assignment.empty()) test_case.override_value(assignment);

    stimulus.configure(test_case);
    configure_ethernet();
    run_crossings = static_cast<int>(test_case.integer("run_crossings", 0) +
                                     test_case.real("run_orbits", 0.0) * stimulus.orbit);
    if (run_crossings <= 0) throw std::runtime_error("case runs no crossings");
    build_tables();
    table_version.write(0, 0, 0);
    run.write(0, 0, 0);
    run_register.change(0, 0);
}

// Keeps the blocks of used words with the most uses per microsecond of load time until the budget
// is spent, for the gap limit that keeps the most seeds and then the most uses.
void Bench::select_blocks(std::map<uint32_t, long>& used, double budget_us) {
    const double block_us = test_case.real("block_us", 3.3);
    const double word_us = test_case.real("word_us", 0.21);
    std::vector<std::pair<uint32_t, uint32_t>> words;
    for (const auto& entry : used) words.emplace_back(entry.first, 0);
    std::map<uint32_t, long> best;
    long best_uses = -1;
    for (uint32_t gap : {0u, 4u, 8u, 16u, 32u}) {
        std::vector<std::tuple<double, uint32_t, size_t>> ranking;
        for (const auto& block : table_blocks_of(words, gap)) {
            long uses = 0;
            for (uint32_t address = block.first; address < block.first + block.second.size(); ++address) {
                const auto found = used.find(address);
                if (found != used.end()) uses += found->second;
            }
            const double cost = block_us + word_us * block.second.size();
            ranking.emplace_back(-uses / cost, block.first, block.second.size());
        }
        std::sort(ranking.begin(), ranking.end());

        // Each seed's best block goes first, so that every seed that has words keeps candidates.
        std::vector<std::tuple<double, uint32_t, size_t>> order;
        std::set<int> seeds;
        std::vector<bool> taken(ranking.size(), false);
        for (size_t index = 0; index < ranking.size(); ++index) {
            bool new_seed = false;
            for (uint32_t address = std::get<1>(ranking[index]); address < std::get<1>(ranking[index]) + std::get<2>(ranking[index]); ++address) {
                const auto seed = address_seed.find(address);
                if (used.count(address) && seed != address_seed.end() && !seeds.count(seed->second)) {
                    seeds.insert(seed->second);
                    new_seed = true;
                }
            }
            if (new_seed) {
                order.push_back(ranking[index]);
                taken[index] = true;
            }
        }
        for (size_t index = 0; index < ranking.size(); ++index)
            if (!taken[index]) order.push_back(ranking[index]);

        std::map<uint32_t, long> kept;
        long kept_uses = 0;
        double spent = 0.0;
        for (const auto& block : order) {
            const double cost = block_us + word_us * std::get<2>(block);
            if (spent + cost > budget_us) continue;
            spent += cost;
            for (uint32_t address = std::get<1>(block); address < std::get<1>(block) + std::get<2>(block); ++address) {
                const auto found = used.find(address);
                if (found == used.end()) continue;
                kept[address] = found->second;
                kept_uses += found->second;
            }
        }
        std::set<int> kept_seeds;
        for (const auto& entry : kept) kept_seeds.insert(address_seed[entry.first]);
        const long score = 1000000000L * static_cast<long>(kept_seeds.size()) + kept_uses;
        if (score > best_uses) {
            best_uses = score;
            best = kept;
        }
    }
    used = best;
}

// Momentum entries that the case never addresses stay zero on both sides, so a partial load
// compares exactly as long as the model gets the same partial table.
void Bench::build_tables() {
    // The window part of the load file ends with the SEARCH_CONTROL write, so the host sets CHARGE_WINDOWS with the tables.
    const bool charge_windows = test_case.integer("charge_windows", 0) != 0;
    full_tables = l1mu::Tables::build(l1mu::PhysicsParameters(), charge_windows);
    if (test_case.has("table_file")) {
        std::ifstream in(test_case.text("table_file", ""));
        if (!in) throw std::runtime_error("cannot open table file " + test_case.text("table_file", ""));
        full_tables = l1mu::Tables::read_load_file(in);
        if (test_case.has("charge_windows")) full_tables.charge_windows = charge_windows;
    }
    const std::string load = test_case.text("momentum_load", "used");

    std::ostringstream file;
    full_tables.write_load_file(file, load == "sparse");

    std::vector<std::pair<uint32_t, uint32_t>> file_words;
    {
        std::istringstream lines(file.str());
        std::string line;
        while (std::getline(lines, line)) {
            uint32_t address = 0;
            if (std::sscanf(line.c_str(), "W %x", &address) == 1) file_words.emplace_back(address, 0);
        }
    }

    // MOMENTUM WORDS OF EACH CROSSING
    // A case that writes SEARCH_CONTROL runs under both settings, so it loads the words of both.
    bool switched = false;
    for (const auto& event : test_case.events)
        switched = switched || (event.action == "table_write" && !event.arguments.empty() &&
                                (event.arguments[0] == "SEARCH_CONTROL" || std::strtoul(event.arguments[0].c_str(), nullptr, 0) == l1mu::search_control_address));
    l1mu::Tables other_tables = full_tables;
    other_tables.charge_windows = !full_tables.charge_windows;
    const double period_us = 25e-3;
    const int eye_dwell = static_cast<int>(test_case.integer("eye_dwell", 4));
    const double start_us = test_case.real("table_start_us", 60.0);
    const double lock_us = start_us + (128.0 * 3.0 * std::max(3, eye_dwell) + 2.5 * stimulus.orbit) * period_us;
    const double after_us = test_case.real("calibration_us", 100.0) + 1.5 * stimulus.orbit * period_us;
    std::vector<std::vector<uint32_t>> addresses;
    auto addresses_of = [&](int crossing) -> const std::vector<uint32_t>& {
        while (static_cast<int>(addresses.size()) <= crossing) {
            const auto output = l1mu::process(full_tables, stimulus.input(static_cast<int>(addresses.size())));
            std::vector<uint32_t> list;
            const auto& input = stimulus.input(static_cast<int>(addresses.size()));
            const auto pads = l1mu::extend(l1mu::unpack_front_end(input), l1mu::unpack_upper_border(input),
                                           l1mu::unpack_lower_border(input));
            auto add = [&](const l1mu::Tables& tables, const l1mu::CrossingOutput& result) {
                for (int seed = 0; seed < l1mu::seed_count; ++seed) {
                    if (!result.records[seed]) continue;
                    const auto search = l1mu::search_seed_detail(tables, pads, seed);
                    list.push_back(l1mu::momentum_base_address + l1mu::momentum_slice_stride * (seed / 8) + search.momentum_address);
                    address_seed[list.back()] = seed;
                }
            };
            add(full_tables, output);
            if (switched) add(other_tables, l1mu::process(other_tables, input));
            addresses.push_back(list);
        }
        return addresses[crossing];
    };

    // LOADED SPAN
    // Only the words that the run's crossings address are loaded, and in CI only the blocks of them
    // with the most uses per microsecond of load time, up to a budget. The crossing at which RUN is set depends on the load time, so it is estimated from the
    // load's blocks and words, which in turn depend on that crossing, until the estimate settles.
    // The span is widened on both sides by the estimate's error, and the bench fails the case when
    // RUN is set outside it.
    // RUN follows the resync by one to a little over two orbits, so the estimate takes one and a
    // half and the margin an orbit and ten microseconds.
    // A lost request or reply costs the host timeout, and a reordered frame half of
    // network_reorder_us on average. The transfers that the host waits for before RUN are 12 of
    // power-up and set-up, the table blocks and 67 after the load, where the calibration's rounds
    // count both ports. The margin covers four standard deviations of the repeats on top.
    const NetworkSettings& network = ethernet.settings.network[test_case.integer("host_port", 0)];
    const double timeout_us = ethernet.settings.host_timeout_us;
    const double attempt_lost = 1.0 - (1.0 - network.loss) * (1.0 - network.loss);
    const double transfer_us = timeout_us * attempt_lost / (1.0 - attempt_lost) + network.reorder * network.reorder_us;
    const double repeat_variance = attempt_lost / ((1.0 - attempt_lost) * (1.0 - attempt_lost));
    const int setup_transfers = 12;
    const int calibration_transfers = 67;
    auto margin_of = [&](size_t blocks) {
        const double spread_us = 4.0 * timeout_us * std::sqrt(repeat_variance * (setup_transfers + blocks + calibration_transfers));
        return static_cast<int>(test_case.integer("table_margin_crossings", 400 + stimulus.orbit + std::lround(spread_us / period_us)));
    };
    int margin = margin_of(0);
    const double budget_us = test_case.real("table_budget_us", test_case.short_frames ? 800.0 : 0.0);
    std::map<uint32_t, long> used;
    long uses = 0;
    long uses_loaded = 0;
    int first = 0;
    auto gather = [&](int estimate) {
        first = std::max(0, estimate - margin);
        const int last = estimate + run_crossings + margin;
        used.clear();
        uses = 0;
        for (int crossing = first; crossing < last; ++crossing)
            for (uint32_t address : addresses_of(crossing)) {
                ++used[address];
                ++uses;
            }
        if (budget_us > 0.0 && load == "used") select_blocks(used, budget_us);
        uses_loaded = 0;
        for (const auto& entry : used) uses_loaded += entry.second;
    };
    int estimate = static_cast<int>((start_us + lock_us + after_us) / period_us);
    for (int round = 0; round < 4; ++round) {
        gather(estimate);
        std::vector<std::pair<uint32_t, uint32_t>> words;
        for (int index = 0; index < 2 * l1mu::seed_count; ++index)
            words.emplace_back(l1mu::window_low_address + static_cast<uint32_t>(index), 0);
        for (const auto& entry : used) words.emplace_back(entry.first, 0);
        if (load != "used") words = file_words;
        const double load_us = table_load_time(words, &table_gap_words);
        const size_t blocks = table_blocks_of(words, static_cast<uint32_t>(table_gap_words)).size();
        const double loaded_us = start_us + setup_transfers * transfer_us + load_us + blocks * transfer_us;
        estimate = static_cast<int>((std::max(loaded_us, lock_us) + after_us + calibration_transfers * transfer_us) / period_us);
        margin = margin_of(blocks);
        if (test_case.integer("network_trace", 0))
            note("trace: estimate round " + std::to_string(round) + ": " + std::to_string(blocks) + " blocks loaded by " +
                 std::to_string(loaded_us) + " us, lock " + std::to_string(lock_us) + " us, after " + std::to_string(after_us) +
                 " us, repeats " + std::to_string(transfer_us) + " us a transfer, RUN at crossing " + std::to_string(estimate) +
                 ", margin " + std::to_string(margin));
    }
    gather(estimate);
    loaded_from = first;
    loaded_margin = margin;
    loaded_until = estimate + run_crossings + margin;
    std::vector<std::pair<long, uint32_t>> ranking;
    for (const auto& entry : used) ranking.emplace_back(-entry.second, entry.first);
    std::sort(ranking.begin(), ranking.end());
    for (const auto& entry : ranking) busiest_entries.push_back(entry.second);
    if (load != "used" && load != "full" && load != "sparse")
        throw std::runtime_error("momentum_load must be full, sparse or used");

    std::istringstream lines(file.str());
    std::ostringstream kept;
    std::string line;
    while (std::getline(lines, line)) {
        std::istringstream fields(line);
        std::string command;
        uint32_t address = 0, data = 0;
        if (!(fields >> command) || command != "W") {
            kept << line << "\n";
            continue;
        }
        fields >> std::hex >> address >> data;
        if (!fields) throw std::runtime_error("unreadable table line: " + line);
        if (load == "used" && address >= l1mu::momentum_base_address && !used.count(address)) continue;
        table_load.emplace_back(address, data);
        kept << line << "\n";
    }

    const std::string directory = test_case.text("output_directory", "");
    if (!directory.empty()) {
        std::ofstream out(directory + "/tables.txt");
        out << kept.str();
    }
    std::istringstream replay(kept.str());
    table_versions.push_back(l1mu::Tables::read_load_file(replay));
    char summary[300];
    if (load == "used")
        std::snprintf(summary, sizeof summary,
                      "table load used: %zu register writes, momentum words of crossings %d to %d (%.1f %% of their uses), RUN expected at crossing %d",
                      table_load.size(), loaded_from, loaded_until, uses ? 100.0 * uses_loaded / uses : 100.0, estimate);
    else
        std::snprintf(summary, sizeof summary, "table load %s: %zu register writes, RUN expected at crossing %d", load.c_str(),
                      table_load.size(), estimate);
    note(summary);
}

// CHECKS

void Bench::fail(const std::string& check, const std::string& message) {
    if (fired_[check]++ < test_case.integer("reported_limit", reported_limit)) std::printf("bench: FAIL %s: %s\n", check.c_str(), message.c_str());
    std::fflush(stdout);
}

void Bench::note(const std::string& message) {
    std::printf("bench: %s\n", message.c_str());
    std::fflush(stdout);
}

// RUN STATE

// The search crossing of crossing n starts at R + 21 core cycles, grid slot 1 seven crossings
// after the read slot that takes its fast-command word. Without that word the crossing has no
// reference time, and the start is taken nine crossings after its edge.
int64_t Bench::search_start_time(int crossing) const {
    const int64_t fallback = stimulus.edge(crossing) + std::llround(9.0 * stimulus.period(crossing));
    if (read_slot < 0 || crossing >= static_cast<int>(stimulus.fast_command_end.size())) return fallback;
    const int64_t arrival = stimulus.fast_command_end[crossing];
    if (!arrival) return fallback;
    int grid = stimulus.crossing_at(arrival);
    if (grid < 0 || grid + 8 >= stimulus.edges()) return fallback;
    if (stimulus.edge(grid) + read_slot * stimulus.period(grid) / 3.0 < arrival) ++grid;
    return stimulus.edge(grid + 7) + std::llround(read_slot * stimulus.period(grid + 7) / 3.0);
}

// The gate takes RUN in the core cycle that starts there. The reference time is known to 1.5 UI
// (check reference_offset), so the cycle is widened by 2 UI on both sides. Netlist runs see RUN
// only through the host's writes.
std::set<uint64_t> Bench::runs_at(int crossing) const {
    const int64_t start = search_start_time(crossing);
    const int64_t interval = std::llround(stimulus.period(crossing) / 12.0);
    if (run_probe) return run_register.possible(start - 2 * interval, start + 6 * interval);
    return run.possible(start - 2 * interval, start + 6 * interval);
}

bool Bench::run_edge(int crossing) const {
    if (!run_probe) return false;
    const int64_t start = search_start_time(crossing);
    const int64_t interval = std::llround(stimulus.period(crossing) / 12.0);
    const int64_t load = start + 72 * interval;
    return run_register.possible(start - 2 * interval, start + 6 * interval) !=
           run_register.possible(load - 2 * interval, load + 6 * interval);
}

// Every combination of the host-visible state and the lane payloads around a crossing gives one
// expected vector. A lane that is inactive or whose word fails its checks delivers zero pads. The
// sorter words follow the search taps and the border words the early taps, read NEIGHBOR_READ_DELAY
// crossings apart, so a lane that changes state between them may give each its own payload.
std::vector<l1mu::CrossingOutput> Bench::expected(int crossing, std::vector<uint64_t>* option_versions, bool* unknown) {
    const int64_t start = stimulus.edge(crossing);
    const int64_t period = std::llround(stimulus.period(crossing));
    bool unpredictable = false, border_unknown = false;
    const auto payloads = lanes.inputs(*this, crossing, &unpredictable);
    const auto borders = lanes.border_words(*this, crossing, &border_unknown);
    if (unknown) *unknown = unpredictable || border_unknown;
    const auto runs = runs_at(crossing);
    const auto versions = table_version.possible(start, start + 17 * period);

    std::vector<l1mu::CrossingOutput> result;
    for (const auto& payload : payloads)
        for (uint64_t version : versions)
            for (uint64_t running : runs) {
                l1mu::CrossingInput input;
                std::copy(payload.begin(), payload.end(), input.rx_payload.begin());
                auto output = l1mu::process(table_versions.at(version), input, l1mu::all_lanes);
                if (!running)
                    for (int lane = sorter_first; lane < transmit_lanes; ++lane) output.tx_payload[lane] = 0;
                for (const auto& border : borders) {
                    std::copy(border.begin(), border.end(), output.tx_payload.begin());
                    result.push_back(output);
                    if (option_versions) option_versions->push_back(version);
                }
            }
    return result;
}

void Bench::compare(int64_t now) {
    if (compare_from >= 0) compare_spans.emplace_back(compare_from, now);
    compare_from = -1;
    if (markers_from >= 0) marker_spans.emplace_back(markers_from, now);
    markers_from = -1;

    // Output spans
    std::vector<std::pair<int64_t, int64_t>> output_spans;
    for (const auto& span : compare_spans) {
        const int first = stimulus.crossing_at(span.first);
        const int last = stimulus.crossing_at(span.second);
        if (first < 0 || last - first < 24) continue;
        output_spans.emplace_back(stimulus.edge(first + 17), stimulus.edge(last - 1));
    }
    if (output_spans.empty()) {
        fail("coverage", "no span of compared crossings");
        return;
    }
    for (const auto& span : output_spans)
        note("compared outputs from crossing " + std::to_string(stimulus.crossing_at(span.first)) + " to " +
             std::to_string(stimulus.crossing_at(span.second)));

    // The receivers decode the compared spans and the marker spans, which check every word's frame
    // bit, BC0 marker and crossing also where its payload is not compared.
    std::vector<std::pair<int64_t, int64_t>> decoded_spans = output_spans;
    for (const auto& span : marker_spans) {
        const int first = stimulus.crossing_at(span.first);
        const int last = std::min(stimulus.crossing_at(span.second), stimulus.edges() - 2);
        if (first < 0 || last - first < 2) continue;
        decoded_spans.emplace_back(span.first, stimulus.edge(last));
        note("checked output markers from crossing " + std::to_string(first) + " to " + std::to_string(last));
    }
    std::sort(decoded_spans.begin(), decoded_spans.end());
    std::vector<std::pair<int64_t, int64_t>> merged;
    for (const auto& span : decoded_spans) {
        if (!merged.empty() && span.first <= merged.back().second) merged.back().second = std::max(merged.back().second, span.second);
        else merged.push_back(span);
    }
    decoded_spans.swap(merged);
    receiver.decode(stimulus, decoded_spans);
    auto inside_of = [](const std::vector<std::pair<int64_t, int64_t>>& spans, int64_t time) {
        for (const auto& span : spans)
            if (time >= span.first && time <= span.second) return true;
        return false;
    };
    auto inside = [&](int64_t time) { return inside_of(output_spans, time); };
    auto decoded = [&](int64_t time) { return inside_of(decoded_spans, time); };

    // Planted faults, each "<crossing after RUN> <value>"
    auto planted = [&](const std::string& key, double* value) {
        if (!test_case.has(key)) return -1L;
        const auto fields = test_case.reals(key);
        if (fields.size() != 2) throw std::runtime_error(key + " needs a crossing and a value");
        *value = fields[1];
        return static_cast<long>(fields[0]) + run_start;
    };
    double corrupt_lane = 0.0, dropped_lane = 0.0, latency_shift = 0.0;
    const long corrupt_crossing = planted("corrupt_expected", &corrupt_lane);
    const long dropped_crossing = planted("corrupt_drop", &dropped_lane);
    const long shifted_crossing = planted("corrupt_latency", &latency_shift);

    // Crossing numbers from the output BC0 markers. The orbit position of most markers on a lane
    // places its words, so a word with a false marker does not move the others.
    std::map<int, std::array<int, transmit_lanes>> found;
    std::map<int, std::array<int64_t, transmit_lanes>> ends;
    std::map<int, std::array<int, transmit_lanes>> sent;     // every decoded word, for the rows
    std::map<int, std::array<int, transmit_lanes>> whole;    // compared words with frame and parity bits
    for (int lane = 0; lane < transmit_lanes; ++lane) {
        const auto& words = receiver.words[lane];
        if (receiver.boundary[lane] < 0) {
            fail("output_frame", "tx " + std::to_string(lane) + " shows no transitions");
            continue;
        }
        if (receiver.frame_errors[lane])
            fail("output_frame", "tx " + std::to_string(lane) + " has " + std::to_string(receiver.frame_errors[lane]) +
                                     " frame errors at its best word boundary");

        std::map<int64_t, long> residues;
        for (const auto& word : words)
            if (decoded(word.end) && !(__builtin_popcount(word.word) & 1)) ++residues[word.index % stimulus.orbit];
        if (residues.empty()) {
            long inside_count = 0;
            for (const auto& word : words) inside_count += decoded(word.end);
            fail("output_bc0", "tx " + std::to_string(lane) + " shows no BC0 marker in " + std::to_string(inside_count) + " words");
            continue;
        }
        int64_t origin = residues.begin()->first;
        for (const auto& residue : residues)
            if (residue.second > residues[origin]) origin = residue.first;

        int previous = -1;
        for (const auto& word : words) {
            if (!decoded(word.end)) {
                previous = -1;
                continue;
            }
            const int position = static_cast<int>(((word.index - origin) % stimulus.orbit + stimulus.orbit) % stimulus.orbit);
            const bool marker = !(__builtin_popcount(word.word) & 1);

            // Latest crossing with this orbit position whose edge lies a crossing before the word.
            int crossing = stimulus.crossing_at(word.end) - 1;
            crossing -= ((stimulus.position(crossing) - position) % stimulus.orbit + stimulus.orbit) % stimulus.orbit;
            if (marker != (position == 0)) {
                char text[200];
                std::snprintf(text, sizeof text, "tx %d word 0x%03x of crossing %d at %lld ps: BC0 marker %s orbit position %d", lane,
                              word.word, crossing, static_cast<long long>(word.end), marker ? "at" : "missing at", position);
                fail("output_bc0", text);
            }
            if (crossing == dropped_crossing && lane == static_cast<int>(dropped_lane)) continue;
            if (previous >= 0 && crossing != previous + 1)
                fail("crossing_sequence", "tx " + std::to_string(lane) + " went from crossing " +
                                              std::to_string(previous) + " to " + std::to_string(crossing));
            previous = crossing;

            if (!sent.count(crossing)) sent[crossing].fill(-1);
            if (sent[crossing][lane] < 0) sent[crossing][lane] = word.word & 0x3FF;
            if (!inside(word.end)) continue;
            auto& slot = found[crossing];
            if (!ends.count(crossing)) {
                slot.fill(-1);
                ends[crossing].fill(-1);
                whole[crossing].fill(-1);
            }
            if (slot[lane] >= 0) fail("crossing_sequence", "crossing " + std::to_string(crossing) + " twice on tx " + std::to_string(lane));
            slot[lane] = word.word & 0x3FF;
            whole[crossing][lane] = word.word;
            ends[crossing][lane] = word.end;
        }
    }

    // Rows of the matched records against the words on the transmit pins
    const long planted_rows = test_case.integer("corrupt_row_transmit", 0);
    long rows_compared = 0, row_words = 0;
    for (const auto& entry : record_rows) {
        const auto at = sent.find(entry.first);
        if (at == sent.end()) continue;
        Bytes row = entry.second;
        if (rows_compared < planted_rows) row[300 / 8] ^= 1u << (300 % 8);
        ++rows_compared;
        for (int lane = 0; lane < transmit_lanes; ++lane) {
            if (at->second[lane] < 0) continue;
            ++row_words;
            const uint32_t carried = get_field(row, 300 + 10 * lane);
            if (carried != static_cast<uint32_t>(at->second[lane]))
                fail("readout_transmit", "row of crossing " + std::to_string(entry.first) + " (orbit position " +
                                             std::to_string(stimulus.position(entry.first)) + ") carries tx " + std::to_string(lane) +
                                             " payload " + hex(carried) + ", the pins carried " + hex(at->second[lane]));
        }
    }
    note("readout rows against the transmit pins: " + std::to_string(rows_compared) + " rows, " + std::to_string(row_words) + " words");

    // Payloads
    long compared = 0, candidates = 0, duplicates = 0, edge_candidates = 0, ambiguous = 0;
    long ties = 0, window_edges = 0, clipped = 0, full_windows = 0, empty_windows = 0;
    long set_one = 0, both_sets = 0, m1_decides = 0, m2_decides = 0, m2_set_one = 0, set_ties = 0;
    long both_sides = 0, far_side = 0, outside = 0, wraps = 0, clipped_sets = 0, charge_crossings = 0;
    long setting_changes = 0, run_edges = 0, unpredictable = 0;
    const bool count_setting_changes = test_case.has("minimum_setting_changes");
    std::set<int> seeds;
    for (const auto& entry : found) {
        const int crossing = entry.first;
        const auto& got = entry.second;
        if (std::count(got.begin(), got.end(), -1)) continue;

        std::vector<uint64_t> option_versions;
        bool unknown = false;
        auto options = expected(crossing, &option_versions, &unknown);
        if (unknown) {
            ++unpredictable;
            if (unpredictable <= 4)
                fail("bench", "crossing " + std::to_string(crossing) +
                                  " cannot be predicted: a lane may deliver a word sampled on a bit edge, or too many lane states combine");
            continue;
        }
        if (crossing == corrupt_crossing)
            for (auto& option : options) option.tx_payload[static_cast<int>(corrupt_lane)] ^= 1;
        if (options.size() > 1) ++ambiguous;

        bool match = false;
        size_t matched = 0;
        for (size_t index = 0; index < options.size(); ++index) {
            bool same = true;
            for (int lane = 0; lane < transmit_lanes; ++lane) same = same && options[index].tx_payload[lane] == got[lane];
            if (same && !match) matched = index;
            match = match || same;
        }
        ++compared;
        run_edges += run_edge(crossing);
        if (!match) {
            // The option nearest to the words read, and every value that each differing lane may carry
            size_t nearest = 0;
            int fewest = transmit_lanes + 1;
            for (size_t index = 0; index < options.size(); ++index) {
                int differing = 0;
                for (int lane = 0; lane < transmit_lanes; ++lane) differing += options[index].tx_payload[lane] != got[lane];
                if (differing < fewest) {
                    fewest = differing;
                    nearest = index;
                }
            }
            std::string differences;
            for (int lane = 0; lane < transmit_lanes; ++lane) {
                if (options[nearest].tx_payload[lane] == got[lane]) continue;
                std::set<uint16_t> allowed;
                for (const auto& option : options) allowed.insert(option.tx_payload[lane]);
                std::string values;
                int listed = 0;
                for (uint16_t value : allowed)
                    if (listed++ < 6) values += (values.empty() ? "" : " or ") + hex(value);
                if (allowed.size() > 6) values += " or " + std::to_string(allowed.size() - 6) + " more";
                differences += " tx" + std::to_string(lane) + " got " + hex(got[lane]) + " (word " + hex(whole[crossing][lane]) +
                               ") expected " + values;
            }
            fail("compare", "crossing " + std::to_string(crossing) + " (orbit position " +
                                std::to_string(stimulus.position(crossing)) + "):" + differences);
        }

        // Statistics
        const auto& reference = options[0];
        if (reference.candidate[0]) ++candidates;
        std::vector<uint32_t> words;
        for (uint64_t record : reference.records)
            if (record) words.push_back(l1mu::record_word(record));
        std::sort(words.begin(), words.end(), l1mu::ranks_before);
        if (words.size() >= 2 && words[1] != reference.candidate[1]) ++duplicates;
        for (uint32_t word : reference.candidate) {
            const int seed = l1mu::candidate_seed(word);
            if (word) seeds.insert(seed);
            if (word && l1mu::candidate_border(word) && (seed < 8 || seed >= 56)) ++edge_candidates;
        }

        // Kept M1 and M2 hits of the sent candidates: a fired pad at the same distance on the
        // other side, a hit on the window's first or last pad, a window reaching past the extended
        // vector, and a window with every pad fired.
        const auto input = stimulus.input(crossing);
        const auto pads = l1mu::extend(l1mu::unpack_front_end(input), l1mu::unpack_upper_border(input),
                                       l1mu::unpack_lower_border(input));
        for (uint32_t word : reference.candidate) {
            if (!word) continue;
            const int seed = l1mu::candidate_seed(word);
            const uint64_t record = reference.records[seed];
            const auto entry = l1mu::WindowEntry::decode(table_versions.back().window[seed]);
            for (int station : {l1mu::M1, l1mu::M2}) {
                const int kept = station == l1mu::M1 ? l1mu::record_m1_pad(record) : l1mu::record_m2_pad(record);
                const int lowest = station == l1mu::M1 ? -10 : -6;
                const int highest = station == l1mu::M1 ? 77 : 73;
                const int first = l1mu::projection(station, seed) + entry.start[station];
                const int last = first + entry.effective_width(station) - 1;
                const int mirror = 2 * seed - kept;
                if (mirror != kept && mirror >= first && mirror <= last && pads.fired(station, mirror)) ++ties;
                if (kept == first || kept == last) ++window_edges;
                if (first < lowest || last > highest) ++clipped;
                bool every = true;
                for (int pad = std::max(first, lowest); pad <= std::min(last, highest); ++pad) every = every && pads.fired(station, pad);
                if (every && last > first) ++full_windows;
            }
        }

        // Set choice of the sent candidates under the charge rule: the winning set, a candidate in
        // both sets decided by M1, by M2 or by neither, fired pads on both sides of the projection,
        // a kept hit that is not the nearer of the two, and a kept hit outside its window, whose
        // index may wrap in its field.
        const auto& tables = table_versions.at(option_versions.at(matched));
        const bool sent = std::any_of(options[matched].tx_payload.begin() + sorter_first, options[matched].tx_payload.end(),
                                      [](uint16_t payload) { return payload != 0; });
        if (tables.charge_windows && sent) ++charge_crossings;
        if (count_setting_changes && sent) {
            l1mu::Tables other = tables;
            other.charge_windows = !tables.charge_windows;
            setting_changes += l1mu::process(other, input).candidate != options[matched].candidate;
        }
        for (uint32_t word : options[matched].candidate) {
            if (!word || !tables.charge_windows || !sent) continue;
            const auto search = l1mu::search_seed_detail(tables, pads, l1mu::candidate_seed(word));
            const int set = search.winning_set;
            if (set < 0) continue;
            set_one += set == 1;
            if (search.candidate[0] && search.candidate[1]) {
                ++both_sets;
                if (std::abs(search.m1.kept[0]) != std::abs(search.m1.kept[1])) ++m1_decides;
                else if (std::abs(search.m2.kept[0]) != std::abs(search.m2.kept[1])) {
                    ++m2_decides;
                    m2_set_one += set == 1;
                } else ++set_ties;
            }
            const int seed = l1mu::candidate_seed(word);
            for (const auto* station : {&search.m1, &search.m2}) {
                const int kept = station->kept[set];
                const int shift = kept - station->start[set];
                const int first = seed + station->start[set];
                const int lowest = station == &search.m1 ? -10 : -6;
                const int highest = station == &search.m1 ? 77 : 73;
                if (first < lowest || first + station->width - 1 > highest) ++clipped_sets;
                if (station->below != l1mu::no_offset && station->above != l1mu::no_offset) {
                    ++both_sides;
                    const int nearer = -station->below <= station->above ? station->below : station->above;
                    far_side += kept != nearer;
                }
                if (shift < 0 || shift >= station->width) ++outside;
                if (shift != station->index[set]) ++wraps;
            }
        }

        // Enabled seeds whose M3 pad fired while their M1 or M2 window stayed empty
        for (int seed = 0; seed < l1mu::seed_count; ++seed) {
            const auto entry = l1mu::WindowEntry::decode(table_versions.back().window[seed]);
            if (!entry.enabled() || !pads.fired(l1mu::M3, seed)) continue;
            bool empty = false;
            for (int station : {l1mu::M1, l1mu::M2}) {
                const int first = l1mu::projection(station, seed) + entry.start[station];
                bool hit = false;
                for (int pad = first; pad < first + entry.effective_width(station); ++pad) hit = hit || pads.fired(station, pad);
                empty = empty || !hit;
            }
            if (empty) ++empty_windows;
        }
    }

    // Latency from the pins
    double first_latency = NAN, lowest = 1e9, highest = -1e9;
    double lowest_reference = 1e9, highest_reference = -1e9, lowest_margin = 1e9, highest_margin = -1e9;
    double lowest_border = 1e9, highest_border = -1e9, lowest_slack = 1e9, highest_slack = -1e9;
    long measured = 0;
    for (const auto& entry : ends) {
        const int crossing = entry.first;
        const auto& lane_end = entry.second;
        if (std::count(lane_end.begin(), lane_end.end(), -1)) continue;
        if (crossing >= static_cast<int>(stimulus.latency_start.size()) || !stimulus.latency_start[crossing]) continue;

        int64_t output_end = *std::max_element(lane_end.begin() + sorter_first, lane_end.end());
        if (crossing == shifted_crossing) output_end += std::llround(latency_shift * stimulus.period(crossing) / 12.0);
        int64_t border_end = *std::max_element(lane_end.begin(), lane_end.begin() + sorter_first);
        if (crossing == shifted_crossing) border_end += std::llround(latency_shift * stimulus.period(crossing) / 12.0);
        const int64_t input_end = stimulus.latency_start[crossing];
        const double latency = crossings_between(stimulus, input_end, output_end);
        const double interval = 1.0 / 12.0;
        ++measured;
        if (std::isnan(first_latency)) first_latency = latency;
        lowest = std::min(lowest, latency);
        highest = std::max(highest, latency);
        lowest_border = std::min(lowest_border, crossings_between(stimulus, input_end, border_end));
        highest_border = std::max(highest_border, crossings_between(stimulus, input_end, border_end));
        if (latency > 16.0)
            fail("latency_limit", "crossing " + std::to_string(crossing) + " took " + std::to_string(latency) + " crossings");
        if (std::fabs(latency - first_latency) > 0.25 * interval)
            fail("latency_constant", "crossing " + std::to_string(crossing) + " took " + std::to_string(latency) +
                                         " crossings, first value " + std::to_string(first_latency));

        // Reference time: start of the read slot that takes the fast-command word of this crossing.
        if (read_slot < 0 || crossing >= static_cast<int>(stimulus.fast_command_end.size())) continue;
        const int64_t arrival = stimulus.fast_command_end[crossing];
        if (!arrival) continue;
        int grid = stimulus.crossing_at(arrival);
        double reference = stimulus.edge(grid) + read_slot * stimulus.period(grid) / 3.0;
        if (reference < arrival) {
            ++grid;
            reference = stimulus.edge(grid) + read_slot * stimulus.period(grid) / 3.0;
        }
        const double margin = (reference - arrival) * 12.0 / stimulus.period(grid);
        const double offset = 12.0 * (crossings_between(stimulus, std::llround(reference), output_end) - 15.0);
        lowest_margin = std::min(lowest_margin, margin);
        highest_margin = std::max(highest_margin, margin);
        lowest_reference = std::min(lowest_reference, offset);
        highest_reference = std::max(highest_reference, offset);
        // Slot 0 is taken to start at the crossing-clock edge at the pin. The PLL places the real
        // phase reference within about a unit interval of it, so the check allows 1.5 UI, which
        // still catches any error of a core cycle (4 UI).
        if (std::fabs(offset) > 1.5)
            fail("reference_offset", "crossing " + std::to_string(crossing) + ": last sorter bit ends " +
                                         std::to_string(offset) + " UI after reference time plus 45 cycles");

        // A neighbor running this firmware sends our border words back to its own search, so they
        // must reach its pins, after the 3-cycle cable of the specification, 2 UI before its search
        // tap reads them NEIGHBOR_READ_DELAY crossings after the reference time.
        if (neighbor_read_delay <= 0) continue;
        const double slack = 12.0 * (neighbor_read_delay - 1.0 - crossings_between(stimulus, std::llround(reference), border_end)) - 2.0;
        lowest_slack = std::min(lowest_slack, slack);
        highest_slack = std::max(highest_slack, slack);
        if (slack < 0.0)
            fail("border_timing", "crossing " + std::to_string(crossing) + ": border words would reach a neighbor's search tap " +
                                      std::to_string(-slack) + " UI late");
    }

    // A board trimmed by the phase scan must show the latency of the nominal case with the same stimulus.
    if (test_case.has("latency_expected") && measured > 0) {
        const double expected_latency = test_case.real("latency_expected", 0.0);
        if (std::fabs(lowest - expected_latency) > 0.25 / 12.0 || std::fabs(highest - expected_latency) > 0.25 / 12.0)
            fail("latency_expected", "latency " + std::to_string(lowest) + " to " + std::to_string(highest) + " crossings, expected " +
                                         std::to_string(expected_latency) + " within 0.25 UI");
    }

    // Coverage
    long expected_count = 0;
    for (const auto& span : output_spans) expected_count += static_cast<long>(crossings_between(stimulus, span.first, span.second)) - 20;
    const long minimum = std::max(1L, expected_count * 9 / 10);
    if (compared < minimum)
        fail("coverage", "compared " + std::to_string(compared) + " crossings, expected at least " + std::to_string(minimum));
    if (measured == 0) fail("coverage", "no crossing had its latency measured");
    if (candidates < test_case.integer("minimum_candidates", 1))
        fail("statistics", "only " + std::to_string(candidates) + " crossings carried a candidate");
    if (static_cast<long>(seeds.size()) < test_case.integer("minimum_seeds", 0))
        fail("statistics", "candidates came from only " + std::to_string(seeds.size()) + " seeds");
    if (duplicates < test_case.integer("minimum_duplicates", 0))
        fail("statistics", "only " + std::to_string(duplicates) + " crossings had their second candidate changed by duplicate removal");
    if (edge_candidates < test_case.integer("minimum_edge_candidates", 0))
        fail("statistics", "only " + std::to_string(edge_candidates) + " edge-seed candidates with a border hit");
    const std::vector<std::tuple<std::string, long, std::string>> hit_statistics = {
        {"minimum_ties", ties, "kept hits with a fired pad at the same distance above"},
        {"minimum_window_edges", window_edges, "kept hits on a window's first or last pad"},
        {"minimum_clipped", clipped, "kept hits in windows clipped at the extended vector"},
        {"minimum_full_windows", full_windows, "kept hits in windows with every pad fired"},
        {"minimum_empty_windows", empty_windows, "fired M3 pads of enabled seeds with an empty M1 or M2 window"},
        {"minimum_charge_crossings", charge_crossings, "sent crossings searched with CHARGE_WINDOWS set"},
        {"minimum_set_one", set_one, "sent candidates from window set 1"},
        {"minimum_both_sets", both_sets, "sent candidates with a candidate in both sets"},
        {"minimum_m1_decides", m1_decides, "set choices decided by the M1 distance"},
        {"minimum_m2_decides", m2_decides, "set choices decided by the M2 distance"},
        {"minimum_m2_set_one", m2_set_one, "set choices won by set 1 on the M2 distance"},
        {"minimum_set_ties", set_ties, "set choices with equal M1 and M2 distances"},
        {"minimum_both_sides", both_sides, "kept hits with fired pads on both sides of the projection"},
        {"minimum_far_side", far_side, "kept hits farther than the fired pad on the other side"},
        {"minimum_outside", outside, "kept hits outside the winning set's window"},
        {"minimum_wraps", wraps, "window indices wrapped in their field"},
        {"minimum_clipped_sets", clipped_sets, "kept hits in a winning window clipped at the extended vector"},
        {"minimum_setting_changes", setting_changes, "sent candidates that the other CHARGE_WINDOWS setting would change"},
        {"minimum_run_edges", run_edges, "compared crossings with RUN changed between their search start and their sorter load"}};
    for (const auto& statistic : hit_statistics)
        if (std::get<1>(statistic) < test_case.integer(std::get<0>(statistic), 0))
            fail("statistics", "only " + std::to_string(std::get<1>(statistic)) + " " + std::get<2>(statistic));

    char line[400];
    std::snprintf(line, sizeof line,
                  "compared %ld crossings (%ld with a candidate from %zu seeds, %ld changed by duplicate removal, %ld edge-seed border candidates, %ld with two possible states)",
                  compared, candidates, seeds.size(), duplicates, edge_candidates, ambiguous);
    note(line);
    std::snprintf(line, sizeof line,
                  "kept M1 and M2 hits of the sent candidates: %ld ties, %ld on a window edge, %ld in clipped windows, %ld in full windows, "
                  "and %ld fired seeds with an empty M1 or M2 window",
                  ties, window_edges, clipped, full_windows, empty_windows);
    note(line);
    if (charge_crossings > 0) {
        std::snprintf(line, sizeof line,
                      "set choice of the sent candidates in %ld sent crossings with CHARGE_WINDOWS set: %ld from set 1, %ld with both sets, "
                      "decided by M1 %ld, by M2 %ld (set 1 %ld), equal in both %ld",
                      charge_crossings, set_one, both_sets, m1_decides, m2_decides, m2_set_one, set_ties);
        note(line);
        std::snprintf(line, sizeof line,
                      "kept hits under the charge rule: %ld with fired pads on both sides, %ld farther than the other side's, "
                      "%ld outside their window, %ld with a wrapped index, %ld in a clipped window",
                      both_sides, far_side, outside, wraps, clipped_sets);
        note(line);
    }
    if (count_setting_changes) note("sent candidates that the other CHARGE_WINDOWS setting would change: " + std::to_string(setting_changes));
    if (run_probe)
        note("compared crossings with RUN changed between their search start and their sorter load: " + std::to_string(run_edges));
    if (!lanes.probing())
        note("LANE_ACTIVE: " + std::to_string(lanes.unexplained()) + " lane changes between reads without a known cause, taken as possible over the whole gap");
    if (unpredictable)
        note(std::to_string(unpredictable) + " crossings not compared, a lane word sampled on a bit edge or too many lane combinations");
    std::snprintf(line, sizeof line, "latency %.4f to %.4f crossings, border outputs %.4f to %.4f crossings",
                  lowest, highest, lowest_border, highest_border);
    note(line);
    if (read_slot >= 0) {
        std::snprintf(line, sizeof line,
                      "read slot %d, fast-command last bit %.2f to %.2f UI before reference time, last sorter bit ends %.3f to %.3f UI after reference plus 45 cycles",
                      read_slot, lowest_margin, highest_margin, lowest_reference, highest_reference);
        note(line);
    }
    if (neighbor_read_delay > 0) {
        std::snprintf(line, sizeof line, "border words reach a neighbor's search tap %.2f to %.2f UI early",
                      lowest_slack, highest_slack);
        note(line);
    }
    for (int lane = 0; lane < transmit_lanes; ++lane) {
        std::snprintf(line, sizeof line, "tx %d: word boundary at UI %d, bit phase %.3f UI", lane,
                      receiver.boundary[lane], receiver.phase[lane]);
        note(line);
    }
}

int Bench::finish(int64_t now) {
    try {
        compare(now);
        lanes.check_changes(*this);
    } catch (const std::exception& error) {
        fail("bench", error.what());
    }
    std::string fired;
    for (const auto& entry : fired_) {
        fired += (fired.empty() ? "" : ",") + entry.first;
        note(entry.first + " fired " + std::to_string(entry.second) + " times");
    }
    std::printf("RESULT %s %s%s%s\n", test_case.name.c_str(), fired.empty() ? "PASS" : "FAIL",
                fired.empty() ? "" : " fired=", fired.c_str());
    std::fflush(stdout);
    return static_cast<int>(fired_.size());
}

}  // namespace bench
