// =============================================================================
// shell.v : everything around the beam core
// =============================================================================

module shell (
    // clocks
    input  wire        osc_24m,
    input  wire        osc_25m,

    // front-end link
    input  wire        fe_clk_p,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire        fe_clk_n,
    input  wire [4:0]  fe_data_n,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [4:0]  fe_data_p,
    output wire        fe_ref_p,
    output wire        fe_ref_n,
    output wire        fe_trigger,

    // RGMII and PHY management
    output wire        rgmii_txc,
    output wire [3:0]  rgmii_txd,
    output wire        rgmii_tx_ctl,
    input  wire        rgmii_rxc,
    input  wire [3:0]  rgmii_rxd,
    input  wire        rgmii_rx_ctl,
    output wire        phy_mdc,
    inout  wire        phy_mdio,
    output wire        phy_reset_n,
    input  wire        ext_sync,

    // SDRAM
    inout  wire [31:0] sdram_dq,
    output wire [3:0]  sdram_dqm,
    output wire [12:0] sdram_a,
    output wire [1:0]  sdram_ba,
    output wire        sdram_cs_n,
    output wire        sdram_ras_n,
    output wire        sdram_cas_n,
    output wire        sdram_we_n,
    output wire        sdram_cke,
    output wire        sdram_clk,

    output reg  [3:0]  status,

    // beam core
    output wire        clk_proc,
    output wire        rst_proc,
    output wire        snap_valid,
    output wire [7:0]  snap_element,
    output wire [31:0] snap_data,
    output wire        snap_commit,
    output wire [47:0] snap_desc,
    output wire        reg_write,
    output wire        reg_read,
    output wire [14:0] reg_addr,
    output wire [31:0] reg_wdata,
    input  wire        reg_ack,
    input  wire        reg_error,
    input  wire [31:0] reg_rdata,
    input  wire        beam_valid,
    input  wire [1:0]  beam_type,
    input  wire [15:0] beam_data,
    input  wire        beam_last,
    input  wire [47:0] beam_desc,
    input  wire [9:0]  layout_records,
    input  wire [3:0]  layout_samples,
    input  wire [1:0]  layout_types,
    input  wire        commit_pending
);

    // -------------------------------------------------------------------------
    // Clocks and resets
    // -------------------------------------------------------------------------

    wire clk_ref;
    wire clk_link;
    wire clk_eth_tx;
    wire clk_eth_tx90;
    wire clk_sdram_pin;
    wire eth_pll_locked;
    wire link_pll_locked;
    wire rst_link;
    wire rst_eth_tx;
    wire link_clock_present;
    wire rst_eth_rx;
    wire rst_phy;
    wire rst_store;
    wire rxc_present;
    wire [4:0] reset_request;
    wire       reset_pending;
    wire       reset_apply;
    wire link_phase_load;
    wire link_phase_step;
    wire link_phase_direction;

    wire clk_sdram;
    wire rst_sdram;

    clock_reset u_clock_reset (
        .osc_24m            (osc_24m),
        .osc_25m            (osc_25m),
        .fe_clk             (fe_clk_p),
        .link_clock_present (link_clock_present),
        .clk_eth_rx         (rgmii_rxc),
        .reset_request      (reset_request),
        .link_phase_load      (link_phase_load),
        .link_phase_step      (link_phase_step),
        .link_phase_direction (link_phase_direction),
        .clk_proc           (clk_proc),
        .clk_ref            (clk_ref),
        .clk_link           (clk_link),
        .clk_eth_tx         (clk_eth_tx),
        .clk_eth_tx90       (clk_eth_tx90),
        .clk_sdram          (clk_sdram),
        .clk_sdram_pin      (clk_sdram_pin),
        .eth_pll_locked     (eth_pll_locked),
        .link_pll_locked    (link_pll_locked),
        .rst_proc           (rst_proc),
        .rst_store          (rst_store),
        .rst_link           (rst_link),
        .rst_eth_tx         (rst_eth_tx),
        .rst_eth_rx         (rst_eth_rx),
        .rst_sdram          (rst_sdram),
        .rst_phy            (rst_phy),
        .rxc_present        (rxc_present)
    );

    // -------------------------------------------------------------------------
    // Pin cells
    // -------------------------------------------------------------------------

    wire [9:0] lane_bits;
    wire [4:0] rx_rise;
    wire [4:0] rx_fall;
    wire [3:0] txd_rise;
    wire [3:0] txd_fall;
    wire       tx_ctl_rise;
    wire       tx_ctl_fall;
    wire       lane_delay_load_n;
    wire [4:0] lane_delay_move;
    wire [4:0] lane_delay_direction;
    wire       rx_delay_move;
    wire       rx_delay_direction;

    io_cells u_io_cells (
        .clk_link      (clk_link),
        .fe_data       (fe_data_p),
        .lane_bits     (lane_bits),
        .lane_delay_load_n    (lane_delay_load_n),
        .lane_delay_move      (lane_delay_move),
        .lane_delay_direction (lane_delay_direction),
        .clk_ref       (clk_ref),
        .fe_ref        (fe_ref_p),
        .clk_eth_tx    (clk_eth_tx),
        .clk_eth_tx90  (clk_eth_tx90),
        .txd_rise      (txd_rise),
        .txd_fall      (txd_fall),
        .tx_ctl_rise   (tx_ctl_rise),
        .tx_ctl_fall   (tx_ctl_fall),
        .rgmii_txc     (rgmii_txc),
        .rgmii_txd     (rgmii_txd),
        .rgmii_tx_ctl  (rgmii_tx_ctl),
        .rgmii_rxc     (rgmii_rxc),
        .rgmii_rxd     (rgmii_rxd),
        .rgmii_rx_ctl  (rgmii_rx_ctl),
        .rx_delay_move      (rx_delay_move),
        .rx_delay_direction (rx_delay_direction),
        .rx_rise       (rx_rise),
        .rx_fall       (rx_fall),
        .clk_sdram_pin (clk_sdram_pin),
        .sdram_clk     (sdram_clk)
    );

    // The LVDS buffers on the true pins own the pairs. The complementary legs
    // exist for simulation only and leave the netlist in synthesis.
    assign fe_ref_n = ~fe_ref_p;

    // -------------------------------------------------------------------------
    // Front-end link receiver
    // -------------------------------------------------------------------------

    wire        link_valid;
    wire        link_ready;
    wire [31:0] link_data;
    wire        link_last;
    wire        link_locked;
    wire        link_loss_event;
    wire [5:0]  link_loss_cause;

    /* verilator lint_off UNUSEDSIGNAL */
    wire [6:0]  fe_status;
    /* verilator lint_on UNUSEDSIGNAL */

    wire        link_control_write;
    wire [2:0]  link_control_addr;
    wire [6:0]  link_control_wdata;
    wire [31:0] link_control_rdata;

    link_rx u_link_rx (
        .clk_link           (clk_link),
        .rst_link           (rst_link),
        .lane_bits          (lane_bits),
        .clk_proc           (clk_proc),
        .rst_proc           (rst_proc),
        .frame_valid        (link_valid),
        .frame_ready        (link_ready),
        .frame_data         (link_data),
        .frame_last         (link_last),
        .link_locked        (link_locked),
        .loss_event         (link_loss_event),
        .loss_cause         (link_loss_cause),
        .fe_status          (fe_status),
        .link_pll_locked    (link_pll_locked),
        .link_clock_present (link_clock_present),
        .control_write      (link_control_write),
        .control_address    (link_control_addr),
        .control_wdata      (link_control_wdata),
        .control_rdata      (link_control_rdata),
        .rx_delay_move      (rx_delay_move),
        .rx_delay_direction (rx_delay_direction),
        .delay_load_n       (lane_delay_load_n),
        .delay_move         (lane_delay_move),
        .delay_direction    (lane_delay_direction),
        .phase_load         (link_phase_load),
        .phase_step         (link_phase_step),
        .phase_direction    (link_phase_direction)
    );

    // -------------------------------------------------------------------------
    // SDRAM capture and replay
    // -------------------------------------------------------------------------

    wire        frame_valid;
    wire        frame_ready;
    wire [31:0] frame_data;
    wire        frame_last;
    wire        frame_loss_event;
    wire [5:0]  frame_loss_cause;

    wire        sdram_write;
    wire        sdram_read;
    wire [3:0]  sdram_addr;
    wire [31:0] sdram_wdata;
    wire        sdram_ack;
    wire [1:0]  sdram_status;
    wire [31:0] sdram_rdata;

    // readout stream
    wire        readout_valid;
    wire [31:0] readout_data;
    wire        readout_last;
    wire        readout_cancel;
    wire        readout_ready;
    wire [15:0] readout_port;

    // host write ring
    wire        hostwrite_busy;
    wire [9:0]  hostwrite_address;
    wire        hostwrite_release;
    wire [10:0] hostwrite_length;
    wire        hostwrite_available;
    wire [9:0]  hostwrite_base;
    wire [31:0] hostwrite_data;

    wire        sdram_ready;

    sdram_store u_sdram_store (
        .clk_proc            (clk_proc),
        .rst_proc            (rst_proc),
        .clk_sdram           (clk_sdram),
        .rst_sdram           (rst_sdram),
        .link_valid          (link_valid),
        .link_ready          (link_ready),
        .link_data           (link_data),
        .link_last           (link_last),
        .link_loss_event     (link_loss_event),
        .link_loss_cause     (link_loss_cause),
        .frame_valid         (frame_valid),
        .frame_ready         (frame_ready),
        .frame_data          (frame_data),
        .frame_last          (frame_last),
        .loss_event          (frame_loss_event),
        .loss_cause          (frame_loss_cause),
        .sdram_write         (sdram_write),
        .sdram_read          (sdram_read),
        .sdram_addr          (sdram_addr),
        .sdram_wdata         (sdram_wdata),
        .sdram_ack           (sdram_ack),
        .sdram_status        (sdram_status),
        .sdram_rdata         (sdram_rdata),
        .readout_port        (readout_port),
        .readout_valid       (readout_valid),
        .readout_ready       (readout_ready),
        .readout_data        (readout_data),
        .readout_last        (readout_last),
        .readout_cancel      (readout_cancel),
        .hostwrite_busy      (hostwrite_busy),
        .hostwrite_available (hostwrite_available),
        .hostwrite_base      (hostwrite_base),
        .hostwrite_address   (hostwrite_address),
        .hostwrite_data      (hostwrite_data),
        .hostwrite_release   (hostwrite_release),
        .hostwrite_length    (hostwrite_length),
        .sdram_ready         (sdram_ready),
        .sdram_dq            (sdram_dq),
        .sdram_dqm           (sdram_dqm),
        .sdram_a             (sdram_a),
        .sdram_ba            (sdram_ba),
        .sdram_cs_n          (sdram_cs_n),
        .sdram_ras_n         (sdram_ras_n),
        .sdram_cas_n         (sdram_cas_n),
        .sdram_we_n          (sdram_we_n),
        .sdram_cke           (sdram_cke)
    );

    // -------------------------------------------------------------------------
    // Conditioning and ping timing
    // -------------------------------------------------------------------------

    wire        header_valid;
    wire [31:0] header;
    wire        period_form;
    wire [47:0] period_desc;

    wire        trim_write;
    wire        trim_read;
    wire [8:0]  trim_addr;
    wire [31:0] trim_wdata;
    wire        trim_ack;
    wire [31:0] trim_rdata;

    wire        imaging_enable;
    wire        internal_trigger;
    wire [31:0] ping_period;
    wire [15:0] range_samples;
    wire        loss_event;
    wire [7:0]  loss_cause;
    wire [31:0] ping_count;
    wire        outage_valid;
    wire [15:0] outage_ping;
    wire [15:0] outage_range;
    wire        outage_send;

    conditioning u_conditioning (
        .clk          (clk_proc),
        .rst          (rst_proc),
        .frame_valid  (frame_valid),
        .frame_ready  (frame_ready),
        .frame_data   (frame_data),
        .frame_last   (frame_last),
        .header_valid (header_valid),
        .header       (header),
        .period_form  (period_form),
        .period_desc  (period_desc),
        .snap_valid   (snap_valid),
        .snap_element (snap_element),
        .snap_data    (snap_data),
        .snap_commit  (snap_commit),
        .snap_desc    (snap_desc),
        .trim_write   (trim_write),
        .trim_read    (trim_read),
        .trim_addr    (trim_addr),
        .trim_wdata   (trim_wdata),
        .trim_ack     (trim_ack),
        .trim_rdata   (trim_rdata)
    );

    ping_timing u_ping_timing (
        .clk              (clk_proc),
        .rst              (rst_proc),
        .header_valid     (header_valid),
        .header           (header),
        .period_form      (period_form),
        .period_desc      (period_desc),
        .ext_sync         (ext_sync),
        .fe_trigger       (fe_trigger),
        .imaging_enable   (imaging_enable),
        .internal_trigger (internal_trigger),
        .ping_period      (ping_period),
        .range_samples    (range_samples),
        .link_loss_event  (frame_loss_event),
        .link_loss_cause  (frame_loss_cause),
        .loss_event       (loss_event),
        .loss_cause       (loss_cause),
        .ping_count       (ping_count),
        .outage_valid     (outage_valid),
        .outage_ping      (outage_ping),
        .outage_range     (outage_range),
        .outage_send      (outage_send)
    );

    // -------------------------------------------------------------------------
    // Beam packets and Ethernet transmit
    // -------------------------------------------------------------------------

    wire [47:0] source_mac;
    wire [47:0] host_mac;
    wire [31:0] source_ip;
    wire [31:0] host_ip;
    wire [15:0] beam_source_port;
    wire [15:0] beam_dest_port;
    wire [31:0] packets_sent;
    wire [31:0] packets_dropped;

    // register replies and ARP and echo answers
    wire [15:0] register_port;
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
    wire        answer_busy;
    wire        answer_available;
    wire [10:0] answer_base;
    wire [10:0] answer_address;
    wire [7:0]  answer_data;
    wire        answer_release;
    wire [11:0] answer_length;

    beam_output u_beam_output (
        .clk_proc            (clk_proc),
        .rst_proc            (rst_proc),
        .beam_valid          (beam_valid),
        .beam_type           (beam_type),
        .beam_data           (beam_data),
        .beam_last           (beam_last),
        .beam_desc           (beam_desc),
        .layout_records      (layout_records),
        .layout_samples      (layout_samples),
        .layout_types        (layout_types),
        .outage_valid        (outage_valid),
        .outage_ping         (outage_ping),
        .outage_range        (outage_range),
        .outage_send         (outage_send),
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
        .readout_port        (readout_port),
        .readout_valid       (readout_valid),
        .readout_ready       (readout_ready),
        .readout_data        (readout_data),
        .readout_last        (readout_last),
        .readout_cancel      (readout_cancel),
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
    // Ethernet receive and register access
    // -------------------------------------------------------------------------

    // The receive domain runs on RXC straight from its pin. It is reset while
    // RXC is missing, and its release waits for RXC to run.
    wire clk_eth_rx = rgmii_rxc;

    wire        request_busy;
    wire        request_available;
    wire [9:0]  request_base;
    wire [9:0]  request_address;
    wire [31:0] request_data;
    wire        request_release;
    wire [10:0] request_length;

    wire [31:0] frames_bad;
    wire [31:0] frames_dropped;

    eth_receive u_eth_receive (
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
        .hostwrite_busy    (hostwrite_busy),
        .hostwrite_available (hostwrite_available),
        .hostwrite_base    (hostwrite_base),
        .hostwrite_address (hostwrite_address),
        .hostwrite_data    (hostwrite_data),
        .hostwrite_release (hostwrite_release),
        .hostwrite_length  (hostwrite_length),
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

    wire        bus_write;
    wire        bus_read;
    wire [15:0] bus_addr;
    wire [31:0] bus_wdata;
    wire        bus_ack;
    wire [1:0]  bus_status;
    wire [31:0] bus_rdata;

    register_access u_register_access (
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
        .reset_pending       (reset_pending),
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

    // -------------------------------------------------------------------------
    // Register file
    // -------------------------------------------------------------------------

    register_file u_register_file (
        .clk                (clk_proc),
        .rst                (rst_proc),
        .bus_write          (bus_write),
        .bus_read           (bus_read),
        .bus_addr           (bus_addr),
        .bus_wdata          (bus_wdata),
        .bus_ack            (bus_ack),
        .bus_status         (bus_status),
        .bus_rdata          (bus_rdata),
        .core_write         (reg_write),
        .core_read          (reg_read),
        .core_addr          (reg_addr),
        .core_wdata         (reg_wdata),
        .core_ack           (reg_ack),
        .core_error         (reg_error),
        .core_rdata         (reg_rdata),
        .trim_write         (trim_write),
        .trim_read          (trim_read),
        .trim_addr          (trim_addr),
        .trim_wdata         (trim_wdata),
        .trim_ack           (trim_ack),
        .trim_rdata         (trim_rdata),
        .sdram_write        (sdram_write),
        .sdram_read         (sdram_read),
        .sdram_addr         (sdram_addr),
        .sdram_wdata        (sdram_wdata),
        .sdram_ack          (sdram_ack),
        .sdram_status       (sdram_status),
        .sdram_rdata        (sdram_rdata),
        .link_write         (link_control_write),
        .link_addr          (link_control_addr),
        .link_wdata         (link_control_wdata),
        .link_rdata         (link_control_rdata),
        .imaging_enable     (imaging_enable),
        .internal_trigger   (internal_trigger),
        .ping_period        (ping_period),
        .range_samples      (range_samples),
        .source_mac         (source_mac),
        .host_mac           (host_mac),
        .source_ip          (source_ip),
        .host_ip            (host_ip),
        .beam_source_port   (beam_source_port),
        .beam_dest_port     (beam_dest_port),
        .reset_request      (reset_request),
        .reset_pending      (reset_pending),
        .reset_apply        (reset_apply),
        .layout_records     (layout_records),
        .layout_samples     (layout_samples),
        .layout_types       (layout_types),
        .link_locked        (link_locked),
        .link_pll_locked    (link_pll_locked),
        .link_clock_present (link_clock_present),
        .commit_pending     (commit_pending),
        .eth_pll_locked     (eth_pll_locked),
        .rxc_present        (rxc_present),
        .sdram_ready        (sdram_ready),
        .frames_bad         (frames_bad),
        .frames_dropped     (frames_dropped),
        .loss_event         (loss_event),
        .loss_cause         (loss_cause),
        .packets_sent       (packets_sent),
        .packets_dropped    (packets_dropped),
        .ping_count         (ping_count)
    );

    // -------------------------------------------------------------------------
    // PHY reset
    // -------------------------------------------------------------------------
    // The PHY is held in reset for 2^21 cycles (16.8 ms) after the Ethernet
    // PLL locks, which covers the usual 10 ms minimum pulse. A RESET write to
    // clk_eth_tx leaves the PHY running, so the reply of that request is sent.

    reg [21:0] phy_reset_count;

    always @(posedge clk_eth_tx) begin
        if (rst_phy)
            phy_reset_count <= 22'd0;
        else if (!phy_reset_count[21])
            phy_reset_count <= phy_reset_count + 22'd1;
    end

    assign phy_reset_n = phy_reset_count[21];

    // -------------------------------------------------------------------------
    // Idle pins
    // -------------------------------------------------------------------------
    // MDIO is not built.

    assign phy_mdc     = 1'b0;
    assign phy_mdio    = 1'bz;

    // -------------------------------------------------------------------------
    // Status outputs
    // -------------------------------------------------------------------------

    wire eth_pll_locked_sync;

    sync_bit u_eth_pll_locked (
        .clk (clk_proc),
        .rst (rst_proc),
        .d   (eth_pll_locked),
        .q   (eth_pll_locked_sync)
    );

    reg [25:0] heartbeat;
    reg [22:0] loss_stretch;

    always @(posedge clk_proc) begin
        if (rst_proc) begin
            heartbeat    <= 26'd0;
            loss_stretch <= 23'd0;
            status       <= 4'd0;
        end else begin
            heartbeat <= heartbeat + 26'd1;
            if (loss_event)
                loss_stretch <= {23{1'b1}};
            else if (loss_stretch != 23'd0)
                loss_stretch <= loss_stretch - 23'd1;
            status <= {heartbeat[25], loss_stretch != 23'd0, link_locked, eth_pll_locked_sync};
        end
    end

endmodule
