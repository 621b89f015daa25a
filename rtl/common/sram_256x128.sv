// SRAM 256 x 128

module sram_256x128 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic clk_macro;

  // Clock the macro only in cycles that access it
  clock_gate u_gate (
    .clk    (clk),
    .en     (ce),
    .test_en(scan_en),
    .gclk   (clk_macro)
  );

  fakeram_256x128 u_macro (
    .rd_out (rdata),
    .addr_in(addr),
    .we_in  (we),
    .wd_in  (wdata),
    .clk    (clk_macro),
    .ce_in  (ce)
  );

endmodule
