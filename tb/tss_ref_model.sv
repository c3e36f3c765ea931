`timescale 1ns / 1ps

package tss_ref_model_pkg;

  import tss_pkg::*;

  typedef logic [33:0] flow_t;

  localparam int REQUEST_ACTED = 0;
  localparam int REQUEST_BUSY = 1;
  localparam int REQUEST_MALFORMED = 2;

  localparam int ADD_VISIBLE_CYCLES = 8;
  localparam int MASK_WORDS = 64;
  localparam int MASK_CHOICES = 8;

  // Admission follows acceptance only while the scoreboard has room. With at
  // most CROWD_LIMIT requests outstanding, entries and resume flags leave room
  // for a port's request in every cycle, even with a few cores woken in their
  // entries and three other ports admitting at once.
  localparam int CROWD_LIMIT = SB_DEPTH - 8;
  localparam int CROWD_WINDOW = 16;

  // membership of one core in one flow
  typedef struct {
    int core;
    flow_t flow;
    bit work_selection;
    bit may_park;
    bit may_full;
    bit exists_at_accept;
    bit port_clear;
    bit crowded;
    bit granted;
    bit leaving;
    bit live;
    longint accepted;
    longint grant_edge;
    longint order;
    int previous;
  } member_t;

  typedef struct {
    logic [14:0] handle;
    logic [3:0] group;
    logic [1:0] kind;
    logic [31:0] tag;
    longint accepted;
  } work_t;

  // flow hash
  function automatic logic [8:0] hash_index(logic [31:0] tag);
    logic [15:0] x;
    x = tag[31:16] ^ tag[15:0];
    return x[8:0] ^ {2'b00, x[15:9]};
  endfunction

  function automatic int tag_bank(logic [31:0] tag);
    logic [8:0] y;
    y = hash_index(tag);
    return int'(y[1:0]);
  endfunction

  function automatic int tag_set(logic [31:0] tag);
    logic [8:0] y;
    y = hash_index(tag);
    return int'(y[8:2]);
  endfunction

  function automatic logic [15:0] tag_signature(logic [31:0] tag);
    logic [8:0] y;
    y = hash_index(tag);
    return {y[1:0], y[8:2], tag[31:25]};
  endfunction

  function automatic flow_t flow_key(logic [1:0] kind, logic [31:0] tag);
    return {kind, tag};
  endfunction

  class tss_ref_model;

    int errors;
    bit verbose;
    longint now;
    bit parity_allowed;
    int generation;

    // held work
    bit holds[CORES];
    logic [8:0] held_desc[CORES];
    logic [1:0] held_kind[CORES];
    logic [31:0] held_tag[CORES];
    int held_record[CORES];

    // requests accepted and not yet granted
    bit pending[CORES];
    logic [1:0] request_opcode[CORES];
    logic [1:0] request_kind[CORES];
    logic [31:0] request_tag[CORES];
    longint request_edge[CORES];
    realtime request_time[CORES];
    longint request_order[CORES];
    bit request_held[CORES];
    int request_join[CORES];
    logic [15:0] request_masks[CORES][MASK_CHOICES];
    int request_mask_count[CORES];

    // memberships
    member_t members[$];
    int live[$];
    longint next_order;

    // work waiting in the group ready lists, in add order
    work_t items[$];
    int in_use;

    // group masks around a ring write
    logic [15:0] mask_old[MASK_WORDS];
    logic [15:0] mask_new[MASK_WORDS];
    realtime mask_until[MASK_WORDS];

    // counters as the ring should show them
    int counter[COUNTERS];

    // grant log
    int grants_of[CORES];
    logic [47:0] last_grant[CORES];
    longint last_grant_edge[CORES];
    longint last_latency[CORES];
    longint switch_grants;
    longint grants_total;

    function new();
      errors = 0;
      now = 0;
      verbose = 0;
      generation = 0;
      reset();
    endfunction

    function void fail(string message);
      errors++;
      $display("ERROR edge %0d: %s", now, message);
    endfunction

    function void reset();
      generation++;
      parity_allowed = 0;
      for (int c = 0; c < CORES; c++) begin
        holds[c] = 0;
        held_desc[c] = '0;
        held_kind[c] = TYPE_UNTAGGED;
        held_tag[c] = '0;
        held_record[c] = -1;
        pending[c] = 0;
        request_join[c] = -1;
        request_mask_count[c] = 0;
        grants_of[c] = 0;
        last_grant[c] = '0;
        last_grant_edge[c] = -1;
        last_latency[c] = -1;
      end
      members.delete();
      live.delete();
      items.delete();
      next_order = 0;
      in_use = 0;
      for (int m = 0; m < MASK_WORDS; m++) begin
        mask_old[m] = RESET_GROUP_MASK;
        mask_new[m] = RESET_GROUP_MASK;
        mask_until[m] = 0;
      end
      for (int k = 0; k < COUNTERS; k++) begin
        counter[k] = 0;
      end
      switch_grants = 0;
      grants_total = 0;
    endfunction

    function void count(int index);
      counter[index] = (counter[index] + 1) & 16'hffff;
    endfunction

    function int pending_count();
      int total = 0;
      for (int c = 0; c < CORES; c++) begin
        total += pending[c];
      end
      return total;
    endfunction

    function int free_descriptors();
      return DESCRIPTORS - in_use;
    endfunction

    function bit is_tagged(logic [1:0] kind);
      return kind == TYPE_ORDERED || kind == TYPE_ATOMIC;
    endfunction

    function logic [8:0] flow_place(flow_t flow);
      return hash_index(flow[31:0]);
    endfunction

    // known join order
    function bit joined_before_plain(int a, int b);
      if (members[a].granted && members[a].grant_edge <= members[b].accepted) begin
        return 1;
      end
      if (!members[a].work_selection && !members[b].work_selection
          && !members[a].may_park && !members[b].may_park && members[a].port_clear
          && !members[a].crowded && members[a].order < members[b].order) begin
        return 1;
      end
      return 0;
    endfunction

    // order carried out of an ordered flow
    function bit joined_before(int a, int b);
      int pa;
      int pb;
      if (joined_before_plain(a, b)) begin
        return 1;
      end
      pa = members[a].previous;
      pb = members[b].previous;
      if (pa >= 0 && pb >= 0 && !members[a].work_selection && !members[b].work_selection
          && members[pa].flow == members[pb].flow && members[pa].flow[33:32] == TYPE_ORDERED) begin
        return joined_before_plain(pa, pb);
      end
      return 0;
    endfunction

    // members that surely joined earlier
    function void earlier_members(int target, ref int found[$]);
      int nodes[$];
      bit reach[$];
      bit changed;
      found.delete();
      foreach (live[i]) begin
        if (live[i] != target && members[live[i]].flow == members[target].flow) begin
          nodes.push_back(live[i]);
          reach.push_back(0);
        end
      end
      foreach (nodes[i]) begin
        reach[i] = joined_before(nodes[i], target);
      end
      changed = 1;
      while (changed) begin
        changed = 0;
        foreach (nodes[i]) begin
          if (!reach[i]) begin
            foreach (nodes[j]) begin
              if (reach[j] && joined_before(nodes[i], nodes[j])) begin
                reach[i] = 1;
                changed = 1;
                break;
              end
            end
          end
        end
      end
      foreach (nodes[i]) begin
        if (reach[i]) begin
          found.push_back(nodes[i]);
        end
      end
    endfunction

    function void drop_live(int record);
      foreach (live[i]) begin
        if (live[i] == record) begin
          live.delete(i);
          break;
        end
      end
      members[record].live = 0;
    endfunction

    function void describe_flow(flow_t flow);
      foreach (live[i]) begin
        if (members[live[i]].flow == flow) begin
          $display("    %s member core %0d: %s%s, joined at edge %0d, granted at edge %0d", flow_name(flow),
                   members[live[i]].core, members[live[i]].granted ? "granted" : "joining",
                   members[live[i]].leaving ? ", leaving" : "", members[live[i]].accepted, members[live[i]].grant_edge);
        end
      end
    endfunction

    function string flow_name(flow_t flow);
      string kind;
      kind = flow[33:32] == TYPE_ORDERED ? "ordered" : "atomic";
      return $sformatf("%s %08h", kind, flow[31:0]);
    endfunction

    // leave, in join order for an ordered flow
    function void leave_flow(int core);
      int record;
      int earlier[$];
      record = held_record[core];
      held_record[core] = -1;
      if (record < 0) begin
        return;
      end
      if (members[record].flow[33:32] == TYPE_ORDERED) begin
        earlier_members(record, earlier);
        foreach (earlier[i]) begin
          if (!(members[earlier[i]].granted && members[earlier[i]].leaving)) begin
            fail($sformatf("core %0d left %s ahead of core %0d, which joined it earlier",
                           core, flow_name(members[record].flow), members[earlier[i]].core));
          end
        end
      end
      drop_live(record);
    endfunction

    // new holder of an atomic flow
    function void check_atomic(int record);
      int earlier[$];
      foreach (live[i]) begin
        if (live[i] != record && members[live[i]].flow == members[record].flow
            && members[live[i]].core != members[record].core
            && members[live[i]].granted && !members[live[i]].leaving) begin
          fail($sformatf("core %0d granted %s while core %0d still runs in it",
                         members[record].core, flow_name(members[record].flow), members[live[i]].core));
        end
      end
      earlier_members(record, earlier);
      foreach (earlier[i]) begin
        if (!members[earlier[i]].granted && members[earlier[i]].core != members[record].core) begin
          fail($sformatf("core %0d promoted in %s ahead of core %0d, which joined it earlier",
                         members[record].core, flow_name(members[record].flow), members[earlier[i]].core));
        end
      end
    endfunction

    // joins that may park before they issue: a full set, a signature shared
    // with another join in flight, or a way queue that may hold a request
    function void refresh_parking();
      int set_count[int];
      int signature_count[int];
      bit set_seen[flow_t];
      bit signature_seen[flow_t];
      bit selection_pending;
      bit queue_maybe;
      selection_pending = 0;
      for (int c = 0; c < CORES; c++) begin
        if (pending[c] && request_opcode[c] == OP_GET_WORK) begin
          selection_pending = 1;
        end
      end
      foreach (live[i]) begin
        flow_t f;
        f = members[live[i]].flow;
        if (!set_seen.exists(f)) begin
          set_seen[f] = 1;
          set_count[int'(flow_place(f))] = set_count.exists(int'(flow_place(f))) ? set_count[int'(flow_place(f))] + 1 : 1;
        end
        if (!members[live[i]].granted && !signature_seen.exists(f)) begin
          signature_seen[f] = 1;
          signature_count[int'(tag_signature(f[31:0]))] = signature_count.exists(int'(tag_signature(f[31:0])))
              ? signature_count[int'(tag_signature(f[31:0]))] + 1 : 1;
        end
      end
      if (selection_pending) begin
        foreach (items[i]) begin
          flow_t f;
          if (!is_tagged(items[i].kind)) begin
            continue;
          end
          f = flow_key(items[i].kind, items[i].tag);
          if (!set_seen.exists(f)) begin
            set_seen[f] = 1;
            set_count[int'(flow_place(f))] = set_count.exists(int'(flow_place(f))) ? set_count[int'(flow_place(f))] + 1 : 1;
          end
          if (!signature_seen.exists(f)) begin
            signature_seen[f] = 1;
            signature_count[int'(tag_signature(f[31:0]))] = signature_count.exists(int'(tag_signature(f[31:0])))
                ? signature_count[int'(tag_signature(f[31:0]))] + 1 : 1;
          end
        end
      end
      queue_maybe = 0;
      foreach (live[i]) begin
        int r;
        r = live[i];
        if (!members[r].granted && !members[r].work_selection && !members[r].exists_at_accept) begin
          if (set_count[int'(flow_place(members[r].flow))] >= 5
              || signature_count[int'(tag_signature(members[r].flow[31:0]))] >= 2) begin
            members[r].may_full = 1;
          end
          if (members[r].may_full) begin
            queue_maybe = 1;
          end
        end
      end
      if (selection_pending) begin
        foreach (items[i]) begin
          flow_t f;
          if (!is_tagged(items[i].kind)) begin
            continue;
          end
          f = flow_key(items[i].kind, items[i].tag);
          if (set_count[int'(flow_place(f))] >= 5 || signature_count[int'(tag_signature(f[31:0]))] >= 2) begin
            queue_maybe = 1;
          end
        end
      end
      foreach (live[i]) begin
        int r;
        r = live[i];
        if (!members[r].granted && !members[r].work_selection) begin
          if (queue_maybe && (!members[r].exists_at_accept || members[r].previous >= 0)) begin
            members[r].may_full = 1;
          end
          if (members[r].may_full) begin
            members[r].may_park = 1;
          end
        end
      end
    endfunction

    // joins accepted shortly before a crowd may wait at their ports
    function void note_crowding();
      if (pending_count() <= CROWD_LIMIT) begin
        return;
      end
      foreach (live[i]) begin
        if (!members[live[i]].granted && members[live[i]].accepted + CROWD_WINDOW >= now) begin
          members[live[i]].crowded = 1;
        end
      end
    endfunction

    // a resumed request takes its port's slot ahead of a new one, so a
    // request is admitted in acceptance order only while no other request
    // of its port can resume: GET_WORK, a leave of an ordered flow, or a
    // join that may find its set full
    function bit port_clear(int port, int core);
      for (int c = port * 12; c < port * 12 + 12; c++) begin
        if (c == core || !pending[c]) begin
          continue;
        end
        if (request_opcode[c] == OP_GET_WORK) begin
          return 0;
        end
        if (request_held[c] && held_kind[c] == TYPE_ORDERED) begin
          return 0;
        end
        if (request_join[c] >= 0 && members[request_join[c]].may_full) begin
          return 0;
        end
      end
      return 1;
    endfunction

    // request port
    function int request(longint edge_number, realtime at, int port, logic [63:0] word);
      logic [1:0] opcode;
      int core;
      logic [1:0] kind;
      now = edge_number;
      opcode = word[63:62];
      core = int'(word[61:56]);
      kind = word[33:32];
      if (verbose) begin
        $display("edge %0d: port %0d takes request %016h", edge_number, port, word);
      end
      if (opcode == 2'd0 || core >= CORES || core / 12 != port || (opcode == OP_SWITCH && kind == 2'd3)
          || word[55:34] != '0) begin
        count(CNT_MALFORMED_DROPS);
        return REQUEST_MALFORMED;
      end
      if (pending[core]) begin
        count(CNT_BUSY_DROPS);
        return REQUEST_BUSY;
      end
      pending[core] = 1;
      request_opcode[core] = opcode;
      request_kind[core] = kind;
      request_tag[core] = word[31:0];
      request_edge[core] = edge_number;
      request_time[core] = at;
      request_order[core] = next_order;
      next_order++;
      request_held[core] = holds[core];
      request_join[core] = -1;
      request_masks[core][0] = mask_new[core];
      request_masks[core][1] = mask_old[core];
      request_mask_count[core] = at <= mask_until[core] ? 2 : 1;
      if (holds[core] && held_record[core] >= 0) begin
        members[held_record[core]].leaving = 1;
      end
      if (opcode == OP_SWITCH && holds[core] && is_tagged(kind)) begin
        member_t m;
        bit leave_may_park;
        bit exists;
        flow_t f;
        f = flow_key(kind, word[31:0]);
        leave_may_park = 0;
        if (held_record[core] >= 0 && held_kind[core] == TYPE_ORDERED) begin
          foreach (live[i]) begin
            if (members[live[i]].flow == members[held_record[core]].flow && members[live[i]].core != core
                && !joined_before_plain(held_record[core], live[i])) begin
              leave_may_park = 1;
            end
          end
        end
        exists = 0;
        foreach (live[i]) begin
          if (members[live[i]].flow == f && members[live[i]].core != core && members[live[i]].granted
              && !members[live[i]].leaving) begin
            exists = 1;
          end
        end
        m.core = core;
        m.flow = f;
        m.work_selection = 0;
        m.may_park = leave_may_park;
        m.may_full = 0;
        m.exists_at_accept = exists;
        m.port_clear = port_clear(port, core);
        m.crowded = 0;
        m.granted = 0;
        m.leaving = 0;
        m.live = 1;
        m.accepted = edge_number;
        m.grant_edge = -1;
        m.order = request_order[core];
        m.previous = (held_record[core] >= 0 && held_kind[core] == TYPE_ORDERED) ? held_record[core] : -1;
        members.push_back(m);
        request_join[core] = members.size() - 1;
        live.push_back(members.size() - 1);
      end
      note_crowding();
      refresh_parking();
      return REQUEST_ACTED;
    endfunction

    // work-add port
    function bit add(longint edge_number, logic [63:0] word);
      work_t w;
      int frees;
      now = edge_number;
      if (word[33:32] == 2'd3 || word[44:34] != '0) begin
        count(CNT_ADD_DROPS);
        return 0;
      end
      count(CNT_WORK_ADDS);
      frees = 0;
      for (int c = 0; c < CORES; c++) begin
        if (pending[c] && request_held[c] && (request_opcode[c] == OP_RELEASE || request_opcode[c] == OP_GET_WORK)) begin
          frees++;
        end
      end
      if (in_use + 1 - frees > DESCRIPTORS) begin
        fail($sformatf("work-add accepted with all %0d descriptors in use", DESCRIPTORS));
      end
      in_use++;
      w.handle = word[63:49];
      w.group = word[48:45];
      w.kind = word[33:32];
      w.tag = word[31:0];
      w.accepted = edge_number;
      items.push_back(w);
      return 1;
    endfunction

    // group mask writes from the ring
    function void mask_write_begin(int word_index, logic [15:0] value);
      if (verbose) begin
        $display("edge %0d: group mask %0d write of %04h", now, word_index, value);
      end
      mask_old[word_index] = mask_new[word_index];
      mask_new[word_index] = value;
      mask_until[word_index] = 1.0e18;
      if (word_index < CORES && pending[word_index] && request_opcode[word_index] == OP_GET_WORK
          && request_mask_count[word_index] < MASK_CHOICES) begin
        request_masks[word_index][request_mask_count[word_index]] = value;
        request_mask_count[word_index]++;
      end
    endfunction

    function void mask_write_end(int word_index, bit taken, realtime at);
      if (verbose) begin
        $display("edge %0d: group mask %0d write %s until %0t", now, word_index, taken ? "done" : "refused", at);
      end
      if (!taken) begin
        mask_new[word_index] = mask_old[word_index];
      end
      mask_until[word_index] = at;
    endfunction

    function void mask_read(int word_index, logic [15:0] value, realtime at);
      bit open;
      open = mask_until[word_index] > at;
      if (value == mask_new[word_index]) begin
        if (open) begin
          mask_until[word_index] = at;
        end
      end else if (open && value == mask_old[word_index]) begin
        mask_new[word_index] = mask_old[word_index];
        mask_until[word_index] = at;
      end else begin
        fail($sformatf("group mask %0d reads %04h, expected %04h", word_index, value, mask_new[word_index]));
      end
    endfunction

    // work selection rules
    function int visible_items(int group, longint accepted_edge);
      int total = 0;
      foreach (items[i]) begin
        if (items[i].group == group && items[i].accepted + ADD_VISIBLE_CYCLES <= accepted_edge) begin
          total++;
        end
      end
      return total;
    endfunction

    function int other_selections(int core, int group);
      int total = 0;
      for (int c = 0; c < CORES; c++) begin
        if (c != core && pending[c] && request_opcode[c] == OP_GET_WORK) begin
          for (int m = 0; m < request_mask_count[c]; m++) begin
            if (request_masks[c][m][group]) begin
              total++;
              break;
            end
          end
        end
      end
      return total;
    endfunction

    function bit lower_groups_empty(int core, logic [15:0] mask, int below);
      for (int g = 0; g < below; g++) begin
        if (mask[g] && visible_items(g, request_edge[core]) > other_selections(core, g)) begin
          return 0;
        end
      end
      return 1;
    endfunction

    function string selection_fault(int core, int index);
      int ahead;
      bit in_mask;
      int group;
      group = items[index].group;
      ahead = 0;
      for (int i = 0; i < index; i++) begin
        if (items[i].group == group) begin
          ahead++;
        end
      end
      if (ahead > other_selections(core, group)) begin
        return $sformatf("%0d older entries of the group are still in its ready list", ahead);
      end
      in_mask = 0;
      for (int m = 0; m < request_mask_count[core]; m++) begin
        if (request_masks[core][m][group]) begin
          in_mask = 1;
          if (lower_groups_empty(core, request_masks[core][m], group)) begin
            return "";
          end
        end
      end
      if (!in_mask) begin
        return $sformatf("the group is outside the mask %04h", request_masks[core][0]);
      end
      return "a lower group of the mask had visible work";
    endfunction

    function bit no_work_allowed(int core);
      for (int m = 0; m < request_mask_count[core]; m++) begin
        if (lower_groups_empty(core, request_masks[core][m], GROUPS)) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function void check_status(int core, logic [1:0] status, logic [1:0] expected);
      if (status == expected) begin
        return;
      end
      if (expected == STATUS_OK && status == STATUS_PARITY && parity_allowed) begin
        return;
      end
      fail($sformatf("core %0d grant status %0d, expected %0d", core, status, expected));
    endfunction

    function void check_empty_grant(int core, logic [47:0] word, logic [1:0] status);
      check_status(core, word[39:38], status);
      if (word[37:0] != '0) begin
        fail($sformatf("core %0d grant with status %0d carries fields %010h", core, status, word[37:0]));
      end
    endfunction

    function void check_tag(int core, logic [31:0] tag, logic [7:0] seen);
      if (seen == tag[7:0]) begin
        return;
      end
      fail($sformatf("core %0d grant tag %02h, expected %02h", core, seen, tag[7:0]));
    endfunction

    function void check_unique_descriptor(int core, logic [8:0] desc);
      for (int c = 0; c < CORES; c++) begin
        if (c != core && holds[c] && held_desc[c] == desc
            && !(pending[c] && request_held[c] && (request_opcode[c] == OP_RELEASE || request_opcode[c] == OP_GET_WORK))) begin
          fail($sformatf("core %0d granted descriptor %0d, which core %0d holds", core, desc, c));
        end
      end
    endfunction

    function void grant_switch(int core, logic [47:0] word, longint raised);
      int record;
      if (!request_held[core]) begin
        check_empty_grant(core, word, STATUS_NO_HELD);
        return;
      end
      check_status(core, word[39:38], STATUS_OK);
      if (word[37:36] != request_kind[core]) begin
        fail($sformatf("core %0d switch grant type %0d, expected %0d", core, word[37:36], request_kind[core]));
      end
      check_tag(core, request_tag[core], word[7:0]);
      if (word[35:27] != held_desc[core]) begin
        fail($sformatf("core %0d switch grant descriptor %0d, holds %0d", core, word[35:27], held_desc[core]));
      end
      if (word[26:8] != '0) begin
        fail($sformatf("core %0d switch grant carries handle or group %05h", core, word[26:8]));
      end
      leave_flow(core);
      record = request_join[core];
      if (record >= 0) begin
        members[record].granted = 1;
        members[record].grant_edge = raised;
        held_record[core] = record;
        if (members[record].flow[33:32] == TYPE_ATOMIC) begin
          check_atomic(record);
        end
      end
      held_kind[core] = request_kind[core];
      held_tag[core] = request_tag[core];
      if (word[39:38] == STATUS_OK || word[39:38] == STATUS_PARITY) begin
        switch_grants++;
      end
    endfunction

    function void grant_release(int core, logic [47:0] word);
      if (!request_held[core]) begin
        check_empty_grant(core, word, STATUS_NO_HELD);
        return;
      end
      check_status(core, word[39:38], STATUS_OK);
      if (word[37:36] != TYPE_UNTAGGED || word[7:0] != '0) begin
        fail($sformatf("core %0d release grant type %0d tag %02h, expected untagged and zero", core, word[37:36], word[7:0]));
      end
      if (word[35:27] != held_desc[core]) begin
        fail($sformatf("core %0d release grant descriptor %0d, held %0d", core, word[35:27], held_desc[core]));
      end
      if (word[26:8] != '0) begin
        fail($sformatf("core %0d release grant carries handle or group %05h", core, word[26:8]));
      end
      leave_flow(core);
      holds[core] = 0;
      in_use--;
    endfunction

    function void grant_get_work(int core, logic [47:0] word, longint raised);
      int index;
      work_t w;
      if (request_held[core]) begin
        leave_flow(core);
        holds[core] = 0;
        in_use--;
      end
      if (word[39:38] == STATUS_NO_WORK) begin
        check_empty_grant(core, word, STATUS_NO_WORK);
        count(CNT_NO_WORK_GRANTS);
        if (!no_work_allowed(core)) begin
          fail($sformatf("core %0d granted NO_WORK with visible work in its groups (mask %04h)", core, request_masks[core][0]));
        end
        return;
      end
      check_status(core, word[39:38], STATUS_OK);
      index = -1;
      foreach (items[i]) begin
        if (items[i].group == word[11:8] && items[i].handle == word[26:12]) begin
          index = i;
          break;
        end
      end
      if (index < 0) begin
        fail($sformatf("core %0d granted work handle %04h group %0d, which is not in a ready list", core, word[26:12], word[11:8]));
        return;
      end
      w = items[index];
      if (word[37:36] != w.kind) begin
        fail($sformatf("core %0d work grant type %0d, work has %0d", core, word[37:36], w.kind));
      end
      check_tag(core, w.tag, word[7:0]);
      if (selection_fault(core, index) != "") begin
        fail($sformatf("core %0d took work handle %04h of group %0d: %s", core, w.handle, w.group, selection_fault(core, index)));
      end
      check_unique_descriptor(core, word[35:27]);
      items.delete(index);
      holds[core] = 1;
      held_desc[core] = word[35:27];
      held_kind[core] = w.kind;
      held_tag[core] = w.tag;
      if (is_tagged(w.kind)) begin
        member_t m;
        m.core = core;
        m.flow = flow_key(w.kind, w.tag);
        m.work_selection = 1;
        m.may_park = 1;
        m.may_full = 0;
        m.exists_at_accept = 0;
        m.port_clear = 0;
        m.crowded = 1;
        m.granted = 1;
        m.leaving = 0;
        m.live = 1;
        m.accepted = request_edge[core];
        m.grant_edge = raised;
        m.order = request_order[core];
        m.previous = -1;
        members.push_back(m);
        live.push_back(members.size() - 1);
        held_record[core] = members.size() - 1;
        if (w.kind == TYPE_ATOMIC) begin
          check_atomic(members.size() - 1);
        end
      end
    endfunction

    // grant port
    function void grant(longint raised, int port, logic [47:0] word);
      int core;
      logic [1:0] opcode;
      now = raised;
      if (verbose) begin
        $display("edge %0d: port %0d grants %012h", raised, port, word);
      end
      core = int'(word[47:42]);
      opcode = word[41:40];
      if (core >= CORES) begin
        fail($sformatf("grant on port %0d for core %0d", port, core));
        return;
      end
      if (core / 12 != port) begin
        fail($sformatf("grant of core %0d on port %0d", core, port));
      end
      if (!pending[core]) begin
        fail($sformatf("grant %012h for core %0d, which has no request", word, core));
        return;
      end
      if (opcode != request_opcode[core]) begin
        fail($sformatf("core %0d grant opcode %0d, request was %0d", core, opcode, request_opcode[core]));
      end
      grants_of[core]++;
      grants_total++;
      last_grant[core] = word;
      last_grant_edge[core] = raised;
      last_latency[core] = raised - request_edge[core];
      case (request_opcode[core])
        OP_SWITCH: begin
          count(CNT_SWITCH_GRANTS);
          grant_switch(core, word, raised);
        end
        OP_GET_WORK: begin
          count(CNT_GET_WORK_GRANTS);
          grant_get_work(core, word, raised);
        end
        default: begin
          count(CNT_RELEASE_GRANTS);
          grant_release(core, word);
        end
      endcase
      pending[core] = 0;
      request_join[core] = -1;
    endfunction

  endclass

endpackage
