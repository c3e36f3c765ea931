module tss_ram_2p_128x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  // no access during scan shift
  logic read_active;
  logic write_active;

  assign read_active = read_enable && !scan_en;
  assign write_active = write_enable && !scan_en;

  fakeregfile_128x64 u_regfile (
    .rclk(clk),
    .ren_in(read_active),
    .raddr_in(read_address),
    .rdata_out(read_data),
    .wclk(clk),
    .wen_in(write_active),
    .waddr_in(write_address),
    .wdata_in(write_data),
    .wmask_in(write_mask)
  );

endmodule
