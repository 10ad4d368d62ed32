// Clock selection, dividing clock gates and reset sequencing.
// clk_core and clk_cfg each pass a scan mux, and the three datapath trees
// start from the muxed clk_core through like clock gates: one always open,
// one open on every second cycle (clk_h) and one on every fourth (clk_q).
// rst_n takes the line port down first and the rest of the core at the first
// clk_q edge at least six clk_core cycles later; all domains leave reset
// together at one clk_q edge.
module clock_reset
(
  input  logic clk_core,
  input  logic clk_cfg,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic rst_n,
  input  logic rst_cfg_n,
  input  logic div_sync,
  output logic core_clk,
  output logic half_clk,
  output logic quarter_clk,
  output logic cfg_clk,
  output logic rst_line,
  output logic rst_core,
  output logic rst_half,
  output logic rst_quarter,
  output logic rst_cfg,
  output logic rst_cfg_quarter,
  output logic quarter_last_core,
  output logic quarter_last_half,
  output logic div_phase,
  output logic div_slip_pending
);

  // Scan muxes at the clock pins
  logic root_clk;

  clock_mux u_core_mux (
    .clk_func    (clk_core),
    .clk_test    (scan_clk),
    .select_test (test_mode),
    .clk_out     (root_clk)
  );

  clock_mux u_cfg_mux (
    .clk_func    (clk_cfg),
    .clk_test    (scan_clk),
    .select_test (test_mode),
    .clk_out     (cfg_clk)
  );

  // The core gate gives clk_core the same cell path as the divided clocks.
  // Its enable is a flop rather than a tie, so synthesis keeps the gate.
  logic core_enable;

  always_ff @(posedge root_clk) begin
    core_enable <= ~test_mode;
  end

  clock_gate u_core_gate (
    .clk         (root_clk),
    .enable      (core_enable),
    .test_enable (scan_en),
    .gated_clk   (core_clk)
  );

  // Phase counter, loaded only in reset and never reset itself. A load can
  // only lengthen the running clk_h or clk_q cycle, so logic that has not yet
  // entered reset still meets timing.
  logic [1:0] phase;
  logic       phase_load;
  logic       quarter_last;

  assign phase_load = div_sync & rst_line;

  always_ff @(posedge core_clk) begin
    if (phase_load) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    quarter_last <= ~phase_load & (phase == 2'd2);
  end

  assign quarter_last_core = quarter_last;
  assign div_phase = quarter_last;

  // clk_h cycle that ends on a clk_q edge, held in a clk_h register. Taken
  // from the clk_core phase directly, it would give its clk_h loads only one
  // clk_core period in timing.
  logic half_last;

  always_ff @(posedge half_clk) begin
    half_last <= (phase == 2'd1);
  end

  assign quarter_last_half = half_last;

  // Dividing gates on the root clock
  clock_gate u_half_gate (
    .clk         (root_clk),
    .enable      (phase[0]),
    .test_enable (scan_en),
    .gated_clk   (half_clk)
  );

  clock_gate u_quarter_gate (
    .clk         (root_clk),
    .enable      (quarter_last),
    .test_enable (scan_en),
    .gated_clk   (quarter_clk)
  );

  // div_sync outside reset only reports a phase that disagrees
  logic div_slip;

  assign div_slip = div_sync & ~rst_line & ~quarter_last;

  always_ff @(posedge core_clk) begin
    if (rst_line) begin
      div_slip_pending <= 1'b0;
    end else begin
      div_slip_pending <= div_slip | (div_slip_pending & ~quarter_last);
    end
  end

  // Core reset request
  logic reset_request;

  sync_2ff u_reset_sync (
    .clk (root_clk),
    .rst (1'b0),
    .d   (~rst_n),
    .q   (reset_request)
  );

  // Entry and release at clk_q edges
  logic       line_hold;
  logic [4:0] entry_delay;
  logic       in_reset;
  logic       entering;
  logic       leaving;
  logic       in_reset_next;

  assign rst_line = reset_request | line_hold;
  assign entering = rst_line & entry_delay[4] & quarter_last;
  assign leaving = ~reset_request & in_reset & quarter_last;
  assign in_reset_next = (entering | in_reset) & ~leaving;

  always_ff @(posedge core_clk) begin
    line_hold <= reset_request | (line_hold & ~leaving);
  end

  // entry_delay[4] is set once rst_line has been high for five edges, so
  // entry happens at a clk_q edge six or more clk_core cycles after rst_line
  always_ff @(posedge core_clk) begin
    if (rst_line) begin
      entry_delay <= {entry_delay[3:0], 1'b1};
    end else begin
      entry_delay <= 5'd0;
    end
  end

  always_ff @(posedge core_clk) begin
    in_reset <= in_reset_next;
  end

  // One reset flop per domain, each on its own clock, so every reset tree has
  // a whole cycle of its domain. They change only at clk_q edges.
  assign rst_core = in_reset;

  always_ff @(posedge half_clk) begin
    rst_half <= in_reset_next;
  end

  always_ff @(posedge quarter_clk) begin
    rst_quarter <= in_reset_next;
  end

  // Register-port reset
  sync_2ff u_cfg_reset_sync (
    .clk (cfg_clk),
    .rst (1'b0),
    .d   (~rst_cfg_n),
    .q   (rst_cfg)
  );

  sync_2ff u_cfg_reset_quarter_sync (
    .clk (quarter_clk),
    .rst (1'b0),
    .d   (~rst_cfg_n),
    .q   (rst_cfg_quarter)
  );

endmodule
