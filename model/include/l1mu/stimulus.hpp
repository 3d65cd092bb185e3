#pragma once

#include <array>
#include <cstdint>
#include <iosfwd>
#include <vector>

#include "l1mu/model.hpp"

namespace l1mu {

// One X line: crossing number, 30 receive payloads, 9 expected transmit payloads.
struct StimulusCrossing {
    uint32_t crossing = 0;
    CrossingInput input;
    std::array<uint16_t, transmit_lanes> tx_payload{};
};

void write_stimulus(std::ostream& out, uint32_t crossing, const CrossingInput& input, const CrossingOutput& output);
void write_truth(std::ostream& out, uint32_t crossing, const GeneratedTruth& truth);

// Skips comments and M lines; throws std::runtime_error with the line number on anything else malformed.
std::vector<StimulusCrossing> read_stimulus(std::istream& in);

}  // namespace l1mu
