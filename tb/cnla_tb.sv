// CNLA top-level testbench

module cnla_tb;

  import cnla_model_pkg::*;
  import cnla_frame_pkg::*;
  import cnla_scoreboard_pkg::*;

  // Clocks, resets and test pins
  logic core_clk;
  logic scan_clk;
  logic [7:0] rx_clk;
  logic core_eff;
  logic core_rst_n = 1;
  logic [7:0] rx_rst_n = 8'hFF;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [35:0] scan_in = '0;
  wire [35:0] scan_out;
  bit functional_on = 0;
  bit receive_paused = 0;
  bit scan_on = 0;
  longint core_half_fs = 444_450;
  longint core_phase_fs = 0;
  longint rx_half_fs[8];
  longint rx_phase_fs[8];
  longint scan_half_fs = 2_500_000;

  // Stream and bus signals
  logic [255:0] mac_tdata[8];
  logic [31:0] mac_tkeep[8];
  logic [7:0] mac_tvalid;
  logic [7:0] mac_tlast;
  logic [7:0] mac_tuser;
  wire [7:0] mac_tready;
  logic [511:0] ft_in_data;
  logic ft_in_valid;
  wire [511:0] ft_out_data;
  wire ft_out_valid;
  wire [127:0] exp_tdata;
  wire exp_tvalid;
  wire exp_tlast;
  logic exp_tready;

  assign core_eff = test_mode ? scan_clk : core_clk;

  cnla_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .rx_clk0(rx_clk[0]), .rx_rst_n0(rx_rst_n[0]),
    .rx_clk1(rx_clk[1]), .rx_rst_n1(rx_rst_n[1]),
    .rx_clk2(rx_clk[2]), .rx_rst_n2(rx_rst_n[2]),
    .rx_clk3(rx_clk[3]), .rx_rst_n3(rx_rst_n[3]),
    .rx_clk4(rx_clk[4]), .rx_rst_n4(rx_rst_n[4]),
    .rx_clk5(rx_clk[5]), .rx_rst_n5(rx_rst_n[5]),
    .rx_clk6(rx_clk[6]), .rx_rst_n6(rx_rst_n[6]),
    .rx_clk7(rx_clk[7]), .rx_rst_n7(rx_rst_n[7]),
    .mac0_tdata(mac_tdata[0]), .mac0_tkeep(mac_tkeep[0]), .mac0_tvalid(mac_tvalid[0]), .mac0_tlast(mac_tlast[0]), .mac0_tuser(mac_tuser[0]), .mac0_tready(mac_tready[0]),
    .mac1_tdata(mac_tdata[1]), .mac1_tkeep(mac_tkeep[1]), .mac1_tvalid(mac_tvalid[1]), .mac1_tlast(mac_tlast[1]), .mac1_tuser(mac_tuser[1]), .mac1_tready(mac_tready[1]),
    .mac2_tdata(mac_tdata[2]), .mac2_tkeep(mac_tkeep[2]), .mac2_tvalid(mac_tvalid[2]), .mac2_tlast(mac_tlast[2]), .mac2_tuser(mac_tuser[2]), .mac2_tready(mac_tready[2]),
    .mac3_tdata(mac_tdata[3]), .mac3_tkeep(mac_tkeep[3]), .mac3_tvalid(mac_tvalid[3]), .mac3_tlast(mac_tlast[3]), .mac3_tuser(mac_tuser[3]), .mac3_tready(mac_tready[3]),
    .mac4_tdata(mac_tdata[4]), .mac4_tkeep(mac_tkeep[4]), .mac4_tvalid(mac_tvalid[4]), .mac4_tlast(mac_tlast[4]), .mac4_tuser(mac_tuser[4]), .mac4_tready(mac_tready[4]),
    .mac5_tdata(mac_tdata[5]), .mac5_tkeep(mac_tkeep[5]), .mac5_tvalid(mac_tvalid[5]), .mac5_tlast(mac_tlast[5]), .mac5_tuser(mac_tuser[5]), .mac5_tready(mac_tready[5]),
    .mac6_tdata(mac_tdata[6]), .mac6_tkeep(mac_tkeep[6]), .mac6_tvalid(mac_tvalid[6]), .mac6_tlast(mac_tlast[6]), .mac6_tuser(mac_tuser[6]), .mac6_tready(mac_tready[6]),
    .mac7_tdata(mac_tdata[7]), .mac7_tkeep(mac_tkeep[7]), .mac7_tvalid(mac_tvalid[7]), .mac7_tlast(mac_tlast[7]), .mac7_tuser(mac_tuser[7]), .mac7_tready(mac_tready[7]),
    .ft_in_data(ft_in_data),
    .ft_in_valid(ft_in_valid),
    .ft_out_data(ft_out_data),
    .ft_out_valid(ft_out_valid),
    .exp_tdata(exp_tdata),
    .exp_tvalid(exp_tvalid),
    .exp_tlast(exp_tlast),
    .exp_tready(exp_tready),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clock sources
  cnla_clock_source u_core_clock (.run(functional_on), .half_fs(core_half_fs), .phase_fs(core_phase_fs), .clk(core_clk));
  cnla_clock_source u_scan_clock (.run(scan_on), .half_fs(scan_half_fs), .phase_fs(64'd1_000_000), .clk(scan_clk));

  for (genvar p = 0; p < 8; p++) begin : port
    cnla_clock_source u_rx_clock (.run(functional_on && !receive_paused), .half_fs(rx_half_fs[p]), .phase_fs(rx_phase_fs[p]), .clk(rx_clk[p]));

    cnla_mac_driver #(.PORT(p)) u_driver (
      .rx_clk(rx_clk[p]),
      .scan_clk(scan_clk),
      .rst_n(rx_rst_n[p]),
      .test_mode(test_mode),
      .tdata(mac_tdata[p]),
      .tkeep(mac_tkeep[p]),
      .tvalid(mac_tvalid[p]),
      .tlast(mac_tlast[p]),
      .tuser(mac_tuser[p]),
      .tready(mac_tready[p])
    );
  end

  cnla_export_monitor u_monitor (
    .core_clk(core_clk),
    .scan_clk(scan_clk),
    .core_rst_n(core_rst_n),
    .test_mode(test_mode),
    .tdata(exp_tdata),
    .tvalid(exp_tvalid),
    .tlast(exp_tlast),
    .tready(exp_tready)
  );

  cnla_feedthrough_check u_feedthrough (
    .core_clk(core_clk),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .ft_in_data(ft_in_data),
    .ft_in_valid(ft_in_valid),
    .ft_out_data(ft_out_data),
    .ft_out_valid(ft_out_valid)
  );

  random_source random;
  frame_builder builder;
  longint next_serial = 1;
  int phase = 0;
  int set_load[256];
  string test_name;
  longint seed;

  // Read the time into a variable first: the simulator scales an expression of $realtime as whole units
  function automatic longint now_ps();
    realtime now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  // Flow between a sender (reaction point) and a receiver (notification point)
  typedef struct {
    host_t rp;
    host_t np;
    bit [23:0] rp_qpn;
    bit [23:0] np_qpn;
  } flow_t;

  function automatic flow_t make_flow(bit v6 = 0);
    flow_t flow;
    flow.rp = host4({8'h0A, 24'(random.word())});
    flow.np = host4({8'h0A, 24'(random.word())});
    if (v6) begin
      flow.rp.v6 = 1;
      flow.rp.address = {32'hFD00_0000, random.word(), random.word(), random.word()};
      flow.np.v6 = 1;
      flow.np.address = {32'hFD00_0000, random.word(), random.word(), random.word()};
    end
    flow.rp_qpn = 24'(random.word());
    flow.np_qpn = 24'(random.word());
    return flow;
  endfunction

  function automatic bit [63:0] plain_key(flow_t flow);
    return {host_fold(flow.rp), host_fold(flow.np)};
  endfunction

  function automatic bit [63:0] tracked_key(flow_t flow);
    return {host_fold(flow.rp), host_fold(flow.np) ^ {8'h00, flow.np_qpn}};
  endfunction

  function automatic int set_of(bit [63:0] key);
    bit [31:0] hash;
    hash = key_hash(key);
    return hash[7:0];
  endfunction

  function automatic bit [23:0] tag_of(bit [63:0] key);
    bit [31:0] hash;
    hash = key_hash(key);
    return hash[31:8];
  endfunction

  // New flow whose key lands in a set with room, so no set overflows
  function automatic flow_t roomy_flow(bit tracked, bit v6 = 0);
    flow_t flow;
    int set;
    int tries;
    tries = 0;
    do begin
      flow = make_flow(v6);
      set = set_of(tracked ? tracked_key(flow) : plain_key(flow));
      tries++;
    end while (set_load[set] >= 5 && tries < 100_000);
    if (tries >= 100_000) board.bench_error("no set has room for another flow");
    set_load[set]++;
    return flow;
  endfunction

  // New untracked flow whose key lands in a given set
  function automatic flow_t flow_in_set(int set);
    flow_t flow;
    do flow = make_flow(); while (set_of(plain_key(flow)) != set);
    return flow;
  endfunction

  // A set length grows by a beat for IPv6, whose headers are 20 bytes longer
  function automatic frame data_of(flow_t flow, bit ce, int length = 0);
    if (length > 0 && flow.rp.v6) length += 32;
    return builder.data(flow.rp, flow.np, flow.np_qpn, ce, length, random.chance(15));
  endfunction

  function automatic frame cnp_of(flow_t flow, int length = 0);
    if (length > 0 && flow.rp.v6) length += 32;
    return builder.cnp(flow.np, flow.rp, flow.rp_qpn, length, random.chance(15));
  endfunction

  function automatic void send(int port_index, frame item, int idle = 0);
    item.idle_before = idle;
    item.phase = phase;
    item.serial = next_serial++;
    board.outbox[port_index].push_back(item);
  endfunction

  // Put a frame ahead of everything queued on a port
  function automatic void send_first(int port_index, frame item);
    item.idle_before = 0;
    item.phase = phase;
    item.serial = next_serial++;
    board.outbox[port_index].push_front(item);
  endfunction

  // Pad some configuration frames past the minimum, so later beats pass the captured fields
  function automatic void write_register(int port_index, bit [15:0] address, bit [47:0] value, int idle = 2);
    send(port_index, builder.configuration(address, value, random.chance(50) ? random.range(65, 160) : 0), idle);
  endfunction

  // Load filter entry e of a port with a flow
  function automatic void track(int port_index, int entry, flow_t flow, bit enable = 1);
    write_register(port_index, 16'(4 * entry + 0), {16'h0, host_fold(flow.rp)});
    write_register(port_index, 16'(4 * entry + 1), {16'h0, host_fold(flow.np)});
    write_register(port_index, 16'(4 * entry + 2), {flow.rp_qpn, flow.np_qpn});
    write_register(port_index, 16'(4 * entry + 3), {47'h0, enable});
  endfunction

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_eff);
  endtask

  function automatic bit drivers_busy();
    for (int p = 0; p < 8; p++) begin
      if (board.outbox[p].size() > 0 || board.driver_busy[p]) return 1;
    end
    return 0;
  endfunction

  task automatic wait_sent(int limit = 100_000);
    int waited;
    waited = 0;
    while (drivers_busy() && waited < limit) begin
      @(posedge core_eff);
      waited++;
    end
    if (drivers_busy()) begin
      board.error("frames still queued at the MAC streams");
      board.dump_state();
    end
  endtask

  // Wait until every expected record has been seen and the stream has been quiet for a while
  task automatic settle(int limit = 60_000, bit allow_pending = 0, longint margin_ps = 10_000);
    int waited;
    int seen;
    longint quiet_from;
    bit done;
    wait_sent();
    waited = 0;
    seen = board.records_seen;
    quiet_from = now_ps();
    done = 0;
    while (!done && waited < limit) begin
      wait_core(8);
      waited += 8;
      if (board.records_seen != seen) begin
        seen = board.records_seen;
        quiet_from = now_ps();
      end
      done = now_ps() - quiet_from > board.delay_ps + margin_ps && board.settled() && board.outstanding() == 0
             && (allow_pending || board.pending_events() == 0);
    end
    if (!done) begin
      board.error($sformatf("%0d expected records still missing after %0d cycles", board.outstanding(), waited));
      board.dump_state();
    end
  endtask

  task automatic core_reset(int cycles, bit aligned = 1);
    if (aligned) @(negedge core_clk);
    core_rst_n = 0;
    board.core_reset_asserted(now_ps());
    repeat (cycles) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1;
    board.core_reset_released(now_ps());
  endtask

  task automatic rx_reset(int port_index, int cycles, bit aligned = 1);
    if (aligned) @(negedge rx_clk[port_index]);
    rx_rst_n[port_index] = 0;
    board.rx_reset_asserted(port_index, now_ps());
    repeat (cycles) @(posedge rx_clk[port_index]);
    @(negedge rx_clk[port_index]);
    rx_rst_n[port_index] = 1;
    board.rx_reset_released(port_index, now_ps());
  endtask

  task automatic release_rx(int port_index, int cycles);
    repeat (cycles) @(posedge rx_clk[port_index]);
    @(negedge rx_clk[port_index]);
    rx_rst_n[port_index] = 1;
    board.rx_reset_released(port_index, now_ps());
  endtask

  // Start from power-up with every reset applied together
  task automatic start_up(int core_cycles = 20, int rx_cycles = 12);
    $display("start-up: core reset %0d cycles, receive resets %0d cycles", core_cycles, rx_cycles);

    // Assert after time zero, so the synchronisers see a falling edge before any clock runs
    #0.1;
    core_rst_n = 0;
    rx_rst_n = 8'h00;
    board.core_reset_asserted(now_ps());
    for (int p = 0; p < 8; p++) board.rx_reset_asserted(p, now_ps());
    functional_on = 1;
    fork
      begin
        repeat (core_cycles) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1;
        board.core_reset_released(now_ps());
      end
      release_rx(0, rx_cycles);
      release_rx(1, rx_cycles);
      release_rx(2, rx_cycles);
      release_rx(3, rx_cycles);
      release_rx(4, rx_cycles);
      release_rx(5, rx_cycles);
      release_rx(6, rx_cycles);
      release_rx(7, rx_cycles);
    join
    wait_core(300);
  endtask

  // Index of the first histogram record with this bin seen after a given record
  function automatic int find_bin(int from, int bin);
    for (int i = from; i < board.record_word_seen.size(); i++) begin
      if (board.record_word_seen[i][127:124] == RECORD_HISTOGRAM && board.record_word_seen[i][71:64] == bin) return i;
    end
    return -1;
  endfunction

  task automatic wait_bin(int from, int bin, output int index);
    int waited;
    waited = 0;
    index = find_bin(from, bin);
    while (index < 0 && waited < 5000) begin
      wait_core(4);
      waited += 4;
      index = find_bin(from, bin);
    end
    if (index < 0) board.error($sformatf("read-out bin %0d never seen", bin));
  endtask

  // Start a histogram read-out, which takes every slot for a while, and wait until it runs
  task automatic block_grants(int port_index, output int first_bin, input bit [2:0] which = 3'b001);
    int from;
    from = board.record_word_seen.size();
    write_register(port_index, 16'h0103, {45'h0, which}, 0);
    wait_bin(from, 0, first_bin);
  endtask

  function automatic int count_records(int from, bit [3:0] kind);
    int total;
    total = 0;
    for (int i = from; i < board.record_word_seen.size(); i++) if (board.record_word_seen[i][127:124] == kind) total++;
    return total;
  endfunction

  // Records of one kind and flow key seen since an index
  function automatic void flow_records(int from, bit [3:0] kind, bit [63:0] key, ref bit [127:0] found[$]);
    found.delete();
    for (int i = from; i < board.record_word_seen.size(); i++) begin
      if (board.record_word_seen[i][127:124] == kind && board.record_word_seen[i][63:0] == key) found.push_back(board.record_word_seen[i]);
    end
  endfunction

  // Eviction records of one set seen since an index
  function automatic void set_evictions(int from, int set, ref bit [127:0] found[$]);
    found.delete();
    for (int i = from; i < board.record_word_seen.size(); i++) begin
      if (board.record_word_seen[i][127:124] == RECORD_EVICTION && board.record_word_seen[i][71:64] == set) found.push_back(board.record_word_seen[i]);
    end
  endfunction

  // Stamp of an accepted frame under the leading alignment
  function automatic int stamp_of(frame item);
    return int'(board.stamp_of(board.preferred(), item));
  endfunction

  // Stamp that a frame accepted at a given receive edge will carry under one alignment
  function automatic longint predicted_stamp(candidate c, int port_index, longint edge_index);
    longint index;
    longint last;
    longint core_last;
    longint count;
    real edge_ps;
    real core_period_ps;
    index = edge_index - c.rx_back;
    last = board.rx_edge_ps[port_index].size() - 1;
    if (index <= last) edge_ps = board.rx_edge_ps[port_index][index];
    else edge_ps = board.rx_edge_ps[port_index][last] + real'(index - last) * (2.0 * rx_half_fs[port_index] / 1000.0);
    core_last = board.core_edge_ps[board.core_edge_ps.size() - 1];
    core_period_ps = 2.0 * core_half_fs / 1000.0;
    if (edge_ps <= core_last) begin
      count = board.core_count_before(longint'(edge_ps));
    end else begin
      count = board.core_count_before(core_last + 1) + longint'($ceil((edge_ps - core_last) / core_period_ps)) - 1;
    end
    return count - c.count_offset;
  endfunction

  // Whether every live alignment predicts the same stamp differences for three edges
  function automatic bit alignments_agree(int port_index, longint first, longint second, longint third);
    candidate best;
    longint gap_a;
    longint gap_b;
    best = board.preferred();
    gap_a = predicted_stamp(best, port_index, second) - predicted_stamp(best, port_index, first);
    gap_b = predicted_stamp(best, port_index, third) - predicted_stamp(best, port_index, second);
    foreach (board.candidates[i]) begin
      if (!board.candidates[i].alive) continue;
      if (predicted_stamp(board.candidates[i], port_index, second) - predicted_stamp(board.candidates[i], port_index, first) != gap_a) return 0;
      if (predicted_stamp(board.candidates[i], port_index, third) - predicted_stamp(board.candidates[i], port_index, second) != gap_b) return 0;
    end
    return 1;
  endfunction

  // Drive a frame so that its first beat is accepted at a given receive edge. The frame is queued one falling
  // edge early, because the driver takes a frame at the falling edge and the same edge would race with it.
  task automatic send_at_edge(int port_index, frame item, longint edge_index, bit wait_accept = 1);
    while (board.rx_edge_ps[port_index].size() < edge_index - 1 || drivers_busy_on(port_index)) begin
      @(negedge rx_clk[port_index]);
      #0.002;
    end
    if (board.rx_edge_ps[port_index].size() != edge_index - 1) begin
      board.bench_error($sformatf("port %0d: receive edge %0d passed before its frame was queued", port_index, edge_index));
    end
    item.idle_before = 0;
    item.start_ps = 0;
    item.phase = phase;
    item.serial = next_serial++;
    board.outbox[port_index].push_back(item);
    if (wait_accept) begin
      do begin
        @(posedge rx_clk[port_index]);
        #0.002;
      end while (board.rx_edge_ps[port_index].size() <= edge_index);
      if (item.sof_edge != edge_index) board.bench_error($sformatf("port %0d: frame %0d started at edge %0d, planned %0d", port_index, item.serial, item.sof_edge, edge_index));
    end
  endtask

  function automatic bit drivers_busy_on(int port_index);
    return board.outbox[port_index].size() > 0 || board.driver_busy[port_index];
  endfunction

  // Send a frame a number of time counts after the start of an earlier one
  function automatic void send_later(int port_index, frame item, frame reference, int counts);
    item.start_ps = reference.sof_ps + longint'(counts * 2.0 * core_half_fs / 1000.0);
    send(port_index, item, 0);
  endfunction

  task automatic wait_accepted(frame item);
    while (item.sof_ps == 0) @(posedge core_clk);
  endtask

  // Background traffic for the reset tests
  bit streams_on = 0;
  flow_t armed[8][$];
  flow_t steady[8];
  int stream_mode = 0;

  function automatic frame stream_frame(int port_index);
    int choice;
    frame item;
    choice = random.range(0, 99);
    if (stream_mode == 1) return data_of(steady[port_index], 1, 32 * random.range(7, 10));
    if (choice < 25 && armed[port_index].size() > 0) return cnp_of(armed[port_index].pop_front(), 32 * random.range(2, 12));
    if (choice < 60) return data_of(make_flow(random.chance(20)), 1, 32 * random.range(4, 14));
    item = builder.filler(32 * random.range(4, 14));
    return item;
  endfunction

  task automatic stream_port(int port_index);
    while (streams_on) begin
      if (board.outbox[port_index].size() == 0) send(port_index, stream_frame(port_index), random.range(0, 4));
      @(posedge rx_clk[port_index]);
    end
  endtask

  task automatic start_streams(int mode);
    stream_mode = mode;
    streams_on = 1;
    fork
      stream_port(0);
      stream_port(1);
      stream_port(2);
      stream_port(3);
      stream_port(4);
      stream_port(5);
      stream_port(6);
      stream_port(7);
    join_none
  endtask

  task automatic stop_streams();
    streams_on = 0;
    wait_core(4);
  endtask

  // Arm flows with a pending CE mark, for joins later
  task automatic arm_flows(int count);
    flow_t flow;
    for (int i = 0; i < count; i++) begin
      for (int p = 0; p < 8; p++) begin
        flow = roomy_flow(0);
        armed[p].push_back(flow);
        send(p, data_of(flow, 1), random.range(4, 12));
      end
    end
    settle();
  endtask

  task automatic wait_all_in_frame(int limit = 2000);
    int waited;
    bit all;
    waited = 0;
    do begin
      @(posedge core_clk);
      waited++;
      all = 1;
      for (int p = 0; p < 8; p++) if (!board.in_frame[p]) all = 0;
    end while (!all && waited < limit);
  endtask

  // Wait for the end of the next frame on a port, then step a number of negative edges
  task automatic after_frame_end(int port_index, longint done_before, int rx_edges);
    while (board.frames_done[port_index] == done_before) begin
      @(negedge rx_clk[port_index]);
      #0.002;
    end
    repeat (rx_edges) @(negedge rx_clk[port_index]);
  endtask

  task automatic finish_test();
    settle(60_000, 0, 50_000);
    board.finish();
    if (board.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", board.errors);
    end
    $finish;
  endtask

  // Sustained load on all eight ports, over more than one scrub interval
  localparam int WORK_SLOTS = 1040;
  localparam int STEP_PERIOD = 8 * STEP_INTERVAL;
  localparam int GUARD_SLOTS = 24;

  // Slots between the first and last records of a saturated window that took no event. Every event of the window is
  // granted between the two, so the slots beyond one per event went to the scrubber or stood empty.
  function automatic longint lost_slots(int first_record, int last_record, int events);
    return (board.record_edge[last_record] - board.record_edge[first_record] - 2 * (events - 1)) / 2;
  endfunction

  // Report the cycles per event of a saturated window and whether a read-out ran in it
  function automatic real window_figure(string name, int first_record, int last_record, int events);
    longint cycles;
    int bin_records;
    real per_event;
    cycles = board.record_edge[last_record] - board.record_edge[first_record];
    per_event = real'(cycles) / real'(events - 1);
    bin_records = 0;
    for (int i = first_record; i <= last_record; i++) if (board.record_word_seen[i][127:124] == RECORD_HISTOGRAM) bin_records++;
    $display("%s: %0d events granted in %0d core cycles (%0.2f periods of eight steps), %0d records, %0d slots without an event",
             name, events, cycles, real'(cycles) / STEP_PERIOD, last_record - first_record + 1, lost_slots(first_record, last_record, events));
    $display("%s: %0d histogram records inside the window, read-outs held before and after it", name, bin_records);
    if (bin_records > 0) board.error($sformatf("%s: a read-out ran inside the measured window", name));
    if (cycles < STEP_PERIOD) board.bench_error($sformatf("%s: window of %0d cycles holds no whole period of eight steps", name, cycles));
    return per_event;
  endfunction

  frame plan[8][WORK_SLOTS];

  function automatic int place(int port_index, int slot, frame item);
    while (slot < WORK_SLOTS - 1 && plan[port_index][slot] != null) slot++;
    if (slot >= WORK_SLOTS - 1) return WORK_SLOTS;
    plan[port_index][slot] = item;
    return slot;
  endfunction

  // Tracked flow whose notifications come back on its own port
  function automatic void plan_local_loop(int port_index, flow_t flow);
    int slot;
    int count;
    int mark;
    slot = random.range(1, 4);
    while (slot < WORK_SLOTS - 1) begin
      count = random.range(5, 8);
      mark = random.range(0, count - 2);
      for (int i = 0; i < count && slot < WORK_SLOTS - 1; i++) begin
        slot = place(port_index, slot, data_of(flow, i == mark || random.chance(8), random.range(64, 96))) + random.range(3, 4);
      end
      slot = place(port_index, slot, cnp_of(flow, random.range(64, 96))) + 2;
      for (int gap = 3; gap <= 11 && slot < WORK_SLOTS - 1; gap++) begin
        slot = place(port_index, slot, data_of(flow, 0, random.range(64, 96))) + gap;
      end
    end
  endfunction

  // Tracked flow whose notifications come back on another port. The notification keeps GUARD_SLOTS
  // slots away from the flow's data, because two ports' events are granted in arrival order only at that distance.
  function automatic void plan_crossing(int port_index, flow_t flow);
    int slot;
    int count;
    int mark;
    int last;
    int back_port;
    back_port = (port_index + 3) % 8;
    slot = random.range(1, 6);
    while (slot < WORK_SLOTS - 1) begin
      count = random.range(5, 8);
      mark = random.range(0, count - 1);
      last = slot;
      for (int i = 0; i < count && slot < WORK_SLOTS - 1; i++) begin
        last = place(port_index, slot, data_of(flow, i == mark, random.range(64, 96)));
        slot = last + random.range(3, 5);
      end
      if (last >= WORK_SLOTS - 1) break;
      slot = place(back_port, last + GUARD_SLOTS, cnp_of(flow, random.range(64, 96))) + GUARD_SLOTS;
    end
  endfunction

  task automatic test_workload();
    flow_t loop_flow[8];
    flow_t crossing[8];
    flow_t local_flow[8][6];
    flow_t start_marker[8];
    flow_t end_marker[8];
    bit [63:0] marker_key[bit [63:0]];
    int first_bin;
    int last_bin;
    int first_record;
    int last_record;
    int events;
    int used;
    int length;
    real per_event;
    frame item;

    start_up();
    $display("workload: tracking 16 flows and arming markers");
    for (int p = 0; p < 8; p++) begin
      loop_flow[p] = roomy_flow(1);
      crossing[p] = roomy_flow(1, p == 2);
      for (int j = 0; j < 6; j++) local_flow[p][j] = roomy_flow(0, j < 2);
      start_marker[p] = roomy_flow(0);
      end_marker[p] = roomy_flow(0);
    end
    for (int p = 0; p < 8; p++) begin
      track(p, 0, loop_flow[p]);
      track(p, 1, crossing[p]);
      track(p, 2, crossing[(p + 5) % 8]);
      send(p, data_of(start_marker[p], 1), 8);
      send(p, data_of(end_marker[p], 1), 8);
    end
    settle();

    // Plan every port's event slots
    foreach (plan[p, s]) plan[p][s] = null;
    for (int p = 0; p < 8; p++) begin
      plan[p][0] = cnp_of(start_marker[p], 64);
      plan[p][WORK_SLOTS - 1] = cnp_of(end_marker[p], 64);
    end
    for (int p = 0; p < 8; p++) plan_crossing(p, crossing[p]);
    for (int p = 0; p < 8; p++) plan_local_loop(p, loop_flow[p]);
    for (int p = 0; p < 8; p++) begin
      for (int s = 1; s < WORK_SLOTS - 1; s++) begin
        if (plan[p][s] == null) begin
          int j;
          j = random.range(0, 5);
          plan[p][s] = random.chance(65) ? data_of(local_flow[p][j], 1, random.range(64, 128)) : cnp_of(local_flow[p][j], random.range(64, 96));
        end
      end
    end

    // Queue an opening burst while a read-out holds the arbiter
    $display("workload: %0d event slots per port, opening burst behind a read-out", WORK_SLOTS);
    block_grants(0, first_bin);
    phase = 1;
    for (int p = 0; p < 8; p++) begin
      for (int s = 0; s < 5; s++) send(p, plan[p][s], 0);
    end
    wait_bin(first_bin, 255, last_bin);

    // Then one event every 11 or 12 receive cycles, with other traffic between
    for (int p = 0; p < 8; p++) begin
      used = 0;
      for (int s = 5; s < WORK_SLOTS; s++) begin
        length = s % 10 == 9 ? 12 : 11;
        send(p, plan[p][s], s == 5 ? 0 : length - used);
        used = plan[p][s].beats();
        if (s < WORK_SLOTS - 1 && random.chance(30)) begin
          item = builder.filler(random.range(64, 96));
          send(p, item, 0);
          used += item.beats();
        end
      end
    end
    wait_sent();
    phase = 2;
    settle();

    // Measure between the first and last records of the loaded phase
    for (int p = 0; p < 8; p++) begin
      marker_key[plain_key(start_marker[p])] = 1;
      marker_key[plain_key(end_marker[p])] = 2;
    end
    first_record = last_bin + 1;
    last_record = board.record_word_seen.size() - 1;
    events = board.events_by_phase.exists(1) ? board.events_by_phase[1] : 0;
    if (last_record <= first_record || events < 2) begin
      board.error("workload: no records to measure");
    end else begin
      if (!marker_key.exists(board.record_word_seen[first_record][63:0]) || marker_key[board.record_word_seen[first_record][63:0]] != 1) begin
        board.error($sformatf("workload: first record is not an opening marker: %s", record_text(board.record_word_seen[first_record])));
      end
      if (!marker_key.exists(board.record_word_seen[last_record][63:0]) || marker_key[board.record_word_seen[last_record][63:0]] != 2) begin
        board.error($sformatf("workload: last record is not a closing marker: %s", record_text(board.record_word_seen[last_record])));
      end
      per_event = window_figure("workload", first_record, last_record, events);
      $display("FIGURE core_cycles_per_event %0.6f", per_event);
    end

    // Read back the notification histogram and the drop totals
    write_register(0, 16'h0103, 48'h5, 0);
  endtask

  // Drive planned frames on the ports in use, a first burst queued behind a read-out and the rest one frame every
  // spacing[i % size] receive cycles, a little faster than the top takes them, so the buffers never run dry
  task automatic drive_saturated(ref frame plans[8][$], input int spacing[$], input int burst, input int window_phase,
                                 output int first_record, output int last_record);
    int first_bin;
    int last_bin;
    int count;

    block_grants(0, first_bin);
    phase = window_phase;
    for (int p = 0; p < 8; p++) begin
      for (int i = 0; i < burst && i < plans[p].size(); i++) send(p, plans[p][i], 0);
    end
    wait_bin(first_bin, 255, last_bin);
    for (int p = 0; p < 8; p++) begin
      count = 0;
      for (int i = burst; i < plans[p].size(); i++) begin
        send(p, plans[p][i], spacing[count % spacing.size()] - plans[p][i - 1].beats());
        count++;
      end
    end
    wait_sent(1_000_000);
    phase = window_phase + 1;
    settle();
    first_record = last_bin + 1;
    last_record = board.record_word_seen.size() - 1;
  endtask

  // Many keys in four sets, all 32 ways used, on every port: the writes spread over all eight physical ways
  task automatic few_sets_workload();
    int sets[4];
    flow_t flows[4][8];
    flow_t flow;
    frame plans[8][$];
    int spacing[$];
    int first_record;
    int last_record;
    int events;
    longint lost;
    real per_event;
    int totals;

    // Take four empty sets other than 0x00 and 0x09, which the one-way form uses
    for (int i = 0; i < 4; i++) begin
      do sets[i] = quiet_set(); while (sets[i] == 8'h00 || sets[i] == 8'h09);
      for (int j = 0; j < 8; j++) flows[i][j] = flow_in_set(sets[i]);
    end
    $display("few sets: 32 keys in sets %0d, %0d, %0d and %0d, each key armed with a CE mark", sets[0], sets[1], sets[2], sets[3]);
    for (int j = 0; j < 8; j++) for (int i = 0; i < 4; i++) send(j, data_of(flows[i][j], 1, 64), 4);
    settle();

    // Each port carries one key of every set, a notification and a new mark in turn, and begins and ends with a
    // notification, so the window opens and closes on a join
    for (int p = 0; p < 8; p++) begin
      for (int i = 0; i < 1021; i++) begin
        flow = flows[(i / 2) % 4][p];
        plans[p].push_back(i % 2 == 0 ? cnp_of(flow, 64) : data_of(flow, 1, 64));
      end
    end

    // Ask for the drop totals in mid-window. With exp_tready at 1 admission never binds, so the eight side
    // records must cost no slot beyond the command's own.
    plans[3].insert(510, builder.configuration(16'h0103, 48'h4, 64));
    spacing = '{11, 11, 11, 11, 11, 11, 11, 11, 11, 12};
    $display("few sets: 8 ports, 1,021 events each, one every 11.1 receive cycles, a drop-total read-out on port 3");
    drive_saturated(plans, spacing, 5, 11, first_record, last_record);

    events = board.events_by_phase.exists(11) ? board.events_by_phase[11] : 0;
    if (last_record <= first_record || events != 8 * 1021 + 1) begin
      board.error($sformatf("few sets: %0d events and %0d records to measure", events, last_record - first_record + 1));
      return;
    end
    per_event = window_figure("few sets", first_record, last_record, events);
    $display("FIGURE core_cycles_per_event_few_sets %0.6f", per_event);
    lost = lost_slots(first_record, last_record, events);
    if (lost != 0) board.error($sformatf("few sets: %0d slots without an event, none expected", lost));

    // Check that the totals left inside the window
    totals = 0;
    for (int r = first_record; r <= last_record; r++) if (board.record_word_seen[r][127:124] == RECORD_DROP) totals++;
    $display("few sets: %0d drop totals inside the window", totals);
    if (totals != 8) board.error($sformatf("few sets: %0d drop totals inside the window, 8 expected", totals));
  endtask

  // Slots that a saturated two-port window lost, placed by the records of one flow on each port. The i-th join of a
  // port is its event 2i, and with both ports always holding an event the arbiter alternates between them.
  function automatic void place_lost_slots(int first_record, int last_record, ref longint positions[$]);
    int joins[8];
    int first_port;
    int p;
    longint grant;
    longint offset;
    longint lost_before;
    positions.delete();
    foreach (joins[i]) joins[i] = 0;
    first_port = board.record_word_seen[first_record][122:120];
    lost_before = 0;
    for (int r = first_record; r <= last_record; r++) begin
      if (board.record_word_seen[r][127:124] != RECORD_JOIN) continue;
      p = board.record_word_seen[r][122:120];
      grant = 2 * (2 * joins[p]) + (p == first_port ? 0 : 1);
      joins[p]++;
      offset = board.record_edge[r] - board.record_edge[first_record] - 2 * grant;
      if (offset % 2 != 0 || offset / 2 < lost_before) begin
        board.error($sformatf("one way: join %0d of port %0d at core edge %0d does not follow the alternating grants", joins[p] - 1, p,
                              board.record_edge[r]));
        return;
      end
      while (lost_before < offset / 2) begin
        positions.push_back(board.record_edge[r]);
        lost_before++;
      end
    end
  endfunction

  flow_t way_zero_flows[2];

  // One key alone in set 0x00 on port 0 and one alone in set 0x09 on port 1, both in physical way 0. Every step of
  // way 0 then waits 64 odd cycles and takes a scrub slot, and the steps of the other ways take none.
  task automatic one_way_workload();
    flow_t flows[2];
    frame plans[8][$];
    int spacing[$];
    int first_record;
    int last_record;
    int events;
    int expected_low;
    int expected_high;
    int matched;
    longint positions[$];
    longint fallback_edge;
    longint first_step;
    longint last_step;
    real per_event;

    flows[0] = flow_in_set(8'h00);
    flows[1] = flow_in_set(8'h09);
    way_zero_flows = flows;
    if (physical_way(8'h00, 0) != 0 || physical_way(8'h09, 0) != 0) board.bench_error("one way: sets 0x00 and 0x09 do not start at way 0");
    $display("one way: keys in sets 0 and 9 on ports 0 and 1, both at rank 0 in physical way 0");
    for (int p = 0; p < 2; p++) send(p, data_of(flows[p], 1, 64), 4);
    settle();
    for (int p = 0; p < 2; p++) begin
      for (int i = 0; i < 4081; i++) plans[p].push_back(i % 2 == 0 ? cnp_of(flows[p], 64) : data_of(flows[p], 1, 64));
    end

    // Nine two-beat frames in 25 receive cycles on each port give one event every two core cycles together
    spacing = '{3, 3, 3, 3, 3, 3, 3, 2, 2};
    $display("one way: 2 ports, 4,081 events each, nine in every 25 receive cycles");
    drive_saturated(plans, spacing, 12, 21, first_record, last_record);

    events = board.events_by_phase.exists(21) ? board.events_by_phase[21] : 0;
    if (last_record <= first_record || events != 2 * 4081) begin
      board.error($sformatf("one way: %0d events and %0d records to measure", events, last_record - first_record + 1));
      return;
    end
    per_event = window_figure("one way", first_record, last_record, events);
    $display("FIGURE core_cycles_per_event_one_way %0.6f", per_event);

    // Predict each way-0 step's scrub slot: 64 odd cycles after its start, and its record nine cycles and the
    // stream's latency later
    place_lost_slots(first_record, last_record, positions);
    expected_low = 0;
    expected_high = 0;
    matched = 0;
    first_step = (board.record_edge[first_record] - board.step_edge(0)) / STEP_INTERVAL - 1;
    last_step = (board.record_edge[last_record] - board.step_edge(0)) / STEP_INTERVAL + 1;
    for (longint step = first_step < 0 ? 0 : first_step; step <= last_step; step++) begin
      if (physical_way(step_set(step), step_rank(step)) != 0) continue;
      fallback_edge = board.step_edge(step) + 128 + 11;
      if (fallback_edge > board.record_edge[first_record] + 24 && fallback_edge < board.record_edge[last_record] - 24) expected_low++;
      if (fallback_edge > board.record_edge[first_record] - 24 && fallback_edge < board.record_edge[last_record] + 24) expected_high++;
      foreach (positions[i]) begin
        if (positions[i] >= fallback_edge - 16 && positions[i] <= fallback_edge + 16) begin
          $display("one way: step %0d (set %0d rank %0d) took the slot before the join at core edge %0d, %0d after its start",
                   step, step_set(step), step_rank(step), positions[i], positions[i] - board.step_edge(step));
          matched++;
        end
      end
    end
    $display("one way: %0d slots without an event, %0d to %0d steps of way 0 in the window, %0d of the slots beside such a step",
             positions.size(), expected_low, expected_high, matched);
    if (positions.size() < expected_low || positions.size() > expected_high || matched != positions.size()) begin
      foreach (positions[i]) $display("one way: slot without an event before the join at core edge %0d", positions[i]);
      board.error($sformatf("one way: %0d slots without an event, expected one for each of the %0d to %0d steps of way 0",
                            positions.size(), expected_low, expected_high));
    end
  endtask

  // Slot timing in core edges, each slot named by the edge that ends its grant cycle. A slot's record leaves
  // RECORD_LATENCY edges later while the FIFO is empty and exp_tready is 1. A step blocked from its start
  // asks after its 64th blocked odd cycle and takes its scrub slot 128 cycles after the start cycle.
  localparam int RECORD_LATENCY = 11;
  localparam int FALLBACK_AFTER_START = 129;

  // Grant edge of a histogram read-out's bin, from its record
  function automatic longint bin_grant(int from, int bin);
    int index;
    index = find_bin(from, bin);
    return index < 0 ? -1 : board.record_edge[index] - RECORD_LATENCY;
  endfunction

  // A step of physical way 0 blocked by the two ports of the one-way form while a histogram read-out starts. A
  // first read-out holds both ports' events, so that after it they are granted in turn from port 0. A READOUT on
  // port 2 then takes the slot after one of port 1, in one of the four slots that end the step's 64 blocked odd
  // cycles, and the scrub slot must come ahead of the bin that asks for its slot.
  task automatic fallback_before_readout();
    frame first_command;
    frame command;
    frame items[2][$];
    longint step;
    longint start_edge;
    longint fallback_edge;
    longint first_slot;
    longint command_slot;
    longint latency_ps;
    longint first_grant;
    longint previous;
    longint grant;
    int pairs;
    int from;
    int first_bin;
    int last_bin;
    int gaps;
    int gap_bin;
    int spacing[9] = '{3, 3, 3, 3, 3, 3, 3, 2, 2};

    // Take the next step of physical way 0 that leaves time to set up
    step = (edge_now() + 1500 - board.step_edge(0)) / STEP_INTERVAL + 1;
    while (physical_way(step_set(step), step_rank(step)) != 0) step++;
    start_edge = board.step_edge(step);
    fallback_edge = start_edge + FALLBACK_AFTER_START;
    $display("fallback: step %0d (set %0d rank %0d) starts at core edge %0d, its scrub slot is due at %0d", step,
             step_set(step), step_rank(step), start_edge, fallback_edge);

    // Start the first read-out from port 2 so that it ends shortly before the step's start
    wait_edge(start_edge - 600);
    from = board.record_word_seen.size();
    first_command = builder.configuration(16'h0103, 48'h1, 64);
    send(2, first_command, 0);
    wait_bin(from, 0, first_bin);
    first_grant = board.record_edge[first_bin] - RECORD_LATENCY;
    latency_ps = edge_time_ps(first_grant - 2) - first_command.sof_ps;
    first_slot = first_grant + 512;

    // Place the READOUT in the slot after port 1 that is nearest the middle of the four
    command_slot = (fallback_edge - 6 - first_slot) % 4 == 0 ? fallback_edge - 6 : fallback_edge - 4;
    pairs = int'((command_slot - first_slot) / 4);
    $display("fallback: port 2 granted %0d ps after its first transfer, events from core edge %0d, READOUT due at %0d after %0d pairs",
             latency_ps, first_slot, command_slot, pairs);
    if (first_slot > start_edge - 16) board.bench_error($sformatf("fallback: events begin at core edge %0d, after the step's start", first_slot));

    // Queue both way-0 flows, a burst now and the rest at the top's rate after the read-out
    for (int p = 0; p < 2; p++) begin
      for (int i = 0; i < pairs + 12; i++) items[p].push_back(i % 2 == 0 ? data_of(way_zero_flows[p], 1, 64) : cnp_of(way_zero_flows[p], 64));
    end

    // Aim the READOUT's arrival a cycle and a half before its slot. It must arrive after the slot of port 0
    // four cycles earlier, which it would otherwise take.
    command = builder.configuration(16'h0103, 48'h1, 64);
    command.start_ps = edge_time_ps(command_slot - 2) + core_half_fs / 1000 - latency_ps;
    send(2, command, 0);
    for (int p = 0; p < 2; p++) items[p][pairs].after_serial = command.serial;
    for (int p = 0; p < 2; p++) for (int i = 0; i < 12; i++) send(p, items[p][i], 0);
    wait_bin(from, 255, last_bin);
    if (board.record_edge[last_bin] - RECORD_LATENCY != first_slot - 2) begin
      board.bench_error($sformatf("fallback: the first read-out ended at core edge %0d", board.record_edge[last_bin] - RECORD_LATENCY));
    end
    for (int p = 0; p < 2; p++) begin
      for (int i = 12; i < items[p].size(); i++) send(p, items[p][i], spacing[(i - 12) % 9] - items[p][i - 1].beats());
    end

    // Apply the READOUT to the model after the last event of port 1 ahead of it, now that its serial is known
    command.after_serial = items[1][pairs - 1].serial;
    from = last_bin + 1;
    wait_bin(from, 255, last_bin);
    settle(6000);

    // Check that the READOUT took its planned slot
    first_grant = bin_grant(from, 0);
    $display("fallback: first bin granted at core edge %0d, %0d after the step's start", first_grant, first_grant - start_edge);
    if (first_grant != command_slot + 2) begin
      board.bench_error($sformatf("fallback: read-out began at core edge %0d, READOUT planned at %0d", first_grant, command_slot));
    end

    // Check that the scrub slot went ahead of the bin of its slot and nothing else took it
    for (int r = from; r < board.record_word_seen.size(); r++) begin
      if (board.record_edge[r] == fallback_edge + RECORD_LATENCY) begin
        board.error($sformatf("fallback: %s took the scrub slot at core edge %0d", record_text(board.record_word_seen[r]),
                              fallback_edge));
      end
    end
    gaps = 0;
    gap_bin = -1;
    previous = first_grant;
    for (int bin = 1; bin < 256; bin++) begin
      grant = bin_grant(from, bin);
      if (grant != previous + 2) begin
        gaps++;
        gap_bin = bin;
      end
      previous = grant;
    end
    $display("fallback: %0d gaps between bins, before bin %0d", gaps, gap_bin);
    if (gaps != 1 || bin_grant(from, gap_bin) != fallback_edge + 2) begin
      board.error($sformatf("fallback: bins granted with %0d gaps, one expected before the bin at core edge %0d", gaps,
                            fallback_edge + 2));
    end
  endtask

  // Saturated forms that must keep one event in every two cycles, or lose exactly the slots of physical way 0
  task automatic test_throughput();
    watchdog_ns = 150_000;
    start_up();
    few_sets_workload();
    one_way_workload();
    fallback_before_readout();
    write_register(0, 16'h0103, 48'h7, 0);
  endtask

  // One frame into all eight ports at once, under several sets of clock phases and offsets
  localparam int DESKEW_CLOCK_SETS = 8;
  localparam int DESKEW_REPEATS = 5;

  // Stop every functional clock, then draw new phases and offsets for the next power-up
  task automatic draw_clocks(int set_index);
    int ppm;
    functional_on = 0;
    #5;
    core_phase_fs = random.range(1_000, 888_000);
    for (int p = 0; p < 8; p++) begin
      ppm = random.range(-100, 100);

      // Put one set at the ends of the offset range, alternating between ports
      if (set_index == 1) ppm = p % 2 == 0 ? -100 : 100;
      rx_half_fs[p] = 640_000 + (640_000 * ppm) / 1_000_000;
      rx_phase_fs[p] = random.range(1_000, 1_279_000);
    end
  endtask

  function automatic string clock_text();
    string text;
    text = "";
    for (int p = 0; p < 8; p++) text = {text, $sformatf(" %0d", (rx_half_fs[p] - 640_000) * 1_000_000 / 640_000)};
    return text;
  endfunction

  task automatic test_deskew();
    flow_t base;
    flow_t flows[8];
    bit [63:0] key;
    frame probe;
    frame item;
    longint start;
    int from;
    int waited;
    int worst;
    int set_worst;
    int low;
    int high;
    bit [23:0] stamp;
    int found;
    int clock_sets;
    bit service_tag;

    if (!$value$plusargs("clock_sets=%d", clock_sets)) clock_sets = DESKEW_CLOCK_SETS;
    service_tag = $test$plusargs("service_tag");
    if (service_tag) $display("deskew: the notification carries a service tag");
    worst = 0;
    for (int set_index = 0; set_index < clock_sets; set_index++) begin
      if (set_index > 0) draw_clocks(set_index);
      foreach (set_load[s]) set_load[s] = 0;
      start_up();
      $display("deskew: clock set %0d, receive offsets in ppm%s", set_index, clock_text());
      base = roomy_flow(1);
      for (int p = 0; p < 8; p++) begin
        flows[p] = base;
        flows[p].np_qpn = base.np_qpn ^ (24'h01_0101 * (p + 1));
        track(p, 0, flows[p]);
      end
      settle();
      set_worst = 0;
      for (int repeat_index = 0; repeat_index < DESKEW_REPEATS; repeat_index++) begin
        for (int p = 0; p < 8; p++) send(p, data_of(flows[p], 1), random.range(0, 30));
        wait_sent();
        wait_core(80);

        // Drive the same notification into every port
        from = board.record_word_seen.size();
        probe = service_tag ? tagged_cnp(base, SERVICE_TAG) : cnp_of(base);
        start = now_ps() + random.range(2_000, 12_000);
        for (int p = 0; p < 8; p++) begin
          item = probe.copy();
          item.start_ps = start;
          send(p, item, 0);
        end
        waited = 0;
        while (count_records(from, RECORD_JOIN) < 8 && waited < 3000) begin
          wait_core(8);
          waited += 8;
        end

        // Compare the eight stamps
        low = 1 << 24;
        high = -1;
        found = 0;
        for (int i = from; i < board.record_word_seen.size(); i++) begin
          if (board.record_word_seen[i][127:124] != RECORD_JOIN) continue;
          key = board.record_word_seen[i][63:0];
          for (int p = 0; p < 8; p++) begin
            if (key == tracked_key(flows[p])) begin
              stamp = board.record_word_seen[i][119:96];
              found++;
              if (int'(stamp) < low) low = stamp;
              if (int'(stamp) > high) high = stamp;
            end
          end
        end
        if (found != 8) begin
          board.error($sformatf("deskew: %0d of 8 joins seen in clock set %0d, repeat %0d", found, set_index, repeat_index));
        end else if (high - low > set_worst) begin
          set_worst = high - low;
        end
      end
      settle();
      $display("deskew: clock set %0d, %0d packets, largest stamp difference %0d", set_index, DESKEW_REPEATS, set_worst);
      if (set_worst > worst) worst = set_worst;
    end
    $display("FIGURE deskew_counts %0d", worst);
    if (worst > 3) board.error($sformatf("deskew: stamps of one frame differ by %0d counts", worst));
  endtask

  // Reset one domain in mid traffic, then use it in the first cycle after
  task automatic rx_reset_in_traffic(int target, int length);
    start_streams(0);
    wait_core(random.range(150, 300));
    while (!board.in_frame[target]) @(posedge core_clk);
    $display("resets: receive reset of port %0d for %0d cycles in mid frame", target, length);
    @(negedge rx_clk[target]);
    rx_rst_n[target] = 0;
    board.rx_reset_asserted(target, now_ps());
    if (armed[target].size() > 0) send_first(target, cnp_of(armed[target].pop_front()));
    repeat (length) @(posedge rx_clk[target]);
    @(negedge rx_clk[target]);
    rx_rst_n[target] = 1;
    board.rx_reset_released(target, now_ps());
    wait_core(300);
    stop_streams();
    settle();
  endtask

  task automatic core_reset_in_traffic(int mode, int length);
    frame item;
    flow_t hidden[8];
    start_streams(mode);
    wait_core(random.range(150, 300));
    wait_all_in_frame();
    $display("resets: core reset for %0d cycles with every port in mid frame", length);
    @(negedge core_clk);
    core_rst_n = 0;
    board.core_reset_asserted(now_ps());
    repeat (length - 40) @(posedge core_clk);
    stop_streams();
    for (int p = 0; p < 8; p++) board.outbox[p].delete();

    // Filter writes that end inside the reset are discarded with their frames
    for (int p = 0; p < 8; p++) begin
      hidden[p] = steady[p];
      hidden[p].rp_qpn = 24'(random.word());
      hidden[p].np_qpn = 24'(random.word());
      send(p, builder.configuration(16'h000C, {16'h0, host_fold(hidden[p].rp)}, 64), 0);
      send(p, builder.configuration(16'h000D, {16'h0, host_fold(hidden[p].np)}, 64), 0);
      send(p, builder.configuration(16'h000E, {hidden[p].rp_qpn, hidden[p].np_qpn}, 64), 0);
      send(p, builder.configuration(16'h000F, 48'h1, 64), 0);
    end
    repeat (40) @(posedge core_clk);
    @(negedge core_clk);

    // Present a frame on every port in the first receive cycle after the release
    for (int p = 0; p < 8; p++) begin
      item = data_of(roomy_flow(0), 1);
      item.start_ps = now_ps();
      send(p, item, 0);
    end
    core_rst_n = 1;
    board.core_reset_released(now_ps());
    for (int p = 0; p < 8; p++) armed[p].delete();
    foreach (set_load[s]) set_load[s] = 0;
    wait_core(300);

    // The first joins after the reset carry fresh stamps
    for (int p = 0; p < 8; p++) begin
      send(p, data_of(steady[p], 1), random.range(2, 10));
      send(p, cnp_of(steady[p]), random.range(20, 60));
    end
    settle();

    // Entry 3 was never written, so its flow stays untracked
    for (int p = 0; p < 8; p++) join_pair(p, hidden[p], 8);
    settle();
    write_register(0, 16'h0103, 48'h7, 0);
    settle();
  endtask

  // A filter write whose frame ends around a core reset. With core_rst_n falling in the half cycle before receive
  // edge E + offset, where E takes the last beat, the partition sees the reset from edge E + offset + 1. The write
  // is made two edges after the last beat, so the interface keeps it from offset 2 on. Offsets below 0 put the
  // reset inside the frame. The model judges the frame from the same edges, and the probe's join shows the filter.
  task automatic config_flush_sweep();
    flow_t flow;
    frame item;
    longint first_edge;
    int from;
    int waited;
    int key_seen;
    bit expected;
    string pattern;

    $display("resets: filter write ending at each receive cycle around a core reset");
    flow = roomy_flow(1);
    write_register(0, 16'h000C, {16'h0, host_fold(flow.rp)});
    write_register(0, 16'h000D, {16'h0, host_fold(flow.np)});
    write_register(0, 16'h000E, {flow.rp_qpn, flow.np_qpn});
    write_register(0, 16'h000F, 48'h0);
    settle();
    pattern = "";
    for (int offset = -2; offset <= 4; offset++) begin
      item = builder.configuration(16'h000F, 48'h1, 64);
      first_edge = board.rx_edge_ps[0].size() + 4;
      send_at_edge(0, item, first_edge, 0);
      while (board.rx_edge_ps[0].size() < first_edge + 1 + offset) @(negedge rx_clk[0]);
      core_reset(16, 0);
      foreach (set_load[s]) set_load[s] = 0;
      wait_core(300);

      // Probe the entry with a marked data frame and its notification
      from = board.record_word_seen.size();
      send(0, data_of(flow, 1, 64), 4);
      send(0, cnp_of(flow, 64), 8);
      key_seen = 0;
      waited = 0;
      while (key_seen == 0 && waited < 2000) begin
        wait_core(8);
        waited += 8;
        for (int i = from; i < board.record_word_seen.size(); i++) begin
          if (board.record_word_seen[i][127:124] == RECORD_JOIN && board.record_word_seen[i][63:0] == tracked_key(flow)) key_seen = 2;
          if (board.record_word_seen[i][127:124] == RECORD_JOIN && board.record_word_seen[i][63:0] == plain_key(flow)) key_seen = 1;
        end
      end
      expected = offset >= 2;
      pattern = {pattern, key_seen == 2 ? "1" : (key_seen == 1 ? "0" : "-")};
      if (key_seen == 0) begin
        board.error($sformatf("resets: no join from the probe after offset %0d", offset));
      end else if ((key_seen == 2) != expected) begin
        board.error($sformatf("resets: filter %0s with core_rst_n falling %0d receive cycles after the last beat",
                              expected ? "not written" : "written", offset));
      end

      // Clear the entry again
      write_register(0, 16'h000F, 48'h0);
      settle();
    end
    $display("resets: filter written at offsets -2 to 4: %s (expected 0000111)", pattern);
    core_reset(16);
    foreach (set_load[s]) set_load[s] = 0;
    wait_core(300);
  endtask

  // An event that reaches the write side of a full buffer in the first receive cycle in which the partition sees a
  // core reset. With core_rst_n falling in the half cycle before receive edge E + offset, where E takes the last
  // beat, the event is written or dropped at edge E + 4 and the partition sees the reset from edge E + offset + 1.
  // At offset 3 the event is dropped and counted, which shows that the buffer was full. At offset 2 it is lost
  // without a drop count. Each round carries port 0's count with the first event after the reset and reads the
  // drop totals. A histogram read-out from port 1 holds the grants while port 0 fills, and the reset ends it.
  task automatic full_buffer_flush();
    frame item;
    longint first_edge;
    int first_bin;

    for (int offset = 3; offset >= 2; offset--) begin
      $display("resets: event at a full buffer of port 0, core reset at offset %0d", offset);
      block_grants(1, first_bin);

      // Fill the head, next and array entries of port 0
      for (int i = 0; i < 18; i++) send(0, cnp_of(roomy_flow(0), 64), 0);
      wait_sent();
      repeat (8) @(negedge rx_clk[0]);

      // Time the last event against the reset
      item = cnp_of(roomy_flow(0), 64);
      item.dropped = offset == 3;
      first_edge = board.rx_edge_ps[0].size() + 4;
      send_at_edge(0, item, first_edge, 0);
      while (board.rx_edge_ps[0].size() < first_edge + 1 + offset) @(negedge rx_clk[0]);
      if (find_bin(first_bin, 255) >= 0) board.bench_error("resets: read-out ended before the core reset");
      board.allow_readout_cut(now_ps());
      core_reset(16, 0);
      foreach (set_load[s]) set_load[s] = 0;
      wait_core(300);

      // Carry the count and read the totals
      send(0, data_of(roomy_flow(0), 1), 2);
      settle();
      write_register(1, 16'h0103, 48'h4, 0);
      settle();
    end
  endtask

  task automatic test_resets();
    int target;
    start_up();
    for (int p = 0; p < 8; p++) begin
      steady[p] = roomy_flow(1);
      track(p, 0, steady[p]);
    end
    settle();
    for (int round = 0; round < 5; round++) begin
      arm_flows(6);
      if (round == 1 || round == 3) begin
        core_reset_in_traffic(round == 3 ? 1 : 0, random.range(56, 72));
      end else begin
        target = random.range(0, 7);
        rx_reset_in_traffic(target, random.range(8, 24));

        // The receive reset cleared the port's filter
        send(target, data_of(steady[target], 1), 2);
        send(target, cnp_of(steady[target]), 8);
        settle();
        track(target, 0, steady[target]);
        settle();
      end
    end
    config_flush_sweep();
    full_buffer_flush();
    write_register(0, 16'h0103, 48'h7, 0);
  endtask

  function automatic int offset_port(int offset, int together);
    return (offset + together) % 8;
  endfunction

  // Shortest resets, alone, together and in every cycle of a crossing
  task automatic test_reset_min();
    flow_t flow;
    flow_t probe;
    longint done_before;
    int target;

    start_up(16, 8);
    $display("reset_min: tables read back empty after power-up");
    write_register(0, 16'h0103, 48'h7, 0);
    settle();
    arm_flows(2);
    for (int p = 0; p < 8; p++) send(p, cnp_of(armed[p].pop_front()), 4);
    settle();

    $display("reset_min: receive reset alone, 8 cycles");
    arm_flows(3);
    rx_reset_in_traffic(2, 8);
    $display("reset_min: core reset alone, 16 cycles");
    arm_flows(3);
    start_streams(0);
    wait_core(200);
    core_reset(16);
    stop_streams();
    for (int p = 0; p < 8; p++) armed[p].delete();
    foreach (set_load[s]) set_load[s] = 0;
    wait_core(300);
    settle();

    $display("reset_min: receive reset in each cycle of an event crossing");
    for (int offset = 0; offset < 10; offset++) begin
      target = offset % 8;
      flow = roomy_flow(0);
      probe = roomy_flow(0);
      send(target, data_of(flow, 1), 0);
      send(target, data_of(probe, 1), 4);
      wait_sent();
      wait_core(100);
      done_before = board.frames_done[target];
      send(target, cnp_of(flow), 0);
      after_frame_end(target, done_before, offset);
      rx_reset(target, 8, 0);
      send(target, cnp_of(probe), 0);
      wait_sent();
      wait_core(80);
    end
    settle();

    for (int together = 0; together < 2; together++) begin
      if (together) $display("reset_min: core reset with a receive reset in each cycle of an event crossing");
      else $display("reset_min: core reset in each cycle of an event crossing");
      flow = roomy_flow(0);
      send(offset_port(0, together), data_of(flow, 1), 0);
      wait_sent();
      wait_core(30);
      for (int offset = 0; offset < 14; offset++) begin
        target = offset_port(offset, together);
        done_before = board.frames_done[target];
        send(target, cnp_of(flow), 0);
        after_frame_end(target, done_before, 0);
        repeat (offset) @(negedge core_clk);
        if (together) begin
          fork
            core_reset(16, 0);
            rx_reset(target, 8, 0);
          join
        end else begin
          core_reset(16, 0);
        end
        foreach (set_load[s]) set_load[s] = 0;

        // The probe and the next mark wait in the buffers until the sweep ends
        probe = roomy_flow(0);
        flow = roomy_flow(0);
        send(target, data_of(probe, 1), 6);
        send(target, cnp_of(probe), 12);
        send(offset_port(offset + 1, together), data_of(flow, 1), 4);
        wait_core(310);
      end
      settle();
    end
    write_register(0, 16'h0103, 48'h7, 0);
  endtask

  // Stall the export, send a burst of notifications on every port, then one more that carries the drops left
  task automatic overflow_round(ref flow_t flows[8][$], input int first, input int count);
    int quiet;
    int seen;
    $display("overflow: export stalled, %0d notifications per port back to back", count);
    board.set_lazy(1, now_ps());
    board.ready_mode = 2;
    for (int p = 0; p < 8; p++) begin
      for (int i = first; i < first + count; i++) send(p, cnp_of(flows[p][i], 64), 0);
    end
    wait_sent();
    wait_core(300);
    board.ready_mode = 1;
    board.ready_percent = 50;
    quiet = 0;
    seen = board.records_seen;
    while (quiet < 400) begin
      wait_core(16);
      if (board.records_seen != seen) begin
        seen = board.records_seen;
        quiet = 0;
      end else begin
        quiet += 16;
      end
    end
    for (int p = 0; p < 8; p++) send(p, cnp_of(flows[p][first + count], 64), 4);
    settle(60_000, 1);
    board.set_lazy(0, now_ps());
    board.ready_mode = 0;
    wait_core(200);
    settle();
  endtask

  int sweep_drops[8];

  // Fill every buffer while a read-out holds the arbiter, drop 16 to 31 more events, and let the next event carry
  // the count. Each port's carried count lands in a different buffer entry each round (EB_DEPTH of 16 as built).
  task automatic carried_drops_sweep();
    flow_t flows[8];
    int written[8];
    bit [15:0] reached[8];
    int first_bin;
    int last_bin;
    int dropped;
    frame item;

    for (int p = 0; p < 8; p++) begin
      flows[p] = roomy_flow(0);
      send(p, data_of(flows[p], 1, 64), 4);
      written[p] = 1;
      reached[p] = 0;
    end
    settle();

    for (int round = 0; round < 16; round++) begin
      dropped = 16 + (7 * round) % 16;
      block_grants(0, first_bin);
      written[0]++;

      // Let the read side take the first two into its registers, then fill the entries and overflow
      for (int p = 0; p < 8; p++) for (int i = 0; i < 2; i++) send(p, data_of(flows[p], 1, 64), 0);
      wait_core(40);
      for (int p = 0; p < 8; p++) begin
        for (int i = 0; i < 16; i++) send(p, data_of(flows[p], 1, 64), 0);
        for (int i = 0; i < dropped; i++) begin
          item = data_of(flows[p], 1, 64);
          item.dropped = 1;
          send(p, item, 0);
        end
        reached[p][(written[p] + 18) % 16] = 1;
        written[p] += 18;
      end
      wait_sent();
      if (find_bin(first_bin, 255) >= 0) board.bench_error("overflow: read-out ended before the buffers overflowed");
      wait_bin(first_bin, 255, last_bin);
      wait_core(40);

      // Carry the count, and shift port 0, which also sends the read-out command, to another step
      for (int p = 0; p < 8; p++) begin
        send(p, data_of(flows[p], 1, 64), 0);
        written[p]++;
      end
      send(0, data_of(flows[0], 1, 64), 0);
      written[0]++;
    end
    settle();
    for (int p = 0; p < 8; p++) begin
      if (reached[p] != 16'hFFFF) board.bench_error($sformatf("overflow: carried counts reached entries %04h of port %0d", reached[p], p));
    end
    $display("overflow: carried counts of 16 to 31 written to all 16 entries of every port");
    write_register(0, 16'h0103, 48'h4, 0);
    settle();
    for (int p = 0; p < 8; p++) sweep_drops[p] = board.preferred().model.drop_total[p];
  endtask

  // Stall the export until the buffers overflow, then hold the drops against what was sent
  task automatic test_overflow();
    flow_t flows[8][$];
    flow_t flow;
    candidate best;
    int dropped;

    start_up();
    $display("overflow: carried drop counts through every buffer entry");
    carried_drops_sweep();

    $display("overflow: arming 41 flows per port");
    for (int i = 0; i <= 40; i++) begin
      for (int p = 0; p < 8; p++) begin
        flow = roomy_flow(0);
        flows[p].push_back(flow);
        send(p, data_of(flow, 1), 16);
      end
    end
    settle();

    overflow_round(flows, 0, 40);

    best = board.preferred();
    for (int p = 0; p < 8; p++) begin
      dropped = best.model.drop_total[p] - sweep_drops[p];
      $display("overflow: port %0d sent 41 in the stalled round, %0d granted, %0d dropped", p, 41 - dropped, dropped);
      if (dropped < 3) board.error($sformatf("overflow: port %0d dropped only %0d", p, dropped));
      if (41 - dropped < 19) board.error($sformatf("overflow: port %0d kept only %0d events", p, 41 - dropped));
    end
    write_register(0, 16'h0103, 48'h4, 0);
    settle();

    $display("overflow: totals kept over a receive reset");
    rx_reset(3, 10);
    wait_core(40);
    write_register(0, 16'h0103, 48'h4, 0);
    settle();

    $display("overflow: random export stalls under traffic and read-out");
    board.ready_mode = 1;
    board.ready_percent = 30;
    arm_flows(3);
    for (int i = 0; i < 3; i++) begin
      for (int p = 0; p < 8; p++) send(p, cnp_of(armed[p].pop_front()), 6);
    end
    settle();
    write_register(1, 16'h0103, 48'h5, 0);
    settle();
    board.ready_mode = 0;
  endtask

  // Data, notification and a growing gap, for the cut registers
  task automatic ramp(int port_index, flow_t flow, int count);
    send(port_index, data_of(flow, 0, 64), 2);
    send(port_index, cnp_of(flow, 64), 4);
    for (int i = 0; i < count; i++) send(port_index, data_of(flow, 0, 64), 2 * i + 3);
    settle();
  endtask

  task automatic join_pair(int port_index, flow_t flow, int spacing);
    send(port_index, data_of(flow, 1), 2);
    send(port_index, cnp_of(flow), spacing);
  endtask

  // New tracked flow with one filter field at 0 (rp address, np address, or both QPNs), in a set with room
  function automatic flow_t zero_field_flow(int field);
    flow_t flow;
    int set;
    int tries;
    tries = 0;
    do begin
      flow = make_flow();
      case (field)
        0: flow.rp = host4(32'h0);
        1: flow.np = host4(32'h0);
        default: begin
          flow.rp_qpn = 24'h0;
          flow.np_qpn = 24'h0;
        end
      endcase
      set = set_of(tracked_key(flow));
      tries++;
    end while (set_load[set] >= 5 && tries < 100_000);
    if (tries >= 100_000) board.bench_error("no set has room for another flow");
    set_load[set]++;
    return flow;
  endfunction

  // Fill every filter entry of port 0, then clear them with a receive reset
  task automatic stale_filter_reset();
    for (int entry = 0; entry < 4; entry++) track(0, entry, make_flow());
    settle();
    rx_reset(0, 8);
    wait_core(40);
  endtask

  // Enable an entry of port 0 and write its registers except one, which keeps its reset value
  function automatic void track_except(int entry, flow_t flow, int skipped);
    if (skipped != 0) write_register(0, 16'(4 * entry + 0), {16'h0, host_fold(flow.rp)});
    if (skipped != 1) write_register(0, 16'(4 * entry + 1), {16'h0, host_fold(flow.np)});
    if (skipped != 2) write_register(0, 16'(4 * entry + 2), {flow.rp_qpn, flow.np_qpn});
    write_register(0, 16'(4 * entry + 3), 48'h1);
  endfunction

  // Probe the reset value of each filter register of port 0. A probe flow matches its entry only if the register
  // left unwritten after the reset is 0. A QPN probe has a companion entry above it with the same addresses and a
  // nonzero np_qpn, which takes the notification if the probe entry's rp_qpn is not 0 and so splits the join.
  // Entry 3 has no entry above it, and its QPN probe shows through the samples of a tracked ramp instead.
  task automatic filter_reset_values();
    flow_t probes[4];
    flow_t companion;

    for (int field = 0; field < 2; field++) begin
      $display("config: filter %0s address of each port 0 entry reads 0 after a receive reset", field == 0 ? "rp" : "np");
      stale_filter_reset();
      for (int entry = 0; entry < 4; entry++) begin
        probes[entry] = zero_field_flow(field);
        track_except(entry, probes[entry], field);
      end
      settle();
      for (int entry = 0; entry < 4; entry++) join_pair(0, probes[entry], 8);
      settle();
    end

    for (int first = 0; first < 2; first++) begin
      $display("config: filter QPNs of port 0 entries %0d and %0d read 0 after a receive reset", first, first + 2);
      stale_filter_reset();
      for (int entry = first; entry < 4; entry += 2) begin
        probes[entry] = zero_field_flow(2);
        track_except(entry, probes[entry], 2);
        if (entry < 3) begin
          companion = probes[entry];
          companion.np_qpn = 24'(random.range(1, 24'hFF_FFFF));
          track(0, entry + 1, companion);
        end
      end
      settle();
      for (int entry = first; entry < 3; entry += 2) join_pair(0, probes[entry], 8);
      if (first == 1) ramp(0, probes[3], 12);
      settle();
    end

    // Clear the entries again
    rx_reset(0, 8);
    wait_core(40);
  endtask

  // Configuration frames on port 0 at the shortest length of each header format and one byte short. The first
  // enables entry 0 and the second would disable it, and a join after each shows the entry.
  task automatic config_lengths_port_zero();
    flow_t flow;
    bit v6;
    bit vlan;
    int length;

    flow = roomy_flow(1);
    track(0, 0, flow, 0);
    settle();
    for (int format = 0; format < 4; format++) begin
      v6 = format[1];
      vlan = format[0];
      length = (vlan ? 18 : 14) + (v6 ? 40 : 20) + 8 + 20;
      $display("config: port 0 configuration frames of %0d and %0d bytes, %0s%0s", length, length - 1, v6 ? "IPv6" : "IPv4",
               vlan ? " with VLAN tag" : "");
      send(0, builder.configuration(16'h0003, 48'h1, length, v6, vlan), 2);
      join_pair(0, flow, 8);
      send(0, builder.configuration(16'h0003, 48'h0, 0, v6, vlan, FAULT_SHORT), 2);
      join_pair(0, flow, 8);
      write_register(0, 16'h0003, 48'h0, 0);
      settle();
    end
  endtask

  // Marked data frames on port 0 whose Ethertype is 0x8100 with one bit changed, each followed by its flow's
  // notification. None is a VLAN tag, so the marks give no event and the notifications join nothing.
  task automatic near_vlan_ethertypes();
    flow_t flow;
    frame item;
    bit [15:0] ethertype;

    $display("config: port 0 Ethertypes one bit away from 0x8100 give no event");
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      flow = roomy_flow(0, bit_index % 2);
      item = builder.data(flow.rp, flow.np, flow.np_qpn, 1, 0, 1);
      ethertype = 16'h8100 ^ (16'h1 << bit_index);
      item.bytes[12] = ethertype[15:8];
      item.bytes[13] = ethertype[7:0];
      send(0, item, 2);
      send(0, cnp_of(flow), 6);
    end
    settle();
  endtask

  task automatic test_config();
    flow_t first;
    flow_t second;
    flow_t second_alias;
    flow_t disabled;
    flow_t cutter;
    flow_t flow;
    fault_e fault;
    frame item;

    start_up();
    $display("config: filter entries, priority and enable");
    first = roomy_flow(1);
    second = roomy_flow(1);
    second_alias = second;
    second_alias.np_qpn = second.np_qpn ^ 24'h5A_5A5A;
    disabled = roomy_flow(1);
    track(1, 0, first);
    track(1, 1, second);
    track(1, 2, second_alias);
    track(1, 3, disabled, 0);
    settle();
    join_pair(1, first, 8);
    send(1, data_of(second, 1), 4);
    send(1, data_of(second_alias, 1), 4);
    send(1, cnp_of(second), 8);
    join_pair(1, disabled, 8);
    join_pair(2, first, 8);
    settle();

    $display("config: a filter write applies from the next frame on");
    write_register(1, 16'h000F, 48'h1, 0);
    send(1, data_of(disabled, 1), 0);
    send(1, cnp_of(disabled), 6);
    write_register(1, 16'h000F, 48'h0, 0);
    send(1, data_of(disabled, 1), 0);
    send(1, cnp_of(disabled), 6);
    settle();

    $display("config: addresses that neither level decodes");
    write_register(1, 16'h0010, 48'hFFFF_FFFF_FFFF);
    write_register(1, 16'h00FF, 48'hFFFF_FFFF_FFFF);
    write_register(1, 16'h0104, 48'h0);
    write_register(1, 16'h1103, 48'h7);
    write_register(2, 16'h0003, 48'h1);
    join_pair(1, first, 8);
    settle();

    $display("config: cut threshold and minimum samples");
    cutter = roomy_flow(1);
    track(3, 0, cutter);
    settle();
    ramp(3, cutter, 12);
    write_register(3, 16'h0101, 48'd20);
    ramp(3, cutter, 24);
    write_register(3, 16'h0101, 48'd1);
    ramp(3, cutter, 4);
    write_register(3, 16'h0101, 48'd0);
    ramp(3, cutter, 4);
    write_register(3, 16'h0101, 48'd8);
    write_register(3, 16'h0100, 48'hFFFF);
    ramp(3, cutter, 12);
    write_register(3, 16'h0100, 48'h0040);
    ramp(3, cutter, 12);
    write_register(3, 16'h0100, 48'h0100);
    settle();

    $display("config: histogram shifts and read-outs");
    write_register(0, 16'h0103, 48'h3, 0);
    settle();
    write_register(0, 16'h0102, 48'h0300, 0);
    for (int i = 0; i < 6; i++) join_pair(5, roomy_flow(0), random.range(1, 40));
    ramp(3, cutter, 10);
    settle();

    // Latencies past the last bin land in bin 255
    write_register(0, 16'h0102, 48'h0000, 0);
    join_pair(5, roomy_flow(0), 400);
    ramp(3, cutter, 12);
    write_register(0, 16'h0103, 48'h1, 0);
    settle();
    write_register(0, 16'h0103, 48'h2, 0);
    settle();
    write_register(0, 16'h0102, 48'h0F0F, 0);
    for (int i = 0; i < 4; i++) join_pair(6, roomy_flow(0), random.range(1, 200));
    ramp(3, cutter, 10);
    write_register(0, 16'h0103, 48'h0, 0);
    write_register(0, 16'h0103, 48'h7, 0);
    settle();
    write_register(0, 16'h0102, 48'h0606, 0);
    write_register(0, 16'h0103, 48'h4, 0);
    settle();

    $display("config: header cases");
    for (int i = 0; i < 8; i++) begin
      fault = fault_e'(i);
      flow = roomy_flow(0, fault == FAULT_VERSION);
      send(4, builder.data(flow.rp, flow.np, flow.np_qpn, 1, 0, random.chance(50), fault), 2);
      send(4, cnp_of(flow), 6);
    end
    flow = roomy_flow(0);
    send(4, builder.data(flow.rp, flow.np, flow.np_qpn, 1, 0, 0, FAULT_NONE, 2'b11, 1), 2);
    send(4, cnp_of(flow), 6);
    for (int ecn = 1; ecn <= 2; ecn++) begin
      flow = roomy_flow(0);
      send(4, builder.data(flow.rp, flow.np, flow.np_qpn, 0, 0, 0, FAULT_NONE, 2'(ecn)), 2);
      send(4, cnp_of(flow), 6);
    end
    flow = roomy_flow(0, 1);
    send(4, builder.data(flow.rp, flow.np, flow.np_qpn, 1, 0, 1), 2);
    send(4, cnp_of(flow), 6);
    flow = roomy_flow(0);
    send(4, builder.data(flow.rp, flow.np, flow.np_qpn, 1, 54, 0), 2);
    send(4, builder.cnp(flow.np, flow.rp, flow.rp_qpn, 54, 0), 6);
    settle();

    $display("config: configuration frames at the edges of the rules");
    flow = roomy_flow(1);
    track(4, 0, flow, 0);
    write_register(4, 16'h0003, 48'h1, 0);
    item = builder.configuration(16'h0003, 48'h0, 0, 0, 0, FAULT_NONE, 1);
    send(4, item, 2);
    item = builder.configuration(16'h0003, 48'h0, 0, 0, 0, FAULT_SHORT);
    send(4, item, 2);
    join_pair(4, flow, 8);
    item = builder.configuration(16'h0003, 48'h0, 86, 1, 1);
    send(4, item, 2);
    join_pair(4, flow, 8);
    item = builder.configuration(16'h0003, 48'h1, 62);
    send(4, item, 2);
    join_pair(4, flow, 8);
    write_register(4, 16'h0103, 48'h4, 0);
    settle();

    config_lengths_port_zero();
    near_vlan_ethertypes();
    filter_reset_values();
    write_register(0, 16'h0103, 48'h3, 0);
  endtask

  // Back-to-back events that meet in the pipeline, queued behind a read-out
  task automatic burst_behind_readout(int port_index, frame items[$], int idle[$]);
    int first_bin;
    int last_bin;
    block_grants(0, first_bin);
    foreach (items[i]) send(port_index, items[i], idle[i]);
    wait_bin(first_bin, 255, last_bin);
    settle();
  endtask

  function automatic int quiet_set();
    int set;
    do set = random.range(0, 255); while (set_load[set] != 0);
    set_load[set] = 8;
    return set;
  endfunction

  // Victim choice for every ordered pair of oldest and next oldest way, with age differences of many sizes
  task automatic victim_pairs(int port_index);
    flow_t way_flow[8];
    int next_out[8];
    int stack[$];
    int order[$];
    int set;
    int oldest;
    int second;
    int spread;
    int vertex;

    // Walk every ordered pair of ways once
    foreach (next_out[w]) next_out[w] = 0;
    stack.push_back(0);
    while (stack.size() > 0) begin
      vertex = stack[stack.size() - 1];
      if (next_out[vertex] < 8) begin
        next_out[vertex]++;
        if (next_out[vertex] - 1 != vertex) stack.push_back(next_out[vertex] - 1);
      end else begin
        order.push_front(vertex);
        void'(stack.pop_back());
      end
    end
    if (order.size() != 57) board.bench_error($sformatf("victim pairs: walk of %0d ways", order.size()));

    // Fill an empty set, so flow i takes way i
    set = quiet_set();
    for (int w = 0; w < 8; w++) begin
      way_flow[w] = flow_in_set(set);
      send(port_index, data_of(way_flow[w], 1, 64), 4);
    end
    settle();

    for (int step = 0; step + 1 < order.size(); step++) begin
      oldest = order[step];
      second = order[step + 1];
      case (step % 3)
        0: spread = random.range(0, 3);
        1: spread = random.range(22, 28);
        default: spread = random.range(44, 50);
      endcase
      send(port_index, data_of(way_flow[oldest], 1, 64), 2);
      send(port_index, data_of(way_flow[second], 1, 64), spread);
      for (int w = 0; w < 8; w++) begin
        if (w != oldest && w != second) send(port_index, data_of(way_flow[w], 1, 64), 0);
      end
      way_flow[oldest] = flow_in_set(set);
      send(port_index, data_of(way_flow[oldest], 1, 64), random.range(0, 6));
    end
    settle();
  endtask

  task automatic test_review();
    flow_t full[8];
    flow_t fresh[8];
    flow_t flow;
    flow_t candidates_in_set[$];
    flow_t kept;
    flow_t replacement;
    frame items[$];
    int idle[$];
    int set;
    int found;

    start_up();
    $display("review: one port alone at its peak rate of minimum frames");
    for (int i = 0; i < 100; i++) begin
      flow = roomy_flow(0);
      send(6, data_of(flow, 1, 64), 0);
      send(6, cnp_of(flow, 64), 0);
    end
    settle();
    write_register(0, 16'h0103, 48'h4, 0);
    settle();

    $display("review: two new flows and a stale hit in one full set");
    set = quiet_set();
    for (int i = 0; i < 8; i++) begin
      full[i] = flow_in_set(set);
      send(2, data_of(full[i], 1), 30);
    end
    for (int i = 0; i < 2; i++) fresh[i] = flow_in_set(set);
    settle();
    items = '{data_of(fresh[0], 1), cnp_of(full[0]), data_of(fresh[1], 1), cnp_of(full[1]), cnp_of(full[4])};
    idle = '{0, 0, 0, 0, 0};
    burst_behind_readout(2, items, idle);

    $display("review: forwarding from one, two and three events back");
    set = quiet_set();
    for (int i = 0; i < 7; i++) fresh[i] = flow_in_set(set);
    items = '{data_of(fresh[0], 1), data_of(fresh[1], 1), data_of(fresh[2], 1), cnp_of(fresh[0]),
              cnp_of(fresh[1]), cnp_of(fresh[2]), data_of(fresh[3], 1), cnp_of(fresh[3])};
    idle = '{0, 0, 0, 0, 0, 0, 0, 0};
    burst_behind_readout(5, items, idle);
    items = '{data_of(fresh[4], 1), data_of(fresh[5], 1), cnp_of(fresh[4]), cnp_of(fresh[5]),
              data_of(fresh[6], 1), cnp_of(fresh[6])};
    idle = '{0, 0, 0, 0, 0, 0};
    burst_behind_readout(5, items, idle);

    $display("review: victims chosen by age in a full set");
    set = quiet_set();
    for (int i = 0; i < 8; i++) begin
      full[i] = flow_in_set(set);
      send(3, data_of(full[i], 1), random.range(4, 40));
    end

    // Touch some ways again so the ages come in every order
    for (int i = 0; i < 16; i++) begin
      for (int touch = random.range(0, 3); touch > 0; touch--) send(3, data_of(full[random.range(0, 7)], 0), random.range(2, 16));
      flow = flow_in_set(set);
      send(3, random.chance(50) ? data_of(flow, 1) : cnp_of(flow), random.range(2, 16));
      full[random.range(0, 7)] = flow;
    end
    settle();

    $display("review: every ordered pair of oldest and next oldest way");
    victim_pairs(3);

    $display("review: a burst of one flow after its notification");
    flow = roomy_flow(1);
    track(4, 0, flow);
    write_register(4, 16'h0101, 48'd2);
    send(4, data_of(flow, 0, 64), 4);
    settle();
    items = '{data_of(flow, 0, 64), cnp_of(flow, 64), data_of(flow, 0, 64), data_of(flow, 0, 64),
              data_of(flow, 0, 64), data_of(flow, 0, 64), data_of(flow, 0, 64), data_of(flow, 0, 64)};
    idle = '{0, 0, 1, 3, 6, 10, 15, 21};
    burst_behind_readout(4, items, idle);
    write_register(4, 16'h0101, 48'd8);
    settle();

    $display("review: a way rewritten with a tag that shares no bits");
    set = quiet_set();
    found = 0;
    for (int i = 0; i < 200 && !found; i++) begin
      flow = flow_in_set(set);
      foreach (candidates_in_set[j]) begin
        if (!found && (tag_of(plain_key(flow)) & tag_of(plain_key(candidates_in_set[j]))) == 0) begin
          kept = candidates_in_set[j];
          replacement = flow;
          found = 1;
        end
      end
      candidates_in_set.push_back(flow);
    end
    if (!found) board.bench_error("no pair of tags without common bits");
    send(7, data_of(kept, 1), 4);
    for (int i = 0; i < 7; i++) begin
      full[i] = flow_in_set(set);
      send(7, data_of(full[i], 1), 30);
    end
    settle();
    send(7, cnp_of(replacement), 4);
    send(7, cnp_of(replacement), 30);
    for (int i = 0; i < 7; i++) send(7, data_of(full[i], 1), 30);
    send(7, data_of(flow_in_set(set), 1), 30);
    settle();

    $display("review: a steady slow flow, then a long gap");
    flow = roomy_flow(1);
    track(5, 0, flow);
    send(5, data_of(flow, 0, 64), 4);
    send(5, cnp_of(flow, 64), 20);
    for (int i = 0; i < 9; i++) send(5, data_of(flow, 0, 64), 100 + random.range(0, 2));
    send(5, data_of(flow, 0, 64), 1000);
    settle();
    write_register(0, 16'h0103, 48'h7, 0);
  endtask

  // Hold a case's records against its intent, as well as against the model
  function automatic void expect_cuts(string name, int from, bit [63:0] key, int count, frame cutter = null, int n = 0,
                                      frame notification = null);
    bit [127:0] found[$];
    flow_records(from, RECORD_CUT, key, found);
    foreach (found[i]) $display("%s: %s", name, record_text(found[i]));
    if (found.size() != count) begin
      board.error($sformatf("%s: %0d rate cuts, %0d expected", name, found.size(), count));
    end else if (cutter != null) begin
      if (found[count - 1][119:96] != stamp_of(cutter) || found[count - 1][71:64] != n
          || found[count - 1][95:72] != (stamp_of(cutter) - stamp_of(notification)) % (1 << 24)) begin
        board.error($sformatf("%s: last rate cut %s, expected time %0d, n %0d, latency %0d", name, record_text(found[count - 1]),
                              stamp_of(cutter), n, stamp_of(cutter) - stamp_of(notification)));
      end
    end
  endfunction

  task automatic set_cut_registers(bit [15:0] threshold, bit [7:0] minimum);
    write_register(0, 16'h0100, {32'h0, threshold});
    write_register(0, 16'h0101, {40'h0, minimum});
    settle();
  endtask

  // A notification granted in the slot after the data event that cuts starts a new notification
  task automatic case_notification_after_cut();
    flow_t flow;
    frame data[4];
    frame notification[2];
    frame late[2];
    int from;
    int first_bin;
    int last_bin;

    $display("cases: a notification in the slot after a rate cut");
    flow = roomy_flow(1);
    track(6, 0, flow);
    set_cut_registers(16'h0000, 8'd2);
    from = board.record_word_seen.size();
    data[0] = data_of(flow, 0, 64);
    send(6, data[0], 4);
    wait_accepted(data[0]);
    notification[0] = cnp_of(flow, 64);
    send_later(6, notification[0], data[0], 100);
    data[1] = data_of(flow, 0, 64);
    send_later(6, data[1], data[0], 200);
    data[2] = data_of(flow, 0, 64);
    send_later(6, data[2], data[0], 500);
    notification[1] = cnp_of(flow, 64);
    send_later(6, notification[1], data[0], 510);
    late[0] = data_of(flow, 0, 64);
    send_later(6, late[0], data[0], 700);
    late[1] = data_of(flow, 0, 64);
    send_later(6, late[1], data[0], 1000);

    // Hold the arbiter from after the third event until past the notification
    wait_accepted(data[1]);
    wait_core(30);
    block_grants(0, first_bin);
    wait_accepted(notification[1]);
    if (find_bin(first_bin, 255) >= 0) board.bench_error("cases: read-out ended before the notification was queued");
    wait_bin(first_bin, 255, last_bin);
    settle();
    expect_cuts("cut then notification", from, tracked_key(flow), 2, late[1], 2, notification[1]);
  endtask

  // Three data stamps whose gaps differ by exactly one count, on a port from a given receive edge
  task automatic plan_gaps(int port_index, longint base, output longint edges[3]);
    candidate best;
    longint stamps[3];
    bit found;
    best = board.preferred();
    found = 0;
    for (longint first = base; first < base + 60 && !found; first++) begin
      edges[0] = first;
      stamps[0] = predicted_stamp(best, port_index, first);
      edges[1] = first + 100;
      while (predicted_stamp(best, port_index, edges[1]) - stamps[0] < 200) edges[1]++;
      stamps[1] = predicted_stamp(best, port_index, edges[1]);
      edges[2] = edges[1] + 100;
      while (predicted_stamp(best, port_index, edges[2]) - stamps[1] < stamps[1] - stamps[0] + 1) edges[2]++;
      stamps[2] = predicted_stamp(best, port_index, edges[2]);
      found = stamps[2] - stamps[1] == stamps[1] - stamps[0] + 1 && alignments_agree(port_index, edges[0], edges[1], edges[2]);
    end
    if (!found) board.bench_error($sformatf("cases: no receive edges on port %0d give gaps one count apart", port_index));
  endtask

  // A threshold write granted one, two and three slots after data events at the threshold does not change their
  // decisions. Three flows on one port take the three distances in one read-out.
  task automatic case_threshold_after_decision();
    flow_t flows[3];
    frame data[3][4];
    frame notification[3];
    longint edges[3][3];
    longint base;
    int from;
    int first_bin;
    int last_bin;

    $display("cases: threshold written 3, 2 and 1 slots after data events at the threshold");
    for (int i = 0; i < 3; i++) begin
      flows[i] = roomy_flow(1);
      track(7, i, flows[i]);
    end
    set_cut_registers(16'h0100, 8'd2);
    from = board.record_word_seen.size();
    base = board.rx_edge_ps[7].size() + 8;
    for (int i = 0; i < 3; i++) plan_gaps(7, base + 10 * i, edges[i]);
    for (int i = 0; i < 2; i++) begin
      for (int j = 0; j < 3; j++) begin
        if (edges[i][j] + 4 > edges[i + 1][j]) board.bench_error("cases: planned frames of two flows overlap");
      end
    end

    // Two data events and a notification per flow, granted as they come
    for (int i = 0; i < 3; i++) begin
      data[i][0] = data_of(flows[i], 0, 64);
      send_at_edge(7, data[i][0], edges[i][0]);
    end
    for (int i = 0; i < 3; i++) begin
      notification[i] = cnp_of(flows[i], 64);
      send_at_edge(7, notification[i], edges[i][0] + 35);
    end
    for (int i = 0; i < 3; i++) begin
      data[i][1] = data_of(flows[i], 0, 64);
      send_at_edge(7, data[i][1], edges[i][1]);
    end

    // The deciding events and the write queue behind a read-out, so they take consecutive slots
    wait_core(30);
    block_grants(0, first_bin);
    for (int i = 0; i < 3; i++) begin
      data[i][2] = data_of(flows[i], 0, 64);
      send_at_edge(7, data[i][2], edges[i][2]);
    end
    send(7, builder.configuration(16'h0100, 48'h0, 64), 0);
    for (int i = 0; i < 3; i++) begin
      data[i][3] = data_of(flows[i], 0, 64);
      send_later(7, data[i][3], data[i][2], 210);
    end
    wait_accepted(data[2][3]);
    if (find_bin(first_bin, 255) >= 0) board.bench_error("cases: read-out ended before the threshold write was queued");
    wait_bin(first_bin, 255, last_bin);
    settle();
    for (int i = 0; i < 3; i++) begin
      $display("cases: stamps %0d %0d %0d %0d", stamp_of(data[i][0]), stamp_of(data[i][1]), stamp_of(data[i][2]), stamp_of(data[i][3]));
      if (stamp_of(data[i][2]) - stamp_of(data[i][1]) != stamp_of(data[i][1]) - stamp_of(data[i][0]) + 1) begin
        board.bench_error("cases: gaps are not one count apart");
      end
      expect_cuts($sformatf("threshold %0d slots later", 3 - i), from, tracked_key(flows[i]), 1, data[i][3], 3, notification[i]);
    end
  endtask

  // A new flow stamped before the last event of a full set's newest flow does not evict that flow
  task automatic case_victim_out_of_order();
    flow_t full[8];
    flow_t fresh;
    frame newer;
    frame older;
    bit [127:0] found[$];
    int set;
    int from;
    int first_bin;
    int last_bin;

    $display("cases: a victim chosen for a stamp older than the newest way");
    set = quiet_set();
    for (int i = 0; i < 8; i++) begin
      full[i] = flow_in_set(set);
      send(3, data_of(full[i], 1, 64), 20);
    end
    settle();
    from = board.record_word_seen.size();
    block_grants(0, first_bin);

    // The old stamp goes first on port 0, the newest way's event follows on port 1
    fresh = flow_in_set(set);
    older = data_of(fresh, 1, 64);
    send(0, older, 0);
    wait_accepted(older);
    newer = data_of(full[5], 1, 64);
    send_later(1, newer, older, 300);
    wait_accepted(newer);
    wait_core(20);
    if (find_bin(first_bin, 255) >= 0) board.bench_error("cases: read-out ended before the newest way's event was queued");
    wait_bin(first_bin, 255, last_bin);
    settle();
    set_evictions(from, set, found);
    foreach (found[i]) $display("cases: %s", record_text(found[i]));
    if (found.size() != 1 || found[0][95:72] != tag_of(plain_key(full[0])) || found[0][122:120] != 0) begin
      board.error($sformatf("cases: %0d evictions in set %0d, expected one of tag %06h from port 0", found.size(), set, tag_of(plain_key(full[0]))));
    end
  endtask

  // Receive edges of two ports whose frames every live alignment stamps alike
  task automatic plan_same_stamp(int first_port, longint first_base, int second_port, longint second_base,
                                 output longint edges[2]);
    candidate best;
    longint stamp;
    bit found;
    best = board.preferred();
    found = 0;
    for (longint first = first_base; first < first_base + 100 && !found; first++) begin
      stamp = predicted_stamp(best, first_port, first);
      for (longint second = second_base; second < second_base + 200 && !found; second++) begin
        if (predicted_stamp(best, second_port, second) != stamp) continue;
        found = 1;
        foreach (board.candidates[i]) begin
          if (board.candidates[i].alive
              && predicted_stamp(board.candidates[i], first_port, first) != predicted_stamp(board.candidates[i], second_port, second)) begin
            found = 0;
          end
        end
        if (found) edges = '{first, second};
      end
    end
    if (!found) board.bench_error($sformatf("cases: no receive edges on ports %0d and %0d give one stamp", first_port, second_port));
  endtask

  // A new flow stamped exactly at one way's last time, every other way of the full set being newer, evicts that
  // way and not the newest flow in way 0
  task automatic case_victim_at_stamp();
    flow_t full[8];
    flow_t fresh;
    frame at_stamp;
    frame arrival;
    frame newest;
    bit [127:0] found[$];
    longint edges[2];
    int set;
    int from;
    int first_bin;
    int last_bin;

    $display("cases: a victim chosen between a way seen at the stamp and newer ways");
    set = quiet_set();
    for (int i = 0; i < 8; i++) begin
      full[i] = flow_in_set(set);
      send(3, data_of(full[i], 1, 64), 20);
    end
    settle();
    from = board.record_word_seen.size();
    block_grants(0, first_bin);

    // Nine events ahead on port 4 keep the new flow's event behind the eight of port 5
    for (int i = 0; i < 9; i++) send(4, data_of(roomy_flow(0), 1, 64), 0);
    plan_same_stamp(5, board.rx_edge_ps[5].size() + 8, 4, board.rx_edge_ps[4].size() + 24, edges);
    fresh = flow_in_set(set);
    at_stamp = data_of(full[5], 1, 64);
    arrival = data_of(fresh, 1, 64);
    fork
      send_at_edge(5, at_stamp, edges[0]);
      send_at_edge(4, arrival, edges[1]);
    join

    // Touch the other seven ways after the stamp, way 0 last
    for (int i = 1; i < 8; i++) if (i != 5) send(5, data_of(full[i], 1, 64), 0);
    newest = data_of(full[0], 1, 64);
    send(5, newest, 0);
    arrival.after_serial = newest.serial;
    wait_accepted(newest);

    // Compare the stamps only now, because a frame takes its port when it ends
    foreach (board.candidates[i]) begin
      if (board.candidates[i].alive && board.stamp_of(board.candidates[i], at_stamp) != board.stamp_of(board.candidates[i], arrival)) begin
        board.bench_error($sformatf("cases: stamps %0d and %0d differ (%s)", board.stamp_of(board.candidates[i], at_stamp),
                                    board.stamp_of(board.candidates[i], arrival), board.candidates[i].name()));
      end
    end
    $display("cases: stamp %0d on ports 5 and 4", stamp_of(arrival));
    wait_core(20);
    if (find_bin(first_bin, 255) >= 0) board.bench_error("cases: read-out ended before the newest way's event was queued");
    wait_bin(first_bin, 255, last_bin);
    settle();
    set_evictions(from, set, found);
    foreach (found[i]) $display("cases: %s", record_text(found[i]));
    if (found.size() != 1 || found[0][95:72] != tag_of(plain_key(full[5])) || found[0][122:120] != 4) begin
      board.error($sformatf("cases: %0d evictions in set %0d, expected one of tag %06h from port 4", found.size(), set, tag_of(plain_key(full[5]))));
    end

    // Check that the newest flow kept its CE mark
    from = board.record_word_seen.size();
    send(5, cnp_of(full[0], 64), 4);
    settle();
    flow_records(from, RECORD_JOIN, plain_key(full[0]), found);
    if (found.size() != 1) board.error($sformatf("cases: the newest flow gave %0d joins, one expected", found.size()));
  endtask

  // Data stamped before the pending notification takes samples but gives no rate cut
  task automatic case_data_before_notification();
    flow_t flow;
    frame data[4];
    frame notification;
    int from;
    int first_bin;
    int last_bin;

    $display("cases: data stamped before a notification granted ahead of it");
    flow = roomy_flow(1);
    track(2, 2, flow);
    track(1, 1, flow);
    set_cut_registers(16'h0000, 8'd2);
    from = board.record_word_seen.size();
    data[0] = data_of(flow, 0, 64);
    send(2, data[0], 2);
    wait_accepted(data[0]);
    wait_core(40);
    block_grants(0, first_bin);

    // Five events ahead on port 2 let the notification on port 1 pass the two older data events
    for (int i = 0; i < 5; i++) send(2, data_of(roomy_flow(0), 1, 64), 0);
    data[1] = data_of(flow, 0, 64);
    send_later(2, data[1], data[0], 100);
    data[2] = data_of(flow, 0, 64);
    send_later(2, data[2], data[0], 300);
    notification = cnp_of(flow, 64);
    send_later(1, notification, data[0], 400);
    data[1].after_serial = notification.serial;
    data[3] = data_of(flow, 0, 64);
    send_later(2, data[3], data[0], 500);
    wait_accepted(data[3]);
    if (find_bin(first_bin, 255) >= 0) board.bench_error("cases: read-out ended before the notification was queued");
    wait_bin(first_bin, 255, last_bin);
    settle();
    expect_cuts("data before notification", from, tracked_key(flow), 1, data[3], 3, notification);
  endtask

  // Two new flows of one set granted A, B, B, A: the fourth event finds the first one's way
  task automatic case_retired_write();
    flow_t filler;
    flow_t first;
    flow_t second;
    frame items[$];
    int idle[$];
    bit [127:0] found[$];
    int set;
    int from;

    $display("cases: two new flows of one set in the order A, B, B, A");
    set = quiet_set();
    for (int i = 0; i < 6; i++) begin
      filler = flow_in_set(set);
      send(3, data_of(filler, 1, 64), 12);
    end
    settle();
    first = flow_in_set(set);
    second = flow_in_set(set);
    from = board.record_word_seen.size();
    items = '{data_of(first, 1, 64), data_of(second, 1, 64), cnp_of(second, 64), cnp_of(first, 64)};
    idle = '{0, 0, 0, 0};
    burst_behind_readout(3, items, idle);
    set_evictions(from, set, found);
    if (found.size() != 0) board.error($sformatf("cases: %0d evictions in set %0d, none expected", found.size(), set));
    flow_records(from, RECORD_JOIN, plain_key(first), found);
    if (found.size() != 1) board.error($sformatf("cases: flow A gave %0d joins, one expected", found.size()));
    flow_records(from, RECORD_JOIN, plain_key(second), found);
    if (found.size() != 1) board.error($sformatf("cases: flow B gave %0d joins, one expected", found.size()));
  endtask

  // A same-flow burst after a notification, the first event cutting and the rest in the following slots
  task automatic case_burst_after_cut();
    flow_t flow;
    frame items[$];
    int idle[$];
    int from;

    $display("cases: a burst whose first event cuts");
    flow = roomy_flow(1);
    track(6, 1, flow);
    set_cut_registers(16'h0000, 8'd2);
    send(6, data_of(flow, 0, 64), 2);
    send(6, cnp_of(flow, 64), 20);
    send(6, data_of(flow, 0, 64), 60);
    settle();
    from = board.record_word_seen.size();
    items = '{data_of(flow, 0, 64), data_of(flow, 0, 64), data_of(flow, 0, 64), data_of(flow, 0, 64), data_of(flow, 0, 64)};
    idle = '{0, 0, 0, 0, 0};
    burst_behind_readout(6, items, idle);
    expect_cuts("burst after cut", from, tracked_key(flow), 1);
  endtask

  // Stamps out of order, marks on tracked data and queue pairs of one host pair
  task automatic test_cases();
    flow_t flow;
    flow_t first;
    flow_t second;
    flow_t other;
    host_t left;
    host_t right;
    frame older;
    frame newer;
    frame items[$];
    longint done_before;
    int first_bin;
    int last_bin;

    start_up();
    $display("cases: CE and tracked on one frame");
    flow = roomy_flow(1);
    track(1, 0, flow);
    settle();
    send(1, data_of(flow, 0, 64), 2);
    send(1, data_of(flow, 1, 64), 20);
    send(1, cnp_of(flow, 64), 30);
    for (int i = 0; i < 10; i++) send(1, data_of(flow, 0, 64), 10 * (i + 1));
    settle();

    $display("cases: an older stamp granted after a newer one");
    flow = roomy_flow(1);
    track(2, 0, flow);
    track(3, 0, flow);
    write_register(3, 16'h0101, 48'd2);
    write_register(3, 16'h0100, 48'h1);
    send(3, cnp_of(flow, 64), 4);
    send(3, data_of(flow, 0, 64), 10);
    settle();
    block_grants(0, first_bin);
    done_before = board.frames_done[2];
    for (int i = 0; i < 5; i++) send(2, data_of(roomy_flow(0), 1, 64), 0);
    older = data_of(flow, 0, 64);
    send(2, older, 0);
    while (board.frames_done[2] < done_before + 6) @(posedge core_clk);
    newer = data_of(flow, 0, 64);
    send(3, newer, 2);
    older.after_serial = newer.serial;
    wait_bin(first_bin, 255, last_bin);
    send(3, data_of(flow, 0, 64), 400);
    settle();

    $display("cases: a notification older than the mark");
    flow = roomy_flow(1);
    track(2, 1, flow);
    track(3, 1, flow);
    settle();
    block_grants(0, first_bin);
    done_before = board.frames_done[2];
    for (int i = 0; i < 5; i++) send(2, data_of(roomy_flow(0), 1, 64), 0);
    older = cnp_of(flow, 64);
    send(2, older, 0);
    while (board.frames_done[2] < done_before + 6) @(posedge core_clk);
    newer = data_of(flow, 1, 64);
    send(3, newer, 2);
    older.after_serial = newer.serial;
    wait_bin(first_bin, 255, last_bin);
    send(3, cnp_of(flow, 64), 100);
    settle();
    write_register(3, 16'h0101, 48'd8);
    write_register(3, 16'h0100, 48'h100);
    settle();

    $display("cases: queue pairs between two hosts");
    first = roomy_flow(1);
    second = first;
    second.rp_qpn = 24'(random.word());
    second.np_qpn = 24'(random.word());
    other = first;
    other.rp_qpn = 24'(random.word());
    other.np_qpn = 24'(random.word());
    track(4, 0, first);
    track(4, 1, second);
    track(5, 0, first);
    track(5, 1, second);
    settle();
    send(4, data_of(first, 1), 4);
    send(4, data_of(second, 1), 4);
    send(4, data_of(other, 1), 4);
    settle();
    send(5, cnp_of(second), 4);
    send(5, cnp_of(other), 4);
    send(5, cnp_of(first), 4);
    settle();

    case_notification_after_cut();
    case_threshold_after_decision();
    case_victim_out_of_order();
    case_victim_at_stamp();
    case_data_before_notification();
    case_retired_write();
    case_burst_after_cut();
    set_cut_registers(16'h0100, 8'd8);
    write_register(0, 16'h0103, 48'h7, 0);
  endtask

  // Frames of a flow behind a tag and an optional second one, or untagged when outer is 0
  function automatic frame tagged_data(flow_t flow, bit ce, bit [15:0] outer, bit [15:0] inner = 0, int length = 0);
    return builder.data(flow.rp, flow.np, flow.np_qpn, ce, length, outer != 0, .tag_type(outer), .second_tag(inner));
  endfunction

  function automatic frame tagged_cnp(flow_t flow, bit [15:0] outer, bit [15:0] inner = 0, int length = 0);
    return builder.cnp(flow.np, flow.rp, flow.rp_qpn, length, outer != 0, .tag_type(outer), .second_tag(inner));
  endfunction

  function automatic frame tagged_write(bit [15:0] address, bit [47:0] value, bit [15:0] outer, bit [15:0] inner = 0,
                                        int length = 0, bit v6 = 0);
    return builder.configuration(address, value, length, v6, outer != 0, .tag_type(outer), .second_tag(inner));
  endfunction

  // A service-tag case and the records that its frames must give. Release 1.2 takes only 0x8100 for a tag, so it
  // must fail every positive case and pass every negative one. A case without a mark expects no join of its key,
  // and one without a cut minimum no rate cut. No join may carry the other key.
  typedef struct {
    string name;
    bit positive;
    int port;
    bit [63:0] key;
    bit [63:0] other_key;
    frame mark;
    frame notification;
    int cut_minimum;
    int ramp;
  } tag_case_t;

  tag_case_t tag_cases[$];
  frame tag_ramps[8][$];
  int tag_checked = 0;
  string tag_failures[$];

  function automatic void add_tag_case(string name, bit positive, int port_index, bit [63:0] key, bit [63:0] other_key,
                                       frame mark, frame notification, int cut_minimum = 0, int ramp = 0);
    tag_case_t item;
    item.name = name;
    item.positive = positive;
    item.port = port_index;
    item.key = key;
    item.other_key = other_key;
    item.mark = mark;
    item.notification = notification;
    item.cut_minimum = cut_minimum;
    item.ramp = ramp;
    tag_cases.push_back(item);
  endfunction

  // A marked data frame and its flow's notification, each with its own tags
  function automatic void send_tag_join(string name, bit positive, int port_index, flow_t flow, frame mark,
                                        frame notification, bit joins, bit tracked);
    send(port_index, mark, 2);
    send(port_index, notification, 6);
    add_tag_case(name, positive, port_index, tracked ? tracked_key(flow) : plain_key(flow),
                 tracked ? plain_key(flow) : tracked_key(flow), joins ? mark : null, notification);
  endfunction

  // Tracked data, a notification without a tag, then a ramp of data whose gaps grow by two cycles, all data behind
  // the given tag. The rate cut falls on the ramp frame that takes sample n.
  function automatic void send_tag_ramp(string name, bit positive, int port_index, flow_t flow, bit ce, bit [15:0] tag,
                                        int ramp, int count = 12, int cut_minimum = 8);
    frame mark;
    frame notification;
    frame item;
    mark = tagged_data(flow, ce, tag);
    send(port_index, mark, 2);
    notification = tagged_cnp(flow, 0);
    send(port_index, notification, 4);
    tag_ramps[ramp].delete();
    for (int i = 0; i < count; i++) begin
      item = tagged_data(flow, 0, tag);
      send(port_index, item, 2 * i + 3);
      tag_ramps[ramp].push_back(item);
    end
    add_tag_case(name, positive, port_index, tracked_key(flow), plain_key(flow), ce ? mark : null, notification,
                 cut_minimum, ramp);
  endfunction

  // Whether one alignment of stamps gives a record's time and latency from its two frames
  function automatic bit stamps_fit(bit [127:0] word, frame later, frame earlier);
    bit [23:0] late_stamp;
    bit [23:0] early_stamp;
    foreach (board.candidates[i]) begin
      late_stamp = board.stamp_of(board.candidates[i], later);
      early_stamp = board.stamp_of(board.candidates[i], earlier);
      if (word[119:96] == late_stamp && word[95:72] == late_stamp - early_stamp) return 1;
    end
    return 0;
  endfunction

  // Hold a case against the records seen since an index, and name the first thing that is wrong
  function automatic string tag_case_problem(tag_case_t item, int from);
    bit [127:0] joins[$];
    bit [127:0] others[$];
    bit [127:0] cuts[$];
    frame cutter;
    int n;

    // Check the joins
    flow_records(from, RECORD_JOIN, item.key, joins);
    flow_records(from, RECORD_JOIN, item.other_key, others);
    if (others.size() != 0) return $sformatf("%0d joins with key %016h, none expected", others.size(), item.other_key);
    if (item.mark == null && joins.size() != 0) return $sformatf("%0d joins, none expected", joins.size());
    if (item.mark != null) begin
      if (joins.size() != 1) return $sformatf("%0d joins with key %016h, one expected", joins.size(), item.key);
      if (joins[0][122:120] != item.port) return $sformatf("join on port %0d", joins[0][122:120]);
      if (!stamps_fit(joins[0], item.notification, item.mark)) return $sformatf("%s not from the frames' stamps", record_text(joins[0]));
    end

    // Check the rate cut
    flow_records(from, RECORD_CUT, item.key, cuts);
    if (item.cut_minimum == 0) return cuts.size() == 0 ? "" : $sformatf("%0d rate cuts, none expected", cuts.size());
    if (cuts.size() != 1) return $sformatf("%0d rate cuts, one expected", cuts.size());
    n = cuts[0][71:64];
    if (n < item.cut_minimum || n > tag_ramps[item.ramp].size()) begin
      return $sformatf("rate cut at n %0d, expected %0d to %0d", n, item.cut_minimum, tag_ramps[item.ramp].size());
    end
    cutter = tag_ramps[item.ramp][n - 1];
    if (cuts[0][122:120] != item.port) return $sformatf("rate cut on port %0d", cuts[0][122:120]);
    if (!stamps_fit(cuts[0], cutter, item.notification)) return $sformatf("%s not from the frames' stamps", record_text(cuts[0]));
    return "";
  endfunction

  // Wait until the drivers are idle and no record has come for a while. The model's open expectations are not
  // awaited, because on release 1.2 the positive cases leave some of them open for good.
  task automatic await_records(int quiet_cycles = 200);
    int seen;
    int quiet;
    wait_sent();
    seen = board.records_seen;
    quiet = 0;
    while (quiet < quiet_cycles) begin
      wait_core(8);
      quiet = board.records_seen == seen ? quiet + 8 : 0;
      seen = board.records_seen;
    end
  endtask

  // Judge the cases sent since an index. A failed case is counted once at the end of the test, so a run on
  // release 1.2 reaches and reports every case before the error limit.
  function automatic void judge_tag_cases(int from);
    string problem;
    string verdict;
    foreach (tag_cases[i]) begin
      problem = tag_case_problem(tag_cases[i], from);
      verdict = "PASS";
      if (problem != "") begin
        verdict = {"FAIL, ", problem};
        tag_failures.push_back(tag_cases[i].name);
      end
      $display("service_tag: case %s %s %s", tag_cases[i].name, tag_cases[i].positive ? "positive" : "negative", verdict);
      tag_checked++;
    end
    tag_cases.delete();
  endfunction

  // Service tags (0x88A8) on every kind of frame, their shortest lengths, two tags and near Ethertypes
  task automatic test_service_tag();
    flow_t flow;
    bit [15:0] outer;
    bit [15:0] inner;
    bit [15:0] near[3];
    string row;
    int shortest;
    int entry;
    int from;

    start_up();
    from = board.record_word_seen.size();

    $display("service_tag: tracked data behind service tags on ports 1 to 4");
    for (int i = 0; i < 4; i++) begin
      row = i >= 2 ? "ipv6" : "ipv4";
      flow = roomy_flow(1, i >= 2);
      track(i + 1, 0, flow);
      if (i % 2 == 0) send_tag_ramp({row, "_tracked_data"}, 1, i + 1, flow, 0, SERVICE_TAG, i);
      else send_tag_ramp({row, "_ce_tracked_data"}, 1, i + 1, flow, 1, SERVICE_TAG, i);
    end

    $display("service_tag: marks and notifications behind service tags on port 5");
    for (int v6 = 0; v6 < 2; v6++) begin
      flow = roomy_flow(0, v6);
      send_tag_join($sformatf("%s_ce_data", v6 ? "ipv6" : "ipv4"), 1, 5, flow, tagged_data(flow, 1, SERVICE_TAG),
                    tagged_cnp(flow, 0), 1, 0);
    end
    flow = roomy_flow(0);
    send_tag_join("cnp_after_untagged_mark", 1, 5, flow, tagged_data(flow, 1, 0), tagged_cnp(flow, SERVICE_TAG), 1, 0);
    flow = roomy_flow(1, 1);
    track(5, 0, flow);
    send_tag_join("cnp_after_customer_tag_mark", 1, 5, flow, tagged_data(flow, 1, CUSTOMER_TAG),
                  tagged_cnp(flow, SERVICE_TAG), 1, 1);

    $display("service_tag: filter entry 2 of port 7 written by service-tagged frames");
    flow = roomy_flow(1);
    send(7, tagged_write(16'h0008, {16'h0, host_fold(flow.rp)}, SERVICE_TAG), 2);
    send(7, tagged_write(16'h0009, {16'h0, host_fold(flow.np)}, SERVICE_TAG, 0, 0, 1), 2);
    send(7, tagged_write(16'h000A, {flow.rp_qpn, flow.np_qpn}, SERVICE_TAG, 0, 120), 2);
    send(7, tagged_write(16'h000B, 48'h1, SERVICE_TAG, 0, 0, 1), 2);
    send_tag_join("filter_write", 1, 7, flow, data_of(flow, 1), cnp_of(flow), 1, 1);

    // A configuration frame behind two tags would enable its entry
    $display("service_tag: two tags on port 6");
    for (int pair = 0; pair < 4; pair++) begin
      outer = pair < 2 ? SERVICE_TAG : CUSTOMER_TAG;
      inner = pair % 2 ? CUSTOMER_TAG : SERVICE_TAG;
      flow = roomy_flow(0, pair % 2);
      send_tag_join($sformatf("tags_%04h_%04h_data", outer, inner), 0, 6, flow, tagged_data(flow, 1, outer, inner),
                    cnp_of(flow), 0, 0);
      flow = roomy_flow(1);
      track(6, pair, flow, 0);
      send(6, tagged_write(16'(4 * pair + 3), 48'h1, outer, inner), 2);
      send_tag_join($sformatf("tags_%04h_%04h_config", outer, inner), 0, 6, flow, data_of(flow, 1), cnp_of(flow), 1, 0);
    end

    // The shortest configuration frame enables its entry, and the one a byte shorter would disable it
    $display("service_tag: shortest service-tagged frames on port 0 and one byte less");
    for (int v6 = 0; v6 < 2; v6++) begin
      row = v6 ? "ipv6" : "ipv4";
      for (int shorter = 0; shorter < 2; shorter++) begin
        shortest = v6 ? 78 : 58;
        flow = roomy_flow(0, v6);
        send_tag_join($sformatf("%s_data_%0d_bytes", row, shortest - shorter), !shorter, 0, flow,
                      tagged_data(flow, 1, SERVICE_TAG, 0, shortest - shorter), cnp_of(flow), !shorter, 0);
        flow = roomy_flow(0, v6);
        send_tag_join($sformatf("%s_cnp_%0d_bytes", row, shortest - shorter), !shorter, 0, flow, data_of(flow, 1),
                      tagged_cnp(flow, SERVICE_TAG, 0, shortest - shorter), !shorter, 0);

        shortest = v6 ? 86 : 66;
        entry = 2 * v6 + shorter;
        flow = roomy_flow(1);
        track(0, entry, flow, shorter);
        send(0, tagged_write(16'(4 * entry + 3), {47'h0, !shorter}, SERVICE_TAG, 0, shortest - shorter, v6), 2);
        send_tag_join($sformatf("%s_config_%0d_bytes", row, shortest - shorter), !shorter, 0, flow, data_of(flow, 1),
                      cnp_of(flow), 1, 1);
      end
    end

    $display("service_tag: Ethertypes near the service tag on port 0");
    near = '{16'h88A9, 16'h89A8, 16'h9100};
    foreach (near[i]) begin
      flow = roomy_flow(0, i == 1);
      send_tag_join($sformatf("ethertype_%04h", near[i]), 0, 0, flow, tagged_data(flow, 1, near[i]), cnp_of(flow), 0, 0);
    end
    await_records();
    judge_tag_cases(from);

    // The minimum of 10 moves the rate cut from sample 8 to sample 10
    $display("service_tag: cut minimum written by a service-tagged frame on port 1");
    from = board.record_word_seen.size();
    flow = roomy_flow(1);
    track(1, 1, flow);
    send(1, tagged_write(16'h0101, 48'd10, SERVICE_TAG, 0, 0, 1), 2);
    send_tag_ramp("top_register_write", 1, 1, flow, 0, 0, 4, 14, 10);
    write_register(1, 16'h0101, 48'd8);
    await_records();
    judge_tag_cases(from);

    $display("service_tag: %0d cases checked, %0d failed", tag_checked, tag_failures.size());
    if (tag_failures.size() > 0) board.error($sformatf("service_tag: %0d of %0d cases failed", tag_failures.size(), tag_checked));
    write_register(0, 16'h0103, 48'h7, 0);
  endtask

  // Full-count runs of the scrub step. An entry is idle only 2^23 cycles after its last event, so the entries of
  // every case are made at start-up and are idle when the scrubber's third round reaches their sets. The receive
  // clocks stand still through the long stretches without traffic, which would cost most of the run otherwise.

  function automatic longint edge_now();
    return board.core_edge_ps.size() - 1;
  endfunction

  // Time of a core edge, extrapolated for one still to come
  function automatic longint edge_time_ps(longint index);
    longint last;
    last = board.core_edge_ps.size() - 1;
    if (index <= last) return board.core_edge_ps[index];
    return board.core_edge_ps[last] + longint'(real'(index - last) * 2.0 * core_half_fs / 1000.0);
  endfunction

  task automatic wait_edge(longint index);
    if (index - edge_now() > 200) #(real'(index - edge_now() - 100) * 2.0 * core_half_fs / 1.0e6);
    while (edge_now() < index) @(posedge core_clk);
  endtask

  task automatic pause_receive();
    wait_sent();
    wait_core(200);
    receive_paused = 1;
    #5;
  endtask

  // Restart the receive clocks and let the partitions' time count settle before any frame
  task automatic resume_receive();
    receive_paused = 0;
    wait_core(40);
  endtask

  // Run without traffic until a core edge, the receive clocks stopped on the way
  task automatic idle_until(longint index);
    longint remaining;
    real period_ns;
    period_ns = 2.0 * core_half_fs / 1.0e6;
    pause_receive();
    remaining = index - 3000 - edge_now();
    while (remaining > 0) begin
      #(real'(remaining > 1_000_000 ? 1_000_000 : remaining) * period_ns);
      remaining = index - 3000 - edge_now();
      $display("scrub: idle at core edge %0d, time count about %0d", edge_now(), board.edges_since_release);
    end
    resume_receive();
    wait_edge(index - 2000);
  endtask

  function automatic flow_t tracked_flow_in_set(int set);
    flow_t flow;
    do flow = make_flow(); while (set_of(tracked_key(flow)) != set);
    return flow;
  endfunction

  // Empty set whose rank 0 is a given physical way, away from the sets in use
  function automatic int free_set_of_way(int way, int low = 128);
    for (int set = low; set < 256; set++) begin
      if (set_load[set] == 0 && rank_base(set) == way) begin
        set_load[set] = 8;
        return set;
      end
    end
    board.bench_error($sformatf("no free set starts at physical way %0d", way));
    return 255;
  endfunction

  // Step of the third round that checks a rank of a set
  function automatic longint round_two_step(int set, int rank);
    return 2 * STEPS_PER_ROUND + 8 * set + rank;
  endfunction

  function automatic int find_record(int from, bit [3:0] kind, int set, bit [23:0] tag);
    for (int i = from; i < board.record_word_seen.size(); i++) begin
      if (board.record_word_seen[i][127:124] == kind && board.record_word_seen[i][71:64] == set
          && board.record_word_seen[i][95:72] == tag) return i;
    end
    return -1;
  endfunction

  // Where the scrubber stands: record edge of an event granted in a step's start cycle, and the step's time,
  // both from the eviction of one step that ran on time with nothing near it
  longint calibration_step = -1;
  longint calibration_edge;
  bit [23:0] calibration_time;
  longint readout_latency = 60;

  function automatic longint start_record_edge(longint step);
    return calibration_edge + 5 + (step - calibration_step) * STEP_INTERVAL;
  endfunction

  function automatic bit [23:0] start_time(longint step);
    return calibration_time + 24'((step - calibration_step) * STEP_INTERVAL);
  endfunction

  // Armed flows alone at rank 0 of their sets, by physical way, whose notifications fill bursts with joins
  flow_t pads[8][$];
  flow_t used_pads[$];

  task automatic make_pads(int per_way);
    flow_t flow;
    for (int way = 0; way < 8; way++) begin
      for (int i = 0; i < per_way; i++) begin
        flow = flow_in_set(free_set_of_way(way));
        pads[way].push_back(flow);
        send(1 + (i % 7), data_of(flow, 1, 64), 2);
      end
    end
    settle(6000);
  endtask

  // Armed flow of any physical way but one, taken from the fullest way
  function automatic flow_t take_pad(int avoid_way);
    flow_t flow;
    int way;
    way = -1;
    for (int w = 0; w < 8; w++) begin
      if (w != avoid_way && (way < 0 || pads[w].size() > pads[way].size())) way = w;
    end
    if (pads[way].size() == 0) begin
      board.bench_error($sformatf("no armed flow left outside physical way %0d", avoid_way));
      return make_flow();
    end
    flow = pads[way].pop_front();
    used_pads.push_back(flow);
    return flow;
  endfunction

  // Armed flow of one physical way
  function automatic flow_t take_way_pad(int way);
    flow_t flow;
    if (pads[way].size() == 0) begin
      board.bench_error($sformatf("no armed flow left in physical way %0d", way));
      return make_flow();
    end
    flow = pads[way].pop_front();
    used_pads.push_back(flow);
    return flow;
  endfunction

  // Mark every flow of the pool again, since a mark older than 2^20 counts has expired
  task automatic arm_all_pads();
    int count;
    count = 0;
    for (int way = 0; way < 8; way++) begin
      foreach (pads[way][i]) begin
        send(1 + count % 7, data_of(pads[way][i], 1, 64), 2);
        count++;
      end
    end
    settle(6000);
  endtask

  // Mark the used flows again and return them to their ways
  task automatic rearm_pads();
    while (used_pads.size() > 0) begin
      flow_t flow;
      flow = used_pads.pop_front();
      send(1 + used_pads.size() % 7, data_of(flow, 1, 64), 2);
      pads[physical_way(set_of(plain_key(flow)), 0)].push_back(flow);
    end
    settle(6000);
  endtask

  // Joins of a burst granted back to back from the slot after a read-out's last bin, whose record left at
  // `last_bin_edge`, that left at the record edges of their slots. The items from `skip_from` on give no join.
  function automatic int joins_in_place(int port_index, int from, longint last_bin_edge, int items, int skip_from, int skip_count);
    int found;
    longint planned;
    found = 0;
    for (int i = 0; i < items; i++) begin
      if (i >= skip_from && i < skip_from + skip_count) continue;
      planned = last_bin_edge + 2 * (i + 1);
      for (int r = from; r < board.record_word_seen.size(); r++) begin
        if (board.record_word_seen[r][127:124] == RECORD_JOIN && board.record_word_seen[r][122:120] == port_index
            && board.record_edge[r] == planned) found++;
      end
    end
    return found;
  endfunction

  // Queue frames on one port behind a histogram read-out, so that they are granted back to back after its last bin
  // and item `anchor` of the list takes the slot whose record would leave at `anchor_edge`. Joins of armed flows
  // outside physical way `pad_way` fill the slots before the list and three after it, and their records prove the
  // places.
  task automatic place_burst(int port_index, frame items[$], int anchor, longint anchor_edge, int pad_way,
                             longint place_step, int place_after, output frame burst[$], output int first_index);
    frame item;
    int first_bin;
    int pad_count;
    int bin_zero;
    longint send_edge;
    longint late_start;
    int checked;

    // Time the read-out from the latency measured before
    pad_count = 12;
    send_edge = anchor_edge - 510 - 2 * (pad_count + 1 + anchor) - readout_latency;
    if (send_edge < edge_now() + 4) board.bench_error($sformatf("burst on port %0d planned %0d edges too late", port_index, edge_now() + 4 - send_edge));
    wait_edge(send_edge);
    block_grants(0, first_bin, 3'b001);
    bin_zero = first_bin;
    readout_latency = board.record_edge[bin_zero] - send_edge;
    pad_count = int'((anchor_edge - board.record_edge[bin_zero] - 510) / 2) - 1 - anchor;
    if ((anchor_edge - board.record_edge[bin_zero]) % 2 != 0 || pad_count < 1 || pad_count > 40) begin
      board.bench_error($sformatf("burst on port %0d: read-out began at record edge %0d, %0d joins would be needed", port_index,
                                  board.record_edge[bin_zero], pad_count));
      if (pad_count < 1) pad_count = 1;
      if (pad_count > 40) pad_count = 40;
    end

    // Fill the buffer with 14 of its 18 events, then send the rest from just before the last bin, so the buffer
    // never overflows and never runs dry
    burst.delete();
    for (int i = 0; i < pad_count; i++) burst.push_back(cnp_of(take_pad(pad_way), 64));
    first_index = burst.size();
    foreach (items[i]) burst.push_back(items[i]);
    for (int i = 0; i < 3; i++) burst.push_back(cnp_of(take_pad(pad_way), 64));
    late_start = edge_time_ps(board.record_edge[bin_zero] + 490);
    foreach (burst[i]) begin
      if (i == 14) burst[i].start_ps = late_start;
      send(port_index, burst[i], 0);
    end

    // Apply the step to the model after the frame granted just before its start
    if (place_step >= 0 && first_index + place_after < 0) begin
      board.bench_error($sformatf("burst on port %0d has no frame %0d slots before its list", port_index, -place_after));
    end else if (place_step >= 0) begin
      board.place_check(place_step, burst[first_index + place_after].serial);
      burst[first_index + place_after + 1].after_check = place_step;
    end
    wait_sent();
    settle(6000);

    // Check each join's place in the burst
    checked = joins_in_place(port_index, bin_zero, board.record_edge[bin_zero] + 510, burst.size(), first_index, items.size());
    if (checked != burst.size() - items.size()) begin
      board.error($sformatf("burst on port %0d: %0d of %0d joins left at their planned record edges", port_index, checked,
                            burst.size() - items.size()));
    end
  endtask

  // Idle flows of the cases, tracked where a probe needs to see a pending notification
  typedef struct {
    string name;
    int set;
    int port;
    flow_t flow;
    bit tracked;
  } scrub_case_t;

  scrub_case_t scrub_cases[$];

  function automatic bit [63:0] case_key(scrub_case_t item);
    return item.tracked ? tracked_key(item.flow) : plain_key(item.flow);
  endfunction

  function automatic int case_index(string name);
    foreach (scrub_cases[i]) if (scrub_cases[i].name == name) return i;
    board.bench_error($sformatf("no scrub case %s", name));
    return 0;
  endfunction

  // Make one case's idle flow at rank 0 of its set, tracked on its port through the next free filter entry
  int filter_used[8];

  task automatic add_scrub_case(string name, int set, int port_index, bit tracked);
    scrub_case_t item;
    item.name = name;
    item.set = set;
    item.port = port_index;
    item.tracked = tracked;
    set_load[set] = 8;
    if (tracked) begin
      item.flow = tracked_flow_in_set(set);
      if (filter_used[port_index] >= 4) board.bench_error($sformatf("port %0d has no free filter entry", port_index));
      track(port_index, filter_used[port_index], item.flow);
      filter_used[port_index]++;
    end else begin
      item.flow = flow_in_set(set);
    end
    send(port_index, data_of(item.flow, 1, 64), 40);
    scrub_cases.push_back(item);
  endtask

  // Probe a tracked flow after its step: a notification and three data events with growing gaps. With a threshold
  // of 0 and two samples, a flow that the notification finds absent or fresh cuts at n = 2, one that still holds its
  // old last time takes a first gap of 65,535 and does not.
  task automatic probe_flow(scrub_case_t item);
    send(item.port, cnp_of(item.flow, 64), 0);
    send(item.port, data_of(item.flow, 0, 64), 20);
    send(item.port, data_of(item.flow, 0, 64), 60);
    send(item.port, data_of(item.flow, 0, 64), 150);
  endtask

  function automatic int count_set_records(int from, bit [3:0] kind, int set, bit [63:0] key = 0);
    int total;
    total = 0;
    for (int i = from; i < board.record_word_seen.size(); i++) begin
      if (board.record_word_seen[i][127:124] != kind) continue;
      if (kind == RECORD_EVICTION && board.record_word_seen[i][71:64] == set) total++;
      if (kind != RECORD_EVICTION && board.record_word_seen[i][63:0] == key) total++;
    end
    return total;
  endfunction

  // Check a step's eviction against its start: time t_s of the start, and written four cycles after it
  function automatic void check_on_time(string name, int from, longint step, scrub_case_t item, int late = 0, bit at_once = 1);
    int index;
    index = find_record(from, RECORD_EVICTION, item.set, tag_of(case_key(item)));
    if (index < 0) begin
      board.error($sformatf("%s: no eviction of set %0d", name, item.set));
      return;
    end
    $display("%s: %s at record edge %0d, start's edge %0d", name, record_text(board.record_word_seen[index]),
             board.record_edge[index], start_record_edge(step));
    if (board.record_word_seen[index][119:96] != start_time(step) + 24'(late)) begin
      board.error($sformatf("%s: eviction time %0d, step %0d starts at %0d", name, board.record_word_seen[index][119:96], step,
                            start_time(step)));
    end
    if (at_once && late == 0 && board.record_edge[index] != start_record_edge(step) - 5) begin
      board.error($sformatf("%s: eviction left at record edge %0d, %0d expected four cycles after the start", name,
                            board.record_edge[index], start_record_edge(step) - 5));
    end
  endfunction

  // Calibrate on the first step of the third round that finds an idle entry with nothing near it
  task automatic scrub_calibrate(scrub_case_t item);
    longint step;
    int from;
    int index;
    int first_bin;
    longint send_edge;
    step = round_two_step(item.set, 0);
    from = board.record_word_seen.size();
    wait_edge(board.step_edge(step) + 200);
    settle(6000);
    index = find_record(from, RECORD_EVICTION, item.set, tag_of(case_key(item)));
    if (index < 0) begin
      board.error($sformatf("scrub: the calibration step %0d evicted nothing", step));
      calibration_step = step;
      calibration_edge = board.step_edge(step) + 6;
      calibration_time = 24'(board.step_count(step));
      return;
    end
    calibration_step = step;
    calibration_edge = board.record_edge[index];
    calibration_time = board.record_word_seen[index][119:96];
    $display("scrub: step %0d evicted %s at record edge %0d, %0d edges after the scheduled start (time %0d scheduled)", step,
             record_text(board.record_word_seen[index]), calibration_edge, calibration_edge - board.step_edge(step),
             board.step_count(step));

    // Measure how long a read-out takes from its command to its first record
    send_edge = edge_now() + 10;
    wait_edge(send_edge);
    block_grants(0, first_bin, 3'b001);
    readout_latency = board.record_edge[first_bin] - send_edge;
    settle(6000);
    $display("scrub: a read-out's first bin leaves %0d edges after its command", readout_latency);
  endtask

  // TB9: each of the three slots granted just before the step writes its set, one of them with the form's event.
  // The idle flow's notification follows in slot c + 2 * (slot_back - 1), while those writes are still in flight, so
  // the step's invalidation is seen at each of its ranks among them.
  task automatic case_events_before_step(int form, int slot_back);
    scrub_case_t item;
    flow_t others[2];
    flow_t fresh;
    frame items[$];
    frame burst[$];
    int first_index;
    int from;
    int other;
    longint step;
    string name;

    item = scrub_cases[case_index($sformatf("TB9 form %0d slot -%0d", form, 2 * slot_back))];
    name = $sformatf("TB9 form %0d, slot c-%0d", form, 2 * slot_back);
    step = round_two_step(item.set, 0);
    wait_edge(board.step_edge(step) - 2600);
    resume_receive();
    from = board.record_word_seen.size();
    for (int i = 0; i < 2; i++) begin
      others[i] = flow_in_set(item.set);
      send(item.port, data_of(others[i], 1, 64), 4);
    end
    fresh = flow_in_set(item.set);
    settle(6000);

    // Slots c-6, c-4 and c-2, the form's event in slot c - 2 * slot_back
    other = 0;
    for (int i = 0; i < 3; i++) begin
      if (i == 3 - slot_back) begin
        case (form)
          1: items.push_back(data_of(item.flow, 0, 64));
          2: items.push_back(cnp_of(item.flow, 64));
          default: items.push_back(data_of(fresh, 1, 64));
        endcase
      end else begin
        items.push_back(cnp_of(others[other], 64));
        other++;
      end
    end
    for (int i = 1; i < slot_back; i++) items.push_back(cnp_of(take_pad(physical_way(item.set, 0)), 64));
    items.push_back(cnp_of(item.flow, 64));
    place_burst(item.port, items, 0, start_record_edge(step) - 6, physical_way(item.set, 0), step, 2, burst, first_index);

    if (form == 1) begin
      if (count_set_records(from, RECORD_EVICTION, item.set) != 0) board.error($sformatf("%s: the refreshed way was evicted", name));
    end else begin
      check_on_time(name, from, step, item);
    end
    probe_flow(item);
    if (form == 3) send(item.port, cnp_of(fresh, 64), 10);
    settle(6000);
    if (form != 1 && count_set_records(from, RECORD_CUT, item.set, case_key(item)) != 1) begin
      board.error($sformatf("%s: the probe of the evicted flow gave %0d rate cuts, one expected", name,
                            count_set_records(from, RECORD_CUT, item.set, case_key(item))));
    end
    $display("%s: %0d evictions in set %0d, %0d rate cuts of the probe", name, count_set_records(from, RECORD_EVICTION, item.set),
             item.set, count_set_records(from, RECORD_CUT, item.set, case_key(item)));
    rearm_pads();
    pause_receive();
  endtask

  // TB10: the idle flow's next event granted in a slot from the step's start on, or a new flow of the set that
  // takes the way in the start slot while the rest of the set is full
  task automatic case_event_after_step(int slot_ahead, bit new_flow);
    scrub_case_t item;
    flow_t others[7];
    flow_t fresh;
    frame items[$];
    frame burst[$];
    int first_index;
    int from;
    int evictions;
    longint step;
    string name;

    if (new_flow) begin
      item = scrub_cases[case_index("TB10 new flow")];
      name = "TB10, new flow in slot c";
    end else begin
      item = scrub_cases[case_index($sformatf("TB10 slot +%0d", 2 * slot_ahead))];
      name = $sformatf("TB10, slot c+%0d", 2 * slot_ahead);
    end
    step = round_two_step(item.set, 0);
    wait_edge(board.step_edge(step) - 2600);
    resume_receive();
    from = board.record_word_seen.size();
    if (new_flow) begin
      for (int i = 0; i < 7; i++) begin
        others[i] = flow_in_set(item.set);
        send(item.port, data_of(others[i], 1, 64), 4);
      end
      fresh = flow_in_set(item.set);
      items.push_back(data_of(fresh, 1, 64));
    end else begin
      items.push_back(cnp_of(item.flow, 64));
    end
    settle(6000);
    place_burst(item.port, items, 0, start_record_edge(step) + 2 * slot_ahead, physical_way(item.set, 0), step,
                -1 - slot_ahead, burst, first_index);
    check_on_time(name, from, step, item);
    evictions = count_set_records(from, RECORD_EVICTION, item.set);
    if (evictions != 1) board.error($sformatf("%s: %0d evictions in set %0d before the probe, exactly one expected", name, evictions, item.set));
    if (new_flow) send(item.port, cnp_of(fresh, 64), 10);
    probe_flow(item);
    settle(6000);
    if (new_flow && count_set_records(from, RECORD_JOIN, item.set, plain_key(fresh)) != 1) begin
      board.error($sformatf("%s: the new flow lost its entry", name));
    end
    if (count_set_records(from, RECORD_CUT, item.set, case_key(item)) != 1) begin
      board.error($sformatf("%s: the probe gave %0d rate cuts, one expected", name, count_set_records(from, RECORD_CUT, item.set, case_key(item))));
    end
    $display("%s: %0d evictions in set %0d, %0d rate cuts of the probe", name, count_set_records(from, RECORD_EVICTION, item.set),
             item.set, count_set_records(from, RECORD_CUT, item.set, case_key(item)));
    rearm_pads();
    pause_receive();
  endtask

  // Saturate physical way w from two ports, one key alone at rank 0 of its own set on each, both armed. The keys'
  // notifications and marks alternate, nine frames in every 25 receive cycles on each port, after `lead` frames
  // that each port sends at once.
  task automatic saturate_way(flow_t flows[2], int ports[2], int count, int lead, longint start_ps = 0);
    int spacing[9];
    frame item;
    spacing = '{3, 3, 3, 3, 3, 3, 3, 2, 2};
    for (int p = 0; p < 2; p++) begin
      for (int i = 0; i < count; i++) begin
        item = i % 2 == 0 ? cnp_of(flows[p], 64) : data_of(flows[p], 1, 64);
        if (i == 0) item.start_ps = start_ps;
        send(ports[p], item, i < lead ? 0 : spacing[i % 9] - 2);
      end
    end
  endtask

  // Slots without an event among the joins of a saturated two-port window, as core edges of the join after each
  function automatic void lost_between(int from, bit [63:0] keys[2], ref longint positions[$]);
    int first;
    int last;
    first = -1;
    last = -1;
    for (int i = from; i < board.record_word_seen.size(); i++) begin
      if (board.record_word_seen[i][127:124] != RECORD_JOIN) continue;
      if (board.record_word_seen[i][63:0] != keys[0] && board.record_word_seen[i][63:0] != keys[1]) continue;
      if (first < 0) first = i;
      last = i;
    end
    positions.delete();
    if (first >= 0) place_lost_slots(first, last, positions);
  endfunction

  // TB13: every event writes the idle way's physical way, from before its step's start (busy before the read) or
  // from just after its read (busy after it). The step takes one scrub slot or one empty slot, no other slot goes.
  task automatic case_one_way(bit after_read);
    scrub_case_t item;
    flow_t flows[2];
    int ports[2];
    bit [63:0] keys[2];
    frame items[$];
    frame burst[$];
    int first_index;
    int from;
    int way;
    int pad_way;
    int first_bin;
    longint step;
    longint positions[$];
    longint expected_edge;
    string name;

    item = scrub_cases[case_index(after_read ? "TB13 after read" : "TB13 before read")];
    name = after_read ? "TB13, busy after the read" : "TB13, busy before the read";
    step = round_two_step(item.set, 0);
    way = physical_way(item.set, 0);
    pad_way = way;
    ports = '{1, 2};
    for (int p = 0; p < 2; p++) begin
      flows[p] = flow_in_set(free_set_of_way(way));
      keys[p] = plain_key(flows[p]);
    end
    wait_edge(board.step_edge(step) - 2600);
    resume_receive();
    for (int p = 0; p < 2; p++) send(ports[p], data_of(flows[p], 1, 64), 4);
    settle(6000);
    from = board.record_word_seen.size();
    board.step_slip = 140;

    if (!after_read) begin
      // Saturate from about 200 cycles before the start until about 400 after it
      wait_edge(board.step_edge(step) - 260);
      saturate_way(flows, ports, 160, 8);
      expected_edge = start_record_edge(step) + 128 + 4;
    end else begin
      // Joins of another way on both ports first, as many on each, so the way's first write lands at c + 5
      int pads_each;
      longint send_edge;
      send_edge = start_record_edge(step) - 4 - 510 - 2 * 12 - readout_latency;
      wait_edge(send_edge);
      block_grants(0, first_bin, 3'b001);
      pads_each = int'((start_record_edge(step) - 4 - board.record_edge[first_bin] - 510 - 2) / 4);
      if (pads_each < 1 || pads_each > 8) begin
        board.bench_error($sformatf("%s: read-out began at record edge %0d, %0d joins per port would be needed", name,
                                    board.record_edge[first_bin], pads_each));
        pads_each = pads_each < 1 ? 1 : 8;
      end
      $display("%s: first write of the way planned %0d cycles after the start", name,
               board.record_edge[first_bin] + 510 + 2 + 4 * pads_each - start_record_edge(step));
      for (int p = 0; p < 2; p++) for (int i = 0; i < pads_each; i++) send(ports[p], cnp_of(take_pad(pad_way), 64), 0);
      saturate_way(flows, ports, 160, 6, edge_time_ps(board.record_edge[first_bin] + 470));
      expected_edge = start_record_edge(step) + 136 + 4;
    end
    wait_sent();
    settle(6000);
    board.step_slip = 16;

    // One slot without an event, beside this step, and the idle entry evicted
    lost_between(from, keys, positions);
    foreach (positions[i]) $display("%s: slot without an event before the join at record edge %0d, %0d after the start's", name,
                                    positions[i], positions[i] - start_record_edge(step));
    if (positions.size() != 1 || positions[0] < expected_edge - 8 || positions[0] > expected_edge + 8) begin
      board.error($sformatf("%s: %0d slots without an event, one expected before record edge %0d", name, positions.size(),
                            expected_edge));
    end
    check_on_time(name, from, step, item, after_read ? 0 : 128);
    probe_flow(item);
    settle(6000);
    if (count_set_records(from, RECORD_CUT, item.set, case_key(item)) != 1) begin
      board.error($sformatf("%s: the probe gave %0d rate cuts, one expected from an evicted flow", name,
                            count_set_records(from, RECORD_CUT, item.set, case_key(item))));
    end
    rearm_pads();
    pause_receive();
  endtask

  // TB11, first form: a step finds its way idle while a histogram packet is open under backpressure and the drop
  // totals of the same read-out wait. The eviction leaves right after the packet's last bin, ahead of the totals
  // still queued (a total can leave before the packet's first bin is written).
  task automatic case_eviction_in_packet();
    scrub_case_t item;
    longint step;
    int from;
    int index;
    int last_bin;
    string order;

    item = scrub_cases[case_index("TB11 open packet")];
    step = round_two_step(item.set, 0);
    wait_edge(board.step_edge(step) - 2600);
    resume_receive();
    wait_edge(board.step_edge(step) - 700);
    from = board.record_word_seen.size();
    board.ready_mode = 2;
    write_register(0, 16'h0103, 48'h5, 0);
    wait_edge(board.step_edge(step) + 300);
    board.ready_mode = 0;
    settle(6000);
    check_on_time("TB11, open packet", from, step, item, 0, 0);

    // Read the order off the records
    index = find_record(from, RECORD_EVICTION, item.set, tag_of(case_key(item)));
    last_bin = find_bin(from, 255);
    order = "";
    if (index >= 0 && last_bin >= 0) begin
      for (int i = last_bin; i < board.record_word_seen.size() && i < last_bin + 10; i++) begin
        order = {order, board.record_word_seen[i][127:124] == RECORD_EVICTION ? " eviction" :
                 board.record_word_seen[i][127:124] == RECORD_DROP ? $sformatf(" total%0d", board.record_word_seen[i][122:120]) : " bin"};
      end
    end
    $display("TB11, open packet: records from the last bin:%s", order);
    if (index < 0 || last_bin < 0 || index != last_bin + 1) begin
      board.error("TB11, open packet: the eviction does not follow the last bin ahead of the drop totals still queued");
    end
    pause_receive();
  endtask

  // TB11, second form: steps on four idle ranks in a row while the receiver takes one record in four, joins keep the
  // FIFO nearly full and each step finds drop totals queued. Each eviction leaves in step order, at most a full FIFO
  // of records after its decision.
  task automatic case_evictions_nearly_full();
    scrub_case_t item;
    longint step;
    longint decision_edge;
    int from;
    int index;
    int ahead;
    int port_index;

    item = scrub_cases[case_index("TB11 nearly full")];
    wait_edge(board.step_edge(round_two_step(item.set, 0)) - 2600);
    resume_receive();
    from = board.record_word_seen.size();
    board.ready_pattern = '{1, 0, 0, 0, 0, 0, 0, 0};
    board.ready_mode = 3;
    board.step_slip = 24;
    for (int rank = 0; rank < 4; rank++) begin
      step = round_two_step(item.set, rank);
      wait_edge(board.step_edge(step) - 90);
      for (int i = 0; i < 14; i++) begin
        port_index = 1 + i % 7;
        send(port_index, cnp_of(take_pad(-1), 64), 0);
      end
      wait_edge(board.step_edge(step) - 70);
      write_register(0, 16'h0103, 48'h4, 0);
      wait_edge(board.step_edge(step) + 600);
    end
    board.ready_mode = 0;
    settle(6000);
    board.step_slip = 16;

    for (int rank = 0; rank < 4; rank++) begin
      step = round_two_step(item.set, rank);
      index = -1;
      for (int i = from; i < board.record_word_seen.size() && index < 0; i++) begin
        if (board.record_word_seen[i][127:124] == RECORD_EVICTION && board.record_word_seen[i][71:64] == item.set
            && board.record_word_seen[i][119:96] == start_time(step)) index = i;
      end
      if (index < 0) begin
        board.error($sformatf("TB11, nearly full: no eviction of step %0d at its start", step));
        continue;
      end
      decision_edge = start_record_edge(step) - 6;
      ahead = 0;
      for (int i = from; i < index; i++) if (board.record_edge[i] > decision_edge) ahead++;
      $display("TB11, nearly full: step %0d evicted at its start, %0d records left between its decision and its eviction", step, ahead);
      if (ahead > 17) board.error($sformatf("TB11, nearly full: %0d records passed the eviction of step %0d", ahead, step));
    end
    rearm_pads();
    pause_receive();
  endtask

  // TB11, third form: both histograms read out back to back, the step deciding inside the first packet. The second
  // packet's first bin waits for the eviction.
  task automatic case_eviction_between_packets();
    scrub_case_t item;
    longint step;
    int from;
    int index;
    int first_end;
    int second_start;

    item = scrub_cases[case_index("TB11 between packets")];
    step = round_two_step(item.set, 0);
    wait_edge(board.step_edge(step) - 2600);
    resume_receive();
    wait_edge(board.step_edge(step) - 200);
    from = board.record_word_seen.size();
    write_register(0, 16'h0103, 48'h3, 0);
    wait_edge(board.step_edge(step) + 1200);
    settle(6000);
    check_on_time("TB11, between packets", from, step, item, 0, 0);
    index = find_record(from, RECORD_EVICTION, item.set, tag_of(case_key(item)));
    first_end = find_bin(from, 255);
    second_start = first_end < 0 ? -1 : find_bin(first_end + 1, 0);
    $display("TB11, between packets: first packet ends at record %0d, eviction %0d, second packet starts at %0d", first_end - from,
             index - from, second_start - from);
    if (index < 0 || first_end < 0 || second_start < 0 || index != first_end + 1 || second_start != index + 1) begin
      board.error("TB11, between packets: the eviction does not fall between the two packets");
    end
    pause_receive();
  endtask

  // TB12: a core reset in the middle of a step that finds its way idle, two cycles after its read
  task automatic case_reset_in_step();
    scrub_case_t item;
    longint step;
    int from;
    int evictions;

    item = scrub_cases[case_index("TB12")];
    step = round_two_step(item.set, 0);
    wait_edge(board.step_edge(step) - 2600);
    resume_receive();
    from = board.record_word_seen.size();

    // Take the start's edge from the calibration, with one cycle from a FIFO write to its transfer
    $display("TB12: start at core edge %0d by the schedule, %0d by the calibration", board.step_edge(step), start_record_edge(step) - 10);
    wait_edge(start_record_edge(step) - 10 + 2);
    core_reset(16);
    foreach (set_load[s]) set_load[s] = 0;
    wait_core(300);
    set_cut_registers(16'h0000, 8'd2);
    wait_core(2300);
    evictions = count_set_records(from, RECORD_EVICTION, item.set);
    $display("TB12: core reset at the step's decision, %0d evictions of set %0d seen", evictions, item.set);
    if (evictions != 0) board.error("TB12: the step gave an eviction across the core reset");

    // The table is empty: the flow is new again and cuts, the flows before the reset join nothing
    probe_flow(item);
    settle(6000);
    if (count_set_records(from, RECORD_CUT, item.set, case_key(item)) != 1) board.error("TB12: the flow was not new after the sweep");
  endtask

  // TB14: the idle flow's own event granted in slot c - 8, whose write-back falls in the odd cycle after the start,
  // so the step is admitted a slot late and reads after that write. A marked data event refreshes the flow, which
  // stays and joins a later notification. A notification keeps the idle last time, and the step then evicts with
  // the time of the cycle two after its start.
  task automatic case_read_beside_write(bit refresh);
    scrub_case_t item;
    frame items[$];
    frame burst[$];
    int first_index;
    int from;
    int index;
    int evictions;
    int found;
    longint step;
    string name;

    item = scrub_cases[case_index(refresh ? "TB14 refresh" : "TB14 notification")];
    name = refresh ? "TB14, refresh in slot c-8" : "TB14, notification in slot c-8";
    step = round_two_step(item.set, 0);
    wait_edge(board.step_edge(step) - 2600);
    resume_receive();
    from = board.record_word_seen.size();
    items.push_back(refresh ? data_of(item.flow, 1, 64) : cnp_of(item.flow, 64));
    place_burst(item.port, items, 0, start_record_edge(step) - 8, physical_way(item.set, 0), step, 0, burst, first_index);
    evictions = count_set_records(from, RECORD_EVICTION, item.set);

    if (refresh) begin
      if (evictions != 0) board.error($sformatf("%s: %0d evictions in set %0d, none expected", name, evictions, item.set));
      send(item.port, cnp_of(item.flow, 64), 0);
      settle(6000);
      found = count_set_records(from, RECORD_JOIN, item.set, case_key(item));
      if (found != 1) board.error($sformatf("%s: the notification gave %0d joins, one expected with the refresh's mark", name, found));
      $display("%s: %0d evictions in set %0d, %0d joins of the notification after it", name, evictions, item.set, found);
    end else begin
      // Admitted two cycles late
      check_on_time(name, from, step, item, 2, 0);
      index = find_record(from, RECORD_EVICTION, item.set, tag_of(case_key(item)));
      if (index >= 0 && board.record_edge[index] != start_record_edge(step) - 3) begin
        board.error($sformatf("%s: eviction left at record edge %0d, %0d expected from a read two cycles after the start", name,
                              board.record_edge[index], start_record_edge(step) - 3));
      end
      if (evictions != 1) board.error($sformatf("%s: %0d evictions in set %0d, exactly one expected", name, evictions, item.set));
      probe_flow(item);
      settle(6000);
      found = count_set_records(from, RECORD_CUT, item.set, case_key(item));
      if (found != 1) board.error($sformatf("%s: the probe of the evicted flow gave %0d rate cuts, one expected", name, found));
      $display("%s: %0d evictions in set %0d, %0d rate cuts of the probe", name, evictions, item.set, found);
    end
    rearm_pads();
    pause_receive();
  endtask

  // TB15: steps 4167 and 4168, rank 7 of set 8 and rank 0 of set 9, both in physical way 0, back to back on two
  // idle entries. Step 4166 finds its way idle inside a histogram packet that the receiver holds open across both
  // starts, so its eviction waits and both steps are owed. Slots are counted from the packet's last bin. Joins of
  // way-0 flows in slots 1 to 5 keep step 4167 from reading until it is admitted in slot 10, its invalidation is
  // written at W, nine cycles later, and step 4168 is admitted at W + 1 in slot 15, within the hold. Set 9 has its
  // A4 in slots 10 to 12 while that invalidation is pending, and must still find its idle flow in physical way 0
  // there: two new flows take ranks 1 and 2, and the idle flow's notification hits rank 0. The set-8 flow's
  // notification in slot 13 reads the old row at W - 1. The set-9 flow's notifications in slots 14 and 15 fall on
  // either side of step 4168, and the second one's write drops that step's invalidation.
  task automatic case_steps_back_to_back();
    scrub_case_t first;
    scrub_case_t second;
    flow_t newcomers[2];
    frame burst[$];
    longint held_step;
    longint step;
    longint start_edge;
    longint last_bin_edge;
    bit [23:0] first_time;
    bit [127:0] word;
    int from;
    int bin_zero;
    int last_bin;
    int first_index;
    int second_index;
    int placed;
    int evictions[2];
    int cuts[2];
    int joins[2];
    int set_nine_evictions;

    first = scrub_cases[case_index("TB15 set 8")];
    second = scrub_cases[case_index("TB15 set 9")];
    held_step = round_two_step(8, 6);
    step = round_two_step(8, 7);
    if (physical_way(8, 7) != 0 || physical_way(9, 0) != 0 || first.port != second.port) begin
      board.bench_error("TB15: the two flows are not both in physical way 0 on one port");
    end
    start_edge = board.step_edge(held_step);
    wait_edge(start_edge - 2600);
    resume_receive();
    from = board.record_word_seen.size();

    // Open the packet before step 4166 and hold it until step 4168 is owed
    wait_edge(start_edge - 300);
    block_grants(0, bin_zero, 3'b001);
    board.ready_mode = 2;
    $display("TB15: packet open from record edge %0d, receiver stopped, step %0d starts at core edge %0d", board.record_edge[bin_zero],
             held_step, start_edge);

    // Queue the burst behind the packet once step 4166 has decided
    wait_edge(start_edge + 60);
    foreach (newcomers[i]) newcomers[i] = flow_in_set(9);
    for (int i = 0; i < 5; i++) burst.push_back(cnp_of(take_way_pad(0), 64));
    for (int i = 0; i < 4; i++) burst.push_back(cnp_of(take_pad(0), 64));
    foreach (newcomers[i]) burst.push_back(data_of(newcomers[i], 1, 64));
    burst.push_back(cnp_of(second.flow, 64));
    burst.push_back(cnp_of(first.flow, 64));
    burst.push_back(cnp_of(second.flow, 64));
    burst.push_back(cnp_of(second.flow, 64));
    burst.push_back(cnp_of(take_pad(0), 64));
    foreach (burst[i]) send(first.port, burst[i], 0);

    // Apply each step after the frame of the slot before its admission
    board.place_check(step, burst[8].serial);
    burst[9].after_check = step;
    board.place_check(step + 1, burst[13].serial);
    burst[14].after_check = step + 1;

    // Widen the model's window for the two late steps only after step 4166 has been applied on time
    wait_edge(start_edge + 200);
    board.step_slip = 2 * STEP_INTERVAL;
    wait_edge(start_edge + 2 * STEP_INTERVAL + 100);
    board.ready_mode = 0;
    wait_bin(bin_zero, 255, last_bin);
    settle(6000);
    board.step_slip = 16;
    if (last_bin < 0) begin
      rearm_pads();
      pause_receive();
      return;
    end
    last_bin_edge = board.record_edge[last_bin];

    // Step 4166's eviction right after the packet, ahead of the burst
    word = last_bin + 1 < board.record_word_seen.size() ? board.record_word_seen[last_bin + 1] : '0;
    $display("TB15: last bin at record edge %0d, then %s", last_bin_edge, record_text(word));
    if (word[127:124] != RECORD_EVICTION || word[71:64] != 8 || word[119:96] != start_time(held_step)) begin
      board.error($sformatf("TB15: the eviction of step %0d at time %0d does not follow the packet's last bin", held_step,
                            start_time(held_step)));
    end
    placed = joins_in_place(first.port, last_bin, last_bin_edge, burst.size(), 9, 6);
    if (placed != burst.size() - 6) begin
      board.error($sformatf("TB15: %0d of %0d joins left at their planned record edges", placed, burst.size() - 6));
    end

    // One eviction of each entry, step 4167 at slot 10 and step 4168 ten cycles after it
    evictions = '{0, 0};
    for (int i = from; i < board.record_word_seen.size(); i++) begin
      if (board.record_word_seen[i][127:124] != RECORD_EVICTION) continue;
      if (board.record_word_seen[i][71:64] == 8 && board.record_word_seen[i][95:72] == tag_of(case_key(first))) evictions[0]++;
      if (board.record_word_seen[i][71:64] == 9 && board.record_word_seen[i][95:72] == tag_of(case_key(second))) evictions[1]++;
    end
    if (evictions[0] != 1 || evictions[1] != 1) begin
      board.error($sformatf("TB15: %0d evictions of the set-8 entry and %0d of the set-9 entry, one each expected", evictions[0],
                            evictions[1]));
    end
    first_time = start_time(step) + 24'(last_bin_edge + 20 - start_record_edge(step));
    first_index = find_record(from, RECORD_EVICTION, 8, tag_of(case_key(first)));
    second_index = find_record(from, RECORD_EVICTION, 9, tag_of(case_key(second)));
    if (first_index >= 0 && second_index >= 0) begin
      $display("TB15: step %0d evicted at time %0d (slot 10 at %0d), step %0d at time %0d, %0d cycles later", step,
               board.record_word_seen[first_index][119:96], first_time, step + 1, board.record_word_seen[second_index][119:96],
               board.record_word_seen[second_index][119:96] - board.record_word_seen[first_index][119:96]);
      if (board.record_word_seen[first_index][119:96] != first_time) begin
        board.error($sformatf("TB15: step %0d took time %0d, %0d expected from its admission in slot 10", step,
                              board.record_word_seen[first_index][119:96], first_time));
      end
      if (board.record_word_seen[second_index][119:96] != board.record_word_seen[first_index][119:96] + 24'd10) begin
        board.error($sformatf("TB15: step %0d was admitted %0d cycles after step %0d, 10 expected within the hold", step + 1,
                              board.record_word_seen[second_index][119:96] - board.record_word_seen[first_index][119:96], step));
      end
    end

    // Each flow's first notification after its step allocated it again
    probe_flow(first);
    probe_flow(second);
    foreach (newcomers[i]) send(first.port, cnp_of(newcomers[i], 64), 10);
    settle(6000);
    cuts[0] = count_set_records(from, RECORD_CUT, 8, case_key(first));
    cuts[1] = count_set_records(from, RECORD_CUT, 9, case_key(second));
    $display("TB15: %0d and %0d evictions, %0d and %0d rate cuts of the probes in sets 8 and 9", evictions[0], evictions[1],
             cuts[0], cuts[1]);
    if (cuts[0] != 1 || cuts[1] != 1) board.error($sformatf("TB15: the probes gave %0d and %0d rate cuts, one each expected", cuts[0], cuts[1]));

    // Set 9 beside step 4167's invalidation: the new flows kept their marks in ranks of their own, and rank 0 still
    // held the idle flow for step 4168, so set 9's one eviction is that step's
    foreach (newcomers[i]) joins[i] = count_set_records(from, RECORD_JOIN, 9, plain_key(newcomers[i]));
    set_nine_evictions = count_set_records(from, RECORD_EVICTION, 9);
    $display("TB15: set 9 in slots 10 to 12 beside step %0d's invalidation: %0d and %0d joins of the new flows, %0d evictions in the set",
             step, joins[0], joins[1], set_nine_evictions);
    if (joins[0] != 1 || joins[1] != 1) begin
      board.error($sformatf("TB15: the new set-9 flows of slots 10 and 11 gave %0d and %0d joins, one each expected", joins[0], joins[1]));
    end
    if (set_nine_evictions != 1 || second_index < 0) begin
      board.error($sformatf("TB15: %0d evictions in set 9 while its events passed step %0d's invalidation, only step %0d's eviction of the idle flow expected",
                            set_nine_evictions, step, step + 1));
    end else if (board.record_word_seen[second_index][122:120] != 0) begin
      board.error($sformatf("TB15: set 9's eviction came from an event, not from step %0d: %s", step + 1,
                            record_text(board.record_word_seen[second_index])));
    end
    rearm_pads();
    pause_receive();
  endtask

  task automatic test_scrub();
    int port_index;
    int set;

    watchdog_ns = 9_000_000;
    start_up();
    foreach (filter_used[p]) filter_used[p] = 0;

    // Make every case's idle flow now, so all are idle in the third round
    $display("scrub: making the idle flows of the cases");
    set_cut_registers(16'h0000, 8'd2);

    // TB15 needs rank 7 of set 8, the calibration's set. Six more flows follow the calibration flow on port 7, which
    // tracks both of the case's flows, so that the calibration still finds its flow at rank 0 and the case's flow
    // lands at rank 7. Steps 4161 to 4166 evict them on time, and the case holds back the eviction of the last.
    add_scrub_case("calibration", 8, 7, 0);
    for (int rank = 1; rank < 7; rank++) send(7, data_of(flow_in_set(8), 1, 64), 40);
    add_scrub_case("TB15 set 8", 8, 7, 1);
    add_scrub_case("TB15 set 9", 9, 7, 1);
    port_index = 1;
    set = 10;
    for (int form = 1; form <= 3; form++) begin
      for (int back = 1; back <= 3; back++) begin
        add_scrub_case($sformatf("TB9 form %0d slot -%0d", form, 2 * back), set, port_index, 1);
        set++;
        port_index = port_index % 7 + 1;
      end
    end
    for (int ahead = 0; ahead < 6; ahead++) begin
      add_scrub_case($sformatf("TB10 slot +%0d", 2 * ahead), set, port_index, 1);
      set++;
      port_index = port_index % 7 + 1;
    end
    add_scrub_case("TB10 new flow", 25, port_index, 1);
    add_scrub_case("TB14 refresh", 26, 6, 1);
    add_scrub_case("TB14 notification", 28, 6, 1);
    port_index = port_index % 7 + 1;
    add_scrub_case("TB13 before read", 27, port_index, 1);
    port_index = port_index % 7 + 1;
    add_scrub_case("TB13 after read", 29, port_index, 1);
    add_scrub_case("TB11 open packet", 31, 1, 0);
    for (int rank = 0; rank < 4; rank++) begin
      add_scrub_case("TB11 nearly full", 33, 2, 0);
      if (rank < 3) void'(scrub_cases.pop_back());
    end
    add_scrub_case("TB11 between packets", 35, 3, 0);
    port_index = port_index % 7 + 1;
    add_scrub_case("TB12", 37, port_index, 1);
    settle(6000);
    $display("scrub: %0d idle flows made by time count %0d", scrub_cases.size() + 9, board.edges_since_release);

    // Wait for the third round, then calibrate on its first step that finds an idle way
    idle_until(board.step_edge(round_two_step(8, 0)) - 2000);
    make_pads(8);
    scrub_calibrate(scrub_cases[case_index("calibration")]);
    pause_receive();

    case_steps_back_to_back();
    for (int form = 1; form <= 3; form++) for (int back = 1; back <= 3; back++) case_events_before_step(form, back);
    for (int ahead = 0; ahead < 6; ahead++) case_event_after_step(ahead, 0);
    case_event_after_step(0, 1);
    case_read_beside_write(1);
    case_one_way(0);
    case_read_beside_write(0);
    case_one_way(1);
    case_eviction_in_packet();
    case_evictions_nearly_full();
    case_eviction_between_packets();
    case_reset_in_step();
    set_cut_registers(16'h0100, 8'd8);
    write_register(0, 16'h0103, 48'h7, 0);
  endtask

  // Full-count cases of the scrubber under export backpressure: cases A and B of review finding SC1 in the third
  // round, then TB5 with one stretch of 2^20 low cycles across a start in the fourth

  // Make a flow at a time count of the long idle stretch, so that its age at a later step is set exactly
  task automatic flow_at_count(longint count, int port_index, flow_t flow, bit ce);
    idle_until(board.release_edge_index + count - 40 + 2000);
    wait_edge(board.release_edge_index + count - 40);
    send(port_index, data_of(flow, ce, 64), 0);
    settle(6000);
  endtask

  // Time count at which an entry must be last seen to be 20,000 counts short of idle at its step in the third round
  function automatic longint short_of_idle(int set);
    return board.step_count(round_two_step(set, 0)) - IDLE_LIMIT + 20_000;
  endfunction

  // New key whose set is one of a list of full sets, so its event evicts
  function automatic flow_t evicting_flow(int sets[$]);
    flow_t flow;
    bit hit;
    do begin
      flow = make_flow();
      hit = 0;
      foreach (sets[i]) if (set_of(plain_key(flow)) == sets[i]) hit = 1;
    end while (!hit);
    return flow;
  endfunction

  // Evicting data at the peak of a port, two-beat frames back to back, until a core edge
  task automatic evicting_stream(int port_index, int sets[$], longint until_edge);
    while (edge_now() < until_edge) begin
      if (board.outbox[port_index].size() < 4) send(port_index, data_of(evicting_flow(sets), 1, 64), 0);
      @(posedge rx_clk[port_index]);
    end
  endtask

  // Drop-total read-outs on port 0 until a core edge
  task automatic readout_stream(longint until_edge);
    while (edge_now() < until_edge) begin
      if (board.outbox[0].size() == 0) write_register(0, 16'h0103, 48'h4, 30);
      @(posedge rx_clk[0]);
    end
  endtask

  // Check that each step of a set's eight ranks evicted its flow at its start, or a few slots later where the way
  // it reads was being written, and that its eviction came out behind no more than a full FIFO of records
  function automatic void check_steps_admitted(string name, int from, int set, flow_t flows[8], int round = 2);
    longint step;
    int index;
    int late;
    int ahead;
    longint decision_edge;
    for (int rank = 0; rank < 8; rank++) begin
      step = round * STEPS_PER_ROUND + 8 * set + rank;
      index = find_record(from, RECORD_EVICTION, set, tag_of(plain_key(flows[rank])));
      if (index < 0 || board.record_word_seen[index][122:120] != 0) begin
        board.error($sformatf("%s: step %0d gave no eviction of rank %0d", name, step, rank));
        continue;
      end
      late = int'(board.record_word_seen[index][119:96] - start_time(step));
      decision_edge = start_record_edge(step) - 6 + late;
      ahead = 0;
      for (int i = from; i < index; i++) if (board.record_edge[i] > decision_edge) ahead++;
      $display("%s: step %0d admitted %0d cycles after its start, %0d records left between its decision and its eviction", name,
               step, late, ahead);
      if (late < 0 || late > 16) board.error($sformatf("%s: step %0d admitted %0d cycles after its start", name, step, late));
      if (ahead > 17) board.error($sformatf("%s: %0d records passed the eviction of step %0d", name, ahead, step));
    end
  endfunction

  // SC1 case A: the table full where the events go, CE data of new keys on ports 0 and 1 at their peak, so that
  // every event evicts, and exp_tready low in every other cycle, at one phase for four steps and the other for four
  task automatic case_alternate_ready(int set, flow_t flows[8], int sets_0[$], int sets_1[$]);
    longint first;
    longint last;
    int from;
    first = board.step_edge(round_two_step(set, 0));
    last = board.step_edge(round_two_step(set, 7));
    wait_edge(first - 2600);
    resume_receive();
    $display("SC1 case A: steps of set %0d under evicting data on ports 0 and 1, exp_tready low every other cycle", set);
    board.set_lazy(1, now_ps(), 8'h03);
    from = board.record_word_seen.size();
    wait_edge(first - 400);
    board.ready_pattern = '{0, 1, 0, 1, 0, 1, 0, 1};
    board.ready_phase = 0;
    board.ready_mode = 3;
    fork
      evicting_stream(0, sets_0, last + 400);
      evicting_stream(1, sets_1, last + 400);
      begin
        wait_edge(board.step_edge(round_two_step(set, 4)) - 1000);
        board.ready_phase = 1;
      end
    join
    board.ready_mode = 0;
    settle(60_000, 1);
    board.set_lazy(0, now_ps(), 8'h03);
    wait_core(200);
    settle(6000);
    check_steps_admitted("SC1 case A", from, set, flows);
    pause_receive();
  endtask

  // SC1 case B: drop-total read-outs on port 0 and evicting data on port 1, exp_tready low in cycles 0, 2 and 6 of
  // every eight after a stall of 26 cycles
  task automatic case_readouts_and_evictions(int set, flow_t flows[8], int sets_1[$]);
    longint first;
    longint last;
    int from;
    first = board.step_edge(round_two_step(set, 0));
    last = board.step_edge(round_two_step(set, 7));
    wait_edge(first - 2600);
    resume_receive();
    $display("SC1 case B: steps of set %0d under drop-total read-outs on port 0 and evicting data on port 1", set);
    board.set_lazy(1, now_ps(), 8'h02);
    board.drop_slack = 64;
    from = board.record_word_seen.size();
    wait_edge(first - 600);
    board.ready_mode = 2;
    fork
      readout_stream(last + 400);
      evicting_stream(1, sets_1, last + 400);
      begin
        wait_core(26);
        board.ready_pattern = '{0, 1, 0, 1, 1, 1, 0, 1};
        board.ready_phase = 0;
        board.ready_mode = 3;
      end
    join
    board.ready_mode = 0;
    settle(60_000, 1);
    board.set_lazy(0, now_ps(), 8'h02);
    wait_core(200);
    settle(6000);
    board.drop_slack = 0;
    check_steps_admitted("SC1 case B", from, set, flows);
    pause_receive();
  endtask

  // TB5: exp_tready low for 2^20 cycles, less a margin for the receiver's limit, from before a step that finds its way idle with the FIFO full. The steps
  // that start meanwhile are owed, run back to back afterwards and check late. A flow whose step is owed is read
  // just before that step, with its last time about 13.5 million and its CE time about 14.6 million counts old, and
  // both ages must read as exact. A step after the catch-up runs at its start.
  task automatic case_scrub_held_off(int set_held, flow_t held, int set_read, flow_t read_flow, int read_port, int witnesses[$],
                                     flow_t witness_flows[$]);
    longint held_step;
    longint read_step;
    longint stall_start;
    longint stall_end;
    longint step;
    frame probe;
    int from;
    int index;
    int late;
    int ahead;

    held_step = 3 * STEPS_PER_ROUND + 8 * set_held;
    read_step = 3 * STEPS_PER_ROUND + 8 * set_read;
    stall_start = board.step_edge(held_step) - 400;
    stall_end = stall_start + 1_048_576 - 64;
    idle_until(stall_start - 1000);
    rearm_pads();
    arm_all_pads();
    from = board.record_word_seen.size();

    // The read flow's owed step follows its notification, which is sent just before the stall ends
    probe = cnp_of(read_flow, 64);
    probe.serial = next_serial++;
    board.place_check(read_step, probe.serial);
    wait_edge(stall_start);
    $display("TB5: exp_tready low for 2^20 cycles from core edge %0d, across step %0d", stall_start, held_step);
    board.ready_mode = 2;
    board.step_slip = 1_100_000;

    // Fill the FIFO, so the held step's eviction waits
    for (int i = 0; i < 20; i++) send(1 + i % 7, cnp_of(take_pad(-1), 64), 2);
    wait_sent();
    wait_edge(board.step_edge(held_step) + 200);
    idle_until(stall_end - 600);

    // The read flow's notification waits in its buffer and is granted before its owed step
    probe.idle_before = 0;
    probe.phase = phase;
    board.outbox[read_port].push_back(probe);
    wait_edge(stall_end);
    board.ready_mode = 0;
    $display("TB5: exp_tready high again at core edge %0d", edge_now());
    wait_core(20_000);
    board.step_slip = 16;
    wait_edge(board.step_edge(3 * STEPS_PER_ROUND + 8 * witnesses[witnesses.size() - 1]) + 400);
    settle(6000);

    // The held step was admitted at its start, and its eviction was written at the first room
    index = find_record(from, RECORD_EVICTION, set_held, tag_of(plain_key(held)));
    if (index < 0) begin
      board.error("TB5: the held step gave no eviction");
    end else begin
      ahead = 0;
      for (int i = from; i < index; i++) if (board.record_edge[i] > stall_end) ahead++;
      late = int'(board.record_word_seen[index][119:96] - start_time(held_step));
      $display("TB5: held step %0d admitted %0d cycles after its start, its eviction behind %0d records after the stall", held_step,
               late, ahead);
      if (board.record_edge[index] < stall_end) board.error("TB5: the held step's eviction left during the stall, so nothing was held");
      if (late != 0 || ahead > 17) board.error("TB5: the held step was not admitted at its start or its eviction waited past the first room");
    end

    // Owed steps checked late, within the specification's bound of 1,048,704 cycles, and the step after on time
    foreach (witnesses[i]) begin
      step = 3 * STEPS_PER_ROUND + 8 * witnesses[i];
      index = find_record(from, RECORD_EVICTION, witnesses[i], tag_of(plain_key(witness_flows[i])));
      if (index < 0) begin
        board.error($sformatf("TB5: step %0d gave no eviction", step));
        continue;
      end
      late = int'(board.record_word_seen[index][119:96] - start_time(step));
      $display("TB5: step %0d (set %0d) checked %0d cycles after its start", step, witnesses[i], late);
      if (late < 0 || late > 1_048_704) board.error($sformatf("TB5: step %0d checked %0d cycles late", step, late));
      if (board.step_edge(step) < stall_end - 100 && late == 0) board.error($sformatf("TB5: step %0d started in the stall but was not held", step));
      if (board.step_edge(step) > stall_end + 1000 && late != 0) board.error($sformatf("TB5: step %0d after the catch-up was late", step));
    end
    index = find_record(from, RECORD_EVICTION, set_read, tag_of(plain_key(read_flow)));
    if (index < 0) begin
      board.error("TB5: the read flow's owed step gave no eviction");
    end else begin
      late = int'(board.record_word_seen[index][119:96] - start_time(read_step));
      $display("TB5: read flow evicted %0d cycles after its step's start: %s", late, record_text(board.record_word_seen[index]));
      if (late <= 0) board.error("TB5: the read flow's step was not held");
    end
    if (count_set_records(from, RECORD_JOIN, set_read, plain_key(read_flow)) != 0) board.error("TB5: a CE time 14.6 million counts old was joined");
  endtask

  task automatic test_backpressure();
    flow_t cal;
    flow_t flows_a[8];
    flow_t flows_b[8];
    flow_t held;
    flow_t read_flow;
    flow_t witness_flows[$];
    int witnesses[$];
    int sets_0[$];
    int sets_1[$];
    int sets_2[$];
    scrub_case_t item;
    flow_t flow;

    watchdog_ns = 14_000_000;
    start_up();

    // Full sets where the evicting keys go, and the steps' sets, all made now
    $display("backpressure: making the full sets and the steps' idle flows");
    for (int i = 0; i < 4; i++) begin
      sets_0.push_back(200 + i);
      sets_1.push_back(204 + i);
      sets_2.push_back(208 + i);
    end
    foreach (sets_0[i]) begin
      set_load[sets_0[i]] = 8;
      set_load[sets_1[i]] = 8;
      set_load[sets_2[i]] = 8;
      for (int j = 0; j < 8; j++) begin
        send(4, data_of(flow_in_set(sets_0[i]), 1, 64), 2);
        send(5, data_of(flow_in_set(sets_1[i]), 1, 64), 2);
        send(6, data_of(flow_in_set(sets_2[i]), 1, 64), 2);
      end
    end
    set_load[8] = 8;
    set_load[10] = 8;
    set_load[12] = 8;
    cal = flow_in_set(8);
    send(1, data_of(cal, 1, 64), 4);
    for (int rank = 0; rank < 8; rank++) begin
      flows_a[rank] = flow_in_set(10);
      flows_b[rank] = flow_in_set(12);
      send(2, data_of(flows_a[rank], 1, 64), 4);
      send(3, data_of(flows_b[rank], 1, 64), 4);
    end
    settle(6000);

    // Flows last seen 20,000 counts short of idle at their third-round steps, idle at their fourth-round steps
    witnesses = '{72, 100, 130, 150};
    foreach (witnesses[i]) set_load[witnesses[i]] = 8;
    set_load[70] = 8;
    set_load[74] = 8;
    held = flow_in_set(70);
    read_flow = flow_in_set(74);
    foreach (witnesses[i]) witness_flows.push_back(flow_in_set(witnesses[i]));
    flow_at_count(short_of_idle(74) - 1_044_576, 1, read_flow, 1);
    flow_at_count(short_of_idle(70), 2, held, 1);
    flow_at_count(short_of_idle(72), 3, witness_flows[0], 1);
    flow_at_count(short_of_idle(74), 1, read_flow, 1);
    for (int i = 1; i < witnesses.size(); i++) flow_at_count(short_of_idle(witnesses[i]), 3, witness_flows[i], 1);

    // Third round: calibrate, then the two cases of SC1
    idle_until(board.step_edge(round_two_step(8, 0)) - 2000);
    make_pads(8);
    item.name = "calibration";
    item.set = 8;
    item.port = 1;
    item.flow = cal;
    item.tracked = 0;
    scrub_calibrate(item);
    pause_receive();
    case_alternate_ready(10, flows_a, sets_0, sets_1);
    case_readouts_and_evictions(12, flows_b, sets_2);

    // Fourth round: TB5
    case_scrub_held_off(70, held, 74, read_flow, 1, witnesses, witness_flows);
    write_register(0, 16'h0103, 48'h7, 0);
  endtask

  // Short run for the four-state checks, with each reset at its minimum length
  task automatic test_xcheck();
    flow_t flow;
    start_up(16, 8);
    for (int p = 0; p < 8; p++) begin
      flow = roomy_flow(0);
      join_pair(p, flow, 6);
    end
    settle();

    // Reset one receive domain, then the core, each alone in mid traffic
    arm_flows(1);
    rx_reset_in_traffic(5, 8);
    arm_flows(1);
    $display("xcheck: core reset alone, 16 cycles, in mid traffic");
    start_streams(0);
    wait_core(200);
    core_reset(16);
    stop_streams();
    for (int p = 0; p < 8; p++) armed[p].delete();
    foreach (set_load[s]) set_load[s] = 0;
    wait_core(300);
    settle();

    for (int p = 0; p < 8; p++) begin
      flow = roomy_flow(0);
      join_pair(p, flow, 6);
    end
    settle();
    write_register(0, 16'h0103, 48'h7, 0);
  endtask

  // Every domain on scan_clk in test mode
  task automatic test_scan();
    flow_t flows[8];
    start_up();
    for (int p = 0; p < 8; p++) begin
      flows[p] = roomy_flow(0);
      send(p, data_of(flows[p], 1), 4);
    end
    settle();

    $display("scan: stopping the functional clocks and selecting scan_clk");
    functional_on = 0;
    #10;
    test_mode = 1;
    #1;
    scan_on = 1;
    #20;
    functional_on = 1;
    wait_core(10);
    for (int p = 0; p < 8; p++) send(p, cnp_of(flows[p]), 4);
    settle();

    $display("scan: resets are held released in test mode");
    core_rst_n = 0;
    rx_rst_n = 8'h00;
    wait_core(20);
    for (int p = 0; p < 8; p++) begin
      flows[p] = roomy_flow(0);
      join_pair(p, flows[p], 6);
    end
    wait_core(20);
    core_rst_n = 1;
    rx_rst_n = 8'hFF;
    settle();
    write_register(0, 16'h0103, 48'h7, 0);
  endtask

  // Watchdog and early stop. The scrubber's runs at the full count set a longer limit.
  longint watchdog_ns = 60_000;

  initial begin
    while ($realtime < watchdog_ns) #1000;
    $display("ERROR: watchdog after %0t", $realtime);
    board.dump_state();
    $display("BENCH FAIL watchdog");
    $finish;
  end

  always @(posedge core_clk) begin
    if (board.errors >= 20) begin
      $display("BENCH FAIL %0d errors", board.errors);
      $finish;
    end
  end

  // Pick the test
  initial begin
    real period_ns;
    int ppm;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    period_ns = 0.8889;
    if ($value$plusargs("period_ns=%f", period_ns)) core_half_fs = longint'(period_ns * 500_000.0);
    random = new(seed);
    builder = new(random);
    foreach (set_load[s]) set_load[s] = 0;

    // Place the clocks at random phases and frequency offsets
    core_phase_fs = random.range(1_000, 888_000);
    for (int p = 0; p < 8; p++) begin
      ppm = random.range(-100, 100);
      rx_half_fs[p] = 640_000 + (640_000 * ppm) / 1_000_000;
      rx_phase_fs[p] = random.range(1_000, 1_279_000);
    end
    $display("test %s seed %0d: core period %0.4f ns", test_name, seed, 2.0 * core_half_fs / 1.0e6);

    case (test_name)
      "workload": test_workload();
      "throughput": test_throughput();
      "scrub": test_scrub();
      "backpressure": test_backpressure();
      "deskew": test_deskew();
      "resets": test_resets();
      "reset_min": test_reset_min();
      "overflow": test_overflow();
      "config": test_config();
      "review": test_review();
      "cases": test_cases();
      "service_tag": test_service_tag();
      "scan": test_scan();
      "xcheck": test_xcheck();
      default: board.error($sformatf("no test named %s", test_name));
    endcase
    finish_test();
  end

endmodule
