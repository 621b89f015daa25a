// Rate-cut slope test rows

module top_slope_test (
  input  logic [31:0] sum_xy,
  input  logic [23:0] sum_y,
  input  logic [23:0] threshold_times_n,
  input  logic [17:0] mean_digits,
  input  logic [26:0] threshold_digits,
  output logic [47:0] sum,
  output logic [47:0] carry
);

  // Rows: two for sum_xy, 6 digits of 3(n+1), 9 digits of n^2-1, corrections and -1
  localparam int ROWS = 19;
  localparam int MEAN_DIGITS = 6;
  localparam int THRESHOLD_DIGITS = 9;

  logic [ROWS*48-1:0] rows;
  logic [47:0] corrections;

  // Add 3072 * sum_xy as sum_xy << 11 plus sum_xy << 10
  assign rows[0*48 +: 48] = 48'(sum_xy) << 11;
  assign rows[1*48 +: 48] = 48'(sum_xy) << 10;

  // Subtract 512 * 3(n+1) * sum_y; the digits of 3(n+1) and of n^2-1 come encoded from A6, {negative, one, two} each

  for (genvar i = 0; i < MEAN_DIGITS; i++) begin : mean_digit
    booth_row #(
      .MULTIPLICAND_WIDTH(24),
      .ROW_WIDTH         (48),
      .SHIFT             (9 + 2 * i)
    ) u_row (
      .multiplicand(sum_y),
      .negative    (mean_digits[3*i+2]),
      .one         (mean_digits[3*i+1]),
      .two         (mean_digits[3*i]),
      .subtract    (1'b1),
      .row         (rows[(2+i)*48 +: 48]),
      .correction  (corrections[9+2*i])
    );
  end

  // Subtract threshold * n * (n^2 - 1)

  for (genvar i = 0; i < THRESHOLD_DIGITS; i++) begin : threshold_digit
    booth_row #(
      .MULTIPLICAND_WIDTH(24),
      .ROW_WIDTH         (48),
      .SHIFT             (2 * i)
    ) u_row (
      .multiplicand(threshold_times_n),
      .negative    (threshold_digits[3*i+2]),
      .one         (threshold_digits[3*i+1]),
      .two         (threshold_digits[3*i]),
      .subtract    (1'b1),
      .row         (rows[(2+MEAN_DIGITS+i)*48 +: 48]),
      .correction  (corrections[2*i])
    );
  end

  // Gather the corrections; the mean rows use odd weights 9..19, the threshold rows even weights 0..16
  assign corrections[1] = 1'b0;
  assign corrections[3] = 1'b0;
  assign corrections[5] = 1'b0;
  assign corrections[7] = 1'b0;
  assign corrections[18] = 1'b0;
  assign corrections[47:20] = '0;
  assign rows[17*48 +: 48] = corrections;

  // Subtract one so that a strict inequality becomes a sign test
  assign rows[18*48 +: 48] = '1;

  csa_tree #(
    .WIDTH(48),
    .ROWS (ROWS)
  ) u_tree (
    .rows (rows),
    .sum  (sum),
    .carry(carry)
  );

endmodule
