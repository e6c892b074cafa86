// Spine: candidate queues, grant, request ports, counts, throttling and the configuration ring.
module lpf_spine
  import lpf_spine_pkg::*;
(
  input  logic             clk,
  input  logic             reset,           // core reset, synchronous
  input  logic             ring_clk,
  input  logic             ring_reset,      // ring reset, synchronous to ring_clk

  // PARTITIONS
  input  logic [7:0]       cand_valid,
  input  logic [7:0][47:0] cand_data,
  output logic [7:0]       cand_credit,
  input  logic [7:0]       evt_valid,
  input  logic [7:0]       evt_useful,
  input  logic [7:0][3:0]  evt_pid,
  input  logic [7:0]       evt_drop,
  output logic [31:0]      thr_level,
  output logic [15:0]      thr_full,
  output logic             cfg_enable,
  output logic [2:0]       cfg_alloc_threshold,

  // MESH STOP
  output logic [1:0]       req_valid,
  input  logic [1:0]       req_ready,
  output logic [1:0][47:0] req_data,
  input  logic [1:0]       cpl_valid,
  input  logic [7:0]       cpl_pid,

  // CONFIGURATION RING
  input  logic             ring_in_valid,
  input  logic [7:0]       ring_in_data,
  output logic             ring_out_valid,
  output logic [7:0]       ring_out_data,
  input  logic [3:0]       ring_id
);

  // CORE DOMAIN
  logic [7:0]        head_valid;
  logic [7:0][47:0]  head_data;
  logic [7:0]        pop;
  logic [7:0]        quota_drop;
  logic [15:0]       first_pid;
  logic [15:0]       second_pid;
  logic [1:0]        port_room;
  logic [1:0]        port_push;
  logic [1:0][47:0]  port_data;
  logic [15:0][7:0]  in_flight;
  logic [15:0]       at_quota;
  logic [15:0]       one_left;
  logic [1:0]        completion_drop;
  logic [7:0]        update_drop;
  logic              drain;
  logic              epoch_last;
  logic [15:0]       issued_first;
  logic [15:0]       useful_first;
  logic [15:0][15:0] snap_issued;
  logic [15:0][15:0] snap_useful;
  logic [15:0][15:0] snap_useless;
  status_t           status;
  config_t           core_config;

  // CROSSING
  logic              request;
  logic              acknowledge;
  config_t           transfer;
  status_t           status_hold;

  // RING DOMAIN
  logic              write_enable;
  logic [7:0]        register_number;
  logic [15:0]       write_data;
  logic [15:0]       read_data;
  config_t           ring_config;
  status_t           ring_status;

  // CANDIDATE QUEUES
  for (genvar k = 0; k < 8; k++) begin : gen_queue
    lpf_cand_queue u_queue (
      .clk         (clk),
      .reset       (reset),
      .cand_valid  (cand_valid[k]),
      .cand_data   (cand_data[k]),
      .cand_credit (cand_credit[k]),
      .head_valid  (head_valid[k]),
      .head_data   (head_data[k]),
      .pop         (pop[k])
    );
  end

  // GRANT
  lpf_grant u_grant (
    .clk        (clk),
    .reset      (reset),
    .head_valid (head_valid),
    .head_data  (head_data),
    .pop        (pop),
    .drop       (quota_drop),
    .at_quota   (at_quota),
    .one_left   (one_left),
    .drain      (drain),
    .first_pid  (first_pid),
    .second_pid (second_pid),
    .port_room  (port_room),
    .port_push  (port_push),
    .port_data  (port_data)
  );

  // REQUEST PORTS
  for (genvar p = 0; p < 2; p++) begin : gen_port
    lpf_req_port u_port (
      .clk       (clk),
      .reset     (reset),
      .push      (port_push[p]),
      .push_data (port_data[p]),
      .room      (port_room[p]),
      .req_valid (req_valid[p]),
      .req_ready (req_ready[p]),
      .req_data  (req_data[p])
    );
  end

  // IN-FLIGHT COUNTS
  lpf_inflight u_inflight (
    .clk             (clk),
    .reset           (reset),
    .first_pid       (first_pid),
    .second_pid      (second_pid),
    .cpl_valid       (cpl_valid),
    .cpl_pid         (cpl_pid),
    .drain           (drain),
    .quota           (core_config.quota),
    .in_flight       (in_flight),
    .at_quota        (at_quota),
    .one_left        (one_left),
    .thr_full        (thr_full),
    .completion_drop (completion_drop)
  );

  // DRAIN WINDOW
  lpf_drain u_drain (
    .clk          (clk),
    .reset        (reset),
    .drain_cycles (core_config.drain),
    .drain        (drain)
  );

  // EPOCH COUNTS
  lpf_counts u_counts (
    .clk          (clk),
    .reset        (reset),
    .evt_valid    (evt_valid),
    .evt_useful   (evt_useful),
    .evt_pid      (evt_pid),
    .evt_drop     (evt_drop),
    .update_drop  (update_drop),
    .first_pid    (first_pid),
    .second_pid   (second_pid),
    .epoch_last   (epoch_last),
    .issued_first (issued_first),
    .useful_first (useful_first),
    .snap_issued  (snap_issued),
    .snap_useful  (snap_useful),
    .snap_useless (snap_useless)
  );

  // EPOCH AND THROTTLE LEVELS
  lpf_epoch u_epoch (
    .clk          (clk),
    .reset        (reset),
    .epoch_log2   (core_config.epoch_log2),
    .acc_high     (core_config.acc_high),
    .acc_mid      (core_config.acc_mid),
    .acc_low      (core_config.acc_low),
    .min_issued   (core_config.min_issued),
    .issued_first (issued_first),
    .useful_first (useful_first),
    .snap_issued  (snap_issued),
    .snap_useful  (snap_useful),
    .epoch_last   (epoch_last),
    .thr_level    (thr_level)
  );

  // STATUS
  lpf_status u_status (
    .clk             (clk),
    .reset           (reset),
    .quota_drop      (quota_drop),
    .completion_drop (completion_drop),
    .update_drop     (update_drop),
    .stat_pid        (core_config.stat_pid),
    .thr_level       (thr_level),
    .snap_issued     (snap_issued),
    .snap_useful     (snap_useful),
    .snap_useless    (snap_useless),
    .in_flight       (in_flight),
    .status          (status)
  );

  // CORE COPY
  lpf_config_core u_config_core (
    .clk         (clk),
    .reset       (reset),
    .ring_reset  (ring_reset),
    .request     (request),
    .acknowledge (acknowledge),
    .transfer    (transfer),
    .status_hold (status_hold),
    .status      (status),
    .core_config (core_config)
  );

  assign cfg_enable          = core_config.enable;
  assign cfg_alloc_threshold = core_config.alloc_threshold;

  // RING SIDE OF THE HANDSHAKE
  lpf_config_ring u_config_ring (
    .ring_clk    (ring_clk),
    .ring_reset  (ring_reset),
    .request     (request),
    .acknowledge (acknowledge),
    .transfer    (transfer),
    .status_hold (status_hold),
    .ring_config (ring_config),
    .ring_status (ring_status)
  );

  // RING REGISTERS
  lpf_ring_regs u_ring_regs (
    .ring_clk        (ring_clk),
    .ring_reset      (ring_reset),
    .write_enable    (write_enable),
    .register_number (register_number),
    .write_data      (write_data),
    .read_data       (read_data),
    .ring_status     (ring_status),
    .ring_config     (ring_config)
  );

  // RING NODE
  lpf_ring_node u_ring_node (
    .ring_clk        (ring_clk),
    .ring_reset      (ring_reset),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .ring_id         (ring_id),
    .write_enable    (write_enable),
    .register_number (register_number),
    .write_data      (write_data),
    .read_data       (read_data)
  );

endmodule
