// Top core logic

module top_core
  import cnla_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [7:0]         evt_valid,
  input  logic [8*EVT_W-1:0] evt_data,
  output logic [7:0]         evt_pop,
  output logic [8*24-1:0]    tc_gray,
  input  logic [511:0]       ft_in_data,
  input  logic               ft_in_valid,
  output logic [511:0]       ft_out_data,
  output logic               ft_out_valid,
  output logic [127:0]       exp_tdata,
  output logic               exp_tvalid,
  output logic               exp_tlast,
  input  logic               exp_tready
);

  // Time count and slot parity
  logic [23:0] tc;
  logic slot_odd;

  top_time_count u_time_count (
    .clk     (clk),
    .rst_n   (rst_n),
    .tc      (tc),
    .tc_gray (tc_gray),
    .slot_odd(slot_odd)
  );

  // Slot control
  logic sweep_active;
  logic next_sweep_active;
  logic [7:0] next_sweep_address;
  logic scrub_request;
  logic scrub_slot;
  logic readout_request;
  logic readout_first;
  logic any_valid;
  logic [4:0] fifo_count;
  logic [4:0] side_queued;
  logic eviction_queued;
  logic hist_open;
  logic grant_enable;
  logic fallback_grant;
  logic readout_grant;
  logic side_allowed;

  top_slot_control u_slot_control (
    .clk               (clk),
    .rst_n             (rst_n),
    .slot_odd          (slot_odd),
    .fallback_request  (scrub_request),
    .readout_request   (readout_request),
    .readout_first     (readout_first),
    .any_valid         (any_valid),
    .fifo_count        (fifo_count),
    .side_queued       (side_queued),
    .eviction_queued   (eviction_queued),
    .hist_open         (hist_open),
    .sweep_active      (sweep_active),
    .next_sweep_active (next_sweep_active),
    .next_sweep_address(next_sweep_address),
    .grant_enable      (grant_enable),
    .fallback_grant    (fallback_grant),
    .readout_grant     (readout_grant),
    .side_allowed      (side_allowed)
  );

  // Arbiter (A0)
  logic a1_event_valid;
  logic [EVT_W-1:0] a1_event;
  logic [2:0] a1_port;
  logic a1_scrub;

  top_arbiter u_arbiter (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .grant_enable  (grant_enable),
    .evt_valid     (evt_valid),
    .evt_data      (evt_data),
    .any_valid     (any_valid),
    .evt_pop       (evt_pop),
    .a1_event_valid(a1_event_valid),
    .a1_event      (a1_event),
    .a1_port       (a1_port)
  );

  // Mark a scrub slot; an empty slot grants nothing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a1_scrub <= 1'b0;
    end else begin
      a1_scrub <= fallback_grant & scrub_slot;
    end
  end

  // Configuration registers and drop totals (A1)
  logic [15:0] cut_threshold;
  logic [7:0] cut_min_samples;
  logic [3:0] notify_shift;
  logic [3:0] react_shift;
  logic [2:0] readout_command;
  logic [2:0] readout_accepted;
  logic readout_running;
  logic drops_running;
  logic [2:0] drop_port;
  logic [31:0] drop_total;

  top_registers u_registers (
    .clk            (clk),
    .rst_n          (rst_n),
    .slot_odd       (slot_odd),
    .a1_event_valid (a1_event_valid),
    .a1_event       (a1_event),
    .cut_threshold  (cut_threshold),
    .cut_min_samples(cut_min_samples),
    .notify_shift   (notify_shift),
    .react_shift    (react_shift),
    .readout_command(readout_command)
  );

  top_drop_totals u_drop_totals (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .a1_event_valid(a1_event_valid),
    .a1_event      (a1_event),
    .a1_port       (a1_port),
    .read_port     (drop_port),
    .read_total    (drop_total)
  );

  // Flow table update pipeline (A1 to A9)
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
  logic update_record_valid;
  logic [127:0] update_record;
  logic scrub_evict_valid;
  logic [23:0] scrub_evict_tag;
  logic [7:0] scrub_evict_set;
  logic [23:0] scrub_evict_time;

  top_update u_update (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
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
    .record_valid        (update_record_valid),
    .record              (update_record),
    .scrub_evict_valid   (scrub_evict_valid),
    .scrub_evict_tag     (scrub_evict_tag),
    .scrub_evict_set     (scrub_evict_set),
    .scrub_evict_time    (scrub_evict_time)
  );

  // Flow table SRAMs: one 256x128 and one 256x64 per way, each with its own address and
  // valid bit, ways 0 to 3 on the west copy of the write data and ways 4 to 7 on the east copy
  for (genvar w = 0; w < 8; w++) begin : way
    logic [7:0] address;
    logic [127:0] entry_wdata;
    logic [63:0] sums_wdata;

    assign address = way_address[w*8 +: 8];
    assign entry_wdata = (w < 4) ? {way_entry_valid[w], way_entry_wdata_west[126:0]}
                                 : {way_entry_valid[w], way_entry_wdata_east[126:0]};
    assign sums_wdata = (w < 4) ? way_sums_wdata_west : way_sums_wdata_east;

    sram_256x128 u_entry (
      .clk    (clk),
      .scan_en(scan_en),
      .ce     (way_enable[w]),
      .we     (way_write[w]),
      .addr   (address),
      .wdata  (entry_wdata),
      .rdata  (way_entry_rdata[w*128 +: 128])
    );

    sram_256x64 u_sums (
      .clk    (clk),
      .scan_en(scan_en),
      .ce     (way_enable[w]),
      .we     (way_write[w]),
      .addr   (address),
      .wdata  (sums_wdata),
      .rdata  (way_sums_rdata[w*64 +: 64])
    );
  end

  // Ignore a read-out command while an earlier read-out still runs
  assign readout_running = readout_request | hist_open | drops_running;
  assign readout_accepted = readout_command & {3{~readout_running}};

  // Histogram read-out
  logic readout_busy;
  logic a1_readout_valid;
  logic a1_readout_id;
  logic [7:0] a1_readout_bin;

  top_readout u_readout (
    .clk             (clk),
    .rst_n           (rst_n),
    .command         (readout_accepted[1:0]),
    .readout_grant   (readout_grant),
    .readout_busy    (readout_busy),
    .readout_request (readout_request),
    .readout_first   (readout_first),
    .hist_open       (hist_open),
    .a1_readout_valid(a1_readout_valid),
    .a1_readout_id   (a1_readout_id),
    .a1_readout_bin  (a1_readout_bin)
  );

  // Latency histograms
  logic [1:0] hist_enable;
  logic [1:0] hist_write;
  logic [7:0] hist_address;
  logic [63:0] hist_wdata;
  logic [2*64-1:0] hist_rdata;
  logic hist_record_valid;
  logic [127:0] hist_record;

  top_histogram u_histogram (
    .clk               (clk),
    .rst_n             (rst_n),
    .slot_odd          (slot_odd),
    .tc                (tc),
    .next_sweep_active (next_sweep_active),
    .next_sweep_address(next_sweep_address),
    .hist_read         (hist_read),
    .hist_read_id      (hist_read_id),
    .hist_read_bin     (hist_read_bin),
    .hist_update       (hist_update),
    .hist_id           (hist_id),
    .hist_bin          (hist_bin),
    .a1_readout_valid  (a1_readout_valid),
    .a1_readout_id     (a1_readout_id),
    .a1_readout_bin    (a1_readout_bin),
    .readout_busy      (readout_busy),
    .hist_enable       (hist_enable),
    .hist_write        (hist_write),
    .hist_address      (hist_address),
    .hist_wdata        (hist_wdata),
    .hist_rdata        (hist_rdata),
    .record_valid      (hist_record_valid),
    .record            (hist_record)
  );

  sram_256x64 u_hist_notify (
    .clk    (clk),
    .scan_en(scan_en),
    .ce     (hist_enable[0]),
    .we     (hist_write[0]),
    .addr   (hist_address),
    .wdata  (hist_wdata),
    .rdata  (hist_rdata[0 +: 64])
  );

  sram_256x64 u_hist_react (
    .clk    (clk),
    .scan_en(scan_en),
    .ce     (hist_enable[1]),
    .we     (hist_write[1]),
    .addr   (hist_address),
    .wdata  (hist_wdata),
    .rdata  (hist_rdata[64 +: 64])
  );

  // Side records: scrub evictions and drop totals
  logic side_write;
  logic [127:0] side_record;

  top_side_queue u_side_queue (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .tc               (tc),
    .scrub_evict_valid(scrub_evict_valid),
    .scrub_evict_tag  (scrub_evict_tag),
    .scrub_evict_set  (scrub_evict_set),
    .scrub_evict_time (scrub_evict_time),
    .drops_command    (readout_accepted[2]),
    .drops_running    (drops_running),
    .drop_port        (drop_port),
    .drop_total       (drop_total),
    .side_allowed     (side_allowed),
    .side_write       (side_write),
    .side_record      (side_record),
    .queued           (side_queued),
    .eviction_queued  (eviction_queued)
  );

  // Merge the records: the pipeline writes on odd cycles, the side queue on even ones
  logic fifo_write;
  logic [127:0] fifo_data;

  assign fifo_write = update_record_valid | hist_record_valid | side_write;
  assign fifo_data = update_record_valid ? update_record : (hist_record_valid ? hist_record : side_record);

  top_export u_export (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .write     (fifo_write),
    .write_data(fifo_data),
    .count     (fifo_count),
    .exp_tvalid(exp_tvalid),
    .exp_tdata (exp_tdata),
    .exp_tlast (exp_tlast),
    .exp_tready(exp_tready)
  );

  // Feed-through bus
  top_feedthrough u_feedthrough (
    .clk         (clk),
    .ft_in_data  (ft_in_data),
    .ft_in_valid (ft_in_valid),
    .ft_out_data (ft_out_data),
    .ft_out_valid(ft_out_valid)
  );

  // One record source per cycle
  assert property (@(posedge clk) disable iff (!rst_n) !(update_record_valid && hist_record_valid));
  assert property (@(posedge clk) disable iff (!rst_n) (update_record_valid || hist_record_valid) |-> !side_write);

endmodule
