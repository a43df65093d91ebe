module vps_input_stage (
  input logic clock,
  input logic reset_n,
  input logic scan_enable,
  input logic ports_open,
  input logic commit_stall,
  input logic primitive_valid,
  output logic primitive_ready,
  input logic [vps_pkg::EOD_BIT:0] primitive_data,
  output logic out_valid,
  output logic [vps_pkg::EOD_BIT:0] out_data,
  input logic out_take,
  input logic record_freed,
  input logic record_dropped,
  output logic busy
);

  import vps_pkg::*;

  logic ready;
  logic accept;
  logic main_free;
  logic main_load;
  logic skid_load;
  logic main_valid_next;
  logic skid_valid;
  logic skid_valid_next;
  logic [EOD_BIT:0] skid_data;
  logic [INDEX_BITS:0] spare_records;
  logic [INDEX_BITS:0] spare_returned;
  logic [INDEX_BITS:0] spare_records_next;
  logic spare_next_nonzero;
  logic main_clock;
  logic skid_clock;

  // ready is a register, so it never depends on primitive_valid
  assign primitive_ready = ready & ports_open & ~commit_stall;
  assign accept = primitive_valid & primitive_ready;

  // main register and skid entry
  assign main_free = ~out_valid | out_take;
  assign main_load = main_free & (skid_valid | accept);
  assign skid_load = accept & ~main_free;
  assign main_valid_next = main_load | ~main_free;
  assign skid_valid_next = skid_load | (skid_valid & ~main_free);

  // records not yet promised to an accepted primitive, with returns counted a cycle late
  // the accept from the input port selects between precomputed values at the end
  assign spare_returned = spare_records + (INDEX_BITS + 1)'(record_freed) + (INDEX_BITS + 1)'(record_dropped);
  assign spare_records_next = accept ? spare_returned - 1'b1 : spare_returned;
  assign spare_next_nonzero = accept ? (spare_returned > (INDEX_BITS + 1)'(1)) : (spare_returned != '0);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready <= 1'b1;
      spare_records <= (INDEX_BITS + 1)'(RECORDS);
    end else begin
      out_valid <= main_valid_next;
      skid_valid <= skid_valid_next;
      ready <= ~skid_valid_next & spare_next_nonzero;
      spare_records <= spare_records_next;
    end
  end

  vps_clock_gate main_gate (
    .clock(clock),
    .enable(main_load),
    .scan_enable(scan_enable),
    .gated_clock(main_clock)
  );

  vps_clock_gate skid_gate (
    .clock(clock),
    .enable(skid_load),
    .scan_enable(scan_enable),
    .gated_clock(skid_clock)
  );

  always_ff @(posedge main_clock) begin
    out_data <= skid_valid ? skid_data : primitive_data;
  end

  always_ff @(posedge skid_clock) begin
    skid_data <= primitive_data;
  end

  assign busy = out_valid | skid_valid;

endmodule
