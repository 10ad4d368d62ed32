// Alignment marker lock, logical lane number and BIP3 check for one physical lane.
// Without lock, the first control block that carries any lane's marker gives
// lock and the lane number. With lock, a down counter reloaded from the
// spacing taken at lock marks every expected marker position, where the BIP3
// accumulated since the previous position is compared and restarted. Every
// output is registered and follows its input block by one cycle.
module am_lock
  import craton_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic [13:0] am_spacing,
  input  logic clear_counters,
  input  logic [65:0] block_in,
  input  logic block_in_valid,
  input  logic block_lock,
  output logic [65:0] block_out,
  output logic block_valid,
  output logic block_marker,
  output logic [4:0] lane_id,
  output logic marker_lock,
  output logic [15:0] bip_errors
);

  logic data_clk;
  logic spacing_clk;
  logic error_clk;

  logic [63:0] payload;
  logic marker_form;
  logic [PCS_LANES-1:0] lane_match;
  logic [4:0] found_lane;
  logic found;

  logic locked_block;
  logic expected;
  logic good_marker;
  logic bad_marker;
  logic lock_lost;
  logic marker_lock_next;

  logic [13:0] spacing_q;
  logic [13:0] countdown_q;
  logic [7:0] bip_block;
  logic [7:0] bip_q;
  logic [1:0] bad_count_q;
  logic armed_q;
  logic bip_mismatch;

  assign payload = block_in[65:2];

  // Marker search
  // Bytes 4 to 6 must be the inverse of bytes 0 to 2, so only bytes 0 to 2
  // are compared against the table.
  assign marker_form = (block_in[1:0] == HEADER_CONTROL) && (payload[55:32] == ~payload[23:0]);

  for (genvar lane = 0; lane < PCS_LANES; lane++) begin : g_match
    localparam logic [23:0] BYTES = MARKER_TABLE[24*lane +: 24];
    assign lane_match[lane] = payload[23:0] == {BYTES[7:0], BYTES[15:8], BYTES[23:16]};
  end

  always_comb begin
    found_lane = '0;
    for (int lane = 0; lane < PCS_LANES; lane++) begin
      if (lane_match[lane]) begin
        found_lane = found_lane | 5'(lane);
      end
    end
  end

  assign found = block_in_valid & block_lock & ~marker_lock & marker_form & (|lane_match);

  // Expected marker positions
  assign locked_block = block_in_valid & block_lock & marker_lock;
  assign expected = locked_block & (countdown_q == '0);
  assign good_marker = marker_form & lane_match[lane_id];
  assign bad_marker = expected & ~good_marker;
  assign lock_lost = bad_marker & (bad_count_q == 2'd3);

  always_comb begin
    marker_lock_next = marker_lock;
    if (!block_lock || lock_lost) begin
      marker_lock_next = 1'b0;
    end else if (found) begin
      marker_lock_next = 1'b1;
    end
  end

  // BIP3 of one block
  always_comb begin
    bip_block = {3'b000, block_in[1:0], 3'b000};
    for (int position = 0; position < 8; position++) begin
      bip_block = bip_block ^ payload[8*position +: 8];
    end
  end

  assign bip_mismatch = expected & good_marker & armed_q & (bip_q != payload[31:24]);

  // Block, spacing counter and BIP accumulator
  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (block_in_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    block_out <= block_in;
    if (found || expected) begin
      bip_q <= bip_block;
    end else begin
      bip_q <= bip_q ^ bip_block;
    end
    if (!marker_lock) begin
      countdown_q <= am_spacing;
    end else if (countdown_q == '0) begin
      countdown_q <= spacing_q;
    end else begin
      countdown_q <= countdown_q - 14'd1;
    end
  end

  // Spacing taken at lock
  clock_gate u_spacing_gate (
    .clk         (clk),
    .enable      (found),
    .test_enable (scan_en),
    .gated_clk   (spacing_clk)
  );

  always_ff @(posedge spacing_clk) begin
    spacing_q <= am_spacing;
  end

  // Lock state
  always_ff @(posedge clk) begin
    if (rst) begin
      block_valid <= 1'b0;
      block_marker <= 1'b0;
      marker_lock <= 1'b0;
      lane_id <= '0;
      bad_count_q <= '0;
      armed_q <= 1'b0;
    end else begin
      block_valid <= block_in_valid;
      block_marker <= marker_lock_next & (found | expected);
      marker_lock <= marker_lock_next;
      if (found) begin
        lane_id <= found_lane;
      end
      if (found || (expected && good_marker)) begin
        bad_count_q <= '0;
      end else if (bad_marker) begin
        bad_count_q <= bad_count_q + 2'd1;
      end
      if (found) begin
        armed_q <= 1'b0;
      end else if (expected) begin
        armed_q <= 1'b1;
      end
    end
  end

  // BIP error count
  clock_gate u_error_gate (
    .clk         (clk),
    .enable      (bip_mismatch | clear_counters | rst),
    .test_enable (scan_en),
    .gated_clk   (error_clk)
  );

  always_ff @(posedge error_clk) begin
    if (rst || clear_counters) begin
      bip_errors <= '0;
    end else if (bip_errors != 16'hFFFF) begin
      bip_errors <= bip_errors + 16'd1;
    end
  end

endmodule
