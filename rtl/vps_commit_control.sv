module vps_commit_control (
  input logic clock,
  input logic reset_n,
  input logic commit_request,
  input logic pipeline_idle,
  output logic commit_stall,
  output logic config_load,
  output logic commit_done
);

  logic load_pending;

  assign commit_stall = commit_request & ~commit_done;

  // a request withdrawn by an axi reset cancels a load not yet made
  assign config_load = load_pending & commit_request;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      load_pending <= 1'b0;
      commit_done <= 1'b0;
    end else begin
      load_pending <= commit_stall & pipeline_idle & ~load_pending;
      commit_done <= config_load | (commit_done & commit_request);
    end
  end

endmodule
