module vps_reset_stage (
  input logic clock,
  input logic reset_n,
  output logic logic_reset_n,
  output logic ports_open
);

  logic port_reset_n;

  // the first register closes the ports, the second resets the logic
  always_ff @(posedge clock) begin
    port_reset_n <= reset_n;
    logic_reset_n <= port_reset_n;
  end

  assign ports_open = port_reset_n & logic_reset_n;

endmodule
