module viewport_splitter #(
  parameter int LANES = 2,
  parameter int CREDITS = 8
) (
  input logic core_clk,
  input logic core_rst_n,
  input logic axi_aclk,
  input logic axi_aresetn,
  input logic scan_enable,
  // scan chains are stitched in layout
  /* verilator lint_off UNUSEDSIGNAL */
  input logic [9:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [9:0] scan_out,
  input logic primitive_valid,
  output logic primitive_ready,
  // the reserved bits above the end-of-draw flag are not stored
  /* verilator lint_off UNUSEDSIGNAL */
  input logic [vps_pkg::PRIMITIVE_BITS-1:0] primitive_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic copy0_valid,
  output logic [vps_pkg::COPY_BITS-1:0] copy0_data,
  input logic copy0_credit,
  output logic copy1_valid,
  output logic [vps_pkg::COPY_BITS-1:0] copy1_data,
  input logic copy1_credit,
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
  output logic [1:0] axi_rresp
);

  import vps_pkg::*;

  localparam int STORE_MACROS = 3;
  localparam int MACRO_BITS = 128;

  // resets
  logic core_reset_n;
  logic core_ports_open;

  // configuration and commit
  config_t active;
  logic commit_stall;
  logic config_load;
  logic pipeline_idle;
  logic [1:0] extra_credit;

  // input stage and binner
  logic input_valid;
  logic [EOD_BIT:0] input_data;
  logic input_take;
  logic input_busy;
  logic record_freed;
  logic record_dropped;
  logic [INDEX_BITS-1:0] free_index;
  logic write_request;
  logic write_grant;
  logic [STORED_USED_BITS-1:0] write_record;
  logic [INDEX_BITS-1:0] write_index;
  logic [REGIONS-1:0] write_mask;
  clip_t [REGIONS-1:0] write_clip;
  logic [REGIONS-1:0] write_marker;
  logic binner_busy;

  // lists, schedulers and store
  logic records_live;
  logic [1:0] credit_available;
  logic [1:0] queue_room;
  logic [1:0] pick;
  entry_t [1:0] pick_entry;
  logic [1:0][3:0] pick_region;
  logic store_enable;
  logic store_write_enable;
  logic [INDEX_BITS-1:0] store_address;
  logic [STORE_MACROS*MACRO_BITS-1:0] store_write_data;
  logic [STORE_MACROS*MACRO_BITS-1:0] store_read_data;
  logic read_done;
  logic read_done_port;
  logic [3:0] read_done_region;
  entry_t read_done_entry;
  logic arbiter_busy;

  // lanes and output stages
  logic [LANES-1:0] lane_valid;
  // only a shared lane needs the port tag
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANES-1:0] lane_port;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [LANES-1:0][COPY_BITS-1:0] lane_copy;
  logic [LANES-1:0] lane_busy;
  logic [1:0] output_valid;
  logic [1:0][COPY_BITS-1:0] output_copy;
  logic [1:0] copy_credit;
  logic [1:0] copy_valid;
  logic [1:0][COPY_BITS-1:0] copy_data;
  logic [1:0] output_busy;

  assign scan_out = '0;

  // resets
  vps_reset_stage core_reset (
    .clock(core_clk),
    .reset_n(core_rst_n),
    .logic_reset_n(core_reset_n),
    .ports_open(core_ports_open)
  );

  // configuration, with every register that crosses between the two clocks
  vps_config configuration (
    .axi_clock(axi_aclk),
    .axi_aresetn(axi_aresetn),
    .core_clock(core_clk),
    .core_reset_n(core_reset_n),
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
    .active(active),
    .config_load(config_load),
    .commit_stall(commit_stall),
    .pipeline_idle(pipeline_idle),
    .extra_credit(extra_credit),
    .scan_enable(scan_enable)
  );

  // the commit waits for every primitive from acceptance to its last copy
  assign pipeline_idle = ~(input_busy | binner_busy | records_live | arbiter_busy | (|lane_busy) | (|output_busy));

  // input stage and binner
  vps_input_stage input_stage (
    .clock(core_clk),
    .reset_n(core_reset_n),
    .scan_enable(scan_enable),
    .ports_open(core_ports_open),
    .commit_stall(commit_stall),
    .primitive_valid(primitive_valid),
    .primitive_ready(primitive_ready),
    .primitive_data(primitive_data[EOD_BIT:0]),
    .out_valid(input_valid),
    .out_data(input_data),
    .out_take(input_take),
    .record_freed(record_freed),
    .record_dropped(record_dropped),
    .busy(input_busy)
  );

  vps_binner binner (
    .clock(core_clk),
    .reset_n(core_reset_n),
    .scan_enable(scan_enable),
    .config_load(config_load),
    .active(active),
    .in_valid(input_valid),
    .in_data(input_data),
    .in_take(input_take),
    .free_index(free_index),
    .dropped(record_dropped),
    .write_request(write_request),
    .write_grant(write_grant),
    .write_record(write_record),
    .write_index(write_index),
    .write_mask(write_mask),
    .write_clip(write_clip),
    .write_marker(write_marker),
    .busy(binner_busy)
  );

  // record lists and drain schedulers
  vps_list_manager list_manager (
    .clock(core_clk),
    .reset_n(core_reset_n),
    .config_load(config_load),
    .active_port_map(active.port_map),
    .free_index(free_index),
    .allocate(input_take),
    .record_dropped(record_dropped),
    .record_freed(record_freed),
    .records_live(records_live),
    .write_grant(write_grant),
    .write_index(write_index),
    .write_mask(write_mask),
    .write_clip(write_clip),
    .write_marker(write_marker),
    .read_done(read_done),
    .read_done_index(read_done_entry.index),
    .credit_available(credit_available),
    .queue_room(queue_room),
    .pick(pick),
    .pick_entry(pick_entry),
    .pick_region(pick_region)
  );

  // primitive store
  vps_store_arbiter store_arbiter (
    .clock(core_clk),
    .reset_n(core_reset_n),
    .write_request(write_request),
    .write_index(write_index),
    .write_grant(write_grant),
    .read_push(pick),
    .read_entry(pick_entry),
    .read_region(pick_region),
    .queue_room(queue_room),
    .store_enable(store_enable),
    .store_write_enable(store_write_enable),
    .store_address(store_address),
    .read_done(read_done),
    .read_done_port(read_done_port),
    .read_done_region(read_done_region),
    .read_done_entry(read_done_entry),
    .busy(arbiter_busy)
  );

  assign store_write_data = (STORE_MACROS * MACRO_BITS)'(write_record);

  for (genvar macro = 0; macro < STORE_MACROS; macro++) begin : store
    vps_store_ram ram (
      .clock(core_clk),
      .enable(store_enable),
      .write_enable(store_write_enable),
      .address(store_address),
      .write_data(store_write_data[macro * MACRO_BITS +: MACRO_BITS]),
      .read_data(store_read_data[macro * MACRO_BITS +: MACRO_BITS])
    );
  end

  // one re-projection lane per port, or one shared lane whose copies carry their port
  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    logic lane_in_valid;

    if (LANES == 1) begin : shared
      assign lane_in_valid = read_done;
    end else begin : own
      assign lane_in_valid = read_done & (read_done_port == 1'(lane));
    end

    vps_lane #(
      .LANE(lane)
    ) lane_unit (
      .clock(core_clk),
      .reset_n(core_reset_n),
      .scan_enable(scan_enable),
      .config_load(config_load),
      .active(active),
      .in_valid(lane_in_valid),
      .in_port(read_done_port),
      .in_region(read_done_region),
      .in_entry(read_done_entry),
      .in_record(store_read_data),
      .out_valid(lane_valid[lane]),
      .out_port(lane_port[lane]),
      .out_copy(lane_copy[lane]),
      .busy(lane_busy[lane])
    );
  end

  if (LANES == 1) begin : shared_lane
    assign output_valid[0] = lane_valid[0] & ~lane_port[0];
    assign output_valid[1] = lane_valid[0] & lane_port[0];
    assign output_copy[0] = lane_copy[0];
    assign output_copy[1] = lane_copy[0];
  end else begin : lane_per_port
    assign output_valid = lane_valid[1:0];
    assign output_copy = lane_copy[1:0];
  end

  // output stages
  assign copy_credit = {copy1_credit, copy0_credit};

  for (genvar port = 0; port < 2; port++) begin : outputs
    vps_output_stage #(
      .CREDITS(CREDITS)
    ) output_stage (
      .clock(core_clk),
      .reset_n(core_reset_n),
      .ports_open(core_ports_open),
      .scan_enable(scan_enable),
      .in_valid(output_valid[port]),
      .in_copy(output_copy[port]),
      .reserve(pick[port]),
      .credit(copy_credit[port]),
      .copy_valid(copy_valid[port]),
      .copy_data(copy_data[port]),
      .credit_available(credit_available[port]),
      .extra_credit(extra_credit[port]),
      .busy(output_busy[port])
    );
  end

  assign copy0_valid = copy_valid[0];
  assign copy1_valid = copy_valid[1];
  assign copy0_data = copy_data[0];
  assign copy1_data = copy_data[1];

endmodule
