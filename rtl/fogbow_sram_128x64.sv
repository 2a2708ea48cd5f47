// Accumulator bank, 128 words of 64 bits with one read and one write port.
module fogbow_sram_128x64 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        read,
  input  logic [6:0]  read_addr,
  output logic [63:0] read_data,
  input  logic        write,
  input  logic [6:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  // PORT CLOCKS
  // Each port is clocked only in the cycles that access it. The macro does
  // nothing on an edge with its enable low, and its read port holds its data.
  // A clock pin is about 25 fF, which an ICGx1 drives at 300 ps of slew at SS.
  logic read_clk;
  logic write_clk;

  fogbow_clock_gate #(.DRIVE(8)) u_read_gate (
    .clk         (clk),
    .enable      (read),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  fogbow_clock_gate #(.DRIVE(8)) u_write_gate (
    .clk         (clk),
    .enable      (write),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  fakeregfile_128x64 u_macro (
    .rclk      (read_clk),
    .ren_in    (read),
    .raddr_in  (read_addr),
    .rdata_out (read_data),
    .wclk      (write_clk),
    .wen_in    (write),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

endmodule
