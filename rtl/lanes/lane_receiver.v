// Word lock, word checks, eye centering, read-slot capture and deskew for one receive lane.
`default_nettype none

module lane_receiver #(
    parameter EARLY_TAP = 1,
    parameter SEARCH_TAP = 1,
    parameter RIGHT_SIDE = 0,
    parameter FAST_COMMAND = 0
) (
    input  wire        clock,
    input  wire        reset,

    input  wire [3:0]  group,                 // Q0 first, 8 UI old on the left and 12 UI old on the right
    output reg         delay_loadn,
    output reg         delay_move,
    output reg         delay_direction,

    // Shared registers one cycle ahead of the value they stand for, copied locally below.
    input  wire [1:0]  slot_ahead,
    input  wire [1:0]  grid_ahead,
    input  wire [3:0]  pointer_ahead,
    input  wire [3:0]  pointer_early,         // pointer_ahead one cycle earlier, for the early tap's read ahead
    input  wire [3:0]  search_ahead,          // search base, write pointer less the search delay
    input  wire [2:0]  search_delay,          // NEIGHBOR_READ_DELAY
    input  wire signed [4:0] reference_lag,  // reference of the previous cycle as a signed lag, valid when near
    input  wire        reference_near,
    input  wire        reference_valid,
    input  wire        resync,
    input  wire [11:0] orbit_last,            // ORBIT_LENGTH - 1
    input  wire        dwell_tick,            // one pulse every EYE_DWELL crossings, shared by all lanes
    input  wire [1:0]  read_slot,
    input  wire        relock,
    input  wire        mask,
    input  wire [11:0] error_limit,           // LANE_ERROR_LIMIT, copied locally below
    input  wire        run,                   // RUN, taken only by the fast-command lane

    // Eye sweep judgements go to the run tracker of the lane's side, which returns the center of the widest run.
    output reg         tap_judged,
    output reg         tap_judged_good,
    output reg         tap_judged_first,
    output reg         tap_judged_last,
    input  wire        sweep_done,
    input  wire        sweep_found,
    input  wire [6:0]  sweep_center,

    output wire [9:0]  early_word,
    output wire [9:0]  search_word,
    output reg  [9:0]  captured_payload,
    output reg         captured_marker,
    output reg         captured_failed,
    output wire        locked,
    output wire        active,
    output wire [31:0] status,
    output reg         frame_event,
    output wire        parity_count,
    output wire        lock_loss_count,       // lock losses and limit trips
    output wire        margin_event,
    output reg         word_error_event,
    output reg         trip_event,
    output reg         limit_passed_running   // fast-command lane past its limit while RUN is one
);

    localparam [2:0] STATE_IDLE    = 3'd0;
    localparam [2:0] STATE_SCAN    = 3'd1;
    localparam [2:0] STATE_ALIGN   = 3'd2;
    localparam [2:0] STATE_ACQUIRE = 3'd3;
    localparam [2:0] STATE_LOCKED  = 3'd4;
    localparam [2:0] STATUS_PENDING = 3'd5;
    localparam [2:0] STATUS_LATE    = 3'd6;

    localparam [1:0] STEP_SETTLE = 2'd0;
    localparam [1:0] STEP_DWELL  = 2'd1;
    localparam [1:0] STEP_CHOOSE = 2'd2;
    localparam [1:0] STEP_FINISH = 2'd3;

    localparam [1:0] TAP_HOLD   = 2'd0;
    localparam [1:0] TAP_NEXT   = 2'd1;
    localparam [1:0] TAP_ZERO   = 2'd2;
    localparam [1:0] TAP_CENTER = 2'd3;

    localparam [11:0] MARKER_TIMEOUT = 12'd4094;

    // LOCAL TIMING
    wire [1:0]  slot;
    wire [1:0]  grid_slot;
    wire [3:0]  write_pointer;
    wire signed [4:0] lag_reference;
    wire        lag_near_reference;
    wire        lag_valid_reference;
    wire [2:0]  search_read_delay;
    wire [11:0] orbit_end_count;
    wire        resync_seen;
    wire        dwell;

    local_copy #(
        .WIDTH(32)
    ) timing_copy (
        .clock(clock),
        .shared({slot_ahead, grid_ahead, pointer_ahead, reference_lag, reference_near, reference_valid,
                 search_delay, orbit_last, resync, dwell_tick}),
        .copy({slot, grid_slot, write_pointer, lag_reference, lag_near_reference, lag_valid_reference,
               search_read_delay, orbit_end_count, resync_seen, dwell})
    );

    wire [11:0] limit;

    local_copy #(
        .WIDTH(12)
    ) limit_copy (
        .clock(clock),
        .shared(error_limit),
        .copy(limit)
    );

    // HOST SETTINGS
    // Settings from the register block are registered here, so they take effect one cycle later.
    reg  [1:0] read_slot_held;
    reg        relock_held;
    reg        mask_held;
    reg        run_held;

    always @(posedge clock) begin
        read_slot_held <= read_slot;
        relock_held <= relock;
        mask_held <= mask;
        run_held <= FAST_COMMAND != 0 && run;
    end

    // BIT STREAM
    // Thirteen older bits reach back to the frame bit of the previous word at every offset.
    reg  [12:0] history;
    wire [16:0] stream = {group, history};

    always @(posedge clock)
        history <= stream[16:4];

    // HISTORY PARITY
    // The older bits of each candidate word are known one cycle early, so their parity is taken then
    // and the marker check only adds the one to four new bits of the group.
    reg [3:0] history_parity;

    always @(posedge clock) begin
        history_parity[0] <= ^stream[16:6];
        history_parity[1] <= ^stream[16:7];
        history_parity[2] <= ^stream[16:8];
        history_parity[3] <= ^stream[16:9];
    end

    // FOUR CANDIDATE WORDS PER CYCLE
    // Offset o holds the word whose last bit is Q(o) of this group, which is alignment 4 * slot + o.
    wire [11:0] candidate [0:3];
    wire [3:0]  frame_error;
    wire [3:0]  marker;
    wire [3:0]  scan_error;
    reg  [11:0] marker_history;

    genvar o;
    generate
        for (o = 0; o < 4; o = o + 1) begin : offsets
            assign candidate[o] = stream[o + 2 +: 12];
            assign marker[o] = ~(history_parity[o] ^ (^group[o:0]));
            assign frame_error[o] = stream[o + 12] == stream[o];
            assign scan_error[o] = frame_error[o] | (marker[o] & marker_history[8 + o]);
        end
    endgenerate

    // Markers from three cycles back belong to the previous word at the same alignment.
    always @(posedge clock)
        marker_history <= {marker_history[7:0], marker};

    // ERROR FLAGS PER ALIGNMENT
    reg  [11:0] alignment_errors;
    reg         errors_clear;

    genvar a;
    generate
        for (a = 0; a < 12; a = a + 1) begin : alignments
            localparam integer ALIGNMENT_SLOT = a / 4;

            always @(posedge clock)
                if (errors_clear)
                    alignment_errors[a] <= 1'b0;
                else if (slot == ALIGNMENT_SLOT[1:0] && scan_error[a % 4])
                    alignment_errors[a] <= 1'b1;
        end
    endgenerate

    // DELAY LINE DRIVER
    // DIRECTION is changed one cycle before MOVE rises, because the delay line samples it on that edge.
    reg  [6:0] tap;
    reg  [6:0] tap_target;
    reg        tap_down;

    wire [6:0] tap_up = tap + 7'd1;

    reg        tap_move;
    reg        tap_direction;

    always @(posedge clock) begin
        if (reset) begin
            tap <= 7'd0;
            delay_loadn <= 1'b0;
            tap_move <= 1'b0;
            tap_direction <= 1'b0;
        end else begin
            delay_loadn <= 1'b1;
            if (tap_move) begin
                tap_move <= 1'b0;
                tap <= tap_direction ? tap - 7'd1 : tap_up;
            end else if (tap != tap_target) begin
                if (tap_direction == tap_down)
                    tap_move <= 1'b1;
                else
                    tap_direction <= tap_down;
            end
        end
    end

    // DELAY-LINE OUTPUTS
    // Move and direction are registered once more on their way out, so the delay line steps on the same
    // edge as the tap count. The controls of the neighbor lanes are held beside the right-edge pads, and with
    // the tap compare in front of them the placer drew each lane's tap and lock control across the die.
    always @(posedge clock) begin
        delay_move <= !reset && tap_move;
        delay_direction <= !reset && tap_direction;
    end

    // Ready is registered and cleared when the target moves, so it rises one cycle late and never early.
    // The target is judged at least one dwell after it moved, so its last-tap flag is registered too.
    reg  tap_ready;
    reg  target_last;

    always @(posedge clock)
        target_last <= tap_target == 7'd127;

    // LANE WORD
    reg  [3:0]  alignment;
    wire [1:0]  word_offset = alignment[1:0];
    wire        word_event = slot == alignment[3:2];
    wire [9:0]  word_payload = candidate[word_offset][9:0];
    wire        word_frame = candidate[word_offset][10];
    wire        word_frame_error = frame_error[word_offset];
    wire        word_marker = marker[word_offset];

    // REGISTERED WORD CHECKS
    // The lock control and the error events take the word checks one cycle after the word is stored, so no
    // path runs from the group into the state machine. Words are three cycles apart, so the state and the
    // orbit count are up to date again when the next word is stored.
    reg         check_event;
    reg         check_marker;
    reg         check_frame;
    reg         check_frame_error;
    reg         check_top;
    reg         check_parity;
    reg         check_command;
    reg         frame_expected;

    always @(posedge clock) begin
        check_event <= !reset && word_event;
        check_marker <= word_marker;
        check_frame <= word_frame;
        check_frame_error <= word_frame_error;
        check_top <= word_payload[9];
        check_parity <= candidate[word_offset][11];
        check_command <= word_payload[0];
    end

    // ARRIVAL AND MARGIN
    // The middle of the eye is sampled half a unit interval after the bit reached the pins, plus the delay line.
    // Tap, alignment and read slot change only between lock attempts, so the results are registered.
    localparam integer ARRIVAL_SHIFT = RIGHT_SIDE != 0 ? 11 : 3;
    localparam integer FABRIC_BASE = RIGHT_SIDE != 0 ? 13 : 9;
    localparam integer PREVIOUS_SLACK = RIGHT_SIDE != 0 ? 0 : 4;

    // CAPTURE AT THE READ SLOT
    // A left word appears in the fabric 9 + tap_interval - offset unit intervals after its last bit reached
    // the pins and is captured 16 UI after the read point. A right word appears 4 UI later and is captured at
    // 20 UI. The capture takes the older of the two stored words when the newer one has already replaced it.
    // The arithmetic on these eight bits is tabulated, which maps to fewer cells than carry chains.
    // The table functions run only at elaboration, so line coverage leaves them out.
    /* verilator coverage_off */
    function automatic [5:0] placement(input [7:0] index);
        integer alignment_value;
        integer interval;
        integer slot_value;
        integer arrival_value;
        integer distance;
        integer gap;
        begin
            alignment_value = {28'd0, index[3:0]};
            interval = {30'd0, index[5:4]};
            slot_value = {30'd0, index[7:6]};
            arrival_value = (alignment_value + ARRIVAL_SHIFT - interval) % 12;
            distance = (4 * slot_value + 12 - arrival_value) % 12;
            gap = distance == 0 ? 12 : distance;
            placement[3:0] = arrival_value[3:0];
            placement[4] = distance <= 1 || distance == 11;
            placement[5] = FABRIC_BASE + interval - (alignment_value % 4) + PREVIOUS_SLACK <= gap;
        end
    endfunction

    function automatic [6 * 256 - 1:0] placement_table(input integer unused);
        integer index;
        begin
            placement_table = 0;
            for (index = 0; index < 256; index = index + 1)
                placement_table[6 * index +: 6] = placement(index[7:0]);
        end
    endfunction

    localparam [6 * 256 - 1:0] PLACEMENT = placement_table(0);

    // Whole unit intervals added by the delay line, 0 below tap 42, 1 below tap 125 and 2 above.
    function automatic [255:0] interval_table(input integer unused);
        integer index;
        begin
            interval_table = 0;
            for (index = 0; index < 128; index = index + 1)
                interval_table[2 * index +: 2] = index >= 125 ? 2'd2 : index >= 42 ? 2'd1 : 2'd0;
        end
    endfunction
    /* verilator coverage_on */

    localparam [255:0] TAP_INTERVAL = interval_table(0);

    reg  [1:0] tap_interval;
    reg  [3:0] arrival;
    reg        margin_bad;
    reg        capture_previous;

    wire [5:0] placed = PLACEMENT[6 * {read_slot_held, tap_interval, alignment} +: 6];
    wire [1:0] capture_slot = RIGHT_SIDE == 0 ? read_slot_held : read_slot_held == 2'd2 ? 2'd0 : read_slot_held + 2'd1;

    always @(posedge clock) begin
        tap_interval <= TAP_INTERVAL[2 * tap +: 2];
        arrival <= placed[3:0];
        margin_bad <= placed[4];
        capture_previous <= placed[5];
    end

    reg  [12:0] last_word;
    reg  [12:0] previous_word;

    // SCAN, ALIGNMENT AND LOCK CONTROL
    reg  [2:0]  state;
    reg  [1:0]  step;
    reg  [11:0] count;
    reg         tick_seen;
    reg         found_marker;
    reg         sweep_ready;
    reg         sweep_good;
    reg  [6:0]  center;

    reg         count_zero;
    reg         count_orbit_end;
    reg         count_timeout;
    reg         lock_loss_event;

    wire [11:0] count_next = count + 12'd1;
    wire        counting = state == STATE_ACQUIRE || state == STATE_LOCKED;
    wire        expected_marker = count_zero;
    wire        marker_good = check_marker && !check_frame_error;
    wire        orbit_end = count_orbit_end;
    wire        lock_complete = state == STATE_ACQUIRE && check_event && found_marker && marker_good && orbit_end;
    wire        scan_good = !(&alignment_errors);

    reg [2:0] state_next;
    reg [1:0] step_next;
    reg       count_clear;
    reg       count_one;
    reg       count_step;
    reg       tick_mark;
    reg [1:0] tap_action;
    reg       scan_evaluate;
    reg       alignment_clear;
    reg       alignment_advance;
    reg       alignment_retreat;
    reg       found_set;
    reg       lock_start;
    reg       tries_clear;
    reg       tries_step;

    // A relock request or a limit trip, registered in one flip-flop, starts a new eye scan.
    reg       rescan;

    // ALIGNMENT CHOICE
    // A change of alignment is registered as a command and applied one cycle later, which keeps the lock
    // control out of the alignment's reset and enable. The clean flag of the present alignment is registered
    // as well, so the choice waits two cycles after every advance and one after the lane enters the choice.
    localparam [1:0] ALIGNMENT_HOLD    = 2'd0;
    localparam [1:0] ALIGNMENT_CLEAR   = 2'd1;
    localparam [1:0] ALIGNMENT_RETREAT = 2'd2;
    localparam [1:0] ALIGNMENT_ADVANCE = 2'd3;

    reg  [3:0] tries;
    reg        alignment_clean;
    reg        choose_wait;
    reg  [1:0] alignment_command;

    always @(posedge clock)
        alignment_clean <= !alignment_errors[alignment];

    // LATE TWIN
    // A lane aligned one bit late reads the true frame bit as its payload bit 9. When its BC0 word has odd
    // payload parity and the other words even, as with the BC0 command alone, it passes a clean orbit. A lock
    // is therefore refused when the alignment one bit earlier, read from the candidate's own words, fails its
    // checks on fewer than eight words of the orbit, and the lane tries that alignment. Its frame bit is the
    // candidate's payload bit 9, and its parity is the candidate's over bits 0 to 10 with the parity bit of
    // the word before. Its one BC0 marker counts as a failing word, and a flipped true frame bit gives it two.
    // The fast-command lane also refuses a lock whose closing marker lacks the BC0 command, which its late
    // twin reads from payload bit 1 of the word before BC0.
    reg  [3:0] earlier_failures;
    reg        previous_top;
    reg        previous_parity;

    wire [3:0] alignment_earlier = alignment == 4'd0 ? 4'd11 : alignment - 4'd1;
    wire       earlier_frame_error = check_top == previous_top;
    wire       earlier_marker = check_marker ^ check_parity ^ previous_parity;
    wire       late_twin = !earlier_failures[3] || (FAST_COMMAND != 0 && !check_command);

    // Counted from the first marker of the attempt, up to eight
    always @(posedge clock) begin
        if (state != STATE_ACQUIRE || !found_marker || count_clear)
            earlier_failures <= 4'd0;
        else if (check_event && (earlier_frame_error || earlier_marker) && !earlier_failures[3])
            earlier_failures <= earlier_failures + 4'd1;

        if (check_event) begin
            previous_top <= check_top;
            previous_parity <= check_parity;
        end
    end

    always @(*) begin
        state_next = state;
        step_next = step;
        count_clear = 1'b0;
        count_one = 1'b0;
        count_step = 1'b0;
        tick_mark = 1'b0;
        tap_action = TAP_HOLD;
        scan_evaluate = 1'b0;
        alignment_clear = 1'b0;
        alignment_advance = 1'b0;
        alignment_retreat = 1'b0;
        found_set = 1'b0;
        lock_start = 1'b0;
        errors_clear = 1'b0;
        tries_clear = 1'b0;
        tries_step = 1'b0;

        case (state)
            STATE_IDLE: begin
                state_next = STATE_SCAN;
                step_next = STEP_SETTLE;
            end

            STATE_SCAN, STATE_ALIGN:
                case (step)
                    // The samples settle for one whole dwell period after the tap has moved.
                    STEP_SETTLE:
                        if (tap_ready && dwell) begin
                            tick_mark = 1'b1;
                            if (tick_seen) begin
                                errors_clear = 1'b1;
                                step_next = STEP_DWELL;
                            end
                        end

                    STEP_DWELL:
                        if (dwell) begin
                            tries_clear = 1'b1;
                            if (state == STATE_ALIGN) begin
                                step_next = STEP_CHOOSE;
                            end else begin
                                scan_evaluate = 1'b1;
                                if (target_last) begin
                                    step_next = STEP_FINISH;
                                end else begin
                                    tap_action = TAP_NEXT;
                                    step_next = STEP_SETTLE;
                                end
                            end
                        end

                    // Center of the widest error-free run of taps, once the tracker has taken the last tap
                    STEP_FINISH:
                        if (sweep_ready) begin
                            step_next = STEP_SETTLE;
                            if (!sweep_good) begin
                                tap_action = TAP_ZERO;
                            end else begin
                                tap_action = TAP_CENTER;
                                alignment_clear = 1'b1;
                                state_next = STATE_ALIGN;
                            end
                        end

                    // First clean alignment from the current one
                    default:
                        if (!choose_wait) begin
                            if (alignment_clean) begin
                                state_next = STATE_ACQUIRE;
                            end else if (tries == 4'd11) begin
                                tap_action = TAP_ZERO;
                                state_next = STATE_SCAN;
                                step_next = STEP_SETTLE;
                            end else begin
                                tries_step = 1'b1;
                                alignment_advance = 1'b1;
                            end
                        end
                endcase

            // One clean orbit between two markers
            STATE_ACQUIRE:
                if (check_event) begin
                    if (lock_complete && late_twin) begin
                        count_clear = 1'b1;
                        alignment_retreat = 1'b1;
                        state_next = STATE_ALIGN;
                        step_next = STEP_SETTLE;
                    end else if (lock_complete) begin
                        count_clear = 1'b1;
                        count_one = 1'b1;
                        lock_start = 1'b1;
                        state_next = STATE_LOCKED;
                    end else if (!found_marker && marker_good) begin
                        count_clear = 1'b1;
                        found_set = 1'b1;
                    end else if (check_frame_error || (found_marker && (check_marker || orbit_end))
                                 || count_timeout) begin
                        count_clear = 1'b1;
                        alignment_advance = 1'b1;
                        state_next = STATE_ALIGN;
                        step_next = STEP_SETTLE;
                    end else begin
                        count_step = 1'b1;
                    end
                end

            default:
                if (lock_loss_event) begin
                    count_clear = 1'b1;
                    state_next = STATE_ACQUIRE;
                end else if (check_event) begin
                    if (orbit_end)
                        count_clear = 1'b1;
                    else
                        count_step = 1'b1;
                end
        endcase

        if (rescan) begin
            state_next = STATE_SCAN;
            step_next = STEP_SETTLE;
            tap_action = TAP_ZERO;
            scan_evaluate = 1'b0;
            alignment_clear = 1'b1;
            lock_start = 1'b0;
        end
    end

    // SWEEP TRACKER HAND-OFF
    // Both directions are registered in the lane, so the tracker's paths across the chip end in flip-flops.
    // The last-tap judgement is taken from the lane's own flag one cycle later. Taken from the target, it was
    // merged with that flag, and the merged register sat between the tracker and the lock control.
    always @(posedge clock) begin
        tap_judged <= !reset && scan_evaluate;
        tap_judged_good <= scan_good;
        tap_judged_first <= tap_target == 7'd0;
        tap_judged_last <= target_last;
        sweep_ready <= !reset && sweep_done;
        if (sweep_done) begin
            sweep_good <= sweep_found;
            center <= sweep_center;
        end
    end

    // CONTROL REGISTERS
    always @(posedge clock) begin
        if (reset) begin
            state <= STATE_IDLE;
            step <= STEP_SETTLE;
            count <= 12'd0;
            count_zero <= 1'b1;
            count_orbit_end <= 1'b0;
            count_timeout <= 1'b0;
            tries <= 4'd0;
            choose_wait <= 1'b1;
            tick_seen <= 1'b0;
            tap_target <= 7'd0;
            tap_down <= 1'b0;
            tap_ready <= 1'b0;
            alignment <= 4'd0;
            alignment_command <= ALIGNMENT_HOLD;
            found_marker <= 1'b0;
        end else begin
            state <= state_next;
            step <= step_next;

            // The count flags are registered from the present count, one cycle after it changes. Words come
            // three cycles apart, so the flags are up to date before the next word is stored and checked, and no
            // path runs through both a compare and the lock control. The count rests at zero outside a lock
            // attempt, so the lock control clears it only on words and lock losses.
            if (!counting)
                count <= 12'd0;
            else if (count_clear)
                count <= {11'd0, count_one};
            else if (count_step)
                count <= count_next;

            count_zero <= count == 12'd0;
            count_orbit_end <= count == orbit_end_count;
            count_timeout <= count == MARKER_TIMEOUT;

            if (tries_clear)
                tries <= 4'd0;
            else if (tries_step)
                tries <= tries + 4'd1;

            choose_wait <= step != STEP_CHOOSE || alignment_advance || alignment_command == ALIGNMENT_ADVANCE;

            // Cleared from the present step rather than the next one, which keeps the word checks of
            // the lock attempt out of this path. The mark is only ever set in the settle step.
            if (step != STEP_SETTLE || !tap_ready || (dwell && tick_seen) || rescan)
                tick_seen <= 1'b0;
            else if (tick_mark)
                tick_seen <= 1'b1;

            tap_ready <= tap_action == TAP_HOLD && tap == tap_target && !tap_move;

            case (tap_action)
                // The tap equals the target while the lane dwells, so the step shares the tap's incrementer.
                TAP_NEXT: begin
                    tap_target <= tap_up;
                    tap_down <= 1'b0;
                end
                TAP_ZERO: begin
                    tap_target <= 7'd0;
                    tap_down <= 1'b1;
                end
                TAP_CENTER: begin
                    tap_target <= center;
                    tap_down <= 1'b1;
                end
                default: ;
            endcase

            alignment_command <= alignment_clear ? ALIGNMENT_CLEAR
                               : alignment_retreat ? ALIGNMENT_RETREAT
                               : alignment_advance ? ALIGNMENT_ADVANCE : ALIGNMENT_HOLD;

            case (alignment_command)
                ALIGNMENT_CLEAR:   alignment <= 4'd0;
                ALIGNMENT_RETREAT: alignment <= alignment_earlier;
                ALIGNMENT_ADVANCE: alignment <= alignment == 4'd11 ? 4'd0 : alignment + 4'd1;
                default: ;
            endcase

            if (!counting || count_clear)
                found_marker <= found_set;

        end
    end

    // BC0 TRACKING
    // Offsets follow the reference only on the first BC0 after lock or resync. Later ones are checked.
    // The reference lag reaches the lane two cycles late, so the written BC0 is delayed to meet it.
    // Once locked, a marker is judged by its parity alone, because the frame bit is checked against the
    // toggle phase and a flipped frame bit in the word before must not cost the marker.
    reg        missed_orbit;
    reg        missed_reference;
    reg        offset_pending;
    reg signed [4:0] lag;
    reg        lag_near;
    reg        parity_event;
    reg        reference_event;
    reg  [1:0] bc0_delay;
    reg        lag_fresh;

    assign locked = state == STATE_LOCKED;

    wire        capture_event = slot == capture_slot;
    wire [2:0]  chosen_flags = capture_previous ? previous_word[12:10] : last_word[12:10];
    wire        write_bc0 = bc0_delay[1] && locked;
    wire        word_bc0 = state == STATE_ACQUIRE ? found_marker && orbit_end && word_marker && !word_frame_error
                         : locked && expected_marker;
    wire        lag_mismatch = lag != lag_reference || !lag_near_reference || !lag_near;
    wire        word_checked = locked && check_event && !lock_loss_event;
    wire        marker_lost = word_checked && expected_marker && !check_marker;
    wire        reference_lost = write_bc0 && !offset_pending && lag_mismatch;

    always @(posedge clock) begin
        frame_event <= word_checked && check_frame != frame_expected;
        parity_event <= word_checked && check_marker != expected_marker;
        reference_event <= reference_lost;
        lock_loss_event <= !reset && !rescan && ((marker_lost && missed_orbit) || (reference_lost && missed_reference));
        bc0_delay <= reset ? 2'd0 : {bc0_delay[0], capture_event && chosen_flags[1]};
        lag_fresh <= !reset && write_bc0 && offset_pending && lag_valid_reference;

        if (lock_start || !locked) begin
            missed_orbit <= 1'b0;
            missed_reference <= 1'b0;
        end else begin
            if (word_checked && expected_marker)
                missed_orbit <= !check_marker;
            if (write_bc0 && !offset_pending)
                missed_reference <= lag_mismatch;
        end

        if (reset) begin
            offset_pending <= 1'b1;
            lag <= 5'sd0;
            lag_near <= 1'b0;
        end else if (rescan || lock_start || !locked) begin
            offset_pending <= 1'b1;
        end else if (resync_seen) begin
            offset_pending <= 1'b1;
        end else if (write_bc0 && offset_pending && lag_valid_reference) begin
            offset_pending <= 1'b0;
            lag <= lag_reference;
            lag_near <= lag_near_reference;
        end
    end

    // WORD CHECKS AFTER LOCK
    // Until lock the expected frame bit follows each checked word, so the lock takes it from its BC0 word. Once
    // locked it toggles with every word, so one flipped frame bit fails one word only. The result is stored with
    // the word.
    // A word also fails when the two words before it failed their own checks. A stuck input is even on every
    // word, so without this its word at position 0 passes whenever the toggle phase has the stuck level there.
    reg  [1:0] wrong_before;

    wire word_wrong = word_frame != frame_expected || word_marker != expected_marker;
    wire word_failed = locked && (word_wrong || &wrong_before);
    wire check_failed = last_word[12];
    wire word_failing = word_checked && check_failed;

    always @(posedge clock)
        if (word_event)
            wrong_before <= {wrong_before[0], locked && word_wrong};

    always @(posedge clock)
        if (check_event)
            frame_expected <= locked ? !frame_expected : !check_frame;

    // ERROR LIMIT
    // The count restarts with the word at position 0 of the lane's orbit. It is compared with the limit in
    // every cycle, so a limit written while running applies to the present orbit.
    reg  [11:0] failures;

    wire over_limit = failures > limit;

    // The fast-command lane does not trip while RUN is one. It raises its flag instead.
    wire trip = !reset && locked && !rescan && over_limit && !run_held;

    always @(posedge clock) begin
        if (!locked || (word_checked && expected_marker))
            failures <= {11'd0, word_failing};
        else if (word_failing)
            failures <= failures + 12'd1;

        rescan <= relock || trip;
        trip_event <= trip;
        word_error_event <= word_failing;

        if (reset || relock_held)
            limit_passed_running <= 1'b0;
        else if (locked && over_limit && run_held)
            limit_passed_running <= 1'b1;
    end

    assign lock_loss_count = lock_loss_event || trip_event;

    // WORD HISTORY AND CAPTURE
    // A failing word is delivered as zero payload, the older word cleared as it moves on and the newer one
    // at the capture, so the capture keeps one LUT level.
    wire [9:0] chosen_payload = capture_previous ? previous_word[9:0] : check_failed ? 10'd0 : last_word[9:0];

    always @(posedge clock) begin
        if (word_event) begin
            previous_word <= {last_word[12:10], check_failed ? 10'd0 : last_word[9:0]};
            last_word <= {word_failed, word_bc0, word_marker, word_payload};
        end
        if (capture_event)
            {captured_failed, captured_marker, captured_payload} <= {chosen_flags[2], chosen_flags[0], chosen_payload};
    end

    // DESKEW BUFFER
    // Pointers run free and only the lag taken at BC0 places the taps, because the orbit is not a multiple of 16.
    // The entry is written at the capture itself. A lane that writes in grid slot 0 is one search crossing
    // older than its lag says, because the search crossing starts at grid slot 1.
    reg  [9:0] deskew [0:15];
    reg  [3:0] early_ahead;
    reg  [3:0] search_index;
    reg        write_first;
    reg        early_in_range;
    reg        search_in_range;

    // The search tap is in range when D - L + f lies between 1 and 15.
    wire [5:0] search_distance = {3'd0, search_read_delay} + {5'd0, write_first} - {lag[4], lag};

    always @(posedge clock) begin
        early_ahead <= pointer_early + lag[3:0];
        search_index <= search_ahead + lag[3:0];
        if (capture_event)
            write_first <= grid_slot == 2'd0;
        early_in_range <= EARLY_TAP == 0 || (lag[4] && lag[3:0] != 4'd0);
        search_in_range <= SEARCH_TAP == 0 || (search_distance[5:4] == 2'd0 && search_distance[3:0] != 4'd0);
    end

    always @(posedge clock)
        if (capture_event)
            deskew[write_pointer] <= chosen_payload;

    // The range flags follow a new lag one cycle later, so the lane waits that cycle before it is in time.
    wire in_time = EARLY_TAP + SEARCH_TAP == 0
                   || (!offset_pending && !lag_fresh && lag_near && early_in_range && search_in_range);

    // MASKING
    // The gate is registered, so a lane enters or leaves service one core cycle after its state changes.
    // The slices read the search tap in all three slots of the search crossing, so the search tap takes
    // the gate only where its crossing starts, at grid slot 1, and a gate that changes inside the crossing
    // cannot give different slices different pads.
    reg margin_flag;
    reg active_gate;
    reg search_gate;

    wire active_next = locked && in_time && !margin_flag && !mask_held;

    always @(posedge clock) begin
        active_gate <= active_next;
        if (grid_slot == 2'd0)
            search_gate <= active_next;
    end

    assign active = active_gate;
    assign search_word = SEARCH_TAP != 0 && search_gate ? deskew[search_index] : 10'd0;

    // EARLY TAP
    // The border words cross the die to the transmitters in the cycle in which they load, so the early tap
    // is a register that the placer can set halfway. It reads the entry one cycle ahead, takes the word
    // being written when the capture hits that entry, and applies the next cycle's gate, so it holds what a
    // gated read of the buffer would give in every cycle in which the lane is active. The read ahead uses
    // the lag of the cycle before, and a new lag keeps the lane out of service for that cycle.
    reg  [9:0] early_held;
    wire       early_bypass = capture_event && write_pointer == early_ahead;

    always @(posedge clock)
        early_held <= EARLY_TAP == 0 || !active_next ? 10'd0
                    : early_bypass ? chosen_payload : deskew[early_ahead];

    assign early_word = early_held;

`ifndef SYNTHESIS
    // READ-AHEAD CHECK
    /* verilator coverage_off */
    reg [3:0] early_index;

    always @(posedge clock) begin
        early_index <= pointer_ahead + lag[3:0];
        if (!reset && EARLY_TAP != 0 && early_held != (active_gate ? deskew[early_index] : 10'd0))
            $error("lane_receiver %m: early tap %h differs from the gated buffer read %h",
                   early_held, active_gate ? deskew[early_index] : 10'd0);
    end
    /* verilator coverage_on */
`endif

    // ERROR EVENTS
    // A lag mismatch that meets a marker error in the same cycle is reported one cycle later.
    reg  reference_carry;

    assign parity_count = parity_event || reference_event || reference_carry;
    assign margin_event = locked && margin_bad && !margin_flag;

    always @(posedge clock) begin
        margin_flag <= locked && margin_bad;
        reference_carry <= parity_event && reference_event;
    end

    // STATUS WORD
    // The state code is registered, so the register read multiplexer starts from a flip-flop in every lane.
    // The other fields are registers already.
    reg  [2:0] status_state;
    reg        status_locked;

    always @(posedge clock) begin
        status_state <= !locked ? state
                      : offset_pending && EARLY_TAP + SEARCH_TAP != 0 ? STATUS_PENDING
                      : !in_time ? STATUS_LATE : STATE_LOCKED;
        status_locked <= locked;
    end

    assign status = {5'd0, lag[2:0], arrival, alignment, 1'b0, tap, 3'd0, status_state, margin_flag, status_locked};

endmodule

`default_nettype wire
