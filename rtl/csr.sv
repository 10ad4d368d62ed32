// Register file in clk_q.
// An access is done at the edge that ends the cycle in which request is high,
// and done follows one cycle later. rdata changes only at a read and is not
// reset, so the read data of an acknowledged read survive a core reset.
module csr
  import craton_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic request,
  input  logic write,
  input  logic [15:0] addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic done,
  output logic [31:0] rdata,
  output logic [13:0] am_spacing,
  output logic [9:0] cm_base,
  output logic [9:0] cm_min,
  output logic [9:0] cm_max,
  output logic [2:0] loop_shift,
  output logic [7:0] fill_window,
  output logic force_replacement,
  output logic clear_counters,
  input  logic [PCS_LANES-1:0] block_lock,
  input  logic [PCS_LANES-1:0] marker_lock,
  input  logic [PCS_LANES-1:0][4:0] lane_id,
  input  logic [PCS_LANES-1:0][15:0] bip_errors,
  input  logic lane_map_valid,
  input  logic deskew_aligned,
  input  logic lanes_ok,
  input  logic replacing,
  input  logic line_ready,
  input  logic [9:0] cm_announce,
  input  logic [9:0] cm_current,
  input  logic [8:0] fill_sample,
  input  logic [15:0] idles_deleted,
  input  logic [15:0] idles_inserted,
  input  logic div_slip_pending,
  input  logic sof_slip_pending,
  input  logic underrun_pending,
  input  logic overflow_pending,
  input  logic deskew_fault_pending
);

  // Register addresses
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL = 16'h0001;
  localparam logic [15:0] ADDR_STATUS = 16'h0002;
  localparam logic [15:0] ADDR_STICKY = 16'h0003;
  localparam logic [15:0] ADDR_AM_SPACING = 16'h0004;
  localparam logic [15:0] ADDR_CM_BASE = 16'h0005;
  localparam logic [15:0] ADDR_CM_MIN = 16'h0006;
  localparam logic [15:0] ADDR_CM_MAX = 16'h0007;
  localparam logic [15:0] ADDR_LOOP_SHIFT = 16'h0008;
  localparam logic [15:0] ADDR_FILL_WINDOW = 16'h0009;
  localparam logic [15:0] ADDR_CM = 16'h000A;
  localparam logic [15:0] ADDR_FILL = 16'h000B;
  localparam logic [15:0] ADDR_IDLES = 16'h000C;
  localparam logic [15:0] ADDR_LANE = 16'h0010;

  localparam logic [31:0] BLOCK_ID = 32'h434D4731;

  // Write strobes
  logic write_access;
  logic write_control;
  logic write_sticky;
  logic write_am_spacing;
  logic write_cm_base;
  logic write_cm_min;
  logic write_cm_max;
  logic write_loop_shift;
  logic write_fill_window;

  assign write_access = request & write;
  assign write_control = write_access & (addr == ADDR_CONTROL);
  assign write_sticky = write_access & (addr == ADDR_STICKY);
  assign write_am_spacing = write_access & (addr == ADDR_AM_SPACING);
  assign write_cm_base = write_access & (addr == ADDR_CM_BASE);
  assign write_cm_min = write_access & (addr == ADDR_CM_MIN);
  assign write_cm_max = write_access & (addr == ADDR_CM_MAX);
  assign write_loop_shift = write_access & (addr == ADDR_LOOP_SHIFT);
  assign write_fill_window = write_access & (addr == ADDR_FILL_WINDOW);

  // Access done
  always_ff @(posedge clk) begin
    if (rst) begin
      done <= 1'b0;
    end else begin
      done <= request;
    end
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      force_replacement <= 1'b0;
    end else if (write_control) begin
      force_replacement <= wdata[0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_counters <= 1'b0;
    end else begin
      clear_counters <= write_control & wdata[1];
    end
  end

  // AM_SPACING
  logic am_spacing_clk;

  clock_gate u_am_spacing_gate (
    .clk         (clk),
    .enable      (write_am_spacing | rst),
    .test_enable (scan_en),
    .gated_clk   (am_spacing_clk)
  );

  always_ff @(posedge am_spacing_clk) begin
    if (rst) begin
      am_spacing <= AM_SPACING_RESET;
    end else begin
      am_spacing <= wdata[13:0];
    end
  end

  // CM_BASE
  logic cm_base_clk;

  clock_gate u_cm_base_gate (
    .clk         (clk),
    .enable      (write_cm_base | rst),
    .test_enable (scan_en),
    .gated_clk   (cm_base_clk)
  );

  always_ff @(posedge cm_base_clk) begin
    if (rst) begin
      cm_base <= CM_BASE_RESET;
    end else begin
      cm_base <= wdata[9:0];
    end
  end

  // CM_MIN
  logic cm_min_clk;

  clock_gate u_cm_min_gate (
    .clk         (clk),
    .enable      (write_cm_min | rst),
    .test_enable (scan_en),
    .gated_clk   (cm_min_clk)
  );

  always_ff @(posedge cm_min_clk) begin
    if (rst) begin
      cm_min <= CM_MIN_RESET;
    end else begin
      cm_min <= wdata[9:0];
    end
  end

  // CM_MAX
  logic cm_max_clk;

  clock_gate u_cm_max_gate (
    .clk         (clk),
    .enable      (write_cm_max | rst),
    .test_enable (scan_en),
    .gated_clk   (cm_max_clk)
  );

  always_ff @(posedge cm_max_clk) begin
    if (rst) begin
      cm_max <= CM_MAX_RESET;
    end else begin
      cm_max <= wdata[9:0];
    end
  end

  // LOOP_SHIFT
  always_ff @(posedge clk) begin
    if (rst) begin
      loop_shift <= LOOP_SHIFT_RESET;
    end else if (write_loop_shift) begin
      loop_shift <= wdata[2:0];
    end
  end

  // FILL_WINDOW
  logic fill_window_clk;

  clock_gate u_fill_window_gate (
    .clk         (clk),
    .enable      (write_fill_window | rst),
    .test_enable (scan_en),
    .gated_clk   (fill_window_clk)
  );

  always_ff @(posedge fill_window_clk) begin
    if (rst) begin
      fill_window <= FILL_WINDOW_RESET;
    end else begin
      fill_window <= wdata[7:0];
    end
  end

  // STICKY: an event in the same cycle as a clear leaves its bit set
  logic [PCS_LANES-1:0] marker_lock_last;
  logic                 lock_lost;
  logic [5:0]           sticky;
  logic [5:0]           sticky_set;
  logic [5:0]           sticky_clear;

  always_ff @(posedge clk) begin
    if (rst) begin
      marker_lock_last <= '0;
    end else begin
      marker_lock_last <= marker_lock;
    end
  end

  assign lock_lost = |(marker_lock_last & ~marker_lock);

  assign sticky_set = {
    lock_lost,
    deskew_fault_pending,
    overflow_pending,
    underrun_pending,
    sof_slip_pending,
    div_slip_pending
  };

  assign sticky_clear = write_sticky ? wdata[5:0] : 6'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      sticky <= 6'd0;
    end else begin
      sticky <= (sticky & ~sticky_clear) | sticky_set;
    end
  end

  // Read multiplexer
  logic [4:0]  lane_index;
  logic        lane_address;
  logic [31:0] lane_word;
  logic [31:0] read_word;

  assign lane_index = 5'(addr - ADDR_LANE);
  assign lane_address = (addr >= ADDR_LANE) & (addr < ADDR_LANE + 16'(PCS_LANES));

  always_comb begin
    lane_word = '0;
    for (int lane = 0; lane < PCS_LANES; lane++) begin
      if (lane_index == 5'(lane)) begin
        lane_word = {bip_errors[lane], 3'd0, marker_lock[lane] ? lane_id[lane] : 5'd0, 6'd0, marker_lock[lane], block_lock[lane]};
      end
    end
  end

  always_comb begin
    case (addr)
      ADDR_ID:          read_word = BLOCK_ID;
      ADDR_CONTROL:     read_word = {31'd0, force_replacement};
      ADDR_STATUS:      read_word = {27'd0, line_ready, replacing, lanes_ok, deskew_aligned, lane_map_valid};
      ADDR_STICKY:      read_word = {26'd0, sticky};
      ADDR_AM_SPACING:  read_word = {18'd0, am_spacing};
      ADDR_CM_BASE:     read_word = {22'd0, cm_base};
      ADDR_CM_MIN:      read_word = {22'd0, cm_min};
      ADDR_CM_MAX:      read_word = {22'd0, cm_max};
      ADDR_LOOP_SHIFT:  read_word = {29'd0, loop_shift};
      ADDR_FILL_WINDOW: read_word = {24'd0, fill_window};
      ADDR_CM:          read_word = {6'd0, cm_current, 6'd0, cm_announce};
      ADDR_FILL:        read_word = {23'd0, fill_sample};
      ADDR_IDLES:       read_word = {idles_inserted, idles_deleted};
      default:          read_word = lane_address ? lane_word : 32'd0;
    endcase
  end

  // Read data, held until the next read
  logic read_clk;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (request & ~write),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rdata <= read_word;
  end

endmodule
