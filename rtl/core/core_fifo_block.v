// Block RAM FIFO with the head shown ahead

module core_fifo_block #(
    parameter WIDTH = 10,
    parameter ADDR_BITS = 10
) (
    input  wire             clk,
    input  wire             rst,
    input  wire             push,
    input  wire [WIDTH-1:0] push_data,
    input  wire             pop,
    output wire [WIDTH-1:0] head,
    output wire             head_valid
);

    reg  [ADDR_BITS-1:0] write_ptr;
    reg  [ADDR_BITS-1:0] read_ptr;
    reg  [ADDR_BITS:0]   stored;
    reg                  fetching;
    wire [WIDTH-1:0]     fetched;

    // Two-entry buffer in front of the RAM
    reg [WIDTH-1:0] buffer0, buffer1;
    reg             valid0, valid1;

    core_ram #(.WIDTH(WIDTH), .ADDR_BITS(ADDR_BITS), .OUTPUT_REG(0)) storage (
        .clk(clk), .write_enable(push), .write_addr(write_ptr), .write_data(push_data),
        .read_addr(read_ptr), .read_data(fetched)
    );

    assign head = buffer0;
    assign head_valid = valid0;

    // Fetch only while the buffer has room for the word on its way
    wire [1:0] held = {1'b0, valid0} + {1'b0, valid1} - {1'b0, pop & valid0};
    wire       fetch = (stored != 0) & (held + {1'b0, fetching} < 2'd2);

    reg [WIDTH-1:0] next0, next1;
    reg             next_valid0, next_valid1;

    always @(*) begin
        next0 = buffer0;
        next1 = buffer1;
        next_valid0 = valid0;
        next_valid1 = valid1;
        if (pop & valid0) begin
            next0 = buffer1;
            next_valid0 = valid1;
            next_valid1 = 1'b0;
        end
        if (fetching) begin
            if (!next_valid0) begin
                next0 = fetched;
                next_valid0 = 1'b1;
            end else begin
                next1 = fetched;
                next_valid1 = 1'b1;
            end
        end
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            write_ptr <= 0;
            read_ptr <= 0;
            stored <= 0;
            fetching <= 1'b0;
            valid0 <= 1'b0;
            valid1 <= 1'b0;
        end else begin
            if (push)
                write_ptr <= write_ptr + 1'b1;
            if (fetch)
                read_ptr <= read_ptr + 1'b1;
            stored <= stored + {{ADDR_BITS{1'b0}}, push} - {{ADDR_BITS{1'b0}}, fetch};
            fetching <= fetch;
            valid0 <= next_valid0;
            valid1 <= next_valid1;
        end
    end

    always @(posedge clk) begin
        buffer0 <= next0;
        buffer1 <= next1;
    end

endmodule
