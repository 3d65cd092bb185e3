// Clocks, grid stand-in, link words and register reads shared by the lane benches, included after the port signals.

    // CLOCKS AND GRID
    logic core_clock = 1'b0;
    logic eclk_left = 1'b0;
    logic eclk_right = 1'b0;
    logic sclk_right = 1'b0;

    function automatic longint edge_time(longint k, real phase);
        return longint'(k * UI + phase + 0.5);
    endfunction

    initial begin : left_clocks
        longint k;
        for (k = 12; ; k++) begin
            #(edge_time(k, 0.0) - $time);
            eclk_left = k % 2 == 0;
            if (k % 4 == 0)
                core_clock = 1'b1;
            else if (k % 4 == 2)
                core_clock = 1'b0;
        end
    end

    // The right grid follows the core grid by 700 ps unless +right_phase gives another figure.
    initial begin : right_clocks
        longint k;
        if ($value$plusargs("right_phase=%f", right_phase_ps))
            $display("     right grid phase %0.0f ps", right_phase_ps);
        for (k = 12; ; k++) begin
            #(edge_time(k, right_phase_ps) - $time);
            eclk_right = k % 2 == 0;
            if (k % 4 == 0)
                sclk_right = 1'b1;
            else if (k % 4 == 2)
                sclk_right = 1'b0;
        end
    end

    logic [1:0] slot = 2'd2;
    logic [1:0] slot_right = 2'd2;
    longint     grid_crossing = 0;

    always @(posedge core_clock) begin
        slot <= slot == 2'd2 ? 2'd0 : slot + 2'd1;
        if (slot == 2'd2)
            grid_crossing <= grid_crossing + 1;
    end

    always @(posedge sclk_right)
        slot_right <= slot_right == 2'd2 ? 2'd0 : slot_right + 2'd1;

    // GRID AND COUNTER STAND-IN
    // Grid slot 0 lies two core slots after the fast-command read slot. The counter changes at the end of
    // grid slot 2, where the fast-command word is first seen, and an armed BC0 makes the next crossing count 0.
    bit armed = 1'b1;

    assign grid_slot_next = 2'((int'(slot) + 5 - host_read_slot[FAST]) % 3);

    always @(posedge core_clock) begin
        grid_slot <= grid_slot_next;
        if (grid_slot == 2'd2) begin
            reference_crossing <= reference_crossing == 12'(ORBIT - 1) ? 12'd0 : reference_crossing + 12'd1;
            if (armed && fast_command_valid && fast_command_word[0]) begin
                reference_crossing <= 12'd0;
                counter_set <= 1'b1;
                armed <= 1'b0;
            end
        end
        if (resync) begin
            counter_set <= 1'b0;
            armed <= 1'b1;
        end
    end

    // RESULTS
    integer passed = 0;
    integer failed = 0;

    task automatic check(input string name, input bit condition);
        if (condition) begin
            passed++;
            $display("PASS %s", name);
        end else begin
            failed++;
            $display("FAIL %s", name);
        end
    endtask

    // LINK WORDS
    function automatic int unsigned crossing_of(longint n);
        longint q;
        q = n % ORBIT;
        return int'(q < 0 ? q + ORBIT : q);
    endfunction

    function automatic logic [11:0] link_word(logic [9:0] payload, logic frame, logic bc0);
        return {^{frame, payload} ^ !bc0, frame, payload};
    endfunction

    // LANE TIMING TABLE
    // Each line holds a lane, whole unit intervals and extra picoseconds. For front-end and fast-command
    // lanes that is the pin offset, for neighbor lanes the cable after the transmitter.
    task automatic read_timing_table();
        string path;
        int    file;
        int    lane;
        real   intervals;
        real   picoseconds;
        if (!$value$plusargs("timing=%s", path))
            path = "../../../tests/cases/lanes/lane_timing.txt";
        file = $fopen(path, "r");
        if (file == 0)
            $fatal(1, "cannot open lane timing table %s", path);
        while ($fscanf(file, "%d %f %f", lane, intervals, picoseconds) == 3) begin
            if (lane >= 24 && lane < 29)
                cable_ps[lane - 24] = intervals * UI + picoseconds;
            else
                offset_ps[lane] = intervals * UI + picoseconds;
        end
        $fclose(file);
    endtask

    // REGISTER READ
    task automatic wait_crossings(input integer crossings);
        repeat (3 * crossings) @(posedge core_clock);
    endtask

    task automatic read_register(input int lane, input int number, output logic [31:0] value);
        @(posedge core_clock);
        lane_select <= 5'(lane);
        lane_register <= 3'(number);
        repeat (4) @(posedge core_clock);
        value = lane_read_data;
    endtask
