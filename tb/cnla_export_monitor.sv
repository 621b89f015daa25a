// Export stream monitor

module cnla_export_monitor (
  input  logic         core_clk,
  input  logic         scan_clk,
  input  logic         core_rst_n,
  input  logic         test_mode,
  input  logic [127:0] tdata,
  input  logic         tvalid,
  input  logic         tlast,
  output logic         tready
);

  import cnla_frame_pkg::*;
  import cnla_scoreboard_pkg::*;

  bit stalled = 0;
  bit last_held = 0;
  bit [127:0] data_held = '0;
  bit checking = 0;
  int quiet_left = 0;
  int reset_edges = 0;
  random_source choice;

  // Low cycles of the receiver in the last 2^22 core cycles, which the interface limits to 2^20
  localparam int LIMIT_WINDOW = 4194304;
  localparam int LIMIT_LOW = 1048576;
  bit low_history[LIMIT_WINDOW];
  int low_count = 0;
  int low_most = 0;
  longint window_edge = 0;
  bit limit_reported = 0;

  // Read the time into a variable first: the simulator scales an expression of $realtime as whole units
  function automatic longint now_ps();
    realtime now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  function automatic bit next_ready();
    case (board.ready_mode)
      0: return 1;
      1: return choice.chance(board.ready_percent);
      3: return board.ready_pattern[(board.edges_since_release + 1 + board.ready_phase) % 8];
      default: return 0;
    endcase
  endfunction

  // Sample on the source clock's rising edge
  function automatic void rise();
    longint edge_index;
    board.core_edge(now_ps());
    edge_index = board.core_edge_ps.size() - 1;

    // Check stream rules
    if (checking) begin
      if ($isunknown(tvalid)) board.error("exp_tvalid unknown after reset");
      if (tvalid === 1'b1 && $isunknown({tlast, tdata})) board.error("exp_tlast or exp_tdata unknown while valid");
      if (stalled && (tvalid !== 1'b1 || tdata !== data_held || tlast !== last_held)) begin
        board.error($sformatf("export record changed while stalled: %032h became %032h", data_held, tdata));
      end
      if (tvalid && !test_mode && (reset_edges > 0 || quiet_left > 0)) begin
        board.error($sformatf("exp_tvalid high %0s core reset", reset_edges > 0 ? "during" : "within 258 cycles of"));
      end
    end

    // Hold the test to the receiver's limit on low cycles
    if (checking && core_rst_n && !test_mode) begin
      low_count += int'(!tready) - int'(low_history[window_edge]);
      low_history[window_edge] = !tready;
      window_edge = (window_edge + 1) % LIMIT_WINDOW;
      if (low_count > low_most) low_most = low_count;
      if (!tready) board.last_ready_low_ps = now_ps();
      if (low_count > LIMIT_LOW && !limit_reported) begin
        limit_reported = 1;
        board.bench_error($sformatf("exp_tready low for %0d of the last 2^22 cycles, over the interface's limit", low_count));
      end
    end

    // Take the transfer, then let a reset that has reached this edge clear the model
    if (checking && tvalid && tready) board.record_seen(tdata, tlast, edge_index, now_ps());
    if (!core_rst_n && !test_mode && reset_edges == 0) board.core_reset_applied(now_ps());
    stalled = checking && core_rst_n && tvalid && !tready;
    data_held = tdata;
    last_held = tlast;

    // Count edges in reset and after it
    if (!core_rst_n && !test_mode) begin
      reset_edges++;
      quiet_left = 258;
      checking = 1;
    end else begin
      reset_edges = 0;
      if (quiet_left > 0) quiet_left--;
    end
    board.advance(now_ps());
  endfunction

  always @(posedge core_clk) if (!test_mode) rise();
  always @(posedge scan_clk) if (test_mode) rise();
  always @(negedge core_clk) if (!test_mode) tready = next_ready();
  always @(negedge scan_clk) if (test_mode) tready = next_ready();

  initial begin
    choice = new(64'd4243);
    tready = 0;
  end

endmodule
