// Timeout flush and interrupt vectors
module intr_unit #(
    parameter TICK_CYCLES   = 75,
    parameter FLUSH_SPACING = 75
) (
    input  wire        core_clk,
    input  wire        core_rst,

    input  wire        line_event_valid,
    input  wire [10:0] line_event_queue,
    input  wire        line_event_waiting,

    output wire        flush_want,
    input  wire        flush_grant,
    output wire        flush_valid,
    input  wire        flush_ready,
    output wire [10:0] flush_queue,
    output wire [1:0]  flush_kind,

    input  wire        wb_count_valid,
    output wire        wb_count_ready,
    input  wire        wb_count_message,
    input  wire [7:0]  wb_count_vector,
    input  wire [10:0] wb_count_queue,

    output wire        intr_valid,
    input  wire        intr_ready,
    output wire [7:0]  intr_vector,
    output wire [10:0] intr_queue,

    input  wire        creg_req,
    input  wire        creg_we,
    input  wire [23:0] creg_addr,
    input  wire [31:0] creg_wdata,
    output reg         creg_ack,
    output reg  [31:0] creg_rdata
);

    // Microsecond count
    reg [6:0]  tick_count;
    reg [16:0] now;
    reg [16:0] now_ahead;

    always @(posedge core_clk or posedge core_rst) begin
        if (core_rst) begin
            tick_count <= 7'd0;
            now        <= 17'd0;
            now_ahead  <= 17'd1;
        end else if (tick_count == TICK_CYCLES - 1) begin
            tick_count <= 7'd0;
            now        <= now_ahead;
            now_ahead  <= now_ahead + 17'd1;
        end else begin
            tick_count <= tick_count + 7'd1;
        end
    end

    // Step the reset epoch on the first clock edge of each reset, however
    // long the reset lasts, skipping 0, the tag of a vector word after
    // configuration. Stepping on every edge of a long reset could bring the
    // old epoch back.
    reg [7:0] epoch;
    reg       in_reset;
    reg       in_reset_before;

    initial epoch = 8'd0;
    initial in_reset_before = 1'b0;

    always @(posedge core_clk or posedge core_rst) begin
        if (core_rst)
            in_reset <= 1'b1;
        else
            in_reset <= 1'b0;
    end

    always @(posedge core_clk) begin
        in_reset_before <= in_reset;
        if (in_reset && !in_reset_before)
            epoch <= (epoch == 8'hFF) ? 8'h01 : epoch + 8'd1;
    end

    // Decode the register bus
    wire vector_page = creg_addr[23:20] == 4'h3;
    wire vector_regs = vector_page && creg_addr[19:12] == 8'h00;
    wire global_regs = creg_addr[23:4] == 20'h00007;
    wire timeout_reg = creg_addr[23:16] == 8'h10 && creg_addr[4:0] == 5'h14;

    // Copy every Q_TIMEOUT write; the queue configuration answers it
    reg        timeout_write;
    reg [10:0] timeout_queue;
    reg [15:0] timeout_value;

    always @(posedge core_clk or posedge core_rst) begin
        if (core_rst)
            timeout_write <= 1'b0;
        else
            timeout_write <= creg_req && creg_we && timeout_reg;
    end

    always @(posedge core_clk) begin
        timeout_queue <= creg_addr[15:5];
        timeout_value <= creg_wdata[15:0];
    end

    // Timeout flush
    wire [31:0] flushes_taken;
    wire [10:0] last_flushed;
    wire        issuer_waiting;
    wire        scan_waiting;

    timeout_unit #(.FLUSH_SPACING(FLUSH_SPACING)) timeouts (
        .clk(core_clk), .rst(core_rst), .now(now), .now_ahead(now_ahead),
        .timeout_write(timeout_write), .timeout_queue(timeout_queue),
        .timeout_value(timeout_value),
        .line_event_valid(line_event_valid), .line_event_queue(line_event_queue),
        .line_event_waiting(line_event_waiting),
        .flush_want(flush_want), .flush_grant(flush_grant),
        .flush_valid(flush_valid), .flush_ready(flush_ready), .flush_queue(flush_queue),
        .flushes_taken(flushes_taken), .last_flushed(last_flushed),
        .issuer_waiting(issuer_waiting), .scan_waiting(scan_waiting)
    );

    assign flush_kind = 2'd0;

    // Interrupt vectors
    wire        reg_done;
    wire [31:0] reg_rdata;
    wire [31:0] messages_taken;

    vector_unit vectors (
        .clk(core_clk), .rst(core_rst), .now(now), .now_ahead(now_ahead), .epoch(epoch),
        .wb_count_valid(wb_count_valid), .wb_count_ready(wb_count_ready),
        .wb_count_message(wb_count_message), .wb_count_vector(wb_count_vector),
        .wb_count_queue(wb_count_queue),
        .intr_valid(intr_valid), .intr_ready(intr_ready), .intr_vector(intr_vector),
        .intr_queue(intr_queue),
        .reg_valid(creg_req && vector_regs), .reg_write(creg_we),
        .reg_offset(creg_addr[3:2]), .reg_vector(creg_addr[11:4]), .reg_wdata(creg_wdata),
        .reg_done(reg_done), .reg_rdata(reg_rdata),
        .messages_taken(messages_taken)
    );

    // Answer the global registers at once, the vector registers when their
    // operation is done, and the rest of the vector page with zero
    always @(posedge core_clk or posedge core_rst) begin
        if (core_rst) begin
            creg_ack   <= 1'b0;
            creg_rdata <= 32'd0;
        end else begin
            creg_ack   <= 1'b0;
            creg_rdata <= 32'd0;
            if (reg_done) begin
                creg_ack   <= 1'b1;
                creg_rdata <= reg_rdata;
            end else if (creg_req && creg_addr[1:0] == 2'b00 &&
                         (global_regs || (vector_page && !vector_regs))) begin
                creg_ack <= 1'b1;
                if (!creg_we && global_regs) begin
                    case (creg_addr[3:2])
                        2'd0: creg_rdata <= flushes_taken;
                        2'd1: creg_rdata <= messages_taken;
                        2'd2: creg_rdata <= {14'd0, scan_waiting, issuer_waiting, 5'd0,
                                             last_flushed};
                        default: ;
                    endcase
                end
            end
        end
    end

endmodule
