// ============================================================================
// trf_row_port.sv    Load and store row registers at the notch
// ============================================================================

module trf_row_port
  import trf_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                core_ok,
  input  logic                scan_en,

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

  logic             st_full;
  logic             st_spare_full;
  logic             st_take;
  logic             st_out_load;
  logic             st_spare_load;
  logic [PARTS-1:0] load_clk;
  logic [PARTS-1:0] store_clk;
  logic [PARTS-1:0] spare_clk;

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

  // The row registers are clock-gated in one group per partition column,
  // which keeps 2,048 enable multiplexers off the ld_valid and st_ready
  // paths. They carry no reset, because every use is qualified by a flag.
  for (genvar part = 0; part < PARTS; part++) begin : g_load
    trf_clock_gate u_load_gate (
      .clk     (clk),
      .en      (ld_accept),
      .test_en (scan_en),
      .gclk    (load_clk[part])
    );

    logic [COL_BITS-1:0] row;

    always_ff @(posedge load_clk[part]) begin
      row <= ld_data[COL_BITS*part +: COL_BITS];
    end

    assign ld_row[COL_BITS*part +: COL_BITS] = row;
  end

  // ==========================================================================
  // Store side
  // ==========================================================================

  // The output row and a spare row form a two-entry skid buffer, so that
  // st_ready reaches only the row port's own registers and their clock
  // gates. The partitions pop their head whenever the spare row is free,
  // and st_pop comes from two registers: driven from st_ready, it missed
  // flat timing by 71.6 ps at SS (run T16) at the partitions' store clock
  // gates. One row a cycle still leaves while st_ready stays high, since
  // the spare row fills only in a cycle in which the output row is held.
  assign st_pop        = st_avail & ~st_spare_full;
  assign st_take       = st_full & st_ready;
  assign st_out_load   = (~st_full | st_take) & (st_spare_full | st_pop);
  assign st_spare_load = st_pop & st_full & ~st_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_full       <= 1'b0;
      st_spare_full <= 1'b0;
    end else begin
      st_full       <= (st_full & ~st_take) | st_spare_full | st_pop;
      st_spare_full <= (st_spare_full | st_spare_load) & ~st_take;
    end
  end

  for (genvar part = 0; part < PARTS; part++) begin : g_store
    trf_clock_gate u_store_gate (
      .clk     (clk),
      .en      (st_out_load),
      .test_en (scan_en),
      .gclk    (store_clk[part])
    );

    trf_clock_gate u_spare_gate (
      .clk     (clk),
      .en      (st_spare_load),
      .test_en (scan_en),
      .gclk    (spare_clk[part])
    );

    logic [COL_BITS-1:0] row;
    logic [COL_BITS-1:0] spare;

    always_ff @(posedge spare_clk[part]) begin
      spare <= st_head[COL_BITS*part +: COL_BITS];
    end

    // The spare row goes out first, since it came from the head before
    always_ff @(posedge store_clk[part]) begin
      row <= st_spare_full ? spare : st_head[COL_BITS*part +: COL_BITS];
    end

    assign st_data[COL_BITS*part +: COL_BITS] = row;
  end

  assign st_valid = st_full & core_ok;

endmodule
