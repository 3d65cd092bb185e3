#include <algorithm>
#include <cmath>
#include <sstream>
#include <stdexcept>

#include "check.hpp"
#include "l1mu/model.hpp"

using namespace l1mu;

namespace {

// REFERENCE RULE

// Wrong on purpose, except none.
enum class Fault { none, m1_decides_alone, nearest_in_window, tie_to_above, no_set_bit };

struct Reference {
    int winning_set = -1;
    uint32_t address = 0;
    uint64_t record = 0;
};

struct Kept {
    bool found = false;
    int offset = 0;
    int index = 0;
};

// Written from the rule text with other data structures than the model, so the two can disagree.
Kept reference_kept(const ExtendedPads& pads, int station, int seed, const std::array<int, 2>& start, int width,
                    int q, Fault fault)
{
    const int span_first = std::min(start[0], start[1]);
    const int span_last = std::max(start[0], start[1]) + width - 1;
    std::vector<int> fired;
    for (int offset = span_first; offset <= span_last; ++offset)
        if (pads.fired(station, seed + offset))
            fired.push_back(offset);

    std::vector<int> counted;
    if (fault == Fault::nearest_in_window) {
        for (int offset : fired)
            if (offset >= start[q] && offset < start[q] + width)
                counted.push_back(offset);
    } else {
        std::vector<int> below, above;
        std::copy_if(fired.begin(), fired.end(), std::back_inserter(below), [](int o) { return o <= 0; });
        std::copy_if(fired.begin(), fired.end(), std::back_inserter(above), [](int o) { return o > 0; });
        if (!below.empty() && below.back() >= start[q])
            counted.push_back(below.back());
        if (!above.empty() && above.front() < start[q] + width)
            counted.push_back(above.front());
    }
    if (counted.empty())
        return {};

    // Counted offsets ascend, so a stable pick of the smallest distance keeps the lower pad.
    if (fault == Fault::tie_to_above)
        std::reverse(counted.begin(), counted.end());
    const int offset =
        *std::min_element(counted.begin(), counted.end(), [](int x, int y) { return std::abs(x) < std::abs(y); });
    const int field = station == M1 ? 32 : 16;
    return {true, offset, ((offset - start[q]) % field + field) % field};
}

Reference reference_search(const Tables& tables, const ExtendedPads& pads, int seed, Fault fault = Fault::none)
{
    Reference result;
    const WindowEntry entry = WindowEntry::decode(tables.window[seed]);
    if (!entry.enabled() || !pads.fired(M3, seed))
        return result;
    for (int s : {M4, M5}) {
        bool hit = false;
        for (int k = 0; k < entry.effective_width(s); ++k)
            hit = hit || pads.fired(s, projection(s, seed) + entry.start[s] + k);
        if (!hit)
            return result;
    }

    const bool on = tables.charge_windows;
    const std::array<int, 2> m1_start = {entry.start[M1], on ? entry.m1_start_alternate : entry.start[M1]};
    const std::array<int, 2> m2_start = {entry.start[M2], on ? entry.m2_start_alternate : entry.start[M2]};
    std::array<Kept, 2> m1, m2;
    std::vector<int> sets;
    for (int q = 0; q < 2; ++q) {
        m1[q] = reference_kept(pads, M1, seed, m1_start, entry.effective_width(M1), q, fault);
        m2[q] = reference_kept(pads, M2, seed, m2_start, entry.effective_width(M2), q, fault);
        if (m1[q].found && m2[q].found)
            sets.push_back(q);
    }
    if (sets.empty())
        return result;

    // Lexicographic order of (M1 distance, M2 distance, set)
    const auto key = [&](int q) {
        const int m2_distance = fault == Fault::m1_decides_alone ? 0 : std::abs(m2[q].offset);
        return std::make_tuple(std::abs(m1[q].offset), m2_distance, q);
    };
    const int q = *std::min_element(sets.begin(), sets.end(), [&](int x, int y) { return key(x) < key(y); });
    result.winning_set = q;
    result.address = momentum_address(fault == Fault::no_set_bit ? 0 : q, seed % 8, m1[q].index, m2[q].index);

    const uint16_t data = tables.momentum[seed / 8][result.address];
    if ((data & 0xFF) == 0)
        return result;
    const int m1_pad = seed + m1[q].offset;
    const int m2_pad = seed + m2[q].offset;
    const bool border = m1_pad < 0 || m1_pad > 63 || m2_pad < 0 || m2_pad > 63;
    result.record = candidate_record(candidate_word(data & 0xFF, data >> 8, seed, m2[q].offset, border), m1_pad, m2_pad);
    return result;
}

// Release 1.0 search, one window per station and nearest hit in it.
uint64_t release_search(const Tables& tables, const ExtendedPads& pads, int seed)
{
    const WindowEntry entry = WindowEntry::decode(tables.window[seed]);
    if (!entry.enabled() || !pads.fired(M3, seed))
        return 0;
    for (int s : {M4, M5}) {
        const int first = projection(s, seed) + entry.start[s];
        if (nearest_hit(pads, s, first, entry.effective_width(s), first) == no_pad)
            return 0;
    }

    const int m1_first = seed + entry.start[M1];
    const int m2_first = seed + entry.start[M2];
    const int m1_pad = nearest_hit(pads, M1, m1_first, entry.effective_width(M1), seed);
    const int m2_pad = nearest_hit(pads, M2, m2_first, entry.effective_width(M2), seed);
    if (m1_pad == no_pad || m2_pad == no_pad)
        return 0;

    const uint16_t data = tables.momentum[seed / 8][momentum_address(0, seed % 8, m1_pad - m1_first, m2_pad - m2_first)];
    if ((data & 0xFF) == 0)
        return 0;
    const bool border = m1_pad < 0 || m1_pad > 63 || m2_pad < 0 || m2_pad > 63;
    return candidate_record(candidate_word(data & 0xFF, data >> 8, seed, m2_pad - seed, border), m1_pad, m2_pad);
}

// RANDOM SEEDS

struct Trial {
    Tables tables;
    ExtendedPads pads;
    int seed = 0;
};

// Random starts, widths up to two above the maximum, and M1 and M2 pads at 12 %, covering or not.
// The tables are reused, so only the searched seed's entry and words are written.
void random_trial(Random& random, Trial& trial)
{
    trial.tables.window[trial.seed] = 0;
    trial.tables.charge_windows = true;
    trial.pads = ExtendedPads();
    trial.seed = random.below(seed_count);

    WindowEntry entry;
    entry.start = {-24 + random.below(37), -16 + random.below(32), 0, -2, -1};
    entry.width = {1 + random.below(26), 1 + random.below(18), 0, 5, 3};
    entry.m1_start_alternate = -24 + random.below(37);
    entry.m2_start_alternate = -16 + random.below(32);
    if (random.below(8) == 0)
        entry.m2_start_alternate = entry.start[M2];
    trial.tables.window[trial.seed] = entry.encode();

    // Words of the seed in both halves, one in eight zero
    auto& slice = trial.tables.momentum[trial.seed / seeds_per_slice];
    for (int q = 0; q < 2; ++q)
        for (int a = 0; a < 32; ++a)
            for (int b = 0; b < 16; ++b)
                slice[momentum_address(q, trial.seed % seeds_per_slice, a, b)] =
                    random.below(8) ? static_cast<uint16_t>(1 + random.below(511)) : 0;

    for (int s : {M1, M2})
        for (int p = -lower_border_pads[s]; p < station_pads[s] + upper_border_pads[s]; ++p)
            trial.pads.set(s, p, random.below(100) < 12);
    trial.pads.set(M3, trial.seed);
    trial.pads.set(M4, projection(M4, trial.seed));
    trial.pads.set(M5, projection(M5, trial.seed));
}

int differences(Fault fault, int trials)
{
    Random random(31);
    Trial trial;
    int differing = 0;
    for (int n = 0; n < trials; ++n) {
        random_trial(random, trial);
        const SeedSearch model = search_seed_detail(trial.tables, trial.pads, trial.seed);
        const Reference reference = reference_search(trial.tables, trial.pads, trial.seed, fault);
        if (model.winning_set != reference.winning_set || model.record != reference.record ||
            (model.winning_set >= 0 && model.momentum_address != reference.address))
            ++differing;
    }
    return differing;
}

GeneratorParameters dense_events()
{
    GeneratorParameters parameters;
    parameters.muons_per_crossing = 4.0;
    parameters.occupancy = 0.03;
    return parameters;
}

ExtendedPads pads_of(const CrossingInput& input)
{
    return extend(unpack_front_end(input), unpack_upper_border(input), unpack_lower_border(input));
}

WindowEntry entry_of(const Tables& tables, int seed)
{
    return WindowEntry::decode(tables.window[seed]);
}

// Window of set q in pads, first and last.
std::pair<int, int> window_pads(const WindowEntry& entry, int station, int seed, int q)
{
    const int alternate = station == M1 ? entry.m1_start_alternate : entry.m2_start_alternate;
    const int first = projection(station, seed) + (q == 0 ? entry.start[station] : alternate);
    return {first, first + entry.width[station] - 1};
}

// Windows of the tie case on seed 20 of otherwise empty tables.
Tables tie_case_tables(int m2_start, int m2_alternate, int m2_width)
{
    Tables tables;
    tables.charge_windows = true;
    WindowEntry entry;
    entry.start = {-11, m2_start, 0, -2, -1};
    entry.width = {13, m2_width, 0, 5, 3};
    entry.m1_start_alternate = -1;
    entry.m2_start_alternate = m2_alternate;
    tables.window[20] = entry.encode();
    tables.fill_momentum(PhysicsParameters());
    return tables;
}

ExtendedPads seed_20_pads(const std::vector<int>& m1, const std::vector<int>& m2)
{
    ExtendedPads pads;
    pads.set(M3, 20);
    pads.set(M4, 10);
    pads.set(M5, 5);
    for (int offset : m1)
        pads.set(M1, 20 + offset);
    for (int offset : m2)
        pads.set(M2, 20 + offset);
    return pads;
}

}  // namespace

