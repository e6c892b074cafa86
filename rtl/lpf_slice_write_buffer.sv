// Tag write buffer: four pending bank writes in age order, searched by every lookup.
module lpf_slice_write_buffer (
  input  logic        clk,
  input  logic        reset,

  // NEW WRITE
  input  logic        push,
  input  logic        push_half,
  input  logic [7:0]  push_row,
  input  logic        push_way,
  input  logic [31:0] push_data,

  // OLDEST WRITE
  input  logic        pop,
  output logic        head_valid,
  output logic        head_half,
  output logic [7:0]  head_row,
  output logic        head_way,
  output logic [31:0] head_data,
  output logic [3:0]  filled,               // entries in use, from the head

  // SEARCH
  input  logic        search_half,
  input  logic [7:0]  search_row,
  output logic [1:0]  found,                // a pending write to each way of the set
  output logic [31:0] found_data [2]
);

  // An entry is {half, row, way, data}
  logic [41:0] entry [4];
  logic [41:0] shifted [4];
  logic [3:0]  shifted_filled;
  logic [3:0]  push_slot;

  assign head_valid = filled[0];
  assign head_half  = entry[0][41];
  assign head_row   = entry[0][40:33];
  assign head_way   = entry[0][32];
  assign head_data  = entry[0][31:0];

  // SHIFT AND PUSH

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (!pop) begin
        shifted[k]        = entry[k];
        shifted_filled[k] = filled[k];
      end else if (k < 3) begin
        shifted[k]        = entry[k + 1];
        shifted_filled[k] = filled[k + 1];
      end else begin
        shifted[k]        = '0;
        shifted_filled[k] = 1'b0;
      end
    end
  end

  // The lookup slot reserves room before a lookup starts, so a push always finds a free entry
  assign push_slot = {4{push}} & ~shifted_filled & {shifted_filled[2:0], 1'b1};

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int k = 0; k < 4; k++) begin
        entry[k] <= '0;
      end
      filled <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (push_slot[k]) begin
          entry[k]  <= {push_half, push_row, push_way, push_data};
          filled[k] <= 1'b1;
        end else begin
          entry[k]  <= shifted[k];
          filled[k] <= shifted_filled[k];
        end
      end
    end
  end

  // SEARCH

  // Later entries are newer and override earlier ones
  always_comb begin
    for (int w = 0; w < 2; w++) begin
      found[w]      = 1'b0;
      found_data[w] = '0;
      for (int k = 0; k < 4; k++) begin
        if (filled[k] & (entry[k][41] == search_half) & (entry[k][40:33] == search_row) & (entry[k][32] == 1'(w))) begin
          found[w]      = 1'b1;
          found_data[w] = entry[k][31:0];
        end
      end
    end
  end

endmodule
