// Scan shift through every chain of the gate-level netlist
`timescale 1ns / 1ps

module scan_tb;

  localparam int CHAINS = 16;
  localparam int MARGIN = 128;

  logic scan_clk = 1'b0;
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Functional clocks run too, so that a clock mux that leaks them shows up
  always #5.0 scan_clk = ~scan_clk;
  always #0.4445 clk_core = ~clk_core;
  always #5.15 clk_cfg = ~clk_cfg;

  // Shift mode with both resets asserted and the functional inputs quiet. The
  // SRAMs see random flop contents on their ports, so their model may report a
  // read and write of one row, which does not touch the chains.
  craton_gmp dut (
    .clk_core  (clk_core),
    .clk_cfg   (clk_cfg),
    .scan_clk  (scan_clk),
    .rst_n     (1'b0),
    .rst_cfg_n (1'b0),
    .div_sync  (1'b0),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .cl_data0  ('0),
    .cl_data1  ('0),
    .cl_data2  ('0),
    .cl_data3  ('0),
    .cl_valid  ('0),
    .ln_req    (1'b0),
    .ln_sof    (1'b0),
    .ln_data   (),
    .ln_valid  (),
    .ln_ready  (),
    .div_phase (),
    .cfg_req   (1'b0),
    .cfg_we    (1'b0),
    .cfg_addr  ('0),
    .cfg_wdata ('0),
    .cfg_ack   (),
    .cfg_rdata ()
  );

  // Length and inversion of each chain, two words a chain
  logic [31:0] chain_data [2*CHAINS];
  int length [CHAINS];
  logic inverted [CHAINS];
  int longest;
  int cycles;

  // One LFSR a chain, and the bits taken at each edge
  logic [31:0] lfsr [CHAINS];
  logic [CHAINS-1:0] pattern [$];

  int compared [CHAINS];
  int mismatches [CHAINS];
  int failures;
  string chain_file;

  initial begin
    if (!$value$plusargs("chains=%s", chain_file)) begin
      chain_file = "build/scan/chains.hex";
    end
    $readmemh(chain_file, chain_data);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = chain_data[2*chain];
      inverted[chain] = chain_data[2*chain + 1][0];
      longest = (length[chain] > longest) ? length[chain] : longest;
      lfsr[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
      compared[chain] = 0;
      mismatches[chain] = 0;
      if (length[chain] < 1) begin
        $display("ERROR chain %0d has no length in %s", chain, chain_file);
        $fatal(1);
      end
    end
    cycles = longest + MARGIN;

    // Bit j of a pattern is taken at rising edge j + 1, so after edge k the
    // last stage of a chain of length L holds bit k - L
    for (int edge_count = 0; edge_count <= cycles; edge_count++) begin
      if (edge_count > 0) begin
        @(negedge scan_clk);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_count >= length[chain]) begin
          logic [CHAINS-1:0] taken;
          logic expected;
          taken = pattern[edge_count - length[chain]];
          expected = taken[chain] ^ inverted[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] < 4) begin
              $display("MISMATCH chain %0d edge %0d scan_out %b expected %b", chain, edge_count,
                       scan_out[chain], expected);
            end
            mismatches[chain]++;
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        scan_in[chain] = lfsr[chain][0];
      end
      pattern.push_back(scan_in);
    end

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d length %4d inverted %0d compared %4d mismatches %4d", chain, length[chain],
               inverted[chain], compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] < MARGIN) begin
        failures++;
      end
    end
    if (failures == 0) begin
      $display("SCAN PASS %0d chains, %0d shift cycles", CHAINS, cycles);
    end else begin
      $display("SCAN FAIL %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
