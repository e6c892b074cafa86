// Demand queue: four prefetched hits waiting for the tag lookup slot.
module lpf_slice_demand_queue (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        push,
  input  logic [34:0] push_line,
  input  logic        pop,
  output logic        head_valid,
  output logic [34:0] head_line,
  output logic        full
);

  logic [1:0]  head;
  logic [1:0]  tail;
  logic [2:0]  count;
  logic        accept;
  logic [34:0] slot [4];

  assign head_valid = count != 3'd0;
  assign full       = count == 3'd4;
  assign accept     = push & ~full;
  assign head_line  = slot[head];

  // POINTERS

  always_ff @(posedge clk) begin
    if (reset) begin
      head  <= '0;
      tail  <= '0;
      count <= '0;
    end else begin
      head  <= head + {1'b0, pop};
      tail  <= tail + {1'b0, accept};
      count <= count + {2'b00, accept} - {2'b00, pop};
    end
  end

  // SLOTS

  for (genvar k = 0; k < 4; k++) begin : g_slot
    logic        slot_clk;
    logic [34:0] line;

    lpf_clock_gate u_gate (
      .clk         (clk),
      .enable      ((accept & (tail == 2'(k))) | reset),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    // Clocked only when this slot takes a line
    always_ff @(posedge slot_clk) begin
      if (reset) begin
        line <= '0;
      end else begin
        line <= push_line;
      end
    end

    assign slot[k] = line;
  end

endmodule
