// Record stream from the frame store
module rx_reader (
    input  wire         clk,
    input  wire         rst,
    input  wire [7:0]   published,
    output reg  [7:0]   read_count,
    output wire [7:0]   frames_waiting,

    output wire         read_enable,
    output wire [8:0]   read_address,
    input  wire [130:0] read_data,

    output wire         rec_valid,
    input  wire         rec_ready,
    output wire [127:0] rec_data,
    output wire         rec_in_order,
    output wire         rec_frame_last
);

    reg [1:0] slot;
    reg       loaded;

    wire available = published != read_count;

    // Two stream registers take the records from the RAM output register,
    // so that the coalescer sees flip-flops and its ready stays beside them.
    // The RAM sits at the left edge and the coalescer mid-die, and the
    // handshake through the RAM output was a path there and back.
    reg  [130:0] held [0:1];
    reg  [1:0]   held_count;
    reg          held_first;
    reg          held_next;

    wire ram_valid = loaded && read_data[128];
    wire held_full = held_count == 2'd2;
    wire push      = ram_valid && !held_full;
    wire pop       = held_count != 2'd0 && rec_ready;

    // Advance the RAM output when it is empty, holds an empty slot, or moves on
    wire advance = !ram_valid || !held_full;

    assign read_enable    = advance && available;
    assign read_address   = {read_count[6:0], slot};
    assign frames_waiting = published - read_count;

    assign rec_valid      = held_count != 2'd0;
    assign rec_in_order   = rec_valid && held[held_first][129];
    assign rec_frame_last = rec_valid && held[held_first][130];
    assign rec_data       = held[held_first][127:0];

    // Read all four slots of each frame, then release it
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            slot       <= 2'd0;
            loaded     <= 1'b0;
            read_count <= 8'd0;
        end else if (advance) begin
            loaded <= available;
            if (available) begin
                slot <= slot + 2'd1;
                if (slot == 2'd3)
                    read_count <= read_count + 8'd1;
            end
        end
    end

    // Count and point the stream registers
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            held_count <= 2'd0;
            held_first <= 1'b0;
            held_next  <= 1'b0;
        end else begin
            held_count <= held_count + {1'b0, push} - {1'b0, pop};
            if (pop)
                held_first <= !held_first;
            if (push)
                held_next <= !held_next;
        end
    end

    always @(posedge clk) begin
        if (push)
            held[held_next] <= read_data;
    end

endmodule
