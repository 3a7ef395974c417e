// Shift-mode flush of every stitched chain
`timescale 1ns / 1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam int WALK = 64;
  localparam int CYCLES = WALK + 2 * LONGEST + 16;

  reg scan_clk = 1'b0;
  always #5 scan_clk = ~scan_clk;

  `include "dut.svh"

  reg pattern [0:CHAIN_COUNT * CYCLES - 1];
  reg observed [0:CHAIN_COUNT * CYCLES - 1];

  // Walking one, then a 32-bit LFSR seeded per chain so that crossed chains differ
  task automatic make_pattern(input int chain);
    reg [31:0] lfsr;
    lfsr = 32'h1 + 32'h9e3779b9 * (chain + 1);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      if (cycle < WALK) begin
        pattern[chain * CYCLES + cycle] = (cycle == 8 + chain % 48);
      end else begin
        pattern[chain * CYCLES + cycle] = lfsr[0];
        lfsr = {1'b0, lfsr[31:1]} ^ (lfsr[0] ? 32'h80200003 : 32'h0);
      end
    end
  endtask

  // Twice the lag at which the observed stream matches, plus one if inverted, or -1
  task automatic find_lag(input int chain, output int result);
    int cycle;
    result = -1;
    for (int lag = 0; lag + WALK <= CYCLES && result < 0; lag++) begin
      for (int polarity = 0; polarity < 2 && result < 0; polarity++) begin
        cycle = lag;
        while (cycle < CYCLES && observed[chain * CYCLES + cycle] === (pattern[chain * CYCLES + cycle - lag] ^ (polarity == 1)))
          cycle++;
        if (cycle == CYCLES)
          result = 2 * lag + polarity;
      end
    end
  endtask

  int failures = 0;

  initial begin
    for (int chain = 0; chain < CHAIN_COUNT; chain++)
      make_pattern(chain);

    // Shift: sample scan_out, then drive scan_in, on each falling edge
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        observed[chain * CYCLES + cycle] = scan_out[chain_bit(chain)];
        scan_in[chain_bit(chain)] = pattern[chain * CYCLES + cycle];
      end
    end

    // Compare after each chain's own length, with one inversion per scan flop
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      int length;
      int mismatches;
      int unknown;
      reg parity;
      length = chain_length(chain);
      parity = length[0];
      mismatches = 0;
      unknown = 0;
      for (int cycle = length; cycle < CYCLES; cycle++) begin
        reg bit_out;
        bit_out = observed[chain * CYCLES + cycle];
        if (bit_out !== 1'b0 && bit_out !== 1'b1)
          unknown++;
        else if (bit_out !== (pattern[chain * CYCLES + cycle - length] ^ parity))
          mismatches++;
      end
      if (mismatches == 0 && unknown == 0) begin
        $display("chain scan_out[%0d] length %0d %0s compared %0d bits: pass", chain_bit(chain), length,
                 parity ? "inverting" : "non-inverting", CYCLES - length);
      end else begin
        int lag;
        failures++;
        find_lag(chain, lag);
        $display("chain scan_out[%0d] length %0d: FAIL, %0d mismatches and %0d unknown bits in %0d", chain_bit(chain),
                 length, mismatches, unknown, CYCLES - length);
        if (lag >= 0)
          $display("  the stream matches after %0d cycles%s", lag / 2, lag % 2 ? ", inverted" : "");
        else
          $display("  the stream matches the pattern at no lag or polarity");
      end
    end

    if (failures == 0)
      $display("SCAN SHIFT PASS: %0d chains, %0d shift cycles", CHAIN_COUNT, CYCLES);
    else
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAIN_COUNT);
    $finish;
  end

endmodule
