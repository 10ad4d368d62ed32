// Four-state check: no control output of craton_gmp is unknown after reset
`timescale 1ps/1ps
module xcheck_tb;

  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic div_sync = 1'b0;
  logic ln_req = 1'b0;
  logic ln_sof = 1'b0;
  logic cfg_req = 1'b0;
  logic div_phase;
  logic [127:0] ln_data;
  logic ln_valid;
  logic ln_ready;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic [15:0] scan_out;
  int unsigned errors = 0;
  int unsigned checked = 0;
  bit skip_div_sync;

  always #444 clk_core = ~clk_core;
  always #5000 clk_cfg = ~clk_cfg;

  craton_gmp dut (
    .clk_core  (clk_core),
    .clk_cfg   (clk_cfg),
    .scan_clk  (scan_clk),
    .rst_n     (rst_n),
    .rst_cfg_n (rst_cfg_n),
    .div_sync  (div_sync),
    .div_phase (div_phase),
    .cl_data0  ('0),
    .cl_data1  ('0),
    .cl_data2  ('0),
    .cl_data3  ('0),
    .cl_valid  ('0),
    .ln_req    (ln_req),
    .ln_sof    (ln_sof),
    .ln_data   (ln_data),
    .ln_valid  (ln_valid),
    .ln_ready  (ln_ready),
    .cfg_req   (cfg_req),
    .cfg_we    (1'b0),
    .cfg_addr  (16'h0002),
    .cfg_wdata ('0),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   ('0),
    .scan_out  (scan_out)
  );

  // Reset sequence of the interface specification
  initial begin
    skip_div_sync = $test$plusargs("skip_div_sync");
    repeat (4) @(posedge clk_core);
    if (!skip_div_sync) begin
      div_sync <= 1'b1;
      @(posedge clk_core);
      div_sync <= 1'b0;
    end
    repeat (40) @(posedge clk_core);
    rst_n <= 1'b1;
    rst_cfg_n <= 1'b1;
  end

  // Framer requests and one register read after reset
  initial begin
    wait (rst_n);
    repeat (20) @(posedge clk_core);
    for (int word = 0; word < 300; word++) begin
      ln_req <= (word % 4) != 3;
      ln_sof <= word == 0;
      @(posedge clk_core);
    end
    ln_req <= 1'b0;
    ln_sof <= 1'b0;
  end

  initial begin
    wait (rst_n);
    repeat (5) @(posedge clk_cfg);
    cfg_req <= 1'b1;
    wait (cfg_ack === 1'b1);
    @(posedge clk_cfg);
    cfg_req <= 1'b0;
  end

  // Control outputs from the first cycle after release
  always @(negedge clk_core) begin
    if (rst_n) begin
      checked++;
      if ((^{div_phase, ln_valid, ln_ready, cfg_ack, scan_out}) === 1'bx) begin
        errors++;
        if (errors <= 5) begin
          $display("XCHECK unknown at %0t ps: div_phase=%b ln_valid=%b ln_ready=%b cfg_ack=%b scan_out=%h", $time, div_phase, ln_valid, ln_ready, cfg_ack, scan_out);
        end
      end
      if (ln_valid === 1'b1 && (^ln_data) === 1'bx) begin
        errors++;
        if (errors <= 5) begin
          $display("XCHECK unknown ln_data at %0t ps", $time);
        end
      end
    end
  end

  initial begin
    #2000000;
    if (checked == 0) begin
      $display("XCHECK FAIL: nothing checked");
    end else if (errors != 0) begin
      $display("XCHECK FAIL: %0d unknown outputs in %0d cycles", errors, checked);
    end else begin
      $display("XCHECK PASS: %0d cycles after reset, no unknown control output", checked);
    end
    $finish;
  end

endmodule
