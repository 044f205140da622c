// =============================================================================
// mdio_responder.v : clause 22 PHY register file with pin checks
// =============================================================================

`timescale 1ns / 1ps

module mdio_responder #(
    parameter [4:0] PHY_ADDRESS = 5'd1,
    parameter       LOG_DEPTH   = 512
) (
    input  wire mdc,
    inout  wire mdio,
    input  wire reset_n
);

    // Pin limits of clause 22 and of the unit
    localparam real SETUP_NS      = 10.0;
    localparam real HOLD_NS       = 10.0;
    localparam real HIGH_NS       = 160.0;
    localparam real LOW_NS        = 160.0;
    localparam real PERIOD_NS     = 400.0;
    localparam real OUTPUT_MAX_NS = 300.0;
    localparam real STALL_NS      = 2000.0;
    localparam real RESET_IDLE_NS = 40.7;        // three clk_proc cycles
    localparam integer PREAMBLE   = 32;

    integer errors = 0;

    // -------------------------------------------------------------------------
    // Registers and frame log
    // -------------------------------------------------------------------------

    reg [15:0] registers [0:31];

    integer    log_count = 0;
    reg        log_write    [0:LOG_DEPTH-1];
    reg [4:0]  log_phy      [0:LOG_DEPTH-1];
    reg [4:0]  log_register [0:LOG_DEPTH-1];
    reg [15:0] log_data     [0:LOG_DEPTH-1];
    real       log_time     [0:LOG_DEPTH-1];

    integer index;

    task clear_registers;
        begin
            for (index = 0; index < 32; index = index + 1)
                registers[index] = 16'd0;
        end
    endtask

    initial clear_registers;

    task fail;
        input [8*80-1:0] what;
        begin
            errors = errors + 1;
            $display("ERROR: %0.1f ns: responder: %0s", $realtime, what);
        end
    endtask

    // -------------------------------------------------------------------------
    // Driver
    // -------------------------------------------------------------------------
    // Each bit is driven after a rising edge of MDC with a delay of up to the
    // 300 ns of clause 22, and the line is unknown until then, so a sample
    // taken too early reads X.

    reg  drive_enable = 1'b0;
    reg  drive_value  = 1'b1;
    real output_delay = OUTPUT_MAX_NS;
    integer seed = 7;

    assign mdio = drive_enable ? drive_value : 1'bz;

    // A PHY reset drops the changes still on their way to the pin
    integer drive_generation = 0;

    task automatic settle;
        input integer generation;
        input real    delay;
        input         enable;
        input         value;
        begin
            #(delay);
            if (generation == drive_generation) begin
                drive_enable = enable;
                drive_value  = value;
            end
        end
    endtask

    task drive_after;
        input enable;
        input value;
        begin
            drive_enable = 1'b1;
            drive_value  = 1'bx;
            fork
                settle(drive_generation, output_delay, enable, value);
            join_none
        end
    endtask

    // -------------------------------------------------------------------------
    // Pin timing
    // -------------------------------------------------------------------------

    real last_rise   = -1.0e9;
    real last_fall   = -1.0e9;
    real last_change = -1.0e9;

    // A PHY in reset ignores MDC
    always @(posedge mdc) begin
        if (reset_n && $realtime - last_fall < LOW_NS)
            fail("MDC low time");
        if (reset_n && $realtime - last_rise < PERIOD_NS)
            fail("MDC period");
        last_rise = $realtime;
    end

    always @(negedge mdc) begin
        if (reset_n && $realtime - last_rise < HIGH_NS)
            fail("MDC high time");
        last_fall = $realtime;
    end

    always @(mdio)
        last_change = $realtime;

    // Once phy_reset_n has been low for three clk_proc cycles, the station
    // must have left MDC and MDIO alone. The bench clears the check while it
    // stops the clock, because stopped output registers cannot let go.
    reg  check_reset_idle = 1'b1;
    reg  reset_seen_high  = 1'b0;
    real reset_fall       = 1.0e18;

    always @(posedge reset_n)
        reset_seen_high = 1'b1;

    always @(negedge reset_n)
        if (reset_seen_high)
            reset_fall = $realtime;

    // pins leaving the unknown state at power-up are not activity
    reg mdc_before  = 1'bx;
    reg mdio_before = 1'bx;

    always @(mdc or mdio) begin
        if (check_reset_idle && reset_n === 1'b0 && $realtime - reset_fall > RESET_IDLE_NS &&
                (mdc_before !== 1'bx && mdc !== mdc_before || mdio_before !== 1'bx && mdio !== mdio_before))
            fail("MDC or MDIO activity after the PHY reset bound");
        mdc_before  = mdc;
        mdio_before = mdio;
    end

    // -------------------------------------------------------------------------
    // Frames
    // -------------------------------------------------------------------------

    localparam [1:0] STATE_PREAMBLE = 2'd0;
    localparam [1:0] STATE_FRAME    = 2'd1;
    localparam [1:0] STATE_RESYNC   = 2'd2;

    reg [1:0]  state = STATE_PREAMBLE;
    integer    ones = 0;
    integer    position = 0;
    reg [31:0] bits;
    reg        reading = 1'b0;
    reg [15:0] read_word;
    reg        sampled;
    reg        frame_write;
    reg [4:0]  frame_phy;
    reg [4:0]  frame_register;
    reg        station_bit;

    always @(negedge reset_n) begin
        drive_generation = drive_generation + 1;
        clear_registers;
        state         = STATE_RESYNC;
        ones          = 0;
        reading       = 1'b0;
        drive_enable  = 1'b0;
    end

    always @(posedge mdc) begin
        sampled = mdio;
        station_bit = !drive_enable &&
                      (state != STATE_FRAME || position < 14 || frame_write);
        if (reset_n) begin
            if (station_bit && $realtime - last_change < SETUP_NS)
                fail("MDIO setup before MDC");
            case (state)
                STATE_PREAMBLE, STATE_RESYNC:
                    if (sampled === 1'b1) begin
                        ones = ones + 1;
                    end else if (sampled === 1'b0 && ones >= PREAMBLE) begin
                        if (ones != PREAMBLE && state == STATE_PREAMBLE)
                            fail("preamble longer than 32 bits");
                        state    = STATE_FRAME;
                        position    = 1;
                        bits        = 32'd0;
                        frame_write = 1'b0;
                        ones     = 0;
                    end else begin
                        // After a PHY reset the rest of a cut frame passes
                        if (state == STATE_PREAMBLE)
                            fail("zero within the preamble");
                        ones = 0;
                    end

                STATE_FRAME: begin
                    bits     = {bits[30:0], sampled};
                    position = position + 1;
                    if (sampled !== 1'b0 && sampled !== 1'b1)
                        fail("unknown MDIO bit");
                    if (position == 4)
                        frame_write = bits[1:0] == 2'b01;
                    if (position == 2 && sampled !== 1'b1)
                        fail("start bits not 01");
                    if (position == 4 && bits[1:0] != 2'b01 && bits[1:0] != 2'b10)
                        fail("operation not read or write");

                    // register address complete
                    if (position == 14) begin
                        frame_phy      = bits[9:5];
                        frame_register = bits[4:0];
                        reading = ~frame_write && frame_phy == PHY_ADDRESS;
                        read_word = registers[frame_register];
                        output_delay = ($random(seed) & 1) ? OUTPUT_MAX_NS : 1.0 + ($random(seed) & 255);
                    end
                    if (position == 15 && reading)
                        drive_after(1'b1, 1'b0);
                    if (position == 16 && frame_write && bits[1:0] != 2'b10)
                        fail("write turnaround not 10");
                    if (position >= 16 && position < 32 && reading)
                        drive_after(1'b1, read_word[31 - position]);

                    if (position == 32) begin
                        if (reading)
                            drive_after(1'b0, 1'b1);
                        if (frame_write && frame_phy == PHY_ADDRESS)
                            registers[frame_register] = bits[15:0];
                        if (log_count < LOG_DEPTH) begin
                            log_write[log_count]    = frame_write;
                            log_phy[log_count]      = frame_phy;
                            log_register[log_count] = frame_register;
                            log_data[log_count]     = frame_write ? bits[15:0] :
                                                      reading ? read_word : 16'hFFFF;
                            log_time[log_count]     = $realtime;
                        end
                        log_count = log_count + 1;
                        reading   = 1'b0;
                        state     = STATE_PREAMBLE;
                        ones      = 0;
                    end
                end

                default: state = STATE_PREAMBLE;
            endcase

            // the bit of the station must not change within the hold time
            if (station_bit) begin
                #(HOLD_NS);
                if (mdio !== sampled)
                    fail("MDIO hold after MDC");
            end
        end
    end

    // A frame that stops with the PHY out of reset is cut
    always #100 begin
        if (reset_n && (state == STATE_FRAME || (state == STATE_PREAMBLE && ones != 0))
                && $realtime - last_rise > STALL_NS)
            fail("frame stopped before its end");
    end

endmodule
