// Port arbiter

module top_arbiter
  import cnla_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               grant_enable,
  input  logic [7:0]         evt_valid,
  input  logic [8*EVT_W-1:0] evt_data,
  output logic               any_valid,
  output logic [7:0]         evt_pop,
  output logic               a1_event_valid,
  output logic [EVT_W-1:0]   a1_event,
  output logic [2:0]         a1_port
);

  logic [2:0] next_port;
  logic [7:0] at_or_after;
  logic [7:0] upper;
  logic [7:0] first_upper;
  logic [7:0] first_any;
  logic [7:0] candidate;
  logic [7:0] grant;
  logic [2:0] grant_port;
  logic [EVT_W-1:0] grant_data;
  logic clk_event;
  logic granted;

  // Look from the port after the last grant, then wrap around
  assign at_or_after = 8'hFF << next_port;
  assign upper = evt_valid & at_or_after;
  assign first_upper = upper & (~upper + 8'd1);
  assign first_any = evt_valid & (~evt_valid + 8'd1);
  assign any_valid = |evt_valid;
  assign candidate = (|upper) ? first_upper : first_any;

  // Grant the candidate when the slot allows; the enable comes late from the FIFO admission,
  // so it only gates the pop and the loads below
  assign granted = grant_enable & any_valid;
  assign grant = {8{grant_enable}} & candidate;

  // Encode the candidate's port and select its event
  always_comb begin
    grant_port = '0;
    grant_data = '0;
    for (int p = 0; p < 8; p++) begin
      if (candidate[p]) begin
        grant_port = 3'(p);
      end
      grant_data = grant_data | (evt_data[p*EVT_W +: EVT_W] & {EVT_W{candidate[p]}});
    end
  end

  // Move the pointer past the granted port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_port <= '0;
    end else if (granted) begin
      next_port <= grant_port + 3'd1;
    end
  end

  // Register the pop and the granted event
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_pop <= '0;
      a1_event_valid <= 1'b0;
    end else begin
      evt_pop <= grant;
      a1_event_valid <= granted;
    end
  end

  clock_gate u_gate_event (.clk(clk), .en(granted), .test_en(scan_en), .gclk(clk_event));

  always_ff @(posedge clk_event) begin
    a1_event <= grant_data;
    a1_port <= grant_port;
  end

  // Grant one port at most
  assert property (@(posedge clk) disable iff (!rst_n) (grant & (grant - 8'd1)) == 8'd0);
  assert property (@(posedge clk) disable iff (!rst_n) (grant & ~evt_valid) == 8'd0);

endmodule
