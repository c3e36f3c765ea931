module tss_top
  import tss_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic        req0_valid,
  input  logic [63:0] req0_data,
  output logic        req0_ready,
  input  logic        req1_valid,
  input  logic [63:0] req1_data,
  output logic        req1_ready,
  input  logic        req2_valid,
  input  logic [63:0] req2_data,
  output logic        req2_ready,
  input  logic        req3_valid,
  input  logic [63:0] req3_data,
  output logic        req3_ready,

  input  logic        add_valid,
  input  logic [63:0] add_data,
  output logic        add_ready,

  output logic        grant0_valid,
  output logic [47:0] grant0_data,
  output logic        grant1_valid,
  output logic [47:0] grant1_data,
  output logic        grant2_valid,
  output logic [47:0] grant2_data,
  output logic        grant3_valid,
  output logic [47:0] grant3_data,

  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // scoreboard entries fall into four groups, each with its own copy of the admission fields
  localparam int ENTRY_GROUPS = 4;

  // resets
  logic                          core_rst;
  logic                          core_run;
  logic [BANKS-1:0]              bank_rst;
  logic                          ring_rst;
  logic [BANKS-1:0]              bank_ready;
  logic                          context_init_valid;
  logic [5:0]                    context_init_address;
  logic                          core_ready;

  // request ports
  logic [PORTS-1:0]              req_valid;
  logic [PORTS-1:0][63:0]        req_data;
  logic [PORTS-1:0]              req_ready;
  logic [PORTS-1:0]              accepted;
  logic [PORTS-1:0][5:0]         accepted_core;
  logic [PORTS-1:0][1:0]         accepted_op;
  logic [PORTS-1:0]              busy_drop;
  logic [PORTS-1:0]              malformed_drop;
  logic [PORTS-1:0]              candidate_valid;
  logic [PORTS-1:0][5:0]         candidate_core;
  logic [PORTS-1:0][1:0]         candidate_op;
  logic [PORTS-1:0][1:0]         candidate_type;
  logic [PORTS-1:0][31:0]        candidate_tag;
  logic [PORTS-1:0][15:0]        candidate_signature;
  logic [PORTS-1:0][CORES/PORTS-1:0] candidate_select;
  logic [PORTS-1:0][ENTRY_GROUPS-1:0][CORES/PORTS-1:0] group_select;
  logic [PORTS-1:0][ENTRY_GROUPS-1:0][15:0] group_signature;
  logic [PORTS-1:0][ENTRY_GROUPS-1:0][1:0] group_op;
  logic [PORTS-1:0][ENTRY_GROUPS-1:0][1:0] group_type;
  logic [PORTS-1:0]              take;

  // admission
  logic [PORTS-1:0]              entry_valid;
  logic [PORTS-1:0][5:0]         entry_core;
  logic [PORTS-1:0][1:0]         entry_op;
  logic [PORTS-1:0]              entry_release;
  logic [PORTS-1:0]              entry_force;
  logic [PORTS-1:0]              entry_parity;
  logic [PORTS-1:0]              entry_leave;
  logic [PORTS-1:0]              entry_old_atomic;
  logic [PORTS-1:0][31:0]        entry_old_tag;
  logic [PORTS-1:0][1:0]         entry_old_bank;
  logic [PORTS-1:0][6:0]         entry_old_set;
  logic [PORTS-1:0]              entry_join;
  logic [PORTS-1:0]              entry_new_atomic;
  logic [PORTS-1:0][31:0]        entry_new_tag;
  logic [PORTS-1:0][1:0]         entry_new_bank;
  logic [PORTS-1:0][6:0]         entry_new_set;
  logic [PORTS-1:0][8:0]         entry_descriptor;
  logic [PORTS-1:0]              entry_after_leave;
  logic [PORTS-1:0][ENTRY_GROUPS-1:0] group_leave;
  logic [PORTS-1:0][ENTRY_GROUPS-1:0] group_join;
  logic [PORTS-1:0][ENTRY_GROUPS-1:0][15:0] group_old_signature;
  logic [PORTS-1:0][ENTRY_GROUPS-1:0][15:0] group_new_signature;
  logic [PORTS-1:0][(SB_DEPTH + PORTS - 1) / PORTS - 1:0] lane_room;
  logic [PORTS-1:0]              admit_valid;
  logic [PORTS-1:0][5:0]         admit_core;
  logic [PORTS-1:0][2:0]         admit_action;
  logic [PORTS-1:0]              admit_fresh;
  logic [PORTS-1:0][1:0]         admit_type;
  logic [PORTS-1:0][31:0]        admit_tag;
  logic [PORTS:0]                select_push;
  logic [PORTS:0][5:0]           select_core;

  // core state
  logic [CORES-1:0]              busy;
  logic [CORES-1:0]              held_valid;
  logic [CORES-1:0][8:0]         held_descriptor;
  logic [CORES-1:0][1:0]         current_type;
  logic [CORES-1:0][31:0]        current_tag;
  logic [CORES-1:0][15:0]        current_signature;
  logic [CORES-1:0][1:0]         pending_type;
  logic [CORES-1:0][31:0]        pending_tag;
  logic [CORES-1:0][14:0]        handle;
  logic [CORES-1:0][3:0]         group;
  logic [CORES-1:0][1:0]         request_op;
  logic [CORES-1:0]              parity;
  logic [CORES-1:0]              resume;
  logic [CORES-1:0]              parked;
  logic [CORES-1:0][1:0]         kind;
  logic                          free_valid;
  logic [8:0]                    free_descriptor;
  logic [CORES-1:0]              grant_set;
  logic [CORES-1:0][1:0]         grant_status;

  // scoreboard
  logic [BANKS-1:0]              bank_valid;
  logic [BANKS-1:0][1:0]         bank_op;
  logic [BANKS-1:0][5:0]         bank_id;
  logic [BANKS-1:0][6:0]         bank_set;
  logic [BANKS-1:0][31:0]        bank_tag;
  logic [BANKS-1:0]              bank_type;
  logic [BANKS-1:0][5:0]         bank_core;
  logic [BANKS-1:0][8:0]         bank_descriptor;
  logic [BANKS-1:0]              bank_flag;
  logic [BANKS-1:0]              bank_inject;
  logic [BANKS-1:0]              answer_valid;
  logic [BANKS-1:0][5:0]         answer_id;
  logic [BANKS-1:0][2:0]         answer_status;
  logic [BANKS-1:0][8:0]         answer_descriptor;
  logic [BANKS-1:0]              answer_flag;
  logic [BANKS-1:0]              stat_parity;
  logic [BANKS-1:0]              stat_full;
  logic                          way_empty;
  logic                          way_marked;
  logic [BANKS-1:0]              way_enqueue;
  logic [BANKS-1:0][5:0]         way_core;
  logic [BANKS-1:0][1:0]         way_bank;
  logic                          way_done;
  logic                          way_failed;
  logic [BANKS-1:0]              way_freed;
  logic                          retry_valid;
  logic [5:0]                    retry_core;
  logic                          lookup_valid;
  logic [5:0]                    lookup_entry;
  logic [8:0]                    lookup_head;
  logic                          lookup_last;
  logic                          lookup_take;
  logic                          promote_valid;
  logic [5:0]                    promote_entry;
  logic [5:0]                    promote_core;
  logic [8:0]                    promote_link;
  logic                          promote_parity;
  logic                          link_request;
  logic [8:0]                    link_address;
  logic [8:0]                    link_data;
  logic                          link_grant;
  logic [PORTS-1:0]              finish_valid;
  logic [PORTS-1:0][5:0]         finish_core;
  logic [PORTS-1:0][2:0]         finish_action;
  logic [PORTS-1:0][1:0]         finish_type;
  logic [PORTS-1:0][31:0]        finish_tag;
  logic [PORTS-1:0]              finish_parity;
  logic [PORTS-1:0]              fresh_valid;
  logic [PORTS-1:0][1:0]         fresh_op;
  logic [PORTS-1:0][1:0]         fresh_status;
  logic [PORTS-1:0][8:0]         fresh_descriptor;
  logic [PORTS-1:0][7:0]         fresh_tag;
  logic                          promote_waiting;
  logic                          flow_injected;
  logic [2:0]                    bank_conflicts;
  logic [2:0]                    promotes;

  // descriptors and context
  logic                          work_valid;
  logic [14:0]                   work_handle;
  logic [3:0]                    work_group;
  logic [1:0]                    work_type;
  logic [31:0]                   work_tag;
  logic                          work_take;
  logic                          add_drop;
  logic                          work_added;
  logic                          free_return;
  logic [9:0]                    free_count;
  logic                          chase_request;
  logic [8:0]                    chase_descriptor;
  logic                          chase_grant;
  logic [8:0]                    chase_link;
  logic                          chase_parity;
  logic                          context_request;
  logic [5:0]                    context_core;
  logic                          context_grant;
  logic [15:0]                   context_mask;
  logic                          context_parity;
  logic                          context_held_valid;
  logic [8:0]                    context_held_descriptor;
  logic                          take_valid;
  logic [5:0]                    take_core;
  logic                          take_found;
  logic [8:0]                    take_descriptor;
  logic                          take_parity;
  logic                          select_valid;
  logic [5:0]                    select_work_core;
  logic [1:0]                    select_type;
  logic [31:0]                   select_tag;
  logic [14:0]                   select_handle;
  logic [3:0]                    select_group;
  logic                          select_parity;
  logic [1:0]                    descriptor_parity_errors;
  logic                          context_parity_event;

  // grants
  logic [PORTS-1:0]              grant_valid;
  logic [PORTS-1:0][47:0]        grant_data;
  logic [PORTS-1:0][5:0]         grant_core;
  logic [2:0]                    switch_grants;
  logic [2:0]                    get_work_grants;
  logic [2:0]                    no_work_grants;
  logic [2:0]                    release_grants;

  // ring
  logic [COUNTERS-1:0][2:0]      counter_increment;
  logic                          parity_event;
  logic [3:0]                    inject;
  logic [3:0]                    inject_used;
  logic                          mask_request;
  logic                          mask_write;
  logic [5:0]                    mask_entry;
  logic [15:0]                   mask_write_data;
  logic                          mask_done;
  logic [15:0]                   mask_read_data;
  logic                          mask_parity_error;

  // port bundles
  assign req_valid = {req3_valid, req2_valid, req1_valid, req0_valid};
  assign req_data = {req3_data, req2_data, req1_data, req0_data};
  assign req0_ready = req_ready[0];
  assign req1_ready = req_ready[1];
  assign req2_ready = req_ready[2];
  assign req3_ready = req_ready[3];
  assign grant0_valid = grant_valid[0];
  assign grant1_valid = grant_valid[1];
  assign grant2_valid = grant_valid[2];
  assign grant3_valid = grant_valid[3];
  assign grant0_data = grant_data[0];
  assign grant1_data = grant_data[1];
  assign grant2_data = grant_data[2];
  assign grant3_data = grant_data[3];

  tss_reset u_reset (
    .clk                 (clk),
    .rst_n               (rst_n),
    .ring_clk            (ring_clk),
    .ring_rst_n          (ring_rst_n),
    .core_rst            (core_rst),
    .core_run            (core_run),
    .bank_rst            (bank_rst),
    .ring_rst            (ring_rst),
    .bank_ready          (bank_ready),
    .context_init_valid  (context_init_valid),
    .context_init_address(context_init_address),
    .core_ready          (core_ready)
  );

  // request ports and admission
  for (genvar port = 0; port < PORTS; port++) begin : g_port
    tss_req_in #(.PORT(port), .ENTRY_GROUPS(ENTRY_GROUPS)) u_req_in (
      .clk            (clk),
      .rst            (core_rst),
      .core_run       (core_run),
      .core_ready     (core_ready),
      .req_valid      (req_valid[port]),
      .req_data       (req_data[port]),
      .req_ready      (req_ready[port]),
      .busy           (busy[port * (CORES / PORTS) +: (CORES / PORTS)]),
      .held           (held_valid[port * (CORES / PORTS) +: (CORES / PORTS)]),
      .accepted       (accepted[port]),
      .accepted_core  (accepted_core[port]),
      .accepted_op    (accepted_op[port]),
      .select_push    (select_push[port]),
      .select_core    (select_core[port]),
      .busy_drop      (busy_drop[port]),
      .malformed_drop (malformed_drop[port]),
      .candidate_valid(candidate_valid[port]),
      .candidate_core (candidate_core[port]),
      .candidate_op   (candidate_op[port]),
      .candidate_type (candidate_type[port]),
      .candidate_tag  (candidate_tag[port]),
      .candidate_signature(candidate_signature[port]),
      .candidate_select(candidate_select[port]),
      .group_select   (group_select[port]),
      .group_signature(group_signature[port]),
      .group_op       (group_op[port]),
      .group_type     (group_type[port]),
      .take           (take[port])
    );

    tss_admit #(.PORT(port), .ENTRY_GROUPS(ENTRY_GROUPS)) u_admit (
      .clk                (clk),
      .rst                (core_rst),
      .candidate_valid    (candidate_valid[port]),
      .candidate_core     (candidate_core[port]),
      .candidate_op       (candidate_op[port]),
      .candidate_type     (candidate_type[port]),
      .candidate_tag      (candidate_tag[port]),
      .candidate_signature(candidate_signature[port]),
      .candidate_select   (candidate_select[port]),
      .group_select       (group_select[port]),
      .group_signature    (group_signature[port]),
      .group_op           (group_op[port]),
      .group_type         (group_type[port]),
      .take               (take[port]),
      .held_valid         (held_valid),
      .held_descriptor    (held_descriptor),
      .current_type       (current_type),
      .current_tag        (current_tag),
      .current_signature  (current_signature),
      .pending_type       (pending_type),
      .pending_tag        (pending_tag),
      .request_op         (request_op),
      .parity             (parity),
      .resume             (resume),
      .parked             (parked),
      .kind               (kind),
      .lane_room          (lane_room[port]),
      .entry_valid        (entry_valid[port]),
      .entry_core         (entry_core[port]),
      .entry_op           (entry_op[port]),
      .entry_release      (entry_release[port]),
      .entry_force        (entry_force[port]),
      .entry_parity       (entry_parity[port]),
      .entry_leave        (entry_leave[port]),
      .entry_old_atomic   (entry_old_atomic[port]),
      .entry_old_tag      (entry_old_tag[port]),
      .entry_old_bank     (entry_old_bank[port]),
      .entry_old_set      (entry_old_set[port]),
      .entry_join         (entry_join[port]),
      .entry_new_atomic   (entry_new_atomic[port]),
      .entry_new_tag      (entry_new_tag[port]),
      .entry_new_bank     (entry_new_bank[port]),
      .entry_new_set      (entry_new_set[port]),
      .entry_descriptor   (entry_descriptor[port]),
      .entry_after_leave  (entry_after_leave[port]),
      .group_leave        (group_leave[port]),
      .group_join         (group_join[port]),
      .group_old_signature(group_old_signature[port]),
      .group_new_signature(group_new_signature[port]),
      .admit_valid        (admit_valid[port]),
      .admit_core         (admit_core[port]),
      .admit_action       (admit_action[port]),
      .admit_fresh        (admit_fresh[port]),
      .admit_type         (admit_type[port]),
      .admit_tag          (admit_tag[port])
    );
  end

  tss_core_state u_core_state (
    .clk            (clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .accept_valid   (accepted),
    .accept_core    (accepted_core),
    .accept_op      (accepted_op),
    .sent_valid     (grant_valid),
    .sent_core      (grant_core),
    .admit_valid    (admit_valid),
    .admit_core     (admit_core),
    .admit_action   (admit_action),
    .admit_fresh    (admit_fresh),
    .admit_type     (admit_type),
    .admit_tag      (admit_tag),
    .finish_valid   (finish_valid),
    .finish_core    (finish_core),
    .finish_action  (finish_action),
    .finish_type    (finish_type),
    .finish_tag     (finish_tag),
    .finish_parity  (finish_parity),
    .promote_valid  (promote_valid),
    .promote_waiting(promote_waiting),
    .promote_core   (promote_core),
    .retry_valid    (retry_valid),
    .retry_core     (retry_core),
    .take_valid     (take_valid),
    .take_core      (take_core),
    .take_found     (take_found),
    .take_descriptor(take_descriptor),
    .take_parity    (take_parity),
    .work_valid     (select_valid),
    .work_core      (select_work_core),
    .work_type      (select_type),
    .work_tag       (select_tag),
    .work_handle    (select_handle),
    .work_group     (select_group),
    .work_parity    (select_parity),
    .busy           (busy),
    .held_valid     (held_valid),
    .held_descriptor(held_descriptor),
    .current_type   (current_type),
    .current_tag    (current_tag),
    .current_signature(current_signature),
    .pending_type   (pending_type),
    .pending_tag    (pending_tag),
    .handle         (handle),
    .group          (group),
    .request_op     (request_op),
    .parity         (parity),
    .resume         (resume),
    .parked         (parked),
    .kind           (kind),
    .free_valid     (free_valid),
    .free_descriptor(free_descriptor),
    .select_valid   (select_push[PORTS]),
    .select_core    (select_core[PORTS]),
    .grant_set      (grant_set),
    .grant_status   (grant_status)
  );

  tss_scoreboard #(.ENTRY_GROUPS(ENTRY_GROUPS)) u_scoreboard (
    .clk                (clk),
    .rst                (core_rst),
    .scan_en            (scan_en),
    .entry_valid        (entry_valid),
    .entry_core         (entry_core),
    .entry_op           (entry_op),
    .entry_release      (entry_release),
    .entry_force        (entry_force),
    .entry_parity       (entry_parity),
    .entry_leave        (entry_leave),
    .entry_old_atomic   (entry_old_atomic),
    .entry_old_tag      (entry_old_tag),
    .entry_old_bank     (entry_old_bank),
    .entry_old_set      (entry_old_set),
    .entry_join         (entry_join),
    .entry_new_atomic   (entry_new_atomic),
    .entry_new_tag      (entry_new_tag),
    .entry_new_bank     (entry_new_bank),
    .entry_new_set      (entry_new_set),
    .entry_descriptor   (entry_descriptor),
    .entry_after_leave  (entry_after_leave),
    .group_leave        (group_leave),
    .group_join         (group_join),
    .group_old_signature(group_old_signature),
    .group_new_signature(group_new_signature),
    .lane_room          (lane_room),
    .bank_valid         (bank_valid),
    .bank_op            (bank_op),
    .bank_id            (bank_id),
    .bank_set           (bank_set),
    .bank_tag           (bank_tag),
    .bank_type          (bank_type),
    .bank_core          (bank_core),
    .bank_descriptor    (bank_descriptor),
    .bank_flag          (bank_flag),
    .bank_inject        (bank_inject),
    .answer_valid       (answer_valid),
    .answer_id          (answer_id),
    .answer_status      (answer_status),
    .answer_descriptor  (answer_descriptor),
    .answer_flag        (answer_flag),
    .way_empty          (way_empty),
    .way_marked         (way_marked),
    .way_enqueue        (way_enqueue),
    .way_core           (way_core),
    .way_bank           (way_bank),
    .way_done           (way_done),
    .way_failed         (way_failed),
    .way_freed          (way_freed),
    .lookup_valid       (lookup_valid),
    .lookup_entry       (lookup_entry),
    .lookup_head        (lookup_head),
    .lookup_last        (lookup_last),
    .lookup_take        (lookup_take),
    .promote_valid      (promote_valid),
    .promote_entry      (promote_entry),
    .promote_core       (promote_core),
    .promote_link       (promote_link),
    .promote_parity     (promote_parity),
    .link_request       (link_request),
    .link_address       (link_address),
    .link_data          (link_data),
    .link_grant         (link_grant),
    .finish_valid       (finish_valid),
    .finish_core        (finish_core),
    .finish_action      (finish_action),
    .finish_type        (finish_type),
    .finish_tag         (finish_tag),
    .finish_parity      (finish_parity),
    .fresh_valid        (fresh_valid),
    .fresh_op           (fresh_op),
    .fresh_status       (fresh_status),
    .fresh_descriptor   (fresh_descriptor),
    .promote_waiting    (promote_waiting),
    .inject_flow        (inject[INJECT_FLOW]),
    .flow_injected      (flow_injected),
    .bank_conflicts     (bank_conflicts),
    .promotes           (promotes)
  );

  tss_way_queue u_way_queue (
    .clk         (clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .marked      (way_marked),
    .enqueue     (way_enqueue),
    .enqueue_core(way_core),
    .enqueue_bank(way_bank),
    .retry_done  (way_done),
    .retry_failed(way_failed),
    .freed       (way_freed),
    .empty       (way_empty),
    .retry_valid (retry_valid),
    .retry_core  (retry_core)
  );

  tss_promote u_promote (
    .clk             (clk),
    .rst             (core_rst),
    .lookup_valid    (lookup_valid),
    .lookup_entry    (lookup_entry),
    .lookup_head     (lookup_head),
    .lookup_last     (lookup_last),
    .lookup_take     (lookup_take),
    .held_valid      (held_valid),
    .held_descriptor (held_descriptor),
    .select_busy     (take_valid),
    .chase_request   (chase_request),
    .chase_descriptor(chase_descriptor),
    .chase_link      (chase_link),
    .chase_parity    (chase_parity),
    .done_valid      (promote_valid),
    .done_entry      (promote_entry),
    .done_core       (promote_core),
    .done_link       (promote_link),
    .done_parity     (promote_parity)
  );

  // flow-table banks, placed as one partition four times
  tss_bank u_bank0 (
    .clk        (clk),
    .rst        (bank_rst[0]),
    .in_valid   (bank_valid[0]),
    .in_op      (bank_op[0]),
    .in_id      (bank_id[0]),
    .in_set     (bank_set[0]),
    .in_tag     (bank_tag[0]),
    .in_type    (bank_type[0]),
    .in_core    (bank_core[0]),
    .in_desc    (bank_descriptor[0]),
    .in_flag    (bank_flag[0]),
    .in_inject  (bank_inject[0]),
    .out_valid  (answer_valid[0]),
    .out_id     (answer_id[0]),
    .out_status (answer_status[0]),
    .out_desc   (answer_descriptor[0]),
    .out_flag   (answer_flag[0]),
    .stat_ready (bank_ready[0]),
    .stat_parity(stat_parity[0]),
    .stat_full  (stat_full[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[0]),
    .scan_out   (scan_out[0])
  );

  tss_bank u_bank1 (
    .clk        (clk),
    .rst        (bank_rst[1]),
    .in_valid   (bank_valid[1]),
    .in_op      (bank_op[1]),
    .in_id      (bank_id[1]),
    .in_set     (bank_set[1]),
    .in_tag     (bank_tag[1]),
    .in_type    (bank_type[1]),
    .in_core    (bank_core[1]),
    .in_desc    (bank_descriptor[1]),
    .in_flag    (bank_flag[1]),
    .in_inject  (bank_inject[1]),
    .out_valid  (answer_valid[1]),
    .out_id     (answer_id[1]),
    .out_status (answer_status[1]),
    .out_desc   (answer_descriptor[1]),
    .out_flag   (answer_flag[1]),
    .stat_ready (bank_ready[1]),
    .stat_parity(stat_parity[1]),
    .stat_full  (stat_full[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[1]),
    .scan_out   (scan_out[1])
  );

  tss_bank u_bank2 (
    .clk        (clk),
    .rst        (bank_rst[2]),
    .in_valid   (bank_valid[2]),
    .in_op      (bank_op[2]),
    .in_id      (bank_id[2]),
    .in_set     (bank_set[2]),
    .in_tag     (bank_tag[2]),
    .in_type    (bank_type[2]),
    .in_core    (bank_core[2]),
    .in_desc    (bank_descriptor[2]),
    .in_flag    (bank_flag[2]),
    .in_inject  (bank_inject[2]),
    .out_valid  (answer_valid[2]),
    .out_id     (answer_id[2]),
    .out_status (answer_status[2]),
    .out_desc   (answer_descriptor[2]),
    .out_flag   (answer_flag[2]),
    .stat_ready (bank_ready[2]),
    .stat_parity(stat_parity[2]),
    .stat_full  (stat_full[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[2]),
    .scan_out   (scan_out[2])
  );

  tss_bank u_bank3 (
    .clk        (clk),
    .rst        (bank_rst[3]),
    .in_valid   (bank_valid[3]),
    .in_op      (bank_op[3]),
    .in_id      (bank_id[3]),
    .in_set     (bank_set[3]),
    .in_tag     (bank_tag[3]),
    .in_type    (bank_type[3]),
    .in_core    (bank_core[3]),
    .in_desc    (bank_descriptor[3]),
    .in_flag    (bank_flag[3]),
    .in_inject  (bank_inject[3]),
    .out_valid  (answer_valid[3]),
    .out_id     (answer_id[3]),
    .out_status (answer_status[3]),
    .out_desc   (answer_descriptor[3]),
    .out_flag   (answer_flag[3]),
    .stat_ready (bank_ready[3]),
    .stat_parity(stat_parity[3]),
    .stat_full  (stat_full[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3]),
    .scan_out   (scan_out[3])
  );

  // chains 4 to 7 are stitched by the flow
  assign scan_out[7:4] = 4'd0;

  // work add, descriptors and core context
  tss_add_in u_add_in (
    .clk        (clk),
    .rst        (core_rst),
    .core_run   (core_run),
    .core_ready (core_ready),
    .add_valid  (add_valid),
    .add_data   (add_data),
    .add_ready  (add_ready),
    .free_return(free_return),
    .work_valid (work_valid),
    .work_handle(work_handle),
    .work_group (work_group),
    .work_type  (work_type),
    .work_tag   (work_tag),
    .take       (work_take),
    .add_drop   (add_drop)
  );

  tss_desc u_desc (
    .clk                    (clk),
    .rst                    (core_rst),
    .scan_en                (scan_en),
    .add_valid              (work_valid),
    .add_handle             (work_handle),
    .add_group              (work_group),
    .add_type               (work_type),
    .add_tag                (work_tag),
    .add_take               (work_take),
    .work_added             (work_added),
    .free_return            (free_return),
    .free_count             (free_count),
    .free_valid             (free_valid),
    .free_descriptor        (free_descriptor),
    .link_request           (link_request),
    .link_address           (link_address),
    .link_data              (link_data),
    .link_grant             (link_grant),
    .chase_request          (chase_request),
    .chase_descriptor       (chase_descriptor),
    .chase_grant            (chase_grant),
    .chase_link             (chase_link),
    .chase_parity           (chase_parity),
    .select_push            (select_push),
    .select_push_core       (select_core),
    .context_request        (context_request),
    .context_core           (context_core),
    .context_grant          (context_grant),
    .context_mask           (context_mask),
    .context_parity         (context_parity),
    .context_held_valid     (context_held_valid),
    .context_held_descriptor(context_held_descriptor),
    .take_valid             (take_valid),
    .take_core              (take_core),
    .take_found             (take_found),
    .take_descriptor        (take_descriptor),
    .take_parity            (take_parity),
    .work_valid             (select_valid),
    .work_core              (select_work_core),
    .work_type              (select_type),
    .work_tag               (select_tag),
    .work_handle            (select_handle),
    .work_group             (select_group),
    .work_parity            (select_parity),
    .inject_payload         (inject[INJECT_PAYLOAD]),
    .inject_link            (inject[INJECT_LINK]),
    .payload_injected       (inject_used[INJECT_PAYLOAD]),
    .link_injected          (inject_used[INJECT_LINK]),
    .parity_errors          (descriptor_parity_errors)
  );

  tss_core_ctx u_core_ctx (
    .clk                   (clk),
    .rst                   (core_rst),
    .scan_en               (scan_en),
    .init_valid            (context_init_valid),
    .init_address          (context_init_address),
    .select_request        (context_request),
    .select_core           (context_core),
    .select_grant          (context_grant),
    .select_mask           (context_mask),
    .select_parity         (context_parity),
    .held_valid            (held_valid),
    .held_descriptor       (held_descriptor),
    .mask_request          (mask_request),
    .mask_write            (mask_write),
    .mask_entry            (mask_entry),
    .mask_write_data       (mask_write_data),
    .mask_done             (mask_done),
    .mask_read_data        (mask_read_data),
    .mask_parity_error     (mask_parity_error),
    .inject_context        (inject[INJECT_CONTEXT]),
    .context_injected      (inject_used[INJECT_CONTEXT]),
    .parity_event          (context_parity_event)
  );

  assign inject_used[INJECT_FLOW] = flow_injected;

  // grants
  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      fresh_tag[port] = finish_tag[port][7:0];
    end
  end

  tss_grant u_grant (
    .clk             (clk),
    .rst             (core_rst),
    .core_run        (core_run),
    .fresh_valid     (fresh_valid),
    .fresh_core      (finish_core),
    .fresh_op        (fresh_op),
    .fresh_status    (fresh_status),
    .fresh_type      (finish_type),
    .fresh_tag       (fresh_tag),
    .fresh_descriptor(fresh_descriptor),
    .set             (grant_set),
    .set_status      (grant_status),
    .request_op      (request_op),
    .flow_type       (pending_type),
    .flow_tag        (pending_tag),
    .held_descriptor (held_descriptor),
    .handle          (handle),
    .group           (group),
    .grant_valid     (grant_valid),
    .grant_data      (grant_data),
    .grant_core      (grant_core),
    .switch_grants   (switch_grants),
    .get_work_grants (get_work_grants),
    .no_work_grants  (no_work_grants),
    .release_grants  (release_grants)
  );

  // counters and status for the ring, one cycle late
  // promotions are counted at the bank launch registers, which the scoreboard's issue logic feeds
  logic [COUNTERS-1:0][2:0] increment;
  logic                     parity_now;

  always_comb begin
    logic [2:0] drops_busy;
    logic [2:0] drops_malformed;
    logic [2:0] full_sets;
    logic [3:0] parity_errors;
    logic [2:0] promotes_issued;
    drops_busy = '0;
    drops_malformed = '0;
    for (int port = 0; port < PORTS; port++) begin
      drops_busy = drops_busy + 3'(busy_drop[port]);
      drops_malformed = drops_malformed + 3'(malformed_drop[port]);
    end
    full_sets = '0;
    parity_errors = 4'(descriptor_parity_errors) + 4'(context_parity_event);
    promotes_issued = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      full_sets = full_sets + 3'(stat_full[bank]);
      parity_errors = parity_errors + 4'(stat_parity[bank]);
      promotes_issued = promotes_issued + 3'(bank_valid[bank] && bank_op[bank] == BANK_PROMOTE);
    end

    increment = '0;
    increment[CNT_SWITCH_GRANTS] = switch_grants;
    increment[CNT_GET_WORK_GRANTS] = get_work_grants;
    increment[CNT_NO_WORK_GRANTS] = no_work_grants;
    increment[CNT_RELEASE_GRANTS] = release_grants;
    increment[CNT_WORK_ADDS] = 3'(work_added);
    increment[CNT_BUSY_DROPS] = drops_busy;
    increment[CNT_MALFORMED_DROPS] = drops_malformed;
    increment[CNT_ADD_DROPS] = 3'(add_drop);
    increment[CNT_BANK_CONFLICTS] = bank_conflicts;
    increment[CNT_FULL_SETS] = full_sets;
    increment[CNT_PARITY_ERRORS] = (parity_errors > 4'd7) ? 3'd7 : parity_errors[2:0];
    increment[CNT_PROMOTES] = promotes_issued;
    parity_now = (parity_errors != 4'd0);
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      counter_increment <= '0;
      parity_event <= 1'b0;
    end else begin
      counter_increment <= increment;
      parity_event <= parity_now;
    end
  end

  tss_ring u_ring (
    .ring_clk          (ring_clk),
    .ring_rst          (ring_rst),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .clk               (clk),
    .core_rst          (core_rst),
    .core_ready        (core_ready),
    .counter_increment (counter_increment),
    .parity_event      (parity_event),
    .way_queue_busy    (!way_empty),
    .free_descriptors  (free_count),
    .inject            (inject),
    .inject_used       (inject_used),
    .mask_request      (mask_request),
    .mask_write        (mask_write),
    .mask_entry        (mask_entry),
    .mask_write_data   (mask_write_data),
    .mask_done         (mask_done),
    .mask_read_data    (mask_read_data),
    .mask_parity_error (mask_parity_error)
  );

endmodule
