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

    core_fifo #(.WIDTH(20), .DEPTH_LOG2(2), .HEAD_REG(1)) count_fifo (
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
    reg        op_live_1;
    reg [7:0]  op_vector_1;

    // Never pick the vector of the operation picked a cycle before, because
    // its word is still being decided when the new read returns. A clashing
    // access or entry waits a cycle. A clashing check is skipped, since the
    // operation ahead of it judged the same vector one cycle earlier.
    wire       reg_clash    = op_live_1 && reg_pending_vector == op_vector_1;
    wire       stream_clash = op_live_1 && count_head[7:0] == op_vector_1;
    wire       check_clash  = op_live_1 && check_vector == op_vector_1;

    wire       pick_reg    = reg_pending && !reg_clash;
    wire       pick_stream = !pick_reg && !count_empty && !stream_clash;
    wire       pick_check  = !pick_reg && !pick_stream;
    wire       pick_live   = !pick_check || !check_clash;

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

    // Vector RAM, addressed from the register of the picked vector, so the
    // word reaches the operation three cycles after its pick
    reg             write_valid;
    reg  [7:0]      write_vector;
    reg  [WORD-1:0] write_word;
    wire [WORD-1:0] read_word;

    intr_ram #(.WIDTH(WORD), .ADDR_BITS(8)) vector_ram (
        .clk(clk), .write_enable(write_valid), .write_addr(write_vector),
        .write_data(write_word), .read_addr(op_vector_1), .read_data(read_word)
    );

    // Carry each operation to its RAM data and on to its decision
    reg        op_live_2, op_live_3, op_live_4;
    reg [2:0]  op_kind_1, op_kind_2, op_kind_3, op_kind_4;
    reg [7:0]  op_vector_2, op_vector_3, op_vector_4;
    reg [10:0] op_queue_1, op_queue_2, op_queue_3, op_queue_4;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            op_live_1 <= 1'b0;
            op_live_2 <= 1'b0;
            op_live_3 <= 1'b0;
            op_live_4 <= 1'b0;
        end else begin
            op_live_1 <= pick_live;
            op_live_2 <= op_live_1;
            op_live_3 <= op_live_2;
            op_live_4 <= op_live_3;
        end
    end

    always @(posedge clk) begin
        op_kind_1   <= pick_op;
        op_kind_2   <= op_kind_1;
        op_kind_3   <= op_kind_2;
        op_kind_4   <= op_kind_3;
        op_vector_1 <= pick_vector;
        op_vector_2 <= op_vector_1;
        op_vector_3 <= op_vector_2;
        op_vector_4 <= op_vector_3;
        op_queue_1  <= count_head[18:8];
        op_queue_2  <= op_queue_1;
        op_queue_3  <= op_queue_2;
        op_queue_4  <= op_queue_3;
    end

    // Take the word from the last three writes where the read missed them.
    // The operation just ahead is never on the same vector, so every source
    // is a register.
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
        hit_write  <= op_live_4 && op_vector_4 == op_vector_2;
        hit_older  <= write_valid && write_vector == op_vector_2;
        hit_oldest <= older_valid && older_vector == op_vector_2;
    end

    wire [WORD-1:0] stored = hit_write  ? write_word :
                             hit_older  ? older_word :
                             hit_oldest ? oldest_word : read_word;

    // Copy the epoch next to the RAM. It steps only on the first edge of a
    // core reset, and no operation reaches the compare within three cycles
    // of a reset, so the copy is never late for one.
    reg [7:0] epoch_copy;

    always @(posedge clk)
        epoch_copy <= epoch;

    // A word of an older reset epoch reads as the reset values. Every
    // forwarded word was written in this epoch.
    wire        current  = hit_write || hit_older || hit_oldest || read_word[TAG +: 8] == epoch_copy;
    wire        enable   = current ? stored[ENABLE] : 1'b1;
    wire [7:0]  limit    = current ? stored[LIMIT +: 8] : 8'd0;
    wire [15:0] time_max = current ? stored[TIME +: 16] : 16'd0;
    wire [7:0]  count    = current ? stored[COUNT +: 8] : 8'd0;
    wire [16:0] deadline = stored[DUE +: 17];
    wire        waiting  = current && stored[WAITING];
    wire [10:0] queue    = current ? stored[QUEUE +: 11] : 11'd0;

    // Apply a register write and prepare the sums and compares, once for
    // the stored word and once for the reset values, so that the epoch
    // compare selects between them only at the register
    wire        control_write = op_kind_3 == OP_REG && reg_pending_write && reg_pending_offset == 2'd0;
    wire        limit_write   = op_kind_3 == OP_REG && reg_pending_write && reg_pending_offset == 2'd1;
    wire [7:0]  stored_count  = stored[COUNT +: 8];
    wire [7:0]  stored_limit  = limit_write ? reg_pending_wdata[7:0] : stored[LIMIT +: 8];
    wire [7:0]  reset_limit   = limit_write ? reg_pending_wdata[7:0] : 8'd0;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [16:0] late          = now - deadline;
    /* verilator lint_on UNUSEDSIGNAL */

    reg        held_enable;
    reg [7:0]  held_limit;
    reg [15:0] held_time;
    reg [7:0]  held_count;
    reg [7:0]  held_step;
    reg        held_zero;
    reg [16:0] held_deadline;
    reg [16:0] held_first_deadline;
    reg        held_waiting;
    reg [10:0] held_queue;
    reg        held_at_limit;
    reg        held_late;

    always @(posedge clk) begin
        held_enable         <= control_write ? reg_pending_wdata[0] : enable;
        held_limit          <= current ? stored_limit : reset_limit;
        held_time           <= limit_write ? reg_pending_wdata[31:16] : time_max;
        held_count          <= count;
        held_step           <= !current ? 8'd1 :
                               stored_count == 8'hFF ? 8'hFF : stored_count + 8'd1;
        held_zero           <= !current || stored_count == 8'd0;
        held_deadline       <= deadline;
        held_first_deadline <= current ? now_ahead + {1'b0, stored[TIME +: 16]} : now_ahead;
        held_waiting        <= waiting;
        held_queue          <= queue;
        held_at_limit       <= current ? stored_count >= stored_limit : reset_limit == 8'd0;
        held_late           <= !late[16];
    end

    // Answer a register access from the word before the operation
    reg [31:0] read_value;

    always @(*) begin
        case (reg_pending_offset)
            2'd0:    read_value = {31'd0, enable};
            2'd1:    read_value = {time_max, 8'd0, limit};
            2'd2:    read_value = {5'd0, queue, 7'd0, waiting, count};
            default: read_value = 32'd0;
        endcase
    end

    always @(posedge clk or posedge rst) begin
        if (rst)
            reg_done <= 1'b0;
        else
            reg_done <= op_live_3 && op_kind_3 == OP_REG;
    end

    always @(posedge clk)
        reg_rdata <= read_value;

    // Decide the operation. A first count sets a deadline ahead, so it
    // never meets the time limit.
    wire        counting      = op_kind_4 == OP_COUNT && !held_waiting;
    wire        next_enable   = held_enable;
    wire [7:0]  next_limit    = held_limit;
    wire [15:0] next_time     = held_time;
    wire [16:0] next_deadline = counting && held_zero ? held_first_deadline : held_deadline;
    wire [10:0] next_queue    = counting ? op_queue_4 : held_queue;
    wire        first_count   = counting && held_zero;
    wire        limit_met     = held_at_limit || (counting && held_step == held_limit);
    reg         next_waiting;
    reg  [7:0]  next_count;
    reg         raise;

    // Raise a message once a limit is met
    always @(*) begin
        next_waiting = held_waiting && op_kind_4 != OP_TAKEN;
        next_count   = counting ? held_step : held_count;
        raise = next_enable && !next_waiting && (counting || !held_zero) &&
                ((next_limit == 8'd0 && next_time == 16'd0) ||
                 (next_limit != 8'd0 && limit_met) ||
                 (next_time != 16'd0 && !first_count && held_late));
        if (raise) begin
            next_waiting = 1'b1;
            next_count   = 8'd0;
        end
    end

    always @(posedge clk or posedge rst) begin
        if (rst)
            write_valid <= 1'b0;
        else
            write_valid <= op_live_4;
    end

    always @(posedge clk) begin
        write_vector <= op_vector_4;
        write_word   <= {next_queue, next_waiting, next_deadline, next_count, next_time,
                         next_limit, next_enable, epoch_copy};
    end

    // Queue raised messages, at most one per vector
    reg         raised;
    reg  [18:0] raised_message;
    wire [18:0] message_head;

    always @(posedge clk or posedge rst) begin
        if (rst)
            raised <= 1'b0;
        else
            raised <= op_live_4 && raise;
    end

    always @(posedge clk)
        raised_message <= {next_queue, op_vector_4};

    core_fifo_block #(.WIDTH(19), .ADDR_BITS(8)) message_fifo (
        .clk(clk), .rst(rst), .push(raised), .push_data(raised_message),
        .pop(message_taken), .head(message_head), .head_valid(intr_valid)
    );

    assign intr_vector = message_head[7:0];
    assign intr_queue  = message_head[18:8];

endmodule
