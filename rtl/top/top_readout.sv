// Histogram read-out sequencer

module top_readout (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [1:0] command,
  input  logic       readout_grant,
  input  logic       readout_busy,
  output logic       readout_request,
  output logic       readout_first,
  output logic       hist_open,
  output logic       a1_readout_valid,
  output logic       a1_readout_id,
  output logic [7:0] a1_readout_bin
);

  logic [1:0] pending;
  logic active;
  logic active_id;
  logic [7:0] bin;
  logic slot_id;
  logic [7:0] slot_bin;

  // Continue the running read-out, or start the notification histogram first
  assign slot_id = active ? active_id : ~pending[0];
  assign slot_bin = active ? bin : 8'd0;
  assign readout_request = active | (|pending);
  assign readout_first = ~active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      active <= 1'b0;
      active_id <= 1'b0;
      bin <= '0;
    end else begin
      if (readout_grant && !active) begin
        pending <= (pending & ~(2'b01 << slot_id)) | command;
        active <= 1'b1;
        active_id <= slot_id;
        bin <= 8'd1;
      end else begin
        pending <= pending | command;
        if (readout_grant) begin
          bin <= bin + 8'd1;
          if (bin == 8'hFF) begin
            active <= 1'b0;
          end
        end
      end
    end
  end

  // Register the granted bin for the histogram unit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a1_readout_valid <= 1'b0;
      a1_readout_id <= 1'b0;
      a1_readout_bin <= '0;
    end else begin
      a1_readout_valid <= readout_grant;
      a1_readout_id <= slot_id;
      a1_readout_bin <= slot_bin;
    end
  end

  // Keep side records out of a histogram packet until its last bin is written
  assign hist_open = active | a1_readout_valid | readout_busy;

endmodule
