// Epoch counter and the throttle level of each PID, computed one PID a cycle after each boundary.
module lpf_epoch (
  input  logic              clk,
  input  logic              reset,

  // CONFIGURATION
  input  logic [4:0]        epoch_log2,
  input  logic [4:0]        acc_high,
  input  logic [4:0]        acc_mid,
  input  logic [4:0]        acc_low,
  input  logic [15:0]       min_issued,

  // COUNTS
  input  logic [15:0]       issued_first,   // live counts of PID 0, read in the boundary cycle
  input  logic [15:0]       useful_first,
  input  logic [15:0][15:0] snap_issued,
  input  logic [15:0][15:0] snap_useful,

  output logic              epoch_last,     // last cycle of an epoch
  output logic [31:0]       thr_level       // 2 bits per PID
);

  logic [19:0] cycle_count;
  logic [19:0] epoch_mask;
  logic [19:0] cycle_count_next;

  logic        select_valid;
  logic [3:0]  select_pid;
  logic [3:0]  sweep_pid;                   // PID that the select stage loads next
  logic [15:0] select_issued;
  logic [15:0] select_useful;
  logic [1:0]  select_level;

  logic        product_valid;
  logic [3:0]  product_pid;
  logic [19:0] product_useful;              // 16 x useful
  logic [20:0] product_high;
  logic [20:0] product_mid;
  logic [20:0] product_low;
  logic        product_below_min;
  logic [1:0]  product_level;

  logic [1:0]  new_level;
  logic [29:0] pending_level;            // PIDs 0 to 14
  logic [15:0][1:0] level_of_pid;

  assign level_of_pid = thr_level;

  // Accuracy factor times issued count, by shift and add
  function automatic logic [20:0] scale(input logic [15:0] count, input logic [4:0] factor);
    logic [20:0] sum;
    sum = '0;
    for (int b = 0; b < 5; b++) begin
      if (factor[b]) begin
        sum = sum + (21'(count) << b);
      end
    end
    return sum;
  endfunction

  // EPOCH BOUNDARY
  // The copy of EPOCH_LOG2 is clamped to 6 to 20. The count runs free from reset and wraps
  // at 2^20, which every epoch length divides.
  always_comb begin
    logic [4:0] length_log2;
    if (epoch_log2 < 5'd6) begin
      length_log2 = 5'd6;
    end else if (epoch_log2 > 5'd20) begin
      length_log2 = 5'd20;
    end else begin
      length_log2 = epoch_log2;
    end
    epoch_mask       = 20'((21'd1 << length_log2) - 21'd1);
    cycle_count_next = cycle_count + 20'd1;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cycle_count <= '0;
      epoch_last  <= 1'b0;
    end else begin
      cycle_count <= cycle_count_next;
      epoch_last  <= (cycle_count_next & epoch_mask) == epoch_mask;
    end
  end

  // SELECT STAGE
  // PID 0 is taken from the live counts in the boundary cycle itself, the others from the
  // snapshot, so that the level of PID 15 is ready 17 cycles after the boundary.
  always_ff @(posedge clk) begin
    if (reset) begin
      select_valid  <= 1'b0;
      select_pid    <= '0;
      sweep_pid     <= '0;
      select_issued <= '0;
      select_useful <= '0;
      select_level  <= '0;
    end else if (epoch_last) begin
      select_valid  <= 1'b1;
      select_pid    <= 4'd0;
      sweep_pid     <= 4'd1;
      select_issued <= issued_first;
      select_useful <= useful_first;
      select_level  <= thr_level[1:0];
    end else if (sweep_pid != 4'd0) begin
      select_valid  <= 1'b1;
      select_pid    <= sweep_pid;
      sweep_pid     <= sweep_pid + 4'd1;
      select_issued <= snap_issued[sweep_pid];
      select_useful <= snap_useful[sweep_pid];
      select_level  <= level_of_pid[sweep_pid];
    end else begin
      select_valid  <= 1'b0;
    end
  end

  // PRODUCT STAGE
  always_ff @(posedge clk) begin
    if (reset) begin
      product_valid     <= 1'b0;
      product_pid       <= '0;
      product_useful    <= '0;
      product_high      <= '0;
      product_mid       <= '0;
      product_low       <= '0;
      product_below_min <= 1'b0;
      product_level     <= '0;
    end else begin
      product_valid     <= select_valid;
      product_pid       <= select_pid;
      product_useful    <= {select_useful, 4'b0000};
      product_high      <= scale(select_issued, acc_high);
      product_mid       <= scale(select_issued, acc_mid);
      product_low       <= scale(select_issued, acc_low);
      product_below_min <= select_issued < min_issued;
      product_level     <= select_level;
    end
  end

  // LEVEL STAGE
  always_comb begin
    if (product_below_min) begin
      new_level = (product_level == 2'd0) ? 2'd0 : product_level - 2'd1;
    end else if ({1'b0, product_useful} >= product_high) begin
      new_level = 2'd0;
    end else if ({1'b0, product_useful} >= product_mid) begin
      new_level = 2'd1;
    end else if ({1'b0, product_useful} >= product_low) begin
      new_level = 2'd2;
    end else begin
      new_level = 2'd3;
    end
  end

  // The whole vector changes at once, when PID 15 is done.
  always_ff @(posedge clk) begin
    if (reset) begin
      pending_level <= '0;
      thr_level     <= '0;
    end else if (product_valid) begin
      if (product_pid == 4'd15) begin
        thr_level <= {new_level, pending_level};
      end else begin
        for (int p = 0; p < 15; p++) begin
          if (product_pid == 4'(p)) begin
            pending_level[2 * p +: 2] <= new_level;
          end
        end
      end
    end
  end

endmodule
