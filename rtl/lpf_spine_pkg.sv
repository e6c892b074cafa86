// Configuration and status records that the spine's units pass between them.
package lpf_spine_pkg;

  // CONFIGURATION REGISTERS 0x00 TO 0x18
  typedef struct packed {
    logic [15:0][7:0] quota;                // PID p in element p
    logic [2:0]       alloc_threshold;
    logic [4:0]       acc_high;
    logic [4:0]       acc_mid;
    logic [4:0]       acc_low;
    logic [15:0]      min_issued;
    logic [4:0]       epoch_log2;
    logic [15:0]      drain;
    logic             enable;
    logic [3:0]       stat_pid;
  } config_t;

  // DEFAULTS
  localparam logic [7:0]  QUOTA_DEFAULT           = 8'd16;
  localparam logic [2:0]  ALLOC_THRESHOLD_DEFAULT = 3'd2;
  localparam logic [4:0]  ACC_HIGH_DEFAULT        = 5'd12;
  localparam logic [4:0]  ACC_MID_DEFAULT         = 5'd8;
  localparam logic [4:0]  ACC_LOW_DEFAULT         = 5'd4;
  localparam logic [15:0] MIN_ISSUED_DEFAULT      = 16'd8;
  localparam logic [4:0]  EPOCH_LOG2_DEFAULT      = 5'd12;
  localparam logic [15:0] DRAIN_DEFAULT           = 16'd1024;
  localparam logic        ENABLE_DEFAULT          = 1'b1;
  localparam logic [3:0]  STAT_PID_DEFAULT        = 4'd0;

  // Concatenated in field order, since not every simulator takes a named pattern here
  localparam config_t CONFIG_DEFAULT = {
    {16{QUOTA_DEFAULT}},
    ALLOC_THRESHOLD_DEFAULT,
    ACC_HIGH_DEFAULT,
    ACC_MID_DEFAULT,
    ACC_LOW_DEFAULT,
    MIN_ISSUED_DEFAULT,
    EPOCH_LOG2_DEFAULT,
    DRAIN_DEFAULT,
    ENABLE_DEFAULT,
    STAT_PID_DEFAULT
  };

  // STATUS REGISTERS 0x20 TO 0x28
  typedef struct packed {
    logic [15:0] quota_drops;
    logic [15:0] completion_drops;
    logic [15:0] update_drops;
    logic [31:0] levels;
    logic [15:0] snap_issued;
    logic [15:0] snap_useful;
    logic [15:0] snap_useless;
    logic [7:0]  in_flight;
  } status_t;

  // Number of set bits among eight, summed as a tree
  function automatic logic [3:0] count_ones(input logic [7:0] bits);
    logic [3:0][1:0] pairs;
    logic [1:0][2:0] quads;
    for (int i = 0; i < 4; i++) begin
      pairs[i] = {1'b0, bits[2 * i]} + {1'b0, bits[2 * i + 1]};
    end
    for (int i = 0; i < 2; i++) begin
      quads[i] = {1'b0, pairs[2 * i]} + {1'b0, pairs[2 * i + 1]};
    end
    return {1'b0, quads[0]} + {1'b0, quads[1]};
  endfunction

endpackage
