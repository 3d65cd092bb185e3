#pragma once

#include <array>
#include <cstdint>

namespace l1mu {

// xoshiro256** seeded through splitmix64, so streams match on every platform.
class Random {
public:
    explicit Random(uint64_t seed = 1);

    uint64_t next();
    double uniform();                  // [0, 1), 53 bits
    int below(int limit);              // [0, limit)
    bool bernoulli(double probability);

    // Sum of twelve uniforms minus six, so the tails stop at six sigma.
    double gaussian();

    // Knuth's product method with a series exponential, so no libm call decides the stream.
    int poisson(double mean);

private:
    std::array<uint64_t, 4> state_;
};

uint64_t splitmix64(uint64_t& state);
double series_exp(double x);

}  // namespace l1mu
