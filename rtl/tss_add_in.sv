module tss_add_in
  import tss_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        core_run,
  input  logic        core_ready,
  input  logic        add_valid,
  input  logic [63:0] add_data,
  output logic        add_ready,
  input  logic        free_return,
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

  assign head_valid = slot_valid[head];
  assign head_malformed = slot_malformed[head];
  assign tail = (slot_valid == 2'b00) ? head : !head;

  assign work_valid = head_valid && !head_malformed;
  assign work_handle = slot_handle[head];
  assign work_group = slot_group[head];
  assign work_type = slot_type[head];
  assign work_tag = slot_tag[head];

  assign add_drop = head_valid && head_malformed;
  assign pop = add_drop || (work_valid && take);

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

  // the tail slot is free whenever add_ready is high, so it takes the port word without
  // waiting for add_valid, which arrives late and would drive every slot enable
  always_ff @(posedge clk) begin
    if (add_ready) begin
      slot_malformed[tail] <= word_malformed;
      slot_handle[tail] <= add_data[63:49];
      slot_group[tail] <= add_data[48:45];
      slot_type[tail] <= add_data[33:32];
      slot_tag[tail] <= add_data[31:0];
    end
  end

  // descriptors free and not yet promised to a word held here or in the add stage
  // A transfer's descriptor is taken off the count one edge later, from a register, so that
  // add_valid, which arrives late, stays out of the counter's carry chain. spare_gained is the count
  // after this edge's drops and returns, with the last edge's transfer taken off.
  logic [9:0] spare;
  logic [9:0] spare_gained;
  logic       transfer_taken;

  assign spare_gained = spare + 10'(add_drop) + 10'(free_return) - 10'(transfer_taken);

  always_ff @(posedge clk) begin
    if (rst) begin
      spare <= 10'(DESCRIPTORS);
      transfer_taken <= 1'b0;
    end else begin
      spare <= spare_gained;
      transfer_taken <= transfer;
    end
  end

  // every word held needs a descriptor of its own, and the next word a slot
  logic room_after_transfer;
  logic room_after_idle;
  logic spare_after_transfer;
  logic spare_after_idle;

  assign room_after_transfer = (slot_valid == 2'b00) || (slot_valid != 2'b11 && pop);
  assign room_after_idle = (slot_valid != 2'b11) || pop;
  assign spare_after_transfer = spare_gained >= 10'd2;
  assign spare_after_idle = spare_gained != 10'd0;

  // cleared from the reset synchronizer's output as well, like req_ready
  always_ff @(posedge clk) begin
    if (rst || !core_run) begin
      add_ready <= 1'b0;
    end else if (transfer) begin
      add_ready <= core_ready && room_after_transfer && spare_after_transfer;
    end else begin
      add_ready <= core_ready && room_after_idle && spare_after_idle;
    end
  end

endmodule
