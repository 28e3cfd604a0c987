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

  localparam int RES_DEPTH  = 16;
  localparam int LOAD_SLOTS = 8;

  // ==========================================================================
  // Skid register
  // ==========================================================================

  // The rename register is released whenever the skid register is empty, so
  // rename never waits on the issue decision. An operation that cannot issue
  // in full this cycle is held in the skid register.
  logic       skid_valid_q;
  logic [2:0] skid_kind_q;
  logic       skid_a_zero_q;
  logic [7:0] skid_a_row_q;
  logic       skid_b_zero_q;
  logic [7:0] skid_b_row_q;
  logic       skid_wr_en_q;
  logic [7:0] skid_wr_row_q;
  logic [3:0] skid_copy_mask_q;
  logic [5:0] skid_copy_block_q;

  logic       head_valid;
  logic [2:0] head_kind;
  logic       head_a_zero;
  logic [7:0] head_a_row;
  logic       head_b_zero;
  logic [7:0] head_b_row;
  logic       head_wr_en;
  logic [7:0] head_wr_row;
  logic [3:0] head_copy_mask;
  logic [5:0] head_copy_block;
  logic       head_done;

  assign rename_ready = ~skid_valid_q;
  assign head_valid   = skid_valid_q | rename_valid;

  assign head_kind       = skid_valid_q ? skid_kind_q       : rename_kind;
  assign head_a_zero     = skid_valid_q ? skid_a_zero_q     : rename_a_zero;
  assign head_a_row      = skid_valid_q ? skid_a_row_q      : rename_a_row;
  assign head_b_zero     = skid_valid_q ? skid_b_zero_q     : rename_b_zero;
  assign head_b_row      = skid_valid_q ? skid_b_row_q      : rename_b_row;
  assign head_wr_en      = skid_valid_q ? skid_wr_en_q      : rename_wr_en;
  assign head_wr_row     = skid_valid_q ? skid_wr_row_q     : rename_wr_row;
  assign head_copy_mask  = skid_valid_q ? skid_copy_mask_q  : rename_copy_mask;
  assign head_copy_block = skid_valid_q ? skid_copy_block_q : rename_copy_block;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid_q <= 1'b0;
    end else begin
      skid_valid_q <= head_valid & ~head_done;
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid_q) begin
      skid_kind_q       <= rename_kind;
      skid_a_zero_q     <= rename_a_zero;
      skid_a_row_q      <= rename_a_row;
      skid_b_zero_q     <= rename_b_zero;
      skid_b_row_q      <= rename_b_row;
      skid_wr_en_q      <= rename_wr_en;
      skid_wr_row_q     <= rename_wr_row;
      skid_copy_mask_q  <= rename_copy_mask;
      skid_copy_block_q <= rename_copy_block;
    end
  end

  // ==========================================================================
  // Pending-write scoreboard
  // ==========================================================================

  // A new pending bit is written one edge late and looked up meanwhile from
  // the held row, so the issue decision does not fan out to 256 bits. No
  // write can clear it that early: its command leaves two edges after issue
  // at the soonest.
  logic [255:0] pending_q;
  logic [255:0] pending_clear;
  logic         late_valid_q;
  logic [7:0]   late_row_q;

  // ==========================================================================
  // Buffer and queue state
  // ==========================================================================

  // Outstanding STEP write targets, in result order
  logic [7:0] res_entry_q [RES_DEPTH];
  logic [3:0] res_head_q;
  logic [3:0] res_tail_q;
  logic [4:0] res_fill_q;

  // Issued LOAD targets, in load row order
  logic [7:0] load_entry_q [LOAD_SLOTS];
  logic [2:0] load_head_q;
  logic [2:0] load_tail_q;
  logic [3:0] load_fill_q;
  logic [2:0] load_rows_q;

  // Copy write targets, one per copy buffer row
  logic [7:0] copy_entry_q [COPY_DEPTH];
  logic [1:0] copy_head_q;
  logic [1:0] copy_tail_q;
  logic [1:0] copy_fill_q;
  logic [1:0] copy_rows_q;

  // Store credits and rows at the store buffer head
  logic [2:0] store_held_q;
  logic [2:0] store_rows_q;
  logic       store_delay_q [2];

  // ==========================================================================
  // Issue
  // ==========================================================================

  logic       started_q;
  logic       b_left_q;
  logic [3:0] copy_left_q;

  logic       is_step;
  logic       is_load;
  logic       is_store;
  logic       conflict;
  logic       fresh;
  logic       copying;
  logic [1:0] copy_word;
  logic [3:0] copy_bit;
  logic [7:0] copy_from;
  logic [7:0] copy_to;
  logic [7:0] probe_a;
  logic [7:0] probe_b;
  logic       busy_a;
  logic       busy_b;
  logic       busy_wr;
  logic       room;
  logic       start;
  logic       b_go;
  logic       copy_go;
  logic       pair_out;

  assign is_step  = (head_kind == KIND_STEP);
  assign is_load  = (head_kind == KIND_LOAD);
  assign is_store = (head_kind == KIND_STORE);
  assign conflict = is_step & ~head_a_zero & ~head_b_zero
                  & (head_a_row[3:2] == head_b_row[3:2]);

  assign fresh   = head_valid & ~started_q;
  assign copying = head_valid & started_q & ~b_left_q;

  // Lowest copy row left
  always_comb begin
    copy_word = 2'd0;
    for (int j = 3; j >= 0; j--) begin
      if (copy_left_q[j]) begin
        copy_word = 2'(j);
      end
    end
  end

  assign copy_bit  = 4'b0001 << copy_word;
  assign copy_from = {head_copy_block, copy_word};
  assign copy_to   = {head_wr_row[7:2], copy_word};

  // Scoreboard probes are shared between the own reads and the copy reads
  assign probe_a = started_q ? copy_from : head_a_row;
  assign probe_b = started_q ? copy_to   : head_b_row;
  assign busy_a  = pending_q[probe_a] | (late_valid_q & (late_row_q == probe_a));
  assign busy_b  = pending_q[probe_b] | (late_valid_q & (late_row_q == probe_b));
  assign busy_wr = pending_q[head_wr_row] | (late_valid_q & (late_row_q == head_wr_row));

  always_comb begin
    room = 1'b1;
    if (is_step && head_wr_en && res_fill_q == 5'(RES_DEPTH)) begin
      room = 1'b0;
    end
    if (is_load && load_fill_q == 4'(LOAD_SLOTS)) begin
      room = 1'b0;
    end
    if (is_store && store_held_q == 3'(ST_DEPTH)) begin
      room = 1'b0;
    end
  end

  assign start = fresh & room
               & ~((is_step | is_store) & ~head_a_zero & busy_a)
               & ~(is_step & ~head_b_zero & busy_b)
               & ~(head_wr_en & busy_wr);

  assign b_go    = head_valid & started_q & b_left_q;
  assign copy_go = copying & (copy_left_q != 4'd0) & ~busy_a & ~busy_b
                 & (copy_fill_q != 2'(COPY_DEPTH));

  assign pair_out = (start & is_step & ~conflict) | b_go;

  always_comb begin
    head_done = 1'b0;
    if (start && !conflict && head_copy_mask == 4'd0) begin
      head_done = 1'b1;
    end
    if (b_go && copy_left_q == 4'd0) begin
      head_done = 1'b1;
    end
    if (copy_go && (copy_left_q & ~copy_bit) == 4'd0) begin
      head_done = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started_q   <= 1'b0;
      b_left_q    <= 1'b0;
      copy_left_q <= 4'd0;
    end else if (head_done) begin
      started_q   <= 1'b0;
      b_left_q    <= 1'b0;
      copy_left_q <= 4'd0;
    end else if (start) begin
      started_q   <= 1'b1;
      b_left_q    <= conflict;
      copy_left_q <= head_copy_mask;
    end else if (b_go) begin
      b_left_q    <= 1'b0;
    end else if (copy_go) begin
      copy_left_q <= copy_left_q & ~copy_bit;
    end
  end

  // ==========================================================================
  // Write arbitration
  // ==========================================================================

  logic       res_ok_q;
  logic       res_take_q;
  logic [7:0] res_row;
  logic       res_write;
  logic [7:0] copy_row;
  logic       copy_write;
  logic [7:0] load_row;
  logic       load_write;

  assign res_ready = res_ok_q & core_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_ok_q   <= 1'b0;
      res_take_q <= 1'b0;
      res_orphan <= 1'b0;
    end else begin
      res_ok_q   <= 1'b1;
      res_take_q <= res_valid & res_ready;
      res_orphan <= res_take_q & (res_fill_q == 5'd0);
    end
  end

  // Result, then copy, then load in each bank
  assign res_row    = res_entry_q[res_head_q];
  assign res_write  = res_take_q & (res_fill_q != 5'd0);
  assign copy_row   = copy_entry_q[copy_head_q];
  assign copy_write = (copy_rows_q != 2'd0)
                    & ~(res_write & (res_row[3:2] == copy_row[3:2]));
  assign load_row   = load_entry_q[load_head_q];
  assign load_write = (load_rows_q != 3'd0)
                    & ~(res_write & (res_row[3:2] == load_row[3:2]))
                    & ~(copy_write & (copy_row[3:2] == load_row[3:2]));

  // ==========================================================================
  // Scoreboard update
  // ==========================================================================

  always_comb begin
    pending_clear = '0;
    if (res_write) begin
      pending_clear[res_row] = 1'b1;
    end
    if (copy_write) begin
      pending_clear[copy_row] = 1'b1;
    end
    if (load_write) begin
      pending_clear[load_row] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late_valid_q <= 1'b0;
    end else begin
      late_valid_q <= (start & head_wr_en) | copy_go;
    end
  end

  always_ff @(posedge clk) begin
    late_row_q <= started_q ? copy_to : head_wr_row;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= '0;
    end else begin
      for (int r = 0; r < 256; r++) begin
        if (pending_clear[r]) begin
          pending_q[r] <= 1'b0;
        end else if (late_valid_q && late_row_q == 8'(r)) begin
          pending_q[r] <= 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Result targets
  // ==========================================================================

  logic res_push;

  assign res_push = start & is_step & head_wr_en;

  // The tail entry is free while the queue is not full, so it is written
  // every cycle and the push only moves the tail.
  always_ff @(posedge clk) begin
    if (res_fill_q != 5'(RES_DEPTH)) begin
      res_entry_q[res_tail_q] <= head_wr_row;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_head_q <= 4'd0;
      res_tail_q <= 4'd0;
      res_fill_q <= 5'd0;
    end else begin
      if (res_push) begin
        res_tail_q <= res_tail_q + 4'd1;
      end
      if (res_write) begin
        res_head_q <= res_head_q + 4'd1;
      end
      if (res_push && !res_write) begin
        res_fill_q <= res_fill_q + 5'd1;
      end else if (res_write && !res_push) begin
        res_fill_q <= res_fill_q - 5'd1;
      end
    end
  end

  // ==========================================================================
  // Load targets and load buffer credits
  // ==========================================================================

  // A load buffer entry stays counted until one edge after its write command
  // has left, so the next row is pushed only after the macro has taken it.
  logic       load_push;
  logic [3:0] load_fill_next;
  logic [2:0] load_rows_next;
  logic [3:0] load_wait_next;
  logic [2:0] load_held_next;
  logic       load_ready_q;

  assign load_push      = start & is_load;
  assign load_fill_next = load_fill_q + {3'd0, load_push} - {3'd0, load_write};
  assign load_rows_next = load_rows_q + {2'd0, ld_accept} - {2'd0, load_write};
  assign load_wait_next = load_fill_next - {1'b0, load_rows_next};
  assign load_held_next = load_rows_next + {2'd0, load_write};

  always_ff @(posedge clk) begin
    if (load_fill_q != 4'(LOAD_SLOTS)) begin
      load_entry_q[load_tail_q] <= head_wr_row;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_head_q    <= 3'd0;
      load_tail_q    <= 3'd0;
      load_fill_q    <= 4'd0;
      load_rows_q    <= 3'd0;
      load_ready_q   <= 1'b0;
    end else begin
      if (load_push) begin
        load_tail_q <= load_tail_q + 3'd1;
      end
      if (load_write) begin
        load_head_q <= load_head_q + 3'd1;
      end
      load_fill_q    <= load_fill_next;
      load_rows_q    <= load_rows_next;
      load_ready_q   <= (load_wait_next != 4'd0) & (load_held_next < 3'(LD_DEPTH));
    end
  end

  assign ld_ready = load_ready_q & core_ok;

  // ==========================================================================
  // Copy targets
  // ==========================================================================

  // A copy row reaches the copy buffer two edges after the partition registers
  // its read, so its write may leave one edge after the read command has.
  logic copy_arrive;

  assign copy_arrive = cmd_rd_b_en & cmd_rd_b_copy;

  always_ff @(posedge clk) begin
    if (copy_fill_q != 2'(COPY_DEPTH)) begin
      copy_entry_q[copy_tail_q] <= copy_to;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_head_q <= 2'd0;
      copy_tail_q <= 2'd0;
      copy_fill_q <= 2'd0;
      copy_rows_q <= 2'd0;
    end else begin
      if (copy_go) begin
        copy_tail_q <= (copy_tail_q == 2'(COPY_DEPTH - 1)) ? 2'd0 : copy_tail_q + 2'd1;
      end
      if (copy_write) begin
        copy_head_q <= (copy_head_q == 2'(COPY_DEPTH - 1)) ? 2'd0 : copy_head_q + 2'd1;
      end
      if (copy_go && !copy_write) begin
        copy_fill_q <= copy_fill_q + 2'd1;
      end else if (copy_write && !copy_go) begin
        copy_fill_q <= copy_fill_q - 2'd1;
      end
      copy_rows_q <= copy_rows_q + {1'b0, copy_arrive} - {1'b0, copy_write};
    end
  end

  // ==========================================================================
  // Store credits
  // ==========================================================================

  logic       store_issue;
  logic [2:0] store_rows_next;

  assign store_issue     = start & is_store;
  assign store_rows_next = store_rows_q + {2'd0, store_delay_q[1]} - {2'd0, st_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_held_q     <= 3'd0;
      store_rows_q     <= 3'd0;
      store_delay_q[0] <= 1'b0;
      store_delay_q[1] <= 1'b0;
      st_avail         <= 1'b0;
    end else begin
      if (store_issue && !st_pop) begin
        store_held_q <= store_held_q + 3'd1;
      end else if (st_pop && !store_issue) begin
        store_held_q <= store_held_q - 3'd1;
      end
      store_rows_q     <= store_rows_next;
      store_delay_q[0] <= cmd_rd_a_en & cmd_rd_a_store;
      store_delay_q[1] <= store_delay_q[0];
      st_avail         <= (store_rows_next != 3'd0);
    end
  end

  // ==========================================================================
  // Broadcast register
  // ==========================================================================

  logic       pair_q;
  logic [2:0] pair_delay_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_rd_a_en <= 1'b0;
      cmd_rd_b_en <= 1'b0;
      cmd_wr_en   <= 4'd0;
      pair_q      <= 1'b0;
    end else begin
      cmd_rd_a_en <= start & (is_step | is_store);
      cmd_rd_b_en <= pair_out | copy_go;
      cmd_wr_en   <= ({3'd0, res_write}  << res_row[3:2])
                   | ({3'd0, copy_write} << copy_row[3:2])
                   | ({3'd0, load_write} << load_row[3:2]);
      pair_q      <= pair_out;
    end
  end

  // Read fields
  always_ff @(posedge clk) begin
    cmd_rd_a_zero  <= head_a_zero;
    cmd_rd_a_store <= is_store;
    cmd_rd_a_bank  <= head_a_row[3:2];
    cmd_rd_a_addr  <= {head_a_row[7:4], head_a_row[1:0]};
    cmd_rd_b_zero  <= head_b_zero & ~started_q;
    cmd_rd_b_copy  <= started_q & ~b_left_q;
    cmd_rd_b_bank  <= started_q & ~b_left_q ? copy_from[3:2] : head_b_row[3:2];
    cmd_rd_b_addr  <= started_q & ~b_left_q ? {copy_from[7:4], copy_from[1:0]}
                                            : {head_b_row[7:4], head_b_row[1:0]};
  end

  // Write fields per bank
  always_ff @(posedge clk) begin
    for (int k = 0; k < BANKS; k++) begin
      if (res_write && res_row[3:2] == 2'(k)) begin
        cmd_wr_addr[6 * k +: 6] <= {res_row[7:4], res_row[1:0]};
        cmd_wr_src[2 * k +: 2]  <= SRC_RESULT;
      end else if (copy_write && copy_row[3:2] == 2'(k)) begin
        cmd_wr_addr[6 * k +: 6] <= {copy_row[7:4], copy_row[1:0]};
        cmd_wr_src[2 * k +: 2]  <= SRC_COPY;
      end else begin
        cmd_wr_addr[6 * k +: 6] <= {load_row[7:4], load_row[1:0]};
        cmd_wr_src[2 * k +: 2]  <= SRC_LOAD;
      end
    end
  end

  // ==========================================================================
  // Operand valid
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_delay_q <= 3'd0;
    end else begin
      pair_delay_q <= {pair_delay_q[1:0], pair_q};
    end
  end

  assign opnd_valid = pair_delay_q[2] & core_ok;

endmodule
