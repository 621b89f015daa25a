// Radix-4 Booth multiplier, carry-save output

module booth_multiplier #(
  parameter int MULTIPLICAND_WIDTH = 16,
  parameter int MULTIPLIER_WIDTH = 8,
  parameter int PRODUCT_WIDTH = 24
) (
  input  logic [MULTIPLICAND_WIDTH-1:0] multiplicand,
  input  logic [MULTIPLIER_WIDTH-1:0]   multiplier,
  output logic [PRODUCT_WIDTH-1:0]      sum,
  output logic [PRODUCT_WIDTH-1:0]      carry
);

  localparam int DIGITS = MULTIPLIER_WIDTH / 2 + 1;
  localparam int PADDED_WIDTH = 2 * DIGITS + 1;

  logic [PADDED_WIDTH-1:0] padded;
  logic [(DIGITS+1)*PRODUCT_WIDTH-1:0] rows;
  logic [PRODUCT_WIDTH-1:0] corrections;

  // Pad the unsigned multiplier with a zero below and zeros above
  assign padded = PADDED_WIDTH'({multiplier, 1'b0});

  // Form one row per digit
  for (genvar i = 0; i < DIGITS; i++) begin : digit
    logic negative;
    logic one;
    logic two;
    logic correction;

    booth_encoder u_encoder (
      .window  (padded[2*i +: 3]),
      .negative(negative),
      .one     (one),
      .two     (two)
    );

    booth_row #(
      .MULTIPLICAND_WIDTH(MULTIPLICAND_WIDTH),
      .ROW_WIDTH         (PRODUCT_WIDTH),
      .SHIFT             (2 * i)
    ) u_row (
      .multiplicand(multiplicand),
      .negative    (negative),
      .one         (one),
      .two         (two),
      .subtract    (1'b0),
      .row         (rows[i*PRODUCT_WIDTH +: PRODUCT_WIDTH]),
      .correction  (correction)
    );

    assign corrections[2*i] = correction;
    assign corrections[2*i+1] = 1'b0;
  end

  // Collect the +1 of every inverted row in one extra row
  if (PRODUCT_WIDTH > 2 * DIGITS) begin : upper
    assign corrections[PRODUCT_WIDTH-1:2*DIGITS] = '0;
  end
  assign rows[DIGITS*PRODUCT_WIDTH +: PRODUCT_WIDTH] = corrections;

  csa_tree #(
    .WIDTH(PRODUCT_WIDTH),
    .ROWS (DIGITS + 1)
  ) u_tree (
    .rows (rows),
    .sum  (sum),
    .carry(carry)
  );

endmodule
