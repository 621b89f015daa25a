// Beat register

module port_beat_reg
  import cnla_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [255:0]      mac_tdata,
  input  logic [31:0]       mac_tkeep,
  input  logic              mac_tvalid,
  input  logic              mac_tlast,
  input  logic              mac_tuser,
  input  logic [TIME_W-1:0] tc_binary,
  output logic [255:0]      beat_data,
  output logic [31:0]       beat_keep,
  output logic              beat_valid,
  output logic              beat_last,
  output logic              beat_user,
  output logic [TIME_W-1:0] beat_time
);

  logic accept;
  logic beat_clk;

  // Accept only outside reset, where tready is high
  assign accept = mac_tvalid & rst_n;

  clock_gate u_beat_gate (
    .clk    (clk),
    .en     (accept),
    .test_en(scan_en),
    .gclk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= mac_tdata;
    beat_keep <= mac_tkeep;
    beat_last <= mac_tlast;
    beat_user <= mac_tuser;
    beat_time <= tc_binary;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= mac_tvalid;
    end
  end

endmodule
