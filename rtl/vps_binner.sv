module vps_binner (
  input logic clock,
  input logic reset_n,
  input logic scan_enable,
  input logic config_load,
  // the binner reads only the split lines and scales
  /* verilator lint_off UNUSEDSIGNAL */
  input vps_pkg::config_t active,
  /* verilator lint_on UNUSEDSIGNAL */
  input logic in_valid,
  input logic [vps_pkg::EOD_BIT:0] in_data,
  output logic in_take,
  input logic [vps_pkg::INDEX_BITS-1:0] free_index,
  output logic dropped,
  output logic write_request,
  input logic write_grant,
  output logic [vps_pkg::STORED_USED_BITS-1:0] write_record,
  output logic [vps_pkg::INDEX_BITS-1:0] write_index,
  output logic [vps_pkg::REGIONS-1:0] write_mask,
  output vps_pkg::clip_t [vps_pkg::REGIONS-1:0] write_clip,
  output logic [vps_pkg::REGIONS-1:0] write_marker,
  output logic busy
);

  import vps_pkg::*;

  localparam int EDGES_BITS = 3 * EDGE_BITS;
  localparam int ID_BITS = EOD_BIT - ID_LSB;

  function automatic coord_t clamp(logic signed [BOX_BITS-1:0] value);
    coord_t result;
    if (value[BOX_BITS-1]) begin
      result = '0;
    end else if (|value[BOX_BITS-2:COORD_BITS]) begin
      result = coord_t'(SCREEN_MAX);
    end else begin
      result = value[COORD_BITS-1:0];
    end
    return result;
  endfunction

  function automatic logic on_screen_low(logic signed [BOX_BITS-1:0] value);
    return value[BOX_BITS-1] | ~|value[BOX_BITS-2:COORD_BITS];
  endfunction

  // Icarus selects no member of a struct parameter, so the reset set is read through a signal
  /* verilator lint_off UNUSEDSIGNAL */
  config_t reset_set;
  /* verilator lint_on UNUSEDSIGNAL */
  limits_t x_limits;
  limits_t y_limits;
  logic signed [BOX_BITS-1:0] x_min;
  logic signed [BOX_BITS-1:0] y_min;
  logic signed [BOX_BITS-1:0] x_max;
  logic signed [BOX_BITS-1:0] y_max;
  logic box_valid;
  coord_t x_low;
  coord_t y_low;
  coord_t x_high;
  coord_t y_high;
  logic end_of_draw;
  logic [2:0] column_touched;
  logic [2:0] row_touched;
  logic [2:0] clip_left;
  logic [2:0] clip_right;
  logic [2:0] clip_top;
  logic [2:0] clip_bottom;
  logic [REGIONS-1:0] touched;
  logic [REGIONS-1:0] mask;
  logic [REGIONS-1:0] marker;
  clip_t [REGIONS-1:0] clip;
  logic needs_record;
  logic stage_clock;

  assign reset_set = CONFIG_RESET;

  // owned ranges of the active set, loaded a cycle after its copy
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      x_limits <= axis_limits(reset_set.x0, reset_set.x1, reset_set.kx);
      y_limits <= axis_limits(reset_set.y0, reset_set.y1, reset_set.ky);
    end else if (config_load) begin
      x_limits <= axis_limits(active.x0, active.x1, active.kx);
      y_limits <= axis_limits(active.y0, active.y1, active.ky);
    end
  end

  // box check and clamp
  assign x_min = in_data[BOX_LSB +: BOX_BITS];
  assign y_min = in_data[BOX_LSB + BOX_BITS +: BOX_BITS];
  assign x_max = in_data[BOX_LSB + 2 * BOX_BITS +: BOX_BITS];
  assign y_max = in_data[BOX_LSB + 3 * BOX_BITS +: BOX_BITS];
  assign end_of_draw = in_data[EOD_BIT];

  assign box_valid = (x_min <= x_max) & (y_min <= y_max) & ~x_max[BOX_BITS-1] & ~y_max[BOX_BITS-1] & on_screen_low(x_min) & on_screen_low(y_min);

  assign x_low = clamp(x_min);
  assign y_low = clamp(y_min);
  assign x_high = clamp(x_max);
  assign y_high = clamp(y_max);

  // columns and rows
  for (genvar band = 0; band < 3; band++) begin : bands
    assign column_touched[band] = box_valid & (x_low <= x_limits.last[band]) & (x_high >= x_limits.start[band]);
    assign row_touched[band] = box_valid & (y_low <= y_limits.last[band]) & (y_high >= y_limits.start[band]);
    assign clip_left[band] = x_low < x_limits.start[band];
    assign clip_right[band] = x_high > x_limits.last[band];
    assign clip_top[band] = y_low < y_limits.start[band];
    assign clip_bottom[band] = y_high > y_limits.last[band];
  end

  // regions n = 3 * row + column
  for (genvar row = 0; row < 3; row++) begin : rows
    for (genvar column = 0; column < 3; column++) begin : columns
      localparam int REGION = 3 * row + column;
      assign touched[REGION] = row_touched[row] & column_touched[column];
      assign clip[REGION] = {clip_bottom[row], clip_top[row], clip_right[column], clip_left[column]};
    end
  end

  // an end of draw puts an entry in every list, as a marker where the box misses
  assign mask = end_of_draw ? '1 : touched;
  assign marker = end_of_draw ? ~touched : '0;
  assign needs_record = end_of_draw | (|touched);

  // binner stage, held until the store write is granted
  assign in_take = in_valid & (~write_request | write_grant);

  // every primitive taken holds a record, and a dropped one returns it in the next cycle
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      write_request <= 1'b0;
      dropped <= 1'b0;
    end else begin
      write_request <= (in_take & needs_record) | (write_request & ~write_grant);
      dropped <= in_take & ~needs_record;
    end
  end

  vps_clock_gate stage_gate (
    .clock(clock),
    .enable(in_take),
    .scan_enable(scan_enable),
    .gated_clock(stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    write_record <= {end_of_draw, in_data[ID_LSB +: ID_BITS], y_high, x_high, y_low, x_low, in_data[EDGES_BITS-1:0]};
    write_index <= free_index;
    write_mask <= mask;
    write_clip <= clip;
    write_marker <= marker;
  end

  assign busy = write_request | dropped;

endmodule
