// Queue timeout flush
module timeout_unit #(
    parameter FLUSH_SPACING = 75
) (
    input  wire        clk,
    input  wire        rst,
    input  wire [16:0] now,
    input  wire [16:0] now_ahead,

    input  wire        timeout_write,
    input  wire [10:0] timeout_queue,
    input  wire [15:0] timeout_value,

    input  wire        line_event_valid,
    input  wire [10:0] line_event_queue,
    input  wire        line_event_waiting,

    output reg         flush_want,
    input  wire        flush_grant,
    output reg         flush_valid,
    input  wire        flush_ready,
    output reg  [10:0] flush_queue,

    output reg  [31:0] flushes_taken,
    output reg  [10:0] last_flushed,
    output wire        issuer_waiting,
    output wire        scan_waiting
);

    // Register the line events
    reg        event_valid;
    reg [10:0] event_queue;
    reg        event_waiting;

    always @(posedge clk or posedge rst) begin
        if (rst)
            event_valid <= 1'b0;
        else
            event_valid <= line_event_valid;
    end

    always @(posedge clk) begin
        event_queue   <= line_event_queue;
        event_waiting <= line_event_waiting;
    end

    // Copy of Q_TIMEOUT, read when a queue is armed
    wire [15:0] timeout_read;

    intr_ram #(.WIDTH(16), .ADDR_BITS(11)) timeout_ram (
        .clk(clk), .write_enable(timeout_write), .write_addr(timeout_queue),
        .write_data(timeout_value), .read_addr(event_queue), .read_data(timeout_read)
    );

    // Armed flag of every queue, read and written by the events
    reg         write_valid;
    reg  [10:0] write_queue;
    reg         write_armed;
    reg  [16:0] write_deadline;
    wire        armed_read;

    intr_ram #(.WIDTH(1), .ADDR_BITS(11)) armed_ram (
        .clk(clk), .write_enable(write_valid), .write_addr(write_queue),
        .write_data(write_armed), .read_addr(event_queue), .read_data(armed_read)
    );

    // Carry each event two cycles to its RAM data
    reg        event_valid_1, event_valid_2;
    reg [10:0] event_queue_1, event_queue_2;
    reg        event_waiting_1, event_waiting_2;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            event_valid_1 <= 1'b0;
            event_valid_2 <= 1'b0;
        end else begin
            event_valid_1 <= event_valid;
            event_valid_2 <= event_valid_1;
        end
    end

    always @(posedge clk) begin
        event_queue_1   <= event_queue;
        event_queue_2   <= event_queue_1;
        event_waiting_1 <= event_waiting;
        event_waiting_2 <= event_waiting_1;
    end

    // Keep the last three writes, which the RAM read may have missed
    reg        older_valid, oldest_valid;
    reg [10:0] older_queue, oldest_queue;
    reg        older_armed, oldest_armed;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            older_valid  <= 1'b0;
            oldest_valid <= 1'b0;
        end else begin
            older_valid  <= write_valid;
            oldest_valid <= older_valid;
        end
    end

    always @(posedge clk) begin
        older_queue  <= write_queue;
        older_armed  <= write_armed;
        oldest_queue <= older_queue;
        oldest_armed <= older_armed;
    end

    wire armed_now = (write_valid && write_queue == event_queue_2)   ? write_armed :
                     (older_valid && older_queue == event_queue_2)   ? older_armed :
                     (oldest_valid && oldest_queue == event_queue_2) ? oldest_armed : armed_read;

    // Arm on the first waiting entry, disarm when the line has no waiting entry
    wire arm    = event_waiting_2 && !armed_now && timeout_read != 16'd0;
    wire disarm = !event_waiting_2 && armed_now;

    always @(posedge clk or posedge rst) begin
        if (rst)
            write_valid <= 1'b0;
        else
            write_valid <= event_valid_2 && (arm || disarm);
    end

    always @(posedge clk) begin
        write_queue    <= event_queue_2;
        write_armed    <= arm;
        write_deadline <= now_ahead + {1'b0, timeout_read};
    end

    // Deadlines, two queues per word so that a scan pass takes 1,024 cycles
    reg  [9:0]  scan_address;
    wire [17:0] scan_even;
    wire [17:0] scan_odd;

    intr_ram #(.WIDTH(18), .ADDR_BITS(10)) deadline_even (
        .clk(clk), .write_enable(write_valid && !write_queue[0]), .write_addr(write_queue[10:1]),
        .write_data({write_armed, write_deadline}), .read_addr(scan_address),
        .read_data(scan_even)
    );

    intr_ram #(.WIDTH(18), .ADDR_BITS(10)) deadline_odd (
        .clk(clk), .write_enable(write_valid && write_queue[0]), .write_addr(write_queue[10:1]),
        .write_data({write_armed, write_deadline}), .read_addr(scan_address),
        .read_data(scan_odd)
    );

    // Follow each scan read to its data
    reg       scan_hold;
    reg       scan_valid_1, scan_valid_2;
    reg [9:0] scan_word_1, scan_word_2;

    // Find the due queues of the word. A queue written in the cycle of the
    // read or just after it is skipped for this pass, since that write is
    // an arming with its deadline ahead or a disarming.
    // verilator lint_off UNUSEDSIGNAL
    function due;
        input [17:0] word;
        input [16:0] time_now;
        reg   [16:0] late;
        begin
            late = time_now - word[16:0];
            due  = word[17] && !late[16];
        end
    endfunction
    // verilator lint_on UNUSEDSIGNAL

    // Compare the word with the writes a cycle ahead, so that the due test
    // of the RAM data meets only registers
    reg  [1:0] event_match, write_match, older_match;
    wire [1:0] written_now = ({2{write_valid}} & event_match) | write_match | older_match;
    genvar h;
    generate
        for (h = 0; h < 2; h = h + 1) begin : half
            always @(posedge clk) begin
                event_match[h] <= event_queue_2 == {scan_word_1, h[0]};
                write_match[h] <= write_valid && write_queue == {scan_word_1, h[0]};
                older_match[h] <= older_valid && older_queue == {scan_word_1, h[0]};
            end
        end
    endgenerate

    wire [1:0] due_found = {due(scan_odd, now) && !written_now[1],
                            due(scan_even, now) && !written_now[0]};
    wire       found     = scan_valid_2 && due_found != 2'd0;

    // Hand due queues to the issuer
    reg       issuer_busy;
    reg [9:0] issuer_word;
    reg [1:0] issuer_mask;
    wire      issuer_done;
    wire      hand_over = found && !issuer_busy;

    // Read the next word, or read again the word that the issuer could not take
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            scan_address <= 10'd0;
            scan_hold    <= 1'b0;
            scan_valid_1 <= 1'b0;
            scan_valid_2 <= 1'b0;
        end else begin
            if (found && issuer_busy) begin
                scan_address <= scan_word_2;
                scan_hold    <= 1'b1;
                scan_valid_1 <= 1'b0;
                scan_valid_2 <= 1'b0;
            end else if (scan_hold) begin
                scan_hold    <= issuer_busy && !issuer_done;
                scan_valid_1 <= 1'b0;
                scan_valid_2 <= 1'b0;
            end else begin
                scan_address <= scan_address + 10'd1;
                scan_valid_1 <= 1'b1;
                scan_valid_2 <= scan_valid_1;
            end
        end
    end

    always @(posedge clk) begin
        scan_word_1 <= scan_address;
        scan_word_2 <= scan_word_1;
    end

    // Issue the due queues one at a time: spacing, grant, then the coalescer.
    // Ask for the grant 24 cycles before the spacing ends, so that the grant
    // wait overlaps the spacing; the flush is charged from its grant anyway.
    localparam [1:0] ISSUE_SPACE = 2'd0;
    localparam [1:0] ISSUE_GRANT = 2'd1;
    localparam [1:0] ISSUE_READY = 2'd2;
    localparam [1:0] ISSUE_OFFER = 2'd3;
    localparam [6:0] GRANT_LEAD  = 7'd24;

    reg [1:0] issue_step;
    reg [6:0] spacing;
    wire      low_first  = issuer_mask[0];
    wire      taken      = flush_valid && flush_ready;
    wire [1:0] mask_left = issuer_mask & ~(low_first ? 2'b01 : 2'b10);

    assign issuer_done = taken && mask_left == 2'd0;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            issuer_busy   <= 1'b0;
            issue_step    <= ISSUE_SPACE;
            spacing       <= 7'd0;
            flush_want    <= 1'b0;
            flush_valid   <= 1'b0;
            flushes_taken <= 32'd0;
            last_flushed  <= 11'd0;
        end else begin
            if (spacing != 7'd0)
                spacing <= spacing - 7'd1;

            if (hand_over) begin
                issuer_busy <= 1'b1;
                issue_step  <= ISSUE_SPACE;
            end else if (issuer_busy) begin
                case (issue_step)
                    ISSUE_SPACE: begin
                        if (spacing <= GRANT_LEAD) begin
                            flush_want <= 1'b1;
                            issue_step <= ISSUE_GRANT;
                        end
                    end
                    ISSUE_GRANT: begin
                        if (flush_grant) begin
                            flush_want <= 1'b0;
                            issue_step <= ISSUE_READY;
                        end
                    end
                    ISSUE_READY: begin
                        if (spacing == 7'd0) begin
                            flush_valid <= 1'b1;
                            issue_step  <= ISSUE_OFFER;
                        end
                    end
                    default: begin
                        if (taken) begin
                            flush_valid   <= 1'b0;
                            flushes_taken <= flushes_taken + 32'd1;
                            last_flushed  <= flush_queue;
                            spacing       <= FLUSH_SPACING - 1;
                            issue_step    <= ISSUE_SPACE;
                            issuer_busy   <= mask_left != 2'd0;
                        end
                    end
                endcase
            end
        end
    end

    always @(posedge clk) begin
        if (hand_over) begin
            issuer_word <= scan_word_2;
            issuer_mask <= due_found;
        end else if (taken) begin
            issuer_mask <= mask_left;
        end
    end

    // The queue number addresses the coalescer's configuration, so it is reset
    always @(posedge clk or posedge rst) begin
        if (rst)
            flush_queue <= 11'd0;
        else if (issuer_busy && issue_step == ISSUE_SPACE)
            flush_queue <= {issuer_word, !low_first};
    end

    assign issuer_waiting = issuer_busy;
    assign scan_waiting   = scan_hold;

endmodule
