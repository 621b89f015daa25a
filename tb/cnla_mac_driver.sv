// MAC stream driver

module cnla_mac_driver #(
  parameter int PORT = 0
) (
  input  logic         rx_clk,
  input  logic         scan_clk,
  input  logic         rst_n,
  input  logic         test_mode,
  output logic [255:0] tdata,
  output logic [31:0]  tkeep,
  output logic         tvalid,
  output logic         tlast,
  output logic         tuser,
  input  logic         tready
);

  import cnla_frame_pkg::*;
  import cnla_scoreboard_pkg::*;

  frame current = null;
  int beat = 0;
  int idle = 0;
  bit checking = 0;
  int high_edges = 0;
  random_source noise;

  // Read the time into a variable first: the simulator scales an expression of $realtime as whole units
  function automatic longint now_ps();
    realtime now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  function automatic void drive_idle();
    bit [63:0] value;
    for (int i = 0; i < 4; i++) begin
      value = noise.next();
      tdata[64 * i +: 64] = value;
    end
    value = noise.next();
    tkeep = value[31:0];
    tlast = value[32];
    tuser = value[33];
    tvalid = 0;
  endfunction

  function automatic void drive_beat();
    int base;
    int count;
    bit [63:0] value;
    base = 32 * beat;
    count = current.bytes.size() - base;
    if (count > 32) count = 32;
    for (int i = 0; i < 4; i++) begin
      value = noise.next();
      tdata[64 * i +: 64] = value;
    end
    for (int i = 0; i < count; i++) tdata[8 * i +: 8] = current.bytes[base + i];
    tkeep = count == 32 ? 32'hFFFF_FFFF : (32'h1 << count) - 1;
    tlast = base + 32 >= current.bytes.size();
    tuser = tlast ? current.error : 1'b0;
    tvalid = 1;
  endfunction

  // Sample on the source clock's rising edge, which the design's muxed clocks follow
  function automatic void rise();
    longint edge_index;
    board.rx_edge(PORT, now_ps());
    edge_index = board.rx_edge_ps[PORT].size() - 1;
    high_edges = rst_n ? high_edges + 1 : 0;

    // Check the ready rule
    if (!rst_n && !test_mode) checking = 1;
    if (checking && !test_mode) begin
      if (!rst_n && tready) board.error($sformatf("port %0d: mac_tready high during receive reset", PORT));
      if (rst_n && high_edges > 3 && !tready) board.error($sformatf("port %0d: mac_tready low %0d cycles after receive reset", PORT, high_edges));
      if ($isunknown(tready)) board.error($sformatf("port %0d: mac_tready unknown", PORT));
    end
    if (checking && test_mode && tready !== 1'b1) board.error($sformatf("port %0d: mac_tready not high in test mode", PORT));

    // Account the transfer
    if (tvalid && tready && current != null) begin
      if (beat == 0) begin
        current.sof_edge = edge_index;
        current.sof_ps = board.rx_edge_ps[PORT][edge_index];
        board.in_frame[PORT] = 1;
      end
      if (tlast) begin
        current.port = PORT;
        current.eof_edge = edge_index;
        current.eof_ps = board.rx_edge_ps[PORT][edge_index];
        board.frame_done(current, now_ps());
        board.frames_done[PORT]++;
        board.last_eof_ps[PORT] = current.eof_ps;
        board.in_frame[PORT] = 0;
        current = null;
        beat = 0;
      end else begin
        beat++;
      end
    end
  endfunction

  // Drive on the falling edge, away from every sampling edge
  function automatic void fall();
    // Abandon a frame cut by a receive reset, as the MAC does
    if (!rst_n && !test_mode && current != null && beat > 0) begin
      current = null;
      beat = 0;
      board.in_frame[PORT] = 0;
    end

    if (current == null && board.outbox[PORT].size() > 0) begin
      current = board.outbox[PORT].pop_front();
      beat = 0;
      idle = current.idle_before;
    end
    if (current != null && beat == 0 && (idle > 0 || now_ps() < current.start_ps)) begin
      if (idle > 0) idle--;
      drive_idle();
    end else if (current != null) begin
      drive_beat();
    end else begin
      drive_idle();
    end
    board.driver_busy[PORT] = current != null;
  endfunction

  always @(posedge rx_clk) if (!test_mode) rise();
  always @(posedge scan_clk) if (test_mode) rise();
  always @(negedge rx_clk) if (!test_mode) fall();
  always @(negedge scan_clk) if (test_mode) fall();

  initial begin
    noise = new(64'(PORT) + 64'd977);
    drive_idle();
  end

endmodule
