// Radix-4 Booth partial product row

module booth_row #(
  parameter int MULTIPLICAND_WIDTH = 24,
  parameter int ROW_WIDTH = 48,
  parameter int SHIFT = 0
) (
  input  logic [MULTIPLICAND_WIDTH-1:0] multiplicand,
  input  logic                          negative,
  input  logic                          one,
  input  logic                          two,
  input  logic                          subtract,
  output logic [ROW_WIDTH-1:0]          row,
  output logic                          correction
);

  logic negate;
  logic [MULTIPLICAND_WIDTH:0] magnitude;
  logic [MULTIPLICAND_WIDTH:0] selected;
  logic [ROW_WIDTH-1:0] extended;

  // Select zero, one or two times the multiplicand
  assign magnitude = ({(MULTIPLICAND_WIDTH + 1){one}} & {1'b0, multiplicand})
                   | ({(MULTIPLICAND_WIDTH + 1){two}} & {multiplicand, 1'b0});

  // Invert negative rows; the missing +1 leaves on the correction bit at SHIFT
  assign negate = negative ^ subtract;
  assign selected = magnitude ^ {(MULTIPLICAND_WIDTH + 1){negate}};

  // Sign-extend and move to the digit weight
  assign extended = {{(ROW_WIDTH - MULTIPLICAND_WIDTH - 1){negate}}, selected};
  assign row = extended << SHIFT;
  assign correction = negate;

endmodule
