// Stream buffers: matching, reload and allocation in stage 3, issue select in stage 4.
module lpf_slice_streams #(
  parameter int STREAMS = 16
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        enable,
  input  logic [31:0] thr_level,
  input  logic [15:0] thr_full,

  // STAGE 3 ACCESS
  input  logic        access_valid,
  input  logic [43:0] access_line,
  input  logic [6:0]  access_index,
  input  logic [3:0]  access_pid,
  input  logic        access_hit,
  input  logic        access_demand,
  input  logic [8:0]  access_stride,
  input  logic        access_pass,

  // STAGE 4 CANDIDATE
  input  logic        candidate_taken,      // starts its tag lookup this cycle
  output logic        candidate_valid,
  output logic [43:0] candidate_line,
  output logic [3:0]  candidate_pid
);

  logic [STREAMS-1:0] valid;
  logic [3:0]         pid            [STREAMS];
  logic [2:0]         ahead          [STREAMS];
  logic [2:0]         priority_count [STREAMS];
  logic [43:0]        candidate      [STREAMS];
  logic [STREAMS-1:0] match;
  logic [STREAMS-1:0] holds;
  logic [STREAMS-1:0] allocate;
  logic [STREAMS-1:0] reload;
  logic [STREAMS-1:0] decay;
  logic [STREAMS-1:0] issue;

  // STAGE 3

  logic        matchable;
  logic        claim;                       // a passing miss that no buffer expected
  logic        allocating;
  logic [43:0] start_line;

  assign matchable  = access_valid & (access_demand | ~access_hit);
  assign claim      = access_valid & ~access_hit & ~access_demand & access_pass & ~(|match);
  assign allocating = claim & ~(|holds);
  assign start_line = access_line + {{35{access_stride[8]}}, access_stride};

  // Victim choice

  logic [STREAMS-1:0] lowest;
  logic [STREAMS-1:0] first_free;
  logic [STREAMS-1:0] victim;
  logic               seen_free;

  always_comb begin
    for (int i = 0; i < STREAMS; i++) begin
      lowest[i] = 1'b1;
      for (int j = 0; j < STREAMS; j++) begin
        if (j < i) begin
          lowest[i] = lowest[i] & (priority_count[i] < priority_count[j]);
        end else if (j > i) begin
          lowest[i] = lowest[i] & (priority_count[i] <= priority_count[j]);
        end
      end
    end
  end

  always_comb begin
    seen_free = 1'b0;
    for (int i = 0; i < STREAMS; i++) begin
      first_free[i] = ~valid[i] & ~seen_free;
      seen_free     = seen_free | ~valid[i];
    end
  end

  assign victim = seen_free ? first_free : lowest;

  assign reload   = {STREAMS{claim}} & holds;
  assign allocate = {STREAMS{allocating}} & victim;
  assign decay    = {STREAMS{allocating}} & ~victim;

  // BUFFERS

  for (genvar i = 0; i < STREAMS; i++) begin : g_stream
    lpf_slice_stream u_stream (
      .clk            (clk),
      .reset          (reset),
      .scan_en        (scan_en),
      .matchable      (matchable),
      .access_line    (access_line),
      .access_index   (access_index),
      .access_pid     (access_pid),
      .access_stride  (access_stride),
      .start_line     (start_line),
      .match          (match[i]),
      .holds          (holds[i]),
      .allocate       (allocate[i]),
      .reload         (reload[i]),
      .decay          (decay[i]),
      .issue          (issue[i]),
      .valid          (valid[i]),
      .pid            (pid[i]),
      .ahead          (ahead[i]),
      .priority_count (priority_count[i]),
      .candidate      (candidate[i])
    );
  end

  // STAGE 4

  logic [STREAMS-1:0] eligible;
  logic [STREAMS-1:0] winner;
  logic [STREAMS-1:0] below_depth;
  logic               stage4_free;
  logic [43:0]        selected_line;
  logic [3:0]         selected_pid;

  logic [15:0][1:0] level_of_pid;

  assign level_of_pid = thr_level;

  // Eligibility
  always_comb begin
    for (int i = 0; i < STREAMS; i++) begin
      case (level_of_pid[pid[i]])
        2'd0:    below_depth[i] = ahead[i] < 3'd4;
        2'd1:    below_depth[i] = ahead[i] < 3'd2;
        2'd2:    below_depth[i] = ahead[i] == 3'd0;
        default: below_depth[i] = 1'b0;
      endcase
      eligible[i] = valid[i] & ~thr_full[pid[i]] & below_depth[i];
    end
  end

  // Highest priority, lowest number first
  always_comb begin
    for (int i = 0; i < STREAMS; i++) begin
      winner[i] = eligible[i];
      for (int j = 0; j < STREAMS; j++) begin
        if (j < i) begin
          winner[i] = winner[i] & ~(eligible[j] & (priority_count[j] >= priority_count[i]));
        end else if (j > i) begin
          winner[i] = winner[i] & ~(eligible[j] & (priority_count[j] > priority_count[i]));
        end
      end
    end
  end

  assign stage4_free = ~candidate_valid | candidate_taken;
  assign issue       = {STREAMS{stage4_free & enable}} & winner;

  // One-hot candidate mux
  always_comb begin
    selected_line = '0;
    selected_pid  = '0;
    for (int i = 0; i < STREAMS; i++) begin
      selected_line = selected_line | ({44{winner[i]}} & candidate[i]);
      selected_pid  = selected_pid | ({4{winner[i]}} & pid[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      candidate_valid <= 1'b0;
      candidate_line  <= '0;
      candidate_pid   <= '0;
    end else if (stage4_free) begin
      candidate_valid <= |issue;
      candidate_line  <= selected_line;
      candidate_pid   <= selected_pid;
    end
  end

endmodule
