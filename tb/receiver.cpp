#include <algorithm>
#include <cmath>

#include "bench.hpp"

namespace bench {

void Receiver::change(int64_t time, uint32_t pins) {
    for (int lane = 0; lane < transmit_lanes; ++lane) {
        const int level = (pins >> lane) & 1;
        if (level != static_cast<int>((pins_ >> lane) & 1)) transitions_[lane].emplace_back(time, level);
    }
    pins_ = pins;
}

// Bits are sampled in the middle of each unit interval of the crossing-clock grid, after the
// transmit phase has been measured from the transitions, so words are placed by time rather
// than by counting bits.
void Receiver::decode(const Stimulus& stimulus, const std::vector<std::pair<int64_t, int64_t>>& spans) {
    words.assign(transmit_lanes, {});
    boundary.assign(transmit_lanes, -1);
    phase.assign(transmit_lanes, 0.0);
    frame_errors.assign(transmit_lanes, 0);
    if (spans.empty()) return;

    const int first = std::max(0, stimulus.crossing_at(spans.front().first));
    const int last = std::min(stimulus.edges() - 2, stimulus.crossing_at(spans.back().second));
    if (last <= first) return;
    auto inside = [&](int64_t time) {
        for (const auto& span : spans)
            if (time >= span.first && time <= span.second) return true;
        return false;
    };

    for (int lane = 0; lane < transmit_lanes; ++lane) {
        const auto& changes = transitions_[lane];

        // Transmit phase
        constexpr int bins = 48;
        std::vector<int> histogram(bins, 0);
        std::vector<double> fractions;
        for (const auto& change : changes) {
            if (!inside(change.first)) continue;
            const int crossing = stimulus.crossing_at(change.first);
            if (crossing < 0 || crossing + 1 >= stimulus.edges()) continue;
            const double interval = stimulus.period(crossing) / 12.0;
            double position = (change.first - stimulus.edge(crossing)) / interval;
            double fraction = position - std::floor(position);
            fractions.push_back(fraction);
            histogram[std::min(bins - 1, static_cast<int>(fraction * bins))]++;
        }
        if (fractions.empty()) continue;
        const int peak = static_cast<int>(std::max_element(histogram.begin(), histogram.end()) - histogram.begin());
        const double centre = (peak + 0.5) / bins;
        double sum = 0.0;
        int count = 0;
        for (double fraction : fractions) {
            double distance = fraction - centre;
            distance -= std::round(distance);
            if (std::fabs(distance) < 0.25) {
                sum += distance;
                ++count;
            }
        }
        double bit_phase = centre + sum / count;
        bit_phase -= std::floor(bit_phase);
        phase[lane] = bit_phase;

        // Sampling
        const int64_t bit_count = 12LL * (last - first);
        std::vector<uint8_t> bits(bit_count);
        std::vector<int64_t> ends(bit_count);
        size_t next = 0;
        int level = 0;
        for (int crossing = first; crossing < last; ++crossing) {
            const double interval = stimulus.period(crossing) / 12.0;
            for (int unit = 0; unit < 12; ++unit) {
                const double sample = stimulus.edge(crossing) + (unit + bit_phase + 0.5) * interval;
                while (next < changes.size() && changes[next].first <= sample) level = changes[next++].second;
                const int64_t at = 12LL * (crossing - first) + unit;
                bits[at] = static_cast<uint8_t>(level);
                ends[at] = std::llround(stimulus.edge(crossing) + (unit + bit_phase + 1.0) * interval);
            }
        }

        // Word boundary
        auto word_at = [&](int64_t start) {
            uint16_t word = 0;
            for (int bit = 0; bit < 12; ++bit) word |= static_cast<uint16_t>(bits[start + bit] << bit);
            return word;
        };
        long best_errors = -1;
        long best_even = 0;
        for (int offset = 0; offset < 12; ++offset) {
            long errors = 0;
            long even = 0;
            int previous_frame = -1;
            for (int64_t start = offset; start + 12 <= bit_count; start += 12) {
                if (!inside(ends[start + 11])) {
                    previous_frame = -1;
                    continue;
                }
                const uint16_t word = word_at(start);
                const int frame = (word >> 10) & 1;
                if (previous_frame == frame) ++errors;
                previous_frame = frame;
                if (!(__builtin_popcount(word) & 1)) ++even;
            }
            if (best_errors < 0 || errors < best_errors || (errors == best_errors && even < best_even)) {
                best_errors = errors;
                best_even = even;
                boundary[lane] = offset;
            }
        }
        frame_errors[lane] = best_errors;

        const int offset = boundary[lane];
        for (int64_t start = offset; start + 12 <= bit_count; start += 12) {
            OutputWord word;
            word.word = word_at(start);
            word.end = ends[start + 11];
            word.index = (12LL * first + start) / 12;
            words[lane].push_back(word);
        }
    }
}

}  // namespace bench
