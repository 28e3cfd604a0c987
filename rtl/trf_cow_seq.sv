// ============================================================================
// trf_cow_seq.sv    Issue, copy-on-write sequencing and broadcast
// ============================================================================

module trf_cow_seq
  import trf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_ok,

  // Renamed operation
  input  logic        rename_valid,
  output logic        rename_ready,
  input  logic [2:0]  rename_kind,
  input  logic        rename_a_zero,
  input  logic [7:0]  rename_a_row,
  input  logic        rename_b_zero,
  input  logic [7:0]  rename_b_row,
  input  logic        rename_wr_en,
  input  logic [7:0]  rename_wr_row,
  input  logic [3:0]  rename_copy_mask,
  input  logic [5:0]  rename_copy_block,

  // Partition command broadcast
  output logic        cmd_rd_a_en,
  output logic        cmd_rd_a_zero,
  output logic        cmd_rd_a_store,
  output logic [1:0]  cmd_rd_a_bank,
  output logic [5:0]  cmd_rd_a_addr,
  output logic        cmd_rd_b_en,
  output logic        cmd_rd_b_zero,
  output logic        cmd_rd_b_copy,
  output logic [1:0]  cmd_rd_b_bank,
  output logic [5:0]  cmd_rd_b_addr,
  output logic [3:0]  cmd_wr_en,
  output logic [23:0] cmd_wr_addr,
  output logic [7:0]  cmd_wr_src,

  // Operand rows
  output logic        opnd_valid,

  // Result rows
  input  logic        res_valid,
  output logic        res_ready,
  output logic        res_orphan,

  // Load rows
  output logic        ld_ready,
  input  logic        ld_accept,

  // Store rows
  output logic        st_avail,
  input  logic        st_pop
);

  assign rename_ready   = '0;
  assign cmd_rd_a_en    = '0;
  assign cmd_rd_a_zero  = '0;
  assign cmd_rd_a_store = '0;
  assign cmd_rd_a_bank  = '0;
  assign cmd_rd_a_addr  = '0;
  assign cmd_rd_b_en    = '0;
  assign cmd_rd_b_zero  = '0;
  assign cmd_rd_b_copy  = '0;
  assign cmd_rd_b_bank  = '0;
  assign cmd_rd_b_addr  = '0;
  assign cmd_wr_en      = '0;
  assign cmd_wr_addr    = '0;
  assign cmd_wr_src     = '0;
  assign opnd_valid     = '0;
  assign res_ready      = '0;
  assign res_orphan     = '0;
  assign ld_ready       = '0;
  assign st_avail       = '0;

endmodule
