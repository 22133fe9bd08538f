// Receive credits
module rx_credit #(
    parameter UNITS_AHEAD_LIMIT = 440,
    parameter FAR_RECORD_UNITS  = 44,
    parameter FAST_RECORD_UNITS = 15,
    parameter FAST_RESERVE_UNITS = 32,
    parameter FLUSH_UNITS       = 17
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        pin_rst,
    input  wire        link_up,
    input  wire        grant_allowed,
    input  wire [7:0]  accepted,
    input  wire [7:0]  general,
    input  wire [10:0] store_used,
    input  wire        frame_done,
    input  wire        frame_done_general,
    input  wire [11:0] out_units_queued,
    input  wire [5:0]  out_lines_held,
    input  wire [11:0] lines_three,
    input  wire [11:0] filled_slots,
    input  wire [12:0] later_split,
    input  wire        far_busy,
    input  wire        far_slow,
    input  wire [5:0]  far_queued,
    input  wire [4:0]  frame_limit,
    input  wire [4:0]  early_limit,
    input  wire        flush_want,
    output wire        flush_grant,
    input  wire        flush_done,
    output reg         credit_frame,
    output reg         credit_early
);

    // Register the counts as they arrive. The coalescer sends its counts two
    // cycles and its frame done one cycle after the state that they show, so
    // the frame count here falls in the same cycle in which the counts first
    // show the frame's last record, three cycles after it was placed. A
    // frame done that arrives any earlier would release records that no
    // count shows yet. The units queued are registered twice, and the first
    // register is free to be placed near the write scheduler. These
    // registers and the sums of the first step leave reset full, so that no
    // grant follows from cleared counts.
    reg [11:0] units_sent;
    reg [11:0] units_arrived;
    reg [5:0]  held_arrived;
    /* verilator lint_off UNUSEDSIGNAL */
    // The rule needs only half of the three-slot count
    reg [11:0] three_arrived;
    /* verilator lint_on UNUSEDSIGNAL */
    reg [12:0] later_arrived;
    /* verilator lint_off UNUSEDSIGNAL */
    // The rule needs only a quarter of the filled slots
    reg [11:0] filled_arrived;
    /* verilator lint_on UNUSEDSIGNAL */
    reg [10:0] store_arrived;
    reg        far_arrived;
    reg        slow_arrived;
    reg [5:0]  queued_arrived;
    reg        done_arrived;
    reg        done_general_arrived;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            units_sent           <= 12'hFFF;
            units_arrived        <= 12'hFFF;
            held_arrived         <= 6'h3F;
            three_arrived        <= 12'hFFF;
            filled_arrived       <= 12'hFFF;
            later_arrived        <= 13'h1FFF;
            store_arrived        <= 11'h7FF;
            far_arrived          <= 1'b1;
            slow_arrived         <= 1'b1;
            queued_arrived       <= 6'h3F;
            done_arrived         <= 1'b0;
            done_general_arrived <= 1'b0;
        end else begin
            units_sent           <= out_units_queued;
            units_arrived        <= units_sent;
            held_arrived         <= out_lines_held;
            three_arrived        <= lines_three;
            filled_arrived       <= filled_slots;
            later_arrived        <= later_split;
            store_arrived        <= store_used;
            far_arrived          <= far_busy;
            slow_arrived         <= far_slow;
            queued_arrived       <= far_queued;
            done_arrived         <= frame_done;
            done_general_arrived <= frame_done_general;
        end
    end

    reg [7:0] accepted_seen;
    reg [7:0] general_seen;
    reg       accepted_step;
    reg       general_step;
    reg [5:0] frame_out;
    reg [5:0] early_out;
    reg [6:0] accepted_undone;
    reg [6:0] general_unplaced;
    reg [1:0] frame_wait;
    reg [1:0] early_wait;
    reg [1:0] frame_rises;
    reg [1:0] early_rises;

    // The published count moves at most once per frame, 64 ns, so it steps
    // by one at most between two core cycles. Each step is registered
    // before it is counted, because the count comes from the receive FIFO
    // at the far side of the die. The step only moves a frame from the
    // credits out to the frames accepted, so the delay leaves F alone, and
    // a frame's last record is placed many cycles after its step.
    wire       placed        = done_arrived && done_general_arrived;

    // A frame is counted from its grant until frame_done: first as a credit
    // out, then as an accepted frame. F is registered from the next values
    // of both counts and saturated at 31, so that the room tables select on
    // register outputs alone. The general count is summed the same way.
    reg  [4:0] frames_now;
    reg  [7:0] general_total;

    // Rooms by frames in flight, kept as tables so that no adder follows the
    // frame count in its step. Where fewer lines have three slots than
    // records are in flight, frames leave FLUSH_UNITS of the limit free, so
    // that a timeout flush fits once the output has drained. A flush granted
    // and not yet seen in H costs FLUSH_UNITS more.
    localparam [13:0] AHEAD_LIMIT = UNITS_AHEAD_LIMIT;
    localparam [13:0] SHARED_LIMIT = UNITS_AHEAD_LIMIT - FLUSH_UNITS;
    localparam [13:0] FLUSH_LIMIT  = FLUSH_UNITS;

    function automatic [14:0] room_after(input [4:0] frames, input [13:0] per_frame, input [13:0] limit);
        reg [14:0] room;
        integer    f;
        begin
            room       = {1'b0, limit};
            room_after = 15'd0;
            for (f = 0; f < 32; f = f + 1) begin
                room = room - {1'b0, per_frame};
                room_after = room_after | (frames == f[4:0] ? room : 15'd0);
            end
        end
    endfunction

    // Rooms by frames in flight for the bound floor((N + S) / 3), one table
    // for each remainder of S / 3
    function automatic [14:0] room_thirds(input [4:0] frames, input [1:0] spare, input ahead,
                                          input [13:0] per_frame, input [13:0] limit);
        reg [14:0] records;
        reg [14:0] room;
        integer    f;
        begin
            room_thirds = 15'd0;
            for (f = 0; f < 32; f = f + 1) begin
                records = 15'd4 * ({10'd0, f[4:0]} + {14'd0, ahead});
                room    = {1'b0, limit} - (records >> 2) * {1'b0, per_frame} -
                          15'd17 * ((records + {13'd0, spare}) / 15'd3);
                room_thirds = room_thirds | (frames == f[4:0] ? room : 15'd0);
            end
        end
    endfunction

    // Engine time of the far records waiting, in output units, at the slow
    // level or at the level of decisions at the cached and parked tails
    localparam [13:0] FAR_UNITS = FAR_RECORD_UNITS;
    localparam [13:0] FAR_FRAME = 4 * FAR_RECORD_UNITS;
    localparam [13:0] FAST_UNITS = FAST_RECORD_UNITS;
    localparam [13:0] FAST_RESERVE = FAST_RESERVE_UNITS;

    function automatic [12:0] far_units(input [5:0] records, input slow);
        reg [13:0] units;
        integer    r;
        begin
            units     = 14'd0;
            far_units = 13'd0;
            for (r = 0; r < 64; r = r + 1) begin
                far_units = far_units | (records == r[5:0] ? units[12:0] : 13'd0);
                units = units + (slow ? FAR_UNITS : FAST_UNITS);
            end
        end
    endfunction

    // Evaluate the rule on one snapshot in two registered steps. With
    // A = U + 17 H, h = floor(min(T, 255) / 2) and F frames in flight,
    // 17 P = 34 (F + 1) + 17 min(h, 2 (F + 1)), so the rule holds when
    // A + 17 h <= limit - 17 - 34 (F + 1) or A <= limit - 68 (F + 1). Two
    // more forms hold where few lines have two or more slots filled. With S
    // the slots filled after the first of each line and K all slots filled,
    // P is also at most floor((N + S) / 3) and F + 1 + floor(K / 4). A also
    // holds the engine time of the far records waiting, and while the far
    // path is busy every record in flight is charged as a far record.
    reg [12:0] ahead_first;
    reg [14:0] room_one;
    reg [14:0] room_two;
    reg [14:0] room_three [0:2];
    reg [1:0]  later_spare_first;
    reg        later_off_first;
    reg [14:0] room_four;
    reg        frame_limit_ok;
    reg        frame_fits;

    reg [11:0] store_need;
    reg        early_limit_ok;
    reg        early_fits;

    // Timeout flush charge and verdict
    reg        flush_out;
    reg        flush_done_arrived;
    reg [14:0] flush_room_one;
    reg [14:0] flush_room_two;
    reg [14:0] flush_room_three [0:2];
    reg [14:0] flush_room_four;
    reg        flush_clear;
    reg        flush_fits;

    wire [4:0]  general_now   = general_total[7:5] != 3'd0 ? 5'd31 : general_total[4:0];
    wire [6:0]  three_half    = three_arrived[11:8] != 4'd0 ? 7'h7F : three_arrived[7:1];
    wire [10:0] held_units    = {held_arrived, 4'd0} + {4'd0, held_arrived};
    wire [11:0] three_units   = {1'b0, three_half, 4'd0} + {5'd0, three_half};

    // Leave a form out while its count is 256 or more. That keeps the
    // tables to eight bits and only makes the rule stricter. S comes split
    // into 17 floor(S / 3) and S mod 3, all ones for a form left out.
    wire        later_off     = &later_arrived;
    wire [1:0]  later_spare   = later_arrived[1:0];
    wire [10:0] later_units   = later_arrived[12:2];
    wire        filled_off    = filled_arrived[11:8] != 4'd0;
    wire [5:0]  filled_fourth = filled_arrived[7:2];
    wire [10:0] filled_units  = {1'b0, filled_fourth, 4'd0} + {5'd0, filled_fourth};
    // At the fast level the engine and the output overlap, so a record
    // in flight costs 17 units if it completes a line and FAST_UNITS
    // otherwise, and FAST_RESERVE covers the last line's own decision and
    // reads. The whole form keeps the flush line free here, because at 68
    // units a frame against 64 it can hold where T is below N. The S and K
    // forms keep the tables of the slow level, which charge more.
    wire        fast_arrived  = far_arrived && !slow_arrived;
    wire [14:0] room_one_base =
        fast_arrived ? (flush_out ? room_after(frames_now, 14'd34 + 2 * FAST_UNITS,
                                               SHARED_LIMIT - FAST_RESERVE - FLUSH_LIMIT)
                                  : room_after(frames_now, 14'd34 + 2 * FAST_UNITS, SHARED_LIMIT - FAST_RESERVE)) :
        far_arrived ? (flush_out ? room_after(frames_now, 14'd34 + 4 * FAR_UNITS, SHARED_LIMIT - FLUSH_LIMIT)
                                 : room_after(frames_now, 14'd34 + 4 * FAR_UNITS, SHARED_LIMIT))
                    : (flush_out ? room_after(frames_now, 14'd34, SHARED_LIMIT - FLUSH_LIMIT)
                                 : room_after(frames_now, 14'd34, SHARED_LIMIT));
    wire [14:0] room_two_next =
        fast_arrived ? (flush_out ? room_after(frames_now, 14'd68, SHARED_LIMIT - FAST_RESERVE - FLUSH_LIMIT)
                                  : room_after(frames_now, 14'd68, SHARED_LIMIT - FAST_RESERVE)) :
        far_arrived ? (flush_out ? room_after(frames_now, 14'd68 + 4 * FAR_UNITS, AHEAD_LIMIT - FLUSH_LIMIT)
                                 : room_after(frames_now, 14'd68 + 4 * FAR_UNITS, AHEAD_LIMIT))
                    : (flush_out ? room_after(frames_now, 14'd68, AHEAD_LIMIT - FLUSH_LIMIT)
                                 : room_after(frames_now, 14'd68, AHEAD_LIMIT));

    // Look the room of the S form up for every remainder and select it in
    // the compare step, so that no table has the remainder among its
    // selects
    wire [14:0] room_three_base [0:2];
    wire [14:0] flush_three_base [0:2];

    genvar spare;
    generate
        for (spare = 0; spare < 3; spare = spare + 1) begin : thirds
            assign room_three_base[spare] =
                far_arrived ? (flush_out ? room_thirds(frames_now, spare[1:0], 1'b1, FAR_FRAME, SHARED_LIMIT - FLUSH_LIMIT)
                                         : room_thirds(frames_now, spare[1:0], 1'b1, FAR_FRAME, SHARED_LIMIT))
                            : (flush_out ? room_thirds(frames_now, spare[1:0], 1'b1, 14'd0, SHARED_LIMIT - FLUSH_LIMIT)
                                         : room_thirds(frames_now, spare[1:0], 1'b1, 14'd0, SHARED_LIMIT));
            assign flush_three_base[spare] =
                far_arrived ? room_thirds(frames_now, spare[1:0], 1'b0, FAR_FRAME, SHARED_LIMIT)
                            : room_thirds(frames_now, spare[1:0], 1'b0, 14'd0, SHARED_LIMIT);
        end
    endgenerate

    wire [14:0] room_three_now       = room_three[later_spare_first];
    wire [14:0] flush_room_three_now = flush_room_three[later_spare_first];
    wire [14:0] room_four_base =
        far_arrived ? (flush_out ? room_after(frames_now, 14'd17 + 4 * FAR_UNITS, SHARED_LIMIT - FLUSH_LIMIT)
                                 : room_after(frames_now, 14'd17 + 4 * FAR_UNITS, SHARED_LIMIT))
                    : (flush_out ? room_after(frames_now, 14'd17, SHARED_LIMIT - FLUSH_LIMIT)
                                 : room_after(frames_now, 14'd17, SHARED_LIMIT));

    // A flush adds no frame, so its rooms are those of F frames: one frame's
    // charge is added back to the limit of the table for F + 1
    wire [14:0] flush_one_base =
        fast_arrived ? room_after(frames_now, 14'd34 + 2 * FAST_UNITS,
                                  SHARED_LIMIT - FAST_RESERVE + 14'd34 + 2 * FAST_UNITS) :
        far_arrived ? room_after(frames_now, 14'd34 + 4 * FAR_UNITS, SHARED_LIMIT + 14'd34 + 4 * FAR_UNITS)
                    : room_after(frames_now, 14'd34, SHARED_LIMIT + 14'd34);
    wire [14:0] flush_two_next =
        fast_arrived ? room_after(frames_now, 14'd68, SHARED_LIMIT - FAST_RESERVE + 14'd68) :
        far_arrived ? room_after(frames_now, 14'd68 + 4 * FAR_UNITS, SHARED_LIMIT + 14'd68 + 4 * FAR_UNITS)
                    : room_after(frames_now, 14'd68, SHARED_LIMIT + 14'd68);
    wire [14:0] flush_four_base =
        far_arrived ? room_after(frames_now, 14'd17 + 4 * FAR_UNITS, SHARED_LIMIT + 14'd17 + 4 * FAR_UNITS)
                    : room_after(frames_now, 14'd17, SHARED_LIMIT + 14'd17);

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            ahead_first    <= 13'h1FFF;
            room_one       <= 15'd0;
            room_two       <= 15'd0;
            room_three[0]  <= 15'd0;
            room_three[1]  <= 15'd0;
            room_three[2]  <= 15'd0;
            later_spare_first <= 2'd0;
            later_off_first <= 1'b1;
            room_four      <= 15'd0;
            frame_limit_ok <= 1'b0;
            frame_fits     <= 1'b0;
            store_need     <= 12'hFFF;
            early_limit_ok <= 1'b0;
            early_fits     <= 1'b0;
        end else begin
            // Add the output terms and look up the rooms of the snapshot
            ahead_first    <= {1'b0, units_arrived} + {2'b00, held_units} + far_units(queued_arrived, slow_arrived);
            room_one       <= room_one_base - {3'b000, three_units};
            room_two       <= room_two_next;
            room_three[0]  <= room_three_base[0] - {4'd0, later_units};
            room_three[1]  <= room_three_base[1] - {4'd0, later_units};
            room_three[2]  <= room_three_base[2] - {4'd0, later_units};
            later_spare_first <= later_spare == 2'd3 ? 2'd0 : later_spare;
            later_off_first <= later_off;
            room_four      <= filled_off ? 15'h4000 : room_four_base - {4'd0, filled_units};
            frame_limit_ok <= frames_now < frame_limit;

            // Compare
            frame_fits <= frame_limit_ok &&
                          ((!room_one[14] && {1'b0, ahead_first} <= room_one[13:0]) ||
                           (!room_two[14] && {1'b0, ahead_first} <= room_two[13:0]) ||
                           (!later_off_first && !room_three_now[14] && {1'b0, ahead_first} <= room_three_now[13:0]) ||
                           (!room_four[14] && {1'b0, ahead_first} <= room_four[13:0]));

            // Early credits: the store keeps four entries for every general
            // frame granted and not yet placed, the new one included
            store_need     <= {1'b0, store_arrived} + {5'd0, general_now, 2'b00};
            early_limit_ok <= general_now < early_limit;
            early_fits     <= early_limit_ok && store_need <= 12'd1020;
        end
    end

    // Charge a timeout flush from its grant until H shows its image, and
    // judge the next one on the same snapshot as a frame
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            flush_done_arrived <= 1'b0;
            flush_out          <= 1'b0;
            flush_room_one     <= 15'd0;
            flush_room_two     <= 15'd0;
            flush_room_three[0] <= 15'd0;
            flush_room_three[1] <= 15'd0;
            flush_room_three[2] <= 15'd0;
            flush_room_four    <= 15'd0;
            flush_clear        <= 1'b0;
            flush_fits         <= 1'b0;
        end else begin
            flush_done_arrived <= flush_done;
            if (flush_grant)
                flush_out <= 1'b1;
            else if (flush_done_arrived)
                flush_out <= 1'b0;

            // Look up the rooms, then compare
            flush_room_one <= flush_one_base - {3'b000, three_units};
            flush_room_two <= flush_two_next;
            flush_room_three[0] <= flush_three_base[0] - {4'd0, later_units};
            flush_room_three[1] <= flush_three_base[1] - {4'd0, later_units};
            flush_room_three[2] <= flush_three_base[2] - {4'd0, later_units};
            flush_room_four  <= filled_off ? 15'h4000 : flush_four_base - {4'd0, filled_units};
            flush_clear    <= !flush_out && !frames_now[4];
            flush_fits     <= flush_clear &&
                              ((!flush_room_one[14] && {1'b0, ahead_first} <= flush_room_one[13:0]) ||
                               (!flush_room_two[14] && {1'b0, ahead_first} <= flush_room_two[13:0]) ||
                               (!later_off_first && !flush_room_three_now[14] &&
                                {1'b0, ahead_first} <= flush_room_three_now[13:0]) ||
                               (!flush_room_four[14] && {1'b0, ahead_first} <= flush_room_four[13:0]));
        end
    end

    // A verdict holds for the frame count of its snapshot, two cycles old,
    // so a grant also needs that count not to have risen since. It rises
    // only with a grant or with a frame accepted while no credit is out.
    wire frame_steady = frame_rises == 2'd0;
    wire early_steady = early_rises == 2'd0;

    wire frame_grant = link_up && grant_allowed && frame_wait == 2'd0 && frame_steady && frame_fits &&
                       !flush_want;
    wire early_grant = link_up && grant_allowed && early_wait == 2'd0 && early_steady && early_fits;

    // A timeout flush takes the verdict in place of a frame
    assign flush_grant = flush_want && frame_steady && flush_fits;

    // Every frame accepted in an epoch spent a credit of that epoch, resends
    // included, so the counts out clear at a restart and nothing of the old
    // epoch is kept. Accepted frames go on counting until they are placed.
    wire frame_take = accepted_step && frame_out != 6'd0;
    wire early_take = general_step && early_out != 6'd0;

    // Prepare both counts so that a grant only selects one
    wire [5:0] frame_kept = frame_out - {5'd0, frame_take};
    wire [5:0] frame_more = frame_out + {5'd0, !frame_take};
    wire [5:0] early_kept = early_out - {5'd0, early_take};
    wire [5:0] early_more = early_out + {5'd0, !early_take};

    wire [5:0] frame_out_next = !link_up ? 6'd0 : frame_grant ? frame_more : frame_kept;
    wire [5:0] early_out_next = !link_up ? 6'd0 : early_grant ? early_more : early_kept;

    // Count accepted frames until their last record is placed
    wire [6:0] undone_next =
        accepted_step && !done_arrived && accepted_undone != 7'd127 ? accepted_undone + 7'd1 :
        !accepted_step && done_arrived && accepted_undone != 7'd0 ? accepted_undone - 7'd1 :
        accepted_undone;
    wire [6:0] unplaced_next =
        general_step && !placed && general_unplaced != 7'd127 ? general_unplaced + 7'd1 :
        !general_step && placed && general_unplaced != 7'd0 ? general_unplaced - 7'd1 :
        general_unplaced;
    wire [7:0] frame_total_next = {2'b00, frame_out_next} + {1'b0, undone_next};

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            accepted_seen    <= 8'd0;
            general_seen     <= 8'd0;
            accepted_step    <= 1'b0;
            general_step     <= 1'b0;
            frame_out        <= 6'd0;
            early_out        <= 6'd0;
            accepted_undone  <= 7'd0;
            general_unplaced <= 7'd0;
            frames_now       <= 5'd0;
            general_total    <= 8'd0;
            frame_wait       <= 2'd0;
            early_wait       <= 2'd0;
            frame_rises      <= 2'd0;
            early_rises      <= 2'd0;
        end else begin
            accepted_seen <= accepted;
            general_seen  <= general;
            accepted_step <= accepted != accepted_seen;
            general_step  <= general != general_seen;

            frame_out        <= frame_out_next;
            early_out        <= early_out_next;
            accepted_undone  <= undone_next;
            general_unplaced <= unplaced_next;
            frames_now       <= frame_total_next[7:5] != 3'd0 ? 5'd31 : frame_total_next[4:0];
            general_total    <= {2'b00, early_out_next} + {1'b0, unplaced_next};

            frame_rises <= {frame_rises[0], frame_grant || flush_grant ||
                                            (accepted_step && frame_out == 6'd0)};
            early_rises <= {early_rises[0], early_grant || (general_step && early_out == 6'd0)};

            // Space toggles at least four cycles apart
            if (frame_grant)
                frame_wait <= 2'd3;
            else if (frame_wait != 2'd0)
                frame_wait <= frame_wait - 2'd1;

            if (early_grant)
                early_wait <= 2'd3;
            else if (early_wait != 2'd0)
                early_wait <= early_wait - 2'd1;
        end
    end

    // Keep the pin levels through a core reset, because the ASIC counts
    // every edge as a credit. Only the board reset clears them.
    always @(posedge clk or posedge pin_rst) begin
        if (pin_rst) begin
            credit_frame <= 1'b0;
            credit_early <= 1'b0;
        end else begin
            if (frame_grant)
                credit_frame <= ~credit_frame;
            if (early_grant)
                credit_early <= ~credit_early;
        end
    end

endmodule