// TIE AND NON-COVERING CASES

TEST(tie_case_sends_the_positive_word)
{
    const PhysicsParameters physics;
    const Tables tables = tie_case_tables(-7, -1, 9);
    const SeedSearch search = search_seed_detail(tables, seed_20_pads({-3, 3}, {-6, 2}), 20);

    CHECK_EQUAL(search.m1.kept[0], -3);
    CHECK_EQUAL(search.m2.kept[0], -6);
    CHECK_EQUAL(search.m1.kept[1], 3);
    CHECK_EQUAL(search.m2.kept[1], 2);
    CHECK_EQUAL(search.winning_set, 1);

    // Set 0 would have sent code 5 negative.
    CHECK_EQUAL(tables.momentum[2][momentum_address(0, 4, 8, 1)], momentum_data(5, 0));
    CHECK_EQUAL(search.momentum_word, momentum_data(17, 1));
    CHECK_EQUAL(candidate_pt(record_word(search.record)), 17);
    CHECK_EQUAL(candidate_charge(record_word(search.record)), 1);
}

TEST(non_covering_case_wraps_the_m2_index)
{
    const Tables tables = tie_case_tables(-4, -16, 8);
    const ExtendedPads pads = seed_20_pads({5}, {0});
    const SeedSearch search = search_seed_detail(tables, pads, 20);

    CHECK(!search.m1.found[0]);
    CHECK_EQUAL(search.m1.kept[1], 5);
    CHECK_EQUAL(search.m2.kept[1], 0);
    CHECK_EQUAL(search.m2.index[1], 0);
    CHECK(search.candidate[1]);
    CHECK_EQUAL(search.winning_set, 1);
    CHECK_EQUAL(search.momentum_address, momentum_address(1, 4, 6, 0));

    // Window 1 is pads 4 to 11, so the plain nearest hit in it finds nothing.
    CHECK_EQUAL(nearest_hit(pads, M2, 4, 8, 20), no_pad);

    // The wrapped index reads the word written for offset -16, and a candidate is made.
    CHECK(search.momentum_word != 0);
    CHECK(search.record != 0);
    CHECK_EQUAL(record_m2_pad(search.record), 20);
}

