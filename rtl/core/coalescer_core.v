// Line coalescer core
module coalescer_core (
    input  wire         core_clk,
    input  wire         core_rst,

    input  wire         rec_valid,
    output wire         rec_ready,
    input  wire [127:0] rec_data,
    input  wire         rec_in_order,
    input  wire         rec_frame_last,
    input  wire         cfg_accept_enable,

    output wire         out_valid,
    input  wire         out_ready,
    output wire         out_kind,
    output wire [10:0]  out_queue,
    output wire [13:0]  out_line,
    output wire [511:0] out_data,
    output wire         out_partial,
    output wire         out_poisoned,
    output wire [15:0]  out_written,
    output wire [3:0]   out_log2size,

    input  wire         flush_valid,
    output wire         flush_ready,
    input  wire [10:0]  flush_queue,
    input  wire [1:0]   flush_kind,

    output reg  [10:0]  store_used,
    output reg  [5:0]   out_lines_held,
    output reg  [11:0]  lines_three,
    output reg  [11:0]  filled_slots,
    output reg  [12:0]  later_split,
    output reg          frame_done,
    output reg          frame_done_general,
    output reg          far_busy,
    output reg          far_slow,
    output reg  [5:0]   far_queued,
    output reg          flush_done,

    output reg          line_event_valid,
    output reg  [10:0]  line_event_queue,
    output reg          line_event_waiting,

    input  wire [10:0]  qcfg_rd_queue,
    output wire [51:12] qcfg_ring_base,
    output wire [51:3]  qcfg_wb_addr,
    output wire         qcfg_int_enable,
    output wire [7:0]   qcfg_vector,
    output wire [15:0]  qcfg_moderation,

    output wire [3:0]   qcnt_valid,
    output wire [10:0]  qcnt_queue,

    output wire         evt_valid,
    output wire [7:0]   evt_code,
    output wire [10:0]  evt_queue,
    output wire [15:0]  evt_index,
    output wire [31:0]  evt_detail,

    input  wire         creg_req,
    input  wire         creg_we,
    input  wire [23:0]  creg_addr,
    input  wire [31:0]  creg_wdata,
    output wire         creg_ack,
    output wire [31:0]  creg_rdata
);

    // Queue configuration
    wire [10:0]  check_queue;
    wire [23:0]  check_control;
    wire [7:0]   live_tag;
    wire         control_write;
    wire [10:0]  control_write_queue;
    wire [23:0]  control_write_data;
    wire         reg_op_valid;
    wire [1:0]   reg_op_kind;
    wire [10:0]  reg_op_queue;
    wire         reg_op_purge;
    wire         reg_op_ready;
    wire         status_valid;
    wire [31:0]  status_data;
    wire         done_valid;
    wire         done_teardown;
    wire [10:0]  done_queue;
    wire         cfg_evt_valid;
    wire [10:0]  cfg_evt_queue;
    wire [31:0]  cfg_evt_detail;
    wire [10:0]  store_count;

    queue_config configuration (
        .clk(core_clk), .rst(core_rst),
        .creg_req(creg_req), .creg_we(creg_we), .creg_addr(creg_addr),
        .creg_wdata(creg_wdata), .creg_ack(creg_ack), .creg_rdata(creg_rdata),
        .qcfg_rd_queue(qcfg_rd_queue), .qcfg_ring_base(qcfg_ring_base),
        .qcfg_wb_addr(qcfg_wb_addr), .qcfg_int_enable(qcfg_int_enable),
        .qcfg_vector(qcfg_vector), .qcfg_moderation(qcfg_moderation),
        .check_queue(check_queue), .check_control(check_control), .live_tag(live_tag),
        .control_write(control_write), .control_write_queue(control_write_queue),
        .control_write_data(control_write_data),
        .op_valid(reg_op_valid), .op_kind(reg_op_kind), .op_queue(reg_op_queue),
        .op_purge(reg_op_purge), .op_ready(reg_op_ready),
        .status_valid(status_valid), .status_data(status_data),
        .done_valid(done_valid), .done_teardown(done_teardown), .done_queue(done_queue),
        .store_used(store_count),
        .evt_valid(cfg_evt_valid), .evt_queue(cfg_evt_queue), .evt_detail(cfg_evt_detail)
    );

    // Pipeline
    wire         eop_valid;
    wire [661:0] eop_bits;
    wire         eop_ready;
    wire         cmd_push;
    wire [299:0] cmd_bits;
    wire [4:0]   cmd_count;
    wire         pace_open;
    wire         pace_want;
    wire         pace_take;
    wire         free_valid;
    wire [9:0]   free_entry;
    wire         free_take;
    wire [1:0]   spare_count;
    reg          order_room;
    wire [10:0]  store_taken;
    wire         link_write;
    wire [9:0]   link_addr;
    wire [43:0]  link_data;
    wire         store_write;
    wire [9:0]   store_addr;
    wire [143:0] store_data;
    wire         out_push;
    wire         out_reserve;
    wire         out_fill;
    wire         out_fill_void;
    wire         out_open;
    wire [10:0]  out_queue_ahead;
    wire [4:0]   out_places;
    wire [559:0] out_bits;
    wire [4:0]   out_count;
    reg          out_room_engine;
    wire [4:0]   evt_push;
    wire [359:0] evt_bits;
    wire [19:0]  evt_counts;
    wire [11:0]  context_three;
    wire [11:0]  context_full;
    wire [12:0]  context_filled;
    wire [12:0]  context_later;
    wire [5:0]   far_waiting;
    wire         image_staged;
    wire         engine_settle;
    wire         engine_slow;
    wire [9:0]   far_three;
    wire [5:0]   far_full;
    wire         placed;
    wire         placed_general;
    wire         open_event_valid;
    wire [10:0]  open_event_queue;
    wire         open_event_waiting;
    wire         timeout_done;

    coalescer_pipe pipe (
        .clk(core_clk), .rst(core_rst),
        .rec_valid(rec_valid), .rec_ready(rec_ready), .rec_data(rec_data),
        .rec_in_order(rec_in_order), .rec_frame_last(rec_frame_last),
        .cfg_accept_enable(cfg_accept_enable),
        .flush_valid(flush_valid), .flush_ready(flush_ready), .flush_queue(flush_queue),
        .flush_kind(flush_kind),
        .reg_op_valid(reg_op_valid), .reg_op_kind(reg_op_kind), .reg_op_queue(reg_op_queue),
        .reg_op_purge(reg_op_purge), .reg_op_ready(reg_op_ready),
        .status_valid(status_valid), .status_data(status_data),
        .done_valid(done_valid), .done_teardown(done_teardown), .done_queue(done_queue),
        .check_queue(check_queue), .check_control(check_control), .live_tag(live_tag),
        .control_write(control_write), .control_write_queue(control_write_queue),
        .control_write_data(control_write_data),
        .eop_valid(eop_valid), .eop_bits(eop_bits), .eop_ready(eop_ready),
        .cmd_push(cmd_push), .cmd_bits(cmd_bits), .cmd_count(cmd_count),
        .pace_open(pace_open), .pace_want(pace_want), .pace_take(pace_take),
        .free_valid(free_valid), .free_entry(free_entry), .free_take(free_take),
        .spare_count(spare_count), .order_room(order_room),
        .link_write(link_write), .link_addr(link_addr), .link_data(link_data),
        .store_write(store_write), .store_addr(store_addr), .store_data(store_data),
        .out_push(out_push), .out_reserve(out_reserve), .out_fill(out_fill),
        .out_fill_void(out_fill_void), .out_open(out_open), .out_queue_ahead(out_queue_ahead),
        .out_bits(out_bits), .out_count(out_count), .out_places(out_places),
        .out_room_engine(out_room_engine),
        .evt3_push(evt_push[0]), .evt3_bits(evt_bits[71:0]), .evt3_count(evt_counts[3:0]),
        .evt4_push(evt_push[1]), .evt4_bits(evt_bits[143:72]), .evt4_count(evt_counts[7:4]),
        .frame_done(placed), .frame_done_general(placed_general),
        .far_decided(evt_push[3]), .context_three(context_three), .context_full(context_full),
        .context_filled(context_filled), .context_later(context_later),
        .far_waiting(far_waiting), .image_staged(image_staged),
        .engine_settle(engine_settle),
        .line_event_valid(open_event_valid), .line_event_queue(open_event_queue),
        .line_event_waiting(open_event_waiting), .timeout_done(timeout_done)
    );

    // Register the open-line events and the end of a timeout flush, which
    // keeps the flush charge in step with frame_done
    always @(posedge core_clk or posedge core_rst) begin
        if (core_rst) begin
            line_event_valid <= 1'b0;
            flush_done       <= 1'b0;
        end else begin
            line_event_valid <= open_event_valid;
            flush_done       <= timeout_done;
        end
    end

    always @(posedge core_clk) begin
        line_event_queue   <= open_event_queue;
        line_event_waiting <= open_event_waiting;
    end

    // Reorder store
    store_engine store (
        .clk(core_clk), .rst(core_rst),
        .cmd_push(cmd_push), .cmd_bits(cmd_bits), .cmd_count(cmd_count),
        .eop_valid(eop_valid), .eop_bits(eop_bits), .eop_ready(eop_ready),
        .free_valid(free_valid), .free_entry(free_entry), .free_take(free_take),
        .store_used(store_taken),
        .link_write(link_write), .link_addr(link_addr), .link_data(link_data),
        .store_write(store_write), .store_addr(store_addr), .store_data(store_data),
        .ecc_push(evt_push[2]), .ecc_bits(evt_bits[215:144]), .ecc_count(evt_counts[11:8]),
        .far_push(evt_push[3]), .far_bits(evt_bits[287:216]), .far_count(evt_counts[15:12]),
        .settle(engine_settle), .far_three(far_three), .far_full(far_full), .far_slow(engine_slow),
        .pace_want(pace_want), .pace_take(pace_take), .pace_open(pace_open)
    );

    // Count the entries held for S4 as free
    assign store_count = store_taken - {9'd0, spare_count};

    // Keep 128 entries from in-order records, four for each of the 31 early
    // credits that the receive link can grant at most, and a few for the
    // records that pass S4 before this flag follows
    always @(posedge core_clk or posedge core_rst) begin
        if (core_rst)
            order_room <= 1'b0;
        else
            order_room <= (store_count < 11'd896);
    end

    // Register events; their rate is one per register access, so their queue
    // count is not watched
    assign evt_push[4] = cfg_evt_valid;
    assign evt_bits[359:288] = {4'd0, 1'b1, 8'h0E, cfg_evt_queue, 16'd0, cfg_evt_detail};

    event_merge events (
        .clk(core_clk), .rst(core_rst),
        .push(evt_push), .push_bits(evt_bits), .counts(evt_counts),
        .qcnt_valid(qcnt_valid), .qcnt_queue(qcnt_queue),
        .evt_valid(evt_valid), .evt_code(evt_code), .evt_queue(evt_queue),
        .evt_index(evt_index), .evt_detail(evt_detail)
    );

    // Output items to the write scheduler. Records are held from 16 items
    // and engine operations from 56, with up to 8 issued operations not yet
    // counted. While a reserved place waits at the head for its GM, records
    // add at most 23 items and the engine operations ahead of that GM at
    // most 20, so those operations are never held.
    wire [559:0] out_head;
    wire [6:0]   out_total;
    wire [6:0]   out_lines;

    output_queue output_fifo (
        .clk(core_clk), .rst(core_rst), .push(out_push), .reserve(out_reserve),
        .push_bits(out_bits), .fill(out_fill), .fill_void(out_fill_void),
        .open(out_open), .queue_ahead(out_queue_ahead),
        .head_valid(out_valid), .head_bits(out_head), .pop(out_ready),
        .count(out_total), .lines(out_lines), .reserved(out_places)
    );

    assign out_count = out_total[6:5] != 2'd0 ? 5'd31 : out_total[4:0];

    always @(posedge core_clk or posedge core_rst) begin
        if (core_rst)
            out_room_engine <= 1'b0;
        else
            out_room_engine <= (out_total < 7'd56);
    end

    // Count the lines that leave without another record: items held for the
    // scheduler, the one being pushed and the one in S5 included, full lines
    // waiting for their image, and far records not yet decided. Count the
    // lines with three slots filled, far records not yet decided included.
    // Count the slots filled in open lines that are not full, in all and
    // after the first of each line.
    // The sums take two registered steps, so the counts reach the port two
    // cycles late and the frame done pulses one cycle late. The receive link
    // registers all of them again, and its frame count falls a cycle after
    // the pulse, so a record still meets its own count before its frame is
    // released.
    reg  [7:0]  held_near;
    reg  [6:0]  held_far;
    reg  [6:0]  full_lines;
    reg  [11:0] three_near;
    reg  [10:0] three_far;
    reg  [12:0] filled_near;
    reg  [12:0] later_near;
    reg  [10:0] used_first;
    reg         far_first;
    reg  [5:0]  queued_first;
    reg  [7:0]  far_quiet;
    reg  [2:0]  held_frames;
    reg         held_lapsed;
    reg  [7:0]  slow_quiet;
    reg         slow_first;

    wire [8:0]  held_sum  = {1'b0, held_near} + {2'd0, held_far} + {2'd0, full_lines};
    wire [12:0] three_sum = {1'b0, three_near} + {2'd0, three_far};

    // Send the slot counts only once the store has been empty and the
    // engine quiet for 255 cycles, and all ones before. A record that the
    // engine hands back to a line has left the store but reaches the
    // contexts only as its operation passes S5, so no store term can stand
    // for it in between.
    reg  [7:0]  slots_quiet;
    reg         slots_exact;

    // Split the later slots into 17 floor(S / 3) and S mod 3, so that the
    // credit unit needs no divider behind its input register. Counts of
    // 256 or more go as all ones.
    function [12:0] split_thirds(input [7:0] slots);
        reg [7:0] third;
        integer   s;
        begin
            split_thirds = 13'd0;
            for (s = 0; s < 256; s = s + 1) begin
                third = s[7:0] / 8'd3;
                split_thirds = split_thirds |
                               (slots == s[7:0] ? {11'd17 * {3'd0, third}, s[1:0] - 2'd3 * third[1:0]} : 13'd0);
            end
        end
    endfunction
    wire        store_busy = store_count != 11'd0 || cmd_count != 5'd0 || far_waiting != 6'd0 || eop_valid;

    // The far path counts as busy while far records wait for the engine,
    // far lines wait for their image, or the engine has commands while far
    // nodes hold three records, because each advance of such a queue needs
    // a refill. It stays busy for 255 cycles after, between the records of
    // a far line. Three-record nodes alone do not count here.
    wire        far_seen  = far_waiting != 6'd0 || far_full != 6'd0 ||
                            (far_three != 10'd0 && cmd_count != 5'd0);
    wire        far_timed = far_seen || far_quiet != 8'hFF;

    // Keep the far path busy after that while far nodes hold three records,
    // until 8 frames have been taken. On a quiet link the ASIC would
    // otherwise collect credits whose records can each complete one of
    // those lines at once. The frame count ends it on a busy link, so that
    // a hole that is never filled does not hold the charge there.
    wire        frame_taken = rec_valid && rec_ready && rec_frame_last;

    // Charge the far path at its slow level for 255 cycles after any engine
    // work other than a far record decided at the cached or parked tail. Keep
    // the slow level while the three-record hold alone keeps the path busy and
    // while more than one far node holds three records, because a record
    // that completes such a node away from the tail walks the list or brings
    // a refill, and credits granted at the fast level stay with the ASIC.
    wire        slow_timed = engine_slow || slow_quiet != 8'hFF;

    always @(posedge core_clk or posedge core_rst) begin
        if (core_rst) begin
            held_near          <= 8'd0;
            held_far           <= 7'd0;
            full_lines         <= 7'd0;
            three_near         <= 12'd0;
            three_far          <= 11'd0;
            filled_near        <= 13'd0;
            later_near         <= 13'd0;
            used_first         <= 11'd0;
            out_lines_held     <= 6'd0;
            lines_three        <= 12'd0;
            filled_slots       <= 12'hFFF;
            later_split        <= 13'h1FFF;
            slots_quiet        <= 8'd0;
            slots_exact        <= 1'b0;
            store_used         <= 11'd0;
            frame_done         <= 1'b0;
            frame_done_general <= 1'b0;
            far_quiet          <= 8'hFF;
            held_frames        <= 3'd0;
            held_lapsed        <= 1'b0;
            slow_quiet         <= 8'hFF;
            far_first          <= 1'b0;
            slow_first         <= 1'b1;
            queued_first       <= 6'd0;
            far_busy           <= 1'b0;
            far_slow           <= 1'b1;
            far_queued         <= 6'd0;
        end else begin
            // Add the near and far terms
            held_near  <= {1'b0, out_lines} + {7'd0, out_push} + {7'd0, out_fill & ~out_fill_void} +
                          {7'd0, image_staged};
            held_far   <= {1'b0, far_full} + {1'b0, far_waiting};
            full_lines <= context_full[11:6] != 6'd0 ? 7'd64 : {1'b0, context_full[5:0]};
            three_near <= context_three;
            three_far  <= {1'b0, far_three} + {5'd0, far_waiting};
            filled_near <= context_filled;
            later_near <= context_later;
            slots_quiet <= store_busy ? 8'd0 : slots_quiet + {7'd0, slots_quiet != 8'hFF};
            slots_exact <= !store_busy && slots_quiet == 8'hFF;
            used_first <= store_count;

            // Time the far path out
            far_quiet    <= far_seen ? 8'd0 : far_quiet + {7'd0, far_quiet != 8'hFF};
            far_first    <= far_timed || (far_three != 10'd0 && !held_lapsed);
            slow_quiet   <= engine_slow ? 8'd0 : slow_quiet + {7'd0, slow_quiet != 8'hFF};
            slow_first   <= slow_timed || !far_timed || far_three[9:1] != 9'd0;
            if (far_timed) begin
                held_frames <= 3'd0;
                held_lapsed <= 1'b0;
            end else if (frame_taken && !held_lapsed) begin
                held_frames <= held_frames + 3'd1;
                held_lapsed <= held_frames == 3'd7;
            end
            queued_first <= far_waiting;

            // Total, hold at the top, and send
            out_lines_held     <= held_sum[8:6] != 3'd0 ? 6'd63 : held_sum[5:0];
            lines_three        <= three_sum[12] ? 12'hFFF : three_sum[11:0];
            filled_slots       <= !slots_exact || filled_near[12] ? 12'hFFF : filled_near[11:0];
            later_split        <= !slots_exact || later_near[12:8] != 5'd0 ? 13'h1FFF : split_thirds(later_near[7:0]);
            store_used         <= used_first;
            frame_done         <= placed;
            frame_done_general <= placed_general;
            far_busy           <= far_first;
            far_slow           <= slow_first;
            far_queued         <= queued_first;
        end
    end

    assign out_kind = out_head[0];
    assign out_queue = out_head[11:1];
    assign out_line = out_head[25:12];
    assign out_data = out_head[537:26];
    assign out_partial = out_head[538];
    assign out_poisoned = out_head[539];
    assign out_written = out_head[555:540];
    assign out_log2size = out_head[559:556];

    /* verilator lint_off UNUSEDSIGNAL */
    wire unused = &{1'b0, evt_counts[19:16]};
    /* verilator lint_on UNUSEDSIGNAL */

endmodule
