interface tss_tb_if;
  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;
  logic [3:0] req_valid;
  logic [3:0][63:0] req_data;
  logic [3:0] req_ready;
  logic add_valid;
  logic [63:0] add_data;
  logic add_ready;
  logic [3:0] grant_valid;
  logic [3:0][47:0] grant_data;
  logic ring_in_valid;
  logic [15:0] ring_in_data;
  logic ring_out_valid;
  logic [15:0] ring_out_data;
endinterface
