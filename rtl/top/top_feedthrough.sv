// Feed-through bus stages

module top_feedthrough (
  input  logic         clk,
  input  logic [511:0] ft_in_data,
  input  logic         ft_in_valid,
  output logic [511:0] ft_out_data,
  output logic         ft_out_valid
);

  logic [511:0] stage1_data;
  logic stage1_valid;

  // Register the bus twice with no reset and no logic, as its protocol fixes
  always_ff @(posedge clk) begin
    stage1_data <= ft_in_data;
    stage1_valid <= ft_in_valid;
  end

  always_ff @(posedge clk) begin
    ft_out_data <= stage1_data;
    ft_out_valid <= stage1_valid;
  end

endmodule
