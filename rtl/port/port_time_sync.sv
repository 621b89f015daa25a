// Time count synchronizer

module port_time_sync
  import cnla_pkg::*;
(
  input  logic              clk,
  input  logic [TIME_W-1:0] tc_gray,
  output logic [TIME_W-1:0] tc_binary
);

  localparam int LEVELS = $clog2(TIME_W);

  logic [TIME_W-1:0] gray_sync;
  logic [TIME_W-1:0] prefix [LEVELS+1];

  sync_2ff #(
    .WIDTH(TIME_W)
  ) u_tc_sync (
    .clk(clk),
    .d  (tc_gray),
    .q  (gray_sync)
  );

  // Convert to binary with a prefix XOR from the top bit down
  always_comb begin
    prefix[0] = gray_sync;
    for (int level = 0; level < LEVELS; level++) begin
      for (int bit_index = 0; bit_index < TIME_W; bit_index++) begin
        if (bit_index + (1 << level) < TIME_W) begin
          prefix[level+1][bit_index] = prefix[level][bit_index] ^ prefix[level][bit_index+(1<<level)];
        end else begin
          prefix[level+1][bit_index] = prefix[level][bit_index];
        end
      end
    end
  end

  assign tc_binary = prefix[LEVELS];

endmodule
