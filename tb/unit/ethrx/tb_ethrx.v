// =============================================================================
// tb_ethrx.v : Ethernet receive and register access testbench
// =============================================================================

`timescale 1ps/1ps

module tb_ethrx;

    // -------------------------------------------------------------------------
    // Clocks
    // -------------------------------------------------------------------------

    integer proc_half = 6782;
    integer tx_half   = 4000;
    integer rx_half   = 3999;

    reg clk_proc   = 1'b0;
    reg clk_eth_tx = 1'b0;
    reg clk_eth_rx = 1'b0;

    always #(proc_half) clk_proc   = ~clk_proc;
    always #(tx_half)   clk_eth_tx = ~clk_eth_tx;
    always #(rx_half)   clk_eth_rx = ~clk_eth_rx;

    reg rst_proc   = 1'b1;
    reg rst_store  = 1'b1;
    reg rst_eth_tx = 1'b1;
    reg rst_eth_rx = 1'b1;

    // -------------------------------------------------------------------------
    // Register bus model
    // -------------------------------------------------------------------------

    // Shell-like map: ID (read-only), CONTROL, RESET, the source MAC and
    // address, REGISTER_PORT, READOUT_PORT, a fast block at 0x0100-0x01FF and
    // a slow block at 0x0400-0x05FF that answers after hundreds of cycles, as
    // the trims do during their rewrite. Every other address answers status 2.
    // RESET collects its bits, as the register file does, until register
    // access applies them.
    localparam [15:0] ADDR_ID       = 16'h0000;
    localparam [15:0] ADDR_CONTROL  = 16'h0003;
    localparam [15:0] ADDR_RESET    = 16'h0006;
    localparam [15:0] ADDR_MAC_HIGH = 16'h0020;
    localparam [15:0] ADDR_MAC_LOW  = 16'h0021;
    localparam [15:0] ADDR_IP       = 16'h0022;
    localparam [15:0] ADDR_PORT     = 16'h0027;
    localparam [15:0] ADDR_READOUT  = 16'h0036;

    wire        bus_write;
    wire        bus_read;
    wire [15:0] bus_addr;
    wire [31:0] bus_wdata;
    reg         bus_ack    = 1'b0;
    reg  [1:0]  bus_status = 2'd0;
    reg  [31:0] bus_rdata  = 32'd0;

    reg  [31:0] control;
    reg  [15:0] mac_high;
    reg  [31:0] mac_low;
    reg  [31:0] source_ip;
    reg  [15:0] port_register;
    reg  [15:0] readout_port;
    reg  [4:0]  reset_held;
    wire        reset_apply;
    reg  [31:0] fast_block [0:255];
    reg  [31:0] slow_block [0:511];

    wire [47:0] source_mac = {mac_high, mac_low};

    reg         bus_busy = 1'b0;
    integer     bus_wait = 0;
    reg         bus_is_write;
    reg  [15:0] bus_latched_addr;
    reg  [31:0] bus_latched_data;
    reg  [15:0] lfsr = 16'hACE1;
    integer     failures = 0;
    integer     capture;

    always @(posedge clk_proc) begin
        bus_ack <= 1'b0;
        lfsr    <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};

        if (rst_proc) begin
            bus_busy      <= 1'b0;
            control       <= 32'd1;
            mac_high      <= 16'h0200;
            mac_low       <= 32'h00000001;
            source_ip     <= 32'hC0A80A02;
            port_register <= 16'd30001;
            readout_port  <= 16'd30002;
            reset_held    <= 5'd0;
            if (bus_write || bus_read) begin
                $display("ERROR: register request during rst_proc");
                failures = failures + 1;
            end
        end else if (bus_write || bus_read) begin
            if (bus_busy || bus_ack) begin
                $display("ERROR: register request while one is in flight");
                failures = failures + 1;
            end
            bus_busy         <= 1'b1;
            bus_is_write     <= bus_write;
            bus_latched_addr <= bus_addr;
            bus_latched_data <= bus_wdata;
            if (bus_addr >= 16'h0400 && bus_addr <= 16'h05FF)
                bus_wait = 300 + (lfsr & 16'hFF);
            else
                bus_wait = lfsr & 16'h3;
        end else if (bus_busy) begin
            if (bus_wait > 0) begin
                bus_wait = bus_wait - 1;
            end else begin
                bus_busy   <= 1'b0;
                bus_ack    <= 1'b1;
                bus_status <= 2'd0;
                bus_rdata  <= bus_is_write ? bus_latched_data : 32'd0;
                if (bus_latched_addr >= 16'h0100 && bus_latched_addr <= 16'h01FF) begin
                    if (bus_is_write)
                        fast_block[bus_latched_addr[7:0]] <= bus_latched_data;
                    else
                        bus_rdata <= fast_block[bus_latched_addr[7:0]];
                end else if (bus_latched_addr >= 16'h0400 && bus_latched_addr <= 16'h05FF) begin
                    if (bus_is_write)
                        slow_block[bus_latched_addr[8:0]] <= bus_latched_data;
                    else
                        bus_rdata <= slow_block[bus_latched_addr[8:0]];
                end else begin
                    case (bus_latched_addr)
                        ADDR_ID:
                            if (bus_is_write) bus_status <= 2'd1;
                            else              bus_rdata  <= 32'h504D4253;
                        ADDR_CONTROL:
                            if (bus_is_write) control   <= bus_latched_data;
                            else              bus_rdata <= control;
                        ADDR_RESET:
                            if (bus_is_write) reset_held <= reset_held | bus_latched_data[4:0];
                            else              bus_rdata  <= 32'd0;
                        ADDR_MAC_HIGH:
                            if (bus_is_write) mac_high  <= bus_latched_data[15:0];
                            else              bus_rdata <= {16'd0, mac_high};
                        ADDR_MAC_LOW:
                            if (bus_is_write) mac_low   <= bus_latched_data;
                            else              bus_rdata <= mac_low;
                        ADDR_IP:
                            if (bus_is_write) source_ip <= bus_latched_data;
                            else              bus_rdata <= source_ip;
                        ADDR_PORT:
                            if (bus_is_write) port_register <= bus_latched_data[15:0];
                            else              bus_rdata     <= {16'd0, port_register};
                        ADDR_READOUT:
                            if (bus_is_write) readout_port <= bus_latched_data[15:0];
                            else              bus_rdata    <= {16'd0, readout_port};
                        default:
                            bus_status <= 2'd2;
                    endcase
                end
            end
        end
        if (reset_apply)
            reset_held <= 5'd0;
    end

    integer block_index;

    initial begin
        for (block_index = 0; block_index < 256; block_index = block_index + 1)
            fast_block[block_index] = 32'h0F000000 + block_index;
        for (block_index = 0; block_index < 512; block_index = block_index + 1)
            slow_block[block_index] = 32'h5A000000 + block_index;
    end

    always @(posedge clk_proc) begin
        if (bus_ack)
            $fwrite(capture, "B %0d %0d %04x %08x %0d %08x\n", $time, bus_is_write ? 2 : 1,
                    bus_latched_addr, bus_latched_data, bus_status, bus_rdata);
    end

    // -------------------------------------------------------------------------
    // Device under test, wired as in the shell
    // -------------------------------------------------------------------------

    reg  [4:0]  rx_rise = 5'd0;
    reg  [4:0]  rx_fall = 5'd0;

    reg  [47:0] host_mac;
    reg  [31:0] host_ip;
    reg  [15:0] beam_source_port;
    reg  [15:0] beam_dest_port;

    reg         beam_valid = 1'b0;
    reg  [15:0] beam_data  = 16'd0;
    reg         beam_last  = 1'b0;
    reg  [47:0] beam_desc  = 48'd0;

    wire [15:0] register_port;
    wire        request_busy;
    wire        request_available;
    wire [9:0]  request_base;
    wire [9:0]  request_address;
    wire [31:0] request_data;
    wire        request_release;
    wire [10:0] request_length;
    wire        answer_busy;
    wire        answer_available;
    wire [10:0] answer_base;
    wire [10:0] answer_address;
    wire [7:0]  answer_data;
    wire        answer_release;
    wire [11:0] answer_length;
    wire [31:0] frames_bad;
    wire [31:0] frames_dropped;

    reg         reader_stopped    = 1'b0;
    reg         reader_arrival    = 1'b0;
    reg         hostwrite_busy    = 1'b0;
    wire        hostwrite_available;
    wire [9:0]  hostwrite_base;
    reg  [9:0]  hostwrite_address = 10'd0;
    wire [31:0] hostwrite_data;
    reg         hostwrite_release = 1'b0;
    reg  [10:0] hostwrite_length  = 11'd0;

    wire        reply_write_enable;
    wire [11:0] reply_write_address;
    wire [15:0] reply_write_data;
    wire        reply_ready;
    wire        reply_send;
    wire [2:0]  reply_slot;
    wire [47:0] reply_mac;
    wire [31:0] reply_ip;
    wire [15:0] reply_port;
    wire [31:0] reply_session;
    wire [31:0] reply_sequence;
    wire [7:0]  reply_count;

    wire [31:0] packets_sent;
    wire [31:0] packets_dropped;
    wire [3:0]  txd_rise;
    wire [3:0]  txd_fall;
    wire        tx_ctl_rise;
    wire        tx_ctl_fall;

    eth_receive u_receive (
        .clk_eth_rx        (clk_eth_rx),
        .rst_eth_rx        (rst_eth_rx),
        .rx_rise           (rx_rise),
        .rx_fall           (rx_fall),
        .clk_proc          (clk_proc),
        .rst_proc          (rst_proc),
        .source_mac        (source_mac),
        .source_ip         (source_ip),
        .register_port     (register_port),
        .readout_port      (readout_port),
        .frames_bad        (frames_bad),
        .frames_dropped    (frames_dropped),
        .request_busy      (request_busy),
        .request_available (request_available),
        .request_base      (request_base),
        .request_address   (request_address),
        .request_data      (request_data),
        .request_release   (request_release),
        .request_length    (request_length),
        .hostwrite_busy      (hostwrite_busy),
        .hostwrite_available (hostwrite_available),
        .hostwrite_base      (hostwrite_base),
        .hostwrite_address   (hostwrite_address),
        .hostwrite_data      (hostwrite_data),
        .hostwrite_release   (hostwrite_release),
        .hostwrite_length    (hostwrite_length),
        .clk_eth_tx        (clk_eth_tx),
        .rst_eth_tx        (rst_eth_tx),
        .answer_busy       (answer_busy),
        .answer_available  (answer_available),
        .answer_base       (answer_base),
        .answer_address    (answer_address),
        .answer_data       (answer_data),
        .answer_release    (answer_release),
        .answer_length     (answer_length)
    );

    register_access u_access (
        .clk                 (clk_proc),
        .rst                 (rst_proc),
        .store_reset         (rst_store),
        .request_busy        (request_busy),
        .request_available   (request_available),
        .request_base        (request_base),
        .request_address     (request_address),
        .request_data        (request_data),
        .request_release     (request_release),
        .request_length      (request_length),
        .bus_write           (bus_write),
        .bus_read            (bus_read),
        .bus_addr            (bus_addr),
        .bus_wdata           (bus_wdata),
        .bus_ack             (bus_ack),
        .bus_status          (bus_status),
        .bus_rdata           (bus_rdata),
        .register_port       (register_port),
        .reset_pending       (reset_held != 5'd0),
        .reset_apply         (reset_apply),
        .reply_write_enable  (reply_write_enable),
        .reply_write_address (reply_write_address),
        .reply_write_data    (reply_write_data),
        .reply_ready         (reply_ready),
        .reply_send          (reply_send),
        .reply_slot          (reply_slot),
        .reply_mac           (reply_mac),
        .reply_ip            (reply_ip),
        .reply_port          (reply_port),
        .reply_session       (reply_session),
        .reply_sequence      (reply_sequence),
        .reply_count         (reply_count)
    );

    beam_output u_output (
        .clk_proc            (clk_proc),
        .rst_proc            (rst_proc),
        .beam_valid          (beam_valid),
        .beam_type           (2'd0),
        .beam_data           (beam_data),
        .beam_last           (beam_last),
        .beam_desc           (beam_desc),
        .layout_records      (10'd256),
        .layout_samples      (4'd2),
        .layout_types        (2'd1),
        .outage_valid        (1'b0),
        .outage_ping         (16'd0),
        .outage_range        (16'd0),
        .outage_send         (1'b0),
        .source_mac          (source_mac),
        .host_mac            (host_mac),
        .source_ip           (source_ip),
        .host_ip             (host_ip),
        .beam_source_port    (beam_source_port),
        .beam_dest_port      (beam_dest_port),
        .packets_sent        (packets_sent),
        .packets_dropped     (packets_dropped),
        .register_port       (register_port),
        .reply_write_enable  (reply_write_enable),
        .reply_write_address (reply_write_address),
        .reply_write_data    (reply_write_data),
        .reply_send          (reply_send),
        .reply_ready         (reply_ready),
        .reply_slot          (reply_slot),
        .reply_mac           (reply_mac),
        .reply_ip            (reply_ip),
        .reply_port          (reply_port),
        .reply_session       (reply_session),
        .reply_sequence      (reply_sequence),
        .reply_count         (reply_count),
        .readout_port        (16'd30002),
        .readout_valid       (1'b0),
        .readout_ready       (),
        .readout_data        (32'd0),
        .readout_last        (1'b0),
        .readout_cancel      (1'b0),
        .clk_eth_tx          (clk_eth_tx),
        .rst_eth_tx          (rst_eth_tx),
        .txd_rise            (txd_rise),
        .txd_fall            (txd_fall),
        .tx_ctl_rise         (tx_ctl_rise),
        .tx_ctl_fall         (tx_ctl_fall),
        .answer_busy         (answer_busy),
        .answer_available    (answer_available),
        .answer_base         (answer_base),
        .answer_address      (answer_address),
        .answer_data         (answer_data),
        .answer_release      (answer_release),
        .answer_length       (answer_length)
    );

    // -------------------------------------------------------------------------
    // Stimulus
    // -------------------------------------------------------------------------

    // Lines of the stimulus file, in receive-clock cycle order:
    //   C host_mac host_ip beam_source_port beam_dest_port
    //   F cycle error_byte length byte...    frame from its first preamble byte
    //   A domain error_byte length byte...   frame in the first cycle after a reset
    //   P|T|X cycle length                   reset of clk_proc, clk_eth_tx, clk_eth_rx
    //   U cycle length                       PLL unlock: clk_proc and the repeat store
    //   Z domain byte length                 reset of a domain while the next frame sends byte
    //   M cycle periods                      beam records, 256 per 1,152 clk_proc cycles
    //   S cycle stop                         host write reader stopped (1) or running (0),
    //                                        or (2) stopped but for one record started in
    //                                        the cycle in which a write reset arrives
    //   K cycle                              counters to the capture
    //   E cycle                              end
    // A domain is p, t or x. error_byte is -1 or the byte sent with RX_ER.

    integer stimulus;
    integer scanned;
    reg [8*256-1:0] stimulus_name;
    reg [8*256-1:0] capture_name;

    reg  [7:0]  kind;
    reg  [7:0]  domain;
    integer     event_cycle;
    integer     field;
    integer     error_byte;
    integer     frame_length;
    integer     byte_index;
    integer     value;
    integer     byte_scanned;
    reg  [7:0]  frame [0:2047];
    reg         have_event = 1'b0;
    reg         finished   = 1'b0;

    integer rx_cycle = 0;
    integer frame_sent = 0;
    integer frame_count = 0;
    reg     sending = 1'b0;
    reg     waiting_reset = 1'b0;
    integer frame_start_time;

    integer proc_reset_left = 24;
    reg     store_unlocked      = 1'b1;
    reg     store_reset_request = 1'b0;
    integer tx_reset_left   = 24;
    integer rx_reset_left   = 24;
    reg     proc_reset_request = 1'b0;
    reg     tx_reset_request   = 1'b0;
    integer proc_reset_length;
    integer tx_reset_length;
    reg     rst_proc_previous  = 1'b1;
    reg     rst_eth_tx_previous = 1'b1;
    reg     rst_eth_rx_previous = 1'b1;
    reg     beam_request = 1'b0;
    integer beam_periods;
    reg [7:0] cut_domain;
    integer   cut_byte = -1;
    integer   cut_length;

    task read_frame_bytes;
        begin
            for (byte_index = 0; byte_index < frame_length; byte_index = byte_index + 1) begin
                byte_scanned = $fscanf(stimulus, "%h", value);
                if (byte_scanned != 1) begin
                    $display("ERROR: frame ends after %0d of %0d bytes", byte_index, frame_length);
                    failures = failures + 1;
                    $finish;
                end
                frame[byte_index] = value[7:0];
            end
        end
    endtask

    task read_event;
        begin
            have_event = 1'b0;
            scanned = $fscanf(stimulus, " %c", kind);
            if (scanned != 1) begin
                $display("ERROR: stimulus ends without an E line");
                failures = failures + 1;
                $finish;
            end
            case (kind)
                "F": begin
                    scanned = $fscanf(stimulus, "%d %d %d", event_cycle, error_byte, frame_length);
                    if (scanned == 3) read_frame_bytes;
                end
                "A": begin
                    scanned = $fscanf(stimulus, " %c %d %d", domain, error_byte, frame_length);
                    event_cycle = rx_cycle;
                    if (scanned == 3) read_frame_bytes;
                end
                "P", "T", "X", "U", "M", "S": scanned = $fscanf(stimulus, "%d %d", event_cycle, field) + 1;
                "Z": begin
                    scanned = $fscanf(stimulus, " %c %d %d", cut_domain, cut_byte, cut_length);
                    event_cycle = rx_cycle;
                end
                "K", "E":           scanned = $fscanf(stimulus, "%d", event_cycle) + 2;
                default: begin
                    $display("ERROR: unknown stimulus line kind '%c'", kind);
                    scanned = 0;
                end
            endcase
            if (scanned != 3 || frame_length > 2048) begin
                $display("ERROR: unparsed stimulus line of kind '%c'", kind);
                failures = failures + 1;
                $finish;
            end
            have_event = 1'b1;
        end
    endtask

    initial begin
        if (!$value$plusargs("stimulus=%s", stimulus_name) || !$value$plusargs("capture=%s", capture_name)) begin
            $display("ERROR: +stimulus= and +capture= are required");
            $finish;
        end
        stimulus = $fopen(stimulus_name, "r");
        capture  = $fopen(capture_name, "w");
        if (stimulus == 0 || capture == 0) begin
            $display("ERROR: cannot open stimulus or capture file");
            $finish;
        end
        scanned = $fscanf(stimulus, " C %h %h %d %d", host_mac, host_ip, beam_source_port, beam_dest_port);
        if (scanned != 4) begin
            $display("ERROR: stimulus has no C line");
            $finish;
        end
        $fwrite(capture, "T %0d %0d %0d\n", 2 * proc_half, 2 * tx_half, 2 * rx_half);
        read_event;
    end

    // receive pins and the event timeline, in clk_eth_rx cycles
    always @(posedge clk_eth_rx) begin
        rx_cycle = rx_cycle + 1;

        if (rx_reset_left > 0) begin
            rst_eth_rx    <= 1'b1;
            rx_reset_left = rx_reset_left - 1;
        end else begin
            rst_eth_rx <= 1'b0;
        end

        if (sending && frame_sent == cut_byte) begin
            cut_byte = -1;
            case (cut_domain)
                "p": begin
                    proc_reset_length  = cut_length;
                    proc_reset_request = 1'b1;
                end
                "t": begin
                    tx_reset_length  = cut_length;
                    tx_reset_request = 1'b1;
                end
                default: begin
                    $fwrite(capture, "R %0d x\n", $time);
                    rx_reset_left = cut_length;
                end
            endcase
        end

        if (sending) begin
            rx_rise <= {1'b1, frame[frame_sent][3:0]};
            rx_fall <= {(frame_sent == error_byte) ? 1'b0 : 1'b1, frame[frame_sent][7:4]};
            frame_sent = frame_sent + 1;
            if (frame_sent == frame_length) begin
                sending = 1'b0;
                $fwrite(capture, "I %0d %0d %0d\n", frame_count, frame_start_time, $time + 2 * rx_half);
                frame_count = frame_count + 1;
                read_event;
            end
        end else begin
            rx_rise <= 5'd0;
            rx_fall <= 5'd0;
        end

        if (waiting_reset && !sending) begin
            if ((domain == "p" && !rst_proc && rst_proc_previous) ||
                (domain == "t" && !rst_eth_tx && rst_eth_tx_previous) ||
                (domain == "x" && !rst_eth_rx && rst_eth_rx_previous)) begin
                waiting_reset = 1'b0;
                sending = 1'b1;
                frame_sent = 0;
                frame_start_time = $time;
                rx_rise <= {1'b1, frame[0][3:0]};
                rx_fall <= {(error_byte == 0) ? 1'b0 : 1'b1, frame[0][7:4]};
                frame_sent = 1;
            end
        end
        rst_proc_previous   = rst_proc;
        rst_eth_tx_previous = rst_eth_tx;
        rst_eth_rx_previous = rst_eth_rx;

        while (have_event && !sending && !waiting_reset && !finished && event_cycle <= rx_cycle) begin
            have_event = 1'b0;
            case (kind)
                "F": begin
                    sending = 1'b1;
                    frame_sent = 1;
                    frame_start_time = $time;
                    rx_rise <= {1'b1, frame[0][3:0]};
                    rx_fall <= {(error_byte == 0) ? 1'b0 : 1'b1, frame[0][7:4]};
                end
                "A": waiting_reset = 1'b1;
                "Z": read_event;
                "P": begin
                    proc_reset_length  = field;
                    proc_reset_request = 1'b1;
                    read_event;
                end
                "U": begin
                    proc_reset_length  = field;
                    proc_reset_request = 1'b1;
                    store_reset_request = 1'b1;
                    read_event;
                end
                "T": begin
                    tx_reset_length  = field;
                    tx_reset_request = 1'b1;
                    read_event;
                end
                "X": begin
                    $fwrite(capture, "R %0d x\n", $time);
                    rx_reset_left = field;
                    read_event;
                end
                "M": begin
                    beam_periods = field;
                    beam_request = 1'b1;
                    read_event;
                end
                "S": begin
                    reader_stopped = field != 0;
                    reader_arrival = field == 2;
                    read_event;
                end
                "K": begin
                    $fwrite(capture, "K %0d %0d %0d %0d %0d\n", $time, frames_bad, frames_dropped,
                            packets_dropped, packets_sent);
                    read_event;
                end
                default: begin
                    $fwrite(capture, "K %0d %0d %0d %0d %0d\n", $time, frames_bad, frames_dropped,
                            packets_dropped, packets_sent);
                    $fwrite(capture, "D %0d\n", failures);
                    finished = 1'b1;
                    $fclose(capture);
                    $finish;
                end
            endcase
        end
    end

    always @(posedge clk_proc) begin
        if (proc_reset_request) begin
            proc_reset_request  = 1'b0;
            proc_reset_left     = proc_reset_length;
            store_unlocked      = store_reset_request;
            store_reset_request = 1'b0;
            $fwrite(capture, "R %0d p\n", $time);
            if (store_unlocked)
                $fwrite(capture, "R %0d u\n", $time);
        end
        if (proc_reset_left > 0) begin
            rst_proc        <= 1'b1;
            rst_store       <= store_unlocked;
            proc_reset_left = proc_reset_left - 1;
        end else begin
            rst_proc  <= 1'b0;
            rst_store <= 1'b0;
        end
    end

    // RESET writes applied by register access, with the reset pulse of the
    // clock and reset unit: 64 clk_proc cycles, or that long in the other
    // domains
    always @(posedge clk_proc) begin
        if (reset_apply && !rst_proc) begin
            $fwrite(capture, "G %0d %0d\n", $time, reset_held);
            if (reset_held[0]) begin
                proc_reset_length  = 64;
                proc_reset_request = 1'b1;
            end
            if (reset_held[2]) begin
                tx_reset_length  = 109;
                tx_reset_request = 1'b1;
            end
            if (reset_held[3]) begin
                $fwrite(capture, "R %0d x\n", $time);
                rx_reset_left = 109;
            end
        end
    end

    always @(posedge clk_eth_tx) begin
        if (tx_reset_request) begin
            tx_reset_request = 1'b0;
            tx_reset_left    = tx_reset_length;
            $fwrite(capture, "R %0d t\n", $time);
        end
        if (tx_reset_left > 0) begin
            rst_eth_tx    <= 1'b1;
            tx_reset_left = tx_reset_left - 1;
        end else begin
            rst_eth_tx <= 1'b0;
        end
    end

    // reset releases, power-up included
    reg proc_reset_seen = 1'b1;
    reg tx_reset_seen   = 1'b1;
    reg rx_reset_seen   = 1'b1;

    always @(posedge clk_proc) begin
        if (proc_reset_seen && !rst_proc)
            $fwrite(capture, "r %0d p\n", $time);
        proc_reset_seen <= rst_proc;
    end

    always @(posedge clk_eth_tx) begin
        if (tx_reset_seen && !rst_eth_tx)
            $fwrite(capture, "r %0d t\n", $time);
        tx_reset_seen <= rst_eth_tx;
    end

    always @(posedge clk_eth_rx) begin
        if (rx_reset_seen && !rst_eth_rx)
            $fwrite(capture, "r %0d x\n", $time);
        rx_reset_seen <= rst_eth_rx;
    end

    // -------------------------------------------------------------------------
    // Host write reader
    // -------------------------------------------------------------------------

    // The cycle in which a write-side reset reaches the read side of the ring:
    // the request is seen, and the registered hold is not yet high, so the
    // ring still offers a committed record
    wire write_reset_arrives = u_receive.u_hostwrites.rd_peer_request &&
                               !u_receive.u_hostwrites.rd_hold && !rst_proc;

    // Reads each record with the request-ring handshake, one address a cycle
    // with random stalls, learns the length from word 2 and logs the words.
    reg  [10:0] reader_issued;
    reg  [10:0] reader_total;
    reg  [10:0] reader_received;
    reg         reader_known;
    reg  [2:0]  reader_valid = 3'd0;
    reg  [10:0] reader_index [0:2];
    reg  [31:0] reader_words [0:1023];
    integer     reader_word;

    always @(posedge clk_proc) begin
        hostwrite_release <= 1'b0;
        reader_valid      <= {reader_valid[1:0], 1'b0};
        reader_index[1]   <= reader_index[0];
        reader_index[2]   <= reader_index[1];

        if (rst_proc) begin
            hostwrite_busy <= 1'b0;
            reader_valid   <= 3'd0;
        end else if (!hostwrite_busy) begin
            // available follows a release one cycle late
            if (hostwrite_available && !hostwrite_release &&
                ((!reader_stopped && lfsr[3:0] != 4'd0) || (reader_arrival && write_reset_arrives))) begin
                if (reader_arrival && write_reset_arrives) begin
                    $fwrite(capture, "W %0d\n", $time);
                    reader_arrival = 1'b0;
                end
                hostwrite_busy  <= 1'b1;
                reader_issued   <= 11'd0;
                reader_received <= 11'd0;
                reader_known    <= 1'b0;
                reader_total    <= 11'd3;
            end
        end else begin
            if (reader_issued < reader_total && lfsr[5:4] != 2'd0) begin
                hostwrite_address <= hostwrite_base + reader_issued[9:0];
                reader_index[0]   <= reader_issued;
                reader_valid[0]   <= 1'b1;
                reader_issued     <= reader_issued + 11'd1;
            end

            if (reader_valid[2]) begin
                reader_words[reader_index[2]] = hostwrite_data;
                reader_received <= reader_received + 11'd1;
                if (reader_index[2] == 11'd2) begin
                    reader_known <= 1'b1;
                    if (hostwrite_data[31:16] == 16'd1 || hostwrite_data[31:16] == 16'd2) begin
                        reader_total <= 11'd3 + 11'd130 * hostwrite_data[26:16];
                    end else begin
                        $display("ERROR: host write record count %0d", hostwrite_data[31:16]);
                        failures = failures + 1;
                    end
                end
            end

            if (reader_known && reader_received == reader_total && reader_valid == 3'd0) begin
                $fwrite(capture, "H %0d %0d", $time, reader_total);
                for (reader_word = 0; reader_word < reader_total; reader_word = reader_word + 1)
                    $fwrite(capture, " %08x", reader_words[reader_word]);
                $fwrite(capture, "\n");
                hostwrite_release <= 1'b1;
                hostwrite_length  <= reader_total;
                hostwrite_busy    <= 1'b0;
            end
        end
    end

    // -------------------------------------------------------------------------
    // Beam records
    // -------------------------------------------------------------------------

    // Every period carries 256 records on consecutive cycles, so the packet
    // builder closes one 1,024-byte packet every second period.
    integer beam_period = -1;
    integer beam_cycle  = 0;

    always @(posedge clk_proc) begin
        beam_valid <= 1'b0;
        if (rst_proc) begin
            beam_period = -1;
        end else if (beam_request) begin
            beam_request = 1'b0;
            beam_period  = 0;
            beam_cycle   = 0;
        end else if (beam_period >= 0) begin
            if (beam_cycle < 256) begin
                beam_valid <= 1'b1;
                beam_data  <= beam_period * 256 + beam_cycle;
                beam_last  <= beam_cycle == 255;
                beam_desc  <= {11'd0, 1'b0, 1'b0, 1'b0, beam_period == 0, 1'b1, 16'd7, beam_period[15:0]};
            end
            beam_cycle = beam_cycle + 1;
            if (beam_cycle == 1152) begin
                beam_cycle  = 0;
                beam_period = beam_period + 1;
                if (beam_period == beam_periods)
                    beam_period = -1;
            end
        end
        if (u_output.commit_valid && !rst_proc)
            $fwrite(capture, "Q %0d\n", $time);
    end

    // -------------------------------------------------------------------------
    // Read-side reset handshake of the rings
    // -------------------------------------------------------------------------

    // The read side of each ring takes its hold and clear from registers, so
    // these show that it never clears, requests or acknowledges outside its
    // hold, never runs its reset copy without holding, offers no record while
    // held and never acknowledges or clears under a started record.
    task check_ring_read;
        input [8*8-1:0] name;
        input           hold;
        input           clear;
        input           reset;
        input           request;
        input           acknowledge;
        input           available;
        input           busy;
        begin
            if ((clear || reset || request || acknowledge) && !hold) begin
                $display("ERROR: %0s ring read side clears, resets, requests or acknowledges outside its hold at %0t",
                         name, $time);
                failures = failures + 1;
            end
            if (hold && available) begin
                $display("ERROR: %0s ring offers a record during its hold at %0t", name, $time);
                failures = failures + 1;
            end
            if ((acknowledge || clear) && busy) begin
                $display("ERROR: %0s ring read side acknowledges or clears under a started record at %0t",
                         name, $time);
                failures = failures + 1;
            end
        end
    endtask

    always @(posedge clk_eth_tx)
        check_ring_read("answer", u_receive.u_answers.rd_hold, u_receive.u_answers.rd_clear,
                        u_receive.u_answers.rd_reset, u_receive.u_answers.rd_request,
                        u_receive.u_answers.rd_acknowledge, answer_available, answer_busy);

    always @(posedge clk_proc) begin
        check_ring_read("request", u_receive.u_requests.rd_hold, u_receive.u_requests.rd_clear,
                        u_receive.u_requests.rd_reset, u_receive.u_requests.rd_request,
                        u_receive.u_requests.rd_acknowledge, request_available, request_busy);
        check_ring_read("host", u_receive.u_hostwrites.rd_hold, u_receive.u_hostwrites.rd_clear,
                        u_receive.u_hostwrites.rd_reset, u_receive.u_hostwrites.rd_request,
                        u_receive.u_hostwrites.rd_acknowledge, hostwrite_available, hostwrite_busy);
    end

    // -------------------------------------------------------------------------
    // Transmit capture
    // -------------------------------------------------------------------------

    reg [7:0] tx_frame [0:2047];
    integer   tx_count = 0;
    integer   tx_start;
    integer   tx_index;
    reg       tx_error;

    always @(posedge clk_eth_tx) begin
        if (tx_ctl_rise) begin
            if (tx_count == 0) begin
                tx_start = $time;
                tx_error = 1'b0;
            end
            if (!tx_ctl_fall)
                tx_error = 1'b1;
            if (tx_count < 2048)
                tx_frame[tx_count] = {txd_fall, txd_rise};
            tx_count = tx_count + 1;
        end else if (tx_count != 0) begin
            $fwrite(capture, "F %0d %0d %0d %0d", tx_start, $time, tx_error, tx_count);
            for (tx_index = 0; tx_index < tx_count && tx_index < 2048; tx_index = tx_index + 1)
                $fwrite(capture, " %02x", tx_frame[tx_index]);
            $fwrite(capture, "\n");
            tx_count = 0;
        end
    end

endmodule
