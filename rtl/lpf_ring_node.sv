// Ring node: forwards every symbol in five ring cycles and serves packets addressed to this cluster.
module lpf_ring_node (
  input  logic        ring_clk,
  input  logic        ring_reset,

  // RING
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  input  logic [3:0]  ring_id,

  // REGISTERS
  output logic        write_enable,
  output logic [7:0]  register_number,
  output logic [15:0] write_data,
  input  logic [15:0] read_data
);

  logic            armed;                   // an idle cycle has been sampled since reset
  logic            accept;
  logic [4:0]      stage_valid;             // stage 0 samples ring_in_, the output register follows stage 4
  logic [4:0][7:0] stage_data;
  logic [7:0]      header;
  logic            framed;
  logic            addressed;
  logic            serve;
  logic            read;
  logic [2:0]      reply;                   // symbols 1 to 3 of a served read reach stage 4
  logic [15:0]     reply_data;

  // INPUT
  // After reset, symbols are dropped until an idle cycle, so a packet cut by the reset is
  // neither served nor passed on whole.
  assign accept = armed && ring_in_valid;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      armed <= 1'b0;
    end else if (!ring_in_valid) begin
      armed <= 1'b1;
    end
  end

  // PACKET DECODE
  // When a header reaches stage 4, stage 0 holds the sample after the fourth symbol and the
  // output register the symbol before the header, so both idles of the frame are seen.
  assign header          = stage_data[4];
  assign framed          = !stage_valid[0] && (stage_valid[4:1] == 4'b1111) && !ring_out_valid;
  assign addressed       = (header[7:4] == ring_id) && !header[2] && (header[1:0] == 2'b00);
  assign serve           = framed && addressed;
  assign read            = serve && !header[3];
  assign write_enable    = serve && header[3];
  assign register_number = stage_data[3];
  assign write_data      = {stage_data[2], stage_data[1]};

  // SHIFT STAGES
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      stage_valid <= '0;
      stage_data  <= '0;
    end else begin
      stage_valid <= {stage_valid[3:0], accept};
      stage_data  <= {stage_data[3:0], accept ? ring_in_data : 8'h00};
    end
  end

  // READ REPLY
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      reply      <= '0;
      reply_data <= '0;
    end else begin
      reply <= {reply[1:0], read};
      if (read) begin
        reply_data <= read_data;
      end
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
    end else begin
      ring_out_valid <= stage_valid[4];
      if (serve) begin
        ring_out_data <= header | 8'b0000_0100;
      end else if (reply[1]) begin
        ring_out_data <= reply_data[15:8];
      end else if (reply[2]) begin
        ring_out_data <= reply_data[7:0];
      end else begin
        ring_out_data <= stage_data[4];
      end
    end
  end

endmodule
