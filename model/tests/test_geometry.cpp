#include "check.hpp"
#include "l1mu/model.hpp"

using namespace l1mu;

namespace {

PadVector random_pads(Random& random, double probability)
{
    PadVector pads;
    for (int k = 0; k < own_pad_bits; ++k)
        pads[k] = random.bernoulli(probability);
    return pads;
}

}  // namespace

// PACKING

TEST(front_end_packing_round_trip)
{
    Random random(11);
    for (int n = 0; n < 1000; ++n) {
        const PadVector own = random_pads(random, n % 2 ? 0.5 : 0.05);
        CrossingInput input;
        const auto payload = pack_front_end(own);
        for (int lane = 0; lane < front_end_lanes; ++lane) {
            CHECK(payload[lane] < 1024);
            input.rx_payload[lane] = payload[lane];
        }
        CHECK(unpack_front_end(input) == own);
    }
}

TEST(station_offsets_in_own_vector)
{
    PadVector own;
    set_own_pad(own, M2, 0);
    set_own_pad(own, M4, 31);
    set_own_pad(own, M5, 16);
    CHECK(own[64]);
    CHECK(own[223]);
    CHECK_EQUAL(own.count(), 2u);
    CHECK(!own_pad(own, M5, 16));
}

TEST(world_borders_match_extended_vectors)
{
    // Build our inputs from three random quadrants and compare every extended pad with the world.
    Random random(12);
    for (int n = 0; n < 300; ++n) {
        const std::array<PadVector, 3> world = {random_pads(random, 0.3), random_pads(random, 0.3),
                                                random_pads(random, 0.3)};
        const CrossingInput input = pack_input(world[0], world[1], world[2], 0);
        const ExtendedPads pads = extend(unpack_front_end(input), unpack_upper_border(input),
                                         unpack_lower_border(input));

        for (int s = 0; s < station_count; ++s) {
            const int size = station_pads[s];
            for (int p = -size; p < 2 * size; ++p) {
                const int quadrant = (p + size) / size;
                const bool visible = p >= -lower_border_pads[s] && p < size + upper_border_pads[s];
                const bool expected = visible && own_pad(world[quadrant], s, p - (quadrant - 1) * size);
                CHECK_EQUAL(pads.fired(s, p), expected);
            }
        }
    }
}

TEST(neighbor_output_feeds_neighbor_input)
{
    // Our tx 0-2 are the lower neighbor's rx 24-26, our tx 3-4 the upper neighbor's rx 27-28.
    Random random(13);
    for (int n = 0; n < 200; ++n) {
        const PadVector own = random_pads(random, 0.4);
        const auto sent = pack_neighbor_output(own);
        const CrossingInput below = pack_input(PadVector(), PadVector(), own, 0);
        const CrossingInput above = pack_input(own, PadVector(), PadVector(), 0);
        for (int k = 0; k < 3; ++k)
            CHECK_EQUAL(below.rx_payload[24 + k], sent[k]);
        for (int k = 0; k < 2; ++k)
            CHECK_EQUAL(above.rx_payload[27 + k], sent[3 + k]);
        CHECK(lower_edge_in_upper_layout(own) < (1u << upper_border_bits));
        CHECK(upper_edge_in_lower_layout(own) < (1u << lower_border_bits));
    }
}

TEST(border_vector_bit_positions)
{
    PadVector own;
    set_own_pad(own, M1, 0);
    set_own_pad(own, M2, 9);
    set_own_pad(own, M5, 15);
    CHECK_EQUAL(lower_edge_in_upper_layout(own), (1u << 0) | (1u << 23));
    CHECK_EQUAL(upper_edge_in_lower_layout(own), 1u << 19);

    const ExtendedPads pads = extend(PadVector(), 1u << 24, 1u << 16);
    CHECK(pads.fired(M4, 32));
    CHECK(pads.fired(M4, -3));
    CHECK(!pads.fired(M4, 36));
    CHECK(!pads.fired(M4, -4));
}
