// Replays the RTL bench's recorded ports on a netlist of the top and compares its outputs with the
// RTL's. The lines of one recorded instant are applied in three steps 1 fs apart: both clocks, then
// the comparison, then the inputs. The bench changes its inputs after the clock edges of their
// instant, so the registers of either clock domain sample what they sampled in the RTL, however
// close the two clocks' edges fall.
module replay_top_tb;

  timeunit 1ps;
  timeprecision 1fs;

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

  // one recorded output against its replayed value; a recorded x or z is not compared
  function automatic bit differs(input logic [63:0] expected, input logic [63:0] actual);
    for (int b = 0; b < 64; b++) begin
      if ((expected[b] === 1'b0 || expected[b] === 1'b1) && expected[b] !== actual[b]) return 1;
    end
    return 0;
  endfunction

  integer file, count, lines = 0, mismatches = 0;
  integer compared = 0, ring_compared = 0;
  string name, kind;
  longint stamp, instant = -1, first_compared = -1;
  real limit_ns = 0.0;
  bit released = 0;

  // the lines of the instant being gathered
  bit clock_seen, input_seen, outputs_seen, ring_seen;
  logic clk_value, ring_value;
  logic rst_value, ring_rst_value, add_valid_value, ring_valid_value;
  logic [3:0] valid_value;
  logic [63:0] data_value [4];
  logic [63:0] add_value;
  logic [15:0] ring_data_value;
  logic [3:0] ready_expected, grant_valid_expected;
  logic add_ready_expected, ring_valid_expected;
  logic [47:0] grant_expected [4];
  logic [15:0] ring_data_expected;

  // activity dump
  string vcd_name = "";
  integer vcd_from = 0, vcd_cycles = 0, cycles = 0;
  bit window_done = 0;

  task automatic report(input string port, input logic [63:0] expected, input logic [63:0] actual);
    mismatches++;
    if (mismatches <= 20) $display("replay: %0d ps %s recorded %h replayed %h", instant, port, expected, actual);
  endtask

  task automatic clear_instant();
    clock_seen = 0;
    input_seen = 0;
    outputs_seen = 0;
    ring_seen = 0;
  endtask

  task automatic compare_outputs();
    compared++;
    if (differs(ready_expected, req_ready)) report("req_ready", ready_expected, req_ready);
    if (differs(add_ready_expected, add_ready)) report("add_ready", add_ready_expected, add_ready);
    if (differs(grant_valid_expected, grant_valid)) report("grant_valid", grant_valid_expected, grant_valid);
    for (int q = 0; q < 4; q++) begin
      if (differs(grant_expected[q], grant_data[q])) report($sformatf("grant%0d_data", q), grant_expected[q], grant_data[q]);
    end
  endtask

  task automatic compare_ring();
    ring_compared++;
    if (differs(ring_valid_expected, ring_out_valid)) report("ring_out_valid", ring_valid_expected, ring_out_valid);
    if (differs(ring_data_expected, ring_out_data)) report("ring_out_data", ring_data_expected, ring_out_data);
  endtask

  // The netlist's registers and RAM words start at 0 but not in the RTL's polarity, so samples are
  // compared only once both resets have been released.
  task automatic apply_instant();
    #(instant - $realtime);
    if (clock_seen && clk_value === 1'b1 && clk === 1'b0) begin
      cycles++;
      if (vcd_name != "" && cycles == vcd_from + 1) begin
        $dumpfile(vcd_name);
        $dumpvars(2, dut);
        $display("replay: activity from %0d ps, after %0d cycles, into %s", instant, vcd_from, vcd_name);
      end
      if (vcd_name != "" && cycles == vcd_from + vcd_cycles + 1) begin
        $dumpflush;
        $display("replay: activity to %0d ps, %0d cycles", instant, vcd_cycles);
        window_done = 1;
      end
    end
    if (!window_done) begin
      if (clock_seen) begin
        clk = clk_value;
        ring_clk = ring_value;
      end
      #0.001;
      if (released) begin
        if (first_compared < 0 && (outputs_seen || ring_seen)) first_compared = instant;
        if (outputs_seen) compare_outputs();
        if (ring_seen) compare_ring();
      end
      #0.001;
      if (input_seen) begin
        rst_n = rst_value;
        ring_rst_n = ring_rst_value;
        req_valid = valid_value;
        for (int q = 0; q < 4; q++) req_data[q] = data_value[q];
        add_valid = add_valid_value;
        add_data = add_value;
        ring_in_valid = ring_valid_value;
        ring_in_data = ring_data_value;
        if (rst_n === 1'b1 && ring_rst_n === 1'b1) released = 1;
      end
    end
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
    clear_instant();

    while (!window_done) begin
      count = $fscanf(file, "%s %d", kind, stamp);
      if (count != 2 && (count > 0 || !$feof(file))) begin $display("replay: unread line after %0d ps", instant); $finish; end
      if (count != 2 || (limit_ns > 0.0 && stamp > limit_ns * 1000.0)) break;
      if (stamp < instant) begin
        $display("replay: line at %0d ps after one at %0d ps", stamp, instant);
        $finish;
      end
      if (stamp != instant && instant >= 0) begin
        apply_instant();
        clear_instant();
      end
      instant = stamp;
      lines++;

      // gather the instant's lines: its last clock and input lines hold the final values
      if (kind == "C") begin
        count = $fscanf(file, "%b %b", clk_value, ring_value);
        if (count != 2) begin $display("replay: unread clock line at %0d ps", stamp); $finish; end
        clock_seen = 1;
      end else if (kind == "D") begin
        count = $fscanf(file, "%b %b %h %h %h %h %h %b %h %b %h", rst_value, ring_rst_value, valid_value,
          data_value[0], data_value[1], data_value[2], data_value[3], add_valid_value, add_value, ring_valid_value, ring_data_value);
        if (count != 11) begin $display("replay: unread input line at %0d ps", stamp); $finish; end
        input_seen = 1;
      end else if (kind == "O") begin
        count = $fscanf(file, "%h %b %h %h %h %h %h", ready_expected, add_ready_expected, grant_valid_expected,
          grant_expected[0], grant_expected[1], grant_expected[2], grant_expected[3]);
        if (count != 7 || outputs_seen) begin $display("replay: unread output line at %0d ps", stamp); $finish; end
        outputs_seen = 1;
      end else if (kind == "R") begin
        count = $fscanf(file, "%b %h", ring_valid_expected, ring_data_expected);
        if (count != 2 || ring_seen) begin $display("replay: unread ring line at %0d ps", stamp); $finish; end
        ring_seen = 1;
      end else begin
        $display("replay: unknown line '%s' at %0d ps", kind, stamp);
        $finish;
      end
    end
    if (!window_done && instant >= 0) apply_instant();

    $display("replay: %0d lines, %0d output and %0d ring samples compared from %0d ps, %0d mismatches, to %0d ps",
      lines, compared, ring_compared, first_compared, mismatches, instant);
    if (compared == 0 || ring_compared == 0) $display("replay: FAIL, nothing compared on a clock");
    else if (vcd_name != "" && !window_done) $display("replay: FAIL, the recording ended before the activity window did");
    else if (mismatches != 0) $display("replay: FAIL");
    else $display("replay: PASS");
    $finish;
  end

endmodule
