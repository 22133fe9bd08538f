// Reorder store and its engine

module store_engine (
    input  wire         clk,
    input  wire         rst,

    input  wire         cmd_push,
    input  wire [299:0] cmd_bits,
    output wire [4:0]   cmd_count,

    output wire         eop_valid,
    output wire [661:0] eop_bits,
    input  wire         eop_ready,

    output wire         free_valid,
    output wire [9:0]   free_entry,
    input  wire         free_take,
    output reg  [10:0]  store_used,

    input  wire         link_write,
    input  wire [9:0]   link_addr,
    input  wire [43:0]  link_data,
    input  wire         store_write,
    input  wire [9:0]   store_addr,
    input  wire [143:0] store_data,

    output reg          ecc_push,
    output reg  [71:0]  ecc_bits,
    input  wire [3:0]   ecc_count,
    output reg          far_push,
    output reg  [71:0]  far_bits,
    input  wire [3:0]   far_count,

    input  wire         settle,
    output reg  [9:0]   far_three,
    output reg  [5:0]   far_full,
    output reg          far_slow,

    input  wire         pace_want,
    input  wire         pace_take,
    output reg          pace_open
);

    // Pipeline operation kinds made here
    localparam OP_GM = 3'd1;
    localparam OP_WF = 3'd2;
    localparam OP_TL = 3'd3;
    localparam OP_TD = 3'd4;

    localparam CMD_GATHER = 3'd0;
    localparam CMD_STOREOUT = 3'd1;
    localparam CMD_FAR = 3'd2;
    localparam CMD_REFILL = 3'd3;
    localparam CMD_TEARDOWN = 3'd4;

    // Reader modes
    localparam MODE_GM = 2'd0;
    localparam MODE_TL = 2'd1;
    localparam MODE_COLLECT = 2'd2;
    localparam MODE_DISCARD = 2'd3;

    // Link row kinds
    localparam ROW_RECORD = 2'b00;
    localparam ROW_NODE = 2'b01;
    localparam ROW_RUN = 2'b10;

    localparam [11:0] NONE = 12'h800;

    // Job description flags for the line counts: a completed far line, and a
    // far line of three records that leaves in a teardown
    localparam [179:0] SETTLE_FULL = 180'd1 << 163;
    localparam [179:0] SETTLE_THREE = 180'd1 << 164;

    // ------------------------------------------------------------------
    // Store RAMs
    // ------------------------------------------------------------------
    reg  [9:0]   read_entry;
    wire [143:0] read_word;

    core_ram #(.WIDTH(144), .ADDR_BITS(10), .OUTPUT_REG(1)) data_ram (
        .clk(clk), .write_enable(store_write), .write_addr(store_addr),
        .write_data(store_data), .read_addr(read_entry), .read_data(read_word)
    );

    reg          row_write;
    reg  [9:0]   row_addr;
    reg  [43:0]  row_wdata;
    wire [43:0]  row_rdata;
    wire [43:0]  link_port_unused;

    core_ram_rw #(.WIDTH(44), .ADDR_BITS(10), .OUTPUT_REG(0)) link_ram (
        .clk(clk), .a_write(row_write), .a_addr(row_addr), .a_write_data(row_wdata),
        .a_read_data(row_rdata), .b_write(link_write), .b_addr(link_addr),
        .b_write_data(link_data), .b_read_data(link_port_unused)
    );

    reg          head_write;
    reg  [10:0]  head_queue;
    reg  [11:0]  head_wdata;
    wire [11:0]  head_rdata;

    core_ram #(.WIDTH(12), .ADDR_BITS(11), .OUTPUT_REG(0)) far_head_ram (
        .clk(clk), .write_enable(head_write), .write_addr(head_queue),
        .write_data(head_wdata), .read_addr(head_queue), .read_data(head_rdata)
    );

    // Tail entry and the node before it ({known, none, entry}). Both are
    // trusted only while the head is not NONE, and the previous node only
    // while its known bit is set.
    reg          tail_write;
    reg  [21:0]  tail_wdata;
    wire [21:0]  tail_rdata;

    core_ram #(.WIDTH(22), .ADDR_BITS(11), .OUTPUT_REG(0)) far_tail_ram (
        .clk(clk), .write_enable(tail_write), .write_addr(head_queue),
        .write_data(tail_wdata), .read_addr(head_queue), .read_data(tail_rdata)
    );

    // ------------------------------------------------------------------
    // Free list: never-used entries first, then returned ones
    // ------------------------------------------------------------------
    reg  [10:0] fresh;
    reg         free_push;
    reg  [9:0]  free_push_entry;
    wire        returned_valid;
    wire [9:0]  returned_entry;

    core_fifo_block #(.WIDTH(10), .ADDR_BITS(10)) returned_fifo (
        .clk(clk), .rst(rst), .push(free_push), .push_data(free_push_entry),
        .pop(free_take & fresh[10]), .head(returned_entry), .head_valid(returned_valid)
    );

    assign free_valid = ~fresh[10] | returned_valid;
    assign free_entry = fresh[10] ? returned_entry : fresh[9:0];

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            fresh <= 11'd0;
            store_used <= 11'd0;
        end else begin
            if (free_take && !fresh[10])
                fresh <= fresh + 11'd1;
            store_used <= store_used + {10'd0, free_take} - {10'd0, free_push};
        end
    end

    // ------------------------------------------------------------------
    // Command and operation FIFOs
    // ------------------------------------------------------------------
    wire         fifo_empty;
    wire [299:0] fifo_head;
    wire         fifo_pop;
    wire [4:0]   fifo_count;
    reg          cmd_pop;
    wire         pop_now;

    core_fifo #(.WIDTH(300), .DEPTH_LOG2(4)) command_fifo (
        .clk(clk), .rst(rst), .push(cmd_push), .push_data(cmd_bits), .pop(fifo_pop),
        .head(fifo_head), .empty(fifo_empty), .count(fifo_count)
    );

    // Stage the next command in a register, since the FIFO read is slow
    reg          cmd_staged;
    reg  [299:0] cmd_head;
    wire         cmd_empty = ~cmd_staged;
    assign fifo_pop = ~fifo_empty & (~cmd_staged | cmd_pop | pop_now);
    assign cmd_count = fifo_count + {4'd0, cmd_staged};

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            cmd_staged <= 1'b0;
            cmd_head <= 300'd0;
        end else if (fifo_pop) begin
            cmd_staged <= 1'b1;
            cmd_head <= fifo_head;
        end else if (cmd_pop || pop_now) begin
            cmd_staged <= 1'b0;
        end
    end

    reg          eop_push;
    reg  [511:0] eop_line;
    reg  [140:0] eop_head;
    reg  [8:0]   eop_far_gap;
    reg          eop_late_pois;
    reg  [4:0]   eop_settle;
    wire         eop_empty;
    wire [2:0]   eop_count;

    // Add the check result of a job's last read to its operation as the
    // operation is pushed, a cycle after the assembler, since the syndrome
    // classification and the line image together are too deep for t3
    wire [661:0] eop_push_data = {eop_far_gap, eop_line, eop_head[140:34],
                                  eop_head[33] | eop_late_pois, eop_head[32:0]};

    core_fifo #(.WIDTH(662), .DEPTH_LOG2(2), .FLOPS(1)) operation_fifo (
        .clk(clk), .rst(rst), .push(eop_push), .push_data(eop_push_data),
        .pop(eop_ready), .head(eop_bits), .empty(eop_empty), .count(eop_count)
    );

    assign eop_valid = ~eop_empty;

    // Hold the later commands of a queue whose far insert walks its list,
    // so that commands of other queues can pass the walk. The walking
    // command itself is the head of the hold until it is decided. Only
    // the low 65 bits are kept, which is all that a far insert, a refill
    // or a gather uses.
    reg          hold_push;
    wire         hold_pop;
    reg          sel_hold;
    reg  [10:0]  hold_queue;
    wire [64:0]  hold_head;
    wire         hold_empty;
    wire [4:0]   hold_count;
    reg  [299:0] cmd;

    core_fifo #(.WIDTH(65), .DEPTH_LOG2(4)) hold_fifo (
        .clk(clk), .rst(rst), .push(hold_push), .push_data(cmd[64:0]), .pop(hold_pop),
        .head(hold_head), .empty(hold_empty), .count(hold_count)
    );

    // Command fields, from the held command when the hold has its turn
    wire [299:0] cmd_next = {cmd_head[299:65], sel_hold ? hold_head : cmd_head[64:0]};
    wire [2:0]   c_kind = cmd_next[2:0];
    wire [10:0]  c_queue = cmd_next[13:3];
    wire         c_gen = cmd_next[14];
    wire [3:0]   c_k = cmd_next[18:15];
    wire [13:0]  c_line = cmd_next[32:19];
    wire [9:0]   c_head = cmd_next[42:33];
    wire [3:0]   c_mask = cmd_next[46:43];
    wire [1:0]   c_slot = cmd_next[48:47];
    wire [127:0] c_record = cmd_head[299:172];

    // Sort the staged command: one of the held queue waits behind the hold,
    // and a far insert, refill or gather of that queue joins the hold
    wire         staged_held = ~hold_empty & (cmd_head[13:3] == hold_queue);
    wire         staged_joins = (cmd_head[2:0] == CMD_FAR || cmd_head[2:0] == CMD_REFILL ||
                                 cmd_head[2:0] == CMD_GATHER) & (hold_count != 5'd16);
    wire         staged_takes = ~cmd_empty & ~cmd_pop & (~staged_held | staged_joins);

    function [2:0] ones;
        input [3:0] mask;
        ones = {2'd0, mask[0]} + {2'd0, mask[1]} + {2'd0, mask[2]} + {2'd0, mask[3]};
    endfunction

    // ------------------------------------------------------------------
    // Reader: walks a record chain, one store read per cycle
    // ------------------------------------------------------------------
    reg         job_valid;
    reg  [9:0]  job_head;
    reg  [2:0]  job_count;
    reg         job_node;
    reg         job_free_node;
    reg         job_extra;
    reg  [9:0]  job_extra_entry;
    reg  [1:0]  job_extra_slot;
    reg  [179:0] job_desc;

    // A direct job reads the entries of a cached tail line by slot, with no
    // link rows, and keeps the store entry of each slot set in job_keep
    reg         job_direct;
    reg  [39:0] job_entries;
    reg  [3:0]  job_keep;

    // Description: [1:0] mode, [12:2] queue, [13] generation, [27:14] line,
    // [31:28] k, [32] carried, [34:33] carried slot, [162:35] carried record
    function [179:0] describe;
        input [1:0]   mode;
        input [10:0]  queue;
        input         generation;
        input [13:0]  line;
        input [3:0]   k;
        input         carried;
        input [1:0]   slot;
        input [127:0] record;
        describe = {17'd0, record, slot, carried, k, line, generation, queue, mode};
    endfunction

    reg         rd_busy;
    reg  [2:0]  rd_left;
    reg         rd_node_next;
    reg         rd_extra;
    reg  [9:0]  rd_extra_entry;
    reg  [1:0]  rd_extra_slot;
    reg         rd_direct;
    reg  [3:0]  rd_mask;
    reg  [29:0] rd_entries;
    reg  [3:0]  rd_keep;

    function [3:0] lowest_slot;
        input [3:0] mask;
        lowest_slot = mask & ~(mask - 4'd1);
    endfunction

    // Slot of a one-hot pick among slots 1 to 3
    function [1:0] slot_of;
        input [3:1] hot;
        slot_of = {hot[3] | hot[2], hot[3] | hot[1]};
    endfunction

    // Return pipe tags: valid, first, last, chain (slot from link), slot, entry
    reg         t1_valid, t1_first, t1_last, t1_chain;
    reg  [1:0]  t1_slot;
    reg  [9:0]  t1_entry;
    reg         t2_valid, t2_first, t2_last, t2_chain;
    reg  [1:0]  t2_slot;
    reg  [9:0]  t2_entry;
    reg         t3_valid, t3_first, t3_last;
    reg         t1_blank, t2_blank, t3_blank;
    reg  [3:0]  t3_slot_hot;
    reg  [9:0]  t3_entry;
    reg  [127:0] t3_record;
    reg  [7:0]  t3_syndrome_low, t3_syndrome_high;

    wire         desc_empty;
    wire [179:0] desc_head;
    wire [2:0]   desc_count;
    reg          desc_push;
    wire         desc_pop;

    core_fifo #(.WIDTH(180), .DEPTH_LOG2(2)) desc_fifo (
        .clk(clk), .rst(rst), .push(desc_push), .push_data(job_desc), .pop(desc_pop),
        .head(desc_head), .empty(desc_empty), .count(desc_count)
    );

    wire reader_idle = ~job_valid & ~rd_busy & ~t1_valid & ~t2_valid & ~t3_valid & desc_empty;

    reg [2:0] jobs_open;

    // Register the room check; one job may start meanwhile
    reg reader_room;
    always @(posedge clk or posedge rst) begin
        if (rst)
            reader_room <= 1'b0;
        else
            reader_room <= ({1'b0, eop_count} + {1'b0, jobs_open} < 4'd3) & (ecc_count < 4'd3);
    end
    // A job that follows link rows starts only after the link write before
    // it, since a fast far completion writes the node row that it reads first
    reg  fsm_row_write;
    wire rd_start = job_valid & ~rd_busy & reader_room & (job_direct | ~fsm_row_write);

    // Count the jobs between their start and their last read in the assembler
    always @(posedge clk or posedge rst) begin
        if (rst)
            jobs_open <= 3'd0;
        else
            jobs_open <= jobs_open + {2'd0, rd_start} - {2'd0, t3_valid & t3_last};
    end

    // Slow-path requests for the free list and the link port
    reg         fsm_free;
    reg  [9:0]  fsm_free_entry;
    reg  [9:0]  fsm_row_addr;
    reg  [43:0] fsm_row_wdata;

    // Register the link row beside the link RAM, which has no output
    // register of its own. A chain read therefore waits a cycle for the row
    // of the read before it (rd_wait), and the row reaches both read
    // addresses through a single AND-OR with selects made from registers.
    reg  [43:0] link_row;
    always @(posedge clk)
        link_row <= row_rdata;

    reg        rd_wait;
    wire       walking = ~rd_start & rd_busy & ~rd_wait & (rd_left != 3'd0);
    wire       walk_low = walking & ~rd_node_next;
    wire       walk_high = walking & rd_node_next;
    wire [9:0] chain_next = ({10{walk_low}} & link_row[9:0]) | ({10{walk_high}} & link_row[21:12]);
    reg [9:0]  issue_other;
    reg        rd_issue_now;
    reg [9:0]  rd_issue_entry;
    reg        rd_issue_chain;
    reg        rd_issue_first;
    reg        rd_issue_last;
    reg [1:0]  rd_issue_slot;
    reg        rd_issue_free;
    reg        row_read_now;
    wire [3:0] rd_pick = lowest_slot(rd_mask);

    always @(*) begin
        rd_issue_now = 1'b0;
        issue_other = 10'd0;
        rd_issue_chain = 1'b0;
        rd_issue_first = 1'b0;
        rd_issue_last = 1'b0;
        rd_issue_slot = 2'd0;
        rd_issue_free = 1'b1;
        if (rd_start) begin
            rd_issue_now = 1'b1;
            rd_issue_first = 1'b1;
            if (job_direct) begin
                issue_other = job_entries[9:0];
                rd_issue_free = ~job_keep[0];
            end else if (job_count != 3'd0) begin
                issue_other = job_head;
                rd_issue_chain = 1'b1;
                rd_issue_last = (job_count == 3'd1) & ~job_extra;
                rd_issue_free = ~job_node | job_free_node;
            end else begin
                issue_other = job_extra_entry;
                rd_issue_slot = job_extra_slot;
                rd_issue_last = 1'b1;
                rd_issue_free = job_extra;
            end
        end else if (rd_busy) begin
            if (rd_direct) begin
                rd_issue_now = 1'b1;
                rd_issue_slot = slot_of(rd_pick[3:1]);
                issue_other = ({10{rd_pick[1]}} & rd_entries[9:0]) |
                              ({10{rd_pick[2]}} & rd_entries[19:10]) |
                              ({10{rd_pick[3]}} & rd_entries[29:20]);
                rd_issue_last = (rd_mask == rd_pick);
                rd_issue_free = ~|(rd_keep & rd_pick);
            end else if (rd_left != 3'd0) begin
                rd_issue_now = ~rd_wait;
                rd_issue_chain = ~rd_wait;
                rd_issue_last = ~rd_wait & (rd_left == 3'd1) & ~rd_extra;
            end else if (rd_extra) begin
                rd_issue_now = 1'b1;
                issue_other = rd_extra_entry;
                rd_issue_slot = rd_extra_slot;
                rd_issue_last = 1'b1;
            end
        end
    end

    always @(*) begin
        rd_issue_entry = chain_next | issue_other;
        read_entry = rd_issue_entry;
        free_push = rd_issue_now ? rd_issue_free : fsm_free;
        free_push_entry = rd_issue_now ? rd_issue_entry : fsm_free_entry;
        // Leave the link port to the slow path except for chain reads
        row_read_now = rd_issue_now & rd_issue_chain;
        row_write = row_read_now ? 1'b0 : fsm_row_write;
        row_addr = chain_next | (row_read_now ? issue_other : fsm_row_addr);
        row_wdata = fsm_row_wdata;
        desc_push = rd_start;
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            rd_busy <= 1'b0;
            rd_wait <= 1'b0;
            rd_left <= 3'd0;
            rd_node_next <= 1'b0;
            rd_extra <= 1'b0;
            rd_extra_entry <= 10'd0;
            rd_extra_slot <= 2'd0;
            rd_direct <= 1'b0;
            rd_mask <= 4'd0;
            rd_entries <= 30'd0;
            rd_keep <= 4'd0;
            t1_valid <= 1'b0; t1_first <= 1'b0; t1_last <= 1'b0; t1_chain <= 1'b0;
            t1_blank <= 1'b0; t2_blank <= 1'b0;
            t1_slot <= 2'd0; t1_entry <= 10'd0;
            t2_valid <= 1'b0; t2_first <= 1'b0; t2_last <= 1'b0; t2_chain <= 1'b0;
            t2_slot <= 2'd0; t2_entry <= 10'd0;
        end else begin
            if (rd_start) begin
                rd_busy <= ~rd_issue_last;
                rd_wait <= 1'b1;
                rd_left <= (job_count == 3'd0) ? 3'd0 : job_count - 3'd1;
                rd_node_next <= job_node;
                rd_extra <= job_extra & (job_count != 3'd0);
                rd_extra_entry <= job_extra_entry;
                rd_extra_slot <= job_extra_slot;
                rd_direct <= job_direct;
                rd_mask <= 4'b1110;
                rd_entries <= job_entries[39:10];
                rd_keep <= job_keep;
            end else if (rd_busy) begin
                // Alternate chain reads with a wait for the row register
                if (rd_direct) begin
                    rd_mask <= rd_mask & ~rd_pick;
                end else if (rd_left != 3'd0) begin
                    rd_wait <= ~rd_wait;
                    if (!rd_wait) begin
                        rd_node_next <= 1'b0;
                        rd_left <= rd_left - 3'd1;
                    end
                end else begin
                    rd_extra <= 1'b0;
                end
                if (rd_issue_last)
                    rd_busy <= 1'b0;
            end

            t1_valid <= rd_issue_now;
            t1_blank <= rd_start & (job_count == 3'd0) & ~job_extra & ~job_direct;
            t1_first <= rd_issue_first;
            t1_last <= rd_issue_last;
            t1_chain <= rd_issue_chain;
            t1_slot <= rd_issue_slot;
            t1_entry <= rd_issue_entry;

            t2_valid <= t1_valid;
            t2_blank <= t1_blank;
            t2_first <= t1_first;
            t2_last <= t1_last;
            t2_chain <= t1_chain;
            t2_slot <= t1_slot;
            t2_entry <= t1_entry;
        end
    end

    // Decode the record
    wire [63:0] dec_low, dec_high;
    wire [7:0]  syn_low, syn_high;
    wire        cor_low_unused, cor_high_unused, unc_low_unused, unc_high_unused;

    secded_decode decode_low (.word({read_word[135:128], read_word[63:0]}), .data(dec_low),
                              .syndrome(syn_low), .corrected(cor_low_unused),
                              .uncorrectable(unc_low_unused));
    secded_decode decode_high (.word({read_word[143:136], read_word[127:64]}), .data(dec_high),
                               .syndrome(syn_high), .corrected(cor_high_unused),
                               .uncorrectable(unc_high_unused));

    // Classify the registered syndromes a cycle after the correction, since
    // both in one cycle are the slowest path of the engine
    wire [63:0] class_data_low, class_data_high;
    wire        cor_low, cor_high, unc_low, unc_high;

    secded_correct classify_low (.raw(64'd0), .syndrome(t3_syndrome_low), .data(class_data_low),
                                 .corrected(cor_low), .uncorrectable(unc_low));
    secded_correct classify_high (.raw(64'd0), .syndrome(t3_syndrome_high),
                                  .data(class_data_high), .corrected(cor_high),
                                  .uncorrectable(unc_high));

    wire       t3_uncorrectable = t3_valid & ~t3_blank & (unc_low | unc_high);
    wire       t3_corrected = t3_valid & ~t3_blank & (cor_low | cor_high) & ~(unc_low | unc_high);
    wire       t3_high = ~(cor_low | unc_low);
    wire [7:0] t3_syndrome = (cor_low | unc_low) ? t3_syndrome_low : t3_syndrome_high;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            t3_valid <= 1'b0; t3_first <= 1'b0; t3_last <= 1'b0; t3_blank <= 1'b0;
            t3_slot_hot <= 4'd0; t3_entry <= 10'd0; t3_record <= 128'd0;
            t3_syndrome_low <= 8'd0; t3_syndrome_high <= 8'd0;
        end else begin
            t3_valid <= t2_valid;
            t3_first <= t2_first;
            t3_last <= t2_last;
            t3_blank <= t2_blank;
            // Take the slot of a chain record from its registered link row
            t3_slot_hot <= t2_blank ? 4'd0 : 4'b0001 << (t2_chain ? link_row[41:40] : t2_slot);
            t3_entry <= t2_entry;
            t3_record <= {dec_high, dec_low};
            t3_syndrome_low <= syn_low;
            t3_syndrome_high <= syn_high;
        end
    end

    // ------------------------------------------------------------------
    // Assembler: builds the line image of each job
    // ------------------------------------------------------------------
    reg [3:0]   stage_mask;
    reg         stage_pois;
    reg [511:0] collect_data;
    reg [3:0]   collect_mask;
    reg         collect_pois;

    // Take the description of a job off its FIFO as the first read leaves
    // t2, and keep it for the job's reads in the assembler, so that the
    // assembler works from registers. The lap bit and the slot of the
    // carried record are decoded on the way.
    wire [13:0]  head_line = desc_head[27:14];
    wire [3:0]   head_k = desc_head[31:28];
    reg  [1:0]   d_mode;
    reg  [10:0]  d_queue;
    reg          d_gen;
    reg  [13:0]  d_line;
    reg          d_lap;
    reg  [3:0]   d_carried_hot;
    reg  [127:0] d_record;
    reg          d_far_full;
    reg          d_far_three;

    assign desc_pop = t2_valid & t2_first;

    always @(posedge clk) begin
        if (desc_pop) begin
            d_mode <= desc_head[1:0];
            d_queue <= desc_head[12:2];
            d_gen <= desc_head[13];
            d_line <= head_line;
            d_lap <= head_line[head_k - 4'd2];
            d_carried_hot <= desc_head[32] ? 4'b0001 << desc_head[34:33] : 4'd0;
            d_record <= desc_head[162:35];
            d_far_full <= desc_head[163];
            d_far_three <= desc_head[164];
        end
    end

    // Slot contents at the start of a job: the carried record, or an empty
    // slot with the previous lap's phase
    reg [511:0] first_data;
    integer     s;

    always @(*) begin
        for (s = 0; s < 4; s = s + 1)
            first_data[128*s +: 128] = d_carried_hot[s] ? d_record : {d_lap, 127'd0};
    end

    // The line part of the operation register also holds the image between
    // the reads of a job. Its selects are decided in t2, one copy per slot,
    // so that each comes from a flip-flop of its own: the read's record, the
    // slot's first contents, or a slow-path operation. A job's image is
    // complete in the cycle after its last read, in which it is pushed.
    wire       t2_push = t2_valid & t2_last & ~(t2_first ? desc_head[1] : d_mode[1]);
    wire [3:0] t2_slot_hot = t2_blank ? 4'd0 : 4'b0001 << (t2_chain ? link_row[41:40] : t2_slot);
    reg        asm_push;
    reg  [3:0] take_record;
    reg  [3:0] take_first;

    always @(posedge clk or posedge rst) begin
        if (rst)
            asm_push <= 1'b0;
        else
            asm_push <= t2_push;
    end

    (* keep *)
    always @(posedge clk) begin
        take_record <= {4{t2_valid}} & t2_slot_hot;
        take_first <= {4{t2_valid & t2_first}} & ~t2_slot_hot;
    end

    // Image of a collected line, from the same registers
    reg [511:0] asm_data;
    reg [3:0]   asm_mask;
    reg         asm_pois;

    always @(*) begin
        for (s = 0; s < 4; s = s + 1) begin
            if (t3_slot_hot[s])
                asm_data[128*s +: 128] = t3_record;
            else if (t3_first)
                asm_data[128*s +: 128] = first_data[128*s +: 128];
            else
                asm_data[128*s +: 128] = eop_line[128*s +: 128];
        end
        asm_mask = t3_slot_hot | (t3_first ? d_carried_hot : stage_mask);
        asm_pois = (stage_pois & ~t3_first) | t3_uncorrectable;
    end

    // Slow path operation to push
    reg         collect_clear;
    reg         fsm_eop;
    reg [652:0] fsm_eop_bits;
    reg [8:0]   fsm_far_gap;
    reg [4:0]   fsm_settle;

    // Load the line image by slot
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            eop_line <= 512'd0;
        end else begin
            for (s = 0; s < 4; s = s + 1) begin
                if (take_record[s])
                    eop_line[128*s +: 128] <= t3_record;
                else if (take_first[s])
                    eop_line[128*s +: 128] <= first_data[128*s +: 128];
                else if (fsm_eop)
                    eop_line[128*s +: 128] <= fsm_eop_bits[141 + 128*s +: 128];
            end
        end
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            stage_mask <= 4'd0;
            stage_pois <= 1'b0;
            collect_data <= 512'd0;
            collect_mask <= 4'd0;
            collect_pois <= 1'b0;
            eop_push <= 1'b0;
            eop_head <= 141'd0;
            eop_far_gap <= 9'd0;
            eop_late_pois <= 1'b0;
            eop_settle <= 5'd0;
            ecc_push <= 1'b0;
            ecc_bits <= 72'd0;
        end else begin
            eop_push <= fsm_eop | asm_push;
            eop_late_pois <= asm_push & t3_uncorrectable;
            eop_far_gap <= asm_push ? 9'd0 : fsm_far_gap;
            if (!asm_push) begin
                eop_head <= fsm_eop_bits[140:0];
                eop_settle <= fsm_settle;
            end else if (d_mode == MODE_GM) begin
                // Mark the GM of a far line completed here, and the GM of a
                // store-out, which fills the output place that its record
                // reserved
                eop_head <= {d_far_full, d_carried_hot != 4'd0, 105'd0, stage_pois & ~t3_first,
                             asm_mask, d_line, d_gen, d_queue, OP_GM};
                eop_settle <= {4'd0, d_far_full};
            end else begin
                eop_head <= {107'd0, stage_pois & ~t3_first, asm_mask, d_line, d_gen, d_queue,
                             OP_TL};
                eop_settle <= {3'd0, d_far_three, 1'b0};
            end
            ecc_push <= t3_valid & (t3_corrected | t3_uncorrectable);
            ecc_bits <= {4'd0, 1'b1, t3_uncorrectable ? 8'h0D : 8'h0C, d_queue,
                         t3_record[111:96], t3_syndrome, 7'd0, t3_high, 6'd0, t3_entry};
            if (collect_clear) begin
                collect_data <= 512'd0;
                collect_mask <= 4'd0;
                collect_pois <= 1'b0;
            end
            if (t3_valid) begin
                stage_mask <= asm_mask;
                stage_pois <= asm_pois;
                if (t3_last && d_mode == MODE_COLLECT) begin
                    collect_data <= asm_data;
                    collect_mask <= asm_mask;
                    collect_pois <= asm_pois;
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // Dispatcher and slow path
    // ------------------------------------------------------------------
    localparam S_IDLE = 5'd0;
    localparam S_FAR_HEAD = 5'd1;
    localparam S_FAR_READ = 5'd2;
    localparam S_FAR_EVAL = 5'd3;
    localparam S_FAR_WRITE2 = 5'd4;
    localparam S_FAR_OUT = 5'd5;
    localparam S_JOIN_READ = 5'd6;
    localparam S_JOIN_EVAL = 5'd7;
    localparam S_JOIN_FREE = 5'd8;
    localparam S_REF_GATHER = 5'd9;
    localparam S_REF_HEAD = 5'd10;
    localparam S_REF_READ = 5'd11;
    localparam S_REF_EVAL = 5'd12;
    localparam S_REF_OPEN = 5'd13;
    localparam S_REF_DONE = 5'd14;
    localparam S_TD_WIN = 5'd15;
    localparam S_TD_HEAD = 5'd16;
    localparam S_TD_READ = 5'd17;
    localparam S_TD_EVAL = 5'd18;
    localparam S_TD_DONE = 5'd19;
    localparam S_WAIT_HEAD = 5'd20;
    localparam S_FAR_INSERT = 5'd21;
    localparam S_ROW_WAIT = 5'd22;
    localparam S_ROW_HOLD = 5'd23;
    localparam S_PREV_EVAL = 5'd24;
    localparam S_TAIL_EVAL = 5'd25;
    localparam S_BG_WIN = 5'd26;
    localparam S_BG_HEAD = 5'd27;
    localparam S_BG_READ = 5'd28;
    localparam S_BG_EVAL = 5'd29;
    localparam S_BG_DONE = 5'd30;
    localparam S_FAST = 5'd31;

    reg [4:0]   state;
    reg [4:0]   after_head;
    reg [4:0]   after_row;
    reg [11:0]  cur;
    reg [11:0]  prev;
    reg         walk_parked;
    reg         walk_resume;
    reg [11:0]  walk_prev;
    reg [1:0]   walk_steps;
    reg [9:0]   tail;
    reg         tail_prev_ram_known;
    reg [10:0]  tail_prev_ram;
    reg [43:0]  row;
    reg [43:0]  prev_row;
    reg [43:0]  next_row;
    reg         next_valid;
    reg [13:0]  open_line;
    reg         jumped;
    reg [104:0] window;
    reg [2:0]   win_index;
    reg [1:0]   free_step;
    reg         three_up;
    reg         three_down;
    reg         full_up;
    reg [3:0]   refill_three;
    reg [8:0]   far_gap;

    wire [10:0]  k_queue = cmd[13:3];
    wire         k_gen = cmd[14];
    wire [3:0]   k_k = cmd[18:15];
    wire [13:0]  k_line = cmd[32:19];
    wire [9:0]   k_head = cmd[42:33];
    wire [3:0]   k_mask = cmd[46:43];
    wire [1:0]   k_slot = cmd[48:47];
    wire [15:0]  k_index = cmd[64:49];
    wire [104:0] k_window = cmd[169:65];
    wire         k_far = cmd[170];
    wire         k_purge = cmd[171];

    // Decode the line fields of the staged command in every idle cycle, so
    // that the far list compares start from registers
    wire        bg_want;
    wire        td_queue_full;
    reg         own_hold;
    wire        idle_take = (state == S_IDLE) & ~cmd_pop & ~own_hold & (~job_valid | rd_start) &
                            ~bg_want;
    wire        cmd_load = idle_take & ~sel_hold & ~cmd_empty & ~staged_held &
                           ~(td_queue_full & (c_kind == CMD_TEARDOWN));
    wire        cmd_join = idle_take & ~sel_hold & ~cmd_empty & staged_held & staged_joins;
    wire        hold_load = idle_take & sel_hold & ~hold_empty;

    // Pop a far insert in the cycle that takes it, so that the decision
    // at the cached tail can take the next one. Other commands are popped a
    // cycle later, since their take is decided too late for the staging
    // register's enable.
    wire        fast_take;
    assign      pop_now = fast_take | (cmd_load & (cmd_head[2:0] == CMD_FAR));
    wire [13:0] c_lmask = 14'h3FFF >> (4'd15 - c_k);
    wire [13:0] c_rec_line = cmd_next[64:51] & c_lmask;
    reg  [13:0] lmask;
    reg  [13:0] rec_line;
    reg  [13:0] rec_next;
    reg  [13:0] rec_prev;
    reg  [3:0]  rec_bit;

    // Tail of one queue's far list, kept in registers so that a far record
    // at or beyond the tail is decided without reading the list, and the
    // tail of a second queue parked beside it. A tail row may be newer than
    // its copy in the link RAM (tail_dirty, park_dirty), and it is written
    // back before any other command reads that far list.
    reg         tail_valid;
    reg         tail_dirty;
    reg  [10:0] tail_queue;
    reg  [9:0]  tail_entry;
    reg  [43:0] tail_row;
    reg         tail_prev_known;
    reg  [11:0] tail_prev;
    reg  [43:0] tail_prev_row;
    reg         tail_known;
    reg  [39:0] tail_entries;
    reg         park_valid;
    reg         park_dirty;
    reg  [10:0] park_queue;
    reg  [9:0]  park_entry;
    reg  [43:0] park_row;
    reg         park_prev_known;
    reg  [11:0] park_prev;
    reg  [43:0] park_prev_row;
    reg         park_known;
    reg  [39:0] park_entries;
    reg         park_hit;
    reg         tail_hit;
    reg         tail_same;
    reg         tail_taken;
    reg         tail_fills;
    reg  [13:0] rec_dist;
    reg  [13:0] tail_dist;
    wire [13:0] tail_line = (tail_row[43:42] == ROW_RUN) ? tail_row[25:12] : tail_row[39:26];
    wire [3:0]  c_rec_bit = 4'b0001 << cmd_next[48:47];
    wire [13:0] park_line = (park_row[43:42] == ROW_RUN) ? park_row[25:12] : park_row[39:26];

    // Swap the parked tail in when the record belongs to its queue
    wire        park_swap = (state == S_FAST) & ~tail_hit & park_hit & ~(tail_dirty & ~tail_valid);

    // Outcome of a far record against the cached tail
    wire tail_beyond = (rec_dist > tail_dist);
    wire tail_join = ~tail_prev[11] & (tail_prev_row[43:42] == ROW_RUN) &
                     (tail_prev_row[25:12] == rec_prev);
    wire fast_add = tail_same & ~tail_taken & ~tail_fills;
    wire fast_complete = tail_same & ~tail_taken & tail_fills & tail_prev_known;
    wire fast_beyond = ~fast_add & ~fast_complete & tail_beyond;
    wire job_free = ~job_valid | rd_start;

    // A link write of a fast decision may follow one that lands in this
    // cycle, since only a chain read of the reader displaces it. While a
    // write waits, no job that reads link rows can start, so the chain read
    // is known from the reader's registers.
    wire chain_walk = rd_busy & ~rd_wait & (rd_left != 3'd0);
    wire fast_room = (~fsm_row_write | ~chain_walk) & (far_count < 4'd6);

    // Take the next far record of the same queue in the cycle of a fast
    // decision that leaves no link row for the reader to follow, so that
    // far records at the cached tail are decided one a cycle. The take
    // enables the staging register, so it is made from registers alone and
    // leaves a completion that meets a waiting job to the idle state.
    wire staged_chain = cmd_staged & ~cmd_pop & ~sel_hold & hold_empty & ~own_hold & ~bg_want &
                        (cmd_head[2:0] == CMD_FAR) & (cmd_head[13:3] == k_queue);
    wire fast_stays = fast_add | (fast_complete & tail_known & ~job_valid) | fast_beyond;
    assign fast_take = (state == S_FAST) & tail_hit & fast_room & fast_stays & staged_chain;

    // Forward the decision to the compares of the record taken with it. Every
    // fast outcome leaves the tail at the record's line: a node with the
    // record's slot, or a run that ends there after a completion.
    wire [3:0] forward_mask = fast_add ? (tail_row[25:22] | rec_bit) : rec_bit;

    always @(posedge clk) begin
        if (fast_take) begin
            lmask <= c_lmask;
            rec_line <= c_rec_line;
            rec_next <= (c_rec_line + 14'd1) & c_lmask;
            rec_prev <= (c_rec_line - 14'd1) & c_lmask;
            rec_bit <= c_rec_bit;
            rec_dist <= (c_rec_line - c_line) & c_lmask;
            tail_dist <= (rec_line - c_line) & c_lmask;
            tail_hit <= 1'b1;
            park_hit <= 1'b0;
            tail_same <= ~fast_complete & (rec_line == c_rec_line);
            tail_taken <= |(forward_mask & c_rec_bit);
            tail_fills <= ((forward_mask | c_rec_bit) == 4'b1111);
        end else if (state == S_IDLE) begin
            lmask <= c_lmask;
            rec_line <= c_rec_line;
            rec_next <= (c_rec_line + 14'd1) & c_lmask;
            rec_prev <= (c_rec_line - 14'd1) & c_lmask;
            rec_bit <= c_rec_bit;
            rec_dist <= (c_rec_line - c_line) & c_lmask;
            tail_dist <= (tail_line - c_line) & c_lmask;
            tail_hit <= tail_valid & (tail_queue == c_queue);
            park_hit <= park_valid & (park_queue == c_queue);
            tail_same <= (tail_row[43:42] == ROW_NODE) & (tail_row[39:26] == c_rec_line);
            tail_taken <= |(tail_row[25:22] & c_rec_bit);
            tail_fills <= ((tail_row[25:22] | c_rec_bit) == 4'b1111);
        end else if (state == S_PREV_EVAL) begin
            tail_hit <= 1'b1;
            tail_same <= 1'b1;
            tail_taken <= 1'b0;
            tail_fills <= 1'b1;
        end else if (park_swap) begin
            tail_hit <= 1'b1;
            park_hit <= 1'b0;
            tail_dist <= (park_line - k_line) & lmask;
            tail_same <= (park_row[43:42] == ROW_NODE) & (park_row[39:26] == rec_line);
            tail_taken <= |(park_row[25:22] & rec_bit);
            tail_fills <= ((park_row[25:22] | rec_bit) == 4'b1111);
        end
    end

    // Register the link row for the slow path, since the RAM output is slow
    reg [43:0] row_q;
    always @(posedge clk)
        row_q <= row_rdata;

    // Distances from the open line of the command, registered beside the
    // row. The command and the open line do not change while a row is read,
    // so each distance matches the row register it sits next to.
    wire [13:0] row_line = row_q[39:26];
    wire [13:0] row_last = row_q[25:12];
    wire [1:0]  row_kind = row_q[43:42];
    reg  [13:0] d_rec;
    reg  [13:0] d_row;
    reg  [13:0] d_row_last;
    reg  [13:0] d_row_rec;
    reg  [13:0] d_last_rec;
    reg         row_same;
    reg         row_slot_taken;
    reg         row_fills;
    reg         row_three;
    always @(posedge clk) begin
        row_same <= (row_rdata[39:26] == rec_line);
        row_slot_taken <= |(row_rdata[25:22] & rec_bit);
        row_fills <= ((row_rdata[25:22] | rec_bit) == 4'b1111);
        row_three <= (ones(row_rdata[25:22] | rec_bit) == 3'd3);
        d_rec <= (rec_line - k_line) & lmask;
        d_row <= (row_rdata[39:26] - open_line) & lmask;
        d_row_last <= (row_rdata[25:12] - open_line) & lmask;
        d_row_rec <= (row_rdata[39:26] - k_line) & lmask;
        d_last_rec <= (row_rdata[25:12] - k_line) & lmask;
    end

    function [3:0] rec_bit_of;
        input [1:0] slot;
        rec_bit_of = 4'b0001 << slot;
    endfunction

    function [43:0] node_row;
        input [1:0]  slot;
        input [13:0] line;
        input [3:0]  mask;
        input [9:0]  rec;
        input [11:0] next;
        node_row = {ROW_NODE, slot, line, mask, rec, next};
    endfunction

    function [43:0] run_row;
        input [13:0] first;
        input [13:0] last;
        input [11:0] next;
        run_row = {ROW_RUN, 2'b00, first, last, next};
    endfunction

    function [43:0] set_next;
        /* verilator lint_off UNUSEDSIGNAL */
        input [43:0] r;
        /* verilator lint_on UNUSEDSIGNAL */
        input [11:0] next;
        set_next = {r[43:12], next};
    endfunction

    // Tail word after a run join: the run is the new tail, whose previous
    // node is not known, or the run is now the node before the tail
    function [21:0] tail_moved;
        input       run_is_tail;
        input [9:0] run;
        input [9:0] old_tail;
        tail_moved = run_is_tail ? {1'b0, 11'h400, run} : {1'b1, 1'b0, run, old_tail};
    endfunction

    // Distance of the far list head, held at 511 when it is further
    function [8:0] gap_of;
        input [13:0] distance;
        gap_of = (distance[13:9] != 5'd0) ? 9'h1FF : distance[8:0];
    endfunction

    // Written bits of a run inside the window
    function [6:0] run_bits;
        input [13:0] first;
        input [13:0] last;
        integer b;
        begin
            run_bits = 7'd0;
            for (b = 1; b <= 7; b = b + 1)
                if (b >= first && b <= last)
                    run_bits[b-1] = 1'b1;
        end
    endfunction

    // Far record outcome event
    function [71:0] far_event;
        input        accepted;
        input [10:0] queue;
        input [15:0] index;
        far_event = accepted ? {4'b0001, 1'b0, 8'h00, queue, index, 32'd0}
                             : {4'b1000, 1'b1, 8'h02, queue, index, 32'd0};
    endfunction


    wire [6:0] window_run = run_bits(d_row, d_row_last);

    // Window line of a teardown or purge, picked without a multiplier
    function [14:0] window_line;
        input [104:0] lines;
        input [2:0]   index;
        case (index)
            3'd1: window_line = lines[14:0];
            3'd2: window_line = lines[29:15];
            3'd3: window_line = lines[44:30];
            3'd4: window_line = lines[59:45];
            3'd5: window_line = lines[74:60];
            3'd6: window_line = lines[89:75];
            3'd7: window_line = lines[104:90];
            default: window_line = 15'd0;
        endcase
    endfunction

    wire [14:0] td_line = window_line(k_window, win_index);

    assign hold_pop = (state == S_IDLE) & own_hold;

    wire flush_wait = (tail_dirty & ~tail_valid) | (park_dirty & ~park_valid);
    wire fsm_ready = reader_idle & ~eop_push & (eop_count < 3'd3) & (far_count < 4'd6) &
                     ~flush_wait;

    // ------------------------------------------------------------------
    // Flush pacing and the teardown job
    // ------------------------------------------------------------------
    // Let one paced line start in every 150 cycles: a register flush or the
    // open line of a teardown from the pipeline, or a stored line of the
    // teardown job. The requests of the pipeline come from the far side of
    // the coalescer, so they are registered, and the turn (pace_open) is
    // made from registers alone two cycles after a request. The job starts
    // only in a free cycle in which the pipeline neither asked nor got the
    // turn, so only pace_take_q can close the turn of a registered request.
    // The turn stays open in the cycle after a take, in which the pipeline
    // cannot issue.
    localparam [7:0] PACE_CYCLES = 8'd150;

    reg  [7:0] pace_left;
    reg        pace_due;
    reg        pace_free;
    reg        pace_want_q;
    reg        pace_take_q;
    wire       bg_start;
    wire       pace_start = pace_take_q | bg_start;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            pace_left <= 8'd0;
            pace_due <= 1'b1;
            pace_free <= 1'b0;
            pace_open <= 1'b0;
            pace_want_q <= 1'b0;
            pace_take_q <= 1'b0;
        end else begin
            pace_want_q <= pace_want;
            pace_take_q <= pace_take;
            if (pace_start)
                pace_left <= PACE_CYCLES - 8'd1;
            else if (pace_left != 8'd0)
                pace_left <= pace_left - 8'd1;
            pace_due <= ~pace_start & (pace_left <= 8'd2);
            pace_free <= ~pace_start & pace_due;
            pace_open <= ~pace_take_q & pace_due & pace_want_q;
        end
    end

    // Queue teardown commands for the job, which sends one stored line per
    // pacing step and serves other commands in between
    wire         td_queue_empty;
    wire [135:0] td_queue_head;
    wire [2:0]   td_queue_count;
    wire         td_queue_pop;
    assign       td_queue_full = (td_queue_count == 3'd4);
    wire         td_queue_push = cmd_load & (c_kind == CMD_TEARDOWN);

    core_fifo #(.WIDTH(136), .DEPTH_LOG2(2)) teardown_fifo (
        .clk(clk), .rst(rst), .push(td_queue_push),
        .push_data({cmd_head[170], cmd_head[169:65], cmd_head[32:19], cmd_head[18:15],
                    cmd_head[14], cmd_head[13:3]}),
        .pop(td_queue_pop), .head(td_queue_head), .empty(td_queue_empty), .count(td_queue_count)
    );

    reg          bg_active;
    reg  [10:0]  bg_queue;
    reg          bg_gen;
    reg  [3:0]   bg_k;
    reg  [13:0]  bg_line;
    reg  [104:0] bg_window;
    reg          bg_far;
    reg  [13:0]  bg_lmask;
    reg  [2:0]   bg_index;
    reg          bg_walk;
    reg  [11:0]  bg_cur;

    wire [14:0] bg_window_line = window_line(bg_window, bg_index);

    // Step the job from the idle state once the reader is idle. A step that
    // can send a line waits for the pacing and starts it; the last step
    // only returns the far head and sends TD. Commands are not taken while
    // the job wants a step, so that the reader drains for it.
    wire bg_last = bg_walk & bg_cur[11];
    assign td_queue_pop = ~bg_active & ~td_queue_empty;
    assign bg_want = bg_active & (bg_last | (pace_free & ~pace_open & ~pace_want_q));
    wire   bg_go = (state == S_IDLE) & bg_want & ~cmd_pop & reader_idle;
    assign bg_start = bg_go & ~bg_last;

    // Mark every cycle of engine work other than a far record decided at the
    // cached or parked tail: the slow path, walks, refills, teardowns,
    // purges and the gathers and store-outs handed to the reader
    always @(posedge clk or posedge rst) begin
        if (rst)
            far_slow <= 1'b0;
        else
            far_slow <= (state != S_IDLE && state != S_FAST) || (job_valid && !job_node);
    end

    integer b;
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            state <= S_IDLE;
            after_head <= S_IDLE;
            after_row <= S_IDLE;
            collect_clear <= 1'b0;
            cmd <= 300'd0;
            cmd_pop <= 1'b0;
            job_valid <= 1'b0;
            job_head <= 10'd0;
            job_count <= 3'd0;
            job_node <= 1'b0;
            job_free_node <= 1'b0;
            job_extra <= 1'b0;
            job_extra_entry <= 10'd0;
            job_extra_slot <= 2'd0;
            job_direct <= 1'b0;
            job_entries <= 40'd0;
            job_keep <= 4'd0;
            fsm_free <= 1'b0;
            fsm_free_entry <= 10'd0;
            fsm_row_write <= 1'b0;
            fsm_row_addr <= 10'd0;
            fsm_row_wdata <= 44'd0;
            fsm_eop <= 1'b0;
            fsm_eop_bits <= 653'd0;
            fsm_far_gap <= 9'd0;
            fsm_settle <= 5'd0;
            three_up <= 1'b0;
            three_down <= 1'b0;
            full_up <= 1'b0;
            refill_three <= 4'd0;
            far_gap <= 9'd0;
            head_write <= 1'b0;
            head_queue <= 11'd0;
            head_wdata <= 12'd0;
            tail_write <= 1'b0;
            tail_wdata <= 22'd0;
            tail <= 10'd0;
            tail_prev_ram_known <= 1'b0;
            tail_prev_ram <= 11'd0;
            far_push <= 1'b0;
            far_bits <= 72'd0;
            cur <= NONE;
            prev <= NONE;
            walk_parked <= 1'b0;
            walk_resume <= 1'b0;
            walk_prev <= NONE;
            walk_steps <= 2'd0;
            hold_push <= 1'b0;
            hold_queue <= 11'd0;
            own_hold <= 1'b0;
            sel_hold <= 1'b0;
            row <= 44'd0;
            prev_row <= 44'd0;
            next_row <= 44'd0;
            next_valid <= 1'b0;
            open_line <= 14'd0;
            jumped <= 1'b0;
            window <= 105'd0;
            win_index <= 3'd0;
            free_step <= 2'd0;
            bg_active <= 1'b0;
            bg_queue <= 11'd0;
            bg_gen <= 1'b0;
            bg_k <= 4'd0;
            bg_line <= 14'd0;
            bg_window <= 105'd0;
            bg_far <= 1'b0;
            bg_lmask <= 14'd0;
            bg_index <= 3'd0;
            bg_walk <= 1'b0;
            bg_cur <= NONE;
            tail_valid <= 1'b0;
            tail_dirty <= 1'b0;
            tail_queue <= 11'd0;
            tail_entry <= 10'd0;
            tail_row <= 44'd0;
            tail_prev_known <= 1'b0;
            tail_prev <= NONE;
            tail_prev_row <= 44'd0;
            tail_known <= 1'b0;
            tail_entries <= 40'd0;
            park_known <= 1'b0;
            park_entries <= 40'd0;
            park_valid <= 1'b0;
            park_dirty <= 1'b0;
            park_queue <= 11'd0;
            park_entry <= 10'd0;
            park_row <= 44'd0;
            park_prev_known <= 1'b0;
            park_prev <= NONE;
            park_prev_row <= 44'd0;
        end else begin
            cmd_pop <= 1'b0;

            // Keep a free or link write that the reader displaced
            fsm_free <= fsm_free & rd_issue_now;
            fsm_row_write <= fsm_row_write & row_read_now;
            fsm_eop <= 1'b0;
            fsm_settle <= 5'd0;
            three_up <= 1'b0;
            three_down <= 1'b0;
            full_up <= 1'b0;
            head_write <= 1'b0;
            tail_write <= 1'b0;
            far_push <= 1'b0;
            collect_clear <= 1'b0;
            hold_push <= 1'b0;
            if (rd_start)
                job_valid <= 1'b0;
            if (!job_valid || rd_start)
                job_direct <= 1'b0;

            // Give the hold its turn once no staged command can be taken
            sel_hold <= ~hold_empty & ~staged_takes;

            // Let the held command go once it is done, unless it is a walk
            // that gave way
            if (state == S_IDLE)
                own_hold <= 1'b0;

            // Build the WF or TD operation in every cycle, so that its 652
            // flip-flops need no enable; fsm_eop marks the cycle that sends it
            fsm_eop_bits <= (state == S_BG_DONE) ?
                            {512'd0, 107'd0, 1'b0, 4'd0, bg_line, bg_gen, bg_queue, OP_TD} :
                            {collect_data, ~cur[11], jumped, window, collect_pois,
                             collect_mask, open_line, k_gen, k_queue, OP_WF};
            fsm_far_gap <= far_gap;

            // Copy the staged command in every idle cycle, so that the wide
            // command register is enabled by the state alone
            if (state == S_IDLE)
                cmd <= cmd_next;
            else if (fast_take)
                cmd[64:0] <= cmd_next[64:0];

            // Take the next teardown for the job
            if (td_queue_pop) begin
                bg_active <= 1'b1;
                bg_queue <= td_queue_head[10:0];
                bg_gen <= td_queue_head[11];
                bg_k <= td_queue_head[15:12];
                bg_line <= td_queue_head[29:16];
                bg_window <= td_queue_head[134:30];
                bg_far <= td_queue_head[135];
                bg_lmask <= 14'h3FFF >> (4'd15 - td_queue_head[15:12]);
                bg_index <= 3'd1;
                bg_walk <= 1'b0;
                bg_cur <= NONE;
            end

            // Write back a cached tail row once its entry is dropped, except
            // in a cycle in which a fast decision may use the link port
            if (reader_idle && !(state == S_FAST && tail_hit)) begin
                if (tail_dirty && !tail_valid) begin
                    fsm_row_write <= 1'b1;
                    fsm_row_addr <= tail_entry;
                    fsm_row_wdata <= tail_row;
                    tail_dirty <= 1'b0;
                end else if (park_dirty && !park_valid) begin
                    fsm_row_write <= 1'b1;
                    fsm_row_addr <= park_entry;
                    fsm_row_wdata <= park_row;
                    park_dirty <= 1'b0;
                end
            end

            case (state)
                S_IDLE: begin
                    if (bg_go) begin
                        head_queue <= bg_queue;
                        tail_valid <= 1'b0;
                        park_valid <= 1'b0;
                        state <= bg_walk ? S_BG_READ : S_BG_WIN;
                    end else if (cmd_join) begin
                        // Put a later command of the walking queue behind it
                        cmd_pop <= 1'b1;
                        hold_push <= 1'b1;
                    end else if (cmd_load || hold_load) begin
                        cmd_pop <= cmd_load & (c_kind != CMD_FAR);
                        own_hold <= hold_load;
                        walk_resume <= hold_load & walk_parked;
                        if (hold_load)
                            walk_parked <= 1'b0;
                        head_queue <= c_queue;
                        if (c_kind == CMD_GATHER || c_kind == CMD_STOREOUT) begin
                            // Hand a gather or store-out to the reader at once
                            job_valid <= 1'b1;
                            job_head <= c_head;
                            job_count <= ones(c_mask);
                            job_node <= 1'b0;
                            job_free_node <= 1'b1;
                            job_extra <= 1'b0;
                        end else if (c_kind == CMD_FAR) begin
                            state <= S_FAST;
                        end else begin
                            // Every other command may change a far list
                            tail_valid <= 1'b0;
                            park_valid <= 1'b0;
                            if (c_kind == CMD_REFILL) begin
                                state <= S_REF_GATHER;
                            end else if (c_kind != CMD_TEARDOWN) begin
                                state <= S_TD_WIN;
                                win_index <= 3'd1;
                            end
                        end
                    end
                end

                // Decide a far record at or beyond the cached tail with one
                // link write, else drop the cache and take the slow path
                S_FAST: begin
                    if (!tail_hit && tail_dirty && !tail_valid) begin
                        // Wait for the write-back of the dropped tail
                    end else if (park_swap) begin
                        // Swap in the parked tail and decide again
                        tail_valid <= park_valid;
                        tail_dirty <= park_dirty;
                        tail_queue <= park_queue;
                        tail_entry <= park_entry;
                        tail_row <= park_row;
                        tail_prev_known <= park_prev_known;
                        tail_prev <= park_prev;
                        tail_prev_row <= park_prev_row;
                        tail_known <= park_known;
                        tail_entries <= park_entries;
                        park_known <= tail_known;
                        park_entries <= tail_entries;
                        park_valid <= tail_valid;
                        park_dirty <= tail_dirty;
                        park_queue <= tail_queue;
                        park_entry <= tail_entry;
                        park_row <= tail_row;
                        park_prev_known <= tail_prev_known;
                        park_prev <= tail_prev;
                        park_prev_row <= tail_prev_row;
                    end else if (!tail_hit) begin
                        if (tail_valid && park_dirty) begin
                            // Drop the parked tail first, which is written back
                            park_valid <= 1'b0;
                        end else begin
                            // Park the tail and take the slow path
                            if (tail_valid) begin
                                park_valid <= 1'b1;
                                park_dirty <= tail_dirty;
                                park_queue <= tail_queue;
                                park_entry <= tail_entry;
                                park_row <= tail_row;
                                park_prev_known <= tail_prev_known;
                                park_prev <= tail_prev;
                                park_prev_row <= tail_prev_row;
                                park_known <= tail_known;
                                park_entries <= tail_entries;
                            end
                            tail_valid <= 1'b0;
                            tail_dirty <= 1'b0;
                            state <= fsm_ready ? S_FAR_HEAD : S_WAIT_HEAD;
                            after_head <= S_FAR_HEAD;
                        end
                    end else if (fast_room && !(fast_complete && !job_free)) begin
                        state <= fast_take ? S_FAST : S_IDLE;
                        if (fast_add) begin
                            // Add the record to the tail node
                            fsm_row_write <= 1'b1;
                            fsm_row_addr <= k_head;
                            fsm_row_wdata <= {ROW_RECORD, k_slot, 30'd0, tail_row[21:12]};
                            tail_row <= {tail_row[43:26], tail_row[25:22] | rec_bit, k_head,
                                         tail_row[11:0]};
                            for (b = 0; b < 4; b = b + 1)
                                if (k_slot == b[1:0])
                                    tail_entries[10*b +: 10] <= k_head;
                            tail_dirty <= 1'b1;
                            three_up <= (ones(tail_row[25:22] | rec_bit) == 3'd3);
                            far_push <= 1'b1;
                            far_bits <= far_event(1'b1, k_queue, k_index);
                        end else if (fast_complete) begin
                            // Complete the tail line and join the run before
                            // it or turn the node into a run. The reader takes
                            // the line's entries from the cached tail, or
                            // follows the node row, which is written first if
                            // the link RAM holds an older one.
                            if (tail_known) begin
                                job_direct <= 1'b1;
                                job_count <= 3'd0;
                                job_extra <= 1'b0;
                                job_keep <= tail_join ? 4'd0 : rec_bit_of(tail_row[41:40]);
                                for (b = 0; b < 4; b = b + 1)
                                    job_entries[10*b +: 10] <= (k_slot == b[1:0]) ? k_head :
                                                               tail_entries[10*b +: 10];
                            end else begin
                                fsm_row_write <= tail_dirty;
                                fsm_row_addr <= tail_entry;
                                fsm_row_wdata <= tail_row;
                                job_count <= ones(tail_row[25:22]);
                                job_extra <= 1'b1;
                            end
                            tail_known <= 1'b0;
                            job_valid <= 1'b1;
                            job_head <= tail_entry;
                            job_node <= 1'b1;
                            job_free_node <= tail_join;
                            job_extra_entry <= k_head;
                            job_extra_slot <= k_slot;
                            three_down <= 1'b1;
                            full_up <= 1'b1;
                            far_push <= 1'b1;
                            far_bits <= far_event(1'b1, k_queue, k_index);
                            tail_dirty <= 1'b1;
                            if (tail_join) begin
                                tail_write <= 1'b1;
                                tail_wdata <= {1'b0, 11'h400, tail_prev[9:0]};
                                tail_entry <= tail_prev[9:0];
                                tail_row <= {tail_prev_row[43:26], rec_line, tail_row[11:0]};
                                tail_prev_known <= 1'b0;
                            end else begin
                                tail_row <= run_row(rec_line, rec_line, tail_row[11:0]);
                            end
                        end else if (tail_beyond) begin
                            // Append a node behind the tail
                            tail_known <= 1'b1;
                            for (b = 0; b < 4; b = b + 1)
                                if (k_slot == b[1:0])
                                    tail_entries[10*b +: 10] <= k_head;
                            fsm_row_write <= 1'b1;
                            fsm_row_addr <= tail_entry;
                            fsm_row_wdata <= set_next(tail_row, {2'b00, k_head});
                            tail_write <= 1'b1;
                            tail_wdata <= {1'b1, 1'b0, tail_entry, k_head};
                            tail_prev <= {2'b00, tail_entry};
                            tail_prev_row <= set_next(tail_row, {2'b00, k_head});
                            tail_prev_known <= 1'b1;
                            tail_entry <= k_head;
                            tail_row <= node_row(k_slot, rec_line, rec_bit, 10'd0, NONE);
                            tail_dirty <= 1'b1;
                            far_push <= 1'b1;
                            far_bits <= far_event(1'b1, k_queue, k_index);
                        end else begin
                            tail_valid <= 1'b0;
                            state <= fsm_ready ? S_FAR_HEAD : S_WAIT_HEAD;
                            after_head <= S_FAR_HEAD;
                        end
                    end
                end

                // Read the queue's far head once the reader is idle
                S_WAIT_HEAD: begin
                    if (fsm_ready)
                        state <= after_head;
                end

                // Wait for a link row read and its register
                S_ROW_WAIT: state <= S_ROW_HOLD;
                S_ROW_HOLD: state <= after_row;

                // Try the tail before walking, since records mostly land at
                // or beyond the last far line and a walk costs 4 cycles a node.
                // The tables are read again in every cycle of a wait here,
                // and the tail row only once no write-back is pending.
                S_FAR_HEAD: begin
                    prev <= NONE;
                    cur <= walk_resume ? walk_prev : head_rdata;
                    tail <= tail_rdata[9:0];
                    tail_prev_ram <= tail_rdata[20:10];
                    tail_prev_ram_known <= tail_rdata[21];
                    if (walk_resume) begin
                        // Go on with a walk that gave way, whose place
                        // before the tail is known
                        state <= S_FAR_READ;
                        walk_steps <= 2'd2;
                    end else if (head_rdata[11]) begin
                        state <= S_FAR_READ;
                    end else if (fsm_ready) begin
                        fsm_row_addr <= tail_rdata[9:0];
                        state <= S_ROW_WAIT;
                        after_row <= S_TAIL_EVAL;
                    end
                end

                // Append beyond the tail or add to the tail node, else walk
                S_TAIL_EVAL: begin
                    if (row_kind == ROW_RUN ? d_rec > d_last_rec : d_rec > d_row_rec) begin
                        fsm_row_write <= 1'b1;
                        fsm_row_addr <= k_head;
                        fsm_row_wdata <= node_row(k_slot, rec_line, rec_bit, 10'd0, NONE);
                        far_push <= 1'b1;
                        far_bits <= far_event(1'b1, k_queue, k_index);
                        tail_write <= 1'b1;
                        tail_wdata <= {1'b1, 1'b0, tail, k_head};
                        row <= set_next(row_q, {2'b00, k_head});
                        cur <= {2'b00, tail};
                        state <= S_FAR_WRITE2;
                        tail_valid <= 1'b1;
                        tail_queue <= k_queue;
                        tail_entry <= k_head;
                        tail_known <= 1'b1;
                        for (b = 0; b < 4; b = b + 1)
                            if (k_slot == b[1:0])
                                tail_entries[10*b +: 10] <= k_head;
                        tail_row <= node_row(k_slot, rec_line, rec_bit, 10'd0, NONE);
                        tail_prev <= {2'b00, tail};
                        tail_prev_row <= set_next(row_q, {2'b00, k_head});
                        tail_prev_known <= 1'b1;
                    end else if (row_kind == ROW_NODE && row_same && !row_slot_taken &&
                                 !row_fills) begin
                        fsm_row_write <= 1'b1;
                        fsm_row_addr <= k_head;
                        fsm_row_wdata <= {ROW_RECORD, k_slot, 30'd0, row_q[21:12]};
                        row <= {row_q[43:26], row_q[25:22] | rec_bit, k_head, row_q[11:0]};
                        three_up <= row_three;
                        far_push <= 1'b1;
                        far_bits <= far_event(1'b1, k_queue, k_index);
                        cur <= {2'b00, tail};
                        state <= S_FAR_WRITE2;
                        tail_valid <= 1'b1;
                        tail_queue <= k_queue;
                        tail_entry <= tail;
                        tail_row <= {row_q[43:26], row_q[25:22] | rec_bit, k_head, row_q[11:0]};
                        tail_prev_known <= 1'b0;
                        // Trust the cached entries only if the node held its
                        // own record alone
                        tail_known <= (row_q[25:22] == rec_bit_of(row_q[41:40]));
                        for (b = 0; b < 4; b = b + 1)
                            tail_entries[10*b +: 10] <= (k_slot == b[1:0]) ? k_head : tail;
                    end else if (row_kind == ROW_NODE && row_same && !row_slot_taken &&
                                 tail_prev_ram_known) begin
                        // Load the tail node into the cached set, read the
                        // element before it unless the tail is the head, and
                        // complete the line on the cached path
                        tail_valid <= 1'b1;
                        tail_queue <= k_queue;
                        tail_entry <= tail;
                        tail_row <= row_q;
                        tail_known <= 1'b0;
                        tail_prev <= {tail_prev_ram[10], 1'b0, tail_prev_ram[9:0]};
                        fsm_row_addr <= tail_prev_ram[9:0];
                        state <= tail_prev_ram[10] ? S_PREV_EVAL : S_ROW_WAIT;
                        after_row <= S_PREV_EVAL;
                    end else begin
                        // Walk from the head of the hold, so that the walk
                        // can give way to other queues
                        state <= S_FAR_READ;
                        walk_steps <= 2'd2;
                        if (!own_hold && hold_empty) begin
                            hold_push <= 1'b1;
                            hold_queue <= k_queue;
                            own_hold <= 1'b1;
                        end
                    end
                end

                // Take the element before the tail and decide at the cached tail
                S_PREV_EVAL: begin
                    tail_prev_row <= row_q;
                    tail_prev_known <= 1'b1;
                    state <= S_FAST;
                end

                // Give way to a command that can be taken once the walk has
                // passed two nodes since it started, and go on from the last
                // node passed when the hold has its turn again
                S_FAR_READ: begin
                    if (cur[11]) begin
                        state <= S_FAR_INSERT;
                    end else if (own_hold && walk_steps == 2'd0 && staged_takes) begin
                        walk_prev <= prev;
                        walk_parked <= 1'b1;
                        own_hold <= 1'b0;
                        state <= S_IDLE;
                    end else if (fsm_ready) begin
                        fsm_row_addr <= cur[9:0];
                                                state <= S_ROW_WAIT;
                        after_row <= S_FAR_EVAL;
                    end
                end

                // Compare the record with one node of the far list
                S_FAR_EVAL: begin
                    row <= row_q;
                    if (row_kind == ROW_RUN) begin
                        if (d_rec >= d_row_rec && d_rec <= d_last_rec) begin
                            fsm_free <= 1'b1;
                            fsm_free_entry <= k_head;
                            far_push <= 1'b1;
                            far_bits <= far_event(1'b0, k_queue, k_index);
                            state <= S_IDLE;
                        end else if (d_rec < d_row_rec) begin
                            state <= S_FAR_INSERT;
                        end else begin
                            prev <= cur;
                            prev_row <= row_q;
                            cur <= row_q[11:0];
                            walk_steps <= walk_steps - {1'b0, walk_steps != 2'd0};
                            state <= S_FAR_READ;
                        end
                    end else if (row_same) begin
                        if (row_slot_taken) begin
                            fsm_free <= 1'b1;
                            fsm_free_entry <= k_head;
                            far_push <= 1'b1;
                            far_bits <= far_event(1'b0, k_queue, k_index);
                            state <= S_IDLE;
                        end else if (!row_fills) begin
                            fsm_row_write <= 1'b1;
                            fsm_row_addr <= k_head;
                            fsm_row_wdata <= {ROW_RECORD, k_slot, 30'd0, row_q[21:12]};
                            row <= {row_q[43:26], row_q[25:22] | rec_bit, k_head,
                                    row_q[11:0]};
                            three_up <= row_three;
                            far_push <= 1'b1;
                            far_bits <= far_event(1'b1, k_queue, k_index);
                            state <= S_FAR_WRITE2;
                        end else begin
                            // The line is complete: send it and turn the node into a run
                            job_valid <= 1'b1;
                            job_head <= cur[9:0];
                            job_count <= ones(row_q[25:22]);
                            job_node <= 1'b1;
                            job_free_node <= 1'b0;
                            job_extra <= 1'b1;
                            job_extra_entry <= k_head;
                            job_extra_slot <= k_slot;
                            three_down <= 1'b1;
                            full_up <= 1'b1;
                            far_push <= 1'b1;
                            far_bits <= far_event(1'b1, k_queue, k_index);
                            state <= S_FAR_OUT;
                        end
                    end else if (d_rec < d_row_rec) begin
                        state <= S_FAR_INSERT;
                    end else begin
                        prev <= cur;
                        prev_row <= row_q;
                        cur <= row_q[11:0];
                        walk_steps <= walk_steps - {1'b0, walk_steps != 2'd0};
                        state <= S_FAR_READ;
                    end
                end

                // Write back the node that gained the record
                S_FAR_WRITE2: begin
                    fsm_row_write <= 1'b1;
                    fsm_row_addr <= cur[9:0];
                    fsm_row_wdata <= row;
                    state <= S_IDLE;
                end

                // Link the record in as a new node before cur
                S_FAR_INSERT: begin
                    if (fsm_ready) begin
                        fsm_row_write <= 1'b1;
                        fsm_row_addr <= k_head;
                        fsm_row_wdata <= node_row(k_slot, rec_line, rec_bit, 10'd0, cur);
                        far_push <= 1'b1;
                        far_bits <= far_event(1'b1, k_queue, k_index);
                        tail_write <= 1'b1;
                        tail_wdata <= cur[11] ? {1'b1, prev[11], prev[9:0], k_head} :
                                                {1'b0, 11'h400, tail};
                        if (cur[11]) begin
                            tail_valid <= 1'b1;
                            tail_queue <= k_queue;
                            tail_entry <= k_head;
                            tail_known <= 1'b1;
                            for (b = 0; b < 4; b = b + 1)
                                if (k_slot == b[1:0])
                                    tail_entries[10*b +: 10] <= k_head;
                            tail_row <= node_row(k_slot, rec_line, rec_bit, 10'd0, NONE);
                            tail_prev <= prev;
                            tail_prev_row <= set_next(prev_row, {2'b00, k_head});
                            tail_prev_known <= 1'b1;
                        end
                        if (prev[11]) begin
                            head_write <= 1'b1;
                            head_wdata <= {2'b00, k_head};
                            state <= S_IDLE;
                        end else begin
                            prev_row <= set_next(prev_row, {2'b00, k_head});
                            state <= S_FAR_WRITE2;
                            row <= set_next(prev_row, {2'b00, k_head});
                            cur <= prev;
                        end
                    end
                end

                // Wait for the completed far line, then read the node after it
                S_FAR_OUT: begin
                    if (!job_valid && fsm_ready) begin
                        next_valid <= ~row[11];
                        fsm_row_addr <= row[9:0];
                                                state <= S_ROW_WAIT;
                        after_row <= S_JOIN_READ;
                    end
                end

                S_JOIN_READ: begin
                    next_row <= row_q;
                    state <= S_JOIN_EVAL;
                end

                // Join the new run with its neighbours
                S_JOIN_EVAL: begin
                    free_step <= 2'd0;
                    if (!prev[11] && prev_row[43:42] == ROW_RUN &&
                        prev_row[25:12] == rec_prev) begin
                        if (next_valid && next_row[43:42] == ROW_RUN &&
                            next_row[39:26] == rec_next) begin
                            fsm_row_wdata <= {prev_row[43:26], next_row[25:12], next_row[11:0]};
                            fsm_free_entry <= cur[9:0];
                            free_step <= 2'd2;
                            tail_write <= next_row[11] | (next_row[9:0] == tail);
                            tail_wdata <= tail_moved(next_row[11], prev[9:0], tail);
                        end else begin
                            fsm_row_wdata <= {prev_row[43:26], rec_line, row[11:0]};
                            fsm_free_entry <= cur[9:0];
                            free_step <= 2'd1;
                            tail_write <= row[11] | (row[9:0] == tail);
                            tail_wdata <= tail_moved(row[11], prev[9:0], tail);
                        end
                        fsm_row_addr <= prev[9:0];
                        fsm_free <= 1'b1;
                    end else if (next_valid && next_row[43:42] == ROW_RUN &&
                                 next_row[39:26] == rec_next) begin
                        fsm_row_wdata <= run_row(rec_line, next_row[25:12], next_row[11:0]);
                        fsm_row_addr <= cur[9:0];
                        fsm_free <= 1'b1;
                        fsm_free_entry <= row[9:0];
                        tail_write <= next_row[11] | (next_row[9:0] == tail);
                        tail_wdata <= tail_moved(next_row[11], cur[9:0], tail);
                    end else begin
                        fsm_row_wdata <= run_row(rec_line, rec_line, row[11:0]);
                        fsm_row_addr <= cur[9:0];
                    end
                    fsm_row_write <= 1'b1;
                    state <= S_JOIN_FREE;
                end

                S_JOIN_FREE: begin
                    if (free_step == 2'd2) begin
                        fsm_free <= 1'b1;
                        fsm_free_entry <= row[9:0];
                    end
                    state <= S_IDLE;
                end

                // Refill: gather the open line's window records first
                S_REF_GATHER: begin
                    if (fsm_ready) begin
                        if (k_mask != 4'd0) begin
                            job_valid <= 1'b1;
                            job_head <= k_head;
                            job_count <= ones(k_mask);
                            job_node <= 1'b0;
                            job_free_node <= 1'b1;
                            job_extra <= 1'b0;
                        end
                        open_line <= k_line;
                        jumped <= 1'b0;
                        window <= 105'd0;
                        refill_three <= 4'd0;
                        collect_clear <= 1'b1;
                        state <= S_REF_HEAD;
                    end
                end

                S_REF_HEAD: begin
                    if (!job_valid && fsm_ready) begin
                        cur <= head_rdata;
                        tail <= tail_rdata[9:0];
                        state <= S_REF_READ;
                    end
                end

                S_REF_READ: begin
                    if (cur[11]) begin
                        state <= S_REF_DONE;
                    end else if (fsm_ready) begin
                        fsm_row_addr <= cur[9:0];
                                                state <= S_ROW_WAIT;
                        after_row <= S_REF_EVAL;
                    end
                end

                // Pop the nodes that fall into the new window
                S_REF_EVAL: begin
                    row <= row_q;
                    if (row_kind == ROW_RUN) begin
                        if (d_row == 14'd0) begin
                            open_line <= (row_last + 14'd1) & lmask;
                            jumped <= 1'b1;
                            fsm_free <= 1'b1;
                            fsm_free_entry <= cur[9:0];
                            cur <= row_q[11:0];
                            state <= S_REF_READ;
                        end else if (d_row <= 14'd7) begin
                            for (b = 1; b <= 7; b = b + 1)
                                if (window_run[b-1])
                                    window[15*(b-1) + 4] <= 1'b1;
                            if (d_row_last <= 14'd7) begin
                                fsm_free <= 1'b1;
                                fsm_free_entry <= cur[9:0];
                                cur <= row_q[11:0];
                                state <= S_REF_READ;
                            end else begin
                                fsm_row_write <= 1'b1;
                                fsm_row_addr <= cur[9:0];
                                fsm_row_wdata <= {row_q[43:40], (open_line + 14'd8) & lmask,
                                                  row_q[25:0]};
                                far_gap <= 9'd8;
                                state <= S_REF_DONE;
                            end
                        end else begin
                            far_gap <= gap_of(d_row);
                            state <= S_REF_DONE;
                        end
                    end else if (d_row == 14'd0) begin
                        job_valid <= 1'b1;
                        job_head <= cur[9:0];
                        job_count <= ones(row_q[25:22]);
                        job_node <= 1'b1;
                        job_free_node <= 1'b1;
                        job_extra <= 1'b0;
                        refill_three <= refill_three + {3'd0, ones(row_q[25:22]) == 3'd3};
                        cur <= row_q[11:0];
                        state <= S_REF_OPEN;
                    end else if (d_row <= 14'd7) begin
                        for (b = 1; b <= 7; b = b + 1)
                            if ({18'd0, d_row} == b)
                                window[15*(b-1) +: 15] <= {cur[9:0], 1'b0, row_q[25:22]};
                        refill_three <= refill_three + {3'd0, ones(row_q[25:22]) == 3'd3};
                        fsm_row_write <= 1'b1;
                        fsm_row_addr <= cur[9:0];
                        fsm_row_wdata <= {ROW_RECORD, row_q[41:40], 30'd0, row_q[21:12]};
                        cur <= row_q[11:0];
                        state <= S_REF_READ;
                    end else begin
                        far_gap <= gap_of(d_row);
                        state <= S_REF_DONE;
                    end
                end

                S_REF_OPEN: begin
                    if (!job_valid && fsm_ready)
                        state <= S_REF_READ;
                end

                // The tail has no node before it once the refill has taken
                // every node ahead of it
                S_REF_DONE: begin
                    if (fsm_ready) begin
                        head_write <= 1'b1;
                        head_wdata <= cur;
                        tail_write <= ~cur[11] & (cur[9:0] == tail);
                        tail_wdata <= {1'b1, 11'h400, tail};
                        fsm_eop <= 1'b1;
                        fsm_settle <= {refill_three, 1'b0};
                        state <= S_IDLE;
                    end
                end

                // Purge: window lines first
                S_TD_WIN: begin
                    if (!job_valid) begin
                        if (win_index == 3'd0) begin
                            state <= S_WAIT_HEAD;
                            after_head <= S_TD_HEAD;
                        end else begin
                            if (k_purge && td_line[3:0] != 4'd0 && td_line[3:0] != 4'b1111) begin
                                job_valid <= 1'b1;
                                job_head <= td_line[14:5];
                                job_count <= ones(td_line[3:0]);
                                job_node <= 1'b0;
                                job_free_node <= 1'b1;
                                job_extra <= 1'b0;
                            end
                            win_index <= (win_index == 3'd7) ? 3'd0 : win_index + 3'd1;
                        end
                    end
                end

                S_TD_HEAD: begin
                    cur <= (k_far && k_purge) ? head_rdata : NONE;
                    state <= S_TD_READ;
                end

                S_TD_READ: begin
                    if (cur[11]) begin
                        state <= S_TD_DONE;
                    end else if (!job_valid && fsm_ready) begin
                        fsm_row_addr <= cur[9:0];
                                                state <= S_ROW_WAIT;
                        after_row <= S_TD_EVAL;
                    end
                end

                S_TD_EVAL: begin
                    if (row_kind == ROW_RUN) begin
                        fsm_free <= 1'b1;
                        fsm_free_entry <= cur[9:0];
                    end else begin
                        job_valid <= 1'b1;
                        job_head <= cur[9:0];
                        job_count <= ones(row_q[25:22]);
                        job_node <= 1'b1;
                        job_free_node <= 1'b1;
                        job_extra <= 1'b0;
                        three_down <= (ones(row_q[25:22]) == 3'd3);
                    end
                    cur <= row_q[11:0];
                    state <= S_TD_READ;
                end

                S_TD_DONE: begin
                    if (!job_valid && fsm_ready) begin
                        head_write <= 1'b1;
                        head_wdata <= NONE;
                        state <= S_IDLE;
                    end
                end

                // Teardown job: send the next stored window line, then walk
                // the far list, returning each run and sending each node
                S_BG_WIN: begin
                    bg_index <= (bg_index == 3'd7) ? 3'd0 : bg_index + 3'd1;
                    if (bg_index == 3'd0) begin
                        bg_walk <= 1'b1;
                        if (bg_far) begin
                            state <= S_WAIT_HEAD;
                            after_head <= S_BG_HEAD;
                        end else begin
                            state <= S_BG_DONE;
                        end
                    end else if (bg_window_line[3:0] != 4'd0 && bg_window_line[3:0] != 4'b1111) begin
                        job_valid <= 1'b1;
                        job_head <= bg_window_line[14:5];
                        job_count <= ones(bg_window_line[3:0]);
                        job_node <= 1'b0;
                        job_free_node <= 1'b1;
                        job_extra <= 1'b0;
                        state <= S_IDLE;
                    end
                end

                S_BG_HEAD: begin
                    bg_cur <= head_rdata;
                    state <= S_BG_READ;
                end

                S_BG_READ: begin
                    if (bg_cur[11]) begin
                        state <= S_BG_DONE;
                    end else if (fsm_ready) begin
                        fsm_row_addr <= bg_cur[9:0];
                        state <= S_ROW_WAIT;
                        after_row <= S_BG_EVAL;
                    end
                end

                S_BG_EVAL: begin
                    bg_cur <= row_q[11:0];
                    if (row_kind == ROW_RUN) begin
                        fsm_free <= 1'b1;
                        fsm_free_entry <= bg_cur[9:0];
                        state <= S_BG_READ;
                    end else begin
                        job_valid <= 1'b1;
                        job_head <= bg_cur[9:0];
                        job_count <= ones(row_q[25:22]);
                        job_node <= 1'b1;
                        job_free_node <= 1'b1;
                        job_extra <= 1'b0;
                        state <= S_IDLE;
                    end
                end

                S_BG_DONE: begin
                    if (!job_valid && fsm_ready) begin
                        head_write <= 1'b1;
                        head_wdata <= NONE;
                        fsm_eop <= 1'b1;
                        bg_active <= 1'b0;
                        state <= S_IDLE;
                    end
                end

                default: state <= S_IDLE;
            endcase
        end
    end

    // Description of the job that the current state may start
    reg [179:0] desc_next;
    always @(*) begin
        case (state)
            S_FAR_EVAL, S_FAST:
                desc_next = describe(MODE_GM, k_queue, k_gen, rec_line, k_k, 1'b0, 2'd0,
                                     c_record) | SETTLE_FULL;
            S_REF_GATHER:
                desc_next = describe(MODE_COLLECT, k_queue, k_gen, k_line, k_k, 1'b0, 2'd0,
                                     c_record);
            S_REF_EVAL:
                desc_next = describe(MODE_COLLECT, k_queue, k_gen, open_line, k_k, 1'b0, 2'd0,
                                     c_record);
            S_TD_WIN:
                desc_next = describe(MODE_DISCARD, k_queue, k_gen,
                                     (k_line + {11'd0, win_index}) & lmask, k_k, 1'b0, 2'd0,
                                     c_record);
            S_TD_EVAL:
                desc_next = describe(MODE_DISCARD, k_queue, k_gen, row_line, k_k, 1'b0, 2'd0,
                                     c_record);
            S_BG_WIN:
                desc_next = describe(MODE_TL, bg_queue, bg_gen,
                                     (bg_line + {11'd0, bg_index}) & bg_lmask, bg_k, 1'b0, 2'd0,
                                     c_record);
            S_BG_EVAL:
                desc_next = describe(MODE_TL, bg_queue, bg_gen, row_line, bg_k, 1'b0, 2'd0,
                                     c_record) |
                            (ones(row_q[25:22]) == 3'd3 ? SETTLE_THREE : 180'd0);
            default:
                desc_next = describe(MODE_GM, c_queue, c_gen, c_line, c_k,
                                     c_kind == CMD_STOREOUT, c_slot, c_record);
        endcase
    end

    // Load the description whenever no job waits for the reader, so that its
    // enable comes from three registers and not from the state's decision.
    // Every state that starts a job sees job_valid low (or rd_start when
    // idle), and the record field is read only for a carried record.
    always @(posedge clk) begin
        if (~job_valid | rd_start)
            job_desc <= desc_next;
    end

    // ------------------------------------------------------------------
    // Far line counts
    // ------------------------------------------------------------------
    // Keep what each operation takes from the counts until the pipeline
    // reports it past the context stage, where the context counts take over
    wire [4:0] settle_head;
    wire       settle_empty;
    wire [4:0] settle_count;

    core_fifo #(.WIDTH(5), .DEPTH_LOG2(4)) settle_fifo (
        .clk(clk), .rst(rst), .push(eop_push), .push_data(eop_settle), .pop(settle),
        .head(settle_head), .empty(settle_empty), .count(settle_count)
    );

    wire [3:0] settle_three = settle ? settle_head[4:1] : 4'd0;
    wire       settle_full = settle & settle_head[0];

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            far_three <= 10'd0;
            far_full <= 6'd0;
        end else begin
            far_three <= far_three + {9'd0, three_up} - {9'd0, three_down} - {6'd0, settle_three};
            far_full <= far_full + {5'd0, full_up} - {5'd0, settle_full};
        end
    end

    /* verilator lint_off UNUSEDSIGNAL */
    wire unused = &{1'b0, cor_low_unused, cor_high_unused, unc_low_unused, unc_high_unused,
                    class_data_low, class_data_high,
                    desc_head[179:165], desc_count, settle_empty, settle_count, cmd[299:172], cmd[2:0],
                    next_row[41:40], link_row[43:42], link_row[39:22], link_row[11:10], td_line[4],
                    bg_window_line[4], bg_cur[10], tail_prev[10], tail_prev_row[11:0]};
    /* verilator lint_on UNUSEDSIGNAL */

endmodule
