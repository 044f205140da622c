// =============================================================================
// eth_receive.v : Ethernet receive path and its clock crossings
// =============================================================================

module eth_receive (
    input  wire        clk_eth_rx,
    input  wire        rst_eth_rx,
    input  wire [4:0]  rx_rise,
    input  wire [4:0]  rx_fall,

    // settings and counters
    input  wire        clk_proc,
    input  wire        rst_proc,
    input  wire [47:0] source_mac,
    input  wire [31:0] source_ip,
    input  wire [15:0] register_port,
    input  wire [15:0] readout_port,
    output reg  [31:0] frames_bad,
    output reg  [31:0] frames_dropped,

    // register requests, clk_proc
    input  wire        request_busy,
    output wire        request_available,
    output wire [9:0]  request_base,
    input  wire [9:0]  request_address,
    output wire [31:0] request_data,
    input  wire        request_release,
    input  wire [10:0] request_length,

    // host write records, clk_proc
    input  wire        hostwrite_busy,
    output wire        hostwrite_available,
    output wire [9:0]  hostwrite_base,
    input  wire [9:0]  hostwrite_address,
    output wire [31:0] hostwrite_data,
    input  wire        hostwrite_release,
    input  wire [10:0] hostwrite_length,

    // ARP and echo answers, clk_eth_tx
    input  wire        clk_eth_tx,
    input  wire        rst_eth_tx,
    input  wire        answer_busy,
    output wire        answer_available,
    output wire [10:0] answer_base,
    input  wire [10:0] answer_address,
    output wire [7:0]  answer_data,
    input  wire        answer_release,
    input  wire [11:0] answer_length
);

    // -------------------------------------------------------------------------
    // Settings, clk_proc to clk_eth_rx
    // -------------------------------------------------------------------------

    wire         settings_valid;
    wire [111:0] settings;

    /* verilator lint_off PINCONNECTEMPTY */
    handshake #(.WIDTH(112)) u_settings (
        .src_clk      (clk_proc),
        .src_rst      (rst_proc),
        .src_valid    (1'b1),
        .src_ready    (),
        .src_data     ({source_mac, source_ip, register_port, readout_port}),
        .src_in_reset (),
        .dst_clk      (clk_eth_rx),
        .dst_rst      (rst_eth_rx),
        .dst_valid    (settings_valid),
        .dst_data     (settings),
        .dst_in_reset ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // -------------------------------------------------------------------------
    // Parser
    // -------------------------------------------------------------------------

    wire        request_start;
    wire        request_enable;
    wire [9:0]  request_offset;
    wire [31:0] request_word;
    wire        request_commit;
    wire [10:0] request_size;
    wire        request_refused;

    wire        host_start;
    wire        host_enable;
    wire [9:0]  host_offset;
    wire        host_commit;
    wire [10:0] host_size;
    wire        host_refused;

    wire        answer_start;
    wire        answer_enable;
    wire [10:0] answer_offset;
    wire [7:0]  answer_byte;
    wire        answer_commit;
    wire [11:0] answer_size;
    wire        answer_refused;

    wire        counters_clear;
    wire [31:0] bad_count;
    wire [31:0] dropped_count;

    receive_parser u_parser (
        .clk                   (clk_eth_rx),
        .rst                   (rst_eth_rx),
        .rx_rise               (rx_rise),
        .rx_fall               (rx_fall),
        .settings_valid        (settings_valid),
        .settings_mac          (settings[111:64]),
        .settings_ip           (settings[63:32]),
        .settings_port         (settings[31:16]),
        .settings_readout_port (settings[15:0]),
        .request_start         (request_start),
        .request_enable        (request_enable),
        .request_offset        (request_offset),
        .request_data          (request_word),
        .request_commit        (request_commit),
        .request_length        (request_size),
        .request_refused       (request_refused),
        .host_start            (host_start),
        .host_enable           (host_enable),
        .host_offset           (host_offset),
        .host_commit           (host_commit),
        .host_length           (host_size),
        .host_refused          (host_refused),
        .answer_start          (answer_start),
        .answer_enable         (answer_enable),
        .answer_offset         (answer_offset),
        .answer_data           (answer_byte),
        .answer_commit         (answer_commit),
        .answer_length         (answer_size),
        .answer_refused        (answer_refused),
        .counters_clear        (counters_clear),
        .frames_bad            (bad_count),
        .frames_dropped        (dropped_count)
    );

    // -------------------------------------------------------------------------
    // Request ring, clk_eth_rx to clk_proc
    // -------------------------------------------------------------------------

    // 1,024 words hold three requests of 128 operations (263 words each)
    /* verilator lint_off PINCONNECTEMPTY */
    frame_ring #(
        .WIDTH        (32),
        .ADDRESS_BITS (10)
    ) u_requests (
        .wr_clk       (clk_eth_rx),
        .wr_rst       (rst_eth_rx),
        .wr_start     (request_start),
        .wr_enable    (request_enable),
        .wr_offset    (request_offset),
        .wr_data      (request_word),
        .wr_commit    (request_commit),
        .wr_length    (request_size),
        .wr_accepted  (),
        .wr_refused   (request_refused),
        .rd_clk       (clk_proc),
        .rd_rst       (rst_proc),
        .rd_busy      (request_busy),
        .rd_available (request_available),
        .rd_base      (request_base),
        .rd_address   (request_address),
        .rd_data      (request_data),
        .rd_release   (request_release),
        .rd_length    (request_length)
    );

    // -------------------------------------------------------------------------
    // Host write ring, clk_eth_rx to clk_proc
    // -------------------------------------------------------------------------

    // 1,024 words hold three packets of two records (263 words each). The
    // words are those of the request ring, written at other offsets.
    frame_ring #(
        .WIDTH        (32),
        .ADDRESS_BITS (10)
    ) u_hostwrites (
        .wr_clk       (clk_eth_rx),
        .wr_rst       (rst_eth_rx),
        .wr_start     (host_start),
        .wr_enable    (host_enable),
        .wr_offset    (host_offset),
        .wr_data      (request_word),
        .wr_commit    (host_commit),
        .wr_length    (host_size),
        .wr_accepted  (),
        .wr_refused   (host_refused),
        .rd_clk       (clk_proc),
        .rd_rst       (rst_proc),
        .rd_busy      (hostwrite_busy),
        .rd_available (hostwrite_available),
        .rd_base      (hostwrite_base),
        .rd_address   (hostwrite_address),
        .rd_data      (hostwrite_data),
        .rd_release   (hostwrite_release),
        .rd_length    (hostwrite_length)
    );

    // -------------------------------------------------------------------------
    // Answer ring, clk_eth_rx to clk_eth_tx
    // -------------------------------------------------------------------------

    // 2,048 bytes hold one echo answer of the largest size (1,518 bytes)
    frame_ring #(
        .WIDTH        (8),
        .ADDRESS_BITS (11)
    ) u_answers (
        .wr_clk       (clk_eth_rx),
        .wr_rst       (rst_eth_rx),
        .wr_start     (answer_start),
        .wr_enable    (answer_enable),
        .wr_offset    (answer_offset),
        .wr_data      (answer_byte),
        .wr_commit    (answer_commit),
        .wr_length    (answer_size),
        .wr_accepted  (),
        .wr_refused   (answer_refused),
        .rd_clk       (clk_eth_tx),
        .rd_rst       (rst_eth_tx),
        .rd_busy      (answer_busy),
        .rd_available (answer_available),
        .rd_base      (answer_base),
        .rd_address   (answer_address),
        .rd_data      (answer_data),
        .rd_release   (answer_release),
        .rd_length    (answer_length)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // -------------------------------------------------------------------------
    // Counters, clk_eth_rx to clk_proc
    // -------------------------------------------------------------------------

    // The counters restart with either domain, because the handshake holds
    // its source side while either side is in reset.
    wire        counters_valid;
    wire [63:0] counters;

    /* verilator lint_off PINCONNECTEMPTY */
    handshake #(.WIDTH(64)) u_counters (
        .src_clk      (clk_eth_rx),
        .src_rst      (rst_eth_rx),
        .src_valid    (1'b1),
        .src_ready    (),
        .src_data     ({bad_count, dropped_count}),
        .src_in_reset (counters_clear),
        .dst_clk      (clk_proc),
        .dst_rst      (rst_proc),
        .dst_valid    (counters_valid),
        .dst_data     (counters),
        .dst_in_reset ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    always @(posedge clk_proc) begin
        if (rst_proc) begin
            frames_bad     <= 32'd0;
            frames_dropped <= 32'd0;
        end else if (counters_valid) begin
            frames_bad     <= counters[63:32];
            frames_dropped <= counters[31:0];
        end
    end

endmodule
