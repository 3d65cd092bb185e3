#pragma once

#include <array>
#include <bitset>
#include <cstdint>
#include <iosfwd>
#include <vector>

#include "l1mu/random.hpp"

namespace l1mu {

// GEOMETRY

enum Station { M1 = 0, M2 = 1, M3 = 2, M4 = 3, M5 = 4 };

constexpr int station_count = 5;
constexpr int seed_count = 64;
constexpr int slice_count = 8;
constexpr int seeds_per_slice = 8;
constexpr int receive_lanes = 30;
constexpr int transmit_lanes = 9;
constexpr int front_end_lanes = 24;
constexpr int fast_command_lane = 29;
constexpr uint32_t all_lanes = 0x3FFFFFFF;
constexpr int own_pad_bits = 240;
constexpr int upper_border_bits = 30;
constexpr int lower_border_bits = 20;

// Pads per station, offset of the station in the own vector, and border depths.
constexpr std::array<int, 5> station_pads = {64, 64, 64, 32, 16};
constexpr std::array<int, 5> station_offset = {0, 64, 128, 192, 224};
constexpr std::array<int, 5> lower_border_pads = {10, 6, 0, 3, 1};
constexpr std::array<int, 5> upper_border_pads = {14, 10, 0, 4, 2};
constexpr std::array<int, 5> maximum_width = {24, 16, 0, 8, 4};

// Field offsets of U and D per station (M3 has no border).
constexpr std::array<int, 5> upper_border_offset = {0, 14, 30, 24, 28};
constexpr std::array<int, 5> lower_border_offset = {0, 10, 20, 16, 19};

using PadVector = std::bitset<own_pad_bits>;

// Projection of seed i into a station (i, i, i, i >> 1, i >> 2).
int projection(int station, int seed);

bool own_pad(const PadVector& own, int station, int pad);
void set_own_pad(PadVector& own, int station, int pad, bool value = true);

// Pads of one station over own pads plus both borders, indexed p + lower_border_pads.
struct ExtendedPads {
    std::array<std::vector<bool>, 5> station;

    ExtendedPads();
    // Pad numbers run from -lower_border_pads to pads + upper_border_pads - 1; outside is never fired.
    bool fired(int station_index, int pad) const;
    void set(int station_index, int pad, bool value = true);
};

ExtendedPads extend(const PadVector& own, uint32_t upper_border, uint32_t lower_border);

// Border vector we send: lower edge in U layout (30 bits), upper edge in D layout (20 bits).
uint32_t lower_edge_in_upper_layout(const PadVector& own);
uint32_t upper_edge_in_lower_layout(const PadVector& own);

// LINK WORD

// Payload in bits 0-9, frame in bit 10, parity in bit 11 (odd, even on BC0).
uint16_t link_word(uint16_t payload, bool bc0, bool frame);
bool check_link_word(uint16_t word, bool bc0, bool frame);
bool link_word_marks_bc0(uint16_t word);

// WORD CHECKS OF A LOCKED LANE

constexpr int default_error_limit = 2047;

// A locked lane expects its frame bit to toggle from the value taken at lock, and a marker exactly at
// position 0 of its own orbit count. A word also fails when the two words before it both failed
// these own checks, so a stuck input fails every word. A failing word is delivered as zero payload
// and counts once in WORD_ERRORS and toward the error limit.
struct WordCheck {
    bool frame_error = false;
    bool marker_error = false;
    bool chained = false;
    bool own_failed() const { return frame_error || marker_error; }
    bool failed() const { return own_failed() || chained; }
};

WordCheck check_locked_word(uint16_t word, bool expected_frame, bool expected_marker, bool two_before_failed = false);
uint16_t delivered_payload(uint16_t word, const WordCheck& check);

// Own checks of the two words before, as the lane keeps them for the next word's check.
class WordHistory {
public:
    WordCheck check(uint16_t word, bool expected_frame, bool expected_marker);

private:
    bool previous_ = false;
    bool before_previous_ = false;
};

// PARITY_ERRORS counts a word whose marker disagrees with the marker expected at its position, whatever
// the frame bits of the word and of the words before.
bool parity_error(uint16_t word, bool expected_marker);

// Word read by a receiver whose lane arrives later by whole unit intervals: the low bits come from
// the end of the word before. Twelve bits or more take the earlier words whole.
uint16_t slipped_word(uint16_t word, uint16_t previous, int bits);

// Failing words since the start of the lane's present orbit, the word at position 0 included. The
// lane trips on the word that takes the count above LANE_ERROR_LIMIT.
class ErrorLimit {
public:
    explicit ErrorLimit(int limit = default_error_limit) : limit(limit) {}
    bool count(bool failed, bool orbit_start);
    void restart() { failures_ = 0; }
    int failures() const { return failures_; }

