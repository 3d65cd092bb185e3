#include "Vtrigger_path.h"
#include "verilated.h"

#include <cstdint>
#include <cstdio>
#include <map>
#include <random>

// PIPELINE DEPTHS
// Cycles from crossing_start at the taps to the first cycle of the output word.
static const int sorter_depth = 18;
static const int neighbor_depth = 1;

static const int seeds[2] = {5, 40};

struct Crossing {
    bool fired[2];
    bool bc0;
    bool run;
};

static uint32_t candidate_word(int seed) {
    unsigned pt = 0x40 + seed;
    return pt | 1u << 8 | unsigned(seed) << 9;
}

static void set_bit(uint32_t* words, int bit) { words[bit / 32] |= 1u << (bit % 32); }

// BORDER REFERENCE
// Lower edge in the U layout on tx 0-2, upper edge in the D layout on tx 3-4.
static uint64_t border_payload(const uint32_t* pads) {
    static const int fields[8][3] = {{0, 14, 0},   {14, 10, 64},  {24, 4, 192},  {28, 2, 224},
                                     {30, 10, 54}, {40, 6, 122},  {46, 3, 221},  {49, 1, 239}};
    uint64_t payload = 0;
    for (const auto& field : fields)
        for (int j = 0; j < field[1]; j++)
            if (pads[(field[2] + j) / 32] >> ((field[2] + j) % 32) & 1) payload |= uint64_t(1) << (field[0] + j);
    return payload;
}

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    Vtrigger_path dut;
    std::mt19937 generator(11);
    int passed = 0, failed = 0;
    long cycle = 0;

    auto report = [&](bool good, const char* format, auto... values) {
        if (good) {
            passed++;
        } else if (failed++ < 10) {
            std::printf("cycle %ld: ", cycle);
            std::printf(format, values...);
        }
    };

    auto tick = [&]() {
        dut.clock = 1;
        dut.eval();
        dut.clock = 0;
        dut.eval();
        cycle++;
    };

    dut.clock = 0;
    dut.crossing_start = 0;
    dut.run = 0;
    dut.charge_windows = 0;
    dut.output_delay = 0;
    dut.eval();

    // TABLE LOAD
    // Seeds 5 and 40 get one-pad windows on their projections, every other seed is disabled.
    for (int seed = 0; seed < 64; seed++) {
        bool open = seed == seeds[0] || seed == seeds[1];
        dut.window_write = 1;
        dut.window_seed = seed;
        dut.window_entry = open ? (uint64_t(1) << 6 | uint64_t(1) << 16 | uint64_t(1) << 25 | uint64_t(1) << 32) : 0;
        tick();
    }
    dut.window_write = 0;
    for (int seed : seeds) {
        dut.momentum_write = 1;
        dut.momentum_slice = seed / 8;
        dut.momentum_address = (seed % 8) << 9;
        dut.momentum_data = candidate_word(seed) & 0x1ff;
        tick();
    }
    dut.momentum_write = 0;
    for (int n = 0; n < 8; n++) tick();

    // MOMENTUM READBACK
    dut.momentum_read = 1;
    dut.momentum_slice = seeds[1] / 8;
    dut.momentum_address = (seeds[1] % 8) << 9;
    tick();
    dut.momentum_read = 0;
    bool read_seen = false;
    for (int n = 0; n < 16; n++) {
        if (dut.momentum_read_valid) {
            report(!read_seen && dut.momentum_read_data == (candidate_word(seeds[1]) & 0x1ff),
                   "momentum read data %03x\n", unsigned(dut.momentum_read_data));
            read_seen = true;
        }
        tick();
    }
    report(read_seen, "no momentum read answer\n");

    // CROSSINGS
    std::map<long, Crossing> sent;
    std::map<long, std::pair<uint64_t, bool>> border_sent;
    const int delays[] = {0, 3, 15, 1};
    long crossing = 0;
    uint64_t held_payload = 0;
    long held_since = -1;

    for (int phase = 0; phase < 8; phase++) {
        int delay = delays[phase % 4];
        bool run = phase != 2;
        dut.output_delay = delay;
        dut.run = run;
        held_since = -1;

        for (int n = 0; n < 3 * 80; n++) {
            int slot = cycle % 3;
            dut.crossing_start = slot == 0;

            // From phase 4 on RUN turns over between crossing starts, and only its value at the start counts.
            dut.run = phase >= 4 && slot != 0 ? !run : run;

            if (slot == 0) {
                Crossing entry;
                entry.fired[0] = crossing % 2 == 0;
                entry.fired[1] = crossing % 3 == 0;
                entry.bc0 = crossing % 7 == 0;
                entry.run = run;
                sent[cycle] = entry;

                for (int word = 0; word < 8; word++) dut.search_pads[word] = 0;
                for (int k = 0; k < 2; k++) {
                    if (!entry.fired[k]) continue;
                    int seed = seeds[k];
                    set_bit(dut.search_pads.data(), seed);
                    set_bit(dut.search_pads.data(), 64 + seed);
                    set_bit(dut.search_pads.data(), 128 + seed);
                    set_bit(dut.search_pads.data(), 192 + seed / 2);
                    set_bit(dut.search_pads.data(), 224 + seed / 4);
                }
                dut.upper_border = generator() & 0x3fffffff;
                dut.lower_border = generator() & 0xfffff;
                dut.search_bc0 = entry.bc0;

                uint32_t early[8];
                for (int word = 0; word < 8; word++) early[word] = dut.early_pads[word] = word == 7 ? generator() & 0xffff : generator();
                dut.early_bc0 = crossing % 5 == 0;
                border_sent[cycle] = {border_payload(early), crossing % 5 == 0};
                crossing++;
            }
            dut.eval();

            // NEIGHBOR PATH
            long border_start = cycle - neighbor_depth - (cycle - neighbor_depth) % 3;
            auto border = border_sent.find(border_start);
            if (border != border_sent.end() && cycle >= border_start + neighbor_depth)
                report(dut.neighbor_payload == border->second.first && dut.neighbor_bc0 == border->second.second,
                       "neighbor payload %013llx bc0 %d, expected %013llx %d\n", (unsigned long long)dut.neighbor_payload,
                       int(dut.neighbor_bc0), (unsigned long long)border->second.first, int(border->second.second));

            // SORTER PATH
            // Words are checked once the delay line holds only crossings sent with this delay.
            if (dut.sorter_crossing_start) {
                held_payload = dut.sorter_payload;
                held_since = cycle;
                long start = cycle - sorter_depth - 3 * delay;
                auto entry = sent.find(start);
                report(entry != sent.end() || n < 3 * 16 + sorter_depth, "word start at no crossing\n");
                if (entry != sent.end() && n >= 3 * 16 + sorter_depth) {
                    const Crossing& c = entry->second;
                    uint32_t best = 0, second = 0;
                    if (c.fired[1]) best = candidate_word(seeds[1]);
                    if (c.fired[0]) (best ? second : best) = candidate_word(seeds[0]);
                    if (!c.run) best = second = 0;
                    uint64_t expected = uint64_t(second) << 20 | best;
                    report(dut.sorter_payload == expected && dut.sorter_bc0 == c.bc0,
                           "sorter payload %010llx bc0 %d, expected %010llx %d\n", (unsigned long long)dut.sorter_payload,
                           int(dut.sorter_bc0), (unsigned long long)expected, int(c.bc0));
                }
            } else if (held_since >= 0 && cycle - held_since < 3) {
                report(dut.sorter_payload == held_payload, "sorter payload changed inside a crossing\n");
            }

            tick();
        }
    }

    dut.final();
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed == 0 && passed > 0 ? 0 : 1;
}
