// Latency histograms

module top_histogram
  import cnla_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           slot_odd,
  input  logic [23:0]    tc,
  input  logic           next_sweep_active,
  input  logic [7:0]     next_sweep_address,
  input  logic           hist_read,
  input  logic           hist_read_id,
  input  logic [7:0]     hist_read_bin,
  input  logic           hist_update,
  input  logic           hist_id,
  input  logic [7:0]     hist_bin,
  input  logic           a1_readout_valid,
  input  logic           a1_readout_id,
  input  logic [7:0]     a1_readout_bin,
  output logic           readout_busy,
  output logic [1:0]     hist_enable,
  output logic [1:0]     hist_write,
  output logic [7:0]     hist_address,
  output logic [63:0]    hist_wdata,
  input  logic [2*64-1:0] hist_rdata,
  output logic           record_valid,
  output logic [127:0]   record
);

  // Carry read-out slots from A1 to A8
  logic [8:1] readout_valid;
  logic readout_id [1:8];
  logic [7:0] readout_bin [1:8];

  assign readout_valid[1] = a1_readout_valid;
  assign readout_id[1] = a1_readout_id;
  assign readout_bin[1] = a1_readout_bin;

  for (genvar s = 2; s <= 8; s++) begin : stage
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        readout_valid[s] <= 1'b0;
      end else begin
        readout_valid[s] <= readout_valid[s-1];
      end
    end

    always_ff @(posedge clk) begin
      readout_id[s] <= readout_id[s-1];
      readout_bin[s] <= readout_bin[s-1];
    end
  end

  // Read in A8 for an event's join or cut, or for a read-out slot
  logic a8_valid;
  logic a8_id;
  logic [7:0] a8_bin;

  assign a8_valid = hist_update | readout_valid[8];
  assign a8_id = readout_valid[8] ? readout_id[8] : hist_id;
  assign a8_bin = readout_valid[8] ? readout_bin[8] : hist_bin;

  logic a9_valid;
  logic a9_readout;
  logic a9_id;
  logic [7:0] a9_bin;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a9_valid <= 1'b0;
      a9_readout <= 1'b0;
    end else begin
      a9_valid <= a8_valid;
      a9_readout <= readout_valid[8];
    end
  end

  always_ff @(posedge clk) begin
    a9_id <= a8_id;
    a9_bin <= a8_bin;
  end

  // Register the SRAM controls, worked out a cycle ahead: the read of the slot in A7 on the
  // next even cycle, the write of the slot in A8 on the next odd one, or the sweep. An event
  // that may cut reads its bin whether or not it cuts, because the cut is decided in A8. Each
  // enable also gates its SRAM's clock, so an access left out of it is lost.
  logic next_read_valid;
  logic next_read_id;
  logic [7:0] next_read_bin;
  logic [1:0] next_enable;
  logic [1:0] next_write;
  logic [7:0] next_address;
  logic clear;

  assign next_read_valid = hist_read | readout_valid[7];
  assign next_read_id = readout_valid[7] ? readout_id[7] : hist_read_id;
  assign next_read_bin = readout_valid[7] ? readout_bin[7] : hist_read_bin;

  assign next_enable[0] = next_sweep_active | (next_read_valid & ~next_read_id) | (a8_valid & ~a8_id);
  assign next_enable[1] = next_sweep_active | (next_read_valid & next_read_id) | (a8_valid & a8_id);
  assign next_write[0] = next_sweep_active | (a8_valid & ~a8_id);
  assign next_write[1] = next_sweep_active | (a8_valid & a8_id);
  assign next_address = next_sweep_active ? next_sweep_address : (slot_odd ? next_read_bin : a8_bin);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hist_enable <= '1;
      hist_write <= '1;
      hist_address <= '0;
      clear <= 1'b1;
    end else begin
      hist_enable <= next_enable;
      hist_write <= next_write;
      hist_address <= next_address;
      clear <= next_sweep_active | readout_valid[8];
    end
  end

  // Write back in A9 straight from the read data: the count plus one, saturating, or zero
  // for the sweep and after a read-out
  logic [31:0] count;
  logic [31:0] next_count;

  assign count = a9_id ? hist_rdata[64 +: 32] : hist_rdata[0 +: 32];
  assign next_count = (count == 32'hFFFF_FFFF) ? count : count + 32'd1;
  assign hist_wdata = {32'd0, next_count & {32{~clear}}};

  // Send each read-out bin as one beat of a 256-beat packet
  assign record_valid = a9_valid & a9_readout;
  assign record = {REC_HISTOGRAM, 1'b0, 3'd0, tc, 24'd0, a9_bin, 31'd0, a9_id, count};

  assign readout_busy = (|readout_valid) | (a9_valid & a9_readout);

  // Reads fall on even cycles and writes on odd cycles
  assert property (@(posedge clk) disable iff (!rst_n) a8_valid |-> !slot_odd);
  assert property (@(posedge clk) disable iff (!rst_n) !(hist_update && readout_valid[8]));

  // Every bin that is written in A9 was read at its own address in A8
  assert property (@(posedge clk) disable iff (!rst_n)
                   a8_valid |-> hist_enable[a8_id] && !hist_write[a8_id] && hist_address == a8_bin);

endmodule
