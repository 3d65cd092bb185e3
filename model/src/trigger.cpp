#include "l1mu/model.hpp"

#include <algorithm>
#include <cstdlib>

namespace l1mu {

// CANDIDATE WORD

uint32_t candidate_word(int pt, int charge, int seed, int bend, bool border)
{
    const int saturated = std::max(-8, std::min(7, bend));
    return static_cast<uint32_t>(pt & 0xFF) | (static_cast<uint32_t>(charge & 1) << 8) |
           (static_cast<uint32_t>(seed & 63) << 9) | (static_cast<uint32_t>(saturated & 15) << 15) |
           (border ? 1u << 19 : 0u);
}

int candidate_pt(uint32_t word) { return word & 0xFF; }
int candidate_charge(uint32_t word) { return (word >> 8) & 1; }
int candidate_seed(uint32_t word) { return (word >> 9) & 63; }
bool candidate_border(uint32_t word) { return (word >> 19) & 1; }

int candidate_bend(uint32_t word)
{
    const int field = (word >> 15) & 15;
    return field >= 8 ? field - 16 : field;
}

// RECORD

uint64_t candidate_record(uint32_t word, int m1_pad, int m2_pad)
{
    if (word == 0)
        return 0;
    return (word & 0xFFFFFu) | (static_cast<uint64_t>((m1_pad + lower_border_pads[M1]) & 127) << 20) |
           (static_cast<uint64_t>((m2_pad + lower_border_pads[M2]) & 127) << 27);
}

uint32_t record_word(uint64_t record) { return static_cast<uint32_t>(record & 0xFFFFFu); }
int record_m1_pad(uint64_t record) { return static_cast<int>((record >> 20) & 127) - lower_border_pads[M1]; }
int record_m2_pad(uint64_t record) { return static_cast<int>((record >> 27) & 127) - lower_border_pads[M2]; }

// SEARCH

int nearest_hit(const ExtendedPads& pads, int station_index, int first, int width, int target)
{
    int best = no_pad;
    for (int p = first; p < first + width; ++p) {
        if (!pads.fired(station_index, p))
            continue;

        // Ascending scan with a strict compare keeps the lower pad on a tie.
        if (best == no_pad || std::abs(p - target) < std::abs(best - target))
            best = p;
    }
    return best;
}

static bool any_hit(const ExtendedPads& pads, int station_index, int first, int width)
{
    for (int p = first; p < first + width; ++p)
        if (pads.fired(station_index, p))
            return true;
    return false;
}

StationSearch search_station(const ExtendedPads& pads, int station_index, int projected_pad,
                             const std::array<int, 2>& start, int width)
{
    StationSearch search;
    search.start = start;
    search.width = width;
    search.span_first = std::min(start[0], start[1]);
    search.span_last = std::max(start[0], start[1]) + width - 1;

    // One-sided encoders over the span
    for (int offset = search.span_first; offset <= search.span_last; ++offset) {
        if (!pads.fired(station_index, projected_pad + offset))
            continue;
        if (offset <= 0)
            search.below = offset;
        else if (search.above == no_offset)
            search.above = offset;
    }

    // Kept hit under each set
    const int index_mask = station_index == M1 ? 31 : 15;
    for (int q = 0; q < 2; ++q) {
        const bool below_counts = search.below != no_offset && search.below >= start[q];
        const bool above_counts = search.above != no_offset && search.above < start[q] + width;
        if (!below_counts && !above_counts)
            continue;

        // The lower pad wins on equal distance.
        const bool take_below = below_counts && (!above_counts || -search.below <= search.above);
        search.found[q] = true;
        search.kept[q] = take_below ? search.below : search.above;
        search.index[q] = (search.kept[q] - start[q]) & index_mask;
    }
    return search;
}

SeedSearch search_seed_detail(const Tables& tables, const ExtendedPads& pads, int seed)
{
    SeedSearch result;
    const WindowEntry entry = WindowEntry::decode(tables.window[seed]);
    result.enabled = entry.enabled();
    result.seed_fired = pads.fired(M3, seed);

    // Confirmation in M4 and M5
    result.confirmed = true;
    for (int s : {M4, M5})
        if (!any_hit(pads, s, projection(s, seed) + entry.start[s], entry.effective_width(s)))
            result.confirmed = false;

    // Both window sets in M1 and M2
    const bool alternate = tables.charge_windows;
    const std::array<int, 2> m1_start = {entry.start[M1], alternate ? entry.m1_start_alternate : entry.start[M1]};
    const std::array<int, 2> m2_start = {entry.start[M2], alternate ? entry.m2_start_alternate : entry.start[M2]};
    result.m1 = search_station(pads, M1, projection(M1, seed), m1_start, entry.effective_width(M1));
    result.m2 = search_station(pads, M2, projection(M2, seed), m2_start, entry.effective_width(M2));

    const bool searched = result.enabled && result.seed_fired && result.confirmed;
    for (int q = 0; q < 2; ++q)
        result.candidate[q] = searched && result.m1.found[q] && result.m2.found[q];

    // Set choice by M1 distance, then M2 distance, then set 0
    if (result.candidate[0] && result.candidate[1]) {
        const int m1_distance[2] = {std::abs(result.m1.kept[0]), std::abs(result.m1.kept[1])};
        const int m2_distance[2] = {std::abs(result.m2.kept[0]), std::abs(result.m2.kept[1])};
        if (m1_distance[1] != m1_distance[0])
            result.winning_set = m1_distance[1] < m1_distance[0] ? 1 : 0;
        else
            result.winning_set = m2_distance[1] < m2_distance[0] ? 1 : 0;
    } else if (result.candidate[0] || result.candidate[1]) {
        result.winning_set = result.candidate[1] ? 1 : 0;
    }
    if (result.winning_set < 0)
        return result;

    // Momentum lookup
    const int q = result.winning_set;
    result.momentum_address = momentum_address(q, seed % seeds_per_slice, result.m1.index[q], result.m2.index[q]);
    result.momentum_word = tables.momentum[seed / seeds_per_slice][result.momentum_address];
    const int pt = result.momentum_word & 0xFF;
    if (pt == 0)
        return result;

    // Record from the winning set
    const int m1_pad = projection(M1, seed) + result.m1.kept[q];
    const int m2_pad = projection(M2, seed) + result.m2.kept[q];
    const bool border = m1_pad < 0 || m1_pad >= station_pads[M1] || m2_pad < 0 || m2_pad >= station_pads[M2];
    const uint32_t word = candidate_word(pt, (result.momentum_word >> 8) & 1, seed, m2_pad - seed, border);
    result.record = candidate_record(word, m1_pad, m2_pad);
    return result;
}

uint64_t search_seed(const Tables& tables, const ExtendedPads& pads, int seed)
{
    // Most seeds end here, which keeps long efficiency runs short.
    if (!pads.fired(M3, seed))
        return 0;
    return search_seed_detail(tables, pads, seed).record;
}

// RANKING AND DUPLICATE REMOVAL

bool ranks_before(uint32_t a, uint32_t b)
{
    if (candidate_pt(a) != candidate_pt(b))
        return candidate_pt(a) > candidate_pt(b);
    return candidate_seed(a) < candidate_seed(b);
}

bool records_share_pad(uint64_t a, uint64_t b)
{
    return record_m1_pad(a) == record_m1_pad(b) || record_m2_pad(a) == record_m2_pad(b);
}

std::array<uint32_t, 2> select_two(const std::array<uint64_t, seed_count>& records)
{
    int best = -1;
    for (int i = 0; i < seed_count; ++i)
        if (record_word(records[i]) && (best < 0 || ranks_before(record_word(records[i]), record_word(records[best]))))
            best = i;
    if (best < 0)
        return {0, 0};

    int second = -1;
    for (int i = 0; i < seed_count; ++i) {
        if (i == best || !record_word(records[i]) || records_share_pad(records[i], records[best]))
            continue;
        if (second < 0 || ranks_before(record_word(records[i]), record_word(records[second])))
            second = i;
    }

    return {record_word(records[best]), second < 0 ? 0u : record_word(records[second])};
}

std::array<uint32_t, 2> select_two_by_rank_order(const std::array<uint64_t, seed_count>& records)
{
    std::vector<uint64_t> ranked;
    for (uint64_t record : records)
        if (record_word(record))
            ranked.push_back(record);
    std::sort(ranked.begin(), ranked.end(),
              [](uint64_t a, uint64_t b) { return ranks_before(record_word(a), record_word(b)); });

    std::vector<uint64_t> kept;
    for (uint64_t record : ranked) {
        const bool duplicate = std::any_of(kept.begin(), kept.end(),
                                           [&](uint64_t other) { return records_share_pad(record, other); });
        if (!duplicate)
            kept.push_back(record);
    }

    std::array<uint32_t, 2> sent{0, 0};
    for (size_t k = 0; k < 2 && k < kept.size(); ++k)
        sent[k] = record_word(kept[k]);
    return sent;
}

// CROSSING

CrossingOutput process(const Tables& tables, const CrossingInput& input, uint32_t active_lane_mask)
{
    CrossingOutput output;

    const PadVector own = unpack_front_end(input, active_lane_mask);
    const ExtendedPads pads =
        extend(own, unpack_upper_border(input, active_lane_mask), unpack_lower_border(input, active_lane_mask));

    for (int seed = 0; seed < seed_count; ++seed)
        output.records[seed] = search_seed(tables, pads, seed);
    output.candidate = select_two(output.records);

    const auto neighbor = pack_neighbor_output(own);
    for (int k = 0; k < 5; ++k)
        output.tx_payload[k] = neighbor[k];

    for (int k = 0; k < 2; ++k) {
        output.tx_payload[5 + 2 * k] = static_cast<uint16_t>(output.candidate[k] & 0x3FF);
        output.tx_payload[6 + 2 * k] = static_cast<uint16_t>(output.candidate[k] >> 10);
    }
    return output;
}

}  // namespace l1mu
