// ============================================================================
// trf_pkg.sv    Shared widths and operation codes
// ============================================================================

package trf_pkg;

  // Array geometry
  localparam int TILES         = 8;
  localparam int ROWS_PER_TILE = 16;
  localparam int SLICES        = 32;
  localparam int BLOCKS        = 64;
  localparam int BANKS         = 4;
  localparam int PARTS         = 4;
  localparam int ROW_BITS      = 1024;
  localparam int COL_BITS      = 256;

  // Scan chains
  localparam int PART_CHAINS   = 4;
  localparam int TOP_CHAINS    = 20;

  // Buffer depths
  localparam int LD_DEPTH      = 4;
  localparam int COPY_DEPTH    = 3;
  localparam int ST_DEPTH      = 6;
  localparam int QUEUE_DEPTH   = 8;

  // Operation kinds
  localparam logic [2:0] KIND_STEP  = 3'd0;
  localparam logic [2:0] KIND_LOAD  = 3'd1;
  localparam logic [2:0] KIND_STORE = 3'd2;
  localparam logic [2:0] KIND_MOVE  = 3'd3;
  localparam logic [2:0] KIND_ZERO  = 3'd4;

  // Write sources per bank
  localparam logic [1:0] SRC_RESULT = 2'd0;
  localparam logic [1:0] SRC_COPY   = 2'd1;
  localparam logic [1:0] SRC_LOAD   = 2'd2;

  // Reserved bits of the operation word
  localparam logic [63:0] OP_RESERVED = 64'hFFFF_FFFF_08E0_8088;

endpackage
