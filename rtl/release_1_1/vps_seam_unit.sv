module vps_seam_unit (
  input vps_pkg::limits_t x_limits,
  input vps_pkg::limits_t y_limits,
  input logic [2:0][1:0] x_sides,
  input logic [2:0][1:0] y_sides,
  input logic [1:0] column,
  input logic [1:0] row,
  input vps_pkg::clip_t clip,
  input vps_pkg::coord_t box_x_lo,
  input vps_pkg::coord_t box_y_lo,
  input vps_pkg::coord_t box_x_hi,
  input vps_pkg::coord_t box_y_hi,
  input logic [1:0] x_scale,
  input logic [1:0] y_scale,
  input vps_pkg::offset_t x_offset,
  input vps_pkg::offset_t y_offset,
  output logic [vps_pkg::TARGET_BITS-1:0] scissor_x_lo,
  output logic [vps_pkg::TARGET_BITS-1:0] scissor_y_lo,
  output logic [vps_pkg::TARGET_BITS-1:0] scissor_x_hi,
  output logic [vps_pkg::TARGET_BITS-1:0] scissor_y_hi,
  output logic [3:0] mask
);

  import vps_pkg::*;

  coord_t source_x_lo;
  coord_t source_y_lo;
  coord_t source_x_hi;
  coord_t source_y_hi;
  logic [TARGET_BITS-1:0] target_x_offset;
  logic [TARGET_BITS-1:0] target_y_offset;

  coord_t [2:0] x_starts;
  coord_t [2:0] x_lasts;
  coord_t [2:0] y_starts;
  coord_t [2:0] y_lasts;

  // members copied out, because icarus cannot index a member array with a signal
  assign x_starts = x_limits.start;
  assign x_lasts = x_limits.last;
  assign y_starts = y_limits.start;
  assign y_lasts = y_limits.last;

  // clipped sides stop at the owned range
  assign source_x_lo = clip.left ? x_starts[column] : box_x_lo;
  assign source_x_hi = clip.right ? x_lasts[column] : box_x_hi;
  assign source_y_lo = clip.top ? y_starts[row] : box_y_lo;
  assign source_y_hi = clip.bottom ? y_lasts[row] : box_y_hi;

  // target coordinates modulo 2^14
  assign target_x_offset = {x_offset[COORD_BITS-1], x_offset};
  assign target_y_offset = {y_offset[COORD_BITS-1], y_offset};
  vps_prefix_adder #(
    .WIDTH(TARGET_BITS)
  ) x_lo_adder (
    .first({1'b0, source_x_lo >> x_scale}),
    .second(target_x_offset),
    .sum(scissor_x_lo)
  );

  vps_prefix_adder #(
    .WIDTH(TARGET_BITS)
  ) x_hi_adder (
    .first({1'b0, source_x_hi >> x_scale}),
    .second(target_x_offset),
    .sum(scissor_x_hi)
  );

  vps_prefix_adder #(
    .WIDTH(TARGET_BITS)
  ) y_lo_adder (
    .first({1'b0, source_y_lo >> y_scale}),
    .second(target_y_offset),
    .sum(scissor_y_lo)
  );

  vps_prefix_adder #(
    .WIDTH(TARGET_BITS)
  ) y_hi_adder (
    .first({1'b0, source_y_hi >> y_scale}),
    .second(target_y_offset),
    .sum(scissor_y_hi)
  );

  // ownership mask: left, right, top, bottom from bit 0 up
  assign mask = {y_sides[row], x_sides[column]};

endmodule
