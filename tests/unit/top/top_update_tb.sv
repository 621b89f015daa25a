// Update pipeline unit testbench

`timescale 1ns / 1ps

module top_update_tb
  import cnla_pkg::*;
  import top_flow_model_pkg::*;
#(
  parameter int TIME_WIDTH = 24,
  parameter int STEP_INTERVAL = 2040,
  parameter int RANDOM_EVENTS = 3000,
  parameter int SEED = 1
);

  localparam longint TIME_RANGE = longint'(1) << TIME_WIDTH;
  localparam longint AGE_LIMIT = TIME_RANGE / 16;
  localparam longint IDLE_LIMIT = TIME_RANGE / 2;
  localparam longint NEGATIVE_LIMIT = TIME_RANGE / 8 * 7;
  localparam longint ROUND = 2048 * longint'(STEP_INTERVAL);
  localparam int WAIT_LIMIT = 64;

  // Clock, reset, DUT

  logic clk;
  logic rst_n;
  logic slot_odd;
  logic [TIME_WIDTH-1:0] tc;
  logic sweep_active;
  logic [7:0] sweep_address;
  logic next_sweep_active;
  logic [7:0] next_sweep_address;
  logic a1_event_valid;
  logic [EVT_W-1:0] a1_event;
  logic [2:0] a1_port;
  logic a1_scrub;
  logic scrub_request;
  logic scrub_slot;
  logic eviction_queued;
  logic [15:0] cut_threshold;
  logic [7:0] cut_min_samples;
  logic [3:0] notify_shift;
  logic [3:0] react_shift;
  logic [7:0] way_enable;
  logic [7:0] way_write;
  logic [8*8-1:0] way_address;
  logic [7:0] way_entry_valid;
  logic [127:0] way_entry_wdata_west;
  logic [127:0] way_entry_wdata_east;
  logic [63:0] way_sums_wdata_west;
  logic [63:0] way_sums_wdata_east;
  logic [8*128-1:0] way_entry_rdata;
  logic [8*64-1:0] way_sums_rdata;
  logic hist_read;
  logic hist_read_id;
  logic [7:0] hist_read_bin;
  logic hist_update;
  logic hist_id;
  logic [7:0] hist_bin;
  logic record_valid;
  logic [127:0] record;
  logic scrub_evict_valid;
  logic [23:0] scrub_evict_tag;
  logic [7:0] scrub_evict_set;
  logic [23:0] scrub_evict_time;

  initial clk = 1'b0;
  always #1 clk = ~clk;

  top_update #(
    .TIME_WIDTH   (TIME_WIDTH),
    .STEP_INTERVAL(STEP_INTERVAL)
  ) dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .slot_odd            (slot_odd),
    .tc                  (tc),
    .sweep_active        (sweep_active),
    .next_sweep_active   (next_sweep_active),
    .next_sweep_address  (next_sweep_address),
    .a1_event_valid      (a1_event_valid),
    .a1_event            (a1_event),
    .a1_port             (a1_port),
    .a1_scrub            (a1_scrub),
    .scrub_request       (scrub_request),
    .scrub_slot          (scrub_slot),
    .eviction_queued     (eviction_queued),
    .cut_threshold       (cut_threshold),
    .cut_min_samples     (cut_min_samples),
    .notify_shift        (notify_shift),
    .react_shift         (react_shift),
    .way_enable          (way_enable),
    .way_write           (way_write),
    .way_address         (way_address),
    .way_entry_valid     (way_entry_valid),
    .way_entry_wdata_west(way_entry_wdata_west),
    .way_entry_wdata_east(way_entry_wdata_east),
    .way_sums_wdata_west (way_sums_wdata_west),
    .way_sums_wdata_east (way_sums_wdata_east),
    .way_entry_rdata     (way_entry_rdata),
    .way_sums_rdata      (way_sums_rdata),
    .hist_read           (hist_read),
    .hist_read_id        (hist_read_id),
    .hist_read_bin       (hist_read_bin),
    .hist_update         (hist_update),
    .hist_id             (hist_id),
    .hist_bin            (hist_bin),
    .record_valid        (record_valid),
    .record              (record),
    .scrub_evict_valid   (scrub_evict_valid),
    .scrub_evict_tag     (scrub_evict_tag),
    .scrub_evict_set     (scrub_evict_set),
    .scrub_evict_time    (scrub_evict_time)
  );

  // Check counters

  int checks_passed;
  int checks_failed;

  function automatic void check(bit condition, string what);
    if (condition) begin
      checks_passed++;
    end else begin
      checks_failed++;
      $display("FAIL: %s", what);
    end
  endfunction

  // SRAM model

  // A write replaces the word; read data is valid only in the cycle after the read edge.
  // Each way has its own address and valid bit, and takes the rest of its write data from the
  // west copy (ways 0 to 3) or the east copy (ways 4 to 7).
  logic [127:0] entry_memory [8][256];
  logic [63:0] sums_memory [8][256];
  logic [127:0] entry_read [8];
  logic [63:0] sums_read [8];

  function automatic logic [7:0] address_of(int w);
    return way_address[w*8 +: 8];
  endfunction

  function automatic logic [127:0] entry_data_of(int w);
    return {way_entry_valid[w], (w < 4) ? way_entry_wdata_west[126:0] : way_entry_wdata_east[126:0]};
  endfunction

  always @(posedge clk) begin
    for (int w = 0; w < 8; w++) begin
      if (way_enable[w] && way_write[w]) begin
        entry_memory[w][address_of(w)] <= entry_data_of(w);
        sums_memory[w][address_of(w)] <= (w < 4) ? way_sums_wdata_west : way_sums_wdata_east;
      end
      if (way_enable[w] && !way_write[w]) begin
        entry_read[w] <= entry_memory[w][address_of(w)];
        sums_read[w] <= sums_memory[w][address_of(w)];
      end else begin
        entry_read[w] <= 'x;
        sums_read[w] <= 'x;
      end
    end
  end

  for (genvar w = 0; w < 8; w++) begin : sram
    assign way_entry_rdata[w*128 +: 128] = entry_read[w];
    assign way_sums_rdata[w*64 +: 64] = sums_read[w];
  end

  // Reference model

  flow_model #(TIME_WIDTH) model;
  bit [127:0] seen_records [$];
  bit [127:0] scrub_records [$];

  // Slot driver

  typedef struct {
    bit idle;
    bit is_cnp;
    bit ce;
    bit tracked;
    bit [63:0] key;
    bit [2:0] port;
    longint jump;
    longint lag;
    bit absolute;
    longint stamp;
  } slot_t;

  // SRAM accesses that the granted slots and the scrub steps must make, by cycle
  typedef struct {
    bit [7:0] ways;
    bit write;
    bit event_write;
    bit whole_word;
    bit [7:0] set;
    bit [127:0] entry;
    bit [63:0] sums;
  } access_t;

  access_t accesses [longint][$];

  slot_t slots [$];
  longint cycle;
  longint events_granted;
  longint last_grant_time;

  // The count without its wrap, and the last event stamp on the same scale
  longint count_now;
  longint last_stamp_count;

  // Sweep like the slot control, which also hands its next state to the pipeline
  assign next_sweep_active = !rst_n || (sweep_active && sweep_address != 8'hFF);
  assign next_sweep_address = (rst_n && sweep_active) ? sweep_address + 8'd1 : 8'd0;

  always @(posedge clk) begin
    sweep_active <= next_sweep_active;
    sweep_address <= next_sweep_address;
  end

  function automatic void expect_access(longint at, bit [7:0] ways, bit write, bit event_write, bit whole_word,
                                        bit [7:0] set, bit [127:0] entry, bit [63:0] sums);
    access_t a;
    a.ways = ways;
    a.write = write;
    a.event_write = event_write;
    a.whole_word = whole_word;
    a.set = set;
    a.entry = entry;
    a.sums = sums;
    accesses[at].push_back(a);
  endfunction

  // Expect a read of every way at A2 and a write at A9 for a slot granted in cycle g
  function automatic void expect_slot(longint g, bit [7:0] set, bit [7:0] ways, bit event_write, bit [127:0] entry,
                                      bit [63:0] sums);
    expect_access(g + 2, 8'hFF, 1'b0, 1'b0, 1'b0, set, '0, '0);
    if (ways != 8'd0) begin
      expect_access(g + 9, ways, 1'b1, event_write, 1'b1, set, entry, sums);
    end
  endfunction

  // Find the write of a way in a cycle: 0 none, 1 an event write to the set, 2 any other
  function automatic int write_of(longint at, int way, bit [7:0] set);
    if (accesses.exists(at)) begin
      foreach (accesses[at][i]) begin
        if (accesses[at][i].write && accesses[at][i].ways[way]) begin
          return (accesses[at][i].event_write && accesses[at][i].set == set) ? 1 : 2;
        end
      end
    end
    return 0;
  endfunction

  // Scrub step reference

  // The step follows the rules of the scrubber by its own count: a start every interval from
  // the end of the sweep, owed starts run back to back, and a step reads its way in the odd
  // cycle after its admission unless the slot in A8 writes that way. The bench applies the step
  // to the model at admission, ahead of the slot granted in the same cycle.
  localparam int STEP_IDLE = 0;
  localparam int STEP_RUNNING = 1;
  localparam int STEP_PENDING = 2;
  localparam int STEP_SLOT = 3;

  int step_phase;
  longint step_number;
  longint step_free_at;
  longint step_pending_from;
  longint step_admitted_at;
  int step_waits;
  bit step_empty_asked;
  longint owed;
  longint owed_peak;
  longint step_timer;
  longint request_at;
  bit request_scrub;
  bit [7:0] step_set_now;
  int step_way_now;

  // Counts of what the scrubber did
  longint steps_done;
  longint step_reads;
  longint step_evictions;
  longint invalidations_written;
  longint invalidations_dropped;
  longint scrub_slots;
  longint empty_slots;
  longint longest_wait;
  longint step_admitted [longint];

  // Side queue stand-in: an eviction is written on the even cycle after it arrives, unless held
  bit side_hold;
  longint eviction_arrived;

  function automatic bit [7:0] step_set_of(longint n);
    return 8'((n / 8) % 256);
  endfunction

  function automatic int step_way_of(longint n);
    return physical_way(step_set_of(n), int'(n % 8));
  endfunction

  // Last step of a set and way, with its cycle and time
  longint checked_at [256][8];

  function automatic void end_step(longint free_at);
    step_phase = STEP_IDLE;
    step_free_at = free_at;
    step_number++;
    steps_done++;
    step_waits = 0;
    step_empty_asked = 1'b0;
  endfunction

  // Run the step rules for the even cycle e that ends now; returns 1 for a scrub slot granted
  // in e, 2 for an empty slot
  function automatic int step_even(longint e, longint t);
    int kind;
    int blocking;
    bit idle;
    kind = 0;
    step_set_now = step_set_of(step_number);
    step_way_now = step_way_of(step_number);

    // The fallback slot asked for is granted now
    check(scrub_request == (request_at == e) && (request_at != e || scrub_slot == request_scrub),
          $sformatf("cycle %0d: fallback request %0d kind %0d, expected %0d kind %0d", e, scrub_request, scrub_slot,
                    request_at == e, request_scrub));
    if (request_at == e) begin
      if (request_scrub) begin
        idle = model.apply_step(step_set_now, step_way_now, t);
        expect_slot(e, step_set_now, idle ? 8'(1) << step_way_now : 8'd0, 1'b0, '0, '0);
        checked_at[step_set_now][step_way_now] = e;
        end_step(e + 10);
        scrub_slots++;
        kind = 1;
        if (idle) begin
          step_evictions++;
        end
      end else begin
        empty_slots++;
        kind = 2;
      end
    end

    // Admission of a ready step, or its wait for a free odd cycle
    if (step_phase == STEP_IDLE && e >= step_free_at && owed > 0 && !eviction_queued) begin
      blocking = write_of(e + 1, step_way_now, step_set_now);
      if (blocking == 0) begin
        owed--;
        step_reads++;
        if (step_waits > longest_wait) begin
          longest_wait = step_waits;
        end
        step_admitted_at = e;
        step_admitted[step_number] = e;
        checked_at[step_set_now][step_way_now] = e;
        expect_access(e + 1, 8'(1) << step_way_now, 1'b0, 1'b0, 1'b0, step_set_now, '0, '0);
        idle = model.apply_step(step_set_now, step_way_now, t);
        if (idle) begin
          step_evictions++;
          step_phase = STEP_PENDING;
          step_pending_from = e + 8;
          step_waits = 0;
        end else begin
          end_step(e + 4);
        end
      end else begin
        step_waits++;
        if (step_waits == WAIT_LIMIT) begin
          owed--;
          step_phase = STEP_SLOT;
          request_at = e + 2;
          request_scrub = 1'b1;
          step_waits = 0;
        end
      end
    end else if (step_phase == STEP_PENDING && e >= step_pending_from) begin
      blocking = write_of(e + 1, step_way_now, step_set_now);
      if (blocking == 1) begin
        invalidations_dropped++;
        end_step(e + 2);
      end else if (blocking == 2) begin
        step_waits++;
        if (step_waits == WAIT_LIMIT && !step_empty_asked) begin
          step_empty_asked = 1'b1;
          request_at = e + 2;
          request_scrub = 1'b0;
        end
      end else begin
        invalidations_written++;
        expect_access(e + 1, 8'(1) << step_way_now, 1'b1, 1'b0, 1'b0, step_set_now, '0, '0);
        end_step(e + 2);
      end
    end
    return kind;
  endfunction

  // Side queue stand-in
  always @(posedge clk) begin
    if (!rst_n) begin
      eviction_queued <= 1'b0;
    end else if (scrub_evict_valid) begin
      eviction_queued <= 1'b1;
    end else if (eviction_queued && !slot_odd && !side_hold) begin
      eviction_queued <= 1'b0;
    end
  end

  // Count the starts after the step rules of the cycle have read the count of owed steps
  longint next_start_at;

  function automatic void pace();
    if (sweep_active) begin
      step_timer = 0;
    end else if (step_timer == STEP_INTERVAL - 1) begin
      step_timer = 0;
      owed++;
      if (owed > owed_peak) begin
        owed_peak = owed;
      end
    end else begin
      step_timer++;
    end
    next_start_at = cycle + STEP_INTERVAL - step_timer;
  endfunction

  always @(posedge clk) begin
    longint next_tc;
    int fallback;
    slot_t s;
    if (!rst_n) begin
      slot_odd <= 1'b0;
      tc <= '0;
      count_now <= 0;
      a1_event_valid <= 1'b0;
      a1_scrub <= 1'b0;
      a1_event <= '0;
      a1_port <= '0;
    end else begin
      cycle++;
      slot_odd <= ~slot_odd;
      next_tc = longint'(tc) + 1;
      a1_event_valid <= 1'b0;
      a1_scrub <= 1'b0;

      // Run the step rules, then grant the fallback slot or the next scripted slot
      if (!sweep_active && !slot_odd) begin
        fallback = step_even(cycle - 1, longint'(tc));
        if (fallback == 1) begin
          a1_scrub <= 1'b1;
        end else if (fallback == 0 && slots.size() > 0) begin
          s = slots.pop_front();
          next_tc = next_tc + s.jump;
          if (!s.idle) begin
            longint t;
            t = (s.absolute ? s.stamp : next_tc - s.lag) & (TIME_RANGE - 1);
            a1_event_valid <= 1'b1;
            a1_event <= {s.is_cnp ? EVT_CNP : EVT_DATA, s.ce & !s.is_cnp, s.tracked, 4'd0, 24'(t), 16'd0, s.key};
            a1_port <= s.port;
            model.apply_event(s.is_cnp, s.ce, s.tracked, t, s.key, s.port);
            expect_slot(cycle - 1, model.last_set, 8'(1) << model.last_way, 1'b1,
                        pack_entry(model.table_model[model.last_set][model.last_way]),
                        pack_sums(model.table_model[model.last_set][model.last_way]));
            events_granted++;
            last_grant_time = t;
            last_stamp_count = s.absolute ? s.stamp : count_now + next_tc - longint'(tc) - s.lag;
          end
        end
      end
      pace();
      count_now <= count_now + next_tc - longint'(tc);
      tc <= TIME_WIDTH'(next_tc);
    end
  end

  // Output checks

  bit announced_read;
  bit announced_id;
  bit [7:0] announced_bin;
  longint announced_reads;
  longint hist_updates;

  always @(posedge clk) begin
    if (rst_n) begin
      if (record_valid) begin
        seen_records.push_back(record);
        if (model.expected_records.size() == 0) begin
          checks_failed++;
          $display("FAIL: unexpected record %h", record);
        end else begin
          bit [127:0] expected;
          expected = model.expected_records.pop_front();
          check(record == expected, $sformatf("record %h, expected %h", record, expected));
        end
      end

      // Every histogram update was announced in the cycle before, with its histogram and bin
      if (hist_update && !(announced_read && announced_id == hist_id && announced_bin == hist_bin)) begin
        checks_failed++;
        $display("FAIL: histogram update %0d bin %0d was not announced a cycle ahead", hist_id, hist_bin);
      end
      if (announced_read) begin
        announced_reads++;
      end

      if (hist_update) begin
        if (model.expected_hist.size() == 0) begin
          checks_failed++;
          $display("FAIL: unexpected histogram update %0d bin %0d", hist_id, hist_bin);
        end else begin
          bit [8:0] expected;
          hist_updates++;
          expected = model.expected_hist.pop_front();
          check({hist_id, hist_bin} == expected, $sformatf("histogram %0d bin %0d, expected %0d bin %0d",
                hist_id, hist_bin, expected[8], expected[7:0]));
        end
      end

      if (scrub_evict_valid) begin
        if (model.expected_scrubs.size() == 0) begin
          checks_failed++;
          $display("FAIL: unexpected scrub eviction of set %0d at cycle %0d", scrub_evict_set, cycle);
        end else begin
          scrub_t expected;
          expected = model.expected_scrubs.pop_front();
          scrub_records.push_back({REC_EVICTION, 1'b0, 3'd0, scrub_evict_time, scrub_evict_tag, scrub_evict_set, 64'd0});
          check(scrub_evict_tag == expected.tag && scrub_evict_set == expected.set
                && scrub_evict_time == 24'(expected.time_value),
                $sformatf("scrub eviction set %0d tag %h time %0d, expected set %0d tag %h time %0d", scrub_evict_set,
                          scrub_evict_tag, scrub_evict_time, expected.set, expected.tag, expected.time_value));
          check(!eviction_queued, "a scrub eviction never finds one queued");
        end
      end
    end
    announced_read = hist_read;
    announced_id = hist_read_id;
    announced_bin = hist_read_bin;
  end

  // SRAM schedule

  // Check the SRAM pins in the middle of every cycle: the sweep writes zero at its own
  // address, a granted slot reads every way at its set in A2 and writes its way in A9, a step
  // reads its way in an odd cycle and writes its invalidation in another, and no way is
  // enabled otherwise. An invalidation is checked by its valid bit alone.
  longint pin_cycles;
  longint pin_faults;

  function automatic void pin_fault(string what);
    pin_faults++;
    checks_failed++;
    if (pin_faults <= 10) begin
      $display("FAIL: cycle %0d: %s", cycle, what);
    end
  endfunction

  always @(negedge clk) begin
    bit [7:0] expected_enable;
    bit [7:0] expected_write;
    if (rst_n) begin
      pin_cycles++;
      expected_enable = '0;
      expected_write = '0;
      if (sweep_active) begin
        expected_enable = 8'hFF;
        expected_write = 8'hFF;
        for (int w = 0; w < 8; w++) begin
          if (address_of(w) !== sweep_address) begin
            pin_fault($sformatf("sweep of address %0d shows address %0d at way %0d", sweep_address, address_of(w), w));
          end
        end
        if (way_entry_valid !== '0 || way_entry_wdata_west !== '0 || way_entry_wdata_east !== '0
            || way_sums_wdata_west !== '0 || way_sums_wdata_east !== '0) begin
          pin_fault("sweep writes nonzero data");
        end
      end
      if (accesses.exists(cycle)) begin
        foreach (accesses[cycle][i]) begin
          access_t a;
          a = accesses[cycle][i];
          expected_enable |= a.ways;
          if (a.write) begin
            expected_write |= a.ways;
          end
          for (int w = 0; w < 8; w++) begin
            if (a.ways[w]) begin
              if (address_of(w) !== a.set) begin
                pin_fault($sformatf("way %0d shows address %0d, expected %0d", w, address_of(w), a.set));
              end
              if (a.write && way_entry_valid[w] !== a.entry[ENTRY_VALID]) begin
                pin_fault($sformatf("way %0d writes valid bit %0d, expected %0d", w, way_entry_valid[w],
                                    a.entry[ENTRY_VALID]));
              end
              if (a.write && a.whole_word && (entry_data_of(w) !== a.entry
                  || ((w < 4) ? way_sums_wdata_west : way_sums_wdata_east) !== a.sums)) begin
                pin_fault($sformatf("way %0d writes %h, expected %h", w, entry_data_of(w), a.entry));
              end
            end
          end
        end
        accesses.delete(cycle);
      end
      if (way_enable !== expected_enable || way_write !== expected_write) begin
        pin_fault($sformatf("enable %b write %b, expected %b %b", way_enable, way_write, expected_enable,
                            expected_write));
      end
    end
  end

  // First read of one way at one set without the other ways, the form of a step's read
  longint lone_read_from;
  longint lone_read_at;
  bit [7:0] lone_read_set;
  int lone_read_way;

  always @(negedge clk) begin
    if (rst_n && !sweep_active && lone_read_at < 0 && lone_read_from >= 0 && cycle >= lone_read_from
        && way_enable[lone_read_way] === 1'b1 && way_write[lone_read_way] === 1'b0 && way_enable !== 8'hFF
        && address_of(lone_read_way) === lone_read_set) begin
      lone_read_at = cycle;
    end
  end

  // Scenario tasks

  function automatic bit [63:0] key_in_set(int set, int index);
    bit [63:0] key;
    int found;
    found = 0;
    key = {32'h0A00_0000 + 32'(set), 32'h0B00_0000};
    for (int i = 0; i < 100000; i++) begin
      key[31:0] = 32'h0B00_0000 + 32'(i) + 32'(index) * 32'h0010_0000;
      if (crc32(key) % 256 == set) begin
        return key;
      end
    end
    return key;
  endfunction

  function automatic void push_event(bit is_cnp, bit ce, bit tracked, bit [63:0] key, bit [2:0] port,
                                     longint jump, longint lag);
    slot_t s;
    s.idle = 1'b0;
    s.is_cnp = is_cnp;
    s.ce = ce;
    s.tracked = tracked;
    s.key = key;
    s.port = port;
    s.jump = jump;
    s.lag = lag;
    s.absolute = 1'b0;
    s.stamp = 0;
    slots.push_back(s);
  endfunction

  // Push an event with a given stamp rather than one taken from the count
  function automatic void push_event_at(bit is_cnp, bit ce, bit tracked, bit [63:0] key, bit [2:0] port,
                                        longint stamp);
    slot_t s;
    s = '{default: 0};
    s.is_cnp = is_cnp;
    s.ce = ce;
    s.tracked = tracked;
    s.key = key;
    s.port = port;
    s.absolute = 1'b1;
    s.stamp = stamp;
    slots.push_back(s);
  endfunction

  function automatic void push_idle(int count);
    slot_t s;
    s = '{default: 0};
    s.idle = 1'b1;
    for (int i = 0; i < count; i++) begin
      slots.push_back(s);
    end
  endfunction

  task automatic drain();
    while (slots.size() > 0) begin
      @(posedge clk);
    end
    repeat (24) @(posedge clk);
  endtask

  // Find a flow in the SRAM contents
  function automatic int find_way(bit [63:0] key);
    bit [31:0] hash;
    hash = crc32(key);
    for (int w = 0; w < 8; w++) begin
      if (entry_memory[w][hash[7:0]][ENTRY_VALID] && entry_memory[w][hash[7:0]][ENTRY_TAG_LO +: 24] == hash[31:8]) begin
        return w;
      end
    end
    return -1;
  endfunction

  // Rank of a flow in its set, the way index of the interface
  function automatic int find_rank(bit [63:0] key);
    int w;
    w = find_way(key);
    return (w < 0) ? -1 : rank_of(8'(crc32(key) % 256), w);
  endfunction

  function automatic bit [127:0] stored_entry(bit [63:0] key);
    int w;
    w = find_way(key);
    return (w < 0) ? '0 : entry_memory[w][crc32(key) % 256];
  endfunction

  function automatic bit [63:0] stored_sums(bit [63:0] key);
    int w;
    w = find_way(key);
    return (w < 0) ? '0 : sums_memory[w][crc32(key) % 256];
  endfunction

  function automatic int count_records(bit [3:0] kind, bit [63:0] key, int from);
    int count;
    count = 0;
    for (int i = from; i < seen_records.size(); i++) begin
      if (seen_records[i][REC_TYPE_LO +: 4] == kind && (kind == REC_EVICTION || seen_records[i][63:0] == key)) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int count_kind(bit [3:0] kind);
    int count;
    count = 0;
    foreach (seen_records[i]) begin
      if (seen_records[i][REC_TYPE_LO +: 4] == kind) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic bit tag_evicted(bit [63:0] key, int from);
    for (int i = from; i < seen_records.size(); i++) begin
      if (seen_records[i][REC_TYPE_LO +: 4] == REC_EVICTION && seen_records[i][REC_VALUE_LO +: 24] == crc32(key) >> 8) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic longint stored_last_time(bit [63:0] key);
    return longint'(stored_entry(key)[ENTRY_LAST_TIME_LO +: 24]);
  endfunction

  // Scenarios

  task automatic scenario_r1();
    bit [63:0] flow_a;
    bit [63:0] flow_b;
    bit [63:0] old_flows [8];
    bit [63:0] flow_g;
    bit [63:0] flow_h;
    int mark;
    $display("scenario R1: two new flows in one set, stale hit on an evicted flow");

    // Two new flows in an empty set, granted back to back
    flow_a = key_in_set(5, 0);
    flow_b = key_in_set(5, 1);
    push_event(1'b0, 1'b1, 1'b0, flow_a, 3'd1, 0, 4);
    push_event(1'b0, 1'b1, 1'b0, flow_b, 3'd2, 0, 4);
    drain();
    check(find_way(flow_a) >= 0 && find_way(flow_b) >= 0 && find_way(flow_a) != find_way(flow_b),
          "R1: both new flows hold their own way");
    check(stored_entry(flow_b)[ENTRY_CE_VALID] && stored_entry(flow_a)[ENTRY_CE_VALID], "R1: both CE marks kept");

    // Fill set 9 with eight flows of different ages, then two new flows back to back
    for (int i = 0; i < 8; i++) begin
      old_flows[i] = key_in_set(9, 10 + i);
      push_event(1'b0, 1'b0, 1'b1, old_flows[i], 3'd3, 40, 0);
    end
    drain();
    mark = seen_records.size();
    flow_g = key_in_set(9, 30);
    flow_h = key_in_set(9, 31);
    push_event(1'b0, 1'b1, 1'b0, flow_g, 3'd4, 40, 0);
    push_event(1'b0, 1'b1, 1'b0, flow_h, 3'd5, 0, 0);

    // The oldest flow comes back right behind its eviction
    push_event(1'b0, 1'b1, 1'b1, old_flows[0], 3'd6, 0, 0);
    drain();
    check(count_records(REC_EVICTION, '0, mark) == 3, "R1: three evictions in the full set");
    check(tag_evicted(old_flows[0], mark) && tag_evicted(old_flows[1], mark) && tag_evicted(old_flows[2], mark),
          "R1: the three oldest flows were evicted");
    check(find_way(flow_g) >= 0 && find_way(flow_h) >= 0 && find_way(flow_g) != find_way(flow_h),
          "R1: the two new flows took different ways");
    check(find_way(old_flows[0]) >= 0 && find_way(old_flows[0]) != find_way(flow_g)
          && find_way(old_flows[0]) != find_way(flow_h), "R1: the stale flow was allocated afresh");
    check(stored_sums(old_flows[0]) == '0 && !stored_entry(old_flows[0])[ENTRY_CNP_VALID],
          "R1: the stale flow starts from an empty entry");
  endtask

  task automatic scenario_r2();
    bit [63:0] flow;
    int mark;
    bit [63:0] sums;
    longint step;
    $display("scenario R2: back-to-back events on one flow after a CNP");
    flow = key_in_set(17, 0);

    // Keep the whole run inside the CNP age limit
    step = AGE_LIMIT / 200;
    mark = seen_records.size();

    // A CNP, then samples with a growing gap
    push_event(1'b1, 1'b0, 1'b0, flow, 3'd0, 100, 0);
    push_event(1'b0, 1'b0, 1'b1, flow, 3'd1, 20, 0);
    for (int i = 1; i <= 7; i++) begin
      push_event(1'b0, 1'b0, 1'b1, flow, 3'd1, step * i, 0);
    end
    drain();
    check(count_records(REC_RATE_CUT, flow, mark) == 0, "R2: no cut before the minimum sample count");

    // Three tracked data events in consecutive slots; the first reaches eight samples and cuts
    push_event(1'b0, 1'b0, 1'b1, flow, 3'd1, 10 * step, 0);
    push_event(1'b0, 1'b0, 1'b1, flow, 3'd1, 20 * step, 0);
    push_event(1'b0, 1'b0, 1'b1, flow, 3'd1, 30 * step, 0);
    drain();
    check(count_records(REC_RATE_CUT, flow, mark) == 1, "R2: exactly one cut for the burst");
    check(!stored_entry(flow)[ENTRY_CNP_VALID], "R2: the pending CNP is cleared after the cut");

    // Build up to a cut again, then a CNP and a sample right behind the cutting event
    push_event(1'b1, 1'b0, 1'b0, flow, 3'd0, 10, 0);
    for (int i = 1; i <= 7; i++) begin
      push_event(1'b0, 1'b0, 1'b1, flow, 3'd1, step * i, 0);
    end
    drain();
    mark = seen_records.size();
    push_event(1'b0, 1'b0, 1'b1, flow, 3'd1, 50 * step, 0);
    push_event(1'b1, 1'b0, 1'b0, flow, 3'd0, 0, 0);
    push_event(1'b0, 1'b0, 1'b1, flow, 3'd1, 0, 0);
    drain();
    sums = stored_sums(flow);
    check(count_records(REC_RATE_CUT, flow, mark) == 1, "R2: the event ahead of the CNP cuts");
    check(stored_entry(flow)[ENTRY_CNP_VALID], "R2: the CNP behind a cut is pending");
    check(sums[SUMS_N_LO +: 8] == 8'd1, $sformatf("R2: one sample after the new CNP, n = %0d", sums[SUMS_N_LO +: 8]));
  endtask

  task automatic scenario_r3();
    bit [63:0] flows [3];
    bit [63:0] sums;
    $display("scenario R3: three flows in rotation");
    flows[0] = key_in_set(33, 0);
    flows[1] = key_in_set(33, 1);
    flows[2] = key_in_set(40, 2);
    for (int round = 0; round < 6; round++) begin
      for (int f = 0; f < 3; f++) begin
        push_event(1'b0, 1'b0, 1'b1, flows[f], 3'(f), (round == 0 && f == 0) ? 50 : 7, 0);
      end
    end
    drain();
    for (int f = 0; f < 3; f++) begin
      sums = stored_sums(flows[f]);
      check(sums[SUMS_N_LO +: 8] == 8'd5, $sformatf("R3: flow %0d has five samples, n = %0d", f, sums[SUMS_N_LO +: 8]));
    end
  endtask

  task automatic scenario_out_of_order();
    bit [63:0] flow;
    bit [63:0] sums_before;
    bit [127:0] entry_before;
    int mark;
    longint step;
    $display("scenario: out-of-order stamps");
    flow = key_in_set(50, 0);
    push_event(1'b0, 1'b0, 1'b1, flow, 3'd2, 30, 0);
    push_event(1'b0, 1'b0, 1'b1, flow, 3'd2, 30, 0);
    drain();
    sums_before = stored_sums(flow);
    entry_before = stored_entry(flow);

    // A data stamp older than the last time gives no sample
    push_event(1'b0, 1'b0, 1'b1, flow, 3'd3, 0, 200);
    drain();
    check(stored_sums(flow) == sums_before, "out of order: no sample taken");
    check(stored_entry(flow)[ENTRY_LAST_TIME_LO +: 24] == entry_before[ENTRY_LAST_TIME_LO +: 24],
          "out of order: the newer last time is kept");

    // A CNP stamped before the CE mark does not join
    mark = seen_records.size();
    push_event(1'b0, 1'b1, 1'b0, flow, 3'd2, 50, 0);
    push_event(1'b1, 1'b0, 1'b0, flow, 3'd4, 0, 100);
    drain();
    check(count_records(REC_JOIN, flow, mark) == 0, "out of order: no join to a newer CE mark");
    push_event(1'b1, 1'b0, 1'b0, flow, 3'd4, 300, 0);
    drain();
    check(count_records(REC_JOIN, flow, mark) == 1, "out of order: the next CNP in order joins");

    // Samples stamped after the last time but before the pending CNP give no rate cut
    flow = key_in_set(52, 0);
    step = AGE_LIMIT / 200;
    mark = seen_records.size();
    push_event(1'b0, 1'b0, 1'b1, flow, 3'd2, 10, 0);
    push_event(1'b1, 1'b0, 1'b0, flow, 3'd4, 0, -100 * step);
    for (int i = 1; i <= 9; i++) begin
      push_event(1'b0, 1'b0, 1'b1, flow, 3'd2, step * i, 0);
    end
    drain();
    check(count_records(REC_RATE_CUT, flow, mark) == 0, "out of order: no cut before the pending CNP");
    push_event(1'b0, 1'b0, 1'b1, flow, 3'd2, 60 * step, 0);
    drain();
    check(count_records(REC_RATE_CUT, flow, mark) == 1, "out of order: the first sample after the CNP cuts");
  endtask

  task automatic scenario_expiry();
    bit [63:0] at_limit;
    bit [63:0] past_limit;
    longint marked;
    int mark;
    $display("scenario: CE times expire after %0d counts", AGE_LIMIT);
    at_limit = key_in_set(90, 0);
    past_limit = key_in_set(91, 0);
    mark = seen_records.size();
    push_event(1'b0, 1'b1, 1'b0, at_limit, 3'd1, 20, 0);
    push_event(1'b0, 1'b1, 1'b0, past_limit, 3'd1, 0, 0);
    drain();

    // A CNP exactly at the limit joins; one count later the mark is gone
    marked = longint'(stored_entry(at_limit)[ENTRY_CE_TIME_LO +: 24]);
    push_event_at(1'b1, 1'b0, 1'b0, at_limit, 3'd2, marked + AGE_LIMIT);
    marked = longint'(stored_entry(past_limit)[ENTRY_CE_TIME_LO +: 24]);
    push_event_at(1'b1, 1'b0, 1'b0, past_limit, 3'd2, marked + AGE_LIMIT + 1);
    drain();
    check(count_records(REC_JOIN, at_limit, mark) == 1, "expiry: a CNP at the age limit joins");
    check(count_records(REC_JOIN, past_limit, mark) == 0, "expiry: a CNP one count past the age limit does not join");
    check(!stored_entry(past_limit)[ENTRY_CE_VALID], "expiry: the expired CE mark is cleared");
  endtask

  task automatic scenario_newest_way();
    bit [63:0] flows [8];
    bit [63:0] newcomer;
    bit [63:0] in_way_zero;
    longint newest;
    int mark;
    $display("scenario: an out-of-order stamp in a full set does not evict the newest flow");

    // Fill set 80, the last flow newest, then a new flow stamped five counts before it
    for (int i = 0; i < 8; i++) begin
      flows[i] = key_in_set(80, 20 + i);
      push_event(1'b0, 1'b0, 1'b1, flows[i], 3'd1, 40, 0);
    end
    drain();
    mark = seen_records.size();
    newest = stored_last_time(flows[7]);
    newcomer = key_in_set(80, 40);
    push_event_at(1'b0, 1'b0, 1'b1, newcomer, 3'd2, newest - 5);
    drain();
    check(count_records(REC_EVICTION, '0, mark) == 1, "newest way: one eviction");
    check(!tag_evicted(flows[7], mark) && find_way(flows[7]) >= 0, "newest way: the newest flow stays");
    check(tag_evicted(flows[0], mark) && find_way(flows[0]) < 0, "newest way: the oldest flow by true age goes");
    check(find_way(newcomer) >= 0, "newest way: the new flow holds a way");

    // Fill set 81 and stamp a new flow before every last time: all ways count as youngest,
    // so the way of rank 0 goes
    for (int i = 0; i < 8; i++) begin
      flows[i] = key_in_set(81, 20 + i);
      push_event(1'b0, 1'b0, 1'b1, flows[i], 3'd1, 40, 0);
    end
    drain();
    mark = seen_records.size();
    in_way_zero = flows[0];
    for (int i = 0; i < 8; i++) begin
      if (find_rank(flows[i]) == 0) begin
        in_way_zero = flows[i];
      end
    end
    newcomer = key_in_set(81, 40);
    push_event_at(1'b0, 1'b0, 1'b1, newcomer, 3'd2, stored_last_time(flows[0]) - 5);
    drain();
    check(count_records(REC_EVICTION, '0, mark) == 1 && tag_evicted(in_way_zero, mark),
          "newest way: with every way newer than the stamp, rank 0 goes");
    check(find_rank(newcomer) == 0, "newest way: the new flow takes rank 0");
  endtask

  task automatic scenario_tie_at_stamp();
    bit [63:0] flows [8];
    bit [63:0] newcomer;
    longint stamp;
    int mark;
    $display("scenario M6: a flow last seen at the stamp goes before a newer flow of lower rank");

    // Fill set 82 in rank order, then touch ranks 1 to 6 and last of all rank 0, so that rank 7
    // holds the oldest flow and rank 0 the newest
    for (int i = 0; i < 8; i++) begin
      flows[i] = key_in_set(82, 20 + i);
      push_event(1'b0, 1'b0, 1'b1, flows[i], 3'd1, 40, 0);
    end
    for (int i = 1; i < 7; i++) begin
      push_event(1'b0, 1'b0, 1'b1, flows[i], 3'd1, 40, 0);
    end

    // Leave the newest flow a pending CNP and a CE mark
    push_event(1'b1, 1'b0, 1'b0, flows[0], 3'd2, 40, 0);
    push_event(1'b0, 1'b1, 1'b1, flows[0], 3'd1, 40, 0);
    drain();
    check(find_rank(flows[0]) == 0 && find_rank(flows[7]) == 7, "M6: the newest flow is at rank 0, the oldest at rank 7");
    check(stored_entry(flows[0])[ENTRY_CE_VALID] && stored_entry(flows[0])[ENTRY_CNP_VALID],
          "M6: the newest flow holds a CE mark and a pending CNP");

    // Stamp a new flow exactly at rank 7's last time, so that every other way is newer
    mark = seen_records.size();
    stamp = stored_last_time(flows[7]);
    newcomer = key_in_set(82, 40);
    push_event_at(1'b0, 1'b0, 1'b1, newcomer, 3'd3, stamp);
    drain();
    check(count_records(REC_EVICTION, '0, mark) == 1 && tag_evicted(flows[7], mark),
          "M6: the flow last seen at the stamp is evicted");
    check(!tag_evicted(flows[0], mark) && find_rank(flows[0]) == 0, "M6: the newest flow in the lower rank stays");
    check(stored_entry(flows[0])[ENTRY_CE_VALID] && stored_entry(flows[0])[ENTRY_CNP_VALID],
          "M6: the newest flow keeps its CE mark and pending CNP");
    check(find_rank(newcomer) == 7, "M6: the new flow takes rank 7");

    // The kept CE mark still joins
    push_event(1'b1, 1'b0, 1'b0, flows[0], 3'd2, 10, 0);
    drain();
    check(count_records(REC_JOIN, flows[0], mark) == 1, "M6: a CNP of the newest flow joins its CE mark");
  endtask

  task automatic scenario_r9();
    bit [63:0] flow;
    bit [63:0] sums;
    int mark;
    $display("scenario R9: steady slow flow with saturating gaps");
    flow = key_in_set(60, 0);
    mark = seen_records.size();

    // A CNP, then a steady spacing of 100,000 counts, well above the 65,535 cap
    push_event(1'b1, 1'b0, 1'b0, flow, 3'd0, 1000, 0);
    push_event(1'b0, 1'b0, 1'b1, flow, 3'd1, 10, 0);
    for (int i = 0; i < 300; i++) begin
      push_event(1'b0, 1'b0, 1'b1, flow, 3'd1, 100000, 0);
    end
    drain();
    sums = stored_sums(flow);
    check(count_records(REC_RATE_CUT, flow, mark) == 0, "R9: no cut on a steady slow flow");
    check(sums[SUMS_N_LO +: 8] == 8'd255, "R9: the sample count stops at 255");
    check(sums[SUMS_Y_LO +: 24] == 24'd16711425, $sformatf("R9: sum of gaps %0d", sums[SUMS_Y_LO +: 24]));
    check(sums[SUMS_XY_LO +: 32] == 32'd2139062400, $sformatf("R9: sum of index times gap %0d", sums[SUMS_XY_LO +: 32]));

    // A sender cut to a gap beyond the cap still shows as a cut
    flow = key_in_set(61, 0);
    mark = seen_records.size();
    push_event(1'b1, 1'b0, 1'b0, flow, 3'd0, 1000, 0);
    push_event(1'b0, 1'b0, 1'b1, flow, 3'd1, 10, 0);
    for (int i = 0; i < 6; i++) begin
      push_event(1'b0, 1'b0, 1'b1, flow, 3'd1, 2000, 0);
    end
    for (int i = 0; i < 3; i++) begin
      push_event(1'b0, 1'b0, 1'b1, flow, 3'd1, 300000, 0);
    end
    drain();
    check(count_records(REC_RATE_CUT, flow, mark) == 1, "R9: a cut to a long gap is reported once");
  endtask

  task automatic scenario_r8();
    bit [63:0] idle_flow;
    bit [63:0] busy_flow;
    bit [63:0] sums;
    int mark;
    $display("scenario R8: a flow idled across a count wrap");
    idle_flow = key_in_set(70, 0);
    busy_flow = key_in_set(70, 1);
    mark = seen_records.size();
    push_event(1'b0, 1'b0, 1'b1, idle_flow, 3'd2, 20, 0);
    push_event(1'b0, 1'b0, 1'b1, idle_flow, 3'd2, 20, 0);
    drain();

    // Keep the other flow of the set busy across the wrap
    for (int i = 0; i < 2 * TIME_RANGE / 400; i++) begin
      push_event(1'b0, 1'b0, 1'b1, busy_flow, 3'd3, 0, 0);
      push_idle(199);
    end
    drain();
    check(find_way(idle_flow) < 0, "R8: the idle flow was scrubbed before the wrap");
    check(find_way(busy_flow) >= 0, "R8: the busy flow stayed");
    push_event(1'b0, 1'b0, 1'b1, idle_flow, 3'd2, 0, 0);
    drain();
    sums = stored_sums(idle_flow);
    check(find_way(idle_flow) >= 0 && sums == '0, "R8: the resumed flow starts again with no gap sample");
    check(count_records(REC_EVICTION, '0, mark) == 0, "R8: no event evicted a flow of the set");
  endtask

  // Steps on four sets filled with flows that the count then leaves idle
  task automatic scenario_steps();
    longint mark;
    longint evictions;
    int first_set;
    $display("scenario: scrub steps on four sets of idle flows");
    mark = steps_done;
    evictions = step_evictions;
    first_set = int'(step_set_of(step_number)) + 1;
    for (int s = 0; s < 4; s++) begin
      for (int f = 0; f < 8; f++) begin
        push_event(1'b0, 1'b0, 1'b1, key_in_set((first_set + s) % 256, 200 + f), 3'd1, 0, 0);
      end
    end
    push_event(1'b0, 1'b0, 1'b1, key_in_set((first_set + 4) % 256, 200), 3'd1, IDLE_LIMIT + 1000, 0);
    while (int'(step_set_of(step_number)) != (first_set + 4) % 256) begin
      push_idle(1);
      @(posedge clk);
    end
    drain();
    $display("steps: %0d steps found %0d idle ways", steps_done - mark, step_evictions - evictions);
    check(step_evictions - evictions >= 32, $sformatf("steps: every way of the four sets was found idle (%0d)",
          step_evictions - evictions));
  endtask

  // Directed step cases

  // Wait for the scrubber to owe nothing, then pick the first step ahead whose set holds no
  // flow, with rank 0 unless told, at least some cycles away. Its admission falls on its start.
  longint plan_step;
  bit [7:0] plan_set;
  int plan_way;
  longint plan_at;

  function automatic bit set_empty(int set);
    for (int w = 0; w < 8; w++) begin
      if (model.table_model[set][w].valid) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic plan_next_step(int rank, longint margin);
    longint k;
    while (!(step_phase == STEP_IDLE && owed == 0 && slots.size() == 0 && !eviction_queued
             && request_at < cycle)) begin
      @(negedge clk);
    end
    k = 0;
    forever begin
      plan_step = step_number + k;
      plan_set = step_set_of(plan_step);
      plan_at = next_start_at + k * STEP_INTERVAL;
      if (plan_step % 8 == rank && plan_at >= cycle + margin && set_empty(plan_set)
          && set_empty((plan_set + 1) % 256)) begin
        break;
      end
      k++;
    end
    plan_way = step_way_of(plan_step);
  endtask

  // Fill ranks 0 to rank of the planned set and leave them idle by a jump of the count
  task automatic place_idle(int rank, int key_base, output bit [63:0] key);
    for (int i = 0; i <= rank; i++) begin
      key = key_in_set(plan_set, key_base + i);
      push_event(1'b0, 1'b1, 1'b1, key, 3'd2, 0, 0);
    end
    push_idle(1);
    slots[$].jump = IDLE_LIMIT + 100;
  endtask

  task automatic wait_cycle(longint at);
    while (cycle < at) begin
      @(negedge clk);
    end
  endtask

  function automatic int scrub_evictions_of(bit [63:0] key, int from);
    int count;
    count = 0;
    for (int i = from; i < scrub_records.size(); i++) begin
      if (scrub_records[i][REC_VALUE_LO +: 24] == crc32(key) >> 8) begin
        count++;
      end
    end
    return count;
  endfunction

  // TB9: each of the three slots granted just before the step's admission writes the set, and
  // one of them touches the idle flow: a data event refreshes it, a CNP hits it and keeps its
  // idle last time, or a new flow takes another way of the set. The idle flow comes back in a
  // slot after the admission while that write is still in flight, below the invalidation.
  task automatic scenario_step_behind_slots();
    bit [63:0] idle_flow;
    bit [63:0] filler [2];
    bit [63:0] newcomer;
    int mark;
    string forms [3] = '{"data refreshes the way", "CNP keeps its idle last time", "new flow takes another way"};
    for (int form = 0; form < 3; form++) begin
      for (int position = 1; position <= 3; position++) begin
        for (int after = 0; after <= ((form == 0) ? 0 : 3 - position); after++) begin
          $display("scenario TB9: slot %0d before the step, %s, the flow back %0d slots after", position, forms[form],
                   after);
          plan_next_step(0, 40);
          place_idle(0, 300 + 10 * form + position + 100 * after, idle_flow);
          filler[0] = key_in_set(plan_set, 400);
          filler[1] = key_in_set(plan_set, 401);
          newcomer = key_in_set(plan_set, 402 + after);
          mark = scrub_records.size();
          wait_cycle(plan_at - 6);
          for (int slot = 3; slot >= 1; slot--) begin
            if (slot != position) begin
              push_event(1'b0, 1'b0, 1'b1, filler[slot == 3 || (slot == 2 && position == 3)], 3'd3, 0, 0);
            end else if (form == 0) begin
              push_event(1'b0, 1'b0, 1'b1, idle_flow, 3'd4, 0, 0);
            end else if (form == 1) begin
              push_event(1'b1, 1'b0, 1'b0, idle_flow, 3'd4, 0, 0);
            end else begin
              push_event(1'b0, 1'b1, 1'b1, newcomer, 3'd4, 0, 0);
            end
          end
          push_idle(after);
          push_event(1'b0, 1'b0, 1'b1, idle_flow, 3'd4, 0, 0);
          drain();
          check(step_admitted[plan_step] == plan_at, $sformatf("TB9: step %0d admitted at %0d, planned %0d", plan_step,
                step_admitted[plan_step], plan_at));
          if (form == 0) begin
            check(find_way(idle_flow) == plan_way && scrub_evictions_of(idle_flow, mark) == 0,
                  "TB9: the refreshed flow stays, with no eviction");
          end else begin
            check(scrub_evictions_of(idle_flow, mark) == 1 && find_way(idle_flow) >= 0
                  && stored_sums(idle_flow) == '0, "TB9: the idle flow is evicted once by the step and comes back afresh");
          end
          if (form == 2) begin
            check(find_way(newcomer) >= 0 && find_way(newcomer) != find_way(idle_flow),
                  "TB9: the new flow holds another way");
          end
        end
      end
    end
  endtask

  // TB10: the idle flow's next event, or a new flow, granted in each slot from the step's
  // admission to two cycles after its invalidation is written. The new flow is followed by a
  // hit on it and by a second new flow, which find its write above the invalidation.
  task automatic scenario_hit_on_invalidation();
    bit [63:0] idle_flow;
    bit [63:0] newcomer;
    bit [63:0] second;
    int mark;
    int record_mark;
    longint dropped;
    for (int newer = 0; newer < 2; newer++) begin
      for (int slot = 0; slot <= 5; slot++) begin
        $display("scenario TB10: %s granted %0d cycles after the step's admission", newer ? "a new flow" : "the idle flow",
                 2 * slot);
        plan_next_step(0, 40);
        place_idle(0, 500 + 10 * newer + slot, idle_flow);
        newcomer = key_in_set(plan_set, 520 + slot);
        second = key_in_set(plan_set, 540 + slot);
        mark = scrub_records.size();
        record_mark = seen_records.size();
        dropped = invalidations_dropped;
        wait_cycle(plan_at + 2 * slot);
        push_event(1'b0, 1'b1, 1'b1, newer ? newcomer : idle_flow, 3'd5, 0, 0);
        if (newer) begin
          push_event(1'b0, 1'b0, 1'b1, newcomer, 3'd5, 1, 0);
          push_event(1'b0, 1'b1, 1'b1, second, 3'd6, 0, 0);
        end
        drain();
        check(step_admitted[plan_step] == plan_at, $sformatf("TB10: step %0d admitted at %0d, planned %0d", plan_step,
              step_admitted[plan_step], plan_at));
        check(scrub_evictions_of(idle_flow, mark) == 1 && count_records(REC_EVICTION, '0, record_mark) == 0,
              "TB10: exactly one eviction record, by the step");
        if (newer) begin
          check(find_way(newcomer) >= 0 && find_way(idle_flow) < 0, "TB10: the new flow keeps its entry");
          check(stored_sums(newcomer)[SUMS_N_LO +: 8] == 8'd1 && find_way(second) >= 0
                && find_way(second) != find_way(newcomer),
                "TB10: the new flow's next event hits it, and a second new flow takes another way");
        end else begin
          check(find_way(idle_flow) >= 0 && stored_sums(idle_flow) == '0, "TB10: the flow is allocated afresh");
        end
        if (slot == 0) begin
          check(invalidations_dropped == dropped + 1, "TB10: the invalidation is dropped behind the write of its entry");
        end
      end
    end
  endtask

  // TB14: the idle flow's own event granted eight cycles before the step's start, so that its
  // write in A9 falls on the odd cycle after the start. The step must read in the next odd
  // cycle that no write of its way blocks, two cycles late, and take its time there.
  task automatic scenario_read_beside_write();
    bit [63:0] idle_flow;
    int mark;
    int record_mark;
    longint late_count;
    longint seen_time;
    bit refresh;
    for (int form = 0; form < 2; form++) begin
      refresh = form == 0;
      if (refresh) begin
        $display("scenario TB14: marked data of the idle flow writes the step's way beside its start");
      end else begin
        $display("scenario TB14: a CNP of the idle flow writes the step's way beside its start");
      end
      // Leave an idle flow at rank 0 of the next empty set
      plan_next_step(0, 40);
      place_idle(0, 800 + refresh, idle_flow);
      mark = scrub_records.size();
      record_mark = seen_records.size();
      lone_read_set = plan_set;
      lone_read_way = plan_way;
      lone_read_at = -1;
      lone_read_from = plan_at - 8;

      // Grant the flow's event in the slot that is in A8 at the start
      wait_cycle(plan_at - 8);
      push_event(!refresh, refresh, refresh, idle_flow, 3'd4, 0, 0);

      // Take the count of the late admission, and answer the refresh's mark with a CNP
      wait_cycle(plan_at + 2);
      late_count = longint'(tc);
      if (refresh) begin
        push_event(1'b1, 1'b0, 1'b0, idle_flow, 3'd4, 0, 0);
      end
      drain();
      lone_read_from = -1;

      // Check the read cycle, then what the step did with the flow
      $display("TB14: step %0d due at cycle %0d read set %0d way %0d in cycle %0d", plan_step, plan_at, plan_set, plan_way,
               lone_read_at);
      check(lone_read_at == plan_at + 3, $sformatf("TB14: the step read set %0d way %0d in cycle %0d, expected %0d",
            plan_set, plan_way, lone_read_at, plan_at + 3));
      if (refresh) begin
        check(scrub_evictions_of(idle_flow, mark) == 0 && find_way(idle_flow) == plan_way,
              "TB14: the refreshed flow stays in its way without a record");
        check(count_records(REC_JOIN, idle_flow, record_mark) == 1, "TB14: a CNP after the step joins the refresh's mark");
      end else begin
        seen_time = -1;
        for (int i = scrub_records.size() - 1; i >= mark; i--) begin
          if (scrub_records[i][REC_VALUE_LO +: 24] == crc32(idle_flow) >> 8) begin
            seen_time = longint'(scrub_records[i][REC_TIME_LO +: 24]);
          end
        end
        check(scrub_evictions_of(idle_flow, mark) == 1 && find_way(idle_flow) < 0,
              "TB14: the step evicts the flow that the CNP left idle");
        check(seen_time == late_count,
              $sformatf("TB14: eviction time %0d, expected %0d from the admission two cycles after the start",
                        seen_time, late_count));
      end
    end
  endtask

  // SC6: two steps in a row on one physical way, rank 7 of a set and rank 0 of the next, run
  // back to back after a stall of the side queue
  task automatic scenario_same_way_back_to_back();
    bit [63:0] key;
    bit [63:0] first_flow;
    bit [63:0] second_flow;
    int mark;
    $display("scenario SC6: steps on one physical way back to back after a stall");
    forever begin
      plan_next_step(7, 40 + 8 * STEP_INTERVAL);
      if (physical_way(plan_set, 7) == physical_way(8'(plan_set + 1), 0)) begin
        break;
      end
      wait_cycle(cycle + STEP_INTERVAL);
    end
    $display("SC6: steps %0d and %0d, sets %0d and %0d, physical way %0d", plan_step, plan_step + 1, plan_set,
             8'(plan_set + 1), plan_way);
    place_idle(7, 600, first_flow);
    second_flow = key_in_set(8'(plan_set + 1), 610);
    slots[$].jump = 0;
    push_event(1'b0, 1'b1, 1'b1, second_flow, 3'd2, 0, 0);
    push_idle(1);
    slots[$].jump = IDLE_LIMIT + 100;
    mark = scrub_records.size();

    // Hold the eviction of the step before for two intervals, so that both steps are owed
    wait_cycle(plan_at - STEP_INTERVAL);
    side_hold = 1'b1;
    wait_cycle(plan_at + STEP_INTERVAL + 20);
    check(owed >= 2, $sformatf("SC6: both steps are owed (%0d)", owed));
    side_hold = 1'b0;
    wait_cycle(plan_at + 2 * STEP_INTERVAL);
    drain();
    check(scrub_evictions_of(first_flow, mark) == 1 && scrub_evictions_of(second_flow, mark) == 1,
          "SC6: both steps evicted their idle flow");
    check(step_admitted[plan_step + 1] - step_admitted[plan_step] <= 12,
          $sformatf("SC6: the second step followed %0d cycles after the first", step_admitted[plan_step + 1]
                    - step_admitted[plan_step]));
  endtask

  // TB13: all traffic in one physical way, the way of an idle entry of the step's set, from a
  // flow alone in another set that starts at the same way. SC5 and SC7 are forms of it.
  task automatic scenario_one_way_traffic(string form);
    bit [63:0] idle_flow;
    bit [63:0] busy_flow;
    int busy_set;
    int mark;
    longint slots_before;
    longint empty_before;
    longint reads_before;
    $display("scenario TB13: all traffic in one way, %s", form);
    plan_next_step(0, 200);
    busy_set = (plan_set + 8) % 256;
    while (rotation(8'(busy_set)) != rotation(plan_set) || !set_empty(busy_set)) begin
      busy_set = (busy_set + 1) % 256;
    end
    place_idle(0, 700, idle_flow);
    busy_flow = key_in_set(busy_set, 710);
    push_event(1'b0, 1'b0, 1'b1, busy_flow, 3'd6, 0, 0);
    mark = scrub_records.size();
    slots_before = scrub_slots;
    empty_before = empty_slots;
    reads_before = step_reads;
    if (form == "busy after the read") begin
      wait_cycle(plan_at);
      for (int i = 0; i < 80; i++) begin
        push_event(1'b0, 1'b0, 1'b1, busy_flow, 3'(i % 2), 0, 0);
      end
    end else begin
      wait_cycle(plan_at - 8);
      for (int i = 0; i < 90; i++) begin
        if (form == "a refreshing event before the scrub slot" && i == 67) begin
          push_event(1'b0, 1'b0, 1'b1, idle_flow, 3'd4, 0, 0);
        end else if (form == "63 blocked odd cycles, one free, one blocked" && i == 63) begin
          push_idle(1);
        end else begin
          push_event(1'b0, 1'b0, 1'b1, busy_flow, 3'(i % 2), 0, 0);
        end
      end
    end
    drain();
    repeat (STEP_INTERVAL) @(posedge clk);
    if (form == "busy before the read") begin
      check(scrub_slots == slots_before + 1 && empty_slots == empty_before, "TB13: one scrub slot for the step");
      check(scrub_evictions_of(idle_flow, mark) == 1 && find_way(idle_flow) < 0, "TB13: the scrub slot evicted the entry");
    end else if (form == "busy after the read") begin
      check(empty_slots == empty_before + 1 && scrub_slots == slots_before, "TB13: one empty slot for the invalidation");
      check(scrub_evictions_of(idle_flow, mark) == 1 && find_way(idle_flow) < 0, "TB13: the step evicted the entry");
    end else if (form == "a refreshing event before the scrub slot") begin
      check(scrub_slots == slots_before + 1, "SC5: one scrub slot for the step");
      check(scrub_evictions_of(idle_flow, mark) == 0 && find_way(idle_flow) == plan_way,
            "SC5: the refreshed flow stays and the scrub slot writes nothing");
    end else begin
      check(scrub_slots == slots_before && empty_slots == empty_before, "SC7: no fallback slot after 63 blocked odd cycles");
      check(step_reads > reads_before && scrub_evictions_of(idle_flow, mark) == 1, "SC7: the step read in the free odd cycle");
    end
  endtask

  task automatic scenario_random(int count);
    bit [63:0] keys [64];
    $display("scenario: %0d random events on 64 flows in 6 sets", count);
    for (int i = 0; i < 64; i++) begin
      keys[i] = key_in_set(100 + (i % 6), 50 + i);
    end
    for (int i = 0; i < count; i++) begin
      int pick;
      int kind;
      longint jump;
      pick = $urandom_range(63);
      kind = $urandom_range(9);
      if (kind == 0) begin
        push_idle(1);
      end
      if ($urandom_range(63) == 0) begin
        jump = $urandom_range(32'(TIME_RANGE / 4));
      end else if ($urandom_range(7) == 0) begin
        jump = $urandom_range(32'(TIME_RANGE / 512));
      end else begin
        jump = $urandom_range(8);
      end
      push_event(kind < 3, kind >= 6, kind >= 3 && kind != 9, keys[pick], 3'($urandom_range(7)), jump, $urandom_range(60));
    end
    drain();
  endtask

  // Run

  initial begin
    void'($urandom(SEED));
    checks_passed = 0;
    checks_failed = 0;
    cycle = 0;
    events_granted = 0;
    model = new();
    last_stamp_count = 0;
    pin_cycles = 0;
    pin_faults = 0;
    announced_reads = 0;
    hist_updates = 0;
    step_phase = STEP_IDLE;
    step_number = 0;
    step_free_at = 0;
    step_waits = 0;
    step_empty_asked = 1'b0;
    owed = 0;
    owed_peak = 0;
    step_timer = 0;
    request_at = -1;
    request_scrub = 1'b0;
    side_hold = 1'b0;
    lone_read_from = -1;
    lone_read_at = -1;
    steps_done = 0;
    step_reads = 0;
    step_evictions = 0;
    invalidations_written = 0;
    invalidations_dropped = 0;
    scrub_slots = 0;
    empty_slots = 0;
    longest_wait = 0;
    cut_threshold = 16'h0100;
    cut_min_samples = 8'd8;
    notify_shift = 4'd6;
    react_shift = 4'd6;
    model.configure(REG_CUT_THRESHOLD, 48'(cut_threshold));
    model.configure(REG_CUT_MIN_SAMPLES, 48'(cut_min_samples));
    model.configure(REG_HIST_SHIFT, {36'd0, react_shift, 4'd0, notify_shift});
    $display("top_update bench: count width %0d, a step every %0d cycles", TIME_WIDTH, STEP_INTERVAL);

    // Check the hash against the published CRC-32/MPEG-2 value of "123456789"
    check(crc32_bytes(72'h31_32_33_34_35_36_37_38_39) == 32'h0376_E6E7, "reference CRC check value");

    rst_n = 1'b0;
    repeat (8) @(posedge clk);
    rst_n <= 1'b1;
    while (sweep_active !== 1'b0) begin
      @(posedge clk);
    end
    @(posedge clk);
    $display("sweep done at cycle %0d", cycle);

    scenario_r1();
    scenario_r2();
    scenario_r3();
    scenario_out_of_order();
    if (TIME_WIDTH >= 20) begin
      scenario_r9();
    end
    scenario_expiry();
    scenario_newest_way();
    scenario_tie_at_stamp();
    scenario_steps();
    scenario_step_behind_slots();
    scenario_hit_on_invalidation();
    scenario_read_beside_write();
    scenario_same_way_back_to_back();
    scenario_one_way_traffic("busy before the read");
    scenario_one_way_traffic("busy after the read");
    scenario_one_way_traffic("a refreshing event before the scrub slot");
    scenario_one_way_traffic("63 blocked odd cycles, one free, one blocked");
    scenario_random(RANDOM_EVENTS);

    // Tighten the cut settings so that random traffic reaches the slope test often
    cut_threshold = 16'h0010;
    cut_min_samples = 8'd0;
    notify_shift = 4'd0;
    react_shift = 4'd3;
    model.configure(REG_CUT_THRESHOLD, 48'(cut_threshold));
    model.configure(REG_CUT_MIN_SAMPLES, 48'(cut_min_samples));
    model.configure(REG_HIST_SHIFT, {36'd0, react_shift, 4'd0, notify_shift});
    scenario_random(RANDOM_EVENTS);
    if (TIME_WIDTH <= 19) begin
      scenario_r8();
    end

    // Let the last slots and steps leave
    repeat (40) @(posedge clk);

    // Compare every SRAM word with the model; an invalid word is compared by its valid bit
    begin
      int mismatches;
      mismatches = 0;
      for (int s = 0; s < 256; s++) begin
        for (int w = 0; w < 8; w++) begin
          bit same;
          if (model.table_model[s][w].valid) begin
            same = entry_memory[w][s] === pack_entry(model.table_model[s][w])
                   && sums_memory[w][s] === pack_sums(model.table_model[s][w]);
          end else begin
            same = entry_memory[w][s][ENTRY_VALID] === 1'b0;
          end
          if (!same) begin
            if (mismatches < 8) begin
              $display("FAIL: set %0d way %0d holds %h %h, model %h %h", s, w, entry_memory[w][s], sums_memory[w][s],
                       pack_entry(model.table_model[s][w]), pack_sums(model.table_model[s][w]));
            end
            mismatches++;
          end
        end
      end
      check(mismatches == 0, $sformatf("SRAM contents match the model (%0d words differ)", mismatches));
    end
    check(model.expected_records.size() == 0, $sformatf("%0d expected records never came", model.expected_records.size()));
    check(model.expected_hist.size() == 0, $sformatf("%0d expected histogram updates never came", model.expected_hist.size()));
    check(model.expected_scrubs.size() == 0, $sformatf("%0d expected scrub evictions never came", model.expected_scrubs.size()));
    check(model.errors == 0, "the model never held a tag twice in one set");
    check(accesses.size() == 0, $sformatf("SRAM accesses of %0d cycles never came", accesses.size()));
    check(pin_faults == 0, $sformatf("SRAM pins matched the schedule in %0d cycles (%0d faults)", pin_cycles, pin_faults));
    check(steps_done > 0 && step_evictions > 0 && invalidations_written > 0,
          "the scrubber checked ways, evicted idle ones and wrote invalidations");

    $display("events %0d, cycles %0d", events_granted, cycle);
    $display("steps %0d: %0d reads, %0d idle ways, %0d invalidations written, %0d dropped, %0d scrub slots, %0d empty slots",
             steps_done, step_reads, step_evictions, invalidations_written, invalidations_dropped, scrub_slots, empty_slots);
    $display("steps owed at most %0d, longest wait %0d odd cycles", owed_peak, longest_wait);
    $display("SRAM pins checked in %0d cycles; histogram: %0d updates, %0d reads announced", pin_cycles, hist_updates,
             announced_reads);
    $display("records: %0d joins, %0d rate cuts, %0d evictions, %0d scrub evictions", count_kind(REC_JOIN),
             count_kind(REC_RATE_CUT), count_kind(REC_EVICTION), scrub_records.size());
    $display("top_update bench: %0d passed, %0d failed", checks_passed, checks_failed);
    if (checks_failed == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
      $fatal(1, "top_update bench failed");
    end
    $finish;
  end

endmodule
