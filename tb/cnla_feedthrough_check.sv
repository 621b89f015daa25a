// Feed-through check

module cnla_feedthrough_check (
  input  logic         core_clk,
  input  logic         scan_clk,
  input  logic         test_mode,
  output logic [511:0] ft_in_data,
  output logic         ft_in_valid,
  input  logic [511:0] ft_out_data,
  input  logic         ft_out_valid
);

  import cnla_frame_pkg::*;
  import cnla_scoreboard_pkg::*;

  bit [512:0] sent[2];
  int edges = 0;
  random_source source;

  // Compare with the word that stood at the input two rising edges before
  function automatic void rise();
    if (edges >= 2 && {ft_out_valid, ft_out_data} !== sent[1]) begin
      board.error($sformatf("feed-through at %0t: valid %b data %h, expected valid %b data %h", $realtime,
                            ft_out_valid, ft_out_data[63:0], sent[1][512], sent[1][63:0]));
    end
    sent[1] = sent[0];
    sent[0] = {ft_in_valid, ft_in_data};
    edges++;
  endfunction

  function automatic void fall();
    bit [63:0] value;
    for (int i = 0; i < 8; i++) begin
      value = source.next();
      ft_in_data[64 * i +: 64] = value;
    end
    value = source.next();
    ft_in_valid = value[0];
  endfunction

  always @(posedge core_clk) if (!test_mode) rise();
  always @(posedge scan_clk) if (test_mode) rise();
  always @(negedge core_clk) if (!test_mode) fall();
  always @(negedge scan_clk) if (test_mode) fall();

  initial begin
    source = new(64'd5113);
    ft_in_valid = 0;
    ft_in_data = '0;
  end

endmodule
