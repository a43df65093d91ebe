module vps_prefix_adder #(
  parameter int WIDTH = 36
) (
  input logic [WIDTH-1:0] first,
  input logic [WIDTH-1:0] second,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [LEVELS:0][WIDTH-1:0] generate_bits;
  logic [LEVELS-1:0][WIDTH-1:0] propagate_bits;

  // carries written out as kogge-stone, because the generic adder mapping gave ripple carries
  assign generate_bits[0] = first & second;
  assign propagate_bits[0] = first ^ second;

  for (genvar level = 0; level < LEVELS; level++) begin : levels
    for (genvar index = 0; index < WIDTH; index++) begin : bits
      if (index >= (1 << level)) begin : combine
        assign generate_bits[level + 1][index] = generate_bits[level][index] | (propagate_bits[level][index] & generate_bits[level][index - (1 << level)]);
      end else begin : pass
        assign generate_bits[level + 1][index] = generate_bits[level][index];
      end

      if (level + 1 < LEVELS && index >= (1 << level)) begin : merge
        assign propagate_bits[level + 1][index] = propagate_bits[level][index] & propagate_bits[level][index - (1 << level)];
      end else if (level + 1 < LEVELS) begin : keep
        assign propagate_bits[level + 1][index] = propagate_bits[level][index];
      end
    end
  end

  assign sum = propagate_bits[0] ^ {generate_bits[LEVELS][WIDTH-2:0], 1'b0};

endmodule
