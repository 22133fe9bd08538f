// Transmit link
module tx_link #(
    parameter [17:0] BANK2_LANES   = 18'h3FC00,
    parameter [19:0] REPLAY_CYCLES = 20'd750,
    parameter        RESET_CYCLES  = 16
) (
    input  wire         tx_eclk_pll,
    input  wire         tx_eclk90_pll,
    input  wire         pll_lock,
    input  wire         core_clk,
    input  wire         core_rst,

    output wire         tx_clk_p,
    output wire [17:0]  tx_data_p,
    output wire         tx_frame_p,
    input  wire         tx_credit,

    input  wire         hb_stat_clk,
    input  wire         hb_stat_strobe,
    input  wire [3:0]   hb_stat_data,

    input  wire         frm_valid,
    output wire         frm_ready,
    input  wire [611:0] frm_bits,
    input  wire [4:0]   frm_units,
    output wire [11:0]  tx_units_queued,

    input  wire         cfg_enable,
    input  wire         cfg_retrain,
    input  wire         hook_active,
    input  wire         hook_start,
    output wire         hook_waiting,
    output wire [2:0]   link_state,
    output wire [8:0]   next_seq,
    output wire [9:0]   outstanding,

    output reg          evt_valid,
    output reg  [7:0]   evt_code,
    output wire [10:0]  evt_queue,
    output reg  [15:0]  evt_index,
    output reg  [31:0]  evt_detail,

    input  wire         creg_req,
    input  wire         creg_we,
    input  wire [23:0]  creg_addr,
    input  wire [31:0]  creg_wdata,
    output reg          creg_ack,
    output reg  [31:0]  creg_rdata
);

    localparam [2:0] STATE_TRAIN = 3'd1;
    localparam [2:0] STATE_UP    = 3'd3;

    localparam [23:0] ADDR_REPLAY_TIMER = 24'h000010;
    localparam [23:0] ADDR_OUTSTANDING  = 24'h000018;

    // Clocks and pins
    wire        tx_clk;
    wire        clocks_ready;
    wire [71:0] lane_bits;
    wire [3:0]  frame_bits;

    tx_phy #(.BANK2_LANES(BANK2_LANES)) phy (
        .tx_eclk_pll(tx_eclk_pll), .tx_eclk90_pll(tx_eclk90_pll), .pll_lock(pll_lock),
        .core_clk(core_clk), .core_rst(core_rst), .clocks_ready(clocks_ready),
        .tx_clk(tx_clk), .lane_bits(lane_bits), .frame_bits(frame_bits),
        .tx_clk_p(tx_clk_p), .tx_data_p(tx_data_p), .tx_frame_p(tx_frame_p)
    );

    // Status words from the host bridge
    wire        hb_rst;
    wire        hb_word_valid;
    wire [31:0] hb_word;
    wire        stat_valid;
    wire [31:0] stat_word;

    reset_sync #(.STAGES(3)) hb_reset (
        .clk(hb_stat_clk), .rst_in(core_rst), .rst_out(hb_rst)
    );

    tx_status_capture capture (
        .hb_clk(hb_stat_clk), .hb_rst(hb_rst), .strobe(hb_stat_strobe), .data(hb_stat_data),
        .word_valid(hb_word_valid), .word(hb_word)
    );

    // A word finds the crossing idle, because the round trip is shorter
    // than the eight hb_clk cycles between words.
    tx_word_sync #(.WIDTH(32)) status_crossing (
        .src_clk(hb_stat_clk), .src_rst(hb_rst), .src_valid(hb_word_valid),
        .src_data(hb_word),
        .dst_clk(core_clk), .dst_rst(core_rst), .dst_valid(stat_valid), .dst_data(stat_word)
    );

    // verilator lint_off UNUSEDSIGNAL
    // Reserved bits and the check field end at the capture.
    wire [15:0] stat_unused = stat_word[15:0];
    // verilator lint_on UNUSEDSIGNAL

    wire [1:0] stat_tag   = stat_word[22:21];
    wire [2:0] stat_state = stat_word[20:18];
    wire [1:0] stat_epoch = stat_word[17:16];

    reg        seen;
    reg [2:0]  state;
    reg [1:0]  tag;
    reg [1:0]  epoch;
    reg [8:0]  ack;

    wire [8:0] send_seq;
    wire [8:0] fresh_seq;

    // Decode each status word in the cycle after the crossing. The fields it
    // is compared with were set by the word before, which came at least
    // eight hb_stat_clk cycles earlier, so the comparisons are registered.
    reg        status_valid;
    reg [15:0] status_fields;
    reg        leave_up;
    reg        new_epoch;
    reg        tag_replay;

    always @(posedge core_clk or posedge core_rst) begin
        if (core_rst) begin
            status_valid  <= 1'b0;
            status_fields <= 16'd0;
            leave_up      <= 1'b0;
            new_epoch     <= 1'b0;
            tag_replay    <= 1'b0;
        end else begin
            status_valid  <= stat_valid;
            status_fields <= stat_word[31:16];
            leave_up      <= stat_valid && seen && state == STATE_UP && stat_state != STATE_UP;
            new_epoch     <= stat_valid && seen && stat_epoch != epoch;
            tag_replay    <= stat_valid && seen && stat_tag != tag && stat_state == STATE_UP &&
                             stat_epoch == epoch;
        end
    end

    wire [8:0] status_next  = status_fields[15:7];
    wire [1:0] status_tag   = status_fields[6:5];
    wire [2:0] status_state = status_fields[4:2];
    wire [1:0] status_epoch = status_fields[1:0];
    wire       ack_take;

    // Track the bridge state and its acknowledgement
    always @(posedge core_clk or posedge core_rst) begin
        if (core_rst) begin
            seen  <= 1'b0;
            state <= 3'd0;
            tag   <= 2'd0;
            epoch <= 2'd0;
            ack   <= 9'd0;
        end else if (status_valid) begin
            seen  <= 1'b1;
            state <= status_state;
            tag   <= status_tag;
            epoch <= status_epoch;
            if (ack_take)
                ack <= status_next;
        end
    end

    assign link_state = state;

    // Count credit toggles
    wire credit_sync;
    reg  credit_last;

    bit_sync #(.WIDTH(1)) credit_crossing (
        .clk(core_clk), .rst(core_rst), .d(tx_credit), .q(credit_sync)
    );

    always @(posedge core_clk or posedge core_rst) begin
        if (core_rst)
            credit_last <= 1'b0;
        else
            credit_last <= credit_sync;
    end

    wire credit_add = credit_sync != credit_last;

    // Reset the transmit domain on a retrain, keeping the replay buffer
    wire hold_reset = !cfg_enable || !clocks_ready;
    reg  hold_last;
    reg  tx_rst_req;
    reg  fifo_clear;
    reg  [4:0] reset_count;

    wire link_restart = leave_up || new_epoch;
    wire restart      = link_restart || cfg_retrain || (hold_reset && !hold_last);

    // Hold the domain after a core reset or a hold until the firmware
    // starts it, and let the hardware start it while the hooks are off
    reg  start_pending;

    always @(posedge core_clk or posedge core_rst) begin
        if (core_rst)
            start_pending <= 1'b1;
        else if (hold_reset)
            start_pending <= 1'b1;
        else if (hook_start || !hook_active)
            start_pending <= 1'b0;
    end

    wire start_wait = start_pending && hook_active;

    assign hook_waiting = start_wait && !hold_reset;

    always @(posedge core_clk or posedge core_rst) begin
        if (core_rst) begin
            hold_last   <= 1'b1;
            tx_rst_req  <= 1'b1;
            fifo_clear  <= 1'b1;
            reset_count <= RESET_CYCLES[4:0];
        end else begin
            hold_last <= hold_reset;
            if (restart || hold_reset)
                reset_count <= RESET_CYCLES[4:0];
            else if (reset_count != 5'd0)
                reset_count <= reset_count - 5'd1;
            tx_rst_req <= restart || hold_reset || start_wait || reset_count != 5'd0;
            fifo_clear <= restart || hold_reset || start_wait || reset_count != 5'd0;
        end
    end

    wire tx_rst;
    reg  tx_alive;
    wire tx_alive_core;
    wire train_tx;

    reset_sync #(.STAGES(3)) tx_reset (
        .clk(tx_clk), .rst_in(tx_rst_req), .rst_out(tx_rst)
    );

    always @(posedge tx_clk or posedge tx_rst) begin
        if (tx_rst)
            tx_alive <= 1'b0;
        else
            tx_alive <= 1'b1;
    end

    bit_sync #(.WIDTH(1)) alive_crossing (
        .clk(core_clk), .rst(core_rst), .d(tx_alive), .q(tx_alive_core)
    );

    // Register the decode so that no glitch reaches the synchronizer
    reg train;

    always @(posedge core_clk or posedge core_rst) begin
        if (core_rst)
            train <= 1'b0;
        else
            train <= state == STATE_TRAIN;
    end

    bit_sync #(.WIDTH(1)) train_crossing (
        .clk(tx_clk), .rst(tx_rst), .d(train), .q(train_tx)
    );

    wire running = tx_alive_core && !fifo_clear;

    // Build frames into the replay buffer
    reg  [8:0]   head;
    reg  [8:0]   built;
    wire         accept;
    wire         open_line;
    wire         word_write;
    wire [8:0]   word_seq;
    wire [1:0]   word_index;
    wire [143:0] word_units;
    wire [143:0] word_held;
    wire         close_write;
    wire [8:0]   close_seq;
    wire [35:0]  close_unit;

    assign outstanding = {1'b0, head - ack};
    assign next_seq    = head;

    // Register the full window for the next cycle, counting a frame that is
    // accepted now. An acknowledgement that arrives at the same time frees
    // the window a cycle late, which costs a cycle and never lets a 512th
    // frame in.
    reg window_full;

    always @(posedge core_clk or posedge core_rst) begin
        if (core_rst)
            window_full <= 1'b0;
        else
            window_full <= outstanding[8:0] == 9'd511 || (outstanding[8:0] == 9'd510 && accept);
    end

    tx_frame_build build (
        .clk(core_clk), .rst(core_rst),
        .frm_valid(frm_valid), .frm_ready(frm_ready), .frm_bits(frm_bits), .frm_units(frm_units),
        .seq(head), .window_full(window_full), .accept(accept), .open_line(open_line),
        .word_write(word_write), .word_seq(word_seq), .word_index(word_index),
        .word_units(word_units), .word_held(word_held),
        .close_write(close_write), .close_seq(close_seq), .close_unit(close_unit)
    );

    // At most one frame is in the build, at slot built when head is one
    // ahead of built
    reg building_line;

    always @(posedge core_clk or posedge core_rst) begin
        if (core_rst) begin
            head          <= 9'd0;
            built         <= 9'd0;
            building_line <= 1'b0;
        end else begin
            if (accept) begin
                head          <= head + 9'd1;
                building_line <= open_line;
            end
            if (close_write)
                built <= close_seq + 9'd1;
        end
    end

    wire [8:0]   read_seq;
    wire [1:0]   read_index;
    wire [143:0] read_units;
    wire [35:0]  read_check;
    wire [8:0]   length_next_seq;
    wire         length_next;
    wire         length_ack;

    tx_replay_buffer replay (
        .clk(core_clk),
        .open_write(accept), .open_seq(head), .open_line(open_line),
        .word_write(word_write), .word_seq(word_seq), .word_index(word_index),
        .word_units(word_units),
        .close_write(close_write), .close_seq(close_seq), .close_unit(close_unit),
        .read_seq(read_seq), .read_index(read_index), .read_units(read_units),
        .read_check(read_check),
        .length_next_seq(length_next_seq), .length_next(length_next),
        .length_ack_seq(ack), .length_ack(length_ack)
    );

    // Send frames and resend on request
    reg  [19:0]  timer_limit;
    reg  [19:0]  timer_count;
    wire         timer_fire;
    wire [6:0]   fifo_held;
    wire [2:0]   write_count;
    wire [151:0] write_units;
    wire         rewind_done;
    wire [4:0]   start_units;
    wire         start_first;
    wire [2:0]   fill_units;

    wire resend_request = tag_replay || timer_fire;

    // Hold back acknowledgements from a resend request until the sender
    // has rewound to ack, which waits for the frame in progress. The resend
    // then starts at the number logged with the request. A request in the
    // cycle of a rewind is served by the next one, unless a restart took it.
    reg resend_pending;
    reg request_last;
    reg restart_last;

    wire resend_served  = rewind_done && (!request_last || restart_last);
    wire resend_waiting = resend_pending && !resend_served;

    always @(posedge core_clk or posedge core_rst) begin
        if (core_rst) begin
            resend_pending <= 1'b0;
            request_last   <= 1'b0;
            restart_last   <= 1'b0;
        end else begin
            resend_pending <= resend_request || resend_waiting;
            request_last   <= resend_request;
            restart_last   <= restart;
        end
    end

    tx_sender sender (
        .clk(core_clk), .rst(core_rst),
        .enable(running && cfg_enable && state == STATE_UP),
        .abort(restart), .renew(link_restart),
        .rewind(tag_replay || timer_fire), .ack(ack), .ack_offer(status_valid && !resend_waiting),
        .ack_next(status_next), .ack_take(ack_take), .head(head), .built(built),
        .building_line(building_line),
        .accept(accept), .accept_line(open_line),
        .word_write(word_write), .word_seq(word_seq), .word_index(word_index),
        .word_held(word_held),
        .close_write(close_write), .close_seq(close_seq), .close_unit(close_unit),
        .credit_add(credit_add), .credit_clear(link_restart || state != STATE_UP),
        .read_seq(read_seq), .read_index(read_index), .read_units(read_units),
        .read_check(read_check), .length_next_seq(length_next_seq), .length_next(length_next),
        .length_ack(length_ack),
        .fifo_open(running), .fifo_held(fifo_held),
        .write_count(write_count), .write_units(write_units),
        .send_seq(send_seq), .fresh_seq(fresh_seq),
        .rewind_done(rewind_done), .start_units(start_units), .start_first(start_first),
        .fill_units(fill_units)
    );

    // Cross units to tx_clk
    wire        units_valid;
    wire [73:0] units;

    tx_unit_fifo fifo (
        .core_clk(core_clk), .core_rst(core_rst), .clear(fifo_clear),
        .write_count(running ? write_count : 3'd0), .write_units(write_units),
        .units_held(fifo_held),
        .tx_clk(tx_clk), .tx_rst(tx_rst), .read_valid(units_valid), .read_units(units)
    );

    tx_gearbox gearbox (
        .tx_clk(tx_clk), .tx_rst(tx_rst), .train(train_tx),
        .units_valid(units_valid), .units(units),
        .lane_bits(lane_bits), .frame_bits(frame_bits)
    );

    // Resend when the acknowledgement stalls
    reg [8:0] ack_last;

    always @(posedge core_clk or posedge core_rst) begin
        if (core_rst)
            ack_last <= 9'd0;
        else
            ack_last <= ack;
    end

    wire timer_run = state == STATE_UP && fresh_seq != ack && timer_limit != 20'd0;

    assign timer_fire = timer_run && timer_count >= timer_limit;

    always @(posedge core_clk or posedge core_rst) begin
        if (core_rst)
            timer_count <= 20'd0;
        else if (!timer_run || ack != ack_last || rewind_done || timer_fire)
            timer_count <= 20'd0;
        else
            timer_count <= timer_count + 20'd1;
    end

    // Register each start, which keeps the start decision out of the
    // counter adders. A frame moves from one count to the other a cycle
    // after its start.
    reg [4:0] launch_units;
    reg       launch_first;

    always @(posedge core_clk or posedge core_rst) begin
        if (core_rst) begin
            launch_units <= 5'd0;
            launch_first <= 1'b0;
        end else begin
            launch_units <= start_units;
            launch_first <= start_first;
        end
    end

    // Count frames accepted and not yet sent
    reg [13:0] pending_units;

    always @(posedge core_clk or posedge core_rst) begin
        if (core_rst)
            pending_units <= 14'd0;
        else
            pending_units <= pending_units
                           + (accept ? (frm_units == 5'd17 ? 14'd17 : 14'd4) : 14'd0)
                           - (launch_first ? {9'd0, launch_units} : 14'd0);
    end

    // Count the units that the pins have still to send once a frame has
    // entered the send pipeline. The pins take 10 units in every 3 core
    // cycles and the path behind the sender has a fixed latency, so the
    // units are drained at that rate from the cycle after their start.
    // Resends and idle fill are counted, because they hold up what follows.
    reg [1:0] drain_step;
    reg [7:0] backlog_units;

    wire [7:0] drain_units  = drain_step == 2'd2 ? 8'd4 : 8'd3;
    wire [7:0] backlog_in   = backlog_units + {3'd0, launch_units} + {5'd0, fill_units};
    wire [7:0] backlog_left = backlog_in > drain_units ? backlog_in - drain_units : 8'd0;

    always @(posedge core_clk or posedge core_rst) begin
        if (core_rst) begin
            drain_step    <= 2'd0;
            backlog_units <= 8'd0;
        end else begin
            drain_step <= drain_step == 2'd2 ? 2'd0 : drain_step + 2'd1;
            if (!running)
                backlog_units <= 8'd0;
            else
                backlog_units <= backlog_left;
        end
    end

    wire [13:0] queued_units = pending_units + {6'd0, backlog_units};

    assign tx_units_queued = queued_units > 14'd4095 ? 12'hFFF : queued_units[11:0];

    // Log where each resend starts. An acknowledgement taken with the
    // request moves ack on the same edge, before any rewind, but a restart
    // in that cycle rewinds to the old ack.
    wire [8:0] resend_start = ack_take && !restart ? status_next : ack;

    always @(posedge core_clk or posedge core_rst) begin
        if (core_rst) begin
            evt_valid  <= 1'b0;
            evt_code   <= 8'd0;
            evt_index  <= 16'd0;
            evt_detail <= 32'd0;
        end else begin
            evt_valid <= resend_request;
            if (resend_request) begin
                evt_code   <= tag_replay ? 8'h08 : 8'h09;
                evt_index  <= {7'd0, resend_start};
                evt_detail <= {7'd0, send_seq, 7'd0, head};
            end
        end
    end

    assign evt_queue = 11'd0;

    // verilator lint_off UNUSEDSIGNAL
    // Writes set only the 20-bit timer field.
    wire [11:0] wdata_unused = creg_wdata[31:20];
    // verilator lint_on UNUSEDSIGNAL

    // Registers
    always @(posedge core_clk or posedge core_rst) begin
        if (core_rst) begin
            timer_limit <= REPLAY_CYCLES;
            creg_ack    <= 1'b0;
            creg_rdata  <= 32'd0;
        end else begin
            creg_ack   <= 1'b0;
            creg_rdata <= 32'd0;
            if (creg_req && creg_addr == ADDR_REPLAY_TIMER) begin
                creg_ack   <= 1'b1;
                creg_rdata <= {12'd0, timer_limit};
                if (creg_we)
                    timer_limit <= creg_wdata[19:0];
            end else if (creg_req && creg_addr == ADDR_OUTSTANDING) begin
                creg_ack   <= 1'b1;
                creg_rdata <= {22'd0, outstanding};
            end
        end
    end

endmodule
