#include "Vborder_select.h"
#include "verilated.h"

#include <cstdint>
#include <cstdio>
#include <random>

// LANE MAP
// Each field sends pads first_pad onward of one station, lowest pad at the lowest payload bit.
struct Field {
    int payload_bit;
    int count;
    int station_base;  // first bit of the station in the own vector
    int first_pad;
};

static const Field fields[] = {
    // tx 0-2, lower edge in the U layout
    {0, 14, 0, 0},    // M1 0-13
    {14, 10, 64, 0},  // M2 0-9
    {24, 4, 192, 0},  // M4 0-3
    {28, 2, 224, 0},  // M5 0-1
    // tx 3-4, upper edge in the D layout
    {30, 10, 0, 54},   // M1 54-63
    {40, 6, 64, 58},   // M2 58-63
    {46, 3, 192, 29},  // M4 29-31
    {49, 1, 224, 15},  // M5 15
};

static bool pad(const uint32_t* vector, int bit) { return vector[bit / 32] >> (bit % 32) & 1; }

static uint64_t expected_payload(const uint32_t* pads) {
    uint64_t payload = 0;
    for (const Field& field : fields)
        for (int j = 0; j < field.count; j++)
            if (pad(pads, field.station_base + field.first_pad + j)) payload |= uint64_t(1) << (field.payload_bit + j);
    return payload;
}

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    Vborder_select dut;
    std::mt19937 generator(7);
    int passed = 0, failed = 0;

    auto check = [&](const char* what, int index) {
        uint32_t pads[8];
        for (int word = 0; word < 8; word++) pads[word] = dut.pads[word];
        dut.eval();
        uint64_t expected = expected_payload(pads);
        if (uint64_t(dut.payload) == expected) {
            passed++;
        } else if (failed++ < 10) {
            std::printf("%s %d: payload %013llx, expected %013llx\n", what, index, (unsigned long long)dut.payload,
                        (unsigned long long)expected);
        }
    };

    // ONE PAD AT A TIME
    for (int bit = 0; bit < 240; bit++) {
        for (int word = 0; word < 8; word++) dut.pads[word] = 0;
        dut.pads[bit / 32] = 1u << (bit % 32);
        check("pad", bit);
    }

    // RANDOM VECTORS
    for (int n = 0; n < 1000; n++) {
        for (int word = 0; word < 8; word++) dut.pads[word] = word == 7 ? generator() & 0xffff : generator();
        check("vector", n);
    }

    // Every payload bit must come from exactly one pad.
    int mapped = 0;
    for (const Field& field : fields) mapped += field.count;
    if (mapped != 50) {
        std::printf("lane map covers %d payload bits\n", mapped);
        failed++;
    }

    dut.final();
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed == 0 && passed > 0 ? 0 : 1;
}
