// =============================================================================
// bringup_sdram.v : SDR SDRAM model with command timing checks
// =============================================================================

`timescale 1ns / 1ps

module bringup_sdram #(
    parameter CAS_LATENCY     = 3,
    parameter POWER_UP_CYCLES = 100,
    parameter REFRESH_LIMIT   = 787
) (
    input  wire        clk,
    input  wire        cke,
    input  wire        cs_n,
    input  wire        ras_n,
    input  wire        cas_n,
    input  wire        we_n,
    input  wire [1:0]  ba,
    input  wire [12:0] a,
    input  wire [3:0]  dqm,
    inout  wire [31:0] dq,
    input  wire        fpga_drives,
    output reg  [31:0] errors,
    output reg  [31:0] refreshes,
    output reg  [31:0] reads,
    output reg  [31:0] writes
);

    // timing in clock cycles and output delays in ns
    localparam T_RCD = 2;
    localparam T_RP  = 2;
    localparam T_RAS = 5;
    localparam T_RC  = 6;
    localparam T_RRD = 2;
    localparam T_WR  = 2;
    localparam T_RFC = 7;
    localparam T_MRD = 2;

    localparam [2:0] CL = CAS_LATENCY;

    localparam real T_AC = (CAS_LATENCY == 3) ? 5.4 : 6.0;
    localparam real T_OH = 2.7;

    // rows 0 to 31 only, so the array index is the word address
    reg [31:0] memory [0:65535];

    reg        bank_open [0:3];
    reg [12:0] bank_row  [0:3];
    integer    last_act  [0:3];
    integer    last_pre  [0:3];
    integer    last_write[0:3];
    integer    last_any_act;
    integer    last_ref;
    integer    last_mode;
    integer    last_refresh_done;
    integer    cycle;
    integer    cke_cycle;
    integer    precharged_all;
    integer    init_refreshes;
    reg        mode_set;
    reg        was_cke;

    reg [31:0] drive_data;
    reg        drive;

    assign dq = drive ? drive_data : 32'bz;

    integer i;

    initial begin
        errors         = 0;
        refreshes      = 0;
        reads          = 0;
        writes         = 0;
        cycle          = 0;
        cke_cycle      = -1;
        precharged_all = 0;
        init_refreshes = 0;
        mode_set       = 1'b0;
        was_cke        = 1'b0;
        drive          = 1'b0;
        last_any_act   = -100;
        last_ref       = -100;
        last_mode      = -100;
        last_refresh_done = -1;
        for (i = 0; i < 4; i = i + 1) begin
            bank_open[i]  = 1'b0;
            last_act[i]   = -100;
            last_pre[i]   = -100;
            last_write[i] = -100;
        end
        for (i = 0; i < 65536; i = i + 1)
            memory[i] = 32'hDEAD0000 | i;
    end

    task fail;
        input [8*64-1:0] message;
        begin
            errors = errors + 1;
            $display("sdram: cycle %0d, %0s", cycle, message);
        end
    endtask

    // -------------------------------------------------------------------------
    // DQ contention, checked at every change
    // -------------------------------------------------------------------------

    always @(drive or fpga_drives)
        if (drive && fpga_drives)
            fail("DQ driven by both sides");

    // -------------------------------------------------------------------------
    // Read data
    // -------------------------------------------------------------------------

    task automatic read_out;
        input [31:0] value;
        begin
            repeat (CAS_LATENCY - 1) @(posedge clk);
            #(T_AC) begin
                drive      = 1'b1;
                drive_data = value;
            end
            @(posedge clk);
            #(T_OH) drive_data = 32'bx;
            #(1.0) if (drive_data === 32'bx) drive = 1'b0;
        end
    endtask

    // -------------------------------------------------------------------------
    // Commands
    // -------------------------------------------------------------------------

    wire [3:0]  command = {cs_n, ras_n, cas_n, we_n};
    wire [15:0] index   = {bank_row[ba][4:0], ba, a[8:0]};

    always @(posedge clk) begin
        cycle = cycle + 1;

        if (cke && !was_cke)
            cke_cycle = cycle;
        was_cke = cke;

        if (cke && !cs_n && command[2:0] != 3'b111) begin
            if (cycle - last_ref < T_RFC)
                fail("command inside tRFC");
            if (cycle - last_mode < T_MRD)
                fail("command inside tMRD");
            if (!mode_set && command != 4'b0010 && command != 4'b0001 && command != 4'b0000)
                fail("access before the mode register is set");
        end

        if (cke && !cs_n) begin
            case (command[2:0])
                3'b011: begin
                    if (bank_open[ba])         fail("ACTIVE to an open bank");
                    if (cycle - last_pre[ba] < T_RP) fail("ACTIVE inside tRP");
                    if (cycle - last_act[ba] < T_RC) fail("ACTIVE inside tRC");
                    if (cycle - last_any_act < T_RRD) fail("ACTIVE inside tRRD");
                    if (a[12:5] != 8'd0)       fail("row outside the model");
                    bank_open[ba] = 1'b1;
                    bank_row[ba]  = a;
                    last_act[ba]  = cycle;
                    last_any_act  = cycle;
                end

                3'b101, 3'b100: begin
                    if (!bank_open[ba])        fail("READ or WRITE to an idle bank");
                    if (cycle - last_act[ba] < T_RCD) fail("READ or WRITE inside tRCD");
                    if (a[12:9] != 4'd0)       fail("auto precharge or column out of range");
                    if (dqm != 4'd0)           fail("DQM set on an access");
                    if (command[0]) begin
                        reads = reads + 1;
                        fork
                            read_out(memory[index]);
                        join_none
                    end else begin
                        writes = writes + 1;
                        if (^dq === 1'bx)      fail("WRITE with unknown data");
                        if (!fpga_drives)      fail("WRITE with DQ released");
                        memory[index]  = dq;
                        last_write[ba] = cycle;
                    end
                end

                3'b010: begin
                    for (i = 0; i < 4; i = i + 1) begin
                        if ((a[10] || i == ba) && bank_open[i]) begin
                            if (cycle - last_act[i] < T_RAS)   fail("PRECHARGE inside tRAS");
                            if (cycle - last_write[i] < T_WR)  fail("PRECHARGE inside tWR");
                        end
                        if (a[10] || i == ba) begin
                            bank_open[i] = 1'b0;
                            last_pre[i]  = cycle;
                        end
                    end
                    if (a[10] && !mode_set) begin
                        if (cke_cycle < 0 || cycle - cke_cycle < POWER_UP_CYCLES)
                            fail("PRECHARGE all before the power-up wait");
                        precharged_all = 1;
                    end
                end

                3'b001: begin
                    for (i = 0; i < 4; i = i + 1) begin
                        if (bank_open[i])                  fail("REFRESH with a bank open");
                        if (cycle - last_pre[i] < T_RP)    fail("REFRESH inside tRP");
                        if (cycle - last_act[i] < T_RC)    fail("REFRESH inside tRC");
                    end
                    if (!mode_set) begin
                        if (!precharged_all) fail("REFRESH before PRECHARGE all");
                        init_refreshes = init_refreshes + 1;
                    end else begin
                        if (last_refresh_done >= 0 && cycle - last_refresh_done > REFRESH_LIMIT)
                            fail("refresh interval too long");
                        refreshes = refreshes + 1;
                    end
                    last_ref = cycle;
                    if (mode_set)
                        last_refresh_done = cycle;
                end

                3'b000: begin
                    for (i = 0; i < 4; i = i + 1)
                        if (bank_open[i]) fail("mode register set with a bank open");
                    if (init_refreshes < 8) fail("mode register set before eight REFRESH");
                    if (a != {6'd0, CL, 4'd0})
                        fail("mode register value");
                    mode_set  = 1'b1;
                    last_mode = cycle;
                end

                default: ;
            endcase
        end
    end

    // -------------------------------------------------------------------------
    // Controller reset: the next power-up sequence is checked again
    // -------------------------------------------------------------------------

    task restart;
        begin
            mode_set          = 1'b0;
            precharged_all    = 0;
            init_refreshes    = 0;
            cke_cycle         = -1;
            last_refresh_done = -1;
        end
    endtask

endmodule
