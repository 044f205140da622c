// =============================================================================
// packet_builder.v : beam records into per-type packet slots
// =============================================================================

module packet_builder #(
    parameter SLOT_BITS = 4,
    parameter WORD_BITS = 9
) (
    input  wire                               clk,
    input  wire                               rst,

    input  wire                               beam_valid,
    input  wire [1:0]                         beam_type,
    input  wire [15:0]                        beam_data,
    input  wire                               beam_last,
    // descriptor bits 47:37 are reserved zeros
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [47:0]                        beam_desc,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [3:0]                         layout_samples,
    input  wire [1:0]                         layout_types,

    // empty ping started by ping timing while no frames arrive, or the next
    // output of a ping cut by a silent link
    input  wire                               outage_valid,
    input  wire [15:0]                        outage_ping,
    input  wire [15:0]                        outage_range,
    input  wire                               outage_send,

    input  wire                               buffer_hold,
    input  wire                               buffer_flush,
    input  wire [(1<<SLOT_BITS)-1:0]          slot_returned,
    output reg                                write_enable,
    output reg  [SLOT_BITS+WORD_BITS-1:0]     write_address,
    output reg  [15:0]                        write_data,
    output reg                                commit_valid,
    output reg  [SLOT_BITS+WORD_BITS+42:0]    commit_descriptor,

    output reg  [31:0]                        packets_sent,
    output reg  [31:0]                        packets_dropped
);

    localparam SLOTS = 1 << SLOT_BITS;
    localparam WB    = WORD_BITS + 1;

    function [SLOT_BITS-1:0] lowest_index;
        input [SLOTS-1:0] mask;
        integer i;
        begin
            lowest_index = {SLOT_BITS{1'b0}};
            for (i = SLOTS - 1; i >= 0; i = i - 1)
                if (mask[i])
                    lowest_index = i[SLOT_BITS-1:0];
        end
    endfunction

    // -------------------------------------------------------------------------
    // Input registers
    // -------------------------------------------------------------------------

    reg        port_valid;
    reg        port_type;
    reg [15:0] port_data;
    reg        port_last;
    reg [36:0] port_desc;

    reg        in_valid;
    reg [1:0]  in_sample;

    // An empty ping from ping timing enters as a flagged one-record sample
    // of type 0 and then of type 1, each taken only between samples. Type 0
    // queues the ping status packet, and each closes the open packet of its
    // type, so nothing of the previous ping stays behind in the builder.
    // A cut ping that has sent outputs reports the bank of its latest sample,
    // and one without outputs reports bank 0, as an empty ping does.
    reg        outage_left_0;
    reg        outage_left_1;
    reg [15:0] outage_number;
    reg [15:0] outage_first;
    reg        outage_in_ping;
    reg        current_bank;

    wire input_idle  = !beam_valid && !port_valid && !in_valid && (in_sample == 2'b00);
    wire inject      = (outage_left_0 || outage_left_1) && input_idle;
    wire inject_type = !outage_left_0;

    wire inject_start = outage_in_ping && (outage_first == 16'd0);

    wire [1:0]  input_type = inject ? {1'b0, inject_type} : beam_type;
    wire [36:0] input_desc = inject ? {current_bank && !inject_start, 1'b0, 1'b1, inject_start,
                                       outage_in_ping, outage_number, outage_first}
                                    : beam_desc[36:0];

    always @(posedge clk) begin
        if (rst) begin
            outage_left_0 <= 1'b0;
            outage_left_1 <= 1'b0;
        end else if (outage_valid) begin
            outage_left_0  <= 1'b1;
            outage_left_1  <= 1'b1;
            outage_number  <= outage_ping;
            outage_first   <= outage_range;
            outage_in_ping <= outage_send;
        end else if (inject && outage_left_0) begin
            outage_left_0 <= 1'b0;
        end else if (inject) begin
            outage_left_1 <= 1'b0;
        end
    end

    // Records of types 2 and 3 are not beam data and are discarded here.
    wire type_used = (input_type[1] == 1'b0) && ({1'b0, input_type} < {1'b0, layout_types});

    always @(posedge clk) begin
        if (rst)
            port_valid <= 1'b0;
        else
            port_valid <= (beam_valid || inject) && type_used;

        port_type <= input_type[0];
        port_data <= beam_data;
        port_last <= beam_last || inject;
        port_desc <= input_desc;
    end

    reg        in_type;
    reg [15:0] in_data;
    reg        in_last;
    reg [15:0] in_range;
    reg [15:0] in_ping;
    reg        in_in_ping;
    reg        in_start;
    reg        in_flagged;
    reg        in_replay;
    reg        in_bank;

    always @(posedge clk) begin
        if (rst)
            in_valid <= 1'b0;
        else
            in_valid <= port_valid;

        in_type    <= port_type;
        in_data    <= port_data;
        in_last    <= port_last;
        in_range   <= port_desc[15:0];
        in_ping    <= port_desc[31:16];
        in_in_ping <= port_desc[32];
        in_start   <= port_desc[33];
        in_flagged <= port_desc[34];
        in_replay  <= port_desc[35];
        in_bank    <= port_desc[36];
    end

    // -------------------------------------------------------------------------
    // Packet state, one open packet per type
    // -------------------------------------------------------------------------

    reg [1:0]             sample_taken;
    reg [1:0]             packet_open;
    reg [1:0]             packet_lost;
    reg [2*SLOT_BITS-1:0] packet_slot;
    reg [2*WB-1:0]        packet_words;
    reg [7:0]             packet_samples;
    reg [31:0]            packet_ping;
    reg [31:0]            packet_range;
    reg [1:0]             packet_bank;
    reg [1:0]             packet_replay;

    reg                   ping_known;
    reg [15:0]            current_ping;
    reg                   ping_suppressed;

    reg                   status_pending;
    reg [15:0]            status_ping;
    reg [15:0]            status_range;
    reg                   status_bank;
    reg                   status_replay;

    reg [SLOTS-1:0]       slot_queued;
    reg [SLOT_BITS:0]     queued_count;
    reg                   drop_pending;
    reg [1:0]             drops_registered;

    // -------------------------------------------------------------------------
    // Ping comparisons, one stage ahead
    // -------------------------------------------------------------------------

    // The compares run on the record one stage before the decision. When the
    // decision stage rewrites a stored ping, it always writes its own in_ping,
    // so the early compare against in_ping stands in for the new value.

    reg       eq_current;
    reg       eq_forward;
    reg [1:0] eq_packet;
    reg       current_written;
    reg [1:0] packet_written;

    always @(posedge clk) begin
        eq_current   <= port_desc[31:16] == current_ping;
        eq_forward   <= port_desc[31:16] == in_ping;
        eq_packet[0] <= port_desc[31:16] == packet_ping[15:0];
        eq_packet[1] <= port_desc[31:16] == packet_ping[31:16];
    end

    wire       t     = in_type;
    wire       other = ~in_type;
    wire [1:0] eq_ping_of = {packet_written[1] ? eq_forward : eq_packet[1],
                             packet_written[0] ? eq_forward : eq_packet[0]};

    wire [SLOT_BITS-1:0]  sel_slot    = packet_slot[SLOT_BITS*t +: SLOT_BITS];
    wire [WB-1:0]         sel_words   = packet_words[WB*t +: WB];
    wire [3:0]            sel_samples = packet_samples[4*t +: 4];
    wire [15:0]           sel_ping    = packet_ping[16*t +: 16];
    wire [15:0]           sel_range   = packet_range[16*t +: 16];

    // -------------------------------------------------------------------------
    // Slot allocation
    // -------------------------------------------------------------------------

    // The next free slot is registered. It is found from the state of this
    // cycle without the slot taken in this cycle, so a slot freed now is seen
    // one cycle late, which is safe.

    reg                   free_any;
    reg [SLOT_BITS-1:0]   free_slot;

    wire [SLOTS-1:0] open_mask =
        ((packet_open[0] & ~packet_lost[0]) ? ({{(SLOTS-1){1'b0}}, 1'b1} << packet_slot[0 +: SLOT_BITS]) : {SLOTS{1'b0}}) |
        ((packet_open[1] & ~packet_lost[1]) ? ({{(SLOTS-1){1'b0}}, 1'b1} << packet_slot[SLOT_BITS +: SLOT_BITS]) : {SLOTS{1'b0}});
    wire [SLOTS-1:0] free_mask  = ~(slot_queued | open_mask);
    wire [SLOTS-1:0] free_after = free_mask & ~({{(SLOTS-1){1'b0}}, 1'b1} << free_slot);

    wire [3:0] samples_limit = (layout_samples == 4'd0) ? 4'd1 : layout_samples;

    // -------------------------------------------------------------------------
    // Sample decisions, taken on the first record of a sample
    // -------------------------------------------------------------------------

    wire same_ping     = ping_known && (current_written ? eq_forward : eq_current);
    wire ping_dropped  = same_ping && ping_suppressed;
    wire is_open       = packet_open[t];
    wire is_lost       = packet_lost[t];
    wire packet_full   = sel_samples >= samples_limit;

    wire break_packet  = is_open && (!in_in_ping || in_start || !eq_ping_of[t] || packet_full);
    wire flag_start    = in_in_ping && in_flagged && !ping_dropped;
    wire take          = in_in_ping && !in_flagged && !ping_dropped;

    wire sample_start  = in_valid && !in_sample[t];
    wire break_commit  = sample_start && break_packet && !is_lost;
    wire discard_own   = sample_start && is_open && !break_packet && !take;
    wire open_request  = sample_start && take && (break_packet || !is_open);
    wire open_ok       = open_request && !buffer_hold && free_any;
    wire open_fail     = open_request && !open_ok;
    wire discard_other = sample_start && flag_start && packet_open[other] && eq_ping_of[other];

    // Recording
    wire                 recording   = sample_start ? take : sample_taken[t];
    wire                 lost_now    = open_request ? !open_ok : is_lost;
    wire [SLOT_BITS-1:0] slot_now    = open_request ? free_slot : sel_slot;
    wire [WB-1:0]        words_now   = open_request ? {WB{1'b0}} : sel_words;
    wire [3:0]           samples_now = open_request ? 4'd0 : sel_samples;
    wire [15:0]          ping_now    = open_request ? in_ping : sel_ping;
    wire [15:0]          range_now   = open_request ? in_range : sel_range;
    wire                 bank_now    = open_request ? in_bank : packet_bank[t];
    wire                 replay_now  = open_request ? in_replay : packet_replay[t];

    wire                 write_now   = in_valid && recording && !lost_now && !words_now[WORD_BITS];
    wire [WB-1:0]        words_end   = words_now + {{(WB-1){1'b0}}, write_now};
    wire                 sample_end  = in_valid && recording && in_last;
    wire [3:0]           samples_end = samples_now + 4'd1;

    // A full packet closes on its last record unless this record already
    // committed the previous packet. It then closes on the next sample start.
    wire full_close     = sample_end && (samples_end >= samples_limit) && !break_commit;
    wire commit_request = break_commit || (full_close && !lost_now);
    wire commit_ok      = commit_request && !buffer_hold;
    wire commit_fail    = commit_request && buffer_hold;

    // The ping status packet waits for a record that neither starts nor ends
    // a sample, so it never meets a record commit or a slot request.
    wire status_turn    = status_pending && !(in_valid && (!in_sample[t] || in_last));
    wire status_ok      = status_turn && !buffer_hold && free_any;
    wire status_fail    = status_turn && !status_ok;

    wire allocated      = open_ok || status_ok;

    // -------------------------------------------------------------------------
    // State update
    // -------------------------------------------------------------------------

    always @(posedge clk) begin
        free_any  <= allocated ? |free_after : |free_mask;
        free_slot <= allocated ? lowest_index(free_after) : lowest_index(free_mask);

        current_written <= sample_start && in_in_ping && !same_ping && !rst;
        packet_written  <= 2'b00;
        if (open_request && !rst)
            packet_written[t] <= 1'b1;
    end

    always @(posedge clk) begin
        if (rst) begin
            in_sample       <= 2'b00;
            sample_taken    <= 2'b00;
            packet_open     <= 2'b00;
            packet_lost     <= 2'b00;
            ping_known      <= 1'b0;
            current_bank    <= 1'b0;
            ping_suppressed <= 1'b0;
            status_pending  <= 1'b0;
        end else begin
            if (in_valid)
                in_sample[t] <= !in_last;
            if (sample_start)
                sample_taken[t] <= take;

            // ping tracking
            if (sample_start && in_in_ping && !same_ping) begin
                ping_known      <= 1'b1;
                current_ping    <= in_ping;
                current_bank    <= in_bank;
                ping_suppressed <= in_flagged;
            end else if (sample_start && flag_start) begin
                ping_suppressed <= 1'b1;
            end

            if (status_turn)
                status_pending <= 1'b0;
            if (sample_start && flag_start) begin
                status_pending <= 1'b1;
                status_ping    <= in_ping;
                status_range   <= in_range;
                status_bank    <= in_bank;
                status_replay  <= in_replay;
            end

            if (discard_other) begin
                packet_open[other]  <= 1'b0;
                sample_taken[other] <= 1'b0;
            end

            // close, open, record and finish, in that order
            if ((sample_start && break_packet) || discard_own)
                packet_open[t] <= 1'b0;

            if (open_request) begin
                packet_open[t]                        <= 1'b1;
                packet_lost[t]                        <= !open_ok;
                packet_slot[SLOT_BITS*t +: SLOT_BITS] <= free_slot;
                packet_ping[16*t +: 16]               <= in_ping;
                packet_range[16*t +: 16]              <= in_range;
                packet_bank[t]                        <= in_bank;
                packet_replay[t]                      <= in_replay;
                packet_words[WB*t +: WB]              <= {WB{1'b0}};
                packet_samples[4*t +: 4]              <= 4'd0;
            end

            if (write_now)
                packet_words[WB*t +: WB] <= words_end;

            if (sample_end)
                packet_samples[4*t +: 4] <= samples_end;
            if (full_close)
                packet_open[t] <= 1'b0;
        end
    end

    // -------------------------------------------------------------------------
    // Slot writes and commits
    // -------------------------------------------------------------------------

    wire [SLOT_BITS-1:0] commit_slot = status_turn  ? free_slot :
                                       break_commit ? sel_slot  : slot_now;
    wire [SLOTS-1:0]     commit_mask = {{(SLOTS-1){1'b0}}, 1'b1} << commit_slot;

    always @(posedge clk) begin
        write_enable  <= write_now && !rst;
        write_address <= {slot_now, words_now[WORD_BITS-1:0]};
        write_data    <= in_data;

        commit_valid <= (commit_ok || status_ok) && !rst;
        if (status_turn)
            commit_descriptor <= {commit_slot, 2'd2, status_ping, status_range, 4'd0,
                                  status_replay, drop_pending, 1'b1, status_bank, {WB{1'b0}}};
        else if (break_commit)
            commit_descriptor <= {commit_slot, 1'b0, t, sel_ping, sel_range, sel_samples,
                                  packet_replay[t], drop_pending, 1'b0, packet_bank[t], sel_words};
        else
            commit_descriptor <= {commit_slot, 1'b0, t, ping_now, range_now, samples_end,
                                  replay_now, drop_pending, 1'b0, bank_now, words_end};
    end

    // -------------------------------------------------------------------------
    // Queue bookkeeping and counters
    // -------------------------------------------------------------------------

    wire       committed = commit_ok || status_ok;
    wire [1:0] drops_now = {1'b0, open_fail} + {1'b0, commit_fail} + {1'b0, status_fail};

    // The counts follow one cycle behind their events. A flush comes at least
    // one cycle after the hold that stops commits, so it sees every commit.
    reg       committed_registered;
    reg       returned_registered;

    always @(posedge clk) begin
        if (rst) begin
            slot_queued          <= {SLOTS{1'b0}};
            queued_count         <= {(SLOT_BITS+1){1'b0}};
            drop_pending         <= 1'b0;
            drops_registered     <= 2'd0;
            committed_registered <= 1'b0;
            returned_registered  <= 1'b0;
            packets_sent         <= 32'd0;
            packets_dropped      <= 32'd0;
        end else begin
            if (buffer_flush)
                slot_queued <= {SLOTS{1'b0}};
            else
                slot_queued <= (slot_queued & ~slot_returned) | (committed ? commit_mask : {SLOTS{1'b0}});

            committed_registered <= committed;
            returned_registered  <= |slot_returned;
            drops_registered     <= drops_now;

            if (buffer_flush)
                queued_count <= {(SLOT_BITS+1){1'b0}};
            else
                queued_count <= queued_count + {{SLOT_BITS{1'b0}}, committed_registered}
                                             - {{SLOT_BITS{1'b0}}, returned_registered};

            drop_pending <= (drop_pending & ~committed) | (drops_now != 2'd0) |
                            (buffer_flush && queued_count != {(SLOT_BITS+1){1'b0}});

            // A slot returned in the cycle in which the hold rises is counted
            // in the flush cycle, before queued_count has followed it, so it
            // is taken out of the packets that the flush drops.
            packets_sent    <= packets_sent + {31'd0, returned_registered};
            packets_dropped <= packets_dropped + {30'd0, drops_registered} +
                               (buffer_flush ? {{(31-SLOT_BITS){1'b0}}, queued_count} -
                                               {31'd0, returned_registered} : 32'd0);
        end
    end

endmodule
