// ============================================================================
// trf_row_port.sv    Load and store row registers at the notch
// ============================================================================

module trf_row_port
  import trf_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                core_ok,

  // Load rows from the L1
  input  logic                ld_valid,
  input  logic                ld_ready,
  input  logic [ROW_BITS-1:0] ld_data,
  output logic                ld_accept,

  // Load rows to the partitions
  output logic                ld_push,
  output logic [ROW_BITS-1:0] ld_row,

  // Store rows from the partitions
  input  logic                st_avail,
  output logic                st_pop,
  input  logic [ROW_BITS-1:0] st_head,

  // Store rows to the L1
  output logic                st_valid,
  input  logic                st_ready,
  output logic [ROW_BITS-1:0] st_data
);

  logic st_full;

  // ==========================================================================
  // Load side
  // ==========================================================================

  assign ld_accept = ld_valid & ld_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ld_push <= 1'b0;
    end else begin
      ld_push <= ld_accept;
    end
  end

  // Row data registers carry no reset, as every use is qualified by a flag
  always_ff @(posedge clk) begin
    if (ld_accept) begin
      ld_row <= ld_data;
    end
  end

  // ==========================================================================
  // Store side
  // ==========================================================================

  // st_ready reaches st_pop, the partitions and the credit count in the same
  // cycle, so nothing else is placed on this path.
  assign st_pop = st_avail & (~st_full | st_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_full <= 1'b0;
    end else if (st_pop) begin
      st_full <= 1'b1;
    end else if (st_ready) begin
      st_full <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (st_pop) begin
      st_data <= st_head;
    end
  end

  assign st_valid = st_full & core_ok;

endmodule
