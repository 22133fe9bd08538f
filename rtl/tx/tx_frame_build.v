// Frame sequence number and CRC-32
module tx_frame_build (
    input  wire           clk,
    input  wire           rst,

    input  wire           frm_valid,
    output wire           frm_ready,
    input  wire [611:0]   frm_bits,
    input  wire [4:0]     frm_units,

    input  wire [8:0]     seq,
    input  wire           window_full,
    output wire           accept,
    output wire           open_line,

    output wire           word_write,
    output wire [8:0]     word_seq,
    output wire [1:0]     word_index,
    output wire [143:0]   word_units,
    output reg  [143:0]   word_held,

    output wire           close_write,
    output wire [8:0]     close_seq,
    output wire [35:0]    close_unit
);

    localparam [31:0] POLY = 32'h04C11DB7;

    reg         busy;
    reg         line;
    reg [1:0]   step;
    reg [8:0]   frame_seq;
    reg [3:0]   tail;
    reg [31:0]  crc;

    wire last_step = line ? step == 2'd3 : step == 2'd0;

    function [31:0] crc_forward;
        input [31:0]  state;
        input [143:0] bits;
        input integer count;
        integer i;
        reg [31:0] c;
        begin
            c = state;
            for (i = count - 1; i >= 0; i = i - 1)
                c = {c[30:0], 1'b0} ^ ((c[31] ^ bits[i]) ? POLY : 32'd0);
            crc_forward = c;
        end
    endfunction

    // verilator lint_off UNUSEDSIGNAL
    // The sequence and check fields arrive as zero and are replaced, and the
    // unit count is 17 or 4.
    wire [8:0]  seq_unused   = frm_bits[607:599];
    wire [31:0] check_unused = frm_bits[31:0];
    wire [3:0]  units_unused = frm_units[3:0];
    // verilator lint_on UNUSEDSIGNAL

    assign frm_ready = !rst && !window_full && (!busy || last_step);
    assign accept    = frm_valid && frm_ready;
    // A frame has 17 units or 4, so bit 4 alone tells a line
    assign open_line = frm_units[4];

    // Take a frame
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            busy <= 1'b0;
            line <= 1'b0;
            step <= 2'd0;
        end else if (accept) begin
            busy <= 1'b1;
            line <= open_line;
            step <= 2'd0;
        end else if (busy) begin
            busy <= !last_step;
            step <= step + 2'd1;
        end
    end

    wire [611:32] frame_in = {frm_bits[611:608], seq, frm_bits[598:32]};

    always @(posedge clk) begin
        if (accept) begin
            frame_seq <= seq;
            tail      <= open_line ? frame_in[35:32] : frame_in[503:500];
        end
    end

    // Register the load condition (!busy || last_step) a cycle ahead, one
    // kept copy per unit of the word registers, so that no net selects all
    // 576 bits. The testbench checks every copy against the condition.
    localparam COPIES = 15;

    wire load_next = accept ? !open_line :
                     busy && !last_step ? line && step == 2'd2 : 1'b1;

    reg [COPIES-1:0] load;

    genvar copy;
    generate
        for (copy = 0; copy < COPIES; copy = copy + 1) begin : load_copy
            (* keep *)
            always @(posedge clk or posedge rst) begin
                if (rst)
                    load[copy] <= 1'b1;
                else
                    load[copy] <= load_next;
            end
        end
    endgenerate

    // Write word 0 on acceptance and shift words 1 to 3 out one per step.
    // The frame is loaded whenever the build could accept, because a load
    // that is not accepted is never written.
    reg [431:0] rest;

    genvar u;
    generate
        for (u = 0; u < 4; u = u + 1) begin : word_unit
            assign word_units[143-36*u -: 36] = load[8+u] ? frame_in[611-36*u -: 36]
                                                          : rest[431-36*u -: 36];

            always @(posedge clk) begin
                rest[431-36*u -: 36] <= load[u]   ? frame_in[467-36*u -: 36] : rest[287-36*u -: 36];
                rest[287-36*u -: 36] <= load[4+u] ? frame_in[323-36*u -: 36] : rest[143-36*u -: 36];
                rest[143-36*u -: 36] <= frame_in[179-36*u -: 36];
            end
        end
    endgenerate

    assign word_write = accept || (busy && line && step != 2'd3);
    assign word_seq   = load[12] ? seq : frame_seq;
    assign word_index = load[13] ? 2'd0 : step + 2'd1;

    always @(posedge clk) begin
        word_held <= word_units;
    end

    // Fold each word into the CRC as it is written. Each check bit is one
    // parity over the state and data bits that feed it, so synthesis sees
    // a flat XOR tree. A line then adds its 4 tail bits. A short frame
    // covers only the first 112 bits of its word, so its check takes the
    // last 32 bits back out of the state.
    function [31:0] crc_backward;
        input [31:0]  state;
        input integer count;
        integer i;
        reg [31:0] c;
        reg        top;
        begin
            c = state;
            for (i = 0; i < count; i = i + 1) begin
                top = c[0];
                c = (c ^ (top ? POLY : 32'd0)) >> 1;
                c[31] = top;
            end
            crc_backward = c;
        end
    endfunction

    // Responses of the word step, the tail step and the short check to
    // each input bit, state bits last
    function [176*32-1:0] word_responses;
        input integer unused;
        integer k;
        begin
            for (k = 0; k < 32; k = k + 1)
                word_responses[32*(144+k) +: 32] = crc_forward(32'd1 << k, 144'd0, 144);
            for (k = 0; k < 144; k = k + 1)
                word_responses[32*k +: 32] = crc_forward(32'd0, 144'd1 << k, 144);
        end
    endfunction

    function [36*32-1:0] tail_responses;
        input integer unused;
        integer k;
        begin
            for (k = 0; k < 32; k = k + 1)
                tail_responses[32*(4+k) +: 32] = crc_forward(32'd1 << k, 144'd0, 4);
            for (k = 0; k < 4; k = k + 1)
                tail_responses[32*k +: 32] = crc_forward(32'd0, 144'd1 << k, 4);
        end
    endfunction

    function [64*32-1:0] short_responses;
        input integer unused;
        integer k;
        begin
            for (k = 0; k < 32; k = k + 1) begin
                short_responses[32*(32+k) +: 32] = crc_backward(32'd1 << k, 32);
                short_responses[32*k +: 32] =
                    crc_backward(crc_forward(32'd0, 144'd1 << k, 32), 32);
            end
        end
    endfunction

    localparam [176*32-1:0] WORD_RESPONSES  = word_responses(0);
    localparam [36*32-1:0]  TAIL_RESPONSES  = tail_responses(0);
    localparam [64*32-1:0]  SHORT_RESPONSES = short_responses(0);
    localparam [31:0]       WORD_START      = crc_forward(32'hFFFFFFFF, 144'd0, 144);

    function [175:0] crc_column;
        input [176*32-1:0] responses;
        input integer bit_index;
        integer k;
        begin
            for (k = 0; k < 176; k = k + 1)
                crc_column[k] = responses[32*k + bit_index];
        end
    endfunction

    wire [31:0] crc_state = load[14] ? 32'd0 : crc;
    wire [31:0] crc_next;
    wire [31:0] line_check;
    wire [31:0] short_check;

    genvar b;
    generate
        for (b = 0; b < 32; b = b + 1) begin : check_bit
            localparam [175:0] WORD_TAPS  = crc_column(WORD_RESPONSES, b);
            localparam [175:0] TAIL_TAPS  = crc_column({4480'd0, TAIL_RESPONSES}, b);
            localparam [175:0] SHORT_TAPS = crc_column({3584'd0, SHORT_RESPONSES}, b);

            assign crc_next[b]    = ^({crc_state, word_units} & WORD_TAPS) ^ (load[14] & WORD_START[b]);
            assign line_check[b]  = ^({crc, tail} & TAIL_TAPS[35:0]);
            assign short_check[b] = ^({crc, word_held[31:0]} & SHORT_TAPS[63:0]);
        end
    endgenerate

    always @(posedge clk) begin
        if (word_write)
            crc <= crc_next;
    end

    // Write the unit that carries the check last
    assign close_write = busy && last_step;
    assign close_seq   = frame_seq;
    assign close_unit  = {tail, line ? line_check : short_check};

endmodule
