// Scan shift through every chain of one level's stitched netlist
`include "chains.svh"

module scan_tb;

  localparam int Chains = `SCAN_CHAINS;
  localparam int Lengths[Chains] = '{`SCAN_LENGTHS};
  localparam bit Inverts[Chains] = '{`SCAN_INVERTS};
  localparam realtime ShiftPeriod = 10ns;

  function automatic int longest_chain();
    int longest = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      if (Lengths[chain] > longest) longest = Lengths[chain];
    end
    return longest;
  endfunction

  localparam int PatternLength = longest_chain() + 64;
  localparam int Cycles = PatternLength + longest_chain() + 1;

  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic scan_en = 1'b0;
  logic [Chains-1:0] scan_in = '0;
  wire  [Chains-1:0] scan_out;

  `SCAN_DUT dut (
    .core_clk  (core_clk),
    .core_rst_n(1'b1),
`ifdef SCAN_FABRIC_CLOCK
    .fab_clk   (fab_clk),
    .fab_rst_n (1'b1),
`endif
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Tester clocks
  // Both clocks run in phase at the shift period. Inputs change on the falling
  // edge and outputs are sampled a quarter period later, well before the next
  // rising edge.
  always #(ShiftPeriod / 2) core_clk = ~core_clk;
  always #(ShiftPeriod / 2) fab_clk = ~fab_clk;

  // Patterns
  // Each chain gets its own pseudo-random sequence, so that a chain one flop
  // longer or shorter than traced, or joined to another chain, cannot match.
  bit pattern[Chains][PatternLength];

  initial begin
    for (int chain = 0; chain < Chains; chain++) begin
      automatic logic [31:0] lfsr = 32'h1D872B41 ^ (32'h9E3779B9 * (chain + 1));
      for (int bit_index = 0; bit_index < PatternLength; bit_index++) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        pattern[chain][bit_index] = lfsr[0];
      end
    end
  end

  int matched[Chains];
  int mismatched[Chains];
  int unknown[Chains];

  initial begin
    int failed_chains;

    @(negedge core_clk);
    scan_en = 1'b1;

    for (int cycle = 0; cycle < Cycles; cycle++) begin
      for (int chain = 0; chain < Chains; chain++) begin
        scan_in[chain] = cycle < PatternLength ? pattern[chain][cycle] : 1'b0;
      end
      #(ShiftPeriod / 4);
      for (int chain = 0; chain < Chains; chain++) begin
        automatic int source = cycle - Lengths[chain];
        if (source >= 0 && source < PatternLength) begin
          automatic logic expected = pattern[chain][source] ^ Inverts[chain];
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
          end else if (scan_out[chain] === expected) begin
            matched[chain]++;
          end else begin
            if (mismatched[chain] == 0) begin
              $display("chain %0d: bit %0d of the pattern came out as %b, expected %b", chain, source,
                       scan_out[chain], expected);
            end
            mismatched[chain]++;
          end
        end
      end
      @(negedge core_clk);
    end

    failed_chains = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      automatic string verdict = (matched[chain] == PatternLength) ? "pass" : "FAIL";
      if (verdict != "pass") failed_chains++;
      $display("chain %0d: %0d flops, %s, %0d of %0d bits matched, %0d wrong, %0d unknown: %s", chain,
               Lengths[chain], Inverts[chain] ? "inverting" : "not inverting", matched[chain],
               PatternLength, mismatched[chain], unknown[chain], verdict);
    end
    $display("%0d passed, %0d failed", Chains - failed_chains, failed_chains);
    if (failed_chains != 0) begin
      $display("SCAN FAIL");
      $fatal(1, "%0d chains failed", failed_chains);
    end
    $display("SCAN PASS");
    $finish;
  end

endmodule
