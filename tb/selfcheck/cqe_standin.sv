// Behavioural device stand-in for checking the testbench models
`timescale 1ps/1ps
module cqe_standin (
  // The stand-in keeps its own time and has no use for the board oscillator.
  // verilator lint_off UNUSEDSIGNAL
  input  wire        osc_clk,
  // verilator lint_on UNUSEDSIGNAL
  input  wire        board_rst_n,
  input  wire        rx_clk_p,
  input  wire [15:0] rx_data_p,
  input  wire        rx_frame_p,
  output reg         tx_clk_p,
  output reg  [17:0] tx_data_p,
  output reg         tx_frame_p,
  output reg         rx_credit_frame,
  output reg         rx_credit_early,
  input  wire        tx_credit,
  output reg         rx_stat_clk,
  output reg         rx_stat_strobe,
  output reg  [3:0]  rx_stat_data,
  input  wire        hb_stat_clk,
  input  wire        hb_stat_strobe,
  input  wire [3:0]  hb_stat_data,
  input  wire        qspi_sck,
  input  wire        qspi_cs_n,
  inout  wire [3:0]  qspi_io
);
  import tb_pkg::*;

  localparam integer UI = 2000;
  localparam integer HISTORY = 256;

  reg [126:0] prbs;
  reg fault_x, fault_writeback, fault_credit, fault_extra_credit, fault_status;

  initial begin
    prbs = prbs7_table();
    fault_x = $test$plusargs("standin_x");
    fault_writeback = $test$plusargs("standin_wb_early");
    fault_credit = $test$plusargs("standin_no_credit");
    fault_extra_credit = $test$plusargs("standin_extra_credit");
    fault_status = $test$plusargs("standin_bad_status");
    tx_clk_p = 1'b0;
    tx_data_p = 18'd0;
    tx_frame_p = 1'b0;
    rx_credit_frame = 1'b0;
    rx_credit_early = 1'b0;
    rx_stat_clk = 1'b0;
    rx_stat_strobe = 1'b0;
    rx_stat_data = 4'd0;
  end

  // Receive lanes: phase, sample and PRBS deskew
  wire [16:0] lanes = {rx_frame_p, rx_data_p};
  time    last_edge = 0;
  integer edge_count = 0;
  time    phase [0:16];
  integer transitions [0:16];
  time    offset [0:16];
  reg     sampling = 1'b0;
  reg     bits [0:16][0:HISTORY-1];
  integer lateness [0:16];
  integer latest = 0;
  event   sample_now;

  always @(rx_clk_p) begin
    last_edge = $time;
    edge_count = edge_count + 1;
    -> sample_now;
  end

  genvar lane;
  generate
    for (lane = 0; lane < 17; lane = lane + 1) begin : receive
      always @(lanes[lane]) begin
        phase[lane] = ($time - last_edge) % 64'(UI);
        transitions[lane] = transitions[lane] + 1;
      end
      always @(sample_now) begin : sample
        integer number;
        number = edge_count;
        if (sampling) begin
          if (offset[lane] > 0) #(offset[lane]);
          bits[lane][number % HISTORY] = lanes[lane] === 1'b1;
        end
      end
    end
  endgenerate

  function automatic integer position_of(input [4:0] which, input integer number);
    reg [6:0] window;
    integer found;
    begin
      for (integer i = 0; i < 7; i = i + 1) window[i] = bits[which][(number - 6 + i) % HISTORY];
      found = -1;
      for (integer p = 0; p < 127 && found < 0; p = p + 1) begin
        found = p;
        for (integer i = 0; i < 7; i = i + 1) if (prbs[(p + i) % 127] != window[i]) found = -1;
      end
      position_of = found < 0 ? -1 : (found + 6) % 127;
    end
  endfunction

  function automatic [16:0] column(input integer number);
    for (integer i = 0; i < 17; i = i + 1) column[i] = bits[i][(number + lateness[i]) % HISTORY];
  endfunction

  // Receive link state, status words and credits
  reg [2:0]  rx_state = STATE_DOWN;
  reg [1:0]  rx_epoch = 2'd0;
  reg [1:0]  rx_tag = 2'd0;
  integer    rx_next = 0;
  reg        replay_open = 1'b0;
  integer    frame_granted = 0;
  integer    early_granted = 0;
  integer    frame_done = 0;
  integer    early_done = 0;
  integer    rx_words_up = 0;
  integer    records_seen = 0;

  initial forever begin
    #10000 rx_stat_clk = 1'b1;
    #10000 rx_stat_clk = 1'b0;
  end

  initial begin : rx_status
    reg [31:0] word;
    integer count;
    count = 0;
    forever begin
      word = status_word({4'd0, rx_next[4:0]}, rx_tag, rx_state, rx_epoch);
      count = count + 1;
      if (fault_status && count == 60) word[0] = ~word[0];
      for (integer n = 0; n < 8; n = n + 1) begin
        @(negedge rx_stat_clk);
        rx_stat_strobe = n == 0;
        rx_stat_data = word[31 - 4 * n -: 4];
      end
      if (rx_state == STATE_UP) rx_words_up = rx_words_up + 1;
    end
  end

  initial forever begin
    #60000;
    if (rx_state == STATE_UP && rx_words_up >= 2) begin
      if (frame_granted - frame_done < 8 + (fault_extra_credit ? 4 : 0)) begin
        rx_credit_frame = ~rx_credit_frame;
        frame_granted = frame_granted + 1;
      end else if (early_granted - early_done < 6) begin
        rx_credit_early = ~rx_credit_early;
        early_granted = early_granted + 1;
      end
    end
  end

  // Clock loss
  initial forever begin
    #500000;
    if (rx_state != STATE_DOWN && $time - last_edge > 500000) begin
      $display("%0t standin: receive clock lost", $time);
      rx_state = STATE_DOWN;
      frame_granted = 0;
      early_granted = 0;
      frame_done = 0;
      early_done = 0;
    end
  end

  task automatic rx_train();
    integer position [0:16];
    integer relative;
    integer lowest;
    reg good;
    begin
      good = 1'b0;
      while (!good) begin
        sampling = 1'b0;
        for (integer i = 0; i < 17; i = i + 1) transitions[i] = 0;
        repeat (200) @(rx_clk_p);
        good = 1'b1;
        for (integer i = 0; i < 17; i = i + 1) begin
          if (transitions[i] < 32) good = 1'b0;
          offset[i] = (phase[i] + 64'(UI / 2)) % 64'(UI);
        end
        if (good) begin
          sampling = 1'b1;
          repeat (64) @(rx_clk_p);
          lowest = 0;
          for (integer i = 0; i < 17; i = i + 1) begin
            position[i] = position_of(i[4:0], edge_count - 4);
            if (position[i] < 0) good = 1'b0;
          end
          if (good) begin
            for (integer i = 0; i < 17; i = i + 1) begin
              relative = (position[0] - position[i] + 127) % 127;
              if (relative > 63) relative = relative - 127;
              lateness[i] = relative;
              if (relative < lowest) lowest = relative;
            end
            latest = 0;
            for (integer i = 0; i < 17; i = i + 1) begin
              lateness[i] = lateness[i] - lowest;
              if (lateness[i] > latest) latest = lateness[i];
            end
          end
        end
      end
    end
  endtask

  // Frame lock and data frames
  reg [16:0] window [0:31];
  integer    ui_number = 0;

  function automatic reg window_frame_good();
    reg [31:0] header;
    reg [511:0] records;
    begin
      for (integer u = 0; u < 32; u = u + 1) begin
        header[31 - u] = window[u][16];
        records[511 - 128 * (u / 8) - 16 * (u % 8) -: 16] = window[u][15:0];
      end
      window_frame_good = header[31:28] == 4'b1011 &&
                          crc16_frame(header[31:16], records) == header[15:0];
    end
  endfunction

  task automatic shift_window(input [16:0] next_column);
    begin
      for (integer u = 0; u < 31; u = u + 1) window[u] = window[u + 1];
      window[31] = next_column;
    end
  endtask

  task automatic take_frame();
    reg [31:0] header;
    reg [511:0] records;
    begin
      for (integer u = 0; u < 32; u = u + 1) begin
        header[31 - u] = window[u][16];
        records[511 - 128 * (u / 8) - 16 * (u % 8) -: 16] = window[u][15:0];
      end
      if (header[31:28] != 4'b1011 || crc16_frame(header[31:16], records) != header[15:0]) begin
        $fdisplay(log_fd, "SCRC %0t", $time);
        if (!replay_open) begin
          rx_tag = rx_tag + 1;
          replay_open = 1'b1;
        end
      end else if (header[27:26] == 2'b01) begin
        if (header[20:16] == rx_next[4:0]) begin
          for (integer s = 0; s < 4; s = s + 1)
            if (header[21 + s]) begin
              $fdisplay(log_fd, "SREC %0t %032h", $time, records[511 - 128 * s -: 128]);
              records_seen = records_seen + 1;
            end
          rx_next = rx_next + 1;
          replay_open = 1'b0;
          frame_done = frame_done + 1;
          if (!header[25]) early_done = early_done + 1;
        end else if (((header[20:16] - rx_next[4:0]) & 5'h1F) < 16) begin
          if (!replay_open) begin
            rx_tag = rx_tag + 1;
            replay_open = 1'b1;
          end
        end
      end
    end
  endtask

  initial begin : rx_link
    integer good_run;
    integer frame_phase;
    for (integer i = 0; i < 17; i = i + 1) begin
      offset[i] = 0;
      lateness[i] = 0;
      transitions[i] = 0;
    end
    wait (board_rst_n === 1'b1);
    forever begin
      rx_state = STATE_TRAIN;
      rx_train();
      rx_state = STATE_ALIGN;
      ui_number = edge_count - 4 - latest;
      good_run = 0;
      frame_phase = -1;
      while (good_run < 4 && rx_state == STATE_ALIGN) begin
        @(rx_clk_p);
        while (ui_number < edge_count - 4 - latest) begin
          shift_window(column(ui_number));
          ui_number = ui_number + 1;
          if (frame_phase < 0 && window_frame_good()) frame_phase = ui_number % 32;
          if (frame_phase >= 0 && ui_number % 32 == frame_phase)
            good_run = window_frame_good() ? good_run + 1 : 0;
        end
      end
      if (rx_state != STATE_ALIGN) continue;
      rx_epoch = rx_epoch + 1;
      rx_words_up = 0;
      replay_open = 1'b0;
      rx_state = STATE_UP;
      $display("%0t standin: receive link up, epoch %0d", $time, rx_epoch);
      while (rx_state == STATE_UP) begin
        @(rx_clk_p or rx_state);
        while (ui_number < edge_count - 4 - latest && rx_state == STATE_UP) begin
          shift_window(column(ui_number));
          ui_number = ui_number + 1;
          if (ui_number % 32 == frame_phase) take_frame();
        end
      end
    end
  end

  // Transmit script from the ideal writes
  reg [611:0] script_bits [0:16383];
  integer     script_units [0:16383];
  integer     script_after [0:16383];
  integer     script_count = 0;

  initial begin : load_script
    string path;
    reg [7:0] kind;
    integer fd, status, after;
    reg [0:0] partial;
    reg [45:0] line_address;
    reg [48:0] address;
    reg [511:0] payload;
    reg [31:0] value;
    reg [7:0] vector;
    reg [10:0] queue;
    if ($value$plusargs("ideal=%s", path)) begin
      fd = $fopen(path, "r");
      if (fd == 0) fail("standin", {"cannot open ", path});
      else begin
        while ($fscanf(fd, "%s", kind) == 1) begin
          if (kind == "L") begin
            status = $fscanf(fd, "%d %h %d %h", after, line_address, partial, payload) - 4;
            script_bits[script_count] = {4'd1, 9'd0, partial, 1'b0, 7'd0, line_address, payload, 32'd0};
            script_units[script_count] = 17;
          end else if (kind == "W") begin
            status = $fscanf(fd, "%d %h %h", after, address, value) - 3;
            script_bits[script_count] = {4'd2, 9'd0, address, 18'd0, value, 32'd0, 468'd0};
            script_units[script_count] = 4;
          end else begin
            status = $fscanf(fd, "%d %d %d", after, vector, queue) - 3;
            script_bits[script_count] = {4'd3, 9'd0, vector, queue, 80'd0, 32'd0, 468'd0};
            script_units[script_count] = 4;
          end
          if (status != 0) fail("standin", "unreadable line in the host frame script");
          script_after[script_count] = after;
          script_count = script_count + 1;
        end
        $display("%0t standin: %0d host frames scripted", $time, script_count);
        if (fault_writeback) begin : swap
          integer first_line, first_writeback;
          reg [611:0] held;
          integer held_units;
          first_line = -1;
          first_writeback = -1;
          for (integer i = script_count - 1; i >= 0; i = i - 1) begin
            if (script_units[i] == 4 && script_bits[i][611:608] == 4'd2) first_writeback = i;
            if (script_units[i] == 17 && first_writeback > i) first_line = i;
          end
          if (first_line >= 0) begin
            held = script_bits[first_line];
            held_units = script_units[first_line];
            script_bits[first_line] = script_bits[first_line + 1];
            script_units[first_line] = script_units[first_line + 1];
            script_bits[first_line + 1] = held;
            script_units[first_line + 1] = held_units;
          end
        end
      end
    end
  end

  // Transmit status, credits and replay
  reg [2:0]  hb_state = STATE_DOWN;
  reg [1:0]  hb_epoch = 2'd0;
  reg [1:0]  hb_tag = 2'd0;
  integer    tx_credits = 0;
  reg [2:0]  credit_sync = 3'd0;
  reg [611:0] replay_bits [0:511];
  integer    replay_units [0:511];
  integer    tx_top = 0;
  integer    tx_base = 0;
  integer    tx_pointer = 0;
  integer    script_next = 0;

  initial begin : hb_status
    reg [31:0] word;
    integer count;
    count = 8;
    forever begin
      @(posedge hb_stat_clk);
      if (hb_stat_strobe === 1'b1) begin
        word = {28'd0, hb_stat_data};
        count = 1;
      end else if (count < 8) begin
        word = {word[27:0], hb_stat_data};
        count = count + 1;
      end
      if (count == 8) begin
        count = 9;
        if (crc8_status(word[31:8]) == word[7:0]) begin
          if (word[20:18] != STATE_UP || word[17:16] != hb_epoch) tx_credits = 0;
          if (word[20:18] == STATE_UP) begin
            if (word[17:16] != hb_epoch || word[22:21] != hb_tag)
              tx_pointer = tx_base + {23'd0, word[31:23] - tx_base[8:0]};
            tx_base = tx_base + {23'd0, word[31:23] - tx_base[8:0]};
            if (tx_pointer < tx_base) tx_pointer = tx_base;
          end
          hb_state = word[20:18];
          hb_epoch = word[17:16];
          hb_tag = word[22:21];
        end
      end
    end
  end

  initial forever begin
    #10000;
    credit_sync = {credit_sync[1:0], tx_credit === 1'b1};
    if (credit_sync[2] != credit_sync[1]) tx_credits = tx_credits + 1;
  end

  // Transmit lanes, clock centred in the data eye
  integer     tx_prbs_position = 0;

  task automatic send_ui(input [17:0] data, input frame);
    begin
      tx_data_p = data;
      tx_frame_p = fault_x && $time > 5000000 ? 1'bx : frame;
      #(UI / 2) tx_clk_p = ~tx_clk_p;
      #(UI / 2);
    end
  endtask

  task automatic send_unit(input [35:0] unit, input first);
    begin
      send_ui(unit[35:18], first);
      send_ui(unit[17:0], first);
    end
  endtask

  task automatic send_frame(input integer number);
    reg [611:0] frame;
    integer units;
    begin
      frame = replay_bits[number % 512];
      units = replay_units[number % 512];
      frame[607:599] = number[8:0];
      frame[611 - 36 * units + 32 -: 32] = crc32_frame(frame, 36 * units - 32);
      for (integer u = 0; u < units; u = u + 1) send_unit(frame[611 - 36 * u -: 36], u == 0);
    end
  endtask

  // A rewind from the status channel may arrive while a frame is on the wire
  initial begin : tx_link
    integer sending;
    wait (board_rst_n === 1'b1);
    forever begin
      if (hb_state != STATE_UP && hb_state != STATE_ALIGN) begin
        send_ui({18{prbs[tx_prbs_position]}}, prbs[tx_prbs_position]);
        tx_prbs_position = (tx_prbs_position + 1) % 127;
      end else if (hb_state == STATE_ALIGN) begin
        send_unit(36'd0, 1'b0);
      end else if (tx_pointer < tx_top) begin
        sending = tx_pointer;
        send_frame(sending);
        if (tx_pointer == sending) tx_pointer = sending + 1;
      end else if (script_next < script_count && script_after[script_next] <= rx_next &&
                   tx_top - tx_base < 511 && (tx_credits > 0 || fault_credit)) begin
        replay_bits[tx_top % 512] = script_bits[script_next];
        replay_units[tx_top % 512] = script_units[script_next];
        script_next = script_next + 1;
        if (tx_credits > 0) tx_credits = tx_credits - 1;
        tx_top = tx_top + 1;
        sending = tx_pointer;
        send_frame(sending);
        if (tx_pointer == sending) tx_pointer = sending + 1;
      end else begin
        send_unit(36'd0, 1'b0);
      end
    end
  end

  // Register port: writes are kept, teardown completes at once
  reg [31:0] registers [0:255];
  reg [3:0]  qspi_drive = 4'd0;
  reg        qspi_enable = 1'b0;
  assign qspi_io = qspi_enable ? qspi_drive : 4'bzzzz;

  initial for (integer i = 0; i < 256; i = i + 1) registers[i] = 32'd0;

  initial begin : qspi_target
    reg [63:0] shifted;
    reg [31:0] data;
    integer clocks;
    forever begin
      @(negedge qspi_cs_n);
      clocks = 0;
      shifted = 64'd0;
      while (qspi_cs_n === 1'b0) begin
        @(posedge qspi_sck or posedge qspi_cs_n);
        if (qspi_cs_n === 1'b0) begin
          shifted = {shifted[59:0], qspi_io};
          clocks = clocks + 1;
          if (clocks == 16 && shifted[63:56] == 8'h02) begin
            data = shifted[31:0];
            if (shifted[55:32] >= 24'h100000 && shifted[36:32] == 5'd0 && data[8]) data = 32'd0;
            registers[shifted[41:34]] = data;
          end
          if (clocks == 16 && shifted[63:56] == 8'h0B) begin
            data = registers[shifted[41:34]];
            for (integer n = 0; n < 8; n = n + 1) begin
              @(negedge qspi_sck);
              qspi_enable = 1'b1;
              qspi_drive = data[31 - 4 * n -: 4];
              @(posedge qspi_sck);
            end
            @(negedge qspi_sck or posedge qspi_cs_n);
            qspi_enable = 1'b0;
          end
        end
      end
      qspi_enable = 1'b0;
    end
  end

endmodule
