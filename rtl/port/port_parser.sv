// Header capture

module port_parser
  import cnla_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              flush,
  input  logic [255:0]      beat_data,
  input  logic [31:0]       beat_keep,
  input  logic              beat_valid,
  input  logic              beat_last,
  input  logic              beat_user,
  input  logic [TIME_W-1:0] beat_time,
  output logic              frame_done,
  output logic              header_ok,
  output logic              ce,
  output logic [31:0]       source_fold,
  output logic [31:0]       destination_fold,
  output logic [15:0]       udp_port,
  output logic [7:0]        opcode,
  output logic [23:0]       queue_pair,
  output logic [15:0]       register_address,
  output logic [47:0]       register_value,
  output logic              event_length_ok,
  output logic              config_length_ok,
  output logic [TIME_W-1:0] stamp
);

  // Formats are numbered {IPv6, VLAN}
  localparam int FORMATS = 4;

  function automatic int l3_offset(input int format);
    return 14 + 4 * (format % 2);
  endfunction

  function automatic int bth_offset(input int format);
    return l3_offset(format) + ((format / 2) != 0 ? 40 : 20) + 8;
  endfunction

  function automatic int source_offset(input int format);
    return l3_offset(format) + ((format / 2) != 0 ? 8 : 12);
  endfunction

  function automatic int destination_offset(input int format);
    return l3_offset(format) + ((format / 2) != 0 ? 24 : 16);
  endfunction

  function automatic int address_length(input int format);
    return (format / 2) != 0 ? 16 : 4;
  endfunction

  logic [31:0][7:0] beat_bytes;
  logic [1:0]       position;
  logic             frame_start;
  logic             customer_tag;
  logic             service_tag;
  logic             vlan_now;
  logic [1:0]       format_now;
  logic [1:0]       format;
  logic             discard;
  logic             discard_now;

  logic [FORMATS-1:0]       format_header_ok;
  logic [FORMATS-1:0]       format_ce;
  logic [FORMATS-1:0][31:0] source_first;
  logic [FORMATS-1:0][31:0] destination_first;
  logic [FORMATS-1:0][31:0] source_second;
  logic [FORMATS-1:0][31:0] destination_second;
  logic [FORMATS-1:0][15:0] udp_port_candidate;
  logic [FORMATS-1:0][7:0]  opcode_candidate;
  logic [FORMATS-1:0][23:0] queue_pair_candidate;
  logic [FORMATS-1:0][15:0] address_candidate;
  logic [FORMATS-1:0][31:0] value_high_candidate;
  logic [FORMATS-1:0][15:0] value_low_candidate;
  logic [FORMATS-1:0][1:0]  opcode_beat;
  logic [FORMATS-1:0][1:0]  pair_beat;
  logic [FORMATS-1:0][1:0]  value_low_beat;
  logic [FORMATS-1:0][1:0]  event_beat;
  logic [FORMATS-1:0][1:0]  config_beat;
  logic [FORMATS-1:0]       event_keep;
  logic [FORMATS-1:0]       config_keep;

  assign beat_bytes = beat_data;

  // Track the beat position within the frame
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= 2'd0;
    end else if (beat_valid) begin
      if (beat_last) begin
        position <= 2'd0;
      end else if (position != 2'd3) begin
        position <= position + 2'd1;
      end
    end
  end

  assign frame_start = beat_valid & (position == 2'd0);

  // Select the layout from beat 0
  assign customer_tag = (beat_bytes[12] == 8'h81) && (beat_bytes[13] == 8'h00);
  assign service_tag = (beat_bytes[12] == 8'h88) && (beat_bytes[13] == 8'hA8);
  assign vlan_now = customer_tag | service_tag;
  assign format_now = {vlan_now ? beat_bytes[16][7] : beat_bytes[12][7], vlan_now};

  // Check headers and pick fields for each layout
  for (genvar f = 0; f < FORMATS; f++) begin : g_format
    localparam int IPV6 = f / 2;
    localparam int VLAN = f % 2;
    localparam int L3 = l3_offset(f);
    localparam int ETHERTYPE = L3 - 2;
    localparam int BTH = bth_offset(f);

    logic type_match;

    if (IPV6 != 0) begin : g_ipv6
      assign type_match = {beat_bytes[ETHERTYPE], beat_bytes[ETHERTYPE+1]} == 16'h86DD;
      assign format_header_ok[f] = type_match
                                 && (VLAN == 0 || vlan_now)
                                 && beat_bytes[L3][7:4] == 4'h6
                                 && beat_bytes[L3+6] == 8'd17;
      assign format_ce[f] = &beat_bytes[L3+1][5:4];
    end else begin : g_ipv4
      assign type_match = {beat_bytes[ETHERTYPE], beat_bytes[ETHERTYPE+1]} == 16'h0800;
      assign format_header_ok[f] = type_match
                                 && (VLAN == 0 || vlan_now)
                                 && beat_bytes[L3] == 8'h45
                                 && beat_bytes[L3+9] == 8'd17;
      assign format_ce[f] = &beat_bytes[L3+1][1:0];
    end

    // Fold the address bytes of beats 0 and 1 into big-endian word lanes
    localparam int SOURCE = source_offset(f);
    localparam int DESTINATION = destination_offset(f);
    localparam int LENGTH = address_length(f);

    logic [1:0][31:0] source_part;
    logic [1:0][31:0] destination_part;

    always_comb begin
      source_part = '0;
      destination_part = '0;
      for (int beat = 0; beat < 2; beat++) begin
        for (int lane = 0; lane < 32; lane++) begin
          if (32 * beat + lane >= SOURCE && 32 * beat + lane < SOURCE + LENGTH) begin
            source_part[beat][8*(3-(32*beat+lane-SOURCE)%4) +: 8] ^= beat_bytes[lane];
          end
          if (32 * beat + lane >= DESTINATION && 32 * beat + lane < DESTINATION + LENGTH) begin
            destination_part[beat][8*(3-(32*beat+lane-DESTINATION)%4) +: 8] ^= beat_bytes[lane];
          end
        end
      end
    end

    assign source_first[f] = source_part[0];
    assign destination_first[f] = destination_part[0];
    assign source_second[f] = source_part[1];
    assign destination_second[f] = destination_part[1];

    assign udp_port_candidate[f] = {beat_bytes[(BTH-6)%32], beat_bytes[(BTH-5)%32]};
    assign opcode_candidate[f] = beat_bytes[BTH%32];
    assign queue_pair_candidate[f] = {beat_bytes[(BTH+5)%32], beat_bytes[(BTH+6)%32], beat_bytes[(BTH+7)%32]};
    assign address_candidate[f] = {beat_bytes[(BTH+12)%32], beat_bytes[(BTH+13)%32]};
    assign value_high_candidate[f] = {beat_bytes[(BTH+14)%32], beat_bytes[(BTH+15)%32],
                                      beat_bytes[(BTH+16)%32], beat_bytes[(BTH+17)%32]};
    assign value_low_candidate[f] = {beat_bytes[(BTH+18)%32], beat_bytes[(BTH+19)%32]};

    assign opcode_beat[f] = 2'(BTH / 32);
    assign pair_beat[f] = 2'((BTH + 5) / 32);
    assign value_low_beat[f] = 2'((BTH + 18) / 32);
    assign event_beat[f] = 2'((BTH + 11) / 32);
    assign config_beat[f] = 2'((BTH + 19) / 32);
    assign event_keep[f] = beat_keep[(BTH+11)%32];
    assign config_keep[f] = beat_keep[(BTH+19)%32];
  end

  // Beat 0 fields
  logic first_clk;

  clock_gate u_first_gate (
    .clk    (clk),
    .en     (frame_start),
    .test_en(scan_en),
    .gclk   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    format <= format_now;
    header_ok <= |format_header_ok;
    ce <= format_ce[format_now];
    stamp <= beat_time;
  end

  // Addresses and UDP port over beats 0 and 1
  logic fold_load;
  logic fold_clk;

  assign fold_load = beat_valid & ~position[1];

  clock_gate u_fold_gate (
    .clk    (clk),
    .en     (fold_load),
    .test_en(scan_en),
    .gclk   (fold_clk)
  );

  always_ff @(posedge fold_clk) begin
    udp_port <= udp_port_candidate[format];
    if (!position[0]) begin
      source_fold <= source_first[format_now];
      destination_fold <= destination_first[format_now];
    end else begin
      source_fold <= source_fold ^ source_second[format];
      destination_fold <= destination_fold ^ destination_second[format];
    end
  end

  // Transport header fields, each group from the beat that holds it. In every layout the
  // queue pair, register address and value bytes 0 to 3 share one beat, while value bytes 4
  // and 5 can fall into the next beat (IPv4 with VLAN).
  logic        opcode_load;
  logic        pair_load;
  logic        value_low_load;
  logic        opcode_clk;
  logic        pair_clk;
  logic        value_low_clk;
  logic [31:0] value_high;
  logic [15:0] value_low;

  assign opcode_load = beat_valid & (position == opcode_beat[format]);
  assign pair_load = beat_valid & (position == pair_beat[format]);
  assign value_low_load = beat_valid & (position == value_low_beat[format]);

  clock_gate u_opcode_gate (
    .clk    (clk),
    .en     (opcode_load),
    .test_en(scan_en),
    .gclk   (opcode_clk)
  );

  clock_gate u_pair_gate (
    .clk    (clk),
    .en     (pair_load),
    .test_en(scan_en),
    .gclk   (pair_clk)
  );

  clock_gate u_value_low_gate (
    .clk    (clk),
    .en     (value_low_load),
    .test_en(scan_en),
    .gclk   (value_low_clk)
  );

  always_ff @(posedge opcode_clk) begin
    opcode <= opcode_candidate[format];
  end

  always_ff @(posedge pair_clk) begin
    queue_pair <= queue_pair_candidate[format];
    register_address <= address_candidate[format];
    value_high <= value_high_candidate[format];
  end

  always_ff @(posedge value_low_clk) begin
    value_low <= value_low_candidate[format];
  end

  assign register_value = {value_high, value_low};

  // Note whether the frame reaches the last byte that each class needs
  always_ff @(posedge clk) begin
    if (beat_valid) begin
      if (position == 2'd0) begin
        event_length_ok <= 1'b0;
        config_length_ok <= 1'b0;
      end else begin
        if (position == event_beat[format]) begin
          event_length_ok <= event_keep[format];
        end
        if (position == config_beat[format]) begin
          config_length_ok <= config_keep[format];
        end
      end
    end
  end

  // Discard a frame that overlaps a flush
  assign discard_now = flush | (discard & ~frame_start);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discard <= 1'b0;
      frame_done <= 1'b0;
    end else begin
      discard <= discard_now;
      frame_done <= beat_valid & beat_last & ~beat_user & ~discard_now;
    end
  end

endmodule
