#include "l1mu/random.hpp"

#include <cmath>

namespace l1mu {

uint64_t splitmix64(uint64_t& state)
{
    state += 0x9E3779B97F4A7C15ull;
    uint64_t z = state;
    z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ull;
    z = (z ^ (z >> 27)) * 0x94D049BB133111EBull;
    return z ^ (z >> 31);
}

// Halving keeps the series short, and only basic arithmetic is used so every platform gets the same value.
double series_exp(double x)
{
    int halvings = 0;
    while (std::fabs(x) > 0.5) {
        x /= 2.0;
        ++halvings;
    }

    double term = 1.0;
    double sum = 1.0;
    for (int n = 1; n < 30; ++n) {
        term = term * x / n;
        sum += term;
    }

    for (int i = 0; i < halvings; ++i)
        sum *= sum;
    return sum;
}

static uint64_t rotate_left(uint64_t value, int shift)
{
    return (value << shift) | (value >> (64 - shift));
}

Random::Random(uint64_t seed)
{
    uint64_t mixer = seed;
    for (auto& word : state_)
        word = splitmix64(mixer);
}

uint64_t Random::next()
{
    const uint64_t result = rotate_left(state_[1] * 5, 7) * 9;
    const uint64_t shifted = state_[1] << 17;

    state_[2] ^= state_[0];
    state_[3] ^= state_[1];
    state_[1] ^= state_[2];
    state_[0] ^= state_[3];
    state_[2] ^= shifted;
    state_[3] = rotate_left(state_[3], 45);

    return result;
}

double Random::uniform()
{
    return static_cast<double>(next() >> 11) * 0x1.0p-53;
}

int Random::below(int limit)
{
    return static_cast<int>((next() >> 32) * static_cast<uint64_t>(limit) >> 32);
}

bool Random::bernoulli(double probability)
{
    return uniform() < probability;
}

double Random::gaussian()
{
    double sum = 0.0;
    for (int i = 0; i < 12; ++i)
        sum += uniform();
    return sum - 6.0;
}

int Random::poisson(double mean)
{
    if (mean <= 0.0)
        return 0;

    const double limit = series_exp(-mean);
    double product = uniform();
    int count = 0;
    while (product > limit) {
        product *= uniform();
        ++count;
    }
    return count;
}

}  // namespace l1mu
