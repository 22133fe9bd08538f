// Error log
module error_log (
    input  wire        clk,
    input  wire        rst,

    input  wire        log_valid,
    input  wire [98:0] log_entry,
    input  wire [1:0]  log_lost,

    input  wire        creg_req,
    input  wire        creg_we,
    input  wire [23:0] creg_addr,
    output reg         creg_ack,
    output reg  [31:0] creg_rdata
);

    reg [98:0] store [0:511];
    reg [98:0] store_q;
    reg [9:0]  write_ptr;
    reg [9:0]  read_ptr;
    reg        fetching;
    reg        head_valid;
    reg [98:0] head;
    reg        lost;
    reg [31:0] lost_count;

    wire [9:0] stored = write_ptr - read_ptr;
    wire [9:0] held   = stored + {9'd0, head_valid} + {9'd0, fetching};
    wire       accept = log_valid && held != 10'd512;
    reg        pop;
    wire       fetch  = !fetching && stored != 10'd0 && (!head_valid || pop);
    wire [2:0] losses = {1'b0, log_lost} + {2'd0, log_valid && !accept};

    // Write and read the entry RAM
    always @(posedge clk) begin
        if (accept)
            store[write_ptr[8:0]] <= log_entry;
        if (fetch)
            store_q <= store[read_ptr[8:0]];
    end

    // Register the pop decode, because the bus bridge sits beside the QSPI
    // pins and the entry RAM in the outer EBR row. The head moves a cycle
    // after the write is acknowledged, long before the next access arrives
    // through the bridge.
    always @(posedge clk or posedge rst) begin
        if (rst)
            pop <= 1'b0;
        else
            pop <= creg_req && creg_we && creg_addr == 24'h000084;
    end

    // Keep the oldest entry in a register
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            write_ptr  <= 10'd0;
            read_ptr   <= 10'd0;
            fetching   <= 1'b0;
            head_valid <= 1'b0;
            head       <= 99'd0;
            lost       <= 1'b0;
            lost_count <= 32'd0;
        end else begin
            if (accept)
                write_ptr <= write_ptr + 10'd1;
            if (fetch)
                read_ptr <= read_ptr + 10'd1;
            fetching <= fetch;
            if (fetching && !pop) begin
                head_valid <= 1'b1;
                head       <= store_q;
            end else if (pop) begin
                head_valid <= 1'b0;
                head       <= 99'd0;
            end
            if (pop)
                lost <= 1'b0;
            if (losses != 3'd0)
                lost <= 1'b1;
            lost_count <= lost_count + {29'd0, losses};
        end
    end

    // Answer register accesses
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            creg_ack   <= 1'b0;
            creg_rdata <= 32'd0;
        end else begin
            creg_ack   <= creg_req && (creg_addr == 24'h000044 ||
                                       (creg_addr >= 24'h000080 && creg_addr <= 24'h000094));
            creg_rdata <= 32'd0;
            if (creg_req && !creg_we) begin
                case (creg_addr)
                    24'h000044: creg_rdata <= lost_count;
                    24'h000080: creg_rdata <= {lost, 21'd0, held};
                    24'h000088: creg_rdata <= {13'd0, head[18:0]};
                    24'h00008C: creg_rdata <= {16'd0, head[34:19]};
                    24'h000090: creg_rdata <= head[98:67];
                    24'h000094: creg_rdata <= head[66:35];
                    default: ;
                endcase
            end
        end
    end

endmodule
