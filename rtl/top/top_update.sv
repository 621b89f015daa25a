// Flow table update pipeline

module top_update
  import cnla_pkg::*;
#(
  parameter int TIME_WIDTH = 24,
  parameter int STEP_INTERVAL = 2040
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  slot_odd,
  input  logic [TIME_WIDTH-1:0] tc,
  input  logic                  sweep_active,
  input  logic                  next_sweep_active,
  input  logic [7:0]            next_sweep_address,

  input  logic                  a1_event_valid,
  input  logic [EVT_W-1:0]      a1_event,
  input  logic [2:0]            a1_port,
  input  logic                  a1_scrub,
  output logic                  scrub_request,
  output logic                  scrub_slot,
  input  logic                  eviction_queued,

  input  logic [15:0]           cut_threshold,
  input  logic [7:0]            cut_min_samples,
  input  logic [3:0]            notify_shift,
  input  logic [3:0]            react_shift,

  output logic [7:0]            way_enable,
  output logic [7:0]            way_write,
  output logic [8*8-1:0]        way_address,
  output logic [7:0]            way_entry_valid,
  output logic [127:0]          way_entry_wdata_west,
  output logic [127:0]          way_entry_wdata_east,
  output logic [63:0]           way_sums_wdata_west,
  output logic [63:0]           way_sums_wdata_east,
  input  logic [8*128-1:0]      way_entry_rdata,
  input  logic [8*64-1:0]       way_sums_rdata,

  output logic                  hist_read,
  output logic                  hist_read_id,
  output logic [7:0]            hist_read_bin,
  output logic                  hist_update,
  output logic                  hist_id,
  output logic [7:0]            hist_bin,

  output logic                  record_valid,
  output logic [127:0]          record,

  output logic                  scrub_evict_valid,
  output logic [23:0]           scrub_evict_tag,
  output logic [7:0]            scrub_evict_set,
  output logic [23:0]           scrub_evict_time
);

  localparam logic [TIME_WIDTH-1:0] NEGATIVE_LIMIT = TIME_WIDTH'(7) << (TIME_WIDTH - 3);

  function automatic logic [TIME_WIDTH:0] victim_age(logic [TIME_WIDTH-1:0] difference);
    return (difference > NEGATIVE_LIMIT) ? '0 : {1'b1, difference};
  endfunction

  // Stage A1: decode and hash

  logic a1_data;
  logic a1_cnp;
  logic a1_table;
  logic a1_slot;
  logic [31:0] a1_hash;
  logic [7:0] a1_set;
  logic [TIME_WIDTH-1:0] a1_time;

  // Decode the granted slot
  assign a1_data = a1_event_valid & (a1_event[EVT_TYPE_HI:EVT_TYPE_LO] == EVT_DATA);
  assign a1_cnp = a1_event_valid & (a1_event[EVT_TYPE_HI:EVT_TYPE_LO] == EVT_CNP);
  assign a1_table = a1_data | a1_cnp;
  assign a1_slot = a1_table | a1_scrub;

  // Hash the flow key
  top_hash u_hash (
    .key (a1_event[EVT_KEY_HI:EVT_KEY_LO]),
    .hash(a1_hash)
  );

  // Take the set from the hash, or the step's set and time for a scrub slot
  logic [7:0] step_set;
  logic [7:0] step_way;
  logic [TIME_WIDTH-1:0] step_time;
  logic [7:0] check_set;
  logic overlay_next;
  logic [7:0] overlay_way;
  logic [2:0] overlay_above;

  assign a1_set = a1_scrub ? step_set : a1_hash[7:0];
  assign a1_time = a1_scrub ? step_time : a1_event[EVT_TIME_LO +: TIME_WIDTH];

  // Slot kinds per stage

  logic a2_table;
  logic a3_table;
  logic a4_table;
  logic a5_table;
  logic a6_table;
  logic a7_table;
  logic a8_table;
  logic a9_table;
  logic a2_scrub;
  logic a3_scrub;
  logic a4_scrub;
  logic a5_scrub;
  logic a6_scrub;
  logic a7_scrub;
  logic a8_scrub;
  logic a9_scrub;
  logic a2_slot;
  logic a3_slot;
  logic a4_slot;
  logic a5_slot;
  logic a6_slot;
  logic a7_slot;
  logic a8_slot;
  logic a9_slot;

  // Shift the slot kinds every cycle; odd positions carry bubbles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a2_table <= 1'b0;
      a3_table <= 1'b0;
      a4_table <= 1'b0;
      a5_table <= 1'b0;
      a6_table <= 1'b0;
      a7_table <= 1'b0;
      a8_table <= 1'b0;
      a9_table <= 1'b0;
      a2_scrub <= 1'b0;
      a3_scrub <= 1'b0;
      a4_scrub <= 1'b0;
      a5_scrub <= 1'b0;
      a6_scrub <= 1'b0;
      a7_scrub <= 1'b0;
      a8_scrub <= 1'b0;
      a9_scrub <= 1'b0;
    end else begin
      a2_table <= a1_table;
      a3_table <= a2_table;
      a4_table <= a3_table;
      a5_table <= a4_table;
      a6_table <= a5_table;
      a7_table <= a6_table;
      a8_table <= a7_table;
      a9_table <= a8_table;
      a2_scrub <= a1_scrub;
      a3_scrub <= a2_scrub;
      a4_scrub <= a3_scrub;
      a5_scrub <= a4_scrub;
      a6_scrub <= a5_scrub;
      a7_scrub <= a6_scrub;
      a8_scrub <= a7_scrub;
      a9_scrub <= a8_scrub;
    end
  end

  assign a2_slot = a2_table | a2_scrub;
  assign a3_slot = a3_table | a3_scrub;
  assign a4_slot = a4_table | a4_scrub;
  assign a5_slot = a5_table | a5_scrub;
  assign a6_slot = a6_table | a6_scrub;
  assign a7_slot = a7_table | a7_scrub;
  assign a8_slot = a8_table | a8_scrub;
  assign a9_slot = a9_table | a9_scrub;

  // Gate the wide stage registers on their slot
  logic clk_a2;
  logic clk_a3;
  logic clk_a4;
  logic clk_a5;
  logic clk_a6;
  logic clk_a7;
  logic clk_a8;
  logic clk_a9;
  logic clk_retired;
  logic retire;

  assign retire = slot_odd & a9_slot;

  clock_gate u_gate_a2 (.clk(clk), .en(a1_slot), .test_en(scan_en), .gclk(clk_a2));
  clock_gate u_gate_a3 (.clk(clk), .en(a2_slot), .test_en(scan_en), .gclk(clk_a3));
  clock_gate u_gate_a4 (.clk(clk), .en(a3_slot), .test_en(scan_en), .gclk(clk_a4));
  clock_gate u_gate_a5 (.clk(clk), .en(a4_slot), .test_en(scan_en), .gclk(clk_a5));
  clock_gate u_gate_a6 (.clk(clk), .en(a5_slot), .test_en(scan_en), .gclk(clk_a6));
  clock_gate u_gate_a7 (.clk(clk), .en(a6_slot), .test_en(scan_en), .gclk(clk_a7));
  clock_gate u_gate_a8 (.clk(clk), .en(a7_slot), .test_en(scan_en), .gclk(clk_a8));
  clock_gate u_gate_a9 (.clk(clk), .en(a8_slot), .test_en(scan_en), .gclk(clk_a9));
  clock_gate u_gate_retired (.clk(clk), .en(retire), .test_en(scan_en), .gclk(clk_retired));

  // Stage A2: SRAM read

  logic a2_cnp;
  logic a2_ce;
  logic a2_tracked;
  logic [7:0] a2_set;
  logic [23:0] a2_tag;
  logic [TIME_WIDTH-1:0] a2_time;
  logic [2:0] a2_port;
  logic [63:0] a2_key;
  logic [2:0] a2_match;

  always_ff @(posedge clk_a2) begin
    a2_cnp <= a1_cnp;
    a2_ce <= a1_event[EVT_CE];
    a2_tracked <= a1_event[EVT_TRACKED];
    a2_set <= a1_set;
    a2_tag <= a1_hash[31:8];
    a2_time <= a1_time;
    a2_port <= a1_port;
    a2_key <= a1_event[EVT_KEY_HI:EVT_KEY_LO];
  end

  // Compare the set with the three slots ahead while the SRAMs read
  logic [7:0] a4_set;
  logic [7:0] a6_set;
  logic [7:0] a8_set;

  assign a2_match[0] = a4_slot & (a2_set == a4_set);
  assign a2_match[1] = a6_slot & (a2_set == a6_set);
  assign a2_match[2] = a8_slot & (a2_set == a8_set);

  // Compare the set with the scrub step's as well
  logic a2_step_match;

  assign a2_step_match = a2_table & (a2_set == check_set);

  // Stage A3: tag compare and select

  logic a3_cnp;
  logic a3_ce;
  logic a3_tracked;
  logic [7:0] a3_set;
  logic [23:0] a3_tag;
  logic [TIME_WIDTH-1:0] a3_time;
  logic [2:0] a3_port;
  logic [63:0] a3_key;
  logic [2:0] a3_match;
  logic a3_step_match;

  always_ff @(posedge clk_a3) begin
    a3_cnp <= a2_cnp;
    a3_ce <= a2_ce;
    a3_tracked <= a2_tracked;
    a3_set <= a2_set;
    a3_tag <= a2_tag;
    a3_time <= a2_time;
    a3_port <= a2_port;
    a3_key <= a2_key;
    a3_match <= a2_match;
    a3_step_match <= a2_step_match;
  end

  // Compare every way beside its SRAM
  logic [7:0] a3_row_valid;
  logic [7:0] a3_row_hit;
  logic [8*24-1:0] a3_row_tag;
  logic [8*(TIME_WIDTH+1)-1:0] a3_row_age;
  logic [127:0] a3_row_entry;
  logic [63:0] a3_row_sums;

  for (genvar w = 0; w < 8; w++) begin : way
    top_way_compare #(
      .TIME_WIDTH(TIME_WIDTH)
    ) u_compare (
      .entry     (way_entry_rdata[w*128 +: 128]),
      .tag       (a3_tag),
      .event_time(a3_time),
      .valid     (a3_row_valid[w]),
      .hit       (a3_row_hit[w]),
      .stored_tag(a3_row_tag[w*24 +: 24]),
      .age       (a3_row_age[w*(TIME_WIDTH+1) +: TIME_WIDTH+1])
    );
  end

  // Select the hit way's words with an AND-OR tree
  always_comb begin
    a3_row_entry = '0;
    a3_row_sums = '0;
    for (int w = 0; w < 8; w++) begin
      a3_row_entry = a3_row_entry | (way_entry_rdata[w*128 +: 128] & {128{a3_row_hit[w]}});
      a3_row_sums = a3_row_sums | (way_sums_rdata[w*64 +: 64] & {64{a3_row_hit[w]}});
    end
  end

  // Age and compare the tags of the writes ahead, so that A4 only selects. The event just
  // ahead is in A5 and its new last time is one of two values, so both ages are formed.
  logic [TIME_WIDTH-1:0] a5_time;
  logic [23:0] a5_tag;
  logic [TIME_WIDTH-1:0] a5_stored_last_time;
  logic a5_keep_last_time;
  logic [127:0] a7_entry;
  logic [127:0] a9_entry;
  logic [TIME_WIDTH:0] a3_write_age [3];
  logic [2:0] a3_write_tag_match;
  logic [TIME_WIDTH-1:0] a3_stored_difference;
  logic [TIME_WIDTH-1:0] a3_event_difference;
  logic [TIME_WIDTH-1:0] a3_a7_difference;
  logic [TIME_WIDTH-1:0] a3_a9_difference;

  top_time_subtract #(
    .WIDTH(TIME_WIDTH)
  ) u_age_stored (
    .minuend   (a3_time),
    .subtrahend(a5_stored_last_time),
    .difference(a3_stored_difference)
  );

  top_time_subtract #(
    .WIDTH(TIME_WIDTH)
  ) u_age_event (
    .minuend   (a3_time),
    .subtrahend(a5_time),
    .difference(a3_event_difference)
  );

  top_time_subtract #(
    .WIDTH(TIME_WIDTH)
  ) u_age_a7 (
    .minuend   (a3_time),
    .subtrahend(a7_entry[ENTRY_LAST_TIME_LO +: TIME_WIDTH]),
    .difference(a3_a7_difference)
  );

  top_time_subtract #(
    .WIDTH(TIME_WIDTH)
  ) u_age_a9 (
    .minuend   (a3_time),
    .subtrahend(a9_entry[ENTRY_LAST_TIME_LO +: TIME_WIDTH]),
    .difference(a3_a9_difference)
  );

  // Rank a last time newer than the event below age zero, as the row ages do
  assign a3_write_age[0] = a5_keep_last_time ? victim_age(a3_stored_difference)
                                             : victim_age(a3_event_difference);
  assign a3_write_age[1] = victim_age(a3_a7_difference);
  assign a3_write_age[2] = victim_age(a3_a9_difference);
  assign a3_write_tag_match[0] = a3_tag == a5_tag;
  assign a3_write_tag_match[1] = a3_tag == a7_entry[ENTRY_TAG_LO +: 24];
  assign a3_write_tag_match[2] = a3_tag == a9_entry[ENTRY_TAG_LO +: 24];

  // Rank the ways of the set from physical way r(S), one pair of ways at a time, so that the
  // victim choice in A4 only reads a registered order
  logic [2:0] a3_rotation;
  logic [8*8-1:0] a3_below;

  assign a3_rotation = a3_set[2:0] ^ a3_set[5:3] ^ {1'b0, a3_set[7:6]};

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      for (int j = 0; j < 8; j++) begin
        a3_below[w*8 + j] = (3'(j) - a3_rotation) < (3'(w) - a3_rotation);
      end
    end
  end

  // Work out where the step's pending invalidation wins over the writes in flight, since the
  // writes of slots granted after the step's admission lie above it
  logic [7:0] a3_newer;
  logic [7:0] a3_invalidate;
  logic [7:0] a5_way;
  logic [7:0] a7_way;
  logic [7:0] a9_way;

  assign a3_newer = (a5_way & {8{a3_match[0] & ~overlay_above[0]}})
                  | (a7_way & {8{a3_match[1] & ~overlay_above[1]}})
                  | (a9_way & {8{a3_match[2] & (a9_table | a9_scrub) & ~overlay_above[2]}});
  assign a3_invalidate = overlay_way & ~a3_newer & {8{overlay_next & a3_step_match}};

  // Stage A4: overlay and way choice

  logic a4_cnp;
  logic a4_ce;
  logic a4_tracked;
  logic [23:0] a4_tag;
  logic [TIME_WIDTH-1:0] a4_time;
  logic [2:0] a4_port;
  logic [63:0] a4_key;
  logic [2:0] a4_match;
  logic [7:0] a4_row_valid;
  logic [7:0] a4_row_hit;
  logic [8*24-1:0] a4_row_tag;
  logic [8*(TIME_WIDTH+1)-1:0] a4_row_age;
  logic [127:0] a4_row_entry;
  logic [63:0] a4_row_sums;
  logic [3*(TIME_WIDTH+1)-1:0] a4_write_age;
  logic [2:0] a4_write_tag_match;
  logic [7:0] a4_invalidate;
  logic [8*8-1:0] a4_below;

  always_ff @(posedge clk_a4) begin
    a4_cnp <= a3_cnp;
    a4_ce <= a3_ce;
    a4_tracked <= a3_tracked;
    a4_set <= a3_set;
    a4_tag <= a3_tag;
    a4_time <= a3_time;
    a4_port <= a3_port;
    a4_key <= a3_key;
    a4_match <= a3_match;
    a4_row_valid <= a3_row_valid;
    a4_row_hit <= a3_row_hit;
    a4_row_tag <= a3_row_tag;
    a4_row_age <= a3_row_age;
    a4_row_entry <= a3_row_entry;
    a4_row_sums <= a3_row_sums;
    a4_write_age <= {a3_write_age[2], a3_write_age[1], a3_write_age[0]};
    a4_write_tag_match <= a3_write_tag_match;
    a4_invalidate <= a3_invalidate;
    a4_below <= a3_below;
  end

  // Lay the writes of the three slots ahead over the row, then choose the way
  logic [7:0] a6_way;
  logic [23:0] a6_tag;
  logic [7:0] a8_way;
  logic [127:0] a8_entry;
  logic retired_table;
  logic retired_scrub;
  logic [7:0] retired_way;
  logic [127:0] retired_entry;
  logic [63:0] retired_sums;
  logic [2:0] a4_write_active;
  logic [2:0] a4_write_valid;
  logic a4_hit;
  logic [2:0] a4_hit_source;
  logic [7:0] a4_way;
  logic a4_victim_valid;
  logic [7:0] a4_idle;
  logic [8*24-1:0] a4_tags;

  assign a4_write_active = a4_match & {retired_table | retired_scrub, 1'b1, 1'b1};
  assign a4_write_valid = {retired_table, a8_table, a6_table};

  top_way_choice #(
    .TIME_WIDTH(TIME_WIDTH)
  ) u_choice (
    .row_valid      (a4_row_valid),
    .row_hit        (a4_row_hit),
    .row_tag        (a4_row_tag),
    .row_age        (a4_row_age),
    .write_active   (a4_write_active),
    .write_mask     ({retired_way, a8_way, a6_way}),
    .write_valid    (a4_write_valid),
    .write_tag_match(a4_write_tag_match),
    .write_tag      ({retired_entry[ENTRY_TAG_LO +: 24], a8_entry[ENTRY_TAG_LO +: 24], a6_tag}),
    .write_age      (a4_write_age),
    .invalidate     (a4_invalidate),
    .rank_below     (a4_below),
    .hit            (a4_hit),
    .hit_source     (a4_hit_source),
    .way            (a4_way),
    .victim_valid   (a4_victim_valid),
    .idle           (a4_idle),
    .tags           (a4_tags)
  );

  // Check the step's one way in a scrub slot
  logic [7:0] a4_scrub_idle;
  logic [23:0] a4_scrub_tag;

  assign a4_scrub_idle = a4_idle & step_way;

  always_comb begin
    a4_scrub_tag = '0;
    for (int w = 0; w < 8; w++) begin
      a4_scrub_tag = a4_scrub_tag | (a4_tags[w*24 +: 24] & {24{step_way[w]}});
    end
  end

  // Stage A5: forwarding and event rules

  logic a5_cnp;
  logic a5_ce;
  logic a5_tracked;
  logic [7:0] a5_set;
  logic [2:0] a5_port;
  logic [63:0] a5_key;
  logic [2:0] a5_match;
  logic a5_hit;
  logic [2:0] a5_hit_source;
  logic a5_evict;
  logic [127:0] a5_row_entry;
  logic [63:0] a5_row_sums;

  always_ff @(posedge clk_a5) begin
    a5_cnp <= a4_cnp;
    a5_ce <= a4_ce;
    a5_tracked <= a4_tracked;
    a5_set <= a4_set;
    a5_tag <= a4_tag;
    a5_time <= a4_time;
    a5_port <= a4_port;
    a5_key <= a4_key;
    a5_match <= a4_match;
    a5_hit <= a4_hit;
    a5_hit_source <= a4_hit_source;
    a5_way <= a4_scrub ? a4_scrub_idle : a4_way;
    a5_evict <= a4_victim_valid;
    a5_row_entry <= a4_row_entry;
    a5_row_sums <= a4_row_sums;
  end

  // Forward by set and way, newest first: the A6 result ahead, the word in A9, the retired write
  logic [63:0] a7_sums;
  logic [63:0] a9_sums;
  logic [2:0] a5_forward;
  logic [127:0] a5_entry;
  logic [63:0] a5_sums;

  assign a5_forward[0] = a5_match[0] & a7_table & (|(a5_way & a7_way));
  assign a5_forward[1] = a5_match[1] & a9_table & (|(a5_way & a9_way));
  assign a5_forward[2] = a5_match[2] & retired_table & (|(a5_way & retired_way));

  // Give the rules the word of a hit from the write that A4 found for it. Only a hit reads the
  // stored fields, and its source is known a stage ahead, unlike the way of a victim.
  always_comb begin
    if (a5_hit_source[0]) begin
      a5_entry = a7_entry;
      a5_sums = a7_sums;
    end else if (a5_hit_source[1]) begin
      a5_entry = a9_entry;
      a5_sums = a9_sums;
    end else if (a5_hit_source[2]) begin
      a5_entry = retired_entry;
      a5_sums = retired_sums;
    end else begin
      a5_entry = a5_row_entry;
      a5_sums = a5_row_sums;
    end
  end

  // Take the evicted tag from the forwarded write, else from the row tags, which hold until the next A3
  logic [23:0] a5_row_victim_tag;
  logic [23:0] a5_forward_tag;
  logic [23:0] a5_victim_tag;

  always_comb begin
    a5_row_victim_tag = '0;
    for (int w = 0; w < 8; w++) begin
      a5_row_victim_tag = a5_row_victim_tag | (a4_row_tag[w*24 +: 24] & {24{a5_way[w]}});
    end
  end

  always_comb begin
    if (a5_forward[0]) begin
      a5_forward_tag = a7_entry[ENTRY_TAG_LO +: 24];
    end else if (a5_forward[1]) begin
      a5_forward_tag = a9_entry[ENTRY_TAG_LO +: 24];
    end else begin
      a5_forward_tag = retired_entry[ENTRY_TAG_LO +: 24];
    end
  end

  assign a5_victim_tag = (|a5_forward) ? a5_forward_tag : a5_row_victim_tag;

  // Apply the event to the entry
  logic a5_ce_valid;
  logic [TIME_WIDTH-1:0] a5_ce_time;
  logic a5_cnp_present;
  logic a5_cnp_in_order;
  logic [TIME_WIDTH-1:0] a5_cnp_time;
  logic a5_last_valid;
  logic [TIME_WIDTH-1:0] a5_last_time;
  logic [7:0] a5_n;
  logic [23:0] a5_sum_y;
  logic [31:0] a5_sum_xy;
  logic [15:0] a5_gap;
  logic a5_join;
  logic [TIME_WIDTH-1:0] a5_notify_latency;
  logic [TIME_WIDTH-1:0] a5_react_latency;

  top_entry_rules #(
    .TIME_WIDTH(TIME_WIDTH)
  ) u_rules (
    .hit             (a5_hit),
    .cnp             (a5_cnp),
    .ce              (a5_ce),
    .tracked         (a5_tracked),
    .event_time      (a5_time),
    .entry           (a5_entry),
    .sums            (a5_sums),
    .ce_valid        (a5_ce_valid),
    .ce_time         (a5_ce_time),
    .cnp_present     (a5_cnp_present),
    .cnp_in_order    (a5_cnp_in_order),
    .cnp_time        (a5_cnp_time),
    .last_valid      (a5_last_valid),
    .last_time       (a5_last_time),
    .stored_last_time(a5_stored_last_time),
    .keep_last_time  (a5_keep_last_time),
    .n               (a5_n),
    .sum_y           (a5_sum_y),
    .sum_xy          (a5_sum_xy),
    .gap             (a5_gap),
    .joined          (a5_join),
    .notify_latency  (a5_notify_latency),
    .react_latency   (a5_react_latency)
  );

  // Stage A6: sums and cut fix-up

  logic a6_cnp;
  logic a6_tracked;
  logic [TIME_WIDTH-1:0] a6_time;
  logic [2:0] a6_port;
  logic [63:0] a6_key;
  logic a6_same_entry;
  logic a6_evict;
  logic [23:0] a6_victim_tag;
  logic a6_ce_valid;
  logic [TIME_WIDTH-1:0] a6_ce_time;
  logic a6_cnp_present;
  logic a6_cnp_in_order;
  logic [TIME_WIDTH-1:0] a6_cnp_time;
  logic a6_last_valid;
  logic [TIME_WIDTH-1:0] a6_last_time;
  logic [7:0] a6_n;
  logic [23:0] a6_sum_y;
  logic [31:0] a6_sum_xy;
  logic [15:0] a6_gap;
  logic a6_join;
  logic [TIME_WIDTH-1:0] a6_notify_latency;
  logic [TIME_WIDTH-1:0] a6_react_latency;

  always_ff @(posedge clk_a6) begin
    a6_cnp <= a5_cnp;
    a6_tracked <= a5_tracked;
    a6_set <= a5_set;
    a6_tag <= a5_tag;
    a6_time <= a5_time;
    a6_port <= a5_port;
    a6_key <= a5_key;
    a6_way <= a5_way;
    a6_same_entry <= a5_hit_source[0];
    a6_evict <= a5_evict;
    a6_victim_tag <= a5_victim_tag;
    a6_ce_valid <= a5_ce_valid;
    a6_ce_time <= a5_ce_time;
    a6_cnp_present <= a5_cnp_present;
    a6_cnp_in_order <= a5_cnp_in_order;
    a6_cnp_time <= a5_cnp_time;
    a6_last_valid <= a5_last_valid;
    a6_last_time <= a5_last_time;
    a6_n <= a5_n;
    a6_sum_y <= a5_sum_y;
    a6_sum_xy <= a5_sum_xy;
    a6_gap <= a5_gap;
    a6_join <= a5_join;
    a6_notify_latency <= a5_notify_latency;
    a6_react_latency <= a5_react_latency;
  end

  // Update the sums and apply the cut of the event ahead on the same entry
  logic a8_cut;
  logic a6_previous_cut;
  logic [127:0] a6_entry;
  logic [63:0] a6_sums;
  logic [23:0] a6_threshold_times_n;
  logic [17:0] a6_mean_digits;
  logic [26:0] a6_threshold_digits;
  logic a6_cut_possible;
  logic [7:0] a6_notify_bin;
  logic [7:0] a6_react_bin;

  assign a6_previous_cut = a6_same_entry & a8_cut;

  top_entry_update #(
    .TIME_WIDTH(TIME_WIDTH)
  ) u_entry (
    .cnp               (a6_cnp),
    .tracked           (a6_tracked),
    .previous_cut      (a6_previous_cut),
    .tag               (a6_tag),
    .event_time        (a6_time),
    .ce_valid          (a6_ce_valid),
    .ce_time           (a6_ce_time),
    .cnp_present       (a6_cnp_present),
    .cnp_in_order      (a6_cnp_in_order),
    .cnp_time          (a6_cnp_time),
    .last_valid        (a6_last_valid),
    .last_time         (a6_last_time),
    .n                 (a6_n),
    .sum_y             (a6_sum_y),
    .sum_xy            (a6_sum_xy),
    .gap               (a6_gap),
    .notify_latency    (a6_notify_latency),
    .react_latency     (a6_react_latency),
    .cut_threshold     (cut_threshold),
    .cut_min_samples   (cut_min_samples),
    .notify_shift      (notify_shift),
    .react_shift       (react_shift),
    .entry             (a6_entry),
    .sums              (a6_sums),
    .threshold_times_n (a6_threshold_times_n),
    .mean_digits       (a6_mean_digits),
    .threshold_digits  (a6_threshold_digits),
    .cut_possible      (a6_cut_possible),
    .notify_bin        (a6_notify_bin),
    .react_bin         (a6_react_bin)
  );

  // Stage A7: slope rows

  logic [7:0] a7_set;
  logic [TIME_WIDTH-1:0] a7_time;
  logic [2:0] a7_port;
  logic [63:0] a7_key;
  logic a7_evict;
  logic [23:0] a7_victim_tag;
  logic [23:0] a7_threshold_times_n;
  logic [17:0] a7_mean_digits;
  logic [26:0] a7_threshold_digits;
  logic a7_cut_possible;
  logic a7_join;
  logic [7:0] a7_notify_bin;
  logic [7:0] a7_react_bin;
  logic [TIME_WIDTH-1:0] a7_notify_latency;
  logic [TIME_WIDTH-1:0] a7_react_latency;

  always_ff @(posedge clk_a7) begin
    a7_set <= a6_set;
    a7_time <= a6_time;
    a7_port <= a6_port;
    a7_key <= a6_key;
    a7_way <= a6_way;
    a7_evict <= a6_evict;
    a7_victim_tag <= a6_victim_tag;
    a7_entry <= a6_entry;
    a7_sums <= a6_sums;
    a7_threshold_times_n <= a6_threshold_times_n;
    a7_mean_digits <= a6_mean_digits;
    a7_threshold_digits <= a6_threshold_digits;
    a7_cut_possible <= a6_cut_possible;
    a7_join <= a6_join;
    a7_notify_bin <= a6_notify_bin;
    a7_react_bin <= a6_react_bin;
    a7_notify_latency <= a6_notify_latency;
    a7_react_latency <= a6_react_latency;
  end

  // Reduce the slope test to two rows
  logic [47:0] a7_slope_sum;
  logic [47:0] a7_slope_carry;

  top_slope_test u_slope (
    .sum_xy            (a7_sums[SUMS_XY_LO +: 32]),
    .sum_y             (a7_sums[SUMS_Y_LO +: 24]),
    .threshold_times_n (a7_threshold_times_n),
    .mean_digits       (a7_mean_digits),
    .threshold_digits  (a7_threshold_digits),
    .sum               (a7_slope_sum),
    .carry             (a7_slope_carry)
  );

  // Announce the histogram read of the next cycle for every join and every possible cut, so
  // that the histogram controls come from registers; whether the event cuts is known in A8
  assign hist_read = a7_table & (a7_join | a7_cut_possible);
  assign hist_read_id = ~a7_join;
  assign hist_read_bin = a7_join ? a7_notify_bin : a7_react_bin;

  // Stage A8: slope sign, records

  logic [TIME_WIDTH-1:0] a8_time;
  logic [2:0] a8_port;
  logic [63:0] a8_key;
  logic a8_evict;
  logic [23:0] a8_victim_tag;
  logic [63:0] a8_sums;
  logic a8_cut_possible;
  logic a8_join;
  logic [7:0] a8_notify_bin;
  logic [7:0] a8_react_bin;
  logic [TIME_WIDTH-1:0] a8_notify_latency;
  logic [TIME_WIDTH-1:0] a8_react_latency;
  logic [47:0] a8_slope_sum;
  logic [47:0] a8_slope_carry;

  always_ff @(posedge clk_a8) begin
    a8_set <= a7_set;
    a8_time <= a7_time;
    a8_port <= a7_port;
    a8_key <= a7_key;
    a8_way <= a7_way;
    a8_evict <= a7_evict;
    a8_victim_tag <= a7_victim_tag;
    a8_entry <= a7_entry;
    a8_sums <= a7_sums;
    a8_cut_possible <= a7_cut_possible;
    a8_join <= a7_join;
    a8_notify_bin <= a7_notify_bin;
    a8_react_bin <= a7_react_bin;
    a8_notify_latency <= a7_notify_latency;
    a8_react_latency <= a7_react_latency;
    a8_slope_sum <= a7_slope_sum;
    a8_slope_carry <= a7_slope_carry;
  end

  // Decide the cut from the sign of the slope test
  logic [47:0] a8_slope_total;

  top_prefix_adder #(
    .WIDTH(48)
  ) u_slope_add (
    .a       (a8_slope_sum),
    .b       (a8_slope_carry),
    .carry_in(1'b0),
    .sum     (a8_slope_total)
  );

  assign a8_cut = a8_table & a8_cut_possible & ~a8_slope_total[47];

  // Clear the pending CNP on a cut
  logic [127:0] a8_write_entry;

  always_comb begin
    a8_write_entry = a8_entry;
    a8_write_entry[ENTRY_CNP_VALID] = a8_entry[ENTRY_CNP_VALID] & ~a8_cut;
  end

  // Read the histogram bin of a join or a cut
  assign hist_update = a8_table & (a8_join | a8_cut);
  assign hist_id = ~a8_join;
  assign hist_bin = a8_join ? a8_notify_bin : a8_react_bin;

  // Form the record of the event; it makes one at most
  logic a8_record_valid;
  logic [127:0] a8_record;
  logic [3:0] a8_record_type;
  logic [23:0] a8_record_value;
  logic [7:0] a8_record_index;
  logic [63:0] a8_record_data;

  assign a8_record_valid = a8_table & (a8_evict | a8_join | a8_cut);

  always_comb begin
    if (a8_evict) begin
      a8_record_type = REC_EVICTION;
      a8_record_value = a8_victim_tag;
      a8_record_index = a8_set;
      a8_record_data = '0;
    end else if (a8_join) begin
      a8_record_type = REC_JOIN;
      a8_record_value = 24'(a8_notify_latency);
      a8_record_index = '0;
      a8_record_data = a8_key;
    end else begin
      a8_record_type = REC_RATE_CUT;
      a8_record_value = 24'(a8_react_latency);
      a8_record_index = a8_sums[SUMS_N_LO +: 8];
      a8_record_data = a8_key;
    end
  end

  assign a8_record = {a8_record_type, 1'b0, a8_port, 24'(a8_time), a8_record_value, a8_record_index, a8_record_data};

  // Stage A9: SRAM write

  logic a9_record_valid;

  always_ff @(posedge clk_a9) begin
    a9_way <= a8_way;
    a9_entry <= a8_write_entry & {128{a8_table}};
    a9_sums <= a8_sums & {64{a8_table}};
    record <= a8_record;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a9_record_valid <= 1'b0;
    end else begin
      a9_record_valid <= a8_record_valid;
    end
  end

  assign record_valid = a9_record_valid;

  // Keep the last write for the two cycles that follow it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retired_table <= 1'b0;
      retired_scrub <= 1'b0;
    end else if (slot_odd) begin
      retired_table <= a9_table;
      retired_scrub <= a9_scrub;
    end
  end

  always_ff @(posedge clk_retired) begin
    retired_way <= a9_way;
    retired_entry <= a9_entry;
    retired_sums <= a9_sums;
  end

  // Scrub step

  logic step_eviction;
  logic [7:0] step_evict_set;
  logic [23:0] step_evict_tag;
  logic [TIME_WIDTH-1:0] step_evict_time;
  logic [7:0] step_read;
  logic [7:0] step_invalidate;

  top_scrub_step #(
    .TIME_WIDTH   (TIME_WIDTH),
    .STEP_INTERVAL(STEP_INTERVAL)
  ) u_step (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .slot_odd           (slot_odd),
    .sweep_active       (sweep_active),
    .tc                 (tc),
    .eviction_queued    (eviction_queued),
    .a4_table           (a4_table),
    .a4_set             (a4_set),
    .a5_table           (a5_table),
    .a5_way             (a5_way),
    .a5_tag             (a5_tag),
    .a5_time            (a5_time),
    .a5_stored_last_time(a5_stored_last_time),
    .a5_keep_last_time  (a5_keep_last_time),
    .a6_table           (a6_table),
    .a6_set             (a6_set),
    .a7_table           (a7_table),
    .a7_way             (a7_way),
    .a7_entry           (a7_entry),
    .a8_slot            (a8_slot),
    .a8_table           (a8_table),
    .a8_way             (a8_way),
    .a8_set             (a8_set),
    .a9_table           (a9_table),
    .a9_scrub           (a9_scrub),
    .a9_way             (a9_way),
    .a9_entry           (a9_entry),
    .way_entry_rdata    (way_entry_rdata),
    .fallback_request   (scrub_request),
    .fallback_scrub     (scrub_slot),
    .step_set           (step_set),
    .step_way           (step_way),
    .step_time          (step_time),
    .check_set          (check_set),
    .read_next          (step_read),
    .invalidate_next    (step_invalidate),
    .overlay_next       (overlay_next),
    .overlay_way        (overlay_way),
    .overlay_above      (overlay_above),
    .evict_valid        (step_eviction),
    .evict_set          (step_evict_set),
    .evict_tag          (step_evict_tag),
    .evict_time         (step_evict_time)
  );

  // Hand an eviction of the step, at its decision or in its scrub slot's A4, to the side queue
  assign scrub_evict_valid = step_eviction | (a4_scrub & (|a4_scrub_idle));
  assign scrub_evict_tag = a4_scrub ? a4_scrub_tag : step_evict_tag;
  assign scrub_evict_set = a4_scrub ? a4_set : step_evict_set;
  assign scrub_evict_time = 24'(a4_scrub ? a4_time : step_evict_time);

  // SRAM ports

  // Drive every SRAM pin from a register, because the controls cross the whole band. The
  // controls of the next cycle are worked out here: the read of the slot in A1 falls on the
  // next even cycle, the write of the slot in A8 on the next odd one beside the step's read or
  // invalidation of another way, and the sweep takes every cycle until it ends. Each way has
  // its own address, because the step uses one way at another set than the event write. The
  // enable also gates the way pair's SRAM clocks, so an access left out of it is lost.
  logic [7:0] next_write_ways;
  logic [7:0] next_enable;
  logic [7:0] next_write;
  logic [7:0] next_address [8];
  logic [7:0] step_address;
  logic next_write_data;
  logic [127:0] next_entry_wdata;
  logic [63:0] next_sums_wdata;
  logic wdata_load;
  logic clk_wdata_west;
  logic clk_wdata_east;

  assign next_write_ways = a8_way & {8{a8_slot}};
  assign next_enable = {8{next_sweep_active | a1_slot}} | next_write_ways | step_read | step_invalidate;
  assign next_write = {8{next_sweep_active}} | next_write_ways | step_invalidate;
  assign step_address = (|step_read) ? step_set : check_set;

  for (genvar w = 0; w < 8; w++) begin : address
    always_comb begin
      if (next_sweep_active) begin
        next_address[w] = next_sweep_address;
      end else if (slot_odd) begin
        next_address[w] = a1_set;
      end else if (step_read[w] || step_invalidate[w]) begin
        next_address[w] = step_address;
      end else begin
        next_address[w] = a8_set;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        way_address[w*8 +: 8] <= '0;
      end else begin
        way_address[w*8 +: 8] <= next_address[w];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      way_enable <= '1;
      way_write <= '1;
    end else begin
      way_enable <= next_enable;
      way_write <= next_write;
    end
  end

  // Zero the write data for the sweep, which also runs in reset, and for a scrub slot
  assign next_write_data = a8_table & ~next_sweep_active;
  assign next_entry_wdata = a8_write_entry & {128{next_write_data}};
  assign next_sums_wdata = a8_sums & {64{next_write_data}};
  assign wdata_load = a8_slot | next_sweep_active;

  clock_gate u_gate_wdata_west (.clk(clk), .en(wdata_load), .test_en(scan_en), .gclk(clk_wdata_west));
  clock_gate u_gate_wdata_east (.clk(clk), .en(wdata_load), .test_en(scan_en), .gclk(clk_wdata_east));

  always_ff @(posedge clk_wdata_west) begin
    way_entry_wdata_west <= next_entry_wdata;
    way_sums_wdata_west <= next_sums_wdata;
  end

  always_ff @(posedge clk_wdata_east) begin
    way_entry_wdata_east <= next_entry_wdata;
    way_sums_wdata_east <= next_sums_wdata;
  end

  // Give each way its own valid bit, which is 0 for the step's invalidation. The other bits of
  // an invalidated word are left to the event write beside it, because nothing reads them.
  always_ff @(posedge clk) begin
    way_entry_valid <= {8{next_write_data & a8_write_entry[ENTRY_VALID]}} & ~step_invalidate;
  end

  // Checks

  // Events read on even cycles and write on odd ones; only the step reads on an odd cycle
  assert property (@(posedge clk) disable iff (!rst_n || sweep_active) (|way_write) |-> slot_odd);
  assert property (@(posedge clk) disable iff (!rst_n || sweep_active)
                   (slot_odd && (|(way_enable & ~way_write))) |-> $onehot(way_enable & ~way_write));

  // Every way is read at A2 and the chosen ways are written at A9. The sweep is part of the
  // sampled condition, not of disable iff, which some simulators evaluate after the edge that
  // ends the sweep.
  assert property (@(posedge clk) disable iff (!rst_n)
                   (!sweep_active && a2_slot) |-> way_enable == 8'hFF && way_write == 8'h00);
  assert property (@(posedge clk) disable iff (!rst_n)
                   (!sweep_active && a9_slot) |-> (way_enable & a9_way) == a9_way && (way_write & a9_way) == a9_way
                                                  && way_entry_wdata_west == a9_entry
                                                  && way_entry_wdata_east == a9_entry
                                                  && way_sums_wdata_west == a9_sums
                                                  && way_sums_wdata_east == a9_sums);

  // The step's access never falls on the way that an event writes beside it
  assert property (@(posedge clk) disable iff (!rst_n) !(|((step_read | step_invalidate) & next_write_ways)));

  // An event hits one way at most and writes exactly one
  assert property (@(posedge clk) disable iff (!rst_n)
                   a4_table |-> ((u_choice.hits & (u_choice.hits - 8'd1)) == 8'd0));
  assert property (@(posedge clk) disable iff (!rst_n)
                   a9_table |-> (a9_way != 8'd0 && (a9_way & (a9_way - 8'd1)) == 8'd0));

  // A hit takes its word from the same write as forwarding by set and way
  assert property (@(posedge clk) disable iff (!rst_n)
                   (a5_table && a5_hit) |-> a5_hit_source == {a5_forward[2] & ~a5_forward[1] & ~a5_forward[0],
                                                              a5_forward[1] & ~a5_forward[0], a5_forward[0]});

  // An event makes one record at most
  assert property (@(posedge clk) disable iff (!rst_n)
                   a8_table |-> !(a8_evict && (a8_join || a8_cut)) && !(a8_join && a8_cut));

endmodule
