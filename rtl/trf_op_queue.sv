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

  // Queue word towards rename, fully decoded so that rename starts from
  // flops. The destination is row C for a STEP and the tile A row otherwise,
  // and its tile is one-hot to spread the table select load. A MOVE has no
  // rows, so its source tile goes one-hot into both row fields.
  //   [0]     STEP           [14:12] tile_b
  //   [1]     LOAD           [15]    ZERO
  //   [2]     STORE          [19:16] row_b, MOVE source tiles 3 to 0
  //   [3]     write          [27:20] destination tile, one-hot
  //   [6:4]   tile_a         [31:28] destination row, MOVE source tiles 7 to 4
  //   [7]     MOVE
  //   [11:8]  row_a
  // Entries keep both tiles binary.
  localparam int OP_WIDTH = 27;

  // ==========================================================================
  // Input register
  // ==========================================================================

  logic        ready_q;
  logic        accept;
  logic        in_valid_q;
  logic [63:0] in_data_q;

  assign op_ready = ready_q & core_ok;
  assign accept   = op_valid & op_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      in_data_q <= op_data;
    end
  end

  // Legality check
  logic                legal;
  logic                push;
  logic                drop;
  logic [OP_WIDTH-1:0] in_op;

  assign legal = (in_data_q[2:0] <= KIND_ZERO) & ~|(in_data_q & OP_RESERVED);
  assign push  = in_valid_q & legal;
  assign drop  = in_valid_q & ~legal;

  // Decoded entry
  logic [2:0] kind;
  logic       is_step;
  logic       is_load;

  assign kind    = in_data_q[2:0];
  assign is_step = (kind == KIND_STEP);
  assign is_load = (kind == KIND_LOAD);

  assign in_op[0]     = is_step;
  assign in_op[1]     = is_load;
  assign in_op[2]     = (kind == KIND_STORE);
  assign in_op[3]     = is_load | (is_step & in_data_q[20]);
  assign in_op[6:4]   = in_data_q[6:4];
  assign in_op[7]     = (kind == KIND_MOVE);
  assign in_op[11:8]  = in_data_q[11:8];
  assign in_op[14:12] = in_data_q[14:12];
  assign in_op[15]    = (kind == KIND_ZERO);
  assign in_op[19:16] = in_data_q[19:16];
  assign in_op[22:20] = is_step ? in_data_q[26:24] : in_data_q[6:4];
  assign in_op[26:23] = is_step ? in_data_q[31:28] : in_data_q[11:8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_illegal <= 1'b0;
    end else begin
      op_illegal <= drop;
    end
  end

  // ==========================================================================
  // Queue
  // ==========================================================================

  logic [OP_WIDTH-1:0] entry_q [QUEUE_DEPTH];
  logic [2:0]          head_q;
  logic [2:0]          tail_q;
  logic [3:0]          fill_q;
  logic                fifo_empty;
  logic                out_valid_q;
  logic [31:0]         out_op_q;
  logic                out_free;
  logic                fifo_push;
  logic                fifo_pop;

  assign fifo_empty = (fill_q == 4'd0);
  assign out_free   = ~out_valid_q | queue_ready;

  // Bypass the entries when they are empty
  assign fifo_pop  = out_free & ~fifo_empty;
  assign fifo_push = push & ~(out_free & fifo_empty);

  always_ff @(posedge clk) begin
    if (fifo_push) begin
      entry_q[tail_q] <= in_op;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q <= 3'd0;
      tail_q <= 3'd0;
      fill_q <= 4'd0;
    end else begin
      if (fifo_push) begin
        tail_q <= tail_q + 3'd1;
      end
      if (fifo_pop) begin
        head_q <= head_q + 3'd1;
      end
      fill_q <= fill_q + {3'd0, fifo_push} - {3'd0, fifo_pop};
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
    end else if (out_free) begin
      out_valid_q <= ~fifo_empty | push;
    end
  end

  logic [OP_WIDTH-1:0] next_op;
  logic [7:0]          source;
  logic [3:0]          high_rows;
  logic [3:0]          low_rows;

  assign next_op   = fifo_empty ? in_op : entry_q[head_q];
  assign source    = 8'd1 << next_op[14:12];
  assign high_rows = next_op[7] ? source[7:4] : next_op[26:23];
  assign low_rows  = next_op[7] ? source[3:0] : next_op[19:16];

  always_ff @(posedge clk) begin
    if (out_free) begin
      out_op_q <= {high_rows, 8'd1 << next_op[22:20], low_rows, next_op[15:0]};
    end
  end

  assign queue_valid = out_valid_q;
  assign queue_op    = out_op_q;

  // ==========================================================================
  // Credits
  // ==========================================================================

  // Every op from the input register to the output register is counted, and
  // ready is only given while one more can be held with no op leaving.
  logic [3:0] held_q;
  logic [3:0] held_next;
  logic       leave;

  assign leave     = out_valid_q & queue_ready;
  assign held_next = held_q + {3'd0, accept} - {3'd0, leave} - {3'd0, drop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_q  <= 4'd0;
      ready_q <= 1'b0;
    end else begin
      held_q  <= held_next;
      ready_q <= (held_next <= 4'(QUEUE_DEPTH));
    end
  end

endmodule
