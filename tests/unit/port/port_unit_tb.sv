// Port partition unit bench

module port_unit_tb;

  import cnla_pkg::*;

  parameter int EB_DEPTH = 16;

  typedef byte unsigned frame_t[$];

  typedef struct {
    logic [1:0]         event_type;
    logic               ce;
    logic               tracked;
    logic [63:0]        key;
    logic [DROPS_W-1:0] drops;
    logic [TIME_W-1:0]  time_low;
    logic [TIME_W-1:0]  time_high;
  } expected_t;

  typedef struct {
    bit           vlan;
    bit           ipv6;
    logic [127:0] source;
    logic [127:0] destination;
    logic [1:0]   ecn;
    logic [7:0]   opcode;
    logic [23:0]  queue_pair;
    logic [15:0]  address;
    logic [47:0]  value;
    int           length;
    bit           error;
    bit           gaps;
    bit           keep;
    int           patch_offset;
    int           patch_length;
    logic [15:0]  patch;
  } frame_spec_t;

  // Clocks and ports
  logic              rx_clk = 1'b0;
  logic              core_clk = 1'b0;
  logic              scan_clk = 1'b0;
  logic              rx_rst_n = 1'b0;
  logic              core_rst_n = 1'b0;
  logic [255:0]      mac_tdata = '0;
  logic [31:0]       mac_tkeep = '0;
  logic              mac_tvalid = 1'b0;
  logic              mac_tlast = 1'b0;
  logic              mac_tuser = 1'b0;
  logic              mac_tready;
  logic [EVT_W-1:0]  evt_data;
  logic              evt_valid;
  logic              evt_pop = 1'b0;
  logic [TIME_W-1:0] tc = '0;
  logic [TIME_W-1:0] tc_gray = '0;
  logic [3:0]        scan_out;

  always #0.64 rx_clk = ~rx_clk;
  always #0.444 core_clk = ~core_clk;

  cnla_port #(
    .EB_DEPTH(EB_DEPTH)
  ) u_dut (
    .rx_clk    (rx_clk),
    .rx_rst_n  (rx_rst_n),
    .mac_tdata (mac_tdata),
    .mac_tkeep (mac_tkeep),
    .mac_tvalid(mac_tvalid),
    .mac_tlast (mac_tlast),
    .mac_tuser (mac_tuser),
    .mac_tready(mac_tready),
    .core_clk  (core_clk),
    .core_rst_n(core_rst_n),
    .evt_data  (evt_data),
    .evt_valid (evt_valid),
    .evt_pop   (evt_pop),
    .tc_gray   (tc_gray),
    .scan_clk  (scan_clk),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (4'b0000),
    .scan_out  (scan_out)
  );

  // Time count as the top keeps it
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      tc <= '0;
    end else begin
      tc <= tc + 1'b1;
    end
    tc_gray <= tc ^ (tc >> 1);
  end

  // Grant in even slots and pop in the next cycle, as the top does
  logic      slot_odd = 1'b0;
  logic      grant = 1'b0;
  logic      pop_hold = 1'b0;
  expected_t expected[$];
  int        passed = 0;
  int        failed = 0;
  int        received = 0;

  logic [DROPS_W-1:0] last_drops = '0;

  // Sample and drive between edges to keep clear of the clock muxes
  always @(negedge core_clk) begin
    evt_pop = grant;
    grant = 1'b0;
    slot_odd = core_rst_n ? ~slot_odd : 1'b0;
    if (core_rst_n && !slot_odd && evt_valid && !evt_pop && !pop_hold) begin
      grant = 1'b1;
      received++;
      check_event(evt_data);
    end
  end

  // Filter state of the reference model
  logic [3:0]       model_enable;
  logic [3:0][31:0] model_rp_address;
  logic [3:0][31:0] model_np_address;
  logic [3:0][23:0] model_rp_qpn;
  logic [3:0][23:0] model_np_qpn;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL: %s", what);
    end
  endtask

  task automatic check_event(input logic [EVT_W-1:0] word);
    expected_t          want;
    logic [TIME_W-1:0]  stamp;
    logic [DROPS_W-1:0] drops;
    if (expected.size() == 0) begin
      check(1'b0, $sformatf("unexpected event %h", word));
      return;
    end
    want = expected.pop_front();
    stamp = word[EVT_TIME_HI:EVT_TIME_LO];
    drops = {word[EVT_DROPS_UPPER_HI:EVT_DROPS_UPPER_LO], word[EVT_DROPS_HI:EVT_DROPS_LO]};
    last_drops = drops;
    check(word[EVT_TYPE_HI:EVT_TYPE_LO] == want.event_type
          && word[EVT_CE] == want.ce
          && word[EVT_TRACKED] == want.tracked
          && word[EVT_KEY_HI:EVT_KEY_LO] == want.key
          && drops == want.drops,
          $sformatf("event %h carrying %0d drops, expected type %0d ce %0d tracked %0d drops %0d key %h",
                    word, drops, want.event_type, want.ce, want.tracked, want.drops, want.key));
    check(stamp - want.time_low <= want.time_high - want.time_low,
          $sformatf("stamp %0d outside %0d..%0d", stamp, want.time_low, want.time_high));
  endtask

  // Build a frame with random filler around the fields, 0 length giving the class minimum
  function automatic frame_t build_frame(input frame_spec_t spec);
    frame_t frame;
    bit vlan = spec.vlan;
    bit ipv6 = spec.ipv6;
    int l3 = vlan ? 18 : 14;
    int udp = l3 + (ipv6 ? 40 : 20);
    int bth = udp + 8;
    int length = spec.length > 0 ? spec.length : bth + (spec.opcode == 8'hC0 ? 20 : 12);
    int size = length > bth + 20 ? length : bth + 20;
    for (int i = 0; i < size; i++) begin
      frame.push_back(8'($urandom));
    end
    if (vlan) begin
      frame[12] = 8'h81;
      frame[13] = 8'h00;
    end
    frame[l3-2] = ipv6 ? 8'h86 : 8'h08;
    frame[l3-1] = ipv6 ? 8'hDD : 8'h00;
    if (ipv6) begin
      frame[l3] = {4'h6, frame[l3][3:0]};
      frame[l3+1] = {frame[l3+1][7:6], spec.ecn, frame[l3+1][3:0]};
      frame[l3+6] = 8'd17;
      for (int i = 0; i < 16; i++) begin
        frame[l3+8+i] = spec.source[127-8*i -: 8];
        frame[l3+24+i] = spec.destination[127-8*i -: 8];
      end
    end else begin
      frame[l3] = 8'h45;
      frame[l3+1] = {frame[l3+1][7:2], spec.ecn};
      frame[l3+9] = 8'd17;
      for (int i = 0; i < 4; i++) begin
        frame[l3+12+i] = spec.source[31-8*i -: 8];
        frame[l3+16+i] = spec.destination[31-8*i -: 8];
      end
    end
    frame[udp+2] = 8'h12;
    frame[udp+3] = 8'hB7;
    frame[bth] = spec.opcode;
    for (int i = 0; i < 3; i++) begin
      frame[bth+5+i] = spec.queue_pair[23-8*i -: 8];
    end
    frame[bth+12] = spec.address[15:8];
    frame[bth+13] = spec.address[7:0];
    for (int i = 0; i < 6; i++) begin
      frame[bth+14+i] = spec.value[47-8*i -: 8];
    end
    for (int i = 0; i < spec.patch_length; i++) begin
      frame[spec.patch_offset+i] = spec.patch[8*(spec.patch_length-1-i) +: 8];
    end
    while (frame.size() > length) begin
      void'(frame.pop_back());
    end
    return frame;
  endfunction

  function automatic logic [7:0] byte_at(input frame_t frame, input int offset);
    return offset < frame.size() ? frame[offset] : 8'h00;
  endfunction

  function automatic logic [31:0] word_at(input frame_t frame, input int offset);
    return {byte_at(frame, offset), byte_at(frame, offset + 1), byte_at(frame, offset + 2), byte_at(frame, offset + 3)};
  endfunction

  // Reference model: the event a frame gives, if any
  function automatic bit reference(input frame_t frame, input bit error, output expected_t want);
    logic [15:0] ethertype;
    logic [31:0] source;
    logic [31:0] destination;
    logic [1:0]  ecn;
    logic [7:0]  opcode;
    logic [23:0] queue_pair;
    logic [23:0] qpn;
    bit          tracked;
    int          l3;
    int          udp;
    int          bth;
    want = '{default: '0};
    if (error) begin
      return 1'b0;
    end
    l3 = 14;
    ethertype = {byte_at(frame, 12), byte_at(frame, 13)};
    if (ethertype == 16'h8100 || ethertype == 16'h88A8) begin
      l3 = 18;
      ethertype = {byte_at(frame, 16), byte_at(frame, 17)};
    end
    if (ethertype == 16'h0800) begin
      if (byte_at(frame, l3) != 8'h45 || byte_at(frame, l3 + 9) != 8'd17) begin
        return 1'b0;
      end
      ecn = byte_at(frame, l3 + 1)[1:0];
      source = word_at(frame, l3 + 12);
      destination = word_at(frame, l3 + 16);
      udp = l3 + 20;
    end else if (ethertype == 16'h86DD) begin
      if (byte_at(frame, l3) >> 4 != 8'h06 || byte_at(frame, l3 + 6) != 8'd17) begin
        return 1'b0;
      end
      ecn = byte_at(frame, l3 + 1)[5:4];
      source = word_at(frame, l3 + 8) ^ word_at(frame, l3 + 12) ^ word_at(frame, l3 + 16) ^ word_at(frame, l3 + 20);
      destination = word_at(frame, l3 + 24) ^ word_at(frame, l3 + 28) ^ word_at(frame, l3 + 32) ^ word_at(frame, l3 + 36);
      udp = l3 + 40;
    end else begin
      return 1'b0;
    end
    if ({byte_at(frame, udp + 2), byte_at(frame, udp + 3)} != 16'd4791) begin
      return 1'b0;
    end
    bth = udp + 8;
    opcode = byte_at(frame, bth);
    queue_pair = {byte_at(frame, bth + 5), byte_at(frame, bth + 6), byte_at(frame, bth + 7)};
    if (opcode == 8'hC0) begin
      if (frame.size() < bth + 20) begin
        return 1'b0;
      end
      want.event_type = 2'b10;
      want.key = {byte_at(frame, bth + 12), byte_at(frame, bth + 13), word_at(frame, bth + 14),
                  byte_at(frame, bth + 18), byte_at(frame, bth + 19)};
      return 1'b1;
    end
    if (frame.size() < bth + 12) begin
      return 1'b0;
    end
    tracked = 1'b0;
    qpn = '0;
    for (int entry = 3; entry >= 0; entry--) begin
      if (opcode == 8'h81) begin
        if (model_enable[entry] && source == model_np_address[entry]
            && destination == model_rp_address[entry] && queue_pair == model_rp_qpn[entry]) begin
          tracked = 1'b1;
          qpn = model_np_qpn[entry];
        end
      end else begin
        if (model_enable[entry] && source == model_rp_address[entry]
            && destination == model_np_address[entry] && queue_pair == model_np_qpn[entry]) begin
          tracked = 1'b1;
          qpn = model_np_qpn[entry];
        end
      end
    end
    want.tracked = tracked;
    if (opcode == 8'h81) begin
      want.event_type = 2'b01;
      want.key = {destination, source ^ {8'h00, qpn}};
      return 1'b1;
    end
    want.ce = ecn == 2'b11;
    want.key = {source, destination ^ {8'h00, qpn}};
    return want.ce || tracked;
  endfunction

  // Apply a committed configuration write to the model
  function automatic void model_write(input logic [63:0] key);
    int entry;
    if (key[63:52] != 12'h000) begin
      return;
    end
    entry = int'(key[51:50]);
    case (key[49:48])
      2'd0: model_rp_address[entry] = key[31:0];
      2'd1: model_np_address[entry] = key[31:0];
      2'd2: begin
        model_rp_qpn[entry] = key[47:24];
        model_np_qpn[entry] = key[23:0];
      end
      default: model_enable[entry] = key[0];
    endcase
  endfunction

  // Drive one frame on falling edges, with an idle cycle after every beat when asked
  realtime last_drive = -1.0;

  task automatic drive_frame(input frame_t frame, input bit error, input bit gaps,
                             output logic [TIME_W-1:0] start_time);
    int beats = (frame.size() + 31) / 32;
    if ($realtime != last_drive) begin
      @(negedge rx_clk);
    end
    for (int beat = 0; beat < beats; beat++) begin
      logic [255:0] data;
      logic [31:0]  keep;
      data = '0;
      keep = '0;
      for (int lane = 0; lane < 32; lane++) begin
        if (32 * beat + lane < frame.size()) begin
          data[8*lane +: 8] = frame[32*beat+lane];
          keep[lane] = 1'b1;
        end
      end
      mac_tdata = data;
      mac_tkeep = keep;
      mac_tvalid = 1'b1;
      mac_tlast = beat == beats - 1;
      mac_tuser = error && beat == beats - 1;
      @(posedge rx_clk);
      if (beat == 0) begin
        start_time = tc;
      end
      @(negedge rx_clk);
      if (gaps) begin
        mac_tvalid = 1'b0;
        @(negedge rx_clk);
      end
    end
    mac_tvalid = 1'b0;
    mac_tlast = 1'b0;
    mac_tuser = 1'b0;
    last_drive = $realtime;
  endtask

  // Send queued frames and queue the events that the model expects
  frame_spec_t pending[$];

  task automatic send_pending();
    frame_spec_t       spec;
    frame_t            frame;
    expected_t         want;
    logic [TIME_W-1:0] start_time;
    bit                wanted;
    while (pending.size() > 0) begin
      spec = pending.pop_front();
      frame = build_frame(spec);
      wanted = reference(frame, spec.error, want);
      drive_frame(frame, spec.error, spec.gaps, start_time);
      if (wanted) begin
        want.time_low = start_time - 24'd7;
        want.time_high = start_time;
        if (want.event_type == 2'b10) begin
          model_write(want.key);
        end
        if (spec.keep) begin
          expected.push_back(want);
        end
      end
    end
  endtask

  function automatic void add(
    input bit           vlan,
    input bit           ipv6,
    input logic [127:0] source,
    input logic [127:0] destination,
    input logic [1:0]   ecn,
    input logic [7:0]   opcode,
    input logic [23:0]  queue_pair,
    input int           length
  );
    frame_spec_t spec;
    spec = '{vlan: vlan, ipv6: ipv6, source: source, destination: destination, ecn: ecn,
             opcode: opcode, queue_pair: queue_pair, address: 16'h0, value: 48'h0, length: length,
             error: 1'b0, gaps: 1'b0, keep: 1'b1, patch_offset: 0, patch_length: 0, patch: 16'h0};
    pending.push_back(spec);
  endfunction

  function automatic void add_config(
    input bit          vlan,
    input bit          ipv6,
    input logic [15:0] address,
    input logic [47:0] value,
    input int          length
  );
    add(vlan, ipv6, 128'h0, 128'h0, 2'b11, 8'hC0, 24'h0, length);
    pending[$].address = address;
    pending[$].value = value;
  endfunction

  // Change header bytes of the last queued frame
  function automatic void patch_last(input int offset, input int length, input logic [15:0] value);
    pending[$].patch_offset = offset;
    pending[$].patch_length = length;
    pending[$].patch = value;
  endfunction

  task automatic drain();
    send_pending();
    repeat (60) @(negedge core_clk);
    check(expected.size() == 0, $sformatf("%0d expected events missing", expected.size()));
    expected.delete();
  endtask

  // Hold the buffer full through a run of dropped events, then let the next event carry the count
  task automatic drop_run(input int dropped, input logic [DROPS_W-1:0] carried, input logic [31:0] base);
    int received_before;
    pop_hold = 1'b1;
    for (int index = 0; index < EB_DEPTH + 2 + dropped; index++) begin
      add(0, 0, 128'(base), 128'(index), 2'b11, 8'h0A, 24'h8, 0);
      pending[$].keep = index < EB_DEPTH + 2;
      send_pending();
      if (index > 0 && index % 262144 == 0) begin
        $display("port unit: %0d frames sent", index);
      end
    end
    repeat (40) @(negedge core_clk);
    received_before = received;
    pop_hold = 1'b0;
    repeat (4 * EB_DEPTH + 40) @(negedge core_clk);
    check(received - received_before == EB_DEPTH + 2,
          $sformatf("%0d events held, expected %0d", received - received_before, EB_DEPTH + 2));

    // Carry the count in the next event written
    add(0, 0, 128'(base) + 128'd1, 128'hA, 2'b11, 8'h0A, 24'h9, 0);
    send_pending();
    expected[$].drops = carried;
    drain();
    $display("port unit: %0d dropped, the next event carried %0d (upper %h, lower %h)", dropped, last_drops,
             last_drops[DROPS_W-1:16], last_drops[15:0]);
  endtask

  // Pulse the core reset while a frame is being sent
  bit core_reset_request = 1'b0;

  always begin
    wait (core_reset_request);
    repeat (8) @(negedge rx_clk);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (16) @(negedge core_clk);
    check(evt_valid == 1'b0, "buffer flushed by core reset");
    core_rst_n = 1'b1;
    core_reset_request = 1'b0;
  end

  // Minimum length of a data frame
  function automatic int data_length(input bit vlan, input bit ipv6);
    return 14 + (vlan ? 4 : 0) + (ipv6 ? 40 : 20) + 8 + 12;
  endfunction

  function automatic logic [31:0] fold(input logic [127:0] address);
    return address[127:96] ^ address[95:64] ^ address[63:32] ^ address[31:0];
  endfunction

  localparam logic [127:0] RP4 = 128'h0A01_0203;
  localparam logic [127:0] NP4 = 128'h0A04_0506;
  localparam logic [127:0] RP6 = 128'hFD00_0000_1111_2222_3333_4444_5555_6666;
  localparam logic [127:0] NP6 = 128'hFD00_0000_7777_8888_9999_AAAA_BBBB_CCCC;

  initial begin
    int received_before;
    int length;

    model_enable = '0;
    model_rp_address = '0;
    model_np_address = '0;
    model_rp_qpn = '0;
    model_np_qpn = '0;

    // Reset both domains
    repeat (20) @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge rx_clk);
    rx_rst_n = 1'b1;
    @(negedge rx_clk);
    check(mac_tready == 1'b0, "tready low one cycle after reset");
    @(negedge rx_clk);
    check(mac_tready == 1'b1, "tready high two cycles after reset");
    repeat (10) @(negedge rx_clk);

    $display("port unit: configuration frames");
    add_config(0, 0, 16'h0004, {16'h0, RP4[31:0]}, 0);
    add_config(0, 0, 16'h0005, {16'h0, NP4[31:0]}, 0);
    add_config(1, 0, 16'h0006, {24'h00_1001, 24'h00_2002}, 0);
    add_config(1, 1, 16'h0007, 48'h1, 0);
    add_config(0, 1, 16'h0008, {16'h0, fold(RP6)}, 0);
    add_config(1, 1, 16'h0009, {16'h0, fold(NP6)}, 0);
    add_config(0, 0, 16'h000A, {24'h00_3003, 24'h00_4004}, 200);
    add_config(0, 1, 16'h000B, 48'h1, 0);
    add_config(0, 0, 16'h0100, 48'h0200, 0);
    // Entry 3 matches entry 1's CNPs only
    add_config(0, 0, 16'h000C, {16'h0, RP4[31:0]}, 0);
    add_config(0, 0, 16'h000D, {16'h0, NP4[31:0]}, 0);
    add_config(0, 0, 16'h000E, {24'h00_1001, 24'h00_5005}, 0);
    add_config(0, 0, 16'h000F, 48'h1, 0);
    drain();

    $display("port unit: IPv4, IPv6 and VLAN data");
    add(0, 0, 128'hC0A8_0001, 128'hC0A8_0002, 2'b11, 8'h0A, 24'h12_3456, 100);
    add(0, 0, 128'hC0A8_0001, 128'hC0A8_0002, 2'b10, 8'h0A, 24'h12_3456, 100);
    add(0, 0, RP4, NP4, 2'b00, 8'h04, 24'h00_2002, 60);
    add(1, 0, RP4, NP4, 2'b11, 8'h04, 24'h00_2002, 200);
    pending[$].gaps = 1'b1;
    add(0, 1, RP6, NP6, 2'b11, 8'h0A, 24'h00_4004, 300);
    add(0, 1, RP6, NP6, 2'b01, 8'h0A, 24'h00_4004, 90);
    add(1, 1, RP6, NP6, 2'b11, 8'h0A, 24'h00_0001, 1500);
    add(1, 1, RP6, NP6, 2'b01, 8'h0A, 24'h00_4004, 1500);
    add(0, 0, RP4, NP4, 2'b00, 8'h04, 24'h00_5005, 64);
    drain();

    $display("port unit: CNP");
    add(1, 0, NP4, RP4, 2'b00, 8'h81, 24'h00_1001, 64);
    add(0, 1, NP6, RP6, 2'b11, 8'h81, 24'h00_3003, 128);
    add(0, 1, NP6, RP6, 2'b11, 8'h81, 24'h00_3004, 128);
    add(1, 1, 128'h1, 128'h2, 2'b00, 8'h81, 24'h00_0000, 0);
    drain();

    $display("port unit: errored, short and malformed frames, service and double tags");
    add(0, 0, 128'h1, 128'h2, 2'b11, 8'h0A, 24'h1, 100);
    pending[$].error = 1'b1;
    for (int format = 0; format < 4; format++) begin
      length = data_length(format[0], format[1]);
      add(format[0], format[1], 128'h3, 128'h4, 2'b11, 8'h0A, 24'h2, length - 1);
      add(format[0], format[1], 128'h3, 128'h4, 2'b11, 8'h0A, 24'h2, length);
      add_config(format[0], format[1], 16'h0007, 48'h0, length + 7);
      add_config(format[0], format[1], 16'h0103, 48'h5, length + 8);
    end
    add(0, 0, RP4, NP4, 2'b00, 8'h04, 24'h00_2002, 60);
    add(0, 0, 128'h5, 128'h6, 2'b11, 8'h0A, 24'h3, 100);
    patch_last(14, 1, 16'h46);
    add(0, 0, 128'h5, 128'h6, 2'b11, 8'h0A, 24'h3, 100);
    patch_last(23, 1, 16'd6);
    add(0, 0, 128'h5, 128'h6, 2'b11, 8'h0A, 24'h3, 100);
    patch_last(36, 2, 16'd4792);
    add(1, 0, 128'h5, 128'h6, 2'b11, 8'h0A, 24'h3, 100);
    patch_last(12, 2, 16'h88A8);
    add(1, 0, 128'h5, 128'h6, 2'b11, 8'h0A, 24'h3, 100);
    patch_last(12, 2, 16'h9100);
    add(1, 0, 128'h5, 128'h6, 2'b11, 8'h0A, 24'h3, 100);
    patch_last(16, 2, 16'h8100);
    add(0, 1, 128'h5, 128'h6, 2'b11, 8'h0A, 24'h3, 100);
    patch_last(14, 1, 16'h40);
    add(0, 0, 128'h5, 128'h6, 2'b11, 8'h0A, 24'h3, 20);
    drain();

    $display("port unit: full buffer and drop count");
    pop_hold = 1'b1;
    for (int index = 0; index < EB_DEPTH + 7; index++) begin
      add(0, 0, 128'h7, 128'h8 + 128'(index), 2'b11, 8'h0A, 24'h4, 60);
      pending[$].keep = index < EB_DEPTH + 2;
    end
    send_pending();
    repeat (40) @(negedge core_clk);
    received_before = received;
    pop_hold = 1'b0;
    repeat (4 * EB_DEPTH + 40) @(negedge core_clk);
    check(received - received_before == EB_DEPTH + 2,
          $sformatf("%0d events held, expected %0d", received - received_before, EB_DEPTH + 2));
    add(0, 0, 128'h9, 128'hA, 2'b11, 8'h0A, 24'h5, 60);
    send_pending();
    expected[$].drops = DROPS_W'(5);
    drain();

    $display("port unit: drop count beyond 16 bits");
    drop_run(65635, DROPS_W'(65635), 32'h1000_0000);

    $display("port unit: drop count saturation");
    drop_run(2 ** DROPS_W + 100, '1, 32'h2000_0000);

    $display("port unit: core reset in mid-frame");
    pop_hold = 1'b1;
    add(0, 0, 128'hB, 128'hC, 2'b11, 8'h0A, 24'h6, 60);
    pending[$].keep = 1'b0;
    add(0, 0, 128'hB, 128'hD, 2'b11, 8'h0A, 24'h6, 320);
    pending[$].keep = 1'b0;
    pending[$].gaps = 1'b1;
    core_reset_request = 1'b1;
    send_pending();
    wait (!core_reset_request);
    pop_hold = 1'b0;
    repeat (20) @(negedge rx_clk);
    add(0, 0, 128'hE, 128'hF, 2'b11, 8'h0A, 24'h7, 60);
    drain();

    $display("port unit: receive reset clears the filter");
    @(negedge rx_clk);
    rx_rst_n = 1'b0;
    #0.1;
    check(mac_tready == 1'b0, "tready low at once in receive reset");
    repeat (8) @(negedge rx_clk);
    rx_rst_n = 1'b1;
    @(negedge rx_clk);
    check(mac_tready == 1'b0, "tready low one cycle after receive reset");
    @(negedge rx_clk);
    check(mac_tready == 1'b1, "tready high two cycles after receive reset");
    model_enable = '0;
    model_rp_address = '0;
    model_np_address = '0;
    model_rp_qpn = '0;
    model_np_qpn = '0;
    add(0, 0, RP4, NP4, 2'b00, 8'h04, 24'h00_2002, 60);
    add(0, 0, 128'h0, 128'h0, 2'b00, 8'h04, 24'h0, 60);
    add(0, 0, RP4, NP4, 2'b11, 8'h04, 24'h00_2002, 60);
    drain();

    $display("port unit: configuration applies to the next frame");
    add_config(0, 0, 16'h0000, {16'h0, RP4[31:0]}, 0);
    add_config(0, 0, 16'h0001, {16'h0, NP4[31:0]}, 0);
    add_config(0, 0, 16'h0002, {24'h00_1001, 24'h00_2002}, 0);
    add(0, 0, RP4, NP4, 2'b00, 8'h04, 24'h00_2002, 60);
    add_config(0, 0, 16'h0003, 48'h1, 0);
    add(0, 0, RP4, NP4, 2'b00, 8'h04, 24'h00_2002, 60);
    add(1, 0, NP4, RP4, 2'b00, 8'h81, 24'h00_1001, 0);
    add_config(1, 1, 16'h0003, 48'h0, 0);
    add(0, 0, RP4, NP4, 2'b00, 8'h04, 24'h00_2002, 60);
    drain();

    $display("port_unit: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "port unit bench failed");
    end
    $finish;
  end

  // Stop a hung run. The saturation run alone sends over a million frames, 2.7 ms of receive time.
  initial begin
    #4ms;
    $fatal(1, "port unit bench timed out");
  end

endmodule
