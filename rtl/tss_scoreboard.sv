module tss_scoreboard
  import tss_pkg::*;
#(
  parameter int ENTRY_GROUPS = 4
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  input  logic [PORTS-1:0]            entry_valid,
  input  logic [PORTS-1:0][5:0]       entry_core,
  input  logic [PORTS-1:0][1:0]       entry_op,
  input  logic [PORTS-1:0]            entry_release,
  input  logic [PORTS-1:0]            entry_force,
  input  logic [PORTS-1:0]            entry_parity,
  input  logic [PORTS-1:0]            entry_leave,
  input  logic [PORTS-1:0]            entry_old_atomic,
  input  logic [PORTS-1:0][31:0]      entry_old_tag,
  input  logic [PORTS-1:0][1:0]       entry_old_bank,
  input  logic [PORTS-1:0][6:0]       entry_old_set,
  input  logic [PORTS-1:0]            entry_join,
  input  logic [PORTS-1:0]            entry_new_atomic,
  input  logic [PORTS-1:0][31:0]      entry_new_tag,
  input  logic [PORTS-1:0][1:0]       entry_new_bank,
  input  logic [PORTS-1:0][6:0]       entry_new_set,
  input  logic [PORTS-1:0][8:0]       entry_descriptor,
  input  logic [PORTS-1:0]            entry_after_leave,
  input  logic [PORTS-1:0][ENTRY_GROUPS-1:0] group_leave,
  input  logic [PORTS-1:0][ENTRY_GROUPS-1:0] group_join,
  input  logic [PORTS-1:0][ENTRY_GROUPS-1:0][15:0] group_old_signature,
  input  logic [PORTS-1:0][ENTRY_GROUPS-1:0][15:0] group_new_signature,
  output logic [PORTS-1:0][(SB_DEPTH + PORTS - 1) / PORTS - 1:0] lane_room,

  output logic [BANKS-1:0]            bank_valid,
  output logic [BANKS-1:0][1:0]       bank_op,
  output logic [BANKS-1:0][5:0]       bank_id,
  output logic [BANKS-1:0][6:0]       bank_set,
  output logic [BANKS-1:0][31:0]      bank_tag,
  output logic [BANKS-1:0]            bank_type,
  output logic [BANKS-1:0][5:0]       bank_core,
  output logic [BANKS-1:0][8:0]       bank_descriptor,
  output logic [BANKS-1:0]            bank_flag,
  output logic [BANKS-1:0]            bank_inject,
  input  logic [BANKS-1:0]            answer_valid,
  input  logic [BANKS-1:0][5:0]       answer_id,
  input  logic [BANKS-1:0][2:0]       answer_status,
  input  logic [BANKS-1:0][8:0]       answer_descriptor,
  input  logic [BANKS-1:0]            answer_flag,

  input  logic                        way_empty,
  output logic                        way_marked,
  output logic [BANKS-1:0]            way_enqueue,
  output logic [BANKS-1:0][5:0]       way_core,
  output logic [BANKS-1:0][1:0]       way_bank,
  output logic                        way_done,
  output logic                        way_failed,
  output logic [BANKS-1:0]            way_freed,

  output logic                        lookup_valid,
  output logic [5:0]                  lookup_entry,
  output logic [8:0]                  lookup_head,
  output logic                        lookup_last,
  input  logic                        lookup_take,
  input  logic                        promote_valid,
  input  logic [5:0]                  promote_entry,
  input  logic [5:0]                  promote_core,
  input  logic [8:0]                  promote_link,
  input  logic                        promote_parity,

  output logic                        link_request,
  output logic [8:0]                  link_address,
  output logic [8:0]                  link_data,
  input  logic                        link_grant,

  output logic [PORTS-1:0]            finish_valid,
  output logic [PORTS-1:0][5:0]       finish_core,
  output logic [PORTS-1:0][2:0]       finish_action,
  output logic [PORTS-1:0][1:0]       finish_type,
  output logic [PORTS-1:0][31:0]      finish_tag,
  output logic [PORTS-1:0]            finish_parity,
  output logic [PORTS-1:0]            fresh_valid,
  output logic [PORTS-1:0][1:0]       fresh_op,
  output logic [PORTS-1:0][1:0]       fresh_status,
  output logic [PORTS-1:0][8:0]       fresh_descriptor,
  output logic                        promote_waiting,

  input  logic                        inject_flow,
  output logic                        flow_injected,
  output logic [2:0]                  bank_conflicts,
  output logic [2:0]                  promotes
);

  localparam int DEPTH = SB_DEPTH;
  localparam int LANES = PORTS;
  localparam int LANE_SIZE = (DEPTH + LANES - 1) / LANES;
  localparam int GROUP_SIZE = (DEPTH + ENTRY_GROUPS - 1) / ENTRY_GROUPS;
  localparam int PLACE_WIDTH = $clog2(BANKS);

  // leave phase, with a PROMOTE when the leave returns a waiter
  localparam logic [2:0] L_FINISHED = 3'd0;
  localparam logic [2:0] L_READY = 3'd1;
  localparam logic [2:0] L_ISSUED = 3'd2;
  localparam logic [2:0] L_LOOKUP = 3'd3;
  localparam logic [2:0] L_CHASE = 3'd4;
  localparam logic [2:0] L_PROMOTE = 3'd5;
  localparam logic [2:0] L_PROMOTE_ISSUED = 3'd6;
  localparam logic [2:0] L_NOT_HOLDER = 3'd7;

  // join phase
  localparam logic [1:0] J_IDLE = 2'd0;
  localparam logic [1:0] J_PENDING = 2'd1;
  localparam logic [1:0] J_ISSUED = 2'd2;
  localparam logic [1:0] J_LINK = 2'd3;

  // entry state
  logic [DEPTH-1:0]             valid;
  logic [DEPTH-1:0][2:0]        leave_state;
  logic [DEPTH-1:0][1:0]        join_state;
  logic [DEPTH-1:0][1:0]        join_result;
  logic [DEPTH-1:0][8:0]        head;
  logic [DEPTH-1:0]             head_last;
  logic [DEPTH-1:0][5:0]        promote_holder;
  logic [DEPTH-1:0][8:0]        previous_tail;
  logic [DEPTH-1:0]             parity;
  logic [DEPTH-1:0]             join_shared;
  logic [DEPTH-1:0]             join_again;

  // written once at admission
  logic [DEPTH-1:0][5:0]        core;
  logic [DEPTH-1:0][1:0]        op;
  logic [DEPTH-1:0]             release_work;
  logic [DEPTH-1:0]             force_allocate;
  logic [DEPTH-1:0]             old_atomic;
  logic [DEPTH-1:0][31:0]       old_tag;
  logic [DEPTH-1:0][1:0]        old_bank;
  logic [DEPTH-1:0][6:0]        old_set;
  logic [DEPTH-1:0]             join_need;
  logic [DEPTH-1:0]             new_atomic;
  logic [DEPTH-1:0][31:0]       new_tag;
  logic [DEPTH-1:0][1:0]        new_bank;
  logic [DEPTH-1:0][6:0]        new_set;
  logic [DEPTH-1:0][8:0]        descriptor;
  logic [DEPTH-1:0]             after_leave;
  logic [DEPTH-1:0]             leave_ordered;

  // wait_join[n][e] and wait_full[n][e] are set while entry e is an older entry that
  // entry n must wait for
  logic [DEPTH-1:0][DEPTH-1:0]  wait_join;
  logic [DEPTH-1:0][DEPTH-1:0]  wait_full;

  // older[f][e] is set when entry f was admitted before entry e
  logic [DEPTH-1:0][DEPTH-1:0]  older;
  logic [DEPTH-1:0]             admitted;

  // derived status
  logic [DEPTH-1:0]             leave_open;
  logic [DEPTH-1:0]             join_open;
  logic [DEPTH-1:0]             join_unissued;
  logic [DEPTH-1:0]             join_inflight;
  logic [DEPTH-1:0]             join_active;
  logic [DEPTH-1:0]             leave_ready;
  logic [DEPTH-1:0]             leave_promote;
  logic [DEPTH-1:0]             done;
  logic [DEPTH-1:0][15:0]       old_signature;
  logic [DEPTH-1:0][15:0]       new_signature;

  // admission
  logic [DEPTH-1:0]             allocate;
  logic [LANES-1:0][DEPTH-1:0]  row_join;
  logic [LANES-1:0][DEPTH-1:0]  row_full;

  // issue
  logic [DEPTH-1:0]             blocked_full;
  logic [DEPTH-1:0]             blocked_join;
  logic [DEPTH-1:0]             flag_block;
  logic [DEPTH-1:0]             leave_candidate;
  logic [DEPTH-1:0]             join_candidate;
  logic [DEPTH-1:0]             join_ready;
  logic [DEPTH-1:0]             join_queue;
  logic [DEPTH-1:0]             join_tail;
  logic                         answers_all_join;
  logic [DEPTH-1:0]             candidate;
  logic [DEPTH-1:0]             candidate_leave;
  logic [DEPTH-1:0][1:0]        candidate_bank;
  logic [DEPTH-1:0][1:0]        candidate_op;
  logic [DEPTH-1:0][6:0]        candidate_set;
  logic [DEPTH-1:0][31:0]       candidate_tag;
  logic [DEPTH-1:0]             candidate_atomic;
  logic [DEPTH-1:0][5:0]        candidate_core;
  logic [DEPTH-1:0][8:0]        candidate_descriptor;
  logic [DEPTH-1:0]             candidate_flag;
  logic [BANKS-1:0][DEPTH-1:0]  request;
  logic [BANKS-1:0][DEPTH-1:0]  win;
  logic [BANKS-1:0]             launch;

  // launch register: the winners, and each entry's operation as it was offered
  logic [BANKS-1:0][DEPTH-1:0]  launch_pick;
  logic [DEPTH-1:0][1:0]        sent_op;
  logic [DEPTH-1:0]             sent_old;
  logic [DEPTH-1:0]             sent_flag;
  logic [DEPTH-1:0]             sent_shared;
  logic [DEPTH-1:0]             issued_leave;
  logic [DEPTH-1:0]             issued_join;

  // answers, aligned with the bank output by the fixed bank latency
  logic [BANKS-1:0][2:0]        shadow_valid;
  logic [BANKS-1:0][2:0][1:0]   shadow_op;
  logic [BANKS-1:0][2:0]        shadow_inject;
  logic [BANKS-1:0]             answer_leave;
  logic [BANKS-1:0]             answer_join;
  logic [BANKS-1:0]             answer_written;

  // promotion and link writes
  logic [DEPTH-1:0]             lookup_ready;
  logic [DEPTH-1:0]             lookup_pick;
  logic [DEPTH-1:0]             link_ready;
  logic [DEPTH-1:0]             link_pick;

  // completion
  logic [LANES-1:0][DEPTH-1:0]  finish_pick;
  logic [DEPTH-1:0]             retire;
  logic [LANES-1:0]             finish_force;

  // entries whose cores go to the way queue
  logic [DEPTH-1:0]             queue_mark;

  // flow-entry injection
  logic [1:0]                   inject_state;
  localparam logic [1:0] INJECT_IDLE = 2'd0;
  localparam logic [1:0] INJECT_FLIGHT = 2'd1;
  localparam logic [1:0] INJECT_USED = 2'd2;

  // derived status, with an operation launched in the last cycle counted as issued,
  // since the state registers take it a cycle late
  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      logic abandoned;
      abandoned = (leave_state[e] == L_NOT_HOLDER);
      leave_ready[e] = (leave_state[e] == L_READY) && !issued_leave[e];
      leave_promote[e] = (leave_state[e] == L_PROMOTE) && !issued_leave[e];
      leave_open[e] = valid[e] && (leave_state[e] != L_FINISHED) && !abandoned;
      join_open[e] = valid[e] && (join_state[e] != J_IDLE) && !abandoned;
      join_unissued[e] = valid[e] && (join_state[e] == J_PENDING) && !issued_join[e] && !abandoned;
      join_inflight[e] = valid[e] && ((join_state[e] == J_ISSUED) || issued_join[e]
                                      || (join_state[e] == J_IDLE && join_need[e] && join_result[e] == JOIN_FULL));
      join_active[e] = join_unissued[e] || join_inflight[e];
      old_signature[e] = {old_bank[e], old_set[e], old_tag[e][31:25]};
      new_signature[e] = {new_bank[e], new_set[e], new_tag[e][31:25]};
    end
  end

  // each lane holds every fourth entry and admits one request a cycle
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_alloc
    localparam int SLOTS = (DEPTH - lane + LANES - 1) / LANES;
    logic [LANE_SIZE-1:0] lane_empty;
    logic [LANE_SIZE-1:0] lane_first;
    logic [LANE_SIZE-1:0] room;

    always_comb begin
      for (int slot = 0; slot < LANE_SIZE; slot++) begin
        lane_empty[slot] = (slot * LANES + lane < DEPTH) ? !valid[(slot * LANES + lane) % DEPTH] : 1'b0;
      end
    end

    tss_find_first #(.WIDTH(LANE_SIZE)) u_free (
      .request(lane_empty),
      .found  (),
      .first  (lane_first),
      .index  ()
    );

    // free entries as a thermometer, room[k] set while more than k are free, kept
    // in step with the admission and the completion instead of counted from valid
    always_ff @(posedge clk) begin
      if (rst) begin
        room <= LANE_SIZE'((1 << SLOTS) - 1);
      end else if (entry_valid[lane] && !finish_valid[lane]) begin
        room <= room >> 1;
      end else if (finish_valid[lane] && !entry_valid[lane]) begin
        room <= {room[LANE_SIZE-2:0], 1'b1};
      end
    end

    assign lane_room[lane] = room;

    for (genvar slot = 0; slot < LANE_SIZE; slot++) begin : g_slot
      if (slot * LANES + lane < DEPTH) begin : g_entry
        assign allocate[slot * LANES + lane] = entry_valid[lane] && lane_first[slot];
      end
    end
  end

  // hazard rows of the new requests, against older entries that stay and lower lanes
  // Each column reads the admission fields of its own group of entries.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int e = 0; e < DEPTH; e++) begin
        int other;
        int group;
        logic match_new_old;
        logic match_new_new;
        logic match_old_old;
        logic match_old_new;
        logic staying;
        other = e % LANES;
        group = e / GROUP_SIZE;
        staying = !retire[e];
        match_new_old = (group_new_signature[lane][group] == old_signature[e]);
        match_new_new = (group_new_signature[lane][group] == new_signature[e]);
        match_old_old = (group_old_signature[lane][group] == old_signature[e]);
        match_old_new = (group_old_signature[lane][group] == new_signature[e]);
        row_join[lane][e] = group_join[lane][group] && match_new_new && join_active[e] && staying;
        row_full[lane][e] = (group_join[lane][group] && match_new_old && leave_open[e] && staying)
                            || (group_leave[lane][group] && match_old_old && leave_open[e] && staying)
                            || (group_leave[lane][group] && match_old_new && join_open[e] && staying);
        if (other < lane && allocate[e]) begin
          row_join[lane][e] = group_join[lane][group] && group_join[other][group]
                              && (group_new_signature[lane][group] == group_new_signature[other][group]);
          row_full[lane][e] = (group_join[lane][group] && group_leave[other][group]
                               && group_new_signature[lane][group] == group_old_signature[other][group])
                              || (group_leave[lane][group] && group_leave[other][group]
                                  && group_old_signature[lane][group] == group_old_signature[other][group])
                              || (group_leave[lane][group] && group_join[other][group]
                                  && group_old_signature[lane][group] == group_new_signature[other][group]);
        end
      end
    end
  end

  // per-entry registers written at admission, on a gated clock
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    localparam int LANE = e % LANES;
    logic entry_clock;
    logic [5:0]       stored_core;
    logic [1:0]       stored_op;
    logic [4:0]       stored_flags;
    logic [41:0]      stored_old;
    logic [41:0]      stored_new;
    logic [8:0]       stored_descriptor;

    tss_clock_gate u_gate (
      .clk      (clk),
      .enable   (allocate[e]),
      .scan_en  (scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored_core <= entry_core[LANE];
      stored_op <= entry_op[LANE];
      stored_flags <= {entry_release[LANE], entry_force[LANE], entry_join[LANE], entry_after_leave[LANE],
                       entry_leave[LANE] && !entry_old_atomic[LANE]};
      stored_old <= {entry_old_atomic[LANE], entry_old_tag[LANE], entry_old_bank[LANE], entry_old_set[LANE]};
      stored_new <= {entry_new_atomic[LANE], entry_new_tag[LANE], entry_new_bank[LANE], entry_new_set[LANE]};
      stored_descriptor <= entry_descriptor[LANE];
    end

    assign core[e] = stored_core;
    assign op[e] = stored_op;
    assign {release_work[e], force_allocate[e], join_need[e], after_leave[e], leave_ordered[e]} = stored_flags;
    assign {old_atomic[e], old_tag[e], old_bank[e], old_set[e]} = stored_old;
    assign {new_atomic[e], new_tag[e], new_bank[e], new_set[e]} = stored_new;
    assign descriptor[e] = stored_descriptor;
  end

  // hazard rows, written at admission and cleared column by column as entries retire,
  // so that the readiness below needs neither the valid bits nor the age order
  always_ff @(posedge clk) begin
    for (int n = 0; n < DEPTH; n++) begin
      for (int e = 0; e < DEPTH; e++) begin
        if (allocate[n]) begin
          wait_join[n][e] <= row_join[n % LANES][e];
          wait_full[n][e] <= row_full[n % LANES][e];
        end else if (retire[e]) begin
          wait_join[n][e] <= 1'b0;
          wait_full[n][e] <= 1'b0;
        end
      end
    end
  end

  // age order, one bit for each pair of entries
  // The bit is written a cycle after the admission, from a register, and until
  // then an entry admitted at the last edge counts as younger than every other
  // entry and older only than those admitted with it in a higher lane.
  always_ff @(posedge clk) begin
    if (rst) begin
      admitted <= '0;
    end else begin
      admitted <= allocate;
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_age_row
    assign older[i][i] = 1'b0;
    for (genvar j = i + 1; j < DEPTH; j++) begin : g_age
      localparam logic LANE_ORDER = ((i % LANES) < (j % LANES));
      logic first_older;
      logic now_older;

      always_ff @(posedge clk) begin
        if (admitted[i] && admitted[j]) begin
          first_older <= LANE_ORDER;
        end else if (admitted[i]) begin
          first_older <= 1'b0;
        end else if (admitted[j]) begin
          first_older <= 1'b1;
        end
      end

      always_comb begin
        if (admitted[i] && admitted[j]) begin
          now_older = LANE_ORDER;
        end else if (admitted[i]) begin
          now_older = 1'b0;
        end else if (admitted[j]) begin
          now_older = 1'b1;
        end else begin
          now_older = first_older;
        end
      end

      assign older[i][j] = now_older;
      assign older[j][i] = !now_older;
    end
  end

  // readiness
  for (genvar n = 0; n < DEPTH; n++) begin : g_ready
    always_comb begin
      blocked_full[n] = 1'b0;
      blocked_join[n] = 1'b0;
      flag_block[n] = 1'b0;
      for (int e = 0; e < DEPTH; e++) begin
        blocked_full[n] = blocked_full[n] || wait_full[n][e];
        blocked_join[n] = blocked_join[n] || (wait_join[n][e] && join_unissued[e]);
        flag_block[n] = flag_block[n] || (wait_join[n][e] && join_inflight[e]);
      end
    end

    assign leave_candidate[n] = valid[n] && ((leave_ready[n] && !blocked_full[n]) || leave_promote[n]);
    assign join_ready[n] = join_unissued[n] && !blocked_full[n] && !blocked_join[n]
                           && !(join_again[n] && flag_block[n])
                           && (after_leave[n] ? (leave_state[n] == L_FINISHED) : !leave_ready[n]);

    // out of an ordered flow, a JOIN goes behind a busy way queue as if answered FULL,
    // so that it cannot pass a core that left the flow before it
    assign join_queue[n] = join_ready[n] && leave_ordered[n] && !way_empty;
    assign join_candidate[n] = join_ready[n] && !join_queue[n];

    // Only the oldest such JOIN goes to the tail in a cycle, and none while every bank answers
    // a JOIN, so that the way queue never takes more cores in a cycle than there are banks.
    // The others wait and follow in later cycles.
    logic tail_beaten;

    always_comb begin
      tail_beaten = 1'b0;
      for (int f = 0; f < DEPTH; f++) begin
        tail_beaten = tail_beaten || (join_queue[f] && older[f][n]);
      end
    end

    assign join_tail[n] = join_queue[n] && !tail_beaten && !answers_all_join;
  end

  // one operation a cycle from each entry, a pending PROMOTE ahead of its JOIN
  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      candidate[e] = leave_candidate[e] || join_candidate[e];
      candidate_leave[e] = leave_candidate[e];
      if (leave_candidate[e]) begin
        candidate_bank[e] = old_bank[e];
        candidate_set[e] = old_set[e];
        candidate_tag[e] = old_tag[e];
        candidate_atomic[e] = old_atomic[e];
      end else begin
        candidate_bank[e] = new_bank[e];
        candidate_set[e] = new_set[e];
        candidate_tag[e] = new_tag[e];
        candidate_atomic[e] = new_atomic[e];
      end
      if (leave_promote[e]) begin
        candidate_op[e] = BANK_PROMOTE;
        candidate_core[e] = promote_holder[e];
        candidate_descriptor[e] = head[e];
        candidate_flag[e] = !head_last[e];
      end else if (leave_candidate[e]) begin
        candidate_op[e] = BANK_LEAVE;
        candidate_core[e] = core[e];
        candidate_descriptor[e] = descriptor[e];
        candidate_flag[e] = 1'b0;
      end else begin
        candidate_op[e] = BANK_JOIN;
        candidate_core[e] = core[e];
        candidate_descriptor[e] = descriptor[e];
        candidate_flag[e] = force_allocate[e] || (way_empty && !flag_block[e]);
      end
    end
  end

  // oldest ready operation of each bank
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_issue
    for (genvar e = 0; e < DEPTH; e++) begin : g_request
      assign request[bank][e] = candidate[e] && (candidate_bank[e] == 2'(bank));
    end

    for (genvar e = 0; e < DEPTH; e++) begin : g_win
      logic beaten;

      always_comb begin
        beaten = 1'b0;
        for (int f = 0; f < DEPTH; f++) begin
          beaten = beaten || (request[bank][f] && older[f][e]);
        end
      end

      assign win[bank][e] = request[bank][e] && !beaten;
    end

    assign launch[bank] = |request[bank];
  end

  // a promoted core may still hold its entry after the answer WAIT or NOT_HOLDER
  always_comb begin
    promote_waiting = 1'b0;
    for (int e = 0; e < DEPTH; e++) begin
      if (valid[e] && core[e] == promote_core
          && (leave_state[e] == L_NOT_HOLDER
              || (join_state[e] != J_PENDING && join_state[e] != J_ISSUED && join_result[e] == JOIN_WAIT))) begin
        promote_waiting = 1'b1;
      end
    end
  end

  // launch registers toward the banks
  // The register holds the winners and a copy of every entry's offer, and the fields
  // are selected after it, which keeps the 20-way select off the issue path.
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_valid <= '0;
      launch_pick <= '0;
    end else begin
      bank_valid <= launch;
      launch_pick <= win;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      sent_op[e] <= candidate_op[e];
      sent_old[e] <= candidate_leave[e];
      sent_flag[e] <= candidate_flag[e];
      sent_shared[e] <= !force_allocate[e] && way_empty && flag_block[e];
    end
  end

  // the operations launched in the last cycle, not yet in the entry states
  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      logic launched;
      launched = 1'b0;
      for (int bank = 0; bank < BANKS; bank++) begin
        launched = launched || launch_pick[bank][e];
      end
      issued_leave[e] = launched && sent_old[e];
      issued_join[e] = launched && !sent_old[e];
    end
  end

  // flow-entry injection rides on the first operation launched, and is spent
  // unless the answer shows that nothing was written back
  always_comb begin
    logic taken;
    taken = 1'b0;
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_inject[bank] = inject_flow && (inject_state == INJECT_IDLE) && !taken && bank_valid[bank];
      taken = taken || bank_inject[bank];
    end
  end

  // operation fields of the launched entries
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_op[bank] = BANK_JOIN;
      bank_id[bank] = '0;
      bank_set[bank] = '0;
      bank_tag[bank] = '0;
      bank_type[bank] = 1'b0;
      bank_core[bank] = '0;
      bank_descriptor[bank] = '0;
      bank_flag[bank] = 1'b0;
      for (int e = 0; e < DEPTH; e++) begin
        if (launch_pick[bank][e]) begin
          bank_op[bank] = bank_op[bank] | sent_op[e];
          bank_id[bank] = bank_id[bank] | 6'(e);
          bank_set[bank] = bank_set[bank] | (sent_old[e] ? old_set[e] : new_set[e]);
          bank_tag[bank] = bank_tag[bank] | (sent_old[e] ? old_tag[e] : new_tag[e]);
          bank_type[bank] = bank_type[bank] | (sent_old[e] ? old_atomic[e] : new_atomic[e]);
          bank_core[bank] = bank_core[bank] | ((sent_op[e] == BANK_PROMOTE) ? promote_holder[e] : core[e]);
          bank_descriptor[bank] = bank_descriptor[bank] | ((sent_op[e] == BANK_PROMOTE) ? head[e] : descriptor[e]);
          bank_flag[bank] = bank_flag[bank] | sent_flag[e];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      shadow_valid <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        shadow_valid[bank] <= {shadow_valid[bank][1:0], bank_valid[bank]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      shadow_op[bank] <= {shadow_op[bank][1:0], bank_op[bank]};
      shadow_inject[bank] <= {shadow_inject[bank][1:0], bank_valid[bank] && bank_inject[bank]};
    end
  end

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      answer_leave[bank] = answer_valid[bank] && (shadow_op[bank][2] != BANK_JOIN);
      answer_join[bank] = answer_valid[bank] && (shadow_op[bank][2] == BANK_JOIN);
      way_freed[bank] = answer_valid[bank] && (shadow_op[bank][2] == BANK_LEAVE)
                        && (answer_status[bank][1:0] == LEAVE_FREED || answer_status[bank][1:0] == ANSWER_NO_MATCH);
    end
  end

  always_comb begin
    answers_all_join = 1'b1;
    for (int bank = 0; bank < BANKS; bank++) begin
      answers_all_join = answers_all_join && shadow_valid[bank][2] && (shadow_op[bank][2] == BANK_JOIN);
    end
  end

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      answer_written[bank] = (answer_status[bank][1:0] != ANSWER_NO_MATCH)
                             && !(shadow_op[bank][2] == BANK_LEAVE && answer_status[bank][1:0] == LEAVE_NOT_HOLDER);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      inject_state <= INJECT_IDLE;
    end else begin
      case (inject_state)
        INJECT_IDLE: begin
          if (|bank_inject) begin
            inject_state <= INJECT_FLIGHT;
          end
        end
        INJECT_FLIGHT: begin
          for (int bank = 0; bank < BANKS; bank++) begin
            if (answer_valid[bank] && shadow_inject[bank][2]) begin
              inject_state <= answer_written[bank] ? INJECT_USED : INJECT_IDLE;
            end
          end
        end
        default: begin
          if (!inject_flow) begin
            inject_state <= INJECT_IDLE;
          end
        end
      endcase
    end
  end

  always_comb begin
    flow_injected = 1'b0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (answer_valid[bank] && shadow_inject[bank][2] && answer_written[bank]) begin
        flow_injected = 1'b1;
      end
    end
  end

  // promotion lookups, one at a time
  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      lookup_ready[e] = valid[e] && (leave_state[e] == L_LOOKUP);
    end
  end

  tss_find_first #(.WIDTH(DEPTH)) u_lookup (
    .request(lookup_ready),
    .found  (lookup_valid),
    .first  (lookup_pick),
    .index  ()
  );

  always_comb begin
    lookup_entry = '0;
    lookup_head = '0;
    lookup_last = 1'b0;
    for (int e = 0; e < DEPTH; e++) begin
      if (lookup_pick[e]) begin
        lookup_entry = lookup_entry | 6'(e);
        lookup_head = lookup_head | head[e];
        lookup_last = lookup_last | head_last[e];
      end
    end
  end

  // link writes, one a cycle
  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      link_ready[e] = valid[e] && (join_state[e] == J_LINK);
    end
  end

  tss_find_first #(.WIDTH(DEPTH)) u_link (
    .request(link_ready),
    .found  (link_request),
    .first  (link_pick),
    .index  ()
  );

  always_comb begin
    link_address = '0;
    link_data = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (link_pick[e]) begin
        link_address = link_address | previous_tail[e];
        link_data = link_data | descriptor[e];
      end
    end
  end

  // completion of one entry per lane and cycle
  for (genvar lane = 0; lane < LANES; lane++) begin : g_finish
    logic [LANE_SIZE-1:0] lane_done;
    logic [LANE_SIZE-1:0] lane_pick;
    logic                 found;

    always_comb begin
      for (int slot = 0; slot < LANE_SIZE; slot++) begin
        lane_done[slot] = (slot * LANES + lane < DEPTH) ? done[(slot * LANES + lane) % DEPTH] : 1'b0;
      end
    end

    tss_round_robin #(.WIDTH(LANE_SIZE)) u_pick (
      .clk    (clk),
      .rst    (rst),
      .request(lane_done),
      .advance(1'b1),
      .found  (found),
      .grant  (lane_pick)
    );

    logic [5:0]  pick_core;
    logic [1:0]  pick_op;
    logic        pick_release;
    logic        pick_holder_left;
    logic [1:0]  pick_result;
    logic        pick_join;
    logic        pick_atomic;
    logic [31:0] pick_tag;
    logic [8:0]  pick_descriptor;
    logic        pick_parity;
    logic        pick_force;
    logic [DEPTH-1:0] pick_entry;
    logic [2:0]  action;
    logic [1:0]  flow_type;
    logic [31:0] flow_tag;

    always_comb begin
      pick_core = '0;
      pick_op = '0;
      pick_release = 1'b0;
      pick_holder_left = 1'b0;
      pick_result = '0;
      pick_join = 1'b0;
      pick_atomic = 1'b0;
      pick_tag = '0;
      pick_descriptor = '0;
      pick_parity = 1'b0;
      pick_force = 1'b0;
      pick_entry = '0;
      for (int slot = 0; slot < LANE_SIZE; slot++) begin
        if (slot * LANES + lane < DEPTH) begin
          int e;
          e = (slot * LANES + lane) % DEPTH;
          if (lane_pick[slot]) begin
            pick_entry[e] = 1'b1;
            pick_core = pick_core | core[e];
            pick_op = pick_op | op[e];
            pick_release = pick_release | release_work[e];
            pick_holder_left = pick_holder_left | (leave_state[e] == L_NOT_HOLDER);
            pick_result = pick_result | join_result[e];
            pick_join = pick_join | join_need[e];
            pick_atomic = pick_atomic | new_atomic[e];
            pick_tag = pick_tag | new_tag[e];
            pick_descriptor = pick_descriptor | descriptor[e];
            pick_parity = pick_parity | parity[e];
            pick_force = pick_force | force_allocate[e];
          end
        end
      end
    end

    // the outcome decides between a grant and the kind of parking
    always_comb begin
      flow_type = pick_join ? {1'b0, pick_atomic} : TYPE_UNTAGGED;
      flow_tag = pick_tag;
      if (pick_holder_left) begin
        action = FINISH_PARK_LEAVE;
      end else if (pick_join && pick_result == JOIN_FULL) begin
        action = FINISH_PARK_FULL;
        flow_type = TYPE_UNTAGGED;
        flow_tag = '0;
      end else if (pick_join && pick_result == JOIN_WAIT) begin
        action = FINISH_PARK_JOIN;
      end else if (pick_release) begin
        action = FINISH_RELEASE;
        flow_type = TYPE_UNTAGGED;
        flow_tag = '0;
      end else begin
        action = FINISH_GRANT;
      end
    end

    assign finish_pick[lane] = pick_entry;
    assign finish_valid[lane] = found;
    assign finish_core[lane] = pick_core;
    assign finish_action[lane] = action;
    assign finish_type[lane] = flow_type;
    assign finish_tag[lane] = flow_tag;
    assign finish_parity[lane] = pick_parity;
    assign finish_force[lane] = pick_force;
    assign fresh_valid[lane] = found && (action == FINISH_GRANT);
    assign fresh_op[lane] = pick_op;
    assign fresh_status[lane] = pick_parity ? STATUS_PARITY : STATUS_OK;
    assign fresh_descriptor[lane] = pick_descriptor;
  end

  // cores marked at the last edge, in age order
  // Each bank's answer marks at most one entry, and a send to the tail another only when some bank
  // marks none, so at most BANKS are marked and the count of older marked entries is the place.
  always_comb begin
    way_enqueue = '0;
    way_core = '0;
    way_bank = '0;
    for (int e = 0; e < DEPTH; e++) begin
      logic [PLACE_WIDTH-1:0] ahead;
      ahead = '0;
      for (int f = 0; f < DEPTH; f++) begin
        ahead = ahead + PLACE_WIDTH'(queue_mark[f] && older[f][e]);
      end
      for (int place = 0; place < BANKS; place++) begin
        if (queue_mark[e] && ahead == PLACE_WIDTH'(place)) begin
          way_enqueue[place] = 1'b1;
          way_core[place] = way_core[place] | core[e];
          way_bank[place] = way_bank[place] | new_bank[e];
        end
      end
    end
  end

  always_comb begin
    way_done = 1'b0;
    way_failed = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (finish_valid[lane] && finish_force[lane]) begin
        if (finish_action[lane] == FINISH_PARK_FULL) begin
          way_failed = 1'b1;
        end else begin
          way_done = 1'b1;
        end
      end
    end
    for (int e = 0; e < DEPTH; e++) begin
      retire[e] = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        retire[e] = retire[e] || finish_pick[lane][e];
      end
    end
  end

  // entry state updates
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      for (int e = 0; e < DEPTH; e++) begin
        if (allocate[e]) begin
          valid[e] <= 1'b1;
        end else if (retire[e]) begin
          valid[e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    logic marking;
    marking = 1'b0;
    for (int e = 0; e < DEPTH; e++) begin
      logic        leave_answered;
      logic        join_answered;
      logic [2:0]  leave_status;
      logic [8:0]  leave_descriptor;
      logic        leave_flag;
      logic        leave_was_promote;
      logic [2:0]  join_status;
      logic [8:0]  join_descriptor;
      logic        join_flag;
      logic        link_done;
      logic [2:0]  leave_next;
      logic [1:0]  join_next;
      logic [1:0]  result_next;
      logic        mark;

      leave_answered = 1'b0;
      join_answered = 1'b0;
      leave_status = '0;
      leave_descriptor = '0;
      leave_flag = 1'b0;
      leave_was_promote = 1'b0;
      join_status = '0;
      join_descriptor = '0;
      join_flag = 1'b0;
      link_done = 1'b0;
      for (int bank = 0; bank < BANKS; bank++) begin
        if (answer_leave[bank] && answer_id[bank] == 6'(e)) begin
          leave_answered = 1'b1;
          leave_status = leave_status | answer_status[bank];
          leave_descriptor = leave_descriptor | answer_descriptor[bank];
          leave_flag = leave_flag | answer_flag[bank];
          leave_was_promote = leave_was_promote | (shadow_op[bank][2] == BANK_PROMOTE);
        end
        if (answer_join[bank] && answer_id[bank] == 6'(e)) begin
          join_answered = 1'b1;
          join_status = join_status | answer_status[bank];
          join_descriptor = join_descriptor | answer_descriptor[bank];
          join_flag = join_flag | answer_flag[bank];
        end
      end
      link_done = link_pick[e] && link_grant;

      leave_next = leave_state[e];
      join_next = join_state[e];
      result_next = join_result[e];
      if (allocate[e]) begin
        leave_next = entry_leave[e % LANES] ? L_READY : L_FINISHED;
        join_next = entry_join[e % LANES] ? J_PENDING : J_IDLE;
        result_next = JOIN_HOLDER;
        join_again[e] <= 1'b0;
        parity[e] <= entry_parity[e % LANES];
      end else begin
        if (issued_leave[e]) begin
          leave_next = (leave_state[e] == L_PROMOTE) ? L_PROMOTE_ISSUED : L_ISSUED;
        end else if (leave_answered) begin
          if (leave_was_promote) begin
            leave_next = L_FINISHED;
          end else if (leave_status[1:0] == LEAVE_PROMOTE) begin
            leave_next = L_LOOKUP;
          end else if (leave_status[1:0] == LEAVE_NOT_HOLDER) begin
            leave_next = L_NOT_HOLDER;
          end else begin
            leave_next = L_FINISHED;
          end
        end else if (lookup_take && lookup_pick[e]) begin
          leave_next = L_CHASE;
        end else if (promote_valid && promote_entry == 6'(e)) begin
          leave_next = L_PROMOTE;
        end

        // a JOIN kept from allocating only by an older JOIN on its signature issues
        // again instead of parking, so that two new flows with one signature do not
        // start the way queue
        if (issued_join[e]) begin
          join_next = J_ISSUED;
          join_shared[e] <= sent_shared[e];
        end else if (join_answered && join_shared[e] && join_status[1:0] == JOIN_FULL) begin
          join_next = J_PENDING;
          join_again[e] <= 1'b1;
        end else if (join_answered) begin
          result_next = join_status[1:0];
          if ((join_status[1:0] == JOIN_MEMBER || join_status[1:0] == JOIN_WAIT) && join_flag) begin
            join_next = J_LINK;
          end else begin
            join_next = J_IDLE;
          end
        end else if (join_tail[e]) begin
          join_next = J_IDLE;
          result_next = JOIN_FULL;
        end

        // a link write can only end J_LINK, so its grant, which comes late from the
        // descriptor write ports, is applied last
        if (link_done) begin
          join_next = J_IDLE;
        end

        if ((leave_answered && leave_status[2]) || (join_answered && join_status[2])
            || (promote_parity && promote_entry == 6'(e))) begin
          parity[e] <= 1'b1;
        end
      end
      leave_state[e] <= leave_next;
      join_state[e] <= join_next;
      join_result[e] <= result_next;

      // completion is decided here, a cycle ahead of the lane that retires the entry
      done[e] <= !rst && (allocate[e] || (valid[e] && !retire[e]))
                 && (leave_next == L_FINISHED || leave_next == L_NOT_HOLDER)
                 && (join_next == J_IDLE || (leave_next == L_NOT_HOLDER && join_next == J_PENDING));

      // A core joins the way queue at its FULL answer or its send to the tail, even while its entry
      // still waits for the promotion in its old flow. A head's retry answered FULL stays at the head.
      mark = (join_answered && !join_shared[e] && join_status[1:0] == JOIN_FULL && !force_allocate[e])
             || join_tail[e];
      queue_mark[e] <= !rst && mark;
      marking = marking || mark;

      if (leave_answered && !leave_was_promote && leave_status[1:0] == LEAVE_PROMOTE) begin
        head[e] <= leave_descriptor;
        head_last[e] <= leave_flag;
      end else if (promote_valid && promote_entry == 6'(e)) begin
        head[e] <= promote_link;
        promote_holder[e] <= promote_core;
      end
      if (join_answered) begin
        previous_tail[e] <= join_descriptor;
      end
    end
    way_marked <= !rst && marking;
  end

  // every ready operation that loses its bank counts once a cycle
  // All but one of a bank's requests lose, which keeps the pick off the count.
  logic [BANKS-1:0][DEPTH-1:0] offered;

  always_ff @(posedge clk) begin
    if (rst) begin
      offered <= '0;
    end else begin
      offered <= request;
    end
  end

  // each bank's losers are registered before the sum, so the count is a cycle late
  logic [BANKS-1:0][5:0] bank_losers;
  logic [BANKS-1:0][5:0] bank_losers_next;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_losers_next[bank] = '0;
      for (int e = 0; e < DEPTH; e++) begin
        bank_losers_next[bank] = bank_losers_next[bank] + 6'(offered[bank][e]);
      end
      bank_losers_next[bank] = bank_losers_next[bank] - 6'(bank_valid[bank]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_losers <= '0;
    end else begin
      bank_losers <= bank_losers_next;
    end
  end

  always_comb begin
    logic [7:0] losers;
    losers = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      losers = losers + 8'(bank_losers[bank]);
    end
    bank_conflicts = (losers > 8'd7) ? 3'd7 : losers[2:0];
    promotes = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      promotes = promotes + 3'(bank_valid[bank] && bank_op[bank] == BANK_PROMOTE);
    end
  end

endmodule
