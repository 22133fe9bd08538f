// Host bridge model on the transmit link
`timescale 1ps/1ps
module hb_model #(
  parameter MEMORY_LINES = 65536
) (
  input  wire        tx_clk_p,
  input  wire [17:0] tx_data_p,
  input  wire        tx_frame_p,
  output reg         tx_credit,
  output reg         hb_stat_clk,
  output reg         hb_stat_strobe,
  output reg  [3:0]  hb_stat_data
);
  import tb_pkg::*;

  localparam integer LANES = 19;
  localparam integer HISTORY = 256;
  localparam integer STAT_HALF = 12500;
  localparam time REPEAT_PS = 64'd2000000;

  wire [18:0] lanes = {tx_frame_p, tx_data_p};
  reg [126:0] prbs;

  // Link state and acknowledgement
  reg [2:0]  state = STATE_DOWN;
  reg [1:0]  epoch = 2'd0;
  reg [1:0]  tag = 2'd0;
  integer    next_abs = 0;
  integer    reported_abs = 0;
  integer    max_seen_abs = -1;
  reg        hold_acks = 1'b0;
  reg        replay_open = 1'b0;
  integer    replay_for = 0;
  time       request_time = 0;
  reg        repeat_requests = 1'b1;
  integer    replay_until = -1;
  integer    frames_received = 0;
  integer    frames_accepted = 0;
  time       last_frame_time = 0;
  integer    previous_arrival = -1;

  // Credits
  integer    credit_pool = 64;
  integer    granted = 0;
  integer    accepted_epoch = 0;
  integer    epoch_floor = -1;
  integer    epoch_highest = -1;
  reg        cex_credit = 1'b0;
  integer    words_in_epoch = 0;

  // Injected faults
  integer    corrupt_at [0:15];
  integer    corrupt_number_at [0:15];
  integer    lose_at [0:15];
  integer    reject_at [0:15];
  integer    corrupt_count = 0;
  integer    corrupt_number_count = 0;
  integer    lose_count = 0;
  integer    reject_count = 0;
  integer    reject_permille = 0;
  integer    good_frames = 0;
  integer    expected_strays = 0;
  reg        retrain_request = 1'b0;
  integer    random_state = 12345;

  initial begin
    prbs = prbs7_table();
    tx_credit = 1'b0;
    hb_stat_clk = 1'b0;
    hb_stat_strobe = 1'b0;
    hb_stat_data = 4'd0;
  end

  // Clock edges and lane transition phases
  time    last_edge = 0;
  time    ui_time = 2000;
  integer edge_count = 0;
  time    lane_phase [0:LANES-1];
  integer lane_transitions [0:LANES-1];
  time    sample_offset [0:LANES-1];
  reg     sampling = 1'b0;
  reg     lane_bits [0:LANES-1][0:HISTORY-1];

  time    edge_time [0:HISTORY-1];
  integer frame_trace_ps = 0;
  event   sample_now;

  always @(tx_clk_p) begin
    if (last_edge != 0 && $time - last_edge > 1000 && $time - last_edge < 3000) ui_time = $time - last_edge;
    last_edge = $time;
    edge_count = edge_count + 1;
    edge_time[edge_count % HISTORY] = $time;
    -> sample_now;
  end

  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : receive
      always @(lanes[lane]) begin
        lane_phase[lane] = ($time - last_edge) % ui_time;
        lane_transitions[lane] = lane_transitions[lane] + 1;
      end

      always @(sample_now) begin : sample
        integer edge_number;
        edge_number = edge_count;
        if (sampling) begin
          if (sample_offset[lane] > 0) #(sample_offset[lane]);
          lane_bits[lane][edge_number % HISTORY] = lanes[lane] === 1'b1;
        end
      end
    end
  endgenerate

  // Deskew by the position of each lane in the training pattern
  integer lateness [0:LANES-1];
  integer latest = 0;

  function automatic integer prbs_position(input [4:0] which, input integer edge_number);
    reg [6:0] window;
    integer found;
    begin
      for (integer i = 0; i < 7; i = i + 1)
        window[i] = lane_bits[which][(edge_number - 6 + i + HISTORY) % HISTORY];
      found = -1;
      for (integer p = 0; p < 127 && found < 0; p = p + 1) begin
        found = p;
        for (integer i = 0; i < 7; i = i + 1)
          if (prbs[(p + i) % 127] != window[i]) found = -1;
      end
      prbs_position = found < 0 ? -1 : (found + 6) % 127;
    end
  endfunction

  function automatic [18:0] aligned_bits(input integer ui_number);
    reg [18:0] bits;
    begin
      for (integer i = 0; i < LANES; i = i + 1)
        bits[i] = lane_bits[i][(ui_number + lateness[i]) % HISTORY];
      aligned_bits = bits;
    end
  endfunction

  task automatic train();
    integer position [0:LANES-1];
    integer relative;
    integer lowest;
    integer check_edge;
    reg [18:0] column;
    reg good;
    begin
      good = 1'b0;
      while (!good) begin
        sampling = 1'b0;
        for (integer i = 0; i < LANES; i = i + 1) lane_transitions[i] = 0;
        wait (edge_count > 0);
        repeat (200) @(tx_clk_p);
        good = 1'b1;
        for (integer i = 0; i < LANES; i = i + 1) begin
          if (lane_transitions[i] < 32) good = 1'b0;
          sample_offset[i] = (lane_phase[i] + ui_time / 2) % ui_time;
        end
        if (good) begin
          sampling = 1'b1;
          repeat (64) @(tx_clk_p);
          check_edge = edge_count - 4;
          lowest = 0;
          for (integer i = 0; i < LANES; i = i + 1) begin
            position[i] = prbs_position(i[4:0], check_edge);
            if (position[i] < 0) good = 1'b0;
          end
          if (good) begin
            for (integer i = 0; i < LANES; i = i + 1) begin
              relative = (position[0] - position[i] + 127) % 127;
              if (relative > 63) relative = relative - 127;
              lateness[i] = relative;
              if (relative < lowest) lowest = relative;
            end
            latest = 0;
            for (integer i = 0; i < LANES; i = i + 1) begin
              lateness[i] = lateness[i] - lowest;
              if (lateness[i] > latest) latest = lateness[i];
            end
            repeat (40) @(tx_clk_p);
            for (integer u = edge_count - 4 - latest - 32; u < edge_count - 4 - latest; u = u + 1) begin
              column = aligned_bits(u);
              if (column != 19'd0 && column != {19{1'b1}}) good = 1'b0;
            end
          end
        end
        if (!good) $display("%0t hb: training pattern not found, retrying", $time);
      end
    end
  endtask

  // Frame assembly
  reg [611:0] frame_bits;
  integer     frame_units = 0;
  integer     frame_length = 0;
  reg         in_frame = 1'b0;
  time        frame_start = 0;

  // Link state machine
  integer ui_number = 0;
  integer idle_run = 0;
  integer high_run = 0;
  reg     unit_locked = 1'b0;
  integer unit_half = 0;
  reg [17:0] first_half;
  reg        first_frame_bit;

  initial begin
    for (integer i = 0; i < LANES; i = i + 1) begin
      lateness[i] = 0;
      sample_offset[i] = 0;
      lane_transitions[i] = 0;
    end
    #100000;
    forever begin
      state = STATE_TRAIN;
      $fdisplay(log_fd, "HBSTATE %0t train", $time);
      train();
      state = STATE_ALIGN;
      $display("%0t hb: lanes aligned, lateness up to %0d UI", $time, latest);
      ui_number = edge_count - 4 - latest;
      idle_run = 0;
      while (idle_run < 64) begin
        @(tx_clk_p);
        while (ui_number < edge_count - 4 - latest) begin
          idle_run = aligned_bits(ui_number) == 19'd0 ? idle_run + 1 : 0;
          ui_number = ui_number + 1;
        end
      end
      epoch = epoch + 1;
      words_in_epoch = 0;
      granted = 0;
      accepted_epoch = 0;
      epoch_floor = next_abs - 1;
      epoch_highest = next_abs - 1;
      previous_arrival = -1;
      unit_locked = 1'b0;
      in_frame = 1'b0;
      retrain_request = 1'b0;
      state = STATE_UP;
      $fdisplay(log_fd, "HBUP %0t %0d", $time, epoch);
      $display("%0t hb: link up, epoch %0d, next %0d", $time, epoch, next_abs % 512);
      high_run = 0;
      while (state == STATE_UP) begin
        @(tx_clk_p);
        while (ui_number < edge_count - 4 - latest && state == STATE_UP) begin
          receive_ui(aligned_bits(ui_number));
          ui_number = ui_number + 1;
        end
        if (retrain_request) begin
          $display("%0t hb: retrain requested", $time);
          state = STATE_TRAIN;
        end
      end
      $fdisplay(log_fd, "HBSTATE %0t down", $time);
    end
  end

  task automatic receive_ui(input [18:0] bits);
    reg [35:0] unit;
    begin
      high_run = bits[18] ? high_run + 1 : 0;
      if (high_run > 2) begin
        $display("%0t hb: frame lane high for %0d UI, link lost", $time, high_run);
        $fdisplay(log_fd, "HBLOST %0t frame", $time);
        state = STATE_TRAIN;
      end else if (!unit_locked) begin
        if (bits[18]) begin
          unit_locked = 1'b1;
          unit_half = 1;
          first_half = bits[17:0];
          first_frame_bit = 1'b1;
        end else if (bits[17:0] != 18'd0) begin
          fail("hb", "data on an idle link before the first frame marker");
        end
      end else if (unit_half == 0) begin
        first_half = bits[17:0];
        first_frame_bit = bits[18];
        unit_half = 1;
      end else begin
        unit_half = 0;
        unit = {first_half, bits[17:0]};

        // A unit whose halves disagree on the frame lane means the device left UP
        if (bits[18] != first_frame_bit) begin
          $display("%0t hb: frame lane differs between the halves of a unit, link lost", $time);
          $fdisplay(log_fd, "HBLOST %0t halves", $time);
          state = STATE_TRAIN;
        end else begin
          receive_unit(unit, first_frame_bit);
        end
      end
    end
  endtask

  // Log the first frame of each resend, seen as a number that does not
  // follow the frame before it. A frame whose start marker was lost counts.
  task automatic note_arrival(input integer frame_abs);
    begin
      if (previous_arrival >= 0 && frame_abs <= previous_arrival)
        $fdisplay(log_fd, "HBRESEND %0t %0d", $time, frame_abs % 512);
      previous_arrival = frame_abs;
    end
  endtask

  task automatic receive_unit(input [35:0] unit, input reg marker);
    reg lose;
    integer reference;
    begin
      lose = 1'b0;
      if (marker) begin
        for (integer i = 0; i < lose_count; i = i + 1)
          if (lose_at[i] == frames_received) begin
            lose = 1'b1;
            lose_at[i] = -1;
          end
        if (lose) begin
          $display("%0t hb: start marker of frame %0d lost on the wire", $time, frames_received);
          reference = reported_abs - (hold_acks ? 0 : 16);
          note_arrival(reference + {23'd0, unit[31:23] - reference[8:0]});
          frames_received = frames_received + 1;
          expected_strays = expected_strays + 17;
          marker = 1'b0;
        end
      end
      if (marker) begin
        if (in_frame) fail("hb", $sformatf("frame cut short after %0d units", frame_units));
        in_frame = 1'b1;
        frame_start = edge_time[(ui_number - 1 + lateness[18]) % HISTORY] + sample_offset[18] -
                      ui_time / 2 - 64'(frame_trace_ps);
        frame_units = 0;
        frame_bits = 612'd0;
        case (unit[35:32])
          4'd1: frame_length = 17;
          4'd2, 4'd3: frame_length = 4;
          default: frame_length = 17;
        endcase
      end
      if (in_frame) begin
        frame_bits[611 - 36 * frame_units -: 36] = unit;
        frame_units = frame_units + 1;
        if (frame_units == frame_length) begin
          in_frame = 1'b0;
          receive_frame();
        end
      end else if (unit != 36'd0) begin
        if (expected_strays > 0)
          expected_strays = expected_strays - 1;
        else
          fail("hb", $sformatf("stray unit %09h outside a frame", unit));
      end
    end
  endtask

  // Start numbering again, as when the device core resets
  task automatic restart_numbering();
    begin
      $fdisplay(log_fd, "HBRESET %0t %0d", $time, next_abs);
      next_abs = 0;
      reported_abs = 0;
      previous_arrival = -1;
      max_seen_abs = -1;
      replay_open = 1'b0;
      if (replay_until >= 0) $fdisplay(log_fd, "HBREPLAY %0t end %0d", $time, next_abs);
      replay_until = -1;
      retrain_request = 1'b1;
    end
  endtask

  // Raise a replay request
  task automatic raise_request(input string reason);
    begin
      tag = tag + 1;
      replay_open = 1'b1;
      replay_for = next_abs;
      request_time = $time;
      if (replay_until < 0) $fdisplay(log_fd, "HBREPLAY %0t start %0d", $time, next_abs);
      if (max_seen_abs > replay_until) replay_until = max_seen_abs;
      $fdisplay(log_fd, "HBREJ %0t %0d %s", $time, next_abs % 512, reason);
    end
  endtask

  // Gap or refusal, one request per next expected number
  task automatic request_replay(input string reason);
    begin
      if (!replay_open || replay_for != next_abs)
        raise_request(reason);
    end
  endtask

  task automatic receive_frame();
    integer bits_count;
    reg [31:0] crc;
    reg [8:0] frame_number;
    integer frame_abs;
    integer reference;
    reg reject;
    begin
      frames_received = frames_received + 1;
      last_frame_time = $time;
      bits_count = 36 * frame_length;
      frame_number = frame_bits[607:599];
      reference = reported_abs - (hold_acks ? 0 : 16);
      frame_abs = reference + {23'd0, frame_number - reference[8:0]};
      note_arrival(frame_abs);

      // Flip a payload bit by arrival index or on the first arrival of a number
      for (integer i = 0; i < corrupt_count; i = i + 1)
        if (corrupt_at[i] == frames_received - 1) begin
          frame_bits[611 - 20] = ~frame_bits[611 - 20];
          corrupt_at[i] = -1;
          $display("%0t hb: bit error injected in frame %0d", $time, frames_received - 1);
        end
      for (integer i = 0; i < corrupt_number_count; i = i + 1)
        if (corrupt_number_at[i] == frame_abs) begin
          frame_bits[611 - 20] = ~frame_bits[611 - 20];
          corrupt_number_at[i] = -1;
          $display("%0t hb: bit error injected in the first arrival of frame number %0d", $time, frame_abs);
        end
      crc = crc32_frame(frame_bits, bits_count - 32);
      if (crc != frame_bits[611 - bits_count + 32 -: 32]) begin
        $fdisplay(log_fd, "HBCRC %0t %0d", $time, frame_number);
        raise_request("crc");
      end else if (frame_bits[611:608] < 4'd1 || frame_bits[611:608] > 4'd3) begin
        fail("hb", $sformatf("frame of unknown type %0d", frame_bits[611:608]));
      end else begin
        if (hold_acks && frame_abs - reported_abs >= 511)
          fail("hb", $sformatf("frame %0d sent with %0d frames unacknowledged", frame_number,
                               frame_abs - reported_abs + 1));
        if (frame_abs > max_seen_abs) max_seen_abs = frame_abs;

        // Every frame spends a credit the first time it is sent in an epoch
        if (frame_abs > epoch_highest) begin
          epoch_highest = frame_abs;
          if (epoch_highest - epoch_floor > granted)
            fail("hb", $sformatf("%0d frames sent in this epoch against %0d credits",
                                 epoch_highest - epoch_floor, granted));
        end
        if (frame_abs < next_abs) begin
          $fdisplay(log_fd, "HBDUP %0t %0d", $time, frame_number);
        end else if (frame_abs > next_abs) begin
          $fdisplay(log_fd, "HBGAP %0t %0d %0d", $time, frame_number, next_abs % 512);
          request_replay("gap");
        end else begin
          reject = 1'b0;
          for (integer i = 0; i < reject_count; i = i + 1)
            if (reject_at[i] == good_frames) begin
              reject = 1'b1;
              reject_at[i] = -1;
            end
          random_state = (random_state * 1103515245 + 12345) & 32'h7FFFFFFF;
          if (reject_permille > 0 && (random_state >> 8) % 1000 < reject_permille) reject = 1'b1;
          good_frames = good_frames + 1;
          if (reject) begin
            if (replay_open && replay_for == next_abs)
              $fdisplay(log_fd, "HBHELD %0t %0d reject", $time, frame_number);
            request_replay("reject");
          end else begin
            accept_frame();
            next_abs = next_abs + 1;
            accepted_epoch = accepted_epoch + 1;
            frames_accepted = frames_accepted + 1;
            replay_open = 1'b0;
            if (replay_until >= 0 && next_abs > replay_until) begin
              $fdisplay(log_fd, "HBREPLAY %0t end %0d", $time, next_abs);
              replay_until = -1;
            end
          end
        end
      end
    end
  endtask

  // Host memory and ring map
  reg [511:0] memory [0:MEMORY_LINES-1];
  reg [45:0]  memory_tag [0:MEMORY_LINES-1];
  reg         memory_valid [0:MEMORY_LINES-1];
  reg [51:0]  ring_base [0:2047];
  integer     ring_log2 [0:2047];
  reg         ring_known [0:2047];
  integer     written_abs [0:2047];

  initial begin
    for (integer i = 0; i < MEMORY_LINES; i = i + 1) memory_valid[i] = 1'b0;
    for (integer i = 0; i < 2048; i = i + 1) begin
      ring_known[i] = 1'b0;
      written_abs[i] = 0;
    end
  end

  task automatic configure_ring(input [10:0] queue, input [51:0] base, input integer log2size);
    begin
      ring_base[queue] = base;
      ring_log2[queue] = log2size;
      ring_known[queue] = 1'b1;
      written_abs[queue] = 0;
    end
  endtask

  function automatic [127:0] host_slot(input [51:4] address);
    reg [15:0] index;
    begin
      index = 16'(address[51:6] % MEMORY_LINES);
      if (memory_valid[index] && memory_tag[index] == address[51:6])
        host_slot = memory[index][128 * address[5:4] +: 128];
      else
        host_slot = 128'd0;
    end
  endfunction

  task automatic accept_frame();
    reg [51:0] address;
    reg [31:0] value;
    reg [127:0] slot;
    reg [15:0] index;
    integer queue;
    integer size;
    integer target;
    integer position;
    reg [51:4] slot_address;
    begin
      case (frame_bits[611:608])
        4'd1: begin
          address = {frame_bits[589:544], 6'd0};
          index = 16'(address[51:6] % MEMORY_LINES);
          if (memory_valid[index] && memory_tag[index] != address[51:6])
            fail("hb", $sformatf("host memory model aliases line %h", address));
          memory[index] = frame_bits[543:32];
          memory_tag[index] = address[51:6];
          memory_valid[index] = 1'b1;
          $fdisplay(log_fd, "LINE %0t %0d %0h %0d %0d %0h", frame_start, frame_bits[607:599],
                    frame_bits[589:544], frame_bits[598], frame_bits[597], frame_bits[543:32]);
        end
        4'd2: begin
          value = frame_bits[63 + 468:32 + 468];
          $fdisplay(log_fd, "WB %0t %0d %0h %08h", frame_start, frame_bits[607:599],
                    frame_bits[130 + 468:82 + 468], value);
          queue = {21'd0, value[26:16]};
          if (!ring_known[queue]) begin
            fail("hb", $sformatf("writeback for queue %0d with no ring", queue));
          end else begin
            size = 1 << ring_log2[queue];
            target = written_abs[queue] + (({16'd0, value[15:0]} - written_abs[queue]) & (2 * size - 1));
            position = target - size;
            if (position < written_abs[queue]) position = written_abs[queue];

            // Check the entries that this writeback newly covers
            while (position < target) begin
              slot_address = ring_base[queue][51:4] + {16'd0, 32'(position % size)};
              slot = host_slot(slot_address);
              if (slot[127] == ((position / size) % 2 == 1) || {21'd0, slot[122:112]} != queue ||
                  {16'd0, slot[111:96]} != position % size || slot[126:123] != 4'd0 || ^slot[95:0] === 1'bx) begin
                fail("hb", $sformatf("queue %0d writeback %0d ahead of entry %0d in host memory",
                                     queue, target, position));
                position = target;
              end
              position = position + 1;
            end
            written_abs[queue] = target;
          end
        end
        default: begin
          $fdisplay(log_fd, "INT %0t %0d %0d %0d", frame_start, frame_bits[607:599],
                    frame_bits[130 + 468:123 + 468], frame_bits[122 + 468:112 + 468]);
        end
      endcase
    end
  endtask

  // Status channel, driven on falling edges
  initial forever begin
    #(STAT_HALF) hb_stat_clk = 1'b1;
    #(STAT_HALF) hb_stat_clk = 1'b0;
  end

  initial begin : status_words
    reg [31:0] word;
    integer nibble;
    forever begin
      // Repeat an open request that has made no progress
      if (repeat_requests && state == STATE_UP && replay_open && $time - request_time >= REPEAT_PS)
        raise_request("repeat");
      if (!hold_acks) reported_abs = next_abs;
      word = status_word(reported_abs[8:0], tag, state, epoch);
      if (cex_credit && state == STATE_UP && words_in_epoch == 0) word[0] = ~word[0];
      for (nibble = 0; nibble < 8; nibble = nibble + 1) begin
        @(negedge hb_stat_clk);
        hb_stat_strobe = nibble == 0;
        hb_stat_data = word[31 - 4 * nibble -: 4];
      end
      // Count only words that went out as UP of this epoch, since the word in
      // progress when the state changes still carries the old state
      if (state == STATE_UP && word[20:18] == STATE_UP && word[17:16] == epoch[1:0])
        words_in_epoch = words_in_epoch + 1;

      // Break the grant rule once, for the model's counterexample
      if (cex_credit && state == STATE_UP && words_in_epoch == 1) begin
        $fdisplay(log_fd, "HBCEX %0t early credit, then retrain", $time);
        tx_credit = ~tx_credit;
        cex_credit = 1'b0;
        retrain_request = 1'b1;
      end
    end
  end

  // Frame credits, one toggle per credit at least 30 ns apart
  initial forever begin
    #30000;
    if (state == STATE_UP && words_in_epoch >= 2 && granted - accepted_epoch < credit_pool) begin
      tx_credit = ~tx_credit;
      granted = granted + 1;
    end
  end

endmodule
