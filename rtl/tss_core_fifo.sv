module tss_core_fifo #(
  parameter int DEPTH = 48,
  parameter int WIDTH = 6,
  parameter int WRITERS = 4
) (
  input  logic                            clk,
  input  logic                            rst,
  input  logic [WRITERS-1:0]              push,
  input  logic [WRITERS-1:0][WIDTH-1:0]   push_data,
  input  logic                            pop,
  output logic                            empty,
  output logic [WIDTH-1:0]                head_data
);

  localparam int ADDRESS_WIDTH = $clog2(DEPTH);
  localparam int RANK_WIDTH = $clog2(WRITERS + 1);

  logic [DEPTH-1:0][WIDTH-1:0]          store;
  logic [ADDRESS_WIDTH-1:0]             head;
  logic [ADDRESS_WIDTH-1:0]             tail;
  logic [ADDRESS_WIDTH:0]               count;
  logic [WRITERS:0][RANK_WIDTH-1:0]     rank;
  logic [WRITERS-1:0][ADDRESS_WIDTH-1:0] address;
  logic [ADDRESS_WIDTH:0]               tail_sum;
  logic [ADDRESS_WIDTH:0]               head_sum;

  // writers take consecutive places in writer order
  always_comb begin
    logic [RANK_WIDTH-1:0] sum;
    sum = '0;
    for (int writer = 0; writer <= WRITERS; writer++) begin
      rank[writer] = sum;
      if (writer < WRITERS) begin
        sum = sum + RANK_WIDTH'(push[writer]);
      end
    end
  end

  always_comb begin
    for (int writer = 0; writer < WRITERS; writer++) begin
      logic [ADDRESS_WIDTH:0] sum;
      sum = {1'b0, tail} + (ADDRESS_WIDTH + 1)'(rank[writer]);
      if (sum >= (ADDRESS_WIDTH + 1)'(DEPTH)) begin
        sum = sum - (ADDRESS_WIDTH + 1)'(DEPTH);
      end
      address[writer] = sum[ADDRESS_WIDTH-1:0];
    end
  end

  always_comb begin
    tail_sum = {1'b0, tail} + (ADDRESS_WIDTH + 1)'(rank[WRITERS]);
    if (tail_sum >= (ADDRESS_WIDTH + 1)'(DEPTH)) begin
      tail_sum = tail_sum - (ADDRESS_WIDTH + 1)'(DEPTH);
    end
    head_sum = {1'b0, head} + (ADDRESS_WIDTH + 1)'(1);
    if (head_sum >= (ADDRESS_WIDTH + 1)'(DEPTH)) begin
      head_sum = head_sum - (ADDRESS_WIDTH + 1)'(DEPTH);
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      for (int writer = 0; writer < WRITERS; writer++) begin
        if (push[writer] && address[writer] == ADDRESS_WIDTH'(entry)) begin
          store[entry] <= push_data[writer];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      tail <= tail_sum[ADDRESS_WIDTH-1:0];
      if (pop) begin
        head <= head_sum[ADDRESS_WIDTH-1:0];
      end
      count <= count + (ADDRESS_WIDTH + 1)'(rank[WRITERS]) - (ADDRESS_WIDTH + 1)'(pop);
    end
  end

  assign empty = (count == '0);
  assign head_data = store[head];

endmodule
