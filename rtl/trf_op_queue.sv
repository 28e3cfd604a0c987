// ============================================================================
// trf_op_queue.sv    Operation input register and queue
// ============================================================================

module trf_op_queue
  import trf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_ok,

  // Commit side
  input  logic        op_valid,
  output logic        op_ready,
  input  logic [63:0] op_data,
  output logic        op_illegal,

  // Rename side
  output logic        queue_valid,
  input  logic        queue_ready,
  output logic [31:0] queue_op
);

  assign op_ready    = '0;
  assign op_illegal  = '0;
  assign queue_valid = '0;
  assign queue_op    = '0;

endmodule
