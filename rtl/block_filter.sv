// Idle deletion and insertion, and the switch to the replacement signal.
// A client group loses its first idle that follows an idle while deletion is
// armed and the FIFO is above its centre, or gains an idle after its first
// idle while insertion is armed and the FIFO is below it, and the result is
// packed from slot 0. While replacing, client groups are dropped and a group
// of Local Fault blocks is sent in each cycle with the FIFO below its centre.
// The first client group after a replacement period is dropped too, since the
// descrambler needs it to resynchronize.
module block_filter
  import craton_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic stall,
  input  logic [ADAPT_BLOCKS-1:0][BLOCK_WIDTH-1:0] in_block,
  input  logic in_valid,
  input  logic lanes_ok,
  input  logic force_replacement,
  input  logic [8:0] fifo_fill,
  input  logic delete_request,
  input  logic insert_request,
  input  logic underrun_event,
  input  logic clear_counters,
  input  logic quarter_last_half,
  output logic [ADAPT_BLOCKS:0][BLOCK_WIDTH-1:0] out_block,
  output logic [2:0] out_count,
  output logic replacing,
  output logic overflow_pending,
  output logic [15:0] idles_deleted,
  output logic [15:0] idles_inserted
);

  localparam logic [BLOCK_WIDTH-1:0] IDLE_BLOCK = {56'h0, TYPE_IDLE, HEADER_CONTROL};
  localparam logic [BLOCK_WIDTH-1:0] LOCAL_FAULT_BLOCK =
    {32'h0, 8'h01, 16'h0, TYPE_ORDERED_SET, HEADER_CONTROL};

  // FIFO fill thresholds
  localparam logic [8:0] FILL_HIGH = 9'd240;

  logic fill_below_centre;
  logic fill_above_centre;
  logic fill_at_or_below_centre;
  logic fill_at_or_above_centre;
  logic fill_high;

  assign fill_below_centre = (fifo_fill < FILL_CENTRE);
  assign fill_at_or_below_centre = (fifo_fill <= FILL_CENTRE);
  assign fill_above_centre = !fill_at_or_below_centre;
  assign fill_at_or_above_centre = !fill_below_centre;
  assign fill_high = (fifo_fill >= FILL_HIGH);

  // FIFO faults and replacement
  logic overflow_fault;
  logic underrun_fault;
  logic overflow_next;
  logic underrun_next;

  assign overflow_next = fill_high | (overflow_fault & !fill_at_or_below_centre);
  assign underrun_next = underrun_event | (underrun_fault & !fill_at_or_above_centre);

  // The faults follow every clk_h edge, so that the one-edge underrun pulse
  // is never missed
  always_ff @(posedge clk) begin
    if (rst) begin
      overflow_fault <= 1'b0;
      underrun_fault <= 1'b0;
      overflow_pending <= 1'b0;
    end else begin
      overflow_fault <= overflow_next;
      underrun_fault <= underrun_next;
      overflow_pending <= (fill_high & !overflow_fault) | (overflow_pending & !quarter_last_half);
    end
  end

  // Replacement holds under stall like the groups, so lanes_ok is always
  // judged with the group that deskew presented beside it
  always_ff @(posedge clk) begin
    if (rst) begin
      replacing <= 1'b1;
    end else if (!stall) begin
      replacing <= !lanes_ok | force_replacement | overflow_next | underrun_next;
    end
  end

  // Rate loop requests, retimed from clk_core
  logic delete_armed;
  logic insert_armed;

  always_ff @(posedge clk) begin
    if (rst) begin
      delete_armed <= 1'b0;
      insert_armed <= 1'b0;
    end else begin
      delete_armed <= delete_request;
      insert_armed <= insert_request;
    end
  end

  // An armed request acts only on its own side of the centre, so that one
  // frame of idle blocks cannot carry the fill past it
  logic delete_enable;
  logic insert_enable;

  assign delete_enable = delete_armed & fill_above_centre;
  assign insert_enable = insert_armed & fill_below_centre;

  // Idle positions
  logic previous_idle;
  logic [ADAPT_BLOCKS-1:0] idle;
  logic [ADAPT_BLOCKS-1:0] delete_at;
  logic [ADAPT_BLOCKS-2:0] delete_shift;
  logic [ADAPT_BLOCKS-1:0] insert_shift;

  for (genvar b = 0; b < ADAPT_BLOCKS; b++) begin : g_idle
    assign idle[b] = (in_block[b] == IDLE_BLOCK);
  end

  assign delete_at = idle & {idle[ADAPT_BLOCKS-2:0], previous_idle};

  // Slot j takes block j+1 from the deleted idle on, or block j-1 after the
  // first idle when one is inserted
  logic deleted;
  logic inserted;

  assign deleted = delete_enable & (|delete_at);
  assign inserted = insert_enable & (|idle);

  assign delete_shift[0] = delete_enable & delete_at[0];
  assign insert_shift[0] = 1'b0;

  for (genvar j = 1; j < ADAPT_BLOCKS; j++) begin : g_shift
    if (j < ADAPT_BLOCKS - 1) begin : g_delete
      assign delete_shift[j] = delete_shift[j-1] | (delete_enable & delete_at[j]);
    end
    assign insert_shift[j] = insert_shift[j-1] | (insert_enable & idle[j-1]);
  end

  // Client group after deletion or insertion. The last slot is meaningful
  // only after an insertion, and the slot before it is unused after a
  // deletion, so both skip the deletion shift.
  logic [ADAPT_BLOCKS:0][BLOCK_WIDTH-1:0] client_block;
  logic [2:0] client_count;

  assign client_block[0] = delete_shift[0] ? in_block[1] : in_block[0];

  for (genvar j = 1; j < ADAPT_BLOCKS - 1; j++) begin : g_slot
    assign client_block[j] = delete_shift[j] ? in_block[j+1] : (insert_shift[j] ? in_block[j-1] : in_block[j]);
  end

  assign client_block[ADAPT_BLOCKS-1] = insert_shift[ADAPT_BLOCKS-1] ? in_block[ADAPT_BLOCKS-2] : in_block[ADAPT_BLOCKS-1];
  assign client_block[ADAPT_BLOCKS] = in_block[ADAPT_BLOCKS-1];

  always_comb begin
    client_count = 3'(ADAPT_BLOCKS);
    if (deleted) begin
      client_count = 3'(ADAPT_BLOCKS - 1);
    end else if (inserted) begin
      client_count = 3'(ADAPT_BLOCKS + 1);
    end
  end

  // Source of the next group
  logic resync;
  logic send_fault;
  logic send_client;

  assign send_fault = replacing & fill_below_centre;
  assign send_client = !replacing & !resync & in_valid;

  // Priming and idle history, advanced only by a consumed group
  always_ff @(posedge clk) begin
    if (rst) begin
      resync <= 1'b1;
      previous_idle <= 1'b0;
    end else if (!stall) begin
      if (replacing) begin
        resync <= 1'b1;
      end else if (in_valid) begin
        resync <= 1'b0;
      end
      if (send_client) begin
        previous_idle <= idle[ADAPT_BLOCKS-1];
      end else if (in_valid || replacing) begin
        previous_idle <= 1'b0;
      end
    end
  end

  // Output group
  logic data_clk;

  clock_gate u_data_gate (
    .clk        (clk),
    .enable     ((send_fault | send_client) & ~stall),
    .test_enable(scan_en),
    .gated_clk  (data_clk)
  );

  always_ff @(posedge data_clk) begin
    for (int j = 0; j <= ADAPT_BLOCKS; j++) begin
      out_block[j] <= replacing ? LOCAL_FAULT_BLOCK : client_block[j];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_count <= 3'd0;
    end else if (!stall) begin
      if (send_fault) begin
        out_count <= 3'(ADAPT_BLOCKS);
      end else if (send_client) begin
        out_count <= client_count;
      end else begin
        out_count <= 3'd0;
      end
    end
  end

  // Idle counters
  logic count_deleted;
  logic count_inserted;
  logic deleted_clk;
  logic inserted_clk;

  assign count_deleted = send_client & deleted & ~stall & (idles_deleted != 16'hFFFF);
  assign count_inserted = send_client & inserted & ~stall & (idles_inserted != 16'hFFFF);

  clock_gate u_deleted_gate (
    .clk        (clk),
    .enable     (count_deleted | clear_counters | rst),
    .test_enable(scan_en),
    .gated_clk  (deleted_clk)
  );

  clock_gate u_inserted_gate (
    .clk        (clk),
    .enable     (count_inserted | clear_counters | rst),
    .test_enable(scan_en),
    .gated_clk  (inserted_clk)
  );

  always_ff @(posedge deleted_clk) begin
    if (rst || clear_counters) begin
      idles_deleted <= 16'd0;
    end else begin
      idles_deleted <= idles_deleted + 16'd1;
    end
  end

  always_ff @(posedge inserted_clk) begin
    if (rst || clear_counters) begin
      idles_inserted <= 16'd0;
    end else begin
      idles_inserted <= idles_inserted + 16'd1;
    end
  end

endmodule
