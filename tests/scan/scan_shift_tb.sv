// Scan shift through every chain of a netlist: each output must repeat its input after the chain's length.
`timescale 1ns/1ps
module scan_shift_tb;

  parameter int CHAINS = 4;
  parameter int MAX_LENGTH = 2000;
  parameter int CYCLES = 4400;
  parameter logic [63:0] RING_CHAINS = '0;  // chains shifted on ring_clk

  logic              clk = 1'b0;
  logic              ring_clk = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] core_in = '0;
  logic [CHAINS-1:0] ring_in = '0;
  wire  [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  logic [CHAINS-1:0] core_sent [0:CYCLES-1];
  logic [CHAINS-1:0] core_seen [0:CYCLES-1];
  logic [CHAINS-1:0] ring_sent [0:CYCLES-1];
  logic [CHAINS-1:0] ring_seen [0:CYCLES-1];
  logic              core_done = 1'b0;
  logic              ring_done = 1'b0;

  // The ring clock runs at 11 ns against the core's 10 ns, so that a flop of the other domain on a chain drops or
  // repeats a bit instead of shifting in step by chance
  always #5 clk = ~clk;
  always #5.5 ring_clk = ~ring_clk;

  assign scan_in = (core_in & ~RING_CHAINS[CHAINS-1:0]) | (ring_in & RING_CHAINS[CHAINS-1:0]);

  `include "scan_dut.svh"

  // SHIFT
  // A random bit goes in at every falling edge of the chain's clock, and the output is sampled just before it
  initial begin
    for (int t = 0; t < CYCLES; t = t + 1) begin
      @(negedge clk);
      core_seen[t] = scan_out;
      core_in = CHAINS'($urandom);
      core_sent[t] = core_in;
    end
    core_done = 1'b1;
  end

  initial begin
    for (int t = 0; t < CYCLES; t = t + 1) begin
      @(negedge ring_clk);
      ring_seen[t] = scan_out;
      ring_in = CHAINS'($urandom);
      ring_sent[t] = ring_in;
    end
    ring_done = 1'b1;
  end

  // CHECK
  // The chain length is the only delay at which the whole record matches, with one polarity
  integer errors;
  integer length;
  logic   match;
  logic   ring;
  logic   sent_bit;
  logic   seen_bit;
  initial begin
    wait (core_done && ring_done);
    errors = 0;
    for (int c = 0; c < CHAINS; c = c + 1) begin
      length = 0;
      ring = RING_CHAINS[c];
      for (int d = 1; d <= MAX_LENGTH && length == 0; d = d + 1) begin
        for (int polarity = 0; polarity < 2 && length == 0; polarity = polarity + 1) begin
          match = 1'b1;
          for (int i = d + 1; i < CYCLES && match; i = i + 1) begin
            sent_bit = ring ? ring_sent[i - d][c] : core_sent[i - d][c];
            seen_bit = ring ? ring_seen[i][c] : core_seen[i][c];
            if (seen_bit !== (sent_bit ^ polarity[0])) begin
              match = 1'b0;
            end
          end
          if (match) begin
            length = d;
            $display("CHAIN %0d LENGTH %0d POLARITY %0d BITS %0d CLOCK %0s", c, d, polarity, CYCLES - d - 1,
              ring ? "ring_clk" : "clk");
          end
        end
      end
      if (length == 0) begin
        errors = errors + 1;
        $display("CHAIN %0d BROKEN: no delay up to %0d repeats its input", c, MAX_LENGTH);
      end
    end
    if (errors == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL");
    end
    $finish;
  end

endmodule
