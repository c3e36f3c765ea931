module tss_find_first #(
  parameter int WIDTH = 8,
  parameter int INDEX_WIDTH = (WIDTH > 1) ? $clog2(WIDTH) : 1
) (
  input  logic [WIDTH-1:0]       request,
  output logic                   found,
  output logic [WIDTH-1:0]       first,
  output logic [INDEX_WIDTH-1:0] index
);

  // or of all request bits below each position, in log steps
  logic [WIDTH-1:0] below;

  always_comb begin
    below = request << 1;
    for (int step = 1; step < WIDTH; step = step * 2) begin
      below = below | (below << step);
    end
  end

  assign found = |request;
  assign first = request & ~below;

  always_comb begin
    index = '0;
    for (int position = 0; position < WIDTH; position++) begin
      if (first[position]) begin
        index = index | INDEX_WIDTH'(position);
      end
    end
  end

endmodule
