// =============================================================================
// tb_beam_core.v : beam core unit testbench driven by an event file
// =============================================================================

module tb_beam_core;

    parameter BEAMS           = 256;
    parameter STIMULUS        = "stimulus.txt";
    parameter LOG             = "log.txt";
    parameter WEIGHTS_FILE    = "weights.hex";
    parameter GAIN_FILE       = "gain.hex";
    parameter ZONE_EDGES_FILE = "zone_edges.hex";

    reg clk = 1'b0;

    always #5 clk = ~clk;

    // -------------------------------------------------------------------------
    // Core under test
    // -------------------------------------------------------------------------

    reg         rst          = 1'b1;
    reg         snap_valid   = 1'b0;
    reg  [7:0]  snap_element = 8'd0;
    reg  [31:0] snap_data    = 32'd0;
    reg         snap_commit  = 1'b0;
    reg  [47:0] snap_desc    = 48'd0;
    reg         reg_write    = 1'b0;
    reg         reg_read     = 1'b0;
    reg  [14:0] reg_addr     = 15'd0;
    reg  [31:0] reg_wdata    = 32'd0;
    wire        reg_ack;
    wire        reg_error;
    wire [31:0] reg_rdata;
    wire        beam_valid;
    wire [1:0]  beam_type;
    wire [15:0] beam_data;
    wire        beam_last;
    wire [47:0] beam_desc;
    wire [9:0]  layout_records;
    wire [3:0]  layout_samples;
    wire [1:0]  layout_types;

    beam_core #(
        .BEAMS           (BEAMS),
        .WEIGHTS_FILE    (WEIGHTS_FILE),
        .GAIN_FILE       (GAIN_FILE),
        .ZONE_EDGES_FILE (ZONE_EDGES_FILE)
    ) dut (
        .clk            (clk),
        .rst            (rst),
        .snap_valid     (snap_valid),
        .snap_element   (snap_element),
        .snap_data      (snap_data),
        .snap_commit    (snap_commit),
        .snap_desc      (snap_desc),
        .reg_write      (reg_write),
        .reg_read       (reg_read),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_ack        (reg_ack),
        .reg_error      (reg_error),
        .reg_rdata      (reg_rdata),
        .beam_valid     (beam_valid),
        .beam_type      (beam_type),
        .beam_data      (beam_data),
        .beam_last      (beam_last),
        .beam_desc      (beam_desc),
        .layout_records (layout_records),
        .layout_samples (layout_samples),
        .layout_types   (layout_types)
    );

    // -------------------------------------------------------------------------
    // Event file and log
    // -------------------------------------------------------------------------

    integer     cycle = 0;
    integer     stimulus_file;
    integer     log_file;
    integer     fields;
    integer     event_cycle;
    reg [7:0]   event_kind;
    reg [63:0]  event_first;
    reg [63:0]  event_second;
    reg         pending = 1'b0;

    initial begin
        stimulus_file = $fopen(STIMULUS, "r");
        log_file      = $fopen(LOG, "w");
        if (stimulus_file == 0 || log_file == 0) begin
            $display("FAIL cannot open %0s or %0s", STIMULUS, LOG);
            $finish;
        end
        $fdisplay(log_file, "L %0d %0d %0d", layout_records, layout_samples, layout_types);
    end

    task next_event;
        begin
            fields = $fscanf(stimulus_file, "%d %c %h %h\n",
                             event_cycle, event_kind, event_first, event_second);
            if (fields != 4) begin
                $display("FAIL unreadable event after cycle %0d", cycle);
                $finish;
            end
            pending = 1'b1;
        end
    endtask

    // Outputs are logged with the cycle they were present in, and inputs are
    // changed just after the edge so the core samples them one edge later.
    always @(posedge clk) begin
        if (beam_valid)
            $fdisplay(log_file, "B %0d %0d %04x %0d %012x",
                      cycle, beam_type, beam_data, beam_last, beam_desc);
        if (reg_ack)
            $fdisplay(log_file, "A %0d %0d %08x", cycle, reg_error, reg_rdata);
        if (!rst && ^{beam_valid, beam_last, reg_ack} === 1'bx)
            $fdisplay(log_file, "U %0d", cycle);

        cycle = cycle + 1;
        #1;
        snap_valid  <= 1'b0;
        snap_commit <= 1'b0;
        reg_write   <= 1'b0;
        reg_read    <= 1'b0;

        if (!pending)
            next_event;
        while (pending && event_cycle == cycle) begin
            case (event_kind)
                "S": begin
                    snap_valid   <= 1'b1;
                    snap_element <= event_first[7:0];
                    snap_data    <= event_second[31:0];
                end
                "C": begin
                    snap_commit <= 1'b1;
                    snap_desc   <= event_first[47:0];
                end
                "W": begin
                    reg_write <= 1'b1;
                    reg_addr  <= event_first[14:0];
                    reg_wdata <= event_second[31:0];
                    $fdisplay(log_file, "Q %0d W %04x", cycle, event_first[14:0]);
                end
                "R": begin
                    reg_read <= 1'b1;
                    reg_addr <= event_first[14:0];
                    $fdisplay(log_file, "Q %0d R %04x", cycle, event_first[14:0]);
                end
                "X": begin
                    rst <= event_first[0];
                    $fdisplay(log_file, "X %0d %0d", cycle, event_first[0]);
                end
                "E": begin
                    $fdisplay(log_file, "E %0d", cycle);
                    $fclose(log_file);
                    $finish;
                end
                default: begin
                    $display("FAIL unknown event kind at cycle %0d", cycle);
                    $finish;
                end
            endcase
            next_event;
        end

        if (pending && event_cycle < cycle) begin
            $display("FAIL event for cycle %0d is out of order", event_cycle);
            $finish;
        end
    end

endmodule
