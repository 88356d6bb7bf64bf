package shg_pkg;

  // sizing
  localparam int BUFFER_ENTRIES = 12;
  localparam int INPUT_ROWS = 16;
  localparam int TOP_RECORD_DEPTH = 8;

  // bank geometry
  localparam int PARTITIONS = 4;
  localparam int BANKS = 4;
  localparam int WORDS = 512;
  localparam int COUNTERS_PER_WORD = 8;
  localparam int WORD_BITS = 9;

  // scan chains
  localparam int PARTITION_CHAINS = 6;
  localparam int TOP_CORE_CHAINS = 3;
  localparam int TOP_RDO_CHAINS = 1;
  localparam int SCAN_CHAINS = PARTITIONS * PARTITION_CHAINS + TOP_CORE_CHAINS + TOP_RDO_CHAINS;

  // lane word kinds
  localparam logic [1:0] KIND_EVENT = 2'b00;
  localparam logic [1:0] KIND_CONFIG = 2'b01;
  localparam logic [1:0] KIND_MARKER = 2'b10;
  localparam logic [1:0] KIND_UNKNOWN = 2'b11;

  // record tags
  localparam logic [2:0] TAG_NULL = 3'b000;
  localparam logic [2:0] TAG_CARRY = 3'b001;
  localparam logic [2:0] TAG_HEADER = 3'b010;
  localparam logic [2:0] TAG_TRAILER = 3'b011;

  // mapping
  localparam int CRYSTALS = 192;
  localparam int PLANES = 85;
  localparam int ANGLES_PER_QUARTER = 12;
  localparam int RESIDUAL_BEATS = PARTITIONS * BANKS * WORDS;

endpackage
