// Flow table overlay and way choice

module top_way_choice #(
  parameter int TIME_WIDTH = 24
) (
  input  logic [7:0]                  row_valid,
  input  logic [7:0]                  row_hit,
  input  logic [8*24-1:0]             row_tag,
  input  logic [8*(TIME_WIDTH+1)-1:0] row_age,
  input  logic [2:0]                  write_active,
  input  logic [3*8-1:0]              write_mask,
  input  logic [2:0]                  write_valid,
  input  logic [2:0]                  write_tag_match,
  input  logic [3*24-1:0]             write_tag,
  input  logic [3*(TIME_WIDTH+1)-1:0] write_age,
  input  logic [7:0]                  invalidate,
  input  logic [8*8-1:0]              rank_below,
  output logic                        hit,
  output logic [2:0]                  hit_source,
  output logic [7:0]                  way,
  output logic                        victim_valid,
  output logic [7:0]                  idle,
  output logic [8*24-1:0]             tags
);

  localparam logic [TIME_WIDTH-1:0] IDLE_LIMIT = TIME_WIDTH'(1) << (TIME_WIDTH - 1);

  logic [7:0] valid;
  logic [7:0] hits;
  logic [TIME_WIDTH:0] age [8];
  logic [7:0] free;
  logic [7:0] first_free;
  logic [7:0] oldest;
  logic [7:0] victim;
  logic [7:0] overlaid [3];

  // Lay the writes in flight over the row, newest first (index 0 is the event just ahead), and
  // clear the ways where A3 found that the scrub step's pending invalidation wins
  for (genvar w = 0; w < 8; w++) begin : overlay
    logic [2:0] select;

    assign select[0] = write_active[0] & write_mask[w];
    assign select[1] = write_active[1] & write_mask[8+w] & ~select[0];
    assign select[2] = write_active[2] & write_mask[16+w] & ~select[0] & ~select[1];
    assign overlaid[0][w] = select[0];
    assign overlaid[1][w] = select[1];
    assign overlaid[2][w] = select[2];

    always_comb begin
      valid[w] = row_valid[w];
      hits[w] = row_hit[w];
      age[w] = row_age[w*(TIME_WIDTH+1) +: TIME_WIDTH+1];
      tags[w*24 +: 24] = row_tag[w*24 +: 24];
      for (int j = 2; j >= 0; j--) begin
        if (select[j]) begin
          valid[w] = write_valid[j];
          hits[w] = write_valid[j] & write_tag_match[j];
          age[w] = write_age[j*(TIME_WIDTH+1) +: TIME_WIDTH+1];
          tags[w*24 +: 24] = write_tag[j*24 +: 24];
        end
      end
      if (invalidate[w]) begin
        valid[w] = 1'b0;
        hits[w] = 1'b0;
      end
    end

    assign idle[w] = valid[w] & (age[w][TIME_WIDTH-1:0] > IDLE_LIMIT);
  end

  // Take the invalid way of lowest rank
  assign free = ~valid;

  for (genvar w = 0; w < 8; w++) begin : first
    assign first_free[w] = free[w] & ~(|(free & rank_below[w*8 +: 8]));
  end

  // Otherwise the oldest way, the lowest rank on a tie; every pair is compared at once
  for (genvar w = 0; w < 8; w++) begin : oldest_way
    logic [7:0] beats;

    for (genvar j = 0; j < 8; j++) begin : pair
      if (j == w) begin : self
        assign beats[j] = 1'b1;
      end else begin : other
        logic greater;
        logic equal;

        top_time_compare #(
          .WIDTH(TIME_WIDTH + 1)
        ) u_compare (
          .left   (age[w]),
          .right  (age[j]),
          .greater(greater),
          .equal  (equal)
        );

        assign beats[j] = greater | (equal & ~rank_below[w*8 + j]);
      end
    end

    assign oldest[w] = &beats;
  end

  // Choose the hit, else a free way, else the oldest
  assign hit = |hits;
  assign victim = (|free) ? first_free : oldest;
  assign way = hit ? hits : victim;
  assign victim_valid = ~hit & ~(|free);

  // Tell which write in flight the hit came from, so that forwarding need not wait for the way
  assign hit_source[0] = |(hits & overlaid[0]);
  assign hit_source[1] = |(hits & overlaid[1]);
  assign hit_source[2] = |(hits & overlaid[2]);

endmodule
