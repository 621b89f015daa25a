// Side record queue

module top_side_queue
  import cnla_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,
  input  logic [23:0]    tc,
  input  logic           scrub_evict_valid,
  input  logic [7:0]     scrub_evict_mask,
  input  logic [8*24-1:0] scrub_evict_tags,
  input  logic [7:0]     scrub_evict_set,
  input  logic [23:0]    scrub_evict_time,
  input  logic           drops_command,
  output logic           drops_running,
  output logic [2:0]     drop_port,
  input  logic [31:0]    drop_total,
  input  logic           side_allowed,
  output logic           side_write,
  output logic [127:0]   side_record,
  output logic [4:0]     queued,
  output logic           scrub_empty
);

  logic [7:0] evict_mask;
  logic [7:0] next_mask;
  logic [8*24-1:0] evict_tags;
  logic [7:0] evict_set;
  logic [23:0] evict_time;
  logic clk_scrub;
  logic [7:0] first_way;
  logic [23:0] first_tag;
  logic evict_write;
  logic drop_write;

  // Hold the idle ways that one scrub found; the scrub is admitted only when the last are sent
  clock_gate u_gate_scrub (.clk(clk), .en(scrub_evict_valid), .test_en(scan_en), .gclk(clk_scrub));

  always_ff @(posedge clk_scrub) begin
    evict_tags <= scrub_evict_tags;
    evict_set <= scrub_evict_set;
    evict_time <= scrub_evict_time;
  end

  // Send the lowest way first, taking its tag by the registered way
  always_comb begin
    first_tag = '0;
    for (int w = 0; w < 8; w++) begin
      first_tag = first_tag | (evict_tags[w*24 +: 24] & {24{first_way[w]}});
    end
  end

  assign evict_write = side_allowed & (|evict_mask);
  assign drop_write = side_allowed & ~(|evict_mask) & drops_running;
  assign side_write = evict_write | drop_write;

  // Find the lowest way of the next mask a cycle ahead, so that no priority chain lies
  // between the queue and the wide record bus into the FIFO
  always_comb begin
    if (scrub_evict_valid) begin
      next_mask = scrub_evict_mask;
    end else if (evict_write) begin
      next_mask = evict_mask & ~first_way;
    end else begin
      next_mask = evict_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evict_mask <= '0;
      first_way <= '0;
    end else begin
      evict_mask <= next_mask;
      first_way <= next_mask & (~next_mask + 8'd1);
    end
  end

  // Walk the eight drop totals after a read-out command
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drops_running <= 1'b0;
      drop_port <= '0;
    end else if (drops_command) begin
      drops_running <= 1'b1;
      drop_port <= '0;
    end else if (drop_write) begin
      drop_port <= drop_port + 3'd1;
      if (drop_port == 3'd7) begin
        drops_running <= 1'b0;
      end
    end
  end

  // Form the record from the queue alone, so that the FIFO admission only reaches the write
  assign side_record = (|evict_mask)
                     ? {REC_EVICTION, 1'b0, 3'd0, evict_time, first_tag, evict_set, 64'd0}
                     : {REC_DROP_TOTAL, 1'b0, drop_port, tc, 24'd0, 8'd0, 32'd0, drop_total};

  // Count what is still to be sent, from registers; the admission reads it on even cycles, so
  // a change on the odd cycle before is seen, and a new drop read-out is counted a slot late
  logic [4:0] queued_next;

  always_comb begin
    queued_next = '0;
    for (int w = 0; w < 8; w++) begin
      queued_next = queued_next + 5'(evict_mask[w]);
    end
    if (drops_running) begin
      queued_next = queued_next + 5'd8 - 5'(drop_port);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queued <= '0;
    end else begin
      queued <= queued_next;
    end
  end

  assign scrub_empty = ~(|evict_mask);

  // The registered way is the lowest of the mask
  assert property (@(posedge clk) disable iff (!rst_n) first_way == (evict_mask & (~evict_mask + 8'd1)));

  // A new scrub never finds evictions still queued
  assert property (@(posedge clk) disable iff (!rst_n) scrub_evict_valid |-> !(|evict_mask));

endmodule
