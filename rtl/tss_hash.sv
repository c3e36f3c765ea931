module tss_hash (
  input  logic [31:0] tag,
  output logic [1:0]  bank,
  output logic [6:0]  set,
  output logic [15:0] signature
);

  logic [15:0] folded;
  logic [8:0]  mixed;

  assign folded = tag[31:16] ^ tag[15:0];
  assign mixed = folded[8:0] ^ {2'b00, folded[15:9]};
  assign bank = mixed[1:0];
  assign set = mixed[8:2];
  assign signature = {mixed[1:0], mixed[8:2], tag[31:25]};

endmodule
