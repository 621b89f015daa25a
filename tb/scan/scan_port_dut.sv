// Partition under scan

module scan_dut (
  input  logic       scan_clk,
  input  logic       scan_en,
  input  logic       test_mode,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out
);

  // Hold the functional clocks low and leave every other input open, so
  // that the shift is seen not to depend on resets or data.
  cnla_port u_port (
    .rx_clk   (1'b0),
    .core_clk (1'b0),
    .scan_clk (scan_clk),
    .scan_en  (scan_en),
    .test_mode(test_mode),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
