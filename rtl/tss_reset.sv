module tss_reset (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  output logic       core_rst,
  output logic       core_run,
  output logic [3:0] bank_rst,
  output logic       ring_rst,
  input  logic [3:0] bank_ready,
  output logic       context_init_valid,
  output logic [5:0] context_init_address,
  output logic       core_ready
);

  logic       ring_run;
  logic [6:0] sweep_count;
  logic       sweep_done;

  // core reset
  tss_sync u_core_sync (
    .clk      (clk),
    .rst      (1'b0),
    .async_in (rst_n),
    .sync_out (core_run)
  );

  always_ff @(posedge clk) begin
    core_rst <= !core_run;
    bank_rst <= {4{core_rst}};
  end

  // context ram sweep
  assign sweep_done = sweep_count[6];

  always_ff @(posedge clk) begin
    if (core_rst) begin
      sweep_count <= '0;
      context_init_valid <= 1'b0;
    end else if (!sweep_done) begin
      sweep_count <= sweep_count + 7'd1;
      context_init_valid <= 1'b1;
    end else begin
      context_init_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    context_init_address <= sweep_count[5:0];
  end

  // ready flag
  // cleared from the synchronizer output as well, so that it falls at the edge where core_rst rises
  always_ff @(posedge clk) begin
    if (core_rst || !core_run) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= sweep_done && !context_init_valid && &bank_ready;
    end
  end

  // ring reset
  tss_sync u_ring_sync (
    .clk      (ring_clk),
    .rst      (1'b0),
    .async_in (ring_rst_n),
    .sync_out (ring_run)
  );

  always_ff @(posedge ring_clk) begin
    ring_rst <= !ring_run;
  end

endmodule
