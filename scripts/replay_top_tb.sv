`timescale 1ns / 1ps

// Replays the top's recorded ports on a gate-level netlist of the top, in Icarus with the kit's cell
// models, and compares every output at each falling edge of clk with the RTL's. Clock edges are
// applied at their recorded times, and input changes 50 ps after theirs, since the bench changed
// them by nonblocking assignment after the registers had sampled. Recorded bits that are x or z are
// not compared. The run passes only if the file was read to its end and no output
// differed.
module replay_top_tb;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [3:0] req_valid = '0;
  logic [63:0] req_data [4];
  logic [3:0] req_ready;
  logic add_valid = 1'b0;
  logic [63:0] add_data = '0;
  logic add_ready;
  logic [3:0] grant_valid;
  logic [47:0] grant_data [4];
  logic ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [15:0] ring_out_data;
  logic [7:0] scan_out;

  initial for (int q = 0; q < 4; q++) req_data[q] = '0;

  tss_top dut (
    .clk(clk), .rst_n(rst_n), .ring_clk(ring_clk), .ring_rst_n(ring_rst_n),
    .req0_valid(req_valid[0]), .req0_data(req_data[0]), .req0_ready(req_ready[0]),
    .req1_valid(req_valid[1]), .req1_data(req_data[1]), .req1_ready(req_ready[1]),
    .req2_valid(req_valid[2]), .req2_data(req_data[2]), .req2_ready(req_ready[2]),
    .req3_valid(req_valid[3]), .req3_data(req_data[3]), .req3_ready(req_ready[3]),
    .add_valid(add_valid), .add_data(add_data), .add_ready(add_ready),
    .grant0_valid(grant_valid[0]), .grant0_data(grant_data[0]),
    .grant1_valid(grant_valid[1]), .grant1_data(grant_data[1]),
    .grant2_valid(grant_valid[2]), .grant2_data(grant_data[2]),
    .grant3_valid(grant_valid[3]), .grant3_data(grant_data[3]),
    .ring_in_valid(ring_in_valid), .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid), .ring_out_data(ring_out_data),
    .scan_en(1'b0), .scan_in(8'd0), .scan_out(scan_out)
  );

  // one recorded output and its replayed value, with x and z bits left out of the comparison
  function automatic bit differs(input logic [63:0] expected, input logic [63:0] actual);
    for (int b = 0; b < 64; b++) begin
      if ((expected[b] === 1'b0 || expected[b] === 1'b1) && expected[b] !== actual[b]) return 1;
    end
    return 0;
  endfunction

  integer file, count, compared = 0, mismatches = 0, lines = 0;
  bit started = 0;
  longint ring_edge = -1;
  integer ring_skipped = 0;
  longint first_known = 0;
  string name, kind;
  longint stamp;
  logic clk_value, ring_value, rst_value, ring_rst_value, add_valid_value, ring_valid_value;
  logic [3:0] valid_value;
  logic [63:0] data_value [4];
  logic [63:0] add_value;
  logic [15:0] ring_data_value;
  logic [3:0] ready_expected, grant_valid_expected;
  logic add_ready_expected, ring_valid_expected;
  logic [47:0] grant_expected [4];
  logic [15:0] ring_data_expected;
  real limit_ns = 0.0;
  string vcd_name = "";
  integer vcd_from = 0, vcd_cycles = 0, cycles = 0;
  bit window_done = 0;

  task automatic report(input string port, input logic [63:0] expected, input logic [63:0] actual);
    mismatches++;
    if (mismatches <= 20) $display("replay: %0d ps %s recorded %h replayed %h", stamp, port, expected, actual);
  endtask

  initial begin
    if (!$value$plusargs("replay_file=%s", name)) begin
      $display("replay: no +replay_file");
      $finish;
    end
    void'($value$plusargs("replay_limit_ns=%f", limit_ns));
    // The activity dump holds the top's nets and those of its cells, over +vcd_cycles rising edges
    // of clk after the first +vcd_from_cycle; the run ends with it.
    if ($value$plusargs("vcd_file=%s", vcd_name)) begin
      if (!$value$plusargs("vcd_from_cycle=%d", vcd_from) || !$value$plusargs("vcd_cycles=%d", vcd_cycles) || vcd_cycles <= 0) begin
        $display("replay: +vcd_file needs +vcd_from_cycle and a positive +vcd_cycles");
        $finish;
      end
    end
    file = $fopen(name, "r");
    if (file == 0) begin
      $display("replay: cannot open %s", name);
      $finish;
    end
    while (!$feof(file)) begin
      count = $fscanf(file, "%s %d", kind, stamp);
      if (count != 2) break;
      if (limit_ns > 0.0 && stamp > limit_ns * 1000.0) break;
      lines++;
      if (kind == "C") begin
        count = $fscanf(file, "%b %b", clk_value, ring_value);
        if (count != 2) begin $display("replay: unread clock line at %0d ps", stamp); $finish; end
        #((stamp / 1000.0) - $realtime);
        if (ring_value !== ring_clk) ring_edge = stamp;
        if (clk_value === 1'b1 && clk === 1'b0) begin
          cycles++;
          if (vcd_name != "" && cycles == vcd_from + 1) begin
            $dumpfile(vcd_name);
            $dumpvars(2, dut);
            $display("replay: activity from %0d ps, after %0d cycles, into %s", stamp, vcd_from, vcd_name);
          end
          if (vcd_name != "" && cycles == vcd_from + vcd_cycles + 1) begin
            $dumpflush;
            $display("replay: activity to %0d ps, %0d cycles", stamp, vcd_cycles);
            window_done = 1;
            break;
          end
        end
        clk = clk_value;
        ring_clk = ring_value;
      end else if (kind == "D") begin
        count = $fscanf(file, "%b %b %h %h %h %h %h %b %h %b %h", rst_value, ring_rst_value, valid_value,
          data_value[0], data_value[1], data_value[2], data_value[3], add_valid_value, add_value, ring_valid_value, ring_data_value);
        if (count != 11) begin $display("replay: unread input line at %0d ps", stamp); $finish; end
        #((stamp / 1000.0 + 0.05) - $realtime);
        rst_n = rst_value;
        ring_rst_n = ring_rst_value;
        req_valid = valid_value;
        for (int q = 0; q < 4; q++) req_data[q] = data_value[q];
        add_valid = add_valid_value;
        add_data = add_value;
        ring_in_valid = ring_valid_value;
        ring_in_data = ring_data_value;
      end else if (kind == "O") begin
        count = $fscanf(file, "%h %b %h %h %h %h %h %b %h", ready_expected, add_ready_expected, grant_valid_expected,
          grant_expected[0], grant_expected[1], grant_expected[2], grant_expected[3], ring_valid_expected, ring_data_expected);
        if (count != 9) begin $display("replay: unread output line at %0d ps", stamp); $finish; end
        #((stamp / 1000.0 + 0.01) - $realtime);
        // The netlist's registers start unknown, and the RTL's at 0: samples count from the first
        // one at which every replayed output is known, and an unknown bit after it is a mismatch.
        if (!started) begin
          started = !$isunknown({req_ready, add_ready, grant_valid, grant_data[0], grant_data[1], grant_data[2],
                                 grant_data[3], ring_out_valid, ring_out_data});
          if (started) first_known = stamp;
        end
        if (!started) continue;
        compared++;
        if (differs(ready_expected, req_ready)) report("req_ready", ready_expected, req_ready);
        if (differs(add_ready_expected, add_ready)) report("add_ready", add_ready_expected, add_ready);
        if (differs(grant_valid_expected, grant_valid)) report("grant_valid", grant_valid_expected, grant_valid);
        for (int q = 0; q < 4; q++) begin
          if (differs(grant_expected[q], grant_data[q])) report($sformatf("grant%0d_data", q), grant_expected[q], grant_data[q]);
        end
        // The ring's outputs change on ring_clk. Where its edge falls on the same instant as this
        // falling edge of clk, the recording may hold either value, so they are not compared there.
        if (ring_edge != stamp) begin
          if (differs(ring_valid_expected, ring_out_valid)) report("ring_out_valid", ring_valid_expected, ring_out_valid);
          if (differs(ring_data_expected, ring_out_data)) report("ring_out_data", ring_data_expected, ring_out_data);
        end else begin
          ring_skipped++;
        end
      end else begin
        $display("replay: unknown line '%s' at %0d ps", kind, stamp);
        $finish;
      end
    end
    $display("replay: %0d lines, %0d output samples compared from %0d ps (the ring's outputs left out at %0d that share an instant with a ring_clk edge), %0d mismatches, to %0d ps",
      lines, compared, first_known, ring_skipped, mismatches, stamp);
    if (compared == 0) $display("replay: FAIL, nothing compared");
    else if (vcd_name != "" && !window_done) $display("replay: FAIL, the recording ended before the activity window did");
    else if (mismatches != 0) $display("replay: FAIL");
    else $display("replay: PASS");
    $finish;
  end

endmodule
