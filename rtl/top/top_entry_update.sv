// Flow entry sums and write-back word

module top_entry_update
  import cnla_pkg::*;
#(
  parameter int TIME_WIDTH = 24
) (
  input  logic                  cnp,
  input  logic                  tracked,
  input  logic                  previous_cut,
  input  logic [23:0]           tag,
  input  logic [TIME_WIDTH-1:0] event_time,
  input  logic                  ce_valid,
  input  logic [TIME_WIDTH-1:0] ce_time,
  input  logic                  cnp_present,
  input  logic                  cnp_in_order,
  input  logic [TIME_WIDTH-1:0] cnp_time,
  input  logic                  last_valid,
  input  logic [TIME_WIDTH-1:0] last_time,
  input  logic [7:0]            n,
  input  logic [23:0]           sum_y,
  input  logic [31:0]           sum_xy,
  input  logic [15:0]           gap,
  input  logic [TIME_WIDTH-1:0] notify_latency,
  input  logic [TIME_WIDTH-1:0] react_latency,
  input  logic [15:0]           cut_threshold,
  input  logic [7:0]            cut_min_samples,
  input  logic [3:0]            notify_shift,
  input  logic [3:0]            react_shift,
  output logic [127:0]          entry,
  output logic [63:0]           sums,
  output logic [23:0]           threshold_times_n,
  output logic [17:0]           mean_digits,
  output logic [26:0]           threshold_digits,
  output logic                  cut_possible,
  output logic [7:0]            notify_bin,
  output logic [7:0]            react_bin
);

  logic [15:0] n_squared_less_one;
  logic [9:0] three_n_plus_three;
  logic [12:0] mean_padded;
  logic [18:0] threshold_padded;
  logic [23:0] data_sum_y;
  logic [31:0] data_sum_xy;
  logic [31:0] product_sum;
  logic [31:0] product_carry;
  logic [23:0] threshold_sum;
  logic [23:0] threshold_carry;
  logic [15:0] square_sum;
  logic [15:0] square_carry;
  logic [31:0] index_gap_sum;
  logic [31:0] index_gap_carry;
  logic [15:0] square_less_sum;
  logic [15:0] square_less_carry;
  logic pending;
  logic restart;
  logic cnp_valid;
  logic [TIME_WIDTH-1:0] new_cnp_time;
  logic [63:0] data_sums;
  logic [TIME_WIDTH-1:0] notify_shifted;
  logic [TIME_WIDTH-1:0] react_shifted;

  // Add the gap sample; n already counts it, and a skipped sample arrives with a zero gap
  top_prefix_adder #(
    .WIDTH(24)
  ) u_sum_y (
    .a       (sum_y),
    .b       ({8'd0, gap}),
    .carry_in(1'b0),
    .sum     (data_sum_y)
  );

  booth_multiplier #(
    .MULTIPLICAND_WIDTH(16),
    .MULTIPLIER_WIDTH  (8),
    .PRODUCT_WIDTH     (32)
  ) u_index_gap (
    .multiplicand(gap),
    .multiplier  (n),
    .sum         (product_sum),
    .carry       (product_carry)
  );

  csa_compressor #(
    .WIDTH(32)
  ) u_index_gap_add (
    .a    (sum_xy),
    .b    (product_sum),
    .c    (product_carry),
    .sum  (index_gap_sum),
    .carry(index_gap_carry)
  );

  top_prefix_adder #(
    .WIDTH(32)
  ) u_sum_xy (
    .a       (index_gap_sum),
    .b       (index_gap_carry),
    .carry_in(1'b0),
    .sum     (data_sum_xy)
  );

  assign data_sums = {n, data_sum_y, data_sum_xy};

  // Clear the pending CNP when the event just ahead cut on this entry. The cut is decided in
  // that event's A8, which is this cycle, so the select is the last gate before the register.
  assign pending = cnp_present & ~previous_cut;

  // Start a notification at a CNP unless one is pending
  assign restart = cnp & ~pending;
  assign cnp_valid = cnp | pending;
  assign new_cnp_time = restart ? event_time : cnp_time;
  assign sums = cnp ? ({n, sum_y, sum_xy} & {64{~restart}}) : data_sums;

  // Pack the write-back word
  assign entry = {
    1'b1,
    tag,
    ce_valid,
    24'(ce_time),
    cnp_valid,
    24'(new_cnp_time),
    last_valid,
    24'(last_time),
    28'd0
  };

  // Prepare the slope test terms from the new sample count
  booth_multiplier #(
    .MULTIPLICAND_WIDTH(16),
    .MULTIPLIER_WIDTH  (8),
    .PRODUCT_WIDTH     (24)
  ) u_threshold (
    .multiplicand(cut_threshold),
    .multiplier  (n),
    .sum         (threshold_sum),
    .carry       (threshold_carry)
  );

  booth_multiplier #(
    .MULTIPLICAND_WIDTH(8),
    .MULTIPLIER_WIDTH  (8),
    .PRODUCT_WIDTH     (16)
  ) u_square (
    .multiplicand(n),
    .multiplier  (n),
    .sum         (square_sum),
    .carry       (square_carry)
  );

  top_prefix_adder #(
    .WIDTH(24)
  ) u_threshold_add (
    .a       (threshold_sum),
    .b       (threshold_carry),
    .carry_in(1'b0),
    .sum     (threshold_times_n)
  );

  csa_compressor #(
    .WIDTH(16)
  ) u_square_less (
    .a    (square_sum),
    .b    (square_carry),
    .c    (16'hFFFF),
    .sum  (square_less_sum),
    .carry(square_less_carry)
  );

  top_prefix_adder #(
    .WIDTH(16)
  ) u_square_add (
    .a       (square_less_sum),
    .b       (square_less_carry),
    .carry_in(1'b0),
    .sum     (n_squared_less_one)
  );

  assign three_n_plus_three = {1'b0, n, 1'b0} + {2'd0, n} + 10'd3;

  // Encode the Booth digits here, so that the slope stage starts at the row select
  assign mean_padded = 13'({three_n_plus_three, 1'b0});
  assign threshold_padded = 19'({n_squared_less_one, 1'b0});

  for (genvar i = 0; i < 6; i++) begin : mean_digit
    booth_encoder u_encoder (
      .window  (mean_padded[2*i +: 3]),
      .negative(mean_digits[3*i+2]),
      .one     (mean_digits[3*i+1]),
      .two     (mean_digits[3*i])
    );
  end

  for (genvar i = 0; i < 9; i++) begin : threshold_digit
    booth_encoder u_encoder (
      .window  (threshold_padded[2*i +: 3]),
      .negative(threshold_digits[3*i+2]),
      .one     (threshold_digits[3*i+1]),
      .two     (threshold_digits[3*i])
    );
  end

  // Allow a cut only on tracked data stamped after a pending CNP, with enough samples
  assign cut_possible = ~cnp & tracked & pending & cnp_in_order & (n >= cut_min_samples);

  // Bin both latencies
  assign notify_shifted = notify_latency >> notify_shift;
  assign react_shifted = react_latency >> react_shift;
  assign notify_bin = (notify_shifted > TIME_WIDTH'(255)) ? 8'hFF : notify_shifted[7:0];
  assign react_bin = (react_shifted > TIME_WIDTH'(255)) ? 8'hFF : react_shifted[7:0];

endmodule
