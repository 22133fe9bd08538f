// Small synchronous FIFO

module core_fifo #(
    parameter WIDTH = 8,
    parameter DEPTH_LOG2 = 4,
    parameter FLOPS = 0,
    parameter HEAD_REG = 0
) (
    input  wire             clk,
    input  wire             rst,
    input  wire             push,
    input  wire [WIDTH-1:0] push_data,
    input  wire             pop,
    output wire [WIDTH-1:0] head,
    output wire             empty,
    output reg  [DEPTH_LOG2:0] count
);

    localparam DEPTH = 1 << DEPTH_LOG2;

    reg [DEPTH_LOG2-1:0] write_ptr;
    reg [DEPTH_LOG2-1:0] read_ptr;

    assign empty = (count == 0);

    always @(posedge clk or posedge rst) begin
        if (rst)
            count <= 0;
        else
            count <= count + {{DEPTH_LOG2{1'b0}}, push} - {{DEPTH_LOG2{1'b0}}, pop};
    end

    generate
        if (HEAD_REG) begin : head_reg
            // Keep the head in a register in front of the LUT RAM, so that
            // its users see no RAM read and no slot select. A push into an
            // empty FIFO, or into one that is popped down to its head, loads
            // the head register directly.
            reg [WIDTH-1:0] slots [0:DEPTH-1];
            reg [WIDTH-1:0] head_word;
            wire            head_valid = (count != 0);
            wire            ram_empty = (count <= 1);
            wire            advance = pop & ~ram_empty;
            wire            bypass = push & (~head_valid | (pop & ram_empty));
            wire            store = push & ~bypass;

            assign head = head_word;

            always @(posedge clk) begin
                if (store)
                    slots[write_ptr] <= push_data;
                if (bypass)
                    head_word <= push_data;
                else if (advance)
                    head_word <= slots[read_ptr];
            end

            always @(posedge clk or posedge rst) begin
                if (rst) begin
                    write_ptr <= 0;
                    read_ptr <= 0;
                end else begin
                    if (store)
                        write_ptr <= write_ptr + 1'b1;
                    if (advance)
                        read_ptr <= read_ptr + 1'b1;
                end
            end
        end else begin : plain
            // Hold the slots in flip-flops where the head feeds a slow path,
            // since a LUT RAM read costs about 3 ns
            if (FLOPS) begin : flops
                (* ram_style = "logic" *)
                reg [WIDTH-1:0] slots [0:DEPTH-1];
                assign head = slots[read_ptr];
                always @(posedge clk) begin
                    if (push)
                        slots[write_ptr] <= push_data;
                end
            end else begin : lut_ram
                reg [WIDTH-1:0] slots [0:DEPTH-1];
                assign head = slots[read_ptr];
                always @(posedge clk) begin
                    if (push)
                        slots[write_ptr] <= push_data;
                end
            end

            always @(posedge clk or posedge rst) begin
                if (rst) begin
                    write_ptr <= 0;
                    read_ptr <= 0;
                end else begin
                    if (push)
                        write_ptr <= write_ptr + 1'b1;
                    if (pop)
                        read_ptr <= read_ptr + 1'b1;
                end
            end
        end
    endgenerate

endmodule
