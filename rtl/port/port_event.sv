// Event formation

module port_event
  import cnla_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic                            flush,
  input  logic                            class_valid,
  input  logic [1:0]                      class_type,
  input  logic                            class_ce,
  input  logic [FILTER_ENTRIES-1:0]       class_match,
  input  logic [63:0]                     class_key,
  input  logic [TIME_W-1:0]               class_stamp,
  input  logic [FILTER_ENTRIES-1:0][23:0] filter_np_qpn,
  output logic                            config_write,
  output logic                            event_valid,
  output logic [1:0]                      event_type,
  output logic                            event_ce,
  output logic                            event_tracked,
  output logic [TIME_W-1:0]               event_time,
  output logic [63:0]                     event_key
);

  logic                      tracked;
  logic [FILTER_ENTRIES-1:0] lowest_match;
  logic [23:0]               matched_qpn;
  logic                      wanted;
  logic                      formed;
  logic                      event_clk;

  // Take the lowest matching entry
  always_comb begin
    lowest_match = '0;
    for (int entry = FILTER_ENTRIES - 1; entry >= 0; entry--) begin
      if (class_match[entry]) begin
        lowest_match = '0;
        lowest_match[entry] = 1'b1;
      end
    end
  end

  always_comb begin
    matched_qpn = '0;
    for (int entry = 0; entry < FILTER_ENTRIES; entry++) begin
      matched_qpn = matched_qpn | ({24{lowest_match[entry]}} & filter_np_qpn[entry]);
    end
  end

  assign tracked = |class_match;

  // Keep data only when it is CE-marked or tracked
  assign wanted = (class_type != EVT_DATA) | class_ce | tracked;
  assign formed = class_valid & wanted & ~flush;
  assign config_write = class_valid & (class_type == EVT_CONFIG) & ~flush;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
    end else begin
      event_valid <= formed;
    end
  end

  clock_gate u_event_gate (
    .clk    (clk),
    .en     (formed),
    .test_en(scan_en),
    .gclk   (event_clk)
  );

  // Fold the matched QPN into the notification point half of the key
  always_ff @(posedge event_clk) begin
    event_type <= class_type;
    event_ce <= class_ce;
    event_tracked <= tracked;
    event_time <= class_stamp;
    event_key <= {class_key[63:24], class_key[23:0] ^ matched_qpn};
  end

endmodule
