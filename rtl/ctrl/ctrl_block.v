// Control block
module ctrl_block (
    input  wire        ctrl_clk,
    input  wire        ctrl_rst,
    input  wire        core_clk,
    input  wire        core_rst,

    input  wire        qspi_sck,
    input  wire        qspi_cs_n,
    input  wire [3:0]  qspi_io_in,
    output wire [3:0]  qspi_io_out,
    output wire        qspi_io_oe,

    input  wire        cpu_req,
    input  wire        cpu_we,
    input  wire [23:0] cpu_addr,
    input  wire [31:0] cpu_wdata,
    output wire        cpu_ack,
    output wire [31:0] cpu_rdata,
    input  wire        cpu_halted,
    input  wire [3:0]  cpu_halt_cause,
    input  wire [31:0] cpu_halt_pc,
    output wire        cpu_rst,

    output wire        creg_req,
    output wire        creg_we,
    output wire [23:0] creg_addr,
    output wire [31:0] creg_wdata,
    input  wire        creg_ack,
    input  wire [31:0] creg_rdata,
    output wire        regs_creg_ack,
    output wire [31:0] regs_creg_rdata,

    output wire        cfg_rx_enable,
    output wire        cfg_tx_enable,
    output wire        cfg_accept_enable,
    output wire        cfg_rx_retrain,
    output wire        cfg_tx_retrain,
    output wire        hooks_active,
    input  wire        rx_waiting,
    input  wire        tx_waiting,
    output wire        rx_release,
    output wire        rx_reject,
    output wire        tx_start,

    input  wire [2:0]  rx_link_state,
    input  wire [4:0]  rx_next_expected,
    input  wire [2:0]  tx_link_state,
    input  wire [8:0]  tx_next_seq,

    input  wire        rx_evt_valid,
    input  wire [7:0]  rx_evt_code,
    input  wire [10:0] rx_evt_queue,
    input  wire [15:0] rx_evt_index,
    input  wire [31:0] rx_evt_detail,
    input  wire        core_evt_valid,
    input  wire [7:0]  core_evt_code,
    input  wire [10:0] core_evt_queue,
    input  wire [15:0] core_evt_index,
    input  wire [31:0] core_evt_detail,
    input  wire        tx_evt_valid,
    input  wire [7:0]  tx_evt_code,
    input  wire [10:0] tx_evt_queue,
    input  wire [15:0] tx_evt_index,
    input  wire [31:0] tx_evt_detail,

    input  wire [3:0]  core_qcnt_valid,
    input  wire [10:0] core_qcnt_queue,
    input  wire [3:0]  sched_qcnt_valid,
    input  wire [10:0] sched_qcnt_queue
);

    // QSPI target
    wire        qspi_req;
    wire        qspi_we;
    wire [23:0] qspi_addr;
    wire [31:0] qspi_wdata;
    wire        qspi_ack;
    wire        qspi_quiet;
    wire        bus_ack;
    wire [31:0] bus_rdata;

    qspi_target qspi (
        .clk(ctrl_clk), .rst(ctrl_rst),
        .qspi_sck(qspi_sck), .qspi_cs_n(qspi_cs_n),
        .qspi_io_in(qspi_io_in), .qspi_io_out(qspi_io_out), .qspi_io_oe(qspi_io_oe),
        .bus_req(qspi_req), .bus_we(qspi_we), .bus_addr(qspi_addr),
        .bus_wdata(qspi_wdata), .bus_ack(qspi_ack), .bus_rdata(bus_rdata),
        .bus_quiet(qspi_quiet)
    );

    // Grant the bus to one master per access, the QSPI port first. The CPU
    // is granted only while the QSPI port is quiet, so that its longest
    // access ends before a QSPI request can be raised.
    reg         grant_qspi;
    reg         grant_cpu;
    reg         cpu_dropped;
    wire        bus_req   = grant_qspi ? qspi_req   : grant_cpu;
    wire        bus_we    = grant_qspi ? qspi_we    : cpu_we;
    wire [23:0] bus_addr  = grant_qspi ? qspi_addr  : cpu_addr;
    wire [31:0] bus_wdata = grant_qspi ? qspi_wdata : cpu_wdata;

    assign qspi_ack  = grant_qspi && bus_ack;
    assign cpu_ack   = grant_cpu && bus_ack && !cpu_dropped && cpu_req;
    assign cpu_rdata = bus_rdata;

    always @(posedge ctrl_clk or posedge ctrl_rst) begin
        if (ctrl_rst) begin
            grant_qspi <= 1'b0;
            grant_cpu  <= 1'b0;
        end else if (bus_ack || (!grant_qspi && !grant_cpu)) begin
            grant_qspi <= !bus_ack && qspi_req;
            grant_cpu  <= !bus_ack && !qspi_req && cpu_req && qspi_quiet;
        end
    end

    // Drop the acknowledge of an access that the CPU left by its reset. A
    // running CPU holds its request until the acknowledge, so a request that
    // falls under a grant marks a reset.
    always @(posedge ctrl_clk or posedge ctrl_rst) begin
        if (ctrl_rst)
            cpu_dropped <= 1'b0;
        else if (bus_ack)
            cpu_dropped <= 1'b0;
        else if (grant_cpu && !cpu_req)
            cpu_dropped <= 1'b1;
    end

    // CPU registers, answered in the control clock
    wire        local_hit;
    wire        local_ack;
    wire [31:0] local_rdata;
    wire        bridge_ack;
    wire [31:0] bridge_rdata;
    wire        hooks_active_ctrl;

    cpu_registers cpu_regs (
        .clk(ctrl_clk), .rst(ctrl_rst),
        .bus_req(bus_req), .bus_we(bus_we), .bus_addr(bus_addr), .bus_wdata(bus_wdata),
        .bus_hit(local_hit), .bus_ack(local_ack), .bus_rdata(local_rdata),
        .cpu_halted(cpu_halted), .cpu_halt_cause(cpu_halt_cause), .cpu_halt_pc(cpu_halt_pc),
        .cpu_rst(cpu_rst), .hooks_active(hooks_active_ctrl)
    );

    assign bus_ack   = local_ack || bridge_ack;
    assign bus_rdata = local_ack ? local_rdata : bridge_rdata;

    // Cross to the core clock
    bus_bridge bridge (
        .ctrl_clk(ctrl_clk), .ctrl_rst(ctrl_rst),
        .bus_req(bus_req && !local_hit), .bus_we(bus_we), .bus_addr(bus_addr),
        .bus_wdata(bus_wdata), .bus_ack(bridge_ack), .bus_rdata(bridge_rdata),
        .core_clk(core_clk), .core_rst(core_rst),
        .creg_req(creg_req), .creg_we(creg_we), .creg_addr(creg_addr),
        .creg_wdata(creg_wdata), .creg_ack(creg_ack), .creg_rdata(creg_rdata)
    );

    // Global registers and counters
    wire        global_ack;
    wire [31:0] global_rdata;

    ctrl_regs globals (
        .clk(core_clk), .rst(core_rst),
        .creg_req(creg_req), .creg_we(creg_we), .creg_addr(creg_addr),
        .creg_wdata(creg_wdata), .creg_ack(global_ack), .creg_rdata(global_rdata),
        .cfg_rx_enable(cfg_rx_enable), .cfg_tx_enable(cfg_tx_enable),
        .cfg_accept_enable(cfg_accept_enable),
        .cfg_rx_retrain(cfg_rx_retrain), .cfg_tx_retrain(cfg_tx_retrain),
        .rx_link_state(rx_link_state), .rx_next_expected(rx_next_expected),
        .tx_link_state(tx_link_state), .tx_next_seq(tx_next_seq),
        .evt_valid({tx_evt_valid, core_evt_valid, rx_evt_valid}),
        .evt_code({tx_evt_code, core_evt_code, rx_evt_code})
    );

    // Error log
    wire        log_valid;
    wire [98:0] log_entry;
    wire [1:0]  log_lost;
    wire        log_ack;
    wire [31:0] log_rdata;

    event_arbiter events (
        .clk(core_clk), .rst(core_rst),
        .evt_valid({tx_evt_valid, core_evt_valid, rx_evt_valid}),
        .evt_code({tx_evt_code, core_evt_code, rx_evt_code}),
        .evt_queue({tx_evt_queue, core_evt_queue, rx_evt_queue}),
        .evt_index({tx_evt_index, core_evt_index, rx_evt_index}),
        .evt_detail({tx_evt_detail, core_evt_detail, rx_evt_detail}),
        .log_valid(log_valid), .log_entry(log_entry), .log_lost(log_lost)
    );

    error_log log (
        .clk(core_clk), .rst(core_rst),
        .log_valid(log_valid), .log_entry(log_entry), .log_lost(log_lost),
        .creg_req(creg_req), .creg_we(creg_we), .creg_addr(creg_addr),
        .creg_ack(log_ack), .creg_rdata(log_rdata)
    );

    // Queue counters
    wire        counter_ack;
    wire [31:0] counter_rdata;

    queue_counters counters (
        .clk(core_clk), .rst(core_rst),
        .core_qcnt_valid(core_qcnt_valid), .core_qcnt_queue(core_qcnt_queue),
        .sched_qcnt_valid(sched_qcnt_valid), .sched_qcnt_queue(sched_qcnt_queue),
        .creg_req(creg_req), .creg_we(creg_we), .creg_addr(creg_addr),
        .creg_ack(counter_ack), .creg_rdata(counter_rdata)
    );

    // Link hooks
    wire        hold_ack;
    wire [31:0] hold_rdata;

    link_hold hooks (
        .clk(core_clk), .rst(core_rst), .hooks_active_ctrl(hooks_active_ctrl),
        .creg_req(creg_req), .creg_we(creg_we), .creg_addr(creg_addr),
        .creg_wdata(creg_wdata), .creg_ack(hold_ack), .creg_rdata(hold_rdata),
        .rx_waiting(rx_waiting), .tx_waiting(tx_waiting), .hooks_active(hooks_active),
        .rx_release(rx_release), .rx_reject(rx_reject), .tx_start(tx_start)
    );

    assign regs_creg_ack   = global_ack | log_ack | counter_ack | hold_ack;
    assign regs_creg_rdata = global_rdata | log_rdata | counter_rdata | hold_rdata;

endmodule
