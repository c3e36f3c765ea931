// a four-flop bank whose third flop has its scan enable tied low, so it captures D in shift
module tss_bank (clk, rst, in_valid, out_valid, scan_en, scan_in, scan_out);
  input clk;
  input rst;
  input in_valid;
  output out_valid;
  input scan_en;
  input scan_in;
  output scan_out;

  wire q0;
  wire q1;
  wire q2;
  wire q3;
  wire data;
  wire held_low;

  NOR2xp33_ASAP7_75t_R u_data (.A(rst), .B(in_valid), .Y(data));
  TIELOx1_ASAP7_75t_R u_tie (.L(held_low));
  SDFHx1_ASAP7_75t_R u_flop0 (.CLK(clk), .D(data), .SE(scan_en), .SI(scan_in), .QN(q0));
  SDFHx1_ASAP7_75t_R u_flop1 (.CLK(clk), .D(q0), .SE(scan_en), .SI(q0), .QN(q1));
  SDFHx1_ASAP7_75t_R u_flop2 (.CLK(clk), .D(data), .SE(held_low), .SI(q1), .QN(q2));
  SDFHx1_ASAP7_75t_R u_flop3 (.CLK(clk), .D(q2), .SE(scan_en), .SI(q2), .QN(q3));
  BUFx2_ASAP7_75t_R u_out (.A(q3), .Y(scan_out));
  INVx1_ASAP7_75t_R u_valid (.A(q3), .Y(out_valid));
endmodule
