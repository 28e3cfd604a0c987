// ============================================================================
// trf_top.sv    Tile register array top level
// ============================================================================

module trf_top
  import trf_pkg::*;
(
  // Clocks, resets and test
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  sensor_clk,
  input  logic                  sensor_rst_n,
  input  logic                  scan_en,
  input  logic                  test_mode,
  // Chains 16 to 19 belong to top registers and are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TOP_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TOP_CHAINS-1:0] scan_out,

  // Operations
  input  logic                  op_valid,
  output logic                  op_ready,
  input  logic [63:0]           op_data,

  // Load rows
  input  logic                  ld_valid,
  output logic                  ld_ready,
  input  logic [ROW_BITS-1:0]   ld_data,

  // Store rows
  output logic                  st_valid,
  input  logic                  st_ready,
  output logic [ROW_BITS-1:0]   st_data,

  // Operand rows
  output logic                  opnd_valid,
  output logic [ROW_BITS-1:0]   opnd_a_data,
  output logic [ROW_BITS-1:0]   opnd_b_data,

  // Result rows
  input  logic                  res_valid,
  output logic                  res_ready,
  input  logic [ROW_BITS-1:0]   res_data,

  // Register port
  input  logic                  reg_req,
  input  logic                  reg_we,
  input  logic [7:0]            reg_addr,
  input  logic [31:0]           reg_wdata,
  output logic                  reg_ack,
  output logic [31:0]           reg_rdata,

  // Matrix engine
  output logic                  eng_throttle
);

  // ==========================================================================
  // Nets
  // ==========================================================================

  // Resets
  logic                core_ok;
  logic                sensor_ok;

  // Queue to rename
  logic                queue_valid;
  logic                queue_ready;
  logic [31:0]         queue_op;

  // Rename to sequencer
  logic                rename_valid;
  logic                rename_ready;
  logic [2:0]          rename_kind;
  logic                rename_a_zero;
  logic [7:0]          rename_a_row;
  logic                rename_b_zero;
  logic [7:0]          rename_b_row;
  logic                rename_wr_en;
  logic [7:0]          rename_wr_row;
  logic [3:0]          rename_copy_mask;
  logic [5:0]          rename_copy_block;

  // Partition command broadcast
  logic                cmd_rd_a_en;
  logic                cmd_rd_a_zero;
  logic                cmd_rd_a_store;
  logic [1:0]          cmd_rd_a_bank;
  logic [5:0]          cmd_rd_a_addr;
  logic                cmd_rd_b_en;
  logic                cmd_rd_b_zero;
  logic [1:0]          cmd_rd_b_bank;
  logic [5:0]          cmd_rd_b_addr;
  logic                cmd_cp_en;
  logic [1:0]          cmd_cp_bank;
  logic [5:0]          cmd_cp_addr;
  logic [3:0]          cmd_wr_en;
  logic [23:0]         cmd_wr_addr;
  logic [7:0]          cmd_wr_src;

  // Row streams
  logic                res_take;
  logic                ld_accept;
  logic                ld_push;
  logic [ROW_BITS-1:0] ld_row;
  logic                st_avail;
  logic                st_pop;
  logic [ROW_BITS-1:0] st_head;

  // Partition columns in local bit order
  logic [COL_BITS-1:0] part_ld_data     [PARTS];
  logic [COL_BITS-1:0] part_st_data     [PARTS];
  logic [COL_BITS-1:0] part_opnd_a_data [PARTS];
  logic [COL_BITS-1:0] part_opnd_b_data [PARTS];
  logic [COL_BITS-1:0] part_res_data    [PARTS];

  // Registers and sensor
  logic                op_illegal;
  logic                res_orphan;
  logic [6:0]          free_blocks;
  logic [7:0]          trim;
  logic                trim_write;
  logic [11:0]         threshold;
  logic                trim_busy;
  logic                stale;
  logic [11:0]         code;
  logic [7:0]          sensor_trim;
  logic [11:0]         sensor_code;
  logic                sensor_code_valid;

  // ==========================================================================
  // Reset synchronizers
  // ==========================================================================

  trf_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_sync_n (core_ok)
  );

  trf_reset_sync u_sensor_reset_sync (
    .clk        (sensor_clk),
    .rst_n      (sensor_rst_n),
    .rst_sync_n (sensor_ok)
  );

  // ==========================================================================
  // Operation queue, rename and sequencer
  // ==========================================================================

  trf_op_queue u_op_queue (
    .clk         (clk),
    .rst_n       (core_ok),
    .core_ok     (core_ok),
    .op_valid    (op_valid),
    .op_ready    (op_ready),
    .op_data     (op_data),
    .op_illegal  (op_illegal),
    .queue_valid (queue_valid),
    .queue_ready (queue_ready),
    .queue_op    (queue_op)
  );

  trf_rename u_rename (
    .clk               (clk),
    .rst_n             (core_ok),
    .queue_valid       (queue_valid),
    .queue_ready       (queue_ready),
    .queue_op          (queue_op),
    .rename_valid      (rename_valid),
    .rename_ready      (rename_ready),
    .rename_kind       (rename_kind),
    .rename_a_zero     (rename_a_zero),
    .rename_a_row      (rename_a_row),
    .rename_b_zero     (rename_b_zero),
    .rename_b_row      (rename_b_row),
    .rename_wr_en      (rename_wr_en),
    .rename_wr_row     (rename_wr_row),
    .rename_copy_mask  (rename_copy_mask),
    .rename_copy_block (rename_copy_block),
    .free_blocks       (free_blocks)
  );

  trf_cow_seq u_cow_seq (
    .clk               (clk),
    .rst_n             (core_ok),
    .core_ok           (core_ok),
    .rename_valid      (rename_valid),
    .rename_ready      (rename_ready),
    .rename_kind       (rename_kind),
    .rename_a_zero     (rename_a_zero),
    .rename_a_row      (rename_a_row),
    .rename_b_zero     (rename_b_zero),
    .rename_b_row      (rename_b_row),
    .rename_wr_en      (rename_wr_en),
    .rename_wr_row     (rename_wr_row),
    .rename_copy_mask  (rename_copy_mask),
    .rename_copy_block (rename_copy_block),
    .cmd_rd_a_en       (cmd_rd_a_en),
    .cmd_rd_a_zero     (cmd_rd_a_zero),
    .cmd_rd_a_store    (cmd_rd_a_store),
    .cmd_rd_a_bank     (cmd_rd_a_bank),
    .cmd_rd_a_addr     (cmd_rd_a_addr),
    .cmd_rd_b_en       (cmd_rd_b_en),
    .cmd_rd_b_zero     (cmd_rd_b_zero),
    .cmd_rd_b_bank     (cmd_rd_b_bank),
    .cmd_rd_b_addr     (cmd_rd_b_addr),
    .cmd_cp_en         (cmd_cp_en),
    .cmd_cp_bank       (cmd_cp_bank),
    .cmd_cp_addr       (cmd_cp_addr),
    .cmd_wr_en         (cmd_wr_en),
    .cmd_wr_addr       (cmd_wr_addr),
    .cmd_wr_src        (cmd_wr_src),
    .opnd_valid        (opnd_valid),
    .res_valid         (res_valid),
    .res_ready         (res_ready),
    .res_orphan        (res_orphan),
    .ld_ready          (ld_ready),
    .ld_accept         (ld_accept),
    .st_avail          (st_avail),
    .st_pop            (st_pop)
  );

  // ==========================================================================
  // Load and store rows
  // ==========================================================================

  trf_row_port u_row_port (
    .clk       (clk),
    .rst_n     (core_ok),
    .core_ok   (core_ok),
    .scan_en   (scan_en),
    .ld_valid  (ld_valid),
    .ld_ready  (ld_ready),
    .ld_data   (ld_data),
    .ld_accept (ld_accept),
    .ld_push   (ld_push),
    .ld_row    (ld_row),
    .st_avail  (st_avail),
    .st_pop    (st_pop),
    .st_head   (st_head),
    .st_valid  (st_valid),
    .st_ready  (st_ready),
    .st_data   (st_data)
  );

  // ==========================================================================
  // Registers and sensor
  // ==========================================================================

  trf_reg_port u_reg_port (
    .clk         (clk),
    .rst_n       (core_ok),
    .core_ok     (core_ok),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .op_illegal  (op_illegal),
    .res_orphan  (res_orphan),
    .free_blocks (free_blocks),
    .stale       (stale),
    .throttle    (eng_throttle),
    .trim_busy   (trim_busy),
    .code        (code),
    .trim        (trim),
    .trim_write  (trim_write),
    .threshold   (threshold)
  );

  trf_sensor_if u_sensor_if (
    .clk               (clk),
    .rst_n             (core_ok),
    .core_ok           (core_ok),
    .sensor_clk        (sensor_clk),
    .sensor_rst_n      (sensor_ok),
    .trim              (trim),
    .trim_write        (trim_write),
    .threshold         (threshold),
    .trim_busy         (trim_busy),
    .stale             (stale),
    .code              (code),
    .eng_throttle      (eng_throttle),
    .sensor_trim       (sensor_trim),
    .sensor_code       (sensor_code),
    .sensor_code_valid (sensor_code_valid)
  );

  trf_sensor u_sensor (
    .sensor_clk (sensor_clk),
    .trim       (sensor_trim),
    .code       (sensor_code),
    .code_valid (sensor_code_valid)
  );

  // ==========================================================================
  // Partition column wiring
  // ==========================================================================

  // Partitions take a result row only at a transfer
  assign res_take = res_valid & res_ready;

  // u_part2 and u_part3 are mirrored, so their local bit order is reversed
  for (genvar part = 0; part < PARTS; part++) begin : g_column
    for (genvar bit_index = 0; bit_index < COL_BITS; bit_index++) begin : g_bit
      localparam int GLOBAL = (part < 2) ? COL_BITS * part + bit_index
                                         : COL_BITS * part + COL_BITS - 1 - bit_index;

      assign part_ld_data[part][bit_index]  = ld_row[GLOBAL];
      assign part_res_data[part][bit_index] = res_data[GLOBAL];
      assign st_head[GLOBAL]                = part_st_data[part][bit_index];
      assign opnd_a_data[GLOBAL]            = part_opnd_a_data[part][bit_index];
      assign opnd_b_data[GLOBAL]            = part_opnd_b_data[part][bit_index];
    end
  end

  // ==========================================================================
  // Scan outputs
  // ==========================================================================

  assign scan_out[TOP_CHAINS-1:PARTS*PART_CHAINS] = '0;

  // ==========================================================================
  // Partitions
  // ==========================================================================

  trf_part u_part0 (
    .clk            (clk),
    .rst_n          (core_ok),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0]),
    .cmd_rd_a_en    (cmd_rd_a_en),
    .cmd_rd_a_zero  (cmd_rd_a_zero),
    .cmd_rd_a_store (cmd_rd_a_store),
    .cmd_rd_a_bank  (cmd_rd_a_bank),
    .cmd_rd_a_addr  (cmd_rd_a_addr),
    .cmd_rd_b_en    (cmd_rd_b_en),
    .cmd_rd_b_zero  (cmd_rd_b_zero),
    .cmd_rd_b_bank  (cmd_rd_b_bank),
    .cmd_rd_b_addr  (cmd_rd_b_addr),
    .cmd_cp_en      (cmd_cp_en),
    .cmd_cp_bank    (cmd_cp_bank),
    .cmd_cp_addr    (cmd_cp_addr),
    .cmd_wr_en      (cmd_wr_en),
    .cmd_wr_addr    (cmd_wr_addr),
    .cmd_wr_src     (cmd_wr_src),
    .ld_push        (ld_push),
    .ld_data        (part_ld_data[0]),
    .st_pop         (st_pop),
    .st_data        (part_st_data[0]),
    .opnd_a_data    (part_opnd_a_data[0]),
    .opnd_b_data    (part_opnd_b_data[0]),
    .res_valid      (res_take),
    .res_data       (part_res_data[0])
  );

  trf_part u_part1 (
    .clk            (clk),
    .rst_n          (core_ok),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4]),
    .cmd_rd_a_en    (cmd_rd_a_en),
    .cmd_rd_a_zero  (cmd_rd_a_zero),
    .cmd_rd_a_store (cmd_rd_a_store),
    .cmd_rd_a_bank  (cmd_rd_a_bank),
    .cmd_rd_a_addr  (cmd_rd_a_addr),
    .cmd_rd_b_en    (cmd_rd_b_en),
    .cmd_rd_b_zero  (cmd_rd_b_zero),
    .cmd_rd_b_bank  (cmd_rd_b_bank),
    .cmd_rd_b_addr  (cmd_rd_b_addr),
    .cmd_cp_en      (cmd_cp_en),
    .cmd_cp_bank    (cmd_cp_bank),
    .cmd_cp_addr    (cmd_cp_addr),
    .cmd_wr_en      (cmd_wr_en),
    .cmd_wr_addr    (cmd_wr_addr),
    .cmd_wr_src     (cmd_wr_src),
    .ld_push        (ld_push),
    .ld_data        (part_ld_data[1]),
    .st_pop         (st_pop),
    .st_data        (part_st_data[1]),
    .opnd_a_data    (part_opnd_a_data[1]),
    .opnd_b_data    (part_opnd_b_data[1]),
    .res_valid      (res_take),
    .res_data       (part_res_data[1])
  );

  trf_part u_part2 (
    .clk            (clk),
    .rst_n          (core_ok),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8]),
    .cmd_rd_a_en    (cmd_rd_a_en),
    .cmd_rd_a_zero  (cmd_rd_a_zero),
    .cmd_rd_a_store (cmd_rd_a_store),
    .cmd_rd_a_bank  (cmd_rd_a_bank),
    .cmd_rd_a_addr  (cmd_rd_a_addr),
    .cmd_rd_b_en    (cmd_rd_b_en),
    .cmd_rd_b_zero  (cmd_rd_b_zero),
    .cmd_rd_b_bank  (cmd_rd_b_bank),
    .cmd_rd_b_addr  (cmd_rd_b_addr),
    .cmd_cp_en      (cmd_cp_en),
    .cmd_cp_bank    (cmd_cp_bank),
    .cmd_cp_addr    (cmd_cp_addr),
    .cmd_wr_en      (cmd_wr_en),
    .cmd_wr_addr    (cmd_wr_addr),
    .cmd_wr_src     (cmd_wr_src),
    .ld_push        (ld_push),
    .ld_data        (part_ld_data[2]),
    .st_pop         (st_pop),
    .st_data        (part_st_data[2]),
    .opnd_a_data    (part_opnd_a_data[2]),
    .opnd_b_data    (part_opnd_b_data[2]),
    .res_valid      (res_take),
    .res_data       (part_res_data[2])
  );

  trf_part u_part3 (
    .clk            (clk),
    .rst_n          (core_ok),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12]),
    .cmd_rd_a_en    (cmd_rd_a_en),
    .cmd_rd_a_zero  (cmd_rd_a_zero),
    .cmd_rd_a_store (cmd_rd_a_store),
    .cmd_rd_a_bank  (cmd_rd_a_bank),
    .cmd_rd_a_addr  (cmd_rd_a_addr),
    .cmd_rd_b_en    (cmd_rd_b_en),
    .cmd_rd_b_zero  (cmd_rd_b_zero),
    .cmd_rd_b_bank  (cmd_rd_b_bank),
    .cmd_rd_b_addr  (cmd_rd_b_addr),
    .cmd_cp_en      (cmd_cp_en),
    .cmd_cp_bank    (cmd_cp_bank),
    .cmd_cp_addr    (cmd_cp_addr),
    .cmd_wr_en      (cmd_wr_en),
    .cmd_wr_addr    (cmd_wr_addr),
    .cmd_wr_src     (cmd_wr_src),
    .ld_push        (ld_push),
    .ld_data        (part_ld_data[3]),
    .st_pop         (st_pop),
    .st_data        (part_st_data[3]),
    .opnd_a_data    (part_opnd_a_data[3]),
    .opnd_b_data    (part_opnd_b_data[3]),
    .res_valid      (res_take),
    .res_data       (part_res_data[3])
  );

endmodule
