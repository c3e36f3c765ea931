module tss_way_queue
  import tss_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    marked,
  input  logic [BANKS-1:0]        enqueue,
  input  logic [BANKS-1:0][5:0]   enqueue_core,
  input  logic [BANKS-1:0][1:0]   enqueue_bank,
  input  logic                    retry_done,
  input  logic                    retry_failed,
  input  logic [BANKS-1:0]        freed,
  output logic                    empty,
  output logic                    retry_valid,
  output logic [5:0]              retry_core
);

  localparam int COLUMN_DEPTH = CORES / BANKS;

  logic [7:0]            head;
  logic [1:0]            head_bank;
  logic                  retrying;
  logic                  fresh_head;
  logic                  kick;
  logic                  head_freed;
  logic                  start;
  logic                  done_seen;
  logic                  failed_seen;

  // cores marked by the scoreboard are written two edges later and count as queued meanwhile
  logic [BANKS-1:0]      push;
  logic [BANKS-1:0][7:0] push_data;
  logic                  queue_empty;

  always_ff @(posedge clk) begin
    if (rst) begin
      push <= '0;
    end else begin
      push <= enqueue;
    end
  end

  always_ff @(posedge clk) begin
    for (int place = 0; place < BANKS; place++) begin
      push_data[place] <= {enqueue_bank[place], enqueue_core[place]};
    end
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

  // Cores go to four columns of twelve in turn, so that each column takes at most one core a
  // cycle and its places need no select among the four pushes.
  logic [BANKS-1:0]      tail_column;
  logic [BANKS-1:0]      head_column;
  logic [BANKS-1:0]      column_push;
  logic [BANKS-1:0][7:0] column_data;
  logic [BANKS-1:0]      column_empty;
  logic [BANKS-1:0][7:0] column_head;
  logic [2:0]            push_count;

  always_comb begin
    column_push = '0;
    column_data = '0;
    push_count = '0;
    for (int place = 0; place < BANKS; place++) begin
      for (int column = 0; column < BANKS; column++) begin
        if (push[place] && tail_column[(column + BANKS - place) % BANKS]) begin
          column_push[column] = 1'b1;
          column_data[column] = column_data[column] | push_data[place];
        end
      end
      push_count = push_count + 3'(push[place]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tail_column <= BANKS'(1);
      head_column <= BANKS'(1);
    end else begin
      for (int step = 0; step <= BANKS; step++) begin
        if (push_count == 3'(step)) begin
          tail_column <= BANKS'((tail_column << step) | (tail_column >> (BANKS - step)));
        end
      end
      if (done_seen) begin
        head_column <= {head_column[BANKS-2:0], head_column[BANKS-1]};
      end
    end
  end

  for (genvar column = 0; column < BANKS; column++) begin : g_column
    tss_core_fifo #(.DEPTH(COLUMN_DEPTH), .WIDTH(8), .WRITERS(1)) u_queue (
      .clk      (clk),
      .rst      (rst),
      .scan_en  (scan_en),
      .push     (column_push[column]),
      .push_data(column_data[column]),
      .pop      (done_seen && head_column[column]),
      .empty    (column_empty[column]),
      .head_data(column_head[column])
    );
  end

  assign queue_empty = &column_empty;

  always_comb begin
    head = '0;
    for (int column = 0; column < BANKS; column++) begin
      head = head | ({8{head_column[column]}} & column_head[column]);
    end
  end

  assign empty = queue_empty && !(|push) && !marked;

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
      end else if (queue_empty && |push) begin
        fresh_head <= 1'b1;
      end else if (start) begin
        fresh_head <= 1'b0;
      end
    end
  end

endmodule
