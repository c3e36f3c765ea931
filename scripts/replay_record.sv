// Records the top's ports while the RTL bench runs, for a replay on a gate-level netlist.
// Lines: "C time clk ring_clk" at each edge of either clock, "D time ..." with every input whenever
// one changes, "O time ..." with the outputs of the clk domain at each falling edge of clk, and
// "R time ..." with the ring's outputs at each falling edge of ring_clk. Times are in ps.
// scan_out is left out, since the RTL ties it low and the netlist carries the scan chains on it.
module replay_record;

  timeunit 1ps;
  timeprecision 1ps;

  integer file = 0;
  string name;

  initial begin
    if ($value$plusargs("replay_file=%s", name)) begin
      file = $fopen(name, "w");
      if (file == 0) begin
        $display("replay-record: cannot open %s", name);
        $finish;
      end
    end
  end

  always @(tss_tb.bus.clk or tss_tb.bus.ring_clk) begin
    if (file != 0) $fdisplay(file, "C %0d %b %b", $time, tss_tb.bus.clk, tss_tb.bus.ring_clk);
  end

  always @(tss_tb.bus.rst_n or tss_tb.bus.ring_rst_n or tss_tb.bus.req_valid or tss_tb.bus.req_data
           or tss_tb.bus.add_valid or tss_tb.bus.add_data or tss_tb.bus.ring_in_valid or tss_tb.bus.ring_in_data) begin
    if (file != 0) $fdisplay(file, "D %0d %b %b %h %h %h %h %h %b %h %b %h", $time,
      tss_tb.bus.rst_n, tss_tb.bus.ring_rst_n, tss_tb.bus.req_valid,
      tss_tb.bus.req_data[0], tss_tb.bus.req_data[1], tss_tb.bus.req_data[2], tss_tb.bus.req_data[3],
      tss_tb.bus.add_valid, tss_tb.bus.add_data, tss_tb.bus.ring_in_valid, tss_tb.bus.ring_in_data);
  end

  always @(negedge tss_tb.bus.clk) begin
    if (file != 0) $fdisplay(file, "O %0d %h %b %h %h %h %h %h", $time,
      tss_tb.bus.req_ready, tss_tb.bus.add_ready, tss_tb.bus.grant_valid,
      tss_tb.bus.grant_data[0], tss_tb.bus.grant_data[1], tss_tb.bus.grant_data[2], tss_tb.bus.grant_data[3]);
  end

  always @(negedge tss_tb.bus.ring_clk) begin
    if (file != 0) $fdisplay(file, "R %0d %b %h", $time, tss_tb.bus.ring_out_valid, tss_tb.bus.ring_out_data);
  end

  final begin
    if (file != 0) $fclose(file);
  end

endmodule

bind tss_tb replay_record u_replay_record ();
