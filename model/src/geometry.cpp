#include "l1mu/model.hpp"

namespace l1mu {

// PADS

int projection(int station, int seed)
{
    if (station == M4)
        return seed >> 1;
    if (station == M5)
        return seed >> 2;
    return seed;
}

bool own_pad(const PadVector& own, int station, int pad)
{
    if (pad < 0 || pad >= station_pads[station])
        return false;
    return own[station_offset[station] + pad];
}

void set_own_pad(PadVector& own, int station, int pad, bool value)
{
    if (pad >= 0 && pad < station_pads[station])
        own[station_offset[station] + pad] = value;
}

ExtendedPads::ExtendedPads()
{
    for (int s = 0; s < station_count; ++s)
        station[s].assign(lower_border_pads[s] + station_pads[s] + upper_border_pads[s], false);
}

bool ExtendedPads::fired(int station_index, int pad) const
{
    const int index = pad + lower_border_pads[station_index];
    if (index < 0 || index >= static_cast<int>(station[station_index].size()))
        return false;
    return station[station_index][index];
}

void ExtendedPads::set(int station_index, int pad, bool value)
{
    const int index = pad + lower_border_pads[station_index];
    if (index >= 0 && index < static_cast<int>(station[station_index].size()))
        station[station_index][index] = value;
}

ExtendedPads extend(const PadVector& own, uint32_t upper_border, uint32_t lower_border)
{
    ExtendedPads pads;

    for (int s = 0; s < station_count; ++s) {
        for (int p = 0; p < station_pads[s]; ++p)
            pads.set(s, p, own_pad(own, s, p));

        for (int j = 0; j < upper_border_pads[s]; ++j)
            pads.set(s, station_pads[s] + j, (upper_border >> (upper_border_offset[s] + j)) & 1);

        for (int j = 0; j < lower_border_pads[s]; ++j)
            pads.set(s, j - lower_border_pads[s], (lower_border >> (lower_border_offset[s] + j)) & 1);
    }
    return pads;
}

// BORDERS

uint32_t lower_edge_in_upper_layout(const PadVector& own)
{
    uint32_t border = 0;
    for (int s = 0; s < station_count; ++s)
        for (int j = 0; j < upper_border_pads[s]; ++j)
            if (own_pad(own, s, j))
                border |= 1u << (upper_border_offset[s] + j);
    return border;
}

uint32_t upper_edge_in_lower_layout(const PadVector& own)
{
    uint32_t border = 0;
    for (int s = 0; s < station_count; ++s)
        for (int j = 0; j < lower_border_pads[s]; ++j)
            if (own_pad(own, s, station_pads[s] - lower_border_pads[s] + j))
                border |= 1u << (lower_border_offset[s] + j);
    return border;
}

// LINK WORD

static int ones(uint32_t value)
{
    int count = 0;
    for (; value; value &= value - 1)
        ++count;
    return count;
}

uint16_t link_word(uint16_t payload, bool bc0, bool frame)
{
    uint16_t word = static_cast<uint16_t>((payload & 0x3FF) | (frame ? 1u << 10 : 0u));
    const bool odd = ones(word) & 1;

    // Parity makes the twelve bits odd, or even on the BC0 crossing.
    const bool parity = bc0 ? odd : !odd;
    return static_cast<uint16_t>(word | (parity ? 1u << 11 : 0u));
}

bool check_link_word(uint16_t word, bool bc0, bool frame)
{
    if (word > 0xFFF)
        return false;
    if (((word >> 10) & 1) != frame)
        return false;
    return link_word_marks_bc0(word) == bc0;
}

bool link_word_marks_bc0(uint16_t word)
{
    return (ones(word & 0xFFF) & 1) == 0;
}

// WORD CHECKS OF A LOCKED LANE

WordCheck check_locked_word(uint16_t word, bool expected_frame, bool expected_marker, bool two_before_failed)
{
    WordCheck check;
    check.frame_error = static_cast<bool>((word >> 10) & 1) != expected_frame;
    check.marker_error = link_word_marks_bc0(word) != expected_marker;
    check.chained = two_before_failed;
    return check;
}

WordCheck WordHistory::check(uint16_t word, bool expected_frame, bool expected_marker)
{
    const WordCheck result = check_locked_word(word, expected_frame, expected_marker, previous_ && before_previous_);
    before_previous_ = previous_;
    previous_ = result.own_failed();
    return result;
}

uint16_t delivered_payload(uint16_t word, const WordCheck& check)
{
    return check.failed() ? 0 : static_cast<uint16_t>(word & 0x3FF);
}

bool parity_error(uint16_t word, bool expected_marker)
{
    return link_word_marks_bc0(word) != expected_marker;
}

uint16_t slipped_word(uint16_t word, uint16_t previous, int bits)
{
    if (bits <= 0)
        return static_cast<uint16_t>(word & 0xFFF);
    if (bits >= 12)
        return slipped_word(previous, 0, bits - 12);
    const uint32_t stream = static_cast<uint32_t>(word & 0xFFF) << 12 | (previous & 0xFFF);
    return static_cast<uint16_t>((stream >> (12 - bits)) & 0xFFF);
}

bool ErrorLimit::count(bool failed, bool orbit_start)
{
    if (orbit_start)
        failures_ = 0;
    if (failed)
        ++failures_;
    return failures_ > limit;
}

// LANE PACKING

std::array<uint16_t, front_end_lanes> pack_front_end(const PadVector& own)
{
    std::array<uint16_t, front_end_lanes> payload{};
    for (int lane = 0; lane < front_end_lanes; ++lane)
        for (int j = 0; j < 10; ++j)
            if (own[10 * lane + j])
                payload[lane] |= static_cast<uint16_t>(1u << j);
    return payload;
}

static bool lane_active(uint32_t mask, int lane)
{
    return (mask >> lane) & 1;
}

PadVector unpack_front_end(const CrossingInput& input, uint32_t active_lane_mask)
{
    PadVector own;
    for (int lane = 0; lane < front_end_lanes; ++lane) {
        if (!lane_active(active_lane_mask, lane))
            continue;
        for (int j = 0; j < 10; ++j)
            own[10 * lane + j] = (input.rx_payload[lane] >> j) & 1;
    }
    return own;
}

static uint32_t gather(const CrossingInput& input, uint32_t mask, int first_lane, int lanes)
{
    uint32_t field = 0;
    for (int k = 0; k < lanes; ++k)
        if (lane_active(mask, first_lane + k))
            field |= static_cast<uint32_t>(input.rx_payload[first_lane + k] & 0x3FF) << (10 * k);
    return field;
}

uint32_t unpack_upper_border(const CrossingInput& input, uint32_t active_lane_mask)
{
    return gather(input, active_lane_mask, 24, 3);
}

uint32_t unpack_lower_border(const CrossingInput& input, uint32_t active_lane_mask)
{
    return gather(input, active_lane_mask, 27, 2);
}

static void scatter(uint16_t* payload, uint32_t field, int lanes)
{
    for (int k = 0; k < lanes; ++k)
        payload[k] = static_cast<uint16_t>((field >> (10 * k)) & 0x3FF);
}

CrossingInput pack_input(const PadVector& lower_quadrant, const PadVector& own,
                         const PadVector& upper_quadrant, uint16_t fast_command)
{
    CrossingInput input;

    const auto front_end = pack_front_end(own);
    for (int lane = 0; lane < front_end_lanes; ++lane)
        input.rx_payload[lane] = front_end[lane];

    // The upper neighbor sends its lower edge, the lower neighbor its upper edge.
    const auto upper_output = pack_neighbor_output(upper_quadrant);
    const auto lower_output = pack_neighbor_output(lower_quadrant);
    for (int k = 0; k < 3; ++k)
        input.rx_payload[24 + k] = upper_output[k];
    for (int k = 0; k < 2; ++k)
        input.rx_payload[27 + k] = lower_output[3 + k];

    input.rx_payload[fast_command_lane] = fast_command & 0x3FF;
    return input;
}

std::array<uint16_t, 5> pack_neighbor_output(const PadVector& own)
{
    std::array<uint16_t, 5> payload{};
    scatter(&payload[0], lower_edge_in_upper_layout(own), 3);
    scatter(&payload[3], upper_edge_in_lower_layout(own), 2);
    return payload;
}

}  // namespace l1mu
