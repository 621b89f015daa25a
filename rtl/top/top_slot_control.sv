// Slot control and FIFO admission

module top_slot_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       slot_odd,
  input  logic       fallback_request,
  input  logic       readout_request,
  input  logic       readout_first,
  input  logic       any_valid,
  input  logic [4:0] fifo_count,
  input  logic [4:0] side_queued,
  input  logic       eviction_queued,
  input  logic       hist_open,
  output logic       sweep_active,
  output logic       next_sweep_active,
  output logic [7:0] next_sweep_address,
  output logic       grant_enable,
  output logic       fallback_grant,
  output logic       readout_grant,
  output logic       side_allowed
);

  localparam int FIFO_DEPTH = 16;

  logic [3:0] weight [4];
  logic [3:0] slot_weight;
  logic [6:0] in_flight;
  logic [6:0] pending;
  logic [6:0] free;
  logic even_slot;
  logic event_room;

  // Zero every SRAM address once after reset. The next state is an output as well, so that
  // the SRAM controls can be registered and still follow the sweep in the same cycle.
  logic [7:0] sweep_address;

  assign next_sweep_active = ~rst_n | (sweep_active & (sweep_address != 8'hFF));
  assign next_sweep_address = (rst_n & sweep_active) ? sweep_address + 8'd1 : 8'd0;

  always_ff @(posedge clk) begin
    sweep_active <= next_sweep_active;
    sweep_address <= next_sweep_address;
  end

  // Count the records that the slots of the last four grants may still write at A9
  assign pending = in_flight + 7'(side_queued);
  assign free = 7'(FIFO_DEPTH) - 7'(fifo_count);

  // Admit an event or read-out slot only if every record it may cause still fits
  assign even_slot = ~slot_odd & ~sweep_active;
  assign event_room = free >= pending + 7'd1;

  // Grant the scrubber's fallback slot in the slot after it asks, whatever the room, because a
  // scrub slot's one record goes through the side queue and an empty slot has none
  assign fallback_grant = even_slot & fallback_request;

  // Leave queued side records out of a read-out slot's room while its packet is open. They
  // cannot leave before the packet closes, so counting them could stop the packet for good.
  // The first bin of a packet waits for a queued eviction, or read-outs back to back could
  // keep it out of the even cycles between packets.
  logic readout_room;

  assign readout_room = hist_open ? (free > in_flight) : event_room;
  assign readout_grant = even_slot & ~fallback_request & readout_request & readout_room
                       & ~(readout_first & eviction_queued);
  assign grant_enable = even_slot & ~fallback_request & ~readout_request & event_room;

  // Weigh the slot granted now
  always_comb begin
    if (readout_grant || (grant_enable && any_valid)) begin
      slot_weight = 4'd1;
    end else begin
      slot_weight = 4'd0;
    end
  end

  // Form the two possible sums from registers and let the grant pick one, so that no adder
  // follows the admission
  logic [6:0] retiring;
  logic [6:0] next_in_flight;

  assign retiring = in_flight - 7'(weight[3]);

  always_comb begin
    if (readout_grant || (grant_enable && any_valid)) begin
      next_in_flight = retiring + 7'd1;
    end else begin
      next_in_flight = retiring;
    end
  end

  // Keep the weights of the last four grants and their sum in registers, off the admission path
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weight[0] <= '0;
      weight[1] <= '0;
      weight[2] <= '0;
      weight[3] <= '0;
      in_flight <= '0;
    end else if (!slot_odd) begin
      weight[0] <= slot_weight;
      weight[1] <= weight[0];
      weight[2] <= weight[1];
      weight[3] <= weight[2];
      in_flight <= next_in_flight;
    end
  end

  // Let a side record in on an even cycle only while the slots in flight keep their room
  assign side_allowed = even_slot & ~hist_open & (free > in_flight);

endmodule
