module tss_req_in
  import tss_pkg::*;
#(
  parameter int PORT = 0,
  parameter int ENTRY_GROUPS = 4
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         core_run,
  input  logic                         core_ready,
  input  logic                         req_valid,
  input  logic [63:0]                  req_data,
  output logic                         req_ready,
  input  logic [CORES/PORTS-1:0]       busy,
  input  logic [CORES/PORTS-1:0]       held,
  output logic                         accepted,
  output logic [5:0]                   accepted_core,
  output logic [1:0]                   accepted_op,
  output logic                         select_push,
  output logic [5:0]                   select_core,
  output logic                         busy_drop,
  output logic                         malformed_drop,
  output logic                         candidate_valid,
  output logic [5:0]                   candidate_core,
  output logic [1:0]                   candidate_op,
  output logic [1:0]                   candidate_type,
  output logic [31:0]                  candidate_tag,
  output logic [15:0]                  candidate_signature,
  output logic [CORES/PORTS-1:0]       candidate_select,
  output logic [ENTRY_GROUPS-1:0][CORES/PORTS-1:0] group_select,
  output logic [ENTRY_GROUPS-1:0][15:0]   group_signature,
  output logic [ENTRY_GROUPS-1:0][1:0]    group_op,
  output logic [ENTRY_GROUPS-1:0][1:0]    group_type,
  input  logic                         take
);

  localparam int LOCAL_CORES = CORES / PORTS;
  localparam int FIRST_CORE = PORT * LOCAL_CORES;

  // core decode and reserved bits ahead of the port register, off the admission path
  // The reserved bits are ORed in four groups of neighbouring bits, each into a flop of its own,
  // since their pins spread along the die edge and one 22-input OR there missed the clock.
  logic [1:0]  word_op;
  logic [5:0]  word_core;
  logic [1:0]  word_type;
  logic [3:0]  word_reserved;
  logic [LOCAL_CORES-1:0] word_onehot;

  assign word_op = req_data[63:62];
  assign word_core = req_data[61:56];
  assign word_type = req_data[33:32];
  assign word_reserved = {|req_data[55:50], |req_data[49:45], |req_data[44:40], |req_data[39:34]};

  always_comb begin
    for (int local_core = 0; local_core < LOCAL_CORES; local_core++) begin
      word_onehot[local_core] = (word_core == 6'(FIRST_CORE + local_core));
    end
  end

  // port register
  logic        port_valid;
  logic [3:0]  port_reserved;
  logic        port_malformed;
  logic [5:0]  port_core;
  logic [1:0]  port_op;
  logic [1:0]  port_type;
  logic [31:0] port_tag;
  logic [1:0]  port_bank;
  logic [6:0]  port_set;
  logic [LOCAL_CORES-1:0] port_onehot;
  logic        transfer;

  assign transfer = req_valid && req_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= transfer;
    end
  end

  always_ff @(posedge clk) begin
    if (transfer) begin
      port_reserved <= word_reserved;
      port_core <= word_core;
      port_op <= word_op;
      port_type <= word_type;
      port_tag <= req_data[31:0];
      port_onehot <= word_onehot;
    end
  end

  // flow hash of the new tag, kept with the request while it waits
  tss_hash u_hash (
    .tag      (port_tag),
    .bank     (port_bank),
    .set      (port_set),
    .signature()
  );

  // a core that the port does not serve decodes to no bit
  assign port_malformed = (port_op == 2'd0) || !(|port_onehot) || (|port_reserved)
                          || (port_op == OP_SWITCH && port_type == 2'd3);

  // busy check in the first cycle after acceptance
  logic                   port_busy;
  logic                   port_held;
  logic                   port_acted;
  logic                   port_select;

  assign port_busy = |(port_onehot & busy);
  assign port_held = |(port_onehot & held);
  assign port_acted = port_valid && !port_malformed && !port_busy;

  // GET_WORK from a core without work goes to the work selection at once, so
  // that requests accepted together arrive there in port order
  assign port_select = port_acted && port_op == OP_GET_WORK && !port_held;
  assign select_push = port_select;
  assign select_core = port_core;
  assign malformed_drop = port_valid && port_malformed;
  assign busy_drop = port_valid && !port_malformed && port_busy;
  assign accepted = port_acted;
  assign accepted_core = port_core;
  assign accepted_op = port_op;

  // two-entry queue for requests that wait for admission
  logic [1:0]       queue_valid;
  logic             queue_head;
  logic [1:0][5:0]  queue_core;
  logic [1:0][1:0]  queue_op;
  logic [1:0][1:0]  queue_type;
  logic [1:0][31:0] queue_tag;
  logic [1:0][LOCAL_CORES-1:0] queue_onehot;
  logic [1:0][LOCAL_CORES-1:0] queue_next_onehot;
  logic [1:0][15:0] queue_signature;
  logic [1:0][15:0] queue_next_signature;
  logic [LOCAL_CORES-1:0] front_onehot;
  logic [15:0]      front_signature;
  logic [15:0]      port_signature;
  logic             queue_any;
  logic             queue_pop;
  logic             queue_push;
  logic             queue_load;
  logic             queue_tail;
  logic [1:0]       queue_count;
  logic [1:0]       queue_count_next;

  assign queue_any = |queue_valid;
  assign queue_count = 2'(queue_valid[0]) + 2'(queue_valid[1]);
  assign queue_tail = queue_any ? !queue_head : queue_head;

  assign candidate_valid = queue_any || (port_acted && !port_select);
  assign candidate_core = queue_any ? queue_core[queue_head] : port_core;
  assign candidate_op = queue_any ? queue_op[queue_head] : port_op;
  assign candidate_type = queue_any ? queue_type[queue_head] : port_type;
  assign candidate_tag = queue_any ? queue_tag[queue_head] : port_tag;
  assign candidate_select = queue_any ? front_onehot : port_onehot;
  assign candidate_signature = queue_any ? front_signature : port_signature;
  assign port_signature = {port_bank, port_set, port_tag[31:25]};

  assign queue_pop = queue_any && take;
  assign queue_push = port_acted && !port_select && (queue_any || !take);

  // the word is loaded whether or not admission takes it at once, which keeps
  // admission off the queue's data enables; only its valid bit waits for take
  assign queue_load = port_acted && !port_select;
  assign queue_count_next = queue_count + 2'(queue_push) - 2'(queue_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid <= 2'b00;
      queue_head <= 1'b0;
    end else begin
      if (queue_pop) begin
        queue_valid[queue_head] <= 1'b0;
        queue_head <= !queue_head;
      end
      if (queue_push) begin
        queue_valid[queue_tail] <= 1'b1;
      end
    end
  end

  // copies of the valid bits for each group of scoreboard entries
  // The fields that the hazard compares read are selected in each group by a copy of their own, so
  // that no net from one queue register spans the scoreboard. The copies have equal inputs, and
  // keep stops synthesis from merging them back into one.
  (* keep *) logic [ENTRY_GROUPS-1:0][1:0] group_queue_valid;
  logic [ENTRY_GROUPS-1:0]                 group_any;

  always_ff @(posedge clk) begin
    for (int group = 0; group < ENTRY_GROUPS; group++) begin
      if (rst) begin
        group_queue_valid[group] <= 2'b00;
      end else begin
        if (queue_pop) begin
          group_queue_valid[group][queue_head] <= 1'b0;
        end
        if (queue_push) begin
          group_queue_valid[group][queue_tail] <= 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int group = 0; group < ENTRY_GROUPS; group++) begin
      group_any[group] = |group_queue_valid[group];
      group_select[group] = group_any[group] ? front_onehot : port_onehot;
      group_signature[group] = group_any[group] ? front_signature : port_signature;
      group_op[group] = group_any[group] ? queue_op[queue_head] : port_op;
      group_type[group] = group_any[group] ? queue_type[queue_head] : port_type;
    end
  end

  // the head's core and flow signature are also kept apart, so that admission
  // reads them from a register instead of through the head pointer
  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      queue_next_onehot[slot] = queue_onehot[slot];
      queue_next_signature[slot] = queue_signature[slot];
      if (queue_load && queue_tail == 1'(slot)) begin
        queue_next_onehot[slot] = port_onehot;
        queue_next_signature[slot] = port_signature;
      end
    end
  end

  always_ff @(posedge clk) begin
    front_onehot <= queue_next_onehot[queue_pop ? !queue_head : queue_head];
    front_signature <= queue_next_signature[queue_pop ? !queue_head : queue_head];
    queue_onehot <= queue_next_onehot;
    queue_signature <= queue_next_signature;
  end

  always_ff @(posedge clk) begin
    if (queue_load) begin
      queue_core[queue_tail] <= port_core;
      queue_op[queue_tail] <= port_op;
      queue_type[queue_tail] <= port_type;
      queue_tag[queue_tail] <= port_tag;
    end
  end

  // ready leaves room for the word in flight and one more
  // It is also cleared from the reset synchronizer's output, so that it falls with core_ready at the
  // edge at which core_rst rises and no word is taken at an edge that resets the port.
  always_ff @(posedge clk) begin
    if (rst || !core_run) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= core_ready && (3'(queue_count_next) + 3'(transfer) <= 3'd1);
    end
  end

endmodule
