// Top under scan

module scan_dut (
  input  logic        scan_clk,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [35:0] scan_in,
  output logic [35:0] scan_out
);

  // Hold the functional clocks low and leave every other input open, so
  // that the shift is seen not to depend on resets or data.
  cnla_top u_top (
    .core_clk (1'b0),
    .rx_clk0  (1'b0),
    .rx_clk1  (1'b0),
    .rx_clk2  (1'b0),
    .rx_clk3  (1'b0),
    .rx_clk4  (1'b0),
    .rx_clk5  (1'b0),
    .rx_clk6  (1'b0),
    .rx_clk7  (1'b0),
    .scan_clk (scan_clk),
    .scan_en  (scan_en),
    .test_mode(test_mode),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
