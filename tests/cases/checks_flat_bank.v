// a bank whose input reaches its register through an inverter on a heavily loaded wire
module tss_bank (clk, in_valid, out_valid);
  input clk;
  input in_valid;
  output out_valid;

  wire heavy;
  wire captured;
  wire captured_n;

  INVx1_ASAP7_75t_R u_slow (.A(in_valid), .Y(heavy));
  BUFx2_ASAP7_75t_R u_buffer (.A(heavy), .Y(captured));
  DFFHQNx1_ASAP7_75t_L u_capture (.CLK(clk), .D(captured), .QN(captured_n));
  INVx1_ASAP7_75t_R u_out (.A(captured_n), .Y(out_valid));
endmodule