// RULE AGAINST THE REFERENCE

TEST(search_equals_the_reference_rule_on_random_windows)
{
    Random random(31);
    int set_1 = 0, both = 0, wrapped = 0, m2_decides = 0, non_covering = 0;
    const int trials = 200000;
    int mismatches = 0;
    Trial trial;

    for (int n = 0; n < trials; ++n) {
        random_trial(random, trial);
        const SeedSearch model = search_seed_detail(trial.tables, trial.pads, trial.seed);
        const Reference reference = reference_search(trial.tables, trial.pads, trial.seed);
        if (model.winning_set != reference.winning_set || model.record != reference.record ||
            (model.winning_set >= 0 && model.momentum_address != reference.address))
            ++mismatches;

        set_1 += model.winning_set == 1;
        both += model.candidate[0] && model.candidate[1];
        m2_decides += model.candidate[0] && model.candidate[1] &&
                      std::abs(model.m1.kept[0]) == std::abs(model.m1.kept[1]) &&
                      std::abs(model.m2.kept[0]) != std::abs(model.m2.kept[1]);
        for (const StationSearch* station : {&model.m1, &model.m2})
            for (int q = 0; q < 2; ++q)
                if (station->found[q]) {
                    wrapped += station->kept[q] - station->start[q] != station->index[q];
                    non_covering += station->start[q] > 0 || station->start[q] + station->width <= 0;
                }
    }

    CHECK_EQUAL(mismatches, 0);
    CHECK(set_1 > trials / 10);
    CHECK(both > trials / 10);
    CHECK(m2_decides > 1000);
    CHECK(wrapped > 1000);
    CHECK(non_covering > 10000);
    std::cout << "  " << trials << " seeds: set 1 won " << set_1 << ", both sets " << both << ", M2 decided "
              << m2_decides << ", wrapped indices " << wrapped << ", kept hits of non-covering windows "
              << non_covering << '\n';
}

