// Frame sender and credits
module tx_sender #(
    parameter FLUSH_GROUPS = 2,
    parameter FLUSH_DELAY  = 2
) (
    input  wire         clk,
    input  wire         rst,

    input  wire         enable,
    input  wire         abort,
    input  wire         renew,
    input  wire         rewind,
    input  wire [8:0]   ack,
    input  wire [8:0]   head,
    input  wire [8:0]   built,

    input  wire         accept,
    input  wire         accept_line,
    input  wire [143:0] accept_units,
    input  wire         close_write,
    input  wire [8:0]   close_seq,
    input  wire [35:0]  close_unit,

    input  wire         credit_add,
    input  wire         credit_clear,

    output wire [8:0]   read_seq,
    input  wire [611:0] read_units,
    input  wire         length_line,

    input  wire         fifo_open,
    input  wire [6:0]   fifo_held,
    output reg  [2:0]   write_count,
    output reg  [151:0] write_units,

    output reg  [8:0]   send_seq,
    output reg  [8:0]   fresh_seq,
    output reg  [8:0]   unsent_seq,
    output reg          rewind_done,
    output wire [4:0]   start_units,
    output wire         start_first,
    output reg  [2:0]   fill_units
);

    reg [9:0] credits;
    reg       active;
    reg [8:0] frame_seq;
    reg [2:0] word;
    reg       rewind_pending;

    reg         stage_valid;
    reg [2:0]   stage_word;
    reg         stage_short;
    reg         stage_direct;
    reg         stage_close;
    reg [143:0] direct_units;
    reg [35:0]  close_hold;
    reg [2:0] idle_cycles;
    reg [1:0] flush_groups;
    reg [1:0] phase;

    // Pick the next word to read. A line that arrives while nothing waits
    // starts in the cycle it is accepted, and its first word is taken from
    // the frame build because the buffer is written on the same edge.
    wire direct      = accept && accept_line && send_seq == head;
    wire slot_line   = direct || length_line;
    wire is_new      = send_seq == fresh_seq;
    wire ready_slot  = direct || send_seq != built || (send_seq != head && length_line);
    wire can_start   = !active && !rewind_pending && ready_slot &&
                       (!is_new || credits != 10'd0);
    reg  room;
    wire issue       = enable && !abort && room && (active || can_start);
    wire start       = issue && !active;
    wire [2:0] issue_word = active ? word : 3'd0;

    assign read_seq = active ? frame_seq : send_seq;

    // Report each frame as it enters the send pipeline
    assign start_units = !start ? 5'd0 : slot_line ? 5'd17 : 5'd4;
    assign start_first = start && send_seq == unsent_seq;

    // Judge the FIFO room a cycle early. At most four units are written per
    // cycle, so 48 units then leave room for the word in the stage, the
    // word in the output register and this one.
    always @(posedge clk or posedge rst) begin
        if (rst)
            room <= 1'b0;
        else
            room <= fifo_held <= 7'd48;
    end

    // Walk the frame a word at a time
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            active         <= 1'b0;
            frame_seq      <= 9'd0;
            word           <= 3'd0;
            send_seq       <= 9'd0;
            fresh_seq      <= 9'd0;
            unsent_seq     <= 9'd0;
            rewind_pending <= 1'b0;
            rewind_done    <= 1'b0;
        end else begin
            rewind_done <= 1'b0;
            if (abort) begin
                // Drop the frame in progress, and after a link restart
                // charge every resent frame a new credit
                active         <= 1'b0;
                send_seq       <= ack;
                rewind_pending <= 1'b0;
                rewind_done    <= 1'b1;
                if (renew)
                    fresh_seq <= ack;
            end else begin
                if (rewind)
                    rewind_pending <= 1'b1;
                if (!active && rewind_pending) begin
                    send_seq       <= ack;
                    rewind_pending <= rewind;
                    rewind_done    <= 1'b1;
                end else if (start) begin
                    frame_seq <= send_seq;
                    send_seq  <= send_seq + 9'd1;
                    active    <= slot_line;
                    word      <= 3'd1;
                    if (is_new)
                        fresh_seq <= send_seq + 9'd1;
                    if (start_first)
                        unsent_seq <= send_seq + 9'd1;
                end else if (issue) begin
                    word   <= word + 3'd1;
                    active <= word != 3'd4;
                end else if (unsent_seq - send_seq > unsent_seq - ack) begin
                    // Acknowledged past the resend point, skip what is done
                    send_seq <= ack;
                end
                if (unsent_seq - fresh_seq > unsent_seq - ack && !start)
                    fresh_seq <= ack;
            end
        end
    end

    // Count credits, one spent by each new frame
    always @(posedge clk or posedge rst) begin
        if (rst)
            credits <= 10'd0;
        else if (credit_clear)
            credits <= 10'd0;
        else if (credit_add && !(start && is_new))
            credits <= credits == 10'h3FF ? credits : credits + 10'd1;
        else if (!credit_add && start && is_new)
            credits <= credits - 10'd1;
    end

    // Pack the word read one cycle earlier. The check unit of a line can
    // be written on the edge that reads it, and is then taken from the
    // frame build as well.
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            stage_valid  <= 1'b0;
            stage_word   <= 3'd0;
            stage_short  <= 1'b0;
            stage_direct <= 1'b0;
            stage_close  <= 1'b0;
        end else begin
            stage_valid  <= issue;
            stage_word   <= issue_word;
            stage_short  <= start && !slot_line;
            stage_direct <= start && direct;
            stage_close  <= issue && issue_word == 3'd4 && close_write && close_seq == frame_seq;
        end
    end

    always @(posedge clk) begin
        if (direct)
            direct_units <= accept_units;
        if (close_write)
            close_hold <= close_unit;
    end

    wire [35:0] unit_at [0:16];
    genvar u;
    generate
        for (u = 0; u < 17; u = u + 1) begin : unit_split
            if (u < 4) begin : head_unit
                assign unit_at[u] = stage_direct ? direct_units[143-36*u -: 36]
                                                 : read_units[611-36*u -: 36];
            end else if (u < 16) begin : body_unit
                assign unit_at[u] = read_units[611-36*u -: 36];
            end else begin : check_unit
                assign unit_at[u] = stage_close ? close_hold : read_units[611-36*u -: 36];
            end
        end
    endgenerate

    // Write the word, or idle units between frames. After any cycle
    // without a frame word the open group is closed with idle units, so a
    // frame that starts mid-group always follows the last one without a
    // gap, and a writer slower than the pins never lets the reader catch up
    // inside a frame. A longer pause adds FLUSH_GROUPS idle groups to let
    // the reader start on the last frame.
    //
    // A frame that is ready and waits only for FIFO room is not a pause, as
    // fill there would send idle units ahead of it. The next frame closes
    // the open group instead. If the wait ends otherwise (a resend request),
    // the fill still reaches the reader in time: more than 48 units were
    // held a cycle before, and a fill decided then is read at most 42 units
    // later, allowing for both crossings.
    wire held_back = enable && !active && !room && can_start;
    wire gap       = !active && !issue && !abort && !held_back;
    wire gap_last  = idle_cycles != 3'd0;

    reg [151:0] units_next;
    reg [2:0]   count_next;

    always @(*) begin
        units_next = 152'd0;
        count_next = 3'd0;
        if (stage_valid && !abort) begin
            case (stage_word)
                3'd0: units_next = {2'b10, stage_short ? unit_at[16] : unit_at[3],
                                    2'b10, unit_at[2], 2'b10, unit_at[1], 2'b11, unit_at[0]};
                3'd1: units_next = {2'b10, unit_at[7],  2'b10, unit_at[6],  2'b10, unit_at[5],  2'b10, unit_at[4]};
                3'd2: units_next = {2'b10, unit_at[11], 2'b10, unit_at[10], 2'b10, unit_at[9],  2'b10, unit_at[8]};
                3'd3: units_next = {2'b10, unit_at[15], 2'b10, unit_at[14], 2'b10, unit_at[13], 2'b10, unit_at[12]};
                default: units_next = {114'd0, 2'b10, unit_at[16]};
            endcase
            count_next = stage_word == 3'd4 ? 3'd1 : 3'd4;
        end else if (gap_last && !abort) begin
            if (phase != 2'd0)
                count_next = {1'b0, 2'd0 - phase};
            else if (gap && idle_cycles >= FLUSH_DELAY && flush_groups != 2'd0)
                count_next = 3'd4;
        end
    end

    // Register the word ahead of the FIFO, which takes the RAM read out of
    // the FIFO write path. phase follows the FIFO position one write ahead.
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            write_count <= 3'd0;
            fill_units  <= 3'd0;
            phase       <= 2'd0;
        end else if (!fifo_open) begin
            write_count <= 3'd0;
            fill_units  <= 3'd0;
            phase       <= 2'd0;
        end else begin
            write_count <= count_next;
            fill_units  <= stage_valid && !abort ? 3'd0 : count_next;
            phase       <= phase + count_next[1:0];
        end
    end

    always @(posedge clk) begin
        write_units <= units_next;
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            idle_cycles  <= 3'd0;
            flush_groups <= 2'd0;
        end else if (!gap) begin
            idle_cycles  <= 3'd0;
            flush_groups <= FLUSH_GROUPS;
        end else begin
            if (idle_cycles != 3'd7)
                idle_cycles <= idle_cycles + 3'd1;
            if (!stage_valid && gap_last && phase == 2'd0 && idle_cycles >= FLUSH_DELAY &&
                flush_groups != 2'd0)
                flush_groups <= flush_groups - 2'd1;
        end
    end

endmodule
