#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <map>
#include <memory>
#include <random>
#include <set>
#include <string>
#include <vector>

#include "Vreadout.h"
#include "verilated.h"

#include "l1mu/readout.hpp"

using namespace l1mu;

namespace {

// BENCH SETTINGS
// The readout samples its inputs at fixed grid slots. Every input carries random data in the
// slots where it is not sampled, so a sample taken in the wrong cycle shows in the rows.
constexpr int neighbor_read_delay = 5;
constexpr int sorter_crossings = 6;
constexpr int back_delay = sorter_crossings + neighbor_read_delay;
constexpr int orbit_length = 3564;
constexpr int64_t core_period = 8333;
constexpr int64_t system_period = 8000;

struct Plan {
    uint16_t crossing = 0;
    uint32_t orbit = 0;
    bool counter_set = true;
    bool resync = false;
    bool run = true;
    bool accept = false;
    bool spy = false;
    bool event_counter_reset = false;
    uint32_t accept_count = 0;
    uint32_t lane_active = 0;
    uint64_t neighbor = 0;
    uint16_t fast_command = 0;
    bool fast_command_valid = true;
    std::array<uint16_t, 29> search{};
    uint64_t sorter = 0;
};

struct Accept {
    int64_t crossing;
    int latency;
    uint32_t number;
    bool resync;
};

std::unique_ptr<Vreadout> top;
std::mt19937_64 random_bits(12345);
int passed = 0;
int failed = 0;
bool delays_out_of_range = false;        // rows are not modelled then, only the flag is checked

std::deque<Plan> plans;          // plans[g - plan_base]
int64_t plan_base = -64;         // crossings before the first grid crossing exist too
int64_t grid = 0;                // grid crossing of the next core cycle
int slot = 0;                    // grid slot of the next core cycle
bool core_in_reset = false;
bool system_in_reset = false;
int64_t core_cycles = 0;
int64_t next_core = 0;
int64_t next_system = 0;
uint32_t accept_count = 0;
bool reading = true;
bool counter_clear_now = false;

// Scenario controls, taken for a crossing in its grid slot 0.
bool mode_resync = false;
bool mode_counter_set = true;
bool mode_run = true;
std::map<int64_t, int> match_at; // pT of the best candidate in the sorter word loaded in a crossing
std::set<int64_t> accept_at;
std::set<int64_t> spy_at;
std::set<int64_t> event_counter_reset_at;
int accept_latency = 0;

std::vector<Accept> accepts;
std::deque<uint32_t> words;      // popped event words
std::set<uint32_t> expect_dropped_flag;
std::map<uint32_t, uint32_t> received_flags;   // error flags by accept number

void check(bool condition, const std::string& what)
{
    if (condition) {
        ++passed;
    } else {
        ++failed;
        if (failed <= 40)
            std::printf("FAIL %s\n", what.c_str());
    }
}

uint64_t random_field(int bits)
{
    return bits >= 64 ? random_bits() : random_bits() & ((uint64_t(1) << bits) - 1);
}

// PLANS
Plan& plan(int64_t g)
{
    static Plan outside;
    if (g < plan_base) {
        check(false, "bench asked for crossing " + std::to_string(g) + " before its first plan");
        return outside;
    }
    while (plan_base + int64_t(plans.size()) <= g) {
        const int64_t index = plan_base + int64_t(plans.size());
        Plan next;
        if (!plans.empty()) {
            const Plan& before = plans.back();
            next.crossing = static_cast<uint16_t>((before.crossing + 1) % orbit_length);
            next.orbit = before.orbit + (next.crossing == 0);
        }
        next.lane_active = static_cast<uint32_t>(random_field(30));
        next.neighbor = random_field(50);
        next.fast_command = static_cast<uint16_t>(random_field(10));
        next.fast_command_valid = random_field(3) != 0;
        for (auto& lane : next.search)
            lane = static_cast<uint16_t>(random_field(10));
        // Sorter pT codes stay below 128 unless a match is planted.
        next.sorter = random_field(40) & ~((uint64_t(0x80) << 0) | (uint64_t(0x80) << 20));
        plans.push_back(next);
    }
    return plans[size_t(g - plan_base)];
}

Row expected_row(int64_t crossing)
{
    const Plan& own = plan(crossing);
    const Plan& before = plan(crossing - 1);
    const Plan& load = plan(crossing + back_delay);

    CrossingInput input;
    for (int lane = 0; lane < 29; ++lane)
        input.rx_payload[lane] = own.search[lane];
    input.rx_payload[29] = own.fast_command_valid ? own.fast_command : 0;

    std::array<uint16_t, transmit_lanes> tx{};
    for (int lane = 0; lane < 5; ++lane)
        tx[lane] = static_cast<uint16_t>((own.neighbor >> (10 * lane)) & 0x3FF);
    const uint64_t sorter = load.run ? load.sorter : 0;
    for (int lane = 0; lane < 4; ++lane)
        tx[5 + lane] = static_cast<uint16_t>((sorter >> (10 * lane)) & 0x3FF);

    RowFlags flags;
    flags.bc0 = own.crossing == 0;
    flags.accept = own.accept;
    flags.spy_trigger = own.spy;
    flags.run = load.run;
    flags.resync = load.resync;
    flags.counter_set = own.counter_set;

    // The model zeroes the sorter words for RUN low as the trigger path does before the readout.
    return readout_row(input, tx, flags, before.resync);
}

// CLOCKS
void drive_core()
{
    top->reset = core_in_reset;
    top->counter_clear = counter_clear_now;
    counter_clear_now = false;
    top->neighbor_read_delay = neighbor_read_delay;
    top->output_delay = delays_out_of_range ? 5 : 0;

    if (core_in_reset) {
        top->grid_slot = 0;
        top->accept = 0;
        top->spy_trigger = 0;
        return;
    }

    const Plan& now = plan(grid);
    top->grid_slot = slot;
    top->reference_crossing = now.crossing;
    top->orbit_count = now.orbit;
    top->counter_set = now.counter_set;
    top->resync_active = now.resync;
    top->sorter_run = now.run;
    top->lane_active = now.lane_active;

    top->accept = 0;
    top->spy_trigger = 0;
    if (slot == 0) {
        Plan& fresh = plan(grid);
        fresh.counter_set = mode_counter_set;
        fresh.resync = mode_resync;
        fresh.run = mode_run;
        fresh.accept = accept_at.count(grid) != 0;
        fresh.spy = spy_at.count(grid) != 0;
        fresh.event_counter_reset = event_counter_reset_at.count(grid) != 0;
        if (match_at.count(grid))
            fresh.sorter = (fresh.sorter & ~uint64_t(0xFF)) | uint64_t(match_at[grid]);
        top->counter_set = now.counter_set;
        top->resync_active = now.resync;
        top->sorter_run = now.run;
        if (now.accept || now.event_counter_reset) {
            if (now.event_counter_reset)
                accept_count = 0;
            if (now.accept) {
                ++accept_count;
                accepts.push_back({grid, accept_latency, accept_count, now.resync});
            }
        }
        top->accept = now.accept;
        top->spy_trigger = now.spy;
        top->accept_count = accept_count;
        top->neighbor_payload = now.neighbor;
    } else {
        top->neighbor_payload = random_field(50);
    }

    if (slot == 1) {
        const Plan& searched = plan(grid - neighbor_read_delay);
        for (int word = 0; word < 8; ++word) {
            uint32_t value = 0;
            for (int bit = 0; bit < 32; ++bit) {
                const int row_bit = 32 * word + bit;
                if (row_bit < 240)
                    value |= uint32_t((searched.search[row_bit / 10] >> (row_bit % 10)) & 1) << bit;
            }
            top->search_pads[word] = value;
        }
        uint32_t upper = 0;
        uint32_t lower = 0;
        for (int lane = 0; lane < 3; ++lane)
            upper |= uint32_t(searched.search[24 + lane]) << (10 * lane);
        for (int lane = 0; lane < 2; ++lane)
            lower |= uint32_t(searched.search[27 + lane]) << (10 * lane);
        top->upper_border = upper;
        top->lower_border = lower;
        top->sorter_payload = now.run ? now.sorter : 0;
    } else {
        for (int word = 0; word < 8; ++word)
            top->search_pads[word] = static_cast<uint32_t>(random_bits());
        top->upper_border = static_cast<uint32_t>(random_field(30));
        top->lower_border = static_cast<uint32_t>(random_field(20));
        top->sorter_payload = random_field(40);
    }

    if (slot == 2) {
        const Plan& next = plan(grid + 1);
        top->fast_command_word = next.fast_command;
        top->fast_command_valid = next.fast_command_valid;
    } else {
        top->fast_command_word = static_cast<uint16_t>(random_field(10));
        top->fast_command_valid = random_field(1);
    }
}

void advance_grid()
{
    if (core_in_reset)
        return;
    if (++slot == 3) {
        slot = 0;
        ++grid;
    }
}

void read_record_words();

void step()
{
    if (next_core <= next_system) {
        top->clock = 1;
        top->eval();
        top->clock = 0;
        top->eval();
        ++core_cycles;
        advance_grid();
        drive_core();
        top->eval();
        next_core += core_period;
    } else {
        top->system_reset = system_in_reset;
        top->event_read = reading && !system_in_reset;
        if (top->event_valid && top->event_read)
            words.push_back(top->event_data);
        top->system_clock = 1;
        top->eval();
        top->system_clock = 0;
        top->eval();
        next_system += system_period;
    }
}

void core_cycles_run(int64_t count)
{
    const int64_t end = core_cycles + count;
    while (core_cycles < end)
        step();
}

void crossings_run(int64_t count)
{
    core_cycles_run(3 * count);
}

// Runs to the start of grid slot 0 of crossing target.
void run_to_crossing(int64_t target)
{
    while (!(grid == target && slot == 0) && grid <= target)
        step();
}

// REGISTER PORT
uint32_t access(bool write, uint32_t address, uint32_t data, bool* error)
{
    top->register_request = 1;
    top->register_write = write;
    top->register_address = address;
    top->register_write_data = data;
    core_cycles_run(1);
    top->register_request = 0;
    for (int cycle = 0; cycle < 64; ++cycle) {
        if (top->register_done) {
            *error = top->register_error;
            const uint32_t value = top->register_read_data;
            core_cycles_run(1);
            return value;
        }
        core_cycles_run(1);
    }
    check(false, "register access without done");
    *error = true;
    return 0;
}

void write_register(uint32_t address, uint32_t data)
{
    bool error = false;
    access(true, address, data, &error);
    check(!error, "write of register " + std::to_string(address) + " accepted");
}

uint32_t read_register(uint32_t address)
{
    bool error = false;
    const uint32_t value = access(false, address, 0, &error);
    check(!error, "read of register " + std::to_string(address) + " accepted");
    return value;
}

// RECORD CHECK
int records_checked = 0;

void check_record(const std::array<uint32_t, 42>& got, const std::string& label)
{
    const uint32_t number = got[2];
    const Accept* found = nullptr;
    for (auto it = accepts.rbegin(); it != accepts.rend(); ++it)
        if (it->number == number) {
            found = &*it;
            break;
        }
    if (!found) {
        check(false, label + ": record with unknown accept number " + std::to_string(number));
        return;
    }

    if (delays_out_of_range) {
        check((got[4] >> 16 & error_delay_range) != 0, label + ": delay range flag of accept " + std::to_string(number));
        ++records_checked;
        return;
    }

    const int64_t n = found->crossing - found->latency;
    const Row before = expected_row(n - 1);
    const Row accepted = expected_row(n);
    const Row after = expected_row(n + 1);
    const Plan& own = plan(n);

    RecordHeader header;
    header.crossing = own.crossing;
    header.orbit = own.orbit;
    header.accept_number = number;
    header.lane_mask = own.lane_active;
    header.error_flags = record_error_flags(accepted, found->resync, expect_dropped_flag.count(number) != 0);
    const auto expected = record_words_of(readout_record(before, accepted, after, header));

    int wrong = 0;
    for (int word = 0; word < 42; ++word)
        if (got[word] != expected[word]) {
            if (++wrong <= 3)
                std::printf("  %s: accept %u word %d is %08x, expected %08x\n", label.c_str(), number, word,
                            got[word], expected[word]);
        }
    check(wrong == 0, label + ": record of accept " + std::to_string(number));
    ++records_checked;
}

// Pops every whole record read so far and checks it. Returns the accept numbers in order.
std::vector<uint32_t> take_records(const std::string& label)
{
    std::vector<uint32_t> numbers;
    while (words.size() >= 42) {
        std::array<uint32_t, 42> record{};
        for (auto& word : record) {
            word = words.front();
            words.pop_front();
        }
        check(record[0] >> 16 == 168, label + ": record starts with its length");
        check_record(record, label);
        numbers.push_back(record[2]);
        received_flags[record[2]] = record[4] >> 16;
    }
    return numbers;
}

std::vector<uint32_t> drain(const std::string& label, int64_t crossings = 1200)
{
    reading = true;
    crossings_run(crossings);
    auto numbers = take_records(label);
    check(words.empty(), label + ": no partial record left");
    words.clear();
    return numbers;
}

bool consecutive(const std::vector<uint32_t>& numbers, uint32_t first, uint32_t count)
{
    if (numbers.size() != count)
        return false;
    for (uint32_t k = 0; k < count; ++k)
        if (numbers[k] != first + k)
            return false;
    return true;
}

// SCENARIOS
void back_to_back()
{
    accept_latency = 0;
    write_register(0x012000, 0);
    const int64_t start = grid + 4;
    for (int k = 0; k < 6; ++k)
        accept_at.insert(start + k);
    const uint32_t first = accept_count + 1;
    const auto numbers = drain("back-to-back");
    check(consecutive(numbers, first, 6), "back-to-back: six records in order");
}

void latency_extremes()
{
    write_register(0x012000, 255);
    accept_latency = 255;
    check(read_register(0x012000) == 255, "ACCEPT_LATENCY reads 255");
    const int64_t start = grid + 4;
    accept_at.insert(start);
    accept_at.insert(start + 1);
    const uint32_t first = accept_count + 1;
    auto numbers = drain("latency 255");
    check(consecutive(numbers, first, 2), "latency 255: two records");

    write_register(0x012000, 0);
    accept_latency = 0;
    accept_at.insert(grid + 4);
    numbers = drain("latency 0");
    check(numbers.size() == 1, "latency 0: one record");
}

void delay_range()
{
    // NEIGHBOR_READ_DELAY 5 with OUTPUT_DELAY 5 overruns the early memories.
    delays_out_of_range = true;
    crossings_run(40);
    accept_at.insert(grid + 4);
    auto numbers = drain("delay range");
    check(numbers.size() == 1, "delay range: one record");
    delays_out_of_range = false;
    crossings_run(40);
}

void orbit_wrap()
{
    // Crossing 0 of the next orbit, so row n - 1 is crossing 3,563 of the orbit before.
    int64_t target = grid + 2;
    while (plan(target).crossing != 0)
        ++target;
    accept_at.insert(target);
    accept_at.insert(target - 1);
    run_to_crossing(target + 20);
    auto numbers = drain("orbit wrap");
    check(numbers.size() == 2, "orbit wrap: two records");
    check(plan(target).orbit == plan(target - 1).orbit + 1, "orbit wrap: the bench crossed an orbit");
}

void resync_window()
{
    // Flags come from the accepted crossing and the resync state at the L1A.
    const int64_t begin = grid + 3;
    run_to_crossing(begin - 2);
    mode_resync = true;
    mode_counter_set = false;
    accept_at.insert(begin + 2);
    accept_at.insert(begin + 3);
    crossings_run(6);
    mode_counter_set = true;
    crossings_run(10);
    mode_resync = false;
    mode_run = false;
    accept_at.insert(grid + 3);
    crossings_run(20);
    mode_run = true;
    auto numbers = drain("resync");
    check(numbers.size() == 3, "resync: three records");
    if (numbers.size() == 3) {
        check(received_flags[numbers[0]] == (error_resync | error_counter_not_set), "resync: flags 1 and 2 while the counter is not set");
        check(received_flags[numbers[1]] == (error_resync | error_counter_not_set), "resync: flags 1 and 2 in the next crossing");
        check(received_flags[numbers[2]] == error_run_low, "resync: flag 0 with RUN low");
    }
}

void event_counter_reset_with_accept()
{
    const int64_t at = grid + 4;
    accept_at.insert(at);
    event_counter_reset_at.insert(at);
    auto numbers = drain("event counter reset");
    check(numbers.size() == 1 && numbers[0] == 1, "event counter reset and L1A together give accept number 1");
}

void overflow()
{
    // Thirty-two slots fill, eight records are dropped whole and counted.
    reading = false;
    crossings_run(100);
    const uint32_t dropped_before = read_register(0x012001);
    const uint32_t first = accept_count + 1;
    int64_t at = grid + 4;
    for (int k = 0; k < 40; ++k, at += 20)
        accept_at.insert(at);
    run_to_crossing(at + 40);
    check(top->event_records == 32, "overflow: event_records reads 32, got " + std::to_string(top->event_records));
    check(read_register(0x012001) == dropped_before + 8, "overflow: DROPPED_RECORDS counts eight");
    // The read side gives a word every third system cycle, so 32 records take 1,290 crossings.
    auto numbers = drain("overflow", 1500);
    check(consecutive(numbers, first, 32), "overflow: the first 32 records are read whole");

    // The next record shows the gap and carries bit 3.
    expect_dropped_flag.insert(first + 40);
    accept_at.insert(grid + 4);
    numbers = drain("after overflow");
    check(numbers.size() == 1 && numbers[0] == first + 40, "after overflow: accept number jumps by the eight dropped");
    check(received_flags[first + 40] == error_records_dropped, "after overflow: flag bit 3 set");
    expect_dropped_flag.clear();
}

void queue_full_and_counter_clear(bool clear)
{
    // Eighteen accepts in a row. The first is built while sixteen wait, so the eighteenth finds the
    // queue full and is dropped in grid slot 0 of its crossing.
    const uint32_t dropped_before = read_register(0x012001);
    const uint32_t first = accept_count + 1;
    const int64_t start = grid + 4;
    for (int k = 0; k < 18; ++k)
        accept_at.insert(start + k);
    if (clear) {
        run_to_crossing(start + 17);
        counter_clear_now = true;
    }
    run_to_crossing(start + 40);
    const uint32_t dropped = read_register(0x012001);
    if (clear)
        check(dropped == 0, "counter clear wins against the drop in the same cycle, DROPPED_RECORDS " + std::to_string(dropped));
    else
        check(dropped == dropped_before + 1, "queue full: the eighteenth accept is dropped, DROPPED_RECORDS " + std::to_string(dropped));

    expect_dropped_flag.insert(first + 18);
    accept_at.insert(grid + 4);
    auto numbers = drain(clear ? "counter clear" : "queue full", 1500);
    std::vector<uint32_t> wanted;
    for (uint32_t k = 0; k < 17; ++k)
        wanted.push_back(first + k);
    wanted.push_back(first + 18);
    check(numbers == wanted, clear ? "counter clear: seventeen records, then one with bit 3" : "queue full: seventeen records, then one with bit 3");
    expect_dropped_flag.clear();
}

void core_reset_with_records()
{
    // Three records committed and unread, a fourth in the builder when the core reset comes.
    reading = false;
    const uint32_t first = accept_count + 1;
    int64_t at = grid + 4;
    for (int k = 0; k < 3; ++k)
        accept_at.insert(at + 20 * k);
    accept_at.insert(at + 60);
    // The fourth accept is built from 12 crossings after it for about 15 crossings.
    run_to_crossing(at + 60 + 17);
    core_in_reset = true;
    drive_core();
    accept_count = 0;
    core_cycles_run(40);
    core_in_reset = false;
    drive_core();
    crossings_run(2);
    auto numbers = drain("core reset");
    check(consecutive(numbers, first, 3), "core reset: three committed records read whole, the fourth dropped, none replayed");
    check(read_register(0x012002) == 0, "core reset: RECORDS_WRITTEN cleared");

    accept_at.insert(grid + 4);
    numbers = drain("after core reset");
    check(numbers.size() == 1 && numbers[0] == 1, "after core reset: next record is whole with accept number 1");
}

void system_reset_half_read()
{
    reading = false;
    const int64_t at = grid + 4;
    for (int k = 0; k < 3; ++k)
        accept_at.insert(at + 20 * k);
    run_to_crossing(at + 80);
    check(top->event_records == 3, "system reset: three records waiting");

    // Read 20 words of the first record, then reset the system side.
    reading = true;
    while (words.size() < 20)
        step();
    reading = false;
    words.clear();
    system_in_reset = true;
    for (int cycle = 0; cycle < 16 * 3; ++cycle)
        step();
    system_in_reset = false;
    crossings_run(40);
    check(!top->event_valid && top->event_records == 0, "system reset: the committed records are flushed");

    const uint32_t number = accept_count + 1;
    accept_at.insert(grid + 4);
    auto numbers = drain("after system reset");
    check(numbers.size() == 1 && numbers[0] == number, "after system reset: reading restarts on a record boundary");
}

// SPY
std::array<uint32_t, 13> spy_words_of(const Row& row)
{
    std::array<uint32_t, 13> result{};
    for (int bit = 0; bit < row_bits; ++bit)
        if (row[bit])
            result[bit / 32] |= 1u << (bit % 32);
    return result;
}

std::array<uint32_t, 13> read_spy_row(int index)
{
    std::array<uint32_t, 13> result{};
    for (int word = 0; word < 13; ++word)
        result[word] = read_register(0x014000 + 16 * index + word);
    return result;
}

int64_t find_crossing(const std::array<uint32_t, 13>& row, int64_t near)
{
    for (int64_t crossing = near - 40; crossing <= near + 40; ++crossing)
        if (crossing > 1 && spy_words_of(expected_row(crossing)) == row)
            return crossing;
    return -1;
}

void wait_stopped(const std::string& label)
{
    for (int k = 0; k < 2000; ++k) {
        if (read_register(0x012011) & 2)
            return;
        crossings_run(1);
    }
    check(false, label + ": spy never stopped");
}

void check_spy_rows(const std::string& label, int64_t trigger_crossing, int delay, const std::vector<int>& rows)
{
    const int trigger_index = 511 - delay;
    const uint32_t status = read_register(0x012011);
    check((status & 3) == 2, label + ": SPY_STATUS shows stopped and not armed");
    check(((status >> 16) & 0x1FF) == uint32_t(trigger_index), label + ": SPY_STATUS gives the trigger row " + std::to_string((status >> 16) & 0x1FF));
    for (int index : rows) {
        const auto got = read_spy_row(index);
        const auto expected = spy_words_of(expected_row(trigger_crossing - trigger_index + index));
        check(got == expected, label + ": spy row " + std::to_string(index));
    }
    bool error = false;
    check(access(false, 0x014000 + 13, 0, &error) == 0 && !error, label + ": word 13 reads zero");
}

void spy_register_trigger()
{
    write_register(0x012012, 0);
    write_register(0x012010, 0x11);                    // arm, register trigger enabled
    check((read_register(0x012011) & 3) == 1, "spy: armed after arm");
    crossings_run(600);
    const int64_t near = grid;
    write_register(0x012010, 0x12);
    wait_stopped("spy register trigger");

    const auto trigger_row = read_spy_row(511);
    const int64_t crossing = find_crossing(trigger_row, near);
    check(crossing >= near && crossing <= near + 2, "spy register trigger: trigger row is the crossing of the write");
    if (crossing < 0)
        return;
    std::vector<int> rows;
    for (int index = 0; index < 512; ++index)
        rows.push_back(index);
    check_spy_rows("spy register trigger, delay 0", crossing, 0, rows);

    // Triggers while stopped and during readback are ignored.
    spy_at.insert(grid + 3);
    write_register(0x012010, 0x72);
    crossings_run(10);
    const auto first = read_spy_row(0);
    spy_at.insert(grid + 3);
    crossings_run(10);
    check(read_spy_row(0) == first, "spy: trigger during readback leaves the rows");
    check_spy_rows("spy after ignored triggers", crossing, 0, {0, 300, 511});
}

void spy_fast_command_trigger()
{
    write_register(0x012012, 511);
    write_register(0x012010, 0x21);                    // arm, fast-command trigger enabled
    crossings_run(100);
    const int64_t at = grid + 5;
    spy_at.insert(at);
    wait_stopped("spy fast command");
    check_spy_rows("spy fast command, delay 511", at, 511, {0, 1, 256, 510, 511});

    bool error = false;
    write_register(0x012010, 0x21);
    access(false, 0x014000, 0, &error);
    check(error, "spy: a row read while armed gets a bus error");
}

void spy_match_trigger()
{
    write_register(0x012013, 200);
    write_register(0x012012, 100);
    write_register(0x012010, 0x41);                    // arm, match trigger enabled
    crossings_run(600);
    // The match is seen in the grid crossing that loads the sorter word.
    const int64_t load = grid + 3;
    match_at[load] = 201;
    wait_stopped("spy match");
    check(plan(load).run, "spy match: RUN set for the matching word");
    check_spy_rows("spy match, delay 100", load, 100, {0, 400, 411, 511});
    write_register(0x012013, 255);
}

void register_errors()
{
    bool error = false;
    access(true, 0x012001, 1, &error);
    check(error, "write to DROPPED_RECORDS gets a bus error");
    access(false, 0x012003, 0, &error);
    check(error, "unmapped readout address gets a bus error");
    check(read_register(0x012013) == 255, "SPY_MATCH power-up 255");
}

}  // namespace

int main(int argc, char** argv)
{
    Verilated::commandArgs(argc, argv);
    top = std::make_unique<Vreadout>();

    core_in_reset = true;
    system_in_reset = true;
    drive_core();
    core_cycles_run(20);
    core_in_reset = false;
    system_in_reset = false;
    drive_core();
    crossings_run(600);

    register_errors();
    back_to_back();
    latency_extremes();
    delay_range();
    orbit_wrap();
    resync_window();
    event_counter_reset_with_accept();
    overflow();
    queue_full_and_counter_clear(false);
    queue_full_and_counter_clear(true);
    core_reset_with_records();
    system_reset_half_read();
    spy_register_trigger();
    spy_fast_command_trigger();
    spy_match_trigger();

    std::printf("%d records checked\n", records_checked);
    std::printf("%d passed, %d failed\n", passed, failed);
    top->final();
    top.reset();
    return failed ? 1 : 0;
}
