// a bank whose stat_ready flop has no reset and toggles from its own output, so it stays unknown
module tss_bank (clk, rst, in_valid, in_op, in_id, in_set, in_tag, in_type, in_core, in_desc, in_flag, in_inject,
                 out_valid, out_id, out_status, out_desc, out_flag, stat_ready, stat_parity, stat_full,
                 scan_en, scan_in, scan_out);
  input clk;
  input rst;
  input in_valid;
  input [1:0] in_op;
  input [5:0] in_id;
  input [6:0] in_set;
  input [31:0] in_tag;
  input in_type;
  input [5:0] in_core;
  input [8:0] in_desc;
  input in_flag;
  input in_inject;
  output out_valid;
  output [5:0] out_id;
  output [2:0] out_status;
  output [8:0] out_desc;
  output out_flag;
  output stat_ready;
  output stat_parity;
  output stat_full;
  input scan_en;
  input scan_in;
  output scan_out;

  wire idle;
  wire valid_next;
  wire valid_n;
  wire ready_n;
  wire low;

  TIELOx1_ASAP7_75t_R u_tie (.L(low));
  INVx1_ASAP7_75t_R u_idle (.A(in_valid), .Y(idle));
  NOR2xp33_ASAP7_75t_R u_valid_next (.A(rst), .B(idle), .Y(valid_next));
  DFFHQNx1_ASAP7_75t_L u_valid (.CLK(clk), .D(valid_next), .QN(valid_n));
  INVx1_ASAP7_75t_R u_valid_out (.A(valid_n), .Y(out_valid));
  DFFHQNx1_ASAP7_75t_L u_ready (.CLK(clk), .D(ready_n), .QN(ready_n));
  BUFx2_ASAP7_75t_R u_ready_out (.A(ready_n), .Y(stat_ready));

  assign stat_parity = low;
  assign stat_full = low;
  assign out_id = {6{low}};
  assign out_status = {3{low}};
  assign out_desc = {9{low}};
  assign out_flag = low;
  assign scan_out = low;
endmodule
