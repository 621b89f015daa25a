// Four-state control checks

package cnla_xcheck_pkg;

  int probes = 0;
  int bits = 0;
  longint samples = 0;
  int unknowns = 0;

endpackage

// One control signal or next-state value. It must be known at every rising edge
// of its clock from the first edge after its domain's reset, while care is not 0.
module cnla_xcheck_probe #(
  parameter int WIDTH = 1
) (
  input logic             clk,
  input logic             rst_n,
  input logic             care,
  input logic [WIDTH-1:0] value
);

  import cnla_scoreboard_pkg::*;

  bit seen_reset = 0;
  bit armed = 0;

  initial begin
    cnla_xcheck_pkg::probes++;
    cnla_xcheck_pkg::bits += WIDTH;
  end

  // Stay armed through later resets, whose registers load known values
  always @(posedge clk) begin
    if (armed || (seen_reset && rst_n === 1'b1)) begin
      armed = 1;
      if (care !== 1'b0) begin
        cnla_xcheck_pkg::samples++;
        if ($isunknown(value)) begin
          cnla_xcheck_pkg::unknowns++;
          board.error($sformatf("xcheck: %m is %b at %0.3f ns", value, $realtime));
        end
      end
    end
    if (rst_n === 1'b0) seen_reset = 1;
  end

endmodule

// Progress and totals, on the top's core clock
module cnla_xcheck_report (
  input logic clk,
  input logic rst_n
);

  import cnla_xcheck_pkg::*;

  longint cycles = 0;
  bit in_reset = 0;
  int resets = 0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      in_reset = 1;
    end else if (in_reset && rst_n === 1'b1) begin
      in_reset = 0;
      resets++;
      $display("xcheck: core reset %0d ended at %0.3f ns, %0d probes (%0d bits) watched", resets, $realtime, probes, bits);
    end
    if (resets > 0) begin
      cycles++;
      if (cycles % 1000 == 0) $display("xcheck: %0d core cycles, %0d samples, %0d unknown", cycles, samples, unknowns);
    end
  end

  final begin
    $display("xcheck: %0d probes (%0d bits) watched over %0d core cycles, %0d samples, %0d unknown",
             probes, bits, cycles, samples, unknowns);
  end

endmodule

// Top outputs and core reset
bind cnla_top cnla_xcheck_report u_xcheck_report (.clk(clk), .rst_n(rst_n));
bind cnla_top cnla_xcheck_probe q_core_reset (.clk(clk), .rst_n(rst_n), .care(1'b1), .value(rst_n));
bind cnla_top cnla_xcheck_probe d_core_reset (.clk(clk), .rst_n(rst_n), .care(1'b1), .value(u_core_reset_sync.sync_q1));
bind cnla_top cnla_xcheck_probe q_exp_tvalid (.clk(clk), .rst_n(rst_n), .care(1'b1), .value(exp_tvalid));
bind cnla_top cnla_xcheck_probe q_exp_tlast (.clk(clk), .rst_n(rst_n), .care(exp_tvalid), .value(exp_tlast));
bind cnla_top cnla_xcheck_probe #(.WIDTH(2)) q_ft_valid (.clk(clk), .rst_n(rst_n), .care(1'b1), .value({u_core.u_feedthrough.stage1_valid, ft_out_valid}));

// Partition resets, flushes and pointer synchronizers
bind cnla_port cnla_xcheck_probe q_rx_reset (.clk(rx_clk_mux), .rst_n(rx_rst_n_sync), .care(1'b1), .value(rx_rst_n_sync));
bind cnla_port cnla_xcheck_probe d_rx_reset (.clk(rx_clk_mux), .rst_n(rx_rst_n_sync), .care(1'b1), .value(u_rx_reset_sync.sync_q1));
bind cnla_port cnla_xcheck_probe q_core_flush (.clk(rx_clk_mux), .rst_n(rx_rst_n_sync), .care(1'b1), .value(core_rst_n_at_rx));
bind cnla_port cnla_xcheck_probe d_core_flush (.clk(rx_clk_mux), .rst_n(rx_rst_n_sync), .care(1'b1), .value(u_core_flush_sync.sync_q1));
bind cnla_port cnla_xcheck_probe #(.WIDTH($bits(read_gray_sync))) q_read_gray_sync (.clk(rx_clk_mux), .rst_n(rx_rst_n_sync), .care(1'b1), .value(read_gray_sync));
bind cnla_port cnla_xcheck_probe #(.WIDTH($bits(read_gray_sync))) d_read_gray_sync (.clk(rx_clk_mux), .rst_n(rx_rst_n_sync), .care(1'b1), .value(u_read_pointer_sync.sync_q1));
bind cnla_port cnla_xcheck_probe q_mac_tready (.clk(rx_clk_mux), .rst_n(rx_rst_n_sync), .care(1'b1), .value(mac_tready));
bind cnla_port cnla_xcheck_probe q_core_reset (.clk(core_clk_mux), .rst_n(core_rst_n_sync), .care(1'b1), .value(core_rst_n_sync));
bind cnla_port cnla_xcheck_probe d_core_reset (.clk(core_clk_mux), .rst_n(core_rst_n_sync), .care(1'b1), .value(u_core_reset_sync.sync_q1));
bind cnla_port cnla_xcheck_probe q_rx_flush (.clk(core_clk_mux), .rst_n(core_rst_n_sync), .care(1'b1), .value(rx_rst_n_at_core));
bind cnla_port cnla_xcheck_probe d_rx_flush (.clk(core_clk_mux), .rst_n(core_rst_n_sync), .care(1'b1), .value(u_rx_flush_sync.sync_q1));
bind cnla_port cnla_xcheck_probe #(.WIDTH($bits(write_gray_sync))) q_write_gray_sync (.clk(core_clk_mux), .rst_n(core_rst_n_sync), .care(1'b1), .value(write_gray_sync));
bind cnla_port cnla_xcheck_probe #(.WIDTH($bits(write_gray_sync))) d_write_gray_sync (.clk(core_clk_mux), .rst_n(core_rst_n_sync), .care(1'b1), .value(u_write_pointer_sync.sync_q1));

// Beat register
bind port_beat_reg cnla_xcheck_probe q_beat_valid (.clk(clk), .rst_n(rst_n), .care(1'b1), .value(beat_valid));
bind port_beat_reg cnla_xcheck_probe d_beat_valid (.clk(clk), .rst_n(rst_n), .care(1'b1), .value(rst_n ? mac_tvalid : 1'b0));
bind port_beat_reg cnla_xcheck_probe en_accept (.clk(clk), .rst_n(rst_n), .care(1'b1), .value(accept));
bind port_beat_reg cnla_xcheck_probe #(.WIDTH(2)) q_beat_end (.clk(clk), .rst_n(rst_n), .care(beat_valid), .value({beat_last, beat_user}));
bind port_beat_reg cnla_xcheck_probe #(.WIDTH(2)) d_beat_end (.clk(clk), .rst_n(rst_n), .care(accept), .value({mac_tlast, mac_tuser}));

// Parser: beat position, discard and frame end, then the fields read at the frame end
bind port_parser cnla_xcheck_probe #(.WIDTH(2)) q_position (.clk(clk), .rst_n(rst_n), .care(1'b1), .value(position));
bind port_parser cnla_xcheck_probe #(.WIDTH(2)) d_position (.clk(clk), .rst_n(rst_n), .care(1'b1),
  .value(!rst_n ? 2'd0 : (beat_valid ? (beat_last ? 2'd0 : (position != 2'd3 ? position + 2'd1 : position)) : position)));
bind port_parser cnla_xcheck_probe q_discard (.clk(clk), .rst_n(rst_n), .care(1'b1), .value(discard));
bind port_parser cnla_xcheck_probe d_discard (.clk(clk), .rst_n(rst_n), .care(1'b1), .value(!rst_n ? 1'b0 : discard_now));
bind port_parser cnla_xcheck_probe q_frame_done (.clk(clk), .rst_n(rst_n), .care(1'b1), .value(frame_done));
bind port_parser cnla_xcheck_probe d_frame_done (.clk(clk), .rst_n(rst_n), .care(1'b1),
  .value(!rst_n ? 1'b0 : (beat_valid & beat_last & ~beat_user & ~discard_now)));
bind port_parser cnla_xcheck_probe #(.WIDTH(2)) en_first_loads (.clk(clk), .rst_n(rst_n), .care(1'b1), .value({frame_start, fold_load}));

// The header loads index a table by format, which is unknown until the first beat after a
// receive reset loads it. Every format gives 0 in that beat, so it is left out.
bind port_parser cnla_xcheck_probe #(.WIDTH(3)) en_header_loads (.clk(clk), .rst_n(rst_n), .care(!frame_start),
  .value({opcode_load, pair_load, value_low_load}));
bind port_parser cnla_xcheck_probe #(.WIDTH(27)) q_frame_fields (.clk(clk), .rst_n(rst_n), .care(frame_done),
  .value({header_ok, udp_port, opcode, event_length_ok, config_length_ok}));
bind port_parser cnla_xcheck_probe d_header_ok (.clk(clk), .rst_n(rst_n), .care(frame_start), .value(|format_header_ok));
bind port_parser cnla_xcheck_probe #(.WIDTH(2)) d_length_ok (.clk(clk), .rst_n(rst_n), .care(beat_valid),
  .value(position == 2'd0 ? 2'b00
         : {position == event_beat[format] ? event_keep[format] : event_length_ok,
            position == config_beat[format] ? config_keep[format] : config_length_ok}));

// Classification
bind port_classify cnla_xcheck_probe q_class_valid (.clk(clk), .rst_n(rst_n), .care(1'b1), .value(class_valid));
bind port_classify cnla_xcheck_probe d_class_valid (.clk(clk), .rst_n(rst_n), .care(1'b1), .value(!rst_n ? 1'b0 : commit));
bind port_classify cnla_xcheck_probe #(.WIDTH(6)) q_class (.clk(clk), .rst_n(rst_n), .care(class_valid), .value({class_type, class_match}));
bind port_classify cnla_xcheck_probe #(.WIDTH(6)) d_class (.clk(clk), .rst_n(rst_n), .care(frame_done),
  .value(is_config ? {EVT_CONFIG, 4'b0000} : (is_cnp ? {EVT_CNP, cnp_match} : {EVT_DATA, data_match})));

// Event formation and the filter write
bind port_event cnla_xcheck_probe q_event_valid (.clk(clk), .rst_n(rst_n), .care(1'b1), .value(event_valid));
bind port_event cnla_xcheck_probe d_event_valid (.clk(clk), .rst_n(rst_n), .care(1'b1), .value(!rst_n ? 1'b0 : formed));
bind port_event cnla_xcheck_probe en_config_write (.clk(clk), .rst_n(rst_n), .care(1'b1), .value(config_write));
bind port_event cnla_xcheck_probe #(.WIDTH(3)) q_event_kind (.clk(clk), .rst_n(rst_n), .care(event_valid), .value({event_type, event_tracked}));
bind port_event cnla_xcheck_probe #(.WIDTH(3)) d_event_kind (.clk(clk), .rst_n(rst_n), .care(formed), .value({class_type, tracked}));

// Filter registers. Addresses and QPNs load the frame's value under the watched strobes.
bind port_filter cnla_xcheck_probe #(.WIDTH(16)) en_write (.clk(clk), .rst_n(rst_n), .care(1'b1),
  .value({16{config_write & in_range}} & (16'd1 << config_address[3:0])));
bind port_filter cnla_xcheck_probe #(.WIDTH(4)) q_enable (.clk(clk), .rst_n(rst_n), .care(1'b1), .value(filter_enable));
bind port_filter cnla_xcheck_probe #(.WIDTH(4)) d_enable (.clk(clk), .rst_n(rst_n), .care(1'b1),
  .value(!rst_n ? 4'd0 : {(config_write & in_range & config_address[3:0] == 4'd15) ? config_value[0] : filter_enable[3],
                          (config_write & in_range & config_address[3:0] == 4'd11) ? config_value[0] : filter_enable[2],
                          (config_write & in_range & config_address[3:0] == 4'd7) ? config_value[0] : filter_enable[1],
                          (config_write & in_range & config_address[3:0] == 4'd3) ? config_value[0] : filter_enable[0]}));
bind port_filter cnla_xcheck_probe #(.WIDTH(448)) q_filter (.clk(clk), .rst_n(rst_n), .care(1'b1),
  .value({filter_rp_address, filter_np_address, filter_rp_qpn, filter_np_qpn}));

// Elastic buffer, write side
bind eb_write cnla_xcheck_probe q_reset_delay (.clk(clk), .rst_n(rst_n), .care(1'b1), .value(reset_delay));
bind eb_write cnla_xcheck_probe d_reset_delay (.clk(clk), .rst_n(rst_n), .care(1'b1), .value(~rst_n));
bind eb_write cnla_xcheck_probe #(.WIDTH($bits({index, wrap, write_gray, full_gray}))) q_pointer (.clk(clk), .rst_n(rst_n), .care(1'b1),
  .value({index, wrap, write_gray, full_gray}));
bind eb_write cnla_xcheck_probe #(.WIDTH($bits({index, wrap, write_gray, full_gray}))) d_pointer (.clk(clk), .rst_n(rst_n), .care(1'b1),
  .value({index_next, wrap_next, write_gray_next, full_gray_next}));
bind eb_write cnla_xcheck_probe #(.WIDTH(20)) q_drops (.clk(clk), .rst_n(rst_n), .care(1'b1), .value(drops));
bind eb_write cnla_xcheck_probe #(.WIDTH(20)) d_drops (.clk(clk), .rst_n(rst_n), .care(1'b1),
  .value(!rst_n ? 20'd0 : (write ? 20'd0 : ((drop && drops != 20'hF_FFFF) ? drops + 20'd1 : drops))));
bind eb_write cnla_xcheck_probe #(.WIDTH(EB_DEPTH + 3)) en_write (.clk(clk), .rst_n(rst_n), .care(1'b1), .value({write, drop, full, entry_write}));

// Elastic buffer, read side
bind eb_read cnla_xcheck_probe #(.WIDTH(2)) q_reset_delay (.clk(clk), .rst_n(rst_n), .care(1'b1), .value(reset_delay));
bind eb_read cnla_xcheck_probe #(.WIDTH(2)) d_reset_delay (.clk(clk), .rst_n(rst_n), .care(1'b1), .value({reset_delay[0], ~rst_n}));
bind eb_read cnla_xcheck_probe #(.WIDTH(2)) q_valid (.clk(clk), .rst_n(rst_n), .care(1'b1), .value({evt_valid, next_valid}));
bind eb_read cnla_xcheck_probe #(.WIDTH(2)) d_valid (.clk(clk), .rst_n(rst_n), .care(1'b1),
  .value(flush ? 2'b00 : {head_free ? next_valid : evt_valid, next_load ? 1'b1 : (head_load ? 1'b0 : next_valid)}));
bind eb_read cnla_xcheck_probe #(.WIDTH($bits({read_index, wrap, read_gray}))) q_pointer (.clk(clk), .rst_n(rst_n), .care(1'b1),
  .value({read_index, wrap, read_gray}));
bind eb_read cnla_xcheck_probe #(.WIDTH($bits({read_index, wrap, read_gray}))) d_pointer (.clk(clk), .rst_n(rst_n), .care(1'b1),
  .value({index_next, wrap_next, read_gray_next}));
bind eb_read cnla_xcheck_probe #(.WIDTH(4)) en_move (.clk(clk), .rst_n(rst_n), .care(1'b1), .value({available, pop, head_load, next_load}));
bind eb_read cnla_xcheck_probe #(.WIDTH(2)) q_head_type (.clk(clk), .rst_n(rst_n), .care(evt_valid), .value(evt_data[EVT_W-1 -: 2]));
bind eb_read cnla_xcheck_probe #(.WIDTH(2)) q_next_type (.clk(clk), .rst_n(rst_n), .care(next_valid), .value(next[ENTRY_W-1 -: 2]));

// Time count and slot parity
bind top_time_count cnla_xcheck_probe #(.WIDTH(25)) q_count (.clk(clk), .rst_n(rst_n), .care(1'b1), .value({tc, slot_odd}));
bind top_time_count cnla_xcheck_probe #(.WIDTH(25)) d_count (.clk(clk), .rst_n(rst_n), .care(1'b1),
  .value(rst_n ? {tc + 24'd1, ~slot_odd} : 25'd0));
bind top_time_count cnla_xcheck_probe #(.WIDTH(COPIES * 24)) q_gray (.clk(clk), .rst_n(rst_n), .care(1'b1), .value(tc_gray));
bind top_time_count cnla_xcheck_probe #(.WIDTH(COPIES * 24)) d_gray (.clk(clk), .rst_n(rst_n), .care(1'b1),
  .value(rst_n ? {COPIES{tc ^ (tc >> 1)}} : '0));

// Slot control: sweep, admission weights and grants
bind top_slot_control cnla_xcheck_probe #(.WIDTH(9)) q_sweep (.clk(clk), .rst_n(rst_n), .care(1'b1), .value({sweep_active, sweep_address}));
bind top_slot_control cnla_xcheck_probe #(.WIDTH(9)) d_sweep (.clk(clk), .rst_n(rst_n), .care(1'b1), .value({next_sweep_active, next_sweep_address}));
bind top_slot_control cnla_xcheck_probe #(.WIDTH(23)) q_weights (.clk(clk), .rst_n(rst_n), .care(1'b1),
  .value({weight[3], weight[2], weight[1], weight[0], in_flight}));
bind top_slot_control cnla_xcheck_probe #(.WIDTH(23)) d_weights (.clk(clk), .rst_n(rst_n), .care(1'b1),
  .value(!rst_n ? 23'd0 : (!slot_odd ? {weight[2], weight[1], weight[0], slot_weight, next_in_flight}
                                     : {weight[3], weight[2], weight[1], weight[0], in_flight})));
bind top_slot_control cnla_xcheck_probe #(.WIDTH(4)) out_grants (.clk(clk), .rst_n(rst_n), .care(1'b1),
  .value({grant_enable, fallback_grant, readout_grant, side_allowed}));

// Arbiter
bind top_arbiter cnla_xcheck_probe #(.WIDTH(12)) q_arbiter (.clk(clk), .rst_n(rst_n), .care(1'b1), .value({next_port, evt_pop, a1_event_valid}));
bind top_arbiter cnla_xcheck_probe #(.WIDTH(12)) d_arbiter (.clk(clk), .rst_n(rst_n), .care(1'b1),
  .value(!rst_n ? 12'd0 : {granted ? grant_port + 3'd1 : next_port, grant, granted}));
bind top_arbiter cnla_xcheck_probe #(.WIDTH(10)) en_grant (.clk(clk), .rst_n(rst_n), .care(1'b1), .value({granted, any_valid, grant}));
bind top_arbiter cnla_xcheck_probe #(.WIDTH(5)) q_granted (.clk(clk), .rst_n(rst_n), .care(a1_event_valid),
  .value({a1_port, a1_event[cnla_pkg::EVT_TYPE_HI:cnla_pkg::EVT_TYPE_LO]}));
bind top_arbiter cnla_xcheck_probe #(.WIDTH(5)) d_granted (.clk(clk), .rst_n(rst_n), .care(granted),
  .value({grant_port, grant_data[cnla_pkg::EVT_TYPE_HI:cnla_pkg::EVT_TYPE_LO]}));

// Scrub slot and read-out admission
bind top_core cnla_xcheck_probe q_a1_scrub (.clk(clk), .rst_n(rst_n), .care(1'b1), .value(a1_scrub));
bind top_core cnla_xcheck_probe d_a1_scrub (.clk(clk), .rst_n(rst_n), .care(1'b1), .value(!rst_n ? 1'b0 : (fallback_grant & scrub_slot)));
bind top_core cnla_xcheck_probe #(.WIDTH(4)) out_readout (.clk(clk), .rst_n(rst_n), .care(1'b1), .value({readout_running, readout_accepted}));

// Top registers
bind top_registers cnla_xcheck_probe #(.WIDTH(6)) q_delay_select (.clk(clk), .rst_n(rst_n), .care(1'b1), .value({delay_select[1], delay_select[0]}));
bind top_registers cnla_xcheck_probe #(.WIDTH(6)) d_delay_select (.clk(clk), .rst_n(rst_n), .care(1'b1),
  .value(!rst_n ? 6'd0 : (slot_odd ? {delay_select[0], select} : {delay_select[1], delay_select[0]})));
bind top_registers cnla_xcheck_probe #(.WIDTH(32)) q_settings (.clk(clk), .rst_n(rst_n), .care(1'b1),
  .value({cut_threshold, cut_min_samples, notify_shift, react_shift}));
bind top_registers cnla_xcheck_probe #(.WIDTH(32)) d_settings (.clk(clk), .rst_n(rst_n), .care(1'b1),
  .value(!rst_n ? {16'h0100, 8'd8, 4'd6, 4'd6}
         : (!slot_odd ? {cut_threshold, cut_min_samples, notify_shift, react_shift}
            : {delay_select[1][0] ? delay_value[1] : cut_threshold,
               delay_select[1][1] ? ((delay_value[1][7:0] < 8'd2) ? 8'd2 : delay_value[1][7:0]) : cut_min_samples,
               delay_select[1][2] ? delay_value[1][3:0] : notify_shift,
               delay_select[1][2] ? delay_value[1][11:8] : react_shift})));
bind top_registers cnla_xcheck_probe #(.WIDTH(6)) out_decode (.clk(clk), .rst_n(rst_n), .care(1'b1), .value({select, readout_command}));

// Histogram read-out sequencer
bind top_readout cnla_xcheck_probe #(.WIDTH(12)) q_sequence (.clk(clk), .rst_n(rst_n), .care(1'b1), .value({pending, active, active_id, bin}));
bind top_readout cnla_xcheck_probe #(.WIDTH(12)) d_sequence (.clk(clk), .rst_n(rst_n), .care(1'b1),
  .value(!rst_n ? 12'd0
         : ((readout_grant && !active) ? {(pending & ~(2'b01 << slot_id)) | command, 1'b1, slot_id, 8'd1}
            : {pending | command, (readout_grant && bin == 8'hFF) ? 1'b0 : active, active_id, readout_grant ? bin + 8'd1 : bin})));
bind top_readout cnla_xcheck_probe #(.WIDTH(10)) q_slot (.clk(clk), .rst_n(rst_n), .care(1'b1), .value({a1_readout_valid, a1_readout_id, a1_readout_bin}));
bind top_readout cnla_xcheck_probe #(.WIDTH(10)) d_slot (.clk(clk), .rst_n(rst_n), .care(1'b1),
  .value(!rst_n ? 10'd0 : {readout_grant, slot_id, slot_bin}));
bind top_readout cnla_xcheck_probe #(.WIDTH(3)) out_sequence (.clk(clk), .rst_n(rst_n), .care(1'b1),
  .value({readout_request, readout_first, hist_open}));

// Histograms: read-out stages and SRAM controls, addresses while enabled
bind top_histogram cnla_xcheck_probe #(.WIDTH(9)) q_stages (.clk(clk), .rst_n(rst_n), .care(1'b1), .value({readout_valid[8:2], a9_valid, a9_readout}));
bind top_histogram cnla_xcheck_probe #(.WIDTH(9)) d_stages (.clk(clk), .rst_n(rst_n), .care(1'b1),
  .value(rst_n ? {readout_valid[7:1], a8_valid, readout_valid[8]} : 9'd0));
bind top_histogram cnla_xcheck_probe #(.WIDTH(9)) q_readout_7 (.clk(clk), .rst_n(rst_n), .care(readout_valid[7]), .value({readout_id[7], readout_bin[7]}));
bind top_histogram cnla_xcheck_probe #(.WIDTH(9)) q_readout_8 (.clk(clk), .rst_n(rst_n), .care(readout_valid[8]), .value({readout_id[8], readout_bin[8]}));
bind top_histogram cnla_xcheck_probe #(.WIDTH(9)) q_a9_bin (.clk(clk), .rst_n(rst_n), .care(a9_valid), .value({a9_id, a9_bin}));
bind top_histogram cnla_xcheck_probe #(.WIDTH(5)) q_controls (.clk(clk), .rst_n(rst_n), .care(1'b1), .value({hist_enable, hist_write, clear}));
bind top_histogram cnla_xcheck_probe #(.WIDTH(5)) d_controls (.clk(clk), .rst_n(rst_n), .care(1'b1),
  .value(!rst_n ? 5'b11111 : {next_enable, next_write, next_sweep_active | readout_valid[8]}));
bind top_histogram cnla_xcheck_probe #(.WIDTH(8)) q_address (.clk(clk), .rst_n(rst_n), .care(|hist_enable), .value(hist_address));
bind top_histogram cnla_xcheck_probe #(.WIDTH(8)) d_address (.clk(clk), .rst_n(rst_n), .care(!rst_n || (|next_enable)),
  .value(!rst_n ? 8'd0 : next_address));
bind top_histogram cnla_xcheck_probe #(.WIDTH(2)) out_record (.clk(clk), .rst_n(rst_n), .care(1'b1), .value({record_valid, readout_busy}));

// Side record queue
bind top_side_queue cnla_xcheck_probe q_eviction (.clk(clk), .rst_n(rst_n), .care(1'b1), .value(eviction_queued));
bind top_side_queue cnla_xcheck_probe d_eviction (.clk(clk), .rst_n(rst_n), .care(1'b1),
  .value(!rst_n ? 1'b0 : (scrub_evict_valid | (eviction_queued & ~evict_write))));
bind top_side_queue cnla_xcheck_probe #(.WIDTH(9)) q_drops (.clk(clk), .rst_n(rst_n), .care(1'b1), .value({drops_running, drop_port, queued}));
bind top_side_queue cnla_xcheck_probe #(.WIDTH(9)) d_drops (.clk(clk), .rst_n(rst_n), .care(1'b1),
  .value(!rst_n ? 9'd0
         : {drops_command ? 4'b1000
            : (drop_write ? {(drop_port == 3'd7) ? 1'b0 : drops_running, drop_port + 3'd1} : {drops_running, drop_port}),
            5'(scrub_evict_valid | (eviction_queued & ~evict_write)) + (drops_running ? 5'd8 - 5'(drop_port) : 5'd0)}));
bind top_side_queue cnla_xcheck_probe #(.WIDTH(3)) out_writes (.clk(clk), .rst_n(rst_n), .care(1'b1),
  .value({side_write, evict_write, drop_write}));

// Drop totals: the update strobes only, since the totals are record data
bind top_drop_totals cnla_xcheck_probe #(.WIDTH(8)) en_update (.clk(clk), .rst_n(rst_n), .care(1'b1),
  .value({port[7].update, port[6].update, port[5].update, port[4].update,
          port[3].update, port[2].update, port[1].update, port[0].update}));

// Export FIFO and stream
bind top_export cnla_xcheck_probe #(.WIDTH(13)) q_fifo (.clk(clk), .rst_n(rst_n), .care(1'b1), .value({write_pointer, read_pointer, count}));
bind top_export cnla_xcheck_probe #(.WIDTH(13)) d_fifo (.clk(clk), .rst_n(rst_n), .care(1'b1),
  .value(!rst_n ? 13'd0
         : {write ? write_pointer + 4'd1 : write_pointer, load ? read_pointer + 4'd1 : read_pointer, count + 5'(write) - 5'(load)}));
bind top_export cnla_xcheck_probe q_valid (.clk(clk), .rst_n(rst_n), .care(1'b1), .value(exp_tvalid));
bind top_export cnla_xcheck_probe d_valid (.clk(clk), .rst_n(rst_n), .care(1'b1),
  .value(!rst_n ? 1'b0 : (load ? 1'b1 : (exp_tready ? 1'b0 : exp_tvalid))));
bind top_export cnla_xcheck_probe #(.WIDTH(2)) en_fifo (.clk(clk), .rst_n(rst_n), .care(1'b1), .value({write, load}));
bind top_export cnla_xcheck_probe q_last (.clk(clk), .rst_n(rst_n), .care(exp_tvalid), .value(exp_tlast));
bind top_export cnla_xcheck_probe d_last (.clk(clk), .rst_n(rst_n), .care(load),
  .value(~(head[REC_TYPE_LO +: 4] == REC_HISTOGRAM && head[REC_INDEX_LO +: 8] != 8'hFF)));

// Scrub step: pacing, owed steps, step number and phase
bind top_scrub_step cnla_xcheck_probe #(.WIDTH($bits(timer))) q_timer (.clk(clk), .rst_n(rst_n), .care(1'b1), .value(timer));
bind top_scrub_step cnla_xcheck_probe #(.WIDTH($bits(timer))) d_timer (.clk(clk), .rst_n(rst_n), .care(1'b1),
  .value((!rst_n || sweep_active || start) ? '0 : timer + 1'b1));
bind top_scrub_step cnla_xcheck_probe #(.WIDTH(10)) q_owed (.clk(clk), .rst_n(rst_n), .care(1'b1), .value(owed));
bind top_scrub_step cnla_xcheck_probe #(.WIDTH(10)) d_owed (.clk(clk), .rst_n(rst_n), .care(1'b1),
  .value(!rst_n ? 10'd0
         : ((start && !take && owed != 10'h3FF) ? owed + 10'd1 : ((take && !start) ? owed - 10'd1 : owed))));
bind top_scrub_step cnla_xcheck_probe #(.WIDTH(19)) q_step (.clk(clk), .rst_n(rst_n), .care(1'b1), .value({step_rank, step_set, step_way}));
bind top_scrub_step cnla_xcheck_probe #(.WIDTH(11)) d_step (.clk(clk), .rst_n(rst_n), .care(1'b1),
  .value(!rst_n ? 11'd0
         : (advance ? {step_rank + 3'd1, (step_rank == 3'd7) ? step_set + 8'd1 : step_set} : {step_rank, step_set})));
bind top_scrub_step cnla_xcheck_probe #(.WIDTH(3)) q_phase (.clk(clk), .rst_n(rst_n), .care(1'b1), .value(phase));

// The decision is written out as a chain of conditionals, since the step's own if chain
// would hide an unknown compare with the slots ahead
bind top_scrub_step cnla_xcheck_probe #(.WIDTH(3)) d_phase (.clk(clk), .rst_n(rst_n), .care(1'b1),
  .value(!rst_n ? STEP_IDLE
         : (phase == STEP_IDLE) ? (admit ? STEP_READ : (ask_scrub ? STEP_SLOT : STEP_IDLE))
         : (phase == STEP_READ) ? STEP_WORD
         : (phase == STEP_WORD) ? STEP_DECIDE
         : (phase == STEP_DECIDE)
           ? ((over_a5 ? idle_a5
               : over_a7 ? idle_age(difference_a7)
               : over_a9 ? idle_age(difference_a9)
               : (word_valid & idle_age(difference_word))) ? STEP_PENDING : STEP_IDLE)
         : (phase == STEP_PENDING) ? (pending_done ? STEP_IDLE : STEP_PENDING)
         : (phase == STEP_SLOT) ? (scrub_done ? STEP_IDLE : STEP_SLOT)
         : STEP_IDLE));

// Scrub step: admission, fallback requests, the word read and the pending invalidation
bind top_scrub_step cnla_xcheck_probe #(.WIDTH(9)) en_turns (.clk(clk), .rst_n(rst_n), .care(1'b1),
  .value({ready, blocked, admit, ask_scrub, pending_turn, owner_write, way_busy, ask_empty, write_now}));
bind top_scrub_step cnla_xcheck_probe #(.WIDTH($bits(waits))) q_waits (.clk(clk), .rst_n(rst_n), .care(1'b1), .value(waits));
bind top_scrub_step cnla_xcheck_probe #(.WIDTH($bits(waits))) d_waits (.clk(clk), .rst_n(rst_n), .care(1'b1),
  .value(!rst_n ? '0
         : (slot_odd ? waits
            : (((ready && blocked) || (pending_turn && way_busy && !owner_write))
               ? ((waits != WAIT_WIDTH'(WAIT_LIMIT)) ? waits + 1'b1 : waits) : '0))));
bind top_scrub_step cnla_xcheck_probe #(.WIDTH(3)) q_fallback (.clk(clk), .rst_n(rst_n), .care(1'b1),
  .value({fallback_request, fallback_scrub, empty_asked}));
bind top_scrub_step cnla_xcheck_probe #(.WIDTH(3)) d_fallback (.clk(clk), .rst_n(rst_n), .care(1'b1),
  .value(!rst_n ? 3'd0
         : {(ask_scrub || ask_empty) ? 1'b1 : (!slot_odd ? 1'b0 : fallback_request),
            (ask_scrub || ask_empty) ? ask_scrub : fallback_scrub,
            ask_empty ? 1'b1 : ((phase != STEP_PENDING) ? 1'b0 : empty_asked)}));
bind top_scrub_step cnla_xcheck_probe en_step_time (.clk(clk), .rst_n(rst_n), .care(1'b1),
  .value(admit || (fallback_request && fallback_scrub && !slot_odd)));
bind top_scrub_step cnla_xcheck_probe #(.WIDTH(20)) q_check (.clk(clk), .rst_n(rst_n), .care(1'b1), .value({check_set, check_way, since}));
bind top_scrub_step cnla_xcheck_probe #(.WIDTH(20)) d_check (.clk(clk), .rst_n(rst_n), .care(1'b1),
  .value(!rst_n ? 20'd0
         : (admit ? {step_set, step_way, 4'd1} : {check_set, check_way, (since != 4'hF) ? since + 4'd1 : since})));
bind top_scrub_step cnla_xcheck_probe #(.WIDTH(4)) q_word (.clk(clk), .rst_n(rst_n), .care(phase == STEP_DECIDE),
  .value({word_valid, set_a5, set_a7, set_a9}));
bind top_scrub_step cnla_xcheck_probe #(.WIDTH(4)) d_word (.clk(clk), .rst_n(rst_n), .care(phase == STEP_WORD),
  .value({read_word[ENTRY_VALID], a4_table & (a4_set == check_set), a6_table & (a6_set == check_set),
          a8_table & (a8_set == check_set)}));
bind top_scrub_step cnla_xcheck_probe q_hold (.clk(clk), .rst_n(rst_n), .care(1'b1), .value(hold));
bind top_scrub_step cnla_xcheck_probe d_hold (.clk(clk), .rst_n(rst_n), .care(1'b1), .value(!rst_n ? 1'b0 : (drop_now | write_now)));
bind top_scrub_step cnla_xcheck_probe #(.WIDTH(23)) out_step (.clk(clk), .rst_n(rst_n), .care(1'b1),
  .value({read_next, invalidate_next, evict_valid, advance, overlay_next, overlay_above}));

// Update pipeline: slot kinds, retired write and SRAM controls
bind top_update cnla_xcheck_probe #(.WIDTH(16)) q_slots (.clk(clk), .rst_n(rst_n), .care(1'b1),
  .value({a2_table, a3_table, a4_table, a5_table, a6_table, a7_table, a8_table, a9_table,
          a2_scrub, a3_scrub, a4_scrub, a5_scrub, a6_scrub, a7_scrub, a8_scrub, a9_scrub}));
bind top_update cnla_xcheck_probe #(.WIDTH(16)) d_slots (.clk(clk), .rst_n(rst_n), .care(1'b1),
  .value(rst_n ? {a1_table, a2_table, a3_table, a4_table, a5_table, a6_table, a7_table, a8_table,
                  a1_scrub, a2_scrub, a3_scrub, a4_scrub, a5_scrub, a6_scrub, a7_scrub, a8_scrub} : 16'd0));
bind top_update cnla_xcheck_probe #(.WIDTH(3)) q_retired (.clk(clk), .rst_n(rst_n), .care(1'b1), .value({a9_record_valid, retired_table, retired_scrub}));
bind top_update cnla_xcheck_probe #(.WIDTH(3)) d_retired (.clk(clk), .rst_n(rst_n), .care(1'b1),
  .value(!rst_n ? 3'd0 : {a8_record_valid, slot_odd ? {a9_table, a9_scrub} : {retired_table, retired_scrub}}));
bind top_update cnla_xcheck_probe #(.WIDTH(10)) en_stages (.clk(clk), .rst_n(rst_n), .care(1'b1),
  .value({a1_slot, a2_slot, a3_slot, a4_slot, a5_slot, a6_slot, a7_slot, a8_slot, retire, wdata_load}));
bind top_update cnla_xcheck_probe #(.WIDTH(16)) q_way_controls (.clk(clk), .rst_n(rst_n), .care(1'b1), .value({way_enable, way_write}));
bind top_update cnla_xcheck_probe #(.WIDTH(16)) d_way_controls (.clk(clk), .rst_n(rst_n), .care(1'b1),
  .value(!rst_n ? 16'hFFFF : {next_enable, next_write}));

// Each way's address counts only while that way is enabled, so the others are masked to 0
bind top_update cnla_xcheck_probe #(.WIDTH(64)) q_way_address (.clk(clk), .rst_n(rst_n), .care(|way_enable),
  .value(way_address & {{8{way_enable[7]}}, {8{way_enable[6]}}, {8{way_enable[5]}}, {8{way_enable[4]}},
                        {8{way_enable[3]}}, {8{way_enable[2]}}, {8{way_enable[1]}}, {8{way_enable[0]}}}));
bind top_update cnla_xcheck_probe #(.WIDTH(64)) d_way_address (.clk(clk), .rst_n(rst_n), .care(!rst_n || (|next_enable)),
  .value(!rst_n ? 64'd0
         : {{8{next_enable[7]}} & (next_sweep_active ? next_sweep_address : (slot_odd ? a1_set
                                    : ((step_read[7] || step_invalidate[7]) ? step_address : a8_set))),
            {8{next_enable[6]}} & (next_sweep_active ? next_sweep_address : (slot_odd ? a1_set
                                    : ((step_read[6] || step_invalidate[6]) ? step_address : a8_set))),
            {8{next_enable[5]}} & (next_sweep_active ? next_sweep_address : (slot_odd ? a1_set
                                    : ((step_read[5] || step_invalidate[5]) ? step_address : a8_set))),
            {8{next_enable[4]}} & (next_sweep_active ? next_sweep_address : (slot_odd ? a1_set
                                    : ((step_read[4] || step_invalidate[4]) ? step_address : a8_set))),
            {8{next_enable[3]}} & (next_sweep_active ? next_sweep_address : (slot_odd ? a1_set
                                    : ((step_read[3] || step_invalidate[3]) ? step_address : a8_set))),
            {8{next_enable[2]}} & (next_sweep_active ? next_sweep_address : (slot_odd ? a1_set
                                    : ((step_read[2] || step_invalidate[2]) ? step_address : a8_set))),
            {8{next_enable[1]}} & (next_sweep_active ? next_sweep_address : (slot_odd ? a1_set
                                    : ((step_read[1] || step_invalidate[1]) ? step_address : a8_set))),
            {8{next_enable[0]}} & (next_sweep_active ? next_sweep_address : (slot_odd ? a1_set
                                    : ((step_read[0] || step_invalidate[0]) ? step_address : a8_set)))}));
bind top_update cnla_xcheck_probe #(.WIDTH(8)) q_entry_valid (.clk(clk), .rst_n(rst_n), .care(1'b1), .value(way_entry_valid));
bind top_update cnla_xcheck_probe #(.WIDTH(8)) d_entry_valid (.clk(clk), .rst_n(rst_n), .care(1'b1),
  .value({8{next_write_data & a8_write_entry[ENTRY_VALID]}} & ~step_invalidate));

// Update pipeline: the step's invalidation over A4, way choice, forwarding and outcomes
bind top_update cnla_xcheck_probe #(.WIDTH(8)) q_a4_invalidate (.clk(clk), .rst_n(rst_n), .care(a4_slot), .value(a4_invalidate));
bind top_update cnla_xcheck_probe #(.WIDTH(8)) d_a4_invalidate (.clk(clk), .rst_n(rst_n), .care(a3_slot), .value(a3_invalidate));
bind top_update cnla_xcheck_probe #(.WIDTH(8)) q_a4_way (.clk(clk), .rst_n(rst_n), .care(a4_table), .value(a4_way));
bind top_update cnla_xcheck_probe #(.WIDTH(8)) q_a4_scrub_way (.clk(clk), .rst_n(rst_n), .care(a4_scrub), .value(a4_scrub_idle));
bind top_update cnla_xcheck_probe #(.WIDTH(8)) q_a5_rules (.clk(clk), .rst_n(rst_n), .care(a5_table), .value({a5_hit, a5_evict, a5_hit_source, a5_forward}));
bind top_update cnla_xcheck_probe #(.WIDTH(3)) q_a8_outcome (.clk(clk), .rst_n(rst_n), .care(a8_table), .value({a8_evict, a8_join, a8_cut}));
bind top_update cnla_xcheck_probe #(.WIDTH(8)) q_a8_way (.clk(clk), .rst_n(rst_n), .care(a8_slot), .value(a8_way));
bind top_update cnla_xcheck_probe #(.WIDTH(8)) q_a9_way (.clk(clk), .rst_n(rst_n), .care(a9_slot), .value(a9_way));
bind top_update cnla_xcheck_probe #(.WIDTH(8)) q_retired_way (.clk(clk), .rst_n(rst_n), .care(retired_table | retired_scrub), .value(retired_way));
bind top_update cnla_xcheck_probe #(.WIDTH(4)) out_strobes (.clk(clk), .rst_n(rst_n), .care(1'b1),
  .value({hist_read, hist_update, record_valid, scrub_evict_valid}));
bind top_update cnla_xcheck_probe #(.WIDTH(9)) out_hist_read (.clk(clk), .rst_n(rst_n), .care(hist_read), .value({hist_read_id, hist_read_bin}));
bind top_update cnla_xcheck_probe #(.WIDTH(9)) out_hist_update (.clk(clk), .rst_n(rst_n), .care(hist_update), .value({hist_id, hist_bin}));
