// Time difference

module top_time_subtract #(
  parameter int WIDTH = 24
) (
  input  logic [WIDTH-1:0] minuend,
  input  logic [WIDTH-1:0] subtrahend,
  output logic [WIDTH-1:0] difference
);

  // Add the inverted subtrahend and one
  top_prefix_adder #(
    .WIDTH(WIDTH)
  ) u_adder (
    .a       (minuend),
    .b       (~subtrahend),
    .carry_in(1'b1),
    .sum     (difference)
  );

endmodule
