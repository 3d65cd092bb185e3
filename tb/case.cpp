#include <algorithm>
#include <fstream>
#include <sstream>
#include <stdexcept>

#include "bench.hpp"

namespace bench {

namespace {

std::string trim(const std::string& text) {
    const auto first = text.find_first_not_of(" \t\r");
    if (first == std::string::npos) return "";
    const auto last = text.find_last_not_of(" \t\r");
    return text.substr(first, last - first + 1);
}

std::vector<std::string> split(const std::string& text) {
    std::istringstream stream(text);
    std::vector<std::string> fields;
    std::string field;
    while (stream >> field) fields.push_back(field);
    return fields;
}

}  // namespace

// CASE FILE

void Case::read(const std::string& path) {
    std::ifstream in(path);
    if (!in) throw std::runtime_error("cannot open case file " + path);

    auto slash = path.find_last_of('/');
    name = path.substr(slash == std::string::npos ? 0 : slash + 1);
    name = name.substr(0, name.find('.'));

    std::string line;
    int number = 0;
    while (std::getline(in, line)) {
        ++number;
        line = trim(line.substr(0, line.find('#')));
        if (line.empty()) continue;

        const auto equals = line.find('=');
        if (equals == std::string::npos)
            throw std::runtime_error(path + ":" + std::to_string(number) + ": expected key = value");
        const std::string key = trim(line.substr(0, equals));
        const std::string value = trim(line.substr(equals + 1));

        if (key != "event") {
            values_.emplace(key, value);
            continue;
        }

        const auto fields = split(value);
        if (fields.size() < 2)
            throw std::runtime_error(path + ":" + std::to_string(number) + ": event needs a time and an action");
        Event event;
        parse_time(fields[0], &event.orbits, &event.crossings);
        event.action = fields[1];
        event.arguments.assign(fields.begin() + 2, fields.end());
        event.line = number;
        events.push_back(event);
    }
}

void Case::override_value(const std::string& assignment) {
    const auto equals = assignment.find('=');
    if (equals == std::string::npos) throw std::runtime_error("override without '=': " + assignment);
    const std::string key = trim(assignment.substr(0, equals));
    values_.erase(key);
    values_.emplace(key, trim(assignment.substr(equals + 1)));
}

bool Case::has(const std::string& key) const {
    return values_.count(key) != 0 || (short_frames && values_.count("ci_" + key) != 0);
}

// In short-frame runs a key "ci_<key>" takes the place of "<key>".
std::string Case::text(const std::string& key, const std::string& fallback) const {
    if (short_frames) {
        auto found = values_.find("ci_" + key);
        if (found != values_.end()) return found->second;
    }
    auto found = values_.find(key);
    return found == values_.end() ? fallback : found->second;
}

double Case::real(const std::string& key, double fallback) const {
    const std::string value = text(key, "");
    if (value.empty()) return fallback;
    size_t used = 0;
    const double result = std::stod(value, &used);
    if (used != value.size()) throw std::runtime_error("key " + key + " is not a number: " + value);
    return result;
}

long Case::integer(const std::string& key, long fallback) const {
    const std::string value = text(key, "");
    if (value.empty()) return fallback;
    size_t used = 0;
    const long result = std::stol(value, &used, 0);
    if (used != value.size()) throw std::runtime_error("key " + key + " is not an integer: " + value);
    return result;
}

std::vector<double> Case::reals(const std::string& key) const {
    std::vector<double> result;
    for (const auto& field : split(text(key, ""))) result.push_back(std::stod(field));
    return result;
}

std::vector<std::string> Case::all(const std::string& key) const {
    std::vector<std::string> result;
    auto range = values_.equal_range(key);
    for (auto it = range.first; it != range.second; ++it) result.push_back(it->second);
    return result;
}

int64_t parse_time(const std::string& text, int* orbits, int* crossings) {
    *orbits = 0;
    *crossings = 0;
    std::string rest = text;
    const auto mark = rest.find('o');
    if (mark != std::string::npos) {
        *orbits = std::stoi(rest.substr(0, mark));
        rest = rest.substr(mark + 1);
        if (!rest.empty() && rest[0] == '+') rest = rest.substr(1);
    }
    if (!rest.empty()) {
        size_t used = 0;
        *crossings = std::stoi(rest, &used);
        if (used != rest.size()) throw std::runtime_error("bad event time " + text);
    }
    return 0;
}

// OBSERVED STATE

void WriteTrack::write(int64_t start, int64_t end, uint64_t value) {
    writes_.push_back({start, end, value});
}

// A written value may hold from its request to the done of the next write.
std::set<uint64_t> WriteTrack::possible(int64_t from, int64_t to) const {
    std::set<uint64_t> result;
    for (size_t i = 0; i < writes_.size(); ++i) {
        if (writes_[i].start > to) break;
        if (i + 1 < writes_.size() && writes_[i + 1].end < from) continue;
        result.insert(writes_[i].value);
    }
    return result;
}

void LevelTrack::change(int64_t time, uint64_t value) {
    if (!changes_.empty() && changes_.back().second == value) return;
    changes_.emplace_back(time, value);
}

// Nothing is known before the first change, so the power-up level is recorded at time zero.
std::set<uint64_t> LevelTrack::possible(int64_t from, int64_t to) const {
    std::set<uint64_t> result;
    auto after = std::upper_bound(changes_.begin(), changes_.end(), std::make_pair(from, UINT64_MAX));
    if (after != changes_.begin()) result.insert(std::prev(after)->second);
    for (; after != changes_.end() && after->first <= to; ++after) result.insert(after->second);
    return result;
}

}  // namespace bench
