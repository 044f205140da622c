// =============================================================================
// beam_output.v : beam packets, replies and answers to RGMII transmit
// =============================================================================

module beam_output (
    input  wire        clk_proc,
    input  wire        rst_proc,
    input  wire        beam_valid,
    input  wire [1:0]  beam_type,
    input  wire [15:0] beam_data,
    input  wire        beam_last,
    input  wire [47:0] beam_desc,
    input  wire [9:0]  layout_records,
    input  wire [3:0]  layout_samples,
    input  wire [1:0]  layout_types,
    input  wire        outage_valid,
    input  wire [15:0] outage_ping,
    input  wire [15:0] outage_range,
    input  wire        outage_send,
    input  wire [47:0] source_mac,
    input  wire [47:0] host_mac,
    input  wire [31:0] source_ip,
    input  wire [31:0] host_ip,
    input  wire [15:0] beam_source_port,
    input  wire [15:0] beam_dest_port,
    output wire [31:0] packets_sent,
    output wire [31:0] packets_dropped,

    // register replies
    input  wire [15:0] register_port,
    input  wire        reply_write_enable,
    input  wire [11:0] reply_write_address,
    input  wire [15:0] reply_write_data,
    input  wire        reply_send,
    output wire        reply_ready,
    input  wire [2:0]  reply_slot,
    input  wire [47:0] reply_mac,
    input  wire [31:0] reply_ip,
    input  wire [15:0] reply_port,
    input  wire [31:0] reply_session,
    input  wire [31:0] reply_sequence,
    input  wire [7:0]  reply_count,

    // readout packets
    input  wire [15:0] readout_port,
    input  wire        readout_valid,
    output wire        readout_ready,
    input  wire [31:0] readout_data,
    input  wire        readout_last,
    input  wire        readout_cancel,

    input  wire        clk_eth_tx,
    input  wire        rst_eth_tx,
    output wire [3:0]  txd_rise,
    output wire [3:0]  txd_fall,
    output wire        tx_ctl_rise,
    output wire        tx_ctl_fall,

    // ARP and echo answers
    output wire        answer_busy,
    input  wire        answer_available,
    input  wire [10:0] answer_base,
    output wire [10:0] answer_address,
    input  wire [7:0]  answer_data,
    output wire        answer_release,
    output wire [11:0] answer_length
);

    // 16 slots of 512 records, the size of the slot memory
    localparam SLOT_BITS    = 4;
    localparam WORD_BITS    = 9;
    localparam ADDRESS_BITS = SLOT_BITS + WORD_BITS;
    localparam DESC_BITS    = SLOT_BITS + WORD_BITS + 43;
    localparam CONFIG_BITS  = 234;

    wire                     proc_hold;
    wire                     proc_flush;
    wire                     write_enable;
    wire [ADDRESS_BITS-1:0]  write_address;
    wire [15:0]              write_data;
    wire                     commit_valid;
    wire [DESC_BITS-1:0]     commit_descriptor;
    wire [(1<<SLOT_BITS)-1:0] slot_returned;

    wire                     eth_reset;
    wire                     eth_hold;
    wire                     queue_valid;
    wire [DESC_BITS-1:0]     queue_descriptor;
    wire                     queue_pop;
    wire [ADDRESS_BITS-1:0]  read_address;
    wire [15:0]              read_data;
    wire                     slot_done;
    wire [SLOT_BITS-1:0]     slot_done_index;
    wire                     config_allowed;
    wire                     config_valid;
    wire [CONFIG_BITS-1:0]   config_eth;
    wire                     reply_pending;
    wire                     reply_done;
    wire [11:0]              reply_read_address;
    wire [15:0]              reply_read_data;

    wire                     readout_pending;
    wire                     readout_done;
    wire [WORD_BITS-1:0]     readout_read_address;
    wire [15:0]              readout_read_data;

    wire [CONFIG_BITS-1:0] config_proc = {readout_port, register_port, layout_records, beam_dest_port,
                                          beam_source_port, host_ip, source_ip, host_mac, source_mac};

    packet_builder #(
        .SLOT_BITS (SLOT_BITS),
        .WORD_BITS (WORD_BITS)
    ) u_builder (
        .clk               (clk_proc),
        .rst               (rst_proc),
        .beam_valid        (beam_valid),
        .beam_type         (beam_type),
        .beam_data         (beam_data),
        .beam_last         (beam_last),
        .beam_desc         (beam_desc),
        .layout_samples    (layout_samples),
        .layout_types      (layout_types),
        .outage_valid      (outage_valid),
        .outage_ping       (outage_ping),
        .outage_range      (outage_range),
        .outage_send       (outage_send),
        .buffer_hold       (proc_hold),
        .buffer_flush      (proc_flush),
        .slot_returned     (slot_returned),
        .write_enable      (write_enable),
        .write_address     (write_address),
        .write_data        (write_data),
        .commit_valid      (commit_valid),
        .commit_descriptor (commit_descriptor),
        .packets_sent      (packets_sent),
        .packets_dropped   (packets_dropped)
    );

    output_buffer #(
        .SLOT_BITS   (SLOT_BITS),
        .WORD_BITS   (WORD_BITS),
        .CONFIG_BITS (CONFIG_BITS)
    ) u_buffer (
        .clk_proc            (clk_proc),
        .rst_proc            (rst_proc),
        .proc_hold           (proc_hold),
        .proc_flush          (proc_flush),
        .write_enable        (write_enable),
        .write_address       (write_address),
        .write_data          (write_data),
        .commit_valid        (commit_valid),
        .commit_descriptor   (commit_descriptor),
        .slot_returned       (slot_returned),
        .config_proc         (config_proc),
        .reply_write_enable  (reply_write_enable),
        .reply_write_address (reply_write_address),
        .reply_write_data    (reply_write_data),
        .reply_send          (reply_send),
        .reply_ready         (reply_ready),
        .readout_valid       (readout_valid),
        .readout_ready       (readout_ready),
        .readout_data        (readout_data),
        .readout_last        (readout_last),
        .readout_cancel      (readout_cancel),
        .clk_eth_tx          (clk_eth_tx),
        .rst_eth_tx          (rst_eth_tx),
        .eth_reset           (eth_reset),
        .eth_hold            (eth_hold),
        .queue_valid         (queue_valid),
        .queue_descriptor    (queue_descriptor),
        .queue_pop           (queue_pop),
        .read_address        (read_address),
        .read_data           (read_data),
        .slot_done           (slot_done),
        .slot_done_index     (slot_done_index),
        .config_allowed      (config_allowed),
        .config_valid        (config_valid),
        .config_eth          (config_eth),
        .reply_pending       (reply_pending),
        .reply_done          (reply_done),
        .reply_read_address  (reply_read_address),
        .reply_read_data     (reply_read_data),
        .readout_pending     (readout_pending),
        .readout_done        (readout_done),
        .readout_read_address (readout_read_address),
        .readout_read_data   (readout_read_data)
    );

    eth_transmit #(
        .SLOT_BITS (SLOT_BITS),
        .WORD_BITS (WORD_BITS)
    ) u_transmit (
        .clk                 (clk_eth_tx),
        .rst                 (eth_reset),
        .hold                (eth_hold),
        .queue_valid         (queue_valid),
        .queue_descriptor    (queue_descriptor),
        .queue_pop           (queue_pop),
        .read_address        (read_address),
        .read_data           (read_data),
        .slot_done           (slot_done),
        .slot_done_index     (slot_done_index),
        .config_allowed      (config_allowed),
        .config_valid        (config_valid),
        .config_eth          (config_eth),
        .reply_pending       (reply_pending),
        .reply_done          (reply_done),
        .reply_read_address  (reply_read_address),
        .reply_read_data     (reply_read_data),
        .reply_slot          (reply_slot),
        .reply_mac           (reply_mac),
        .reply_ip            (reply_ip),
        .reply_port          (reply_port),
        .reply_session       (reply_session),
        .reply_sequence      (reply_sequence),
        .reply_count         (reply_count),
        .readout_pending     (readout_pending),
        .readout_done        (readout_done),
        .readout_read_address (readout_read_address),
        .readout_read_data   (readout_read_data),
        .answer_busy         (answer_busy),
        .answer_available    (answer_available),
        .answer_base         (answer_base),
        .answer_address      (answer_address),
        .answer_data         (answer_data),
        .answer_release      (answer_release),
        .answer_length       (answer_length),
        .txd_rise            (txd_rise),
        .txd_fall            (txd_fall),
        .tx_ctl_rise         (tx_ctl_rise),
        .tx_ctl_fall         (tx_ctl_fall)
    );

endmodule
