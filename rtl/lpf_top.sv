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

  // Chains are stitched in the layout
  assign scan_out = '0;

endmodule
