// Receive pins and gearboxes
module rx_capture (
    input  wire        rx_clk_p,
    input  wire [15:0] rx_data_p,
    input  wire        rx_frame_p,

    input  wire        eclk_stop,
    input  wire        divider_reset,
    output wire        rx_clk,

    input  wire        delay_loadn,
    input  wire [16:0] delay_move,
    input  wire [16:0] delay_direction,
    output wire [16:0] delay_limit,
    output wire [67:0] lane_words,

    input  wire        ctrl_clk,
    output wire        rx_stat_clk
);

    wire        rx_eclk;
    wire [16:0] lane_pins = {rx_frame_p, rx_data_p};

    // Derive the edge and word clocks
    ECLKSYNCB edge_sync (
        .ECLKI(rx_clk_p), .STOP(eclk_stop), .ECLKO(rx_eclk)
    );

    CLKDIVF #(.DIV("2.0")) word_divider (
        .CLKI(rx_eclk), .RST(divider_reset), .ALIGNWD(1'b0), .CDIVX(rx_clk)
    );

    // Build each lane's delay and gearbox
    genvar lane;
    generate
        for (lane = 0; lane < 17; lane = lane + 1) begin : lanes
            wire delayed;

            DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) delay_line (
                .A(lane_pins[lane]),
                .LOADN(delay_loadn),
                .MOVE(delay_move[lane]),
                .DIRECTION(delay_direction[lane]),
                .Z(delayed),
                .CFLAG(delay_limit[lane])
            );

            IDDRX2F gearbox (
                .D(delayed),
                .SCLK(rx_clk),
                .ECLK(rx_eclk),
                .RST(divider_reset),
                .ALIGNWD(1'b0),
                .Q0(lane_words[4*lane]),
                .Q1(lane_words[4*lane+1]),
                .Q2(lane_words[4*lane+2]),
                .Q3(lane_words[4*lane+3])
            );
        end
    endgenerate

    // Forward ctrl_clk inverted, so the status outputs change on its falling edge
    ODDRX1F status_clock (
        .SCLK(ctrl_clk), .RST(1'b0), .D0(1'b0), .D1(1'b1), .Q(rx_stat_clk)
    );

endmodule
