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
  output logic [1:0]  cmd_rd_b_bank,
  output logic [5:0]  cmd_rd_b_addr,
  output logic        cmd_cp_en,
  output logic [1:0]  cmd_cp_bank,
  output logic [5:0]  cmd_cp_addr,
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
  localparam int COPY_JOBS  = 4;
  localparam int COPY_WAIT  = 4;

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
  logic       skid_copies_q;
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
  logic       head_copies;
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
  assign head_copies     = skid_valid_q ? skid_copies_q     : (rename_copy_mask != 4'd0);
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
      skid_copies_q     <= (rename_copy_mask != 4'd0);
      skid_copy_block_q <= rename_copy_block;
    end
  end

  // ==========================================================================
  // Pending-write scoreboard
  // ==========================================================================

  // New pending bits are written one edge late, one block at a time, and
  // looked up meanwhile from the held block and row mask, so the issue
  // decision does not fan out to 256 bits. No write can clear them that
  // early: a write command leaves two edges after issue at the soonest.
  logic [255:0] pending_q;
  logic [255:0] pending_clear;
  logic         late_valid_q;
  logic [5:0]   late_block_q;
  logic [3:0]   late_mask_q;

  // A dropped copy leaves its job and its pending bit one edge late, and the
  // lookups mask it meanwhile. A late set of the same row wins over the
  // clear, because it comes from the operation that dropped the copy.
  logic         drop_valid_q;
  logic [7:0]   drop_row_q;

  // ==========================================================================
  // Buffer and queue state
  // ==========================================================================

  // Outstanding STEP write targets, in result order
  logic [7:0] res_entry_q [RES_DEPTH];
  logic [3:0] res_head_q;
  logic [3:0] res_tail_q;
  logic [4:0] res_fill_q;
  logic [4:0] res_armed_q;
  logic [2:0] pair_wr_delay_q;

  // Issued LOAD targets, in load row order
  logic [7:0] load_entry_q [LOAD_SLOTS];
  logic [2:0] load_head_q;
  logic [2:0] load_tail_q;
  logic [3:0] load_fill_q;
  logic [2:0] load_rows_q;

  // Copy jobs, one per copy-causing operation, with the rows still to read
  logic [5:0] job_from_q [COPY_JOBS];
  logic [5:0] job_to_q   [COPY_JOBS];
  logic [3:0] job_mask_q [COPY_JOBS];
  logic [1:0] job_head_q;
  logic [1:0] job_tail_q;
  logic [3:0] job_used_q;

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
  // Write targets of the head operation
  // ==========================================================================

  // The target rows are the write row and the copy rows of the new block.
  logic [5:0] target_block;
  logic [3:0] write_bit;
  logic [3:0] target_mask;
  logic [3:0] target_pending;
  logic [3:0] queued_to;
  logic [3:0] queued_from;
  logic       reads_target;

  assign target_block = head_wr_row[7:2];
  assign write_bit    = {3'd0, head_wr_en} << head_wr_row[1:0];
  assign target_mask  = head_copy_mask | write_bit;

  assign target_pending = (pending_q[4 * target_block +: 4]
                          & ~((drop_valid_q && drop_row_q[7:2] == target_block)
                              ? 4'b0001 << drop_row_q[1:0] : 4'd0))
                        | ((late_valid_q && late_block_q == target_block) ? late_mask_q : 4'd0);

  // Rows still to copy, less the one dropped at the last edge
  logic [3:0] job_drop [COPY_JOBS];
  logic [3:0] job_live [COPY_JOBS];

  always_comb begin
    for (int j = 0; j < COPY_JOBS; j++) begin
      job_drop[j] = 4'd0;
      if (drop_valid_q && job_to_q[j] == drop_row_q[7:2]) begin
        job_drop[j] = 4'b0001 << drop_row_q[1:0];
      end
      job_live[j] = job_used_q[j] ? job_mask_q[j] & ~job_drop[j] : 4'd0;
    end
  end

  always_comb begin
    queued_to   = 4'd0;
    queued_from = 4'd0;
    for (int j = 0; j < COPY_JOBS; j++) begin
      if (job_to_q[j] == target_block) begin
        queued_to = queued_to | job_live[j];
      end
      if (job_from_q[j] == target_block) begin
        queued_from = queued_from | job_live[j];
      end
    end
  end

  // ==========================================================================
  // Issue
  // ==========================================================================

  logic       b_left_q;
  logic [2:0] copy_wait_q;

  logic       is_step;
  logic       is_load;
  logic       is_store;
  logic       conflict;
  logic       fresh;
  logic       cancel;
  logic       busy_a;
  logic       busy_b;
  logic       busy_target;
  logic       room;
  logic       hold;
  logic       a_takes;
  logic       b_takes;
  logic       head_takes;
  logic       copy_wins;
  logic       start;
  logic       b_go;
  logic       pair_out;

  logic [3:0] copy_left;
  logic [1:0] copy_word;
  logic [3:0] copy_bit;
  logic [7:0] copy_from;
  logic [7:0] copy_to;
  logic       copy_ready;
  logic       copy_go;

  assign is_step  = (head_kind == KIND_STEP);
  assign is_load  = (head_kind == KIND_LOAD);
  assign is_store = (head_kind == KIND_STORE);
  assign conflict = is_step & ~head_a_zero & ~head_b_zero
                  & (head_a_row[3:2] == head_b_row[3:2]);

  assign fresh = head_valid & ~b_left_q;

  // Oldest copy read
  assign copy_left = job_used_q[job_head_q] ? job_mask_q[job_head_q] : 4'd0;

  always_comb begin
    copy_word = 2'd0;
    for (int j = 3; j >= 0; j--) begin
      if (copy_left[j]) begin
        copy_word = 2'(j);
      end
    end
  end

  assign copy_bit   = 4'b0001 << copy_word;
  assign copy_from  = {job_from_q[job_head_q], copy_word};
  assign copy_to    = {job_to_q[job_head_q], copy_word};
  assign copy_ready = (copy_left != 4'd0)
                    & ~(drop_valid_q & (drop_row_q == copy_to))
                    & ~pending_q[copy_from]
                    & ~(late_valid_q & (late_block_q == copy_from[7:2]) & late_mask_q[copy_word])
                    & (copy_fill_q != 2'(COPY_DEPTH));

  // A write to a row that a queued copy has still to write drops that copy,
  // so the head takes over its pending bit. The head must not read the row
  // itself, since it needs the copied value first, and no queued copy may
  // still read the row, since that copy needs the copied value too. Without
  // the drop, the head waits until the copy has landed and been read.
  logic keeps_copy;

  assign reads_target = is_step
                      & ((~head_a_zero & (head_a_row == head_wr_row))
                       | (~head_b_zero & (head_b_row == head_wr_row)));
  assign keeps_copy   = reads_target | ((queued_from & write_bit) != 4'd0);
  assign cancel       = fresh & ((queued_to & write_bit) != 4'd0) & ~keeps_copy;

  assign busy_a = pending_q[head_a_row]
                | (late_valid_q & (late_block_q == head_a_row[7:2]) & late_mask_q[head_a_row[1:0]]);
  assign busy_b = pending_q[head_b_row]
                | (late_valid_q & (late_block_q == head_b_row[7:2]) & late_mask_q[head_b_row[1:0]]);

  // Targets wait for older writes and for queued copies that read them
  assign busy_target = (((target_pending & ~(cancel ? write_bit : 4'd0)) | queued_from)
                        & target_mask) != 4'd0;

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
    if (head_copies && job_used_q == 4'b1111) begin
      room = 1'b0;
    end
  end

  // Bank of the oldest copy read against the head's reads
  assign a_takes    = (is_step | is_store) & ~head_a_zero
                    & (head_a_row[3:2] == copy_from[3:2]);
  assign b_takes    = is_step & ~head_b_zero
                    & (head_b_row[3:2] == copy_from[3:2]);
  assign head_takes = a_takes | (b_takes & ~conflict);

  // A copy read yields its bank to an operation fresh from rename, whether or
  // not that operation issues, so the copy decision does not wait for the
  // issue decision. It goes ahead of an operation that has already waited in
  // the skid register, to avoid a deadlock with one that waits for the copy.
  // After COPY_WAIT cycles it also goes ahead of a fresh one. The limit lets
  // a copy wait out a STEP stream over one slice (four rows in one bank),
  // because holding a STEP earlier costs it the seven-cycle latency.
  assign hold      = copy_ready & (copy_wait_q == 3'(COPY_WAIT));
  assign copy_wins = hold | (copy_ready & skid_valid_q);

  assign start = fresh & room
               & ~((is_step | is_store) & ~head_a_zero & busy_a)
               & ~(is_step & ~head_b_zero & busy_b)
               & ~busy_target
               & ~(copy_wins & head_takes);

  assign b_go = head_valid & b_left_q & ~(hold & b_takes);

  assign pair_out  = (start & is_step & ~conflict) | b_go;
  assign head_done = (start & ~conflict) | b_go;

  assign copy_go = copy_ready
                 & ~(fresh & head_wr_en & ~keeps_copy & (copy_to == head_wr_row))
                 & ~(fresh & head_takes & ~copy_wins)
                 & ~(b_go & b_takes);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_left_q    <= 1'b0;
      copy_wait_q <= 3'd0;
    end else begin
      if (head_done) begin
        b_left_q <= 1'b0;
      end else if (start) begin
        b_left_q <= 1'b1;
      end
      if (copy_go || !copy_ready) begin
        copy_wait_q <= 3'd0;
      end else if (copy_wait_q != 3'(COPY_WAIT)) begin
        copy_wait_q <= copy_wait_q + 3'd1;
      end
    end
  end

  // ==========================================================================
  // Copy jobs
  // ==========================================================================

  logic       job_push;
  logic       job_pop;
  logic [3:0] job_clear [COPY_JOBS];

  assign job_push = start & head_copies;

  always_comb begin
    for (int j = 0; j < COPY_JOBS; j++) begin
      job_clear[j] = job_drop[j];
      if (copy_go && job_head_q == 2'(j)) begin
        job_clear[j] = job_clear[j] | copy_bit;
      end
    end
  end

  assign job_pop = job_used_q[job_head_q] & ((copy_left & ~job_clear[job_head_q]) == 4'd0);

  // A free entry takes the head's job every cycle, so a push only marks the
  // tail entry used.
  always_ff @(posedge clk) begin
    for (int j = 0; j < COPY_JOBS; j++) begin
      if (!job_used_q[j]) begin
        job_from_q[j] <= head_copy_block;
        job_to_q[j]   <= target_block;
        job_mask_q[j] <= head_copy_mask;
      end else begin
        job_mask_q[j] <= job_mask_q[j] & ~job_clear[j];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_head_q <= 2'd0;
      job_tail_q <= 2'd0;
      job_used_q <= 4'd0;
    end else begin
      if (job_push) begin
        job_tail_q <= job_tail_q + 2'd1;
      end
      if (job_pop) begin
        job_head_q <= job_head_q + 2'd1;
      end
      for (int j = 0; j < COPY_JOBS; j++) begin
        if (job_push && job_tail_q == 2'(j)) begin
          job_used_q[j] <= 1'b1;
        end else if (job_pop && job_head_q == 2'(j)) begin
          job_used_q[j] <= 1'b0;
        end
      end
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
      res_orphan <= res_take_q & (res_armed_q == 5'd0);
    end
  end

  // Result, then copy, then load in each bank
  assign res_row    = res_entry_q[res_head_q];
  assign res_write  = res_take_q & (res_armed_q != 5'd0);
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
      drop_valid_q <= 1'b0;
    end else begin
      late_valid_q <= start & head_wr_en;
      drop_valid_q <= cancel;
    end
  end

  always_ff @(posedge clk) begin
    late_block_q <= target_block;
    late_mask_q  <= target_mask;
    drop_row_q   <= head_wr_row;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= '0;
    end else begin
      for (int r = 0; r < 256; r++) begin
        if (pending_clear[r]) begin
          pending_q[r] <= 1'b0;
        end else if (late_valid_q && late_block_q == 6'(r / 4) && late_mask_q[r % 4]) begin
          pending_q[r] <= 1'b1;
        end else if (drop_valid_q && drop_row_q == 8'(r)) begin
          pending_q[r] <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Result targets
  // ==========================================================================

  logic       res_push;
  logic [4:0] res_fill_kept;
  logic [4:0] res_armed_kept;

  // Counters take the issue decision last
  assign res_push      = start & is_step & head_wr_en;
  assign res_fill_kept = res_write ? res_fill_q - 5'd1 : res_fill_q;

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
      res_fill_q <= res_push ? res_fill_kept + 5'd1 : res_fill_kept;
    end
  end

  // A target takes results only once its operand pair has left, so a result
  // that comes back earlier is an orphan and never lands in that STEP's row.
  assign res_armed_kept = res_write ? res_armed_q - 5'd1 : res_armed_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_armed_q <= 5'd0;
    end else begin
      res_armed_q <= pair_wr_delay_q[2] ? res_armed_kept + 5'd1 : res_armed_kept;
    end
  end

  // ==========================================================================
  // Load targets and load buffer credits
  // ==========================================================================

  // A load buffer entry stays counted until one edge after its write command
  // has left, so the next row is pushed only after the macro has taken it.
  // A LOAD issued in this cycle always leaves one waiting for its row, so the
  // issue decision enters ld_ready last.
  logic       load_push;
  logic [3:0] load_fill_kept;
  logic [2:0] load_rows_next;
  logic [3:0] load_wait;
  logic [2:0] load_held_next;
  logic       load_ready_q;

  assign load_push      = start & is_load;
  assign load_fill_kept = load_write ? load_fill_q - 4'd1 : load_fill_q;
  assign load_rows_next = load_rows_q + {2'd0, ld_accept} - {2'd0, load_write};
  assign load_wait      = load_fill_q - {1'b0, load_rows_q};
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
      load_fill_q    <= load_push ? load_fill_kept + 4'd1 : load_fill_kept;
      load_rows_q    <= load_rows_next;
      load_ready_q   <= (load_push | (load_wait != {3'd0, ld_accept}))
                      & (load_held_next < 3'(LD_DEPTH));
    end
  end

  assign ld_ready = load_ready_q & core_ok;

  // ==========================================================================
  // Copy targets
  // ==========================================================================

  // A copy row reaches the copy buffer two edges after the partition registers
  // its read, so its write may leave one edge after the read command has.
  logic copy_arrive;

  assign copy_arrive = cmd_cp_en;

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
  logic [2:0] store_held_kept;
  logic [2:0] store_rows_next;

  assign store_issue     = start & is_store;
  assign store_held_kept = st_pop ? store_held_q - 3'd1 : store_held_q;
  assign store_rows_next = store_rows_q + {2'd0, store_delay_q[1]} - {2'd0, st_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_held_q     <= 3'd0;
      store_rows_q     <= 3'd0;
      store_delay_q[0] <= 1'b0;
      store_delay_q[1] <= 1'b0;
      st_avail         <= 1'b0;
    end else begin
      store_held_q     <= store_issue ? store_held_kept + 3'd1 : store_held_kept;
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
  logic       pair_wr_q;
  logic [2:0] pair_delay_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_rd_a_en <= 1'b0;
      cmd_rd_b_en <= 1'b0;
      cmd_cp_en   <= 1'b0;
      cmd_wr_en   <= 4'd0;
      pair_q      <= 1'b0;
      pair_wr_q   <= 1'b0;
    end else begin
      cmd_rd_a_en <= start & (is_step | is_store);
      cmd_rd_b_en <= pair_out;
      cmd_cp_en   <= copy_go;
      cmd_wr_en   <= ({3'd0, res_write}  << res_row[3:2])
                   | ({3'd0, copy_write} << copy_row[3:2])
                   | ({3'd0, load_write} << load_row[3:2]);
      pair_q      <= pair_out;
      pair_wr_q   <= pair_out & head_wr_en;
    end
  end

  // Read fields
  always_ff @(posedge clk) begin
    cmd_rd_a_zero  <= head_a_zero;
    cmd_rd_a_store <= is_store;
    cmd_rd_a_bank  <= head_a_row[3:2];
    cmd_rd_a_addr  <= {head_a_row[7:4], head_a_row[1:0]};
    cmd_rd_b_zero  <= head_b_zero;
    cmd_rd_b_bank  <= head_b_row[3:2];
    cmd_rd_b_addr  <= {head_b_row[7:4], head_b_row[1:0]};
    cmd_cp_bank    <= copy_from[3:2];
    cmd_cp_addr    <= {copy_from[7:4], copy_from[1:0]};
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
      pair_delay_q    <= 3'd0;
      pair_wr_delay_q <= 3'd0;
    end else begin
      pair_delay_q    <= {pair_delay_q[1:0], pair_q};
      pair_wr_delay_q <= {pair_wr_delay_q[1:0], pair_wr_q};
    end
  end

  assign opnd_valid = pair_delay_q[2] & core_ok;

endmodule
