package ewa_pkg;

  // directory and windows
  localparam int DIR_DEPTH = 64;
  localparam int DIR_BITS = 6;
  localparam int BIN_WORDS = 8;
  localparam int BIN_BITS = 3;
  localparam int CLOSE_AGE_DEFAULT = 63;
  localparam int LEAD = 0;
  localparam int ANN_DELAY = 3;
  localparam int TAG_BITS = 10;

  // directory entry states
  localparam logic [1:0] ENTRY_FREE = 2'd0;
  localparam logic [1:0] ENTRY_OPEN = 2'd1;
  localparam logic [1:0] ENTRY_CLOSED = 2'd2;

  // mapping and loop
  localparam int MAP_STROBE_PERIOD = 4;
  localparam int PHASE_BITS = 40;
  localparam int BUCKET_BITS = 16;
  localparam int FRACTION_BITS = 24;
  localparam int RATE_BITS = 24;
  localparam int TIME_BITS = 14;
  localparam int STAMP_BITS = 18;
  localparam logic [23:0] RATE_NOMINAL = 24'h571328;
  localparam logic [23:0] PHASE_OFFSET_DEFAULT = 24'hD9AFE4;
  // a stamp is quantised to one sys_clk period (0.34 bucket), so a tighter limit never locks
  localparam int LOCK_THRESHOLD = 32'h0060_0000;

  // link frames
  localparam logic [7:0] HEADER_SYNC = 8'hBC;
  localparam int MAX_FRAME_HITS = 14;
  localparam logic [31:0] CRC_POLY = 32'h04C11DB7;
  localparam logic [31:0] CRC_INIT = 32'hFFFFFFFF;

  // link buffer stream kinds
  localparam logic [1:0] KIND_HEADER = 2'd0;
  localparam logic [1:0] KIND_HIT = 2'd1;
  localparam logic [1:0] KIND_STATUS = 2'd2;

  // output words
  localparam logic [31:0] OUT_IDLE = 32'h8000_0000;
  localparam logic [2:0] OUT_KIND_IDLE = 3'd0;
  localparam logic [2:0] OUT_KIND_MARKER = 3'd1;
  localparam logic [2:0] OUT_KIND_WINDOW = 3'd2;
  localparam logic [2:0] OUT_KIND_DROP = 3'd3;

  // merge
  localparam int PARTITIONS = 4;
  localparam int MERGE_HIT_BITS = 25;
  localparam int BUFFER_WORDS = 2048;
  localparam int BOUNDARY_DEPTH = 64;
  localparam int BOUNDARY_BITS = 29;
  localparam int BOUNDARY_COUNT_BITS = $clog2(BOUNDARY_DEPTH) + 1;
  localparam int DROP_COUNT_BITS = 12;
  localparam int GRANT_TO_WRITE = 7;

  // ID[3:0] is the metal revision (metal_revision)
  localparam logic [11:0] CHIP_ID = 12'hE3A;

endpackage
