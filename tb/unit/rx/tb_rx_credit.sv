// Receive credit unit testbench
`timescale 1ns/1ps
module tb_rx_credit;

    localparam integer LIMIT = 440;
    localparam integer FLUSH_UNITS = 17;
    localparam integer FAR_UNITS = 44;
    localparam integer FAST_UNITS = 15;
    localparam integer FAST_RESERVE = 32;

    reg         clk = 0;
    reg         rst = 1;
    reg         link_up = 0;
    reg         grant_allowed = 0;
    reg  [7:0]  accepted = 0;
    reg  [7:0]  general = 0;
    reg  [10:0] store_used = 0;
    reg         frame_done = 0;
    reg         frame_done_general = 0;
    reg  [11:0] units = 0;
    reg  [5:0]  held = 0;
    reg  [11:0] three = 0;
    reg  [11:0] filled = 12'hFFF;
    reg  [11:0] later = 12'hFFF;

    // Exact slot counts of the lines, which the counts sent to the unit
    // may only exceed
    integer     filled_exact = 4095;
    integer     later_exact = 4095;
    reg         far = 0;
    reg         slow = 1;
    reg  [5:0]  queued = 0;
    reg  [4:0]  frame_limit = 8;
    reg  [4:0]  early_limit = 8;
    wire        credit_frame;
    wire        credit_early;

    // The coalescer sends its counts two cycles after the state that they
    // show and its frame done one cycle after; the scheduler count comes
    // straight from its adders
    reg  [5:0]  held_sum = 0;
    reg  [11:0] three_sum = 0;
    reg  [10:0] used_sum = 0;
    reg  [5:0]  held_port = 0;
    reg  [11:0] three_port = 0;
    reg  [11:0] filled_sum = 12'hFFF;
    reg  [11:0] filled_port = 12'hFFF;
    reg  [12:0] later_sum = 13'h1FFF;
    reg  [12:0] later_port = 13'h1FFF;
    reg  [10:0] used_port = 0;
    reg         far_sum = 0;
    reg         far_port = 0;
    reg         slow_sum = 1;
    reg         slow_port = 1;
    reg  [5:0]  queued_sum = 0;
    reg  [5:0]  queued_port = 0;
    reg         done_port = 0;
    reg         done_general_port = 0;

    always @(posedge clk) begin
        held_sum          <= held;
        three_sum         <= three;
        used_sum          <= store_used;
        held_port         <= held_sum;
        three_port        <= three_sum;
        filled_sum        <= filled;
        filled_port       <= filled_sum;
        later_sum         <= later < 256 ? {11'(17 * (later / 3)), 2'(later % 3)} : 13'h1FFF;
        later_port        <= later_sum;
        used_port         <= used_sum;
        far_sum           <= far;
        far_port          <= far_sum;
        slow_sum          <= slow;
        slow_port         <= slow_sum;
        queued_sum        <= queued;
        queued_port       <= queued_sum;
        done_port         <= frame_done;
        done_general_port <= frame_done_general;
    end

    rx_credit #(.UNITS_AHEAD_LIMIT(LIMIT), .FLUSH_UNITS(FLUSH_UNITS)) dut (
        .clk(clk), .rst(rst), .pin_rst(rst), .link_up(link_up), .grant_allowed(grant_allowed),
        .accepted(accepted), .general(general), .store_used(used_port),
        .frame_done(done_port), .frame_done_general(done_general_port),
        .out_units_queued(units), .out_lines_held(held_port), .lines_three(three_port),
        .filled_slots(filled_port), .later_split(later_port),
        .far_busy(far_port), .far_slow(slow_port), .far_queued(queued_port),
        .frame_limit(frame_limit), .early_limit(early_limit),
        .flush_want(1'b0), .flush_grant(), .flush_done(1'b0),
        .credit_frame(credit_frame), .credit_early(credit_early)
    );

    always #6.667 clk = ~clk;

    integer errors = 0;
    integer grants = 0;
    integer early_grants = 0;
    integer tight_grants = 0;
    integer tight_early = 0;
    integer far_grants = 0;
    integer fast_grants = 0;
    integer slot_grants = 0;
    integer blocked_by_rule = 0;

    // Most lines that n records can complete with t three-slot lines, s
    // slots filled after the first of each line and k slots filled in all.
    // Counts of 256 or more are not used.
    function automatic integer completable(input integer n, input integer t, input integer s,
                                           input integer k);
        integer m;
        begin
            m = t < n ? t : n;
            completable = m + (n - m) / 2;
            if (s < 256 && (n + s) / 3 < completable) completable = (n + s) / 3;
            if (k < 256 && (n + k) / 4 < completable) completable = (n + k) / 4;
        end
    endfunction

    function automatic integer units_charged(input integer records, input integer u, input integer h,
                                             input integer t);
        units_charged = u + 17 * h + 17 * completable(records, t, later_exact, filled_exact);
    endfunction

    // The same without the slot counts, to tell the grants of their forms
    function automatic integer units_without_slots(input integer records, input integer u, input integer h,
                                                   input integer t);
        units_without_slots = u + 17 * h + 17 * completable(records, t, 4096, 4096);
    endfunction

    // The same with the engine time of the far records waiting and of every
    // record in flight, while the far path is busy. At the slow level (1)
    // every record costs FAR_UNITS on top of its line. At the fast level (2)
    // the engine and the output overlap, so a record costs 17 units if it
    // completes a line and FAST_UNITS otherwise, and FAST_RESERVE once.
    function automatic integer far_charged(input integer records, input integer u, input integer h,
                                           input integer t, input integer w, input integer level);
        integer lines;
        begin
            lines = completable(records, t, later_exact, filled_exact);
            if (level == 2)
                far_charged = u + 17 * h + FAST_UNITS * (records + w) + (17 - FAST_UNITS) * lines +
                              FAST_RESERVE;
            else
                far_charged = units_charged(records, u, h, t) + (level == 1 ? FAR_UNITS * (records + w) : 0);
        end
    endfunction

    // Limit of a frame grant: frames leave a flush line free unless every
    // record in flight can complete a three-slot line
    function automatic integer frame_limit_units(input integer records, input integer t);
        frame_limit_units = t >= records ? LIMIT : LIMIT - FLUSH_UNITS;
    endfunction

    // The limit of the charge that the slot forms allow, which always keep
    // the flush line free
    function automatic integer charge_limit(input integer records, input integer t);
        integer m;
        begin
            m = t < records ? t : records;
            charge_limit = m + (records - m) / 2 > completable(records, t, later_exact, filled_exact) ?
                           LIMIT - FLUSH_UNITS : frame_limit_units(records, t);
        end
    endfunction

    // At the fast level every form keeps the flush line free
    function automatic integer far_limit(input integer records, input integer t, input integer level);
        far_limit = level == 2 ? LIMIT - FLUSH_UNITS : charge_limit(records, t);
    endfunction

    // Frame credits that the rule allows with nothing in flight
    function automatic integer expected_credits(input integer u, input integer h, input integer t,
                                                input integer limit);
        begin
            expected_credits = 0;
            for (integer f = 0; f < limit; f = f + 1)
                if (units_charged(4 * (f + 1), u, h, t) <= charge_limit(4 * (f + 1), t))
                    expected_credits = f + 1;
        end
    endfunction

    function automatic integer expected_far_credits(input integer u, input integer h, input integer t,
                                                    input integer w, input integer level);
        begin
            expected_far_credits = 0;
            for (integer f = 0; f < 8; f = f + 1)
                if (far_charged(4 * (f + 1), u, h, t, w, level) <= far_limit(4 * (f + 1), t, level))
                    expected_far_credits = f + 1;
        end
    endfunction

    // Credits and records of the testbench, apart from the unit's own. A
    // record not yet placed counts four to a credit held or a frame not yet
    // started, and the frame being placed counts the records it has left.
    // The exact rule counts every record once: by its effect on U, H and T
    // once placed, and as a record in flight before.
    integer credits_held = 0;
    integer early_held = 0;
    integer undone = 0;
    integer undone_seen = 0;
    integer general_undone = 0;
    integer records_unplaced = 0;
    integer general_unplaced = 0;
    reg     last_frame = 0;
    reg     last_early = 0;
    reg     done_seen = 0;
    integer far_age = 0;
    integer slow_age = 0;
    integer far_settled;

    // Charge the far path from the sixth cycle that it is busy, when the
    // unit's snapshot can show it, and its slow level likewise. Until then
    // the lower charge is the one that the unit must keep.
    always @(posedge clk) far_age <= far ? (far_age < 8 ? far_age + 1 : 8) : 0;
    always @(posedge clk) slow_age <= slow ? (slow_age < 8 ? slow_age + 1 : 8) : 0;

    // Follow the frame done as far as the unit's frame count
    always @(posedge clk) begin
        done_seen <= done_port;
        if (done_seen) undone_seen = undone_seen - 1;
    end

    // Check that every frame done finds its accepted frame counted, since
    // a done that meets an empty count is lost and leaves F one too high
    // for good
    integer done_before_step = 0;

    always @(posedge clk) begin
        if (!rst && dut.done_arrived && dut.accepted_undone == 7'd0 && !dut.accepted_step) begin
            done_before_step = done_before_step + 1;
            errors = errors + 1;
            if (done_before_step < 5)
                $display("tb_rx_credit: ERROR at %0t frame done before its accepted step was counted", $time);
        end
    end

    // Count the toggles of both pins, then check each grant against the
    // rule on the current, exact values
    always @(negedge clk) begin
        if (credit_frame != last_frame) begin
            credits_held = credits_held + 1;
            records_unplaced = records_unplaced + 4;
        end
        if (credit_early != last_early) begin
            early_held = early_held + 1;
            general_unplaced = general_unplaced + 4;
        end
        last_frame = credit_frame;
        last_early = credit_early;

        far_settled = far_age < 7 ? 0 : slow_age >= 7 ? 1 : 2;
        if (!rst && dut.frame_grant) begin
            grants = grants + 1;
            if ((credits_held + undone_seen > 31 ? 31 : credits_held + undone_seen) != dut.frames_now) begin
                errors = errors + 1;
                $display("tb_rx_credit: ERROR at %0t frames in flight %0d, unit counts %0d",
                         $time, credits_held + undone_seen, dut.frames_now);
            end
            if (credits_held + undone >= frame_limit ||
                far_charged(records_unplaced + 4, units, held, three, queued, far_settled) > LIMIT) begin
                errors = errors + 1;
                if (errors < 10)
                    $display("tb_rx_credit: ERROR at %0t grant with %0d frames, %0d records in flight, U %0d H %0d T %0d W %0d far %0d charges %0d units",
                             $time, credits_held + undone, records_unplaced, units, held, three, queued,
                             far_settled, far_charged(records_unplaced + 4, units, held, three, queued, far_settled));
            end
            if (far_charged(records_unplaced + 4, units, held, three, queued, far_settled) >
                frame_limit_units(records_unplaced + 4, three) - 17)
                tight_grants = tight_grants + 1;
            if (far_settled == 1) far_grants = far_grants + 1;
            if (far_settled == 2) fast_grants = fast_grants + 1;
            if (units_without_slots(records_unplaced + 4, units, held, three) >
                frame_limit_units(records_unplaced + 4, three))
                slot_grants = slot_grants + 1;
        end

        if (!rst && dut.early_grant) begin
            early_grants = early_grants + 1;
            if (early_held + general_undone >= early_limit ||
                store_used + general_unplaced + 4 > 1024) begin
                errors = errors + 1;
                if (errors < 10)
                    $display("tb_rx_credit: ERROR at %0t early grant with %0d general frames, store %0d used and %0d general records in flight",
                             $time, early_held + general_undone, store_used, general_unplaced);
            end
            if (store_used + general_unplaced + 4 > 1020)
                tight_early = tight_early + 1;
        end

        if (!rst && link_up && grant_allowed && !dut.frame_grant && dut.frame_wait == 2'd0 &&
            credits_held + undone < frame_limit)
            blocked_by_rule = blocked_by_rule + 1;
    end

    // Credits held by the ASIC are lost when the link leaves UP
    task automatic drop_credits();
        begin
            records_unplaced = records_unplaced - 4 * credits_held;
            general_unplaced = general_unplaced - 4 * early_held;
            credits_held = 0;
            early_held = 0;
        end
    endtask

    task automatic restart();
        begin
            rst = 1;
            link_up = 0;
            grant_allowed = 0;
            accepted = 0;
            general = 0;
            frame_done = 0;
            frame_done_general = 0;
            repeat (3) @(posedge clk);
            #1 rst = 0;
            credits_held = 0;
            early_held = 0;
            undone = 0;
            undone_seen = 0;
            general_undone = 0;
            records_unplaced = 0;
            general_unplaced = 0;
            @(posedge clk);
            #1 link_up = 1;
            grant_allowed = 1;
        end
    endtask

    // Grant from an empty link and compare the count with the rule
    task automatic edge_case(input integer u, input integer h, input integer t, input integer limit);
        integer expected;
        begin
            units = u[11:0];
            held = h[5:0];
            three = t[11:0];
            frame_limit = limit[4:0];
            restart();
            repeat (200) @(posedge clk);
            expected = expected_credits(u, h, t, limit);
            if (credits_held != expected) begin
                errors = errors + 1;
                $display("tb_rx_credit: ERROR U %0d H %0d T %0d limit %0d granted %0d, rule allows %0d",
                         u, h, t, limit, credits_held, expected);
            end else begin
                $display("tb_rx_credit: U %0d H %0d T %0d limit %0d granted %0d as the rule allows",
                         u, h, t, limit, credits_held);
            end
        end
    endtask

    // Grant from an empty link with slot counts
    task automatic slot_case(input integer u, input integer t, input integer s, input integer k,
                             input integer limit);
        begin
            later = s[11:0];
            filled = k[11:0];
            later_exact = s;
            filled_exact = k;
            $display("tb_rx_credit: slots after the first %0d, filled %0d", s, k);
            edge_case(u, 0, t, limit);
            later = 12'hFFF;
            filled = 12'hFFF;
            later_exact = 4095;
            filled_exact = 4095;
        end
    endtask

    // Grant early credits against the store and compare
    task automatic early_case(input integer used, input integer expected);
        begin
            units = 0;
            held = 0;
            three = 0;
            store_used = used[10:0];
            restart();
            repeat (200) @(posedge clk);
            if (early_held != expected) begin
                errors = errors + 1;
                $display("tb_rx_credit: ERROR store %0d used, %0d early credits, expected %0d",
                         used, early_held, expected);
            end else begin
                $display("tb_rx_credit: store %0d used, %0d early credits as expected", used, early_held);
            end
            store_used = 0;
        end
    endtask

    // Take the link down with frames accepted and not done; they still
    // count after the restart, whatever epoch granted them
    task automatic restart_with_frames(input integer frames);
        begin
            units = 0;
            held = 0;
            three = 0;
            frame_limit = 8;
            restart();
            repeat (100) @(posedge clk);
            for (integer i = 0; i < frames; i = i + 1) begin
                #1 accepted = accepted + 8'd1;
                credits_held = credits_held - 1;
                undone = undone + 1;
                undone_seen = undone_seen + 1;
                repeat (6) @(posedge clk);
            end
            #1 link_up = 0;
            @(negedge clk);
            #1 drop_credits();
            repeat (4) @(posedge clk);
            #1 link_up = 1;
            repeat (100) @(posedge clk);
            if (credits_held != 8 - frames) begin
                errors = errors + 1;
                $display("tb_rx_credit: ERROR %0d frames not done across a restart, %0d credits after it, expected %0d",
                         frames, credits_held, 8 - frames);
            end else begin
                $display("tb_rx_credit: %0d frames not done across a restart, %0d credits after it as expected",
                         frames, credits_held);
            end
        end
    endtask

    // Hold five credits at the rule's edge with one three-slot line, then
    // place a frame whose last record completes that line as the frame is
    // done. Were the frame released before the counts show the line, the
    // room of a sixth credit would open for a cycle.
    task automatic done_meets_count();
        begin
            units = LIMIT - FLUSH_UNITS - 170;
            held = 0;
            three = 1;
            frame_limit = 8;
            restart();
            repeat (100) @(posedge clk);
            #1 accepted = accepted + 8'd1;
            credits_held = credits_held - 1;
            undone = undone + 1;
            undone_seen = undone_seen + 1;
            repeat (10) @(posedge clk);
            for (integer i = 0; i < 4; i = i + 1) begin
                #1 records_unplaced = records_unplaced - 1;
                if (i == 3) begin
                    three = 0;
                    held = 1;
                    frame_done = 1;
                    undone = undone - 1;
                end
                @(posedge clk);
            end
            #1 frame_done = 0;
            repeat (50) @(posedge clk);
            if (credits_held != 4) begin
                errors = errors + 1;
                $display("tb_rx_credit: ERROR a frame done with its last line, %0d credits after it, expected 4",
                         credits_held);
            end else begin
                $display("tb_rx_credit: a frame done with its last line, %0d credits after it as expected",
                         credits_held);
            end
        end
    endtask

    // Hold five credits at the edge of the filled-slot form, then place a
    // frame whose four records each fill a slot as the frame is done. Were
    // the frame released before the count shows its last slot, the room of
    // a sixth credit would open for a cycle.
    task automatic done_meets_slots();
        begin
            units = LIMIT - FLUSH_UNITS - 85;
            held = 0;
            three = 0;
            filled = 0;
            filled_exact = 0;
            frame_limit = 8;
            restart();
            repeat (100) @(posedge clk);
            #1 accepted = accepted + 8'd1;
            credits_held = credits_held - 1;
            undone = undone + 1;
            undone_seen = undone_seen + 1;
            repeat (10) @(posedge clk);
            for (integer i = 0; i < 4; i = i + 1) begin
                #1 records_unplaced = records_unplaced - 1;
                filled = filled + 12'd1;
                filled_exact = filled_exact + 1;
                if (i == 3) begin
                    frame_done = 1;
                    undone = undone - 1;
                end
                @(posedge clk);
            end
            #1 frame_done = 0;
            repeat (50) @(posedge clk);
            if (credits_held != 4) begin
                errors = errors + 1;
                $display("tb_rx_credit: ERROR a frame done with its last slot, %0d credits after it, expected 4",
                         credits_held);
            end else begin
                $display("tb_rx_credit: a frame done with its last slot, %0d credits after it as expected",
                         credits_held);
            end
            filled = 12'hFFF;
            filled_exact = 4095;
        end
    endtask

    // Traffic of records that fill the lines one slot at a time. The unit
    // sees the counts late, as the coalescer sends them, while every grant
    // is checked against the counts of this cycle.
    integer seed = 1;

    function automatic integer chance(input integer sixteenths);
        chance = ($unsigned($random(seed)) % 16) < sixteenths;
    endfunction

    // A record completes a three-slot line, fills the third slot of a line,
    // fills the second slot, or starts a line
    task automatic fill_slot(inout integer t, inout integer h, inout integer pairs, inout integer singles);
        integer choice;
        begin
            choice = $unsigned($random(seed)) % 16;
            if (t > 0 && choice < 6) begin
                t = t - 1;
                h = h + 1;
            end else if (pairs > 0 && choice < 11) begin
                pairs = pairs - 1;
                t = t + 1;
            end else if (singles > 0 && choice < 14) begin
                singles = singles - 1;
                pairs = pairs + 1;
            end else if (singles < 200) begin
                singles = singles + 1;
            end
        end
    endtask

    task automatic lagged_traffic(input integer cycles);
        integer u, h, t, w, pairs, singles, used, stored, slot_left;
        integer waiting, left, gap, drain, mode, mode_left, far_left, slow_left;
        reg [63:0] general_flags;
        reg        left_general;
        reg        far_phase;
        begin
            u = 0;
            h = 0;
            t = 5;
            pairs = 20;
            singles = 40;
            stored = 4096;
            slot_left = 3000;
            used = 900;
            waiting = 0;
            left = 0;
            gap = 0;
            mode = 1;
            mode_left = 1000;
            w = 0;
            far_left = 5000;
            far_phase = 0;
            far = 0;
            slow = 1;
            slow_left = 3000;
            queued = 0;
            general_flags = 64'd0;
            left_general = 0;
            units = 0;
            held = 0;
            three = 5;
            later = 12'hFFF;
            filled = 12'hFFF;
            store_used = 900;
            frame_limit = 8;
            early_limit = 8;
            restart();
            for (integer c = 0; c < cycles; c = c + 1) begin
                @(posedge clk);
                #1;
                frame_done = 0;
                frame_done_general = 0;

                // Drop the link now and then, which clears the credits out
                if (($random(seed) & 8191) == 0) begin
                    link_up = 0;
                    @(negedge clk);
                    #1 drop_credits();
                    repeat (4) @(posedge clk);
                    #1 link_up = 1;
                end

                // Busy the far path for a while, and let it go idle once its
                // last far record is decided
                far_left = far_left - 1;
                if (far_left <= 0) begin
                    far_phase = !far_phase;
                    far_left = (far_phase ? 2000 : 6000) + $unsigned($random(seed)) % 6000;
                end
                if (far_phase) far = 1;
                else if (w == 0) far = 0;

                // Switch between the slow and the fast level of the charge
                slow_left = slow_left - 1;
                if (slow_left <= 0) begin
                    slow = !slow;
                    slow_left = 200 + $unsigned($random(seed)) % 3000;
                end

                // Decide a far record now and then, about one in 16 cycles
                if (w > 0 && chance(1)) begin
                    w = w - 1;
                    fill_slot(t, h, pairs, singles);
                end

                // Send the slot counts as 4,095 for a while, as the
                // coalescer does while its store is in use, or let them
                // bind with a margin above the exact sums
                slot_left = slot_left - 1;
                if (slot_left <= 0) begin
                    stored = stored >= 4096 ? $unsigned($random(seed)) % 24 : 4096;
                    slot_left = 1000 + $unsigned($random(seed)) % 4000;
                end

                // Place a record of the oldest frame, while the far path is
                // busy now and then as a far record. A general record takes
                // a store entry.
                if (chance(13)) begin
                    if (left == 0 && waiting > 0) begin
                        left = 4;
                        left_general = general_flags[0];
                        general_flags = general_flags >> 1;
                        waiting = waiting - 1;
                    end
                    if (left > 0) begin
                        if (far_phase && w < 60 && chance(8))
                            w = w + 1;
                        else
                            fill_slot(t, h, pairs, singles);
                        if (left_general) begin
                            used = used + 1;
                            general_unplaced = general_unplaced - 1;
                        end
                        records_unplaced = records_unplaced - 1;
                        left = left - 1;
                        if (left == 0) begin
                            frame_done = 1;
                            frame_done_general = left_general;
                            undone = undone - 1;
                            if (left_general) general_undone = general_undone - 1;
                        end
                    end
                end

                // Move held lines to the output and send units, with the
                // output stalled, slow or fast for a while
                mode_left = mode_left - 1;
                if (mode_left <= 0) begin
                    mode = $unsigned($random(seed)) % 3;
                    mode_left = 300 + $unsigned($random(seed)) % 3000;
                end
                if (h > 0 && u < 4000 && chance(5)) begin
                    h = h - 1;
                    u = u + 17;
                end
                drain = mode == 0 ? 0 : mode == 1 ? $unsigned($random(seed)) % 4 : 3 + chance(6);
                u = u > drain ? u - drain : 0;

                // Free store entries
                if (used > 0 && chance(mode == 2 ? 4 : 1)) used = used - 1;

                // Send a frame on a held credit, one per 64 ns at most, and
                // make it general when an early credit is held too
                gap = gap - 1;
                if (credits_held > 0 && gap <= 0 && chance(8)) begin
                    if (early_held > 0 && chance(8)) begin
                        general = general + 8'd1;
                        early_held = early_held - 1;
                        general_undone = general_undone + 1;
                        general_flags[waiting] = 1'b1;
                    end else begin
                        general_flags[waiting] = 1'b0;
                    end
                    accepted = accepted + 8'd1;
                    credits_held = credits_held - 1;
                    undone = undone + 1;
                    undone_seen = undone_seen + 1;
                    waiting = waiting + 1;
                    gap = 5;
                end

                units = u[11:0];
                held = h > 63 ? 6'd63 : h[5:0];
                three = t[11:0];
                later_exact = pairs + 2 * t + w;
                filled_exact = singles + 2 * pairs + 3 * t + w;
                later = later_exact + stored > 4095 ? 12'hFFF : 12'(later_exact + stored);
                filled = filled_exact + stored > 4095 ? 12'hFFF : 12'(filled_exact + stored);
                queued = w[5:0];
                store_used = used[10:0];
            end
            frame_done = 0;
            frame_done_general = 0;
            far = 0;
            slow = 1;
            queued = 0;
            later = 12'hFFF;
            filled = 12'hFFF;
            later_exact = 4095;
            filled_exact = 4095;
        end
    endtask

    // Grant from an empty link while the far path is busy, at the slow
    // level (1) or the fast level (2)
    task automatic far_case(input integer u, input integer t, input integer w, input integer level);
        integer expected;
        begin
            units = u[11:0];
            held = 0;
            three = t[11:0];
            far = 1;
            slow = level == 1;
            queued = w[5:0];
            frame_limit = 8;
            restart();
            repeat (200) @(posedge clk);
            expected = expected_far_credits(u, 0, t, w, level);
            if (credits_held != expected) begin
                errors = errors + 1;
                $display("tb_rx_credit: ERROR far path busy at level %0d, U %0d T %0d W %0d granted %0d, rule allows %0d",
                         level, u, t, w, credits_held, expected);
            end else begin
                $display("tb_rx_credit: far path busy at level %0d, U %0d T %0d W %0d granted %0d as the rule allows",
                         level, u, t, w, credits_held);
            end
            far = 0;
            slow = 1;
            queued = 0;
            three = 0;
        end
    endtask

    initial begin
        if (!$value$plusargs("seed=%d", seed)) seed = 1;

        // Edges of the rule with nothing in flight
        edge_case(0, 0, 0, 8);
        edge_case(0, 0, 0, 15);
        edge_case(0, 0, 4095, 8);
        edge_case(LIMIT - 340, 0, 4095, 8);
        edge_case(LIMIT - 339, 0, 4095, 8);
        edge_case(LIMIT - 357, 1, 4095, 8);
        edge_case(LIMIT - 356, 1, 4095, 8);
        edge_case(0, 0, 2 * (LIMIT / 17) - 31, 8);
        edge_case(0, 0, 2 * (LIMIT / 17) - 30, 8);
        edge_case(0, 0, 255, 8);
        edge_case(0, 0, 256, 8);
        edge_case(LIMIT - 272, 0, 1, 8);
        edge_case(LIMIT - 271, 0, 1, 8);
        edge_case(LIMIT - 68, 0, 0, 8);
        edge_case(LIMIT - 67, 0, 0, 8);
        edge_case(0, (LIMIT - 34) / 17, 0, 8);
        edge_case(0, (LIMIT - 34) / 17 + 1, 0, 8);
        edge_case(4095, 63, 4095, 8);

        // Edges of the slot forms, each remainder of S / 3, and counts that
        // leave a form out
        slot_case(0, 0, 0, 0, 15);
        slot_case(0, 0, 4095, 4095, 15);
        slot_case(LIMIT - FLUSH_UNITS - 136, 0, 4095, 0, 8);
        slot_case(LIMIT - FLUSH_UNITS - 135, 0, 4095, 0, 8);
        slot_case(LIMIT - FLUSH_UNITS - 136, 0, 4095, 3, 8);
        slot_case(LIMIT - FLUSH_UNITS - 153, 0, 4095, 4, 8);
        slot_case(LIMIT - FLUSH_UNITS - 152, 0, 4095, 4, 8);
        slot_case(LIMIT - FLUSH_UNITS - 204, 0, 5, 4095, 8);
        slot_case(LIMIT - FLUSH_UNITS - 203, 0, 5, 4095, 8);
        slot_case(LIMIT - FLUSH_UNITS - 187, 0, 1, 4095, 8);
        slot_case(LIMIT - FLUSH_UNITS - 186, 0, 1, 4095, 8);
        slot_case(LIMIT - FLUSH_UNITS - 187, 0, 2, 4095, 8);
        slot_case(LIMIT - FLUSH_UNITS - 186, 0, 2, 4095, 8);
        slot_case(LIMIT - FLUSH_UNITS - 170, 0, 2, 4095, 7);
        slot_case(LIMIT - FLUSH_UNITS - 169, 0, 2, 4095, 7);
        slot_case(LIMIT - FLUSH_UNITS - 170, 0, 0, 4095, 8);
        slot_case(LIMIT - FLUSH_UNITS - 169, 0, 0, 4095, 8);
        slot_case(0, 0, 255, 255, 15);
        slot_case(0, 0, 256, 256, 15);
        slot_case(0, 20, 30, 70, 15);
        slot_case(LIMIT - 408, 40, 90, 130, 15);
        slot_case(LIMIT - 340, 8, 16, 24, 15);

        // Store reservation of the early credits
        early_case(1024 - 32, 8);
        early_case(1024 - 31, 7);
        early_case(1024 - 4, 1);
        early_case(1024 - 3, 0);

        // Frames in the FIFO across a restart
        restart_with_frames(5);

        // Engine time of the far path
        far_case(0, 0, 0, 1);
        far_case(LIMIT - 420, 0, 0, 1);
        far_case(LIMIT - 419, 0, 0, 1);
        far_case(0, 0, (LIMIT - 210) / FAR_UNITS, 1);
        far_case(0, 0, (LIMIT - 210) / FAR_UNITS + 1, 1);
        far_case(0, 0, 63, 1);
        far_case(LIMIT - 244, 255, 0, 1);
        far_case(LIMIT - 243, 255, 0, 1);

        // The fast level: the half form at 64 units a frame and the whole
        // form at 68, both with the reserve and the flush line, and the far
        // records waiting
        far_case(0, 0, 0, 2);
        far_case(LIMIT - FLUSH_UNITS - FAST_RESERVE - 192, 0, 0, 2);
        far_case(LIMIT - FLUSH_UNITS - FAST_RESERVE - 191, 0, 0, 2);
        far_case(LIMIT - FLUSH_UNITS - FAST_RESERVE - 340, 255, 0, 2);
        far_case(LIMIT - FLUSH_UNITS - FAST_RESERVE - 339, 255, 0, 2);
        far_case(0, 0, 4, 2);
        far_case(0, 0, 5, 2);
        far_case(0, 0, 63, 2);

        // A frame done and its last line arriving together
        done_meets_count();
        done_meets_slots();

        // Records placed while the counts travel, left out with +directed
        if ($test$plusargs("directed")) begin
            $display("tb_rx_credit: directed cases only");
        end else begin
            lagged_traffic(200000);
            $display("tb_rx_credit: lagged traffic, %0d grants, %0d within 17 units of the limit, %0d cycles held by the rule",
                     grants, tight_grants, blocked_by_rule);
            $display("tb_rx_credit: lagged traffic, %0d early grants, %0d within 4 entries of the store",
                     early_grants, tight_early);
            $display("tb_rx_credit: lagged traffic, %0d grants while the far path was busy, %0d of them at the fast level",
                     far_grants + fast_grants, fast_grants);
            $display("tb_rx_credit: lagged traffic, %0d grants that only the slot forms allow", slot_grants);
            if (tight_grants < 100 || tight_early < 20 || far_grants < 100 || fast_grants < 100 ||
                slot_grants < 100) begin
                errors = errors + 1;
                $display("tb_rx_credit: ERROR too few grants near the limits to test them");
            end
        end

        if (errors == 0) $display("PASS tb_rx_credit");
        else $display("FAIL tb_rx_credit: %0d errors", errors);
        $finish;
    end

endmodule
