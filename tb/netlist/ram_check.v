// Block RAM shapes of the design
module ram_check (
    input  wire         clk,
    input  wire         read_clk,
    input  wire [3:0]   write,
    input  wire [10:0]  address_a,
    input  wire [10:0]  address_b,
    input  wire [71:0]  data_a,
    input  wire [71:0]  data_b,
    input  wire         read_enable,
    output wire [11:0]  narrow_out,
    output wire [35:0]  wide_out,
    output wire [17:0]  line_out,
    output wire [23:0]  control_a_out,
    output wire [23:0]  control_b_out,
    output wire [43:0]  link_a_out,
    output wire [43:0]  link_b_out,
    output wire [71:0]  frame_out
);

    // Read and write one address, as the far head table
    core_ram #(.WIDTH(12), .ADDR_BITS(11), .OUTPUT_REG(0)) narrow (
        .clk(clk), .write_enable(write[0]), .write_addr(address_a), .write_data(data_a[11:0]),
        .read_addr(address_a), .read_data(narrow_out)
    );

    // Eighteen bits on both ports, as the store data
    core_ram #(.WIDTH(36), .ADDR_BITS(10), .OUTPUT_REG(1)) wide (
        .clk(clk), .write_enable(write[1]), .write_addr(address_a[9:0]), .write_data(data_a[35:0]),
        .read_addr(address_b[9:0]), .read_data(wide_out)
    );

    // Nine bits on both ports, as the line RAM
    core_ram #(.WIDTH(18), .ADDR_BITS(11), .OUTPUT_REG(1)) line (
        .clk(clk), .write_enable(write[2]), .write_addr(address_b), .write_data(data_b[17:0]),
        .read_addr(address_a), .read_data(line_out)
    );

    // Two write ports, as the queue control table
    core_ram_rw #(.WIDTH(24), .ADDR_BITS(11), .OUTPUT_REG(1), .CLEAR(1)) control (
        .clk(clk), .a_write(write[3]), .a_addr(address_a), .a_write_data(data_a[23:0]),
        .a_read_data(control_a_out), .b_write(write[0] && address_a != address_b),
        .b_addr(address_b), .b_write_data(data_b[23:0]), .b_read_data(control_b_out)
    );

    // Two write ports on eighteen bits, as the store links
    core_ram_rw #(.WIDTH(44), .ADDR_BITS(10), .OUTPUT_REG(0)) link (
        .clk(clk), .a_write(write[1]), .a_addr(address_a[9:0]), .a_write_data(data_a[43:0]),
        .a_read_data(link_a_out), .b_write(write[2] && address_a[9:0] != address_b[9:0]),
        .b_addr(address_b[9:0]), .b_write_data(data_b[43:0]), .b_read_data(link_b_out)
    );

    // Thirty-six bits on two clocks, as the receive frame store
    reg [71:0] frames [0:511];
    reg [71:0] frame_read;

    always @(posedge clk)
        if (write[3])
            frames[address_b[8:0]] <= data_b;

    always @(posedge read_clk)
        if (read_enable)
            frame_read <= frames[address_a[8:0]];

    assign frame_out = frame_read;

endmodule
