// Crossing monitor of the configuration handshake, bound into the spine by the crossing bench.
module lpf_crossing_monitor
  import lpf_spine_pkg::*;
(
  input logic    ring_clk,
  input logic    reset,
  input logic    ring_reset,
  input logic    request,
  input logic    acknowledge,
  input logic    request_stage1,
  input logic    request_sync,
  input logic    acknowledge_stage1,
  input logic    acknowledge_sync,
  input status_t status_hold,
  input config_t transfer
);

  // HANDSHAKE STATE BEFORE A CHANGE
  // Each side's flops are judged as they stood before the time step of a change. On coincident edges the flops of
  // both clocks move together, and the receiving flop still samples the old data.
  logic [3:0] ring_state;                   // reset, acknowledge, request stages 1 and 2
  logic [3:0] ring_state_before;
  real        ring_state_at = -1.0;
  logic [3:0] core_state;                   // reset, request, acknowledge stages 1 and 2
  logic [3:0] core_state_before;
  real        core_state_at = -1.0;
  real        request_rose_at = -1.0;
  real        status_changed_at = -1.0;
  bit         status_known = 0;             // status_hold is unknown until the first exchange

  task automatic fail(input string why);
    $display("BENCH FAIL %s", why);
    $finish;
  endtask

  always @(ring_reset or acknowledge or request_stage1 or request_sync) begin
    if (ring_state_at != $realtime)
      ring_state_before = ring_state;
    ring_state_at = $realtime;
    ring_state    = {ring_reset, acknowledge, request_stage1, request_sync};
  end

  always @(reset or request or acknowledge_stage1 or acknowledge_sync) begin
    if (core_state_at != $realtime)
      core_state_before = core_state;
    core_state_at = $realtime;
    core_state    = {reset, request, acknowledge_stage1, acknowledge_sync};
  end

  always @(posedge request)
    request_rose_at = $realtime;

  // STATUS SET
  // Held while a request is in the ring's synchronizer
  always @(status_hold) begin
    logic [3:0] state;
    state = ring_state_at == $realtime ? ring_state_before : ring_state;
    if (status_known) begin
      status_changed_at = $realtime;
      if (state[3] === 1'b0 && state[2] === 1'b0 && (state[1] === 1'b1 || state[0] === 1'b1))
        fail($sformatf("status_hold changed at %0.3f ns while the ring may take it (request stages %b %b, %s)",
                       $realtime, state[1], state[0], "acknowledge 0, ring out of reset"));
    end
    status_known = !$isunknown(status_hold);
  end

  // Taken by the ring, as sampled before the edge
  always @(posedge ring_clk) begin
    if (ring_reset === 1'b0 && acknowledge === 1'b0 && request_sync === 1'b1 && status_changed_at > request_rose_at)
      fail($sformatf("the ring took status_hold at %0.3f ns, changed at %0.3f ns after request rose at %0.3f ns",
                     $realtime, status_changed_at, request_rose_at));
  end

  // CONFIGURATION SET
  // Held while an acknowledge is in the core's synchronizer
  always @(transfer) begin
    logic [3:0] state;
    state = core_state_at == $realtime ? core_state_before : core_state;
    if (state[3] === 1'b0 && state[2] === 1'b1 && (state[1] === 1'b1 || state[0] === 1'b1))
      fail($sformatf("transfer changed at %0.3f ns while the core may load it (acknowledge stages %b %b, %s)",
                     $realtime, state[1], state[0], "request 1, core out of reset"));
  end

endmodule

bind lpf_spine lpf_crossing_monitor u_crossing_monitor (
  .ring_clk           (ring_clk),
  .reset              (reset),
  .ring_reset         (ring_reset),
  .request            (request),
  .acknowledge        (acknowledge),
  .request_stage1     (u_config_ring.u_request_sync.stage1),
  .request_sync       (u_config_ring.u_request_sync.sync_out),
  .acknowledge_stage1 (u_config_core.u_acknowledge_sync.stage1),
  .acknowledge_sync   (u_config_core.u_acknowledge_sync.sync_out),
  .status_hold        (status_hold),
  .transfer           (transfer)
);
