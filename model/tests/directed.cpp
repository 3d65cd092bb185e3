#include "directed.hpp"

#include <fstream>
#include <sstream>
#include <stdexcept>

#include "l1mu/model.hpp"

using namespace l1mu;

namespace {

int station_of(const std::string& name)
{
    static const std::vector<std::string> names = {"M1", "M2", "M3", "M4", "M5"};
    for (int s = 0; s < station_count; ++s)
        if (names[s] == name)
            return s;
    throw std::runtime_error("unknown station " + name);
}

uint64_t hex(const std::string& text)
{
    size_t used = 0;
    const uint64_t value = std::stoull(text, &used, 16);
    if (used != text.size())
        throw std::runtime_error("bad hexadecimal " + text);
    return value;
}

int decimal(const std::string& text)
{
    size_t used = 0;
    const int value = std::stoi(text, &used, 10);
    if (used != text.size())
        throw std::runtime_error("bad number " + text);
    return value;
}

struct Case {
    std::string name;
    Tables tables = Tables::build(PhysicsParameters());
    std::array<PadVector, 3> world{};
    std::vector<std::pair<int, uint16_t>> raw_payloads;
    uint16_t fast_command = 0;
    uint32_t mask = all_lanes;
    std::vector<std::vector<std::string>> expectations;
};

// Fires a pad given in our own numbering, in whichever quadrant holds it.
void fire(Case& c, int station, int pad)
{
    const int pads = station_pads[station];
    if (pad < -pads || pad >= 2 * pads)
        throw std::runtime_error("pad outside the three quadrants");
    const int quadrant = (pad + pads) / pads;
    set_own_pad(c.world[quadrant], station, pad - (quadrant - 1) * pads);
}

void set_window(Case& c, const std::vector<std::string>& words)
{
    WindowEntry entry;
    if ((words.size() - 2) % 3 != 0)
        throw std::runtime_error("window needs station start width triples");
    for (size_t k = 2; k < words.size(); k += 3) {
        const int s = station_of(words[k]);
        entry.start[s] = decimal(words[k + 1]);
        entry.width[s] = decimal(words[k + 2]);
    }

    const uint64_t bits = entry.encode();
    if (words[1] == "all")
        c.tables.window.fill(bits);
    else
        c.tables.window.at(decimal(words[1])) = bits;
}

// Alternate starts of set 1 go into entries already written by window statements.
void set_alternate(Case& c, const std::vector<std::string>& words)
{
    if (words.size() != 4)
        throw std::runtime_error("alternate needs seed, M1 start and M2 start");
    for (int seed = 0; seed < seed_count; ++seed) {
        if (words[1] != "all" && decimal(words[1]) != seed)
            continue;
        WindowEntry entry = WindowEntry::decode(c.tables.window[seed]);
        entry.m1_start_alternate = decimal(words[2]);
        entry.m2_start_alternate = decimal(words[3]);
        c.tables.window[seed] = entry.encode();
    }
}

void set_momentum(Case& c, const std::vector<std::string>& words)
{
    const bool with_set = words.size() == 7 && words[5] == "set";
    if (words.size() != 5 && !with_set)
        throw std::runtime_error("momentum needs seed, M1 index, M2 index, data and an optional set");
    const uint16_t data = static_cast<uint16_t>(hex(words[4]));
    const int window_set = with_set ? decimal(words[6]) : 0;
    if (window_set != 0 && window_set != 1)
        throw std::runtime_error("window set is 0 or 1");

    for (int seed = 0; seed < seed_count; ++seed) {
        if (words[1] != "all" && decimal(words[1]) != seed)
            continue;
        for (int a = 0; a < 32; ++a) {
            if (words[2] != "*" && decimal(words[2]) != a)
                continue;
            for (int b = 0; b < 16; ++b)
                if (words[3] == "*" || decimal(words[3]) == b)
                    c.tables.momentum[seed / seeds_per_slice][momentum_address(window_set, seed % seeds_per_slice, a, b)] =
                        data;
        }
    }
}

std::string check_case(const Case& c)
{
    CrossingInput input = pack_input(c.world[0], c.world[1], c.world[2], c.fast_command);
    for (const auto& raw : c.raw_payloads)
        input.rx_payload.at(raw.first) = raw.second;
    const CrossingOutput output = process(c.tables, input, c.mask);
    const ExtendedPads pads = extend(unpack_front_end(input, c.mask), unpack_upper_border(input, c.mask),
                                     unpack_lower_border(input, c.mask));

    std::ostringstream report;
    for (const auto& e : c.expectations) {
        const std::string& kind = e.at(1);
        uint64_t actual = 0;
        uint64_t expected = 0;

        if (kind == "candidate" && e.size() == 4) {
            actual = output.candidate.at(decimal(e[2]));
            expected = hex(e[3]);
        } else if (kind == "record" && e.size() == 4) {
            actual = output.records.at(decimal(e[2]));
            expected = hex(e[3]);
        } else if (kind == "tx" && e.size() == 4) {
            actual = output.tx_payload.at(decimal(e[2]));
            expected = hex(e[3]);
        } else if (kind == "rx" && e.size() == 4) {
            actual = input.rx_payload.at(decimal(e[2]));
            expected = hex(e[3]);
        } else if (kind == "kept" && e.size() == 5) {
            const uint64_t record = output.records.at(decimal(e[2]));
            actual = record ? (static_cast<uint64_t>(record_m1_pad(record) + 100) << 8) | (record_m2_pad(record) + 100) : 0;
            expected = (static_cast<uint64_t>(decimal(e[3]) + 100) << 8) | (decimal(e[4]) + 100);
        } else if (kind == "set" && e.size() == 4) {
            // No winning set reads as f.
            const int winning = search_seed_detail(c.tables, pads, decimal(e[2])).winning_set;
            actual = winning < 0 ? 0xF : static_cast<uint64_t>(winning);
            expected = e[3] == "none" ? 0xF : static_cast<uint64_t>(decimal(e[3]));
        } else if (kind == "address" && e.size() == 4) {
            actual = search_seed_detail(c.tables, pads, decimal(e[2])).momentum_address;
            expected = hex(e[3]);
        } else {
            throw std::runtime_error("unknown expectation " + kind);
        }

        if (actual != expected) {
            report << c.name << ": expect";
            for (size_t k = 1; k < e.size(); ++k)
                report << ' ' << e[k];
            report << ", model gives " << std::hex << actual << std::dec << '\n';
        }
    }
    return report.str();
}

}  // namespace

