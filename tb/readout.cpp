#include <algorithm>
#include <cstdio>

#include "ethernet.hpp"

namespace bench {

Bytes record_row(const Bytes& record, int row) {
    const auto start = record.begin() + 18 + row_bytes * row;
    return Bytes(start, start + row_bytes);
}

// Records are taken in datagram number order, which is accept order, so each one is matched to the
// first later accept of its orbit position, and the accepts passed over are records that the board
// dropped.
void RecordCheck::check(const std::vector<Record>& records, const std::vector<AcceptSent>& accepts,
                        const RecordHooks& hooks, FailFunction fail) {
    size_t next = 0;
    int64_t previous_number = -1;
    int previous_crossing = -1;
    long unset = 0;
    for (const Record& record : records) {
        const Bytes& bytes = record.bytes;
        const uint32_t length = get16(bytes, 0);
        const uint32_t crossing_field = get16(bytes, 2);
        const uint32_t number = get32(bytes, 8);
        const uint32_t mask = get32(bytes, 12);
        const uint32_t flags = get16(bytes, 16);
        const std::string name = "record " + std::to_string(record.index) + " of datagram " + std::to_string(record.datagram);
        if (length != record_bytes || crossing_field > 0xFFF || (flags & ~0x2Fu) || (mask >> 30)) {
            fail("readout_record", name + " has length " + std::to_string(length) + ", crossing field " +
                                       std::to_string(crossing_field) + ", flags " + std::to_string(flags) + " and mask " +
                                       std::to_string(mask));
            continue;
        }
        for (int row = 0; row < 3; ++row) {
            const Bytes data = record_row(bytes, row);
            if (data[48] >> 6 || data[49]) fail("readout_record", name + ": row " + std::to_string(row) + " bits 390 to 399 not zero");
        }

        // A record built while the counter is not set carries a crossing field that need not match
        // the orbit position, so it is counted and stands for one of the accepts passed over.
        if (flags & 2) {
            ++unset;
            ++counter_not_set;
            continue;
        }

        size_t found = next;
        while (found < accepts.size() && found < next + 256 &&
               hooks.position(accepts[found].crossing) != static_cast<int>(crossing_field))
            ++found;
        if (found >= accepts.size() || found >= next + 256) {
            ++unmatched;
            fail("readout_record", name + " carries crossing " + std::to_string(crossing_field) +
                                       ", which no accept sent after the previous record had");
            continue;
        }
        const int crossing = accepts[found].crossing;
        ++matched;

        // Commands lost
        // A dropped command word or an inactive fast-command lane since the previous queued accept
        // sets bit 5. An accept passed over may have taken the flag with it, but not one that came
        // after the accept sent just before this one.
        const auto lost = hooks.commands_lost(previous_number >= 0 ? previous_crossing : -1, found > 0 ? accepts[found - 1].crossing : -1,
                                              crossing);
        if (lost.size() == 1) ++(*lost.begin() ? commands_lost : commands_kept);
        if (!lost.empty() && !lost.count((flags >> 5) & 1))
            fail("readout_record", name + " (crossing " + std::to_string(crossing) + "): commands-lost flag " +
                                       std::to_string((flags >> 5) & 1) + ", expected " + std::to_string(*lost.begin()));

        // Gaps
        // An accept sent while the fast-command lane may have been inactive may be missing from
        // the board's count, so the gap lies between the certain accepts and all of them.
        if (previous_number >= 0) {
            const long passed = static_cast<long>(found - next);
            long optional = 0;
            for (size_t index = next; index < found; ++index) optional += accepts[index].optional ? 1 : 0;
            long skipped = std::max(0L, passed - optional - unset);
            if (!hooks.number_reset_between(previous_crossing, crossing)) {
                const long gap = static_cast<long>(number) - previous_number - 1;
                number_gaps += gap > 0 ? gap : 0;
                skipped = std::max(0L, gap - unset - hooks.lost_between(static_cast<uint32_t>(previous_number), number));
                if (gap < passed - optional || gap > passed)
                    fail("readout_gap", name + " (crossing " + std::to_string(crossing) + ") has accept number " +
                                            std::to_string(number) + " after " + std::to_string(previous_number) + ", but " +
                                            std::to_string(passed - optional) + " to " + std::to_string(passed) +
                                            " accepts were sent between them");
                if (((flags >> 3) & 1) != (skipped > 0 ? 1u : 0u))
                    fail("readout_record", name + ": dropped-records flag " + std::to_string((flags >> 3) & 1) + " after " +
                                               std::to_string(skipped) + " dropped records");
            }
            skipped_accepts += skipped;
        }
        unset = 0;
        previous_number = number;
        previous_crossing = crossing;
        next = found + 1;
        last_accept = static_cast<int>(found);

        // Header and rows
        const auto runs = hooks.runs(crossing);
        if (!runs.empty() && !runs.count((flags & 1) ? 0 : 1))
            fail("readout_record", name + " (crossing " + std::to_string(crossing) + "): RUN-low flag " + std::to_string(flags & 1) +
                                       ", but RUN at the crossing's search start was " + std::to_string(*runs.begin()));
        const auto masks = hooks.masks(crossing);
        if (!masks.empty() && !masks.count(mask)) {
            char text[160];
            std::snprintf(text, sizeof text, "%s (crossing %d): lane mask 0x%08x is no LANE_ACTIVE value seen then", name.c_str(),
                          crossing, mask);
            fail("readout_record", text);
        }
        for (int row = 0; row < 3; ++row) {
            const Bytes data = record_row(bytes, row);
            Bytes expected(row_bytes, 0);
            const int verdict = hooks.row_check(crossing - 1 + row, data, &expected);
            if (verdict < 0) {
                ++rows_unchecked;
                continue;
            }
            ++rows_checked;
            if (verdict) continue;
            int byte = 0;
            while (byte < row_bytes - 1 && data[byte] == expected[byte]) ++byte;
            char text[200];
            std::snprintf(text, sizeof text, "%s (crossing %d), row of crossing %d: byte %d reads 0x%02x, expected 0x%02x",
                          name.c_str(), crossing, crossing - 1 + row, byte, data[byte], expected[byte]);
            fail("readout_record", text);
        }
    }
}

}  // namespace bench
