// Radix-4 Booth digit encoder

module booth_encoder (
  input  logic [2:0] window,
  output logic       negative,
  output logic       one,
  output logic       two
);

  // Recode bits 2i+1, 2i and 2i-1 into a digit of -2..2, following the recoding table of
  // "Implementation of Radix-4 (32 bit) Booth Multiplier using VHDL", section Modified Radix-4 Booth Multiplier
  assign negative = window[2];
  assign one = window[1] ^ window[0];
  assign two = (window[2] & ~window[1] & ~window[0]) | (~window[2] & window[1] & window[0]);

endmodule
