// QSPI register target
module qspi_target (
    input  wire        clk,
    input  wire        rst,

    input  wire        qspi_sck,
    input  wire        qspi_cs_n,
    input  wire [3:0]  qspi_io_in,
    output wire [3:0]  qspi_io_out,
    output reg         qspi_io_oe,

    output reg         bus_req,
    output reg         bus_we,
    output reg  [23:0] bus_addr,
    output reg  [31:0] bus_wdata,
    input  wire        bus_ack,
    input  wire [31:0] bus_rdata,
    output wire        bus_quiet
);

    localparam [7:0] CMD_WRITE = 8'h02;
    localparam [7:0] CMD_READ  = 8'h0B;

    wire       sck;
    wire       cs_n;
    wire [3:0] io;
    reg        sck_last;
    reg  [4:0] nibble;
    reg  [27:0] shift;
    reg  [7:0] command;
    reg  [31:0] read_data;
    reg  [31:0] out_shift;

    // Synchronize the pins, clock and data alike so that they keep their skew
    bit_sync #(.WIDTH(6), .RESET_VALUE(6'b010000)) pin_sync (
        .clk(clk), .rst(rst),
        .d({qspi_sck, qspi_cs_n, qspi_io_in}),
        .q({sck, cs_n, io})
    );

    wire rise = sck && !sck_last;
    wire [31:0] shifted = {shift, io};

    // Sample on rising edges and launch each output nibble on the detected
    // rising edge. The synchronizer delays every edge by 40 to 60 ns, so a
    // launch on the falling edge would miss the next rising edge at 12.5 MHz.
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            sck_last   <= 1'b0;
            nibble     <= 5'd0;
            shift      <= 28'd0;
            command    <= 8'd0;
            out_shift  <= 32'd0;
            qspi_io_oe <= 1'b0;
        end else begin
            sck_last <= sck;
            if (cs_n) begin
                nibble     <= 5'd0;
                qspi_io_oe <= 1'b0;
            end else if (rise) begin
                shift <= shifted[27:0];
                if (nibble != 5'd31)
                    nibble <= nibble + 5'd1;
                if (nibble == 5'd1)
                    command <= shifted[7:0];
                if (command == CMD_READ && nibble == 5'd15) begin
                    out_shift  <= read_data;
                    qspi_io_oe <= 1'b1;
                end else if (nibble >= 5'd16) begin
                    out_shift <= {out_shift[27:0], 4'd0};
                    if (nibble == 5'd23)
                        qspi_io_oe <= 1'b0;
                end
            end
        end
    end

    assign qspi_io_out = out_shift[31:28];

    // Flag the bus quiet while this transaction has made its request or is
    // at least eight rising edges from it. Until its command is in, a
    // transaction is taken as a read.
    wire command_known = nibble >= 5'd2;
    wire read_near     = command == CMD_READ && nibble <= 5'd7;
    wire write_near    = command == CMD_WRITE && nibble >= 5'd9 && nibble <= 5'd15;

    assign bus_quiet = nibble == 5'd0 || (command_known && !read_near && !write_near);

    // Issue the bus access
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            bus_req   <= 1'b0;
            bus_we    <= 1'b0;
            bus_addr  <= 24'd0;
            bus_wdata <= 32'd0;
            read_data <= 32'd0;
        end else begin
            if (bus_req && bus_ack) begin
                bus_req <= 1'b0;
                if (!bus_we)
                    read_data <= bus_rdata;
            end
            if (!cs_n && rise && !bus_req) begin
                if (command == CMD_READ && nibble == 5'd7) begin
                    bus_req   <= shifted[1:0] == 2'b00;
                    bus_we    <= 1'b0;
                    bus_addr  <= shifted[23:0];
                    read_data <= 32'd0;
                end else if (command == CMD_WRITE && nibble == 5'd7) begin
                    bus_addr <= shifted[23:0];
                end else if (command == CMD_WRITE && nibble == 5'd15 && bus_addr[1:0] == 2'b00) begin
                    bus_req   <= 1'b1;
                    bus_we    <= 1'b1;
                    bus_wdata <= shifted;
                end
            end
        end
    end

endmodule
