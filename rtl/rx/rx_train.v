// Lane training and tracking
module rx_train #(
    parameter SWEEP_SETTLE   = 4,
    parameter SETTLE         = 12,
    parameter DWELL          = 16,
    parameter MIN_EYE        = 16,
    parameter EDGE_TO_CENTRE = 40,
    parameter DESKEW_MAX     = 17,
    parameter REF_DELAY       = 32,
    parameter PROBE_MAX      = 42,
    parameter PROBE_CHECK    = 4,
    parameter PROBE_WINDOW   = 150,
    parameter HOLDOFF_FRAMES = 64
) (
    input  wire          clk,
    input  wire          rst,

    output reg           delay_load,
    output reg  [16:0]   target_we,
    output reg  [6:0]    target_value,
    output reg           target_less,
    input  wire [16:0]   at_target,

    output reg  [16:0]   gen_reseed,
    output reg           compare_clear,
    output reg           compare_enable,
    input  wire [16:0]   compare_good,

    output reg           slip_search,
    output reg  [6:0]    slip_time,
    output reg  [7:1]    ref_state,
    input  wire [7:1]    frame_gen,
    input  wire [16:0]   gen_equal,
    input  wire [118:0]  slip_counts,

    output reg  [16:0]   skew_we,
    output reg  [4:0]    skew_value,
    input  wire [67:0]   words,

    input  wire [2:0]    frame_word,
    input  wire          frame_locked,
    input  wire          burst_start,
    output reg           trained,
    output reg           probe_busy,
    output reg  [16:0]   probe_select,

    input  wire [4:0]    status_lane,
    output wire [31:0]   status_word
);

    localparam [31:0] TRAIN_PATTERN = 32'h8A18207F;

    localparam [3:0] T_START   = 4'd0,
                     T_SWEEP   = 4'd1,
                     T_FINAL   = 4'd2,
                     T_CENTRE  = 4'd3,
                     T_LOCK    = 4'd4,
                     T_REF     = 4'd5,
                     T_SLIP    = 4'd6,
                     T_MINIMUM = 4'd7,
                     T_SKEW    = 4'd8,
                     T_VERIFY  = 4'd9,
                     T_DONE    = 4'd10;

    localparam [2:0] P_IDLE   = 3'd0,
                     P_IN     = 3'd1,
                     P_OUT    = 3'd2,
                     P_UPDATE = 3'd3,
                     P_RETURN = 3'd4,
                     P_SHIFT  = 3'd5;

    localparam [7:0] MIN_EYE_TAPS  = MIN_EYE;
    localparam [8:0] CENTRE_OFFSET = EDGE_TO_CENTRE;
    localparam [6:0] CENTRE_REACH  = EDGE_TO_CENTRE;
    localparam [6:0] PROBE_LIMIT   = PROBE_MAX;
    localparam [4:0] SKEW_LIMIT    = DESKEW_MAX;

    // Lane tables: run tracking during the sweep, eye edges, and the
    // reported width. Each has one write and one read port.
    reg  [38:0] run_table [0:16];
    reg  [20:0] edge_table [0:16];
    reg  [15:0] status_table [0:16];
    reg  [4:0]  skew_table [0:16];

    reg         run_we;
    reg  [4:0]  run_waddr;
    reg  [38:0] run_wdata;
    reg         edge_we;
    reg  [4:0]  edge_waddr;
    reg  [20:0] edge_wdata;
    reg         status_we;
    reg  [4:0]  status_waddr;
    reg  [15:0] status_wdata;

    // Keep both sequencers one-hot, so that no state decode sits in front
    // of their decisions
    (* fsm_encoding = "one-hot" *)
    reg  [3:0]  state;
    reg  [8:0]  count;
    reg  [14:0] hits;

    localparam [8:0] FINAL_STEPS = 9'd4;

    // Decode the step count as it is written. Every write of count writes
    // hits with the same value decoded, so a step never waits on a compare.
    localparam AT_0 = 0, AT_1 = 1, AT_2 = 2, AT_3 = 3, AT_FINAL = 4, AT_RESEED = 5,
               AT_COMPARE = 6, AT_SETTLED = 7, AT_DWELL = 8, AT_STOP = 9, AT_FOLD = 10,
               AT_VERIFIED = 11, AT_REFERENCE = 12, AT_SLIPPED = 13, AT_BEYOND = 14;

    function [14:0] count_hits(input [8:0] value);
        begin
            count_hits[AT_0]         = value == 9'd0;
            count_hits[AT_1]         = value == 9'd1;
            count_hits[AT_2]         = value == 9'd2;
            count_hits[AT_3]         = value == 9'd3;
            count_hits[AT_FINAL]     = value == FINAL_STEPS;
            count_hits[AT_RESEED]    = value == SWEEP_SETTLE + 2;
            count_hits[AT_COMPARE]   = value == SWEEP_SETTLE + 3;
            count_hits[AT_SETTLED]   = value == SETTLE;
            count_hits[AT_DWELL]     = value == DWELL;
            count_hits[AT_STOP]      = value == SWEEP_SETTLE + 3 + DWELL;
            count_hits[AT_FOLD]      = value == SWEEP_SETTLE + 4 + DWELL;
            count_hits[AT_VERIFIED]  = value == SETTLE + DWELL;
            count_hits[AT_REFERENCE] = value == REF_DELAY + 1;
            count_hits[AT_SLIPPED]   = value == 9'd130;
            count_hits[AT_BEYOND]    = value > SETTLE;
        end
    endfunction

    // Decode the count that follows the present one from the present one,
    // so that no adder sits in front of the compares
    function [14:0] count_hits_after(input [8:0] value);
        begin
            count_hits_after[AT_0]         = 1'b0;
            count_hits_after[AT_1]         = value == 9'd0;
            count_hits_after[AT_2]         = value == 9'd1;
            count_hits_after[AT_3]         = value == 9'd2;
            count_hits_after[AT_FINAL]     = value == FINAL_STEPS - 1;
            count_hits_after[AT_RESEED]    = value == SWEEP_SETTLE + 1;
            count_hits_after[AT_COMPARE]   = value == SWEEP_SETTLE + 2;
            count_hits_after[AT_SETTLED]   = value == SETTLE - 1;
            count_hits_after[AT_DWELL]     = value == DWELL - 1;
            count_hits_after[AT_STOP]      = value == SWEEP_SETTLE + 2 + DWELL;
            count_hits_after[AT_FOLD]      = value == SWEEP_SETTLE + 3 + DWELL;
            count_hits_after[AT_VERIFIED]  = value == SETTLE + DWELL - 1;
            count_hits_after[AT_REFERENCE] = value == REF_DELAY;
            count_hits_after[AT_SLIPPED]   = value == 9'd129;
            count_hits_after[AT_BEYOND]    = value >= SETTLE;
        end
    endfunction

    wire [14:0] hits_up = count_hits_after(count);

    reg  [6:0]  sweep_tap;
    reg  [16:0] results;
    reg  [6:0]  results_tap;
    reg         update_busy;
    reg  [4:0]  update_lane;
    reg  [4:0]  lane;
    reg  [6:0]  minimum;
    reg         all_ok;
    reg         command;
    reg         command_all;
    reg  [4:0]  command_lane;
    reg  [6:0]  command_value;
    reg         command_less;
    reg         command_sent;
    reg         command_landed;
    reg         probe_command;
    reg  [4:0]  probe_target;
    reg  [6:0]  probe_value;
    reg         probe_less;
    wire        target_busy;

    // Pick one lane's fields
    wire [4:0]  run_raddr   = update_busy ? update_lane : lane;
    wire [38:0] run_entry   = run_table[run_raddr];

    function [38:0] pack_run(input in_run, input [6:0] run_start, input run_open,
                             input [6:0] best_start, input [7:0] best_len, input seen_edge,
                             input [6:0] first_edge, input [6:0] last_edge);
        pack_run = {in_run, run_start, run_open, best_start, best_len, seen_edge,
                    first_edge, last_edge};
    endfunction

    // Fold one tap result into a lane's run tracking in three stages: read
    // the table, measure the run, then write the new entry. A lane comes
    // round again only with the next tap, so no entry is read while its
    // update is in flight.
    reg         fold_read;
    reg  [4:0]  fold_lane;
    reg         fold_good;
    reg  [6:0]  fold_tap;
    reg  [38:0] fold_entry;
    reg         fold_write;
    reg  [4:0]  write_lane;
    reg         write_good;
    reg  [6:0]  write_tap;
    reg  [38:0] write_entry;
    reg  [7:0]  write_run_len;

    // Hold fold_active from the start of a fold to its last write, as a
    // register so that the sequencer waits on one bit
    reg         fold_active;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            fold_read     <= 1'b0;
            fold_lane     <= 5'd0;
            fold_good     <= 1'b0;
            fold_tap      <= 7'd0;
            fold_entry    <= 39'd0;
            fold_write    <= 1'b0;
            write_lane    <= 5'd0;
            write_good    <= 1'b0;
            write_tap     <= 7'd0;
            write_entry   <= 39'd0;
            write_run_len <= 8'd0;
        end else begin
            fold_read     <= update_busy;
            fold_lane     <= update_lane;
            fold_good     <= results[update_lane];
            fold_tap      <= results_tap;
            fold_entry    <= run_entry;
            fold_write    <= fold_read;
            write_lane    <= fold_lane;
            write_good    <= fold_good;
            write_tap     <= fold_tap;
            write_entry   <= fold_entry;
            write_run_len <= {1'b0, fold_tap} - {1'b0, fold_entry[37:31]};
        end
    end

    wire        u_in_run     = write_entry[38];
    wire [6:0]  u_run_start  = write_entry[37:31];
    wire        u_run_open   = write_entry[30];
    wire [6:0]  u_best_start = write_entry[29:23];
    wire [7:0]  u_best_len   = write_entry[22:15];
    wire        u_seen_edge  = write_entry[14];
    wire [6:0]  u_first_edge = write_entry[13:7];
    wire        u_longer     = u_in_run && !u_run_open && write_run_len > u_best_len;

    reg [38:0] updated_entry;

    always @(*) begin
        updated_entry = write_entry;
        if (write_tap == 7'd0)
            updated_entry = pack_run(write_good, 7'd0, write_good, 7'd0, 8'd0, !write_good, 7'd0, 7'd0);
        else if (write_good && !u_in_run)
            updated_entry = pack_run(1'b1, write_tap, 1'b0, u_best_start, u_best_len,
                                     u_seen_edge, u_first_edge, write_entry[6:0]);
        else if (!write_good)
            updated_entry = pack_run(1'b0, u_run_start, u_run_open,
                                     u_longer ? u_run_start : u_best_start,
                                     u_longer ? write_run_len : u_best_len,
                                     1'b1, u_seen_edge ? u_first_edge : write_tap,
                                     write_tap);
    end

    // Choose the centre from the widest closed eye. When the sweep holds no
    // closed eye, go half a UI from the middle of the one transition region
    // seen, which does not depend on how wide the jitter makes that region.
    // The choice runs through four register stages, so T_FINAL writes each
    // lane FINAL_STEPS cycles after it starts to read it.
    reg  [38:0] final_entry;

    wire        f_in_run     = final_entry[38];
    wire [6:0]  f_run_start  = final_entry[37:31];
    wire        f_run_open   = final_entry[30];
    wire [6:0]  f_best_start = final_entry[29:23];
    wire [7:0]  f_best_len   = final_entry[22:15];
    wire        f_seen_edge  = final_entry[14];
    wire [6:0]  f_first_edge = final_entry[13:7];
    wire [6:0]  f_last_edge  = final_entry[6:0];
    // verilator lint_off UNUSEDSIGNAL
    // The middle rounds down
    wire [7:0]  edge_sum     = {1'b0, f_first_edge} + {1'b0, f_last_edge};
    // verilator lint_on UNUSEDSIGNAL

    // Measure both eyes and the transition region
    reg  [6:0]  eye_run_start;
    reg  [6:0]  eye_best_start;
    reg  [7:0]  eye_best_len;
    reg  [6:0]  eye_best_right;
    reg  [6:0]  eye_best_centre;
    reg         eye_best_ok;
    reg  [6:0]  edge_middle;
    reg  [7:0]  right_len;
    reg  [7:0]  left_len;
    reg  [6:0]  left_right;

    // Place the centres from the middle of the region
    reg  [6:0]  side_run_start;
    reg  [6:0]  side_best_start;
    reg  [7:0]  side_best_len;
    reg  [6:0]  side_best_right;
    reg  [6:0]  side_best_centre;
    reg         side_best_ok;
    reg  [7:0]  side_right_len;
    reg  [7:0]  side_left_len;
    reg  [6:0]  side_left_right;
    reg  [6:0]  right_centre;
    reg  [6:0]  left_centre;
    reg         right_ok;
    reg         left_ok;

    wire [8:0]  right_centre_raw = {2'b00, edge_middle} + CENTRE_OFFSET;
    wire [8:0]  right_far        = {1'b0, right_centre, 1'b0} - {2'b00, side_run_start};
    wire [7:0]  left_double      = {left_centre, 1'b0};
    wire [6:0]  left_far         = (left_double > {1'b0, side_left_right}) ?
                                   left_double[6:0] - side_left_right : 7'd0;

    reg         final_ok;
    reg  [6:0]  final_centre;
    reg  [6:0]  final_left;
    reg  [6:0]  final_right;
    reg  [7:0]  final_width;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            final_entry      <= 39'd0;
            eye_run_start    <= 7'd0;
            eye_best_start   <= 7'd0;
            eye_best_len     <= 8'd0;
            eye_best_right   <= 7'd0;
            eye_best_centre  <= 7'd0;
            eye_best_ok      <= 1'b0;
            edge_middle      <= 7'd0;
            right_len        <= 8'd0;
            left_len         <= 8'd0;
            left_right       <= 7'd0;
            side_run_start   <= 7'd0;
            side_best_start  <= 7'd0;
            side_best_len    <= 8'd0;
            side_best_right  <= 7'd0;
            side_best_centre <= 7'd0;
            side_best_ok     <= 1'b0;
            side_right_len   <= 8'd0;
            side_left_len    <= 8'd0;
            side_left_right  <= 7'd0;
            right_centre     <= 7'd0;
            left_centre      <= 7'd0;
            right_ok         <= 1'b0;
            left_ok          <= 1'b0;
            final_ok         <= 1'b0;
            final_centre     <= 7'd64;
            final_left       <= 7'd64;
            final_right      <= 7'd64;
            final_width      <= 8'd0;
        end else begin
            final_entry <= run_entry;

            eye_run_start   <= f_run_start;
            eye_best_start  <= f_best_start;
            eye_best_len    <= f_best_len;
            eye_best_right  <= f_best_start + f_best_len[6:0] - 7'd1;
            eye_best_centre <= f_best_start + ((f_best_len[6:0] - 7'd1) >> 1);
            eye_best_ok     <= f_best_len >= MIN_EYE_TAPS;
            edge_middle     <= edge_sum[7:1];
            right_len       <= (f_in_run && !f_run_open) ? 8'd128 - {1'b0, f_run_start} : 8'd0;
            left_len        <= f_seen_edge ? {1'b0, f_first_edge} : 8'd0;
            left_right      <= f_first_edge - 7'd1;

            side_run_start   <= eye_run_start;
            side_best_start  <= eye_best_start;
            side_best_len    <= eye_best_len;
            side_best_right  <= eye_best_right;
            side_best_centre <= eye_best_centre;
            side_best_ok     <= eye_best_ok;
            side_right_len   <= right_len;
            side_left_len    <= left_len;
            side_left_right  <= left_right;
            right_centre     <= (right_centre_raw > 9'd127) ? 7'd127 : right_centre_raw[6:0];
            left_centre      <= (edge_middle > CENTRE_REACH) ? edge_middle - CENTRE_REACH : 7'd0;
            right_ok         <= right_len >= left_len && right_len >= MIN_EYE_TAPS;
            left_ok          <= left_len >= MIN_EYE_TAPS;

            // Pick the eye
            final_ok     <= 1'b1;
            final_centre <= 7'd64;
            final_left   <= 7'd64;
            final_right  <= 7'd64;
            final_width  <= 8'd0;
            if (side_best_ok) begin
                final_left   <= side_best_start;
                final_right  <= side_best_right;
                final_centre <= side_best_centre;
                final_width  <= side_best_len;
            end else if (right_ok) begin
                final_left   <= side_run_start;
                final_centre <= right_centre;
                final_right  <= (right_far > 9'd127) ? 7'd127 : right_far[6:0];
                final_width  <= side_right_len;
            end else if (left_ok) begin
                final_right  <= side_left_right;
                final_centre <= left_centre;
                final_left   <= left_far;
                final_width  <= side_left_len;
            end else begin
                final_ok <= 1'b0;
            end
        end
    end

    // Step the reference generator like the lane generators
    wire [3:0] ref_next = {ref_state[3] ^ ref_state[4], ref_state[4] ^ ref_state[5],
                           ref_state[5] ^ ref_state[6], ref_state[6] ^ ref_state[7]};
    wire [7:1] ref_four  = {ref_state[3:1], ref_next[0], ref_next[1], ref_next[2], ref_next[3]};
    wire [7:1] ref_three = {ref_state[4:1], ref_next[0], ref_next[1], ref_next[2]};

    wire [3:0] frame_gen_next = {frame_gen[3] ^ frame_gen[4], frame_gen[4] ^ frame_gen[5],
                                 frame_gen[5] ^ frame_gen[6], frame_gen[6] ^ frame_gen[7]};
    wire [7:1] frame_gen_four = {frame_gen[3:1], frame_gen_next[0], frame_gen_next[1],
                                 frame_gen_next[2], frame_gen_next[3]};

    // Register the wide checks over all lanes. Each result is a cycle old
    // when it is used, the lane agreement two cycles, and every state that
    // uses them waits at least as long.
    reg [15:0] lane_agrees;
    reg        lanes_agree;
    reg        lanes_equal;
    reg        lanes_moved;
    reg  [6:0] lane_slips;
    reg  [6:0] lane_skew;
    integer i;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            lane_agrees <= 16'd0;
            lanes_agree <= 1'b0;
            lanes_equal <= 1'b0;
            lanes_moved <= 1'b0;
            lane_slips  <= 7'd0;
            lane_skew   <= 7'd0;
        end else begin
            for (i = 0; i < 16; i = i + 1)
                lane_agrees[i] <= words[4*i +: 4] == words[67:64];
            lanes_agree <= &lane_agrees;
            lanes_equal <= &gen_equal;
            lanes_moved <= &at_target && !target_busy;
            lane_slips  <= slip_counts[7*lane +: 7];
            lane_skew   <= lane_slips - minimum;
        end
    end

    // Probe state
    (* fsm_encoding = "one-hot" *)
    reg  [2:0]  probe_state;
    reg  [4:0]  probe_lane;
    reg         probe_side;
    reg  [6:0]  probe_outside;
    reg  [6:0]  probe_centre;
    reg  [6:0]  probe_left;
    reg  [6:0]  probe_right;
    reg         probe_good_in;
    reg         probe_good_out;
    reg  [3:0]  probe_settle;
    reg         probe_settled;
    reg  [2:0]  probe_checked;
    reg         probe_last;
    reg  [8:0]  probe_timer;
    reg  [6:0]  holdoff;
    reg  [4:0]  robin_lane;
    reg         robin_side;
    reg  [1:0]  robin_wait;

    // Look up the next edge to probe in three register stages. The lane and
    // side change only on a burst or at the end of a probe, and robin_wait
    // holds off the next probe until the stages have caught up.
    reg  [20:0] robin_eye;
    reg  [6:0]  robin_left;
    reg  [6:0]  robin_right;
    reg  [6:0]  robin_tap;
    reg  [6:0]  robin_edge;
    reg         robin_inside;
    reg  [7:0]  robin_offset;
    reg         robin_fits;

    wire [7:0]  robin_limit = {1'b0, PROBE_LIMIT};

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            robin_eye    <= 21'd0;
            robin_left   <= 7'd0;
            robin_right  <= 7'd0;
            robin_tap    <= 7'd0;
            robin_edge   <= 7'd0;
            robin_inside <= 1'b0;
            robin_offset <= 8'd0;
            robin_fits   <= 1'b0;
        end else begin
            robin_eye    <= edge_table[robin_lane];
            robin_left   <= robin_eye[13:7];
            robin_right  <= robin_eye[6:0];
            robin_tap    <= robin_eye[20:14];
            robin_edge   <= robin_side ? robin_eye[6:0] : robin_eye[13:7];
            robin_inside <= robin_side ? (robin_eye[6:0] != 7'd127) : (robin_eye[13:7] != 7'd0);
            robin_offset <= {1'b0, robin_side ? robin_eye[6:0] : robin_eye[13:7]} - {1'b0, robin_eye[20:14]};
            robin_fits   <= robin_inside && $signed(robin_offset) <= $signed(robin_limit) &&
                            $signed(robin_offset) >= -$signed(robin_limit);
        end
    end

    // Expected probe word in a training frame. Data lanes are checked only
    // in words whose bits change within one bit either side, so a probe one
    // bit off never passes. The frame lane carries known bits only in the
    // start pattern and type.
    // The lane under probe is also held one-hot, so that its word and its
    // arrival are picked by an AND-OR tree instead of a 17-way mux.
    reg  [3:0]  probe_word;
    reg  [3:0]  expect_value;
    reg  [3:0]  expect_mask;
    integer     j;

    always @(*) begin
        probe_word = 4'd0;
        for (j = 0; j < 17; j = j + 1)
            probe_word = probe_word | (words[4*j +: 4] & {4{probe_select[j]}});
    end

    // Work out the expected word a word ahead. A probe runs only while the
    // framer is locked, and then the word count steps every cycle.
    wire [2:0] next_word = frame_word + 3'd1;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            expect_value <= 4'd0;
            expect_mask  <= 4'd0;
        end else begin
            expect_value <= TRAIN_PATTERN[4*next_word +: 4];
            expect_mask  <= 4'b0000;
            if (!probe_select[16]) begin
                if (next_word != 3'd0 && next_word != 3'd2)
                    expect_mask <= 4'b1111;
            end else if (next_word == 3'd0) begin
                expect_value <= 4'b1101;
                expect_mask  <= 4'b1111;
            end else if (next_word == 3'd1) begin
                expect_value <= 4'b0001;
                expect_mask  <= 4'b0011;
            end
        end
    end

    // Register the checks on the lane under probe. Its sample is a cycle old
    // and its arrival two cycles, which the probe sequencer counts in.
    reg probe_match;
    reg probe_sample;
    reg probe_moved;
    reg probe_expired;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            probe_match   <= 1'b0;
            probe_sample  <= 1'b0;
            probe_moved   <= 1'b0;
            probe_expired <= 1'b0;
        end else begin
            probe_match   <= ((probe_word ^ expect_value) & expect_mask) == 4'd0;
            probe_sample  <= expect_mask != 4'd0;
            probe_moved   <= |(at_target & probe_select) && !target_busy;

            // Flag the last cycle of the window a cycle ahead
            probe_expired <= (probe_state == P_IN || probe_state == P_OUT) &&
                             probe_timer == PROBE_WINDOW - 1;
        end
    end

    // A probe finds the edge one tap in or out at most. The whole eye moves
    // with it, centre included, except an edge that the sweep could not see
    // and left at the end of the line.
    wire       shift_up   = probe_side ? probe_good_out : !probe_good_in;
    wire       shift_down = probe_side ? !probe_good_in : probe_good_out;
    // The new edges are registered in P_SHIFT, after the last check.
    reg  [6:0] new_left;
    reg  [6:0] new_right;
    reg  [6:0] new_centre;
    wire [7:0] new_width = {1'b0, new_right} - {1'b0, new_left} + 8'd1;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            new_left   <= 7'd0;
            new_right  <= 7'd0;
            new_centre <= 7'd0;
        end else begin
            new_left   <= (probe_left == 7'd0)    ? 7'd0 :
                          (shift_up && probe_left != 7'd127) ? probe_left + 7'd1 :
                          shift_down ? probe_left - 7'd1 : probe_left;
            new_right  <= (probe_right == 7'd127) ? 7'd127 :
                          (shift_down && probe_right != 7'd0) ? probe_right - 7'd1 :
                          shift_up ? probe_right + 7'd1 : probe_right;
            new_centre <= (shift_up && probe_centre != 7'd127) ? probe_centre + 7'd1 :
                          (shift_down && probe_centre != 7'd0) ? probe_centre - 7'd1 : probe_centre;
        end
    end

    // Write the lane tables
    always @(posedge clk) begin
        if (state == T_SKEW && hits[AT_2])
            skew_table[lane] <= lane_skew[4:0];
        if (run_we)
            run_table[run_waddr] <= run_wdata;
        if (edge_we)
            edge_table[edge_waddr] <= edge_wdata;
        if (status_we)
            status_table[status_waddr] <= status_wdata;
    end

    always @(*) begin
        run_we       = fold_write;
        run_waddr    = write_lane;
        run_wdata    = updated_entry;
        edge_we      = 1'b0;
        edge_waddr   = lane;
        edge_wdata   = {final_centre, final_left, final_right};
        status_we    = 1'b0;
        status_waddr = lane;
        status_wdata = {final_ok, final_width, final_centre};
        if (state == T_FINAL && !fold_active && hits[AT_FINAL]) begin
            edge_we   = 1'b1;
            status_we = 1'b1;
        end else if (probe_state == P_UPDATE) begin
            edge_we      = 1'b1;
            edge_waddr   = probe_lane;
            edge_wdata   = {new_centre, new_left, new_right};
            status_we    = 1'b1;
            status_waddr = probe_lane;
            status_wdata = {1'b1, new_width, new_centre};
        end
    end

    assign target_busy = command || probe_command || command_sent || command_landed;

    // Send each target command to the lanes a cycle after it is decided,
    // so that the lane decode is off the sequencer's path
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            target_we    <= 17'd0;
            target_value <= 7'd0;
            target_less  <= 1'b0;
            command_sent   <= 1'b0;
            command_landed <= 1'b0;
        end else begin
            target_we    <= probe_command ? 17'd1 << probe_target :
                            !command ? 17'd0 : command_all ? 17'h1FFFF : 17'd1 << command_lane;
            target_value <= probe_command ? probe_value : command_value;
            target_less  <= probe_command ? probe_less : command_less;
            command_sent   <= command || probe_command;
            command_landed <= command_sent;
        end
    end

    // Sequence training and tracking
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            state          <= T_START;
            count          <= 9'd0;
            hits           <= count_hits(9'd0);
            sweep_tap      <= 7'd0;
            results        <= 17'd0;
            results_tap    <= 7'd0;
            update_busy    <= 1'b0;
            fold_active    <= 1'b0;
            update_lane    <= 5'd0;
            lane           <= 5'd0;
            minimum        <= 7'd127;
            all_ok         <= 1'b1;
            delay_load     <= 1'b1;
            command        <= 1'b0;
            command_all    <= 1'b0;
            command_lane   <= 5'd0;
            command_value  <= 7'd0;
            command_less   <= 1'b0;
            gen_reseed     <= 17'd0;
            compare_clear  <= 1'b0;
            compare_enable <= 1'b0;
            slip_search    <= 1'b0;
            slip_time      <= 7'd1;
            ref_state      <= 7'd0;
            skew_we        <= 17'd0;
            skew_value     <= 5'd0;
            trained        <= 1'b0;
        end else begin
            delay_load     <= state == T_START && !hits[AT_3];
            command        <= 1'b0;
            command_all    <= 1'b0;
            gen_reseed     <= 17'd0;
            compare_clear  <= 1'b0;
            skew_we        <= 17'd0;
            ref_state      <= ref_four;

            // Fold the last tap results into the table, one lane per cycle
            if (update_busy) begin
                update_lane <= update_lane + 5'd1;
                if (update_lane == 5'd16)
                    update_busy <= 1'b0;
            end
            if (fold_write && write_lane == 5'd16)
                fold_active <= 1'b0;

            case (state)
                // Load tap zero into every delay line
                T_START: begin
                    count <= count + 9'd1;
                    hits  <= hits_up;
                    if (hits[AT_3]) begin
                        count      <= 9'd0;
                        hits       <= count_hits(9'd0);
                        sweep_tap  <= 7'd0;
                        all_ok     <= 1'b1;
                        state      <= T_SWEEP;
                    end
                end

                // Step every lane through all taps, settle, reseed lanes that
                // failed the last tap, then look for mismatches over DWELL words
                T_SWEEP: begin
                    if (hits[AT_0]) begin
                        command       <= 1'b1;
                        command_all   <= 1'b1;
                        command_value <= sweep_tap;
                        command_less  <= 1'b0;
                        count        <= 9'd1;
                        hits         <= count_hits(9'd1);
                    end else if (hits[AT_1]) begin
                        if (lanes_moved && !target_busy) begin
                            count <= 9'd2;
                            hits  <= count_hits(9'd2);
                        end
                    end else if (hits[AT_RESEED]) begin
                        gen_reseed    <= (sweep_tap == 7'd0) ? 17'h1FFFF : ~results;
                        compare_clear <= 1'b1;
                        count         <= count + 9'd1;
                        hits          <= hits_up;
                    end else if (hits[AT_COMPARE]) begin
                        compare_enable <= 1'b1;
                        count          <= count + 9'd1;
                        hits           <= hits_up;
                    end else if (hits[AT_STOP]) begin
                        compare_enable <= 1'b0;
                        count          <= count + 9'd1;
                        hits           <= hits_up;
                    end else if (hits[AT_FOLD]) begin
                        if (!fold_active) begin
                            results     <= compare_good;
                            results_tap <= sweep_tap;
                            update_busy <= 1'b1;
                            fold_active <= 1'b1;
                            update_lane <= 5'd0;
                            count       <= 9'd0;
                            hits        <= count_hits(9'd0);
                            sweep_tap   <= sweep_tap + 7'd1;
                            if (sweep_tap == 7'd127) begin
                                state <= T_FINAL;
                                lane  <= 5'd0;
                            end
                        end
                    end else begin
                        count <= count + 9'd1;
                        hits  <= hits_up;
                    end
                end

                // Centre each lane in its eye
                T_FINAL: begin
                    if (!fold_active) begin
                        count <= count + 9'd1;
                        hits  <= hits_up;
                    end
                    if (!fold_active && hits[AT_FINAL]) begin
                        command       <= 1'b1;
                        command_lane  <= lane;
                        command_value <= final_centre;
                        command_less  <= 1'b1;
                        if (!final_ok)
                            all_ok <= 1'b0;
                        count <= 9'd0;
                        hits  <= count_hits(9'd0);
                        lane  <= lane + 5'd1;
                        if (lane == 5'd16) begin
                            lane  <= 5'd0;
                            state <= T_CENTRE;
                        end
                    end
                end

                // Wait for the centres, then lock every generator to its lane
                T_CENTRE: begin
                    if (!all_ok) begin
                        state        <= T_START;
                        count        <= 9'd0;
                        hits         <= count_hits(9'd0);
                    end else if (hits[AT_0]) begin
                        if (lanes_moved && !target_busy) begin
                            count <= 9'd1;
                            hits  <= count_hits(9'd1);
                        end
                    end else if (hits[AT_SETTLED]) begin
                        gen_reseed    <= 17'h1FFFF;
                        compare_clear <= 1'b1;
                        count         <= 9'd0;
                        hits          <= count_hits(9'd0);
                        state         <= T_LOCK;
                    end else begin
                        count <= count + 9'd1;
                        hits  <= hits_up;
                    end
                end

                T_LOCK: begin
                    compare_enable <= 1'b1;
                    count          <= count + 9'd1;
                    hits           <= hits_up;
                    if (hits[AT_DWELL]) begin
                        compare_enable <= 1'b0;
                        count          <= 9'd0;
                        hits           <= count_hits(9'd0);
                        if (&compare_good) begin
                            state <= T_REF;
                        end else begin
                                state        <= T_START;
                        end
                    end
                end

                // Start the reference on the frame lane, then let it fall
                // REF_DELAY bits behind so that every lane is ahead of it
                T_REF: begin
                    count <= count + 9'd1;
                    hits  <= hits_up;
                    if (hits[AT_0])
                        ref_state <= frame_gen_four;
                    else if (!hits[AT_REFERENCE])
                        ref_state <= ref_three;
                    else begin
                        count       <= 9'd0;
                        hits        <= count_hits(9'd0);
                        slip_search <= 1'b1;
                        slip_time   <= 7'd1;
                        state       <= T_SLIP;
                    end
                end

                // Slip each lane generator until it matches the reference
                T_SLIP: begin
                    count <= count + 9'd1;
                    hits  <= hits_up;
                    if (slip_time != 7'd127)
                        slip_time <= slip_time + 7'd1;
                    if (hits[AT_SLIPPED]) begin
                        slip_search <= 1'b0;
                        count       <= 9'd0;
                        hits        <= count_hits(9'd0);
                        lane        <= 5'd0;
                        minimum     <= 7'd127;
                        if (lanes_equal) begin
                            state <= T_MINIMUM;
                        end else begin
                                state        <= T_START;
                        end
                    end
                end

                // The latest lane needs the fewest slips and gets no delay.
                // Each lane takes two cycles while its count is registered.
                T_MINIMUM: begin
                    count <= count + 9'd1;
                    hits  <= hits_up;
                    if (hits[AT_1]) begin
                        if (lane_slips < minimum)
                            minimum <= lane_slips;
                        count <= 9'd0;
                        hits  <= count_hits(9'd0);
                        lane  <= lane + 5'd1;
                        if (lane == 5'd16) begin
                            lane  <= 5'd0;
                            state <= T_SKEW;
                        end
                    end
                end

                // Delay each lane by its slips beyond the minimum, taking
                // three cycles per lane for the count and the difference
                T_SKEW: begin
                    count <= count + 9'd1;
                    hits  <= hits_up;
                    if (hits[AT_2]) begin
                        skew_we[lane] <= 1'b1;
                        skew_value    <= lane_skew[4:0];
                        if (lane_skew > {2'b00, SKEW_LIMIT})
                            all_ok <= 1'b0;
                        count <= 9'd0;
                        hits  <= count_hits(9'd0);
                        lane  <= lane + 5'd1;
                        if (lane == 5'd16) begin
                            lane  <= 5'd0;
                            state <= T_VERIFY;
                        end
                    end
                end

                // Check that all seventeen lanes now carry the same bits
                T_VERIFY: begin
                    count <= count + 9'd1;
                    hits  <= hits_up;
                    if (!all_ok || (hits[AT_BEYOND] && !lanes_agree)) begin
                        state        <= T_START;
                        count        <= 9'd0;
                        hits         <= count_hits(9'd0);
                    end else if (hits[AT_VERIFIED]) begin
                        trained <= 1'b1;
                        state   <= T_DONE;
                        count   <= 9'd0;
                        hits    <= count_hits(9'd0);
                    end
                end

                // Stay here while the probe sequencer tracks drift
                T_DONE: state <= T_DONE;

                default: state <= T_START;
            endcase
        end
    end

    // Track drift during training bursts. The probe has its own sequencer,
    // and its readiness for a burst is registered a cycle ahead. A lane is
    // seen at its target two cycles late and its sample one cycle late, so
    // counting the settling time to SETTLE - 1 samples the same word as a
    // direct count to SETTLE would. Every target command also clears the
    // count, and probe_moved may still show the old target only in the
    // first cycle after a command, so that cycle can raise the count to
    // one at most before it restarts.
    localparam [3:0] PROBE_SETTLE = SETTLE - 1;

    reg        probe_ready;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            probe_ready    <= 1'b0;
            probe_command  <= 1'b0;
            probe_target   <= 5'd0;
            probe_value    <= 7'd0;
            probe_less     <= 1'b0;
            probe_busy     <= 1'b0;
            probe_state    <= P_IDLE;
            probe_lane     <= 5'd0;
            probe_select   <= 17'd0;
            probe_side     <= 1'b0;
            probe_outside  <= 7'd0;
            probe_centre   <= 7'd0;
            probe_left     <= 7'd0;
            probe_right    <= 7'd0;
            probe_good_in  <= 1'b0;
            probe_good_out <= 1'b0;
            probe_settle   <= 4'd0;
            probe_settled  <= 1'b0;
            probe_checked  <= 3'd0;
            probe_last     <= 1'b0;
            probe_timer    <= 9'd0;
            holdoff        <= 7'd0;
            robin_lane     <= 5'd0;
            robin_side     <= 1'b0;
            robin_wait     <= 2'd0;
        end else begin
            probe_ready   <= trained && probe_state == P_IDLE && frame_locked && !burst_start &&
                             (holdoff == 7'd0 || (holdoff == 7'd1 && frame_word == 3'd0)) &&
                             robin_wait <= 2'd1;
            probe_command <= 1'b0;
            if (robin_wait != 2'd0)
                robin_wait <= robin_wait - 2'd1;

            case (probe_state)
                P_IDLE: begin
                    if (holdoff != 7'd0 && frame_word == 3'd0)
                        holdoff <= holdoff - 7'd1;
                    if (burst_start && probe_ready) begin
                        if (robin_fits) begin
                            probe_busy     <= 1'b1;
                            probe_lane     <= robin_lane;
                            probe_select   <= 17'd1 << robin_lane;
                            probe_side     <= robin_side;
                            probe_outside  <= robin_side ? robin_edge + 7'd1 : robin_edge - 7'd1;
                            probe_centre   <= robin_tap;
                            probe_left     <= robin_left;
                            probe_right    <= robin_right;
                            probe_settle   <= 4'd0;
                            probe_settled  <= 1'b0;
                            probe_checked  <= 3'd0;
                            probe_last     <= 1'b0;
                            probe_good_in  <= 1'b1;
                            probe_good_out <= 1'b1;
                            probe_timer    <= 9'd0;
                            probe_command  <= 1'b1;
                            probe_target   <= robin_lane;
                            probe_value    <= robin_edge;
                            probe_less     <= !robin_side;
                            probe_state    <= P_IN;
                        end else begin
                            robin_lane <= (robin_lane == 5'd16) ? 5'd0 : robin_lane + 5'd1;
                            robin_wait <= 2'd3;
                            if (robin_lane == 5'd16)
                                robin_side <= ~robin_side;
                        end
                    end
                end

                // Sample at the recorded edge, then one tap outside it
                P_IN, P_OUT: begin
                    probe_timer <= probe_timer + 9'd1;
                    if (probe_expired) begin
                        probe_command <= 1'b1;
                        probe_target  <= probe_lane;
                        probe_value   <= probe_centre;
                        probe_less    <= probe_side;
                        probe_settle  <= 4'd0;
                        probe_settled <= 1'b0;
                        probe_state   <= P_RETURN;
                    end else if (!probe_moved) begin
                        probe_settle  <= 4'd0;
                        probe_settled <= 1'b0;
                    end else if (!probe_settled) begin
                        probe_settle  <= probe_settle + 4'd1;
                        probe_settled <= probe_settle == PROBE_SETTLE - 1;
                    end else if (probe_sample) begin
                        if (!probe_match) begin
                            if (probe_state == P_IN)
                                probe_good_in <= 1'b0;
                            else
                                probe_good_out <= 1'b0;
                        end
                        probe_checked <= probe_checked + 3'd1;
                        probe_last    <= probe_checked == PROBE_CHECK - 2;
                        if (probe_last) begin
                            probe_checked <= 3'd0;
                            probe_last    <= 1'b0;
                            probe_settle  <= 4'd0;
                            probe_settled <= 1'b0;
                            if (probe_state == P_IN) begin
                                probe_command <= 1'b1;
                                probe_target  <= probe_lane;
                                probe_value   <= probe_outside;
                                probe_less    <= !probe_side;
                                probe_state   <= P_OUT;
                            end else begin
                                probe_state   <= P_SHIFT;
                            end
                        end
                    end
                end

                // Move the edge that moved, and the centre with it
                P_SHIFT: probe_state <= P_UPDATE;

                P_UPDATE: begin
                    probe_command <= 1'b1;
                    probe_target  <= probe_lane;
                    probe_value   <= new_centre;
                    probe_less    <= probe_side;
                    probe_centre  <= new_centre;
                    probe_settle  <= 4'd0;
                    probe_settled <= 1'b0;
                    probe_state   <= P_RETURN;
                end

                // Finish once the lane is back and its data has passed
                // the deskew stage
                P_RETURN: begin
                    if (!probe_moved) begin
                        probe_settle  <= 4'd0;
                        probe_settled <= 1'b0;
                    end else if (!probe_settled) begin
                        probe_settle  <= probe_settle + 4'd1;
                        probe_settled <= probe_settle == PROBE_SETTLE - 1;
                    end else begin
                        probe_busy  <= 1'b0;
                        holdoff     <= HOLDOFF_FRAMES;
                        probe_state <= P_IDLE;
                        robin_lane  <= (robin_lane == 5'd16) ? 5'd0 : robin_lane + 5'd1;
                        robin_wait  <= 2'd3;
                        if (robin_lane == 5'd16)
                            robin_side <= ~robin_side;
                    end
                end

                default: probe_state <= P_IDLE;
            endcase
        end
    end

    // Report one lane on request. The tables hold the centre, so a lane
    // under probe still reports its centre.
    wire [15:0] status_entry = status_table[status_lane];

    assign status_word = {status_entry[15], 7'd0, status_entry[14:7], 3'd0,
                          skew_table[status_lane], 1'b0, status_entry[6:0]};

endmodule
