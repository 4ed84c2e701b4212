// ----------------------------------------------------------------------------
// scan_tb.sv  Shift test through every scan chain of a netlist
// ----------------------------------------------------------------------------
`timescale 1ns/10ps

module scan_tb;
  import scan_chains_pkg::*;

  // Pattern phases
  localparam int ONE_AT      = 4;
  localparam int ALTERNATE   = ONE_AT + LONGEST + 5;
  localparam int RANDOM      = ALTERNATE + LONGEST + 2;
  localparam int CYCLES      = RANDOM + 64 + LONGEST + 1;
  localparam int SHOWN       = 5;
  localparam time HALF_CLOCK = 5ns;

  logic                     scan_clk  = 1'b0;
  logic                     test_mode = 1'b1;
  logic                     scan_en   = 1'b1;
  logic [SCAN_IN_BITS-1:0]  scan_in   = '0;
  logic [SCAN_OUT_BITS-1:0] scan_out;

  // Every input but the clocks and the scan controls, random in every cycle.
  // The scan flops do not select their D inputs while scan_en is 1, so no
  // bit of this bus may reach a chain.
  logic [FUNCTIONAL_BITS-1:0] functional = '0;

  bit   sent     [CHAINS][CYCLES];
  logic received [CHAINS][CYCLES];

  scan_dut u_dut (
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .functional (functional),
    .scan_out   (scan_out)
  );

  always #HALF_CLOCK scan_clk = ~scan_clk;

  // Walking one, alternating ones and zeros, then a chain's own random bits
  function automatic bit pattern(int chain, int cycle, ref logic [15:0] lfsr);
    if (cycle < ALTERNATE) begin
      return cycle == ONE_AT;
    end
    if (cycle < RANDOM) begin
      return cycle[0];
    end
    lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    return lfsr[0];
  endfunction

  // Inputs change and outputs are sampled on the falling edge, so the value
  // sampled at cycle k is the chain's last stage after k rising edges.
  initial begin
    automatic logic [15:0]                lfsr [CHAINS];
    automatic int                         failed  = 0;
    automatic longint                     changes = 0;
    automatic logic [FUNCTIONAL_BITS-1:0] previous;

    foreach (lfsr[chain]) lfsr[chain] = 16'hace1 ^ 16'(chain * 977);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        received[chain][cycle]  = scan_out[CHAIN_OUT[chain]];
        sent[chain][cycle]      = pattern(chain, cycle, lfsr[chain]);
        scan_in[CHAIN_IN[chain]] = sent[chain][cycle];
      end

      previous = functional;
      for (int index = 0; index < RANDOM_BITS; index++) begin
        functional[index] = 1'($urandom);
      end
      changes += $countones(functional ^ previous);
    end
    $display("SHIFT INPUTS random %0d bits changes %0d cycles %0d", RANDOM_BITS, changes, CYCLES);

    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int length   = LENGTH[chain];
      automatic int measured = -1;
      automatic int errors   = 0;
      automatic int unknown  = 0;

      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        if (!$isunknown(received[chain][cycle]) && (received[chain][cycle] ^ INVERTS[chain]) === 1'b1) begin
          measured = cycle - ONE_AT;
          break;
        end
      end

      for (int cycle = length; cycle < CYCLES; cycle++) begin
        logic expected;
        expected = sent[chain][cycle - length] ^ INVERTS[chain];
        if ($isunknown(received[chain][cycle])) begin
          unknown++;
        end else if (received[chain][cycle] !== expected) begin
          errors++;
        end
        if (received[chain][cycle] !== expected && errors + unknown <= SHOWN) begin
          $display("MISMATCH chain %0d cycle %0d got %b expected %b", CHAIN_IN[chain], cycle,
                   received[chain][cycle], expected);
        end
      end

      $display("CHAIN %0d in %0d out %0d expected %0d measured %0d errors %0d unknown %0d",
               CHAIN_IN[chain], CHAIN_IN[chain], CHAIN_OUT[chain], length, measured, errors, unknown);
      if (measured != length || errors != 0 || unknown != 0) begin
        failed++;
      end
    end

    $display("SHIFT DONE %0d chains %0d cycles %0d failed", CHAINS, CYCLES, failed);
    if (failed != 0) begin
      $error("%0d scan chains failed the shift test", failed);
    end
    $finish;
  end
endmodule
