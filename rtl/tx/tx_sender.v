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
    input  wire         ack_offer,
    input  wire [8:0]   ack_next,
    output wire         ack_take,
    input  wire [8:0]   head,
    input  wire [8:0]   built,
    input  wire         building_line,

    input  wire         accept,
    input  wire         accept_line,
    input  wire         word_write,
    input  wire [8:0]   word_seq,
    input  wire [1:0]   word_index,
    input  wire [143:0] word_held,
    input  wire         close_write,
    input  wire [8:0]   close_seq,
    input  wire [35:0]  close_unit,

    input  wire         credit_add,
    input  wire         credit_clear,

    output wire [8:0]   read_seq,
    output wire [1:0]   read_index,
    input  wire [143:0] read_units,
    input  wire [35:0]  read_check,
    output wire [8:0]   length_next_seq,
    input  wire         length_next,
    input  wire         length_ack,

    input  wire         fifo_open,
    input  wire [6:0]   fifo_held,
    output reg  [2:0]   write_count,
    output reg  [151:0] write_units,

    output reg  [8:0]   send_seq,
    output reg  [8:0]   fresh_seq,
    output reg          rewind_done,
    output wire [4:0]   start_units,
    output wire         start_first,
    output reg  [2:0]   fill_units
);

    reg [9:0] credits;
    reg       have_credit;
    reg       active;
    reg [8:0] frame_seq;
    reg [2:0] word;
    reg       rewind_pending;
    reg [8:0] send_plus;
    reg [8:0] unsent_seq;
    reg [8:0] unsent_plus;

    reg         stage_valid;
    reg [2:0]   stage_word;
    reg         stage_close;
    reg [35:0]  close_hold;
    reg [2:0] idle_cycles;
    reg [1:0] flush_groups;
    reg [1:0] phase;

    // Position of send_seq against head, built and fresh_seq. Each flag is
    // registered for the value that send_seq takes on the next edge, so the
    // start decision reads no comparator and no line table.
    reg at_head;
    reg at_built;
    reg at_fresh;
    reg at_unsent;

    // Distances back from unsent_seq, so that each skip test is a single
    // comparison of registers
    reg [8:0] send_gap;
    reg [8:0] fresh_gap;
    reg [8:0] ack_gap;

    // Length of the slot at send_seq, from table reads a cycle ahead
    reg length_plus;
    reg length_jump;
    reg opened_plus;
    reg opened_jump;
    reg opened_line;
    reg length_held;
    reg moved_plus;
    reg moved_jump;

    wire slot_length = moved_plus ? (opened_plus ? opened_line : length_plus) :
                       moved_jump ? (opened_jump ? opened_line : length_jump) : length_held;

    // Pick the next word to read. A line that arrives while nothing waits
    // starts in the cycle it is accepted. A slot at built that is not yet
    // at head is the frame in the build, whose length the build holds.
    wire direct      = accept && accept_line && at_head;
    wire slot_line   = direct || slot_length;
    wire is_new      = at_fresh;
    wire ready_slot  = direct || !at_built || (!at_head && building_line);
    wire can_start   = !active && !rewind_pending && ready_slot && (!is_new || have_credit);
    reg  room;
    wire issue       = enable && !abort && room && (active || can_start);
    wire start       = issue && !active;
    wire [2:0] issue_word = active ? word : 3'd0;

    assign read_seq   = active ? frame_seq : send_seq;
    assign read_index = issue_word[1:0];

    // Report each frame as it enters the send pipeline
    assign start_units = !start ? 5'd0 : slot_line ? 5'd17 : 5'd4;
    assign start_first = start && at_unsent;

    // Judge the FIFO room a cycle early. At most four units are written per
    // cycle, so 48 units then leave room for the word in the stage, the
    // word in the output register and this one.
    always @(posedge clk or posedge rst) begin
        if (rst)
            room <= 1'b0;
        else
            room <= fifo_held <= 7'd48;
    end

    // Moves of send_seq
    wire behind       = send_gap > ack_gap;
    wire fresh_behind = fresh_gap > ack_gap;
    wire rewind_now   = !active && rewind_pending;
    wire jump         = abort || rewind_now || (!issue && behind);

    // Walk the frame a word at a time
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            active         <= 1'b0;
            frame_seq      <= 9'd0;
            word           <= 3'd0;
            send_seq       <= 9'd0;
            send_plus      <= 9'd1;
            fresh_seq      <= 9'd0;
            unsent_seq     <= 9'd0;
            unsent_plus    <= 9'd1;
            rewind_pending <= 1'b0;
            rewind_done    <= 1'b0;
        end else begin
            rewind_done <= 1'b0;
            if (abort) begin
                // Drop the frame in progress, and after a link restart
                // charge every resent frame a new credit
                active         <= 1'b0;
                send_seq       <= ack;
                send_plus      <= ack + 9'd1;
                rewind_pending <= 1'b0;
                rewind_done    <= 1'b1;
                if (renew)
                    fresh_seq <= ack;
            end else begin
                if (rewind)
                    rewind_pending <= 1'b1;
                if (rewind_now) begin
                    send_seq       <= ack;
                    send_plus      <= ack + 9'd1;
                    rewind_pending <= rewind;
                    rewind_done    <= 1'b1;
                end else if (start) begin
                    frame_seq <= send_seq;
                    send_seq  <= send_plus;
                    send_plus <= send_plus + 9'd1;
                    active    <= slot_line;
                    word      <= 3'd1;
                    if (is_new)
                        fresh_seq <= send_plus;
                    if (start_first) begin
                        unsent_seq  <= send_plus;
                        unsent_plus <= send_plus + 9'd1;
                    end
                end else if (issue) begin
                    word   <= word + 3'd1;
                    active <= word != 3'd4;
                end else if (behind) begin
                    // Acknowledged past the resend point, skip what is done
                    send_seq  <= ack;
                    send_plus <= ack + 9'd1;
                end
                if (fresh_behind && !start)
                    fresh_seq <= ack;
            end
        end
    end

    // Take an acknowledgement that lies between ack and unsent_seq
    wire [8:0] next_gap      = unsent_seq - ack_next;
    wire [8:0] next_gap_plus = unsent_plus - ack_next;

    assign ack_take = ack_offer && next_gap <= ack_gap;

    // Follow the distances. A jump sets send_seq to ack and never comes
    // with a start, so unsent_seq stays.
    wire [8:0] send_gap_start = start_first ? 9'd0 : send_gap - 9'd1;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            send_gap  <= 9'd0;
            fresh_gap <= 9'd0;
            ack_gap   <= 9'd0;
        end else begin
            if (ack_take)
                ack_gap <= start_first ? next_gap_plus : next_gap;
            else if (start_first)
                ack_gap <= ack_gap + 9'd1;

            if (jump)
                send_gap <= ack_gap;
            else if (start)
                send_gap <= send_gap_start;

            if (abort) begin
                if (renew)
                    fresh_gap <= ack_gap;
            end else if (start) begin
                if (is_new)
                    fresh_gap <= send_gap_start;
                else if (start_first)
                    fresh_gap <= fresh_gap + 9'd1;
            end else if (fresh_behind) begin
                fresh_gap <= ack_gap;
            end
        end
    end

    // Set the position flags for the next send_seq, from every place it
    // can move to
    wire [8:0] head_plus = head + 9'd1;
    wire [8:0] built_new = close_seq + 9'd1;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            at_head   <= 1'b1;
            at_built  <= 1'b1;
            at_fresh  <= 1'b1;
            at_unsent <= 1'b1;
        end else begin
            if (jump) begin
                at_head  <= accept ? ack == head_plus : ack == head;
                at_built <= close_write ? ack == built_new : ack == built;
            end else if (start) begin
                at_head  <= accept ? at_head : send_plus == head;
                at_built <= close_write ? send_plus == built_new : send_plus == built;
            end else begin
                at_head  <= accept ? send_seq == head_plus : at_head;
                at_built <= close_write ? send_seq == built_new : at_built;
            end

            if (abort)
                at_fresh <= renew || ack_gap == fresh_gap;
            else if (jump)
                at_fresh <= fresh_behind || ack_gap == fresh_gap;
            else if (start)
                at_fresh <= is_new || send_plus == fresh_seq;
            else if (fresh_behind)
                at_fresh <= send_gap == ack_gap;

            if (jump)
                at_unsent <= ack_gap == 9'd0;
            else if (start)
                at_unsent <= start_first || send_gap == 9'd1;
        end
    end

    // Read the line table where send_seq can go next. A slot that the build
    // opens on this edge is not in the table yet and comes from the build.
    assign length_next_seq = send_plus;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            length_plus <= 1'b0;
            length_jump <= 1'b0;
            opened_plus <= 1'b0;
            opened_jump <= 1'b0;
            opened_line <= 1'b0;
            length_held <= 1'b0;
            moved_plus  <= 1'b0;
            moved_jump  <= 1'b0;
        end else begin
            length_plus <= length_next;
            length_jump <= length_ack;
            opened_plus <= accept && send_plus == head;
            opened_jump <= accept && ack == head;
            opened_line <= accept_line;
            length_held <= accept && at_head ? accept_line : slot_length;
            moved_plus  <= start;
            moved_jump  <= jump;
        end
    end

    // Count credits, one spent by each new frame. have_credit follows
    // credits != 0 for the next edge.
    wire spend = start && is_new;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            credits     <= 10'd0;
            have_credit <= 1'b0;
        end else if (credit_clear) begin
            credits     <= 10'd0;
            have_credit <= 1'b0;
        end else if (credit_add && !spend) begin
            credits     <= credits == 10'h3FF ? credits : credits + 10'd1;
            have_credit <= 1'b1;
        end else if (!credit_add && spend) begin
            credits     <= credits - 10'd1;
            have_credit <= credits != 10'd1;
        end
    end

    // Pack the word read one cycle earlier. A word that the frame build
    // writes on the edge that reads it is taken from the build's copy of
    // the last word written, and the check unit of a line likewise from
    // the close. Each lane has its own registered selects, which also
    // clear the units of a cycle without a frame word to give idle units.
    wire bypass_next = word_write && {read_seq, read_index} == {word_seq, word_index};
    wire check_last  = issue_word == 3'd4;
    wire check_short = start && !slot_line;

    wire [3:0] lane_used = {!check_short, 2'b11, !check_last};

    reg [3:0] take_ram;
    reg [3:0] take_held;
    reg       take_check_first;
    reg       take_check_last;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            stage_valid      <= 1'b0;
            stage_word       <= 3'd0;
            stage_close      <= 1'b0;
            take_check_first <= 1'b0;
            take_check_last  <= 1'b0;
        end else begin
            stage_valid      <= issue;
            stage_word       <= issue_word;
            stage_close      <= issue && check_last && close_write && close_seq == frame_seq;
            take_check_first <= issue && check_last;
            take_check_last  <= issue && check_short;
        end
    end

    genvar l;
    generate
        for (l = 0; l < 4; l = l + 1) begin : lane_take
            (* keep *)
            always @(posedge clk or posedge rst) begin
                if (rst) begin
                    take_ram[l]  <= 1'b0;
                    take_held[l] <= 1'b0;
                end else begin
                    take_ram[l]  <= issue && !bypass_next && lane_used[l];
                    take_held[l] <= issue && bypass_next && lane_used[l];
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (close_write)
            close_hold <= close_unit;
    end

    wire [35:0] check_unit = stage_close ? close_hold : read_check;
    wire [35:0] lane [0:3];

    generate
        for (l = 0; l < 4; l = l + 1) begin : lane_select
            assign lane[l] = (read_units[143-36*l -: 36] & {36{take_ram[l]}}) |
                             (word_held[143-36*l -: 36] & {36{take_held[l]}});
        end
    endgenerate

    wire [35:0] unit_first = lane[0] | (check_unit & {36{take_check_first}});
    wire [35:0] unit_last  = lane[3] | (check_unit & {36{take_check_last}});
    wire [1:0]  mark       = stage_valid ? 2'b10 : 2'b00;
    wire [1:0]  mark_first = stage_valid ? {1'b1, stage_word == 3'd0} : 2'b00;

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
        units_next = {mark, unit_last, mark, lane[2], mark, lane[1], mark_first, unit_first};
        count_next = 3'd0;
        if (stage_valid && !abort) begin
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
