// Core side of the configuration handshake: loads the core copy and offers the status set.
module lpf_config_core
  import lpf_spine_pkg::*;
(
  input  logic    clk,
  input  logic    reset,
  input  logic    ring_reset,               // asynchronous

  // RING DOMAIN
  output logic    request,
  input  logic    acknowledge,              // asynchronous
  input  config_t transfer,                 // held by the ring while acknowledge is 1
  output status_t status_hold,              // loaded only as request rises

  input  status_t status,
  output config_t core_config
);

  logic ring_reset_sync;
  logic acknowledge_sync;

  // SYNCHRONIZERS
  // The handshake is reset with its ring side, by the ring domain's reset. Neither synchronizer
  // is reset, so that the core sees where the ring stands as soon as the reset ends.
  lpf_sync #(
    .WIDTH (1)
  ) u_ring_reset_sync (
    .clk      (clk),
    .reset    (1'b0),
    .async_in (ring_reset),
    .sync_out (ring_reset_sync)
  );

  lpf_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk      (clk),
    .reset    (1'b0),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  // FOUR-PHASE HANDSHAKE
  // A core reset only stops new exchanges. Dropping request or changing status_hold at a core
  // edge could meet a ring edge that is taking the set, and after a reset the core could not
  // tell whether the ring still holds an earlier request in its synchronizer.
  always_ff @(posedge clk) begin
    if (ring_reset_sync) begin
      request <= 1'b0;
    end else if (!request && !acknowledge_sync && !reset) begin
      request     <= 1'b1;
      status_hold <= status;
    end else if (request && acknowledge_sync) begin
      request <= 1'b0;
    end
  end

  // CORE COPY
  // The copy follows the ring registers after every write and after a reset of either domain
  always_ff @(posedge clk) begin
    if (reset) begin
      core_config <= CONFIG_DEFAULT;
    end else if (request && acknowledge_sync && !ring_reset_sync) begin
      core_config <= transfer;
    end
  end

endmodule
