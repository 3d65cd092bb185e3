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

// WORD CHECKS OF A LOCKED LANE

TEST(locked_word_checks)
{
    const uint16_t word = link_word(0x155, false, true);
    CHECK(!check_locked_word(word, true, false).failed());
    CHECK_EQUAL(delivered_payload(word, check_locked_word(word, true, false)), 0x155);

    // A flipped frame bit also breaks the parity, so both checks fail and the word is zeroed.
    const WordCheck flipped = check_locked_word(static_cast<uint16_t>(word ^ 0x400), true, false);
    CHECK(flipped.frame_error);
    CHECK(flipped.marker_error);
    CHECK_EQUAL(delivered_payload(static_cast<uint16_t>(word ^ 0x400), flipped), 0);

    // A good word at the wrong toggle phase fails its frame check alone.
    const WordCheck phase = check_locked_word(word, false, false);
    CHECK(phase.frame_error);
    CHECK(!phase.marker_error);

    // A BC0 word fails away from position 0, and a plain word fails at it.
    const uint16_t bc0 = link_word(0x001, true, false);
    CHECK(!check_locked_word(bc0, false, true).failed());
    CHECK(check_locked_word(bc0, false, false).marker_error);
    CHECK(check_locked_word(link_word(0x001, false, false), false, true).marker_error);
}

TEST(two_failing_words_fail_the_third)
{
    // One flipped frame bit fails its own word alone.
    WordHistory single;
    int failed = 0;
    for (int crossing = 1; crossing < 8; ++crossing) {
        uint16_t word = link_word(0x0F0, false, crossing & 1);
        if (crossing == 3) word ^= 0x400;
        failed += single.check(word, crossing & 1, false).failed();
    }
    CHECK_EQUAL(failed, 1);

    // Two successive words that fail their own checks make the third fail as well, not the fourth.
    WordHistory pair;
    const bool expected[6] = {false, true, true, true, false, false};
    for (int crossing = 1; crossing < 7; ++crossing) {
        uint16_t word = link_word(0x0F0, false, crossing & 1);
        if (crossing == 2 || crossing == 3) word ^= 0x001;
        const WordCheck check = pair.check(word, crossing & 1, false);
        CHECK_EQUAL(check.failed(), expected[crossing - 1]);
        CHECK_EQUAL(check.chained, crossing == 4);
    }

    // A stuck-high input passes its own checks at position 0 where the toggle phase is 1, and fails
    // there by the chain, so nothing is delivered. It counts no parity error there.
    WordHistory stuck;
    const int orbit = 251;
    int delivered = 0, own_passes = 0, parity_errors = 0, word_errors = 0;
    for (int crossing = 100; crossing < 100 + 3 * orbit; ++crossing) {
        const bool bc0 = crossing % orbit == 0;
        const WordCheck check = stuck.check(0xFFF, crossing & 1, bc0);
        delivered += delivered_payload(0xFFF, check) != 0;
        own_passes += !check.own_failed();
        parity_errors += parity_error(0xFFF, bc0);
        word_errors += check.failed();
    }
    CHECK_EQUAL(delivered, 0);
    CHECK_EQUAL(own_passes, 2);
    CHECK_EQUAL(parity_errors, 3 * orbit - 3);
    CHECK_EQUAL(word_errors, 3 * orbit);

    // The lane works again from the second word after its input returns.
    const uint16_t back[2] = {link_word(0x155, false, true), link_word(0x155, false, false)};
    CHECK(stuck.check(back[0], true, false).chained);
    CHECK_EQUAL(delivered_payload(back[1], stuck.check(back[1], false, false)), 0x155);
}

TEST(parity_error_rule)
{
    // A BC0 word keeps its marker whatever its frame bit, also one equal to the word before's.
    CHECK(!parity_error(link_word(0, true, false), true));
    CHECK(!parity_error(link_word(0, true, true), true));
    CHECK(parity_error(link_word(0, false, false), true));
    CHECK(parity_error(link_word(0, true, false), false));
    CHECK(!parity_error(link_word(0, false, false), false));
    CHECK(parity_error(static_cast<uint16_t>(link_word(0, false, true) ^ 0x400), false));
}

TEST(slipped_word_takes_the_end_of_the_word_before)
{
    CHECK_EQUAL(slipped_word(0x123, 0x800, 0), 0x123);
    CHECK_EQUAL(slipped_word(0x123, 0x800, 1), 0x247);
    CHECK_EQUAL(slipped_word(0x123, 0x000, 1), 0x246);
    CHECK_EQUAL(slipped_word(0xFFF, 0x000, 4), 0xFF0);
    CHECK_EQUAL(slipped_word(0x123, 0x456, 12), 0x456);
    CHECK_EQUAL(slipped_word(0x123, 0x456, 13), 0x8AC);
}

TEST(slipped_lane_fails_most_words)
{
    // A lane read one unit interval late fails about three words in four with random payloads, and
    // nearly all of them with the sparse pads of a front-end lane, so it passes the default limit.
    Random random(7);
    const int orbit = 3564;
    int failed_random = 0;
    int failed_sparse = 0;
    uint16_t previous_random = link_word(0, false, true);
    uint16_t previous_sparse = previous_random;
    for (int crossing = 0; crossing < orbit; ++crossing) {
        const bool bc0 = crossing == 0;
        const bool frame = crossing & 1;
        const uint16_t random_word = link_word(static_cast<uint16_t>(random.next() & 0x3FF), bc0, frame);
        const uint16_t sparse_word = link_word(static_cast<uint16_t>(random.below(50) == 0 ? 0x010 : 0), bc0, frame);
        failed_random += check_locked_word(slipped_word(random_word, previous_random, 1), frame, bc0).failed();
        failed_sparse += check_locked_word(slipped_word(sparse_word, previous_sparse, 1), frame, bc0).failed();
        previous_random = random_word;
        previous_sparse = sparse_word;
    }
    CHECK(failed_random > 2500 && failed_random < 2850);
    CHECK(failed_sparse > 3400);
    CHECK(failed_random > default_error_limit);
}

TEST(error_limit_counts_per_orbit)
{
    ErrorLimit limit(3);
    CHECK(!limit.count(true, true));
    CHECK(!limit.count(true, false));
    CHECK(!limit.count(false, false));
    CHECK(!limit.count(true, false));
    CHECK_EQUAL(limit.failures(), 3);

    // The count restarts with the word at position 0, which counts itself.
    CHECK(!limit.count(true, true));
    CHECK_EQUAL(limit.failures(), 1);
    CHECK(!limit.count(true, false));
    CHECK(!limit.count(true, false));
    CHECK(limit.count(true, false));
}
