// Interrupt unit testbench
`timescale 1ps/1ps

module tb_intr;

    localparam integer PERIOD = 13333;
    localparam integer TICK = 75;
    localparam integer SPACING = 75;
    localparam real    SCAN_BOUND_US = 16.8;
    localparam real    FLUSH_EACH_US = 1.5;
    localparam real    MODERATION_BOUND_US = 6.4;

    reg clk = 1'b0;
    reg rst = 1'b0;

    // Raise the reset after time 0, so that its edge reaches every flip-flop
    initial #1 rst = 1'b1;

    always #(PERIOD / 2) clk = ~clk;

    string plant;
    integer errors = 0;

    task automatic fail(input string message);
        begin
            errors = errors + 1;
            $display("%0t tb_intr: ERROR %s", $time, message);
        end
    endtask

    // Unit under test
    reg         line_event_valid = 1'b0;
    reg  [10:0] line_event_queue = 11'd0;
    reg         line_event_waiting = 1'b0;
    wire        flush_want;
    reg         flush_grant = 1'b0;
    wire        flush_valid;
    reg         flush_ready = 1'b0;
    wire [10:0] flush_queue;
    wire [1:0]  flush_kind;
    reg         wb_count_valid = 1'b0;
    wire        wb_count_ready;
    reg         wb_count_message = 1'b0;
    reg  [7:0]  wb_count_vector = 8'd0;
    reg  [10:0] wb_count_queue = 11'd0;
    wire        intr_valid;
    reg         intr_ready = 1'b0;
    wire [7:0]  intr_vector;
    wire [10:0] intr_queue;
    reg         creg_req = 1'b0;
    reg         creg_we = 1'b0;
    reg  [23:0] creg_addr = 24'd0;
    reg  [31:0] creg_wdata = 32'd0;
    wire        creg_ack;
    wire [31:0] creg_rdata;

    intr_unit #(.TICK_CYCLES(TICK), .FLUSH_SPACING(SPACING)) dut (
        .core_clk(clk), .core_rst(rst),
        .line_event_valid(line_event_valid), .line_event_queue(line_event_queue),
        .line_event_waiting(line_event_waiting),
        .flush_want(flush_want), .flush_grant(flush_grant),
        .flush_valid(flush_valid), .flush_ready(flush_ready), .flush_queue(flush_queue),
        .flush_kind(flush_kind),
        .wb_count_valid(wb_count_valid), .wb_count_ready(wb_count_ready),
        .wb_count_message(wb_count_message), .wb_count_vector(wb_count_vector),
        .wb_count_queue(wb_count_queue),
        .intr_valid(intr_valid), .intr_ready(intr_ready), .intr_vector(intr_vector),
        .intr_queue(intr_queue),
        .creg_req(creg_req), .creg_we(creg_we), .creg_addr(creg_addr),
        .creg_wdata(creg_wdata), .creg_ack(creg_ack), .creg_rdata(creg_rdata)
    );

    // Credit unit on a quiet link: the ASIC holds every credit that the rule
    // allows while 48 lines have three slots filled
    reg  credit_want = 1'b0;
    reg  credit_done = 1'b0;
    wire credit_grant;
    wire credit_frame;
    wire credit_early;

    rx_credit credit (
        .clk(clk), .rst(rst), .pin_rst(rst), .link_up(1'b1), .grant_allowed(1'b1),
        .accepted(8'd0), .general(8'd0), .store_used(11'd0),
        .frame_done(1'b0), .frame_done_general(1'b0),
        .out_units_queued(12'd0), .out_lines_held(6'd0), .lines_three(12'd48),
        .filled_slots(12'hFFF), .later_split(13'h1FFF),
        .far_busy(1'b0), .far_slow(1'b1), .far_queued(6'd0), .frame_limit(5'd8), .early_limit(5'd8),
        .flush_want(credit_want), .flush_grant(credit_grant), .flush_done(credit_done),
        .credit_frame(credit_frame), .credit_early(credit_early)
    );

    integer frame_toggles = 0;
    integer credit_grants = 0;
    reg     frame_level = 1'b0;

    always @(posedge clk) begin
        frame_level <= credit_frame;
        if (!rst && credit_frame != frame_level)
            frame_toggles = frame_toggles + 1;
        if (credit_grant)
            credit_grants = credit_grants + 1;
    end

    task automatic quiet_link_flush;
        integer waited;
        begin
            if (frame_toggles != 6)
                fail($sformatf("quiet link: %0d frame credits, the rule allows 6", frame_toggles));
            @(negedge clk);
            credit_want = 1'b1;
            waited = 0;
            while (credit_grants == 0 && waited < 32) begin
                @(negedge clk);
                waited = waited + 1;
            end
            credit_want = 1'b0;
            if (credit_grants != 1)
                fail("quiet link: no timeout flush granted within 32 cycles");

            // A second flush waits for the first to be counted
            @(negedge clk);
            credit_want = 1'b1;
            repeat (40) @(negedge clk);
            if (credit_grants != 1)
                fail("quiet link: second flush granted while the first is charged");
            credit_done = 1'b1;
            @(negedge clk);
            credit_done = 1'b0;
            waited = 0;
            while (credit_grants == 1 && waited < 32) begin
                @(negedge clk);
                waited = waited + 1;
            end
            credit_want = 1'b0;
            if (credit_grants != 2)
                fail("quiet link: no flush granted after the first was counted");
            if (frame_toggles != 6)
                fail($sformatf("quiet link: %0d frame credits after the flushes", frame_toggles));
        end
    endtask

    // Planted faults
    initial begin
        if (!$value$plusargs("plant=%s", plant))
            plant = "none";
        $display("tb_intr: planted fault %s", plant);
        #1;
        if (plant == "no_forward")
            force dut.timeouts.armed_now = dut.timeouts.armed_read;
        else if (plant == "no_grant")
            force dut.timeouts.flush_grant = dut.timeouts.flush_want;
        else if (plant == "no_spacing")
            force dut.timeouts.spacing = 7'd0;
        else if (plant == "covered_counted")
            force dut.vectors.waiting = 1'b0;
        else if (plant == "absorb_lost")
            force dut.vectors.next_queue = dut.vectors.held_queue;
        else if (plant == "epoch_every_edge")
            force dut.in_reset_before = 1'b0;
        else if (plant == "stale_forward")
            force dut.vectors.hit_oldest = 1'b0;
        else if (plant == "no_clash_wait") begin
            force dut.vectors.reg_clash = 1'b0;
            force dut.vectors.stream_clash = 1'b0;
            force dut.vectors.check_clash = 1'b0;
        end
    end

    // Check the word that each operation of the vector pipeline reads
    // against a copy of every word written, one cycle later, when the write
    // of the operation just ahead is in the write register. An older epoch
    // must read as the reset values.
    reg [69:0] vector_copy [0:255];
    reg [69:0] vector_expected;
    reg [69:0] read_stored;
    reg        read_current;
    reg [7:0]  read_epoch;
    integer    stale_reads = 0;

    initial
        for (int v = 0; v < 256; v++)
            vector_copy[v] = 70'd0;

    always @(posedge clk) begin
        if (!rst && dut.vectors.op_live_4) begin
            vector_expected = dut.vectors.write_valid &&
                              dut.vectors.write_vector == dut.vectors.op_vector_4 ?
                              dut.vectors.write_word : vector_copy[dut.vectors.op_vector_4];
            if (read_stored !== vector_expected ||
                read_current !== (vector_expected[7:0] == read_epoch)) begin
                stale_reads = stale_reads + 1;
                if (stale_reads <= 4)
                    fail($sformatf("vector %0d read a stale word %h, last written %h",
                                   dut.vectors.op_vector_4, read_stored, vector_expected));
            end
        end
        if (!rst && dut.vectors.op_live_1 && dut.vectors.op_live_2 &&
            dut.vectors.op_vector_1 == dut.vectors.op_vector_2)
            fail($sformatf("vector %0d operated on in two cycles in a row", dut.vectors.op_vector_1));
        read_stored  <= dut.vectors.stored;
        read_current <= dut.vectors.current;
        read_epoch   <= dut.epoch;
        if (dut.vectors.write_valid)
            vector_copy[dut.vectors.write_vector] <= dut.vectors.write_word;
    end

    // Register bus
    task automatic reg_access(input bit write, input [23:0] address, input [31:0] data,
                              output [31:0] value);
        integer waited;
        begin
            @(negedge clk);
            creg_req   = 1'b1;
            creg_we    = write;
            creg_addr  = address;
            creg_wdata = data;
            @(negedge clk);
            creg_req = 1'b0;
            waited = 0;
            while (!creg_ack && waited < 16) begin
                @(negedge clk);
                waited = waited + 1;
            end
            if (!creg_ack)
                fail($sformatf("no acknowledge of register %06h within 16 cycles", address));
            value = creg_rdata;
            @(negedge clk);
        end
    endtask

    task automatic reg_write(input [23:0] address, input [31:0] data);
        reg [31:0] unused;
        reg_access(1'b1, address, data, unused);
    endtask

    task automatic reg_expect(input [23:0] address, input [31:0] expected, input string what);
        reg [31:0] value;
        begin
            reg_access(1'b0, address, 32'd0, value);
            if (value !== expected)
                fail($sformatf("%s: register %06h reads %08h, expected %08h", what, address, value,
                               expected));
        end
    endtask

    // Copy Q_TIMEOUT, which the queue configuration acknowledges at the top level
    integer timeout_us [0:2047];

    task automatic set_timeout(input integer queue, input integer value);
        begin
            @(negedge clk);
            creg_req   = 1'b1;
            creg_we    = 1'b1;
            creg_addr  = 24'h100000 + 32 * queue + 24'h14;
            creg_wdata = value;
            @(negedge clk);
            creg_req = 1'b0;
            repeat (4) @(negedge clk);
            timeout_us[queue] = value;
        end
    endtask

    // Line events, one per cycle, as the coalescer sends them
    reg  [11:0] event_slots [0:255];
    integer     event_write = 0;
    integer     event_read = 0;

    task automatic line_event(input integer queue, input bit waiting);
        begin
            event_slots[event_write % 256] = {waiting, queue[10:0]};
            event_write = event_write + 1;
        end
    endtask

    // Reference state of each queue. A queue armed when the core was last
    // reset may be flushed once, at any time, and is not armed in the model.
    reg     armed [0:2047];
    reg     armed_before_reset [0:2047];
    time    armed_at [0:2047];
    integer flushes [0:2047];
    time    last_flush_at [0:2047];
    integer flushes_taken = 0;
    integer due_ahead = 0;

    always @(posedge clk) begin
        line_event_valid <= 1'b0;
        if (!rst && event_read != event_write) begin
            line_event_valid   <= 1'b1;
            line_event_queue   <= event_slots[event_read % 256][10:0];
            line_event_waiting <= event_slots[event_read % 256][11];
            if (event_slots[event_read % 256][11]) begin
                if (!armed[event_slots[event_read % 256][10:0]] &&
                    timeout_us[event_slots[event_read % 256][10:0]] != 0) begin
                    armed[event_slots[event_read % 256][10:0]] = 1'b1;
                    armed_at[event_slots[event_read % 256][10:0]] = $time;
                end
            end else begin
                armed[event_slots[event_read % 256][10:0]] = 1'b0;
            end
            event_read = event_read + 1;
        end
    end

    // Credit unit stand-in: grant each flush after a random wait
    integer grants = 0;
    integer grant_wait = 0;

    always @(posedge clk) begin
        flush_grant <= 1'b0;
        if (flush_want && !flush_grant) begin
            if (grant_wait == 0) begin
                flush_grant <= 1'b1;
                grants = grants + 1;
                grant_wait = $urandom % 24;
            end else begin
                grant_wait = grant_wait - 1;
            end
        end
        if (flush_want && flush_valid)
            fail("flush asked for while one is offered");
    end

    // Coalescer stand-in: take flushes at random, then report the image
    time last_take = 0;

    always @(posedge clk) begin
        flush_ready <= ($urandom % 3) == 0;
        if (flush_valid && flush_ready) begin
            if (flush_kind != 2'd0)
                fail($sformatf("flush of kind %0d", flush_kind));
            if (grants <= flushes_taken)
                fail($sformatf("flush of queue %0d taken without a grant", flush_queue));
            if (flushes_taken > 0 && $time - last_take < SPACING * PERIOD)
                fail($sformatf("flushes %0d ps apart", $time - last_take));
            if (!armed[flush_queue] && !armed_before_reset[flush_queue]) begin
                fail($sformatf("flush of queue %0d, which has no waiting entry", flush_queue));
            end else if (armed[flush_queue]) begin
                if ($time < armed_at[flush_queue] + 64'd1000000 * timeout_us[flush_queue])
                    fail($sformatf("queue %0d flushed %0d ns after arming, timeout %0d us",
                                   flush_queue, ($time - armed_at[flush_queue]) / 1000,
                                   timeout_us[flush_queue]));
                if ($time > armed_at[flush_queue] + 64'd1000000 * timeout_us[flush_queue] +
                            64'd1000 * $rtoi(1000.0 * (SCAN_BOUND_US + FLUSH_EACH_US * due_ahead)))
                    fail($sformatf("queue %0d flushed %0d ns after arming, timeout %0d us",
                                   flush_queue, ($time - armed_at[flush_queue]) / 1000,
                                   timeout_us[flush_queue]));
            end
            if (due_ahead == 0)
                $display("%0t tb_intr: queue %0d flushed", $time, flush_queue);
            armed[flush_queue] = 1'b0;
            armed_before_reset[flush_queue] = 1'b0;
            flushes[flush_queue] = flushes[flush_queue] + 1;
            last_flush_at[flush_queue] = $time;
            flushes_taken = flushes_taken + 1;
            last_take = $time;
            line_event(flush_queue, 1'b0);
        end
    end

    // Write scheduler stand-in. Like the scheduler, it starts a job (a
    // writeback or a message) at most every third cycle and hands it to the
    // count stream four cycles after the start, a cycle after the next job
    // can start, so the stream carries writebacks and messages in link order.
    reg     take_hold = 1'b0;
    reg     take_now = 1'b0;
    integer messages = 0;

    integer vector_counts [0:255];
    time    vector_first [0:255];
    integer vector_limit [0:255];
    integer vector_time [0:255];
    reg     vector_enable [0:255];
    integer vector_messages [0:255];
    time    vector_last_take [0:255];
    time    vector_last_count [0:255];
    reg     queue_counted [0:255][0:7];

    reg         count_request = 1'b0;
    reg  [7:0]  request_vector = 8'd0;
    reg  [10:0] request_queue = 11'd0;
    reg  [2:0]  hand_valid = 3'd0;
    reg  [19:0] hand_entry [0:2];
    integer     job_wait = 0;

    task automatic count(input integer vector, input integer queue);
        begin
            @(negedge clk);
            request_vector = vector;
            request_queue  = queue;
            count_request  = 1'b1;
            while (count_request) @(negedge clk);
        end
    endtask

    // Check a message against the writebacks handed since the last message
    // of its vector, which are exactly the ones that precede it on the link
    task automatic take_message(input integer vector, input integer queue);
        integer need;
        begin
            messages = messages + 1;
            vector_messages[vector] = vector_messages[vector] + 1;
            need = vector_limit[vector] != 0 && vector_time[vector] == 0 ? vector_limit[vector] : 1;
            if (vector_counts[vector] < need)
                fail($sformatf("message of vector %0d follows %0d writebacks since its last message, needs %0d",
                               vector, vector_counts[vector], need));
            if (!queue_counted[vector][queue % 8])
                fail($sformatf("message of vector %0d names queue %0d, not counted", vector, queue));
            if (vector_time[vector] != 0 && vector_limit[vector] == 0 && vector_counts[vector] != 0) begin
                if ($time < vector_first[vector] + 64'd1000000 * vector_time[vector])
                    fail($sformatf("message of vector %0d %0d ns after its first writeback, time %0d us",
                                   vector, ($time - vector_first[vector]) / 1000, vector_time[vector]));
                if ($time > vector_first[vector] + 64'd1000000 * vector_time[vector] +
                            64'd1000 * $rtoi(1000.0 * MODERATION_BOUND_US))
                    fail($sformatf("message of vector %0d %0d ns after its first writeback, time %0d us",
                                   vector, ($time - vector_first[vector]) / 1000, vector_time[vector]));
            end
            if (!vector_enable[vector])
                fail($sformatf("message of disabled vector %0d", vector));
            vector_counts[vector] = 0;
            for (int q = 0; q < 8; q++)
                queue_counted[vector][q] = 1'b0;
            vector_last_take[vector] = $time;
        end
    endtask

    always @(posedge clk) begin
        wb_count_valid   <= hand_valid[2];
        wb_count_message <= hand_entry[2][19];
        wb_count_queue   <= hand_entry[2][18:8];
        wb_count_vector  <= hand_entry[2][7:0];
        hand_valid       <= {hand_valid[1:0], 1'b0};
        hand_entry[2]    <= hand_entry[1];
        hand_entry[1]    <= hand_entry[0];
        if (job_wait > 0)
            job_wait = job_wait - 1;

        // Start a job, a message ahead of a writeback
        if (intr_valid && intr_ready) begin
            take_message(intr_vector, intr_queue);
            hand_valid[0] <= 1'b1;
            hand_entry[0] <= {1'b1, intr_queue, intr_vector};
            job_wait = 2;
        end else if (count_request && job_wait == 0 && wb_count_ready) begin
            if (vector_counts[request_vector] == 0)
                vector_first[request_vector] = $time;
            vector_counts[request_vector] = vector_counts[request_vector] + 1;
            vector_last_count[request_vector] = $time;
            queue_counted[request_vector][request_queue % 8] = 1'b1;
            hand_valid[0] <= 1'b1;
            hand_entry[0] <= {1'b0, request_queue, request_vector};
            count_request = 1'b0;
            job_wait = 2;
        end

        intr_ready <= job_wait == 0 && wb_count_ready &&
                      (take_now || (!take_hold && ($urandom % 4) != 0));
    end

    // Every counted writeback of an enabled vector without limits is signalled
    task automatic expect_signalled(input string phase);
        begin
            for (int v = 0; v < 256; v++)
                if (vector_enable[v] && vector_limit[v] == 0 && vector_time[v] == 0 &&
                    vector_counts[v] != 0 && vector_last_count[v] >= vector_last_take[v])
                    fail($sformatf("%s: vector %0d has %0d writebacks counted and no message",
                                   phase, v, vector_counts[v]));
        end
    endtask

    // Hand two writebacks while the message of their vector waits, and
    // take the message in the first job after them, so that the count of
    // the second reaches the unit a cycle after the take. Both are
    // covered, and the next message needs a full count of new writebacks.
    task automatic writebacks_before_take(input integer vector, input integer limit,
                                          input integer rounds);
        integer expected;
        begin
            set_moderation(vector, limit, 0);
            expected = vector_messages[vector];
            for (int round = 0; round < rounds; round++) begin
                take_hold = 1'b1;
                for (int n = 0; n < (limit == 0 ? 1 : limit); n++)
                    count(vector, 20 + n);
                repeat (20) @(posedge clk);
                count(vector, 21);
                count(vector, 22);
                take_now = 1'b1;
                while (vector_messages[vector] == expected) @(negedge clk);
                take_now = 1'b0;
                take_hold = 1'b0;
                expected = expected + 1;

                // Count new writebacks one short of the limit
                for (int n = 0; n < limit - 1; n++)
                    count(vector, 23 + n);
                wait_us(2);
                if (vector_messages[vector] != expected)
                    fail($sformatf("vector %0d: %0d messages in round %0d, expected %0d", vector,
                                   vector_messages[vector], round, expected));
                count(vector, 27);
                wait_us(2);
                expected = expected + 1;
                if (vector_messages[vector] != expected)
                    fail($sformatf("vector %0d: no message for a full count in round %0d", vector,
                                   round));
            end
            expect_signalled("writebacks handed just before the message");
        end
    endtask

    task automatic set_moderation(input integer vector, input integer limit, input integer time_us);
        begin
            reg_write(24'h300004 + 16 * vector, {time_us[15:0], 8'd0, limit[7:0]});
            vector_limit[vector] = limit;
            vector_time[vector] = time_us;
        end
    endtask

    task automatic set_enable(input integer vector, input bit enable);
        begin
            reg_write(24'h300000 + 16 * vector, {31'd0, enable});
            vector_enable[vector] = enable;
        end
    endtask

    // Wait for a queue to be just ahead of a microsecond tick, so that a
    // deadline rounded the wrong way shows
    task automatic before_tick;
        begin
            while (dut.tick_count != TICK - 3) @(posedge clk);
        end
    endtask

    task automatic wait_us(input integer us);
        #(64'd1000000 * us);
    endtask

    // Reset the core while queue 1 is due and its flush is offered, with
    // queue 0 armed on the longest timeout. Both stay armed through the
    // reset, so each may be flushed once after it, and never twice. The
    // microsecond count restarts with the reset, and queue 0 is armed 20 us
    // after the count last started, so its deadline lies 20 us beyond 2^16 us
    // of the restarted count and reads as due at once. Queue 2 is armed by a
    // line event in the first cycle after the reset.
    task automatic reset_while_due(input integer reset_cycles);
        integer flushes_before [0:2];
        integer after_reset;
        integer waited;
        begin
            $display("%0t tb_intr: core reset of %0d cycles while a timeout is due", $time, reset_cycles);
            set_timeout(0, 65535);
            set_timeout(1, 4);
            set_timeout(2, 4);
            for (int q = 0; q < 3; q++)
                flushes_before[q] = flushes[q];
            wait_us(20);

            // Hold the flush of queue 1 at its offer
            force flush_ready = 1'b0;
            line_event(0, 1'b1);
            line_event(1, 1'b1);
            waited = 0;
            while (!(flush_valid && flush_queue == 11'd1) && waited < 30 * TICK) begin
                @(negedge clk);
                waited = waited + 1;
            end
            if (!flush_valid)
                fail("queue 1 not offered for a flush within 30 us");

            // Reset, and arm queue 2 in the first cycle after it
            rst = 1'b1;
            for (int q = 0; q < 2048; q++)
                if (armed[q]) begin
                    armed[q] = 1'b0;
                    armed_before_reset[q] = 1'b1;
                end
            repeat (reset_cycles) begin
                @(posedge clk);
                if (flush_valid || flush_want)
                    fail("flush offered or asked for during a core reset");
            end
            @(negedge clk);
            rst = 1'b0;
            line_event(2, 1'b1);
            release flush_ready;

            // Each queue armed before the reset at most once, queue 2 once on
            // its own timeout
            wait_us(60);
            for (int q = 0; q < 2; q++)
                if (flushes[q] - flushes_before[q] > 1)
                    fail($sformatf("queue %0d flushed %0d times after a reset while armed", q,
                                   flushes[q] - flushes_before[q]));
            if (flushes[2] - flushes_before[2] != 1)
                fail($sformatf("queue 2 armed as the reset ended: %0d flushes", flushes[2] - flushes_before[2]));
            after_reset = 0;
            for (int q = 0; q < 3; q++)
                after_reset = after_reset + flushes[q] - flushes_before[q];
            $display("%0t tb_intr: flushes after the reset: queue 0 %0d, queue 1 %0d, queue 2 %0d", $time,
                     flushes[0] - flushes_before[0], flushes[1] - flushes_before[1],
                     flushes[2] - flushes_before[2]);
            reg_expect(24'h000070, after_reset, "TIMEOUT_FLUSHES after a reset while due");
        end
    endtask

    integer expected_flushes;
    integer expected_messages;

    initial begin
        for (int q = 0; q < 2048; q++) begin
            timeout_us[q] = 0;
            armed[q] = 1'b0;
            armed_before_reset[q] = 1'b0;
            flushes[q] = 0;
        end
        for (int v = 0; v < 256; v++) begin
            vector_counts[v] = 0;
            vector_limit[v] = 0;
            vector_time[v] = 0;
            vector_enable[v] = 1'b1;
            vector_messages[v] = 0;
            vector_last_take[v] = 0;
            vector_last_count[v] = 0;
            for (int q = 0; q < 8; q++)
                queue_counted[v][q] = 1'b0;
        end

        repeat (5) @(posedge clk);
        rst <= 1'b0;
        repeat (2) @(posedge clk);

        // Registers after reset
        $display("%0t tb_intr: registers", $time);
        repeat (40) @(posedge clk);
        $display("%0t tb_intr: timeout flush grant on a quiet link", $time);
        quiet_link_flush;
        reg_expect(24'h000070, 32'd0, "TIMEOUT_FLUSHES after reset");
        reg_expect(24'h000074, 32'd0, "INTERRUPT_MESSAGES after reset");
        reg_expect(24'h000078, 32'd0, "TIMEOUT_STATUS after reset");
        reg_expect(24'h00007C, 32'd0, "reserved global");
        reg_expect(24'h300050, 32'd1, "VEC_CONTROL reset value");
        reg_expect(24'h300054, 32'd0, "VEC_MODERATION reset value");
        reg_expect(24'h300058, 32'd0, "VEC_STATUS reset value");
        reg_expect(24'h30005C, 32'd0, "vector reserved word");
        reg_expect(24'h301000, 32'd0, "address above vector 255");
        reg_write(24'h300FF4, 32'h0123_0045);
        reg_expect(24'h300FF4, 32'h0123_0045, "VEC_MODERATION of vector 255");
        reg_write(24'h300FF4, 32'd0);

        // One queue at a time
        $display("%0t tb_intr: timeouts of single queues", $time);
        set_timeout(3, 5);
        set_timeout(4, 8);
        set_timeout(5, 5);
        set_timeout(700, 0);
        set_timeout(2047, 20);
        before_tick;
        line_event(3, 1'b1);
        line_event(4, 1'b1);
        line_event(700, 1'b1);
        line_event(2047, 1'b1);
        line_event(5, 1'b1);
        line_event(5, 1'b0);
        wait_us(2);
        line_event(3, 1'b1);
        wait_us(45);
        if (flushes[3] != 1 || flushes[4] != 1 || flushes[2047] != 1)
            fail($sformatf("flushes of queues 3, 4 and 2047: %0d, %0d, %0d", flushes[3], flushes[4],
                           flushes[2047]));
        if (flushes[5] != 0 || flushes[700] != 0)
            fail($sformatf("flushes of queue 5 (disarmed) %0d and 700 (no timeout) %0d",
                           flushes[5], flushes[700]));

        // Arm again after the image, and hold the deadline on later entries
        line_event(3, 1'b1);
        wait_us(3);
        line_event(3, 1'b1);
        wait_us(25);
        if (flushes[3] != 2)
            fail($sformatf("queue 3 armed again: %0d flushes", flushes[3]));
        reg_expect(24'h000070, 32'd4, "TIMEOUT_FLUSHES");
        reg_expect(24'h000078, 32'd3, "TIMEOUT_STATUS after the flush of queue 3");

        // Many queues falling due together
        $display("%0t tb_intr: 200 queues at once", $time);
        for (int q = 1000; q < 1200; q++)
            set_timeout(q, 3);
        due_ahead = 200;
        before_tick;
        for (int q = 1000; q < 1200; q++)
            line_event(q, 1'b1);
        wait_us(260);
        expected_flushes = 0;
        for (int q = 1000; q < 1200; q++)
            if (flushes[q] == 1)
                expected_flushes = expected_flushes + 1;
        if (expected_flushes != 200)
            fail($sformatf("%0d of 200 queues flushed once", expected_flushes));
        due_ahead = 0;

        // Every vector once, without moderation
        $display("%0t tb_intr: every vector", $time);
        for (int v = 0; v < 256; v++)
            count(v, 8 * v + 1);
        wait_us(12);
        for (int v = 0; v < 256; v++)
            if (vector_messages[v] != 1)
                fail($sformatf("vector %0d: %0d messages for one writeback", v, vector_messages[v]));
        expect_signalled("every vector");

        // Writebacks covered by a waiting message
        $display("%0t tb_intr: covered writebacks", $time);
        take_hold = 1'b1;
        count(10, 1);
        count(10, 2);
        count(10, 3);
        repeat (20) @(posedge clk);
        reg_expect(24'h3000A8, {5'd0, 11'd1, 7'd0, 1'b1, 8'd0}, "VEC_STATUS with a message waiting");
        take_hold = 1'b0;
        wait_us(2);
        if (vector_messages[10] != 2)
            fail($sformatf("vector 10: %0d messages, expected 2", vector_messages[10]));

        // Writebacks handed right before the message is taken
        $display("%0t tb_intr: writebacks handed just before the message", $time);
        writebacks_before_take(11, 0, 20);
        writebacks_before_take(13, 3, 5);

        // Count limit
        $display("%0t tb_intr: count limit", $time);
        set_moderation(20, 3, 0);
        count(20, 5);
        count(20, 6);
        wait_us(20);
        if (vector_messages[20] != 1)
            fail($sformatf("vector 20: message before its count limit (%0d)", vector_messages[20]));
        count(20, 7);
        wait_us(2);
        if (vector_messages[20] != 2)
            fail($sformatf("vector 20: %0d messages after three writebacks", vector_messages[20]));

        // Time limit
        $display("%0t tb_intr: time limit", $time);
        set_moderation(30, 0, 10);
        before_tick;
        count(30, 1);
        wait_us(3);
        count(30, 2);
        wait_us(20);
        if (vector_messages[30] != 2)
            fail($sformatf("vector 30: %0d messages, expected 2", vector_messages[30]));

        // Disabled vector
        $display("%0t tb_intr: disabled vector", $time);
        set_enable(40, 1'b0);
        count(40, 3);
        count(40, 3);
        count(40, 3);
        wait_us(10);
        reg_expect(24'h300288, {5'd0, 11'd3, 7'd0, 1'b0, 8'd3}, "VEC_STATUS of a disabled vector");
        if (vector_messages[40] != 1)
            fail("vector 40: message while disabled");
        set_enable(40, 1'b1);
        wait_us(7);
        if (vector_messages[40] != 2)
            fail("vector 40: no message after it was enabled");

        // Count limit lowered while writebacks are counted
        $display("%0t tb_intr: moderation written while counting", $time);
        set_moderation(50, 5, 0);
        count(50, 1);
        count(50, 2);
        wait_us(2);
        set_moderation(50, 2, 0);
        wait_us(7);
        if (vector_messages[50] != 2)
            fail("vector 50: no message after its count limit was lowered");

        // Register reads of a vector around its writebacks, one cycle apart
        $display("%0t tb_intr: register accesses meeting writebacks", $time);
        set_moderation(70, 3, 0);
        expected_messages = vector_messages[70] + 4;
        for (int offset = 0; offset < 12; offset++) begin
            fork
                count(70, offset % 8);
                begin
                    reg [31:0] status;
                    repeat (offset) @(negedge clk);
                    reg_access(1'b0, 24'h300468, 32'd0, status);
                end
            join
            repeat (4) @(negedge clk);
        end
        wait_us(2);
        if (vector_messages[70] != expected_messages)
            fail($sformatf("vector 70: %0d messages, expected %0d for 12 writebacks at a count limit of 3",
                           vector_messages[70], expected_messages));

        reg_expect(24'h000074, messages, "INTERRUPT_MESSAGES");

        // A core reset of 254 clock edges clears every vector, also when the
        // epoch would come round again
        $display("%0t tb_intr: long core reset", $time);
        set_enable(60, 1'b0);
        set_moderation(60, 7, 9);
        count(60, 3);
        repeat (20) @(posedge clk);
        @(negedge clk);
        rst = 1'b1;
        repeat (254) @(posedge clk);
        @(negedge clk);
        rst = 1'b0;
        repeat (2) @(negedge clk);
        reg_expect(24'h3003C0, 32'd1, "VEC_CONTROL after a core reset");
        reg_expect(24'h3003C4, 32'd0, "VEC_MODERATION after a core reset");
        reg_expect(24'h3003C8, 32'd0, "VEC_STATUS after a core reset");
        reg_expect(24'h000070, 32'd0, "TIMEOUT_FLUSHES after a core reset");

        // Core resets while a timeout is due
        reset_while_due(1);
        reset_while_due(8);

        if (stale_reads != 0)
            $display("%0t tb_intr: %0d stale vector reads", $time, stale_reads);
        if (errors == 0)
            $display("PASS tb_intr");
        else
            $display("FAIL tb_intr: %0d errors", errors);
        $finish;
    end

    initial begin
        #(64'd1000000 * 2000);
        $display("FAIL tb_intr: time limit");
        $finish;
    end

endmodule
