// Drop count through a long export stall

module drop_stall_tb;

  import cnla_pkg::*;
  import cnla_frame_pkg::*;
  import cnla_scoreboard_pkg::*;

  parameter int DROPPED = 65635;
  parameter int EB_DEPTH = 16;

  localparam int HELD = EB_DEPTH + 2;
  localparam int FRAMES = HELD + DROPPED;
  localparam int SPACED_FRAMES = 20;
  localparam int SPACING = 30;
  localparam int LOW_LIMIT = 1 << 20;

  int port = 3;

  // Clocks, resets and pins
  logic         core_clk;
  logic [7:0]   rx_clk;
  logic         core_rst_n = 1'b1;
  logic [7:0]   rx_rst_n = 8'hFF;
  bit           functional_on = 1'b0;
  logic [255:0] mac_tdata [8];
  logic [31:0]  mac_tkeep [8];
  logic [7:0]   mac_tvalid;
  logic [7:0]   mac_tlast;
  logic [7:0]   mac_tuser;
  wire  [7:0]   mac_tready;
  wire  [511:0] ft_out_data;
  wire          ft_out_valid;
  wire  [127:0] exp_tdata;
  wire          exp_tvalid;
  wire          exp_tlast;
  logic         exp_tready = 1'b0;
  wire  [35:0]  scan_out;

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
    .ft_in_data('0),
    .ft_in_valid(1'b0),
    .ft_out_data(ft_out_data),
    .ft_out_valid(ft_out_valid),
    .exp_tdata(exp_tdata),
    .exp_tvalid(exp_tvalid),
    .exp_tlast(exp_tlast),
    .exp_tready(exp_tready),
    .scan_clk(1'b0),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // Clock sources and MAC drivers
  cnla_clock_source u_core_clock (.run(functional_on), .half_fs(64'd444_450), .phase_fs(64'd0), .clk(core_clk));

  for (genvar p = 0; p < 8; p++) begin : receive
    cnla_clock_source u_rx_clock (.run(functional_on), .half_fs(64'd640_000), .phase_fs(64'(211_000 + 97_000 * p)),
                                  .clk(rx_clk[p]));

    cnla_mac_driver #(.PORT(p)) u_driver (
      .rx_clk(rx_clk[p]),
      .scan_clk(1'b0),
      .rst_n(rx_rst_n[p]),
      .test_mode(1'b0),
      .tdata(mac_tdata[p]),
      .tkeep(mac_tkeep[p]),
      .tvalid(mac_tvalid[p]),
      .tlast(mac_tlast[p]),
      .tuser(mac_tuser[p]),
      .tready(mac_tready[p])
    );
  end

  int failures = 0;
  int checks = 0;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      failures++;
      $display("drop stall: FAIL: %s", what);
    end
  endtask

  // Export receiver
  bit [127:0] records [$];
  longint     core_cycles = 0;
  longint     low_cycles = 0;

  always @(posedge core_clk) begin
    core_cycles++;
    if (core_rst_n && !exp_tready) begin
      low_cycles++;
    end
    if (core_rst_n && exp_tvalid && exp_tready) begin
      records.push_back(exp_tdata);
    end
  end

  // Events that the port under test has granted, as the arbiter hands them to A1
  bit [EVT_W-1:0] granted [$];

  always @(posedge core_clk) begin
    if (core_rst_n && dut.u_core.a1_event_valid && dut.u_core.a1_port == 3'(port)) begin
      granted.push_back(dut.u_core.a1_event);
    end
  end

  function automatic longint drops_of(input bit [EVT_W-1:0] word);
    return longint'({word[EVT_DROPS_UPPER_HI:EVT_DROPS_UPPER_LO], word[EVT_DROPS_HI:EVT_DROPS_LO]});
  endfunction

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // Queue a frame on the port under test and wait until its last beat has been taken
  task automatic send_and_wait(input frame item, input int limit, input string what);
    longint done;
    int waited;
    done = board.frames_done[port] + 1;
    board.outbox[port].push_back(item);
    waited = 0;
    while (board.frames_done[port] < done && waited < limit) begin
      wait_core(1);
      waited++;
    end
    check(board.frames_done[port] >= done, $sformatf("%s not taken within %0d cycles", what, limit));
  endtask

  random_source random;
  frame_builder builder;

  initial begin
    frame       item;
    longint     frames_before;
    longint     stall_start;
    longint     stall_cycles;
    longint     next_report;
    int         granted_before;
    int         records_before;
    int         waited;
    int         totals_found;
    int         carrying;
    longint     carried;
    bit [63:0]  last_key;
    bit [127:0] record;

    void'($value$plusargs("port=%d", port));
    if (port < 0 || port > 7) begin
      check(1'b0, $sformatf("no port %0d", port));
      finish_run();
    end
    random = new(64'd31);
    builder = new(random);
    $display("drop stall: port %0d, %0d frames, %0d to be dropped", port, FRAMES, DROPPED);

    // Start from power-up with every reset applied
    #0.1;
    core_rst_n = 1'b0;
    rx_rst_n = 8'h00;
    functional_on = 1'b1;
    repeat (12) @(posedge rx_clk[0]);
    @(negedge rx_clk[0]);
    rx_rst_n = 8'hFF;
    wait_core(20);
    @(negedge core_clk);
    core_rst_n = 1'b1;

    // Wait for the start-up sweep to end
    waited = 0;
    while (dut.u_core.sweep_active !== 1'b0 && waited < 2000) begin
      wait_core(1);
      waited++;
    end
    check(dut.u_core.sweep_active === 1'b0, "the start-up sweep did not end");
    wait_core(300);
    $display("drop stall: sweep over after %0d cycles", core_cycles);

    // Ask for the notification histogram with the export stalled
    stall_start = core_cycles;
    low_cycles = 0;
    send_and_wait(builder.configuration(REG_READOUT, 48'h1), 1000, "READOUT = 1");
    wait_core(400);
    check(granted.size() == 1 && granted[0][EVT_TYPE_HI:EVT_TYPE_LO] == EVT_CONFIG,
          $sformatf("port %0d granted %0d events before the burst, expected the READOUT alone", port, granted.size()));
    $display("drop stall: READOUT = 1 granted, export FIFO at %0d, histogram packet open %0d", dut.u_core.fifo_count,
             dut.u_core.hist_open);

    // Send minimum-length CE-marked data frames, each with its own key, the first ones spaced
    frames_before = board.frames_done[port];
    granted_before = granted.size();
    for (int index = 0; index < FRAMES; index++) begin
      item = builder.data(host4(32'h0A40_0000 + 32'(index)), host4(32'h0A80_0001), 24'h00_0100, 1'b1, 54);
      item.idle_before = index < SPACED_FRAMES ? SPACING : 0;
      board.outbox[port].push_back(item);
    end
    next_report = 16384;
    while (board.frames_done[port] - frames_before < FRAMES && core_cycles - stall_start < LOW_LIMIT) begin
      wait_core(1);
      if (board.frames_done[port] - frames_before >= next_report) begin
        $display("drop stall: %0d frames taken", next_report);
        next_report += 16384;
      end
    end
    check(board.frames_done[port] - frames_before == FRAMES,
          $sformatf("%0d of %0d frames taken", board.frames_done[port] - frames_before, FRAMES));
    check(granted.size() == granted_before, $sformatf("%0d events granted during the stall", granted.size() - granted_before));

    // Release the export once the last frame is in
    @(negedge core_clk);
    exp_tready = 1'b1;
    stall_cycles = low_cycles;
    $display("drop stall: exp_tready low for %0d cycles", stall_cycles);
    check(stall_cycles <= LOW_LIMIT, $sformatf("exp_tready low for %0d cycles, over the interface's limit", stall_cycles));

    // Let the packet and the held events drain
    wait_core(2000);
    check(granted.size() - granted_before == HELD,
          $sformatf("%0d events drained, expected %0d", granted.size() - granted_before, HELD));
    check(records.size() == 256, $sformatf("%0d records after the drain, expected the 256 bins", records.size()));
    $display("drop stall: %0d events and %0d records drained", granted.size() - granted_before, records.size());

    // Carry the count in one more event, then read the drop totals
    granted_before = granted.size();
    records_before = records.size();
    item = builder.data(host4(32'h0AC0_0001), host4(32'h0A80_0001), 24'h00_0100, 1'b1, 54);
    last_key = {32'h0AC0_0001, 32'h0A80_0001};
    send_and_wait(item, 1000, "the carrying frame");
    send_and_wait(builder.configuration(REG_READOUT, 48'h4), 1000, "READOUT = 4");
    totals_found = 0;
    waited = 0;
    while (totals_found < 8 && waited < 5000) begin
      wait_core(1);
      waited++;
      totals_found = 0;
      for (int i = records_before; i < records.size(); i++) begin
        totals_found += int'(records[i][REC_TYPE_LO +: 4] == REC_DROP_TOTAL);
      end
    end
    check(totals_found == 8, $sformatf("%0d drop-total records within %0d cycles, expected 8", totals_found, waited));

    // Check the carrying event
    carrying = -1;
    for (int i = granted_before; i < granted.size(); i++) begin
      if (granted[i][EVT_TYPE_HI:EVT_TYPE_LO] == EVT_DATA && granted[i][EVT_KEY_HI:EVT_KEY_LO] == last_key) begin
        carrying = i;
      end
    end
    check(carrying >= 0, "the carrying event was never granted");
    if (carrying >= 0) begin
      carried = drops_of(granted[carrying]);
      $display("drop stall: carrying event %h, drops %0d (upper %h, lower %h)", granted[carrying], carried,
               granted[carrying][EVT_DROPS_UPPER_HI:EVT_DROPS_UPPER_LO], granted[carrying][EVT_DROPS_HI:EVT_DROPS_LO]);
      check(carried == DROPPED, $sformatf("the carrying event reports %0d drops, expected %0d", carried, DROPPED));
    end
    for (int i = 0; i < granted.size(); i++) begin
      if (i != carrying && drops_of(granted[i]) != 0) begin
        check(1'b0, $sformatf("event %0d of port %0d reports %0d drops", i, port, drops_of(granted[i])));
      end
    end

    // Check the drop totals, ports 0 to 7 in order
    totals_found = 0;
    for (int i = records_before; i < records.size(); i++) begin
      record = records[i];
      if (record[REC_TYPE_LO +: 4] == REC_DROP_TOTAL) begin
        $display("drop stall: drop total of port %0d is %0d", record[REC_PORT_LO +: 3], record[31:0]);
        check(record[REC_PORT_LO +: 3] == 3'(totals_found),
              $sformatf("drop total of port %0d where port %0d was due", record[REC_PORT_LO +: 3], totals_found));
        check(record[31:0] == (totals_found == port ? 32'(DROPPED) : 32'd0),
              $sformatf("drop total of port %0d is %0d, expected %0d", record[REC_PORT_LO +: 3], record[31:0],
                        totals_found == port ? DROPPED : 0));
        totals_found++;
      end
    end
    check(board.errors == 0, $sformatf("%0d errors from the MAC drivers", board.errors));
    finish_run();
  end

  task automatic finish_run();
    if (failures == 0) begin
      $display("drop stall: PASS, %0d checks, port %0d carried and totalled %0d drops", checks, port, DROPPED);
      $finish;
    end else begin
      $display("drop stall: FAIL, %0d of %0d checks failed", failures, checks);
      $fatal(1, "drop stall run failed");
    end
  endtask

  // Stop a hung run
  initial begin
    #400us;
    check(1'b0, $sformatf("timed out at %0t", $realtime));
    finish_run();
  end

endmodule
