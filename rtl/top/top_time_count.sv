// Time count and slot parity

module top_time_count (
  input  logic        clk,
  input  logic        rst_n,
  output logic [23:0] tc,
  output logic [23:0] tc_gray,
  output logic        slot_odd
);

  // Count every core cycle from reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tc <= '0;
    end else begin
      tc <= tc + 24'd1;
    end
  end

  // Send the count to the partitions in Gray code from a register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tc_gray <= '0;
    end else begin
      tc_gray <= tc ^ (tc >> 1);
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
