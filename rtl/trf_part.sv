// ============================================================================
// trf_part.sv    Bank partition, one 256-bit column
// ============================================================================

module trf_part
  import trf_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // Chains are stitched after placement, so test_mode and scan_in have no
  // load in the RTL and scan_out is tied low.
  input  logic                     scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                     test_mode,
  input  logic [PART_CHAINS-1:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [PART_CHAINS-1:0]   scan_out,

  input  logic                     cmd_rd_a_en,
  input  logic                     cmd_rd_a_zero,
  input  logic                     cmd_rd_a_store,
  input  logic [1:0]               cmd_rd_a_bank,
  input  logic [5:0]               cmd_rd_a_addr,
  input  logic                     cmd_rd_b_en,
  input  logic                     cmd_rd_b_zero,
  input  logic [1:0]               cmd_rd_b_bank,
  input  logic [5:0]               cmd_rd_b_addr,
  input  logic                     cmd_cp_en,
  input  logic [1:0]               cmd_cp_bank,
  input  logic [5:0]               cmd_cp_addr,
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

  localparam int MACRO_BITS    = 64;
  localparam int GROUPS        = COL_BITS / MACRO_BITS;
  localparam int ST_ARRAY      = ST_DEPTH - 1;

  assign scan_out = '0;

  // ==========================================================================
  // Command register
  // ==========================================================================

  logic                            cmd_rd_a_en_q;
  logic                            cmd_rd_a_zero_q;
  logic                            cmd_rd_a_store_q;
  logic [1:0]                      cmd_rd_a_bank_q;
  logic [5:0]                      cmd_rd_a_addr_q;
  logic                            cmd_rd_b_en_q;
  logic                            cmd_rd_b_zero_q;
  logic [1:0]                      cmd_rd_b_bank_q;
  logic [5:0]                      cmd_rd_b_addr_q;
  logic                            cmd_cp_en_q;
  logic [1:0]                      cmd_cp_bank_q;
  logic [5:0]                      cmd_cp_addr_q;
  logic [BANKS-1:0]                cmd_wr_en_q;
  logic [BANKS-1:0][5:0]           cmd_wr_addr_q;
  logic [BANKS-1:0][1:0]           cmd_wr_src_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_rd_a_en_q <= 1'b0;
      cmd_rd_b_en_q <= 1'b0;
      cmd_cp_en_q   <= 1'b0;
      cmd_wr_en_q   <= '0;
    end else begin
      cmd_rd_a_en_q <= cmd_rd_a_en;
      cmd_rd_b_en_q <= cmd_rd_b_en;
      cmd_cp_en_q   <= cmd_cp_en;
      cmd_wr_en_q   <= cmd_wr_en;
    end
  end

  always_ff @(posedge clk) begin
    cmd_rd_a_zero_q  <= cmd_rd_a_zero;
    cmd_rd_a_store_q <= cmd_rd_a_store;
    cmd_rd_a_bank_q  <= cmd_rd_a_bank;
    cmd_rd_a_addr_q  <= cmd_rd_a_addr;
    cmd_rd_b_zero_q  <= cmd_rd_b_zero;
    cmd_rd_b_bank_q  <= cmd_rd_b_bank;
    cmd_rd_b_addr_q  <= cmd_rd_b_addr;
    cmd_cp_bank_q    <= cmd_cp_bank;
    cmd_cp_addr_q    <= cmd_cp_addr;
    cmd_wr_addr_q    <= cmd_wr_addr;
    cmd_wr_src_q     <= cmd_wr_src;
  end

  // ==========================================================================
  // Bank access
  // ==========================================================================

  logic [BANKS-1:0]                rd_a_hit;
  logic [BANKS-1:0]                rd_b_hit;
  logic [BANKS-1:0]                cp_hit;
  logic [BANKS-1:0]                bank_rd_en;
  logic [BANKS-1:0][5:0]           bank_rd_addr;
  logic [BANKS-1:0][COL_BITS-1:0]  bank_rd_data;
  logic [BANKS-1:0][COL_BITS-1:0]  bank_wr_data;

  logic [COL_BITS-1:0]             res_stage3_q;
  logic [COL_BITS-1:0]             copy_head;
  logic [COL_BITS-1:0]             load_head;

  // Read port per bank
  always_comb begin
    for (int k = 0; k < BANKS; k++) begin
      rd_a_hit[k]     = cmd_rd_a_en_q && !cmd_rd_a_zero_q && (cmd_rd_a_bank_q == 2'(k));
      rd_b_hit[k]     = cmd_rd_b_en_q && !cmd_rd_b_zero_q && (cmd_rd_b_bank_q == 2'(k));
      cp_hit[k]       = cmd_cp_en_q && (cmd_cp_bank_q == 2'(k));
      bank_rd_en[k]   = rd_a_hit[k] || rd_b_hit[k] || cp_hit[k];
      bank_rd_addr[k] = rd_a_hit[k] ? cmd_rd_a_addr_q : (rd_b_hit[k] ? cmd_rd_b_addr_q : cmd_cp_addr_q);
    end
  end

  // Write data select per bank. Each buffer offers only its oldest entry, so
  // the top must give at most one bank the copy source and one the load source
  // in a command.
  always_comb begin
    for (int k = 0; k < BANKS; k++) begin
      case (cmd_wr_src_q[k])
        SRC_COPY: bank_wr_data[k] = copy_head;
        SRC_LOAD: bank_wr_data[k] = load_head;
        default:  bank_wr_data[k] = res_stage3_q;
      endcase
    end
  end

  // Macro array
  for (genvar k = 0; k < BANKS; k++) begin : g_bank
    for (genvar j = 0; j < GROUPS; j++) begin : g_group
      trf_ram64x64 u_ram (
        .clk     (clk),
        .rd_en   (bank_rd_en[k]),
        .rd_addr (bank_rd_addr[k]),
        .rd_data (bank_rd_data[k][MACRO_BITS*j +: MACRO_BITS]),
        .wr_en   (cmd_wr_en_q[k]),
        .wr_addr (cmd_wr_addr_q[k]),
        .wr_data (bank_wr_data[k][MACRO_BITS*j +: MACRO_BITS])
      );
    end
  end

  // ==========================================================================
  // Read return
  // ==========================================================================

  logic [BANKS-1:0]                opnd_a_select_q;
  logic [BANKS-1:0]                store_select_q;
  logic [BANKS-1:0]                opnd_b_select_q;
  logic [BANKS-1:0]                copy_select_q;
  logic                            opnd_a_load_q;
  logic                            store_push_q;
  logic                            opnd_b_load_q;
  logic                            copy_push_q;

  // Destination flags follow the macro read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      opnd_a_load_q <= 1'b0;
      store_push_q  <= 1'b0;
      opnd_b_load_q <= 1'b0;
      copy_push_q   <= 1'b0;
    end else begin
      opnd_a_load_q <= cmd_rd_a_en_q && !cmd_rd_a_store_q;
      store_push_q  <= cmd_rd_a_en_q && cmd_rd_a_store_q;
      opnd_b_load_q <= cmd_rd_b_en_q;
      copy_push_q   <= cmd_cp_en_q;
    end
  end

  // A zero read leaves every select low, so its destination loads zeros.
  always_ff @(posedge clk) begin
    opnd_a_select_q <= rd_a_hit & {BANKS{!cmd_rd_a_store_q}};
    store_select_q  <= rd_a_hit & {BANKS{cmd_rd_a_store_q}};
    opnd_b_select_q <= rd_b_hit;
    copy_select_q   <= cp_hit;
  end

  // Bank select, one AND-OR tree per destination
  logic [COL_BITS-1:0]             opnd_a_next;
  logic [COL_BITS-1:0]             store_next;
  logic [COL_BITS-1:0]             opnd_b_next;
  logic [COL_BITS-1:0]             copy_next;

  always_comb begin
    opnd_a_next = '0;
    store_next  = '0;
    opnd_b_next = '0;
    copy_next   = '0;
    for (int k = 0; k < BANKS; k++) begin
      opnd_a_next = opnd_a_next | (bank_rd_data[k] & {COL_BITS{opnd_a_select_q[k]}});
      store_next  = store_next  | (bank_rd_data[k] & {COL_BITS{store_select_q[k]}});
      opnd_b_next = opnd_b_next | (bank_rd_data[k] & {COL_BITS{opnd_b_select_q[k]}});
      copy_next   = copy_next   | (bank_rd_data[k] & {COL_BITS{copy_select_q[k]}});
    end
  end

  // ==========================================================================
  // Operand registers
  // ==========================================================================

  logic                            opnd_a_clk;
  logic                            opnd_b_clk;
  logic [COL_BITS-1:0]             opnd_a_q;
  logic [COL_BITS-1:0]             opnd_b_q;

  trf_clock_gate u_gate_opnd_a (
    .clk     (clk),
    .en      (opnd_a_load_q),
    .test_en (scan_en),
    .gclk    (opnd_a_clk)
  );

  trf_clock_gate u_gate_opnd_b (
    .clk     (clk),
    .en      (opnd_b_load_q),
    .test_en (scan_en),
    .gclk    (opnd_b_clk)
  );

  always_ff @(posedge opnd_a_clk) begin
    opnd_a_q <= opnd_a_next;
  end

  always_ff @(posedge opnd_b_clk) begin
    opnd_b_q <= opnd_b_next;
  end

  assign opnd_a_data = opnd_a_q;
  assign opnd_b_data = opnd_b_q;

  // ==========================================================================
  // Result pipeline
  // ==========================================================================

  logic                            res_valid1_q;
  logic                            res_valid2_q;
  logic                            res_stage1_clk;
  logic                            res_stage2_clk;
  logic                            res_stage3_clk;
  logic [COL_BITS-1:0]             res_stage1_q;
  logic [COL_BITS-1:0]             res_stage2_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid1_q <= 1'b0;
      res_valid2_q <= 1'b0;
    end else begin
      res_valid1_q <= res_valid;
      res_valid2_q <= res_valid1_q;
    end
  end

  trf_clock_gate u_gate_res_stage1 (
    .clk     (clk),
    .en      (res_valid),
    .test_en (scan_en),
    .gclk    (res_stage1_clk)
  );

  trf_clock_gate u_gate_res_stage2 (
    .clk     (clk),
    .en      (res_valid1_q),
    .test_en (scan_en),
    .gclk    (res_stage2_clk)
  );

  trf_clock_gate u_gate_res_stage3 (
    .clk     (clk),
    .en      (res_valid2_q),
    .test_en (scan_en),
    .gclk    (res_stage3_clk)
  );

  // A row captured at edge r reaches stage 3 at edge r+2 and stays there
  // through the next cycle, when the write registered at r+2 drives the banks.
  always_ff @(posedge res_stage1_clk) begin
    res_stage1_q <= res_data;
  end

  always_ff @(posedge res_stage2_clk) begin
    res_stage2_q <= res_stage1_q;
  end

  always_ff @(posedge res_stage3_clk) begin
    res_stage3_q <= res_stage2_q;
  end

  // ==========================================================================
  // Load buffer
  // ==========================================================================

  logic                            load_pop;
  logic [1:0]                      load_write_ptr_q;
  logic [1:0]                      load_read_ptr_q;
  logic [LD_DEPTH-1:0]             load_entry_clk;
  logic [COL_BITS-1:0]             load_entry [LD_DEPTH];

  always_comb begin
    load_pop = 1'b0;
    for (int k = 0; k < BANKS; k++) begin
      load_pop = load_pop | (cmd_wr_en_q[k] && (cmd_wr_src_q[k] == SRC_LOAD));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_write_ptr_q <= '0;
      load_read_ptr_q  <= '0;
    end else begin
      if (ld_push) begin
        load_write_ptr_q <= load_write_ptr_q + 2'd1;
      end
      if (load_pop) begin
        load_read_ptr_q <= load_read_ptr_q + 2'd1;
      end
    end
  end

  for (genvar i = 0; i < LD_DEPTH; i++) begin : g_load
    trf_clock_gate u_gate (
      .clk     (clk),
      .en      (ld_push && (load_write_ptr_q == 2'(i))),
      .test_en (scan_en),
      .gclk    (load_entry_clk[i])
    );

    logic [COL_BITS-1:0]           load_entry_q;

    always_ff @(posedge load_entry_clk[i]) begin
      load_entry_q <= ld_data;
    end

    assign load_entry[i] = load_entry_q;
  end

  assign load_head = load_entry[load_read_ptr_q];

  // ==========================================================================
  // Copy buffer
  // ==========================================================================

  logic                            copy_pop;
  logic [1:0]                      copy_write_ptr_q;
  logic [1:0]                      copy_read_ptr_q;
  logic [COPY_DEPTH-1:0]           copy_entry_clk;
  logic [COL_BITS-1:0]             copy_entry [COPY_DEPTH];

  always_comb begin
    copy_pop = 1'b0;
    for (int k = 0; k < BANKS; k++) begin
      copy_pop = copy_pop | (cmd_wr_en_q[k] && (cmd_wr_src_q[k] == SRC_COPY));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_write_ptr_q <= '0;
      copy_read_ptr_q  <= '0;
    end else begin
      if (copy_push_q) begin
        copy_write_ptr_q <= (copy_write_ptr_q == 2'(COPY_DEPTH - 1)) ? 2'd0 : copy_write_ptr_q + 2'd1;
      end
      if (copy_pop) begin
        copy_read_ptr_q <= (copy_read_ptr_q == 2'(COPY_DEPTH - 1)) ? 2'd0 : copy_read_ptr_q + 2'd1;
      end
    end
  end

  for (genvar i = 0; i < COPY_DEPTH; i++) begin : g_copy
    trf_clock_gate u_gate (
      .clk     (clk),
      .en      (copy_push_q && (copy_write_ptr_q == 2'(i))),
      .test_en (scan_en),
      .gclk    (copy_entry_clk[i])
    );

    logic [COL_BITS-1:0]           copy_entry_q;

    always_ff @(posedge copy_entry_clk[i]) begin
      copy_entry_q <= copy_next;
    end

    assign copy_entry[i] = copy_entry_q;
  end

  always_comb begin
    copy_head = copy_entry[0];
    for (int i = 1; i < COPY_DEPTH; i++) begin
      if (copy_read_ptr_q == 2'(i)) begin
        copy_head = copy_entry[i];
      end
    end
  end

  // ==========================================================================
  // Store buffer
  // ==========================================================================

  // The oldest row sits in its own head register, which drives st_data with
  // no mux, because st_data crosses the top to the notch in the same cycle.
  // The other five rows are a plain array behind it.
  logic [2:0]                      store_count_q;
  logic [2:0]                      store_write_ptr_q;
  logic [2:0]                      store_read_ptr_q;
  logic                            store_array_used;
  logic                            store_head_take;
  logic                            store_head_load;
  logic                            store_array_push;
  logic                            store_array_pop;
  logic                            store_head_clk;
  logic [ST_ARRAY-1:0]             store_entry_clk;
  logic [COL_BITS-1:0]             store_head_q;
  logic [COL_BITS-1:0]             store_head_next;
  logic [COL_BITS-1:0]             store_array_head;
  logic [COL_BITS-1:0]             store_entry [ST_ARRAY];

  assign store_array_used = store_count_q >= 3'd2;
  assign store_head_take  = store_push_q && ((store_count_q == 3'd0) || ((store_count_q == 3'd1) && st_pop));
  assign store_array_push = store_push_q && !store_head_take;
  assign store_array_pop  = st_pop && store_array_used;
  assign store_head_load  = store_head_take || store_array_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_count_q     <= '0;
      store_write_ptr_q <= '0;
      store_read_ptr_q  <= '0;
    end else begin
      store_count_q <= store_count_q + {2'd0, store_push_q} - {2'd0, st_pop};
      if (store_array_push) begin
        store_write_ptr_q <= (store_write_ptr_q == 3'(ST_ARRAY - 1)) ? 3'd0 : store_write_ptr_q + 3'd1;
      end
      if (store_array_pop) begin
        store_read_ptr_q <= (store_read_ptr_q == 3'(ST_ARRAY - 1)) ? 3'd0 : store_read_ptr_q + 3'd1;
      end
    end
  end

  for (genvar i = 0; i < ST_ARRAY; i++) begin : g_store
    trf_clock_gate u_gate (
      .clk     (clk),
      .en      (store_array_push && (store_write_ptr_q == 3'(i))),
      .test_en (scan_en),
      .gclk    (store_entry_clk[i])
    );

    logic [COL_BITS-1:0]           store_entry_q;

    always_ff @(posedge store_entry_clk[i]) begin
      store_entry_q <= store_next;
    end

    assign store_entry[i] = store_entry_q;
  end

  always_comb begin
    store_array_head = store_entry[0];
    for (int i = 1; i < ST_ARRAY; i++) begin
      if (store_read_ptr_q == 3'(i)) begin
        store_array_head = store_entry[i];
      end
    end
  end

  // Head select depends on the count alone, to keep st_pop off the data path
  assign store_head_next = store_array_used ? store_array_head : store_next;

  trf_clock_gate u_gate_store_head (
    .clk     (clk),
    .en      (store_head_load),
    .test_en (scan_en),
    .gclk    (store_head_clk)
  );

  always_ff @(posedge store_head_clk) begin
    store_head_q <= store_head_next;
  end

  assign st_data = store_head_q;

endmodule
