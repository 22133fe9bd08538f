// Transmit clocks and output registers
module tx_phy #(
    // Every lane shares one edge clock, so the bank of a lane selects
    // nothing here. The parameter stays for the instance in tx_link.
    // verilator lint_off UNUSEDPARAM
    parameter [17:0] BANK2_LANES = 18'h3FC00
    // verilator lint_on UNUSEDPARAM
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
    output wire [17:0] tx_data_p,
    output wire        tx_frame_p
);

    wire lock_sync;
    wire eclk;
    wire eclk90;
    wire gddr_rst;

    reg       eclk_stop;
    reg       divider_rst;
    reg       started;
    reg [4:0] start_count;

    bit_sync #(.WIDTH(1)) lock_crossing (
        .clk(core_clk), .rst(core_rst), .d(pll_lock), .q(lock_sync)
    );

    // Start the edge clocks and the divider together. The divider is
    // released while the edge clocks are stopped, so that its first edge
    // follows the first edge clock edge.
    always @(posedge core_clk or posedge core_rst) begin
        if (core_rst) begin
            eclk_stop   <= 1'b1;
            divider_rst <= 1'b1;
            started     <= 1'b0;
            start_count <= 5'd0;
        end else if (!lock_sync) begin
            eclk_stop   <= 1'b1;
            divider_rst <= 1'b1;
            started     <= 1'b0;
            start_count <= 5'd0;
        end else if (!started) begin
            start_count <= start_count + 5'd1;
            if (start_count == 5'd8)
                divider_rst <= 1'b0;
            if (start_count == 5'd16)
                eclk_stop <= 1'b0;
            if (start_count == 5'd31)
                started <= 1'b1;
        end
    end

    assign clocks_ready = started;

    // Run the divider and the data registers of banks 2 and 3 from one
    // ECLKSYNCB, so that they share every edge and every restart
    ECLKSYNCB edge_sync    (.ECLKI(tx_eclk_pll),   .STOP(eclk_stop), .ECLKO(eclk));
    ECLKSYNCB edge_sync90  (.ECLKI(tx_eclk90_pll), .STOP(eclk_stop), .ECLKO(eclk90));

    CLKDIVF #(.DIV("2.0")) divider (
        .CLKI(eclk), .RST(divider_rst), .ALIGNWD(1'b0), .CDIVX(tx_clk)
    );

    // Hold the output registers until tx_clk has run a few edges
    reset_sync #(.STAGES(3)) gddr_reset (
        .clk(tx_clk), .rst_in(!started), .rst_out(gddr_rst)
    );

    // Data lanes
    genvar l;
    generate
        for (l = 0; l < 18; l = l + 1) begin : lane
            ODDRX2F data_out (
                .SCLK(tx_clk), .ECLK(eclk), .RST(gddr_rst),
                .D0(lane_bits[4*l]), .D1(lane_bits[4*l+1]),
                .D2(lane_bits[4*l+2]), .D3(lane_bits[4*l+3]),
                .Q(tx_data_p[l])
            );
        end
    endgenerate

    ODDRX2F frame_out (
        .SCLK(tx_clk), .ECLK(eclk), .RST(gddr_rst),
        .D0(frame_bits[0]), .D1(frame_bits[1]), .D2(frame_bits[2]), .D3(frame_bits[3]),
        .Q(tx_frame_p)
    );

    // Forward the clock from the 90 degree edge clock. Its data is
    // constant, so the SCLK to ECLK transfer has no phase to meet, and each
    // edge lands in the middle of a data UI. Keep the instance name after
    // those of the data registers. nextpnr-ecp5 gives out the edge clocks of
    // a bank in name order, and the shared clock must take ECLK0 in both
    // banks, because bank 2 reaches bank 3's ECLKSYNCB only on that index.
    ODDRX2F output_clock (
        .SCLK(tx_clk), .ECLK(eclk90), .RST(gddr_rst),
        .D0(1'b1), .D1(1'b0), .D2(1'b1), .D3(1'b0),
        .Q(tx_clk_p)
    );

endmodule
