package vps_pkg;

  // screen and storage sizes
  localparam int COORD_BITS = 13;
  localparam int SCREEN_MAX = 8191;
  localparam int RECORDS = 256;
  localparam int INDEX_BITS = 8;
  localparam int REGIONS = 9;

  // primitive record as received
  localparam int PRIMITIVE_BITS = 384;
  localparam int EDGE_BITS = 69;
  localparam int A_BITS = 17;
  localparam int C_BITS = 35;
  localparam int BOX_LSB = 207;
  localparam int BOX_BITS = 16;
  localparam int ID_LSB = 271;
  localparam int EOD_BIT = 303;

  // stored record
  localparam int STORED_BOX_LSB = 207;
  localparam int STORED_ID_LSB = 259;
  localparam int STORED_EOD_BIT = 291;
  localparam int STORED_USED_BITS = 292;

  // region copy
  localparam int COPY_BITS = 320;
  localparam int COPY_EDGE_BITS = 74;
  localparam int COPY_A_BITS = 19;
  localparam int COPY_C_BITS = 36;
  localparam int SCISSOR_LSB = 222;
  localparam int TARGET_BITS = 14;
  localparam int MASK_LSB = 278;
  localparam int REGION_LSB = 282;
  localparam int COPY_ID_LSB = 286;
  localparam int COPY_EOD_BIT = 318;
  localparam int COPY_MARKER_BIT = 319;

  // list entry
  localparam int ENTRY_BITS = 32;
  localparam int ENTRY_CLIP_LSB = 8;
  localparam int ENTRY_MARKER_BIT = 12;

  typedef logic [COORD_BITS-1:0] coord_t;
  typedef logic signed [COORD_BITS-1:0] offset_t;

  typedef struct packed {
    coord_t x0;
    coord_t x1;
    coord_t y0;
    coord_t y1;
    logic [2:0][1:0] kx;
    logic [2:0][1:0] ky;
    logic [REGIONS-1:0] port_map;
    offset_t [REGIONS-1:0] ox;
    offset_t [REGIONS-1:0] oy;
  } config_t;

  // owned source range of each column or row
  typedef struct packed {
    coord_t [2:0] start;
    coord_t [2:0] last;
  } limits_t;

  // clip flags, in entry order
  typedef struct packed {
    logic bottom;
    logic top;
    logic right;
    logic left;
  } clip_t;

  typedef struct packed {
    logic marker;
    clip_t clip;
    logic [INDEX_BITS-1:0] index;
  } entry_t;

  // x0, x1, y0, y1, kx, ky, port_map, ox, oy; a concatenation because icarus rejects struct patterns
  localparam config_t CONFIG_RESET = {13'd2048, 13'd6144, 13'd2048, 13'd6144, 6'b0, 6'b0, 9'h1E0, 117'b0, 117'b0};

  // a line goes to the strictly finer side, else to the right or lower side
  function automatic limits_t axis_limits(coord_t line0, coord_t line1, logic [2:0][1:0] scale);
    limits_t limits;
    coord_t first_last;
    coord_t middle_last;
    first_last = (scale[0] < scale[1]) ? line0 : line0 - 1'b1;
    middle_last = (scale[1] < scale[2]) ? line1 : line1 - 1'b1;
    // whole-vector assignments, since Icarus loses some element writes to a struct member array
    limits.start = {middle_last + 1'b1, first_last + 1'b1, coord_t'(0)};
    limits.last = {coord_t'(SCREEN_MAX), middle_last, first_last};
    return limits;
  endfunction

  // sides owned: [0] low side (left or top), [1] high side (right or bottom)
  function automatic logic [1:0] axis_owned_sides(int unsigned band, logic [2:0][1:0] scale);
    logic [1:0] sides;
    case (band)
      0: sides = {scale[0] < scale[1], 1'b1};
      1: sides = {scale[1] < scale[2], scale[1] <= scale[0]};
      default: sides = {1'b1, scale[2] <= scale[1]};
    endcase
    return sides;
  endfunction

endpackage
