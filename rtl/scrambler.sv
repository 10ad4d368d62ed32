// Self-synchronous scrambler, 1 + x^39 + x^58 over the block payloads.
// A group holds in_count blocks packed from slot 0. All slots are scrambled
// as one stream behind the last 58 output bits, and the state then takes the
// last 58 payload bits of the last counted block. Slots past the count carry
// no meaning downstream.
module scrambler
  import craton_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic stall,
  input  logic [ADAPT_BLOCKS:0][BLOCK_WIDTH-1:0] in_block,
  input  logic [2:0] in_count,
  output logic [ADAPT_BLOCKS:0][BLOCK_WIDTH-1:0] out_block,
  output logic [2:0] out_count
);

  localparam int SLOTS = ADAPT_BLOCKS + 1;

  logic [57:0] history;
  logic [64*SLOTS+57:0] stream;
  logic [ADAPT_BLOCKS:0][BLOCK_WIDTH-1:0] scrambled;
  logic [57:0] history_next;
  logic group_valid;

  // Output stream, oldest bit at 0
  assign stream[57:0] = history;
  for (genvar b = 0; b < SLOTS; b++) begin : g_block
    assign scrambled[b][1:0] = in_block[b][1:0];
    for (genvar i = 0; i < 64; i++) begin : g_bit
      localparam int S = 64*b + i;
      assign stream[S+58] = in_block[b][2+i] ^ stream[S+19] ^ stream[S];
      assign scrambled[b][2+i] = stream[S+58];
    end
  end

  // State after the last counted block
  always_comb begin
    history_next = history;
    for (int b = 0; b < SLOTS; b++) begin
      if (in_count == 3'(b + 1)) begin
        history_next = stream[64*b+64 +: 58];
      end
    end
  end

  assign group_valid = (in_count != 3'd0);

  // Registers, held under stall
  logic data_clk;
  logic history_clk;

  clock_gate u_data_gate (
    .clk        (clk),
    .enable     (group_valid & ~stall),
    .test_enable(scan_en),
    .gated_clk  (data_clk)
  );

  clock_gate u_history_gate (
    .clk        (clk),
    .enable     ((group_valid & ~stall) | rst),
    .test_enable(scan_en),
    .gated_clk  (history_clk)
  );

  always_ff @(posedge data_clk) begin
    out_block <= scrambled;
  end

  // Reset state keeps the line output after reset repeatable
  always_ff @(posedge history_clk) begin
    if (rst) begin
      history <= '0;
    end else begin
      history <= history_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_count <= 3'd0;
    end else if (!stall) begin
      out_count <= in_count;
    end
  end

endmodule
