module tss_promote
  import tss_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  lookup_valid,
  input  logic [5:0]            lookup_entry,
  input  logic [8:0]            lookup_head,
  input  logic                  lookup_last,
  output logic                  lookup_take,

  input  logic [CORES-1:0]      held_valid,
  input  logic [CORES-1:0][8:0] held_descriptor,

  input  logic                  select_busy,
  output logic                  chase_request,
  output logic [8:0]            chase_descriptor,
  input  logic [8:0]            chase_link,
  input  logic                  chase_parity,

  output logic                  done_valid,
  output logic [5:0]            done_entry,
  output logic [5:0]            done_core,
  output logic [8:0]            done_link,
  output logic                  done_parity
);

  logic             match_valid;
  logic             read_valid;
  logic [5:0]       entry;
  logic [8:0]       head;
  logic             last;
  logic [CORES-1:0] owner;
  logic [5:0]       owner_core;
  logic [5:0]       core;
  logic             match_done;

  // the waiter at the head is found by its held descriptor
  always_comb begin
    owner_core = '0;
    for (int candidate = 0; candidate < CORES; candidate++) begin
      owner[candidate] = held_valid[candidate] && (held_descriptor[candidate] == head);
      owner_core = owner_core | ({6{owner[candidate]}} & 6'(candidate));
    end
  end

  // The link read is asked for only in a cycle in which the work selection picks
  // no work, so that it is always granted and the pick, which comes late from the
  // context RAM, stays off the promotion. It waits one cycle at most, since the
  // selection picks every second cycle at most.
  assign lookup_take = lookup_valid && !match_valid && !read_valid;
  assign chase_request = match_valid && !last && !read_valid && !select_busy;
  assign chase_descriptor = head;
  assign match_done = match_valid && (last || read_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      match_valid <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      if (lookup_take) begin
        match_valid <= 1'b1;
      end else if (match_done) begin
        match_valid <= 1'b0;
      end
      read_valid <= chase_request;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_take) begin
      entry <= lookup_entry;
      head <= lookup_head;
      last <= lookup_last;
    end
    if (match_valid) begin
      core <= owner_core;
    end
  end

  // a last waiter needs no link, so it finishes without the read
  assign done_valid = (match_valid && last) || read_valid;
  assign done_entry = entry;
  assign done_core = (match_valid && last) ? owner_core : core;
  assign done_link = chase_link;

  // a parity error of the link read is reported for done_entry one cycle after
  // the promotion is done, off the RAM's read path; the entry still waits for its
  // PROMOTE then, and done_entry changes only at the next lookup
  always_ff @(posedge clk) begin
    if (rst) begin
      done_parity <= 1'b0;
    end else begin
      done_parity <= read_valid && chase_parity;
    end
  end

endmodule
