// One request port: a two-entry skid buffer in front of the output register.
module lpf_req_port (
  input  logic        clk,
  input  logic        reset,

  // GRANT STAGE
  input  logic        push,
  input  logic [47:0] push_data,
  output logic        room,                 // fewer than two entries at the start of the cycle

  // MESH STOP
  output logic        req_valid,
  input  logic        req_ready,
  output logic [47:0] req_data
);

  logic [47:0]      skid_data [2];
  logic [1:0]       count;
  logic             write_pointer;
  logic             read_pointer;
  logic             take;
  logic             move;

  assign room = !count[1];

  // req_ready arrives late, so it only enables the output register and the read side.
  assign take = !req_valid || req_ready;
  assign move = take && (count != 2'd0);

  // SKID BUFFER
  always_ff @(posedge clk) begin
    if (reset) begin
      skid_data[0]  <= '0;
      skid_data[1]  <= '0;
      count         <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
    end else begin
      if (push) begin
        skid_data[write_pointer] <= push_data;
        write_pointer            <= !write_pointer;
      end
      if (move) begin
        read_pointer <= !read_pointer;
      end
      count <= count + {1'b0, push} - {1'b0, move};
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      req_valid <= 1'b0;
      req_data  <= '0;
    end else begin
      if (take) begin
        req_valid <= count != 2'd0;
      end
      if (move) begin
        req_data <= skid_data[read_pointer];
      end
    end
  end

endmodule
