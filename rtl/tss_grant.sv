module tss_grant
  import tss_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        core_run,

  input  logic [PORTS-1:0]            fresh_valid,
  input  logic [PORTS-1:0][5:0]       fresh_core,
  input  logic [PORTS-1:0][1:0]       fresh_op,
  input  logic [PORTS-1:0][1:0]       fresh_status,
  input  logic [PORTS-1:0][1:0]       fresh_type,
  input  logic [PORTS-1:0][7:0]       fresh_tag,
  input  logic [PORTS-1:0][8:0]       fresh_descriptor,

  input  logic [CORES-1:0]            set,
  input  logic [CORES-1:0][1:0]       set_status,

  input  logic [CORES-1:0][1:0]       request_op,
  input  logic [CORES-1:0][1:0]       flow_type,
  input  logic [CORES-1:0][31:0]      flow_tag,
  input  logic [CORES-1:0][8:0]       held_descriptor,
  input  logic [CORES-1:0][14:0]      handle,
  input  logic [CORES-1:0][3:0]       group,

  output logic [PORTS-1:0]            grant_valid,
  output logic [PORTS-1:0][47:0]      grant_data,
  output logic [PORTS-1:0][5:0]       grant_core,
  output logic [2:0]                  switch_grants,
  output logic [2:0]                  get_work_grants,
  output logic [2:0]                  no_work_grants,
  output logic [2:0]                  release_grants
);

  localparam int LOCAL_CORES = CORES / PORTS;

  logic [CORES-1:0]           pending;
  logic [CORES-1:0][1:0]      pending_status;
  logic [PORTS-1:0]           port_pending;
  logic [PORTS-1:0][LOCAL_CORES-1:0] port_pick;
  logic [PORTS-1:0]           candidate;
  logic [PORTS-1:0]           send;
  logic [PORTS-1:0]           send_pending;
  logic [PORTS-1:0]           fresh_waits;
  logic [PORTS-1:0][47:0]     word;
  logic [PORTS-1:0][5:0]      word_core;

  logic [1:0]                 turn;
  logic [1:0]                 last_rotated;

  for (genvar port = 0; port < PORTS; port++) begin : g_port
    localparam int FIRST_CORE = port * LOCAL_CORES;

    logic [LOCAL_CORES-1:0] fresh_select;
    logic [LOCAL_CORES-1:0] select;
    logic [5:0]             core;
    logic [1:0]             op;
    logic [1:0]             status;
    logic [1:0]             type_value;
    logic [7:0]             tag;
    logic [8:0]             descriptor;
    logic [14:0]            work_handle;
    logic [3:0]             work_group;
    logic                   blank;

    tss_round_robin #(.WIDTH(LOCAL_CORES)) u_pick (
      .clk    (clk),
      .rst    (rst),
      .request(pending[FIRST_CORE +: LOCAL_CORES]),
      .advance(send_pending[port]),
      .found  (port_pending[port]),
      .grant  (port_pick[port])
    );

    always_comb begin
      for (int local_core = 0; local_core < LOCAL_CORES; local_core++) begin
        fresh_select[local_core] = (fresh_core[port] == 6'(FIRST_CORE + local_core));
      end
    end

    assign select = port_pending[port] ? port_pick[port] : fresh_select;

    // fields of the selected core
    always_comb begin
      core = '0;
      op = '0;
      status = '0;
      type_value = '0;
      tag = '0;
      descriptor = '0;
      work_handle = '0;
      work_group = '0;
      for (int local_core = 0; local_core < LOCAL_CORES; local_core++) begin
        if (select[local_core]) begin
          core = core | 6'(FIRST_CORE + local_core);
          op = op | request_op[FIRST_CORE + local_core];
          status = status | pending_status[FIRST_CORE + local_core];
          type_value = type_value | flow_type[FIRST_CORE + local_core];
          tag = tag | flow_tag[FIRST_CORE + local_core][7:0];
          descriptor = descriptor | held_descriptor[FIRST_CORE + local_core];
          work_handle = work_handle | handle[FIRST_CORE + local_core];
          work_group = work_group | group[FIRST_CORE + local_core];
        end
      end
      if (!port_pending[port]) begin
        op = fresh_op[port];
        status = fresh_status[port];
        type_value = fresh_type[port];
        tag = fresh_tag[port];
        descriptor = fresh_descriptor[port];
      end
    end

    // no-work and no-held grants carry only core, opcode and status
    assign blank = (status == STATUS_NO_WORK) || (status == STATUS_NO_HELD);

    always_comb begin
      word[port] = '0;
      word[port][47:42] = core;
      word[port][41:40] = op;
      word[port][39:38] = status;
      word_core[port] = core;
      if (!blank) begin
        word[port][35:27] = descriptor;
        if (op == OP_RELEASE) begin
          word[port][37:36] = TYPE_UNTAGGED;
        end else begin
          word[port][37:36] = type_value;
          word[port][7:0] = tag;
        end
        if (op == OP_GET_WORK) begin
          word[port][26:12] = work_handle;
          word[port][11:8] = work_group;
        end
      end
    end
  end

  assign candidate = port_pending | fresh_valid;

  // two ports a cycle at most, taken in turn from the port after the last one sent
  // the ports ahead of each port in this cycle's order come from the turn register alone,
  // so a late fresh grant passes only a two-of-three vote on its way to the port register
  logic [PORTS-1:0][PORTS-1:0] ahead;

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      for (int other = 0; other < PORTS; other++) begin
        ahead[port][other] = ((other - int'(turn)) & (PORTS - 1)) < ((port - int'(turn)) & (PORTS - 1));
      end
    end
  end

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      logic two_ahead;
      two_ahead = 1'b0;
      for (int first = 0; first < PORTS; first++) begin
        for (int second = first + 1; second < PORTS; second++) begin
          two_ahead = two_ahead || (ahead[port][first] && ahead[port][second] && candidate[first] && candidate[second]);
        end
      end
      send[port] = candidate[port] && !two_ahead;
    end
  end

  // the turn moves to the port after the last one sent
  always_comb begin
    last_rotated = '0;
    for (int position = 0; position < PORTS; position++) begin
      if (send[(int'(turn) + position) & (PORTS - 1)]) begin
        last_rotated = 2'(position);
      end
    end
  end

  assign send_pending = send & port_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      turn <= '0;
    end else if (|candidate) begin
      turn <= turn + last_rotated + 2'd1;
    end
  end

  // a fresh grant that cannot leave now waits with the others
  assign fresh_waits = fresh_valid & ~(send & ~port_pending);

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
    end else begin
      for (int core = 0; core < CORES; core++) begin
        int port;
        logic fresh_hit;
        port = core / LOCAL_CORES;
        fresh_hit = fresh_waits[port] && (fresh_core[port] == 6'(core));
        if (set[core] || fresh_hit) begin
          pending[core] <= 1'b1;
        end else if (send_pending[port] && port_pick[port][core % LOCAL_CORES]) begin
          pending[core] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int core = 0; core < CORES; core++) begin
      int port;
      port = core / LOCAL_CORES;
      if (set[core]) begin
        pending_status[core] <= set_status[core];
      end else if (fresh_waits[port] && (fresh_core[port] == 6'(core))) begin
        pending_status[core] <= fresh_status[port];
      end
    end
  end

  // grant port registers
  // valid is also cleared from the reset synchronizer output, so that no grant is offered
  // while core_rst is high. a grant chosen at that edge is lost with the reset.
  always_ff @(posedge clk) begin
    if (rst || !core_run) begin
      grant_valid <= '0;
    end else begin
      grant_valid <= send;
    end
  end

  // the data of the last grant stays on the port
  always_ff @(posedge clk) begin
    for (int port = 0; port < PORTS; port++) begin
      if (rst) begin
        grant_data[port] <= '0;
      end else if (send[port]) begin
        grant_data[port] <= word[port];
      end
      if (send[port]) begin
        grant_core[port] <= word_core[port];
      end
    end
  end

  // grant counts by opcode and status
  always_comb begin
    switch_grants = '0;
    get_work_grants = '0;
    no_work_grants = '0;
    release_grants = '0;
    for (int port = 0; port < PORTS; port++) begin
      if (grant_valid[port]) begin
        if (grant_data[port][41:40] == OP_SWITCH) begin
          switch_grants = switch_grants + 3'd1;
        end
        if (grant_data[port][41:40] == OP_GET_WORK) begin
          get_work_grants = get_work_grants + 3'd1;
        end
        if (grant_data[port][41:40] == OP_GET_WORK && grant_data[port][39:38] == STATUS_NO_WORK) begin
          no_work_grants = no_work_grants + 3'd1;
        end
        if (grant_data[port][41:40] == OP_RELEASE) begin
          release_grants = release_grants + 3'd1;
        end
      end
    end
  end

endmodule
