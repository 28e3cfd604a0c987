// ============================================================================
// trf_part.sv    Bank partition, one 256-bit column
// ============================================================================

module trf_part
  import trf_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     scan_en,
  input  logic                     test_mode,
  input  logic [PART_CHAINS-1:0]   scan_in,
  output logic [PART_CHAINS-1:0]   scan_out,

  input  logic                     cmd_rd_a_en,
  input  logic                     cmd_rd_a_zero,
  input  logic                     cmd_rd_a_store,
  input  logic [1:0]               cmd_rd_a_bank,
  input  logic [5:0]               cmd_rd_a_addr,
  input  logic                     cmd_rd_b_en,
  input  logic                     cmd_rd_b_zero,
  input  logic                     cmd_rd_b_copy,
  input  logic [1:0]               cmd_rd_b_bank,
  input  logic [5:0]               cmd_rd_b_addr,
  input  logic [BANKS-1:0]         cmd_wr_en,
  input  logic [6*BANKS-1:0]       cmd_wr_addr,
  input  logic [2*BANKS-1:0]       cmd_wr_src,

  input  logic                     ld_push,
  input  logic [COL_BITS-1:0]      ld_data,
  input  logic                     st_pop,
  output logic [COL_BITS-1:0]      st_data,

  output logic [COL_BITS-1:0]      opnd_a_data,
  output logic [COL_BITS-1:0]      opnd_b_data,

  input  logic                     res_valid,
  input  logic [COL_BITS-1:0]      res_data
);

  assign scan_out    = '0;
  assign st_data     = '0;
  assign opnd_a_data = '0;
  assign opnd_b_data = '0;

endmodule
