--- a/tb/cnla_frame_pkg.sv
+++ b/tb/cnla_frame_pkg.sv
@@ -89,6 +89,10 @@
     return host;
   endfunction
 
+  // Tag Ethertypes at bytes 12 and 13
+  localparam bit [15:0] CUSTOMER_TAG = 16'h8100;
+  localparam bit [15:0] SERVICE_TAG = 16'h88A8;
+
   // Header faults that must give no event
   typedef enum int {
     FAULT_NONE,
@@ -105,6 +109,8 @@
     host_t source;
     host_t destination;
     bit vlan;
+    bit [15:0] tag_type;
+    bit [15:0] second_tag;
     bit [1:0] ecn;
     bit [7:0] opcode;
     bit [23:0] queue_pair;
@@ -127,6 +133,8 @@
       spec.source = host4(32'h0A00_0001);
       spec.destination = host4(32'h0A00_0002);
       spec.vlan = 0;
+      spec.tag_type = CUSTOMER_TAG;
+      spec.second_tag = 0;
       spec.ecn = 2'b00;
       spec.opcode = 8'h0A;
       spec.queue_pair = 24'h00_0011;
@@ -145,10 +153,16 @@
       bytes[offset + 3] = value[7:0];
     endfunction
 
+    // Offset of the network header behind the tags
+    function int network_offset(frame_spec_t spec);
+      if (!spec.vlan) return 14;
+      return spec.second_tag != 0 ? 22 : 18;
+    endfunction
+
     // Smallest length that still gives an event of this kind
     function int minimum_length(frame_spec_t spec);
       int bth;
-      bth = (spec.vlan ? 18 : 14) + (spec.source.v6 ? 40 : 20) + 8;
+      bth = network_offset(spec) + (spec.source.v6 ? 40 : 20) + 8;
       return bth + (spec.opcode == 8'hC0 ? 20 : 12);
     endfunction
 
@@ -168,27 +182,37 @@
       if (spec.fault == FAULT_SHORT) length = needed - 1;
       for (int i = 0; i < length; i++) result.bytes.push_back(random.range(0, 255));
 
-      // Ethernet and VLAN
+      // Ethernet and tags
       put_word(result.bytes, 0, 32'h0200_0000 | random.range(0, 255));
       put_word(result.bytes, 4, 32'h0000_0200);
       result.bytes[8] = 8'h00;
       result.bytes[9] = 8'h00;
       result.bytes[10] = 8'h00;
       result.bytes[11] = 8'h01;
-      l3 = 14;
+      l3 = network_offset(spec);
       if (spec.vlan) begin
-        result.bytes[12] = 8'h81;
-        result.bytes[13] = 8'h00;
+        result.bytes[12] = spec.tag_type[15:8];
+        result.bytes[13] = spec.tag_type[7:0];
         result.bytes[14] = 8'h20;
         result.bytes[15] = 8'h05;
-        l3 = 18;
+      end
+      if (spec.vlan && spec.second_tag != 0) begin
+        result.bytes[16] = spec.second_tag[15:8];
+        result.bytes[17] = spec.second_tag[7:0];
+        result.bytes[18] = 8'h20;
+        result.bytes[19] = 8'h06;
       end
       result.bytes[l3 - 2] = spec.source.v6 ? 8'h86 : 8'h08;
       result.bytes[l3 - 1] = spec.source.v6 ? 8'hDD : 8'h00;
       if (spec.fault == FAULT_ETHERTYPE) result.bytes[l3 - 2] = 8'h89;
+
+      // Put a customer tag behind a service tag. Without a tag of its own the frame loses bytes 16 and 17 of its
+      // network header, which no check reads.
       if (spec.fault == FAULT_QINQ) begin
-        result.bytes[12] = 8'h88;
-        result.bytes[13] = 8'hA8;
+        result.bytes[12] = SERVICE_TAG[15:8];
+        result.bytes[13] = SERVICE_TAG[7:0];
+        result.bytes[16] = CUSTOMER_TAG[15:8];
+        result.bytes[17] = CUSTOMER_TAG[7:0];
       end
 
       // Network header
@@ -234,7 +258,8 @@
 
     // Data packet from source to destination, queue pair of the receiver
     function frame data(host_t source, host_t destination, bit [23:0] queue_pair, bit ce, int length = 0, bit vlan = 0,
-                        fault_e fault = FAULT_NONE, bit [1:0] ecn = 2'b00, bit error = 0);
+                        fault_e fault = FAULT_NONE, bit [1:0] ecn = 2'b00, bit error = 0,
+                        bit [15:0] tag_type = CUSTOMER_TAG, bit [15:0] second_tag = 0);
       frame_spec_t spec;
       spec = blank();
       spec.fault = fault;
@@ -246,11 +271,14 @@
       spec.opcode = random.chance(50) ? 8'h0A : 8'h04;
       spec.length = length;
       spec.vlan = vlan;
+      spec.tag_type = tag_type;
+      spec.second_tag = second_tag;
       return build(spec);
     endfunction
 
     // Congestion notification from the notification point back to the sender
-    function frame cnp(host_t source, host_t destination, bit [23:0] queue_pair, int length = 0, bit vlan = 0);
+    function frame cnp(host_t source, host_t destination, bit [23:0] queue_pair, int length = 0, bit vlan = 0,
+                       bit [15:0] tag_type = CUSTOMER_TAG, bit [15:0] second_tag = 0);
       frame_spec_t spec;
       spec = blank();
       spec.source = source;
@@ -260,11 +288,14 @@
       spec.opcode = 8'h81;
       spec.length = length;
       spec.vlan = vlan;
+      spec.tag_type = tag_type;
+      spec.second_tag = second_tag;
       return build(spec);
     endfunction
 
     function frame configuration(bit [15:0] address, bit [47:0] value, int length = 0, bit v6 = 0, bit vlan = 0,
-                                 fault_e fault = FAULT_NONE, bit error = 0);
+                                 fault_e fault = FAULT_NONE, bit error = 0, bit [15:0] tag_type = CUSTOMER_TAG,
+                                 bit [15:0] second_tag = 0);
       frame_spec_t spec;
       spec = blank();
       spec.fault = fault;
@@ -276,6 +307,8 @@
         spec.destination.address = {random.word(), random.word(), random.word(), random.word()};
       end
       spec.vlan = vlan;
+      spec.tag_type = tag_type;
+      spec.second_tag = second_tag;
       spec.opcode = 8'hC0;
       spec.ecn = 2'(random.range(0, 3));
       spec.register_address = address;
--- a/tb/cnla_model_pkg.sv
+++ b/tb/cnla_model_pkg.sv
@@ -164,7 +164,9 @@
       if (error || length < 18) return null;
       ethertype = {bytes[12], bytes[13]};
       l3 = 14;
-      if (ethertype == 16'h8100) begin
+
+      // Step over one customer or service tag. A second tag of either kind is not an IP Ethertype.
+      if (ethertype == 16'h8100 || ethertype == 16'h88A8) begin
         ethertype = {bytes[16], bytes[17]};
         l3 = 18;
       end
--- a/tb/cnla_tb.sv
+++ b/tb/cnla_tb.sv
@@ -1116,8 +1116,11 @@
     bit [23:0] stamp;
     int found;
     int clock_sets;
+    bit service_tag;
 
     if (!$value$plusargs("clock_sets=%d", clock_sets)) clock_sets = DESKEW_CLOCK_SETS;
+    service_tag = $test$plusargs("service_tag");
+    if (service_tag) $display("deskew: the notification carries a service tag");
     worst = 0;
     for (int set_index = 0; set_index < clock_sets; set_index++) begin
       if (set_index > 0) draw_clocks(set_index);
@@ -1139,7 +1142,7 @@
 
         // Drive the same notification into every port
         from = board.record_word_seen.size();
-        probe = cnp_of(base);
+        probe = service_tag ? tagged_cnp(base, SERVICE_TAG) : cnp_of(base);
         start = now_ps() + random.range(2_000, 12_000);
         for (int p = 0; p < 8; p++) begin
           item = probe.copy();
@@ -2574,6 +2577,269 @@
     write_register(0, 16'h0103, 48'h7, 0);
   endtask
 
+  // Frames of a flow behind a tag and an optional second one, or untagged when outer is 0
+  function automatic frame tagged_data(flow_t flow, bit ce, bit [15:0] outer, bit [15:0] inner = 0, int length = 0);
+    return builder.data(flow.rp, flow.np, flow.np_qpn, ce, length, outer != 0, .tag_type(outer), .second_tag(inner));
+  endfunction
+
+  function automatic frame tagged_cnp(flow_t flow, bit [15:0] outer, bit [15:0] inner = 0, int length = 0);
+    return builder.cnp(flow.np, flow.rp, flow.rp_qpn, length, outer != 0, .tag_type(outer), .second_tag(inner));
+  endfunction
+
+  function automatic frame tagged_write(bit [15:0] address, bit [47:0] value, bit [15:0] outer, bit [15:0] inner = 0,
+                                        int length = 0, bit v6 = 0);
+    return builder.configuration(address, value, length, v6, outer != 0, .tag_type(outer), .second_tag(inner));
+  endfunction
+
+  // A service-tag case and the records that its frames must give. Release 1.2 takes only 0x8100 for a tag, so it
+  // must fail every positive case and pass every negative one. A case without a mark expects no join of its key,
+  // and one without a cut minimum no rate cut. No join may carry the other key.
+  typedef struct {
+    string name;
+    bit positive;
+    int port;
+    bit [63:0] key;
+    bit [63:0] other_key;
+    frame mark;
+    frame notification;
+    int cut_minimum;
+    int ramp;
+  } tag_case_t;
+
+  tag_case_t tag_cases[$];
+  frame tag_ramps[8][$];
+  int tag_checked = 0;
+  string tag_failures[$];
+
+  function automatic void add_tag_case(string name, bit positive, int port_index, bit [63:0] key, bit [63:0] other_key,
+                                       frame mark, frame notification, int cut_minimum = 0, int ramp = 0);
+    tag_case_t item;
+    item.name = name;
+    item.positive = positive;
+    item.port = port_index;
+    item.key = key;
+    item.other_key = other_key;
+    item.mark = mark;
+    item.notification = notification;
+    item.cut_minimum = cut_minimum;
+    item.ramp = ramp;
+    tag_cases.push_back(item);
+  endfunction
+
+  // A marked data frame and its flow's notification, each with its own tags
+  function automatic void send_tag_join(string name, bit positive, int port_index, flow_t flow, frame mark,
+                                        frame notification, bit joins, bit tracked);
+    send(port_index, mark, 2);
+    send(port_index, notification, 6);
+    add_tag_case(name, positive, port_index, tracked ? tracked_key(flow) : plain_key(flow),
+                 tracked ? plain_key(flow) : tracked_key(flow), joins ? mark : null, notification);
+  endfunction
+
+  // Tracked data, a notification without a tag, then a ramp of data whose gaps grow by two cycles, all data behind
+  // the given tag. The rate cut falls on the ramp frame that takes sample n.
+  function automatic void send_tag_ramp(string name, bit positive, int port_index, flow_t flow, bit ce, bit [15:0] tag,
+                                        int ramp, int count = 12, int cut_minimum = 8);
+    frame mark;
+    frame notification;
+    frame item;
+    mark = tagged_data(flow, ce, tag);
+    send(port_index, mark, 2);
+    notification = tagged_cnp(flow, 0);
+    send(port_index, notification, 4);
+    tag_ramps[ramp].delete();
+    for (int i = 0; i < count; i++) begin
+      item = tagged_data(flow, 0, tag);
+      send(port_index, item, 2 * i + 3);
+      tag_ramps[ramp].push_back(item);
+    end
+    add_tag_case(name, positive, port_index, tracked_key(flow), plain_key(flow), ce ? mark : null, notification,
+                 cut_minimum, ramp);
+  endfunction
+
+  // Whether one alignment of stamps gives a record's time and latency from its two frames
+  function automatic bit stamps_fit(bit [127:0] word, frame later, frame earlier);
+    bit [23:0] late_stamp;
+    bit [23:0] early_stamp;
+    foreach (board.candidates[i]) begin
+      late_stamp = board.stamp_of(board.candidates[i], later);
+      early_stamp = board.stamp_of(board.candidates[i], earlier);
+      if (word[119:96] == late_stamp && word[95:72] == late_stamp - early_stamp) return 1;
+    end
+    return 0;
+  endfunction
+
+  // Hold a case against the records seen since an index, and name the first thing that is wrong
+  function automatic string tag_case_problem(tag_case_t item, int from);
+    bit [127:0] joins[$];
+    bit [127:0] others[$];
+    bit [127:0] cuts[$];
+    frame cutter;
+    int n;
+
+    // Check the joins
+    flow_records(from, RECORD_JOIN, item.key, joins);
+    flow_records(from, RECORD_JOIN, item.other_key, others);
+    if (others.size() != 0) return $sformatf("%0d joins with key %016h, none expected", others.size(), item.other_key);
+    if (item.mark == null && joins.size() != 0) return $sformatf("%0d joins, none expected", joins.size());
+    if (item.mark != null) begin
+      if (joins.size() != 1) return $sformatf("%0d joins with key %016h, one expected", joins.size(), item.key);
+      if (joins[0][122:120] != item.port) return $sformatf("join on port %0d", joins[0][122:120]);
+      if (!stamps_fit(joins[0], item.notification, item.mark)) return $sformatf("%s not from the frames' stamps", record_text(joins[0]));
+    end
+
+    // Check the rate cut
+    flow_records(from, RECORD_CUT, item.key, cuts);
+    if (item.cut_minimum == 0) return cuts.size() == 0 ? "" : $sformatf("%0d rate cuts, none expected", cuts.size());
+    if (cuts.size() != 1) return $sformatf("%0d rate cuts, one expected", cuts.size());
+    n = cuts[0][71:64];
+    if (n < item.cut_minimum || n > tag_ramps[item.ramp].size()) begin
+      return $sformatf("rate cut at n %0d, expected %0d to %0d", n, item.cut_minimum, tag_ramps[item.ramp].size());
+    end
+    cutter = tag_ramps[item.ramp][n - 1];
+    if (cuts[0][122:120] != item.port) return $sformatf("rate cut on port %0d", cuts[0][122:120]);
+    if (!stamps_fit(cuts[0], cutter, item.notification)) return $sformatf("%s not from the frames' stamps", record_text(cuts[0]));
+    return "";
+  endfunction
+
+  // Wait until the drivers are idle and no record has come for a while. The model's open expectations are not
+  // awaited, because on release 1.2 the positive cases leave some of them open for good.
+  task automatic await_records(int quiet_cycles = 200);
+    int seen;
+    int quiet;
+    wait_sent();
+    seen = board.records_seen;
+    quiet = 0;
+    while (quiet < quiet_cycles) begin
+      wait_core(8);
+      quiet = board.records_seen == seen ? quiet + 8 : 0;
+      seen = board.records_seen;
+    end
+  endtask
+
+  // Judge the cases sent since an index. A failed case is counted once at the end of the test, so a run on
+  // release 1.2 reaches and reports every case before the error limit.
+  function automatic void judge_tag_cases(int from);
+    string problem;
+    string verdict;
+    foreach (tag_cases[i]) begin
+      problem = tag_case_problem(tag_cases[i], from);
+      verdict = "PASS";
+      if (problem != "") begin
+        verdict = {"FAIL, ", problem};
+        tag_failures.push_back(tag_cases[i].name);
+      end
+      $display("service_tag: case %s %s %s", tag_cases[i].name, tag_cases[i].positive ? "positive" : "negative", verdict);
+      tag_checked++;
+    end
+    tag_cases.delete();
+  endfunction
+
+  // Service tags (0x88A8) on every kind of frame, their shortest lengths, two tags and near Ethertypes
+  task automatic test_service_tag();
+    flow_t flow;
+    bit [15:0] outer;
+    bit [15:0] inner;
+    bit [15:0] near[3];
+    string row;
+    int shortest;
+    int entry;
+    int from;
+
+    start_up();
+    from = board.record_word_seen.size();
+
+    $display("service_tag: tracked data behind service tags on ports 1 to 4");
+    for (int i = 0; i < 4; i++) begin
+      row = i >= 2 ? "ipv6" : "ipv4";
+      flow = roomy_flow(1, i >= 2);
+      track(i + 1, 0, flow);
+      if (i % 2 == 0) send_tag_ramp({row, "_tracked_data"}, 1, i + 1, flow, 0, SERVICE_TAG, i);
+      else send_tag_ramp({row, "_ce_tracked_data"}, 1, i + 1, flow, 1, SERVICE_TAG, i);
+    end
+
+    $display("service_tag: marks and notifications behind service tags on port 5");
+    for (int v6 = 0; v6 < 2; v6++) begin
+      flow = roomy_flow(0, v6);
+      send_tag_join($sformatf("%s_ce_data", v6 ? "ipv6" : "ipv4"), 1, 5, flow, tagged_data(flow, 1, SERVICE_TAG),
+                    tagged_cnp(flow, 0), 1, 0);
+    end
+    flow = roomy_flow(0);
+    send_tag_join("cnp_after_untagged_mark", 1, 5, flow, tagged_data(flow, 1, 0), tagged_cnp(flow, SERVICE_TAG), 1, 0);
+    flow = roomy_flow(1, 1);
+    track(5, 0, flow);
+    send_tag_join("cnp_after_customer_tag_mark", 1, 5, flow, tagged_data(flow, 1, CUSTOMER_TAG),
+                  tagged_cnp(flow, SERVICE_TAG), 1, 1);
+
+    $display("service_tag: filter entry 2 of port 7 written by service-tagged frames");
+    flow = roomy_flow(1);
+    send(7, tagged_write(16'h0008, {16'h0, host_fold(flow.rp)}, SERVICE_TAG), 2);
+    send(7, tagged_write(16'h0009, {16'h0, host_fold(flow.np)}, SERVICE_TAG, 0, 0, 1), 2);
+    send(7, tagged_write(16'h000A, {flow.rp_qpn, flow.np_qpn}, SERVICE_TAG, 0, 120), 2);
+    send(7, tagged_write(16'h000B, 48'h1, SERVICE_TAG, 0, 0, 1), 2);
+    send_tag_join("filter_write", 1, 7, flow, data_of(flow, 1), cnp_of(flow), 1, 1);
+
+    // A configuration frame behind two tags would enable its entry
+    $display("service_tag: two tags on port 6");
+    for (int pair = 0; pair < 4; pair++) begin
+      outer = pair < 2 ? SERVICE_TAG : CUSTOMER_TAG;
+      inner = pair % 2 ? CUSTOMER_TAG : SERVICE_TAG;
+      flow = roomy_flow(0, pair % 2);
+      send_tag_join($sformatf("tags_%04h_%04h_data", outer, inner), 0, 6, flow, tagged_data(flow, 1, outer, inner),
+                    cnp_of(flow), 0, 0);
+      flow = roomy_flow(1);
+      track(6, pair, flow, 0);
+      send(6, tagged_write(16'(4 * pair + 3), 48'h1, outer, inner), 2);
+      send_tag_join($sformatf("tags_%04h_%04h_config", outer, inner), 0, 6, flow, data_of(flow, 1), cnp_of(flow), 1, 0);
+    end
+
+    // The shortest configuration frame enables its entry, and the one a byte shorter would disable it
+    $display("service_tag: shortest service-tagged frames on port 0 and one byte less");
+    for (int v6 = 0; v6 < 2; v6++) begin
+      row = v6 ? "ipv6" : "ipv4";
+      for (int shorter = 0; shorter < 2; shorter++) begin
+        shortest = v6 ? 78 : 58;
+        flow = roomy_flow(0, v6);
+        send_tag_join($sformatf("%s_data_%0d_bytes", row, shortest - shorter), !shorter, 0, flow,
+                      tagged_data(flow, 1, SERVICE_TAG, 0, shortest - shorter), cnp_of(flow), !shorter, 0);
+        flow = roomy_flow(0, v6);
+        send_tag_join($sformatf("%s_cnp_%0d_bytes", row, shortest - shorter), !shorter, 0, flow, data_of(flow, 1),
+                      tagged_cnp(flow, SERVICE_TAG, 0, shortest - shorter), !shorter, 0);
+
+        shortest = v6 ? 86 : 66;
+        entry = 2 * v6 + shorter;
+        flow = roomy_flow(1);
+        track(0, entry, flow, shorter);
+        send(0, tagged_write(16'(4 * entry + 3), {47'h0, !shorter}, SERVICE_TAG, 0, shortest - shorter, v6), 2);
+        send_tag_join($sformatf("%s_config_%0d_bytes", row, shortest - shorter), !shorter, 0, flow, data_of(flow, 1),
+                      cnp_of(flow), 1, 1);
+      end
+    end
+
+    $display("service_tag: Ethertypes near the service tag on port 0");
+    near = '{16'h88A9, 16'h89A8, 16'h9100};
+    foreach (near[i]) begin
+      flow = roomy_flow(0, i == 1);
+      send_tag_join($sformatf("ethertype_%04h", near[i]), 0, 0, flow, tagged_data(flow, 1, near[i]), cnp_of(flow), 0, 0);
+    end
+    await_records();
+    judge_tag_cases(from);
+
+    // The minimum of 10 moves the rate cut from sample 8 to sample 10
+    $display("service_tag: cut minimum written by a service-tagged frame on port 1");
+    from = board.record_word_seen.size();
+    flow = roomy_flow(1);
+    track(1, 1, flow);
+    send(1, tagged_write(16'h0101, 48'd10, SERVICE_TAG, 0, 0, 1), 2);
+    send_tag_ramp("top_register_write", 1, 1, flow, 0, 0, 4, 14, 10);
+    write_register(1, 16'h0101, 48'd8);
+    await_records();
+    judge_tag_cases(from);
+
+    $display("service_tag: %0d cases checked, %0d failed", tag_checked, tag_failures.size());
+    if (tag_failures.size() > 0) board.error($sformatf("service_tag: %0d of %0d cases failed", tag_failures.size(), tag_checked));
+    write_register(0, 16'h0103, 48'h7, 0);
+  endtask
+
   // Full-count runs of the scrub step. An entry is idle only 2^23 cycles after its last event, so the entries of
   // every case are made at start-up and are idle when the scrubber's third round reaches their sets. The receive
   // clocks stand still through the long stretches without traffic, which would cost most of the run otherwise.
@@ -4040,6 +4306,7 @@
       "config": test_config();
       "review": test_review();
       "cases": test_cases();
+      "service_tag": test_service_tag();
       "scan": test_scan();
       "xcheck": test_xcheck();
       default: board.error($sformatf("no test named %s", test_name));
