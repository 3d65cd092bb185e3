#pragma once

#include <array>
#include <cstdint>
#include <deque>
#include <map>
#include <memory>
#include <random>
#include <set>
#include <string>
#include <tuple>
#include <vector>

#include "ethernet.hpp"
#include "l1mu/model.hpp"

namespace bench {

constexpr int receive_lanes = 30;
constexpr int transmit_lanes = 9;
constexpr int front_end_lanes = 24;
constexpr int fast_command_lane = 29;
constexpr int clock_pin = 30;

// CASE FILE

// Event times are written as "<orbits>o+<crossings>" and counted from the moment RUN is set.
struct Event {
    int orbits = 0;
    int crossings = 0;
    std::string action;
    std::vector<std::string> arguments;
    int line = 0;
};

class Case {
public:
    void read(const std::string& path);
    void override_value(const std::string& assignment);

    bool has(const std::string& key) const;
    std::string text(const std::string& key, const std::string& fallback) const;
    double real(const std::string& key, double fallback) const;
    long integer(const std::string& key, long fallback) const;
    std::vector<double> reals(const std::string& key) const;
    std::vector<std::string> all(const std::string& key) const;

    std::string name;
    bool short_frames = false;
    std::vector<Event> events;

private:
    std::multimap<std::string, std::string> values_;
};

// OBSERVED STATE

// Register values written by the host, each taking effect between the request and the done.
class WriteTrack {
public:
    void write(int64_t start, int64_t end, uint64_t value);
    std::set<uint64_t> possible(int64_t from, int64_t to) const;
private:
    struct Write {
        int64_t start;
        int64_t end;
        uint64_t value;
    };
    std::vector<Write> writes_;   // in time order
};

// A register level seen inside the design, exact at every change.
class LevelTrack {
public:
    void change(int64_t time, uint64_t value);
    std::set<uint64_t> possible(int64_t from, int64_t to) const;
    bool empty() const { return changes_.empty(); }
private:
    std::vector<std::pair<int64_t, uint64_t>> changes_;
};

// STIMULUS

// A run of slots in which a lane drives its words at one skew, or holds its pin low. Bit b of the
// word of crossing c is stream bit 12 c + b and starts 12 c + total + b unit intervals after the
// first crossing-clock edge.
struct Regime {
    int first_slot = 0;
    double total = 0.0;
    bool low = false;
    int64_t first_bit = -1;        // first stream bit driven
    int64_t last_bit = -1;         // last stream bit driven so far
    double start = 0.0;            // unit interval at which the regime takes the pin
};

struct LaneDriver {
    double skew_ui = 0.0;          // total skew, whole crossings included
    int shift = 0;                 // crossings added by lane_shift events
    bool stopped = false;
    bool in_latency_set = false;   // front-end lane that defines the latency start
    int hold_level = 0;            // pin level of a hold that starts at a word boundary
    int hold_words = 0;            // words of the hold not yet sent
    int level = 0;
    int64_t last_time = 0;
    std::deque<std::pair<int64_t, int>> pending;
    std::vector<Regime> regimes;
    double last_bit_ui = -1e18;    // start of the last bit driven
    double last_change_ui = -1e18; // start of the last level change
};

class Stimulus {
public:
    void configure(const Case& test_case);

    int64_t next_time();
    uint32_t apply(int64_t now);

    int crossing_at(int64_t time) const;
    int first_ungenerated_word(int lane) const;
    int64_t edge(int crossing) const { return edges_.at(crossing); }
    void change_period(int from, double target_ps, int crossings);
    double period(int crossing) const { return periods_.at(crossing); }
    int edges() const { return static_cast<int>(edges_.size()); }
    double nominal_period() const { return nominal_period_; }

    // Word that lane sends for crossing n, after error injection.
    uint16_t word(int lane, int crossing);

    // Pin level of a lane at a unit interval, and the twelve bits that a receiver locked on regime
    // `reference` reads as the word of crossing n. A sample within the jitter of an edge is not certain.
    int pin(int lane, double interval, bool* certain);
    uint16_t received(int lane, int crossing, int reference, bool* certain);
    int64_t regime_time(int lane, int regime) const;

    const l1mu::CrossingInput& input(int crossing);
    int position(int crossing) const;
    bool accepts(int crossing);

