// Longboat-PF top level: eight slice partitions around the spine.
module lpf_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  // L3 SLICES
  input  logic [7:0]   slice_valid,
  input  logic [511:0] slice_data,          // slice k in bits 64k+63 to 64k

  // MESH STOP
  output logic [1:0]   req_valid,
  input  logic [1:0]   req_ready,
  output logic [95:0]  req_data,            // port p in bits 48p+47 to 48p
  input  logic [1:0]   cpl_valid,
  input  logic [7:0]   cpl_pid,             // port p in bits 4p+3 to 4p

  // CONFIGURATION RING
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,
  input  logic [3:0]   ring_id,

  // SCAN
  input  logic         scan_en,
  input  logic [10:0]  scan_in,             // 0 to 7 partition columns, 8 and 9 spine core, 10 ring
  output logic [10:0]  scan_out
);

  logic             core_reset;
  logic             ring_reset;
  logic             slice_rst_n;
  logic [7:0]       cand_valid;
  logic [7:0][47:0] cand_data;
  logic [7:0]       cand_credit;
  logic [7:0]       evt_valid;
  logic [7:0]       evt_useful;
  logic [7:0][3:0]  evt_pid;
  logic [7:0]       evt_drop;
  logic [31:0]      thr_level;
  logic [15:0]      thr_full;
  logic             cfg_enable;
  logic [2:0]       cfg_alloc_threshold;
  logic [7:0][3:0]  chain_in;               // partition chains, joined per column from row 0 down
  logic [7:0][3:0]  chain_out;

  // RESET SYNCHRONIZERS
  lpf_reset_sync u_core_reset (
    .clk         (clk),
    .rst_n_async (rst_n),
    .reset       (core_reset)
  );

  lpf_reset_sync u_ring_reset (
    .clk         (ring_clk),
    .rst_n_async (ring_rst_n),
    .reset       (ring_reset)
  );

  // The partitions take their reset straight from the synchronizer's last flop, because a
  // further flop would release them one cycle later than the start-up sequence allows.
  assign slice_rst_n = !core_reset;

  // SPINE
  lpf_spine u_spine (
    .clk                 (clk),
    .reset               (core_reset),
    .ring_clk            (ring_clk),
    .ring_reset          (ring_reset),
    .cand_valid          (cand_valid),
    .cand_data           (cand_data),
    .cand_credit         (cand_credit),
    .evt_valid           (evt_valid),
    .evt_useful          (evt_useful),
    .evt_pid             (evt_pid),
    .evt_drop            (evt_drop),
    .thr_level           (thr_level),
    .thr_full            (thr_full),
    .cfg_enable          (cfg_enable),
    .cfg_alloc_threshold (cfg_alloc_threshold),
    .req_valid           (req_valid),
    .req_ready           (req_ready),
    .req_data            (req_data),
    .cpl_valid           (cpl_valid),
    .cpl_pid             (cpl_pid),
    .ring_in_valid       (ring_in_valid),
    .ring_in_data        (ring_in_data),
    .ring_out_valid      (ring_out_valid),
    .ring_out_data       (ring_out_data),
    .ring_id             (ring_id)
  );

  // SCAN CHAINS
  // Left column on chains 0 to 3, right column on chains 4 to 7. The spine's own chains
  // are stitched in the layout.
  assign chain_in[0]    = scan_in[3:0];
  assign chain_in[2]    = chain_out[0];
  assign chain_in[4]    = chain_out[2];
  assign chain_in[6]    = chain_out[4];
  assign chain_in[1]    = scan_in[7:4];
  assign chain_in[3]    = chain_out[1];
  assign chain_in[5]    = chain_out[3];
  assign chain_in[7]    = chain_out[5];
  assign scan_out[3:0]  = chain_out[6];
  assign scan_out[7:4]  = chain_out[7];
  assign scan_out[10:8] = 3'b000;

  // PARTITIONS
  lpf_slice u_slice_0 (
    .clk                 (clk),
    .rst_n               (slice_rst_n),
    .obs_valid           (slice_valid[0]),
    .obs_data            (slice_data[63:0]),
    .cand_valid          (cand_valid[0]),
    .cand_data           (cand_data[0]),
    .cand_credit         (cand_credit[0]),
    .evt_valid           (evt_valid[0]),
    .evt_useful          (evt_useful[0]),
    .evt_pid             (evt_pid[0]),
    .evt_drop            (evt_drop[0]),
    .thr_level           (thr_level),
    .thr_full            (thr_full),
    .cfg_enable          (cfg_enable),
    .cfg_alloc_threshold (cfg_alloc_threshold),
    .scan_en             (scan_en),
    .scan_in             (chain_in[0]),
    .scan_out            (chain_out[0])
  );

  lpf_slice u_slice_1 (
    .clk                 (clk),
    .rst_n               (slice_rst_n),
    .obs_valid           (slice_valid[1]),
    .obs_data            (slice_data[127:64]),
    .cand_valid          (cand_valid[1]),
    .cand_data           (cand_data[1]),
    .cand_credit         (cand_credit[1]),
    .evt_valid           (evt_valid[1]),
    .evt_useful          (evt_useful[1]),
    .evt_pid             (evt_pid[1]),
    .evt_drop            (evt_drop[1]),
    .thr_level           (thr_level),
    .thr_full            (thr_full),
    .cfg_enable          (cfg_enable),
    .cfg_alloc_threshold (cfg_alloc_threshold),
    .scan_en             (scan_en),
    .scan_in             (chain_in[1]),
    .scan_out            (chain_out[1])
  );

  lpf_slice u_slice_2 (
    .clk                 (clk),
    .rst_n               (slice_rst_n),
    .obs_valid           (slice_valid[2]),
    .obs_data            (slice_data[191:128]),
    .cand_valid          (cand_valid[2]),
    .cand_data           (cand_data[2]),
    .cand_credit         (cand_credit[2]),
    .evt_valid           (evt_valid[2]),
    .evt_useful          (evt_useful[2]),
    .evt_pid             (evt_pid[2]),
    .evt_drop            (evt_drop[2]),
    .thr_level           (thr_level),
    .thr_full            (thr_full),
    .cfg_enable          (cfg_enable),
    .cfg_alloc_threshold (cfg_alloc_threshold),
    .scan_en             (scan_en),
    .scan_in             (chain_in[2]),
    .scan_out            (chain_out[2])
  );

  lpf_slice u_slice_3 (
    .clk                 (clk),
    .rst_n               (slice_rst_n),
    .obs_valid           (slice_valid[3]),
    .obs_data            (slice_data[255:192]),
    .cand_valid          (cand_valid[3]),
    .cand_data           (cand_data[3]),
    .cand_credit         (cand_credit[3]),
    .evt_valid           (evt_valid[3]),
    .evt_useful          (evt_useful[3]),
    .evt_pid             (evt_pid[3]),
    .evt_drop            (evt_drop[3]),
    .thr_level           (thr_level),
    .thr_full            (thr_full),
    .cfg_enable          (cfg_enable),
    .cfg_alloc_threshold (cfg_alloc_threshold),
    .scan_en             (scan_en),
    .scan_in             (chain_in[3]),
    .scan_out            (chain_out[3])
  );

  lpf_slice u_slice_4 (
    .clk                 (clk),
    .rst_n               (slice_rst_n),
    .obs_valid           (slice_valid[4]),
    .obs_data            (slice_data[319:256]),
    .cand_valid          (cand_valid[4]),
    .cand_data           (cand_data[4]),
    .cand_credit         (cand_credit[4]),
    .evt_valid           (evt_valid[4]),
    .evt_useful          (evt_useful[4]),
    .evt_pid             (evt_pid[4]),
    .evt_drop            (evt_drop[4]),
    .thr_level           (thr_level),
    .thr_full            (thr_full),
    .cfg_enable          (cfg_enable),
    .cfg_alloc_threshold (cfg_alloc_threshold),
    .scan_en             (scan_en),
    .scan_in             (chain_in[4]),
    .scan_out            (chain_out[4])
  );

  lpf_slice u_slice_5 (
    .clk                 (clk),
    .rst_n               (slice_rst_n),
    .obs_valid           (slice_valid[5]),
    .obs_data            (slice_data[383:320]),
    .cand_valid          (cand_valid[5]),
    .cand_data           (cand_data[5]),
    .cand_credit         (cand_credit[5]),
    .evt_valid           (evt_valid[5]),
    .evt_useful          (evt_useful[5]),
    .evt_pid             (evt_pid[5]),
    .evt_drop            (evt_drop[5]),
    .thr_level           (thr_level),
    .thr_full            (thr_full),
    .cfg_enable          (cfg_enable),
    .cfg_alloc_threshold (cfg_alloc_threshold),
    .scan_en             (scan_en),
    .scan_in             (chain_in[5]),
    .scan_out            (chain_out[5])
  );

  lpf_slice u_slice_6 (
    .clk                 (clk),
    .rst_n               (slice_rst_n),
    .obs_valid           (slice_valid[6]),
    .obs_data            (slice_data[447:384]),
    .cand_valid          (cand_valid[6]),
    .cand_data           (cand_data[6]),
    .cand_credit         (cand_credit[6]),
    .evt_valid           (evt_valid[6]),
    .evt_useful          (evt_useful[6]),
    .evt_pid             (evt_pid[6]),
    .evt_drop            (evt_drop[6]),
    .thr_level           (thr_level),
    .thr_full            (thr_full),
    .cfg_enable          (cfg_enable),
    .cfg_alloc_threshold (cfg_alloc_threshold),
    .scan_en             (scan_en),
    .scan_in             (chain_in[6]),
    .scan_out            (chain_out[6])
  );

  lpf_slice u_slice_7 (
    .clk                 (clk),
    .rst_n               (slice_rst_n),
    .obs_valid           (slice_valid[7]),
    .obs_data            (slice_data[511:448]),
    .cand_valid          (cand_valid[7]),
    .cand_data           (cand_data[7]),
    .cand_credit         (cand_credit[7]),
    .evt_valid           (evt_valid[7]),
    .evt_useful          (evt_useful[7]),
    .evt_pid             (evt_pid[7]),
    .evt_drop            (evt_drop[7]),
    .thr_level           (thr_level),
    .thr_full            (thr_full),
    .cfg_enable          (cfg_enable),
    .cfg_alloc_threshold (cfg_alloc_threshold),
    .scan_en             (scan_en),
    .scan_in             (chain_in[7]),
    .scan_out            (chain_out[7])
  );

endmodule
