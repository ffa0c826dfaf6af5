package tsu_pkg;

  // lookup
  localparam int KEY_BITS = 128;
  localparam int META_BITS = 32;
  localparam int SEGMENTS = 8;
  localparam int SEGMENT_BITS = 3;

  // index function; planned 96, accepted 64 to 128
  localparam int INDEX_BITS = 128;
  localparam int BUCKET_BITS = 11;

  // bucket and way layout
  localparam int WAYS = 4;
  localparam int WAY_BITS = 144;
  localparam int BUCKET_DATA_BITS = WAYS * WAY_BITS;
  localparam int VERSION_BITS = 3;
  localparam int ACTION_BITS = 12;
  localparam int WAY_KEY_LSB = 0;
  localparam int WAY_VALID_BIT = 128;
  localparam int WAY_VERSION_LSB = 129;
  localparam int WAY_ACTION_LSB = 132;

  // partial-hit vector: one slot per version value
  localparam int VERSIONS = 8;
  localparam int SLOT_BITS = 18;
  localparam int PHV_BITS = VERSIONS * SLOT_BITS;
  localparam int SLOT_HIT_BIT = 0;
  localparam int SLOT_PENDING_BIT = 1;
  localparam int SLOT_PARITY_BIT = 2;
  localparam int SLOT_ACTION_LSB = 3;
  localparam int SLOT_SEGMENT_LSB = 15;

  // pending list
  localparam int PENDING_ENTRIES = 8;

  // update message
  localparam int UPDATE_BITS = 192;
  localparam int QUEUE_DEPTH = 8;
  localparam int MAX_GROUP_INSERTS = 8;
  localparam int UPD_OPCODE_BIT = 0;
  localparam int UPD_LAST_BIT = 1;
  localparam int UPD_HAS_OLD_BIT = 2;
  localparam int UPD_NEW_SEGMENT_LSB = 3;
  localparam int UPD_NEW_BUCKET_LSB = 6;
  localparam int UPD_NEW_WAY_LSB = 17;
  localparam int UPD_KEY_LSB = 19;
  localparam int UPD_ACTION_LSB = 147;
  localparam int UPD_OLD_SEGMENT_LSB = 159;
  localparam int UPD_OLD_BUCKET_LSB = 162;
  localparam int UPD_OLD_WAY_LSB = 173;
  localparam int UPD_OLD_VERSION_LSB = 175;
  localparam int OPCODE_INSERT = 0;
  localparam int OPCODE_DELETE = 1;

  // register ring
  localparam int RING_BITS = 48;
  localparam int RING_DATA_LSB = 0;
  localparam int RING_ADDRESS_LSB = 32;
  localparam int RING_ADDRESS_BITS = 8;
  localparam int RING_NODE_LSB = 40;
  localparam int RING_NODE_BITS = 4;
  localparam int RING_WRITE_BIT = 44;
  localparam int RING_RESPONSE_BIT = 45;
  localparam int RING_ERROR_BIT = 46;
  localparam int RING_RESERVED_BIT = 47;
  localparam int RING_DATA_BITS = 32;
  localparam int TOP_NODE = 8;

  // tile register map (word addresses)
  localparam int REG_SELECT_BASE = 'h00;
  localparam int REG_KEY_MASK_BASE = 'h30;
  localparam int REG_TILE_STATUS = 'h38;

  // top register map (word addresses)
  localparam int REG_CONTROL = 'h00;
  localparam int REG_COMMITTED = 'h01;
  localparam int REG_SEQ_STATUS = 'h02;
  localparam int REG_UPDATE_ERROR = 'h03;
  localparam int REG_ERROR_COUNT = 'h04;
  localparam int REG_COMMIT_COUNT = 'h05;
  localparam int REG_LOOKUP_COUNT = 'h06;

  // write distribution: one register stage every two tiles, from the leg westward
  localparam int WD_STAGES = 4;

  // cycles from the last command sent to the tiles to a commit or a delete's write
  localparam int DRAIN_CYCLES = 54;

  // registers from lkup_* to res_*
  localparam int TILE_STAGES = 6;
  localparam int LOOKUP_LATENCY = SEGMENTS * TILE_STAGES + 2;

  // scan chains
  localparam int TILE_CLK_CHAINS = 20;
  localparam int TILE_RING_CHAINS = 1;
  localparam int TILE_CHAINS = TILE_CLK_CHAINS + TILE_RING_CHAINS;
  localparam int TOP_CLK_CHAINS = 12;
  localparam int TOP_RING_CHAINS = 1;
  localparam int TOP_OWN_CHAINS = TOP_CLK_CHAINS + TOP_RING_CHAINS;
  localparam int TOP_CHAINS = SEGMENTS * TILE_CHAINS + TOP_OWN_CHAINS;

endpackage
