// Clause 22 management master with the PHY's power-up configuration and host access.
`default_nettype none

module mdio_master #(
    parameter [4:0]   PHY_ADDRESS = 5'd1,
    parameter integer HALF_PERIOD = 32,         // system cycles, MDC at 1.95 MHz
    parameter integer STARTUP_CYCLES = 2500000  // 20 ms from the PHY reset release
) (
    input  wire        clock,
    input  wire        reset,                   // power-up reset or the PHY reset still low
    output reg         mdc,
    output reg         mdio_out,
    output reg         mdio_enable,
    input  wire        mdio_in,
    input  wire        access_start,
    input  wire [26:0] access_value,            // MDIO_ACCESS as written
    output wire [31:0] access_status,           // MDIO_ACCESS as read
    output reg         configured
);

    // POWER-UP SEQUENCE
    // Advertise 1000BASE-T full duplex only, restart auto-negotiation, then read both
    // advertisements back. A PHY that does not answer reads all ones and is not marked configured.
    localparam [2:0] STEP_ADVERTISE = 3'd0;
    localparam [2:0] STEP_GIGABIT = 3'd1;
    localparam [2:0] STEP_RESTART = 3'd2;
    localparam [2:0] STEP_READ_ADVERTISE = 3'd3;
    localparam [2:0] STEP_READ_GIGABIT = 3'd4;
    localparam [2:0] STEP_CHECK = 3'd5;
    localparam [2:0] STEP_DONE = 3'd6;

    localparam [15:0] ADVERTISE_NONE = 16'h0001;        // selector IEEE 802.3, no 10 or 100
    localparam [15:0] GIGABIT_FULL = 16'h0200;          // 1000BASE-T full duplex
    localparam [15:0] RESTART = 16'h1340;               // auto-negotiation on and restarted, full duplex, 1000

    // MDC
    reg [6:0] phase;

    wire falling = phase == 7'd0;
    wire rising = phase == HALF_PERIOD[6:0];

    always @(posedge clock or posedge reset) begin
        if (reset) begin
            phase <= 7'd0;
            mdc <= 1'b0;
        end else begin
            phase <= phase == 2 * HALF_PERIOD[6:0] - 7'd1 ? 7'd0 : phase + 7'd1;
            if (falling)
                mdc <= 1'b0;
            if (rising)
                mdc <= 1'b1;
        end
    end

    // INPUT SYNCHRONIZER
    (* async_reg = "true" *) reg mdio_meta_sync;
    reg mdio_stable_sync;

    always @(posedge clock) begin
        mdio_meta_sync <= mdio_in;
        mdio_stable_sync <= mdio_meta_sync;
    end

    // NEXT FRAME
    reg [31:0] startup;
    reg        startup_done;
    reg [2:0]  step;
    reg        active;
    reg [15:0] read_data;
    reg [8:0]  advertise_read;

    reg        launch;
    reg        launch_write;
    reg [4:0]  launch_phy;
    reg [4:0]  launch_register;
    reg [15:0] launch_value;

    always @* begin
        launch = !active;
        launch_write = 1'b1;
        launch_phy = PHY_ADDRESS;
        launch_register = 5'd0;
        launch_value = 16'h0000;
        case (step)
            STEP_ADVERTISE: begin
                launch = !active && startup_done;
                launch_register = 5'd4;
                launch_value = ADVERTISE_NONE;
            end
            STEP_GIGABIT: begin
                launch_register = 5'd9;
                launch_value = GIGABIT_FULL;
            end
            STEP_RESTART: begin
                launch_value = RESTART;
            end
            STEP_READ_ADVERTISE: begin
                launch_write = 1'b0;
                launch_register = 5'd4;
            end
            STEP_READ_GIGABIT: begin
                launch_write = 1'b0;
                launch_register = 5'd9;
            end
            STEP_CHECK: begin
                launch = 1'b0;
            end
            default: begin
                launch = !active && access_start;
                launch_write = access_value[26];
                launch_phy = access_value[25:21];
                launch_register = access_value[20:16];
                launch_value = access_value[15:0];
            end
        endcase
    end

    // SEQUENCER
    // Busy holds from the reset until the start-up frames have ended and during every access. The
    // register bus ends a write of MDIO_ACCESS while busy with a bus error, so no start reaches a busy
    // master. The end of the start-up wait is registered, which keeps the 32-bit compare out of the
    // frame load and starts the first frame one cycle later.
    wire busy = active || step != STEP_DONE;

    always @(posedge clock or posedge reset) begin
        if (reset) begin
            startup <= 32'd0;
            startup_done <= 1'b0;
            step <= STEP_ADVERTISE;
            configured <= 1'b0;
        end else begin
            if (step == STEP_ADVERTISE && startup != STARTUP_CYCLES[31:0])
                startup <= startup + 32'd1;
            startup_done <= startup == STARTUP_CYCLES[31:0];
            if (launch && step != STEP_DONE)
                step <= step + 3'd1;
            if (step == STEP_READ_GIGABIT && launch)
                advertise_read <= read_data[8:0];
            if (step == STEP_CHECK && !active) begin
                configured <= advertise_read == ADVERTISE_NONE[8:0] && read_data[9:8] == GIGABIT_FULL[9:8];
                step <= STEP_DONE;
            end
        end
    end

    // FRAME
    // A frame is 32 preamble ones and 32 bits of start, opcode, addresses, turnaround and data.
    // The PHY samples on the rising MDC edge and we change MDIO after the falling one. Read data is
    // taken at the rising edge from the synchronizer, two cycles after the pin, well within the
    // PHY's output delay of at most 300 ns.
    reg        reading;
    reg [63:0] frame;
    reg [5:0]  bit_count;
    reg [14:0] shift_in;

    always @(posedge clock or posedge reset) begin
        if (reset) begin
            active <= 1'b0;
            read_data <= 16'h0000;
            mdio_enable <= 1'b0;
            mdio_out <= 1'b1;
        end else if (launch) begin
            active <= 1'b1;
            reading <= !launch_write;
            bit_count <= 6'd0;
            frame <= {32'hFFFF_FFFF, 2'b01, launch_write ? 2'b01 : 2'b10, launch_phy, launch_register, 2'b10,
                      launch_write ? launch_value : 16'h0000};
        end else if (active) begin
            if (falling) begin
                mdio_out <= frame[63];
                mdio_enable <= !reading || bit_count < 6'd46;
            end
            if (rising) begin
                frame <= {frame[62:0], 1'b1};
                shift_in <= {shift_in[13:0], mdio_stable_sync};
                bit_count <= bit_count + 6'd1;
                if (bit_count == 6'd63) begin
                    active <= 1'b0;
                    if (reading)
                        read_data <= {shift_in[14:0], mdio_stable_sync};
                end
            end
        end else if (falling) begin
            mdio_enable <= 1'b0;
        end
    end

    assign access_status = {busy, 15'd0, read_data};

endmodule

`default_nettype wire
