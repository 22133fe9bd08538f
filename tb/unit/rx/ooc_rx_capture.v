// Receive pin stand-in for out-of-context timing
// verilator lint_off DECLFILENAME
// The stand-in keeps the name of the module that it replaces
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
    output reg  [16:0] delay_limit,
    output reg  [67:0] lane_words,

    input  wire        ctrl_clk,
    output reg         rx_stat_clk
);

    // The word clock enters on the forwarded clock pin, and each lane shifts
    // its pin through four registers in place of the gearbox. The delay
    // controls end in the limit flags so that they are not trimmed away.
    assign rx_clk = rx_clk_p;

    wire [16:0] lane_pins = {rx_frame_p, rx_data_p};

    // verilator lint_off UNUSEDSIGNAL
    wire clock_controls_unused = eclk_stop ^ divider_reset;
    // verilator lint_on UNUSEDSIGNAL

    integer l;

    always @(posedge rx_clk) begin
        for (l = 0; l < 17; l = l + 1) begin
            lane_words[4*l +: 4] <= {lane_words[4*l +: 3], lane_pins[l]};
            delay_limit[l]       <= delay_move[l] ^ delay_direction[l] ^ delay_loadn;
        end
    end

    always @(posedge ctrl_clk)
        rx_stat_clk <= ~rx_stat_clk;

endmodule
