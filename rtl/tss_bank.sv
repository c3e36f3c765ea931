module tss_bank
  import tss_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [1:0]  in_op,
  input  logic [5:0]  in_id,
  input  logic [6:0]  in_set,
  input  logic [31:0] in_tag,
  input  logic        in_type,
  input  logic [5:0]  in_core,
  input  logic [8:0]  in_desc,
  input  logic        in_flag,
  input  logic        in_inject,
  output logic        out_valid,
  output logic [5:0]  out_id,
  output logic [2:0]  out_status,
  output logic [8:0]  out_desc,
  output logic        out_flag,
  output logic        stat_ready,
  output logic        stat_parity,
  output logic        stat_full,
  input  logic        scan_en,
  input  logic        scan_in,
  output logic        scan_out
);

  // flow entry, bits 63:4 of the stored word
  typedef struct packed {
    logic        valid;
    logic        atomic;
    logic [31:0] tag;
    logic        held;
    logic [5:0]  holder;
    logic        listed;
    logic [8:0]  head;
    logic [8:0]  tail;
  } flow_entry_t;


  // scan chains are stitched after synthesis
  assign scan_out = 1'b0;

  // table clear after reset
  logic [7:0] clear_count;
  logic       clearing;

  always_ff @(posedge clk)
    if (rst)
      clear_count <= '0;
    else if (!clear_count[7])
      clear_count <= clear_count + 8'd1;

  assign clearing = !clear_count[7];
  assign stat_ready = clear_count[7];

  // input register
  logic        input_valid;
  logic [1:0]  input_op;
  logic [5:0]  input_id;
  logic [6:0]  input_set;
  logic [31:0] input_tag;
  logic        input_type;
  logic [5:0]  input_core;
  logic [8:0]  input_desc;
  logic        input_flag;
  logic        input_inject;

  always_ff @(posedge clk) begin
    input_valid <= !rst && stat_ready && in_valid;
    input_op <= in_op;
    input_id <= in_id;
    input_set <= in_set;
    input_tag <= in_tag;
    input_type <= in_type;
    input_core <= in_core;
    input_desc <= in_desc;
    input_flag <= in_flag;
    input_inject <= in_inject;
  end

  // compare stage register
  logic        compare_clk;
  logic        compare_valid;
  logic [1:0]  compare_op;
  logic [5:0]  compare_id;
  logic [6:0]  compare_set;
  logic [31:0] compare_tag;
  logic        compare_type;
  logic [5:0]  compare_core;
  logic [8:0]  compare_desc;
  logic        compare_flag;
  logic        compare_inject;
  logic        compare_after_update;
  logic        compare_after_writeback;

  logic        update_write;
  logic [6:0]  update_set;

  tss_clock_gate u_compare_gate (
    .clk(clk),
    .enable(input_valid),
    .scan_en(scan_en),
    .gated_clk(compare_clk)
  );

  always_ff @(posedge clk)
    compare_valid <= !rst && input_valid;

  // set matches against the two operations ahead are taken one cycle early
  always_ff @(posedge compare_clk) begin
    compare_op <= input_op;
    compare_id <= input_id;
    compare_set <= input_set;
    compare_tag <= input_tag;
    compare_type <= input_type;
    compare_core <= input_core;
    compare_desc <= input_desc;
    compare_flag <= input_flag;
    compare_inject <= input_inject;
    compare_after_update <= input_set == compare_set;
    compare_after_writeback <= update_write && input_set == update_set;
  end

  // way memories
  logic [FLOW_WAYS-1:0][63:0] read_word;
  logic [FLOW_WAYS-1:0]       write_enable;
  logic [6:0]            write_address;
  logic [63:0]           write_word;

  tss_ram_2p_128x64 u_way0 (
    .clk(clk),
    .scan_en(scan_en),
    .read_enable(input_valid),
    .read_address(input_set),
    .read_data(read_word[0]),
    .write_enable(write_enable[0]),
    .write_address(write_address),
    .write_data(write_word),
    .write_mask({64{1'b1}})
  );

  tss_ram_2p_128x64 u_way1 (
    .clk(clk),
    .scan_en(scan_en),
    .read_enable(input_valid),
    .read_address(input_set),
    .read_data(read_word[1]),
    .write_enable(write_enable[1]),
    .write_address(write_address),
    .write_data(write_word),
    .write_mask({64{1'b1}})
  );

  tss_ram_2p_128x64 u_way2 (
    .clk(clk),
    .scan_en(scan_en),
    .read_enable(input_valid),
    .read_address(input_set),
    .read_data(read_word[2]),
    .write_enable(write_enable[2]),
    .write_address(write_address),
    .write_data(write_word),
    .write_mask({64{1'b1}})
  );

  tss_ram_2p_128x64 u_way3 (
    .clk(clk),
    .scan_en(scan_en),
    .read_enable(input_valid),
    .read_address(input_set),
    .read_data(read_word[3]),
    .write_enable(write_enable[3]),
    .write_address(write_address),
    .write_data(write_word),
    .write_mask({64{1'b1}})
  );

  // forwarding
  logic [FLOW_WAYS-1:0]   update_way;
  flow_entry_t       update_entry;
  logic              update_inject;
  logic [FLOW_WAYS-1:0]   writeback_way;
  flow_entry_t       writeback_entry;
  logic              writeback_inject;

  logic [FLOW_WAYS-1:0]   from_update;
  logic [FLOW_WAYS-1:0]   from_writeback;
  flow_entry_t [FLOW_WAYS-1:0] way_entry;
  logic [FLOW_WAYS-1:0]   way_parity_bad;

  // forwarded ways carry the parity of their pending write
  always_comb
    for (int way = 0; way < FLOW_WAYS; way++) begin
      from_update[way] = compare_after_update && update_write && update_way[way];
      from_writeback[way] = compare_after_writeback && writeback_way[way];
      if (from_update[way]) begin
        way_entry[way] = update_entry;
        way_parity_bad[way] = update_inject;
      end else if (from_writeback[way]) begin
        way_entry[way] = writeback_entry;
        way_parity_bad[way] = writeback_inject;
      end else begin
        way_entry[way] = read_word[way][63:4];
        way_parity_bad[way] = ^read_word[way];
      end
    end

  // way compare
  logic [FLOW_WAYS-1:0]   hit;
  logic [FLOW_WAYS-1:0]   free;
  logic [FLOW_WAYS-1:0]   holder_match;
  logic [FLOW_WAYS-1:0]   single;
  logic [FLOW_WAYS-1:0]   parity_error;
  logic [FLOW_WAYS-1:0]   allocate;
  flow_entry_t       selected;

  always_comb begin
    selected = '0;
    for (int way = 0; way < FLOW_WAYS; way++) begin
      hit[way] = way_entry[way].valid && way_entry[way].atomic == compare_type && way_entry[way].tag == compare_tag;
      free[way] = !way_entry[way].valid;
      holder_match[way] = way_entry[way].held && way_entry[way].holder == compare_core;
      single[way] = way_entry[way].head == way_entry[way].tail;
      parity_error[way] = way_entry[way].valid && way_parity_bad[way];
      selected = selected | (way_entry[way] & {FLOW_ENTRY_BITS{hit[way]}});
    end
  end

  // lowest free way
  assign allocate[0] = free[0];
  assign allocate[1] = free[1] && !free[0];
  assign allocate[2] = free[2] && free[1:0] == 2'b00;
  assign allocate[3] = free[3] && free[2:0] == 3'b000;

  // update
  logic        hit_any;
  logic        holder_hit;
  logic        single_hit;
  logic        write;
  logic        full;
  logic [1:0]  answer;
  logic        answer_flag;
  logic [8:0]  answer_desc;
  flow_entry_t updated;

  assign hit_any = |hit;
  assign holder_hit = |(hit & holder_match);
  assign single_hit = |(hit & single);

  always_comb begin
    updated = selected;
    updated.valid = 1'b1;
    updated.atomic = compare_type;
    updated.tag = compare_tag;
    write = 1'b0;
    full = 1'b0;
    answer = ANSWER_NO_MATCH;
    answer_flag = 1'b0;
    answer_desc = '0;

    if (compare_op == BANK_JOIN) begin
      updated.held = selected.held || !hit_any;
      updated.holder = hit_any ? selected.holder : compare_core;
      updated.listed = hit_any;
      updated.head = selected.listed ? selected.head : compare_desc;
      updated.tail = compare_desc;
      if (hit_any) begin
        write = 1'b1;
        answer = compare_type ? JOIN_WAIT : JOIN_MEMBER;
        answer_flag = selected.listed;
        answer_desc = selected.listed ? selected.tail : 9'd0;
      end else if (compare_flag && free != 4'b0000) begin
        write = 1'b1;
        answer = JOIN_HOLDER;
      end else begin
        full = 1'b1;
        answer = JOIN_FULL;
      end
    end else if (compare_op == BANK_LEAVE) begin
      // the entry is freed when no waiter is left to promote
      updated.valid = selected.listed;
      updated.held = 1'b0;
      if (holder_hit) begin
        write = 1'b1;
        answer = selected.listed ? LEAVE_PROMOTE : LEAVE_FREED;
        answer_flag = selected.listed && single_hit;
        answer_desc = selected.listed ? selected.head : 9'd0;
      end else if (hit_any && !compare_type) begin
        answer = LEAVE_NOT_HOLDER;
      end
    end else begin
      updated.held = 1'b1;
      updated.holder = compare_core;
      updated.listed = compare_flag;
      updated.head = compare_desc;
      if (hit_any) begin
        write = 1'b1;
        answer = PROMOTE_DONE;
      end
    end
  end

  // update and response registers
  logic update_clk;

  tss_clock_gate u_update_gate (
    .clk(clk),
    .enable(compare_valid),
    .scan_en(scan_en),
    .gated_clk(update_clk)
  );

  // update_write needs no reset, since the table clear overrides a write left in flight
  always_ff @(posedge clk) begin
    update_write <= compare_valid && write;
    out_valid <= !rst && compare_valid;
    stat_parity <= !rst && compare_valid && parity_error != 4'b0000;
    stat_full <= !rst && compare_valid && full;
  end

  always_ff @(posedge update_clk) begin
    update_way <= hit_any ? hit : allocate;
    update_set <= compare_set;
    update_entry <= updated;
    update_inject <= compare_inject;
    out_id <= compare_id;
    out_status <= {parity_error != 4'b0000, answer};
    out_desc <= answer_desc;
    out_flag <= answer_flag;
  end

  // write-back register, which stands in for the way written at the same edge as a read
  logic writeback_clk;

  tss_clock_gate u_writeback_gate (
    .clk(clk),
    .enable(update_write),
    .scan_en(scan_en),
    .gated_clk(writeback_clk)
  );

  always_ff @(posedge writeback_clk) begin
    writeback_way <= update_way;
    writeback_entry <= update_entry;
    writeback_inject <= update_inject;
  end

  // memory write, parity formed here off the update path
  logic stored_parity;

  assign stored_parity = ^update_entry ^ update_inject;
  assign write_word = clearing ? 64'd0 : {update_entry, 3'b000, stored_parity};
  assign write_address = clearing ? clear_count[6:0] : update_set;
  assign write_enable = clearing ? 4'b1111 : update_way & {FLOW_WAYS{update_write}};

endmodule
