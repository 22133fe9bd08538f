// Registered-head FIFO test
module tb_core_fifo;

    reg         clk = 1'b0;
    reg         rst = 1'b1;
    reg         push = 1'b0;
    reg         pop = 1'b0;
    reg  [15:0] push_data = 16'd0;
    wire [15:0] head;
    wire        empty;
    wire [3:0]  count;

    core_fifo #(.WIDTH(16), .DEPTH_LOG2(3), .HEAD_REG(1)) dut (
        .clk(clk), .rst(rst), .push(push), .push_data(push_data), .pop(pop),
        .head(head), .empty(empty), .count(count)
    );

    always #5 clk = ~clk;

    // Reference queue
    reg [15:0] model [0:7];
    integer    model_count = 0;
    integer    cycle, i, errors = 0, pushes = 0, pops = 0, both = 0, full_seen = 0;
    integer    push_chance;

    initial begin
        repeat (3) @(posedge clk);
        #1 rst = 1'b0;

        for (cycle = 0; cycle < 20000; cycle = cycle + 1) begin
            // Drift between filling and draining phases
            push_chance = ((cycle / 500) % 2 == 0) ? 70 : 30;
            push = (model_count < 8) && ($urandom % 100 < push_chance);
            pop = (model_count > 0) && ($urandom % 100 < 50);
            push_data = $urandom;
            @(posedge clk);

            // Update the reference
            if (pop) begin
                for (i = 0; i < 7; i = i + 1)
                    model[i] = model[i + 1];
                model_count = model_count - 1;
                pops = pops + 1;
            end
            if (push) begin
                model[model_count] = push_data;
                model_count = model_count + 1;
                pushes = pushes + 1;
            end
            if (push && pop) both = both + 1;
            if (model_count == 8) full_seen = full_seen + 1;
            #1;

            // Compare after the edge
            if (count != model_count[3:0] || empty != (model_count == 0) ||
                (model_count != 0 && head != model[0])) begin
                if (errors < 10)
                    $display("tb_core_fifo: ERROR cycle %0d count %0d/%0d head %04x/%04x", cycle,
                             count, model_count, head, model[0]);
                errors = errors + 1;
            end
            if (cycle % 5000 == 4999)
                $display("tb_core_fifo: %0d cycles, %0d pushes, %0d pops", cycle + 1, pushes, pops);
        end

        if (errors == 0 && both > 0 && full_seen > 0)
            $display("tb_core_fifo: PASS, %0d pushes, %0d with a pop, full %0d times", pushes,
                     both, full_seen);
        else
            $display("tb_core_fifo: FAIL, %0d errors", errors);
        $finish;
    end

endmodule