    int limit;

private:
    int failures_ = 0;
};

// LANE PACKING

enum FastCommand : uint16_t {
    command_bc0 = 1u << 0,
    command_resync = 1u << 1,
    command_l1a = 1u << 2,
    command_spy_trigger = 1u << 3,
    command_event_counter_reset = 1u << 4,
};

// rx 0-23 front end, 24-26 upper neighbor, 27-28 lower neighbor, 29 fast command.
struct CrossingInput {
    std::array<uint16_t, receive_lanes> rx_payload{};
};

// tx 0-2 to lower neighbor, 3-4 to upper neighbor, 5-6 best, 7-8 second candidate.
struct CrossingOutput {
    std::array<uint16_t, transmit_lanes> tx_payload{};
    std::array<uint64_t, seed_count> records{};
    std::array<uint32_t, 2> candidate{};
};

std::array<uint16_t, front_end_lanes> pack_front_end(const PadVector& own);
PadVector unpack_front_end(const CrossingInput& input, uint32_t active_lane_mask = all_lanes);
uint32_t unpack_upper_border(const CrossingInput& input, uint32_t active_lane_mask = all_lanes);
uint32_t unpack_lower_border(const CrossingInput& input, uint32_t active_lane_mask = all_lanes);

// Receive payloads of our board from the own vectors of three adjacent quadrants.
CrossingInput pack_input(const PadVector& lower_quadrant, const PadVector& own,
                         const PadVector& upper_quadrant, uint16_t fast_command);

// Transmit payloads tx 0-4 of a board from its own (masked) pads.
std::array<uint16_t, 5> pack_neighbor_output(const PadVector& own);

// WINDOW TABLE

struct WindowEntry {
    std::array<int, 5> start{};  // signed, M3 unused
    std::array<int, 5> width{};
    int m1_start_alternate = 0;
    int m2_start_alternate = 0;

    uint64_t encode() const;
    static WindowEntry decode(uint64_t bits);
    // Width as the search uses it, limited to the station maximum.
    int effective_width(int station_index) const;
    bool enabled() const;
};

constexpr int window_entry_bits = 46;

// Trims pads first to last of a station to its maximum width around the seed, then clips them to the extended vector.
void fit_window(int station, int seed, int& first, int& last);

// MOMENTUM TABLE

constexpr int momentum_words = 8192;

// {window set, seed within slice, M1 index, M2 index}
uint32_t momentum_address(int window_set, int seed_in_slice, int m1_index, int m2_index);

// Data bits 0-7 pT code, bit 8 charge (one for a positive muon).
uint16_t momentum_data(int pt_code, int charge);

// PARAMETRIZATION

// Momentum word of an M1 and M2 pair that fails the agreement test.
enum class Disagreement {
    reject,      // zero word, no candidate
    pair,        // the combined estimate all the same
    m1,          // M1 alone
    m2,          // M2 alone
    lower_pt,    // the station whose hit gives the lower pT
};

// Displacements are in the station's own pads, times GeV, measured from the seed's projection.
struct PhysicsParameters {
    std::array<double, 5> bending = {27.0, 15.0, 0.0, -3.0, -1.5};
    std::array<double, 5> scattering = {3.0, 2.0, 0.0, 1.0, 0.5};
    double window_pt = 3.0;             // GeV, lowest pT the windows accept
    double window_sigmas = 2.0;         // scattering margin of the windows
    double consistency_sigmas = 3.0;    // M1-M2 agreement required by the momentum table
    double consistency_pads = 1.0;      // rounding allowance of the agreement
    Disagreement disagreement = Disagreement::lower_pt;
    double pt_per_code = 0.5;           // GeV per pT code
};

// pT code of a pT in GeV, 1 to 255, saturating.
int pt_code(double pt, const PhysicsParameters& physics);
double pt_of_code(int code, const PhysicsParameters& physics);

struct Tables {
    std::array<uint64_t, seed_count> window{};
    std::array<std::vector<uint16_t>, slice_count> momentum;
    bool charge_windows = false;  // SEARCH_CONTROL bit 0 CHARGE_WINDOWS

    Tables();  // all zero, every seed disabled

    // With charge windows, set 0 serves negative muons and set 1 positive ones, and SEARCH_CONTROL is set.
    static Tables build(const PhysicsParameters& physics, bool charge_windows = false);

    // Rewrites the momentum words of the loaded windows, both halves when charge_windows is set.
    void fill_momentum(const PhysicsParameters& physics);

    // Register writes in the table load format; sparse skips zero momentum words.
    void write_window_load_file(std::ostream& out) const;
    void write_momentum_load_file(std::ostream& out, bool sparse = false) const;
    void write_load_file(std::ostream& out, bool sparse = false) const;

    // The window file ends with the SEARCH_CONTROL write.
    // Throws std::runtime_error with the line number on any malformed line or foreign address.
    void apply_load_file(std::istream& in);
    static Tables read_load_file(std::istream& in);

