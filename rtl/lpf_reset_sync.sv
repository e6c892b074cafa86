// Reset synchronizer: the domain's synchronous resets act at the third clock edge after the pin falls.
module lpf_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic reset
);

  logic [1:0] sync_n;
  logic [1:0] pipe_n;

  // Only these two flops see the pin; they have an asynchronous clear
  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      sync_n <= '0;
    end else begin
      sync_n <= {sync_n[0], 1'b1};
    end
  end

  // Assertion and release both leave a clocked flop, so the synchronous resets downstream are timed
  always_ff @(posedge clk) begin
    pipe_n <= {pipe_n[0], sync_n[1]};
  end

  assign reset = ~pipe_n[1];

endmodule
