// Per-queue counters
module queue_counters (
    input  wire        clk,
    input  wire        rst,

    /* verilator lint_off UNUSEDSIGNAL */
    // The coalescer drives bits 0 and 3, the scheduler bits 1 and 2
    input  wire [3:0]  core_qcnt_valid,
    input  wire [10:0] core_qcnt_queue,
    input  wire [3:0]  sched_qcnt_valid,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [10:0] sched_qcnt_queue,

    input  wire        creg_req,
    input  wire        creg_we,
    input  wire [23:0] creg_addr,
    output reg         creg_ack,
    output reg  [31:0] creg_rdata
);

    wire        mine = creg_addr[23:15] == 9'h040 && creg_addr[1:0] == 2'b00;
    wire [10:0] queue = creg_addr[14:4];
    wire [3:0]  read_ack;
    wire [31:0] read_data [0:3];
    reg         write_ack;

    // Route each counter to its source
    wire [3:0]  inc_valid = {core_qcnt_valid[3], sched_qcnt_valid[2], sched_qcnt_valid[1], core_qcnt_valid[0]};
    wire [10:0] inc_queue [0:3];

    assign inc_queue[0] = core_qcnt_queue;
    assign inc_queue[1] = sched_qcnt_queue;
    assign inc_queue[2] = sched_qcnt_queue;
    assign inc_queue[3] = core_qcnt_queue;

    // Register each read before the banks. Their RAMs are placed in the outer
    // EBR row, far from the bus bridge beside the QSPI pins, and the request
    // reaches the RAM address through the bank's port arbitration.
    reg         read_req;
    reg  [1:0]  read_bank;
    reg  [10:0] read_queue;
    always @(posedge clk or posedge rst) begin
        if (rst)
            read_req <= 1'b0;
        else
            read_req <= creg_req && !creg_we && mine;
    end

    always @(posedge clk) begin
        read_bank  <= creg_addr[3:2];
        read_queue <= queue;
    end

    genvar t;
    generate
        for (t = 0; t < 4; t = t + 1) begin : bank
            queue_counter_bank counters (
                .clk(clk), .rst(rst),
                .inc_valid(inc_valid[t]), .inc_queue(inc_queue[t]),
                .read_req(read_req && read_bank == t),
                .read_queue(read_queue),
                .read_ack(read_ack[t]), .read_data(read_data[t])
            );
        end
    endgenerate

    // Acknowledge reads when the data arrives, writes at once
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            write_ack  <= 1'b0;
            creg_ack   <= 1'b0;
            creg_rdata <= 32'd0;
        end else begin
            write_ack  <= creg_req && creg_we && mine;
            creg_ack   <= |read_ack || write_ack;
            creg_rdata <= read_data[0] | read_data[1] | read_data[2] | read_data[3];
        end
    end

endmodule