    std::vector<LaneDriver> lanes;
    std::map<std::pair<int, int>, uint16_t> flips;
    std::map<std::pair<int, int>, uint16_t> held;   // words that a lane held at one level sent
    std::map<std::pair<int, int>, int> toggles;     // first crossing of each lane and payload bit that follows the crossing's parity
    std::map<int, uint16_t> fast_commands;
    std::vector<int64_t> latency_start;     // per crossing, last bit of the latest front-end word
    std::vector<int64_t> fast_command_end;  // per crossing, last bit of the fast-command word
    int orbit = 3564;
    bool edge_tracks = false;
    int accept_interval = 0;                // crossings between L1A commands, zero for none
    double accept_mean = 0.0;               // mean crossings between random L1A commands, zero for none
    int accept_minimum = 1;
    int accepts_until = -1;                 // no accept from this crossing on
    int accept_reset = -1;                  // crossing of the last EVENT_COUNTER_RESET sent
    int silent_from = -1;                   // crossing clock and lanes held low from here
    int silent_until = -1;

private:
    struct PeriodChange {
        int from;
        double target;
        int crossings;
        double start;
    };
    double base_period(int slot);
    void generate_slot();
    void schedule(LaneDriver& lane, int64_t time, int level);
    void record_end(std::vector<int64_t>& table, int crossing, int64_t time, bool latest);

    std::vector<int64_t> edges_;
    std::vector<double> periods_;
    std::deque<std::pair<int64_t, int>> clock_;
    double next_edge_ = 0.0;
    int clock_level_ = 0;
    uint32_t pins_ = 0;
    double nominal_period_ = 25000.0;
    double drift_ppm_ = 0.0;
    double drift_crossings_ = 3000.0;
    double jitter_ps_ = 0.0;
    std::mt19937_64 random_;
    std::unique_ptr<l1mu::EventGenerator> generator_;
    std::vector<l1mu::CrossingInput> inputs_;
    std::set<int> quiet_lanes_;
    std::vector<std::vector<std::pair<int, int>>> patterns_;   // station and extended pad of each fired pad
    int pattern_every_ = 0;
    std::mt19937_64 accept_random_;
    std::set<int> random_accepts_;
    int accept_horizon_ = 0;
    std::vector<PeriodChange> period_changes_;
};

// RECEIVE LANES

// States one receive lane may be in: inactive, or active and reading its pins as locked on one of
// the listed regimes.
struct LaneState {
    bool active = false;
    bool inactive = false;
    bool locked = false;
    bool unlocked = false;
    std::vector<int> references;
};

// Payloads that a lane may deliver for one crossing, zero for an inactive lane or a failing word,
// and whether a word sampled on a bit edge leaves it unknown.
struct LaneWords {
    std::vector<uint16_t> payloads;
    bool unknown = false;
};

// Least and most of each count that a crossing adds to a lane's registers.
struct LaneCounts {
    int frame[2] = {0, 0};
    int parity[2] = {0, 0};
    int word[2] = {0, 0};
    int trip[2] = {0, 0};
    int loss[2] = {0, 0};
    int dropped[2] = {0, 0};       // fast-command words dropped while active
};

class Bench;

class LaneTrack {
public:
    void observe(int64_t start, int64_t end, uint32_t value);
    void relock(int lane, int64_t start, int64_t end);
    void setting(int lane, int64_t start, int64_t end);    // lane -1 for all lanes
    void clear(int64_t start, int64_t end);
    void limit(int64_t start, int64_t end, int value);
    void update(Bench& bench);

    // RTL runs follow LANE_ACTIVE and LANE_LOCKED inside the design, and the header history's
    // LANE_ACTIVE of every grid crossing.
    void probe(const Case& test_case);
    bool probing() const { return probe_; }
    void levels(int64_t time, uint32_t active, uint32_t locked);
    void grid(const Stimulus& stimulus, int64_t time, int counter, bool counter_set, uint32_t active);
    bool header(int crossing, uint32_t* value) const;
    void check_read(Bench& bench, int64_t start, int64_t end, uint32_t value);
    void check_changes(Bench& bench);

