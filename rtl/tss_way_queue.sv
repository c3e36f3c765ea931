module tss_way_queue
  import tss_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    enqueue,
  input  logic [5:0]              enqueue_core,
  input  logic [1:0]              enqueue_bank,
  input  logic                    retry_done,
  input  logic                    retry_failed,
  input  logic [BANKS-1:0]        freed,
  output logic                    empty,
  output logic                    retry_valid,
  output logic [5:0]              retry_core
);

  logic [7:0]            head;
  logic [1:0]            head_bank;
  logic                  retrying;
  logic                  fresh_head;
  logic                  kick;
  logic                  head_freed;
  logic                  start;
  logic                  done_seen;
  logic                  failed_seen;

  // the core is queued a cycle after it parks, and counts as queued meanwhile
  logic       push;
  logic [7:0] push_data;
  logic       queue_empty;

  always_ff @(posedge clk) begin
    if (rst) begin
      push <= 1'b0;
    end else begin
      push <= enqueue;
    end
  end

  always_ff @(posedge clk) begin
    push_data <= {enqueue_bank, enqueue_core};
  end

  // the retry's outcome is registered before it moves the queue, which keeps the
  // scoreboard's completion pick off the queue's count
  always_ff @(posedge clk) begin
    if (rst) begin
      done_seen <= 1'b0;
      failed_seen <= 1'b0;
    end else begin
      done_seen <= retry_done;
      failed_seen <= retry_failed;
    end
  end

  tss_core_fifo #(.DEPTH(CORES), .WIDTH(8), .WRITERS(1)) u_queue (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .push     (push),
    .push_data(push_data),
    .pop      (done_seen),
    .empty    (queue_empty),
    .head_data(head)
  );

  assign empty = queue_empty && !push;

  assign retry_core = head[5:0];
  assign head_bank = head[7:6];
  assign head_freed = !queue_empty && freed[head_bank];

  // the head retries when it arrives and after each way freed in its bank
  assign start = !queue_empty && (!retrying || failed_seen) && (fresh_head || kick || head_freed);
  assign retry_valid = start;

  always_ff @(posedge clk) begin
    if (rst) begin
      retrying <= 1'b0;
      fresh_head <= 1'b0;
      kick <= 1'b0;
    end else begin
      if (done_seen) begin
        retrying <= 1'b0;
        kick <= 1'b0;
      end else if (start) begin
        retrying <= 1'b1;
        kick <= 1'b0;
      end else begin
        if (failed_seen) begin
          retrying <= 1'b0;
        end
        if (retrying && head_freed) begin
          kick <= 1'b1;
        end
      end

      if (done_seen) begin
        fresh_head <= 1'b1;
      end else if (queue_empty && push) begin
        fresh_head <= 1'b1;
      end else if (start) begin
        fresh_head <= 1'b0;
      end
    end
  end

endmodule
