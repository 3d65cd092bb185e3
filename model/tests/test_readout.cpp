#include "check.hpp"
#include "l1mu/readout.hpp"

using namespace l1mu;

namespace {

RowFlags running_flags()
{
    RowFlags flags;
    flags.run = true;
    flags.counter_set = true;
    return flags;
}

}  // namespace

// ROW

TEST(readout_row_places_every_lane)
{
    CrossingInput input;
    for (int lane = 0; lane < receive_lanes; ++lane)
        input.rx_payload[lane] = static_cast<uint16_t>((37 * lane + 5) & 0x3FF);
    std::array<uint16_t, transmit_lanes> tx{};
    for (int lane = 0; lane < transmit_lanes; ++lane)
        tx[lane] = static_cast<uint16_t>((91 * lane + 3) & 0x3FF);

    const Row row = readout_row(input, tx, running_flags(), false);
    for (int lane = 0; lane < receive_lanes; ++lane)
        for (int bit = 0; bit < 10; ++bit)
            CHECK_EQUAL(row[10 * lane + bit], static_cast<bool>((input.rx_payload[lane] >> bit) & 1));
    for (int lane = 0; lane < transmit_lanes; ++lane)
        for (int bit = 0; bit < 10; ++bit)
            CHECK_EQUAL(row[300 + 10 * lane + bit], static_cast<bool>((tx[lane] >> bit) & 1));
    CHECK(!row[390] && !row[391] && !row[392] && row[393] && !row[394] && row[395]);
}

TEST(readout_row_flag_bits)
{
    const CrossingInput input;
    const std::array<uint16_t, transmit_lanes> tx{};
    const char* names[6] = {"bc0", "accept", "spy_trigger", "run", "resync", "counter_set"};
    for (int flag = 0; flag < 6; ++flag) {
        RowFlags flags;
        bool* fields[6] = {&flags.bc0, &flags.accept, &flags.spy_trigger, &flags.run, &flags.resync, &flags.counter_set};
        *fields[flag] = true;
        const Row row = readout_row(input, tx, flags, false);
        CHECK_EQUAL(row.count(), 1u);
        if (!row[390 + flag])
            check::fail(__FILE__, __LINE__, std::string("flag ") + names[flag] + " not at its bit");
    }
}

TEST(readout_row_zeroes_quiet_words)
{
    CrossingInput input;
    std::array<uint16_t, transmit_lanes> tx{};
    tx.fill(0x3FF);

    Row row = readout_row(input, tx, running_flags(), true);
    for (int bit = 300; bit < 350; ++bit)
        CHECK(!row[bit]);
    for (int bit = 350; bit < 390; ++bit)
        CHECK(row[bit]);

    RowFlags stopped = running_flags();
    stopped.run = false;
    row = readout_row(input, tx, stopped, false);
    for (int bit = 300; bit < 390; ++bit)
        CHECK_EQUAL(row[bit], bit < 350);

    RowFlags resync = running_flags();
    resync.resync = true;
    row = readout_row(input, tx, resync, false);
    for (int bit = 350; bit < 390; ++bit)
        CHECK(!row[bit]);
}

// RECORD

TEST(readout_record_header_is_big_endian)
{
    RecordHeader header;
    header.crossing = 0xFABC;
    header.orbit = 0x01234567;
    header.accept_number = 0x89ABCDEF;
    header.lane_mask = 0xFFFFFFFF;
    header.error_flags = 0x000D;

    const Record record = readout_record(Row(), Row(), Row(), header);
    const uint8_t expected[18] = {0x00, 0xA8, 0x0A, 0xBC, 0x01, 0x23, 0x45, 0x67, 0x89,
                                  0xAB, 0xCD, 0xEF, 0x3F, 0xFF, 0xFF, 0xFF, 0x00, 0x0D};
    for (int byte = 0; byte < 18; ++byte)
        CHECK_EQUAL(int(record[byte]), int(expected[byte]));
    for (int byte = 18; byte < record_bytes; ++byte)
        CHECK_EQUAL(int(record[byte]), 0);

    const auto words = record_words_of(record);
    CHECK_EQUAL(words[0], 0x00A80ABCu);
    CHECK_EQUAL(words[1], 0x01234567u);
    CHECK_EQUAL(words[3], 0x3FFFFFFFu);
    CHECK_EQUAL(words[4], 0x000D0000u);
}

TEST(readout_record_packs_each_row_bit)
{
    for (int index = 0; index < 3; ++index)
        for (int bit = 0; bit < row_bits; ++bit) {
            Row rows[3];
            rows[index][bit] = true;
            const Record record = readout_record(rows[0], rows[1], rows[2], RecordHeader());

            int ones = 0;
            for (int byte = 18; byte < record_bytes; ++byte)
                for (int position = 0; position < 8; ++position)
                    ones += (record[byte] >> position) & 1;

            if (bit < row_payload_bits) {
                CHECK_EQUAL(ones, 1);
                CHECK_EQUAL(int(record[18 + 50 * index + bit / 8]), 1 << (bit % 8));
            } else {
                CHECK_EQUAL(ones, 0);
            }
        }
}

TEST(readout_record_words_straddle_rows)
{
    Row before;
    Row accepted;
    Row after;
    before[0] = true;
    accepted[389] = true;
    after[8] = true;

    const auto words = record_words_of(readout_record(before, accepted, after, RecordHeader()));
    CHECK_EQUAL(words[4], 0x00000100u);
    CHECK_EQUAL(words[29], 0x20000001u);
    CHECK_EQUAL(words[41], 0x00000000u);
}

TEST(readout_error_flags)
{
    Row row;
    CHECK_EQUAL(record_error_flags(row, false, false), error_run_low | error_counter_not_set);
    row[393] = true;
    row[395] = true;
    CHECK_EQUAL(record_error_flags(row, false, false), 0);
    CHECK_EQUAL(record_error_flags(row, true, false), error_resync);
    CHECK_EQUAL(record_error_flags(row, false, true), error_records_dropped);
    row[394] = true;
    CHECK_EQUAL(record_error_flags(row, false, false), error_resync);
}

TEST(commands_lost_flag)
{
    Row row;
    row[393] = true;
    row[395] = true;
    CHECK_EQUAL(record_error_flags(row, false, false, true), error_commands_lost);
    CHECK_EQUAL(record_error_flags(row, false, true, true), error_commands_lost | error_records_dropped);
}
