// Input stage and stride table read-modify-write, stages 1 to 3 of the partition.
module lpf_slice_train (
  input  logic        clk,
  input  logic        reset,
  input  logic        accepting,
  input  logic        clearing,
  input  logic [6:0]  sweep_index,
  input  logic        enable,
  input  logic [2:0]  alloc_threshold,

  // SLICE SIDE
  input  logic        obs_valid,
  input  logic [63:0] obs_data,

  // STAGE 3 ACCESS
  output logic        access_valid,
  output logic [43:0] access_line,
  output logic [6:0]  access_index,
  output logic [3:0]  access_pid,
  output logic        access_hit,
  output logic        access_demand,        // prefetched hit
  output logic [8:0]  access_stride,        // updated stride
  output logic        access_pass           // updated entry allows a buffer
);

  // STAGE 1

  logic        s1_valid;
  logic [63:0] s1_data;
  logic        s1_accept;
  logic [43:0] s1_line;
  logic [6:0]  s1_index;

  always_ff @(posedge clk) begin
    if (reset) begin
      s1_valid <= 1'b0;
      s1_data  <= '0;
    end else begin
      s1_valid <= obs_valid;
      s1_data  <= obs_data;
    end
  end

  assign s1_accept = s1_valid & enable & accepting;
  assign s1_line   = s1_data[63:20];
  assign s1_index  = s1_data[12:6];

  // Table storage

  logic        table_write;
  logic [6:0]  table_write_index;
  logic [63:0] table_write_entry;
  logic [63:0] table_read_entry;

  lpf_stride_ram u_stride_ram (
    .clk          (clk),
    .read_enable  (s1_accept),
    .read_index   (s1_index),
    .read_data    (table_read_entry),
    .write_enable (table_write),
    .write_index  (table_write_index),
    .write_data   (table_write_entry)
  );

  // STAGE 2

  logic        s2_valid;
  logic [43:0] s2_line;
  logic [6:0]  s2_tag;
  logic [6:0]  s2_index;
  logic [3:0]  s2_pid;
  logic        s2_hit;
  logic        s2_demand;
  logic        s2_from_stage3;             // the previous access wrote this index
  logic        s2_from_written;            // the access before that wrote it

  logic        s3_valid;
  logic [63:0] s3_entry;
  logic [6:0]  s3_index;
  logic [63:0] written_entry;

  // The read of this access and the write of the access two ahead meet at one edge, and the register file then
  // returns the old word, so both of the two previous writes are bypassed.
  always_ff @(posedge clk) begin
    if (reset) begin
      s2_valid        <= 1'b0;
      s2_line         <= '0;
      s2_tag          <= '0;
      s2_index        <= '0;
      s2_pid          <= '0;
      s2_hit          <= 1'b0;
      s2_demand       <= 1'b0;
      s2_from_stage3  <= 1'b0;
      s2_from_written <= 1'b0;
    end else begin
      s2_valid        <= s1_accept;
      s2_line         <= s1_line;
      s2_tag          <= s1_data[19:13];
      s2_index        <= s1_index;
      s2_pid          <= s1_data[5:2];
      s2_hit          <= s1_data[1];
      s2_demand       <= s1_data[0];
      s2_from_stage3  <= s2_valid & (s2_index == s1_index);
      s2_from_written <= s3_valid & (s3_index == s1_index);
    end
  end

  // Entry seen by this access

  logic [63:0] entry;
  logic        entry_valid;
  logic [6:0]  entry_tag;
  logic [43:0] entry_last;
  logic [8:0]  entry_stride;
  logic [2:0]  entry_accuracy;

  always_comb begin
    if (s2_from_stage3) begin
      entry = s3_entry;
    end else if (s2_from_written) begin
      entry = written_entry;
    end else begin
      entry = table_read_entry;
    end
  end

  assign entry_valid    = entry[63];
  assign entry_tag      = entry[62:56];
  assign entry_last     = entry[55:12];
  assign entry_stride   = entry[11:3];
  assign entry_accuracy = entry[2:0];

  // Entry update

  logic [43:0] delta;
  logic        same_load;
  logic        same_line;
  logic        on_stride;
  logic        in_range;
  logic [2:0]  accuracy_up;
  logic [8:0]  next_stride;
  logic [2:0]  next_accuracy;
  logic        next_pass;

  assign delta       = s2_line - entry_last;
  assign same_load   = entry_valid & (entry_tag == s2_tag);
  assign same_line   = s2_line == entry_last;
  assign on_stride   = delta == {{35{entry_stride[8]}}, entry_stride};
  assign in_range    = (&delta[43:8]) | ~(|delta[43:8]);
  assign accuracy_up = entry_accuracy + {2'b00, entry_accuracy != 3'd7};

  // The pass of each case is formed beside its fields, to keep the threshold compare off the subtractor's path.
  always_comb begin
    if (!same_load) begin
      next_stride   = '0;
      next_accuracy = '0;
      next_pass     = 1'b0;
    end else if (same_line) begin
      next_stride   = entry_stride;
      next_accuracy = entry_accuracy;
      next_pass     = (entry_accuracy >= alloc_threshold) & (entry_stride != '0);
    end else if (on_stride) begin
      next_stride   = entry_stride;
      next_accuracy = accuracy_up;
      next_pass     = accuracy_up >= alloc_threshold;
    end else if (in_range) begin
      next_stride   = delta[8:0];
      next_accuracy = '0;
      next_pass     = alloc_threshold == 3'd0;
    end else begin
      next_stride   = '0;
      next_accuracy = '0;
      next_pass     = 1'b0;
    end
  end

  // STAGE 3

  logic [3:0]  s3_pid;
  logic        s3_hit;
  logic        s3_demand;
  logic        s3_pass;

  // Every case leaves the access's own line in the entry, a repeated line included
  always_ff @(posedge clk) begin
    if (reset) begin
      s3_valid      <= 1'b0;
      s3_entry      <= '0;
      s3_index      <= '0;
      s3_pid        <= '0;
      s3_hit        <= 1'b0;
      s3_demand     <= 1'b0;
      s3_pass       <= 1'b0;
      written_entry <= '0;
    end else begin
      s3_valid      <= s2_valid;
      s3_entry      <= {1'b1, s2_tag, s2_line, next_stride, next_accuracy};
      s3_index      <= s2_index;
      s3_pid        <= s2_pid;
      s3_hit        <= s2_hit;
      s3_demand     <= s2_demand;
      s3_pass       <= next_pass;
      written_entry <= s3_entry;
    end
  end

  // Table write and clearing
  assign table_write       = clearing | s3_valid;
  assign table_write_index = clearing ? sweep_index : s3_index;
  assign table_write_entry = clearing ? '0 : s3_entry;

  assign access_valid  = s3_valid;
  assign access_line   = s3_entry[55:12];
  assign access_index  = s3_index;
  assign access_pid    = s3_pid;
  assign access_hit    = s3_hit;
  assign access_demand = s3_demand;
  assign access_stride = s3_entry[11:3];
  assign access_pass   = s3_pass;

endmodule
