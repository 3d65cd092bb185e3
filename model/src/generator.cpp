#include "l1mu/model.hpp"

#include <cmath>

namespace l1mu {

int Muon::seed_pad() const
{
    return static_cast<int>(std::floor(position));
}

bool Muon::in_own_quadrant() const
{
    return seed_pad() >= 0 && seed_pad() < station_pads[M3];
}

EventGenerator::EventGenerator(const GeneratorParameters& parameters, uint64_t seed)
    : parameters_(parameters), random_(seed)
{
}

static int count_pads(const PadVector& pads)
{
    return static_cast<int>(pads.count());
}

static int count_bits(uint32_t value)
{
    return static_cast<int>(std::bitset<32>(value).count());
}

// Sets a world pad, quadrant 0 below ours, 1 ours and 2 above.
static void set_world_pad(std::array<PadVector, 3>& world, int station, int pad)
{
    const int pads = station_pads[station];
    if (pad < -pads || pad >= 2 * pads)
        return;
    const int quadrant = (pad + pads) / pads;
    set_own_pad(world[quadrant], station, pad - (quadrant - 1) * pads);
}

CrossingInput EventGenerator::next(uint32_t crossing_number, GeneratedTruth* truth)
{
    const GeneratorParameters& p = parameters_;
    std::array<PadVector, 3> world{};

    // Noise
    for (auto& quadrant : world)
        for (int k = 0; k < own_pad_bits; ++k)
            if (random_.bernoulli(p.occupancy))
                quadrant[k] = true;

    const int noise_pads = count_pads(world[1]) + count_bits(lower_edge_in_upper_layout(world[2])) +
                           count_bits(upper_edge_in_lower_layout(world[0]));

    // Muons
    std::vector<Muon> muons(random_.poisson(p.muons_per_crossing));
    const double span = station_pads[M3] + 2.0 * p.position_margin;
    const double ratio = p.pt_low / p.pt_high;

    for (Muon& muon : muons) {
        // Inverse of the pT^-3 spectrum, which needs only a square root.
        const double u = random_.uniform();
        muon.pt = p.pt_low / std::sqrt(1.0 - u * (1.0 - ratio * ratio));
        muon.charge = random_.bernoulli(0.5) ? 1 : -1;
        muon.position = -p.position_margin + span * random_.uniform();

        for (int s = 0; s < station_count; ++s) {
            const double scale = station_pads[s] / 64.0;
            const double scatter = random_.gaussian() * p.physics.scattering[s] / muon.pt;
            const double x = muon.position * scale + muon.charge * p.physics.bending[s] / muon.pt + scatter;
            const bool efficient = random_.bernoulli(p.efficiency[s]);

            muon.pad[s] = efficient ? static_cast<int>(std::floor(x)) : no_pad;
            if (efficient)
                set_world_pad(world, s, muon.pad[s]);
        }
    }

    const uint16_t fast_command = crossing_number == 0 ? command_bc0 : 0;
    const CrossingInput input = pack_input(world[0], world[1], world[2], fast_command);

    if (truth) {
        truth->muons = muons;
        truth->noise_pads = noise_pads;
        truth->world = world;
    }
    return input;
}

}  // namespace l1mu
