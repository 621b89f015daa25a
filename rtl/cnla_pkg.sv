// CNLA common definitions

package cnla_pkg;

  // Event word
  localparam int EVT_W = 112;
  localparam int EVT_TYPE_HI = 111;
  localparam int EVT_TYPE_LO = 110;
  localparam int EVT_CE = 109;
  localparam int EVT_TRACKED = 108;
  localparam int EVT_DROPS_UPPER_HI = 107;
  localparam int EVT_DROPS_UPPER_LO = 104;
  localparam int EVT_TIME_HI = 103;
  localparam int EVT_TIME_LO = 80;
  localparam int EVT_DROPS_HI = 79;
  localparam int EVT_DROPS_LO = 64;
  localparam int EVT_KEY_HI = 63;
  localparam int EVT_KEY_LO = 0;

  // Drop count: the lower 16 bits in [79:64] and the upper 4 in [107:104]
  localparam int DROPS_W = 20;

  // Event types
  localparam logic [1:0] EVT_DATA = 2'b00;
  localparam logic [1:0] EVT_CNP = 2'b01;
  localparam logic [1:0] EVT_CONFIG = 2'b10;

  // Time count
  localparam int TIME_W = 24;

  // Transport header
  localparam logic [15:0] ROCE_UDP_PORT = 16'd4791;
  localparam logic [7:0] OPCODE_CNP = 8'h81;
  localparam logic [7:0] OPCODE_CONFIG = 8'hC0;

  // Partition registers
  localparam int FILTER_ENTRIES = 4;
  localparam logic [15:0] REG_FILTER_BASE = 16'h0000;

  // Top registers
  localparam logic [15:0] REG_CUT_THRESHOLD = 16'h0100;
  localparam logic [15:0] REG_CUT_MIN_SAMPLES = 16'h0101;
  localparam logic [15:0] REG_HIST_SHIFT = 16'h0102;
  localparam logic [15:0] REG_READOUT = 16'h0103;

  // Record types
  localparam logic [3:0] REC_JOIN = 4'd1;
  localparam logic [3:0] REC_RATE_CUT = 4'd2;
  localparam logic [3:0] REC_EVICTION = 4'd3;
  localparam logic [3:0] REC_HISTOGRAM = 4'd4;
  localparam logic [3:0] REC_DROP_TOTAL = 4'd5;

  // Flow entry, 128-bit way word
  localparam int ENTRY_VALID = 127;
  localparam int ENTRY_TAG_LO = 103;
  localparam int ENTRY_CE_VALID = 102;
  localparam int ENTRY_CE_TIME_LO = 78;
  localparam int ENTRY_CNP_VALID = 77;
  localparam int ENTRY_CNP_TIME_LO = 53;
  localparam int ENTRY_LAST_VALID = 52;
  localparam int ENTRY_LAST_TIME_LO = 28;

  // Regression sums, 64-bit way word
  localparam int SUMS_N_LO = 56;
  localparam int SUMS_Y_LO = 32;
  localparam int SUMS_XY_LO = 0;

  // Record word
  localparam int REC_TYPE_LO = 124;
  localparam int REC_PORT_LO = 120;
  localparam int REC_TIME_LO = 96;
  localparam int REC_VALUE_LO = 72;
  localparam int REC_INDEX_LO = 64;

endpackage
