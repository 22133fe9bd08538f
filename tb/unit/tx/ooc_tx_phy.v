// Transmit output stand-in for out-of-context timing
// verilator lint_off DECLFILENAME
// The stand-in keeps the name of the module that it replaces
module tx_phy #(
    parameter [17:0] BANK2_LANES = 18'h3FC00
) (
    input  wire        tx_eclk_pll,
    input  wire        tx_eclk90_pll,
    input  wire        pll_lock,
    input  wire        core_clk,
    input  wire        core_rst,
    output wire        clocks_ready,

    output wire        tx_clk,
    input  wire [71:0] lane_bits,
    input  wire [3:0]  frame_bits,

    output wire        tx_clk_p,
    output reg  [17:0] tx_data_p,
    output reg         tx_frame_p
);

    // The word clock enters on the edge clock pin, and each lane keeps one
    // register so that the gearbox is not trimmed away.
    assign tx_clk       = tx_eclk_pll;
    assign tx_clk_p     = tx_eclk90_pll;
    assign clocks_ready = pll_lock;

    // verilator lint_off UNUSEDSIGNAL
    wire start_unused = core_clk ^ core_rst;
    // verilator lint_on UNUSEDSIGNAL

    integer l;

    always @(posedge tx_clk) begin
        for (l = 0; l < 18; l = l + 1)
            tx_data_p[l] <= ^lane_bits[4*l +: 4] ^ BANK2_LANES[l];
        tx_frame_p <= ^frame_bits;
    end

endmodule
