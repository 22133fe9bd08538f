// Write scheduler testbench
`timescale 1ps/1ps
module tb_write_scheduler;

    reg core_clk = 1'b0;
    reg core_rst = 1'b1;

    always #6667 core_clk = ~core_clk;

    // Device under test
    reg          out_valid = 1'b0;
    wire         out_ready;
    reg          out_kind = 1'b0;
    reg  [10:0]  out_queue = 11'd0;
    reg  [13:0]  out_line = 14'd0;
    reg  [511:0] out_data = 512'd0;
    reg          out_partial = 1'b0;
    reg          out_poisoned = 1'b0;
    reg  [15:0]  out_written = 16'd0;
    reg  [3:0]   out_log2size = 4'd6;
    wire [10:0]  qcfg_rd_queue;
    reg  [51:12] qcfg_ring_base;
    reg  [51:3]  qcfg_wb_addr;
    reg          qcfg_int_enable;
    reg  [7:0]   qcfg_vector;
    reg  [15:0]  qcfg_moderation;
    wire         frm_valid;
    reg          frm_ready = 1'b0;
    wire [611:0] frm_bits;
    wire [4:0]   frm_units;
    reg  [11:0]  tx_units_queued = 12'd0;
    wire [11:0]  out_units_queued;
    wire [3:0]   qcnt_valid;
    wire [10:0]  qcnt_queue;
    wire         wb_count_valid;
    wire         wb_count_ready;
    wire         wb_count_message;
    wire [7:0]   wb_count_vector;
    wire [10:0]  wb_count_queue;
    wire         intr_valid;
    wire         intr_ready;
    wire [7:0]   intr_vector;
    wire [10:0]  intr_queue;

    // Interrupt unit stand-in without moderation: every counted writeback
    // becomes a message at once, shown in the cycle of its count. A message
    // handed over comes back on the count stream and is not counted.
    reg [18:0] message_slots [0:63];
    integer    message_write = 0;
    integer    message_read = 0;
    wire       messages_held = message_write != message_read;
    wire       counted = wb_count_valid && !wb_count_message;

    assign intr_valid  = messages_held || counted;
    assign intr_vector = messages_held ? message_slots[message_read % 64][7:0] : wb_count_vector;
    assign intr_queue  = messages_held ? message_slots[message_read % 64][18:8] : wb_count_queue;

    always @(posedge core_clk) begin
        if (counted && !(intr_ready && !messages_held)) begin
            message_slots[message_write % 64] <= {wb_count_queue, wb_count_vector};
            message_write <= message_write + 1;
        end
        if (intr_ready && messages_held)
            message_read <= message_read + 1;
    end

    // Count FIFO of the vector unit: four entries, ready below three, taken
    // slowly at random in the mixed and spread phases so that it fills
    integer count_held = 0;
    integer count_full_seen = 0;
    integer count_take_share = 5;

    assign wb_count_ready = !core_rst && count_held < 3;

    always @(posedge core_clk) begin
        if (core_rst) begin
            count_held = 0;
        end else begin
            if (wb_count_valid && count_held == 4)
                fail("writeback count pushed into a full count FIFO");
            if (count_held >= 3)
                count_full_seen = count_full_seen + 1;
            count_held = count_held + (wb_count_valid && count_held < 4 ? 1 : 0) -
                         (count_held != 0 && ($urandom % 100) < count_take_share ? 1 : 0);
        end
    end

    write_scheduler dut (
        .core_clk(core_clk), .core_rst(core_rst),
        .out_valid(out_valid), .out_ready(out_ready), .out_kind(out_kind), .out_queue(out_queue),
        .out_line(out_line), .out_data(out_data), .out_partial(out_partial),
        .out_poisoned(out_poisoned), .out_written(out_written), .out_log2size(out_log2size),
        .qcfg_rd_queue(qcfg_rd_queue), .qcfg_ring_base(qcfg_ring_base), .qcfg_wb_addr(qcfg_wb_addr),
        .qcfg_int_enable(qcfg_int_enable), .qcfg_vector(qcfg_vector),
        .qcfg_moderation(qcfg_moderation),
        .frm_valid(frm_valid), .frm_ready(frm_ready), .frm_bits(frm_bits), .frm_units(frm_units),
        .tx_units_queued(tx_units_queued), .out_units_queued(out_units_queued),
        .wb_count_valid(wb_count_valid), .wb_count_ready(wb_count_ready),
        .wb_count_message(wb_count_message), .wb_count_vector(wb_count_vector),
        .wb_count_queue(wb_count_queue),
        .intr_valid(intr_valid), .intr_ready(intr_ready), .intr_vector(intr_vector),
        .intr_queue(intr_queue),
        .qcnt_valid(qcnt_valid), .qcnt_queue(qcnt_queue)
    );

    string  plant;
    integer errors = 0;

    task automatic fail(input string text);
        begin
            errors = errors + 1;
            $display("%0t ERROR %s", $time, text);
            if (errors > 20) begin
                $display("FAIL tb_write_scheduler: too many errors");
                $finish;
            end
        end
    endtask

    // Queue configuration, read three cycles after the queue is presented
    reg [51:12] ring_base [0:2047];
    reg [51:3]  wb_addr [0:2047];
    reg         int_enable [0:2047];
    reg [7:0]   vector [0:2047];
    reg [3:0]   log2size [0:2047];
    reg [10:0]  config_stage1;
    reg [10:0]  config_stage2;
    reg [10:0]  config_stage3;

    always @(posedge core_clk) begin
        config_stage1   <= qcfg_rd_queue;
        config_stage2   <= config_stage1;
        config_stage3   <= config_stage2;
    end

    always @(*) begin
        qcfg_ring_base  = ring_base[config_stage3];
        qcfg_wb_addr    = wb_addr[config_stage3];
        qcfg_int_enable = int_enable[config_stage3];
        qcfg_vector     = vector[config_stage3];
        qcfg_moderation = 16'd0;
    end

    // Every read of the written-index table returns the last value written,
    // including a write on the edge of the read. The planted fault reads the
    // table in the cycle of the pick, as a job would without the overlap
    // rule, so a job picked as another finishes reads a stale entry.
    reg [16:0] table_model [0:2047];
    reg        table_checked = 1'b0;
    reg [10:0] table_checked_queue;
    integer    table_reads = 0;
    integer    table_stale = 0;

    always @(negedge core_clk) begin
        if (table_checked) begin
            table_reads = table_reads + 1;
            if (dut.table_data !== table_model[table_checked_queue]) begin
                table_stale = table_stale + 1;
                fail($sformatf("table read of queue %0d gives %h, last written %h", table_checked_queue,
                               dut.table_data, table_model[table_checked_queue]));
            end
        end
        if (!core_rst && dut.table_write)
            table_model[dut.table_write_queue] = dut.table_write_data;
        table_checked       = !core_rst && dut.table_read;
        table_checked_queue = dut.table_read_queue;
    end

    // Coalescer model: one open line per queue
    localparam MAX_ITEMS = 20000;

    reg  [15:0] position [0:2047];
    reg  [1:0]  filled [0:2047];
    integer     queue_count = 16;
    integer     index_share = 10;
    integer     partial_share = 20;

    reg          item_kind [0:MAX_ITEMS-1];
    reg  [10:0]  item_queue [0:MAX_ITEMS-1];
    reg  [13:0]  item_line [0:MAX_ITEMS-1];
    reg  [511:0] item_data [0:MAX_ITEMS-1];
    reg          item_partial [0:MAX_ITEMS-1];
    reg          item_poisoned [0:MAX_ITEMS-1];
    reg  [15:0]  item_written [0:MAX_ITEMS-1];
    integer      item_count = 0;
    integer      item_limit = 0;
    integer      items_sent = 0;

    function automatic [15:0] ring_mask(input [3:0] k);
        ring_mask = (16'd2 << k) - 16'd1;
    endfunction

    task automatic make_item(input integer n);
        integer q;
        integer r;
        integer k;
        integer fill;
        begin
            q = $urandom % queue_count;
            r = $urandom % 100;
            item_queue[n] = q;
            for (k = 0; k < 16; k = k + 1)
                item_data[n][32*k +: 32] = $urandom;
            item_poisoned[n] = ($urandom % 50) == 0;
            item_line[n] = position[q][15:2];
            item_partial[n] = 1'b0;
            if (r < index_share) begin
                item_kind[n] = 1'b1;
                item_written[n] = (position[q] + filled[q]) & ring_mask(log2size[q]);
            end else if (r < index_share + partial_share) begin
                item_kind[n] = 1'b0;
                fill = filled[q] + 1 + $urandom % (3 - filled[q] + (filled[q] == 3 ? 1 : 0));
                if (fill > 3)
                    fill = 3;
                filled[q] = fill;
                item_partial[n] = 1'b1;
                item_written[n] = (position[q] + fill) & ring_mask(log2size[q]);
            end else begin
                item_kind[n] = 1'b0;
                filled[q] = 2'd0;
                position[q] = (position[q] + 16'd4) & ring_mask(log2size[q]);
                item_written[n] = position[q];
            end
        end
    endtask

    reg backlog = 1'b0;
    integer pace = 0;
    integer pace_count = 0;
    integer held_sum = 0;
    integer held_max = 0;
    integer held_samples = 0;

    integer backlog_held_max = 0;

    // Every line is counted from the cycle after the coalescer hands it
    // over until the link takes its frame, and nothing else is counted
    // but a short frame offered to the link
    integer lines_inside = 0;

    always @(negedge core_clk) begin
        if (!core_rst && (out_units_queued < 17 * lines_inside || out_units_queued > 17 * lines_inside + 4))
            fail($sformatf("%0d units counted with %0d lines inside the scheduler", out_units_queued, lines_inside));
        if (out_valid && out_ready && !out_kind)
            lines_inside = lines_inside + 1;
        if (frm_valid && frm_ready && frm_units == 5'd17)
            lines_inside = lines_inside - 1;
    end

    // Units held by the scheduler itself while lines are paced, and while
    // they back up
    always @(posedge core_clk) begin
        if (pace != 0) begin
            held_samples = held_samples + 1;
            held_sum = held_sum + out_units_queued;
            if (out_units_queued > held_max)
                held_max = out_units_queued;
        end
        if (backlog && out_units_queued > backlog_held_max)
            backlog_held_max = out_units_queued;
    end

    // Per-queue order of items, to judge what a writeback may report
    integer queue_head [0:2047];
    integer queue_tail [0:2047];
    integer item_after [0:MAX_ITEMS-1];
    integer safe_item [0:2047];
    integer last_reported [0:2047];
    reg     interrupt_owed [0:2047];
    integer owed_since [0:2047];
    integer cycle = 0;
    integer longest_wait = 0;

    // Offer items in order
    always @(posedge core_clk) begin
        if (out_valid && out_ready) begin
            record_item(items_sent);
            items_sent = items_sent + 1;
            out_valid <= 1'b0;
        end
        pace_count = pace_count + 1;
        if ((!out_valid || out_ready) && items_sent < item_limit &&
            (pace != 0 ? pace_count >= pace : ($urandom % 8 != 0 || backlog))) begin
            pace_count = 0;
            make_item(items_sent);
            item_count = items_sent + 1;
            out_valid    <= 1'b1;
            out_kind     <= item_kind[items_sent];
            out_queue    <= item_queue[items_sent];
            out_line     <= item_line[items_sent];
            out_data     <= item_data[items_sent];
            out_partial  <= item_partial[items_sent];
            out_poisoned <= item_poisoned[items_sent];
            out_written  <= item_written[items_sent];
            out_log2size <= log2size[item_queue[items_sent]];
        end
    end

    // Per-queue order of items, to judge what a writeback may report

    task automatic record_item(input integer n);
        integer q;
        begin
            q = item_queue[n];
            item_after[n] = -1;
            if (queue_head[q] < 0)
                queue_head[q] = n;
            else
                item_after[queue_tail[q]] = n;
            queue_tail[q] = n;
        end
    endtask

    // Move past index items, which need no frame
    task automatic settle(input integer q);
        begin
            while (queue_head[q] >= 0 && item_kind[queue_head[q]]) begin
                safe_item[q] = queue_head[q];
                queue_head[q] = item_after[queue_head[q]];
            end
        end
    endtask

    // Frames as the transmit link takes them
    integer next_line = 0;
    integer lines_out = 0;
    integer full_lines = 0;
    integer partial_lines = 0;
    integer writebacks = 0;
    integer interrupts = 0;
    integer run_lines = 0;
    integer share_runs = 0;
    integer share_min = 1000;
    integer share_max = 0;
    integer frames_in_backlog = 0;
    integer cycles_in_backlog = 0;
    integer counted_full = 0;
    integer counted_partial = 0;
    integer ready_share = 100;
    integer paced_lines = 0;
    integer paced_short = 0;

    always @(posedge core_clk) begin
        if (!core_rst)
            frm_ready <= ($urandom % 100) < ready_share;
        cycle = cycle + 1;
        if (backlog)
            cycles_in_backlog = cycles_in_backlog + 1;
        if (qcnt_valid[1])
            counted_full = counted_full + 1;
        if (qcnt_valid[2])
            counted_partial = counted_partial + 1;
        if (frm_valid && frm_ready) begin
            if (backlog)
                frames_in_backlog = frames_in_backlog + 1;
            if (pace != 0 && items_sent < item_limit && frm_bits[611:608] == 4'd1)
                paced_lines = paced_lines + 1;
            else if (pace != 0 && items_sent < item_limit)
                paced_short = paced_short + 1;
            case (frm_bits[611:608])
                4'd1: check_line(frm_bits, frm_units);
                4'd2: check_writeback(frm_bits, frm_units);
                4'd3: check_interrupt(frm_bits, frm_units);
                default: fail($sformatf("frame of type %0d", frm_bits[611:608]));
            endcase
        end
    end

    task automatic check_line(input logic [611:0] bits, input logic [4:0] units);
        integer n;
        integer q;
        logic [13:0] lines_mask;
        logic [45:0] address;
        begin
            while (next_line < item_count && item_kind[next_line])
                next_line = next_line + 1;
            n = next_line;
            if (plant == "order" && lines_out == 50)
                n = n + 1;
            q = item_queue[n];
            lines_mask = (14'd1 << (log2size[q] - 2)) - 14'd1;
            address = {ring_base[q], 6'd0} + {32'd0, item_line[n] & lines_mask};
            if (units != 5'd17 || bits[607:599] != 9'd0 || bits[31:0] != 32'd0)
                fail($sformatf("line %0d: units %0d or zero fields wrong", n, units));
            if (bits[598] != item_partial[n] || bits[597] != item_poisoned[n] || bits[596:590] != 7'd0)
                fail($sformatf("line %0d: flags %b, expected %b%b", n, bits[598:590], item_partial[n], item_poisoned[n]));
            if (bits[589:544] != address)
                fail($sformatf("line %0d: address %h, expected %h", n, bits[589:544], address));
            if (bits[543:32] != item_data[n])
                fail($sformatf("line %0d: payload differs", n));
            if (item_partial[n])
                partial_lines = partial_lines + 1;
            else
                full_lines = full_lines + 1;
            next_line = next_line + 1;
            lines_out = lines_out + 1;
            if (owed_since[q] < 0)
                owed_since[q] = cycle;
            run_lines = run_lines + 1;

            // Everything of this queue up to the line is now reportable
            settle(q);
            if (queue_head[q] != n)
                fail($sformatf("line %0d of queue %0d out of its queue order", n, q));
            else begin
                safe_item[q] = n;
                queue_head[q] = item_after[n];
                settle(q);
            end
        end
    endtask

    task automatic note_share_frame;
        begin
            if (backlog && frames_in_backlog > 40) begin
                share_runs = share_runs + 1;
                if (run_lines < share_min)
                    share_min = run_lines;
                if (run_lines > share_max)
                    share_max = run_lines;
                if (run_lines != 2 - (plant == "share" ? 1 : 0))
                    fail($sformatf("share: %0d line frames before a writeback or interrupt", run_lines));
            end
            run_lines = 0;
        end
    endtask

    task automatic check_writeback(input logic [611:0] bits, input logic [4:0] units);
        integer q;
        integer n;
        logic [15:0] value;
        reg found;
        begin
            q = bits[526:516];
            value = bits[515:500];
            if (plant == "wbvalue" && writebacks == 30)
                value = value + 16'd1;
            if (units != 5'd4 || bits[607:599] != 9'd0 || bits[549:532] != 18'd0 ||
                bits[531:527] != 5'd0 || bits[499:0] != 500'd0)
                fail($sformatf("writeback of queue %0d: fields wrong", q));
            if (bits[598:550] != wb_addr[q])
                fail($sformatf("writeback of queue %0d: address wrong", q));

            // The value must come from an item whose lines have all left
            settle(q);
            found = 1'b0;
            for (n = safe_item[q]; n >= last_reported[q] && !found; n = n - 1)
                if (item_queue[n] == q && item_written[n] == value) begin
                    found = 1'b1;
                    last_reported[q] = n;
                end
            if (!found)
                fail($sformatf("writeback of queue %0d reports %h ahead of its lines", q, value));
            writebacks = writebacks + 1;
            if (owed_since[q] >= 0 && cycle - owed_since[q] > longest_wait)
                longest_wait = cycle - owed_since[q];
            owed_since[q] = -1;
            if (int_enable[q]) begin
                if (interrupt_owed[q])
                    fail($sformatf("second writeback of queue %0d before its interrupt", q));
                interrupt_owed[q] = 1'b1;
            end
            note_share_frame();
        end
    endtask

    task automatic check_interrupt(input logic [611:0] bits, input logic [4:0] units);
        integer q;
        begin
            q = bits[590:580];
            if (units != 5'd4 || bits[607:599] != 9'd0 || bits[579:468] != 112'd0 ||
                bits[467:0] != 468'd0)
                fail($sformatf("interrupt of queue %0d: fields wrong", q));
            if (bits[598:591] != vector[q])
                fail($sformatf("interrupt of queue %0d: vector %0d", q, bits[598:591]));
            if (!interrupt_owed[q])
                fail($sformatf("interrupt of queue %0d without its writeback", q));
            interrupt_owed[q] = 1'b0;
            interrupts = interrupts + 1;
            note_share_frame();
        end
    endtask

    // Every queue ends with its final index reported
    task automatic check_final(input string phase);
        integer q;
        integer last;
        begin
            for (q = 0; q < queue_count; q = q + 1) begin
                if (interrupt_owed[q])
                    fail($sformatf("%s: queue %0d still owes an interrupt", phase, q));
            end
            $display("%0t %s: %0d lines (%0d full, %0d partial), %0d writebacks, %0d interrupts, longest writeback wait %0d cycles",
                     $time, phase, lines_out, full_lines, partial_lines, writebacks, interrupts, longest_wait);
            longest_wait = 0;
        end
    endtask

    task automatic wait_drain(input string phase, input integer limit_cycles);
        integer waited;
        begin
            waited = 0;
            while ((items_sent < item_limit || dut.item_count != 0 || dut.pending_valid ||
                    dut.pending_read != dut.pending_write || dut.job_busy || messages_held ||
                    dut.message_held ||
                    frm_valid) && waited < limit_cycles) begin
                @(posedge core_clk);
                waited = waited + 1;
            end
            if (waited >= limit_cycles)
                fail($sformatf("%s: did not drain", phase));
            repeat (4) @(posedge core_clk);
        end
    endtask

    // Report the last value seen per queue at the end of a phase
    task automatic check_reported(input string phase);
        integer q;
        integer n;
        begin
            for (q = 0; q < queue_count; q = q + 1) begin
                n = safe_item[q];
                if (n >= 0 && dut.table_ram[q][16])
                    fail($sformatf("%s: queue %0d still marked after draining", phase, q));
            end
        end
    endtask

    integer q;
    integer accepted_in_reset = 0;

    always @(posedge core_clk)
        if ((core_rst || dut.init) && out_valid && out_ready)
            accepted_in_reset = accepted_in_reset + 1;

    initial begin
        if (!$value$plusargs("plant=%s", plant))
            plant = "none";
        $display("tb_write_scheduler: planted fault %s", plant);
        if (plant == "messageready")
            force dut.message_room = 1'b1;
        if (plant == "countready")
            force dut.count_ready = 1'b1;
        if (plant == "tableread") begin
            force dut.table_read = dut.pick;
            force dut.table_read_queue = dut.pick_queue;
        end

        for (q = 0; q < 2048; q = q + 1) begin
            ring_base[q]  = {$urandom, $urandom} & 40'hFF_FFFF_FFFF;
            wb_addr[q]    = {$urandom, $urandom} & 49'h1_FFFF_FFFF_FFFF;
            int_enable[q] = ($urandom % 3) == 0;
            vector[q]     = $urandom;
            log2size[q]   = 6 + $urandom % 10;
            position[q]   = 16'd0;
            filled[q]     = 2'd0;
            safe_item[q]  = -1;
            queue_head[q] = -1;
            queue_tail[q] = -1;
            last_reported[q] = 0;
            interrupt_owed[q] = 1'b0;
            owed_since[q] = -1;
        end

        // An item offered across the end of reset
        item_limit = 1;
        #100000;
        @(posedge core_clk);
        core_rst <= 1'b0;
        repeat (4) @(posedge core_clk);
        if (plant == "unknown")
            force dut.qcnt_valid = 4'bx;
        #1;
        if ($isunknown(out_ready) || $isunknown(frm_valid) || $isunknown(qcnt_valid) ||
            $isunknown(out_units_queued) || $isunknown(qcfg_rd_queue))
            fail("unknown control output after reset");
        release dut.qcnt_valid;
        repeat (2096) @(posedge core_clk);
        if (accepted_in_reset != 0)
            fail("item accepted in reset or while the table is cleared");
        else
            $display("%0t reset: no item taken until the table was cleared", $time);

        // Mixed traffic to a few queues, stalls on both sides
        item_limit = 3000;
        ready_share = 70;
        wait_drain("mixed", 200000);
        check_final("mixed");
        check_reported("mixed");

        // Spread over many queues
        queue_count = 512;
        item_limit = 6000;
        wait_drain("spread", 400000);
        check_final("spread");
        check_reported("spread");

        // Full lines at 12.5 M/s, one every six core cycles
        count_take_share = 100;
        queue_count = 16;
        index_share = 0;
        partial_share = 0;
        ready_share = 100;
        // The planted faults leave the second line held out of the count,
        // or count two lines more than are held
        if (plant == "uncounted")
            force dut.next_line = 1'b0;
        if (plant == "overcount")
            force dut.held_lines = 6'd34;
        if (plant == "gapfill")
            force dut.line_quiet = 4'd12;
        pace = 6;
        item_limit = item_limit + 600;
        wait_drain("paced", 100000);
        pace = 0;
        release dut.line_quiet;

        // Paced lines leave a gap after each line, and while they flow a
        // writeback or message may take one only after two lines
        $display("%0t paced: %0d writeback and interrupt frames among %0d line frames in flow", $time,
                 paced_short, paced_lines);
        if (paced_short > paced_lines / 2 + 2)
            fail($sformatf("paced: %0d short frames for %0d lines", paced_short, paced_lines));
        $display("%0t paced: units held in the scheduler %0d mean, %0d worst", $time,
                 held_sum / held_samples, held_max);
        check_final("paced");

        // Line backlog with writebacks waiting
        queue_count = 64;
        index_share = 0;
        partial_share = 0;
        ready_share = 100;
        backlog = 1'b1;
        frames_in_backlog = 0;
        cycles_in_backlog = 0;
        item_limit = item_limit + 3000;
        while (items_sent < item_limit)
            @(posedge core_clk);
        backlog = 1'b0;
        release dut.next_line;
        release dut.held_lines;
        $display("%0t backlog: %0d frames in %0d cycles, line runs between writebacks %0d to %0d over %0d runs",
                 $time, frames_in_backlog, cycles_in_backlog, share_min, share_max, share_runs);
        if (backlog_held_max < 34)
            fail($sformatf("backlog: at most %0d units counted while two lines wait", backlog_held_max));
        else
            $display("%0t backlog: up to %0d units counted", $time, backlog_held_max);
        wait_drain("backlog", 400000);
        check_final("backlog");
        check_reported("backlog");

        $display("%0t table: %0d reads checked against the last value written", $time, table_reads);
        $display("%0t counts: the count FIFO held three or more in %0d cycles", $time, count_full_seen);
        if (count_full_seen == 0)
            fail("the count FIFO never filled to its ready limit");
        if (counted_full != full_lines || counted_partial != partial_lines)
            fail($sformatf("line counts %0d full, %0d partial against %0d and %0d sent",
                           counted_full, counted_partial, full_lines, partial_lines));
        if (errors == 0)
            $display("PASS tb_write_scheduler");
        else
            $display("FAIL tb_write_scheduler: %0d errors", errors);
        $finish;
    end

    initial begin
        #100000000000;
        $display("FAIL tb_write_scheduler: time-out");
        $finish;
    end

endmodule
