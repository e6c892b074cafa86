// One tracking-tag bank: a 256x32 single-port SRAM.
module lpf_tag_ram (
  input  logic        clk,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [7:0]  index,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  fakeram7_256x32 u_ram (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write_enable),
    .addr_in (index),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
