// One stream buffer: its fields and their update by advance, reload, allocation and issue.
module lpf_slice_stream (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // STAGE 3 ACCESS
  input  logic        matchable,            // a miss or a prefetched hit
  input  logic [43:0] access_line,
  input  logic [6:0]  access_index,
  input  logic [3:0]  access_pid,
  input  logic [8:0]  access_stride,
  input  logic [43:0] start_line,           // access line plus its stride
  output logic        match,
  output logic        holds,                // follows the access's load

  // CONTROL
  input  logic        allocate,
  input  logic        reload,
  input  logic        decay,
  input  logic        issue,

  // STATE
  output logic        valid,
  output logic [3:0]  pid,
  output logic [2:0]  ahead,
  output logic [2:0]  priority_count,
  output logic [43:0] candidate             // expected plus ahead strides
);

  logic        load;
  logic [6:0]  index;
  logic [8:0]  stride;
  logic [43:0] expected;

  assign load  = allocate | reload;
  assign match = valid & matchable & (expected == access_line);
  assign holds = valid & (index == access_index);

  // CLOCK GATES

  logic identity_clk;
  logic expected_clk;
  logic candidate_clk;

  // A reset must open every gate, because the gated fields have synchronous resets
  lpf_clock_gate u_identity_gate (
    .clk         (clk),
    .enable      (load | reset),
    .test_enable (scan_en),
    .gated_clk   (identity_clk)
  );

  lpf_clock_gate u_expected_gate (
    .clk         (clk),
    .enable      (load | match | reset),
    .test_enable (scan_en),
    .gated_clk   (expected_clk)
  );

  lpf_clock_gate u_candidate_gate (
    .clk         (clk),
    .enable      (load | match | issue | reset),
    .test_enable (scan_en),
    .gated_clk   (candidate_clk)
  );

  // IDENTITY

  // Clocked only on a load
  always_ff @(posedge identity_clk) begin
    if (reset) begin
      valid  <= 1'b0;
      index  <= '0;
      pid    <= '0;
      stride <= '0;
    end else begin
      valid  <= 1'b1;
      index  <= access_index;
      pid    <= access_pid;
      stride <= access_stride;
    end
  end

  // EXPECTED LINE

  logic [43:0] stride_wide;
  logic [43:0] expected_step;

  assign stride_wide   = {{35{stride[8]}}, stride};
  assign expected_step = expected + stride_wide;

  // Clocked only on a load or an advance
  always_ff @(posedge expected_clk) begin
    if (reset) begin
      expected <= '0;
    end else if (load) begin
      expected <= start_line;
    end else begin
      expected <= expected_step;
    end
  end

  // CANDIDATE AND DEPTH

  logic [43:0] candidate_step;
  logic [2:0]  ahead_issued;

  assign candidate_step = candidate + stride_wide;
  assign ahead_issued   = ahead + {2'b00, issue};

  // An issue in the same cycle as an advance counts first. The candidate therefore moves one stride when the buffer
  // issues, or when it advances with nothing issued ahead.
  always_ff @(posedge candidate_clk) begin
    if (reset) begin
      candidate <= '0;
      ahead     <= '0;
    end else if (load) begin
      candidate <= start_line;
      ahead     <= '0;
    end else begin
      if (issue | (match & (ahead == 3'd0))) begin
        candidate <= candidate_step;
      end
      if (match & (ahead_issued != 3'd0)) begin
        ahead <= ahead_issued - 3'd1;
      end else begin
        ahead <= ahead_issued;
      end
    end
  end

  // PRIORITY

  always_ff @(posedge clk) begin
    if (reset) begin
      priority_count <= '0;
    end else if (allocate) begin
      priority_count <= 3'd4;
    end else if (match & (priority_count != 3'd7)) begin
      priority_count <= priority_count + 3'd1;
    end else if (decay & (priority_count != 3'd0)) begin
      priority_count <= priority_count - 3'd1;
    end
  end

endmodule
