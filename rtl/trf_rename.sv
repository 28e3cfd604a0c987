// ============================================================================
// trf_rename.sv    Slice table, counts and free-block pick
// ============================================================================

module trf_rename
  import trf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Queue side
  input  logic        queue_valid,
  output logic        queue_ready,
  input  logic [31:0] queue_op,

  // Renamed operation
  output logic        rename_valid,
  input  logic        rename_ready,
  output logic [2:0]  rename_kind,
  output logic        rename_a_zero,
  output logic [7:0]  rename_a_row,
  output logic        rename_b_zero,
  output logic [7:0]  rename_b_row,
  output logic        rename_wr_en,
  output logic [7:0]  rename_wr_row,
  output logic [3:0]  rename_copy_mask,
  output logic [5:0]  rename_copy_block,

  // Status
  output logic [6:0]  free_blocks
);

  assign queue_ready       = '0;
  assign rename_valid      = '0;
  assign rename_kind       = '0;
  assign rename_a_zero     = '0;
  assign rename_a_row      = '0;
  assign rename_b_zero     = '0;
  assign rename_b_row      = '0;
  assign rename_wr_en      = '0;
  assign rename_wr_row     = '0;
  assign rename_copy_mask  = '0;
  assign rename_copy_block = '0;
  assign free_blocks       = '0;

endmodule
