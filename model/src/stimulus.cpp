#include "l1mu/stimulus.hpp"

#include <cstdio>
#include <istream>
#include <ostream>
#include <sstream>
#include <stdexcept>
#include <string>

namespace l1mu {

void write_stimulus(std::ostream& out, uint32_t crossing, const CrossingInput& input, const CrossingOutput& output)
{
    char field[8];
    out << "X " << crossing;
    for (uint16_t payload : input.rx_payload) {
        std::snprintf(field, sizeof field, " %03X", payload);
        out << field;
    }
    for (uint16_t payload : output.tx_payload) {
        std::snprintf(field, sizeof field, " %03X", payload);
        out << field;
    }
    out << '\n';
}

void write_truth(std::ostream& out, uint32_t crossing, const GeneratedTruth& truth)
{
    for (const Muon& muon : truth.muons) {
        char line[160];
        std::snprintf(line, sizeof line, "M %u %c %.3f %.3f", crossing, muon.charge > 0 ? '+' : '-', muon.pt,
                      muon.position);
        out << line;
        for (int pad : muon.pad) {
            if (pad == no_pad)
                out << " -";
            else
                out << ' ' << pad;
        }
        out << '\n';
    }
}

std::vector<StimulusCrossing> read_stimulus(std::istream& in)
{
    std::vector<StimulusCrossing> crossings;
    std::string line;
    int number = 0;

    while (std::getline(in, line)) {
        ++number;
        const auto fail = [&](const std::string& reason) {
            throw std::runtime_error("stimulus line " + std::to_string(number) + ": " + reason);
        };

        std::istringstream fields(line);
        std::string kind;
        if (!(fields >> kind) || kind[0] == '#' || kind == "M")
            continue;
        if (kind != "X")
            fail("unknown line kind " + kind);

        StimulusCrossing crossing;
        if (!(fields >> crossing.crossing))
            fail("missing crossing number");

        const auto payload = [&](uint16_t& value) {
            std::string text;
            if (!(fields >> text))
                fail("too few payloads");
            size_t used = 0;
            unsigned long parsed = 0;
            try {
                parsed = std::stoul(text, &used, 16);
            } catch (const std::exception&) {
                fail("bad payload " + text);
            }
            if (used != text.size() || parsed > 0x3FF)
                fail("bad payload " + text);
            value = static_cast<uint16_t>(parsed);
        };
        for (auto& value : crossing.input.rx_payload)
            payload(value);
        for (auto& value : crossing.tx_payload)
            payload(value);

        std::string extra;
        if (fields >> extra)
            fail("too many fields");
        crossings.push_back(crossing);
    }
    return crossings;
}

}  // namespace l1mu
