// =============================================================================
// pmc_scan_flush_tb.sv : scan chain flush of a placed netlist
// =============================================================================

`timescale 1ns/1ps

// SCAN_DUT names the level and SCAN_CHAINS its chain count. SCAN_APB_CLOCK is
// defined for the top, whose last chain runs on apb_clk.
module pmc_scan_flush_tb;

  localparam int Chains = `SCAN_CHAINS;
  localparam int Margin = 64;

  // Shift clock, 10 ns
  logic clk = 1'b0;
  always #5.0 clk = ~clk;

  logic                scan_en = 1'b1;
  logic [Chains-1:0]   scan_in = '0;
  logic [Chains-1:0]   scan_out;

`ifdef SCAN_APB_CLOCK
  `SCAN_DUT dut (
    .clk      (clk),
    .apb_clk  (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`else
  `SCAN_DUT dut (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  // Chain lengths and the polarity seen at scan_out
  int length [Chains];
  bit invert [Chains];
  int longest = 0;

  initial begin
    for (int chain = 0; chain < Chains; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain])) begin
        $fatal(1, "scan flush: no length given for chain %0d", chain);
      end
      // Each SDFH stores its scan input inverted and drives QN
      invert[chain] = length[chain] % 2;
      if (length[chain] > longest) longest = length[chain];
    end
  end

  // Pattern bits, a 31-bit LFSR a chain
  bit pattern [Chains][$];

  function automatic bit [30:0] lfsr_step(bit [30:0] state);
    return {state[29:0], state[30] ^ state[27]};
  endfunction

  // Shift and compare
  int mismatches [Chains];
  int unknowns   [Chains];
  int compared   [Chains];

  initial begin
    bit [30:0] state [Chains];
    int cycles;

    #1;
    cycles = longest + Margin;
    for (int chain = 0; chain < Chains; chain++) begin
      state[chain] = 31'h1234567 + 31'(chain) * 31'h9e3779b;
      for (int cycle = 0; cycle < cycles; cycle++) begin
        state[chain] = lfsr_step(state[chain]);
        pattern[chain].push_back(state[chain][0]);
      end
    end

    // A bit driven before edge k is at scan_out before edge k + length
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < Chains; chain++) begin
        int first;
        first = cycle - length[chain];
        if (first >= 0 && first < Margin) begin
          compared[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknowns[chain]++;
          end else if (scan_out[chain] !== (pattern[chain][first] ^ invert[chain])) begin
            mismatches[chain]++;
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end
    end
    @(negedge clk);

    // One line a chain
    begin
      int failed;
      failed = 0;
      for (int chain = 0; chain < Chains; chain++) begin
        bit pass;
        pass = compared[chain] == Margin && mismatches[chain] == 0 && unknowns[chain] == 0;
        $display("scan flush  chain %2d  length %5d  %-8s  %2d of %2d bits  limit %2d  %s",
                 chain, length[chain], invert[chain] ? "inverted" : "direct",
                 compared[chain] - mismatches[chain] - unknowns[chain], Margin, Margin,
                 pass ? "PASS" : "FAIL");
        if (!pass) failed++;
      end
      if (failed) $error("scan flush: %0d of %0d chains failed", failed, Chains);
    end
    $finish;
  end

endmodule
