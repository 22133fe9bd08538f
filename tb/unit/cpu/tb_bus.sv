// CPU port and link hooks testbench
`timescale 1ns/1ps
module tb_bus;

    reg ctrl_clk = 1'b0;
    reg core_clk = 1'b0;
    reg ctrl_rst = 1'b1;
    reg core_rst = 1'b1;

    always #10 ctrl_clk = !ctrl_clk;
    always #6.667 core_clk = !core_clk;

    reg         qspi_cs_n = 1'b1;
    wire [3:0]  qspi_io_out;
    wire        qspi_io_oe;

    reg         cpu_req = 1'b0;
    reg         cpu_we = 1'b0;
    reg  [23:0] cpu_addr = 24'd0;
    reg  [31:0] cpu_wdata = 32'd0;
    wire        cpu_ack;
    wire [31:0] cpu_rdata;
    reg         cpu_halted = 1'b0;
    wire        cpu_rst;

    wire        creg_req, creg_we;
    wire [23:0] creg_addr;
    wire [31:0] creg_wdata;
    wire        regs_ack;
    wire [31:0] regs_rdata;
    reg         slow_ack = 1'b0;
    reg  [31:0] slow_rdata = 32'd0;

    wire        hooks_active;
    reg         rx_waiting = 1'b0;
    reg         tx_waiting = 1'b0;
    wire        rx_release, rx_reject, tx_start;

    /* verilator lint_off PINCONNECTEMPTY */
    ctrl_block dut (
        .ctrl_clk(ctrl_clk), .ctrl_rst(ctrl_rst), .core_clk(core_clk), .core_rst(core_rst),
        .qspi_sck(1'b0), .qspi_cs_n(qspi_cs_n), .qspi_io_in(4'd0),
        .qspi_io_out(qspi_io_out), .qspi_io_oe(qspi_io_oe),
        .cpu_req(cpu_req), .cpu_we(cpu_we), .cpu_addr(cpu_addr), .cpu_wdata(cpu_wdata),
        .cpu_ack(cpu_ack), .cpu_rdata(cpu_rdata),
        .cpu_halted(cpu_halted), .cpu_halt_cause(cpu_halted ? 4'd6 : 4'd0), .cpu_halt_pc(32'h0000_0123),
        .cpu_rst(cpu_rst),
        .creg_req(creg_req), .creg_we(creg_we), .creg_addr(creg_addr), .creg_wdata(creg_wdata),
        .creg_ack(regs_ack || slow_ack), .creg_rdata(regs_rdata | slow_rdata),
        .regs_creg_ack(regs_ack), .regs_creg_rdata(regs_rdata),
        .cfg_rx_enable(), .cfg_tx_enable(), .cfg_accept_enable(),
        .cfg_rx_retrain(), .cfg_tx_retrain(),
        .hooks_active(hooks_active), .rx_waiting(rx_waiting), .tx_waiting(tx_waiting),
        .rx_release(rx_release), .rx_reject(rx_reject), .tx_start(tx_start),
        .rx_link_state(3'd3), .rx_next_expected(5'd0), .tx_link_state(3'd3), .tx_next_seq(9'd0),
        .rx_evt_valid(1'b0), .rx_evt_code(8'd0), .rx_evt_queue(11'd0),
        .rx_evt_index(16'd0), .rx_evt_detail(32'd0),
        .core_evt_valid(1'b0), .core_evt_code(8'd0), .core_evt_queue(11'd0),
        .core_evt_index(16'd0), .core_evt_detail(32'd0),
        .tx_evt_valid(1'b0), .tx_evt_code(8'd0), .tx_evt_queue(11'd0),
        .tx_evt_index(16'd0), .tx_evt_detail(32'd0),
        .core_qcnt_valid(4'd0), .core_qcnt_queue(11'd0),
        .sched_qcnt_valid(4'd0), .sched_qcnt_queue(11'd0)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // Scratch registers at 0x000200 and 0x000204 in core_clk, answered 12
    // cycles late so that a reset can meet the access
    reg [31:0] scratch [0:1];

    always @(posedge core_clk) begin
        slow_ack   <= 1'b0;
        slow_rdata <= 32'd0;
        if (creg_req && creg_addr[23:3] == 21'h40) begin
            repeat (12) @(posedge core_clk);
            if (creg_we)
                scratch[creg_addr[2]] <= creg_wdata;
            slow_ack   <= 1'b1;
            slow_rdata <= creg_we ? 32'd0 : scratch[creg_addr[2]];
        end
    end

    integer errors = 0;

    task automatic check(input condition, input [8*64-1:0] what);
        begin
            if (condition) begin
                $display("tb_bus: ok   %0s", what);
            end else begin
                $display("tb_bus: FAIL %0s", what);
                errors = errors + 1;
            end
        end
    endtask

    // Access the bus as the CPU does, holding the request until the acknowledge
    task automatic access(input we, input [23:0] addr, input [31:0] wdata, output [31:0] rdata);
        integer cycles;
        begin
            @(negedge ctrl_clk);
            cpu_req   = 1'b1;
            cpu_we    = we;
            cpu_addr  = addr;
            cpu_wdata = wdata;
            cycles = 0;
            @(posedge ctrl_clk);
            while (!cpu_ack && cycles < 400) begin
                @(posedge ctrl_clk);
                cycles = cycles + 1;
            end
            rdata = cpu_rdata;
            @(negedge ctrl_clk) cpu_req = 1'b0;
            if (cycles >= 400) begin
                $display("tb_bus: FAIL no acknowledge for 0x%06h", addr);
                errors = errors + 1;
            end
        end
    endtask

    reg [31:0] data;
    integer    start;
    integer    late;

    // Watch for CPU grants inside a QSPI transaction
    integer select_low = 0;
    integer grants_inside = 0;
    reg     granted_last = 1'b0;

    always @(posedge ctrl_clk) begin
        select_low <= qspi_cs_n ? 0 : select_low + 1;
        granted_last <= dut.grant_cpu;
        if (dut.grant_cpu && !granted_last && select_low > 3)
            grants_inside = grants_inside + 1;
    end

    initial begin
        repeat (4) @(posedge ctrl_clk);
        ctrl_rst = 1'b0;
        core_rst = 1'b0;
        repeat (8) @(posedge ctrl_clk);

        $display("tb_bus: CPU registers");
        access(1'b0, 24'h000050, 0, data);
        check(data == 32'h0000_0003, "CPU_CONTROL resets to 0x3");
        access(1'b1, 24'h000054, 32'h1234_5678, data);
        access(1'b0, 24'h000054, 0, data);
        check(data == 32'h1234_5678, "FW_STATUS reads back");
        access(1'b1, 24'h000058, 32'hFFFF_FFFF, data);
        access(1'b0, 24'h000058, 0, data);
        check(data == 32'h8000_07FF, "TEARDOWN_REQUEST keeps [31] and [10:0]");
        access(1'b1, 24'h000064, 32'd77, data);
        access(1'b0, 24'h000064, 0, data);
        check(data == 32'd77, "FW_HEARTBEAT reads back");
        start = $time;
        access(1'b0, 24'h000060, 0, data);
        check(data == 32'd0, "CPU_HALT_PC is 0 before a halt");
        check(($time - start) / 20 <= 4, "a CPU register answers within four cycles");

        $display("tb_bus: halt report");
        cpu_halted = 1'b1;
        repeat (3) @(posedge ctrl_clk);
        access(1'b0, 24'h000050, 0, data);
        check(data == 32'h0000_6103, "CPU_CONTROL shows the halt and its cause");
        access(1'b0, 24'h000060, 0, data);
        check(data == 32'h0000_0123, "CPU_HALT_PC holds the halt address");
        repeat (4) @(posedge core_clk);
        check(!hooks_active, "hooks are off while the CPU is halted");
        cpu_halted = 1'b0;
        repeat (6) @(posedge core_clk);
        check(hooks_active, "hooks are on again after the halt ends");

        $display("tb_bus: register through the bridge");
        access(1'b1, 24'h000200, 32'hA5A5_0001, data);
        access(1'b0, 24'h000200, 0, data);
        check(data == 32'hA5A5_0001, "scratch register reads back through the bridge");

        $display("tb_bus: reset during an access");
        // Start a slow write, leave it as a reset would, then ask again
        @(negedge ctrl_clk);
        cpu_req = 1'b1; cpu_we = 1'b1; cpu_addr = 24'h000200; cpu_wdata = 32'hDEAD_0002;
        wait (dut.grant_cpu);
        @(negedge ctrl_clk) cpu_req = 1'b0;
        @(negedge ctrl_clk);
        late = 0;
        fork
            begin
                access(1'b0, 24'h000204, 0, data);
            end
            begin
                while (dut.grant_cpu) begin
                    @(posedge ctrl_clk);
                    if (cpu_ack && dut.cpu_dropped) late = late + 1;
                end
            end
        join
        check(late == 0, "the acknowledge of the left access is dropped");
        access(1'b0, 24'h000200, 0, data);
        check(data == 32'hDEAD_0002, "the left write completed unchanged");
        access(1'b1, 24'h000204, 32'h0000_0204, data);
        access(1'b0, 24'h000204, 0, data);
        check(data == 32'h0000_0204, "the next access gets its own answer");

        $display("tb_bus: CPU accesses while qspi_cs_n is low and qspi_sck is still");
        fork
            begin
                repeat (3) begin
                    @(negedge ctrl_clk) qspi_cs_n = 1'b0;
                    repeat (60) @(negedge ctrl_clk);
                    qspi_cs_n = 1'b1;
                    repeat (4) @(negedge ctrl_clk);
                end
            end
            begin
                repeat (12) access(1'b0, 24'h000054, 0, data);
            end
        join
        check(grants_inside > 0, "CPU granted while qspi_cs_n is low and qspi_sck is still");

        $display("tb_bus: receive hooks");
        access(1'b0, 24'h00005C, 0, data);
        check(data == 32'h8000_0000, "LINK_HOLD shows the hooks active and nothing waiting");
        @(negedge core_clk) rx_waiting = 1'b1;
        repeat (3) @(posedge core_clk);
        access(1'b0, 24'h00005C, 0, data);
        check(data == 32'h8000_0011, "a wait shows with number 1");
        fork
            access(1'b1, 24'h00005C, 32'h0001_0000, data);
            begin
                late = 0;
                repeat (60) begin
                    @(posedge core_clk);
                    if (rx_release) late = late + 1;
                end
            end
        join
        check(late == 0, "a release with an old number is ignored");
        fork
            access(1'b1, 24'h00005C, 32'h0001_0010, data);
            begin
                late = 0;
                repeat (60) begin
                    @(posedge core_clk);
                    if (rx_release) late = late + 1;
                end
            end
        join
        check(late == 1, "a release with the wait number is taken once");
        @(negedge core_clk) rx_waiting = 1'b0;
        repeat (3) @(posedge core_clk);
        @(negedge core_clk) rx_waiting = 1'b1;
        repeat (3) @(posedge core_clk);
        fork
            access(1'b1, 24'h00005C, 32'h0002_0010, data);
            begin
                late = 0;
                repeat (60) begin
                    @(posedge core_clk);
                    if (rx_reject) late = late + 1;
                end
            end
        join
        check(late == 0, "a reject meant for the first wait misses the second");
        fork
            access(1'b1, 24'h00005C, 32'h0003_0020, data);
            begin
                late = 0;
                repeat (60) begin
                    @(posedge core_clk);
                    if (rx_reject) late = late + 1;
                    if (rx_release) late = late + 100;
                end
            end
        join
        check(late == 1, "release and reject together are a reject");
        @(negedge core_clk) rx_waiting = 1'b0;

        $display("tb_bus: transmit hooks");
        fork
            access(1'b1, 24'h00005C, 32'h0100_0000, data);
            begin
                late = 0;
                repeat (60) begin
                    @(posedge core_clk);
                    if (tx_start) late = late + 1;
                end
            end
        join
        check(late == 0, "a start while nothing waits is ignored");
        @(negedge core_clk) tx_waiting = 1'b1;
        repeat (3) @(posedge core_clk);
        access(1'b0, 24'h00005C, 0, data);
        check(data == 32'h8000_0120, "a transmit wait shows");
        fork
            access(1'b1, 24'h00005C, 32'h0100_0000, data);
            begin
                late = 0;
                repeat (60) begin
                    @(posedge core_clk);
                    if (tx_start) late = late + 1;
                end
            end
        join
        check(late == 1, "a start while the transmit link waits is taken");
        @(negedge core_clk) tx_waiting = 1'b0;

        $display("tb_bus: CPU reset from CPU_CONTROL");
        access(1'b1, 24'h000050, 32'h0000_0002, data);
        repeat (2) @(posedge ctrl_clk);
        check(cpu_rst, "CPU_CONTROL[0] low holds the CPU in reset");
        repeat (4) @(posedge core_clk);
        check(!hooks_active, "hooks are off while the CPU is held");
        access(1'b1, 24'h000050, 32'h0000_0001, data);
        repeat (2) @(posedge ctrl_clk);
        check(!cpu_rst, "CPU_CONTROL[0] high releases the CPU");
        repeat (4) @(posedge core_clk);
        check(!hooks_active, "hooks are off with CPU_CONTROL[1] low");
        access(1'b1, 24'h000050, 32'h0000_0003, data);

        $display("tb_bus: control reset");
        @(negedge ctrl_clk) ctrl_rst = 1'b1;
        @(negedge core_clk);
        check(hooks_active, "hooks stay active through a control reset");
        @(negedge ctrl_clk) ctrl_rst = 1'b0;
        access(1'b0, 24'h000054, 0, data);
        check(data == 32'd0, "FW_STATUS clears with the control reset");

        if (errors == 0)
            $display("PASS tb_bus");
        else
            $display("FAIL tb_bus: %0d checks failed", errors);
        $finish;
    end

endmodule
