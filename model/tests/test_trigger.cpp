#include <algorithm>

#include "check.hpp"
#include "directed.hpp"
#include "l1mu/model.hpp"

using namespace l1mu;

namespace {

// Wrong on purpose: drops only candidates that share the kept M1 pad.
std::array<uint32_t, 2> select_two_dropping_m1_sharers(const std::array<uint64_t, seed_count>& records)
{
    std::array<uint64_t, seed_count> masked = records;
    int best = -1;
    for (int i = 0; i < seed_count; ++i)
        if (record_word(records[i]) && (best < 0 || ranks_before(record_word(records[i]), record_word(records[best]))))
            best = i;
    if (best < 0)
        return {0, 0};

    int second = -1;
    for (int i = 0; i < seed_count; ++i) {
        if (i == best || !record_word(masked[i]) || record_m1_pad(masked[i]) == record_m1_pad(records[best]))
            continue;
        if (second < 0 || ranks_before(record_word(records[i]), record_word(records[second])))
            second = i;
    }
    return {record_word(records[best]), second < 0 ? 0u : record_word(records[second])};
}

// Many candidates, few pT codes and few distinct pads, so ties and shared hits are common.
std::array<uint64_t, seed_count> crowded_records(Random& random)
{
    std::array<uint64_t, seed_count> records{};
    const int candidates = 2 + random.below(40);
    const int m1_base = random.below(60);
    const int m2_base = random.below(60);
    for (int k = 0; k < candidates; ++k) {
        const int seed = random.below(seed_count);
        const int pt = 1 + random.below(6);
        const int m1 = m1_base - 10 + random.below(8);
        const int m2 = m2_base - 6 + random.below(8);
        records[seed] = candidate_record(candidate_word(pt, random.below(2), seed, m2 - seed, false), m1, m2);
    }
    return records;
}

bool any_shared_pad(const std::array<uint64_t, seed_count>& records)
{
    for (int i = 0; i < seed_count; ++i)
        for (int j = i + 1; j < seed_count; ++j)
            if (record_word(records[i]) && record_word(records[j]) && records_share_pad(records[i], records[j]))
                return true;
    return false;
}

}  // namespace

// CANDIDATE WORD AND RECORD

TEST(candidate_word_fields)
{
    const uint32_t word = candidate_word(0xA5, 1, 63, -3, true);
    CHECK_EQUAL(word, 0xA5u | (1u << 8) | (63u << 9) | (13u << 15) | (1u << 19));
    CHECK_EQUAL(candidate_pt(word), 0xA5);
    CHECK_EQUAL(candidate_charge(word), 1);
    CHECK_EQUAL(candidate_seed(word), 63);
    CHECK_EQUAL(candidate_bend(word), -3);
    CHECK(candidate_border(word));
    CHECK_EQUAL(candidate_bend(candidate_word(1, 0, 0, 100, false)), 7);
    CHECK_EQUAL(candidate_bend(candidate_word(1, 0, 0, -100, false)), -8);
}

TEST(candidate_record_fields)
{
    const uint32_t word = candidate_word(1, 0, 5, 0, true);
    const uint64_t record = candidate_record(word, -10, 73);
    CHECK_EQUAL(record, word | (0ull << 20) | (79ull << 27));
    CHECK_EQUAL(record_m1_pad(record), -10);
    CHECK_EQUAL(record_m2_pad(record), 73);
    CHECK_EQUAL(record >> 34, 0ull);
    CHECK_EQUAL(candidate_record(0, 3, 3), 0ull);
}

// RANKING

TEST(ranking_ties_go_to_lower_seed)
{
    CHECK(ranks_before(candidate_word(9, 0, 10, 0, false), candidate_word(9, 0, 11, 0, false)));
    CHECK(!ranks_before(candidate_word(9, 0, 11, 0, false), candidate_word(9, 0, 10, 0, false)));
    CHECK(ranks_before(candidate_word(10, 0, 63, 0, false), candidate_word(9, 1, 0, 0, true)));

    // Equal codes over all 64 seeds: the two lowest seeds leave when no pads are shared.
    std::array<uint64_t, seed_count> records{};
    for (int seed = 0; seed < seed_count; ++seed)
        records[seed] = candidate_record(candidate_word(7, 0, seed, 0, false), seed, seed);
    const auto sent = select_two(records);
    CHECK_EQUAL(candidate_seed(sent[0]), 0);
    CHECK_EQUAL(candidate_seed(sent[1]), 1);
}

// DUPLICATE REMOVAL