TEST(reference_comparison_catches_planted_faults)
{
    // Each wrong rule must differ from the model on the same seeds.
    const std::vector<std::pair<Fault, const char*>> faults = {
        {Fault::m1_decides_alone, "M1 alone decides the set"},
        {Fault::nearest_in_window, "nearest hit inside each window"},
        {Fault::tie_to_above, "equal distance keeps the upper pad"},
        {Fault::no_set_bit, "address bit 12 always zero"}};
    for (const auto& fault : faults) {
        const int differing = differences(fault.first, 20000);
        CHECK(differing > 100);
        std::cout << "  " << fault.second << ": " << differing << " of 20000 seeds differ\n";
    }
    CHECK_EQUAL(differences(Fault::none, 20000), 0);
}

TEST(charge_windows_off_equals_release_1_0_on_random_events)
{
    // Release tables, and charge tables with the bit cleared so that their alternates are ignored.
    const GeneratorParameters parameters = dense_events();
    Tables charge = Tables::build(parameters.physics, true);
    charge.charge_windows = false;
    const std::array<Tables, 2> tables = {Tables::build(parameters.physics), charge};
    EventGenerator generator(parameters, 32);

    int candidates = 0;
    int mismatches = 0;
    for (int n = 0; n < 3000; ++n) {
        const CrossingInput input = generator.next(n);
        const ExtendedPads pads = pads_of(input);
        for (const Tables& t : tables) {
            const CrossingOutput output = process(t, input);
            for (int seed = 0; seed < seed_count; ++seed) {
                const SeedSearch search = search_seed_detail(t, pads, seed);
                mismatches += output.records[seed] != release_search(t, pads, seed);
                mismatches += search.winning_set > 0 || (search.momentum_address >> 12) != 0;
                candidates += output.records[seed] != 0;
            }
        }
    }
    CHECK_EQUAL(mismatches, 0);
    CHECK(candidates > 10000);
    std::cout << "  " << candidates << " records compared\n";
}

TEST(covering_windows_keep_the_nearest_hit_of_each_set)
{
    const GeneratorParameters parameters = dense_events();
    const Tables tables = Tables::build(parameters.physics, true);
    EventGenerator generator(parameters, 33);

    int kept = 0;
    int mismatches = 0;
    for (int n = 0; n < 2000; ++n) {
        const CrossingInput input = generator.next(n);
        const ExtendedPads pads = pads_of(input);
        for (int seed = 0; seed < seed_count; ++seed) {
            const SeedSearch search = search_seed_detail(tables, pads, seed);
            for (const StationSearch* station : {&search.m1, &search.m2})
                for (int q = 0; q < 2; ++q) {
                    const int s = station == &search.m1 ? M1 : M2;
                    const int nearest = nearest_hit(pads, s, seed + station->start[q], station->width, seed);
                    const int expected = nearest == no_pad ? no_offset : nearest - seed;
                    mismatches += (station->found[q] ? station->kept[q] : no_offset) != expected;
                    kept += station->found[q];
                }
        }
    }
    CHECK_EQUAL(mismatches, 0);
    CHECK(kept > 100000);
}

