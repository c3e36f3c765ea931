`timescale 1ns/1ps

module reset_x_bank_tb;

  localparam real PERIOD = 1.111;
  localparam int RESET_CYCLES = 4;
  localparam int CHECK_CYCLES = 400;
  localparam int OUTPUTS = 4;

  logic clk = 1'b0;
  logic rst = 1'b1;

  logic       out_valid;
  logic [5:0] out_id;
  logic [2:0] out_status;
  logic [8:0] out_desc;
  logic       out_flag;
  logic       stat_ready;
  logic       stat_parity;
  logic       stat_full;
  logic       scan_out;

  // inputs idle throughout
  tss_bank dut (
    .clk(clk),
    .rst(rst),
    .in_valid(1'b0),
    .in_op(2'd0),
    .in_id(6'd0),
    .in_set(7'd0),
    .in_tag(32'd0),
    .in_type(1'b0),
    .in_core(6'd0),
    .in_desc(9'd0),
    .in_flag(1'b0),
    .in_inject(1'b0),
    .out_valid(out_valid),
    .out_id(out_id),
    .out_status(out_status),
    .out_desc(out_desc),
    .out_flag(out_flag),
    .stat_ready(stat_ready),
    .stat_parity(stat_parity),
    .stat_full(stat_full),
    .scan_en(1'b0),
    .scan_in(1'b0),
    .scan_out(scan_out)
  );

  always #(PERIOD / 2) clk = !clk;

  // rst is synchronous, so it is held over its minimum of four rising edges and released between edges
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
  end

  // control outputs
  string names [OUTPUTS] = '{"out_valid", "stat_ready", "stat_parity", "stat_full"};
  logic [OUTPUTS-1:0] control;
  int unknown [OUTPUTS];
  int first [OUTPUTS];
  int cycle;

  assign control = {stat_full, stat_parity, stat_ready, out_valid};

  initial begin
    for (int i = 0; i < OUTPUTS; i++) begin
      unknown[i] = 0;
      first[i] = -1;
    end
    wait (!rst);
    for (cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      for (int i = 0; i < OUTPUTS; i++) begin
        if ($isunknown(control[i])) begin
          if (first[i] < 0) first[i] = cycle;
          unknown[i]++;
        end
      end
    end
    report();
  end

  task automatic report();
    int failed;
    string first_text;
    failed = 0;
    $display("reset-x: tss_bank, rst held %0d cycles, %0d cycles checked after its release, inputs idle", RESET_CYCLES, CHECK_CYCLES);
    $display("%-12s %-6s %8s %8s %14s  %s", "output", "clock", "samples", "unknown", "first unknown", "result");
    for (int i = 0; i < OUTPUTS; i++) begin
      if (first[i] < 0) first_text = "-";
      else first_text = $sformatf("%0d", first[i]);
      $display("%-12s %-6s %8d %8d %14s  %s", names[i], "clk", CHECK_CYCLES, unknown[i], first_text, unknown[i] ? "MISS" : "ok");
      if (unknown[i]) failed++;
    end
    if (failed) $fatal(1, "reset-x: %0d control outputs unknown after reset", failed);
    $display("reset-x: every control output known after reset");
    $finish;
  endtask

endmodule
