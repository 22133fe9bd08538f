// Top-level testbench on the device pins
`timescale 1ps/1ps
`ifndef DUT_MODULE
`define DUT_MODULE ebony_cqe
`endif
module tb_top;
  import tb_pkg::*;

  // Board clock and reset
  reg osc_clk = 1'b0;
  reg board_rst_n = 1'b0;

  // Run the oscillator 50 ppm slow, so the device and ASIC clocks slide past each other
  reg osc_running = 1'b1;

  always #20001 if (osc_running) osc_clk = ~osc_clk;

  // Device pins
  wire        rx_clk_p;
  wire [15:0] rx_data_p;
  wire        rx_frame_p;
  wire        tx_clk_p;
  wire [17:0] tx_data_p;
  wire        tx_frame_p;
  wire        rx_credit_frame;
  wire        rx_credit_early;
  wire        tx_credit;
  wire        rx_stat_clk;
  wire        rx_stat_strobe;
  wire [3:0]  rx_stat_data;
  wire        hb_stat_clk;
  wire        hb_stat_strobe;
  wire [3:0]  hb_stat_data;
  wire        qspi_sck;
  wire        qspi_cs_n;
  wire [3:0]  qspi_io;

  `DUT_MODULE dut (
    .osc_clk(osc_clk),
    .board_rst_n(board_rst_n),
    .rx_clk_p(rx_clk_p),
    .rx_data_p(rx_data_p),
    .rx_frame_p(rx_frame_p),
    .tx_clk_p(tx_clk_p),
    .tx_data_p(tx_data_p),
    .tx_frame_p(tx_frame_p),
    .rx_credit_frame(rx_credit_frame),
    .rx_credit_early(rx_credit_early),
    .tx_credit(tx_credit),
    .rx_stat_clk(rx_stat_clk),
    .rx_stat_strobe(rx_stat_strobe),
    .rx_stat_data(rx_stat_data),
    .hb_stat_clk(hb_stat_clk),
    .hb_stat_strobe(hb_stat_strobe),
    .hb_stat_data(hb_stat_data),
    .qspi_sck(qspi_sck),
    .qspi_cs_n(qspi_cs_n),
    .qspi_io(qspi_io)
  );

`ifdef TB_FIRMWARE
  defparam dut.FIRMWARE = `TB_FIRMWARE;
`endif

  asic_model asic (
    .rx_clk_p(rx_clk_p),
    .rx_data_p(rx_data_p),
    .rx_frame_p(rx_frame_p),
    .rx_credit_frame(rx_credit_frame),
    .rx_credit_early(rx_credit_early),
    .rx_stat_clk(rx_stat_clk),
    .rx_stat_strobe(rx_stat_strobe),
    .rx_stat_data(rx_stat_data)
  );

  // Transmit board traces, not length matched
  wire [18:0] tx_board;
  wire        tx_clk_board;
  integer     tx_delay [0:19];

  integer skew_seed;

  initial begin
    for (integer i = 0; i < 20; i = i + 1) tx_delay[i] = 700 + (i * 2311) % 5300;
    if ($value$plusargs("skew_seed=%d", skew_seed))
      for (integer i = 0; i < 20; i = i + 1) begin
        skew_seed = skew_seed * 1103515245 + 54321;
        tx_delay[i] = 700 + ((skew_seed >>> 8) & 32'h7FFFFF) % 5300;
      end
  end

  genvar lane;
  generate
    for (lane = 0; lane < 19; lane = lane + 1) begin : tx_trace
      tb_delay_line wire_delay (.in(lane < 18 ? tx_data_p[lane % 18] : tx_frame_p),
                                .delay_ps(tx_delay[lane]), .out(tx_board[lane]));
    end
  endgenerate
  tb_delay_line tx_clock_trace (.in(tx_clk_p), .delay_ps(tx_delay[19]), .out(tx_clk_board));

  hb_model hb (
    .tx_clk_p(tx_clk_board),
    .tx_data_p(tx_board[17:0]),
    .tx_frame_p(tx_board[18]),
    .tx_credit(tx_credit),
    .hb_stat_clk(hb_stat_clk),
    .hb_stat_strobe(hb_stat_strobe),
    .hb_stat_data(hb_stat_data)
  );

  loop_monitor credit_loop ();

  qspi_model board_controller (
    .qspi_sck(qspi_sck),
    .qspi_cs_n(qspi_cs_n),
    .qspi_io(qspi_io)
  );

  // Set from the start of a forced core reset until the reset has ended
  reg core_reset_window = 1'b0;

  // Unknown values on control outputs after reset
  reg     xcheck = 1'b0;
  integer xreports = 0;
  wire [27:0] control_outputs = {tx_clk_p, tx_data_p, tx_frame_p, rx_credit_frame, rx_credit_early,
                                 rx_stat_clk, rx_stat_strobe, rx_stat_data};

  always @(control_outputs or xcheck) begin
    if (xcheck && ^control_outputs === 1'bx && xreports < 10) begin
      xreports = xreports + 1;
      fail("xcheck", $sformatf("unknown value on control outputs %b", control_outputs));
    end
  end

  always @(qspi_io) begin
    for (integer i = 0; i < 4; i = i + 1)
      if (xcheck && qspi_io[i] === 1'bx && xreports < 10) begin
        xreports = xreports + 1;
        fail("xcheck", $sformatf("unknown value on qspi_io[%0d]", i));
      end
  end

  // Register access with a log line
  task automatic register_read(input [23:0] address, output [31:0] data);
    begin
      board_controller.read_register(address, data);
      $fdisplay(log_fd, "REG %0t %06h %08h", $time, address, data);
    end
  endtask

  // Raise the ASIC's credit limits before a write of RX_CREDIT_LIMIT and
  // lower them after it, because the device takes the new limit before the
  // QSPI transaction ends and can grant the next credit at once
  task automatic register_write(input [23:0] address, input [31:0] data);
    begin
      if (address == 24'h00000C) begin
        if (asic.frame_credit_limit < {27'd0, data[4:0]}) asic.frame_credit_limit = {27'd0, data[4:0]};
        if (asic.early_credit_limit < {27'd0, data[12:8]}) asic.early_credit_limit = {27'd0, data[12:8]};
      end
      board_controller.write_register(address, data);
      if (address == 24'h00000C) begin
        asic.frame_credit_limit = {27'd0, data[4:0]};
        asic.early_credit_limit = {27'd0, data[12:8]};
      end
    end
  endtask

  // Count the frame credits that the grant rule leaves on a quiet link,
  // where only the lines with slots filled still count, and far nodes of
  // three records keep the far path charge. Without a probe of the
  // three-slot count, as on the stand-in and the netlist, none is assumed,
  // and without probes of the slot counts their forms are left out.
  function automatic integer idle_credits();
    integer three, filled, later, far, records, alone, charge;
    begin
`ifdef TB_LINES_THREE
      three = `TB_LINES_THREE;
`else
      three = 0;
`endif
`ifdef TB_FILLED_SLOTS
      filled = `TB_FILLED_SLOTS;
`else
      filled = 4095;
`endif
`ifdef TB_LATER_SPLIT
      later = &`TB_LATER_SPLIT ? 4095 : `TB_LATER_SPLIT / 68 * 3 + `TB_LATER_SPLIT % 4;
`else
      later = 4095;
`endif
`ifdef TB_FAR_THREE
      far = `TB_FAR_THREE != 0 ? 1 : 0;
`else
      far = 0;
`endif
      idle_credits = 0;
      for (integer frames = 0; frames < asic.frame_credit_limit; frames = frames + 1) begin
        records = 4 * (frames + 1);
        alone = three < records ? three : records;
        charge = far * 44 * records;
        // Frames keep 17 of the 440 units free for a timeout flush unless
        // every record can complete a three-slot line
        if (charge + 17 * ((records + alone) / 2) <= (three >= records ? 440 : 423)) idle_credits = frames + 1;
        if (later < 256 && charge + 17 * ((records + later) / 3) <= 423) idle_credits = frames + 1;
        if (filled < 256 && charge + 17 * (frames + 1 + filled / 4) <= 423) idle_credits = frames + 1;
      end
    end
  endfunction

  // Wait until every frame is acknowledged and the output is quiet
  task automatic drain(input integer timeout_us);
    time limit;
    begin
      limit = $time + 64'd1000000 * timeout_us;
      while (!(asic.drained() && $time - hb.last_frame_time > 64'd3000000 && hb.state == STATE_UP &&
               hb.replay_until < 0 && asic.was_up) && $time < limit)
        #1000000;
      if ($time >= limit) begin
        fail("drain", $sformatf("not drained after %0d us: %0d of %0d frames sent, %0d acknowledged",
                                timeout_us, asic.sequence_top, asic.loaded, asic.sequence_base));
      end else begin
        $display("%0t tb: drained, %0d frames acknowledged, %0d host frames", $time,
                 asic.sequence_base, hb.frames_accepted);
        // Judge the credits 5 us after the drain, once the far path has
        // timed out, so that a count that passes on its way is not taken.
        // A link that an ASIC reset took down gets 5 us from its return.
        if (!asic.hold_credits) begin
          #5000000;
          while (!asic.was_up && $time < limit) begin
            #1000000;
            if (asic.was_up) #5000000;
          end
          if (asic.frame_credits != idle_credits())
            fail("drain", $sformatf("ASIC holds %0d frame credits 5 us after the link went quiet, expected %0d of %0d",
                                    asic.frame_credits, idle_credits(), asic.frame_credit_limit));
          else
            $display("%0t tb: ASIC holds %0d of %0d frame credits on the quiet link, as the grant rule allows",
                     $time, asic.frame_credits, asic.frame_credit_limit);
        end
      end
    end
  endtask

  // Reset one domain alone, then access a register at once
  task automatic domain_reset(input [8*16-1:0] name, input integer length_ns);
    reg [31:0] data;
    begin
      $fdisplay(log_fd, "DRESET %0t %0s", $time, name);
      $display("%0t tb: reset of domain %0s", $time, name);
      case (name)
        "rx": begin
          register_write(24'h000004, 32'h00000107);
          register_read(24'h000008, data);
          $display("%0t tb: LINK_STATUS reads %08h as the receive reset ends", $time, data);
        end
        "tx": begin
          register_write(24'h000004, 32'h00000207);
          register_read(24'h000018, data);
          $display("%0t tb: TX_OUTSTANDING reads %08h as the transmit reset ends", $time, data);
        end
        "hb": hb.retrain_request = 1'b1;
        "asic": begin
          asic.reset_edge = length_ns % 32;
          asic.reset_stop_ns = 3000;
          asic.reset_frame = -2;
          wait (asic.reset_frame == -1);
        end
        "board": begin
          board_rst_n = 1'b0;
          #(length_ns * 1000);
          board_rst_n = 1'b1;
          register_read(24'h000000, data);
          if (data != 32'hEBC00001)
            fail("tb", $sformatf("DEVICE_ID reads %08h as the board reset ends", data));
        end
`ifdef TB_CORE_RESET
        // Reset the core, for corehigh at a time when rx_credit_frame stands
        // high, so that a pin register cleared by the reset would toggle it
        "core", "corehigh": begin : core_reset
          time limit;
          if (name == "corehigh") begin
            limit = $time + 64'd100000000;
            while (rx_credit_frame !== 1'b1 && $time < limit) #1000;
            if (rx_credit_frame !== 1'b1) fail("tb", "rx_credit_frame not high within 100 us");
          end
          core_reset_window = 1'b1;
          force `TB_CORE_RESET = 1'b1;
          fork
            register_read(24'h000004, data);
            #(length_ns * 1000) release `TB_CORE_RESET;
          join
          if (data != 32'h00000007 && data != 32'h00000000)
            fail("tb", $sformatf("CONTROL reads %08h across the end of a core reset", data));
`ifdef TB_CORE_RESET_OUT
          wait (`TB_CORE_RESET_OUT === 1'b0);
`endif
          core_reset_window = 1'b0;
        end
`endif
`ifdef TB_CPU_RESET_OUT
        // Read FW_STATUS at the end of a CPU reset, as the restarted firmware
        // writes it, with the shortest gap that the QSPI port allows
        "cpu": begin : cpu_reset
          reg [31:0] earlier;
          time       ended;
          register_read(24'h000054, earlier);
          register_write(24'h000050, 32'h00000002);
          #(length_ns * 1000);
          board_controller.gap = 80000;
          fork
            register_write(24'h000050, 32'h00000003);
            begin
              @(negedge `TB_CPU_RESET_OUT);
              ended = $time;
              wait (!board_controller.busy);
              $display("%0t tb: QSPI read starts %0d ns after the CPU reset ends", $time, ($time - ended) / 1000);
              register_read(24'h000054, data);
            end
          join
          board_controller.gap = 160000;
          if (data != earlier)
            fail("tb", $sformatf("FW_STATUS reads %08h as the CPU reset ends, %08h before it", data, earlier));
        end
`endif
`ifdef TB_HB_RESET
        "hbclk": begin
          force `TB_HB_RESET = 1'b1;
          #(length_ns * 1000);
          release `TB_HB_RESET;
        end
`endif
`ifdef TB_CTRL_RESET
        "ctrl": begin
          force `TB_CTRL_RESET = 1'b1;
          #(length_ns * 1000);
          release `TB_CTRL_RESET;
          @(negedge `TB_CTRL_RESET_OUT);
          register_read(24'h000000, data);
          if (data != 32'hEBC00001)
            fail("tb", $sformatf("DEVICE_ID reads %08h in the first cycle after a control reset", data));
        end
`endif
        default: fail("tb", $sformatf("no way to reset domain %0s alone", name));
      endcase
    end
  endtask

  // Read and pop every entry of the error log
  task automatic read_error_log();
    reg [31:0] held;
    reg [31:0] words [0:3];
    integer count;
    begin
      count = 0;
      register_read(24'h000080, held);
      while (held[9:0] != 10'd0 && count < 512) begin
        for (integer i = 0; i < 4; i = i + 1) register_read(24'h000088 + 24'(4 * i), words[i]);
        $fdisplay(log_fd, "ELOG %0t %08h %08h %08h %08h", $time, words[0], words[1], words[2], words[3]);
        register_write(24'h000084, 32'd0);
        count = count + 1;
        register_read(24'h000080, held);
      end
      $display("%0t tb: %0d error log entries read, ERROR_LOG_STATUS %08h", $time, count, held);
    end
  endtask

  // Stop the board oscillator with board_rst_n high. The PLL loses lock,
  // which is a core reset, so the credit pins are watched from the stop
  // until that reset has ended.
  task automatic oscillator_stop(input integer length_ns);
    begin
      $fdisplay(log_fd, "DRESET %0t pll", $time);
      $display("%0t tb: oscillator stopped for %0d ns, credit pins %b%b", $time, length_ns,
               rx_credit_frame, rx_credit_early);
      core_reset_window = 1'b1;
      osc_running = 1'b0;
      #(64'd1000 * length_ns);
      osc_running = 1'b1;
      $fdisplay(log_fd, "DRESET %0t pll", $time);
`ifdef TB_CORE_RESET_OUT
      wait (`TB_CORE_RESET_OUT === 1'b0);
`else
      #5000000;
`endif
      core_reset_window = 1'b0;
      $display("%0t tb: core reset after the oscillator stop has ended, credit pins %b%b", $time,
               rx_credit_frame, rx_credit_early);
    end
  endtask

  // The credit pins must not toggle from the start of a forced core reset
  // until the reset has ended
  always @(rx_credit_frame or rx_credit_early)
    if (core_reset_window)
      fail("credit", $sformatf("credit pins change to %b%b during a core reset", rx_credit_frame, rx_credit_early));

  // The image FIFO of the output queue has no room check of its own. Its
  // 16 entries must never all be in use.
`ifdef TB_IMAGE_COUNT
  always @(`TB_IMAGE_COUNT)
    if (`TB_IMAGE_COUNT >= 16)
      fail("core", $sformatf("image FIFO of the output queue holds %0d images", `TB_IMAGE_COUNT));
`endif

  // Writes of both masters that meet on one register. The QSPI access must
  // be granted first, so the CPU's value is the one that stays.
`ifdef TB_BUS
  reg        meeting = 1'b0;
  reg [23:0] meeting_address;
  reg [1:0]  meeting_acks = 2'd0;

  always @(posedge `TB_BUS.ctrl_clk) begin
    if (!meeting && (`TB_BUS.bus_ack || (!`TB_BUS.grant_qspi && !`TB_BUS.grant_cpu)) &&
        `TB_BUS.qspi_req && `TB_BUS.cpu_req && `TB_BUS.qspi_we && `TB_BUS.cpu_we &&
        `TB_BUS.qspi_addr == `TB_BUS.cpu_addr) begin
      meeting = 1'b1;
      meeting_address = `TB_BUS.qspi_addr;
      meeting_acks = 2'd0;
      $fdisplay(log_fd, "BUSMEET %0t %06h", $time, meeting_address);
    end else if (meeting && `TB_BUS.bus_ack) begin
      if (meeting_acks == 2'd0 && !`TB_BUS.grant_qspi)
        fail("bus", $sformatf("CPU write to %06h granted ahead of the QSPI write that it met", meeting_address));
      if (meeting_acks == 2'd1 && !`TB_BUS.grant_cpu)
        fail("bus", $sformatf("CPU write to %06h not granted next after the QSPI write", meeting_address));
      meeting_acks = meeting_acks + 2'd1;
      if (meeting_acks == 2'd2) meeting = 1'b0;
    end
  end
`endif

  // The first register request of the CPU after each of its resets. The
  // start-up code makes it with its third instruction, at most 4 + 4 + 5
  // ctrl_clk cycles in, and 16 leave room for the reset release.
`ifdef TB_CPU_RESET_OUT
`ifndef TB_TEST_PROGRAM
  always @(negedge `TB_CPU_RESET_OUT) begin : cpu_first_access
    integer cycles;
    cycles = 0;
    while (!`TB_BUS.cpu_req && cycles < 64) begin
      @(posedge `TB_BUS.ctrl_clk);
      cycles = cycles + 1;
    end
    $fdisplay(log_fd, "CPUFIRST %0t %0d", $time, cycles);
    if (cycles > 16)
      fail("cpu", $sformatf("first CPU register request %0d ctrl_clk cycles after its reset", cycles));
  end
`endif
`endif

  // Stall the core reader while the stimulus goes on
`ifdef TB_RECORD_READY
  event   stall_start;
  integer stall_ns = 0;

  always @(stall_start) begin
    force `TB_RECORD_READY = 1'b0;
    $display("%0t tb: core reader stalled for %0d ns", $time, stall_ns);
    #(64'd1000 * stall_ns);
    release `TB_RECORD_READY;
  end
`endif

  // Read one register over and over while the stimulus goes on. Each read
  // waits a picosecond before the next, so that an access of the stimulus
  // that waits for the port takes its turn.
  reg        background_on = 1'b0;
  reg [23:0] background_address = 24'd0;

  initial forever begin : background_reader
    // The value goes to the run log alone
    /* verilator lint_off UNUSEDSIGNAL */
    reg [31:0] data;
    /* verilator lint_on UNUSEDSIGNAL */
    wait (background_on);
    register_read(background_address, data);
    #1;
  end

  // Stimulus interpreter
  integer stim_fd;
  string  stim_path;
  string  log_path;
  reg [8*16-1:0] op;
  integer status;

  task automatic run_stimulus();
    reg [31:0] a, b, c, d;
    reg [31:0] words [0:15];
    reg [511:0] records;
    integer previous [0:3];
    integer number;
    reg [8*16-1:0] name;
    time limit;
    begin
      forever begin
        status = $fscanf(stim_fd, "%s", op);
        if (status != 1) begin
          fail("tb", "stimulus ends without an end line");
          return;
        end
        case (op)
          "qw": begin
            status = $fscanf(stim_fd, "%h %h", a, b);
            register_write(a[23:0], b);
          end
          "qr": begin
            status = $fscanf(stim_fd, "%h", a);
            register_read(a[23:0], b);
          end
          "qx": begin
            status = $fscanf(stim_fd, "%h", a);
            register_read(a[23:0], b);
            $fdisplay(log_fd, "XREG %0t %06h %08h", $time, a[23:0], b);
          end
          "qpoll": begin
            status = $fscanf(stim_fd, "%h %h %h %d", a, b, c, d);
            limit = $time + 64'd1000000 * d;
            register_read(a[23:0], number);
            while ((number & b) != c && $time < limit) register_read(a[23:0], number);
            if ((number & b) != c)
              fail("tb", $sformatf("register %06h still %08h after %0d us", a[23:0], number, d));
          end
          "hbcfg": begin
            status = $fscanf(stim_fd, "%d %h %h %d", number, a, b, c);
            hb.configure_ring(number[10:0], {a[19:0], b}, c);
          end
          "fr": begin
            status = $fscanf(stim_fd, "%h", a);
            for (integer i = 0; i < 16; i = i + 1) status = $fscanf(stim_fd, "%h", words[i]);
            for (integer i = 0; i < 4; i = i + 1) status = $fscanf(stim_fd, "%d", previous[i]);
            for (integer i = 0; i < 16; i = i + 1) records[511 - 32 * i -: 32] = words[i];
            asic.load_frame(a[3:0], records, previous[0], previous[1], previous[2], previous[3]);
          end
          "link": begin
            status = $fscanf(stim_fd, "%d", number);
            limit = $time + 64'd1000000 * number;
            while (!(asic.was_up && hb.state == STATE_UP) && $time < limit) #100000;
            if ($time >= limit) fail("tb", $sformatf("links not up after %0d us", number));
            else $display("%0t tb: both links up", $time);
          end
          "go": begin
            asic.released = asic.loaded;
            $display("%0t tb: %0d frames released to the ASIC", $time, asic.loaded);
          end
          "drain": begin
            status = $fscanf(stim_fd, "%d", number);
            drain(number);
          end
          "wait": begin
            status = $fscanf(stim_fd, "%d", number);
            #(64'd1000 * number);
          end
          "backlog": begin
            status = $fscanf(stim_fd, "%d", number);
            while (asic.released - asic.first_unsent > number) #100000;
          end
          "arst": begin
            status = $fscanf(stim_fd, "%d %d %d", a, b, c);
            asic.reset_frame = a;
            asic.reset_edge = b;
            asic.reset_stop_ns = c;
            wait (asic.reset_frame == -1);
          end
          "lose": begin
            status = $fscanf(stim_fd, "%d %d", a, b);
            asic.drop_words_from = a;
            asic.drop_words = b;
          end
          "rxbad": begin
            status = $fscanf(stim_fd, "%d", number);
            asic.bad_crc_frame[asic.bad_crc_count] = number;
            asic.bad_crc_count = asic.bad_crc_count + 1;
          end
          "txbad": begin
            status = $fscanf(stim_fd, "%d", number);
            hb.corrupt_at[hb.corrupt_count] = number;
            hb.corrupt_count = hb.corrupt_count + 1;
          end
          "txbadnum": begin
            status = $fscanf(stim_fd, "%d", number);
            hb.corrupt_number_at[hb.corrupt_number_count] = number;
            hb.corrupt_number_count = hb.corrupt_number_count + 1;
          end
          "txlose": begin
            status = $fscanf(stim_fd, "%d", number);
            hb.lose_at[hb.lose_count] = number;
            hb.lose_count = hb.lose_count + 1;
          end
          "hbrej": begin
            status = $fscanf(stim_fd, "%d", number);
            hb.reject_at[hb.reject_count] = number;
            hb.reject_count = hb.reject_count + 1;
          end
`ifdef TB_RECORD_READY
          "stall": begin
            status = $fscanf(stim_fd, "%d", number);
            stall_ns = number;
            -> stall_start;
          end
`endif
          "rewind": begin
            status = $fscanf(stim_fd, "%d", number);
            asic.rewind(number);
          end
          "stray": begin
            status = $fscanf(stim_fd, "%d", number);
            asic.stray_ahead = number;
          end
          "dropdown": begin
            status = $fscanf(stim_fd, "%d", number);
            asic.drop_non_up = number;
          end
          "dropup": begin
            status = $fscanf(stim_fd, "%d", number);
            asic.armed_epoch = asic.counted_epoch;
            asic.drop_up_word = number;
          end
          "hbcex": begin
            hb.cex_credit = 1'b1;
            status = 1;
          end
          "abandon": begin
            asic.abandon();
            status = 1;
          end
          "hbreset": begin
            hb.restart_numbering();
            status = 1;
          end
          "hbreplay": begin
            hb.request_replay("test");
            status = 1;
          end
          "hbrand": status = $fscanf(stim_fd, "%d", hb.reject_permille);
          "hbrepeat": begin
            status = $fscanf(stim_fd, "%d", number);
            hb.repeat_requests = number != 0;
          end
          "hbhold": begin
            status = $fscanf(stim_fd, "%d", number);
            hb.hold_acks = number != 0;
          end
          "hbcred": status = $fscanf(stim_fd, "%d", hb.credit_pool);
          "ahold": begin
            status = $fscanf(stim_fd, "%d", number);
            asic.hold_credits = number != 0;
          end
          "dreset": begin
            status = $fscanf(stim_fd, "%s %d", name, number);
            domain_reset(name, number);
          end
          "mark": begin
            status = $fscanf(stim_fd, "%s %d", name, number);
            $fdisplay(log_fd, "MARK %0t %0s %0d %0d", $time, name, number, asic.sequence_base);
          end
          "xcheck": begin
            status = $fscanf(stim_fd, "%d", number);
            xcheck = number != 0;
          end
          "qgap": begin
            status = $fscanf(stim_fd, "%d", number);
            board_controller.gap = 1000 * number;
          end
          "qclock": begin
            status = $fscanf(stim_fd, "%d", number);
            board_controller.half = number;
          end
          "bgread": begin
            status = $fscanf(stim_fd, "%h", a);
            background_address = a[23:0];
            background_on = a[31:24] == 8'd0;
            $display("%0t tb: background reads of %06h %0s", $time, a[23:0], background_on ? "start" : "stop");
          end
          "elog": begin
            read_error_log();
            status = 1;
          end
          "oscstop": begin
            status = $fscanf(stim_fd, "%d", number);
            oscillator_stop(number);
          end
          "drift": begin
            status = $fscanf(stim_fd, "%d %d", a, b);
            asic.drift_amplitude = a;
            asic.drift_period_ns = b;
          end
          "end": return;
          default: begin
            fail("tb", $sformatf("unknown stimulus operation %0s", op));
            return;
          end
        endcase
        if (status <= 0) begin
          fail("tb", $sformatf("stimulus line %0s could not be read", op));
          return;
        end
      end
    end
  endtask

  // Main sequence
  initial begin
    if (!$value$plusargs("stim=%s", stim_path)) stim_path = "stim.txt";
    if (!$value$plusargs("log=%s", log_path)) log_path = "run.log";
    log_fd = $fopen(log_path, "w");
    hb.frame_trace_ps = tx_delay[18];
    stim_fd = $fopen(stim_path, "r");
    if (stim_fd == 0) begin
      fail("tb", {"cannot open stimulus ", stim_path});
      $fdisplay(log_fd, "END %0t", $time);
      $fclose(log_fd);
      $finish;
    end
    $display("%0t tb: stimulus %s, log %s", $time, stim_path, log_path);
    #1000000 board_rst_n = 1'b1;
    $display("%0t tb: board reset released", $time);
    fork
      begin
`ifdef TB_CORE_RESET_OUT
        wait (`TB_CORE_RESET_OUT === 1'b0 && `TB_CTRL_RESET_OUT === 1'b0);
        #100000 xcheck = 1'b1;
`else
        #2000000 xcheck = 1'b1;
`endif
        $display("%0t tb: checking control outputs for unknown values", $time);
      end
      run_stimulus();
    join
    $fdisplay(log_fd, "AEND %0t %0d %0d", $time, asic.sequence_base, asic.sequence_top);
    $fdisplay(log_fd, "END %0t", $time);
    $display("%0t tb: stimulus done, %0d testbench errors", $time, errors);
    $fclose(log_fd);
    $finish;
  end

  // Report progress every 20 us
  initial forever begin
    #20000000;
    $display("%0t tb: receive link state %0d epoch %0d, %0d of %0d frames sent, %0d acknowledged, credits %0d frame %0d early, host link state %0d, %0d host frames",
             $time, asic.link_state, asic.link_epoch, asic.sequence_top, asic.loaded, asic.sequence_base,
             asic.frame_credits, asic.early_credits, hb.state, hb.frames_accepted);
  end

  // Give up on a hung run
  initial begin : watchdog
    integer limit_us;
    if (!$value$plusargs("timeout_us=%d", limit_us)) limit_us = 3000;
    #(64'd1000000 * limit_us);
    fail("tb", $sformatf("run stopped by the %0d us time-out", limit_us));
    $fdisplay(log_fd, "AEND %0t %0d %0d", $time, asic.sequence_base, asic.sequence_top);
    $fdisplay(log_fd, "END %0t", $time);
    $fclose(log_fd);
    $finish;
  end

endmodule
