// Line coalescer unit testbench
`timescale 1ns / 1ps

module tb_coalescer;

    reg core_clk = 1'b0;
    reg core_rst = 1'b1;
    always #6.667 core_clk = ~core_clk;

    // DUT ports
    reg          rec_valid = 1'b0;
    wire         rec_ready;
    reg  [127:0] rec_data = 128'd0;
    reg          rec_in_order;
    reg          rec_frame_last = 1'b0;
    reg          cfg_accept_enable = 1'b1;
    wire         out_valid;
    reg          out_ready = 1'b1;
    wire         out_kind;
    wire [10:0]  out_queue;
    wire [13:0]  out_line;
    wire [511:0] out_data;
    wire         out_partial;
    wire         out_poisoned;
    wire [15:0]  out_written;
    wire [3:0]   out_log2size;
    reg          flush_valid = 1'b0;
    wire         flush_ready;
    reg  [10:0]  flush_queue = 11'd0;
    reg  [1:0]   flush_kind = 2'd0;
    wire [10:0]  store_used;
    wire [5:0]   out_lines_held;
    wire [11:0]  lines_three;
    wire [11:0]  filled_slots;
    wire [12:0]  later_split;
    wire [11:0]  later_slots = &later_split ? 12'hFFF : 12'(later_split[12:2] / 17 * 3 + {9'd0, later_split[1:0]});
    wire         frame_done;
    wire         frame_done_general;
    reg  [10:0]  qcfg_rd_queue = 11'd0;
    wire [51:12] qcfg_ring_base;
    wire [51:3]  qcfg_wb_addr;
    wire         qcfg_int_enable;
    wire [7:0]   qcfg_vector;
    wire [15:0]  qcfg_moderation;
    wire [3:0]   qcnt_valid;
    wire [10:0]  qcnt_queue;
    wire         evt_valid;
    wire [7:0]   evt_code;
    wire [10:0]  evt_queue;
    wire [15:0]  evt_index;
    wire [31:0]  evt_detail;
    reg          creg_req = 1'b0;
    reg          creg_we = 1'b0;
    reg  [23:0]  creg_addr = 24'd0;
    reg  [31:0]  creg_wdata = 32'd0;
    wire         creg_ack;
    wire [31:0]  creg_rdata;

    coalescer_core dut (
        .core_clk(core_clk), .core_rst(core_rst),
        .rec_valid(rec_valid), .rec_ready(rec_ready), .rec_data(rec_data),
        .rec_in_order(rec_in_order), .rec_frame_last(rec_frame_last),
        .cfg_accept_enable(cfg_accept_enable),
        .out_valid(out_valid), .out_ready(out_ready), .out_kind(out_kind),
        .out_queue(out_queue), .out_line(out_line), .out_data(out_data),
        .out_partial(out_partial), .out_poisoned(out_poisoned), .out_written(out_written),
        .out_log2size(out_log2size),
        .flush_valid(flush_valid), .flush_ready(flush_ready), .flush_queue(flush_queue),
        .flush_kind(flush_kind),
        .store_used(store_used), .out_lines_held(out_lines_held), .lines_three(lines_three),
        .filled_slots(filled_slots), .later_split(later_split),
        .frame_done(frame_done), .frame_done_general(frame_done_general),
        .qcfg_rd_queue(qcfg_rd_queue), .qcfg_ring_base(qcfg_ring_base),
        .qcfg_wb_addr(qcfg_wb_addr), .qcfg_int_enable(qcfg_int_enable),
        .qcfg_vector(qcfg_vector), .qcfg_moderation(qcfg_moderation),
        .qcnt_valid(qcnt_valid), .qcnt_queue(qcnt_queue),
        .evt_valid(evt_valid), .evt_code(evt_code), .evt_queue(evt_queue),
        .evt_index(evt_index), .evt_detail(evt_detail),
        .creg_req(creg_req), .creg_we(creg_we), .creg_addr(creg_addr),
        .creg_wdata(creg_wdata), .creg_ack(creg_ack), .creg_rdata(creg_rdata)
    );

    // ------------------------------------------------------------------
    // Scoreboard: one flag pair per queue and index with lap bit. Queues
    // 0 to 2,043 use rings of 64, queues 2,044 to 2,047 rings up to 4,096.
    // ------------------------------------------------------------------
    localparam KEYS = 2044 * 128 + 4 * 8192;
    reg [2:0]  sent [0:KEYS-1];
    reg        consumed [0:KEYS-1];
    reg        landed [0:KEYS-1];
    reg [3:0]  ring_log2 [0:2047];
    reg [15:0] written [0:2047];

    integer errors = 0;
    integer cycle = 0;
    integer images = 0;
    integer partial_images = 0;
    integer poisoned_images = 0;
    integer index_items = 0;
    integer accepted = 0;
    integer rejected = 0;
    integer frames_done = 0;
    integer general_done = 0;
    integer events [0:15];

    always @(posedge core_clk) cycle <= cycle + 1;

    function integer key_of(input integer q, input integer index);
        if (q < 2044) key_of = q * 128 + (index & 127);
        else key_of = 2044 * 128 + (q - 2044) * 8192 + (index & 8191);
    endfunction

    function integer queue_of_line(input integer line_key);
        if (line_key < 2044 * 32) queue_of_line = line_key / 32;
        else queue_of_line = 2044 + (line_key - 2044 * 32) / 2048;
    endfunction

    // Build the record of a queue and index; variant 0 is the one expected
    function [127:0] make_record(input integer q, input integer index, input integer variant);
        reg [87:0] fields;
        begin
            fields = {variant[7:0], q[10:0], index[15:0], 21'h15A5A, 32'hC0A1E5CE ^ {q[15:0], index[15:0]}};
            make_record = {q[10:0], 5'd0, index[15:0], index[7:0] ^ q[7:0] ^ variant[7:0], fields};
        end
    endfunction

    function [127:0] make_entry(input integer q, input integer index, input integer k);
        reg [127:0] record;
        reg [15:0]  position;
        begin
            record = make_record(q, index, 0);
            position = index & ((1 << k) - 1);
            make_entry = {~index[k], 4'd0, q[10:0], position, record[95:0]};
        end
    endfunction

    task complain(input [8*64-1:0] what, input integer q, input integer index);
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("tb_coalescer: ERROR %0s, queue %0d index %0d at cycle %0d", what, q, index, cycle);
        end
    endtask

    // Check output items against the scoreboard. A partial image of a line
    // whose full image has left would overwrite it at the host.
    integer s, i, k_of, key, lap_index, from, to, steps;
    reg [127:0] slot;
    reg         full_line_out [0:KEYS/4-1];
    always @(posedge core_clk) begin
        if (!core_rst && out_valid && out_ready) begin
            k_of = ring_log2[out_queue];
            if (!out_kind) begin
                if (out_partial && full_line_out[key_of(out_queue, out_line * 4) / 4])
                    complain("partial image after its full line", out_queue, out_line * 4);
                if (!out_partial)
                    full_line_out[key_of(out_queue, out_line * 4) / 4] = 1'b1;
            end
            if (out_log2size != k_of[3:0])
                complain("ring size on the output", out_queue, 0);
            if (out_kind == 1'b0) begin
                images = images + 1;
                if (out_partial) partial_images = partial_images + 1;
                if (out_poisoned) poisoned_images = poisoned_images + 1;
                for (s = 0; s < 4; s = s + 1) begin
                    lap_index = out_line * 4 + s;
                    slot = out_data[128*s +: 128];
                    key = key_of(out_queue, lap_index);
                    if (slot[127] == ~lap_index[k_of]) begin
                        if (!out_poisoned && slot !== make_entry(out_queue, lap_index, k_of))
                            complain("wrong entry in a line", out_queue, lap_index);
                        if (sent[key] == 0 && !consumed[key])
                            complain("entry that was never sent", out_queue, lap_index);
                        landed[key] = 1'b1;
                    end else begin
                        if (slot !== {lap_index[k_of], 127'd0})
                            complain("empty slot not blank with previous phase", out_queue, lap_index);
                        if (!out_partial)
                            complain("full line with an empty slot", out_queue, lap_index);
                    end
                end
            end else begin
                index_items = index_items + 1;
            end

            // Every entry below the written index must have been handed over
            from = written[out_queue];
            to = out_written;
            steps = (to - from) & ((2 << k_of) - 1);
            if (steps > (1 << k_of))
                complain("written index moved back", out_queue, to);
            else begin
                for (i = 0; i < steps; i = i + 1) begin
                    lap_index = (from + i) & ((2 << k_of) - 1);
                    key = key_of(out_queue, lap_index);
                    if (!landed[key])
                        complain("written index ahead of its entries", out_queue, lap_index);
                    if (sent[key] != 0) sent[key] = sent[key] - 1;
                    landed[key] = 1'b0;
                    consumed[key] = 1'b1;
                end
                written[out_queue] = out_written;
            end
        end
    end

    // Check the output order of lines that a record completes in the open
    // line, in the window (store-out) or while its gather waits (claimed).
    // The last two fill a reserved place. Lines leave in the
    // order in which those records passed S4, except that a line completed
    // in the open line may pass one place that waits for its image. Lines
    // that complete in the far list are not in this order.
    integer completed_at [0:KEYS/4-1];
    integer direct_waiting [int];
    integer place_waiting [int];
    integer order_checked = 0;
    integer order_passes = 0;
    integer order_key;
    integer older_places;
    always @(posedge core_clk) begin
        if (!core_rst && dut.pipe.s4_valid && dut.pipe.s4_kind == 3'd0) begin
            order_key = key_of(dut.pipe.s4_queue, dut.pipe.s4[29:14]) / 4;
            if (dut.pipe.complete) begin
                completed_at[order_key] = cycle;
                direct_waiting[order_key] = cycle;
            end else if ((dut.pipe.c_valid && dut.pipe.c_kind == 3'd1) || dut.pipe.claim) begin
                completed_at[order_key] = cycle;
                place_waiting[order_key] = cycle;
            end
        end
        if (!core_rst && out_valid && out_ready && !out_kind && !out_partial) begin
            order_key = key_of(out_queue, out_line * 4) / 4;
            if (completed_at[order_key] != 0) begin
                older_places = 0;
                foreach (place_waiting[key])
                    if (key != order_key && place_waiting[key] < completed_at[order_key])
                        older_places = older_places + 1;
                if (place_waiting.exists(order_key)) begin
                    if (older_places != 0)
                        complain("place left ahead of a place reserved before it", out_queue, out_line * 4);
                    foreach (direct_waiting[key])
                        if (direct_waiting[key] < completed_at[order_key])
                            complain("place left ahead of a line completed before it", out_queue,
                                     out_line * 4);
                    place_waiting.delete(order_key);
                end else begin
                    if (older_places > 1)
                        complain("line passed more than one waiting place", out_queue, out_line * 4);
                    if (older_places != 0) order_passes = order_passes + 1;
                    foreach (direct_waiting[key])
                        if (key != order_key && direct_waiting[key] < completed_at[order_key])
                            complain("line left ahead of a line completed before it", out_queue,
                                     out_line * 4);
                    direct_waiting.delete(order_key);
                end
                completed_at[order_key] = 0;
                order_checked = order_checked + 1;
            end
        end
    end

    // Check that lines which no record completed, other than timeout
    // flushes, start at least 150 cycles apart; they reach S5 up to 20
    // cycles earlier or later than their start
    integer paced_last = -1000;
    integer paced_closest = 1000000;
    always @(posedge core_clk) begin
        if (!core_rst && dut.pipe.s5_valid && dut.pipe.s5_o_valid &&
            (dut.pipe.s5[2:0] == 3'd3 || (dut.pipe.s5[2:0] == 3'd5 && dut.pipe.s5[658:657] != 2'd0))) begin
            if (cycle - paced_last < paced_closest) paced_closest = cycle - paced_last;
            if (cycle - paced_last < 130)
                complain("paced line too close to the one before", dut.pipe.s5[13:3], cycle - paced_last);
            paced_last = cycle;
        end
    end

    // Check the pacing at the engine: starts at least 150 cycles apart, and
    // no take of the pipeline in the cycle after its last one, which the
    // registered turn relies on
    integer pace_start_last = -1000;
    integer pace_start_closest = 1000000;
    reg     pace_take_before = 1'b0;
    always @(posedge core_clk) begin
        if (!core_rst && dut.store.pace_start) begin
            if (cycle - pace_start_last < pace_start_closest)
                pace_start_closest = cycle - pace_start_last;
            if (cycle - pace_start_last < 150)
                complain("paced start too close to the one before", 0, cycle - pace_start_last);
            pace_start_last = cycle;
        end
        if (!core_rst && dut.pipe.pace_take && pace_take_before)
            complain("pipeline took the pacing turn in two cycles in a row", 0, 0);
        pace_take_before = !core_rst && dut.pipe.pace_take;
    end

    // Check the command FIFO of the store engine for overflow. The FIFO
    // count has one bit more than its address, so a push into a full FIFO
    // shows as a count above the depth.
    integer command_depth = 1 << $bits(dut.store.command_fifo.write_ptr);
    integer command_peak = 0;
    always @(posedge core_clk) begin
        if (!core_rst) begin
            if (dut.store.cmd_count > command_peak) command_peak = dut.store.cmd_count;
            if (dut.store.command_fifo.count > command_depth)
                complain("store engine command FIFO overflows", 0, dut.store.command_fifo.count);
        end
    end

    // Check the image flags of the output queue's head and waiting place
    // against the flags of their tags, which the registers run a cycle ahead of
    integer image_flag_checks = 0;
    always @(posedge core_clk) begin
        if (!core_rst && (dut.output_fifo.wait_valid ||
                          (dut.output_fifo.head_reserved && dut.output_fifo.ring_count != 7'd0))) begin
            image_flag_checks = image_flag_checks + 1;
            if (dut.output_fifo.image_here !== dut.output_fifo.image_in[dut.output_fifo.image_tag])
                complain("output queue image flag differs from its tag", 0, dut.output_fifo.image_tag);
            if (dut.output_fifo.image_here &&
                    dut.output_fifo.void_head !== dut.output_fifo.image_void[dut.output_fifo.image_tag])
                complain("output queue void flag differs from its tag", 0, dut.output_fifo.image_tag);
        end
    end

    // Check that records and register operations alone stay below the
    // engine bound of 12 commands, so each of their commands finds at most
    // 10 in the FIFO. The push register holds the command of S5 a cycle
    // later, so the kind of its operation is delayed by one cycle.
    reg command_of_other = 1'b0;
    always @(posedge core_clk) begin
        if (!core_rst && dut.pipe.cmd_push && command_of_other && dut.store.cmd_count > 10)
            complain("records brought the command FIFO to the engine bound", 0, dut.store.cmd_count);
        command_of_other <= !core_rst && dut.pipe.s5_valid && dut.pipe.s5_cmd_valid &&
                            !(dut.pipe.s5[2:0] >= 3'd1 && dut.pipe.s5[2:0] <= 3'd4);
    end

    // Measure how long the queues wait for each refill
    integer refill_start = 0;
    integer refill_longest = 0;
    always @(posedge core_clk) begin
        if (!core_rst) begin
            if (dut.pipe.refills_open == 0 && dut.pipe.refill_now)
                refill_start = cycle;
            if (dut.pipe.refills_open == 1 && dut.pipe.refill_done && dut.pipe.s4_valid &&
                !dut.pipe.refill_now && cycle - refill_start > refill_longest)
                refill_longest = cycle - refill_start;
        end
    end

    // Count full lines of other queues that leave while a refill is open
    integer refill_queue_watched = -1;
    integer lines_during_refill = 0;
    always @(posedge core_clk)
        if (!core_rst && refill_queue_watched >= 0 && out_valid && out_ready && !out_kind &&
            !out_partial && out_queue != refill_queue_watched && dut.pipe.refills_open != 0)
            lines_during_refill = lines_during_refill + 1;

    // Measure the lines of another queue while a far insert walks its list:
    // how many leave during the walk, and the longest time from the last
    // record of a line to its image
    localparam integer WALK_LINE_LIMIT = 100;
    integer walk_other_queue = -1;
    integer walk_lines_passed = 0;
    integer walk_line_longest = 0;
    integer walk_yields = 0;
    reg     walk_parked_before = 1'b0;
    integer walk_line_seen [0:255];
    always @(posedge core_clk) begin
        if (!core_rst && walk_other_queue >= 0) begin
            if (rec_valid && rec_ready && list_queue[list_next] == walk_other_queue)
                walk_line_seen[(list_index[list_next] / 4) % 256] = cycle;
            if (out_valid && out_ready && !out_kind && !out_partial && out_queue == walk_other_queue) begin
                if (!dut.store.hold_empty) walk_lines_passed = walk_lines_passed + 1;
                if (cycle - walk_line_seen[out_line % 256] > walk_line_longest)
                    walk_line_longest = cycle - walk_line_seen[out_line % 256];
            end
            if (dut.store.walk_parked && !walk_parked_before)
                walk_yields = walk_yields + 1;
        end
        walk_parked_before = !core_rst && dut.store.walk_parked;
    end

    // Count records held back during refills
    integer deferred_records = 0;
    integer rewinds = 0;
    always @(posedge core_clk)
        if (!core_rst && dut.pipe.defer_rewind) rewinds = rewinds + 1;
    always @(posedge core_clk)
        if (!core_rst && dut.pipe.defer_now) deferred_records = deferred_records + 1;

    // Catch an in-order record that takes an entry early credits may need
    integer order_waits = 0;
    integer order_takes = 0;
    always @(posedge core_clk) begin
        if (!core_rst && dut.pipe.order_wait) order_waits = order_waits + 1;
        if (!core_rst && dut.pipe.s4_valid && dut.pipe.s4_kind == 3'd0 && dut.pipe.s4[654] &&
            dut.pipe.a_take && !dut.pipe.order_room && dut.pipe.in_pend != 4'd0) begin
            order_takes = order_takes + 1;
            complain("in-order record took an entry while its line waited", dut.pipe.s4_queue,
                     dut.pipe.s4[29:14]);
        end
    end

    // Count events and queue counts
    always @(posedge core_clk) begin
        if (!core_rst) begin
            if (evt_valid && evt_code < 16) events[evt_code] = events[evt_code] + 1;
            if (qcnt_valid[0]) accepted = accepted + 1;
            if (qcnt_valid[3]) rejected = rejected + 1;
            if (frame_done) frames_done = frames_done + 1;
            if (frame_done_general) general_done = general_done + 1;
        end
    end

    // Check the skip count, the open line and the hits, which the pipeline
    // works out a cycle early, against their direct forms
    function [3:0] direct_skip(input [104:0] window, input teardown);
        integer n;
        begin
            n = 0;
            while (n < 7 && (window[15*n + 4] || window[15*n +: 4] == 4'b1111)) n = n + 1;
            direct_skip = teardown ? 4'd1 : n[3:0] + 4'd1;
        end
    endfunction

    integer early_checks = 0;
    integer double_advances = 0;
    integer behind_advances = 0;
    integer behind_before;

    // Count the operations right behind an advance of their queue
    always @(posedge core_clk)
        if (!core_rst && dut.pipe.s4_valid && dut.pipe.s4_advanced_behind)
            behind_advances = behind_advances + 1;
    reg [13:0] direct_open;
    reg [15:0] direct_dist;
    // Hold deferred records back exactly while a GM or WF is in S1 to S5
    function automatic engine_op(input valid, input [2:0] kind);
        engine_op = valid && (kind == 3'd1 || kind == 3'd2);
    endfunction

    always @(posedge core_clk) begin
        if (!core_rst && dut.pipe.engine_ahead !==
            (engine_op(dut.pipe.s1_valid, dut.pipe.s1[2:0]) | engine_op(dut.pipe.s2_valid, dut.pipe.s2[2:0]) |
             engine_op(dut.pipe.s3_valid, dut.pipe.s3[2:0]) | engine_op(dut.pipe.s4_valid, dut.pipe.s4[2:0]) |
             engine_op(dut.pipe.s5_valid, dut.pipe.s5[2:0])))
            complain("re-issue hold differs from the engine operations in S1 to S5", 0, 0);
    end

    reg [13:0] direct_lines;
    reg [3:0]  ahead_skip;
    reg        direct_stale;
    integer    w;
    always @(posedge core_clk) begin
        // The skip count only matters to an advance
        if (!core_rst && dut.pipe.s4_valid && dut.pipe.complete) begin
            early_checks = early_checks + 1;
            if (dut.pipe.s4_advanced_behind)
                double_advances = double_advances + 1;
            ahead_skip = direct_skip(dut.pipe.win_base, dut.pipe.in_td);
            if (dut.pipe.skip !== ahead_skip || dut.pipe.skip_behind !== ahead_skip)
                complain("skip count differs from its direct form", dut.pipe.s4_queue,
                         dut.pipe.s4[29:14]);
        end
        if (!core_rst && dut.pipe.s3_valid) begin
            if (!dut.pipe.s3_same)
                direct_open = dut.pipe.s3_base_ctx[15 +: 14];
            else if (dut.pipe.s4[2:0] == 3'd6)
                direct_open = 14'd0;
            else if (dut.pipe.s4[2:0] == 3'd2 && dut.pipe.s4[547 + 105])
                direct_open = dut.pipe.s4[27:14];
            else
                direct_open = dut.pipe.in_open;
            if (dut.pipe.s3_open_pre !== direct_open)
                complain("open line differs from its direct form", dut.pipe.s3[13:3],
                         dut.pipe.s3[29:14]);

            // Hits of a record in range and of a gather merge
            if ((dut.pipe.s3[2:0] == 3'd0 && dut.pipe.s3_reject == 8'd0) ||
                dut.pipe.s3[2:0] == 3'd1) begin
                ahead_skip = direct_skip(dut.pipe.win_base, dut.pipe.in_td);
                direct_dist = (dut.pipe.s3_index - {direct_open, 2'b00}) &
                              (16'hFFFF >> (4'd15 - dut.pipe.s3_k));
                direct_stale = |(direct_dist & (16'h0001 << dut.pipe.s3_k));
                if (dut.pipe.s3[2:0] == 3'd0)
                    direct_lines = (direct_dist & (16'hFFFF >> (5'd16 - {1'b0, dut.pipe.s3_k}))) >> 2;
                else
                    direct_lines = (dut.pipe.s3[27:14] - direct_open) &
                                   (14'h3FFF >> (4'd15 - dut.pipe.s3_k));
                for (w = 0; w < 8; w = w + 1) begin
                    if (dut.pipe.behind_hit[w] !== (direct_lines == w))
                        complain("hit differs from its direct form", dut.pipe.s3[13:3],
                                 dut.pipe.s3[29:14]);
                    if (dut.pipe.s3_same && dut.pipe.complete &&
                        dut.pipe.behind_hit_skip[w] !== (direct_lines == w + ahead_skip))
                        complain("hit after an advance differs from its direct form",
                                 dut.pipe.s3[13:3], dut.pipe.s3[29:14]);
                end
                if (dut.pipe.s3[2:0] == 3'd0 && dut.pipe.s3_stale !== direct_stale)
                    complain("stale flag differs from its direct form", dut.pipe.s3[13:3],
                             dut.pipe.s3[29:14]);
                if (dut.pipe.s3[2:0] == 3'd0 && dut.pipe.s3_same && dut.pipe.complete &&
                    dut.pipe.behind_below !== (direct_lines < ahead_skip))
                    complain("passed flag differs from its direct form", dut.pipe.s3[13:3],
                             dut.pipe.s3[29:14]);
            end
        end
    end

    // Kind flags and generation check that S3 registers for S4, against
    // their direct forms in every cycle
    integer flag_checks = 0;
    always @(posedge core_clk) begin
        if (!core_rst) begin
            flag_checks = flag_checks + 1;
            if (dut.pipe.s4_valid && dut.pipe.s4_gen_match !== (dut.pipe.s4[660] == dut.pipe.in_gen))
                complain("generation check differs from its direct form", dut.pipe.s4_queue,
                         dut.pipe.s4[29:14]);
            if (dut.pipe.s4_rec_good !== (dut.pipe.s4_valid && dut.pipe.s4_kind == 3'd0 &&
                                          dut.pipe.s4_reject == 8'd0) ||
                dut.pipe.s4_rec_near !== (dut.pipe.s4_rec_good && !dut.pipe.s4_stale) ||
                dut.pipe.s4_gm_near !== (dut.pipe.s4_valid && dut.pipe.s4_kind == 3'd1 &&
                                         !dut.pipe.s4_aux[106]) ||
                dut.pipe.s4_wf_merge !== (dut.pipe.s4_valid && dut.pipe.s4_kind == 3'd2 &&
                                          !dut.pipe.s4_aux[105]) ||
                dut.pipe.s4_wf_jump !== (dut.pipe.s4_valid && dut.pipe.s4_kind == 3'd2 &&
                                         dut.pipe.s4_aux[105]) ||
                dut.pipe.s4_flush !== (dut.pipe.s4_valid && dut.pipe.s4_kind == 3'd5))
                complain("kind flags of S4 differ from their direct forms", dut.pipe.s4_queue,
                         dut.pipe.s4[29:14]);
        end
    end

    // Head flags of the output queue against the words that the queue has
    // written, kept here as its RAMs hold them
    reg     queue_reserved [0:63];
    reg     queue_merged [0:63];
    reg     queue_void [int];
    reg     image_filled [int];
    integer queue_place [0:63];
    integer claimed_place [int];

    // Count the fills whose claim came one or two cycles before them, since
    // the tag RAM read has passed that claim
    integer bypass_fills = 0;
    integer early_fills = 0;
    reg     claim_late = 1'b0;
    reg     claim_early = 1'b0;
    reg     claim_early_late = 1'b0;

    always @(posedge core_clk) begin
        if (dut.output_fifo.fill && dut.output_fifo.open && claim_late)
            bypass_fills = bypass_fills + 1;
        else if (dut.output_fifo.fill && dut.output_fifo.open && claim_early_late)
            early_fills = early_fills + 1;
        claim_late <= dut.output_fifo.open_write &&
                      dut.output_fifo.push_bits[11:1] == dut.output_fifo.queue_next;
        claim_early <= dut.output_fifo.open_write &&
                       dut.output_fifo.push_bits[11:1] == dut.output_fifo.queue_ahead;
        claim_early_late <= claim_early;
    end
    integer order_places [$];
    integer void_written = 0;
    integer void_read = 0;
    integer head_checks = 0;
    integer head_merges = 0;
    always @(posedge core_clk) begin
        if (core_rst) begin
            void_written = 0;
            void_read = 0;
            order_places.delete();
        end else begin
            if (dut.output_fifo.count != 7'd0) begin
                head_checks = head_checks + 1;
                if (dut.output_fifo.written_at_head && dut.output_fifo.merge_late)
                    head_merges = head_merges + 1;
                if (dut.output_fifo.head_reserved !== queue_reserved[dut.output_fifo.read_ptr])
                    complain("output queue head reserved flag differs from its word",
                             dut.output_fifo.read_ptr, head_checks);
                if (dut.output_fifo.head_merged !== (!dut.output_fifo.written_bypass &&
                                                     queue_merged[dut.output_fifo.read_ptr]))
                    complain("output queue head merged flag differs from its word",
                             dut.output_fifo.read_ptr, head_checks);
                if (dut.output_fifo.head_reserved && !dut.output_fifo.wait_valid &&
                    dut.output_fifo.image_here !== image_filled[queue_place[dut.output_fifo.read_ptr]])
                    complain("output queue head image flag differs from its place",
                             dut.output_fifo.read_ptr, head_checks);
                if (dut.output_fifo.head_reserved && !dut.output_fifo.wait_valid &&
                    dut.output_fifo.image_here &&
                    dut.output_fifo.void_head !== queue_void[queue_place[dut.output_fifo.read_ptr]])
                    complain("output queue void flag differs from its image",
                             dut.output_fifo.read_ptr, head_checks);
            end

            // Number the places and find the place of every fill: a claimed
            // line's by its queue, a store-out's in order
            if (dut.output_fifo.place) begin
                queue_reserved[dut.output_fifo.write_ptr] = dut.output_fifo.reserve;
                queue_place[dut.output_fifo.write_ptr] = void_written;
                if (dut.output_fifo.reserve && dut.output_fifo.open)
                    claimed_place[dut.output_fifo.push_bits[11:1]] = void_written;
                else if (dut.output_fifo.reserve)
                    order_places.push_back(void_written);
                if (dut.output_fifo.reserve) begin
                    image_filled[void_written] = 1'b0;
                    void_written = void_written + 1;
                end
            end
            if (dut.output_fifo.written_late)
                queue_merged[dut.output_fifo.written_slot_late] = dut.output_fifo.merge_late;
            if (dut.output_fifo.fill) begin
                if (dut.output_fifo.open)
                    void_read = claimed_place[dut.output_fifo.push_bits[11:1]];
                else
                    void_read = order_places.pop_front();
                queue_void[void_read] = dut.output_fifo.fill_void;
                image_filled[void_read] = 1'b1;
            end
        end
    end

    // Count the engine operations of an old generation that reach S4, and
    // those right behind the init that started the new one
    integer old_generation_ops = 0;
    integer old_generation_behind = 0;
    always @(posedge core_clk) begin
        if (!core_rst && dut.pipe.s4_valid && dut.pipe.s4_kind == 3'd1 &&
            dut.pipe.s4[660] !== dut.pipe.in_gen) begin
            old_generation_ops = old_generation_ops + 1;
            if (dut.pipe.s5_valid && dut.pipe.s5[2:0] == 3'd6 && dut.pipe.s5[13:3] == dut.pipe.s4_queue)
                old_generation_behind = old_generation_behind + 1;
        end
    end

    // Line count truth, kept by the scoreboard further down
    localparam LINES = KEYS / 4;
    integer line_records [0:LINES-1];
    reg     tearing [0:2047];
    integer truth_three = 0;
    integer truth_full = 0;
    integer truth_torn = 0;
    integer truth_filled = 0;
    integer truth_later = 0;
    integer slot_checks = 0;
    integer slot_rests = 0;
    integer list_placed = 0;
    integer count_checks = 0;
    integer three_peak = 0;
    integer held_peak = 0;
    integer placed_key;
    integer placed_index;
    integer three_moving;
    reg     placed_last;

    // ------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------
    localparam MAX_RECORDS = 20000;
    integer list_queue [0:MAX_RECORDS-1];
    integer list_index [0:MAX_RECORDS-1];
    integer list_variant [0:MAX_RECORDS-1];
    reg     list_in_order [0:MAX_RECORDS-1];
    reg     list_land [0:MAX_RECORDS-1];
    reg     list_last [0:MAX_RECORDS-1];
    reg     next_in_order = 1'b0;
    integer list_count = 0;
    integer list_next = 0;
    integer first_accept = -1;
    integer last_accept = -1;
    integer records_framed = 0;

    // Offer one record in every cycle
    always @(posedge core_clk) begin
        if (rec_valid && rec_ready) begin
            if (first_accept < 0) first_accept = cycle;
            last_accept = cycle;
            list_last[list_next] = rec_frame_last;
            list_next <= list_next + 1;
        end
    end

    always @(*) begin
        if (list_next < list_count && !core_rst) begin
            rec_valid = 1'b1;
            rec_data = make_record(list_queue[list_next], list_index[list_next], list_variant[list_next]);
            rec_frame_last = (list_next % 4 == 3) || (list_next == list_count - 1);
            rec_in_order = list_in_order[list_next];
        end else begin
            rec_valid = 1'b0;
            rec_data = 128'd0;
            rec_frame_last = 1'b0;
            rec_in_order = 1'b0;
        end
    end

    task add(input integer q, input integer index, input integer variant, input integer expect_land);
        begin
            list_queue[list_count] = q;
            list_index[list_count] = index;
            list_variant[list_count] = variant;
            list_in_order[list_count] = next_in_order;
            list_land[list_count] = expect_land;
            list_count = list_count + 1;
            full_line_out[key_of(q, index) / 4] = 1'b0;
            if (expect_land) begin
                sent[key_of(q, index)] = sent[key_of(q, index)] + 1;
                consumed[key_of(q, index)] = 1'b0;
            end
        end
    endtask

    task run_list;
        begin
            while (list_next < list_count) @(posedge core_clk);
        end
    endtask

    task settle(input integer quiet_cycles);
        integer idle;
        begin
            idle = 0;
            while (idle < quiet_cycles) begin
                @(posedge core_clk);
                if (out_valid || rec_valid) idle = 0;
                else idle = idle + 1;
            end
        end
    endtask

    task reg_write(input [23:0] addr, input [31:0] data);
        begin
            @(negedge core_clk);
            creg_req = 1'b1; creg_we = 1'b1; creg_addr = addr; creg_wdata = data;
            @(negedge core_clk);
            creg_req = 1'b0;
            while (!creg_ack) @(negedge core_clk);
        end
    endtask

    task reg_read(input [23:0] addr, output [31:0] data);
        begin
            @(negedge core_clk);
            creg_req = 1'b1; creg_we = 1'b0; creg_addr = addr;
            @(negedge core_clk);
            creg_req = 1'b0;
            while (!creg_ack) @(negedge core_clk);
            data = creg_rdata;
        end
    endtask

    // Drop the waiting lines of a queue whose old life ends
    task forget_order(input integer q);
        integer line_key;
        integer gone [$];
        begin
            foreach (direct_waiting[line_key])
                if (queue_of_line(line_key) == q) gone.push_back(line_key);
            foreach (place_waiting[line_key])
                if (queue_of_line(line_key) == q) gone.push_back(line_key);
            foreach (gone[n])
                begin direct_waiting.delete(gone[n]); place_waiting.delete(gone[n]); end
        end
    endtask

    task expect_passes(input [8*16-1:0] name, input integer passes_then);
        begin
            $display("tb_coalescer: %0d lines passed the waiting %0s", order_passes - passes_then, name);
            if (order_passes == passes_then) begin
                $display("tb_coalescer: ERROR no line passed the waiting %0s", name);
                errors = errors + 1;
            end
        end
    endtask

    task enable_queue(input integer q, input integer k);
        integer index;
        begin
            for (index = 0; index < 8192; index = index + 1)
                if (q >= 2044 || index < 128) begin
                    sent[key_of(q, index)] = 3'd0;
                    landed[key_of(q, index)] = 1'b0;
                    consumed[key_of(q, index)] = 1'b0;
                end
            ring_log2[q] = k[3:0];
            written[q] = 16'd0;
            forget_order(q);
            lines_clear(q);
            tearing[q] = 1'b0;
            reg_write(24'h100000 + 32 * q, 32'd0);
            reg_write(24'h100000 + 32 * q, {15'd0, 1'b0, 7'd0, 4'd0, k[3:0], 1'b1});
        end
    endtask

    task flush_stream(input integer q, input integer kind);
        begin
            @(negedge core_clk);
            flush_valid = 1'b1; flush_queue = q[10:0]; flush_kind = kind[1:0];
            @(posedge core_clk);
            while (!flush_ready) @(posedge core_clk);
            @(negedge core_clk);
            flush_valid = 1'b0;
        end
    endtask

    task clear_counts;
        integer e;
        begin
            for (e = 0; e < 16; e = e + 1) events[e] = 0;
            accepted = 0; rejected = 0; images = 0; partial_images = 0;
            poisoned_images = 0; index_items = 0; frames_done = 0; general_done = 0;
            first_accept = -1; last_accept = -1;
            check_counts_idle("the previous test");
            list_count = 0; list_next = 0; list_placed = 0;
            rate_far = 0; rate_deferred = 0;
        end
    endtask

    // Check that every expected entry has landed and is covered
    // Check at rest that every entry was handed over, and that the written
    // index of each queue has reached the first entry not handed over
    integer rest_checks = 0;
    task check_landed(input [8*40-1:0] name, input integer q_first, input integer q_last);
        integer q, index, missing, short;
        begin
            missing = 0;
            short = 0;
            for (q = q_first; q <= q_last; q = q + 1) begin
                for (index = 0; index < (2 << ring_log2[q]) && index < 8192; index = index + 1)
                    if (sent[key_of(q, index)] != 0 && !landed[key_of(q, index)]) begin
                        missing = missing + 1;
                        if (missing <= 5) complain("entry never written", q, index);
                    end
                rest_checks = rest_checks + 1;
                if (landed[key_of(q, written[q])]) begin
                    short = short + 1;
                    if (short <= 5) complain("written index short of an entry handed over", q, written[q]);
                end
            end
            $display("tb_coalescer: %0s, %0d entries missing", name, missing);
        end
    endtask

    task expect_equal(input [8*48-1:0] what, input integer got, input integer want);
        begin
            if (got != want) begin
                errors = errors + 1;
                $display("tb_coalescer: ERROR %0s is %0d, expected %0d", what, got, want);
            end
        end
    endtask

    task reset_dut;
        integer lk;
        begin
            for (lk = 0; lk < LINES; lk = lk + 1) line_records[lk] = 0;
            direct_waiting.delete();
            place_waiting.delete();
            for (lk = 0; lk < 2048; lk = lk + 1) tearing[lk] = 1'b0;
            truth_three = 0; truth_full = 0; truth_torn = 0;
            truth_filled = 0; truth_later = 0;
            core_rst = 1'b1;
            repeat (4) @(posedge core_clk);
            @(negedge core_clk);
            core_rst = 1'b0;
        end
    endtask

    // Engine cycles by step while a far case runs
    reg     engine_watch = 1'b0;
    integer engine_steps [0:9];
    integer engine_lines = 0;
    integer engine_reader_wait = 0;
    integer step_index;
    initial for (step_index = 0; step_index < 10; step_index = step_index + 1) engine_steps[step_index] = 0;

    function integer engine_step(input [4:0] state, input [4:0] after_row, input [4:0] after_head);
        case (state)
            5'd31: engine_step = 1;
            5'd1, 5'd25: engine_step = 2;
            5'd20: engine_step = after_head == 5'd1 ? 2 : 8;
            5'd2, 5'd3: engine_step = 3;
            5'd21: engine_step = 4;
            5'd4: engine_step = 5;
            5'd5, 5'd24: engine_step = 6;
            5'd6, 5'd7, 5'd8: engine_step = 7;
            5'd22, 5'd23: engine_step = after_row == 5'd25 ? 2 : after_row == 5'd3 ? 3 :
                                        after_row == 5'd6 ? 7 : after_row == 5'd24 ? 6 : 8;
            5'd0: engine_step = 0;
            default: engine_step = 8;
        endcase
    endfunction

    always @(posedge core_clk) begin
        if (engine_watch && !core_rst) begin
            step_index = engine_step(dut.store.state, dut.store.after_row, dut.store.after_head);
            if (step_index == 0 && !dut.store.cmd_empty) step_index = 9;
            engine_steps[step_index] = engine_steps[step_index] + 1;
            if (dut.store.full_up) engine_lines = engine_lines + 1;
            if ((dut.store.state == 5'd20 && dut.store.after_head == 5'd1 && !dut.store.fsm_ready) ||
                (dut.store.state == 5'd31 && !dut.store.tail_hit && dut.store.tail_dirty &&
                 !dut.store.tail_valid))
                engine_reader_wait = engine_reader_wait + 1;
        end
    end

    task report_engine_steps(input integer records);
        begin
            $display("tb_coalescer: engine cycles per far record: fast %0.2f, tail read %0.2f, walk %0.2f, insert %0.2f, write back %0.2f",
                     engine_steps[1] * 1.0 / records, engine_steps[2] * 1.0 / records,
                     engine_steps[3] * 1.0 / records, engine_steps[4] * 1.0 / records,
                     engine_steps[5] * 1.0 / records);
            $display("tb_coalescer: engine cycles per completed far line (%0d lines): walk %0.2f, completion %0.2f, run join %0.2f",
                     engine_lines, engine_steps[3] * 1.0 / (engine_lines > 0 ? engine_lines : 1),
                     engine_steps[6] * 1.0 / (engine_lines > 0 ? engine_lines : 1),
                     engine_steps[7] * 1.0 / (engine_lines > 0 ? engine_lines : 1));
            $display("tb_coalescer: engine idle with a command %0d, other steps %0d, idle %0d cycles",
                     engine_steps[9], engine_steps[8], engine_steps[0]);
            $display("tb_coalescer: engine cycles of the slow path waiting for the reader: %0.2f per far record, %0.2f per completed far line",
                     engine_reader_wait * 1.0 / records,
                     engine_reader_wait * 1.0 / (engine_lines > 0 ? engine_lines : 1));
            engine_reader_wait = 0;
            for (step_index = 0; step_index < 10; step_index = step_index + 1) engine_steps[step_index] = 0;
            engine_lines = 0;
        end
    endtask

    // Engine cycles of a purge: its window lines, the far head, and every row
    // of the far list with the reads of its records
    localparam integer PURGE_LINE_LIMIT = 14;
    reg     purge_watch = 1'b0;
    integer purge_cycles = 0;

    always @(posedge core_clk) begin
        if (purge_watch && !core_rst &&
            ((dut.store.state >= 5'd15 && dut.store.state <= 5'd19) ||
             (dut.store.state == 5'd20 && dut.store.after_head == 5'd16) ||
             ((dut.store.state == 5'd22 || dut.store.state == 5'd23) && dut.store.after_row == 5'd18)))
            purge_cycles = purge_cycles + 1;
    end

    // Check the stored tail of a far list and the node before it against
    // the list in the link RAM as the engine decides a far record from the
    // tail row. Every row of that queue is written back by then.
    integer tail_checks = 0;
    reg [11:0] walk_entry;
    reg [11:0] walk_last;
    reg [11:0] walk_before;
    integer    walk_steps;

    always @(posedge core_clk) begin
        if (!core_rst && dut.store.state == 5'd25) begin
            walk_entry = dut.store.far_head_ram.cells[dut.store.head_queue];
            walk_last = 12'h800;
            walk_before = 12'h800;
            walk_steps = 0;
            while (!walk_entry[11] && walk_steps < 1100) begin
                walk_before = walk_last;
                walk_last = walk_entry;
                walk_entry = dut.store.link_ram.cells[walk_entry[9:0]][11:0];
                walk_steps = walk_steps + 1;
            end
            tail_checks = tail_checks + 1;
            if (walk_steps >= 1100)
                complain("far list without an end", dut.store.head_queue, walk_steps);
            else if (dut.store.tail != walk_last[9:0])
                complain("stored far tail is not the last node", dut.store.head_queue,
                         dut.store.tail);
            else if (dut.store.tail_prev_ram_known &&
                     (dut.store.tail_prev_ram[10] != walk_before[11] ||
                      (!walk_before[11] && dut.store.tail_prev_ram[9:0] != walk_before[9:0])))
                complain("stored node before the far tail is wrong", dut.store.head_queue,
                         dut.store.tail_prev_ram[9:0]);
        end
    end

    // Count far inserts and deferred records, which no rate pattern may have
    integer rate_far = 0;
    integer rate_deferred = 0;
    always @(posedge core_clk) begin
        if (!core_rst && dut.pipe.cmd_push && dut.pipe.cmd_bits[2:0] == 3'd2) rate_far = rate_far + 1;
        if (!core_rst && dut.pipe.defer_now) rate_deferred = rate_deferred + 1;
    end

    // Report cycles per record of the last list
    real cycles_per_record;
    // Far records in order take the issue cycles of their line's four
    // records and its GM, 1.25 a record, and the limit adds the start of
    // the list
    localparam real FAR_ORDER_LIMIT = 1.26;
    localparam real FAR_TWO_LIMIT = 4.0;
    localparam real FAR_TURN_LIMIT = 10.0;
    localparam real FAR_FOUR_LIMIT = 11.0;
    localparam real ALTERNATE_LIMIT = 1.30;
    localparam real FOUR_ALTERNATE_LIMIT = 1.26;
    localparam real HOLD_OTHER_LIMIT = 1.12;
    task report_rate(input [8*48-1:0] name);
        begin
            cycles_per_record = (last_accept - first_accept + 1) * 1.0 / list_count;
            $display("tb_coalescer: rate %0s, %0d records in %0d cycles, %0.3f cycles per record%0s",
                     name, list_count, last_accept - first_accept + 1, cycles_per_record,
                     cycles_per_record <= 1.5 ? "" : ", ABOVE 1.5");
            if (cycles_per_record > 1.5) errors = errors + 1;
            if (rate_far != 0 || rate_deferred != 0) begin
                errors = errors + 1;
                $display("tb_coalescer: ERROR %0d far inserts and %0d deferred records in a rate pattern",
                         rate_far, rate_deferred);
            end
        end
    endtask

    // ------------------------------------------------------------------
    // Line count scoreboard: records placed per line from the frame ends,
    // lines taken out when their image leaves
    // ------------------------------------------------------------------

    function integer line_key(input integer q, input integer index);
        line_key = key_of(q, index) / 4;
    endfunction

    // Move one line's record count and keep the sums
    // Slots of a line that is not full, in all and after the first
    function integer slots_open(input integer count);
        slots_open = count > 0 && count < 4 ? count : 0;
    endfunction

    function integer slots_later(input integer count);
        slots_later = count > 1 && count < 4 ? count - 1 : 0;
    endfunction

    task line_step(input integer q, input integer lk, input integer change);
        integer old_count, new_count;
        begin
            old_count = line_records[lk];
            new_count = old_count + change;
            line_records[lk] = new_count;
            if (!tearing[q]) begin
                truth_filled = truth_filled + slots_open(new_count) - slots_open(old_count);
                truth_later = truth_later + slots_later(new_count) - slots_later(old_count);
            end
            if (tearing[q]) begin
                if (old_count == 3) truth_torn = truth_torn - 1;
                if (new_count == 3) truth_torn = truth_torn + 1;
            end else begin
                if (old_count == 3) truth_three = truth_three - 1;
                if (new_count == 3) truth_three = truth_three + 1;
            end
            if (old_count == 4) truth_full = truth_full - 1;
            if (new_count == 4) truth_full = truth_full + 1;
        end
    endtask

    // Drop every line of a queue
    task lines_clear(input integer q);
        integer index, lk;
        begin
            for (index = 0; index < 8192; index = index + 4)
                if (q >= 2044 || index < 128) begin
                    lk = line_key(q, index);
                    if (line_records[lk] != 0) line_step(q, lk, -line_records[lk]);
                end
        end
    endtask

    // Start a teardown: its three-slot lines may now leave as partial images
    task lines_tear(input integer q);
        integer index, lk;
        begin
            for (index = 0; index < 8192; index = index + 4)
                if (q >= 2044 || index < 128) begin
                    lk = line_key(q, index);
                    if (line_records[lk] == 3) begin
                        truth_three = truth_three - 1;
                        truth_torn = truth_torn + 1;
                    end
                    truth_filled = truth_filled - slots_open(line_records[lk]);
                    truth_later = truth_later - slots_later(line_records[lk]);
                end
            tearing[q] = 1'b1;
        end
    endtask

    // The line counts leave the core a cycle after the frame done that
    // follows them, so the records of a frame are placed a cycle late
    reg frame_done_late = 1'b0;

    always @(posedge core_clk) frame_done_late <= frame_done;

    always @(negedge core_clk) begin
        if (!core_rst) begin
            // Place the records of each frame reported done
            if (frame_done_late) begin
                placed_last = 1'b0;
                while (!placed_last && list_placed < list_next) begin
                    if (list_land[list_placed]) begin
                        placed_key = line_key(list_queue[list_placed], list_index[list_placed]);
                        line_step(list_queue[list_placed], placed_key, 1);
                    end
                    placed_last = list_last[list_placed];
                    list_placed = list_placed + 1;
                end
                if (!placed_last) complain("frame end ahead of its records", 0, list_placed);
            end

            // Check both counts as upper bounds
            count_checks = count_checks + 1;
            if (lines_three > three_peak) three_peak = lines_three;
            if (out_lines_held > held_peak) held_peak = out_lines_held;
            // A three-slot line whose fourth record is on its way may already
            // count as held
            three_moving = 0;
            for (placed_index = list_placed; placed_index < list_next; placed_index = placed_index + 1)
                if (list_land[placed_index] && !tearing[list_queue[placed_index]] &&
                    line_records[line_key(list_queue[placed_index], list_index[placed_index])] == 3)
                    three_moving = three_moving + 1;
            if (lines_three < truth_three - three_moving)
                complain("lines_three below the three-slot lines placed", truth_three, lines_three);
            if (filled_slots != 12'hFFF) slot_checks = slot_checks + 1;
            if (filled_slots != 12'hFFF && filled_slots < truth_filled - 3 * three_moving)
                complain("filled_slots below the slots placed", truth_filled, filled_slots);
            if (later_slots != 12'hFFF && later_slots < truth_later - 2 * three_moving)
                complain("later_slots below the later slots placed", truth_later, later_slots);
            if (out_lines_held < 63 && out_lines_held < truth_full)
                complain("out_lines_held below the full lines placed", truth_full, out_lines_held);
            if (lines_three + out_lines_held < truth_three + truth_full + truth_torn)
                complain("line counts below the lines of a teardown", truth_torn, lines_three);
            if (dut.store.settle && dut.store.settle_empty)
                complain("engine settle with nothing to settle", 0, 0);

            // Take out the line of an item that leaves in this cycle
            if (out_valid && out_ready) begin
                placed_key = line_key(out_queue, out_line * 4);
                if (out_kind == 1'b0 && !out_partial)
                    line_step(out_queue, placed_key, -4);
                else if (out_kind == 1'b0 && tearing[out_queue] && line_records[placed_key] == 3)
                    line_step(out_queue, placed_key, -3);
                else if (out_kind == 1'b1 && tearing[out_queue]) begin
                    lines_clear(out_queue);
                    tearing[out_queue] = 1'b0;
                end
            end
        end
    end

    // Compare the counts exactly once nothing moves
    task check_counts_idle(input [8*48-1:0] name);
        begin
            if (filled_slots != 12'hFFF) slot_rests = slot_rests + 1;
            if ((filled_slots != 12'hFFF && filled_slots != truth_filled) ||
                (later_slots != 12'hFFF && later_slots != truth_later) ||
                (filled_slots == 12'hFFF) != (later_slots == 12'hFFF)) begin
                errors = errors + 1;
                $display("tb_coalescer: ERROR slot counts at rest after %0s: filled %0d (placed %0d), later %0d (placed %0d), store %0d",
                         name, filled_slots, truth_filled, later_slots, truth_later, store_used);
            end
            if (lines_three != truth_three + truth_torn || out_lines_held != truth_full) begin
                errors = errors + 1;
                $display("tb_coalescer: ERROR line counts at rest after %0s: three %0d (placed %0d), held %0d (placed %0d)",
                         name, lines_three, truth_three + truth_torn, out_lines_held, truth_full);
            end
            if (list_placed != list_next) begin
                errors = errors + 1;
                $display("tb_coalescer: ERROR %0d records taken but no frame end after %0s",
                         list_next - list_placed, name);
            end
        end
    endtask

    // Wait for Q_CONTROL[8] to clear, since the stored lines of a teardown
    // leave at the flush pacing, one per 150 cycles
    task teardown_queue(input integer q);
        reg [31:0] control;
        begin
            lines_tear(q);
            reg_write(24'h100000 + 32 * q, {23'd0, 1'b1, 3'd0, ring_log2[q], 1'b1});
            control = 32'h100;
            while (control[8]) begin
                repeat (32) @(posedge core_clk);
                reg_read(24'h100000 + 32 * q, control);
            end
        end
    endtask

    // ------------------------------------------------------------------
    // Tests
    // ------------------------------------------------------------------
    integer n, g, q, value, entry;
    integer passes_before;
    reg [31:0] data;

    initial begin
        for (n = 0; n < KEYS; n = n + 1) begin sent[n] = 3'd0; landed[n] = 1'b0; consumed[n] = 1'b0; end
        for (n = 0; n < KEYS / 4; n = n + 1) begin completed_at[n] = 0; full_line_out[n] = 1'b0; end
        for (n = 0; n < 2048; n = n + 1) begin ring_log2[n] = 4'd6; written[n] = 16'd0; end
        clear_counts;
        reset_dut;

        // Register access in the first cycle after reset
        $display("tb_coalescer: register read in the first cycle after reset");
        creg_req = 1'b1; creg_we = 1'b0; creg_addr = 24'h100000;
        @(negedge core_clk);
        creg_req = 1'b0;
        while (!creg_ack) @(negedge core_clk);
        expect_equal("Q_CONTROL after reset", creg_rdata[0], 0);

        // One queue in order
        $display("tb_coalescer: one queue in order");
        clear_counts;
        enable_queue(2044, 10);
        for (n = 0; n < 4096; n = n + 1) add(2044, n & 2047, 0, 1);
        run_list; settle(40);
        report_rate("one queue in order");
        check_landed("one queue in order", 2044, 2044);
        expect_equal("accepted records", accepted, 4096);
        expect_equal("full lines", images, 1024);
        expect_equal("frame ends", frames_done, 1024);

        // Each line's last record three places late
        $display("tb_coalescer: last record three places late");
        clear_counts;
        enable_queue(2045, 10);
        for (n = 0; n < 3; n = n + 1) add(2045, n, 0, 1);
        for (g = 1; g < 1024; g = g + 1) begin
            for (n = 0; n < 3; n = n + 1) add(2045, (4 * g + n) & 2047, 0, 1);
            add(2045, (4 * g - 1) & 2047, 0, 1);
        end
        add(2045, 4095 & 2047, 0, 1);
        run_list; settle(60);
        report_rate("last record three places late");
        check_landed("last record three places late", 2045, 2045);
        expect_equal("accepted records", accepted, 4096);
        expect_equal("rejected records", rejected, 0);

        // One swap per line
        $display("tb_coalescer: one swap per line");
        clear_counts;
        enable_queue(2046, 10);
        for (n = 0; n < 4096; n = n + 1) begin
            if (n % 4 == 3 && n + 1 < 4096) value = n + 1;
            else if (n % 4 == 0 && n > 0) value = n - 1;
            else value = n;
            add(2046, value & 2047, 0, 1);
        end
        run_list; settle(60);
        report_rate("one swap per line");
        check_landed("one swap per line", 2046, 2046);
        expect_equal("accepted records", accepted, 4096);

        // Reversed groups of four lines
        $display("tb_coalescer: reversed groups of four lines");
        clear_counts;
        enable_queue(2047, 10);
        for (g = 0; g < 256; g = g + 1)
            for (n = 3; n >= 0; n = n - 1)
                for (value = 0; value < 4; value = value + 1)
                    add(2047, (16 * g + 4 * n + value) & 2047, 0, 1);
        run_list; settle(60);
        report_rate("reversed groups of four lines");
        check_landed("reversed groups of four lines", 2047, 2047);
        expect_equal("accepted records", accepted, 4096);
        expect_equal("store entries left", store_used, 0);

        // Two queues alternate record by record, each with every line's last
        // record three places late, so that their gathers and store-outs
        // reach the engine together
        $display("tb_coalescer: two queues alternate, last record three places late");
        clear_counts;
        enable_queue(2045, 10);
        enable_queue(2047, 10);
        for (n = 0; n < 2048; n = n + 1) begin
            if (n < 3) value = n;
            else if (n == 2047) value = 2047;
            else if ((n - 3) % 4 == 3) value = n - 3;
            else value = n + 1;
            add(2045, value & 2047, 0, 1);
            add(2047, value & 2047, 0, 1);
        end
        run_list; settle(60);
        report_rate("two queues alternate, last late");
        if (cycles_per_record > ALTERNATE_LIMIT) begin
            errors = errors + 1;
            $display("tb_coalescer: ERROR two queues alternate above %0.2f cycles per record",
                     ALTERNATE_LIMIT);
        end
        check_landed("two queues alternate", 2045, 2045);
        check_landed("two queues alternate", 2047, 2047);
        expect_equal("accepted records", accepted, 4096);
        expect_equal("rejected records", rejected, 0);
        expect_equal("store entries left", store_used, 0);

        // Four queues alternate in the same way, so that the same-queue hold
        // of the command FIFO meets the records of the other three queues
        $display("tb_coalescer: four queues alternate, last record three places late");
        clear_counts;
        for (q = 2044; q < 2048; q = q + 1) enable_queue(q, 10);
        for (n = 0; n < 1024; n = n + 1) begin
            if (n < 3) value = n;
            else if (n == 1023) value = 1023;
            else if ((n - 3) % 4 == 3) value = n - 3;
            else value = n + 1;
            for (q = 2044; q < 2048; q = q + 1) add(q, value, 0, 1);
        end
        run_list; settle(60);
        report_rate("four queues alternate, last late");
        if (cycles_per_record > FOUR_ALTERNATE_LIMIT) begin
            errors = errors + 1;
            $display("tb_coalescer: ERROR four queues alternate above %0.2f cycles per record",
                     FOUR_ALTERNATE_LIMIT);
        end
        check_landed("four queues alternate", 2044, 2047);
        expect_equal("accepted records", accepted, 4096);
        expect_equal("rejected records", rejected, 0);
        expect_equal("store entries left", store_used, 0);

        // Three to eight queues in turn record by record, each line's last
        // record three places late, so that the gathers of the other queues
        // delay each queue's GM by various amounts and in some lines a claim
        // and the GM that fills its place meet in consecutive cycles
        $display("tb_coalescer: claims swept against their gathers");
        for (g = 3; g < 9; g = g + 1) begin
            clear_counts;
            for (q = 2048 - g; q < 2048; q = q + 1) enable_queue(q, 10);
            for (n = 0; n < 128; n = n + 1) begin
                if (n < 3) value = n;
                else if (n == 127) value = 127;
                else if ((n - 3) % 4 == 3) value = n - 3;
                else value = n + 1;
                for (q = 2048 - g; q < 2048; q = q + 1) add(q, value, 0, 1);
            end
            run_list; settle(60);
            check_landed("claims swept", 2048 - g, 2047);
            expect_equal("accepted records", accepted, 128 * g);
            expect_equal("rejected records", rejected, 0);
            expect_equal("store entries left", store_used, 0);
        end
        $display("tb_coalescer: %0d claimed fills right behind their claims, %0d two cycles behind",
                 bypass_fills, early_fills);
        if (bypass_fills == 0) begin
            errors = errors + 1;
            $display("tb_coalescer: ERROR no claim met its fill in the next cycle");
        end

        // Two store-outs of one queue back to back, each group followed by
        // 16 records of a queue in order. The same-queue hold of the command
        // FIFO must hold only the records of the first queue.
        $display("tb_coalescer: two store-outs of one queue ahead of a queue in order");
        clear_counts;
        enable_queue(2044, 10);
        enable_queue(2047, 10);
        for (g = 0; g < 128; g = g + 1) begin
            for (n = 0; n < 3; n = n + 1) add(2047, 12 * g + n, 0, 1);
            for (n = 4; n < 7; n = n + 1) add(2047, 12 * g + n, 0, 1);
            for (n = 8; n < 11; n = n + 1) add(2047, 12 * g + n, 0, 1);
            add(2047, 12 * g + 7, 0, 1);
            add(2047, 12 * g + 11, 0, 1);
            add(2047, 12 * g + 3, 0, 1);
            for (n = 0; n < 16; n = n + 1) add(2044, 16 * g + n, 0, 1);
        end
        run_list; settle(60);
        report_rate("two store-outs ahead of a queue in order");
        if (cycles_per_record > HOLD_OTHER_LIMIT) begin
            errors = errors + 1;
            $display("tb_coalescer: ERROR two store-outs ahead of a queue in order above %0.2f cycles per record",
                     HOLD_OTHER_LIMIT);
        end
        check_landed("two store-outs ahead of a queue in order", 2044, 2044);
        check_landed("two store-outs ahead of a queue in order", 2047, 2047);
        expect_equal("accepted records", accepted, 3584);
        expect_equal("store entries left", store_used, 0);

        // Traffic over 2,048 queues
        $display("tb_coalescer: 2,048 queues");
        clear_counts;
        reset_dut;
        for (q = 0; q < 2044; q = q + 1) enable_queue(q, 6);
        for (n = 0; n < 8; n = n + 1)
            for (q = 0; q < 2044; q = q + 1) add(q, n, 0, 1);
        run_list; settle(40);
        report_rate("2,044 queues in order");
        check_landed("2,044 queues", 0, 2043);
        expect_equal("full lines", images, 2 * 2044);

        // A store-out GM right behind the record that completes the open
        // line, whose advance passes the GM's leaving line and a written line
        // after it. Each queue waits one more cycle before the completing
        // record, so that some GM lands in the next issue slot. An advance
        // right behind an advance needs a queue in teardown, because every
        // advance passes the leaving lines ahead of it.
        $display("tb_coalescer: operation right behind an advance");
        clear_counts;
        behind_before = behind_advances;
        for (q = 0; q < 40; q = q + 1) begin
            for (n = 8; n < 11; n = n + 1) add(q, n, 0, 1);
            for (n = 16; n < 20; n = n + 1) add(q, n, 0, 1);
            run_list; settle(40);
            for (n = 12; n < 16; n = n + 1) add(q, n, 0, 1);
            run_list;
            repeat (q) @(posedge core_clk);
            add(q, 11, 0, 1);
            run_list; settle(40);
            expect_equal("written index after the advance", written[q], 20);
        end
        check_landed("operation right behind an advance", 0, 39);
        $display("tb_coalescer: %0d operations right behind an advance of their queue, %0d advances among them",
                 behind_advances - behind_before, double_advances);
        if (behind_advances == behind_before) begin
            errors = errors + 1;
            $display("tb_coalescer: ERROR no operation came right behind an advance");
        end

        // A store-out that moves the written index while the last output
        // item belongs to another queue. The record that completes the open
        // line comes right behind the store-out record, and a line of the
        // other queue right behind it, before the store-out GM arrives.
        $display("tb_coalescer: store-out index behind a line of another queue");
        clear_counts;
        for (q = 300; q < 316; q = q + 1) begin
            for (n = 8; n < 11; n = n + 1) add(q, n, 0, 1);
            for (n = 12; n < 15; n = n + 1) add(q, n, 0, 1);
            for (n = 8; n < 11; n = n + 1) add(q + 100, n, 0, 1);
            run_list; settle(40);
            add(q, 15, 0, 1);
            add(q, 11, 0, 1);
            add(q + 100, 11, 0, 1);
            run_list; settle(40);
            expect_equal("written index after the store-out", written[q], 16);
            expect_equal("written index of the other queue", written[q + 100], 12);
        end
        check_landed("store-out index behind another queue", 300, 315);
        check_landed("line of another queue behind a store-out", 400, 415);

        // Lines of other queues pass a store-out that waits for its image,
        // and a line of its own queue completes right behind them
        $display("tb_coalescer: lines of other queues pass a store-out");
        clear_counts;
        passes_before = order_passes;
        for (q = 600; q < 617; q = q + 1) enable_queue(q, 6);
        for (n = 0; n < 3; n = n + 1) add(600, n, 0, 1);
        for (n = 4; n < 7; n = n + 1) add(600, n, 0, 1);
        for (q = 601; q < 617; q = q + 1)
            for (n = 0; n < 3; n = n + 1) add(q, n, 0, 1);
        run_list; settle(40);
        add(600, 7, 0, 1);
        for (q = 601; q < 609; q = q + 1) add(q, 3, 0, 1);
        add(600, 3, 0, 1);
        for (q = 609; q < 617; q = q + 1) add(q, 3, 0, 1);
        run_list; settle(40);
        expect_equal("written index behind the passed store-out", written[600], 8);
        check_landed("lines passing a store-out", 600, 616);
        expect_passes("store-out", passes_before);

        // A line of the store-out's own queue passes it, and the store-out
        // GM leaves the written index where it is
        $display("tb_coalescer: line of its own queue passes a store-out two lines ahead");
        clear_counts;
        passes_before = order_passes;
        for (q = 660; q < 677; q = q + 1) enable_queue(q, 6);
        for (n = 0; n < 3; n = n + 1) add(660, n, 0, 1);
        for (n = 8; n < 11; n = n + 1) add(660, n, 0, 1);
        for (q = 661; q < 677; q = q + 1)
            for (n = 0; n < 3; n = n + 1) add(q, n, 0, 1);
        run_list; settle(40);
        add(660, 11, 0, 1);
        for (q = 661; q < 669; q = q + 1) add(q, 3, 0, 1);
        add(660, 3, 0, 1);
        for (q = 669; q < 677; q = q + 1) add(q, 3, 0, 1);
        run_list; settle(40);
        expect_equal("written index behind a store-out two lines ahead", written[660], 4);
        for (n = 4; n < 8; n = n + 1) add(660, n, 0, 1);
        run_list; settle(40);
        expect_equal("written index once the line between is in", written[660], 12);
        check_landed("own queue passing a store-out", 660, 676);
        expect_passes("far store-out", passes_before);

        // The last record of a line that waits behind eight gathers is
        // claimed, and lines of other queues pass its place
        $display("tb_coalescer: lines of other queues pass a line that waits for its gather");
        clear_counts;
        passes_before = order_passes;
        for (q = 620; q < 645; q = q + 1) enable_queue(q, 6);
        for (q = 620; q < 629; q = q + 1) begin
            for (n = 0; n < 3; n = n + 1) add(q, n, 0, 1);
            for (n = 4; n < 7; n = n + 1) add(q, n, 0, 1);
        end
        for (q = 629; q < 645; q = q + 1)
            for (n = 0; n < 3; n = n + 1) add(q, n, 0, 1);
        run_list; settle(40);
        for (q = 621; q < 629; q = q + 1) add(q, 3, 0, 1);
        add(620, 3, 0, 1);
        add(620, 7, 0, 1);
        for (q = 629; q < 645; q = q + 1) add(q, 3, 0, 1);
        run_list; settle(40);
        expect_equal("written index of the carried line", written[620], 8);
        for (q = 621; q < 629; q = q + 1) add(q, 7, 0, 1);
        run_list; settle(40);
        check_landed("lines passing a carried line", 620, 644);
        expect_passes("carried line", passes_before);

        // A queue enabled again while the store-out GM of its old life is on
        // its way. The delay before the register writes grows by one cycle per
        // queue, so that the GM reaches S4 after the init, and once right
        // behind it, where the check must take the generation of the init's
        // own result.
        $display("tb_coalescer: queue enabled again ahead of a store-out of its old life");
        clear_counts;
        for (q = 500; q < 540; q = q + 1) begin
            for (n = 16; n < 19; n = n + 1) add(q, n, 0, 0);
            run_list; settle(40);

            // Accept the old line if its GM still comes ahead of the init
            for (n = 16; n < 20; n = n + 1) consumed[key_of(q, n)] = 1'b1;
            add(q, 19, 0, 0);
            run_list;
            repeat (q - 500) @(posedge core_clk);
            reg_write(24'h100000 + 32 * q, 32'd0);
            reg_write(24'h100000 + 32 * q, {27'd0, 4'd6, 1'b1});
            settle(60);

            // Start the scoreboard of the new life once the old one is gone
            for (n = 0; n < 128; n = n + 1) begin
                sent[key_of(q, n)] = 3'd0;
                landed[key_of(q, n)] = 1'b0;
                consumed[key_of(q, n)] = 1'b0;
            end
            written[q] = 16'd0;
            for (n = 16; n < 20; n = n + 1) add(q, n, 0, 1);
            for (n = 0; n < 16; n = n + 1) add(q, n, 0, 1);
            run_list; settle(40);
            expect_equal("written index of the new life", written[q], 20);
        end
        check_landed("queue enabled again", 500, 539);
        expect_equal("store entries after the old lives", store_used, 0);
        $display("tb_coalescer: %0d operations of an old generation reached S4, %0d right behind the init",
                 old_generation_ops, old_generation_behind);
        if (old_generation_ops == 0 || old_generation_behind == 0) begin
            errors = errors + 1;
            $display("tb_coalescer: ERROR no GM of an old generation reached S4 after or right behind its init");
        end

        // Ring wrap with a next-lap record early
        $display("tb_coalescer: ring wrap with a next-lap record early");
        clear_counts;
        enable_queue(2044, 8);
        for (n = 0; n < 254; n = n + 1) add(2044, n, 0, 1);
        add(2044, 256, 0, 1);
        add(2044, 254, 0, 1);
        add(2044, 255, 0, 1);
        for (n = 257; n < 260; n = n + 1) add(2044, n, 0, 1);
        run_list; settle(60);
        check_landed("ring wrap", 2044, 2044);
        expect_equal("rejected records", rejected, 0);
        expect_equal("written index after the wrap", written[2044], 260);

        // Store filling: a far run and the written index
        $display("tb_coalescer: store filling, entries 4 to 1000 ahead of 0 to 3");
        clear_counts;
        enable_queue(2045, 12);
        for (n = 4; n <= 1000; n = n + 1) add(2045, n, 0, 1);
        run_list; settle(200);
        expect_equal("written index before entry 0", written[2045], 0);
        $display("tb_coalescer: store holds %0d entries, %0d images out", store_used, images);
        for (n = 0; n < 4; n = n + 1) add(2045, n, 0, 1);
        for (n = 1001; n < 1007; n = n + 1) add(2045, n, 0, 1);
        run_list; settle(200);
        expect_equal("written index at the end", written[2045], 1004);
        $display("tb_coalescer: longest refill %0d cycles, %0d records deferred", refill_longest, deferred_records);
        if (refill_longest > 64) errors = errors + 1;
        expect_equal("store entries left", store_used, 0);
        flush_stream(2045, 0);
        settle(20);
        check_landed("store filling", 2045, 2045);
        expect_equal("written index after the flush", written[2045], 1007);
        expect_equal("rejected records", rejected, 0);

        // Far lines appended at the tail of the far list
        $display("tb_coalescer: far lines 8 to 307, three slots each");
        clear_counts;
        enable_queue(2044, 12);
        for (g = 8; g < 308; g = g + 1)
            for (n = 0; n < 3; n = n + 1) add(2044, 4 * g + n, 0, 1);
        run_list; settle(100);
        cycles_per_record = (last_accept - first_accept + 1) * 1.0 / list_count;
        $display("tb_coalescer: far records, %0d in %0d cycles, %0.3f cycles per record%0s",
                 list_count, last_accept - first_accept + 1, cycles_per_record,
                 cycles_per_record <= 10.0 ? "" : ", ABOVE 10");
        if (cycles_per_record > 10.0) errors = errors + 1;
        $display("tb_coalescer: store holds %0d entries", store_used);

        // In-order records of a waiting line with the store nearly full
        $display("tb_coalescer: in-order records behind a gather, store at %0d entries", store_used);
        clear_counts;
        enable_queue(2045, 6);
        add(2045, 0, 0, 1); add(2045, 5, 0, 1);
        next_in_order = 1'b1;
        for (n = 1; n <= 10; n = n + 1)
            if (n != 5) add(2045, n, 0, 1);
        next_in_order = 1'b0;
        run_list; settle(60);
        flush_stream(2045, 0);
        settle(20);
        check_landed("in-order records behind a gather", 2045, 2045);
        $display("tb_coalescer: %0d in-order records held, %0d took an entry", order_waits, order_takes);
        if (order_waits == 0) begin
            errors = errors + 1;
            $display("tb_coalescer: ERROR no in-order record was held");
        end
        expect_equal("rejected records", rejected, 0);

        // Complete the far lines into one run, then append behind it
        $display("tb_coalescer: far lines completed into a run, then lines 308 to 310");
        clear_counts;
        for (g = 8; g < 308; g = g + 1) add(2044, 4 * g + 3, 0, 1);
        for (n = 4 * 308; n < 4 * 311; n = n + 1) add(2044, n, 0, 1);
        for (n = 0; n < 32; n = n + 1) add(2044, n, 0, 1);
        run_list; settle(200);
        check_landed("far run", 2044, 2044);
        expect_equal("written index after the far run", written[2044], 4 * 311);
        expect_equal("store entries left", store_used, 0);
        expect_equal("rejected records", rejected, 0);

        // Far lines filled in ring order behind a hole, each record at or
        // beyond the tail of the far list
        $display("tb_coalescer: far lines 8 to 199 filled in order behind a hole in line 0");
        clear_counts;
        enable_queue(2045, 12);
        for (n = 0; n < 3; n = n + 1) add(2045, n, 0, 1);
        for (n = 4; n < 32; n = n + 1) add(2045, n, 0, 1);
        run_list; settle(100);
        clear_counts;
        for (n = 32; n < 800; n = n + 1) add(2045, n, 0, 1);
        run_list; settle(100);
        cycles_per_record = (last_accept - first_accept + 1) * 1.0 / list_count;
        $display("tb_coalescer: far records in order, %0d in %0d cycles, %0.3f cycles per record%0s",
                 list_count, last_accept - first_accept + 1, cycles_per_record,
                 cycles_per_record <= FAR_ORDER_LIMIT ? "" : ", ABOVE THE LIMIT");
        if (cycles_per_record > FAR_ORDER_LIMIT) errors = errors + 1;
        expect_equal("far lines out before the hole", images, 192);
        add(2045, 3, 0, 1);
        for (n = 800; n < 808; n = n + 1) add(2045, n, 0, 1);
        run_list; settle(200);
        check_landed("far lines behind a hole", 2045, 2045);
        expect_equal("written index after the hole", written[2045], 808);
        expect_equal("store entries left", store_used, 0);
        expect_equal("rejected records", rejected, 0);

        // Far lines of three slots beside a queue whose lines complete by
        // gathers, so that the link writes of decisions at the cached tail
        // meet the chain reads of the reader
        $display("tb_coalescer: far lines of three slots beside gathers of another queue");
        clear_counts;
        enable_queue(2046, 10);
        enable_queue(2047, 10);
        for (n = 0; n < 3; n = n + 1) add(2047, n, 0, 1);
        for (g = 8; g < 108; g = g + 1)
            for (n = 0; n < 4; n = n + 1) begin
                if (n < 3) add(2046, 4 * g + n, 0, 1);
                add(2047, n < 3 ? 4 * (g - 7) + n : 4 * (g - 7) - 1, 0, 1);
            end
        add(2047, 4 * 101 - 1, 0, 1);
        run_list; settle(100);
        for (g = 8; g < 108; g = g + 1) add(2046, 4 * g + 3, 0, 1);
        for (n = 0; n < 32; n = n + 1) add(2046, n, 0, 1);
        run_list; settle(200);
        check_landed("far lines beside gathers", 2046, 2047);
        expect_equal("written index of the far queue", written[2046], 432);
        expect_equal("written index of the gathering queue", written[2047], 404);
        expect_equal("store entries left", store_used, 0);
        expect_equal("rejected records", rejected, 0);

        // Far records of two queues in turn, which the cached and the
        // parked tail decide
        $display("tb_coalescer: far records of two queues in turn, three slots of lines 8 to 87");
        clear_counts;
        enable_queue(2046, 10);
        enable_queue(2047, 10);
        for (g = 8; g < 88; g = g + 1)
            for (n = 0; n < 3; n = n + 1) begin
                add(2046, 4 * g + n, 0, 1);
                add(2047, 4 * g + n, 0, 1);
            end
        run_list; settle(100);
        cycles_per_record = (last_accept - first_accept + 1) * 1.0 / list_count;
        $display("tb_coalescer: far records of two queues, %0d in %0d cycles, %0.3f cycles per record%0s",
                 list_count, last_accept - first_accept + 1, cycles_per_record,
                 cycles_per_record <= FAR_TWO_LIMIT ? "" : ", ABOVE THE LIMIT");
        if (cycles_per_record > FAR_TWO_LIMIT) errors = errors + 1;
        clear_counts;
        for (g = 8; g < 88; g = g + 1) begin
            add(2046, 4 * g + 3, 0, 1);
            add(2047, 4 * g + 3, 0, 1);
        end
        for (n = 0; n < 32; n = n + 1) begin
            add(2046, n, 0, 1);
            add(2047, n, 0, 1);
        end
        run_list; settle(200);
        check_landed("far records of two queues", 2046, 2047);
        expect_equal("written index of the first queue", written[2046], 352);
        expect_equal("written index of the second queue", written[2047], 352);
        expect_equal("store entries left", store_used, 0);
        expect_equal("rejected records", rejected, 0);

        // Far records of three queues: two in turn, then three of the third
        // for each line, so that the third misses both tails, reads the tail
        // of its list and drops a parked tail that is newer than the link RAM
        $display("tb_coalescer: far records of three queues, three slots of lines 8 to 87");
        clear_counts;
        enable_queue(2045, 10);
        enable_queue(2046, 10);
        enable_queue(2047, 10);
        for (g = 8; g < 88; g = g + 1) begin
            for (n = 0; n < 3; n = n + 1) begin
                add(2045, 4 * g + n, 0, 1);
                add(2046, 4 * g + n, 0, 1);
            end
            for (n = 0; n < 3; n = n + 1) add(2047, 4 * g + n, 0, 1);
        end
        run_list; settle(100);
        cycles_per_record = (last_accept - first_accept + 1) * 1.0 / list_count;
        $display("tb_coalescer: far records of three queues, %0d in %0d cycles, %0.3f cycles per record%0s",
                 list_count, last_accept - first_accept + 1, cycles_per_record,
                 cycles_per_record <= FAR_TURN_LIMIT ? "" : ", ABOVE THE LIMIT");
        if (cycles_per_record > FAR_TURN_LIMIT) errors = errors + 1;
        clear_counts;
        for (g = 8; g < 88; g = g + 1)
            for (q = 2045; q < 2048; q = q + 1) add(q, 4 * g + 3, 0, 1);
        for (n = 0; n < 32; n = n + 1)
            for (q = 2045; q < 2048; q = q + 1) add(q, n, 0, 1);
        run_list; settle(200);
        check_landed("far records of three queues", 2045, 2047);
        for (q = 2045; q < 2048; q = q + 1)
            expect_equal("written index after three queues in turn", written[q], 352);
        expect_equal("store entries left", store_used, 0);
        expect_equal("rejected records", rejected, 0);

        // Far records of four queues in turn behind a hole in line 0, one
        // record of each queue at a time, so that no cached tail holds
        $display("tb_coalescer: far records of four queues in turn, lines 1 to 60 behind a hole");
        clear_counts;
        for (q = 2044; q < 2048; q = q + 1) enable_queue(q, 10);
        for (n = 0; n < 3; n = n + 1)
            for (q = 2044; q < 2048; q = q + 1) add(q, n, 0, 1);
        for (n = 4; n < 32; n = n + 1)
            for (q = 2044; q < 2048; q = q + 1) add(q, n, 0, 1);
        run_list; settle(100);
        clear_counts;
        engine_watch = 1'b1;
        for (n = 32; n < 244; n = n + 1)
            for (q = 2044; q < 2048; q = q + 1) add(q, n, 0, 1);
        run_list; settle(100);
        engine_watch = 1'b0;
        cycles_per_record = (last_accept - first_accept + 1) * 1.0 / list_count;
        $display("tb_coalescer: far records of four queues, %0d in %0d cycles, %0.3f cycles per record%0s",
                 list_count, last_accept - first_accept + 1, cycles_per_record,
                 cycles_per_record <= FAR_FOUR_LIMIT ? "" : ", ABOVE THE LIMIT");
        if (cycles_per_record > FAR_FOUR_LIMIT) errors = errors + 1;
        report_engine_steps(list_count);
        expect_equal("far lines out before the holes", images, 4 * 53);
        for (q = 2044; q < 2048; q = q + 1) add(q, 3, 0, 1);
        run_list; settle(200);
        check_landed("far records of four queues", 2044, 2047);
        for (q = 2044; q < 2048; q = q + 1)
            expect_equal("written index after four queues in turn", written[q], 244);
        expect_equal("store entries left", store_used, 0);
        expect_equal("rejected records", rejected, 0);

        // Changes of the node before a far tail by the slow path: a refill
        // that takes every node ahead of the tail, a node inserted before
        // the tail, and a line before the tail completed by a walk
        $display("tb_coalescer: node before the far tail after a refill, an insert and a walk");
        clear_counts;
        enable_queue(2046, 10);
        for (n = 0; n < 3; n = n + 1) add(2046, n, 0, 1);
        for (n = 4; n < 32; n = n + 1) add(2046, n, 0, 1);
        add(2046, 32, 0, 1); add(2046, 80, 0, 1);
        run_list; settle(100);
        add(2046, 3, 0, 1);
        run_list; settle(200);
        add(2046, 81, 0, 1); add(2046, 82, 0, 1);
        add(2046, 76, 0, 1); add(2046, 77, 0, 1);
        add(2046, 83, 0, 1);
        add(2046, 84, 0, 1);
        add(2046, 78, 0, 1); add(2046, 79, 0, 1);
        add(2046, 85, 0, 1); add(2046, 86, 0, 1); add(2046, 87, 0, 1);
        run_list; settle(100);
        for (n = 33; n < 76; n = n + 1) add(2046, n, 0, 1);
        run_list; settle(200);
        check_landed("node before the far tail", 2046, 2046);
        expect_equal("written index after the far tail cases", written[2046], 88);
        expect_equal("store entries left", store_used, 0);
        expect_equal("rejected records", rejected, 0);

        // Duplicates and stale records
        $display("tb_coalescer: duplicates, stale and out of range");
        clear_counts;
        enable_queue(2046, 8);
        add(2046, 0, 0, 1); add(2046, 1, 0, 1);
        add(2046, 1, 5, 0);
        add(2046, 9, 0, 1); add(2046, 9, 5, 0);
        add(2046, 100, 0, 1); add(2046, 100, 5, 0);
        add(2046, 2, 0, 1); add(2046, 3, 0, 1);
        add(2046, 2, 5, 0);
        add(2046, 300, 0, 0);
        add(2046, 1024, 0, 0);
        reg_write(24'h100000 + 32 * 1000, 32'd0);
        add(1000, 5, 0, 0);
        run_list; settle(60);
        expect_equal("duplicate events", events[2], 3);
        expect_equal("stale events", events[1], 2);
        expect_equal("range events", events[4], 1);
        expect_equal("disabled events", events[3], 1);
        expect_equal("rejected records", rejected, 7);

        // Register flush and stream flush
        $display("tb_coalescer: flush of a partial line");
        clear_counts;
        enable_queue(2047, 8);
        add(2047, 0, 0, 1); add(2047, 1, 0, 1);
        run_list; settle(20);
        reg_write(24'h100000 + 32 * 2047, {22'd0, 1'b1, 1'b0, 3'd0, 4'd8, 1'b1});
        settle(20);
        expect_equal("partial images", partial_images, 1);
        expect_equal("written index after flush", written[2047], 2);
        reg_read(24'h100000 + 32 * 2047, data);
        expect_equal("flush bit after the flush", data[9], 0);
        add(2047, 2, 0, 1);
        run_list; settle(20);
        flush_stream(2047, 0);
        settle(20);
        expect_equal("partial images", partial_images, 2);
        expect_equal("written index after stream flush", written[2047], 3);
        reg_read(24'h100000 + 32 * 2047 + 24, data);
        expect_equal("Q_STATUS written index", data[31:16], 3);

        // Teardown with stored lines
        $display("tb_coalescer: teardown");
        clear_counts;
        enable_queue(2046, 10);
        add(2046, 0, 0, 1); add(2046, 5, 0, 1); add(2046, 6, 0, 1);
        add(2046, 200, 0, 1); add(2046, 201, 0, 1); add(2046, 402, 0, 1);
        run_list; settle(40);
        teardown_queue(2046);
        settle(100);
        check_landed("teardown", 2046, 2046);
        expect_equal("partial images at teardown", partial_images, 4);
        expect_equal("final writeback items", index_items, 1);
        expect_equal("store entries left", store_used, 0);
        reg_read(24'h100000 + 32 * 2046, data);
        expect_equal("enable after teardown", data[0], 0);
        expect_equal("teardown bit after teardown", data[8], 0);
        add(2046, 1, 0, 0);
        run_list; settle(20);
        expect_equal("record after teardown rejected", events[3], 1);

        // SECDED on the line RAM
        $display("tb_coalescer: forced line RAM errors");
        clear_counts;
        enable_queue(2045, 8);
        add(2045, 0, 0, 1);
        run_list; settle(20);
        dut.pipe.line_ram.cells[2045] = dut.pipe.line_ram.cells[2045] ^ (576'd1 << 5);
        add(2045, 1, 0, 1);
        run_list; settle(20);
        expect_equal("line single-bit events", events[10], 1);
        dut.pipe.line_ram.cells[2045] = dut.pipe.line_ram.cells[2045] ^ (576'd3 << 200);
        add(2045, 2, 0, 1); add(2045, 3, 0, 1);
        run_list; settle(20);
        expect_equal("line double-bit events", events[11], 1);
        expect_equal("poisoned images", poisoned_images, 1);

        // SECDED on the store: lines 2 and 3 leave from the store
        $display("tb_coalescer: forced store errors");
        clear_counts;
        add(2045, 9, 0, 1); add(2045, 10, 0, 1);
        run_list; settle(20);
        entry = dut.pipe.context_ram.cells[2045][29 + 5 +: 10];
        dut.store.data_ram.cells[entry] = dut.store.data_ram.cells[entry] ^ (144'd1 << 17);
        add(2045, 8, 0, 1); add(2045, 11, 0, 1);
        run_list; settle(40);
        expect_equal("store single-bit events", events[12], 1);
        expect_equal("poisoned images", poisoned_images, 0);
        add(2045, 13, 0, 1); add(2045, 14, 0, 1);
        run_list; settle(20);
        entry = dut.pipe.context_ram.cells[2045][29 + 15 + 5 +: 10];
        dut.store.data_ram.cells[entry] = dut.store.data_ram.cells[entry] ^ (144'd5 << 70);
        add(2045, 12, 0, 1); add(2045, 15, 0, 1);
        run_list; settle(40);
        expect_equal("store double-bit events", events[13], 1);
        expect_equal("poisoned images", poisoned_images, 1);
        expect_equal("images from the store", images, 2);

        // Line counts: a flushed three-slot line stays counted
        $display("tb_coalescer: line counts, flush of a three-slot line");
        clear_counts;
        enable_queue(2047, 10);
        add(2047, 0, 0, 1); add(2047, 1, 0, 1); add(2047, 2, 0, 1);
        run_list; settle(20);
        expect_equal("lines_three before the flush", lines_three, 1);
        reg_write(24'h100000 + 32 * 2047, {22'd0, 1'b1, 1'b0, 3'd0, 4'd10, 1'b1});
        settle(20);
        expect_equal("partial images", partial_images, 1);
        expect_equal("lines_three after the flush", lines_three, 1);
        add(2047, 3, 0, 1);
        run_list; settle(20);
        expect_equal("lines_three after the fourth slot", lines_three, 0);

        // Line counts with the output stalled
        $display("tb_coalescer: line counts with the output stalled");
        clear_counts;
        for (n = 4; n < 400; n = n + 1)
            if (n % 4 != 3) add(2047, n, 0, 1);
        for (n = 7; n < 400; n = n + 4) add(2047, n, 0, 1);
        while (list_next < list_count) begin
            @(posedge core_clk);
            #1 out_ready = ($random & 3) == 0;
        end
        out_ready = 1'b1;
        settle(200);
        check_landed("output stalled", 2047, 2047);
        $display("tb_coalescer: highest counts %0d three-slot lines, %0d held lines",
                 three_peak, held_peak);

        // Line counts through a teardown of three-slot lines in the open
        // line, the window and the far list
        $display("tb_coalescer: teardown of three-slot lines");
        clear_counts;
        enable_queue(2046, 10);
        for (n = 4; n < 7; n = n + 1) add(2046, n, 0, 1);
        for (n = 9; n < 12; n = n + 1) add(2046, n, 0, 1);
        add(2046, 13, 0, 1); add(2046, 14, 0, 1);
        for (n = 100; n < 103; n = n + 1) add(2046, n, 0, 1);
        for (n = 200; n < 203; n = n + 1) add(2046, n, 0, 1);
        add(2046, 300, 0, 1);
        for (n = 0; n < 4; n = n + 1) add(2046, n, 0, 1);
        run_list; settle(100);
        expect_equal("three-slot lines before the teardown", lines_three, 4);
        teardown_queue(2046);
        settle(200);
        expect_equal("three-slot lines after the teardown", lines_three, 0);
        expect_equal("held lines after the teardown", out_lines_held, 0);
        expect_equal("store entries after the teardown", store_used, 0);

        // A teardown that meets the gather of the open line
        $display("tb_coalescer: teardown while the open line waits for its gather");
        clear_counts;
        enable_queue(2046, 10);
        for (n = 4; n < 7; n = n + 1) add(2046, n, 0, 1);
        for (n = 9; n < 12; n = n + 1) add(2046, n, 0, 1);
        run_list; settle(40);
        for (n = 0; n < 4; n = n + 1) add(2046, n, 0, 1);
        add(2046, 7, 0, 1);
        run_list;
        teardown_queue(2046);
        settle(200);
        expect_equal("three-slot lines after the teardown", lines_three, 0);
        expect_equal("held lines after the teardown", out_lines_held, 0);
        expect_equal("store entries after the teardown", store_used, 0);

        // Lines of other queues complete while a long refill runs
        $display("tb_coalescer: other queues complete lines during a long refill");
        clear_counts;
        enable_queue(2045, 12);
        enable_queue(2046, 10);
        enable_queue(2047, 10);
        for (n = 4; n < 32; n = n + 1) add(2045, n, 0, 1);
        for (g = 8; g < 16; g = g + 1) add(2045, 4 * g, 0, 1);
        for (n = 1; n < 4; n = n + 1) add(2045, n, 0, 1);
        for (n = 0; n < 3; n = n + 1) add(2046, n, 0, 1);
        run_list; settle(100);
        refill_longest = 0;
        deferred_records = 0;
        refill_queue_watched = 2045;
        add(2045, 0, 0, 1);
        run_list;

        // Offer the other queues only once the refill is counted, so that a
        // hold of every record during a refill would keep their lines back
        repeat (8) @(posedge core_clk);
        for (n = 0; n < 4; n = n + 1) add(2047, n, 0, 1);
        add(2046, 3, 0, 1);
        add(2045, 33, 0, 1); add(2045, 37, 0, 1); add(2045, 41, 0, 1);
        run_list; settle(200);
        refill_queue_watched = -1;
        $display("tb_coalescer: %0d lines of other queues left during the refill, longest refill %0d cycles, %0d records deferred",
                 lines_during_refill, refill_longest, deferred_records);
        if (lines_during_refill < 2 || deferred_records < 3) begin
            errors = errors + 1;
            $display("tb_coalescer: ERROR other queues waited for the refill");
        end
        for (g = 8; g < 16; g = g + 1)
            for (n = 4 * g + 1; n < 4 * g + 4; n = n + 1)
                if (n != 33 && n != 37 && n != 41) add(2045, n, 0, 1);
        run_list; settle(200);
        check_landed("lines during a refill", 2045, 2047);
        expect_equal("written index after the refill case", written[2045], 64);
        expect_equal("rejected records", rejected, 0);

        // A far insert before the tail of a list of 300 nodes walks it while
        // another queue completes lines by gathers. Later far records of the
        // walking queue wait in the hold: one at the tail node, one beyond
        // it, one for a node in the middle and one into a gap.
        $display("tb_coalescer: far walk of 300 nodes with gathers of another queue");
        clear_counts;
        enable_queue(2046, 13);
        enable_queue(2047, 10);
        for (g = 0; g < 300; g = g + 1) add(2046, 4 * (8 + 2 * g), 0, 1);
        run_list; settle(100);
        walk_other_queue = 2047;
        walk_lines_passed = 0;
        walk_line_longest = 0;
        walk_yields = 0;
        add(2046, 4 * 605, 0, 1);
        for (n = 0; n < 3; n = n + 1) add(2047, n, 0, 1);
        for (g = 1; g < 64; g = g + 1) begin
            for (n = 0; n < 3; n = n + 1) add(2047, 4 * g + n, 0, 1);
            add(2047, 4 * g - 1, 0, 1);
            if (g == 16) add(2046, 4 * 606 + 1, 0, 1);
            if (g == 24) add(2046, 4 * 608, 0, 1);
            if (g == 32) add(2046, 4 * 300 + 1, 0, 1);
            if (g == 40) add(2046, 4 * 401, 0, 1);
        end
        add(2047, 255, 0, 1);
        run_list; settle(3000);
        walk_other_queue = -1;
        $display("tb_coalescer: far walk, %0d of 64 lines of the other queue left during it, longest %0d cycles from the last record to the image (limit %0d), %0d turns given",
                 walk_lines_passed, walk_line_longest, WALK_LINE_LIMIT, walk_yields);
        if (walk_lines_passed < 60 || walk_line_longest > WALK_LINE_LIMIT) begin
            errors = errors + 1;
            $display("tb_coalescer: ERROR the lines of the other queue waited for the walk");
        end
        expect_equal("far walk hold left", dut.store.hold_count, 0);
        check_landed("lines of the other queue during a walk", 2047, 2047);
        teardown_queue(2046);
        settle(100);
        check_landed("far walk with held records", 2046, 2046);
        expect_equal("partial images of the walked list", partial_images, 303);
        expect_equal("rejected records", rejected, 0);
        expect_equal("store entries after the far walk", store_used, 0);

        // A teardown right behind the advance that starts a refill
        $display("tb_coalescer: teardown right behind an advance that starts a refill");
        clear_counts;
        enable_queue(2046, 10);
        add(2046, 32, 0, 1);
        run_list; settle(40);
        for (n = 0; n < 4; n = n + 1) add(2046, n, 0, 1);
        run_list;
        lines_tear(2046);
        flush_stream(2046, 2);
        settle(200);
        check_landed("teardown behind a refill", 2046, 2046);
        expect_equal("store entries after the teardown", store_used, 0);
        expect_equal("three-slot lines after the teardown", lines_three, 0);

        // A far record nearer than the head of the far list lowers the far
        // gap, so that the refill that brings its line in comes in time
        $display("tb_coalescer: far record nearer than the far list head");
        clear_counts;
        enable_queue(2046, 10);
        add(2046, 80, 0, 1);
        run_list; settle(40);
        add(2046, 36, 0, 1);
        run_list; settle(40);
        for (n = 0; n < 84; n = n + 1)
            if (n != 36 && n != 80) add(2046, n, 0, 1);
        run_list; settle(200);
        check_landed("far record nearer than the head", 2046, 2046);
        expect_equal("written index behind the nearer far record", written[2046], 84);
        expect_equal("store entries behind the nearer far record", store_used, 0);

        // Far records of lines 8 to 15, then line 0, which starts a refill,
        // and records 4 to 7, 37 and 8 to 10, which it defers. Record 7
        // completes line 1 as it is re-issued and starts the next refill,
        // so that record 37 meets it and is deferred again while record 8
        // is re-issued behind it.
        $display("tb_coalescer: re-issued records that meet the next refill");
        clear_counts;
        enable_queue(2046, 10);
        for (g = 8; g < 16; g = g + 1) add(2046, 4 * g, 0, 1);
        run_list; settle(40);
        rewinds = 0;
        for (n = 0; n < 8; n = n + 1) add(2046, n, 0, 1);
        add(2046, 37, 0, 1);
        for (n = 8; n < 64; n = n + 1)
            if ((n < 32 || n % 4 != 0) && n != 37) add(2046, n, 0, 1);
        run_list; settle(200);
        $display("tb_coalescer: %0d rewinds of the deferral buffer", rewinds);
        check_landed("re-issued records behind refills", 2046, 2046);
        expect_equal("written index behind refills", written[2046], 64);
        expect_equal("rejected records behind refills", rejected, 0);
        expect_equal("store entries behind refills", store_used, 0);
        if (rewinds == 0) begin
            errors = errors + 1;
            $display("tb_coalescer: ERROR no re-issued record was deferred again");
        end

        // Enable a queue with 300 stored lines again without a teardown, so
        // that its init purges the old far list while other commands wait
        $display("tb_coalescer: purge of 300 stored lines of three records");
        clear_counts;
        enable_queue(2046, 12);
        for (g = 1; g <= 300; g = g + 1)
            for (n = 0; n < 3; n = n + 1) add(2046, 4 * g + n, 0, 1);
        run_list; settle(200);
        value = store_used;
        purge_cycles = 0;
        purge_watch = 1'b1;
        enable_queue(2046, 12);
        entry = 0;
        while (store_used != 0 && entry < 20000) begin
            @(posedge core_clk);
            entry = entry + 1;
        end
        settle(50);
        purge_watch = 1'b0;
        $display("tb_coalescer: purge of %0d store entries, 300 lines, %0d engine cycles, %0.1f per line",
                 value, purge_cycles, purge_cycles / 300.0);
        if (purge_cycles > PURGE_LINE_LIMIT * 300 || purge_cycles < 300) begin
            errors = errors + 1;
            $display("tb_coalescer: ERROR purge time outside 1 to %0d cycles per line", PURGE_LINE_LIMIT);
        end
        expect_equal("store entries after the purge", store_used, 0);
        expect_equal("rejected records", rejected, 0);

        // Tear every queue down, so both counts return to zero
        $display("tb_coalescer: teardown of every queue with lines");
        clear_counts;
        teardown_queue(2044); teardown_queue(2045); teardown_queue(2047);
        settle(400);
        check_counts_idle("the last teardown");
        expect_equal("three-slot lines at the end", lines_three, 0);
        expect_equal("held lines at the end", out_lines_held, 0);
        expect_equal("store entries at the end", store_used, 0);
        $display("tb_coalescer: line counts checked in %0d cycles, highest %0d three-slot and %0d held",
                 count_checks, three_peak, held_peak);
        $display("tb_coalescer: early forms checked in %0d cycles", early_checks);
        $display("tb_coalescer: line counts of slots checked in %0d cycles and %0d times at rest",
                 slot_checks, slot_rests);
        if (slot_checks < 1000 || slot_rests < 3) begin
            errors = errors + 1;
            $display("tb_coalescer: ERROR slot counts too rarely sent to check them");
        end
        $display("tb_coalescer: kind flags and generation check of S4 checked in %0d cycles",
                 flag_checks);
        $display("tb_coalescer: output order checked on %0d lines, paced lines at least %0d cycles apart",
                 order_checked, paced_closest);
        $display("tb_coalescer: paced starts in the engine at least %0d cycles apart",
                 pace_start_closest);
        $display("tb_coalescer: output queue head flags checked in %0d cycles, %0d merges into the head",
                 head_checks, head_merges);
        $display("tb_coalescer: output queue image flags checked in %0d cycles", image_flag_checks);
        if (image_flag_checks < 1000) begin
            errors = errors + 1;
            $display("tb_coalescer: ERROR output queue image flags too rarely in use to check them");
        end
        $display("tb_coalescer: command FIFO filled to %0d of %0d commands and one staged",
                 command_peak, command_depth);
        $display("tb_coalescer: stored far tails checked %0d times", tail_checks);
        if (tail_checks < 100) begin
            errors = errors + 1;
            $display("tb_coalescer: ERROR stored far tails too rarely read to check them");
        end

        if (errors == 0) $display("tb_coalescer: PASS");
        else $display("tb_coalescer: FAIL, %0d errors", errors);
        $finish;
    end

    // Stop a run that hangs
    initial begin
        #(13.333 * 400000);
        $display("tb_coalescer: FAIL, time-out at cycle %0d", cycle);
        $finish;
    end

endmodule
