// In-flight count and quota flags of each PID, updated by grants and completions.
module lpf_inflight (
  input  logic             clk,
  input  logic             reset,

  // GRANTS THIS CYCLE, ONE-HOT BY PID
  input  logic [15:0]      first_pid,
  input  logic [15:0]      second_pid,

  // MESH STOP
  input  logic [1:0]       cpl_valid,
  input  logic [7:0]       cpl_pid,         // lane c in bits 4c+3 to 4c

  input  logic             drain,
  input  logic [15:0][7:0] quota,

  output logic [15:0][7:0] in_flight,
  output logic [15:0]      at_quota,        // in flight at or above quota
  output logic [15:0]      one_left,        // in flight plus one at or above quota
  output logic [15:0]      thr_full,
  output logic [1:0]       completion_drop
);

  logic [15:0][7:0] in_flight_next;
  logic [15:0]      at_quota_next;
  logic [15:0]      one_left_next;
  logic [1:0]       completion_take;
  logic [1:0]       completion_lost;
  logic [7:0]       completion_pid;

  // COMPLETION REGISTERS
  // The mesh stop drives cpl_ 530 ps into the cycle, too late for the quota loop, so each completion is applied
  // one edge after the one that samples it. The drain window is judged at the sampling edge.
  always_ff @(posedge clk) begin
    if (reset) begin
      completion_take <= '0;
      completion_lost <= '0;
      completion_pid  <= '0;
    end else begin
      completion_take <= cpl_valid & ~{2{drain}};
      completion_lost <= cpl_valid & {2{drain}};
      completion_pid  <= cpl_pid;
    end
  end

  assign completion_drop = completion_lost;

  // Every candidate count and flag is prepared from registers, and the late grant and
  // completion signals only select among them. The quota is the core copy, which the
  // flags therefore follow one cycle after it loads.
  for (genvar p = 0; p < 16; p++) begin : gen_pid
    logic signed [9:0] margin;
    logic              zero;
    logic              one;
    logic [4:0][7:0]   count_after;         // in flight after a change of -2 to +2
    logic [4:0]        at_quota_after;
    logic [4:0]        one_left_after;
    logic              lane0;
    logic              lane1;
    logic [1:0]        completions;
    logic [2:0][7:0]   count_by_grants;     // after this cycle's completions, for 0 to 2 grants
    logic [2:0]        at_quota_by_grants;
    logic [2:0]        one_left_by_grants;

    // CANDIDATE COUNTS AND FLAGS
    assign margin = $signed({2'b00, in_flight[p]}) - $signed({2'b00, quota[p]});
    assign zero   = in_flight[p] == 8'd0;
    assign one    = in_flight[p] == 8'd1;

    assign count_after[0] = (zero || one) ? 8'd0 : in_flight[p] - 8'd2;
    assign count_after[1] = zero ? 8'd0 : in_flight[p] - 8'd1;
    assign count_after[2] = in_flight[p];
    assign count_after[3] = in_flight[p] + 8'd1;
    assign count_after[4] = in_flight[p] + 8'd2;

    assign at_quota_after[0] = zero ? (margin >= 10'sd0) : (one ? (margin >= 10'sd1) : (margin >= 10'sd2));
    assign at_quota_after[1] = zero ? (margin >= 10'sd0) : (margin >= 10'sd1);
    assign at_quota_after[2] = margin >= 10'sd0;
    assign at_quota_after[3] = margin >= -10'sd1;
    assign at_quota_after[4] = margin >= -10'sd2;

    assign one_left_after[0] = zero ? (margin >= -10'sd1) : (one ? (margin >= 10'sd0) : (margin >= 10'sd1));
    assign one_left_after[1] = zero ? (margin >= -10'sd1) : (margin >= 10'sd0);
    assign one_left_after[2] = margin >= -10'sd1;
    assign one_left_after[3] = margin >= -10'sd2;
    assign one_left_after[4] = margin >= -10'sd3;

    // COMPLETIONS
    assign lane0       = completion_take[0] && (completion_pid[3:0] == 4'(p));
    assign lane1       = completion_take[1] && (completion_pid[7:4] == 4'(p));
    assign completions = {lane0 && lane1, lane0 ^ lane1};

    for (genvar g = 0; g < 3; g++) begin : gen_grants
      assign count_by_grants[g]    = count_after[3'(g + 2) - {1'b0, completions}];
      assign at_quota_by_grants[g] = at_quota_after[3'(g + 2) - {1'b0, completions}];
      assign one_left_by_grants[g] = one_left_after[3'(g + 2) - {1'b0, completions}];
    end

    // GRANTS
    // The grants select last, straight from the one-hot grant vectors.
    assign in_flight_next[p] = (first_pid[p] && second_pid[p]) ? count_by_grants[2] : ((first_pid[p] || second_pid[p]) ? count_by_grants[1] : count_by_grants[0]);
    assign at_quota_next[p]  = (first_pid[p] && second_pid[p]) ? at_quota_by_grants[2] : ((first_pid[p] || second_pid[p]) ? at_quota_by_grants[1] : at_quota_by_grants[0]);
    assign one_left_next[p]  = (first_pid[p] && second_pid[p]) ? one_left_by_grants[2] : ((first_pid[p] || second_pid[p]) ? one_left_by_grants[1] : one_left_by_grants[0]);
  end

  // COUNTS AND FLAGS
  always_ff @(posedge clk) begin
    if (reset) begin
      in_flight <= '0;
      at_quota  <= '0;
      one_left  <= '0;
      thr_full  <= '0;
    end else begin
      in_flight <= in_flight_next;
      at_quota  <= at_quota_next;
      one_left  <= one_left_next;
      thr_full  <= at_quota;
    end
  end

endmodule
