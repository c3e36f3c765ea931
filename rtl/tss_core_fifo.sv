module tss_core_fifo #(
  parameter int DEPTH = 48,
  parameter int WIDTH = 6,
  parameter int WRITERS = 4
) (
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            scan_en,
  input  logic [WRITERS-1:0]              push,
  input  logic [WRITERS-1:0][WIDTH-1:0]   push_data,
  input  logic                            pop,
  output logic                            empty,
  output logic [WIDTH-1:0]                head_data
);

  localparam int RANK_WIDTH = $clog2(WRITERS + 1);
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  logic [DEPTH-1:0][WIDTH-1:0]   store;
  logic [DEPTH-1:0]              head;
  logic [DEPTH-1:0]              tail;
  logic [COUNT_WIDTH-1:0]        count;
  logic [WRITERS-1:0][WIDTH-1:0] ranked;
  logic [RANK_WIDTH-1:0]         total;
  logic [WRITERS-1:0][DEPTH-1:0] slot;

  // writers take consecutive places in writer order
  always_comb begin
    logic [RANK_WIDTH-1:0] rank;
    rank = '0;
    ranked = '0;
    for (int writer = 0; writer < WRITERS; writer++) begin
      for (int place = 0; place < WRITERS; place++) begin
        if (push[writer] && rank == RANK_WIDTH'(place)) begin
          ranked[place] = ranked[place] | push_data[writer];
        end
      end
      rank = rank + RANK_WIDTH'(push[writer]);
    end
    total = rank;
  end

  // one-hot places after the tail
  always_comb begin
    for (int place = 0; place < WRITERS; place++) begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        slot[place][entry] = tail[(entry + DEPTH - place) % DEPTH] && (total > RANK_WIDTH'(place));
      end
    end
  end

  // each place is written by at most one writer
  logic [DEPTH-1:0]             write;
  logic [DEPTH-1:0][WIDTH-1:0]  write_data;

  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      write[entry] = 1'b0;
      write_data[entry] = '0;
      for (int place = 0; place < WRITERS; place++) begin
        write[entry] = write[entry] | slot[place][entry];
        write_data[entry] = write_data[entry] | ({WIDTH{slot[place][entry]}} & ranked[place]);
      end
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_clock;
    logic [WIDTH-1:0] stored;

    tss_clock_gate u_gate (
      .clk      (clk),
      .enable   (write[entry]),
      .scan_en  (scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= write_data[entry];
    end

    assign store[entry] = stored;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= DEPTH'(1);
      tail <= DEPTH'(1);
      count <= '0;
    end else begin
      for (int place = 0; place <= WRITERS; place++) begin
        if (total == RANK_WIDTH'(place)) begin
          tail <= (tail << place) | (tail >> (DEPTH - place));
        end
      end
      if (pop) begin
        head <= {head[DEPTH-2:0], head[DEPTH-1]};
      end
      count <= count + COUNT_WIDTH'(total) - COUNT_WIDTH'(pop);
    end
  end

  assign empty = (count == '0);

  always_comb begin
    head_data = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      head_data = head_data | ({WIDTH{head[entry]}} & store[entry]);
    end
  end

endmodule
