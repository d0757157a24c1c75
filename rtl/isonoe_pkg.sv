package isonoe_pkg;

  // lane word and port
  localparam int LANES = 8;
  localparam int WORD_BITS = 128;

  // marker hunt sizing
  localparam int HUNT_OFFSETS = 16;
  localparam int HUNT_GROUPS = (WORD_BITS + HUNT_OFFSETS - 1) / HUNT_OFFSETS;
  localparam int OFFSET_BITS = 7;
  localparam int GROUP_BITS = (HUNT_GROUPS > 1) ? $clog2(HUNT_GROUPS) : 1;

  // framing
  localparam int BLOCK_WORDS = 85;
  localparam int BLOCKS_PER_NORMAL = 256;
  localparam int RAPID_PERIOD_WORDS = BLOCK_WORDS + 1;
  localparam int NORMAL_PERIOD_WORDS = BLOCKS_PER_NORMAL * BLOCK_WORDS + 1;
  localparam int CODEWORDS_PER_BLOCK = 16;
  localparam int SYMBOL_BITS = 10;
  localparam int CODEWORD_SYMBOLS = 544;
  localparam int LANE_SYMBOLS = CODEWORD_SYMBOLS / LANES;

  // marker word: pattern in bits 127:32, then type, count and inverted count
  localparam int PATTERN_BITS = 96;
  localparam logic [PATTERN_BITS-1:0] MARKER_PATTERN = 96'h6e7b317e2a9191b6187c7aaf;
  localparam int MARKER_TOLERANCE_DEFAULT = 3;
  localparam int SLEEP_FILL_WORDS = 16;
  localparam int RAPID_WAKE_BLOCKS = 24;

  typedef enum logic [1:0] {
    MARKER_NORMAL = 2'd0,
    MARKER_WAKE = 2'd1,
    MARKER_REFRESH = 2'd2,
    MARKER_SLEEP = 2'd3
  } marker_type_t;

  // first-in-first-out depths
  localparam int RX_FIFO_DEPTH = 8;
  localparam int TX_FIFO_DEPTH = 20;
  localparam int TX_START_LEVEL = 8;

  // deskew buffer
  localparam int DESKEW_WORDS = 128;
  localparam int DESKEW_ADDR_BITS = 7;
  localparam int SKEW_LIMIT_WORDS = 96;

  // scan chains: rx, tx and core in each lane; core and mgmt at the top. These counts number the
  // chains: the top's own first (0 to 14 core, 15 mgmt), then lane N's twelve from 16 + 12N (rx,
  // tx, core in that order, as flow/scan.tcl stitches them). The top's limits name the ports of the
  // lanes' rx and tx chains by number, so a change here needs the limits changed first.
  localparam int LANE_RX_CHAINS = 5;
  localparam int LANE_TX_CHAINS = 1;
  localparam int LANE_CORE_CHAINS = 6;
  localparam int LANE_SCAN_CHAINS = LANE_RX_CHAINS + LANE_TX_CHAINS + LANE_CORE_CHAINS;
  localparam int TOP_CORE_CHAINS = 15;
  localparam int TOP_MGMT_CHAINS = 1;
  localparam int TOP_SCAN_CHAINS = TOP_CORE_CHAINS + TOP_MGMT_CHAINS;
  localparam int SCAN_CHAINS = TOP_SCAN_CHAINS + LANES * LANE_SCAN_CHAINS;

  // regional gates of the core trunk
  localparam int GATE_DESKEW = 8;
  localparam int GATE_CHECK = 9;
  localparam int GATE_TX = 10;
  localparam int REGIONAL_GATES = 11;

endpackage
