// Replay buffer
module tx_replay_buffer (
    input  wire         clk,

    input  wire         open_write,
    input  wire [8:0]   open_seq,
    input  wire         open_line,

    input  wire         word_write,
    input  wire [8:0]   word_seq,
    input  wire [1:0]   word_index,
    input  wire [143:0] word_units,

    input  wire         close_write,
    input  wire [8:0]   close_seq,
    input  wire [35:0]  close_unit,

    input  wire [8:0]   read_seq,
    input  wire [1:0]   read_index,
    output wire [143:0] read_units,
    output reg  [35:0]  read_check,

    input  wire [8:0]   length_next_seq,
    output wire         length_next,
    input  wire [8:0]   length_ack_seq,
    output wire         length_ack
);

    // Words 0 to 3 of a slot sit at four addresses of the word RAMs, so a
    // read returns the four units that the sender sends together. Each RAM
    // is 2048 x 9 and holds a quarter unit of every word, which needs no
    // output multiplexer. The unit with the check (unit 16 of a line, unit
    // 3 of a short frame) has a RAM of its own, so the two write ports
    // never meet. A read of a word on the edge that writes it returns old
    // data, and the sender then takes the word from the frame build.
    wire [10:0] write_address = {word_seq, word_index};
    wire [10:0] read_address  = {read_seq, read_index};

    genvar p;
    generate
        for (p = 0; p < 16; p = p + 1) begin : word_ram
            (* no_rw_check *)
            reg [8:0] slots [0:2047];
            reg [8:0] data;

            always @(posedge clk) begin
                if (word_write)
                    slots[write_address] <= word_units[143-9*p -: 9];
            end

            always @(posedge clk) begin
                data <= slots[read_address];
            end

            assign read_units[143-9*p -: 9] = data;
        end
    endgenerate

    (* no_rw_check *)
    reg [35:0] check_slots [0:511];

    always @(posedge clk) begin
        if (close_write)
            check_slots[close_seq] <= close_unit;
    end

    always @(posedge clk) begin
        read_check <= check_slots[read_seq];
    end

    // Keep each slot's length where the sender can see it at once, with one
    // read port for each place that send_seq can move to. The table is held
    // in LUT RAM because synthesis otherwise folds the sender's bypass and
    // read registers into block RAM, whose 4 ns output delay then opens the
    // start path.
    (* no_rw_check, ram_style = "distributed" *)
    reg line_table [0:511];

    always @(posedge clk) begin
        if (open_write)
            line_table[open_seq] <= open_line;
    end

    assign length_next = line_table[length_next_seq];
    assign length_ack  = line_table[length_ack_seq];

endmodule
