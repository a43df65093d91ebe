module vps_drain_scheduler #(
  parameter logic PORT = 1'b0
) (
  input logic clock,
  input logic reset_n,
  input logic config_load,
  input logic [vps_pkg::REGIONS-1:0] active_port_map,
  input logic [vps_pkg::REGIONS-1:0] head_valid,
  input logic credit_available,
  input logic queue_room,
  output logic pick,
  output logic [vps_pkg::REGIONS-1:0] pick_select,
  output logic [3:0] pick_region
);

  import vps_pkg::*;

  // bit i set when any bit at or below i is set
  function automatic logic [REGIONS-1:0] at_or_above_lowest(logic [REGIONS-1:0] value);
    logic [REGIONS-1:0] result;
    result = value;
    for (int step = 1; step < REGIONS; step = step * 2) begin
      result = result | (result << step);
    end
    return result;
  endfunction

  function automatic logic [REGIONS-1:0] lowest(logic [REGIONS-1:0] value);
    return value & ~(at_or_above_lowest(value) << 1);
  endfunction

  // Icarus selects no member of a struct parameter, so the reset set is read through a signal
  /* verilator lint_off UNUSEDSIGNAL */
  config_t reset_set;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [REGIONS-1:0] bound;
  logic [REGIONS-1:0] after_last;
  logic [REGIONS-1:0] request;
  logic [REGIONS-1:0] request_after;

  assign reset_set = CONFIG_RESET;

  // regions bound to this port, loaded at a commit
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      bound <= PORT ? reset_set.port_map : ~reset_set.port_map;
    end else if (config_load) begin
      bound <= PORT ? active_port_map : ~active_port_map;
    end
  end

  // credit-qualified round robin, starting after the last pick
  assign request = head_valid & bound & {REGIONS{credit_available & queue_room}};
  assign request_after = request & after_last;
  assign pick = |request;
  assign pick_select = (|request_after) ? lowest(request_after) : lowest(request);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      after_last <= '0;
    end else if (pick) begin
      after_last <= at_or_above_lowest(pick_select) << 1;
    end
  end

  always_comb begin
    pick_region = '0;
    for (int region = 0; region < REGIONS; region++) begin
      if (pick_select[region]) begin
        pick_region = pick_region | 4'(region);
      end
    end
  end

endmodule
