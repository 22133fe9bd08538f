// Receive framing and acceptance
module rx_frame #(
    parameter LOCK_FRAMES = 4,
    parameter LOSS_FRAMES = 8,
    parameter REPEAT_CYCLES = 125
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         keep_rst,

    input  wire [67:0]  words,
    input  wire         trained,
    input  wire         probe_busy,
    input  wire [16:0]  probe_select,
    input  wire         run,
    output reg  [1:0]   frame_offset,
    output reg  [2:0]   word_index,
    output reg          locked,
    output reg          lock_lost,
    output wire         burst_start,

    output wire         fifo_we,
    output wire [8:0]   fifo_waddr,
    output wire [130:0] fifo_wdata,
    input  wire [7:0]   read_count,

    output reg  [7:0]   published_gray,
    output reg  [7:0]   general_gray,
    output reg  [1:0]   tag_gray,

    output reg          event_valid,
    output reg  [39:0]  event_data
);

    localparam [31:0] TRAIN_PATTERN = 32'h8A18207F;

    localparam [7:0] CODE_CRC      = 8'h05,
                     CODE_GAP      = 8'h06,
                     CODE_RESERVED = 8'h0F,
                     CODE_DUPLICATE = 8'h10;

    // Shift bits through the CRC-16 (0x1021), most significant first
    function [15:0] crc_four(input [15:0] crc, input [3:0] bits);
        integer k;
        begin
            crc_four = crc;
            for (k = 3; k >= 0; k = k - 1)
                crc_four = {crc_four[14:0], 1'b0} ^ ((crc_four[15] ^ bits[k]) ? 16'h1021 : 16'h0000);
        end
    endfunction

    function [15:0] crc_run(input [15:0] crc, input [63:0] bits, input integer count);
        integer k;
        begin
            crc_run = crc;
            for (k = count - 1; k >= 0; k = k - 1)
                crc_run = {crc_run[14:0], 1'b0} ^ ((crc_run[15] ^ bits[k]) ? 16'h1021 : 16'h0000);
        end
    endfunction

    // The CRC is linear, so each register bit after a word is the XOR of
    // fixed register and data bits. The masks are worked out once here,
    // because the bit-serial form maps to far more logic. Column j of the
    // zero-run set carries a lone register bit j past the 512 record bits.
    function [255:0] state_columns(input integer length);
        integer j;
        begin
            for (j = 0; j < 16; j = j + 1)
                state_columns[16*j +: 16] = (length == 64) ? crc_run(16'd1 << j, 64'd0, 64)
                                                           : zero_run(16'd1 << j, length);
        end
    endfunction

    function [15:0] zero_run(input [15:0] crc, input integer length);
        integer k;
        begin
            zero_run = crc;
            for (k = 0; k < length; k = k + 1)
                zero_run = {zero_run[14:0], 1'b0} ^ (zero_run[15] ? 16'h1021 : 16'h0000);
        end
    endfunction

    function [1023:0] data_columns(input integer unused);
        integer k;
        begin
            for (k = 0; k < 64; k = k + 1)
                data_columns[16*k +: 16] = crc_run(16'd0, 64'd1 << k, 64 + unused);
        end
    endfunction

    function [15:0] lanes_trained(input [63:0] word, input [3:0] pattern);
        integer l;
        begin
            for (l = 0; l < 16; l = l + 1)
                lanes_trained[l] = {word[l], word[16 + l], word[32 + l], word[48 + l]} == pattern;
        end
    endfunction

    localparam [255:0]  WORD_STATE   = state_columns(64);
    localparam [1023:0] WORD_DATA    = data_columns(0);
    localparam [255:0]  ZERO_COLUMNS = state_columns(512);

    function [15:0] crc_word(input [15:0] crc, input [63:0] bits);
        integer j;
        begin
            crc_word = 16'd0;
            for (j = 0; j < 16; j = j + 1)
                if (crc[j])
                    crc_word = crc_word ^ WORD_STATE[16*j +: 16];
            for (j = 0; j < 64; j = j + 1)
                if (bits[j])
                    crc_word = crc_word ^ WORD_DATA[16*j +: 16];
        end
    endfunction

    function [15:0] carry_header(input [15:0] state);
        integer j;
        begin
            carry_header = 16'd0;
            for (j = 0; j < 16; j = j + 1)
                if (state[j])
                    carry_header = carry_header ^ ZERO_COLUMNS[16*j +: 16];
        end
    endfunction

    // Gather each UI across the data lanes, lane 0 in the low bit
    reg [63:0] data_word;
    integer ui, lane;

    always @(*) begin
        for (ui = 0; ui < 4; ui = ui + 1)
            for (lane = 0; lane < 16; lane = lane + 1)
                data_word[48 - 16*ui + lane] = words[4*lane + ui];
    end

    wire [3:0] frame_bits = {words[64], words[65], words[66], words[67]};

    reg  [31:0]  header;
    reg  [15:0]  header_crc;
    reg  [63:0]  crc_data;
    reg          crc_first;
    reg  [15:0]  data_crc;
    reg  [15:0]  header_carried;
    reg  [63:0]  record_high;
    reg  [127:0] record_hold;
    reg  [3:0]   slot_valid;
    reg          frame_in_order;
    reg          frame_space;
    reg          frame_tainted;
    reg          frame_whole;
    reg          previous_training;
    reg  [3:0]   good_count;
    reg  [3:0]   bad_count;
    reg          replay_open;
    reg  [6:0]   repeat_timer;
    reg          probe_loss;
    reg          frame_lane_tainted;
    reg  [3:0]   pattern_expect;
    reg  [15:0]  lane_trained;
    reg          pattern_run;

    reg          verdict_due;
    reg          verdict_ready;
    reg  [15:0]  verdict_check;
    reg          verdict_clean;
    reg          verdict_frame_lane;
    reg          verdict_crc_ok;
    reg          verdict_start_ok;
    reg  [1:0]   verdict_type;
    reg  [4:0]   verdict_seq;
    reg  [4:0]   verdict_distance;
    reg          verdict_in_order;
    reg          verdict_space;
    reg  [15:0]  verdict_crc;

    // Keep these through a receive reset
    reg  [7:0]   published;
    reg  [7:0]   general_count;
    reg  [1:0]   tag_count;
    wire         publish;
    wire         publish_general;
    wire         replay_request;

    wire [7:0]   published_next = published + 8'd1;
    wire [7:0]   general_next   = general_count + 8'd1;
    wire [1:0]   tag_next       = tag_count + 2'd1;

    always @(posedge clk or posedge keep_rst) begin
        if (keep_rst) begin
            published      <= 8'd0;
            published_gray <= 8'd0;
            general_count  <= 8'd0;
            general_gray   <= 8'd0;
            tag_count      <= 2'd0;
            tag_gray       <= 2'd0;
        end else begin
            if (publish) begin
                published      <= published_next;
                published_gray <= published_next ^ (published_next >> 1);
            end
            if (publish_general) begin
                general_count <= general_next;
                general_gray  <= general_next ^ (general_next >> 1);
            end
            if (replay_request) begin
                tag_count <= tag_next;
                tag_gray  <= tag_next ^ (tag_next >> 1);
            end
        end
    end

    // Write each slot two words late, in the second word that holds it, so
    // that the write takes the frame's flags and space from registers. The
    // last slot is written in word 1 of the next frame, a cycle before the
    // verdict that may publish its frame. That verdict falls in word 2, so
    // the space taken in word 2 must count the frame it publishes. Both
    // limits are compared first, to keep the verdict out of the subtraction.
    wire [7:0] backlog   = published - read_count;
    wire       space_now = publish ? backlog != 8'd127 : backlog != 8'd128;
    wire [3:0] valid_now = {header[0], frame_bits[3], frame_bits[2], frame_bits[1]};
    wire [1:0] slot      = word_index[2:1] - 2'd1;
    wire [3:0] above     = {1'b0, slot_valid[3], |slot_valid[3:2], |slot_valid[3:1]};

    assign fifo_we    = trained && word_index[0] && frame_space;
    assign fifo_waddr = {published[6:0], slot};
    assign fifo_wdata = {!above[slot] && slot_valid[slot], frame_in_order, slot_valid[slot], record_hold};

    // Spot a training burst
    wire start_now    = header[3:0] == 4'b1011;
    wire training_now = start_now && frame_bits[3] && !frame_bits[2];

    // Check the start pattern a word ahead, so that only the type bits and
    // the probe flag are left for the cycle of the burst start. The word
    // count holds only while the framer hunts, so an armed start always
    // meets word 1.
    reg burst_armed;

    always @(posedge clk or posedge rst) begin
        if (rst)
            burst_armed <= 1'b0;
        else
            burst_armed <= trained && locked && word_index == 3'd0 && frame_bits == 4'b1011 &&
                           !previous_training;
    end

    assign burst_start = burst_armed && frame_bits[3] && !frame_bits[2] && !probe_busy;

    // Judge the frame that has just ended. Its last word reaches the CRC in
    // word 0 of the next frame, so the verdict is ready in word 2.
    wire [15:0] crc_total = data_crc ^ header_carried;
    wire [4:0]  next      = published[4:0];
    wire [4:0]  distance  = verdict_distance;
    wire        judge     = verdict_ready && verdict_clean && locked && run;
    wire        frame_bad = !verdict_start_ok || !verdict_crc_ok;
    wire        is_data   = verdict_type == 2'b01;
    wire        in_window = distance == 5'd0;
    wire        is_gap    = distance != 5'd0 && !distance[4];
    wire        is_late   = distance[4];

    assign publish         = judge && !frame_bad && is_data && in_window && verdict_space;
    assign publish_general = publish && !verdict_in_order;

    // Repeat an open request if the next number has not moved for 1 us, in
    // case the status word that carried it was lost
    localparam [6:0] REPEAT_LIMIT = REPEAT_CYCLES - 1;
    wire repeat_due = replay_open && locked && repeat_timer == REPEAT_LIMIT;

    // A frame dropped under a probe that was not a good training frame may
    // have been data, and no later frame need show the gap, so ask for a
    // replay once the probe is over. The probe corrupts the lane it samples
    // and the CRC covers every lane, so judge the frame by the other lanes
    // only. The data lanes must carry the training pattern, and the frame
    // lane, unless it is under probe, the start pattern and type.
    wire frame_lane_probed = probe_busy && probe_select[16];
    wire training_intact   = pattern_run &&
                             (verdict_frame_lane || (verdict_start_ok && verdict_type == 2'b10));
    wire dropped_unknown   = verdict_ready && !verdict_clean && locked && run && !training_intact;
    wire dropped_due     = probe_loss && !probe_busy;

    assign replay_request  = (judge && (frame_bad ||
                             (!replay_open && is_data && (is_gap || (in_window && !verdict_space))))) ||
                             repeat_due || dropped_due;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            frame_offset      <= 2'd0;
            word_index        <= 3'd0;
            locked            <= 1'b0;
            lock_lost         <= 1'b0;
            header            <= 32'd0;
            header_crc        <= 16'd0;
            crc_data          <= 64'd0;
            crc_first         <= 1'b0;
            data_crc          <= 16'd0;
            header_carried    <= 16'd0;
            record_high       <= 64'd0;
            record_hold       <= 128'd0;
            slot_valid        <= 4'd0;
            frame_in_order    <= 1'b0;
            frame_space       <= 1'b0;
            frame_tainted     <= 1'b1;
            frame_whole       <= 1'b0;
            previous_training <= 1'b0;
            good_count        <= 4'd0;
            bad_count         <= 4'd0;
            replay_open       <= 1'b0;
            repeat_timer      <= 7'd0;
            probe_loss        <= 1'b0;
            frame_lane_tainted <= 1'b0;
            pattern_expect    <= 4'd0;
            lane_trained      <= 16'd0;
            pattern_run       <= 1'b0;
            verdict_due       <= 1'b0;
            verdict_ready     <= 1'b0;
            verdict_check     <= 16'd0;
            verdict_clean     <= 1'b0;
            verdict_frame_lane <= 1'b0;
            verdict_crc_ok    <= 1'b0;
            verdict_start_ok  <= 1'b0;
            verdict_type      <= 2'd0;
            verdict_seq       <= 5'd0;
            verdict_distance  <= 5'd0;
            verdict_in_order  <= 1'b0;
            verdict_space     <= 1'b0;
            verdict_crc       <= 16'd0;
            event_valid       <= 1'b0;
            event_data        <= 40'd0;
        end else begin
            event_valid   <= 1'b0;
            verdict_due   <= 1'b0;
            verdict_ready <= 1'b0;

            // Count words of the frame
            word_index <= word_index + 3'd1;
            header     <= {header[27:0], frame_bits};

            // Accumulate CRCs and records. The data CRC takes its own
            // copy of each word a cycle late, so that the lane registers
            // can stay at the pins while the copy is placed at the XOR tree.
            crc_data  <= data_word;
            crc_first <= word_index == 3'd0;

            if (crc_first)
                data_crc <= crc_word(16'h0000, crc_data);
            else
                data_crc <= crc_word(data_crc, crc_data);

            if (word_index == 3'd0)
                header_crc <= crc_four(16'hFFFF, frame_bits);
            else if (word_index <= 3'd3)
                header_crc <= crc_four(header_crc, frame_bits);
            if (word_index == 3'd4)
                header_carried <= carry_header(header_crc);

            if (!word_index[0])
                record_high <= data_word;
            else
                record_hold <= {record_high, data_word};

            if (word_index == 3'd2) begin
                slot_valid     <= valid_now;
                frame_in_order <= header[1];
                frame_space    <= space_now;
            end

            if (word_index == 3'd1)
                previous_training <= training_now;

            // Compare each data lane with the training pattern on the CRC
            // copy of its word, off the lane registers. A frame's last word
            // is folded in by word 2 of the next frame, in time for its
            // verdict.
            pattern_expect <= TRAIN_PATTERN[4*word_index +: 4];
            lane_trained   <= lanes_trained(crc_data, pattern_expect);
            pattern_run    <= (word_index == 3'd2 || pattern_run) &&
                              &(lane_trained | probe_select[15:0]);

            // Close the frame. The distance to the next expected number is
            // taken here, ahead of the verdict, because the number moves only
            // on the verdict itself.
            if (word_index == 3'd0) begin
                verdict_due      <= frame_whole;
                verdict_check    <= header[15:0];
                verdict_clean    <= !frame_tainted;
                verdict_frame_lane <= frame_lane_tainted;
                verdict_start_ok <= header[31:28] == 4'b1011;
                verdict_type     <= header[27:26];
                verdict_seq      <= header[20:16];
                verdict_distance <= header[20:16] - published[4:0];
                verdict_in_order <= header[25];
                verdict_space    <= frame_space;
                frame_tainted    <= probe_busy || !trained;
                frame_lane_tainted <= frame_lane_probed;
                frame_whole      <= 1'b1;
            end else if (probe_busy) begin
                frame_tainted <= 1'b1;
                if (frame_lane_probed)
                    frame_lane_tainted <= 1'b1;
            end

            // Check the CRC once the last word is in
            if (verdict_due) begin
                verdict_ready  <= 1'b1;
                verdict_crc_ok <= crc_total == verdict_check;
                verdict_crc    <= crc_total;
            end

            // Hunt over 32 bit positions
            if (verdict_ready && trained && !locked) begin
                if (verdict_start_ok && verdict_crc_ok) begin
                    good_count <= good_count + 4'd1;
                    if (good_count == LOCK_FRAMES - 1)
                        locked <= 1'b1;
                end else begin
                    good_count  <= 4'd0;
                    frame_whole <= 1'b0;
                    // Wrap the bit offset and hold the word count, a net slip of one bit
                    if (frame_offset == 2'd3) begin
                        frame_offset <= 2'd0;
                        word_index   <= word_index;
                    end else begin
                        frame_offset <= frame_offset + 2'd1;
                    end
                end
            end

            if (dropped_unknown)
                probe_loss <= 1'b1;
            else if (dropped_due)
                probe_loss <= 1'b0;

            if (!replay_open || publish || replay_request)
                repeat_timer <= 7'd0;
            else
                repeat_timer <= repeat_timer + 7'd1;

            if (dropped_due)
                replay_open <= 1'b1;

            // Act on the verdict
            if (judge) begin
                if (frame_bad) begin
                    replay_open <= 1'b1;
                    bad_count   <= bad_count + 4'd1;
                    if (bad_count == LOSS_FRAMES - 1)
                        lock_lost <= 1'b1;
                end else begin
                    bad_count <= 4'd0;
                    if (is_data && is_gap)
                        replay_open <= 1'b1;
                    if (is_data && in_window && !verdict_space)
                        replay_open <= 1'b1;
                    if (publish)
                        replay_open <= 1'b0;
                end

                event_valid <= frame_bad || (is_data && !in_window) || verdict_type == 2'b11;
                event_data  <= {frame_bad ? CODE_CRC :
                                verdict_type == 2'b11 ? CODE_RESERVED :
                                is_late ? CODE_DUPLICATE : CODE_GAP,
                                verdict_crc, verdict_type, 1'b0, next, 3'd0, verdict_seq};
            end
        end
    end

endmodule
