module vps_list_manager (
  input logic clock,
  input logic reset_n,
  input logic config_load,
  input logic [vps_pkg::REGIONS-1:0] active_port_map,
  output logic [vps_pkg::INDEX_BITS-1:0] free_index,
  input logic allocate,
  input logic record_dropped,
  output logic record_freed,
  output logic records_live,
  input logic write_grant,
  input logic [vps_pkg::INDEX_BITS-1:0] write_index,
  input logic [vps_pkg::REGIONS-1:0] write_mask,
  input vps_pkg::clip_t [vps_pkg::REGIONS-1:0] write_clip,
  input logic [vps_pkg::REGIONS-1:0] write_marker,
  input logic read_done,
  input logic [vps_pkg::INDEX_BITS-1:0] read_done_index,
  input logic [1:0] credit_available,
  input logic [1:0] queue_room,
  output logic [1:0] pick,
  output vps_pkg::entry_t [1:0] pick_entry,
  output logic [1:0][3:0] pick_region
);

  import vps_pkg::*;

  localparam int GROUP = 16;
  localparam int GROUPS = RECORDS / GROUP;
  localparam int GROUP_BITS = $clog2(GROUP);

  // lowest set bit of a group, as a one-hot vector
  function automatic logic [GROUP-1:0] lowest(logic [GROUP-1:0] value);
    logic [GROUP-1:0] at_or_above;
    at_or_above = value;
    for (int step = 1; step < GROUP; step = step * 2) begin
      at_or_above = at_or_above | (at_or_above << step);
    end
    return value & ~(at_or_above << 1);
  endfunction

  function automatic logic [GROUP_BITS-1:0] encode(logic [GROUP-1:0] one_hot);
    logic [GROUP_BITS-1:0] index;
    index = '0;
    for (int bit_index = 0; bit_index < GROUP; bit_index++) begin
      if (one_hot[bit_index]) begin
        index = index | GROUP_BITS'(bit_index);
      end
    end
    return index;
  endfunction

  logic [GROUPS-1:0][GROUP-1:0] free;
  logic [GROUPS-1:0] group_free;
  logic [GROUPS-1:0] first_group;
  logic [GROUPS-1:0][GROUP-1:0] first_in_group;
  logic [GROUP_BITS-1:0] first_in_chosen_group;
  logic [GROUPS-1:0][GROUP-1:0] lowest_free;
  logic [INDEX_BITS-1:0] lowest_index;
  logic [RECORDS-1:0] freed;
  logic [RECORDS-1:0] released;
  logic [1:0][INDEX_BITS-1:0] candidate;
  logic [1:0] candidate_valid;
  logic [1:0] refill_candidate;
  logic use_second;
  logic chosen;
  logic [3:0] entry_count;
  logic set_valid;
  logic [INDEX_BITS-1:0] set_index;
  logic [3:0] set_count;
  logic allocated;
  logic [INDEX_BITS:0] live_records;
  logic [REGIONS-1:0] head_valid;
  logic [REGIONS-1:0] pop;
  entry_t [REGIONS-1:0] head_first;
  logic [1:0][REGIONS-1:0] pick_select;

  // lowest free record, found in two levels of sixteen
  for (genvar group = 0; group < GROUPS; group++) begin : groups
    assign group_free[group] = |free[group];
    assign first_in_group[group] = lowest(free[group]);
    assign lowest_free[group] = first_in_group[group] & {GROUP{first_group[group]}};
  end

  assign first_group = lowest(group_free);

  always_comb begin
    first_in_chosen_group = '0;
    for (int group = 0; group < GROUPS; group++) begin
      if (first_group[group]) begin
        first_in_chosen_group = first_in_chosen_group | encode(first_in_group[group]);
      end
    end
  end

  assign lowest_index = {encode(first_group), first_in_chosen_group};

  // two allocation candidates wait in registers outside the free bitmap, so that the late
  // allocate signal selects nothing on the search path, and a used one is refilled in the next cycle
  assign chosen = (use_second & candidate_valid[1]) | ~candidate_valid[0];
  assign free_index = candidate[chosen];
  assign refill_candidate[0] = ~candidate_valid[0];
  assign refill_candidate[1] = candidate_valid[0] & ~candidate_valid[1];

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      free <= {{(RECORDS - 2){1'b1}}, 2'b00};
      candidate[0] <= INDEX_BITS'(0);
      candidate[1] <= INDEX_BITS'(1);
      candidate_valid <= 2'b11;
      use_second <= 1'b0;
    end else begin
      free <= (free & ~(lowest_free & {RECORDS{|refill_candidate}})) | freed | released;
      for (int slot = 0; slot < 2; slot++) begin
        if (refill_candidate[slot]) begin
          candidate[slot] <= lowest_index;
          candidate_valid[slot] <= |group_free;
        end else if (allocate && chosen == 1'(slot)) begin
          candidate_valid[slot] <= 1'b0;
        end
      end
      if (allocate) begin
        use_second <= ~chosen;
      end
    end
  end

  // a dropped primitive returns its record in the next cycle, while write_index still holds it
  // the select keeps an unreset index out of the free bitmap while nothing is dropped
  assign released = record_dropped ? RECORDS'(1) << write_index : '0;

  // reference counts, set one cycle after the store write and decremented by each store read
  always_comb begin
    entry_count = '0;
    for (int region = 0; region < REGIONS; region++) begin
      entry_count = entry_count + 4'(write_mask[region]);
    end
  end

  // the first read of a record comes at least two cycles after its write
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      set_valid <= 1'b0;
    end else begin
      set_valid <= write_grant;
    end
  end

  always_ff @(posedge clock) begin
    if (write_grant) begin
      set_index <= write_index;
      set_count <= entry_count;
    end
  end

  for (genvar record = 0; record < RECORDS; record++) begin : records
    logic [3:0] reference_count;
    logic set_hit;
    logic read_hit;

    assign set_hit = set_valid & (set_index == INDEX_BITS'(record));
    assign read_hit = read_done & (read_done_index == INDEX_BITS'(record));
    assign freed[record] = read_hit & (reference_count == 4'd1);

    // qualified by the record being live
    always_ff @(posedge clock) begin
      if (set_hit) begin
        reference_count <= set_count;
      end else if (read_hit) begin
        reference_count <= reference_count - 4'd1;
      end
    end
  end

  // the count follows a cycle late, while the binner stage still shows the new record as busy
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      record_freed <= 1'b0;
      allocated <= 1'b0;
      live_records <= '0;
    end else begin
      record_freed <= |freed;
      allocated <= allocate;
      live_records <= live_records + (INDEX_BITS + 1)'(allocated) - (INDEX_BITS + 1)'(record_freed) - (INDEX_BITS + 1)'(record_dropped);
    end
  end

  assign records_live = live_records != '0;

  // region lists: a circular buffer in the list macro ahead of a two-entry head buffer
  for (genvar region = 0; region < REGIONS; region++) begin : lists
    logic [INDEX_BITS:0] write_pointer;
    logic [INDEX_BITS:0] read_pointer;
    logic refill_pending;
    logic [1:0] head_count;
    entry_t head_second;
    entry_t new_entry;
    entry_t push_entry;
    entry_t stored_entry;
    logic macro_empty;
    logic append;
    logic bypass;
    logic append_to_macro;
    logic refill;
    logic push;
    logic [INDEX_BITS-1:0] address;
    // the upper entry bits are written as zero
    /* verilator lint_off UNUSEDSIGNAL */
    logic [ENTRY_BITS-1:0] read_data;
    /* verilator lint_on UNUSEDSIGNAL */

    assign new_entry = {write_marker[region], write_clip[region], write_index};
    assign macro_empty = write_pointer == read_pointer;
    assign append = write_grant & write_mask[region];

    // bypass only behind an empty macro with no refill in flight, so the list keeps its order
    assign bypass = macro_empty & ~refill_pending & (head_count != 2'd2);
    assign append_to_macro = append & ~bypass;

    // the append wins the single-ported macro, and a refill waits until its entry is sure of a slot
    assign refill = ~macro_empty & ~append_to_macro & ((head_count == 2'd0) | ((head_count == 2'd1) & ~refill_pending));

    assign push = (append & bypass) | refill_pending;
    assign stored_entry = {read_data[ENTRY_MARKER_BIT], read_data[ENTRY_CLIP_LSB +: 4], read_data[INDEX_BITS-1:0]};
    assign push_entry = refill_pending ? stored_entry : new_entry;
    assign address = append_to_macro ? write_pointer[INDEX_BITS-1:0] : read_pointer[INDEX_BITS-1:0];

    vps_list_ram ram (
      .clock(clock),
      .enable(append_to_macro | refill),
      .write_enable(append_to_macro),
      .address(address),
      .write_data(ENTRY_BITS'(new_entry)),
      .read_data(read_data)
    );

    always_ff @(posedge clock) begin
      if (!reset_n) begin
        write_pointer <= '0;
        read_pointer <= '0;
        refill_pending <= 1'b0;
        head_count <= '0;
      end else begin
        if (append_to_macro) begin
          write_pointer <= write_pointer + 1'b1;
        end
        if (refill) begin
          read_pointer <= read_pointer + 1'b1;
        end
        refill_pending <= refill;
        head_count <= head_count + 2'(push) - 2'(pop[region]);
      end
    end

    // head entries are qualified by head_count
    always_ff @(posedge clock) begin
      if (pop[region] && head_count == 2'd2) begin
        head_first[region] <= head_second;
      end else if (pop[region] || head_count == 2'd0) begin
        head_first[region] <= push_entry;
      end
      if ((head_count == 2'd1) != pop[region]) begin
        head_second <= push_entry;
      end
    end

    assign head_valid[region] = head_count != 2'd0;
  end

  // one drain scheduler per port
  for (genvar port = 0; port < 2; port++) begin : schedulers
    vps_drain_scheduler #(
      .PORT(1'(port))
    ) scheduler (
      .clock(clock),
      .reset_n(reset_n),
      .config_load(config_load),
      .active_port_map(active_port_map),
      .head_valid(head_valid),
      .credit_available(credit_available[port]),
      .queue_room(queue_room[port]),
      .pick(pick[port]),
      .pick_select(pick_select[port]),
      .pick_region(pick_region[port])
    );

    always_comb begin
      pick_entry[port] = '0;
      for (int region = 0; region < REGIONS; region++) begin
        if (pick_select[port][region]) begin
          pick_entry[port] = pick_entry[port] | head_first[region];
        end
      end
    end
  end

  assign pop = pick_select[0] | pick_select[1];

endmodule
