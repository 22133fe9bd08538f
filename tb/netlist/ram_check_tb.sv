// Block RAM shapes against the cell model
`timescale 1ns/1ps
module ram_check_tb;

  reg clk = 1'b0;
  reg read_clk = 1'b0;
  always #5 clk = ~clk;
  always #7 read_clk = ~read_clk;

  reg [63:0] lfsr = 64'h0123_4567_89AB_CDEF;
  reg [3:0]  write = 4'd0;
  reg [10:0] address_a = 11'd0;
  reg [10:0] address_b = 11'd0;
  reg [71:0] data_a = 72'd0;
  reg [71:0] data_b = 72'd0;
  reg        read_enable = 1'b0;

  wire [11:0] narrow_out;
  wire [35:0] wide_out;
  wire [17:0] line_out;
  wire [23:0] control_a_out;
  wire [23:0] control_b_out;
  wire [43:0] link_a_out;
  wire [43:0] link_b_out;
  wire [71:0] frame_out;

  ram_check dut (.*);

  // Step a 64-bit LFSR
  function automatic [63:0] step(input [63:0] value);
    step = {value[62:0], value[63] ^ value[62] ^ value[60] ^ value[59]};
  endfunction

  // Drive random traffic on a few addresses so that reads meet earlier writes
  integer cycle;
  initial begin
    for (cycle = 0; cycle < 20000; cycle = cycle + 1) begin
      @(negedge clk);
      for (integer i = 0; i < 8; i = i + 1) lfsr = step(lfsr);
      write = lfsr[3:0];
      address_a = {lfsr[4] ? lfsr[15:9] : 7'd0, lfsr[8:5]};
      address_b = {lfsr[16] ? lfsr[27:21] : 7'd0, lfsr[20:17]};
      data_a = {lfsr[63:56], lfsr};
      data_b = {lfsr[7:0], ~lfsr};
      read_enable = lfsr[30];
      $display("%0d %h %h %h %h %h %h %h %h", cycle, narrow_out, wide_out, line_out, control_a_out,
               control_b_out, link_a_out, link_b_out, frame_out);
    end
    $finish;
  end

endmodule
