// Control block testbench
`timescale 1ns/1ps
module ctrl_block_tb;

    reg ctrl_clk = 0;
    reg core_clk = 0;
    reg ctrl_rst = 1;
    reg core_rst = 1;

    always #10 ctrl_clk = !ctrl_clk;
    always #6.667 core_clk = !core_clk;

    reg        qspi_sck = 0;
    reg        qspi_cs_n = 1;
    reg  [3:0] host_io = 4'd0;
    reg        host_drive = 0;
    wire [3:0] qspi_io;
    wire [3:0] qspi_io_out;
    wire       qspi_io_oe;

    assign qspi_io = qspi_io_oe ? qspi_io_out : (host_drive ? host_io : 4'bzzzz);

    wire        creg_req, creg_we;
    wire [23:0] creg_addr;
    wire [31:0] creg_wdata;
    wire        regs_ack;
    wire [31:0] regs_rdata;
    wire        cfg_rx_enable, cfg_tx_enable, cfg_accept_enable, cfg_rx_retrain, cfg_tx_retrain;

    reg  [2:0]  rx_evt_valid_q = 0;
    reg         rx_evt_valid = 0, core_evt_valid = 0, tx_evt_valid = 0;
    reg  [7:0]  rx_evt_code = 0, core_evt_code = 0, tx_evt_code = 0;
    reg  [10:0] core_evt_queue = 0;
    reg  [15:0] core_evt_index = 0;
    reg  [31:0] core_evt_detail = 0;
    reg  [3:0]  core_qcnt_valid = 0, sched_qcnt_valid = 0;
    reg  [10:0] core_qcnt_queue = 0, sched_qcnt_queue = 0;

    reg         cpu_req = 0;
    reg         cpu_we = 0;
    reg  [23:0] cpu_addr = 0;
    reg  [31:0] cpu_wdata = 0;
    wire        cpu_ack;
    wire [31:0] cpu_rdata;

    reg         slow_ack = 0;
    reg  [31:0] slow_rdata = 0;

    ctrl_block dut (
        .ctrl_clk(ctrl_clk), .ctrl_rst(ctrl_rst), .core_clk(core_clk), .core_rst(core_rst),
        .qspi_sck(qspi_sck), .qspi_cs_n(qspi_cs_n), .qspi_io_in(qspi_io),
        .qspi_io_out(qspi_io_out), .qspi_io_oe(qspi_io_oe),
        .cpu_req(cpu_req), .cpu_we(cpu_we), .cpu_addr(cpu_addr), .cpu_wdata(cpu_wdata),
        .cpu_ack(cpu_ack), .cpu_rdata(cpu_rdata),
        .cpu_halted(1'b0), .cpu_halt_cause(4'd0), .cpu_halt_pc(32'd0),
        .rx_waiting(1'b0), .tx_waiting(1'b0),
        .creg_req(creg_req), .creg_we(creg_we), .creg_addr(creg_addr), .creg_wdata(creg_wdata),
        .creg_ack(regs_ack || slow_ack), .creg_rdata(regs_rdata | slow_rdata),
        .regs_creg_ack(regs_ack), .regs_creg_rdata(regs_rdata),
        .cfg_rx_enable(cfg_rx_enable), .cfg_tx_enable(cfg_tx_enable),
        .cfg_accept_enable(cfg_accept_enable),
        .cfg_rx_retrain(cfg_rx_retrain), .cfg_tx_retrain(cfg_tx_retrain),
        .rx_link_state(3'd3), .rx_next_expected(5'd17), .tx_link_state(3'd2), .tx_next_seq(9'd300),
        .rx_evt_valid(rx_evt_valid), .rx_evt_code(rx_evt_code), .rx_evt_queue(11'd0),
        .rx_evt_index(16'd0), .rx_evt_detail(32'd0),
        .core_evt_valid(core_evt_valid), .core_evt_code(core_evt_code), .core_evt_queue(core_evt_queue),
        .core_evt_index(core_evt_index), .core_evt_detail(core_evt_detail),
        .tx_evt_valid(tx_evt_valid), .tx_evt_code(tx_evt_code), .tx_evt_queue(11'd0),
        .tx_evt_index(16'd0), .tx_evt_detail(32'd0),
        .core_qcnt_valid(core_qcnt_valid), .core_qcnt_queue(core_qcnt_queue),
        .sched_qcnt_valid(sched_qcnt_valid), .sched_qcnt_queue(sched_qcnt_queue)
    );

    integer errors = 0;

    // Register units on a bus of their own, for the first cycle after reset
    reg         direct_rst = 1;
    reg         direct_req = 0;
    reg  [23:0] direct_addr = 0;
    wire        direct_ack_regs, direct_ack_log, direct_ack_counts;
    wire [31:0] direct_rdata_regs, direct_rdata_log, direct_rdata_counts;
    wire        direct_rx_enable, direct_tx_enable, direct_accept, direct_rx_retrain, direct_tx_retrain;

    ctrl_regs direct_regs (
        .clk(core_clk), .rst(direct_rst),
        .creg_req(direct_req), .creg_we(1'b0), .creg_addr(direct_addr), .creg_wdata(32'd0),
        .creg_ack(direct_ack_regs), .creg_rdata(direct_rdata_regs),
        .cfg_rx_enable(direct_rx_enable), .cfg_tx_enable(direct_tx_enable),
        .cfg_accept_enable(direct_accept),
        .cfg_rx_retrain(direct_rx_retrain), .cfg_tx_retrain(direct_tx_retrain),
        .rx_link_state(3'd0), .rx_next_expected(5'd0), .tx_link_state(3'd0), .tx_next_seq(9'd0),
        .evt_valid(3'd0), .evt_code(24'd0)
    );

    error_log direct_log (
        .clk(core_clk), .rst(direct_rst),
        .log_valid(1'b0), .log_entry(99'd0), .log_lost(2'd0),
        .creg_req(direct_req), .creg_we(1'b0), .creg_addr(direct_addr),
        .creg_ack(direct_ack_log), .creg_rdata(direct_rdata_log)
    );

    queue_counters direct_counts (
        .clk(core_clk), .rst(direct_rst),
        .core_qcnt_valid(4'd0), .core_qcnt_queue(11'd0),
        .sched_qcnt_valid(4'd0), .sched_qcnt_queue(11'd0),
        .creg_req(direct_req), .creg_we(1'b0), .creg_addr(direct_addr),
        .creg_ack(direct_ack_counts), .creg_rdata(direct_rdata_counts)
    );

    task automatic first_cycle_read(input [23:0] addr, input [31:0] value, input [8*40-1:0] what);
        integer k;
        reg seen;
        reg [31:0] data;
        begin
            @(negedge core_clk) direct_rst = 1;
            @(negedge core_clk);
            direct_req = 1;
            direct_addr = addr;
            @(negedge core_clk);
            if (direct_ack_regs || direct_ack_log || direct_ack_counts) begin
                $display("ctrl_block_tb: FAIL %0s acknowledged during reset", what);
                errors = errors + 1;
            end
            direct_rst = 0;
            @(negedge core_clk) direct_req = 0;
            seen = 0;
            for (k = 0; k < 16 && !seen; k = k + 1) begin
                if (direct_ack_regs || direct_ack_log || direct_ack_counts) begin
                    seen = 1;
                    data = direct_rdata_regs | direct_rdata_log | direct_rdata_counts;
                end
                @(negedge core_clk);
            end
            if (!seen || data !== value) begin
                $display("ctrl_block_tb: FAIL %0s in the first cycle after reset", what);
                errors = errors + 1;
            end else begin
                $display("ctrl_block_tb: ok   %0s in the first cycle after reset", what);
            end
        end
    endtask

    // Answer the scratch registers at 0x000200 and 0x000204 in the last
    // core_clk cycle that the bridge takes before its time-out, so that every
    // access to them is as long as a bridge access can be
    reg [31:0] scratch [0:1];

    always @(posedge core_clk) begin
        slow_ack   <= 1'b0;
        slow_rdata <= 32'd0;
        if (creg_req && creg_addr[23:3] == 21'h40) begin
            repeat (23) @(posedge core_clk);
            if (creg_we)
                scratch[creg_addr[2]] <= creg_wdata;
            slow_ack   <= 1'b1;
            slow_rdata <= creg_we ? 32'd0 : scratch[creg_addr[2]];
        end
    end

    // Stream CPU accesses back to back while cpu_running is set, each a
    // write of the scratch register at 0x000204 or a read of it
    reg     cpu_running = 0;
    integer cpu_accesses = 0;
    real    cpu_wait_limit = 0.0;
    real    cpu_wait_worst = 0.0;
    real    cpu_asked;
    reg [31:0] cpu_value = 32'h0000_1000;

    always begin
        wait (cpu_running);
        @(negedge ctrl_clk);
        cpu_req   = 1;
        cpu_we    = !cpu_we;
        cpu_addr  = 24'h000204;
        cpu_wdata = cpu_value + 1;
        cpu_asked = $realtime;
        @(negedge ctrl_clk);
        while (!cpu_ack) @(negedge ctrl_clk);
        if ($realtime - cpu_asked > cpu_wait_worst)
            cpu_wait_worst = $realtime - cpu_asked;
        if ($realtime - cpu_asked > cpu_wait_limit) begin
            $display("ctrl_block_tb: FAIL CPU access asked at %0t waited %0.1f ns, limit %0.1f ns", cpu_asked,
                     $realtime - cpu_asked, cpu_wait_limit);
            errors = errors + 1;
        end
        if (cpu_we) begin
            cpu_value = cpu_wdata;
        end else if (cpu_rdata !== cpu_value) begin
            $display("ctrl_block_tb: FAIL CPU read 0x%08x, expected 0x%08x", cpu_rdata, cpu_value);
            errors = errors + 1;
        end
        cpu_accesses = cpu_accesses + 1;
        cpu_req = 0;
    end

    // Check every QSPI access against the bus share rule. A QSPI request is
    // granted in the next cycle, its access ends within 24 cycles of the
    // request, and a read has its data before the end of its dummy clocks.
    integer cycle = 0;
    integer qspi_asked = 0;
    integer cpu_granted = -1000;
    integer read_gap_least = 1000;
    integer qspi_access_worst = 0;
    reg     qspi_req_last = 0;
    reg     grant_cpu_last = 0;

    always @(posedge ctrl_clk) begin
        cycle = cycle + 1;
        if (dut.grant_cpu && !grant_cpu_last)
            cpu_granted = cycle;
        if (dut.qspi_req && !qspi_req_last) begin
            qspi_asked = cycle;
            if (!dut.qspi_we && cycle - cpu_granted < read_gap_least)
                read_gap_least = cycle - cpu_granted;
        end
        if (dut.qspi_req && cycle == qspi_asked + 1 && !dut.grant_qspi) begin
            $display("ctrl_block_tb: FAIL QSPI request at %0t not granted in the next cycle", $time);
            errors = errors + 1;
        end
        if (dut.qspi_ack) begin
            if (cycle - qspi_asked + 1 > qspi_access_worst)
                qspi_access_worst = cycle - qspi_asked + 1;
            if (cycle - qspi_asked + 1 > 24) begin
                $display("ctrl_block_tb: FAIL QSPI access at %0t took %0d cycles", $time, cycle - qspi_asked + 1);
                errors = errors + 1;
            end
        end
        if (!dut.qspi.cs_n && dut.qspi.rise && dut.qspi.command == 8'h0B && dut.qspi.nibble == 5'd15 &&
            dut.qspi.bus_req) begin
            $display("ctrl_block_tb: FAIL QSPI read at %0t has no data at the end of its dummy clocks", $time);
            errors = errors + 1;
        end
        qspi_req_last  = dut.qspi_req;
        grant_cpu_last = dut.grant_cpu;
    end

    integer retrains = 0;
    real half = 40.0;
    real gap = 200.0;

    always @(posedge core_clk)
        if (cfg_rx_retrain) retrains = retrains + 1;

    // Board controller, SPI mode 0 on four lines
    task automatic clock_nibble(input [3:0] value, input drive);
        begin
            host_drive = drive;
            host_io = value;
            #(half) qspi_sck = 1;
            #(half) qspi_sck = 0;
        end
    endtask

    task automatic qspi_write(input [23:0] addr, input [31:0] data);
        integer k;
        reg [63:0] bits;
        begin
            bits = {8'h02, addr, data};
            qspi_cs_n = 0;
            #(half);
            for (k = 15; k >= 0; k = k - 1)
                clock_nibble(bits[4*k +: 4], 1);
            host_drive = 0;
            #(half) qspi_cs_n = 1;
            #(gap);
        end
    endtask

    task automatic qspi_read(input [23:0] addr, output [31:0] data);
        integer k;
        reg [31:0] bits;
        begin
            bits = {8'h0B, addr};
            qspi_cs_n = 0;
            #(half);
            for (k = 7; k >= 0; k = k - 1)
                clock_nibble(bits[4*k +: 4], 1);
            for (k = 0; k < 8; k = k + 1)
                clock_nibble(4'd0, 0);
            for (k = 7; k >= 0; k = k - 1) begin
                #(half) qspi_sck = 1;
                data[4*k +: 4] = qspi_io;
                #(half) qspi_sck = 0;
            end
            #(half) qspi_cs_n = 1;
            #(gap);
        end
    endtask

    task automatic check_reg(input [23:0] addr, input [31:0] value, input [8*40-1:0] what);
        reg [31:0] data;
        begin
            qspi_read(addr, data);
            if (data !== value) begin
                $display("ctrl_block_tb: FAIL %0s: read 0x%06x gave 0x%08x, expected 0x%08x", what, addr, data, value);
                errors = errors + 1;
            end else begin
                $display("ctrl_block_tb: ok   %0s (0x%06x = 0x%08x)", what, addr, data);
            end
        end
    endtask

    task automatic core_cycles(input integer n);
        integer k;
        begin
            for (k = 0; k < n; k = k + 1) @(negedge core_clk);
        end
    endtask

    integer q;
    integer first;
    integer misses;
    reg [31:0] word;

    initial begin
        #100;
        @(negedge ctrl_clk) ctrl_rst = 0;
        @(negedge core_clk) core_rst = 0;
        #200;

        $display("ctrl_block_tb: global registers at 12.5 MHz");
        check_reg(24'h000000, 32'hEBC0_0001, "DEVICE_ID");
        check_reg(24'h000004, 32'h0000_0007, "CONTROL reset value");
        check_reg(24'h000008, {7'd0, 9'd300, 3'd0, 5'd17, 1'b0, 3'd2, 1'b0, 3'd3}, "LINK_STATUS");
        qspi_write(24'h000004, 32'h0000_0105);
        check_reg(24'h000004, 32'h0000_0005, "CONTROL after write");
        if (retrains != 1 || cfg_tx_enable !== 1'b0 || cfg_accept_enable !== 1'b1) begin
            $display("ctrl_block_tb: FAIL configuration outputs, %0d retrain pulses", retrains);
            errors = errors + 1;
        end
        check_reg(24'h000FFC, 32'h0000_0000, "unmapped address reads zero");
        check_reg(24'h000006, 32'h0000_0000, "unaligned address reads zero");

        $display("ctrl_block_tb: events from three sources in one cycle");
        @(negedge core_clk);
        rx_evt_valid = 1; rx_evt_code = 8'h05;
        core_evt_valid = 1; core_evt_code = 8'h02; core_evt_queue = 11'd77;
        core_evt_index = 16'h1234; core_evt_detail = 32'hCAFE_0001;
        tx_evt_valid = 1; tx_evt_code = 8'h08;
        @(negedge core_clk);
        rx_evt_code = 8'h10; core_evt_valid = 0; tx_evt_valid = 0;
        @(negedge core_clk);
        rx_evt_valid = 0;
        core_cycles(10);
        check_reg(24'h000020, 32'd1, "RX_CRC_ERRORS");
        check_reg(24'h000028, 32'd1, "RX_DUPLICATES");
        check_reg(24'h000030, 32'd1, "TX_REJECTIONS");
        check_reg(24'h000040, 32'd1, "RECORDS_REJECTED");
        check_reg(24'h000080, 32'd3, "log holds three, duplicate not logged");
        check_reg(24'h000088, 32'h0000_0005, "oldest entry is the receive event");
        qspi_write(24'h000084, 32'd0);
        check_reg(24'h000088, {13'd0, 11'd77, 8'h02}, "second entry code and queue");
        check_reg(24'h00008C, 32'h0000_1234, "second entry index");
        check_reg(24'h000094, 32'hCAFE_0001, "second entry detail");
        qspi_write(24'h000084, 32'd0);
        qspi_write(24'h000084, 32'd0);
        check_reg(24'h000080, 32'd0, "log empty after three pops");

        $display("ctrl_block_tb: log overflow");
        @(negedge core_clk);
        core_evt_valid = 1; core_evt_code = 8'h03;
        core_cycles(600);
        core_evt_valid = 0;
        core_cycles(10);
        check_reg(24'h000080, {1'b1, 21'd0, 10'd512}, "log full with losses flagged");
        check_reg(24'h000040, 32'd601, "RECORDS_REJECTED counts every event");
        check_reg(24'h000044, 32'd88, "ERROR_LOG_LOST counts every lost entry");
        qspi_write(24'h000084, 32'd0);
        check_reg(24'h000080, 32'd511, "pop clears the loss flag");
        check_reg(24'h000044, 32'd88, "pop keeps the lost count");

        $display("ctrl_block_tb: losses in the event queues");
        @(negedge core_clk);
        rx_evt_valid = 1; rx_evt_code = 8'h05;
        core_evt_valid = 1; core_evt_code = 8'h03;
        tx_evt_valid = 1; tx_evt_code = 8'h08;
        core_cycles(12);
        rx_evt_valid = 0; core_evt_valid = 0; tx_evt_valid = 0;
        core_cycles(10);
        check_reg(24'h000080, {1'b1, 21'd0, 10'd512}, "log full again");
        check_reg(24'h000044, 32'd88 + 32'd35, "three sources at once count 35 losses");

        $display("ctrl_block_tb: queue counters, back to back and from two sources");
        @(negedge core_clk);
        for (q = 0; q < 300; q = q + 1) begin
            core_qcnt_valid = 4'b0001;
            core_qcnt_queue = (q % 3 == 0) ? 11'd5 : 11'd2047;
            sched_qcnt_valid = (q % 4 == 0) ? 4'b0010 : 4'b0100;
            sched_qcnt_queue = 11'd5;
            @(negedge core_clk);
        end
        core_qcnt_valid = 0; sched_qcnt_valid = 0;
        core_cycles(40);
        check_reg(24'h200050, 32'd100, "queue 5 accepted");
        check_reg(24'h200054, 32'd75, "queue 5 full lines");
        check_reg(24'h200058, 32'd225, "queue 5 partial lines");
        check_reg(24'h20005C, 32'd0, "queue 5 rejected");
        check_reg(24'h207FF0, 32'd200, "queue 2047 accepted");

        $display("ctrl_block_tb: reads while increments run every cycle");
        fork
            begin
                for (q = 0; q < 3000; q = q + 1) begin
                    @(negedge core_clk);
                    core_qcnt_valid = 4'b1000;
                    core_qcnt_queue = 11'd9;
                end
                @(negedge core_clk);
                core_qcnt_valid = 0;
            end
            begin
                qspi_read(24'h20009C, word);
                if ($isunknown(word) || word == 0 || word > 3000) begin
                    $display("ctrl_block_tb: FAIL read during increments gave %0d", word);
                    errors = errors + 1;
                end else begin
                    $display("ctrl_block_tb: ok   read during increments gave %0d", word);
                end
            end
        join
        core_cycles(40);
        check_reg(24'h20009C, 32'd3000, "queue 9 rejected after the run");

        $display("ctrl_block_tb: CPU share during QSPI reads at 1 MHz");
        qspi_write(24'h000200, 32'h5CA7_C400);
        half = 500.0;
        gap = 80.0;
        cpu_wait_limit = 28.0 * half + 1620.0;
        first = cpu_accesses;
        cpu_running = 1;
        repeat (4) check_reg(24'h000200, 32'h5CA7_C400, "scratch read at 1 MHz");
        cpu_running = 0;
        wait (!cpu_req);
        $display("ctrl_block_tb: %0d CPU accesses in four reads, longest wait %0.1f ns",
                 cpu_accesses - first, cpu_wait_worst);
        if (cpu_accesses - first < 20) begin
            $display("ctrl_block_tb: FAIL the CPU got %0d accesses in four reads at 1 MHz", cpu_accesses - first);
            errors = errors + 1;
        end

        $display("ctrl_block_tb: CPU accesses against QSPI reads at 12.5 MHz, swept in phase");
        half = 40.0;
        cpu_wait_limit = 28.0 * half + 1620.0;
        cpu_wait_worst = 0.0;
        first = cpu_accesses;
        misses = 0;
        cpu_running = 1;
        for (q = 0; q < 200; q = q + 1) begin
            #(2.9 * q);
            qspi_read(24'h000200, word);
            if (word !== 32'h5CA7_C400)
                misses = misses + 1;
            if (q % 8 == 7)
                qspi_write(24'h000200, 32'h5CA7_C400);
        end
        cpu_running = 0;
        wait (!cpu_req);
        $display("ctrl_block_tb: %0d CPU accesses, longest wait %0.1f ns, QSPI access at most %0d cycles",
                 cpu_accesses - first, cpu_wait_worst, qspi_access_worst);
        $display("ctrl_block_tb: nearest CPU grant before a QSPI read request %0d cycles", read_gap_least);
        if (misses != 0) begin
            $display("ctrl_block_tb: FAIL %0d of 200 QSPI reads gave wrong data", misses);
            errors = errors + 1;
        end else begin
            $display("ctrl_block_tb: ok   200 QSPI reads against CPU accesses");
        end
        if (read_gap_least < 27 || read_gap_least > 28) begin
            $display("ctrl_block_tb: FAIL nearest CPU grant %0d cycles before a QSPI read request, expected 27 or 28",
                     read_gap_least);
            errors = errors + 1;
        end
        gap = 200.0;

        $display("ctrl_block_tb: core reset alone, then an access");
        @(negedge core_clk) core_rst = 1;
        core_cycles(5);
        @(negedge core_clk) core_rst = 0;
        check_reg(24'h000004, 32'h0000_0007, "CONTROL back at reset value");
        check_reg(24'h000020, 32'd0, "global counters cleared");
        check_reg(24'h000044, 32'd0, "lost count cleared");
        check_reg(24'h000080, 32'd0, "log cleared");

        $display("ctrl_block_tb: queue counters cleared behind a core reset");
        @(negedge core_clk) core_rst = 1;
        core_cycles(3);
        @(negedge core_clk) core_rst = 0;
        for (q = 0; q < 6; q = q + 1) begin
            core_qcnt_valid = 4'b0001;
            core_qcnt_queue = q < 3 ? 11'd1 : 11'd2040;
            @(negedge core_clk);
        end
        core_qcnt_valid = 0;
        check_reg(24'h200010, 32'd3, "queue 1 counts once it is clear");
        check_reg(24'h207F80, 32'd0, "queue 2040 reads 0 before it is clear");
        check_reg(24'h207FF0, 32'd0, "queue 2047 reads 0 during the clear");
        core_cycles(2100);
        check_reg(24'h207F80, 32'd3, "queue 2040 counts after the clear");
        check_reg(24'h200050, 32'd0, "queue 5 accepted cleared");
        check_reg(24'h200058, 32'd0, "queue 5 partial lines cleared");
        check_reg(24'h20009C, 32'd0, "queue 9 rejected cleared");
        check_reg(24'h207FF0, 32'd0, "queue 2047 accepted cleared");

        $display("ctrl_block_tb: register access in the first cycle after reset");
        first_cycle_read(24'h000000, 32'hEBC0_0001, "DEVICE_ID");
        first_cycle_read(24'h000080, 32'd0, "ERROR_LOG_STATUS");
        first_cycle_read(24'h200050, 32'd0, "queue counter");

        if (errors == 0)
            $display("PASS ctrl_block_tb");
        else
            $display("FAIL ctrl_block_tb: %0d checks failed", errors);
        $finish;
    end

    initial begin
        #20ms;
        $display("FAIL ctrl_block_tb: time-out");
        $finish;
    end

endmodule
