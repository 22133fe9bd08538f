// Line coalescer pipeline

module coalescer_pipe (
    input  wire         clk,
    input  wire         rst,

    input  wire         rec_valid,
    output wire         rec_ready,
    input  wire [127:0] rec_data,
    input  wire         rec_in_order,
    input  wire         rec_frame_last,
    input  wire         cfg_accept_enable,

    input  wire         flush_valid,
    output wire         flush_ready,
    input  wire [10:0]  flush_queue,
    input  wire [1:0]   flush_kind,

    input  wire         reg_op_valid,
    input  wire [1:0]   reg_op_kind,
    input  wire [10:0]  reg_op_queue,
    input  wire         reg_op_purge,
    output wire         reg_op_ready,
    output reg          status_valid,
    output reg  [31:0]  status_data,
    output reg          done_valid,
    output reg          done_teardown,
    output reg  [10:0]  done_queue,

    output wire [10:0]  check_queue,
    input  wire [23:0]  check_control,
    input  wire [7:0]   live_tag,
    input  wire         control_write,
    input  wire [10:0]  control_write_queue,
    input  wire [23:0]  control_write_data,

    input  wire         eop_valid,
    input  wire [661:0] eop_bits,
    output wire         eop_ready,

    output reg          cmd_push,
    output reg  [299:0] cmd_bits,
    input  wire [4:0]   cmd_count,
    input  wire         pace_open,
    output wire         pace_want,
    output wire         pace_take,

    input  wire         free_valid,
    input  wire [9:0]   free_entry,
    output wire         free_take,
    output wire [1:0]   spare_count,
    input  wire         order_room,
    output reg          link_write,
    output reg  [9:0]   link_addr,
    output reg  [43:0]  link_data,
    output reg          store_write,
    output reg  [9:0]   store_addr,
    output wire [143:0] store_data,

    output reg          out_push,
    output reg          out_reserve,
    output reg          out_fill,
    output reg          out_fill_void,
    output reg          out_open,
    output wire [10:0]  out_queue_ahead,
    output reg  [559:0] out_bits,
    input  wire [4:0]   out_count,
    input  wire [4:0]   out_places,
    input  wire         out_room_engine,

    output reg          evt3_push,
    output reg  [71:0]  evt3_bits,
    input  wire [3:0]   evt3_count,
    output reg          evt4_push,
    output reg  [71:0]  evt4_bits,
    input  wire [3:0]   evt4_count,

    output reg          frame_done,
    output reg          frame_done_general,

    input  wire         far_decided,
    output reg  [11:0]  context_three,
    output reg  [11:0]  context_full,
    output reg  [12:0]  context_filled,
    output reg  [12:0]  context_later,
    output reg  [5:0]   far_waiting,
    output wire         image_staged,
    output reg          engine_settle,

    output reg          line_event_valid,
    output reg  [10:0]  line_event_queue,
    output reg          line_event_waiting,
    output reg          timeout_done
);

    // Operation kinds
    localparam OP_REC = 3'd0;
    localparam OP_GM = 3'd1;
    localparam OP_WF = 3'd2;
    localparam OP_TL = 3'd3;
    localparam OP_TD = 3'd4;
    localparam OP_FLUSH = 3'd5;
    localparam OP_INIT = 3'd6;
    localparam OP_STATUS = 3'd7;

    // Engine commands
    localparam CMD_GATHER = 3'd0;
    localparam CMD_STOREOUT = 3'd1;
    localparam CMD_FAR = 3'd2;
    localparam CMD_REFILL = 3'd3;
    localparam CMD_TEARDOWN = 3'd4;
    localparam CMD_PURGE = 3'd5;

    // Flush kinds
    localparam FLUSH_TIMEOUT = 2'd0;
    localparam FLUSH_REGISTER = 2'd1;
    localparam FLUSH_TEARDOWN = 2'd2;

    // Context fields
    localparam C_UP = 0;
    localparam C_TD = 1;
    localparam C_RP = 2;
    localparam C_FAR = 3;
    localparam C_POIS = 4;
    localparam C_WSLOT = 5;
    localparam C_FILL = 7;
    localparam C_PEND = 11;
    localparam C_OPEN = 15;
    localparam C_WIN = 29;
    localparam C_GEN = 134;
    localparam C_GAP = 135;

    // ------------------------------------------------------------------
    // Operation bundle carried down the stages
    // [2:0] kind, [13:3] queue, [29:14] index or line, [541:30] data,
    // [545:542] mask, [546] poisoned, [653:547] aux, [654] in order,
    // [655] frame last, [656] re-issued, [658:657] flush kind, [659] purge,
    // [660] generation, [669:661] far gap of a WF, [670] re-issue epoch
    // ------------------------------------------------------------------
    localparam BW = 671;

    // Field extractors read one part of the bundle each
    /* verilator lint_off UNUSEDSIGNAL */
    function [2:0] b_kind;   input [BW-1:0] b; b_kind = b[2:0];       endfunction
    function [10:0] b_queue; input [BW-1:0] b; b_queue = b[13:3];     endfunction
    function [15:0] b_index; input [BW-1:0] b; b_index = b[29:14];    endfunction
    function [511:0] b_data; input [BW-1:0] b; b_data = b[541:30];    endfunction
    function [3:0] b_mask;   input [BW-1:0] b; b_mask = b[545:542];   endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    // Written flags of the seven window lines
    function [6:0] written_of;
        /* verilator lint_off UNUSEDSIGNAL */
        input [104:0] window;
        /* verilator lint_on UNUSEDSIGNAL */
        written_of = {window[94], window[79], window[64], window[49],
                      window[34], window[19], window[4]};
    endfunction

    // Leaving flags of the seven window lines
    function [6:0] leaving_of;
        /* verilator lint_off UNUSEDSIGNAL */
        input [104:0] window;
        /* verilator lint_on UNUSEDSIGNAL */
        integer l;
        for (l = 0; l < 7; l = l + 1)
            leaving_of[l] = window[15*l +: 4] == 4'b1111;
    endfunction

    // Lines that an advance moves by: the open line and the written or
    // leaving lines right after it, or only the open line during a teardown
    function [3:0] skip_of;
        input [6:0] written;
        input       teardown;
        begin
            casez (written)
                7'b??????0: skip_of = 4'd1;
                7'b?????01: skip_of = 4'd2;
                7'b????011: skip_of = 4'd3;
                7'b???0111: skip_of = 4'd4;
                7'b??01111: skip_of = 4'd5;
                7'b?011111: skip_of = 4'd6;
                7'b0111111: skip_of = 4'd7;
                default:    skip_of = 4'd8;
            endcase
            if (teardown)
                skip_of = 4'd1;
        end
    endfunction

    // Far gap of a distance, held at 511 when it is further
    function [8:0] gap_of;
        input [13:0] distance;
        gap_of = (distance[13:9] != 5'd0) ? 9'h1FF : distance[8:0];
    endfunction

    // Passed flags of the window that such an advance leaves
    function [6:0] passing_after;
        input [6:0] passing;
        input       teardown;
        passing_after = passing >> skip_of(passing, teardown);
    endfunction

    // ------------------------------------------------------------------
    // S0 issue
    // ------------------------------------------------------------------
    reg  [7:0]  refills_open;
    reg         refill_started;
    reg         order_hold;
    reg         order_waited;
    reg         defer_inflight;
    wire        defer_empty;
    wire [156:0] defer_head;
    wire        defer_ready;
    reg         defer_epoch;

    // Register the space and hold conditions a cycle early, each threshold
    // one lower for the operation that may issue meanwhile
    reg space;
    reg space_engine;
    reg cmd_space;
    reg cmd_space_engine;
    reg queue_hold;
    reg head_seen;
    reg head_queue_held;
    reg defer_queue_held;
    reg quiet;
    reg quiet_context;
    reg record_room;
    reg record_yield;
    reg defer_head_free;

    // Register flushes and teardowns send a line that no record completed,
    // so they wait for the flush pacing of the store engine
    wire reg_paced = reg_op_kind[1];
    wire flush_paced = flush_kind != 2'd0;

    // Decide each source on its own terms and rank them afterwards, so
    // that no take waits for the one above it and the issue select is one
    // AND-OR level per bit. A status read changes nothing, so it need not
    // wait for a refill. A deferred record is re-issued only with no engine
    // operation ahead of it, so that no refill can start between its issue
    // and its S4 cycle.
    reg  engine_ahead;
    wire ready_reg = ~rst & reg_op_valid & space & cmd_space & (~reg_paced | pace_open) &
                     ((quiet & quiet_context) | (reg_op_kind == 2'd0));
    wire ready_eop = ~rst & eop_valid & ~defer_inflight & space_engine & cmd_space_engine;
    wire ready_defer = ~rst & defer_ready & ~engine_ahead & defer_head_free &
                       ~order_hold & ~order_waited & space & cmd_space & ~defer_queue_held;
    wire ready_flush = ~rst & flush_valid & (~flush_paced | pace_open) & space & cmd_space &
                       quiet & quiet_context;

    // Records go on during a refill: those of the refilling queue, and those
    // behind a deferred record of their queue, are deferred in S4. While
    // the queue rule holds, a record that has just reached the head of the
    // stream waits a cycle for its registered queue compare.
    wire rec_queue_held = head_seen ? head_queue_held : queue_hold;
    wire ready_rec = ~rst & rec_valid & cfg_accept_enable & space & cmd_space & record_room &
                     ~record_yield & ~rec_queue_held;

    wire take_reg = ready_reg;
    wire take_eop = ready_eop & ~ready_reg;
    wire take_defer = ready_defer & ~ready_reg & ~ready_eop;
    wire take_flush = ready_flush & ~ready_reg & ~ready_eop & ~ready_defer;
    wire take_rec = ready_rec & ~ready_reg & ~ready_eop & ~ready_defer & ~ready_flush;

    // Select the record fields whenever no other source is taken. The
    // fields are qualified by s1_valid, so the select need not wait for the
    // record's own terms, and rec_ready keeps its logic apart.
    wire pick_rec = ~ready_reg & ~ready_eop & ~ready_defer & ~ready_flush;

    assign pace_want = (reg_op_valid & reg_paced) | (flush_valid & flush_paced);
    assign pace_take = (take_reg & reg_paced) | (take_flush & flush_paced);

    assign reg_op_ready = take_reg;
    assign eop_ready = take_eop;
    assign flush_ready = take_flush;
    assign rec_ready = take_rec;

    reg [BW-1:0] issue_bits;
    reg          issue_valid;
    reg [2:0]    reg_kind;

    // The fields that only engine operations use (line data above the
    // record, mask, poisoned, aux and generation) take the engine bundle
    // whatever is issued, so that no select drives them. Every use of them
    // is qualified by the operation kind.
    always @(*) begin
        case (reg_op_kind)
            2'd0: reg_kind = OP_STATUS;
            2'd1: reg_kind = OP_INIT;
            default: reg_kind = OP_FLUSH;
        endcase

        issue_valid = take_reg | take_eop | take_defer | take_flush | take_rec;
        issue_bits = {BW{1'b0}};
        issue_bits[541:158] = eop_bits[652:269];
        issue_bits[653:542] = eop_bits[140:29];
        issue_bits[660] = eop_bits[14];
        issue_bits[669:661] = eop_bits[661:653];
        issue_bits[670] = defer_epoch;

        issue_bits[2:0] = ({3{take_reg}} & reg_kind) | ({3{take_eop}} & eop_bits[2:0]) |
                          ({3{take_flush}} & OP_FLUSH);
        issue_bits[13:3] = ({11{take_reg}} & reg_op_queue) | ({11{take_eop}} & eop_bits[13:3]) |
                           ({11{take_defer}} & defer_head[10:0]) |
                           ({11{take_flush}} & flush_queue) | ({11{pick_rec}} & rec_data[127:117]);
        issue_bits[29:14] = ({16{take_eop}} & {2'b00, eop_bits[28:15]}) |
                            ({16{take_defer}} & defer_head[26:11]) |
                            ({16{pick_rec}} & rec_data[111:96]);
        issue_bits[654] = (take_defer & defer_head[155]) | (pick_rec & rec_in_order);
        issue_bits[655] = (take_defer & defer_head[156]) | (pick_rec & rec_frame_last);
        issue_bits[656] = take_defer;
        issue_bits[658:657] = ({2{take_reg}} & ((reg_op_kind == 2'd3) ? FLUSH_TEARDOWN
                                                                      : FLUSH_REGISTER)) |
                              ({2{take_flush}} & flush_kind);
        issue_bits[659] = take_reg & reg_op_purge;
    end

    // ------------------------------------------------------------------
    // S1 address
    // ------------------------------------------------------------------
    reg          s1_valid;
    reg [BW-1:0] s1;
    genvar       w, k;

    // Register the issued operation before it addresses the RAMs, whose
    // blocks are spread over the die
    always @(posedge clk or posedge rst) begin
        if (rst)
            s1_valid <= 1'b0;
        else
            s1_valid <= issue_valid;
    end

    // Only the valid bits and the state below carry a reset. Datapath
    // registers do not, so that core_rst stays off the wide line and bundle
    // registers, and every use of them is qualified by a valid bit.
    always @(posedge clk)
        s1 <= issue_bits;

    // Register the record field of each source and choose it in S1, so that
    // the takes of S0 do not drive 128 more bits of the issue select. Each
    // group of 32 bits has its own copy of the choice.
    reg  [127:0] s1_eop_record;
    reg  [127:0] s1_defer_record;
    reg  [127:0] s1_rec_record;
    wire [127:0] s1_record;

    always @(posedge clk) begin
        s1_eop_record <= eop_bits[268:141];
        s1_defer_record <= defer_head[154:27];
        s1_rec_record <= rec_data;
    end

    generate
        for (w = 0; w < 4; w = w + 1) begin : record_choice
            reg from_eop, from_defer, from_rec;
            (* keep *)
            always @(posedge clk) begin
                from_eop <= take_eop;
                from_defer <= take_defer;
                from_rec <= pick_rec;
            end
            assign s1_record[32*w +: 32] = ({32{from_eop}} & s1_eop_record[32*w +: 32]) |
                                           ({32{from_defer}} & s1_defer_record[32*w +: 32]) |
                                           ({32{from_rec}} & s1_rec_record[32*w +: 32]);
        end
    endgenerate

    wire [10:0] read_queue = b_queue(s1);
    assign check_queue = read_queue;

    // Context and line RAMs, both read in S1
    reg          ctx_write;
    reg  [10:0]  ctx_write_addr;
    reg  [143:0] ctx_write_data;
    wire [143:0] ctx_read_data;

    core_ram #(.WIDTH(144), .ADDR_BITS(11), .OUTPUT_REG(1)) context_ram (
        .clk(clk), .write_enable(ctx_write), .write_addr(ctx_write_addr),
        .write_data(ctx_write_data), .read_addr(read_queue), .read_data(ctx_read_data)
    );

    reg          line_write;
    reg  [10:0]  line_write_addr;
    wire [575:0] line_write_data;
    wire [575:0] line_ram_data;

    core_ram #(.WIDTH(576), .ADDR_BITS(11), .OUTPUT_REG(0)) line_ram (
        .clk(clk), .write_enable(line_write), .write_addr(line_write_addr),
        .write_data(line_write_data), .read_addr(read_queue), .read_data(line_ram_data)
    );

    // ------------------------------------------------------------------
    // S2 read
    // ------------------------------------------------------------------
    reg          s2_valid;
    reg [BW-1:0] s2;
    reg          s2_ctl_write;
    reg [10:0]   s2_ctl_queue;
    reg [23:0]   s2_ctl_data;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            s2_valid <= 1'b0;
            s2_ctl_write <= 1'b0;
        end else begin
            s2_valid <= s1_valid;
            s2_ctl_write <= control_write;
        end
    end

    always @(posedge clk) begin
        s2 <= {s1[BW-1:158], s1_record, s1[29:0]};
        s2_ctl_queue <= control_write_queue;
        s2_ctl_data <= control_write_data;
    end

    // Register the line with the share of each block in the syndrome of its
    // word. Word w sits in RAM bits 72w+71:72w with its check bits on top,
    // so that it fills eight blocks of nine bits of its own, and the share of
    // each block is worked out beside it. S3 adds the eight shares and
    // corrects the word before it crosses to the merge logic.
    reg [511:0] line_read_data;
    reg [511:0] line_shares;

    generate
        for (w = 0; w < 8; w = w + 1) begin : line_check
            always @(posedge clk)
                line_read_data[64*w +: 64] <= line_ram_data[72*w +: 64];

            for (k = 0; k < 8; k = k + 1) begin : block
                wire [71:0] bits = line_ram_data[72*w +: 72] & (72'h1FF << (9*k));
                wire [7:0]  share;
                secded_encode encoder (.data(bits[63:0]), .check(share));
                always @(posedge clk)
                    line_shares[64*w + 8*k +: 8] <= share ^ bits[71:64];
            end
        end
    endgenerate


    // ------------------------------------------------------------------
    // S3 decode
    // ------------------------------------------------------------------
    reg          s3_valid;
    reg [BW-1:0] s3;
    reg          s3_ctl_hit;
    reg [23:0]   s3_ctl_data;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            s3_valid <= 1'b0;
            s3_ctl_hit <= 1'b0;
        end else begin
            s3_valid <= s2_valid;
            s3_ctl_hit <= s2_ctl_write & (s2_ctl_queue == b_queue(s2));
        end
    end

    always @(posedge clk) begin
        s3 <= s2;
        s3_ctl_data <= s2_ctl_data;
    end

    // Line that a record or an engine operation refers to
    reg [13:0] s3_target_line;
    always @(posedge clk)
        s3_target_line <= (b_kind(s2) == OP_REC) ? s2[29:16] : s2[27:14];

    wire [23:0] s3_control = s3_ctl_hit ? s3_ctl_data : check_control;
    wire        live_bit = (s3_control[23:16] == live_tag);

    // Correct the line words
    wire [511:0] s3_line;
    wire [7:0]   s3_corrected;
    wire [7:0]   s3_uncorrectable;
    reg  [63:0]  s3_syndromes;
    integer      share_index;

    // Add up the shares of each word
    always @(*) begin
        s3_syndromes = 64'd0;
        for (share_index = 0; share_index < 64; share_index = share_index + 1)
            s3_syndromes[8*(share_index / 8) +: 8] = s3_syndromes[8*(share_index / 8) +: 8] ^
                                                      line_shares[8*share_index +: 8];
    end

    generate
        for (w = 0; w < 8; w = w + 1) begin : line_decode
            secded_correct correct (
                .raw(line_read_data[64*w +: 64]), .syndrome(s3_syndromes[8*w +: 8]),
                .data(s3_line[64*w +: 64]), .corrected(s3_corrected[w]),
                .uncorrectable(s3_uncorrectable[w])
            );
        end
    endgenerate

    // Later stages, declared here for forwarding
    reg          s4_valid, s5_valid, s6_valid, s7_valid;
    reg [BW-1:0] s4, s5, s6;
    reg [10:0]   s7_queue;
    reg [143:0]  s4_base_ctx, s6_ctx, s7_ctx, s8_ctx;
    wire [143:0] s5_ctx;
    reg          s4_loop_line;
    reg [511:0]  s4_dec_line;
    reg [511:0]  s5_base_line;
    reg [511:0]  s6_line, s7_line, s8_line, s9_line;

    // Compare the queue with those of the operations one to five ahead a
    // stage early, since the pipeline never stalls after issue
    reg [5:1] s3_match;
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            s3_match <= 5'd0;
        end else begin
            s3_match[1] <= s3_valid & (b_queue(s3) == b_queue(s2));
            s3_match[2] <= s4_valid & (b_queue(s4) == b_queue(s2));
            s3_match[3] <= s5_valid & (b_queue(s5) == b_queue(s2));
            s3_match[4] <= s6_valid & (b_queue(s6) == b_queue(s2));
            s3_match[5] <= s7_valid & (s7_queue == b_queue(s2));
        end
    end

    // Pick the source of the open line a stage early as well, one select
    // per source, so that S3 starts its distance from registers. The
    // operation one ahead is in S3 now and its own loop select is s3_same.
    wire       ahead_same = s3_valid & (b_queue(s3) == b_queue(s2));
    wire       ahead_init = b_kind(s3) == OP_INIT;
    wire       ahead_jump = (b_kind(s3) == OP_WF) & s3[547 + 105];
    wire [5:2] older_same = {s7_valid & (s7_queue == b_queue(s2)),
                             s6_valid & (b_queue(s6) == b_queue(s2)),
                             s5_valid & (b_queue(s5) == b_queue(s2)),
                             s4_valid & (b_queue(s4) == b_queue(s2))};
    reg        open_from_loop, open_from_base, open_from_jump;
    reg        open_from_s6, open_from_s7, open_from_s8, open_from_ram;
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            open_from_loop <= 1'b0;
            open_from_base <= 1'b0;
            open_from_jump <= 1'b0;
            open_from_s6 <= 1'b0;
            open_from_s7 <= 1'b0;
            open_from_s8 <= 1'b0;
            open_from_ram <= 1'b0;
        end else begin
            open_from_loop <= ahead_same ? (~ahead_init & ~ahead_jump & s3_match[1]) : older_same[2];
            open_from_base <= ahead_same & ~ahead_init & ~ahead_jump & ~s3_match[1];
            open_from_jump <= ahead_same & ~ahead_init & ahead_jump;
            open_from_s6 <= ~ahead_same & ~older_same[2] & older_same[3];
            open_from_s7 <= ~ahead_same & ~older_same[2] & ~older_same[3] & older_same[4];
            open_from_s8 <= ~ahead_same & (older_same[5:2] == 4'b1000);
            open_from_ram <= ~ahead_same & (older_same[5:2] == 4'b0000);
        end
    end

    // Choose the context base, newest first
    reg [143:0] s3_base_ctx;
    always @(*) begin
        if (s3_match[2])
            s3_base_ctx = s5_ctx;
        else if (s3_match[3])
            s3_base_ctx = s6_ctx;
        else if (s3_match[4])
            s3_base_ctx = s7_ctx;
        else if (s3_match[5])
            s3_base_ctx = s8_ctx;
        else
            s3_base_ctx = ctx_read_data;
    end

    // Line source for S4: 0 RAM, 1 to 4 the operations two to five ahead
    reg [2:0] s3_line_sel;
    always @(*) begin
        if (s3_match[2])
            s3_line_sel = 3'd1;
        else if (s3_match[3])
            s3_line_sel = 3'd2;
        else if (s3_match[4])
            s3_line_sel = 3'd3;
        else if (s3_match[5])
            s3_line_sel = 3'd4;
        else
            s3_line_sel = 3'd0;
    end

    // Open line as the operation one ahead leaves it, less its advance
    wire        s3_same = s3_match[1];
    wire [13:0] s3_open_pre = ({14{open_from_loop}} & s5_ctx[C_OPEN +: 14]) |
                              ({14{open_from_base}} & s4_base_ctx[C_OPEN +: 14]) |
                              ({14{open_from_jump}} & s4[27:14]) |
                              ({14{open_from_s6}} & s6_ctx[C_OPEN +: 14]) |
                              ({14{open_from_s7}} & s7_ctx[C_OPEN +: 14]) |
                              ({14{open_from_s8}} & s8_ctx[C_OPEN +: 14]) |
                              ({14{open_from_ram}} & ctx_read_data[C_OPEN +: 14]);

    // Record check and distance
    wire [3:0]  s3_k = s3_control[4:1];
    wire        s3_enabled = s3_control[0] & live_bit;
    wire        s3_size_ok = (s3_k >= 4'd6);
    wire [15:0] s3_index = b_index(s3);
    wire [15:0] s3_index_mask = 16'hFFFF >> (4'd15 - s3_k);
    wire [15:0] s3_pos_mask = 16'hFFFF >> (5'd16 - {1'b0, s3_k});
    wire        s3_range_ok = s3_size_ok & ((s3_index & ~s3_index_mask) == 16'd0);

    // Line distance from the open line. A record keeps its lap bit apart
    // as the stale flag; an engine operation counts it in the distance.
    wire [13:0] s3_gap = s3_target_line - s3_open_pre;
    wire [13:0] s3_gap_mask = (b_kind(s3) == OP_REC) ? 14'h3FFF >> (5'd16 - {1'b0, s3_k})
                                                     : 14'h3FFF >> (4'd15 - s3_k);
    wire [13:0] s3_lines = s3_gap & s3_gap_mask;
    wire        s3_stale = |(s3_gap & (14'd1 << (s3_k - 4'd2)));
    wire        s3_near = (s3_lines[13:3] == 11'd0);
    wire        s3_close = (s3_lines[13:4] == 10'd0);
    wire [1:0]  s3_slot = s3_index[1:0];
    wire        s3_phase = ~|(s3_index & (16'h0001 << s3_k));

    wire [127:0] s3_record = s3[157:30];
    wire [127:0] s3_entry = {s3_phase, 4'd0, s3_record[127:117], s3_index & s3_pos_mask,
                             s3_record[95:0]};
    wire [7:0]   s3_reject = (b_kind(s3) != OP_REC) ? 8'h00 :
                             ~s3_enabled ? 8'h03 :
                             ~s3_range_ok ? 8'h04 : 8'h00;

    // Skip count of the advance that this operation may make in S4, from
    // the base context, and from the S4 result below when the operation one
    // ahead has the same queue
    wire        s3_wf_merge = (b_kind(s3) == OP_WF) & ~s3[547 + 105];
    wire [6:0]  s3_merge_written = s3_wf_merge ? written_of(s3[547 +: 105]) : 7'd0;
    wire [3:0]  s3_skip_base = skip_of(written_of(s3_base_ctx[C_WIN +: 105]) |
                                       leaving_of(s3_base_ctx[C_WIN +: 105]) | s3_merge_written,
                                       s3_base_ctx[C_TD]);

    // S4 registers of the precompute
    reg [3:0]   skip_kept_reg, skip_moved_reg, behind_kept_reg, behind_moved_reg;
    reg         skip_pick, behind_pick;
    reg [3:0]   s4_bit_s;
    reg         s3_same_skip;
    reg         s3_same_ctx;
    reg         s4_advanced_behind;
    reg         s4_defer_behind;
    reg         s4_stale_epoch;
    reg         defer_rewind;
    reg         s4_stale_advanced;
    reg [3:0]   s4_k;
    reg [2:0]   s4_j3;
    reg [7:0]   s4_hit;
    reg [7:0]   s4_hit_skip;
    reg [2:0]   s4_jw3_skip;
    reg [8:0]   s4_gap;
    reg [8:0]   s4_gap_skip;
    reg         s4_stale;
    reg [1:0]   s4_slot;
    reg [127:0] s4_entry;
    reg [7:0]   s4_reject;
    reg         s4_ecc_used;
    reg [7:0]   s4_corrected;
    reg [7:0]   s4_uncorrectable;
    reg [63:0]  s4_syndromes;
    wire        s3_follow;
    reg         s5_deferred;
    reg         s4_rec_good, s4_rec_near, s4_gm_near, s4_wf_merge, s4_wf_jump, s4_flush;
    reg         s4_gen_match;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            s4_valid <= 1'b0;
            s4_ecc_used <= 1'b0;
        end else begin
            s4_valid <= s3_valid;
            s4_ecc_used <= s3_valid & (s3_line_sel == 3'd0) & ~s3_same;
        end
    end

    // Keep a copy of the loop select for the line columns, away from the
    // context stage
    (* keep *)
    always @(posedge clk)
        s4_loop_line <= s3_same;

    // Keep the slot of a record one-hot beside the context stage, apart from
    // the index in the bundle, which also feeds S5 and the engine command
    (* keep *)
    always @(posedge clk)
        s4_bit_s <= 4'b0001 << s3_slot;

    // Keep copies of the same-queue flag for the skip select, for the
    // context loop and for the base context, next to the context stage. The
    // loop copy of the context has one for its head fields and one for each
    // window line, because a single flag clearing 400 registers took a
    // routing delay of 1.4 ns.
    reg         s3_same_base;
    reg         s3_same_head;
    (* keep *)
    always @(posedge clk) begin
        s3_same_skip <= s3_valid & (b_queue(s3) == b_queue(s2));
        s3_same_ctx <= s3_valid & (b_queue(s3) == b_queue(s2));
        s3_same_base <= s3_valid & (b_queue(s3) == b_queue(s2));
        s3_same_head <= s3_valid & (b_queue(s3) == b_queue(s2));
    end

    // A queue that is not live has no trusted context. Clear up in the base
    // context here rather than in S4, where the live flag came from a
    // register beside the control RAM. The loop copy already carries the
    // check of the operation ahead, and the live tag of a queue only changes
    // with an init or a teardown done, which set up themselves.
    always @(posedge clk) begin
        s4 <= s3;
        s4_base_ctx <= s3_same_base ? 144'd0 : {s3_base_ctx[143:1], s3_base_ctx[C_UP] & live_bit};
        s4_dec_line <= s3_line;
        s4_k <= s3_k;
        s4_j3 <= s3_gap[2:0];
        s4_stale <= s3_stale;
        s4_slot <= s3_slot;
        s4_entry <= s3_entry;
        s4_reject <= s3_reject;
        s4_corrected <= s3_corrected;
        s4_uncorrectable <= s3_uncorrectable;
        s4_syndromes <= s3_syndromes;
    end

    // ------------------------------------------------------------------
    // S4 context
    // ------------------------------------------------------------------

    // Gather the word errors of the decoded line, a stage after the decoders
    // so that the eight of them do not meet in one path
    wire s4_ecc_corrected = s4_ecc_used & (|s4_corrected);
    wire s4_ecc_uncorrectable = s4_ecc_used & (|s4_uncorrectable);

    // Pick the lowest failing word
    reg [2:0] s4_bad_word;
    integer   bw_i;
    always @(*) begin
        s4_bad_word = 3'd0;
        for (bw_i = 7; bw_i >= 0; bw_i = bw_i - 1)
            if (s4_corrected[bw_i] | s4_uncorrectable[bw_i])
                s4_bad_word = bw_i[2:0];
    end
    wire [7:0] s4_bad_syndrome = s4_syndromes[8*s4_bad_word +: 8];

    // Context after an advance: the result without it, with the fields that
    // an advance sets. Each window line and the head fields take their own
    // copy of the completion.
    function [143:0] advanced_of;
        input [143:0] kept;
        input [13:0]  open_line;
        input [3:0]   mask;
        input         refill;
        input [8:0]   gap;
        input [104:0] window;
        input [7:0]   moved;
        integer       l;
        begin
            advanced_of = kept;
            if (moved[0]) begin
                advanced_of[C_RP] = refill;
                advanced_of[C_GAP +: 9] = gap;
                advanced_of[C_POIS] = 1'b0;
                advanced_of[C_WSLOT +: 2] = 2'd0;
                advanced_of[C_FILL +: 4] = mask;
                advanced_of[C_PEND +: 4] = mask;
                advanced_of[C_OPEN +: 14] = open_line;
            end
            for (l = 0; l < 7; l = l + 1)
                if (moved[l + 1])
                    advanced_of[C_WIN + 15*l +: 15] = window[15*l +: 15];
        end
    endfunction

    // The loop copy of the context and the base context are each cleared
    // when the other one applies (see S5), so the incoming context is an OR
    // of two registers. The loop copy holds the result with and without the
    // advance, and the registered completion picks one in the same LUT.
    reg  [C_WIN - 1:0] s5_loop_head;
    reg  [9:0]   s5_loop_tail;
    wire [143:0] s5_loop_kept;
    reg          s5_loop_moved_head;
    wire [7:0]   s5_loop_moved;
    reg  [13:0]  s5_loop_open;
    reg  [3:0]   s5_loop_mask;
    reg          s5_loop_refill;
    reg  [8:0]   s5_loop_gap;
    wire [104:0] s5_loop_window;
    wire [143:0] loop_ctx = advanced_of(s5_loop_kept, s5_loop_open, s5_loop_mask, s5_loop_refill,
                                        s5_loop_gap, s5_loop_window, s5_loop_moved);
    wire [143:0] ctx_in = loop_ctx | s4_base_ctx;
    wire [13:0]  s4_line_mask = 14'h3FFF >> (4'd15 - s4_k);
    wire [2:0]   s4_kind = b_kind(s4);
    wire [10:0]  s4_queue = b_queue(s4);
    wire [3:0]   s4_mask = b_mask(s4);
    wire         s4_pois = s4[546];
    wire [106:0] s4_aux = s4[653:547];
    wire [13:0]  s4_op_line = s4[27:14];

    // Context fields in
    wire         in_up = ctx_in[C_UP];
    wire         in_td = ctx_in[C_TD];
    wire         in_rp = ctx_in[C_RP];
    wire         in_far = ctx_in[C_FAR];
    wire         in_pois = ctx_in[C_POIS];
    wire [1:0]   in_wslot = ctx_in[C_WSLOT +: 2];
    wire [3:0]   in_fill = ctx_in[C_FILL +: 4];
    wire [3:0]   in_pend = ctx_in[C_PEND +: 4];
    wire [13:0]  in_open = ctx_in[C_OPEN +: 14];
    wire [104:0] in_win = ctx_in[C_WIN +: 105];
    wire         in_gen = ctx_in[C_GEN];
    wire [8:0]   in_gap = ctx_in[C_GAP +: 9];

    // Distance of the record or line from the open line
    wire         loop_advanced = s4_advanced_behind;

    // A re-issued record behind one that S4 deferred again changes nothing
    wire         s4_squash = s4_valid & s4[656] & (defer_rewind | s4_stale_epoch);
    wire         held_behind = s4_defer_behind | s4_squash;
    wire [8:0]   rec_gap = loop_advanced ? s4_gap_skip : s4_gap;

    // Advance of the open line, worked out from the incoming context in
    // parallel with the operation itself
    wire [104:0] win_base = s4_wf_merge ? (in_win | s4_aux[104:0]) : in_win;
    wire [6:0]   passing_bits = written_of(win_base) | leaving_of(win_base);

    wire [3:0]   skip = skip_pick ? skip_moved_reg : skip_kept_reg;
    wire [13:0]  adv_open = (in_open + {10'd0, skip}) & s4_line_mask;
    reg  [104:0] adv_win;
    reg  [14:0]  adv_line;
    always @(*) begin
        case (skip)
            4'd1: begin adv_win = win_base >> 15;  adv_line = win_base[14:0];  end
            4'd2: begin adv_win = win_base >> 30;  adv_line = win_base[29:15]; end
            4'd3: begin adv_win = win_base >> 45;  adv_line = win_base[44:30]; end
            4'd4: begin adv_win = win_base >> 60;  adv_line = win_base[59:45]; end
            4'd5: begin adv_win = win_base >> 75;  adv_line = win_base[74:60]; end
            4'd6: begin adv_win = win_base >> 90;  adv_line = win_base[89:75]; end
            4'd7: begin adv_win = 105'd0;          adv_line = win_base[104:90]; end
            default: begin adv_win = 105'd0;       adv_line = 15'd0; end
        endcase
    end
    // Keep the mask of a stored line that opens during a teardown, so that it
    // stays counted until the teardown is done; no gather is sent for it
    wire [3:0]   adv_mask = adv_line[3:0];
    wire         adv_gather = (adv_mask != 4'd0) & (adv_mask != 4'b1111);

    // Far gap after an advance, from the WF's gap when a WF completes the
    // line. A refill is needed only once the far list head reaches the new
    // window, and a gap that runs below zero is held at zero.
    wire         wf_gap_used = s4_wf_merge & in_up & s4_gen_match;
    wire [8:0]   gap_base = wf_gap_used ? s4[661 +: 9] : in_gap;
    wire         far_base = wf_gap_used ? s4[547 + 106] : in_far;
    wire [9:0]   gap_left = {1'b0, gap_base} - {6'd0, skip};
    wire [8:0]   adv_gap = gap_left[9] ? 9'd0 : gap_left[8:0];
    wire         far_near = far_base & (gap_left[9] | (gap_left[8:3] == 6'd0));

    // Window line that the record or line falls in, with both hits from S3
    wire [2:0]   jw3 = loop_advanced ? s4_jw3_skip : s4_j3;
    wire [3:0]   bit_s = s4_bit_s;
    wire [7:0]   line_hit;
    wire [7:1]   line_dup;
    wire [7:1]   line_full;
    wire [14:0]  wline_part [1:7];

    // Check every window line in parallel and pick the one hit. Only
    // records use the duplicate and full checks, so they read the incoming
    // window without the nodes that a WF brings.
    generate
        for (w = 0; w < 8; w = w + 1) begin : window_line
            assign line_hit[w] = loop_advanced ? s4_hit_skip[w] : s4_hit[w];
            if (w > 0) begin : check
                wire [14:0] entry = in_win[15*(w-1) +: 15];
                assign line_dup[w] = entry[4] | (|(entry[3:0] & bit_s));
                assign line_full[w] = ((entry[3:0] | bit_s) == 4'b1111);
                assign wline_part[w] = {15{line_hit[w]}} & entry;
            end
        end
    endgenerate

    wire [14:0]  wline = wline_part[1] | wline_part[2] | wline_part[3] | wline_part[4] |
                         wline_part[5] | wline_part[6] | wline_part[7];
    wire         j_open = line_hit[0];
    wire         j_window = |line_hit[7:1];
    wire         rec_dup = |(line_hit[7:1] & line_dup);
    wire         rec_full = |(line_hit[7:1] & line_full);
    wire [3:0]   merged_now = in_fill & ~in_pend;
    wire [1:0]   first_empty = ~merged_now[0] ? 2'd0 : ~merged_now[1] ? 2'd1 :
                               ~merged_now[2] ? 2'd2 : 2'd3;

    // An in-order record may take a store entry only while the store has
    // room beyond what early credits can claim. Otherwise it waits for the
    // gather or store-out of its open line, which pend shows is on its way.
    wire         order_defer = s4[654] & ~order_room & (in_pend != 4'd0);

    // Free entries at hand for S4, refilled below. S4 uses the one that the
    // pick register points to.
    reg [9:0]   spare_a, spare_b;
    reg         spare_a_valid, spare_b_valid;
    reg         spare_pick;
    reg         want_spare;
    wire [9:0]  spare0 = spare_pick ? spare_b : spare_a;
    wire        spare0_valid = spare_pick ? spare_b_valid : spare_a_valid;

    // Window update of S4, as flat terms per window line. A record that
    // reaches a window line, and a GM of a window line, change only the
    // line that they hit, so each line needs only its own duplicate and
    // full checks and not the OR over all seven.
    wire         stale_now = loop_advanced ? s4_stale_advanced : s4_stale;
    wire         gen_match = s4_gen_match;

    // Records that an outstanding refill may change: stale ones, far ones,
    // those of window lines from the far gap on, those of an open line that
    // comes from the far list, and one that would complete the open line
    // before the WF lands
    wire [7:0]   gap_above = (in_gap[8:3] == 6'd0) ? (8'hFF << in_gap[2:0]) : 8'd0;
    wire         rp_reach = stale_now | s4_stale | ~(j_open | j_window) |
                            (|(line_hit[7:1] & gap_above[7:1])) |
                            (j_open & (gap_above[0] | ((in_fill == ~bit_s) & (in_pend == 4'd0))));
    wire         rp_defer = in_rp & rp_reach;

    wire         rec_clear = s4_rec_near & in_up & ~in_td & ~held_behind & ~stale_now;
    wire         rec_window = rec_clear & ~rp_defer;
    wire         gm_window = s4_gm_near & in_up & gen_match;
    wire         wf_jump = s4_wf_jump & in_up & gen_match;
    wire         init_now = s4_valid & (s4_kind == OP_INIT);
    wire [104:0] win_next;
    wire [6:0]   passing_next;

    generate
        for (w = 1; w < 8; w = w + 1) begin : window_next
            wire [14:0] entry = win_base[15*(w-1) +: 15];
            wire        fresh = line_hit[w] & ~line_dup[w];

            // Take the refill hold of this line alone, which is what the
            // deferral of a record that hits it reduces to, so that the far
            // gap reaches the window by two levels
            wire        line_ready = rec_clear & ~(in_rp & (gap_above[w] | s4_stale));
            wire [14:0] updated =
                (fresh & line_full[w] & line_ready)  ? {entry[14:4], 4'b1111} :
                (fresh & ~line_full[w] & line_ready & ~order_defer & spare0_valid) ?
                                                       {spare0, 1'b0, entry[3:0] | bit_s} :
                (line_hit[w] & gm_window)            ? {entry[14:5], 5'b10000} : entry;
            assign win_next[15*(w-1) +: 15] = init_now ? 15'd0 :
                                              wf_jump ? s4_aux[15*(w-1) +: 15] : updated;

            // Mark the lines that the next advance passes: written ones, and
            // leaving ones, whether they were or a record makes them so now
            assign passing_next[w-1] = init_now ? 1'b0 :
                                       wf_jump ? (s4_aux[15*(w-1) + 4] |
                                                  (s4_aux[15*(w-1) +: 4] == 4'b1111)) :
                                       (line_hit[w] & gm_window) | entry[4] |
                                       (entry[3:0] == 4'b1111) |
                                       (fresh & line_full[w] & line_ready);
        end
    endgenerate

    // Completion of the open line by a record, a GM or a WF merge
    wire         gm_open = gm_window & j_open;
    wire         wf_open = s4_wf_merge & in_up & gen_match;
    wire         open_complete =
        (rec_clear & ~in_rp & j_open & (in_fill == ~bit_s) & (in_pend == 4'd0)) |
        ((gm_open | wf_open) & ((in_fill | s4_mask) == 4'b1111) & ((in_pend & ~s4_mask) == 4'd0));

    // Deferral, order wait and refill start of S4, as flat terms. A record
    // reaches the far case when it is stale without the advance ahead but
    // not after it, or when it hits neither the open line nor the window.
    wire         rec_live = s4_rec_good & in_up & ~in_td;
    wire         rec_far = rec_live & ~in_rp & ~held_behind & ~stale_now &
                           (s4_stale | (~j_open & ~j_window));
    wire         window_free = |(line_hit[7:1] & ~line_dup & ~line_full);
    wire         order_wait_now = order_defer & ((rec_window & window_free) | rec_far);
    wire         defer_record = (rec_live & (rp_defer | s4_defer_behind)) | order_wait_now | s4_squash;
    wire         refill_start = open_complete & ~in_td & far_near &
                                (~in_rp | (s4_kind == OP_WF));

    // A record that fills the last empty slot while others wait for their
    // gather claims the line
    wire         carry_open = (in_fill == ~bit_s) & (in_pend != 4'd0);

    // Partial image of the open line, which moves the written index. A line
    // whose slots are all filled sends none, since its full image follows
    // into the place that its last record reserved.
    wire         open_claimed = in_fill == 4'b1111;

    // A claimed line that is not leaving waits for its gather, whose GM or
    // WF fills the place. An init over it fills the place with a void image.
    wire         claim_waits = open_claimed & (in_pend != 4'b1111);
    wire         complete_claimed = open_complete & claim_waits &
                                    (((s4_kind == OP_GM) & ~s4_aux[105]) | (s4_kind == OP_WF));
    wire         claim_void = (s4_kind == OP_INIT) & s4[659] & in_up & claim_waits;
    wire         claim_fill = complete_claimed | claim_void;
    wire         partial_open = ((gm_open & in_td) | (s4_flush & in_up & (merged_now != 4'd0))) &
                                ~open_claimed;
    wire         written_moves = partial_open & (first_empty > in_wslot);

    // Decisions of S4
    reg [143:0] ctx_kept;
    reg [3:0]   wmask;
    reg         empty_now;
    reg         empty_lap;
    reg         line_adv;
    reg         img_direct;
    reg         o_valid;
    reg         o_kind;
    reg         o_partial;
    reg         o_pois;
    reg [13:0]  o_line;
    reg [15:0]  o_written;
    reg         c_valid;
    reg [2:0]   c_kind;
    reg [1:0]   c_line_sel;
    reg [9:0]   c_head;
    reg [3:0]   c_mask;
    reg         c_far;
    reg         c_purge;
    reg         a_take;
    reg         l_write;
    reg [43:0]  l_data;
    reg         st_write;
    reg         e_valid;
    reg [7:0]   e_code;
    reg [31:0]  e_detail;
    reg [3:0]   q_count;
    reg         defer_now;
    reg         order_wait;
    reg         refill_now;
    reg         refill_done;
    reg         frame_end;
    reg         st_valid;
    reg         dn_valid;
    reg         dn_teardown;

    // Working fields
    reg         up, td, rp, far, pois, gen;
    reg [8:0]   gap;
    reg [1:0]   wslot;
    reg [3:0]   fill, pend;
    reg [13:0]  open;
    reg         complete;
    reg         reject;
    reg         claim;

    always @(*) begin
        up = in_up; td = in_td; rp = in_rp; far = in_far; pois = in_pois; gen = in_gen;
        gap = in_gap;
        wslot = in_wslot; fill = in_fill; pend = in_pend; open = in_open;
        wmask = 4'd0;
        empty_now = 1'b0;
        empty_lap = 1'b0;
        line_adv = 1'b0;
        img_direct = 1'b0;
        o_valid = 1'b0;
        o_kind = 1'b0;
        o_partial = 1'b0;
        o_pois = 1'b0;
        o_line = in_open;
        o_written = {in_open, in_wslot};
        c_valid = 1'b0;
        c_kind = CMD_GATHER;
        c_line_sel = 2'd0;
        c_head = wline[14:5];
        c_mask = wline[3:0];
        c_far = 1'b0;
        c_purge = 1'b0;
        a_take = 1'b0;
        l_write = 1'b0;
        l_data = {2'b00, s4_slot, 30'd0, wline[14:5]};
        st_write = 1'b0;
        e_valid = 1'b0;
        e_code = 8'd0;
        e_detail = 32'd0;
        q_count = 4'd0;
        defer_now = defer_record;
        order_wait = order_wait_now;
        refill_now = refill_start;
        refill_done = 1'b0;
        frame_end = 1'b0;
        st_valid = 1'b0;
        dn_valid = 1'b0;
        dn_teardown = 1'b0;
        complete = open_complete;
        reject = 1'b0;
        claim = 1'b0;

        if (s4_valid) begin
            if (s4_ecc_uncorrectable && in_up && s4_kind != OP_INIT)
                pois = 1'b1;

            case (s4_kind)
                OP_REC: begin
                    frame_end = s4[655];
                    if (s4_squash) begin
                        frame_end = 1'b0;
                    end else if (s4_reject != 8'd0) begin
                        reject = 1'b1;
                        e_code = s4_reject;
                    end else if (!in_up || in_td) begin
                        reject = 1'b1;
                        e_code = 8'h03;
                    end else if (rp_defer || s4_defer_behind) begin
                        frame_end = 1'b0;
                    end else if (loop_advanced ? s4_stale_advanced : s4_stale) begin
                        reject = 1'b1;
                        e_code = 8'h01;
                    end else if (!s4_stale && j_open) begin
                        // Merge into the open line
                        if (|(in_fill & bit_s)) begin
                            reject = 1'b1;
                            e_code = 8'h02;
                        end else begin
                            // Claim a line whose gather is still out with its
                            // last record, so that the gather's GM fills the
                            // line's reserved place
                            fill = in_fill | bit_s;
                            wmask = bit_s;
                            claim = carry_open;
                            q_count[0] = 1'b1;
                        end
                    end else if (!s4_stale && j_window) begin
                        // Store in a window line
                        if (rec_dup) begin
                            reject = 1'b1;
                            e_code = 8'h02;
                        end else if (rec_full) begin
                            c_valid = 1'b1;
                            c_kind = CMD_STOREOUT;
                            c_line_sel = 2'd1;
                            q_count[0] = 1'b1;
                        end else if (order_defer) begin
                            frame_end = 1'b0;
                        end else if (!spare0_valid) begin
                            reject = 1'b1;
                            e_code = 8'h01;
                            e_detail = 32'd1;
                        end else begin
                            a_take = 1'b1;
                            l_write = 1'b1;
                            st_write = 1'b1;
                            q_count[0] = 1'b1;
                        end
                    end else begin
                        // Send a far record to the engine
                        if (order_defer) begin
                            frame_end = 1'b0;
                        end else if (!spare0_valid) begin
                            reject = 1'b1;
                            e_code = 8'h01;
                            e_detail = 32'd1;
                        end else begin
                            a_take = 1'b1;
                            st_write = 1'b1;
                            far = 1'b1;
                            // Keep the nearest far line, which the engine
                            // may still reject
                            if (!in_far || rec_gap < in_gap)
                                gap = rec_gap;
                            c_valid = 1'b1;
                            c_kind = CMD_FAR;
                            c_head = spare0;
                        end
                    end
                    if (reject) begin
                        e_valid = 1'b1;
                        q_count[3] = 1'b1;
                    end
                end

                OP_GM: begin
                    if (in_up && gen_match) begin
                        // Send a far line that completed in the store as it is,
                        // wherever the open line has moved meanwhile; a refill
                        // finds the line as a run
                        if (j_open && !s4_aux[106]) begin
                            fill = in_fill | s4_mask;
                            pend = in_pend & ~s4_mask;
                            wmask = s4_mask;
                            pois = pois | s4_pois;
                            // A completing GM sends its full image below
                            if (in_td && !open_claimed) begin
                                o_valid = 1'b1;
                                o_partial = 1'b1;
                                o_pois = pois;
                            end
                        end else begin
                            o_valid = 1'b1;
                            o_line = s4_op_line;
                            o_pois = s4_pois;
                            img_direct = 1'b1;
                        end
                    end
                end

                OP_WF: begin
                    refill_done = 1'b1;
                    if (in_up && gen_match) begin
                        rp = 1'b0;
                        far = s4_aux[106];
                        gap = s4[661 +: 9];
                        if (s4_aux[105]) begin
                            open = s4_op_line;
                            fill = s4_mask;
                            pend = 4'd0;
                            wslot = 2'd0;
                            pois = s4_pois;
                            empty_now = 1'b1;
                            empty_lap = s4_op_line[s4_k - 4'd2];
                            wmask = s4_mask;
                            o_valid = 1'b1;
                            o_kind = 1'b1;
                            o_line = s4_op_line;
                            o_written = {s4_op_line, 2'b00};
                        end else begin
                            fill = in_fill | s4_mask;
                            pend = in_pend & ~s4_mask;
                            wmask = s4_mask;
                            pois = pois | s4_pois;
                        end
                    end
                end

                OP_TL: begin
                    if (gen_match) begin
                        o_valid = 1'b1;
                        o_partial = 1'b1;
                        o_line = s4_op_line;
                        o_pois = s4_pois;
                        img_direct = 1'b1;
                    end
                end

                OP_TD: begin
                    if (gen_match) begin
                        o_valid = 1'b1;
                        o_kind = 1'b1;
                        up = 1'b0;
                        td = 1'b0;
                        dn_valid = 1'b1;
                        dn_teardown = 1'b1;
                    end
                end

                OP_FLUSH: begin
                    if (!in_up) begin
                        dn_valid = (s4[658:657] != FLUSH_TIMEOUT);
                        dn_teardown = (s4[658:657] == FLUSH_TEARDOWN);
                    end else begin
                        if (merged_now != 4'd0 && !open_claimed) begin
                            o_valid = 1'b1;
                            o_partial = 1'b1;
                            o_pois = pois;
                        end
                        if (s4[658:657] == FLUSH_TEARDOWN) begin
                            if (!in_td) begin
                                td = 1'b1;
                                c_valid = 1'b1;
                                c_kind = CMD_TEARDOWN;
                                c_far = in_far;
                            end
                        end else begin
                            dn_valid = (s4[658:657] != FLUSH_TIMEOUT);
                        end
                    end
                end

                OP_INIT: begin
                    c_valid = 1'b1;
                    c_kind = CMD_PURGE;
                    c_far = in_far & s4[659];
                    c_purge = s4[659];
                    up = 1'b1; td = 1'b0; rp = 1'b0; far = 1'b0; pois = 1'b0;
                    gap = 9'd0;
                    // Start a new generation only over a trusted context, so that
                    // operations still on their way for its old life are dropped
                    gen = s4[659] ? ~in_gen : 1'b0;
                    wslot = 2'd0; fill = 4'd0; pend = 4'd0; open = 14'd0;
                    empty_now = 1'b1;
                    empty_lap = 1'b0;
                end

                default: begin
                    st_valid = 1'b1;
                end
            endcase

            // Partial image of the open line moves the written index
            if (written_moves) begin
                wslot = first_empty;
                o_written = {in_open, first_empty};
            end

            // Send the image of a complete open line. The context of the
            // advance is chosen after the S4 register (see below).
            if (complete) begin
                o_valid = 1'b1;
                o_partial = 1'b0;
                o_line = in_open;
                o_pois = pois;
                line_adv = 1'b1;
                o_written = {adv_open, 2'b00};
            end
        end

        ctx_kept = 144'd0;
        ctx_kept[C_UP] = up;
        ctx_kept[C_TD] = td;
        ctx_kept[C_RP] = rp;
        ctx_kept[C_FAR] = far;
        ctx_kept[C_POIS] = pois;
        ctx_kept[C_WSLOT +: 2] = wslot;
        ctx_kept[C_FILL +: 4] = fill;
        ctx_kept[C_PEND +: 4] = pend;
        ctx_kept[C_OPEN +: 14] = open;
        ctx_kept[C_WIN +: 105] = win_next;
        ctx_kept[C_GEN] = gen;
        ctx_kept[C_GAP +: 9] = gap;
    end

    // Keep an outstanding refill through the advance, or start one
    wire moved_refill = ctx_kept[C_RP] | (~in_td & far_near);

    // Work out the skip count of the operation behind from this result, with
    // the advance taken apart so that the completion only picks one of two
    wire [3:0]  skip_kept = skip_of(passing_next | s3_merge_written, td);
    wire [3:0]  skip_moved = skip_of(passing_after(passing_bits, in_td) | s3_merge_written, in_td);
    // Register both counts and let a copy of the registered completion pick
    // one, since the completion is too late to select them here
    (* keep *)
    always @(posedge clk) begin
        skip_moved_reg <= s3_same_skip ? skip_moved : s3_skip_base;
        behind_moved_reg <= s3_same_skip ? skip_moved : s3_skip_base;
        skip_kept_reg <= s3_same_skip ? skip_kept : s3_skip_base;
        behind_kept_reg <= s3_same_skip ? skip_kept : s3_skip_base;
        skip_pick <= complete;
        behind_pick <= complete;
    end

    // Decode the kind and check the generation of the operation behind a
    // stage early, so that the terms of S4 start from registers
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            s4_rec_good <= 1'b0;
            s4_rec_near <= 1'b0;
            s4_gm_near <= 1'b0;
            s4_wf_merge <= 1'b0;
            s4_wf_jump <= 1'b0;
            s4_flush <= 1'b0;
        end else begin
            s4_rec_good <= s3_valid & (b_kind(s3) == OP_REC) & (s3_reject == 8'd0);
            s4_rec_near <= s3_valid & (b_kind(s3) == OP_REC) & (s3_reject == 8'd0) & ~s3_stale;
            s4_gm_near <= s3_valid & (b_kind(s3) == OP_GM) & ~s3[547 + 106];
            s4_wf_merge <= s3_valid & (b_kind(s3) == OP_WF) & ~s3[547 + 105];
            s4_wf_jump <= s3_valid & (b_kind(s3) == OP_WF) & s3[547 + 105];
            s4_flush <= s3_valid & (b_kind(s3) == OP_FLUSH);
        end
    end

    (* keep *)
    always @(posedge clk)
        s4_gen_match <= s3[660] == (s3_same_ctx ? ctx_kept[C_GEN] : s3_base_ctx[C_GEN]);

    // Work out the hits of the operation behind, now in S3, against this
    // operation's advance as well as without one. The skip count is a
    // register, so each hit is a compare of the low distance bits with a
    // value that is ready at the start of the cycle, and the registered
    // completion chooses in S4. No carry chain or context loop is in either
    // path.
    wire [3:0]  skip_behind = behind_pick ? behind_moved_reg : behind_kept_reg;
    wire [3:0]  behind_low = s3_lines[3:0];
    reg  [7:0]  behind_hit;
    reg  [7:0]  behind_hit_skip;
    integer     h;
    always @(*) begin
        for (h = 0; h < 8; h = h + 1) begin
            behind_hit[h] = s3_close & (behind_low == h[3:0]);
            behind_hit_skip[h] = s3_close & (behind_low == h[3:0] + skip_behind);
        end
    end
    wire        behind_below = s3_close & (behind_low < skip_behind);
    wire        behind_e3_below = skip_behind[3] | (s3_gap[2:0] < skip_behind[2:0]);

    always @(posedge clk) begin
        s4_hit <= behind_hit;
        s4_hit_skip <= behind_hit_skip;
        s4_jw3_skip <= s3_gap[2:0] - skip_behind[2:0];
        s4_gap <= gap_of(s3_lines);
        s4_gap_skip <= gap_of((s3_lines - {10'd0, skip_behind}) & s3_gap_mask);
    end

    // Register what the operation behind needs of this decision, each beside
    // the context stage: whether it follows an advance or a deferral of its
    // queue, and whether it is stale after the advance
    (* keep *)
    always @(posedge clk) begin
        s4_advanced_behind <= s3_same_ctx & complete;
        s4_defer_behind <= (s3_follow | (s3_same_ctx & defer_now)) & ~s3[656];
        s4_stale_epoch <= s3[670] != (defer_epoch ^ defer_rewind);
        s4_stale_advanced <= (~s3_stale & behind_below) |
                             (s3_stale & ~(s3_near & behind_e3_below));
    end

    // Keep two free entries at hand, so that an allocation in S4 does not
    // reach into the engine's free list in the same cycle. A take only
    // clears the valid bit of the picked entry and turns the pick to the
    // other one, so that the entry registers load from the free list alone.
    // The pick points to a valid entry whenever there is one, so a new entry
    // goes to the picked place if it is empty and to the other place if not.
    wire        fill_b = spare_pick ^ spare0_valid;
    assign free_take = want_spare & free_valid;
    assign spare_count = {1'b0, spare_a_valid} + {1'b0, spare_b_valid};

    always @(posedge clk) begin
        if (free_take & ~fill_b)
            spare_a <= free_entry;
        if (free_take & fill_b)
            spare_b <= free_entry;
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            spare_a_valid <= 1'b0;
            spare_b_valid <= 1'b0;
            spare_pick <= 1'b0;
            want_spare <= 1'b0;
        end else begin
            spare_a_valid <= (spare_a_valid & ~(a_take & ~spare_pick)) | (free_take & ~fill_b);
            spare_b_valid <= (spare_b_valid & ~(a_take & spare_pick)) | (free_take & fill_b);
            spare_pick <= spare_pick ^ a_take;
            want_spare <= ({1'b0, spare_a_valid} + {1'b0, spare_b_valid} + {1'b0, free_take}
                           - {1'b0, a_take}) < 2'd2;
        end
    end

    // Select the base line from RAM or an older operation. Each 32-bit
    // column of the line has its own copy of the select register, kept
    // through synthesis, because one select driving all 512 bits congested
    // the routing around the pipeline.
    wire [511:0] s4_base_line;
    genvar c;
    generate
        for (c = 0; c < 16; c = c + 1) begin : base_column
            // Keep FSM extraction off the copies, since yosys 0.69 crashes in
            // fsm_extract on a kept register of this shape
            (* fsm_encoding = "none" *)
            reg [2:0] line_sel;
            (* keep *)
            always @(posedge clk)
                line_sel <= s3_line_sel;

            assign s4_base_line[32*c +: 32] =
                (line_sel == 3'd1) ? s6_line[32*c +: 32] :
                (line_sel == 3'd2) ? s7_line[32*c +: 32] :
                (line_sel == 3'd3) ? s8_line[32*c +: 32] :
                (line_sel == 3'd4) ? s9_line[32*c +: 32] : s4_dec_line[32*c +: 32];
        end
    endgenerate

    // S4 side effects on the store and counters
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            link_write <= 1'b0;
            evt3_push <= 1'b0;
            status_valid <= 1'b0;
            done_valid <= 1'b0;
            done_teardown <= 1'b0;
        end else begin
            link_write <= l_write;
            evt3_push <= e_valid | (|q_count);
            status_valid <= st_valid;
            done_valid <= dn_valid;
            done_teardown <= dn_teardown;
        end
    end

    always @(posedge clk) begin
        link_addr <= spare0;
        link_data <= l_data;
        evt3_bits <= {q_count, e_valid, e_code, s4_queue, b_index(s4), e_detail};
        status_data <= {in_open, in_wslot, in_open, 2'b00};
        done_queue <= s4_queue;
    end

    // ------------------------------------------------------------------
    // S5 merge
    // ------------------------------------------------------------------
    reg         s5_o_valid, s5_o_kind, s5_o_partial, s5_o_pois;
    reg         s5_o_reserve, s5_o_fill, s5_o_open;
    reg [143:0] s5_kept_ctx;
    reg         s5_moved_head;
    wire [7:0]  s5_moved;
    reg         s5_o_moved;
    reg [13:0]  s5_moved_open;
    reg [3:0]   s5_moved_mask;
    reg         s5_moved_refill;
    reg [8:0]   s5_moved_gap;
    reg [104:0] s5_moved_window;
    reg [13:0]  s5_o_line;
    reg [15:0]  s5_o_written;
    reg [3:0]   s5_k;
    reg         s5_st_write;
    reg [9:0]   s5_st_addr;
    reg [127:0] s5_entry;
    reg         s5_ecc_corrected, s5_ecc_uncorrectable;
    reg [2:0]   s5_bad_word;
    reg [7:0]   s5_bad_syndrome;
    reg [13:0]  s5_line_start;
    reg         s5_c_valid;
    reg         s5_c_advance;
    reg         s5_c_refill;
    reg [9:0]   s5_c_adv_head;
    reg [3:0]   s5_c_adv_mask;
    reg         s5_c_adv_gather;
    reg [2:0]   s5_c_kind;
    reg [1:0]   s5_c_line_sel;
    reg [9:0]   s5_c_head;
    reg [3:0]   s5_c_mask;
    reg         s5_c_far;
    reg         s5_c_purge;
    reg         s5_c_gen;
    reg [2:0]   s5_c_jw;
    reg [1:0]   s5_c_slot;
    reg [13:0]  s5_c_adv_open;
    reg [104:0] s5_c_window;

    always @(posedge clk or posedge rst) begin
        if (rst)
            s5_valid <= 1'b0;
        else
            s5_valid <= s4_valid;
    end

    always @(posedge clk) begin
        s5 <= s4;
        if (s4_kind == OP_REC)
            s5[541:30] <= {4{s4_entry}};
        s5_kept_ctx <= ctx_kept;
        s5_moved_open <= adv_open;
        s5_moved_mask <= adv_mask;
        s5_moved_refill <= moved_refill;
        s5_moved_gap <= adv_gap;
        s5_moved_window <= adv_win;
        s5_base_line <= s4_base_line;
        s5_o_valid <= o_valid;
        s5_o_kind <= o_kind;
        // Reserve the output place of a line that leaves by a store-out or
        // is claimed, and mark the operation that fills it. The place of a
        // claimed line finds its image by queue, the others in order.
        s5_o_reserve <= (c_valid & (c_kind == CMD_STOREOUT)) | claim;
        s5_o_fill <= ((s4_kind == OP_GM) & s4_aux[105]) | claim_fill;
        s5_o_open <= claim | claim_fill;
        s5_o_partial <= o_partial;
        s5_o_pois <= o_pois;
        s5_o_line <= o_line;
        s5_o_written <= o_written;
        s5_k <= s4_k;
        s5_st_write <= st_write;
        s5_st_addr <= spare0;
        s5_entry <= s4_entry;
        s5_ecc_corrected <= s4_ecc_corrected & in_up & (s4_kind != OP_INIT);
        s5_ecc_uncorrectable <= s4_ecc_uncorrectable & in_up & (s4_kind != OP_INIT);
        s5_bad_word <= s4_bad_word;
        s5_bad_syndrome <= s4_bad_syndrome;
        s5_line_start <= in_open;
        s5_c_valid <= c_valid;
        s5_c_advance <= complete & ~in_td & (moved_refill | adv_gather);
        s5_c_refill <= moved_refill;
        s5_c_adv_head <= adv_line[14:5];
        s5_c_adv_mask <= adv_mask;
        s5_c_adv_gather <= adv_gather;
        s5_c_kind <= c_kind;
        s5_c_line_sel <= c_line_sel;
        s5_c_head <= c_head;
        s5_c_mask <= c_mask;
        s5_c_far <= c_far;
        s5_c_purge <= c_purge;
        s5_c_gen <= in_gen;
        s5_c_jw <= jw3;
        s5_c_slot <= s4_slot;
        s5_c_adv_open <= adv_open;
        s5_c_window <= in_win;
    end

    // Keep the context for the operation behind only when it has the same
    // queue, and clear it through the reset input otherwise. The select is a
    // register, so the clear is off the loop. Both forms of the result are
    // kept, so that the completion drives one register here instead of
    // every context bit.
    (* keep *)
    always @(posedge clk) begin
        s5_loop_head <= s3_same_head ? ctx_kept[C_WIN - 1:0] : {C_WIN{1'b0}};
        s5_loop_tail <= s3_same_head ? ctx_kept[143:C_WIN + 105] : 10'd0;
        s5_loop_moved_head <= complete;
        s5_loop_open <= s3_same_head ? adv_open : 14'd0;
        s5_loop_mask <= s3_same_head ? adv_mask : 4'd0;
        s5_loop_refill <= s3_same_head & moved_refill;
        s5_loop_gap <= s3_same_head ? adv_gap : 9'd0;
        s5_moved_head <= complete;
        s5_o_moved <= complete;
    end

    generate
        for (w = 0; w < 7; w = w + 1) begin : loop_window
            reg [14:0] kept_line, moved_line;
            reg        same, moved, moved_s5;
            (* keep *)
            always @(posedge clk) begin
                same <= s3_valid & (b_queue(s3) == b_queue(s2));
                kept_line <= same ? ctx_kept[C_WIN + 15*w +: 15] : 15'd0;
                moved_line <= same ? adv_win[15*w +: 15] : 15'd0;
                moved <= complete;
                moved_s5 <= complete;
            end
            assign s5_loop_kept[C_WIN + 15*w +: 15] = kept_line;
            assign s5_loop_window[15*w +: 15] = moved_line;
            assign s5_loop_moved[w + 1] = moved;
            assign s5_moved[w + 1] = moved_s5;
        end
    endgenerate
    assign s5_loop_moved[0] = s5_loop_moved_head;
    assign s5_moved[0] = s5_moved_head;
    assign s5_loop_kept[C_WIN - 1:0] = s5_loop_head;
    assign s5_loop_kept[143:C_WIN + 105] = s5_loop_tail;

    assign s5_ctx = advanced_of(s5_kept_ctx, s5_moved_open, s5_moved_mask, s5_moved_refill,
                                s5_moved_gap, s5_moved_window, s5_moved);

    // Merge the slots; the line loop
    wire [511:0] s5_data = b_data(s5);
    wire         s5_new_lap = s5_c_adv_open[s5_k - 4'd2];
    wire [511:0] s5_line_next;
    wire [511:0] s5_image;

    // Copy the merge selects to every column, as for the base line. The lap
    // bit of an empty line is bit 127 of each slot, so only the top column
    // of a slot keeps a copy of the two lap bits.
    generate
        for (c = 0; c < 16; c = c + 1) begin : merge_column
            reg loop, use_empty, write_slot, advance, direct;
            (* keep *)
            always @(posedge clk) begin
                loop <= s4_loop_line;
                use_empty <= empty_now;
                write_slot <= wmask[c / 4];
                advance <= line_adv;
                direct <= img_direct;
            end

            wire [31:0] empty_word;
            wire [31:0] next_word;
            if (c % 4 == 3) begin : lap
                reg empty_lap_copy;
                (* keep *)
                always @(posedge clk)
                    empty_lap_copy <= empty_lap;
                assign empty_word = {empty_lap_copy, 31'd0};
                assign next_word = {s5_new_lap, 31'd0};
            end else begin : plain
                assign empty_word = 32'd0;
                assign next_word = 32'd0;
            end

            wire [31:0] source = loop ? s6_line[32*c +: 32] : s5_base_line[32*c +: 32];
            wire [31:0] start = use_empty ? empty_word : source;
            wire [31:0] merged = write_slot ? s5_data[32*c +: 32] : start;
            assign s5_line_next[32*c +: 32] = advance ? next_word : merged;
            assign s5_image[32*c +: 32] = direct ? s5_data[32*c +: 32] : merged;
        end
    endgenerate

    // Assemble the engine command in S5
    wire [13:0] s5_line_mask = 14'h3FFF >> (4'd15 - s5_k);
    // Choose the gather or refill of an advance here rather than in S4,
    // which is the slowest stage
    wire        s5_cmd_valid = s5_c_valid | s5_c_advance;
    wire [2:0]  s5_cmd_kind = !s5_c_advance ? s5_c_kind : s5_c_refill ? CMD_REFILL : CMD_GATHER;
    wire [1:0]  s5_cmd_line_sel = s5_c_advance ? 2'd2 : s5_c_line_sel;
    wire [9:0]  s5_cmd_head = s5_c_advance ? s5_c_adv_head : s5_c_head;
    wire [3:0]  s5_cmd_mask = !s5_c_advance ? s5_c_mask : s5_c_adv_gather ? s5_c_adv_mask : 4'd0;
    wire [13:0] s5_c_line = (s5_cmd_line_sel == 2'd1) ? (s5_line_start + {11'd0, s5_c_jw}) & s5_line_mask :
                            (s5_cmd_line_sel == 2'd2) ? s5_c_adv_open : s5_line_start;

    always @(posedge clk or posedge rst) begin
        if (rst)
            cmd_push <= 1'b0;
        else
            cmd_push <= s5_valid & s5_cmd_valid;
    end

    always @(posedge clk)
        cmd_bits <= {s5_entry, s5_c_purge, s5_c_far, s5_c_window, b_index(s5), s5_c_slot,
                     s5_cmd_mask, s5_cmd_head, s5_c_line, s5_k, s5_c_gen, b_queue(s5), s5_cmd_kind};

    // Count the commands of S5 and of the push register with the FIFO
    wire [4:0]  cmd_ahead = cmd_count + {4'd0, cmd_push} + {4'd0, s5_valid & s5_cmd_valid};

    // Compare the queue of each command pushed with those of the two before.
    // Far inserts are left out, since no open line waits for them.
    reg  [10:0] cmd_queue_last;
    reg  [10:0] cmd_queue_before;
    reg         cmd_repeat_last;
    reg         cmd_repeat_before;
    reg  [4:0]  cmd_far_since;

    // Count the far inserts pushed since the newest other command, so that
    // the compares hold only while those commands still wait
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            cmd_queue_last <= 11'd0;
            cmd_queue_before <= 11'd0;
            cmd_repeat_last <= 1'b0;
            cmd_repeat_before <= 1'b0;
            cmd_far_since <= 5'd0;
        end else if (cmd_push && cmd_bits[2:0] != CMD_FAR) begin
            cmd_queue_last <= cmd_bits[13:3];
            cmd_queue_before <= cmd_queue_last;
            cmd_repeat_last <= cmd_bits[13:3] == cmd_queue_last;
            cmd_repeat_before <= cmd_bits[13:3] == cmd_queue_before;
            cmd_far_since <= 5'd0;
        end else if (cmd_push && cmd_far_since != 5'd20) begin
            cmd_far_since <= cmd_far_since + 5'd1;
        end
    end

    wire [5:0] cmd_waiting = {1'b0, cmd_count} - {1'b0, cmd_far_since};
    wire cmd_repeat_waits = ~cmd_waiting[5] &
                            (((cmd_waiting[4:0] >= 5'd2) & cmd_repeat_last) |
                             ((cmd_waiting[4:0] >= 5'd3) & cmd_repeat_before));

    // Write the context from the S5 register, a cycle after the context
    // loop, so that the loop does not reach the write ports of the spread
    // context RAM. Forwarding covers the operation five ahead instead.
    always @(posedge clk or posedge rst) begin
        if (rst)
            ctx_write <= 1'b0;
        else
            ctx_write <= s5_valid;
    end

    always @(posedge clk) begin
        ctx_write_addr <= b_queue(s5);
        ctx_write_data <= s5_ctx;
    end

    // Encode the stored record
    wire [15:0] s5_entry_check;
    secded_encode store_encode_low (.data(s5_entry[63:0]), .check(s5_entry_check[7:0]));
    secded_encode store_encode_high (.data(s5_entry[127:64]), .check(s5_entry_check[15:8]));

    // ------------------------------------------------------------------
    // S6 write, and the forwarding tail S7 to S9
    // ------------------------------------------------------------------
    reg [143:0] s6_store_word;
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            s6_valid <= 1'b0;
            s7_valid <= 1'b0;
            store_write <= 1'b0;
            out_push <= 1'b0;
            out_reserve <= 1'b0;
            out_fill <= 1'b0;
            out_open <= 1'b0;
            evt4_push <= 1'b0;
            line_write <= 1'b0;
        end else begin
            s6_valid <= s5_valid;
            s7_valid <= s6_valid;
            store_write <= s5_valid & s5_st_write;
            // A GM that fills a reserved place pushes only the written index
            // that it moved
            out_push <= s5_valid & s5_o_valid & (~s5_o_fill | s5_o_moved);
            out_reserve <= s5_valid & s5_o_reserve;
            out_fill <= s5_valid & s5_o_fill;
            out_open <= s5_valid & s5_o_open;
            evt4_push <= s5_valid & (s5_ecc_corrected | s5_ecc_uncorrectable);
            line_write <= s5_valid;
        end
    end

    always @(posedge clk) begin
        s6 <= s5;
        s6_ctx <= s5_ctx;
        s6_line <= s5_line_next;
        s7_queue <= b_queue(s6);
        s7_ctx <= s6_ctx;
        s8_ctx <= s7_ctx;
        s7_line <= s6_line;
        s8_line <= s7_line;
        s9_line <= s8_line;
        store_addr <= s5_st_addr;
        s6_store_word <= {s5_entry_check, s5_entry};
        out_bits <= {s5_k, s5_o_written, s5_o_pois, s5_o_partial, s5_image, s5_o_line,
                     b_queue(s5), s5_o_kind | s5_o_fill};
        out_fill_void <= ~s5_o_valid;
        evt4_bits <= {4'd0, 1'b1, s5_ecc_uncorrectable ? 8'h0B : 8'h0A, b_queue(s5),
                      {s5_line_start, 2'b00}, 16'd0, s5_bad_syndrome, 5'd0, s5_bad_word};
        line_write_addr <= b_queue(s5);
    end

    assign store_data = s6_store_word;

    // Give the output queue the queue of S4 two cycles ahead, so that the
    // place of a claimed line is found in a register by the time its fill
    // arrives
    assign out_queue_ahead = b_queue(s4);

    // Encode the line for its write
    generate
        for (w = 0; w < 8; w = w + 1) begin : line_encode
            assign line_write_data[72*w +: 64] = s6_line[64*w +: 64];
            secded_encode encoder (.data(s6_line[64*w +: 64]),
                                   .check(line_write_data[72*w + 64 +: 8]));
        end
    endgenerate

    // ------------------------------------------------------------------
    // Deferral buffer, refill count and frame ends
    // ------------------------------------------------------------------
    wire [3:0] defer_count;
    reg        defer_pop;

    // Register a deferred record before it enters the buffer, since the
    // buffer slots sit away from the context stage. The holds below see the
    // registered push as a record in the buffer. A re-issued record that S4
    // defers again is not pushed, because it never left its slot.
    reg         defer_push;
    reg [156:0] defer_data;
    always @(posedge clk or posedge rst) begin
        if (rst)
            defer_push <= 1'b0;
        else
            defer_push <= defer_now & ~s4[656];
    end

    always @(posedge clk)
        defer_data <= {s4[655], s4[654], s4[157:3]};

    // Keep the buffer in LUT RAM with its head in a register. In flip-flops
    // its slot select took about a thousand LUTs whose nets led the
    // congestion of the routed device. A record leaves its slot only when it
    // has passed S4 without a deferral (commit). The read side runs ahead of
    // the commit, so records are re-issued every other cycle, and a record
    // deferred again winds the read side back to the commit point (rewind).
    reg  [3:0]   defer_write_ptr, defer_commit_ptr, defer_read_ptr, defer_load_ptr;
    reg          defer_head_valid;
    reg  [156:0] defer_head_word;
    reg  [156:0] defer_slots [0:7];
    reg          defer_commit;
    wire         defer_load_has = (defer_load_ptr != defer_write_ptr) | defer_push;
    wire         defer_load_bypass = defer_push & (defer_load_ptr == defer_write_ptr);
    wire         defer_load = (defer_pop | ~defer_head_valid) & ~defer_rewind & defer_load_has;
    wire [3:0]   defer_commit_next = defer_commit_ptr + {3'd0, defer_commit};

    assign defer_head = defer_head_word;
    assign defer_ready = defer_head_valid & ~defer_pop & ~defer_rewind;
    assign defer_count = defer_write_ptr - defer_commit_ptr;
    assign defer_empty = (defer_write_ptr == defer_commit_ptr);

    always @(posedge clk) begin
        if (defer_push)
            defer_slots[defer_write_ptr[2:0]] <= defer_data;
        if (defer_load)
            defer_head_word <= defer_load_bypass ? defer_data : defer_slots[defer_load_ptr[2:0]];
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            defer_write_ptr <= 4'd0;
            defer_commit_ptr <= 4'd0;
            defer_read_ptr <= 4'd0;
            defer_load_ptr <= 4'd0;
            defer_head_valid <= 1'b0;
        end else begin
            if (defer_push)
                defer_write_ptr <= defer_write_ptr + 4'd1;
            defer_commit_ptr <= defer_commit_next;
            if (defer_rewind) begin
                defer_read_ptr <= defer_commit_next;
                defer_load_ptr <= defer_commit_next;
                defer_head_valid <= 1'b0;
            end else begin
                if (defer_pop)
                    defer_read_ptr <= defer_read_ptr + 4'd1;
                if (defer_pop | ~defer_head_valid) begin
                    defer_head_valid <= defer_load_has;
                    if (defer_load_has)
                        defer_load_ptr <= defer_load_ptr + 4'd1;
                end
            end
        end
    end

    // Commit a re-issued record that passed S4, and rewind on one that S4
    // deferred again. Re-issued records still in flight behind it carry the
    // old epoch and change nothing in S4, so that they are issued again in
    // their order.
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            defer_commit <= 1'b0;
            defer_rewind <= 1'b0;
            defer_epoch <= 1'b0;
        end else begin
            defer_commit <= s4_valid & s4[656] & ~defer_now;
            defer_rewind <= s4_valid & s4[656] & defer_now & ~s4_squash;
            defer_epoch <= defer_epoch ^ defer_rewind;
        end
    end

    // Register whether a GM or WF is in S1 to S5, from the issue and S1 to
    // S4 of the cycle before, so that the re-issue check starts at a register
    always @(posedge clk or posedge rst) begin
        if (rst)
            engine_ahead <= 1'b0;
        else
            engine_ahead <= (take_eop & (eop_bits[2:0] == OP_GM | eop_bits[2:0] == OP_WF)) |
                            (s1_valid & (b_kind(s1) == OP_GM | b_kind(s1) == OP_WF)) |
                            (s2_valid & (b_kind(s2) == OP_GM | b_kind(s2) == OP_WF)) |
                            (s3_valid & (b_kind(s3) == OP_GM | b_kind(s3) == OP_WF)) |
                            (s4_valid & (s4_kind == OP_GM | s4_kind == OP_WF));
    end

    reg       refill_finished;
    reg [10:0] refill_seen_queue;

    // Register the queue of S4 with the refill start and end
    always @(posedge clk)
        refill_seen_queue <= s4_queue;

    // ------------------------------------------------------------------
    // Deferred queues and refills per queue
    // ------------------------------------------------------------------
    // Keep the queue of every deferred record beside the deferral buffer,
    // so that a later record of the same queue is deferred behind it. The
    // copy is written a cycle after the deferral, which keeps the deferral
    // decision of S4 off these registers; S3 compares with the record
    // deferred in the cycle before, and S4 defers a record right behind one
    // of its own queue that S4 has just deferred.
    // A record re-issued before the one in S3 was issued does not count,
    // since that record stays behind it unless it is deferred again, which
    // rewinds it. The re-issue is therefore marked 3 cycles after the take,
    // when an operation issued after it can first reach S3, and a rewind
    // drops the marks still on their way.
    reg [10:0] deferred_queue [0:7];
    reg [7:0]  deferred_valid;
    reg [7:0]  deferred_issued;
    reg [3:1]  issue_mark;
    reg [2:0]  issue_slot [1:3];
    reg        follow;
    integer    d;

    always @(*) begin
        follow = s5_deferred & (b_queue(s5) == b_queue(s3));
        for (d = 0; d < 8; d = d + 1)
            if (deferred_valid[d] && (!deferred_issued[d] || defer_rewind) &&
                deferred_queue[d] == b_queue(s3))
                follow = 1'b1;
    end
    assign s3_follow = follow;

    always @(posedge clk) begin
        if (defer_push)
            deferred_queue[defer_write_ptr[2:0]] <= b_queue(s5);
        issue_slot[1] <= defer_read_ptr[2:0];
        issue_slot[2] <= issue_slot[1];
        issue_slot[3] <= issue_slot[2];
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            s5_deferred <= 1'b0;
            deferred_valid <= 8'd0;
            deferred_issued <= 8'd0;
            issue_mark <= 3'd0;
        end else begin
            s5_deferred <= defer_now;
            issue_mark <= defer_rewind ? 3'd0 : {issue_mark[2:1], take_defer};
            for (d = 0; d < 8; d = d + 1) begin
                if (defer_push && defer_write_ptr[2:0] == d[2:0])
                    deferred_valid[d] <= 1'b1;
                else if (defer_commit && defer_commit_ptr[2:0] == d[2:0])
                    deferred_valid[d] <= 1'b0;
                if (defer_rewind || (defer_push && defer_write_ptr[2:0] == d[2:0]))
                    deferred_issued[d] <= 1'b0;
                else if (issue_mark[3] && issue_slot[3] == d[2:0])
                    deferred_issued[d] <= 1'b1;
            end
        end
    end

    // Keep the queues with a refill outstanding. When more refills are open
    // than the table holds, every queue counts as refilling until none is.
    reg [10:0] refill_queue [0:3];
    reg [3:0]  refill_valid;
    reg        refill_overflow;
    reg [3:0]  refill_set;
    reg [3:0]  refill_clear;
    reg        head_refilling;
    integer    r;

    // Keep beside every deferred record the refills of its queue that were
    // open when S4 deferred it, and re-issue it once those have finished.
    // A refill started later is checked in S4 as for a new record, because
    // every advance of a queue with a far list starts one, and waiting for
    // all of them held the records of lines it cannot change.
    reg [3:0]  refill_waits [0:7];
    reg [3:0]  waits_now;
    wire [2:0] head_slot_next = ~(defer_pop | ~defer_head_valid) ? defer_read_ptr[2:0] :
                                defer_load_ptr[2:0];
    wire [2:0] waits_slot = defer_push ? defer_write_ptr[2:0] : defer_commit_ptr[2:0];

    // Pick a free entry for a refill that started, and the entry of the
    // queue whose WF passed S4. Both are taken from the registered copies a
    // cycle after S4.

    always @(*) begin
        refill_set = 4'd0;
        refill_clear = 4'd0;
        for (r = 0; r < 4; r = r + 1) begin
            if (refill_started && !refill_valid[r] && refill_set == 4'd0)
                refill_set[r] = 1'b1;
            if (refill_finished && refill_valid[r] && refill_queue[r] == refill_seen_queue &&
                refill_clear == 4'd0)
                refill_clear[r] = 1'b1;
        end

        // Take the refills open for the record that S4 deferred a cycle ago
        for (r = 0; r < 4; r = r + 1)
            waits_now[r] = refill_valid[r] & ~refill_clear[r] & (refill_queue[r] == b_queue(s5));

        // Check the record that heads the buffer in the next cycle
        head_refilling = refill_overflow |
                         (|((defer_load_bypass ? waits_now : refill_waits[head_slot_next]) & ~refill_clear));
    end

    // Write the refills at the push, or in place at a rewind, since a record
    // that S4 defers again stays in its slot
    always @(posedge clk) begin
        for (d = 0; d < 8; d = d + 1)
            if ((defer_push | defer_rewind) && waits_slot == d[2:0])
                refill_waits[d] <= waits_now;
            else
                refill_waits[d] <= refill_waits[d] & ~refill_clear;
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            refill_valid <= 4'd0;
            refill_overflow <= 1'b0;
            defer_head_free <= 1'b0;
        end else begin
            for (r = 0; r < 4; r = r + 1)
                if (refill_set[r]) begin
                    refill_queue[r] <= refill_seen_queue;
                    refill_valid[r] <= 1'b1;
                end else if (refill_clear[r]) begin
                    refill_valid[r] <= 1'b0;
                end
            if (refill_started && refill_set == 4'd0)
                refill_overflow <= 1'b1;
            else if (refills_open == 8'd0 && !refill_started)
                refill_overflow <= 1'b0;

            // Register the check of the next head
            defer_head_free <= ~head_refilling;
        end
    end

    reg [5:0] held_general;
    reg [5:0] held_ordered;
    reg       frame_seen_general;
    reg       frame_seen_ordered;
    reg [10:0] hold_queue;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            refills_open <= 8'd0;
            refill_started <= 1'b0;
            refill_finished <= 1'b0;
            order_hold <= 1'b0;
            order_waited <= 1'b0;
            hold_queue <= 11'd0;
            defer_inflight <= 1'b0;
            defer_pop <= 1'b0;
            held_general <= 6'd0;
            held_ordered <= 6'd0;
            frame_seen_general <= 1'b0;
            frame_seen_ordered <= 1'b0;
            frame_done <= 1'b0;
            frame_done_general <= 1'b0;
        end else begin
            defer_pop <= 1'b0;
            // Count refills a cycle after S4, off the context loop. The issue
            // holds also see the refill that is being counted.
            refill_started <= refill_now;
            refill_finished <= refill_done;
            refills_open <= refills_open + {7'd0, refill_started} - {7'd0, refill_finished};

            // Hold deferred records until an engine operation of the waiting
            // queue has passed S4. The wait is registered beside S4 first and
            // holds the issue by itself for that cycle, so the hold and its
            // queue are set from registers. An engine operation of the queue
            // right behind the waiting record ends the hold at once.
            order_waited <= order_wait;
            if (order_waited) begin
                order_hold <= ~(s4_valid && s4_queue == b_queue(s5) &&
                                (s4_kind == OP_GM || s4_kind == OP_WF || s4_kind == OP_TD));
                hold_queue <= b_queue(s5);
            end else if (s4_valid && s4_queue == hold_queue &&
                         (s4_kind == OP_GM || s4_kind == OP_WF || s4_kind == OP_TD)) begin
                order_hold <= 1'b0;
            end
            // Count a re-issued record in flight until its commit, or until
            // a rewind makes it wait again
            defer_pop <= take_defer;
            defer_inflight <= take_defer |
                              (defer_read_ptr + {3'd0, defer_pop} != defer_commit_next) & ~defer_rewind;

            // Count the frame ends of S4 a cycle later, off the context
            // loop. A record deferred in that cycle shows as a push below.
            frame_seen_general <= frame_end & ~s4[654];
            frame_seen_ordered <= frame_end & s4[654];

            // Release frame ends once no record is held back. The release
            // comes two cycles after S5, when the line counts hold the
            // changes of the frame's records.
            frame_done <= 1'b0;
            frame_done_general <= 1'b0;
            if (defer_empty && !defer_push && !defer_inflight && held_general != 6'd0) begin
                frame_done <= 1'b1;
                frame_done_general <= 1'b1;
                held_general <= held_general - 6'd1 + {5'd0, frame_seen_general};
                held_ordered <= held_ordered + {5'd0, frame_seen_ordered};
            end else if (defer_empty && !defer_push && !defer_inflight && held_ordered != 6'd0) begin
                frame_done <= 1'b1;
                held_ordered <= held_ordered - 6'd1 + {5'd0, frame_seen_ordered};
                held_general <= held_general + {5'd0, frame_seen_general};
            end else begin
                held_general <= held_general + {5'd0, frame_seen_general};
                held_ordered <= held_ordered + {5'd0, frame_seen_ordered};
            end
        end
    end

    // Space and hold conditions for the next issue
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            space <= 1'b0;
            space_engine <= 1'b0;
            cmd_space <= 1'b0;
            cmd_space_engine <= 1'b0;
            queue_hold <= 1'b0;
            head_seen <= 1'b0;
            head_queue_held <= 1'b0;
            defer_queue_held <= 1'b0;
            quiet <= 1'b0;
            quiet_context <= 1'b0;
            record_room <= 1'b0;
            record_yield <= 1'b0;
        end else begin
            space <= (out_count < 5'd16) & (out_places < 5'd8) & (evt3_count < 4'd2) &
                     (evt4_count < 4'd1);
            // Give engine operations the deep part of the output queue, since
            // the GM that fills a reserved place must never wait behind it
            space_engine <= out_room_engine & (evt3_count < 4'd2) & (evt4_count < 4'd1);
            // Hold records at 6 commands and engine operations at 12, counting
            // those of S5 and the push register, since up to 6 issued
            // operations are not yet counted. Records alone then stay below
            // the engine bound, which the engine needs while it waits for
            // room for its own operations, and engine operations fill at
            // most the 16 places and the staged command.
            cmd_space <= (cmd_ahead < 5'd6);
            cmd_space_engine <= (cmd_ahead < 5'd12);

            // Hold the records of one queue while the newest command and one
            // of the two before it wait for that queue, whose next records
            // would otherwise run past its window while its open line waits
            // for the engine. Each compare is registered with the record at
            // the head of the stream or of the deferral buffer, and counts
            // only while that head stays.
            queue_hold <= cmd_repeat_waits;
            head_seen <= rec_valid & ~take_rec;
            head_queue_held <= cmd_repeat_waits & (rec_data[127:117] == cmd_queue_last);
            defer_queue_held <= cmd_repeat_waits & (defer_head[10:0] == cmd_queue_last);

            // Issue flushes and register operations other than status reads
            // only into an empty S1 to S4, so that no advance ahead of a
            // teardown starts a refill that the teardown misses
            quiet <= (refills_open == 8'd0) & ~refill_started & defer_empty &
                     ~defer_push & ~defer_inflight &
                     ~take_defer & ~issue_valid & ~s1_valid & ~s2_valid & ~s3_valid;
            // Keep the terms of the S4 decision in a register of their own,
            // since they arrive at the end of the context loop
            quiet_context <= ~refill_now & ~defer_now;

            // Hold records while the deferral buffer (8) might not take every
            // record of S1 to S4, the one issued meanwhile and the one S4
            // defers now, and while a flush or register operation waits for
            // an empty pipeline. The record on its way into the buffer counts
            // as held.
            record_room <= (defer_count + {3'd0, defer_push} < 4'd3) & (held_general < 6'd48) &
                           (held_ordered < 6'd48);
            record_yield <= (flush_valid & (~flush_paced | pace_open)) |
                            (reg_op_valid & (reg_op_kind != 2'd0) & (~reg_paced | pace_open));
        end
    end

    // ------------------------------------------------------------------
    // Line counts
    // ------------------------------------------------------------------
    function [2:0] slots_of;
        input [3:0] mask;
        slots_of = {2'd0, mask[0]} + {2'd0, mask[1]} + {2'd0, mask[2]} + {2'd0, mask[3]};
    endfunction

    // Count the open and window lines with three slots filled
    function [3:0] lines_at_three;
        input [143:0] word;
        integer l;
        begin
            lines_at_three = {3'd0, slots_of(word[C_FILL +: 4]) == 3'd3};
            for (l = 0; l < 7; l = l + 1)
                lines_at_three = lines_at_three +
                                 {3'd0, slots_of(word[C_WIN + 15*l +: 4]) == 3'd3};
        end
    endfunction

    // Count the full lines that wait for their image
    function [3:0] lines_full;
        input [143:0] word;
        integer l;
        begin
            lines_full = {3'd0, word[C_FILL +: 4] == 4'b1111};
            for (l = 0; l < 7; l = l + 1)
                lines_full = lines_full + {3'd0, word[C_WIN + 15*l +: 4] == 4'b1111};
        end
    endfunction

    // Count the filled slots of an open line that is not full
    function [1:0] open_filled;
        input [3:0] mask;
        reg [2:0] slots;
        begin
            slots = slots_of(mask);
            open_filled = slots == 3'd4 ? 2'd0 : slots[1:0];
        end
    endfunction

    // Take the old context's lines out in S4 and the new context's lines in
    // from S5, so that no count logic follows the context loop. An init
    // over a context that was not live removes nothing, because that
    // context was never counted.
    wire       counted_before = s4_valid & in_up & ~((s4_kind == OP_INIT) & ~s4[659]);
    wire       counted_after = s5_valid & s5_ctx[C_UP];
    wire [3:0] three_after = counted_after ? lines_at_three(s5_ctx) : 4'd0;
    wire [3:0] full_after = counted_after ? lines_full(s5_ctx) : 4'd0;
    wire [1:0] filled_after = counted_after ? open_filled(s5_ctx[C_FILL +: 4]) : 2'd0;
    wire [1:0] later_after = filled_after - {1'b0, filled_after != 2'd0};
    wire       far_sent = s5_valid & s5_c_valid & (s5_c_kind == CMD_FAR);

    // Keep a leaving line that an advance passes counted until its GM has
    // passed S5, and likewise the full lines of a context that an init
    // replaces, whose GMs find their generation gone
    wire [6:0] passed_mask = 7'h7F >> (4'd8 - skip);
    wire [6:0] passed_leaving = leaving_of(win_base) & passed_mask;
    wire       gm_passed = s4_valid & (s4_kind == OP_GM) & s4_aux[105] &
                           ~(in_up & gen_match & (j_open | j_window));
    reg  [2:0] s5_passed;
    reg        s5_gm_passed;
    wire [2:0] passed_after = (s5_valid & s5_o_moved) ? s5_passed : 3'd0;
    reg  [3:0] s5_three_before;
    reg  [3:0] s5_full_before;
    reg  [1:0] s5_filled_before;
    reg  [1:0] s5_later_before;
    wire [1:0] filled_before = counted_before ? open_filled(ctx_in[C_FILL +: 4]) : 2'd0;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            s5_three_before <= 4'd0;
            s5_full_before <= 4'd0;
            context_three <= 12'd0;
            context_full <= 12'd0;
            s5_filled_before <= 2'd0;
            s5_later_before <= 2'd0;
            context_filled <= 13'd0;
            context_later <= 13'd0;
            far_waiting <= 6'd0;
            engine_settle <= 1'b0;
        end else begin
            s5_three_before <= counted_before ? lines_at_three(ctx_in) : 4'd0;
            s5_full_before <= (counted_before & (s4_kind != OP_INIT)) ? lines_full(ctx_in) : 4'd0;
            s5_passed <= {2'd0, passed_leaving[0]} + {2'd0, passed_leaving[1]} +
                         {2'd0, passed_leaving[2]} + {2'd0, passed_leaving[3]} +
                         {2'd0, passed_leaving[4]} + {2'd0, passed_leaving[5]} +
                         {2'd0, passed_leaving[6]};
            s5_gm_passed <= gm_passed;
            context_three <= context_three + {8'd0, three_after} - {8'd0, s5_three_before};
            context_full <= context_full + {8'd0, full_after} + {9'd0, passed_after} -
                            {8'd0, s5_full_before} - {11'd0, s5_valid & s5_gm_passed};
            s5_filled_before <= filled_before;
            s5_later_before <= filled_before - {1'b0, filled_before != 2'd0};
            context_filled <= context_filled + {11'd0, filled_after} - {11'd0, s5_filled_before};
            context_later <= context_later + {11'd0, later_after} - {11'd0, s5_later_before};
            far_waiting <= far_waiting + {5'd0, far_sent} - {5'd0, far_decided};
            engine_settle <= s5_valid & (b_kind(s5) == OP_GM || b_kind(s5) == OP_WF ||
                                         b_kind(s5) == OP_TL || b_kind(s5) == OP_TD);
        end
    end

    assign image_staged = s5_valid & s5_o_valid;

    // ------------------------------------------------------------------
    // Open-line events for the timeout unit
    // ------------------------------------------------------------------
    reg [3:0] s5_merged;
    reg       s5_direct;

    always @(posedge clk) begin
        s5_merged <= wmask;
        s5_direct <= img_direct;
    end

    // Report a merge into the open line as waiting, and an image of the
    // open line, a flush or an init as not waiting. A timeout flush ends
    // its credit charge here, in step with frame_done.
    wire s5_open_image = s5_o_valid & ~s5_o_kind & ~s5_direct;
    wire s5_reset_kind = (b_kind(s5) == OP_FLUSH) | (b_kind(s5) == OP_INIT);
    wire s5_merge = s5_merged != 4'd0;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            line_event_valid <= 1'b0;
            timeout_done <= 1'b0;
        end else begin
            line_event_valid <= s5_valid & (s5_merge | s5_open_image | s5_reset_kind);
            timeout_done <= s5_valid & (b_kind(s5) == OP_FLUSH) & (s5[658:657] == FLUSH_TIMEOUT);
        end
    end

    always @(posedge clk) begin
        line_event_queue <= b_queue(s5);
        line_event_waiting <= s5_merge & ~s5_open_image & ~s5_reset_kind;
    end

    /* verilator lint_off UNUSEDSIGNAL */
    wire unused = &{1'b0, adv_line[4], wline[4], s3_control[15:5],
                    s3_record[116:96], b_mask(s6)};
    /* verilator lint_on UNUSEDSIGNAL */

endmodule
