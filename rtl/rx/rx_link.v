// Receive link
module rx_link #(
    parameter UNITS_AHEAD_LIMIT   = 440,
    parameter FRAME_CREDITS_RESET = 8,
    parameter EARLY_CREDITS_RESET = 8,
    parameter SWEEP_DWELL         = 16,
    parameter LOCK_FRAMES         = 4,
    parameter LOSS_FRAMES         = 8,
    parameter PROBE_MAX_TAPS      = 42,
    parameter STEADY_CYCLES       = 75
) (
    input  wire         rx_clk_p,
    input  wire [15:0]  rx_data_p,
    input  wire         rx_frame_p,
    input  wire         core_clk,
    input  wire         core_rst,
    input  wire         pin_rst,
    input  wire         ctrl_clk,
    input  wire         ctrl_rst,

    output wire         rec_valid,
    input  wire         rec_ready,
    output wire [127:0] rec_data,
    output wire         rec_in_order,
    output wire         rec_frame_last,

    output wire         rx_credit_frame,
    output wire         rx_credit_early,
    input  wire [10:0]  store_used,
    input  wire         frame_done,
    input  wire         frame_done_general,
    input  wire [11:0]  out_units_queued,
    input  wire [5:0]   out_lines_held,
    input  wire [11:0]  lines_three,
    input  wire [11:0]  filled_slots,
    input  wire [12:0]  later_split,
    input  wire         far_busy,
    input  wire         far_slow,
    input  wire [5:0]   far_queued,
    input  wire         flush_want,
    output wire         flush_grant,
    input  wire         flush_done,

    output wire         rx_stat_clk,
    output wire         rx_stat_strobe,
    output wire [3:0]   rx_stat_data,

    input  wire         cfg_enable,
    input  wire         cfg_retrain,
    input  wire         hook_active,
    input  wire         hook_release,
    input  wire         hook_reject,
    output wire         hook_waiting,
    output wire [2:0]   link_state,
    output wire [4:0]   next_expected,
    output wire [7:0]   rx_fifo_frames,
    output wire [4:0]   rx_accepted,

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

    wire         rx_clk;
    wire         keep_rst;
    wire         rx_rst;

    wire         rx_hold;
    wire         rx_run;
    wire         eclk_stop;
    wire         divider_reset;
    wire [1:0]   epoch;
    wire         clock_lost;

    // Capture the pins
    wire         delay_load;
    wire [16:0]  delay_move;
    wire [16:0]  delay_direction;
    wire [16:0]  delay_limit;
    wire [67:0]  lane_words;

    rx_capture capture (
        .rx_clk_p(rx_clk_p), .rx_data_p(rx_data_p), .rx_frame_p(rx_frame_p),
        .eclk_stop(eclk_stop), .divider_reset(divider_reset), .rx_clk(rx_clk),
        .delay_loadn(!delay_load), .delay_move(delay_move),
        .delay_direction(delay_direction), .delay_limit(delay_limit),
        .lane_words(lane_words), .ctrl_clk(ctrl_clk), .rx_stat_clk(rx_stat_clk)
    );

    // Reset the receive domains. The published pointer, next expected number
    // and replay tag clear only with the core.
    rx_reset_sync keep_reset (
        .clk(rx_clk), .rst_in(core_rst), .rst_out(keep_rst)
    );

    rx_reset_sync lane_reset (
        .clk(rx_clk), .rst_in(core_rst | rx_hold), .rst_out(rx_rst)
    );

    // Lanes
    wire [16:0]  target_we;
    wire [6:0]   target_value;
    wire         target_less;
    wire [16:0]  at_target;
    wire [16:0]  gen_reseed;
    wire         compare_clear;
    wire         compare_enable;
    wire [16:0]  compare_good;
    wire         slip_search;
    wire [7:1]   ref_state;
    wire [6:0]   slip_time;
    // verilator lint_off UNUSEDSIGNAL
    // Only the frame lane generator seeds the reference
    wire [118:0] gen_states;
    // verilator lint_on UNUSEDSIGNAL
    wire [16:0]  gen_equal;
    wire [118:0] slip_counts;
    wire [16:0]  skew_we;
    wire [4:0]   skew_value;
    wire [1:0]   frame_offset;
    wire [67:0]  words;

    genvar lane;
    generate
        for (lane = 0; lane < 17; lane = lane + 1) begin : lanes
            rx_lane fabric (
                .clk(rx_clk), .rst(rx_rst),
                .raw_word(lane_words[4*lane +: 4]),
                .delay_load(delay_load),
                .target_we(target_we[lane]), .target_value(target_value),
                .target_less(target_less),
                .at_target(at_target[lane]),
                .delay_move(delay_move[lane]), .delay_direction(delay_direction[lane]),
                .delay_limit(delay_limit[lane]),
                .gen_reseed(gen_reseed[lane]), .compare_clear(compare_clear),
                .compare_enable(compare_enable), .compare_good(compare_good[lane]),
                .slip_search(slip_search), .ref_state(ref_state), .slip_time(slip_time),
                .gen_state(gen_states[7*lane +: 7]), .gen_equal(gen_equal[lane]),
                .slip_count(slip_counts[7*lane +: 7]),
                .skew_we(skew_we[lane]), .skew_value(skew_value),
                .frame_offset(frame_offset), .word_out(words[4*lane +: 4])
            );
        end
    endgenerate

    // Training and tracking
    wire [2:0]   word_index;
    wire         locked;
    wire         lock_lost;
    wire         burst_start;
    wire         trained;
    wire         probe_busy;
    wire [16:0]  probe_select;
    wire [4:0]   status_lane;
    wire [31:0]  status_word;

    rx_train #(
        .DWELL(SWEEP_DWELL), .PROBE_MAX(PROBE_MAX_TAPS)
    ) train (
        .clk(rx_clk), .rst(rx_rst),
        .delay_load(delay_load), .target_we(target_we), .target_value(target_value),
        .target_less(target_less),
        .at_target(at_target),
        .gen_reseed(gen_reseed), .compare_clear(compare_clear),
        .compare_enable(compare_enable), .compare_good(compare_good),
        .slip_search(slip_search), .slip_time(slip_time), .ref_state(ref_state),
        .frame_gen(gen_states[118:112]), .gen_equal(gen_equal), .slip_counts(slip_counts),
        .skew_we(skew_we), .skew_value(skew_value), .words(words),
        .frame_word(word_index), .frame_locked(locked), .burst_start(burst_start),
        .trained(trained), .probe_busy(probe_busy), .probe_select(probe_select),
        .status_lane(status_lane), .status_word(status_word)
    );

    // Framing, acceptance and the frame store
    wire         rx_run_sync;
    wire         fifo_we;
    wire [8:0]   fifo_waddr;
    wire [130:0] fifo_wdata;
    wire [7:0]   read_count_rx;
    wire [7:0]   published_gray;
    wire [7:0]   general_gray;
    wire [1:0]   tag_gray;
    wire         frame_event;
    wire [39:0]  frame_event_data;

    rx_sync_bit run_crossing (
        .clk(rx_clk), .rst(rx_rst), .d(rx_run), .q(rx_run_sync)
    );

    rx_frame #(
        .LOCK_FRAMES(LOCK_FRAMES), .LOSS_FRAMES(LOSS_FRAMES)
    ) frame (
        .clk(rx_clk), .rst(rx_rst), .keep_rst(keep_rst),
        .words(words), .trained(trained), .probe_busy(probe_busy),
        .probe_select(probe_select), .run(rx_run_sync),
        .frame_offset(frame_offset), .word_index(word_index),
        .locked(locked), .lock_lost(lock_lost), .burst_start(burst_start),
        .fifo_we(fifo_we), .fifo_waddr(fifo_waddr), .fifo_wdata(fifo_wdata),
        .read_count(read_count_rx),
        .published_gray(published_gray),
        .general_gray(general_gray), .tag_gray(tag_gray),
        .event_valid(frame_event), .event_data(frame_event_data)
    );

    wire         read_enable;
    wire [8:0]   read_address;
    wire [130:0] read_data;

    rx_fifo_ram frame_store (
        .write_clk(rx_clk), .write_enable(fifo_we), .write_address(fifo_waddr),
        .write_data(fifo_wdata),
        .read_clk(core_clk), .read_enable(read_enable), .read_address(read_address),
        .read_data(read_data)
    );

    // Core side of the frame store
    wire [7:0]   published_core;
    wire [7:0]   general_core;
    wire [7:0]   read_count;
    reg  [7:0]   read_count_gray;

    rx_sync_gray #(.WIDTH(8)) published_to_core (
        .clk(core_clk), .rst(core_rst), .gray(published_gray), .count(published_core)
    );

    rx_sync_gray #(.WIDTH(8)) general_to_core (
        .clk(core_clk), .rst(core_rst), .gray(general_gray), .count(general_core)
    );

    always @(posedge core_clk or posedge core_rst) begin
        if (core_rst)
            read_count_gray <= 8'd0;
        else
            read_count_gray <= read_count ^ (read_count >> 1);
    end

    rx_sync_gray #(.WIDTH(8)) read_to_rx (
        .clk(rx_clk), .rst(keep_rst), .gray(read_count_gray), .count(read_count_rx)
    );

    rx_reader reader (
        .clk(core_clk), .rst(core_rst),
        .published(published_core), .read_count(read_count), .frames_waiting(rx_fifo_frames),
        .read_enable(read_enable), .read_address(read_address), .read_data(read_data),
        .rec_valid(rec_valid), .rec_ready(rec_ready), .rec_data(rec_data),
        .rec_in_order(rec_in_order), .rec_frame_last(rec_frame_last)
    );

    assign next_expected = published_core[4:0];
    assign rx_accepted   = published_core[4:0];

    // Heartbeat for the loss detector, a toggle every four receive clocks
    reg [2:0] activity_count;
    wire      activity_core;
    wire      trained_core;
    wire      locked_core;
    wire      lock_lost_core;

    always @(posedge rx_clk or posedge keep_rst) begin
        if (keep_rst)
            activity_count <= 3'd0;
        else
            activity_count <= activity_count + 3'd1;
    end

    rx_sync_bit #(.WIDTH(4)) flags_to_core (
        .clk(core_clk), .rst(core_rst),
        .d({activity_count[2], trained, locked, lock_lost}),
        .q({activity_core, trained_core, locked_core, lock_lost_core})
    );

    // Link state
    rx_control #(
        .STEADY_CYCLES(STEADY_CYCLES)
    ) control (
        .clk(core_clk), .rst(core_rst),
        .cfg_enable(cfg_enable), .cfg_retrain(cfg_retrain),
        .activity(activity_core), .trained(trained_core), .locked(locked_core),
        .lock_lost(lock_lost_core),
        .hook_active(hook_active), .hook_release(hook_release),
        .hook_reject(hook_reject), .hook_waiting(hook_waiting),
        .rx_hold(rx_hold), .rx_run(rx_run), .eclk_stop(eclk_stop),
        .divider_reset(divider_reset), .link_state(link_state), .epoch(epoch),
        .clock_lost(clock_lost)
    );

    // Link state and epoch to the status channel, sent again whenever the
    // channel is free, so that either side recovers from a reset of its own
    wire       state_busy;
    wire       state_ctrl_valid;
    wire [4:0] state_ctrl;
    reg        state_known;

    rx_sync_word #(.WIDTH(5)) state_to_ctrl (
        .src_clk(core_clk), .src_rst(core_rst), .src_valid(!state_busy),
        .src_data({link_state, epoch}), .src_busy(state_busy),
        .dst_clk(ctrl_clk), .dst_rst(ctrl_rst), .dst_valid(state_ctrl_valid),
        .dst_data(state_ctrl)
    );

    // Hold the status words after a control or core reset until the state
    // is known. A core reset clears the published count at once while the
    // last state word in ctrl_clk still reads UP, so it must stop the words
    // as soon as it is asserted.
    wire status_rst;

    rx_reset_sync status_reset (
        .clk(ctrl_clk), .rst_in(ctrl_rst | core_rst), .rst_out(status_rst)
    );

    always @(posedge ctrl_clk or posedge status_rst) begin
        if (status_rst)
            state_known <= 1'b0;
        else if (state_ctrl_valid)
            state_known <= 1'b1;
    end

    // Status channel
    // verilator lint_off UNUSEDSIGNAL
    // The status word carries the low five bits of the published count
    wire [7:0] published_ctrl;
    // verilator lint_on UNUSEDSIGNAL
    wire [1:0] tag_ctrl;
    wire [1:0] announced_epoch;
    wire       announced;

    rx_sync_gray #(.WIDTH(8)) published_to_ctrl (
        .clk(ctrl_clk), .rst(ctrl_rst), .gray(published_gray), .count(published_ctrl)
    );

    rx_sync_gray #(.WIDTH(2)) tag_to_ctrl (
        .clk(ctrl_clk), .rst(ctrl_rst), .gray(tag_gray), .count(tag_ctrl)
    );

    rx_status status (
        .clk(ctrl_clk), .rst(ctrl_rst),
        .next(published_ctrl[4:0]), .tag(tag_ctrl),
        .state(state_ctrl[4:2]), .epoch(state_ctrl[1:0]), .state_known(state_known),
        .stat_strobe(rx_stat_strobe), .stat_data(rx_stat_data),
        .announced_epoch(announced_epoch), .announced(announced)
    );

    // Announcement of the epoch back to the credit unit, also sent again
    // whenever the channel is free
    wire       announce_busy;
    wire [2:0] announce_core;

    // verilator lint_off PINCONNECTEMPTY
    // The held word is used as a level, so its valid pulse is not needed
    rx_sync_word #(.WIDTH(3)) announce_to_core (
        .src_clk(ctrl_clk), .src_rst(ctrl_rst), .src_valid(!announce_busy),
        .src_data({announced_epoch, announced}), .src_busy(announce_busy),
        .dst_clk(core_clk), .dst_rst(core_rst), .dst_valid(),
        .dst_data(announce_core)
    );
    // verilator lint_on PINCONNECTEMPTY

    // Credits
    wire [4:0] frame_limit;
    wire [4:0] early_limit;
    wire       link_up       = link_state == 3'd3;
    wire       grant_allowed = announce_core[0] && announce_core[2:1] == epoch;

    rx_credit #(
        .UNITS_AHEAD_LIMIT(UNITS_AHEAD_LIMIT)
    ) credit (
        .clk(core_clk), .rst(core_rst), .pin_rst(pin_rst),
        .link_up(link_up), .grant_allowed(grant_allowed),
        .accepted(published_core), .general(general_core),
        .store_used(store_used),
        .frame_done(frame_done), .frame_done_general(frame_done_general),
        .out_units_queued(out_units_queued), .out_lines_held(out_lines_held),
        .lines_three(lines_three), .filled_slots(filled_slots), .later_split(later_split),
        .far_busy(far_busy), .far_slow(far_slow), .far_queued(far_queued),
        .frame_limit(frame_limit), .early_limit(early_limit),
        .flush_want(flush_want), .flush_grant(flush_grant), .flush_done(flush_done),
        .credit_frame(rx_credit_frame), .credit_early(rx_credit_early)
    );

    // Lane status requests cross to the receive clock and back
    wire        lane_request;
    wire [5:0]  lane_request_data;
    wire        lane_request_busy;
    wire        lane_request_rx;
    wire [5:0]  lane_request_rx_data;
    reg         lane_reply_send;
    wire        lane_reply;
    wire [32:0] lane_reply_data;

    rx_sync_word #(.WIDTH(6)) lane_request_to_rx (
        .src_clk(core_clk), .src_rst(core_rst), .src_valid(lane_request),
        .src_data(lane_request_data), .src_busy(lane_request_busy),
        .dst_clk(rx_clk), .dst_rst(keep_rst), .dst_valid(lane_request_rx),
        .dst_data(lane_request_rx_data)
    );

    assign status_lane = lane_request_rx_data[4:0];

    always @(posedge rx_clk or posedge keep_rst) begin
        if (keep_rst)
            lane_reply_send <= 1'b0;
        else
            lane_reply_send <= lane_request_rx;
    end

    // verilator lint_off PINCONNECTEMPTY
    // A reply that finds the channel busy is dropped and the read times out
    rx_sync_word #(.WIDTH(33)) lane_reply_to_core (
        .src_clk(rx_clk), .src_rst(keep_rst), .src_valid(lane_reply_send),
        .src_data({lane_request_rx_data[5], status_word}), .src_busy(),
        .dst_clk(core_clk), .dst_rst(core_rst), .dst_valid(lane_reply),
        .dst_data(lane_reply_data)
    );
    // verilator lint_on PINCONNECTEMPTY

    // Frame events cross at most one per frame, eight receive clocks apart
    wire        link_event;
    wire [39:0] link_event_data;

    rx_sync_event #(.WIDTH(40)) events_to_core (
        .src_clk(rx_clk), .src_rst(keep_rst), .src_valid(frame_event),
        .src_data(frame_event_data),
        .dst_clk(core_clk), .dst_rst(core_rst), .dst_valid(link_event),
        .dst_data(link_event_data)
    );

    rx_registers #(
        .FRAME_CREDITS_RESET(FRAME_CREDITS_RESET), .EARLY_CREDITS_RESET(EARLY_CREDITS_RESET)
    ) registers (
        .clk(core_clk), .rst(core_rst),
        .creg_req(creg_req), .creg_we(creg_we), .creg_addr(creg_addr),
        .creg_wdata(creg_wdata), .creg_ack(creg_ack), .creg_rdata(creg_rdata),
        .frame_limit(frame_limit), .early_limit(early_limit),
        .lane_request(lane_request), .lane_request_data(lane_request_data),
        .lane_request_busy(lane_request_busy),
        .lane_reply(lane_reply), .lane_reply_data(lane_reply_data),
        .link_event(link_event), .link_event_data(link_event_data),
        .clock_lost(clock_lost), .link_state(link_state), .epoch(epoch),
        .evt_valid(evt_valid), .evt_code(evt_code), .evt_queue(evt_queue),
        .evt_index(evt_index), .evt_detail(evt_detail)
    );

endmodule
