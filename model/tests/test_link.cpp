#include "check.hpp"
#include "l1mu/model.hpp"

using namespace l1mu;

// LINK WORD

TEST(link_word_known_values)
{
    CHECK_EQUAL(link_word(0x000, false, false), 0x800);
    CHECK_EQUAL(link_word(0x000, true, false), 0x000);
    CHECK_EQUAL(link_word(0x000, false, true), 0x400);
    CHECK_EQUAL(link_word(0x3FF, false, true), 0x7FF);
    CHECK_EQUAL(link_word(0x3FF, true, true), 0xFFF);
    CHECK_EQUAL(link_word(0x001, false, false), 0x001);
}

TEST(link_word_parity_for_every_payload)
{
    for (int payload = 0; payload < 1024; ++payload)
        for (int bc0 = 0; bc0 < 2; ++bc0)
            for (int frame = 0; frame < 2; ++frame) {
                const uint16_t word = link_word(static_cast<uint16_t>(payload), bc0, frame);
                int ones = 0;
                for (int bit = 0; bit < 12; ++bit)
                    ones += (word >> bit) & 1;

                CHECK_EQUAL(word & 0x3FF, payload);
                CHECK_EQUAL((word >> 10) & 1, frame);
                CHECK_EQUAL(ones % 2, bc0 ? 0 : 1);
                CHECK(check_link_word(word, bc0, frame));
                CHECK_EQUAL(link_word_marks_bc0(word), static_cast<bool>(bc0));
            }
}

TEST(link_word_check_rejects_bad_words)
{
    for (int payload = 0; payload < 1024; payload += 7) {
        const uint16_t word = link_word(static_cast<uint16_t>(payload), false, true);

        // Every single-bit error flips parity, so it reads as a misplaced BC0 or a parity error.
        for (int bit = 0; bit < 12; ++bit)
            CHECK(!check_link_word(static_cast<uint16_t>(word ^ (1u << bit)), false, true));

        CHECK(!check_link_word(word, false, false));
        CHECK(!check_link_word(word, true, true));
        CHECK(!check_link_word(static_cast<uint16_t>(word | 0x1000), false, true));
    }
}

TEST(link_word_over_an_orbit)
{
    // A lane frame-toggles on every crossing and marks only crossing 0 as BC0.
    const int orbit = 3564;
    bool frame = true;
    int markers = 0;
    for (int crossing = 0; crossing < 2 * orbit; ++crossing) {
        const uint16_t word = link_word(static_cast<uint16_t>(crossing & 0x3FF), crossing % orbit == 0, frame);
        CHECK(check_link_word(word, crossing % orbit == 0, frame));
        if (link_word_marks_bc0(word)) {
            ++markers;
            CHECK_EQUAL(crossing % orbit, 0);
        }
        frame = !frame;
    }
    CHECK_EQUAL(markers, 2);
}
