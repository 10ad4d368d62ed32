// Rate loop. The FIFO fill taken at word 900 of each frame sets the Cm to be
// announced next, through three register stages (offset, limit compares,
// clamp), and asks adaptation to delete or insert idles while the fill is
// outside the window. Until the first sample the announced Cm follows CM_BASE.
module rate_loop
  import craton_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic frame_sample,
  input  logic [8:0] fifo_fill,
  input  logic [9:0] cm_base,
  input  logic [9:0] cm_min,
  input  logic [9:0] cm_max,
  input  logic [2:0] loop_shift,
  input  logic [7:0] fill_window,
  output logic [9:0] cm_announce,
  output logic [8:0] fill_sample,
  output logic delete_request,
  output logic insert_request
);

  // Fill sample
  logic sample_clk;

  clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (frame_sample | rst),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    if (rst) begin
      fill_sample <= 9'd0;
    end else begin
      fill_sample <= fifo_fill;
    end
  end

  // Stage valids
  logic stage_fill;
  logic stage_offset;
  logic stage_compare;
  logic sampled;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_fill <= 1'b0;
      stage_offset <= 1'b0;
      stage_compare <= 1'b0;
      sampled <= 1'b0;
    end else begin
      stage_fill <= frame_sample;
      stage_offset <= stage_fill;
      stage_compare <= stage_offset;
      sampled <= sampled | stage_compare;
    end
  end

  // Idle requests
  logic fill_high;
  logic fill_low;

  assign fill_high = ({1'b0, fill_sample} > ({2'b00, fill_window} + {1'b0, FILL_CENTRE}));
  assign fill_low = (({1'b0, fill_sample} + {2'b00, fill_window}) < {1'b0, FILL_CENTRE});

  always_ff @(posedge clk) begin
    if (rst) begin
      delete_request <= 1'b0;
      insert_request <= 1'b0;
    end else if (stage_fill) begin
      delete_request <= fill_high;
      insert_request <= fill_low;
    end
  end

  // Shifted offset from the centre
  logic signed [9:0] fill_offset;
  logic signed [9:0] offset_shifted;

  assign fill_offset = $signed({1'b0, fill_sample} - {1'b0, FILL_CENTRE});

  always_ff @(posedge clk) begin
    offset_shifted <= fill_offset >>> loop_shift;
  end

  // Room between CM_BASE and each limit. These follow the registers in every
  // cycle, so the limit compares need no adder in front of them.
  logic signed [11:0] room_above;
  logic signed [11:0] room_below;
  logic               limits_crossed;

  always_ff @(posedge clk) begin
    room_above <= $signed({2'b00, cm_max}) - $signed({2'b00, cm_base});
    room_below <= $signed({2'b00, cm_min}) - $signed({2'b00, cm_base});
    limits_crossed <= (cm_max < cm_min);
  end

  // Target and limit compares
  logic signed [11:0] offset_wide;
  logic               target_above;
  logic               target_below;
  logic [9:0]         target_value;

  assign offset_wide = {{2{offset_shifted[9]}}, offset_shifted};

  always_ff @(posedge clk) begin
    target_above <= (offset_wide > room_above);
    target_below <= (offset_wide < room_below);
    target_value <= cm_base + 10'(offset_shifted);
  end

  // Clamp, max(CM_MIN, min(CM_MAX, target))
  logic [9:0] cm_clamped;

  always_comb begin
    if (target_above) begin
      cm_clamped = limits_crossed ? cm_min : cm_max;
    end else if (target_below) begin
      cm_clamped = cm_min;
    end else begin
      cm_clamped = target_value;
    end
  end

  // Announced Cm
  logic announce_clk;

  clock_gate u_announce_gate (
    .clk         (clk),
    .enable      (stage_compare | ~sampled | rst),
    .test_enable (scan_en),
    .gated_clk   (announce_clk)
  );

  always_ff @(posedge announce_clk) begin
    if (stage_compare && !rst) begin
      cm_announce <= cm_clamped;
    end else begin
      cm_announce <= cm_base;
    end
  end

endmodule
