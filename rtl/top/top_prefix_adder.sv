// Parallel-prefix adder

module top_prefix_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = (WIDTH > 32) ? 6 : (WIDTH > 16) ? 5 : (WIDTH > 8) ? 4 : (WIDTH > 4) ? 3 : (WIDTH > 2) ? 2 : 1;

  logic [WIDTH-1:0] generate_bit;
  logic [WIDTH-1:0] propagate_bit;
  logic [WIDTH-1:0] group_generate [LEVELS+1];
  logic [WIDTH-1:0] group_propagate [LEVELS+1];

  // Fold the carry in into bit 0's generate
  assign generate_bit = a & b;
  assign propagate_bit = a ^ b;
  assign group_generate[0] = generate_bit | {{(WIDTH - 1){1'b0}}, propagate_bit[0] & carry_in};
  assign group_propagate[0] = propagate_bit;

  // Combine groups in a Kogge-Stone prefix, so that the depth grows with log2 of the width
  for (genvar l = 0; l < LEVELS; l++) begin : level
    for (genvar i = 0; i < WIDTH; i++) begin : bit_group
      if (i >= (1 << l)) begin : combine
        assign group_generate[l+1][i] = group_generate[l][i] | (group_propagate[l][i] & group_generate[l][i-(1<<l)]);
        assign group_propagate[l+1][i] = group_propagate[l][i] & group_propagate[l][i-(1<<l)];
      end else begin : keep
        assign group_generate[l+1][i] = group_generate[l][i];
        assign group_propagate[l+1][i] = group_propagate[l][i];
      end
    end
  end

  assign sum = propagate_bit ^ {group_generate[LEVELS][WIDTH-2:0], carry_in};

endmodule
