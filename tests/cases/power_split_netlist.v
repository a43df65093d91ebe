// written for tests/power_split_bad.sh: two registers of two units, one logic cell between them
module viewport_splitter (core_clk, data_in, data_out);
  input core_clk;
  input data_in;
  output data_out;
  wire n1;
  wire n2;
  SDFHx1_ASAP7_75t_L \binner.a_reg  (.CLK(core_clk), .D(data_in), .QN(n1), .SE(1'b0), .SI(1'b0));
  INVx1_ASAP7_75t_L _1_ (.A(n1), .Y(n2));
  SDFHx1_ASAP7_75t_R \lanes[0].b_reg  (.CLK(core_clk), .D(n2), .QN(data_out), .SE(1'b0), .SI(1'b0));
endmodule