std::vector<std::string> run_case_file(const std::string& path)
{
    std::vector<std::string> failures;
    std::ifstream in(path);
    if (!in)
        return {"cannot read " + path};

    std::vector<Case> cases;
    std::string line;
    int number = 0;
    try {
        while (std::getline(in, line)) {
            ++number;
            const auto comment = line.find('#');
            if (comment != std::string::npos)
                line.erase(comment);

            std::istringstream stream(line);
            std::vector<std::string> words;
            for (std::string word; stream >> word;)
                words.push_back(word);
            if (words.empty())
                continue;

            if (words[0] == "case") {
                cases.emplace_back();
                cases.back().name = words.size() > 1 ? words[1] : "unnamed";
                continue;
            }
            if (cases.empty())
                throw std::runtime_error("statement before the first case line");
            Case& c = cases.back();

            if (words[0] == "tables" && words.size() == 2 && words[1] == "empty")
                c.tables = Tables();
            else if (words[0] == "tables" && words.size() == 2 && words[1] == "standard")
                c.tables = Tables::build(PhysicsParameters());
            else if (words[0] == "tables" && words.size() == 2 && words[1] == "charge_windows")
                c.tables = Tables::build(PhysicsParameters(), true);
            else if (words[0] == "window" && words.size() >= 2)
                set_window(c, words);
            else if (words[0] == "alternate")
                set_alternate(c, words);
            else if (words[0] == "charge_windows" && words.size() == 2 && (words[1] == "on" || words[1] == "off"))
                c.tables.charge_windows = words[1] == "on";
            else if (words[0] == "momentum")
                set_momentum(c, words);
            else if (words[0] == "fire" && words.size() >= 3)
                for (size_t k = 2; k < words.size(); ++k)
                    fire(c, station_of(words[1]), decimal(words[k]));
            else if (words[0] == "rx" && words.size() == 3)
                c.raw_payloads.emplace_back(decimal(words[1]), static_cast<uint16_t>(hex(words[2])));
            else if (words[0] == "command" && words.size() == 2)
                c.fast_command = static_cast<uint16_t>(hex(words[1]));
            else if (words[0] == "mask" && words.size() == 2)
                c.mask = static_cast<uint32_t>(hex(words[1]));
            else if (words[0] == "expect" && words.size() >= 2)
                c.expectations.push_back(words);
            else
                throw std::runtime_error("unknown statement " + words[0]);
        }

        if (cases.empty())
            throw std::runtime_error("no case in file");
        for (const Case& c : cases) {
            if (c.expectations.empty())
                throw std::runtime_error("case " + c.name + " expects nothing");
            const std::string report = check_case(c);
            if (!report.empty())
                failures.push_back(report);
        }
    } catch (const std::exception& error) {
        failures.push_back(path + " line " + std::to_string(number) + ": " + error.what());
    }
    return failures;
}
