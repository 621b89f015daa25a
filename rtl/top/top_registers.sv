// Top configuration registers

module top_registers
  import cnla_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             slot_odd,
  input  logic             a1_event_valid,
  input  logic [EVT_W-1:0] a1_event,
  output logic [15:0]      cut_threshold,
  output logic [7:0]       cut_min_samples,
  output logic [3:0]       notify_shift,
  output logic [3:0]       react_shift,
  output logic [2:0]       readout_command
);

  logic config_write;
  logic [15:0] address;
  logic [47:0] value;
  logic [2:0] select;
  logic [2:0] delay_select [2];
  logic [15:0] delay_value [2];

  // Decode a configuration event in A1
  assign config_write = a1_event_valid & (a1_event[EVT_TYPE_HI:EVT_TYPE_LO] == EVT_CONFIG);
  assign address = a1_event[63:48];
  assign value = a1_event[47:0];
  assign select[0] = config_write & (address == REG_CUT_THRESHOLD);
  assign select[1] = config_write & (address == REG_CUT_MIN_SAMPLES);
  assign select[2] = config_write & (address == REG_HIST_SHIFT);

  // Hold the write back to the slot's A5. Events granted before it still reach their A6, where
  // the registers are read, and so keep the old values; every later event sees the new ones.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_select[0] <= '0;
      delay_select[1] <= '0;
    end else if (slot_odd) begin
      delay_select[0] <= select;
      delay_select[1] <= delay_select[0];
    end
  end

  always_ff @(posedge clk) begin
    if (slot_odd) begin
      delay_value[0] <= value[15:0];
      delay_value[1] <= delay_value[0];
    end
  end

  // Store the minimum sample count already raised to two, since it is never read back
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cut_threshold <= 16'h0100;
      cut_min_samples <= 8'd8;
      notify_shift <= 4'd6;
      react_shift <= 4'd6;
    end else if (slot_odd) begin
      if (delay_select[1][0]) begin
        cut_threshold <= delay_value[1];
      end
      if (delay_select[1][1]) begin
        cut_min_samples <= (delay_value[1][7:0] < 8'd2) ? 8'd2 : delay_value[1][7:0];
      end
      if (delay_select[1][2]) begin
        notify_shift <= delay_value[1][3:0];
        react_shift <= delay_value[1][11:8];
      end
    end
  end

  // Pass a read-out command on in the same cycle
  assign readout_command = value[2:0] & {3{config_write && address == REG_READOUT}};

endmodule
