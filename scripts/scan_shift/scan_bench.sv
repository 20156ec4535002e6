`timescale 1ns / 1ps

module scan_bench;

  `include "scan_bench.svh"

  logic [CLOCKS-1:0] clock = '0;
  logic [SCAN_BITS-1:0] scan_in = '0;
  logic [SCAN_BITS-1:0] scan_out;

  bit pattern [CHAINS][CYCLES];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];

  `SCAN_DUT

  // 100 MHz on every clock, in phase
  always #5 clock = ~clock;

  // one pseudo-random sequence a chain, so that crossed chains also mismatch
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [31:0] state;
      state = 32'h3504_f333 ^ (32'h9e37_79b9 * (chain_index(chain) + 1));
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        pattern[chain][cycle] = state[0];
        state = (state >> 1) ^ (state[0] ? 32'h8020_0003 : 32'h0);
      end
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end
  end

  // scan_in changes and scan_out is sampled at the falling edge, so the bit
  // driven in cycle n must come out in cycle n + length
  initial begin
    logic observed;
    logic expected;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clock[0]);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed = scan_out[chain_index(chain)];
        if (cycle >= chain_length(chain)) begin
          expected = pattern[chain][cycle - chain_length(chain)] ^ (chain_inverted(chain) != 0);
          compared[chain]++;
          if (observed !== expected) begin
            if (mismatches[chain] == 0) begin
              first_mismatch[chain] = cycle;
            end
            mismatches[chain]++;
          end
        end
        scan_in[chain_index(chain)] = pattern[chain][cycle];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_result chain %0d compared %0d mismatches %0d first %0d",
               chain_index(chain), compared[chain], mismatches[chain], first_mismatch[chain]);
    end
    $display("scan_bench done at %0t", $time);
    $finish;
  end

endmodule
