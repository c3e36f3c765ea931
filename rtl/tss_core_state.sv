module tss_core_state
  import tss_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  input  logic [PORTS-1:0]              accept_valid,
  input  logic [PORTS-1:0][5:0]         accept_core,
  input  logic [PORTS-1:0][1:0]         accept_op,
  input  logic [PORTS-1:0]              sent_valid,
  input  logic [PORTS-1:0][5:0]         sent_core,

  input  logic [PORTS-1:0]              admit_valid,
  input  logic [PORTS-1:0][5:0]         admit_core,
  input  logic [PORTS-1:0][2:0]         admit_action,
  input  logic [PORTS-1:0]              admit_fresh,
  input  logic [PORTS-1:0][1:0]         admit_type,
  input  logic [PORTS-1:0][31:0]        admit_tag,

  input  logic [PORTS-1:0]              finish_valid,
  input  logic [PORTS-1:0][5:0]         finish_core,
  input  logic [PORTS-1:0][2:0]         finish_action,
  input  logic [PORTS-1:0][1:0]         finish_type,
  input  logic [PORTS-1:0][31:0]        finish_tag,
  input  logic [PORTS-1:0]              finish_parity,

  input  logic                          promote_valid,
  input  logic                          promote_waiting,
  input  logic [5:0]                    promote_core,
  input  logic                          retry_valid,
  input  logic [5:0]                    retry_core,

  input  logic                          take_valid,
  input  logic [5:0]                    take_core,
  input  logic                          take_found,
  input  logic [8:0]                    take_descriptor,
  input  logic                          take_parity,
  input  logic                          work_valid,
  input  logic [5:0]                    work_core,
  input  logic [1:0]                    work_type,
  input  logic [31:0]                   work_tag,
  input  logic [14:0]                   work_handle,
  input  logic [3:0]                    work_group,
  input  logic                          work_parity,

  output logic [CORES-1:0]              busy,
  output logic [CORES-1:0]              held_valid,
  output logic [CORES-1:0][8:0]         held_descriptor,
  output logic [CORES-1:0][1:0]         current_type,
  output logic [CORES-1:0][31:0]        current_tag,
  output logic [CORES-1:0][15:0]        current_signature,
  output logic [CORES-1:0][1:0]         pending_type,
  output logic [CORES-1:0][31:0]        pending_tag,
  output logic [CORES-1:0][14:0]        handle,
  output logic [CORES-1:0][3:0]         group,
  output logic [CORES-1:0][1:0]         request_op,
  output logic [CORES-1:0]              parity,
  output logic [CORES-1:0]              resume,
  output logic [CORES-1:0]              parked,
  output logic [CORES-1:0][1:0]         kind,

  output logic                          free_valid,
  output logic [8:0]                    free_descriptor,
  output logic                          select_valid,
  output logic [5:0]                    select_core,

  output logic [CORES-1:0]              grant_set,
  output logic [CORES-1:0][1:0]         grant_status
);

  localparam int LOCAL_CORES = CORES / PORTS;

  logic [CORES-1:0] free_pending;
  logic [CORES-1:0] waiting;
  logic [CORES-1:0] free_sweep;
  logic [CORES-1:0] free_upper;
  logic             free_upper_found;
  logic [CORES-1:0] free_any;
  logic             free_found;
  logic [CORES-1:0] free_pick;
  logic             free_chosen_valid;
  logic [CORES-1:0] free_chosen;

  // finish tags of each port, one cycle late, for the current tags
  logic [PORTS-1:0][31:0] finish_tag_late;

  always_ff @(posedge clk) begin
    finish_tag_late <= finish_tag;
  end

  // release engine, one descriptor back to the free list per cycle
  // the pick is the first pending core at or above a pointer that moves on by one core
  // every cycle, so that the pointer does not wait for the pick; the pick is registered
  // before the descriptor, the work selection and the grant are taken from it
  tss_find_first #(.WIDTH(CORES)) u_free_upper (
    .request(free_pending & free_sweep),
    .found  (free_upper_found),
    .first  (free_upper),
    .index  ()
  );

  tss_find_first #(.WIDTH(CORES)) u_free_any (
    .request(free_pending),
    .found  (free_found),
    .first  (free_any),
    .index  ()
  );

  assign free_pick = free_upper_found ? free_upper : free_any;

  always_ff @(posedge clk) begin
    if (rst) begin
      free_sweep <= '1;
      free_chosen_valid <= 1'b0;
    end else begin
      free_sweep <= (free_sweep[CORES-1:1] == '0) ? '1 : (free_sweep << 1);
      free_chosen_valid <= free_found;
    end
  end

  always_ff @(posedge clk) begin
    free_chosen <= free_pick;
  end

  always_comb begin
    free_descriptor = '0;
    for (int core = 0; core < CORES; core++) begin
      free_descriptor = free_descriptor | ({9{free_chosen[core]}} & held_descriptor[core]);
    end
  end

  assign free_valid = free_chosen_valid;

  // a GET_WORK that has released its work goes on to the work selection
  always_comb begin
    select_core = '0;
    select_valid = 1'b0;
    for (int core = 0; core < CORES; core++) begin
      if (free_chosen_valid && free_chosen[core] && request_op[core] == OP_GET_WORK) begin
        select_valid = 1'b1;
        select_core = select_core | 6'(core);
      end
    end
  end

  for (genvar core = 0; core < CORES; core++) begin : g_core
    localparam int PORT = core / LOCAL_CORES;

    logic accept_hit;
    logic sent_hit;
    logic admit_hit;
    logic finish_hit;
    logic promote_hit;
    logic retry_hit;
    logic take_hit;
    logic work_hit;
    logic fresh_admit;
    logic wake_admit;
    logic join_fire;
    logic work_untagged;
    logic current_write;
    logic current_write_late;
    logic pending_write;
    logic work_write;
    logic current_clock;
    logic pending_clock;
    logic work_clock;

    assign accept_hit = accept_valid[PORT] && (accept_core[PORT] == 6'(core));
    assign sent_hit = sent_valid[PORT] && (sent_core[PORT] == 6'(core));
    assign admit_hit = admit_valid[PORT] && (admit_core[PORT] == 6'(core));
    assign finish_hit = finish_valid[PORT] && (finish_core[PORT] == 6'(core));
    assign promote_hit = promote_valid && (promote_core == 6'(core));

    assign retry_hit = retry_valid && (retry_core == 6'(core));
    assign take_hit = take_valid && (take_core == 6'(core));
    assign work_hit = work_valid && (work_core == 6'(core));
    assign fresh_admit = admit_hit && admit_fresh[PORT];
    assign wake_admit = admit_hit && !admit_fresh[PORT];
    assign work_untagged = (work_type == TYPE_UNTAGGED);
    assign join_fire = parked[core] && resume[core] && (kind[core] == PARK_JOIN);

    // flow fields, clock-gated per core
    assign current_write = finish_hit && (finish_action[PORT] == FINISH_GRANT
                                          || finish_action[PORT] == FINISH_PARK_JOIN);
    assign pending_write = fresh_admit || work_hit;
    assign work_write = work_hit;

    // the current tag is written a cycle after the finish, which is before any admission
    // of the core can read it
    always_ff @(posedge clk) begin
      if (rst) begin
        current_write_late <= 1'b0;
      end else begin
        current_write_late <= current_write;
      end
    end

    tss_clock_gate u_current_gate (
      .clk      (clk),
      .enable   (current_write_late),
      .scan_en  (scan_en),
      .gated_clk(current_clock)
    );

    tss_clock_gate u_pending_gate (
      .clk      (clk),
      .enable   (pending_write),
      .scan_en  (scan_en),
      .gated_clk(pending_clock)
    );

    tss_clock_gate u_work_gate (
      .clk      (clk),
      .enable   (work_write),
      .scan_en  (scan_en),
      .gated_clk(work_clock)
    );

    logic [31:0] stored_current;
    logic [8:0]  stored_current_mix;
    logic [15:0] finish_signature;
    logic [33:0] stored_pending;
    logic [18:0] stored_work;

    // the current flow's signature is hashed on the way in and stored with the tag, so that
    // admission's hazard compares start from a register; its top seven bits are the tag's own
    tss_hash u_current_hash (
      .tag      (finish_tag_late[PORT]),
      .bank     (),
      .set      (),
      .signature(finish_signature)
    );

    // the current tag matters only while the current type is tagged
    always_ff @(posedge current_clock) begin
      stored_current <= finish_tag_late[PORT];
      stored_current_mix <= finish_signature[15:7];
    end

    // the data is chosen by the early work strobe, so the late admission reaches only the gate
    always_ff @(posedge pending_clock) begin
      if (work_hit) begin
        stored_pending <= {work_type, work_tag};
      end else begin
        stored_pending <= {admit_type[PORT], admit_tag[PORT]};
      end
    end

    always_ff @(posedge work_clock) begin
      stored_work <= {work_handle, work_group};
    end

    assign current_tag[core] = stored_current;
    assign current_signature[core] = {stored_current_mix, stored_current[31:25]};
    assign {pending_type[core], pending_tag[core]} = stored_pending;
    assign {handle[core], group[core]} = stored_work;

    // request bookkeeping
    always_ff @(posedge clk) begin
      if (rst) begin
        busy[core] <= 1'b0;
        held_valid[core] <= 1'b0;
        parity[core] <= 1'b0;
        waiting[core] <= 1'b0;
        resume[core] <= 1'b0;
        parked[core] <= 1'b0;
        kind[core] <= PARK_JOIN;
        free_pending[core] <= 1'b0;
        current_type[core] <= TYPE_UNTAGGED;
      end else begin
        if (current_write) begin
          current_type[core] <= finish_type[PORT];
        end else if ((finish_hit && (finish_action[PORT] == FINISH_RELEASE || finish_action[PORT] == FINISH_PARK_FULL))
                     || (work_hit && work_untagged)
                     || (admit_hit && admit_action[PORT] != ADMIT_ENTRY && admit_action[PORT] != ADMIT_NO_HELD)) begin
          current_type[core] <= TYPE_UNTAGGED;
        end

        if (accept_hit) begin
          busy[core] <= 1'b1;
        end else if (sent_hit) begin
          busy[core] <= 1'b0;
        end

        if ((admit_hit && admit_action[PORT] == ADMIT_RELEASE_DONE)
            || (finish_hit && finish_action[PORT] == FINISH_RELEASE)) begin
          held_valid[core] <= 1'b0;
        end else if (take_hit) begin
          held_valid[core] <= take_found;
        end

        if (accept_hit) begin
          parity[core] <= 1'b0;
        end else if (finish_hit) begin
          parity[core] <= finish_parity[PORT];
        end else if (take_hit) begin
          parity[core] <= parity[core] || take_parity;
        end else if (work_hit) begin
          parity[core] <= parity[core] || work_parity;
        end

        // a request that parks after its promotion, or in the same cycle, is woken already
        if (promote_hit) begin
          waiting[core] <= 1'b0;
        end else if (finish_hit && !resume[core] && (finish_action[PORT] == FINISH_PARK_LEAVE
                                                     || finish_action[PORT] == FINISH_PARK_JOIN)) begin
          waiting[core] <= 1'b1;
        end

        if ((promote_hit && (waiting[core] || promote_waiting)) || retry_hit || (work_hit && !work_untagged)) begin
          resume[core] <= 1'b1;
        end else if ((wake_admit && admit_action[PORT] == ADMIT_ENTRY) || join_fire) begin
          resume[core] <= 1'b0;
        end

        if (finish_hit && finish_action[PORT] == FINISH_PARK_LEAVE) begin
          parked[core] <= 1'b1;
          kind[core] <= PARK_LEAVE;
        end else if (finish_hit && finish_action[PORT] == FINISH_PARK_JOIN) begin
          parked[core] <= 1'b1;
          kind[core] <= PARK_JOIN;
        end else if (finish_hit && finish_action[PORT] == FINISH_PARK_FULL) begin
          parked[core] <= 1'b1;
          kind[core] <= PARK_FULL;
        end else if (work_hit && !work_untagged) begin
          parked[core] <= 1'b1;
          kind[core] <= PARK_SELECT;
        end else if ((wake_admit && admit_action[PORT] == ADMIT_ENTRY) || join_fire) begin
          parked[core] <= 1'b0;
        end

        if ((admit_hit && admit_action[PORT] == ADMIT_RELEASE_DONE)
            || (finish_hit && finish_action[PORT] == FINISH_RELEASE)) begin
          free_pending[core] <= 1'b1;
        end else if (free_pick[core]) begin
          free_pending[core] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (accept_hit) begin
        request_op[core] <= accept_op[PORT];
      end
      if (take_hit && take_found) begin
        held_descriptor[core] <= take_descriptor;
      end
    end

    // grants that need no scoreboard entry, or leave one late
    always_comb begin
      grant_set[core] = 1'b0;
      grant_status[core] = STATUS_OK;
      if (admit_hit && admit_action[PORT] == ADMIT_NO_HELD) begin
        grant_set[core] = 1'b1;
        grant_status[core] = STATUS_NO_HELD;
      end else if (admit_hit && admit_action[PORT] == ADMIT_SWITCH_DONE) begin
        grant_set[core] = 1'b1;
      end else if (free_chosen_valid && free_chosen[core] && request_op[core] == OP_RELEASE) begin
        grant_set[core] = 1'b1;
        grant_status[core] = parity[core] ? STATUS_PARITY : STATUS_OK;
      end else if (join_fire) begin
        grant_set[core] = 1'b1;
        grant_status[core] = parity[core] ? STATUS_PARITY : STATUS_OK;
      end else if (take_hit && !take_found) begin
        grant_set[core] = 1'b1;
        grant_status[core] = STATUS_NO_WORK;
      end else if (work_hit && work_untagged) begin
        grant_set[core] = 1'b1;
        grant_status[core] = (parity[core] || work_parity) ? STATUS_PARITY : STATUS_OK;
      end
    end
  end

endmodule
