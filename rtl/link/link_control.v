// =============================================================================
// link_control.v : link delay registers and RGMII receive delay
// =============================================================================

module link_control (
    input  wire         clk,
    input  wire         rst,

    // register window 0x0010-0x0017
    input  wire         write,
    input  wire [2:0]   address,
    input  wire [6:0]   wdata,
    output reg  [31:0]  rdata,

    // settings for clk_link, state from it
    output wire [42:0]  settings,
    input  wire         state_valid,
    input  wire [130:0] state,

    // RGMII receive delay cells
    output reg          rx_delay_move,
    output reg          rx_delay_direction
);

    localparam [6:0] RX_DELAY_DEFAULT = 7'd68;

    // -------------------------------------------------------------------------
    // Registers
    // -------------------------------------------------------------------------

    reg [34:0] lane_delay;
    reg [5:0]  link_phase;
    reg [6:0]  rx_delay;
    reg        override;
    reg        retrain_toggle;

    assign settings = {override, retrain_toggle, link_phase, lane_delay};

    always @(posedge clk) begin
        if (write) begin
            case (address)
                3'd0: lane_delay[6:0]   <= wdata[6:0];
                3'd1: lane_delay[13:7]  <= wdata[6:0];
                3'd2: lane_delay[20:14] <= wdata[6:0];
                3'd3: lane_delay[27:21] <= wdata[6:0];
                3'd4: lane_delay[34:28] <= wdata[6:0];
                3'd5: link_phase        <= wdata[5:0];
                3'd6: rx_delay          <= wdata[6:0];
                default: begin
                    override <= wdata[0];
                    if (wdata[1])
                        retrain_toggle <= !retrain_toggle;
                end
            endcase
        end

        if (rst) begin
            lane_delay     <= 35'd0;
            link_phase     <= 6'd0;
            rx_delay       <= RX_DELAY_DEFAULT;
            override       <= 1'b0;
            retrain_toggle <= 1'b0;
        end
    end

    // -------------------------------------------------------------------------
    // Link state
    // -------------------------------------------------------------------------

    reg [34:0] taps;
    reg [5:0]  phase;
    reg [79:0] eye_map;
    reg        trained;
    reg        training;
    reg [7:0]  trainings;

    always @(posedge clk) begin
        if (state_valid)
            {training, trainings, trained, eye_map, phase, taps} <= state;

        if (rst) begin
            taps      <= 35'd0;
            phase     <= 6'd0;
            eye_map   <= 80'd0;
            trained   <= 1'b0;
            training  <= 1'b0;
            trainings <= 8'd0;
        end
    end

    // -------------------------------------------------------------------------
    // RGMII receive delay
    // -------------------------------------------------------------------------

    // The cells take DEL_VALUE at configuration, and the count mirrors them,
    // so it has no reset. A step moves every receive cell by one tap. The
    // steps are held while rst is asserted, because a step counted in its
    // first cycle would have its move pulse cleared by the reset.
    reg [6:0] rx_taps;
    reg [1:0] slot;
    reg       rx_pending;

    initial rx_taps = RX_DELAY_DEFAULT;

    always @(posedge clk) begin
        slot <= slot + 2'd1;

        if (!rst) case (slot)
            2'd0: begin
                rx_pending         <= rx_taps != rx_delay;
                rx_delay_direction <= rx_delay < rx_taps;
            end
            2'd1: begin
                rx_delay_move <= rx_pending;
                if (rx_pending)
                    rx_taps <= rx_delay_direction ? rx_taps - 7'd1 : rx_taps + 7'd1;
            end
            2'd3:
                rx_delay_move <= 1'b0;
            default: ;
        endcase

        if (rst) begin
            slot               <= 2'd0;
            rx_pending         <= 1'b0;
            rx_delay_move      <= 1'b0;
            rx_delay_direction <= 1'b0;
        end
    end

    // -------------------------------------------------------------------------
    // Read
    // -------------------------------------------------------------------------

    function [31:0] lane_word;
        input [15:0] map;
        input [6:0]  in_use;
        input [6:0]  written;
        begin
            lane_word = {map, 1'b0, in_use, 1'b0, written};
        end
    endfunction

    always @(*) begin
        case (address)
            3'd0:    rdata = lane_word(eye_map[15:0],  taps[6:0],   lane_delay[6:0]);
            3'd1:    rdata = lane_word(eye_map[31:16], taps[13:7],  lane_delay[13:7]);
            3'd2:    rdata = lane_word(eye_map[47:32], taps[20:14], lane_delay[20:14]);
            3'd3:    rdata = lane_word(eye_map[63:48], taps[27:21], lane_delay[27:21]);
            3'd4:    rdata = lane_word(eye_map[79:64], taps[34:28], lane_delay[34:28]);
            3'd5:    rdata = {18'd0, phase, 2'd0, link_phase};
            3'd6:    rdata = {17'd0, rx_taps, 1'b0, rx_delay};
            default: rdata = {16'd0, trainings, 5'd0, trained, training, override};
        endcase
    end

endmodule
