module tss_admit
  import tss_pkg::*;
#(
  parameter int PORT = 0,
  parameter int ENTRY_GROUPS = 4
) (
  input  logic                      clk,
  input  logic                      rst,

  input  logic                      candidate_valid,
  input  logic [5:0]                candidate_core,
  input  logic [1:0]                candidate_op,
  input  logic [1:0]                candidate_type,
  input  logic [31:0]               candidate_tag,
  input  logic [15:0]               candidate_signature,
  input  logic [CORES/PORTS-1:0]    candidate_select,
  input  logic [ENTRY_GROUPS-1:0][CORES/PORTS-1:0] group_select,
  input  logic [ENTRY_GROUPS-1:0][15:0] group_signature,
  input  logic [ENTRY_GROUPS-1:0][1:0] group_op,
  input  logic [ENTRY_GROUPS-1:0][1:0] group_type,
  output logic                      take,

  input  logic [CORES-1:0]          held_valid,
  input  logic [CORES-1:0][8:0]     held_descriptor,
  input  logic [CORES-1:0][1:0]     current_type,
  input  logic [CORES-1:0][31:0]    current_tag,
  input  logic [CORES-1:0][15:0]    current_signature,
  input  logic [CORES-1:0][1:0]     pending_type,
  input  logic [CORES-1:0][31:0]    pending_tag,
  input  logic [CORES-1:0][1:0]     request_op,
  input  logic [CORES-1:0]          parity,
  input  logic [CORES-1:0]          resume,
  input  logic [CORES-1:0]          parked,
  input  logic [CORES-1:0][1:0]     kind,

  input  logic [(SB_DEPTH + PORTS - 1) / PORTS - 1:0] lane_room,

  output logic                      entry_valid,
  output logic [5:0]                entry_core,
  output logic [1:0]                entry_op,
  output logic                      entry_release,
  output logic                      entry_force,
  output logic                      entry_parity,
  output logic                      entry_leave,
  output logic                      entry_old_atomic,
  output logic [31:0]               entry_old_tag,
  output logic [1:0]                entry_old_bank,
  output logic [6:0]                entry_old_set,
  output logic                      entry_join,
  output logic                      entry_new_atomic,
  output logic [31:0]               entry_new_tag,
  output logic [1:0]                entry_new_bank,
  output logic [6:0]                entry_new_set,
  output logic [8:0]                entry_descriptor,
  output logic                      entry_after_leave,

  output logic [ENTRY_GROUPS-1:0]      group_leave,
  output logic [ENTRY_GROUPS-1:0]      group_join,
  output logic [ENTRY_GROUPS-1:0][15:0] group_old_signature,
  output logic [ENTRY_GROUPS-1:0][15:0] group_new_signature,

  output logic                      admit_valid,
  output logic [5:0]                admit_core,
  output logic [2:0]                admit_action,
  output logic                      admit_fresh,
  output logic [1:0]                admit_type,
  output logic [31:0]               admit_tag
);

  localparam int LOCAL_CORES = CORES / PORTS;
  localparam int FIRST_CORE = PORT * LOCAL_CORES;
  localparam int LANE_SIZE = (SB_DEPTH + PORTS - 1) / PORTS;

  logic [LOCAL_CORES-1:0] wake_request;
  logic [LOCAL_CORES-1:0] wake_pick;
  logic                   wake_found;
  logic [LOCAL_CORES-1:0] select;
  logic [LANE_SIZE:0]     resume_at_least;
  logic                   fresh;

  logic                   core_held;
  logic [8:0]             core_descriptor;
  logic [1:0]             core_type;
  logic [31:0]            core_tag;
  logic [1:0]             core_pending_type;
  logic [31:0]            core_pending_tag;
  logic [1:0]             core_op;
  logic                   core_parity;
  logic [1:0]             core_kind;

  logic [1:0]             op;
  logic                   release_work;
  logic [1:0]             new_type;
  logic [31:0]            new_tag;
  logic                   leaves;
  logic                   joins;
  logic                   needs_entry;
  logic                   room_for_new;
  logic                   entry_ok;
  logic [2:0]             action;
  logic                   act;
  logic [15:0]            entry_old_signature;
  logic [15:0]            entry_new_signature;
  logic                   wake_release;
  logic [1:0]             wake_new_type;

  // wake-ups of this port's cores take the slot ahead of new requests
  always_comb begin
    for (int local_core = 0; local_core < LOCAL_CORES; local_core++) begin
      wake_request[local_core] = resume[FIRST_CORE + local_core] && parked[FIRST_CORE + local_core]
                                 && kind[FIRST_CORE + local_core] != PARK_JOIN;
    end
  end

  // the wake-up pick is made a cycle ahead, leaving out the core admitted now
  // Both picks, with and without that core, are made in round-robin order from one
  // pointer, and the admission only chooses between them at the end.
  logic [LOCAL_CORES-1:0] wake_eligible;
  logic [LOCAL_CORES-1:0] wake_left;
  logic                   wake_all_upper_found;
  logic [LOCAL_CORES-1:0] wake_all_upper;
  logic                   wake_all_found;
  logic [LOCAL_CORES-1:0] wake_all_any;
  logic [LOCAL_CORES-1:0] wake_all_next;
  logic                   wake_left_upper_found;
  logic [LOCAL_CORES-1:0] wake_left_upper;
  logic                   wake_left_found;
  logic [LOCAL_CORES-1:0] wake_left_any;
  logic [LOCAL_CORES-1:0] wake_left_next;
  logic [LOCAL_CORES-1:0] wake_beyond;
  logic                   wake_admitted;
  logic [LOCAL_CORES-1:0] wake_next;

  assign wake_left = wake_request & ~wake_pick;

  tss_find_first #(.WIDTH(LOCAL_CORES)) u_wake_all_upper (
    .request(wake_request & wake_eligible),
    .found  (wake_all_upper_found),
    .first  (wake_all_upper),
    .index  ()
  );

  tss_find_first #(.WIDTH(LOCAL_CORES)) u_wake_all_any (
    .request(wake_request),
    .found  (wake_all_found),
    .first  (wake_all_any),
    .index  ()
  );

  tss_find_first #(.WIDTH(LOCAL_CORES)) u_wake_left_upper (
    .request(wake_left & wake_eligible),
    .found  (wake_left_upper_found),
    .first  (wake_left_upper),
    .index  ()
  );

  tss_find_first #(.WIDTH(LOCAL_CORES)) u_wake_left_any (
    .request(wake_left),
    .found  (wake_left_found),
    .first  (wake_left_any),
    .index  ()
  );

  assign wake_all_next = wake_all_upper_found ? wake_all_upper : wake_all_any;
  assign wake_left_next = wake_left_upper_found ? wake_left_upper : wake_left_any;

  always_comb begin
    wake_beyond = wake_left_next << 1;
    for (int step = 1; step < LOCAL_CORES; step = step * 2) begin
      wake_beyond = wake_beyond | (wake_beyond << step);
    end
  end

  assign wake_admitted = wake_found && act;
  assign wake_next = wake_admitted ? wake_left_next : wake_all_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      wake_eligible <= '1;
      wake_found <= 1'b0;
      wake_pick <= '0;
    end else begin
      if (wake_admitted && wake_left_found) begin
        wake_eligible <= wake_beyond;
      end
      wake_found <= wake_admitted ? wake_left_found : wake_all_found;
      wake_pick <= wake_next;
    end
  end

  // resume flags of the port as a thermometer up to the lane size, counted in
  // groups of four and merged, which is shallower than a twelve-way count
  always_comb begin
    resume_at_least = '0;
    resume_at_least[0] = 1'b1;
    for (int group = 0; group < LOCAL_CORES / 4; group++) begin
      logic [2:0]         group_count;
      logic [LANE_SIZE:0] group_at_least;
      logic [LANE_SIZE:0] merged;
      group_count = '0;
      for (int flag = 0; flag < 4; flag++) begin
        group_count = group_count + 3'(resume[FIRST_CORE + group * 4 + flag]);
      end
      for (int count = 0; count <= LANE_SIZE; count++) begin
        group_at_least[count] = (count <= 4) && (group_count >= 3'(count));
      end
      merged = '0;
      for (int count = 0; count <= LANE_SIZE; count++) begin
        for (int part = 0; part <= count; part++) begin
          merged[count] = merged[count] || (resume_at_least[part] && group_at_least[count - part]);
        end
      end
      resume_at_least = merged;
    end
  end

  assign fresh = !wake_found;
  assign select = wake_found ? wake_pick : candidate_select;

  // flow signatures of each core's current flow (stored by the core state) and pending flow
  logic [LOCAL_CORES-1:0][15:0] local_signature;
  logic [LOCAL_CORES-1:0][15:0] pending_signature;
  logic [15:0]                  fresh_old_signature;
  logic [15:0]                  wake_old_signature;
  logic [15:0]                  wake_new_signature;

  for (genvar local_core = 0; local_core < LOCAL_CORES; local_core++) begin : g_signature
    assign local_signature[local_core] = current_signature[FIRST_CORE + local_core];

    tss_hash u_pending_hash (
      .tag      (pending_tag[FIRST_CORE + local_core]),
      .bank     (),
      .set      (),
      .signature(pending_signature[local_core])
    );
  end

  // a woken core's signatures go into registers with its pick, a cycle ahead of
  // its admission, so that the compares against the entries start from a flop;
  // a parked core's flows do not change meanwhile
  always_ff @(posedge clk) begin
    logic [15:0] old_next;
    logic [15:0] new_next;
    old_next = '0;
    new_next = '0;
    for (int local_core = 0; local_core < LOCAL_CORES; local_core++) begin
      if (wake_next[local_core]) begin
        old_next = old_next | local_signature[local_core];
        new_next = new_next | pending_signature[local_core];
      end
    end
    wake_old_signature <= old_next;
    wake_new_signature <= new_next;
  end

  // state of the selected core
  // Fields that only a new request uses are selected by the candidate, and those
  // that only a wake-up uses by the wake-up pick, both straight from registers.
  always_comb begin
    core_held = 1'b0;
    core_descriptor = '0;
    core_type = '0;
    core_tag = '0;
    fresh_old_signature = '0;
    core_pending_type = '0;
    core_pending_tag = '0;
    core_op = '0;
    core_parity = 1'b0;
    core_kind = '0;
    for (int local_core = 0; local_core < LOCAL_CORES; local_core++) begin
      if (candidate_select[local_core]) begin
        core_held = core_held | held_valid[FIRST_CORE + local_core];
        fresh_old_signature = fresh_old_signature | local_signature[local_core];
      end
      if (select[local_core]) begin
        core_descriptor = core_descriptor | held_descriptor[FIRST_CORE + local_core];
        core_type = core_type | current_type[FIRST_CORE + local_core];
        core_tag = core_tag | current_tag[FIRST_CORE + local_core];
      end
      if (wake_pick[local_core]) begin
        core_pending_type = core_pending_type | pending_type[FIRST_CORE + local_core];
        core_pending_tag = core_pending_tag | pending_tag[FIRST_CORE + local_core];
        core_op = core_op | request_op[FIRST_CORE + local_core];
        core_parity = core_parity | parity[FIRST_CORE + local_core];
        core_kind = core_kind | kind[FIRST_CORE + local_core];
      end
    end
  end

  // what the request needs
  assign wake_release = (core_op != OP_SWITCH) && (core_kind == PARK_LEAVE);
  assign wake_new_type = wake_release ? TYPE_UNTAGGED : core_pending_type;

  always_comb begin
    if (fresh) begin
      op = candidate_op;
      release_work = (candidate_op != OP_SWITCH);
      new_type = release_work ? TYPE_UNTAGGED : candidate_type;
    end else begin
      op = core_op;
      release_work = wake_release;
      new_type = wake_new_type;
    end
    if (release_work) begin
      new_tag = '0;
    end else begin
      new_tag = fresh ? candidate_tag : core_pending_tag;
    end
  end

  // a wake-up leaves again only after NOT_HOLDER, since the others have left already
  assign leaves = fresh ? (core_type == TYPE_ORDERED || core_type == TYPE_ATOMIC) : (core_kind == PARK_LEAVE);
  assign joins = (new_type == TYPE_ORDERED) || (new_type == TYPE_ATOMIC);

  always_comb begin
    action = ADMIT_ENTRY;
    needs_entry = 1'b1;
    if (fresh && !core_held) begin
      action = ADMIT_NO_HELD;
      needs_entry = 1'b0;
    end else if (fresh && !leaves && !joins) begin
      action = release_work ? ADMIT_RELEASE_DONE : ADMIT_SWITCH_DONE;
      needs_entry = 1'b0;
    end
  end

  // a new request leaves at least one entry for every resume flag, so it needs
  // more free entries than flags: room[k] wherever at least k flags are set
  always_comb begin
    room_for_new = lane_room[0] && !resume_at_least[LANE_SIZE];
    for (int count = 1; count < LANE_SIZE; count++) begin
      room_for_new = room_for_new && (!resume_at_least[count] || lane_room[count]);
    end
  end

  assign entry_ok = fresh ? room_for_new : lane_room[0];
  assign act = (wake_found || candidate_valid) && (!needs_entry || entry_ok);
  assign take = fresh && act;

  // entry for the scoreboard
  assign entry_old_signature = wake_found ? wake_old_signature : fresh_old_signature;
  assign entry_old_bank = entry_old_signature[15:14];
  assign entry_old_set = entry_old_signature[13:7];

  // a new request's flow was hashed in its port register
  always_comb begin
    if (release_work) begin
      entry_new_signature = '0;
    end else if (fresh) begin
      entry_new_signature = candidate_signature;
    end else begin
      entry_new_signature = wake_new_signature;
    end
  end

  assign entry_new_bank = entry_new_signature[15:14];
  assign entry_new_set = entry_new_signature[13:7];

  assign entry_valid = act && needs_entry;
  assign entry_core = wake_found ? admit_core : candidate_core;
  assign entry_op = op;
  assign entry_release = release_work;
  assign entry_force = !fresh && (core_kind == PARK_FULL);
  assign entry_parity = !fresh && core_parity;
  assign entry_leave = leaves;
  assign entry_old_atomic = (core_type == TYPE_ATOMIC);
  assign entry_old_tag = core_tag;
  assign entry_join = joins;
  assign entry_new_atomic = (new_type == TYPE_ATOMIC);
  assign entry_new_tag = new_tag;
  assign entry_descriptor = core_descriptor;
  assign entry_after_leave = !entry_old_atomic || (entry_old_signature == entry_new_signature);

  // hazard fields for each group of scoreboard entries, from the port's copies of the candidate
  for (genvar group = 0; group < ENTRY_GROUPS; group++) begin : g_group
    logic [LOCAL_CORES-1:0] group_core_select;
    logic [1:0]             group_core_type;
    logic [15:0]            group_fresh_old;
    logic                   group_release;
    logic [1:0]             group_new_type;

    assign group_core_select = wake_found ? wake_pick : group_select[group];

    always_comb begin
      group_core_type = '0;
      group_fresh_old = '0;
      for (int local_core = 0; local_core < LOCAL_CORES; local_core++) begin
        if (group_core_select[local_core]) begin
          group_core_type = group_core_type | current_type[FIRST_CORE + local_core];
        end
        if (group_select[group][local_core]) begin
          group_fresh_old = group_fresh_old | local_signature[local_core];
        end
      end
    end

    assign group_release = fresh ? (group_op[group] != OP_SWITCH) : wake_release;
    assign group_new_type = !fresh ? wake_new_type : group_release ? TYPE_UNTAGGED : group_type[group];

    assign group_leave[group] = fresh ? (group_core_type == TYPE_ORDERED || group_core_type == TYPE_ATOMIC)
                                      : (core_kind == PARK_LEAVE);
    assign group_join[group] = (group_new_type == TYPE_ORDERED) || (group_new_type == TYPE_ATOMIC);
    assign group_old_signature[group] = wake_found ? wake_old_signature : group_fresh_old;
    assign group_new_signature[group] = group_release ? '0 : fresh ? group_signature[group] : wake_new_signature;
  end

  // events for the core state
  always_comb begin
    admit_core = candidate_core;
    if (wake_found) begin
      admit_core = '0;
      for (int local_core = 0; local_core < LOCAL_CORES; local_core++) begin
        if (wake_pick[local_core]) begin
          admit_core = admit_core | 6'(FIRST_CORE + local_core);
        end
      end
    end
  end

  assign admit_valid = act;
  assign admit_action = action;
  assign admit_fresh = fresh;
  assign admit_type = new_type;
  assign admit_tag = new_tag;

endmodule
