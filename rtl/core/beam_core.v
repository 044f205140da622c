// =============================================================================
// beam_core.v : beam-forming core top level
// =============================================================================

module beam_core #(
    parameter BEAMS           = 256,
    parameter WEIGHTS_FILE    = "rtl/mem/weights.hex",
    parameter GAIN_FILE       = "rtl/mem/gain.hex",
    parameter ZONE_EDGES_FILE = "rtl/mem/zone_edges.hex"
) (
    input  wire        clk,
    input  wire        rst,

    input  wire        snap_valid,
    input  wire [7:0]  snap_element,
    input  wire [31:0] snap_data,
    input  wire        snap_commit,
    input  wire [47:0] snap_desc,

    input  wire        reg_write,
    input  wire        reg_read,
    input  wire [14:0] reg_addr,
    input  wire [31:0] reg_wdata,
    output wire        reg_ack,
    output wire        reg_error,
    output wire [31:0] reg_rdata,

    output wire        beam_valid,
    output wire [1:0]  beam_type,
    output wire [15:0] beam_data,
    output wire        beam_last,
    output wire [47:0] beam_desc,

    output wire [9:0]  layout_records,
    output wire [3:0]  layout_samples,
    output wire [1:0]  layout_types,
    output wire        commit_pending
);

    // Read root to unit 0 result: two tree levels, eight unit stages, chain load
    localparam CHAIN_LATENCY = 11;

    assign layout_records = BEAMS[9:0];
    assign layout_samples = (BEAMS == 256) ? 4'd2 : 4'd4;
    assign layout_types   = 2'd2;

    // -------------------------------------------------------------------------
    // Snapshot write bus
    // -------------------------------------------------------------------------

    reg        snap_half;
    reg [41:0] write_root;

    always @(posedge clk) begin
        if (rst)
            snap_half <= 1'b0;
        else if (snap_commit)
            snap_half <= ~snap_half;

        write_root <= {snap_valid & ~rst, snap_half, snap_element, snap_data};
    end

`ifndef SYNTHESIS
    // The sequencer ignores a commit while it runs, so the design relies on
    // the frame pacing to keep commits 1,128 cycles apart. Stop a simulation
    // in which they come closer.
    integer commit_gap;

    always @(posedge clk)
        if (rst) begin
            commit_gap <= 1128;
        end else if (snap_commit) begin
            if (commit_gap < 1128) begin
                $display("ERROR: snapshot commit %0d cycles after the previous one", commit_gap);
                $stop;
            end
            commit_gap <= 1;
        end else if (commit_gap < 1128) begin
            commit_gap <= commit_gap + 1;
        end
`endif

    // -------------------------------------------------------------------------
    // Weight store and sequencer
    // -------------------------------------------------------------------------

    wire [8:0]  read_root;
    wire [51:0] weight_root;
    wire        slot_done;
    wire [2:0]  slot_index;
    wire [47:0] context_desc;
    wire [15:0] context_gain;

    weight_store #(
        .BEAMS           (BEAMS),
        .WEIGHTS_FILE    (WEIGHTS_FILE),
        .GAIN_FILE       (GAIN_FILE),
        .ZONE_EDGES_FILE (ZONE_EDGES_FILE)
    ) store (
        .clk           (clk),
        .rst           (rst),
        .reg_write     (reg_write),
        .reg_read      (reg_read),
        .reg_addr      (reg_addr),
        .reg_wdata     (reg_wdata),
        .reg_ack       (reg_ack),
        .reg_error     (reg_error),
        .reg_rdata     (reg_rdata),
        .period_commit (snap_commit & ~rst),
        .period_desc   (snap_desc),
        .period_half   (snap_half),
        .read_root     (read_root),
        .weight_root   (weight_root),
        .slot_done     (slot_done),
        .slot_index    (slot_index),
        .context_desc  (context_desc),
        .context_gain  (context_gain),
        .commit_pending(commit_pending)
    );

    // -------------------------------------------------------------------------
    // Units
    // -------------------------------------------------------------------------

    wire [47:0] beam_result;

    beam_array #(.BEAMS(BEAMS)) array (
        .clk         (clk),
        .write_root  (write_root),
        .read_root   (read_root),
        .weight_root (weight_root),
        .beam_result (beam_result)
    );

    reg [CHAIN_LATENCY-1:0]   done_pipe;
    reg [3*CHAIN_LATENCY-1:0] slot_pipe;

    always @(posedge clk) begin
        done_pipe <= rst ? {CHAIN_LATENCY{1'b0}} : {done_pipe[CHAIN_LATENCY-2:0], slot_done};
        slot_pipe <= {slot_pipe[3*CHAIN_LATENCY-4:0], slot_index};
    end

    // -------------------------------------------------------------------------
    // Detection
    // -------------------------------------------------------------------------

    detection #(.BEAMS(BEAMS)) detect (
        .clk          (clk),
        .rst          (rst),
        .chain_first  (done_pipe[CHAIN_LATENCY-1]),
        .chain_slot   (slot_pipe[3*CHAIN_LATENCY-1 -: 3]),
        .beam_result  (beam_result),
        .context_desc (context_desc),
        .context_gain (context_gain),
        .beam_valid   (beam_valid),
        .beam_type    (beam_type),
        .beam_data    (beam_data),
        .beam_last    (beam_last),
        .beam_desc    (beam_desc)
    );

endmodule
