// 32-to-66 gearbox and block lock for one physical PCS lane.
// Words shift into a 65-bit buffer from the top, and head_q is the buffer
// position of the oldest unused bit. A block is cut in two halves by one
// 34-bit shifter on the buffer: bits 0 to 31 in the cycle whose word completes
// the block, bits 32 to 65 in the next cycle, when the buffer has moved on by
// one word. Blocks are at least two words apart, so the halves never collide,
// and the header is checked in the second cycle in time to slip the next one.
module pcs_gearbox
  import craton_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic [31:0] word,
  input  logic word_valid,
  output logic [65:0] block,
  output logic block_valid,
  output logic block_lock
);

  localparam int BUFFER_BITS = BLOCK_WIDTH - 1;
  localparam int HALF_BITS = BLOCK_WIDTH - PCS_WIDTH;

  // Lock thresholds
  localparam logic [9:0] LOCK_GOOD_LAST = 10'd63;
  localparam logic [6:0] LOCK_BAD_LAST = 7'd64;

  logic buffer_clk;
  logic half_clk;
  logic count_clk;

  logic [BUFFER_BITS-1:0] buffer_q;
  logic [6:0] head_q;
  logic [6:0] head_next;
  logic [4:0] select;
  logic [HALF_BITS-1:0] shifted;
  logic [PCS_WIDTH-1:0] first_half_q;
  logic take;
  logic second_q;
  logic slip;

  logic header_ok;
  logic window_end;
  logic lock_q;
  logic lock_next;
  logic [9:0] header_count_q;
  logic [9:0] header_count_next;
  logic [6:0] invalid_count_q;
  logic [6:0] invalid_count_next;

  // A block completes when its first bit lies in the buffer's low 32
  assign take = word_valid & (head_q[6:5] == 2'b00);

  // Bit buffer
  clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (word_valid),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    buffer_q <= {word, buffer_q[BUFFER_BITS-1:PCS_WIDTH]};
  end

  // Head pointer, 0 to 66
  always_comb begin
    head_next = head_q;
    if (take) begin
      head_next = head_q + 7'd34;
    end else if (word_valid) begin
      head_next = head_q - 7'd32;
    end
    if (slip) begin
      head_next = head_next + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_q <= 7'(BUFFER_BITS);
    end else begin
      head_q <= head_next;
    end
  end

  // Block halves
  // In the second cycle head_q has already moved on by 34, while the block
  // still starts at the old position, which is now head_q - 2 modulo 32.
  assign select = second_q ? head_q[4:0] - 5'd2 : head_q[4:0];
  assign shifted = buffer_q[{2'b00, select} +: HALF_BITS];

  clock_gate u_half_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (half_clk)
  );

  always_ff @(posedge half_clk) begin
    first_half_q <= shifted[PCS_WIDTH-1:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      second_q <= 1'b0;
    end else begin
      second_q <= take;
    end
  end

  assign block = {shifted, first_half_q};
  assign block_valid = second_q;

  // Block lock
  assign header_ok = first_half_q[0] ^ first_half_q[1];
  assign window_end = &header_count_q;
  assign slip = second_q & ~header_ok & (~lock_q | (invalid_count_q == LOCK_BAD_LAST));

  always_comb begin
    lock_next = lock_q;
    header_count_next = header_count_q + 10'd1;
    invalid_count_next = invalid_count_q + {6'd0, ~header_ok};
    if (slip) begin
      lock_next = 1'b0;
      header_count_next = '0;
      invalid_count_next = '0;
    end else if (!lock_q && header_count_q == LOCK_GOOD_LAST) begin
      lock_next = 1'b1;
      header_count_next = '0;
      invalid_count_next = '0;
    end else if (lock_q && window_end) begin
      header_count_next = '0;
      invalid_count_next = '0;
    end
  end

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (second_q | rst),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (rst) begin
      lock_q <= 1'b0;
      header_count_q <= '0;
      invalid_count_q <= '0;
    end else begin
      lock_q <= lock_next;
      header_count_q <= header_count_next;
      invalid_count_q <= invalid_count_next;
    end
  end

  assign block_lock = lock_q;

endmodule
