// Reorder and deskew: twenty PCS lanes into ordered groups of blocks
module deskew
  import craton_pkg::*;
(
  input  logic half_clk,
  input  logic rst,
  input  logic scan_en,
  input  logic [13:0] am_spacing,
  input  logic [PCS_LANES-1:0][BLOCK_WIDTH-1:0] lane_block,
  input  logic [PCS_LANES-1:0] lane_valid,
  input  logic [PCS_LANES-1:0] lane_marker,
  input  logic [PCS_LANES-1:0][4:0] lane_id,
  input  logic [PCS_LANES-1:0] marker_lock,
  input  logic [PCS_LANES-1:0] block_lock,
  input  logic quarter_last_half,
  input  logic stall,
  output logic [ADAPT_BLOCKS-1:0][BLOCK_WIDTH-1:0] out_block,
  output logic out_valid,
  output logic lanes_ok,
  output logic lane_map_valid,
  output logic aligned,
  output logic fault_pending
);

  logic restart;
  logic [PCS_LANES-1:0][4:0] lane_number;
  logic [PCS_LANES-1:0][4:0] ring_count;
  logic [PCS_LANES-1:0] ring_has_one;
  logic [PCS_LANES-1:0] ring_has_two;
  logic [PCS_LANES-1:0] marker_valid;
  logic [PCS_LANES-1:0][4:0] marker_index;
  logic read_issue;
  logic [PCS_LANES-1:0] release_one;
  logic [PCS_LANES-1:0] release_two;
  logic [DESKEW_RAMS-1:0] write_enable;
  logic [DESKEW_RAMS-1:0][6:0] write_row;
  logic [DESKEW_RAMS-1:0][63:0] write_data;
  logic [PCS_LANES-1:0][4:0] lane_read_index;
  logic [PCS_LANES-1:0] lane_control;
  logic [DESKEW_RAMS-1:0] read_enable;
  logic [DESKEW_RAMS-1:0][6:0] read_row;
  logic [DESKEW_RAMS-1:0][63:0] read_data;
  logic overflow_event;
  logic marker_event;
  logic marker_error;

  deskew_write u_write (
    .half_clk          (half_clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .quarter_last_half (quarter_last_half),
    .restart           (restart),
    .lane_block        (lane_block),
    .lane_valid        (lane_valid),
    .lane_marker       (lane_marker),
    .lane_id           (lane_id),
    .marker_lock       (marker_lock),
    .read_issue        (read_issue),
    .release_one       (release_one),
    .release_two       (release_two),
    .lane_read_index   (lane_read_index),
    .lane_number       (lane_number),
    .lane_map_valid    (lane_map_valid),
    .aligned           (aligned),
    .ring_count        (ring_count),
    .ring_has_one      (ring_has_one),
    .ring_has_two      (ring_has_two),
    .marker_valid      (marker_valid),
    .marker_index      (marker_index),
    .write_enable      (write_enable),
    .write_row         (write_row),
    .write_data        (write_data),
    .lane_control      (lane_control),
    .overflow_event    (overflow_event),
    .marker_event      (marker_event)
  );

  deskew_read u_read (
    .half_clk      (half_clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .restart       (restart),
    .aligned       (aligned),
    .stall         (stall),
    .am_spacing    (am_spacing),
    .lane_number   (lane_number),
    .ring_has_one  (ring_has_one),
    .ring_has_two  (ring_has_two),
    .marker_valid  (marker_valid),
    .marker_index  (marker_index),
    .lane_control  (lane_control),
    .read_data     (read_data),
    .read_enable   (read_enable),
    .read_row      (read_row),
    .issue         (read_issue),
    .release_one   (release_one),
    .release_two   (release_two),
    .lane_index    (lane_read_index),
    .marker_error  (marker_error),
    .out_block     (out_block),
    .out_valid     (out_valid)
  );

  // Block payload stores
  for (genvar ram = 0; ram < DESKEW_RAMS; ram++) begin : u_ram
    sram_2p_128x64 u_macro (
      .scan_en      (scan_en),
      .write_clk    (half_clk),
      .write_enable (write_enable[ram]),
      .write_addr   (write_row[ram]),
      .write_data   (write_data[ram]),
      .read_clk     (half_clk),
      .read_enable  (read_enable[ram]),
      .read_addr    (read_row[ram]),
      .read_data    (read_data[ram])
    );
  end

  // Faults restart the alignment one cycle later, which keeps the check off the clear fan-out.
  always_ff @(posedge half_clk) begin
    if (rst) begin
      restart <= 1'b0;
      fault_pending <= 1'b0;
      lanes_ok <= 1'b0;
    end else begin
      restart <= (overflow_event | marker_event | marker_error) & ~restart & lane_map_valid;
      fault_pending <= restart | (fault_pending & ~quarter_last_half);
      lanes_ok <= lane_map_valid & aligned & (&block_lock);
    end
  end

  // Ownership of the SRAM rows
  for (genvar ram = 0; ram < DESKEW_RAMS; ram++) begin : g_check
    assert property (@(posedge half_clk) disable iff (rst)
      !(write_enable[ram] && read_enable[ram] && write_row[ram] == read_row[ram]))
      else $error("deskew: read and write of one row in one cycle");
  end

  for (genvar lane = 0; lane < PCS_LANES; lane++) begin : g_ring_check
    assert property (@(posedge half_clk) disable iff (rst)
      !(read_issue && release_one[lane] && ring_count[lane] == 5'd0))
      else $error("deskew: ring entry read before it was written");
    assert property (@(posedge half_clk) disable iff (rst)
      !(read_issue && release_two[lane] && ring_count[lane] < 5'd2))
      else $error("deskew: marker entry released before it was written");
  end

  assert property (@(posedge half_clk) disable iff (rst)
    !$past(stall) || ($stable(out_valid) && $stable(out_block)))
    else $error("deskew: output changed under stall");

endmodule
