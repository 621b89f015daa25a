// Clock source

module cnla_clock_source (
  input  logic   run,
  input  longint half_fs,
  input  longint phase_fs,
  output logic   clk
);

  longint start_fs;
  longint count;
  longint delay_fs;

  // Read the time into a variable first: the simulator scales an expression of $realtime as whole units
  function automatic longint now_fs();
    realtime now;
    now = $realtime;
    return longint'(now * 1.0e6);
  endfunction

  // Place edges on an absolute grid so the mean period is exact
  initial begin
    clk = 0;
    forever begin
      wait (run === 1'b1);
      start_fs = now_fs() + phase_fs;
      count = 0;
      while (run === 1'b1 || clk === 1'b1) begin
        // Skip a zero wait: an edge made after #0 was missed by the design's clock muxes
        delay_fs = start_fs + count * half_fs - now_fs();
        if (delay_fs > 0) #(real'(delay_fs) / 1.0e6);
        clk = ~clk;
        count++;
      end
    end
  end

endmodule
