// Flow table way compare

module top_way_compare
  import cnla_pkg::*;
#(
  parameter int TIME_WIDTH = 24
) (
  input  logic [127:0]          entry,
  input  logic [23:0]           tag,
  input  logic [TIME_WIDTH-1:0] event_time,
  output logic                  valid,
  output logic                  hit,
  output logic [23:0]           stored_tag,
  output logic [TIME_WIDTH:0]   age
);

  localparam logic [TIME_WIDTH-1:0] NEGATIVE_LIMIT = TIME_WIDTH'(7) << (TIME_WIDTH - 3);

  logic [TIME_WIDTH-1:0] last_time;
  logic [TIME_WIDTH-1:0] difference;
  logic negative;

  // Compare the stored tag
  assign valid = entry[ENTRY_VALID];
  assign stored_tag = entry[ENTRY_TAG_LO +: 24];
  assign hit = valid & (stored_tag == tag);

  // Age the entry a stage ahead of the victim choice
  assign last_time = entry[ENTRY_LAST_TIME_LO +: TIME_WIDTH];

  top_time_subtract #(
    .WIDTH(TIME_WIDTH)
  ) u_age (
    .minuend   (event_time),
    .subtrahend(last_time),
    .difference(difference)
  );

  // Rank a last time newer than the event below age zero. The top bit is set for every age
  // that is not negative, so a way last seen at the stamp itself stays older than a newer one,
  // and the cleared lower bits keep the scrubber from finding a newer way idle.
  assign negative = difference > NEGATIVE_LIMIT;
  assign age = negative ? '0 : {1'b1, difference};

endmodule
