// Receive framer testbench
`timescale 1ns/1ps
module tb_rx_frame;

    localparam integer PUBLISH_DELAY = 3;
    localparam integer FIFO_FRAMES   = 128;
    localparam [31:0]  TRAIN_PATTERN = 32'h8A18207F;

    reg          clk = 0;
    reg          rst = 1;
    reg          keep_rst = 1;
    reg  [67:0]  words = 0;
    reg  [7:0]   read_count = 0;
    reg          probe_busy = 0;
    reg  [16:0]  probe_select = 0;
    reg  [16:0]  disturbed = 0;
    wire [1:0]   frame_offset;
    wire [2:0]   word_index;
    wire         locked;
    wire         lock_lost;
    wire         burst_start;
    wire         fifo_we;
    wire [8:0]   fifo_waddr;
    wire [130:0] fifo_wdata;
    wire [7:0]   published_gray;
    wire [7:0]   general_gray;
    wire [1:0]   tag_gray;
    wire         event_valid;
    wire [39:0]  event_data;

    integer errors = 0;

    task automatic fail(input [8*80-1:0] what);
        begin
            $display("  FAIL  %0s at %0t ns", what, $time);
            errors = errors + 1;
        end
    endtask

    always #4 clk = !clk;

    rx_frame dut (
        .clk(clk), .rst(rst), .keep_rst(keep_rst),
        .words(words), .trained(1'b1), .probe_busy(probe_busy),
        .probe_select(probe_select), .run(1'b1),
        .frame_offset(frame_offset), .word_index(word_index),
        .locked(locked), .lock_lost(lock_lost), .burst_start(burst_start),
        .fifo_we(fifo_we), .fifo_waddr(fifo_waddr), .fifo_wdata(fifo_wdata),
        .read_count(read_count),
        .published_gray(published_gray), .general_gray(general_gray), .tag_gray(tag_gray),
        .event_valid(event_valid), .event_data(event_data)
    );

    function automatic [7:0] from_gray(input [7:0] gray);
        integer k;
        begin
            from_gray[7] = gray[7];
            for (k = 6; k >= 0; k = k - 1)
                from_gray[k] = from_gray[k + 1] ^ gray[k];
        end
    endfunction

    function automatic [15:0] crc_bit(input [15:0] crc, input bit_in);
        crc_bit = {crc[14:0], 1'b0} ^ ((crc[15] ^ bit_in) ? 16'h1021 : 16'h0000);
    endfunction

    // Frame store as the RAM would hold it
    reg [130:0] store [0:511];

    always @(posedge clk)
        if (fifo_we)
            store[fifo_waddr] <= fifo_wdata;

    // Records of every frame that may be published, by frame count
    reg [511:0] sent_records [0:255];
    reg [3:0]   sent_valid [0:255];
    reg         sent_in_order [0:255];
    time        last_word_time [0:31];

    // Watch the published, general and tag counts just after each edge
    integer published = 0;
    integer general = 0;
    integer tags = 0;
    integer crc_events = 0;
    integer tags_probe = 0;
    integer latency_seen = -1;
    reg [7:0] published_last = 0;
    reg [7:0] general_last = 0;
    reg [1:0] tag_last = 0;
    reg [7:0] backlog;

    always @(posedge clk) begin
        #1;
        if (from_gray(published_gray) != published_last) begin
            if (from_gray(published_gray) != published_last + 8'd1)
                fail("published count moved by more than one");
            latency_seen = ($time - 1 - last_word_time[published_last[4:0]]) / 8;
            if (latency_seen != PUBLISH_DELAY)
                fail("frame published at the wrong edge after its last word");
            check_frame(published_last);
            published_last = from_gray(published_gray);
            published = published + 1;
            backlog = published_last - read_count;
            if (backlog > FIFO_FRAMES)
                fail("more frames published than the FIFO holds");
        end
        if (from_gray(general_gray) != general_last) begin
            general_last = from_gray(general_gray);
            general = general + 1;
        end
        if (tag_gray != tag_last) begin
            tag_last = tag_gray;
            tags = tags + 1;
        end
        if (event_valid && event_data[39:32] == 8'h05)
            crc_events = crc_events + 1;
    end

    // Compare the four slots of a frame in the store with what was sent
    task automatic check_frame(input [7:0] count);
        integer s;
        reg [130:0] entry;
        reg [3:0]   valid;
        begin
            valid = sent_valid[count];
            for (s = 0; s < 4; s = s + 1) begin
                entry = store[{count[6:0], s[1:0]}];
                if (entry[127:0] !== sent_records[count][128*(3-s) +: 128] ||
                    entry[128] !== valid[s] ||
                    entry[129] !== sent_in_order[count] ||
                    entry[130] !== (valid[s] && (valid >> (s + 1)) == 4'd0))
                    fail("stored slot differs from the slot sent");
            end
        end
    endtask

    // Send one frame, a word per clock, with the CRC of the interface
    // definition. A corrupt frame has one record bit flipped after the CRC,
    // and every lane in disturbed gets random bits in place of its own, as
    // a lane sampled off its eye would.
    task automatic send_frame(input [1:0] kind, input in_order, input [3:0] valid,
                              input [4:0] seq, input [511:0] records, input corrupt);
        reg [31:0]  header;
        reg [15:0]  crc;
        reg [63:0]  data;
        reg [511:0] wire_records;
        reg [16:0]  noise;
        integer     k, w, ui, lane;
        begin
            header = {4'b1011, kind, in_order, valid, seq, 16'h0000};
            crc = 16'hFFFF;
            for (k = 31; k >= 16; k = k - 1)
                crc = crc_bit(crc, header[k]);
            for (k = 511; k >= 0; k = k - 1)
                crc = crc_bit(crc, records[k]);
            header[15:0] = crc;
            wire_records = records;
            if (corrupt)
                wire_records[300] = !wire_records[300];

            for (w = 0; w < 8; w = w + 1) begin
                data = wire_records[511 - 64*w -: 64];
                for (ui = 0; ui < 4; ui = ui + 1) begin
                    noise = $urandom;
                    if (w == 0 && ui == 0)
                        noise = 17'h1FFFF;
                    noise = noise & disturbed;
                    words[64 + ui] = header[31 - 4*w - ui] ^ noise[16];
                    for (lane = 0; lane < 16; lane = lane + 1)
                        words[4*lane + ui] = data[48 - 16*ui + lane] ^ noise[lane];
                end
                @(posedge clk);
                if (w == 7)
                    last_word_time[seq] = $time;
                @(negedge clk);
            end
        end
    endtask

    task automatic send_idle;
        send_frame(2'b00, 1'b0, 4'b0000, 5'd0, 512'd0, 1'b0);
    endtask

    // Send a training frame, every data lane carrying the training pattern
    task automatic send_training(input [4:0] seq);
        reg [511:0] records;
        integer     u, lane;
        begin
            for (u = 0; u < 32; u = u + 1)
                for (lane = 0; lane < 16; lane = lane + 1)
                    records[448 - 64*(u / 4) + 48 - 16*(u % 4) + lane] = TRAIN_PATTERN[u];
            send_frame(2'b10, 1'b0, 4'b0000, seq, records, 1'b0);
        end
    endtask

    // Run a probe of one lane over a few frames and end it inside one more
    // training frame, as a probe ends inside its burst
    task automatic probe_frames(input integer lane, input integer frames, input integer data_at,
                                input integer data_number, input [16:0] noisy);
        integer f;
        begin
            probe_select = 17'd1 << lane;
            probe_busy   = 1'b1;
            for (f = 0; f < frames; f = f + 1) begin
                disturbed = noisy;
                if (f == data_at)
                    send_data(data_number, 0);
                else
                    send_training(data_number[4:0]);
            end
            disturbed = 17'd0;
            fork
                send_training(data_number[4:0]);
                begin
                    repeat (3) @(negedge clk);
                    if (tags != tags_probe)
                        fail("replay request raised while the probe runs");
                    probe_busy = 1'b0;
                end
            join
            send_idle;
            send_idle;
        end
    endtask

    // Send data frame number n of the stream, keeping its records for the check
    task automatic send_data(input integer n, input corrupt);
        reg [511:0] records;
        reg [3:0]   valid;
        reg         in_order;
        integer     k;
        begin
            for (k = 0; k < 16; k = k + 1)
                records[32*k +: 32] = $urandom;
            valid    = (n % 5 == 0) ? 4'b0011 : 4'b1111;
            in_order = n % 3 != 0;
            if (!corrupt) begin
                sent_records[n % 256]  = records;
                sent_valid[n % 256]    = valid;
                sent_in_order[n % 256] = in_order;
            end
            send_frame(2'b01, in_order, valid, n[4:0], records, corrupt);
        end
    endtask

    integer n;
    integer tags_before;
    integer published_before;
    integer general_expected;

    initial begin
        $display("Receive framer unit test");

        // Release the resets with word 0 of the first frame on the lanes
        repeat (4) @(negedge clk);
        rst = 0;
        keep_rst = 0;

        $display("Lock on idle frames");
        repeat (6) send_idle;
        if (!locked) fail("no lock after six good idle frames");
        if (frame_offset != 2'd0) fail("frame offset moved on aligned frames");

        $display("Data frames in sequence");
        general_expected = 0;
        for (n = 0; n < 40; n = n + 1) begin
            send_data(n, 0);
            if (n % 3 == 0) general_expected = general_expected + 1;
        end
        send_idle;
        send_idle;
        if (published != 40) fail("not every data frame was published");
        $display("  %0d published, %0d general, publish %0d edges after the last word",
                 published, general, latency_seen);

        $display("CRC error and resend");
        tags_before = tags;
        send_data(40, 1);
        send_idle;
        send_idle;
        if (published != 40) fail("corrupt frame published");
        if (tags != tags_before + 1) fail("no replay request for the corrupt frame");
        if (crc_events != 1) fail("no CRC event for the corrupt frame");
        for (n = 40; n < 60; n = n + 1) begin
            send_data(n, 0);
            if (n % 3 == 0) general_expected = general_expected + 1;
        end
        send_idle;
        send_idle;
        if (published != 60) fail("resent frames not published");
        $display("  %0d published, %0d replay requests, %0d CRC events", published, tags, crc_events);

        // Fill the FIFO with the reader stopped. Every frame from the 128th
        // on must be refused until the reader moves, and a refused frame
        // must not overwrite an unread one.
        $display("FIFO full with the reader stopped");
        read_count = 8'd60;
        tags_before = tags;
        for (n = 60; n < 60 + FIFO_FRAMES + 3; n = n + 1) begin
            send_data(n, 0);
            if (n % 3 == 0 && n < 60 + FIFO_FRAMES) general_expected = general_expected + 1;
        end
        send_idle;
        send_idle;
        if (published != 60 + FIFO_FRAMES) fail("FIFO did not stop at 128 frames");
        if (tags != tags_before + 1) fail("no single replay request for the refused frames");
        for (n = 60; n < 60 + FIFO_FRAMES; n = n + 1)
            check_frame(n[7:0]);
        $display("  %0d published, %0d replay requests", published, tags);

        $display("Reader drains and the frames are resent");
        read_count = 8'd188;
        published_before = published;
        for (n = 60 + FIFO_FRAMES; n < 60 + FIFO_FRAMES + 8; n = n + 1) begin
            send_data(n, 0);
            if (n % 3 == 0) general_expected = general_expected + 1;
        end
        send_idle;
        send_idle;
        if (published != published_before + 8) fail("resent frames not published after the reader drained");
        if (general != general_expected) fail("general count does not match the frames without in_order");
        $display("  %0d published, %0d general, %0d replay requests", published, general, tags);

        // Probes corrupt their lane. Good training frames under a probe of
        // a data lane or of the frame lane must raise no request, and a data
        // frame or a frame corrupted on a lane not under probe must raise one.
        $display("Training frames under a probe of data lane 5");
        tags_probe = tags;
        published_before = published;
        probe_frames(5, 6, -1, n, 17'h00020);
        if (tags != tags_probe) fail("replay request for good training frames under a data lane probe");
        $display("  %0d replay requests", tags - tags_probe);

        $display("Training frames under a probe of the frame lane");
        tags_probe = tags;
        probe_frames(16, 6, -1, n, 17'h10000);
        if (tags != tags_probe) fail("replay request for good training frames under a frame lane probe");
        $display("  %0d replay requests", tags - tags_probe);

        $display("Training frame corrupted on lane 9 under a probe of lane 5");
        tags_probe = tags;
        probe_frames(5, 1, -1, n, 17'h00220);
        if (tags != tags_probe + 1) fail("no single replay request for a training frame corrupted off the probe");
        $display("  %0d replay requests", tags - tags_probe);

        $display("Data frame under a probe of data lane 12");
        tags_probe = tags;
        probe_frames(12, 4, 2, n, 17'h01000);
        if (tags != tags_probe + 1) fail("no single replay request for a data frame under a data lane probe");
        $display("  %0d replay requests", tags - tags_probe);

        $display("Data frame under a probe of the frame lane");
        tags_probe = tags;
        probe_frames(16, 4, 1, n, 17'h10000);
        if (tags != tags_probe + 1) fail("no single replay request for a data frame under a frame lane probe");
        $display("  %0d replay requests", tags - tags_probe);
        if (published != published_before) fail("frame published under a probe");

        $display("Resend after the probes");
        for (n = published_before; n < published_before + 4; n = n + 1) begin
            send_data(n, 0);
            if (n % 3 == 0) general_expected = general_expected + 1;
        end
        send_idle;
        send_idle;
        if (published != published_before + 4) fail("frames dropped under a probe not published on the resend");
        $display("  %0d published, %0d replay requests", published, tags);

        if (errors == 0) $display("PASS tb_rx_frame");
        else $display("FAIL tb_rx_frame: %0d errors", errors);
        $finish;
    end

    initial begin
        #2000000;
        $display("FAIL tb_rx_frame: time limit");
        $finish;
    end

endmodule
