`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_parameters.svh"

  localparam real PERIOD = 10.0;
  localparam int WINDOW = 128;
  localparam int CYCLES = LONGEST + WINDOW;

  logic shift_clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] applied [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];

  `include "scan_dut.svh"

  always #(PERIOD / 2) shift_clock = !shift_clock;

  // random bits into every chain, with each output sampled before the edge that shifts
  // After t edges a chain of length L shows the bit applied at cycle t - L, inverted when L's inversions are odd.
  initial begin
    for (int t = 0; t < CYCLES; t++) begin
      @(negedge shift_clock);
      seen[t] = scan_out;
      for (int c = 0; c < CHAINS; c++) applied[t][c] = $urandom_range(1);
      scan_in = applied[t];
    end
    @(negedge shift_clock);
    report();
  end

  // shortest delay and polarity under which the output repeats the input over the rest of the run
  task automatic measure(input int chain, output int length, output bit inversion);
    bit match;
    length = -1;
    inversion = 0;
    for (int delay = 1; delay <= CYCLES - WINDOW / 2 && length < 0; delay++) begin
      for (int polarity = 0; polarity < 2 && length < 0; polarity++) begin
        match = 1;
        for (int t = delay; t < CYCLES && match; t++) begin
          if (seen[t][chain] !== (applied[t - delay][chain] ^ polarity[0])) match = 0;
        end
        if (match) begin
          length = delay;
          inversion = polarity[0];
        end
      end
    end
  endtask

  task automatic report();
    int failed;
    int length;
    bit inversion;
    string length_text;
    string inversion_text;
    failed = 0;
    $display("scan-shift: %0d chains shifted %0d cycles at %0.0f MHz with scan_en high", CHAINS, CYCLES, 1000.0 / PERIOD);
    $display("%-5s %-52s %8s %9s %10s %9s  %s", "chain", "ports", "netlist", "shifted", "inversion", "seen", "result");
    for (int c = 0; c < CHAINS; c++) begin
      measure(c, length, inversion);
      if (length < 0) begin
        length_text = "none";
        inversion_text = "-";
      end else begin
        length_text = $sformatf("%0d", length);
        inversion_text = inversion ? "inverted" : "true";
      end
      $display("%-5d %-52s %8d %9s %10s %9s  %s", c, labels[c], expected_length[c], length_text,
               expected_inversion[c] ? "inverted" : "true", inversion_text,
               length == expected_length[c] && inversion == expected_inversion[c] ? "ok" : "MISS");
      if (length != expected_length[c] || inversion != expected_inversion[c]) failed++;
    end
    if (failed) $fatal(1, "scan-shift: %0d chains did not deliver the pattern", failed);
    $display("scan-shift: every chain delivered the pattern at its netlist length and inversion");
    $finish;
  endtask

endmodule
