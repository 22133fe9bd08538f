// RV32I control core
module rv32i_core (
    input  wire        clk,
    input  wire        rst,

    output wire [10:0] program_address,
    input  wire [31:0] program_data,

    output wire [9:0]  data_address,
    output wire [3:0]  data_write,
    output wire [31:0] data_wdata,
    input  wire [31:0] data_rdata,

    output wire [4:0]  reg_read_a,
    output wire [4:0]  reg_read_b,
    input  wire [31:0] reg_data_a,
    input  wire [31:0] reg_data_b,
    output wire        reg_write,
    output wire [4:0]  reg_write_index,
    output wire [31:0] reg_write_data,

    output reg         bus_req,
    output reg         bus_we,
    output reg  [23:0] bus_addr,
    output reg  [31:0] bus_wdata,
    input  wire        bus_ack,
    input  wire [31:0] bus_rdata,

    output reg         halted,
    output reg  [3:0]  halt_cause,
    output reg  [31:0] halt_pc
);

    localparam [2:0] S_FETCH   = 3'd0,
                     S_DECODE  = 3'd1,
                     S_READ    = 3'd2,
                     S_EXECUTE = 3'd3,
                     S_MEMORY  = 3'd4,
                     S_LOAD    = 3'd5,
                     S_BUS     = 3'd6,
                     S_HALT    = 3'd7;

    localparam [3:0] CAUSE_ECALL      = 4'd1,
                     CAUSE_EBREAK     = 4'd2,
                     CAUSE_ILLEGAL    = 4'd3,
                     CAUSE_JUMP_ALIGN = 4'd4,
                     CAUSE_DATA_ALIGN = 4'd5,
                     CAUSE_ACCESS     = 4'd6;

    localparam [31:0] PROGRAM_END = 32'h0000_2000;

    reg  [2:0]  state;
    reg  [31:0] pc;
    reg  [31:0] next_pc;
    reg  [31:0] instruction;
    reg  [31:0] operand_a;
    reg  [31:0] operand_b;
    reg  [31:0] immediate;
    reg  [31:0] result;
    reg  [12:0] address;
    reg         write_pending;
    reg  [3:0]  trap_cause;
    reg         in_program;

    // Decoded instruction
    reg is_lui, is_auipc, is_jal, is_jalr, is_branch, is_load, is_store;
    reg is_op, writes_rd;

    wire [6:0] opcode = instruction[6:0];
    wire [2:0] funct3 = instruction[14:12];
    wire [6:0] funct7 = instruction[31:25];
    wire [4:0] rd     = instruction[11:7];

    // Program memory serves fetches and constant loads
    assign program_address = state == S_MEMORY ? address[12:2] : pc[12:2];

    // Register file, written as the next instruction is fetched
    assign reg_read_a      = program_data[19:15];
    assign reg_read_b      = program_data[24:20];
    assign reg_write       = state == S_FETCH && write_pending;
    assign reg_write_index = rd;
    assign reg_write_data  = result;

    // Data memory write with byte enables
    wire is_byte = funct3[1:0] == 2'b00;
    wire is_half = funct3[1:0] == 2'b01;
    wire [3:0] byte_mask = is_byte ? 4'b0001 << address[1:0] :
                           is_half ? 4'b0011 << address[1:0] : 4'b1111;

    assign data_address = address[11:2];
    assign data_write   = (state == S_MEMORY && is_store && !in_program) ? byte_mask : 4'b0000;
    assign data_wdata   = is_byte ? {4{operand_b[7:0]}} :
                          is_half ? {2{operand_b[15:0]}} : operand_b;

    // Decode the immediate and find illegal encodings
    reg [31:0] decoded_immediate;
    reg        legal;

    always @(*) begin
        case (opcode)
            7'b0110111, 7'b0010111:
                decoded_immediate = {instruction[31:12], 12'd0};
            7'b1101111:
                decoded_immediate = {{12{instruction[31]}}, instruction[19:12], instruction[20],
                                     instruction[30:21], 1'b0};
            7'b1100011:
                decoded_immediate = {{20{instruction[31]}}, instruction[7], instruction[30:25],
                                     instruction[11:8], 1'b0};
            7'b0100011:
                decoded_immediate = {{21{instruction[31]}}, instruction[30:25], instruction[11:7]};
            default:
                decoded_immediate = {{21{instruction[31]}}, instruction[30:20]};
        endcase

        case (opcode)
            7'b0110111, 7'b0010111, 7'b1101111:
                legal = 1'b1;
            7'b1100111:
                legal = funct3 == 3'b000;
            7'b1100011:
                legal = funct3[2:1] != 2'b01;
            7'b0000011:
                legal = funct3 != 3'b011 && funct3[2:1] != 2'b11;
            7'b0100011:
                legal = funct3[2] == 1'b0 && funct3[1:0] != 2'b11;
            7'b0010011:
                legal = funct3 == 3'b001 ? funct7 == 7'b0000000 :
                        funct3 == 3'b101 ? (funct7 == 7'b0000000 || funct7 == 7'b0100000) : 1'b1;
            7'b0110011:
                legal = funct7 == 7'b0000000 ||
                        (funct7 == 7'b0100000 && (funct3 == 3'b000 || funct3 == 3'b101));
            7'b0001111:
                legal = funct3 == 3'b000;
            default:
                legal = 1'b0;
        endcase
        if (instruction[1:0] != 2'b11)
            legal = 1'b0;
    end

    // Execute
    wire [31:0] operand_b_or_immediate = (is_op || is_branch) ? operand_b : immediate;
    wire        subtract = is_op && funct7[5] && funct3 == 3'b000;
    wire [31:0] adder_a  = (is_auipc || is_jal || is_branch) ? pc : operand_a;
    wire [31:0] adder_b  = is_op ? operand_b : immediate;
    wire [31:0] sum      = subtract ? adder_a - adder_b : adder_a + adder_b;
    wire [31:0] pc_plus4 = pc + 32'd4;

    wire        less_signed   = $signed(operand_a) < $signed(operand_b_or_immediate);
    wire        less_unsigned = operand_a < operand_b_or_immediate;
    wire        equal         = operand_a == operand_b;
    wire [4:0]  shift         = operand_b_or_immediate[4:0];
    wire [31:0] shift_left    = operand_a << shift;
    wire [31:0] shift_logical = operand_a >> shift;
    wire [31:0] shift_arith   = $signed(operand_a) >>> shift;
    wire [31:0] shift_right   = funct7[5] ? shift_arith : shift_logical;

    reg taken;

    always @(*) begin
        case (funct3)
            3'b000:  taken = equal;
            3'b001:  taken = !equal;
            3'b100:  taken = less_signed;
            3'b101:  taken = !less_signed;
            3'b110:  taken = less_unsigned;
            default: taken = !less_unsigned;
        endcase
    end

    reg [31:0] alu_result;

    always @(*) begin
        case (funct3)
            3'b000:  alu_result = sum;
            3'b001:  alu_result = shift_left;
            3'b010:  alu_result = {31'd0, less_signed};
            3'b011:  alu_result = {31'd0, less_unsigned};
            3'b100:  alu_result = operand_a ^ operand_b_or_immediate;
            3'b101:  alu_result = shift_right;
            3'b110:  alu_result = operand_a | operand_b_or_immediate;
            default: alu_result = operand_a & operand_b_or_immediate;
        endcase
    end

    wire        jumps      = is_jal || is_jalr || (is_branch && taken);
    wire [31:0] target     = is_jalr ? {sum[31:1], 1'b0} : sum;
    wire        word_size  = funct3[1:0] == 2'b10;
    wire        misaligned = (is_half && sum[0]) || (word_size && sum[1:0] != 2'b00);
    wire        to_program = sum < PROGRAM_END;
    wire        to_data    = sum[31:12] == 20'h00010;
    wire        to_window  = sum[31:24] == 8'h80;
    wire        bad_access = to_program ? is_store :
                             to_data    ? 1'b0 :
                             to_window  ? !word_size : 1'b1;

    // Align load data
    wire [31:0] load_word  = in_program ? program_data : data_rdata;
    wire [15:0] load_half  = address[1] ? load_word[31:16] : load_word[15:0];
    wire [7:0]  load_byte  = address[0] ? load_half[15:8] : load_half[7:0];
    wire [31:0] load_value = is_byte ? {{24{load_byte[7]  && !funct3[2]}}, load_byte} :
                             is_half ? {{16{load_half[15] && !funct3[2]}}, load_half} :
                             load_word;

    // Keep the range checks of the access address off the PC and halt
    // address enables of other instructions
    wire memory_access = is_load || is_store;
    wire fetch_halt    = pc >= PROGRAM_END;
    wire execute_halt  = trap_cause != 4'd0 || (jumps && target[1]);
    wire access_halt   = misaligned || bad_access;

    // Step through the states of one instruction
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            state         <= S_FETCH;
            pc            <= 32'd0;
            next_pc       <= 32'd0;
            instruction   <= 32'd0;
            operand_a     <= 32'd0;
            operand_b     <= 32'd0;
            immediate     <= 32'd0;
            result        <= 32'd0;
            address       <= 13'd0;
            write_pending <= 1'b0;
            trap_cause    <= 4'd0;
            in_program    <= 1'b0;
            is_lui        <= 1'b0;
            is_auipc      <= 1'b0;
            is_jal        <= 1'b0;
            is_jalr       <= 1'b0;
            is_branch     <= 1'b0;
            is_load       <= 1'b0;
            is_store      <= 1'b0;
            is_op         <= 1'b0;
            writes_rd     <= 1'b0;
            bus_req       <= 1'b0;
            halted        <= 1'b0;
            halt_cause    <= 4'd0;
        end else begin
            case (state)
                S_FETCH: begin
                    write_pending <= 1'b0;
                    if (fetch_halt) begin
                        halt_cause <= CAUSE_ACCESS;
                        halted     <= 1'b1;
                        state      <= S_HALT;
                    end else begin
                        state <= S_DECODE;
                    end
                end

                S_DECODE: begin
                    instruction <= program_data;
                    state       <= S_READ;
                end

                S_READ: begin
                    operand_a  <= instruction[19:15] == 5'd0 ? 32'd0 : reg_data_a;
                    operand_b  <= instruction[24:20] == 5'd0 ? 32'd0 : reg_data_b;
                    immediate  <= decoded_immediate;
                    is_lui     <= opcode == 7'b0110111;
                    is_auipc   <= opcode == 7'b0010111;
                    is_jal     <= opcode == 7'b1101111;
                    is_jalr    <= opcode == 7'b1100111;
                    is_branch  <= opcode == 7'b1100011;
                    is_load    <= opcode == 7'b0000011;
                    is_store   <= opcode == 7'b0100011;
                    is_op      <= opcode == 7'b0110011;
                    writes_rd  <= rd != 5'd0 &&
                                  (opcode == 7'b0110111 || opcode == 7'b0010111 ||
                                   opcode == 7'b1101111 || opcode == 7'b1100111 ||
                                   opcode == 7'b0000011 || opcode == 7'b0010011 ||
                                   opcode == 7'b0110011);
                    trap_cause <= instruction == 32'h0000_0073 ? CAUSE_ECALL :
                                  instruction == 32'h0010_0073 ? CAUSE_EBREAK :
                                  legal ? 4'd0 : CAUSE_ILLEGAL;
                    state      <= S_EXECUTE;
                end

                S_EXECUTE: begin
                    address    <= sum[12:0];
                    next_pc    <= jumps ? target : pc_plus4;
                    in_program <= to_program;
                    if (is_lui)
                        result <= immediate;
                    else if (is_auipc)
                        result <= sum;
                    else if (is_jal || is_jalr)
                        result <= pc_plus4;
                    else
                        result <= alu_result;

                    if (execute_halt) begin
                        halt_cause <= trap_cause != 4'd0 ? trap_cause : CAUSE_JUMP_ALIGN;
                        halted     <= 1'b1;
                        state      <= S_HALT;
                    end else if (memory_access) begin
                        if (access_halt) begin
                            halt_cause <= misaligned ? CAUSE_DATA_ALIGN : CAUSE_ACCESS;
                            halted     <= 1'b1;
                            state      <= S_HALT;
                        end else if (to_window) begin
                            bus_req <= 1'b1;
                            state   <= S_BUS;
                        end else begin
                            state <= S_MEMORY;
                        end
                    end else begin
                        pc            <= jumps ? target : pc_plus4;
                        write_pending <= writes_rd;
                        state         <= S_FETCH;
                    end
                end

                S_MEMORY: begin
                    if (is_load) begin
                        state <= S_LOAD;
                    end else begin
                        pc    <= next_pc;
                        state <= S_FETCH;
                    end
                end

                S_LOAD: begin
                    result        <= load_value;
                    pc            <= next_pc;
                    write_pending <= writes_rd;
                    state         <= S_FETCH;
                end

                S_BUS: begin
                    if (bus_ack) begin
                        bus_req       <= 1'b0;
                        result        <= bus_rdata;
                        pc            <= next_pc;
                        write_pending <= writes_rd;
                        state         <= S_FETCH;
                    end
                end

                default: state <= S_HALT;
            endcase
        end
    end

    // Keep the bus payload and the halt address through a reset, so that an
    // access granted as the CPU enters its reset completes unchanged. A
    // window access that halts loads the payload too, which is harmless
    // because it raises no request. The halt address follows the PC until
    // the halt, and it is only read once halted is set.
    always @(posedge clk) begin
        if (state == S_EXECUTE && memory_access && to_window) begin
            bus_we    <= is_store;
            bus_addr  <= sum[23:0];
            bus_wdata <= operand_b;
        end

        if (state != S_HALT)
            halt_pc <= pc;
    end

endmodule
