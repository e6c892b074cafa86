// Drop counters and the status set that the ring reads.
module lpf_status
  import lpf_spine_pkg::*;
(
  input  logic              clk,
  input  logic              reset,

  // DROPS THIS CYCLE
  input  logic [7:0]        quota_drop,
  input  logic [1:0]        completion_drop,
  input  logic [7:0]        update_drop,

  input  logic [3:0]        stat_pid,
  input  logic [31:0]       thr_level,
  input  logic [15:0][15:0] snap_issued,
  input  logic [15:0][15:0] snap_useful,
  input  logic [15:0][15:0] snap_useless,
  input  logic [15:0][7:0]  in_flight,

  output status_t           status
);

  logic [7:0]  quota_drop_held;
  logic [1:0]  completion_drop_held;
  logic [15:0] quota_drops;
  logic [15:0] completion_drops;
  logic [15:0] update_drops;

  // DROP COUNTERS
  // Quota and completion drops come from the grant cycle and the ports, so they are
  // registered before they are added.
  always_ff @(posedge clk) begin
    if (reset) begin
      quota_drop_held      <= '0;
      completion_drop_held <= '0;
      quota_drops          <= '0;
      completion_drops     <= '0;
      update_drops         <= '0;
    end else begin
      quota_drop_held      <= quota_drop;
      completion_drop_held <= completion_drop;
      quota_drops          <= quota_drops + 16'(count_ones(quota_drop_held));
      completion_drops     <= completion_drops + 16'(completion_drop_held[0]) + 16'(completion_drop_held[1]);
      update_drops         <= update_drops + 16'(count_ones(update_drop));
    end
  end

  // STATUS SET
  assign status = {quota_drops, completion_drops, update_drops, thr_level, snap_issued[stat_pid], snap_useful[stat_pid], snap_useless[stat_pid], in_flight[stat_pid]};

endmodule
