module tss_ring_target (
  input  logic        clk,
  input  logic        rst,
  input  logic        core_ready,
  input  logic        request,
  input  logic        request_write,
  input  logic [7:0]  request_address,
  input  logic [15:0] request_data,
  output logic        acknowledge,
  output logic [1:0]  response_status,
  output logic [15:0] response_data,
  output logic        access_valid,
  output logic        access_write,
  output logic [7:0]  access_address,
  output logic [15:0] access_data,
  input  logic        access_done,
  input  logic [1:0]  access_status,
  input  logic [15:0] access_read_data
);

  typedef enum logic [1:0] {
    IDLE,
    BUSY,
    ACKNOWLEDGE
  } state_t;

  state_t state;
  logic   request_sync;
  logic   accept;
  logic   withdrawn;

  tss_sync u_request_sync (
    .clk      (clk),
    .rst      (rst),
    .async_in (request),
    .sync_out (request_sync)
  );

  assign accept = state == IDLE && request_sync && core_ready;

  // handshake
  // an access whose request fell before it finished is not acknowledged, so that a later request
  // never takes its response
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      acknowledge <= 1'b0;
      access_valid <= 1'b0;
    end else begin
      access_valid <= accept;
      case (state)
        IDLE: begin
          withdrawn <= 1'b0;
          if (accept) begin
            state <= BUSY;
          end
        end
        BUSY: begin
          if (!request_sync) begin
            withdrawn <= 1'b1;
          end
          if (access_done) begin
            if (request_sync && !withdrawn) begin
              acknowledge <= 1'b1;
              state <= ACKNOWLEDGE;
            end else begin
              state <= IDLE;
            end
          end
        end
        // acknowledge, and the unused code
        default: begin
          if (!request_sync) begin
            acknowledge <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // held request fields
  always_ff @(posedge clk) begin
    if (rst) begin
      access_write <= 1'b0;
      access_address <= '0;
      access_data <= '0;
    end else if (accept) begin
      access_write <= request_write;
      access_address <= request_address;
      access_data <= request_data;
    end
  end

  // response, held while acknowledge is high
  // no reset, so that a core reset cannot change it while the ring end samples it
  always_ff @(posedge clk) begin
    if (state == BUSY && access_done) begin
      response_status <= access_status;
      response_data <= access_read_data;
    end
  end

endmodule