    LaneState state(int lane, int64_t from, int64_t to) const;
    // A data lane's state over its early and search taps, or with early set over the early tap
    // alone, which the border words load from.
    LaneState at_crossing(const Stimulus& stimulus, int lane, int crossing, bool early = false) const;
    LaneWords words(Bench& bench, int lane, int crossing, bool early = false);
    std::vector<std::vector<uint16_t>> inputs(Bench& bench, int crossing, bool* unknown);
    // Border words possible at a crossing, each whole, from the payloads of the early taps.
    std::vector<std::array<uint16_t, 5>> border_words(Bench& bench, int crossing, bool* unknown);
    std::set<uint32_t> masks(const Stimulus& stimulus, int crossing) const;
    // Fast commands that the timing unit may decode from the crossing's word, none when inactive.
    std::set<uint16_t> commands(Bench& bench, int crossing);
    void count(Bench& bench, int lane, int64_t clear_start, int64_t clear_end, int64_t read_start, int64_t read_end,
               LaneCounts* minimum, LaneCounts* maximum);
    void command_errors(Bench& bench, int64_t from_start, int64_t from_end, int64_t read_start, int64_t read_end,
                        long* dropped, long* inactive);
    // Error flag bit 5 values possible for an accept after the previous record's accept and after
    // the accept sent before it, -1 for none.
    std::set<int> commands_lost(Bench& bench, int previous_record, int previous_accept, int accept);
    long unexplained() const { return unexplained_; }
    std::vector<std::pair<int64_t, int64_t>> clears;
    std::vector<int64_t> core_resets;
    std::vector<int64_t> core_releases;

private:
    struct Read {
        int64_t start;
        int64_t end;
        uint32_t value;
    };
    struct Segment {
        int64_t start;
        bool active;
        bool inactive;
        bool locked;
        bool unlocked;
        std::vector<int> references;
    };
    struct Level {
        int64_t time;
        uint32_t active;
        uint32_t locked;
    };
    struct GridCrossing {
        int64_t time = -1;         // end of grid slot 0
        uint32_t active = 0;
        bool counter_set = false;
    };
    struct Window {
        int64_t start;
        int64_t end;
        bool relocks;              // the lane certainly leaves lock inside
    };
    struct Loss {
        int crossing;
        bool certain;
        bool trip;                 // error limit, or else the marker rule
        bool operator==(const Loss& other) const {
            return crossing == other.crossing && certain == other.certain && trip == other.trip;
        }
    };

    void build(Bench& bench, int lane);
    void build_observed(Bench& bench, int lane);
    void predict(Bench& bench, int lane);
    int64_t active_read_after(int lane, int64_t time) const;
    int64_t read_after(int64_t time) const;
    int64_t active_after(int lane, int64_t time) const;
    int64_t inactive_after(int lane, int64_t time) const;
    int64_t return_after(int lane, int64_t start, int64_t limit) const;
    bool observed_span(const Stimulus& stimulus, int lane, int crossing, int64_t* from, int64_t* to, bool early = false) const;
    LaneState state_in(const std::vector<Segment>& segments, int64_t from, int64_t to) const;
    int64_t check_time(const Stimulus& stimulus, int lane, int crossing) const;
    bool may_fail(Bench& bench, int lane) const;

    std::vector<Read> reads_;
    std::vector<std::vector<Window>> windows_ = std::vector<std::vector<Window>>(30);
    std::vector<std::vector<Window>> lane_causes_ = std::vector<std::vector<Window>>(30);
    std::vector<std::vector<Segment>> segments_ = std::vector<std::vector<Segment>>(30);
    std::vector<std::vector<Loss>> losses_ = std::vector<std::vector<Loss>>(30);
    std::vector<std::map<int, LaneCounts>> counts_ = std::vector<std::map<int, LaneCounts>>(30);
    std::vector<std::tuple<int64_t, int64_t, int>> limits_;
    bool dirty_ = true;
    int updated_edges_ = -1;
    long unexplained_ = 0;
    std::vector<long> unexplained_lanes_ = std::vector<long>(30, 0);

    bool probe_ = false;
    std::vector<Level> levels_;
    std::vector<GridCrossing> grid_;
    std::vector<std::vector<Segment>> observed_ = std::vector<std::vector<Segment>>(30);
    int64_t seen_until_ = -1;
    int64_t grid_offset_ = -1;
    int last_grid_ = -1;
    int64_t last_grid_time_ = -1;
    int read_delay_ = 7;
    int planted_header_ = -1;      // lane whose header bit is flipped
    int planted_read_ = -1;        // lane whose bit of every host read is flipped
};

// RECEIVER

struct OutputWord {
    int64_t end;        // end of the last bit
    uint16_t word;
    int64_t index;      // word number on the crossing-clock grid
};

class Receiver {
public:
    void change(int64_t time, uint32_t pins);
    // Finds the bit phase and word boundary from the transitions inside the compared spans.
    void decode(const Stimulus& stimulus, const std::vector<std::pair<int64_t, int64_t>>& spans);

