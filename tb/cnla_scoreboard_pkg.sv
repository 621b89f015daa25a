// CNLA scoreboard

package cnla_scoreboard_pkg;

  import cnla_model_pkg::*;
  import cnla_frame_pkg::*;

  typedef enum int {
    ACTION_FRAME,
    ACTION_RECORD,
    ACTION_CORE_ASSERT,
    ACTION_RX_ASSERT,
    ACTION_LAZY,
    ACTION_STEP
  } action_kind_e;

  typedef enum int {
    FRAME_CERTAIN,
    FRAME_OPTIONAL,
    FRAME_DISCARDED
  } frame_status_e;

  class action;
    action_kind_e kind;
    longint time_ps;
    frame item;
    bit [127:0] word;
    bit last;
    int port;
    bit flag;
    longint step;
    bit [23:0] step_time;
  endclass

  class expected_record;
    bit [127:0] word;
    bit [127:0] care;
    bit last;
    bit optional;
    int histogram_id;
    int bin;
    longint window_from_ps;
    longint time_low;
    longint time_high;
    longint deadline_ps;
    longint step;
    string what;
  endclass

  // One alignment of stamps to clock edges, with its own model
  class candidate;
    int rx_back;
    int count_offset;
    flow_model model;
    expected_record pipeline[8][$];
    expected_record histograms[$];
    expected_record drops[$];
    expected_record evictions[$];
    bit alive;
    string failure;
    int matched;

    function new(int rx_back_in, int count_offset_in);
      rx_back = rx_back_in;
      count_offset = count_offset_in;
      model = new();
      alive = 1;
      matched = 0;
    endfunction

    function string name();
      return $sformatf("stamp from rx edge -%0d, count offset %0d", rx_back, count_offset);
    endfunction

    function int outstanding();
      int total;
      total = histograms.size() + drops.size() + evictions.size();
      for (int p = 0; p < 8; p++) begin
        foreach (pipeline[p][i]) if (!pipeline[p][i].optional) total++;
      end
      return total;
    endfunction

    function void clear_expectations();
      for (int p = 0; p < 8; p++) pipeline[p].delete();
      histograms.delete();
      drops.delete();
      evictions.delete();
    endfunction
  endclass

  typedef struct {
    port_event item;
    frame source;
  } pending_t;

  function automatic string record_text(bit [127:0] word);
    case (word[127:124])
      RECORD_JOIN: return $sformatf("join port %0d time %0d latency %0d key %016h", word[122:120], word[119:96], word[95:72], word[63:0]);
      RECORD_CUT: return $sformatf("rate cut port %0d time %0d latency %0d n %0d key %016h", word[122:120], word[119:96], word[95:72], word[71:64], word[63:0]);
      RECORD_EVICTION: return $sformatf("eviction port %0d time %0d tag %06h set %0d", word[122:120], word[119:96], word[95:72], word[71:64]);
      RECORD_HISTOGRAM: return $sformatf("histogram %0d bin %0d count %0d time %0d", word[32], word[71:64], word[31:0], word[119:96]);
      RECORD_DROP: return $sformatf("drop total port %0d total %0d time %0d", word[122:120], word[31:0], word[119:96]);
      default: return $sformatf("record %032h", word);
    endcase
  endfunction

  class scoreboard;
    longint delay_ps;
    longint core_window_ps;
    longint rx_window_ps;
    longint release_window_ps;
    longint sync_margin_ps;

    longint core_edge_ps[$];
    longint rx_edge_ps[8][$];
    longint core_assert_ps[$];
    longint core_release_ps[$];
    longint rx_assert_ps[8][$];
    longint rx_release_ps[8][$];

    action actions[$];
    port_parser parsers[8];
    candidate candidates[$];

    bit lazy;
    bit lazy_port[8];
    int drop_slack;
    bit [31:0] drop_last_seen[8];
    int optional_drop_groups;
    longint readout_cut_ps[$];
    pending_t pending[8][$];
    bit [19:0] drop_count[8];
    frame held[8][$];
    bit processed[longint];
    bit tainted[bit [63:0]];

    frame outbox[8][$];
    bit driver_busy[8];
    bit in_frame[8];
    longint frames_done[8];
    longint last_eof_ps[8];
    int ready_mode;
    int ready_percent;

    int errors;
    int bench_errors;
    int records_seen;
    int events_by_phase[int];
    int optional_events;
    int discarded_frames;
    longint record_edge[$];
    bit [127:0] record_word_seen[$];
    bit packet_open;
    int packet_id;
    int packet_next_bin;
    bit all_dead_reported;
    bit verbose;

    // Scrubber schedule, counted in core edges from the release of the core reset
    bit core_in_reset;
    longint release_edge_index;
    longint edges_since_release;
    longint next_step;
    longint next_step_edge;
    int step_first_edge;
    int step_time_lag;
    int step_slip;
    longint guard_ps;
    longint check_after[longint];
    bit checks_applied[longint];
    action deferred_checks[$];
    longint last_set_event_ps[256];
    longint live_check_ps[256];
    longint live_check_slip_ps[256];
    int steps_applied;
    int live_steps;
    longint last_ready_low_ps;

    // Ready pattern of the export receiver, by core edge
    bit ready_pattern[8];
    int ready_phase;

    function new();
      delay_ps = 100_000;
      core_window_ps = 80_000;
      rx_window_ps = 60_000;
      release_window_ps = 6_000;
      sync_margin_ps = 2;
      for (int p = 0; p < 8; p++) begin
        parsers[p] = new();
        drop_count[p] = 0;
        driver_busy[p] = 0;
        in_frame[p] = 0;
        frames_done[p] = 0;
        last_eof_ps[p] = 0;
      end
      ready_mode = 0;
      ready_percent = 100;
      foreach (ready_pattern[i]) ready_pattern[i] = 1;
      ready_phase = 0;
      last_ready_low_ps = 0;

      // The first start comes 2,040 cycles after the sweep, which ends 258 cycles after the release
      core_in_reset = 0;
      edges_since_release = 0;
      step_first_edge = 258 + STEP_INTERVAL;
      step_time_lag = 2;
      step_slip = 16;
      guard_ps = 3_000_000;
      next_step = 0;
      next_step_edge = step_first_edge;
      steps_applied = 0;
      live_steps = 0;
      foreach (last_set_event_ps[i]) begin
        last_set_event_ps[i] = -64'sd1_000_000_000;
        live_check_ps[i] = -64'sd1_000_000_000;
        live_check_slip_ps[i] = 0;
      end
      // Keep every alignment of stamps that the records allow, since the sampling edge is not seen at the ports
      for (int back = 0; back <= 3; back++) begin
        for (int offset = 1; offset <= 5; offset++) begin
          candidate c;
          c = new(back, offset);
          candidates.push_back(c);
        end
      end
      lazy = 0;
      foreach (lazy_port[p]) lazy_port[p] = 0;
      drop_slack = 0;
      optional_drop_groups = 0;
      foreach (drop_last_seen[p]) drop_last_seen[p] = 0;
      errors = 0;
      bench_errors = 0;
      records_seen = 0;
      optional_events = 0;
      discarded_frames = 0;
      packet_open = 0;
      all_dead_reported = 0;
      verbose = $test$plusargs("verbose");
    endfunction

    function void error(string text);
      errors++;
      if (errors <= 20) $display("ERROR: %s", text);
    endfunction

    // A test asked for something the model cannot follow
    function void bench_error(string text);
      bench_errors++;
      error({"bench: ", text});
    endfunction

    // Clock edges and resets, as the bench drives them

    // Schedule each scrub step at the core edge of its start
    function void core_edge(longint time_ps);
      action step;
      core_edge_ps.push_back(time_ps);
      if (core_in_reset) return;
      edges_since_release++;
      if (edges_since_release != next_step_edge) return;
      step = new();
      step.kind = ACTION_STEP;
      step.time_ps = time_ps;
      step.step = next_step;
      step.step_time = 24'(edges_since_release - step_time_lag);
      actions.push_back(step);
      next_step++;
      next_step_edge += STEP_INTERVAL;
    endfunction

    // Time count that the scrubber's schedule gives a step
    function longint step_count(longint step);
      return step_first_edge + step * STEP_INTERVAL - step_time_lag;
    endfunction

    // Index of the core edge that starts a step
    function longint step_edge(longint step);
      return release_edge_index + step_first_edge + step * STEP_INTERVAL - 1;
    endfunction

    // Apply a step after the event of a given frame rather than by its time
    function void place_check(longint step, longint serial);
      check_after[step] = serial;
    endfunction

    function void rx_edge(int port, longint time_ps);
      rx_edge_ps[port].push_back(time_ps);
    endfunction

    function void core_reset_asserted(longint time_ps);
      core_assert_ps.push_back(time_ps);
      core_in_reset = 1;
    endfunction

    // The export registers reset on the first edge, so a record can still leave on it
    function void core_reset_applied(longint time_ps);
      action step;

      // End a histogram packet that the reset cuts short, since the reset ends the stream
      packet_open = 0;
      step = new();
      step.kind = ACTION_CORE_ASSERT;
      step.time_ps = time_ps;
      actions.push_back(step);
    endfunction

    function void core_reset_released(longint time_ps);
      core_release_ps.push_back(time_ps);
      core_in_reset = 0;
      release_edge_index = core_edge_ps.size();
      edges_since_release = 0;
      next_step = 0;
      next_step_edge = step_first_edge;
    endfunction

    function void rx_reset_asserted(int port, longint time_ps);
      action step;
      rx_assert_ps[port].push_back(time_ps);
      step = new();
      step.kind = ACTION_RX_ASSERT;
      step.time_ps = time_ps;
      step.port = port;
      actions.push_back(step);
    endfunction

    function void rx_reset_released(int port, longint time_ps);
      rx_release_ps[port].push_back(time_ps);
    endfunction

    // Let a core reset asserted at this time end a running histogram read-out, whose later records are then lost
    function void allow_readout_cut(longint time_ps);
      readout_cut_ps.push_back(time_ps);
    endfunction

    // Learn the grant order of some ports from their records, where their buffers drop events
    function void set_lazy(bit on, longint time_ps, bit [7:0] ports = 8'hFF);
      action step;
      step = new();
      step.kind = ACTION_LAZY;
      step.time_ps = time_ps;
      step.flag = on;
      step.port = ports;
      actions.push_back(step);
    endfunction

    function void frame_done(frame item, longint time_ps);
      action step;
      step = new();
      step.kind = ACTION_FRAME;
      step.time_ps = time_ps;
      step.item = item;
      actions.push_back(step);
    endfunction

    function void record_seen(bit [127:0] word, bit last, longint edge_index, longint time_ps);
      action step;
      bit [3:0] kind;
      int bin;
      kind = word[127:124];
      bin = word[71:64];
      records_seen++;
      if (verbose) $display("%0d ps: record %s", time_ps, record_text(word));
      record_edge.push_back(edge_index);
      record_word_seen.push_back(word);

      // Check the record's frame
      if (word[123] != 0) error($sformatf("record bit 123 set: %s", record_text(word)));
      if (kind < RECORD_JOIN || kind > RECORD_DROP) error($sformatf("unknown record type %0d: %032h", kind, word));
      if (kind == RECORD_HISTOGRAM) begin
        if (last != (bin == 255)) error($sformatf("tlast %0d on %s", last, record_text(word)));
        if (packet_open && (word[32] != packet_id || bin != packet_next_bin)) begin
          error($sformatf("histogram packet broken: bin %0d of histogram %0d expected, got %s", packet_next_bin, packet_id, record_text(word)));
        end
        if (!packet_open && bin != 0) error($sformatf("histogram packet starts at %s", record_text(word)));
        packet_open = !last;
        packet_id = word[32];
        packet_next_bin = bin + 1;
      end else begin
        if (!last) error($sformatf("tlast low on %s", record_text(word)));
        if (packet_open) error($sformatf("record inside a histogram packet: %s", record_text(word)));
        packet_open = 0;
      end

      step = new();
      step.kind = ACTION_RECORD;
      step.time_ps = time_ps;
      step.word = word;
      step.last = last;
      actions.push_back(step);
    endfunction

    // Core edges after the last core reset release and before a time

    function int count_below(const ref longint times[$], input longint limit);
      int low;
      int high;
      int middle;
      low = 0;
      high = times.size();
      while (low < high) begin
        middle = (low + high) / 2;
        if (times[middle] < limit) low = middle + 1;
        else high = middle;
      end
      return low;
    endfunction

    // The count holds at zero while the core reset is applied
    function longint core_count_before(longint time_ps);
      longint origin;
      origin = -1;
      foreach (core_assert_ps[i]) begin
        if (core_assert_ps[i] <= time_ps && (i >= core_release_ps.size() || core_release_ps[i] > time_ps)) return 0;
      end
      foreach (core_release_ps[i]) if (core_release_ps[i] <= time_ps) origin = core_release_ps[i];
      return count_below(core_edge_ps, time_ps) - (origin < 0 ? 0 : count_below(core_edge_ps, origin + 1));
    endfunction

    function bit [23:0] stamp_of(candidate c, frame item);
      longint index;
      longint count;
      index = item.sof_edge - c.rx_back;
      if (index < 0) index = 0;
      count = core_count_before(rx_edge_ps[item.port][index]) - c.count_offset;
      if (count < 0) count = 0;
      return count[23:0];
    endfunction

    function longint time_count_at(candidate c, longint time_ps);
      longint count;
      count = core_count_before(time_ps) - c.count_offset + 1;
      return count < 0 ? 0 : count;
    endfunction

    // Count that a record leaving at this time can carry at most. A record can still leave on the first edge of a
    // core reset, where the count of the reset's start applies.
    function longint record_count_limit(candidate c, longint time_ps);
      foreach (core_assert_ps[i]) begin
        if (core_assert_ps[i] <= time_ps && (i >= core_release_ps.size() || core_release_ps[i] > time_ps)) begin
          return time_count_at(c, core_assert_ps[i] - 1);
        end
      end
      return time_count_at(c, time_ps);
    endfunction

    // Whether a frame reaches the top, given the resets around it
    function frame_status_e status_of(frame item);
      frame_status_e status;
      longint release_ps;
      status = rx_status(item);
      foreach (core_assert_ps[i]) begin
        release_ps = i < core_release_ps.size() ? core_release_ps[i] : 64'h7FFF_FFFF_FFFF_FFFF;
        if (item.eof_ps >= core_assert_ps[i] && item.sof_ps < release_ps) return FRAME_DISCARDED;
        if (item.eof_ps >= core_assert_ps[i] && item.sof_ps < release_ps + release_window_ps) status = FRAME_OPTIONAL;
        if (item.eof_ps < core_assert_ps[i] && item.eof_ps >= core_assert_ps[i] - core_window_ps) status = FRAME_OPTIONAL;
      end
      return status;
    endfunction

    // Events of a frame that ends shortly before a receive reset may be lost
    function frame_status_e rx_status(frame item);
      foreach (rx_assert_ps[item.port][i]) begin
        if (item.eof_ps < rx_assert_ps[item.port][i] && item.eof_ps >= rx_assert_ps[item.port][i] - rx_window_ps) return FRAME_OPTIONAL;
      end
      return FRAME_CERTAIN;
    endfunction

    // First edge at or after a time, early and late by the margin of a synchronizer's sampling edge
    function longint edge_after(const ref longint times[$], input longint time_ps, input bit late);
      return count_below(times, late ? time_ps + sync_margin_ps : time_ps - sync_margin_ps);
    endfunction

    // Receive edge from which a partition no longer sees a core reset: the second after the second core edge
    // after the release, or never if the release has not happened or its edges are still to come
    function longint release_edge(int port, int reset_index, bit late);
      longint core_index;
      longint core_second;
      if (reset_index >= core_release_ps.size()) return 64'h7FFF_FFFF_FFFF_FFFF;
      core_index = edge_after(core_edge_ps, core_release_ps[reset_index], late) + 1;
      if (core_index >= core_edge_ps.size()) return 64'h7FFF_FFFF_FFFF_FFFF;
      core_second = core_edge_ps[core_index];
      return edge_after(rx_edge_ps[port], core_second + 1, late) + 1;
    endfunction

    // A configuration frame around a core reset, as the interface gives it. An edge within the margin of the
    // change it samples leaves the outcome open only where its two readings differ.
    function frame_status_e config_status(frame item);
      frame_status_e status;
      bit taken_early;
      bit taken_late;
      status = rx_status(item);
      foreach (core_assert_ps[i]) begin
        taken_early = taken_around_core_reset(item.sof_edge, item.eof_edge,
                                              edge_after(rx_edge_ps[item.port], core_assert_ps[i], 0), release_edge(item.port, i, 0));
        taken_late = taken_around_core_reset(item.sof_edge, item.eof_edge,
                                             edge_after(rx_edge_ps[item.port], core_assert_ps[i], 1), release_edge(item.port, i, 1));
        if (!taken_early && !taken_late) return FRAME_DISCARDED;
        if (taken_early != taken_late) status = FRAME_OPTIONAL;
      end
      return status;
    endfunction

    // Feed one event to every live alignment
    function void apply(port_event item, frame source, bit optional);
      model_record produced[$];
      expected_record expected;
      flow_model shadow;
      bit [23:0] stamp;

      if (item.kind != KIND_CONFIG && tainted.exists(item.key) && !optional) begin
        bench_error($sformatf("flow %016h used again after an uncertain event (frame %0d)", item.key, source.serial));
      end
      if (optional) begin
        optional_events++;
        if (item.kind == KIND_CONFIG) bench_error($sformatf("configuration frame %0d falls in a reset window", source.serial));
        tainted[item.key] = 1;
      end
      if (item.kind != KIND_CONFIG) note_set_event(item, source);

      foreach (candidates[i]) begin
        candidate c;
        c = candidates[i];
        if (!c.alive) continue;
        stamp = stamp_of(c, source);
        produced.delete();
        if (optional) begin
          shadow = c.model.copy();
          shadow.process(item, stamp, produced);
          if (verbose && c == preferred()) begin
            $display("uncertain frame %0d: stamp %0d, %0d records, flow present %0d", source.serial, stamp, produced.size(), c.model.key_present(item.key));
          end
        end else begin
          c.model.process(item, stamp, produced);
        end
        foreach (produced[r]) begin
          expected = new();
          expected.word = produced[r].word;
          expected.care = '1;
          expected.last = 1;
          expected.optional = optional;
          expected.histogram_id = optional ? produced[r].histogram_id : -1;
          expected.bin = produced[r].bin;
          expected.what = $sformatf("frame %0d on port %0d (%s, stamp %0d)", source.serial, source.port, item.describe(), stamp);
          c.pipeline[source.port].push_back(expected);
        end
        if (!optional && c.model.readout_request != 0) add_readout(c, c.model.readout_request, source);
      end
    endfunction

    // An event whose grant may fall on either side of a step that finds its way idle makes the step's place unknown
    function void note_set_event(port_event item, frame source);
      bit [31:0] hash;
      int set;
      hash = key_hash(item.key);
      set = hash[7:0];
      last_set_event_ps[set] = source.eof_ps;
      if (source.after_check < 0 && source.eof_ps >= live_check_ps[set] && source.eof_ps < live_check_ps[set] + live_check_slip_ps[set]) begin
        bench_error($sformatf("frame %0d on set %0d ends %0d ps after a step that finds an idle way", source.serial, set,
                              source.eof_ps - live_check_ps[set]));
      end
    endfunction

    // Apply one scrub step to every live alignment
    function void apply_step(action step);
      candidate best;
      model_record produced[$];
      expected_record expected;
      bit [23:0] age;
      int set;
      int rank;
      bit placed;
      set = step_set(step.step);
      rank = step_rank(step.step);
      placed = check_after.exists(step.step);
      best = preferred();

      // Check that the step's place and time decide its outcome
      if (best.model.ways[set][rank].valid) begin
        age = time_difference(step.step_time, best.model.ways[set][rank].last_time);
        if (!is_negative(age) && age > IDLE_LIMIT - step_slip - 64) begin
          live_steps++;
          if (age <= IDLE_LIMIT + 64) bench_error($sformatf("step %0d finds set %0d rank %0d %0d counts from the idle limit", step.step, set, rank,
                                                           longint'(age) - longint'(IDLE_LIMIT)));
          if (!placed) begin
            if (last_set_event_ps[set] > step.time_ps - guard_ps) begin
              bench_error($sformatf("step %0d on set %0d follows an event of the set by %0d ps", step.step, set, step.time_ps - last_set_event_ps[set]));
            end
            live_check_ps[set] = step.time_ps;
            live_check_slip_ps[set] = longint'((step_slip + 8) * 2.0 * 444.45);
          end
        end
      end

      foreach (candidates[i]) begin
        candidate c;
        c = candidates[i];
        if (!c.alive) continue;
        produced.delete();
        c.model.scrub_check(set, rank, step.step_time, produced);
        foreach (produced[r]) begin
          expected = new();
          expected.word = produced[r].word;
          expected.care = '1;
          expected.care[119:96] = 0;
          expected.last = 1;
          expected.time_low = longint'(step.step_time) - 6;
          expected.time_high = longint'(step.step_time) + step_slip + 6;
          expected.deadline_ps = step.time_ps + longint'((step_slip + 40) * 2.0 * 444.45);
          expected.what = $sformatf("step %0d (set %0d rank %0d, time %0d)", step.step, set, rank, step.step_time);
          expected.step = step.step;

          // Keep step order, since a step placed after a frame can be applied after later steps
          begin
            int at;
            at = c.evictions.size();
            while (at > 0 && c.evictions[at - 1].step > expected.step) at--;
            c.evictions.insert(at, expected);
          end
        end
      end
      if (verbose && produced.size() > 0) $display("%0d ps: step %0d evicts set %0d rank %0d", step.time_ps, step.step, set, rank);
      checks_applied[step.step] = 1;
      steps_applied++;
    endfunction

    function void handle_step(action step);
      if (check_after.exists(step.step) && !processed.exists(check_after[step.step])) begin
        deferred_checks.push_back(step);
        return;
      end
      apply_step(step);
      release_held();
    endfunction

    // Steps that wait for the frame they follow
    function void release_deferred();
      bit moved;
      do begin
        moved = 0;
        foreach (deferred_checks[i]) begin
          if (processed.exists(check_after[deferred_checks[i].step])) begin
            apply_step(deferred_checks[i]);
            deferred_checks.delete(i);
            moved = 1;
            break;
          end
        end
      end while (moved);
    endfunction

    function void add_readout(candidate c, bit [2:0] request, frame source);
      model_record histogram_records[$];
      model_record drop_records[$];
      expected_record expected;
      bit [127:0] care;
      bit maybe;
      care = '1;
      care[119:96] = 0;

      // A read-out may still run while its records are awaited, and the new command is then ignored
      maybe = c.histograms.size() > 0 || c.drops.size() > 0;
      if (maybe && request[1:0] != 0) bench_error($sformatf("histogram read-out of frame %0d while a read-out may run", source.serial));
      if (maybe && c == preferred()) optional_drop_groups++;
      c.model.take_readout(request, histogram_records, drop_records);
      foreach (histogram_records[i]) begin
        expected = new();
        expected.word = histogram_records[i].word;
        expected.care = care;
        expected.last = histogram_records[i].word[71:64] == 255;
        expected.window_from_ps = source.eof_ps;
        expected.what = $sformatf("read-out requested by frame %0d", source.serial);
        c.histograms.push_back(expected);
      end
      foreach (drop_records[i]) begin
        expected = new();
        expected.word = drop_records[i].word;
        expected.care = care;
        expected.last = 1;
        expected.window_from_ps = source.eof_ps;
        expected.optional = maybe;
        expected.time_low = drop_records[i].word[31:0];
        if (drop_slack > 0) expected.care[31:0] = 0;
        expected.what = $sformatf("read-out requested by frame %0d", source.serial);
        c.drops.push_back(expected);
      end
    endfunction

    function void handle_frame(frame item);
      frame_status_e status;
      port_event found;
      pending_t entry;
      int p;
      p = item.port;
      processed[item.serial] = 1;

      // Count a frame that the test filled the buffer against
      if (item.dropped) begin
        drop_count[p] = drop_count[p] == 20'hF_FFFF ? drop_count[p] : drop_count[p] + 1;
        return;
      end

      // Judge a configuration frame by its edges, since its register write outlasts the reset
      found = parsers[p].parse(item.bytes, item.error, 0);
      status = (found != null && found.kind == KIND_CONFIG) ? config_status(item) : status_of(item);
      if (status == FRAME_DISCARDED) begin
        discarded_frames++;
        return;
      end
      found = parsers[p].parse(item.bytes, item.error);
      if (verbose) begin
        $display("%0d ps: frame %0d port %0d, %s, %s", item.eof_ps, item.serial, p, status.name(),
                 found == null ? "no event" : found.describe());
      end
      if (found == null) return;
      found.port = p;
      if (status == FRAME_CERTAIN) events_by_phase[item.phase] = events_by_phase.exists(item.phase) ? events_by_phase[item.phase] + 1 : 1;
      if (lazy_port[p]) begin
        if (status != FRAME_CERTAIN) bench_error($sformatf("frame %0d is uncertain while grants are learned from records", item.serial));
        entry.item = found;
        entry.source = item;
        pending[p].push_back(entry);
        return;
      end
      found.drops = drop_count[p];
      drop_count[p] = 0;
      apply(found, item, status == FRAME_OPTIONAL);
    endfunction

    // Learn the grant order from a record, and count earlier events of its port without one as dropped
    function void learn_from_record(bit [127:0] word);
      int p;
      int found;
      bit [20:0] dropped;
      pending_t entry;
      p = word[122:120];
      if (!lazy_port[p]) return;
      found = -1;
      if (word[127:124] == RECORD_JOIN || word[127:124] == RECORD_CUT) begin
        foreach (pending[p][i]) if (found < 0 && pending[p][i].item.key == word[63:0]) found = i;
      end else if (word[127:124] == RECORD_EVICTION) begin
        // An event's eviction names its set and carries its stamp, as one of the live alignments gives it
        foreach (pending[p][i]) begin
          bit [31:0] hash;
          hash = key_hash(pending[p][i].item.key);
          if (found < 0 && hash[7:0] == word[71:64]) begin
            foreach (candidates[c]) begin
              if (candidates[c].alive && stamp_of(candidates[c], pending[p][i].source) == word[119:96]) found = i;
            end
          end
        end
      end
      if (found < 0) return;
      for (int i = 0; i < found; i++) begin
        dropped = {1'b0, drop_count[p]} + 1;
        drop_count[p] = dropped[20] ? 20'hF_FFFF : dropped[19:0];
        void'(pending[p].pop_front());
      end
      entry = pending[p].pop_front();
      if (verbose) $display("grant order: frame %0d of port %0d after %0d dropped", entry.source.serial, p, found);
      entry.item.drops = drop_count[p];
      drop_count[p] = 0;
      apply(entry.item, entry.source, 0);
    endfunction

    function bit record_matches(expected_record expected, bit [127:0] word, bit last);
      return ((expected.word ^ word) & expected.care) == 0 && expected.last == last;
    endfunction

    function bit match_record(candidate c, bit [127:0] word, bit last, longint time_ps);
      expected_record expected;
      expected_record skipped;
      int p;
      longint count_low;
      longint count_high;
      bit [23:0] seen_time;
      p = word[122:120];
      seen_time = word[119:96];
      skipped = null;
      case (word[127:124])
        RECORD_JOIN, RECORD_CUT, RECORD_EVICTION: begin
          // Evictions of scrub steps leave in step order, and their place among other records is free
          if (word[127:124] == RECORD_EVICTION && p == 0 && c.evictions.size() > 0 && record_matches(c.evictions[0], word, last)) begin
            expected = c.evictions[0];
            if (longint'(seen_time) < expected.time_low || longint'(seen_time) > expected.time_high) begin
              c.failure = $sformatf("%s from %s: time outside %0d..%0d", record_text(word), expected.what, expected.time_low, expected.time_high);
              return 0;
            end
            void'(c.evictions.pop_front());
            c.matched++;
            return 1;
          end
          while (c.pipeline[p].size() > 0) begin
            expected = c.pipeline[p][0];
            if (record_matches(expected, word, last)) begin
              void'(c.pipeline[p].pop_front());
              if (expected.optional && expected.histogram_id >= 0) c.model.count(expected.histogram_id, expected.bin);
              c.matched++;
              return 1;
            end
            if (!expected.optional) begin
              c.failure = $sformatf("port %0d: expected %s from %s, got %s", p, record_text(expected.word), expected.what, record_text(word));
              return 0;
            end
            skipped = c.pipeline[p].pop_front();
          end
          c.failure = $sformatf("unexpected record %s", record_text(word));
          if (word[127:124] == RECORD_EVICTION && c.evictions.size() > 0) begin
            c.failure = $sformatf("%s (next scrub eviction %s from %s)", c.failure, record_text(c.evictions[0].word), c.evictions[0].what);
          end
          if (skipped != null) begin
            c.failure = $sformatf("%s (uncertain %s from %s passed over)", c.failure, record_text(skipped.word), skipped.what);
          end
          return 0;
        end
        RECORD_HISTOGRAM, RECORD_DROP: begin
          expected = null;
          if (word[127:124] == RECORD_HISTOGRAM) begin
            if (c.histograms.size() > 0) expected = c.histograms.pop_front();
          end else if (c.drops.size() > 0) begin
            expected = c.drops.pop_front();
          end
          if (expected == null) begin
            c.failure = $sformatf("unexpected record %s", record_text(word));
            return 0;
          end
          if (!record_matches(expected, word, last)) begin
            c.failure = $sformatf("expected %s from %s, got %s", record_text(expected.word), expected.what, record_text(word));
            return 0;
          end

          // With drops in flight a total may count events granted after its command
          if (word[127:124] == RECORD_DROP && drop_slack > 0) begin
            if (longint'(word[31:0]) < expected.time_low - drop_slack || longint'(word[31:0]) > expected.time_low + drop_slack
                || word[31:0] < drop_last_seen[p]) begin
              c.failure = $sformatf("%s from %s: total outside %0d +- %0d or below %0d", record_text(word), expected.what,
                                    expected.time_low, drop_slack, drop_last_seen[p]);
              return 0;
            end
            if (c == preferred()) drop_last_seen[p] = word[31:0];
          end
          count_low = time_count_at(c, expected.window_from_ps) - 6;
          count_high = record_count_limit(c, time_ps) + 6;
          if (longint'(seen_time) < count_low || longint'(seen_time) > count_high) begin
            c.failure = $sformatf("%s: time outside %0d..%0d", record_text(word), count_low, count_high);
            return 0;
          end
          c.matched++;
          return 1;
        end
        default: begin
          c.failure = $sformatf("unexpected record %s", record_text(word));
          return 0;
        end
      endcase
    endfunction

    function void handle_record(action step);
      int alive;
      learn_from_record(step.word);
      alive = 0;
      foreach (candidates[i]) begin
        if (!candidates[i].alive) continue;
        if (!match_record(candidates[i], step.word, step.last, step.time_ps)) candidates[i].alive = 0;
        else alive++;
      end
      if (alive == 0) report_all_dead();
    endfunction

    function candidate preferred();
      candidate best;
      best = null;
      foreach (candidates[i]) begin
        if (best == null || candidates[i].matched > best.matched) best = candidates[i];
      end
      return best;
    endfunction

    function void report_all_dead();
      candidate best;
      if (all_dead_reported) return;
      all_dead_reported = 1;
      best = preferred();
      error($sformatf("record mismatch (%s): %s", best.name(), best.failure));
    endfunction

    function void handle_core_assert(longint time_ps);
      bit cut;

      // Find whether the test let this reset end a read-out, asserted at most a core period before it applies
      cut = 0;
      foreach (readout_cut_ps[i]) if (readout_cut_ps[i] <= time_ps && time_ps - readout_cut_ps[i] < 2_000) cut = 1;

      foreach (candidates[i]) begin
        candidate c;
        c = candidates[i];
        if (!c.alive) continue;

        // A step's eviction is lost in a reset unless it could have been transferred long before
        foreach (c.evictions[r]) begin
          if (c.alive && c.evictions[r].deadline_ps < time_ps && last_ready_low_ps < c.evictions[r].deadline_ps) begin
            c.alive = 0;
            c.failure = $sformatf("%s from %s not seen before core reset", record_text(c.evictions[r].word), c.evictions[r].what);
          end
        end
        for (int p = 0; p < 8; p++) begin
          foreach (c.pipeline[p][r]) begin
            if (!c.pipeline[p][r].optional && c.alive) begin
              c.alive = 0;
              c.failure = $sformatf("%s from %s not seen before core reset", record_text(c.pipeline[p][r].word), c.pipeline[p][r].what);
            end
          end
        end
        if (c.alive && ((c.histograms.size() > 0 && !cut) || (c.drops.size() > 0 && !ignored_drops_only(c)))) begin
          c.alive = 0;
          c.failure = "read-out records not seen before core reset";
        end
        c.clear_expectations();
        c.model.reset();
      end
      tainted.delete();
      for (int p = 0; p < 8; p++) pending[p].delete();
      deferred_checks.delete();
      check_after.delete();
      checks_applied.delete();
      optional_drop_groups = 0;
      foreach (drop_last_seen[p]) drop_last_seen[p] = 0;
      foreach (last_set_event_ps[i]) live_check_ps[i] = -64'sd1_000_000_000;
      if (live_count() == 0) report_all_dead();
    endfunction

    // Totals still awaited that read-outs ignored as a whole account for. Interchangeable groups are matched in
    // arrival order, so only their number is held.
    function bit ignored_drops_only(candidate c);
      return c.drops.size() % 8 == 0 && c.drops.size() / 8 <= optional_drop_groups;
    endfunction

    function int live_count();
      int alive;
      alive = 0;
      foreach (candidates[i]) if (candidates[i].alive) alive++;
      return alive;
    endfunction

    function bit must_wait(frame item);
      return (item.after_serial >= 0 && !processed.exists(item.after_serial))
             || (item.after_check >= 0 && !checks_applied.exists(item.after_check));
    endfunction

    // Frames that the arbiter is known to take after another port's frame
    function void release_held();
      bit moved;
      frame item;
      do begin
        moved = 0;
        for (int p = 0; p < 8; p++) begin
          while (held[p].size() > 0 && !must_wait(held[p][0])) begin
            item = held[p].pop_front();
            handle_frame(item);
            moved = 1;
          end
        end
        if (deferred_checks.size() > 0) begin
          int waiting;
          waiting = deferred_checks.size();
          release_deferred();
          if (deferred_checks.size() != waiting) moved = 1;
        end
      end while (moved);
    endfunction

    function void handle(action step);
      case (step.kind)
        ACTION_FRAME: begin
          if (held[step.item.port].size() > 0 || must_wait(step.item)) begin
            held[step.item.port].push_back(step.item);
          end else begin
            handle_frame(step.item);
          end
          release_held();
        end
        ACTION_RECORD: handle_record(step);
        ACTION_STEP: handle_step(step);
        ACTION_CORE_ASSERT: handle_core_assert(step.time_ps);
        ACTION_RX_ASSERT: begin
          parsers[step.port].reset();
          drop_count[step.port] = 0;
          pending[step.port].delete();
        end
        ACTION_LAZY: begin
          for (int p = 0; p < 8; p++) begin
            if (!step.port[p]) continue;
            if (!step.flag) begin
              if (verbose && pending[p].size() > 0) $display("grant order: %0d events of port %0d left no record", pending[p].size(), p);
              foreach (pending[p][i]) drop_count[p] = drop_count[p] == 20'hF_FFFF ? drop_count[p] : drop_count[p] + 1;
              pending[p].delete();
            end
            lazy_port[p] = step.flag;
          end
          lazy = 0;
          foreach (lazy_port[p]) if (lazy_port[p]) lazy = 1;
        end
        default: ;
      endcase
    endfunction

    // Work through every action older than the delay
    function void advance(longint now_ps);
      while (actions.size() > 0 && actions[0].time_ps <= now_ps - delay_ps) begin
        handle(actions.pop_front());
      end
    endfunction

    function bit settled();
      return actions.size() == 0;
    endfunction

    function int outstanding();
      int most;
      most = 0;
      foreach (candidates[i]) if (candidates[i].alive && candidates[i].outstanding() > most) most = candidates[i].outstanding();
      return most;
    endfunction

    function int pending_events();
      int total;
      total = 0;
      for (int p = 0; p < 8; p++) total += pending[p].size() + held[p].size();
      return total;
    endfunction

    // Where the bench stands, for a run that stops waiting
    function void dump_state();
      candidate best;
      $display("state: %0d actions queued, %0d events pending, %0d records seen, %0d alignments left",
               actions.size(), pending_events(), records_seen, live_count());
      for (int p = 0; p < 8; p++) begin
        $display("state: port %0d outbox %0d busy %0d in frame %0d frames %0d pending %0d held %0d",
                 p, outbox[p].size(), driver_busy[p], in_frame[p], frames_done[p], pending[p].size(), held[p].size());
      end
      best = preferred();
      for (int p = 0; p < 8; p++) begin
        if (best.pipeline[p].size() > 0) begin
          $display("state: port %0d waits for %s from %s", p, record_text(best.pipeline[p][0].word), best.pipeline[p][0].what);
        end
      end
      if (best.histograms.size() > 0) $display("state: %0d histogram records awaited", best.histograms.size());
      if (best.drops.size() > 0) $display("state: %0d drop total records awaited", best.drops.size());
      if (best.evictions.size() > 0) $display("state: %0d scrub evictions awaited, first from %s", best.evictions.size(), best.evictions[0].what);
    endfunction

    // Final verdict of the records
    function void finish();
      candidate best;
      int kinds[16];
      foreach (kinds[k]) kinds[k] = 0;
      advance(64'h7FFF_FFFF_FFFF_FFFF);
      if (pending_events() > 0) bench_error($sformatf("%0d events never placed in grant order", pending_events()));
      foreach (candidates[i]) begin
        candidate c;
        c = candidates[i];
        if (!c.alive) continue;
        for (int p = 0; p < 8; p++) begin
          foreach (c.pipeline[p][r]) begin
            if (!c.pipeline[p][r].optional && c.alive) begin
              c.alive = 0;
              c.failure = $sformatf("missing %s from %s", record_text(c.pipeline[p][r].word), c.pipeline[p][r].what);
            end
          end
        end
        if (c.alive && c.histograms.size() > 0) begin
          c.alive = 0;
          c.failure = $sformatf("missing %0d histogram records, first %s", c.histograms.size(), record_text(c.histograms[0].word));
        end
        if (c.alive && c.drops.size() > 0 && !ignored_drops_only(c)) begin
          c.alive = 0;
          c.failure = $sformatf("missing %0d drop total records, first %s", c.drops.size(), record_text(c.drops[0].word));
        end
        if (c.alive && c.evictions.size() > 0) begin
          c.alive = 0;
          c.failure = $sformatf("missing %0d scrub evictions, first %s from %s", c.evictions.size(), record_text(c.evictions[0].word),
                                c.evictions[0].what);
        end
      end
      if (deferred_checks.size() > 0) bench_error($sformatf("%0d steps never placed after their frames", deferred_checks.size()));
      if (live_count() == 0) begin
        report_all_dead();
        return;
      end
      best = preferred();
      foreach (record_word_seen[i]) kinds[record_word_seen[i][127:124]]++;
      $display("records: %0d seen, %0d matched (%s, %0d alignments left), %0d uncertain events, %0d frames lost to resets",
               records_seen, best.matched, best.name(), live_count(), optional_events, discarded_frames);
      $display("records: %0d joins, %0d rate cuts, %0d evictions, %0d histogram bins, %0d drop totals",
               kinds[RECORD_JOIN], kinds[RECORD_CUT], kinds[RECORD_EVICTION], kinds[RECORD_HISTOGRAM], kinds[RECORD_DROP]);
      $display("records: %0d scrub steps applied to the model, %0d of them near or past the idle limit", steps_applied, live_steps);
    endfunction
  endclass

  scoreboard board = new();

endpackage
