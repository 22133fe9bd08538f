// Write scheduler
module write_scheduler #(
    parameter SHARE_LINE_UNITS = 34,
    parameter QUIET_CYCLES = 12
) (
    input  wire         core_clk,
    input  wire         core_rst,

    input  wire         out_valid,
    output wire         out_ready,
    input  wire         out_kind,
    input  wire [10:0]  out_queue,
    input  wire [13:0]  out_line,
    input  wire [511:0] out_data,
    input  wire         out_partial,
    input  wire         out_poisoned,
    input  wire [15:0]  out_written,
    input  wire [3:0]   out_log2size,

    output wire [10:0]  qcfg_rd_queue,
    input  wire [51:12] qcfg_ring_base,
    input  wire [51:3]  qcfg_wb_addr,
    input  wire         qcfg_int_enable,
    input  wire [7:0]   qcfg_vector,
    input  wire [15:0]  qcfg_moderation,

    output reg          frm_valid,
    input  wire         frm_ready,
    output reg  [611:0] frm_bits,
    output reg  [4:0]   frm_units,

    input  wire [11:0]  tx_units_queued,
    output wire [11:0]  out_units_queued,

    output reg          wb_count_valid,
    input  wire         wb_count_ready,
    output reg          wb_count_message,
    output reg  [7:0]   wb_count_vector,
    output reg  [10:0]  wb_count_queue,

    input  wire         intr_valid,
    output wire         intr_ready,
    input  wire [7:0]   intr_vector,
    input  wire [10:0]  intr_queue,

    output reg  [3:0]   qcnt_valid,
    output reg  [10:0]  qcnt_queue
);

    localparam [1:0] JOB_LINE      = 2'd0;
    localparam [1:0] JOB_INDEX     = 2'd1;
    localparam [1:0] JOB_WRITEBACK = 2'd2;
    localparam [1:0] JOB_INTERRUPT = 2'd3;

    localparam [7:0] SHARE     = SHARE_LINE_UNITS;
    localparam [7:0] SHARE_CAP = SHARE_LINE_UNITS + 16;

    // Clear the writeback table after reset
    reg        init;
    reg [10:0] init_queue;

    always @(posedge core_clk or posedge core_rst) begin
        if (core_rst) begin
            init       <= 1'b1;
            init_queue <= 11'd0;
        end else if (init) begin
            init_queue <= init_queue + 11'd1;
            if (init_queue == 11'h7FF)
                init <= 1'b0;
        end
    end

    // Hold up to two items in arrival order
    localparam ITEM_BITS = 1 + 11 + 14 + 512 + 1 + 1 + 16 + 4;

    reg  [ITEM_BITS-1:0] item_head;
    reg  [ITEM_BITS-1:0] item_next;
    reg  [1:0]           item_count;
    wire                 item_push = out_valid && out_ready;
    wire                 item_pop;
    wire [ITEM_BITS-1:0] item_in = {out_kind, out_queue, out_line, out_data, out_partial,
                                    out_poisoned, out_written, out_log2size};

    assign out_ready = !core_rst && !init && item_count != 2'd2;

    always @(posedge core_clk or posedge core_rst) begin
        if (core_rst)
            item_count <= 2'd0;
        else
            item_count <= item_count + {1'b0, item_push} - {1'b0, item_pop};
    end

    // Load the item registers without waiting for item_push, which comes
    // from the coalescer's output FIFO across the die. A register loaded
    // without a push holds no item, because the count then stays below it,
    // and no push comes while both are full.
    always @(posedge core_clk) begin
        if (item_pop)
            item_head <= item_count == 2'd2 ? item_next : item_in;
        else if (item_count == 2'd0)
            item_head <= item_in;
        if (item_count == 2'd1)
            item_next <= item_in;
    end

    wire         head_kind     = item_head[ITEM_BITS-1];
    wire [10:0]  head_queue    = item_head[ITEM_BITS-2 -: 11];
    wire [13:0]  head_line     = item_head[ITEM_BITS-13 -: 14];
    wire [511:0] head_data     = item_head[ITEM_BITS-27 -: 512];
    wire         head_partial  = item_head[21];
    wire         head_poisoned = item_head[20];
    wire [15:0]  head_written  = item_head[19:4];
    wire [3:0]   head_log2size = item_head[3:0];

    // Queues with unreported entries, each listed once
    (* no_rw_check *)
    reg  [10:0] pending_ram [0:2047];
    reg  [11:0] pending_write;
    reg  [11:0] pending_read;
    reg  [10:0] pending_fetched;
    reg  [10:0] pending_head;
    reg         pending_valid;
    reg         pending_fetch;
    wire        pending_push;
    wire        pending_pop;
    wire [10:0] pending_queue;

    always @(posedge core_clk) begin
        if (pending_push)
            pending_ram[pending_write[10:0]] <= pending_queue;
    end

    // Register the fetched queue beside the pick, since the RAM may sit far
    // from it and its output is slow
    always @(posedge core_clk) begin
        if (!pending_valid && !pending_fetch && pending_read != pending_write)
            pending_fetched <= pending_ram[pending_read[10:0]];
        if (pending_fetch)
            pending_head <= pending_fetched;
    end

    always @(posedge core_clk or posedge core_rst) begin
        if (core_rst) begin
            pending_write <= 12'd0;
            pending_read  <= 12'd0;
            pending_valid <= 1'b0;
            pending_fetch <= 1'b0;
        end else begin
            if (pending_push)
                pending_write <= pending_write + 12'd1;
            pending_fetch <= 1'b0;
            if (pending_pop) begin
                pending_valid <= 1'b0;
            end else if (pending_fetch) begin
                pending_valid <= 1'b1;
            end else if (!pending_valid && pending_read != pending_write) begin
                pending_fetch <= 1'b1;
                pending_read  <= pending_read + 12'd1;
            end
        end
    end

    // Written index and pending mark of every queue
    (* no_rw_check *)
    reg  [16:0] table_ram [0:2047];
    reg  [16:0] table_data;
    reg  [16:0] table_entry;
    wire        table_read;
    wire [10:0] table_read_queue;
    wire        table_write;
    wire [10:0] table_write_queue;
    wire [16:0] table_write_data;

    always @(posedge core_clk) begin
        if (table_write)
            table_ram[table_write_queue] <= table_write_data;
        if (table_read)
            table_data <= table_ram[table_read_queue];
        table_entry <= table_data;
    end

    wire        table_dirty   = table_entry[16];
    wire [15:0] table_written = table_entry[15:0];

    // Job state. A job is picked in cycle P and finishes in its last step,
    // three cycles later at the earliest, when the configuration of its
    // queue is there. The next job is picked in the cycle in which one
    // finishes, so at most one job is on its way at any time.
    reg        job_busy;
    reg [1:0]  job_step;
    reg [1:0]  job_kind;
    reg [10:0] job_queue;
    reg [7:0]  share_count;
    reg [10:0] interrupt_queue;
    reg [7:0]  interrupt_vector;

    localparam [1:0] STEP_LAST = 2'd2;

    wire job_item  = job_kind == JOB_LINE || job_kind == JOB_INDEX;
    wire job_frame = job_kind != JOB_INDEX;

    // Finish only into an empty frame register, so that no job waits on
    // the transmit link's ready in the cycle of its pick
    wire finish      = job_busy && job_step == STEP_LAST && !(job_frame && frm_valid);
    wire finish_line = finish && job_kind == JOB_LINE;
    wire finish_item = finish && job_item;
    wire finish_wb   = finish && job_kind == JOB_WRITEBACK;
    wire finish_int  = finish && job_kind == JOB_INTERRUPT;

    // Pick from the item behind the head while the head is the job on its way
    wire        head_claimed    = job_busy && job_item;
    wire        candidate_valid = head_claimed ? item_count == 2'd2 : item_count != 2'd0;
    wire        candidate_kind  = head_claimed ? item_next[ITEM_BITS-1] : head_kind;
    wire [10:0] candidate_queue = head_claimed ? item_next[ITEM_BITS-2 -: 11] : head_queue;
    wire        candidate_line  = candidate_valid && !candidate_kind;

    // Take a writeback or a message only while the interrupt unit can take
    // its entry. The ready is used a cycle late, which its count FIFO allows
    // because jobs finish at least three cycles apart.
    reg count_ready;

    always @(posedge core_clk or posedge core_rst) begin
        if (core_rst)
            count_ready <= 1'b0;
        else
            count_ready <= wb_count_ready;
    end

    // Hold the message at the head of the interrupt unit's queue, so that its
    // ready is a register and the pick does not reach back into that queue.
    // A message ends its wait only when its frame is handed over, so taking
    // it early changes nothing that is counted.
    reg        message_held;
    reg        message_room;
    reg [10:0] message_queue;
    reg [7:0]  message_vector;
    wire       message_take = intr_valid && intr_ready;
    wire       message_next;

    assign intr_ready = message_room;

    always @(posedge core_clk or posedge core_rst) begin
        if (core_rst) begin
            message_held <= 1'b0;
            message_room <= 1'b0;
        end else begin
            message_held <= message_next;
            message_room <= !message_next;
        end
    end

    always @(posedge core_clk) begin
        if (message_take) begin
            message_queue  <= intr_queue;
            message_vector <= intr_vector;
        end
    end

    // While lines flow, a writeback or message waits for its share of 34
    // line units even where a gap between two lines could take it, because
    // one in every gap adds more short frames than the spare output carries.
    // Once no line has been picked for QUIET_CYCLES it goes at once.
    reg [3:0] line_quiet;

    // Pick the next job
    wire share_open     = (!candidate_line && line_quiet == QUIET_CYCLES) || share_count >= SHARE;
    wire can_decide     = !init && (!job_busy || finish);
    wire candidate_wb   = !(candidate_valid && candidate_kind) && pending_valid && share_open &&
                          count_ready;

    wire pick_interrupt = can_decide && message_held && share_open && count_ready;
    wire pick_index     = can_decide && !pick_interrupt && candidate_valid && candidate_kind;
    wire pick_writeback = can_decide && !pick_interrupt && candidate_wb;
    wire pick_line      = can_decide && !pick_interrupt && !candidate_wb && candidate_line;
    wire pick           = pick_interrupt || pick_index || pick_writeback || pick_line;

    assign message_next = message_take || (message_held && !pick_interrupt);

    // Count the cycles since a line was picked
    always @(posedge core_clk or posedge core_rst) begin
        if (core_rst)
            line_quiet <= 4'd0;
        else if (pick_line)
            line_quiet <= 4'd1;
        else if (line_quiet != QUIET_CYCLES)
            line_quiet <= line_quiet + 4'd1;
    end

    // An interrupt job needs no configuration, so the read queue is chosen
    // without the interrupt unit's signals and changes only where a job may
    // be picked. It stays steady until the configuration arrives.
    wire [10:0] pick_queue = candidate_wb ? pending_head : candidate_queue;

    assign qcfg_rd_queue    = can_decide ? pick_queue : job_queue;
    assign pending_pop      = pick_writeback;

    // Read the table in the cycle after the pick. The job before has then
    // written its entry, even when it finished in the cycle of the pick, so
    // no bypass is needed.
    assign table_read       = job_busy && job_step == 2'd0;
    assign table_read_queue = job_queue;

    // The job queue is reset because it addresses the configuration RAM
    // through qcfg_rd_queue, a port that must not show an unknown value.
    always @(posedge core_clk or posedge core_rst) begin
        if (core_rst) begin
            job_busy  <= 1'b0;
            job_step  <= 2'd0;
            job_queue <= 11'd0;
        end else if (pick) begin
            job_busy  <= 1'b1;
            job_step  <= 2'd0;
            job_queue <= pick_queue;
        end else if (finish) begin
            job_busy  <= 1'b0;
        end else if (job_busy && job_step != STEP_LAST) begin
            job_step  <= job_step + 2'd1;
        end
    end

    always @(posedge core_clk) begin
        if (pick)
            job_kind <= pick_interrupt ? JOB_INTERRUPT :
                        pick_index     ? JOB_INDEX :
                        pick_writeback ? JOB_WRITEBACK : JOB_LINE;
    end

    // Count line units toward the next writeback or interrupt
    always @(posedge core_clk or posedge core_rst) begin
        if (core_rst)
            share_count <= 8'd0;
        else if (pick_line)
            share_count <= share_count + 8'd17 > SHARE_CAP ? SHARE_CAP : share_count + 8'd17;
        else if (pick_writeback || pick_interrupt)
            share_count <= share_count >= SHARE ? share_count - SHARE : 8'd0;
    end

    // Finish the job
    assign item_pop = finish_item;

    assign table_write       = init || finish_item || (finish_wb && table_dirty);
    assign table_write_queue = init ? init_queue : job_queue;
    assign table_write_data  = init || finish_wb ? {1'b0, table_written & {16{!init}}}
                                                  : {1'b1, head_written};

    assign pending_push  = finish_item && !table_dirty;
    assign pending_queue = job_queue;

    // Report each writeback of a queue with interrupts enabled, and each
    // message, to the interrupt unit as its frame is handed over. Both go in
    // one stream, so a message ends its wait behind exactly the writebacks
    // that precede it on the link.
    always @(posedge core_clk or posedge core_rst) begin
        if (core_rst)
            wb_count_valid <= 1'b0;
        else
            wb_count_valid <= (finish_wb && table_dirty && qcfg_int_enable) || finish_int;
    end

    always @(posedge core_clk) begin
        wb_count_message <= finish_int;
        wb_count_vector  <= finish_int ? interrupt_vector : qcfg_vector;
        wb_count_queue   <= job_queue;
        if (pick_interrupt) begin
            interrupt_queue  <= message_queue;
            interrupt_vector <= message_vector;
        end
    end

    // Host address of the line within its ring
    wire [13:0] line_mask = 14'h3FFF >> (5'd16 - {1'b0, head_log2size});
    wire [45:0] line_addr = {qcfg_ring_base, 6'd0} + {32'd0, head_line & line_mask};

    // Build the frame
    reg        frame_line;
    reg        frame_partial;
    reg [10:0] frame_queue;

    always @(posedge core_clk or posedge core_rst) begin
        if (core_rst)
            frm_valid <= 1'b0;
        else if (finish_line || (finish_wb && table_dirty) || finish_int)
            frm_valid <= 1'b1;
        else if (frm_ready)
            frm_valid <= 1'b0;
    end

    always @(posedge core_clk) begin
        if (finish_line) begin
            frm_units     <= 5'd17;
            frame_line    <= 1'b1;
            frame_partial <= head_partial;
            frame_queue   <= job_queue;
        end else if (finish_wb || finish_int) begin
            frm_units     <= 5'd4;
            frame_line    <= 1'b0;
        end
    end

    // Register the frame selects a cycle ahead, one copy per 36-bit unit.
    // A job reaches its last step from the step before or waits in it, and
    // it finishes there once the frame register is empty, so each copy
    // equals its finish signal, and no single net reaches all 612 bits.
    localparam UNITS = 17;

    wire [611:0] line_frame      = {4'd1, 9'd0, head_partial, head_poisoned, 7'd0, line_addr,
                                    head_data, 32'd0};
    wire [611:0] writeback_frame = {4'd2, 9'd0, qcfg_wb_addr, 18'd0, 5'd0, job_queue, table_written,
                                    32'd0, 468'd0};
    wire [611:0] interrupt_frame = {4'd3, 9'd0, interrupt_vector, interrupt_queue, 80'd0, 32'd0,
                                    468'd0};
    wire         last_next       = job_busy && (job_step == STEP_LAST - 2'd1 ||
                                                (job_step == STEP_LAST && !finish));
    wire         finish_next     = last_next && (!frm_valid || frm_ready);

    reg [UNITS-1:0] load_line;
    reg [UNITS-1:0] load_writeback;
    reg [UNITS-1:0] load_interrupt;

    genvar u;
    generate
        for (u = 0; u < UNITS; u = u + 1) begin : unit
            (* keep *)
            always @(posedge core_clk or posedge core_rst) begin
                if (core_rst) begin
                    load_line[u]      <= 1'b0;
                    load_writeback[u] <= 1'b0;
                    load_interrupt[u] <= 1'b0;
                end else begin
                    load_line[u]      <= finish_next && job_kind == JOB_LINE;
                    load_writeback[u] <= finish_next && job_kind == JOB_WRITEBACK;
                    load_interrupt[u] <= finish_next && job_kind == JOB_INTERRUPT;
                end
            end

            always @(posedge core_clk) begin
                if (load_line[u])
                    frm_bits[36*u +: 36] <= line_frame[36*u +: 36];
                else if (load_writeback[u])
                    frm_bits[36*u +: 36] <= writeback_frame[36*u +: 36];
                else if (load_interrupt[u])
                    frm_bits[36*u +: 36] <= interrupt_frame[36*u +: 36];
            end
        end
    endgenerate

    // Count lines as they leave
    wire frame_taken = frm_valid && frm_ready && frame_line;

    always @(posedge core_clk or posedge core_rst) begin
        if (core_rst)
            qcnt_valid <= 4'd0;
        else
            qcnt_valid <= frame_taken ? {1'b0, frame_partial, !frame_partial, 1'b0} : 4'd0;
    end

    always @(posedge core_clk) begin
        if (frame_taken)
            qcnt_queue <= frame_queue;
    end

    // Count the units that wait here, on top of those in the link: the line
    // items held and the frame offered to the link. Every line is counted
    // from the cycle after the coalescer hands it over until the link counts
    // it, including a line that passes straight through, so the grant rule
    // needs no allowance for the line in hand.
    wire        first_line = item_count != 2'd0 && !head_kind;
    wire        next_line  = item_count == 2'd2 && !item_next[ITEM_BITS-1];
    wire [5:0]  held_lines = (first_line ? 6'd17 : 6'd0) + (next_line ? 6'd17 : 6'd0);
    wire [12:0] held_units = {1'b0, tx_units_queued} + {7'd0, held_lines}
                           + {8'd0, frm_valid ? frm_units : 5'd0};

    assign out_units_queued = held_units[12] ? 12'hFFF : held_units[11:0];

    // Check the select copies and the job overlap
`ifdef FORMAL
    reg        formal_started = 1'b0;
    reg [1:0]  formal_cycles = 2'd0;
    reg [10:0] read_queue_1;
    reg [10:0] read_queue_2;
    reg [10:0] read_queue_3;

    // Count FIFO of the vector unit: four entries, ready below three
    (* anyseq *) reg formal_count_pop;
    reg [2:0]  formal_counts = 3'd0;

    always @(posedge core_clk or posedge core_rst) begin
        if (core_rst)
            formal_counts <= 3'd0;
        else
            formal_counts <= formal_counts + {2'd0, wb_count_valid} -
                             {2'd0, formal_count_pop && formal_counts != 3'd0};
    end

    always @(posedge core_clk) begin
        formal_started <= 1'b1;
        if (formal_cycles != 2'd3)
            formal_cycles <= formal_cycles + 2'd1;
        read_queue_1 <= qcfg_rd_queue;
        read_queue_2 <= read_queue_1;
        read_queue_3 <= read_queue_2;
    end

    always @(*) begin
        if (!formal_started)
            assume (core_rst);
        assume (wb_count_ready == (!core_rst && formal_counts < 3'd3));
        if (formal_started) begin
            assert (load_line == {UNITS{finish_line}});
            assert (load_writeback == {UNITS{finish_wb}});
            assert (load_interrupt == {UNITS{finish_int}});
            assert (job_step <= STEP_LAST);
            assert (item_count <= 2'd2);
            assert (!(init && job_busy));
            assert (!(message_room && message_held));

            // The item job owns the head item until it finishes
            assert (!head_claimed || (item_count != 2'd0 && head_queue == job_queue &&
                                      head_kind == (job_kind == JOB_INDEX)));

            // No table read meets a table write
            assert (!(table_read && table_write));

            // No count is pushed into a full FIFO
            assert ({1'b0, formal_counts} + {3'd0, wb_count_valid} +
                    {3'd0, job_busy && (job_kind == JOB_WRITEBACK ||
                                        job_kind == JOB_INTERRUPT)} <= 4'd4);
            assert (!wb_count_valid || !job_busy || job_step == 2'd0);
        end

        // The configuration in the last step is that of the job's queue
        if (formal_cycles == 2'd3 && job_busy && job_step == STEP_LAST)
            assert (read_queue_3 == job_queue);
    end
`endif

    // verilator lint_off UNUSEDSIGNAL
    // Moderation is set per vector in the interrupt unit
    wire [15:0] moderation_unused = qcfg_moderation;
    // verilator lint_on UNUSEDSIGNAL

endmodule
