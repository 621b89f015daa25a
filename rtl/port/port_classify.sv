// Field check, class and filter compare

module port_classify
  import cnla_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic                            flush,
  input  logic                            frame_done,
  input  logic                            header_ok,
  input  logic                            ce,
  input  logic [31:0]                     source_fold,
  input  logic [31:0]                     destination_fold,
  input  logic [15:0]                     udp_port,
  input  logic [7:0]                      opcode,
  input  logic [23:0]                     queue_pair,
  input  logic [15:0]                     register_address,
  input  logic [47:0]                     register_value,
  input  logic                            event_length_ok,
  input  logic                            config_length_ok,
  input  logic [TIME_W-1:0]               stamp,
  input  logic [FILTER_ENTRIES-1:0]       filter_enable,
  input  logic [FILTER_ENTRIES-1:0][31:0] filter_rp_address,
  input  logic [FILTER_ENTRIES-1:0][31:0] filter_np_address,
  input  logic [FILTER_ENTRIES-1:0][23:0] filter_rp_qpn,
  input  logic [FILTER_ENTRIES-1:0][23:0] filter_np_qpn,
  output logic                            class_valid,
  output logic [1:0]                      class_type,
  output logic                            class_ce,
  output logic [FILTER_ENTRIES-1:0]       class_match,
  output logic [63:0]                     class_key,
  output logic [TIME_W-1:0]               class_stamp
);

  logic                      is_cnp;
  logic                      is_config;
  logic                      length_ok;
  logic                      commit;
  logic [FILTER_ENTRIES-1:0] data_match;
  logic [FILTER_ENTRIES-1:0] cnp_match;
  logic                      class_clk;

  // Decode the class from the BTH opcode
  assign is_cnp = opcode == OPCODE_CNP;
  assign is_config = opcode == OPCODE_CONFIG;
  assign length_ok = is_config ? config_length_ok : event_length_ok;
  assign commit = frame_done & header_ok & (udp_port == ROCE_UDP_PORT) & length_ok & ~flush;

  // Compare the filter entries in both directions
  for (genvar entry = 0; entry < FILTER_ENTRIES; entry++) begin : g_entry
    assign data_match[entry] = filter_enable[entry]
                             && source_fold == filter_rp_address[entry]
                             && destination_fold == filter_np_address[entry]
                             && queue_pair == filter_np_qpn[entry];
    assign cnp_match[entry] = filter_enable[entry]
                            && source_fold == filter_np_address[entry]
                            && destination_fold == filter_rp_address[entry]
                            && queue_pair == filter_rp_qpn[entry];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      class_valid <= 1'b0;
    end else begin
      class_valid <= commit;
    end
  end

  clock_gate u_class_gate (
    .clk    (clk),
    .en     (frame_done),
    .test_en(scan_en),
    .gclk   (class_clk)
  );

  // Order the key as reaction point, notification point
  always_ff @(posedge class_clk) begin
    class_stamp <= stamp;
    if (is_config) begin
      class_type <= EVT_CONFIG;
      class_ce <= 1'b0;
      class_match <= '0;
      class_key <= {register_address, register_value};
    end else if (is_cnp) begin
      class_type <= EVT_CNP;
      class_ce <= 1'b0;
      class_match <= cnp_match;
      class_key <= {destination_fold, source_fold};
    end else begin
      class_type <= EVT_DATA;
      class_ce <= ce;
      class_match <= data_match;
      class_key <= {source_fold, destination_fold};
    end
  end

endmodule
