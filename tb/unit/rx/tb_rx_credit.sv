// Receive credit unit testbench
`timescale 1ns/1ps
module tb_rx_credit;

    localparam integer LIMIT = 423;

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
    reg  [4:0]  frame_limit = 8;
    reg  [4:0]  early_limit = 8;
    wire        credit_frame;
    wire        credit_early;

    rx_credit dut (
        .clk(clk), .rst(rst), .link_up(link_up), .grant_allowed(grant_allowed),
        .accepted(accepted), .general(general), .store_used(store_used),
        .frame_done(frame_done), .frame_done_general(frame_done_general),
        .out_units_queued(units), .out_lines_held(held), .lines_three(three),
        .frame_limit(frame_limit), .early_limit(early_limit),
        .credit_frame(credit_frame), .credit_early(credit_early)
    );

    always #6.667 clk = ~clk;

    integer errors = 0;
    integer grants = 0;
    integer tight_grants = 0;
    integer blocked_by_rule = 0;

    // Most lines that n records can complete with t three-slot lines
    function automatic integer completable(input integer n, input integer t);
        integer m;
        begin
            m = t < n ? t : n;
            completable = m + (n - m) / 2;
        end
    endfunction

    function automatic integer units_charged(input integer frames, input integer u, input integer h,
                                             input integer t);
        units_charged = u + 17 * h + 17 * completable(4 * (frames + 1), t);
    endfunction

    // Frame credits that the rule allows with nothing in flight
    function automatic integer expected_credits(input integer u, input integer h, input integer t,
                                                input integer limit);
        begin
            expected_credits = 0;
            for (integer f = 0; f < limit; f = f + 1)
                if (units_charged(f, u, h, t) <= LIMIT) expected_credits = f + 1;
        end
    endfunction

    // Credit bookkeeping of the testbench, apart from the unit's own
    integer credits_held = 0;
    integer early_held = 0;
    integer undone = 0;
    reg     last_frame = 0;
    reg     last_early = 0;

    // Count the toggles of both pins, then check the rule on the current
    // values in every cycle with a grant
    always @(negedge clk) begin
        if (credit_frame != last_frame) credits_held = credits_held + 1;
        if (credit_early != last_early) early_held = early_held + 1;
        last_frame = credit_frame;
        last_early = credit_early;

        if (!rst && dut.frame_grant) begin
            grants = grants + 1;
            if (credits_held + undone != dut.frame_total) begin
                errors = errors + 1;
                $display("tb_rx_credit: ERROR at %0t frames in flight %0d, unit counts %0d",
                         $time, credits_held + undone, dut.frame_total);
            end
            if (credits_held + undone >= frame_limit ||
                units_charged(credits_held + undone, units, held, three) > LIMIT) begin
                errors = errors + 1;
                if (errors < 10)
                    $display("tb_rx_credit: ERROR at %0t grant with %0d frames, U %0d H %0d T %0d charges %0d units",
                             $time, credits_held + undone, units, held, three,
                             units_charged(credits_held + undone, units, held, three));
            end
            if (units_charged(credits_held + undone, units, held, three) > LIMIT - 17)
                tight_grants = tight_grants + 1;
        end
        if (!rst && link_up && grant_allowed && !dut.frame_grant && dut.frame_wait == 2'd0 &&
            credits_held + undone < frame_limit)
            blocked_by_rule = blocked_by_rule + 1;
    end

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
                repeat (6) @(posedge clk);
            end
            #1 link_up = 0;
            repeat (4) @(posedge clk);
            #1 link_up = 1;
            credits_held = 0;
            repeat (100) @(posedge clk);
            if (credits_held != 8 - frames) begin
                errors = errors + 1;
                $display("tb_rx_credit: ERROR %0d frames not done across a restart, %0d credits after it, expected %0d",
                         frames, credits_held, 8 - frames);
            end else begin
                $display("tb_rx_credit: %0d frames not done across a restart, %0d credits after it as expected",
                         frames, credits_held);
            end
            undone = 0;
        end
    endtask

    // Random traffic with counts that move every cycle
    integer seed = 1;
    integer frame_gap = 0;
    integer done_pending = 0;

    function automatic integer walk(input integer value, input integer low, input integer high,
                                    input integer step);
        integer next;
        begin
            next = value + ($random(seed) % (step + 1));
            if (next < low) next = low;
            if (next > high) next = high;
            walk = next;
        end
    endfunction

    task automatic random_traffic(input integer cycles);
        integer u, h, t;
        begin
            u = 100;
            h = 3;
            t = 10;
            units = u;
            held = h;
            three = t;
            frame_limit = 8;
            restart();
            for (integer c = 0; c < cycles; c = c + 1) begin
                @(posedge clk);
                #1;
                frame_done = 0;
                frame_done_general = 0;

                // Place the frame whose last record was taken before
                if (done_pending > 0 && undone > 0 && ($random(seed) & 3) == 0) begin
                    frame_done = 1;
                    done_pending = done_pending - 1;
                end

                // Send a frame on a held credit, one per 64 ns at most
                frame_gap = frame_gap - 1;
                if (credits_held > 0 && frame_gap <= 0 && ($random(seed) & 1)) begin
                    accepted = accepted + 8'd1;
                    credits_held = credits_held - 1;
                    undone = undone + 1;
                    done_pending = done_pending + 1;
                    frame_gap = 5;
                end

                // Move the counts, with now and then a jump
                u = walk(u, 0, 500, 6);
                h = walk(h, 0, 20, 1);
                t = walk(t, 0, 120, 2);
                if (($random(seed) & 255) == 0) t = walk(t, 0, 120, 40);
                if (($random(seed) & 255) == 1) u = walk(u, 0, 500, 120);
                units = u;
                held = h;
                three = t;

                // Drop the link now and then, which clears the credits out
                if (($random(seed) & 4095) == 0) begin
                    link_up = 0;
                    frame_done = 0;
                    repeat (4) @(posedge clk);
                    #1 link_up = 1;
                    credits_held = 0;
                end
            end
            frame_done = 0;
        end
    endtask

    always @(posedge clk) if (frame_done) undone = undone - 1;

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

        // Store reservation of the early credits
        early_case(1024 - 32, 8);
        early_case(1024 - 31, 7);
        early_case(1024 - 4, 1);
        early_case(1024 - 3, 0);

        // Frames in the FIFO across a restart
        restart_with_frames(5);

        // Random traffic against the rule on current values
        random_traffic(200000);
        $display("tb_rx_credit: random traffic, %0d grants, %0d within 17 units of the limit, %0d cycles held by the rule",
                 grants, tight_grants, blocked_by_rule);
        if (tight_grants < 100) begin
            errors = errors + 1;
            $display("tb_rx_credit: ERROR too few grants near the limit to test it");
        end

        if (errors == 0) $display("PASS tb_rx_credit");
        else $display("FAIL tb_rx_credit: %0d errors", errors);
        $finish;
    end

endmodule