    bool operator==(const Tables& other) const;
};

// Register addresses of the table writes.
constexpr uint32_t window_low_address = 0x011000;
constexpr uint32_t window_high_address = 0x011001;
constexpr uint32_t momentum_base_address = 0x020000;
constexpr uint32_t momentum_slice_stride = 0x2000;
constexpr uint32_t search_control_address = 0x01000B;
constexpr uint32_t search_control_charge_windows = 1u << 0;

// TRIGGER

// Candidate word: pt 0-7, charge 8, seed 9-14, bend 15-18, border 19.
uint32_t candidate_word(int pt, int charge, int seed, int bend, bool border);
int candidate_pt(uint32_t word);
int candidate_charge(uint32_t word);
int candidate_seed(uint32_t word);
int candidate_bend(uint32_t word);  // sign-extended
bool candidate_border(uint32_t word);

// Record: candidate word 0-19, M1 pad + 10 in 20-26, M2 pad + 6 in 27-33. No candidate is all zero.
uint64_t candidate_record(uint32_t word, int m1_pad, int m2_pad);
uint32_t record_word(uint64_t record);
int record_m1_pad(uint64_t record);  // own pad numbering, -10 to 77
int record_m2_pad(uint64_t record);  // own pad numbering, -6 to 73

// Result of one seed, its record zero when there is no candidate.
uint64_t search_seed(const Tables& tables, const ExtendedPads& pads, int seed);

// Offsets are from the projected pad. Set 1 equals set 0 when CHARGE_WINDOWS is zero.
constexpr int no_offset = -1000;

struct StationSearch {
    std::array<int, 2> start{};   // window start of set 0 and set 1
    int width = 0;                // shared by both sets, limited to the station maximum
    int span_first = 0;
    int span_last = 0;
    int below = no_offset;        // highest fired offset <= 0 in the span
    int above = no_offset;        // lowest fired offset > 0 in the span
    std::array<bool, 2> found{};  // a kept hit under the set
    std::array<int, 2> kept{no_offset, no_offset};
    std::array<int, 2> index{};   // (kept - start) modulo the index field
};

struct SeedSearch {
    bool enabled = false;         // every searched width non-zero
    bool seed_fired = false;      // M3
    bool confirmed = false;       // M4 and M5
    StationSearch m1;
    StationSearch m2;
    std::array<bool, 2> candidate{};
    int winning_set = -1;         // -1 when neither set has a candidate
    uint32_t momentum_address = 0;
    uint16_t momentum_word = 0;
    uint64_t record = 0;          // zero also when the winning set's word has pT code zero
};

SeedSearch search_seed_detail(const Tables& tables, const ExtendedPads& pads, int seed);

// One station under both sets of the rule, pad numbers from the projection.
StationSearch search_station(const ExtendedPads& pads, int station_index, int projected_pad,
                             const std::array<int, 2>& start, int width);

// Nearest fired pad to target inside [first, first + width), ties to the lower pad; -1000 when none.
constexpr int no_pad = -1000;
int nearest_hit(const ExtendedPads& pads, int station_index, int first, int width, int target);

// Rank: higher pT code first, then lower seed.
bool ranks_before(uint32_t a, uint32_t b);

// Two-pass rule of the RTL, and rank-order removal of every duplicate for reference.
std::array<uint32_t, 2> select_two(const std::array<uint64_t, seed_count>& records);
std::array<uint32_t, 2> select_two_by_rank_order(const std::array<uint64_t, seed_count>& records);
bool records_share_pad(uint64_t a, uint64_t b);

// Pure function of the tables, the receive payloads and the 30-bit active lane mask.
CrossingOutput process(const Tables& tables, const CrossingInput& input,
                       uint32_t active_lane_mask = all_lanes);

// EVENT GENERATION

struct GeneratorParameters {
    PhysicsParameters physics;
    double pt_low = 2.0;               // GeV, spectrum falls as pT^-3 between the limits
    double pt_high = 100.0;
    double muons_per_crossing = 1.0;   // Poisson mean
    double occupancy = 0.005;          // noise probability per pad per crossing
    std::array<double, 5> efficiency = {0.98, 0.98, 0.98, 0.98, 0.98};
    double position_margin = 16.0;     // M3 pads generated beyond each edge of our quadrant
};

// World pad numbering runs over three quadrants, -pads to 2 * pads - 1 per station.
struct Muon {
    int charge = 1;
    double pt = 0.0;
    double position = 0.0;             // M3 coordinate in pads, world numbering
    std::array<int, 5> pad{};          // world pad per station, no_pad when the station missed it
    int seed_pad() const;              // M3 pad of the track, fired or not
    bool in_own_quadrant() const;
};

struct GeneratedTruth {
    std::vector<Muon> muons;
    int noise_pads = 0;                // noise hits on our own and border pads
    std::array<PadVector, 3> world{};  // lower neighbor, ours, upper neighbor
};

class EventGenerator {
public:
    EventGenerator(const GeneratorParameters& parameters, uint64_t seed);

    // BC0 is set on crossing 0 only.
    CrossingInput next(uint32_t crossing_number, GeneratedTruth* truth = nullptr);

    const GeneratorParameters& parameters() const { return parameters_; }

private:
    GeneratorParameters parameters_;
    Random random_;
};

}  // namespace l1mu
