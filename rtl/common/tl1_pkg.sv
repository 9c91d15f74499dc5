// Shared sizes of yambio-tl1
package tl1_pkg;

  // Pending-request queue entries per bank, accepted from 8 to 32
  localparam int PRQ_DEPTH = 24;
  localparam int PRQ_INDEX_WIDTH = $clog2(PRQ_DEPTH);

  // Address fields
  localparam int ADDR_WIDTH = 40;
  localparam int TAG_WIDTH = 26;
  localparam int SET_WIDTH = 6;
  localparam int WORD_WIDTH = 4;
  localparam int LINE_WIDTH = 34;

  // Cache geometry
  localparam int WAYS = 4;
  localparam int SETS = 64;
  localparam int BANKS = 4;
  localparam int LANES = 4;
  localparam int TEXEL_WIDTH = 32;
  localparam int LINE_BITS = 512;
  localparam int BEAT_BITS = 256;

  // Reorder buffer
  localparam int ROB_DEPTH = 128;
  localparam int ROB_INDEX_WIDTH = 7;

  // Entries outstanding that are configuration packets or end-of-tile quads
  localparam int ROB_SIDE_DEPTH = 16;

  // Request opcodes
  localparam logic [1:0] OP_QUAD = 2'd0;
  localparam logic [1:0] OP_CONFIG = 2'd1;

  // Configuration commands in req_addr[3:0]
  localparam logic [3:0] CMD_NOP = 4'd0;
  localparam logic [3:0] CMD_REF_WRITE = 4'd1;
  localparam logic [3:0] CMD_FLAG_CLEAR = 4'd2;
  localparam logic [3:0] CMD_SCRUB_CONTROL = 4'd3;
  localparam logic [3:0] CMD_PARITY_INJECT = 4'd4;

  // Bank request commands on breq_cmd
  localparam logic [1:0] BANK_LOOKUP = 2'd0;
  localparam logic [1:0] BANK_SCRUB_CONTROL = 2'd1;
  localparam logic [1:0] BANK_PARITY_INJECT = 2'd2;

  // Tile IDs
  localparam int TILE_WIDTH = 8;

  // Reorder buffer entry kinds
  localparam logic [1:0] ENTRY_NONE = 2'd0;
  localparam logic [1:0] ENTRY_QUAD = 2'd1;
  localparam logic [1:0] ENTRY_REF_WRITE = 2'd2;
  localparam logic [1:0] ENTRY_FLAG_CLEAR = 2'd3;

  // Reference values waiting for their packet to leave the reorder buffer
  localparam int CONFIG_FIFO_DEPTH = 4;

endpackage