TEST(two_pass_equals_rank_order_removal_on_crowded_crossings)
{
    Random random(21);
    int crossings = 0;
    int runner_up_dropped = 0;
    int mismatches = 0;

    for (; crossings < 20000; ++crossings) {
        const auto records = crowded_records(random);
        const auto two_pass = select_two(records);
        if (two_pass != select_two_by_rank_order(records))
            ++mismatches;

        // Count crossings where the second-ranked candidate shared a pad and was dropped.
        std::vector<uint32_t> ranked;
        for (uint64_t record : records)
            if (record_word(record))
                ranked.push_back(record_word(record));
        std::sort(ranked.begin(), ranked.end(), ranks_before);
        if (ranked.size() >= 2 && two_pass[1] != ranked[1])
            ++runner_up_dropped;
    }

    // About one crossing in five drops the runner-up, so the rule is exercised.
    CHECK_EQUAL(mismatches, 0);
    CHECK(runner_up_dropped > crossings / 10);
    std::cout << "  " << runner_up_dropped << " of " << crossings << " crossings dropped the runner-up\n";
}

TEST(two_pass_equals_rank_order_removal_on_searched_crossings)
{
    // Dense muons and noise through the real search.
    GeneratorParameters parameters;
    parameters.muons_per_crossing = 6.0;
    parameters.occupancy = 0.03;
    const Tables tables = Tables::build(parameters.physics);
    EventGenerator generator(parameters, 22);

    int shared = 0;
    for (int n = 0; n < 2000; ++n) {
        const CrossingOutput output = process(tables, generator.next(n));
        CHECK(output.candidate == select_two_by_rank_order(output.records));
        if (any_shared_pad(output.records))
            ++shared;
    }
    CHECK(shared > 500);
    std::cout << "  " << shared << " of 2000 searched crossings had candidates sharing a pad\n";
}

TEST(equality_check_catches_a_wrong_duplicate_rule)
{
    // The same comparison must fail when the rule drops only M1 sharers.
    Random random(21);
    int mismatches = 0;
    for (int n = 0; n < 20000; ++n) {
        const auto records = crowded_records(random);
        if (select_two_dropping_m1_sharers(records) != select_two_by_rank_order(records))
            ++mismatches;
    }
    CHECK(mismatches > 100);
    std::cout << "  wrong rule differs on " << mismatches << " of 20000 crossings\n";
}

TEST(empty_crossing_sends_zero)
{
    const Tables tables = Tables::build(PhysicsParameters());
    const CrossingOutput output = process(tables, CrossingInput());
    for (uint16_t payload : output.tx_payload)
        CHECK_EQUAL(payload, 0);
    for (uint64_t record : output.records)
        CHECK_EQUAL(record, 0ull);
}

// MASKING

TEST(masked_lanes_contribute_no_pads)
{
    GeneratorParameters parameters;
    parameters.occupancy = 0.05;
    parameters.muons_per_crossing = 3.0;
    const Tables tables = Tables::build(parameters.physics);
    EventGenerator generator(parameters, 23);

    for (int n = 0; n < 300; ++n) {
        const CrossingInput input = generator.next(n);
        const int lane = n % receive_lanes;
        const uint32_t mask = all_lanes & ~(1u << lane);

        // Masking a lane equals zeroing its payload.
        CrossingInput zeroed = input;
        if (lane != fast_command_lane)
            zeroed.rx_payload[lane] = 0;
        const CrossingOutput masked = process(tables, input, mask);
        const CrossingOutput reference = process(tables, zeroed);
        CHECK(masked.tx_payload == reference.tx_payload);
        CHECK(masked.records == reference.records);

        if (lane < front_end_lanes)
            CHECK(unpack_front_end(input, mask).count() == unpack_front_end(zeroed).count());
    }

    const CrossingOutput nothing = process(tables, generator.next(1), 0);
    for (uint16_t payload : nothing.tx_payload)
        CHECK_EQUAL(payload, 0);
}

// DIRECTED CASES

static void run_cases(const char* file)
{
    const auto failures = run_case_file(check::cases_directory + "/" + file);
    for (const auto& failure : failures)
        std::cout << "  " << failure;
    CHECK(failures.empty());
}

TEST(directed_border_map) { run_cases("border_map.case"); }
TEST(directed_nearest_hit) { run_cases("nearest_hit.case"); }
TEST(directed_candidate_rule) { run_cases("candidate_rule.case"); }
TEST(directed_ranking_and_duplicates) { run_cases("ranking.case"); }
TEST(directed_masking) { run_cases("masking.case"); }
TEST(directed_charge_windows) { run_cases("charge_windows.case"); }

TEST(directed_runner_reports_bad_cases)
{
    CHECK(!run_case_file(check::cases_directory + "/bad/wrong_expectation.case").empty());
    CHECK(!run_case_file(check::cases_directory + "/bad/unknown_statement.case").empty());
    CHECK(!run_case_file(check::cases_directory + "/missing.case").empty());
}
