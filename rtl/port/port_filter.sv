// Tracking filter registers

module port_filter
  import cnla_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic                            config_write,
  input  logic [15:0]                     config_address,
  input  logic [47:0]                     config_value,
  output logic [FILTER_ENTRIES-1:0]       filter_enable,
  output logic [FILTER_ENTRIES-1:0][31:0] filter_rp_address,
  output logic [FILTER_ENTRIES-1:0][31:0] filter_np_address,
  output logic [FILTER_ENTRIES-1:0][23:0] filter_rp_qpn,
  output logic [FILTER_ENTRIES-1:0][23:0] filter_np_qpn
);

  localparam int SELECT_W = $clog2(4 * FILTER_ENTRIES);

  logic in_range;

  // Decode the register address
  assign in_range = config_address[15:SELECT_W] == REG_FILTER_BASE[15:SELECT_W];

  for (genvar entry = 0; entry < FILTER_ENTRIES; entry++) begin : g_entry
    logic [3:0]  register_write;
    logic [2:0]  register_load;
    logic [2:0]  register_clk;
    logic        enable;
    logic [31:0] rp_address;
    logic [31:0] np_address;
    logic [23:0] rp_qpn;
    logic [23:0] np_qpn;

    for (genvar index = 0; index < 4; index++) begin : g_write
      assign register_write[index] = config_write & in_range
                                   & (config_address[SELECT_W-1:0] == SELECT_W'(4 * entry + index));
    end

    // Keep the clocks running during reset, which is synchronous
    for (genvar index = 0; index < 3; index++) begin : g_gate
      assign register_load[index] = register_write[index] | ~rst_n;

      clock_gate u_register_gate (
        .clk    (clk),
        .en     (register_load[index]),
        .test_en(scan_en),
        .gclk   (register_clk[index])
      );
    end

    always_ff @(posedge register_clk[0]) begin
      if (!rst_n) begin
        rp_address <= '0;
      end else begin
        rp_address <= config_value[31:0];
      end
    end

    always_ff @(posedge register_clk[1]) begin
      if (!rst_n) begin
        np_address <= '0;
      end else begin
        np_address <= config_value[31:0];
      end
    end

    always_ff @(posedge register_clk[2]) begin
      if (!rst_n) begin
        rp_qpn <= '0;
        np_qpn <= '0;
      end else begin
        rp_qpn <= config_value[47:24];
        np_qpn <= config_value[23:0];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        enable <= 1'b0;
      end else if (register_write[3]) begin
        enable <= config_value[0];
      end
    end

    assign filter_enable[entry] = enable;
    assign filter_rp_address[entry] = rp_address;
    assign filter_np_address[entry] = np_address;
    assign filter_rp_qpn[entry] = rp_qpn;
    assign filter_np_qpn[entry] = np_qpn;
  end

endmodule
