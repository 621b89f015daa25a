// CNLA reference model

package cnla_model_pkg;

  localparam bit [1:0] KIND_DATA = 2'b00;
  localparam bit [1:0] KIND_CNP = 2'b01;
  localparam bit [1:0] KIND_CONFIG = 2'b10;

  localparam bit [3:0] RECORD_JOIN = 4'd1;
  localparam bit [3:0] RECORD_CUT = 4'd2;
  localparam bit [3:0] RECORD_EVICTION = 4'd3;
  localparam bit [3:0] RECORD_HISTOGRAM = 4'd4;
  localparam bit [3:0] RECORD_DROP = 4'd5;

  localparam bit [23:0] TIME_MASK = 24'hFF_FFFF;
  localparam int unsigned NEGATIVE_LIMIT = 14680064;
  localparam int unsigned EXPIRY_LIMIT = 1048576;
  localparam int unsigned GAP_LIMIT = 65535;
  localparam int unsigned IDLE_LIMIT = 8388608;

  // Scrubber pacing: a start every STEP_INTERVAL cycles, the first that long after the sweep
  localparam int STEP_INTERVAL = 2040;
  localparam int STEPS_PER_ROUND = 2048;

  // Physical way of rank 0 in a set
  function automatic int rank_base(int set);
    bit [7:0] s;
    s = set[7:0];
    return int'(s[2:0] ^ s[5:3] ^ {1'b0, s[7:6]});
  endfunction

  function automatic int physical_way(int set, int rank);
    return (rank + rank_base(set)) % 8;
  endfunction

  // Set and rank that step n checks
  function automatic int step_set(longint step);
    return int'((step / 8) % 256);
  endfunction

  function automatic int step_rank(longint step);
    return int'(step % 8);
  endfunction

  // Pack a record word
  function automatic bit [127:0] record_word(bit [3:0] kind, bit [2:0] port, bit [23:0] time_value,
                                             bit [23:0] field_a, bit [7:0] field_b, bit [63:0] low);
    return {kind, 1'b0, port, time_value, field_a, field_b, low};
  endfunction

  // Hash a flow key
  function automatic bit [31:0] key_hash(bit [63:0] key);
    bit [31:0] crc;
    bit feedback;
    crc = 32'hFFFF_FFFF;
    for (int i = 63; i >= 0; i--) begin
      feedback = crc[31] ^ key[i];
      crc = {crc[30:0], 1'b0};
      if (feedback) crc = crc ^ 32'h04C1_1DB7;
    end
    return crc;
  endfunction

  function automatic bit [23:0] time_difference(bit [23:0] now, bit [23:0] earlier);
    return (now - earlier) & TIME_MASK;
  endfunction

  function automatic bit is_negative(bit [23:0] difference);
    return difference > NEGATIVE_LIMIT;
  endfunction

  function automatic bit [31:0] add_saturated(bit [31:0] total, bit [31:0] amount);
    bit [32:0] sum;
    sum = {1'b0, total} + {1'b0, amount};
    return sum[32] ? 32'hFFFF_FFFF : sum[31:0];
  endfunction

  // Whether a frame is taken around one core reset, by the receive edges of its first and last transfers. The
  // partition sees the reset from the edge after first_edge_after, the first receive edge after core_rst_n falls,
  // until the edge before release_edge, and a frame's register write is made two edges after its last transfer.
  function automatic bit taken_around_core_reset(longint first_edge, longint last_edge,
                                                 longint first_edge_after, longint release_edge);
    return last_edge <= first_edge_after - 2 || first_edge >= release_edge;
  endfunction

  // Event as the partition forms it
  class port_event;
    bit [1:0] kind = KIND_DATA;
    bit ce = 0;
    bit tracked = 0;
    bit [19:0] drops = 0;
    bit [63:0] key = 0;
    int port = 0;

    function string describe();
      string name;
      case (kind)
        KIND_DATA: name = $sformatf("data%s%s", ce ? " ce" : "", tracked ? " tracked" : "");
        KIND_CNP: name = $sformatf("cnp%s", tracked ? " tracked" : "");
        default: name = "config";
      endcase
      return $sformatf("%s key %016h", name, key);
    endfunction
  endclass

  // Partition parser and tracking filter
  class port_parser;
    bit enable[4];
    bit [31:0] rp_addr[4];
    bit [31:0] np_addr[4];
    bit [23:0] rp_qpn[4];
    bit [23:0] np_qpn[4];

    function new();
      reset();
    endfunction

    function void reset();
      for (int e = 0; e < 4; e++) begin
        enable[e] = 0;
        rp_addr[e] = 0;
        np_addr[e] = 0;
        rp_qpn[e] = 0;
        np_qpn[e] = 0;
      end
    endfunction

    function void write(bit [15:0] address, bit [47:0] value);
      int e;
      if (address > 16'h000F) return;
      e = address[3:2];
      case (address[1:0])
        2'd0: rp_addr[e] = value[31:0];
        2'd1: np_addr[e] = value[31:0];
        2'd2: begin
          rp_qpn[e] = value[47:24];
          np_qpn[e] = value[23:0];
        end
        default: enable[e] = value[0];
      endcase
    endfunction

    function bit [31:0] word_at(byte unsigned bytes[$], int offset);
      return {bytes[offset], bytes[offset + 1], bytes[offset + 2], bytes[offset + 3]};
    endfunction

    // Classify one committed frame, or return null when it gives no event. A configuration frame writes its
    // register only if commit is 1.
    function port_event parse(byte unsigned bytes[$], bit error, bit commit = 1);
      int length;
      int l3;
      int udp;
      int bth;
      bit [15:0] ethertype;
      bit [1:0] ecn;
      bit [31:0] source;
      bit [31:0] destination;
      bit [7:0] opcode;
      bit [23:0] queue_pair;
      int matched;
      port_event result;

      length = bytes.size();
      if (error || length < 18) return null;
      ethertype = {bytes[12], bytes[13]};
      l3 = 14;

      // Step over one customer or service tag. A second tag of either kind is not an IP Ethertype.
      if (ethertype == 16'h8100 || ethertype == 16'h88A8) begin
        ethertype = {bytes[16], bytes[17]};
        l3 = 18;
      end

      // Check the network header
      if (ethertype == 16'h0800) begin
        udp = l3 + 20;
        if (length < udp + 8 + 12) return null;
        if (bytes[l3] != 8'h45 || bytes[l3 + 9] != 8'd17) return null;
        ecn = bytes[l3 + 1][1:0];
        source = word_at(bytes, l3 + 12);
        destination = word_at(bytes, l3 + 16);
      end else if (ethertype == 16'h86DD) begin
        udp = l3 + 40;
        if (length < udp + 8 + 12) return null;
        if (bytes[l3][7:4] != 4'd6 || bytes[l3 + 6] != 8'd17) return null;
        ecn = bytes[l3 + 1][5:4];
        source = word_at(bytes, l3 + 8) ^ word_at(bytes, l3 + 12) ^ word_at(bytes, l3 + 16) ^ word_at(bytes, l3 + 20);
        destination = word_at(bytes, l3 + 24) ^ word_at(bytes, l3 + 28) ^ word_at(bytes, l3 + 32) ^ word_at(bytes, l3 + 36);
      end else begin
        return null;
      end

      // Check the transport header
      if ({bytes[udp + 2], bytes[udp + 3]} != 16'd4791) return null;
      bth = udp + 8;
      opcode = bytes[bth];
      queue_pair = {bytes[bth + 5], bytes[bth + 6], bytes[bth + 7]};

      result = new();
      if (opcode == 8'h81) begin
        matched = -1;
        for (int e = 3; e >= 0; e--) begin
          if (enable[e] && source == np_addr[e] && destination == rp_addr[e] && queue_pair == rp_qpn[e]) matched = e;
        end
        result.kind = KIND_CNP;
        result.tracked = matched >= 0;
        result.key = {destination, source ^ (matched >= 0 ? {8'h00, np_qpn[matched]} : 32'h0)};
        return result;
      end

      if (opcode == 8'hC0) begin
        if (length < bth + 20) return null;
        result.kind = KIND_CONFIG;
        result.key = {bytes[bth + 12], bytes[bth + 13], bytes[bth + 14], bytes[bth + 15], bytes[bth + 16],
                      bytes[bth + 17], bytes[bth + 18], bytes[bth + 19]};
        if (commit) write(result.key[63:48], result.key[47:0]);
        return result;
      end

      matched = -1;
      for (int e = 3; e >= 0; e--) begin
        if (enable[e] && source == rp_addr[e] && destination == np_addr[e] && queue_pair == np_qpn[e]) matched = e;
      end
      if (ecn != 2'b11 && matched < 0) return null;
      result.kind = KIND_DATA;
      result.ce = ecn == 2'b11;
      result.tracked = matched >= 0;
      result.key = {source, destination ^ (matched >= 0 ? {8'h00, np_qpn[matched]} : 32'h0)};
      return result;
    endfunction
  endclass

  typedef struct {
    bit valid;
    bit [23:0] tag;
    bit ce_valid;
    bit [23:0] ce_time;
    bit cnp_valid;
    bit [23:0] cnp_time;
    bit last_valid;
    bit [23:0] last_time;
    bit [7:0] n;
    bit [23:0] sum_y;
    bit [31:0] sum_xy;
  } flow_entry_t;

  // Record the model expects, with what it adds to a histogram
  class model_record;
    bit [127:0] word;
    int histogram_id = -1;
    int bin;
  endclass

  // Flow table, histograms, registers and drop totals of the top
  class flow_model;
    flow_entry_t ways[256][8];
    bit [31:0] histogram[2][256];
    bit [31:0] drop_total[8];
    bit [15:0] cut_threshold;
    bit [7:0] cut_min_samples;
    bit [3:0] notification_shift;
    bit [3:0] reaction_shift;
    bit [2:0] readout_request;

    function new();
      reset();
    endfunction

    function void reset();
      flow_entry_t empty;
      empty = '{default: 0};
      foreach (ways[s, w]) ways[s][w] = empty;
      foreach (histogram[h, b]) histogram[h][b] = 0;
      foreach (drop_total[p]) drop_total[p] = 0;
      cut_threshold = 16'h0100;
      cut_min_samples = 8'd8;
      notification_shift = 4'd6;
      reaction_shift = 4'd6;
      readout_request = 0;
    endfunction

    function flow_model copy();
      flow_model other;
      other = new();
      other.ways = ways;
      other.histogram = histogram;
      other.drop_total = drop_total;
      other.cut_threshold = cut_threshold;
      other.cut_min_samples = cut_min_samples;
      other.notification_shift = notification_shift;
      other.reaction_shift = reaction_shift;
      return other;
    endfunction

    function int histogram_bin(bit [23:0] latency, bit [3:0] shift);
      bit [23:0] shifted;
      shifted = latency >> shift;
      return shifted > 255 ? 255 : int'(shifted);
    endfunction

    function void count(int id, int bin);
      histogram[id][bin] = add_saturated(histogram[id][bin], 1);
    endfunction

    function bit expired(bit [23:0] now, bit [23:0] stamp);
      bit [23:0] age;
      age = time_difference(now, stamp);
      return age > EXPIRY_LIMIT && !is_negative(age);
    endfunction

    function bit cut_due(const ref flow_entry_t entry, input bit [23:0] t);
      longint n;
      longint sum_x;
      longint left;
      longint right;
      int minimum;
      minimum = cut_min_samples < 2 ? 2 : int'(cut_min_samples);
      n = entry.n;
      if (!entry.cnp_valid || n < minimum) return 0;
      if (is_negative(time_difference(t, entry.cnp_time))) return 0;
      sum_x = n * (n + 1) / 2;
      left = 3072 * (n * longint'(entry.sum_xy) - sum_x * longint'(entry.sum_y));
      right = longint'(cut_threshold) * n * n * (n * n - 1);
      return left > right;
    endfunction

    // Apply one granted event, adding its records to out and counting its histogram bin
    function void process(port_event event_in, bit [23:0] t, ref model_record out[$]);
      bit [31:0] hash;
      int set;
      bit [23:0] tag;
      int way;
      bit hit;
      flow_entry_t entry;
      bit [23:0] age;
      bit [24:0] rank;
      bit [24:0] oldest;
      bit [23:0] difference;
      bit [23:0] gap;
      bit [23:0] latency;
      model_record record;

      readout_request = 0;
      drop_total[event_in.port] = add_saturated(drop_total[event_in.port], {12'h0, event_in.drops});

      // Write top registers
      if (event_in.kind == KIND_CONFIG) begin
        case (event_in.key[63:48])
          16'h0100: cut_threshold = event_in.key[15:0];
          16'h0101: cut_min_samples = event_in.key[7:0];
          16'h0102: begin
            notification_shift = event_in.key[3:0];
            reaction_shift = event_in.key[11:8];
          end
          16'h0103: readout_request = event_in.key[2:0];
          default: ;
        endcase
        return;
      end

      hash = key_hash(event_in.key);
      set = hash[7:0];
      tag = hash[31:8];

      // Look up the set
      way = -1;
      for (int w = 0; w < 8; w++) begin
        if (way < 0 && ways[set][w].valid && ways[set][w].tag == tag) way = w;
      end
      hit = way >= 0;

      // Allocate on a miss
      if (!hit) begin
        for (int w = 0; w < 8; w++) begin
          if (way < 0 && !ways[set][w].valid) way = w;
        end
        if (way < 0) begin
          // Rank every negative age below age 0 and equal to the others
          way = 0;
          oldest = 0;
          for (int w = 0; w < 8; w++) begin
            age = time_difference(t, ways[set][w].last_time);
            rank = is_negative(age) ? 25'h0 : {1'b1, age};
            if (rank > oldest) begin
              oldest = rank;
              way = w;
            end
          end
          record = new();
          record.word = record_word(RECORD_EVICTION, event_in.port[2:0], t, ways[set][way].tag, set[7:0], 64'h0);
          out.push_back(record);
        end
        entry = '{default: 0};
        entry.valid = 1;
        entry.tag = tag;
        entry.last_time = t;
        entry.last_valid = event_in.kind == KIND_DATA;
      end else begin
        entry = ways[set][way];
        if (entry.ce_valid && expired(t, entry.ce_time)) entry.ce_valid = 0;
        if (entry.cnp_valid && expired(t, entry.cnp_time)) entry.cnp_valid = 0;
      end

      if (event_in.kind == KIND_DATA) begin
        // Keep the first unanswered mark
        if (event_in.ce && !entry.ce_valid) begin
          entry.ce_valid = 1;
          entry.ce_time = t;
        end

        if (hit) begin
          // Take a gap sample
          difference = time_difference(t, entry.last_time);
          if (!(entry.last_valid && is_negative(difference))) begin
            if (event_in.tracked && entry.last_valid) begin
              gap = difference > GAP_LIMIT ? 24'(GAP_LIMIT) : difference;
              if (entry.n < 255) begin
                entry.n = entry.n + 1;
                entry.sum_y = entry.sum_y + gap;
                entry.sum_xy = entry.sum_xy + entry.n * gap;
              end
            end
            entry.last_time = t;
            entry.last_valid = 1;
          end

          // Test the slope
          if (event_in.tracked && cut_due(entry, t)) begin
            latency = time_difference(t, entry.cnp_time);
            record = new();
            record.word = record_word(RECORD_CUT, event_in.port[2:0], t, latency, entry.n, event_in.key);
            record.histogram_id = 1;
            record.bin = histogram_bin(latency, reaction_shift);
            count(1, record.bin);
            out.push_back(record);
            entry.cnp_valid = 0;
          end
        end
      end else begin
        // Join a pending mark
        if (entry.ce_valid && !is_negative(time_difference(t, entry.ce_time))) begin
          latency = time_difference(t, entry.ce_time);
          record = new();
          record.word = record_word(RECORD_JOIN, event_in.port[2:0], t, latency, 8'h00, event_in.key);
          record.histogram_id = 0;
          record.bin = histogram_bin(latency, notification_shift);
          count(0, record.bin);
          out.push_back(record);
          entry.ce_valid = 0;
        end
        if (!entry.cnp_valid) begin
          entry.cnp_valid = 1;
          entry.cnp_time = t;
          entry.n = 0;
          entry.sum_y = 0;
          entry.sum_xy = 0;
        end
      end

      ways[set][way] = entry;
    endfunction

    // Whether a way is idle at a step's time, a negative age counting as 0
    function bit idle_at(int set, int rank, bit [23:0] t_s);
      bit [23:0] age;
      if (!ways[set][rank].valid) return 0;
      age = time_difference(t_s, ways[set][rank].last_time);
      return !is_negative(age) && age > IDLE_LIMIT;
    endfunction

    // Apply one scrub step in its place in grant order, adding its eviction record to out
    function void scrub_check(int set, int rank, bit [23:0] t_s, ref model_record out[$]);
      model_record record;
      if (!idle_at(set, rank, t_s)) return;
      record = new();
      record.word = record_word(RECORD_EVICTION, 3'd0, t_s, ways[set][rank].tag, set[7:0], 64'h0);
      out.push_back(record);
      ways[set][rank].valid = 0;
    endfunction

    // Build the read-out records in sending order and clear each bin read
    function void take_readout(bit [2:0] request, ref model_record histogram_out[$], ref model_record drop_out[$]);
      model_record record;
      for (int id = 0; id < 2; id++) begin
        if (request[id]) begin
          for (int bin = 0; bin < 256; bin++) begin
            record = new();
            record.word = record_word(RECORD_HISTOGRAM, 3'd0, 24'h0, 24'h0, bin[7:0],
                                      {31'h0, id[0], histogram[id][bin]});
            histogram_out.push_back(record);
            histogram[id][bin] = 0;
          end
        end
      end
      if (request[2]) begin
        for (int p = 0; p < 8; p++) begin
          record = new();
          record.word = record_word(RECORD_DROP, p[2:0], 24'h0, 24'h0, 8'h00, {32'h0, drop_total[p]});
          drop_out.push_back(record);
        end
      end
    endfunction

    function bit key_present(bit [63:0] key);
      bit [31:0] hash;
      hash = key_hash(key);
      for (int w = 0; w < 8; w++) begin
        if (ways[hash[7:0]][w].valid && ways[hash[7:0]][w].tag == hash[31:8]) return 1;
      end
      return 0;
    endfunction
  endclass

endpackage
