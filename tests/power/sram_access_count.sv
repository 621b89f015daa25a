// SRAM access counters

// Each SRAM's chip enable comes from a register that is loaded a cycle ahead,
// so the kind of each access is registered beside it and counted at the edge
// that samples the enable. Each SRAM prints one line at the end of the run
// (POWER sram NAME cycles N enabled N KIND N ...).

package sram_access_pkg;
  // Kinds of access, in the order of the printed columns
  typedef enum int {
    K_EVENT_READ, K_EVENT_WRITE, K_SWEEP, K_SCRUB, K_HIST_READ, K_HIST_WRITE, K_READOUT, K_RESET, K_OTHER, K_COUNT
  } kind_t;
  localparam string KIND_NAMES [K_COUNT] = '{"event_read", "event_write", "init_sweep", "scrub_step",
                                              "hist_read", "hist_write", "hist_readout", "reset", "other"};

  function automatic bit in_window();
    real from_ns, to_ns, now_ns;
    if (!$value$plusargs("power_from_ns=%f", from_ns)) from_ns = 0.0;
    if (!$value$plusargs("power_to_ns=%f", to_ns)) to_ns = 1.0e30;
    now_ns = $realtime;
    return now_ns > from_ns && now_ns <= to_ns;
  endfunction
endpackage

// The 16 way SRAMs: u_entry and u_sums of way w share way_enable[w]
module sram_way_count
  import sram_access_pkg::*;
(
  input logic       clk,
  input logic       rst_n,
  input logic       next_sweep_active,
  input logic       a1_table,
  input logic       a1_scrub,
  input logic       a8_table,
  input logic       a8_slot,
  input logic [7:0] a8_way,
  input logic [7:0] step_read,
  input logic [7:0] step_invalidate,
  input logic [7:0] way_enable,
  input logic [7:0] way_write
);
  int kind_q [8];
  longint counts [8][K_COUNT];
  longint cycles;
  longint writes [8];

  function automatic int kind_of(int w);
    if (!rst_n) return K_RESET;
    if (next_sweep_active) return K_SWEEP;
    if (a8_slot && a8_way[w]) return a8_table ? K_EVENT_WRITE : K_SCRUB;
    if (step_read[w] || step_invalidate[w]) return K_SCRUB;
    if (a1_table) return K_EVENT_READ;
    if (a1_scrub) return K_SCRUB;
    return K_OTHER;
  endfunction

  initial begin
    cycles = 0;
    for (int w = 0; w < 8; w++) begin
      writes[w] = 0;
      for (int k = 0; k < K_COUNT; k++) counts[w][k] = 0;
    end
  end

  always @(posedge clk) begin
    if (in_window()) begin
      cycles <= cycles + 1;
      for (int w = 0; w < 8; w++) begin
        if (way_enable[w] === 1'b1) begin
          counts[w][kind_q[w]] <= counts[w][kind_q[w]] + 1;
          if (way_write[w] === 1'b1) writes[w] <= writes[w] + 1;
        end
      end
    end
    for (int w = 0; w < 8; w++) kind_q[w] <= kind_of(w);
  end

  final begin
    for (int w = 0; w < 8; w++) begin
      string line;
      longint enabled;
      enabled = 0;
      for (int k = 0; k < K_COUNT; k++) enabled += counts[w][k];
      line = $sformatf("cycles %0d enabled %0d writes %0d", cycles, enabled, writes[w]);
      for (int k = 0; k < K_COUNT; k++) line = {line, $sformatf(" %s %0d", KIND_NAMES[k], counts[w][k])};
      // u_entry and u_sums of a way share one enable and one count
      $display("POWER sram u_core.way[%0d].u_entry.u_macro %s", w, line);
      $display("POWER sram u_core.way[%0d].u_sums.u_macro %s", w, line);
    end
  end
endmodule

// The two histogram SRAMs: hist_enable[0] is u_hist_notify, [1] u_hist_react
module sram_hist_count
  import sram_access_pkg::*;
(
  input logic       clk,
  input logic       rst_n,
  input logic       next_sweep_active,
  input logic       next_read_valid,
  input logic       next_read_id,
  input logic       hist_update,
  input logic       a8_valid,
  input logic       a8_id,
  input logic [8:1] readout_valid,
  input logic [1:0] hist_enable,
  input logic [1:0] hist_write
);
  int kind_q [2];
  longint counts [2][K_COUNT];
  longint cycles;
  longint writes [2];

  function automatic int kind_of(int id);
    if (!rst_n) return K_RESET;
    if (next_sweep_active) return K_SWEEP;
    if (a8_valid && a8_id == id[0]) return readout_valid[8] ? K_READOUT : K_HIST_WRITE;
    if (next_read_valid && next_read_id == id[0]) return readout_valid[7] ? K_READOUT : K_HIST_READ;
    return K_OTHER;
  endfunction

  initial begin
    cycles = 0;
    for (int i = 0; i < 2; i++) begin
      writes[i] = 0;
      for (int k = 0; k < K_COUNT; k++) counts[i][k] = 0;
    end
  end

  always @(posedge clk) begin
    if (in_window()) begin
      cycles <= cycles + 1;
      for (int i = 0; i < 2; i++) begin
        if (hist_enable[i] === 1'b1) begin
          counts[i][kind_q[i]] <= counts[i][kind_q[i]] + 1;
          if (hist_write[i] === 1'b1) writes[i] <= writes[i] + 1;
        end
      end
    end
    for (int i = 0; i < 2; i++) kind_q[i] <= kind_of(i);
  end

  final begin
    for (int i = 0; i < 2; i++) begin
      string line;
      longint enabled;
      enabled = 0;
      for (int k = 0; k < K_COUNT; k++) enabled += counts[i][k];
      line = $sformatf("cycles %0d enabled %0d writes %0d", cycles, enabled, writes[i]);
      for (int k = 0; k < K_COUNT; k++) line = {line, $sformatf(" %s %0d", KIND_NAMES[k], counts[i][k])};
      if (i == 0) $display("POWER sram u_core.u_hist_notify.u_macro %s", line);
      else $display("POWER sram u_core.u_hist_react.u_macro %s", line);
    end
  end
endmodule

bind top_update sram_way_count u_sram_way_count (
  .clk(clk), .rst_n(rst_n), .next_sweep_active(next_sweep_active), .a1_table(a1_table), .a1_scrub(a1_scrub),
  .a8_table(a8_table), .a8_slot(a8_slot), .a8_way(a8_way), .step_read(step_read),
  .step_invalidate(step_invalidate), .way_enable(way_enable), .way_write(way_write)
);

bind top_histogram sram_hist_count u_sram_hist_count (
  .clk(clk), .rst_n(rst_n), .next_sweep_active(next_sweep_active), .next_read_valid(next_read_valid),
  .next_read_id(next_read_id), .hist_update(hist_update), .a8_valid(a8_valid), .a8_id(a8_id),
  .readout_valid(readout_valid), .hist_enable(hist_enable), .hist_write(hist_write)
);
