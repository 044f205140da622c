// =============================================================================
// eth_transmit.v : beam, reply and answer frames onto the RGMII nibbles
// =============================================================================

module eth_transmit #(
    parameter SLOT_BITS = 4,
    parameter WORD_BITS = 9
) (
    input  wire                               clk,
    input  wire                               rst,
    input  wire                               hold,

    input  wire                               queue_valid,
    input  wire [SLOT_BITS+WORD_BITS+42:0]    queue_descriptor,
    output wire                               queue_pop,
    output wire [SLOT_BITS+WORD_BITS-1:0]     read_address,
    input  wire [15:0]                        read_data,
    output reg                                slot_done,
    output reg  [SLOT_BITS-1:0]               slot_done_index,

    output wire                               config_allowed,
    input  wire                               config_valid,
    input  wire [233:0]                       config_eth,

    // register replies, header held in clk_proc while the reply is pending
    input  wire                               reply_pending,
    output reg                                reply_done,
    output wire [11:0]                        reply_read_address,
    input  wire [15:0]                        reply_read_data,
    input  wire [2:0]                         reply_slot,
    input  wire [47:0]                        reply_mac,
    input  wire [31:0]                        reply_ip,
    input  wire [15:0]                        reply_port,
    input  wire [31:0]                        reply_session,
    input  wire [31:0]                        reply_sequence,
    input  wire [7:0]                         reply_count,

    // readout packets, one in flight
    input  wire                               readout_pending,
    output reg                                readout_done,
    output wire [WORD_BITS-1:0]               readout_read_address,
    input  wire [15:0]                        readout_read_data,

    // ARP and echo answers
    output wire                               answer_busy,
    input  wire                               answer_available,
    input  wire [10:0]                        answer_base,
    output reg  [10:0]                        answer_address,
    input  wire [7:0]                         answer_data,
    output reg                                answer_release,
    output reg  [11:0]                        answer_length,

    output wire [3:0]                         txd_rise,
    output wire [3:0]                         txd_fall,
    output wire                               tx_ctl_rise,
    output wire                               tx_ctl_fall
);

    localparam WB = WORD_BITS + 1;

    // Wire byte positions, counted from the first preamble byte
    localparam [10:0] HEADER_END  = 11'd66;
    localparam [10:0] REPLY_END   = 11'd62;
    localparam [10:0] ANSWER_END  = 11'd8;
    localparam [10:0] READOUT_END = 11'd50;
    localparam [10:0] READOUT_PAYLOAD_END = 11'd582;
    localparam [10:0] MINIMUM_END = 11'd68;
    localparam [3:0]  GAP_LAST    = 4'd11;

    function [31:0] crc32_byte;
        input [31:0] crc;
        input [7:0]  data;
        integer i;
        reg [31:0] value;
        begin
            value = crc;
            for (i = 0; i < 8; i = i + 1)
                value = (value[0] ^ data[i]) ? ((value >> 1) ^ 32'hEDB88320) : (value >> 1);
            crc32_byte = value;
        end
    endfunction

    // -------------------------------------------------------------------------
    // Settings
    // -------------------------------------------------------------------------

    wire [47:0] source_mac  = config_eth[47:0];
    wire [47:0] host_mac    = config_eth[95:48];
    wire [31:0] source_ip   = config_eth[127:96];
    wire [31:0] host_ip     = config_eth[159:128];
    wire [15:0] source_port = config_eth[175:160];
    wire [15:0] dest_port   = config_eth[191:176];
    wire [9:0]  records     = config_eth[201:192];
    wire [15:0] reply_from  = config_eth[217:202];
    wire [15:0] readout_port = config_eth[233:218];

    // -------------------------------------------------------------------------
    // Head descriptor
    // -------------------------------------------------------------------------

    // The next descriptor is taken from the queue and its lengths are worked
    // out over two cycles during the previous frame or the gap.

    reg [1:0]            head_stage;
    reg [SLOT_BITS-1:0]  head_slot;
    reg [1:0]            head_type;
    reg [15:0]           head_ping;
    reg [15:0]           head_range;
    reg [3:0]            head_samples;
    reg [3:0]            head_flags;
    reg [WB-1:0]         head_words;
    reg                  head_short;
    reg [10:0]           head_payload_end;
    reg [10:0]           head_frame_end;
    reg [10:0]           head_before_last;
    reg [15:0]           head_udp_length;
    reg [15:0]           head_ip_length;

    wire [10:0] head_bytes = {head_words, 1'b0};

    reg  active;
    reg  [3:0] gap;
    wire start_beam;

    assign queue_pop = (head_stage == 2'd0) && queue_valid && !rst;

    always @(posedge clk) begin
        if (rst || hold) begin
            head_stage <= 2'd0;
        end else begin
            case (head_stage)
                2'd0: if (queue_valid) begin
                    head_slot    <= queue_descriptor[SLOT_BITS+WORD_BITS+42 -: SLOT_BITS];
                    head_type    <= queue_descriptor[WB+41 -: 2];
                    head_ping    <= queue_descriptor[WB+39 -: 16];
                    head_range   <= queue_descriptor[WB+23 -: 16];
                    head_samples <= queue_descriptor[WB+7 -: 4];
                    head_flags   <= queue_descriptor[WB+3 -: 4];
                    head_words   <= queue_descriptor[WB-1:0];
                    head_stage   <= 2'd1;
                end
                2'd1: begin
                    head_short       <= head_words == {WB{1'b0}};
                    head_payload_end <= HEADER_END + head_bytes;
                    head_udp_length  <= 16'd24 + {5'd0, head_bytes};
                    head_ip_length   <= 16'd44 + {5'd0, head_bytes};
                    head_stage       <= 2'd2;
                end
                2'd2: begin
                    head_frame_end   <= head_short ? MINIMUM_END : head_payload_end;
                    head_before_last <= (head_short ? MINIMUM_END : head_payload_end) + 11'd2;
                    head_stage       <= 2'd3;
                end
                default: if (start_beam)
                    head_stage <= 2'd0;
            endcase
        end
    end

    // -------------------------------------------------------------------------
    // Reply lengths
    // -------------------------------------------------------------------------

    // The reply header and count are held still while a reply is pending, so
    // these follow them a cycle behind and are settled before it is seen.
    wire [10:0] reply_bytes = {reply_count, 3'b000};

    reg [10:0] reply_payload_end;
    reg [10:0] reply_before_last;
    reg [15:0] reply_udp_length;
    reg [15:0] reply_ip_length;

    always @(posedge clk) begin
        reply_payload_end <= REPLY_END + reply_bytes;
        reply_before_last <= REPLY_END + reply_bytes + 11'd2;
        reply_udp_length  <= 16'd20 + {5'd0, reply_bytes};
        reply_ip_length   <= 16'd40 + {5'd0, reply_bytes};
    end

    // -------------------------------------------------------------------------
    // Answer head
    // -------------------------------------------------------------------------

    // The four-byte prefix of the next answer is read ahead: the IPv4 flag
    // and length, then the header sum without identification. The ring is
    // told the record is in use from the first read until the frame has been
    // sent, so a reset on the receive side waits for it.
    localparam [3:0] ANSWER_READY = 4'd8;

    reg [3:0]  answer_stage;
    reg        answer_ip;
    reg [10:0] answer_size;
    reg [15:0] answer_partial;
    reg [10:0] answer_payload_end;
    reg [10:0] answer_frame_end;
    reg [10:0] answer_before_last;

    reg        frame_beam;
    reg        frame_reply;
    reg        frame_answer;
    reg        frame_answer_ip;
    reg        frame_readout;

    assign answer_busy = answer_stage != 4'd0;

    // -------------------------------------------------------------------------
    // Frame choice
    // -------------------------------------------------------------------------

    // Beam and ping status packets have strict priority. A reply, answer or
    // readout packet starts only when no beam packet is queued, and the three
    // take turns. After one of them, the link carries no other for as many
    // byte times as it lasted, so together they use at most half of the
    // link. The choice is registered a cycle ahead of the start, because the
    // start loads the whole frame state. A beam packet queued in that cycle
    // or the one before waits for the frame, as one queued during it would.
    localparam [1:0] LAST_REPLY   = 2'd0;
    localparam [1:0] LAST_ANSWER  = 2'd1;
    localparam [1:0] LAST_READOUT = 2'd2;

    reg [1:0]  last_served;
    reg [10:0] pace;
    reg        go_beam;
    reg        go_reply;
    reg        go_answer;
    reg        go_readout;
    reg        go_frame;

    // The queue and pending flags from the output buffer are registered for
    // the choice. They are seen a cycle later, as if their synchronizers had
    // one stage more, and the head stage covers the cycle after a pop.
    reg queue_seen;
    reg reply_waiting;
    reg readout_waiting;

    always @(posedge clk) begin
        queue_seen      <= queue_valid;
        reply_waiting   <= reply_pending && !hold;
        readout_waiting <= readout_pending && !hold;
    end

    wire beam_waiting  = queue_seen || (head_stage != 2'd0);
    wire answer_ready  = answer_stage == ANSWER_READY;
    wire idle          = !active && (gap >= GAP_LAST - 4'd1) && config_valid;
    wire other_allowed = idle && !beam_waiting && (pace == 11'd0);
    assign start_beam  = go_beam && !hold;
    wire start_reply   = go_reply && !hold;
    wire start_answer  = go_answer && !hold;
    wire start_readout = go_readout && !hold;
    wire start         = go_frame && !hold;

    // Round robin, starting after the one served last
    wire pick_reply   = reply_waiting &&
                        (last_served == LAST_READOUT ||
                         (last_served == LAST_ANSWER && !readout_waiting) ||
                         (last_served == LAST_REPLY && !answer_ready && !readout_waiting));
    wire pick_answer  = answer_ready &&
                        (last_served == LAST_REPLY ||
                         (last_served == LAST_READOUT && !reply_waiting) ||
                         (last_served == LAST_ANSWER && !readout_waiting && !reply_waiting));
    wire pick_readout = readout_waiting &&
                        (last_served == LAST_ANSWER ||
                         (last_served == LAST_REPLY && !answer_ready) ||
                         (last_served == LAST_READOUT && !reply_waiting && !answer_ready));

    always @(posedge clk) begin
        if (rst || hold || start) begin
            go_beam    <= 1'b0;
            go_reply   <= 1'b0;
            go_answer  <= 1'b0;
            go_readout <= 1'b0;
            go_frame   <= 1'b0;
        end else begin
            go_beam    <= idle && (head_stage == 2'd3);
            go_reply   <= other_allowed && pick_reply;
            go_answer  <= other_allowed && pick_answer;
            go_readout <= other_allowed && pick_readout;
            go_frame   <= (idle && (head_stage == 2'd3)) ||
                          (other_allowed && (reply_waiting || answer_ready || readout_waiting));
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            last_served <= LAST_READOUT;
            pace        <= 11'd0;
        end else begin
            if (start_reply)
                last_served <= LAST_REPLY;
            else if (start_answer)
                last_served <= LAST_ANSWER;
            else if (start_readout)
                last_served <= LAST_READOUT;

            if (start_reply)
                pace <= reply_before_last;
            else if (start_answer)
                pace <= answer_before_last;
            else if (start_readout)
                pace <= READOUT_PAYLOAD_END + 11'd2;
            else if (pace != 11'd0 && !(active && !frame_beam))
                pace <= pace - 11'd1;
        end
    end

    // Answer head reads
    wire [10:0] answer_end_raw = ANSWER_END + answer_size;

    always @(posedge clk) begin
        if (rst || answer_release) begin
            answer_stage <= 4'd0;
        end else if (active && frame_answer) begin
            answer_address <= answer_address + 11'd1;
        end else begin
            case (answer_stage)
                4'd0: if (answer_available) begin
                    answer_address <= answer_base;
                    answer_stage   <= 4'd1;
                end
                4'd3: begin
                    answer_ip          <= answer_data[7];
                    answer_size[10:8]  <= answer_data[2:0];
                    answer_address     <= answer_address + 11'd1;
                    answer_stage       <= 4'd4;
                end
                4'd4: begin
                    answer_size[7:0]   <= answer_data;
                    answer_stage       <= 4'd5;
                end
                4'd5: begin
                    answer_partial[15:8] <= answer_data;
                    answer_stage         <= 4'd6;
                end
                4'd6: begin
                    answer_partial[7:0]  <= answer_data;
                    answer_payload_end   <= answer_end_raw;
                    answer_stage         <= 4'd7;
                end
                4'd7: begin
                    answer_frame_end   <= (answer_payload_end < MINIMUM_END) ? MINIMUM_END : answer_payload_end;
                    answer_before_last <= ((answer_payload_end < MINIMUM_END) ? MINIMUM_END : answer_payload_end) + 11'd2;
                    answer_stage       <= ANSWER_READY;
                end
                ANSWER_READY: if (start_answer)
                    answer_address <= answer_base - 11'd3;
                default: begin
                    answer_address <= answer_address + 11'd1;
                    answer_stage   <= answer_stage + 4'd1;
                end
            endcase
        end
    end

    // -------------------------------------------------------------------------
    // Frame sequencer
    // -------------------------------------------------------------------------

    reg [10:0]           index;
    reg [WORD_BITS-1:0]  word;

    reg [SLOT_BITS-1:0]  frame_slot;
    reg [1:0]            frame_type;
    reg [15:0]           frame_ping;
    reg [15:0]           frame_range;
    reg [3:0]            frame_samples;
    reg [3:0]            frame_flags;
    reg [10:0]           header_end;
    reg [10:0]           payload_end;
    reg [10:0]           frame_end;
    reg [10:0]           before_last;
    reg                  at_last;
    reg [15:0]           ip_length;
    reg [15:0]           udp_length;
    reg  [2:0]           frame_reply_slot;
    reg [47:0]           frame_dest_mac;
    reg [31:0]           frame_dest_ip;
    reg [15:0]           frame_source_port;
    reg [15:0]           frame_dest_port;

    reg [15:0]           identification;
    reg [31:0]           sequence_number;

    // The word address runs one byte ahead of index, because the slot read
    // takes two cycles (block RAM array and output register).
    assign config_allowed     = !active;
    assign read_address       = {frame_slot, word};
    assign reply_read_address = {frame_reply_slot, word};
    assign readout_read_address = word;

    // The parameters of a reply, answer or readout frame are chosen in the
    // cycle that registers the choice, so the load below is a two-way choice
    // between the beam head and this set.
    reg [10:0] other_header_end;
    reg [10:0] other_payload_end;
    reg [10:0] other_frame_end;
    reg [10:0] other_before_last;
    reg [15:0] other_udp_length;
    reg [15:0] other_ip_length;
    reg [47:0] other_dest_mac;
    reg [31:0] other_dest_ip;
    reg [15:0] other_source_port;
    reg [15:0] other_dest_port;

    always @(posedge clk) begin
        if (pick_reply) begin
            other_header_end  <= REPLY_END;
            other_payload_end <= reply_payload_end;
            other_frame_end   <= reply_payload_end;
            other_before_last <= reply_before_last;
        end else if (pick_readout) begin
            other_header_end  <= READOUT_END;
            other_payload_end <= READOUT_PAYLOAD_END;
            other_frame_end   <= READOUT_PAYLOAD_END;
            other_before_last <= READOUT_PAYLOAD_END + 11'd2;
        end else begin
            other_header_end  <= ANSWER_END;
            other_payload_end <= answer_payload_end;
            other_frame_end   <= answer_frame_end;
            other_before_last <= answer_before_last;
        end
        other_udp_length  <= pick_readout ? {5'd0, READOUT_PAYLOAD_END} - 16'd42 : reply_udp_length;
        other_ip_length   <= pick_readout ? {5'd0, READOUT_PAYLOAD_END} - 16'd22 : reply_ip_length;
        other_dest_mac    <= pick_readout ? host_mac     : reply_mac;
        other_dest_ip     <= pick_readout ? host_ip      : reply_ip;
        other_source_port <= pick_readout ? readout_port : reply_from;
        other_dest_port   <= pick_readout ? readout_port : reply_port;
    end

    // The frame parameters load with the registered choice, whether or not
    // a hold stops the start, so no hold or start term sits in front of them.
    // A choice is only made while no frame is active.
    always @(posedge clk) begin
        if (go_frame) begin
            frame_beam      <= go_beam;
            frame_reply     <= go_reply;
            frame_answer    <= go_answer;
            frame_answer_ip <= go_answer && answer_ip;
            frame_readout   <= go_readout;
            if (go_beam) begin
                frame_slot        <= head_slot;
                frame_type        <= head_type;
                frame_ping        <= head_ping;
                frame_range       <= head_range;
                frame_samples     <= head_samples;
                frame_flags       <= head_flags;
                header_end        <= HEADER_END;
                payload_end       <= head_payload_end;
                frame_end         <= head_frame_end;
                before_last       <= head_before_last;
                udp_length        <= head_udp_length;
                ip_length         <= head_ip_length;
                frame_dest_mac    <= host_mac;
                frame_dest_ip     <= host_ip;
                frame_source_port <= source_port;
                frame_dest_port   <= dest_port;
            end else begin
                header_end        <= other_header_end;
                payload_end       <= other_payload_end;
                frame_end         <= other_frame_end;
                before_last       <= other_before_last;
                udp_length        <= other_udp_length;
                ip_length         <= other_ip_length;
                frame_dest_mac    <= other_dest_mac;
                frame_dest_ip     <= other_dest_ip;
                frame_source_port <= other_source_port;
                frame_dest_port   <= other_dest_port;
            end
            frame_reply_slot <= reply_slot;
        end
    end

    always @(posedge clk) begin
        answer_release <= 1'b0;

        if (rst || hold) begin
            // An answer cut by a hold of the output buffer alone is dropped,
            // so the ring does not wait for it.
            answer_release <= active && frame_answer && !rst;
            active         <= 1'b0;
            gap            <= 4'd0;
        end else if (start) begin
            active          <= 1'b1;
            index           <= 11'd0;
            word            <= {WORD_BITS{1'b0}};
            at_last         <= 1'b0;
        end else if (active) begin
            index   <= index + 11'd1;
            at_last <= index == before_last;
            if (index >= header_end && !index[0])
                word <= word + {{(WORD_BITS-1){1'b0}}, 1'b1};
            if (at_last) begin
                active         <= 1'b0;
                gap            <= 4'd0;
                answer_release <= frame_answer;
            end
        end else if (gap != GAP_LAST) begin
            gap <= gap + 4'd1;
        end

        slot_done_index <= frame_slot;
        answer_length   <= {1'b0, answer_size} + 12'd4;
    end

    // Every IPv4 frame counts in the identification, beam packets alone in
    // the sequence number.
    always @(posedge clk) begin
        if (rst || hold) begin
            identification  <= 16'd0;
            sequence_number <= 32'd0;
        end else if (active && at_last) begin
            if (!frame_answer || frame_answer_ip)
                identification <= identification + 16'd1;
            if (frame_beam)
                sequence_number <= sequence_number + 32'd1;
        end
    end

    // -------------------------------------------------------------------------
    // IPv4 header checksum
    // -------------------------------------------------------------------------

    // Version, flags, TTL and protocol words sum to 0xC511. An echo answer
    // brings its own sum without the identification. The pipeline runs
    // freely and settles within five cycles of the frame start, well before
    // the checksum bytes.
    reg [16:0] sum_source;
    reg [16:0] sum_host;
    reg [16:0] sum_frame;
    reg [17:0] sum_address;
    reg [17:0] sum_fixed;
    reg [18:0] sum_total;
    reg [16:0] sum_folded;
    reg [15:0] checksum;

    always @(posedge clk) begin
        sum_source  <= frame_answer ? {1'b0, answer_partial} :
                                      {1'b0, source_ip[31:16]} + {1'b0, source_ip[15:0]};
        sum_host    <= frame_answer ? 17'd0 :
                                      {1'b0, frame_dest_ip[31:16]} + {1'b0, frame_dest_ip[15:0]};
        sum_frame   <= {1'b0, frame_answer ? 16'd0 : ip_length} + {1'b0, identification};
        sum_address <= {1'b0, sum_source} + {1'b0, sum_host};
        sum_fixed   <= {1'b0, sum_frame} + (frame_answer ? 18'h00000 : 18'h0C511);
        sum_total   <= {1'b0, sum_address} + {1'b0, sum_fixed};
        sum_folded  <= {1'b0, sum_total[15:0]} + {14'd0, sum_total[18:16]};
        checksum    <= ~(sum_folded[15:0] + {15'd0, sum_folded[16]});
    end

    // -------------------------------------------------------------------------
    // Header bytes
    // -------------------------------------------------------------------------

    function [7:0] header_byte;
        input [6:0] position;
        begin
            case (position)
                7'd0, 7'd1, 7'd2, 7'd3,
                7'd4, 7'd5, 7'd6:  header_byte = 8'h55;
                7'd7:              header_byte = 8'hD5;
                // Ethernet II
                7'd8:              header_byte = frame_dest_mac[47:40];
                7'd9:              header_byte = frame_dest_mac[39:32];
                7'd10:             header_byte = frame_dest_mac[31:24];
                7'd11:             header_byte = frame_dest_mac[23:16];
                7'd12:             header_byte = frame_dest_mac[15:8];
                7'd13:             header_byte = frame_dest_mac[7:0];
                7'd14:             header_byte = source_mac[47:40];
                7'd15:             header_byte = source_mac[39:32];
                7'd16:             header_byte = source_mac[31:24];
                7'd17:             header_byte = source_mac[23:16];
                7'd18:             header_byte = source_mac[15:8];
                7'd19:             header_byte = source_mac[7:0];
                7'd20:             header_byte = 8'h08;
                7'd21:             header_byte = 8'h00;
                // IPv4
                7'd22:             header_byte = 8'h45;
                7'd23:             header_byte = 8'h00;
                7'd24:             header_byte = ip_length[15:8];
                7'd25:             header_byte = ip_length[7:0];
                7'd26:             header_byte = identification[15:8];
                7'd27:             header_byte = identification[7:0];
                7'd28:             header_byte = 8'h40;
                7'd29:             header_byte = 8'h00;
                7'd30:             header_byte = 8'h40;
                7'd31:             header_byte = 8'h11;
                7'd32:             header_byte = checksum[15:8];
                7'd33:             header_byte = checksum[7:0];
                7'd34:             header_byte = source_ip[31:24];
                7'd35:             header_byte = source_ip[23:16];
                7'd36:             header_byte = source_ip[15:8];
                7'd37:             header_byte = source_ip[7:0];
                7'd38:             header_byte = frame_dest_ip[31:24];
                7'd39:             header_byte = frame_dest_ip[23:16];
                7'd40:             header_byte = frame_dest_ip[15:8];
                7'd41:             header_byte = frame_dest_ip[7:0];
                // UDP
                7'd42:             header_byte = frame_source_port[15:8];
                7'd43:             header_byte = frame_source_port[7:0];
                7'd44:             header_byte = frame_dest_port[15:8];
                7'd45:             header_byte = frame_dest_port[7:0];
                7'd46:             header_byte = udp_length[15:8];
                7'd47:             header_byte = udp_length[7:0];
                // beam packet header, or the reply header up to position 61
                7'd50:             header_byte = frame_reply ? reply_session[31:24]  : 8'h01;
                7'd51:             header_byte = frame_reply ? reply_session[23:16]  : {6'd0, frame_type};
                7'd52:             header_byte = frame_reply ? reply_session[15:8]   : {6'd0, records[9:8]};
                7'd53:             header_byte = frame_reply ? reply_session[7:0]    : records[7:0];
                7'd54:             header_byte = frame_reply ? reply_sequence[31:24] : frame_ping[15:8];
                7'd55:             header_byte = frame_reply ? reply_sequence[23:16] : frame_ping[7:0];
                7'd56:             header_byte = frame_reply ? reply_sequence[15:8]  : frame_range[15:8];
                7'd57:             header_byte = frame_reply ? reply_sequence[7:0]   : frame_range[7:0];
                7'd58:             header_byte = frame_reply ? 8'h00                 : {4'd0, frame_samples};
                7'd59:             header_byte = frame_reply ? reply_count           : {4'd0, frame_flags};
                7'd61:             header_byte = frame_reply ? 8'h00                 : 8'h10;
                7'd62:             header_byte = sequence_number[31:24];
                7'd63:             header_byte = sequence_number[23:16];
                7'd64:             header_byte = sequence_number[15:8];
                7'd65:             header_byte = sequence_number[7:0];
                default:           header_byte = 8'h00;
            endcase
        end
    endfunction

    // The header multiplexer is split over two cycles. Eight candidate bytes
    // per group of eight positions are chosen one cycle ahead from a lookahead
    // index (zero while idle, so the first group is ready at the start), and
    // the group is chosen in the next cycle.
    reg [2:0]  ahead;
    reg [71:0] candidate;
    integer    group;

    always @(posedge clk) begin
        if (active)
            ahead <= index[2:0] + 3'd2;
        else if (start)
            ahead <= 3'd1;
        else
            ahead <= 3'd0;

        for (group = 0; group < 9; group = group + 1)
            candidate[8*group +: 8] <= header_byte({group[3:0], ahead});
    end

    wire [7:0] group_byte = (index[6:3] < 4'd9) ? candidate[8*index[6:3] +: 8] : 8'h00;

    // -------------------------------------------------------------------------
    // Byte pipeline
    // -------------------------------------------------------------------------

    localparam [1:0] KIND_HEADER = 2'd0;
    localparam [1:0] KIND_RECORD = 2'd1;
    localparam [1:0] KIND_PAD    = 2'd2;
    localparam [1:0] KIND_FCS    = 2'd3;

    reg        b_valid;
    reg [1:0]  b_kind;
    reg        b_low;
    reg        b_crc;
    reg [7:0]  b_header;
    reg [1:0]  b_lane;

    reg        c_valid;
    reg        c_crc;
    reg        c_fcs;
    reg [1:0]  c_lane;
    reg [7:0]  c_byte;

    reg        d_enable;
    reg        d_cut;
    reg [7:0]  d_byte;
    reg [31:0] crc;

    wire [1:0] fcs_lane = index[1:0] - frame_end[1:0];

    // An echo answer takes its identification and header checksum from the
    // header bytes, and the rest of the frame from the answer ring. The flag
    // is registered from the index one byte earlier, which keeps it out of
    // the byte kind compare.
    reg answer_field;

    always @(posedge clk)
        answer_field <= frame_answer_ip && active && index[10:6] == 5'd0 &&
                        (index[5:0] == 6'd25 || index[5:0] == 6'd26 ||
                         index[5:0] == 6'd31 || index[5:0] == 6'd32);

    wire [15:0] record_word = frame_reply   ? reply_read_data   :
                              frame_readout ? readout_read_data : read_data;

    always @(posedge clk) begin
        b_header <= group_byte;
        b_low    <= index[0];
        b_crc    <= (index >= 11'd8) && (index < frame_end);
        b_lane   <= fcs_lane;
        if (index < header_end || answer_field)
            b_kind <= KIND_HEADER;
        else if (index < payload_end)
            b_kind <= KIND_RECORD;
        else if (index < frame_end)
            b_kind <= KIND_PAD;
        else
            b_kind <= KIND_FCS;

        c_crc  <= b_crc;
        c_fcs  <= b_kind == KIND_FCS;
        c_lane <= b_lane;
        case (b_kind)
            KIND_HEADER: c_byte <= b_header;
            KIND_RECORD: c_byte <= frame_answer ? answer_data :
                                   b_low        ? record_word[7:0] : record_word[15:8];
            default:     c_byte <= 8'h00;
        endcase

        if (!c_valid)
            d_byte <= 8'h00;
        else
            d_byte <= c_fcs ? ~crc[8*c_lane +: 8] : c_byte;

        if (!c_valid)
            crc <= 32'hFFFFFFFF;
        else if (c_crc)
            crc <= crc32_byte(crc, c_byte);
    end

    // A frame cut by a reset ends with one error cycle, so the PHY sends an
    // error symbol instead of a runt that the host has to find by its FCS.
    //
    // The last FCS byte is followed down the pipeline, and the frame is
    // handed back in the cycle in which the output cell takes that byte. A
    // reset up to that cycle cuts the frame, and the output buffer takes no
    // return while it holds, so a frame is returned and counted as sent
    // exactly when it leaves whole. The return reaches clk_proc after the
    // byte has left the output cell.
    reg b_end;
    reg c_end;

    always @(posedge clk) begin
        if (rst || hold) begin
            b_valid      <= 1'b0;
            c_valid      <= 1'b0;
            d_enable     <= 1'b0;
            d_cut        <= d_enable;
            b_end        <= 1'b0;
            c_end        <= 1'b0;
            slot_done    <= 1'b0;
            reply_done   <= 1'b0;
            readout_done <= 1'b0;
        end else begin
            b_valid      <= active;
            c_valid      <= b_valid;
            d_enable     <= c_valid;
            d_cut        <= 1'b0;
            b_end        <= active && at_last;
            c_end        <= b_end;
            slot_done    <= c_end && frame_beam;
            reply_done   <= c_end && frame_reply;
            readout_done <= c_end && frame_readout;
        end
    end

    assign txd_rise    = d_byte[3:0];
    assign txd_fall    = d_byte[7:4];
    assign tx_ctl_rise = d_enable | d_cut;
    assign tx_ctl_fall = d_enable;

endmodule
