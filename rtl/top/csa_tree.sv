// Carry-save reduction tree

module csa_tree #(
  parameter int WIDTH = 48,
  parameter int ROWS = 19
) (
  input  logic [ROWS*WIDTH-1:0] rows,
  output logic [WIDTH-1:0]      sum,
  output logic [WIDTH-1:0]      carry
);

  function automatic int rows_after(int count);
    return 2 * (count / 3) + count % 3;
  endfunction

  function automatic int rows_at(int level);
    int count;
    count = ROWS;
    for (int i = 0; i < level; i++) begin
      count = rows_after(count);
    end
    return count;
  endfunction

  function automatic int level_count(int count);
    int levels;
    levels = 0;
    for (int i = 0; i < 32; i++) begin
      if (count > 2) begin
        count = rows_after(count);
        levels++;
      end
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count(ROWS);

  // Compress groups of three rows per level until two remain, as in the Wallace tree of
  // "Design and Implementation of Efficient Adder Based Floating Point Multiplier", sections 3.2.3 and 3.3.7
  for (genvar l = 0; l < LEVELS; l++) begin : level
    localparam int COUNT = rows_at(l);
    localparam int GROUPS = COUNT / 3;
    logic [WIDTH-1:0] current [COUNT];
    logic [WIDTH-1:0] next [rows_at(l + 1)];

    if (l == 0) begin : from_input
      for (genvar r = 0; r < COUNT; r++) begin : load
        assign current[r] = rows[r*WIDTH +: WIDTH];
      end
    end else begin : from_level
      for (genvar r = 0; r < COUNT; r++) begin : load
        assign current[r] = level[l-1].next[r];
      end
    end

    for (genvar g = 0; g < GROUPS; g++) begin : group
      csa_compressor #(
        .WIDTH(WIDTH)
      ) u_compressor (
        .a    (current[3*g]),
        .b    (current[3*g+1]),
        .c    (current[3*g+2]),
        .sum  (next[2*g]),
        .carry(next[2*g+1])
      );
    end

    for (genvar r = 3 * GROUPS; r < COUNT; r++) begin : pass
      assign next[r-GROUPS] = current[r];
    end
  end

  // Hand the last two rows to the final adder
  if (LEVELS == 0) begin : direct
    assign sum = rows[0 +: WIDTH];
    assign carry = rows[WIDTH +: WIDTH];
  end else begin : reduced
    assign sum = level[LEVELS-1].next[0];
    assign carry = level[LEVELS-1].next[1];
  end

endmodule
