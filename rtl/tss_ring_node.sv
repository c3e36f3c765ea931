module tss_ring_node
  import tss_pkg::*;
#(
  parameter logic [3:0] NODE = NODE_CONFIG
) (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        ready,
  input  logic        in_valid,
  input  logic [15:0] in_data,
  output logic        out_valid,
  output logic [15:0] out_data,
  output logic        request,
  output logic        request_write,
  output logic [7:0]  request_address,
  output logic [15:0] request_data,
  input  logic        acknowledge,
  input  logic [1:0]  response_status,
  input  logic [15:0] response_data
);

  typedef enum logic [2:0] {
    IDLE,
    TAKE_DATA,
    START,
    REQUEST,
    SEND_HEADER,
    SEND_DATA
  } state_t;

  state_t      state;
  logic        acknowledge_sync;
  logic        data_next;
  logic        data_pass;
  logic        is_header;
  logic        is_data;
  logic        take;
  logic        send_header;
  logic        send_data;
  logic        pass;
  logic [1:0]  answer_status;
  logic [15:0] answer_data;
  logic [15:0] answer_header;
  logic [15:0] not_ready_data;

  tss_sync u_acknowledge_sync (
    .clk      (ring_clk),
    .rst      (ring_rst),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  // flit position within its packet
  assign is_header = in_valid && !data_next;
  assign is_data = in_valid && data_next;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      data_next <= 1'b0;
      data_pass <= 1'b0;
    end else begin
      data_next <= is_header;
      data_pass <= is_header && !take && !send_data;
    end
  end

  // flit selection
  // a flit that arrives while the response data goes out is lost with the rest of its packet
  assign take = is_header && state == IDLE && !in_data[15] && in_data[11:8] == NODE;
  assign send_header = state == SEND_HEADER && !in_valid;
  assign send_data = state == SEND_DATA;
  assign pass = !send_data && (is_header ? !take : is_data && data_pass);
  assign answer_header = {1'b1, request_write, answer_status, NODE, request_address};

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= send_header || send_data || pass;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (send_header) begin
      out_data <= answer_header;
    end else if (send_data) begin
      out_data <= answer_data;
    end else if (pass) begin
      out_data <= in_data;
    end else begin
      out_data <= '0;
    end
  end

  // access sequence
  assign not_ready_data = request_write ? request_data : '0;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      state <= IDLE;
      request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (take) begin
            state <= TAKE_DATA;
          end
        end
        TAKE_DATA: begin
          if (is_data) begin
            state <= START;
          end else begin
            state <= IDLE;
          end
        end
        START: begin
          if (!ready) begin
            answer_status <= RING_NOT_READY;
            answer_data <= not_ready_data;
            state <= SEND_HEADER;
          end else if (!acknowledge_sync) begin
            request <= 1'b1;
            state <= REQUEST;
          end
        end
        REQUEST: begin
          if (acknowledge_sync) begin
            request <= 1'b0;
            answer_status <= response_status;
            answer_data <= request_write ? request_data : response_data;
            state <= SEND_HEADER;
          end else if (!ready) begin
            request <= 1'b0;
            answer_status <= RING_NOT_READY;
            answer_data <= not_ready_data;
            state <= SEND_HEADER;
          end
        end
        SEND_HEADER: begin
          if (!in_valid) begin
            state <= SEND_DATA;
          end
        end
        // send data, and the unused codes
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // request fields, held while request is high
  always_ff @(posedge ring_clk) begin
    if (take) begin
      request_write <= in_data[14];
      request_address <= in_data[7:0];
    end
    if (state == TAKE_DATA && is_data) begin
      request_data <= in_data;
    end
  end

endmodule
