#include <fstream>
#include <iostream>
#include <map>
#include <set>
#include <sstream>
#include <stdexcept>
#include <string>
#include <vector>

#include "l1mu/efficiency.hpp"
#include "l1mu/model.hpp"
#include "l1mu/stimulus.hpp"

using namespace l1mu;

namespace {

const char* usage =
    "usage: l1mu_model tables [--out DIR] [--sparse] [--charge-windows]\n"
    "       l1mu_model generate [--crossings N] [--seed S] [--out FILE] [--orbit N] [--mask HEX] [--tables DIR]\n"
    "       l1mu_model efficiency [--crossings N] [--seed S] [--mask HEX] [--tables DIR]\n"
    "       l1mu_model replay --in FILE [--mask HEX] [--tables DIR]\n"
    "physics: --bending L --scattering L (five values, M1 to M5) --window-pt G --window-sigmas N\n"
    "         --consistency-sigmas N --consistency-pads N --disagreement reject|pair|m1|m2|lower-pt\n"
    "         --pt-per-code G --charge-windows\n"
    "events:  --pt-low G --pt-high G --muons-per-crossing M --occupancy P --efficiency E --position-margin N\n";

struct Options {
    std::map<std::string, std::string> values;
    std::set<std::string> flags;
    std::string command_line;

    bool has(const std::string& name) const { return values.count(name) || flags.count(name); }

    std::string text(const std::string& name, const std::string& fallback) const
    {
        const auto found = values.find(name);
        return found == values.end() ? fallback : found->second;
    }

    double number(const std::string& name, double fallback) const
    {
        if (!values.count(name))
            return fallback;
        size_t used = 0;
        const double value = std::stod(values.at(name), &used);
        if (used != values.at(name).size())
            throw std::invalid_argument("--" + name + " needs a number");
        return value;
    }

    uint64_t integer(const std::string& name, uint64_t fallback, int base = 10) const
    {
        if (!values.count(name))
            return fallback;
        size_t used = 0;
        const uint64_t value = std::stoull(values.at(name), &used, base);
        if (used != values.at(name).size())
            throw std::invalid_argument("--" + name + " needs an integer");
        return value;
    }

