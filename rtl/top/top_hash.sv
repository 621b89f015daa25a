// Flow key hash

module top_hash (
  input  logic [63:0] key,
  output logic [31:0] hash
);

  localparam logic [31:0] POLYNOMIAL = 32'h04C11DB7;

  // CRC-32 of the key fed from bit 63 down, with the register preset to all ones
  function automatic logic [31:0] serial_crc(logic [63:0] data, logic [31:0] preset);
    logic [31:0] crc;
    crc = preset;
    for (int i = 63; i >= 0; i--) begin
      crc = {crc[30:0], 1'b0} ^ (POLYNOMIAL & {32{crc[31] ^ data[i]}});
    end
    return crc;
  endfunction

  // List the key bits that reach one hash bit; the CRC is linear, so each bit is an XOR of taps
  function automatic logic [63:0] taps_of(int bit_index);
    logic [63:0] taps;
    logic [31:0] column;
    for (int i = 0; i < 64; i++) begin
      column = serial_crc(64'd1 << i, 32'd0);
      taps[i] = column[bit_index];
    end
    return taps;
  endfunction

  localparam logic [31:0] PRESET_TERM = serial_crc(64'd0, 32'hFFFF_FFFF);

  // Build every hash bit as one balanced XOR tree, instead of 64 serial steps
  for (genvar j = 0; j < 32; j++) begin : hash_bit
    localparam logic [63:0] TAPS = taps_of(j);

    assign hash[j] = (^(key & TAPS)) ^ PRESET_TERM[j];
  end

endmodule
