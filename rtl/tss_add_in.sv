module tss_add_in
  import tss_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        core_ready,
  input  logic        add_valid,
  input  logic [63:0] add_data,
  output logic        add_ready,
  input  logic [9:0]  free_next,
  output logic        work_valid,
  output logic [14:0] work_handle,
  output logic [3:0]  work_group,
  output logic [1:0]  work_type,
  output logic [31:0] work_tag,
  input  logic        take,
  output logic        add_drop
);

  logic        transfer;
  logic        word_malformed;

  assign transfer = add_valid && add_ready;
  assign word_malformed = (add_data[33:32] == 2'd3) || (|add_data[44:34]);

  // two port registers used as a queue
  logic [1:0]       slot_valid;
  logic [1:0]       slot_malformed;
  logic [1:0][14:0] slot_handle;
  logic [1:0][3:0]  slot_group;
  logic [1:0][1:0]  slot_type;
  logic [1:0][31:0] slot_tag;
  logic             head;
  logic             tail;
  logic             head_valid;
  logic             head_malformed;
  logic             pop;
  logic [1:0]       count;
  logic [1:0]       count_next;

  assign head_valid = slot_valid[head];
  assign head_malformed = slot_malformed[head];
  assign tail = (slot_valid == 2'b00) ? head : !head;
  assign count = 2'(slot_valid[0]) + 2'(slot_valid[1]);

  assign work_valid = head_valid && !head_malformed;
  assign work_handle = slot_handle[head];
  assign work_group = slot_group[head];
  assign work_type = slot_type[head];
  assign work_tag = slot_tag[head];

  assign add_drop = head_valid && head_malformed;
  assign pop = add_drop || (work_valid && take);
  assign count_next = count + 2'(transfer) - 2'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= 2'b00;
      head <= 1'b0;
    end else begin
      if (pop) begin
        slot_valid[head] <= 1'b0;
        head <= !head;
      end
      if (transfer) begin
        slot_valid[tail] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (transfer) begin
      slot_malformed[tail] <= word_malformed;
      slot_handle[tail] <= add_data[63:49];
      slot_group[tail] <= add_data[48:45];
      slot_type[tail] <= add_data[33:32];
      slot_tag[tail] <= add_data[31:0];
    end
  end

  // every word held may need a descriptor of its own
  always_ff @(posedge clk) begin
    if (rst) begin
      add_ready <= 1'b0;
    end else begin
      add_ready <= core_ready && (count_next <= 2'd1) && (free_next > 10'(count_next));
    end
  end

endmodule
