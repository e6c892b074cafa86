// Slice partition: trains on one L3 slice's accesses and proposes prefetch candidates.
module lpf_slice #(
  parameter int STREAMS = 14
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

  // RESET

  logic       rst_n_q;
  logic       reset;

  // The spine's reset pipeline already drives this pin from a flop, so this register is the last stage of that
  // pipeline and has no reset of its own.
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign reset = ~rst_n_q;

  // CLEARING SWEEP

  logic       clearing;
  logic [7:0] sweep_row;
  logic       sweeping;                     // the SRAMs are written invalid this cycle
  logic       accepting;                    // accesses sampled from now on are taken

  always_ff @(posedge clk) begin
    if (reset) begin
      clearing  <= 1'b1;
      sweep_row <= '0;
      accepting <= 1'b0;
    end else begin
      if (clearing) begin
        sweep_row <= sweep_row + 8'd1;
      end
      if (&sweep_row) begin
        clearing <= 1'b0;
      end
      accepting <= ~clearing;
    end
  end

  assign sweeping = clearing & ~reset;

  // PORT REGISTERS

  logic        enable_q;
  logic [2:0]  alloc_threshold_q;
  logic [31:0] thr_level_q;
  logic [15:0] thr_full_q;
  logic        credit_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      enable_q          <= 1'b0;
      alloc_threshold_q <= '0;
      thr_level_q       <= '0;
      thr_full_q        <= '0;
      credit_q          <= 1'b0;
    end else begin
      enable_q          <= cfg_enable;
      alloc_threshold_q <= cfg_alloc_threshold;
      thr_level_q       <= thr_level;
      thr_full_q        <= thr_full;
      credit_q          <= cand_credit;
    end
  end

  // STRIDE TABLE

  logic        access_valid;
  logic [43:0] access_line;
  logic [6:0]  access_index;
  logic [3:0]  access_pid;
  logic        access_hit;
  logic        access_demand;
  logic [8:0]  access_stride;
  logic        access_pass;

  lpf_slice_train u_train (
    .clk             (clk),
    .reset           (reset),
    .accepting       (accepting),
    .clearing        (sweeping),
    .sweep_index     (sweep_row[6:0]),
    .enable          (enable_q),
    .alloc_threshold (alloc_threshold_q),
    .obs_valid       (obs_valid),
    .obs_data        (obs_data),
    .access_valid    (access_valid),
    .access_line     (access_line),
    .access_index    (access_index),
    .access_pid      (access_pid),
    .access_hit      (access_hit),
    .access_demand   (access_demand),
    .access_stride   (access_stride),
    .access_pass     (access_pass)
  );

  // STREAM BUFFERS

  logic        candidate_valid;
  logic [43:0] candidate_line;
  logic [3:0]  candidate_pid;
  logic        candidate_taken;

  lpf_slice_streams #(
    .STREAMS (STREAMS)
  ) u_streams (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .enable          (enable_q),
    .thr_level       (thr_level_q),
    .thr_full        (thr_full_q),
    .access_valid    (access_valid),
    .access_line     (access_line),
    .access_index    (access_index),
    .access_pid      (access_pid),
    .access_hit      (access_hit),
    .access_demand   (access_demand),
    .access_stride   (access_stride),
    .access_pass     (access_pass),
    .candidate_taken (candidate_taken),
    .candidate_valid (candidate_valid),
    .candidate_line  (candidate_line),
    .candidate_pid   (candidate_pid)
  );

  // TRACKING TAGS

  lpf_slice_tags u_tags (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .clearing        (sweeping),
    .sweep_row       (sweep_row),
    .credit_return   (credit_q),
    .demand_valid    (access_valid & access_demand),
    .demand_line     (access_line[34:0]),
    .candidate_valid (candidate_valid),
    .candidate_line  (candidate_line),
    .candidate_pid   (candidate_pid),
    .candidate_taken (candidate_taken),
    .cand_valid      (cand_valid),
    .cand_data       (cand_data),
    .evt_valid       (evt_valid),
    .evt_useful      (evt_useful),
    .evt_pid         (evt_pid),
    .evt_drop        (evt_drop)
  );

  // Chains are stitched in the layout
  assign scan_out = '0;

endmodule
