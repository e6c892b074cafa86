// Tracking tags: lookup slot, tag banks, compare and victim choice, events and credits.
module lpf_slice_tags (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        clearing,
  input  logic [7:0]  sweep_row,
  input  logic        credit_return,

  // STAGE 3 DEMAND UPDATE
  input  logic        demand_valid,
  input  logic [34:0] demand_line,

  // STAGE 4 CANDIDATE
  input  logic        candidate_valid,
  input  logic [43:0] candidate_line,
  input  logic [3:0]  candidate_pid,
  output logic        candidate_taken,

  // SPINE SIDE
  output logic        cand_valid,
  output logic [47:0] cand_data,
  output logic        evt_valid,
  output logic        evt_useful,
  output logic [3:0]  evt_pid,
  output logic        evt_drop
);

  // DEMAND QUEUE

  logic        demand_waiting;
  logic [34:0] demand_head;
  logic        demand_full;
  logic        demand_taken;

  lpf_slice_demand_queue u_demand_queue (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .push       (demand_valid),
    .push_line  (demand_line),
    .pop        (demand_taken),
    .head_valid (demand_waiting),
    .head_line  (demand_head),
    .full       (demand_full)
  );

  // LOOKUP SLOT

  logic        lookup_valid;               // a lookup is in its compare cycle
  logic        lookup_candidate;
  logic [43:0] lookup_line;
  logic [3:0]  lookup_pid;
  logic [1:0]  credits;
  logic        candidate_last;             // the last lookup to start was a candidate
  logic [3:0]  pending;
  logic        room;
  logic        credit_free;
  logic        candidate_ready;
  logic        demand_ready;
  logic        start;
  logic [43:0] start_line;
  logic [8:0]  start_set;

  // Every lookup reserves a write buffer entry and every candidate a credit, so the one in its compare cycle counts
  assign room            = lookup_valid ? ~pending[2] : ~pending[3];
  assign credit_free     = (lookup_valid & lookup_candidate) ? credits[1] : (credits != 2'd0);
  assign candidate_ready = candidate_valid & room & credit_free;
  assign demand_ready    = demand_waiting & room;

  // Turns alternate when both wait
  assign candidate_taken = candidate_ready & (~demand_ready | ~candidate_last);
  assign demand_taken    = demand_ready & (~candidate_ready | candidate_last);
  assign start           = candidate_taken | demand_taken;

  assign start_line = candidate_taken ? candidate_line : {9'd0, demand_head};
  assign start_set  = start_line[8:0] ^ start_line[17:9];

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_valid     <= 1'b0;
      lookup_candidate <= 1'b0;
      lookup_line      <= '0;
      lookup_pid       <= '0;
      candidate_last   <= 1'b0;
    end else begin
      lookup_valid     <= start;
      lookup_candidate <= candidate_taken;
      lookup_line      <= start_line;
      lookup_pid       <= candidate_pid;
      if (start) begin
        candidate_last <= candidate_taken;
      end
    end
  end

  // TAG BANKS

  logic        drain;
  logic        head_valid;
  logic        head_half;
  logic [7:0]  head_row;
  logic        head_way;
  logic [31:0] head_data;
  logic [31:0] bank_data [4];

  // The oldest pending write goes to its bank whenever the lookup leaves that half free
  assign drain = head_valid & ~(start & (start_set[0] == head_half));

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic bank_read;
    logic bank_write;

    assign bank_read  = start & (start_set[0] == 1'(b / 2));
    assign bank_write = drain & (head_half == 1'(b / 2)) & (head_way == 1'(b % 2));

    lpf_tag_ram u_bank (
      .clk          (clk),
      .enable       (clearing | bank_read | bank_write),
      .write_enable (clearing | bank_write),
      .index        (clearing ? sweep_row : (bank_write ? head_row : start_set[8:1])),
      .write_data   (clearing ? '0 : head_data),
      .read_data    (bank_data[b])
    );
  end

  // COMPARE

  logic [8:0]  lookup_set;
  logic [25:0] lookup_tag;
  logic [1:0]  buffered;
  logic [31:0] buffered_data [2];
  logic [31:0] way [2];
  logic [1:0]  hit;
  logic        found;
  logic [3:0]  found_pid;
  logic        found_unused;

  assign lookup_set = lookup_line[8:0] ^ lookup_line[17:9];
  assign lookup_tag = lookup_line[34:9];

  // Pending writes stand in for what the banks still hold
  assign way[0] = buffered[0] ? buffered_data[0] : (lookup_set[0] ? bank_data[2] : bank_data[0]);
  assign way[1] = buffered[1] ? buffered_data[1] : (lookup_set[0] ? bank_data[3] : bank_data[1]);

  assign hit[0]       = way[0][31] & (way[0][25:0] == lookup_tag);
  assign hit[1]       = way[1][31] & (way[1][25:0] == lookup_tag);
  assign found        = |hit;
  assign found_pid    = hit[0] ? way[0][29:26] : way[1][29:26];
  assign found_unused = found & ~(hit[0] ? way[0][30] : way[1][30]);

  // Victim choice

  logic [1:0]  pointer;                    // rotating way of each half
  logic        victim;
  logic        rotate;                     // both ways valid and unused

  always_comb begin
    rotate = 1'b0;
    if (!way[0][31]) begin
      victim = 1'b0;
    end else if (!way[1][31]) begin
      victim = 1'b1;
    end else if (way[0][30]) begin
      victim = 1'b0;
    end else if (way[1][30]) begin
      victim = 1'b1;
    end else begin
      victim = pointer[lookup_set[0]];
      rotate = 1'b1;
    end
  end

  // Result

  logic        send;
  logic        mark_used;
  logic        write_way;
  logic [3:0]  write_pid;
  logic        event_now;
  logic [3:0]  event_pid;

  assign send      = lookup_valid & lookup_candidate & ~found;
  assign mark_used = lookup_valid & ~lookup_candidate & found_unused;
  assign write_way = lookup_candidate ? victim : ~hit[0];
  assign write_pid = lookup_candidate ? lookup_pid : found_pid;
  assign event_now = (send & rotate) | mark_used;
  assign event_pid = lookup_candidate ? way[victim][29:26] : found_pid;

  lpf_slice_write_buffer u_write_buffer (
    .clk         (clk),
    .reset       (reset),
    .push        (send | mark_used),
    .push_half   (lookup_set[0]),
    .push_row    (lookup_set[8:1]),
    .push_way    (write_way),
    .push_data   ({1'b1, ~lookup_candidate, write_pid, lookup_tag}),
    .pop         (drain),
    .head_valid  (head_valid),
    .head_half   (head_half),
    .head_row    (head_row),
    .head_way    (head_way),
    .head_data   (head_data),
    .filled      (pending),
    .search_half (lookup_set[0]),
    .search_row  (lookup_set[8:1]),
    .found       (buffered),
    .found_data  (buffered_data)
  );

  // CREDITS AND POINTERS

  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= 2'd2;
      pointer <= '0;
    end else begin
      credits <= credits + {1'b0, credit_return} - {1'b0, send};
      if (send & rotate) begin
        pointer[lookup_set[0]] <= ~pointer[lookup_set[0]];
      end
    end
  end

  // SPINE OUTPUTS

  // The event fields change only with an event, since the banks read unknown data until their first lookup

  always_ff @(posedge clk) begin
    if (reset) begin
      cand_valid <= 1'b0;
      cand_data  <= '0;
      evt_valid  <= 1'b0;
      evt_useful <= 1'b0;
      evt_pid    <= '0;
      evt_drop   <= 1'b0;
    end else begin
      cand_valid <= send;
      cand_data  <= {lookup_line, lookup_pid};
      evt_valid  <= event_now;
      evt_drop   <= demand_valid & demand_full;
      if (event_now) begin
        evt_useful <= ~lookup_candidate;
        evt_pid    <= event_pid;
      end
    end
  end

endmodule
