// Deskew read side: ordered read of the rings, marker round removal
// The reader walks the stream in logical lane order, ADAPT_BLOCKS blocks per
// cycle, and issues a group only when every block of it is written. It counts
// rounds against the marker spacing and drops each marker round lane by lane:
// a lane whose next entry is a marker entry releases it together with the
// block after it, and the marker record must point at exactly that entry.
module deskew_read
  import craton_pkg::*;
(
  input  logic half_clk,
  input  logic rst,
  input  logic scan_en,
  input  logic restart,
  input  logic aligned,
  input  logic stall,
  input  logic [13:0] am_spacing,
  input  logic [PCS_LANES-1:0][4:0] lane_number,
  input  logic [PCS_LANES-1:0] ring_has_one,
  input  logic [PCS_LANES-1:0] ring_has_two,
  input  logic [PCS_LANES-1:0] marker_valid,
  input  logic [PCS_LANES-1:0][4:0] marker_index,
  input  logic [PCS_LANES-1:0] lane_control,
  input  logic [DESKEW_RAMS-1:0][63:0] read_data,
  output logic [DESKEW_RAMS-1:0] read_enable,
  output logic [DESKEW_RAMS-1:0][6:0] read_row,
  output logic issue,
  output logic [PCS_LANES-1:0] release_one,
  output logic [PCS_LANES-1:0] release_two,
  output logic [PCS_LANES-1:0][4:0] lane_index,
  output logic marker_error,
  output logic [ADAPT_BLOCKS-1:0][BLOCK_WIDTH-1:0] out_block,
  output logic out_valid
);

  localparam int LAST_INDEX = DESKEW_DEPTH - 1;

  // Rows that a group reads, by SRAM
  function automatic logic [DESKEW_RAMS-1:0][6:0] group_rows(input logic [4:0] lane, input logic [4:0] index,
                                                           input logic [4:0] index_after);
    logic [5:0] sum;
    logic [4:0] slot_lane;
    group_rows = '0;
    for (int slot = 0; slot < ADAPT_BLOCKS; slot++) begin
      sum = 6'(lane) + 6'(slot);
      slot_lane = (sum >= 6'(PCS_LANES)) ? 5'(sum - 6'(PCS_LANES)) : 5'(sum);
      group_rows[slot_lane[1:0]] = 7'(slot_lane[4:2]) * 7'(DESKEW_DEPTH)
        + 7'((sum >= 6'(PCS_LANES)) ? index_after : index);
    end
  endfunction

  function automatic logic [4:0] ring_step(input logic [4:0] index, input logic twice);
    logic [4:0] step;
    step = index + (twice ? 5'd2 : 5'd1);
    ring_step = (step > 5'(LAST_INDEX)) ? step - 5'(DESKEW_DEPTH) : step;
  endfunction

  // Reader position
  logic [4:0] read_lane;
  logic [4:0] read_index;
  logic [13:0] round_count;
  logic marker_before;
  logic marker_next;
  logic [13:0] spacing;
  logic [4:0] next_index;
  logic round_end;

  assign next_index = ring_step(read_index, marker_next);
  assign round_end = 6'(read_lane) + 6'(ADAPT_BLOCKS) >= 6'(PCS_LANES);

  // Group slots in stream order
  logic [ADAPT_BLOCKS-1:0][4:0] slot_lane;
  logic [ADAPT_BLOCKS-1:0] slot_wraps;

  always_comb begin
    for (int slot = 0; slot < ADAPT_BLOCKS; slot++) begin
      slot_wraps[slot] = 6'(read_lane) + 6'(slot) >= 6'(PCS_LANES);
      slot_lane[slot] = slot_wraps[slot] ? read_lane + 5'(slot) - 5'(PCS_LANES) : read_lane + 5'(slot);
    end
  end

  // Lane checks
  logic [PCS_LANES-1:0] in_group;
  logic [PCS_LANES-1:0] lane_wraps;
  logic [PCS_LANES-1:0] lane_skip;
  logic [PCS_LANES-1:0] lane_ready;
  logic [PCS_LANES-1:0] lane_marker_ok;
  logic [PCS_LANES-1:0][4:0] lane_skip_index;
  logic ready;

  always_comb begin
    for (int lane = 0; lane < PCS_LANES; lane++) begin
      lane_skip[lane] = lane_wraps[lane] ? marker_next : marker_before;
      lane_index[lane] = lane_wraps[lane] ? next_index : read_index;
      lane_skip_index[lane] = (lane_index[lane] == 5'd0) ? 5'(LAST_INDEX) : lane_index[lane] - 1'b1;
      lane_ready[lane] = ~in_group[lane] | (lane_skip[lane] ? ring_has_two[lane] : ring_has_one[lane]);
      lane_marker_ok[lane] = ~in_group[lane]
        | ((~lane_skip[lane] | (marker_valid[lane] & marker_index[lane] == lane_skip_index[lane]))
           & ~(marker_valid[lane] & marker_index[lane] == lane_index[lane]));
    end
  end

  assign ready = aligned & (&lane_ready);
  assign issue = ready & (&lane_marker_ok) & ~stall;
  assign marker_error = ready & ~(&lane_marker_ok) & ~stall;

  // Entries each lane gives up if the group issues
  assign release_one = in_group & ~lane_skip;
  assign release_two = in_group & lane_skip;

  // Reader state, held at its start values until every lane has its marker
  logic state_clk;
  logic start;
  logic [4:0] follow_lane;
  logic [4:0] follow_index;
  logic [13:0] follow_round;
  logic follow_marker;
  logic [DESKEW_RAMS-1:0][6:0] follow_rows;
  logic [DESKEW_RAMS-1:0][6:0] group_row;
  logic [PCS_LANES-1:0] follow_member;
  logic [PCS_LANES-1:0] follow_wraps;
  logic [5:0] follow_sum;
  logic [4:0] follow_slot_lane;

  assign start = rst | restart | ~aligned;

  // Position after the current group, with the rows and lanes of the group
  // there. They are registered so that the issue decision and the SRAM address
  // start at a flop.
  always_comb begin
    follow_lane = round_end ? read_lane + 5'(ADAPT_BLOCKS) - 5'(PCS_LANES) : read_lane + 5'(ADAPT_BLOCKS);
    follow_index = round_end ? next_index : read_index;
    follow_round = round_end ? (marker_next ? 14'd1 : round_count + 1'b1) : round_count;
    follow_marker = follow_round == spacing;
    follow_rows = group_rows(follow_lane, follow_index, ring_step(follow_index, follow_marker));
    if (start) begin
      follow_lane = '0;
      follow_index = 5'd1;
      follow_round = 14'd1;
      follow_marker = am_spacing == 14'd1;
      follow_rows = group_rows(5'd0, 5'd1, ring_step(5'd1, follow_marker));
    end
    follow_member = '0;
    follow_wraps = '0;
    for (int slot = 0; slot < ADAPT_BLOCKS; slot++) begin
      follow_sum = 6'(follow_lane) + 6'(slot);
      follow_slot_lane = (follow_sum >= 6'(PCS_LANES)) ? 5'(follow_sum - 6'(PCS_LANES)) : 5'(follow_sum);
      for (int lane = 0; lane < PCS_LANES; lane++) begin
        if (lane_number[lane] == follow_slot_lane) begin
          follow_member[lane] = 1'b1;
          follow_wraps[lane] = follow_wraps[lane] | (follow_sum >= 6'(PCS_LANES));
        end
      end
    end
  end

  clock_gate u_state_gate (
    .clk         (half_clk),
    .enable      (issue | start),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge state_clk) begin
    read_index <= follow_index;
    round_count <= follow_round;
    marker_next <= follow_marker;
    group_row <= follow_rows;
    in_group <= follow_member;
    lane_wraps <= follow_wraps;
    if (start) begin
      marker_before <= 1'b1;
      spacing <= am_spacing;
    end else if (round_end) begin
      marker_before <= marker_next;
    end
  end

  // With four blocks per read every group starts at a multiple of four.
  logic [1:0] fetch_rotation;

  if (ADAPT_BLOCKS == DESKEW_RAMS) begin : g_group_lane
    always_ff @(posedge state_clk) begin
      read_lane[4:2] <= follow_lane[4:2];
    end
    assign read_lane[1:0] = 2'd0;
    assign fetch_rotation = 2'd0;
  end else begin : g_any_lane
    always_ff @(posedge state_clk) begin
      read_lane <= follow_lane;
    end

    always_ff @(posedge half_clk) begin
      if (issue) begin
        fetch_rotation <= read_lane[1:0];
      end
    end
  end

  // SRAM read ports
  always_comb begin
    for (int ram = 0; ram < DESKEW_RAMS; ram++) begin
      read_enable[ram] = 1'b0;
      for (int slot = 0; slot < ADAPT_BLOCKS; slot++) begin
        if (slot_lane[slot][1:0] == 2'(ram)) begin
          read_enable[ram] = issue;
        end
      end
    end
  end

  assign read_row = group_row;

  // Sync header of each block read, in step with the SRAM data
  logic [DESKEW_RAMS-1:0] read_control;

  for (genvar ram = 0; ram < DESKEW_RAMS; ram++) begin : g_header
    logic control;

    always_comb begin
      control = 1'b0;
      for (int lane = 0; lane < PCS_LANES; lane++) begin
        control = control | (in_group[lane] & lane_number[lane][1:0] == 2'(ram) & lane_control[lane]);
      end
    end

    always_ff @(posedge half_clk) begin
      if (read_enable[ram]) begin
        read_control[ram] <= control;
      end
    end
  end

  // Fetch stage, in step with the SRAM read data
  logic fetch_valid;

  always_ff @(posedge half_clk) begin
    if (rst | restart) begin
      fetch_valid <= 1'b0;
    end else if (!stall) begin
      fetch_valid <= issue;
    end
  end

  // Output registers, frozen by stall
  logic out_clk;

  clock_gate u_out_gate (
    .clk         (half_clk),
    .enable      (~stall | rst),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= fetch_valid;
    end
  end

  logic [ADAPT_BLOCKS-1:0][BLOCK_WIDTH-1:0] out_next;

  for (genvar slot = 0; slot < ADAPT_BLOCKS; slot++) begin : g_out
    assign out_next[slot][65:2] = read_data[2'(fetch_rotation + 2'(slot))];
    assign out_next[slot][1:0] = read_control[2'(fetch_rotation + 2'(slot))] ? HEADER_CONTROL : HEADER_DATA;
  end

  always_ff @(posedge out_clk) begin
    out_block <= out_next;
  end

endmodule
