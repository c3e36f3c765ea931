`timescale 1ns/1ps

module reset_x_top_tb;

  localparam real CORE_PERIOD = 1.111;
  localparam real RING_PERIOD = 5.0;
  localparam int RESET_CYCLES = 4;
  localparam int CORE_CYCLES = 400;
  localparam int RING_CYCLES = 100;
  localparam int ROWS = 15;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  logic [3:0]  req_ready;
  logic        add_ready;
  logic [3:0]  grant_valid;
  logic [47:0] grant_data [4];
  logic        ring_out_valid;
  logic [15:0] ring_out_data;
  logic [7:0]  scan_out;

  // inputs idle throughout
  tss_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .req0_valid(1'b0),
    .req0_data(64'd0),
    .req0_ready(req_ready[0]),
    .req1_valid(1'b0),
    .req1_data(64'd0),
    .req1_ready(req_ready[1]),
    .req2_valid(1'b0),
    .req2_data(64'd0),
    .req2_ready(req_ready[2]),
    .req3_valid(1'b0),
    .req3_data(64'd0),
    .req3_ready(req_ready[3]),
    .add_valid(1'b0),
    .add_data(64'd0),
    .add_ready(add_ready),
    .grant0_valid(grant_valid[0]),
    .grant0_data(grant_data[0]),
    .grant1_valid(grant_valid[1]),
    .grant1_data(grant_data[1]),
    .grant2_valid(grant_valid[2]),
    .grant2_data(grant_data[2]),
    .grant3_valid(grant_valid[3]),
    .grant3_data(grant_data[3]),
    .ring_in_valid(1'b0),
    .ring_in_data(16'd0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  always #(CORE_PERIOD / 2) clk = !clk;
  always #(RING_PERIOD / 2) ring_clk = !ring_clk;

  // both resets are asynchronous: each is held over four edges of its clock and released off the edge
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    #(CORE_PERIOD / 4);
    rst_n = 1'b1;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge ring_clk);
    #(RING_PERIOD / 4);
    ring_rst_n = 1'b1;
  end

  // data rows count only the samples in which their valid is high
  string names [ROWS] = '{"req0_ready", "req1_ready", "req2_ready", "req3_ready", "add_ready",
                          "grant0_valid", "grant1_valid", "grant2_valid", "grant3_valid",
                          "grant0_data", "grant1_data", "grant2_data", "grant3_data",
                          "ring_out_valid", "ring_out_data"};
  int samples [ROWS];
  int unknown [ROWS];
  int first [ROWS];
  bit core_done = 0;
  bit ring_done = 0;

  task automatic sample(int row, logic known_input, int cycle);
    samples[row]++;
    if (!known_input) begin
      if (first[row] < 0) first[row] = cycle;
      unknown[row]++;
    end
  endtask

  initial begin
    for (int i = 0; i < ROWS; i++) begin
      samples[i] = 0;
      unknown[i] = 0;
      first[i] = -1;
    end
  end

  initial begin
    wait (rst_n);
    @(posedge clk);
    for (int cycle = 0; cycle < CORE_CYCLES; cycle++) begin
      @(negedge clk);
      for (int q = 0; q < 4; q++) begin
        sample(q, !$isunknown(req_ready[q]), cycle);
        sample(5 + q, !$isunknown(grant_valid[q]), cycle);
        if (grant_valid[q] === 1'b1) sample(9 + q, !$isunknown(grant_data[q]), cycle);
      end
      sample(4, !$isunknown(add_ready), cycle);
    end
    core_done = 1;
  end

  initial begin
    wait (ring_rst_n);
    @(posedge ring_clk);
    for (int cycle = 0; cycle < RING_CYCLES; cycle++) begin
      @(negedge ring_clk);
      sample(13, !$isunknown(ring_out_valid), cycle);
      if (ring_out_valid === 1'b1) sample(14, !$isunknown(ring_out_data), cycle);
    end
    ring_done = 1;
  end

  initial begin
    wait (core_done && ring_done);
    report();
  end

  task automatic report();
    int failed;
    string first_text;
    failed = 0;
    $display("reset-x: tss_top, rst_n and ring_rst_n held %0d cycles of their clocks, %0d clk and %0d ring_clk cycles checked after release, inputs idle",
             RESET_CYCLES, CORE_CYCLES, RING_CYCLES);
    $display("%-15s %-9s %8s %8s %14s  %s", "output", "clock", "samples", "unknown", "first unknown", "result");
    for (int i = 0; i < ROWS; i++) begin
      if (first[i] < 0) first_text = "-";
      else first_text = $sformatf("%0d", first[i]);
      $display("%-15s %-9s %8d %8d %14s  %s", names[i], i >= 13 ? "ring_clk" : "clk", samples[i], unknown[i], first_text,
               unknown[i] ? "MISS" : "ok");
      if (unknown[i]) failed++;
    end
    if (failed) $fatal(1, "reset-x: %0d outputs unknown after reset", failed);
    $display("reset-x: every control output known after reset");
    $finish;
  endtask

endmodule
