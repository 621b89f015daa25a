// Scan shift bench

`timescale 1ns/1ps

module scan_shift_tb;

  import scan_chains_pkg::*;

  localparam real HALF_NS = 2.5;
  localparam real STROBE_NS = 0.5;
  localparam int EXTRA_CYCLES = 512;

  logic scan_clk = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [CHAINS-1:0] scan_in = 'x;
  wire [CHAINS-1:0] scan_out;

  logic [CHAINS-1:0] sent[];
  int first_known[CHAINS];
  int compared[CHAINS];
  int mismatches[CHAINS];
  int unknowns[CHAINS];
  int first_error[CHAINS];
  int longest;
  int cycles;
  int failed;

  scan_dut dut (
    .scan_clk (scan_clk),
    .scan_en  (scan_en),
    .test_mode(test_mode),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Compare one chain's output with the bit sent a chain's length earlier
  task automatic strobe(int chain, int cycle);
    logic seen;
    logic expected;
    seen = scan_out[chain];
    if (first_known[chain] < 0 && !$isunknown(seen)) begin
      first_known[chain] = cycle;
    end
    if (cycle < CHAIN_LENGTH[chain]) begin
      return;
    end
    expected = sent[cycle - CHAIN_LENGTH[chain]][chain] ^ CHAIN_INVERTED[chain];
    compared[chain]++;
    if ($isunknown(seen)) begin
      unknowns[chain]++;
    end else if (seen !== expected) begin
      mismatches[chain]++;
    end else begin
      return;
    end
    if (first_error[chain] < 0) begin
      first_error[chain] = cycle;
    end
  endtask

  initial begin
    longest = 0;
    foreach (CHAIN_LENGTH[chain]) begin
      longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
      first_known[chain] = -1;
      first_error[chain] = -1;
    end
    cycles = longest + EXTRA_CYCLES;
    sent = new[cycles];
    $display("Scan: %0d chains as traced in %s, longest %0d, %0d cycles of scan_clk at 200 MHz", CHAINS, NETLIST, longest, cycles);

    // Enter scan mode without a reset. A scan flip-flop takes SI whatever it
    // holds, so the chains start unknown and fill from scan_in.
    test_mode = 1'b1;
    scan_en = 1'b1;
    #(4 * HALF_NS);

    // Drive after the falling edge, strobe just ahead of the rising one
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = 1'($urandom);
      end
      sent[cycle] = scan_in;
      #(HALF_NS - STROBE_NS);
      for (int chain = 0; chain < CHAINS; chain++) begin
        strobe(chain, cycle);
      end
      #(STROBE_NS);
      scan_clk = 1'b1;
      #(HALF_NS);
      scan_clk = 1'b0;
      if ((cycle + 1) % 500 == 0) begin
        $display("Scan: cycle %0d of %0d", cycle + 1, cycles);
      end
    end

    // Judge every chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (first_known[chain] == CHAIN_LENGTH[chain] && mismatches[chain] == 0 && unknowns[chain] == 0
          && compared[chain] == cycles - CHAIN_LENGTH[chain]) begin
        $display("PASS chain %0d: %0d flip-flops, output %s, known from cycle %0d, %0d bits compared",
                 chain, CHAIN_LENGTH[chain], CHAIN_INVERTED[chain] ? "inverted" : "true", first_known[chain],
                 compared[chain]);
      end else begin
        $display("FAIL chain %0d: %0d flip-flops, known from cycle %0d, %0d of %0d bits wrong and %0d unknown, first at cycle %0d",
                 chain, CHAIN_LENGTH[chain], first_known[chain], mismatches[chain], compared[chain], unknowns[chain],
                 first_error[chain]);
        failed++;
      end
    end

    if (failed == 0) begin
      $display("SCAN PASS: %0d of %0d chains", CHAINS, CHAINS);
      $finish;
    end
    $fatal(1, "SCAN FAIL: %0d of %0d chains", failed, CHAINS);
  end

endmodule
