// Elastic buffer write side

module eb_write
  import cnla_pkg::*;
#(
  parameter int EB_DEPTH = 16
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          core_flush,
  input  logic                          event_valid,
  input  logic [1:0]                    event_type,
  input  logic                          event_ce,
  input  logic                          event_tracked,
  input  logic [TIME_W-1:0]             event_time,
  input  logic [63:0]                   event_key,
  input  logic [$clog2(2*EB_DEPTH)-1:0] read_gray_sync,
  output logic [EB_DEPTH-1:0]           entry_write,
  output logic [EVT_W-1:0]              entry_data,
  output logic [$clog2(2*EB_DEPTH)-1:0] write_gray
);

  localparam int INDEX_W = $clog2(EB_DEPTH);
  localparam int POINTER_W = $clog2(2 * EB_DEPTH);

  logic                 reset_delay;
  logic                 pointer_clear;
  logic                 write_block;
  logic                 full;
  logic                 write;
  logic                 drop;
  logic [INDEX_W-1:0]   index;
  logic [INDEX_W-1:0]   index_next;
  logic                 wrap;
  logic                 wrap_next;
  logic [POINTER_W-1:0] write_gray_next;
  logic [POINTER_W-1:0] full_gray;
  logic [POINTER_W-1:0] full_gray_next;
  logic [DROPS_W-1:0]   drops;
  logic                 drops_full;
  logic                 drops_load;
  logic                 drops_clk;

  // Clear the pointer only one cycle into a receive reset. One receive period exceeds one core
  // period, so the read side sees the reset level before the pointer jump and ignores the jump.
  always_ff @(posedge clk) begin
    reset_delay <= ~rst_n;
  end

  assign pointer_clear = reset_delay | core_flush;
  assign write_block = ~rst_n | pointer_clear;

  // Full when the read pointer is one lap behind
  assign full = read_gray_sync == full_gray;
  assign write = event_valid & ~write_block & ~full;
  assign drop = event_valid & ~write_block & full;

  // Advance the write pointer
  always_comb begin
    index_next = index;
    wrap_next = wrap;
    if (pointer_clear) begin
      index_next = '0;
      wrap_next = 1'b0;
    end else if (write) begin
      if (index == INDEX_W'(EB_DEPTH - 1)) begin
        index_next = '0;
        wrap_next = ~wrap;
      end else begin
        index_next = index + 1'b1;
      end
    end
  end

  eb_gray_code #(
    .EB_DEPTH(EB_DEPTH)
  ) u_write_code (
    .wrap (wrap_next),
    .index(index_next),
    .gray (write_gray_next)
  );

  eb_gray_code #(
    .EB_DEPTH(EB_DEPTH)
  ) u_full_code (
    .wrap (~wrap_next),
    .index(index_next),
    .gray (full_gray_next)
  );

  always_ff @(posedge clk) begin
    index <= index_next;
    wrap <= wrap_next;
    write_gray <= write_gray_next;
    full_gray <= full_gray_next;
  end

  // Count drops until the next written event carries them, saturating at all ones
  assign drops_full = &drops;
  assign drops_load = ~rst_n | write | (drop & ~drops_full);

  clock_gate u_drops_gate (
    .clk    (clk),
    .en     (drops_load),
    .test_en(scan_en),
    .gclk   (drops_clk)
  );

  always_ff @(posedge drops_clk) begin
    if (!rst_n) begin
      drops <= '0;
    end else if (write) begin
      drops <= '0;
    end else if (drop && !drops_full) begin
      drops <= drops + 1'b1;
    end
  end

  for (genvar entry = 0; entry < EB_DEPTH; entry++) begin : g_entry
    assign entry_write[entry] = write & (index == INDEX_W'(entry));
  end

  assign entry_data = {event_type, event_ce, event_tracked, drops[DROPS_W-1:16], event_time, drops[15:0],
                       event_key};

endmodule
