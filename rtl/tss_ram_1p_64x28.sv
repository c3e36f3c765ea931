module tss_ram_1p_64x28 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [5:0]  address,
  input  logic [27:0] write_data,
  output logic [27:0] read_data
);

  // no access during scan shift
  logic active;

  assign active = enable && !scan_en;

  fakeram7_64x28 u_ram (
    .clk(clk),
    .ce_in(active),
    .we_in(write),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
