// Suevite-LPM definitions

package lpm_pkg;

  // Opcodes
  localparam logic [2:0] OP_LOOKUP = 3'd0;
  localparam logic [2:0] OP_INSERT = 3'd1;
  localparam logic [2:0] OP_DELETE = 3'd2;
  localparam logic [2:0] OP_NODE_WRITE = 3'd3;
  localparam logic [2:0] OP_NODE_COPY = 3'd4;

  // Update status codes
  localparam logic [2:0] STATUS_OK = 3'd0;
  localparam logic [2:0] STATUS_REPLACED = 3'd1;
  localparam logic [2:0] STATUS_NOT_FOUND = 3'd2;
  localparam logic [2:0] STATUS_FULL = 3'd3;
  localparam logic [2:0] STATUS_NO_BUCKET = 3'd4;
  localparam logic [2:0] STATUS_BAD = 3'd5;
  localparam logic [2:0] STATUS_SHARED = 3'd6;

  // Request fields
  localparam int OPCODE_HI = 127;
  localparam int OPCODE_LO = 125;
  localparam int VRF_HI = 124;
  localparam int VRF_LO = 117;
  localparam int KEY_HI = 116;
  localparam int KEY_LO = 53;
  localparam int LENGTH_HI = 52;
  localparam int LENGTH_LO = 46;
  localparam int HOP_HI = 45;
  localparam int HOP_LO = 32;
  localparam int TAG_HI = 15;
  localparam int TAG_LO = 0;
  localparam int LEVEL_HI = 124;
  localparam int LEVEL_LO = 123;
  localparam int ROW_HI = 122;
  localparam int ROW_LO = 114;
  localparam int NEW_NODE_BIT = 113;
  localparam int TARGET_HI = 113;
  localparam int TARGET_LO = 105;
  localparam int BITMAP_HI = 112;
  localparam int BITMAP_LO = 49;
  localparam int BASE_HI = 48;
  localparam int BASE_LO = 40;
  localparam int DEFAULT_HOP_HI = 39;
  localparam int DEFAULT_HOP_LO = 26;
  localparam int DEFAULT_VALID_BIT = 25;

  // Held packet, without the reserved request bits [24:16]
  localparam int PACKET_BITS = 119;
  localparam int HELD_SHIFT = 9;

  // Response fields
  localparam int RESPONSE_BITS = 48;

  // Node row
  localparam int NODE_BITS = 128;
  localparam int NODE_USED = 97;
  localparam int NODE_BITMAP_HI = 63;
  localparam int NODE_BITMAP_LO = 0;
  localparam int NODE_BASE_HI = 72;
  localparam int NODE_BASE_LO = 64;
  localparam int NODE_POINTER_HI = 80;
  localparam int NODE_POINTER_LO = 73;
  localparam int NODE_POINTER_VALID = 81;
  localparam int NODE_DEFAULT_HOP_HI = 95;
  localparam int NODE_DEFAULT_HOP_LO = 82;
  localparam int NODE_DEFAULT_VALID = 96;

  // Bucket entry
  localparam int ENTRY_BITS = 85;
  localparam int ENTRY_VALUE_HI = 84;
  localparam int ENTRY_VALUE_LO = 21;
  localparam int ENTRY_LENGTH_HI = 20;
  localparam int ENTRY_LENGTH_LO = 14;
  localparam int ENTRY_HOP_HI = 13;
  localparam int ENTRY_HOP_LO = 0;
  localparam int ENTRIES_PER_RAM = 3;
  localparam int BUCKET_ROW_BITS = 256;

  // Free-list row
  localparam int FREE_BITS = 32;
  localparam int FREE_OCCUPANCY_HI = 5;
  localparam int FREE_OCCUPANCY_LO = 0;
  localparam int FREE_COUNT_HI = 15;
  localparam int FREE_COUNT_LO = 6;
  localparam int FREE_LINK_HI = 23;
  localparam int FREE_LINK_LO = 16;

  // Write-lane entry controls
  localparam logic [1:0] LANE_KEEP = 2'd0;
  localparam logic [1:0] LANE_EMPTY = 2'd1;
  localparam logic [1:0] LANE_NEW = 2'd2;

  // Lane load commands
  localparam logic [1:0] LOAD_NONE = 2'd0;
  localparam logic [1:0] LOAD_ALL = 2'd1;
  localparam logic [1:0] LOAD_MERGE = 2'd2;

  // Stage modes of an engine slot
  localparam logic [1:0] MODE_NATURAL = 2'd0;
  localparam logic [1:0] MODE_OVERRIDE = 2'd1;
  localparam logic [1:0] MODE_OFF = 2'd2;

  // Free-list operations
  localparam logic [1:0] FREE_ALLOCATE = 2'd1;
  localparam logic [1:0] FREE_UPDATE = 2'd2;

  // Node-count steps
  localparam logic [1:0] STEP_HOLD = 2'd0;
  localparam logic [1:0] STEP_UP = 2'd1;
  localparam logic [1:0] STEP_DOWN = 2'd2;

  // Restore the request layout of a held packet
  function automatic logic [127:0] unpack(input logic [PACKET_BITS-1:0] packet);
    unpack = {packet[PACKET_BITS-1:16], 9'd0, packet[15:0]};
  endfunction

endpackage
