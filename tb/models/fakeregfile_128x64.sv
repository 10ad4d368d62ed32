// Simulation model of the kit's two-port 128x64 register file
// A read is registered at rclk and holds while ren_in is low. A read of the
// row that is written at the same instant makes the read data X, and is an
// error once each port has been idle at one of its edges. Before that the
// enables come from flops that have not yet been reset, as in a gate-level
// run that starts from random or all-ones state.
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
  logic [63:0] read_word;
  realtime write_time;
  realtime read_time;
  logic [6:0] write_row;
  logic [6:0] read_row;
  int unsigned read_count;
  int unsigned write_hit_count;
  logic read_hit;
  logic read_idle_seen;
  logic write_idle_seen;

  initial begin
    read_idle_seen = 1'b0;
    write_idle_seen = 1'b0;
    write_time = -1.0;
    read_time = -1.0;
    read_count = 0;
    write_hit_count = '1;
    read_hit = 1'b0;
  end

  // Write port
  always @(posedge wclk) begin
    if (!wen_in) begin
      write_idle_seen = 1'b1;
    end
    if (wen_in) begin
      write_time = $realtime;
      write_row = waddr_in;
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      if (read_time == $realtime && read_row == waddr_in) begin
        write_hit_count = read_count;
      end
      if (read_time == $realtime && read_row == waddr_in && read_idle_seen && write_idle_seen) begin
        $error("fakeregfile_128x64 %m: row %0d read and written at one instant", waddr_in);
      end
    end
  end

  // Read port
  always @(posedge rclk) begin
    if (!ren_in) begin
      read_idle_seen = 1'b1;
    end
    if (ren_in) begin
      read_count = read_count + 1;
      read_time = $realtime;
      read_row = raddr_in;
      read_hit = write_time == $realtime && write_row == raddr_in;
      if (read_hit && read_idle_seen && write_idle_seen) begin
        $error("fakeregfile_128x64 %m: row %0d read and written at one instant", raddr_in);
      end
      read_word <= mem[raddr_in];
    end
  end

  assign rdata_out = (read_hit || write_hit_count == read_count) ? 'x : read_word;

endmodule