// TABLE BUILD

TEST(charge_windows_cover_the_projection_on_their_side)
{
    const PhysicsParameters physics;
    const Tables tables = Tables::build(physics, true);
    const Tables release = Tables::build(physics);
    CHECK(tables.charge_windows);

    for (int seed = 0; seed < seed_count; ++seed) {
        const WindowEntry entry = entry_of(tables, seed);
        for (int s : {M1, M2}) {
            const auto negative = window_pads(entry, s, seed, 0);
            const auto positive = window_pads(entry, s, seed, 1);
            for (const auto& window : {negative, positive}) {
                CHECK(window.first <= seed && window.second >= seed);
                CHECK(window.first >= -lower_border_pads[s]);
                CHECK(window.second < station_pads[s] + upper_border_pads[s]);
            }
            CHECK(entry.width[s] <= maximum_width[s]);

            // Muons of either charge at the window pT within two sigmas, from both ends of the seed pad.
            const double bend = physics.bending[s] / physics.window_pt;
            const double margin = 2.0 * physics.scattering[s] / physics.window_pt;
            const auto inside = [&](double x, const std::pair<int, int>& window) {
                const int pad = static_cast<int>(std::floor(x));
                const bool on_the_map = pad >= -lower_border_pads[s] && pad < station_pads[s] + upper_border_pads[s];
                return !on_the_map || (pad >= window.first && pad <= window.second);
            };
            for (double x : {seed - bend - margin, seed + 0.999 - bend - margin, seed + 0.999 + margin})
                CHECK(inside(x, negative));
            for (double x : {seed + 0.999 + bend + margin, seed + bend + margin, seed - margin})
                CHECK(inside(x, positive));
        }

        // M4 and M5 keep the release window.
        const WindowEntry single = entry_of(release, seed);
        for (int s : {M4, M5}) {
            CHECK_EQUAL(entry.start[s], single.start[s]);
            CHECK_EQUAL(entry.width[s], single.width[s]);
        }
    }

    // Widths 14 and 10 at starts -11 and -2, -7 and -2, and seed 0 clipped and grown upward.
    const WindowEntry middle = entry_of(tables, 20);
    CHECK_EQUAL(middle.width[M1], 14);
    CHECK_EQUAL(middle.start[M1], -11);
    CHECK_EQUAL(middle.m1_start_alternate, -2);
    CHECK_EQUAL(middle.width[M2], 10);
    CHECK_EQUAL(middle.start[M2], -7);
    CHECK_EQUAL(middle.m2_start_alternate, -2);
    const WindowEntry low = entry_of(tables, 0);
    CHECK_EQUAL(low.start[M1], -10);
    CHECK_EQUAL(low.width[M1], 14);
    CHECK_EQUAL(low.start[M2], -6);
}

TEST(charge_windows_clipped_at_both_borders)
{
    // Strong bending trims each window to the maximum and reaches both border maps.
    PhysicsParameters physics;
    physics.bending = {60.0, 40.0, 0.0, 12.0, 6.0};
    const Tables tables = Tables::build(physics, true);

    for (int seed : {0, 1, 62, 63}) {
        const WindowEntry entry = entry_of(tables, seed);
        for (int s : {M1, M2}) {
            CHECK(entry.width[s] <= maximum_width[s]);
            for (int q = 0; q < 2; ++q) {
                const auto window = window_pads(entry, s, seed, q);
                CHECK(window.first >= -lower_border_pads[s]);
                CHECK(window.second < station_pads[s] + upper_border_pads[s]);
                CHECK(window.first <= seed && window.second >= seed);
            }
        }
    }
    CHECK_EQUAL(window_pads(entry_of(tables, 0), M1, 0, 0).first, -lower_border_pads[M1]);
    CHECK_EQUAL(window_pads(entry_of(tables, 0), M2, 0, 0).first, -lower_border_pads[M2]);
    CHECK_EQUAL(window_pads(entry_of(tables, 63), M1, 63, 1).second, 77);
    CHECK_EQUAL(window_pads(entry_of(tables, 63), M2, 63, 1).second, 73);

    // With the bending reversed, negative muons bend upward and set 0 lies above.
    physics.bending = {-27.0, -15.0, 0.0, 3.0, 1.5};
    const WindowEntry reversed = entry_of(Tables::build(physics, true), 20);
    CHECK_EQUAL(reversed.start[M1], -2);
    CHECK_EQUAL(reversed.m1_start_alternate, -11);
}

