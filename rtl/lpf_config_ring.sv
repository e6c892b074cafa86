// Ring side of the configuration handshake: holds the register set and takes the status set.
module lpf_config_ring
  import lpf_spine_pkg::*;
(
  input  logic    ring_clk,
  input  logic    ring_reset,

  // CORE DOMAIN
  input  logic    request,                  // asynchronous
  output logic    acknowledge,
  output config_t transfer,                 // held while acknowledge is 1
  input  status_t status_hold,              // changes only as request rises

  input  config_t ring_config,
  output status_t ring_status
);

  logic request_sync;

  lpf_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (ring_clk),
    .reset    (ring_reset),
    .async_in (request),
    .sync_out (request_sync)
  );

  // FOUR-PHASE HANDSHAKE
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      acknowledge <= 1'b0;
      transfer    <= CONFIG_DEFAULT;
      ring_status <= '0;
    end else if (request_sync && !acknowledge) begin
      acknowledge <= 1'b1;
      transfer    <= ring_config;
      ring_status <= status_hold;
    end else if (!request_sync && acknowledge) begin
      acknowledge <= 1'b0;
    end
  end

endmodule
