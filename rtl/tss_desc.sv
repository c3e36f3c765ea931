module tss_desc
  import tss_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  input  logic                    add_valid,
  input  logic [14:0]             add_handle,
  input  logic [3:0]              add_group,
  input  logic [1:0]              add_type,
  input  logic [31:0]             add_tag,
  output logic                    add_take,
  output logic                    work_added,
  output logic                    free_return,
  output logic [9:0]              free_count,

  input  logic                    free_valid,
  input  logic [8:0]              free_descriptor,

  input  logic                    link_request,
  input  logic [8:0]              link_address,
  input  logic [8:0]              link_data,
  output logic                    link_grant,

  input  logic                    chase_request,
  input  logic [8:0]              chase_descriptor,
  output logic                    chase_grant,
  output logic [8:0]              chase_link,
  output logic                    chase_parity,

  input  logic [PORTS:0]          select_push,
  input  logic [PORTS:0][5:0]     select_push_core,

  output logic                    context_request,
  output logic [5:0]              context_core,
  input  logic                    context_grant,
  input  logic [15:0]             context_mask,
  input  logic                    context_parity,
  output logic                    context_held_valid,
  output logic [8:0]              context_held_descriptor,

  output logic                    take_valid,
  output logic [5:0]              take_core,
  output logic                    take_found,
  output logic [8:0]              take_descriptor,
  output logic                    take_parity,
  output logic                    work_valid,
  output logic [5:0]              work_core,
  output logic [1:0]              work_type,
  output logic [31:0]             work_tag,
  output logic [14:0]             work_handle,
  output logic [3:0]              work_group,
  output logic                    work_parity,

  input  logic                    inject_payload,
  input  logic                    inject_link,
  output logic                    payload_injected,
  output logic                    link_injected,
  output logic [1:0]              parity_errors
);

  localparam int RAMS = 4;
  localparam int ROWS = DESCRIPTORS / RAMS;

  // ready lists
  logic [GROUPS-1:0]       list_valid;
  logic [GROUPS-1:0][8:0]  list_head;
  logic [GROUPS-1:0][8:0]  list_tail;

  // free list and one candidate per RAM
  logic [DESCRIPTORS-1:0]  free_map;
  logic [DESCRIPTORS-1:0]  free_map_next;
  logic [RAMS-1:0]         candidate_valid;
  logic [RAMS-1:0][6:0]    candidate_row;
  logic [RAMS-1:0]         candidate_parity;
  logic [RAMS-1:0]         candidate_load;
  logic [RAMS-1:0][ROWS-1:0] candidate_first;

  // RAM ports
  logic [RAMS-1:0]         read_enable;
  logic [RAMS-1:0][6:0]    read_address;
  logic [RAMS-1:0][63:0]   read_data;
  logic [RAMS-1:0]         write_enable;
  logic [RAMS-1:0][6:0]    write_address;
  logic [RAMS-1:0][63:0]   write_data;
  logic [RAMS-1:0][63:0]   write_mask;
  logic [RAMS-1:0][63:0]   read_word;

  // write stage
  logic [RAMS-1:0]         write_request;
  logic [RAMS-1:0][6:0]    write_row;
  logic [RAMS-1:0][63:0]   write_word;
  logic [RAMS-1:0]         write_full;
  logic [RAMS-1:0]         write_full_held;

  // forwarding from the write stage
  logic [RAMS-1:0]         forward_valid;
  logic [RAMS-1:0]         forward_full;
  logic [RAMS-1:0][63:0]   forward_word;

  // add stage
  logic                    stage_valid;
  logic                    stage_second;
  logic [14:0]             stage_handle;
  logic [3:0]              stage_group;
  logic [GROUPS-1:0]       stage_group_onehot;
  logic [1:0]              stage_type;
  logic [31:0]             stage_tag;
  logic                    stage_payload_parity;
  logic [8:0]              stage_tail;
  logic [RAMS-1:0]         stage_tail_ram;
  logic                    stage_linked;
  logic [8:0]              stage_saved;
  logic                    stage_saved_parity;

  // add path
  logic                    add_free;
  logic [8:0]              lookup_tail;
  logic                    lookup_linked;
  logic                    lookup_forward;
  logic [RAMS-1:0]         add_choice;
  logic                    add_choice_found;
  logic [RAMS-1:0]         add_payload_ram;
  logic                    add_allocate;
  logic                    add_append;
  logic [8:0]              add_new_descriptor;
  logic                    add_new_parity;
  logic [8:0]              add_descriptor;
  logic                    add_link_write;
  logic [RAMS-1:0]         add_payload_here;
  logic [RAMS-1:0]         add_link_here;
  logic [GROUPS-1:0]       add_group_hit;

  // work selection
  logic                    queue_empty;
  logic [5:0]              queue_core;
  logic                    pick_valid;
  logic [5:0]              pick_core;
  logic [GROUPS-1:0]       pick_groups;
  logic [GROUPS-1:0]       pick_group;
  logic                    pick_found;
  logic [8:0]              pick_head;
  logic                    pick_moved;
  logic [8:0]              pick_descriptor;
  logic                    chosen_valid;
  logic                    chosen_found;
  logic [5:0]              chosen_core;
  logic [GROUPS-1:0]       chosen_group;
  logic                    chosen_parity;
  logic                    chosen_read;
  logic [8:0]              chosen_descriptor;
  logic [8:0]              chosen_tail;
  logic                    chosen_last;
  logic                    fetch_valid;
  logic [5:0]              fetch_core;
  logic [GROUPS-1:0]       fetch_group;
  logic [1:0]              fetch_ram;
  logic                    fetch_last;
  logic [63:0]             fetch_word;
  logic                    fetch_payload_error;
  logic                    fetch_link_error;

  // promotion link read
  logic                    chase_valid;
  logic [1:0]              chase_ram;
  logic [63:0]             chase_word;

  // injection
  logic                    payload_armed;
  logic                    payload_spent;
  logic                    payload_used;
  logic                    link_armed;
  logic                    link_spent;
  logic                    link_used;
  logic [RAMS-1:0]         link_inject_ram;

  // tail lookup for the head word, one cycle ahead of its add
  // an add to the same group in this cycle is not in the list yet, so its descriptor is forwarded
  assign lookup_forward = add_append && stage_group == add_group;
  assign lookup_tail = lookup_forward ? add_descriptor : list_tail[add_group];
  assign lookup_linked = lookup_forward || list_valid[add_group];

  assign add_free = !stage_valid || add_append;
  assign add_take = add_valid && add_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
      stage_second <= 1'b0;
    end else begin
      stage_valid <= add_take || (stage_valid && !add_append);
      stage_second <= add_allocate && !add_choice_found;
    end
  end

  always_ff @(posedge clk) begin
    if (add_take) begin
      stage_handle <= add_handle;
      stage_group <= add_group;
      stage_group_onehot <= GROUPS'(1) << add_group;
      stage_type <= add_type;
      stage_tag <= add_tag;
      stage_payload_parity <= ^{add_handle, add_group, add_type, add_tag};
      stage_tail <= lookup_tail;
      stage_tail_ram <= RAMS'(1) << lookup_tail[1:0];
      stage_linked <= lookup_linked;
    end
  end

  // a descriptor away from the tail's RAM lets payload and link go in one cycle
  // the choice for each possible tail RAM comes from the candidates alone, so that the
  // link data for a RAM does not wait for the stage's tail
  logic [RAMS-1:0]            first_choice;
  logic                       first_found;
  logic [RAMS-1:0][RAMS-1:0]  away_choice;
  logic [RAMS-1:0]            away_found;
  logic [RAMS-1:0][8:0]       away_descriptor;
  logic [RAMS-1:0]            away_parity;

  tss_find_first #(.WIDTH(RAMS)) u_first_choice (
    .request(candidate_valid),
    .found  (first_found),
    .first  (first_choice),
    .index  ()
  );

  for (genvar tail_ram = 0; tail_ram < RAMS; tail_ram++) begin : g_away
    tss_find_first #(.WIDTH(RAMS)) u_away (
      .request(candidate_valid & ~(RAMS'(1) << tail_ram)),
      .found  (away_found[tail_ram]),
      .first  (away_choice[tail_ram]),
      .index  ()
    );

    always_comb begin
      away_descriptor[tail_ram] = '0;
      away_parity[tail_ram] = 1'b0;
      for (int ram = 0; ram < RAMS; ram++) begin
        away_descriptor[tail_ram] = away_descriptor[tail_ram] | ({9{away_choice[tail_ram][ram]}} & {candidate_row[ram], 2'(ram)});
        away_parity[tail_ram] = away_parity[tail_ram] | (away_choice[tail_ram][ram] && candidate_parity[ram]);
      end
    end
  end

  always_comb begin
    add_choice = first_choice;
    add_choice_found = first_found;
    if (stage_linked) begin
      add_choice = '0;
      add_choice_found = 1'b0;
      for (int ram = 0; ram < RAMS; ram++) begin
        add_choice = add_choice | ({RAMS{stage_tail_ram[ram]}} & away_choice[ram]);
        add_choice_found = add_choice_found | (stage_tail_ram[ram] && away_found[ram]);
      end
    end
  end

  // with one RAM for payload and link, the link is written in the next cycle
  assign add_allocate = stage_valid && !stage_second;
  assign add_payload_ram = add_choice_found ? add_choice : stage_tail_ram;

  always_comb begin
    add_new_descriptor = '0;
    add_new_parity = 1'b0;
    for (int ram = 0; ram < RAMS; ram++) begin
      add_new_descriptor = add_new_descriptor | ({9{add_payload_ram[ram]}} & {candidate_row[ram], 2'(ram)});
      add_new_parity = add_new_parity | (add_payload_ram[ram] && candidate_parity[ram]);
    end
  end

  assign add_descriptor = stage_second ? stage_saved : add_new_descriptor;
  assign add_append = stage_second || (add_allocate && add_choice_found);
  assign add_link_write = |add_link_here;
  assign work_added = add_append;

  always_comb begin
    for (int ram = 0; ram < RAMS; ram++) begin
      add_payload_here[ram] = add_allocate && add_payload_ram[ram];
      add_link_here[ram] = stage_valid && stage_linked && stage_tail_ram[ram] && (stage_second || away_found[ram]);
    end
  end

  always_ff @(posedge clk) begin
    if (add_allocate) begin
      stage_saved <= add_new_descriptor;
      stage_saved_parity <= add_new_parity;
    end
  end

  // a returned descriptor is registered before it is marked free
  logic       returned;
  logic [8:0] returned_descriptor;

  always_ff @(posedge clk) begin
    if (rst) begin
      returned <= 1'b0;
    end else begin
      returned <= free_valid;
    end
  end

  always_ff @(posedge clk) begin
    returned_descriptor <= free_descriptor;
  end

  assign free_return = returned;

  // a candidate leaves the free map when it is found, so the search never meets it again
  always_comb begin
    free_map_next = free_map;
    for (int ram = 0; ram < RAMS; ram++) begin
      for (int row_index = 0; row_index < ROWS; row_index++) begin
        if (candidate_load[ram] && candidate_first[ram][row_index]) begin
          free_map_next[row_index * RAMS + ram] = 1'b0;
        end
      end
    end
    if (returned) begin
      free_map_next[returned_descriptor] = 1'b1;
    end
  end

  // descriptors 0 to 3 are the first candidates
  always_ff @(posedge clk) begin
    if (rst) begin
      free_map <= {{(DESCRIPTORS - RAMS){1'b1}}, {RAMS{1'b0}}};
      free_count <= 10'(DESCRIPTORS);
    end else begin
      free_map <= free_map_next;
      free_count <= free_count - 10'(add_allocate) + 10'(returned);
    end
  end

  // the next candidate is searched beside the current one, so that the
  // allocation decision does not feed the 128-row search
  for (genvar ram = 0; ram < RAMS; ram++) begin : g_candidate
    logic [ROWS-1:0] rows_free;
    logic [ROWS-1:0] first;
    logic            found;
    logic [6:0]      row;

    always_comb begin
      for (int row_index = 0; row_index < ROWS; row_index++) begin
        rows_free[row_index] = free_map[row_index * RAMS + ram];
      end
    end

    tss_find_first #(.WIDTH(ROWS)) u_first (
      .request(rows_free),
      .found  (found),
      .first  (first),
      .index  (row)
    );

    assign candidate_load[ram] = add_payload_here[ram] || !candidate_valid[ram];
    assign candidate_first[ram] = first;

    // parity of the whole descriptor number, from the one-hot row
    logic odd_rows;

    always_comb begin
      odd_rows = 1'b0;
      for (int row_index = 0; row_index < ROWS; row_index++) begin
        if (^(9'(row_index * RAMS + ram))) begin
          odd_rows = odd_rows | first[row_index];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        candidate_valid[ram] <= 1'b1;
        candidate_row[ram] <= '0;
        candidate_parity[ram] <= ^(2'(ram));
      end else if (candidate_load[ram]) begin
        candidate_valid[ram] <= found;
        candidate_row[ram] <= row;
        candidate_parity[ram] <= odd_rows;
      end
    end
  end

  // ready-list heads and tails
  assign add_group_hit = add_append ? stage_group_onehot : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      list_valid <= '0;
    end else begin
      for (int list = 0; list < GROUPS; list++) begin
        if (add_group_hit[list] && (!list_valid[list] || (chosen_valid && chosen_group[list] && chosen_last))) begin
          list_valid[list] <= 1'b1;
        end else if (chosen_valid && chosen_group[list] && chosen_last) begin
          list_valid[list] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int list = 0; list < GROUPS; list++) begin
      if (add_group_hit[list]) begin
        list_tail[list] <= add_descriptor;
      end
      if (add_group_hit[list] && (!list_valid[list] || (chosen_valid && chosen_group[list] && chosen_last))) begin
        list_head[list] <= add_descriptor;
      end else if (fetch_valid && fetch_group[list] && !fetch_last) begin
        list_head[list] <= fetch_word[9:1];
      end
    end
  end

  // work selection, one core at a time in order of arrival
  // pushes are registered first, all by one cycle, which keeps their order
  logic [PORTS:0]          push;
  logic [PORTS:0][5:0]     push_core;

  always_ff @(posedge clk) begin
    if (rst) begin
      push <= '0;
    end else begin
      push <= select_push;
    end
  end

  always_ff @(posedge clk) begin
    push_core <= select_push_core;
  end

  tss_core_fifo #(.DEPTH(CORES), .WIDTH(6), .WRITERS(PORTS + 1)) u_select_queue (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .push     (push),
    .push_data(push_core),
    .pop      (context_grant),
    .empty    (queue_empty),
    .head_data(queue_core)
  );

  assign context_request = !queue_empty && !pick_valid;
  assign context_core = queue_core;

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= context_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (context_grant) begin
      pick_core <= queue_core;
    end
  end

  // group choice, in the cycle of the context read
  assign pick_groups = context_mask & list_valid;

  tss_find_first #(.WIDTH(GROUPS)) u_pick_group (
    .request(pick_groups),
    .found  (pick_found),
    .first  (pick_group),
    .index  ()
  );

  // the held descriptor for the context word
  // a head that the previous selection moves at this edge is taken from its RAM word
  always_comb begin
    pick_head = '0;
    for (int list = 0; list < GROUPS; list++) begin
      pick_head = pick_head | ({9{pick_group[list]}} & list_head[list]);
    end
  end

  assign pick_moved = fetch_valid && !fetch_last && |(pick_group & fetch_group);
  assign pick_descriptor = pick_moved ? fetch_word[9:1] : pick_head;

  assign context_held_valid = pick_found;
  assign context_held_descriptor = pick_descriptor;

  // the chosen group's head is read from registers in the next cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      chosen_valid <= 1'b0;
    end else begin
      chosen_valid <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_valid) begin
      chosen_found <= pick_found;
      chosen_core <= pick_core;
      chosen_group <= pick_group;
      chosen_parity <= context_parity;
    end
  end

  always_comb begin
    chosen_descriptor = '0;
    chosen_tail = '0;
    for (int list = 0; list < GROUPS; list++) begin
      chosen_descriptor = chosen_descriptor | ({9{chosen_group[list]}} & list_head[list]);
      chosen_tail = chosen_tail | ({9{chosen_group[list]}} & list_tail[list]);
    end
  end

  assign chosen_read = chosen_valid && chosen_found;
  assign chosen_last = (chosen_descriptor == chosen_tail);

  assign take_valid = chosen_valid;
  assign take_core = chosen_core;
  assign take_found = chosen_found;
  assign take_descriptor = chosen_descriptor;
  assign take_parity = chosen_parity;

  // descriptor fetch
  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= chosen_read;
    end
  end

  always_ff @(posedge clk) begin
    if (chosen_read) begin
      fetch_core <= chosen_core;
      fetch_group <= chosen_group;
      fetch_ram <= chosen_descriptor[1:0];
      fetch_last <= chosen_last;
    end
  end

  assign fetch_word = read_word[fetch_ram];
  assign fetch_payload_error = ^fetch_word[63:10];
  assign fetch_link_error = ^fetch_word[9:0];

  // the fetched word is registered before it reaches the cores and the grants
  always_ff @(posedge clk) begin
    if (rst) begin
      work_valid <= 1'b0;
    end else begin
      work_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_valid) begin
      work_core <= fetch_core;
      work_type <= fetch_word[44:43];
      work_tag <= fetch_word[42:11];
      work_handle <= fetch_word[63:49];
      work_group <= fetch_word[48:45];
      work_parity <= fetch_payload_error || (!fetch_last && fetch_link_error);
    end
  end

  // promotion link reads take a RAM that the work selection leaves free
  assign chase_grant = chase_request && !(chosen_read && chosen_descriptor[1:0] == chase_descriptor[1:0]);

  always_ff @(posedge clk) begin
    if (rst) begin
      chase_valid <= 1'b0;
    end else begin
      chase_valid <= chase_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (chase_grant) begin
      chase_ram <= chase_descriptor[1:0];
    end
  end

  assign chase_word = read_word[chase_ram];
  assign chase_link = chase_word[9:1];
  assign chase_parity = ^chase_word[9:0];

  // parity errors are counted from registers
  logic chase_error;

  always_ff @(posedge clk) begin
    if (rst) begin
      chase_error <= 1'b0;
    end else begin
      chase_error <= chase_valid && chase_parity;
    end
  end

  assign parity_errors = 2'(work_valid && work_parity) + 2'(chase_error);

  // a flow-list link write uses a write port that the work add leaves free
  assign link_grant = link_request
                      && !add_payload_here[link_address[1:0]]
                      && !add_link_here[link_address[1:0]];

  // injection, one error each until the ring clears the request
  assign payload_armed = inject_payload && !payload_spent;
  assign link_armed = inject_link && !link_spent;
  assign payload_used = add_allocate && payload_armed;

  always_comb begin
    link_inject_ram = '0;
    if (link_armed) begin
      if (add_link_write) begin
        link_inject_ram = stage_tail_ram;
      end else begin
        if (link_grant) begin
          link_inject_ram[link_address[1:0]] = 1'b1;
        end
      end
    end
  end

  assign link_used = |link_inject_ram;

  always_ff @(posedge clk) begin
    if (rst) begin
      payload_spent <= 1'b0;
      link_spent <= 1'b0;
    end else begin
      if (payload_used) begin
        payload_spent <= 1'b1;
      end else if (!inject_payload) begin
        payload_spent <= 1'b0;
      end
      if (link_used) begin
        link_spent <= 1'b1;
      end else if (!inject_link) begin
        link_spent <= 1'b0;
      end
    end
  end

  // the ring clears its request a cycle later, while the spent flags hold off a second error
  always_ff @(posedge clk) begin
    if (rst) begin
      payload_injected <= 1'b0;
      link_injected <= 1'b0;
    end else begin
      payload_injected <= payload_used;
      link_injected <= link_used;
    end
  end

  // RAM ports, with work-add writes ahead of flow-list link writes
  always_comb begin
    for (int ram = 0; ram < RAMS; ram++) begin
      logic [63:0] payload;
      logic [9:0]  link_word;

      payload = {stage_handle, stage_group, stage_type, stage_tag, stage_payload_parity ^ payload_armed, 10'd0};
      link_word = {link_data, ^link_data ^ link_inject_ram[ram]};

      write_request[ram] = 1'b0;
      write_row[ram] = link_address[8:2];
      write_word[ram] = {54'd0, link_word};
      write_full[ram] = 1'b0;

      if (add_payload_here[ram]) begin
        write_request[ram] = 1'b1;
        write_row[ram] = candidate_row[ram];
        write_word[ram] = payload;
        write_full[ram] = 1'b1;
      end else if (add_link_here[ram]) begin
        write_request[ram] = 1'b1;
        write_row[ram] = stage_tail[8:2];
        if (stage_second) begin
          write_word[ram] = {54'd0, stage_saved, stage_saved_parity ^ link_inject_ram[ram]};
        end else begin
          write_word[ram] = {54'd0, away_descriptor[ram], away_parity[ram] ^ link_inject_ram[ram]};
        end
      end else if (link_grant && link_address[1:0] == 2'(ram)) begin
        write_request[ram] = 1'b1;
      end

      read_enable[ram] = 1'b0;
      read_address[ram] = chase_descriptor[8:2];
      if (chosen_read && chosen_descriptor[1:0] == 2'(ram)) begin
        read_enable[ram] = 1'b1;
        read_address[ram] = chosen_descriptor[8:2];
      end else if (chase_request && chase_descriptor[1:0] == 2'(ram)) begin
        read_enable[ram] = 1'b1;
      end
    end
  end

  // writes reach the RAMs one cycle late, so that every write input comes
  // from a flop; a read at the edge of a pending write takes it from here
  always_ff @(posedge clk) begin
    if (rst) begin
      write_enable <= '0;
    end else begin
      write_enable <= write_request;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= write_row;
    write_data <= write_word;
    write_full_held <= write_full;
  end

  always_comb begin
    for (int ram = 0; ram < RAMS; ram++) begin
      write_mask[ram] = {{54{write_full_held[ram]}}, 10'h3ff};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      forward_valid <= '0;
    end else begin
      for (int ram = 0; ram < RAMS; ram++) begin
        forward_valid[ram] <= write_enable[ram] && read_enable[ram] && read_address[ram] == write_address[ram];
      end
    end
  end

  always_ff @(posedge clk) begin
    forward_full <= write_full_held;
    forward_word <= write_data;
  end

  always_comb begin
    for (int ram = 0; ram < RAMS; ram++) begin
      read_word[ram] = read_data[ram];
      if (forward_valid[ram]) begin
        read_word[ram][9:0] = forward_word[ram][9:0];
        if (forward_full[ram]) begin
          read_word[ram][63:10] = forward_word[ram][63:10];
        end
      end
    end
  end

  for (genvar ram = 0; ram < RAMS; ram++) begin : g_ram
    tss_ram_2p_128x64 u_ram (
      .clk          (clk),
      .scan_en      (scan_en),
      .read_enable  (read_enable[ram]),
      .read_address (read_address[ram]),
      .read_data    (read_data[ram]),
      .write_enable (write_enable[ram]),
      .write_address(write_address[ram]),
      .write_data   (write_data[ram]),
      .write_mask   (write_mask[ram])
    );
  end

endmodule
