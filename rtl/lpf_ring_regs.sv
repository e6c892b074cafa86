// Configuration registers on the ring clock, and the read view of them and of the status set.
module lpf_ring_regs
  import lpf_spine_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_reset,

  // RING NODE
  input  logic        write_enable,
  input  logic [7:0]  register_number,
  input  logic [15:0] write_data,
  output logic [15:0] read_data,

  input  status_t     ring_status,
  output config_t     ring_config
);

  logic [127:0] quota;                     // PID p in bits 8p+7 to 8p
  logic [2:0]   alloc_threshold;
  logic [4:0]   acc_high;
  logic [4:0]   acc_mid;
  logic [4:0]   acc_low;
  logic [15:0]  min_issued;
  logic [4:0]   epoch_log2;
  logic [15:0]  drain;
  logic         enable;
  logic [3:0]   stat_pid;

  // WRITES
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      quota           <= {16{QUOTA_DEFAULT}};
      alloc_threshold <= ALLOC_THRESHOLD_DEFAULT;
      acc_high        <= ACC_HIGH_DEFAULT;
      acc_mid         <= ACC_MID_DEFAULT;
      acc_low         <= ACC_LOW_DEFAULT;
      min_issued      <= MIN_ISSUED_DEFAULT;
      epoch_log2      <= EPOCH_LOG2_DEFAULT;
      drain           <= DRAIN_DEFAULT;
      enable          <= ENABLE_DEFAULT;
      stat_pid        <= STAT_PID_DEFAULT;
    end else if (write_enable) begin
      for (int p = 0; p < 16; p++) begin
        if (register_number == 8'(p)) begin
          quota[8 * p +: 8] <= write_data[7:0];
        end
      end
      case (register_number)
        8'h10:   alloc_threshold <= write_data[2:0];
        8'h11:   acc_high        <= write_data[4:0];
        8'h12:   acc_mid         <= write_data[4:0];
        8'h13:   acc_low         <= write_data[4:0];
        8'h14:   min_issued      <= write_data;
        8'h15:   epoch_log2      <= write_data[4:0];
        8'h16:   drain           <= write_data;
        8'h17:   enable          <= write_data[0];
        8'h18:   stat_pid        <= write_data[3:0];
        default: ;
      endcase
    end
  end

  assign ring_config = {quota, alloc_threshold, acc_high, acc_mid, acc_low, min_issued, epoch_log2, drain, enable, stat_pid};

  // READS
  always_comb begin
    read_data = '0;
    for (int p = 0; p < 16; p++) begin
      if (register_number == 8'(p)) begin
        read_data = {8'h00, quota[8 * p +: 8]};
      end
    end
    case (register_number)
      8'h10:   read_data = {13'd0, alloc_threshold};
      8'h11:   read_data = {11'd0, acc_high};
      8'h12:   read_data = {11'd0, acc_mid};
      8'h13:   read_data = {11'd0, acc_low};
      8'h14:   read_data = min_issued;
      8'h15:   read_data = {11'd0, epoch_log2};
      8'h16:   read_data = drain;
      8'h17:   read_data = {15'd0, enable};
      8'h18:   read_data = {12'd0, stat_pid};
      8'h20:   read_data = ring_status.quota_drops;
      8'h21:   read_data = ring_status.completion_drops;
      8'h22:   read_data = ring_status.update_drops;
      8'h23:   read_data = ring_status.levels[15:0];
      8'h24:   read_data = ring_status.levels[31:16];
      8'h25:   read_data = ring_status.snap_issued;
      8'h26:   read_data = ring_status.snap_useful;
      8'h27:   read_data = ring_status.snap_useless;
      8'h28:   read_data = {8'h00, ring_status.in_flight};
      default: ;
    endcase
  end

endmodule
