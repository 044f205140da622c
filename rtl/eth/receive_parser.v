// =============================================================================
// receive_parser.v : RGMII receive, frame checks and answer records
// =============================================================================

module receive_parser (
    input  wire        clk,
    input  wire        rst,

    // receive cells, rising edge in bits 3:0, control in bit 4
    input  wire [4:0]  rx_rise,
    input  wire [4:0]  rx_fall,

    // settings, repeated from clk_proc
    input  wire        settings_valid,
    input  wire [47:0] settings_mac,
    input  wire [31:0] settings_ip,
    input  wire [15:0] settings_port,
    input  wire [15:0] settings_readout_port,

    // register requests
    output reg         request_start,
    output reg         request_enable,
    output reg  [9:0]  request_offset,
    output reg  [31:0] request_data,
    output reg         request_commit,
    output reg  [10:0] request_length,
    input  wire        request_refused,

    // host write records
    output reg         host_start,
    output reg         host_enable,
    output reg  [9:0]  host_offset,
    output reg         host_commit,
    output reg  [10:0] host_length,
    input  wire        host_refused,

    // ARP and echo answers
    output reg         answer_start,
    output reg         answer_enable,
    output reg  [10:0] answer_offset,
    output reg  [7:0]  answer_data,
    output reg         answer_commit,
    output reg  [11:0] answer_length,
    input  wire        answer_refused,

    input  wire        counters_clear,
    output reg  [31:0] frames_bad,
    output reg  [31:0] frames_dropped
);

    localparam [31:0] CRC_RESIDUE   = 32'hDEBB20E3;
    localparam [15:0] ECHO_FIXED    = 16'hC501;    // 0x4500 + 0x4000 + 0x4001
    localparam [15:0] ECHO_MAXIMUM  = 16'd1500;    // 1,472 bytes of echo data
    localparam [10:0] POSITION_LAST = 11'd2047;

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
    // Input registers and settings
    // -------------------------------------------------------------------------

    reg [7:0] rx_byte;
    reg       rx_dv;
    reg       rx_er;
    reg       rx_sfd;
    reg       rx_preamble;
    reg       rx_00;
    reg       rx_01;
    reg       rx_04;
    reg       rx_06;
    reg       rx_08;

    always @(posedge clk) begin
        rx_byte     <= {rx_fall[3:0], rx_rise[3:0]};
        rx_dv       <= rx_rise[4];
        rx_er       <= rx_rise[4] ^ rx_fall[4];
        rx_sfd      <= {rx_fall[3:0], rx_rise[3:0]} == 8'hD5;
        rx_preamble <= {rx_fall[3:0], rx_rise[3:0]} == 8'h55;
        rx_00       <= {rx_fall[3:0], rx_rise[3:0]} == 8'h00;
        rx_01       <= {rx_fall[3:0], rx_rise[3:0]} == 8'h01;
        rx_04       <= {rx_fall[3:0], rx_rise[3:0]} == 8'h04;
        rx_06       <= {rx_fall[3:0], rx_rise[3:0]} == 8'h06;
        rx_08       <= {rx_fall[3:0], rx_rise[3:0]} == 8'h08;
    end

    reg [47:0] own_mac;
    reg [31:0] own_ip;
    reg [15:0] own_port;
    reg [15:0] own_readout_port;

    reg        in_frame;
    reg [2:0]  ending;
    reg        ended;

    // Settings change only between frames, so one frame is judged against
    // one set. They are not reset, because a reset of this domain alone
    // leaves the registers in clk_proc as they were. Until the first set
    // arrives after configuration the copy is unknown, so no frame is
    // taken. The flag ignores the transfer while the reset holds, when the
    // transfer and framing state may not yet be known.
    reg settings_held;

    initial settings_held = 1'b0;

    always @(posedge clk) begin
        if (settings_valid && !in_frame && ended) begin
            own_mac          <= settings_mac;
            own_ip           <= settings_ip;
            own_port         <= settings_port;
            own_readout_port <= settings_readout_port;
        end

        if (settings_valid && !in_frame && ended && !rst)
            settings_held <= 1'b1;
    end

    // -------------------------------------------------------------------------
    // Framing
    // -------------------------------------------------------------------------

    // place is position in one-hot form up to byte 52, where the header
    // fields end, so a field decode is a single flip-flop.
    reg        hunting;
    reg [10:0] position;
    reg [52:0] place;
    reg [31:0] crc;
    reg        frame_error;

    wire byte_valid = in_frame & rx_dv;
    wire frame_end  = in_frame & ~rx_dv;
    wire sfd        = hunting & rx_dv & rx_sfd & ended;

    always @(posedge clk) begin
        if (rst) begin
            hunting  <= 1'b0;
            in_frame <= 1'b0;
        end else begin
            if (!rx_dv)
                hunting <= settings_held;
            else if (hunting && !rx_preamble)
                hunting <= 1'b0;

            if (sfd)
                in_frame <= 1'b1;
            else if (!rx_dv)
                in_frame <= 1'b0;
        end

        if (sfd) begin
            position    <= 11'd0;
            place       <= 53'd1;
            crc         <= 32'hFFFFFFFF;
            frame_error <= 1'b0;
        end else if (byte_valid) begin
            place <= {place[51:0], 1'b0};
            if (position != POSITION_LAST)
                position <= position + 11'd1;
            crc <= crc32_byte(crc, rx_byte);
            if (rx_er)
                frame_error <= 1'b1;
        end
    end

    // -------------------------------------------------------------------------
    // Field checks
    // -------------------------------------------------------------------------

    // MAC bytes for positions 0-5 and 32-37 and address bytes for 30-33 and
    // 38-41, rotated out byte by byte and reloaded where each field begins
    reg [47:0] mac_rotor;
    reg [31:0] ip_rotor;

    wire [7:0] own_mac_byte = mac_rotor[47:40];
    wire [7:0] own_ip_byte  = ip_rotor[31:24];

    always @(posedge clk) begin
        if (sfd) begin
            mac_rotor <= own_mac;
            ip_rotor  <= own_ip;
        end else if (byte_valid) begin
            mac_rotor <= place[31] ? own_mac : {mac_rotor[39:0], mac_rotor[47:40]};
            ip_rotor  <= (place[29] || place[37]) ? own_ip : {ip_rotor[23:0], ip_rotor[31:24]};
        end
    end

    reg after_34;
    reg after_44;

    always @(posedge clk) begin
        if (sfd) begin
            after_34 <= 1'b0;
            after_44 <= 1'b0;
        end else if (byte_valid) begin
            if (place[34])
                after_34 <= 1'b1;
            if (place[44])
                after_44 <= 1'b1;
        end
    end

    reg        mac_own;
    reg        mac_broadcast;
    reg        type_high;
    reg        type_ip;
    reg        type_arp;
    reg        ip_ok;
    reg        is_icmp;
    reg        is_udp;
    reg        icmp_ok;
    reg        port_ok;
    reg        readout_ok;
    reg        arp_ok;
    reg        count_ok;
    reg        records_ok;
    reg [15:0] ip_total;
    reg [15:0] udp_length;
    reg [7:0]  count;
    reg [7:0]  held_byte;

    always @(posedge clk) begin
        if (sfd) begin
            mac_own       <= 1'b1;
            mac_broadcast <= 1'b1;
            ip_ok         <= 1'b1;
            icmp_ok       <= 1'b1;
            port_ok       <= 1'b1;
            readout_ok    <= 1'b1;
            count_ok      <= 1'b1;
            records_ok    <= 1'b1;
        end else if (byte_valid) begin
            held_byte <= rx_byte;

            if (|place[5:0]) begin
                mac_own       <= mac_own & (rx_byte == own_mac_byte);
                mac_broadcast <= mac_broadcast & (rx_byte == 8'hFF);
            end

            if (place[12])
                type_high <= rx_byte == 8'h08;
            if (place[13]) begin
                type_ip  <= type_high & (rx_byte == 8'h00);
                type_arp <= type_high & (rx_byte == 8'h06);
            end

            // IPv4 header, ICMP and UDP
            if (place[14] && rx_byte != 8'h45)
                ip_ok <= 1'b0;
            if (place[16])
                ip_total[15:8] <= rx_byte;
            if (place[17])
                ip_total[7:0] <= rx_byte;
            if ((place[20] && rx_byte[5:0] != 6'd0) || (place[21] && rx_byte != 8'h00))
                ip_ok <= 1'b0;
            if (place[23]) begin
                is_icmp <= rx_byte == 8'd1;
                is_udp  <= rx_byte == 8'd17;
            end
            if ((|place[33:30]) && rx_byte != own_ip_byte)
                ip_ok <= 1'b0;
            if (place[34])
                icmp_ok <= rx_byte == 8'd8;
            if (place[35] && rx_byte != 8'd0)
                icmp_ok <= 1'b0;
            if (place[36])
                port_ok <= rx_byte == own_port[15:8];
            if (place[37] && rx_byte != own_port[7:0])
                port_ok <= 1'b0;
            if (place[36])
                readout_ok <= rx_byte == own_readout_port[15:8];
            if (place[37] && rx_byte != own_readout_port[7:0])
                readout_ok <= 1'b0;
            if (place[38])
                udp_length[15:8] <= rx_byte;
            if (place[39])
                udp_length[7:0] <= rx_byte;
            if (place[50]) begin
                count_ok   <= rx_byte == 8'd0;
                records_ok <= rx_byte == 8'd0;
            end
            if (place[51]) begin
                count <= rx_byte;
                if (rx_byte == 8'd0 || rx_byte > 8'd128)
                    count_ok <= 1'b0;
                if (rx_byte != 8'd1 && rx_byte != 8'd2)
                    records_ok <= 1'b0;
            end
        end
    end

    // A mismatch of the ARP request fields is registered and clears arp_ok one
    // byte later, which keeps the byte compares out of its enable. The last
    // field is byte 41, and arp_ok is read only at the end of a frame of at
    // least 64 bytes.
    reg arp_miss;

    always @(posedge clk) begin
        arp_miss <= byte_valid &&
                    (((place[14] || place[17] || place[20]) && !rx_00) ||
                     ((place[15] || place[21]) && !rx_01) ||
                     (place[16] && !rx_08) ||
                     (place[18] && !rx_06) ||
                     (place[19] && !rx_04) ||
                     ((|place[41:38]) && rx_byte != own_ip_byte));

        if (sfd)
            arp_ok <= 1'b1;
        else if (arp_miss)
            arp_ok <= 1'b0;
    end

    // Lengths the frame must hold, worked out once the fields have arrived.
    // in_message and long_enough are kept for the next byte, so no length
    // compare sits in front of the sums or the writes.
    reg [16:0] needed_last;
    reg [10:0] message_end;
    reg [15:0] message_last;
    reg        lengths_ok;
    reg        host_lengths_ok;
    reg        echo_size_ok;
    reg        in_message;
    reg        long_enough;
    reg [15:0] udp_records;
    reg [15:0] ip_records;

    always @(posedge clk) begin
        if (byte_valid && place[18]) begin
            needed_last  <= {1'b0, ip_total} + 17'd17;
            message_end  <= ip_total[10:0] + 11'd14;
            message_last <= ip_total + 16'd13;
            echo_size_ok <= ip_total >= 16'd28 && ip_total <= ECHO_MAXIMUM;
        end
        // lengths less their headers, ready for byte 52
        if (byte_valid && place[40]) begin
            udp_records <= udp_length - 16'd20;
            ip_records  <= ip_total - 16'd40;
        end
        if (byte_valid && place[52]) begin
            lengths_ok <= udp_records == {5'd0, count, 3'b000} &&
                          ip_records  == {5'd0, count, 3'b000};
            host_lengths_ok <= count[1] ? (udp_length == 16'd1060 && ip_total == 16'd1080)
                                        : (udp_length == 16'd540  && ip_total == 16'd560);
        end

        if (sfd) begin
            in_message  <= 1'b1;
            long_enough <= 1'b0;
        end else if (byte_valid) begin
            in_message  <= {5'd0, position} < message_last;
            long_enough <= {6'd0, position} >= needed_last;
        end
    end

    // -------------------------------------------------------------------------
    // Frame end
    // -------------------------------------------------------------------------

    // ending counts the cycles after the last byte: the answer prefix is
    // written in 1 to 4 and the ICMP checksum in 5 and 6, once its last folds
    // are done, and the record is committed in 7.
    localparam [2:0] END_COMMIT = 3'd7;

    reg frame_request;
    reg frame_host;
    reg frame_malformed;
    reg frame_answer;
    reg frame_echo;
    reg frame_bad_now;
    reg frame_checked;
    reg header_sum_ok;

    wire commit_now = ending == END_COMMIT && frame_checked;

    wire crc_ok      = crc == CRC_RESIDUE;
    wire frame_good  = crc_ok && !frame_error && position[10:6] != 5'd0;
    wire address_ok  = mac_own | mac_broadcast;
    wire ip_valid    = type_ip && ip_ok && header_sum_ok && long_enough;
    wire echo_valid  = ip_valid && is_icmp && icmp_ok && echo_size_ok;

    // Frame kinds are registered on every cycle. Their last field is byte 52,
    // and a frame that passes the FCS check has at least 64 bytes, so the
    // kinds are settled when it ends. long_enough changes with every byte and
    // stays out of them. The FCS check is held apart in frame_checked and
    // joins the kind only at the commit, to keep the 32-bit compare and the
    // kind logic in separate cycles. A frame to the readout port that breaks
    // the record length rule is counted as bad. If both ports are equal, a
    // valid request wins.
    reg kind_request;
    reg kind_host;
    reg kind_malformed;
    reg kind_echo;
    reg kind_arp;

    wire ip_header_ok = address_ok && type_ip && ip_ok && header_sum_ok;
    wire udp_kind     = ip_header_ok && is_udp;
    wire request_kind = udp_kind && port_ok && count_ok && lengths_ok;
    wire host_fields  = records_ok && host_lengths_ok;

    always @(posedge clk) begin
        kind_request   <= request_kind;
        kind_host      <= udp_kind && readout_ok && host_fields;
        kind_malformed <= udp_kind && readout_ok && !host_fields && !request_kind;
        kind_echo      <= ip_header_ok && is_icmp && icmp_ok && echo_size_ok;
        kind_arp       <= address_ok && type_arp && arp_ok;
    end

    always @(posedge clk) begin
        if (rst) begin
            ending          <= 3'd0;
            ended           <= 1'b1;
            frame_request   <= 1'b0;
            frame_host      <= 1'b0;
            frame_malformed <= 1'b0;
            frame_answer    <= 1'b0;
            frame_bad_now   <= 1'b0;
            frame_checked   <= 1'b0;
        end else begin
            frame_bad_now <= 1'b0;
            if (frame_end) begin
                ending          <= 3'd1;
                ended           <= 1'b0;
                frame_bad_now   <= !frame_good;
                frame_checked   <= frame_good;
                frame_request   <= long_enough && kind_request;
                frame_host      <= long_enough && kind_host;
                frame_malformed <= long_enough && kind_malformed;
                frame_echo      <= echo_valid;
                frame_answer    <= kind_arp || (long_enough && kind_echo);
            end else if (ending == END_COMMIT) begin
                ending <= 3'd0;
                ended  <= 1'b1;
            end else if (ending != 3'd0) begin
                ending <= ending + 3'd1;
            end
        end
    end

    // -------------------------------------------------------------------------
    // One's complement sums
    // -------------------------------------------------------------------------

    // header_sum checks the IPv4 header over bytes 14 to 33 and then sums the
    // echo message from byte 34, with its type and checksum taken as zero.
    // echo_sum collects the echo reply header without its identification,
    // which the transmitter adds. Each step is chosen in one cycle and done
    // in the next. A carry is added at the following step, and two more steps
    // after the last word leave no carry.
    localparam [1:0] SUM_HOLD    = 2'd0;
    localparam [1:0] SUM_ADD     = 2'd1;
    localparam [1:0] SUM_CHECK   = 2'd2;
    localparam [1:0] SUM_RESTART = 2'd3;

    reg [15:0] header_sum;
    reg        header_carry;
    reg [15:0] echo_sum;
    reg        echo_carry;
    reg [7:0]  tail_byte;
    reg [1:0]  sum_step;
    reg [15:0] sum_word;
    reg        echo_step;
    reg [15:0] echo_word;

    wire at_message = after_34 && in_message;

    always @(posedge clk) begin
        if (byte_valid && !position[0] && in_message)
            tail_byte <= rx_byte;

        // choose
        sum_step  <= SUM_HOLD;
        echo_step <= 1'b0;
        echo_word <= {held_byte, rx_byte};
        if (byte_valid) begin
            if (place[34]) begin
                sum_step  <= SUM_CHECK;
                echo_step <= 1'b1;
                echo_word <= 16'd0;
            end else if (place[35]) begin
                sum_step  <= SUM_RESTART;
                echo_step <= 1'b1;
                echo_word <= 16'd0;
            end else if (position[0] && ((|place[33:15]) || at_message)) begin
                sum_step  <= SUM_ADD;
                echo_step <= place[17] || (|place[33:27]);
            end
        end else if (ending == 3'd1 || ending == 3'd2 || ending == 3'd3) begin
            sum_step <= SUM_ADD;
        end

        // sum_word is read only by SUM_ADD and SUM_RESTART, so it is chosen
        // apart from the step, without the step's place and position terms.
        if (byte_valid)
            sum_word <= place[35] ? {8'h00, rx_byte} : place[37] ? 16'd0 : {held_byte, rx_byte};
        else
            sum_word <= (ending == 3'd1 && message_end[0]) ? {tail_byte, 8'h00} : 16'd0;

        // do
        if (sfd) begin
            header_sum   <= 16'd0;
            header_carry <= 1'b0;
            echo_sum     <= ECHO_FIXED;
            echo_carry   <= 1'b0;
        end else begin
            case (sum_step)
                SUM_ADD:
                    {header_carry, header_sum} <= {1'b0, header_sum} + {1'b0, sum_word} + {16'd0, header_carry};
                SUM_CHECK: begin
                    header_sum_ok <= header_sum[15:1] == 15'h7FFF && (header_sum[0] ^ header_carry);
                    header_sum    <= 16'd0;
                    header_carry  <= 1'b0;
                end
                SUM_RESTART:
                    {header_carry, header_sum} <= {1'b0, sum_word};
                default: ;
            endcase
            if (echo_step)
                {echo_carry, echo_sum} <= {1'b0, echo_sum} + {1'b0, echo_word} + {16'd0, echo_carry};
        end
    end

    // -------------------------------------------------------------------------
    // Request records
    // -------------------------------------------------------------------------

    // Every word is four bytes that end on a position of 1 mod 4: the source
    // MAC, the source MAC tail with the EtherType, the source address, the
    // ports, then the UDP payload from byte 42 (session, sequence, count and
    // the operations). A record is 7 + 2n words.
    reg [23:0] word_bytes;

    wire request_word = byte_valid && position[1:0] == 2'd1 &&
                        (place[9] || place[13] || place[29] || place[37] || (after_44 && in_message));

    always @(posedge clk) begin
        if (byte_valid)
            word_bytes <= {word_bytes[15:0], rx_byte};

        request_start  <= sfd && !rst;
        request_enable <= request_word && !rst;
        request_data   <= {word_bytes, rx_byte};
        if (sfd)
            request_offset <= 10'd0;
        else if (request_enable)
            request_offset <= request_offset + 10'd1;

        request_commit <= commit_now && frame_request && !rst;
        request_length <= {2'b00, count, 1'b0} + 11'd7;
    end

    // -------------------------------------------------------------------------
    // Host write records
    // -------------------------------------------------------------------------

    // The UDP payload words from byte 42, the same words as the request
    // payload, so the request data register feeds both rings. A record is
    // 3 + 130 r words.
    wire host_word = byte_valid && position[1:0] == 2'd1 && after_44 && in_message;

    always @(posedge clk) begin
        host_start  <= sfd && !rst;
        host_enable <= host_word && !rst;
        if (sfd)
            host_offset <= 10'd0;
        else if (host_enable)
            host_offset <= host_offset + 10'd1;

        host_commit <= commit_now && frame_host && !rst;
        host_length <= count[1] ? 11'd263 : 11'd133;
    end

    // -------------------------------------------------------------------------
    // Answer records
    // -------------------------------------------------------------------------

    // An answer record is a four-byte prefix ({IPv4 flag, length} and the
    // echo header sum) and the answer frame without its FCS. Each received
    // byte writes at most one answer byte, so the MAC and address swaps are
    // done as the bytes arrive, and the prefix and the ICMP checksum are
    // written after the frame. The write position runs in a cursor that
    // jumps where the answer order leaves the request order.
    reg [10:0] cursor;
    reg        write_enable;
    reg [10:0] write_offset;
    reg [7:0]  write_data;

    wire [10:0] answer_size   = frame_echo ? message_end : 11'd42;
    wire [15:0] icmp_checksum = ~header_sum;

    always @(posedge clk) begin
        if (sfd) begin
            cursor <= 11'd10;
        end else if (byte_valid) begin
            if (place[5])
                cursor <= 11'd4;
            else if (place[11])
                cursor <= 11'd16;
            else if (place[21] && type_arp)
                cursor <= 11'd36;
            else if (place[25] && !type_arp)
                cursor <= 11'd34;
            else if (place[29] && !type_arp)
                cursor <= 11'd30;
            else if (place[31] && type_arp)
                cursor <= 11'd26;
            else if (place[33] && !type_arp)
                cursor <= 11'd38;
            else
                cursor <= cursor + 11'd1;
        end
    end

    // Source of each answer byte, chosen a byte ahead for both frame types
    localparam [2:0] FROM_BYTE     = 3'd0;
    localparam [2:0] FROM_MAC      = 3'd1;
    localparam [2:0] FROM_IP       = 3'd2;
    localparam [2:0] FROM_CONSTANT = 3'd3;
    localparam [2:0] FROM_MESSAGE  = 3'd4;
    localparam [2:0] FROM_NOTHING  = 3'd5;

    reg [2:0] arp_source;
    reg [7:0] arp_constant;
    reg [2:0] ip_source;
    reg [7:0] ip_constant;

    // next = place one byte on
    wire [41:0] next = {place[40:0], 1'b0};

    always @(posedge clk) begin
        if (sfd || (byte_valid && (|next[5:0]))) begin
            arp_source <= FROM_MAC;
            ip_source  <= FROM_MAC;
        end else if (byte_valid && (|next[13:6])) begin
            arp_source <= FROM_BYTE;
            ip_source  <= FROM_BYTE;
        end else if (byte_valid) begin
            if (next[20] || next[21])
                arp_source <= FROM_CONSTANT;
            else if (|next[37:32])
                arp_source <= FROM_MAC;
            else if (|next[41:38])
                arp_source <= FROM_IP;
            else if ((|next[19:14]) || (|next[31:22]))
                arp_source <= FROM_BYTE;
            else
                arp_source <= FROM_NOTHING;

            if (next[14] || next[15] || (|next[25:18]) || next[34])
                ip_source <= FROM_CONSTANT;
            else if (|next[33:30])
                ip_source <= FROM_IP;
            else if (next[36] || next[37])
                ip_source <= FROM_NOTHING;
            else if (next[16] || next[17] || (|next[29:26]) || next[35])
                ip_source <= FROM_BYTE;
            else
                ip_source <= FROM_MESSAGE;
        end
    end

    // The constants are read only where their source is FROM_CONSTANT, so
    // they are loaded on every byte, outside the priority of the sources.
    always @(posedge clk) begin
        if (byte_valid) begin
            arp_constant <= next[21] ? 8'h02 : 8'h00;
            ip_constant  <= next[14] ? 8'h45 : (next[20] || next[22]) ? 8'h40 : next[23] ? 8'h01 : 8'h00;
        end
    end

    wire [2:0] source   = type_arp ? arp_source : ip_source;
    wire [7:0] constant = type_arp ? arp_constant : ip_constant;

    always @(*) begin
        write_offset = cursor;
        if (byte_valid) begin
            write_enable = source != FROM_NOTHING && (source != FROM_MESSAGE || in_message);
            case (source)
                FROM_MAC:      write_data = own_mac_byte;
                FROM_IP:       write_data = own_ip_byte;
                FROM_CONSTANT: write_data = constant;
                default:       write_data = rx_byte;
            endcase
        end else begin
            write_enable = (ending != 3'd0 && ending != END_COMMIT) &&
                           (frame_echo || ending == 3'd1 || ending == 3'd2);
            case (ending)
                3'd1:    begin write_offset = 11'd0;  write_data = {frame_echo, 4'd0, answer_size[10:8]}; end
                3'd2:    begin write_offset = 11'd1;  write_data = answer_size[7:0]; end
                3'd3:    begin write_offset = 11'd2;  write_data = echo_sum[15:8]; end
                3'd4:    begin write_offset = 11'd3;  write_data = echo_sum[7:0]; end
                3'd5:    begin write_offset = 11'd40; write_data = icmp_checksum[15:8]; end
                default: begin write_offset = 11'd41; write_data = icmp_checksum[7:0]; end
            endcase
        end
    end

    always @(posedge clk) begin
        answer_start  <= sfd && !rst;
        answer_enable <= write_enable && !rst;
        answer_offset <= write_offset;
        answer_data   <= write_data;
        answer_commit <= commit_now && frame_answer && !rst;
        answer_length <= {1'b0, answer_size} + 12'd4;
    end

    // -------------------------------------------------------------------------
    // Counters
    // -------------------------------------------------------------------------

    always @(posedge clk) begin
        if (rst || counters_clear) begin
            frames_bad     <= 32'd0;
            frames_dropped <= 32'd0;
        end else begin
            if (frame_bad_now || (commit_now && frame_malformed))
                frames_bad <= frames_bad + 32'd1;
            if (request_refused || answer_refused || host_refused)
                frames_dropped <= frames_dropped + 32'd1;
        end
    end

endmodule