TEST(charge_momentum_table_fills_both_halves)
{
    const PhysicsParameters physics;
    const Tables tables = Tables::build(physics, true);
    const Tables release = Tables::build(physics);
    CHECK(!release.charge_windows);
    CHECK(release == Tables::build(physics, false));

    int words = 0;
    for (int seed = 0; seed < seed_count; ++seed) {
        const WindowEntry entry = entry_of(tables, seed);
        const auto& slice = tables.momentum[seed / 8];
        for (int q = 0; q < 2; ++q)
            for (int a = 0; a < 32; ++a)
                for (int b = 0; b < 16; ++b) {
                    const uint16_t word = slice[momentum_address(q, seed % 8, a, b)];
                    const bool inside = a < entry.width[M1] && b < entry.width[M2];
                    CHECK_EQUAL(word != 0, inside);
                    words += word != 0;
                }
    }
    CHECK_EQUAL(words, 17920);

    // A pair's word depends only on its offsets, so both halves agree where the windows overlap.
    const WindowEntry entry = entry_of(tables, 20);
    const auto word = [&](int q, int m1_offset, int m2_offset) {
        const int m1_start = q ? entry.m1_start_alternate : entry.start[M1];
        const int m2_start = q ? entry.m2_start_alternate : entry.start[M2];
        return tables.momentum[2][momentum_address(q, 4, m1_offset - m1_start, m2_offset - m2_start)];
    };
    CHECK_EQUAL(word(0, -9, -5), momentum_data(pt_code(3.0, physics), 0));
    CHECK_EQUAL(word(1, 9, 5), momentum_data(pt_code(3.0, physics), 1));
    CHECK_EQUAL(word(0, 1, 1), word(1, 1, 1));
    CHECK_EQUAL(word(0, 0, 0) & 0xFF, 255);
}

// LOAD FILE

TEST(load_file_round_trip_with_search_control)
{
    const Tables tables = Tables::build(PhysicsParameters(), true);
    for (bool sparse : {false, true}) {
        std::stringstream file;
        tables.write_load_file(file, sparse);
        const Tables back = Tables::read_load_file(file);
        CHECK(back == tables);
        CHECK(back.charge_windows);
    }

    // The window file ends with SEARCH_CONTROL, one bit per setting.
    const auto last_line = [](const Tables& t) {
        std::stringstream windows;
        t.write_window_load_file(windows);
        std::string line, last;
        while (std::getline(windows, line))
            last = line;
        return last;
    };
    CHECK_EQUAL(last_line(tables), std::string("W 01000B 00000001"));
    CHECK_EQUAL(last_line(Tables::build(PhysicsParameters())), std::string("W 01000B 00000000"));

    // The last write wins, a file without SEARCH_CONTROL leaves the bit, and only bit 0 exists.
    Tables loaded;
    std::istringstream on("W 01000B 00000001\n");
    loaded.apply_load_file(on);
    CHECK(loaded.charge_windows);
    std::istringstream windows_only("W 011000 0\nW 011001 0\n");
    loaded.apply_load_file(windows_only);
    CHECK(loaded.charge_windows);
    std::istringstream off("W 0x01000b 0\n");
    loaded.apply_load_file(off);
    CHECK(!loaded.charge_windows);

    bool thrown = false;
    try {
        std::istringstream wide("W 01000B 00000002\n");
        loaded.apply_load_file(wide);
    } catch (const std::runtime_error&) {
        thrown = true;
    }
    CHECK(thrown);

    // The tables compare unequal on the bit alone.
    Tables flipped = tables;
    flipped.charge_windows = false;
    CHECK(!(flipped == tables));
}
