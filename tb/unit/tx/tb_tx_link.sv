// Transmit link testbench
`timescale 1ps/1ps
module tb_tx_link;

    // Clocks
    reg tx_eclk = 1'b0;
    reg tx_eclk90 = 1'b0;
    reg core_clk = 1'b0;
    reg hb_clk = 1'b0;

    always #2000 tx_eclk = ~tx_eclk;
    initial begin
        #1000;
        forever #2000 tx_eclk90 = ~tx_eclk90;
    end
    always #6667 core_clk = ~core_clk;
    always #10100 hb_clk = ~hb_clk;

    reg pll_lock = 1'b0;
    reg core_rst = 1'b1;

    // Device under test
    wire         tx_clk_p;
    wire [17:0]  tx_data_p;
    wire         tx_frame_p;
    reg          tx_credit = 1'b0;
    reg          hb_stat_strobe = 1'b0;
    reg  [3:0]   hb_stat_data = 4'd0;
    reg          frm_valid = 1'b0;
    wire         frm_ready;
    reg  [611:0] frm_bits = 612'd0;
    reg  [4:0]   frm_units = 5'd17;
    wire [11:0]  tx_units_queued;
    reg          cfg_enable = 1'b1;
    reg          cfg_retrain = 1'b0;
    wire [2:0]   link_state;
    wire [8:0]   next_seq;
    wire [9:0]   outstanding;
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

    tx_link dut (
        .tx_eclk_pll(tx_eclk), .tx_eclk90_pll(tx_eclk90), .pll_lock(pll_lock),
        .core_clk(core_clk), .core_rst(core_rst),
        .tx_clk_p(tx_clk_p), .tx_data_p(tx_data_p), .tx_frame_p(tx_frame_p),
        .tx_credit(tx_credit),
        .hb_stat_clk(hb_clk), .hb_stat_strobe(hb_stat_strobe), .hb_stat_data(hb_stat_data),
        .frm_valid(frm_valid), .frm_ready(frm_ready), .frm_bits(frm_bits), .frm_units(frm_units),
        .tx_units_queued(tx_units_queued),
        .cfg_enable(cfg_enable), .cfg_retrain(cfg_retrain),
        .hook_active(1'b0), .hook_start(1'b0),
        .link_state(link_state), .next_seq(next_seq), .outstanding(outstanding),
        .evt_valid(evt_valid), .evt_code(evt_code), .evt_queue(evt_queue),
        .evt_index(evt_index), .evt_detail(evt_detail),
        .creg_req(creg_req), .creg_we(creg_we), .creg_addr(creg_addr),
        .creg_wdata(creg_wdata), .creg_ack(creg_ack), .creg_rdata(creg_rdata)
    );

    // Planted faults show that the checks below can fail
    string plant;
    reg    verbose = 1'b0;
    integer errors = 0;

    task automatic fail(input string text);
        begin
            errors = errors + 1;
            $display("%0t ERROR %s", $time, text);
            if (errors > 20) begin
                $display("FAIL tb_tx_link: too many errors");
                $finish;
            end
        end
    endtask

    // Reference CRC-32, one bit at a time
    function automatic [31:0] crc32_of(input logic [611:0] bits, input integer length);
        logic [31:0] c;
        integer i;
        begin
            c = 32'hFFFFFFFF;
            for (i = length - 1; i >= 0; i = i - 1)
                c = {c[30:0], 1'b0} ^ ((c[31] ^ bits[612 - length + i]) ? 32'h04C11DB7 : 32'd0);
            crc32_of = c;
        end
    endfunction

    function automatic [7:0] crc8_of(input logic [23:0] bits);
        logic [7:0] c;
        integer i;
        begin
            c = 8'd0;
            for (i = 23; i >= 0; i = i - 1)
                c = {c[6:0], 1'b0} ^ ((c[7] ^ bits[i]) ? 8'h07 : 8'h00);
            crc8_of = c;
        end
    endfunction

    // Host bridge state
    localparam [2:0] DOWN = 3'd0, TRAIN = 3'd1, ALIGN = 3'd2, UP = 3'd3;

    reg  [2:0] bridge_state = DOWN;
    reg  [1:0] bridge_epoch = 2'd0;
    reg  [1:0] bridge_tag = 2'd0;
    reg  [8:0] bridge_next = 9'd0;
    reg        freeze_ack = 1'b0;
    reg  [8:0] frozen_next = 9'd0;
    reg        request_open = 1'b0;
    integer    reject_at = -1;
    integer    drop_at = -1;
    integer    corrupt_word = 0;
    integer    damage_allowed = 0;

    integer    accepted = 0;
    integer    received = 0;
    integer    crc_errors = 0;
    integer    truncated = 0;
    integer    duplicates = 0;
    integer    gaps = 0;

    // Source frames in order, and their copies for the check
    logic [611:0] sent_bits [0:8191];
    integer       sent_units [0:8191];
    integer       source_count = 0;
    time          accept_time [0:8191];
    time          latency_max = 0;
    time          latency_sum = 0;
    time          first_max [0:1];
    time          first_min [0:1];
    time          first_sum [0:1];
    integer       first_count [0:1];
    string        kind_name [0:1] = '{"line", "short"};
    time          frame_start_time = 0;
    integer       latency_count = 0;
    reg           measure_latency = 1'b0;
    integer       source_limit = 0;

    // Credits of the current epoch
    integer credit_window = 64;
    integer granted = 0;
    integer consumed = 0;
    reg [8:0]   epoch_base = 9'd0;

    // Status words, driven on the falling edge
    integer      nibble = 0;
    logic [31:0] status_word;

    always @(negedge hb_clk) begin
        if (nibble == 0) begin
            status_word = {freeze_ack ? frozen_next : bridge_next, bridge_tag, bridge_state,
                           bridge_epoch, 8'd0, 8'd0};
            status_word[7:0] = crc8_of(status_word[31:8]);
            if (corrupt_word > 0) begin
                status_word[7:0] = ~status_word[7:0];
                status_word[22:21] = status_word[22:21] + 2'd1;
                corrupt_word = corrupt_word - 1;
            end
        end
        hb_stat_strobe <= nibble == 0;
        hb_stat_data   <= status_word[31 - 4*nibble -: 4];
        nibble = (nibble + 1) % 8;
    end

    // Grant credits while the bridge is up, from the third status word
    time up_since = 0;

    initial begin
        forever begin
            #40000;
            if (bridge_state == UP && $time - up_since > 400000 && granted - consumed < credit_window) begin
                tx_credit = ~tx_credit;
                granted = granted + 1;
            end
        end
    end

    // Sample each UI in the middle, on both edges of the forwarded clock
    logic [18:0] ui_bits;
    logic [18:0] first_ui;
    time         first_ui_time = 0;
    reg          have_first = 1'b0;
    logic [35:0] unit;
    logic [611:0] frame;
    integer      frame_units = 0;
    integer      frame_fill = 0;
    reg          in_frame = 1'b0;
    reg          count_idle = 1'b0;
    integer      idle_units = 0;
    reg          aligned = 1'b0;

    // PRBS check state
    logic [6:0]  prbs_history;
    integer      prbs_count = 0;
    integer      prbs_ones = 0;
    integer      prbs_errors = 0;
    integer      idle_errors = 0;
    integer      align_count = 0;

    always @(tx_clk_p) begin
        ui_bits = {tx_frame_p, tx_data_p};
        if (pll_lock && bridge_state == TRAIN)
            check_prbs(ui_bits);
        else if (bridge_state == ALIGN) begin
            align_count = align_count + 1;
            if (align_count > 300 && ui_bits != 19'd0)
                idle_errors = idle_errors + 1;
        end
        else if (bridge_state == UP)
            take_ui(ui_bits);
        if (bridge_state != UP) begin
            have_first = 1'b0;
            aligned = 1'b0;
        end
    end

    task automatic check_prbs(input logic [18:0] bits);
        logic bit0;
        begin
            bit0 = bits[0];
            if (plant == "prbs" && prbs_count == 500)
                bit0 = ~bit0;
            if (prbs_count >= 400 && bits != {19{bits[0]}})
                prbs_errors = prbs_errors + 1;
            if (prbs_count >= 400 && bit0 != (prbs_history[5] ^ prbs_history[6]))
                prbs_errors = prbs_errors + 1;
            prbs_ones = prbs_ones + bit0;
            prbs_history = {prbs_history[5:0], bit0};
            prbs_count = prbs_count + 1;
        end
    endtask

    task automatic take_ui(input logic [18:0] bits);
        begin
            if (!aligned) begin
                // Units pair up from the first frame start
                if (bits[18]) begin
                    first_ui = bits;
                    first_ui_time = $time;
                    have_first = 1'b1;
                    aligned = 1'b1;
                end
            end else if (!have_first) begin
                first_ui = bits;
                first_ui_time = $time;
                have_first = 1'b1;
            end else begin
                have_first = 1'b0;
                unit = {first_ui[17:0], bits[17:0]};
                if (first_ui[18] != bits[18])
                    fail("frame lane differs within a unit");
                take_unit(unit, first_ui[18]);
            end
        end
    endtask

    task automatic take_unit(input logic [35:0] data, input logic start);
        begin
            if (start) begin
                if (in_frame) begin
                    truncated = truncated + 1;
                    frame_damaged("truncated frame");
                end
                in_frame = 1'b1;
                frame_start_time = first_ui_time;
                frame = 612'd0;
                frame_units = data[35:32] == 4'd1 ? 17 : 4;
                frame_fill = 0;
            end
            if (in_frame) begin
                frame[611 - 36*frame_fill -: 36] = data;
                frame_fill = frame_fill + 1;
                if (frame_fill == frame_units) begin
                    in_frame = 1'b0;
                    take_frame(frame, frame_units);
                end
            end else if (data != 36'd0) begin
                fail($sformatf("non-idle unit %h between frames", data));
            end else if (count_idle) begin
                idle_units = idle_units + 1;
            end
        end
    endtask

    task automatic frame_damaged(input string text);
        begin
            if (damage_allowed == 0)
                fail(text);
            if (!request_open) begin
                bridge_tag = bridge_tag + 2'd1;
                request_open = 1'b1;
            end
        end
    endtask

    task automatic take_frame(input logic [611:0] bits, input integer units);
        logic [8:0]  seq;
        logic [8:0]  ahead;
        logic [31:0] crc;
        integer      length;
        integer      index;
        integer      kind;
        begin
            received = received + 1;
            length = 36 * units;
            if (verbose)
                $display("%0t   frame %0d, %0d units, type %0d", $time, bits[607:599], units, bits[611:608]);
            if (plant == "wirebit" && received == 40)
                bits[500] = ~bits[500];
            seq = bits[607:599];
            crc = units == 17 ? bits[31:0] : bits[499:468];
            if (crc != crc32_of(bits, length - 32)) begin
                crc_errors = crc_errors + 1;
                frame_damaged($sformatf("CRC-32 mismatch on frame %0d", seq));
            end else begin
                // Credits, counted by the highest sequence number of this epoch
                ahead = seq - (epoch_base + consumed[8:0]);
                if (ahead < 9'd256) begin
                    consumed = consumed + ahead + 1;
                    if (consumed > granted)
                        fail($sformatf("frame %0d sent without a credit (%0d used, %0d granted)",
                                       seq, consumed, granted));
                end
                if (seq == bridge_next && reject_at >= 0 && received - 1 >= reject_at) begin
                    reject_at = -1;
                    if (!request_open) begin
                        bridge_tag = bridge_tag + 2'd1;
                        request_open = 1'b1;
                    end
                end else if (seq == bridge_next && drop_at >= 0 && received - 1 >= drop_at) begin
                    drop_at = -1;
                end else if (seq == bridge_next) begin
                    index = accepted;
                    check_content(bits, units, index);
                    if (measure_latency) begin
                        latency_count = latency_count + 1;
                        latency_sum = latency_sum + ($time - accept_time[index]);
                        if ($time - accept_time[index] > latency_max)
                            latency_max = $time - accept_time[index];
                        kind = units == 17 ? 0 : 1;
                        first_count[kind] = first_count[kind] + 1;
                        first_sum[kind] = first_sum[kind] + (frame_start_time - accept_time[index]);
                        if (frame_start_time - accept_time[index] > first_max[kind])
                            first_max[kind] = frame_start_time - accept_time[index];
                        if (first_min[kind] == 0 || frame_start_time - accept_time[index] < first_min[kind])
                            first_min[kind] = frame_start_time - accept_time[index];
                    end
                    accepted = accepted + 1;
                    bridge_next = bridge_next + 9'd1;
                    request_open = 1'b0;
                end else if (seq - bridge_next < 9'd256) begin
                    gaps = gaps + 1;
                    if (!request_open) begin
                        bridge_tag = bridge_tag + 2'd1;
                        request_open = 1'b1;
                    end
                end else begin
                    duplicates = duplicates + 1;
                end
            end
        end
    endtask

    task automatic check_content(input logic [611:0] bits, input integer units, input integer index);
        logic [611:0] expect_bits;
        logic [611:0] mask;
        begin
            expect_bits = sent_bits[index];
            if (plant == "content" && index == 25)
                expect_bits[300] = ~expect_bits[300];
            mask = {612{1'b1}} << (612 - 36 * units);
            mask[607:599] = 9'd0;
            if (units == 17)
                mask[31:0] = 32'd0;
            else
                mask[499:468] = 32'd0;
            if (units != sent_units[index])
                fail($sformatf("frame %0d has %0d units, sent %0d", index, units, sent_units[index]));
            else if ((bits & mask) != (expect_bits & mask))
                fail($sformatf("frame %0d content differs", index));
            if (bits[607:599] != index[8:0])
                fail($sformatf("frame %0d carries sequence number %0d", index, bits[607:599]));
        end
    endtask

    // Offer frames whenever the limit allows
    task automatic make_frame(input integer index);
        logic [611:0] bits;
        integer kind;
        integer k;
        begin
            for (k = 0; k < 20; k = k + 1)
                bits[611 - 32*k -: 32] = $urandom;
            bits[3:0] = $urandom;
            kind = $urandom % 10;
            if (kind < 7) begin
                bits[611:608] = 4'd1;
                bits[31:0] = 32'd0;
                sent_units[index] = 17;
            end else begin
                bits[611:608] = kind < 9 ? 4'd2 : 4'd3;
                bits[499:0] = 500'd0;
                sent_units[index] = 4;
            end
            bits[607:599] = 9'd0;
            sent_bits[index] = bits;
        end
    endtask

    reg stall_source = 1'b0;
    integer pace = 0;
    integer pace_count = 0;
    integer lines_only = 0;
    reg     steady = 1'b0;

    always @(posedge core_clk) begin
        if (frm_valid && frm_ready) begin
            accept_time[source_count] = $time;
            source_count = source_count + 1;
            frm_valid <= 1'b0;
        end
        pace_count = pace_count + 1;
        if ((!frm_valid || frm_ready) && !core_rst && source_count < source_limit
            && !stall_source && (pace == 0 ? steady || $urandom % 4 != 0 : pace_count >= pace)) begin
            pace_count = 0;
            make_frame(source_count);
            if (lines_only) begin
                sent_bits[source_count][611:608] = 4'd1;
                sent_bits[source_count][31:0] = 32'd0;
                sent_units[source_count] = 17;
            end
            frm_valid <= 1'b1;
            frm_bits  <= sent_bits[source_count];
            frm_units <= sent_units[source_count][4:0];
        end
    end

    // Units queued ahead of the pins
    reg     measure_queue = 1'b0;
    integer queued_max = 0;
    integer queued_sum = 0;
    integer queued_samples = 0;
    integer pending_sum = 0;

    integer waiting_max = 0;

    always @(posedge core_clk) begin
        if (tx_units_queued > waiting_max)
            waiting_max = tx_units_queued;
        if (measure_queue) begin
            queued_samples = queued_samples + 1;
            queued_sum = queued_sum + tx_units_queued;
            pending_sum = pending_sum + dut.pending_units;
            if (tx_units_queued > queued_max)
                queued_max = tx_units_queued;
        end
    end

    // A slot's check unit is read only after it has been written, or on
    // the edge that writes it, in which case the sender takes it from the
    // frame build. A line leaves before its check is known.
    reg [511:0] slot_closed = 512'd0;
    integer     close_reads = 0;
    integer     close_bypassed = 0;
    integer     close_writes = 0;
    integer     direct_starts = 0;

    // Count waits for FIFO room that end without a start, after which the
    // open group is closed with idle fill from a full FIFO
    reg     held_last = 1'b0;
    integer held_waits = 0;
    integer held_fills = 0;
    integer fills_before = 0;

    always @(posedge core_clk) begin
        if (held_last && !dut.sender.held_back) begin
            held_waits = held_waits + 1;
            if (!dut.sender.start)
                held_fills = held_fills + 1;
        end
        held_last = dut.sender.held_back;
    end

    always @(posedge core_clk) begin
        if (!core_rst) begin
            if (dut.sender.start && dut.sender.direct)
                direct_starts = direct_starts + 1;
            if (dut.sender.issue && (dut.sender.issue_word == 3'd4 ||
                                     (!dut.sender.active && !dut.sender.slot_line))) begin
                close_reads = close_reads + 1;
                if (dut.close_write && dut.close_seq == dut.sender.read_seq && dut.sender.active)
                    close_bypassed = close_bypassed + 1;
                else if (!slot_closed[dut.sender.read_seq])
                    fail($sformatf("check unit of slot %0d read before it was written", dut.sender.read_seq));
            end
            if (dut.accept)
                slot_closed[dut.head] = 1'b0;
            if (dut.close_write) begin
                close_writes = close_writes + 1;
                if (!(plant == "close" && close_writes == 100))
                    slot_closed[dut.close_seq] = 1'b1;
            end
        end
    end

    // Every load copy of the frame build equals its condition. The planted
    // fault sets all copies for one cycle in mid-line.
    integer load_checks = 0;

    always @(posedge core_clk) begin
        if (!core_rst) begin
            load_checks = load_checks + 1;
            if (dut.build.load != {15{!dut.build.busy || dut.build.last_step}})
                fail($sformatf("frame build load copies %b, busy %b, step %0d",
                               dut.build.load, dut.build.busy, dut.build.step));
        end
    end

    initial begin
        if ($test$plusargs("plant=loadcopy")) begin
            wait (received == 60);
            @(negedge core_clk);
            while (!(dut.build.busy && dut.build.line && dut.build.step == 2'd0))
                @(negedge core_clk);
            force dut.build.load = {15{1'b1}};
            @(negedge core_clk);
            release dut.build.load;
        end
    end

    // The sender's registered position flags and distances equal the
    // comparisons and differences they replace, and the slot length it holds equals the length of the frame
    // opened at send_seq. The planted fault sets at_built for one cycle
    // while send_seq is behind built.
    reg [511:0] slot_is_line = 512'd0;
    integer     flag_checks = 0;
    integer     building_starts = 0;

    always @(posedge core_clk) begin
        if (!core_rst) begin
            flag_checks = flag_checks + 1;
            if (dut.sender.at_head != (dut.sender.send_seq == dut.head) ||
                dut.sender.at_built != (dut.sender.send_seq == dut.built) ||
                dut.sender.at_fresh != (dut.sender.send_seq == dut.sender.fresh_seq) ||
                dut.sender.at_unsent != (dut.sender.send_seq == dut.sender.unsent_seq) ||
                dut.sender.have_credit != (dut.sender.credits != 10'd0))
                fail($sformatf("sender flags head %b built %b fresh %b credit %b at send_seq %0d",
                               dut.sender.at_head, dut.sender.at_built, dut.sender.at_fresh,
                               dut.sender.have_credit, dut.sender.send_seq));
            if (dut.sender.send_gap != dut.sender.unsent_seq - dut.sender.send_seq ||
                dut.sender.fresh_gap != dut.sender.unsent_seq - dut.sender.fresh_seq ||
                dut.sender.ack_gap != dut.sender.unsent_seq - dut.ack)
                fail($sformatf("sender distances %0d %0d %0d from unsent_seq %0d", dut.sender.send_gap,
                               dut.sender.fresh_gap, dut.sender.ack_gap, dut.sender.unsent_seq));
            if (!dut.sender.at_head && dut.sender.slot_length != slot_is_line[dut.sender.send_seq])
                fail($sformatf("sender holds length %b for slot %0d", dut.sender.slot_length,
                               dut.sender.send_seq));
            if (dut.sender.start && !dut.sender.at_head && dut.sender.at_built)
                building_starts = building_starts + 1;
            if (frm_valid && frm_units != 5'd17 && frm_units != 5'd4)
                fail($sformatf("frame offered with %0d units", frm_units));
            if (dut.accept)
                slot_is_line[dut.head] = dut.open_line;
        end
    end

    initial begin
        if ($test$plusargs("plant=lookahead")) begin
            wait (received == 80);
            @(negedge core_clk);
            while (dut.sender.at_built)
                @(negedge core_clk);
            force dut.sender.at_built = 1'b1;
            @(negedge core_clk);
            release dut.sender.at_built;
        end
    end

    // Events and link restarts
    integer events_replay = 0;
    integer events_timer = 0;
    integer restarts = 0;

    always @(posedge core_clk) begin
        if (!core_rst && dut.link_restart)
            restarts = restarts + 1;
    end

    always @(posedge core_clk) begin
        if (evt_valid) begin
            if (evt_code == 8'h08)
                events_replay = events_replay + 1;
            else if (evt_code == 8'h09)
                events_timer = events_timer + 1;
            else
                fail($sformatf("unexpected event code %h", evt_code));
            $display("%0t   event %h from frame %0d", $time, evt_code, evt_index);
        end
    end

    // Word 1 of every resend event must be the number that the sender
    // rewinds to for that request. A request is served by the first rewind
    // or restart after its own cycle, or by a restart in that cycle.
    logic [8:0] logged_starts [$];
    logic [8:0] rewound_starts [$];
    integer     requests_open = 0;
    integer     start_checks = 0;
    integer     taken_with_request [0:1];
    integer     offered_while_waiting = 0;
    reg         offer_counted = 1'b0;

    initial begin
        taken_with_request[0] = 0;
        taken_with_request[1] = 0;
    end

    always @(posedge core_clk) begin
        logic request;
        logic [8:0] logged;
        logic [8:0] rewound;
        if (core_rst) begin
            logged_starts.delete();
            rewound_starts.delete();
            requests_open = 0;
        end else begin
            request = dut.tag_replay || dut.timer_fire;
            if (request && dut.ack_take)
                taken_with_request[dut.tag_replay ? 0 : 1] += 1;
            if (requests_open > 0 && dut.status_valid && dut.status_next != dut.ack &&
                dut.sender.next_gap <= dut.sender.ack_gap && !offer_counted) begin
                offered_while_waiting += 1;
                offer_counted = 1'b1;
            end
            if (evt_valid && (evt_code == 8'h08 || evt_code == 8'h09))
                logged_starts.push_back(evt_index[8:0]);
            if (dut.sender.abort || dut.sender.rewind_now) begin
                repeat (requests_open + (dut.sender.abort && request))
                    rewound_starts.push_back(dut.ack);
                requests_open = request && !dut.sender.abort;
                offer_counted = 1'b0;
            end else if (request) begin
                requests_open += 1;
            end
            while (logged_starts.size() > 0 && rewound_starts.size() > 0) begin
                logged = logged_starts.pop_front();
                rewound = rewound_starts.pop_front();
                start_checks += 1;
                if (plant == "logstart" && start_checks == 5)
                    logged = logged + 9'd1;
                if (logged != rewound)
                    fail($sformatf("resend event logs start %0d, the sender rewinds to %0d",
                                   logged, rewound));
            end
        end
    end

    // The planted fault lets acknowledgements through while a request waits
    initial begin
        if ($test$plusargs("plant=ackhold"))
            force dut.resend_waiting = 1'b0;
    end

    // Request a resend from the timer in a chosen cycle
    task automatic force_timer(input string relation);
        integer waited;
        begin
            waited = 0;
            forever begin
                @(negedge core_clk);
                waited += 1;
                if (waited > 200000) begin
                    fail($sformatf("resend log: no cycle found for %s", relation));
                    break;
                end
                if (link_state != UP || dut.sender.rewind_pending || requests_open != 0)
                    continue;
                if (relation == "taken" && dut.status_valid && dut.ack_take &&
                    dut.status_next != dut.ack)
                    break;
                if (relation == "offered" && dut.stat_valid && dut.sender.active &&
                    dut.sender.word == 3'd1 && dut.stat_word[31:23] != dut.ack)
                    break;
            end
            force dut.timer_fire = 1'b1;
            @(negedge core_clk);
            release dut.timer_fire;
        end
    endtask

    // Register access
    task automatic creg_access(input logic write, input logic [23:0] addr, input logic [31:0] data,
                               output logic [31:0] result);
        integer wait_cycles;
        begin
            @(posedge core_clk);
            creg_req   <= 1'b1;
            creg_we    <= write;
            creg_addr  <= addr;
            creg_wdata <= data;
            @(posedge core_clk);
            creg_req <= 1'b0;
            wait_cycles = 0;
            while (!creg_ack && wait_cycles < 16) begin
                @(posedge core_clk);
                wait_cycles = wait_cycles + 1;
            end
            if (!creg_ack)
                fail($sformatf("no acknowledge from register %h", addr));
            result = creg_rdata;
        end
    endtask

    // Wait until every offered frame has arrived, or give up
    task automatic drain(input string phase, input integer limit_us);
        integer waited;
        begin
            waited = 0;
            while ((accepted < source_limit) && waited < limit_us) begin
                #1000000;
                waited = waited + 1;
            end
            if (accepted < source_limit)
                fail($sformatf("%s: %0d of %0d frames arrived", phase, accepted, source_limit));
            else
                $display("%0t %s: %0d frames arrived, %0d replay and %0d timer events",
                         $time, phase, accepted, events_replay, events_timer);
        end
    endtask

    task automatic bring_up(input string phase);
        begin
            bridge_state = TRAIN;
            prbs_count = 0;
            prbs_ones = 0;
            prbs_errors = 0;
            #3000000;
            if (prbs_count < 500 || prbs_ones < prbs_count / 3 || prbs_errors != 0)
                fail($sformatf("%s: PRBS-7 check, %0d UI, %0d ones, %0d errors",
                               phase, prbs_count, prbs_ones, prbs_errors));
            else
                $display("%0t %s: PRBS-7 on all 19 lanes, %0d UI checked", $time, phase, prbs_count);
            bridge_state = ALIGN;
            idle_errors = 0;
            align_count = 0;
            #1000000;
            if (idle_errors != 0)
                fail($sformatf("%s: %0d non-idle UI in ALIGN", phase, idle_errors));
            granted = 0;
            consumed = 0;
            epoch_base = bridge_next;
            in_frame = 1'b0;
            request_open = 1'b0;
            bridge_epoch = bridge_epoch + 2'd1;
            bridge_state = UP;
            up_since = $time;
            $display("%0t %s: link up, epoch %0d", $time, phase, bridge_epoch);
        end
    endtask

    logic [31:0] read_value;
    integer events_before;

    initial begin
        for (int k = 0; k < 2; k = k + 1) begin
            first_max[k] = 0;
            first_min[k] = 0;
            first_sum[k] = 0;
            first_count[k] = 0;
        end
        if (!$value$plusargs("plant=%s", plant))
            plant = "none";
        $display("tb_tx_link: planted fault %s", plant);
        verbose = $test$plusargs("verbose");

        // Reset, with a frame offered across its release
        make_frame(0);
        frm_bits = sent_bits[0];
        frm_units = sent_units[0][4:0];
        frm_valid = 1'b1;
        source_limit = 1;
        #200000;
        pll_lock = 1'b1;
        #100000;
        if (frm_ready)
            fail("frame accepted in reset");
        @(posedge core_clk);
        core_rst <= 1'b0;
        @(posedge core_clk);
        if ($isunknown(frm_ready) || $isunknown(tx_units_queued) || $isunknown(link_state) ||
            $isunknown(next_seq) || $isunknown(outstanding) || $isunknown(evt_valid) ||
            $isunknown(creg_ack))
            fail("unknown control output after reset");
        creg_access(1'b0, 24'h000010, 32'd0, read_value);
        if (read_value != 32'd750)
            fail($sformatf("TX_REPLAY_TIMER reads %0d after reset", read_value));
        else
            $display("%0t reset: TX_REPLAY_TIMER reads 750", $time);
        #2000000;

        if ($isunknown(tx_clk_p) || $isunknown(tx_data_p) || $isunknown(tx_frame_p))
            fail("unknown level on a transmit pin once the clocks run");
        bring_up("bring-up");

        // Plain traffic
        source_limit = 400;
        drain("traffic", 400);

        // Lines at 12.5 M/s, one every six core cycles. The planted fault
        // drains the pin model at 3 units per cycle instead of 10 in 3.
        if (plant == "drain")
            force dut.drain_step = 2'd0;
        pace = 6;
        lines_only = 1;
        queued_max = 0;
        queued_sum = 0;
        queued_samples = 0;
        measure_queue = 1'b1;
        source_limit = source_limit + 300;
        drain("paced lines", 100);
        measure_queue = 1'b0;
        pace = 0;
        lines_only = 0;
        $display("%0t paced lines: tx_units_queued %0d mean (%0d not yet sent), %0d worst", $time,
                 queued_sum / queued_samples, pending_sum / queued_samples, queued_max);
        if (queued_max > 20)
            fail($sformatf("paced lines: tx_units_queued reaches %0d, more than one line and its idle fill (20)",
                           queued_max));
        release dut.drain_step;

        // Single frames on an idle link, timed from acceptance to the last
        // unit at the pins. The planted fault stops lines from starting in
        // the cycle they are accepted.
        if (plant == "latency")
            force dut.sender.direct = 1'b0;
        measure_latency = 1'b1;
        repeat (40) begin
            source_limit = source_limit + 1;
            #2000000;
        end
        measure_latency = 1'b0;
        drain("single frames", 10);
        $display("%0t single frames: latency from acceptance to the last unit at the pins %0d ns mean, %0d ns worst",
                 $time, latency_sum / latency_count / 1000, latency_max / 1000);
        release dut.sender.direct;
        for (int k = 0; k < 2; k = k + 1)
            $display("%0t single frames: %0d %s frames, acceptance to the centre of the first UI at the pins %0d to %0d ps, %0d ps mean",
                     $time, first_count[k], kind_name[k], first_min[k], first_max[k],
                     first_count[k] == 0 ? 0 : first_sum[k] / first_count[k]);
        if (first_count[0] == 0 || first_max[0] > 96000)
            fail($sformatf("single frames: a line reached the pins %0d ps after acceptance, limit 96000 ps",
                           first_max[0]));

        // One rejection, and a second one during the resend
        reject_at = received + 30;
        source_limit = source_limit + 200;
        #3000000;
        reject_at = received + 3;
        drain("rejection during replay", 400);
        if (events_replay < 2)
            fail("fewer than two replay events");

        // Bad status words are ignored
        events_before = events_replay;
        corrupt_word = 4;
        #2000000;
        if (events_replay != events_before)
            fail("a status word with a bad check was acted on");
        else
            $display("%0t bad check: four corrupted status words ignored", $time);

        // Reset of the hb_clk side alone in mid-traffic, held in its
        // synchronizer, which then releases it on hb_clk. The link must stay
        // up with its credits. The planted fault lets the crossing deliver
        // the word that the reset leaves in it.
        if (plant == "hbreset")
            force dut.status_crossing.loaded = 1'b1;
        events_before = restarts;
        source_limit = source_limit + 200;
        #2000000;
        force dut.hb_reset.chain = 3'b111;
        #300000;
        release dut.hb_reset.chain;
        drain("hb_clk reset", 400);
        release dut.status_crossing.loaded;
        if (restarts != events_before || link_state != UP)
            fail($sformatf("hb_clk reset: %0d link restarts, state %0d", restarts - events_before, link_state));
        else
            $display("%0t hb_clk reset: no restart, link up", $time);

        // Full window of 511 frames, timer out of the way
        creg_access(1'b1, 24'h000010, 32'hFFFFF, read_value);
        frozen_next = bridge_next;
        freeze_ack = 1'b1;
        source_limit = source_limit + 600;
        #60000000;
        creg_access(1'b0, 24'h000018, 32'd0, read_value);
        if (outstanding != 10'd511 || frm_ready || read_value != 32'd511)
            fail($sformatf("window: %0d outstanding, TX_OUTSTANDING %0d, ready %0d",
                           outstanding, read_value, frm_ready));
        else
            $display("%0t window: 511 frames outstanding, frm_ready low", $time);
        freeze_ack = 1'b0;
        drain("full window", 800);
        creg_access(1'b1, 24'h000010, 32'd750, read_value);

        // Lost frame with nothing after it, recovered by the timer
        creg_access(1'b1, 24'h000010, 32'd200, read_value);
        stall_source = 1'b1;
        #2000000;
        drop_at = received;
        source_limit = source_limit + 1;
        stall_source = 1'b0;
        drain("replay timer", 100);
        if (events_timer == 0)
            fail("the lost frame was not resent by the timer");
        creg_access(1'b1, 24'h000010, 32'd750, read_value);

        // Few credits, with a rejection while none are left. The planted
        // fault lets the sender spend credits that it does not have.
        credit_window = 2;
        if (plant == "credit") begin
            force dut.sender.credits = 10'd1;
            force dut.sender.have_credit = 1'b1;
        end
        if (plant == "pending")
            force dut.pending_units = 14'd0;
        waiting_max = 0;
        reject_at = received + 10;
        source_limit = source_limit + 200;
        drain("two credits", 400);
        release dut.sender.credits;
        release dut.sender.have_credit;
        release dut.pending_units;
        credit_window = 64;
        if (waiting_max <= 100)
            fail($sformatf("two credits: frames waiting for credits show only %0d units, no more than the FIFO holds",
                           waiting_max));
        else
            $display("%0t two credits: up to %0d units waiting", $time, waiting_max);

        // Retrain by the bridge in mid-traffic
        source_limit = source_limit + 400;
        #5000000;
        damage_allowed = 1;
        bridge_state = DOWN;
        #1000000;
        bring_up("retrain");
        drain("after retrain", 400);

        // Local retrain in mid-traffic
        source_limit = source_limit + 300;
        #5000000;
        @(posedge core_clk);
        cfg_retrain <= 1'b1;
        @(posedge core_clk);
        cfg_retrain <= 1'b0;
        drain("after local retrain", 400);

        // Damaged frames count as errors again from here
        damage_allowed = 0;

        // Frames offered in every cycle fill the unit FIFO, so the pins must
        // carry them back to back. Idle units are counted from the first
        // refusal of FIFO room until the sender has started every frame. The
        // planted fault lets a frame that waits for room count as a pause.
        if (plant == "backtoback")
            force dut.sender.held_back = 1'b0;
        steady = 1'b1;
        idle_units = 0;
        source_limit = source_limit + 300;
        wait (!dut.sender.room);
        count_idle = 1'b1;
        wait (source_count == source_limit && dut.sender.send_seq == dut.head);
        count_idle = 1'b0;
        steady = 1'b0;
        drain("back to back", 100);
        release dut.sender.held_back;
        $display("%0t back to back: %0d idle units between frames at the pins", $time, idle_units);
        if (idle_units != 0)
            fail($sformatf("back to back: %0d idle units between frames while the FIFO was full", idle_units));

        // A resend request that ends a wait for FIFO room, forced on the
        // sender 20 times. The open group is then closed with idle fill from
        // a full FIFO, which must reach the reader before the frame tail does.
        // The planted fault holds the wait and its fill back for 30 more
        // cycles, so the reader reaches the open group.
        fills_before = held_fills;
        steady = 1'b1;
        source_limit = source_limit + 3000;
        repeat (20) begin
            do @(negedge core_clk); while (!dut.sender.held_back && source_count < source_limit);
            force dut.sender.rewind = 1'b1;
            @(negedge core_clk);
            release dut.sender.rewind;
            if (plant == "latefill") begin
                force dut.sender.room = 1'b0;
                force dut.sender.held_back = 1'b1;
                repeat (30) @(negedge core_clk);
                release dut.sender.room;
                release dut.sender.held_back;
            end
            if (verbose)
                $display("%0t resend from a full FIFO: request forced, %0d frames accepted", $time, accepted);
            repeat (40) @(posedge core_clk);
        end
        steady = 1'b0;
        drain("resend from a full FIFO", 400);
        $display("%0t resend from a full FIFO: %0d waits for room ended without a start", $time,
                 held_fills - fills_before);
        if (held_fills - fills_before < 20)
            fail($sformatf("resend from a full FIFO: only %0d waits for room ended in a fill",
                           held_fills - fills_before));

        // Timer resends whose request meets an acknowledgement, in its own
        // cycle or while it waits for the frame in progress
        source_limit = source_limit + 1000;
        repeat (10) begin
            force_timer("taken");
            force_timer("offered");
        end
        drain("resend log", 400);
        $display("%0t resend log: %0d starts checked, acknowledgement taken with %0d host and %0d timer requests, offered to %0d waiting requests",
                 $time, start_checks, taken_with_request[0], taken_with_request[1], offered_while_waiting);
        if (logged_starts.size() != 0 || rewound_starts.size() != 0)
            fail($sformatf("resend log: %0d logged starts and %0d rewinds left unmatched",
                           logged_starts.size(), rewound_starts.size()));
        if (taken_with_request[0] == 0 || taken_with_request[1] < 10 || offered_while_waiting < 10)
            fail("resend log: a cycle relation of request and acknowledgement was not reached");

        $display("received %0d frames, accepted %0d, CRC errors %0d, truncated %0d, gaps %0d, duplicates %0d",
                 received, accepted, crc_errors, truncated, gaps, duplicates);
        $display("check units read %0d times, each after its write or, %0d times, on it",
                 close_reads, close_bypassed);
        $display("%0d lines started in the cycle they were accepted", direct_starts);
        $display("sender flags checked in %0d cycles, %0d frames started while in the build",
                 flag_checks, building_starts);
        if (building_starts == 0)
            fail("no frame started while the build still held it");
        $display("%0d waits for FIFO room between frames, %0d of them ended without a start",
                 held_waits, held_fills);
        if (direct_starts == 0 || close_bypassed == 0)
            fail("no line took its first word or check unit from the frame build");
        if (errors == 0)
            $display("PASS tb_tx_link");
        else
            $display("FAIL tb_tx_link: %0d errors", errors);
        $finish;
    end

    initial begin
        #3000000000;
        $display("FAIL tb_tx_link: time-out");
        $finish;
    end

endmodule
