// Receive link testbench
`timescale 1ps/1ps
module tb_rx_link;

    // Figures of the link and of this run
    localparam integer UI_PS          = 2000;
    localparam integer TRAIN_BURST    = 32;
    localparam integer TRAIN_INTERVAL = 96;
    integer            jitter_ps      = 100;
    integer            tap_ps         = 25;
    localparam integer MAX_FRAMES     = 4096;
    localparam [31:0]  TRAIN_PATTERN  = 32'h8A18207F;

    integer errors = 0;

    task automatic fail(input [8*96-1:0] what);
        begin
            $display("  FAIL  %0s at %0t ps", what, $time);
            errors = errors + 1;
        end
    endtask

    // Device clocks and resets
    reg core_clk = 0;
    reg ctrl_clk = 0;
    reg core_rst = 1;
    reg ctrl_rst = 1;

    always #6667 core_clk = ~core_clk;
    always #10000 ctrl_clk = ~ctrl_clk;

    // Pins
    reg         asic_clk = 0;
    reg  [16:0] asic_lanes = 0;
    wire [16:0] board_lanes;
    wire        rx_clk_p = asic_clk;

    wire         rec_valid;
    reg          rec_ready = 0;
    wire [127:0] rec_data;
    wire         rec_in_order;
    wire         rec_frame_last;
    wire         rx_credit_frame;
    wire         rx_credit_early;
    reg          frame_done = 0;
    reg          frame_done_general = 0;
    wire         rx_stat_clk;
    wire         rx_stat_strobe;
    wire [3:0]   rx_stat_data;
    reg          cfg_enable = 1;
    reg          cfg_retrain = 0;
    wire [2:0]   link_state;
    wire [4:0]   next_expected;
    wire [7:0]   rx_fifo_frames;
    wire [4:0]   rx_accepted;
    wire         evt_valid;
    wire [7:0]   evt_code;
    wire [10:0]  evt_queue;
    wire [15:0]  evt_index;
    wire [31:0]  evt_detail;
    reg          creg_req = 0;
    reg          creg_we = 0;
    reg  [23:0]  creg_addr = 0;
    reg  [31:0]  creg_wdata = 0;
    wire         creg_ack;
    wire [31:0]  creg_rdata;

    rx_link dut (
        .rx_clk_p(rx_clk_p), .rx_data_p(board_lanes[15:0]), .rx_frame_p(board_lanes[16]),
        .core_clk(core_clk), .core_rst(core_rst), .pin_rst(core_rst), .ctrl_clk(ctrl_clk), .ctrl_rst(ctrl_rst),
        .rec_valid(rec_valid), .rec_ready(rec_ready), .rec_data(rec_data),
        .rec_in_order(rec_in_order), .rec_frame_last(rec_frame_last),
        .rx_credit_frame(rx_credit_frame), .rx_credit_early(rx_credit_early),
        .store_used(11'd0), .frame_done(frame_done), .frame_done_general(frame_done_general),
        .out_units_queued(12'd0), .out_lines_held(6'd0), .lines_three(12'd0),
        .filled_slots(12'd0), .later_split(13'd0),
        .far_busy(1'b0), .far_slow(1'b1), .far_queued(6'd0),
        .flush_want(1'b0), .flush_grant(), .flush_done(1'b0),
        .rx_stat_clk(rx_stat_clk), .rx_stat_strobe(rx_stat_strobe), .rx_stat_data(rx_stat_data),
        .cfg_enable(cfg_enable), .cfg_retrain(cfg_retrain),
        .hook_active(1'b0), .hook_release(1'b0), .hook_reject(1'b0),
        .link_state(link_state), .next_expected(next_expected),
        .rx_fifo_frames(rx_fifo_frames), .rx_accepted(rx_accepted),
        .evt_valid(evt_valid), .evt_code(evt_code), .evt_queue(evt_queue),
        .evt_index(evt_index), .evt_detail(evt_detail),
        .creg_req(creg_req), .creg_we(creg_we), .creg_addr(creg_addr),
        .creg_wdata(creg_wdata), .creg_ack(creg_ack), .creg_rdata(creg_rdata)
    );

    // Board: each lane has its own skew, whole UI plus a fraction, and
    // every edge gets its own jitter
    integer skew_ps [0:16];
    integer drift_ps [0:16];
    integer lane_index;
    integer skew_seed;
    integer seed_shown;

    initial begin
        for (lane_index = 0; lane_index < 17; lane_index = lane_index + 1) begin
            skew_ps[lane_index]  = ((lane_index * 5) % 8) * UI_PS + (lane_index * 737) % UI_PS;
            drift_ps[lane_index] = 0;
        end
        skew_ps[13] = 14 * UI_PS + 1200;
        skew_ps[16] = 3 * UI_PS + 450;

        // Draw the board traces of the top-level testbench from +skew_seed,
        // each lane 1,000 ps later because that board also delays the
        // forwarded clock by 1,000 ps and no trace here can be negative
        if ($value$plusargs("skew_seed=%d", skew_seed))
            for (lane_index = 0; lane_index < 17; lane_index = lane_index + 1) begin
                skew_seed = skew_seed * 1103515245 + 12345;
                skew_ps[lane_index] = 1300 + ((skew_seed >>> 8) & 32'h7FFFFF) % 7100;
            end
    end

    // Replay each lane edge after its board delay and jitter, in order
    genvar board_lane;
    generate
        for (board_lane = 0; board_lane < 17; board_lane = board_lane + 1) begin : board
            reg      pin = 0;
            realtime edge_time [0:255];
            reg      edge_value [0:255];
            reg [7:0] write_slot = 0;
            reg [7:0] read_slot = 0;

            always @(asic_lanes[board_lane]) begin
                edge_time[write_slot] = $realtime + skew_ps[board_lane] + drift_ps[board_lane] +
                                        $urandom_range(0, 2 * jitter_ps);
                edge_value[write_slot] = asic_lanes[board_lane];
                write_slot = write_slot + 1;
            end

            initial forever begin
                wait (read_slot != write_slot);
                if (edge_time[read_slot] > $realtime)
                    #(edge_time[read_slot] - $realtime);
                pin = edge_value[read_slot];
                read_slot = read_slot + 1;
            end

            assign board_lanes[board_lane] = pin;
        end
    endgenerate

    // ASIC model
    localparam [2:0] STATE_DOWN = 3'd0, STATE_TRAIN = 3'd1, STATE_ALIGN = 3'd2, STATE_UP = 3'd3;

    reg          asic_running = 0;
    reg  [6:0]   prbs_state = 7'h7F;
    reg  [31:0]  status_shift = 0;
    integer      status_nibbles = 0;
    reg          status_seen = 0;
    reg  [2:0]   dev_state = STATE_DOWN;
    reg  [4:0]   dev_next = 0;
    reg  [1:0]   dev_tag = 0;
    reg  [1:0]   dev_epoch = 0;
    integer      status_words = 0;
    integer      status_bad = 0;
    integer      tag_changes = 0;
    reg          need_down = 0;

    reg  [127:0] frame_records [0:MAX_FRAMES-1][0:3];
    reg  [3:0]   frame_valid [0:MAX_FRAMES-1];
    reg          frame_in_order [0:MAX_FRAMES-1];
    integer      frame_session [0:MAX_FRAMES-1];
    integer      session = 0;
    integer      frames_created = 0;
    integer      frames_acked = 0;
    integer      send_index = 0;
    integer      frames_wanted = 0;
    integer      corrupt_index = -1;
    integer      reserved_at = -1;
    integer      resend_behind = 0;
    integer      resent_frames = 0;
    integer      training_frames = 0;
    integer      bursts_sent = 0;

    reg  [16:0]  frame_bits [0:31];
    integer      frame_ui = 0;
    integer      frames_since_burst = 0;
    integer      burst_left = 0;
    reg          in_frames = 0;
    reg  [1:0]   tag_seen = 0;
    reg  [1:0]   epoch_seen = 0;

    reg  [2:0]   credit_frame_sync = 0;
    reg  [2:0]   credit_early_sync = 0;
    integer      frame_credits = 0;
    integer      early_credits = 0;
    integer      credits_granted = 0;

    // Forwarded clock and one UI per clock edge. A lane in stuck_lanes
    // stays high whatever the ASIC sends.
    reg [16:0] ui_bits;
    reg [16:0] stuck_lanes = 0;

    always begin
        #(UI_PS);
        if (asic_running) begin
            asic_clk = ~asic_clk;
            next_ui(ui_bits);
            asic_lanes = ui_bits | stuck_lanes;
        end
    end

    function [6:0] prbs_step(input [6:0] state);
        prbs_step = {state[5:0], state[6] ^ state[5]};
    endfunction

    function [15:0] crc16_bit(input [15:0] crc, input bit_in);
        crc16_bit = {crc[14:0], 1'b0} ^ ((crc[15] ^ bit_in) ? 16'h1021 : 16'h0000);
    endfunction

    function [7:0] crc8_bit(input [7:0] crc, input bit_in);
        crc8_bit = {crc[6:0], 1'b0} ^ ((crc[7] ^ bit_in) ? 8'h07 : 8'h00);
    endfunction

    // Lay a frame out on the lanes, data lanes first, CRC over the header
    // and then the four slots
    task automatic build_frame(input [1:0] frame_type, input in_order, input [3:0] valid,
                               input [4:0] seq, input [127:0] slot0, input [127:0] slot1,
                               input [127:0] slot2, input [127:0] slot3, input corrupt);
        reg [127:0] slots [0:3];
        reg [31:0]  header;
        reg [15:0]  crc;
        integer s, k, l, b;
        begin
            slots[0] = slot0; slots[1] = slot1; slots[2] = slot2; slots[3] = slot3;
            header = {4'b1011, frame_type, in_order, valid, seq, 16'd0};
            crc = 16'hFFFF;
            for (b = 31; b >= 16; b = b - 1) crc = crc16_bit(crc, header[b]);
            for (s = 0; s < 4; s = s + 1)
                for (b = 127; b >= 0; b = b - 1) crc = crc16_bit(crc, slots[s][b]);
            header[15:0] = crc;
            if (corrupt) slots[1][77] = ~slots[1][77];
            for (s = 0; s < 4; s = s + 1)
                for (k = 0; k < 8; k = k + 1)
                    for (l = 0; l < 16; l = l + 1)
                        frame_bits[8*s + k][l] = slots[s][112 - 16*k + l];
            for (b = 0; b < 32; b = b + 1) frame_bits[b][16] = header[31 - b];
        end
    endtask

    task automatic build_training_frame(input [4:0] seq);
        integer u, l;
        begin
            build_frame(2'b10, 1'b0, 4'b0000, seq, 0, 0, 0, 0, 1'b0);
            for (u = 0; u < 32; u = u + 1)
                for (l = 0; l < 16; l = l + 1)
                    frame_bits[u][l] = TRAIN_PATTERN[u];
            // The CRC covers the slots as sent
            begin : training_crc
                reg [15:0] crc;
                reg [31:0] header;
                reg [127:0] slot;
                integer b, k, s;
                header = {4'b1011, 2'b10, 1'b0, 4'b0000, seq, 16'd0};
                crc = 16'hFFFF;
                for (b = 31; b >= 16; b = b - 1) crc = crc16_bit(crc, header[b]);
                for (s = 0; s < 4; s = s + 1) begin
                    for (k = 0; k < 8; k = k + 1)
                        for (l = 0; l < 16; l = l + 1)
                            slot[112 - 16*k + l] = TRAIN_PATTERN[8*s + k];
                    for (b = 127; b >= 0; b = b - 1) crc = crc16_bit(crc, slot[b]);
                end
                header[15:0] = crc;
                for (b = 0; b < 32; b = b + 1) frame_bits[b][16] = header[31 - b];
            end
        end
    endtask

    // Make up a new data frame with one to four records
    task automatic create_frame(input integer index);
        integer s;
        begin
            frame_valid[index] = $urandom_range(1, 15);
            frame_in_order[index] = $urandom_range(0, 1);
            for (s = 0; s < 4; s = s + 1)
                frame_records[index][s] = {$urandom, $urandom, $urandom, $urandom};
        end
    endtask

    // Choose what the next frame carries
    task automatic start_frame;
        reg [4:0] seq;
        begin
            if (dev_state != STATE_UP || need_down) begin
                build_frame(2'b00, 1'b0, 4'b0000, frames_created[4:0], 0, 0, 0, 0, 1'b0);
            end else if (frames_created == reserved_at && burst_left == 0) begin
                build_frame(2'b11, 1'b0, 4'b0001, frames_created[4:0], 128'h5A, 0, 0, 0, 1'b0);
                reserved_at = -1;
            end else if (burst_left != 0 ||
                       frames_since_burst >= TRAIN_INTERVAL - TRAIN_BURST) begin
                if (burst_left == 0) begin
                    burst_left = TRAIN_BURST;
                    bursts_sent = bursts_sent + 1;
                end
                build_training_frame(frames_created[4:0]);
                burst_left = burst_left - 1;
                training_frames = training_frames + 1;
                if (burst_left == 0) frames_since_burst = 0;
            end else if (send_index < frames_created) begin
                // A frame spends a credit the first time it goes out in an
                // epoch, so a resend after a restart waits for one
                if (frame_session[send_index] != session &&
                    (frame_credits == 0 || (!frame_in_order[send_index] && early_credits == 0))) begin
                    build_frame(2'b00, 1'b0, 4'b0000, frames_created[4:0], 0, 0, 0, 0, 1'b0);
                end else begin
                    if (frame_session[send_index] != session) begin
                        frame_credits = frame_credits - 1;
                        if (!frame_in_order[send_index]) early_credits = early_credits - 1;
                        frame_session[send_index] = session;
                    end
                    seq = send_index[4:0];
                    build_frame(2'b01, frame_in_order[send_index], frame_valid[send_index], seq,
                                frame_records[send_index][0], frame_records[send_index][1],
                                frame_records[send_index][2], frame_records[send_index][3], 1'b0);
                    send_index = send_index + 1;
                    resent_frames = resent_frames + 1;
                end
            end else if (frames_created < frames_wanted && frame_credits > 0 &&
                         frames_created - frames_acked < 16) begin
                create_frame(frames_created);
                if (!frame_in_order[frames_created] && early_credits == 0)
                    frame_in_order[frames_created] = 1'b1;
                frame_credits = frame_credits - 1;
                if (!frame_in_order[frames_created]) early_credits = early_credits - 1;
                frame_session[frames_created] = session;
                seq = frames_created[4:0];
                build_frame(2'b01, frame_in_order[frames_created], frame_valid[frames_created], seq,
                            frame_records[frames_created][0], frame_records[frames_created][1],
                            frame_records[frames_created][2], frame_records[frames_created][3],
                            frames_created == corrupt_index);
                frames_created = frames_created + 1;
                send_index = frames_created;
            end else begin
                build_frame(2'b00, 1'b0, 4'b0000, frames_created[4:0], 0, 0, 0, 0, 1'b0);
            end
            if (burst_left == 0 && dev_state == STATE_UP)
                frames_since_burst = frames_since_burst + 1;
        end
    endtask

    task automatic next_ui(output [16:0] bits);
        begin
            if ((dev_state == STATE_ALIGN || dev_state == STATE_UP) && !need_down) begin
                if (!in_frames) begin
                    in_frames = 1;
                    frame_ui = 0;
                end
            end else begin
                in_frames = 0;
            end
            if (in_frames) begin
                if (frame_ui == 0) start_frame();
                bits = frame_bits[frame_ui];
                frame_ui = (frame_ui + 1) % 32;
            end else begin
                prbs_state = prbs_step(prbs_state);
                bits = {17{prbs_state[0]}};
            end
        end
    endtask

    // Read the status channel on the rising edge of rx_stat_clk
    always @(posedge rx_stat_clk) begin
        if (rx_stat_strobe) begin
            status_shift   = {28'd0, rx_stat_data};
            status_nibbles = 1;
        end else if (status_nibbles > 0 && status_nibbles < 8) begin
            status_shift   = {status_shift[27:0], rx_stat_data};
            status_nibbles = status_nibbles + 1;
        end
        if (status_nibbles == 8) begin
            status_nibbles = 0;
            take_status(status_shift);
        end
    end

    task automatic take_status(input [31:0] word);
        reg [7:0] crc;
        integer b;
        begin
            crc = 8'd0;
            for (b = 31; b >= 8; b = b - 1) crc = crc8_bit(crc, word[b]);
            status_words = status_words + 1;
            if (crc != word[7:0] || word[31:28] != 4'd0 || word[15:8] != 8'd0) begin
                status_bad = status_bad + 1;
            end else begin
                status_seen = 1;

                // Clear the credit counts outside UP and on a new epoch
                if (word[20:18] != STATE_UP || word[17:16] != epoch_seen) begin
                    frame_credits = 0;
                    early_credits = 0;
                end
                if (word[20:18] != STATE_UP)
                    need_down = 0;

                // Everything before the next expected number is acknowledged
                frames_acked = frames_acked + ((word[27:23] - frames_acked[4:0]) & 5'h1F);

                // Resume from the next expected number on entering UP, or
                // from a little before it when told to resend old frames
                if (word[20:18] == STATE_UP && dev_state != STATE_UP && !need_down) begin
                    epoch_seen = word[17:16];
                    session = session + 1;
                    send_index = frames_acked - resend_behind;
                    if (send_index < 0) send_index = 0;
                    resend_behind = 0;
                end

                // Resend from the next expected number on a new replay tag
                if (word[22:21] != tag_seen) begin
                    tag_seen   = word[22:21];
                    tag_changes = tag_changes + 1;
                    send_index = frames_acked;
                end

                dev_state = need_down ? STATE_DOWN : word[20:18];
                dev_next  = word[27:23];
                dev_tag   = word[22:21];
                dev_epoch = word[17:16];
            end
        end
    endtask

    // Count credit toggles after two flip-flops
    always @(posedge asic_clk) begin
        credit_frame_sync <= {credit_frame_sync[1:0], rx_credit_frame};
        credit_early_sync <= {credit_early_sync[1:0], rx_credit_early};
        if (credit_frame_sync[2] != credit_frame_sync[1] && dev_state == STATE_UP) begin
            frame_credits   = frame_credits + 1;
            credits_granted = credits_granted + 1;
        end
        if (credit_early_sync[2] != credit_early_sync[1] && dev_state == STATE_UP)
            early_credits = early_credits + 1;
        if (frame_credits > 8) fail("more than eight frame credits out");
    end

    // Stop the ASIC at a chosen UI of a frame and bring it back
    task automatic asic_reset_at(input integer stop_ui, input integer quiet_ps);
        begin
            @(posedge asic_clk);
            while (!(in_frames && frame_ui == stop_ui)) @(asic_clk);
            asic_reset(quiet_ps);
        end
    endtask

    task automatic asic_reset(input integer quiet_ps);
        reg [31:0] stopped_word;
        begin
            asic_running = 0;
            #(quiet_ps / 2);
            creg_read(24'h000100, stopped_word);
            if (stopped_word != 32'd0) fail("LANE_STATUS not zero while the receive clock is stopped");
            #(quiet_ps / 2);
            frame_credits = 0;
            early_credits = 0;
            need_down = 1;
            in_frames = 0;
            asic_running = 1;
        end
    endtask

    // Core side: take records with random stalls, report frame_done a
    // pipeline later, and check each record against the frames sent
    integer expect_frame = 0;
    integer expect_slot = 0;
    integer records_received = 0;
    integer records_wrong = 0;
    integer frames_done = 0;
    reg [15:0] done_pipe = 0;
    reg [15:0] done_general_pipe = 0;
    integer max_backlog = 0;
    integer drop_at = -1;

    always @(posedge core_clk) begin
        rec_ready <= ($urandom_range(0, 3) != 0);
        done_pipe <= {done_pipe[14:0], 1'b0};
        done_general_pipe <= {done_general_pipe[14:0], 1'b0};
        frame_done <= done_pipe[11];
        frame_done_general <= done_general_pipe[11];
        if (rx_fifo_frames > max_backlog) max_backlog = rx_fifo_frames;
        if (rec_valid && rec_ready) begin
            if (records_received == drop_at) begin
                records_received = records_received + 1;
            end else begin
                check_record();
            end
        end
    end

    task automatic check_record;
        integer last_slot, s;
        begin
            while (expect_slot < 4 && !frame_valid[expect_frame][expect_slot])
                expect_slot = expect_slot + 1;
            last_slot = 0;
            for (s = 0; s < 4; s = s + 1)
                if (frame_valid[expect_frame][s]) last_slot = s;
            if (expect_frame >= frames_created ||
                rec_data !== frame_records[expect_frame][expect_slot] ||
                rec_in_order !== frame_in_order[expect_frame] ||
                rec_frame_last !== (expect_slot == last_slot)) begin
                if (records_wrong < 5)
                    $display("  record %0d: frame %0d slot %0d does not match", records_received,
                             expect_frame, expect_slot);
                records_wrong = records_wrong + 1;
            end
            records_received = records_received + 1;
            if (rec_frame_last) begin
                done_pipe[0] <= 1'b1;
                done_general_pipe[0] <= !rec_in_order;
                frames_done = frames_done + 1;
            end
            if (expect_slot == last_slot) begin
                expect_frame = expect_frame + 1;
                expect_slot = 0;
            end else begin
                expect_slot = expect_slot + 1;
            end
        end
    endtask

    // Count events by code
    integer events_crc = 0, events_gap = 0, events_duplicate = 0, events_clock = 0;
    integer events_reserved = 0, events_other = 0;

    always @(posedge core_clk) begin
        if (evt_valid) begin
            case (evt_code)
                8'h05: events_crc = events_crc + 1;
                8'h06: events_gap = events_gap + 1;
                8'h10: events_duplicate = events_duplicate + 1;
                8'h07: events_clock = events_clock + 1;
                8'h0F: events_reserved = events_reserved + 1;
                default: events_other = events_other + 1;
            endcase
        end
    end

    // Register access on the creg bus, driven and sampled on the falling
    // edge so that the order of processes at the rising edge cannot matter
    task automatic creg_read(input [23:0] address, output [31:0] data);
        integer wait_cycles;
        begin
            @(negedge core_clk);
            creg_req  = 1'b1;
            creg_we   = 1'b0;
            creg_addr = address;
            @(negedge core_clk);
            creg_req  = 1'b0;
            wait_cycles = 1;
            while (!creg_ack && wait_cycles < 16) begin
                @(negedge core_clk);
                wait_cycles = wait_cycles + 1;
            end
            if (!creg_ack) fail("creg read not acknowledged within 16 cycles");
            data = creg_rdata;
        end
    endtask

    task automatic creg_write(input [23:0] address, input [31:0] data);
        integer wait_cycles;
        begin
            @(negedge core_clk);
            creg_req   = 1'b1;
            creg_we    = 1'b1;
            creg_addr  = address;
            creg_wdata = data;
            @(negedge core_clk);
            creg_req  = 1'b0;
            creg_we   = 1'b0;
            wait_cycles = 1;
            while (!creg_ack && wait_cycles < 16) begin
                @(negedge core_clk);
                wait_cycles = wait_cycles + 1;
            end
            if (!creg_ack) fail("creg write not acknowledged within 16 cycles");
        end
    endtask

    // Frame events cross without an echo, so they must be a frame apart
    integer event_gap = 100;

    always @(posedge dut.rx_clk) begin
        event_gap = event_gap + 1;
        if (dut.frame_event) begin
            if (event_gap < 8) fail("frame events closer than eight receive clocks");
            event_gap = 0;
        end
    end

    // Follow every delay line from its LOADN and MOVE pulses. A cycle in
    // which all 17 lanes move up together is a sweep step, and every lane
    // must then sit at the tap that the steps since the last load give.
    integer line_tap [0:16];
    integer sweep_steps = -1;
    // Count the probes of data lanes and of the frame lane
    integer probes_data = 0;
    integer probes_frame = 0;
    reg     probe_was_busy = 0;

    always @(posedge dut.rx_clk) begin
        if (dut.probe_busy && !probe_was_busy) begin
            if (dut.train.probe_select[16])
                probes_frame = probes_frame + 1;
            else
                probes_data = probes_data + 1;
        end
        probe_was_busy = dut.probe_busy;
    end

    integer sweeps_started = 0;
    integer sweeps_finished = 0;
    integer sweep_faults = 0;

    initial
        for (lane_index = 0; lane_index < 17; lane_index = lane_index + 1)
            line_tap[lane_index] = -1;

    always @(posedge dut.rx_clk) begin : sweep_monitor
        integer l;
        reg     off_tap;
        if (dut.delay_load) begin
            for (l = 0; l < 17; l = l + 1) line_tap[l] = 0;
            sweep_steps = 0;
        end else if (dut.delay_move != 17'd0) begin
            if (dut.delay_move == 17'h1FFFF && dut.delay_direction == 17'd0) begin
                off_tap = 0;
                for (l = 0; l < 17; l = l + 1)
                    if (line_tap[l] != sweep_steps) off_tap = 1;
                if (off_tap) begin
                    sweep_faults = sweep_faults + 1;
                    if (sweep_faults <= 3) begin
                        $display("  sweep step with lane 0 at tap %0d, lane 16 at tap %0d, %0d steps after the last load",
                                 line_tap[0], line_tap[16], sweep_steps);
                        fail("sweep step not from the taps loaded at its start");
                    end
                end
                if (sweep_steps == 0) sweeps_started = sweeps_started + 1;
                if (sweep_steps >= 0) sweep_steps = sweep_steps + 1;
                if (sweep_steps == 127) sweeps_finished = sweeps_finished + 1;
            end
            for (l = 0; l < 17; l = l + 1)
                if (dut.delay_move[l] && line_tap[l] >= 0) begin
                    if (!dut.delay_direction[l] && line_tap[l] != 127) line_tap[l] = line_tap[l] + 1;
                    if (dut.delay_direction[l] && line_tap[l] != 0) line_tap[l] = line_tap[l] - 1;
                end
        end
    end

    // Measure the link states in core cycles
    integer cycle = 0;
    integer train_start = 0, align_start = 0, up_start = 0;
    reg [2:0] last_state = 0;

    always @(posedge core_clk) begin
        cycle = cycle + 1;
        if (link_state != last_state) begin
            if (link_state == STATE_TRAIN) train_start = cycle;
            if (link_state == STATE_ALIGN) align_start = cycle;
            if (link_state == STATE_UP) up_start = cycle;
            $display("  %0t ps: link state %0d", $time, link_state);
        end
        last_state <= link_state;
    end

    task automatic wait_up(input integer limit_us, input [8*40-1:0] what);
        integer waited;
        begin
            waited = 0;
            while (link_state != STATE_UP && waited < limit_us) begin
                #1000000;
                waited = waited + 1;
            end
            if (link_state != STATE_UP) fail(what);
            repeat (2) @(negedge core_clk);
        end
    endtask

    task automatic wait_frames_done(input integer limit_us);
        integer waited;
        begin
            waited = 0;
            while (expect_frame < frames_wanted && waited < limit_us) begin
                #1000000;
                waited = waited + 1;
            end
        end
    endtask

    // Lane status, whole-UI delays against the board skew
    reg [31:0] lane_word;
    integer    lane_tap [0:16];
    integer    lane_skew [0:16];
    integer    lane_width [0:16];

    // Place of each lane's sampling point in its eye. Edges leave the ASIC
    // on the sampling edges and reach the sampler after the trace, a jitter
    // of 0 to 2 jitter_ps and the taps, so the eye centre lies jitter_ps and
    // half a UI after that delay, modulo a UI. A positive offset puts the
    // eye centre after the sampling point.
    function automatic integer eye_offset(input integer l);
        integer offset;
        begin
            offset = (skew_ps[l] + drift_ps[l] + tap_ps * lane_tap[l] + jitter_ps + UI_PS / 2) % UI_PS;
            eye_offset = offset > UI_PS / 2 ? offset - UI_PS : offset;
        end
    endfunction

    // Tell whether the 128 taps hold a whole eye with at least two taps of
    // the transition region on either side, or a single region
    function automatic reg closed_eye(input integer l);
        integer first, last, region;
        begin
            first = skew_ps[l] + drift_ps[l] + 2 * tap_ps;
            last = skew_ps[l] + drift_ps[l] + 125 * tap_ps;
            region = (first + UI_PS - 1) / UI_PS;
            closed_eye = (region + 1) * UI_PS - 2 * jitter_ps <= last;
        end
    endfunction

    task automatic read_lanes(input integer show);
        integer l, latest, total, residue, open_ps;
        begin
            latest = 0;
            for (l = 0; l < 17; l = l + 1) begin
                creg_read(24'h000100 + 4 * l, lane_word);
                lane_tap[l]   = lane_word[6:0];
                lane_skew[l]  = lane_word[12:8];
                lane_width[l] = lane_word[23:16];
                if (!lane_word[31]) fail("lane not trained");

                // Expect at least half of the eye that the jitter leaves, or
                // of the longer open part when the line holds one region
                open_ps = UI_PS - 2 * jitter_ps;
                if (!closed_eye(l) && (127 * tap_ps - 2 * jitter_ps) / 2 < open_ps)
                    open_ps = (127 * tap_ps - 2 * jitter_ps) / 2;
                if (lane_word[23:16] < open_ps / (2 * tap_ps)) fail("eye narrower than half of what the board jitter leaves");
                total = skew_ps[l] + drift_ps[l] + tap_ps * lane_tap[l] - eye_offset(l);
                if (total > latest) latest = total;
            end

            // After deskew every lane samples the same bit, so the delay to
            // each eye centre plus the whole-UI delay is the same on every lane
            for (l = 0; l < 17; l = l + 1) begin
                total   = skew_ps[l] + drift_ps[l] + tap_ps * lane_tap[l] - eye_offset(l);
                residue = latest - total - UI_PS * lane_skew[l];
                if (show)
                    $display("  lane %2d: board %6d ps, tap %3d, width %3d, whole-UI delay %2d, residue %5d ps",
                             l, skew_ps[l] + drift_ps[l], lane_tap[l], lane_width[l], lane_skew[l], residue);
                if (residue > 500 || residue < -500)
                    fail("whole-UI delay does not match the board skew");
            end
        end
    endtask

    // Compare each centre with its eye centre. The budget allows half a tap
    // of quantization and two taps of edge resolution, and for a lane centred
    // 40 taps from a lone transition region also |40 taps - UI / 2|.
    task automatic report_eyes;
        integer l, offset, magnitude, margin, allowed;
        integer worst_offset, worst_lane, least_margin, closed, lone;
        begin
            worst_offset = 0;
            worst_lane = 0;
            least_margin = UI_PS;
            closed = 0;
            lone = 0;
            for (l = 0; l < 17; l = l + 1) begin
                offset = eye_offset(l);
                magnitude = offset < 0 ? -offset : offset;
                margin = UI_PS / 2 - jitter_ps - magnitude;
                allowed = (5 * tap_ps + 1) / 2;
                if (closed_eye(l)) begin
                    closed = closed + 1;
                end else begin
                    lone = lone + 1;
                    allowed = allowed + (40 * tap_ps > UI_PS / 2 ? 40 * tap_ps - UI_PS / 2 : UI_PS / 2 - 40 * tap_ps);
                end
                $display("  eye lane %2d: tap %3d, %0s, centre %5d ps from the eye centre, margin %4d ps, allowed %3d ps",
                         l, lane_tap[l], closed_eye(l) ? "closed eye" : "one region", offset, margin, allowed);
                if (magnitude > allowed) fail("centre further from the eye centre than the budget allows");
                if (margin <= 0) fail("centre outside the eye");
                if (magnitude > (worst_offset < 0 ? -worst_offset : worst_offset)) begin
                    worst_offset = offset;
                    worst_lane = l;
                end
                if (margin < least_margin) least_margin = margin;
            end
            $display("  taps of %0d ps: %0d closed eyes, %0d one region, worst centre %0d ps (lane %0d), least margin %0d ps",
                     tap_ps, closed, lone, worst_offset, worst_lane, least_margin);
        end
    endtask

    integer tap_before;
    integer tags_before;
    integer bursts_before;
    integer probes_data_before;
    integer probes_frame_before;
    integer drift_lane;
    integer sweeps_before;
    integer stuck_cycles;
    integer release_cycle;
    integer reset_round;
    integer worst_recovery = 0;
    integer recovery_start;
    integer stop_point;

    initial begin
        if ($test$plusargs("drop_record")) drop_at = 100;
        if ($value$plusargs("jitter=%d", jitter_ps))
            $display("Board jitter %0d ps either way", jitter_ps);
        if (!$value$plusargs("drift_lane=%d", drift_lane)) drift_lane = 2;
        if ($value$plusargs("delayf_tap_ps=%d", tap_ps))
            $display("DELAYF taps of %0d ps", tap_ps);
        if ($value$plusargs("skew_seed=%d", seed_shown))
            $display("Board traces drawn from seed %0d", seed_shown);
        $display("Receive link unit test");

        // Release the resets on their own clocks
        asic_running = 1;
        #200000;
        @(negedge core_clk) core_rst = 1'b0;
        @(negedge ctrl_clk) ctrl_rst = 1'b0;

        begin : phases

        // Train from power-up
        $display("Training from reset");
        wait_up(400, "link not UP after training");
        if (link_state != STATE_UP) disable phases;
        $display("  TRAIN %0d core cycles (%0d ns), ALIGN %0d core cycles",
                 align_start - train_start, (align_start - train_start) * 40 / 3,
                 up_start - align_start);
        read_lanes(1);
        report_eyes();
        if ($test$plusargs("train_only")) disable phases;

        // Credit limit register, reset value and write
        creg_read(24'h00000C, lane_word);
        $display("  RX_CREDIT_LIMIT reads %08h", lane_word);
        if (lane_word != 32'h00000808) fail("RX_CREDIT_LIMIT reset value is not 0x00000808");
        creg_write(24'h00000C, 32'h00000405);
        creg_read(24'h00000C, lane_word);
        if (lane_word != 32'h00000405) fail("RX_CREDIT_LIMIT write did not take");
        creg_write(24'h00000C, 32'h00000808);

        // Traffic with one frame corrupted on the wire
        $display("Traffic with a CRC error");
        corrupt_index = 40;
        reserved_at = 120;
        frames_wanted = 200;
        wait_frames_done(200);
        $display("  %0d frames, %0d records, %0d resent, %0d bursts, largest backlog %0d frames",
                 expect_frame, records_received, resent_frames, bursts_sent, max_backlog);
        if (expect_frame != frames_wanted) fail("frames missing after the CRC error");
        if (events_crc == 0) fail("no CRC error event");
        if (events_reserved != 1) fail("no event for the reserved frame type");

        // ASIC reset on every word of a frame, with two frames that the
        // device already holds resent
        for (reset_round = 0; reset_round < 8; reset_round = reset_round + 1) begin
            $display("ASIC reset at UI %0d of a frame", 4 * reset_round + (reset_round % 4));
            frames_wanted = frames_wanted + 60;
            #(2000000 + $urandom_range(0, 64000));
            // Resend two held frames from the fourth round on until the
            // device reports a duplicate, since resent frames that arrive
            // under a training probe are dropped without an event
            if (reset_round >= 3 && events_duplicate == 0) resend_behind = 2;
            recovery_start = cycle;
            asic_reset_at(4 * reset_round + (reset_round % 4), 2000000);
            wait_up(900, "link not UP after the ASIC reset");
            if (link_state != STATE_UP) disable phases;
            $display("  back UP %0d core cycles (%0d us) after the clock stopped",
                     up_start - recovery_start, (up_start - recovery_start) / 75);
            if ((up_start - recovery_start) > 75000) fail("recovery longer than 1 ms");
            if (up_start - recovery_start > worst_recovery) worst_recovery = up_start - recovery_start;
            wait_frames_done(300);
            if (expect_frame != frames_wanted) fail("frames missing after the ASIC reset");
        end
        $display("  %0d frames, %0d records in all, worst recovery %0d us", expect_frame,
                 records_received, worst_recovery / 75);
        if (events_clock != 8) fail("not one clock-loss event per ASIC reset");
        if (events_duplicate == 0) fail("no duplicate event for the resent frames");

        // Retrain on request with the clock running
        $display("Retrain on request");
        frames_wanted = frames_wanted + 60;
        #2000000;
        @(negedge core_clk) cfg_retrain = 1'b1;
        @(negedge core_clk) cfg_retrain = 1'b0;
        #1000000;
        wait_up(900, "link not UP after a retrain");
        if (link_state != STATE_UP) disable phases;
        wait_frames_done(300);
        if (expect_frame != frames_wanted) fail("frames missing after the retrain");
        read_lanes(0);

        // Drift one lane, lane 2 unless +drift_lane says otherwise, by 75 ps
        // and let the probes follow it
        $display("Drift of lane %0d by 75 ps", drift_lane);
        tap_before = lane_tap[drift_lane];
        tags_before = tag_changes;
        bursts_before = bursts_sent;
        probes_data_before = probes_data;
        probes_frame_before = probes_frame;
        drift_ps[drift_lane] = 75;
        frames_wanted = frames_wanted + 600;
        begin : drift_run
            integer waited;
            waited = 0;
            while (waited < 250) begin
                #1000000;
                waited = waited + 1;
                creg_read(24'h000100 + 4 * drift_lane, lane_word);
                if (lane_word[6:0] != tap_before) disable drift_run;
            end
        end
        creg_read(24'h000100 + 4 * drift_lane, lane_word);
        $display("  lane %0d centre %0d -> %0d taps after %0d bursts", drift_lane, tap_before, lane_word[6:0], bursts_sent);
        if (lane_word[6:0] >= tap_before) fail("probe did not follow the drift");
        wait_frames_done(300);

        // Go on until every edge has had its turn. Every burst of this
        // phase is whole and no frame is corrupted, so no probe may raise a
        // replay request.
        while (bursts_sent - bursts_before < 36) #1000000;
        $display("  %0d replay requests in %0d bursts, %0d probes of data lanes, %0d of the frame lane",
                 tag_changes - tags_before, bursts_sent - bursts_before,
                 probes_data - probes_data_before, probes_frame - probes_frame_before);
        if (tag_changes != tags_before) fail("replay request after whole bursts of good training frames");
        if (probes_frame == probes_frame_before) fail("no probe of the frame lane in 36 bursts");

        // Hold lane 9 high through the first sweep after a retrain. The lane
        // then has no eye, so the sweep must restart from loaded taps and
        // the link must not leave TRAIN before the lane is released.
        $display("Sweep restart with lane 9 stuck high");
        frames_wanted = frames_wanted + 60;
        #2000000;
        sweeps_before = sweeps_finished;
        @(negedge core_clk) cfg_retrain = 1'b1;
        @(negedge core_clk) cfg_retrain = 1'b0;
        while (link_state != STATE_DOWN) @(negedge core_clk);
        stuck_lanes = 17'h00200;
        stuck_cycles = 0;
        while (sweeps_finished == sweeps_before && stuck_cycles < 7500) begin
            @(negedge core_clk);
            stuck_cycles = stuck_cycles + 1;
        end
        stuck_lanes = 17'd0;
        release_cycle = cycle;
        if (sweeps_finished == sweeps_before) fail("no sweep within 100 us of the retrain");
        $display("  lane 9 released %0d core cycles after the link went down", stuck_cycles);
        wait_up(900, "link not UP after the sweep restart");
        if (link_state != STATE_UP) disable phases;
        $display("  %0d sweeps, UP %0d core cycles after the release", sweeps_finished - sweeps_before,
                 up_start - release_cycle);
        if (sweeps_finished - sweeps_before < 2) fail("the sweep with a stuck lane did not restart");
        if (align_start < release_cycle) fail("link left TRAIN with a lane stuck");
        wait_frames_done(300);
        if (expect_frame != frames_wanted) fail("frames missing after the sweep restart");
        read_lanes(0);

        end

        // Final tallies
        $display("Summary");
        $display("  frames %0d sent, %0d received in order, %0d records, %0d wrong",
                 frames_created, expect_frame, records_received, records_wrong);
        $display("  events: CRC %0d, gap %0d, duplicate %0d, clock lost %0d, reserved type %0d, other %0d",
                 events_crc, events_gap, events_duplicate, events_clock, events_reserved, events_other);
        $display("  status words %0d, %0d with a bad check field; credits granted %0d",
                 status_words, status_bad, credits_granted);
        $display("  sweeps %0d started, %0d finished, %0d steps off their loaded taps",
                 sweeps_started, sweeps_finished, sweep_faults);
        if (records_wrong != 0) fail("records differ from the frames sent");
        if (status_bad != 0) fail("status word with a bad check field");
        if (events_other != 0) fail("unexpected event code");
        if (max_backlog > 6) fail("receive FIFO held more than six frames");
        if (errors == 0) $display("PASS tb_rx_link");
        else $display("FAIL tb_rx_link, %0d errors", errors);
        $finish;
    end

    // Stop a hung run
    initial begin
        #2000000000;
        $display("FAIL tb_rx_link, time limit");
        $finish;
    end

endmodule
