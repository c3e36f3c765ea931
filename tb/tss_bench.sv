`timescale 1ns / 1ps

package tss_bench_pkg;

  import tss_pkg::*;
  import tss_ref_model_pkg::*;

  localparam int ERROR_LIMIT = 10;
  localparam int PENDING_LIMIT = 4000;
  localparam int RESET_SETTLE = 8;
  localparam int RESET_TAKES_HOLD = 3;
  localparam int NO_HELD_LATENCY = 2;
  localparam int NO_WORK_LATENCY = 6;
  localparam int ORDER_LEAD = 400;
  localparam int ORDER_TURNS = 8;
  localparam int ORDER_FLOW_TRIALS = 80;
  localparam int READY_LIMIT = 200;
  localparam int LATENCY_LIMIT = 13;
  localparam real RING_PERIOD_NS = 5.0;
  localparam int RING_SETTLE = 4;
  localparam int RING_RESPONSE_LIMIT = 32;
  localparam int RING_WAIT_LIMIT = 64;

  // at least the places of a queue of all 64 cores that the context RAM has
  localparam int SELECT_ROUNDS = 66;

  localparam int PHASE_RUNNING = 0;
  localparam int PHASE_RESET = 1;
  localparam int PHASE_INIT = 2;

  localparam int TRAFFIC_NONE = 0;
  localparam int TRAFFIC_WORKLOAD = 1;
  localparam int TRAFFIC_RANDOM = 2;
  localparam int TRAFFIC_DRAIN = 3;

  localparam int RING_ANSWERED = 0;
  localparam int RING_PASSED = 1;
  localparam int RING_SILENT = 2;

typedef int int_queue[$];

typedef struct {
  int core;
  longint edge_number;
  logic [47:0] word;
} grant_entry_t;

class tss_bench;

  // bench state
  virtual tss_tb_if vif;
  tss_ref_model model;
  string test_name;
  string part_name;
  int seed;
  int errors;
  longint cycle;
  int core_phase;
  longint reset_edge;
  bit ready_seen [PORTS + 1];
  longint first_ready_edge [PORTS + 1];
  bit ready_late;
  logic [47:0] port_grant [PORTS];
  int traffic;
  bit workload_switches;
  bit workload_distinct;
  logic [63:0] port_queue [PORTS][$];
  logic [63:0] add_queue[$];
  int queued [CORES];
  int frozen [CORES];
  int release_on_accept [CORES];
  logic [63:0] on_grant[$];
  int get_work_again [CORES];
  longint accept_edge [CORES];
  int requests_acted;
  longint last_add_edge;
  longint random_edge_limit;
  logic [14:0] next_handle;
  logic [63:0] random_state;
  bit tag_used [logic [31:0]];
  int latency_max;
  int traffic_issue_percent;
  int add_groups;
  int ready_low_cycles;
  int add_low_run;
  int random_wide;
  bit random_ring_on;
  logic [31:0] pool_tag [$];
  logic [1:0] pool_kind [$];
  bit steady [CORES];
  int churn_guard;
  int lost_requests;
  int lost_adds;
  grant_entry_t grant_log [$];
  bit grant_logging;
  int seeds [$];

  function void fail(string message);
    errors++;
    $display("ERROR %0t edge %0d: %s", $realtime, cycle, message);
  endfunction

  // own pseudo-random numbers, so that a seed repeats a run
  function logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0] ^ random_state[63:32];
  endfunction

  function int random_below(int limit);
    return int'({1'b0, random32()} % limit);
  endfunction

  // unused tags of a chosen bank and set
  function logic [31:0] fresh_tag(int bank = -1, int set = -1);
    logic [31:0] tag;
    forever begin
      tag = random32();
      if (tag_used.exists(tag)) begin
        continue;
      end
      if (bank >= 0 && tag_bank(tag) != bank) begin
        continue;
      end
      if (set >= 0 && tag_set(tag) != set) begin
        continue;
      end
      break;
    end
    tag_used[tag] = 1;
    return tag;
  endfunction

  // a tag whose signature no live flow has, in a set with a free way
  function logic [31:0] roomy_tag();
    logic [31:0] tag;
    int crowd;
    bit clash;
    forever begin
      tag = random32();
      crowd = 0;
      clash = 0;
      foreach (model.live[i]) begin
        logic [31:0] other;
        other = model.members[model.live[i]].flow[31:0];
        if (tag_signature(other) == tag_signature(tag)) begin
          clash = 1;
        end
        if (hash_index(other) == hash_index(tag)) begin
          crowd++;
        end
      end
      if (!clash && crowd < 3) begin
        return tag;
      end
    end
  endfunction

  function logic [63:0] request_word(int core, logic [1:0] opcode, logic [1:0] kind = 2'd0, logic [31:0] tag = 32'd0);
    logic [5:0] core_field;
    core_field = 6'(core);
    return {opcode, core_field, 22'd0, kind, tag};
  endfunction

  function logic [63:0] add_word(int group, logic [1:0] kind, logic [31:0] tag, logic [14:0] handle);
    logic [3:0] group_field;
    group_field = 4'(group);
    return {handle, group_field, 11'd0, kind, tag};
  endfunction

  function bit ports_idle();
    for (int q = 0; q < PORTS; q++) begin
      if (port_queue[q].size() != 0) begin
        return 0;
      end
    end
    return add_queue.size() == 0;
  endfunction

  function void push_request(int port, logic [63:0] word);
    int core;
    core = int'(word[61:56]);
    port_queue[port].push_back(word);
    if (core < CORES && core / 12 == port) begin
      queued[core]++;
    end
  endfunction

  function void take_grant(int port, logic [47:0] word);
    int core;
    logic [63:0] next;
    core = int'(word[47:42]);
    model.grant(cycle - 1, port, word);
    if (grant_logging) begin
      grant_log.push_back('{core, cycle - 1, word});
    end
    if (core < CORES && get_work_again[core] > 0 && word[41:40] == OP_GET_WORK) begin
      get_work_again[core]--;
      push_request(core / 12, request_word(core, OP_GET_WORK));
    end
    foreach (on_grant[i]) begin
      if (int'(on_grant[i][61:56]) == core) begin
        next = on_grant[i];
        on_grant.delete(i);
        push_request(core / 12, next);
        break;
      end
    end
    if (traffic == TRAFFIC_WORKLOAD && workload_switches && core < CORES && !steady[core] && word[41:40] == OP_SWITCH) begin
      push_request(core / 12, request_word(core, OP_SWITCH, TYPE_ATOMIC, workload_tag()));
    end
  endfunction

  function logic [31:0] workload_tag();
    logic [31:0] tag;
    if (workload_distinct) begin
      return roomy_tag();
    end
    do begin
      tag = random32();
    end while (int'(hash_index(tag)) == churn_guard);
    return tag;
  endfunction

  function void take_request(int port, logic [63:0] word);
    int core;
    int result;
    core = int'(word[61:56]);
    if (port_queue[port].size() != 0) begin
      void'(port_queue[port].pop_front());
    end
    result = model.request(cycle, $realtime, port, word);
    if (core < CORES && core / 12 == port) begin
      if (queued[core] > 0) begin
        queued[core]--;
      end
      if (result == REQUEST_ACTED) begin
        accept_edge[core] = cycle;
        requests_acted++;
      end
      if (queued[core] == 0 && release_on_accept[core] >= 0) begin
        frozen[release_on_accept[core]]--;
        release_on_accept[core] = -1;
      end
    end
  endfunction

  function void lose_request(int port);
    logic [63:0] word;
    int core;
    word = port_queue[port].pop_front();
    core = int'(word[61:56]);
    if (core < CORES && core / 12 == port && queued[core] > 0) begin
      queued[core]--;
    end
  endfunction

  function void take_add(logic [63:0] word);
    if (add_queue.size() != 0) begin
      void'(add_queue.pop_front());
    end
    void'(model.add(cycle, word));
    last_add_edge = cycle;
  endfunction

  // random traffic
  function logic [63:0] malformed_word(int port, int core);
    int other;
    case (random_below(5))
      0: return {2'd0, 6'(core), 22'd0, 2'(random_below(3)), random32()};
      1: return request_word(core, OP_SWITCH, 2'd3, random32());
      2: begin
        logic [63:0] word;
        word = request_word(core, 2'(1 + random_below(3)), 2'(random_below(3)), random32());
        word[34 + random_below(22)] = 1'b1;
        return word;
      end
      3: return request_word(48 + random_below(16), 2'(1 + random_below(3)), TYPE_ATOMIC, random32());
      default: begin
        other = ((port + 1 + random_below(3)) % PORTS) * 12 + random_below(12);
        if (model.pending[other] || queued[other] != 0) begin
          return request_word(48 + random_below(16), OP_RELEASE);
        end
        return request_word(other, 2'(1 + random_below(3)), TYPE_ORDERED, random32());
      end
    endcase
  endfunction

  function void random_flow(output logic [1:0] kind, output logic [31:0] tag);
    int index;
    // untagged work may carry the tag of a live flow, which it must not touch
    if (random_below(100) < 12) begin
      kind = TYPE_UNTAGGED;
      tag = random_below(2) == 0 ? pool_tag[random_below(pool_tag.size())] : random32();
      return;
    end
    index = random_below(pool_tag.size());
    tag = pool_tag[index];
    kind = random_wide != 0 ? pool_kind[index] : 2'(random_below(2));
  endfunction

  // A second request from a core can only be known to be dropped while its
  // first one waits, so the first joins an atomic flow whose holder sends
  // nothing until the second has been taken.
  function bit random_duplicate(int port, int core);
    int candidates[$];
    int record;
    int holder;
    logic [63:0] second;
    foreach (model.live[i]) begin
      record = model.live[i];
      holder = model.members[record].core;
      if (model.members[record].flow[33:32] == TYPE_ATOMIC && model.members[record].granted
          && !model.members[record].leaving && holder != core && !model.pending[holder]
          && queued[holder] == 0 && frozen[holder] == 0) begin
        candidates.push_back(record);
      end
    end
    if (candidates.size() == 0) begin
      return 0;
    end
    record = candidates[random_below(candidates.size())];
    holder = model.members[record].core;
    push_request(port, request_word(core, OP_SWITCH, TYPE_ATOMIC, model.members[record].flow[31:0]));
    second = request_word(core, 2'(1 + random_below(3)), 2'(random_below(3)), random32());
    push_request(port, second);
    frozen[holder]++;
    release_on_accept[core] = holder;
    return 1;
  endfunction

  function void random_request(int port);
    int core;
    int pick;
    logic [1:0] kind;
    logic [31:0] tag;
    core = port * 12 + random_below(12);
    if (model.pending[core] || queued[core] != 0 || frozen[core] != 0) begin
      return;
    end
    pick = random_below(100);
    if (model.holds[core]) begin
      if (pick < 50) begin
        random_flow(kind, tag);
        push_request(port, request_word(core, OP_SWITCH, kind, tag));
      end else if (pick < 56 && model.held_kind[core] != TYPE_UNTAGGED) begin
        push_request(port, request_word(core, OP_SWITCH, model.held_kind[core], model.held_tag[core]));
      end else if (pick < 70) begin
        push_request(port, request_word(core, OP_GET_WORK, 2'(random_below(4)), random32()));
      end else if (pick < 88) begin
        push_request(port, request_word(core, OP_RELEASE, 2'(random_below(4)), random32()));
      end else if (pick < 93) begin
        push_request(port, malformed_word(port, core));
      end else if (!random_duplicate(port, core)) begin
        push_request(port, request_word(core, OP_RELEASE));
      end
    end else begin
      if (pick < 65) begin
        push_request(port, request_word(core, OP_GET_WORK));
      end else if (pick < 75) begin
        random_flow(kind, tag);
        push_request(port, request_word(core, OP_SWITCH, kind, tag));
      end else if (pick < 85) begin
        push_request(port, request_word(core, OP_RELEASE));
      end else if (pick < 92) begin
        push_request(port, malformed_word(port, core));
      end
    end
  endfunction

  function void random_add();
    logic [1:0] kind;
    logic [31:0] tag;
    logic [63:0] word;
    random_flow(kind, tag);
    word = add_word(random_below(add_groups), kind, tag, next_handle);
    next_handle++;
    case (random_below(40))
      0: word[33:32] = 2'd3;
      1: word[34 + random_below(11)] = 1'b1;
      default: ;
    endcase
    add_queue.push_back(word);
  endfunction

  function void random_step();
    if (cycle >= random_edge_limit) begin
      traffic = TRAFFIC_DRAIN;
      return;
    end
    for (int q = 0; q < PORTS; q++) begin
      if (port_queue[q].size() < 2 && random_below(100) < traffic_issue_percent) begin
        random_request(q);
      end
    end
    if (add_queue.size() == 0 && model.items.size() < 24 && random_below(100) < 25) begin
      random_add();
    end
  endfunction

  function void drain_step();
    for (int c = 0; c < CORES; c++) begin
      if (model.holds[c] && !model.pending[c] && queued[c] == 0 && frozen[c] == 0
          && port_queue[c / 12].size() < 2) begin
        push_request(c / 12, request_word(c, OP_RELEASE));
      end
    end
  endfunction

  // core clock
  function void core_edge();
    int grants_now;
    cycle = cycle + 1;
    model.now = cycle;
    if (errors + model.errors >= ERROR_LIMIT) begin
      finish_run();
    end
    if (core_phase == PHASE_RESET) begin
      if (cycle - reset_edge > RESET_TAKES_HOLD) begin
        for (int q = 0; q < PORTS; q++) begin
          if (vif.grant_valid[q] !== 1'b0) begin
            fail($sformatf("grant%0d_valid at edge %0d after rst_n fell, in the core reset", q, cycle - reset_edge));
          end
        end
      end
      if (cycle - reset_edge > RESET_SETTLE) begin
        for (int q = 0; q < PORTS; q++) begin
          if (vif.req_ready[q] !== 1'b0) begin
            fail($sformatf("req%0d_ready is not low during the core reset", q));
          end
          if (vif.grant_data[q] !== 48'd0) begin
            fail($sformatf("grant%0d_data is %012h during the core reset", q, vif.grant_data[q]));
          end
        end
        if (vif.add_ready !== 1'b0) begin
          fail("add_ready is not low during the core reset");
        end
      end

      // words taken before the core reset takes hold are lost
      for (int q = 0; q < PORTS; q++) begin
        if (vif.req_valid[q] === 1'b1 && vif.req_ready[q] === 1'b1) begin
          if (cycle - reset_edge > RESET_TAKES_HOLD) begin
            fail($sformatf("req%0d transfer at edge %0d after rst_n fell, in the core reset", q, cycle - reset_edge));
          end
          if (port_queue[q].size() != 0) begin
            lose_request(q);
          end
          lost_requests++;
        end
      end
      if (vif.add_valid === 1'b1 && vif.add_ready === 1'b1) begin
        if (cycle - reset_edge > RESET_TAKES_HOLD) begin
          fail($sformatf("work-add transfer at edge %0d after rst_n fell, in the core reset", cycle - reset_edge));
        end
        if (add_queue.size() != 0) begin
          void'(add_queue.pop_front());
        end
        lost_adds++;
      end
    end else begin
      if (core_phase == PHASE_INIT && cycle - reset_edge <= RESET_TAKES_HOLD) begin
        for (int q = 0; q < PORTS; q++) begin
          if (vif.req_valid[q] === 1'b1 && vif.req_ready[q] === 1'b1) begin
            fail($sformatf("req%0d transfer at edge %0d after rst_n rose, in the core reset", q, cycle - reset_edge));
          end
        end
        if (vif.add_valid === 1'b1 && vif.add_ready === 1'b1) begin
          fail($sformatf("work-add transfer at edge %0d after rst_n rose, in the core reset", cycle - reset_edge));
        end
      end
      if (core_phase == PHASE_INIT) begin
        for (int q = 0; q < PORTS; q++) begin
          if (vif.req_ready[q] === 1'b1 && !ready_seen[q]) begin
            ready_seen[q] = 1;
            first_ready_edge[q] = cycle;
          end
        end
        if (vif.add_ready === 1'b1 && !ready_seen[PORTS]) begin
          ready_seen[PORTS] = 1;
          first_ready_edge[PORTS] = cycle;
        end
        if (ready_seen[0] && ready_seen[1] && ready_seen[2] && ready_seen[3] && ready_seen[PORTS]) begin
          core_phase = PHASE_RUNNING;
        end else if (cycle - reset_edge > READY_LIMIT && !ready_late) begin
          fail($sformatf("ports not ready %0d cycles after the core reset ends", READY_LIMIT));
          ready_late = 1;
        end
      end
      if (core_phase == PHASE_RUNNING) begin
        for (int q = 0; q < PORTS; q++) begin
          if (vif.req_ready[q] === 1'b0) begin
            ready_low_cycles++;
          end
        end

        // add_ready low for single cycles only
        if (vif.add_ready === 1'b0 && model.free_descriptors() >= 2) begin
          add_low_run++;
          if (add_low_run == 2) begin
            fail($sformatf("add_ready low for two cycles with %0d descriptors free", model.free_descriptors()));
          end
        end else begin
          add_low_run = 0;
        end
      end
      for (int c = 0; c < CORES; c++) begin
        if (model.pending[c] && cycle - model.request_edge[c] == PENDING_LIMIT) begin
          fail($sformatf("core %0d waits %0d cycles for its grant", c, PENDING_LIMIT));
        end
      end
      grants_now = 0;
      for (int q = 0; q < PORTS; q++) begin
        if (vif.grant_valid[q] === 1'b1) begin
          grants_now++;
          port_grant[q] = vif.grant_data[q];
          take_grant(q, vif.grant_data[q]);
        end else if (vif.grant_valid[q] !== 1'b0) begin
          fail($sformatf("grant%0d_valid is unknown", q));
        end else if (vif.grant_data[q] !== port_grant[q]) begin
          fail($sformatf("idle grant%0d_data is %012h, the port's last grant was %012h", q, vif.grant_data[q], port_grant[q]));
          port_grant[q] = vif.grant_data[q];
        end
      end
      if (grants_now > 2) begin
        fail($sformatf("%0d grants in one cycle", grants_now));
      end
      for (int q = 0; q < PORTS; q++) begin
        if (vif.req_valid[q] === 1'b1 && vif.req_ready[q] === 1'b1) begin
          take_request(q, vif.req_data[q]);
        end
      end
      if (vif.add_valid === 1'b1 && vif.add_ready === 1'b1) begin
        take_add(vif.add_data);
      end
      case (traffic)
        TRAFFIC_RANDOM: random_step();
        TRAFFIC_DRAIN: drain_step();
        default: ;
      endcase
    end
    for (int q = 0; q < PORTS; q++) begin
      vif.req_valid[q] <= port_queue[q].size() != 0;
      vif.req_data[q] <= port_queue[q].size() != 0 ? port_queue[q][0] : 64'd0;
    end
    vif.add_valid <= add_queue.size() != 0;
    vif.add_data <= add_queue.size() != 0 ? add_queue[0] : 64'd0;
  endfunction

  // register ring
  typedef struct {
    logic [15:0] header;
    logic [15:0] data;
    realtime at;
  } ring_packet_t;

  logic [15:0] ring_flits[$];
  ring_packet_t ring_packets[$];
  bit ring_checking;
  bit ring_in_reset;
  int ring_reset_edges;
  int ring_since_release;
  int ring_drive_from;
  bit ring_waiting;
  bit ring_lock;
  bit ring_sent;
  realtime ring_sent_at;
  bit ring_have_header;
  logic [15:0] ring_header;
  realtime ring_header_at;
  int ring_mask_word;
  logic [15:0] ring_mask_value;

  function void ring_edge();
    if (vif.ring_rst_n === 1'b1) begin
      if (ring_since_release < 1000000) begin
        ring_since_release++;
      end
    end else begin
      ring_reset_edges++;
    end
    if (ring_in_reset) begin
      if (ring_reset_edges > RING_SETTLE && vif.ring_out_valid === 1'b1) begin
        fail("ring_out_valid during the ring reset");
      end
    end else if (ring_checking) begin
      if (vif.ring_out_valid === 1'b1) begin
        if (!ring_have_header) begin
          ring_have_header = 1;
          ring_header = vif.ring_out_data;
          ring_header_at = $realtime;
        end else begin
          ring_packets.push_back('{ring_header, vif.ring_out_data, ring_header_at});
          ring_have_header = 0;
          if (!ring_waiting) begin
            fail($sformatf("ring packet %04h %04h with no access outstanding", ring_header, vif.ring_out_data));
          end
        end
      end else if (vif.ring_out_valid !== 1'b0) begin
        fail("ring_out_valid is unknown");
      end else if (ring_have_header) begin
        fail($sformatf("ring packet %04h has no data flit", ring_header));
        ring_have_header = 0;
      end
    end
    if (ring_flits.size() != 0 && !ring_in_reset && ring_since_release >= ring_drive_from) begin
      if (ring_flits.size() % 2 == 0) begin
        ring_sent_at = $realtime + RING_PERIOD_NS;
        ring_sent = 1;
        if (ring_mask_word >= 0) begin
          model.mask_write_begin(ring_mask_word, ring_mask_value);
        end
      end
      vif.ring_in_valid <= 1'b1;
      vif.ring_in_data <= ring_flits.pop_front();
    end else begin
      vif.ring_in_valid <= 1'b0;
      vif.ring_in_data <= 16'd0;
    end
  endfunction

  task ring_access(input bit write, input int node, input int address, input logic [15:0] data,
                             output int outcome, output logic [1:0] status, output logic [15:0] value);
    logic [15:0] header;
    realtime sent;
    int generation;
    int mask_word;
    ring_packet_t packet;
    while (ring_lock) begin
      @(posedge vif.ring_clk);
    end
    ring_lock = 1;
    header = {1'b0, write, 2'b00, 4'(node), 8'(address)};
    mask_word = (write && node == int'(NODE_CONFIG) && address < MASK_WORDS) ? address : -1;
    ring_mask_word = mask_word;
    ring_mask_value = data;
    generation = model.generation;
    ring_packets.delete();
    ring_sent = 0;
    ring_waiting = 1;
    ring_flits.push_back(header);
    ring_flits.push_back(data);
    outcome = RING_SILENT;
    status = 2'd0;
    value = 16'd0;
    while (!ring_sent && !ring_in_reset) begin
      @(posedge vif.ring_clk);
    end
    sent = ring_sent_at;
    for (int waited = 0; waited < RING_WAIT_LIMIT + 4 && !ring_in_reset; waited++) begin
      @(posedge vif.ring_clk);
      #0.1;
      if (ring_packets.size() != 0) begin
        break;
      end
    end
    if (ring_packets.size() != 0) begin
      packet = ring_packets.pop_front();
      if (packet.header[15] == 1'b0) begin
        outcome = RING_PASSED;
        if (packet.header != header || packet.data != data) begin
          fail($sformatf("ring packet %04h %04h came back as %04h %04h", header, data, packet.header, packet.data));
        end
        if (packet.at - sent < 4.0 * RING_PERIOD_NS - 0.5 || packet.at - sent > 4.0 * RING_PERIOD_NS + 0.5) begin
          fail($sformatf("ring packet passed through in %0.1f ring cycles", (packet.at - sent) / RING_PERIOD_NS));
        end
      end else begin
        outcome = RING_ANSWERED;
        status = packet.header[13:12];
        value = packet.data;
        if (packet.header[14] != write || packet.header[11:8] != 4'(node) || packet.header[7:0] != 8'(address)) begin
          fail($sformatf("ring response header %04h to request %04h", packet.header, header));
        end
        if (packet.at - sent > real'(RING_RESPONSE_LIMIT) * RING_PERIOD_NS + 0.5) begin
          fail($sformatf("ring response after %0.1f ring cycles", (packet.at - sent) / RING_PERIOD_NS));
        end
      end
    end
    if (mask_word >= 0 && generation == model.generation && outcome == RING_ANSWERED) begin
      model.mask_write_end(mask_word, status == RING_OK, packet.at + RING_PERIOD_NS);
    end
    ring_mask_word = -1;
    ring_waiting = 0;
    ring_lock = 0;
  endtask

  task ring_write(int node, int address, logic [15:0] data, logic [1:0] expected = RING_OK);
    int outcome;
    logic [1:0] status;
    logic [15:0] value;
    ring_access(1'b1, node, address, data, outcome, status, value);
    if (outcome != RING_ANSWERED) begin
      fail($sformatf("no response to the write of node %0d address %02h", node, address));
    end else if (status != expected) begin
      fail($sformatf("write of node %0d address %02h answered status %0d, expected %0d", node, address, status, expected));
    end else if (value != data) begin
      fail($sformatf("write of node %0d address %02h answered data %04h, expected %04h", node, address, value, data));
    end
  endtask

  task ring_read(int node, int address, output logic [15:0] value, input logic [1:0] expected = RING_OK);
    int outcome;
    logic [1:0] status;
    ring_access(1'b0, node, address, 16'd0, outcome, status, value);
    if (outcome != RING_ANSWERED) begin
      fail($sformatf("no response to the read of node %0d address %02h", node, address));
    end else if (status != expected) begin
      fail($sformatf("read of node %0d address %02h answered status %0d, expected %0d", node, address, status, expected));
    end else if ((status == RING_NOT_READY || status == RING_BAD_ADDRESS) && value != 16'd0) begin
      fail($sformatf("read of node %0d address %02h answered status %0d with data %04h", node, address, status, value));
    end
  endtask

  task check_register(int node, int address, logic [15:0] expected, logic [15:0] mask = 16'hffff);
    logic [15:0] value;
    ring_read(node, address, value);
    if ((value & mask) != (expected & mask)) begin
      fail($sformatf("node %0d address %02h reads %04h, expected %04h", node, address, value & mask, expected & mask));
    end
  endtask

  task set_mask(int core, logic [15:0] mask);
    ring_write(NODE_CONFIG, core, mask);
  endtask

  task check_mask(int core);
    int outcome;
    logic [1:0] status;
    logic [15:0] value;
    ring_access(1'b0, NODE_CONFIG, core, 16'd0, outcome, status, value);
    if (outcome != RING_ANSWERED || status != RING_OK) begin
      fail($sformatf("read of group mask %0d: outcome %0d status %0d", core, outcome, status));
    end else begin
      model.mask_read(core, value, $realtime);
    end
  endtask

  task read_counter(int index, output logic [15:0] value);
    ring_read(NODE_COUNTERS, index, value);
  endtask

  // predictable counters, read while idle
  task check_counters();
    logic [15:0] value;
    for (int k = 0; k <= CNT_ADD_DROPS; k++) begin
      read_counter(k, value);
      if (value != 16'(model.counter[k])) begin
        fail($sformatf("counter %0d reads %0d, expected %0d", k, value, model.counter[k]));
      end
    end
  endtask

  task check_free();
    check_register(NODE_CONFIG, REG_FREE_DESCRIPTORS, 16'(model.free_descriptors()));
  endtask

  // test steps, at falling clock edges
  task tick(int count = 1);
    repeat (count) @(negedge vif.clk);
  endtask

  // untagged switches carry a random tag, which the grant returns
  task send(int core, logic [1:0] opcode, logic [1:0] kind = TYPE_ORDERED, logic [31:0] tag = 32'd0);
    if (opcode == OP_SWITCH && kind == TYPE_UNTAGGED && tag == 32'd0) begin
      tag = random32();
    end
    push_request(core / 12, request_word(core, opcode, kind, tag));
  endtask

  // the next request of a core, in the cycle after its grant
  task send_on_grant(int core, logic [1:0] opcode, logic [1:0] kind = TYPE_ORDERED, logic [31:0] tag = 32'd0);
    if (opcode == OP_SWITCH && kind == TYPE_UNTAGGED && tag == 32'd0) begin
      tag = random32();
    end
    on_grant.push_back(request_word(core, opcode, kind, tag));
  endtask

  task add_work(int group, logic [1:0] kind, logic [31:0] tag, output logic [14:0] handle);
    handle = next_handle;
    next_handle++;
    add_queue.push_back(add_word(group, kind, tag, handle));
  endtask

  task wait_adds(int limit = 2000);
    int waited;
    waited = 0;
    while (add_queue.size() != 0) begin
      tick();
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d work-adds not taken after %0d cycles", add_queue.size(), limit));
        add_queue.delete();
        return;
      end
    end
  endtask

  function void report_pending();
    for (int c = 0; c < CORES; c++) begin
      if (model.pending[c]) begin
        $display("  core %0d waits: opcode %0d type %0d tag %08h accepted at edge %0d",
                 c, model.request_opcode[c], model.request_kind[c], model.request_tag[c], model.request_edge[c]);
        if (model.request_opcode[c] == OP_SWITCH && model.is_tagged(model.request_kind[c])) begin
          model.describe_flow(flow_key(model.request_kind[c], model.request_tag[c]));
        end
      end
    end
  endfunction

  task wait_idle(int limit = 3000);
    int waited;
    waited = 0;
    while (!ports_idle() || model.pending_count() != 0) begin
      tick();
      waited++;
      if (waited > limit) begin
        fail($sformatf("requests still waiting after %0d cycles", limit));
        report_pending();
        return;
      end
    end
  endtask

  task settle(int extra = 16);
    wait_idle();
    tick(extra);
  endtask

  task wait_grant(int core, int count, int limit = 2000);
    int waited;
    waited = 0;
    while (model.grants_of[core] < count) begin
      tick();
      waited++;
      if (waited > limit) begin
        fail($sformatf("core %0d not granted after %0d cycles", core, limit));
        report_pending();
        return;
      end
    end
  endtask

  task request(int core, logic [1:0] opcode, logic [1:0] kind, logic [31:0] tag, output logic [47:0] word);
    int count_before;
    count_before = model.grants_of[core];
    send(core, opcode, kind, tag);
    wait_grant(core, count_before + 1);
    word = model.last_grant[core];
  endtask

  task switch_to(int core, logic [1:0] kind, logic [31:0] tag);
    logic [47:0] word;
    request(core, OP_SWITCH, kind, tag, word);
    if (word[39:38] != STATUS_OK) begin
      fail($sformatf("core %0d switch granted with status %0d", core, word[39:38]));
    end
  endtask

  task release_work(int core);
    logic [47:0] word;
    request(core, OP_RELEASE, TYPE_ORDERED, 32'd0, word);
  endtask

  // cores that must still wait
  task expect_waiting(int cores[$], int cycles);
    int count_before[$];
    foreach (cores[i]) begin
      count_before.push_back(model.grants_of[cores[i]]);
    end
    tick(cycles);
    foreach (cores[i]) begin
      if (model.grants_of[cores[i]] != count_before[i]) begin
        fail($sformatf("core %0d granted while it should wait", cores[i]));
      end
      if (!model.pending[cores[i]]) begin
        fail($sformatf("core %0d has no request waiting", cores[i]));
      end
    end
  endtask

  task expect_order(int cores[$], string what);
    for (int i = 1; i < cores.size(); i++) begin
      if (model.last_grant_edge[cores[i - 1]] >= model.last_grant_edge[cores[i]]) begin
        fail($sformatf("%s: core %0d granted at edge %0d, not after core %0d at edge %0d", what,
                       cores[i], model.last_grant_edge[cores[i]], cores[i - 1], model.last_grant_edge[cores[i - 1]]));
      end
    end
  endtask

  task expect_handle(int core, logic [14:0] handle);
    if (model.last_grant[core][39:38] != STATUS_OK || model.last_grant[core][26:12] != handle) begin
      fail($sformatf("core %0d granted %012h, expected work handle %04h", core, model.last_grant[core], handle));
    end
  endtask

  // work handed out by GET_WORK in list order
  task give_work(int cores[$], logic [1:0] kinds[$], logic [31:0] tags[$], int group = 0);
    logic [14:0] handles[$];
    logic [14:0] handle;
    int served[$];
    foreach (cores[i]) begin
      if (model.holds[cores[i]]) begin
        send(cores[i], OP_RELEASE);
      end
    end
    foreach (cores[i]) begin
      wait_done(cores[i]);
    end
    foreach (cores[i]) begin
      add_work(group, kinds[i], tags[i], handle);
      handles.push_back(handle);
    end
    wait_adds();
    tick(ADD_VISIBLE_CYCLES + 2);
    foreach (cores[i]) begin
      send(cores[i], OP_GET_WORK);
      tick();
    end
    foreach (cores[i]) begin
      wait_done(cores[i]);
    end

    // a busy port can delay a request into the edge of a later one, which
    // then goes first if its port is lower
    served = cores;
    served.sort() with (accept_edge[item] * PORTS + item / 12);
    foreach (served[i]) begin
      expect_handle(served[i], handles[i]);
    end
  endtask

  task give_untagged(int cores[$], int group = 0);
    logic [1:0] kinds[$];
    logic [31:0] tags[$];
    foreach (cores[i]) begin
      kinds.push_back(TYPE_UNTAGGED);
      tags.push_back(random32());
    end
    give_work(cores, kinds, tags, group);
  endtask

  function void clear_traffic();
    for (int q = 0; q < PORTS; q++) begin
      port_queue[q].delete();
    end
    add_queue.delete();
    on_grant.delete();
    for (int c = 0; c < CORES; c++) begin
      queued[c] = 0;
      frozen[c] = 0;
      release_on_accept[c] = -1;
      get_work_again[c] = 0;
      steady[c] = 0;
    end
    churn_guard = -1;
    traffic = TRAFFIC_NONE;
    workload_switches = 0;
    workload_distinct = 0;
  endfunction

  // core reset between clock edges
  task assert_core_reset();
    @(negedge vif.clk);
    #0.2;
    drop_core_reset();
  endtask

  function void drop_core_reset();
    vif.rst_n = 1'b0;
    core_phase = PHASE_RESET;
    reset_edge = cycle;
    model.reset();
    clear_traffic();
    for (int q = 0; q < PORTS; q++) begin
      port_grant[q] = 48'd0;
    end
  endfunction

  task release_core_reset();
    int waited;
    @(negedge vif.clk);
    #0.3;
    vif.rst_n = 1'b1;
    for (int q = 0; q <= PORTS; q++) begin
      ready_seen[q] = 0;
    end
    ready_late = 0;
    reset_edge = cycle;
    core_phase = PHASE_INIT;
  endtask

  task wait_ready();
    int waited;
    waited = 0;
    while (core_phase != PHASE_RUNNING) begin
      tick();
      waited++;
      if (waited > 2 * READY_LIMIT) begin
        fail("ports never became ready after the core reset");
        core_phase = PHASE_RUNNING;
      end
    end
  endtask

  task core_reset(int hold = 12);
    assert_core_reset();
    tick(hold);
    release_core_reset();
    wait_ready();
    tick(2);
  endtask

  // ring reset between ring clock edges
  task assert_ring_reset();
    #0.7;
    vif.ring_rst_n = 1'b0;
    ring_in_reset = 1;
    ring_reset_edges = 0;
    ring_since_release = 0;
    ring_flits.delete();
    ring_have_header = 0;
  endtask

  task release_ring_reset(int drive_from = 3);
    @(negedge vif.ring_clk);
    ring_drive_from = drive_from;
    vif.ring_rst_n = 1'b1;
    ring_in_reset = 0;
    ring_packets.delete();
  endtask

  task ring_reset(int hold = 6, int drive_from = 3);
    assert_ring_reset();
    repeat (hold) @(posedge vif.ring_clk);
    release_ring_reset(drive_from);
  endtask

  task wait_done(int core, int limit = 2000);
    int waited;
    waited = 0;
    while (queued[core] != 0 || model.pending[core]) begin
      tick();
      waited++;
      if (waited > limit) begin
        fail($sformatf("core %0d not granted after %0d cycles", core, limit));
        report_pending();
        return;
      end
    end
  endtask

  function bit waits_for_grant(int core);
    foreach (on_grant[i]) begin
      if (int'(on_grant[i][61:56]) == core) begin
        return 1;
      end
    end
    return 0;
  endfunction

  task wait_accepted(int core, int limit = 2000);
    int waited;
    waited = 0;
    while (queued[core] != 0 || waits_for_grant(core)) begin
      tick();
      waited++;
      if (waited > limit) begin
        fail($sformatf("request of core %0d not accepted after %0d cycles", core, limit));
        report_pending();
        return;
      end
    end
  endtask

  task expect_same_edge(int cores[$], string what);
    foreach (cores[i]) begin
      if (accept_edge[cores[i]] != accept_edge[cores[0]]) begin
        fail($sformatf("%s: core %0d accepted at edge %0d, core %0d at edge %0d", what,
                       cores[i], accept_edge[cores[i]], cores[0], accept_edge[cores[0]]));
      end
    end
  endtask

  // tags of one bank and set with distinct signatures
  function void tags_in_set(int bank, int set, int count, ref logic [31:0] tags[$]);
    bit top_used [logic [6:0]];
    logic [31:0] tag;
    tags.delete();
    while (tags.size() < count) begin
      tag = fresh_tag(bank, set);
      if (!top_used.exists(tag[31:25])) begin
        top_used[tag[31:25]] = 1;
        tags.push_back(tag);
      end
    end
  endfunction

  // A join is answered FULL when it first issues, when its core becomes the
  // head of the way queue, and on a retry after a leave answered FREED. Each
  // request brings at most one of each, so FULL answers stay within three
  // for each request acted on since the count was read.
  task expect_full_sets(logic [15:0] count_before, int acted_before, int least, string what);
    logic [15:0] count_after;
    int counted;
    read_counter(CNT_FULL_SETS, count_after);
    counted = counter_delta(count_before, count_after);
    if (counted < least || counted > 3 * (requests_acted - acted_before)) begin
      fail($sformatf("%s: FULL_SETS counted %0d for %0d requests, expected at least %0d", what, counted,
                     requests_acted - acted_before, least));
    end
  endtask

  function int counter_delta(logic [15:0] count_before, logic [15:0] count_after);
    return int'(16'(count_after - count_before));
  endfunction

  function void note_latency(int core, string what);
    longint latency;
    latency = model.last_latency[core];
    $display("latency %-30s core %2d: %0d cycles", what, core, latency);
    if (latency > latency_max) begin
      latency_max = int'(latency);
    end
    if (latency > LATENCY_LIMIT) begin
      fail($sformatf("%s: core %0d switch took %0d cycles", what, core, latency));
    end
  endfunction

  task measure(int core, logic [1:0] kind, int bank, string what);
    settle(20);
    switch_to(core, kind, kind == TYPE_UNTAGGED ? random32() : fresh_tag(bank));
    note_latency(core, what);
  endtask

  task measure_together(int cores[$], logic [1:0] kind, int shift, string what);
    settle(20);
    foreach (cores[i]) begin
      send(cores[i], OP_SWITCH, kind, kind == TYPE_UNTAGGED ? random32() : fresh_tag((i + shift) % BANKS));
    end
    wait_idle();
    expect_same_edge(cores, what);
    foreach (cores[i]) begin
      note_latency(cores[i], what);
    end
  endtask

  function automatic int_queue all_cores_list();
    int_queue cores;
    for (int c = 0; c < CORES; c++) begin
      cores.push_back(c);
    end
    return cores;
  endfunction

  function int all_cores(ref int cores[$]);
    cores.delete();
    for (int c = 0; c < CORES; c++) begin
      cores.push_back(c);
    end
    return CORES;
  endfunction

  // throughput on the uniform-hash workload
  task test_workload();
    int cores[$];
    logic [1:0] kinds[$];
    logic [31:0] tags[$];
    longint start;
    real rate;
    logic [15:0] full_before;
    logic [15:0] full_after;
    void'(all_cores(cores));
    foreach (cores[i]) begin
      kinds.push_back(TYPE_ATOMIC);
      tags.push_back(fresh_tag());
    end
    give_work(cores, kinds, tags);
    settle();
    traffic = TRAFFIC_WORKLOAD;
    workload_switches = 1;
    foreach (cores[i]) begin
      send(cores[i], OP_SWITCH, TYPE_ATOMIC, random32());
    end
    tick(500);
    start = model.switch_grants;
    tick(4000);
    rate = real'(model.switch_grants - start) / 4000.0;
    workload_switches = 0;
    wait_idle();
    traffic = TRAFFIC_NONE;
    $display("FIGURE switches_per_cycle %0.3f", rate);
    if (rate < 1.5) begin
      fail($sformatf("%0.3f switches per cycle on the uniform-hash workload", rate));
    end

    // the same load with signatures that never meet and sets that never
    // fill, in which no join may be answered FULL
    settle();
    read_counter(CNT_FULL_SETS, full_before);
    traffic = TRAFFIC_WORKLOAD;
    workload_switches = 1;
    workload_distinct = 1;
    foreach (cores[i]) begin
      send(cores[i], OP_SWITCH, TYPE_ATOMIC, roomy_tag());
    end
    tick(1500);
    workload_switches = 0;
    wait_idle();
    traffic = TRAFFIC_NONE;
    workload_distinct = 0;
    settle();
    read_counter(CNT_FULL_SETS, full_after);
    if (full_after != full_before) begin
      fail($sformatf("FULL_SETS counted %0d with no shared signature and no full set", counter_delta(full_before, full_after)));
    end
    check_counters();
    check_free();
  endtask

  // uncontended switch latency
  task test_latency();
    int probes[$];
    int cores[$];
    int chosen[$];
    logic [15:0] full_before;
    logic [15:0] full_after;
    probes = '{0, 13, 26, 39};
    void'(all_cores(cores));
    give_untagged(cores);
    read_counter(CNT_FULL_SETS, full_before);
    foreach (probes[i]) begin
      measure(probes[i], TYPE_UNTAGGED, 0, "untagged to untagged");
      measure(probes[i], TYPE_ATOMIC, i, "untagged to atomic");
      measure(probes[i], TYPE_ATOMIC, (i + 1) % BANKS, "atomic to atomic");
      measure(probes[i], TYPE_ATOMIC, (i + 1) % BANKS, "atomic to atomic, one bank");
      measure(probes[i], TYPE_ORDERED, (i + 2) % BANKS, "atomic to ordered");
      measure(probes[i], TYPE_ORDERED, (i + 3) % BANKS, "ordered to ordered");
      measure(probes[i], TYPE_ORDERED, (i + 3) % BANKS, "ordered to ordered, one bank");
      measure(probes[i], TYPE_ATOMIC, i, "ordered to atomic");
      measure(probes[i], TYPE_UNTAGGED, 0, "atomic to untagged");
      measure(probes[i], TYPE_ORDERED, (i + 1) % BANKS, "untagged to ordered");
      measure(probes[i], TYPE_UNTAGGED, 0, "ordered to untagged");
    end

    // four in one cycle, one descriptor RAM
    for (int ram = 0; ram < 4 && chosen.size() < PORTS; ram++) begin
      chosen.delete();
      for (int q = 0; q < PORTS; q++) begin
        for (int c = q * 12; c < q * 12 + 12; c++) begin
          if (model.holds[c] && model.held_desc[c][1:0] == 2'(ram)) begin
            chosen.push_back(c);
            break;
          end
        end
      end
    end
    if (chosen.size() < PORTS) begin
      fail("no four cores, one on each port, hold descriptors of one RAM");
    end else begin
      $display("four cores %0d %0d %0d %0d hold descriptors %0d %0d %0d %0d", chosen[0], chosen[1], chosen[2], chosen[3],
               model.held_desc[chosen[0]], model.held_desc[chosen[1]], model.held_desc[chosen[2]], model.held_desc[chosen[3]]);
      measure_together(chosen, TYPE_ORDERED, 0, "four untagged to ordered");
      measure_together(chosen, TYPE_ORDERED, 1, "four ordered to ordered");
      measure_together(chosen, TYPE_ATOMIC, 2, "four ordered to atomic");
      measure_together(chosen, TYPE_ATOMIC, 3, "four atomic to atomic");
      measure_together(chosen, TYPE_ORDERED, 1, "four atomic to ordered");
      measure_together(chosen, TYPE_UNTAGGED, 0, "four ordered to untagged");
    end
    settle();
    read_counter(CNT_FULL_SETS, full_after);
    if (full_after != full_before) begin
      fail($sformatf("FULL_SETS counted %0d with every join in a signature of its own", counter_delta(full_before, full_after)));
    end
    $display("FIGURE switch_latency_cycles %0d", latency_max);
    latency_untagged_work();
  endtask

  // Untagged work is granted straight from the work selection, which has
  // the word three cycles after the group choice that answers NO_WORK.
  task latency_untagged_work();
    logic [47:0] word;
    logic [14:0] handle;
    longint empty_latency;
    longint worst;
    worst = -100;
    core_reset();
    for (int c = 0; c < CORES; c++) begin
      request(c, OP_RELEASE, TYPE_ORDERED, 32'd0, word);
      if (word[39:38] != STATUS_NO_HELD || model.last_latency[c] != NO_HELD_LATENCY) begin
        fail($sformatf("core %0d RELEASE without work granted status %0d after %0d cycles, expected NO_HELD after %0d", c,
                       word[39:38], model.last_latency[c], NO_HELD_LATENCY));
      end
      tick(8);
      request(c, OP_GET_WORK, TYPE_ORDERED, 32'd0, word);
      if (word[39:38] != STATUS_NO_WORK) begin
        fail($sformatf("core %0d GET_WORK with every group empty granted status %0d", c, word[39:38]));
      end
      empty_latency = model.last_latency[c];
      if (empty_latency != NO_WORK_LATENCY) begin
        fail($sformatf("core %0d NO_WORK granted after %0d cycles, expected %0d", c, empty_latency, NO_WORK_LATENCY));
      end
      add_work(0, TYPE_UNTAGGED, random32(), handle);
      wait_adds();
      tick(ADD_VISIBLE_CYCLES + 2);
      request(c, OP_GET_WORK, TYPE_ORDERED, 32'd0, word);
      expect_handle(c, handle);
      if (model.last_latency[c] - empty_latency > worst) begin
        worst = model.last_latency[c] - empty_latency;
      end
      if (model.last_latency[c] > empty_latency + 3) begin
        fail($sformatf("core %0d untagged work granted after %0d cycles, NO_WORK after %0d", c,
                       model.last_latency[c], empty_latency));
      end
      tick(8);
    end
    $display("latency untagged work: at most %0d cycles later than NO_WORK", worst);
    settle();
    check_counters();
  endtask

  // joins of one flow
  task flows_forwarding();
    int across[$];
    int line[$];
    int holders[$];
    logic [31:0] tag;
    across = '{0, 12, 24, 36};
    line = '{1, 2, 3, 4};
    holders = '{13, 25, 37};
    core_reset();
    give_untagged('{0, 12, 24, 36, 1, 2, 3, 4, 13, 25, 37});

    tag = fresh_tag();
    foreach (across[i]) begin
      send(across[i], OP_SWITCH, TYPE_ATOMIC, tag);
    end
    wait_done(across[0]);
    expect_same_edge(across, "four joins of one atomic flow");
    expect_waiting('{12, 24, 36}, 30);
    for (int i = 0; i < 3; i++) begin
      release_work(across[i]);
      wait_done(across[i + 1]);
      if (i < 2) begin
        int rest[$];
        for (int j = i + 2; j < 4; j++) begin
          rest.push_back(across[j]);
        end
        expect_waiting(rest, 20);
      end
    end
    release_work(36);

    tag = fresh_tag();
    foreach (line[i]) begin
      send(line[i], OP_SWITCH, TYPE_ORDERED, tag);
    end
    wait_idle();
    for (int i = 3; i >= 0; i--) begin
      send(line[i], OP_SWITCH, TYPE_UNTAGGED);
    end
    wait_idle();
    expect_order(line, "ordered flow joined back to back");

    give_untagged(across);
    tag = fresh_tag();
    foreach (across[i]) begin
      send(across[i], OP_SWITCH, TYPE_ORDERED, tag);
    end
    wait_idle();
    expect_same_edge(across, "four joins of one ordered flow");
    for (int i = 3; i >= 0; i--) begin
      send(across[i], OP_SWITCH, TYPE_UNTAGGED);
    end
    wait_idle();
    expect_order(across, "ordered flow joined in one cycle");

    foreach (holders[i]) begin
      switch_to(holders[i], TYPE_ATOMIC, fresh_tag());
    end
    tag = fresh_tag();
    foreach (holders[i]) begin
      send(holders[i], OP_SWITCH, TYPE_ATOMIC, tag);
    end
    wait_done(holders[0]);
    expect_waiting('{25, 37}, 30);
    release_work(13);
    wait_done(25);
    release_work(25);
    wait_done(37);
    settle();
  endtask

  // holders with waiters
  task flows_waiters();
    logic [15:0] count_before;
    logic [15:0] count_after;
    logic [31:0] tag;
    int members[$];
    core_reset();
    give_untagged('{5, 17, 29, 41, 6, 18, 30, 42});
    tag = fresh_tag();
    switch_to(5, TYPE_ATOMIC, tag);
    read_counter(CNT_PROMOTES, count_before);
    send(17, OP_SWITCH, TYPE_ATOMIC, tag);
    tick(20);
    send(29, OP_SWITCH, TYPE_ATOMIC, tag);
    tick(20);
    send(41, OP_SWITCH, TYPE_ATOMIC, tag);
    expect_waiting('{17, 29, 41}, 30);
    switch_to(5, TYPE_ATOMIC, fresh_tag());
    wait_done(17);
    expect_waiting('{29, 41}, 20);
    release_work(17);
    wait_done(29);
    expect_waiting('{41}, 20);
    send(29, OP_SWITCH, TYPE_ATOMIC, tag);
    wait_done(41);
    expect_waiting('{29}, 20);
    send(41, OP_SWITCH, TYPE_UNTAGGED);
    wait_done(41);
    wait_done(29);
    settle();
    read_counter(CNT_PROMOTES, count_after);
    if (counter_delta(count_before, count_after) != 4) begin
      fail($sformatf("PROMOTES counted %0d promotions in an atomic flow, expected 4", counter_delta(count_before, count_after)));
    end

    members = '{6, 18, 30, 42};
    tag = fresh_tag();
    foreach (members[i]) begin
      switch_to(members[i], TYPE_ORDERED, tag);
    end
    read_counter(CNT_PROMOTES, count_before);
    send(42, OP_SWITCH, TYPE_UNTAGGED);
    tick();
    send(30, OP_SWITCH, TYPE_UNTAGGED);
    tick();
    send(18, OP_SWITCH, TYPE_UNTAGGED);
    expect_waiting('{18, 30, 42}, 40);
    send(6, OP_SWITCH, TYPE_UNTAGGED);
    wait_idle();
    expect_order(members, "ordered flow left by its holder with parked members");

    tag = fresh_tag();
    switch_to(6, TYPE_ORDERED, tag);
    switch_to(18, TYPE_ORDERED, tag);
    switch_to(6, TYPE_ORDERED, tag);
    send(6, OP_SWITCH, TYPE_UNTAGGED);
    tick();
    send(18, OP_SWITCH, TYPE_UNTAGGED);
    wait_idle();
    expect_order('{18, 6}, "ordered flow rejoined at its tail");
    settle();
    read_counter(CNT_PROMOTES, count_after);
    if (counter_delta(count_before, count_after) != 5) begin
      fail($sformatf("PROMOTES counted %0d promotions in ordered flows, expected 5", counter_delta(count_before, count_after)));
    end
  endtask

  // leave behind a join
  task flows_leave_behind_join();
    logic [31:0] tag;
    core_reset();
    give_untagged('{0, 13, 26});
    tag = fresh_tag();
    switch_to(13, TYPE_ATOMIC, tag);
    send(26, OP_SWITCH, TYPE_ATOMIC, tag);
    tick(20);
    send(0, OP_SWITCH, TYPE_ATOMIC, tag);
    send(13, OP_RELEASE);
    wait_done(13);
    wait_done(26);
    expect_waiting('{0}, 30);
    release_work(26);
    wait_done(0);
    release_work(0);

    give_untagged('{4, 5, 27});
    tag = fresh_tag();
    switch_to(5, TYPE_ATOMIC, tag);
    send(27, OP_SWITCH, TYPE_ATOMIC, tag);
    tick(20);
    send(4, OP_SWITCH, TYPE_ATOMIC, tag);
    send(5, OP_RELEASE);
    wait_done(5);
    wait_done(27);
    expect_waiting('{4}, 30);
    release_work(27);
    wait_done(4);
    release_work(4);

    give_untagged('{2, 14, 38});
    tag = fresh_tag();
    switch_to(14, TYPE_ATOMIC, tag);
    send(38, OP_SWITCH, TYPE_ATOMIC, tag);
    tick(20);
    send(14, OP_RELEASE);
    tick();
    send(2, OP_SWITCH, TYPE_ATOMIC, tag);
    wait_done(14);
    wait_done(38);
    expect_waiting('{2}, 30);
    release_work(38);
    wait_done(2);
    release_work(2);

    give_untagged('{0, 26, 27});
    tag = fresh_tag();
    switch_to(26, TYPE_ORDERED, tag);
    switch_to(27, TYPE_ORDERED, tag);
    send(0, OP_SWITCH, TYPE_ORDERED, tag);
    send(26, OP_RELEASE);
    wait_idle();
    send(0, OP_SWITCH, TYPE_UNTAGGED);
    tick();
    send(27, OP_SWITCH, TYPE_UNTAGGED);
    wait_idle();
    expect_order('{27, 0}, "ordered member that joined behind a leave");
    settle();
  endtask

  // switch within a busy bank
  task flows_busy_bank();
    logic [31:0] old_tag;
    logic [31:0] new_tag;
    core_reset();
    give_untagged('{0, 12, 24, 36, 1, 13, 25});
    old_tag = fresh_tag(0);
    new_tag = fresh_tag(0);
    switch_to(0, TYPE_ATOMIC, old_tag);
    switch_to(1, TYPE_ATOMIC, new_tag);
    send(0, OP_SWITCH, TYPE_ATOMIC, new_tag);
    send(12, OP_SWITCH, TYPE_ATOMIC, fresh_tag(0));
    send(24, OP_SWITCH, TYPE_ATOMIC, fresh_tag(0));
    send(36, OP_SWITCH, TYPE_ATOMIC, fresh_tag(0));
    wait_done(12);
    wait_done(24);
    wait_done(36);
    expect_waiting('{0}, 20);
    switch_to(13, TYPE_ATOMIC, old_tag);
    release_work(1);
    wait_done(0);

    send(12, OP_SWITCH, TYPE_ATOMIC, fresh_tag(0));
    send(24, OP_SWITCH, TYPE_ATOMIC, fresh_tag(0));
    send(36, OP_SWITCH, TYPE_ATOMIC, fresh_tag(0));
    tick();
    send(13, OP_SWITCH, TYPE_ATOMIC, new_tag);
    send(25, OP_SWITCH, TYPE_ATOMIC, old_tag);
    wait_done(25);
    expect_waiting('{13}, 20);
    release_work(0);
    wait_done(13);
    settle();
  endtask

  // A switch out of an atomic flow with a waiter keeps its entry for the
  // promote pass while the holder of its new flow leaves, so the promotion can
  // reach it before it parks. Random traffic on the other cores loads the
  // banks and descriptor RAMs to vary that race.
  task flows_early_promotion();
    int scenario[$];
    logic [31:0] old_tag;
    logic [31:0] new_tag;
    int waited;
    scenario = '{0, 13, 26};
    core_reset();
    foreach (scenario[i]) begin
      set_mask(scenario[i], 16'h8000);
      frozen[scenario[i]]++;
    end
    random_wide = 1;
    build_pool();
    add_groups = 1;
    traffic_issue_percent = 50;
    random_edge_limit = 64'h7fff_ffff_ffff_ffff;
    traffic = TRAFFIC_RANDOM;
    for (int gap = 0; gap <= 8; gap++) begin
      old_tag = fresh_tag();
      new_tag = fresh_tag();
      give_work('{0, 26, 13}, '{TYPE_ATOMIC, TYPE_ATOMIC, TYPE_UNTAGGED}, '{old_tag, new_tag, 32'd0}, 15);
      send(13, OP_SWITCH, TYPE_ATOMIC, old_tag);
      tick(20);
      send(0, OP_SWITCH, TYPE_ATOMIC, new_tag);
      tick(gap);
      send(26, OP_RELEASE);
      foreach (scenario[i]) begin
        wait_done(scenario[i]);
      end
      send(13, OP_RELEASE);
      send(0, OP_RELEASE);
      wait_done(13);
      wait_done(0);
    end
    traffic = TRAFFIC_DRAIN;
    waited = 0;
    while (model.pending_count() != 0 || !ports_idle() || holders() != 0) begin
      tick();
      waited++;
      if (waited > 3000) begin
        fail("background traffic did not drain");
        report_pending();
        break;
      end
    end
    traffic = TRAFFIC_NONE;
    add_groups = 4;
    foreach (scenario[i]) begin
      frozen[scenario[i]]--;
    end
    settle();
  endtask

  // one tag, two types
  task flows_two_types();
    logic [31:0] tag;
    core_reset();
    give_untagged('{0, 13, 26, 39, 1, 14});
    tag = fresh_tag();
    switch_to(0, TYPE_ORDERED, tag);
    switch_to(13, TYPE_ATOMIC, tag);
    send(26, OP_SWITCH, TYPE_ATOMIC, tag);
    expect_waiting('{26}, 30);
    switch_to(39, TYPE_ORDERED, tag);
    release_work(13);
    wait_done(26);
    send(39, OP_SWITCH, TYPE_UNTAGGED);
    expect_waiting('{39}, 30);
    release_work(0);
    wait_done(39);

    tag = fresh_tag();
    send(1, OP_SWITCH, TYPE_ORDERED, tag);
    send(14, OP_SWITCH, TYPE_ATOMIC, tag);
    wait_idle();
    send(14, OP_SWITCH, TYPE_ORDERED, tag);
    send(1, OP_SWITCH, TYPE_ATOMIC, tag);
    wait_idle();
    settle();
  endtask

  // bank conflicts
  task flows_bank_conflicts();
    int across[$];
    logic [15:0] count_before;
    logic [15:0] count_after;
    logic [15:0] full_before;
    logic [15:0] full_after;
    logic [31:0] tags[$];
    bit set_used [int];
    logic [31:0] tag;
    across = '{0, 12, 24, 36};
    core_reset();
    give_untagged('{0, 12, 24, 36, 13});
    while (tags.size() < 4) begin
      tag = fresh_tag(2);
      if (!set_used.exists(tag_set(tag))) begin
        set_used[tag_set(tag)] = 1;
        tags.push_back(tag);
      end
    end
    read_counter(CNT_BANK_CONFLICTS, count_before);
    read_counter(CNT_FULL_SETS, full_before);
    foreach (across[i]) begin
      send(across[i], OP_SWITCH, TYPE_ATOMIC, tags[i]);
    end
    wait_idle();
    expect_same_edge(across, "four joins for one bank");
    expect_order(across, "joins that lost their bank");
    foreach (across[i]) begin
      $display("latency %-30s core %2d: %0d cycles", "bank conflict", across[i], model.last_latency[across[i]]);
    end
    settle();
    read_counter(CNT_BANK_CONFLICTS, count_after);
    if (counter_delta(count_before, count_after) != 6) begin
      fail($sformatf("BANK_CONFLICTS counted %0d for four joins of one bank, expected 6", counter_delta(count_before, count_after)));
    end
    read_counter(CNT_FULL_SETS, full_after);
    if (full_after != full_before) begin
      fail($sformatf("FULL_SETS counted %0d for four joins of four sets", counter_delta(full_before, full_after)));
    end

    read_counter(CNT_BANK_CONFLICTS, count_before);
    send(0, OP_SWITCH, TYPE_UNTAGGED);
    send(13, OP_SWITCH, TYPE_ATOMIC, fresh_tag(2));
    wait_idle();
    expect_same_edge('{0, 13}, "a leave and a join for one bank");
    settle();
    read_counter(CNT_BANK_CONFLICTS, count_after);
    if (counter_delta(count_before, count_after) != 1) begin
      fail($sformatf("BANK_CONFLICTS counted %0d for a leave and a join of one bank, expected 1", counter_delta(count_before, count_after)));
    end
  endtask

  // A switch out of an ordered flow into a held atomic flow is granted after
  // a later member's switch to untagged work.
  task flows_grant_order();
    logic [31:0] tags[$];
    core_reset();
    give_untagged('{0, 1, 12});
    for (int delay = 0; delay <= 4; delay++) begin
      tags_in_set(random_below(BANKS), random_below(128), 2, tags);
      switch_to(12, TYPE_ATOMIC, tags[1]);
      switch_to(0, TYPE_ORDERED, tags[0]);
      switch_to(1, TYPE_ORDERED, tags[0]);
      send(0, OP_SWITCH, TYPE_ATOMIC, tags[1]);
      tick(delay);
      send(1, OP_SWITCH, TYPE_UNTAGGED);
      wait_done(1);
      expect_waiting('{0}, 20);
      switch_to(12, TYPE_UNTAGGED, random32());
      wait_done(0);
      expect_order('{1, 0}, "ordered members leaving into a held atomic flow and untagged work");
      switch_to(0, TYPE_UNTAGGED, random32());
    end
    settle();
  endtask

  // Waiter lists of eleven cores in each bank, with descriptors pushed up by
  // work left in group 1, so that promotions read links of every RAM and
  // of high descriptor numbers.
  task flows_long_lists();
    int cores[$];
    int waiters[$];
    int holder;
    logic [14:0] handle;
    logic [31:0] tag;
    void'(all_cores(cores));
    for (int round = 0; round < 2; round++) begin
      core_reset();
      for (int i = 0; i < 130 + 150 * round; i++) begin
        add_work(1, TYPE_UNTAGGED, 32'd0, handle);
      end
      wait_adds();
      give_untagged(cores);
      for (int bank = 0; bank < BANKS; bank++) begin
        holder = (bank * 13 + round * 7) % CORES;
        waiters.delete();
        for (int k = 1; k <= 11; k++) begin
          waiters.push_back((holder + k * 13) % CORES);
        end

        tag = fresh_tag(bank);
        switch_to(holder, TYPE_ATOMIC, tag);
        foreach (waiters[i]) begin
          send(waiters[i], OP_SWITCH, TYPE_ATOMIC, tag);
          tick(2);
        end
        expect_waiting(waiters, 20);
        send(holder, OP_SWITCH, TYPE_UNTAGGED);
        foreach (waiters[i]) begin
          wait_done(waiters[i]);
          send(waiters[i], OP_SWITCH, TYPE_UNTAGGED);
        end
        wait_idle();

        tag = fresh_tag(bank);
        switch_to(holder, TYPE_ORDERED, tag);
        foreach (waiters[i]) begin
          switch_to(waiters[i], TYPE_ORDERED, tag);
        end
        for (int i = waiters.size() - 1; i >= 0; i--) begin
          send(waiters[i], OP_SWITCH, TYPE_UNTAGGED);
          tick();
        end
        expect_waiting(waiters, 20);
        send(holder, OP_SWITCH, TYPE_UNTAGGED);
        wait_idle();
      end
    end
    settle();
  endtask

  // Four atomic flows fill one set in each bank. The flow in way 3 has
  // waiters with descriptors of 256 and up, the others below, and every
  // flow passes through all its waiters.
  task flows_shared_set();
    int cores[$];
    int low[$];
    int high[$];
    logic [31:0] tags[$];
    logic [14:0] handle;
    core_reset();
    for (int c = 0; c < 24; c++) begin
      low.push_back(c);
    end
    give_untagged(low);
    for (int i = 0; i < 430; i++) begin
      add_work(1, TYPE_UNTAGGED, 32'd0, handle);
    end
    wait_adds();
    for (int c = 24; c < CORES; c++) begin
      high.push_back(c);
    end
    give_untagged(high);
    void'(all_cores(cores));
    low.delete();
    high.delete();
    foreach (cores[i]) begin
      if (model.held_desc[cores[i]] < 256) begin
        low.push_back(cores[i]);
      end else begin
        high.push_back(cores[i]);
      end
    end
    $display("shared set: %0d cores hold descriptors below 256, %0d above", low.size(), high.size());
    if (low.size() < 24 || high.size() < 21) begin
      fail("descriptors not spread on both sides of 256");
      return;
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      tags_in_set(bank, random_below(128), 4, tags);
      for (int way = 0; way < 4; way++) begin
        int holder;
        holder = way < 3 ? low[way * 8] : high[0];
        switch_to(holder, TYPE_ATOMIC, tags[way]);
        for (int k = 1; k <= 5; k++) begin
          send(way < 3 ? low[way * 8 + k] : high[k * 4], OP_SWITCH, TYPE_ATOMIC, tags[way]);
          tick(2);
        end
      end
      tick(40);
      for (int way = 0; way < 4; way++) begin
        send(way < 3 ? low[way * 8] : high[0], OP_SWITCH, TYPE_UNTAGGED);
        for (int k = 1; k <= 5; k++) begin
          wait_done(way < 3 ? low[way * 8 + k] : high[k * 4]);
          send(way < 3 ? low[way * 8 + k] : high[k * 4], OP_SWITCH, TYPE_UNTAGGED);
        end
      end
      wait_idle();
    end
    settle();
  endtask

  // Cores of port 0 join one flow one at a time, each after the one before
  // has parked or been granted, so that every link write comes from the
  // port's first scoreboard entry. Work left in group 1 pushes their
  // descriptors above 127, and in the second round above 447.
  task flows_port_links();
    int waiters[$];
    logic [14:0] handle;
    logic [31:0] tag;
    int fill[2];
    fill = '{64, 232};
    for (int k = 1; k < 12; k++) begin
      waiters.push_back(k);
    end
    foreach (fill[round]) begin
      core_reset();
      for (int i = 0; i < fill[round]; i++) begin
        add_work(1, TYPE_UNTAGGED, 32'd0, handle);
      end
      wait_adds();
      give_untagged('{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11});
      $display("port links: cores 0 to 11 hold descriptors %0d to %0d", model.held_desc[0], model.held_desc[11]);

      tag = fresh_tag();
      switch_to(0, TYPE_ATOMIC, tag);
      foreach (waiters[i]) begin
        send(waiters[i], OP_SWITCH, TYPE_ATOMIC, tag);
        tick(24);
      end
      expect_waiting(waiters, 4);
      send(0, OP_SWITCH, TYPE_UNTAGGED);
      foreach (waiters[i]) begin
        wait_done(waiters[i]);
        send(waiters[i], OP_SWITCH, TYPE_UNTAGGED);
      end
      wait_idle();

      tag = fresh_tag();
      switch_to(0, TYPE_ORDERED, tag);
      foreach (waiters[i]) begin
        switch_to(waiters[i], TYPE_ORDERED, tag);
        tick(4);
      end
      for (int i = waiters.size() - 1; i >= 0; i--) begin
        send(waiters[i], OP_SWITCH, TYPE_UNTAGGED);
      end
      expect_waiting(waiters, 30);
      send(0, OP_SWITCH, TYPE_UNTAGGED);
      wait_idle();
    end
    settle();
  endtask

  task test_flows();
    if (wanted("flows_forwarding")) begin
      flows_forwarding();
    end
    if (wanted("flows_waiters")) begin
      flows_waiters();
    end
    if (wanted("flows_leave_behind_join")) begin
      flows_leave_behind_join();
    end
    if (wanted("flows_busy_bank")) begin
      flows_busy_bank();
    end
    if (wanted("flows_early_promotion")) begin
      flows_early_promotion();
    end
    if (wanted("flows_two_types")) begin
      flows_two_types();
    end
    if (wanted("flows_bank_conflicts")) begin
      flows_bank_conflicts();
    end
    if (wanted("flows_grant_order")) begin
      flows_grant_order();
    end
    if (wanted("flows_long_lists")) begin
      flows_long_lists();
    end
    if (wanted("flows_untagged_tags")) begin
      flows_untagged_tags();
    end
    if (wanted("flows_shared_set")) begin
      flows_shared_set();
    end
    if (wanted("flows_port_links")) begin
      flows_port_links();
    end
  endtask

  // full set and way queue
  task ways_full_set();
    int acted_before;
    logic [31:0] tags[$];
    logic [31:0] ordered_tag;
    logic [31:0] other_tag;
    logic [15:0] count_before;
    logic [15:0] count_after;
    core_reset();
    give_untagged('{0, 1, 2, 3, 4, 5, 6, 7, 8, 9});
    tags_in_set(1, 17, 5, tags);
    for (int i = 0; i < 4; i++) begin
      switch_to(i, TYPE_ATOMIC, tags[i]);
    end
    ordered_tag = fresh_tag(2);
    switch_to(7, TYPE_ORDERED, ordered_tag);
    do begin
      other_tag = fresh_tag(1);
    end while (tag_set(other_tag) == 17);
    switch_to(9, TYPE_ATOMIC, other_tag);
    read_counter(CNT_FULL_SETS, count_before);
    acted_before = requests_acted;
    check_register(NODE_CONFIG, REG_STATUS, 16'h0000, 16'h0002);
    send(4, OP_SWITCH, TYPE_ATOMIC, tags[4]);
    expect_waiting('{4}, 60);
    check_register(NODE_CONFIG, REG_STATUS, 16'h0002, 16'h0002);
    send(5, OP_SWITCH, TYPE_ATOMIC, fresh_tag(3));
    expect_waiting('{4, 5}, 60);
    switch_to(6, TYPE_ORDERED, ordered_tag);
    send(8, OP_SWITCH, TYPE_ATOMIC, tags[1]);
    expect_waiting('{4, 5, 8}, 30);
    release_work(9);
    expect_waiting('{4, 5, 8}, 30);
    release_work(0);
    wait_done(4);
    wait_done(5);
    expect_order('{4, 5}, "way queue");
    tick(20);
    check_register(NODE_CONFIG, REG_STATUS, 16'h0000, 16'h0002);
    read_counter(CNT_FULL_SETS, count_after);
    $display("FULL_SETS counted %0d answers FULL", counter_delta(count_before, count_after));
    expect_full_sets(count_before, acted_before, 3, "way queue");
    release_work(1);
    wait_done(8);
    settle();
  endtask

  // ordered flow through a full set
  task ways_ordered_through_full_set();
    logic [31:0] tags[$];
    logic [31:0] tag;
    int line[$];
    line = '{0, 1, 2};
    core_reset();
    give_untagged('{0, 1, 2, 12, 13, 14, 15});
    tag = fresh_tag();
    foreach (line[i]) begin
      switch_to(line[i], TYPE_ORDERED, tag);
    end
    tags_in_set(3, 40, 5, tags);
    for (int i = 0; i < 4; i++) begin
      switch_to(12 + i, TYPE_ATOMIC, tags[i]);
    end
    send(2, OP_SWITCH, TYPE_ORDERED, tags[4]);
    send(1, OP_SWITCH, TYPE_ORDERED, tags[4]);
    send(0, OP_SWITCH, TYPE_ORDERED, tags[4]);
    expect_waiting(line, 60);
    check_register(NODE_CONFIG, REG_STATUS, 16'h0002, 16'h0002);
    release_work(12);
    wait_idle();
    expect_order(line, "ordered flow moved through a full set");
    send(2, OP_SWITCH, TYPE_UNTAGGED);
    send(1, OP_SWITCH, TYPE_UNTAGGED);
    send(0, OP_SWITCH, TYPE_UNTAGGED);
    wait_idle();
    expect_order(line, "ordered flow that came through a full set");
    settle();
  endtask

  // Joins and leaves of one ordered flow alternate in the burst, so that each
  // waits for the one before it. The scoreboard then stays full while the
  // promotions of the leaving members arrive.
  task ways_scoreboard_full();
    int members[$];
    int joiners[$];
    int holders[$];
    int port_order[PORTS][$];
    logic [31:0] tags[$];
    logic [31:0] tag;
    int low_before;
    int queued_core;
    core_reset();
    for (int c = 0; c < CORES; c++) begin
      if (c % 12 < 5) begin
        members.push_back(c);
      end else if (c % 12 < 11) begin
        joiners.push_back(c);
      end else begin
        holders.push_back(c);
      end
    end
    queued_core = 10;
    give_untagged(members);
    give_untagged(joiners);
    give_untagged(holders);
    tag = fresh_tag();
    foreach (members[i]) begin
      switch_to(members[i], TYPE_ORDERED, tag);
    end
    tags_in_set(2, 99, 5, tags);
    foreach (holders[i]) begin
      switch_to(holders[i], TYPE_ATOMIC, tags[i]);
    end
    send(queued_core, OP_SWITCH, TYPE_ATOMIC, tags[4]);
    expect_waiting('{queued_core}, 40);
    tick(20);
    low_before = ready_low_cycles;
    foreach (members[i]) begin
      port_order[members[i] / 12].push_back(members[i]);
    end
    for (int q = 0; q < PORTS; q++) begin
      int next_joiner;
      next_joiner = 0;
      foreach (port_order[q][i]) begin
        send(port_order[q][i], OP_SWITCH, TYPE_ORDERED, fresh_tag());
        for (int j = 0; j < joiners.size(); j++) begin
          if (joiners[j] / 12 == q && joiners[j] != queued_core && j >= next_joiner) begin
            send(joiners[j], OP_SWITCH, TYPE_ORDERED, tag);
            next_joiner = j + 1;
            break;
          end
        end
      end
    end
    send(holders[0], OP_RELEASE);
    wait_idle(6000);
    $display("scoreboard test: request ports not ready in %0d port-cycles", ready_low_cycles - low_before);
    if (ready_low_cycles == low_before) begin
      fail("the burst never filled the scoreboard");
    end
    settle();
  endtask

  // Core 0's join of atomic A follows core 1's unanswered join of ordered A
  // and is answered FULL. Core 1's leave of ordered A is answered FREED around
  // core 0's retry, which must not leave a wake-up behind for core 0's next
  // request, a join of atomic B that core 12 holds.
  task ways_retry_wake();
    logic [31:0] tags[$];
    logic [15:0] count_before;
    logic [15:0] count_after;
    int full_total;
    int acted_before;
    core_reset();
    give_untagged('{0, 1, 12});
    full_total = 0;
    for (int delay = -1; delay <= 8; delay++) begin
      tags_in_set((delay + 1) % BANKS, random_below(128), 2, tags);
      read_counter(CNT_FULL_SETS, count_before);
      acted_before = requests_acted;
      if (delay < 0) begin
        send_on_grant(1, OP_SWITCH, TYPE_UNTAGGED);
      end
      send(1, OP_SWITCH, TYPE_ORDERED, tags[0]);
      tick();
      send(0, OP_SWITCH, TYPE_ATOMIC, tags[0]);
      if (delay >= 0) begin
        wait_done(1);
        tick(delay);
        send(1, OP_SWITCH, TYPE_UNTAGGED);
      end
      wait_done(0);
      wait_done(1);
      switch_to(12, TYPE_ATOMIC, tags[1]);
      send(0, OP_SWITCH, TYPE_ATOMIC, tags[1]);
      expect_waiting('{0}, 30);
      switch_to(12, TYPE_UNTAGGED, random32());
      wait_done(0);
      switch_to(0, TYPE_UNTAGGED, random32());
      settle(4);
      read_counter(CNT_FULL_SETS, count_after);
      full_total += counter_delta(count_before, count_after);
      expect_full_sets(count_before, acted_before, 0, "join behind an unanswered join");
    end
    $display("retry and FREED: FULL_SETS counted %0d in 10 tries", full_total);
    if (full_total == 0) begin
      fail("core 0's join never followed core 1's unanswered join into the way queue");
    end

    // Core 0 waits in the way queue of a full set, and two leaves in its
    // bank are answered FREED, the second around core 0's retry.
    give_untagged('{2, 3, 4});
    for (int delay = -4; delay <= 10; delay++) begin
      tags_in_set((delay + 4) % BANKS, random_below(128), 4, tags);
      read_counter(CNT_FULL_SETS, count_before);
      acted_before = requests_acted;
      for (int i = 1; i < 4; i++) begin
        switch_to(1 + i, TYPE_ATOMIC, tags[i]);
      end
      switch_to(1, TYPE_ORDERED, tags[0]);
      send(0, OP_SWITCH, TYPE_ATOMIC, tags[0]);
      expect_waiting('{0}, 20);
      if (delay < 0) begin
        send(2, OP_SWITCH, TYPE_UNTAGGED);
        tick(-delay);
        send(1, OP_SWITCH, TYPE_UNTAGGED);
      end else begin
        send(1, OP_SWITCH, TYPE_UNTAGGED);
        tick(delay);
        send(2, OP_SWITCH, TYPE_UNTAGGED);
      end
      wait_idle();
      switch_to(12, TYPE_ATOMIC, fresh_tag(tag_bank(tags[0])));
      send(0, OP_SWITCH, TYPE_ATOMIC, model.held_tag[12]);
      expect_waiting('{0}, 30);
      switch_to(12, TYPE_UNTAGGED, random32());
      wait_done(0);
      send(0, OP_SWITCH, TYPE_UNTAGGED);
      send(3, OP_SWITCH, TYPE_UNTAGGED);
      send(4, OP_SWITCH, TYPE_UNTAGGED);
      wait_idle();
      tick(20);
      expect_full_sets(count_before, acted_before, 1, "join into a full set");
    end
    settle();
  endtask

  // Core 12 waits in the way queue for atomic A while cores 0 and 1 leave
  // ordered A for atomic A. They must take atomic A after core 12 and in the
  // order in which they left ordered A.
  task ways_ordered_queue();
    logic [31:0] tags[$];
    int delays[$][3];
    longint taken;
    core_reset();
    give_untagged('{0, 1, 12});
    delays.push_back('{1, 0, 0});
    for (int d = 0; d <= 4; d++) begin
      delays.push_back('{1 + d, -1, 0});
      delays.push_back('{1, d, 0});
      delays.push_back('{1, -1, d});
    end
    foreach (delays[i]) begin
      tags_in_set(random_below(BANKS), random_below(128), 1, tags);
      if (delays[i][1] < 0) begin
        send_on_grant(0, OP_SWITCH, TYPE_ATOMIC, tags[0]);
      end
      send(0, OP_SWITCH, TYPE_ORDERED, tags[0]);
      tick();
      send(1, OP_SWITCH, TYPE_ORDERED, tags[0]);
      tick(delays[i][0]);
      send(12, OP_SWITCH, TYPE_ATOMIC, tags[0]);
      if (delays[i][1] >= 0) begin
        wait_done(0);
        tick(delays[i][1]);
        send(0, OP_SWITCH, TYPE_ATOMIC, tags[0]);
      end
      wait_accepted(0);
      wait_done(1);
      tick(delays[i][2]);
      send(1, OP_SWITCH, TYPE_ATOMIC, tags[0]);
      wait_done(12);
      expect_waiting('{0, 1}, 30);
      send(12, OP_SWITCH, TYPE_UNTAGGED);
      wait_done(0);
      taken = model.last_grant_edge[0];
      expect_waiting('{1}, 20);
      send(0, OP_SWITCH, TYPE_UNTAGGED);
      wait_done(1);
      if (model.last_grant_edge[1] <= taken) begin
        fail($sformatf("core 1 took atomic A at edge %0d, before core 0 at edge %0d", model.last_grant_edge[1], taken));
      end
      switch_to(1, TYPE_UNTAGGED, random32());
      wait_idle();
    end

    // Core 12 and then core 0 wait in the way queue of a full set. Freeing a
    // way lets core 12 create atomic A, and core 1 leaves ordered A around
    // the retry of core 0.
    give_untagged('{2, 3, 4});
    for (int delay = -2; delay <= 14; delay++) begin
      tags_in_set(random_below(BANKS), random_below(128), 4, tags);
      for (int i = 1; i < 4; i++) begin
        switch_to(1 + i, TYPE_ATOMIC, tags[i]);
      end
      switch_to(0, TYPE_ORDERED, tags[0]);
      switch_to(1, TYPE_ORDERED, tags[0]);
      send(12, OP_SWITCH, TYPE_ATOMIC, tags[0]);
      expect_waiting('{12}, 20);
      send(0, OP_SWITCH, TYPE_ATOMIC, tags[0]);
      expect_waiting('{0, 12}, 30);
      if (delay < 0) begin
        send(1, OP_SWITCH, TYPE_ATOMIC, tags[0]);
        tick(-delay);
        send(2, OP_SWITCH, TYPE_UNTAGGED);
      end else begin
        send(2, OP_SWITCH, TYPE_UNTAGGED);
        tick(delay);
        send(1, OP_SWITCH, TYPE_ATOMIC, tags[0]);
      end
      wait_done(12);
      expect_waiting('{0, 1}, 30);
      send(12, OP_SWITCH, TYPE_UNTAGGED);
      wait_done(0);
      taken = model.last_grant_edge[0];
      expect_waiting('{1}, 20);
      send(0, OP_SWITCH, TYPE_UNTAGGED);
      wait_done(1);
      if (model.last_grant_edge[1] <= taken) begin
        fail($sformatf("core 1 took atomic A at edge %0d, before core 0 at edge %0d, out of a full set", model.last_grant_edge[1], taken));
      end
      send(1, OP_SWITCH, TYPE_UNTAGGED);
      send(3, OP_SWITCH, TYPE_UNTAGGED);
      send(4, OP_SWITCH, TYPE_UNTAGGED);
      wait_idle();
    end
    settle();
  endtask

  // Core 16 waits in the way queue of a full set while cores 0 and 1 leave
  // ordered O for atomic A, which core 24 holds. Their joins queue behind
  // core 16, and once a way frees they must wait in A behind core 24, also
  // when a second way of the bank frees around their retries.
  task ways_ordered_into_held();
    logic [31:0] tags[$];
    logic [31:0] ordered_tag;
    logic [31:0] atomic_tag;
    core_reset();
    give_untagged('{0, 1, 12, 13, 14, 15, 16, 24});
    for (int variant = 0; variant < 32; variant++) begin
      tags_in_set(variant % BANKS, random_below(128), 5, tags);
      ordered_tag = fresh_tag();
      atomic_tag = fresh_tag();
      for (int i = 0; i < 4; i++) begin
        switch_to(12 + i, TYPE_ATOMIC, tags[i]);
      end
      switch_to(24, TYPE_ATOMIC, atomic_tag);
      switch_to(0, TYPE_ORDERED, ordered_tag);
      switch_to(1, TYPE_ORDERED, ordered_tag);
      send(16, OP_SWITCH, TYPE_ATOMIC, tags[4]);
      expect_waiting('{16}, 20);
      send(variant % 2, OP_SWITCH, TYPE_ATOMIC, atomic_tag);
      tick(variant % 3);
      send(1 - variant % 2, OP_SWITCH, TYPE_ATOMIC, atomic_tag);
      expect_waiting('{0, 1, 16}, 40);
      send(12, OP_SWITCH, TYPE_UNTAGGED);
      tick(variant / 2);
      send(13, OP_SWITCH, TYPE_UNTAGGED);
      wait_done(16);
      expect_waiting('{0, 1}, 40);
      send(24, OP_SWITCH, TYPE_UNTAGGED);
      wait_done(0);
      expect_waiting('{1}, 20);
      send(0, OP_SWITCH, TYPE_UNTAGGED);
      wait_done(1);
      send(1, OP_SWITCH, TYPE_UNTAGGED);
      for (int i = 2; i < 5; i++) begin
        send(12 + i, OP_SWITCH, TYPE_UNTAGGED);
      end
      wait_idle();
    end
    settle();
  endtask

  // Core 0 leaves ordered O for atomic A behind core 16 in the way queue. A
  // is held by core 24 with core 25 waiting, and core 24 leaves around the
  // retry of core 0, which must not take A between core 24's leave and the
  // promotion of core 25.
  task ways_retry_in_promotion();
    logic [31:0] tags[$];
    logic [31:0] ordered_tag;
    logic [31:0] atomic_tag;
    core_reset();
    give_untagged('{0, 1, 12, 13, 14, 15, 16, 24, 25});
    for (int delay = -6; delay <= 14; delay++) begin
      tags_in_set((delay + 6) % BANKS, random_below(128), 5, tags);
      ordered_tag = fresh_tag();
      atomic_tag = fresh_tag();
      for (int i = 0; i < 4; i++) begin
        switch_to(12 + i, TYPE_ATOMIC, tags[i]);
      end
      switch_to(24, TYPE_ATOMIC, atomic_tag);
      send(25, OP_SWITCH, TYPE_ATOMIC, atomic_tag);
      switch_to(0, TYPE_ORDERED, ordered_tag);
      send(16, OP_SWITCH, TYPE_ATOMIC, tags[4]);
      expect_waiting('{16, 25}, 20);
      send(0, OP_SWITCH, TYPE_ATOMIC, atomic_tag);
      expect_waiting('{0, 16, 25}, 30);
      if (delay < 0) begin
        send(24, OP_SWITCH, TYPE_UNTAGGED);
        tick(-delay);
        send(12, OP_SWITCH, TYPE_UNTAGGED);
      end else begin
        send(12, OP_SWITCH, TYPE_UNTAGGED);
        tick(delay);
        send(24, OP_SWITCH, TYPE_UNTAGGED);
      end
      wait_done(16);
      wait_done(24);
      wait_done(25);
      expect_waiting('{0}, 30);
      send(25, OP_SWITCH, TYPE_UNTAGGED);
      wait_done(0);
      send(0, OP_SWITCH, TYPE_UNTAGGED);
      for (int i = 1; i < 5; i++) begin
        send(12 + i, OP_SWITCH, TYPE_UNTAGGED);
      end
      wait_idle();
    end
    settle();
  endtask

  // Core 12 releases atomic flow R from a full set of bank 1, and core 36 joins a
  // new flow of that set in the same cycle. Meanwhile cores 24 to 26 leave
  // three flows of signature 0, each waiting for the one before it, so that
  // port 2's third entry stays open across the release. The release waits for
  // none of them and is older than the join, so its LEAVE frees the way before
  // the JOIN issues, and no JOIN may be answered FULL.
  task ways_release_before_join();
    logic [31:0] tags[$];
    logic [31:0] chain[$];
    logic [15:0] count_before;
    logic [15:0] count_after;
    int chain_cores[$];
    chain_cores = '{24, 25, 26};
    core_reset();
    give_untagged('{12, 13, 14, 15, 24, 25, 26, 36});

    // equal halves hash to bank 0 and set 0, and below 0x0200 the signature is 0
    for (int k = 1; k <= 3; k++) begin
      chain.push_back({16'(k), 16'(k)});
      if (tag_signature(chain[k - 1]) != 16'd0) begin
        fail($sformatf("tag %08h has signature %04h, not 0", chain[k - 1], tag_signature(chain[k - 1])));
      end
    end
    tags_in_set(1, random_below(128), 5, tags);
    for (int i = 1; i < 4; i++) begin
      switch_to(12 + i, TYPE_ATOMIC, tags[i]);
    end

    for (int delay = 0; delay <= 12; delay++) begin
      if (!model.holds[12]) begin
        give_untagged('{12});
      end
      switch_to(12, TYPE_ATOMIC, tags[0]);
      foreach (chain_cores[i]) begin
        switch_to(chain_cores[i], TYPE_ATOMIC, chain[i]);
      end
      read_counter(CNT_FULL_SETS, count_before);
      foreach (chain_cores[i]) begin
        send(chain_cores[i], OP_SWITCH, TYPE_UNTAGGED);
      end
      tick(delay);
      send(12, OP_RELEASE);
      send(36, OP_SWITCH, TYPE_ATOMIC, tags[4]);
      wait_idle();
      expect_same_edge('{12, 36}, "release and join in one full set");
      read_counter(CNT_FULL_SETS, count_after);
      if (count_after != count_before) begin
        fail($sformatf("release %0d cycles behind three leaves of signature 0: FULL_SETS counted %0d for a join behind an older release of its set",
                       delay, counter_delta(count_before, count_after)));
      end
      switch_to(36, TYPE_UNTAGGED, random32());
    end
    settle();
  endtask

  // While the scoreboard is full, core 36 and one cycle later core 0 join
  // ordered C. Either may be admitted first, so either may hold the flow,
  // and the member must wait for the holder to leave.
  task ways_admission();
    int members[$];
    int low_before;
    int holder;
    int member;
    longint joined[2];
    logic [31:0] tag;
    core_reset();
    for (int c = 12; c < CORES; c++) begin
      if (c != 36) begin
        members.push_back(c);
      end
    end
    give_untagged(members);
    give_untagged('{0, 36});
    for (int round = 0; round < 3; round++) begin
      tag = fresh_tag();
      foreach (members[i]) begin
        send(members[i], OP_SWITCH, TYPE_ORDERED, tag);
      end
      wait_idle();
      low_before = ready_low_cycles;
      foreach (members[i]) begin
        send(members[i], OP_SWITCH, TYPE_UNTAGGED);
      end
      tag = fresh_tag();
      tick(round);
      send(36, OP_SWITCH, TYPE_ORDERED, tag);
      while (queued[36] != 0) begin
        tick();
      end
      send(0, OP_SWITCH, TYPE_ORDERED, tag);
      wait_idle();
      joined = '{accept_edge[36], accept_edge[0]};
      if (ready_low_cycles == low_before) begin
        fail("the leaves of one ordered flow never filled the scoreboard");
      end
      send(36, OP_SWITCH, TYPE_UNTAGGED);
      send(0, OP_SWITCH, TYPE_UNTAGGED);
      wait_idle();
      holder = model.last_grant_edge[36] < model.last_grant_edge[0] ? 36 : 0;
      member = 36 - holder;
      $display("full scoreboard: core 36 accepted at edge %0d, core 0 at edge %0d, core %0d held ordered C, ports not ready in %0d port-cycles",
               joined[0], joined[1], holder, ready_low_cycles - low_before);
      tag = fresh_tag();
      switch_to(holder, TYPE_ORDERED, tag);
      switch_to(member, TYPE_ORDERED, tag);
      send(member, OP_SWITCH, TYPE_UNTAGGED);
      expect_waiting('{member}, 30);
      switch_to(holder, TYPE_UNTAGGED, random32());
      wait_done(member);
    end
    settle();
  endtask

  task test_ways();
    if (wanted("ways_full_set")) begin
      ways_full_set();
    end
    if (wanted("ways_ordered_through_full_set")) begin
      ways_ordered_through_full_set();
    end
    if (wanted("ways_scoreboard_full")) begin
      ways_scoreboard_full();
    end
    if (wanted("ways_retry_wake")) begin
      ways_retry_wake();
    end
    if (wanted("ways_ordered_queue")) begin
      ways_ordered_queue();
    end
    if (wanted("ways_admission")) begin
      ways_admission();
    end
    if (wanted("ways_ordered_into_held")) begin
      ways_ordered_into_held();
    end
    if (wanted("ways_retry_in_promotion")) begin
      ways_retry_in_promotion();
    end
    if (wanted("ways_release_before_join")) begin
      ways_release_before_join();
    end
  endtask

  // GET_WORK in one cycle from four ports
  task work_port_order();
    int across[$];
    logic [14:0] handles[$];
    logic [14:0] handle;
    logic [31:0] ordered_tag;
    across = '{0, 12, 24, 36};
    core_reset();
    ordered_tag = fresh_tag();
    add_work(0, TYPE_ORDERED, ordered_tag, handle);
    handles.push_back(handle);
    add_work(0, TYPE_ATOMIC, fresh_tag(), handle);
    handles.push_back(handle);
    add_work(0, TYPE_UNTAGGED, fresh_tag(), handle);
    handles.push_back(handle);
    add_work(0, TYPE_ORDERED, ordered_tag, handle);
    handles.push_back(handle);
    wait_adds();
    tick(ADD_VISIBLE_CYCLES + 2);
    foreach (across[i]) begin
      send(across[i], OP_GET_WORK);
    end
    wait_idle();
    expect_same_edge(across, "four GET_WORK in one cycle");
    foreach (across[i]) begin
      expect_handle(across[i], handles[i]);
    end
    settle();
    check_free();
    for (int i = 3; i >= 0; i--) begin
      send(across[i], OP_RELEASE);
    end
    wait_idle();
    expect_order('{0, 36}, "releases of an ordered flow");
    settle();
    check_free();
  endtask

  // group masks
  task work_masks();
    logic [14:0] handles[6];
    logic [47:0] word;
    int groups[6];
    int expected[6];
    groups = '{0, 2, 13, 1, 15, 2};
    expected = '{3, 1, 5, 2, 4, 0};
    core_reset();
    set_mask(5, 16'ha006);
    check_mask(5);
    check_mask(6);
    foreach (groups[i]) begin
      add_work(groups[i], i % 2 == 0 ? TYPE_UNTAGGED : TYPE_ATOMIC, fresh_tag(), handles[i]);
    end
    wait_adds();
    tick(ADD_VISIBLE_CYCLES + 2);
    for (int i = 0; i < 5; i++) begin
      request(5, OP_GET_WORK, TYPE_ORDERED, 32'd0, word);
      expect_handle(5, handles[expected[i]]);
    end
    request(5, OP_GET_WORK, TYPE_ORDERED, 32'd0, word);
    if (word[39:38] != STATUS_NO_WORK) begin
      fail("GET_WORK with work only outside the mask not answered NO_WORK");
    end
    request(6, OP_GET_WORK, TYPE_ORDERED, 32'd0, word);
    expect_handle(6, handles[0]);
    release_work(6);
    settle();
    check_free();
  endtask

  // two ordered flows in one group
  task work_interleaved();
    int line[$];
    logic [1:0] kinds[$];
    logic [31:0] tags[$];
    logic [31:0] first;
    logic [31:0] second;
    line = '{0, 12, 24, 36, 1, 13};
    core_reset();
    first = fresh_tag();
    second = fresh_tag();
    foreach (line[i]) begin
      kinds.push_back(TYPE_ORDERED);
      tags.push_back(i % 2 == 0 ? first : second);
    end
    give_work(line, kinds, tags);
    for (int i = 5; i >= 0; i--) begin
      send(line[i], OP_SWITCH, TYPE_ATOMIC, fresh_tag());
      tick();
    end
    wait_idle();
    expect_order('{0, 24, 1}, "first ordered flow from added work");
    expect_order('{12, 36, 13}, "second ordered flow from added work");
    settle();
  endtask

  // GET_WORK out of held flows
  task work_from_flows();
    logic [14:0] handle;
    logic [31:0] tag;
    core_reset();
    tag = fresh_tag();
    give_work('{0}, '{TYPE_ATOMIC}, '{tag});
    give_untagged('{12});
    send(12, OP_SWITCH, TYPE_ATOMIC, tag);
    expect_waiting('{12}, 30);
    add_work(0, TYPE_ATOMIC, fresh_tag(), handle);
    wait_adds();
    tick(ADD_VISIBLE_CYCLES + 2);
    send(0, OP_GET_WORK);
    wait_done(0);
    expect_handle(0, handle);
    wait_done(12);

    tag = fresh_tag();
    give_work('{24, 36}, '{TYPE_ORDERED, TYPE_ORDERED}, '{tag, tag});
    add_work(0, TYPE_ORDERED, fresh_tag(), handle);
    wait_adds();
    tick(ADD_VISIBLE_CYCLES + 2);
    send(36, OP_GET_WORK);
    expect_waiting('{36}, 40);
    switch_to(24, TYPE_UNTAGGED, 32'd0);
    wait_done(36);
    expect_handle(36, handle);
    settle();
    check_free();
  endtask

  // added work and malformed adds
  task work_adds();
    logic [14:0] handle;
    logic [63:0] word;
    core_reset();
    give_untagged('{7});
    add_work(0, TYPE_ATOMIC, fresh_tag(), handle);
    tick(ADD_VISIBLE_CYCLES);
    send(7, OP_GET_WORK);
    wait_done(7);
    expect_handle(7, handle);

    add_work(0, TYPE_ATOMIC, fresh_tag(), handle);
    send(8, OP_GET_WORK);
    wait_idle();
    tick(ADD_VISIBLE_CYCLES + 2);
    send(9, OP_GET_WORK);
    wait_idle();

    word = add_word(0, 2'd3, fresh_tag(), next_handle);
    add_queue.push_back(word);
    word = add_word(1, TYPE_ATOMIC, fresh_tag(), next_handle);
    word[34] = 1'b1;
    add_queue.push_back(word);
    word = add_word(0, TYPE_ORDERED, fresh_tag(), next_handle);
    word[44] = 1'b1;
    add_queue.push_back(word);
    wait_adds();
    tick(ADD_VISIBLE_CYCLES + 2);
    send(10, OP_GET_WORK);
    wait_idle();
    if (model.last_grant[10][39:38] != STATUS_NO_WORK) begin
      fail("a malformed work-add was handed out");
    end
    settle();
    check_counters();
    check_free();
  endtask

  // descriptors used up
  task work_exhaustion();
    int cores[$];
    logic [14:0] first;
    logic [14:0] handle;
    logic [47:0] word;
    core_reset();
    void'(all_cores(cores));
    give_untagged(cores);
    add_work(0, TYPE_UNTAGGED, 32'd0, first);
    for (int i = 1; i < DESCRIPTORS - CORES; i++) begin
      add_work(0, TYPE_UNTAGGED, 32'd0, handle);
    end
    wait_adds();
    tick(ADD_VISIBLE_CYCLES + 2);
    check_free();
    add_work(0, TYPE_ATOMIC, fresh_tag(), handle);
    tick(100);
    if (add_queue.size() == 0) begin
      fail("work-add taken with no descriptor free");
    end
    if (vif.add_ready !== 1'b0) begin
      fail("add_ready is high with no descriptor free");
    end
    send(0, OP_GET_WORK);
    wait_done(0);
    expect_handle(0, first);
    wait_adds(60);
    settle();
    check_free();

    core_reset();
    give_untagged('{0});
    add_work(0, TYPE_ATOMIC, fresh_tag(), handle);
    wait_adds();
    tick(ADD_VISIBLE_CYCLES + 2);
    check_free();
    request(0, OP_GET_WORK, TYPE_ORDERED, 32'd0, word);
    expect_handle(0, handle);
    settle();
    check_free();
    request(0, OP_GET_WORK, TYPE_ORDERED, 32'd0, word);
    if (word[39:38] != STATUS_NO_WORK) begin
      fail("GET_WORK with no work left not answered NO_WORK");
    end
    settle();
    check_free();
    request(0, OP_RELEASE, TYPE_ORDERED, 32'd0, word);
    settle();
    check_free();
  endtask

  // The descriptors left free all lie in one RAM, so a work-add into a
  // listed group finds no RAM apart from its tail's.
  task work_last_ram();
    int cores[$];
    int ram_count[4];
    int ram;
    int taker;
    logic [14:0] handle;
    logic [14:0] handles[$];
    core_reset();
    for (int i = 0; i < DESCRIPTORS; i++) begin
      add_work(0, TYPE_UNTAGGED, random32(), handle);
    end
    wait_adds();
    tick(ADD_VISIBLE_CYCLES + 2);
    check_free();
    if (vif.add_ready !== 1'b0) begin
      fail("add_ready is high with no descriptor free");
    end
    void'(all_cores(cores));
    foreach (cores[i]) begin
      send(cores[i], OP_GET_WORK);
    end
    wait_idle();

    // free only the descriptors of the RAM that most cores hold
    foreach (cores[i]) begin
      ram_count[model.held_desc[cores[i]][1:0]]++;
    end
    ram = 0;
    for (int r = 1; r < 4; r++) begin
      if (ram_count[r] > ram_count[ram]) begin
        ram = r;
      end
    end
    taker = -1;
    foreach (cores[i]) begin
      if (model.held_desc[cores[i]][1:0] == 2'(ram)) begin
        send(cores[i], OP_RELEASE);
        taker = cores[i];
      end
    end
    wait_idle();
    tick(4);
    check_free();

    for (int i = 0; i < 3; i++) begin
      add_work(5, TYPE_UNTAGGED, random32(), handle);
      handles.push_back(handle);
    end
    wait_adds();
    tick(ADD_VISIBLE_CYCLES + 2);
    check_free();
    set_mask(taker, 16'h0020);
    foreach (handles[i]) begin
      send(taker, OP_GET_WORK);
      wait_done(taker);
      expect_handle(taker, handles[i]);
      if (model.last_grant[taker][28:27] != 2'(ram)) begin
        fail($sformatf("descriptor %0d handed out while only RAM %0d had free descriptors",
                       model.last_grant[taker][35:27], ram));
      end
    end
    release_work(taker);
    settle();
    check_free();
    check_counters();
  endtask

  // mask write against GET_WORK
  task work_mask_race();
    int line[$];
    logic [14:0] handle;
    line = '{0, 1, 2, 3, 4, 5, 6, 7};
    core_reset();
    give_untagged(line);
    for (int i = 0; i < 12; i++) begin
      add_work(0, TYPE_UNTAGGED, 32'd0, handle);
      add_work(3, TYPE_ATOMIC, fresh_tag(), handle);
    end
    wait_adds();
    tick(ADD_VISIBLE_CYCLES + 2);
    foreach (line[i]) begin
      fork
        set_mask(line[i], 16'h0008);
        begin
          tick(2 + 6 * i);
          send(line[i], OP_GET_WORK);
        end
      join
      wait_idle();
    end
    foreach (line[i]) begin
      check_mask(line[i]);
    end
    foreach (line[i]) begin
      send(line[i], OP_GET_WORK);
    end
    wait_idle();
    foreach (line[i]) begin
      if (model.last_grant[line[i]][11:8] != 4'd3 || model.last_grant[line[i]][39:38] != STATUS_OK) begin
        fail($sformatf("core %0d GET_WORK after its mask write granted %012h", line[i], model.last_grant[line[i]]));
      end
    end
    settle();
  endtask

  // Every core sends GET_WORK in one burst, in a shuffled order, three times.
  task work_burst();
    int cores[$];
    logic [14:0] handle;
    core_reset();
    void'(all_cores(cores));
    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < CORES - 4 * round; i++) begin
        add_work(0, i % 3 == 0 ? TYPE_UNTAGGED : 2'(i % 2), fresh_tag(), handle);
      end
      wait_adds();
      tick(ADD_VISIBLE_CYCLES + 2);
      cores.shuffle();
      foreach (cores[i]) begin
        send(cores[i], OP_GET_WORK);
      end
      wait_idle();
      check_free();
      cores.shuffle();
      foreach (cores[i]) begin
        send(cores[i], OP_RELEASE);
      end
      wait_idle();
    end
    settle();
    check_counters();
    check_free();
  endtask

  // Releases in random order leave holes in the free descriptors, which
  // new work then fills while other descriptors stay held or listed.
  task work_fragments();
    int cores[$];
    int picked[$];
    logic [14:0] handle;
    core_reset();
    void'(all_cores(cores));
    for (int i = 0; i < 64; i++) begin
      add_work(1 + i % 3, TYPE_UNTAGGED, random32(), handle);
    end
    wait_adds();
    give_untagged(cores);
    for (int round = 0; round < 8; round++) begin
      cores.shuffle();
      picked.delete();
      for (int i = 0; i < 8 + 4 * round; i++) begin
        picked.push_back(cores[i]);
        send(cores[i], OP_RELEASE);
      end
      wait_idle();
      check_free();
      foreach (picked[i]) begin
        add_work(0, 2'(random_below(3)), fresh_tag(), handle);
        if (i % 4 == 0) begin
          add_work(1 + random_below(3), TYPE_UNTAGGED, random32(), handle);
        end
      end
      wait_adds();
      tick(ADD_VISIBLE_CYCLES + 2);
      foreach (picked[i]) begin
        send(picked[i], OP_GET_WORK);
      end
      wait_idle();
      check_free();
      foreach (picked[i]) begin
        if (model.holds[picked[i]] && model.held_kind[picked[i]] != TYPE_UNTAGGED) begin
          send(picked[i], OP_SWITCH, TYPE_UNTAGGED);
        end
      end
      wait_idle();
    end
    settle();
    check_counters();
    check_free();
  endtask

  // Forty-seven cores send GET_WORK again as soon as each NO_WORK grant
  // arrives, so that the work selection queue stays full and, as 47 is
  // prime, every core passes through each of its places. Core 47 then does
  // so alone.
  task work_select_queue();
    int cores[$];
    core_reset();
    for (int c = 0; c < CORES - 1; c++) begin
      cores.push_back(c);
      get_work_again[c] = SELECT_ROUNDS;
    end
    foreach (cores[i]) begin
      send(cores[i], OP_GET_WORK);
    end
    wait_idle(16000);
    $display("work selection queue: %0d NO_WORK grants by edge %0d", model.counter[CNT_NO_WORK_GRANTS], cycle);
    get_work_again[CORES - 1] = SELECT_ROUNDS;
    send(CORES - 1, OP_GET_WORK);
    wait_idle();
    settle();
    check_counters();
  endtask

  // Every core keeps trading its work for new work with GET_WORK while the
  // ring rewrites group masks, so that context reads, held-descriptor
  // writes and mask writes meet in the context RAM.
  task work_context_traffic();
    int cores[$];
    logic [14:0] handle;
    core_reset();
    void'(all_cores(cores));
    for (int i = 0; i < 200; i++) begin
      add_work(i % 2, i % 3 == 0 ? TYPE_UNTAGGED : 2'(i % 2), fresh_tag(), handle);
    end
    wait_adds();
    tick(ADD_VISIBLE_CYCLES + 2);
    foreach (cores[i]) begin
      get_work_again[cores[i]] = 6;
      send(cores[i], OP_GET_WORK);
    end
    for (int k = 0; k < 12; k++) begin
      set_mask(random_below(CORES), 16'(1 + random_below(3)));
    end
    wait_idle(8000);
    foreach (cores[i]) begin
      check_mask(cores[i]);
    end
    check_free();
    foreach (cores[i]) begin
      send(cores[i], OP_RELEASE);
    end
    wait_idle();
    settle();
    check_counters();
    check_free();
  endtask

  // Work left in group 1 takes up RAMs 0 and 1, so that new work in group 0
  // fills RAMs 2 and 3 from their lowest rows, and each RAM's next candidate
  // is searched past rows that are still listed.
  task work_upper_rams();
    logic [14:0] handles[$];
    logic [14:0] handle;
    logic [47:0] word;
    core_reset();
    for (int i = 0; i < DESCRIPTORS / 2; i++) begin
      add_work(1, TYPE_UNTAGGED, random32(), handle);
    end
    wait_adds();
    for (int i = 0; i < 16; i++) begin
      add_work(0, 2'(random_below(3)), fresh_tag(), handle);
      handles.push_back(handle);
    end
    wait_adds();
    tick(ADD_VISIBLE_CYCLES + 2);
    check_free();
    foreach (handles[i]) begin
      request(5, OP_GET_WORK, TYPE_ORDERED, 32'd0, word);
      expect_handle(5, handles[i]);
      $display("upper RAMs: work %0d in descriptor %0d", i, word[35:27]);
    end
    release_work(5);
    settle();
    check_free();
    check_counters();
  endtask

  task test_work();
    if (wanted("work_port_order")) begin
      work_port_order();
    end
    if (wanted("work_masks")) begin
      work_masks();
    end
    if (wanted("work_interleaved")) begin
      work_interleaved();
    end
    if (wanted("work_from_flows")) begin
      work_from_flows();
    end
    if (wanted("work_adds")) begin
      work_adds();
    end
    if (wanted("work_exhaustion")) begin
      work_exhaustion();
    end
    if (wanted("work_last_ram")) begin
      work_last_ram();
    end
    if (wanted("work_mask_race")) begin
      work_mask_race();
    end
    if (wanted("work_burst")) begin
      work_burst();
    end
    if (wanted("work_fragments")) begin
      work_fragments();
    end
    if (wanted("work_select_queue")) begin
      work_select_queue();
    end
    if (wanted("work_context_traffic")) begin
      work_context_traffic();
    end
    if (wanted("work_upper_rams")) begin
      work_upper_rams();
    end
  endtask

  // registers of both nodes
  task ring_registers();
    int outcome;
    logic [1:0] status;
    logic [15:0] value;
    int bad_config[$];
    int bad_counters[$];
    int nodes[$];
    bad_config = '{8'h43, 8'h7f, 8'h80, 8'hff};
    bad_counters = '{8'h0c, 8'h3f, 8'h40, 8'hff};
    nodes = '{2, 3, 15};
    core_reset();
    for (int i = 0; i < MASK_WORDS; i++) begin
      check_mask(i);
    end
    for (int i = 0; i < MASK_WORDS; i++) begin
      set_mask(i, 16'(i * 16'h0421 + 16'h1357));
    end
    for (int i = 0; i < MASK_WORDS; i++) begin
      check_mask(i);
    end
    check_register(NODE_CONFIG, REG_CONTROL, 16'h0000, 16'h000f);
    ring_write(NODE_CONFIG, REG_CONTROL, 16'h000f);
    check_register(NODE_CONFIG, REG_CONTROL, 16'h000f, 16'h000f);
    ring_write(NODE_CONFIG, REG_CONTROL, 16'h0000);
    check_register(NODE_CONFIG, REG_CONTROL, 16'h0000, 16'h000f);
    check_register(NODE_CONFIG, REG_STATUS, 16'h0000, 16'h0003);
    ring_write(NODE_CONFIG, REG_STATUS, 16'h0003);
    check_register(NODE_CONFIG, REG_STATUS, 16'h0000, 16'h0003);
    check_free();
    ring_write(NODE_CONFIG, REG_FREE_DESCRIPTORS, 16'h0123);
    check_free();
    check_counters();
    for (int k = 0; k < COUNTERS; k++) begin
      read_counter(k, value);
      if (k > CNT_ADD_DROPS && value != 16'd0) begin
        fail($sformatf("counter %0d reads %0d after a core reset", k, value));
      end
    end
    foreach (bad_config[i]) begin
      ring_read(NODE_CONFIG, bad_config[i], value, RING_BAD_ADDRESS);
      if (value != 16'd0) begin
        fail($sformatf("BAD_ADDRESS read of node 0 address %02h returned %04h", bad_config[i], value));
      end
    end
    ring_access(1'b1, NODE_CONFIG, 8'h43, 16'h7777, outcome, status, value);
    if (outcome != RING_ANSWERED || status != RING_BAD_ADDRESS) begin
      fail("write to node 0 address 43 not answered BAD_ADDRESS");
    end
    foreach (bad_counters[i]) begin
      ring_read(NODE_COUNTERS, bad_counters[i], value, RING_BAD_ADDRESS);
      if (value != 16'd0) begin
        fail($sformatf("BAD_ADDRESS read of node 1 address %02h returned %04h", bad_counters[i], value));
      end
    end
    ring_access(1'b1, NODE_COUNTERS, 8'h0c, 16'h7777, outcome, status, value);
    if (outcome != RING_ANSWERED || status != RING_BAD_ADDRESS) begin
      fail("write to node 1 address 0c not answered BAD_ADDRESS");
    end
    ring_lone_header();
    check_register(NODE_CONFIG, REG_FREE_DESCRIPTORS, 16'(model.free_descriptors()));
    foreach (nodes[i]) begin
      ring_access(1'b0, nodes[i], 8'h01, 16'h0000, outcome, status, value);
      if (outcome != RING_PASSED) begin
        fail($sformatf("read of node %0d did not pass through unanswered", nodes[i]));
      end
      ring_access(1'b1, nodes[i], 8'h40, 16'hbeef, outcome, status, value);
      if (outcome != RING_PASSED) begin
        fail($sformatf("write of node %0d did not pass through unanswered", nodes[i]));
      end
    end
  endtask

  // lone header flit
  task ring_lone_header();
    while (ring_lock) begin
      @(posedge vif.ring_clk);
    end
    ring_lock = 1;
    ring_waiting = 1;
    ring_flits.push_back({1'b0, 1'b1, 2'b00, NODE_CONFIG, 8'h00});
    ring_flits.push_back(16'h0000);
    @(posedge vif.ring_clk);
    while (ring_flits.size() != 1) begin
      @(posedge vif.ring_clk);
    end
    ring_flits.delete();
    repeat (RING_WAIT_LIMIT) @(posedge vif.ring_clk);
    if (ring_packets.size() != 0) begin
      fail("a header flit with no data flit was answered");
    end
    ring_packets.delete();
    ring_waiting = 0;
    ring_lock = 0;
    check_mask(0);
  endtask

  // counters after known activity
  task ring_counters();
    logic [15:0] value;
    logic [63:0] word;
    logic [31:0] tag;
    logic [14:0] handle;
    core_reset();
    give_untagged('{0, 12});
    tag = fresh_tag();
    switch_to(0, TYPE_ATOMIC, tag);
    send(24, OP_SWITCH, TYPE_ATOMIC, fresh_tag());
    send(25, OP_RELEASE);
    send(26, OP_GET_WORK);
    word = add_word(0, 2'd3, fresh_tag(), next_handle);
    add_queue.push_back(word);
    push_request(1, {2'd0, 6'd13, 22'd0, 2'd0, 32'd0});
    push_request(2, request_word(50, OP_SWITCH, TYPE_ATOMIC, fresh_tag()));
    send(12, OP_SWITCH, TYPE_ATOMIC, tag);
    expect_waiting('{12}, 30);
    send(12, OP_RELEASE);
    tick(20);
    release_work(0);
    wait_done(12);
    release_work(12);
    settle();
    check_counters();
    read_counter(CNT_PROMOTES, value);
    if (value != 16'd1) begin
      fail($sformatf("PROMOTES reads %0d, expected 1", value));
    end
    read_counter(CNT_FULL_SETS, value);
    if (value != 16'd0) begin
      fail($sformatf("FULL_SETS reads %0d with no full set", value));
    end
    read_counter(CNT_PARITY_ERRORS, value);
    if (value != 16'd0) begin
      fail($sformatf("PARITY_ERRORS reads %0d with no error", value));
    end
    for (int k = 0; k < COUNTERS; k++) begin
      ring_write(NODE_COUNTERS, k, 16'h5a5a);
      check_register(NODE_COUNTERS, k, 16'h0000);
      if (k <= CNT_ADD_DROPS) begin
        model.counter[k] = 0;
      end
    end
    check_counters();
  endtask

  task expect_parity_errors(int expected);
    logic [15:0] value;
    read_counter(CNT_PARITY_ERRORS, value);
    if (value != 16'(expected)) begin
      fail($sformatf("PARITY_ERRORS reads %0d, expected %0d", value, expected));
    end
    check_register(NODE_CONFIG, REG_STATUS, 16'h0001, 16'h0001);
    ring_write(NODE_CONFIG, REG_STATUS, 16'h0001);
    check_register(NODE_CONFIG, REG_STATUS, 16'h0000, 16'h0001);
  endtask

  task expect_status(int core, logic [1:0] status, string what);
    if (model.last_grant[core][39:38] != status) begin
      fail($sformatf("%s: core %0d granted with status %0d, expected %0d", what, core, model.last_grant[core][39:38], status));
    end
  endtask

  // parity injection
  task ring_parity();
    logic [31:0] tag;
    logic [14:0] handle;
    core_reset();
    give_untagged('{0, 12, 24, 5});

    ring_write(NODE_CONFIG, REG_CONTROL, 16'h0001);
    check_register(NODE_CONFIG, REG_CONTROL, 16'h0001, 16'h000f);
    switch_to(0, TYPE_ATOMIC, fresh_tag());
    check_register(NODE_CONFIG, REG_CONTROL, 16'h0000, 16'h000f);
    model.parity_allowed = 1;
    send(0, OP_SWITCH, TYPE_UNTAGGED);
    wait_done(0);
    model.parity_allowed = 0;
    expect_status(0, STATUS_PARITY, "flow entry");
    settle();
    expect_parity_errors(1);

    ring_write(NODE_CONFIG, REG_CONTROL, 16'h0002);
    add_work(0, TYPE_ATOMIC, fresh_tag(), handle);
    wait_adds();
    tick(ADD_VISIBLE_CYCLES + 2);
    check_register(NODE_CONFIG, REG_CONTROL, 16'h0000, 16'h000f);
    model.parity_allowed = 1;
    send(24, OP_GET_WORK);
    wait_done(24);
    model.parity_allowed = 0;
    expect_status(24, STATUS_PARITY, "descriptor payload");
    if (model.last_grant[24][26:12] != handle) begin
      fail("work with a payload parity error not handed out as stored");
    end
    settle();
    expect_parity_errors(2);

    tag = fresh_tag();
    switch_to(0, TYPE_ATOMIC, tag);
    send(12, OP_SWITCH, TYPE_ATOMIC, tag);
    tick(20);
    ring_write(NODE_CONFIG, REG_CONTROL, 16'h0004);
    send(5, OP_SWITCH, TYPE_ATOMIC, tag);
    tick(20);
    check_register(NODE_CONFIG, REG_CONTROL, 16'h0000, 16'h000f);
    model.parity_allowed = 1;
    send(0, OP_RELEASE);
    wait_done(0);
    wait_done(12);
    model.parity_allowed = 0;
    expect_status(0, STATUS_PARITY, "descriptor link");
    expect_status(12, STATUS_OK, "promoted behind a link error");
    tick(20);
    expect_parity_errors(3);
    release_work(12);
    wait_done(5);
    release_work(5);

    release_work(24);
    ring_write(NODE_CONFIG, REG_CONTROL, 16'h0008);
    add_work(0, TYPE_UNTAGGED, 32'd0, handle);
    wait_adds();
    tick(ADD_VISIBLE_CYCLES + 2);
    send(24, OP_GET_WORK);
    wait_done(24);
    expect_status(24, STATUS_OK, "held-descriptor write");
    check_register(NODE_CONFIG, REG_CONTROL, 16'h0000, 16'h000f);
    add_work(0, TYPE_UNTAGGED, 32'd0, handle);
    wait_adds();
    tick(ADD_VISIBLE_CYCLES + 2);
    model.parity_allowed = 1;
    send(24, OP_GET_WORK);
    wait_done(24);
    model.parity_allowed = 0;
    expect_status(24, STATUS_PARITY, "context word");
    settle();
    expect_parity_errors(4);
  endtask

  // Parity errors on every port: one seen by a leave that parks and
  // resumes, one seen by a GET_WORK whose join goes through the scoreboard,
  // and one injection that must reach exactly one flow entry.
  task ring_parity_ports();
    int cores[$];
    int holders[$];
    int across[$];
    int marked;
    logic [31:0] tag;
    logic [14:0] handle;
    logic [15:0] count_before;
    logic [15:0] count_after;
    cores = '{5, 17, 29, 41};
    holders = '{6, 18, 30, 42};
    core_reset();
    give_untagged('{5, 17, 29, 41, 6, 18, 30, 42});
    for (int q = 0; q < PORTS; q++) begin
      read_counter(CNT_PARITY_ERRORS, count_before);
      tag = fresh_tag();
      switch_to(holders[q], TYPE_ORDERED, tag);
      ring_write(NODE_CONFIG, REG_CONTROL, 16'h0001);
      switch_to(cores[q], TYPE_ORDERED, tag);
      check_register(NODE_CONFIG, REG_CONTROL, 16'h0000, 16'h000f);
      model.parity_allowed = 1;
      send(cores[q], OP_SWITCH, TYPE_UNTAGGED);
      expect_waiting('{cores[q]}, 20);
      send(holders[q], OP_SWITCH, TYPE_UNTAGGED);
      wait_done(holders[q]);
      wait_done(cores[q]);
      model.parity_allowed = 0;
      expect_status(cores[q], STATUS_PARITY, "leave that parked after a flow-entry error");
      expect_status(holders[q], STATUS_PARITY, "holder's leave after a flow-entry error");
      settle(4);
      read_counter(CNT_PARITY_ERRORS, count_after);
      if (counter_delta(count_before, count_after) != 2) begin
        fail($sformatf("PARITY_ERRORS counted %0d for two leaves that read one bad flow entry", counter_delta(count_before, count_after)));
      end

      ring_write(NODE_CONFIG, REG_CONTROL, 16'h0008);
      add_work(0, TYPE_UNTAGGED, random32(), handle);
      wait_adds();
      tick(ADD_VISIBLE_CYCLES + 2);
      send(cores[q], OP_GET_WORK);
      wait_done(cores[q]);
      expect_status(cores[q], STATUS_OK, "held-descriptor write");
      add_work(0, TYPE_ATOMIC, fresh_tag(), handle);
      wait_adds();
      tick(ADD_VISIBLE_CYCLES + 2);
      model.parity_allowed = 1;
      send(cores[q], OP_GET_WORK);
      wait_done(cores[q]);
      model.parity_allowed = 0;
      expect_status(cores[q], STATUS_PARITY, "context error on a GET_WORK that joins a flow");
      expect_handle_any(cores[q], handle);
      switch_to(cores[q], TYPE_UNTAGGED, random32());
      settle(4);
      read_counter(CNT_PARITY_ERRORS, count_after);
      if (counter_delta(count_before, count_after) != 3) begin
        fail($sformatf("PARITY_ERRORS counted %0d after a context error, expected 3", counter_delta(count_before, count_after)));
      end

      ring_write(NODE_CONFIG, REG_CONTROL, 16'h0002);
      add_work(0, 2'(q % 2), fresh_tag(), handle);
      wait_adds();
      tick(ADD_VISIBLE_CYCLES + 2);
      model.parity_allowed = 1;
      send(cores[q], OP_GET_WORK);
      wait_done(cores[q]);
      model.parity_allowed = 0;
      expect_status(cores[q], STATUS_PARITY, "payload error on a GET_WORK that joins a flow");
      switch_to(cores[q], TYPE_UNTAGGED, random32());
      settle(4);
      read_counter(CNT_PARITY_ERRORS, count_after);
      if (counter_delta(count_before, count_after) != 4) begin
        fail($sformatf("PARITY_ERRORS counted %0d after a payload error, expected 4", counter_delta(count_before, count_after)));
      end
      ring_write(NODE_CONFIG, REG_STATUS, 16'h0001);
    end

    // a join answered FULL that read a bad flow entry waits in the way
    // queue, and its retry must still be granted PARITY
    give_untagged('{7, 8, 9, 19, 20, 21, 31, 32, 33, 43, 44, 45});
    for (int q = 0; q < PORTS; q++) begin
      logic [31:0] set_tags[$];
      tags_in_set(q, random_below(128), 5, set_tags);
      read_counter(CNT_PARITY_ERRORS, count_before);
      ring_write(NODE_CONFIG, REG_CONTROL, 16'h0001);
      switch_to(holders[q], TYPE_ATOMIC, set_tags[0]);
      model.parity_allowed = 1;
      for (int k = 1; k < 4; k++) begin
        send(q * 12 + 6 + k, OP_SWITCH, TYPE_ATOMIC, set_tags[k]);
        wait_done(q * 12 + 6 + k);
      end
      send(cores[q], OP_SWITCH, TYPE_ATOMIC, set_tags[4]);
      expect_waiting('{cores[q]}, 30);
      send(q * 12 + 7, OP_SWITCH, TYPE_UNTAGGED);
      wait_done(cores[q]);
      model.parity_allowed = 0;
      expect_status(cores[q], STATUS_PARITY, "join retried from the way queue after a flow-entry error");
      model.parity_allowed = 1;
      send(holders[q], OP_SWITCH, TYPE_UNTAGGED);
      send(q * 12 + 8, OP_SWITCH, TYPE_UNTAGGED);
      send(q * 12 + 9, OP_SWITCH, TYPE_UNTAGGED);
      send(cores[q], OP_SWITCH, TYPE_UNTAGGED);
      wait_idle();
      model.parity_allowed = 0;
      ring_write(NODE_CONFIG, REG_STATUS, 16'h0001);
    end

    // untagged work that carries the tag of a flow with a bad entry reads
    // no flow when it moves on, so its grants stay OK
    give_untagged(all_cores_list());
    tag = fresh_tag();
    ring_write(NODE_CONFIG, REG_CONTROL, 16'h0001);
    switch_to(0, TYPE_ORDERED, tag);
    read_counter(CNT_PARITY_ERRORS, count_before);
    for (int c = 1; c < CORES; c++) begin
      send(c, OP_SWITCH, TYPE_UNTAGGED, tag);
    end
    wait_idle();
    for (int c = 1; c < CORES; c++) begin
      send(c, OP_SWITCH, TYPE_ATOMIC, fresh_tag((tag_bank(tag) + 1 + c % 3) % BANKS));
    end
    wait_idle();
    for (int c = 1; c < CORES; c++) begin
      send(c, OP_SWITCH, TYPE_UNTAGGED, tag);
    end
    wait_idle();
    for (int c = 1; c < CORES; c++) begin
      send(c, c % 2 == 0 ? OP_RELEASE : OP_GET_WORK);
    end
    wait_idle();
    read_counter(CNT_PARITY_ERRORS, count_after);
    if (count_after != count_before) begin
      fail($sformatf("PARITY_ERRORS counted %0d while only untagged work moved", counter_delta(count_before, count_after)));
    end
    model.parity_allowed = 1;
    send(0, OP_SWITCH, TYPE_UNTAGGED);
    wait_done(0);
    model.parity_allowed = 0;
    expect_status(0, STATUS_PARITY, "holder of the flow with the bad entry");
    ring_write(NODE_CONFIG, REG_STATUS, 16'h0001);

    across.delete();
    give_untagged('{5, 6, 7, 8, 17, 18, 19, 20, 29, 30, 31, 32, 41, 42, 43, 44});
    for (int q = 0; q < PORTS; q++) begin
      for (int k = 5; k < 9; k++) begin
        across.push_back(q * 12 + k);
      end
    end
    for (int gap = 0; gap <= 3; gap++) begin
      read_counter(CNT_PARITY_ERRORS, count_before);
      ring_write(NODE_CONFIG, REG_CONTROL, 16'h0001);
      foreach (across[i]) begin
        send(across[i], OP_SWITCH, TYPE_ATOMIC, fresh_tag(i % BANKS));
        if (i % PORTS == PORTS - 1) begin
          tick(gap);
        end
      end
      wait_idle();
      model.parity_allowed = 1;
      foreach (across[i]) begin
        send(across[i], OP_SWITCH, TYPE_UNTAGGED);
      end
      wait_idle();
      model.parity_allowed = 0;
      marked = 0;
      foreach (across[i]) begin
        marked += model.last_grant[across[i]][39:38] == STATUS_PARITY;
      end
      read_counter(CNT_PARITY_ERRORS, count_after);
      if (marked != 1 || counter_delta(count_before, count_after) != 1) begin
        fail($sformatf("one flow-entry injection gave %0d PARITY grants and %0d counted errors", marked,
                       counter_delta(count_before, count_after)));
      end
      ring_write(NODE_CONFIG, REG_STATUS, 16'h0001);
    end
    settle();
  endtask

  // Injections that meet answers with no write-back, parked joins and the
  // work-add link write.
  task ring_parity_paths();
    logic [31:0] tag;
    logic [14:0] first;
    logic [14:0] second;
    core_reset();
    give_untagged('{0, 1, 12});

    // a leave answered NOT_HOLDER writes nothing, so the holder's leave takes the error
    tag = fresh_tag();
    switch_to(0, TYPE_ORDERED, tag);
    switch_to(12, TYPE_ORDERED, tag);
    ring_write(NODE_CONFIG, REG_CONTROL, 16'h0001);
    send(12, OP_SWITCH, TYPE_UNTAGGED);
    expect_waiting('{12}, 20);
    check_register(NODE_CONFIG, REG_CONTROL, 16'h0001, 16'h000f);
    model.parity_allowed = 1;
    send(0, OP_SWITCH, TYPE_UNTAGGED);
    wait_done(0);
    wait_done(12);
    model.parity_allowed = 0;
    check_register(NODE_CONFIG, REG_CONTROL, 16'h0000, 16'h000f);
    expect_status(0, STATUS_PARITY, "promotion pass over the entry that its own leave wrote");
    expect_status(12, STATUS_OK, "leave after the promotion rewrote the entry");
    settle();
    expect_parity_errors(1);

    // a join that read a bad entry and waited keeps PARITY through its promotion
    tag = fresh_tag();
    ring_write(NODE_CONFIG, REG_CONTROL, 16'h0001);
    switch_to(0, TYPE_ATOMIC, tag);
    check_register(NODE_CONFIG, REG_CONTROL, 16'h0000, 16'h000f);
    model.parity_allowed = 1;
    send(12, OP_SWITCH, TYPE_ATOMIC, tag);
    expect_waiting('{12}, 20);
    send(0, OP_SWITCH, TYPE_UNTAGGED);
    wait_done(0);
    wait_done(12);
    model.parity_allowed = 0;
    expect_status(0, STATUS_OK, "holder's leave after the waiter's join rewrote the entry");
    expect_status(12, STATUS_PARITY, "waiter promoted after its join read a bad entry");
    switch_to(12, TYPE_UNTAGGED, random32());
    settle();
    expect_parity_errors(2);

    // the link write of a work-add into a listed group
    ring_write(NODE_CONFIG, REG_CONTROL, 16'h0004);
    add_work(3, TYPE_UNTAGGED, random32(), first);
    add_work(3, TYPE_UNTAGGED, random32(), second);
    wait_adds();
    tick(ADD_VISIBLE_CYCLES + 2);
    check_register(NODE_CONFIG, REG_CONTROL, 16'h0000, 16'h000f);
    set_mask(1, 16'h0008);
    model.parity_allowed = 1;
    send(1, OP_GET_WORK);
    wait_done(1);
    model.parity_allowed = 0;
    expect_status(1, STATUS_PARITY, "GET_WORK that followed a bad link");
    expect_handle_any(1, first);
    send(1, OP_GET_WORK);
    wait_done(1);
    expect_handle(1, second);
    settle();
    expect_parity_errors(3);
    check_free();
  endtask

  // the write that spends a CONTROL bit: a flow-entry write-back or a descriptor payload write
  task inject_use(int bit_index);
    logic [14:0] handle;
    if (bit_index == INJECT_FLOW) begin
      send(3, OP_SWITCH, TYPE_ATOMIC, fresh_tag());
      wait_done(3);
    end else begin
      add_work(0, TYPE_UNTAGGED, random32(), handle);
      wait_adds();
    end
  endtask

  // A CONTROL write that arms a bit again lands at varied points of the
  // write that spends the earlier arming. Either order is allowed, but one
  // more such write must leave the bit clear.
  task inject_race(int bit_index, int first, int last);
    logic [15:0] armed;
    logic [15:0] value;
    armed = 16'(1) << bit_index;
    for (int offset = first; offset <= last; offset++) begin
      ring_write(NODE_CONFIG, REG_CONTROL, armed);
      ring_sent = 0;
      fork
        ring_write(NODE_CONFIG, REG_CONTROL, armed);
        begin
          while (!ring_sent) begin
            @(posedge vif.ring_clk);
          end
          tick(offset);
          inject_use(bit_index);
        end
      join
      ring_read(NODE_CONFIG, REG_CONTROL, value);
      if ((value & armed) != 16'd0) begin
        inject_use(bit_index);
        ring_read(NODE_CONFIG, REG_CONTROL, value);
        if ((value & armed) != 16'd0) begin
          fail($sformatf("CONTROL bit %0d armed again %0d cycles ahead of its use stays set through a later use",
                         bit_index, offset));
          ring_write(NODE_CONFIG, REG_CONTROL, 16'h0000);
        end
      end
    end
  endtask

  task ring_inject_race();
    core_reset();
    give_untagged('{3});
    model.parity_allowed = 1;
    inject_race(INJECT_FLOW, 5, 15);
    inject_race(INJECT_PAYLOAD, 10, 20);
    send(3, OP_SWITCH, TYPE_UNTAGGED);
    wait_done(3);
    model.parity_allowed = 0;
    settle();
  endtask

  task expect_handle_any(int core, logic [14:0] handle);
    if (model.last_grant[core][26:12] != handle) begin
      fail($sformatf("core %0d granted %012h, expected work handle %04h", core, model.last_grant[core], handle));
    end
  endtask

  task test_ring();
    if (wanted("ring_registers")) begin
      ring_registers();
    end
    if (wanted("ring_counters")) begin
      ring_counters();
    end
    if (wanted("ring_parity")) begin
      ring_parity();
    end
    if (wanted("ring_parity_ports")) begin
      ring_parity_ports();
    end
    if (wanted("ring_parity_paths")) begin
      ring_parity_paths();
    end

    if (wanted("ring_inject_race")) begin
      ring_inject_race();
    end
  endtask

  // core reset in mid-traffic
  task resets_core();
    int cores[$];
    logic [1:0] kinds[$];
    logic [31:0] tags[$];
    int outcome;
    logic [1:0] status;
    logic [15:0] value;
    int tries;
    void'(all_cores(cores));
    foreach (cores[i]) begin
      kinds.push_back(TYPE_ATOMIC);
      tags.push_back(fresh_tag());
    end
    give_work(cores, kinds, tags);
    traffic = TRAFFIC_WORKLOAD;
    workload_switches = 1;
    foreach (cores[i]) begin
      send(cores[i], OP_SWITCH, TYPE_ATOMIC, random32());
    end
    tick(300);
    fork
      begin
        ring_access(1'b0, NODE_COUNTERS, CNT_SWITCH_GRANTS, 16'd0, outcome, status, value);
      end
      begin
        while (!ring_sent) begin
          @(posedge vif.ring_clk);
        end
        repeat (2) @(posedge vif.ring_clk);
        assert_core_reset();
      end
    join
    $display("ring access across the core reset answered with status %0d", status);
    if (outcome != RING_ANSWERED) begin
      fail("ring access in flight across the core reset not answered");
    end else if (status != RING_OK && status != RING_NOT_READY) begin
      fail($sformatf("ring access in flight across the core reset answered status %0d", status));
    end
    tick(RESET_SETTLE + 4);
    ring_read(NODE_CONFIG, 0, value, RING_NOT_READY);

    add_queue.push_back(add_word(0, TYPE_ATOMIC, fresh_tag(), next_handle));
    next_handle++;
    send(0, OP_GET_WORK);
    send(12, OP_RELEASE);
    send(24, OP_SWITCH, TYPE_ATOMIC, fresh_tag());
    send(36, OP_GET_WORK);
    tick(4);
    release_core_reset();
    ring_read(NODE_CONFIG, 0, value, RING_NOT_READY);
    while (vif.req_ready[0] !== 1'b1) begin
      @(posedge vif.ring_clk);
    end
    tries = 0;
    forever begin
      ring_access(1'b0, NODE_CONFIG, 0, 16'd0, outcome, status, value);
      tries++;
      if (outcome == RING_ANSWERED && status == RING_OK) begin
        break;
      end
      if (outcome != RING_ANSWERED || status != RING_NOT_READY || tries > 2) begin
        fail($sformatf("ring access after the core reset: outcome %0d status %0d on try %0d", outcome, status, tries));
        break;
      end
    end
    $display("ring answered OK on try %0d after the core domain became ready", tries);
    if (value != RESET_GROUP_MASK) begin
      fail($sformatf("group mask 0 reads %04h after the core reset", value));
    end
    wait_idle();
    for (int q = 0; q < PORTS; q++) begin
      if (accept_edge[q * 12] != first_ready_edge[q]) begin
        fail($sformatf("request held through the core reset accepted at edge %0d, port %0d ready from edge %0d",
                       accept_edge[q * 12], q, first_ready_edge[q]));
      end
    end
    if (last_add_edge != first_ready_edge[PORTS]) begin
      fail($sformatf("work-add held through the core reset accepted at edge %0d, add_ready from edge %0d",
                     last_add_edge, first_ready_edge[PORTS]));
    end
    tick(ADD_VISIBLE_CYCLES + 2);
    send(1, OP_GET_WORK);
    wait_idle();
    settle();
    for (int i = 0; i < MASK_WORDS; i++) begin
      check_mask(i);
    end
    check_register(NODE_CONFIG, REG_CONTROL, 16'h0000, 16'h000f);
    check_register(NODE_CONFIG, REG_STATUS, 16'h0000, 16'h0003);
    check_free();
    check_counters();
    for (int k = CNT_FULL_SETS; k < COUNTERS; k++) begin
      check_register(NODE_COUNTERS, k, 16'h0000);
    end
  endtask

  // ring reset in mid-traffic
  task resets_ring();
    int cores[$];
    logic [1:0] kinds[$];
    logic [31:0] tags[$];
    int outcome;
    logic [1:0] status;
    logic [15:0] value;
    void'(all_cores(cores));
    foreach (cores[i]) begin
      kinds.push_back(TYPE_ATOMIC);
      tags.push_back(fresh_tag());
    end
    core_reset();
    give_work(cores, kinds, tags);
    traffic = TRAFFIC_WORKLOAD;
    workload_switches = 1;
    foreach (cores[i]) begin
      send(cores[i], OP_SWITCH, TYPE_ATOMIC, random32());
    end
    tick(200);
    fork
      begin
        ring_access(1'b1, NODE_CONFIG, 40, 16'h0003, outcome, status, value);
      end
      begin
        while (!ring_sent) begin
          @(posedge vif.ring_clk);
        end
        @(posedge vif.ring_clk);
        assert_ring_reset();
      end
    join
    if (outcome != RING_SILENT) begin
      fail("ring access in flight across the ring reset was answered");
    end
    repeat (6) @(posedge vif.ring_clk);
    release_ring_reset(3);
    check_mask(40);
    $display("group mask 40 after the ring reset: %04h", model.mask_new[40]);
    tick(200);
    workload_switches = 0;
    wait_idle();
    traffic = TRAFFIC_NONE;
    settle();
    check_counters();

    ring_reset(6, 1);
    ring_access(1'b0, NODE_CONFIG, 0, 16'd0, outcome, status, value);
    if (outcome != RING_SILENT) begin
      fail("flits before the fourth ring_clk edge after the ring reset were taken");
    end
    ring_drive_from = 0;
    check_mask(0);
    send(2, OP_GET_WORK);
    wait_idle();
    settle();
    check_counters();
  endtask

  // A ring reset arrives at varied points of a group-mask write. The write
  // gets no response and may or may not take effect, and the core end must
  // answer the next access with its own data.
  task resets_ring_sweep();
    int outcome;
    logic [1:0] status;
    logic [15:0] value;
    int word;
    for (int step = 0; step < 8; step++) begin
      word = 48 + step;
      ring_sent = 0;
      fork
        ring_access(1'b1, NODE_CONFIG, word, 16'h0100 + 16'(step), outcome, status, value);
        begin
          while (!ring_sent) begin
            @(posedge vif.ring_clk);
          end
          repeat (step % 4) @(posedge vif.ring_clk);
          assert_ring_reset();
        end
      join
      if (outcome != RING_SILENT) begin
        fail($sformatf("mask write %0d ring cycles ahead of a ring reset was answered", step % 4));
      end
      repeat (6 + step / 4) @(posedge vif.ring_clk);
      release_ring_reset(3);
      check_mask(word);
      set_mask(word + 8, 16'h0200 + 16'(step));
      check_mask(word + 8);
    end
  endtask

  // A core reset arrives at varied points of a ring access to each node,
  // and the node must answer the next access.
  task resets_handshake();
    int outcome;
    logic [1:0] status;
    logic [15:0] value;
    for (int node = 0; node < 2; node++) begin
      for (int delay = 0; delay <= 6; delay++) begin
        fork
          begin
            ring_access(delay % 2 == 1, node, 1, 16'h0006, outcome, status, value);
          end
          begin
            while (!ring_sent) begin
              @(posedge vif.ring_clk);
            end
            repeat (delay) @(posedge vif.ring_clk);
            assert_core_reset();
          end
        join
        if (outcome != RING_ANSWERED) begin
          fail($sformatf("node %0d access %0d ring cycles ahead of a core reset not answered", node, delay));
        end else if (status != RING_OK && status != RING_NOT_READY) begin
          fail($sformatf("node %0d access %0d ring cycles ahead of a core reset answered status %0d", node, delay, status));
        end
        tick(12);
        release_core_reset();
        wait_ready();
        tick(4);
        if (node == 0) begin
          check_mask(1);
        end else begin
          check_register(NODE_COUNTERS, 1, 16'h0000);
        end
      end
    end
  endtask

  // Untagged work carries the tags of live ordered and atomic flows, and
  // switches out of it must neither wait for those flows nor change them.
  task flows_untagged_tags();
    int cores[$];
    int others[$];
    logic [14:0] handle;
    logic [31:0] ordered_tag;
    logic [31:0] atomic_tag;
    core_reset();
    void'(all_cores(cores));
    give_untagged(cores);
    ordered_tag = fresh_tag();
    atomic_tag = fresh_tag();
    switch_to(0, TYPE_ORDERED, ordered_tag);
    switch_to(24, TYPE_ORDERED, ordered_tag);
    switch_to(12, TYPE_ATOMIC, atomic_tag);
    foreach (cores[i]) begin
      if (cores[i] != 0 && cores[i] != 24 && cores[i] != 12) begin
        others.push_back(cores[i]);
      end
    end
    foreach (others[i]) begin
      send(others[i], OP_SWITCH, TYPE_UNTAGGED, i % 2 == 0 ? ordered_tag : atomic_tag);
    end
    wait_idle();
    foreach (others[i]) begin
      send(others[i], OP_SWITCH, TYPE_ATOMIC, fresh_tag());
    end
    wait_idle();
    foreach (others[i]) begin
      send(others[i], OP_SWITCH, TYPE_UNTAGGED, i % 2 == 1 ? ordered_tag : atomic_tag);
    end
    wait_idle();
    foreach (others[i]) begin
      send(others[i], i % 3 == 0 ? OP_RELEASE : OP_GET_WORK);
    end
    wait_idle();
    send(24, OP_SWITCH, TYPE_UNTAGGED);
    expect_waiting('{24}, 20);
    send(12, OP_SWITCH, TYPE_ATOMIC, ordered_tag);
    wait_done(12);
    send(0, OP_SWITCH, TYPE_ATOMIC, atomic_tag);
    wait_idle();

    // untagged work added with the tags of live flows is taken by GET_WORK,
    // and must join neither flow
    give_untagged('{0, 12, 24});
    ordered_tag = fresh_tag();
    atomic_tag = fresh_tag();
    switch_to(0, TYPE_ORDERED, ordered_tag);
    switch_to(24, TYPE_ORDERED, ordered_tag);
    switch_to(12, TYPE_ATOMIC, atomic_tag);
    foreach (others[i]) begin
      add_work(0, TYPE_UNTAGGED, i % 2 == 0 ? ordered_tag : atomic_tag, handle);
    end
    wait_adds();
    tick(ADD_VISIBLE_CYCLES + 2);
    foreach (others[i]) begin
      send(others[i], OP_GET_WORK);
    end
    wait_idle(400);
    foreach (others[i]) begin
      send(others[i], i % 2 == 0 ? OP_RELEASE : OP_GET_WORK);
    end
    wait_idle(400);
    send(0, OP_SWITCH, TYPE_UNTAGGED);
    send(24, OP_SWITCH, TYPE_UNTAGGED);
    send(12, OP_SWITCH, TYPE_UNTAGGED);
    wait_idle();
    give_untagged('{1, 2, 13});
    switch_to(1, TYPE_ORDERED, ordered_tag);
    switch_to(2, TYPE_ATOMIC, atomic_tag);
    switch_to(13, TYPE_ORDERED, ordered_tag);
    send(13, OP_SWITCH, TYPE_UNTAGGED);
    expect_waiting('{13}, 20);
    send(1, OP_SWITCH, TYPE_UNTAGGED);
    send(2, OP_SWITCH, TYPE_UNTAGGED);
    wait_idle();

    // every core leaves one ordered flow for untagged work while the flow
    // lives on, and at once switches on to an atomic flow
    give_untagged(cores);
    ordered_tag = fresh_tag();
    foreach (cores[i]) begin
      switch_to(cores[i], TYPE_ORDERED, ordered_tag);
    end
    foreach (cores[i]) begin
      send_on_grant(cores[i], OP_SWITCH, TYPE_ATOMIC, fresh_tag());
      send(cores[i], OP_SWITCH, TYPE_UNTAGGED, i % 2 == 0 ? ordered_tag : 32'd0);
    end
    wait_idle();
    settle();
  endtask

  task test_resets();
    if (wanted("resets_core")) begin
      resets_core();
    end
    if (wanted("resets_ring")) begin
      resets_ring();
    end
    if (wanted("resets_handshake")) begin
      resets_handshake();
    end
    if (wanted("resets_ring_sweep")) begin
      resets_ring_sweep();
    end
  endtask

  // malformed requests
  task errors_malformed();
    logic [63:0] word;
    int watched[$];
    int count_before[$];
    watched = '{0, 12, 13, 1};
    core_reset();
    give_untagged('{0, 12, 1});
    foreach (watched[i]) begin
      count_before.push_back(model.grants_of[watched[i]]);
    end
    push_request(0, {2'd0, 6'd0, 22'd0, 2'd1, 32'h1234});
    push_request(0, request_word(0, OP_SWITCH, 2'd3, 32'd5));
    word = request_word(0, OP_GET_WORK);
    word[34] = 1'b1;
    push_request(0, word);
    word = request_word(0, OP_RELEASE);
    word[55] = 1'b1;
    push_request(0, word);
    push_request(0, request_word(48, OP_SWITCH, TYPE_ATOMIC, 32'd7));
    push_request(3, request_word(63, OP_GET_WORK));
    push_request(0, request_word(13, OP_SWITCH, TYPE_ATOMIC, 32'd9));
    push_request(1, request_word(0, OP_RELEASE));
    tick(60);
    foreach (watched[i]) begin
      if (model.grants_of[watched[i]] != count_before[i]) begin
        fail($sformatf("core %0d granted after malformed requests", watched[i]));
      end
    end
    push_request(0, request_word(1, OP_GET_WORK, 2'd3, 32'hffff_ffff));
    push_request(0, request_word(0, OP_RELEASE, 2'd3, 32'hdead_beef));
    wait_idle();
    switch_to(12, TYPE_ATOMIC, fresh_tag());
    settle();
    check_counters();
    check_free();
  endtask

  // busy cores
  task errors_busy();
    logic [31:0] tag;
    int count_before;
    core_reset();
    give_untagged('{1, 24, 2, 25, 3});
    tag = fresh_tag();
    switch_to(24, TYPE_ATOMIC, tag);
    send(1, OP_SWITCH, TYPE_ATOMIC, tag);
    expect_waiting('{1}, 30);
    count_before = model.grants_of[1];
    send(1, OP_RELEASE);
    tick(30);
    send(1, OP_GET_WORK);
    tick(30);
    send(1, OP_SWITCH, TYPE_ORDERED, fresh_tag());
    tick(30);
    check_free();
    check_counters();
    release_work(24);
    wait_done(1);
    tick(60);
    if (model.grants_of[1] != count_before + 1 || model.last_grant[1][41:40] != OP_SWITCH) begin
      fail("parked core not granted exactly once for its first request");
    end

    tag = fresh_tag();
    switch_to(25, TYPE_ORDERED, tag);
    switch_to(2, TYPE_ORDERED, tag);
    send(2, OP_SWITCH, TYPE_UNTAGGED);
    expect_waiting('{2}, 30);
    count_before = model.grants_of[2];
    send(2, OP_RELEASE);
    tick(30);
    release_work(25);
    wait_done(2);
    tick(60);
    if (model.grants_of[2] != count_before + 1 || model.last_grant[2][41:40] != OP_SWITCH) begin
      fail("core parked behind an ordered holder not granted exactly once");
    end

    send(3, OP_SWITCH, TYPE_ATOMIC, fresh_tag());
    send(3, OP_RELEASE);
    wait_idle();
    settle();
    check_counters();
    check_free();
  endtask

  // Each port takes, cycle after cycle, a switch into a new atomic flow,
  // answered by the scoreboard, a switch without work, answered NO_HELD at
  // admission, and a switch between untagged work, answered OK at
  // admission. Four grants a cycle against two that can leave keep grants
  // waiting while grants of other kinds arrive for their port.
  task errors_grant_backlog();
    int movers[$];
    int idle[$];
    int untagged[$];
    core_reset();
    for (int c = 0; c < CORES; c++) begin
      case (c % 3)
        0: movers.push_back(c);
        1: idle.push_back(c);
        default: untagged.push_back(c);
      endcase
    end
    give_untagged(movers);
    give_untagged(untagged);
    for (int round = 0; round < 12; round++) begin
      for (int k = 0; k < 12; k++) begin
        for (int q = 0; q < PORTS; q++) begin
          int core;
          core = q * 12 + (k + round) % 12;
          case (core % 3)
            0: send(core, OP_SWITCH, TYPE_ATOMIC, fresh_tag());
            1: send(core, round % 2 == 0 ? OP_SWITCH : OP_RELEASE, TYPE_ATOMIC, fresh_tag());
            default: send(core, OP_SWITCH, TYPE_UNTAGGED, random32());
          endcase
        end
      end
      wait_idle();
    end
    settle();
    check_counters();
  endtask

  // Grants of every kind arrive faster than two a cycle, so that many wait
  // in the grant unit while new ones for other cores of their port arrive.
  task errors_grant_crowd();
    int kinds[$];
    int order[$];
    logic [14:0] handle;
    core_reset();
    for (int c = 0; c < CORES; c++) begin
      if (c % 12 < 8) begin
        kinds.push_back(c);
      end
    end
    give_untagged(kinds);
    for (int round = 0; round < 12; round++) begin
      for (int i = 0; i < 8; i++) begin
        add_work(0, 2'(i % 3), fresh_tag(), handle);
      end
      wait_adds();
      tick(ADD_VISIBLE_CYCLES + 2);
      order.delete();
      for (int k = 0; k < 12; k++) begin
        order.push_back(k);
      end
      order.shuffle();
      for (int q = 0; q < PORTS; q++) begin
        foreach (order[i]) begin
          int core;
          core = q * 12 + order[i];
          if (!model.holds[core]) begin
            send(core, i % 2 == 0 ? OP_GET_WORK : OP_SWITCH, TYPE_ATOMIC, fresh_tag());
          end else begin
            case ((order[i] + round) % 4)
              0: send(core, OP_SWITCH, TYPE_ATOMIC, fresh_tag());
              1: send(core, OP_SWITCH, TYPE_UNTAGGED, random32());
              2: send(core, OP_SWITCH, TYPE_ORDERED, fresh_tag());
              default: send(core, OP_GET_WORK);
            endcase
          end
        end
      end
      wait_idle();
      for (int c = 0; c < CORES; c++) begin
        if (model.holds[c] && model.held_kind[c] != TYPE_UNTAGGED) begin
          send(c, OP_SWITCH, TYPE_UNTAGGED);
        end
      end
      wait_idle();
    end
    settle();
    check_counters();
  endtask

  // Core 1 joins atomic A, which core 24 holds, out of each kind of work,
  // and sends a second request a few cycles later, which must be dropped
  // without waking the first.
  task errors_busy_race();
    logic [31:0] atomic_tag;
    logic [31:0] ordered_tag;
    logic [14:0] handle;
    core_reset();
    give_untagged('{1, 2, 24});
    for (int variant = 0; variant < 40; variant++) begin
      atomic_tag = fresh_tag();
      ordered_tag = fresh_tag();
      switch_to(24, TYPE_ATOMIC, atomic_tag);
      case (variant % 5)
        0: switch_to(1, TYPE_UNTAGGED, random32());
        1: switch_to(1, TYPE_ORDERED, ordered_tag);
        2: begin
          switch_to(2, TYPE_ORDERED, ordered_tag);
          switch_to(1, TYPE_ORDERED, ordered_tag);
        end
        3: switch_to(1, TYPE_ATOMIC, ordered_tag);
        default: begin
          add_work(0, TYPE_ORDERED, ordered_tag, handle);
          wait_adds();
          tick(ADD_VISIBLE_CYCLES + 2);
          send(1, OP_GET_WORK);
          wait_done(1);
        end
      endcase
      send(1, OP_SWITCH, TYPE_ATOMIC, atomic_tag);
      tick(1 + variant / 5);
      send(1, 2'(1 + variant % 3), TYPE_ATOMIC, fresh_tag());
      expect_waiting('{1}, 30);
      if (variant % 5 == 2) begin
        send(2, OP_SWITCH, TYPE_UNTAGGED);
      end
      send(24, OP_SWITCH, TYPE_UNTAGGED);
      wait_done(1);
      send(1, OP_SWITCH, TYPE_UNTAGGED);
      wait_idle();
    end
    settle();
    check_counters();
  endtask

  // On every port, a switch into a new flow, a switch and a release without
  // work, and a GET_WORK without work meet in the grant unit at varied
  // distances.
  task errors_grant_mix();
    int movers[$];
    core_reset();
    for (int q = 0; q < PORTS; q++) begin
      movers.push_back(q * 12 + 1);
      movers.push_back(q * 12 + 4);
    end
    give_untagged(movers);
    for (int distance = 0; distance <= 14; distance++) begin
      for (int q = 0; q < PORTS; q++) begin
        send(q * 12 + 1, OP_SWITCH, 2'(distance % 2), fresh_tag((q + distance) % BANKS));
        send(q * 12 + 4, OP_SWITCH, TYPE_UNTAGGED);
      end
      tick(distance);
      for (int q = 0; q < PORTS; q++) begin
        send(q * 12 + 2, OP_SWITCH, TYPE_ATOMIC, fresh_tag());
        send(q * 12 + 3, OP_GET_WORK);
        send(q * 12 + 5, OP_RELEASE);
      end
      wait_idle();
    end
    settle();
    check_counters();
  endtask

  task test_errors();
    if (wanted("errors_malformed")) begin
      errors_malformed();
    end
    if (wanted("errors_busy")) begin
      errors_busy();
    end
    if (wanted("errors_grant_mix")) begin
      errors_grant_mix();
    end
    if (wanted("errors_busy_race")) begin
      errors_busy_race();
    end
    if (wanted("errors_grant_crowd")) begin
      errors_grant_crowd();
    end
    if (wanted("errors_grant_backlog")) begin
      errors_grant_backlog();
    end
  endtask

  // way queue order
  function bit listed(int cores[$], int core);
    foreach (cores[i]) begin
      if (cores[i] == core) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // the first logged grant of one of some cores, at or after index from
  task wait_logged(int cores[$], int from, output int index, input int limit = 1000);
    int waited;
    index = -1;
    waited = 0;
    forever begin
      for (int i = from; i < grant_log.size(); i++) begin
        if (listed(cores, grant_log[i].core)) begin
          index = i;
          return;
        end
      end
      if (waited == limit) begin
        fail($sformatf("none of %0d waiting cores granted after %0d cycles", cores.size(), limit));
        report_pending();
        return;
      end
      tick();
      waited++;
    end
  endtask

  // Joins of new flows into a full set, accepted three cycles apart, are
  // answered FULL in that order and must take freed ways in that order. The
  // first join is accepted start edges after a fixed lead from the core
  // reset, which steps it through the scoreboard's turns. Each way is freed
  // once the way before has been taken.
  task order_full_joins(int holders[$], logic [31:0] held_tags[$], int joiners[$], logic [31:0] join_tags[$],
                        int start, string what);
    int cores[$];
    int waiting[$];
    int taken[$];
    int freer;
    int index;
    int next;
    int taker;
    bit wrong;
    string join_order;
    string take_order;
    longint origin;
    longint joined[$];
    core_reset();
    origin = cycle;
    cores = {holders, joiners};
    give_untagged(cores);
    foreach (holders[i]) begin
      switch_to(holders[i], TYPE_ATOMIC, held_tags[i]);
    end
    if (cycle >= origin + ORDER_LEAD + start) begin
      fail($sformatf("%s: set-up took until edge %0d after the reset, past the lead of %0d", what, cycle - origin, ORDER_LEAD));
    end
    tick(int'(origin + ORDER_LEAD + start - cycle));
    foreach (joiners[i]) begin
      send(joiners[i], OP_SWITCH, TYPE_ATOMIC, join_tags[i]);
      tick(3);
    end
    foreach (joiners[i]) begin
      wait_accepted(joiners[i]);
      if (i > 0 && accept_edge[joiners[i]] != accept_edge[joiners[i - 1]] + 3) begin
        fail($sformatf("%s: core %0d accepted at edge %0d, core %0d at edge %0d, not three cycles apart", what,
                       joiners[i - 1], accept_edge[joiners[i - 1]], joiners[i], accept_edge[joiners[i]]));
      end
    end
    foreach (joiners[i]) begin
      joined.push_back(accept_edge[joiners[i]]);
    end
    expect_waiting(joiners, 60);

    grant_log.delete();
    grant_logging = 1;
    waiting = joiners;
    next = 0;
    wrong = 0;
    take_order = "";
    for (int step = 0; step < joiners.size(); step++) begin
      freer = step < holders.size() ? holders[step] : taken[step - holders.size()];
      switch_to(freer, TYPE_UNTAGGED, random32());
      wait_logged(waiting, next, index);
      if (index < 0) begin
        wrong = 1;
        break;
      end
      next = index + 1;
      taker = grant_log[index].core;
      wrong |= taker != joiners[step];
      take_order = {take_order, $sformatf(" %0d (edge %0d)", taker, grant_log[index].edge_number)};
      taken.push_back(taker);
      foreach (waiting[i]) begin
        if (waiting[i] == taker) begin
          waiting.delete(i);
          break;
        end
      end
    end
    grant_logging = 0;
    if (wrong) begin
      join_order = "";
      foreach (joiners[i]) begin
        join_order = {join_order, $sformatf(" %0d (edge %0d)", joiners[i], joined[i])};
      end
      fail($sformatf("%s, start %0d: freed ways taken by cores%s, joins accepted from cores%s", what, start,
                     take_order, join_order));
    end
  endtask

  // three joins of port 3 into bank 2, set 104
  task order_one_port();
    logic [31:0] held_tags[$];
    logic [31:0] join_tags[$];
    held_tags = '{32'ha090_4f45, 32'hd9d9_320e, 32'h363f_89c2, 32'h4ee1_7958};
    join_tags = '{32'hc3a0_5a4e, 32'h664b_a98e, 32'h72e1_634b};
    foreach (held_tags[i]) begin
      tag_used[held_tags[i]] = 1;
    end
    foreach (join_tags[i]) begin
      tag_used[join_tags[i]] = 1;
      if (tag_bank(join_tags[i]) != 2 || tag_set(join_tags[i]) != 104) begin
        fail($sformatf("tag %08h hashes to bank %0d set %0d", join_tags[i], tag_bank(join_tags[i]), tag_set(join_tags[i])));
      end
    end
    for (int start = 0; start < ORDER_TURNS; start++) begin
      order_full_joins('{0, 13, 26, 47}, held_tags, '{36, 37, 38}, join_tags, start, "three joins of port 3");
    end
  endtask

  // eight joins from all four ports into one full set
  task order_all_ports();
    logic [31:0] tags[$];
    logic [31:0] held_tags[$];
    logic [31:0] join_tags[$];
    for (int start = 0; start < ORDER_TURNS; start++) begin
      tags_in_set(random_below(BANKS), random_below(128), 12, tags);
      held_tags = tags[0:3];
      join_tags = tags[4:11];
      order_full_joins('{8, 21, 34, 46}, held_tags, '{4, 17, 30, 43, 44, 31, 18, 5}, join_tags, start,
                       "eight joins of four ports");
    end
  endtask

  function void shuffle(ref int cores[$]);
    int other;
    int kept;
    for (int i = cores.size() - 1; i > 0; i--) begin
      other = random_below(i + 1);
      kept = cores[i];
      cores[i] = cores[other];
      cores[other] = kept;
    end
  endfunction

  // a set that no live flow and no waiting request uses
  function bit place_free(logic [31:0] tag);
    if (int'(hash_index(tag)) == churn_guard) begin
      return 0;
    end
    foreach (model.live[i]) begin
      if (hash_index(model.members[model.live[i]].flow[31:0]) == hash_index(tag)) begin
        return 0;
      end
    end
    for (int q = 0; q < PORTS; q++) begin
      foreach (port_queue[q][i]) begin
        if (hash_index(port_queue[q][i][31:0]) == hash_index(tag)) begin
          return 0;
        end
      end
    end
    return 1;
  endfunction

  // Members of an ordered flow, all of one port, move into a new atomic flow
  // of a full set while every other core switches among random atomic flows.
  // The first member's FULL answer starts the way queue, so the churn's joins
  // queue behind it and crowd the members' lane while the others leave.
  task order_flow_trial(int trial, int members[$], logic [31:0] atomic_tag);
    int holders[$];
    int others[$];
    int roles[$];
    int ran[$];
    longint edges[$];
    logic [31:0] set_tags[$];
    logic [31:0] ordered_tag;
    int gap;
    int index;
    int next;
    bit wrong;
    string left_order;
    string run_order;

    // roles and sets, chosen while every core is idle
    for (int c = 0; c < CORES; c++) begin
      if (c / 12 != members[0] / 12) begin
        others.push_back(c);
      end
    end
    shuffle(others);
    holders = others[0:3];
    roles = {members, holders};
    churn_guard = int'(hash_index(atomic_tag));
    tags_in_set(tag_bank(atomic_tag), tag_set(atomic_tag), 5, set_tags);
    foreach (set_tags[i]) begin
      if (tag_signature(set_tags[i]) == tag_signature(atomic_tag)) begin
        set_tags.delete(i);
        break;
      end
    end
    do begin
      ordered_tag = fresh_tag();
    end while (!place_free(ordered_tag));

    // churn on every other core
    foreach (roles[i]) begin
      steady[roles[i]] = 1;
    end
    workload_switches = 1;
    for (int c = 0; c < CORES; c++) begin
      if (!steady[c]) begin
        send(c, OP_SWITCH, TYPE_ATOMIC, workload_tag());
      end
    end

    // the set fills, and the members join the ordered flow one at a time
    foreach (holders[i]) begin
      send(holders[i], OP_SWITCH, TYPE_ATOMIC, set_tags[i]);
    end
    foreach (holders[i]) begin
      wait_done(holders[i]);
    end
    foreach (members[i]) begin
      switch_to(members[i], TYPE_ORDERED, ordered_tag);
    end

    // they leave it for the full set in reverse order, and each leaves the
    // atomic flow as soon as it runs there
    next = grant_log.size();
    gap = 1 + random_below(3);
    for (int i = members.size() - 1; i >= 0; i--) begin
      send_on_grant(members[i], OP_SWITCH, TYPE_UNTAGGED);
      send(members[i], OP_SWITCH, TYPE_ATOMIC, atomic_tag);
      tick(gap);
    end
    expect_waiting(members, 80);

    // The churn stops here, so the way queue drains in one pass. A way of
    // the set is freed after the members have all queued.
    workload_switches = 0;
    send(holders[random_below(holders.size())], OP_SWITCH, TYPE_UNTAGGED);

    while (ran.size() < members.size()) begin
      wait_logged(members, next, index, 3000);
      if (index < 0) begin
        break;
      end
      next = index + 1;
      if (grant_log[index].word[37:36] == TYPE_ATOMIC) begin
        ran.push_back(grant_log[index].core);
        edges.push_back(grant_log[index].edge_number);
      end
    end
    wrong = ran.size() != members.size();
    left_order = "";
    run_order = "";
    foreach (members[i]) begin
      left_order = {left_order, $sformatf(" %0d", members[i])};
      if (i < ran.size()) begin
        run_order = {run_order, $sformatf(" %0d (edge %0d)", ran[i], edges[i])};
        wrong |= ran[i] != members[i];
      end
    end
    if (wrong) begin
      fail($sformatf("ordered flow, trial %0d: cores ran in atomic %08h in the order%s, and left ordered %08h in the order%s",
                     trial, atomic_tag, run_order, ordered_tag, left_order));
    end

    // back to idle
    foreach (holders[i]) begin
      if (model.held_kind[holders[i]] != TYPE_UNTAGGED) begin
        send(holders[i], OP_SWITCH, TYPE_UNTAGGED);
      end
    end
    wait_idle();
    foreach (roles[i]) begin
      steady[roles[i]] = 0;
    end
    churn_guard = -1;
  endtask

  // The first trial moves cores 14, 16, 17 and 19 into atomic 2c9f9dc4 of
  // bank 3, set 64. Later ones take three cores of a random port, which
  // leaves nine of its cores in the churn.
  task order_ordered_flow();
    int cores[$];
    int members[$];
    int port;
    logic [31:0] atomic_tag;
    logic [15:0] count_before;
    logic [15:0] count_after;
    core_reset();
    void'(all_cores(cores));
    give_untagged(cores);
    read_counter(CNT_FULL_SETS, count_before);
    grant_log.delete();
    grant_logging = 1;
    traffic = TRAFFIC_WORKLOAD;
    atomic_tag = 32'h2c9f_9dc4;
    tag_used[atomic_tag] = 1;
    order_flow_trial(0, '{14, 16, 17, 19}, atomic_tag);
    for (int trial = 1; trial < ORDER_FLOW_TRIALS; trial++) begin
      port = random_below(PORTS);
      cores.delete();
      for (int c = 0; c < 12; c++) begin
        cores.push_back(port * 12 + c);
      end
      shuffle(cores);
      members = cores[0:2];
      do begin
        atomic_tag = fresh_tag();
      end while (!place_free(atomic_tag));
      order_flow_trial(trial, members, atomic_tag);
    end
    traffic = TRAFFIC_NONE;
    grant_logging = 0;
    settle();
    read_counter(CNT_FULL_SETS, count_after);
    $display("ordered flow into a full set: %0d trials, FULL_SETS counted %0d", ORDER_FLOW_TRIALS,
             counter_delta(count_before, count_after));
    check_counters();
    check_free();
  endtask

  task test_order();
    if (wanted("order_one_port")) begin
      order_one_port();
    end
    if (wanted("order_all_ports")) begin
      order_all_ports();
    end
    if (wanted("order_ordered_flow")) begin
      order_ordered_flow();
    end
  endtask

  // Request and work-add words stay valid on every port while rst_n falls.
  // The words still waiting are queued again, since the fall clears the
  // bench's traffic.
  task reset_ports_once(real after_rise, int hold, int variant);
    logic [63:0] held [PORTS][$];
    logic [63:0] adds [$];
    logic [14:0] handle;
    int core;
    for (int q = 0; q < PORTS; q++) begin
      for (int k = 0; k < 12; k++) begin
        core = q * 12 + (k + variant) % 12;
        case ((k + q + variant) % 3)
          0: send(core, OP_GET_WORK);
          1: send(core, OP_RELEASE);
          default: send(core, OP_SWITCH, 2'(random_below(3)), random32());
        endcase
      end
    end
    for (int k = 0; k < 12; k++) begin
      add_work(k % 2, 2'(random_below(3)), random32(), handle);
    end
    tick(2);
    @(posedge vif.clk);
    #(after_rise);
    for (int q = 0; q < PORTS; q++) begin
      held[q] = port_queue[q];
    end
    adds = add_queue;
    lost_requests = 0;
    lost_adds = 0;
    drop_core_reset();
    for (int q = 0; q < PORTS; q++) begin
      foreach (held[q][i]) begin
        push_request(q, held[q][i]);
      end
    end
    add_queue = adds;
    tick(hold);
    release_core_reset();
    wait_ready();
    $display("rst_n fell %0.3f ns after a rising edge: %0d request words and %0d work-add words lost", after_rise,
             lost_requests, lost_adds);
    wait_idle();
    settle();
    check_counters();
    check_free();
  endtask

  task test_reset_ports();
    real period;
    realtime rise;
    real fractions[$];
    fractions = '{0.02, 0.2, 0.4, 0.6, 0.8, 0.98};
    @(posedge vif.clk);
    rise = $realtime;
    @(posedge vif.clk);
    period = $realtime - rise;
    foreach (fractions[i]) begin
      reset_ports_once(fractions[i] * period, 4 + 2 * i, i);
    end
  endtask

  function real watchdog_us();
    case (test_name)
      "workload": return 20.0;
      "latency": return 8.0;
      "flows": return 50.0;
      "ways": return 90.0;
      "work": return 60.0;
      "ring": return 80.0;
      "resets": return 40.0;
      "errors": return 35.0;
      "random": return 65.0 * seeds.size();
      "order": return 250.0;
      "reset_ports": return 20.0;
      default: return 80.0;
    endcase
  endfunction

  function bit wanted(string name);
    return part_name == "" || part_name == name;
  endfunction

  // random ring accesses
  task random_ring_traffic();
    int core;
    while (random_ring_on) begin
      tick(150 + random_below(300));
      if (!random_ring_on) begin
        break;
      end
      core = random_below(CORES);
      if (random_below(3) == 0) begin
        check_mask(core);
      end else begin
        set_mask(core, 16'(1 + random_below(15)));
      end
    end
  endtask

  // A sparse pool keeps every flow in a set of its own. A crowded one puts
  // three tags, used with both types, into each of three sets.
  function void build_pool();
    logic [31:0] tag;
    bit place_used [int];
    pool_tag.delete();
    pool_kind.delete();
    if (random_wide != 0) begin
      while (pool_tag.size() < 16) begin
        tag = fresh_tag();
        if (!place_used.exists(int'(hash_index(tag)))) begin
          place_used[int'(hash_index(tag))] = 1;
          pool_tag.push_back(tag);
          pool_kind.push_back(2'(random_below(2)));
        end
      end
    end else begin
      for (int s = 0; s < 3; s++) begin
        logic [31:0] tags[$];
        tags_in_set(random_below(BANKS), random_below(128), 3, tags);
        foreach (tags[i]) begin
          pool_tag.push_back(tags[i]);
          pool_kind.push_back(TYPE_ATOMIC);
        end
      end
      for (int i = 0; i < 3; i++) begin
        pool_tag.push_back(fresh_tag());
        pool_kind.push_back(TYPE_ORDERED);
      end
    end
  endfunction

  task random_ring_start();
    random_ring_on = 1;
    fork
      random_ring_traffic();
    join_none
  endtask

  task random_ring_stop();
    random_ring_on = 0;
    while (ring_lock) begin
      tick();
    end
  endtask

  // releases until no core holds work
  task random_drain();
    int waited;
    while (traffic == TRAFFIC_RANDOM) begin
      tick(50);
    end
    waited = 0;
    while (model.pending_count() != 0 || !ports_idle() || holders() != 0) begin
      tick();
      waited++;
      if (waited > 6000) begin
        fail("random traffic did not drain");
        report_pending();
        break;
      end
    end
    traffic = TRAFFIC_NONE;
  endtask

  // random traffic with a core reset halfway
  task test_random(int seed, int length);
    longint halfway;
    random_wide = seed % 2;
    traffic_issue_percent = 20 + (seed * 7) % 40;
    build_pool();
    $display("random traffic: seed %0d, %s pool of %0d tags, issue rate %0d%%", seed,
             random_wide != 0 ? "sparse" : "crowded", pool_tag.size(), traffic_issue_percent);
    for (int i = 0; i < 8; i++) begin
      set_mask(random_below(CORES), 16'(1 + random_below(15)));
    end
    halfway = cycle + length / 2;
    random_edge_limit = cycle + length;
    traffic = TRAFFIC_RANDOM;
    random_ring_start();
    while (cycle < halfway) begin
      tick();
    end
    random_drain();
    random_edge_limit = cycle + length / 2;
    traffic = TRAFFIC_RANDOM;
    tick(200 + random_below(200));
    random_ring_stop();
    assert_core_reset();
    tick(4 + random_below(16));
    release_core_reset();
    wait_ready();
    $display("random traffic: core reset at edge %0d", halfway);
    traffic = TRAFFIC_RANDOM;
    random_ring_start();
    random_drain();
    random_ring_stop();
    settle();
    $display("random traffic: %0d grants, %0d ready-list entries left", model.grants_total, model.items.size());
    check_counters();
    check_register(NODE_COUNTERS, CNT_PARITY_ERRORS, 16'h0000);
    check_free();
    check_register(NODE_CONFIG, REG_STATUS, 16'h0000, 16'h0003);
  endtask

  function int holders();
    int total;
    total = 0;
    for (int c = 0; c < CORES; c++) begin
      total += model.holds[c];
    end
    return total;
  endfunction

  function void finish_run();
    int total;
    total = errors + model.errors;
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", total);
    end
    $finish;
  endfunction

  // +seeds=1,15 runs the random test once for each seed
  function void read_seeds();
    string text;
    int value;
    bit digits;
    seeds.delete();
    if ($value$plusargs("seeds=%s", text)) begin
      value = 0;
      digits = 0;
      for (int i = 0; i <= text.len(); i++) begin
        if (i < text.len() && text[i] >= "0" && text[i] <= "9") begin
          value = value * 10 + int'(text[i] - "0");
          digits = 1;
        end else if (digits) begin
          seeds.push_back(value);
          value = 0;
          digits = 0;
        end
      end
    end
    if (seeds.size() == 0) begin
      seeds.push_back(seed);
    end
  endfunction

  function void reseed(int value);
    seed = value;
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'h0000_0100_0000_01b3);
    void'(random32());
  endfunction

  function new(virtual tss_tb_if bus);
    vif = bus;
    errors = 0;
    cycle = 0;
    seed = 1;
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    part_name = "";
    void'($value$plusargs("part=%s", part_name));
    void'($value$plusargs("seed=%d", seed));
    read_seeds();
    reseed(seeds[0]);
    model = new();
    model.verbose = $test$plusargs("verbose");
    next_handle = '0;
    latency_max = 0;
    ready_low_cycles = 0;
    add_groups = 4;
    add_low_run = 0;
    traffic = TRAFFIC_NONE;
    workload_switches = 0;
    ring_checking = 0;
    ring_waiting = 0;
    ring_lock = 0;
    ring_sent = 0;
    ring_have_header = 0;
    ring_mask_word = -1;
    ring_drive_from = 3;
    ring_since_release = 0;
    ring_reset_edges = 0;
    ring_in_reset = 1;
    ring_header = 16'd0;
    ring_header_at = 0;
    ring_sent_at = 0;
    ring_mask_value = 16'd0;
    traffic_issue_percent = 0;
    random_wide = 1;
    random_ring_on = 0;
    ready_late = 0;
    for (int q = 0; q <= PORTS; q++) begin
      ready_seen[q] = 0;
      first_ready_edge[q] = -1;
    end
    core_phase = PHASE_RESET;
    reset_edge = 0;
    last_add_edge = 0;
    random_edge_limit = 0;
    for (int c = 0; c < CORES; c++) begin
      accept_edge[c] = -1;
    end
    for (int q = 0; q < PORTS; q++) begin
      port_grant[q] = 48'd0;
    end
    requests_acted = 0;
    clear_traffic();
  endfunction

  task run();
    vif.ring_in_valid = 1'b0;
    vif.ring_in_data = 16'd0;
    vif.add_valid = 1'b0;
    vif.add_data = 64'd0;
    vif.req_valid = '0;
    vif.req_data = '0;
    vif.rst_n = 1'b0;
    vif.ring_rst_n = 1'b0;
    repeat (8) @(posedge vif.ring_clk);
    release_ring_reset(0);
    ring_checking = 1;
    tick(4);
    release_core_reset();
    wait_ready();
    tick(4);
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "flows": test_flows();
      "ways": test_ways();
      "work": test_work();
      "ring": test_ring();
      "resets": test_resets();
      "errors": test_errors();
      "random": begin
        foreach (seeds[i]) begin
          if (i > 0) begin
            core_reset();
            tag_used.delete();
            reseed(seeds[i]);
          end
          test_random(seed, 12000);
        end
      end
      "order": test_order();
      "reset_ports": test_reset_ports();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    settle();
    finish_run();
  endtask

endclass

endpackage
