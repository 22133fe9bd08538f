// Interrupt vectors with moderation
module vector_unit (
    input  wire        clk,
    input  wire        rst,
    input  wire [16:0] now,
    input  wire [16:0] now_ahead,
    input  wire [7:0]  epoch,

    input  wire        wb_count_valid,
    output wire        wb_count_ready,
    input  wire        wb_count_message,
    input  wire [7:0]  wb_count_vector,
    input  wire [10:0] wb_count_queue,

    output wire        intr_valid,
    input  wire        intr_ready,
    output wire [7:0]  intr_vector,
    output wire [10:0] intr_queue,

    input  wire        reg_valid,
    input  wire        reg_write,
    input  wire [1:0]  reg_offset,
    input  wire [7:0]  reg_vector,
    input  wire [31:0] reg_wdata,
    output reg         reg_done,
    output reg  [31:0] reg_rdata,

    output reg  [31:0] messages_taken
);

    // Word fields
    localparam TAG     = 0;
    localparam ENABLE  = 8;
    localparam LIMIT   = 9;
    localparam TIME    = 17;
    localparam COUNT   = 33;
    localparam DUE     = 41;
    localparam WAITING = 58;
    localparam QUEUE   = 59;
    localparam WORD    = 70;

    localparam [2:0] OP_TAKEN = 3'd0;
    localparam [2:0] OP_REG   = 3'd1;
    localparam [2:0] OP_COUNT = 3'd2;
    localparam [2:0] OP_CHECK = 3'd3;

    // Queue the writebacks and messages handed to the link, in link order
    wire        count_empty;
    wire [19:0] count_head;
    wire [2:0]  count_held;
    wire        count_pop;

    core_fifo #(.WIDTH(20), .DEPTH_LOG2(2)) count_fifo (
        .clk(clk), .rst(rst), .push(wb_count_valid),
        .push_data({wb_count_message, wb_count_queue, wb_count_vector}), .pop(count_pop),
        .head(count_head), .empty(count_empty), .count(count_held)
    );

    assign wb_count_ready = !rst && count_held < 3'd3;

    // Hold a register access
    reg        reg_pending;
    reg        reg_pending_write;
    reg [1:0]  reg_pending_offset;
    reg [7:0]  reg_pending_vector;
    /* verilator lint_off UNUSEDSIGNAL */
    reg [31:0] reg_pending_wdata;
    /* verilator lint_on UNUSEDSIGNAL */
    reg [7:0]  check_vector;

    wire       message_taken = intr_valid && intr_ready;

    // Pick one operation per cycle. A message ends its wait only when its
    // frame is handed over, behind the writebacks that precede it on the
    // link, so none of those counts toward the next message.
    wire       pick_reg    = reg_pending;
    wire       pick_stream = !pick_reg && !count_empty;
    wire       pick_check  = !pick_reg && !pick_stream;

    assign count_pop = pick_stream && !rst;

    wire [2:0] pick_op     = pick_reg ? OP_REG : !pick_stream ? OP_CHECK :
                             count_head[19] ? OP_TAKEN : OP_COUNT;
    wire [7:0] pick_vector = pick_reg ? reg_pending_vector :
                             pick_stream ? count_head[7:0] : check_vector;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            reg_pending    <= 1'b0;
            check_vector   <= 8'd0;
            messages_taken <= 32'd0;
        end else begin
            if (message_taken)
                messages_taken <= messages_taken + 32'd1;
            if (reg_valid)
                reg_pending <= 1'b1;
            else if (pick_reg)
                reg_pending <= 1'b0;
            if (pick_check)
                check_vector <= check_vector + 8'd1;
        end
    end

    always @(posedge clk) begin
        if (reg_valid) begin
            reg_pending_write  <= reg_write;
            reg_pending_offset <= reg_offset;
            reg_pending_vector <= reg_vector;
            reg_pending_wdata  <= reg_wdata;
        end
    end

    // Vector RAM, read two cycles ahead of the decision
    reg             write_valid;
    reg  [7:0]      write_vector;
    reg  [WORD-1:0] write_word;
    wire [WORD-1:0] read_word;

    intr_ram #(.WIDTH(WORD), .ADDR_BITS(8)) vector_ram (
        .clk(clk), .write_enable(write_valid), .write_addr(write_vector),
        .write_data(write_word), .read_addr(pick_vector), .read_data(read_word)
    );

    // Carry each operation to its RAM data
    reg        op_valid_1, op_valid_2;
    reg [2:0]  op_kind_1, op_kind_2;
    reg [7:0]  op_vector_1, op_vector_2;
    reg [10:0] op_queue_1, op_queue_2;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            op_valid_1 <= 1'b0;
            op_valid_2 <= 1'b0;
        end else begin
            op_valid_1 <= 1'b1;
            op_valid_2 <= op_valid_1;
        end
    end

    always @(posedge clk) begin
        op_kind_1   <= pick_op;
        op_kind_2   <= op_kind_1;
        op_vector_1 <= pick_vector;
        op_vector_2 <= op_vector_1;
        op_queue_1  <= count_head[18:8];
        op_queue_2  <= op_queue_1;
    end

    // Take the word from the last three writes where the read missed them
    reg             older_valid;
    reg  [7:0]      older_vector;
    reg  [WORD-1:0] older_word, oldest_word;

    always @(posedge clk or posedge rst) begin
        if (rst)
            older_valid <= 1'b0;
        else
            older_valid <= write_valid;
    end

    always @(posedge clk) begin
        older_vector <= write_vector;
        older_word   <= write_word;
        oldest_word  <= older_word;
    end

    // Compare the vector with the writes a cycle ahead, so that only the
    // word select is left behind the RAM register
    reg hit_write, hit_older, hit_oldest;

    always @(posedge clk) begin
        hit_write  <= op_valid_2 && op_vector_2 == op_vector_1;
        hit_older  <= write_valid && write_vector == op_vector_1;
        hit_oldest <= older_valid && older_vector == op_vector_1;
    end

    wire [WORD-1:0] stored = hit_write  ? write_word :
                             hit_older  ? older_word :
                             hit_oldest ? oldest_word : read_word;

    // A word of an older reset epoch reads as the reset values. Every
    // forwarded word was written in this epoch.
    wire        current  = hit_write || hit_older || hit_oldest || read_word[TAG +: 8] == epoch;
    wire        enable   = current ? stored[ENABLE] : 1'b1;
    wire [7:0]  limit    = current ? stored[LIMIT +: 8] : 8'd0;
    wire [15:0] time_max = current ? stored[TIME +: 16] : 16'd0;
    wire [7:0]  count    = current ? stored[COUNT +: 8] : 8'd0;
    wire [16:0] deadline = stored[DUE +: 17];
    wire        waiting  = current && stored[WAITING];
    wire [10:0] queue    = current ? stored[QUEUE +: 11] : 11'd0;

    // Apply the operation
    reg        next_enable;
    reg [7:0]  next_limit;
    reg [15:0] next_time;
    reg [7:0]  next_count;
    reg [16:0] next_deadline;
    reg        next_waiting;
    reg [10:0] next_queue;
    reg        raise;
    reg        first_count;
    reg        limit_met;
    reg [31:0] read_value;

    // Compare the stored count and deadline in parallel with the update. A
    // first count sets a deadline ahead, so it never meets the time limit.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [16:0] late = now - deadline;
    /* verilator lint_on UNUSEDSIGNAL */
    wire        limit_write     = op_kind_2 == OP_REG && reg_pending_write && reg_pending_offset == 2'd1;
    wire [7:0]  limit_new       = limit_write ? reg_pending_wdata[7:0] : limit;
    wire        count_at_limit  = count >= limit_new;
    wire        count_one_below = count + 8'd1 == limit_new;

    always @(*) begin
        next_enable   = enable;
        next_limit    = limit;
        next_time     = time_max;
        next_count    = count;
        next_deadline = deadline;
        next_waiting  = waiting;
        next_queue    = queue;
        read_value    = 32'd0;

        case (op_kind_2)
            OP_TAKEN: next_waiting = 1'b0;
            OP_REG: begin
                case (reg_pending_offset)
                    2'd0: read_value = {31'd0, enable};
                    2'd1: read_value = {time_max, 8'd0, limit};
                    2'd2: read_value = {5'd0, queue, 7'd0, waiting, count};
                    default: ;
                endcase
                if (reg_pending_write && reg_pending_offset == 2'd0)
                    next_enable = reg_pending_wdata[0];
                if (reg_pending_write && reg_pending_offset == 2'd1) begin
                    next_limit = reg_pending_wdata[7:0];
                    next_time  = reg_pending_wdata[31:16];
                end
            end
            OP_COUNT: begin
                if (!waiting) begin
                    if (count == 8'd0)
                        next_deadline = now_ahead + {1'b0, time_max};
                    if (count != 8'hFF)
                        next_count = count + 8'd1;
                    next_queue = op_queue_2;
                end
            end
            default: ;
        endcase

        // Raise a message once a limit is met
        first_count = op_kind_2 == OP_COUNT && !waiting && count == 8'd0;
        limit_met   = op_kind_2 == OP_COUNT && !waiting ? count_at_limit || count_one_below
                                                        : count_at_limit;
        raise = next_enable && !next_waiting && next_count != 8'd0 &&
                ((next_limit == 8'd0 && next_time == 16'd0) ||
                 (next_limit != 8'd0 && limit_met) ||
                 (next_time != 16'd0 && !first_count && !late[16]));
        if (raise) begin
            next_waiting = 1'b1;
            next_count   = 8'd0;
        end
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            write_valid <= 1'b0;
            reg_done    <= 1'b0;
        end else begin
            write_valid <= op_valid_2;
            reg_done    <= op_valid_2 && op_kind_2 == OP_REG;
        end
    end

    always @(posedge clk) begin
        write_vector <= op_vector_2;
        write_word   <= {next_queue, next_waiting, next_deadline, next_count, next_time,
                         next_limit, next_enable, epoch};
        reg_rdata    <= read_value;
    end

    // Queue raised messages, at most one per vector
    reg         raised;
    reg  [18:0] raised_message;
    wire [18:0] message_head;

    always @(posedge clk or posedge rst) begin
        if (rst)
            raised <= 1'b0;
        else
            raised <= op_valid_2 && raise;
    end

    always @(posedge clk)
        raised_message <= {next_queue, op_vector_2};

    core_fifo_block #(.WIDTH(19), .ADDR_BITS(8)) message_fifo (
        .clk(clk), .rst(rst), .push(raised), .push_data(raised_message),
        .pop(message_taken), .head(message_head), .head_valid(intr_valid)
    );

    assign intr_vector = message_head[7:0];
    assign intr_queue  = message_head[18:8];

endmodule
