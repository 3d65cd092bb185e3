// Word checks after lock, the error limit and the requests that meet it, seen at the receivers' ports.
`timescale 1ps/1ps

module tb_word_checks;

    localparam real    UI = 25000.0 / 12.0;
    parameter  integer ORBIT = 1000;
    localparam integer LANES = 30;
    localparam integer FAST = 29;
    localparam integer DWELL = 4;
    localparam integer SEARCH_DELAY = 5;
    localparam integer NEIGHBOR_START_UI = 24;
    localparam real    ODDR_DELAY_PS = 100.0;
    localparam integer LIMIT = 8;
    localparam integer SCAN_LIMIT = 10;
    localparam integer SPACING = 20;
    localparam integer SWEEP_CROSSINGS = 384 * DWELL;
    localparam integer RETURN_CROSSINGS = SWEEP_CROSSINGS + 2 * ORBIT + 100;
    localparam integer COUNTER_CROSSINGS = 11;
    localparam real    TRIP_WINDOW_UI = 36.0;
    localparam integer LIMIT_CYCLES = 6;
    localparam integer RELOCK_CYCLES = 3;
    localparam integer ACTIVE_AFTER_LOCK_CYCLES = 12;

    localparam logic [11:0] PAYLOAD_FLIP = 12'h008;
    localparam logic [11:0] FRAME_FLIP = 12'h400;
    localparam logic [11:0] FRAME_PARITY_FLIP = 12'hC00;
    localparam logic [11:0] PARITY_FLIP = 12'h800;
    localparam logic [11:0] DOUBLE_FLIP = 12'h011;

    real    offset_ps [0:LANES-1];
    real    cable_ps [0:4];
    real    right_phase_ps = 700.0;
    integer host_read_slot [0:LANES-1];
    integer expected_arrival [0:LANES-1];
    bit     plant;
    bit     stuck_only;
    bit     toggle;
    bit     sparse_lanes;
    integer plant_offset;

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
    logic [59:0]  read_slot = 60'd0;
    logic [29:0]  relock = 30'd0;
    logic [11:0]  lane_error_limit = 12'd2047;
    logic         run = 1'b0;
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

    `include "lane_bench.svh"

    longint cycle = 0;

    always @(posedge core_clock)
        cycle <= cycle + 1;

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
        .lane_mask(30'd0),
        .read_slot(read_slot),
        .relock(relock),
        .eye_dwell(16'(DWELL)),
        .neighbor_read_delay(3'(SEARCH_DELAY)),
        .lane_error_limit(lane_error_limit),
        .run(run),
        .counter_clear(1'b0),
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

    // LINK WORDS
    // Nearest absolute crossing
    function automatic longint absolute_of(int unsigned counter, longint near);
        longint delta;
        delta = longint'(crossing_of(near)) - longint'(counter);
        if (delta > ORBIT / 2)
            delta -= ORBIT;
        else if (delta < -(ORBIT / 2))
            delta += ORBIT;
        return near - delta;
    endfunction

    // BC0, L1A and spy trigger
    function automatic logic [9:0] payload_of(int lane, int unsigned crossing);
        logic [31:0] mixed;
        if (lane == FAST)
            return {6'd0, crossing % 11 == 7, crossing % 5 == 2, 1'b0, crossing == 0};
        mixed = crossing * 32'd2246822519 + lane * 32'd3266489917;
        return mixed[25:16] ^ mixed[9:0];
    endfunction

    logic [11:0] flips [0:LANES-1][longint];

    // Payload bit 9 of a lane toggles on every crossing from word toggle_from on. A sparse lane sends payload
    // bits 0 to 8 as zero but for one bit in each of its hit crossings, hits_per_orbit of them spread over the orbit.
    localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

    longint toggle_from [0:LANES-1] = '{default: NEVER};
    int     hits_per_orbit [0:LANES-1] = '{default: -1};

    function automatic int unsigned hit_crossing(int hit, int hits);
        return int'((2 * hit + 1) * ORBIT / (2 * hits));
    endfunction

    function automatic logic [9:0] payload_at(int lane, longint n);
        logic [9:0]  payload;
        int unsigned crossing;
        crossing = crossing_of(n);
        payload = payload_of(lane, crossing);
        if (hits_per_orbit[lane] >= 0) begin
            payload[8:0] = 9'd0;
            for (int j = 0; j < hits_per_orbit[lane]; j++)
                if (crossing == hit_crossing(j, hits_per_orbit[lane]))
                    payload[j % 9] = 1'b1;
        end
        if (n >= toggle_from[lane])
            payload[9] = n[0];
        return payload;
    endfunction

    function automatic logic [11:0] flip_of(int lane, longint n);
        return flips[lane].exists(n) ? flips[lane][n] : 12'd0;
    endfunction

    // Odd lanes start their frame toggle at 1, so lanes of both phases meet each stuck level at crossing 0.
    function automatic logic frame_of(int lane, longint n);
        return n[0] ^ lane[0];
    endfunction

    // Spans of words sent as all ones or all zeros
    typedef struct {
        longint first;
        longint last;
        logic   level;
    } stuck_span;

    stuck_span stuck [0:LANES-1][$];

    function automatic logic [11:0] sent_word(int lane, longint n);
        foreach (stuck[lane][i])
            if (n >= stuck[lane][i].first && n <= stuck[lane][i].last)
                return {12{stuck[lane][i].level}};
        return link_word(payload_at(lane, n), frame_of(lane, n), crossing_of(n) == 0) ^ flip_of(lane, n);
    endfunction

    // Own checks of a locked lane: the frame bit against the toggle phase, a marker at crossing 0 and nowhere else.
    function automatic bit frame_wrong(int lane, longint n);
        logic [11:0] word;
        word = sent_word(lane, n);
        return word[10] != frame_of(lane, n);
    endfunction

    function automatic bit marker_wrong(int lane, longint n);
        return (^sent_word(lane, n) == 1'b0) != (crossing_of(n) == 0);
    endfunction

    function automatic bit own_fails(int lane, longint n);
        return frame_wrong(lane, n) || marker_wrong(lane, n);
    endfunction

    // A word also fails when the two words before it failed their own checks.
    function automatic bit word_fails(int lane, longint n);
        return own_fails(lane, n) || (own_fails(lane, n - 1) && own_fails(lane, n - 2));
    endfunction

    // The planted run expects every word as it was sent before the flips and stuck spans.
    function automatic logic [9:0] expected_of(int lane, longint n);
        logic [11:0] word;
        if (plant)
            return payload_at(lane, n);
        if (word_fails(lane, n))
            return 10'd0;
        word = sent_word(lane, n);
        return word[9:0];
    endfunction

    // Own-check failures and failing words of words first to last
    task automatic model_counts(input int lane, input longint first, input longint last,
                                output int frame, output int parity, output int words);
        frame = 0;
        parity = 0;
        words = 0;
        for (longint n = first; n <= last; n++) begin
            frame += int'(frame_wrong(lane, n));
            parity += int'(marker_wrong(lane, n));
            words += int'(word_fails(lane, n));
        end
    endtask

    // SERIAL DRIVERS
    logic pad [0:LANES-1];

    generate
        for (genvar k = 0; k < 24; k++) begin : frontend_pads
            assign frontend_lane[k] = pad[k];
        end
        for (genvar k = 0; k < 5; k++) begin : neighbor_pads
            assign neighbor_lane[k] = pad[24 + k];
        end
    endgenerate
    assign fast_command_lane = pad[FAST];

    task automatic drive_lane(int lane);
        logic [11:0] word;
        for (longint n = 0; ; n++) begin
            word = sent_word(lane, n);
            for (int j = 0; j < 12; j++) begin
                longint t;
                t = longint'((12.0 * n + j) * UI + offset_ps[lane] + 0.5);
                if (t > $time)
                    #(t - $time);
                pad[lane] = word[j];
            end
        end
    endtask

    function automatic real word_end_ps(int lane, longint n);
        return (12.0 * n + 12.0) * UI + offset_ps[lane];
    endfunction

    // DATA CHECK
    bit          checking = 1'b0;
    logic [29:0] must_active = 30'd0;
    logic [11:0] search_reference = 12'd0;
    bit          search_set = 1'b0;
    integer      lane_errors [0:LANES-1];
    integer      early_zeros [0:LANES-1];
    integer      search_zeros [0:LANES-1];
    integer      passing_flips [0:LANES-1];
    integer      chain_zeros [0:LANES-1];
    integer      dropped_commands = 0;
    integer      compared_crossings = 0;

    task automatic compare_word(input int lane, input logic [9:0] seen, input longint n, input bit early, input bit gate);
        logic [9:0] expected;
        logic [11:0] flip;
        expected = gate ? expected_of(lane, n) : 10'd0;
        flip = flip_of(lane, n);
        if (seen != expected) begin
            lane_errors[lane]++;
        end else if (gate && !plant && word_fails(lane, n)) begin
            if (early)
                early_zeros[lane]++;
            else
                search_zeros[lane]++;
            if (!own_fails(lane, n))
                chain_zeros[lane]++;
        end else if (gate && !plant && flip != 12'd0) begin
            passing_flips[lane]++;
        end
    endtask

    // The search tap keeps the gate of grid slot 1 for its whole crossing.
    logic [29:0] search_active = 30'd0;
    wire  [29:0] search_gate = grid_slot == 2'd1 ? lane_active : search_active;

    always @(posedge core_clock) begin
        if (grid_slot == 2'd0) begin
            search_reference <= reference_crossing;
            search_set <= counter_set;
        end
        if (grid_slot == 2'd1)
            search_active <= lane_active;
        if (checking && counter_set && search_set) begin : compare
            longint early_crossing;
            longint search_crossing;
            early_crossing = absolute_of(int'(reference_crossing), grid_crossing);
            search_crossing = absolute_of(crossing_of(longint'(search_reference) - SEARCH_DELAY), grid_crossing - SEARCH_DELAY);
            if (grid_slot == 2'd1)
                compared_crossings++;
            for (int k = 0; k < LANES; k++)
                if (must_active[k] && !lane_active[k])
                    lane_errors[k]++;
            for (int k = 0; k < 24; k++) begin
                compare_word(k, early_pads[10 * k +: 10], early_crossing, 1'b1, lane_active[k]);
                compare_word(k, search_pads[10 * k +: 10], search_crossing, 1'b0, search_gate[k]);
            end
            for (int k = 0; k < 3; k++)
                compare_word(24 + k, upper_border[10 * k +: 10], search_crossing, 1'b0, search_gate[24 + k]);
            for (int k = 0; k < 2; k++)
                compare_word(27 + k, lower_border[10 * k +: 10], search_crossing, 1'b0, search_gate[27 + k]);
        end
    end

    // FAST-COMMAND CHECK
    always @(posedge core_clock)
        if (checking && counter_set && grid_slot == 2'd2 && fast_command_valid) begin : command
            longint n;
            bit failing;
            n = absolute_of(crossing_of(longint'(reference_crossing) + 1), grid_crossing);
            failing = word_fails(FAST, n);
            if (fast_command_word != expected_of(FAST, n) || fast_command_failed != (failing && !plant))
                lane_errors[FAST]++;
            if (fast_command_failed)
                dropped_commands++;
        end

    // EVENT WATCH
    bit     watching [0:LANES-1];
    real    fall_ps [0:LANES-1];
    real    rise_ps [0:LANES-1];
    real    locked_rise_ps [0:LANES-1];
    longint lock_fall_cycle [0:LANES-1];
    real    flag_rise_ps = -1.0;
    longint flag_fall_cycle = -1;
    integer flag_rises = 0;
    logic   flag_before = 1'b0;

    task automatic arm(input int lane);
        fall_ps[lane] = -1.0;
        rise_ps[lane] = -1.0;
        locked_rise_ps[lane] = -1.0;
        lock_fall_cycle[lane] = -1;
        watching[lane] = 1'b1;
    endtask

    always @(posedge core_clock) begin
        for (int k = 0; k < LANES; k++)
            if (watching[k]) begin
                if (fall_ps[k] < 0.0 && !lane_active[k])
                    fall_ps[k] = $realtime;
                if (lock_fall_cycle[k] < 0 && !lane_locked[k])
                    lock_fall_cycle[k] = cycle;
                if (fall_ps[k] >= 0.0 && rise_ps[k] < 0.0 && lane_active[k])
                    rise_ps[k] = $realtime;
                if (lock_fall_cycle[k] >= 0 && locked_rise_ps[k] < 0.0 && lane_locked[k])
                    locked_rise_ps[k] = $realtime;
            end
        flag_before <= fast_command_past_limit;
        if (fast_command_past_limit && !flag_before) begin
            flag_rises++;
            if (flag_rise_ps < 0.0)
                flag_rise_ps = $realtime;
        end
        if (!fast_command_past_limit && flag_before && flag_fall_cycle < 0)
            flag_fall_cycle = cycle;
    end

    // CAPTURE WATCH
    // Runs of captures with the failed flag set, from each lane's capture of its read slot, and the captures
    // in them with a nonzero payload.
    bit capture_watch [0:LANES-1];
    int failed_run [0:LANES-1];
    int failed_runs [0:LANES-1][$];
    int failed_nonzero [0:LANES-1];

    for (genvar k = 0; k < LANES; k++) begin : captures
        logic captured = 1'b0;

        always @(posedge core_clock) begin
            captured <= receivers.lanes[k].receiver.capture_event;
            if (captured && capture_watch[k]) begin
                if (receivers.captured_failed[k]) begin
                    failed_run[k]++;
                    if (receivers.captured_payload[10 * k +: 10] != 10'd0)
                        failed_nonzero[k]++;
                end else if (failed_run[k] != 0) begin
                    failed_runs[k].push_back(failed_run[k]);
                    failed_run[k] = 0;
                end
            end
        end
    end

    // REGISTER ACCESS
    typedef struct {
        logic [31:0] status;
        int          frame_errors;
        int          parity_errors;
        int          lock_losses;
        int          word_errors;
        int          limit_trips;
    } lane_view;

    task automatic view_lane(input int lane, output lane_view view);
        logic [31:0] value;
        read_register(lane, 1, view.status);
        read_register(lane, 2, value);
        view.frame_errors = int'(value[15:0]);
        read_register(lane, 3, value);
        view.parity_errors = int'(value[15:0]);
        read_register(lane, 4, value);
        view.lock_losses = int'(value[15:0]);
        read_register(lane, 7, value);
        view.word_errors = int'(value[15:0]);
        view.limit_trips = int'(value[31:16]);
    endtask

    function automatic bit counted_as(lane_view opening, lane_view closing, int frame, int parity, int words, int trips);
        return closing.frame_errors - opening.frame_errors == frame && closing.parity_errors - opening.parity_errors == parity
               && closing.word_errors - opening.word_errors == words && closing.limit_trips - opening.limit_trips == trips
               && closing.lock_losses == opening.lock_losses;
    endfunction

    // Failing words seen as zero at every tap of the lane
    function automatic bit zeroed_at_taps(int lane);
        return lane_errors[lane] == 0 && search_zeros[lane] != 0 && (lane >= 24 || early_zeros[lane] != 0);
    endfunction

    function automatic int state_of(logic [31:0] status);
        return int'(status[4:2]);
    endfunction

    function automatic int tap_of(logic [31:0] status);
        return int'(status[14:8]);
    endfunction

    function automatic int alignment_of(logic [31:0] status);
        return int'(status[19:16]);
    endfunction

    function automatic int arrival_of(logic [31:0] status);
        return int'(status[23:20]);
    endfunction

    function automatic int lag_of(logic [31:0] status);
        return int'(status[26:24]);
    endfunction

    // TASKS
    task automatic finish();
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "word check test failed");
        $finish;
    endtask

    task automatic wait_until_crossing(input longint n);
        while (grid_crossing < n)
            @(posedge core_clock);
    endtask

    // Place in the next orbit
    function automatic longint next_orbit_at(int unsigned place);
        return (grid_crossing / ORBIT + 1) * ORBIT + place + (grid_crossing % ORBIT > ORBIT - 40 ? ORBIT : 0);
    endfunction

    function automatic int errors_of(int lanes[$]);
        int total = 0;
        foreach (lanes[i])
            total += lane_errors[lanes[i]];
        return total;
    endfunction

    // Every lane over the whole run, with more than the given number of crossings compared
    task automatic check_whole_run(input string name, input longint crossings);
        int total = 0;
        for (int k = 0; k < LANES; k++)
            total += lane_errors[k];
        $display("     %0d crossings compared, %0d data errors", compared_crossings, total);
        check(name, total == 0 && compared_crossings > crossings);
    endtask

    task automatic wait_active(input logic [29:0] wanted, input integer crossings, output bit reached);
        longint limit;
        limit = grid_crossing + crossings;
        reached = 1'b0;
        while (grid_crossing < limit && !reached) begin
            @(posedge core_clock);
            reached = (lane_active & wanted) == wanted;
        end
    endtask

    task automatic pulse_relock(input logic [29:0] lanes);
        @(negedge core_clock);
        relock = lanes;
        @(negedge core_clock);
        relock = 30'd0;
    endtask

    // A lane walks its tap down to 0 before it scans, so the poll runs until every lane has shown tap 0.
    task automatic poll_taps(input int lanes[$], input integer crossings, inout int lowest[int]);
        longint limit;
        logic [31:0] value;
        bit          reached;
        limit = grid_crossing + crossings;
        do begin
            reached = 1'b1;
            foreach (lanes[i]) begin
                read_register(lanes[i], 1, value);
                if (state_of(value) == 1 && tap_of(value) < lowest[lanes[i]])
                    lowest[lanes[i]] = tap_of(value);
                reached = reached && lowest[lanes[i]] == 0;
            end
        end while (!reached && grid_crossing < limit);
    endtask

    task automatic wait_returned(input int lanes[$], input longint limit);
        bit all;
        do begin
            @(posedge core_clock);
            all = 1'b1;
            foreach (lanes[i])
                if (rise_ps[lanes[i]] < 0.0)
                    all = 1'b0;
        end while (!all && grid_crossing < limit);
    endtask

    task automatic fail_words(input int lane, input longint first, input int count, input int spacing);
        for (int j = 0; j < count; j++)
            flips[lane][first + spacing * j] = PAYLOAD_FLIP;
    endtask

    // LIMIT TRIP
    // Failing words come SPACING crossings apart, longer than any deskew tap, so a lane that left one word
    // early would miss the words between. It may leave no earlier than the last bit of the word that passes
    // the limit and at most 36 UI later, the right side's 15 UI into the fabric, 4 UI to the store, three
    // cycles and one of sampling.
    // A resync, when asked for, comes while the lanes sweep and takes every other lane out until its next BC0.
    // A chained trip starts with two failing words in a row, so the word after them fails as well and the
    // limit passes with eight words that failed their own checks.
    task automatic trip_lanes(input string title, input int lanes[$], input int resync_after, output bit returned,
                              input bit chained = 1'b0);
        lane_view opening [int];
        lane_view closing [int];
        int       lowest [int];
        int       errors_before;
        longint   first;
        longint   last_failing;
        longint   tripping;
        bit       masked = 1'b1;
        bit       counted = 1'b1;
        bit       swept = 1'b1;
        logic [29:0] rest = 30'h3FFFFFFF;

        foreach (lanes[i])
            view_lane(lanes[i], opening[lanes[i]]);
        errors_before = errors_of(lanes);
        first = next_orbit_at(100);
        last_failing = first + SPACING * (chained ? LIMIT - 2 : LIMIT);
        tripping = last_failing + 4 * plant_offset;
        returned = 1'b1;
        foreach (lanes[i]) begin
            if (chained) begin
                fail_words(lanes[i], first, 2, 1);
                fail_words(lanes[i], first + SPACING, LIMIT - 2, SPACING);
            end else begin
                fail_words(lanes[i], first, LIMIT + 1, SPACING);
            end
            rest[lanes[i]] = 1'b0;
            lowest[lanes[i]] = 128;
            arm(lanes[i]);
        end

        wait_until_crossing(last_failing);
        must_active = must_active & rest;
        masked = errors_of(lanes) == errors_before;
        wait_until_crossing(last_failing + 8);
        foreach (lanes[i]) begin
            real late;
            late = fall_ps[lanes[i]] - word_end_ps(lanes[i], tripping);
            $display("     lane %0d inactive %0.2f UI after the last bit of failing word %0d", lanes[i], late / UI, LIMIT + 1);
            if (fall_ps[lanes[i]] < 0.0 || late < 0.0 || late > TRIP_WINDOW_UI * UI)
                masked = 1'b0;
        end

        poll_taps(lanes, 200, lowest);
        if (resync_after > 0) begin : resync_sweep
            bit others;
            wait_until_crossing(first + resync_after);
            must_active = 30'd0;
            @(negedge core_clock);
            resync = 1'b1;
            @(negedge core_clock);
            resync = 1'b0;
            wait_crossings(4);
            wait_active(rest, 2 * ORBIT, others);
            must_active = rest;
            $display("     other lanes active again %0d", others);
            returned = others;
        end
        wait_returned(lanes, first + RETURN_CROSSINGS);
        wait_crossings(COUNTER_CROSSINGS);
        foreach (lanes[i]) begin
            int k;
            real gap;
            k = lanes[i];
            view_lane(k, closing[k]);
            gap = rise_ps[k] - locked_rise_ps[k];
            $display("     lane %0d lowest tap %0d, back after %0d crossings, active %0.0f ns after lock, offset %0d then %0d",
                     k, lowest[k], longint'((rise_ps[k] - fall_ps[k]) / (12.0 * UI)), gap / 1000.0,
                     lag_of(opening[k].status), lag_of(closing[k].status));
            $display("     lane %0d trips %0d, lock losses %0d, failing words %0d", k,
                     closing[k].limit_trips - opening[k].limit_trips, closing[k].lock_losses - opening[k].lock_losses,
                     closing[k].word_errors - opening[k].word_errors);
            if (closing[k].limit_trips - opening[k].limit_trips != 1 + plant_offset
                || closing[k].lock_losses - opening[k].lock_losses != 1 + plant_offset
                || closing[k].word_errors - opening[k].word_errors != LIMIT + 1)
                counted = 1'b0;
            if (lowest[k] != plant_offset)
                swept = 1'b0;
            if (rise_ps[k] < 0.0 || locked_rise_ps[k] < 0.0 || gap < 0.0 || gap > ACTIVE_AFTER_LOCK_CYCLES * 4.0 * UI
                || lag_of(closing[k].status) != (lag_of(opening[k].status) + plant_offset) % 8)
                returned = 1'b0;
            must_active[k] = 1'b1;
            watching[k] = 1'b0;
        end
        wait_crossings(100);
        $display("     data errors %0d", errors_of(lanes) - errors_before);
        if (errors_of(lanes) != errors_before)
            returned = 1'b0;

        check({title, ": masked after the failing word that passes the limit"}, masked);
        check({title, ": trip counted once in LIMIT_TRIPS and LOCK_LOSSES"}, counted);
        check({title, ": eye swept again from tap 0"}, swept);
        check({title, ": back at its fixed latency without a host write"}, returned);
    endtask

    // PAYLOAD BIT 9 TOGGLING
    // Every payload value is legal, so a lane whose payload bit 9 toggles on every crossing must lock at its
    // true alignment. Lanes 16 and 26 toggle it from reset, so the first lock meets it, and lanes 10 and 25 from
    // an orbit after their lock, and are then relocked. A lock attempt that starts at the true alignment takes
    // at most the wait for the first marker and one orbit, so a lane must lock within the sweep, the move to
    // the center tap and the choice of alignment, and two orbits. A lane refused there would need two more.
    // The move takes up to 13 cycles of tracker wait, 6 more and 255 cycles for 127 taps, the dwell before the
    // choice up to four dwell periods and the choice 36 cycles, 120 crossings in all.
    localparam integer CENTER_CROSSINGS = 120;
    localparam integer LOCK_CROSSINGS = SWEEP_CROSSINGS + CENTER_CROSSINGS + 2 * ORBIT;

    int     toggle_lanes[$] = '{16, 26};
    int     relock_lanes[$] = '{10, 25};
    longint first_lock [0:LANES-1] = '{default: -1};

    always @(posedge core_clock)
        if (!core_reset)
            for (int k = 0; k < LANES; k++)
                if (first_lock[k] < 0 && lane_locked[k])
                    first_lock[k] = grid_crossing;

    function automatic bit locked_in_time(int lane, logic [31:0] status, longint crossings);
        return crossings >= 0 && crossings <= LOCK_CROSSINGS && state_of(status) == 4
               && arrival_of(status) == expected_arrival[lane];
    endfunction

    task automatic toggle_run(input longint released);
        lane_view opening [int];
        lane_view closing [int];
        int       lowest [int];
        logic [29:0] relock_mask = 30'd0;
        bit       reached;
        bit       in_time = 1'b1;
        bit       kept = 1'b1;
        bit       relocked = 1'b1;
        longint   first;
        real      requested_ps;

        wait_active(30'h3FFFFFFF, LOCK_CROSSINGS + 2 * ORBIT, reached);
        $display("     lanes active at crossing %0d, active %h, %0d crossings after reset", grid_crossing, lane_active,
                 grid_crossing - released);
        foreach (toggle_lanes[i]) begin
            int k;
            k = toggle_lanes[i];
            view_lane(k, opening[k]);
            $display("     lane %0d locked %0d crossings after reset (bound %0d), state %0d, tap %0d, alignment %0d, arrival %0d, driven arrival %0d",
                     k, first_lock[k] < 0 ? -1 : first_lock[k] - released, LOCK_CROSSINGS, state_of(opening[k].status),
                     tap_of(opening[k].status), alignment_of(opening[k].status), arrival_of(opening[k].status), expected_arrival[k]);
            in_time = in_time && locked_in_time(k, opening[k].status, first_lock[k] < 0 ? -1 : first_lock[k] - released);
        end
        check("payload bit 9 toggling from reset: lanes 16 and 26 lock at the driven arrival within the sweep and two orbits",
              in_time);

        @(negedge core_clock);
        must_active = 30'h3FFFFFFF;
        checking = 1'b1;
        wait_crossings(2 * ORBIT);
        $display("     lane 16 data errors %0d, lane 26 %0d", lane_errors[16], lane_errors[26]);
        check("payload bit 9 toggling from reset: lanes 16 and 26 deliver every word", errors_of(toggle_lanes) == 0);

        // Toggling starts on locked lanes
        foreach (relock_lanes[i]) begin
            view_lane(relock_lanes[i], opening[relock_lanes[i]]);
            relock_mask[relock_lanes[i]] = 1'b1;
        end
        first = next_orbit_at(300);
        foreach (relock_lanes[i])
            toggle_from[relock_lanes[i]] = first;
        wait_until_crossing(first + ORBIT + SEARCH_DELAY + COUNTER_CROSSINGS);
        foreach (relock_lanes[i]) begin
            int k;
            k = relock_lanes[i];
            view_lane(k, closing[k]);
            $display("     lane %0d toggling from crossing %0d: state %0d, failing words %0d, data errors %0d", k,
                     crossing_of(first), state_of(closing[k].status), closing[k].word_errors - opening[k].word_errors,
                     lane_errors[k]);
            kept = kept && lane_locked[k] && lane_errors[k] == 0 && counted_as(opening[k], closing[k], 0, 0, 0, 0);
        end
        check("payload bit 9 starting to toggle on locked lanes 10 and 25: they stay locked, deliver every word and count nothing",
              kept);

        // Relock
        foreach (relock_lanes[i]) begin
            must_active[relock_lanes[i]] = 1'b0;
            lowest[relock_lanes[i]] = 128;
            arm(relock_lanes[i]);
        end
        requested_ps = $realtime;
        pulse_relock(relock_mask);
        poll_taps(relock_lanes, 200, lowest);
        wait_returned(relock_lanes, grid_crossing + LOCK_CROSSINGS + 2 * ORBIT);
        wait_crossings(COUNTER_CROSSINGS);
        foreach (relock_lanes[i]) begin
            int     k;
            longint crossings;
            k = relock_lanes[i];
            view_lane(k, closing[k]);
            crossings = locked_rise_ps[k] < 0.0 ? -1 : longint'((locked_rise_ps[k] - requested_ps) / (12.0 * UI));
            $display("     lane %0d relocked %0d crossings after the request (bound %0d), lowest tap %0d, state %0d, alignment %0d, arrival %0d, driven arrival %0d",
                     k, crossings, LOCK_CROSSINGS, lowest[k], state_of(closing[k].status), alignment_of(closing[k].status),
                     arrival_of(closing[k].status), expected_arrival[k]);
            relocked = relocked && lowest[k] == 0 && locked_in_time(k, closing[k].status, crossings);
            must_active[k] = 1'b1;
            watching[k] = 1'b0;
        end
        check("relock with payload bit 9 toggling: lanes 10 and 25 sweep from tap 0 and lock at the driven arrival within the sweep and two orbits",
              relocked);
        wait_crossings(ORBIT);
        $display("     lane 10 data errors %0d, lane 25 %0d", lane_errors[10], lane_errors[25]);
        check("relock with payload bit 9 toggling: lanes 10 and 25 deliver every word after the relock",
              relocked && errors_of(relock_lanes) == 0);

        check_whole_run("payload bit 9 toggling: every lane delivers every compared crossing", 3 * ORBIT);
    endtask

    // SPARSE LANES
    // Payload bit 9 toggles from reset on lanes 12 to 28, whose payload bits 0 to 8 are zero but for 0, 1, 2,
    // 3, 4 or 8 hits an orbit, each count on an even and an odd lane of the left side, whose frame phases
    // differ, and all but one on the right. +sparse=r moves the counts r pairs of lanes on. Read one bit earlier, each
    // hit gives a marker on its word and on the next, so the earlier alignment fails on one word and two per
    // hit. With no hit it is itself a legal stream and the lane locks there, one bit early. With one to three
    // it fails on fewer than eight words, the lock at the true alignment is refused and the earlier one fails
    // on a marker, so the lane never locks. With four or more the lane locks at its true alignment.
    localparam integer SPARSE_ORBITS = 6;

    int sparse_counts[$] = '{0, 1, 2, 3, 4, 8};
    int lock_attempts [0:LANES-1][$];

    // Alignments of the lock attempts, read from the lane's state for the report
    for (genvar k = 0; k < LANES; k++) begin : attempt_log
        logic [2:0] previous_state = 3'd0;

        always @(posedge core_clock) begin
            previous_state <= receivers.lanes[k].receiver.state;
            if (sparse_lanes && receivers.lanes[k].receiver.state == 3'd3 && previous_state != 3'd3)
                lock_attempts[k].push_back(int'(receivers.lanes[k].receiver.alignment));
        end
    end

    task automatic sparse_setup(input int rotation);
        for (int k = 12; k < 29; k++) begin
            int place;
            place = k < 24 ? (k - 12) / 2 : k - 23;
            toggle_from[k] = 0;
            hits_per_orbit[k] = sparse_counts[(place + rotation) % 6];
        end
    endtask

    task automatic sparse_run(input longint released);
        int  dense[$];
        bit  early = 1'b1;
        bit  refused = 1'b1;
        bit  in_time = 1'b1;
        wait_until_crossing(released + SWEEP_CROSSINGS + SPARSE_ORBITS * ORBIT);
        for (int k = 12; k < 29; k++) begin
            logic [31:0] status;
            longint      crossings;
            string       attempts;
            read_register(k, 1, status);
            crossings = first_lock[k] < 0 ? -1 : first_lock[k] - released;
            attempts = "";
            foreach (lock_attempts[k][j])
                if (j < 12)
                    attempts = {attempts, $sformatf(" %0d", lock_attempts[k][j])};
            $display("     lane %0d hits %0d, bit 9 %s the frame bit, locked %0d crossings after reset, state %0d, tap %0d, alignment %0d, arrival %0d, driven arrival %0d, %0d attempts at%s",
                     k, hits_per_orbit[k], frame_of(k, 0) == 1'b0 ? "equal to" : "opposite", crossings, state_of(status),
                     tap_of(status), alignment_of(status), arrival_of(status), expected_arrival[k], lock_attempts[k].size(),
                     attempts);
            if (hits_per_orbit[k] == 0)
                early = early && state_of(status) == 4 && arrival_of(status) == (expected_arrival[k] + 11) % 12
                        && crossings >= 0 && crossings <= LOCK_CROSSINGS + 2 * ORBIT;
            else if (hits_per_orbit[k] < 4)
                refused = refused && first_lock[k] < 0 && (state_of(status) == 2 || state_of(status) == 3);
            else begin
                in_time = in_time && locked_in_time(k, status, crossings);
                dense.push_back(k);
            end
        end
        @(negedge core_clock);
        foreach (dense[i]) begin
            lane_errors[dense[i]] = 0;
            must_active[dense[i]] = 1'b1;
        end
        checking = 1'b1;
        wait_crossings(ORBIT);
        $display("     data errors of the lanes with four or more hits %0d", errors_of(dense));
        check("payload bit 9 alone toggling: the lane locks one bit early, at the driven arrival less one, within the sweep and four orbits",
              early);
        check("payload bit 9 toggling with one to three hits an orbit in bits 0 to 8: the lane does not lock within six orbits after the sweep",
              refused);
        check("payload bit 9 toggling with four or eight hits an orbit in bits 0 to 8: the lane locks at the driven arrival within the sweep and two orbits",
              in_time);
        check("payload bit 9 toggling with four or eight hits an orbit in bits 0 to 8: the lane delivers every word",
              in_time && errors_of(dense) == 0);
    endtask

    // STUCK INPUT
    // Lanes 12 and 26 start their frame toggle at 0, lanes 13, 25 and 29 at 1, so with an even orbit each
    // stuck level meets both phases at crossing 0, and with an odd one both phases come in turn. The input is
    // held from a word boundary in the middle of an orbit for three orbits. LANE_ERROR_LIMIT 4095 keeps the
    // data lanes in, RUN keeps lane 29 in, and both return to their values after the next BC0, because
    // the orbit of the release has passed any smaller limit.
    task automatic stuck_input(input logic level);
        int       lanes[$] = '{12, 13, 25, 26, FAST};
        lane_view opening [int];
        lane_view closing [int];
        string    level_name;
        string    title;
        longint   first;
        longint   last;
        int       errors_before;
        bit       none = 1'b1;
        bit       counted = 1'b1;
        bit       again = 1'b1;

        level_name = level ? "high" : "low";
        title = $sformatf("input held %s for three orbits of %0d", level_name, ORBIT);
        @(negedge core_clock);
        lane_error_limit = 12'd4095;
        run = 1'b1;
        foreach (lanes[i])
            view_lane(lanes[i], opening[lanes[i]]);
        errors_before = errors_of(lanes);
        first = next_orbit_at(ORBIT / 2);
        last = first + 3 * ORBIT - 1;
        foreach (lanes[i]) begin
            stuck[lanes[i]].push_back('{first, last, level});
            failed_runs[lanes[i]].delete();
            failed_run[lanes[i]] = 0;
            failed_nonzero[lanes[i]] = 0;
            capture_watch[lanes[i]] = 1'b1;
        end

        wait_until_crossing(last + 2 + SEARCH_DELAY + COUNTER_CROSSINGS);
        foreach (lanes[i]) begin
            int k;
            int frame;
            int parity;
            int words;
            string runs;
            k = lanes[i];
            capture_watch[k] = 1'b0;
            view_lane(k, closing[k]);
            model_counts(k, first, last + 1, frame, parity, words);
            runs = "";
            foreach (failed_runs[k][j])
                runs = {runs, $sformatf(" %0d", failed_runs[k][j])};
            $display("     lane %0d failed capture runs of%s words, %0d with a payload, frame %0d of %0d, parity %0d of %0d, failing words %0d of %0d, lock losses %0d, trips %0d",
                     k, runs, failed_nonzero[k], closing[k].frame_errors - opening[k].frame_errors, frame,
                     closing[k].parity_errors - opening[k].parity_errors, parity,
                     closing[k].word_errors - opening[k].word_errors, words,
                     closing[k].lock_losses - opening[k].lock_losses, closing[k].limit_trips - opening[k].limit_trips);
            none = none && failed_runs[k].size() == 1 && failed_nonzero[k] == 0;
            again = again && failed_runs[k].size() == 1 && failed_runs[k][0] == 3 * ORBIT + 1 + plant_offset
                    && lane_locked[k];
            counted = counted && words == 3 * ORBIT + 1
                      && counted_as(opening[k], closing[k], frame + plant_offset, parity, words, 0);
        end
        $display("     data errors %0d", errors_of(lanes) - errors_before);
        none = none && errors_of(lanes) == errors_before;

        wait_until_crossing(next_orbit_at(20));
        wait_crossings(100);
        again = again && errors_of(lanes) == errors_before;
        @(negedge core_clock);
        lane_error_limit = 12'(LIMIT);
        run = 1'b0;
        check({title, ": nothing delivered at either tap or decoded, every captured word zero and failed, crossing 0 included"}, none);
        check({title, ": every word and the first after release counted as failing, frame and parity by the own checks, no lock loss"}, counted);
        check({title, ": lane stays locked and delivers again from the second word after release"}, again);
    endtask

    // SEQUENCE
    initial begin : steps
        bit       reached;
        bit       returned;
        lane_view opening [int];
        lane_view closing [int];
        longint   released;
        int       rotation;

        plant = $test$plusargs("plant");
        stuck_only = $test$plusargs("stuck_only");
        toggle = $test$plusargs("bit9_toggle");
        sparse_lanes = $value$plusargs("sparse=%d", rotation);
        plant_offset = plant ? 1 : 0;
        for (int k = 0; k < LANES; k++) begin
            lane_errors[k] = 0;
            early_zeros[k] = 0;
            search_zeros[k] = 0;
            passing_flips[k] = 0;
            chain_zeros[k] = 0;
            watching[k] = 1'b0;
            capture_watch[k] = 1'b0;
        end

        // LANE TIMING
        // A neighbor line gives the cable after a transmitter that sends its word 24 UI into the next crossing.
        read_timing_table();
        for (int k = 0; k < 5; k++)
            offset_ps[24 + k] = NEIGHBOR_START_UI * UI + right_phase_ps + ODDR_DELAY_PS + cable_ps[k];

        // Host read slots
        for (int k = 0; k < LANES; k++) begin
            int arrival;
            arrival = (11 + int'($floor((offset_ps[k] - (k >= 24 && k < 29 ? right_phase_ps : 0.0)) / UI))) % 12;
            expected_arrival[k] = arrival;
            host_read_slot[k] = 0;
            for (int r = 2; r >= 0; r--)
                if ((4 * r - arrival + 12) % 12 >= 2 && (4 * r - arrival + 12) % 12 <= 5)
                    host_read_slot[k] = r;
            read_slot[2 * k +: 2] = 2'(host_read_slot[k]);
        end

        // Lanes whose payload bit 9 toggles from reset
        if (toggle)
            foreach (toggle_lanes[i])
                toggle_from[toggle_lanes[i]] = 0;
        if (sparse_lanes)
            sparse_setup(rotation);

        for (int k = 0; k < LANES; k++)
            fork
                automatic int lane = k;
                drive_lane(lane);
            join_none

        // RESET AND LOCK
        repeat (20) @(posedge core_clock);
        core_reset = 1'b0;
        right_reset = 1'b0;
        released = grid_crossing;
        if (toggle) begin
            toggle_run(released);
            finish();
        end
        if (sparse_lanes) begin
            sparse_run(released);
            finish();
        end
        wait_active(30'h3FFFFFFF, SWEEP_CROSSINGS + 4 * ORBIT, reached);
        $display("     lanes active at crossing %0d, active %h", grid_crossing, lane_active);
        if (!reached)
            $fatal(1, "lanes did not lock");
        @(negedge core_clock);
        lane_error_limit = 12'(LIMIT);
        must_active = 30'h3FFFFFFF;
        checking = 1'b1;
        wait_crossings(20);

        // The run with an odd orbit holds the stuck inputs alone.
        if (stuck_only) begin
            stuck_input(1'b1);
            stuck_input(1'b0);
            finish();
        end

        // FRAME PHASE
        // Frame alone, frame with parity
        begin : frame_phase
            int     lanes[$] = '{2, 24};
            longint first;
            bit     zeroed = 1'b1;
            bit     counted = 1'b1;
            foreach (lanes[i])
                view_lane(lanes[i], opening[lanes[i]]);
            first = next_orbit_at(300);
            foreach (lanes[i]) begin
                flips[lanes[i]][first] = FRAME_PARITY_FLIP;
                flips[lanes[i]][first + 7] = FRAME_FLIP;
            end
            wait_until_crossing(first + 7 + SEARCH_DELAY + COUNTER_CROSSINGS);
            foreach (lanes[i]) begin
                int k;
                k = lanes[i];
                view_lane(k, closing[k]);
                $display("     lane %0d frame %0d, parity %0d, failing words %0d, zeros seen %0d early %0d search", k,
                         closing[k].frame_errors - opening[k].frame_errors, closing[k].parity_errors - opening[k].parity_errors,
                         closing[k].word_errors - opening[k].word_errors, early_zeros[k], search_zeros[k]);
                zeroed = zeroed && zeroed_at_taps(k);
                counted = counted && counted_as(opening[k], closing[k], 2 + plant_offset, 1, 2, 0);
            end
            check("frame bit off the lock phase: word delivered as zero pads at both taps, lane stays active", zeroed);
            check("frame bit off the lock phase: counted once in WORD_ERRORS, FRAME_ERRORS and PARITY_ERRORS by its checks", counted);
        end

        // MARKER POSITION
        // Payload bit, extra marker, missing BC0, two bits
        begin : marker_position
            int     lanes[$] = '{4, 27};
            longint first;
            bit     zeroed = 1'b1;
            bit     counted = 1'b1;
            bit     passing = 1'b1;
            foreach (lanes[i])
                view_lane(lanes[i], opening[lanes[i]]);
            first = next_orbit_at(400);
            foreach (lanes[i]) begin
                flips[lanes[i]][first] = PAYLOAD_FLIP;
                flips[lanes[i]][first + 5] = PARITY_FLIP;
                flips[lanes[i]][first + 9] = DOUBLE_FLIP;
                flips[lanes[i]][first - 400 + ORBIT] = PARITY_FLIP;
            end
            wait_until_crossing(first - 400 + ORBIT + SEARCH_DELAY + COUNTER_CROSSINGS);
            foreach (lanes[i]) begin
                int k;
                k = lanes[i];
                view_lane(k, closing[k]);
                $display("     lane %0d frame %0d, parity %0d, failing words %0d, zeros seen %0d early %0d search, passing flips %0d", k,
                         closing[k].frame_errors - opening[k].frame_errors, closing[k].parity_errors - opening[k].parity_errors,
                         closing[k].word_errors - opening[k].word_errors, early_zeros[k], search_zeros[k], passing_flips[k]);
                zeroed = zeroed && zeroed_at_taps(k);
                counted = counted && counted_as(opening[k], closing[k], 0, 3 + plant_offset, 3, 0);
                passing = passing && lane_errors[k] == 0 && passing_flips[k] != 0;
            end
            check("marker off its position: word delivered as zero pads at both taps, lane stays active", zeroed);
            check("marker off its position: counted once in WORD_ERRORS and PARITY_ERRORS", counted);
            check("two flipped payload bits pass with the wrong payload and are not counted", passing);
        end

        // FRAME BIT BEFORE BC0
        // The frame bit of the orbit's last word is flipped in two successive orbits under the default limit.
        // The BC0 word after it is intact, so its marker must stay good and the lane must keep its lock.
        begin : frame_before_marker
            int     lanes[$] = '{8, 26};
            longint first;
            bit     kept = 1'b1;
            bit     counted = 1'b1;
            @(negedge core_clock);
            lane_error_limit = 12'd2047;
            foreach (lanes[i])
                view_lane(lanes[i], opening[lanes[i]]);
            first = next_orbit_at(ORBIT - 1);
            foreach (lanes[i]) begin
                flips[lanes[i]][first] = FRAME_FLIP;
                flips[lanes[i]][first + ORBIT] = FRAME_FLIP;
            end
            wait_until_crossing(first + ORBIT + 1 + SEARCH_DELAY + COUNTER_CROSSINGS);
            foreach (lanes[i]) begin
                int k;
                k = lanes[i];
                view_lane(k, closing[k]);
                $display("     lane %0d frame %0d, parity %0d, failing words %0d, lock losses %0d, zeros seen %0d early %0d search, state %0d",
                         k, closing[k].frame_errors - opening[k].frame_errors, closing[k].parity_errors - opening[k].parity_errors,
                         closing[k].word_errors - opening[k].word_errors, closing[k].lock_losses - opening[k].lock_losses,
                         early_zeros[k], search_zeros[k], state_of(closing[k].status));
                kept = kept && zeroed_at_taps(k) && lane_locked[k] && state_of(closing[k].status) == 4;
                counted = counted && counted_as(opening[k], closing[k], 2 + plant_offset, 2, 2, 0);
            end
            @(negedge core_clock);
            lane_error_limit = 12'(LIMIT);
            check("frame bit flipped before BC0 in two orbits: only those words zeroed, lane stays locked and active", kept);
            check("frame bit flipped before BC0 in two orbits: two frame, parity and failing words each, no lock loss", counted);
        end

        // CHAIN OF FAILING WORDS
        // Lanes 9 and 27 fail two words in a row and, a hundred words on, three. Lanes 11 and 28 fail a word, pass
        // one and fail the next. Lanes 5 and 24 fail the last two words of the orbit, so their BC0 word follows
        // two failing words while its own marker is good.
        begin : chain
            int     runs[$] = '{9, 27};
            int     single[$] = '{11, 28};
            int     marker[$] = '{5, 24};
            int     lanes[$] = '{9, 27, 11, 28, 5, 24};
            longint first;
            longint before_marker;
            bit     chained = 1'b1;
            bit     runs_counted = 1'b1;
            bit     apart = 1'b1;
            bit     marker_kept = 1'b1;
            foreach (lanes[i])
                view_lane(lanes[i], opening[lanes[i]]);
            first = next_orbit_at(100);
            before_marker = first + ORBIT - 102;
            foreach (runs[i]) begin
                flips[runs[i]][first] = FRAME_PARITY_FLIP;
                flips[runs[i]][first + 1] = PAYLOAD_FLIP;
                flips[runs[i]][first + 100] = PAYLOAD_FLIP;
                flips[runs[i]][first + 101] = FRAME_PARITY_FLIP;
                flips[runs[i]][first + 102] = PAYLOAD_FLIP;
            end
            foreach (single[i]) begin
                flips[single[i]][first] = FRAME_PARITY_FLIP;
                flips[single[i]][first + 2] = FRAME_PARITY_FLIP;
            end
            foreach (marker[i]) begin
                flips[marker[i]][before_marker] = FRAME_PARITY_FLIP;
                flips[marker[i]][before_marker + 1] = FRAME_PARITY_FLIP;
            end
            wait_until_crossing(before_marker + 4 + SEARCH_DELAY + COUNTER_CROSSINGS);
            foreach (lanes[i]) begin
                int k;
                k = lanes[i];
                view_lane(k, closing[k]);
                $display("     lane %0d frame %0d, parity %0d, failing words %0d, lock losses %0d, chain words zeroed %0d, errors %0d, state %0d",
                         k, closing[k].frame_errors - opening[k].frame_errors, closing[k].parity_errors - opening[k].parity_errors,
                         closing[k].word_errors - opening[k].word_errors, closing[k].lock_losses - opening[k].lock_losses,
                         chain_zeros[k], lane_errors[k], state_of(closing[k].status));
            end
            // Two frame and three marker errors, the two chained words and the five own failures
            foreach (runs[i]) begin
                chained = chained && lane_errors[runs[i]] == 0 && chain_zeros[runs[i]] != 0;
                runs_counted = runs_counted && counted_as(opening[runs[i]], closing[runs[i]], 2, 3 + plant_offset, 7, 0);
            end
            foreach (single[i])
                apart = apart && lane_errors[single[i]] == 0 && chain_zeros[single[i]] == 0
                        && counted_as(opening[single[i]], closing[single[i]], 2, plant_offset, 2, 0);
            foreach (marker[i])
                marker_kept = marker_kept && lane_errors[marker[i]] == 0 && chain_zeros[marker[i]] != 0
                              && lane_locked[marker[i]] && state_of(closing[marker[i]].status) == 4
                              && counted_as(opening[marker[i]], closing[marker[i]], 2, plant_offset, 3, 0);
            check("two successive failing words fail the third, three fail the fourth: delivered as zero, the word after delivered", chained);
            check("failing-word chains: the chained word counts once in WORD_ERRORS, FRAME_ERRORS and PARITY_ERRORS take the own checks",
                  runs_counted);
            check("a failing word, a good one and a failing word: the good words delivered, two failing words counted", apart);
            check("two failing words before BC0: BC0 word delivered as zero and counted, its marker good, no parity error or lock loss",
                  marker_kept);
        end

        // SPARSE ERRORS
        // LIMIT failing words, every other word, end one orbit and LIMIT start the next, which trips nothing
        // because each lane counts from its own BC0. The gaps keep every failing word from chaining.
        begin : sparse
            int     lanes[$] = '{6, 25};
            longint first;
            bit     kept = 1'b1;
            foreach (lanes[i])
                view_lane(lanes[i], opening[lanes[i]]);
            first = next_orbit_at(ORBIT - 2 * LIMIT);
            foreach (lanes[i]) begin
                fail_words(lanes[i], first, LIMIT, 2);
                fail_words(lanes[i], first + 2 * LIMIT + 1, LIMIT, 2);
                for (int j = 1; j <= 4; j++)
                    flips[lanes[i]][first + 2 * LIMIT + ORBIT + 200 * j] = FRAME_PARITY_FLIP;
            end
            wait_until_crossing(first + 2 * LIMIT + ORBIT + 800 + SEARCH_DELAY + COUNTER_CROSSINGS);
            foreach (lanes[i]) begin
                int k;
                k = lanes[i];
                view_lane(k, closing[k]);
                $display("     lane %0d failing words %0d, trips %0d, lock losses %0d, data errors %0d", k,
                         closing[k].word_errors - opening[k].word_errors, closing[k].limit_trips - opening[k].limit_trips,
                         closing[k].lock_losses - opening[k].lock_losses, lane_errors[k]);
                kept = kept && lane_errors[k] == 0 && counted_as(opening[k], closing[k], 4, 2 * LIMIT, 2 * LIMIT + 4, plant_offset);
            end
            check("sparse errors up to the limit in each orbit: lane stays active, only failing words zeroed", kept);
        end

        // STUCK INPUTS
        stuck_input(1'b1);
        stuck_input(1'b0);

        // LIMIT TRIPS
        trip_lanes("front-end lane 3", '{3}, 0, returned);
        trip_lanes("neighbor lane 25", '{25}, 0, returned);
        trip_lanes("two lanes of each side at once, 14 and 16, 26 and 28", '{14, 16, 26, 28}, 0, returned);
        trip_lanes("one lane on each side, 10 and 24", '{10, 24}, 0, returned);
        trip_lanes("front-end lane 12 past the limit with the word after a pair", '{12}, 0, returned, 1'b1);

        // FAST-COMMAND LANE
        // Dropped command words
        begin : dropped_words
            int     places[$] = '{2, 7, 12, 18};
            longint first;
            int     dropped_before;
            int     errors_before;
            int     expected = 0;
            view_lane(FAST, opening[FAST]);
            dropped_before = dropped_commands;
            errors_before = lane_errors[FAST];
            first = next_orbit_at(0);
            foreach (places[i]) begin
                flips[FAST][first + places[i]] = i % 2 == 0 ? PAYLOAD_FLIP : FRAME_PARITY_FLIP;
                expected++;
            end
            wait_until_crossing(first + 18 + COUNTER_CROSSINGS);
            view_lane(FAST, closing[FAST]);
            $display("     lane 29 dropped command words %0d, failing words %0d, errors %0d", dropped_commands - dropped_before,
                     closing[FAST].word_errors - opening[FAST].word_errors, lane_errors[FAST] - errors_before);
            check("failing fast-command word decodes no command and counts as a dropped command word",
                  lane_errors[FAST] == errors_before && dropped_commands - dropped_before == expected + plant_offset
                  && closing[FAST].word_errors - opening[FAST].word_errors == expected);
        end

        // Past the limit while running
        begin : past_limit_running
            longint first;
            int     errors_before;
            int     rises_before;
            real    late;
            bit     flagged;
            bit     held;
            @(negedge core_clock);
            run = 1'b1;
            view_lane(FAST, opening[FAST]);
            errors_before = lane_errors[FAST];
            rises_before = flag_rises;
            flag_rise_ps = -1.0;
            first = next_orbit_at(100);
            fail_words(FAST, first, LIMIT + 1, SPACING);
            wait_until_crossing(first + SPACING * LIMIT + 8);
            late = flag_rise_ps - word_end_ps(FAST, first + SPACING * LIMIT + 4 * plant_offset);
            $display("     lane 29 flag %0.2f UI after the last bit of failing word %0d", late / UI, LIMIT + 1);
            flagged = flag_rise_ps >= 0.0 && late >= 0.0 && late <= TRIP_WINDOW_UI * UI;
            wait_until_crossing(first + ORBIT + 100);
            view_lane(FAST, closing[FAST]);
            held = fast_command_past_limit && flag_rises - rises_before == 1;
            $display("     lane 29 status %h then %h, trips %0d, lock losses %0d, failing words %0d, errors %0d",
                     opening[FAST].status, closing[FAST].status, closing[FAST].limit_trips - opening[FAST].limit_trips,
                     closing[FAST].lock_losses - opening[FAST].lock_losses, closing[FAST].word_errors - opening[FAST].word_errors,
                     lane_errors[FAST] - errors_before);
            check("fast-command lane past the limit while running raises CORE_STATUS bit 4 and holds it", flagged && held);
            check("fast-command lane past the limit while running keeps its lock, tap and read slot and counts no trip",
                  lane_errors[FAST] == errors_before && closing[FAST].status[26:0] == opening[FAST].status[26:0]
                  && state_of(closing[FAST].status) == 4
                  && closing[FAST].limit_trips - opening[FAST].limit_trips == plant_offset
                  && closing[FAST].lock_losses == opening[FAST].lock_losses
                  && closing[FAST].word_errors - opening[FAST].word_errors == LIMIT + 1);
        end

        // Relock while running
        begin : relock_running
            longint start;
            int     lowest [int];
            int     fast_lane[$] = '{FAST};
            bit     cleared;
            bit     returned;
            view_lane(FAST, opening[FAST]);
            must_active[FAST] = 1'b0;
            arm(FAST);
            lowest[FAST] = 128;
            flag_fall_cycle = -1;
            @(negedge core_clock);
            start = cycle;
            relock = 30'd1 << FAST;
            @(negedge core_clock);
            relock = 30'd0;
            poll_taps(fast_lane, 200, lowest);
            $display("     lane 29 flag cleared %0d cycles after the relock, lowest tap %0d", flag_fall_cycle - start, lowest[FAST]);
            cleared = flag_fall_cycle >= 0 && flag_fall_cycle - start <= RELOCK_CYCLES - plant_offset * RELOCK_CYCLES;
            wait_returned(fast_lane, grid_crossing + RETURN_CROSSINGS);
            wait_crossings(COUNTER_CROSSINGS);
            view_lane(FAST, closing[FAST]);
            returned = rise_ps[FAST] >= 0.0 && lowest[FAST] == 0 && !fast_command_past_limit
                       && closing[FAST].lock_losses == opening[FAST].lock_losses
                       && closing[FAST].limit_trips == opening[FAST].limit_trips;
            must_active[FAST] = 1'b1;
            watching[FAST] = 1'b0;
            check("relock of lane 29 while running clears CORE_STATUS bit 4 at once, the lane sweeps and returns", cleared && returned);
            @(negedge core_clock);
            run = 1'b0;
            wait_crossings(20);
        end

        // Trip with RUN zero
        begin : fast_trip
            int rises_before;
            rises_before = flag_rises;
            trip_lanes("fast-command lane 29 with RUN zero", '{FAST}, 0, returned);
            check("fast-command lane past the limit with RUN zero leaves CORE_STATUS bit 4 low",
                  flag_rises == rises_before + plant_offset && !fast_command_past_limit);
        end

        // LIMIT WRITE AND RELOCK AGAINST A TRIP
        // Lanes 0 to 12 and 14 hold 21 failing words, 20 in a row and the word after them, under a limit of 100,
        // and lane 15 holds 5 failing words apart, when the limit drops to 10 in cycle t0. Lanes 0 to 11 are
        // relocked in cycles t0 - 4 to t0 + 7, and lane 13, clean, in t0. Lanes 12 and 13 show when a trip and
        // a relock take a lane out of lock, so one of lanes 0 to 11 meets its trip in the same cycle.
        begin : limit_write
            int     scan[$] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11};
            int     lanes[$] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15};
            int     sweeping[$] = '{14};
            int     lowest [int];
            int     errors_before;
            longint first;
            longint second;
            longint t0;
            longint trip_cycles;
            longint relock_cycles;
            bit     same_seen = 1'b0;
            bit     same_counted = 1'b1;
            bit     ahead_uncounted = 1'b1;
            bit     one_sweep = 1'b1;
            bit     kept_count;
            bit     restarted;
            bit     returned = 1'b1;
            real    late;
            real    relocked_ps;

            @(negedge core_clock);
            lane_error_limit = 12'd100;
            foreach (lanes[i])
                view_lane(lanes[i], opening[lanes[i]]);
            errors_before = errors_of(lanes);
            first = next_orbit_at(100);
            foreach (lanes[i])
                if (lanes[i] != 13)
                    fail_words(lanes[i], first, lanes[i] == 15 ? 5 : 20, lanes[i] == 15 ? 2 : 1);
            wait_until_crossing(first + 30);
            foreach (lanes[i]) begin
                arm(lanes[i]);
                must_active[lanes[i]] = 1'b0;
            end

            for (int i = 0; i < 12; i++) begin
                @(negedge core_clock);
                if (i == 4) begin
                    t0 = cycle;
                    lane_error_limit = 12'(SCAN_LIMIT);
                end
                relock = (30'd1 << i) | (i == 4 ? 30'd1 << 13 : 30'd0);
            end
            @(negedge core_clock);
            relock = 30'd0;
            repeat (20) @(posedge core_clock);
            trip_cycles = lock_fall_cycle[12] - t0;
            relock_cycles = lock_fall_cycle[13] - t0;
            $display("     limit written in cycle %0d, lane 12 out of lock %0d cycles later, lane 13 %0d cycles after its relock",
                     t0, trip_cycles, relock_cycles);

            // Lane 15 keeps its count
            kept_count = lock_fall_cycle[15] < 0;
            second = grid_crossing + 30;
            fail_words(15, second, 6, SPACING);

            // Lane 14 relocked mid-sweep
            begin : relock_sweep
                logic [31:0] value;
                int          highest = 0;
                bit          started = 1'b0;
                lowest[14] = 128;
                while (highest < 16 && grid_crossing < first + 600) begin
                    read_register(14, 1, value);
                    started = started || (state_of(value) == 1 && tap_of(value) == 0);
                    if (started && state_of(value) == 1 && tap_of(value) > highest)
                        highest = tap_of(value);
                end
                pulse_relock(30'd1 << 14);
                relocked_ps = $realtime;
                poll_taps(sweeping, 200, lowest);
                $display("     lane 14 relocked at tap %0d, lowest tap after it %0d", highest, lowest[14]);
                restarted = highest >= 16 && lowest[14] == plant_offset;
            end

            late = fall_ps[15] - word_end_ps(15, second + SPACING * 5 + 4 * plant_offset);
            $display("     lane 15 inactive %0.2f UI after the last bit of its eleventh failing word", late / UI);
            kept_count = kept_count && fall_ps[15] >= 0.0 && late >= 0.0 && late <= TRIP_WINDOW_UI * UI;

            wait_returned(lanes, first + 30 + RETURN_CROSSINGS + 600);
            wait_crossings(COUNTER_CROSSINGS);
            foreach (lanes[i]) begin
                int  k;
                int  trips;
                int  losses;
                longint relocked;
                k = lanes[i];
                view_lane(k, closing[k]);
                trips = closing[k].limit_trips - opening[k].limit_trips;
                losses = closing[k].lock_losses - opening[k].lock_losses;
                relocked = k < 12 ? k - 4 + relock_cycles : -1000;
                $display("     lane %0d out of lock in cycle %0d, relock lands in %0d, trips %0d, lock losses %0d, back after %0d crossings, offset %0d then %0d",
                         k, lock_fall_cycle[k] - t0, relocked, trips, losses,
                         longint'((rise_ps[k] - fall_ps[k]) / (12.0 * UI)), lag_of(opening[k].status), lag_of(closing[k].status));
                if (k < 12) begin
                    if (relocked >= trip_cycles && (trips != 1 + plant_offset || losses != 1))
                        same_counted = 1'b0;
                    if (relocked == trip_cycles && lock_fall_cycle[k] - t0 == trip_cycles)
                        same_seen = 1'b1;
                    if (relocked <= trip_cycles - 3 && (trips != plant_offset || losses != 0))
                        ahead_uncounted = 1'b0;
                    if (rise_ps[k] < 0.0 || rise_ps[k] > rise_ps[12] + (ORBIT + 100) * 12.0 * UI)
                        one_sweep = 1'b0;
                end
                if ((k == 12 || k == 14 || k == 15) && (trips != 1 || losses != 1))
                    returned = 1'b0;
                if (k == 13 && (trips != 0 || losses != 0))
                    returned = 1'b0;
                if (rise_ps[k] < 0.0 || lag_of(closing[k].status) != (lag_of(opening[k].status) + plant_offset) % 8)
                    returned = 1'b0;
                must_active[k] = 1'b1;
                watching[k] = 1'b0;
            end
            wait_crossings(100);
            $display("     data errors %0d", errors_of(lanes) - errors_before);
            if (errors_of(lanes) != errors_before)
                returned = 1'b0;

            check("limit lowered while running trips a lane whose count already passes it within six cycles",
                  trip_cycles > 0 && trip_cycles <= LIMIT_CYCLES - plant_offset * LIMIT_CYCLES);
            check("limit written while running keeps the present orbit's count", kept_count);
            check("trip and relock in the same cycle give one sweep and count the trip", same_seen && same_counted && one_sweep);
            check("relock ahead of the trip takes the lane out without a trip or lock loss", ahead_uncounted);
            $display("     lane 14 back %0d crossings after its relock", longint'((rise_ps[14] - relocked_ps) / (12.0 * UI)));
            check("relock during a lane's sweep after a trip restarts it from tap 0",
                  restarted && rise_ps[14] - relocked_ps >= SWEEP_CROSSINGS * 12.0 * UI);
            check("lanes of the limit write and the relocks return at their fixed latency, only trips counted", returned);
        end

        // RESYNC DURING A SWEEP
        @(negedge core_clock);
        lane_error_limit = 12'(LIMIT);
        trip_lanes("lanes 1 and 28 with a resync during their sweep", '{1, 28}, 300, returned);
        check("resync during a sweep does not reach the lane, it takes its offset at the BC0 that completes its lock", returned);

        // WHOLE RUN
        begin : untouched
            bit quiet = 1'b1;
            for (int k = 17; k < 24; k++) begin
                view_lane(k, closing[k]);
                quiet = quiet && closing[k].frame_errors == plant_offset && closing[k].parity_errors == 0
                        && closing[k].word_errors == 0 && closing[k].limit_trips == 0 && closing[k].lock_losses == 0;
            end
            check("lanes 17 to 23, never sent a failing word, count nothing", quiet);
        end

        check_whole_run("every lane delivers every compared crossing as its checks leave it", 10000);

        finish();
    end

    initial begin : timeout
        #(64'd3000000000);
        $display("FAIL timeout");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "word check test timed out");
    end

endmodule
