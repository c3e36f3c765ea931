module tss_round_robin #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,
  output logic             found,
  output logic [WIDTH-1:0] grant
);

  // positions at or above the pointer go first
  logic [WIDTH-1:0] eligible;
  logic [WIDTH-1:0] upper_first;
  logic [WIDTH-1:0] any_first;
  logic             upper_found;
  logic [WIDTH-1:0] beyond;

  tss_find_first #(.WIDTH(WIDTH)) u_upper (
    .request(request & eligible),
    .found  (upper_found),
    .first  (upper_first),
    .index  ()
  );

  tss_find_first #(.WIDTH(WIDTH)) u_any (
    .request(request),
    .found  (found),
    .first  (any_first),
    .index  ()
  );

  assign grant = upper_found ? upper_first : any_first;

  always_comb begin
    beyond = grant << 1;
    for (int step = 1; step < WIDTH; step = step * 2) begin
      beyond = beyond | (beyond << step);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      eligible <= '1;
    end else if (advance && found) begin
      eligible <= beyond;
    end
  end

endmodule
