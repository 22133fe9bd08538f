// Queue configuration registers

module queue_config (
    input  wire         clk,
    input  wire         rst,

    input  wire         creg_req,
    input  wire         creg_we,
    input  wire [23:0]  creg_addr,
    input  wire [31:0]  creg_wdata,
    output reg          creg_ack,
    output reg  [31:0]  creg_rdata,

    input  wire [10:0]  qcfg_rd_queue,
    output wire [51:12] qcfg_ring_base,
    output wire [51:3]  qcfg_wb_addr,
    output wire         qcfg_int_enable,
    output wire [7:0]   qcfg_vector,
    output wire [15:0]  qcfg_moderation,

    input  wire [10:0]  check_queue,
    output wire [23:0]  check_control,
    output wire [7:0]   live_tag,
    output wire         control_write,
    output wire [10:0]  control_write_queue,
    output wire [23:0]  control_write_data,

    output reg          op_valid,
    output reg  [1:0]   op_kind,
    output reg  [10:0]  op_queue,
    output reg          op_purge,
    input  wire         op_ready,

    input  wire         status_valid,
    input  wire [31:0]  status_data,

    input  wire         done_valid,
    input  wire         done_teardown,
    input  wire [10:0]  done_queue,

    input  wire [10:0]  store_used,

    output reg          evt_valid,
    output reg  [10:0]  evt_queue,
    output reg  [31:0]  evt_detail
);

    localparam OP_STATUS = 2'd0;
    localparam OP_INIT = 2'd1;
    localparam OP_FLUSH = 2'd2;
    localparam OP_TEARDOWN = 2'd3;

    localparam IDLE = 4'd0;
    localparam READ = 4'd1;
    localparam DECIDE = 4'd2;
    localparam ISSUE = 4'd3;
    localparam STATUS = 4'd4;
    localparam DONE_READ = 4'd5;
    localparam DONE_WRITE = 4'd6;
    localparam WAIT_OP = 4'd7;
    localparam HOLD = 4'd8;
    localparam DONE_HOLD = 4'd9;
    localparam SWEEP_READ = 4'd10;
    localparam SWEEP_HOLD = 4'd11;
    localparam SWEEP_DECIDE = 4'd12;

    reg [3:0]  state;
    reg        pending;
    reg        pending_write;
    reg [23:0] pending_addr;
    reg [31:0] pending_wdata;
    reg        req_write;
    reg [23:0] req_addr;
    reg [31:0] req_wdata;

    // A queue is live while its control word holds the tag of the current
    // reset epoch, so a core reset retires every queue without clearing the
    // RAM. The epoch is kept through resets and steps once on the first
    // clock edge of each one, however long the reset lasts, skipping the
    // value whose tag is zero, the content of the RAM after configuration.
    reg [7:0] epoch;
    reg       in_reset;
    reg       in_reset_before;
    assign live_tag = epoch ^ 8'h5A;

    initial epoch = 8'd0;
    initial in_reset_before = 1'b0;

    // The tag repeats after 255 resets, so a background sweep sets the tag
    // of every word that is not live to zero in the idle cycles of port A.
    // Its position is kept through resets, so that a reset never restarts
    // it, and a stale word is cleared within one sweep of 2,048 words.
    reg [10:0] sweep_queue;
    reg        sweep_step;

    initial sweep_queue = 11'd0;

    always @(posedge clk or posedge rst) begin
        if (rst)
            in_reset <= 1'b1;
        else
            in_reset <= 1'b0;
    end

    always @(posedge clk) begin
        in_reset_before <= in_reset;
        if (in_reset && !in_reset_before)
            epoch <= (epoch == 8'h59) ? 8'h5B : epoch + 8'd1;
    end

    // Control RAM: [0] enable, [4:1] log2 size, [5] teardown, [6] flush,
    // [7] interrupt enable, [15:8] vector, [23:16] live tag
    reg         ctl_write;
    reg [10:0]  ctl_addr;
    reg [23:0]  ctl_wdata;
    wire [23:0] ctl_rdata;

    core_ram_rw #(.WIDTH(24), .ADDR_BITS(11), .OUTPUT_REG(1), .CLEAR(1)) control_ram (
        .clk(clk), .a_write(ctl_write), .a_addr(ctl_addr), .a_write_data(ctl_wdata),
        .a_read_data(ctl_rdata), .b_write(1'b0), .b_addr(check_queue), .b_write_data(24'd0),
        .b_read_data(check_control)
    );

    assign control_write = ctl_write;
    assign control_write_queue = ctl_addr;
    assign control_write_data = ctl_wdata;

    // Address RAM: [39:0] ring base, [88:40] writeback address,
    // [89] interrupt enable, [97:90] vector, [113:98] moderation, [129:114] timeout
    reg          adr_write;
    wire [129:0] adr_rdata;
    reg  [129:0] adr_wdata;
    wire [129:0] adr_port;

    // Split the RAM into groups of three blocks, each with a register of the
    // scheduler's read queue beside it. The pick then drives only these
    // registers, and qcfg_* follow qcfg_rd_queue by three cycles.
    localparam GROUP_BITS = 27;
    localparam GROUPS = 5;

    genvar group;
    generate
        for (group = 0; group < GROUPS; group = group + 1) begin : address_group
            localparam LOW = GROUP_BITS * group;
            localparam WIDTH = (130 - LOW < GROUP_BITS) ? 130 - LOW : GROUP_BITS;

            reg [10:0] read_queue;

            (* keep *)
            always @(posedge clk)
                read_queue <= qcfg_rd_queue;

            core_ram_rw #(.WIDTH(WIDTH), .ADDR_BITS(11), .OUTPUT_REG(1)) address_ram (
                .clk(clk), .a_write(adr_write), .a_addr(ctl_addr),
                .a_write_data(adr_wdata[LOW +: WIDTH]), .a_read_data(adr_rdata[LOW +: WIDTH]),
                .b_write(1'b0), .b_addr(read_queue), .b_write_data({WIDTH{1'b0}}),
                .b_read_data(adr_port[LOW +: WIDTH])
            );
        end
    endgenerate

    assign qcfg_ring_base = adr_port[39:0];
    assign qcfg_wb_addr = adr_port[88:40];
    assign qcfg_int_enable = adr_port[89];
    assign qcfg_vector = adr_port[97:90];
    assign qcfg_moderation = adr_port[113:98];

    // Queue completion reports from the pipeline
    wire        done_empty;
    wire [11:0] done_head;
    wire [3:0]  done_count;
    wire        done_pop;

    core_fifo #(.WIDTH(12), .DEPTH_LOG2(3)) done_fifo (
        .clk(clk), .rst(rst), .push(done_valid), .push_data({done_teardown, done_queue}),
        .pop(done_pop), .head(done_head), .empty(done_empty), .count(done_count)
    );

    assign done_pop = (state == DONE_WRITE);

    // Track the highest store use
    reg [10:0] store_peak;
    reg        peak_reset;

    always @(posedge clk or posedge rst) begin
        if (rst)
            store_peak <= 11'd0;
        else if (peak_reset)
            store_peak <= store_used;
        else if (store_used > store_peak)
            store_peak <= store_used;
    end

    wire        in_queue_space = (req_addr[23:16] == 8'h10);
    wire [2:0]  offset = req_addr[4:2];
    wire [10:0] queue = req_addr[15:5];
    // Register the RAM outputs before the decisions, since the RAM output is slow
    reg [23:0]  ctl_q;
    reg [129:0] adr_q;
    always @(posedge clk) begin
        ctl_q <= ctl_rdata;
        adr_q <= adr_rdata;
    end

    wire        was_live = (ctl_q[23:16] == live_tag);
    wire        was_enabled = was_live & ctl_q[0];
    wire        sweep_stale = ctl_q[23:16] != live_tag && ctl_q[23:16] != 8'd0;

    // Register decisions
    reg [23:0]  next_control;
    reg [129:0] next_address;
    reg         need_op;
    reg [1:0]   need_kind;
    reg         log_locked;
    reg [31:0]  read_value;

    always @(*) begin
        next_control = ctl_q;
        next_address = adr_q;
        need_op = 1'b0;
        need_kind = OP_STATUS;
        log_locked = 1'b0;
        read_value = 32'd0;
        case (offset)
            3'd0: begin
                read_value = {ctl_q[15:8], 7'd0, ctl_q[7], 6'd0, ctl_q[6],
                              ctl_q[5], 3'd0, ctl_q[4:1], was_enabled};
                next_control[0] = req_wdata[0];
                next_control[7] = req_wdata[16];
                next_control[15:8] = req_wdata[31:24];
                next_address[89] = req_wdata[16];
                next_address[97:90] = req_wdata[31:24];
                if (was_enabled) begin
                    if (req_wdata[4:1] != ctl_q[4:1])
                        log_locked = 1'b1;
                end else begin
                    next_control[4:1] = req_wdata[4:1];
                end
                if (req_wdata[0] & ~was_enabled) begin
                    need_op = 1'b1;
                    need_kind = OP_INIT;
                    next_control[6:5] = 2'b00;
                    next_control[23:16] = live_tag;
                end else if (req_wdata[8] & was_live) begin
                    need_op = 1'b1;
                    need_kind = OP_TEARDOWN;
                    next_control[5] = 1'b1;
                end else if (req_wdata[9] & was_enabled) begin
                    need_op = 1'b1;
                    need_kind = OP_FLUSH;
                    next_control[6] = 1'b1;
                end
                if (req_wdata[8] & ~was_live)
                    next_control[0] = 1'b0;
            end
            3'd1: begin
                read_value = {adr_q[19:0], 12'd0};
                if (was_enabled) log_locked = 1'b1;
                else next_address[19:0] = req_wdata[31:12];
            end
            3'd2: begin
                read_value = {12'd0, adr_q[39:20]};
                if (was_enabled) log_locked = 1'b1;
                else next_address[39:20] = req_wdata[19:0];
            end
            3'd3: begin
                read_value = {adr_q[68:40], 3'd0};
                if (was_enabled) log_locked = 1'b1;
                else next_address[68:40] = req_wdata[31:3];
            end
            3'd4: begin
                read_value = {12'd0, adr_q[88:69]};
                if (was_enabled) log_locked = 1'b1;
                else next_address[88:69] = req_wdata[19:0];
            end
            3'd5: begin
                read_value = {16'd0, adr_q[129:114]};
                next_address[129:114] = req_wdata[15:0];
            end
            3'd6: begin
                need_op = was_live;
                need_kind = OP_STATUS;
            end
            // Q_MODERATION is reserved, since moderation is set per vector
            default: ;
        endcase
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            state <= IDLE;
            pending <= 1'b0;
            creg_ack <= 1'b0;
            creg_rdata <= 32'd0;
            ctl_write <= 1'b0;
            adr_write <= 1'b0;
            op_valid <= 1'b0;
            op_kind <= OP_STATUS;
            op_queue <= 11'd0;
            op_purge <= 1'b0;
            peak_reset <= 1'b0;
            evt_valid <= 1'b0;
            sweep_step <= 1'b0;
        end else begin
            sweep_step <= state == SWEEP_DECIDE;
            creg_ack <= 1'b0;
            creg_rdata <= 32'd0;
            ctl_write <= 1'b0;
            adr_write <= 1'b0;
            peak_reset <= 1'b0;
            evt_valid <= 1'b0;

            // Hold a request that arrives while busy
            if (creg_req)
                pending <= 1'b1;

            if (op_valid && op_ready && state != ISSUE)
                op_valid <= 1'b0;

            case (state)
                IDLE: begin
                    if (pending) begin
                        pending <= creg_req;
                        if (pending_addr == 24'h000014) begin
                            creg_ack <= 1'b1;
                            creg_rdata <= {5'd0, store_peak, 5'd0, store_used};
                            peak_reset <= ~pending_write;
                        end else if (pending_addr[23:16] == 8'h10) begin
                            state <= READ;
                        end
                    end else if (!done_empty) begin
                        state <= DONE_READ;
                    end else begin
                        state <= SWEEP_READ;
                    end
                end

                // Clear the tag of one stale word
                SWEEP_READ: state <= SWEEP_HOLD;
                SWEEP_HOLD: state <= SWEEP_DECIDE;
                SWEEP_DECIDE: begin
                    ctl_write <= sweep_stale;
                    state <= IDLE;
                end

                // Wait for the RAM read and its register
                READ: state <= HOLD;
                HOLD: state <= DECIDE;

                // Wait while an earlier operation is still held
                WAIT_OP: begin
                    if (!op_valid)
                        state <= DECIDE;
                end

                DECIDE: begin
                    if (op_valid && !op_ready) begin
                        state <= WAIT_OP;
                    end else if (!in_queue_space) begin
                        state <= IDLE;
                    end else if (req_write) begin
                        ctl_write <= offset == 3'd0;
                        adr_write <= (offset == 3'd0) | (~log_locked & (offset != 3'd6));
                        evt_valid <= log_locked;
                        if (need_op && offset == 3'd0) begin
                            op_valid <= 1'b1;
                            op_kind <= need_kind;
                            op_queue <= queue;
                            op_purge <= was_live;
                        end
                        creg_ack <= 1'b1;
                        state <= IDLE;
                    end else if (need_op && offset == 3'd6) begin
                        op_valid <= 1'b1;
                        op_kind <= OP_STATUS;
                        op_queue <= queue;
                        op_purge <= 1'b0;
                        state <= ISSUE;
                    end else begin
                        creg_ack <= 1'b1;
                        creg_rdata <= read_value;
                        state <= IDLE;
                    end
                end

                // Hold a status read until the pipeline takes it
                ISSUE: begin
                    if (op_ready) begin
                        op_valid <= 1'b0;
                        state <= STATUS;
                    end
                end

                STATUS: begin
                    if (status_valid) begin
                        creg_ack <= 1'b1;
                        creg_rdata <= status_data;
                        state <= IDLE;
                    end
                end

                DONE_READ: state <= DONE_HOLD;
                DONE_HOLD: state <= DONE_WRITE;

                // Clear the pending bits, and the enable after a teardown
                DONE_WRITE: begin
                    ctl_write <= 1'b1;
                    state <= IDLE;
                end

                default: state <= IDLE;
            endcase
        end
    end

    // Load the request and write payloads, which need no reset
    wire decide_write = state == DECIDE && !(op_valid && !op_ready) && in_queue_space && req_write;

    always @(posedge clk) begin
        if (creg_req) begin
            pending_write <= creg_we;
            pending_addr <= creg_addr;
            pending_wdata <= creg_wdata;
        end

        if (state == IDLE && pending) begin
            req_write <= pending_write;
            req_addr <= pending_addr;
            req_wdata <= pending_wdata;
            ctl_addr <= pending_addr[15:5];
        end else if (state == IDLE && !done_empty) begin
            ctl_addr <= done_head[10:0];
        end else if (state == IDLE) begin
            ctl_addr <= sweep_queue + {10'd0, sweep_step};
        end

        // Step on the cycle of the write, which a reset may still cancel
        if (sweep_step)
            sweep_queue <= sweep_queue + 11'd1;

        if (decide_write) begin
            ctl_wdata <= next_control;
            adr_wdata <= next_address;
            evt_queue <= queue;
            evt_detail <= {27'd0, offset, 2'd0};
        end else if (state == DONE_WRITE) begin
            ctl_wdata <= done_head[11] ? {8'd0, ctl_q[15:7], 2'b00, ctl_q[4:1], 1'b0}
                                       : {ctl_q[23:7], 1'b0, ctl_q[5:0]};
        end else if (state == SWEEP_DECIDE) begin
            ctl_wdata <= {8'd0, ctl_q[15:0]};
        end
    end

    /* verilator lint_off UNUSEDSIGNAL */
    wire unused = &{1'b0, done_count, req_addr[1:0], adr_port[129:114]};
    /* verilator lint_on UNUSEDSIGNAL */

endmodule
