// ==========================================================================
// olt_scan_tb.sv
// Shift test through every scan chain of a netlist
// ==========================================================================

`timescale 1ns / 1ps

module olt_scan_tb;

  localparam int  CHAINS    = 16;
  localparam int  WINDOW    = 256;
  localparam real PERIOD_NS = 10.0;

  logic              clk;
  logic              ring_clk;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  int   length [CHAINS];
  logic sent [CHAINS][$];
  logic seen [CHAINS][$];

  // Functional inputs stay open: shift must not depend on them.
  olt dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .ring_clk   (ring_clk),
    .ring_rst_n (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ------------------------------------------------------------------------
  // Expected bit
  // ------------------------------------------------------------------------

  // Each SDFH stores its input and drives only QN, so a chain of odd length
  // inverts.
  function automatic logic expected(int chain, int shift, int delay);
    return sent[chain][shift - delay] ^ logic'(delay % 2);
  endfunction

  function automatic bit follows(int chain, int delay);
    for (int shift = delay; shift < seen[chain].size(); shift++)
      if (seen[chain][shift] !== expected(chain, shift, delay))
        return 0;
    return 1;
  endfunction

  // ------------------------------------------------------------------------
  // Shift
  // ------------------------------------------------------------------------

  initial begin
    int longest;
    int failures;
    int found;

    longest  = 0;
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $error("scan: no length for chain %0d", chain);
        $finish;
      end
      if (length[chain] > longest)
        longest = length[chain];
    end

    clk      = 1'b0;
    ring_clk = 1'b0;
    scan_in  = '0;
    process::self().srandom(1);

    // Sample and drive at the falling edge, half a period from either
    // rising edge.
    for (int shift = 0; shift < longest + WINDOW; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain].push_back(scan_out[chain]);
        scan_in[chain] = logic'($urandom_range(1));
        sent[chain].push_back(scan_in[chain]);
      end
      #(PERIOD_NS / 2);
      clk      = 1'b1;
      ring_clk = 1'b1;
      #(PERIOD_NS / 2);
      clk      = 1'b0;
      ring_clk = 1'b0;
    end

    // ----------------------------------------------------------------------
    // Judgement
    // ----------------------------------------------------------------------

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (follows(chain, length[chain])) begin
        $display("scan: chain %2d passes, %0d flops, %0d bits compared", chain, length[chain],
                 longest + WINDOW - length[chain]);
        continue;
      end
      failures++;
      found = -1;
      for (int delay = 1; delay < longest + WINDOW / 2 && found < 0; delay++)
        if (follows(chain, delay))
          found = delay;
      if (found < 0)
        $error("scan: chain %0d is broken, scan_out[%0d] follows scan_in[%0d] at no shift", chain, chain, chain);
      else
        $error("scan: chain %0d has %0d flops, expected %0d", chain, found, length[chain]);
    end

    if (failures)
      $display("SCAN FAIL, %0d of %0d chains", failures, CHAINS);
    else
      $display("SCAN PASS");
    $finish;
  end

endmodule
