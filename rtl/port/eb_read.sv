// Elastic buffer read side

module eb_read
  import cnla_pkg::*;
#(
  parameter int EB_DEPTH = 16
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          rx_flush,
  input  logic [$clog2(2*EB_DEPTH)-1:0] write_gray_sync,
  input  logic [EVT_W-1:0]              read_data,
  input  logic                          evt_pop,
  output logic [$clog2(EB_DEPTH)-1:0]   read_index,
  output logic [$clog2(2*EB_DEPTH)-1:0] read_gray,
  output logic                          evt_valid,
  output logic [EVT_W-1:0]              evt_data
);

  localparam int ENTRY_W = EVT_W;
  localparam int INDEX_W = $clog2(EB_DEPTH);
  localparam int POINTER_W = $clog2(2 * EB_DEPTH);

  logic [1:0]           reset_delay;
  logic                 flush;
  logic                 pointer_clear;
  logic                 available;
  logic                 pop;
  logic                 head_free;
  logic                 head_load;
  logic                 next_free;
  logic                 next_load;
  logic                 next_valid;
  logic [ENTRY_W-1:0]   head;
  logic [ENTRY_W-1:0]   next;
  logic                 head_clk;
  logic                 next_clk;
  logic [INDEX_W-1:0]   index_next;
  logic                 wrap;
  logic                 wrap_next;
  logic [POINTER_W-1:0] read_gray_next;

  // Clear the pointer only two cycles into a core reset. Two core periods exceed one receive
  // period, so the write side sees the reset level before the pointer jump and ignores the jump.
  always_ff @(posedge clk) begin
    reset_delay <= {reset_delay[0], ~rst_n};
  end

  assign flush = ~rst_n | (|reset_delay) | rx_flush;
  assign pointer_clear = reset_delay[1] | rx_flush;

  // Move entries from the array to next and from next to head
  assign available = (write_gray_sync != read_gray) & ~flush;
  assign pop = evt_pop & evt_valid;
  assign head_free = ~evt_valid | pop;
  assign head_load = head_free & next_valid;
  assign next_free = ~next_valid | head_load;
  assign next_load = next_free & available;

  always_ff @(posedge clk) begin
    if (flush) begin
      evt_valid <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      if (head_free) begin
        evt_valid <= next_valid;
      end
      if (next_load) begin
        next_valid <= 1'b1;
      end else if (head_load) begin
        next_valid <= 1'b0;
      end
    end
  end

  clock_gate u_head_gate (
    .clk    (clk),
    .en     (head_load),
    .test_en(scan_en),
    .gclk   (head_clk)
  );

  clock_gate u_next_gate (
    .clk    (clk),
    .en     (next_load),
    .test_en(scan_en),
    .gclk   (next_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= next;
  end

  always_ff @(posedge next_clk) begin
    next <= read_data;
  end

  // Advance the read pointer
  always_comb begin
    index_next = read_index;
    wrap_next = wrap;
    if (pointer_clear) begin
      index_next = '0;
      wrap_next = 1'b0;
    end else if (next_load) begin
      if (read_index == INDEX_W'(EB_DEPTH - 1)) begin
        index_next = '0;
        wrap_next = ~wrap;
      end else begin
        index_next = read_index + 1'b1;
      end
    end
  end

  eb_gray_code #(
    .EB_DEPTH(EB_DEPTH)
  ) u_read_code (
    .wrap (wrap_next),
    .index(index_next),
    .gray (read_gray_next)
  );

  always_ff @(posedge clk) begin
    read_index <= index_next;
    wrap <= wrap_next;
    read_gray <= read_gray_next;
  end

  assign evt_data = head;

endmodule
