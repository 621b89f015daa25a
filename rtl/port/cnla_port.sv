// Port partition

module cnla_port
  import cnla_pkg::*;
#(
  parameter int EB_DEPTH = 16
) (
  input  logic              rx_clk,
  input  logic              rx_rst_n,
  input  logic [255:0]      mac_tdata,
  input  logic [31:0]       mac_tkeep,
  input  logic              mac_tvalid,
  input  logic              mac_tlast,
  input  logic              mac_tuser,
  output logic              mac_tready,
  input  logic              core_clk,
  input  logic              core_rst_n,
  output logic [EVT_W-1:0]  evt_data,
  output logic              evt_valid,
  input  logic              evt_pop,
  input  logic [TIME_W-1:0] tc_gray,
  input  logic              scan_clk,
  input  logic              scan_en,
  input  logic              test_mode,
  input  logic [3:0]        scan_in,
  output logic [3:0]        scan_out
);

  localparam int ENTRY_W = EVT_W;
  localparam int INDEX_W = $clog2(EB_DEPTH);
  localparam int POINTER_W = $clog2(2 * EB_DEPTH);

  // Clocks
  logic rx_clk_mux;
  logic core_clk_mux;

  clock_mux u_rx_clock_mux (
    .clk_func(rx_clk),
    .clk_scan(scan_clk),
    .sel     (test_mode),
    .clk_out (rx_clk_mux)
  );

  clock_mux u_core_clock_mux (
    .clk_func(core_clk),
    .clk_scan(scan_clk),
    .sel     (test_mode),
    .clk_out (core_clk_mux)
  );

  // Resets and flushes across the two domains
  logic rx_rst_n_sync;
  logic core_rst_n_sync;
  logic core_rst_n_at_rx;
  logic rx_rst_n_at_core;
  logic core_flush;
  logic rx_flush;

  reset_sync u_rx_reset_sync (
    .clk      (rx_clk_mux),
    .rst_n_in (rx_rst_n),
    .test_mode(test_mode),
    .rst_n_out(rx_rst_n_sync)
  );

  reset_sync u_core_reset_sync (
    .clk      (core_clk_mux),
    .rst_n_in (core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n_sync)
  );

  sync_2ff #(
    .WIDTH(1)
  ) u_core_flush_sync (
    .clk(rx_clk_mux),
    .d  (core_rst_n_sync),
    .q  (core_rst_n_at_rx)
  );

  sync_2ff #(
    .WIDTH(1)
  ) u_rx_flush_sync (
    .clk(core_clk_mux),
    .d  (rx_rst_n_sync),
    .q  (rx_rst_n_at_core)
  );

  assign core_flush = ~core_rst_n_at_rx;
  assign rx_flush = ~rx_rst_n_at_core;

  // The tap never stalls the MAC outside reset
  assign mac_tready = rx_rst_n_sync;

  // Chains are stitched after placement
  assign scan_out = 4'b0000;

  // Time count
  logic [TIME_W-1:0] tc_binary;

  port_time_sync u_time_sync (
    .clk      (rx_clk_mux),
    .tc_gray  (tc_gray),
    .tc_binary(tc_binary)
  );

  // Beat register
  logic [255:0]      beat_data;
  logic [31:0]       beat_keep;
  logic              beat_valid;
  logic              beat_last;
  logic              beat_user;
  logic [TIME_W-1:0] beat_time;

  port_beat_reg u_beat_reg (
    .clk       (rx_clk_mux),
    .rst_n     (rx_rst_n_sync),
    .scan_en   (scan_en),
    .mac_tdata (mac_tdata),
    .mac_tkeep (mac_tkeep),
    .mac_tvalid(mac_tvalid),
    .mac_tlast (mac_tlast),
    .mac_tuser (mac_tuser),
    .tc_binary (tc_binary),
    .beat_data (beat_data),
    .beat_keep (beat_keep),
    .beat_valid(beat_valid),
    .beat_last (beat_last),
    .beat_user (beat_user),
    .beat_time (beat_time)
  );

  // Header capture
  logic              frame_done;
  logic              header_ok;
  logic              ce;
  logic [31:0]       source_fold;
  logic [31:0]       destination_fold;
  logic [15:0]       udp_port;
  logic [7:0]        opcode;
  logic [23:0]       queue_pair;
  logic [15:0]       register_address;
  logic [47:0]       register_value;
  logic              event_length_ok;
  logic              config_length_ok;
  logic [TIME_W-1:0] stamp;

  port_parser u_parser (
    .clk             (rx_clk_mux),
    .rst_n           (rx_rst_n_sync),
    .scan_en         (scan_en),
    .flush           (core_flush),
    .beat_data       (beat_data),
    .beat_keep       (beat_keep),
    .beat_valid      (beat_valid),
    .beat_last       (beat_last),
    .beat_user       (beat_user),
    .beat_time       (beat_time),
    .frame_done      (frame_done),
    .header_ok       (header_ok),
    .ce              (ce),
    .source_fold     (source_fold),
    .destination_fold(destination_fold),
    .udp_port        (udp_port),
    .opcode          (opcode),
    .queue_pair      (queue_pair),
    .register_address(register_address),
    .register_value  (register_value),
    .event_length_ok (event_length_ok),
    .config_length_ok(config_length_ok),
    .stamp           (stamp)
  );

  // Tracking filter
  logic [FILTER_ENTRIES-1:0]       filter_enable;
  logic [FILTER_ENTRIES-1:0][31:0] filter_rp_address;
  logic [FILTER_ENTRIES-1:0][31:0] filter_np_address;
  logic [FILTER_ENTRIES-1:0][23:0] filter_rp_qpn;
  logic [FILTER_ENTRIES-1:0][23:0] filter_np_qpn;
  logic                            config_write;
  logic                            class_valid;
  logic [1:0]                      class_type;
  logic                            class_ce;
  logic [FILTER_ENTRIES-1:0]       class_match;
  logic [63:0]                     class_key;
  logic [TIME_W-1:0]               class_stamp;

  port_filter u_filter (
    .clk              (rx_clk_mux),
    .rst_n            (rx_rst_n_sync),
    .scan_en          (scan_en),
    .config_write     (config_write),
    .config_address   (class_key[63:48]),
    .config_value     (class_key[47:0]),
    .filter_enable    (filter_enable),
    .filter_rp_address(filter_rp_address),
    .filter_np_address(filter_np_address),
    .filter_rp_qpn    (filter_rp_qpn),
    .filter_np_qpn    (filter_np_qpn)
  );

  // Classification
  port_classify u_classify (
    .clk              (rx_clk_mux),
    .rst_n            (rx_rst_n_sync),
    .scan_en          (scan_en),
    .flush            (core_flush),
    .frame_done       (frame_done),
    .header_ok        (header_ok),
    .ce               (ce),
    .source_fold      (source_fold),
    .destination_fold (destination_fold),
    .udp_port         (udp_port),
    .opcode           (opcode),
    .queue_pair       (queue_pair),
    .register_address (register_address),
    .register_value   (register_value),
    .event_length_ok  (event_length_ok),
    .config_length_ok (config_length_ok),
    .stamp            (stamp),
    .filter_enable    (filter_enable),
    .filter_rp_address(filter_rp_address),
    .filter_np_address(filter_np_address),
    .filter_rp_qpn    (filter_rp_qpn),
    .filter_np_qpn    (filter_np_qpn),
    .class_valid      (class_valid),
    .class_type       (class_type),
    .class_ce         (class_ce),
    .class_match      (class_match),
    .class_key        (class_key),
    .class_stamp      (class_stamp)
  );

  // Event formation
  logic              event_valid;
  logic [1:0]        event_type;
  logic              event_ce;
  logic              event_tracked;
  logic [TIME_W-1:0] event_time;
  logic [63:0]       event_key;

  port_event u_event (
    .clk          (rx_clk_mux),
    .rst_n        (rx_rst_n_sync),
    .scan_en      (scan_en),
    .flush        (core_flush),
    .class_valid  (class_valid),
    .class_type   (class_type),
    .class_ce     (class_ce),
    .class_match  (class_match),
    .class_key    (class_key),
    .class_stamp  (class_stamp),
    .filter_np_qpn(filter_np_qpn),
    .config_write (config_write),
    .event_valid  (event_valid),
    .event_type   (event_type),
    .event_ce     (event_ce),
    .event_tracked(event_tracked),
    .event_time   (event_time),
    .event_key    (event_key)
  );

  // Elastic buffer
  logic [EB_DEPTH-1:0]  entry_write;
  logic [ENTRY_W-1:0]   entry_data;
  logic [ENTRY_W-1:0]   read_data;
  logic [INDEX_W-1:0]   read_index;
  logic [POINTER_W-1:0] write_gray;
  logic [POINTER_W-1:0] write_gray_sync;
  logic [POINTER_W-1:0] read_gray;
  logic [POINTER_W-1:0] read_gray_sync;

  eb_write #(
    .EB_DEPTH(EB_DEPTH)
  ) u_eb_write (
    .clk           (rx_clk_mux),
    .rst_n         (rx_rst_n_sync),
    .scan_en       (scan_en),
    .core_flush    (core_flush),
    .event_valid   (event_valid),
    .event_type    (event_type),
    .event_ce      (event_ce),
    .event_tracked (event_tracked),
    .event_time    (event_time),
    .event_key     (event_key),
    .read_gray_sync(read_gray_sync),
    .entry_write   (entry_write),
    .entry_data    (entry_data),
    .write_gray    (write_gray)
  );

  eb_array #(
    .EB_DEPTH(EB_DEPTH)
  ) u_eb_array (
    .clk        (rx_clk_mux),
    .scan_en    (scan_en),
    .entry_write(entry_write),
    .entry_data (entry_data),
    .read_index (read_index),
    .read_data  (read_data)
  );

  sync_2ff #(
    .WIDTH(POINTER_W)
  ) u_write_pointer_sync (
    .clk(core_clk_mux),
    .d  (write_gray),
    .q  (write_gray_sync)
  );

  sync_2ff #(
    .WIDTH(POINTER_W)
  ) u_read_pointer_sync (
    .clk(rx_clk_mux),
    .d  (read_gray),
    .q  (read_gray_sync)
  );

  eb_read #(
    .EB_DEPTH(EB_DEPTH)
  ) u_eb_read (
    .clk            (core_clk_mux),
    .rst_n          (core_rst_n_sync),
    .scan_en        (scan_en),
    .rx_flush       (rx_flush),
    .write_gray_sync(write_gray_sync),
    .read_data      (read_data),
    .evt_pop        (evt_pop),
    .read_index     (read_index),
    .read_gray      (read_gray),
    .evt_valid      (evt_valid),
    .evt_data       (evt_data)
  );

endmodule
