// Per-queue counter bank
module queue_counter_bank (
    input  wire        clk,
    input  wire        rst,

    input  wire        inc_valid,
    input  wire [10:0] inc_queue,

    input  wire        read_req,
    input  wire [10:0] read_queue,
    output reg         read_ack,
    output reg  [31:0] read_data
);

    reg [31:0] count [0:2047];
    reg [31:0] count_q;

    // Start from zero at configuration
    integer k;
    initial begin
        for (k = 0; k < 2048; k = k + 1)
            count[k] = 32'd0;
    end

    // Increment backlog
    reg  [10:0] backlog [0:15];
    reg  [4:0]  push_ptr;
    reg  [4:0]  pop_ptr;
    wire [4:0]  waiting = push_ptr - pop_ptr;

    // Pipeline state
    reg         read_pending;
    reg  [10:0] read_pending_queue;
    reg         stage_inc;
    reg         stage_read;
    reg  [10:0] stage_queue;
    reg         forward;
    reg  [31:0] last_value;
    reg         stage_stale;

    // Clear every count after a core reset, one queue per free write cycle.
    // Queues from clear_queue up still hold counts of the old epoch, so a
    // read of one returns 0 and an increment of one waits until it is clear.
    reg         clearing;
    reg  [10:0] clear_queue;
    wire [10:0] head_queue = backlog[pop_ptr[3:0]];
    wire        head_clear = !clearing || head_queue < clear_queue;

    // A register read takes the RAM port while the backlog has room for the
    // increments that wait behind it, so increments are never dropped.
    wire take_read = (read_pending || read_req) && waiting < 5'd15;
    wire take_inc  = !take_read && waiting != 5'd0 && head_clear;
    wire [10:0] address = take_read ? (read_pending ? read_pending_queue : read_queue)
                                    : head_queue;

    // Queue increments
    always @(posedge clk) begin
        if (inc_valid)
            backlog[push_ptr[3:0]] <= inc_queue;
    end

    // Read the counter RAM
    always @(posedge clk) begin
        if (take_read || take_inc)
            count_q <= count[address];
    end

    // Forward the write of the previous cycle, which the RAM read missed.
    // The queues are compared a cycle ahead, since a compare after the
    // stage register left too little time for the add into the RAM.
    wire [31:0] current = forward ? last_value : count_q;

    always @(posedge clk) begin
        if (stage_inc)
            count[stage_queue] <= current + 32'd1;
        else if (clearing)
            count[clear_queue] <= 32'd0;
    end

    // Carry queues and values beside the pipeline
    always @(posedge clk) begin
        if (read_req && !take_read)
            read_pending_queue <= read_queue;
        stage_queue <= address;
        stage_stale <= clearing && address >= clear_queue;
        last_value  <= current + 32'd1;
    end

    // Advance the pipeline
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            push_ptr           <= 5'd0;
            pop_ptr            <= 5'd0;
            read_pending       <= 1'b0;
            stage_inc          <= 1'b0;
            stage_read         <= 1'b0;
            forward            <= 1'b0;
            read_ack           <= 1'b0;
            read_data          <= 32'd0;
            clearing           <= 1'b1;
            clear_queue        <= 11'd0;
        end else begin
            if (inc_valid)
                push_ptr <= push_ptr + 5'd1;
            if (take_inc)
                pop_ptr <= pop_ptr + 5'd1;

            if (read_req && !take_read)
                read_pending <= 1'b1;
            else if (take_read)
                read_pending <= 1'b0;

            stage_inc  <= take_inc;
            stage_read <= take_read;
            forward    <= stage_inc && stage_queue == address;

            read_ack  <= stage_read;
            read_data <= stage_read && !stage_stale ? current : 32'd0;

            if (clearing && !stage_inc) begin
                clear_queue <= clear_queue + 11'd1;
                if (clear_queue == 11'd2047)
                    clearing <= 1'b0;
            end
        end
    end

endmodule
