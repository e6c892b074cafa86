// Slice partition: trains on one L3 slice's accesses and proposes prefetch candidates.
module lpf_slice #(
  parameter int STREAMS = 16
) (
  input  logic        clk,
  input  logic        rst_n,                // synchronous, from the spine's reset pipeline

  // SLICE SIDE
  input  logic        obs_valid,
  input  logic [63:0] obs_data,             // {line_addr[43:0], pc_hash[13:0], pid[3:0], hit, pf_hit}

  // SPINE SIDE
  output logic        cand_valid,
  output logic [47:0] cand_data,            // {line_addr[43:0], pid[3:0]}
  input  logic        cand_credit,
  output logic        evt_valid,
  output logic        evt_useful,
  output logic [3:0]  evt_pid,
  output logic        evt_drop,             // a demand update found its queue full
  input  logic [31:0] thr_level,            // 2 bits per PID
  input  logic [15:0] thr_full,
  input  logic        cfg_enable,
  input  logic [2:0]  cfg_alloc_threshold,

  // SCAN
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // Chains are stitched in the layout
  assign scan_out = '0;

endmodule
