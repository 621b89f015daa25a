// Per-port drop totals

module top_drop_totals
  import cnla_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             a1_event_valid,
  input  logic [EVT_W-1:0] a1_event,
  input  logic [2:0]       a1_port,
  input  logic [2:0]       read_port,
  output logic [31:0]      read_total
);

  logic [31:0] total [8];
  logic [DROPS_W-1:0] drops;
  logic [31:0] selected;
  logic [32:0] sum;
  logic [31:0] saturated;

  // Add the drops that the event reports to its port's total, saturating at all ones
  assign drops = {a1_event[EVT_DROPS_UPPER_HI:EVT_DROPS_UPPER_LO], a1_event[EVT_DROPS_HI:EVT_DROPS_LO]};
  assign selected = total[a1_port];
  assign sum = {1'b0, selected} + 33'(drops);
  assign saturated = sum[32] ? 32'hFFFF_FFFF : sum[31:0];

  for (genvar p = 0; p < 8; p++) begin : port
    logic update;
    logic clk_total;
    logic [31:0] stored;

    assign update = (a1_event_valid && a1_port == 3'(p) && drops != '0) || !rst_n;

    clock_gate u_gate (.clk(clk), .en(update), .test_en(scan_en), .gclk(clk_total));

    always_ff @(posedge clk_total) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= saturated;
      end
    end

    assign total[p] = stored;
  end

  // Read a total for its record
  assign read_total = total[read_port];

endmodule
