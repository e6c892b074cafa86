// Core side of the configuration handshake: loads the core copy and offers the status set.
module lpf_config_core
  import lpf_spine_pkg::*;
(
  input  logic    clk,
  input  logic    reset,

  // RING DOMAIN
  output logic    request,
  input  logic    acknowledge,              // asynchronous
  input  config_t transfer,                 // held by the ring while acknowledge is 1
  output status_t status_hold,              // held here while request is 1

  input  status_t status,
  output config_t core_config
);

  logic acknowledge_sync;

  lpf_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk      (clk),
    .reset    (reset),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  // FOUR-PHASE HANDSHAKE
  // The core asks again as soon as each exchange ends, so the copy follows the ring
  // registers after every write and after a reset of either domain. A copy that loads the
  // same values changes nothing.
  always_ff @(posedge clk) begin
    if (reset) begin
      request     <= 1'b0;
      status_hold <= '0;
      core_config <= CONFIG_DEFAULT;
    end else if (!request && !acknowledge_sync) begin
      request     <= 1'b1;
      status_hold <= status;
    end else if (request && acknowledge_sync) begin
      request     <= 1'b0;
      core_config <= transfer;
    end
  end

endmodule
