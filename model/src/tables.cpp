#include "l1mu/model.hpp"

#include <algorithm>
#include <cmath>
#include <iomanip>
#include <istream>
#include <ostream>
#include <sstream>
#include <stdexcept>
#include <string>

namespace l1mu {

// WINDOW ENTRY

namespace {

struct Field {
    int offset;
    int bits;
    bool is_signed;
};

// Start and width fields per station, M3 unused.
constexpr std::array<Field, 5> start_field = {{{0, 6, true}, {11, 5, true}, {0, 0, true}, {21, 4, true}, {29, 3, true}}};
constexpr std::array<Field, 5> width_field = {{{6, 5, false}, {16, 5, false}, {0, 0, false}, {25, 4, false}, {32, 3, false}}};
constexpr Field m1_alternate_field = {35, 6, true};
constexpr Field m2_alternate_field = {41, 5, true};

uint64_t put(uint64_t bits, const Field& field, int value)
{
    const int low = field.is_signed ? -(1 << (field.bits - 1)) : 0;
    const int high = field.is_signed ? (1 << (field.bits - 1)) - 1 : (1 << field.bits) - 1;
    if (value < low || value > high)
        throw std::invalid_argument("window field value " + std::to_string(value) + " out of range");

    const uint64_t mask = (1ull << field.bits) - 1;
    return bits | ((static_cast<uint64_t>(value) & mask) << field.offset);
}

int get(uint64_t bits, const Field& field)
{
    const uint64_t mask = (1ull << field.bits) - 1;
    int value = static_cast<int>((bits >> field.offset) & mask);
    if (field.is_signed && (value >> (field.bits - 1)))
        value -= 1 << field.bits;
    return value;
}

const std::array<int, 4> searched = {M1, M2, M4, M5};

}  // namespace

uint64_t WindowEntry::encode() const
{
    uint64_t bits = 0;
    for (int s : searched) {
        bits = put(bits, start_field[s], start[s]);
        bits = put(bits, width_field[s], width[s]);
    }
    bits = put(bits, m1_alternate_field, m1_start_alternate);
    bits = put(bits, m2_alternate_field, m2_start_alternate);
    return bits;
}

WindowEntry WindowEntry::decode(uint64_t bits)
{
    WindowEntry entry;
    for (int s : searched) {
        entry.start[s] = get(bits, start_field[s]);
        entry.width[s] = get(bits, width_field[s]);
    }
    entry.m1_start_alternate = get(bits, m1_alternate_field);
    entry.m2_start_alternate = get(bits, m2_alternate_field);
    return entry;
}

int WindowEntry::effective_width(int station_index) const
{
    return std::min(width[station_index], maximum_width[station_index]);
}

bool WindowEntry::enabled() const
{
    for (int s : searched)
        if (width[s] == 0)
            return false;
    return true;
}

// MOMENTUM WORDS

uint32_t momentum_address(int window_set, int seed_in_slice, int m1_index, int m2_index)
{
    return (static_cast<uint32_t>(window_set & 1) << 12) | (static_cast<uint32_t>(seed_in_slice & 7) << 9) |
           (static_cast<uint32_t>(m1_index & 31) << 4) | static_cast<uint32_t>(m2_index & 15);
}

uint16_t momentum_data(int pt_code, int charge)
{
    return static_cast<uint16_t>((pt_code & 0xFF) | ((charge & 1) << 8));
}

int pt_code(double pt, const PhysicsParameters& physics)
{
    const double scaled = pt / physics.pt_per_code + 0.5;
    if (!(scaled < 255.0))
        return 255;
    return std::max(1, static_cast<int>(std::floor(scaled)));
}

double pt_of_code(int code, const PhysicsParameters& physics)
{
    return code * physics.pt_per_code;
}

// TABLE BUILD

Tables::Tables()
{
    for (auto& slice : momentum)
        slice.assign(momentum_words, 0);
}

bool Tables::operator==(const Tables& other) const
{
    return window == other.window && momentum == other.momentum && charge_windows == other.charge_windows;
}

void fit_window(int station, int seed, int& first, int& last)
{
    // Trim the side farther from the seed centre, the upper one on a tie.
    const double centre = (seed + 0.5) * station_pads[station] / 64.0;
    while (last - first + 1 > maximum_width[station]) {
        if (centre - first > last + 1 - centre)
            ++first;
        else
            --last;
    }

    first = std::max(first, -lower_border_pads[station]);
    last = std::min(last, station_pads[station] + upper_border_pads[station] - 1);
}

namespace {

// Pads reached from M3 pad i by tracks at or above the window pT, trimmed and clipped.
void station_window(const PhysicsParameters& physics, int station, int seed, int& start, int& width)
{
    const double scale = station_pads[station] / 64.0;
    const double curvature = 1.0 / physics.window_pt;
    const double reach = std::fabs(physics.bending[station]) * curvature +
                         physics.window_sigmas * physics.scattering[station] * curvature;

    int first = static_cast<int>(std::floor(seed * scale - reach));
    int last = static_cast<int>(std::ceil((seed + 1) * scale + reach)) - 1;

    fit_window(station, seed, first, last);

    start = first - projection(station, seed);
    width = std::max(0, last - first + 1);
}

// Pads reached by one charge only, bending to one side and scattering to both.
void charge_window(const PhysicsParameters& physics, int station, int seed, int charge, int& first, int& last)
{
    const double scale = station_pads[station] / 64.0;
    const double curvature = 1.0 / physics.window_pt;
    const double bend = charge * physics.bending[station] * curvature;
    const double margin = physics.window_sigmas * physics.scattering[station] * curvature;

    first = static_cast<int>(std::floor(seed * scale + std::min(0.0, bend) - margin));
    last = static_cast<int>(std::ceil((seed + 1) * scale + std::max(0.0, bend) + margin)) - 1;
    fit_window(station, seed, first, last);
}

// Both sets share the larger width, so the narrower window grows towards the other charge's side.
void charge_window_pair(const PhysicsParameters& physics, int station, int seed, int& start, int& alternate, int& width)
{
    std::array<int, 2> first{}, last{};
    for (int q = 0; q < 2; ++q)
        charge_window(physics, station, seed, q == 0 ? -1 : 1, first[q], last[q]);

    width = std::max(last[0] - first[0], last[1] - first[1]) + 1;
    const int lowest = -lower_border_pads[station];
    const int highest = station_pads[station] + upper_border_pads[station] - 1;
    const bool negative_below = physics.bending[station] >= 0.0;

    for (int q = 0; q < 2; ++q) {
        const int missing = width - (last[q] - first[q] + 1);
        const bool grow_upward = (q == 0) == negative_below;
        if (grow_upward)
            first[q] = std::min(first[q], highest - width + 1);
        else
            first[q] = std::max(first[q] - missing, lowest);
    }

    start = first[0] - projection(station, seed);
    alternate = first[1] - projection(station, seed);
}

// Combined curvature q/pT from the M1 and M2 offsets, weighted by pad size and scattering.
double estimate_curvature(const PhysicsParameters& physics, int m1_offset, int m2_offset)
{
    const double quantization = 1.0 / 6.0;
    const double b1 = physics.bending[M1];
    const double b2 = physics.bending[M2];

    double curvature = 0.0;
    for (int iteration = 0; iteration < 4; ++iteration) {
        const double s1 = physics.scattering[M1] * curvature;
        const double s2 = physics.scattering[M2] * curvature;
        const double w1 = 1.0 / (quantization + s1 * s1);
        const double w2 = 1.0 / (quantization + s2 * s2);
        curvature = (b1 * m1_offset * w1 + b2 * m2_offset * w2) / (b1 * b1 * w1 + b2 * b2 * w2);
    }
    return curvature;
}

uint16_t momentum_word(const PhysicsParameters& physics, double curvature)
{
    const double magnitude = std::fabs(curvature);
    const int code = magnitude > 0.0 ? pt_code(1.0 / magnitude, physics) : 255;
    return momentum_data(code, curvature > 0.0 ? 1 : 0);
}

uint16_t momentum_entry(const PhysicsParameters& physics, int m1_offset, int m2_offset)
{
    const double curvature = estimate_curvature(physics, m1_offset, m2_offset);

    // M2 must follow M1 within the rounding allowance plus the scattering at this pT.
    const double ratio = physics.bending[M2] / physics.bending[M1];
    const double residual = m2_offset - ratio * m1_offset;
    const double spread = std::sqrt(physics.scattering[M2] * physics.scattering[M2] +
                                    ratio * ratio * physics.scattering[M1] * physics.scattering[M1]);
    const double tolerance = physics.consistency_pads + physics.consistency_sigmas * std::fabs(curvature) * spread;
    if (std::fabs(residual) <= tolerance)
        return momentum_word(physics, curvature);

    // DISAGREEING PAIR
    const double m1_curvature = m1_offset / physics.bending[M1];
    const double m2_curvature = m2_offset / physics.bending[M2];
    switch (physics.disagreement) {
    case Disagreement::reject:
        return 0;
    case Disagreement::pair:
        return momentum_word(physics, curvature);
    case Disagreement::m1:
        return momentum_word(physics, m1_curvature);
    case Disagreement::m2:
        return momentum_word(physics, m2_curvature);
    case Disagreement::lower_pt:
        // A wrong hit displaces the true one only when it lies nearer the projection, so the
        // station that bends more is the likelier to hold the muon's own hit.
        return momentum_word(physics, std::fabs(m2_curvature) > std::fabs(m1_curvature) ? m2_curvature
                                                                                          : m1_curvature);
    }
    return 0;
}

}  // namespace

Tables Tables::build(const PhysicsParameters& physics, bool charge_windows)
{
    Tables tables;
    tables.charge_windows = charge_windows;

    for (int seed = 0; seed < seed_count; ++seed) {
        WindowEntry entry;
        for (int s : searched)
            station_window(physics, s, seed, entry.start[s], entry.width[s]);
        if (charge_windows) {
            charge_window_pair(physics, M1, seed, entry.start[M1], entry.m1_start_alternate, entry.width[M1]);
            charge_window_pair(physics, M2, seed, entry.start[M2], entry.m2_start_alternate, entry.width[M2]);
        }
        tables.window[seed] = entry.encode();
    }

    tables.fill_momentum(physics);
    return tables;
}

void Tables::fill_momentum(const PhysicsParameters& physics)
{
    for (auto& slice : momentum)
        slice.assign(momentum_words, 0);

    // One half of the momentum table per window set
    const int sets = charge_windows ? 2 : 1;
    for (int seed = 0; seed < seed_count; ++seed) {
        const WindowEntry entry = WindowEntry::decode(window[seed]);
        auto& slice = momentum[seed / seeds_per_slice];
        const std::array<int, 2> m1_start = {entry.start[M1], entry.m1_start_alternate};
        const std::array<int, 2> m2_start = {entry.start[M2], entry.m2_start_alternate};

        for (int q = 0; q < sets; ++q)
            for (int a = 0; a < entry.effective_width(M1); ++a)
                for (int b = 0; b < entry.effective_width(M2); ++b)
                    slice[momentum_address(q, seed % seeds_per_slice, a, b)] =
                        momentum_entry(physics, m1_start[q] + a, m2_start[q] + b);
    }
}

// LOAD FILE

namespace {

void write_line(std::ostream& out, uint32_t address, uint32_t data)
{
    out << "W " << std::hex << std::uppercase << std::setfill('0') << std::setw(6) << address << ' '
        << std::setw(8) << data << std::dec << std::nouppercase << std::setfill(' ') << '\n';
}

bool parse_hex(const std::string& text, uint64_t& value)
{
    std::string digits = text;
    if (digits.size() > 2 && digits[0] == '0' && (digits[1] == 'x' || digits[1] == 'X'))
        digits = digits.substr(2);
    if (digits.empty() || digits.size() > 8)
        return false;

    value = 0;
    for (char c : digits) {
        int nibble;
        if (c >= '0' && c <= '9')
            nibble = c - '0';
        else if (c >= 'a' && c <= 'f')
            nibble = c - 'a' + 10;
        else if (c >= 'A' && c <= 'F')
            nibble = c - 'A' + 10;
        else
            return false;
        value = (value << 4) | static_cast<uint64_t>(nibble);
    }
    return true;
}

}  // namespace

void Tables::write_window_load_file(std::ostream& out) const
{
    out << "# WINDOW_LOW then WINDOW_HIGH for each seed\n";
    for (int seed = 0; seed < seed_count; ++seed) {
        write_line(out, window_low_address + 2 * seed, static_cast<uint32_t>(window[seed] & 0xFFFFFFFFu));
        write_line(out, window_high_address + 2 * seed, static_cast<uint32_t>(window[seed] >> 32));
    }
    out << "# SEARCH_CONTROL\n";
    write_line(out, search_control_address, charge_windows ? search_control_charge_windows : 0u);
}

void Tables::write_momentum_load_file(std::ostream& out, bool sparse) const
{
    out << "# MOMENTUM words of slices 0 to 7" << (sparse ? ", zero words left out" : "") << '\n';
    for (int slice = 0; slice < slice_count; ++slice)
        for (int address = 0; address < momentum_words; ++address) {
            const uint16_t data = momentum[slice][address];
            if (sparse && data == 0)
                continue;
            write_line(out, momentum_base_address + momentum_slice_stride * slice + address, data);
        }
}

void Tables::write_load_file(std::ostream& out, bool sparse) const
{
    write_window_load_file(out);
    write_momentum_load_file(out, sparse);
}

void Tables::apply_load_file(std::istream& in)
{
    std::array<uint32_t, seed_count> low_register;
    for (int seed = 0; seed < seed_count; ++seed)
        low_register[seed] = static_cast<uint32_t>(window[seed] & 0xFFFFFFFFu);

    std::string line;
    int number = 0;
    while (std::getline(in, line)) {
        ++number;
        const auto fail = [&](const std::string& reason) {
            throw std::runtime_error("load file line " + std::to_string(number) + ": " + reason);
        };

        const auto comment = line.find('#');
        if (comment != std::string::npos)
            line.erase(comment);

        std::istringstream fields(line);
        std::string command, address_text, data_text, extra;
        if (!(fields >> command))
            continue;
        if (command != "W" || !(fields >> address_text >> data_text) || (fields >> extra))
            fail("expected W <address> <data>");

        uint64_t address, data;
        if (!parse_hex(address_text, address) || !parse_hex(data_text, data))
            fail("bad hexadecimal number");

        const uint64_t window_end = window_low_address + 2 * seed_count;
        const uint64_t momentum_end = momentum_base_address + momentum_slice_stride * slice_count;

        if (address >= window_low_address && address < window_end) {
            const int seed = static_cast<int>((address - window_low_address) / 2);
            if ((address - window_low_address) % 2 == 0) {
                low_register[seed] = static_cast<uint32_t>(data);
            } else {
                if (data >> (window_entry_bits - 32))
                    fail("WINDOW_HIGH data wider than 14 bits");
                window[seed] = (data << 32) | low_register[seed];
            }
        } else if (address == search_control_address) {
            if (data & ~uint64_t{search_control_charge_windows})
                fail("SEARCH_CONTROL data beyond bit 0");
            charge_windows = data & search_control_charge_windows;
        } else if (address >= momentum_base_address && address < momentum_end) {
            if (data >> 9)
                fail("MOMENTUM data wider than 9 bits");
            const uint64_t offset = address - momentum_base_address;
            momentum[offset / momentum_slice_stride][offset % momentum_slice_stride] = static_cast<uint16_t>(data);
        } else {
            fail("address is not a table register");
        }
    }
}

Tables Tables::read_load_file(std::istream& in)
{
    Tables tables;
    tables.apply_load_file(in);
    return tables;
}

}  // namespace l1mu
