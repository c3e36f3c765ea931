module tss_core_ctx
  import tss_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        init_valid,
  input  logic [5:0]  init_address,

  input  logic        select_request,
  input  logic [5:0]  select_core,
  output logic        select_grant,
  output logic [15:0] select_mask,
  output logic        select_parity,
  input  logic [CORES-1:0]      held_valid,
  input  logic [CORES-1:0][8:0] held_descriptor,

  input  logic        mask_request,
  input  logic        mask_write,
  input  logic [5:0]  mask_entry,
  input  logic [15:0] mask_write_data,
  output logic        mask_done,
  output logic [15:0] mask_read_data,
  output logic        mask_parity_error,

  input  logic        inject_context,
  output logic        context_injected,
  output logic        parity_event
);

  localparam logic [27:0] RESET_WORD = {RESET_GROUP_MASK, ^RESET_GROUP_MASK, 11'd0};

  logic        second_select;
  logic        second_ring;
  logic        second_ring_write;
  logic [5:0]  second_address;
  logic        ring_start;
  logic        ring_blocked;
  logic        busy_second;
  logic        inject_armed;
  logic        inject_spent;
  logic        held_pending;
  logic        held_fresh;
  logic        held_write;
  logic [5:0]  held_address;
  logic [16:0] held_mask_field;
  logic [9:0]  held_field;
  logic        held_parity;

  // ring access waiting for the RAM
  logic        ring_pending;
  logic        ring_write;
  logic [5:0]  ring_entry;
  logic [15:0] ring_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_pending <= 1'b0;
    end else if (mask_request) begin
      ring_pending <= 1'b1;
    end else if (ring_start) begin
      ring_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (mask_request) begin
      ring_write <= mask_write;
      ring_entry <= mask_entry;
      ring_data <= mask_write_data;
    end
  end

  // second half of a read-modify-write
  // A ring access also waits for a held-descriptor write, whose mask field it would
  // otherwise overwrite with the mask read before it.
  assign busy_second = second_select || (second_ring && second_ring_write);
  assign ring_blocked = busy_second || held_pending;
  assign ring_start = ring_pending && !init_valid && !ring_blocked;
  assign select_grant = select_request && !init_valid && !busy_second && !ring_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      second_select <= 1'b0;
      second_ring <= 1'b0;
    end else begin
      second_select <= select_grant;
      second_ring <= ring_start;
    end
  end

  always_ff @(posedge clk) begin
    if (ring_start) begin
      second_ring_write <= ring_write;
      second_address <= ring_entry;
    end else if (select_grant) begin
      second_ring_write <= 1'b0;
      second_address <= select_core;
    end
  end

  // word fields and their parity
  logic [27:0] read_word;
  logic        mask_error;
  logic        held_error;
  logic [15:0] new_mask;

  assign mask_error = ^read_word[27:11];
  assign held_error = ^read_word[10:0];
  assign new_mask = ring_data;

  // held-descriptor write of the work selection
  // The mask field is taken from the read into a write register, and the held field
  // from the core state's flops, which take the pick two cycles after the read.
  // The word is written in the next cycle after that which no selection reads,
  // three or four cycles after its read, which keeps the pick and its wide fanout
  // off the RAM's write data. The only access in between is another selection's
  // read, which leaves this word as it is.
  always_ff @(posedge clk) begin
    if (rst) begin
      held_pending <= 1'b0;
    end else if (second_select) begin
      held_pending <= 1'b1;
    end else if (held_write) begin
      held_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held_fresh <= 1'b0;
    end else begin
      held_fresh <= second_select;
    end
  end

  always_ff @(posedge clk) begin
    if (second_select) begin
      held_address <= second_address;
      held_mask_field <= read_word[27:11];
    end
  end

  always_comb begin
    held_field = '0;
    for (int core = 0; core < CORES; core++) begin
      if (held_address == 6'(core) && held_valid[core]) begin
        held_field = {1'b1, held_descriptor[core]};
      end
    end
  end

  assign held_parity = ^held_field ^ inject_armed;

  assign held_write = held_pending && !held_fresh && !init_valid && !select_grant;

  assign select_mask = read_word[27:12];
  assign select_parity = mask_error || held_error;

  // held-descriptor injection, cleared once the ring drops the request

  assign inject_armed = inject_context && !inject_spent;
  assign context_injected = held_write && inject_armed;

  always_ff @(posedge clk) begin
    if (rst) begin
      inject_spent <= 1'b0;
    end else if (context_injected) begin
      inject_spent <= 1'b1;
    end else if (!inject_context) begin
      inject_spent <= 1'b0;
    end
  end

  // RAM port
  logic        ram_enable;
  logic        ram_write;
  logic [5:0]  ram_address;
  logic [27:0] ram_write_data;

  always_comb begin
    ram_enable = 1'b0;
    ram_write = 1'b0;
    ram_address = second_address;
    ram_write_data = RESET_WORD;
    if (init_valid) begin
      ram_enable = 1'b1;
      ram_write = 1'b1;
      ram_address = init_address;
    end else if (second_ring && second_ring_write) begin
      ram_enable = 1'b1;
      ram_write = 1'b1;
      ram_write_data = {new_mask, ^new_mask, read_word[10:0]};
    end else if (held_write) begin
      ram_enable = 1'b1;
      ram_write = 1'b1;
      ram_address = held_address;
      ram_write_data = {held_mask_field, held_field, held_parity};
    end else if (ring_start) begin
      ram_enable = 1'b1;
      ram_address = ring_entry;
    end else if (select_grant) begin
      ram_enable = 1'b1;
      ram_address = select_core;
    end
  end

  tss_ram_1p_64x28 u_ram (
    .clk       (clk),
    .scan_en   (scan_en),
    .enable    (ram_enable),
    .write     (ram_write),
    .address   (ram_address),
    .write_data(ram_write_data),
    .read_data (read_word)
  );

  // ring answer, one cycle after the read
  always_ff @(posedge clk) begin
    if (rst) begin
      mask_done <= 1'b0;
    end else begin
      mask_done <= second_ring;
    end
  end

  always_ff @(posedge clk) begin
    if (second_ring) begin
      mask_read_data <= second_ring_write ? new_mask : read_word[27:12];
      mask_parity_error <= !second_ring_write && mask_error;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      parity_event <= 1'b0;
    end else begin
      parity_event <= (second_select && select_parity) || (second_ring && !second_ring_write && mask_error);
    end
  end

endmodule
