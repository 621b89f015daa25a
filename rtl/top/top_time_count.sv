// Time count and slot parity

module top_time_count #(
  parameter int COPIES = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  output logic [23:0]          tc,
  output logic [COPIES*24-1:0] tc_gray,
  output logic                 slot_odd
);

  // Count every core cycle from reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tc <= '0;
    end else begin
      tc <= tc + 24'd1;
    end
  end

  // Send the count to the partitions in Gray code, one register for each
  // Each partition gets a copy of its own, which layout places beside the
  // partition's pins, so that every bit reaches its first synchronizer stage
  // over a short wire and the partitions sample it within the bus's skew.
  for (genvar copy = 0; copy < COPIES; copy++) begin : g_gray
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tc_gray[copy*24 +: 24] <= '0;
      end else begin
        tc_gray[copy*24 +: 24] <= tc ^ (tc >> 1);
      end
    end
  end

  // Toggle the slot parity; even slots have it low
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_odd <= 1'b0;
    end else begin
      slot_odd <= ~slot_odd;
    end
  end

endmodule
