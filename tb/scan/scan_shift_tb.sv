// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int FLUSH_BITS = LONGEST + 64;
  localparam int RANDOM_BITS = LONGEST + 64;
  localparam int CYCLES = FLUSH_BITS + RANDOM_BITS + LONGEST;
  localparam int PROGRESS_STEP = 1000;
  localparam int PRINTED_MISMATCHES = 3;

  logic scan_clk = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  `include "scan_dut.svh"

  logic [CHAINS-1:0] applied [CYCLES];
  logic [22:0] prbs [CHAINS];
  int measured [CHAINS];
  int checked [CHAINS];
  int mismatches [CHAINS];

  always #5 scan_clk = ~scan_clk;

  // Flush bits run 0011 from a phase of each chain's own, and the second
  // pattern is a PRBS-23 from a seed of each chain's own, so two chains
  // with equal length never carry the same stream
  function automatic logic pattern_bit(int chain, int cycle);
    if (cycle < FLUSH_BITS) begin
      return logic'(((cycle + chain) >> 1) & 1);
    end
    prbs[chain] = {prbs[chain][21:0], prbs[chain][22] ^ prbs[chain][17]};
    return prbs[chain][0];
  endfunction

  task automatic drive(int cycle);
    for (int chain = 0; chain < CHAINS; chain++) begin
      applied[cycle][chain] = pattern_bit(chain, cycle);
    end
    scan_in = applied[cycle];
  endtask

  // Compare each output after a number of edges with the bit shifted in a
  // chain length earlier. Every flop starts unknown, so an output must stay
  // X until the chain's first bit reaches it.
  task automatic compare(int edges);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int source = edges - LENGTH[chain];
      logic expected = source < 0 ? 1'bx : applied[source][chain] ^ INVERTED[chain];
      if (measured[chain] < 0 && !$isunknown(scan_out[chain])) begin
        measured[chain] = edges;
      end
      if (source >= 0) begin
        checked[chain]++;
      end
      if (scan_out[chain] !== expected) begin
        mismatches[chain]++;
        if (mismatches[chain] <= PRINTED_MISMATCHES) begin
          $display("chain %2d: after %0d edges scan_out is %b, expected %b", chain, edges,
                   scan_out[chain], expected);
        end
      end
    end
  endtask

  initial begin
    automatic int failed = 0;

    for (int chain = 0; chain < CHAINS; chain++) begin
      prbs[chain] = 23'(chain * 40503 + 1);
      measured[chain] = -1;
    end
    $display("scan shift: %0d chains, longest %0d flops, %0d cycles of %0d flush and %0d PRBS bits",
             CHAINS, LONGEST, CYCLES, FLUSH_BITS, RANDOM_BITS);

    // Shift a bit in at each rising edge and check the outputs 1 ns after it
    drive(0);
    for (int edges = 1; edges <= CYCLES; edges++) begin
      @(posedge scan_clk);
      #1ns;
      compare(edges);
      if (edges < CYCLES) begin
        drive(edges);
      end
      if (edges % PROGRESS_STEP == 0) begin
        $display("cycle %0d of %0d", edges, CYCLES);
      end
    end

    // Report each chain and the verdict
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic bit pass = mismatches[chain] == 0 && measured[chain] == LENGTH[chain];
      automatic string length = measured[chain] < 0 ? "none" : $sformatf("%0d", measured[chain]);
      failed += !pass;
      $display("chain %2d: length %s (report %0d), %s, %0d bits checked, %0d mismatches: %s",
               chain, length, LENGTH[chain], INVERTED[chain] ? "inverting" : "non-inverting",
               checked[chain], mismatches[chain], pass ? "PASS" : "FAIL");
    end
    if (failed == 0) begin
      $display("scan shift: PASS, %0d chains, %0d cycles", CHAINS, CYCLES);
    end else begin
      $display("scan shift: FAIL, %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
