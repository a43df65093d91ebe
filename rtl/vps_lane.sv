module vps_lane #(
  // lanes are identical, the index only names the instance
  /* verilator lint_off UNUSEDPARAM */
  parameter int LANE = 0
  /* verilator lint_on UNUSEDPARAM */
) (
  input logic clock,
  input logic reset_n,
  input logic scan_enable,
  input logic config_load,
  // the port map, the record index and the unused record bits are not needed here
  /* verilator lint_off UNUSEDSIGNAL */
  input vps_pkg::config_t active,
  input logic in_valid,
  input logic in_port,
  input logic [3:0] in_region,
  input vps_pkg::entry_t in_entry,
  input logic [383:0] in_record,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic out_valid,
  output logic out_port,
  output logic [319:0] out_copy,
  output logic busy
);

  import vps_pkg::*;

  localparam int DIGITS = 7;
  localparam int ROWS = 2 * DIGITS + 2;
  localparam int PRODUCT_BITS = A_BITS + 3;

  // radix-4 booth digits of a negated offset: a sign and a one-hot shift that folds in the scale
  typedef logic [DIGITS-1:0] signs_t;
  typedef logic [DIGITS-1:0][3:0] shifts_t;
  typedef logic [COPY_C_BITS-1:0] row_t;

  // digits of -offset, so that the products enter the sum already negated
  function automatic signs_t digit_signs(offset_t offset);
    logic [2 * DIGITS:0] bits;
    logic [2:0] triple;
    signs_t signs;
    bits = {offset[COORD_BITS-1], offset, 1'b0};
    for (int digit = 0; digit < DIGITS; digit++) begin
      triple = bits[2 * digit +: 3];
      signs[digit] = ~triple[2] & (triple[1] | triple[0]);
    end
    return signs;
  endfunction

  function automatic shifts_t digit_shifts(offset_t offset, logic [1:0] scale);
    logic [2 * DIGITS:0] bits;
    logic [2:0] triple;
    logic once;
    logic twice;
    shifts_t shifts;
    bits = {offset[COORD_BITS-1], offset, 1'b0};
    for (int digit = 0; digit < DIGITS; digit++) begin
      triple = bits[2 * digit +: 3];
      once = triple[1] ^ triple[0];
      twice = (triple[2] & ~triple[1] & ~triple[0]) | (~triple[2] & triple[1] & triple[0]);
      shifts[digit] = ({3'b0, once} << scale) | ({3'b0, twice} << (scale + 2'd1));
    end
    return shifts;
  endfunction

  // a negative row is inverted and completed by a one in the next row's free bits, so each row
  // also carries the previous row's sign; the row's own sign bit is inverted and its extension
  // replaced by one constant row
  function automatic row_t partial_product(logic signed [A_BITS-1:0] value, logic negative, logic [3:0] shift, logic previous_negative, int position);
    logic [PRODUCT_BITS-1:0] magnitude;
    logic [PRODUCT_BITS-1:0] term;
    row_t row;
    magnitude = '0;
    for (int amount = 0; amount < 4; amount++) begin
      if (shift[amount]) begin
        magnitude = magnitude | (PRODUCT_BITS'(value) << amount);
      end
    end
    term = negative ? ~magnitude : magnitude;
    row = row_t'({~term[PRODUCT_BITS-1], term[PRODUCT_BITS-2:0]}) << (2 * position);
    if (position > 0) begin
      row[2 * position - 2] = previous_negative;
    end
    return row;
  endfunction

  // minus the sign bias of every product row, with zeros below bit 20
  function automatic row_t sign_constant();
    row_t total;
    total = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      total = total - (row_t'(2) << (PRODUCT_BITS - 1 + 2 * digit));
    end
    return total;
  endfunction

  localparam row_t SIGN_CONSTANT = sign_constant();

  function automatic row_t carry_save_sum(row_t first, row_t second, row_t third);
    return first ^ second ^ third;
  endfunction

  function automatic row_t carry_save_carry(row_t first, row_t second, row_t third);
    return ((first & second) | (first & third) | (second & third)) << 1;
  endfunction

  // local copy of the active set
  logic [2:0][1:0] x_scale;
  logic [2:0][1:0] y_scale;
  offset_t [REGIONS-1:0] x_offset;
  offset_t [REGIONS-1:0] y_offset;
  limits_t x_limits;
  limits_t y_limits;
  logic [2:0][1:0] x_sides;
  logic [2:0][1:0] y_sides;
  logic active_clock;

  vps_clock_gate active_gate (
    .clock(clock),
    .enable(config_load | ~reset_n),
    .scan_enable(scan_enable),
    .gated_clock(active_clock)
  );

  // a signal, because icarus cannot select members of a parameter; the port map is not used
  /* verilator lint_off UNUSEDSIGNAL */
  config_t reset_set;
  /* verilator lint_on UNUSEDSIGNAL */

  assign reset_set = CONFIG_RESET;

  always_ff @(posedge active_clock) begin
    if (!reset_n) begin
      x_scale <= reset_set.kx;
      y_scale <= reset_set.ky;
      x_offset <= reset_set.ox;
      y_offset <= reset_set.oy;
      x_limits <= axis_limits(reset_set.x0, reset_set.x1, reset_set.kx);
      y_limits <= axis_limits(reset_set.y0, reset_set.y1, reset_set.ky);
      for (int band = 0; band < 3; band++) begin
        x_sides[band] <= axis_owned_sides(band, reset_set.kx);
        y_sides[band] <= axis_owned_sides(band, reset_set.ky);
      end
    end else begin
      x_scale <= active.kx;
      y_scale <= active.ky;
      x_offset <= active.ox;
      y_offset <= active.oy;
      x_limits <= axis_limits(active.x0, active.x1, active.kx);
      y_limits <= axis_limits(active.y0, active.y1, active.ky);
      for (int band = 0; band < 3; band++) begin
        x_sides[band] <= axis_owned_sides(band, active.kx);
        y_sides[band] <= axis_owned_sides(band, active.ky);
      end
    end
  end

  // valid and port tags, one per stage
  logic valid_1;
  logic valid_2;
  logic valid_3;
  logic port_1;
  logic port_2;
  logic port_3;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
    end else begin
      valid_1 <= in_valid;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
    end
  end

  // stage 1: input register with the region's parameters
  logic [1:0] column_0;
  logic [1:0] row_0;
  logic stage_1_clock;
  logic [STORED_USED_BITS-1:0] record_1;
  logic marker_1;
  clip_t clip_1;
  logic [3:0] region_1;
  logic [1:0] column_1;
  logic [1:0] row_1;
  logic [1:0] x_scale_1;
  logic [1:0] y_scale_1;
  offset_t x_offset_1;
  offset_t y_offset_1;
  signs_t x_signs_1;
  signs_t y_signs_1;
  shifts_t x_shifts_1;
  shifts_t y_shifts_1;

  assign column_0 = 2'(in_region % 4'd3);
  assign row_0 = 2'(in_region / 4'd3);

  vps_clock_gate stage_1_gate (
    .clock(clock),
    .enable(in_valid),
    .scan_enable(scan_enable),
    .gated_clock(stage_1_clock)
  );

  always_ff @(posedge stage_1_clock) begin
    record_1 <= in_record[STORED_USED_BITS-1:0];
    marker_1 <= in_entry.marker;
    clip_1 <= in_entry.clip;
    port_1 <= in_port;
    region_1 <= in_region;
    column_1 <= column_0;
    row_1 <= row_0;
    x_scale_1 <= x_scale[column_0];
    y_scale_1 <= y_scale[row_0];
    x_offset_1 <= x_offset[in_region];
    y_offset_1 <= y_offset[in_region];
    x_signs_1 <= digit_signs(x_offset[in_region]);
    y_signs_1 <= digit_signs(y_offset[in_region]);
    x_shifts_1 <= digit_shifts(x_offset[in_region], x_scale[column_0]);
    y_shifts_1 <= digit_shifts(y_offset[in_region], y_scale[row_0]);
  end

  // stage 2: shifted coefficients, carry-save terms, scissor and mask
  logic stage_2_clock;
  logic [TARGET_BITS-1:0] scissor_x_lo_1;
  logic [TARGET_BITS-1:0] scissor_y_lo_1;
  logic [TARGET_BITS-1:0] scissor_x_hi_1;
  logic [TARGET_BITS-1:0] scissor_y_hi_1;
  logic [3:0] mask_1;
  logic [TARGET_BITS*4-1:0] scissor_2;
  logic [3:0] mask_2;
  logic [3:0] region_2;
  logic [31:0] id_2;
  logic end_of_draw_2;
  logic marker_2;

  vps_clock_gate stage_2_gate (
    .clock(clock),
    .enable(valid_1),
    .scan_enable(scan_enable),
    .gated_clock(stage_2_clock)
  );

  vps_seam_unit seam (
    .x_limits(x_limits),
    .y_limits(y_limits),
    .x_sides(x_sides),
    .y_sides(y_sides),
    .column(column_1),
    .row(row_1),
    .clip(clip_1),
    .box_x_lo(record_1[STORED_BOX_LSB +: COORD_BITS]),
    .box_y_lo(record_1[STORED_BOX_LSB + COORD_BITS +: COORD_BITS]),
    .box_x_hi(record_1[STORED_BOX_LSB + 2 * COORD_BITS +: COORD_BITS]),
    .box_y_hi(record_1[STORED_BOX_LSB + 3 * COORD_BITS +: COORD_BITS]),
    .x_scale(x_scale_1),
    .y_scale(y_scale_1),
    .x_offset(x_offset_1),
    .y_offset(y_offset_1),
    .scissor_x_lo(scissor_x_lo_1),
    .scissor_y_lo(scissor_y_lo_1),
    .scissor_x_hi(scissor_x_hi_1),
    .scissor_y_hi(scissor_y_hi_1),
    .mask(mask_1)
  );

  always_ff @(posedge stage_2_clock) begin
    scissor_2 <= {scissor_y_hi_1, scissor_x_hi_1, scissor_y_lo_1, scissor_x_lo_1};
    mask_2 <= mask_1;
    region_2 <= region_1;
    id_2 <= record_1[STORED_ID_LSB +: 32];
    end_of_draw_2 <= record_1[STORED_EOD_BIT];
    marker_2 <= marker_1;
    port_2 <= port_1;
  end

  // edge coefficients: carry-save terms in stage 2, constant sums in stage 3
  logic [COPY_BITS-1:0] copy_2;

  for (genvar e = 0; e < 3; e++) begin : edges
    logic signed [A_BITS-1:0] a_1;
    logic signed [A_BITS-1:0] b_1;
    logic signed [C_BITS-1:0] c_1;
    logic signed [COPY_A_BITS-1:0] a_shifted_1;
    logic signed [COPY_A_BITS-1:0] b_shifted_1;
    signs_t x_previous_1;
    signs_t y_previous_1;
    row_t [ROWS-1:0] rows;
    row_t [10:0] level_1;
    row_t [7:0] level_2;
    row_t [5:0] level_3;
    row_t [3:0] level_4;
    row_t [2:0] level_5;
    logic [COPY_A_BITS-1:0] a_2;
    logic [COPY_A_BITS-1:0] b_2;
    row_t sum_2;
    row_t carry_2;

    assign a_1 = record_1[e * EDGE_BITS +: A_BITS];
    assign b_1 = record_1[e * EDGE_BITS + A_BITS +: A_BITS];
    assign c_1 = record_1[e * EDGE_BITS + 2 * A_BITS +: C_BITS];
    assign a_shifted_1 = COPY_A_BITS'(a_1) <<< x_scale_1;
    assign b_shifted_1 = COPY_A_BITS'(b_1) <<< y_scale_1;
    assign x_previous_1 = {x_signs_1[DIGITS-2:0], 1'b0};
    assign y_previous_1 = {y_signs_1[DIGITS-2:0], 1'b0};

    // rows of c - ((a * o) << k) - ((b * p) << l), modulo 2^36
    always_comb begin
      for (int digit = 0; digit < DIGITS; digit++) begin
        rows[digit] = partial_product(a_1, x_signs_1[digit], x_shifts_1[digit], x_previous_1[digit], digit);
        rows[DIGITS + digit] = partial_product(b_1, y_signs_1[digit], y_shifts_1[digit], y_previous_1[digit], digit);
      end
      rows[2 * DIGITS] = row_t'(c_1);
      rows[2 * DIGITS + 1] = SIGN_CONSTANT;
      rows[2 * DIGITS + 1][2 * DIGITS - 1] = x_signs_1[DIGITS - 1] & y_signs_1[DIGITS - 1];
      rows[2 * DIGITS + 1][2 * DIGITS - 2] = x_signs_1[DIGITS - 1] ^ y_signs_1[DIGITS - 1];
    end

    // carry-save tree, sixteen rows to two
    always_comb begin
      for (int group = 0; group < 5; group++) begin
        level_1[2 * group] = carry_save_sum(rows[3 * group], rows[3 * group + 1], rows[3 * group + 2]);
        level_1[2 * group + 1] = carry_save_carry(rows[3 * group], rows[3 * group + 1], rows[3 * group + 2]);
      end
      level_1[10] = rows[15];

      for (int group = 0; group < 3; group++) begin
        level_2[2 * group] = carry_save_sum(level_1[3 * group], level_1[3 * group + 1], level_1[3 * group + 2]);
        level_2[2 * group + 1] = carry_save_carry(level_1[3 * group], level_1[3 * group + 1], level_1[3 * group + 2]);
      end
      level_2[6] = level_1[9];
      level_2[7] = level_1[10];

      for (int group = 0; group < 2; group++) begin
        level_3[2 * group] = carry_save_sum(level_2[3 * group], level_2[3 * group + 1], level_2[3 * group + 2]);
        level_3[2 * group + 1] = carry_save_carry(level_2[3 * group], level_2[3 * group + 1], level_2[3 * group + 2]);
      end
      level_3[4] = level_2[6];
      level_3[5] = level_2[7];

      for (int group = 0; group < 2; group++) begin
        level_4[2 * group] = carry_save_sum(level_3[3 * group], level_3[3 * group + 1], level_3[3 * group + 2]);
        level_4[2 * group + 1] = carry_save_carry(level_3[3 * group], level_3[3 * group + 1], level_3[3 * group + 2]);
      end

      level_5[0] = carry_save_sum(level_4[0], level_4[1], level_4[2]);
      level_5[1] = carry_save_carry(level_4[0], level_4[1], level_4[2]);
      level_5[2] = level_4[3];
    end

    always_ff @(posedge stage_2_clock) begin
      a_2 <= a_shifted_1;
      b_2 <= b_shifted_1;
      sum_2 <= carry_save_sum(level_5[0], level_5[1], level_5[2]);
      carry_2 <= carry_save_carry(level_5[0], level_5[1], level_5[2]);
    end

    assign copy_2[e * COPY_EDGE_BITS +: COPY_A_BITS] = a_2;
    assign copy_2[e * COPY_EDGE_BITS + COPY_A_BITS +: COPY_A_BITS] = b_2;

    vps_prefix_adder #(
      .WIDTH(COPY_C_BITS)
    ) constant_adder (
      .first(sum_2),
      .second(carry_2),
      .sum(copy_2[e * COPY_EDGE_BITS + 2 * COPY_A_BITS +: COPY_C_BITS])
    );
  end

  // stage 3: the copy
  logic stage_3_clock;

  vps_clock_gate stage_3_gate (
    .clock(clock),
    .enable(valid_2),
    .scan_enable(scan_enable),
    .gated_clock(stage_3_clock)
  );

  assign copy_2[SCISSOR_LSB +: 4 * TARGET_BITS] = scissor_2;
  assign copy_2[MASK_LSB +: 4] = mask_2;
  assign copy_2[REGION_LSB +: 4] = region_2;
  assign copy_2[COPY_ID_LSB +: 32] = id_2;
  assign copy_2[COPY_EOD_BIT] = end_of_draw_2;
  assign copy_2[COPY_MARKER_BIT] = marker_2;

  always_ff @(posedge stage_3_clock) begin
    out_copy <= copy_2;
    port_3 <= port_2;
  end

  assign out_valid = valid_3;
  assign out_port = port_3;

  // the cycle of in_valid counts, so that a configuration load never meets a copy at the input
  assign busy = in_valid | valid_1 | valid_2 | valid_3;

endmodule
