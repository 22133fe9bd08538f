// Datapath ASIC model on the receive link
`timescale 1ps/1ps
module asic_model #(
  parameter MAX_FRAMES = 32768,
  parameter WINDOW = 16,
  parameter TRAIN_BURST = 32,
  parameter TRAIN_INTERVAL = 1024
) (
  output wire        rx_clk_p,
  output wire [15:0] rx_data_p,
  output wire        rx_frame_p,
  input  wire        rx_credit_frame,
  input  wire        rx_credit_early,
  input  wire        rx_stat_clk,
  input  wire        rx_stat_strobe,
  input  wire [3:0]  rx_stat_data
);
  import tb_pkg::*;

  localparam integer UI = 2000;
  localparam integer RECORD_BITS = $clog2(4 * MAX_FRAMES);

  // Pins behind the board traces
  reg        clock_source = 1'b0;
  reg [16:0] lane_source = 17'd0;
  integer    lane_delay [0:16];
  integer    clock_delay = 1000;
  wire [16:0] lane_pin;

  genvar lane;
  generate
    for (lane = 0; lane < 17; lane = lane + 1) begin : trace
      tb_delay_line wire_delay (.in(lane_source[lane]), .delay_ps(lane_delay[lane]), .out(lane_pin[lane]));
    end
  endgenerate
  tb_delay_line clock_trace (.in(clock_source), .delay_ps(clock_delay), .out(rx_clk_p));
  assign rx_data_p = lane_pin[15:0];
  assign rx_frame_p = lane_pin[16];

  // Stimulus frames and the in-order chain of every record
  reg [511:0] frame_records [0:MAX_FRAMES-1];
  reg [3:0]   frame_mask    [0:MAX_FRAMES-1];
  reg         frame_sent    [0:MAX_FRAMES-1];
  integer     record_previous [0:4*MAX_FRAMES-1];
  integer     record_next     [0:4*MAX_FRAMES-1];
  reg         record_sent     [0:4*MAX_FRAMES-1];
  reg         record_prefix   [0:4*MAX_FRAMES-1];
  integer     loaded = 0;
  integer     released = 0;
  integer     first_unsent = 0;

  // Transmit state by absolute frame number
  integer     sent_frame    [0:MAX_FRAMES-1];
  reg         sent_in_order [0:MAX_FRAMES-1];
  integer     sequence_top = 0;
  integer     sequence_base = 0;
  integer     sequence_pointer = 0;
  integer     credit_top = 0;

  // Credits and link view
  integer     frame_credits = 0;
  integer     early_credits = 0;
  integer     frame_credit_limit = 8;
  integer     early_credit_limit = 8;
  time        frame_counted_at = 0;
  time        early_counted_at = 0;
  reg         hold_credits = 1'b0;
  reg [2:0]   link_state = STATE_DOWN;
  reg [1:0]   link_epoch = 2'd0;
  reg [1:0]   link_tag = 2'd0;
  reg         have_word = 1'b0;
  reg         wait_after_reset = 1'b1;
  reg [1:0]   up_epoch = 2'd0;
  reg         was_up = 1'b0;
  integer     up_frames = 0;
  integer     bad_words = 0;
  integer     words_seen = 0;

  // Injected events
  integer     reset_frame = -1;
  integer     reset_edge = 0;
  integer     reset_stop_ns = 0;
  integer     bad_crc_frame [0:15];
  integer     bad_crc_count = 0;
  integer     stray_ahead = 0;
  reg         rewound = 1'b0;
  integer     drop_up_word = 0;
  integer     drop_non_up = 0;
  integer     epoch_words = 0;
  reg [1:0]   counted_epoch = 2'd0;
  reg [1:0]   armed_epoch = 2'd0;
  integer     drop_words_from = -1;
  integer     drop_words = 0;
  integer     drift_amplitude = 0;
  integer     drift_period_ns = 40000;

  reg [126:0] prbs;
  integer     prbs_position = 0;
  reg [16:0]  frame_lanes [0:31];
  integer     frame_ui = 0;
  reg         in_frames = 1'b0;
  integer     current_sequence = -1;
  integer     ui_count = 0;
  reg [2:0]   credit_sync_frame = 3'd0;
  reg [2:0]   credit_sync_early = 3'd0;

  // Frame credit events for the loop monitor, which waits on them only
  // when the device probes are defined
  /* verilator lint_off UNUSEDSIGNAL */
  event       frame_credit_counted;
  event       frame_credit_spent;
  event       frame_credits_lost;
  /* verilator lint_on UNUSEDSIGNAL */

  // Encoder fault for checking the decoder against it
  reg swap_slots;
  integer skew_seed;

  initial begin
    swap_slots = $test$plusargs("asic_swap_slots");
    prbs = prbs7_table();
    for (integer i = 0; i < 17; i = i + 1) lane_delay[i] = 300 + (i * 1733) % 7100;
    lane_delay[16] = 4900;

    // Draw other board traces of 0.15 to 3.7 UI from a seed
    if ($value$plusargs("skew_seed=%d", skew_seed))
      for (integer i = 0; i < 17; i = i + 1) begin
        skew_seed = skew_seed * 1103515245 + 12345;
        lane_delay[i] = 300 + ((skew_seed >>> 8) & 32'h7FFFFF) % 7100;
      end
  end

  // Load one stimulus frame
  task automatic load_frame(input [3:0] mask, input [511:0] records,
                            input integer p0, input integer p1, input integer p2, input integer p3);
    integer previous [0:3];
    integer id;
    begin
      previous[0] = p0; previous[1] = p1; previous[2] = p2; previous[3] = p3;

      // Clear every link before the first frame, because a record can name a
      // later record as its predecessor before that record is loaded
      if (loaded == 0)
        for (integer i = 0; i < 4 * MAX_FRAMES; i = i + 1) begin
          record_next[i] = -1;
          record_prefix[i] = 1'b0;
        end

      frame_records[loaded] = records;
      frame_mask[loaded] = mask;
      frame_sent[loaded] = 1'b0;
      for (integer s = 0; s < 4; s = s + 1) begin
        id = 4 * loaded + s;
        record_previous[id] = previous[s];
        record_sent[id] = 1'b0;
        record_prefix[id] = 1'b0;
        if (previous[s] >= 0) record_next[previous[s]] = id;
      end
      loaded = loaded + 1;
    end
  endtask

  // Decide whether a frame holds only in-order records. Below a record,
  // walk down past the records already sent to the first one not sent. The
  // record is in order if there is none, or if that one goes out in an
  // earlier slot of this frame and is in order itself.
  function automatic reg frame_in_order(input integer index);
    reg ok;
    reg [3:0] slot_ok;
    integer previous;
    begin
      ok = 1'b1;
      slot_ok = 4'd0;
      for (integer s = 0; s < 4; s = s + 1) begin
        if (frame_mask[index][s]) begin
          previous = record_previous[4 * index + s];
          while (previous >= 0 && previous / 4 != index && record_sent[previous] && !record_prefix[previous])
            previous = record_previous[previous];
          if (previous == -1)
            slot_ok[s] = 1'b1;
          else if (previous >= 0 && previous / 4 == index)
            slot_ok[s] = previous % 4 < s && slot_ok[previous % 4];
          else if (previous >= 0)
            slot_ok[s] = record_prefix[previous];
          ok = ok & slot_ok[s];
        end
      end
      frame_in_order = ok;
    end
  endfunction

  // Mark a frame's records sent and extend the in-order prefixes
  task automatic mark_sent(input integer index);
    reg [RECORD_BITS-1:0] id;
    integer previous;
    integer walk;
    begin
      frame_sent[index] = 1'b1;
      for (integer s = 0; s < 4; s = s + 1) begin
        if (frame_mask[index][s]) begin
          id = RECORD_BITS'(4 * index + s);
          record_sent[id] = 1'b1;
          previous = record_previous[id];
          if (previous == -1 || (previous >= 0 && record_prefix[previous])) begin
            record_prefix[id] = 1'b1;
            walk = record_next[id];
            while (walk >= 0 && record_sent[walk] && !record_prefix[walk]) begin
              record_prefix[walk] = 1'b1;
              walk = record_next[walk];
            end
          end
        end
      end
      while (first_unsent < loaded && frame_sent[first_unsent]) first_unsent = first_unsent + 1;
    end
  endtask

  // Sequence numbers restart at zero after the device's core reset
  integer sequence_origin = 0;

  function automatic [4:0] wire_sequence(input integer number);
    wire_sequence = 5'(number - sequence_origin);
  endfunction

  // Drop every frame not yet acknowledged, as when the device core resets
  task automatic abandon();
    integer unsent;
    begin
      unsent = 0;
      for (integer i = first_unsent; i < loaded; i = i + 1)
        if (!frame_sent[i]) begin
          frame_sent[i] = 1'b1;
          unsent = unsent + 1;
        end
      first_unsent = loaded;
      released = loaded;
      $fdisplay(log_fd, "ADROP %0t %0d %0d %0d", $time, sequence_base, sequence_top, unsent);
      $display("%0t asic: dropped frames %0d to %0d and %0d unsent", $time, sequence_base, sequence_top, unsent);
      sequence_base = sequence_top;
      sequence_pointer = sequence_top;
      credit_top = sequence_top;
      sequence_origin = sequence_top;
      frame_credits = 0;
      early_credits = 0;
      -> frame_credits_lost;
      wait_after_reset = 1'b1;
    end
  endtask

  // Build the lanes of one frame
  task automatic build_lanes(input [31:0] header_top, input [511:0] records, input reg corrupt);
    reg [31:0] header;
    reg [127:0] record;
    begin
      header = header_top;
      header[15:0] = crc16_frame(header_top[31:16], records) ^ {15'd0, corrupt};
      for (integer u = 0; u < 32; u = u + 1) begin
        record = records[511 - 128 * (u / 8) -: 128];
        frame_lanes[u] = {header[31 - u], record[127 - 16 * (u % 8) -: 16]};
      end
    end
  endtask

  task automatic build_training_frame();
    reg [511:0] records;
    begin
      for (integer u = 0; u < 32; u = u + 1)
        records[511 - 16 * u -: 16] = {16{prbs[u]}};
      build_lanes({4'b1011, 2'b10, 1'b0, 4'b0000, wire_sequence(sequence_pointer), 16'd0}, records, 1'b0);
    end
  endtask

  task automatic build_idle_frame();
    build_lanes({4'b1011, 2'b00, 1'b0, 4'b0000, wire_sequence(sequence_pointer), 16'd0}, 512'd0, 1'b0);
  endtask

  // Use a credit no sooner than 17 ns after counting its toggle, so that
  // a frame starts at least 38 ns after the grant (one core cycle, the
  // output and the shortest ASIC reaction that the latency bound assumes).
  // Toggles come at least 53 ns apart, so only the last one can be too new.
  localparam time CREDIT_REACTION = 17000;

  function automatic integer frame_credits_ready();
    frame_credits_ready = frame_credits -
                          (frame_credits > 0 && $time - frame_counted_at < CREDIT_REACTION ? 1 : 0);
  endfunction

  function automatic integer early_credits_ready();
    early_credits_ready = early_credits -
                          (early_credits > 0 && $time - early_counted_at < CREDIT_REACTION ? 1 : 0);
  endfunction

  // Pick the next stimulus frame that the credits allow
  function automatic integer pick_new_frame();
    integer choice;
    begin
      choice = -1;
      if (first_unsent < released) begin
        if (frame_in_order(first_unsent) || early_credits_ready() > 0)
          choice = first_unsent;
        else
          for (integer i = first_unsent + 1; i < released && choice < 0; i = i + 1)
            if (!frame_sent[i] && frame_in_order(i)) choice = i;
      end
      pick_new_frame = choice;
    end
  endfunction

  // Choose and build the frame that starts now
  task automatic start_frame();
    integer index;
    reg in_order;
    reg corrupt;
    reg need_credit;
    begin
      current_sequence = -1;
      if (link_state != STATE_UP || wait_after_reset) begin
        build_idle_frame();
      end else if (stray_ahead > 0) begin
        build_lanes({4'b1011, 2'b01, 1'b1, 4'b0001, wire_sequence(sequence_pointer + stray_ahead), 16'd0},
                    {11'd2047, 5'd0, 16'd0, 96'd0, 384'd0}, 1'b0);
        $fdisplay(log_fd, "ASTRAY %0t %0d", $time, sequence_pointer + stray_ahead);
        stray_ahead = 0;
        up_frames = up_frames + 1;
      end else if (up_frames % TRAIN_INTERVAL >= TRAIN_INTERVAL - TRAIN_BURST) begin
        build_training_frame();
        up_frames = up_frames + 1;
      end else begin
        up_frames = up_frames + 1;
        index = -1;
        need_credit = sequence_pointer >= credit_top;
        if (sequence_pointer < sequence_top && sequence_pointer - sequence_base < WINDOW) begin
          index = sent_frame[sequence_pointer];
          in_order = sent_in_order[sequence_pointer];
          if (need_credit && (hold_credits || frame_credits_ready() == 0 ||
                              (!in_order && early_credits_ready() == 0)))
            index = -1;
        end else if (sequence_pointer == sequence_top && sequence_top - sequence_base < WINDOW &&
                     frame_credits_ready() > 0 && !hold_credits) begin
          index = pick_new_frame();
          if (index >= 0) begin
            in_order = frame_in_order(index);
            mark_sent(index);
            sent_frame[sequence_top] = index;
            sent_in_order[sequence_top] = in_order;
            $fdisplay(log_fd, "ANEW %0t %0d %0d %0d", $time, sequence_top, index, in_order);
            sequence_top = sequence_top + 1;
          end
        end
        if (index < 0) begin
          build_idle_frame();
        end else begin
          if (need_credit) begin
            frame_credits = frame_credits - 1;
            -> frame_credit_spent;
            if (!in_order) early_credits = early_credits - 1;
            credit_top = sequence_pointer + 1;
          end
          corrupt = 1'b0;
          for (integer i = 0; i < bad_crc_count; i = i + 1)
            if (bad_crc_frame[i] == sequence_pointer) begin
              corrupt = 1'b1;
              bad_crc_frame[i] = -1;
            end
          if (swap_slots)
            build_lanes({4'b1011, 2'b01, in_order, frame_mask[index], wire_sequence(sequence_pointer), 16'd0},
                        {frame_records[index][383:256], frame_records[index][511:384],
                         frame_records[index][255:0]}, corrupt);
          else
            build_lanes({4'b1011, 2'b01, in_order, frame_mask[index], wire_sequence(sequence_pointer), 16'd0},
                        frame_records[index], corrupt);
          $fdisplay(log_fd, "ATX %0t %0d", $time, sequence_pointer);
          current_sequence = sequence_pointer;
          sequence_pointer = sequence_pointer + 1;
        end
      end
    end
  endtask

  // Count credit toggles after two flops, sampled at 125 MHz
  task automatic sample_credits();
    begin
      credit_sync_frame = {credit_sync_frame[1:0], rx_credit_frame === 1'b1};
      credit_sync_early = {credit_sync_early[1:0], rx_credit_early === 1'b1};
      if (credit_sync_frame[2] != credit_sync_frame[1]) begin
        frame_credits = frame_credits + 1;
        frame_counted_at = $time;
        -> frame_credit_counted;
        if (frame_credits > frame_credit_limit)
          fail("asic", $sformatf("holds %0d frame credits, limit %0d", frame_credits, frame_credit_limit));
      end
      if (credit_sync_early[2] != credit_sync_early[1]) begin
        early_credits = early_credits + 1;
        early_counted_at = $time;
        if (early_credits > early_credit_limit)
          fail("asic", $sformatf("holds %0d early credits, limit %0d", early_credits, early_credit_limit));
      end
    end
  endtask

  // Stop the forwarded clock, then restart with the training pattern
  task automatic asic_reset();
    begin
      $fdisplay(log_fd, "ARST %0t stop %0d %0d", $time, reset_frame, reset_edge);
      $display("%0t asic: reset at edge %0d of frame %0d", $time, reset_edge, reset_frame);
      reset_frame = -1;
      #(reset_stop_ns * 1000);
      frame_credits = 0;
      early_credits = 0;
      -> frame_credits_lost;
      credit_sync_frame = {3{rx_credit_frame === 1'b1}};
      credit_sync_early = {3{rx_credit_early === 1'b1}};
      wait_after_reset = 1'b1;
      in_frames = 1'b0;
      frame_ui = 0;
      prbs_position = 0;
      sequence_pointer = sequence_base;
      $fdisplay(log_fd, "ARST %0t start", $time);
    end
  endtask

  // Drive one unit interval
  task automatic drive_ui(input [16:0] bits);
    integer phase;
    begin
      lane_source = bits;
      clock_source = ~clock_source;
      if (ui_count % 4 == 0) sample_credits();
      ui_count = ui_count + 1;
      if (drift_amplitude != 0) begin
        phase = 32'(($time / 1000) % 64'(drift_period_ns));
        clock_delay = 1000 + (phase < drift_period_ns / 2 ?
                      drift_amplitude * phase / (drift_period_ns / 2) :
                      drift_amplitude * (drift_period_ns - phase) / (drift_period_ns / 2));
      end
      #(UI);
    end
  endtask

  // Transmit loop
  initial begin
    #(UI * 8);
    forever begin
      if (!in_frames && (wait_after_reset || !have_word || link_state == STATE_DOWN ||
                         link_state == STATE_TRAIN)) begin
        drive_ui({17{prbs[prbs_position]}});
        prbs_position = (prbs_position + 1) % 127;
      end else begin
        if (frame_ui == 0) begin
          if (wait_after_reset || link_state == STATE_DOWN || link_state == STATE_TRAIN) begin
            in_frames = 1'b0;
            continue;
          end
          in_frames = 1'b1;
          start_frame();
        end
        if ((reset_frame == -2 || (reset_frame >= 0 && current_sequence == reset_frame)) &&
            frame_ui == reset_edge) begin
          asic_reset();
          continue;
        end
        drive_ui(frame_lanes[frame_ui]);
        frame_ui = (frame_ui + 1) % 32;
      end
    end
  end

  // Receive status channel
  reg [31:0] word = 32'd0;
  integer    nibble = 8;

  always @(posedge rx_stat_clk) begin
    if (rx_stat_strobe === 1'b1) begin
      word = {28'd0, rx_stat_data};
      nibble = 1;
    end else if (nibble < 8) begin
      word = {word[27:0], rx_stat_data};
      nibble = nibble + 1;
    end
    if (nibble == 8) begin
      nibble = 9;
      if (^word === 1'bx) begin
        bad_words = bad_words + 1;
        fail("asic", "unknown bit in a receive status word");
      end else if (crc8_status(word[31:8]) != word[7:0]) begin
        bad_words = bad_words + 1;
        epoch_words = epoch_words + 1;
        $fdisplay(log_fd, "ABADWORD %0t %08h", $time, word);
        $display("%0t asic: status word %08h with a bad check field, ignored", $time, word);
      end else begin
        count_word(word[20:18], word[17:16]);
        if (drop_up_word > 0 && counted_epoch != armed_epoch && epoch_words == drop_up_word) begin
          drop_up_word = 0;
          $fdisplay(log_fd, "ALOSTWORD %0t %08h", $time, word);
        end else if (drop_non_up > 0 && word[20:18] != STATE_UP) begin
          drop_non_up = drop_non_up - 1;
          $fdisplay(log_fd, "ALOSTWORD %0t %08h", $time, word);
        end else if (drop_words > 0 && drop_words_from >= 0 && sequence_top > drop_words_from) begin
          drop_words = drop_words - 1;
          $fdisplay(log_fd, "ALOSTWORD %0t %08h", $time, word);
        end else begin
          status_update(word[27:23], word[22:21], word[20:18], word[17:16]);
        end
      end
    end
  end

  // Count the words of each epoch, bad ones included once the epoch is known
  task automatic count_word(input [2:0] state, input [1:0] epoch);
    begin
      if (state == STATE_UP && epoch != counted_epoch) begin
        counted_epoch = epoch;
        epoch_words = 0;
      end
      epoch_words = epoch_words + 1;
    end
  endtask

  // Apply a status word
  task automatic status_update(input [4:0] next, input [1:0] tag, input [2:0] state, input [1:0] epoch);
    integer acked;
    begin
      words_seen = words_seen + 1;
      if (state != STATE_UP || (have_word && epoch != link_epoch)) begin
        if (frame_credits != 0 || early_credits != 0)
          $fdisplay(log_fd, "ACLEAR %0t %0d %0d state %0d epoch %0d", $time, frame_credits, early_credits,
                    state, epoch);
        frame_credits = 0;
        early_credits = 0;
        -> frame_credits_lost;
      end
      if (wait_after_reset && state != STATE_UP) wait_after_reset = 1'b0;
      if (state == STATE_UP && !wait_after_reset) begin
        acked = sequence_base + {27'd0, next - wire_sequence(sequence_base)};
        if (acked > sequence_top) begin
          fail("asic", $sformatf("status next %0d acknowledges unsent frames (base %0d, top %0d)",
                                 next, sequence_base, sequence_top));
        end else begin
          if (!was_up || epoch != up_epoch) begin
            $fdisplay(log_fd, "AUP %0t %0d", $time, epoch);
            $display("%0t asic: link up, epoch %0d, resend from %0d", $time, epoch, acked);
            sequence_pointer = acked;
            credit_top = acked;
            up_epoch = epoch;
            up_frames = 0;
          end else if (tag != link_tag) begin
            $fdisplay(log_fd, "AREPLAY %0t %0d", $time, acked);
            sequence_pointer = acked;
          end
          if (acked != sequence_base) $fdisplay(log_fd, "AACK %0t %0d", $time, acked);
          sequence_base = acked;
          if (sequence_pointer < sequence_base && !rewound) sequence_pointer = sequence_base;
          if (sequence_pointer >= sequence_base) rewound = 1'b0;
        end
      end
      if (!have_word || state != link_state || epoch != link_epoch)
        $fdisplay(log_fd, "ASTATE %0t %0d %0d", $time, state, epoch);
      was_up = (state == STATE_UP) && !wait_after_reset;
      link_state = state;
      link_epoch = epoch;
      link_tag = tag;
      have_word = 1'b1;
    end
  endtask

  // Resend frames already acknowledged, as on an old status word
  task automatic rewind(input integer count);
    begin
      sequence_pointer = sequence_base - count < 0 ? 0 : sequence_base - count;
      rewound = 1'b1;
      $fdisplay(log_fd, "AREWIND %0t %0d", $time, sequence_pointer);
    end
  endtask

  function automatic reg drained();
    drained = (first_unsent >= released) && (sequence_base == sequence_top) && (released == loaded);
  endfunction

endmodule
