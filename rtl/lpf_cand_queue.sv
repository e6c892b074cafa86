// Two-entry candidate queue of one partition, with its credit return.
module lpf_cand_queue (
  input  logic        clk,
  input  logic        reset,

  // PARTITION
  input  logic        cand_valid,
  input  logic [47:0] cand_data,
  output logic        cand_credit,

  // GRANT STAGE
  output logic        head_valid,
  output logic [47:0] head_data,            // {line_addr[43:0], pid[3:0]}
  input  logic        pop                   // head granted or dropped this cycle
);

  logic        tail_valid;
  logic [47:0] tail_data;
  logic        head_load;
  logic        tail_load;

  // The partition never sends without a credit, so a full queue sees no arrival.
  assign head_load = pop || !head_valid;
  assign tail_load = cand_valid && head_valid && (pop ? tail_valid : !tail_valid);

  // ENTRIES
  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      head_data  <= '0;
      tail_valid <= 1'b0;
      tail_data  <= '0;
    end else begin
      if (head_load) begin
        head_valid <= tail_valid || cand_valid;
        head_data  <= tail_valid ? tail_data : cand_data;
      end
      tail_valid <= pop ? (tail_valid && cand_valid) : (tail_valid || (head_valid && cand_valid));
      if (tail_load) begin
        tail_data <= cand_data;
      end
    end
  end

  // CREDIT RETURN
  always_ff @(posedge clk) begin
    if (reset) begin
      cand_credit <= 1'b0;
    end else begin
      cand_credit <= pop && head_valid;
    end
  end

endmodule
