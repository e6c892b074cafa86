// Grant stage: drops heads at their quota and grants up to two heads a cycle, round-robin.
module lpf_grant (
  input  logic             clk,
  input  logic             reset,

  // QUEUE HEADS
  input  logic [7:0]       head_valid,
  input  logic [7:0][47:0] head_data,       // {line_addr[43:0], pid[3:0]}
  output logic [7:0]       pop,
  output logic [7:0]       drop,

  // PER-PID FLAGS
  input  logic [15:0]      at_quota,        // in flight at or above quota
  input  logic [15:0]      one_left,        // in flight plus one at or above quota
  input  logic             drain,

  // GRANTS BY PID, ONE-HOT, ZERO WHEN NONE
  output logic [15:0]      first_pid,
  output logic [15:0]      second_pid,

  // REQUEST PORTS
  input  logic [1:0]       port_room,
  output logic [1:0]       port_push,
  output logic [1:0][47:0] port_data
);

  logic [7:0]       last;                   // one-hot, partition granted last
  logic [7:0][3:0]  pid;
  logic [7:0][15:0] pid_onehot;
  logic [7:0][7:0]  same_pid;
  logic [7:0]       head_at_quota;
  logic [7:0]       head_one_left;
  logic [7:0]       eligible;
  logic [7:0][7:0]  follower;               // heads that may follow head i as second grant
  logic [7:0][7:0]  second_after;
  logic [7:0]       first;
  logic [7:0]       second;
  logic [47:0]      first_data;
  logic [47:0]      second_data;

  // One-hot grant of the first request after position, circularly, position itself last
  function automatic logic [7:0] next_after(input logic [7:0] request, input int position);
    logic [7:0] grant;
    logic       found;
    grant = '0;
    found = 1'b0;
    for (int step = 1; step <= 8; step++) begin
      if (!found && request[(position + step) % 8]) begin
        grant[(position + step) % 8] = 1'b1;
        found = 1'b1;
      end
    end
    return grant;
  endfunction

  // HEAD DECODE
  for (genvar i = 0; i < 8; i++) begin : gen_head
    assign pid[i]           = head_data[i][3:0];
    assign pid_onehot[i]    = 16'd1 << pid[i];
    assign head_at_quota[i] = at_quota[pid[i]];
    assign head_one_left[i] = one_left[pid[i]];
    for (genvar j = 0; j < 8; j++) begin : gen_pair
      assign same_pid[i][j] = pid[i] == pid[j];
    end
  end

  // DROPS AND ELIGIBILITY
  assign drop     = head_valid & head_at_quota & {8{!drain}};
  assign eligible = head_valid & ~head_at_quota & {8{!drain && (port_room != 2'b00)}};

  // The second grant is searched for every possible first grant in parallel, so that
  // only a one-hot select follows the first search on the one-cycle loop.
  for (genvar i = 0; i < 8; i++) begin : gen_follow
    assign follower[i]     = eligible & ~(8'd1 << i) & ~(same_pid[i] & {8{head_one_left[i]}}) & {8{port_room == 2'b11}};
    assign second_after[i] = next_after(follower[i], i);
  end

  // FIRST AND SECOND GRANT
  always_comb begin
    first  = '0;
    second = '0;
    for (int i = 0; i < 8; i++) begin
      first  = first | (next_after(eligible, i) & {8{last[i]}});
    end
    for (int i = 0; i < 8; i++) begin
      second = second | (second_after[i] & {8{first[i]}});
    end
  end

  assign pop = first | second | drop;

  // GRANTED PIDS AND DATA
  always_comb begin
    first_pid   = '0;
    second_pid  = '0;
    first_data  = '0;
    second_data = '0;
    for (int i = 0; i < 8; i++) begin
      first_pid   = first_pid | (pid_onehot[i] & {16{first[i]}});
      second_pid  = second_pid | (pid_onehot[i] & {16{second[i]}});
      first_data  = first_data | (head_data[i] & {48{first[i]}});
      second_data = second_data | (head_data[i] & {48{second[i]}});
    end
  end

  // PORT ASSIGNMENT
  assign port_push[0] = port_room[0] && (first != 8'd0);
  assign port_push[1] = port_room[0] ? (second != 8'd0) : (first != 8'd0);
  assign port_data[0] = first_data;
  assign port_data[1] = port_room[0] ? second_data : first_data;

  // ROUND-ROBIN POINTER
  always_ff @(posedge clk) begin
    if (reset) begin
      last <= 8'b1000_0000;
    end else if (second != 8'd0) begin
      last <= second;
    end else if (first != 8'd0) begin
      last <= first;
    end
  end

endmodule
