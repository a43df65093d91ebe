module vps_output_stage #(
  parameter int CREDITS = 8
) (
  input logic clock,
  input logic reset_n,
  input logic ports_open,
  input logic scan_enable,
  input logic in_valid,
  input logic [319:0] in_copy,
  input logic reserve,
  input logic credit,
  output logic copy_valid,
  output logic [319:0] copy_data,
  output logic credit_available,
  output logic extra_credit,
  output logic busy
);

  localparam int COUNT_BITS = $clog2(CREDITS + 1);

  // output register
  logic copy_clock;
  logic valid;

  vps_clock_gate copy_gate (
    .clock(clock),
    .enable(in_valid),
    .scan_enable(scan_enable),
    .gated_clock(copy_clock)
  );

  always_ff @(posedge copy_clock) begin
    copy_data <= in_copy;
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      valid <= 1'b0;
    end else begin
      valid <= in_valid;
    end
  end

  assign copy_valid = valid & ports_open;
  assign busy = valid;

  // credit counter, both outcomes of a pick prepared so that the late reserve only selects
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] count_kept;
  logic [COUNT_BITS-1:0] count_picked;
  logic [COUNT_BITS-1:0] count_next;
  logic count_full;
  logic credit_taken;
  logic credit_excess;
  logic credit_counted;

  assign credit_taken = credit & ports_open;
  assign count_full = count == COUNT_BITS'(CREDITS);
  // a credit while every slot is already free is extra, even beside a pick in the same cycle
  assign credit_excess = credit_taken & count_full;
  assign credit_counted = credit_taken & ~count_full;
  assign count_kept = count + COUNT_BITS'(credit_counted);
  assign count_picked = count - COUNT_BITS'(1) + COUNT_BITS'(credit_counted);
  assign count_next = reserve ? count_picked : count_kept;

  // the sticky flag sits with the status in the configuration unit
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      count <= COUNT_BITS'(CREDITS);
      credit_available <= 1'b1;
      extra_credit <= 1'b0;
    end else begin
      count <= count_next;
      credit_available <= reserve ? (count_picked != '0) : (count_kept != '0);
      extra_credit <= credit_excess;
    end
  end

endmodule
