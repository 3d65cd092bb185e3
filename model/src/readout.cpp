#include "l1mu/readout.hpp"

namespace l1mu {

namespace {

void put_field(Row& row, int first_bit, uint32_t value, int bits)
{
    for (int bit = 0; bit < bits; ++bit)
        row[first_bit + bit] = (value >> bit) & 1;
}

void put_big_endian(Record& record, int first_byte, uint32_t value, int bytes)
{
    for (int byte = 0; byte < bytes; ++byte)
        record[first_byte + byte] = static_cast<uint8_t>(value >> (8 * (bytes - 1 - byte)));
}

}  // namespace

Row readout_row(const CrossingInput& input, const std::array<uint16_t, transmit_lanes>& tx_payload,
                const RowFlags& flags, bool neighbor_quiet)
{
    Row row;
    for (int lane = 0; lane < receive_lanes; ++lane)
        put_field(row, 10 * lane, input.rx_payload[lane] & 0x3FF, 10);

    const bool sorter_quiet = !flags.run || flags.resync;
    for (int lane = 0; lane < transmit_lanes; ++lane) {
        const bool quiet = lane < 5 ? neighbor_quiet : sorter_quiet;
        put_field(row, 300 + 10 * lane, quiet ? 0 : tx_payload[lane] & 0x3FF, 10);
    }

    row[390] = flags.bc0;
    row[391] = flags.accept;
    row[392] = flags.spy_trigger;
    row[393] = flags.run;
    row[394] = flags.resync;
    row[395] = flags.counter_set;
    return row;
}

uint16_t record_error_flags(const Row& accepted, bool resync_at_accept, bool dropped_before, bool commands_lost)
{
    uint16_t flags = 0;
    if (!accepted[393])
        flags |= error_run_low;
    if (!accepted[395])
        flags |= error_counter_not_set;
    if (accepted[394] || resync_at_accept)
        flags |= error_resync;
    if (dropped_before)
        flags |= error_records_dropped;
    if (commands_lost)
        flags |= error_commands_lost;
    return flags;
}

Record readout_record(const Row& before, const Row& accepted, const Row& after, const RecordHeader& header)
{
    Record record{};
    put_big_endian(record, 0, record_bytes, 2);
    put_big_endian(record, 2, header.crossing & 0xFFF, 2);
    put_big_endian(record, 4, header.orbit, 4);
    put_big_endian(record, 8, header.accept_number, 4);
    put_big_endian(record, 12, header.lane_mask & all_lanes, 4);
    put_big_endian(record, 16, header.error_flags, 2);

    // Row bit b sits in byte b >> 3 at bit b & 7, and bits 390 to 399 stay zero.
    const Row* rows[3] = {&before, &accepted, &after};
    for (int index = 0; index < 3; ++index)
        for (int bit = 0; bit < row_payload_bits; ++bit)
            if ((*rows[index])[bit])
                record[18 + 50 * index + (bit >> 3)] |= static_cast<uint8_t>(1u << (bit & 7));
    return record;
}

std::array<uint32_t, record_words> record_words_of(const Record& record)
{
    std::array<uint32_t, record_words> words{};
    for (int word = 0; word < record_words; ++word)
        for (int byte = 0; byte < 4; ++byte)
            words[word] = (words[word] << 8) | record[4 * word + byte];
    return words;
}

}  // namespace l1mu
