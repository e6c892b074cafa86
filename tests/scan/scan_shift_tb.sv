// Scan shift through every chain of a netlist: each output must repeat its input after the chain's length.
`timescale 1ns/1ps
module scan_shift_tb;

  parameter int CHAINS = 4;
  parameter int MAX_LENGTH = 2000;
  parameter int CYCLES = 4400;

  logic              clk = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  logic [CHAINS-1:0] sent [0:CYCLES-1];
  logic [CHAINS-1:0] seen [0:CYCLES-1];

  always #5 clk = ~clk;

  `include "scan_dut.svh"

  // SHIFT
  // A random bit goes in at every falling edge and the output is sampled just before the next rising edge
  integer t;
  integer c;
  integer d;
  integer i;
  integer errors;
  integer length;
  integer polarity;
  logic   match;
  initial begin
    for (t = 0; t < CYCLES; t = t + 1) begin
      @(negedge clk);
      seen[t] = scan_out;
      scan_in = $urandom;
      sent[t] = scan_in;
    end

    // The chain length is the only delay at which the whole record matches, with one polarity
    errors = 0;
    for (c = 0; c < CHAINS; c = c + 1) begin
      length = 0;
      for (d = 1; d <= MAX_LENGTH && length == 0; d = d + 1) begin
        for (polarity = 0; polarity < 2 && length == 0; polarity = polarity + 1) begin
          match = 1'b1;
          for (i = d + 1; i < CYCLES; i = i + 1) begin
            if (seen[i][c] !== (sent[i - d][c] ^ polarity[0])) begin
              match = 1'b0;
            end
          end
          if (match) begin
            length = d;
            $display("CHAIN %0d LENGTH %0d POLARITY %0d", c, d, polarity);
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
