// Event and queue count merge

module event_merge (
    input  wire        clk,
    input  wire        rst,

    input  wire [4:0]  push,
    input  wire [359:0] push_bits,
    output wire [19:0] counts,

    output reg  [3:0]  qcnt_valid,
    output reg  [10:0] qcnt_queue,
    output reg         evt_valid,
    output reg  [7:0]  evt_code,
    output reg  [10:0] evt_queue,
    output reg  [15:0] evt_index,
    output reg  [31:0] evt_detail
);

    // One queue of eight per source
    wire [4:0]   empty;
    wire [359:0] heads;
    reg  [4:0]   pop;
    reg  [2:0]   turn;

    genvar i;
    generate
        for (i = 0; i < 5; i = i + 1) begin : source
            core_fifo #(.WIDTH(72), .DEPTH_LOG2(3)) queue (
                .clk(clk), .rst(rst), .push(push[i]), .push_data(push_bits[72*i +: 72]),
                .pop(pop[i]), .head(heads[72*i +: 72]), .empty(empty[i]),
                .count(counts[4*i +: 4])
            );
        end
    endgenerate

    // Take the sources in turn, starting after the last one served
    reg [2:0] chosen;
    reg       found;
    integer   step;
    reg [2:0] candidate;
    reg [3:0] sum;
    always @(*) begin
        chosen = 3'd0;
        found = 1'b0;
        for (step = 4; step >= 0; step = step - 1) begin
            sum = {1'b0, turn} + {1'b0, step[2:0]};
            candidate = (sum >= 4'd5) ? sum[2:0] - 3'd5 : sum[2:0];
            if (!empty[candidate]) begin
                chosen = candidate;
                found = 1'b1;
            end
        end
        pop = found ? (5'b00001 << chosen) : 5'd0;
    end

    wire [71:0] item = heads[72*chosen +: 72];

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            turn <= 3'd0;
            qcnt_valid <= 4'd0;
            evt_valid <= 1'b0;
        end else begin
            if (found)
                turn <= (chosen == 3'd4) ? 3'd0 : chosen + 3'd1;
            qcnt_valid <= found ? item[71:68] : 4'd0;
            evt_valid <= found & item[67];
        end
    end

    always @(posedge clk) begin
        qcnt_queue <= item[58:48];
        evt_code <= item[66:59];
        evt_queue <= item[58:48];
        evt_index <= item[47:32];
        evt_detail <= item[31:0];
    end

endmodule
