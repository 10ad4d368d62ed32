// Self-synchronous descrambler, 1 + x^39 + x^58 over the block payloads.
// The ADAPT_BLOCKS payloads of a group are taken as one stream, block 0
// first, behind the last 58 scrambled bits of the previous valid group. Sync
// headers pass unchanged. The state is not reset, because the block filter
// discards the first group after every replacement period.
module descrambler
  import craton_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic stall,
  input  logic [ADAPT_BLOCKS-1:0][BLOCK_WIDTH-1:0] in_block,
  input  logic in_valid,
  output logic [ADAPT_BLOCKS-1:0][BLOCK_WIDTH-1:0] out_block,
  output logic out_valid
);

  localparam int PAYLOAD_BITS = 64 * ADAPT_BLOCKS;

  logic [57:0] history;
  logic [PAYLOAD_BITS+57:0] stream;
  logic [ADAPT_BLOCKS-1:0][BLOCK_WIDTH-1:0] plain;

  // Scrambled stream, oldest bit at 0
  assign stream[57:0] = history;
  for (genvar b = 0; b < ADAPT_BLOCKS; b++) begin : g_stream
    assign stream[58 + 64*b +: 64] = in_block[b][BLOCK_WIDTH-1:2];
  end

  // Descramble
  for (genvar b = 0; b < ADAPT_BLOCKS; b++) begin : g_plain
    assign plain[b][1:0] = in_block[b][1:0];
    for (genvar i = 0; i < 64; i++) begin : g_bit
      localparam int S = 64*b + i;
      assign plain[b][2+i] = stream[S+58] ^ stream[S+19] ^ stream[S];
    end
  end

  // Data and history load on valid groups only
  logic data_clk;

  clock_gate u_data_gate (
    .clk        (clk),
    .enable     (in_valid & ~stall),
    .test_enable(scan_en),
    .gated_clk  (data_clk)
  );

  always_ff @(posedge data_clk) begin
    out_block <= plain;
    history <= stream[PAYLOAD_BITS+57:PAYLOAD_BITS];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (!stall) begin
      out_valid <= in_valid;
    end
  end

endmodule
