// Packs the scrambled blocks back to back into 128-bit GMP words.
// The first stage shifts a group behind the bits left over from earlier
// groups, and the second merges it with that residue and writes the oldest
// two complete words. A group can complete three words, so up to two wait in
// a spill. While the spill holds two words the pipeline stalls and both are
// written, so a stall costs no write slot.
module gmp_packer
  import craton_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic [ADAPT_BLOCKS:0][BLOCK_WIDTH-1:0] in_block,
  input  logic [2:0] in_count,
  output logic stall,
  output logic [1:0][GMP_WIDTH-1:0] write_word,
  output logic [1:0] write_count
);

  // Bits are numbered in stream order here, bit 0 first. A word is reversed
  // only at the output, where stream bit s of the word goes to bit 127 - s.
  localparam int SLOTS = ADAPT_BLOCKS + 1;
  localparam int GROUP_BITS = BLOCK_WIDTH * SLOTS;
  localparam int SPAN_BITS = GROUP_BITS + GMP_WIDTH - 1;
  localparam int MERGE_BITS = 4 * GMP_WIDTH;

  // Group with unused slots cleared
  logic [GROUP_BITS-1:0] group;

  for (genvar b = 0; b < SLOTS; b++) begin : g_group
    assign group[BLOCK_WIDTH*b +: BLOCK_WIDTH] = (in_count > 3'(b)) ? in_block[b] : '0;
  end

  // Fill of the residue word and words completed by this group
  logic [6:0] offset;
  logic [8:0] group_length;
  logic [8:0] end_position;

  always_comb begin
    case (in_count)
      3'd1: group_length = 9'd66;
      3'd2: group_length = 9'd132;
      3'd3: group_length = 9'd198;
      3'd4: group_length = 9'd264;
      3'd5: group_length = 9'd330;
      default: group_length = 9'd0;
    endcase
  end

  assign end_position = {2'b00, offset} + group_length;

  // Alignment stage
  logic group_valid;
  logic [SPAN_BITS-1:0] aligned;
  logic aligned_valid;
  logic [1:0] aligned_words;
  logic align_clk;

  assign group_valid = (in_count != 3'd0);

  clock_gate u_align_gate (
    .clk        (clk),
    .enable     (group_valid & ~stall),
    .test_enable(scan_en),
    .gated_clk  (align_clk)
  );

  always_ff @(posedge align_clk) begin
    aligned <= SPAN_BITS'(group) << offset;
    aligned_words <= end_position[8:7];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      offset <= 7'd0;
      aligned_valid <= 1'b0;
    end else if (!stall) begin
      if (group_valid) begin
        offset <= end_position[6:0];
      end
      aligned_valid <= group_valid;
    end
  end

  // Merge stage
  logic [GMP_WIDTH-1:0] residue;
  logic [MERGE_BITS-1:0] merged;
  logic [GMP_WIDTH-1:0] residue_next;

  assign merged = {{(MERGE_BITS-SPAN_BITS){1'b0}}, aligned} | {{(MERGE_BITS-GMP_WIDTH){1'b0}}, residue};

  assign residue_next = merged[GMP_WIDTH*aligned_words +: GMP_WIDTH];

  logic merge;
  logic residue_clk;

  assign merge = aligned_valid & ~stall;

  clock_gate u_residue_gate (
    .clk        (clk),
    .enable     (merge | rst),
    .test_enable(scan_en),
    .gated_clk  (residue_clk)
  );

  // Residue bits past the offset must be 0, since the next group is merged
  // into them with an OR
  always_ff @(posedge residue_clk) begin
    if (rst) begin
      residue <= '0;
    end else begin
      residue <= residue_next;
    end
  end

  // Output words, reversed to the GMP bit order
  logic [2:0][GMP_WIDTH-1:0] complete;

  for (genvar w = 0; w < 3; w++) begin : g_complete
    for (genvar i = 0; i < GMP_WIDTH; i++) begin : g_bit
      assign complete[w][GMP_WIDTH-1-i] = merged[GMP_WIDTH*w + i];
    end
  end

  // Spill and output words. Without a stall the words on offer are the
  // spill word, if any, then the new ones, and the oldest two are written.
  logic [1:0][GMP_WIDTH-1:0] spill;
  logic spill_held;
  logic [1:0] new_words;
  logic [2:0] offered;
  logic first_clk;
  logic second_clk;
  logic spill_low_clk;
  logic spill_high_clk;

  assign new_words = merge ? aligned_words : 2'd0;
  assign offered = {1'b0, new_words} + {2'b00, spill_held};

  clock_gate u_first_gate (
    .clk        (clk),
    .enable     (stall | (offered != 3'd0)),
    .test_enable(scan_en),
    .gated_clk  (first_clk)
  );

  clock_gate u_second_gate (
    .clk        (clk),
    .enable     (stall | (offered >= 3'd2)),
    .test_enable(scan_en),
    .gated_clk  (second_clk)
  );

  clock_gate u_spill_low_gate (
    .clk        (clk),
    .enable     (offered >= 3'd3),
    .test_enable(scan_en),
    .gated_clk  (spill_low_clk)
  );

  clock_gate u_spill_high_gate (
    .clk        (clk),
    .enable     (offered == 3'd4),
    .test_enable(scan_en),
    .gated_clk  (spill_high_clk)
  );

  logic [GMP_WIDTH-1:0] first_word;
  logic [GMP_WIDTH-1:0] second_word;

  always_ff @(posedge first_clk) begin
    first_word <= (stall | spill_held) ? spill[0] : complete[0];
  end

  always_ff @(posedge second_clk) begin
    if (stall) begin
      second_word <= spill[1];
    end else if (spill_held) begin
      second_word <= complete[0];
    end else begin
      second_word <= complete[1];
    end
  end

  assign write_word[0] = first_word;
  assign write_word[1] = second_word;

  always_ff @(posedge spill_low_clk) begin
    spill[0] <= spill_held ? complete[1] : complete[2];
  end

  always_ff @(posedge spill_high_clk) begin
    spill[1] <= complete[2];
  end

  // Spill occupancy: one word held, or two with stall raised
  always_ff @(posedge clk) begin
    if (rst) begin
      write_count <= 2'd0;
      spill_held <= 1'b0;
      stall <= 1'b0;
    end else if (stall) begin
      write_count <= 2'd2;
      spill_held <= 1'b0;
      stall <= 1'b0;
    end else begin
      write_count <= (offered >= 3'd2) ? 2'd2 : offered[1:0];
      spill_held <= (offered == 3'd3);
      stall <= (offered == 3'd4);
    end
  end

endmodule
