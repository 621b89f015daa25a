// Top core unit testbench

`timescale 1ns / 1ps

module top_core_tb
  import cnla_pkg::*;
  import top_flow_model_pkg::*;
#(
  parameter int SEED = 1,
  parameter int RANDOM_EVENTS = 4000
);

  // Clock, reset, DUT

  logic clk;
  logic rst_n;
  logic [7:0] evt_valid;
  logic [8*EVT_W-1:0] evt_data;
  logic [7:0] evt_pop;
  logic [8*24-1:0] tc_gray_copies;
  logic [23:0] tc_gray;
  logic [511:0] ft_in_data;
  logic ft_in_valid;
  logic [511:0] ft_out_data;
  logic ft_out_valid;
  logic [127:0] exp_tdata;
  logic exp_tvalid;
  logic exp_tlast;
  logic exp_tready;

  initial clk = 1'b0;
  always #1 clk = ~clk;

  top_core dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .evt_valid   (evt_valid),
    .evt_data    (evt_data),
    .evt_pop     (evt_pop),
    .tc_gray     (tc_gray_copies),
    .ft_in_data  (ft_in_data),
    .ft_in_valid (ft_in_valid),
    .ft_out_data (ft_out_data),
    .ft_out_valid(ft_out_valid),
    .exp_tdata   (exp_tdata),
    .exp_tvalid  (exp_tvalid),
    .exp_tlast   (exp_tlast),
    .exp_tready  (exp_tready)
  );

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

  function automatic void fail(string what);
    checks_failed++;
    $display("FAIL: %s", what);
  endfunction

  // Time count

  longint cycle;
  logic [23:0] tc_seen;
  logic [23:0] tc_previous;
  bit tc_started;

  function automatic logic [23:0] gray_to_binary(logic [23:0] gray);
    logic [23:0] binary;
    binary[23] = gray[23];
    for (int i = 22; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  // Take the first partition's copy of the count; the others must equal it
  assign tc_gray = tc_gray_copies[23:0];

  // Check that the Gray count moves by one code every cycle, in every copy
  always @(posedge clk) begin
    cycle++;
    for (int copy = 1; copy < 8; copy++) begin
      if (tc_gray_copies[copy*24 +: 24] !== tc_gray) begin
        fail($sformatf("copy %0d of the time count reads %h against %h", copy, tc_gray_copies[copy*24 +: 24], tc_gray));
      end
    end
    tc_seen = gray_to_binary(tc_gray);
    if (rst_n && tc_started) begin
      if (tc_seen != tc_previous + 24'd1 || $countones(tc_gray ^ (tc_previous ^ (tc_previous >> 1))) != 1) begin
        fail($sformatf("time count stepped from %0d to %0d", tc_previous, tc_seen));
      end
    end
    tc_started = rst_n && tc_seen != 0;
    tc_previous = tc_seen;
  end

  // Reference model, fed in grant order

  flow_model #(24) model;
  bit [127:0] side_evictions [$];
  longint hist_count [2][256];
  longint expected_packets [$][256];
  bit expected_packet_id [$];
  longint drops_sent [8];
  longint drops_at_readout [$][8];

  // Move the model's histogram updates into the bin counts
  function automatic void take_hist_updates();
    bit [8:0] update;
    while (model.expected_hist.size() > 0) begin
      update = model.expected_hist.pop_front();
      hist_count[update[8]][update[7:0]]++;
    end
  endfunction

  // Snapshot and clear a histogram when its read-out is commanded
  function automatic void take_readout(bit id);
    longint counts [256];
    for (int b = 0; b < 256; b++) begin
      counts[b] = hist_count[id][b];
      hist_count[id][b] = 0;
    end
    expected_packets.push_back(counts);
    expected_packet_id.push_back(id);
  endfunction

  function automatic void grant_event(bit [EVT_W-1:0] e, int port);
    bit [1:0] kind;
    bit [15:0] address;
    kind = e[EVT_TYPE_HI:EVT_TYPE_LO];

    // Add the whole count to the port's total, which saturates at 32 bits
    drops_sent[port] += {e[EVT_DROPS_UPPER_HI:EVT_DROPS_UPPER_LO], e[EVT_DROPS_HI:EVT_DROPS_LO]};
    if (drops_sent[port] > longint'(32'hFFFF_FFFF)) begin
      drops_sent[port] = longint'(32'hFFFF_FFFF);
    end
    if (kind == EVT_DATA || kind == EVT_CNP) begin
      model.apply_event(kind == EVT_CNP, e[EVT_CE], e[EVT_TRACKED], e[EVT_TIME_LO +: 24], e[EVT_KEY_HI:EVT_KEY_LO], 3'(port));
      take_hist_updates();
    end else if (kind == EVT_CONFIG) begin
      address = e[63:48];
      model.configure(address, e[47:0]);
      if (address == REG_READOUT) begin
        if (e[0]) begin
          take_readout(1'b0);
        end
        if (e[1]) begin
          take_readout(1'b1);
        end
        if (e[2]) begin
          drops_at_readout.push_back(drops_sent);
        end
      end
    end
  endfunction

  // Turn a step's idle way into the eviction record it queues
  function automatic void take_scrub();
    scrub_t s;
    while (model.expected_scrubs.size() > 0) begin
      s = model.expected_scrubs.pop_front();
      side_evictions.push_back(make_record(REC_EVICTION, 3'd0, s.time_value, s.tag, s.set, '0));
    end
  endfunction

  // Port models

  // A port shows its head entry, and the next one by the cycle after a pop
  bit [EVT_W-1:0] port_queue [8][$];
  longint pops;
  longint pops_in_window;
  longint port_pops [8];
  // Scrub steps, taken into the model in grant order: a step comes after the slots granted
  // before its admission and before the slot granted in that cycle. The bench keeps its own
  // step number and checks the set and way of every step against it.
  localparam int STEP_INTERVAL = 2040;
  longint steps;
  longint step_number;
  longint scrub_slots;
  longint empty_slots;
  longint step_idle_ways;
  longint last_step_cycle;
  longint last_start_cycle;
  longint step_late_most;
  longint eviction_waits_most;
  longint eviction_decided_at;
  bit [7:0] last_step_set;
  int last_step_way;

  function automatic void take_step(longint t);
    bit [7:0] set;
    int way;
    set = 8'((step_number / 8) % 256);
    way = physical_way(set, int'(step_number % 8));
    if (dut.u_update.step_set != set || dut.u_update.step_way != 8'(1) << way) begin
      fail($sformatf("step %0d checks set %0d ways %b, expected set %0d way %0d", step_number, dut.u_update.step_set,
                     dut.u_update.step_way, set, way));
    end
    if (model.apply_step(set, way, t)) begin
      step_idle_ways++;
    end
    take_scrub();
    last_step_set = set;
    last_step_way = way;
    last_step_cycle = cycle;
    if (cycle - last_start_cycle > step_late_most && dut.u_update.u_step.owed == 10'd1) begin
      step_late_most = cycle - last_start_cycle;
    end
    step_number++;
    steps++;
  endfunction

  always @(posedge clk) begin
    if (rst_n && dut.u_update.u_step.start) begin
      last_start_cycle = cycle + 1;
    end
    if (rst_n && dut.u_update.u_step.admit) begin
      take_step(longint'(dut.tc));
    end
    if (rst_n && dut.fallback_grant) begin
      if (dut.scrub_slot) begin
        scrub_slots++;
        take_step(longint'(dut.tc));
      end else begin
        empty_slots++;
      end
    end
    if (rst_n && dut.scrub_evict_valid) begin
      eviction_decided_at = cycle;
    end
    if (rst_n && dut.u_side_queue.evict_write && cycle - eviction_decided_at > eviction_waits_most) begin
      eviction_waits_most = cycle - eviction_decided_at;
    end
    for (int p = 0; p < 8; p++) begin
      if (rst_n && evt_pop[p]) begin
        if (!evt_valid[p]) begin
          fail($sformatf("pop of port %0d with nothing valid", p));
        end else begin
          grant_event(port_queue[p].pop_front(), p);
          pops++;
          pops_in_window++;
          port_pops[p]++;
        end
      end
    end
    for (int p = 0; p < 8; p++) begin
      evt_valid[p] <= rst_n && port_queue[p].size() > 0;
      evt_data[p*EVT_W +: EVT_W] <= (port_queue[p].size() > 0) ? port_queue[p][0] : '0;
    end
  end

  // Export sink

  int ready_percent;
  int ready_pattern;
  bit hold_ready_low;
  logic held_valid;
  logic [127:0] held_data;
  logic held_last;
  longint records;
  longint scrub_records;
  int record_counts [8];
  int packet_bin;
  bit packet_good;
  int packets_done;

  longint records_after_reset;
  longint drop_total_seen [8];

  function automatic void take_record(bit [127:0] r, bit last);
    bit [3:0] kind;
    kind = r[REC_TYPE_LO +: 4];
    records++;
    records_after_reset++;
    record_counts[kind % 8]++;

    // Event records come in grant order; scrub evictions join them from the side queue
    if (kind == REC_JOIN || kind == REC_RATE_CUT || kind == REC_EVICTION) begin
      if (model.expected_records.size() > 0 && model.expected_records[0] == r) begin
        void'(model.expected_records.pop_front());
      end else if (kind == REC_EVICTION && side_evictions.size() > 0 && side_evictions[0] == r) begin
        void'(side_evictions.pop_front());
        scrub_records++;
      end else begin
        fail($sformatf("record %h, expected %h", r,
                       (model.expected_records.size() > 0) ? model.expected_records[0] : 128'd0));
      end
      check(last, "an event record ends its packet");
    end else if (kind == REC_HISTOGRAM) begin
      // Bins arrive in order as one packet with the counts of the read-out's grant
      if (expected_packets.size() == 0) begin
        fail("histogram bin without a read-out");
      end else begin
        if (r[REC_INDEX_LO +: 8] != 8'(packet_bin) || r[32] != expected_packet_id[0]
            || longint'(r[31:0]) != expected_packets[0][packet_bin] || last != (packet_bin == 255)) begin
          packet_good = 1'b0;
          $display("  bin %0d of histogram %0d: got index %0d id %0d count %0d last %0d, expected count %0d",
                   packet_bin, expected_packet_id[0], r[REC_INDEX_LO +: 8], r[32], r[31:0], last,
                   expected_packets[0][packet_bin]);
        end
        packet_bin++;
        if (packet_bin == 256) begin
          check(packet_good, $sformatf("read-out of histogram %0d matches as one packet", expected_packet_id[0]));
          packets_done++;
          void'(expected_packets.pop_front());
          void'(expected_packet_id.pop_front());
          packet_bin = 0;
          packet_good = 1'b1;
        end
      end
    end else if (kind == REC_DROP_TOTAL) begin
      drop_total_seen[r[REC_PORT_LO +: 3]] = longint'(r[31:0]);
      check(drops_at_readout.size() > 0 && longint'(r[31:0]) == drops_at_readout[0][r[REC_PORT_LO +: 3]],
            $sformatf("drop total of port %0d is %0d", r[REC_PORT_LO +: 3], r[31:0]));
      check(last, "a drop total ends its packet");
      if (r[REC_PORT_LO +: 3] == 3'd7 && drops_at_readout.size() > 0) begin
        void'(drops_at_readout.pop_front());
      end
    end else begin
      fail($sformatf("record of unknown type %0d", kind));
    end

    // No other record may split a histogram packet
    if (kind != REC_HISTOGRAM && packet_bin != 0) begin
      fail("a record inside a histogram packet");
    end
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      // Data and last hold while valid and not ready
      if (held_valid && (!exp_tvalid || exp_tdata !== held_data || exp_tlast !== held_last)) begin
        fail($sformatf("export changed while stalled at cycle %0d", cycle));
      end
      if (exp_tvalid && exp_tready) begin
        take_record(exp_tdata, exp_tlast);
      end
      held_valid <= exp_tvalid && !exp_tready;
      held_data <= exp_tdata;
      held_last <= exp_tlast;
    end else begin
      held_valid <= 1'b0;
    end
    case (ready_pattern)
      1: exp_tready <= !hold_ready_low && !dut.slot_odd;
      2: exp_tready <= !hold_ready_low && !((dut.tc + 24'd1) % 8 inside {0, 2, 6});
      default: exp_tready <= !hold_ready_low && ($urandom_range(99) < ready_percent);
    endcase
  end

  // Feed-through

  logic [512:0] ft_sent [$];

  always @(posedge clk) begin
    ft_in_data <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                   $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    ft_in_valid <= $urandom_range(1);
  end

  // The bus leaves two cycles after it enters
  always @(posedge clk) begin
    ft_sent.push_back({ft_in_valid, ft_in_data});
    if (ft_sent.size() > 3) begin
      void'(ft_sent.pop_front());
    end
    if (ft_sent.size() == 3 && {ft_out_valid, ft_out_data} !== ft_sent[0]) begin
      fail($sformatf("feed-through mismatch at cycle %0d", cycle));
    end
  end

  // Sweep window

  // Nothing is granted and no record leaves while the SRAMs are cleared
  int sweep_cycles;

  always @(posedge clk) begin
    if (!rst_n) begin
      sweep_cycles = 0;
    end else if (dut.sweep_active) begin
      sweep_cycles++;
      if (evt_pop != 8'd0 || exp_tvalid) begin
        fail($sformatf("grant or record during the sweep at cycle %0d", cycle));
      end
    end
  end

  // Watchdog

  // Stop the bench when work waits and nothing moves for a long stretch: no grant, no step and
  // no record taken. A stall of the export held on purpose does not count.
  localparam int WATCHDOG_CYCLES = 4096;
  int quiet_cycles;
  bit work_waiting;

  always @(posedge clk) begin
    work_waiting = exp_tvalid || dut.fifo_count != 0 || dut.readout_request || dut.hist_open
                   || dut.side_queued != 0 || dut.scrub_request;
    for (int p = 0; p < 8; p++) begin
      if (port_queue[p].size() > 0) begin
        work_waiting = 1'b1;
      end
    end
    if (!rst_n || hold_ready_low || !work_waiting || evt_pop != 8'd0 || (exp_tvalid && exp_tready) || dut.fallback_grant) begin
      quiet_cycles = 0;
    end else begin
      quiet_cycles++;
    end
    if (quiet_cycles == WATCHDOG_CYCLES) begin
      fail($sformatf("no progress for %0d cycles at cycle %0d: fallback request %0d, read-out request %0d, packet open %0d at bin %0d, side queue %0d (eviction %0d), FIFO %0d, events offered %0d",
                     WATCHDOG_CYCLES, cycle, dut.scrub_request, dut.readout_request, dut.hist_open, packet_bin,
                     dut.side_queued, dut.eviction_queued, dut.fifo_count,
                     port_queue[0].size() + port_queue[1].size() + port_queue[2].size() + port_queue[3].size()
                     + port_queue[4].size() + port_queue[5].size() + port_queue[6].size() + port_queue[7].size()));
      finish_bench();
    end
  end

  // Common tasks

  function automatic bit [EVT_W-1:0] make_event(bit [1:0] kind, bit ce, bit tracked, longint t, bit [DROPS_W-1:0] drops,
                                                bit [63:0] key);
    return {kind, ce, tracked, drops[DROPS_W-1:16], 24'(t), drops[15:0], key};
  endfunction

  function automatic bit [EVT_W-1:0] make_config(bit [15:0] address, bit [47:0] value, bit [DROPS_W-1:0] drops = '0);
    return make_event(EVT_CONFIG, 1'b0, 1'b0, 0, drops, {address, value});
  endfunction

  function automatic longint now();
    return longint'(gray_to_binary(tc_gray));
  endfunction

  // Find a key of the given upper half that hashes to a set
  function automatic bit [63:0] key_in_set(bit [31:0] upper, int set);
    bit [63:0] key;
    key = {upper, 32'd0};
    for (int j = 0; j < 100000; j++) begin
      key[31:0] = 32'(j);
      if (crc32(key) % 256 == set) begin
        break;
      end
    end
    return key;
  endfunction

  task automatic wait_idle();
    int quiet;
    quiet = 0;
    while (quiet < 64) begin
      @(posedge clk);
      quiet++;
      for (int p = 0; p < 8; p++) begin
        if (port_queue[p].size() > 0) begin
          quiet = 0;
        end
      end
      if (exp_tvalid || dut.fifo_count != 0 || dut.readout_request || dut.side_queued != 0) begin
        quiet = 0;
      end
    end
  endtask

  // Phases

  // Every port full, export always ready: one grant per even slot
  task automatic phase_throughput();
    longint start_cycle;
    longint granted;
    $display("phase: throughput with eight loaded ports");
    for (int i = 0; i < 400; i++) begin
      for (int p = 0; p < 8; p++) begin
        port_queue[p].push_back(make_event(EVT_DATA, 1'b0, 1'b1, now(), 16'($urandom_range(3)),
                                           {32'hC0A8_0000 + 32'(p), 32'(i % 97)}));
      end
    end
    repeat (40) @(posedge clk);
    pops_in_window = 0;
    for (int p = 0; p < 8; p++) begin
      port_pops[p] = 0;
    end
    start_cycle = cycle;
    repeat (2000) @(posedge clk);
    granted = pops_in_window;

    // Round robin gives every loaded port the same share
    for (int p = 0; p < 8; p++) begin
      check(port_pops[p] >= 124 && port_pops[p] <= 126, $sformatf("port %0d granted %0d of 1000", p, port_pops[p]));
    end
    $display("granted %0d events in %0d cycles: %0.3f cycles per event", granted, cycle - start_cycle,
             real'(cycle - start_cycle) / real'(granted));
    check(granted >= 999, $sformatf("one event every two cycles (%0d in 2000 cycles)", granted));
    wait_idle();
  endtask

  // CE marks, then CNPs on other ports with the export stalled
  task automatic phase_joins();
    longint base;
    $display("phase: CE marks and CNPs joined under export backpressure");
    base = now();
    for (int f = 0; f < 200; f++) begin
      port_queue[f % 8].push_back(make_event(EVT_DATA, 1'b1, 1'b0, base, 16'd0, {32'h0A0A_0000 + 32'(f), 32'h0B0B_0000}));
    end
    wait_idle();
    for (int f = 0; f < 200; f++) begin
      port_queue[(f + 3) % 8].push_back(make_event(EVT_CNP, 1'b0, 1'b0, base + 3 + f * 97, 16'd0,
                                                   {32'h0A0A_0000 + 32'(f), 32'h0B0B_0000}));
    end
    ready_percent = 30;
    hold_ready_low = 1'b1;
    repeat (3000) @(posedge clk);
    check(dut.fifo_count == 5'd16, $sformatf("the FIFO fills under a stall (%0d entries)", dut.fifo_count));
    hold_ready_low = 1'b0;
    wait_idle();
    ready_percent = 100;
    check(record_counts[REC_JOIN] == 200, $sformatf("200 joins came out (%0d)", record_counts[REC_JOIN]));
  endtask

  // Cuts on three tracked flows
  task automatic phase_cuts();
    $display("phase: rate cuts on three flows");
    for (int f = 0; f < 3; f++) begin
      bit [63:0] key;
      longint t;
      key = {32'h0C0C_0000 + 32'(f), 32'h0D0D_0000};
      t = now() - 100000;
      port_queue[f].push_back(make_event(EVT_CNP, 1'b0, 1'b1, t, 16'd0, key));
      t += 10;
      port_queue[f].push_back(make_event(EVT_DATA, 1'b0, 1'b1, t, 16'd0, key));
      for (int i = 1; i <= 8; i++) begin
        t += 200 * i + 1000 * f;
        port_queue[f].push_back(make_event(EVT_DATA, 1'b0, 1'b1, t, 16'd0, key));
      end
    end
    wait_idle();
    check(record_counts[REC_RATE_CUT] == 3, $sformatf("three rate cuts (%0d)", record_counts[REC_RATE_CUT]));
  endtask

  // A read-out with events offered behind it, which may not split the packet
  task automatic phase_readout(bit [2:0] command, string name);
    $display("phase: read-out of %s", name);
    ready_percent = 60;
    port_queue[5].push_back(make_config(REG_READOUT, 48'(command)));
    for (int i = 0; i < 300; i++) begin
      port_queue[i % 8].push_back(make_event(i % 3 == 0 ? EVT_CNP : EVT_DATA, 1'b1, 1'b0, now(), 16'd0,
                                             {32'h0E0E_0000 + 32'(i % 40), 32'(i % 40)}));
    end
    wait_idle();
    ready_percent = 100;
    check(expected_packets.size() == 0 && packet_bin == 0, "every commanded histogram packet came out whole");
  endtask

  // Random traffic on few sets under random backpressure, with new settings between rounds
  task automatic phase_random(int count);
    bit [63:0] keys [80];
    $display("phase: %0d random events on 80 flows in 8 sets, random backpressure", count);
    for (int i = 0; i < 80; i++) begin
      keys[i] = {32'h0F0F_0000 + 32'(i), 32'h0};
      for (int j = 0; j < 100000; j++) begin
        keys[i][31:0] = 32'(j);
        if (crc32(keys[i]) % 256 == 200 + i % 8) begin
          break;
        end
      end
    end
    for (int round = 0; round < 4; round++) begin
      bit [15:0] threshold;
      threshold = 16'($urandom_range(16'h0200));
      port_queue[round].push_back(make_config(REG_CUT_THRESHOLD, 48'(threshold)));
      port_queue[round].push_back(make_config(REG_CUT_MIN_SAMPLES, 48'($urandom_range(6))));
      port_queue[round].push_back(make_config(REG_HIST_SHIFT, 48'({$urandom_range(15), 4'd0, 4'($urandom_range(15))})));
      ready_percent = 40 + 20 * round;
      for (int i = 0; i < count / 4; i++) begin
        int kind;
        int pick;
        int port;
        kind = $urandom_range(9);
        pick = $urandom_range(79);
        port = $urandom_range(7);
        port_queue[port].push_back(make_event(kind < 3 ? EVT_CNP : EVT_DATA, kind >= 6, kind >= 3 && kind != 9,
                                              now() - $urandom_range(3000), 16'($urandom_range(2)), keys[pick]));

        // Swing the threshold in mid-traffic; events granted before the write must keep the old value
        if ($urandom_range(63) == 0) begin
          port_queue[port].push_back(make_config(REG_CUT_THRESHOLD, 48'($urandom_range(1) ? 16'hFFFF : 16'h0000)));
        end
        if ($urandom_range(15) == 0) begin
          repeat ($urandom_range(20)) @(posedge clk);
        end
      end
      wait_idle();
    end
    ready_percent = 100;
  endtask

  // Wide drop counts

  localparam longint FULL_COUNT = (longint'(1) << DROPS_W) - 1;
  localparam longint TOTAL_LIMIT = longint'(32'hFFFF_FFFF);

  // Drop counts above 16 bits, whose upper bits the events carry in [107:104]. One of port 3's
  // counts is 65,536, whose lower half is 0. Port 6 then sends type 2'b11 events at the full
  // count until its total saturates.
  task automatic phase_wide_drops();
    longint start_total;
    longint wanted_total;
    $display("phase: drop counts above 16 bits and a saturated total");
    wait_idle();
    start_total = drops_sent[3];
    wanted_total = start_total + 65635 + FULL_COUNT + 65536;
    for (int p = 0; p < 8; p++) begin
      drop_total_seen[p] = -1;
    end

    // Carry wide counts on a data event, a CNP and a configuration event, then read the totals
    port_queue[3].push_back(make_event(EVT_DATA, 1'b1, 1'b0, now(), DROPS_W'(65635), 64'h3A3A_0001_0000_0001));
    port_queue[3].push_back(make_event(EVT_CNP, 1'b0, 1'b0, now(), DROPS_W'(FULL_COUNT), 64'h3A3A_0001_0000_0002));
    port_queue[3].push_back(make_config(16'h0200, 48'h0, DROPS_W'(65536)));
    port_queue[3].push_back(make_config(REG_READOUT, 48'h4));
    wait_idle();
    $display("port 3: total %0d before, %0d read out, %0d expected", start_total, drop_total_seen[3], wanted_total);
    check(drop_total_seen[3] == wanted_total,
          $sformatf("port 3's drop total adds 65,635, 1,048,575 and 65,536 (%0d, expected %0d)", drop_total_seen[3],
                    wanted_total));

    // Saturate port 6's total with events that only add their drops
    for (int i = 0; i <= TOTAL_LIMIT / FULL_COUNT; i++) begin
      port_queue[6].push_back(make_event(2'b11, 1'b0, 1'b0, 0, DROPS_W'(FULL_COUNT), 64'h0));
    end
    port_queue[6].push_back(make_config(REG_READOUT, 48'h4));
    wait_idle();
    $display("port 6: %0d events of %0d drops, total %0d read out", TOTAL_LIMIT / FULL_COUNT + 1, FULL_COUNT,
             drop_total_seen[6]);
    check(drop_total_seen[6] == TOTAL_LIMIT, $sformatf("port 6's drop total saturates at all ones (%0d)", drop_total_seen[6]));
    check(drop_total_seen[3] == wanted_total, $sformatf("port 3's drop total holds (%0d)", drop_total_seen[3]));
  endtask

  // Scrub steps

  // Leave flows in a set, stamped 9,000,000 counts back, so that its steps find them idle
  task automatic place_idle_flows(int count, int set, bit [31:0] key_base);
    for (int f = 0; f < count; f++) begin
      port_queue[f % 7].push_back(make_event(EVT_DATA, 1'b0, 1'b1, now() - 9000000 + f, 16'd0,
                                             key_in_set(key_base + 32'(f), set)));
    end
  endtask

  // Count the side records: a drop total never leaves while an eviction waits
  longint side_drops_behind_eviction;

  always @(posedge clk) begin
    if (rst_n && dut.side_write && !dut.u_side_queue.evict_write && dut.eviction_queued) begin
      side_drops_behind_eviction++;
    end
  end

  // Let the steps run through a few sets. Three flows in each of the five sets after the step's
  // set are stamped 9,000,000 counts back, beyond the idle limit, so the steps evict them
  // through the side queue.
  task automatic phase_steps();
    longint start_records;
    longint start_steps;
    int set;
    $display("phase: scrub steps through five sets");
    wait_idle();
    start_records = scrub_records;
    start_steps = steps;
    set = int'((step_number / 8) % 256);
    for (int s = 1; s <= 5; s++) begin
      place_idle_flows(3, (set + s) % 256, 32'h1D1D_0000 + 32'(16 * s));
    end
    repeat (6 * 8 * STEP_INTERVAL) @(posedge clk);
    wait_idle();
    check(steps - start_steps >= 47, $sformatf("a step every %0d cycles (%0d)", STEP_INTERVAL, steps - start_steps));
    check(scrub_records - start_records >= 15, $sformatf("the steps evicted the idle flows (%0d records)",
          scrub_records - start_records));
    check(scrub_slots == 0 && empty_slots == 0, "ordinary traffic takes no fallback slot");
  endtask

  // TB11: steps find idle ways while a histogram packet is open with the drop totals queued
  // and the export stalled. Evictions wait for the packet, keep step order, leave before the
  // drop totals, and the owed steps catch up.
  task automatic phase_evictions_behind_packet();
    longint start_records;
    longint start_steps;
    int set;
    $display("phase TB11: evictions against FIFO room, with drop totals queued and a packet open");
    wait_idle();
    start_records = scrub_records;
    start_steps = steps;
    side_drops_behind_eviction = 0;
    set = int'((step_number / 8 + 1) % 256);
    place_idle_flows(8, set, 32'h2E2E_0000);
    place_idle_flows(8, (set + 1) % 256, 32'h2E2F_0000);
    while ((step_number / 8) % 256 != set) begin
      @(posedge clk);
    end
    port_queue[7].push_back(make_config(REG_READOUT, 48'h5));
    repeat (200) @(posedge clk);
    hold_ready_low = 1'b1;
    repeat (10 * STEP_INTERVAL) @(posedge clk);
    check(dut.hist_open && dut.eviction_queued, "an eviction waits behind the open packet");
    check(dut.u_update.u_step.owed >= 8, $sformatf("the steps are owed meanwhile (%0d)", dut.u_update.u_step.owed));
    check(scrub_slots == 0 && empty_slots == 0, "a stalled step takes no slot");
    hold_ready_low = 1'b0;
    repeat (8 * STEP_INTERVAL) @(posedge clk);
    wait_idle();
    check(dut.u_update.u_step.owed <= 1, $sformatf("the owed steps caught up (%0d owed)", dut.u_update.u_step.owed));
    check(scrub_records - start_records == 16, $sformatf("every idle way gave one eviction (%0d)",
          scrub_records - start_records));
    check(side_drops_behind_eviction == 0, "no drop total left while an eviction waited");
    check(expected_packets.size() == 0 && packet_bin == 0 && side_evictions.size() == 0,
          "the packet came out whole and every eviction after it");
  endtask

  // SC1 cases A and B: every event evicts, and the export is ready only in some cycles. Each
  // step is admitted at its start and its eviction is written within three cycles.

  task automatic phase_backpressure_pattern(bit case_b);
    bit [63:0] key;
    longint base;
    longint start_steps;
    longint start_records;
    longint start_slots;
    int set;
    int full_set;
    $display("phase SC1 case %s: evicting traffic, export ready %s", case_b ? "B" : "A",
             case_b ? "except in cycles 0, 2 and 6 mod 8" : "in odd cycles only");
    wait_idle();
    set = int'((step_number / 8 + 1) % 256);
    full_set = (set + 100) % 256;
    place_idle_flows(8, set, 32'h4A4A_0000 + (case_b ? 32'h100 : 32'h0));
    base = now() - 20000;
    for (int f = 0; f < 8; f++) begin
      port_queue[f % 7].push_back(make_event(EVT_DATA, 1'b0, 1'b1, base - 100 + f, 16'd0,
                                             key_in_set(32'h4B4B_0000 + 32'(f) + (case_b ? 32'h100 : 32'h0), full_set)));
    end
    wait_idle();
    while ((step_number / 8) % 256 != set || step_number % 8 != 0) begin
      @(posedge clk);
    end
    start_steps = steps;
    start_records = scrub_records;
    start_slots = scrub_slots + empty_slots;
    step_late_most = 0;
    eviction_waits_most = 0;
    ready_pattern = case_b ? 2 : 1;
    for (int i = 0; i < 8 * STEP_INTERVAL / 2; i++) begin
      key = key_in_set(32'h4C4C_0000 + 32'(i) + (case_b ? 32'h0100_0000 : 32'h0), full_set);
      if (case_b) begin
        port_queue[1].push_back(make_event(EVT_DATA, 1'b1, 1'b0, base + i, 16'd0, key));
        if (i % 4 == 0) begin
          port_queue[0].push_back(make_config(REG_READOUT, 48'h4));
        end
      end else begin
        port_queue[i % 2].push_back(make_event(EVT_DATA, 1'b1, 1'b0, base + i, 16'd0, key));
      end
    end
    while (steps - start_steps < 8) begin
      @(posedge clk);
    end
    ready_pattern = 0;
    wait_idle();
    $display("case %s: 8 steps, a step admitted %0d cycles after its start at most, an eviction written %0d cycles after its decision at most",
             case_b ? "B" : "A", step_late_most, eviction_waits_most);
    check(scrub_records - start_records == 8, $sformatf("case %s: each step evicted its idle way (%0d)", case_b ? "B" : "A",
          scrub_records - start_records));
    check(step_late_most <= 4, $sformatf("case %s: each step is admitted at its start (late by %0d)", case_b ? "B" : "A",
          step_late_most));
    check(scrub_slots + empty_slots == start_slots, $sformatf("case %s: evicting traffic takes no fallback slot",
          case_b ? "B" : "A"));
    check(eviction_waits_most <= 3, $sformatf("case %s: each eviction is written within three cycles (%0d)",
          case_b ? "B" : "A", eviction_waits_most));
  endtask

  // TB12: a core reset in each cycle of a step on an idle way, from its admission to the end of
  // its invalidation's hold. No eviction of the step follows the reset, and the table is
  // empty after the sweep.
  task automatic phase_reset_in_step();
    int set;
    int way;
    int left;
    $display("phase TB12: core reset in each cycle of a step on an idle way");
    for (int delay = 0; delay <= 13; delay++) begin
      wait_idle();
      set = int'((step_number / 8) % 256);
      way = physical_way(8'(set), int'(step_number % 8));
      place_idle_flows(8, set, 32'h5A5A_0000 + 32'(delay * 16));
      wait_idle();
      while (!(dut.u_update.u_step.admit && dut.u_update.u_step.step_way == 8'(1) << way)) begin
        @(posedge clk);
      end
      repeat (delay + 1) @(posedge clk);
      rst_n <= 1'b0;
      @(posedge clk);
      reset_bench();
      repeat (16) @(posedge clk);
      rst_n <= 1'b1;
      @(posedge clk);
      while (dut.sweep_active !== 1'b0) begin
        @(posedge clk);
      end
      repeat (4) @(posedge clk);
      left = 0;
      for (int a = 0; a < 256; a++) begin
        left += int'(dut.way[0].u_entry.u_macro.mem[a][ENTRY_VALID] !== 1'b0);
        left += int'(dut.way[1].u_entry.u_macro.mem[a][ENTRY_VALID] !== 1'b0);
        left += int'(dut.way[2].u_entry.u_macro.mem[a][ENTRY_VALID] !== 1'b0);
        left += int'(dut.way[3].u_entry.u_macro.mem[a][ENTRY_VALID] !== 1'b0);
        left += int'(dut.way[4].u_entry.u_macro.mem[a][ENTRY_VALID] !== 1'b0);
        left += int'(dut.way[5].u_entry.u_macro.mem[a][ENTRY_VALID] !== 1'b0);
        left += int'(dut.way[6].u_entry.u_macro.mem[a][ENTRY_VALID] !== 1'b0);
        left += int'(dut.way[7].u_entry.u_macro.mem[a][ENTRY_VALID] !== 1'b0);
      end
      check(left == 0, $sformatf("TB12 reset %0d cycles after admission: the table is empty after the sweep (%0d valid)",
            delay, left));
      check(!exp_tvalid && records_after_reset == 0 && !dut.eviction_queued,
            $sformatf("TB12 reset %0d cycles after admission: no record of the step follows the reset", delay));
    end
  endtask

  // Clear the bench's view of the core after a core reset
  function automatic void reset_bench();
    model = new();
    side_evictions.delete();
    expected_packets.delete();
    expected_packet_id.delete();
    drops_at_readout.delete();
    for (int p = 0; p < 8; p++) begin
      drops_sent[p] = 0;
      port_queue[p].delete();
    end
    for (int b = 0; b < 256; b++) begin
      hist_count[0][b] = 0;
      hist_count[1][b] = 0;
    end
    packet_bin = 0;
    packet_good = 1'b1;
    step_number = 0;
    records_after_reset = 0;
  endfunction

  // Summary

  task automatic finish_bench();
    check(model.expected_records.size() == 0, $sformatf("%0d event records never came", model.expected_records.size()));
    check(side_evictions.size() == 0, $sformatf("%0d scrub evictions never came", side_evictions.size()));
    check(model.errors == 0, "the model never held a tag twice in one set");
    $display("steps %0d: %0d idle ways, %0d scrub slots, %0d empty slots; a step late by %0d cycles at most, an eviction written %0d cycles after its decision at most",
             steps, step_idle_ways, scrub_slots, empty_slots, step_late_most, eviction_waits_most);
    $display("events %0d, records %0d: %0d joins, %0d cuts, %0d evictions (%0d by the scrubber), %0d bins, %0d drop totals",
             pops, records, record_counts[REC_JOIN], record_counts[REC_RATE_CUT], record_counts[REC_EVICTION],
             scrub_records, record_counts[REC_HISTOGRAM], record_counts[REC_DROP_TOTAL]);
    $display("top_core bench: %0d passed, %0d failed", checks_passed, checks_failed);
    if (checks_failed == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
      $fatal(1, "top_core bench failed");
    end
    $finish;
  endtask

  // Run

  initial begin
    void'($urandom(SEED));
    model = new();
    checks_passed = 0;
    checks_failed = 0;
    cycle = 0;
    pops = 0;
    steps = 0;
    step_number = 0;
    scrub_slots = 0;
    empty_slots = 0;
    step_idle_ways = 0;
    step_late_most = 0;
    eviction_waits_most = 0;
    eviction_decided_at = 0;
    last_start_cycle = 0;
    records = 0;
    scrub_records = 0;
    packet_bin = 0;
    packet_good = 1'b1;
    packets_done = 0;
    quiet_cycles = 0;
    ready_percent = 100;
    ready_pattern = 0;
    hold_ready_low = 1'b0;
    tc_started = 1'b0;
    records_after_reset = 0;
    side_drops_behind_eviction = 0;
    for (int p = 0; p < 8; p++) begin
      drops_sent[p] = 0;
      record_counts[p] = 0;
    end
    for (int b = 0; b < 256; b++) begin
      hist_count[0][b] = 0;
      hist_count[1][b] = 0;
    end
    $display("top_core bench");
    rst_n = 1'b0;

    // Offer an event during reset and the sweep; it may be granted only after the sweep
    port_queue[0].push_back(make_event(EVT_DATA, 1'b1, 1'b0, 0, 16'd5, 64'h1111_2222_3333_4444));
    repeat (16) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    while (dut.sweep_active !== 1'b0) begin
      @(posedge clk);
    end
    check(sweep_cycles == 256, $sformatf("the sweep lasts 256 cycles (%0d)", sweep_cycles));
    wait_idle();
    check(pops == 1, "the event offered during the sweep is granted after it");

    phase_throughput();
    phase_joins();
    phase_readout(3'b001, "the notification histogram");
    phase_cuts();
    phase_readout(3'b110, "the reaction histogram and the drop totals");
    phase_random(RANDOM_EVENTS);
    phase_readout(3'b111, "both histograms and the drop totals");
    phase_readout(3'b001, "the cleared notification histogram");
    phase_wide_drops();

    phase_steps();
    phase_evictions_behind_packet();
    phase_backpressure_pattern(1'b0);
    phase_backpressure_pattern(1'b1);
    phase_reset_in_step();
    finish_bench();
  end

endmodule