    std::vector<std::vector<OutputWord>> words;   // per transmit lane
    std::vector<int> boundary;                    // first bit of a word, in unit intervals
    std::vector<double> phase;                    // bit start, fraction of a unit interval
    std::vector<long> frame_errors;

private:
    std::vector<std::vector<std::pair<int64_t, int>>> transitions_{transmit_lanes};
    uint32_t pins_ = 0;
};

// SCOREBOARD

class Bench {
public:
    Bench(const std::string& case_path, const std::string& mode, const std::string& overrides);

    void fail(const std::string& check, const std::string& message);
    void note(const std::string& message);
    int finish(int64_t now);

    Case test_case;
    Stimulus stimulus;
    Receiver receiver;

    l1mu::Tables full_tables;
    std::vector<l1mu::Tables> table_versions;
    std::vector<std::pair<uint32_t, uint32_t>> table_load;
    std::vector<uint32_t> busiest_entries;   // momentum addresses, most used first

    LaneTrack lanes;
    WriteTrack run;
    WriteTrack table_version;
    LevelTrack run_register;   // RUN inside the design, RTL runs only
    bool run_probe = false;
    std::vector<std::pair<int64_t, int64_t>> compare_spans;
    int64_t compare_from = -1;
    // Spans in which every output word's frame bit, BC0 marker and crossing are checked, also
    // where payloads are not compared (event markers).
    std::vector<std::pair<int64_t, int64_t>> marker_spans;
    int64_t markers_from = -1;
    // Rows of the matched records, compared with the words on the transmit pins (readout_transmit).
    std::vector<std::pair<int, Bytes>> record_rows;
    // Resyncs taken in the design: time of the cycle after the request, orbit position and grid slot.
    std::vector<std::tuple<int64_t, int, int>> resyncs_seen;
    int read_slot = -1;
    int neighbor_read_delay = 0;
    int run_start = -1;
    int run_crossings = 0;

    // Ethernet and readout
    Ethernet ethernet;
    std::vector<std::pair<uint32_t, std::vector<uint32_t>>> table_blocks;
    std::vector<int64_t> resync_times;
    std::vector<int64_t> readout_restarts;
    std::map<int, std::array<uint32_t, 16>> spy_rows;
    std::map<int, uint32_t> spy_words_read;
    int spy_stop_delay = 256;
    bool spy_armed = false;
    bool spy_triggered = false;
    int64_t spy_trigger_start = 0;
    int64_t spy_trigger_end = 0;
    int accept_latency = 0;
    int64_t run_start_time = 0;
    int table_gap_words = 16;
    std::map<uint32_t, int> address_seed;   // momentum address and the seed that uses it
    int loaded_from = 0;
    int loaded_until = 0;
    int loaded_margin = 0;
    void build_table_blocks();
    double table_load_time(const std::vector<std::pair<uint32_t, uint32_t>>& load, int* gap);
    void check_readout(int64_t now, uint32_t dropped, uint32_t written);
    void spy_write(uint32_t address, uint32_t data, int64_t start, int64_t end);
    void check_spy(int first, int rows);
    void check_ethernet(int port, uint32_t status, uint32_t received, uint32_t dropped, uint32_t ignored, uint32_t sent,
                        uint32_t unframed);

    // RUN as the run gate took it at the crossing's search crossing start.
    int64_t search_start_time(int crossing) const;
    std::set<uint64_t> runs_at(int crossing) const;
    // RUN differs between the search crossing start and the sorter load, where release 1.0 took it.
    bool run_edge(int crossing) const;
    long run_edge_rows = 0;

private:
    void configure_ethernet();
    std::vector<AcceptSent> accepts_sent(int64_t from);
    int row_check(int crossing, const Bytes& row, Bytes* expected);
    std::string spy_row_mismatch(int crossing, int row);
    void build_tables();
    void select_blocks(std::map<uint32_t, long>& used, double budget_us);
    void compare(int64_t now);
    std::vector<l1mu::CrossingOutput> expected(int crossing, std::vector<uint64_t>* versions = nullptr, bool* unknown = nullptr);

    std::map<std::string, int> fired_;
    std::vector<std::string> notes_;
};

extern std::unique_ptr<Bench> current;

std::vector<std::pair<uint32_t, std::vector<uint32_t>>> table_blocks_of(const std::vector<std::pair<uint32_t, uint32_t>>& load,
                                                                        uint32_t gap_limit);

int64_t parse_time(const std::string& text, int* orbits, int* crossings);

// Event codes from 80 on and the register names that the procedures add
int procedure_action(const std::string& name);
long procedure_register(const std::string& name);

}  // namespace bench
