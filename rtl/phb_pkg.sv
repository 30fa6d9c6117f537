// Shared widths and codes of the packet hold buffer.
package phb_pkg;

  // SIZES
  localparam int NUM_SLICES = 4;
  localparam int TAG_W      = 10;
  localparam int FLOW_W     = 8;
  localparam int EPOCH_W    = 8;
  localparam int CELL_W     = 8;
  localparam int LENGTH_W   = 14;
  localparam int LOOKUP_ID_W = 2;
  localparam int STAMP_W    = 12;
  localparam int DATA_W     = 128;
  localparam int KEEP_W     = 16;
  localparam int MAX_PACKET_BYTES = 9216;

  // VERDICT ACTIONS
  localparam logic [1:0] ACTION_FORWARD  = 2'd0;
  localparam logic [1:0] ACTION_TRUNCATE = 2'd1;
  localparam logic [1:0] ACTION_DROP     = 2'd2;
  localparam logic [1:0] ACTION_RESERVED = 2'd3;

  // LOOKUP ANSWERS
  localparam logic [1:0] ANSWER_NEW      = 2'd0;
  localparam logic [1:0] ANSWER_HIT      = 2'd1;
  localparam logic [1:0] ANSWER_MISMATCH = 2'd2;

endpackage
