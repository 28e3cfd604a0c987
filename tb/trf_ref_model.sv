// ============================================================================
// trf_ref_model.sv    Architectural tile array and scoreboard
// ============================================================================

package trf_ref_model_pkg;

  typedef logic [1023:0] row_t;

  // ==========================================================================
  // Operation word
  // ==========================================================================

  localparam logic [2:0]  KIND_STEP  = 3'd0;
  localparam logic [2:0]  KIND_LOAD  = 3'd1;
  localparam logic [2:0]  KIND_STORE = 3'd2;
  localparam logic [2:0]  KIND_MOVE  = 3'd3;
  localparam logic [2:0]  KIND_ZERO  = 3'd4;
  localparam logic [63:0] RESERVED   = 64'hFFFF_FFFF_08E0_8088;

  function automatic logic [63:0] op_step(int ta, int ra, int tb, int rb,
                                          bit wr = 0, int tc = 0, int rc = 0);
    logic [63:0] op;
    op        = '0;
    op[2:0]   = KIND_STEP;
    op[6:4]   = 3'(ta);
    op[11:8]  = 4'(ra);
    op[14:12] = 3'(tb);
    op[19:16] = 4'(rb);
    op[20]    = wr;
    op[26:24] = 3'(tc);
    op[31:28] = 4'(rc);
    return op;
  endfunction

  function automatic logic [63:0] op_load(int tile, int row);
    return {52'd0, 4'(row), 1'b0, 3'(tile), 1'b0, KIND_LOAD};
  endfunction

  function automatic logic [63:0] op_store(int tile, int row);
    return {52'd0, 4'(row), 1'b0, 3'(tile), 1'b0, KIND_STORE};
  endfunction

  function automatic logic [63:0] op_move(int destination, int source);
    return {49'd0, 3'(source), 5'd0, 3'(destination), 1'b0, KIND_MOVE};
  endfunction

  function automatic logic [63:0] op_zero(int tile);
    return {57'd0, 3'(tile), 1'b0, KIND_ZERO};
  endfunction

  function automatic bit op_illegal(logic [63:0] op);
    return (op[2:0] > KIND_ZERO) || ((op & RESERVED) != '0);
  endfunction

  function automatic string op_text(logic [63:0] op);
    if (op_illegal(op))
      return $sformatf("ILLEGAL %016h", op);
    case (op[2:0])
      KIND_STEP:  return op[20] ? $sformatf("STEP A=T%0d.%0d B=T%0d.%0d C=T%0d.%0d",
                                            op[6:4], op[11:8], op[14:12], op[19:16],
                                            op[26:24], op[31:28])
                                : $sformatf("STEP A=T%0d.%0d B=T%0d.%0d",
                                            op[6:4], op[11:8], op[14:12], op[19:16]);
      KIND_LOAD:  return $sformatf("LOAD T%0d.%0d", op[6:4], op[11:8]);
      KIND_STORE: return $sformatf("STORE T%0d.%0d", op[6:4], op[11:8]);
      KIND_MOVE:  return $sformatf("MOVE T%0d <- T%0d", op[6:4], op[14:12]);
      default:    return $sformatf("ZERO T%0d", op[6:4]);
    endcase
  endfunction

  // Engine result, shared by the engine model and the scoreboard
  function automatic row_t engine_result(row_t a, row_t b, int unsigned index);
    return (a ^ {b[0], b[1023:1]}) + row_t'(index);
  endfunction

  // First differing 64-bit word, or -1
  function automatic int first_difference(row_t expected, row_t actual);
    for (int word = 0; word < 16; word++)
      if (expected[64*word +: 64] !== actual[64*word +: 64])
        return word;
    return -1;
  endfunction

  // ==========================================================================
  // Expected transfers
  // ==========================================================================

  typedef struct {
    logic [63:0] op;
    longint      cycle;
    row_t        a;
    row_t        b;
    bit          wr;
    int unsigned index;
    int          tag;
  } pair_t;

  typedef struct {
    logic [63:0] op;
    longint      cycle;
    row_t        data;
  } store_t;

  // ==========================================================================
  // Reference model
  // ==========================================================================

  class trf_ref_model;

    row_t        rows [8][16];
    int          slice_block [32];
    int          block_count [int];
    int          next_block;
    int unsigned pair_index;
    bit          error_op_illegal;
    bit          error_res_orphan;

    pair_t       pairs [$];
    store_t      stores [$];

    function new();
      reset();
    endfunction

    function void reset();
      foreach (rows[tile, row])
        rows[tile][row] = '0;
      foreach (slice_block[slice])
        slice_block[slice] = 0;
      block_count.delete();
      next_block       = 1;
      pair_index       = 0;
      error_op_illegal = 0;
      error_res_orphan = 0;
      pairs.delete();
      stores.delete();
    endfunction

    // Slice sharing, kept only to predict STATUS.FREE_BLOCKS
    function void take_block(int slice);
      slice_block[slice]      = next_block;
      block_count[next_block] = 1;
      next_block++;
    endfunction

    function void drop_block(int slice);
      int block;
      block = slice_block[slice];
      if (block != 0) begin
        block_count[block]--;
        if (block_count[block] == 0)
          block_count.delete(block);
      end
      slice_block[slice] = 0;
    endfunction

    function int free_blocks();
      return 64 - block_count.num();
    endfunction

    function void write_row(int tile, int row, row_t data);
      int slice;
      slice = 4 * tile + row / 4;
      if (slice_block[slice] == 0) begin
        take_block(slice);
      end else if (block_count[slice_block[slice]] > 1) begin
        drop_block(slice);
        take_block(slice);
      end
      rows[tile][row] = data;
    endfunction

    function void move_tile(int destination, int source);
      for (int part = 0; part < 4; part++) begin
        int from;
        int to;
        int block;
        from  = 4 * source + part;
        to    = 4 * destination + part;
        block = slice_block[from];
        if (block != 0)
          block_count[block]++;
        drop_block(to);
        slice_block[to] = block;
      end
      for (int row = 0; row < 16; row++)
        rows[destination][row] = rows[source][row];
    endfunction

    function void zero_tile(int tile);
      for (int part = 0; part < 4; part++)
        drop_block(4 * tile + part);
      for (int row = 0; row < 16; row++)
        rows[tile][row] = '0;
    endfunction

    // One operation in transfer order; returns 0 for an illegal one
    function bit execute(logic [63:0] op, row_t load_row, longint cycle, int tag);
      int tile_a;
      int row_a;
      int tile_b;
      int row_b;
      tile_a = int'(op[6:4]);
      row_a  = int'(op[11:8]);
      tile_b = int'(op[14:12]);
      row_b  = int'(op[19:16]);

      if (op_illegal(op)) begin
        error_op_illegal = 1;
        return 0;
      end

      case (op[2:0])
        KIND_STEP: begin
          pair_t pair;
          pair.op    = op;
          pair.cycle = cycle;
          pair.a     = rows[tile_a][row_a];
          pair.b     = rows[tile_b][row_b];
          pair.wr    = op[20];
          pair.index = pair_index;
          pair.tag   = tag;
          pairs.push_back(pair);
          pair_index++;
          if (op[20])
            write_row(int'(op[26:24]), int'(op[31:28]),
                      engine_result(pair.a, pair.b, pair.index));
        end
        KIND_LOAD: begin
          write_row(tile_a, row_a, load_row);
        end
        KIND_STORE: begin
          store_t store;
          store.op    = op;
          store.cycle = cycle;
          store.data  = rows[tile_a][row_a];
          stores.push_back(store);
        end
        KIND_MOVE: begin
          move_tile(tile_a, tile_b);
        end
        default: begin
          zero_tile(tile_a);
        end
      endcase
      return 1;
    endfunction

  endclass

endpackage
