module tss_ring
  import tss_pkg::*;
(
  input  logic                      ring_clk,
  input  logic                      ring_rst,
  input  logic                      ring_in_valid,
  input  logic [15:0]               ring_in_data,
  output logic                      ring_out_valid,
  output logic [15:0]               ring_out_data,
  input  logic                      clk,
  input  logic                      core_rst,
  input  logic                      core_ready,
  input  logic [COUNTERS-1:0][2:0]  counter_increment,
  input  logic                      parity_event,
  input  logic                      way_queue_busy,
  input  logic [9:0]                free_descriptors,
  output logic [3:0]                inject,
  input  logic [3:0]                inject_used,
  output logic                      mask_request,
  output logic                      mask_write,
  output logic [5:0]                mask_entry,
  output logic [15:0]               mask_write_data,
  input  logic                      mask_done,
  input  logic [15:0]               mask_read_data,
  input  logic                      mask_parity_error
);

  logic                     ready_sync;
  logic                     input_valid;
  logic [15:0]              input_data;
  logic                     node0_valid;
  logic [15:0]              node0_data;
  logic                     node1_valid;
  logic [15:0]              node1_data;

  logic                     config_request;
  logic                     config_request_write;
  logic [7:0]               config_request_address;
  logic [15:0]              config_request_data;
  logic                     config_acknowledge;
  logic [1:0]               config_response_status;
  logic [15:0]              config_response_data;
  logic                     counter_request;
  logic                     counter_request_write;
  logic [7:0]               counter_request_address;
  logic [15:0]              counter_request_data;
  logic                     counter_acknowledge;
  logic [1:0]               counter_response_status;
  logic [15:0]              counter_response_data;

  logic                     config_valid;
  logic                     config_write;
  logic [7:0]               config_address;
  logic [15:0]              config_data;
  logic                     config_done;
  logic [1:0]               config_status;
  logic [15:0]              config_read_data;
  logic                     config_mask;
  logic                     config_write_control;
  logic                     config_write_status;
  logic                     parity_sticky;

  logic                     counter_valid;
  logic                     counter_write;
  logic [7:0]               counter_address;
  logic [1:0]               counter_status;
  logic [15:0]              counter_read_data;
  logic                     counter_hit;
  logic [COUNTERS-1:0]      counter_clear;
  logic [COUNTERS-1:0][2:0] increment;
  logic [COUNTERS-1:0][15:0] counter;

  // ring_clk domain: input register, nodes, output register
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= ring_in_valid;
    end
    input_data <= ring_in_data;
  end

  tss_sync u_ready_sync (
    .clk      (ring_clk),
    .rst      (ring_rst),
    .async_in (core_ready),
    .sync_out (ready_sync)
  );

  tss_ring_node #(
    .NODE (NODE_CONFIG)
  ) u_node0 (
    .ring_clk        (ring_clk),
    .ring_rst        (ring_rst),
    .ready           (ready_sync),
    .in_valid        (input_valid),
    .in_data         (input_data),
    .out_valid       (node0_valid),
    .out_data        (node0_data),
    .request         (config_request),
    .request_write   (config_request_write),
    .request_address (config_request_address),
    .request_data    (config_request_data),
    .acknowledge     (config_acknowledge),
    .response_status (config_response_status),
    .response_data   (config_response_data)
  );

  tss_ring_node #(
    .NODE (NODE_COUNTERS)
  ) u_node1 (
    .ring_clk        (ring_clk),
    .ring_rst        (ring_rst),
    .ready           (ready_sync),
    .in_valid        (node0_valid),
    .in_data         (node0_data),
    .out_valid       (node1_valid),
    .out_data        (node1_data),
    .request         (counter_request),
    .request_write   (counter_request_write),
    .request_address (counter_request_address),
    .request_data    (counter_request_data),
    .acknowledge     (counter_acknowledge),
    .response_status (counter_response_status),
    .response_data   (counter_response_data)
  );

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      ring_out_valid <= node1_valid;
      ring_out_data <= node1_data;
    end
  end

  // clk domain: handshake ends
  tss_ring_target u_config_target (
    .clk              (clk),
    .rst              (core_rst),
    .core_ready       (core_ready),
    .request          (config_request),
    .request_write    (config_request_write),
    .request_address  (config_request_address),
    .request_data     (config_request_data),
    .acknowledge      (config_acknowledge),
    .response_status  (config_response_status),
    .response_data    (config_response_data),
    .access_valid     (config_valid),
    .access_write     (config_write),
    .access_address   (config_address),
    .access_data      (config_data),
    .access_done      (config_done),
    .access_status    (config_status),
    .access_read_data (config_read_data)
  );

  tss_ring_target u_counter_target (
    .clk              (clk),
    .rst              (core_rst),
    .core_ready       (core_ready),
    .request          (counter_request),
    .request_write    (counter_request_write),
    .request_address  (counter_request_address),
    .request_data     (counter_request_data),
    .acknowledge      (counter_acknowledge),
    .response_status  (counter_response_status),
    .response_data    (counter_response_data),
    .access_valid     (counter_valid),
    .access_write     (counter_write),
    .access_address   (counter_address),
    .access_data      (),
    .access_done      (counter_valid),
    .access_status    (counter_status),
    .access_read_data (counter_read_data)
  );

  // configuration registers
  assign config_mask = config_address[7:6] == 2'b00;
  assign config_write_control = config_valid && config_write && config_address == REG_CONTROL;
  assign config_write_status = config_valid && config_write && config_address == REG_STATUS;
  assign config_done = (config_valid && !config_mask) || mask_done;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      inject <= '0;
      parity_sticky <= 1'b0;
    end else begin
      // a write in the cycle of a use leaves the used bit clear, as if written first
      if (config_write_control) begin
        inject <= config_data[3:0] & ~inject_used;
      end else begin
        inject <= inject & ~inject_used;
      end
      if (parity_event) begin
        parity_sticky <= 1'b1;
      end else if (config_write_status && config_data[0]) begin
        parity_sticky <= 1'b0;
      end
    end
  end

  always_comb begin
    config_status = RING_OK;
    config_read_data = '0;
    if (config_mask) begin
      config_read_data = mask_read_data;
      if (!config_write && mask_parity_error) begin
        config_status = RING_PARITY;
      end
    end else begin
      case (config_address)
        REG_CONTROL: config_read_data = {12'd0, inject};
        REG_STATUS: config_read_data = {14'd0, way_queue_busy, parity_sticky};
        REG_FREE_DESCRIPTORS: config_read_data = {6'd0, free_descriptors};
        default: config_status = RING_BAD_ADDRESS;
      endcase
    end
  end

  // group mask access
  always_ff @(posedge clk) begin
    if (core_rst) begin
      mask_request <= 1'b0;
    end else begin
      mask_request <= config_valid && config_mask;
    end
  end

  assign mask_write = config_write;
  assign mask_entry = config_address[5:0];
  assign mask_write_data = config_data;

  // counters
  assign counter_hit = counter_address < 8'(COUNTERS);
  assign counter_status = counter_hit ? RING_OK : RING_BAD_ADDRESS;

  always_comb begin
    counter_read_data = '0;
    for (int i = 0; i < COUNTERS; i++) begin
      counter_clear[i] = counter_valid && counter_write && counter_address == 8'(i);
      if (counter_address == 8'(i)) begin
        counter_read_data = counter[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      increment <= '0;
    end else begin
      increment <= counter_increment;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (core_rst || counter_clear[i]) begin
        counter[i] <= '0;
      end else begin
        counter[i] <= counter[i] + 16'(increment[i]);
      end
    end
  end

endmodule
