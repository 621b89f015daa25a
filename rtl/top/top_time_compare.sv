// Log-depth magnitude compare

module top_time_compare #(
  parameter int WIDTH = 24
) (
  input  logic [WIDTH-1:0] left,
  input  logic [WIDTH-1:0] right,
  output logic             greater,
  output logic             equal
);

  localparam int LEVELS = (WIDTH > 16) ? 5 : (WIDTH > 8) ? 4 : (WIDTH > 4) ? 3 : (WIDTH > 2) ? 2 : 1;
  localparam int SPAN = 1 << LEVELS;

  logic [WIDTH-1:0] left_greater;
  logic [WIDTH-1:0] same;
  logic [SPAN-1:0] greater_bit;
  logic [SPAN-1:0] equal_bit;

  // Compare bit by bit; the padding above the width counts as equal
  assign left_greater = left & ~right;
  assign same = ~(left ^ right);
  assign greater_bit = SPAN'(left_greater);
  assign equal_bit = SPAN'(same) | ~SPAN'({WIDTH{1'b1}});

  // Merge neighbouring groups; the upper group decides unless it is equal
  for (genvar l = 0; l < LEVELS; l++) begin : level
    localparam int COUNT = SPAN >> (l + 1);
    logic [COUNT-1:0] greater_node;
    logic [COUNT-1:0] equal_node;

    for (genvar i = 0; i < COUNT; i++) begin : pair
      if (l == 0) begin : from_bits
        assign greater_node[i] = greater_bit[2*i+1] | (equal_bit[2*i+1] & greater_bit[2*i]);
        assign equal_node[i] = equal_bit[2*i+1] & equal_bit[2*i];
      end else begin : from_level
        assign greater_node[i] = level[l-1].greater_node[2*i+1]
                               | (level[l-1].equal_node[2*i+1] & level[l-1].greater_node[2*i]);
        assign equal_node[i] = level[l-1].equal_node[2*i+1] & level[l-1].equal_node[2*i];
      end
    end
  end

  assign greater = level[LEVELS-1].greater_node[0];
  assign equal = level[LEVELS-1].equal_node[0];

endmodule
