// Side record queue

module top_side_queue
  import cnla_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,
  input  logic [23:0]    tc,
  input  logic           scrub_evict_valid,
  input  logic [23:0]    scrub_evict_tag,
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
  output logic           eviction_queued
);

  logic [23:0] evict_tag;
  logic [7:0] evict_set;
  logic [23:0] evict_time;
  logic clk_scrub;
  logic evict_write;
  logic drop_write;
  logic next_eviction;

  // Hold the one eviction of a scrub step; the next step is admitted only once it is written
  clock_gate u_gate_scrub (.clk(clk), .en(scrub_evict_valid), .test_en(scan_en), .gclk(clk_scrub));

  always_ff @(posedge clk_scrub) begin
    evict_tag <= scrub_evict_tag;
    evict_set <= scrub_evict_set;
    evict_time <= scrub_evict_time;
  end

  // Send the eviction before the drop totals
  assign evict_write = side_allowed & eviction_queued;
  assign drop_write = side_allowed & ~eviction_queued & drops_running;
  assign side_write = evict_write | drop_write;
  assign next_eviction = scrub_evict_valid | (eviction_queued & ~evict_write);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eviction_queued <= 1'b0;
    end else begin
      eviction_queued <= next_eviction;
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
  assign side_record = eviction_queued
                     ? {REC_EVICTION, 1'b0, 3'd0, evict_time, evict_tag, evict_set, 64'd0}
                     : {REC_DROP_TOTAL, 1'b0, drop_port, tc, 24'd0, 8'd0, 32'd0, drop_total};

  // Count what is still to be written, from registers. A step's eviction arrives on an odd
  // cycle and is counted from the next state, so that the admission of the even cycle after
  // its decision sees it. A new drop read-out is counted a slot late.
  logic [4:0] queued_next;

  always_comb begin
    queued_next = 5'(next_eviction);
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

  // A new eviction never finds one still queued
  assert property (@(posedge clk) disable iff (!rst_n) scrub_evict_valid |-> !eviction_queued);

endmodule
