module vps_commit_control (
  input logic clock,
  input logic reset_n,
  input logic commit_request,
  input logic request_open,
  input logic pipeline_idle,
  output logic commit_stall,
  output logic active_load,
  output logic config_load,
  output logic commit_done
);

  logic request_live;
  logic request_seen;
  logic copy_ready;

  // the request register is random until the axi logic has been reset, which can be after the
  // core leaves reset, so the core reads it only while the axi ports are open
  assign request_live = commit_request & request_open;

  // not reset, so that a request still set over a core reset keeps the input closed from the first
  // open cycle. The axi reset at power-up clears it before the core logic runs.
  always_ff @(posedge clock) begin
    request_seen <= request_live;
  end

  assign commit_stall = request_seen & ~commit_done;

  // a request withdrawn by an axi reset cancels a copy not yet made
  assign active_load = copy_ready & request_live;

  // idle pipeline, then the active set, then the local copies one cycle later
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      copy_ready <= 1'b0;
      config_load <= 1'b0;
      commit_done <= 1'b0;
    end else begin
      copy_ready <= commit_stall & pipeline_idle & ~copy_ready & ~config_load;
      config_load <= active_load;
      commit_done <= config_load | (commit_done & request_live);
    end
  end

endmodule
