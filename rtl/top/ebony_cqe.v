// Completion coalescer top level
module ebony_cqe #(
    parameter FIRMWARE = "build/fw/firmware.hex"
) (
    input  wire        osc_clk,
    input  wire        board_rst_n,

    input  wire        rx_clk_p,
    input  wire [15:0] rx_data_p,
    input  wire        rx_frame_p,

    output wire        tx_clk_p,
    output wire [17:0] tx_data_p,
    output wire        tx_frame_p,

    output wire        rx_credit_frame,
    output wire        rx_credit_early,
    input  wire        tx_credit,

    output wire        rx_stat_clk,
    output wire        rx_stat_strobe,
    output wire [3:0]  rx_stat_data,
    input  wire        hb_stat_clk,
    input  wire        hb_stat_strobe,
    input  wire [3:0]  hb_stat_data,

    input  wire        qspi_sck,
    input  wire        qspi_cs_n,
    inout  wire [3:0]  qspi_io
);

    // Clocks
    wire tx_eclk;
    wire tx_eclk90;
    wire core_clk;
    wire ctrl_clk;
    wire pll_lock;
    /* verilator lint_off UNUSEDSIGNAL */
    wire pll_intlock, pll_refclk, pll_intfb;
    /* verilator lint_on UNUSEDSIGNAL */

    // VCO 750 MHz from the 25 MHz oscillator. CLKOS is CLKOP shifted by 6
    // eighth-steps of the VCO period (1.0 ns, 90 degrees at 250 MHz).
    (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .CLKI_DIV(1),
        .CLKFB_DIV(10),
        .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"),
        .CLKOP_DIV(3),
        .CLKOP_CPHASE(2),
        .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"),
        .CLKOS_DIV(3),
        .CLKOS_CPHASE(2),
        .CLKOS_FPHASE(6),
        .CLKOS2_ENABLE("ENABLED"),
        .CLKOS2_DIV(10),
        .CLKOS2_CPHASE(9),
        .CLKOS2_FPHASE(0),
        .CLKOS3_ENABLE("ENABLED"),
        .CLKOS3_DIV(15),
        .CLKOS3_CPHASE(14),
        .CLKOS3_FPHASE(0),
        .PLLRST_ENA("DISABLED"),
        .INTFB_WAKE("DISABLED"),
        .STDBY_ENABLE("DISABLED"),
        .DPHASE_SOURCE("DISABLED"),
        .OUTDIVIDER_MUXA("DIVA"),
        .OUTDIVIDER_MUXB("DIVB"),
        .OUTDIVIDER_MUXC("DIVC"),
        .OUTDIVIDER_MUXD("DIVD")
    ) pll (
        .CLKI(osc_clk),
        .CLKFB(tx_eclk),
        .PHASESEL1(1'b0),
        .PHASESEL0(1'b0),
        .PHASEDIR(1'b0),
        .PHASESTEP(1'b0),
        .PHASELOADREG(1'b0),
        .STDBY(1'b0),
        .PLLWAKESYNC(1'b0),
        .RST(1'b0),
        .ENCLKOP(1'b0),
        .ENCLKOS(1'b0),
        .ENCLKOS2(1'b0),
        .ENCLKOS3(1'b0),
        .CLKOP(tx_eclk),
        .CLKOS(tx_eclk90),
        .CLKOS2(core_clk),
        .CLKOS3(ctrl_clk),
        .LOCK(pll_lock),
        .INTLOCK(pll_intlock),
        .REFCLK(pll_refclk),
        .CLKINTFB(pll_intfb)
    );

    // Resets
    wire cpu_core_reset = 1'b0;
    wire cpu_ctrl_reset = 1'b0;
    wire ctrl_rst;
    wire board_reset = !board_rst_n;
    wire core_reset_request = board_reset || !pll_lock || cpu_core_reset;
    wire core_reset_synced;

    // Release the core reset after two synchronizer stages and a third stage
    // of one copy per unit, so that no single net reaches every reset pin.
    // The ctrl_block copy keeps the name core_rst.
    wire core_rst;
    wire core_rst_rx;
    wire core_rst_core;
    wire core_rst_coalescer;
    wire core_rst_sched;
    wire core_rst_tx;

    reset_sync #(.STAGES(2)) core_reset_sync (
        .clk(core_clk), .rst_in(core_reset_request), .rst_out(core_reset_synced)
    );

    reset_tree #(.COPIES(5)) core_reset_tree (
        .clk(core_clk), .rst_in(core_reset_request), .rst_sync(core_reset_synced),
        .rst_out({core_rst_tx, core_rst_sched, core_rst_coalescer, core_rst_rx, core_rst})
    );

    // Put the coalescer copy on a global network. Its 11,000 to 12,000
    // reset pins sit in the densest region of the die, where they kept
    // fabric routing from converging.
    DCCA core_reset_global (.CLKI(core_rst_coalescer), .CE(1'b1), .CLKO(core_rst_core));

    reset_sync ctrl_reset_sync (
        .clk(ctrl_clk), .rst_in(board_reset || !pll_lock || cpu_ctrl_reset), .rst_out(ctrl_rst)
    );

    // Clear the receive credit pins on the board reset alone
    wire credit_pin_rst;

    reset_sync credit_pin_reset_sync (
        .clk(core_clk), .rst_in(board_reset), .rst_out(credit_pin_rst)
    );

    // Register bus
    wire        creg_req;
    wire        creg_we;
    wire [23:0] creg_addr;
    wire [31:0] creg_wdata;
    wire        rx_creg_ack,   core_creg_ack,   tx_creg_ack,   regs_creg_ack;
    wire [31:0] rx_creg_rdata, core_creg_rdata, tx_creg_rdata, regs_creg_rdata;
    wire        intr_creg_ack;
    wire [31:0] intr_creg_rdata;
    wire        creg_ack   = rx_creg_ack | core_creg_ack | tx_creg_ack | regs_creg_ack |
                             intr_creg_ack;
    wire [31:0] creg_rdata = rx_creg_rdata | core_creg_rdata | tx_creg_rdata | regs_creg_rdata |
                             intr_creg_rdata;

    // Control CPU
    wire        cpu_rst;
    wire        cpu_req;
    wire        cpu_we;
    wire [23:0] cpu_addr;
    wire [31:0] cpu_wdata;
    wire        cpu_ack;
    wire [31:0] cpu_rdata;
    wire        cpu_halted;
    wire [3:0]  cpu_halt_cause;
    wire [31:0] cpu_halt_pc;

    control_cpu #(.FIRMWARE(FIRMWARE)) cpu (
        .clk(ctrl_clk), .rst(cpu_rst),
        .bus_req(cpu_req), .bus_we(cpu_we), .bus_addr(cpu_addr), .bus_wdata(cpu_wdata),
        .bus_ack(cpu_ack), .bus_rdata(cpu_rdata),
        .halted(cpu_halted), .halt_cause(cpu_halt_cause), .halt_pc(cpu_halt_pc)
    );

    // Link hooks
    wire        hooks_active;
    wire        rx_waiting;
    wire        tx_waiting;
    wire        rx_release;
    wire        rx_reject;
    wire        tx_start;

    // Configuration and status
    wire        cfg_rx_enable;
    wire        cfg_tx_enable;
    wire        cfg_accept_enable;
    wire        cfg_rx_retrain;
    wire        cfg_tx_retrain;
    wire [2:0]  rx_link_state;
    wire [4:0]  rx_next_expected;
    wire [2:0]  tx_link_state;
    wire [8:0]  tx_next_seq;

    // Events
    wire        rx_evt_valid,   core_evt_valid,   tx_evt_valid;
    wire [7:0]  rx_evt_code,    core_evt_code,    tx_evt_code;
    wire [10:0] rx_evt_queue,   core_evt_queue,   tx_evt_queue;
    wire [15:0] rx_evt_index,   core_evt_index,   tx_evt_index;
    wire [31:0] rx_evt_detail,  core_evt_detail,  tx_evt_detail;

    // Queue counts
    wire [3:0]  core_qcnt_valid, sched_qcnt_valid;
    wire [10:0] core_qcnt_queue, sched_qcnt_queue;

    // Record stream
    wire         rec_valid;
    wire         rec_ready;
    wire [127:0] rec_data;
    wire         rec_in_order;
    wire         rec_frame_last;

    // Output stream
    wire         out_valid;
    wire         out_ready;
    wire         out_kind;
    wire [10:0]  out_queue;
    wire [13:0]  out_line;
    wire [511:0] out_data;
    wire         out_partial;
    wire         out_poisoned;
    wire [15:0]  out_written;
    wire [3:0]   out_log2size;

    // Frame stream
    wire         frm_valid;
    wire         frm_ready;
    wire [611:0] frm_bits;
    wire [4:0]   frm_units;

    // Flow control
    wire [10:0]  store_used;
    wire         frame_done;
    wire         frame_done_general;
    wire [11:0]  out_units_queued;
    wire [5:0]   out_lines_held;
    wire [11:0]  lines_three;
    wire [11:0]  filled_slots;
    wire [12:0]  later_split;
    wire         far_busy;
    wire         far_slow;
    wire [5:0]   far_queued;
    wire [11:0]  tx_units_queued;
    /* verilator lint_off UNUSEDSIGNAL */
    // No unit at this level reads the receive FIFO levels
    wire [7:0]   rx_fifo_frames;
    wire [4:0]   rx_accepted;
    // The transmit link answers TX_OUTSTANDING itself
    wire [9:0]   tx_outstanding;
    /* verilator lint_on UNUSEDSIGNAL */

    // Queue configuration read port
    wire [10:0]  qcfg_rd_queue;
    wire [51:12] qcfg_ring_base;
    wire [51:3]  qcfg_wb_addr;
    wire         qcfg_int_enable;
    wire [7:0]   qcfg_vector;
    wire [15:0]  qcfg_moderation;

    // Timeout flushes, their credit charge and the interrupt streams
    wire         flush_valid;
    wire         flush_ready;
    wire [10:0]  flush_queue;
    wire [1:0]   flush_kind;
    wire         flush_want;
    wire         flush_grant;
    wire         flush_done;
    wire         line_event_valid;
    wire [10:0]  line_event_queue;
    wire         line_event_waiting;
    wire         wb_count_valid;
    wire         wb_count_ready;
    wire         wb_count_message;
    wire [7:0]   wb_count_vector;
    wire [10:0]  wb_count_queue;
    wire         intr_valid;
    wire         intr_ready;
    wire [7:0]   intr_vector;
    wire [10:0]  intr_queue;

    // Receive link
    rx_link rx (
        .rx_clk_p(rx_clk_p), .rx_data_p(rx_data_p), .rx_frame_p(rx_frame_p),
        .core_clk(core_clk), .core_rst(core_rst_rx), .pin_rst(credit_pin_rst),
        .ctrl_clk(ctrl_clk), .ctrl_rst(ctrl_rst),
        .rec_valid(rec_valid), .rec_ready(rec_ready), .rec_data(rec_data),
        .rec_in_order(rec_in_order), .rec_frame_last(rec_frame_last),
        .rx_credit_frame(rx_credit_frame), .rx_credit_early(rx_credit_early),
        .store_used(store_used), .frame_done(frame_done),
        .frame_done_general(frame_done_general),
        .out_units_queued(out_units_queued), .out_lines_held(out_lines_held),
        .lines_three(lines_three), .filled_slots(filled_slots), .later_split(later_split),
        .far_busy(far_busy), .far_slow(far_slow), .far_queued(far_queued),
        .flush_want(flush_want), .flush_grant(flush_grant), .flush_done(flush_done),
        .rx_stat_clk(rx_stat_clk), .rx_stat_strobe(rx_stat_strobe),
        .rx_stat_data(rx_stat_data),
        .cfg_enable(cfg_rx_enable), .cfg_retrain(cfg_rx_retrain),
        .hook_active(hooks_active), .hook_release(rx_release),
        .hook_reject(rx_reject), .hook_waiting(rx_waiting),
        .link_state(rx_link_state), .next_expected(rx_next_expected),
        .rx_fifo_frames(rx_fifo_frames), .rx_accepted(rx_accepted),
        .evt_valid(rx_evt_valid), .evt_code(rx_evt_code), .evt_queue(rx_evt_queue),
        .evt_index(rx_evt_index), .evt_detail(rx_evt_detail),
        .creg_req(creg_req), .creg_we(creg_we), .creg_addr(creg_addr),
        .creg_wdata(creg_wdata), .creg_ack(rx_creg_ack), .creg_rdata(rx_creg_rdata)
    );

    // Record check, contexts and line coalescer
    coalescer_core core (
        .core_clk(core_clk), .core_rst(core_rst_core),
        .rec_valid(rec_valid), .rec_ready(rec_ready), .rec_data(rec_data),
        .rec_in_order(rec_in_order), .rec_frame_last(rec_frame_last),
        .cfg_accept_enable(cfg_accept_enable),
        .out_valid(out_valid), .out_ready(out_ready), .out_kind(out_kind),
        .out_queue(out_queue), .out_line(out_line), .out_data(out_data),
        .out_partial(out_partial), .out_poisoned(out_poisoned),
        .out_written(out_written), .out_log2size(out_log2size),
        .out_lines_held(out_lines_held), .lines_three(lines_three),
        .filled_slots(filled_slots), .later_split(later_split),
        .far_busy(far_busy), .far_slow(far_slow), .far_queued(far_queued), .flush_done(flush_done),
        .line_event_valid(line_event_valid), .line_event_queue(line_event_queue),
        .line_event_waiting(line_event_waiting),
        .flush_valid(flush_valid), .flush_ready(flush_ready),
        .flush_queue(flush_queue), .flush_kind(flush_kind),
        .store_used(store_used), .frame_done(frame_done),
        .frame_done_general(frame_done_general),
        .qcfg_rd_queue(qcfg_rd_queue), .qcfg_ring_base(qcfg_ring_base),
        .qcfg_wb_addr(qcfg_wb_addr), .qcfg_int_enable(qcfg_int_enable),
        .qcfg_vector(qcfg_vector), .qcfg_moderation(qcfg_moderation),
        .qcnt_valid(core_qcnt_valid), .qcnt_queue(core_qcnt_queue),
        .evt_valid(core_evt_valid), .evt_code(core_evt_code), .evt_queue(core_evt_queue),
        .evt_index(core_evt_index), .evt_detail(core_evt_detail),
        .creg_req(creg_req), .creg_we(creg_we), .creg_addr(creg_addr),
        .creg_wdata(creg_wdata), .creg_ack(core_creg_ack), .creg_rdata(core_creg_rdata)
    );

    // Write scheduler
    write_scheduler sched (
        .core_clk(core_clk), .core_rst(core_rst_sched),
        .out_valid(out_valid), .out_ready(out_ready), .out_kind(out_kind),
        .out_queue(out_queue), .out_line(out_line), .out_data(out_data),
        .out_partial(out_partial), .out_poisoned(out_poisoned),
        .out_written(out_written), .out_log2size(out_log2size),
        .qcfg_rd_queue(qcfg_rd_queue), .qcfg_ring_base(qcfg_ring_base),
        .qcfg_wb_addr(qcfg_wb_addr), .qcfg_int_enable(qcfg_int_enable),
        .qcfg_vector(qcfg_vector), .qcfg_moderation(qcfg_moderation),
        .frm_valid(frm_valid), .frm_ready(frm_ready), .frm_bits(frm_bits),
        .frm_units(frm_units),
        .tx_units_queued(tx_units_queued), .out_units_queued(out_units_queued),
        .wb_count_valid(wb_count_valid), .wb_count_ready(wb_count_ready),
        .wb_count_message(wb_count_message), .wb_count_vector(wb_count_vector),
        .wb_count_queue(wb_count_queue),
        .intr_valid(intr_valid), .intr_ready(intr_ready), .intr_vector(intr_vector),
        .intr_queue(intr_queue),
        .qcnt_valid(sched_qcnt_valid), .qcnt_queue(sched_qcnt_queue)
    );

    // Timeout flush and interrupt vectors
    intr_unit intr (
        .core_clk(core_clk), .core_rst(core_rst_sched),
        .line_event_valid(line_event_valid), .line_event_queue(line_event_queue),
        .line_event_waiting(line_event_waiting),
        .flush_want(flush_want), .flush_grant(flush_grant),
        .flush_valid(flush_valid), .flush_ready(flush_ready), .flush_queue(flush_queue),
        .flush_kind(flush_kind),
        .wb_count_valid(wb_count_valid), .wb_count_ready(wb_count_ready),
        .wb_count_message(wb_count_message), .wb_count_vector(wb_count_vector),
        .wb_count_queue(wb_count_queue),
        .intr_valid(intr_valid), .intr_ready(intr_ready), .intr_vector(intr_vector),
        .intr_queue(intr_queue),
        .creg_req(creg_req), .creg_we(creg_we), .creg_addr(creg_addr),
        .creg_wdata(creg_wdata), .creg_ack(intr_creg_ack), .creg_rdata(intr_creg_rdata)
    );

    // Transmit link
    tx_link tx (
        .tx_eclk_pll(tx_eclk), .tx_eclk90_pll(tx_eclk90), .pll_lock(pll_lock),
        .core_clk(core_clk), .core_rst(core_rst_tx),
        .tx_clk_p(tx_clk_p), .tx_data_p(tx_data_p), .tx_frame_p(tx_frame_p),
        .tx_credit(tx_credit),
        .hb_stat_clk(hb_stat_clk), .hb_stat_strobe(hb_stat_strobe),
        .hb_stat_data(hb_stat_data),
        .frm_valid(frm_valid), .frm_ready(frm_ready), .frm_bits(frm_bits),
        .frm_units(frm_units),
        .tx_units_queued(tx_units_queued),
        .cfg_enable(cfg_tx_enable), .cfg_retrain(cfg_tx_retrain),
        .hook_active(hooks_active), .hook_start(tx_start), .hook_waiting(tx_waiting),
        .link_state(tx_link_state), .next_seq(tx_next_seq),
        .outstanding(tx_outstanding),
        .evt_valid(tx_evt_valid), .evt_code(tx_evt_code), .evt_queue(tx_evt_queue),
        .evt_index(tx_evt_index), .evt_detail(tx_evt_detail),
        .creg_req(creg_req), .creg_we(creg_we), .creg_addr(creg_addr),
        .creg_wdata(creg_wdata), .creg_ack(tx_creg_ack), .creg_rdata(tx_creg_rdata)
    );

    // QSPI pads
    wire [3:0] qspi_io_out;
    wire       qspi_io_oe;

    assign qspi_io = qspi_io_oe ? qspi_io_out : 4'bzzzz;

    // Control registers, counters and error log
    ctrl_block ctrl (
        .ctrl_clk(ctrl_clk), .ctrl_rst(ctrl_rst),
        .core_clk(core_clk), .core_rst(core_rst),
        .qspi_sck(qspi_sck), .qspi_cs_n(qspi_cs_n),
        .qspi_io_in(qspi_io), .qspi_io_out(qspi_io_out), .qspi_io_oe(qspi_io_oe),
        .cpu_req(cpu_req), .cpu_we(cpu_we), .cpu_addr(cpu_addr),
        .cpu_wdata(cpu_wdata), .cpu_ack(cpu_ack), .cpu_rdata(cpu_rdata),
        .cpu_halted(cpu_halted), .cpu_halt_cause(cpu_halt_cause),
        .cpu_halt_pc(cpu_halt_pc), .cpu_rst(cpu_rst),
        .creg_req(creg_req), .creg_we(creg_we), .creg_addr(creg_addr),
        .creg_wdata(creg_wdata), .creg_ack(creg_ack), .creg_rdata(creg_rdata),
        .regs_creg_ack(regs_creg_ack), .regs_creg_rdata(regs_creg_rdata),
        .cfg_rx_enable(cfg_rx_enable), .cfg_tx_enable(cfg_tx_enable),
        .cfg_accept_enable(cfg_accept_enable),
        .cfg_rx_retrain(cfg_rx_retrain), .cfg_tx_retrain(cfg_tx_retrain),
        .hooks_active(hooks_active), .rx_waiting(rx_waiting), .tx_waiting(tx_waiting),
        .rx_release(rx_release), .rx_reject(rx_reject), .tx_start(tx_start),
        .rx_link_state(rx_link_state), .rx_next_expected(rx_next_expected),
        .tx_link_state(tx_link_state), .tx_next_seq(tx_next_seq),
        .rx_evt_valid(rx_evt_valid), .rx_evt_code(rx_evt_code),
        .rx_evt_queue(rx_evt_queue), .rx_evt_index(rx_evt_index),
        .rx_evt_detail(rx_evt_detail),
        .core_evt_valid(core_evt_valid), .core_evt_code(core_evt_code),
        .core_evt_queue(core_evt_queue), .core_evt_index(core_evt_index),
        .core_evt_detail(core_evt_detail),
        .tx_evt_valid(tx_evt_valid), .tx_evt_code(tx_evt_code),
        .tx_evt_queue(tx_evt_queue), .tx_evt_index(tx_evt_index),
        .tx_evt_detail(tx_evt_detail),
        .core_qcnt_valid(core_qcnt_valid), .core_qcnt_queue(core_qcnt_queue),
        .sched_qcnt_valid(sched_qcnt_valid), .sched_qcnt_queue(sched_qcnt_queue)
    );

endmodule
