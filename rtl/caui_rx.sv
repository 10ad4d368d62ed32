// CAUI lane input register and bit-interleaved split into five PCS lanes
module caui_rx
  import craton_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic [159:0] lane_data,
  input  logic lane_valid,
  output logic [4:0][31:0] pcs_word,
  output logic [4:0] pcs_valid
);

  localparam int SPLIT = CAUI_WIDTH / PCS_WIDTH;

  logic data_clk;
  logic [CAUI_WIDTH-1:0] data_q;
  logic valid_q;

  // Input word
  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (lane_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_q <= lane_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= lane_valid;
    end
  end

  // Bit-interleaved split
  for (genvar lane = 0; lane < SPLIT; lane++) begin : g_lane
    for (genvar position = 0; position < PCS_WIDTH; position++) begin : g_bit
      assign pcs_word[lane][position] = data_q[SPLIT*position + lane];
    end

    assign pcs_valid[lane] = valid_q;
  end

endmodule
