// Receive link registers and events
module rx_registers #(
    parameter FRAME_CREDITS_RESET = 8,
    parameter EARLY_CREDITS_RESET = 8,
    parameter STATUS_TIMEOUT      = 14
) (
    input  wire        clk,
    input  wire        rst,

    input  wire        creg_req,
    input  wire        creg_we,
    input  wire [23:0] creg_addr,
    // verilator lint_off UNUSEDSIGNAL
    // Reserved bits of a register write are ignored
    input  wire [31:0] creg_wdata,
    // verilator lint_on UNUSEDSIGNAL
    output reg         creg_ack,
    output reg  [31:0] creg_rdata,

    output reg  [4:0]  frame_limit,
    output reg  [4:0]  early_limit,

    output reg         lane_request,
    output reg  [5:0]  lane_request_data,
    input  wire        lane_request_busy,
    input  wire        lane_reply,
    input  wire [32:0] lane_reply_data,

    input  wire        link_event,
    input  wire [39:0] link_event_data,
    input  wire        clock_lost,
    input  wire [2:0]  link_state,
    input  wire [1:0]  epoch,

    output reg         evt_valid,
    output reg  [7:0]  evt_code,
    output wire [10:0] evt_queue,
    output wire [15:0] evt_index,
    output reg  [31:0] evt_detail
);

    localparam [23:0] CREDIT_LIMIT_ADDR = 24'h00000C;
    localparam [7:0]  CODE_CLOCK_LOST   = 8'h07;
    localparam [4:0]  FRAME_RESET       = FRAME_CREDITS_RESET;
    localparam [4:0]  EARLY_RESET       = EARLY_CREDITS_RESET;
    localparam [3:0]  WAIT_LIMIT        = STATUS_TIMEOUT;

    wire credit_hit = creg_addr == CREDIT_LIMIT_ADDR;
    wire lane_hit   = creg_addr[23:7] == 17'h00002 && creg_addr[1:0] == 2'b00 &&
                      creg_addr[6:2] <= 5'd16;

    reg       waiting;
    reg [3:0] wait_count;
    reg       request_tag;

    // Answer the credit limit at once and lane status after a round trip
    // to the receive clock, or with zero if that clock is not running
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            creg_ack          <= 1'b0;
            creg_rdata        <= 32'd0;
            frame_limit       <= FRAME_RESET;
            early_limit       <= EARLY_RESET;
            lane_request      <= 1'b0;
            lane_request_data <= 6'd0;
            waiting           <= 1'b0;
            wait_count        <= 4'd0;
            request_tag          <= 1'b0;
        end else begin
            creg_ack     <= 1'b0;
            creg_rdata   <= 32'd0;
            lane_request <= 1'b0;

            if (creg_req && credit_hit) begin
                creg_ack <= 1'b1;
                if (creg_we) begin
                    frame_limit <= creg_wdata[4:0];
                    early_limit <= creg_wdata[12:8];
                end else begin
                    creg_rdata <= {19'd0, early_limit, 3'd0, frame_limit};
                end
            end else if (creg_req && lane_hit) begin
                if (creg_we) begin
                    creg_ack <= 1'b1;
                end else begin
                    waiting    <= 1'b1;
                    wait_count <= 4'd0;
                    request_tag   <= ~request_tag;
                    if (!lane_request_busy) begin
                        lane_request      <= 1'b1;
                        lane_request_data <= {~request_tag, creg_addr[6:2]};
                    end
                end
            end

            if (waiting) begin
                wait_count <= wait_count + 4'd1;
                if (lane_reply && lane_reply_data[32] == request_tag) begin
                    waiting    <= 1'b0;
                    creg_ack   <= 1'b1;
                    creg_rdata <= lane_reply_data[31:0];
                end else if (wait_count == WAIT_LIMIT) begin
                    waiting  <= 1'b0;
                    creg_ack <= 1'b1;
                end
            end
        end
    end

    // Merge the link events. A clock loss that meets a frame event goes out
    // a cycle later.
    reg clock_pending;

    assign evt_queue = 11'd0;
    assign evt_index = 16'd0;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            clock_pending <= 1'b0;
            evt_valid     <= 1'b0;
            evt_code      <= 8'd0;
            evt_detail    <= 32'd0;
        end else begin
            evt_valid <= link_event || clock_lost || clock_pending;
            if (link_event) begin
                evt_code      <= link_event_data[39:32];
                evt_detail    <= link_event_data[31:0];
                clock_pending <= clock_pending || clock_lost;
            end else if (clock_lost || clock_pending) begin
                evt_code      <= CODE_CLOCK_LOST;
                evt_detail    <= {26'd0, epoch, 1'b0, link_state};
                clock_pending <= 1'b0;
            end
        end
    end

endmodule
