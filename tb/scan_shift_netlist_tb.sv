`timescale 1ns/1ps

module scan_shift_netlist_tb;

  // CHAINS OF THE LEVEL
  `include "scan_chains.svh"

  localparam real PERIOD = 10.0;
  localparam int PATTERN_BITS = 48;
  localparam int SHOWN_ERRORS = 4;

  logic tester_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Both clocks are the tester clock in shift, so they share one signal.
  scan_dut u_dut (
    .core_clk   (tester_clk),
    .fabric_clk (tester_clk),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // PATTERN
  // Alternating 0011, then a marker whose place differs from chain to chain.
  function automatic logic pattern_bit(int chain, int index);
    if (index < 32) return logic'((index % 4) >= 2);
    if (index < PATTERN_BITS) return logic'(index == 32 + chain % 16);
    return 1'b0;
  endfunction

  // SHIFT AND COMPARE
  int errors [CHAINS];
  int early_known [CHAINS];

  initial begin
    int passed;
    int failed;
    logic expected;
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
      early_known[chain] = -1;
    end

    // Shift data changes at the falling edge and scan_out is read just before the rising edge.
    for (int cycle = 0; cycle < LONGEST + PATTERN_BITS; cycle++) begin
      #(PERIOD / 10.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern_bit(chain, cycle);
      end
      #(PERIOD * 3.0 / 10.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < LENGTH[chain]) begin
          // Flops start unknown, so a known bit before the chain's length means a shorter path.
          if (!$isunknown(scan_out[chain]) && early_known[chain] < 0) early_known[chain] = cycle;
        end else if (cycle < LENGTH[chain] + PATTERN_BITS) begin
          expected = pattern_bit(chain, cycle - LENGTH[chain]) ^ INVERTED[chain];
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < SHOWN_ERRORS)
              $display("chain %0d: bit %0d of the pattern reads %b, expected %b",
                       chain, cycle - LENGTH[chain], scan_out[chain], expected);
            errors[chain]++;
          end
        end
      end
      #(PERIOD / 10.0);
      tester_clk = 1'b1;
      #(PERIOD / 2.0);
      tester_clk = 1'b0;
    end

    // RESULTS
    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (early_known[chain] >= 0)
        $display("chain %0d: scan_out known after %0d shifts, before the %0d flops were flushed",
                 chain, early_known[chain], LENGTH[chain]);
      if (errors[chain] == 0 && early_known[chain] < 0) begin
        passed++;
        $display("chain %0d: %0d flops%s, pass", chain, LENGTH[chain], INVERTED[chain] ? ", inverting" : "");
      end else begin
        failed++;
        $display("chain %0d: %0d flops%s, FAIL with %0d wrong bits", chain, LENGTH[chain],
                 INVERTED[chain] ? ", inverting" : "", errors[chain]);
      end
    end
    $display("scan shift: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $error("scan shift failed");
    $finish;
  end

endmodule
