// Two-port 128x64 register file, write on one clock and read on another
module sram_2p_128x64 (
  input  logic        scan_en,
  input  logic        write_clk,
  input  logic        write_enable,
  input  logic [6:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic        read_clk,
  input  logic        read_enable,
  input  logic [6:0]  read_addr,
  output logic [63:0] read_data
);

  // The write enable is held off while scan_en is high: during shift the scan
  // chains drive the enable, row and data registers at random, and a write
  // would corrupt the store and collide with reads (seen in the scan shift
  // simulation of run 14, FIFO SRAM row 86).
  logic write_enable_func;
  assign write_enable_func = write_enable & ~scan_en;

  // Every write is a whole row, so the bit mask is tied on
  fakeregfile_128x64 u_mem (
    .wclk      (write_clk),
    .wen_in    (write_enable_func),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rclk      (read_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_addr),
    .rdata_out (read_data)
  );

endmodule
