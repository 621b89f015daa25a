// Export FIFO and stream

module top_export
  import cnla_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         write,
  input  logic [127:0] write_data,
  output logic [4:0]   count,
  output logic         exp_tvalid,
  output logic [127:0] exp_tdata,
  output logic         exp_tlast,
  input  logic         exp_tready
);

  logic [127:0] entry [16];
  logic [3:0] write_pointer;
  logic [3:0] read_pointer;
  logic load;
  logic [127:0] head;
  logic clk_output;

  // Store a record in the next entry
  for (genvar e = 0; e < 16; e++) begin : slot
    logic clk_entry;
    logic [127:0] stored;

    clock_gate u_gate (.clk(clk), .en(write && write_pointer == 4'(e)), .test_en(scan_en), .gclk(clk_entry));

    always_ff @(posedge clk_entry) begin
      stored <= write_data;
    end

    assign entry[e] = stored;
  end

  // Move the head to the output register when it is empty or being taken
  assign load = (~exp_tvalid | exp_tready) & (count != 5'd0);
  assign head = entry[read_pointer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (load) begin
        read_pointer <= read_pointer + 4'd1;
      end
      count <= count + 5'(write) - 5'(load);
    end
  end

  // Drive the stream from registers; data holds while valid and not ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exp_tvalid <= 1'b0;
    end else if (load) begin
      exp_tvalid <= 1'b1;
    end else if (exp_tready) begin
      exp_tvalid <= 1'b0;
    end
  end

  clock_gate u_gate_output (.clk(clk), .en(load), .test_en(scan_en), .gclk(clk_output));

  // End the packet on every record but histogram bins 0 to 254
  always_ff @(posedge clk_output) begin
    exp_tdata <= head;
    exp_tlast <= ~(head[REC_TYPE_LO +: 4] == REC_HISTOGRAM && head[REC_INDEX_LO +: 8] != 8'hFF);
  end

  // Never write a full FIFO
  assert property (@(posedge clk) disable iff (!rst_n) write |-> count < 5'd16);

endmodule
