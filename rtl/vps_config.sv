module vps_config (
  input logic axi_clock,
  input logic axi_aresetn,
  input logic core_clock,
  input logic core_reset_n,
  input logic axi_awvalid,
  output logic axi_awready,
  input logic [11:0] axi_awaddr,
  input logic axi_wvalid,
  output logic axi_wready,
  input logic [31:0] axi_wdata,
  input logic [3:0] axi_wstrb,
  output logic axi_bvalid,
  input logic axi_bready,
  output logic [1:0] axi_bresp,
  input logic axi_arvalid,
  output logic axi_arready,
  input logic [11:0] axi_araddr,
  output logic axi_rvalid,
  input logic axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0] axi_rresp,
  output vps_pkg::config_t active,
  output logic config_load,
  output logic commit_stall,
  input logic pipeline_idle,
  input logic [1:0] extra_credit,
  input logic scan_enable
);

  import vps_pkg::*;

  // 0x5650_0002: the scissor's upper bounds are exclusive (0x5650_0001 had them inclusive)
  localparam logic [31:0] ID_VALUE = 32'h5650_0002;
  localparam logic [9:0] ID_WORD = 10'd0;
  localparam logic [9:0] CONTROL_WORD = 10'd1;
  localparam logic [9:0] STATUS_WORD = 10'd2;
  localparam logic [9:0] SHADOW_FIRST_WORD = 10'd4;
  localparam int SHADOW_REGISTERS = 4 + REGIONS;
  localparam logic [9:0] SHADOW_LAST_WORD = SHADOW_FIRST_WORD + 10'(SHADOW_REGISTERS) - 10'd1;

  // axi reset, registered at its pin beside the registers it resets
  logic axi_reset_n;
  logic axi_ports_open;

  vps_reset_stage axi_reset (
    .clock(axi_clock),
    .reset_n(axi_aresetn),
    .logic_reset_n(axi_reset_n),
    .ports_open(axi_ports_open)
  );

  logic write_enable;
  logic [9:0] write_word;
  logic [31:0] write_data;
  logic [3:0] write_strobe;
  logic write_error;
  logic [9:0] read_word;
  logic [31:0] read_data;
  logic read_error;

  vps_axi_slave slave (
    .clock(axi_clock),
    .reset_n(axi_reset_n),
    .ports_open(axi_ports_open),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .write_enable(write_enable),
    .write_word(write_word),
    .write_data(write_data),
    .write_strobe(write_strobe),
    .write_error(write_error),
    .read_word(read_word),
    .read_data(read_data),
    .read_error(read_error)
  );

  // write decode
  logic commit_request;
  logic commit_done;
  logic commit_busy;
  logic shadow_word;
  logic control_write;
  logic status_write;
  logic [31:0] byte_mask;

  assign commit_busy = commit_request | commit_done;
  assign shadow_word = (write_word >= SHADOW_FIRST_WORD) & (write_word <= SHADOW_LAST_WORD);
  assign control_write = write_enable & (write_word == CONTROL_WORD) & ~commit_busy;
  assign status_write = write_enable & (write_word == STATUS_WORD);
  assign write_error = ~((write_word == STATUS_WORD) | (((write_word == CONTROL_WORD) | shadow_word) & ~commit_busy));

  for (genvar strobe = 0; strobe < 4; strobe++) begin : bytes
    assign byte_mask[8 * strobe +: 8] = {8{write_strobe[strobe]}};
  end

  // shadow registers: split lines, scales, port map, then one offset pair per region
  config_t shadow;
  logic [SHADOW_REGISTERS-1:0][31:0] image;
  logic [SHADOW_REGISTERS-1:0][31:0] written;
  logic [SHADOW_REGISTERS-1:0] shadow_clock;

  assign image[0] = {3'b0, shadow.x1, 3'b0, shadow.x0};
  assign image[1] = {3'b0, shadow.y1, 3'b0, shadow.y0};
  assign image[2] = {18'b0, shadow.ky, 2'b0, shadow.kx};
  assign image[3] = {23'b0, shadow.port_map};

  for (genvar index = 0; index < SHADOW_REGISTERS; index++) begin : registers
    assign written[index] = (image[index] & ~byte_mask) | (write_data & byte_mask);

    vps_clock_gate gate (
      .clock(axi_clock),
      .enable(~axi_reset_n | (write_enable & ~commit_busy & (write_word == SHADOW_FIRST_WORD + 10'(index)))),
      .scan_enable(scan_enable),
      .gated_clock(shadow_clock[index])
    );
  end

  config_t reset_set;
  coord_t split_x0;
  coord_t split_x1;
  coord_t split_y0;
  coord_t split_y1;
  logic [2:0][1:0] scale_x;
  logic [2:0][1:0] scale_y;
  logic [REGIONS-1:0] port_map;
  offset_t [REGIONS-1:0] region_x_offsets;
  offset_t [REGIONS-1:0] region_y_offsets;

  // a signal, because icarus cannot select members of a parameter
  assign reset_set = CONFIG_RESET;

  always_ff @(posedge shadow_clock[0]) begin
    if (!axi_reset_n) begin
      split_x0 <= reset_set.x0;
      split_x1 <= reset_set.x1;
    end else begin
      split_x0 <= written[0][12:0];
      split_x1 <= written[0][28:16];
    end
  end

  always_ff @(posedge shadow_clock[1]) begin
    if (!axi_reset_n) begin
      split_y0 <= reset_set.y0;
      split_y1 <= reset_set.y1;
    end else begin
      split_y0 <= written[1][12:0];
      split_y1 <= written[1][28:16];
    end
  end

  always_ff @(posedge shadow_clock[2]) begin
    if (!axi_reset_n) begin
      scale_x <= reset_set.kx;
      scale_y <= reset_set.ky;
    end else begin
      scale_x <= written[2][5:0];
      scale_y <= written[2][13:8];
    end
  end

  always_ff @(posedge shadow_clock[3]) begin
    if (!axi_reset_n) begin
      port_map <= reset_set.port_map;
    end else begin
      port_map <= written[3][REGIONS-1:0];
    end
  end

  assign shadow.x0 = split_x0;
  assign shadow.x1 = split_x1;
  assign shadow.y0 = split_y0;
  assign shadow.y1 = split_y1;
  assign shadow.kx = scale_x;
  assign shadow.ky = scale_y;
  assign shadow.port_map = port_map;
  assign shadow.ox = region_x_offsets;
  assign shadow.oy = region_y_offsets;

  for (genvar region = 0; region < REGIONS; region++) begin : offsets
    offset_t offset_x;
    offset_t offset_y;

    always_ff @(posedge shadow_clock[4 + region]) begin
      if (!axi_reset_n) begin
        offset_x <= reset_set.ox[region];
        offset_y <= reset_set.oy[region];
      end else begin
        offset_x <= written[4 + region][12:0];
        offset_y <= written[4 + region][28:16];
      end
    end

    assign region_x_offsets[region] = offset_x;
    assign region_y_offsets[region] = offset_y;
    assign image[4 + region] = {3'b0, offset_y, 3'b0, offset_x};
  end

  // commit check on the shadow set
  logic [2:0][13:0] x_start;
  logic [2:0][13:0] y_start;
  logic [4:0] cause;
  logic order_error;
  logic scale_error;
  logic align_error;
  logic empty_error;
  logic negative_error;

  assign x_start[0] = '0;
  assign x_start[1] = {1'b0, shadow.x0} + 14'(shadow.kx[0] < shadow.kx[1]);
  assign x_start[2] = {1'b0, shadow.x1} + 14'(shadow.kx[1] < shadow.kx[2]);
  assign y_start[0] = '0;
  assign y_start[1] = {1'b0, shadow.y0} + 14'(shadow.ky[0] < shadow.ky[1]);
  assign y_start[2] = {1'b0, shadow.y1} + 14'(shadow.ky[1] < shadow.ky[2]);

  assign order_error = ~(lines_ordered(shadow.x0, shadow.x1) & lines_ordered(shadow.y0, shadow.y1));
  assign scale_error = (shadow.kx[0] == 2'd3) | (shadow.kx[1] == 2'd3) | (shadow.kx[2] == 2'd3) | (shadow.ky[0] == 2'd3) | (shadow.ky[1] == 2'd3) | (shadow.ky[2] == 2'd3);
  assign align_error = misaligned(x_start[1], shadow.kx[0], shadow.kx[1]) | misaligned(x_start[2], shadow.kx[1], shadow.kx[2]) | misaligned(y_start[1], shadow.ky[0], shadow.ky[1]) | misaligned(y_start[2], shadow.ky[1], shadow.ky[2]);
  assign empty_error = (x_start[2] <= x_start[1]) | (y_start[2] <= y_start[1]);

  logic [REGIONS-1:0] region_negative;

  for (genvar region = 0; region < REGIONS; region++) begin : targets
    assign region_negative[region] = below_zero(x_start[region % 3], shadow.kx[region % 3], shadow.ox[region]) | below_zero(y_start[region / 3], shadow.ky[region / 3], shadow.oy[region]);
  end

  assign negative_error = |region_negative;

  assign cause = {negative_error, empty_error, align_error, scale_error, order_error};

  function automatic logic lines_ordered(coord_t first, coord_t second);
    return (first != '0) & (first < second) & (second != coord_t'(SCREEN_MAX));
  endfunction

  function automatic logic misaligned(logic [13:0] start, logic [1:0] first_scale, logic [1:0] second_scale);
    logic [1:0] scale;
    scale = (first_scale > second_scale) ? first_scale : second_scale;
    return (start & ((14'd1 << scale) - 14'd1)) != '0;
  endfunction

  function automatic logic below_zero(logic [13:0] start, logic [1:0] scale, offset_t offset);
    logic signed [14:0] target;
    target = $signed({1'b0, start >> scale}) + 15'(offset);
    return target < 0;
  endfunction

  // status and the commit request
  logic commit_now;
  logic commit_error;
  logic [4:0] error_cause;
  logic [1:0] overflow_clear;
  logic [1:0] credit_overflow;
  logic [31:0] status;

  assign commit_now = control_write & write_strobe[0] & write_data[0];
  assign status = {23'b0, error_cause, credit_overflow, commit_error, commit_busy};

  always_ff @(posedge axi_clock) begin
    if (!axi_reset_n) begin
      commit_request <= 1'b0;
      commit_error <= 1'b0;
      error_cause <= '0;
      overflow_clear <= '0;
    end else begin
      commit_request <= commit_now ? (cause == '0) : (commit_request & ~commit_done);
      overflow_clear <= write_data[3:2] & {2{status_write & write_strobe[0]}};
      if (commit_now) begin
        commit_error <= cause != '0;
        error_cause <= cause;
      end else if (status_write & write_strobe[0] & write_data[1]) begin
        commit_error <= 1'b0;
        error_cause <= '0;
      end
    end
  end

  // commit in the core domain
  logic active_load;
  logic active_clock;

  vps_commit_control commit (
    .clock(core_clock),
    .reset_n(core_reset_n),
    .commit_request(commit_request),
    .request_open(axi_ports_open),
    .pipeline_idle(pipeline_idle),
    .commit_stall(commit_stall),
    .active_load(active_load),
    .config_load(config_load),
    .commit_done(commit_done)
  );

  // active set, copied from the frozen shadow set
  // the units load their local copies from it a cycle later, so that every path from an axi
  // register ends in this unit and the two clock trees meet at one spot
  vps_clock_gate active_gate (
    .clock(core_clock),
    .enable(active_load | ~core_reset_n),
    .scan_enable(scan_enable),
    .gated_clock(active_clock)
  );

  always_ff @(posedge active_clock) begin
    if (!core_reset_n) begin
      active <= reset_set;
    end else begin
      active <= shadow;
    end
  end

  // credit overflow flags, set a cycle after the ignored credit
  // the clear pulse spans two core cycles, so only its first cycle clears
  logic [1:0] clear_previous;
  logic [1:0] clear_now;

  assign clear_now = overflow_clear & ~clear_previous;

  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      clear_previous <= '0;
      credit_overflow <= '0;
    end else begin
      clear_previous <= overflow_clear;
      credit_overflow <= extra_credit | (credit_overflow & ~clear_now);
    end
  end

  // read
  always_comb begin
    read_data = '0;
    read_error = 1'b0;
    if (read_word == ID_WORD) begin
      read_data = ID_VALUE;
    end else if (read_word == CONTROL_WORD) begin
      read_data = '0;
    end else if (read_word == STATUS_WORD) begin
      read_data = status;
    end else if ((read_word >= SHADOW_FIRST_WORD) & (read_word <= SHADOW_LAST_WORD)) begin
      read_data = image[4'(read_word - SHADOW_FIRST_WORD)];
    end else begin
      read_error = 1'b1;
    end
  end

endmodule
