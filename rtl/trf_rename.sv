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

  // ==========================================================================
  // Operation fields
  // ==========================================================================

  logic       is_step;
  logic       is_load;
  logic       is_store;
  logic       is_write;
  logic [2:0] tile_a;
  logic       is_move;
  logic [3:0] row_a;
  logic [2:0] tile_b;
  logic       is_zero;
  logic [3:0] row_b;
  logic [7:0] tile_d;
  logic [3:0] row_d;

  assign is_step  = queue_op[0];
  assign is_load  = queue_op[1];
  assign is_store = queue_op[2];
  assign is_write = queue_op[3];
  assign tile_a   = queue_op[6:4];
  assign is_move  = queue_op[7];
  assign row_a    = queue_op[11:8];
  assign tile_b   = queue_op[14:12];
  assign is_zero  = queue_op[15];
  assign row_b    = queue_op[19:16];
  assign tile_d   = queue_op[27:20];
  assign row_d    = queue_op[31:28];

  logic fire;

  assign queue_ready = ~rename_valid | rename_ready;
  assign fire        = queue_valid & queue_ready;

  // ==========================================================================
  // Slice table and block counts
  // ==========================================================================

  // An empty mask is the zero code: a block is only given to a slice by a
  // write, which sets a mask bit, and ZERO clears the mask.
  logic [3:0]        mask_q  [SLICES];
  logic [5:0]        block_q [SLICES];
  logic [5:0]        count_q [BLOCKS];
  logic [BLOCKS-1:0] shared_q;
  logic              free_q  [BLOCKS];

  // Claim of a free block, merged into the counts one cycle later
  logic              claim_valid_q;
  logic [5:0]        claim_block_q;
  logic [BLOCKS-1:0] claim_now;
  logic [5:0]        count_now [BLOCKS];
  logic              free_now  [BLOCKS];

  // ==========================================================================
  // Table read
  // ==========================================================================

  // Row A
  logic [4:0] slice_a;
  logic [3:0] a_mask;
  logic [5:0] a_block;

  assign slice_a = {tile_a, row_a[3:2]};
  assign a_mask  = mask_q[slice_a];
  assign a_block = block_q[slice_a];

  // Source and destination tiles
  logic [3:0] src_mask  [4];
  logic [5:0] src_block [4];
  logic [3:0] dst_mask  [4];
  logic [5:0] dst_block [4];

  // Both tile selects are one-hot AND-OR trees to keep select fanout low.
  // The source select is only meaningful for a MOVE.
  logic [7:0] tile_s;

  assign tile_s = {queue_op[31:28], queue_op[19:16]};

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      src_mask[i]  = 4'd0;
      src_block[i] = 6'd0;
      dst_mask[i]  = 4'd0;
      dst_block[i] = 6'd0;
      for (int t = 0; t < TILES; t++) begin
        src_mask[i]  = src_mask[i] | (mask_q[4 * t + i] & {4{tile_s[t]}});
        src_block[i] = src_block[i] | (block_q[4 * t + i] & {6{tile_s[t]}});
        dst_mask[i]  = dst_mask[i] | (mask_q[4 * t + i] & {4{tile_d[t]}});
        dst_block[i] = dst_block[i] | (block_q[4 * t + i] & {6{tile_d[t]}});
      end
    end
  end

  // Block decoders, split in two octal halves
  function automatic logic [BLOCKS-1:0] decode(input logic [5:0] block);
    logic [7:0] high;
    logic [7:0] low;
    high = 8'd1 << block[5:3];
    low  = 8'd1 << block[2:0];
    for (int k = 0; k < BLOCKS; k++) begin
      decode[k] = high[k / 8] & low[k % 8];
    end
  endfunction

  logic [BLOCKS-1:0] src_hit [4];
  logic [BLOCKS-1:0] dst_hit [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      src_hit[i] = decode(src_block[i]);
      dst_hit[i] = decode(dst_block[i]);
    end
  end

  // Row B
  logic [4:0] slice_b;
  logic [3:0] b_mask;
  logic [5:0] b_block;

  assign slice_b = {tile_b, row_b[3:2]};
  assign b_mask  = mask_q[slice_b];
  assign b_block = block_q[slice_b];

  // Write target
  logic [3:0] w_mask;
  logic [5:0] w_block;
  logic [3:0] w_bit;
  logic       w_mapped;
  logic       w_shared;
  logic       w_alloc;

  // Shared flags of all four destination slices are looked up through the
  // block decoders before the row selects one, which is shallower than a
  // lookup mux steered by the selected block.
  logic [3:0] dst_shared;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      dst_shared[i] = |(dst_hit[i] & shared_q);
    end
  end

  assign w_mask   = dst_mask[row_d[3:2]];
  assign w_block  = dst_block[row_d[3:2]];
  assign w_bit    = 4'b0001 << row_d[1:0];
  assign w_mapped = |w_mask;
  assign w_shared = w_mapped & dst_shared[row_d[3:2]];
  assign w_alloc  = ~w_mapped | dst_shared[row_d[3:2]];

  // ==========================================================================
  // Free-block pick
  // ==========================================================================

  logic       pick_valid_q [BANKS];
  logic [3:0] pick_index_q [BANKS];
  logic [1:0] prefer;
  logic [1:0] pick_bank;
  logic [5:0] new_block;

  assign prefer = {|(tile_d & 8'b1100_1100), |(tile_d & 8'b1010_1010)} + row_d[3:2];

  // The preferred bank, else the lowest bank with a block ready; at most 32
  // blocks are mapped, so one bank always has one.
  always_comb begin
    pick_bank = prefer;
    if (!pick_valid_q[prefer]) begin
      for (int b = BANKS - 1; b >= 0; b--) begin
        if (pick_valid_q[b]) begin
          pick_bank = 2'(b);
        end
      end
    end
  end

  assign new_block = {pick_index_q[pick_bank], pick_bank};

  // Next pick per bank, with and without this cycle's allocation
  function automatic logic [4:0] lowest(input logic [15:0] vector);
    logic [3:0] group_any;
    logic [1:0] group_low [4];
    logic [1:0] group;
    for (int g = 0; g < 4; g++) begin
      group_any[g] = |vector[4 * g +: 4];
      group_low[g] = vector[4 * g]     ? 2'd0
                   : vector[4 * g + 1] ? 2'd1
                   : vector[4 * g + 2] ? 2'd2
                   : 2'd3;
    end
    group = group_any[0] ? 2'd0
          : group_any[1] ? 2'd1
          : group_any[2] ? 2'd2
          : 2'd3;
    return {|group_any, group, group_low[group]};
  endfunction

  logic [BANKS-1:0] take;
  logic [15:0]      bank_free [BANKS];
  logic [4:0]       fresh     [BANKS];
  logic [4:0]       other     [BANKS];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      take[b] = fire & is_write & w_alloc & (pick_bank == 2'(b));
      for (int k = 0; k < 16; k++) begin
        bank_free[b][k] = free_now[4 * k + b];
      end
      fresh[b] = lowest(bank_free[b]);
      other[b] = lowest(bank_free[b] & ~(16'd1 << pick_index_q[b]));
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (!rst_n) begin
        pick_valid_q[b] <= 1'b1;
        pick_index_q[b] <= 4'd0;
      end else if (take[b]) begin
        pick_valid_q[b] <= other[b][4];
        pick_index_q[b] <= other[b][3:0];
      end else begin
        pick_valid_q[b] <= fresh[b][4];
        pick_index_q[b] <= fresh[b][3:0];
      end
    end
  end

  // ==========================================================================
  // Table update
  // ==========================================================================

  logic [3:0] w_mask_next;
  logic [5:0] w_block_next;

  assign w_mask_next  = w_mask | w_bit;
  assign w_block_next = w_alloc ? new_block : w_block;

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (!rst_n) begin
        mask_q[s] <= 4'd0;
      end else if (fire && tile_d[s / 4]) begin
        if (is_move) begin
          mask_q[s] <= src_mask[s % 4];
        end else if (is_zero) begin
          mask_q[s] <= 4'd0;
        end else if (is_write && row_d[3:2] == 2'(s % 4)) begin
          mask_q[s] <= w_mask_next;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (fire && tile_d[s / 4]) begin
        if (is_move) begin
          block_q[s] <= src_block[s % 4];
        end else if (is_write && w_alloc && row_d[3:2] == 2'(s % 4)) begin
          block_q[s] <= new_block;
        end
      end
    end
  end

  // ==========================================================================
  // Count update
  // ==========================================================================

  // A MOVE raises each mapped source block and lowers each mapped old
  // destination block. Slices that share a block have the same slice number,
  // so a block gets at most one raise and one lower, and both cancel.
  logic [3:0]        src_take;
  logic [3:0]        dst_drop;
  logic [3:0]        dst_write;
  logic [BLOCKS-1:0] raise;
  logic [BLOCKS-1:0] lower;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      src_take[i]  = fire & is_move & (|src_mask[i]);
      dst_drop[i]  = fire & (is_move | is_zero) & (|dst_mask[i]);
      dst_write[i] = fire & is_write & (|dst_mask[i]) & (row_d[3:2] == 2'(i));
    end
  end

  // The shared test of a write is taken per block here, so the lower vector
  // does not wait for the shared flag lookup.
  always_comb begin
    for (int k = 0; k < BLOCKS; k++) begin
      raise[k] = 1'b0;
      lower[k] = 1'b0;
      for (int i = 0; i < 4; i++) begin
        raise[k] = raise[k] | (src_take[i] & src_hit[i][k]);
        lower[k] = lower[k] | ((dst_drop[i] | (dst_write[i] & shared_q[k])) & dst_hit[i][k]);
      end
    end
  end

  // A newly claimed block goes from free to a count of 1 one cycle late, so
  // the allocation decision does not fan out to every block. Until then its
  // stored flags (not free aside, not shared) are already right for the
  // table read, and the claim is merged into the count and free vector here.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claim_valid_q <= 1'b0;
    end else begin
      claim_valid_q <= fire & is_write & w_alloc;
    end
  end

  always_ff @(posedge clk) begin
    claim_block_q <= new_block;
  end

  always_comb begin
    for (int k = 0; k < BLOCKS; k++) begin
      claim_now[k] = claim_valid_q & (claim_block_q == 6'(k));
      count_now[k] = claim_now[k] ? 6'd1 : count_q[k];
      free_now[k]  = free_q[k] & ~claim_now[k];
    end
  end

  // Bits that flip on a count of one up or one down
  logic [5:0] flip_up   [BLOCKS];
  logic [5:0] flip_down [BLOCKS];

  always_comb begin
    for (int k = 0; k < BLOCKS; k++) begin
      for (int j = 0; j < 6; j++) begin
        flip_up[k][j]   = &(count_now[k] | ~(6'b111111 >> (6 - j)));
        flip_down[k][j] = ~|(count_now[k] & (6'b111111 >> (6 - j)));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < BLOCKS; k++) begin
      if (!rst_n) begin
        count_q[k]  <= 6'd0;
        shared_q[k] <= 1'b0;
        free_q[k]   <= 1'b1;
      end else if (raise[k] && !lower[k]) begin
        count_q[k]  <= count_now[k] ^ flip_up[k];
        shared_q[k] <= ~free_now[k];
        free_q[k]   <= 1'b0;
      end else if (lower[k] && !raise[k]) begin
        count_q[k]  <= count_now[k] ^ flip_down[k];
        shared_q[k] <= (count_now[k] > 6'd2);
        free_q[k]   <= (count_now[k] == 6'd1);
      end else if (claim_now[k]) begin
        count_q[k]  <= 6'd1;
        free_q[k]   <= 1'b0;
      end
    end
  end

  // Free-block count for STATUS, two cycles behind the table. A claimed
  // block still has its free flag set until its count is merged.
  logic [1:0] free_2  [32];
  logic [2:0] free_4  [16];
  logic [3:0] free_8  [8];
  logic [4:0] free_16 [4];
  logic [4:0] free_16_q [4];
  logic       claim_seen_q;

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      free_2[k] = {1'b0, free_q[2 * k]} + {1'b0, free_q[2 * k + 1]};
    end
    for (int k = 0; k < 16; k++) begin
      free_4[k] = {1'b0, free_2[2 * k]} + {1'b0, free_2[2 * k + 1]};
    end
    for (int k = 0; k < 8; k++) begin
      free_8[k] = {1'b0, free_4[2 * k]} + {1'b0, free_4[2 * k + 1]};
    end
    for (int k = 0; k < 4; k++) begin
      free_16[k] = {1'b0, free_8[2 * k]} + {1'b0, free_8[2 * k + 1]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_16_q[0] <= 5'd16;
      free_16_q[1] <= 5'd16;
      free_16_q[2] <= 5'd16;
      free_16_q[3] <= 5'd16;
      claim_seen_q <= 1'b0;
      free_blocks  <= 7'(BLOCKS);
    end else begin
      free_16_q[0] <= free_16[0];
      free_16_q[1] <= free_16[1];
      free_16_q[2] <= free_16[2];
      free_16_q[3] <= free_16[3];
      claim_seen_q <= claim_valid_q;
      free_blocks  <= {2'd0, free_16_q[0]} + {2'd0, free_16_q[1]} + {2'd0, free_16_q[2]}
                    + {2'd0, free_16_q[3]} - {6'd0, claim_seen_q};
    end
  end

  // ==========================================================================
  // Rename register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rename_valid <= 1'b0;
    end else if (queue_ready) begin
      rename_valid <= fire & (is_step | is_load | is_store);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_ready) begin
      rename_kind       <= is_step ? KIND_STEP : is_load ? KIND_LOAD : KIND_STORE;
      rename_a_zero     <= ~a_mask[row_a[1:0]];
      rename_a_row      <= {a_block, row_a[1:0]};
      rename_b_zero     <= ~b_mask[row_b[1:0]];
      rename_b_row      <= {b_block, row_b[1:0]};
      rename_wr_en      <= is_write;
      rename_wr_row     <= {w_block_next, row_d[1:0]};
      rename_copy_mask  <= (is_write & w_shared) ? (w_mask & ~w_bit) : 4'd0;
      rename_copy_block <= w_block;
    end
  end

endmodule
