// Buffer pointer Gray code

module eb_gray_code #(
  parameter int EB_DEPTH = 16
) (
  input  logic                          wrap,
  input  logic [$clog2(EB_DEPTH)-1:0]   index,
  output logic [$clog2(2*EB_DEPTH)-1:0] gray
);

  localparam int POINTER_W = $clog2(2 * EB_DEPTH);

  // Centre the 2 x EB_DEPTH counts in the reflected code, so the wrap also changes one bit
  localparam int OFFSET = 2 ** (POINTER_W - 1) - EB_DEPTH;

  logic [POINTER_W-1:0] count;

  assign count = POINTER_W'(OFFSET) + (wrap ? POINTER_W'(EB_DEPTH) : '0) + POINTER_W'(index);
  assign gray = count ^ (count >> 1);

endmodule
