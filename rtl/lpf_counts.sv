// Issued, useful and useless counts of each PID in the current epoch, and their snapshot.
module lpf_counts
  import lpf_spine_pkg::*;
(
  input  logic              clk,
  input  logic              reset,

  // PARTITION EVENTS
  input  logic [7:0]        evt_valid,
  input  logic [7:0]        evt_useful,
  input  logic [7:0][3:0]   evt_pid,
  input  logic [7:0]        evt_drop,
  output logic [7:0]        update_drop,    // registered evt_drop

  // GRANTS THIS CYCLE, ONE-HOT BY PID
  input  logic [15:0]       first_pid,
  input  logic [15:0]       second_pid,

  input  logic              epoch_last,     // last cycle of an epoch

  output logic [15:0]       issued_first,   // live counts of PID 0
  output logic [15:0]       useful_first,
  output logic [15:0][15:0] snap_issued,
  output logic [15:0][15:0] snap_useful,
  output logic [15:0][15:0] snap_useless
);

  logic [15:0][15:0] issued;
  logic [15:0][15:0] useful;
  logic [15:0][15:0] useless;
  logic [7:0]        event_valid;
  logic [7:0]        event_useful;
  logic [7:0][3:0]   event_pid;
  logic [15:0][15:0] issued_next;
  logic [15:0][15:0] useful_next;
  logic [15:0][15:0] useless_next;

  function automatic logic [15:0] saturate(input logic [16:0] sum);
    return sum[16] ? 16'hffff : sum[15:0];
  endfunction

  assign issued_first = issued[0];
  assign useful_first = useful[0];

  // EVENT REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      event_valid  <= '0;
      event_useful <= '0;
      event_pid    <= '0;
      update_drop  <= '0;
    end else begin
      event_valid  <= evt_valid;
      event_useful <= evt_useful;
      event_pid    <= evt_pid;
      update_drop  <= evt_drop;
    end
  end

  // At the boundary each live count is loaded with the same cycle's increment. Grants arrive
  // late, so both issued sums are prepared first and the grant count only selects.
  for (genvar p = 0; p < 16; p++) begin : gen_pid
    logic [7:0]  useful_match;
    logic [7:0]  useless_match;
    logic [3:0]  useful_events;
    logic [3:0]  useless_events;
    logic [15:0] issued_base;
    logic [15:0] issued_plus_one;
    logic [15:0] issued_plus_two;

    // EVENTS
    for (genvar i = 0; i < 8; i++) begin : gen_event
      assign useful_match[i]  = event_valid[i] && event_useful[i] && (event_pid[i] == 4'(p));
      assign useless_match[i] = event_valid[i] && !event_useful[i] && (event_pid[i] == 4'(p));
    end

    assign useful_events  = count_ones(useful_match);
    assign useless_events = count_ones(useless_match);

    // NEXT COUNTS
    assign issued_base     = epoch_last ? 16'd0 : issued[p];
    assign issued_plus_one = saturate({1'b0, issued_base} + 17'd1);
    assign issued_plus_two = saturate({1'b0, issued_base} + 17'd2);

    assign issued_next[p]  = (first_pid[p] && second_pid[p]) ? issued_plus_two : ((first_pid[p] || second_pid[p]) ? issued_plus_one : issued_base);
    assign useful_next[p]  = epoch_last ? 16'(useful_events) : saturate({1'b0, useful[p]} + 17'(useful_events));
    assign useless_next[p] = epoch_last ? 16'(useless_events) : saturate({1'b0, useless[p]} + 17'(useless_events));
  end

  // LIVE COUNTS AND SNAPSHOT
  always_ff @(posedge clk) begin
    if (reset) begin
      issued       <= '0;
      useful       <= '0;
      useless      <= '0;
      snap_issued  <= '0;
      snap_useful  <= '0;
      snap_useless <= '0;
    end else begin
      issued  <= issued_next;
      useful  <= useful_next;
      useless <= useless_next;
      if (epoch_last) begin
        snap_issued  <= issued;
        snap_useful  <= useful;
        snap_useless <= useless;
      end
    end
  end

endmodule
