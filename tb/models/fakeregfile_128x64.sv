// Simulation model of the kit's two-port 128x64 register file
// A read is registered at rclk and holds while ren_in is low. A read of the
// row that is written at the same instant returns X, so that a bench sees
// any such collision.
module fakeregfile_128x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out
);

  logic [63:0] mem [128];
  realtime write_time = -1.0;
  realtime read_time = -1.0;
  logic [6:0] write_row;
  logic [6:0] read_row;

  always @(posedge wclk) begin
    if (wen_in) begin
      write_time = $realtime;
      write_row = waddr_in;
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      if (read_time == $realtime && read_row == waddr_in) begin
        rdata_out <= 'x;
      end
    end
  end

  always @(posedge rclk) begin
    if (ren_in) begin
      read_time = $realtime;
      read_row = raddr_in;
      if (write_time == $realtime && write_row == raddr_in) begin
        rdata_out <= 'x;
      end else begin
        rdata_out <= mem[raddr_in];
      end
    end
  end

endmodule
