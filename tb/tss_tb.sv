`timescale 1ns / 1ps

module tss_tb;

  import tss_bench_pkg::*;

  tss_tb_if bus ();
  tss_bench bench;
  real period_ns;
  logic [7:0] scan_out;

  // clocks
  initial begin
    real high;
    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    high = $floor(period_ns * 500.0) / 1000.0;
    bus.clk = 1'b0;
    forever begin
      #(period_ns - high) bus.clk = 1'b1;
      #(high) bus.clk = 1'b0;
    end
  end

  initial begin
    bus.ring_clk = 1'b0;
    #1.3;
    forever begin
      #(RING_PERIOD_NS / 2.0) bus.ring_clk = ~bus.ring_clk;
    end
  end

  tss_top dut (
    .clk(bus.clk),
    .rst_n(bus.rst_n),
    .ring_clk(bus.ring_clk),
    .ring_rst_n(bus.ring_rst_n),
    .req0_valid(bus.req_valid[0]),
    .req0_data(bus.req_data[0]),
    .req0_ready(bus.req_ready[0]),
    .req1_valid(bus.req_valid[1]),
    .req1_data(bus.req_data[1]),
    .req1_ready(bus.req_ready[1]),
    .req2_valid(bus.req_valid[2]),
    .req2_data(bus.req_data[2]),
    .req2_ready(bus.req_ready[2]),
    .req3_valid(bus.req_valid[3]),
    .req3_data(bus.req_data[3]),
    .req3_ready(bus.req_ready[3]),
    .add_valid(bus.add_valid),
    .add_data(bus.add_data),
    .add_ready(bus.add_ready),
    .grant0_valid(bus.grant_valid[0]),
    .grant0_data(bus.grant_data[0]),
    .grant1_valid(bus.grant_valid[1]),
    .grant1_data(bus.grant_data[1]),
    .grant2_valid(bus.grant_valid[2]),
    .grant2_data(bus.grant_data[2]),
    .grant3_valid(bus.grant_valid[3]),
    .grant3_data(bus.grant_data[3]),
    .ring_in_valid(bus.ring_in_valid),
    .ring_in_data(bus.ring_in_data),
    .ring_out_valid(bus.ring_out_valid),
    .ring_out_data(bus.ring_out_data),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  always @(posedge bus.clk) begin
    if (bench != null) begin
      bench.core_edge();
    end
  end

  always @(posedge bus.ring_clk) begin
    if (bench != null) begin
      bench.ring_edge();
    end
  end

  // watchdog, at about three times the run's own length
  initial begin
    real limit_us;
    #1;
    limit_us = bench.watchdog_us();
    #(limit_us * 1000.0 - 1.0);
    bench.fail($sformatf("watchdog: test %s still running after %0.0f us", bench.test_name, limit_us));
    bench.finish_run();
  end

  initial begin
    bench = new(bus);
    bench.run();
  end

endmodule
