`timescale 1ps / 1ps
// Shifts a random pattern through every scan chain of the netlist and compares it at scan_out
module scan_shift_tb;

  // Chain count and lengths, written from the flow's chain report
  `include "chains.svh"

  localparam int PERIOD = 10000;
  localparam int PATTERN_BITS = 200;
  localparam int CYCLES = MAX_LENGTH + PATTERN_BITS;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Functional inputs are left open: with scan_en high no flop takes its D input.
  udine_ulgb dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  logic pattern [CHAINS][CYCLES];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int seed;
  int passed;
  int bit_index;
  logic expected;

  initial begin
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        pattern[chain][cycle] = $urandom_range(1, 0);
      end
      checked[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      #(PERIOD / 2);
      clk = 1'b1;
      ring_clk = 1'b1;
      #(PERIOD / 2);
      clk = 1'b0;
      ring_clk = 1'b0;

      // After edge cycle + 1 the last flop of a chain holds the bit shifted in length edges before, inverted
      // once by every flop on the way.
      for (int chain = 0; chain < CHAINS; chain++) begin
        bit_index = cycle + 1 - chain_length(chain);
        if (bit_index >= 0 && bit_index < PATTERN_BITS) begin
          expected = pattern[chain][bit_index] ^ chain_length(chain) % 2;
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] == 0) begin
              first_mismatch[chain] = bit_index;
            end
            mismatches[chain]++;
          end
        end
      end
    end

    passed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d length %0d inverting %0d checked %0d mismatches %0d first %0d", chain,
               chain_length(chain), chain_length(chain) % 2, checked[chain], mismatches[chain],
               first_mismatch[chain]);
      if (checked[chain] == PATTERN_BITS && mismatches[chain] == 0) begin
        passed++;
      end
    end
    $display("scan shift: %0d of %0d chains passed, %0d bits each", passed, CHAINS, PATTERN_BITS);
    $finish;
  end

endmodule
