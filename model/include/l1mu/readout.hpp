#pragma once

#include <array>
#include <bitset>
#include <cstdint>

#include "l1mu/model.hpp"

namespace l1mu {

// LATENCY PIPELINE ROW

constexpr int row_bits = 396;
constexpr int row_payload_bits = 390;

using Row = std::bitset<row_bits>;

struct RowFlags {
    bool bc0 = false;              // crossing counter read zero
    bool accept = false;           // L1A in this crossing
    bool spy_trigger = false;      // SPY_TRIGGER in this crossing
    bool run = false;              // RUN as it gated the sorter word
    bool resync = false;           // resync in progress, sorter words forced to zero
    bool counter_set = false;
};

// Receive payloads after masking and transmit payloads as sent. The sorter words are zeroed
// when RUN is low or a resync is in progress, and the neighbor words when neighbor_quiet is set.
Row readout_row(const CrossingInput& input, const std::array<uint16_t, transmit_lanes>& tx_payload,
                const RowFlags& flags, bool neighbor_quiet);

// READOUT RECORD

constexpr int record_bytes = 168;
constexpr int record_words = 42;

enum RecordError : uint16_t {
    error_run_low = 1u << 0,
    error_counter_not_set = 1u << 1,
    error_resync = 1u << 2,
    error_records_dropped = 1u << 3,
    error_delay_range = 1u << 4,
    error_commands_lost = 1u << 5,
};

struct RecordHeader {
    uint16_t crossing = 0;         // bits 0-11
    uint32_t orbit = 0;
    uint32_t accept_number = 0;
    uint32_t lane_mask = 0;        // LANE_ACTIVE at the accepted crossing
    uint16_t error_flags = 0;
};

// Error flags from the accepted crossing's row, the resync state when the L1A was read, whether a
// record was dropped since the previous one, and whether a fast-command word was dropped or the
// fast-command lane was inactive since the previous queued accept's command read.
uint16_t record_error_flags(const Row& accepted, bool resync_at_accept, bool dropped_before, bool commands_lost = false);

using Record = std::array<uint8_t, record_bytes>;

Record readout_record(const Row& before, const Row& accepted, const Row& after, const RecordHeader& header);

// Words as the event FIFO holds them, record byte 0 in bits 31:24 of word 0.
std::array<uint32_t, record_words> record_words_of(const Record& record);

}  // namespace l1mu
