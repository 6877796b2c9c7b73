package tso_pkg;

  // stream beats
  localparam int DATA_W = 256;
  localparam int KEEP_W = DATA_W / 8;

  // segment fields on the first beat of an engine stream
  localparam int SEND_W = 11;
  localparam int INDEX_W = 9;
  localparam int LEN_W = 11;
  localparam int OFFSET_W = 7;
  localparam int SUM_W = 16;
  localparam int PORT_W = 2;

  localparam int USER_SEND_LSB = 0;
  localparam int USER_INDEX_LSB = 11;
  localparam int USER_FRAME_LEN_LSB = 20;
  localparam int USER_PAYLOAD_LEN_LSB = 31;
  localparam int USER_IP_OFFSET_LSB = 42;
  localparam int USER_TCP_OFFSET_LSB = 49;
  localparam int USER_IP_SUM_LSB = 56;
  localparam int USER_TCP_SUM_LSB = 72;
  localparam int USER_PORT_LSB = 88;
  localparam int SLICE_USER_W = 88;
  localparam int ENGINE_USER_W = 90;

  // send descriptor as posted
  localparam int POST_W = 96;
  localparam int POST_SEND_LSB = 0;
  localparam int POST_PORT_LSB = 11;
  localparam int POST_CONN_LSB = 13;
  localparam int POST_COUNT_LSB = 22;
  localparam int POST_SEQ_LOAD_BIT = 31;
  localparam int POST_SEQ_LSB = 32;
  localparam int POST_TAG_LSB = 64;

  localparam int CONN_W = 9;
  localparam int COUNT_W = 9;
  localparam int SEQ_W = 32;
  localparam int TAG_W = 16;
  localparam int SENDS = 2048;
  localparam int ENTRY_W = 78;
  localparam int LINK_LSB = 67;

  // completion
  localparam int CPL_W = 32;

  // connection state word
  localparam int STATE_W = 64;
  localparam int STATE_SEQ_LSB = 0;
  localparam int STATE_IPID_LSB = 32;
  localparam int STATE_SEED_LSB = 48;

  // payload buffer
  localparam int BANKS = 8;
  localparam int STRIPES = 64;
  localparam int STRIPE_W = 6;
  localparam int MAX_FRAME_BEATS = 56;
  localparam int RESERVE_STRIPES = 8;
  localparam int BANK_W = 3;
  localparam int BEAT_INDEX_W = 6;
  localparam int BEAT_NUMBER_W = 8;
  localparam int KEEP_INDEX_W = $clog2(KEEP_W);

  // segment fields that a slice keeps for the stamp, payload_len and up
  localparam int STAMP_FIELDS_W = SLICE_USER_W - USER_PAYLOAD_LEN_LSB;

  // egress credits between the buffer read and the stamp pipeline
  localparam int EGRESS_DEPTH = 8;

  // sizing parameter, 16 to 48 accepted
  localparam int TRACKER_ENTRIES = 32;
  localparam int TRACKER_ID_W = $clog2(TRACKER_ENTRIES);

  // sends of a port released in full and waiting for their completion: four in the top's completion
  // queue, two in its output stages and the completions on their way back to the slice
  localparam int RETIRED_SENDS = 8;
  localparam int RETIRED_POINTER_W = $clog2(RETIRED_SENDS);

  // credits returned by a slice in one cycle
  localparam int CREDIT_ENTRIES_W = 2;
  localparam int CREDIT_STRIPES_W = 5;

  // drop and error events of a slice
  localparam int EVENT_W = 4;
  localparam int EVENT_LATE = 0;
  localparam int EVENT_RANGE = 1;
  localparam int EVENT_DUPLICATE = 2;
  localparam int EVENT_LENGTH = 3;

  // scan chains, one port bit each
  localparam int SLICE_CHAINS = 28;
  localparam int TOP_CHAINS = 26;
  localparam int ALL_CHAINS = TOP_CHAINS + 4 * SLICE_CHAINS;

  // register file
  localparam int AXIL_ADDR_W = 12;
  localparam int AXIL_DATA_W = 32;

  // top level
  localparam int PORTS = 4;
  localparam int ENGINES = 4;
  localparam int STRIPE_NEED_W = 4;

  // send-descriptor table entry below the link, and one macro word
  localparam int ENTRY_CONN_LSB = 0;
  localparam int ENTRY_COUNT_LSB = 9;
  localparam int ENTRY_SEQ_LOAD_BIT = 18;
  localparam int ENTRY_SEQ_LSB = 19;
  localparam int ENTRY_TAG_LSB = 51;
  localparam int TABLE_WORD_W = ENTRY_W / 2;

  // STATUS bits, five at 8N for port N and post_error at 31, and the width of their packed clear
  localparam int STATUS_PORT_BITS = EVENT_W + 1;
  localparam int STATUS_PORT_STRIDE = 8;
  localparam int STATUS_POST_ERROR_BIT = 31;
  localparam int CLEAR_W = PORTS * STATUS_PORT_BITS + 1;

  // completion fields
  localparam int CPL_TAG_LSB = 0;
  localparam int CPL_SEND_LSB = 16;
  localparam int CPL_PORT_LSB = 27;

endpackage
