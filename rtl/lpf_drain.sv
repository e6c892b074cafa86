// Drain window after a core reset: no grant or drop, and completions are dropped.
module lpf_drain (
  input  logic        clk,
  input  logic        reset,
  input  logic [15:0] drain_cycles,         // core copy of DRAIN
  output logic        drain                 // the window is open in this cycle
);

  logic [15:0] elapsed;                     // cycles since the spine left reset

  // The window is flagged a cycle ahead from registers, so the grant stage sees a flop.
  // Once closed it stays closed until the next core reset.
  always_ff @(posedge clk) begin
    if (reset) begin
      elapsed <= '0;
      drain   <= 1'b1;
    end else if (drain) begin
      elapsed <= elapsed + 16'd1;
      drain   <= ({1'b0, elapsed} + 17'd1) < {1'b0, drain_cycles};
    end
  end

endmodule
