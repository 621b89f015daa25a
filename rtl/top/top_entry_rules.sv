// Flow entry event rules

module top_entry_rules
  import cnla_pkg::*;
#(
  parameter int TIME_WIDTH = 24
) (
  input  logic                  hit,
  input  logic                  cnp,
  input  logic                  ce,
  input  logic                  tracked,
  input  logic [TIME_WIDTH-1:0] event_time,
  input  logic [127:0]          entry,
  input  logic [63:0]           sums,
  output logic                  ce_valid,
  output logic [TIME_WIDTH-1:0] ce_time,
  output logic                  cnp_present,
  output logic                  cnp_in_order,
  output logic [TIME_WIDTH-1:0] cnp_time,
  output logic                  last_valid,
  output logic [TIME_WIDTH-1:0] last_time,
  output logic [TIME_WIDTH-1:0] stored_last_time,
  output logic                  keep_last_time,
  output logic [7:0]            n,
  output logic [23:0]           sum_y,
  output logic [31:0]           sum_xy,
  output logic [15:0]           gap,
  output logic                  joined,
  output logic [TIME_WIDTH-1:0] notify_latency,
  output logic [TIME_WIDTH-1:0] react_latency
);

  localparam logic [TIME_WIDTH-1:0] AGE_LIMIT = TIME_WIDTH'(1) << (TIME_WIDTH - 4);
  localparam logic [TIME_WIDTH-1:0] NEGATIVE_LIMIT = TIME_WIDTH'(7) << (TIME_WIDTH - 3);

  logic [TIME_WIDTH-1:0] stored_ce_time;
  logic [TIME_WIDTH-1:0] ce_age;
  logic [TIME_WIDTH-1:0] cnp_age;
  logic [TIME_WIDTH-1:0] last_age;
  logic ce_negative;
  logic cnp_negative;
  logic last_negative;
  logic ce_present;
  logic stored_last_valid;
  logic [7:0] stored_n;
  logic [15:0] saturated_gap;
  logic sample;

  // Unpack the stored entry; a miss starts from an empty one
  assign stored_ce_time = entry[ENTRY_CE_TIME_LO +: TIME_WIDTH] & {TIME_WIDTH{hit}};
  assign cnp_time = entry[ENTRY_CNP_TIME_LO +: TIME_WIDTH] & {TIME_WIDTH{hit}};
  assign stored_last_time = entry[ENTRY_LAST_TIME_LO +: TIME_WIDTH];
  assign stored_last_valid = hit & entry[ENTRY_LAST_VALID];
  assign stored_n = sums[SUMS_N_LO +: 8] & {8{hit}};
  assign n = stored_n + {7'd0, sample};
  assign sum_y = sums[SUMS_Y_LO +: 24] & {24{hit}};
  assign sum_xy = sums[SUMS_XY_LO +: 32] & {32{hit}};

  // Age every stored time against the event
  top_time_subtract #(
    .WIDTH(TIME_WIDTH)
  ) u_ce_age (
    .minuend   (event_time),
    .subtrahend(stored_ce_time),
    .difference(ce_age)
  );

  top_time_subtract #(
    .WIDTH(TIME_WIDTH)
  ) u_cnp_age (
    .minuend   (event_time),
    .subtrahend(cnp_time),
    .difference(cnp_age)
  );

  top_time_subtract #(
    .WIDTH(TIME_WIDTH)
  ) u_last_age (
    .minuend   (event_time),
    .subtrahend(stored_last_time),
    .difference(last_age)
  );

  assign ce_negative = ce_age > NEGATIVE_LIMIT;
  assign cnp_negative = cnp_age > NEGATIVE_LIMIT;
  assign last_negative = last_age > NEGATIVE_LIMIT;

  // Drop CE and CNP times older than the age limit
  assign ce_present = hit & entry[ENTRY_CE_VALID] & ~((ce_age > AGE_LIMIT) & ~ce_negative);
  assign cnp_present = hit & entry[ENTRY_CNP_VALID] & ~((cnp_age > AGE_LIMIT) & ~cnp_negative);

  // Join a CNP to a CE mark that is not newer than itself
  assign joined = cnp & ce_present & ~ce_negative;
  assign notify_latency = ce_age;
  assign react_latency = cnp_age;

  // Allow a rate cut only after the pending CNP, not before it
  assign cnp_in_order = ~cnp_negative;

  // Keep the first unanswered CE mark
  assign ce_valid = cnp ? (ce_present & ~joined) : (ce_present | ce);
  assign ce_time = (~cnp & ce & ~ce_present) ? event_time : stored_ce_time;

  // Take a gap sample from a tracked data event in order
  assign saturated_gap = (last_age > TIME_WIDTH'(16'hFFFF)) ? 16'hFFFF : 16'(last_age);
  assign sample = ~cnp & tracked & stored_last_valid & ~last_negative & (stored_n != 8'hFF);
  assign gap = saturated_gap & {16{sample}};

  // Move the last data time unless the stamp is out of order; a CNP keeps it
  assign keep_last_time = hit & (cnp | (stored_last_valid & last_negative));
  assign last_time = keep_last_time ? stored_last_time : event_time;
  assign last_valid = cnp ? stored_last_valid : 1'b1;

endmodule
