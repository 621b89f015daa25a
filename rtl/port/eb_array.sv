// Elastic buffer entries

module eb_array
  import cnla_pkg::*;
#(
  parameter int EB_DEPTH = 16
) (
  input  logic                        clk,
  input  logic                        scan_en,
  input  logic [EB_DEPTH-1:0]         entry_write,
  input  logic [EVT_W-1:0]            entry_data,
  input  logic [$clog2(EB_DEPTH)-1:0] read_index,
  output logic [EVT_W-1:0]            read_data
);

  localparam int ENTRY_W = EVT_W;
  localparam int INDEX_W = $clog2(EB_DEPTH);

  logic [EB_DEPTH-1:0][ENTRY_W-1:0] selected;

  // Gate each entry clock on its write
  for (genvar entry = 0; entry < EB_DEPTH; entry++) begin : g_entry
    logic               entry_clk;
    logic [ENTRY_W-1:0] stored;

    clock_gate u_entry_gate (
      .clk    (clk),
      .en     (entry_write[entry]),
      .test_en(scan_en),
      .gclk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= entry_data;
    end

    assign selected[entry] = {ENTRY_W{read_index == INDEX_W'(entry)}} & stored;
  end

  // Read the entry at the read index
  always_comb begin
    read_data = '0;
    for (int entry = 0; entry < EB_DEPTH; entry++) begin
      read_data = read_data | selected[entry];
    end
  end

endmodule
