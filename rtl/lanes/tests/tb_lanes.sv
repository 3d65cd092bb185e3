// Unit testbench for the lane receivers and transmitters with serial lane drivers.
`timescale 1ps/1ps

module tb_lanes;

    localparam real    UI = 25000.0 / 12.0;
    localparam integer ORBIT = 3564;
    localparam integer LANES = 30;
    localparam integer FAST = 29;
    localparam integer QUIET = 5;
    localparam integer MARKED_QUIET = 4;
    localparam integer ERROR_LANE = 7;
    localparam integer SHIFT_LANE = 9;
    localparam integer RELOCK_LANE = 12;
    localparam integer COUNTER_DELAY = 11;
    localparam integer SEARCH_DELAY = 5;
    localparam integer LOAD_SLOT = 0;
    localparam integer LOAD_ADVANCE = 1;
    localparam integer TRANSMIT_START_UI = 12;
    localparam real    ODDR_DELAY_PS = 100.0;
    localparam real    WINDOW_PS = 150.0;
    localparam integer TRIGGER_CYCLES = 18;
    localparam integer TRUE_ALIGNMENT = 11;
    localparam logic [11:0] TWIN_FLIP = 12'h600;
    localparam real    LOCK_LIMIT_US = 1000.0;

    // LANE TIMING
    // Each pin offset is the time of bit 0 of word 0 in picoseconds after grid time zero.
    real    offset_ps [0:LANES-1];
    integer expected_arrival [0:LANES-1];
    integer host_read_slot [0:LANES-1];
    integer shift_crossings [0:LANES-1];
    longint flip_word;
    real    cable_ps [0:4];
    real    right_phase_ps = 700.0;
    bit     plant;
    bit     lock_only;
    bit     fast_twin;
    bit     lock_time;
    string  fast_error;
    string  marked_error;
    logic [11:0] word_flips [0:LANES-1][longint];

    // DEVICE UNDER TEST
    logic         core_reset = 1'b1;
    logic         right_reset = 1'b1;
    logic [23:0]  frontend_lane;
    logic [4:0]   neighbor_lane;
    logic         fast_command_lane;
    logic [1:0]   grid_slot = 2'd0;
    logic [1:0]   grid_slot_next;
    logic [11:0]  reference_crossing = 12'd0;
    logic         counter_set = 1'b0;
    logic         resync = 1'b0;
    logic [29:0]  lane_mask = 30'd0;
    logic [59:0]  read_slot = 60'd0;
    logic [29:0]  relock = 30'd0;
    logic [15:0]  eye_dwell = 16'd8;
    logic [11:0]  lane_error_limit = 12'd2047;
    logic         run = 1'b0;
    logic         counter_clear = 1'b0;
    logic [4:0]   lane_select = 5'd0;
    logic [2:0]   lane_register = 3'd0;
    logic [31:0]  lane_read_data;
    logic [239:0] early_pads;
    logic         early_bc0;
    logic [239:0] search_pads;
    logic [29:0]  upper_border;
    logic [19:0]  lower_border;
    logic         search_bc0;
    logic [9:0]   fast_command_word;
    logic         fast_command_valid;
    logic         fast_command_bc0_marker;
    logic         fast_command_failed;
    logic         fast_command_past_limit;
    logic [29:0]  lane_locked;
    logic [29:0]  lane_active;
    logic [49:0]  neighbor_payload = 50'd0;
    logic         neighbor_bc0 = 1'b0;
    logic [39:0]  sorter_payload = 40'd0;
    logic         sorter_bc0 = 1'b0;
    logic [4:0]   neighbor_out;
    logic [3:0]   sorter_out;
    logic [1:0]   border_load_slot = 2'd0;
    logic [1:0]   path_load_slot = 2'd0;
    logic [49:0]  border_payload;
    logic [39:0]  path_payload = 40'd0;
    logic         path_bc0 = 1'b0;
    logic [4:0]   border_out;
    logic [3:0]   path_out;

    `include "lane_bench.svh"

    lane_receivers receivers (
        .core_clock(core_clock),
        .core_reset(core_reset),
        .eclk_left(eclk_left),
        .eclk_right(eclk_right),
        .sclk_right(sclk_right),
        .right_reset(right_reset),
        .frontend_lane(frontend_lane),
        .neighbor_lane(neighbor_lane),
        .fast_command_lane(fast_command_lane),
        .slot(slot),
        .grid_slot(grid_slot),
        .grid_slot_next(grid_slot_next),
        .slot_right(slot_right),
        .reference_crossing(reference_crossing),
        .counter_set(counter_set),
        .resync(resync),
        .orbit_length(12'(ORBIT)),
        .lane_mask(lane_mask),
        .read_slot(read_slot),
        .relock(relock),
        .eye_dwell(eye_dwell),
        .neighbor_read_delay(3'(SEARCH_DELAY)),
        .lane_error_limit(lane_error_limit),
        .run(run),
        .counter_clear(counter_clear),
        .lane_select(lane_select),
        .lane_register(lane_register),
        .lane_read_data(lane_read_data),
        .early_pads(early_pads),
        .early_bc0(early_bc0),
        .search_pads(search_pads),
        .upper_border(upper_border),
        .lower_border(lower_border),
        .search_bc0(search_bc0),
        .fast_command_word(fast_command_word),
        .fast_command_valid(fast_command_valid),
        .fast_command_bc0_marker(fast_command_bc0_marker),
        .fast_command_failed(fast_command_failed),
        .fast_command_past_limit(fast_command_past_limit),
        .lane_locked(lane_locked),
        .lane_active(lane_active)
    );

    lane_transmitters transmitters (
        .core_clock(core_clock),
        .core_reset(core_reset),
        .slot(slot),
        .neighbor_load_slot(2'(LOAD_SLOT)),
        .sorter_load_slot(2'(LOAD_SLOT)),
        .quiet(1'b0),
        .eclk_right(eclk_right),
        .sclk_right(sclk_right),
        .right_reset(right_reset),
        .slot_right(slot_right),
        .neighbor_payload(neighbor_payload),
        .neighbor_bc0(neighbor_bc0),
        .sorter_payload(sorter_payload),
        .sorter_bc0(sorter_bc0),
        .neighbor_out(neighbor_out),
        .sorter_out(sorter_out)
    );

    // TRANSMITTERS WIRED AS AT THE TOP
    // The border words come from the early tap through the border select with early_bc0, and the sorter
    // words carry the search tap's BC0 flag as the trigger path does. Both load slots follow the
    // fast-command read slot as the timing unit sets them. Their outputs are sampled, not looped back.
    border_select border (
        .pads(early_pads),
        .payload(border_payload)
    );

    lane_transmitters top_transmitters (
        .core_clock(core_clock),
        .core_reset(core_reset),
        .slot(slot),
        .neighbor_load_slot(border_load_slot),
        .sorter_load_slot(path_load_slot),
        .quiet(1'b0),
        .eclk_right(eclk_right),
        .sclk_right(sclk_right),
        .right_reset(right_reset),
        .slot_right(slot_right),
        .neighbor_payload(border_payload),
        .neighbor_bc0(early_bc0),
        .sorter_payload(path_payload),
        .sorter_bc0(path_bc0),
        .neighbor_out(border_out),
        .sorter_out(path_out)
    );

    // LINK WORDS
    function automatic logic [9:0] payload_of(int lane, int unsigned crossing);
        logic [31:0] mixed;
        if (lane == QUIET)
            return 10'd0;
        if (lane == FAST || lane == MARKED_QUIET)
            return {9'd0, crossing == 0};
        mixed = crossing * 32'd2654435761 + lane * 32'd40503;
        return mixed[21:12] ^ mixed[9:0];
    endfunction

    // SERIAL DRIVERS
    logic pad [0:24];

    generate
        for (genvar k = 0; k < 24; k++) begin : frontend_pads
            assign frontend_lane[k] = pad[k];
        end
    endgenerate
    assign fast_command_lane = pad[24];

    task automatic drive_lane(int lane, int pad_index);
        longint m;
        longint n;
        logic [11:0] word;
        for (m = 0; ; m++) begin
            n = m - shift_crossings[lane];
            word = link_word(payload_of(lane, crossing_of(n)), n[0], crossing_of(n) == 0);
            if (lane == ERROR_LANE && n == flip_word)
                word[11] = !word[11];
            if (word_flips[lane].exists(n))
                word ^= word_flips[lane][n];
            for (int j = 0; j < 12; j++) begin
                longint t;
                t = longint'((12.0 * m + j) * UI + offset_ps[lane] + 0.5);
                if (t > $time)
                    #(t - $time);
                pad[pad_index] = word[j];
            end
        end
    endtask

    // Neighbor inputs are the transmitters' own neighbor outputs after a cable.
    logic cable_end [0:4];

    task automatic carry(input int k, input logic value, input longint delay);
        #(delay) cable_end[k] = value;
    endtask

    generate
        for (genvar k = 0; k < 5; k++) begin : loopback
            initial cable_end[k] = 1'b0;
            always @(posedge neighbor_out[k] or negedge neighbor_out[k])
                fork
                    carry(k, neighbor_out[k], longint'(cable_ps[k]));
                join_none
            assign neighbor_lane[k] = cable_end[k];
        end
    endgenerate

    // TRANSMIT PAYLOADS
    // The words of crossing n are loaded in grid crossing n + LOAD_ADVANCE.
    always @(posedge core_clock) begin
        if (slot == 2'((LOAD_SLOT + 2) % 3)) begin : next_load
            longint load_crossing;
            longint n;
            load_crossing = grid_crossing + (LOAD_SLOT == 0 ? 1 : 0);
            n = load_crossing - LOAD_ADVANCE;
            for (int k = 0; k < 5; k++)
                neighbor_payload[10 * k +: 10] <= payload_of(24 + k, crossing_of(n));
            for (int k = 0; k < 4; k++)
                sorter_payload[10 * k +: 10] <= payload_of(40 + k, crossing_of(n));
            neighbor_bc0 <= crossing_of(n) == 0;
            sorter_bc0 <= crossing_of(n) == 0;
        end
    end

    // OUTPUT SAMPLING
    // Bit j of a word loaded in core slot s of grid crossing c is sampled in the middle of unit interval
    // 12c + 4s + 12 + j. Source 0 is the sorter outputs of the looped-back transmitters, 1 and 2 the
    // neighbor and sorter outputs of those wired as at the top.
    task automatic sample_words(input longint c, input int load_slot, input int source, output logic [11:0] seen [0:4]);
        for (int j = 0; j < 12; j++) begin
            longint t;
            t = longint'((12.0 * c + 4 * load_slot + TRANSMIT_START_UI + j + 0.5) * UI + right_phase_ps + ODDR_DELAY_PS + 0.5);
            #(t - $time);
            for (int k = 0; k < 5; k++)
                seen[k][j] = source == 1 ? border_out[k] : k == 4 ? 1'b0 : source == 0 ? sorter_out[k] : path_out[k];
        end
    endtask

    // SORTER OUTPUT CHECK
    integer sorter_words = 0;
    integer sorter_errors = 0;
    bit     sorter_checking = 1'b0;

    initial begin : sorter_check
        longint c;
        logic [11:0] seen [0:4];
        logic [3:0]  last_frame;
        bit          first = 1'b1;
        wait (sorter_checking);
        c = grid_crossing + 2;
        forever begin
            sample_words(c, LOAD_SLOT, 0, seen);
            for (int k = 0; k < 4; k++) begin
                longint n;
                n = c - LOAD_ADVANCE;
                if (seen[k][9:0] != payload_of(40 + k, crossing_of(n))
                    || ^seen[k] != (crossing_of(n) != 0)
                    || (!first && seen[k][10] == last_frame[k]))
                    sorter_errors++;
                last_frame[k] = seen[k][10];
            end
            first = 1'b0;
            sorter_words++;
            c++;
        end
    end

    // DATA CHECK
    // Every lane that should be active is compared with the words of its crossing in every cycle, every other
    // lane must read zero. The early tap follows the grid crossing, the search tap the crossing that starts at
    // grid slot 1.
    integer data_crossings = 0;
    integer data_errors = 0;
    integer flag_errors = 0;
    integer lane_data_errors [0:LANES-1] = '{default: 0};
    integer command_words = 0;
    integer command_errors = 0;
    bit     data_checking = 1'b0;
    logic [29:0] expect_active = 30'h3FFFFFFF;
    logic [11:0] search_reference = 12'd0;
    bit          search_set = 1'b0;

    always @(posedge core_clock) begin
        if (grid_slot == 2'd0) begin
            search_reference <= reference_crossing;
            search_set <= counter_set;
        end
        if (data_checking && counter_set && search_set) begin : compare
            int unsigned early_crossing;
            int unsigned search_crossing;
            logic [9:0]  expected;
            logic [9:0]  seen;
            early_crossing = crossing_of(longint'(reference_crossing) - (plant ? 1 : 0));
            search_crossing = crossing_of(longint'(search_reference) - SEARCH_DELAY);
            if (grid_slot == 2'd1)
                data_crossings++;
            if (lane_active != expect_active)
                data_errors++;
            for (int k = 0; k < 24; k++) begin
                expected = expect_active[k] ? payload_of(k, early_crossing) : 10'd0;
                if (early_pads[10 * k +: 10] != expected) begin
                    data_errors++;
                    lane_data_errors[k]++;
                end
                expected = expect_active[k] ? payload_of(k, search_crossing) : 10'd0;
                if (search_pads[10 * k +: 10] != expected) begin
                    data_errors++;
                    lane_data_errors[k]++;
                end
            end
            for (int k = 0; k < 5; k++) begin
                seen = k < 3 ? upper_border[10 * k +: 10] : lower_border[10 * (k - 3) +: 10];
                expected = expect_active[24 + k] ? payload_of(24 + k, search_crossing) : 10'd0;
                if (seen != expected) begin
                    data_errors++;
                    lane_data_errors[24 + k]++;
                end
            end
            if (early_bc0 != (early_crossing == 0) || search_bc0 != (search_crossing == 0))
                flag_errors++;

            // The word read in grid slot 2 belongs to the crossing that starts next.
            if (grid_slot == 2'd2 && fast_command_valid) begin
                command_words++;
                if (fast_command_word != payload_of(FAST, crossing_of(longint'(reference_crossing) + 1)))
                    command_errors++;
            end
        end
    end

    // TOP-LEVEL OUTPUTS
    // From lock on, early_bc0 and search_bc0 must follow the counter, also while a resync has cleared
    // counter_set, and the search tap must hold one word through grid slots 1, 2 and 0 of its crossing.
    bit          top_checking = 1'b0;
    integer      early_flag_misses = 0;
    integer      search_flag_misses = 0;
    integer      search_bc0_cycles = 0;
    integer      search_bc0_seen = 0;
    integer      search_slot_mismatches = 0;
    integer      search_gate_moves = 0;
    logic [289:0] search_slot_one;
    logic [29:0] active_slot_one;
    bit          search_slot_held = 1'b0;

    always @(posedge core_clock)
        if (top_checking) begin : markers
            bit search_marker;
            search_marker = crossing_of(longint'(search_reference) - SEARCH_DELAY) == 0;
            if (early_bc0 != (reference_crossing == 12'd0))
                early_flag_misses++;
            if (search_bc0 != search_marker)
                search_flag_misses++;
            if (search_marker) begin
                search_bc0_cycles++;
                if (search_bc0)
                    search_bc0_seen++;
            end

            if (grid_slot == 2'd1) begin
                search_slot_one <= {lower_border, upper_border, search_pads};
                active_slot_one <= lane_active;
                search_slot_held <= 1'b1;
            end else if (search_slot_held) begin
                if ({lower_border, upper_border, search_pads} != search_slot_one)
                    search_slot_mismatches++;
                if (lane_active != active_slot_one)
                    search_gate_moves++;
            end
        end

    // LOAD RECORDS
    // The border word of each load is kept as the early tap gave it in the load slot and in the slot after,
    // so a word sent whole under either gate passes and a torn one fails.
    logic [49:0] border_loaded [0:7];
    logic [49:0] border_next [0:7];
    logic [11:0] border_crossing [0:7];
    logic [11:0] path_crossing [0:7];

    always @(posedge core_clock) begin
        if (slot == border_load_slot) begin
            border_loaded[grid_crossing % 8] <= border_payload;
            border_crossing[grid_crossing % 8] <= reference_crossing;
        end
        if (slot == 2'((int'(border_load_slot) + 1) % 3))
            border_next[(grid_crossing - (border_load_slot == 2'd2 ? 1 : 0)) % 8] <= border_payload;
    end

    // TRIGGER PATH STAND-IN
    // The sorter word of a search crossing loads TRIGGER_CYCLES after that crossing starts, in grid slot 1
    // six crossings on, and carries the search tap's BC0 flag of grid slot 1 as the trigger path does.
    logic [11:0] search_crossings [0:5];
    logic [5:0]  search_marks = 6'd0;

    always @(posedge core_clock) begin
        if (grid_slot == 2'd1) begin
            search_marks <= {search_marks[4:0], search_bc0};
            search_crossings[0] <= 12'(crossing_of(longint'(reference_crossing) - SEARCH_DELAY));
            for (int i = 1; i < 6; i++)
                search_crossings[i] <= search_crossings[i - 1];
        end
        if (grid_slot == 2'd0) begin
            path_bc0 <= search_marks[5];
            for (int k = 0; k < 4; k++)
                path_payload[10 * k +: 10] <= payload_of(40 + k, int'(search_crossings[5]));
            path_crossing[(grid_crossing + (slot == 2'd2 ? 1 : 0)) % 8] <= search_crossings[5];
        end
    end

    // TOP-LEVEL WORD CHECK
    // A word must carry its crossing's payload, odd parity and even on crossing 0, and the toggled frame bit.
    integer border_words = 0;
    integer border_errors = 0;
    integer border_gate_changes = 0;
    integer path_words = 0;
    integer path_errors = 0;
    integer path_bc0_words = 0;
    integer path_bc0_even = 0;

    initial begin : border_check
        longint c;
        logic [11:0] seen [0:4];
        logic [4:0]  last_frame;
        bit          first = 1'b1;
        wait (top_checking);
        c = grid_crossing + 2;
        forever begin
            sample_words(c, int'(border_load_slot), 1, seen);
            for (int k = 0; k < 5; k++) begin
                logic [9:0] loaded;
                logic [9:0] next;
                loaded = border_loaded[c % 8][10 * k +: 10];
                next = border_next[c % 8][10 * k +: 10];
                if (loaded != next)
                    border_gate_changes++;
                if ((seen[k][9:0] != loaded && seen[k][9:0] != next)
                    || ^seen[k] != (border_crossing[c % 8] != 12'd0)
                    || (!first && seen[k][10] == last_frame[k]))
                    border_errors++;
                last_frame[k] = seen[k][10];
            end
            first = 1'b0;
            border_words++;
            c++;
        end
    end

    initial begin : path_check
        longint c;
        logic [11:0] seen [0:4];
        logic [3:0]  last_frame;
        bit          first = 1'b1;
        wait (top_checking);
        c = grid_crossing + 2;
        forever begin
            sample_words(c, int'(path_load_slot), 2, seen);
            for (int k = 0; k < 4; k++) begin
                int unsigned n;
                n = int'(path_crossing[c % 8]);
                if (n == 0) begin
                    path_bc0_words++;
                    if (^seen[k] == 1'b0)
                        path_bc0_even++;
                end
                if (seen[k][9:0] != payload_of(40 + k, n) || ^seen[k] != (n != 0)
                    || (!first && seen[k][10] == last_frame[k]))
                    path_errors++;
                last_frame[k] = seen[k][10];
            end
            first = 1'b0;
            path_words++;
            c++;
        end
    end

    task automatic run_data_check(input string name, input integer crossings);
        integer errors_before;
        integer flags_before;
        integer crossings_before;
        errors_before = data_errors;
        flags_before = flag_errors;
        crossings_before = data_crossings;
        data_checking = 1'b1;
        wait_crossings(crossings);
        data_checking = 1'b0;
        $display("     %0d crossings, %0d word errors, %0d flag errors", data_crossings - crossings_before,
                 data_errors - errors_before, flag_errors - flags_before);
        check(name, data_errors == errors_before && flag_errors == flags_before
                    && data_crossings - crossings_before >= crossings - 2);
    endtask

    // TASKS
    task automatic finish();
        check_delay_taps();
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "lane unit test failed");
        $finish;
    endtask

    task automatic wait_active(input logic [29:0] wanted, input integer orbits, output bit reached);
        longint limit;
        limit = grid_crossing + longint'(orbits) * ORBIT;
        reached = 1'b0;
        while (grid_crossing < limit && !reached) begin
            @(posedge core_clock);
            reached = lane_active == wanted;
        end
    endtask

    function automatic int arrival_of(real offset, real phase);
        return (11 + int'($floor((offset - phase) / UI))) % 12;
    endfunction

    function automatic int slot_for(int arrival);
        for (int r = 0; r < 3; r++)
            if ((4 * r - arrival + 12) % 12 >= 2 && (4 * r - arrival + 12) % 12 <= 5)
                return r;
        return 0;
    endfunction

    // Centre of the widest run of taps whose sampling point keeps the window away from every data edge.
    function automatic int eye_center(real offset, real phase);
        int best_start = 0;
        int best_length = 0;
        int run = 0;
        for (int t = 0; t < 128; t++) begin
            real position;
            position = (-(offset - phase) - t * 25.0) / UI;
            position = (position - $floor(position)) * UI;
            if (position > WINDOW_PS && position < UI - WINDOW_PS) begin
                run++;
                if (run > best_length) begin
                    best_length = run;
                    best_start = t - run + 1;
                end
            end else begin
                run = 0;
            end
        end
        return best_start + best_length / 2;
    endfunction

    // QUIET LANE WATCH
    // Record whether the quiet lane tried to lock one bit late.
    int late_attempts = 0;

    always @(posedge core_clock)
        if (receivers.lanes[QUIET].receiver.state == 3'd3 && receivers.lanes[QUIET].receiver.alignment == 4'd0
            && receivers.lanes[QUIET].receiver.found_marker == 1'b0 && receivers.lanes[QUIET].receiver.count == 16'd0
            && receivers.lanes[QUIET].receiver.check_event)
            late_attempts++;

    // LATE TWIN WATCH
    // A lane whose BC0 word carries payload bit 0 passes the whole lock orbit one bit late, where alignment 0
    // is the late twin of alignment 11. Count the attempts at alignment 0 that reach the end of their orbit.
    int late_orbits [0:LANES-1] = '{default: 0};

    logic [2:0] twin_state [0:LANES-1];
    logic [1:0] twin_step [0:LANES-1];
    logic [3:0] twin_alignment [0:LANES-1];
    logic       twin_found [0:LANES-1];
    logic       twin_true_flagged [0:LANES-1];

    for (genvar k = 0; k < LANES; k++) begin : late_twins
        if (k == MARKED_QUIET || k == FAST) begin : watched
            assign twin_state[k] = receivers.lanes[k].receiver.state;
            assign twin_step[k] = receivers.lanes[k].receiver.step;
            assign twin_alignment[k] = receivers.lanes[k].receiver.alignment;
            assign twin_found[k] = receivers.lanes[k].receiver.found_marker;
            assign twin_true_flagged[k] = receivers.lanes[k].receiver.alignment_errors[TRUE_ALIGNMENT];

            always @(posedge core_clock)
                if (receivers.lanes[k].receiver.state == 3'd3 && receivers.lanes[k].receiver.alignment == 4'd0
                    && receivers.lanes[k].receiver.found_marker && receivers.lanes[k].receiver.count_orbit_end
                    && receivers.lanes[k].receiver.check_event)
                    late_orbits[k]++;
        end
    end

    // The first attempt's wait for its marker tells the lock-time runs which orbit phase waits longest.
    longint first_attempt = -1;
    longint first_marker = -1;

    always @(posedge core_clock) begin
        if (first_attempt < 0 && twin_state[FAST] == 3'd3)
            first_attempt = grid_crossing;
        if (first_attempt >= 0 && first_marker < 0 && twin_found[FAST])
            first_marker = grid_crossing;
    end

    // LATE-TWIN ERRORS
    // Mask 0x600 inverts the true frame bit and payload bit 9 of an idle word. The true alignment sees a frame
    // error there. The late twin reads both bits in its payload, so its parity holds and its payload bit 9
    // keeps its value into and out of that word. With +fast_error or +marked_error lane 29 or lane 4 gets one
    // such word in its late attempt (attempt), one in the dwell before that attempt (dwell), or three or eight
    // spread over the attempt's orbit (three, steady). Eight give the late twin sixteen steady words, which
    // only the fast-command lane may refuse, so steady is for lane 29 alone.
    bit twin_planted [0:LANES-1] = '{default: 0};
    bit twin_dwell_seen [0:LANES-1] = '{default: 0};
    int twin_orbits_before [0:LANES-1] = '{default: 0};

    function automatic longint word_now(int lane);
        return longint'($floor(($realtime - offset_ps[lane]) / (12.0 * UI))) - shift_crossings[lane];
    endfunction

    function automatic string twin_title(string where);
        if (where == "dwell")
            return "one frame and bit-9 error in the dwell before its attempt";
        if (where == "three")
            return "three frame and bit-9 errors in its attempt";
        if (where == "steady")
            return "eight frame and bit-9 errors in its attempt";
        return "one frame and bit-9 error in its attempt";
    endfunction

    task automatic flip_idle(input int lane, input longint n);
        if (crossing_of(n) == 0 || crossing_of(n) == ORBIT - 1)
            $fatal(1, "late-twin error on lane %0d would hit crossing %0d", lane, crossing_of(n));
        word_flips[lane][n] = TWIN_FLIP;
    endtask

    // The word after next is flipped, because the driver may already hold the next one.
    task automatic plant_twin_errors(input int lane, input string where);
        longint n;
        longint first;
        if (where != "attempt" && where != "dwell" && where != "three" && (where != "steady" || lane != FAST))
            $fatal(1, "no late-twin error '%s' for lane %0d", where, lane);
        if (where == "dwell") begin
            do
                @(posedge core_clock);
            while (twin_state[lane] != 3'd2 || twin_step[lane] != 2'd1);
            first = word_now(lane) + 2;
            flip_idle(lane, first);
            do
                @(posedge core_clock);
            while (twin_state[lane] != 3'd3);
            twin_dwell_seen[lane] = twin_alignment[lane] == 4'd0 && twin_true_flagged[lane];
        end else begin
            do
                @(posedge core_clock);
            while (twin_state[lane] != 3'd3 || twin_alignment[lane] != 4'd0 || !twin_found[lane]);
            n = word_now(lane) + 2;
            twin_orbits_before[lane] = late_orbits[lane];
            first = n + (where == "attempt" ? 1000 : 300);
            if (where == "attempt")
                flip_idle(lane, first);
            else
                for (int j = 0; j < (where == "steady" ? 8 : 3); j++)
                    flip_idle(lane, first + 400 * j);
        end
        $display("     lane %0d late-twin error (%s) from crossing %0d", lane, where, crossing_of(first));
        twin_planted[lane] = 1'b1;
    endtask

    // The attempt errors must lie inside a late orbit that reached its end, the dwell error must have marked
    // the true alignment before the late attempt started.
    function automatic bit twin_error_placed(int lane, string where);
        if (!twin_planted[lane])
            return 1'b0;
        if (where == "dwell")
            return twin_dwell_seen[lane] && late_orbits[lane] > 0;
        return late_orbits[lane] > twin_orbits_before[lane];
    endfunction

    // REGISTERED LOCK CONTROL FLAGS
    // The count flags, the tap ready flag, the last-tap flag and the clean flag of the alignment are
    // registered in the lane. The count flags must equal the compares of the count one cycle earlier, and
    // those of the present count whenever a lock attempt or a locked lane checks a word, or stores one
    // while locked or after the first marker. The ready flag may only lag and the last-tap flag must hold while the lane dwells. A choice
    // must see the flag of its own alignment from the cycle before. The sweep tracker of the lane's side
    // must have taken a lane's judgement before the lane judges its next tap.
    int flag_mismatches = 0;

    for (genvar k = 0; k < LANES; k++) begin : registered_flags
        logic [11:0] previous_errors;
        logic [3:0]  previous_alignment;
        logic [11:0] previous_count;
        logic        judgement_overrun;
        logic        flags_used;
        logic [2:0]  flags_seen;
        logic [2:0]  flags_earlier;
        logic [2:0]  flags_now;

        assign flags_used = receivers.lanes[k].receiver.counting
                            && (receivers.lanes[k].receiver.check_event
                                || (receivers.lanes[k].receiver.word_event
                                    && (receivers.lanes[k].receiver.locked || receivers.lanes[k].receiver.found_marker)));
        assign flags_seen = {receivers.lanes[k].receiver.count_zero, receivers.lanes[k].receiver.count_orbit_end,
                             receivers.lanes[k].receiver.count_timeout};
        assign flags_earlier = {previous_count == 12'd0, previous_count == 12'(ORBIT - 1), previous_count == 12'd4094};
        assign flags_now = {receivers.lanes[k].receiver.count == 12'd0, receivers.lanes[k].receiver.count == 12'(ORBIT - 1),
                            receivers.lanes[k].receiver.count == 12'd4094};

        // The left tracker holds the fast-command lane as its lane 24.
        if (k >= 24 && k < FAST) begin : right_tracker
            assign judgement_overrun = receivers.sweep_right.judged[k - 24] && receivers.sweep_right.pending[k - 24];
        end else begin : left_tracker
            localparam integer INDEX = k == FAST ? 24 : k;
            assign judgement_overrun = receivers.sweep_left.judged[INDEX] && receivers.sweep_left.pending[INDEX];
        end

        always @(posedge core_clock) begin
            previous_errors <= receivers.lanes[k].receiver.alignment_errors;
            previous_alignment <= receivers.lanes[k].receiver.alignment;
            previous_count <= receivers.lanes[k].receiver.count;
        end

        always @(posedge core_clock)
            if (!core_reset) begin
                if (flags_seen != flags_earlier || (flags_used && flags_seen != flags_now)
                    || (receivers.lanes[k].receiver.state == 3'd2 && receivers.lanes[k].receiver.step == 2'd2
                        && !receivers.lanes[k].receiver.choose_wait
                        && (receivers.lanes[k].receiver.alignment != previous_alignment
                            || receivers.lanes[k].receiver.alignment_clean != !previous_errors[previous_alignment]))
                    || (receivers.lanes[k].receiver.tap_ready
                        && (receivers.lanes[k].receiver.tap != receivers.lanes[k].receiver.tap_target
                            || receivers.lanes[k].receiver.tap_move))
                    || (receivers.lanes[k].receiver.step == 2'd1
                        && receivers.lanes[k].receiver.target_last != (receivers.lanes[k].receiver.tap_target == 7'd127))
                    || judgement_overrun)
                    flag_mismatches++;
            end
    end

    // DELAY LINE TAP
    // A lane counts as settled once its tap count has held for a whole dwell period, as long as the settling
    // wait of the eye sweep, so the clearing and judging ticks, the alignment dwell and lock are all sampled.
    // This is safe because the pad takes each step at most one core cycle after the count, and a count that
    // has held for nine or more cycles has no step left on its way to the delay line.
    int     tap_samples [0:LANES-1] = '{default: 0};
    int     tap_mismatches [0:LANES-1] = '{default: 0};
    longint tap_first_time [0:LANES-1];
    int     tap_first_pad [0:LANES-1];
    int     tap_first_lane [0:LANES-1];
    int     settle_cycles;

    assign settle_cycles = 3 * (eye_dwell < 16'd3 ? 3 : int'(eye_dwell));

    for (genvar k = 0; k < LANES; k++) begin : delay_taps
        logic [6:0] lane_tap;
        logic [6:0] previous_tap = 7'd0;
        int         pad_tap;
        int         held = 0;

        assign lane_tap = receivers.lanes[k].receiver.tap;
        assign pad_tap = receivers.input_pads[k].delay.tap;

        always @(posedge core_clock) begin
            previous_tap <= lane_tap;
            if (core_reset || lane_tap != previous_tap)
                held <= 0;
            else if (held < settle_cycles)
                held <= held + 1;

            if (!core_reset && held >= settle_cycles) begin
                tap_samples[k]++;
                if (pad_tap != int'(lane_tap)) begin
                    if (tap_mismatches[k] == 0) begin
                        tap_first_time[k] = $time;
                        tap_first_pad[k] = pad_tap;
                        tap_first_lane[k] = int'(lane_tap);
                    end
                    tap_mismatches[k]++;
                end
            end
        end
    end

    task automatic check_delay_taps();
        int samples;
        int mismatches;
        int unsampled;
        samples = 0;
        mismatches = 0;
        unsampled = 0;
        for (int k = 0; k < LANES; k++) begin
            samples += tap_samples[k];
            mismatches += tap_mismatches[k];
            if (tap_samples[k] == 0)
                unsampled++;
            if (tap_mismatches[k] != 0)
                $display("     lane %0d delay line off its tap in %0d of %0d settled cycles, first at %0d ps with %0d against %0d",
                         k, tap_mismatches[k], tap_samples[k], tap_first_time[k], tap_first_pad[k], tap_first_lane[k]);
        end
        $display("     %0d settled lane cycles sampled, %0d lanes never settled, %0d off the lane's tap", samples, unsampled,
                 mismatches);
        check("delay line holds the lane's tap whenever the lane is settled", mismatches == 0 && unsampled == 0);
    endtask

    // ACTIVITY WATCH
    bit watch_error_lane = 1'b0;
    int error_lane_drops = 0;

    always @(posedge core_clock)
        if (watch_error_lane && !lane_active[ERROR_LANE])
            error_lane_drops++;

    // SEQUENCE
    initial begin : steps
        logic [31:0] value;
        logic [31:0] earlier;
        bit          reached;
        int          margin_lane;
        int          bad_slot;
        string       name;
        int          dwell_value;
        int          orbit_phase = 0;

        plant = $test$plusargs("plant");
        lock_only = $test$plusargs("lock_only");
        fast_twin = $test$plusargs("fast_twin");
        lock_time = $test$plusargs("lock_time");
        if (!$value$plusargs("fast_error=%s", fast_error))
            fast_error = "";
        if (!$value$plusargs("marked_error=%s", marked_error))
            marked_error = "";
        flip_word = -1;
        for (int k = 0; k < LANES; k++)
            shift_crossings[k] = 0;
        if ($value$plusargs("eye_dwell=%d", dwell_value))
            eye_dwell = 16'(dwell_value);
        if ($value$plusargs("orbit_phase=%d", orbit_phase))
            shift_crossings[FAST] = orbit_phase;

        read_timing_table();

        // The transmitters' word leaves with its bit 0 at 12c + 4 * LOAD_SLOT + 12 unit intervals.
        for (int k = 0; k < 5; k++)
            offset_ps[24 + k] = (12.0 * LOAD_ADVANCE + 4 * LOAD_SLOT + TRANSMIT_START_UI) * UI + right_phase_ps + ODDR_DELAY_PS + cable_ps[k];

        // Host read slots, two to five unit intervals after each measured arrival.
        for (int k = 0; k < LANES; k++) begin
            expected_arrival[k] = arrival_of(offset_ps[k], k >= 24 && k < 29 ? right_phase_ps : 0.0);
            host_read_slot[k] = slot_for(expected_arrival[k]);
            read_slot[2 * k +: 2] = 2'(host_read_slot[k]);
        end
        border_load_slot = 2'((host_read_slot[FAST] + 2) % 3);
        path_load_slot = 2'(host_read_slot[FAST]);

        // The lock-time run drives lane 29 alone.
        if (!lock_time)
            for (int k = 0; k < 24; k++)
                fork
                    automatic int lane = k;
                    drive_lane(lane, lane);
                join_none
        fork
            drive_lane(FAST, 24);
        join_none

        if (fast_error != "")
            fork
                plant_twin_errors(FAST, fast_error);
            join_none
        if (marked_error != "")
            fork
                plant_twin_errors(MARKED_QUIET, marked_error);
            join_none

        // RESET
        repeat (20) @(posedge core_clock);
        core_reset = 1'b0;
        right_reset = 1'b0;
        sorter_checking = !lock_time;

        // LOCK TIME
        // Lane 29 in its late-twin phase, from the core leaving reset to the lane's lock, at the orbit phase
        // that +orbit_phase gives its BC0.
        if (lock_time) begin : lock_time_run
            real    released;
            real    microseconds;
            longint limit;
            released = $realtime;
            limit = grid_crossing + 2 * 40000;
            while (!lane_locked[FAST] && grid_crossing < limit)
                @(posedge core_clock);
            microseconds = ($realtime - released) / 1.0e6;
            read_register(FAST, 1, value);
            $display("     lane 29 locked %0d, %0.2f us after reset at orbit phase %0d, EYE_DWELL %0d, alignment %0d, arrival %0d, late orbits %0d",
                     lane_locked[FAST], microseconds, orbit_phase, eye_dwell, value[19:16], value[23:20], late_orbits[FAST]);
            $display("     first attempt waited %0d crossings for its marker", first_marker - first_attempt);
            check("lane 29 in its late-twin phase locks at alignment 11 within 1 ms of reset",
                  lane_locked[FAST] && microseconds <= LOCK_LIMIT_US && late_orbits[FAST] > 0
                  && value[19:16] == 4'(TRUE_ALIGNMENT) && value[23:20] == 4'(expected_arrival[FAST]));
            finish();
        end

        // LOCK
        wait_active(30'h3FFFFFFF, 8, reached);
        $display("     lanes active at crossing %0d, active %h", grid_crossing, lane_active);
        check("every lane centers its eye, locks and deskews", reached);

        begin : status_check
            int arrival_errors = 0;
            int tap_errors = 0;
            for (int k = 0; k < LANES; k++) begin
                int center;
                int tap;
                read_register(k, 1, value);
                tap = int'(value[14:8]);
                center = eye_center(offset_ps[k], k >= 24 && k < 29 ? right_phase_ps : 0.0);
                if (int'(value[23:20]) != expected_arrival[k])
                    arrival_errors++;
                if (tap < center - 3 || tap > center + 3)
                    tap_errors++;
                $display("     lane %0d status %h tap %0d center %0d arrival %0d expected %0d", k, value, tap, center,
                         value[23:20], expected_arrival[k]);
            end
            check("arrival in LANE_STATUS equals the driven arrival", arrival_errors == 0);
            check("delay tap within three taps of the eye center", tap_errors == 0);
        end

        top_checking = 1'b1;

        if (lock_only)
            finish();

        // FAST-COMMAND LANE AT GRID UNIT INTERVAL 1
        // With the table that puts lane 29's last bit in grid unit interval 1, alignment 0 is its late twin
        // and the first one it tries.
        if (fast_twin) begin
            run_data_check("lanes deliver one crossing at both taps with lane 29 at grid unit interval 1", 100);
            read_register(FAST, 1, value);
            $display("     lane 29 late orbits %0d, alignment %0d, arrival %0d, %0d command words, %0d errors",
                     late_orbits[FAST], value[19:16], value[23:20], command_words, command_errors);
            check("fast-command lane at grid unit interval 1 refuses its late twin, locks at alignment 11 and decodes its commands",
                  late_orbits[FAST] > 0 && value[19:16] == 4'd11 && value[23:20] == 4'(expected_arrival[FAST])
                  && command_words >= 100 && command_errors == 0);
            if (fast_error != "")
                check({"late twin with ", twin_title(fast_error), ": lane 29 refuses it, locks at alignment 11 and decodes its commands"},
                      twin_error_placed(FAST, fast_error) && value[19:16] == 4'(TRUE_ALIGNMENT)
                      && value[23:20] == 4'(expected_arrival[FAST]) && command_words >= 100 && command_errors == 0);
            if (marked_error != "") begin
                read_register(MARKED_QUIET, 1, value);
                $display("     lane %0d late orbits %0d, alignment %0d, arrival %0d, data errors %0d", MARKED_QUIET,
                         late_orbits[MARKED_QUIET], value[19:16], value[23:20], lane_data_errors[MARKED_QUIET]);
                check({"late twin with ", twin_title(marked_error), ": quiet lane 4 with payload bit 0 on BC0 locks at alignment 11 and delivers its words"},
                      twin_error_placed(MARKED_QUIET, marked_error) && value[19:16] == 4'(TRUE_ALIGNMENT)
                      && value[23:20] == 4'(expected_arrival[MARKED_QUIET]) && lane_data_errors[MARKED_QUIET] == 0);
            end
            finish();
        end

        // DESKEW
        run_data_check("lanes of different skews deliver one crossing at both taps", 300);
        check("sorter words leave at the stated unit intervals", sorter_words > 100 && sorter_errors == 0);
        $display("     %0d sorter crossings, %0d errors", sorter_words, sorter_errors);

        if (plant)
            finish();

        // QUIET LANE
        read_register(QUIET, 1, value);
        check("quiet lane tried the alignment one bit late and did not lock on it",
              late_attempts > 0 && value[19:16] == 4'd11 && value[23:20] == 4'(expected_arrival[QUIET]));

        // QUIET LANE WITH A MARKED BC0
        read_register(MARKED_QUIET, 1, value);
        $display("     lane %0d late orbits %0d, alignment %0d, arrival %0d, data errors %0d", MARKED_QUIET,
                 late_orbits[MARKED_QUIET], value[19:16], value[23:20], lane_data_errors[MARKED_QUIET]);
        check("quiet lane with payload bit 0 on BC0 passes the late orbit and locks at its true alignment",
              late_orbits[MARKED_QUIET] > 0 && value[19:16] == 4'd11 && value[23:20] == 4'(expected_arrival[MARKED_QUIET])
              && lane_data_errors[MARKED_QUIET] == 0);

        // BIT ERROR ON BC0
        read_register(ERROR_LANE, 3, earlier);
        flip_word = (grid_crossing / ORBIT + 2) * ORBIT;
        watch_error_lane = 1'b1;
        wait (grid_crossing > flip_word + ORBIT + 100);
        watch_error_lane = 1'b0;
        read_register(ERROR_LANE, 3, value);
        $display("     parity errors %0d before, %0d after, %0d cycles inactive", earlier, value, error_lane_drops);
        check("single bit error on BC0 counts one parity error", value == earlier + 1);
        read_register(ERROR_LANE, 4, value);
        check("single bit error on BC0 keeps the lane locked and active", value == 0 && error_lane_drops == 0);

        // WHOLE-CROSSING SHIFT
        read_register(SHIFT_LANE, 1, earlier);
        shift_crossings[SHIFT_LANE] = -1;
        expect_active[SHIFT_LANE] = 1'b0;
        wait_active(30'h3FFFFFFF & ~(30'd1 << SHIFT_LANE), 4, reached);
        wait_crossings(COUNTER_DELAY);
        read_register(SHIFT_LANE, 4, value);
        check("lane moved by one crossing is unlocked and masked", reached && value == 1);
        wait_active(30'h3FFFFFFF, 4, reached);
        expect_active[SHIFT_LANE] = 1'b1;
        read_register(SHIFT_LANE, 1, value);
        $display("     deskew offset %0d before, %0d after", earlier[26:24], value[26:24]);
        check("moved lane relocks with a new deskew offset", reached && value[26:24] == earlier[26:24] - 3'd1);
        run_data_check("moved lane delivers its words in the right crossing", 300);

        // BORDER GATES
        // Each lane is masked and unmasked in every slot of the crossing, so one change in each direction falls
        // between the load slot and the slot after, and the search tap sees changes in all three of its slots.
        begin : border_gates
            int lanes[$] = '{0, 1, 6, 7, 12, 19, 22, 23, 24, 27};
            int errors_before;
            int words_before;
            int changes_before;
            int mismatches_before;
            int moves_before;
            errors_before = border_errors;
            words_before = border_words;
            changes_before = border_gate_changes;
            mismatches_before = search_slot_mismatches;
            moves_before = search_gate_moves;
            foreach (lanes[i])
                for (int phase = 0; phase < 3; phase++)
                    for (int masked = 1; masked >= 0; masked--) begin
                        do
                            @(posedge core_clock);
                        while (slot != 2'((int'(border_load_slot) + phase) % 3));
                        lane_mask[lanes[i]] <= 1'(masked);
                        wait_crossings(3);
                    end
            wait_crossings(4);
            $display("     %0d border words, %0d with the gate changed after the load slot, %0d errors",
                     border_words - words_before, border_gate_changes - changes_before, border_errors - errors_before);
            $display("     %0d search-tap cycles with the gate moved inside the crossing, %0d words changed inside it",
                     search_gate_moves - moves_before, search_slot_mismatches - mismatches_before);
            check("border lanes masked in every slot: each neighbor word whole under one gate, with its own parity",
                  border_errors == errors_before && border_words - words_before > 150
                  && border_gate_changes - changes_before >= 8);
            check("border lanes masked in every slot: search tap word the same in the three slots of its crossing",
                  search_slot_mismatches == mismatches_before && search_gate_moves - moves_before > 0);
        end

        // RESYNC AFTER BC0
        // A RESYNC in the word of crossing k is decoded in grid slot 2 of the grid crossing that counts k - 1,
        // where the stand-in clears counter_set. One resync in each of five orbits, k from 1 to 5.
        begin : resync_after_bc0
            int cycles_before;
            int seen_before;
            int words_before;
            int even_before;
            cycles_before = search_bc0_cycles;
            seen_before = search_bc0_seen;
            words_before = path_bc0_words;
            even_before = path_bc0_even;
            for (int k = 1; k <= SEARCH_DELAY; k++) begin
                do
                    @(posedge core_clock);
                while (grid_slot != 2'd1 || reference_crossing != 12'(k - 1));
                resync <= 1'b1;
                @(posedge core_clock);
                resync <= 1'b0;
                wait_crossings(3 * SEARCH_DELAY + 4);
            end
            $display("     search_bc0 set in %0d of %0d cycles, %0d of %0d sorter words of BC0 even",
                     search_bc0_seen - seen_before, search_bc0_cycles - cycles_before,
                     path_bc0_even - even_before, path_bc0_words - words_before);
            check("resync 1 to 5 crossings after BC0: search_bc0 set through that crossing's search crossing",
                  search_bc0_cycles - cycles_before == 3 * SEARCH_DELAY && search_bc0_seen - seen_before == 3 * SEARCH_DELAY);
            check("resync 1 to 5 crossings after BC0: that crossing's sorter words leave with even parity",
                  path_bc0_words - words_before == 4 * SEARCH_DELAY && path_bc0_even - even_before == 4 * SEARCH_DELAY);
            wait_active(30'h3FFFFFFF, 3, reached);
            $display("     lanes active again %0d", reached);
        end

        // RESYNC
        @(posedge core_clock);
        resync <= 1'b1;
        @(posedge core_clock);
        resync <= 1'b0;
        wait_crossings(2);
        wait_active(30'h3FFFFFFF, 3, reached);
        check("every lane takes its offset again after resync", reached);
        run_data_check("lanes deliver the right crossing after resync", 300);

        // MARGIN ERROR
        margin_lane = -1;
        for (int k = 23; k >= 0 && margin_lane < 0; k--)
            if (k != QUIET && k != SHIFT_LANE && k != ERROR_LANE && expected_arrival[k] % 4 != 2)
                margin_lane = k;
        bad_slot = 0;
        for (int r = 0; r < 3; r++)
            if ((4 * r - expected_arrival[margin_lane] + 12) % 12 <= 1 || (4 * r - expected_arrival[margin_lane] + 12) % 12 == 11)
                bad_slot = r;
        read_slot[2 * margin_lane +: 2] = 2'(bad_slot);
        expect_active[margin_lane] = 1'b0;
        wait_crossings(COUNTER_DELAY);
        read_register(margin_lane, 1, value);
        check("read slot within two unit intervals of the arrival flags a margin error", value[1] == 1'b1 && value[0] == 1'b1);
        check("margin error keeps the arrival, the lane is not moved", value[23:20] == 4'(expected_arrival[margin_lane]));
        run_data_check("lane with a margin error is masked to zero", 100);
        read_register(margin_lane, 5, value);
        check("margin error is counted once", value == 1);
        read_slot[2 * margin_lane +: 2] = 2'(host_read_slot[margin_lane]);
        expect_active[margin_lane] = 1'b1;
        // The search tap still reads entries written at the wrong slot for up to 15 crossings.
        wait_crossings(16);
        run_data_check("lane returns when the read slot is restored", 100);

        // COUNTER CLEAR
        @(posedge core_clock);
        counter_clear <= 1'b1;
        @(posedge core_clock);
        counter_clear <= 1'b0;
        read_register(ERROR_LANE, 3, value);
        read_register(margin_lane, 5, earlier);
        check("counter clear empties the counters", value == 0 && earlier == 0);

        // RELOCK REQUEST
        @(posedge core_clock);
        relock[RELOCK_LANE] <= 1'b1;
        @(posedge core_clock);
        relock[RELOCK_LANE] <= 1'b0;
        expect_active[RELOCK_LANE] = 1'b0;
        wait_crossings(2);
        read_register(RELOCK_LANE, 1, value);
        check("relock request starts a new eye scan", lane_active[RELOCK_LANE] == 1'b0 && value[4:2] == 3'd1);
        wait_active(30'h3FFFFFFF, 4, reached);
        expect_active[RELOCK_LANE] = 1'b1;
        check("relocked lane returns", reached);
        run_data_check("relocked lane delivers the right crossing", 100);

        check("registered count and tap flags hold, sweep tracker keeps up with every lane", flag_mismatches == 0);

        // TRANSMITTER LOOPBACK
        check("neighbor words sent and received through the loopback match", data_errors == 0 && lane_active[28:24] == 5'h1F);
        check("sorter words match after the whole run", sorter_errors == 0);

        $display("     %0d border and %0d sorter words of the top wiring, %0d and %0d errors, %0d and %0d marker misses",
                 border_words, path_words, border_errors, path_errors, early_flag_misses, search_flag_misses);
        check("transmitters wired as at the top send whole words with the counter's markers over the whole run",
              border_errors == 0 && path_errors == 0 && early_flag_misses == 0 && search_flag_misses == 0
              && border_words > 10000 && path_words > 10000);
        $display("     %0d search-tap words changed inside their crossing", search_slot_mismatches);
        check("search tap word the same in the three slots of its crossing over the whole run", search_slot_mismatches == 0);

        finish();
    end

    initial begin : timeout
        #(64'd2500000000);
        check_delay_taps();
        $display("FAIL timeout");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "lane unit test timed out");
    end

endmodule
