// Deskew write side: lane map, hold buffers, SRAM write arbitration and rings
// Each physical lane samples its block once per clk_q period into a two-entry
// hold buffer, from its first marker after the map is valid. Every SRAM takes
// one write per cycle, granted round robin among the lanes mapped to it, into
// the lane's 25-entry ring. The ring counts and marker records kept here tell
// the reader which entries are written and where each lane's marker sits.
module deskew_write
  import craton_pkg::*;
(
  input  logic half_clk,
  input  logic rst,
  input  logic scan_en,
  input  logic quarter_last_half,
  input  logic restart,
  input  logic [PCS_LANES-1:0][BLOCK_WIDTH-1:0] lane_block,
  input  logic [PCS_LANES-1:0] lane_valid,
  input  logic [PCS_LANES-1:0] lane_marker,
  input  logic [PCS_LANES-1:0][4:0] lane_id,
  input  logic [PCS_LANES-1:0] marker_lock,
  input  logic read_issue,
  input  logic [PCS_LANES-1:0] release_one,
  input  logic [PCS_LANES-1:0] release_two,
  input  logic [PCS_LANES-1:0][4:0] lane_read_index,
  output logic [PCS_LANES-1:0][4:0] lane_number,
  output logic lane_map_valid,
  output logic aligned,
  output logic [PCS_LANES-1:0][4:0] ring_count,
  output logic [PCS_LANES-1:0] ring_has_one,
  output logic [PCS_LANES-1:0] ring_has_two,
  output logic [PCS_LANES-1:0] marker_valid,
  output logic [PCS_LANES-1:0][4:0] marker_index,
  output logic [DESKEW_RAMS-1:0] write_enable,
  output logic [DESKEW_RAMS-1:0][6:0] write_row,
  output logic [DESKEW_RAMS-1:0][63:0] write_data,
  output logic [PCS_LANES-1:0] lane_control,
  output logic overflow_event,
  output logic marker_event
);

  localparam int LAST_INDEX = DESKEW_DEPTH - 1;

  logic clear;

  assign clear = rst | restart | ~lane_map_valid;

  // Lane map
  logic [PCS_LANES-1:0] covered;
  logic map_changed;
  logic map_gated_clk;

  always_comb begin
    covered = '0;
    map_changed = 1'b0;
    for (int lane = 0; lane < PCS_LANES; lane++) begin
      for (int logical = 0; logical < PCS_LANES; logical++) begin
        if (marker_lock[lane] && lane_id[lane] == 5'(logical)) begin
          covered[logical] = 1'b1;
        end
      end
      if (lane_id[lane] != lane_number[lane]) begin
        map_changed = 1'b1;
      end
    end
  end

  clock_gate u_map_gate (
    .clk         (half_clk),
    .enable      (quarter_last_half | rst),
    .test_enable (scan_en),
    .gated_clk   (map_gated_clk)
  );

  // A renumbered lane reads as a map loss for one clk_q period, so the rings restart.
  always_ff @(posedge map_gated_clk) begin
    if (rst) begin
      lane_number <= '0;
      lane_map_valid <= 1'b0;
    end else begin
      lane_number <= lane_id;
      lane_map_valid <= (&covered) & ~map_changed;
    end
  end

  // Take
  logic [PCS_LANES-1:0] take;
  logic [PCS_LANES-1:0] popped;
  logic [PCS_LANES-1:0][1:0] hold_count;
  logic [PCS_LANES-1:0] hold_head;
  logic [PCS_LANES-1:0] storing;
  logic [PCS_LANES-1:0] storing_next;
  logic [PCS_LANES-1:0] overflow;
  logic [PCS_LANES-1:0] ring_full;

  always_comb begin
    for (int lane = 0; lane < PCS_LANES; lane++) begin
      take[lane] = quarter_last_half & lane_valid[lane] & lane_map_valid & (storing[lane] | lane_marker[lane]);
      overflow[lane] = take[lane] & hold_count[lane][1] & ~popped[lane];
      storing_next[lane] = ~clear & (storing[lane] | take[lane]);
    end
  end

  assign overflow_event = |overflow;

  always_ff @(posedge half_clk) begin
    storing <= storing_next;
    aligned <= &storing_next;
  end

  // Hold buffers
  logic [PCS_LANES-1:0][1:0][BLOCK_WIDTH-1:0] hold_entry;
  logic [PCS_LANES-1:0][BLOCK_WIDTH-1:0] hold_first;
  logic [PCS_LANES-1:0][BLOCK_WIDTH-1:0] take_entry;

  // Entry: marker flag, control flag, payload. An invalid header counts as control.
  always_comb begin
    for (int lane = 0; lane < PCS_LANES; lane++) begin
      take_entry[lane] = {lane_marker[lane], lane_block[lane][1:0] != HEADER_DATA, lane_block[lane][65:2]};
      hold_first[lane] = hold_entry[lane][hold_head[lane]];
    end
  end

  for (genvar lane = 0; lane < PCS_LANES; lane++) begin : g_hold
    for (genvar slot = 0; slot < 2; slot++) begin : g_slot
      logic push;
      logic slot_clk;
      logic [BLOCK_WIDTH-1:0] entry;

      // A take into a full buffer lands on the head, which is either popped in
      // this cycle or lost to an overflow fault, so the gate needs no pop term.
      assign push = take[lane] & ((hold_head[lane] ^ hold_count[lane][0]) == 1'(slot));

      clock_gate u_gate (
        .clk         (half_clk),
        .enable      (push),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        entry <= take_entry[lane];
      end

      assign hold_entry[lane][slot] = entry;
    end

    always_ff @(posedge half_clk) begin
      if (clear) begin
        hold_count[lane] <= '0;
        hold_head[lane] <= 1'b0;
      end else begin
        hold_count[lane] <= hold_count[lane] + {1'b0, take[lane] & ~overflow[lane]} - {1'b0, popped[lane]};
        hold_head[lane] <= hold_head[lane] ^ popped[lane];
      end
    end
  end

  // Write arbitration, round robin per SRAM, one cycle ahead of the write.
  // A lane requests for the next cycle if its hold buffer will not be empty
  // and its ring will have room without counting this cycle's reads, so the
  // grant register drives the write port mux and the ring counts directly.
  logic [PCS_LANES-1:0] hold_next;
  logic [PCS_LANES-1:0] room_next;
  logic [DESKEW_RAMS-1:0][PCS_LANES-1:0] request;
  logic [DESKEW_RAMS-1:0][PCS_LANES-1:0] request_high;
  logic [DESKEW_RAMS-1:0][PCS_LANES-1:0] grant;
  logic [DESKEW_RAMS-1:0][PCS_LANES-1:0] grant_next;
  logic [DESKEW_RAMS-1:0][PCS_LANES-1:0] after_grant;
  logic [PCS_LANES-1:0][6:0] lane_row;
  logic [PCS_LANES-1:0][4:0] ring_index;

  // Ring base of logical lane L is 25 x (L div 4)
  always_comb begin
    for (int lane = 0; lane < PCS_LANES; lane++) begin
      lane_row[lane] = 7'(lane_number[lane][4:2]) * 7'(DESKEW_DEPTH) + 7'(ring_index[lane]);
      hold_next[lane] = take[lane] | hold_count[lane][1] | (hold_count[lane][0] & ~popped[lane]);
      room_next[lane] = ~ring_full[lane] & ~(popped[lane] & ring_count[lane] == 5'(LAST_INDEX));
      for (int ram = 0; ram < DESKEW_RAMS; ram++) begin
        request[ram][lane] = hold_next[lane] & room_next[lane] & (lane_number[lane][1:0] == 2'(ram));
      end
    end
  end

  for (genvar ram = 0; ram < DESKEW_RAMS; ram++) begin : g_arbiter
    logic [PCS_LANES-1:0] pick;
    logic [PCS_LANES-1:0] pick_high;
    logic [PCS_LANES-1:0] priority_mask;
    logic any_request;
    logic mask_clk;

    assign request_high[ram] = request[ram] & priority_mask;
    assign pick_high = request_high[ram] & (~request_high[ram] + 1'b1);
    assign pick = request[ram] & (~request[ram] + 1'b1);
    assign grant_next[ram] = (request_high[ram] != '0) ? pick_high : pick;
    assign after_grant[ram] = ~((grant_next[ram] - 1'b1) | grant_next[ram]);
    assign any_request = request[ram] != '0;

    clock_gate u_mask_gate (
      .clk         (half_clk),
      .enable      (any_request | rst),
      .test_enable (scan_en),
      .gated_clk   (mask_clk)
    );

    always_ff @(posedge mask_clk) begin
      if (rst) begin
        priority_mask <= '0;
      end else begin
        priority_mask <= after_grant[ram];
      end
    end

    always_ff @(posedge half_clk) begin
      if (clear) begin
        grant[ram] <= '0;
      end else begin
        grant[ram] <= grant_next[ram];
      end
    end

    // A renumbered lane would move a granted write onto another lane's row,
    // so no write is made while the map is invalid.
    assign write_enable[ram] = (grant[ram] != '0) & lane_map_valid;

    // Write port mux
    always_comb begin
      write_row[ram] = '0;
      write_data[ram] = '0;
      for (int lane = 0; lane < PCS_LANES; lane++) begin
        write_row[ram] = write_row[ram] | ({7{grant[ram][lane]}} & lane_row[lane]);
        write_data[ram] = write_data[ram] | ({64{grant[ram][lane]}} & hold_first[lane][63:0]);
      end
    end
  end

  // Rings and marker records
  logic [PCS_LANES-1:0] marker_clash;

  always_comb begin
    for (int lane = 0; lane < PCS_LANES; lane++) begin
      popped[lane] = 1'b0;
      for (int ram = 0; ram < DESKEW_RAMS; ram++) begin
        popped[lane] = popped[lane] | grant[ram][lane];
      end
      marker_clash[lane] = popped[lane] & hold_first[lane][65] & marker_valid[lane];
    end
  end

  assign marker_event = |marker_clash;

  for (genvar lane = 0; lane < PCS_LANES; lane++) begin : g_ring
    // Count with its flags: bit 7 one or more, bit 6 two or more, bit 5 full
    logic [7:0] count_up;
    logic [7:0] count_same;
    logic [7:0] count_down;
    logic [7:0] count_down_two;
    logic [7:0] count_read_pop;
    logic [7:0] count_read;
    logic [7:0] count_next;

    function automatic logic [7:0] with_flags(input logic [4:0] count);
      return {count != 5'd0, count > 5'd1, count == 5'(DESKEW_DEPTH), count};
    endfunction

    // All sums and flags come from the registered count, and the late write
    // grant and read issue only select among them.
    assign count_up = with_flags(ring_count[lane] + 5'd1);
    assign count_same = with_flags(ring_count[lane]);
    assign count_down = with_flags(ring_count[lane] - 5'd1);
    assign count_down_two = with_flags(ring_count[lane] - 5'd2);
    assign count_read_pop = release_two[lane] ? count_down : (release_one[lane] ? count_same : count_up);
    assign count_read = release_two[lane] ? count_down_two : (release_one[lane] ? count_down : count_same);
    assign count_next = read_issue ? (popped[lane] ? count_read_pop : count_read) : (popped[lane] ? count_up : count_same);

    always_ff @(posedge half_clk) begin
      if (clear) begin
        ring_count[lane] <= '0;
        ring_has_one[lane] <= 1'b0;
        ring_has_two[lane] <= 1'b0;
        ring_full[lane] <= 1'b0;
        ring_index[lane] <= '0;
        marker_valid[lane] <= 1'b0;
      end else begin
        ring_count[lane] <= count_next[4:0];
        ring_has_one[lane] <= count_next[7];
        ring_has_two[lane] <= count_next[6];
        ring_full[lane] <= count_next[5];
        if (popped[lane]) begin
          ring_index[lane] <= (ring_index[lane] == 5'(LAST_INDEX)) ? '0 : ring_index[lane] + 1'b1;
        end
        if (popped[lane] & hold_first[lane][65]) begin
          marker_valid[lane] <= 1'b1;
        end else if (read_issue & release_two[lane]) begin
          marker_valid[lane] <= 1'b0;
        end
      end
    end

    always_ff @(posedge half_clk) begin
      if (popped[lane] & hold_first[lane][65]) begin
        marker_index[lane] <= ring_index[lane];
      end
    end

    // Sync header store, one bit per ring entry (1 = control)
    logic [DESKEW_DEPTH-1:0] control_store;

    for (genvar index = 0; index < DESKEW_DEPTH; index++) begin : g_entry
      always_ff @(posedge half_clk) begin
        if (popped[lane] && ring_index[lane] == 5'(index)) begin
          control_store[index] <= hold_first[lane][64];
        end
      end
    end

    assign lane_control[lane] = control_store[lane_read_index[lane]];

    assert property (@(posedge half_clk) disable iff (rst)
      !(popped[lane] && ring_full[lane]))
      else $error("deskew: ring entry written while it holds an unread block");
  end

endmodule
