// Board controller QSPI master
`timescale 1ps/1ps
module qspi_model (
  output reg       qspi_sck,
  output reg       qspi_cs_n,
  inout  wire [3:0] qspi_io
);
  import tb_pkg::*;

  localparam integer HALF = 40000;

  reg [3:0] drive_value = 4'd0;
  reg       drive_enable = 1'b0;
  reg       busy = 1'b0;

  // Time with qspi_cs_n high after a transaction, at least 80 ns, and the
  // half period of qspi_sck
  integer   gap = 4 * HALF;
  integer   half = HALF;

  assign qspi_io = drive_enable ? drive_value : 4'bzzzz;

  initial begin
    qspi_sck = 1'b0;
    qspi_cs_n = 1'b1;
  end

  // Shift out nibbles, set on the falling edge and sampled on the rising one
  task automatic send_nibbles(input [63:0] bits, input integer count);
    begin
      drive_enable = 1'b1;
      for (integer i = count - 1; i >= 0; i = i - 1) begin
        drive_value = bits[4 * i +: 4];
        #(half) qspi_sck = 1'b1;
        #(half) qspi_sck = 1'b0;
      end
    end
  endtask

  // Take the port in turn. The check is repeated after every wake-up,
  // because two callers can be woken by the same release.
  task automatic claim();
    begin
      while (busy) @(busy);
      busy = 1'b1;
    end
  endtask

  task automatic write_register(input [23:0] address, input [31:0] data);
    begin
      claim();
      qspi_cs_n = 1'b0;
      send_nibbles({8'h02, address, data}, 16);
      drive_enable = 1'b0;
      #(half) qspi_cs_n = 1'b1;
      #(gap);
      busy = 1'b0;
    end
  endtask

  task automatic read_register(input [23:0] address, output [31:0] data);
    begin
      claim();
      qspi_cs_n = 1'b0;
      send_nibbles({32'd0, 8'h0B, address}, 8);
      drive_enable = 1'b0;
      repeat (8) begin
        #(half) qspi_sck = 1'b1;
        #(half) qspi_sck = 1'b0;
      end
      data = 32'd0;
      for (integer i = 0; i < 8; i = i + 1) begin
        #(half) qspi_sck = 1'b1;
        if (^qspi_io === 1'bx)
          fail("qspi", $sformatf("read of %06h sees %b on qspi_io", address, qspi_io));
        data = {data[27:0], qspi_io};
        #(half) qspi_sck = 1'b0;
      end
      #(half) qspi_cs_n = 1'b1;
      #(gap);
      busy = 1'b0;
    end
  endtask

endmodule
