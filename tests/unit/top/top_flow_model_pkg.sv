// Flow table reference model

package top_flow_model_pkg;

  import cnla_pkg::*;

  typedef struct {
    bit valid;
    bit [23:0] tag;
    bit ce_valid;
    longint ce_time;
    bit cnp_valid;
    longint cnp_time;
    bit last_valid;
    longint last_time;
    int n;
    longint sum_y;
    longint sum_xy;
  } flow_t;

  typedef struct {
    bit [23:0] tag;
    bit [7:0] set;
    longint time_value;
  } scrub_t;

  // Physical way of rank i in set S, starting from r(S)
  function automatic int rotation(bit [7:0] set);
    return int'(set[2:0] ^ set[5:3] ^ {1'b0, set[7:6]});
  endfunction

  function automatic int physical_way(bit [7:0] set, int rank);
    return (rank + rotation(set)) % 8;
  endfunction

  function automatic int rank_of(bit [7:0] set, int way);
    return (way - rotation(set) + 8) % 8;
  endfunction

  // CRC-32 of a key fed from bit 63 down, preset to all ones
  function automatic bit [31:0] crc32(bit [63:0] key);
    bit [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = 63; i >= 0; i--) begin
      if (crc[31] ^ key[i]) begin
        crc = (crc << 1) ^ 32'h04C1_1DB7;
      end else begin
        crc = crc << 1;
      end
    end
    return crc;
  endfunction

  // The same over nine bytes, for the published check value
  function automatic bit [31:0] crc32_bytes(bit [71:0] bytes);
    bit [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = 71; i >= 0; i--) begin
      if (crc[31] ^ bytes[i]) begin
        crc = (crc << 1) ^ 32'h04C1_1DB7;
      end else begin
        crc = crc << 1;
      end
    end
    return crc;
  endfunction

  function automatic bit [127:0] make_record(bit [3:0] kind, bit [2:0] port, longint t, longint value,
                                             bit [7:0] index, bit [63:0] data);
    return {kind, 1'b0, port, 24'(t), 24'(value), index, data};
  endfunction

  function automatic bit [127:0] pack_entry(flow_t f);
    bit [127:0] word;
    word = '0;
    word[ENTRY_VALID] = f.valid;
    word[ENTRY_TAG_LO +: 24] = f.tag;
    word[ENTRY_CE_VALID] = f.ce_valid;
    word[ENTRY_CE_TIME_LO +: 24] = 24'(f.ce_time);
    word[ENTRY_CNP_VALID] = f.cnp_valid;
    word[ENTRY_CNP_TIME_LO +: 24] = 24'(f.cnp_time);
    word[ENTRY_LAST_VALID] = f.last_valid;
    word[ENTRY_LAST_TIME_LO +: 24] = 24'(f.last_time);
    return word;
  endfunction

  function automatic bit [63:0] pack_sums(flow_t f);
    return {8'(f.n), 24'(f.sum_y), 32'(f.sum_xy)};
  endfunction

  // Events applied one at a time in grant order, as the rules read for a single event
  class flow_model #(
    int TIME_WIDTH = 24
  );

    localparam longint TIME_RANGE = longint'(1) << TIME_WIDTH;
    localparam longint AGE_LIMIT = TIME_RANGE / 16;
    localparam longint IDLE_LIMIT = TIME_RANGE / 2;
    localparam longint NEGATIVE_LIMIT = TIME_RANGE / 8 * 7;

    flow_t table_model [256][8];
    bit [127:0] expected_records [$];
    bit [8:0] expected_hist [$];
    scrub_t expected_scrubs [$];
    int last_set;
    int last_way;
    int errors;
    bit [15:0] cut_threshold;
    bit [7:0] cut_min_samples;
    bit [3:0] notify_shift;
    bit [3:0] react_shift;

    function new();
      for (int s = 0; s < 256; s++) begin
        for (int w = 0; w < 8; w++) begin
          table_model[s][w] = '{default: 0};
        end
      end
      last_set = 0;
      last_way = 0;
      errors = 0;
      cut_threshold = 16'h0100;
      cut_min_samples = 8'd8;
      notify_shift = 4'd6;
      react_shift = 4'd6;
    endfunction

    function longint diff(longint t, longint earlier);
      return (t - earlier) & (TIME_RANGE - 1);
    endfunction

    function bit negative(longint d);
      return d > NEGATIVE_LIMIT;
    endfunction

    function bit [7:0] bin_of(longint latency, int shift);
      longint shifted;
      shifted = latency >> shift;
      return (shifted > 255) ? 8'hFF : 8'(shifted);
    endfunction

    // Apply a configuration event to the top registers
    function void configure(bit [15:0] address, bit [47:0] value);
      if (address == REG_CUT_THRESHOLD) begin
        cut_threshold = value[15:0];
      end
      if (address == REG_CUT_MIN_SAMPLES) begin
        cut_min_samples = value[7:0];
      end
      if (address == REG_HIST_SHIFT) begin
        notify_shift = value[3:0];
        react_shift = value[11:8];
      end
    endfunction

    // Apply one event; its records and histogram updates are queued in order
    function void apply_event(bit is_cnp, bit ce, bit tracked, longint t, bit [63:0] key, bit [2:0] port);
      bit [31:0] hash;
      bit [7:0] set;
      bit [23:0] tag;
      int way;
      int hits;
      flow_t f;
      longint d;
      longint best_age;
      int min_samples;
      hash = crc32(key);
      set = hash[7:0];
      tag = hash[31:8];
      way = -1;
      hits = 0;
      for (int w = 0; w < 8; w++) begin
        if (table_model[set][w].valid && table_model[set][w].tag == tag) begin
          way = w;
          hits++;
        end
      end
      if (hits > 1) begin
        errors++;
      end

      // Allocate on a miss: the free way of lowest rank first, else the oldest last time, the
      // lowest rank on a tie, where a last time newer than the event ranks below one at the
      // event's own time
      if (way < 0) begin
        for (int i = 7; i >= 0; i--) begin
          if (!table_model[set][physical_way(set, i)].valid) begin
            way = physical_way(set, i);
          end
        end
        if (way < 0) begin
          best_age = -2;
          for (int i = 0; i < 8; i++) begin
            int w;
            w = physical_way(set, i);
            d = diff(t, table_model[set][w].last_time);
            if (negative(d)) begin
              d = -1;
            end
            if (d > best_age) begin
              best_age = d;
              way = w;
            end
          end
          expected_records.push_back(make_record(REC_EVICTION, port, t, table_model[set][way].tag, set, '0));
        end
        f = '{default: 0};
        f.valid = 1'b1;
        f.tag = tag;
        f.last_time = t;
        f.last_valid = !is_cnp;
      end else begin
        f = table_model[set][way];

        // Expire old CE and CNP times
        d = diff(t, f.ce_time);
        if (f.ce_valid && d > AGE_LIMIT && !negative(d)) begin
          f.ce_valid = 1'b0;
        end
        d = diff(t, f.cnp_time);
        if (f.cnp_valid && d > AGE_LIMIT && !negative(d)) begin
          f.cnp_valid = 1'b0;
        end

        if (!is_cnp) begin
          d = diff(t, f.last_time);
          if (f.last_valid && negative(d)) begin
            // Out of order: no sample, the newer time stays
          end else begin
            if (tracked && f.last_valid && f.n < 255) begin
              f.n++;
              f.sum_y += (d > 65535) ? 65535 : d;
              f.sum_xy += f.n * ((d > 65535) ? 65535 : d);
            end
            f.last_time = t;
            f.last_valid = 1'b1;
          end
        end
      end

      if (!is_cnp) begin
        if (ce && !f.ce_valid) begin
          f.ce_valid = 1'b1;
          f.ce_time = t;
        end

        // Test the slope after the sample, for a data event stamped after the pending CNP
        min_samples = (cut_min_samples < 2) ? 2 : cut_min_samples;
        if (tracked && f.cnp_valid && !negative(diff(t, f.cnp_time)) && f.n >= min_samples) begin
          longint n;
          longint sx;
          longint left;
          longint right;
          n = f.n;
          sx = n * (n + 1) / 2;
          left = 3072 * (n * f.sum_xy - sx * f.sum_y);
          right = longint'(cut_threshold) * n * n * (n * n - 1);
          if (left > right) begin
            d = diff(t, f.cnp_time);
            expected_records.push_back(make_record(REC_RATE_CUT, port, t, d, 8'(f.n), key));
            expected_hist.push_back({1'b1, bin_of(d, react_shift)});
            f.cnp_valid = 1'b0;
          end
        end
      end else begin
        d = diff(t, f.ce_time);
        if (f.ce_valid && !negative(d)) begin
          expected_records.push_back(make_record(REC_JOIN, port, t, d, 8'd0, key));
          expected_hist.push_back({1'b0, bin_of(d, notify_shift)});
          f.ce_valid = 1'b0;
        end
        if (!f.cnp_valid) begin
          f.cnp_valid = 1'b1;
          f.cnp_time = t;
          f.n = 0;
          f.sum_y = 0;
          f.sum_xy = 0;
        end
      end

      table_model[set][way] = f;
      last_set = set;
      last_way = way;
    endfunction

    // Check one way for the scrubber at time t: an idle way is invalidated and gives one
    // eviction record, and a last time newer than t is not idle
    function bit apply_step(bit [7:0] set, int way, longint t);
      scrub_t s;
      longint d;
      d = diff(t, table_model[set][way].last_time);
      if (table_model[set][way].valid && d > IDLE_LIMIT && !negative(d)) begin
        s.set = set;
        s.tag = table_model[set][way].tag;
        s.time_value = t;
        expected_scrubs.push_back(s);
        table_model[set][way] = '{default: 0};
        return 1'b1;
      end
      return 1'b0;
    endfunction

  endclass

endpackage
