// CNLA frame builder

package cnla_frame_pkg;

  // Seeded random source, the same in every simulator
  class random_source;
    bit [63:0] state;

    function new(longint unsigned seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ (seed * 64'hBF58_476D_1CE4_E5B9);
      if (state == 0) state = 1;
      void'(next());
    endfunction

    function bit [63:0] next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function bit [31:0] word();
      bit [63:0] value;
      value = next();
      return value[63:32];
    endfunction

    // Uniform in low..high
    function int range(int low, int high);
      bit [63:0] value;
      if (high <= low) return low;
      value = next();
      return low + int'(value[62:31] % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // One frame on a MAC stream
  class frame;
    byte unsigned bytes[$];
    bit error = 0;
    int idle_before = 0;
    longint start_ps = 0;
    longint after_serial = -1;
    longint after_check = -1;
    bit dropped = 0;
    int phase = 0;
    int port = 0;
    longint serial = 0;
    longint sof_edge = 0;
    longint eof_edge = 0;
    longint sof_ps = 0;
    longint eof_ps = 0;

    function frame copy();
      frame other;
      other = new();
      other.bytes = bytes;
      other.error = error;
      other.idle_before = idle_before;
      other.start_ps = start_ps;
      other.phase = phase;
      return other;
    endfunction

    function int beats();
      return (bytes.size() + 31) / 32;
    endfunction
  endclass

  // Endpoint address, folded to 32 bits for IPv6
  typedef struct {
    bit v6;
    bit [127:0] address;
  } host_t;

  function automatic bit [31:0] host_fold(host_t host);
    if (!host.v6) return host.address[31:0];
    return host.address[127:96] ^ host.address[95:64] ^ host.address[63:32] ^ host.address[31:0];
  endfunction

  function automatic host_t host4(bit [31:0] address);
    host_t host;
    host.v6 = 0;
    host.address = {96'h0, address};
    return host;
  endfunction

  // Tag Ethertypes at bytes 12 and 13
  localparam bit [15:0] CUSTOMER_TAG = 16'h8100;
  localparam bit [15:0] SERVICE_TAG = 16'h88A8;

  // Header faults that must give no event
  typedef enum int {
    FAULT_NONE,
    FAULT_ETHERTYPE,
    FAULT_QINQ,
    FAULT_IHL,
    FAULT_PROTOCOL,
    FAULT_VERSION,
    FAULT_UDP_PORT,
    FAULT_SHORT
  } fault_e;

  typedef struct {
    host_t source;
    host_t destination;
    bit vlan;
    bit [15:0] tag_type;
    bit [15:0] second_tag;
    bit [1:0] ecn;
    bit [7:0] opcode;
    bit [23:0] queue_pair;
    bit [15:0] register_address;
    bit [47:0] register_value;
    int length;
    fault_e fault;
    bit error;
  } frame_spec_t;

  class frame_builder;
    random_source random;

    function new(random_source random_in);
      random = random_in;
    endfunction

    function frame_spec_t blank();
      frame_spec_t spec;
      spec.source = host4(32'h0A00_0001);
      spec.destination = host4(32'h0A00_0002);
      spec.vlan = 0;
      spec.tag_type = CUSTOMER_TAG;
      spec.second_tag = 0;
      spec.ecn = 2'b00;
      spec.opcode = 8'h0A;
      spec.queue_pair = 24'h00_0011;
      spec.register_address = 0;
      spec.register_value = 0;
      spec.length = 0;
      spec.fault = FAULT_NONE;
      spec.error = 0;
      return spec;
    endfunction

    function void put_word(ref byte unsigned bytes[$], input int offset, input bit [31:0] value);
      bytes[offset] = value[31:24];
      bytes[offset + 1] = value[23:16];
      bytes[offset + 2] = value[15:8];
      bytes[offset + 3] = value[7:0];
    endfunction

    // Offset of the network header behind the tags
    function int network_offset(frame_spec_t spec);
      if (!spec.vlan) return 14;
      return spec.second_tag != 0 ? 22 : 18;
    endfunction

    // Smallest length that still gives an event of this kind
    function int minimum_length(frame_spec_t spec);
      int bth;
      bth = network_offset(spec) + (spec.source.v6 ? 40 : 20) + 8;
      return bth + (spec.opcode == 8'hC0 ? 20 : 12);
    endfunction

    function frame build(frame_spec_t spec);
      frame result;
      int l3;
      int udp;
      int bth;
      int length;
      int needed;
      bit [63:0] payload;

      result = new();
      needed = minimum_length(spec);
      length = needed < 64 ? 64 : needed;
      if (spec.length > 0) length = spec.length;
      if (spec.fault == FAULT_SHORT) length = needed - 1;
      for (int i = 0; i < length; i++) result.bytes.push_back(random.range(0, 255));

      // Ethernet and tags
      put_word(result.bytes, 0, 32'h0200_0000 | random.range(0, 255));
      put_word(result.bytes, 4, 32'h0000_0200);
      result.bytes[8] = 8'h00;
      result.bytes[9] = 8'h00;
      result.bytes[10] = 8'h00;
      result.bytes[11] = 8'h01;
      l3 = network_offset(spec);
      if (spec.vlan) begin
        result.bytes[12] = spec.tag_type[15:8];
        result.bytes[13] = spec.tag_type[7:0];
        result.bytes[14] = 8'h20;
        result.bytes[15] = 8'h05;
      end
      if (spec.vlan && spec.second_tag != 0) begin
        result.bytes[16] = spec.second_tag[15:8];
        result.bytes[17] = spec.second_tag[7:0];
        result.bytes[18] = 8'h20;
        result.bytes[19] = 8'h06;
      end
      result.bytes[l3 - 2] = spec.source.v6 ? 8'h86 : 8'h08;
      result.bytes[l3 - 1] = spec.source.v6 ? 8'hDD : 8'h00;
      if (spec.fault == FAULT_ETHERTYPE) result.bytes[l3 - 2] = 8'h89;

      // Put a customer tag behind a service tag. Without a tag of its own the frame loses bytes 16 and 17 of its
      // network header, which no check reads.
      if (spec.fault == FAULT_QINQ) begin
        result.bytes[12] = SERVICE_TAG[15:8];
        result.bytes[13] = SERVICE_TAG[7:0];
        result.bytes[16] = CUSTOMER_TAG[15:8];
        result.bytes[17] = CUSTOMER_TAG[7:0];
      end

      // Network header
      if (!spec.source.v6) begin
        result.bytes[l3] = spec.fault == FAULT_IHL ? 8'h46 : 8'h45;
        result.bytes[l3 + 1] = {6'h0, spec.ecn} | (random.range(0, 63) << 2);
        result.bytes[l3 + 8] = 8'h40;
        result.bytes[l3 + 9] = spec.fault == FAULT_PROTOCOL ? 8'd6 : 8'd17;
        put_word(result.bytes, l3 + 12, spec.source.address[31:0]);
        put_word(result.bytes, l3 + 16, spec.destination.address[31:0]);
        udp = l3 + 20;
      end else begin
        result.bytes[l3] = {spec.fault == FAULT_VERSION ? 4'd4 : 4'd6, 4'(random.range(0, 15))};
        result.bytes[l3 + 1] = {2'(random.range(0, 3)), spec.ecn, 4'(random.range(0, 15))};
        result.bytes[l3 + 6] = spec.fault == FAULT_PROTOCOL ? 8'd6 : 8'd17;
        result.bytes[l3 + 7] = 8'd64;
        for (int w = 0; w < 4; w++) begin
          put_word(result.bytes, l3 + 8 + 4 * w, spec.source.address[127 - 32 * w -: 32]);
          put_word(result.bytes, l3 + 24 + 4 * w, spec.destination.address[127 - 32 * w -: 32]);
        end
        udp = l3 + 40;
      end

      // Transport header
      result.bytes[udp + 2] = 8'h12;
      result.bytes[udp + 3] = spec.fault == FAULT_UDP_PORT ? 8'hB6 : 8'hB7;
      bth = udp + 8;
      result.bytes[bth] = spec.opcode;
      result.bytes[bth + 4] = 8'h00;
      result.bytes[bth + 5] = spec.queue_pair[23:16];
      result.bytes[bth + 6] = spec.queue_pair[15:8];
      result.bytes[bth + 7] = spec.queue_pair[7:0];
      payload = {spec.register_address, spec.register_value};
      if (spec.opcode == 8'hC0) begin
        for (int i = 0; i < 8 && bth + 12 + i < length; i++) begin
          result.bytes[bth + 12 + i] = payload[63 - 8 * i -: 8];
        end
      end

      result.error = spec.error;
      return result;
    endfunction

    // Data packet from source to destination, queue pair of the receiver
    function frame data(host_t source, host_t destination, bit [23:0] queue_pair, bit ce, int length = 0, bit vlan = 0,
                        fault_e fault = FAULT_NONE, bit [1:0] ecn = 2'b00, bit error = 0,
                        bit [15:0] tag_type = CUSTOMER_TAG, bit [15:0] second_tag = 0);
      frame_spec_t spec;
      spec = blank();
      spec.fault = fault;
      spec.error = error;
      spec.source = source;
      spec.destination = destination;
      spec.queue_pair = queue_pair;
      spec.ecn = ce ? 2'b11 : (ecn != 2'b00 ? ecn : 2'(random.range(0, 2)));
      spec.opcode = random.chance(50) ? 8'h0A : 8'h04;
      spec.length = length;
      spec.vlan = vlan;
      spec.tag_type = tag_type;
      spec.second_tag = second_tag;
      return build(spec);
    endfunction

    // Congestion notification from the notification point back to the sender
    function frame cnp(host_t source, host_t destination, bit [23:0] queue_pair, int length = 0, bit vlan = 0,
                       bit [15:0] tag_type = CUSTOMER_TAG, bit [15:0] second_tag = 0);
      frame_spec_t spec;
      spec = blank();
      spec.source = source;
      spec.destination = destination;
      spec.queue_pair = queue_pair;
      spec.ecn = 2'(random.range(0, 3));
      spec.opcode = 8'h81;
      spec.length = length;
      spec.vlan = vlan;
      spec.tag_type = tag_type;
      spec.second_tag = second_tag;
      return build(spec);
    endfunction

    function frame configuration(bit [15:0] address, bit [47:0] value, int length = 0, bit v6 = 0, bit vlan = 0,
                                 fault_e fault = FAULT_NONE, bit error = 0, bit [15:0] tag_type = CUSTOMER_TAG,
                                 bit [15:0] second_tag = 0);
      frame_spec_t spec;
      spec = blank();
      spec.fault = fault;
      spec.error = error;
      if (v6) begin
        spec.source.v6 = 1;
        spec.source.address = {random.word(), random.word(), random.word(), random.word()};
        spec.destination.v6 = 1;
        spec.destination.address = {random.word(), random.word(), random.word(), random.word()};
      end
      spec.vlan = vlan;
      spec.tag_type = tag_type;
      spec.second_tag = second_tag;
      spec.opcode = 8'hC0;
      spec.ecn = 2'(random.range(0, 3));
      spec.register_address = address;
      spec.register_value = value;
      spec.length = length;
      return build(spec);
    endfunction

    // Frame that is no RoCE event of any kind
    function frame filler(int length = 0);
      frame_spec_t spec;
      int choice;
      spec = blank();
      spec.source = host4(32'hC0A8_0000 | random.range(0, 65535));
      spec.destination = host4(32'hC0A8_0000 | random.range(0, 65535));
      spec.queue_pair = random.range(0, 1 << 20);
      spec.length = length;
      choice = random.range(0, 5);
      case (choice)
        0: spec.fault = FAULT_ETHERTYPE;
        1: spec.fault = FAULT_UDP_PORT;
        2: spec.fault = FAULT_PROTOCOL;
        3: spec.ecn = 2'b10;
        4: spec.error = 1;
        default: spec.fault = FAULT_QINQ;
      endcase
      if (choice == 4) spec.ecn = 2'b11;
      return build(spec);
    endfunction
  endclass

endpackage