    std::array<double, 5> five(const std::string& name, const std::array<double, 5>& fallback) const
    {
        if (!values.count(name))
            return fallback;
        std::array<double, 5> result{};
        std::istringstream list(values.at(name));
        std::string item;
        int count = 0;
        while (std::getline(list, item, ',')) {
            if (count == 5)
                throw std::invalid_argument("--" + name + " takes five values");
            result[count++] = std::stod(item);
        }
        if (count != 5)
            throw std::invalid_argument("--" + name + " takes five values");
        return result;
    }
};

const std::set<std::string> flag_names = {"sparse", "no-truth", "charge-windows"};
const std::set<std::string> value_names = {
    "out", "crossings", "seed", "orbit", "first-crossing", "mask", "tables", "in", "bending", "scattering",
    "window-pt", "window-sigmas", "consistency-sigmas", "consistency-pads", "disagreement", "pt-per-code", "pt-low", "pt-high",
    "muons-per-crossing", "occupancy", "efficiency", "position-margin"};

const std::map<std::string, Disagreement> disagreement_names = {
    {"reject", Disagreement::reject}, {"pair", Disagreement::pair}, {"m1", Disagreement::m1},
    {"m2", Disagreement::m2}, {"lower-pt", Disagreement::lower_pt}};

std::string disagreement_name(Disagreement disagreement)
{
    for (const auto& entry : disagreement_names)
        if (entry.second == disagreement)
            return entry.first;
    return "unknown";
}

Options parse(int argc, char** argv)
{
    Options options;
    options.command_line = "l1mu_model";
    for (int k = 1; k < argc; ++k)
        options.command_line += std::string(" ") + argv[k];

    for (int k = 2; k < argc; ++k) {
        const std::string argument = argv[k];
        if (argument.rfind("--", 0) != 0)
            throw std::invalid_argument("unexpected argument " + argument);
        const std::string name = argument.substr(2);
        if (flag_names.count(name)) {
            options.flags.insert(name);
        } else if (value_names.count(name)) {
            if (k + 1 >= argc)
                throw std::invalid_argument(argument + " needs a value");
            options.values[name] = argv[++k];
        } else {
            throw std::invalid_argument("unknown option " + argument);
        }
    }
    return options;
}

GeneratorParameters generator_parameters(const Options& options)
{
    GeneratorParameters p;
    PhysicsParameters& physics = p.physics;
    physics.bending = options.five("bending", physics.bending);
    physics.scattering = options.five("scattering", physics.scattering);
    physics.window_pt = options.number("window-pt", physics.window_pt);
    physics.window_sigmas = options.number("window-sigmas", physics.window_sigmas);
    physics.consistency_sigmas = options.number("consistency-sigmas", physics.consistency_sigmas);
    physics.consistency_pads = options.number("consistency-pads", physics.consistency_pads);
    if (options.has("disagreement")) {
        const auto found = disagreement_names.find(options.text("disagreement", ""));
        if (found == disagreement_names.end())
            throw std::invalid_argument("--disagreement takes reject, pair, m1, m2 or lower-pt");
        physics.disagreement = found->second;
    }
    physics.pt_per_code = options.number("pt-per-code", physics.pt_per_code);

    p.pt_low = options.number("pt-low", p.pt_low);
    p.pt_high = options.number("pt-high", p.pt_high);
    p.muons_per_crossing = options.number("muons-per-crossing", p.muons_per_crossing);
    p.occupancy = options.number("occupancy", p.occupancy);
    p.position_margin = options.number("position-margin", p.position_margin);
    const double efficiency = options.number("efficiency", p.efficiency[0]);
    p.efficiency.fill(efficiency);

    if (!(p.pt_low > 0.0 && p.pt_high > p.pt_low) || physics.window_pt <= 0.0 || physics.pt_per_code <= 0.0)
        throw std::invalid_argument("pT limits, window pT and code scale must be positive and ordered");
    if (physics.bending[M1] == 0.0)
        throw std::invalid_argument("M1 bending must not be zero");
    return p;
}

Tables load_tables(const Options& options, const PhysicsParameters& physics)
{
    if (!options.has("tables"))
        return Tables::build(physics, options.has("charge-windows"));
    if (options.has("charge-windows"))
        throw std::invalid_argument("--charge-windows builds tables, loaded tables set it by SEARCH_CONTROL");

    Tables tables;
    for (const char* name : {"windows.txt", "momentum.txt"}) {
        const std::string path = options.text("tables", "") + "/" + name;
        std::ifstream in(path);
        if (!in)
            throw std::runtime_error("cannot read " + path);
        tables.apply_load_file(in);
    }
    return tables;
}

uint32_t lane_mask(const Options& options)
{
    const uint64_t mask = options.integer("mask", all_lanes, 16);
    if (mask > all_lanes)
        throw std::invalid_argument("--mask has 30 bits");
    return static_cast<uint32_t>(mask);
}

void write_parameters(std::ostream& out, const GeneratorParameters& p, const Tables& tables)
{
    const auto list = [](const std::array<double, 5>& values) {
        std::ostringstream text;
        for (int s = 0; s < 5; ++s)
            text << (s ? "," : "") << values[s];
        return text.str();
    };
    out << "# bending " << list(p.physics.bending) << " scattering " << list(p.physics.scattering) << " window-pt "
        << p.physics.window_pt << " window-sigmas " << p.physics.window_sigmas << " consistency-sigmas "
        << p.physics.consistency_sigmas << " consistency-pads " << p.physics.consistency_pads << " disagreement "
        << disagreement_name(p.physics.disagreement) << " pt-per-code " << p.physics.pt_per_code
        << (tables.charge_windows ? " charge-windows" : "") << '\n';
}

// COMMANDS

int run_tables(const Options& options)
{
    const GeneratorParameters p = generator_parameters(options);
    const Tables tables = Tables::build(p.physics, options.has("charge-windows"));
    const std::string directory = options.text("out", ".");

    std::ofstream windows(directory + "/windows.txt");
    std::ofstream momentum(directory + "/momentum.txt");
    if (!windows || !momentum)
        throw std::runtime_error("cannot write into " + directory);

    for (std::ostream* out : {static_cast<std::ostream*>(&windows), static_cast<std::ostream*>(&momentum)}) {
        *out << "# generated by " << options.command_line << '\n';
        write_parameters(*out, p, tables);
    }
    tables.write_window_load_file(windows);
    tables.write_momentum_load_file(momentum, options.has("sparse"));

    if (!windows.flush() || !momentum.flush())
        throw std::runtime_error("write failed in " + directory);
    return 0;
}

int run_generate(const Options& options)
{
    const GeneratorParameters p = generator_parameters(options);
    const Tables tables = load_tables(options, p.physics);
    const uint32_t mask = lane_mask(options);
    const uint64_t crossings = options.integer("crossings", 16);
    const uint64_t orbit = options.integer("orbit", 3564);
    const uint64_t first = options.integer("first-crossing", 0);
    if (orbit == 0 || first >= orbit)
        throw std::invalid_argument("--first-crossing must lie inside the orbit");

    std::ofstream file;
    if (options.has("out")) {
        file.open(options.text("out", ""));
        if (!file)
            throw std::runtime_error("cannot write " + options.text("out", ""));
    }
    std::ostream& out = options.has("out") ? file : std::cout;

    out << "# generated by " << options.command_line << '\n';
    write_parameters(out, p, tables);
    out << "# pt-low " << p.pt_low << " pt-high " << p.pt_high << " muons-per-crossing " << p.muons_per_crossing
        << " occupancy " << p.occupancy << " efficiency " << p.efficiency[0] << " mask "
        << std::hex << mask << std::dec << '\n';

    EventGenerator generator(p, options.integer("seed", 1));
    GeneratedTruth truth;
    for (uint64_t n = 0; n < crossings; ++n) {
        const uint32_t crossing = static_cast<uint32_t>((first + n) % orbit);
        const CrossingInput input = generator.next(crossing, &truth);
        if (!options.has("no-truth"))
            write_truth(out, crossing, truth);
        write_stimulus(out, crossing, input, process(tables, input, mask));
    }

    if (!out.flush())
        throw std::runtime_error("write failed");
    return 0;
}

int run_efficiency(const Options& options)
{
    const GeneratorParameters p = generator_parameters(options);
    const Tables tables = load_tables(options, p.physics);
    const EfficiencyReport report =
        measure_efficiency(p, tables, options.integer("seed", 1), options.integer("crossings", 200000), lane_mask(options));

    std::cout << options.command_line << '\n';
    write_parameters(std::cout, p, tables);
    report.print(std::cout);
    return 0;
}

int run_replay(const Options& options)
{
    const GeneratorParameters p = generator_parameters(options);
    const Tables tables = load_tables(options, p.physics);
    const uint32_t mask = lane_mask(options);

    std::ifstream in(options.text("in", ""));
    if (!in)
        throw std::runtime_error("cannot read --in " + options.text("in", ""));
    const auto crossings = read_stimulus(in);
    if (crossings.empty())
        throw std::runtime_error("no X lines in " + options.text("in", ""));

    uint64_t mismatches = 0;
    for (const StimulusCrossing& crossing : crossings) {
        const CrossingOutput output = process(tables, crossing.input, mask);
        for (int lane = 0; lane < transmit_lanes; ++lane)
            if (output.tx_payload[lane] != crossing.tx_payload[lane]) {
                if (mismatches < 20)
                    std::cout << "crossing " << crossing.crossing << " tx " << lane << " expected " << std::hex
                              << crossing.tx_payload[lane] << " model " << output.tx_payload[lane] << std::dec << '\n';
                ++mismatches;
            }
    }
    std::cout << crossings.size() << " crossings, " << mismatches << " mismatching payloads\n";
    return mismatches ? 1 : 0;
}

}  // namespace

int main(int argc, char** argv)
{
    if (argc < 2) {
        std::cerr << usage;
        return 2;
    }

    try {
        const Options options = parse(argc, argv);
        const std::string command = argv[1];
        if (command == "tables")
            return run_tables(options);
        if (command == "generate")
            return run_generate(options);
        if (command == "efficiency")
            return run_efficiency(options);
        if (command == "replay")
            return run_replay(options);
        std::cerr << "unknown command " << command << '\n' << usage;
        return 2;
    } catch (const std::exception& error) {
        std::cerr << "l1mu_model: " << error.what() << '\n';
        return 2;
    }
}
