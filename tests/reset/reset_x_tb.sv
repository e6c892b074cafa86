// Four-state reset check: no control output of the top or of any partition is unknown once reset has acted.
`timescale 1ns/1ps
module reset_x_tb;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [7:0]   slice_valid = '0;
  logic [511:0] slice_data = '0;
  logic [1:0]   req_ready = 2'b11;
  logic [1:0]   cpl_valid = '0;
  logic [7:0]   cpl_pid = '0;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_in_data = '0;
  logic [3:0]   ring_id = 4'h3;
  logic         scan_en = 1'b0;
  logic [10:0]  scan_in = '0;
  wire  [1:0]   req_valid;
  wire  [95:0]  req_data;
  wire          ring_out_valid;
  wire  [7:0]   ring_out_data;
  wire  [10:0]  scan_out;

  integer       errors = 0;
  integer       cycle = 0;
  integer       requests = 0;
  logic         judged = 1'b0;

  always #0.588 clk = ~clk;
  always #2.5 ring_clk = ~ring_clk;

  lpf_top dut (.*);

  // CONTROL OUTPUTS
  // Three edges after the reset pins fall every synchronous reset has acted in both domains
  wire [15:0] partition_valid = {dut.u_slice_7.cand_valid, dut.u_slice_6.cand_valid, dut.u_slice_5.cand_valid,
                                 dut.u_slice_4.cand_valid, dut.u_slice_3.cand_valid, dut.u_slice_2.cand_valid,
                                 dut.u_slice_1.cand_valid, dut.u_slice_0.cand_valid,
                                 dut.u_slice_7.evt_valid, dut.u_slice_6.evt_valid, dut.u_slice_5.evt_valid,
                                 dut.u_slice_4.evt_valid, dut.u_slice_3.evt_valid, dut.u_slice_2.evt_valid,
                                 dut.u_slice_1.evt_valid, dut.u_slice_0.evt_valid};

  always @(negedge clk) begin
    cycle = cycle + 1;
    if (judged) begin
      if ($isunknown(req_valid) || $isunknown(partition_valid)) begin
        errors = errors + 1;
        if (errors < 10) begin
          $display("UNKNOWN at core cycle %0d: req_valid %b, partition valids %b", cycle, req_valid, partition_valid);
        end
      end
      if (req_valid === 2'b01 || req_valid === 2'b10) begin
        requests = requests + 1;
      end else if (req_valid === 2'b11) begin
        requests = requests + 2;
      end
      if ((req_valid[0] && $isunknown(req_data[47:0])) || (req_valid[1] && $isunknown(req_data[95:48]))) begin
        errors = errors + 1;
        $display("UNKNOWN request data at core cycle %0d", cycle);
      end
    end
  end

  always @(negedge ring_clk) begin
    if (judged && ($isunknown(ring_out_valid) || (ring_out_valid && $isunknown(ring_out_data)))) begin
      errors = errors + 1;
      if (errors < 10) begin
        $display("UNKNOWN ring output at core cycle %0d", cycle);
      end
    end
  end

  // STIMULUS
  // One strided load per slice after the clearing sweep, so that the tags and buffers are read as well
  integer k;
  integer n;
  initial begin
    repeat (4) @(posedge ring_clk);
    judged = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (280) @(negedge clk);
    for (n = 0; n < 200; n = n + 1) begin
      for (k = 0; k < 8; k = k + 1) begin
        slice_valid[k] = 1'b1;
        slice_data[64 * k +: 64] = {44'(64'h100000 * (k + 1) + n), 14'(16 + k), 4'(k), 1'b0, 1'b0};
      end
      @(negedge clk);
    end
    slice_valid = '0;

    // Grants start when the drain window of 1,024 cycles ends
    repeat (900) @(negedge clk);
    if (errors == 0) begin
      $display("RESET X CHECK PASS: no unknown control output in %0d core cycles after reset, %0d request cycles seen", cycle, requests);
    end else begin
      $display("RESET X CHECK FAIL: %0d unknown samples", errors);
    end
    $finish;
  end

endmodule
